// ============================================================================
// ocm_golden_top.sv  Golden recovery image top level
// ============================================================================

module ocm_golden_top (
    // host
    input  logic       spi_sclk,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       irq_n,
    output logic [3:0] led,

    // RGMII PHY, transmit idle
    output logic       rgmii_txc,
    output logic [3:0] rgmii_txd,
    output logic       rgmii_tx_ctl,
    output logic       phy_mdc,
    output logic       phy_rst_n,

    // SRAM, deselected
    output logic       sram_clk,
    output logic       sram_ce_n,
    output logic       sram_we_n,
    output logic       sram_oe_n,

    // configuration flash
    output logic       flash_cs_n,
    output logic       flash_mosi,
    input  logic       flash_miso,
    output logic       flash_wp_n,
    output logic       flash_hold_n
);

    // ------------------------------------------------------------------------
    // Oscillator and power-up reset
    // ------------------------------------------------------------------------

    logic ctl_clk, ctl_rst;

    OSCG #(.DIV(5)) u_oscillator (.OSC(ctl_clk));

    /* verilator lint_off PROCASSINIT */
    logic [3:0] power_up_count = 4'd0;
    logic       power_up_reset = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge ctl_clk) begin
        if (power_up_count != 4'hF) power_up_count <= power_up_count + 4'd1;
        power_up_reset <= power_up_count != 4'hF;
    end

    assign ctl_rst = power_up_reset;

    // ------------------------------------------------------------------------
    // Host registers
    // ------------------------------------------------------------------------

    localparam int DOMAINS = 6;
    localparam int CTL = 0, ETH = 3, FLASH = 5;

    // The dsp, sram and fit domains are absent and answer as held in reset
    localparam logic [DOMAINS-1:0] ABSENT = 6'b01_0110;

    logic                  spi_miso_out, spi_miso_enable;

    /* verilator lint_off UNUSEDSIGNAL */
    // Slices of the absent domains are tied and never read
    logic [DOMAINS-1:0]    reg_write, reg_read, reg_refused;
    logic [DOMAINS*12-1:0] reg_address;
    logic [DOMAINS*32-1:0] reg_write_data, reg_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    ocm_host_port #(
        .DOMAINS         (DOMAINS),
        .LOCAL           (~ABSENT),
        .ABSENT          (ABSENT)
    ) u_host (
        .clk             (ctl_clk),
        .rst             (ctl_rst),
        .spi_sclk        (spi_sclk),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso_out),
        .spi_miso_enable (spi_miso_enable),
        .target_clk      ('0),
        .target_rst      ('0),
        .target_in_reset (),
        .reg_write       (reg_write),
        .reg_read        (reg_read),
        .reg_address     (reg_address),
        .reg_write_data  (reg_write_data),
        .reg_read_data   (reg_read_data),
        .reg_refused     (reg_refused)
    );

    assign spi_miso = spi_miso_enable ? spi_miso_out : 1'bz;

    for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_absent
        if (ABSENT[domain]) begin : g_tie
            assign reg_read_data[32*domain +: 32] = '0;
            assign reg_refused[domain]            = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // ctl registers, IMAGE reads 1
    // ------------------------------------------------------------------------

    ocm_ctl_regs #(.GOLDEN(1'b1), .VERSION(8'h01)) u_ctl_regs (
        .clk                 (ctl_clk),
        .rst                 (ctl_rst),
        .reg_write           (reg_write[CTL]),
        .reg_read            (reg_read[CTL]),
        .reg_address         (reg_address[12*CTL +: 12]),
        .reg_write_data      (reg_write_data[32*CTL +: 32]),
        .reg_read_data       (reg_read_data[32*CTL +: 32]),
        .reg_refused         (reg_refused[CTL]),
        .pll_a_locked        (1'b0),
        .pll_b_locked        (1'b0),
        .domain_in_reset     (4'b1011),
        .step_done_level     (1'b0),
        .sweep_dropped_pulse (1'b0),
        .capture_fault_pulse (1'b0),
        .soft_reset          (),
        .lock_status         (),
        .led                 (led),
        .irq_n               (irq_n)
    );

    // ------------------------------------------------------------------------
    // eth register: the PHY is held in reset until the host releases it
    // ------------------------------------------------------------------------

    localparam logic [11:0] ADDRESS_PHY_CONTROL = 12'h000;

    logic phy_hold;

    always_ff @(posedge ctl_clk or posedge ctl_rst) begin
        if (ctl_rst) begin
            phy_hold                    <= 1'b1;
            reg_read_data[32*ETH +: 32] <= '0;
        end else begin
            if (reg_write[ETH] && reg_address[12*ETH +: 12] == ADDRESS_PHY_CONTROL)
                phy_hold <= reg_write_data[32*ETH];
            if (reg_read[ETH])
                reg_read_data[32*ETH +: 32] <= reg_address[12*ETH +: 12] == ADDRESS_PHY_CONTROL ?
                                               {31'b0, phy_hold} : '0;
        end
    end

    assign reg_refused[ETH] = 1'b0;
    assign phy_rst_n        = !phy_hold;
    assign rgmii_txc        = 1'b0;
    assign rgmii_txd        = 4'h0;
    assign rgmii_tx_ctl     = 1'b0;
    assign phy_mdc          = 1'b0;

    assign sram_clk  = 1'b0;
    assign sram_ce_n = 1'b1;
    assign sram_we_n = 1'b1;
    assign sram_oe_n = 1'b1;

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

    USRMCLK u_flash_clock (
        .USRMCLKI  (flash_sclk),
        .USRMCLKTS (1'b0)
    );

endmodule
