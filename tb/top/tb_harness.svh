// ============================================================================
// tb_harness.svh  Board, log and host script of the top testbenches
// ============================================================================

// Included inside each testbench module after its MAX_SAMPLES. With
// TB_BOARD_ONLY defined (tb_top_x) only the board is taken and the host pins
// are left to the includer; otherwise the includer supplies attach_logs,
// bench_command and close_bench.

`ifndef OCM_TOP_PARAMETERS
`define OCM_TOP_PARAMETERS
`endif

    // ========================================================================
    // Board
    // ========================================================================

    logic        ref_clk_25 = 1'b0;

    always #20000 ref_clk_25 = ~ref_clk_25;

    wire         spi_sclk, spi_cs_n, spi_mosi, spi_miso;
    wire         pps_in, irq_n;
    wire  [3:0]  led;
    wire         adcx_dclk, adcx_frame, adcy_dclk, adcy_frame;
    wire  [7:0]  adcx_data, adcy_data;
    wire         sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cen_n;
    wire  [19:0] sram_a;
    wire  [35:0] sram_dq;
    wire  [3:0]  sram_bw_n;
    wire         rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_mdio, phy_rst_n;
    wire  [3:0]  rgmii_txd;
    wire         rgmii_rxc, rgmii_rx_ctl;
    wire  [3:0]  rgmii_rxd;
    wire         flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;

    ocm_top `OCM_TOP_PARAMETERS dut (
        .ref_clk_25    (ref_clk_25),
        .spi_sclk      (spi_sclk),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .pps_in        (pps_in),
        .irq_n         (irq_n),
        .led           (led),
        .adcx_dclk     (adcx_dclk),
        .adcx_frame    (adcx_frame),
        .adcx_data     (adcx_data),
        .adcy_dclk     (adcy_dclk),
        .adcy_frame    (adcy_frame),
        .adcy_data     (adcy_data),
        .sram_clk      (sram_clk),
        .sram_a        (sram_a),
        .sram_dq       (sram_dq),
        .sram_ce_n     (sram_ce_n),
        .sram_we_n     (sram_we_n),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_bw_n     (sram_bw_n),
        .sram_oe_n     (sram_oe_n),
        .sram_cen_n    (sram_cen_n),
        .rgmii_txc     (rgmii_txc),
        .rgmii_txd     (rgmii_txd),
        .rgmii_tx_ctl  (rgmii_tx_ctl),
        .rgmii_rxc     (rgmii_rxc),
        .rgmii_rxd     (rgmii_rxd),
        .rgmii_rx_ctl  (rgmii_rx_ctl),
        .phy_mdc       (phy_mdc),
        .phy_mdio      (phy_mdio),
        .phy_rst_n     (phy_rst_n),
        .flash_cs_n    (flash_cs_n),
        .flash_mosi    (flash_mosi),
        .flash_miso    (flash_miso),
        .flash_wp_n    (flash_wp_n),
        .flash_hold_n  (flash_hold_n)
    );

    // ADCs, stopped or glitched by the script
    logic [1:0] adc_stop   = '0;
    logic [1:0] adc_glitch = '0;
    int         adcx_index, adcy_index;

    adc_model #(.NAME("adcx"), .MAX_SAMPLES(MAX_SAMPLES)) u_adc_x (
        .stop         (adc_stop[0]),
        .glitch       (adc_glitch[0]),
        .noise        (1'b0),
        .dclk         (adcx_dclk),
        .frame        (adcx_frame),
        .data         (adcx_data),
        .sample_index (adcx_index)
    );

    adc_model #(.NAME("adcy"), .MAX_SAMPLES(MAX_SAMPLES)) u_adc_y (
        .stop         (adc_stop[1]),
        .glitch       (adc_glitch[1]),
        .noise        (1'b0),
        .dclk         (adcy_dclk),
        .frame        (adcy_frame),
        .data         (adcy_data),
        .sample_index (adcy_index)
    );

