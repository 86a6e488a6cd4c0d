// ============================================================================
// tb_eth_rx.sv  Ethernet unit testbench for the receive path
// ============================================================================

`timescale 1ps/1ps

module tb_eth_rx;

    /* verilator lint_off BLKSEQ */
    /* verilator lint_off PROCASSINIT */

    localparam longint CLOCK_PS         = 8000;
    localparam int     PHY_RESET_CYCLES = 2000;

    // ------------------------------------------------------------------------
    // Clocks and reset
    // ------------------------------------------------------------------------

    logic eth_clk   = 1'b0;
    logic eth_clk90 = 1'b0;
    logic eth_rst   = 1'b1;

    always #(CLOCK_PS / 2) eth_clk = ~eth_clk;

    initial begin
        #(CLOCK_PS / 4);
        forever #(CLOCK_PS / 2) eth_clk90 = ~eth_clk90;
    end

    // ------------------------------------------------------------------------
    // Unit
    // ------------------------------------------------------------------------

    logic         stream_read;
    logic         stream_empty = 1'b1;
    logic [37:0]  stream_data  = '0;
    logic         stream_done;
    logic         sweep_done_toggle = 1'b0;
    logic [3:0]   sweep_done_slot   = '0;
    logic         status_toggle     = 1'b0;
    logic [191:0] status_words      = '0;
    logic         fit_result_toggle = 1'b0;
    logic [415:0] fit_result_words  = '0;
    logic         reg_write = 1'b0;
    logic         reg_read  = 1'b0;
    logic [11:0]  reg_address = '0;
    logic [31:0]  reg_write_data = '0;
    logic [31:0]  reg_read_data;
    logic         reg_refused;
    logic         rgmii_txc;
    logic [3:0]   rgmii_txd;
    logic         rgmii_tx_ctl;
    logic         rgmii_rxc    = 1'b0;
    logic [3:0]   rgmii_rxd    = '0;
    logic         rgmii_rx_ctl = 1'b0;
    logic         phy_mdc;
    wire          phy_mdio;
    logic         phy_rst_n;

    ocm_eth #(
        .PHY_RESET_CYCLES  (PHY_RESET_CYCLES),
        .CYCLES_PER_SECOND (1_250_000)
    ) dut (
        .eth_clk           (eth_clk),
        .eth_clk90         (eth_clk90),
        .eth_rst           (eth_rst),
        .stream_read       (stream_read),
        .stream_empty      (stream_empty),
        .stream_data       (stream_data),
        .stream_done       (stream_done),
        .sweep_done_toggle (sweep_done_toggle),
        .sweep_done_slot   (sweep_done_slot),
        .status_toggle     (status_toggle),
        .status_words      (status_words),
        .fit_result_toggle (fit_result_toggle),
        .fit_result_words  (fit_result_words),
        .pps_in            (1'b0),
        .reg_write         (reg_write),
        .reg_read          (reg_read),
        .reg_address       (reg_address),
        .reg_write_data    (reg_write_data),
        .reg_read_data     (reg_read_data),
        .reg_refused       (reg_refused),
        .rgmii_txc         (rgmii_txc),
        .rgmii_txd         (rgmii_txd),
        .rgmii_tx_ctl      (rgmii_tx_ctl),
        .rgmii_rxc         (rgmii_rxc),
        .rgmii_rxd         (rgmii_rxd),
        .rgmii_rx_ctl      (rgmii_rx_ctl),
        .phy_mdc           (phy_mdc),
        .phy_mdio          (phy_mdio),
        .phy_rst_n         (phy_rst_n)
    );

    int errors = 0;

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= 30) $display("tb: error %s", text);
    endtask

    // ------------------------------------------------------------------------
    // RGMII receive source
    // ------------------------------------------------------------------------
    // One queue entry per byte time: [7:0] byte, [8] RX_DV, [9] RX_ER,
    // [10] clock stop here, [11] last byte of a frame. Data changes a
    // quarter period before each rgmii_rxc edge, as from a PHY that delays
    // its clock.

    longint rxc_period_ps = 7996;
    longint stop_ps       = 0;
    int     rx_queue [$];
    bit     rxc_stopped   = 1'b0;

    always begin
        int     item;
        longint quarter;
        quarter = rxc_period_ps / 4;
        item = (rx_queue.size() > 0) ? rx_queue.pop_front() : 0;
        if (item[10]) begin
            // Clock stop: rgmii_rxc rests low and the rest of the frame is lost
            rxc_stopped  = 1'b1;
            rgmii_rx_ctl = 1'b0;
            #(stop_ps);
            while (rx_queue.size() > 0 && !item[11]) item = rx_queue.pop_front();
            rxc_stopped = 1'b0;
            item        = 0;
        end
        rgmii_rxd    = item[3:0];
        rgmii_rx_ctl = item[8];
        #(quarter);
        rgmii_rxc    = 1'b1;
        #(quarter);
        rgmii_rxd    = item[7:4];
        rgmii_rx_ctl = item[8] ^ item[9];
        #(quarter);
        rgmii_rxc    = 1'b0;
        #(rxc_period_ps - 3 * quarter);
    end

    // The receive FIFO must never fill while the eth side runs
    always @(posedge rgmii_rxc) begin
        if (!eth_rst && !dut.rx_rst && dut.rx_fifo_full) fail($sformatf("receive FIFO full at %0t ps", $time));
    end

    // ------------------------------------------------------------------------
    // RGMII transmit capture
    // ------------------------------------------------------------------------

    integer     tx_file = 0;
    logic [7:0] tx_bytes [4096];
    int         tx_length = 0;
    bit         tx_active = 1'b0;
    logic [3:0] tx_low;
    logic       tx_enable_rise;
    longint     tx_start = 0;
    int         tx_frames = 0;
    longint     tx_last_end = 0;

    always @(posedge rgmii_txc) begin
        tx_low         = rgmii_txd;
        tx_enable_rise = rgmii_tx_ctl;
        if (tx_active && !rgmii_tx_ctl) begin
            tx_active   = 1'b0;
            tx_frames   = tx_frames + 1;
            tx_last_end = $time;
            if (tx_file != 0) begin
                $fwrite(tx_file, "T %0d ", tx_start);
                for (int i = 0; i < tx_length && i < 4096; i++) $fwrite(tx_file, "%02h", tx_bytes[i]);
                $fwrite(tx_file, "\n");
            end
        end else if (!tx_active && rgmii_tx_ctl) begin
            tx_active = 1'b1;
            tx_length = 0;
            tx_start  = $time;
        end
    end

    always @(negedge rgmii_txc) begin
        if (tx_active && tx_enable_rise) begin
            if (rgmii_tx_ctl !== tx_enable_rise) fail($sformatf("TX_ER asserted at %0t ps", $time));
            if (tx_length < 4096) tx_bytes[tx_length] = {rgmii_txd, tx_low};
            tx_length = tx_length + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Spectrum stream source
    // ------------------------------------------------------------------------
    // Packets of 256 points; point i of packet p is 0x3F800000 + 4096 p + i
    // with flags i mod 16.

    logic [37:0] stream_queue [$];

    always @(posedge eth_clk) begin
        if (stream_read) begin
            if (stream_queue.size() == 0) fail("stream read while empty");
            else                          stream_data <= stream_queue.pop_front();
        end
        stream_empty <= stream_queue.size() <= (stream_read ? 1 : 0);
    end

    task automatic queue_spectra(input int packets);
        for (int p = 0; p < packets; p++) begin
            stream_queue.push_back({2'd1, 1'(p % 2), 4'd3, 16'd7, 15'(256 * (p / 2))});
            stream_queue.push_back({2'd2, 9'd256, 11'd512, 16'd0});
            for (int i = 0; i < 256; i++)
                stream_queue.push_back({2'd0, 4'(i % 16), 32'h3F80_0000 + 32'(4096 * p + i)});
        end
        stream_queue.push_back({2'd3, 36'd0});
    endtask

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    task automatic write_register(input logic [11:0] address, input logic [31:0] value);
        @(negedge eth_clk);
        reg_write      = 1'b1;
        reg_address    = address;
        reg_write_data = value;
        @(negedge eth_clk);
        reg_write      = 1'b0;
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] value);
        @(negedge eth_clk);
        reg_read    = 1'b1;
        reg_address = address;
        @(negedge eth_clk);
        reg_read    = 1'b0;
        @(negedge eth_clk);
        value       = reg_read_data;
    endtask

    // ------------------------------------------------------------------------
    // Command file
    // ------------------------------------------------------------------------
    // 1 gap er stop n bytes   frame after gap idle cycles, RX_ER at byte er,
    //                         clock stop at byte stop (-1 for none)
    // 2 ns                    wait
    // 3 address value         register write
    // 4 delay_ns length_ns    eth reset after a delay, in parallel
    // 5 words x 13            fit result and toggle
    // 6 packets               spectrum packets into the stream
    // 7                       wait until the receive queue has drained
    // 8 ns                    clock stop length for the next stops
    // 9 words x 6             status snapshot and toggle

    task automatic eth_reset_later(input longint delay_ns, input longint length_ns);
        fork
            begin
                #(delay_ns * 1000);
                eth_rst = 1'b1;
                #(length_ns * 1000);
                @(posedge eth_clk);
                eth_rst = 1'b0;
            end
        join_none
    endtask

    string  frames_name;
    string  out_name;
    string  test_name = "none";
    integer file;
    int     fields;
    int     opcode;
    int     gap, error_at, stop_at, count;
    longint value_ns, length_ns;
    logic [31:0] address, value;
    logic [7:0]  frame_byte;
    logic [31:0] fit_word;
    longint      fit_toggle_ns [$];
    logic [31:0] counters [32];
    string       report;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("rxc_period_ps=%d", rxc_period_ps));
        if (!$value$plusargs("FRAMES=%s", frames_name)) $fatal(1, "tb: error no +FRAMES");
        if (!$value$plusargs("OUT=%s", out_name))       $fatal(1, "tb: error no +OUT");
        tx_file = $fopen(out_name, "w");
        file    = $fopen(frames_name, "r");
        if (file == 0 || tx_file == 0) $fatal(1, "tb: error cannot open the frame files");

        repeat (8) @(posedge eth_clk);
        eth_rst = 1'b0;
        repeat (8) @(posedge eth_clk);

        // Slot 3 time stamp for the spectra
        sweep_done_slot   = 4'd3;
        sweep_done_toggle = 1'b1;

        while (!$feof(file)) begin
            fields = $fscanf(file, " %d", opcode);
            if (fields != 1) break;
            case (opcode)
                1: begin
                    fields = $fscanf(file, " %d %d %d %d", gap, error_at, stop_at, count);
                    for (int i = 0; i < gap; i++) rx_queue.push_back(0);
                    for (int i = 0; i < count; i++) begin
                        fields = $fscanf(file, " %h", frame_byte);
                        rx_queue.push_back({20'd0, 1'(i == count - 1), 1'(i == stop_at),
                                            1'(i == error_at), 1'b1, frame_byte});
                    end
                    wait (rx_queue.size() < 64);
                end
                2: begin
                    fields = $fscanf(file, " %d", value_ns);
                    #(value_ns * 1000);
                end
                3: begin
                    fields = $fscanf(file, " %h %h", address, value);
                    write_register(address[11:0], value);
                end
                4: begin
                    fields = $fscanf(file, " %d %d", value_ns, length_ns);
                    eth_reset_later(value_ns, length_ns);
                end
                5: begin
                    for (int i = 0; i < 13; i++) begin
                        fields = $fscanf(file, " %h", fit_word);
                        fit_result_words[32*i +: 32] = fit_word;
                    end
                    #(20_000);
                    @(posedge eth_clk);
                    fit_toggle_ns.push_back(longint'(dut.nanoseconds));
                    fit_result_toggle = ~fit_result_toggle;
                end
                6: begin
                    fields = $fscanf(file, " %d", count);
                    queue_spectra(count);
                end
                7: begin
                    wait (rx_queue.size() == 0);
                end
                8: begin
                    fields = $fscanf(file, " %d", value_ns);
                    stop_ps = value_ns * 1000;
                end
                9: begin
                    for (int i = 0; i < 6; i++) begin
                        fields = $fscanf(file, " %h", fit_word);
                        status_words[191 - 32*i -: 32] = fit_word;
                    end
                    #(20_000);
                    status_toggle = ~status_toggle;
                end
                default: begin
                    fail($sformatf("unknown command %0d", opcode));
                    break;
                end
            endcase
        end
        $fclose(file);

        // Drain: receive queue, stream and transmitter quiet for 40 us
        wait (rx_queue.size() == 0);
        wait (stream_queue.size() == 0);
        #(2_000_000);
        while (tx_active || $time - tx_last_end < 40_000_000) #(1_000_000);

        for (int i = 0; i < 32; i++) read_register(12'(i), counters[i]);
        $fclose(tx_file);

        report = "";
        foreach (fit_toggle_ns[i]) begin
            if (i > 0) report = {report, ","};
            report = {report, $sformatf("%0d", fit_toggle_ns[i])};
        end
        if (report == "") report = "none";
        $display("tb: done test=%0s errors=%0d tx_frames=%0d tx_packets=%0d dropped=%0d frames=%0d arp=%0d icmp=%0d fcs=%0d runt=%0d oversize=%0d not_for_us=%0d unsupported=%0d buffer_full=%0d error=%0d bad_header=%0d fit_toggle_ns=%0s",
                 test_name, errors, tx_frames, counters[11], counters[12], counters[16], counters[17],
                 counters[18], counters[24], counters[25], counters[26], counters[27], counters[28],
                 counters[29], counters[30], counters[31], report);
        $finish;
    end

    /* verilator lint_on PROCASSINIT */
    /* verilator lint_on BLKSEQ */

endmodule
