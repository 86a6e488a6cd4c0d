// ============================================================================
// ocm_eth.sv  UDP transmit, ARP and echo answers, 1PPS time base
// ============================================================================

module ocm_eth #(
    parameter int PHY_RESET_CYCLES  = 1_250_000,
    parameter int CYCLES_PER_SECOND = 125_000_000
) (
    input  logic         eth_clk,
    input  logic         eth_clk90,
    input  logic         eth_rst,

    // stream from the stitcher
    output logic         stream_read,
    input  logic         stream_empty,
    input  logic [37:0]  stream_data,
    output logic         stream_done,

    // sweep completion, asynchronous bundle
    input  logic         sweep_done_toggle,
    input  logic [3:0]   sweep_done_slot,

    // status snapshot, asynchronous bundle
    input  logic         status_toggle,
    input  logic [191:0] status_words,

    // fit result, asynchronous bundle
    input  logic         fit_result_toggle,
    input  logic [415:0] fit_result_words,

    // 1PPS, asynchronous
    input  logic         pps_in,

    // local bus
    input  logic         reg_write,
    input  logic         reg_read,
    input  logic [11:0]  reg_address,
    input  logic [31:0]  reg_write_data,
    output logic [31:0]  reg_read_data,
    output logic         reg_refused,

    // RGMII PHY
    output logic         rgmii_txc,
    output logic [3:0]   rgmii_txd,
    output logic         rgmii_tx_ctl,
    input  logic         rgmii_rxc,
    input  logic [3:0]   rgmii_rxd,
    input  logic         rgmii_rx_ctl,
    output logic         phy_mdc,
    inout  wire          phy_mdio,
    output logic         phy_rst_n
);

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic [47:0] mac_source;
    logic [47:0] mac_destination;
    logic [31:0] ip_source;
    logic [31:0] ip_destination;
    logic [31:0] udp_ports;
    logic [1:0]  tx_control;
    logic        seconds_load;
    logic [31:0] seconds_value;
    logic [31:0] seconds;
    logic [29:0] nanoseconds;
    logic        second_start;
    logic        time_aligned;
    logic        time_holdover;
    logic        time_acquiring;
    logic [2:0]  time_state;
    logic        frame_sent;
    logic        rx_frame;
    logic        rx_arp;
    logic        rx_icmp;
    logic [7:0]  rx_drop;

    assign time_state = {time_acquiring, time_holdover, time_aligned};

    ocm_eth_regs u_regs (
        .clk              (eth_clk),
        .rst              (eth_rst),
        .reg_write        (reg_write),
        .reg_read         (reg_read),
        .reg_address      (reg_address),
        .reg_write_data   (reg_write_data),
        .reg_read_data    (reg_read_data),
        .reg_refused      (reg_refused),
        .mac_source       (mac_source),
        .mac_destination  (mac_destination),
        .ip_source        (ip_source),
        .ip_destination   (ip_destination),
        .udp_ports        (udp_ports),
        .tx_control       (tx_control),
        .seconds_load     (seconds_load),
        .seconds_value    (seconds_value),
        .time_seconds     (seconds),
        .time_nanoseconds (nanoseconds),
        .time_state       (time_state),
        .frame_sent       (frame_sent),
        .rx_frame         (rx_frame),
        .rx_arp           (rx_arp),
        .rx_icmp          (rx_icmp),
        .rx_drop          (rx_drop)
    );

    // ------------------------------------------------------------------------
    // Time base
    // ------------------------------------------------------------------------

    ocm_eth_timebase #(
        .CYCLES_PER_SECOND (CYCLES_PER_SECOND)
    ) u_timebase (
        .clk           (eth_clk),
        .rst           (eth_rst),
        .pps_in        (pps_in),
        .seconds_load  (seconds_load),
        .seconds_value (seconds_value),
        .seconds       (seconds),
        .nanoseconds   (nanoseconds),
        .second_start  (second_start),
        .aligned       (time_aligned),
        .holdover      (time_holdover),
        .acquiring     (time_acquiring)
    );

    // ------------------------------------------------------------------------
    // Transmit path
    // ------------------------------------------------------------------------

    // Frames are assembled in one of two buffers of 512 words while the
    // other is sent. A frame source writes a whole frame, without preamble
    // and FCS, then commits it to the transmit queue.
    logic        buffer_write;
    logic [9:0]  buffer_write_address;
    logic [31:0] buffer_write_data;
    logic        buffer_read;
    logic [9:0]  buffer_read_address;
    logic [31:0] buffer_read_data;
    logic [31:0] packet_read_data;
    logic [31:0] reply_read_data;
    logic        reply_ready;
    logic [10:0] reply_length;
    logic        reply_start;
    logic        reply_active;
    logic        reply_sent;
    logic [1:0]  buffer_busy;
    logic        frame_commit;
    logic        frame_buffer;
    logic [10:0] frame_length;
    logic [7:0]  tx_data;
    logic        tx_valid;

    ocm_eth_packetizer u_packetizer (
        .clk               (eth_clk),
        .rst               (eth_rst),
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
        .time_stamp        ({seconds, time_holdover, !time_aligned, nanoseconds}),
        .time_state        (time_state),
        .second_start      (second_start),
        .tx_control        (tx_control),
        .mac_source        (mac_source),
        .mac_destination   (mac_destination),
        .ip_source         (ip_source),
        .ip_destination    (ip_destination),
        .udp_ports         (udp_ports),
        .buffer_write      (buffer_write),
        .buffer_address    (buffer_write_address),
        .buffer_data       (buffer_write_data),
        .buffer_busy       (buffer_busy),
        .frame_commit      (frame_commit),
        .frame_buffer      (frame_buffer),
        .frame_length      (frame_length)
    );

    ocm_ram_sdp #(.WIDTH(32), .DEPTH(1024)) u_frame_buffer (
        .write_clk     (eth_clk),
        .write_enable  (buffer_write),
        .write_address (buffer_write_address),
        .write_data    (buffer_write_data),
        .read_clk      (eth_clk),
        .read_enable   (buffer_read && !reply_active),
        .read_address  (buffer_read_address),
        .read_data     (packet_read_data)
    );

    // The EBR outputs are registered before any logic, because their
    // clock-to-output delay leaves too little of the eth_clk period.
    logic [31:0] packet_read_held;

    always_ff @(posedge eth_clk) begin
        packet_read_held <= packet_read_data;
    end

    assign buffer_read_data = reply_active ? reply_read_data : packet_read_held;

    ocm_eth_mac_tx u_mac_tx (
        .clk            (eth_clk),
        .rst            (eth_rst),
        // Frames wait while the PHY is held in reset, and packets also
        // while transmission is disabled
        .tx_enable      (tx_control[0] && phy_rst_n),
        .reply_enable   (phy_rst_n),
        .frame_commit   (frame_commit),
        .frame_buffer   (frame_buffer),
        .frame_length   (frame_length),
        .buffer_busy    (buffer_busy),
        .reply_ready    (reply_ready),
        .reply_length   (reply_length),
        .reply_start    (reply_start),
        .reply_active   (reply_active),
        .reply_sent     (reply_sent),
        .buffer_read    (buffer_read),
        .buffer_address (buffer_read_address),
        .buffer_data    (buffer_read_data),
        .tx_data        (tx_data),
        .tx_valid       (tx_valid),
        .frame_sent     (frame_sent)
    );

    ocm_eth_rgmii_tx u_rgmii_tx (
        .clk          (eth_clk),
        .clk90        (eth_clk90),
        .tx_data      (tx_data),
        .tx_valid     (tx_valid),
        .tx_error     (1'b0),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl)
    );

    // ------------------------------------------------------------------------
    // Receive path
    // ------------------------------------------------------------------------

    // rgmii_rxc has no lock indication. Its logic is reset from eth_rst,
    // which asserts at once and releases after three rgmii_rxc edges, so
    // it stays in reset while the clock is stopped.
    /* verilator lint_off SYNCASYNCNET */
    logic       rx_rst;
    /* verilator lint_on SYNCASYNCNET */
    logic       rx_fifo_write;
    logic [9:0] rx_fifo_write_data;
    logic       rx_fifo_full;
    logic       rx_fifo_read;
    logic [9:0] rx_fifo_read_data;
    logic       rx_fifo_empty;

    ocm_reset_sync u_rx_reset (
        .clk       (rgmii_rxc),
        .rst_async (eth_rst),
        .rst_sync  (rx_rst)
    );

    ocm_eth_rgmii_rx u_rgmii_rx (
        .rxc          (rgmii_rxc),
        .rst          (rx_rst),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .fifo_write   (rx_fifo_write),
        .fifo_data    (rx_fifo_write_data),
        .fifo_full    (rx_fifo_full)
    );

    ocm_async_fifo #(.WIDTH(10), .DEPTH_LOG2(4)) u_rx_fifo (
        .write_clk    (rgmii_rxc),
        .write_rst    (rx_rst),
        .write_enable (rx_fifo_write),
        .write_data   (rx_fifo_write_data),
        .write_full   (rx_fifo_full),
        .read_clk     (eth_clk),
        .read_rst     (eth_rst),
        .read_enable  (rx_fifo_read),
        .read_data    (rx_fifo_read_data),
        .read_empty   (rx_fifo_empty)
    );

    ocm_eth_receiver u_receiver (
        .clk           (eth_clk),
        .rst           (eth_rst),
        .fifo_read     (rx_fifo_read),
        .fifo_data     (rx_fifo_read_data),
        .fifo_empty    (rx_fifo_empty),
        .mac_source    (mac_source),
        .ip_source     (ip_source),
        .frame_start   (rx_frame),
        .answered_arp  (rx_arp),
        .answered_icmp (rx_icmp),
        .drop_reason   (rx_drop),
        .reply_ready   (reply_ready),
        .reply_length  (reply_length),
        .reply_start   (reply_start),
        .reply_sent    (reply_sent),
        .reply_read    (buffer_read && reply_active),
        .reply_address (buffer_read_address[8:0]),
        .reply_data    (reply_read_data)
    );

    // ------------------------------------------------------------------------
    // PHY reset and management
    // ------------------------------------------------------------------------

    localparam int PHY_COUNT_BITS = $clog2(PHY_RESET_CYCLES + 1);

    logic [PHY_COUNT_BITS-1:0] phy_reset_count;

    always_ff @(posedge eth_clk or posedge eth_rst) begin
        if (eth_rst) begin
            phy_reset_count <= PHY_COUNT_BITS'(PHY_RESET_CYCLES);
            phy_rst_n       <= 1'b0;
        end else if (phy_reset_count != '0) begin
            phy_reset_count <= phy_reset_count - 1'b1;
        end else begin
            phy_rst_n       <= 1'b1;
        end
    end

    // MDC held low, MDIO left to its pull-up
    assign phy_mdc = 1'b0;

    // MDIO gets an explicit pad buffer with its output disabled, because
    // synthesis turns a 'z driver into an undefined constant and the pad
    // into an output.
    BB u_mdio_pad (
        .I (1'b0),
        .T (1'b1),
        .O (),
        .B (phy_mdio)
    );

endmodule
