// ============================================================================
// tb_regpath_x.sv  Four-state check of the register path
// ============================================================================

`timescale 1ps/1ps

// Reports the first unknown bit of one signal once armed. A control signal
// is a finding; a data signal only gives notes of when it was unknown.
module tb_regpath_x_probe #(
    parameter string NAME    = "",
    parameter int    WIDTH   = 1,
    parameter bit    CONTROL = 1'b1
) (
    input logic             armed,
    input logic [WIDTH-1:0] value
);

    longint first_ps   = -1;
    longint unknown_ps = -1;
    string  kind;

    initial begin
        kind = "data";
        if (CONTROL) kind = "control";
    end

    always @(value or armed) begin
        if (armed && $isunknown(value)) begin
            if (first_ps < 0) begin
                first_ps = $time;
                if (CONTROL) begin
                    tb_regpath_x.findings = tb_regpath_x.findings + 1;
                    $display("tb: xcheck %s = %b at %0t ps", NAME, value, $time);
                end
            end
            if (unknown_ps < 0) unknown_ps = $time;
        end else if (armed && unknown_ps >= 0) begin
            $display("tb: note %s %s unknown from %0t ps to %0t ps", kind, NAME, unknown_ps, $time);
            unknown_ps = -1;
        end
    end

    always @(posedge tb_regpath_x.ending)
        if (unknown_ps >= 0)
            $display("tb: note %s %s unknown from %0t ps to the end", kind, NAME, unknown_ps);

endmodule

// Register block of domain 2: four registers and one refused address
module tb_regpath_x_block (
    input  logic        clk,
    input  logic        rst,
    input  logic        reg_write,
    input  logic        reg_read,
    input  logic [11:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic [31:0] reg_read_data,
    output logic        reg_refused
);

    logic [31:0] registers [4];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int index = 0; index < 4; index++) registers[index] <= '0;
            reg_read_data <= '0;
            reg_refused   <= 1'b0;
        end else begin
            reg_refused <= 1'b0;
            if (reg_write) begin
                if (reg_address < 12'd4) registers[reg_address[1:0]] <= reg_write_data;
                reg_refused <= reg_address == 12'h7F0;
            end
            if (reg_read) reg_read_data <= reg_address < 12'd4 ? registers[reg_address[1:0]] : '0;
        end
    end

endmodule

`define CONTROL_PROBE(label, enable, signal) \
    tb_regpath_x_probe #(.NAME(`"label`"), .WIDTH($bits(signal))) u_control_``label (.armed(enable), .value(signal));

