// ============================================================================
// tb_gate.sv  Port-level testbench of the synthesized image
// ============================================================================

`timescale 1ps/1ps

module tb_gate;

    /* verilator lint_off BLKSEQ */
    /* verilator lint_off PROCASSINIT */

    localparam int MAX_SAMPLES = 131072;

    `include "tb_harness.svh"

    // The flash clock leaves through USRMCLK, which has no port, so the
    // flash is left out and its data line is held at the pull-up level
    assign flash_miso = 1'b1;

    // Progress on the console, one line a millisecond of board time
    initial begin
        #1;
        forever begin
            #(1_000_000_000);
            $display("tb: note %0d us", $time / 1_000_000);
        end
    end

    // The netlist has no internal nets to watch or force, so the script
    // takes the pin-level commands alone
    function automatic void attach_logs();
    endfunction

    task automatic bench_command(input string command, input string line, input int number, output bit known);
        known = 1'b0;
    endtask

    task automatic close_bench();
    endtask

    /* verilator lint_on PROCASSINIT */
    /* verilator lint_on BLKSEQ */

endmodule
