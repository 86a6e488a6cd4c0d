// ============================================================================
// tb_meet_fit.sv  Fit unit resets and reads placed against its result
// ============================================================================

`timescale 1ps/1ps

module tb_meet_fit;

    /* verilator lint_off BLKSEQ */
    /* verilator lint_off PROCASSINIT */

    localparam int WORDS   = 13;
    localparam int LATENCY = 16;

    localparam logic [11:0] FIT_STATUS = 12'h000;
    localparam logic [11:0] FIT_COUNT  = 12'h001;
    localparam logic [11:0] FIT_RESULT = 12'h040;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #6667 clk = ~clk;

`define TB_HOST_CLOCK clk
    `include "tb_meet_common.svh"
`undef TB_HOST_CLOCK

    // ========================================================================
    // Unit
    // ========================================================================

    logic         job_update = 1'b0;
    logic [46:0]  job_data = '0;
    logic         job_ready, job_done;
    logic         read_valid;
    logic [19:0]  read_address;
    logic         data_valid = 1'b0;
    logic [35:0]  data = '0;
    logic         result_toggle;
    logic [32*WORDS-1:0] result_words;

    ocm_fit dut (
        .*,
        .link_rst   (1'b0),
        .read_ready (1'b1)
    );

    // ========================================================================
    // SRAM
    // ========================================================================
    // Every read returns LATENCY cycles after its request, so a fit takes
    // the same number of cycles each time it runs

    logic [35:0] memory [1 << 20];
    logic [19:0] queue_address [$];
    longint      queue_due [$];
    longint      cycle = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst) begin
            queue_address.delete();
            queue_due.delete();
            data_valid <= 1'b0;
        end else begin
            if (read_valid) begin
                queue_address.push_back(read_address);
                queue_due.push_back(cycle + LATENCY);
            end
            if (queue_due.size() > 0 && queue_due[0] <= cycle) begin
                data_valid <= 1'b1;
                data       <= memory[queue_address.pop_front()];
                void'(queue_due.pop_front());
            end else begin
                data_valid <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Job port
    // ========================================================================

    // The sram side sends its bundle all the time; one update arms the
    // port after a reset, and a changed toggle starts a job
    logic job_toggle = 1'b0;

    task automatic send_bundle(input logic toggle, input int slot, input int sweep, input int steps,
                               input int count);
        next_cycle();
        job_update = 1'b1;
        job_data   = {toggle, 4'(slot), 16'(sweep), 15'(steps), 11'(count)};
        next_cycle();
        job_update = 1'b0;
    endtask

    task automatic arm();
        send_bundle(job_toggle, 0, 0, 0, 0);
        repeat (4) next_cycle();
        if (!job_ready) fail("job port not ready after an update");
    endtask

    // ========================================================================
    // Jobs
    // ========================================================================
    // One line per job: slot, sweep, steps, count, LO start and spacing in
    // hex, then the cycle from the job's update at which the fit reset is
    // asserted and the cycle at which FIT_RESULT + read_word is read, each
    // -1 for none

    logic   result_seen;
    longint result_cycle;
    logic [32*WORDS-1:0] words_at_result;

    always @(negedge clk) begin
        if (dut.result_valid === 1'b1 && !result_seen) begin
            result_seen  = 1'b1;
            result_cycle = cycle;
        end
    end

    task automatic run_job(input int number, input int slot, input int sweep, input int steps, input int count,
                           input logic [31:0] lo_start, input logic [31:0] lo_spacing, input longint reset_at,
                           input longint read_at, input int read_word);
        longint      start;
        logic        toggle_before;
        logic [31:0] value, read_value;
        logic        refused;
        int          waited;

        write_register(12'h010 + 12'(slot), lo_start, refused);
        write_register(12'h020 + 12'(slot), lo_spacing, refused);
        repeat (4) next_cycle();

        result_seen   = 1'b0;
        toggle_before = result_toggle;
        job_toggle    = !job_toggle;
        next_cycle();
        job_update = 1'b1;
        job_data   = {job_toggle, 4'(slot), 16'(sweep), 15'(steps), 11'(count)};
        start      = cycle;
        next_cycle();
        job_update = 1'b0;

        read_value = 32'hDEAD_BEEF;
        waited = 0;
        forever begin
            if (reset_at >= 0 && cycle == start + reset_at) begin
                rst = 1'b1;
                repeat (4) next_cycle();
                rst = 1'b0;
                repeat (4) next_cycle();
                break;
            end
            if (read_at >= 0 && cycle == start + read_at) strobe_read(FIT_RESULT + 12'(read_word), read_value);
            if (result_seen && reset_at < 0 && (read_at < 0 || cycle > start + read_at)) break;
            if (waited >= 4_000_000) break;
            next_cycle();
            waited++;
        end

        if (reset_at >= 0) begin
            repeat (40) next_cycle();
            $fwrite(out_file, "A %0d %0d %0d %0d", number, reset_at, result_seen ? result_cycle - start : -1,
                    result_toggle != toggle_before);
            for (int word = 0; word < WORDS; word++) begin
                read_register(FIT_RESULT + 12'(word), value);
                $fwrite(out_file, " %08h", value);
            end
            read_register(FIT_STATUS, value);
            $fwrite(out_file, " %08h", value);
            read_register(FIT_COUNT, value);
            $fwrite(out_file, " %08h\n", value);
            arm();
            return;
        end

        if (!result_seen) begin
            fail($sformatf("job %0d: no result", number));
            return;
        end
        repeat (8) next_cycle();
        if (result_toggle == toggle_before) fail($sformatf("job %0d: result toggle did not change", number));
        $fwrite(out_file, "R %0d %0d", number, result_cycle - start);
        for (int word = 0; word < WORDS; word++) $fwrite(out_file, " %08h", result_words[32*word +: 32]);
        $fwrite(out_file, "\n");
        $fwrite(out_file, "G %0d", number);
        for (int word = 0; word < WORDS; word++) begin
            read_register(FIT_RESULT + 12'(word), value);
            $fwrite(out_file, " %08h", value);
        end
        $fwrite(out_file, "\n");
        if (read_at >= 0)
            $fwrite(out_file, "Q %0d %0d %0d %08h\n", number, read_at, read_word, read_value);
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    string  memory_name, jobs_name;
    integer jobs_file, fields;
    int     number, slot, sweep, steps, count, read_word;
    longint reset_at, read_at;
    logic [31:0] lo_start, lo_spacing;

    initial begin
        if (!$value$plusargs("memory=%s", memory_name) || !$value$plusargs("jobs=%s", jobs_name) ||
            !$value$plusargs("out=%s", out_name))
            $fatal(1, "tb: error +memory, +jobs and +out are required");
        $readmemh(memory_name, memory);
        jobs_file = $fopen(jobs_name, "r");
        out_file  = $fopen(out_name, "w");
        if (jobs_file == 0 || out_file == 0) $fatal(1, "tb: error cannot open the job or result file");

        repeat (8) next_cycle();
        rst = 1'b0;
        repeat (4) next_cycle();
        arm();

        number = 0;
        forever begin
            fields = $fscanf(jobs_file, " %d %d %d %d %h %h %d %d %d", slot, sweep, steps, count, lo_start,
                             lo_spacing, reset_at, read_at, read_word);
            if (fields != 9) break;
            run_job(number, slot, sweep, steps, count, lo_start, lo_spacing, reset_at, read_at, read_word);
            number++;
        end
        $fclose(jobs_file);
        $fclose(out_file);
        $display("tb: done jobs=%0d errors=%0d cycles=%0d", number, errors, cycle);
        $finish;
    end

    /* verilator lint_on PROCASSINIT */
    /* verilator lint_on BLKSEQ */

endmodule
