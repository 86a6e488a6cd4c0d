// ============================================================================
// tb_golden.sv  Golden image over SPI with the behavioural flash
// ============================================================================

`timescale 1ps/1ps

module tb_golden;

    // Status bytes
    localparam logic [7:0] DONE     = 8'hA1;
    localparam logic [7:0] REFUSED  = 8'hA9;
    localparam logic [7:0] IN_RESET = 8'hA2;

    localparam logic [2:0] CTL = 3'd0, DSP = 3'd1, SRAM = 3'd2, ETH = 3'd3, FIT = 3'd4, FLASH = 3'd5;

    wire        spi_sclk, spi_cs_n, spi_mosi, spi_miso;
    wire        irq_n, rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_rst_n;
    wire [3:0]  led, rgmii_txd;
    wire        sram_clk, sram_ce_n, sram_we_n, sram_oe_n;
    wire        flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;

    ocm_golden_top u_golden (
        .spi_sclk     (spi_sclk),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .irq_n        (irq_n),
        .led          (led),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .phy_mdc      (phy_mdc),
        .phy_rst_n    (phy_rst_n),
        .sram_clk     (sram_clk),
        .sram_ce_n    (sram_ce_n),
        .sram_we_n    (sram_we_n),
        .sram_oe_n    (sram_oe_n),
        .flash_cs_n   (flash_cs_n),
        .flash_mosi   (flash_mosi),
        .flash_miso   (flash_miso),
        .flash_wp_n   (flash_wp_n),
        .flash_hold_n (flash_hold_n)
    );

    spi_host u_host (
        .sclk (spi_sclk),
        .cs_n (spi_cs_n),
        .mosi (spi_mosi),
        .miso (spi_miso)
    );

    // The flash clock is the configuration pin behind USRMCLK
    spi_flash #(
        .PROGRAM_PS  (20_000_000),
        .ERASE_4K_PS (100_000_000)
    ) u_flash (
        .sclk   (u_golden.u_flash_clock.MCLK),
        .cs_n   (flash_cs_n),
        .mosi   (flash_mosi),
        .miso   (flash_miso),
        .wp_n   (flash_wp_n),
        .hold_n (flash_hold_n)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int errors = 0;
    int checks = 0;
    int frames = 0;

    task automatic expect_value(input string what, input longint got, input longint wanted);
        checks = checks + 1;
        if (got != wanted) begin
            errors = errors + 1;
            $display("tb: error %s: got %0h, expected %0h at %0t ps", what, got, wanted, $time);
        end
    endtask

    task automatic access(input logic write, input logic [2:0] domain, input logic [11:0] address,
                          input logic [31:0] value, input logic [7:0] wanted_status,
                          output logic [31:0] read_data);
        logic [7:0] status;
        u_host.transfer(write, domain, address, value, read_data, status);
        frames = frames + 1;
        expect_value($sformatf("status of %s %0d:%03h", write ? "write" : "read", domain, address),
                     status, wanted_status);
    endtask

    task automatic flash_command(input logic [7:0] opcode, input logic [23:0] address, input int length);
        logic [31:0] value;
        int          polls = 0;
        access(1'b1, FLASH, 12'h002, 32'(address), DONE, value);
        access(1'b1, FLASH, 12'h003, 32'(length), DONE, value);
        access(1'b1, FLASH, 12'h001, 32'(opcode), DONE, value);
        do begin
            access(1'b0, FLASH, 12'h000, 32'h0, DONE, value);
            polls = polls + 1;
        end while (value[0] && polls < 2000);
        expect_value($sformatf("done after %02h", opcode), value[1:0], 2'b10);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    logic [31:0] value;
    logic [31:0] identity = '0;

    initial begin
        for (int address = 24'hC0_0000; address < 24'hC0_1000; address++)
            u_flash.memory[address] = 8'(address * 7 + 3);

        // Reset state of the pins
        #(2_000_000);
        expect_value("PHY reset held", phy_rst_n, 0);
        expect_value("SRAM deselected", {sram_ce_n, sram_we_n, sram_oe_n, sram_clk}, 4'b1110);
        expect_value("RGMII transmit idle", {rgmii_txc, rgmii_tx_ctl, rgmii_txd}, 0);
        expect_value("flash deselected", {flash_cs_n, flash_wp_n, flash_hold_n}, 3'b101);

        // ctl block
        access(1'b0, CTL, 12'h000, 32'h0, DONE, value);
        identity = value;
        expect_value("ID", value, 32'h4F43_4D01);
        access(1'b0, CTL, 12'h001, 32'h0, DONE, value);
        expect_value("IMAGE", value, 1);
        access(1'b0, CTL, 12'h002, 32'h0, DONE, value);
        expect_value("LOCK", value, 32'h0300);
        access(1'b0, CTL, 12'h005, 32'h0, DONE, value);
        expect_value("RESET_STATE", value, 32'hB);
        access(1'b1, CTL, 12'h008, 32'h5, DONE, value);
        expect_value("LED pins", led, 4'h5);

        // Absent domains
        access(1'b0, DSP, 12'h001, 32'h0, IN_RESET, value);
        access(1'b1, SRAM, 12'h000, 32'h1, IN_RESET, value);
        access(1'b0, FIT, 12'h000, 32'h0, IN_RESET, value);

        // eth: the PHY leaves reset only when the host asks
        access(1'b0, ETH, 12'h000, 32'h0, DONE, value);
        expect_value("PHY_CONTROL at reset", value, 1);
        access(1'b1, ETH, 12'h000, 32'h0, DONE, value);
        expect_value("PHY released", phy_rst_n, 1);
        access(1'b1, ETH, 12'h000, 32'h1, DONE, value);
        expect_value("PHY held again", phy_rst_n, 0);

        // Flash through USRMCLK
        flash_command(8'h9F, 24'h0, 3);
        access(1'b0, FLASH, 12'h004, 32'h0, DONE, value);
        expect_value("JEDEC ID", value, 32'hEF40_1800);
        flash_command(8'h03, 24'hC0_0010, 4);
        access(1'b0, FLASH, 12'h004, 32'h0, DONE, value);
        expect_value("golden bytes", value, {8'(24'hC0_0010 * 7 + 3), 8'(24'hC0_0011 * 7 + 3),
                                             8'(24'hC0_0012 * 7 + 3), 8'(24'hC0_0013 * 7 + 3)});
        flash_command(8'h20, 24'h01_0000, 1);
        expect_value("erases reaching the flash", u_flash.erases, 1);

        // Refusals reach the SPI status byte
        access(1'b1, FLASH, 12'h002, 32'hC0_0000, DONE, value);
        access(1'b1, FLASH, 12'h001, 32'h20, REFUSED, value);
        access(1'b0, FLASH, 12'h000, 32'h0, DONE, value);
        expect_value("golden refusal code", value[7:4], 5);
        access(1'b1, FLASH, 12'h001, 32'hC7, REFUSED, value);
        expect_value("erases after the refusals", u_flash.erases, 1);
        expect_value("flash timing errors", u_flash.timing_errors, 0);

        $display("tb: done errors=%0d checks=%0d frames=%0d id=%08h", errors, checks, frames, identity);
        $finish;
    end

endmodule
