// ============================================================================
// fakeram_256x128_free.v : estimate store macro with free read data
// ============================================================================
// Read data is left undriven, so the prover takes any value in every cycle.
// Control proofs that do not depend on stored words use it in place of the
// behavioural model.
module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output wire [127:0] rd_out
);

endmodule
