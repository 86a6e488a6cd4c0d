// ============================================================================
// tb_meet_stitch.sv  Stitcher requests placed against completions and resets
// ============================================================================

`timescale 1ps/1ps

module tb_meet_stitch;

    /* verilator lint_off BLKSEQ */
    /* verilator lint_off PROCASSINIT */

    localparam int SLOT_HELD = 1;
    localparam int SLOT_NEW  = 2;
    localparam int POINTS    = 16;

    localparam logic [11:0] STREAM_CTRL = 12'h000;
    localparam logic [11:0] STREAM_REQ  = 12'h001;
    localparam logic [11:0] FIT_CTRL    = 12'h006;
    localparam logic [11:0] FIT_REQ     = 12'h007;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic sram_clk = 1'b0;
    logic dsp_clk  = 1'b0;
    logic eth_clk  = 1'b0;
    logic fit_clk  = 1'b0;

    always #5000 sram_clk = ~sram_clk;
    always #4000 dsp_clk  = ~dsp_clk;
    always #4000 eth_clk  = ~eth_clk;
    always #6667 fit_clk  = ~fit_clk;

    logic sram_rst = 1'b1;
    logic dsp_rst  = 1'b1;
    logic eth_rst  = 1'b1;
    logic fit_rst  = 1'b1;

`define TB_HOST_CLOCK sram_clk
    `include "tb_meet_common.svh"
`undef TB_HOST_CLOCK

    // ========================================================================
    // Unit and SRAM
    // ========================================================================

    logic        dump_x_valid = 1'b0, dump_y_valid = 1'b0;
    logic [56:0] dump_x_data  = '0,   dump_y_data  = '0;
    logic        dump_x_ready, dump_y_ready;
    logic        dump_x_written, dump_y_written;
    logic [15:0] slot_busy;
    logic [31:0] sweeps_dropped;
    logic        sweep_done_toggle;
    logic [3:0]  sweep_done_slot;
    logic        stream_read;
    logic        stream_empty;
    logic [37:0] stream_data;
    logic        stream_done_eth = 1'b0;
    logic        fit_link_rst;
    logic        fit_job_update;
    logic [46:0] fit_job_data;
    logic        fit_job_ready = 1'b0;
    logic        fit_job_done  = 1'b0;
    logic        fit_read_ready;
    logic        fit_data_valid;
    logic [35:0] fit_data;
    logic        sram_clk_pad;
    logic [19:0] sram_a;
    wire  [35:0] sram_dq;
    logic        sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cen_n;
    logic [3:0]  sram_bw_n;

    ocm_stitcher dut (
        .*,
        .fit_read_valid   (1'b0),
        .fit_read_address (20'd0)
    );

    int sram_violations;

    sram_model u_sram (
        .clk        (sram_clk_pad),
        .a          (sram_a),
        .dq         (sram_dq),
        .ce_n       (sram_ce_n),
        .we_n       (sram_we_n),
        .adv_ld_n   (sram_adv_ld_n),
        .bw_n       (sram_bw_n),
        .oe_n       (sram_oe_n),
        .cen_n      (sram_cen_n),
        .violations (sram_violations)
    );

    // ========================================================================
    // Stream sink
    // ========================================================================
    // Reads every word at once and ends the stream on its end word, as the
    // packetizer does at its own pace

    logic read_pending = 1'b0;
    int   stream_words = 0;

    assign stream_read = !stream_empty && !eth_rst;

    always @(posedge eth_clk) begin
        read_pending    <= stream_read;
        stream_done_eth <= read_pending && stream_data[37:36] == 2'd3;
        if (read_pending) stream_words = stream_words + 1;
    end

    // ========================================================================
    // Fit stand-in
    // ========================================================================
    // job_ready and the job toggle follow ocm_fit: the first bundle after a
    // reset only arms the port, and a changed toggle starts a job

    logic       job_toggle = 1'b0;
    logic       fit_running = 1'b0;
    int         fit_jobs = 0;
    int         fit_job_slot = -1;
    int         fit_overlaps = 0;

    always @(posedge fit_clk or posedge fit_link_rst or posedge fit_rst) begin
        if (fit_link_rst || fit_rst) begin
            fit_job_ready <= 1'b0;
            job_toggle    <= 1'b0;
            fit_running   = 1'b0;
        end else if (fit_job_update) begin
            job_toggle <= fit_job_data[46];
            if (!fit_job_ready) begin
                fit_job_ready <= 1'b1;
            end else if (fit_job_data[46] != job_toggle) begin
                if (fit_running) fit_overlaps = fit_overlaps + 1;
                fit_running  = 1'b1;
                fit_jobs     = fit_jobs + 1;
                fit_job_slot = int'(fit_job_data[45:42]);
            end
        end
    end

    longint done_ps = 0;

    task automatic finish_fit();
        @(negedge fit_clk);
        fit_job_done = 1'b1;
        done_ps      = $time + 6667;
        fit_running  = 1'b0;
        @(negedge fit_clk);
        fit_job_done = 1'b0;
    endtask

    task automatic wait_job(input int jobs_before, input string label);
        longint deadline;
        deadline = $time + 20_000_000;
        while (fit_jobs == jobs_before && $time < deadline) next_cycle();
        if (fit_jobs == jobs_before) fail($sformatf("%s: no fit job within 20 us", label));
    endtask

    // ========================================================================
    // Cycle count and events of the sram domain
    // ========================================================================
    // Values read at the falling edge are those the next rising edge acts on

    longint cycle = 0;
    int     x_written = 0;
    int     watch_pol = -1;
    int     watch_point = -1;
    longint watch_cycle = -1;
    longint complete_cycle = -1;
    int     started [$];
    int     fit_starts [$];

    always @(negedge sram_clk) begin
        cycle = cycle + 1;
        if (!sram_rst) begin
            if (watch_pol >= 0 && watch_cycle < 0 && dut.write_grant && int'(dut.write_pol) == watch_pol &&
                int'(dut.write_point) == watch_point)
                watch_cycle = cycle;
            if (dut.complete) complete_cycle = cycle;
            if (dump_x_written) x_written = x_written + 1;
            if (dut.u_slots.auto_start) started.push_back(int'(dut.u_slots.word_slot));
            if (dut.u_slots.request_load) started.push_back(int'(dut.u_slots.request_held));
            if (dut.u_fit.busy_set) fit_starts.push_back(int'(dut.u_fit.busy_slot));
        end
    end

    // ========================================================================
    // Register requests
    // ========================================================================
    // The host steps 1 ps after each falling edge, so the cycle count is
    // already advanced and a strobe set here acts on the next rising edge

    task automatic set_register(input logic [11:0] address, input logic [31:0] value);
        logic refused;
        write_register(address, value, refused);
        if (refused) fail($sformatf("write of %03h refused", address));
    endtask

    // Strobe in the cycle counted as target, the refusal one edge later
    task automatic write_at(input longint target, input logic [11:0] address, input logic [31:0] value,
                            output logic refused);
        while (cycle < target) next_cycle();
        if (cycle != target) fail($sformatf("request at cycle %0d, wanted %0d", cycle, target));
        strobe_write(address, value, refused);
    endtask

    // ========================================================================
    // Dumps
    // ========================================================================

    task automatic push_dump(input bit pol, input int slot, input int first, input bit sweep_last);
        logic [56:0] word;
        @(negedge dsp_clk);
        for (int point = 0; point < POINTS; point++) begin
            word = {1'(sweep_last && point == POINTS - 1), 1'(point == POINTS - 1), 4'd0, 4'(slot),
                    15'(first + point), 32'h3F80_0000 + 32'(point)};
            if (pol) begin dump_y_valid = 1'b1; dump_y_data = word; end
            else     begin dump_x_valid = 1'b1; dump_x_data = word; end
            while (!(pol ? dump_y_ready : dump_x_ready)) @(negedge dsp_clk);
            @(negedge dsp_clk);
        end
        dump_x_valid = 1'b0;
        dump_y_valid = 1'b0;
    endtask

    // One step of both polarizations, X first, so that the last Y word
    // completes the sweep when sweep_last is set
    task automatic push_step(input int slot, input int step, input bit sweep_last);
        int written, written_start;
        written_start = x_written;
        push_dump(1'b0, slot, step * POINTS, sweep_last);
        written = 0;
        while (x_written == written_start && written < 2000) begin next_cycle(); written++; end
        if (written >= 2000) fail("X dump not written");
        push_dump(1'b1, slot, step * POINTS, sweep_last);
    endtask

    task automatic wait_streams();
        int waited;
        waited = 0;
        while ((dut.streaming != 0 || !dut.reader_idle || dut.u_slots.request_pending) && waited < 20000) begin
            next_cycle();
            waited++;
        end
        if (waited >= 20000) fail("stream did not end");
        settle(8);
    endtask

    task automatic wait_fits_idle();
        int waited;
        waited = 0;
        while (dut.fitting != 0 && waited < 20000) begin
            if (fit_running) finish_fit();
            next_cycle();
            waited++;
        end
        if (waited >= 20000) fail("fit did not end");
        settle(8);
    endtask

    // A completed sweep in the held slot, streamed or not
    task automatic fill_held_slot();
        push_step(SLOT_HELD, 0, 1'b1);
        settle(40);
        wait_streams();
    endtask

    // ========================================================================
    // Request against a completion
    // ========================================================================
    // The last Y dump of the new slot is pushed, and the grant of its first
    // word marks the reference cycle. A dry trial measures the completion
    // from there; each trial then places the request at the given offset.

    longint lead = -1;

    task automatic completion_trial(input string kind, input int offset, input bit dry);
        logic        refused;
        logic [11:0] address;
        int          dropped_before, skipped_before, jobs_before, written_before;
        longint      target;

        address        = kind == "stream" ? STREAM_REQ : FIT_REQ;
        dropped_before = int'(sweeps_dropped);
        skipped_before = int'(dut.fits_skipped);
        jobs_before    = fit_jobs;
        started.delete();
        fit_starts.delete();
        complete_cycle = -1;
        watch_cycle    = -1;

        written_before = x_written;
        push_dump(1'b0, SLOT_NEW, 0, 1'b1);
        while (x_written == written_before) next_cycle();
        watch_pol   = 1;
        watch_point = 0;
        fork
            push_dump(1'b1, SLOT_NEW, 0, 1'b1);
        join_none
        while (watch_cycle < 0) next_cycle();
        watch_pol = -1;

        refused = 1'b1;
        if (!dry) begin
            target = watch_cycle + lead + offset;
            write_at(target, address, SLOT_HELD, refused);
        end
        while (complete_cycle < 0) next_cycle();
        wait fork;
        if (dry) begin
            lead = complete_cycle - watch_cycle;
        end else if (complete_cycle != watch_cycle + lead) begin
            fail($sformatf("%s %0d: completion %0d cycles after the reference, the dry trial gave %0d",
                           kind, offset, complete_cycle - watch_cycle, lead));
        end
        settle(40);

        if (kind == "stream") begin
            wait_streams();
            $fwrite(out_file, "C stream %0d %0d %0d %0d %0d\n", offset, dry, refused, int'(sweeps_dropped) - dropped_before,
                    started.size() > 0 ? started[0] : -1);
            if (started.size() != 1) fail($sformatf("stream %0d: %0d stream starts", offset, started.size()));
        end else begin
            if (fit_starts.size() > 0) wait_job(jobs_before, "fit trial");
            $fwrite(out_file, "C fit %0d %0d %0d %0d %0d\n", offset, dry, refused,
                    int'(dut.fits_skipped) - skipped_before, fit_starts.size() > 0 ? fit_job_slot : -1);
            if (fit_starts.size() != 1) fail($sformatf("fit %0d: %0d fit starts", offset, fit_starts.size()));
            wait_fits_idle();
        end
    endtask

    task automatic completion_meetings(input string kind);
        if (kind == "stream") begin
            set_register(STREAM_CTRL, 1);
            set_register(FIT_CTRL, 0);
        end else begin
            set_register(STREAM_CTRL, 0);
            set_register(FIT_CTRL, 0);
        end
        fill_held_slot();
        if (kind == "fit") set_register(FIT_CTRL, 1);
        completion_trial(kind, 0, 1'b1);
        for (int offset = -4; offset <= 4; offset++) completion_trial(kind, offset, 1'b0);
    endtask

    // ========================================================================
    // Completion while a fit runs
    // ========================================================================

    task automatic busy_completion();
        logic refused;
        int   skipped_before, jobs_before;
        set_register(STREAM_CTRL, 0);
        set_register(FIT_CTRL, 0);
        fill_held_slot();
        set_register(FIT_CTRL, 1);
        jobs_before = fit_jobs;
        write_register(FIT_REQ, SLOT_HELD, refused);
        wait_job(jobs_before, "busy");
        skipped_before = int'(dut.fits_skipped);
        jobs_before    = fit_jobs;
        push_step(SLOT_NEW, 0, 1'b1);
        settle(200);
        $fwrite(out_file, "B %0d %0d %0d %0d\n", refused, int'(dut.fits_skipped) - skipped_before,
                fit_jobs - jobs_before, int'(dut.fitting));
        wait_fits_idle();
    endtask

    // ========================================================================
    // Sweep cut by a dsp reset
    // ========================================================================

    task automatic cut_sweep();
        logic stream_refused, fit_refused, stream_after, fit_after, other_refused;
        set_register(STREAM_CTRL, 0);
        set_register(FIT_CTRL, 0);
        fill_held_slot();
        push_step(SLOT_HELD, 0, 1'b0);
        settle(80);

        @(negedge dsp_clk);
        dsp_rst = 1'b1;
        repeat (200) @(negedge dsp_clk);
        dsp_rst = 1'b0;
        settle(400);

        write_register(STREAM_REQ, SLOT_HELD, stream_refused);
        settle(4);
        write_register(FIT_REQ, SLOT_HELD, fit_refused);
        settle(4);
        $fwrite(out_file, "X cut %0d %0d %0d\n", stream_refused, fit_refused, int'(dut.u_slots.slot_ready[SLOT_HELD]));

        // Another slot is not affected
        push_step(SLOT_NEW, 0, 1'b1);
        settle(80);
        write_register(STREAM_REQ, SLOT_NEW, other_refused);
        wait_streams();

        // A sweep completed in the slot frees it
        push_step(SLOT_HELD, 0, 1'b1);
        settle(80);
        write_register(STREAM_REQ, SLOT_HELD, stream_after);
        wait_streams();
        write_register(FIT_REQ, SLOT_HELD, fit_after);
        settle(100);
        wait_fits_idle();
        $fwrite(out_file, "X after %0d %0d %0d\n", other_refused, stream_after, fit_after);
    endtask

    // ========================================================================
    // Fit reset against FIT_REQ and an automatic start
    // ========================================================================

    task automatic fit_reset();
        logic   refused;
        int     skipped_before, jobs_before, refusals;
        longint released_ps, accepted_ps;
        set_register(STREAM_CTRL, 0);
        set_register(FIT_CTRL, 0);
        fill_held_slot();
        set_register(FIT_CTRL, 1);

        @(negedge fit_clk);
        fit_rst = 1'b1;
        settle(20);
        write_register(FIT_REQ, SLOT_HELD, refused);
        skipped_before = int'(dut.fits_skipped);
        jobs_before    = fit_jobs;
        push_step(SLOT_NEW, 0, 1'b1);
        settle(100);
        $fwrite(out_file, "R held %0d %0d %0d %0d\n", refused, int'(dut.fits_skipped) - skipped_before,
                fit_jobs - jobs_before, int'(dut.fitting));

        // Requests every 20 ns from the release until one is taken
        @(negedge fit_clk);
        fit_rst     = 1'b0;
        released_ps = $time;
        refusals    = 0;
        refused     = 1'b1;
        while (refused && refusals < 500) begin
            write_register(FIT_REQ, SLOT_HELD, refused);
            if (refused) begin
                refusals++;
                if (dut.u_fit.ready && !dut.u_fit.active)
                    fail("FIT_REQ refused with the fit ready and idle");
            end
        end
        accepted_ps = $time;
        wait_job(jobs_before, "after the fit reset");
        $fwrite(out_file, "R release %0d %0d %0d\n", refused, refusals, (accepted_ps - released_ps) / 1000);
        wait_fits_idle();
    endtask

    // ========================================================================
    // FIT_REQ around the end of a fit
    // ========================================================================
    // The request is placed at sram_clk offsets from the result pulse of
    // the fit domain, across the last cycles of the fit and the crossing of
    // its done pulse

    task automatic fit_end_trial(input int offset);
        logic   refused;
        int     jobs_before;
        longint request_ps;
        logic   fitting_seen;

        jobs_before = fit_jobs;
        if (!fit_running) begin
            write_register(FIT_REQ, SLOT_HELD, refused);
            wait_job(jobs_before, "fit end setup");
            jobs_before = fit_jobs;
        end
        settle(20);

        // Result pulse 2.1 us on, the request offset sram_clk cycles from
        // a point 40 ns before it
        fork
            begin
                #(2_100_000);
                finish_fit();
            end
            begin
                #(2_060_000 + 10_000 * offset);
                next_cycle();
                request_ps     = $time;
                fitting_seen   = dut.fitting[SLOT_HELD];
                strobe_write(FIT_REQ, SLOT_HELD, refused);
            end
        join
        settle(60);
        $fwrite(out_file, "E %0d %0d %0d %0d %0d\n", offset, refused, fitting_seen, fit_jobs - jobs_before,
                (request_ps - done_ps) / 1000);
        if (!refused && fitting_seen)
            fail($sformatf("fit end %0d: FIT_REQ accepted while the slot was fitting", offset));
        if (refused && !fitting_seen)
            fail($sformatf("fit end %0d: FIT_REQ refused with the slot idle", offset));
        if (!refused && fit_jobs != jobs_before + 1)
            fail($sformatf("fit end %0d: accepted FIT_REQ started %0d jobs", offset, fit_jobs - jobs_before));
    endtask

    task automatic fit_end();
        set_register(STREAM_CTRL, 0);
        set_register(FIT_CTRL, 0);
        fill_held_slot();
        for (int offset = -200; offset <= 16; offset += offset < 0 ? 50 : 1) fit_end_trial(offset);
        wait_fits_idle();
    endtask

    // ========================================================================
    // dsp reset in a fit
    // ========================================================================

    task automatic dsp_reset_in_fit();
        logic refused;
        int   jobs_before, link_resets;
        set_register(STREAM_CTRL, 0);
        set_register(FIT_CTRL, 0);
        fill_held_slot();
        jobs_before = fit_jobs;
        write_register(FIT_REQ, SLOT_HELD, refused);
        wait_job(jobs_before, "dsp reset setup");
        jobs_before = fit_jobs;
        settle(20);

        link_resets = 0;
        @(negedge dsp_clk);
        dsp_rst = 1'b1;
        for (int count = 0; count < 300; count++) begin
            @(negedge sram_clk);
            if (fit_link_rst) link_resets++;
        end
        dsp_rst = 1'b0;
        for (int count = 0; count < 300; count++) begin
            @(negedge sram_clk);
            if (fit_link_rst) link_resets++;
        end
        $fwrite(out_file, "D during %0d %0d %0d %0d %0d\n", int'(dut.fitting[SLOT_HELD]), fit_running,
                fit_job_ready, link_resets, fit_jobs - jobs_before);
        finish_fit();
        settle(40);
        $fwrite(out_file, "D after %0d\n", int'(dut.fitting[SLOT_HELD]));
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        open_output();

        repeat (10) @(negedge sram_clk);
        sram_rst = 1'b0;
        dsp_rst  = 1'b0;
        eth_rst  = 1'b0;
        fit_rst  = 1'b0;
        settle(200);
        if (!fit_job_ready) fail("fit port not ready after the resets");

        case (test_name)
            "stream":   completion_meetings("stream");
            "fit":      completion_meetings("fit");
            "busy":     busy_completion();
            "cut":      cut_sweep();
            "fit_rst":  fit_reset();
            "fit_end":  fit_end();
            "dsp_fit":  dsp_reset_in_fit();
            default:    fail({"unknown test ", test_name});
        endcase

        if (fit_overlaps != 0) fail($sformatf("%0d fit jobs started while one ran", fit_overlaps));
        $fclose(out_file);
        $display("tb: done test=%s errors=%0d cycles=%0d stream_words=%0d fit_jobs=%0d", test_name,
                 errors + sram_violations, cycle, stream_words, fit_jobs);
        $finish;
    end

    initial begin
        #(20_000_000_000);
        fail("time limit");
        $display("tb: done test=%s errors=%0d", test_name, errors);
        $finish;
    end

    /* verilator lint_on PROCASSINIT */
    /* verilator lint_on BLKSEQ */

endmodule
