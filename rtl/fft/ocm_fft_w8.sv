// ============================================================================
// ocm_fft_w8.sv  Constant W8 and -j rotations for both lanes
// ============================================================================

module ocm_fft_w8 #(
    parameter int SHIFT = 7,
    parameter bit FULL  = 1'b1
) (
    input  logic               clk,
    input  logic               rst,

    // Input stream
    input  logic               in_valid,
    input  logic               in_first,
    input  logic               in_last,
    input  logic [13:0]        in_tag,
    input  logic               in_ovf,
    input  logic signed [17:0] in_a_re,
    input  logic signed [17:0] in_a_im,
    input  logic signed [17:0] in_b_re,
    input  logic signed [17:0] in_b_im,

    // Output stream
    output logic               out_valid,
    output logic               out_first,
    output logic               out_last,
    output logic [13:0]        out_tag,
    output logic               out_ovf,
    output logic signed [17:0] out_a_re,
    output logic signed [17:0] out_a_im,
    output logic signed [17:0] out_b_re,
    output logic signed [17:0] out_b_im
);

    // FULL applies W8^r to the difference half of a radix-2^3 block (bit
    // SHIFT+2 set, r in bits SHIFT+1:SHIFT). Otherwise only -j is applied,
    // where both bits are set. Both kinds register the pair on arrival and
    // turn it in the next cycle. FULL then keeps it in a delay memory while
    // the constant product is formed.
    localparam int STAGES = FULL ? 7 : 2;

    localparam logic [1:0] PASS  = 2'd0;
    localparam logic [1:0] EIGHT = 2'd1;
    localparam logic [1:0] TURN  = 2'd2;

    // Only -131072 overflows when negated, and it saturates to 131071. The
    // caller passes a flag compared on the operand a cycle earlier, so no
    // comparison follows the negation.
    function automatic logic signed [17:0] negate(input logic signed [17:0] value, input logic minimum);
        return minimum ? 18'sd131071 : -value;
    endfunction

    // ------------------------------------------------------------------------
    // Position and tag
    // ------------------------------------------------------------------------

    // The mode of the next position is prepared a pair ahead, so that only
    // in_first stands before the mode register.
    function automatic logic [1:0] mode_at(input logic [9:0] where);
        if (FULL) return where[SHIFT+2] ? where[SHIFT +: 2] : PASS;
        else      return (where[SHIFT +: 2] == 2'b11) ? TURN : PASS;
    endfunction

    logic [9:0]  position_next;
    logic [9:0]  position_after;
    logic [1:0]  mode_next;
    logic [13:0] tag_hold;
    logic [1:0]  mode;

    assign position_after = in_first ? 10'd1 : position_next + 10'd1;
    assign mode           = in_first ? PASS : mode_next;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            position_next <= '0;
            mode_next     <= PASS;
            tag_hold      <= '0;
        end else if (in_valid) begin
            position_next <= position_after;
            mode_next     <= mode_at(position_after);
            if (in_first) tag_hold <= in_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Arrival register and -j turn
    // ------------------------------------------------------------------------

    // The pair is registered before the turn also without FULL. Comparing
    // for -131072 in the same cycle as the frame overflow flag missed
    // 167 MHz out of context, with the two placed 32 rows apart.
    logic [1:0]  mode_1;
    logic [71:0] pair_1;
    logic [2:0]  control_1;
    logic [1:0]  minimum_1;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            mode_1    <= mode;
            pair_1    <= {in_b_im, in_b_re, in_a_im, in_a_re};
            control_1 <= {in_ovf, in_last, in_first};
            minimum_1 <= {in_b_re == -18'sd131072, in_a_re == -18'sd131072};
        end
    end

    logic        turn_1;
    logic        turn_event_1;
    logic [71:0] pass_1;

    assign turn_1       = mode_1 == TURN;
    assign turn_event_1 = turn_1 && (|minimum_1);
    assign pass_1       = turn_1 ? {negate(pair_1[53:36], minimum_1[1]), pair_1[71:54],
                                    negate(pair_1[17:0], minimum_1[0]), pair_1[35:18]}
                                 : pair_1;

    // ------------------------------------------------------------------------
    // W8 rotation
    // ------------------------------------------------------------------------

    // Pair, mode and markers in the cycle before the output register
    logic        valid_last;
    logic [2:0]  control_last;
    logic        eight_last;
    logic        turn_event_last;
    logic [71:0] pass_last;
    logic [71:0] result;
    logic        product_event;

    if (FULL) begin : g_full
        logic valid [STAGES-2];

        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                for (int k = 0; k < STAGES - 2; k++) valid[k] <= 1'b0;
            end else begin
                valid[0] <= in_valid;
                for (int k = 1; k < STAGES - 2; k++) valid[k] <= valid[k-1];
            end
        end

        // re + im and im - re
        logic signed [18:0] sum_1        [2];
        logic signed [18:0] difference_1 [2];
        logic signed [17:0] lane_re      [2];
        logic signed [17:0] lane_im      [2];

        assign lane_re[0] = in_a_re;
        assign lane_im[0] = in_a_im;
        assign lane_re[1] = in_b_re;
        assign lane_im[1] = in_b_im;

        always_ff @(posedge clk) begin
            if (in_valid) begin
                for (int lane = 0; lane < 2; lane++) begin
                    sum_1[lane]        <= 19'(lane_re[lane]) + 19'(lane_im[lane]);
                    difference_1[lane] <= 19'(lane_im[lane]) - 19'(lane_re[lane]);
                end
            end
        end

        // Turned pair into the delay memory
        ocm_fft_pipe #(
            .WIDTH           (77),
            .STAGES          (STAGES - 2),
            .OUTPUT_REGISTER (1'b0)
        ) u_pass_delay (
            .clk       (clk),
            .rst       (rst),
            .in_valid  (valid[0]),
            .in_data   ({control_1, mode_1[0], turn_event_1, pass_1}),
            .out_valid (valid_last),
            .out_data  ({control_last, eight_last, turn_event_last, pass_last})
        );

        // Multiplicands, (sum, difference) for W8^1 and (difference, -sum) for W8^3
        logic signed [19:0] operand_2 [4];

        always_ff @(posedge clk) begin
            if (valid[0]) begin
                for (int lane = 0; lane < 2; lane++) begin
                    operand_2[2*lane]     <= (mode_1 == EIGHT) ? 20'(sum_1[lane]) : 20'(difference_1[lane]);
                    operand_2[2*lane + 1] <= (mode_1 == EIGHT) ? 20'(difference_1[lane]) : -20'(sum_1[lane]);
                end
            end
        end

        // round(92682 v / 2^17) is computed as floor((46341 v + 2^15) / 2^16)
        // with 46341 = 5 (9 * 1024 + 1) + 256, in four stages.
        logic signed [18:0] product_6 [4];

        for (genvar i = 0; i < 4; i++) begin : g_product
            logic signed [19:0] operand_3;
            logic signed [21:0] five_3;         // 5 v
            logic signed [24:0] nine_4;         // 45 v
            logic signed [19:0] rest_high_4;    // (261 v) >> 8
            logic signed [24:0] scaled_5;       // (46341 v) >> 10
            logic signed [19:0] five_high;
            logic signed [21:0] nine_high;
            logic signed [19:0] rest_high;
            logic signed [24:0] scaled;

            assign five_high = operand_2[i] + (operand_2[i] >>> 2);

            always_ff @(posedge clk) begin
                if (valid[1]) begin
                    operand_3 <= operand_2[i];
                    five_3    <= {five_high, operand_2[i][1:0]};
                end
            end

            assign nine_high = five_3 + (five_3 >>> 3);
            assign rest_high = operand_3 + 20'(five_3 >>> 8);

            always_ff @(posedge clk) begin
                if (valid[2]) begin
                    nine_4      <= {nine_high, five_3[2:0]};
                    rest_high_4 <= rest_high;
                end
            end

            assign scaled = nine_4 + 25'(rest_high_4 >>> 2);

            always_ff @(posedge clk) begin
                if (valid[3]) scaled_5 <= scaled;
                if (valid[4]) product_6[i] <= 19'(scaled_5 >>> 6) + 19'(scaled_5[5]);
            end
        end

        // A negative overflow clears the low bits through the synchronous
        // reset of the output register.
        logic [3:0] product_overflow;

        for (genvar i = 0; i < 4; i++) begin : g_result
            logic sign;
            logic fits;

            assign sign = product_6[i][18];
            assign fits = product_6[i][17] == sign;
            assign product_overflow[i] = !fits;
            assign result[18*i +: 18]  = {sign, (!fits && sign) ? 17'd0 : product_6[i][16:0] | {17{!fits}}};
        end

        assign product_event = |product_overflow;
    end else begin : g_turn
        logic valid_1;

        always_ff @(posedge clk or posedge rst) begin
            if (rst) valid_1 <= 1'b0;
            else     valid_1 <= in_valid;
        end

        assign valid_last      = valid_1;
        assign control_last    = control_1;
        assign eight_last      = 1'b0;
        assign turn_event_last = turn_event_1;
        assign pass_last       = pass_1;
        assign result          = '0;
        assign product_event   = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    logic        result_event;
    logic        frame_overflow;
    logic        so_far;

    assign result_event = (eight_last && product_event) || turn_event_last;
    assign so_far       = (control_last[0] ? 1'b0 : frame_overflow) | result_event;

    always_ff @(posedge clk) begin
        if (valid_last) begin
            {out_b_im, out_b_re, out_a_im, out_a_re} <= eight_last ? result : pass_last;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid      <= 1'b0;
            frame_overflow <= 1'b0;
            out_first      <= 1'b0;
            out_last       <= 1'b0;
            out_tag        <= '0;
            out_ovf        <= 1'b0;
        end else begin
            out_valid <= valid_last;
            if (valid_last) begin
                frame_overflow <= so_far;
                out_first      <= control_last[0];
                out_last       <= control_last[1];
                if (control_last[0]) out_tag <= tag_hold;
                out_ovf        <= control_last[1] && (so_far || control_last[2]);
            end
        end
    end

endmodule
