// ============================================================================
// adc_model.sv  Dual 8-bit ADC with serial LVDS lanes
// ============================================================================

`timescale 1ps/1ps

module adc_model #(
    // Plusarg prefix, so two instances can be set apart
    parameter string NAME        = "adc",

    // Sample file, one "ii qq" line of hex bytes per sample, replayed
    // cyclically. +<NAME>_file=<path> overrides it.
    parameter string SAMPLE_FILE = "",
    parameter int    MAX_SAMPLES = 65536,

    // Data clock. A positive offset is a fast clock. +<NAME>_ppm=<real>
    // overrides the offset.
    parameter real   CLOCK_MHZ   = 240.0,
    parameter real   PPM         = 0.0,

    // Time of the first clock edge. +<NAME>_start=<ps> overrides it.
    parameter int    START_PS    = 1000,

    // Board delay of the clock pair beyond the lanes, 0 to 1,500 ps, which
    // moves every eye to later taps. +<NAME>_clock_delay=<ps> overrides it.
    // Delays over 500 ps place an eye across tap 0. They are refused with
    // glitches, whose runt pulses are timed for delays up to 500 ps.
    parameter int    CLOCK_DELAY_PS = 0,

    // Lane skew against the clock, -150 to 150 ps, a positive skew is late.
    // +<NAME>_skew<lane>=<ps> overrides one, lanes 0 to 7 are D0 to D7 and
    // lane 8 is the frame lane. +<NAME>_lag<lane>=<bits> delays data lane
    // 0 to 7 by whole bit periods (up to 15), so a lane one sample out of
    // step can be injected.
    parameter int    SKEW_D0     = 0,
    parameter int    SKEW_D1     = 0,
    parameter int    SKEW_D2     = 0,
    parameter int    SKEW_D3     = 0,
    parameter int    SKEW_D4     = 0,
    parameter int    SKEW_D5     = 0,
    parameter int    SKEW_D6     = 0,
    parameter int    SKEW_D7     = 0,
    parameter int    SKEW_FRAME  = 0,

    // Glitch mix, in percent of clock half periods
    parameter int    GLITCH_MISSING_PERCENT = 20,
    parameter int    GLITCH_RUNT_PERCENT    = 20
) (
    // Clock held low and data held while high; the samples resume in order
    input  logic       stop,

    // Random runt pulses and missing pulses on the clock while high. The
    // data lanes keep their nominal timing.
    input  logic       glitch,

    // Random bits on the frame lane while high, so a testbench can close
    // the eye over chosen DELAYF taps
    input  logic       noise,

    // Pads
    output logic       dclk,
    output logic       frame,
    output logic [7:0] data,

    // Running index of the sample whose first bit starts at the last rising
    // clock edge; the file line is sample_index modulo the sample count
    output int         sample_index
);

    /* verilator lint_off BLKSEQ */
    /* verilator lint_off PROCASSINIT */
    /* verilator lint_off ZERODLY */
    // Behavioural timing: every assignment acts at once, and a computed
    // wait may be zero.

    localparam int LANES        = 9;
    localparam int FRAME_LANE   = 8;
    localparam int MAX_SKEW_PS  = 150;
    localparam int MAX_CLOCK_DELAY_PS = 1500;
    localparam int GLITCH_DELAY_PS    = 500;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    logic [7:0] sample_i [MAX_SAMPLES];
    logic [7:0] sample_q [MAX_SAMPLES];
    int         samples  = 0;
    int         skew [LANES];
    int         lag  [8];
    real        ppm;
    real        half_ps;
    int         start_ps;
    int         clock_delay;
    bit         loaded   = 1'b0;

    string file_name;
    string plusarg;
    int    value;
    real   real_value;
    int    file;
    int    fields;
    logic [7:0] i_byte;
    logic [7:0] q_byte;

    initial begin
        file_name = SAMPLE_FILE;
        ppm       = PPM;
        start_ps  = START_PS;
        clock_delay = CLOCK_DELAY_PS;
        skew[0] = SKEW_D0;  skew[1] = SKEW_D1;  skew[2] = SKEW_D2;
        skew[3] = SKEW_D3;  skew[4] = SKEW_D4;  skew[5] = SKEW_D5;
        skew[6] = SKEW_D6;  skew[7] = SKEW_D7;  skew[8] = SKEW_FRAME;

        plusarg = {NAME, "_file=%s"};
        void'($value$plusargs(plusarg, file_name));
        plusarg = {NAME, "_ppm=%f"};
        if ($value$plusargs(plusarg, real_value)) ppm = real_value;
        plusarg = {NAME, "_start=%d"};
        if ($value$plusargs(plusarg, value)) start_ps = value;
        plusarg = {NAME, "_clock_delay=%d"};
        if ($value$plusargs(plusarg, value)) clock_delay = value;
        if (clock_delay < 0 || clock_delay > MAX_CLOCK_DELAY_PS)
            $error("adc_model %m: clock delay %0d ps outside 0 to %0d ps", clock_delay, MAX_CLOCK_DELAY_PS);
        for (int lane = 0; lane < 8; lane++) begin
            lag[lane] = 0;
            plusarg = $sformatf("%s_lag%0d=%%d", NAME, lane);
            if ($value$plusargs(plusarg, value)) lag[lane] = value;
            if (lag[lane] < 0 || lag[lane] > 15)
                $error("adc_model %m: lane %0d lag %0d outside 0 to 15 bits", lane, lag[lane]);
        end
        for (int lane = 0; lane < LANES; lane++) begin
            plusarg = $sformatf("%s_skew%0d=%%d", NAME, lane);
            if ($value$plusargs(plusarg, value)) skew[lane] = value;
            if (skew[lane] < -MAX_SKEW_PS || skew[lane] > MAX_SKEW_PS)
                $error("adc_model %m: lane %0d skew %0d ps outside +-%0d ps",
                       lane, skew[lane], MAX_SKEW_PS);
        end

        // Sample file
        file = $fopen(file_name, "r");
        if (file == 0) begin
            $error("adc_model %m: cannot open sample file '%s'", file_name);
        end else begin
            fields = 2;
            while (fields == 2 && samples < MAX_SAMPLES) begin
                fields = $fscanf(file, " %h %h", i_byte, q_byte);
                if (fields == 2) begin
                    sample_i[samples] = i_byte;
                    sample_q[samples] = q_byte;
                    samples = samples + 1;
                end
            end
            $fclose(file);
        end
        if (samples == 0) $error("adc_model %m: no samples in '%s'", file_name);

        half_ps = 1.0e6 / (2.0 * CLOCK_MHZ * (1.0 + ppm * 1.0e-6));
        loaded  = 1'b1;
    end

    // {Q, I} of a running sample index, also for testbench checks
    function automatic logic [15:0] sample_at(input longint index);
        int line;
        line = int'(index % longint'(samples));
        return {sample_q[line], sample_i[line]};
    endfunction

    // ------------------------------------------------------------------------
    // Tasks for a testbench that has no control wires at hand
    // ------------------------------------------------------------------------

    logic stop_task   = 1'b0;
    logic glitch_task = 1'b0;

    task automatic stop_for(input longint duration_ps);
        stop_task = 1'b1;
        #(duration_ps);
        stop_task = 1'b0;
    endtask

    task automatic glitch_for(input longint duration_ps);
        glitch_task = 1'b1;
        #(duration_ps);
        glitch_task = 1'b0;
    endtask

    wire stopped   = stop || stop_task;
    wire glitching = glitch || glitch_task;

    // ------------------------------------------------------------------------
    // Timeline
    // ------------------------------------------------------------------------
    // Edge k of the clock falls due at base + k half periods. Lanes launch
    // MAX_SKEW_PS after that with their skew on top, and the clock
    // MAX_SKEW_PS plus its board delay after it, so a negative skew still
    // lies ahead in time.

    event       bit_edge;
    logic       edge_rising = 1'b0;
    logic [8:0] edge_bits   = '0;
    longint     next_index  = 0;
    real        base_ps;
    longint     edge_count;
    longint     due_ps;
    logic [7:0] current_i;
    logic [7:0] current_q;
    logic [15:0] history [8];
    logic        next_bit;

    initial begin
        dclk         = 1'b0;
        sample_index = -1;
        wait (loaded);
        base_ps    = real'(start_ps);
        edge_count = 0;
        for (int lane = 0; lane < 8; lane++) history[lane] = '0;
        forever begin
            due_ps = longint'(base_ps + real'(edge_count) * half_ps + 0.5);
            if (due_ps > $time) #(due_ps - $time);

            // A stop waits with the clock low and restarts the timeline
            if (edge_count % 2 == 0 && stopped) begin
                wait (!stopped);
                base_ps    = $realtime + half_ps;
                edge_count = 0;
                continue;
            end

            edge_rising = (edge_count % 2 == 0);
            if (edge_rising) begin
                current_i  = sample_i[int'(next_index % longint'(samples))];
                current_q  = sample_q[int'(next_index % longint'(samples))];
                next_index = next_index + 1;
            end
            for (int lane = 0; lane < 8; lane++) begin
                if (lane < 4) next_bit = current_i[(edge_rising ? 7 : 6) - 2 * lane];
                else          next_bit = current_q[(edge_rising ? 7 : 6) - 2 * (lane - 4)];
                history[lane]   = {history[lane][14:0], next_bit};
                edge_bits[lane] = history[lane][lag[lane]];
            end
            edge_bits[FRAME_LANE] = noise ? 1'($urandom % 2) : edge_rising;
            -> bit_edge;
            edge_count = edge_count + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [8:0] lane_level;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic level = 1'b0;
        logic next_level;

        initial forever begin
            @(bit_edge);
            next_level = edge_bits[lane];
            #(MAX_SKEW_PS + skew[lane]);
            level = next_level;
        end

        assign lane_level[lane] = level;
    end

    assign data  = lane_level[7:0];
    assign frame = lane_level[FRAME_LANE];

    // ------------------------------------------------------------------------
    // Clock
    // ------------------------------------------------------------------------

    logic   clock_level;
    longint sample_count = 0;
    int     draw;
    int     runt_start;
    int     runt_width;
    bit     delay_reported = 1'b0;

    initial forever begin
        @(bit_edge);
        clock_level = edge_rising;
        #(MAX_SKEW_PS + clock_delay);
        if (clock_level) begin
            sample_index = int'(sample_count);
            sample_count = sample_count + 1;
        end

        // A missing edge leaves the level of the previous half period, so
        // whole pulses drop out. A runt is a short opposite pulse inside
        // the half period and ends well before the next edge.
        if (!glitching) begin
            dclk = clock_level;
        end else begin
            if (clock_delay > GLITCH_DELAY_PS && !delay_reported) begin
                $error("adc_model %m: glitches with a clock delay of %0d ps, over %0d ps",
                       clock_delay, GLITCH_DELAY_PS);
                delay_reported = 1'b1;
            end
            draw = int'($urandom % 100);
            if (draw >= GLITCH_MISSING_PERCENT) dclk = clock_level;
            if (draw >= GLITCH_MISSING_PERCENT &&
                draw <  GLITCH_MISSING_PERCENT + GLITCH_RUNT_PERCENT) begin
                runt_start = 200 + int'($urandom % 800);
                runt_width = 120 + int'($urandom % 400);
                #(runt_start);
                dclk = !clock_level;
                #(runt_width);
                dclk = clock_level;
            end
        end
    end

    /* verilator lint_on ZERODLY */
    /* verilator lint_on PROCASSINIT */
    /* verilator lint_on BLKSEQ */

endmodule
