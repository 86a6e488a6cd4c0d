// ============================================================================
// ocm_ctl_regs.sv  ctl domain registers, locks, resets, interrupt
// ============================================================================

module ocm_ctl_regs #(
    parameter logic       GOLDEN  = 1'b0,
    parameter logic [7:0] VERSION = 8'h00
) (
    input  logic        clk,
    input  logic        rst,

    // local bus
    input  logic        reg_write,
    input  logic        reg_read,
    input  logic [11:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic [31:0] reg_read_data,
    output logic        reg_refused,

    // status, already in ctl_clk
    input  logic        pll_a_locked,
    input  logic        pll_b_locked,
    input  logic [3:0]  domain_in_reset,
    input  logic        step_done_level,
    input  logic        sweep_dropped_pulse,
    input  logic        capture_fault_pulse,

    // controls
    output logic [3:0]  soft_reset,
    output logic [15:0] lock_status,
    output logic [3:0]  led,
    output logic        irq_n
);

    localparam logic [31:0] IDENTITY = {24'h4F434D, VERSION};

    // Register addresses
    localparam logic [11:0] ADDRESS_ID          = 12'h000;
    localparam logic [11:0] ADDRESS_IMAGE       = 12'h001;
    localparam logic [11:0] ADDRESS_LOCK        = 12'h002;
    localparam logic [11:0] ADDRESS_LOCK_CLEAR  = 12'h003;
    localparam logic [11:0] ADDRESS_SOFT_RESET  = 12'h004;
    localparam logic [11:0] ADDRESS_RESET_STATE = 12'h005;
    localparam logic [11:0] ADDRESS_IRQ_STATUS  = 12'h006;
    localparam logic [11:0] ADDRESS_IRQ_ENABLE  = 12'h007;
    localparam logic [11:0] ADDRESS_LED         = 12'h008;
    localparam logic [11:0] ADDRESS_SCRATCH     = 12'h00F;

    logic       pll_a_lost, pll_b_lost;
    logic       sweep_dropped_flag, capture_fault_flag;
    logic [2:0] irq_enable;
    logic [31:0] scratch;

    wire [2:0] irq_status = {capture_fault_flag, sweep_dropped_flag, step_done_level};

    assign lock_status = {6'b0, pll_b_lost, pll_a_lost, 6'b0, pll_b_locked, pll_a_locked};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pll_a_lost         <= 1'b0;
            pll_b_lost         <= 1'b0;
            sweep_dropped_flag <= 1'b0;
            capture_fault_flag <= 1'b0;
            irq_enable         <= '0;
            soft_reset         <= '0;
            led                <= '0;
            scratch            <= '0;
            reg_read_data      <= '0;
            reg_refused        <= 1'b0;
            irq_n              <= 1'b1;
        end else begin
            reg_refused <= 1'b0;

            if (reg_write) begin
                case (reg_address)
                    ADDRESS_LOCK_CLEAR: begin
                        if (reg_write_data[8]) pll_a_lost <= 1'b0;
                        if (reg_write_data[9]) pll_b_lost <= 1'b0;
                    end
                    ADDRESS_SOFT_RESET: soft_reset <= reg_write_data[3:0];
                    ADDRESS_IRQ_STATUS: begin
                        if (reg_write_data[1]) sweep_dropped_flag <= 1'b0;
                        if (reg_write_data[2]) capture_fault_flag <= 1'b0;
                    end
                    ADDRESS_IRQ_ENABLE: irq_enable <= reg_write_data[2:0];
                    ADDRESS_LED:        led        <= reg_write_data[3:0];
                    ADDRESS_SCRATCH:    scratch    <= reg_write_data;
                    default: ;
                endcase
            end

            // Sticky events, after the clears so that an event in the cycle
            // of its clear is kept
            if (!pll_a_locked)       pll_a_lost         <= 1'b1;
            if (!pll_b_locked)       pll_b_lost         <= 1'b1;
            if (sweep_dropped_pulse) sweep_dropped_flag <= 1'b1;
            if (capture_fault_pulse) capture_fault_flag <= 1'b1;

            if (reg_read) begin
                case (reg_address)
                    ADDRESS_ID:          reg_read_data <= IDENTITY;
                    ADDRESS_IMAGE:       reg_read_data <= {31'b0, GOLDEN};
                    ADDRESS_LOCK:        reg_read_data <= {16'b0, lock_status};
                    ADDRESS_SOFT_RESET:  reg_read_data <= {28'b0, soft_reset};
                    ADDRESS_RESET_STATE: reg_read_data <= {28'b0, domain_in_reset};
                    ADDRESS_IRQ_STATUS:  reg_read_data <= {29'b0, irq_status};
                    ADDRESS_IRQ_ENABLE:  reg_read_data <= {29'b0, irq_enable};
                    ADDRESS_LED:         reg_read_data <= {28'b0, led};
                    ADDRESS_SCRATCH:     reg_read_data <= scratch;
                    default:             reg_read_data <= '0;
                endcase
            end

            irq_n <= !(|(irq_status & irq_enable));
        end
    end

endmodule
