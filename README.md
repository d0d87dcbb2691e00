# srs_recon: wideband SRS channel reconstructor

srs_recon smooths the least-squares channel estimates of sounding reference
signals and keeps a wideband estimate of 16 users over 256 resource blocks and
32 antennas, for reciprocity beamforming. Four lane partitions (srs_lane) hold
the hop buffers and estimate stores and run the autocorrelation and Wiener
filter passes, one solver partition (srs_solver) turns the lags into filters
by Cholesky factorisation, and the top (srs_recon) holds the filter table, the
hop scheduler, the stream ports and the AHB-Lite registers. The block is
implemented in ASAP7 at 900 MHz with 43 SRAM macros.

The block is not signed off. The state of every open item is listed in
signoff/pending.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS | 1.111 ns | not yet measured | |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | Verilog of all three levels, SRAM, clock-gate and synchroniser wrappers, macro models |
| tb/ | top-level testbench and partition benches |
| model/ | bit-accurate reference model and vector generator |
| tests/cases/ | vectors written by the generator |
| flow/ | constraints by mode and the physical flow of every level |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, interface and design review |
| runs/ | table of runs and run records |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts with the asap7 platform, Yosys, Verilator, Icarus
Verilog, SBY and KLayout.

## Test

    bash .ci/run
