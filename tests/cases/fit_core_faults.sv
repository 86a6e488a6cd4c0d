// ============================================================================
// fit_core_faults.sv  Stand-in fit core with port faults for tb_fit
// ============================================================================

// Reads every point of X then Y once and reports reason 0x02. The plusarg
// +fault=N plants one port fault, so each check of the testbench can be
// seen to fail.

module ocm_fit_core (
    input  logic         clk,
    input  logic         rst,
    input  logic         job_start,
    input  logic [3:0]   job_slot,
    input  logic [15:0]  job_sweep,
    input  logic [14:0]  job_steps,
    input  logic [10:0]  job_count,
    input  logic [31:0]  lo_start,
    input  logic [31:0]  lo_spacing,
    output logic         job_busy,
    output logic         read_valid,
    input  logic         read_ready,
    output logic [19:0]  read_address,
    input  logic         data_valid,
    input  logic [35:0]  data,
    output logic         result_valid,
    output logic [415:0] result_words,
    output logic [31:0]  cycles
);

    /* verilator lint_off UNUSEDSIGNAL */

    localparam int NONE = 0, BUSY_GAP = 1, TWO_RESULTS = 2, WORDS_CHANGE = 3, READ_OUTSIDE = 4,
                   RESTART = 5, EARLY_RESULT = 6, CYCLES_OFF = 7, READ_IDLE = 8;

    int fault = NONE;

    initial void'($value$plusargs("fault=%d", fault));

    logic [3:0]  slot;
    logic [15:0] sweep;
    logic [16:0] total, issued, returned;
    logic [31:0] count;
    logic [7:0]  after;

    always_ff @(posedge clk) begin
        result_valid <= 1'b0;
        if (rst) begin
            job_busy     <= 1'b0;
            read_valid   <= 1'b0;
            read_address <= '0;
            result_words <= '0;
            cycles       <= '0;
            after        <= '0;
        end else begin
            if (after != 0) begin
                after <= after + 8'd1;
                if (after == 8'd10 && fault == TWO_RESULTS)
                    result_valid <= 1'b1;
                if (after == 8'd10 && fault == WORDS_CHANGE)
                    result_words[32 +: 32] <= 32'h0000_00ff;
                if (after == 8'd10 && fault == READ_IDLE)
                    read_valid <= 1'b1;
                if (after == 8'd11 && fault == READ_IDLE)
                    read_valid <= 1'b0;
                if (after == 8'd20)
                    after <= '0;
            end

            if (job_start && (!job_busy || fault == RESTART)) begin
                job_busy     <= 1'b1;
                slot         <= job_slot;
                sweep        <= job_sweep;
                total        <= 17'(job_steps) * 17'(job_count);
                issued       <= '0;
                returned     <= '0;
                count        <= 32'd1;
                read_valid   <= 1'b1;
                read_address <= {1'b0, job_slot, 15'd0};
            end else if (job_busy) begin
                count <= count + 32'd1;
                if (fault == BUSY_GAP && count == 32'd40)
                    job_busy <= 1'b0;
                if (fault == BUSY_GAP && count == 32'd41)
                    job_busy <= 1'b1;

                if (read_valid && read_ready) begin
                    issued <= issued + 17'd1;
                    if (issued + 17'd1 == 2 * total)
                        read_valid <= 1'b0;
                    if (issued + 17'd1 < total)
                        read_address <= {1'b0, slot, 15'(issued + 17'd1)};
                    else
                        read_address <= {1'b1, slot, 15'(issued + 17'd1 - total)};
                    if (fault == READ_OUTSIDE && issued == 17'd3)
                        read_address <= {1'b0, slot + 4'd1, 15'd0};
                end
                if (data_valid)
                    returned <= returned + 17'd1;

                if (returned == 2 * total || (fault == EARLY_RESULT && issued == 2 * total)) begin
                    job_busy     <= 1'b0;
                    read_valid   <= 1'b0;
                    result_valid <= 1'b1;
                    cycles       <= fault == CYCLES_OFF ? count + 32'd5 : count;
                    result_words <= {32'h7fc0_0000, count, {7{32'h7fc0_0000}}, 32'd0, 32'd0,
                                     32'h0000_0002, {4'd0, slot, 8'd0, 16'(sweep)}};
                    after        <= 8'd1;
                end
            end
        end
    end

    /* verilator lint_on UNUSEDSIGNAL */

endmodule
