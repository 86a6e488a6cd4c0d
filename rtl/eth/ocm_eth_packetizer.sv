// ============================================================================
// ocm_eth_packetizer.sv  Spectrum, fit and status frames into the buffer
// ============================================================================

module ocm_eth_packetizer (
    input  logic         clk,
    input  logic         rst,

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
    /* verilator lint_off UNUSEDSIGNAL */
    // The time state word is filled from the own time base.
    input  logic [191:0] status_words,
    /* verilator lint_on UNUSEDSIGNAL */

    // fit result, asynchronous bundle
    input  logic         fit_result_toggle,
    input  logic [415:0] fit_result_words,

    // time base
    input  logic [63:0]  time_stamp,
    input  logic [2:0]   time_state,
    input  logic         second_start,

    // settings
    input  logic [1:0]   tx_control,
    input  logic [47:0]  mac_source,
    input  logic [47:0]  mac_destination,
    input  logic [31:0]  ip_source,
    input  logic [31:0]  ip_destination,
    input  logic [31:0]  udp_ports,

    // frame buffer write port
    output logic         buffer_write,
    output logic [9:0]   buffer_address,
    output logic [31:0]  buffer_data,

    // transmit queue
    input  logic [1:0]   buffer_busy,
    output logic         frame_commit,
    output logic         frame_buffer,
    output logic [10:0]  frame_length
);

    // Stream word kinds
    localparam logic [1:0] KIND_POINT  = 2'd0;
    localparam logic [1:0] KIND_FIRST  = 2'd1;
    localparam logic [1:0] KIND_SECOND = 2'd2;
    localparam logic [1:0] KIND_END    = 2'd3;

    // Buffer layout in 32-bit words. The frame starts at byte 2 of word 0,
    // so the payload after the 42 header bytes is word aligned.
    localparam logic [8:0] PAYLOAD_BASE = 9'd11;
    localparam logic [8:0] STATUS_BASE  = 9'd15;
    localparam logic [8:0] POINT_BASE   = 9'd19;

    localparam logic [31:0] MAGIC         = 32'h4F43_4D31;
    localparam logic [7:0]  TYPE_SPECTRUM = 8'd1;
    localparam logic [7:0]  TYPE_FIT      = 8'd2;
    localparam logic [7:0]  TYPE_STATUS   = 8'd3;
    localparam logic [7:0]  VERSION       = 8'd1;
    localparam logic [7:0]  VERSION_FIT   = 8'd2;
    localparam logic [10:0] STATUS_LENGTH = 11'd40;
    localparam logic [10:0] FIT_LENGTH    = 11'd68;

    // Finish sequence steps
    localparam logic [4:0] STATUS_END           = 5'd6;
    localparam logic [4:0] FIT_END              = 5'd13;
    localparam logic [4:0] STEP_SPECTRUM_HEADER = 5'd4;
    localparam logic [4:0] STEP_PAYLOAD_LAST    = 5'd7;
    localparam logic [4:0] STEP_SUMS            = 5'd10;
    localparam logic [4:0] STEP_SUMS_LAST       = 5'd14;
    localparam logic [4:0] STEP_FRAME_HEADER    = 5'd16;
    localparam logic [4:0] STEP_FRAME_LAST      = 5'd26;
    localparam logic [4:0] STEP_COMMIT          = 5'd29;

    typedef enum logic [2:0] {
        IDLE,
        SECOND,
        POINTS,
        FLAGS_TAIL,
        STATUS,
        FINISH
    } state_t;

    state_t     state;
    logic [4:0] step;
    logic       is_status;
    logic       is_fit;

    logic        running;
    logic        read_pending;
    logic        word_valid;
    logic [37:0] stream_word;
    logic        fetch;
    logic [1:0]  kind;
    logic [35:0] payload;

    assign kind    = stream_word[37:36];
    assign payload = stream_word[35:0];

    // ------------------------------------------------------------------------
    // Sweep time stamps, one per slot
    // ------------------------------------------------------------------------

    logic        sweep_toggle_sync;
    logic        sweep_toggle_seen;
    logic        sweep_done_event;
    logic [63:0] slot_time [16];
    logic [2:0]  settle;
    logic        armed;

    // The toggle crossings arm once their synchronizers hold the source
    // value, so a toggle left changed across an eth reset is not replayed.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) settle <= '0;
        else     settle <= {settle[1:0], 1'b1};
    end

    assign armed = settle[2];

    ocm_sync u_sweep_sync (
        .clk      (clk),
        .rst      (rst),
        .in_async (sweep_done_toggle),
        .out_sync (sweep_toggle_sync)
    );

    always_ff @(posedge clk or posedge rst) begin
        if (rst) sweep_toggle_seen <= 1'b0;
        else     sweep_toggle_seen <= sweep_toggle_sync;
    end

    assign sweep_done_event = armed && sweep_toggle_sync != sweep_toggle_seen;

    // The slot is settled two cycles before the toggle reaches this side.
    always_ff @(posedge clk) begin
        if (sweep_done_event) slot_time[sweep_done_slot] <= time_stamp;
    end

    // ------------------------------------------------------------------------
    // Status snapshot and once-a-second request
    // ------------------------------------------------------------------------

    logic         status_toggle_sync;
    logic         status_toggle_seen;
    logic [159:0] status_held;
    logic         status_pending;
    logic         status_go;
    logic         status_update;

    ocm_sync u_status_sync (
        .clk      (clk),
        .rst      (rst),
        .in_async (status_toggle),
        .out_sync (status_toggle_sync)
    );

    // A new snapshot waits while a status packet is being written.
    assign status_update = armed && status_toggle_sync != status_toggle_seen && state != STATUS;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            status_toggle_seen <= 1'b0;
            status_pending     <= 1'b0;
        end else begin
            if (!armed || status_update) status_toggle_seen <= status_toggle_sync;
            if (tx_control != 2'b11) status_pending <= 1'b0;
            else if (second_start)   status_pending <= 1'b1;
            else if (status_go)      status_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (status_update) status_held <= status_words[191:32];
    end

    // ------------------------------------------------------------------------
    // Fit result
    // ------------------------------------------------------------------------

    logic         fit_toggle_sync;
    logic         fit_toggle_seen;
    logic [415:0] fit_held;
    logic [63:0]  fit_time;
    logic         fit_pending;
    logic         fit_go;
    logic         fit_update;

    ocm_sync u_fit_sync (
        .clk      (clk),
        .rst      (rst),
        .in_async (fit_result_toggle),
        .out_sync (fit_toggle_sync)
    );

    // A result that arrives while the previous one waits replaces it. One
    // arriving as a fit packet starts waits until that packet is written.
    assign fit_update = armed && fit_toggle_sync != fit_toggle_seen && !fit_go && !(state == STATUS && is_fit);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fit_toggle_seen <= 1'b0;
            fit_pending     <= 1'b0;
        end else begin
            if (!armed || fit_update) fit_toggle_seen <= fit_toggle_sync;
            if (!tx_control[0])  fit_pending <= 1'b0;
            else if (fit_update) fit_pending <= 1'b1;
            else if (fit_go)     fit_pending <= 1'b0;
        end
    end

    // The words are taken a cycle after the decision, so the enable of the
    // capture registers, which the placer pulls toward the fit unit, comes
    // from one register. The words hold for the whole of the next fit.
    logic fit_capture;
    logic fit_turn;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) fit_capture <= 1'b0;
        else     fit_capture <= fit_update;
    end

    // fit_held turns by one word in each of the 13 cycles from step 0, so
    // the word of each step is at the bottom and the ring is whole again
    // afterwards. A fit packet can start in the cycle that captures new
    // words, and the first turn comes a cycle later, so it always sees them.
    // An eth reset during the turn leaves the ring out of order, but no fit
    // packet is started before the next capture.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)                         fit_turn <= 1'b0;
        else if (fit_go)                 fit_turn <= 1'b1;
        else if (step == FIT_END - 5'd1) fit_turn <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (fit_update) fit_time <= time_stamp;

        if (fit_capture)   fit_held <= fit_result_words;
        else if (fit_turn) fit_held <= {fit_held[31:0], fit_held[415:32]};
    end

    // ------------------------------------------------------------------------
    // Stream fetch
    // ------------------------------------------------------------------------

    // The stream word is registered before use, since it comes straight
    // from the FIFO RAM. A word is fetched every third cycle at most, and
    // the cycle after a point is free for the flags word write. With the
    // transmitter off no packet is started, so the stream is held.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            read_pending <= 1'b0;
            word_valid   <= 1'b0;
            stream_word  <= '0;
        end else begin
            read_pending <= stream_read;
            word_valid   <= read_pending;
            if (read_pending) stream_word <= stream_data;
        end
    end

    logic write_buffer;
    logic buffer_free;

    // Between spectrum packets a status packet goes first, then a fit result.
    assign buffer_free = !buffer_busy[write_buffer];
    assign status_go   = running && state == IDLE && !read_pending && !word_valid && status_pending && buffer_free;
    assign fit_go      = running && state == IDLE && !read_pending && !word_valid && fit_pending && buffer_free &&
                         !status_pending;

    assign fetch = running && !read_pending && !word_valid &&
                   ((state == IDLE && tx_control[0] && !status_pending && !fit_pending && buffer_free) ||
                    state == SECOND || state == POINTS);

    assign stream_read = fetch && !stream_empty;

    // ------------------------------------------------------------------------
    // Header words
    // ------------------------------------------------------------------------

    logic        is_record;
    logic [7:0]  packet_type;
    logic [7:0]  version;
    logic [15:0] sequence_number;
    logic [63:0] packet_time;
    logic        polarization;
    logic [3:0]  slot;
    logic [15:0] sweep_number;
    logic [14:0] first_point;
    logic [8:0]  point_count;
    logic [10:0] points_per_step;
    logic [3:0]  flags_or;
    logic [10:0] payload_length;
    logic [8:0]  flags_bytes;
    logic [10:0] spectrum_length;

    // Settings held for the finish sequence
    logic [47:0] header_mac_source;
    logic [47:0] header_mac_destination;
    logic [31:0] header_ip_source;
    logic [31:0] header_ip_destination;
    logic [31:0] header_ports;
    logic [15:0] udp_length;
    logic [15:0] ip_length;

    logic [15:0] udp_sum;
    logic [15:0] ip_sum;
    logic [15:0] udp_checksum;

    // A computed UDP checksum of zero is sent as all ones.
    assign udp_checksum = (udp_sum == 16'hFFFF) ? 16'hFFFF : ~udp_sum;

    // Indexed arrays map to plain mux trees on the step bits.
    logic [31:0] payload_header [8];
    logic [31:0] frame_header   [16];
    logic [31:0] pseudo_word    [8];
    logic [31:0] ip_header_word [8];

    // Status and fit packets carry only the 16-byte payload header.
    assign is_record   = is_status || is_fit;
    assign packet_type = is_status ? TYPE_STATUS : (is_fit ? TYPE_FIT : TYPE_SPECTRUM);
    assign version     = is_fit ? VERSION_FIT : VERSION;

    assign payload_header[0]  = MAGIC;
    assign payload_header[1]  = {packet_type, version, sequence_number};
    assign payload_header[2]  = packet_time[63:32];
    assign payload_header[3]  = packet_time[31:0];
    assign payload_header[4]  = {7'b0, polarization, 4'b0, slot, sweep_number};
    assign payload_header[5]  = {17'b0, first_point};
    assign payload_header[6]  = {7'b0, point_count, 5'b0, points_per_step};
    assign payload_header[7]  = {28'b0, flags_or};

    assign frame_header[0]    = {16'h0000, header_mac_destination[47:32]};
    assign frame_header[1]    = header_mac_destination[31:0];
    assign frame_header[2]    = header_mac_source[47:16];
    assign frame_header[3]    = {header_mac_source[15:0], 16'h0800};
    assign frame_header[4]    = {16'h4500, ip_length};
    assign frame_header[5]    = {sequence_number, 16'h4000};
    assign frame_header[6]    = {16'h4011, ~ip_sum};
    assign frame_header[7]    = header_ip_source;
    assign frame_header[8]    = header_ip_destination;
    assign frame_header[9]    = header_ports;
    assign frame_header[10]   = {udp_length, udp_checksum};

    // UDP pseudo header and UDP header
    assign pseudo_word[0]     = header_ip_source;
    assign pseudo_word[1]     = header_ip_destination;
    assign pseudo_word[2]     = {16'd17, udp_length};
    assign pseudo_word[3]     = header_ports;
    assign pseudo_word[4]     = {udp_length, 16'h0000};

    // IPv4 header with a zero checksum field
    assign ip_header_word[0]  = {16'h4500, ip_length};
    assign ip_header_word[1]  = {sequence_number, 16'h4000};
    assign ip_header_word[2]  = {16'h4011, 16'h0000};
    assign ip_header_word[3]  = header_ip_source;
    assign ip_header_word[4]  = header_ip_destination;

    // Status record
    // Words 1 to 4 are copied at step 0, after status_held has taken any
    // snapshot of the start cycle, and status_held stays whole for a later
    // packet. The last word is read from the time base at step 5.
    logic [5:0]   status_phase;
    logic [127:0] status_record;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) status_phase <= '0;
        else     status_phase <= {status_phase[4:0], status_go};
    end

    always_ff @(posedge clk) begin
        if (status_phase[0]) status_record <= status_held[127:0];
        else                 status_record <= {status_record[95:0], 32'b0};
    end

    // Status or fit word of the current step, written in the next cycle
    logic [31:0] record_word;

    always_ff @(posedge clk) begin
        if (is_fit)               record_word <= fit_held[31:0];
        else if (status_phase[0]) record_word <= status_held[159:128];
        else if (status_phase[5]) record_word <= {29'b0, time_state};
        else                      record_word <= status_record[127:96];
    end

    for (genvar i = 11; i < 16; i++) begin : g_frame_header_unused
        assign frame_header[i] = '0;
    end

    for (genvar i = 5; i < 8; i++) begin : g_sum_word_unused
        assign pseudo_word[i]    = '0;
        assign ip_header_word[i] = '0;
    end

    // Spectrum payload length, 32 + 4 p + p / 2 rounded up
    always_ff @(posedge clk) begin
        flags_bytes     <= 9'((10'(point_count) + 10'd1) >> 1);
        spectrum_length <= 11'd32 + {point_count, 2'b00} + 11'(flags_bytes);
    end

    // ------------------------------------------------------------------------
    // Packet assembly
    // ------------------------------------------------------------------------

    logic [8:0]  last_index;
    logic [8:0]  point_index;
    logic [8:0]  point_address;
    logic [8:0]  flags_address;
    logic [31:0] flags_word;
    logic        flags_flush;
    logic [7:0]  flags_slot;

    // Finish stage, one cycle ahead of the buffer write
    logic        finish_write;
    logic [8:0]  finish_address;
    logic [31:0] finish_data;
    logic        finish_add;

    // Checksum feeds
    logic        sum_clear;
    logic        udp_add;
    logic        pseudo_add;
    logic [31:0] pseudo_data;
    logic        ip_add;
    logic [31:0] ip_data;

    logic [2:0]  sum_index;

    assign sum_index = 3'(step - STEP_SUMS);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state                  <= IDLE;
            running                <= 1'b0;
            write_buffer           <= 1'b0;
            sequence_number        <= '0;
            is_status              <= 1'b0;
            is_fit                 <= 1'b0;
            flags_flush            <= 1'b0;
            step                   <= '0;
            stream_done            <= 1'b0;
            buffer_write           <= 1'b0;
            buffer_address         <= '0;
            buffer_data            <= '0;
            finish_write           <= 1'b0;
            finish_address         <= '0;
            finish_data            <= '0;
            finish_add             <= 1'b0;
            sum_clear              <= 1'b0;
            udp_add                <= 1'b0;
            pseudo_add             <= 1'b0;
            pseudo_data            <= '0;
            ip_add                 <= 1'b0;
            ip_data                <= '0;
            frame_commit           <= 1'b0;
            frame_buffer           <= 1'b0;
            frame_length           <= '0;
            packet_time            <= '0;
            polarization           <= 1'b0;
            slot                   <= '0;
            sweep_number           <= '0;
            first_point            <= '0;
            point_count            <= '0;
            points_per_step        <= '0;
            last_index             <= '0;
            point_index            <= '0;
            point_address          <= '0;
            flags_address          <= '0;
            flags_word             <= '0;
            flags_slot             <= '0;
            flags_or               <= '0;
            payload_length         <= '0;
            udp_length             <= '0;
            ip_length              <= '0;
            header_mac_source      <= '0;
            header_mac_destination <= '0;
            header_ip_source       <= '0;
            header_ip_destination  <= '0;
            header_ports           <= '0;
        end else begin
            running      <= 1'b1;
            stream_done  <= 1'b0;
            buffer_write <= 1'b0;
            finish_write <= 1'b0;
            finish_add   <= 1'b0;
            sum_clear    <= 1'b0;
            udp_add      <= 1'b0;
            pseudo_add   <= 1'b0;
            ip_add       <= 1'b0;
            frame_commit <= 1'b0;

            // Finish stage into the buffer
            if (finish_write) begin
                buffer_write   <= 1'b1;
                udp_add        <= finish_add;
                buffer_address <= {write_buffer, finish_address};
                buffer_data    <= finish_data;
            end

            // Flags word, written in the cycle after its last point
            if (flags_flush) begin
                flags_flush    <= 1'b0;
                buffer_write   <= 1'b1;
                udp_add        <= 1'b1;
                buffer_address <= {write_buffer, flags_address};
                buffer_data    <= flags_word;
                flags_address  <= flags_address + 1'b1;
                flags_word     <= '0;
            end

            // A first header word restarts a packet in any stream state,
            // and an end word always closes the sweep.
            if (word_valid && (state == IDLE || state == SECOND || state == POINTS)) begin
                if (kind == KIND_FIRST) begin
                    polarization <= payload[35];
                    slot         <= payload[34:31];
                    sweep_number <= payload[30:15];
                    first_point  <= payload[14:0];
                    packet_time  <= slot_time[payload[34:31]];
                    is_status    <= 1'b0;
                    is_fit       <= 1'b0;
                    state        <= SECOND;
                end else if (kind == KIND_END) begin
                    stream_done  <= 1'b1;
                    state        <= IDLE;
                end
            end

            case (state)
                IDLE: begin
                    if (status_go) begin
                        is_status      <= 1'b1;
                        is_fit         <= 1'b0;
                        packet_time    <= time_stamp;
                        sum_clear      <= 1'b1;
                        step           <= '0;
                        state          <= STATUS;
                    end else if (fit_go) begin
                        is_status      <= 1'b0;
                        is_fit         <= 1'b1;
                        packet_time    <= fit_time;
                        sum_clear      <= 1'b1;
                        step           <= '0;
                        state          <= STATUS;
                    end
                end

                SECOND: begin
                    if (word_valid && kind == KIND_SECOND) begin
                        point_count     <= payload[35:27];
                        points_per_step <= payload[26:16];
                        last_index      <= payload[35:27] - 1'b1;
                        point_index     <= '0;
                        point_address   <= POINT_BASE;
                        flags_address   <= POINT_BASE + payload[35:27];
                        flags_word      <= '0;
                        flags_slot      <= 8'b1000_0000;
                        flags_or        <= '0;
                        sum_clear       <= 1'b1;
                        if (payload[35:27] == '0) state <= FLAGS_TAIL;
                        else                      state <= POINTS;
                    end else if (word_valid && kind == KIND_POINT) begin
                        state <= IDLE;
                    end
                end

                POINTS: begin
                    if (word_valid && kind == KIND_POINT) begin
                        buffer_write   <= 1'b1;
                        udp_add        <= 1'b1;
                        buffer_address <= {write_buffer, point_address};
                        buffer_data    <= payload[31:0];
                        for (int i = 0; i < 8; i++) begin
                            if (flags_slot[i]) flags_word[4*i +: 4] <= payload[35:32];
                        end
                        flags_slot     <= {flags_slot[0], flags_slot[7:1]};
                        flags_or       <= flags_or | payload[35:32];
                        flags_flush    <= flags_slot[0] || point_index == last_index;
                        point_index    <= point_index + 1'b1;
                        point_address  <= point_address + 1'b1;
                        if (point_index == last_index) state <= FLAGS_TAIL;
                    end
                end

                FLAGS_TAIL: begin
                    step  <= '0;
                    state <= FINISH;
                end

                // Each word is written a cycle after its selection. The
                // first write lands on payload header word 3, which the
                // finish sequence writes again, and is left out of the sum.
                STATUS: begin
                    buffer_write   <= 1'b1;
                    udp_add        <= step != '0;
                    buffer_address <= {write_buffer, STATUS_BASE - 9'd1 + 9'(step)};
                    buffer_data    <= record_word;
                    step           <= step + 1'b1;
                    if (step == (is_fit ? FIT_END : STATUS_END)) begin
                        step  <= '0;
                        state <= FINISH;
                    end
                end

                FINISH: begin
                    step <= step + 1'b1;

                    // Payload header
                    if (step <= STEP_PAYLOAD_LAST) begin
                        finish_write   <= 1'b1;
                        finish_add     <= 1'b1;
                        finish_address <= PAYLOAD_BASE + 9'(step);
                        finish_data    <= payload_header[step[2:0]];
                        if (step == STEP_SPECTRUM_HEADER && is_record) begin
                            finish_write <= 1'b0;
                            finish_add   <= 1'b0;
                            step         <= STEP_SUMS;
                        end
                    end

                    // Settings held for the headers
                    if (step == '0) begin
                        header_mac_source      <= mac_source;
                        header_mac_destination <= mac_destination;
                        header_ip_source       <= ip_source;
                        header_ip_destination  <= ip_destination;
                        header_ports           <= udp_ports;
                    end

                    // Lengths, from a point count set at least two cycles before
                    if (step == 5'd1) payload_length <= is_status ? STATUS_LENGTH :
                                                        (is_fit ? FIT_LENGTH : spectrum_length);
                    if (step == 5'd2) begin
                        udp_length   <= 16'(payload_length) + 16'd8;
                        ip_length    <= 16'(payload_length) + 16'd28;
                        frame_length <= payload_length + 11'd42;
                    end

                    // Pseudo header and UDP header into the UDP sum, IP
                    // header into the IP sum
                    if (step >= STEP_SUMS && step <= STEP_SUMS_LAST) begin
                        pseudo_add  <= 1'b1;
                        pseudo_data <= pseudo_word[sum_index];
                        ip_add      <= 1'b1;
                        ip_data     <= ip_header_word[sum_index];
                    end

                    // Ethernet, IP and UDP headers, after both sums settle
                    if (step >= STEP_FRAME_HEADER && step <= STEP_FRAME_LAST) begin
                        finish_write   <= 1'b1;
                        finish_address <= 9'(step[3:0]);
                        finish_data    <= frame_header[step[3:0]];
                    end

                    if (step == STEP_COMMIT) begin
                        frame_commit    <= 1'b1;
                        frame_buffer    <= write_buffer;
                        write_buffer    <= !write_buffer;
                        sequence_number <= sequence_number + 1'b1;
                        state           <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Checksums
    // ------------------------------------------------------------------------

    // Payload words are summed as they enter the buffer.
    ocm_eth_checksum u_udp_sum (
        .clk   (clk),
        .rst   (rst),
        .clear (sum_clear),
        .add   (udp_add || pseudo_add),
        .word  (pseudo_add ? pseudo_data : buffer_data),
        .sum   (udp_sum)
    );

    ocm_eth_checksum u_ip_sum (
        .clk   (clk),
        .rst   (rst),
        .clear (sum_clear),
        .add   (ip_add),
        .word  (ip_data),
        .sum   (ip_sum)
    );

endmodule
