// ============================================================================
// ocm_fit_core.sv  Fit sequencer, register file and result
// ============================================================================

module ocm_fit_core (
    input  logic         clk,
    input  logic         rst,

    // job
    input  logic         job_start,
    input  logic [3:0]   job_slot,
    input  logic [15:0]  job_sweep,
    input  logic [14:0]  job_steps,
    input  logic [10:0]  job_count,
    input  logic [31:0]  lo_start,
    input  logic [31:0]  lo_spacing,
    output logic         job_busy,

    // SRAM reads
    output logic         read_valid,
    input  logic         read_ready,
    output logic [19:0]  read_address,
    input  logic         data_valid,
    input  logic [35:0]  data,

    // result
    output logic         result_valid,
    output logic [415:0] result_words,
    output logic [31:0]  cycles
);

    localparam logic [4:0] OP_ADD = 5'd1, OP_SUB = 5'd2, OP_DIV = 5'd4, OP_LGH = 5'd14,
                           OP_CMP = 5'd16, OP_LOOP = 5'd20, OP_LDP = 5'd21, OP_NEXT = 5'd22,
                           OP_CHK = 5'd23, OP_OUT = 5'd24, OP_END = 5'd25;

    localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
    localparam logic [7:0]  CALIBRATION = 8'h01;

    localparam logic [3:0] FLAG_BAD = 4'h1, FLAG_OVERFLOW = 4'h2, FLAG_CALIBRATION = 4'h4;

    typedef enum logic [1:0] {IDLE, RUN, FINISH} state_t;
    state_t state;

    // Job
    logic [3:0]  slot;
    logic [15:0] sweep;
    logic [14:0] steps;
    logic [10:0] count;

    always_ff @(posedge clk) begin
        if (job_start && state == IDLE) begin
            slot  <= job_slot;
            sweep <= job_sweep;
            steps <= job_steps;
            count <= job_count;
        end
    end

    // Program
    // The ROM output is registered once more in the issue register. Each
    // word carries its issue delay, the cycles after the previous issue,
    // which the assembler sets so that every operand has been written, so
    // the sequencer needs no scoreboard. A taken NEXT discards the word
    // fetched behind it.
    logic [9:0]  fetch_pc, fetch_address;
    logic [48:0] word;
    logic [43:0] instruction;
    logic        loaded, advance, issue, branch, fail;
    logic [4:0]  wait_left;

    ocm_fit_microcode u_microcode (
        .clk     (clk),
        .address (fetch_address),
        .word    (word)
    );

    logic [4:0] op;
    logic [2:0] guard, pdst, cond;
    logic [5:0] dst;
    logic [6:0] a, b;
    logic [9:0] imm;

    assign op    = instruction[4:0];
    assign guard = instruction[7:5];
    assign pdst  = instruction[10:8];
    assign cond  = instruction[13:11];
    assign dst   = instruction[19:14];
    assign a     = instruction[26:20];
    assign b     = instruction[33:27];
    assign imm   = instruction[43:34];

    logic       pair_ready, loop_done, finish_valid;
    logic [7:0] predicates;

    assign issue   = state == RUN && loaded && wait_left == 5'd0 && (op != OP_LDP || pair_ready);
    assign advance = state == RUN && (!loaded || issue);
    assign branch  = op == OP_NEXT && !loop_done;
    assign fail    = op == OP_CHK && !predicates[guard];

    always_comb begin
        if (state == IDLE)        fetch_address = '0;
        else if (issue && branch) fetch_address = imm;
        else if (advance)         fetch_address = fetch_pc + 10'd1;
        else                      fetch_address = fetch_pc;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fetch_pc  <= '0;
            loaded    <= 1'b0;
            wait_left <= '0;
        end else begin
            fetch_pc <= fetch_address;
            if (advance) begin
                loaded    <= !(issue && (branch || fail || op == OP_END));
                wait_left <= word[48:44];
            end else if (state != RUN) begin
                loaded <= 1'b0;
            end else if (wait_left != 5'd0) begin
                wait_left <= wait_left - 5'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) instruction <= word[43:0];
    end

    // Instruction classes
    logic pipeline_op;

    assign pipeline_op = (op >= OP_ADD && op <= OP_LGH && op != OP_DIV) || op == OP_CMP;

    // Register file and predicates
    // Kept in distributed RAM. The read address is the issue register,
    // which holds an instruction while its operands are still being
    // written, so a block RAM with that register as its address latch
    // would return stale data.
    (* ram_style = "distributed" *)
    logic [31:0] registers [64];
    logic        calibration_seen;
    logic [31:0] special_x, special_y, special_step, special_position;

    logic [31:0] constant_a, constant_b, value_a, value_b;

    ocm_fit_constants u_constant_a (.index (a[4:0]), .value (constant_a));
    ocm_fit_constants u_constant_b (.index (b[4:0]), .value (constant_b));

    function automatic logic [31:0] operand(input logic [6:0] select, input logic [31:0] register_value,
                                            input logic [31:0] constant_value, input logic [31:0] x,
                                            input logic [31:0] y, input logic [31:0] step_value,
                                            input logic [31:0] position, input logic [31:0] start,
                                            input logic [31:0] spacing);
        if (!select[6])              return register_value;
        if (!select[5])              return constant_value;
        case (select[4:0])
            5'd0:    return x;
            5'd1:    return y;
            5'd2:    return step_value;
            5'd3:    return position;
            5'd4:    return start;
            5'd5:    return spacing;
            default: return 32'd0;
        endcase
    endfunction

    // The pipeline result is registered before the register file takes it
    // a cycle later, and an operand read in that cycle is taken from the
    // register, which keeps the six-cycle latency
    logic        held_enable;
    logic [5:0]  held_dst;
    logic [31:0] held_data, register_a, register_b;

    assign register_a = held_enable && held_dst == a[5:0] ? held_data : registers[a[5:0]];
    assign register_b = held_enable && held_dst == b[5:0] ? held_data : registers[b[5:0]];

    assign value_a = operand(a, register_a, constant_a, special_x, special_y, special_step,
                             special_position, lo_start, lo_spacing);
    assign value_b = operand(b, register_b, constant_b, special_x, special_y, special_step,
                             special_position, lo_start, lo_spacing);

    // Pipeline
    logic        write_enable, predicate_valid, predicate_value;
    logic [5:0]  write_dst;
    logic [2:0]  predicate_dst;
    logic [31:0] write_data;

    ocm_fit_execute u_execute (
        .clk             (clk),
        .rst             (rst),
        .issue_valid     (issue && pipeline_op),
        .issue_op        (op),
        .issue_cond      (cond),
        .issue_guard     (predicates[guard]),
        .issue_dst       (dst),
        .issue_pdst      (pdst),
        .operand_a       (value_a),
        .operand_b       (op == OP_SUB ? {!value_b[31], value_b[30:0]} : value_b),
        .write_enable    (write_enable),
        .write_dst       (write_dst),
        .write_data      (write_data),
        .predicate_valid (predicate_valid),
        .predicate_dst   (predicate_dst),
        .predicate_value (predicate_value)
    );

    // Divider
    logic        divide_start, divide_done, divide_guard;
    logic [5:0]  divide_dst;
    logic [31:0] divide_a, divide_b, quotient;

    always_ff @(posedge clk) begin
        if (issue && op == OP_DIV) begin
            divide_a     <= value_a;
            divide_b     <= value_b;
            divide_dst   <= dst;
            divide_guard <= predicates[guard];
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) divide_start <= 1'b0;
        else     divide_start <= issue && op == OP_DIV;
    end

    ocm_fit_divide u_divide (
        .clk      (clk),
        .rst      (rst),
        .start    (divide_start),
        .a        (divide_a),
        .b        (divide_b),
        .done     (divide_done),
        .quotient (quotient)
    );

    // Register writes
    // The divider writes while nothing else is in flight
    always_ff @(posedge clk or posedge rst) begin
        if (rst) held_enable <= 1'b0;
        else     held_enable <= write_enable;
    end

    always_ff @(posedge clk) begin
        held_dst  <= write_dst;
        held_data <= write_data;
        if (held_enable)                      registers[held_dst]   <= held_data;
        else if (divide_done && divide_guard) registers[divide_dst] <= quotient;
    end

    // Points
    // The converted values are two cycles behind the counters. The SRAM
    // latency covers that before the first LDP of a pass, and every loop
    // body takes more than two cycles.
    logic        counting;
    logic [14:0] step;
    logic [10:0] bin;
    logic [31:0] excluded, overflow;
    logic [3:0]  point_flags;
    logic        point_kept;
    logic [35:0] pair_x, pair_y;
    logic        load;

    assign load        = issue && op == OP_LDP;
    assign point_flags = pair_x[35:32] | pair_y[35:32];
    assign point_kept  = (point_flags & FLAG_BAD) == 4'h0;

    function automatic logic [31:0] integer_float(input logic [15:0] magnitude, input logic sign,
                                                  input logic [7:0] bias);
        logic [3:0]  top;
        logic [22:0] fraction;
        top = 4'd0;
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            if (magnitude[bit_index]) top = 4'(bit_index);
        end
        fraction = 23'({magnitude, 23'd0} >> top);
        if (magnitude == '0) return {sign, 31'd0};
        return {sign, 8'(bias + 8'(top)), fraction};
    endfunction

    logic signed [11:0] position;
    logic signed [15:0] position_scaled;
    logic [31:0]        step_float, position_float;

    assign position        = $signed({1'b0, bin}) - $signed({2'b00, count[10:1]});
    assign position_scaled = (16'(position) <<< 4) - 16'(position);

    logic [15:0] position_magnitude;
    logic        position_sign;
    logic [14:0] step_held;

    always_ff @(posedge clk) begin
        position_magnitude <= position_scaled[15] ? 16'(-position_scaled) : position_scaled;
        position_sign      <= position_scaled[15];
        step_held          <= step;
        step_float         <= integer_float({1'b0, step_held}, 1'b0, 8'd127);
        position_float     <= integer_float(position_magnitude, position_sign, 8'd120);
    end

    ocm_fit_reader u_reader (
        .clk          (clk),
        .rst          (rst),
        .start        (issue && op == OP_LOOP),
        .slot         (slot),
        .steps        (steps),
        .count        (count),
        .read_valid   (read_valid),
        .read_ready   (read_ready),
        .read_address (read_address),
        .data_valid   (data_valid),
        .data         (data),
        .pop          (load),
        .pair_ready   (pair_ready),
        .pair_x       (pair_x),
        .pair_y       (pair_y)
    );

    // Sequencer
    logic [31:0] outputs [4:12];
    logic [7:0]  reason;
    logic [31:0] cycle_count;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state              <= IDLE;
            predicates         <= 8'h01;
            calibration_seen   <= 1'b0;
            counting           <= 1'b0;
            loop_done          <= 1'b0;
            step               <= '0;
            bin                <= '0;
            excluded           <= '0;
            overflow           <= '0;
            reason             <= '0;
            cycle_count        <= '0;
            finish_valid       <= 1'b0;
        end else begin
            cycle_count        <= cycle_count + 32'd1;

            if (predicate_valid) predicates[predicate_dst] <= predicate_value;
            predicates[0] <= 1'b1;
            predicates[7] <= !calibration_seen;

            case (state)
                IDLE: begin
                    if (job_start) begin
                        state       <= RUN;
                        cycle_count <= 32'd1;
                    end
                end
                RUN: begin
                    if (issue) begin
                        case (op)
                            OP_CHK:  if (fail) begin
                                         reason       <= imm[7:0];
                                         finish_valid <= 1'b0;
                                         state        <= FINISH;
                                     end
                            OP_END:  begin
                                         reason       <= '0;
                                         finish_valid <= 1'b1;
                                         state        <= FINISH;
                                     end
                            default: ;
                        endcase
                    end
                end
                default: state <= IDLE;
            endcase

            if (issue && op == OP_LOOP) begin
                counting  <= imm[0];
                loop_done <= 1'b0;
                step      <= '0;
                bin       <= '0;
                if (imm[0]) begin
                    excluded         <= '0;
                    overflow         <= '0;
                    calibration_seen <= 1'b0;
                end
            end

            if (load) begin
                predicates[1] <= point_kept;
                if (bin == count - 11'd1) begin
                    bin  <= '0;
                    step <= step + 15'd1;
                    if (step == steps - 15'd1) loop_done <= 1'b1;
                end else begin
                    bin <= bin + 11'd1;
                end
                if (counting) begin
                    if (!point_kept)                                    excluded <= excluded + 32'd1;
                    if (point_kept && (point_flags & FLAG_OVERFLOW) != 0) overflow <= overflow + 32'd1;
                    if ((point_flags & FLAG_CALIBRATION) != 0)          calibration_seen <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            special_x        <= pair_x[31:0];
            special_y        <= pair_y[31:0];
            special_step     <= step_float;
            special_position <= position_float;
        end
        if (issue && op == OP_OUT) outputs[4'(imm)] <= value_a;
    end

    // Result
    logic [31:0] words [13];

    always_comb begin
        words[0]  = {4'd0, slot, 7'd0, finish_valid, sweep};
        words[1]  = {24'd0, reason};
        words[2]  = reason == CALIBRATION ? 32'd0 : excluded;
        words[3]  = reason == CALIBRATION ? 32'd0 : overflow;
        for (int index = 4; index <= 10; index++) words[index] = finish_valid ? outputs[index] : QUIET_NAN;
        words[11] = cycle_count + 32'd1;
        words[12] = finish_valid ? outputs[12] : QUIET_NAN;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            result_valid <= 1'b0;
            result_words <= '0;
            cycles       <= '0;
        end else begin
            result_valid <= state == FINISH;
            if (state == FINISH) begin
                for (int index = 0; index < 13; index++) result_words[32*index +: 32] <= words[index];
                cycles <= cycle_count + 32'd1;
            end
        end
    end

    assign job_busy = state != IDLE;

endmodule
