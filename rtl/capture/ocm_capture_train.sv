// ============================================================================
// ocm_capture_train.sv  DELAYF eye scan and word offset search
// ============================================================================

module ocm_capture_train (
    input  logic        adc_clk,
    input  logic        adc_rst,

    // Frame lane word, first bit in [3]
    input  logic [3:0]  frame_word,

    // Data lane trims, lane i at [7i+6:7i], signed taps
    input  logic [55:0] lane_trim,

    // DELAYF control, data lanes 0 to 7 and the frame lane as 8
    output logic [8:0]  delay_load_n,
    output logic [8:0]  delay_move,
    output logic [8:0]  delay_direction,

    // Result
    output logic        trained,
    output logic        train_failed,
    output logic [6:0]  frame_tap,
    output logic [1:0]  word_offset
);

    // A tap is stable when the frame word holds 1010 or 0101 for all 128
    // observed cycles. The scan of 128 taps takes about 20,000 cycles
    // (165 us). A run under 36 taps fails the training. A 1.10 ns eye holds
    // at least 36 taps at the largest step of 30 ps, so a good eye passes.
    localparam int LANES          = 9;
    localparam int FRAME_LANE     = 8;
    localparam int LOAD_CYCLES    = 4;
    localparam int SETTLE_CYCLES  = 16;
    localparam int OBSERVE_CYCLES = 128;
    localparam int VERIFY_CYCLES  = 64;
    localparam int MIN_EYE_TAPS   = 36;

    // A scan without a whole run comes from an eye of at least 43.9 taps,
    // because an eye of 1.10 ns or more that holds fewer taps leaves a whole
    // eye in the scan at any step from 20 to 30 ps. The longest run is then
    // sampled 22 taps, half that eye, from the edge the scan saw, unless its
    // own centre lies further in.
    localparam int EDGE_OFFSET_TAPS = 22;

    typedef enum logic [3:0] {
        LOAD,
        SETTLE,
        OBSERVE,
        RECORD,
        COMPARE,
        CHOOSE,
        CENTRE,
        MIDPOINT,
        TRIM,
        PLACE,
        ALIGN_SETTLE,
        ALIGN_SEARCH,
        VERIFY,
        DONE,
        FAILED
    } state_t;

    // ------------------------------------------------------------------------
    // Tap servo
    // ------------------------------------------------------------------------
    // Every lane with a tap off its target gets one MOVE pulse per three
    // cycles. DIRECTION settles a cycle before MOVE rises and holds a cycle
    // after it falls, so either MOVE edge may take it.
    logic [6:0] tap_current [LANES];
    logic [6:0] tap_target  [LANES];
    logic [1:0] servo_phase;
    logic [8:0] servo_pending;
    logic [8:0] lanes_off;
    logic       lanes_settled;
    logic       servo_idle;
    logic       servo_load;

    // The settled flag is pipelined in two stages for timing. It lags a
    // target change by two cycles, which the 16-cycle settle count absorbs,
    // and a stale clear flag only costs one empty servo step.
    always_ff @(posedge adc_clk or posedge adc_rst) begin
        if (adc_rst) begin
            lanes_off     <= '1;
            lanes_settled <= 1'b0;
        end else begin
            for (int lane = 0; lane < LANES; lane++)
                lanes_off[lane] <= (tap_current[lane] != tap_target[lane]);
            lanes_settled <= (lanes_off == '0);
        end
    end

    assign servo_idle = lanes_settled && (servo_phase == 2'd0);

    always_ff @(posedge adc_clk or posedge adc_rst) begin
        if (adc_rst) begin
            servo_phase     <= '0;
            servo_pending   <= '0;
            delay_move      <= '0;
            delay_direction <= '0;
            for (int lane = 0; lane < LANES; lane++) tap_current[lane] <= '0;
        end else if (servo_load) begin
            servo_phase <= '0;
            delay_move  <= '0;
            for (int lane = 0; lane < LANES; lane++) tap_current[lane] <= '0;
        end else begin
            case (servo_phase)
                2'd0: begin
                    for (int lane = 0; lane < LANES; lane++) begin
                        servo_pending[lane]   <= (tap_current[lane] != tap_target[lane]);
                        delay_direction[lane] <= (tap_target[lane] < tap_current[lane]);
                    end
                    if (!servo_idle) servo_phase <= 2'd1;
                end
                2'd1: begin
                    delay_move  <= servo_pending;
                    servo_phase <= 2'd2;
                end
                default: begin
                    delay_move  <= '0;
                    servo_phase <= 2'd0;
                    for (int lane = 0; lane < LANES; lane++)
                        if (servo_pending[lane])
                            tap_current[lane] <= delay_direction[lane] ? tap_current[lane] - 1'b1
                                                                       : tap_current[lane] + 1'b1;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Frame lane checks
    // ------------------------------------------------------------------------
    logic [3:0] frame_previous;
    logic [7:0] frame_pair;
    logic       frame_toggling;
    logic       frame_steady;
    logic [2:0] match_offset;

    always_ff @(posedge adc_clk) frame_previous <= frame_word;

    assign frame_pair     = {frame_previous, frame_word};
    assign frame_toggling = (frame_word == 4'b1010) || (frame_word == 4'b0101);
    assign frame_steady   = frame_toggling && (frame_word == frame_previous);

    // Smallest offset that reads 1010; 4 when none does
    always_comb begin
        match_offset = 3'd4;
        for (int offset = 3; offset >= 0; offset--)
            if (frame_pair[offset +: 4] == 4'b1010) match_offset = 3'(offset);
    end

    // ------------------------------------------------------------------------
    // Scan sequence
    // ------------------------------------------------------------------------
    state_t     state;
    logic [7:0] cycle_count;
    logic       unstable;
    logic       tap_word;
    logic       word_changed;
    logic [6:0] scan_tap;
    logic [6:0] run_start;
    logic [7:0] run_length;
    logic       run_word;
    logic       run_cut;
    logic [6:0] ended_start;
    logic [7:0] ended_length;
    logic       ended_whole;
    logic [6:0] best_start;
    logic [7:0] best_length;
    logic [6:0] whole_start;
    logic [7:0] whole_length;
    logic [6:0] half_width;
    logic       edge_rule;
    logic       from_start;
    logic       from_end;
    logic [6:0] centre;
    logic [8:0] trim_sum [8];

    // Trimmed data lane taps, clamped to 0 to 127
    function automatic logic [8:0] trim_tap(input logic [6:0] base, input logic [6:0] trim);
        return 9'($signed({2'b00, base}) + $signed({{2{trim[6]}}, trim}));
    endfunction

    function automatic logic [6:0] clamp_tap(input logic [8:0] sum);
        if (sum[8]) return 7'd0;
        if (sum[7]) return 7'd127;
        return sum[6:0];
    endfunction

    // The edge rule needs a scan without any whole run, because a whole run
    // under 36 taps shows an eye narrow enough to fit the scan
    assign edge_rule = (whole_length == '0) && (best_length < 8'(2 * EDGE_OFFSET_TAPS + 1));

    // A stable tap whose word differs from the run's starts a new run,
    // because the eyes on both sides of a transition narrower than one tap
    // would otherwise merge
    assign word_changed = (tap_word != run_word);

    always_ff @(posedge adc_clk or posedge adc_rst) begin
        if (adc_rst) begin
            state        <= LOAD;
            cycle_count  <= '0;
            unstable     <= 1'b0;
            scan_tap     <= '0;
            run_start    <= '0;
            run_length   <= '0;
            tap_word     <= 1'b0;
            run_word     <= 1'b0;
            run_cut      <= 1'b0;
            ended_start  <= '0;
            ended_length <= '0;
            ended_whole  <= 1'b0;
            best_start   <= '0;
            best_length  <= '0;
            whole_start  <= '0;
            whole_length <= '0;
            half_width   <= '0;
            from_start   <= 1'b0;
            from_end     <= 1'b0;
            centre       <= '0;
            delay_load_n <= '0;
            servo_load   <= 1'b1;
            trained      <= 1'b0;
            train_failed <= 1'b0;
            frame_tap    <= '0;
            word_offset  <= '0;
            for (int lane = 0; lane < LANES; lane++) tap_target[lane] <= '0;
            for (int lane = 0; lane < 8; lane++) trim_sum[lane] <= '0;
        end else begin
            cycle_count <= cycle_count + 1'b1;

            case (state)
                // DEL_VALUE is 0, so LOADN puts every lane on tap 0
                LOAD: begin
                    delay_load_n <= '0;
                    servo_load   <= 1'b1;
                    if (cycle_count == 8'(LOAD_CYCLES - 1)) begin
                        delay_load_n <= '1;
                        servo_load   <= 1'b0;
                        cycle_count  <= '0;
                        state        <= SETTLE;
                    end
                end

                SETTLE: begin
                    if (!servo_idle) begin
                        cycle_count <= '0;
                    end else if (cycle_count == 8'(SETTLE_CYCLES - 1)) begin
                        cycle_count <= '0;
                        unstable    <= 1'b0;
                        state       <= OBSERVE;
                    end
                end

                OBSERVE: begin
                    if (!frame_steady) unstable <= 1'b1;
                    tap_word <= frame_word[3];
                    if (cycle_count == 8'(OBSERVE_CYCLES - 1)) state <= RECORD;
                end

                // A run that began at tap 0, or is still open after tap 127,
                // was cut by the scan. Only a run that ends here is whole.
                RECORD: begin
                    ended_start  <= run_start;
                    ended_length <= run_length;
                    ended_whole  <= !run_cut && (unstable || word_changed) && (run_length != '0);
                    if (unstable) begin
                        run_length <= '0;
                    end else begin
                        if (run_length == '0 || word_changed) begin
                            run_start <= scan_tap;
                            run_cut   <= (scan_tap == '0);
                        end
                        run_length <= word_changed ? 8'd1 : run_length + 1'b1;
                        run_word   <= tap_word;
                    end
                    state <= COMPARE;
                end

                COMPARE: begin
                    if (run_length > best_length) begin
                        best_start  <= run_start;
                        best_length <= run_length;
                    end
                    if (ended_whole && ended_length > whole_length) begin
                        whole_start  <= ended_start;
                        whole_length <= ended_length;
                    end
                    cycle_count <= '0;
                    if (scan_tap == 7'd127) begin
                        state <= CHOOSE;
                    end else begin
                        scan_tap               <= scan_tap + 1'b1;
                        tap_target[FRAME_LANE] <= scan_tap + 1'b1;
                        state                  <= SETTLE;
                    end
                end

                // Longest whole eye if it passes, else the longest run
                CHOOSE: begin
                    if (whole_length >= 8'(MIN_EYE_TAPS)) begin
                        best_start  <= whole_start;
                        best_length <= whole_length;
                    end
                    state <= CENTRE;
                end

                // Sample point and lane taps, pipelined for timing
                CENTRE: begin
                    if (best_length < 8'(MIN_EYE_TAPS)) begin
                        state <= FAILED;
                    end else begin
                        half_width <= 7'((best_length - 1'b1) >> 1);
                        from_start <= edge_rule && (8'(best_start) + best_length == 8'd128);
                        from_end   <= edge_rule && (best_start == '0);
                        state      <= MIDPOINT;
                    end
                end

                // Edge rule or run centre
                MIDPOINT: begin
                    if (from_start)
                        centre <= best_start + 7'(EDGE_OFFSET_TAPS);
                    else if (from_end)
                        centre <= 7'(best_length - 8'(EDGE_OFFSET_TAPS + 1));
                    else
                        centre <= best_start + half_width;
                    state <= TRIM;
                end

                TRIM: begin
                    for (int lane = 0; lane < 8; lane++)
                        trim_sum[lane] <= trim_tap(centre, lane_trim[7*lane +: 7]);
                    state <= PLACE;
                end

                PLACE: begin
                    frame_tap              <= centre;
                    tap_target[FRAME_LANE] <= centre;
                    for (int lane = 0; lane < 8; lane++)
                        tap_target[lane] <= clamp_tap(trim_sum[lane]);
                    cycle_count <= '0;
                    state       <= ALIGN_SETTLE;
                end

                ALIGN_SETTLE: begin
                    if (!servo_idle) begin
                        cycle_count <= '0;
                    end else if (cycle_count == 8'(SETTLE_CYCLES - 1)) begin
                        state <= ALIGN_SEARCH;
                    end
                end

                ALIGN_SEARCH: begin
                    cycle_count <= '0;
                    if (match_offset[2]) begin
                        state <= FAILED;
                    end else begin
                        word_offset <= match_offset[1:0];
                        state       <= VERIFY;
                    end
                end

                VERIFY: begin
                    if (frame_pair[3'(word_offset) +: 4] != 4'b1010) state <= FAILED;
                    else if (cycle_count == 8'(VERIFY_CYCLES - 1)) state <= DONE;
                end

                DONE: begin
                    trained <= 1'b1;
                end

                default: begin
                    train_failed <= 1'b1;
                end
            endcase
        end
    end

endmodule
