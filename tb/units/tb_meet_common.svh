// ============================================================================
// tb_meet_common.svh  Errors, output file and register bus of unit testbenches
// ============================================================================

// Included inside each unit meeting testbench after its clocks. With
// TB_HOST_CLOCK defined as the clock the host steps on, the register bus and
// the host tasks are taken as well. With TB_BUS_ONLY defined (tb_fit_regs)
// only the bus signals are taken.

`ifdef TB_HOST_CLOCK
`define TB_HOST_BUS
`elsif TB_BUS_ONLY
`define TB_HOST_BUS
`endif

`ifndef TB_BUS_ONLY

    // ========================================================================
    // Errors and output file
    // ========================================================================

    int     errors    = 0;
    integer out_file  = 0;
    string  test_name = "none";
    string  out_name;

    function automatic void fail(input string text);
        errors = errors + 1;
        if (errors <= 30) $display("tb: error %s at %0t ps", text, $time);
    endfunction

    task automatic open_output();
        void'($value$plusargs("test=%s", test_name));
        if (!$value$plusargs("out=%s", out_name)) $fatal(1, "tb: error no +out");
        out_file = $fopen(out_name, "w");
        if (out_file == 0) $fatal(1, "tb: error cannot open %s", out_name);
    endtask

`endif

`ifdef TB_HOST_BUS

    // ========================================================================
    // Register bus
    // ========================================================================

    logic        reg_write      = 1'b0;
    logic        reg_read       = 1'b0;
    logic [11:0] reg_address    = '0;
    logic [31:0] reg_write_data = '0;
    logic [31:0] reg_read_data;
    logic        reg_refused;

`endif

`ifdef TB_HOST_CLOCK

    // ========================================================================
    // Host side
    // ========================================================================
    // Every action is set 1 ps after a falling edge and taken by the next
    // rising edge. Values read there are those the rising edge acts on.

    task automatic next_cycle();
        @(negedge `TB_HOST_CLOCK);
        #1;
    endtask

    task automatic settle(input int cycles);
        repeat (cycles) next_cycle();
    endtask

    // Strobes set in this cycle and cleared after the edge that takes them
    task automatic strobe_write(input logic [11:0] address, input logic [31:0] value, output logic refused);
        reg_write      = 1'b1;
        reg_address    = address;
        reg_write_data = value;
        next_cycle();
        reg_write = 1'b0;
        refused   = reg_refused;
    endtask

    task automatic strobe_read(input logic [11:0] address, output logic [31:0] value);
        reg_read    = 1'b1;
        reg_address = address;
        next_cycle();
        reg_read = 1'b0;
        value    = reg_read_data;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] value, output logic refused);
        next_cycle();
        strobe_write(address, value, refused);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] value);
        next_cycle();
        strobe_read(address, value);
    endtask

`endif

`undef TB_HOST_BUS
