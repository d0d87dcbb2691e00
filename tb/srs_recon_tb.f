// ============================================================================
// srs_recon_tb.f : file list of the top-level testbench
// ============================================================================
// Run from the project root. Modules are found by file name under rtl/.
--top-module srs_recon_tb
--timescale 1ns/1ps
-y rtl
-y rtl/models
+libext+.v
tb/srs_recon_tb.v
