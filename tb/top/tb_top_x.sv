// ============================================================================
// tb_top_x.sv  Four-state check of the top level through every reset
// ============================================================================

`timescale 1ps/1ps

// Reports the first unknown bit of one signal while its domain is out of
// reset, and counts the signal at every sweep of the testbench. A qualified
// signal is only noted.
module tb_top_x_probe #(
    parameter string NAME      = "",
    parameter int    WIDTH     = 1,
    parameter bit    NOTE      = 1'b0,
    parameter bit    QUALIFIED = 1'b0
) (
    input logic             armed,
    input logic [WIDTH-1:0] value
);

    longint first_ps    = -1;
    bit     was_unknown = 1'b0;
    bit     known_noted = 1'b0;

    // A value that is unknown from the start gives no event
    initial #1 begin
        if ($isunknown(value)) begin
            was_unknown = 1'b1;
            tb_top_x.unknown_at_start = tb_top_x.unknown_at_start + 1;
        end
    end

    always @(value or armed) begin
        if ($isunknown(value)) begin
            was_unknown = 1'b1;
            if (armed && first_ps < 0) begin
                first_ps = $time;
                if (QUALIFIED) begin
                    tb_top_x.qualified_unknown = tb_top_x.qualified_unknown + 1;
                    $display("tb: note qualified %s = %b at %0t ps (%s)", NAME, value, $time, tb_top_x.phase);
                end else begin
                    tb_top_x.findings = tb_top_x.findings + 1;
                    $display("tb: xcheck %s = %b at %0t ps (%s)", NAME, value, $time, tb_top_x.phase);
                end
            end
        end else if (NOTE && was_unknown && !known_noted) begin
            known_noted = 1'b1;
            $display("tb: note port %s known from %0t ps", NAME, $time);
        end
    end

    always @(tb_top_x.sweep) begin
        if (armed && !QUALIFIED) begin
            tb_top_x.checked = tb_top_x.checked + 1;
            if ($isunknown(value)) tb_top_x.swept_unknown = tb_top_x.swept_unknown + 1;
        end
    end

endmodule

`define PORT_PROBE(label, enable, signal) \
    tb_top_x_probe #(.NAME(`"label`"), .WIDTH($bits(signal)), .NOTE(1'b1)) u_probe_``label (.armed(enable), .value(signal));

module tb_top_x #(
    parameter int PHY_RESET_CYCLES  = 1_250,
    parameter int CYCLES_PER_SECOND = 125_000
);

    /* verilator lint_off BLKSEQ */
    /* verilator lint_off PROCASSINIT */
    /* verilator lint_off ZERODLY */
    // A computed wait may be zero.

    localparam longint NS           = 1000;
    localparam longint US           = 1_000_000;
    localparam longint SCLK_HALF_PS = 100_000;
    localparam longint SETTLE_PS    = 2 * US;

    int    findings          = 0;
    int    errors            = 0;
    int    unknown_at_start  = 0;
    int    qualified_unknown = 0;
    int    checked           = 0;
    int    swept_unknown     = 0;
    int    sweeps            = 0;
    string phase             = "power-up";
    event  sweep;

    task automatic fail(input string text);
        errors = errors + 1;
        $display("tb: error %s at %0t ps (%s)", text, $time, phase);
    endtask

    localparam int MAX_SAMPLES = 64;

