// ============================================================================
// tb_fit_regs.sv  Fit unit result registers and result bundle
// ============================================================================

`timescale 1ns / 1ps

module tb_fit_regs;

    localparam int RESULT_WORDS = 13;
    localparam int READ_WORDS   = 16;
    localparam int WORDS        = 1 << 20;
    localparam int JOBS         = 16;
    localparam int LATENCY      = 6;

    logic                        clk = 1'b0;
    logic                        rst = 1'b1;
    logic                        job_update = 1'b0;
    logic [46:0]                 job_data = '0;
    logic                        job_ready;
    logic                        job_done;
    logic                        read_valid;
    logic                        read_ready = 1'b1;
    logic [19:0]                 read_address;
    logic                        data_valid = 1'b0;
    logic [35:0]                 data = '0;
    logic                        result_toggle;
    logic [32*RESULT_WORDS-1:0]  result_words;

`define TB_BUS_ONLY
    `include "tb_meet_common.svh"
`undef TB_BUS_ONLY

    ocm_fit dut (.*, .link_rst (1'b0));

    // 75 MHz
    always #6.667 clk = ~clk;

    // ------------------------------------------------------------------------
    // Files
    // ------------------------------------------------------------------------

    reg [8*512-1:0] memory_name, jobs_name, out_name;
    longint         limit = 64'd50_000_000;
    integer         jobs_fd, out_fd, found;
    logic [35:0]    memory [WORDS];

    // One line per job: slot, sweep number, steps, count, then the LO
    // start and spacing as hex float32 words
    integer      job_total = 0;
    integer      slot_of [JOBS], sweep_of [JOBS], steps_of [JOBS], count_of [JOBS];
    logic [31:0] start_of [JOBS], spacing_of [JOBS];

    initial begin
        if (!$value$plusargs("memory=%s", memory_name) || !$value$plusargs("jobs=%s", jobs_name)
                || !$value$plusargs("out=%s", out_name)) begin
            $display("tb: error +memory, +jobs and +out are required");
            $finish;
        end
        found = $value$plusargs("limit=%d", limit);
        $readmemh(memory_name, memory);
        jobs_fd = $fopen(jobs_name, "r");
        out_fd  = $fopen(out_name, "w");
        if (jobs_fd == 0 || out_fd == 0) begin
            $display("tb: error cannot open the job or result file");
            $finish;
        end
        found = 6;
        while (found == 6 && job_total < JOBS) begin
            found = $fscanf(jobs_fd, "%d %d %d %d %h %h\n", slot_of[job_total], sweep_of[job_total],
                            steps_of[job_total], count_of[job_total], start_of[job_total],
                            spacing_of[job_total]);
            if (found == 6) job_total = job_total + 1;
        end
        if (job_total == 0) $display("tb: error no job in the job file");
    end

    // ------------------------------------------------------------------------
    // Checks and counters
    // ------------------------------------------------------------------------

    longint cycle = 0;
    integer errors = 0;

    function automatic void fail(input string text);
        errors = errors + 1;
        if (errors <= 20) $display("tb: error %s, cycle %0d", text, cycle);
    endfunction

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (cycle > limit) begin
            $display("tb: error cycle limit %0d reached", limit);
            $finish;
        end
        if (!rst && (^{job_ready, job_done, read_valid, result_toggle}) === 1'bx)
            fail("unknown control output");
    end

    // ------------------------------------------------------------------------
    // SRAM port
    // ------------------------------------------------------------------------

    // Every request is answered after a fixed latency, in order
    logic [19:0] pipe_address [LATENCY];
    logic        pipe_valid [LATENCY];

    initial begin
        for (int stage = 0; stage < LATENCY; stage++) begin
            pipe_valid[stage]   = 1'b0;
            pipe_address[stage] = '0;
        end
    end

    always @(posedge clk) begin
        data_valid <= pipe_valid[LATENCY-1];
        data       <= pipe_valid[LATENCY-1] ? memory[pipe_address[LATENCY-1]] : 36'h0;
        for (int stage = LATENCY - 1; stage > 0; stage--) begin
            pipe_valid[stage]   <= pipe_valid[stage-1];
            pipe_address[stage] <= pipe_address[stage-1];
        end
        pipe_valid[0]   <= !rst && read_valid && read_ready;
        pipe_address[0] <= read_address;
    end

    // ------------------------------------------------------------------------
    // Job bundle
    // ------------------------------------------------------------------------

    // The sram side sends its job word every few cycles, and a job starts
    // when the toggle bit changes
    always @(posedge clk) begin
        job_update <= !rst && cycle % 8 == 0;
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    task automatic write_register(input logic [11:0] address, input logic [31:0] value);
        @(posedge clk);
        reg_write      <= 1'b1;
        reg_address    <= address;
        reg_write_data <= value;
        @(posedge clk);
        reg_write <= 1'b0;
    endtask

    // The read data is taken on the edge after the one that samples
    // reg_read, in the same block as the edge count, because a task that
    // waits on the clock may resume an edge later under Verilator's timing
    logic        read_pending = 1'b0;
    logic [31:0] read_value = '0;
    integer      reads_done = 0;

    always @(posedge clk) begin
        read_pending <= reg_read;
        if (read_pending) begin
            read_value = reg_read_data;
            reads_done = reads_done + 1;
        end
    end

    task automatic read_register(input logic [11:0] address, output logic [31:0] value);
        integer previous_reads;
        previous_reads = reads_done;
        @(posedge clk);
        reg_read    <= 1'b1;
        reg_address <= address;
        @(posedge clk);
        reg_read <= 1'b0;
        wait (reads_done != previous_reads);
        value = read_value;
    endtask

    task automatic log_registers(input string kind, input integer job);
        logic [31:0] value;
        $fwrite(out_fd, "%s %0d", kind, job);
        read_register(12'h000, value);
        $fwrite(out_fd, " %08h", value);
        read_register(12'h001, value);
        $fwrite(out_fd, " %08h", value);
        for (int word = 0; word < READ_WORDS; word++) begin
            read_register(12'h040 + 12'(word), value);
            $fwrite(out_fd, " %08h", value);
        end
        $fwrite(out_fd, "\n");
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    logic toggle = 1'b0;
    logic seen;

    initial begin
        #1;
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        wait (job_ready === 1'b1);
        log_registers("E", -1);

        for (int job = 0; job < job_total; job++) begin
            write_register(12'h010 + 12'(slot_of[job]), start_of[job]);
            write_register(12'h020 + 12'(slot_of[job]), spacing_of[job]);
            seen   = result_toggle;
            toggle = !toggle;
            @(posedge clk);
            job_data <= {toggle, 4'(slot_of[job]), 16'(sweep_of[job]), 15'(steps_of[job]), 11'(count_of[job])};
            wait (result_toggle !== seen);
            @(posedge clk);
            $fwrite(out_fd, "B %0d %0d", job, cycle);
            for (int word = 0; word < RESULT_WORDS; word++)
                $fwrite(out_fd, " %08h", result_words[32*word +: 32]);
            $fwrite(out_fd, "\n");
            log_registers("F", job);
        end

        repeat (20) @(posedge clk);
        $display("tb: done jobs=%0d cycles=%0d errors=%0d", job_total, cycle, errors);
        $fclose(out_fd);
        $finish;
    end

endmodule
