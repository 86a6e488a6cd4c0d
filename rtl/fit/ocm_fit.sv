// ============================================================================
// ocm_fit.sv  Fit unit, registers, jobs and result
// ============================================================================

module ocm_fit (
    input  logic         clk,
    input  logic         rst,
    input  logic         link_rst,

    // local bus
    input  logic         reg_write,
    input  logic         reg_read,
    input  logic [11:0]  reg_address,
    input  logic [31:0]  reg_write_data,
    output logic [31:0]  reg_read_data,
    output logic         reg_refused,

    // jobs from the sram domain
    input  logic         job_update,
    input  logic [46:0]  job_data,
    output logic         job_ready,
    output logic         job_done,

    // SRAM reads
    output logic         read_valid,
    input  logic         read_ready,
    output logic [19:0]  read_address,
    input  logic         data_valid,
    input  logic [35:0]  data,

    // result bundle to eth
    /* verilator lint_off PROCASSINIT */
    output logic         result_toggle = 1'b0,
    output logic [415:0] result_words = '0
    /* verilator lint_on PROCASSINIT */
);

    localparam logic [11:0] FIT_STATUS = 12'h000;
    localparam logic [11:0] FIT_COUNT  = 12'h001;

    // A reset of either end of the SRAM link abandons the fit, because its
    // reads and returns are lost with the FIFOs
    logic core_rst;
    assign core_rst = rst || link_rst;

    // LO of each slot, starts at 0 to 15 and spacings at 16 to 31
    // Kept in flip-flops: with distributed RAM, synthesis pulls the
    // bridge's address register into the RAM's read port, where the
    // crossing check can no longer trace it. One read port serves the bus
    // and the copy for a job, which waits while the bus reads.
    logic [31:0] lo_table [32];
    logic        lo_access;
    logic [4:0]  lo_index;
    logic [31:0] lo_word;
    logic [1:0]  lo_fetch;
    logic [3:0]  job_slot;

    assign lo_access = reg_address[11:4] == 8'h01 || reg_address[11:4] == 8'h02;
    assign lo_index  = reg_read ? {reg_address[5], reg_address[3:0]} : {lo_fetch == 2'd1, job_slot};
    assign lo_word   = lo_table[lo_index];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int index = 0; index < 32; index++) lo_table[index] <= '0;
        end else if (reg_write && lo_access) begin
            lo_table[{reg_address[5], reg_address[3:0]}] <= reg_write_data;
        end
    end

    // Jobs
    // The first bundle after a reset only records the toggle, and the sram
    // side starts no job until it sees job_ready, so a reset never looks
    // like a job and no job is lost to one.
    logic        job_toggle, job_start, core_busy;
    logic [15:0] job_sweep;
    logic [14:0] job_steps;
    logic [10:0] job_count;
    logic [31:0] lo_start, lo_spacing;

    always_ff @(posedge clk or posedge core_rst) begin
        if (core_rst) begin
            job_ready  <= 1'b0;
            job_toggle <= 1'b0;
            job_start  <= 1'b0;
            lo_fetch   <= '0;
        end else begin
            job_start <= 1'b0;
            if (job_update) begin
                job_toggle <= job_data[46];
                if (!job_ready)                      job_ready <= 1'b1;
                else if (job_data[46] != job_toggle) lo_fetch  <= 2'd2;
            end
            if (lo_fetch != 2'd0 && !reg_read) begin
                lo_fetch  <= lo_fetch - 2'd1;
                job_start <= lo_fetch == 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (job_update && job_ready && job_data[46] != job_toggle) begin
            job_slot  <= job_data[45:42];
            job_sweep <= job_data[41:26];
            job_steps <= job_data[25:11];
            job_count <= job_data[10:0];
        end
        if (lo_fetch == 2'd2 && !reg_read) lo_start   <= lo_word;
        if (lo_fetch == 2'd1 && !reg_read) lo_spacing <= lo_word;
    end

    // Core
    logic         result_valid;
    logic [415:0] core_words;
    logic [31:0]  core_cycles;

    ocm_fit_core u_core (
        .clk          (clk),
        .rst          (core_rst),
        .job_start    (job_start),
        .job_slot     (job_slot),
        .job_sweep    (job_sweep),
        .job_steps    (job_steps),
        .job_count    (job_count),
        .lo_start     (lo_start),
        .lo_spacing   (lo_spacing),
        .job_busy     (core_busy),
        .read_valid   (read_valid),
        .read_ready   (read_ready),
        .read_address (read_address),
        .data_valid   (data_valid),
        .data         (data),
        .result_valid (result_valid),
        .result_words (core_words),
        .cycles       (core_cycles)
    );

    assign job_done = result_valid;

    // Result, kept through a reset of the link
    logic        result_held, result_new;
    logic [31:0] result_count;
    logic [3:0]  status_slot;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            result_held  <= 1'b0;
            result_new   <= 1'b0;
            result_count <= '0;
            status_slot  <= '0;
        end else begin
            result_new <= result_valid;
            if (job_start) status_slot <= job_slot;
            if (result_valid) begin
                result_held  <= 1'b1;
                result_count <= result_count + 32'd1;
            end
        end
    end

    // The bundled words have no reset, because eth may still be taking them
    // when a fit reset arrives after the toggle. FIT_RESULT reads zero until
    // a result is held instead.
    always_ff @(posedge clk) begin
        if (result_valid) result_words <= core_words;
    end

    // The toggle follows the words by a cycle and keeps its value through
    // a reset, so eth never sees a reset as a result
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk) begin
        if (!rst && result_new) result_toggle <= !result_toggle;
    end
    /* verilator lint_on SYNCASYNCNET */

    // Register reads
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            reg_read_data <= '0;
            reg_refused   <= 1'b0;
        end else begin
            reg_read_data <= '0;
            if (reg_read) begin
                case (reg_address[11:4])
                    8'h00: begin
                        if (reg_address == FIT_STATUS) reg_read_data <= {24'd0, status_slot, 2'd0, result_held, core_busy};
                        if (reg_address == FIT_COUNT)  reg_read_data <= result_count;
                    end
                    8'h01, 8'h02: reg_read_data <= lo_word;
                    8'h04: if (result_held && reg_address[3:0] < 4'd13)
                        reg_read_data <= result_words[32*reg_address[3:0] +: 32];
                    default: ;
                endcase
            end
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^core_cycles;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