`define DATA_PROBE(label, enable, signal) \
    tb_regpath_x_probe #(.NAME(`"label`"), .WIDTH($bits(signal)), .CONTROL(1'b0)) u_data_``label (.armed(enable), .value(signal));

module tb_regpath_x;

    /* verilator lint_off BLKSEQ */
    /* verilator lint_off INITIALDLY */
    /* verilator lint_off ZERODLY */
    // Stimulus beside a clock edge is set with non-blocking assignments, and
    // a computed wait may be zero.

    localparam int     DOMAINS      = 3;
    localparam longint NS           = 1000;
    localparam longint US           = 1_000_000;
    localparam longint SCLK_HALF_PS = 100_000;
    localparam int     ARM_CYCLES   = 4;

    int   findings = 0;
    int   errors   = 0;
    logic ending   = 1'b0;

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= 40) $display("tb: error %s at %0t ps", text, $time);
    endtask

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    // ctl_clk 62 MHz from time 0, reset for its first 16 cycles
    logic ctl_clk = 1'b0;
    logic ctl_rst = 1'b1;

    always #8064 ctl_clk = ~ctl_clk;

    initial begin
        repeat (16) @(posedge ctl_clk);
        ctl_rst <= 1'b0;
    end

    // Domain 1 (dsp) 125 MHz and domain 2 100 MHz. Each clock starts low
    // like a PLL output, stops while clock_stop is set, and is reset while
    // unlocked or by its SOFT_RESET bit. locked starts low from its
    // declaration, as LOCK of the PLL model does, so each reset request is
    // high from time 0 without an edge.
    logic [DOMAINS-1:0] target_clk;
    logic [DOMAINS-1:0] target_rst;
    logic [DOMAINS-1:0] locked     = '0;
    logic [DOMAINS-1:0] clock_stop = '0;
    logic               dsp_clock  = 1'b0;
    logic               clock_2    = 1'b0;

    initial begin
        #(1000 * NS);
        forever begin
            #4000;
            dsp_clock = !clock_stop[1] && !dsp_clock;
        end
    end

    initial begin
        #(1300 * NS);
        forever begin
            #5000;
            clock_2 = !clock_stop[2] && !clock_2;
        end
    end

    initial begin
        #(2000 * NS) locked[1] = 1'b1;
        #(500 * NS)  locked[2] = 1'b1;
    end

    assign target_clk = {clock_2, dsp_clock, ctl_clk};
    assign target_rst[0] = ctl_rst;

    logic [3:0] soft_reset;

    ocm_reset_sync u_dsp_reset (
        .clk       (target_clk[1]),
        .rst_async (!locked[1] || soft_reset[0]),
        .rst_sync  (target_rst[1])
    );

    ocm_reset_sync u_domain_2_reset (
        .clk       (target_clk[2]),
        .rst_async (!locked[2] || soft_reset[1]),
        .rst_sync  (target_rst[2])
    );

    // ========================================================================
    // Register path
    // ========================================================================

    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        spi_miso, spi_miso_enable;

    logic        command_valid, command_write;
    logic [2:0]  command_domain;
    logic [11:0] command_address;
    logic [31:0] command_write_data, response_read_data;
    logic [7:0]  response_status;

    ocm_spi_slave u_spi (
        .clk                (ctl_clk),
        .rst                (ctl_rst),
        .spi_sclk           (spi_sclk),
        .spi_cs_n           (spi_cs_n),
        .spi_mosi           (spi_mosi),
        .spi_miso           (spi_miso),
        .spi_miso_enable    (spi_miso_enable),
        .command_valid      (command_valid),
        .command_write      (command_write),
        .command_domain     (command_domain),
        .command_address    (command_address),
        .command_write_data (command_write_data),
        .response_read_data (response_read_data),
        .response_status    (response_status)
    );

    logic [DOMAINS-1:0]    request_valid, request_abandon, bridge_idle, target_in_reset;
    logic [DOMAINS-1:0]    response_valid, response_refused, response_lost, response_strobed;
    logic [DOMAINS*32-1:0] response_read_data_flat;
    logic                  request_write;
    logic [11:0]           request_address;
    logic [31:0]           request_write_data;

    ocm_reg_master #(.DOMAINS(DOMAINS)) u_master (
        .clk                     (ctl_clk),
        .rst                     (ctl_rst),
        .command_valid           (command_valid),
        .command_write           (command_write),
        .command_domain          (command_domain),
        .command_address         (command_address),
        .command_write_data      (command_write_data),
        .response_read_data      (response_read_data),
        .response_status         (response_status),
        .request_valid           (request_valid),
        .request_write           (request_write),
        .request_address         (request_address),
        .request_write_data      (request_write_data),
        .request_abandon         (request_abandon),
        .bridge_idle             (bridge_idle),
        .target_in_reset         (target_in_reset),
        .response_valid          (response_valid),
        .response_read_data_flat (response_read_data_flat),
        .response_refused        (response_refused),
        .response_lost           (response_lost),
        .response_strobed        (response_strobed)
    );

    logic [DOMAINS-1:0]    reg_write, reg_read, reg_refused;
    logic [DOMAINS*12-1:0] reg_address;
    logic [DOMAINS*32-1:0] reg_write_data, reg_read_data;

    ocm_reg_local u_local (
        .clk                (ctl_clk),
        .rst                (ctl_rst),
        .request_valid      (request_valid[0]),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .response_valid     (response_valid[0]),
        .response_read_data (response_read_data_flat[31:0]),
        .response_refused   (response_refused[0]),
        .reg_write          (reg_write[0]),
        .reg_read           (reg_read[0]),
        .reg_address        (reg_address[11:0]),
        .reg_write_data     (reg_write_data[31:0]),
        .reg_read_data      (reg_read_data[31:0]),
        .reg_refused        (reg_refused[0])
    );

    assign bridge_idle[0]      = 1'b1;
    assign target_in_reset[0]  = 1'b0;
    assign response_lost[0]    = 1'b0;
    assign response_strobed[0] = 1'b1;

    for (genvar domain = 1; domain < DOMAINS; domain++) begin : g_bridge
        ocm_reg_bridge #(.RESPONSE_DELAY(domain == 1 ? 2 : 1)) u_bridge (
            .ctl_clk            (ctl_clk),
            .ctl_rst            (ctl_rst),
            .request_valid      (request_valid[domain]),
            .request_write      (request_write),
            .request_address    (request_address),
            .request_write_data (request_write_data),
            .request_abandon    (request_abandon[domain]),
            .bridge_idle        (bridge_idle[domain]),
            .target_in_reset    (target_in_reset[domain]),
            .response_valid     (response_valid[domain]),
            .response_read_data (response_read_data_flat[32*domain +: 32]),
            .response_refused   (response_refused[domain]),
            .response_lost      (response_lost[domain]),
            .response_strobed   (response_strobed[domain]),
            .target_clk         (target_clk[domain]),
            .target_rst         (target_rst[domain]),
            .reg_write          (reg_write[domain]),
            .reg_read           (reg_read[domain]),
            .reg_address        (reg_address[12*domain +: 12]),
            .reg_write_data     (reg_write_data[32*domain +: 32]),
            .reg_read_data      (reg_read_data[32*domain +: 32]),
            .reg_refused        (reg_refused[domain])
        );
    end

    // ------------------------------------------------------------------------
    // ctl registers
    // ------------------------------------------------------------------------

    logic        step_done_level, step_done_ctl, pll_a_locked_ctl, pll_b_locked_ctl;
    logic        capture_fault_pulse = 1'b0;
    logic [15:0] lock_status;
    logic [3:0]  led;
    logic        irq_n;

    ocm_sync #(.WIDTH(3)) u_ctl_levels (
        .clk      (ctl_clk),
        .rst      (ctl_rst),
        .in_async ({step_done_level, locked[2], locked[1]}),
        .out_sync ({step_done_ctl, pll_b_locked_ctl, pll_a_locked_ctl})
    );

    ocm_ctl_regs #(.VERSION(8'h02)) u_ctl_regs (
        .clk                 (ctl_clk),
        .rst                 (ctl_rst),
        .reg_write           (reg_write[0]),
        .reg_read            (reg_read[0]),
        .reg_address         (reg_address[11:0]),
        .reg_write_data      (reg_write_data[31:0]),
        .reg_read_data       (reg_read_data[31:0]),
        .reg_refused         (reg_refused[0]),
        .pll_a_locked        (pll_a_locked_ctl),
        .pll_b_locked        (pll_b_locked_ctl),
        .domain_in_reset     ({2'b00, target_in_reset[2:1]}),
        .step_done_level     (step_done_ctl),
        .sweep_dropped_pulse (1'b0),
        .capture_fault_pulse (capture_fault_pulse),
        .soft_reset          (soft_reset),
        .lock_status         (lock_status),
        .led                 (led),
        .irq_n               (irq_n)
    );

    // ------------------------------------------------------------------------
    // Sequencer in domain 1
    // ------------------------------------------------------------------------

    logic [111:0]       lane_trim;
    logic [1:0]         window_write, gain_write;
    logic [11:0]        window_address;
    logic signed [17:0] window_data;
    logic [10:0]        gain_bin;
    logic signed [16:0] gain_re, gain_im;
    logic [10:0]        fft_scale;
    logic               cal_mode, step_start, step_last;
    logic [31:0]        seq_status;
    logic [14:0]        step_index;
    logic [3:0]         step_slot;
    logic [10:0]        step_count;
    logic [4:0]         step_frames_log2;
    logic [7:0]         step_settle;
    logic [1:0]         chain_step_done = '0;
    logic [1:0]         dump_written    = '0;
    logic               sram_in_reset;

    ocm_sync u_sram_reset_sync (
        .clk      (target_clk[1]),
        .rst      (target_rst[1]),
        .in_async (target_rst[2]),
        .out_sync (sram_in_reset)
    );

    ocm_sequencer u_sequencer (
        .clk              (target_clk[1]),
        .rst              (target_rst[1]),
        .reg_write        (reg_write[1]),
        .reg_read         (reg_read[1]),
        .reg_address      (reg_address[23:12]),
        .reg_write_data   (reg_write_data[63:32]),
        .reg_read_data    (reg_read_data[63:32]),
        .reg_refused      (reg_refused[1]),
        .capture_ready    (2'b01),
        .capture_training (2'b10),
        .epoch_count      (16'h0201),
        .fault_count      (32'h0004_0003),
        .clock_rate       (32'h7FFF_8000),
        .frame_tap        (14'h1234),
        .word_offset      (4'h9),
        .lane_trim        (lane_trim),
        .window_write     (window_write),
        .window_address   (window_address),
        .window_data      (window_data),
        .gain_write       (gain_write),
        .gain_bin         (gain_bin),
        .gain_re          (gain_re),
        .gain_im          (gain_im),
        .fft_scale        (fft_scale),
        .cal_mode         (cal_mode),
        .step_start       (step_start),
        .step_index       (step_index),
        .step_slot        (step_slot),
        .step_last        (step_last),
        .step_count       (step_count),
        .step_frames_log2 (step_frames_log2),
        .step_settle      (step_settle),
        .chain_step_busy  (2'b00),
        .chain_step_done  (chain_step_done),
        .chain_step_bad   (2'b00),
        .chain_step_ovf   (2'b00),
        .dump_written     (dump_written),
        .slot_busy        (16'h0000),
        .sram_in_reset    (sram_in_reset),
        .step_done_level  (step_done_level),
        .status           (seq_status)
    );

    // Both chains finish a step 60 us after it starts
    int     steps_started = 0;
    longint step_start_ps = 0;

    always @(posedge target_clk[1]) begin
        if (step_start === 1'b1) begin
            steps_started = steps_started + 1;
            step_start_ps = $time;
            fork
                begin
                    #(60 * US);
                    @(posedge target_clk[1]);
                    chain_step_done <= 2'b11;
                    dump_written    <= 2'b11;
                    @(posedge target_clk[1]);
                    chain_step_done <= 2'b00;
                    dump_written    <= 2'b00;
                end
            join_none
        end
    end

    // ------------------------------------------------------------------------
    // Register block in domain 2
    // ------------------------------------------------------------------------

    tb_regpath_x_block u_block (
        .clk            (target_clk[2]),
        .rst            (target_rst[2]),
        .reg_write      (reg_write[2]),
        .reg_read       (reg_read[2]),
        .reg_address    (reg_address[35:24]),
        .reg_write_data (reg_write_data[95:64]),
        .reg_read_data  (reg_read_data[95:64]),
        .reg_refused    (reg_refused[2])
    );

    // ========================================================================
    // Probes
    // ========================================================================
    // ctl is armed a few cycles after its power-up reset and stays armed.
    // Each target domain is armed a few cycles after its first release and
    // stays armed through every later reset.

    logic               ctl_armed = 1'b0;
    logic [DOMAINS-1:0] target_armed;
    int                 releases [DOMAINS];

    initial begin
        wait (ctl_rst === 1'b0);
        repeat (ARM_CYCLES) @(posedge ctl_clk);
        ctl_armed = 1'b1;
    end

    assign target_armed[0] = ctl_armed;

    for (genvar domain = 1; domain < DOMAINS; domain++) begin : g_arm
        logic armed = 1'b0;

        initial releases[domain] = 0;

        always @(negedge target_rst[domain]) begin
            if (target_rst[domain] === 1'b0) begin
                releases[domain] = releases[domain] + 1;
                repeat (ARM_CYCLES) @(posedge target_clk[domain]);
                armed = 1'b1;
            end
        end

        assign target_armed[domain] = armed;
    end

    // SPI slave and register master
    `CONTROL_PROBE(spi_miso,            ctl_armed, spi_miso)
    `CONTROL_PROBE(spi_miso_enable,     ctl_armed, spi_miso_enable)
    `CONTROL_PROBE(command_valid,       ctl_armed, command_valid)
    `CONTROL_PROBE(response_status,     ctl_armed, response_status)
    `CONTROL_PROBE(request_valid,       ctl_armed, request_valid)
    `CONTROL_PROBE(request_abandon,     ctl_armed, request_abandon)

    // ctl sides of the local port and the bridges
    `CONTROL_PROBE(bridge_idle,         ctl_armed, bridge_idle)
    `CONTROL_PROBE(target_in_reset,     ctl_armed, target_in_reset)
    `CONTROL_PROBE(response_valid,      ctl_armed, response_valid)
    `CONTROL_PROBE(response_refused,    ctl_armed, response_refused)
    `CONTROL_PROBE(response_lost,       ctl_armed, response_lost)
    `CONTROL_PROBE(response_strobed,    ctl_armed, response_strobed)

    // Local buses
    `CONTROL_PROBE(reg_write_ctl,       ctl_armed,       reg_write[0])
    `CONTROL_PROBE(reg_read_ctl,        ctl_armed,       reg_read[0])
    `CONTROL_PROBE(reg_refused_ctl,     ctl_armed,       reg_refused[0])
    `CONTROL_PROBE(reg_write_dsp,       target_armed[1], reg_write[1])
    `CONTROL_PROBE(reg_read_dsp,        target_armed[1], reg_read[1])
    `CONTROL_PROBE(reg_refused_dsp,     target_armed[1], reg_refused[1])
    `CONTROL_PROBE(reg_write_domain_2,  target_armed[2], reg_write[2])
    `CONTROL_PROBE(reg_read_domain_2,   target_armed[2], reg_read[2])
    `CONTROL_PROBE(reg_refused_domain_2, target_armed[2], reg_refused[2])

    // ctl registers
    `CONTROL_PROBE(irq_n,               ctl_armed, irq_n)
    `CONTROL_PROBE(soft_reset,          ctl_armed, soft_reset)
    `CONTROL_PROBE(led,                 ctl_armed, led)
    `CONTROL_PROBE(lock_status,         ctl_armed, lock_status)

    // Sequencer
    `CONTROL_PROBE(step_start,          target_armed[1], step_start)
    `CONTROL_PROBE(window_write,        target_armed[1], window_write)
    `CONTROL_PROBE(gain_write,          target_armed[1], gain_write)
    `CONTROL_PROBE(cal_mode,            target_armed[1], cal_mode)
    `CONTROL_PROBE(fft_scale,           target_armed[1], fft_scale)
    `CONTROL_PROBE(step_index,          target_armed[1], step_index)
    `CONTROL_PROBE(step_slot,           target_armed[1], step_slot)
    `CONTROL_PROBE(step_last,           target_armed[1], step_last)
    `CONTROL_PROBE(step_count,          target_armed[1], step_count)
    `CONTROL_PROBE(step_frames_log2,    target_armed[1], step_frames_log2)
    `CONTROL_PROBE(step_settle,         target_armed[1], step_settle)
    `CONTROL_PROBE(step_done_level,     target_armed[1], step_done_level)
    `CONTROL_PROBE(seq_status,          target_armed[1], seq_status)
    `CONTROL_PROBE(lane_trim,           target_armed[1], lane_trim)

    // Data beside the strobes, for notes only
    `DATA_PROBE(command_fields,         ctl_armed,       {command_write, command_domain, command_address})
    `DATA_PROBE(command_write_data,     ctl_armed,       command_write_data)
    `DATA_PROBE(response_read_data,     ctl_armed,       response_read_data)
    `DATA_PROBE(request_fields,         ctl_armed,       {request_write, request_address, request_write_data})
    `DATA_PROBE(response_read_data_flat, ctl_armed,      response_read_data_flat)
    `DATA_PROBE(reg_bus_ctl,            ctl_armed,       {reg_address[11:0], reg_write_data[31:0], reg_read_data[31:0]})
    `DATA_PROBE(reg_address_dsp,        target_armed[1], reg_address[23:12])
    `DATA_PROBE(reg_write_data_dsp,     target_armed[1], reg_write_data[63:32])
    `DATA_PROBE(reg_read_data_dsp,      target_armed[1], reg_read_data[63:32])
    `DATA_PROBE(reg_address_domain_2,   target_armed[2], reg_address[35:24])
    `DATA_PROBE(reg_write_data_domain_2, target_armed[2], reg_write_data[95:64])
    `DATA_PROBE(window_gain_data,       target_armed[1], {window_address, window_data, gain_bin, gain_re, gain_im})

    // Strobes counted where they land
    int strobes [DOMAINS];
    int abandons = 0;

    initial for (int domain = 0; domain < DOMAINS; domain++) strobes[domain] = 0;

    for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_count
        always @(posedge target_clk[domain])
            if (reg_write[domain] === 1'b1 || reg_read[domain] === 1'b1) strobes[domain]++;
    end

    always @(posedge ctl_clk) if (|request_abandon === 1'b1) abandons++;

    // ========================================================================
    // SPI host, mode 0 at 5 MHz
    // ========================================================================

    int          frames       = 0;
    int          host_unknown = 0;
    logic [31:0] read_data;
    logic [7:0]  status;

    // Every bit the host samples must be 0 or 1; bytes 0 to 2 and 7 are zero
    task automatic frame(input bit write, input int domain, input logic [11:0] address,
                         input logic [31:0] data);
        logic [71:0] out_bits, in_bits;
        string       kind;
        kind     = "read";
        if (write) kind = "write";
        out_bits = {write, 3'(domain), address, 8'h00, data, 16'h0000};
        in_bits  = '0;
        spi_cs_n = 1'b0;
        for (int index = 0; index < 72; index++) begin
            spi_mosi = out_bits[71 - index];
            #(SCLK_HALF_PS);
            spi_sclk = 1'b1;
            in_bits[71 - index] = spi_miso_enable === 1'b1 ? spi_miso : 1'bz;
            #(SCLK_HALF_PS);
            spi_sclk = 1'b0;
        end
        #(SCLK_HALF_PS);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        frames    = frames + 1;
        read_data = in_bits[47:16];
        status    = in_bits[7:0];
        if ($isunknown(in_bits)) begin
            host_unknown = host_unknown + 1;
            $display("tb: xcheck host frame %0d (%s domain %0d address %h) read data %b status %b, bits %b at %0t ps",
                     frames, kind, domain, address, read_data, status, in_bits, $time);
        end else if (in_bits[71:48] != '0 || in_bits[15:8] != '0) begin
            fail($sformatf("frame %0d: MISO bytes 0 to 2 and 7 read %h %h", frames, in_bits[71:48], in_bits[15:8]));
        end
        if (status[7:4] !== 4'hA) fail($sformatf("frame %0d: status %h has no 0xA tag", frames, status));
        #(2 * SCLK_HALF_PS);
    endtask

    task automatic expect_frame(input bit write, input int domain, input logic [11:0] address,
                                input logic [31:0] data, input logic [7:0] want_status,
                                input logic [31:0] want_data);
        string kind;
        kind = "read";
        if (write) kind = "write";
        frame(write, domain, address, data);
        if (status !== want_status)
            fail($sformatf("%s domain %0d address %h: status %h, expected %h", kind,
                           domain, address, status, want_status));
        else if (!write && read_data !== want_data)
            fail($sformatf("read domain %0d address %h: %h, expected %h", domain, address, read_data, want_data));
    endtask

    task automatic read_expect(input int domain, input logic [11:0] address, input logic [31:0] want);
        expect_frame(1'b0, domain, address, 32'd0, 8'hA1, want);
    endtask

    task automatic write_expect(input int domain, input logic [11:0] address, input logic [31:0] data,
                                input logic [7:0] want_status);
        expect_frame(1'b1, domain, address, data, want_status, 32'd0);
    endtask

    longint in_flight_ns [3] = '{3160, 3200, 3220};

    task automatic wait_until(input longint time_ps);
        if (time_ps > $time) #(time_ps - $time);
    endtask

    task automatic expect_irq(input logic level);
        #(200 * NS);
        if (irq_n !== level) fail($sformatf("irq_n %b, expected %b", irq_n, level));
    endtask

    // ========================================================================
    // Script
    // ========================================================================

    initial begin
        // Idle through power-up and both target releases
        wait (releases[1] > 0 && releases[2] > 0);
        #(20 * US);

        // ctl domain
        read_expect(0, 12'h000, 32'h4F43_4D02);
        read_expect(0, 12'h00F, 32'h0000_0000);
        write_expect(0, 12'h00F, 32'h1234_5678, 8'hA1);
        read_expect(0, 12'h00F, 32'h1234_5678);
        read_expect(0, 12'h001, 32'h0000_0000);
        read_expect(0, 12'h002, 32'h0000_0303);
        write_expect(0, 12'h003, 32'h0000_0300, 8'hA1);
        read_expect(0, 12'h002, 32'h0000_0003);
        read_expect(0, 12'h005, 32'h0000_0000);
        write_expect(0, 12'h008, 32'h0000_0005, 8'hA1);
        read_expect(0, 12'h008, 32'h0000_0005);
        write_expect(0, 12'h007, 32'h0000_0007, 8'hA1);
        read_expect(0, 12'h7FF, 32'h0000_0000);

        // Domain without a port
        read_expect(DOMAINS, 12'h000, 32'h0000_0000);

        // Sequencer settings, window and gain loads, trims
        read_expect(1, 12'h001, 32'h0000_1000);
        read_expect(1, 12'h003, 32'd1536);
        write_expect(1, 12'h003, 32'd1024, 8'hA1);
        read_expect(1, 12'h003, 32'd1024);
        write_expect(1, 12'h006, 32'h0000_0155, 8'hA1);
        write_expect(1, 12'h007, 32'h0000_0001, 8'hA1);
        write_expect(1, 12'h010, 32'h0000_1005, 8'hA1);
        write_expect(1, 12'h011, 32'h0002_ABCD, 8'hA1);
        write_expect(1, 12'h012, 32'h0000_2003, 8'hA1);
        write_expect(1, 12'h013, 32'h0000_1234, 8'hA1);
        write_expect(1, 12'h014, 32'h0001_4321, 8'hA1);
        write_expect(1, 12'h028, 32'h0000_0015, 8'hA1);
        read_expect(1, 12'h028, 32'h0000_0015);
        read_expect(1, 12'h020, 32'h0003_0101);
        read_expect(1, 12'h032, 32'h0000_0224);

        // One step, a refused setting while it runs, then done and its
        // interrupt
        write_expect(1, 12'h000, 32'h0103_0002, 8'hA1);
        write_expect(1, 12'h003, 32'd512, 8'hA9);
        read_expect(1, 12'h001, 32'h0000_1001);
        wait_until(step_start_ps + 65 * US);
        read_expect(1, 12'h001, 32'h0000_1002);
        expect_irq(1'b0);
        write_expect(1, 12'h002, 32'h0000_0002, 8'hA1);
        expect_irq(1'b1);

        // Domain 2 block
        write_expect(2, 12'h001, 32'hCAFE_0001, 8'hA1);
        write_expect(2, 12'h7F0, 32'h0000_0000, 8'hA9);
        read_expect(2, 12'h001, 32'hCAFE_0001);
        read_expect(2, 12'h002, 32'h0000_0000);

        // Soft reset of each domain, accesses while held and after
        write_expect(0, 12'h004, 32'h0000_0001, 8'hA1);
        read_expect(0, 12'h005, 32'h0000_0001);
        expect_frame(1'b0, 1, 12'h003, 32'd0, 8'hA2, 32'd0);
        write_expect(0, 12'h004, 32'h0000_0000, 8'hA1);
        #(2 * US);
        read_expect(1, 12'h003, 32'd1536);
        read_expect(1, 12'h007, 32'h0000_0000);

        write_expect(0, 12'h004, 32'h0000_0002, 8'hA1);
        expect_frame(1'b1, 2, 12'h001, 32'h5555_AAAA, 8'hA2, 32'd0);
        write_expect(0, 12'h004, 32'h0000_0000, 8'hA1);
        #(2 * US);
        read_expect(2, 12'h001, 32'h0000_0000);

        // A step that loses its sram side to a reset of domain 2
        write_expect(1, 12'h000, 32'h0004_0001, 8'hA1);
        write_expect(0, 12'h004, 32'h0000_0002, 8'hA1);
        write_expect(0, 12'h004, 32'h0000_0000, 8'hA1);
        read_expect(1, 12'h001, 32'h0000_100A);
        wait_until(step_start_ps + 65 * US);
        write_expect(1, 12'h002, 32'h0000_0002, 8'hA1);

        // Lock loss of domain 1 with its clock stopped, then relock
        clock_stop[1] = 1'b1;
        locked[1]     = 1'b0;
        #(3 * US);
        expect_frame(1'b0, 1, 12'h001, 32'd0, 8'hA2, 32'd0);
        clock_stop[1] = 1'b0;
        #(1 * US);
        locked[1] = 1'b1;
        #(2 * US);
        read_expect(1, 12'h005, 32'd4);

        // Reset of domain 2 at three points after a read has been issued to
        // it: between the master's check and the bridge (0xA6 after the
        // timeout), before the strobe (0xA2) and after it (0xA3)
        foreach (in_flight_ns[trial]) begin
            fork
                frame(1'b0, 2, 12'h000, 32'd0);
                begin
                    #(in_flight_ns[trial] * NS);
                    locked[2] = 1'b0;
                    #(2 * US);
                    locked[2] = 1'b1;
                end
            join
            if (status !== 8'hA1 && status !== 8'hA2 && status !== 8'hA3 && status !== 8'hA6)
                fail($sformatf("read across a reset of domain 2: status %h", status));
            else
                $display("tb: note read with a reset of domain 2 %0d ns into the frame answered %h",
                         in_flight_ns[trial], status);
            #(3 * US);
            read_expect(2, 12'h000, 32'h0000_0000);
        end

        // Capture fault interrupt and its clear
        @(posedge ctl_clk);
        capture_fault_pulse <= 1'b1;
        @(posedge ctl_clk);
        capture_fault_pulse <= 1'b0;
        read_expect(0, 12'h006, 32'h0000_0004);
        expect_irq(1'b0);
        write_expect(0, 12'h006, 32'h0000_0004, 8'hA1);
        expect_irq(1'b1);

        // Domain 2 clock stopped without a reset: the access times out and
        // is abandoned, and the next one is served after the clock returns
        clock_stop[2] = 1'b1;
        #(1 * US);
        expect_frame(1'b0, 2, 12'h001, 32'd0, 8'hA4, 32'd0);
        clock_stop[2] = 1'b0;
        #(1 * US);
        write_expect(2, 12'h003, 32'h0BAD_F00D, 8'hA1);
        read_expect(2, 12'h003, 32'h0BAD_F00D);

        // Idle to the end
        #(20 * US);
        ending = 1'b1;
        #1;
        $display("tb: done frames=%0d errors=%0d findings=%0d host_unknown=%0d releases1=%0d releases2=%0d steps=%0d abandons=%0d strobes0=%0d strobes1=%0d strobes2=%0d time_us=%0d",
                 frames, errors, findings, host_unknown, releases[1], releases[2], steps_started, abandons,
                 strobes[0], strobes[1], strobes[2], $time / US);
        $finish;
    end

    initial begin
        #(3000 * US);
        fail("the script did not finish within 3 ms");
        $finish;
    end

    /* verilator lint_on ZERODLY */
    /* verilator lint_on INITIALDLY */
    /* verilator lint_on BLKSEQ */

endmodule
