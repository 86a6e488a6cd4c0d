// ============================================================================
// tb_top.sv  Top-level testbench of the spectrum monitor image
// ============================================================================

`timescale 1ps/1ps

module tb_top;

    /* verilator lint_off BLKSEQ */
    /* verilator lint_off PROCASSINIT */

    localparam int MAX_SAMPLES = 131072;

    // The lengths of a second and of the PHY reset are scaled down when
    // ocm_top takes them as parameters (tb_config.sv, generated)
    `include "tb_harness.svh"

    // ========================================================================
    // Flash
    // ========================================================================

    // Program and erase times shortened so that an update fits a short case
    spi_flash #(
        .PROGRAM_PS   (150_000_000),
        .ERASE_4K_PS  (400_000_000),
        .ERASE_32K_PS (600_000_000),
        .ERASE_64K_PS (800_000_000)
    ) u_flash (
        .sclk   (dut.u_flash_clock.MCLK),
        .cs_n   (flash_cs_n),
        .mosi   (flash_mosi),
        .miso   (flash_miso),
        .wp_n   (flash_wp_n),
        .hold_n (flash_hold_n)
    );

    // Flash frames as seen on the pins, MISO taken at the rising SCLK edge
    longint     flash_start = 0;
    int         flash_bits  = 0;
    logic [7:0] flash_out [32];
    logic [7:0] flash_in  [32];

    always @(negedge flash_cs_n) begin
        flash_start = $time;
        flash_bits  = 0;
    end

    always @(posedge dut.u_flash_clock.MCLK) begin
        if (!flash_cs_n) begin
            if (flash_bits < 256) begin
                flash_out[flash_bits / 8] = {flash_out[flash_bits / 8][6:0], flash_mosi};
                flash_in[flash_bits / 8]  = {flash_in[flash_bits / 8][6:0], flash_miso};
            end
            flash_bits = flash_bits + 1;
        end
    end

    always @(posedge flash_cs_n) begin
        if (log_file != 0 && flash_start > 0) begin
            $fwrite(log_file, "U %0d %0d %0d ", flash_start, $time, flash_bits);
            for (int i = 0; i < 32 && 8 * i < flash_bits; i++) $fwrite(log_file, "%02h", flash_out[i]);
            $fwrite(log_file, " ");
            for (int i = 0; i < 32 && 8 * i < flash_bits; i++) $fwrite(log_file, "%02h", flash_in[i]);
            $fwrite(log_file, "\n");
        end
    end

    // ========================================================================
    // Chain monitors
    // ========================================================================

    chain_monitor #(.CHAIN(0), .NAME("adcx"), .MAX_SAMPLES(MAX_SAMPLES)) u_monitor_x (
        .clk           (dut.dsp_clk),
        .rst           (dut.dsp_rst),
        .fifo_read     (dut.g_chain[0].fifo_read),
        .fifo_empty    (dut.g_chain[0].fifo_empty),
        .fifo_data     (dut.g_chain[0].fifo_data),
        .pair_valid    (dut.g_chain[0].corr_valid),
        .pair_first    (dut.g_chain[0].corr_first),
        .pair_last     (dut.g_chain[0].corr_last),
        .pair_clean    (dut.g_chain[0].corr_clean),
        .pair_cal      (dut.g_chain[0].corr_cal),
        .pair_ovf      (dut.g_chain[0].corr_ovf),
        .step_start    (dut.step_start),
        .capture_fault (dut.capture_fault[0]),
        .step_done     (dut.chain_step_done[0]),
        .step_bad      (dut.chain_step_bad[0]),
        .step_ovf      (dut.chain_step_ovf[0]),
        .dump_valid    (dut.dump_valid[0]),
        .dump_ready    (dut.dump_ready[0]),
        .dump_data     (dut.dump_data[56:0])
    );

    chain_monitor #(.CHAIN(1), .NAME("adcy"), .MAX_SAMPLES(MAX_SAMPLES)) u_monitor_y (
        .clk           (dut.dsp_clk),
        .rst           (dut.dsp_rst),
        .fifo_read     (dut.g_chain[1].fifo_read),
        .fifo_empty    (dut.g_chain[1].fifo_empty),
        .fifo_data     (dut.g_chain[1].fifo_data),
        .pair_valid    (dut.g_chain[1].corr_valid),
        .pair_first    (dut.g_chain[1].corr_first),
        .pair_last     (dut.g_chain[1].corr_last),
        .pair_clean    (dut.g_chain[1].corr_clean),
        .pair_cal      (dut.g_chain[1].corr_cal),
        .pair_ovf      (dut.g_chain[1].corr_ovf),
        .step_start    (dut.step_start),
        .capture_fault (dut.capture_fault[1]),
        .step_done     (dut.chain_step_done[1]),
        .step_bad      (dut.chain_step_bad[1]),
        .step_ovf      (dut.chain_step_ovf[1]),
        .dump_valid    (dut.dump_valid[1]),
        .dump_ready    (dut.dump_ready[1]),
        .dump_data     (dut.dump_data[113:57])
    );

    // ========================================================================
    // Log
    // ========================================================================

    function automatic void attach_logs();
        u_monitor_x.log_file = log_file;
        u_monitor_y.log_file = log_file;
    endfunction

    // Domain resets
    always @(dut.dsp_rst)  if (log_file != 0) $fdisplay(log_file, "R %0d dsp %0d", $time, dut.dsp_rst);
    always @(dut.sram_rst) if (log_file != 0) $fdisplay(log_file, "R %0d sram %0d", $time, dut.sram_rst);
    always @(dut.eth_rst)  if (log_file != 0) $fdisplay(log_file, "R %0d eth %0d", $time, dut.eth_rst);
    always @(dut.fit_rst)  if (log_file != 0) $fdisplay(log_file, "R %0d fit %0d", $time, dut.fit_rst);

    // Step settings as the chains receive them
    always @(posedge dut.dsp_clk) begin
        if (dut.step_start && !dut.dsp_rst && log_file != 0)
            $fdisplay(log_file, "G %0d %0d %0d %0d %0d %0d %0d %0d %0d", $time, dut.step_index,
                      dut.step_slot, dut.step_count, dut.step_frames_log2, dut.step_settle,
                      dut.fft_scale, dut.cal_mode, dut.step_last);
    end

    // Sweep completions seen by the Ethernet side
    logic sweep_toggle_seen = 1'b0;
    always @(posedge dut.sram_clock) begin
        if (dut.sweep_done_toggle != sweep_toggle_seen && log_file != 0)
            $fdisplay(log_file, "H %0d %0d", $time, dut.sweep_done_slot);
        sweep_toggle_seen = dut.sweep_done_toggle;
    end

    // ========================================================================
    // Register strobes and the ctl-side view of each domain
    // ========================================================================

    int     strobes [6];
    longint ctl_edges     = 0;
    longint ctl_last_ps   = 0;
    longint ctl_period_ps = 16129;

    initial for (int d = 0; d < 6; d++) strobes[d] = 0;

    always @(posedge dut.dsp_clk)    if (dut.reg_write[1] || dut.reg_read[1]) strobes[1]++;
    always @(posedge dut.sram_clock) if (dut.reg_write[2] || dut.reg_read[2]) strobes[2]++;
    always @(posedge dut.eth_clk)    if (dut.reg_write[3] || dut.reg_read[3]) strobes[3]++;
    always @(posedge dut.fit_clk)    if (dut.reg_write[4] || dut.reg_read[4]) strobes[4]++;

    // Values read here are those before the edge
    int     watch_domain = -1;
    longint first_free   = -1;
    longint landing      = -1;
    longint first_free_ps = -1;
    longint landing_ps    = -1;

    always @(posedge dut.ctl_clk) begin
        ctl_edges = ctl_edges + 1;
        if (ctl_last_ps > 0) ctl_period_ps = $time - ctl_last_ps;
        ctl_last_ps = $time;
        if (watch_domain > 0) begin
            if (first_free < 0 && !dut.target_in_reset[watch_domain]) begin
                first_free    = ctl_edges;
                first_free_ps = $time;
            end
            if (landing < 0 && dut.u_host.command_valid) begin
                landing    = ctl_edges;
                landing_ps = $time;
            end
        end
    end

    // ========================================================================
    // Memory loads
    // ========================================================================

    // Window and gain memories are loaded through the sequencer's load port,
    // one word a dsp_clk cycle, since 6,144 SPI frames would take 90 ms.
    // The nets are driven between rising edges to keep clear of them.
    task automatic load_window(input int mask, input string name);
        logic [17:0] values [4096];
        int          file, fields, value, count;
        file = $fopen(name, "r");
        if (file == 0) begin fail($sformatf("cannot open %s", name)); return; end
        count = 0;
        fields = 1;
        while (fields == 1 && count < 4096) begin
            fields = $fscanf(file, " %h", value);
            if (fields == 1) begin values[count] = 18'(value); count++; end
        end
        $fclose(file);
        if (count != 4096) fail($sformatf("%s holds %0d coefficients", name, count));
        @(negedge dut.dsp_clk);
        for (int i = 0; i < 4096; i++) begin
            force dut.window_write   = 2'(mask);
            force dut.window_address = 12'(i);
            force dut.window_data    = values[i];
            @(negedge dut.dsp_clk);
        end
        force dut.window_write = 2'b00;
        @(negedge dut.dsp_clk);
        release dut.window_write;
        release dut.window_address;
        release dut.window_data;
        $fdisplay(log_file, "L %0d window %0d", $time, mask);
    endtask

    task automatic load_gains(input int mask, input string name);
        logic [16:0] real_part [2048];
        logic [16:0] imaginary [2048];
        int          file, fields, value_re, value_im, count;
        file = $fopen(name, "r");
        if (file == 0) begin fail($sformatf("cannot open %s", name)); return; end
        count = 0;
        fields = 2;
        while (fields == 2 && count < 2048) begin
            fields = $fscanf(file, " %h %h", value_re, value_im);
            if (fields == 2) begin
                real_part[count] = 17'(value_re);
                imaginary[count] = 17'(value_im);
                count++;
            end
        end
        $fclose(file);
        if (count != 2048) fail($sformatf("%s holds %0d gains", name, count));
        @(negedge dut.dsp_clk);
        for (int i = 0; i < 2048; i++) begin
            force dut.gain_write = 2'(mask);
            force dut.gain_bin   = 11'(i);
            force dut.gain_re    = real_part[i];
            force dut.gain_im    = imaginary[i];
            @(negedge dut.dsp_clk);
        end
        force dut.gain_write = 2'b00;
        @(negedge dut.dsp_clk);
        release dut.gain_write;
        release dut.gain_bin;
        release dut.gain_re;
        release dut.gain_im;
        $fdisplay(log_file, "L %0d gains %0d", $time, mask);
    endtask

    // Backdoor load of the SRAM model, one "address word" pair a line in hex.
    // The words are marked written and logged, so the end dump and the
    // replayed contents include them.
    task automatic load_sram(input string name);
        int          file, fields, count;
        logic [19:0] address;
        logic [35:0] word;
        file = $fopen(name, "r");
        if (file == 0) begin fail($sformatf("cannot open %s", name)); return; end
        count = 0;
        fields = 2;
        while (fields == 2) begin
            fields = $fscanf(file, " %h %h", address, word);
            if (fields == 2) begin
                u_sram.memory[address]  = word;
                u_sram.written[address] = 1'b1;
                $fdisplay(log_file, "B %0d %05h %09h", $time, address, word);
                count++;
            end
        end
        $fclose(file);
        if (count == 0) fail($sformatf("%s holds no SRAM word", name));
        $fdisplay(log_file, "L %0d sram %0d", $time, count);
    endtask

    // ------------------------------------------------------------------------
    // Access in the first cycle after a soft reset ends
    // ------------------------------------------------------------------------
    // A host frame cannot follow the SOFT_RESET write closely enough, so the
    // reset synchronizer input is held for a while after the register is
    // cleared. The access frame waits before the SCLK edge that issues it,
    // and that edge is placed from the release of the domain reset so that
    // the command reaches the register master in the first ctl_clk cycle in
    // which the domain reads as out of reset. Trials repeat until it lands
    // exactly there.
    task automatic hold_reset(input int bit_index, input logic hold);
        if (hold) begin
            case (bit_index)
                0: force dut.soft_reset[0] = 1'b1;
                1: force dut.soft_reset[1] = 1'b1;
                2: force dut.soft_reset[2] = 1'b1;
                default: force dut.soft_reset[3] = 1'b1;
            endcase
        end else begin
            // A released net keeps its forced value in Verilator until its
            // driver changes, so the bit is first forced to the register's 0
            case (bit_index)
                0: begin force dut.soft_reset[0] = 1'b0; release dut.soft_reset[0]; end
                1: begin force dut.soft_reset[1] = 1'b0; release dut.soft_reset[1]; end
                2: begin force dut.soft_reset[2] = 1'b0; release dut.soft_reset[2]; end
                default: begin force dut.soft_reset[3] = 1'b0; release dut.soft_reset[3]; end
            endcase
        end
    endtask

    task automatic first_cycle_access(input int domain, input logic write, input int address,
                                      input logic [31:0] data, input int probe, input string tag);
        int          bit_index, trial, strobes_before;
        longint      target_ps, release_ps, ready_ps, sclk_ps, edge_ps, bias_ps, delta;
        logic [31:0] read_data;
        logic [7:0]  status;
        logic [31:0] access_data;
        logic [7:0]  access_status;

        bit_index = domain - 1;
        target_ps = domain == 1 ? 8000 : domain == 2 ? 10000 : domain == 3 ? 8000 : 13333;
        bias_ps   = 0;
        delta     = 1;
        for (trial = 0; trial < 8 && delta != 0; trial++) begin
            spi(1'b1, 0, 32'h004, 32'(1 << bit_index), {tag, ".set"}, read_data, status);
            spi(1'b0, domain, probe, 32'd0, {tag, ".in_reset"}, read_data, status);
            hold_reset(bit_index, 1'b1);
            spi(1'b1, 0, 32'h004, 32'd0, {tag, ".clear"}, read_data, status);

            u_spi.hold_bit = write ? 55 : 15;
            fork
                spi(write, domain, address, data, {tag, ".access"}, access_data, access_status);
            join_none
            while (!u_spi.hold_reached) #1000;

            // Release on a falling target edge, then follow the reset out
            case (domain)
                1: @(negedge dut.dsp_clk);
                2: @(negedge dut.sram_clock);
                3: @(negedge dut.eth_clk);
                default: @(negedge dut.fit_clk);
            endcase
            first_free    = -1;
            landing       = -1;
            first_free_ps = -1;
            landing_ps    = -1;
            watch_domain  = domain;
            strobes_before = strobes[domain];
            release_ps = $time;
            hold_reset(bit_index, 1'b0);
            case (domain)
                1: wait (!dut.dsp_rst);
                2: wait (!dut.sram_rst);
                3: wait (!dut.eth_rst);
                default: wait (!dut.fit_rst);
            endcase

            // The bridge reports ready about four target cycles after its
            // reset, two ctl_clk edges carry it over, and the command must
            // leave the SPI slave one cycle before; bias_ps learns the rest.
            ready_ps = $time + 4 * target_ps + bias_ps;
            edge_ps  = ctl_last_ps;
            while (edge_ps <= ready_ps) edge_ps = edge_ps + ctl_period_ps;
            sclk_ps = edge_ps - (3 * ctl_period_ps) / 2;
            if (sclk_ps > $time) #(sclk_ps - $time);
            u_spi.hold_release = 1'b1;
            #1000;
            while (u_spi.busy) #1000;
            #1000;
            watch_domain = -1;

            delta = (landing < 0 || first_free < 0) ? 99 : landing - first_free;
            $fdisplay(log_file, "Z %0d %s %0d %0d %0d %0d %0d %02h %08h %0d", $time, tag, domain, trial, delta,
                      first_free_ps - release_ps, landing_ps - release_ps, access_status, access_data,
                      strobes[domain] - strobes_before);
            if (delta != 99) bias_ps = bias_ps - delta * ctl_period_ps;
        end
    endtask

    // ------------------------------------------------------------------------
    // Fit reset against the result toggle
    // ------------------------------------------------------------------------
    // A result is placed on the fit core outputs for one cycle, and the fit
    // reset is asserted a given number of eth_clk cycles from the edge on
    // which its toggle changes. The toggle edge is predicted from the
    // measured clock periods, because a negative offset falls before it.

    longint eth_edge_ps   = 0;
    longint fit_toggle_ps = 0;

    always @(posedge dut.eth_clk) eth_edge_ps = $time;
    always @(dut.fit_result_toggle) fit_toggle_ps = $time;

    task automatic fit_race(input int offset, input int phase_ps, input string name, input string tag);
        logic [415:0] words;
        int           file, fields, count;
        logic [31:0]  value;
        longint       first_ps, fit_period, eth_period, toggle_ps, edge_ps, reset_ps, seen_ps;

        // Result words
        words = '0;
        file  = $fopen(name, "r");
        if (file == 0) begin fail($sformatf("cannot open %s", name)); return; end
        for (count = 0; count < 13; count++) begin
            fields = $fscanf(file, " %h", value);
            if (fields != 1) break;
            words[32*count +: 32] = value;
        end
        $fclose(file);
        if (count != 13) begin fail($sformatf("%s holds %0d result words", name, count)); return; end

        // Clock periods
        @(posedge dut.fit_clk);
        first_ps = $time;
        @(posedge dut.fit_clk);
        fit_period = $time - first_ps;
        @(posedge dut.eth_clk);
        first_ps = $time;
        @(posedge dut.eth_clk);
        eth_period = $time - first_ps;

        // Toggle edge and reset time
        @(posedge dut.fit_clk);
        toggle_ps = $time + 12 * fit_period;
        edge_ps   = eth_edge_ps;
        while (edge_ps < toggle_ps) edge_ps = edge_ps + eth_period;
        reset_ps  = edge_ps + offset * eth_period + phase_ps;
        seen_ps   = fit_toggle_ps;

        fork
            begin
                repeat (10) @(posedge dut.fit_clk);
                @(negedge dut.fit_clk);
                force dut.u_fit.core_words   = words;
                force dut.u_fit.result_valid = 1'b1;
                @(negedge dut.fit_clk);
                force dut.u_fit.result_valid = 1'b0;
                release dut.u_fit.result_valid;
                @(negedge dut.fit_clk);
                release dut.u_fit.core_words;
            end
            begin
                #(reset_ps - $time);
                hold_reset(3, 1'b1);
                #(1_000_000);
                hold_reset(3, 1'b0);
            end
        join
        wait (!dut.fit_rst);

        // The toggle must change on the predicted edge or not at all
        if (fit_toggle_ps != seen_ps && (fit_toggle_ps < toggle_ps - 100 || fit_toggle_ps > toggle_ps + 100))
            fail($sformatf("%s: fit result toggle at %0d ps, predicted %0d ps", tag, fit_toggle_ps, toggle_ps));
        $fdisplay(log_file, "A %0d %s %0d", toggle_ps, tag, reset_ps - toggle_ps);
        #(4_000_000);
    endtask

    // ------------------------------------------------------------------------
    // Flash contents
    // ------------------------------------------------------------------------

    task automatic flash_load(input int address, input string name);
        int file, fields, value, count;
        file = $fopen(name, "r");
        if (file == 0) begin fail($sformatf("cannot open %s", name)); return; end
        count = 0;
        fields = 1;
        while (fields == 1) begin
            fields = $fscanf(file, " %h", value);
            if (fields == 1) begin
                u_flash.memory[(address + count) % (1 << 24)] = 8'(value);
                count++;
            end
        end
        $fclose(file);
    endtask

    task automatic flash_dump(input int address, input int count, input string tag);
        $fwrite(log_file, "N %0d %s %06h ", $time, tag, address);
        for (int i = 0; i < count; i++) $fwrite(log_file, "%02h", u_flash.memory[(address + i) % (1 << 24)]);
        $fwrite(log_file, "\n");
    endtask

    // ------------------------------------------------------------------------
    // SRAM port grants
    // ------------------------------------------------------------------------

    // write, stream, fit, stream held, fit held, write held by turnaround
    longint port_counts [6];

    initial for (int i = 0; i < 6; i++) port_counts[i] = 0;

    always @(posedge dut.sram_clock) begin
        if (!dut.sram_rst) begin
            if (dut.u_stitcher.write_grant)                                  port_counts[0]++;
            if (dut.u_stitcher.stream_grant)                                 port_counts[1]++;
            if (dut.u_stitcher.fit_grant)                                    port_counts[2]++;
            if (dut.u_stitcher.stream_valid && !dut.u_stitcher.stream_grant) port_counts[3]++;
            if (dut.u_stitcher.fit_valid && !dut.u_stitcher.fit_grant)       port_counts[4]++;
            if (dut.u_stitcher.write_valid && !dut.u_stitcher.write_grant)   port_counts[5]++;
        end
    end

    task automatic log_port_counts(input string tag);
        string names [6] = '{"write", "stream", "fit", "stream_held", "fit_held", "write_held"};
        for (int i = 0; i < 6; i++) begin
            $fdisplay(log_file, "A %0d %s.%s %0d", $time, tag, names[i], port_counts[i]);
            port_counts[i] = 0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Forced collisions
    // ------------------------------------------------------------------------
    // The script arms one kind, and the next host access of the named
    // register gets the flag's own event forced into the cycle in which the
    // access takes effect. The events cannot be timed from the host to one
    // cycle, so they are forced on the nets that carry them.

    string collide_kind = "";
    string collide_tag  = "";

    task automatic collide_done(input string kind);
        $fdisplay(log_file, "A %0d %s.%s 1", $time, collide_tag, kind);
        collide_kind = "";
    endtask

    // Sweep dropped or capture fault against the IRQ_STATUS clear
    always @(negedge dut.ctl_clk) begin
        if (dut.u_ctl_regs.reg_write && dut.u_ctl_regs.reg_address == 12'h006) begin
            if (collide_kind == "dropped") begin
                force dut.sweep_dropped_ctl = 1'b1;
                @(negedge dut.ctl_clk);
                force dut.sweep_dropped_ctl = 1'b0;
                release dut.sweep_dropped_ctl;
                collide_done("dropped");
            end else if (collide_kind == "fault") begin
                force dut.capture_fault_ctl[0] = 1'b1;
                @(negedge dut.ctl_clk);
                force dut.capture_fault_ctl[0] = 1'b0;
                release dut.capture_fault_ctl[0];
                collide_done("fault");
            end
        end
    end

    // X step done with overflow against the X_OVERFLOW read, and both
    // dumps written against the SEQ_CLEAR write. The overflow level is put
    // back before its release, since Verilator keeps a forced value on a
    // released net until its driver changes.
    always @(negedge dut.dsp_clk) begin
        logic ovf_level;
        if (collide_kind == "overflow" && dut.u_sequencer.access_read && dut.u_sequencer.hit_overflow[0]) begin
            ovf_level = dut.chain_step_ovf[0];
            force dut.chain_step_done[0] = 1'b1;
            force dut.chain_step_ovf[0]  = 1'b1;
            @(negedge dut.dsp_clk);
            force dut.chain_step_done[0] = 1'b0;
            force dut.chain_step_ovf[0]  = ovf_level;
            release dut.chain_step_done[0];
            release dut.chain_step_ovf[0];
            collide_done("overflow");
        end else if (collide_kind == "completion" && dut.u_sequencer.access_write &&
                     dut.u_sequencer.hit_seq_clear) begin
            force dut.dump_written_dsp = 2'b11;
            @(negedge dut.dsp_clk);
            force dut.dump_written_dsp = 2'b00;
            release dut.dump_written_dsp;
            collide_done("completion");
        end
    end

    // FIT_REQ in the sram_clk cycle after the completion of the armed slot,
    // the cycle in which the slot's sweep table entry is written
    int request_after_slot = -1;

    always @(negedge dut.sram_clock) begin
        if (request_after_slot >= 0 && dut.u_stitcher.u_fit.complete &&
            dut.u_stitcher.u_fit.complete_slot == 4'(request_after_slot)) begin
            @(negedge dut.sram_clock);
            force dut.u_stitcher.fit_request_slot   = 4'(request_after_slot);
            force dut.u_stitcher.fit_request_strobe = 1'b1;
            $fdisplay(log_file, "A %0d %s.completed %0d", $time, collide_tag, dut.u_stitcher.u_fit.completed);
            @(negedge dut.sram_clock);
            force dut.u_stitcher.fit_request_strobe = 1'b0;
            release dut.u_stitcher.fit_request_strobe;
            release dut.u_stitcher.fit_request_slot;
            request_after_slot = -1;
            $fdisplay(log_file, "A %0d %s.refused %0d", $time, collide_tag,
                      dut.u_stitcher.u_fit.request_pending ? 0 : 1);
        end
    end

    // ========================================================================
    // Script commands of this testbench
    // ========================================================================

    task automatic bench_command(input string command, input string line, input int number, output bit known);
        string tag, text, name;
        int    fields, a, b, c, d, e;

        known = 1'b1;
        case (command)
            "window": begin
                fields = $sscanf(line, "%s %d %s", command, a, name);
                load_window(a, name);
            end
            "gains": begin
                fields = $sscanf(line, "%s %d %s", command, a, name);
                load_gains(a, name);
            end
            "load": begin
                fields = $sscanf(line, "%s %s", command, name);
                if (fields != 2) fail($sformatf("script line %0d: %s", number, line));
                load_sram(name);
            end
            "first": begin
                fields = $sscanf(line, "%s %d %d %h %h %h %s", command, a, b, c, d, e, tag);
                if (fields != 7) fail($sformatf("script line %0d: %s", number, line));
                first_cycle_access(a, b[0], c, d, e, tag);
            end
            "flash_load": begin
                fields = $sscanf(line, "%s %h %s", command, a, name);
                if (fields != 3) fail($sformatf("script line %0d: %s", number, line));
                flash_load(a, name);
            end
            "flash_dump": begin
                fields = $sscanf(line, "%s %h %d %s", command, a, b, tag);
                if (fields != 4) fail($sformatf("script line %0d: %s", number, line));
                flash_dump(a, b, tag);
            end
            "race": begin
                fields = $sscanf(line, "%s %d %d %s %s", command, a, b, name, tag);
                if (fields != 5) fail($sformatf("script line %0d: %s", number, line));
                fit_race(a, b, name, tag);
            end
            "ports": begin
                fields = $sscanf(line, "%s %s", command, tag);
                if (fields != 2) fail($sformatf("script line %0d: %s", number, line));
                log_port_counts(tag);
            end
            "collide": begin
                fields = $sscanf(line, "%s %s %s", command, text, tag);
                if (fields != 3 || !(text inside {"dropped", "fault", "overflow", "completion"}))
                    fail($sformatf("script line %0d: %s", number, line));
                collide_kind = text;
                collide_tag  = tag;
            end
            "request_after": begin
                fields = $sscanf(line, "%s %d %s", command, a, tag);
                if (fields != 3 || a < 0 || a > 15) fail($sformatf("script line %0d: %s", number, line));
                collide_tag        = tag;
                request_after_slot = a;
            end
            default: known = 1'b0;
        endcase
    endtask

    // Epochs left open, and the flash and PHY counters
    task automatic close_bench();
        u_monitor_x.close_epoch();
        u_monitor_y.close_epoch();
        $fdisplay(log_file, "O %0d %0d %0d %0d %0d %0d %0d %0d", $time, u_flash.programs, u_flash.erases,
                  u_flash.chip_erases, u_flash.status_writes, u_flash.busy_violations, u_flash.timing_errors,
                  u_phy.frames_answer);
        u_monitor_x.log_file = 0;
        u_monitor_y.log_file = 0;
    endtask

    /* verilator lint_on PROCASSINIT */
    /* verilator lint_on BLKSEQ */

endmodule
