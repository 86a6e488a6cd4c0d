// ============================================================================
// tb_capture.sv  Capture testbench with the ADC board model
// ============================================================================

`timescale 1ps/1ps

module tb_capture;

    /* verilator lint_off ZERODLY */
    // Delays come from plusargs and may be zero.

    localparam longint US             = 1_000_000;
    localparam longint DSP_HALF_PS    = 4000;
    localparam longint WINDOW_PS      = 512 * 2 * DSP_HALF_PS;
    localparam int     STABLE_WINDOWS = 4;
    localparam int     LANES          = 9;
    localparam int     FRAME_LANE     = 8;

    // IDDRX2F and DELAYF model defaults, used for the expected eye
    localparam real    SETUP_PS       = 150.0;
    localparam real    HOLD_PS        = 150.0;
    localparam real    TAP_PS         = 25.0;
    localparam int     MIN_EYE_TAPS   = 36;
    localparam int     EDGE_OFFSET    = 22;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        dsp_clk    = 1'b0;
    logic        dsp_rst    = 1'b0;
    logic        adc_stop   = 1'b0;
    logic        adc_glitch = 1'b0;
    logic        adc_noise;
    logic        adc_dclk, adc_frame, adc_frame_pad;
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
        .glitch       (adc_glitch),
        .noise        (adc_noise),
        .dclk         (adc_dclk),
        .frame        (adc_frame),
        .data         (adc_data),
        .sample_index (sample_index)
    );

    ocm_capture dut (
        .adc_dclk         (adc_dclk),
        .adc_frame        (adc_frame_pad),
        .adc_data         (adc_data),
        .dsp_clk          (dsp_clk),
        .dsp_rst          (dsp_rst),
        .lane_trim        (lane_trim),
        .fifo_read        (fifo_read),
        .fifo_data        (fifo_data),
        .fifo_empty       (fifo_empty),
        .capture_ready    (capture_ready),
        .capture_training (capture_training),
        .capture_fault    (capture_fault),
        .epoch_count      (epoch_count),
        .fault_count      (fault_count),
        .clock_rate       (clock_rate),
        .frame_tap        (frame_tap),
        .word_offset      (word_offset)
    );

    always #(DSP_HALF_PS) dsp_clk = ~dsp_clk;

    // An edge at the start, so every asynchronous reset acts
    initial #1 dsp_rst = 1'b1;

    // Probes
    int          lane_tap [LANES];
    logic        write_overflow;
    logic [11:0] write_pointer, read_pointer;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
        always @* lane_tap[lane] = dut.u_io.gen_lane[lane].u_delay.tap;
    end

    // Frame lane noise closes the eye over +noise_low to +noise_high
    int noise_low  = -1;
    int noise_high = -1;

    assign adc_noise = noise_low >= 0 && lane_tap[FRAME_LANE] >= noise_low &&
                       lane_tap[FRAME_LANE] <= noise_high;

    // Frame lane inverted over +invert_low to +invert_high. The lane toggles
    // every bit, so inverting it is a shift of one bit, and the word changes
    // between two stable taps as it would across a transition narrower than
    // one tap.
    int invert_low  = -1;
    int invert_high = -1;

    function automatic bit inverted_at(input int tap);
        return invert_low >= 0 && tap >= invert_low && tap <= invert_high;
    endfunction

    assign adc_frame_pad = adc_frame ^ inverted_at(lane_tap[FRAME_LANE]);

    // With +noise_until_fault=1 the noise is lifted at the first capture
    // fault, so an eye that fails training is followed by a clean retrain
    int noise_until_fault = 0;

    always @(posedge dsp_clk) if (noise_until_fault != 0 && capture_fault) noise_low = -1;

    assign write_overflow = dut.u_fabric.write_overflow;
    assign write_pointer  = dut.u_fabric.u_fifo.write_binary;
    assign read_pointer   = dut.u_fabric.u_fifo.read_binary;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    string  event_kind     = "none";
    string  event_from     = "ready";
    int     words          = 8000;
    int     event_delay_us = 0;
    int     event_us       = 20;
    int     reset_cycles   = 12;
    int     pause          = 0;
    int     ready_limit_us = 400;
    int     slip_lane      = -1;
    int     tap_tolerance  = 1;
    int     limit_us       = 2000;
    int     value;
    string  plusarg;

    initial begin
        void'($value$plusargs("event=%s", event_kind));
        void'($value$plusargs("from=%s", event_from));
        void'($value$plusargs("words=%d", words));
        void'($value$plusargs("delay_us=%d", event_delay_us));
        void'($value$plusargs("length_us=%d", event_us));
        void'($value$plusargs("reset_cycles=%d", reset_cycles));
        void'($value$plusargs("pause=%d", pause));
        void'($value$plusargs("ready_limit_us=%d", ready_limit_us));
        void'($value$plusargs("limit_us=%d", limit_us));
        void'($value$plusargs("slip_lane=%d", slip_lane));
        void'($value$plusargs("tap_tolerance=%d", tap_tolerance));
        void'($value$plusargs("noise_low=%d", noise_low));
        void'($value$plusargs("noise_high=%d", noise_high));
        void'($value$plusargs("noise_until_fault=%d", noise_until_fault));
        void'($value$plusargs("invert_low=%d", invert_low));
        void'($value$plusargs("invert_high=%d", invert_high));
        for (int lane = 0; lane < 8; lane++) begin
            plusarg = $sformatf("trim%0d=%%d", lane);
            if ($value$plusargs(plusarg, value)) lane_trim[7*lane +: 7] = 7'(value);
        end
        if (event_kind != "none" && event_kind != "stop" && event_kind != "glitch" &&
            event_kind != "reset") begin
            $display("tb: error unknown event '%s'", event_kind);
            $finish;
        end
    end

    initial begin
        #(longint'(limit_us) * US);
        $display("tb: error time limit of %0d us reached", limit_us);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Sample lookup
    // ------------------------------------------------------------------------
    // The sample file holds distinct samples, so the first sample of a start
    // word names its place in the file.

    int lookup [65536];
    int file_samples;

    initial begin
        for (int code = 0; code < 65536; code++) lookup[code] = -1;
        wait (u_adc.loaded);
        file_samples = u_adc.samples;
        for (int line = 0; line < file_samples; line++) begin
            value = int'(u_adc.sample_at(longint'(line)));
            lookup[value] = (lookup[value] == -1) ? line : -2;
        end
    end

    // ------------------------------------------------------------------------
    // Reader
    // ------------------------------------------------------------------------
    // Reads whenever a word is present, like the filter, and pauses for
    // +pause cycles after a start word, as the filter does while it pads
    // the frame cut by the epoch start.

    logic read_valid = 1'b0;
    int   pause_left = 0;

    assign fifo_read = !fifo_empty && pause_left == 0;

    // Word checks
    longint epoch_position;
    bit     in_epoch        = 1'b0;
    bit     suspended       = 1'b0;
    bit     reset_first     = 1'b0;
    int     epoch_words     = 0;
    int     words_checked   = 0;
    int     words_unchecked = 0;
    int     mismatches      = 0;
    int     starts          = 0;
    int     lane_errors [8];
    int     offset_hits [8][5];
    int     fill            = 0;
    int     fill_max        = 0;

    initial for (int lane = 0; lane < 8; lane++) begin
        lane_errors[lane] = 0;
        for (int offset = 0; offset < 5; offset++) offset_hits[lane][offset] = 0;
    end

    function automatic logic [1:0] lane_bits(input logic [15:0] sample, input int lane);
        int base;
        base = (lane < 4) ? 7 - 2 * lane : 15 - 2 * (lane - 4);
        return sample[base -: 2];
    endfunction

    // Names the sample offset that a wrong lane carries, for the report. A
    // lane's bits repeat by chance in about one word of 16, so every offset
    // that matches is counted and the slip is the offset matched most.
    function automatic string lane_report(input logic [15:0] got0, input logic [15:0] got1,
                                          input longint position);
        string text;
        logic [15:0] near0, near1;
        int   offset_found;
        text = "";
        for (int lane = 0; lane < 8; lane++) begin
            if (lane_bits(got0, lane) != lane_bits(u_adc.sample_at(position), lane) ||
                lane_bits(got1, lane) != lane_bits(u_adc.sample_at(position + 1), lane)) begin
                offset_found = 99;
                for (int offset = -2; offset <= 2; offset++) begin
                    if (position + longint'(offset) >= 0) begin
                        near0 = u_adc.sample_at(position + longint'(offset));
                        near1 = u_adc.sample_at(position + longint'(offset) + 1);
                        if (lane_bits(got0, lane) == lane_bits(near0, lane) &&
                            lane_bits(got1, lane) == lane_bits(near1, lane)) begin
                            offset_hits[lane][offset + 2] = offset_hits[lane][offset + 2] + 1;
                            if (offset_found == 99) offset_found = offset;
                        end
                    end
                end
                if (offset_found == 99) text = {text, $sformatf(" D%0d(no match)", lane)};
                else text = {text, $sformatf(" D%0d(%0d samples)", lane, offset_found)};
            end
        end
        return text;
    endfunction

    function automatic int slip_offset(input int lane);
        int best;
        best = 99;
        for (int offset = -2; offset <= 2; offset++)
            if (offset_hits[lane][offset + 2] > 0 &&
                (best == 99 || offset_hits[lane][offset + 2] > offset_hits[lane][best + 2]))
                best = offset;
        return best;
    endfunction

    // A start word with a wrong lane has no exact match; the file line that
    // agrees in most lane bit pairs of both samples places it instead, so
    // the word checks can name the lane
    function automatic int nearest_line(input logic [15:0] got0, input logic [15:0] got1);
        int best_line, best_score, score;
        best_line  = -1;
        best_score = 11;
        for (int line = 0; line < file_samples; line++) begin
            score = 0;
            for (int lane = 0; lane < 8; lane++) begin
                if (lane_bits(got0, lane) == lane_bits(u_adc.sample_at(longint'(line)), lane))
                    score = score + 1;
                if (lane_bits(got1, lane) == lane_bits(u_adc.sample_at(longint'(line) + 1), lane))
                    score = score + 1;
            end
            if (score > best_score) begin
                best_score = score;
                best_line  = line;
            end
        end
        return best_line;
    endfunction

    task automatic check_word(input logic [32:0] word);
        logic [15:0] got0, got1, expected0, expected1;
        int    line;
        string text;
        got0 = word[15:0];
        got1 = word[31:16];

        if (word[32]) begin
            starts      = starts + 1;
            reset_first = 1'b0;
            suspended   = 1'b0;
            line        = lookup[got0];
            if (line < 0) line = nearest_line(got0, got1);
            if (line < 0) begin
                mismatches = mismatches + 1;
                in_epoch   = 1'b0;
                $display("tb: error start word %h at %0t ps matches no sample of the file",
                         word[31:0], $time);
                return;
            end
            in_epoch       = 1'b1;
            epoch_words    = 0;
            epoch_position = longint'(line);
            $display("tb: note epoch %0d starts at file line %0d, %0t ps, %0d samples behind the wire",
                     epoch_count, line, $time,
                     ((sample_index - line) % file_samples + file_samples) % file_samples);
        end else begin
            if (reset_first) begin
                mismatches  = mismatches + 1;
                reset_first = 1'b0;
                $display("tb: error first word read after the dsp reset has no start bit: %h",
                         word);
            end
            if (!in_epoch) begin
                mismatches = mismatches + 1;
                if (mismatches < 10)
                    $display("tb: error word %h at %0t ps has no start word before it", word, $time);
                return;
            end
        end

        if (suspended) begin
            words_unchecked = words_unchecked + 1;
            return;
        end

        expected0 = u_adc.sample_at(epoch_position);
        expected1 = u_adc.sample_at(epoch_position + 1);
        if (got0 != expected0 || got1 != expected1) begin
            mismatches = mismatches + 1;
            for (int lane = 0; lane < 8; lane++)
                if (lane_bits(got0, lane) != lane_bits(expected0, lane) ||
                    lane_bits(got1, lane) != lane_bits(expected1, lane))
                    lane_errors[lane] = lane_errors[lane] + 1;
            text = lane_report(got0, got1, epoch_position);
            if (mismatches <= 10 && slip_lane < 0)
                $display("tb: error epoch word %0d at %0t ps: got %h %h expected %h %h, lanes%s",
                         epoch_words, $time, got1, got0, expected1, expected0, text);
            else if (mismatches <= 3)
                $display("tb: note injected slip, epoch word %0d: got %h %h expected %h %h, lanes%s",
                         epoch_words, got1, got0, expected1, expected0, text);
        end
        epoch_position = epoch_position + 2;
        epoch_words    = epoch_words + 1;
        words_checked  = words_checked + 1;
    endtask

    always @(posedge dsp_clk or posedge dsp_rst) begin
        if (dsp_rst) begin
            read_valid <= 1'b0;
            pause_left <= 0;
        end else begin
            read_valid <= fifo_read;
            if (pause_left > 0) pause_left <= pause_left - 1;
            if (read_valid) begin
                check_word(fifo_data);
                if (fifo_data[32] && pause > 0) pause_left <= pause;
            end
            fill = int'(12'(write_pointer - read_pointer));
            if (fill > fill_max) fill_max = fill;
        end
    end

    // ------------------------------------------------------------------------
    // Status watch
    // ------------------------------------------------------------------------

    bit     fault_allowed     = 1'b0;
    bit     ready_previous    = 1'b0;
    bit     glitch_active     = 1'b0;
    bit     hold_ready_low    = 1'b0;
    longint stable_ps         = 0;
    longint event_ps          = -1;
    longint first_fault_ps    = -1;
    longint training_rise_ps  = -1;
    bit     training_previous = 1'b0;
    int     faults_seen       = 0;
    int     overflows         = 0;
    int     rate_low          = 4096;
    int     rate_high         = 0;

    always @(posedge dsp_clk) begin
        if (capture_fault) begin
            faults_seen = faults_seen + 1;
            if (!fault_allowed) begin
                $display("tb: error unexpected capture fault at %0t ps (fault count %0d)",
                         $time, fault_count);
            end else if (first_fault_ps < 0) begin
                first_fault_ps = $time;
            end
        end
        if (write_overflow) overflows = overflows + 1;
        if (dut.u_fabric.window_done && !dsp_rst) begin
            if (capture_ready && int'(clock_rate) < rate_low)        rate_low  = int'(clock_rate);
            if (!capture_training && int'(clock_rate) > rate_high)   rate_high = int'(clock_rate);
        end

        if (capture_ready && !ready_previous) begin
            if (glitch_active)
                $display("tb: error capture_ready rose at %0t ps while the clock glitched", $time);
            else if (hold_ready_low &&
                     $time < stable_ps + longint'(STABLE_WINDOWS) * WINDOW_PS)
                $display("tb: error capture_ready rose %0d ns after the clock became stable, before %0d monitor windows",
                         ($time - stable_ps) / 1000, STABLE_WINDOWS);
        end
        if (capture_ready && glitch_active && first_fault_ps >= 0 && $time > first_fault_ps)
            $display("tb: error capture_ready high at %0t ps after the fault, clock still glitching",
                     $time);
        ready_previous = capture_ready;

        if (capture_training && !training_previous) training_rise_ps = $time;
        training_previous = capture_training;
    end

    // The FIFO read side is reset with dsp, so a stale word never shows
    always @(posedge dsp_clk) begin
        if (dsp_rst && !fifo_empty)
            $display("tb: error fifo_empty low during the dsp reset at %0t ps", $time);
        if (dsp_rst && capture_ready)
            $display("tb: error capture_ready high during the dsp reset at %0t ps", $time);
    end

    // ------------------------------------------------------------------------
    // Supervisor checks
    // ------------------------------------------------------------------------
    // The supervisor decodes its status a cycle before it acts, which these
    // checks rely on. They judge its inputs independently and require:
    //   a capture fault exactly two cycles after every judged condition,
    //   no stale status at the start of training,
    //   a trained adc_clk side at the start of the flush,
    //   16 clean flush cycles, each judged before the capture runs.
    // A flush cycle is judged one cycle after it, so the flush must last at
    // least 17 cycles. Sampled at the falling edge, between register updates.
    localparam logic [2:0] SUPERVISOR_TRAINING = 3'd5;
    localparam logic [2:0] SUPERVISOR_FLUSHING = 3'd6;
    localparam logic [2:0] SUPERVISOR_RUNNING  = 3'd7;
    localparam int         TIMEOUT_CYCLES      = 1 << 18;
    localparam int         FLUSH_CYCLES        = 16;

    logic [2:0] supervisor_state;
    logic [2:0] supervisor_last    = '0;
    logic [3:0] supervisor_status;
    bit         judged;
    bit         fault_expected     = 1'b0;
    bit         fault_due          = 1'b0;
    int         capture_windows    = 0;
    int         training_cycles    = 0;
    int         flush_cycles       = 0;
    int         flush_judged       = 0;
    int         supervisor_errors  = 0;

    // Faults forced into the supervisor, for the tests of these checks
    string supervisor_fault = "none";

    initial begin
        void'($value$plusargs("supervisor_fault=%s", supervisor_fault));
        if (supervisor_fault == "fault_lost")
            force dut.u_fabric.u_supervisor.capture_fault = 1'b0;
        else if (supervisor_fault == "stale_trained")
            force dut.u_fabric.u_supervisor.training_done = 1'b1;
        else if (supervisor_fault != "none" && supervisor_fault != "flush_end")
            $display("tb: error unknown supervisor fault '%s'", supervisor_fault);
    end

    // The flush end taken from the step count directly, as if unregistered.
    // A forced expression keeps its first value in this simulator, so the
    // force is renewed with a constant every cycle.
    always @(negedge dsp_clk) begin
        if (supervisor_fault == "flush_end") begin
            if (dut.u_fabric.u_supervisor.state == SUPERVISOR_FLUSHING && dut.u_fabric.u_supervisor.step_done)
                force dut.u_fabric.u_supervisor.flush_done = 1'b1;
            else
                force dut.u_fabric.u_supervisor.flush_done = 1'b0;
        end
    end

    task automatic supervisor_error(input string text);
        supervisor_errors = supervisor_errors + 1;
        if (supervisor_errors <= 10)
            $display("tb: error supervisor at %0t ps: %s", $time, text);
    endtask

    always @(negedge dsp_clk) begin
        supervisor_state  = dut.u_fabric.u_supervisor.state;
        supervisor_status = dut.u_fabric.status_sync;

        if (dsp_rst) begin
            supervisor_last = '0;
            fault_expected  = 1'b0;
            fault_due       = 1'b0;
        end else begin
            // Entry into training and flush
            if (supervisor_state == SUPERVISOR_TRAINING && supervisor_last != SUPERVISOR_TRAINING) begin
                capture_windows = 0;
                training_cycles = 0;
                if (supervisor_status != '0 || dut.u_fabric.u_supervisor.training_done ||
                    dut.u_fabric.u_supervisor.fault_now)
                    supervisor_error($sformatf("training starts on stale status %b", supervisor_status));
            end
            if (supervisor_state == SUPERVISOR_FLUSHING && supervisor_last != SUPERVISOR_FLUSHING) begin
                flush_cycles = 0;
                flush_judged = 0;
                if (!dut.u_fabric.trained || dut.u_fabric.adc_rst)
                    supervisor_error("flush starts without a trained adc_clk side");
            end
            if (supervisor_state == SUPERVISOR_RUNNING && supervisor_last == SUPERVISOR_FLUSHING &&
                (flush_cycles < FLUSH_CYCLES + 1 || flush_judged != 0))
                supervisor_error($sformatf("capture runs after %0d flush cycles, %0d of them faulty",
                                           flush_cycles, flush_judged));

            // Reference judgement of this cycle
            judged = 1'b0;
            if (supervisor_state >= SUPERVISOR_TRAINING) begin
                if (dut.u_fabric.window_done) begin
                    if (capture_windows >= 2 && !dut.u_fabric.window_in_range) judged = 1'b1;
                    capture_windows = capture_windows + 1;
                end
                if (supervisor_state == SUPERVISOR_TRAINING)
                    judged = judged || supervisor_status[1] || training_cycles == TIMEOUT_CYCLES - 1;
                else
                    judged = judged || supervisor_status[2] || supervisor_status[3];
            end
            if (supervisor_state == SUPERVISOR_TRAINING) training_cycles = training_cycles + 1;
            if (supervisor_state == SUPERVISOR_FLUSHING) begin
                flush_cycles = flush_cycles + 1;
                if (judged && flush_cycles <= FLUSH_CYCLES) flush_judged = flush_judged + 1;
            end

            // Fault two cycles after the condition, once while one is in flight
            if (capture_fault != fault_due)
                supervisor_error($sformatf("capture_fault %b, the judged status calls for %b",
                                           capture_fault, fault_due));
            if (capture_fault && supervisor_state != '0)
                supervisor_error("capture fault outside the wait");
            fault_due      = fault_expected;
            fault_expected = judged && !fault_expected;
        end
        supervisor_last = supervisor_state;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int     expected_tap;
    int     centre_tap       = -1;
    int     frame_margin     = -1;
    int     centre_margin    = -1;
    int     ready_first_ns   = -1;
    int     ready_restart_ns = -1;
    int     fault_ns         = -1;
    int     tap_errors       = 0;
    int     epochs_before;
    int     faults_before;
    int     draw;

    // Frame lane at any tap, also beyond the DELAYF range. A stable tap
    // reads the word of its bit, so the word alternates from one eye to the
    // next and flips where the lane is inverted.
    function automatic bit stable_at(input int tap);
        real position;
        position = real'(u_adc.skew[FRAME_LANE] - u_adc.clock_delay) + TAP_PS * real'(tap);
        while (position < 0.0)             position = position + u_adc.half_ps;
        while (position >= u_adc.half_ps)  position = position - u_adc.half_ps;
        return position > HOLD_PS && position <= u_adc.half_ps - SETUP_PS &&
               !(noise_low >= 0 && tap >= noise_low && tap <= noise_high);
    endfunction

    function automatic int word_at(input int tap);
        real position;
        int  bit_index;
        position  = real'(u_adc.skew[FRAME_LANE] - u_adc.clock_delay) + TAP_PS * real'(tap);
        bit_index = 0;
        while (position < 0.0) begin
            position  = position + u_adc.half_ps;
            bit_index = bit_index - 1;
        end
        while (position >= u_adc.half_ps) begin
            position  = position - u_adc.half_ps;
            bit_index = bit_index + 1;
        end
        return (bit_index + int'(inverted_at(tap < 0 ? 0 : (tap > 127 ? 127 : tap)))) & 1;
    endfunction

    // Tap chosen by training, or -1 when training must fail. With
    // edge_rule clear, a cut run is centred as in release 1.0.
    function automatic int trained_tap(input bit edge_rule);
        int  word, run_word;
        int  run_start, run_length, best_start, best_length, whole_start, whole_length;
        bit  stable;
        run_start    = 0;
        run_length   = 0;
        run_word     = 0;
        best_start   = 0;
        best_length  = 0;
        whole_start  = 0;
        whole_length = 0;
        for (int tap = 0; tap < 128; tap++) begin
            word   = word_at(tap);
            stable = stable_at(tap);

            // Whole eyes end before tap 127 and start after tap 0
            if (run_length > 0 && (!stable || word != run_word) && run_start > 0 &&
                run_length > whole_length) begin
                whole_start  = run_start;
                whole_length = run_length;
            end

            if (!stable) begin
                run_length = 0;
            end else if (run_length == 0 || word != run_word) begin
                run_start  = tap;
                run_length = 1;
                run_word   = word;
            end else begin
                run_length = run_length + 1;
            end
            if (run_length > best_length) begin
                best_length = run_length;
                best_start  = run_start;
            end
        end

        if (whole_length >= MIN_EYE_TAPS) return whole_start + (whole_length - 1) / 2;
        if (best_length < MIN_EYE_TAPS)   return -1;
        if (edge_rule && whole_length == 0 && (best_length - 1) / 2 < EDGE_OFFSET) begin
            if (best_start == 0 && best_length < 128) return best_length - 1 - EDGE_OFFSET;
            if (best_start > 0 && best_start + best_length == 128) return best_start + EDGE_OFFSET;
        end
        return best_start + (best_length - 1) / 2;
    endfunction

    // Stable taps of the same word on the nearer side of a tap, counted
    // past the ends of the DELAYF range into the eye the scan could not see
    function automatic int eye_margin(input int tap);
        int below, above;
        if (tap < 0 || !stable_at(tap)) return -1;
        below = 0;
        while (below < 200 && stable_at(tap - below - 1) && word_at(tap - below - 1) == word_at(tap))
            below = below + 1;
        above = 0;
        while (above < 200 && stable_at(tap + above + 1) && word_at(tap + above + 1) == word_at(tap))
            above = above + 1;
        return below < above ? below : above;
    endfunction

    task automatic wait_ready(output int elapsed_ns);
        longint limit_ps;
        limit_ps = stable_ps + longint'(ready_limit_us) * US;
        while (!capture_ready && $time < limit_ps) @(posedge dsp_clk);
        if (!capture_ready) begin
            $display("tb: error capture_ready not raised within %0d us of a stable clock (training %b, faults %0d, monitor windows read up to %0d)",
                     ready_limit_us, capture_training, fault_count, rate_high);
            finish_run();
        end
        elapsed_ns = int'(($time - stable_ps) / 1000);
        $display("tb: note capture_ready %0d ns after a stable clock (wait %0d ns, sequence and training %0d ns), epoch %0d, frame tap %0d, word offset %0d, clock rate %0d",
                 elapsed_ns, (training_rise_ps - stable_ps) / 1000, ($time - training_rise_ps) / 1000,
                 epoch_count, frame_tap, word_offset, clock_rate);
        fault_allowed  = 1'b0;
        hold_ready_low = 1'b0;
    endtask

    task automatic check_taps();
        int wanted;
        expected_tap  = trained_tap(1'b1);
        centre_tap    = trained_tap(1'b0);
        frame_margin  = eye_margin(int'(frame_tap));
        centre_margin = eye_margin(centre_tap);
        $display("tb: note frame tap %0d with %0d taps to the nearer eye edge, centre rule tap %0d with %0d",
                 frame_tap, frame_margin, centre_tap, centre_margin);
        if (expected_tap < 0) begin
            tap_errors = tap_errors + 1;
            $display("tb: error trained on frame tap %0d, but no eye of %0d taps is open", frame_tap, MIN_EYE_TAPS);
        end else if (int'(frame_tap) > expected_tap + tap_tolerance || int'(frame_tap) + tap_tolerance < expected_tap) begin
            tap_errors = tap_errors + 1;
            $display("tb: error frame tap %0d, training on a %0d ps frame lane skew picks tap %0d",
                     frame_tap, u_adc.skew[FRAME_LANE], expected_tap);
        end
        if (lane_tap[FRAME_LANE] != int'(frame_tap)) begin
            tap_errors = tap_errors + 1;
            $display("tb: error frame lane DELAYF at tap %0d, reported tap %0d",
                     lane_tap[FRAME_LANE], frame_tap);
        end
        for (int lane = 0; lane < 8; lane++) begin
            wanted = int'(frame_tap) + int'($signed(lane_trim[7*lane +: 7]));
            if (wanted < 0)   wanted = 0;
            if (wanted > 127) wanted = 127;
            if (lane_tap[lane] != wanted) begin
                tap_errors = tap_errors + 1;
                $display("tb: error lane D%0d DELAYF at tap %0d, frame tap %0d with trim %0d gives %0d",
                         lane, lane_tap[lane], frame_tap, $signed(lane_trim[7*lane +: 7]), wanted);
            end
        end
    endtask

    task automatic wait_words(input int count);
        int target;
        target = words_checked + count;
        while (words_checked < target) @(posedge dsp_clk);
    endtask

    task automatic finish_run();
        int lane_total;
        int lane_mask;
        longint quiet_ps;

        // The gearbox model must see the frame lane move, or its setup and
        // hold window never produces an unstable bit and training proves
        // nothing
        quiet_ps = $time - dut.u_io.gen_lane[FRAME_LANE].u_gearbox.d_change_time;
        if (!adc_stop && quiet_ps > 10_000)
            $display("tb: error IDDRX2F model of the frame lane last saw D change %0d ps ago; its setup and hold window is inactive in this simulator",
                     quiet_ps);

        lane_total = 0;
        lane_mask  = 0;
        for (int lane = 0; lane < 8; lane++) begin
            lane_total = lane_total + lane_errors[lane];
            if (lane_errors[lane] != 0) lane_mask = lane_mask | (1 << lane);
        end
        if (starts != int'(epoch_count))
            $display("tb: error %0d start words read, epoch count %0d", starts, epoch_count);
        if (overflows != 0)
            $display("tb: error FIFO write overflow seen in %0d cycles", overflows);
        $display("tb: done words=%0d unchecked=%0d mismatches=%0d lane_errors=%0d lane_mask=%0d slip_offset=%0d rate_low=%0d rate_high=%0d starts=%0d epochs=%0d faults=%0d fault_count=%0d ready_first_ns=%0d ready_restart_ns=%0d fault_ns=%0d frame_tap=%0d expected_tap=%0d centre_tap=%0d frame_margin=%0d centre_margin=%0d word_offset=%0d tap_errors=%0d clock_rate=%0d fill_max=%0d overflows=%0d",
                 words_checked, words_unchecked, mismatches, lane_total, lane_mask,
                 slip_lane >= 0 ? slip_offset(slip_lane) : 0, rate_low, rate_high, starts, epoch_count,
                 faults_seen, fault_count, ready_first_ns, ready_restart_ns, fault_ns, frame_tap,
                 expected_tap, centre_tap, frame_margin, centre_margin, word_offset, tap_errors, clock_rate, fill_max, overflows);
        $finish;
    endtask

    task automatic run_event();
        epochs_before  = int'(epoch_count);
        faults_before  = int'(fault_count);
        first_fault_ps = -1;
        fault_allowed  = 1'b1;
        event_ps       = $time;

        if (event_kind == "stop") begin
            adc_stop = 1'b1;
            #(longint'(event_us) * US);
            adc_stop = 1'b0;
            stable_ps      = $time;
            hold_ready_low = 1'b1;
        end else if (event_kind == "glitch") begin
            suspended     = 1'b1;
            glitch_active = 1'b1;
            adc_glitch    = 1'b1;
            #(longint'(event_us) * US);
            adc_glitch    = 1'b0;
            glitch_active = 1'b0;
            stable_ps      = $time;
            hold_ready_low = 1'b1;
        end else begin
            // Asserted at a random point of the cycle, released after an edge
            draw = int'($urandom % 8000);
            #(draw + 1);
            dsp_rst = 1'b1;
            in_epoch    = 1'b0;
            starts      = 0;
            reset_first = 1'b1;
            repeat (reset_cycles) @(posedge dsp_clk);
            #(DSP_HALF_PS);
            dsp_rst = 1'b0;
            stable_ps = $time;
            if (epoch_count != 0 || fault_count != 0)
                $display("tb: error epoch count %0d and fault count %0d after the dsp reset",
                         epoch_count, fault_count);
        end

        if (event_kind != "reset") begin
            if (first_fault_ps < 0) begin
                $display("tb: error no capture fault during the %0d us %s", event_us, event_kind);
            end else begin
                fault_ns = int'((first_fault_ps - event_ps) / 1000);
                $display("tb: note capture fault %0d ns after the %s began", fault_ns, event_kind);
            end
        end
    endtask

    initial begin
        wait (u_adc.loaded);
        #(100_000);
        @(negedge dsp_clk);
        dsp_rst   = 1'b0;
        stable_ps = $time;
        hold_ready_low = 1'b1;
        fault_allowed  = (noise_until_fault != 0);

        if (event_kind != "none" && event_from == "training") begin
            wait (capture_training);
            #(longint'(event_delay_us) * US);
            if (capture_ready) $display("tb: error training ended before the event");
            run_event();
        end

        wait_ready(ready_first_ns);
        check_taps();
        wait_words(words);

        if (event_kind != "none" && event_from == "ready") begin
            run_event();
            wait_ready(ready_restart_ns);
            check_taps();
            if (int'(epoch_count) != (event_kind == "reset" ? 1 : epochs_before + 1))
                $display("tb: error epoch count %0d after the %s, was %0d",
                         epoch_count, event_kind, epochs_before);
            if (event_kind != "reset" && int'(fault_count) <= faults_before)
                $display("tb: error fault count %0d did not advance from %0d", fault_count,
                         faults_before);
            wait_words(words);
        end
        finish_run();
    end

    /* verilator lint_on ZERODLY */

endmodule
