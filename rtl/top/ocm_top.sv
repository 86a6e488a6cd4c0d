// ============================================================================
// ocm_top.sv  Spectrum monitor production image top level
// ============================================================================

module ocm_top #(
    parameter int PHY_RESET_CYCLES  = 1_250_000,
    parameter int CYCLES_PER_SECOND = 125_000_000
) (
    // reference and host
    input  logic        ref_clk_25,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        pps_in,
    output logic        irq_n,
    output logic [3:0]  led,

    // ADC X, left side
    input  logic        adcx_dclk,
    input  logic        adcx_frame,
    input  logic [7:0]  adcx_data,

    // ADC Y, right side
    input  logic        adcy_dclk,
    input  logic        adcy_frame,
    input  logic [7:0]  adcy_data,

    // SRAM
    output logic        sram_clk,
    output logic [19:0] sram_a,
    inout  wire  [35:0] sram_dq,
    output logic        sram_ce_n,
    output logic        sram_we_n,
    output logic        sram_adv_ld_n,
    output logic [3:0]  sram_bw_n,
    output logic        sram_oe_n,
    output logic        sram_cen_n,

    // RGMII PHY
    output logic        rgmii_txc,
    output logic [3:0]  rgmii_txd,
    output logic        rgmii_tx_ctl,
    input  logic        rgmii_rxc,
    input  logic [3:0]  rgmii_rxd,
    input  logic        rgmii_rx_ctl,
    output logic        phy_mdc,
    inout  wire         phy_mdio,
    output logic        phy_rst_n,

    // configuration flash
    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso,
    output logic        flash_wp_n,
    output logic        flash_hold_n
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic ctl_clk, ctl_rst, dsp_clk, dsp_rst, eth_clk, eth_clk90, eth_rst;
    logic fit_clk, fit_rst, sram_clock, sram_rst, pll_a_locked, pll_b_locked;
    logic [3:0] soft_reset;

    ocm_clocks u_clocks (
        .ref_clk_25   (ref_clk_25),
        .soft_reset   (soft_reset),
        .ctl_clk      (ctl_clk),
        .ctl_rst      (ctl_rst),
        .dsp_clk      (dsp_clk),
        .dsp_rst      (dsp_rst),
        .eth_clk      (eth_clk),
        .eth_clk90    (eth_clk90),
        .eth_rst      (eth_rst),
        .fit_clk      (fit_clk),
        .fit_rst      (fit_rst),
        .sram_clk     (sram_clock),
        .sram_rst     (sram_rst),
        .pll_a_locked (pll_a_locked),
        .pll_b_locked (pll_b_locked)
    );

    // ------------------------------------------------------------------------
    // Chain and sequencer signals
    // ------------------------------------------------------------------------

    logic [1:0]   capture_ready, capture_training, capture_fault;
    logic [15:0]  epoch_count;
    logic [31:0]  fault_count, clock_rate;
    logic [13:0]  frame_tap;
    logic [3:0]   word_offset;
    logic [111:0] lane_trim;

    logic [1:0]         window_write, gain_write;
    logic [11:0]        window_address;
    logic signed [17:0] window_data;
    logic [10:0]        gain_bin;
    logic signed [16:0] gain_re, gain_im;

    logic [10:0] fft_scale;
    logic        cal_mode;
    logic        step_start, step_last;
    logic [14:0] step_index;
    logic [3:0]  step_slot;
    logic [10:0] step_count;
    logic [4:0]  step_frames_log2;
    logic [7:0]  step_settle;

    logic [1:0]   chain_step_busy, chain_step_done, chain_step_bad, chain_step_ovf;
    logic [1:0]   dump_valid, dump_ready;
    logic [113:0] dump_data;

    logic         step_done_level;
    logic [31:0]  seq_status;
    logic [31:0]  sweeps_dropped_sram;

    // ------------------------------------------------------------------------
    // Host registers
    // ------------------------------------------------------------------------

    localparam int DOMAINS = 6;
    localparam int CTL = 0, DSP = 1, SRAM = 2, ETH = 3, FIT = 4, FLASH = 5;

    // dsp and eth blocks answer two cycles after their strobe
    localparam logic [4*DOMAINS-1:0] RESPONSE_DELAYS = {4'd1, 4'd1, 4'd2, 4'd1, 4'd2, 4'd1};

    logic                  spi_miso_out, spi_miso_enable;
    logic [DOMAINS-1:0]    target_clk, target_rst;
    /* verilator lint_off UNUSEDSIGNAL */
    // ctl and flash are never in reset
    logic [DOMAINS-1:0]    target_in_reset;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [DOMAINS-1:0]    reg_write, reg_read, reg_refused;
    logic [DOMAINS*12-1:0] reg_address;
    logic [DOMAINS*32-1:0] reg_write_data;
    logic [DOMAINS*32-1:0] reg_read_data;

    assign target_clk = {ctl_clk, fit_clk, eth_clk, sram_clock, dsp_clk, ctl_clk};
    assign target_rst = {ctl_rst, fit_rst, eth_rst, sram_rst, dsp_rst, ctl_rst};

    // ctl and flash blocks run in ctl_clk
    ocm_host_port #(
        .DOMAINS         (DOMAINS),
        .LOCAL           (6'b10_0001),
        .RESPONSE_DELAYS (RESPONSE_DELAYS)
    ) u_host (
        .clk             (ctl_clk),
        .rst             (ctl_rst),
        .spi_sclk        (spi_sclk),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso_out),
        .spi_miso_enable (spi_miso_enable),
        .target_clk      (target_clk),
        .target_rst      (target_rst),
        .target_in_reset (target_in_reset),
        .reg_write       (reg_write),
        .reg_read        (reg_read),
        .reg_address     (reg_address),
        .reg_write_data  (reg_write_data),
        .reg_read_data   (reg_read_data),
        .reg_refused     (reg_refused)
    );

    assign spi_miso = spi_miso_enable ? spi_miso_out : 1'bz;

    // ------------------------------------------------------------------------
    // ctl registers
    // ------------------------------------------------------------------------

    logic pll_a_locked_ctl, pll_b_locked_ctl, step_done_ctl;
    logic [15:0] lock_status;
    logic [1:0] capture_fault_ctl;

    ocm_sync #(.WIDTH(3)) u_ctl_levels (
        .clk      (ctl_clk),
        .rst      (ctl_rst),
        .in_async ({step_done_level, pll_b_locked, pll_a_locked}),
        .out_sync ({step_done_ctl, pll_b_locked_ctl, pll_a_locked_ctl})
    );

    for (genvar chain = 0; chain < 2; chain++) begin : g_fault_to_ctl
        ocm_pulse_sync u_fault (
            .src_clk   (dsp_clk),
            .src_rst   (dsp_rst),
            .src_pulse (capture_fault[chain]),
            .dst_clk   (ctl_clk),
            .dst_rst   (ctl_rst),
            .dst_pulse (capture_fault_ctl[chain])
        );
    end

    // A change of the dropped-sweep count raises the interrupt source
    logic [31:0] sweeps_dropped_seen;
    logic        sweep_dropped_sram, sweep_dropped_ctl;

    always_ff @(posedge sram_clock or posedge sram_rst) begin
        if (sram_rst) begin
            sweeps_dropped_seen <= '0;
            sweep_dropped_sram  <= 1'b0;
        end else begin
            sweeps_dropped_seen <= sweeps_dropped_sram;
            sweep_dropped_sram  <= sweeps_dropped_sram != sweeps_dropped_seen;
        end
    end

    ocm_pulse_sync u_dropped_to_ctl (
        .src_clk   (sram_clock),
        .src_rst   (sram_rst),
        .src_pulse (sweep_dropped_sram),
        .dst_clk   (ctl_clk),
        .dst_rst   (ctl_rst),
        .dst_pulse (sweep_dropped_ctl)
    );

    ocm_ctl_regs #(.VERSION(8'h02)) u_ctl_regs (
        .clk                 (ctl_clk),
        .rst                 (ctl_rst),
        .reg_write           (reg_write[CTL]),
        .reg_read            (reg_read[CTL]),
        .reg_address         (reg_address[12*CTL +: 12]),
        .reg_write_data      (reg_write_data[32*CTL +: 32]),
        .reg_read_data       (reg_read_data[32*CTL +: 32]),
        .reg_refused         (reg_refused[CTL]),
        .pll_a_locked        (pll_a_locked_ctl),
        .pll_b_locked        (pll_b_locked_ctl),
        .domain_in_reset     (target_in_reset[FIT:DSP]),
        .step_done_level     (step_done_ctl),
        .sweep_dropped_pulse (sweep_dropped_ctl),
        .capture_fault_pulse (|capture_fault_ctl),
        .soft_reset          (soft_reset),
        .lock_status         (lock_status),
        .led                 (led),
        .irq_n               (irq_n)
    );

    // ------------------------------------------------------------------------
    // Polarization chains, X on the left and Y on the right
    // ------------------------------------------------------------------------

    for (genvar chain = 0; chain < 2; chain++) begin : g_chain
        logic        adc_dclk, adc_frame;
        logic [7:0]  adc_data;
        assign adc_dclk  = chain == 0 ? adcx_dclk  : adcy_dclk;
        assign adc_frame = chain == 0 ? adcx_frame : adcy_frame;
        assign adc_data  = chain == 0 ? adcx_data  : adcy_data;

        // Capture
        logic        fifo_read, fifo_empty;
        logic [32:0] fifo_data;

        ocm_capture u_capture (
            .adc_dclk         (adc_dclk),
            .adc_frame        (adc_frame),
            .adc_data         (adc_data),
            .dsp_clk          (dsp_clk),
            .dsp_rst          (dsp_rst),
            .lane_trim        (lane_trim[56*chain +: 56]),
            .fifo_read        (fifo_read),
            .fifo_data        (fifo_data),
            .fifo_empty       (fifo_empty),
            .capture_ready    (capture_ready[chain]),
            .capture_training (capture_training[chain]),
            .capture_fault    (capture_fault[chain]),
            .epoch_count      (epoch_count[8*chain +: 8]),
            .fault_count      (fault_count[16*chain +: 16]),
            .clock_rate       (clock_rate[16*chain +: 16]),
            .frame_tap        (frame_tap[7*chain +: 7]),
            .word_offset      (word_offset[2*chain +: 2])
        );

        // Polyphase filter
        logic               pfb_valid, pfb_first, pfb_last, pfb_clean, pfb_cal, pfb_ovf;
        logic signed [17:0] pfb_a_re, pfb_a_im, pfb_b_re, pfb_b_im;

        ocm_pfb u_pfb (
            .clk            (dsp_clk),
            .rst            (dsp_rst),
            .fifo_read      (fifo_read),
            .fifo_data      (fifo_data),
            .fifo_empty     (fifo_empty),
            .window_write   (window_write[chain]),
            .window_address (window_address),
            .window_data    (window_data),
            .out_valid      (pfb_valid),
            .out_first      (pfb_first),
            .out_last       (pfb_last),
            .out_clean      (pfb_clean),
            .out_cal        (pfb_cal),
            .out_ovf        (pfb_ovf),
            .out_a_re       (pfb_a_re),
            .out_a_im       (pfb_a_im),
            .out_b_re       (pfb_b_re),
            .out_b_im       (pfb_b_im)
        );

        // FFT
        logic               fft_valid, fft_first, fft_last, fft_clean, fft_cal, fft_ovf;
        logic signed [17:0] fft_a_re, fft_a_im, fft_b_re, fft_b_im;

        ocm_fft u_fft (
            .clk       (dsp_clk),
            .rst       (dsp_rst),
            .scale     (fft_scale),
            .in_valid  (pfb_valid),
            .in_first  (pfb_first),
            .in_last   (pfb_last),
            .in_clean  (pfb_clean),
            .in_cal    (pfb_cal),
            .in_ovf    (pfb_ovf),
            .in_a_re   (pfb_a_re),
            .in_a_im   (pfb_a_im),
            .in_b_re   (pfb_b_re),
            .in_b_im   (pfb_b_im),
            .out_valid (fft_valid),
            .out_first (fft_first),
            .out_last  (fft_last),
            .out_clean (fft_clean),
            .out_cal   (fft_cal),
            .out_ovf   (fft_ovf),
            .out_a_re  (fft_a_re),
            .out_a_im  (fft_a_im),
            .out_b_re  (fft_b_re),
            .out_b_im  (fft_b_im)
        );

        // Image correction
        logic               corr_valid, corr_first, corr_last, corr_clean, corr_cal, corr_ovf;
        logic signed [17:0] corr_a_re, corr_a_im, corr_b_re, corr_b_im;

        ocm_imgcorr u_imgcorr (
            .clk        (dsp_clk),
            .rst        (dsp_rst),
            .cal_mode   (cal_mode),
            .gain_write (gain_write[chain]),
            .gain_bin   (gain_bin),
            .gain_re    (gain_re),
            .gain_im    (gain_im),
            .in_valid   (fft_valid),
            .in_first   (fft_first),
            .in_last    (fft_last),
            .in_clean   (fft_clean),
            .in_cal     (fft_cal),
            .in_ovf     (fft_ovf),
            .in_a_re    (fft_a_re),
            .in_a_im    (fft_a_im),
            .in_b_re    (fft_b_re),
            .in_b_im    (fft_b_im),
            .out_valid  (corr_valid),
            .out_first  (corr_first),
            .out_last   (corr_last),
            .out_clean  (corr_clean),
            .out_cal    (corr_cal),
            .out_ovf    (corr_ovf),
            .out_a_re   (corr_a_re),
            .out_a_im   (corr_a_im),
            .out_b_re   (corr_b_re),
            .out_b_im   (corr_b_im)
        );

        // Power and accumulation
        ocm_power u_power (
            .clk              (dsp_clk),
            .rst              (dsp_rst),
            .in_valid         (corr_valid),
            .in_first         (corr_first),
            .in_last          (corr_last),
            .in_clean         (corr_clean),
            .in_cal           (corr_cal),
            .in_ovf           (corr_ovf),
            .in_a_re          (corr_a_re),
            .in_a_im          (corr_a_im),
            .in_b_re          (corr_b_re),
            .in_b_im          (corr_b_im),
            .step_start       (step_start),
            .step_index       (step_index),
            .step_slot        (step_slot),
            .step_last        (step_last),
            .step_count       (step_count),
            .step_frames_log2 (step_frames_log2),
            .step_settle      (step_settle),
            .capture_fault    (capture_fault[chain]),
            .step_busy        (chain_step_busy[chain]),
            .step_done        (chain_step_done[chain]),
            .step_bad         (chain_step_bad[chain]),
            .step_ovf         (chain_step_ovf[chain]),
            .dump_valid       (dump_valid[chain]),
            .dump_ready       (dump_ready[chain]),
            .dump_data        (dump_data[57*chain +: 57])
        );
    end

    // ------------------------------------------------------------------------
    // Sweep sequencer
    // ------------------------------------------------------------------------

    logic [1:0]  dump_written_sram, dump_written_dsp;
    logic [15:0] slot_busy_sram, slot_busy_dsp;

    for (genvar chain = 0; chain < 2; chain++) begin : g_written
        ocm_pulse_sync u_written (
            .src_clk   (sram_clock),
            .src_rst   (sram_rst),
            .src_pulse (dump_written_sram[chain]),
            .dst_clk   (dsp_clk),
            .dst_rst   (dsp_rst),
            .dst_pulse (dump_written_dsp[chain])
        );
    end

    logic sram_in_reset_dsp;

    ocm_sync #(.WIDTH(17)) u_slot_busy_sync (
        .clk      (dsp_clk),
        .rst      (dsp_rst),
        .in_async ({sram_rst, slot_busy_sram}),
        .out_sync ({sram_in_reset_dsp, slot_busy_dsp})
    );

    ocm_sequencer u_sequencer (
        .clk              (dsp_clk),
        .rst              (dsp_rst),
        .reg_write        (reg_write[DSP]),
        .reg_read         (reg_read[DSP]),
        .reg_address      (reg_address[12*DSP +: 12]),
        .reg_write_data   (reg_write_data[32*DSP +: 32]),
        .reg_read_data    (reg_read_data[32*DSP +: 32]),
        .reg_refused      (reg_refused[DSP]),
        .capture_ready    (capture_ready),
        .capture_training (capture_training),
        .epoch_count      (epoch_count),
        .fault_count      (fault_count),
        .clock_rate       (clock_rate),
        .frame_tap        (frame_tap),
        .word_offset      (word_offset),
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
        .chain_step_busy  (chain_step_busy),
        .chain_step_done  (chain_step_done),
        .chain_step_bad   (chain_step_bad),
        .chain_step_ovf   (chain_step_ovf),
        .dump_written     (dump_written_dsp),
        .slot_busy        (slot_busy_dsp),
        .sram_in_reset    (sram_in_reset_dsp),
        .step_done_level  (step_done_level),
        .status           (seq_status)
    );

    // ------------------------------------------------------------------------
    // Stitcher and SRAM
    // ------------------------------------------------------------------------

    logic        sweep_done_toggle, stream_read, stream_empty, stream_done;
    /* verilator lint_off SYNCASYNCNET */ // also gates the fit done toggle
    logic         fit_link_rst;
    /* verilator lint_on SYNCASYNCNET */
    logic         fit_job_update, fit_job_ready, fit_job_done;
    logic         fit_read_valid, fit_read_ready, fit_data_valid, fit_result_toggle;
    logic [46:0]  fit_job_data;
    logic [19:0]  fit_read_address;
    logic [35:0]  fit_data;
    logic [415:0] fit_result_words;
    logic [3:0]  sweep_done_slot;
    logic [37:0] stream_data;

    ocm_stitcher u_stitcher (
        .sram_clk          (sram_clock),
        .sram_rst          (sram_rst),
        .dsp_clk           (dsp_clk),
        .dsp_rst           (dsp_rst),
        .dump_x_valid      (dump_valid[0]),
        .dump_x_ready      (dump_ready[0]),
        .dump_x_data       (dump_data[56:0]),
        .dump_y_valid      (dump_valid[1]),
        .dump_y_ready      (dump_ready[1]),
        .dump_y_data       (dump_data[113:57]),
        .dump_x_written    (dump_written_sram[0]),
        .dump_y_written    (dump_written_sram[1]),
        .slot_busy         (slot_busy_sram),
        .sweeps_dropped    (sweeps_dropped_sram),
        .sweep_done_toggle (sweep_done_toggle),
        .sweep_done_slot   (sweep_done_slot),
        .eth_clk           (eth_clk),
        .eth_rst           (eth_rst),
        .stream_read       (stream_read),
        .stream_empty      (stream_empty),
        .stream_data       (stream_data),
        .stream_done_eth   (stream_done),
        .fit_clk           (fit_clk),
        .fit_rst           (fit_rst),
        .fit_link_rst      (fit_link_rst),
        .fit_job_update    (fit_job_update),
        .fit_job_data      (fit_job_data),
        .fit_job_ready     (fit_job_ready),
        .fit_job_done      (fit_job_done),
        .fit_read_valid    (fit_read_valid),
        .fit_read_ready    (fit_read_ready),
        .fit_read_address  (fit_read_address),
        .fit_data_valid    (fit_data_valid),
        .fit_data          (fit_data),
        .reg_write         (reg_write[SRAM]),
        .reg_read          (reg_read[SRAM]),
        .reg_address       (reg_address[12*SRAM +: 12]),
        .reg_write_data    (reg_write_data[32*SRAM +: 32]),
        .reg_read_data     (reg_read_data[32*SRAM +: 32]),
        .reg_refused       (reg_refused[SRAM]),
        .sram_clk_pad      (sram_clk),
        .sram_a            (sram_a),
        .sram_dq           (sram_dq),
        .sram_ce_n         (sram_ce_n),
        .sram_we_n         (sram_we_n),
        .sram_adv_ld_n     (sram_adv_ld_n),
        .sram_bw_n         (sram_bw_n),
        .sram_oe_n         (sram_oe_n),
        .sram_cen_n        (sram_cen_n)
    );

    // ------------------------------------------------------------------------
    // Fit unit
    // ------------------------------------------------------------------------

    ocm_fit u_fit (
        .clk            (fit_clk),
        .rst            (fit_rst),
        .link_rst       (fit_link_rst),
        .reg_write      (reg_write[FIT]),
        .reg_read       (reg_read[FIT]),
        .reg_address    (reg_address[12*FIT +: 12]),
        .reg_write_data (reg_write_data[32*FIT +: 32]),
        .reg_read_data  (reg_read_data[32*FIT +: 32]),
        .reg_refused    (reg_refused[FIT]),
        .job_update     (fit_job_update),
        .job_data       (fit_job_data),
        .job_ready      (fit_job_ready),
        .job_done       (fit_job_done),
        .read_valid     (fit_read_valid),
        .read_ready     (fit_read_ready),
        .read_address   (fit_read_address),
        .data_valid     (fit_data_valid),
        .data           (fit_data),
        .result_toggle  (fit_result_toggle),
        .result_words   (fit_result_words)
    );

    // ------------------------------------------------------------------------
    // Status snapshot for the status packet
    // ------------------------------------------------------------------------

    logic [95:0]  status_dsp, status_dsp_eth;
    logic [31:0]  status_ctl_eth, status_sram_eth;
    logic         status_update;
    logic         status_toggle;

    // dsp words: SEQ_STATUS, X_CAPTURE, Y_CAPTURE as the registers read
    assign status_dsp = {
        {fault_count[31:16], epoch_count[15:8], 6'b0, capture_training[1], capture_ready[1]},
        {fault_count[15:0],  epoch_count[7:0],  6'b0, capture_training[0], capture_ready[0]},
        seq_status
    };

    ocm_bundle_sync #(.WIDTH(96)) u_status_dsp (
        .src_clk    (dsp_clk),
        .src_rst    (dsp_rst),
        .src_data   (status_dsp),
        .dst_clk    (eth_clk),
        .dst_rst    (eth_rst),
        .dst_data   (status_dsp_eth),
        .dst_update (status_update)
    );

    ocm_bundle_sync #(.WIDTH(32)) u_status_ctl (
        .src_clk    (ctl_clk),
        .src_rst    (ctl_rst),
        .src_data   ({lock_status, 12'b0, target_in_reset[FIT:DSP]}),
        .dst_clk    (eth_clk),
        .dst_rst    (eth_rst),
        .dst_data   (status_ctl_eth),
        .dst_update ()
    );

    ocm_bundle_sync #(.WIDTH(32)) u_status_sram (
        .src_clk    (sram_clock),
        .src_rst    (sram_rst),
        .src_data   (sweeps_dropped_sram),
        .dst_clk    (eth_clk),
        .dst_rst    (eth_rst),
        .dst_data   (status_sram_eth),
        .dst_update ()
    );

    always_ff @(posedge eth_clk or posedge eth_rst) begin
        if (eth_rst)            status_toggle <= 1'b0;
        else if (status_update) status_toggle <= ~status_toggle;
    end

    // ------------------------------------------------------------------------
    // Ethernet
    // ------------------------------------------------------------------------

    ocm_eth #(
        .PHY_RESET_CYCLES  (PHY_RESET_CYCLES),
        .CYCLES_PER_SECOND (CYCLES_PER_SECOND)
    ) u_eth (
        .eth_clk           (eth_clk),
        .eth_clk90         (eth_clk90),
        .eth_rst           (eth_rst),
        .stream_read       (stream_read),
        .stream_empty      (stream_empty),
        .stream_data       (stream_data),
        .stream_done       (stream_done),
        .sweep_done_toggle (sweep_done_toggle),
        .sweep_done_slot   (sweep_done_slot),
        .status_toggle     (status_toggle),
        .status_words      ({status_dsp_eth[31:0], status_dsp_eth[63:32], status_dsp_eth[95:64],
                             status_sram_eth, status_ctl_eth, 32'd0}),
        .fit_result_toggle (fit_result_toggle),
        .fit_result_words  (fit_result_words),
        .pps_in            (pps_in),
        .reg_write         (reg_write[ETH]),
        .reg_read          (reg_read[ETH]),
        .reg_address       (reg_address[12*ETH +: 12]),
        .reg_write_data    (reg_write_data[32*ETH +: 32]),
        .reg_read_data     (reg_read_data[32*ETH +: 32]),
        .reg_refused       (reg_refused[ETH]),
        .rgmii_txc         (rgmii_txc),
        .rgmii_txd         (rgmii_txd),
        .rgmii_tx_ctl      (rgmii_tx_ctl),
        .rgmii_rxc         (rgmii_rxc),
        .rgmii_rxd         (rgmii_rxd),
        .rgmii_rx_ctl      (rgmii_rx_ctl),
        .phy_mdc           (phy_mdc),
        .phy_mdio          (phy_mdio),
        .phy_rst_n         (phy_rst_n)
    );

    // ------------------------------------------------------------------------
    // Configuration flash
    // ------------------------------------------------------------------------

    logic flash_sclk;

    ocm_flash_bridge u_flash (
        .clk            (ctl_clk),
        .rst            (ctl_rst),
        .reg_write      (reg_write[FLASH]),
        .reg_read       (reg_read[FLASH]),
        .reg_address    (reg_address[12*FLASH +: 12]),
        .reg_write_data (reg_write_data[32*FLASH +: 32]),
        .reg_read_data  (reg_read_data[32*FLASH +: 32]),
        .reg_refused    (reg_refused[FLASH]),
        .flash_sclk     (flash_sclk),
        .flash_cs_n     (flash_cs_n),
        .flash_mosi     (flash_mosi),
        .flash_miso     (flash_miso),
        .flash_wp_n     (flash_wp_n),
        .flash_hold_n   (flash_hold_n)
    );

    // The configuration clock pin is reached only through USRMCLK
    USRMCLK u_flash_clock (
        .USRMCLKI  (flash_sclk),
        .USRMCLKTS (1'b0)
    );

endmodule
