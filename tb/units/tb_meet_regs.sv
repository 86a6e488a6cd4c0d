// ============================================================================
// tb_meet_regs.sv  Packetizer, time base and lock flags under placed events
// ============================================================================

`timescale 1ps/1ps

module tb_meet_regs;

    /* verilator lint_off BLKSEQ */
    /* verilator lint_off PROCASSINIT */

    localparam int SECOND_CYCLES = 62_500;
    localparam int FIT_BITS      = 416;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #4000 clk = ~clk;

    longint cycle = 0;

    always @(posedge clk) cycle = cycle + 1;

`define TB_HOST_CLOCK clk
    `include "tb_meet_common.svh"
`undef TB_HOST_CLOCK

    // ========================================================================
    // Packetizer
    // ========================================================================

    logic                packet_rst = 1'b1;
    logic                stream_read;
    logic                stream_empty = 1'b1;
    logic [37:0]         stream_data = '0;
    logic                stream_done;
    logic                status_toggle = 1'b0;
    logic [191:0]        status_words = '0;
    logic                fit_toggle = 1'b0;
    logic [FIT_BITS-1:0] fit_words = '0;
    logic                second_pulse = 1'b0;
    logic [1:0]          tx_control = 2'b01;
    logic                buffer_write;
    logic [9:0]          buffer_address;
    logic [31:0]         buffer_data;
    logic [1:0]          buffer_busy;
    logic                frame_commit;
    logic                frame_buffer;
    logic [10:0]         frame_length;

    ocm_eth_packetizer u_packetizer (
        .*,
        .rst               (packet_rst),
        .sweep_done_toggle (1'b0),
        .sweep_done_slot   (4'd3),
        .fit_result_toggle (fit_toggle),
        .fit_result_words  (fit_words),
        .time_stamp        (64'(cycle)),
        .time_state        (3'd1),
        .second_start      (second_pulse),
        .mac_source        (48'h0250_4F43_4D00),
        .mac_destination   (48'hFFFF_FFFF_FFFF),
        .ip_source         (32'hC0A8_0164),
        .ip_destination    (32'hC0A8_0101),
        .udp_ports         (32'h1F90_1F90)
    );

    // Frame buffers and a transmitter that frees a committed buffer after
    // send_cycles, unless the buffers are held. With blocked set both
    // buffers read as taken, as while replies go out.
    logic [31:0] buffer [2][512];
    logic [1:0]  queue_busy = '0;
    bit          hold = 1'b0;
    bit          blocked = 1'b0;
    int          send_cycles = 200;
    int          queue [$];
    longint      free_at [$];
    int          packets = 0;
    int          sent_buffer;

    assign buffer_busy = blocked ? 2'b11 : queue_busy;

    always @(posedge clk) begin
        if (buffer_write) buffer[buffer_address[9]][buffer_address[8:0]] = buffer_data;
        if (packet_rst) begin
            queue.delete();
            free_at.delete();
            queue_busy <= '0;
        end else begin
            if (frame_commit) begin
                packets = packets + 1;
                $fwrite(out_file, "P %0d %0d", cycle, frame_length);
                for (int word = 11; word < 11 + (int'(frame_length) - 42 + 3) / 4 && word < 512; word++)
                    $fwrite(out_file, " %08h", buffer[frame_buffer][word]);
                $fwrite(out_file, "\n");
                queue.push_back(int'(frame_buffer));
                free_at.push_back(cycle + send_cycles);
                queue_busy[frame_buffer] <= 1'b1;
            end
            if (!hold && queue.size() > 0 && free_at[0] <= cycle) begin
                sent_buffer = queue.pop_front();
                void'(free_at.pop_front());
                queue_busy[sent_buffer] <= 1'b0;
            end
        end
    end

    // Spectrum stream: packets of 32 points, then the end word
    logic [37:0] stream_queue [$];

    always @(posedge clk) begin
        if (stream_read) begin
            if (stream_queue.size() == 0) fail("stream read while empty");
            else                          stream_data <= stream_queue.pop_front();
        end
        stream_empty <= stream_queue.size() <= (stream_read ? 1 : 0);
    end

    task automatic queue_spectra(input int count);
        for (int number = 0; number < count; number++) begin
            stream_queue.push_back({2'd1, 1'(number % 2), 4'd3, 16'd7, 15'(32 * (number / 2))});
            stream_queue.push_back({2'd2, 9'd32, 11'd64, 16'd0});
            for (int point = 0; point < 32; point++)
                stream_queue.push_back({2'd0, 4'd0, 32'h3F80_0000 + 32'(1024 * number + point)});
        end
        stream_queue.push_back({2'd3, 36'd0});
    endtask

    task automatic send_fit(input logic [31:0] base);
        for (int word = 0; word < FIT_BITS / 32; word++) fit_words[32*word +: 32] = base + 32'(word);
        next_cycle();
        fit_toggle = !fit_toggle;
    endtask

    task automatic send_status(input logic [31:0] base);
        for (int word = 0; word < 6; word++) status_words[191 - 32*word -: 32] = base + 32'(word);
        next_cycle();
        status_toggle = !status_toggle;
    endtask

    task automatic second();
        next_cycle();
        second_pulse = 1'b1;
        next_cycle();
        second_pulse = 1'b0;
    endtask

    task automatic drain();
        int waited;
        blocked = 1'b0;
        hold    = 1'b0;
        waited  = 0;
        while ((queue_busy != 0 || stream_queue.size() != 0 || u_packetizer.state != 0) && waited < 100_000) begin
            next_cycle();
            waited++;
        end
        settle(400);
        if (waited >= 100_000) fail("packets did not drain");
    endtask

    task automatic mark(input string text, input int value);
        $fwrite(out_file, "M %0d %s %0d\n", cycle, text, value);
    endtask

    // ------------------------------------------------------------------------
    // Status packet and fit result waiting together
    // ------------------------------------------------------------------------
    // Spectra fill both buffers and are held; the second and the fit result
    // then arrive offset cycles apart, and the buffers are freed

    task automatic status_and_fit(input int offset);
        int packets_before;
        tx_control     = 2'b11;
        hold           = 1'b1;
        packets_before = packets;
        queue_spectra(6);
        while (packets < packets_before + 2) next_cycle();
        settle(50);
        mark("trial", offset);
        fork
            begin
                if (offset > 0) settle(offset);
                second();
            end
            begin
                if (offset < 0) settle(-offset);
                send_fit(32'h1000_0000 + 32'(offset + 100) * 32'h100);
            end
        join
        settle(20);
        mark("free", 0);
        hold = 1'b0;
        drain();
    endtask

    // ------------------------------------------------------------------------
    // Fit result arriving against the previous one
    // ------------------------------------------------------------------------
    // Result A waits while both buffers are taken; the buffers are freed,
    // and result B toggles offset cycles from that point

    task automatic fit_replace(input int offset);
        tx_control = 2'b01;
        blocked    = 1'b1;
        settle(10);
        mark("trial", offset);
        send_fit(32'hA000_0000 + 32'(offset + 100) * 32'h100);
        settle(20);
        fork
            begin
                if (offset < 0) settle(-offset);
                blocked = 1'b0;
            end
            begin
                if (offset > 0) settle(offset);
                send_fit(32'hB000_0000 + 32'(offset + 100) * 32'h100);
            end
        join
        drain();
    endtask

    // ------------------------------------------------------------------------
    // eth reset with a status packet and a fit result waiting
    // ------------------------------------------------------------------------

    task automatic reset_waiting();
        tx_control = 2'b11;
        blocked    = 1'b1;
        settle(10);
        send_status(32'h5000_0000);
        send_fit(32'hC000_0000);
        second();
        settle(20);
        mark("waiting", int'(u_packetizer.status_pending) * 2 + int'(u_packetizer.fit_pending));
        next_cycle();
        packet_rst = 1'b1;
        settle(10);
        packet_rst = 1'b0;
        blocked    = 1'b0;
        settle(2000);
        mark("after_reset", packets);
        tx_control = 2'b11;
        send_fit(32'hD000_0000);
        settle(2000);
        mark("next", packets);
    endtask

    // ========================================================================
    // Time base
    // ========================================================================

    logic        time_rst = 1'b1;
    logic        seconds_load;
    logic [31:0] seconds_value, seconds;
    logic [29:0] nanoseconds;
    logic        second_start, aligned, holdover, acquiring;
    logic [47:0] mac_source, mac_destination;
    logic [31:0] ip_source, ip_destination, udp_ports;
    logic [1:0]  eth_tx_control;

    ocm_eth_regs u_eth_regs (
        .*,
        .rst              (time_rst),
        .tx_control       (eth_tx_control),
        .time_seconds     (seconds),
        .time_nanoseconds (nanoseconds),
        .time_state       ({acquiring, holdover, aligned}),
        .frame_sent       (1'b0),
        .rx_frame         (1'b0),
        .rx_arp           (1'b0),
        .rx_icmp          (1'b0),
        .rx_drop          (8'd0)
    );

    ocm_eth_timebase #(.CYCLES_PER_SECOND(SECOND_CYCLES)) u_timebase (
        .*,
        .rst    (time_rst),
        .pps_in (1'b0)
    );

    // Rising edge that starts the next second, seen at the falling edge
    longint rollover_cycle = -1;

    always @(negedge clk) if (!time_rst && u_timebase.new_second) rollover_cycle = cycle + 1;

    task automatic write_time(input logic [31:0] value);
        logic refused;
        strobe_write(12'h008, value, refused);
    endtask

    task automatic wait_rollover();
        longint seen;
        seen = rollover_cycle;
        while (rollover_cycle == seen) next_cycle();
        settle(2);
    endtask

    // TIME_SEC written offset cycles from a rising edge that starts a second,
    // then the seconds after this rollover and the next one
    task automatic time_write_trial(input int offset);
        longint edge_cycle;
        logic [31:0] first, second_value;
        wait_rollover();
        edge_cycle = rollover_cycle + SECOND_CYCLES;
        while (cycle < edge_cycle + offset - 1) next_cycle();
        write_time(32'h1000 + 32'(offset + 100));
        while (cycle < edge_cycle + 2) next_cycle();
        first = seconds;
        wait_rollover();
        second_value = seconds;
        $fwrite(out_file, "T %0d %0d %0d %0d\n", offset, rollover_cycle - SECOND_CYCLES == edge_cycle, first,
                second_value);
    endtask

    task automatic time_writes();
        logic [31:0] held_before, held_after, later;
        time_rst = 1'b0;
        wait_rollover();
        for (int offset = -4; offset <= 3; offset++) time_write_trial(offset);

        // Two writes in one second, the later one wins
        wait_rollover();
        settle(1000);
        write_time(32'h0000_2000);
        settle(20_000);
        write_time(32'h0000_3000);
        held_before = seconds;
        wait_rollover();
        held_after = seconds;
        wait_rollover();
        later = seconds;
        $fwrite(out_file, "W %0d %0d %0d\n", held_before, held_after, later);
    endtask

    // ========================================================================
    // Lock flags
    // ========================================================================

    logic        ctl_rst = 1'b1;
    logic        ctl_write = 1'b0;
    logic        ctl_read = 1'b0;
    logic [11:0] ctl_address = '0;
    logic [31:0] ctl_write_data = '0;
    logic [31:0] ctl_read_data;
    logic        ctl_refused;
    logic        pll_a_locked = 1'b1;
    logic [3:0]  soft_reset;
    logic [15:0] lock_status;
    logic [3:0]  led;
    logic        irq_n;

    ocm_ctl_regs u_ctl_regs (
        .*,
        .rst                 (ctl_rst),
        .reg_write           (ctl_write),
        .reg_read            (ctl_read),
        .reg_address         (ctl_address),
        .reg_write_data      (ctl_write_data),
        .reg_read_data       (ctl_read_data),
        .reg_refused         (ctl_refused),
        .pll_b_locked        (1'b1),
        .domain_in_reset     (4'd0),
        .step_done_level     (1'b0),
        .sweep_dropped_pulse (1'b0),
        .capture_fault_pulse (1'b0)
    );

    task automatic read_lock(output logic [31:0] value);
        next_cycle();
        ctl_read    = 1'b1;
        ctl_address = 12'h002;
        next_cycle();
        ctl_read = 1'b0;
        value    = ctl_read_data;
    endtask

    // PLL A unlocked for length cycles, LOCK_CLEAR [8] written offset cycles
    // from the first unlocked cycle
    task automatic lock_trial(input int length, input int offset);
        logic [31:0] held_before, held_after;
        settle(4);
        ctl_write      = 1'b1;
        ctl_address    = 12'h003;
        ctl_write_data = 32'h300;
        next_cycle();
        ctl_write = 1'b0;
        settle(4);
        read_lock(held_before);
        fork
            begin
                if (offset < 0) settle(-offset);
                pll_a_locked = 1'b0;
                settle(length);
                pll_a_locked = 1'b1;
            end
            begin
                if (offset > 0) settle(offset);
                ctl_write      = 1'b1;
                ctl_address    = 12'h003;
                ctl_write_data = 32'h100;
                next_cycle();
                ctl_write = 1'b0;
            end
        join
        settle(4);
        read_lock(held_after);
        $fwrite(out_file, "L %0d %0d %0d %0d\n", length, offset, held_before[8], held_after[8]);
    endtask

    task automatic lock_clears();
        ctl_rst = 1'b0;
        settle(4);
        for (int offset = -2; offset <= 2; offset++) lock_trial(1, offset);
        for (int offset = 0; offset <= 12; offset += 3) lock_trial(10, offset);
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        open_output();

        settle(10);
        packet_rst = 1'b0;
        rst        = 1'b0;
        settle(10);

        case (test_name)
            "status_fit": for (int offset = -4; offset <= 4; offset++) status_and_fit(offset);
            "replace":    for (int offset = -8; offset <= 8; offset++) fit_replace(offset);
            "reset":      reset_waiting();
            "time":       time_writes();
            "lock":       lock_clears();
            default:      fail({"unknown test ", test_name});
        endcase

        $fclose(out_file);
        $display("tb: done test=%s errors=%0d cycles=%0d packets=%0d", test_name, errors, cycle, packets);
        $finish;
    end

    /* verilator lint_on PROCASSINIT */
    /* verilator lint_on BLKSEQ */

endmodule
