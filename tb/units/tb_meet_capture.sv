// ============================================================================
// tb_meet_capture.sv  Lane trims written against capture restarts
// ============================================================================

`timescale 1ps/1ps

module tb_meet_capture;

    localparam longint US    = 1_000_000;
    localparam int     LANES = 9;

    logic        dsp_clk    = 1'b0;
    logic        dsp_rst    = 1'b0;
    logic        adc_stop   = 1'b0;
    logic        adc_dclk, adc_frame;
    logic [7:0]  adc_data;
    int          sample_index;
    logic [55:0] lane_trim = '0;
    logic        fifo_read;
    logic [32:0] fifo_data;
    logic        fifo_empty;
    logic        capture_ready, capture_training, capture_fault;
    logic [7:0]  epoch_count;
    logic [15:0] fault_count, clock_rate;
    logic [6:0]  frame_tap;
    logic [1:0]  word_offset;

    adc_model #(.NAME("adc")) u_adc (
        .stop         (adc_stop),
        .glitch       (1'b0),
        .noise        (1'b0),
        .dclk         (adc_dclk),
        .frame        (adc_frame),
        .data         (adc_data),
        .sample_index (sample_index)
    );

    ocm_capture dut (.*);

    always #4000 dsp_clk = ~dsp_clk;

    assign fifo_read = !fifo_empty;

    int lane_tap [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
        always @* lane_tap[lane] = dut.u_io.gen_lane[lane].u_delay.tap;
    end

    `include "tb_meet_common.svh"

    // ========================================================================
    // Steps
    // ========================================================================

    task automatic wait_ready(input string label);
        longint deadline;
        deadline = $time + 600 * US;
        while (!capture_ready && $time < deadline) @(negedge dsp_clk);
        if (!capture_ready) fail($sformatf("%s: capture not ready within 600 us", label));
        repeat (200) @(negedge dsp_clk);
    endtask

    // Data lane taps relative to the frame lane, in the order of the trims
    task automatic log_taps(input string label);
        $fwrite(out_file, "K %s %0d", label, lane_tap[8]);
        for (int lane = 0; lane < 8; lane++) $fwrite(out_file, " %0d", lane_tap[lane] - lane_tap[8]);
        $fwrite(out_file, " %014h\n", lane_trim);
    endtask

    task automatic stop_clock();
        @(negedge dsp_clk);
        adc_stop = 1'b1;
        #(20 * US);
        adc_stop = 1'b0;
        while (capture_ready) @(negedge dsp_clk);
    endtask

    // New trims offset dsp_clk cycles from the cycle in which the
    // supervisor takes them at the start of a restart
    task automatic restart_with(input logic [55:0] trims, input int offset, input string label);
        stop_clock();
        while (dut.u_fabric.u_supervisor.stable_reached !== 1'b1) @(negedge dsp_clk);
        repeat (offset) @(negedge dsp_clk);
        #1;
        lane_trim = trims;
        $fwrite(out_file, "S %s %0d %014h\n", label, offset, dut.u_fabric.trim_hold);
        wait_ready(label);
        log_taps(label);
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    // Lane 0 +2, then lane 1 -2 and lane 3 +1, then lane 7 +3
    localparam logic [55:0] TRIM_RUNNING = 56'd2;
    localparam logic [55:0] TRIM_TAKEN   = (56'h7E << 7) | (56'd1 << 21);
    localparam logic [55:0] TRIM_LATE    = 56'd3 << 49;

    initial begin
        open_output();

        #1;
        dsp_rst = 1'b1;
        repeat (12) @(negedge dsp_clk);
        dsp_rst = 1'b0;
        wait_ready("first");
        log_taps("first");

        // Written while the capture runs
        lane_trim = TRIM_RUNNING;
        #(20 * US);
        log_taps("running");

        // Taken in the cycle of the restart's stable decision, and one cycle
        // after it, when the held trims stay until the next restart
        restart_with(TRIM_TAKEN, 0, "taken");
        restart_with(TRIM_LATE, 1, "late");
        stop_clock();
        wait_ready("next");
        log_taps("next");

        $fclose(out_file);
        $display("tb: done errors=%0d faults=%0d epochs=%0d", errors, fault_count, epoch_count);
        $finish;
    end

    initial begin
        #(3000 * US);
        fail("time limit");
        $display("tb: done errors=%0d", errors);
        $finish;
    end

endmodule
