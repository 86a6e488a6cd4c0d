// ============================================================================
// tb_fit.sv  Fit core testbench with a behavioural SRAM port
// ============================================================================

`timescale 1ns / 1ps

module tb_fit;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         job_start = 1'b0;
    logic [3:0]   job_slot = '0;
    logic [15:0]  job_sweep = '0;
    logic [14:0]  job_steps = '0;
    logic [10:0]  job_count = '0;
    logic [31:0]  lo_start = '0;
    logic [31:0]  lo_spacing = '0;
    logic         job_busy;
    logic         read_valid;
    logic         read_ready = 1'b0;
    logic [19:0]  read_address;
    logic         data_valid = 1'b0;
    logic [35:0]  data = '0;
    logic         result_valid;
    logic [415:0] result_words;
    logic [31:0]  cycles;

    ocm_fit_core dut (
        .clk          (clk),
        .rst          (rst),
        .job_start    (job_start),
        .job_slot     (job_slot),
        .job_sweep    (job_sweep),
        .job_steps    (job_steps),
        .job_count    (job_count),
        .lo_start     (lo_start),
        .lo_spacing   (lo_spacing),
        .job_busy     (job_busy),
        .read_valid   (read_valid),
        .read_ready   (read_ready),
        .read_address (read_address),
        .data_valid   (data_valid),
        .data         (data),
        .result_valid (result_valid),
        .result_words (result_words),
        .cycles       (cycles)
    );

    // 75 MHz
    always #6.667 clk = ~clk;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam int WORDS = 1 << 20;
    localparam int QUEUE = 1 << 16;
    localparam int JOBS  = 64;

    reg [8*512-1:0] memory_name, jobs_name, out_name;
    integer seed = 1;
    integer ready = 100;
    integer stall_permille = 0;
    integer stall_max = 0;
    integer latency_min = 1;
    integer latency_span = 0;
    integer gap = 0;
    integer tail = 200;
    longint limit = 64'd50_000_000;
    integer jobs_fd, out_fd;
    integer found;

    logic [35:0] memory [WORDS];

    initial begin
        if (!$value$plusargs("memory=%s", memory_name) || !$value$plusargs("jobs=%s", jobs_name)
                || !$value$plusargs("out=%s", out_name)) begin
            $display("tb: error +memory, +jobs and +out are required");
            $finish;
        end
        found = $value$plusargs("seed=%d", seed);
        found = $value$plusargs("ready=%d", ready);
        found = $value$plusargs("stall_permille=%d", stall_permille);
        found = $value$plusargs("stall_max=%d", stall_max);
        found = $value$plusargs("latency_min=%d", latency_min);
        found = $value$plusargs("latency_span=%d", latency_span);
        found = $value$plusargs("gap=%d", gap);
        found = $value$plusargs("tail=%d", tail);
        found = $value$plusargs("limit=%d", limit);
        $readmemh(memory_name, memory);
        jobs_fd = $fopen(jobs_name, "r");
        out_fd = $fopen(out_name, "w");
        if (jobs_fd == 0 || out_fd == 0) begin
            $display("tb: error cannot open the job or result file");
            $finish;
        end
    end

    function automatic integer chance(input integer percent);
        chance = ($random(seed) & 32'h7fffffff) % 100 < percent;
    endfunction

    function automatic integer draw(input integer span);
        draw = span <= 0 ? 0 : ($random(seed) & 32'h7fffffff) % (span + 1);
    endfunction

    // ------------------------------------------------------------------------
    // Jobs
    // ------------------------------------------------------------------------

    // One line per job, decimal but for the two LO words: slot, sweep, steps,
    // count, lo_start, lo_spacing (hex), idle cycles before the start, cycle
    // after the start of a second start (0 none), cycle after the start of a
    // reset (0 none).
    integer       job_total = 0;
    integer       slot_of [JOBS], sweep_of [JOBS], steps_of [JOBS], count_of [JOBS];
    logic [31:0]  start_of [JOBS], spacing_of [JOBS];
    integer       idle_of [JOBS], again_of [JOBS], reset_of [JOBS];

    task automatic read_jobs;
        integer fields;
        fields = 9;
        while (fields == 9 && job_total < JOBS) begin
            fields = $fscanf(jobs_fd, "%d %d %d %d %h %h %d %d %d\n", slot_of[job_total],
                             sweep_of[job_total], steps_of[job_total], count_of[job_total],
                             start_of[job_total], spacing_of[job_total], idle_of[job_total],
                             again_of[job_total], reset_of[job_total]);
            if (fields == 9)
                job_total = job_total + 1;
        end
        if (job_total == 0)
            $display("tb: error no job in the job file");
    endtask

    // ------------------------------------------------------------------------
    // Job driver
    // ------------------------------------------------------------------------

    longint cycle = 0;
    integer job = -1;
    logic   finished = 1'b0;
    integer results = 0;
    integer reads_total = 0;
    integer reads_job = 0;
    integer ignored = 0;
    integer abandoned = 0;
    integer errors = 0;

    // Inputs other than the LO words are random outside the start cycle, and
    // the LO words are random between jobs only.
    task automatic idle(input integer count, input logic between);
        repeat (count) begin
            @(posedge clk);
            job_start <= 1'b0;
            {job_slot, job_sweep, job_steps, job_count} <= {$random(seed), $random(seed)};
            if (between)
                {lo_start, lo_spacing} <= {$random(seed), $random(seed)};
        end
    endtask

    integer index, waited;
    logic   cut;

    initial begin
        #1;
        read_jobs;
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        idle(4, 1'b1);
        for (index = 0; index < job_total; index = index + 1) begin
            idle(idle_of[index], 1'b1);
            @(posedge clk);
            job_start  <= 1'b1;
            job_slot   <= slot_of[index][3:0];
            job_sweep  <= sweep_of[index][15:0];
            job_steps  <= steps_of[index][14:0];
            job_count  <= count_of[index][10:0];
            lo_start   <= start_of[index];
            lo_spacing <= spacing_of[index];
            job = index;
            finished = 1'b0;
            cut = 1'b0;
            waited = 0;
            while (!finished && !cut) begin
                idle(1, 1'b0);
                waited = waited + 1;
                if (again_of[index] != 0 && waited == again_of[index] && !finished) begin
                    @(posedge clk);
                    job_start <= 1'b1;
                    {job_slot, job_sweep, job_steps, job_count} <= {$random(seed), $random(seed)};
                    ignored = ignored + 1;
                    $fwrite(out_fd, "I %0d %0d\n", index, cycle);
                end
                if (reset_of[index] != 0 && waited == reset_of[index] && !finished) begin
                    @(posedge clk);
                    rst <= 1'b1;
                    job_start <= 1'b0;
                    abandoned = abandoned + 1;
                    $fwrite(out_fd, "A %0d %0d\n", index, cycle);
                    idle(4, 1'b0);
                    rst <= 1'b0;
                    cut = 1'b1;
                end
            end
        end
        idle(tail, 1'b1);
        $display("tb: done jobs=%0d results=%0d ignored=%0d abandoned=%0d cycles=%0d reads=%0d errors=%0d",
                 job_total, results, ignored, abandoned, cycle, reads_total, errors);
        $fclose(out_fd);
        $finish;
    end

    // ------------------------------------------------------------------------
    // SRAM port and checks
    // ------------------------------------------------------------------------

    function automatic void fail(input string text);
        errors = errors + 1;
        if (errors <= 20)
            $display("tb: error %s, cycle %0d", text, cycle);
    endfunction

    // Requests return in order after a random latency, with random gaps;
    // read_ready drops at random and for random stalls. A reset drops every
    // word in flight, as the crossing FIFOs of the top level do.
    logic [19:0]  queue_address [QUEUE];
    longint       queue_due [QUEUE];
    integer       head = 0, tail_index = 0;
    longint       last_due = 0;
    longint       due;
    integer       stall_left = 0;

    longint       start_cycle = 0;
    logic         started = 1'b0;
    logic         released = 1'b0;
    logic         held = 1'b0;
    logic         result_seen = 1'b0;
    logic [415:0] held_words = '0;
    integer       word;

    function automatic logic inside_job(input logic [19:0] address);
        inside_job = job >= 0 && address[18:15] == slot_of[job][3:0]
                     && int'(address[14:0]) < steps_of[job] * count_of[job];
    endfunction

    // Values seen here are those before the edge
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (cycle > limit) begin
            $display("tb: error cycle limit %0d reached", limit);
            $finish;
        end
        if (!rst)
            released = 1'b1;

        if (rst) begin
            started = 1'b0;
            held = 1'b0;
            result_seen = 1'b0;
            head = 0;
            tail_index = 0;
            last_due = 0;
            data_valid <= 1'b0;
        end else if (released) begin
            if ((^{job_busy, read_valid, result_valid}) === 1'bx)
                fail($sformatf("unknown control output busy %b read_valid %b result_valid %b",
                               job_busy, read_valid, result_valid));

            // requests
            if (read_valid === 1'b1 && !started)
                fail("read request while idle");
            if (read_valid === 1'b1 && read_ready) begin
                if ((^read_address) === 1'bx)
                    fail("unknown read address");
                else if (started && !inside_job(read_address))
                    fail($sformatf("read of %05h outside the sweep of job %0d", read_address, job));
                if (tail_index - head >= QUEUE) begin
                    fail("more reads outstanding than the model holds");
                end else begin
                    due = cycle + latency_min + draw(latency_span);
                    last_due = due > last_due + 1 ? due : last_due + 1;
                    queue_address[tail_index % QUEUE] = read_address;
                    queue_due[tail_index % QUEUE] = last_due;
                    tail_index = tail_index + 1;
                    reads_total = reads_total + 1;
                    reads_job = reads_job + 1;
                end
            end

            // busy from the accepted start to the result, low when idle
            if (started && !result_valid && job_busy !== 1'b1)
                fail($sformatf("job_busy low during job %0d", job));
            if (!started && !job_start && result_seen && job_busy !== 1'b0)
                fail("job_busy high after the result");
            if (!started && !result_seen && job_busy !== 1'b0)
                fail("job_busy high before any job");

            // results, held until the next one
            if (result_valid === 1'b1) begin
                if (!started) begin
                    fail("result strobe without a job");
                end else begin
                    if ((^result_words) === 1'bx)
                        fail("unknown result word");
                    if (tail_index != head)
                        fail($sformatf("result with %0d reads outstanding", tail_index - head));
                    $fwrite(out_fd, "R %0d %0d %0d %0d %0d", job, start_cycle, cycle, cycles, reads_job);
                    for (word = 0; word < 13; word = word + 1)
                        $fwrite(out_fd, " %08h", result_words[32*word +: 32]);
                    $fwrite(out_fd, "\n");
                    results = results + 1;
                    started = 1'b0;
                    finished = 1'b1;
                end
                held = 1'b1;
                result_seen = 1'b1;
                held_words = result_words;
            end else if (held && result_words !== held_words) begin
                fail("result words changed between results");
                held_words = result_words;
            end

            // a start counts only while the core is idle
            if (job_start === 1'b1) begin
                if (job_busy === 1'b1) begin
                    if (!started)
                        fail("start refused while no job was running");
                end else begin
                    if (started)
                        fail($sformatf("job_busy low when a second start came in job %0d", job));
                    started = 1'b1;
                    start_cycle = cycle;
                    reads_job = 0;
                end
            end

            // returned words
            if (head != tail_index && queue_due[head % QUEUE] <= cycle && !chance(gap)) begin
                data_valid <= 1'b1;
                data <= memory[queue_address[head % QUEUE]];
                head = head + 1;
            end else begin
                data_valid <= 1'b0;
                data <= {$random(seed), $random(seed)};
            end
        end

        if (stall_left > 0) begin
            stall_left = stall_left - 1;
            read_ready <= 1'b0;
        end else if (stall_max > 0 && draw(999) < stall_permille) begin
            stall_left = draw(stall_max - 1);
            read_ready <= 1'b0;
        end else begin
            read_ready <= chance(ready);
        end
    end

endmodule
