// ============================================================================
// ocm_eth_regs.sv  eth domain registers and packet counters
// ============================================================================

module ocm_eth_regs (
    input  logic        clk,
    input  logic        rst,

    // local bus
    input  logic        reg_write,
    input  logic        reg_read,
    input  logic [11:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic [31:0] reg_read_data,
    output logic        reg_refused,

    // addresses and ports
    output logic [47:0] mac_source,
    output logic [47:0] mac_destination,
    output logic [31:0] ip_source,
    output logic [31:0] ip_destination,
    output logic [31:0] udp_ports,
    output logic [1:0]  tx_control,

    // time base
    output logic        seconds_load,
    output logic [31:0] seconds_value,
    input  logic [31:0] time_seconds,
    input  logic [29:0] time_nanoseconds,
    input  logic [2:0]  time_state,

    // events
    input  logic        frame_sent,
    input  logic        rx_frame,
    input  logic        rx_arp,
    input  logic        rx_icmp,
    input  logic [7:0]  rx_drop
);

    // Register addresses
    localparam logic [11:0] ADDRESS_MAC_HI     = 12'h000;
    localparam logic [11:0] ADDRESS_MAC_LO     = 12'h001;
    localparam logic [11:0] ADDRESS_IP_SRC     = 12'h002;
    localparam logic [11:0] ADDRESS_IP_DST     = 12'h003;
    localparam logic [11:0] ADDRESS_MAC_DST_HI = 12'h004;
    localparam logic [11:0] ADDRESS_MAC_DST_LO = 12'h005;
    localparam logic [11:0] ADDRESS_UDP_PORTS  = 12'h006;
    localparam logic [11:0] ADDRESS_TX_CTRL    = 12'h007;
    localparam logic [11:0] ADDRESS_TIME_SEC   = 12'h008;
    localparam logic [11:0] ADDRESS_TIME_NS    = 12'h009;
    localparam logic [11:0] ADDRESS_TIME_STATE = 12'h00A;
    localparam logic [11:0] ADDRESS_TX_PACKETS = 12'h00B;
    localparam logic [11:0] ADDRESS_RX_DROPPED = 12'h00C;
    localparam logic [11:0] ADDRESS_RX_FRAMES  = 12'h010;
    localparam logic [11:0] ADDRESS_RX_ARP     = 12'h011;
    localparam logic [11:0] ADDRESS_RX_ICMP    = 12'h012;
    localparam logic [11:0] ADDRESS_RX_REASONS = 12'h018;

    logic [31:0] tx_packets;
    logic [31:0] rx_dropped;
    logic [31:0] rx_frames;
    logic [31:0] rx_arp_count;
    logic [31:0] rx_icmp_count;
    logic [31:0] rx_reason_count [8];

    // Read values by address
    logic [31:0] read_word [32];

    assign read_word[ADDRESS_MAC_HI[4:0]]     = {16'b0, mac_source[47:32]};
    assign read_word[ADDRESS_MAC_LO[4:0]]     = mac_source[31:0];
    assign read_word[ADDRESS_IP_SRC[4:0]]     = ip_source;
    assign read_word[ADDRESS_IP_DST[4:0]]     = ip_destination;
    assign read_word[ADDRESS_MAC_DST_HI[4:0]] = {16'b0, mac_destination[47:32]};
    assign read_word[ADDRESS_MAC_DST_LO[4:0]] = mac_destination[31:0];
    assign read_word[ADDRESS_UDP_PORTS[4:0]]  = udp_ports;
    assign read_word[ADDRESS_TX_CTRL[4:0]]    = {30'b0, tx_control};
    assign read_word[ADDRESS_TIME_SEC[4:0]]   = time_seconds;
    assign read_word[ADDRESS_TIME_NS[4:0]]    = {2'b0, time_nanoseconds};
    assign read_word[ADDRESS_TIME_STATE[4:0]] = {29'b0, time_state};
    assign read_word[ADDRESS_TX_PACKETS[4:0]] = tx_packets;
    assign read_word[ADDRESS_RX_DROPPED[4:0]] = rx_dropped;
    assign read_word[ADDRESS_RX_FRAMES[4:0]]  = rx_frames;
    assign read_word[ADDRESS_RX_ARP[4:0]]     = rx_arp_count;
    assign read_word[ADDRESS_RX_ICMP[4:0]]    = rx_icmp_count;

    for (genvar i = 0; i < 8; i++) begin : g_reason_word
        assign read_word[ADDRESS_RX_REASONS[4:0] + i] = rx_reason_count[i];
    end

    for (genvar i = 13; i < 16; i++) begin : g_unused
        assign read_word[i] = '0;
    end

    for (genvar i = 19; i < 24; i++) begin : g_unused_high
        assign read_word[i] = '0;
    end

    // Read select in two stages
    // Four 8-to-1 selects are registered first and the group a cycle later,
    // so a read answers two cycles after its strobe. A single 32-to-1 select
    // from the bridge address over counters spread across the unit limited
    // eth_clk on the full device.
    logic [31:0] read_group [4];
    logic [1:0]  read_group_select;
    logic        read_in_range;
    logic        read_next;

    always_ff @(posedge clk) begin
        if (reg_read) begin
            for (int group = 0; group < 4; group++) begin
                read_group[group] <= read_word[{group[1:0], reg_address[2:0]}];
            end
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            read_next         <= 1'b0;
            read_in_range     <= 1'b0;
            read_group_select <= '0;
        end else begin
            read_next <= reg_read;
            if (reg_read) begin
                read_in_range     <= reg_address[11:5] == '0;
                read_group_select <= reg_address[4:3];
            end
        end
    end

    // Receive counters
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rx_dropped    <= '0;
            rx_frames     <= '0;
            rx_arp_count  <= '0;
            rx_icmp_count <= '0;
            for (int i = 0; i < 8; i++) rx_reason_count[i] <= '0;
        end else begin
            if (rx_drop != '0) rx_dropped    <= rx_dropped + 1'b1;
            if (rx_frame)      rx_frames     <= rx_frames + 1'b1;
            if (rx_arp)        rx_arp_count  <= rx_arp_count + 1'b1;
            if (rx_icmp)       rx_icmp_count <= rx_icmp_count + 1'b1;
            for (int i = 0; i < 8; i++) begin
                if (rx_drop[i]) rx_reason_count[i] <= rx_reason_count[i] + 1'b1;
            end
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            mac_source      <= 48'h0250_4F43_4D00;
            mac_destination <= 48'hFFFF_FFFF_FFFF;
            ip_source       <= 32'hC0A8_0164;
            ip_destination  <= 32'hC0A8_0101;
            udp_ports       <= 32'h1F90_1F90;
            tx_control      <= 2'b01;
            seconds_load    <= 1'b0;
            seconds_value   <= '0;
            tx_packets      <= '0;
            reg_read_data   <= '0;
            reg_refused     <= 1'b0;
        end else begin
            seconds_load <= 1'b0;
            reg_refused  <= 1'b0;

            // Counters
            if (frame_sent) tx_packets <= tx_packets + 1'b1;

            if (reg_write) begin
                case (reg_address)
                    ADDRESS_MAC_HI:     mac_source[47:32]      <= reg_write_data[15:0];
                    ADDRESS_MAC_LO:     mac_source[31:0]       <= reg_write_data;
                    ADDRESS_IP_SRC:     ip_source              <= reg_write_data;
                    ADDRESS_IP_DST:     ip_destination         <= reg_write_data;
                    ADDRESS_MAC_DST_HI: mac_destination[47:32] <= reg_write_data[15:0];
                    ADDRESS_MAC_DST_LO: mac_destination[31:0]  <= reg_write_data;
                    ADDRESS_UDP_PORTS:  udp_ports              <= reg_write_data;
                    ADDRESS_TX_CTRL:    tx_control             <= reg_write_data[1:0];
                    ADDRESS_TIME_SEC: begin
                        seconds_load  <= 1'b1;
                        seconds_value <= reg_write_data;
                    end
                    default: ;
                endcase
            end

            if (read_next) reg_read_data <= read_in_range ? read_group[read_group_select] : '0;
        end
    end

endmodule