`define OCM_TOP_PARAMETERS #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES), .CYCLES_PER_SECOND(CYCLES_PER_SECOND))
`define TB_BOARD_ONLY
    `include "tb_harness.svh"
`undef TB_BOARD_ONLY

    // Host pins, driven by the frame task below
    logic host_sclk = 1'b0;
    logic host_cs_n = 1'b1;
    logic host_mosi = 1'b0;

    assign spi_sclk = host_sclk;
    assign spi_cs_n = host_cs_n;
    assign spi_mosi = host_mosi;

    // Idle receive side, no 1PPS and no flash
    logic rx_clock = 1'b0;

    always #4000 rx_clock = ~rx_clock;

    assign rgmii_rxc    = rx_clock;
    assign rgmii_rxd    = 4'd0;
    assign rgmii_rx_ctl = 1'b0;
    assign pps_in       = 1'b0;
    assign flash_miso   = 1'b1;

    // Board pull-up of the management line
    pullup (phy_mdio);

    // ------------------------------------------------------------------------
    // SRAM
    // ------------------------------------------------------------------------
    // Pipelined NoBL: a read taken at one edge drives its word 3.4 ns after
    // the second edge on, and the bus is released otherwise. Every word
    // reads as its address, and writes are only counted.

    logic [1:0]  sram_read_line  = '0;
    logic [1:0]  sram_write_line = '0;
    logic [19:0] sram_address_line [2];
    logic        sram_driving = 1'b0;
    logic [35:0] sram_word    = '0;
    int          sram_reads = 0, sram_writes = 0;

    assign sram_dq = sram_driving ? sram_word : 'z;

    always @(posedge sram_clk) begin
        if (sram_write_line[1]) sram_writes = sram_writes + 1;
        if (sram_read_line[1] && sram_oe_n === 1'b0) begin
            sram_reads = sram_reads + 1;
            sram_word    <= #3400 36'(sram_address_line[1]);
            sram_driving <= #3400 1'b1;
        end else begin
            sram_driving <= #3000 1'b0;
        end
        if (sram_cen_n === 1'b0) begin
            sram_read_line[1]    = sram_read_line[0];
            sram_write_line[1]   = sram_write_line[0];
            sram_address_line[1] = sram_address_line[0];
            sram_read_line[0]    = sram_ce_n === 1'b0 && sram_we_n === 1'b1;
            sram_write_line[0]   = sram_ce_n === 1'b0 && sram_we_n === 1'b0;
            sram_address_line[0] = sram_a;
        end
    end

    // ========================================================================
    // Domain resets
    // ========================================================================
    // A domain is armed while its own reset is low, from the edge that
    // releases it. The capture domains follow the supervisor's adc reset and
    // the rgmii_rxc logic its own synchronizer.

    localparam int CTL = 0, DSP = 1, SRAM = 2, ETH = 3, FIT = 4, RX = 5, ADCX = 6, ADCY = 7;
    localparam int DOMAINS = 8;

    wire [DOMAINS-1:0] domain_reset = {
        dut.g_chain[1].u_capture.u_fabric.adc_rst,
        dut.g_chain[0].u_capture.u_fabric.adc_rst,
        dut.u_eth.rx_rst,
        dut.fit_rst,
        dut.eth_rst,
        dut.sram_rst,
        dut.dsp_rst,
        dut.ctl_rst
    };

    int     releases   [DOMAINS];
    int     assertions [DOMAINS];
    longint lock_ps = -1;

    // An asynchronous reset asserted from configuration acts in simulation
    // only at the first edge of its clock, so the supervisor's adc reset is
    // unknown until dsp_clk runs while the ADC clocks already do. The
    // capture domains are followed from the first dsp release on.
    wire dsp_started = releases[DSP] > 0;

    wire ctl_armed  = domain_reset[CTL]  === 1'b0;
    wire dsp_armed  = domain_reset[DSP]  === 1'b0;
    wire sram_armed = domain_reset[SRAM] === 1'b0;
    wire eth_armed  = domain_reset[ETH]  === 1'b0;
    wire fit_armed  = domain_reset[FIT]  === 1'b0;
    wire rx_armed   = domain_reset[RX]   === 1'b0;
    wire adcx_armed = domain_reset[ADCX] === 1'b0 && dsp_started;
    wire adcy_armed = domain_reset[ADCY] === 1'b0 && dsp_started;

    for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_domain
        always @(domain_reset[domain]) begin
            if ($time > 0 && (domain < ADCX || dsp_started)) begin
                if (domain_reset[domain] === 1'b0)      releases[domain]   = releases[domain] + 1;
                else if (domain_reset[domain] === 1'b1) assertions[domain] = assertions[domain] + 1;
                else fail($sformatf("reset of domain %0d is %b", domain, domain_reset[domain]));
            end
        end
    end

    initial begin
        wait (dut.pll_a_locked === 1'b1 && dut.pll_b_locked === 1'b1);
        lock_ps = $time;
    end

    // MISO is checked once chip select has been low for 100 ns, which
    // covers the two ctl_clk cycles of its synchronizer
    logic miso_armed = 1'b0;

    always @(spi_cs_n) begin
        miso_armed = 1'b0;
        if (spi_cs_n === 1'b0) begin
            #(100 * NS);
            miso_armed = ctl_armed && spi_cs_n === 1'b0;
        end
    end

    // ========================================================================
    // Port probes
    // ========================================================================

    `PORT_PROBE(spi_miso,      miso_armed, spi_miso)
    `PORT_PROBE(irq_n,         ctl_armed,  irq_n)
    `PORT_PROBE(led,           ctl_armed,  led)
    `PORT_PROBE(flash_cs_n,    ctl_armed,  flash_cs_n)
    `PORT_PROBE(flash_mosi,    ctl_armed,  flash_mosi)
    `PORT_PROBE(flash_wp_n,    ctl_armed,  flash_wp_n)
    `PORT_PROBE(flash_hold_n,  ctl_armed,  flash_hold_n)

    `PORT_PROBE(sram_clk,      sram_armed, sram_clk)
    `PORT_PROBE(sram_a,        sram_armed, sram_a)
    `PORT_PROBE(sram_ce_n,     sram_armed, sram_ce_n)
    `PORT_PROBE(sram_we_n,     sram_armed, sram_we_n)
    `PORT_PROBE(sram_adv_ld_n, sram_armed, sram_adv_ld_n)
    `PORT_PROBE(sram_bw_n,     sram_armed, sram_bw_n)
    `PORT_PROBE(sram_oe_n,     sram_armed, sram_oe_n)
    `PORT_PROBE(sram_cen_n,    sram_armed, sram_cen_n)

    `PORT_PROBE(rgmii_txc,     eth_armed,  rgmii_txc)
    `PORT_PROBE(rgmii_txd,     eth_armed,  rgmii_txd)
    `PORT_PROBE(rgmii_tx_ctl,  eth_armed,  rgmii_tx_ctl)
    `PORT_PROBE(phy_mdc,       eth_armed,  phy_mdc)
    `PORT_PROBE(phy_rst_n,     eth_armed,  phy_rst_n)

    localparam int PORTS = 20;

    // Internal control signals and the power-up state of the cell models,
    // written by tests/test_top_x.py
    tb_top_x_signals u_signals ();

    // ========================================================================
    // SPI host, mode 0 at 5 MHz
    // ========================================================================

    int          frames       = 0;
    int          host_unknown = 0;
    int          writes_done  = 0;
    logic [31:0] read_data;
    logic [7:0]  status;

    task automatic frame(input bit write, input int domain, input logic [11:0] address,
                         input logic [31:0] data);
        logic [71:0] out_bits, in_bits;
        out_bits = {write, 3'(domain), address, 8'h00, data, 16'h0000};
        in_bits  = '0;
        host_cs_n = 1'b0;
        for (int index = 0; index < 72; index++) begin
            host_mosi = out_bits[71 - index];
            #(SCLK_HALF_PS);
            host_sclk = 1'b1;
            in_bits[71 - index] = spi_miso;
            #(SCLK_HALF_PS);
            host_sclk = 1'b0;
        end
        #(SCLK_HALF_PS);
        host_cs_n = 1'b1;
        host_mosi = 1'b0;
        frames    = frames + 1;
        read_data = in_bits[47:16];
        status    = in_bits[7:0];
        if ($isunknown(in_bits)) begin
            host_unknown = host_unknown + 1;
            $display("tb: xcheck host frame %0d (domain %0d address %h) read data %b status %b at %0t ps",
                     frames, domain, address, read_data, status, $time);
        end else if (in_bits[71:48] != '0 || in_bits[15:8] != '0) begin
            fail($sformatf("frame %0d: MISO bytes 0 to 2 and 7 read %h %h", frames, in_bits[71:48], in_bits[15:8]));
        end
        #(2 * SCLK_HALF_PS);
    endtask

    task automatic write_soft_reset(input logic [3:0] value);
        frame(1'b1, 0, 12'h004, {28'd0, value});
        if (status !== 8'hA1) fail($sformatf("SOFT_RESET write %h returned status %h", value, status));
        else                  writes_done = writes_done + 1;
    endtask

    // ========================================================================
    // Sweeps and resets
    // ========================================================================

    task automatic take_sweep(input string name);
        int checked_before, unknown_before;
        checked_before = checked;
        unknown_before = swept_unknown;
        -> sweep;
        #1;
        sweeps = sweeps + 1;
        $display("tb: note sweep %s: %0d signals checked, %0d unknown, at %0t ps",
                 name, checked - checked_before, swept_unknown - unknown_before, $time);
    endtask

    // The bit is set and cleared by two frames, so the domain is held in
    // reset for one frame time (14.4 us)
    task automatic soft_reset(input string name, input int bit_index, input int domain);
        int count;
        phase  = {name, " reset"};
        count = releases[domain];
        write_soft_reset(4'(1 << bit_index));
        if (domain_reset[domain] !== 1'b1) fail($sformatf("%s not in reset after SOFT_RESET", name));
        write_soft_reset(4'd0);
        wait (releases[domain] > count);
        #(SETTLE_PS);
        take_sweep(phase);
    endtask

    // A stopped ADC clock leaves the monitor window empty, which is a
    // capture fault; the supervisor then holds the chain's capture reset
    // until the clock has been stable for four windows
    task automatic capture_restart(input string name, input int chain);
        int count;
        phase  = {name, " restart"};
        count = releases[ADCX + chain];
        adc_stop[chain] = 1'b1;
        wait (domain_reset[ADCX + chain] === 1'b1);
        adc_stop[chain] = 1'b0;
        wait (releases[ADCX + chain] > count);
        #(SETTLE_PS);
        take_sweep(phase);
    endtask

    // ========================================================================
    // Script
    // ========================================================================

    longint stop_us  = 0;
    longint limit_us = 400;

    task automatic finish_run(input string reason);
        $display({"tb: done reason=%s errors=%0d findings=%0d host_unknown=%0d ports=%0d signals=%0d ",
                  "qualified=%0d qualified_unknown=%0d model_registers=%0d model_unknown=%0d model_random=%0d ",
                  "unknown_at_start=%0d checked=%0d swept_unknown=%0d sweeps=%0d ",
                  "frames=%0d writes_done=%0d lock_ps=%0d ",
                  "ctl_releases=%0d dsp_releases=%0d sram_releases=%0d eth_releases=%0d fit_releases=%0d ",
                  "rx_releases=%0d adcx_releases=%0d adcy_releases=%0d ",
                  "ctl_assertions=%0d dsp_assertions=%0d sram_assertions=%0d eth_assertions=%0d ",
                  "fit_assertions=%0d rx_assertions=%0d adcx_assertions=%0d adcy_assertions=%0d ",
                  "sram_reads=%0d sram_writes=%0d time_ps=%0d"},
                 reason, errors, findings, host_unknown, PORTS, u_signals.SIGNALS,
                 u_signals.QUALIFIED, qualified_unknown, u_signals.MODEL_REGISTERS, u_signals.unknown_at_start,
                 u_signals.MODEL_RANDOM,
                 unknown_at_start, checked, swept_unknown, sweeps,
                 frames, writes_done, lock_ps,
                 releases[CTL], releases[DSP], releases[SRAM], releases[ETH], releases[FIT],
                 releases[RX], releases[ADCX], releases[ADCY],
                 assertions[CTL], assertions[DSP], assertions[SRAM], assertions[ETH],
                 assertions[FIT], assertions[RX], assertions[ADCX], assertions[ADCY],
                 sram_reads, sram_writes, $time);
        $finish;
    endtask

    initial begin
        void'($value$plusargs("stop_us=%d", stop_us));
        void'($value$plusargs("limit_us=%d", limit_us));

        // Power-up: both PLLs lock and every clocked domain leaves reset
        wait (lock_ps >= 0 && releases[CTL] > 0 && releases[DSP] > 0 && releases[SRAM] > 0 &&
              releases[ETH] > 0 && releases[FIT] > 0 && releases[RX] > 0);
        #(SETTLE_PS);
        take_sweep("power-up");

        // Each domain alone, the captures last before dsp because a dsp
        // reset restarts both
        soft_reset("sram", 1, SRAM);
        soft_reset("fit",  3, FIT);
        soft_reset("eth",  2, ETH);

        phase = "capture start";
        wait (releases[ADCX] > 0 && releases[ADCY] > 0);
        #(SETTLE_PS);
        take_sweep(phase);

        capture_restart("capture X", 0);
        capture_restart("capture Y", 1);

        begin
            int releases_x, releases_y;
            releases_x = releases[ADCX];
            releases_y = releases[ADCY];
            soft_reset("dsp", 0, DSP);
            phase = "dsp reset, captures";
            wait (releases[ADCX] > releases_x && releases[ADCY] > releases_y);
            #(SETTLE_PS);
            take_sweep(phase);
        end

        finish_run("complete");
    end

    // Shortened run and time limit
    initial begin
        #1;
        if (stop_us > 0) begin
            #(stop_us * US);
            finish_run("stopped");
        end
    end

    initial begin
        #1;
        #(limit_us * US);
        fail($sformatf("the run did not finish within %0d us", limit_us));
        finish_run("limit");
    end

    /* verilator lint_on ZERODLY */
    /* verilator lint_on PROCASSINIT */
    /* verilator lint_on BLKSEQ */

endmodule