`ifndef TB_BOARD_ONLY

    int sram_violations;

    sram_model u_sram (
        .clk        (sram_clk),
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

    int frames_good, frames_bad;

    rgmii_receiver u_phy (
        .txc         (rgmii_txc),
        .txd         (rgmii_txd),
        .tx_ctl      (rgmii_tx_ctl),
        .phy_rst_n   (phy_rst_n),
        .frames_good (frames_good),
        .frames_bad  (frames_bad)
    );

    rgmii_sender u_phy_rx (
        .rxc    (rgmii_rxc),
        .rxd    (rgmii_rxd),
        .rx_ctl (rgmii_rx_ctl)
    );

    spi_host u_spi (
        .sclk (spi_sclk),
        .cs_n (spi_cs_n),
        .mosi (spi_mosi),
        .miso (spi_miso)
    );

    pps_source u_pps (
        .pps (pps_in)
    );

    // ========================================================================
    // Log
    // ========================================================================

    integer log_file    = 0;
    integer packet_file = 0;
    string  case_name   = "none";
    string  script_name, log_name, packet_name;
    longint limit_us    = 20_000;
    int     errors      = 0;
    int     spi_frames  = 0;

    function automatic void fail(input string text);
        errors = errors + 1;
        $display("tb: error %s at %0t ps", text, $time);
    endfunction

    initial begin
        void'($value$plusargs("CASE=%s", case_name));
        void'($value$plusargs("LIMIT_US=%d", limit_us));
        if (!$value$plusargs("SCRIPT=%s", script_name))  fail("no +SCRIPT");
        if (!$value$plusargs("LOG=%s", log_name))        fail("no +LOG");
        if (!$value$plusargs("PACKETS=%s", packet_name)) fail("no +PACKETS");
        log_file    = $fopen(log_name, "w");
        packet_file = $fopen(packet_name, "w");
        if (log_file == 0 || packet_file == 0) fail("cannot open the log files");
        u_sram.log_file   = log_file;
        u_phy.packet_file = packet_file;
        attach_logs();
    end

    always @(phy_rst_n) if (log_file != 0) $fdisplay(log_file, "R %0d phy %0d", $time, !phy_rst_n);

    // ========================================================================
    // Host actions
    // ========================================================================

    task automatic spi(input logic write, input int domain, input int address, input logic [31:0] data,
                       input string tag, output logic [31:0] read_data, output logic [7:0] status);
        longint start;
        start = $time;
        u_spi.transfer(write, 3'(domain), 12'(address), data, read_data, status);
        spi_frames = spi_frames + 1;
        $fdisplay(log_file, "S %0d %0d %s %0d %0d %03h %08h %08h %02h", start, $time, tag, write, domain,
                  address, data, read_data, status);
    endtask

    task automatic receive_frame(input string name, input int stop_at, input longint stop_ns,
                                 input string tag);
        longint start;
        int     length;
        start = $time;
        u_phy_rx.send(name, stop_at, stop_ns * 1000, length);
        $fdisplay(log_file, "J %0d %0d %s %0d", start, $time, tag, length);
    endtask

    // ========================================================================
    // Script
    // ========================================================================

    // Zero-time loop for the check that a hung simulation fails
    longint spin_count = 0;
    bit     spinning   = 1'b1;

    task automatic run_script();
        integer      file;
        string       line, command, tag, text, name;
        int          fields, a, b, c, d, e;
        longint      wait_ns, deadline;
        logic [31:0] read_data;
        logic [7:0]  status;
        bit          known;
        int          number = 0;

        file = $fopen(script_name, "r");
        if (file == 0) begin fail({"cannot open ", script_name}); return; end
        while (!$feof(file)) begin
            line = "";
            if ($fgets(line, file) == 0) break;
            number++;
            if (line.len() < 2 || line[0] == "#") continue;
            fields = $sscanf(line, "%s", command);
            if (fields != 1) continue;

            case (command)
                "wait": begin
                    fields = $sscanf(line, "%s %d", command, wait_ns);
                    #(wait_ns * 1000);
                end
                "until": begin
                    fields = $sscanf(line, "%s %d", command, wait_ns);
                    if (wait_ns * 1000 > $time) #(wait_ns * 1000 - $time);
                end
                "spi": begin
                    fields = $sscanf(line, "%s %d %d %h %h %s", command, a, b, c, d, tag);
                    if (fields != 6) fail($sformatf("script line %0d: %s", number, line));
                    spi(a[0], b, c, d, tag, read_data, status);
                end
                "cut": begin
                    fields = $sscanf(line, "%s %d %d %d %h %h %s", command, e, a, b, c, d, tag);
                    if (fields != 7) fail($sformatf("script line %0d: %s", number, line));
                    u_spi.cut_bit = e;
                    spi(a[0], b, c, d, tag, read_data, status);
                end
                "poll": begin
                    fields = $sscanf(line, "%s %d %h %h %h %d %s", command, a, b, c, d, wait_ns, tag);
                    if (fields != 7) fail($sformatf("script line %0d: %s", number, line));
                    deadline = $time + wait_ns * 1000;
                    forever begin
                        spi(1'b0, a, b, 32'd0, tag, read_data, status);
                        if ((read_data & c) == d && status == 8'hA1) break;
                        if ($time > deadline) begin
                            $fdisplay(log_file, "P %0d %s timeout", $time, tag);
                            break;
                        end
                    end
                end
                "irq": begin
                    fields = $sscanf(line, "%s %d %s", command, wait_ns, tag);
                    deadline = $time + wait_ns * 1000;
                    while (irq_n && $time < deadline) #(100_000);
                    $fdisplay(log_file, "I %0d %s %0d", $time, tag, !irq_n);
                end
                "packets": begin
                    fields = $sscanf(line, "%s %d %d %s", command, a, wait_ns, tag);
                    deadline = $time + wait_ns * 1000;
                    while (frames_good < a && $time < deadline) #(1_000_000);
                    $fdisplay(log_file, "Q %0d %s %0d", $time, tag, frames_good);
                end
                "adc": begin
                    fields = $sscanf(line, "%s %d %s %d", command, a, text, wait_ns);
                    if (fields != 4 || a < 0 || a > 1) fail($sformatf("script line %0d: %s", number, line));
                    $fdisplay(log_file, "A %0d adc%0d_%s %0d", $time, a, text, wait_ns);
                    if (text == "stop") begin
                        adc_stop[a] = 1'b1;
                        fork
                            begin
                                automatic int chain = a;
                                automatic longint span = wait_ns;
                                #(span * 1000);
                                adc_stop[chain] = 1'b0;
                                $fdisplay(log_file, "A %0d adc%0d_resume 0", $time, chain);
                            end
                        join_none
                    end else if (text == "glitch") begin
                        adc_glitch[a] = 1'b1;
                        fork
                            begin
                                automatic int chain = a;
                                automatic longint span = wait_ns;
                                #(span * 1000);
                                adc_glitch[chain] = 1'b0;
                                $fdisplay(log_file, "A %0d adc%0d_resume 0", $time, chain);
                            end
                        join_none
                    end else if (text == "resume") begin
                        adc_stop[a]   = 1'b0;
                        adc_glitch[a] = 1'b0;
                    end else begin
                        fail($sformatf("script line %0d: %s", number, line));
                    end
                end
                "rx": begin
                    fields = $sscanf(line, "%s %s %d %d %d %s", command, name, a, wait_ns, b, tag);
                    if (fields != 6) fail($sformatf("script line %0d: %s", number, line));
                    if (b != 0) receive_frame(name, a, wait_ns, tag);
                    else fork
                        begin
                            automatic string  frame_name = name;
                            automatic int     stop_at    = a;
                            automatic longint stop_ns    = wait_ns;
                            automatic string  frame_tag  = tag;
                            receive_frame(frame_name, stop_at, stop_ns, frame_tag);
                        end
                    join_none
                    #1;
                end
                "mark": begin
                    fields = $sscanf(line, "%s %s", command, tag);
                    $fdisplay(log_file, "A %0d %s 0", $time, tag);
                end
                "spin": begin
                    $fflush(log_file);
                    /* verilator lint_off INFINITELOOP */
                    while (spinning) spin_count = spin_count + 1;
                    /* verilator lint_on INFINITELOOP */
                end
                "end": break;
                default: begin
                    bench_command(command, line, number, known);
                    if (!known) fail($sformatf("script line %0d: unknown command %s", number, command));
                end
            endcase
        end
        $fclose(file);
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    task automatic finish_run();
        int written;
        written = 0;
        for (int address = 0; address < (1 << 20); address++) begin
            if (u_sram.written[address]) begin
                $fdisplay(log_file, "Y %05h %09h", address, u_sram.memory[address]);
                written++;
            end
        end
        close_bench();
        $fdisplay(log_file, "A %0d end 0", $time);
        $fclose(log_file);
        $fclose(packet_file);
        log_file = 0;
        u_sram.log_file = 0;
        u_phy.packet_file = 0;
        $display("tb: done case=%s time_us=%0d spi=%0d frames=%0d bad_frames=%0d sram_words=%0d errors=%0d",
                 case_name, $time / 1_000_000, spi_frames, frames_good, frames_bad, written,
                 errors + sram_violations);
        $finish;
    endtask

    initial begin
        #1;
        run_script();
        finish_run();
    end

    initial begin
        #1;
        #(limit_us * 1_000_000);
        fail($sformatf("case %s did not finish within %0d us", case_name, limit_us));
        finish_run();
    end

`endif
