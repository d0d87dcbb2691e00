// ============================================================================
// srs_clock_toggle.v : free-running clock rule for multiclock proofs
// ============================================================================
// Read with read_verilog -formal, because the global clock is not
// available to read_slang.
module srs_clock_toggle (
    input wire clk
);

    reg clk_before;

    always @($global_clock)
        clk_before <= clk;

    always @(*)
        assume (clk != clk_before);

endmodule
