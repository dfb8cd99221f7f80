# Londrina-MPE

Londrina-MPE is the equivariant message-passing engine of a molecular-dynamics accelerator, hardened on ASAP7 as a
hard macro at 1.066 GHz (938 ps). It evaluates two interaction layers over batches of up to 512 atoms: for every edge
it forms radial weights from a Chebyshev basis of the distance, combines them with the sender's INT8 features and the
edge's unit vector along the four parity-allowed paths, and sums the products into the receiver's 32-bit saturating
message. One logic-only tile, `mpe_tile`, is placed eight times in the top, `mpe`, which holds the edge feeder, the
eight queues, the gather and scatter crossbars, the coefficient store, the node-update port, the register-ring node
and all 25 SRAM macros.

![mpe_tile routed, run T14: cells coloured by lane, clock nets drawn](runs/mpe_tile_route_t14.png)

![mpe routed, run M17 of R13 (commit 5ca4ba3): the spine's units coloured, clock nets drawn, tiles in pink](runs/mpe_route_m17.png)

The tile was signed off on run T14 (sign-off runs S23, S25 and S26: SIGNOFF PASS, 28 checks). The top is not signed
off. R13 is the first build in a clean clone (runs/mpe_m17.rst), and it did not end as one `make signoff` of one
commit: the clone was fast-forwarded three times while it ran (RTL and flow fixes, listed there), and the top's
sign-off ran only four checks (S29). In R13 the tile, rebuilt as T15 from T14's inputs, fails its
sign-off S28 by 0.2 ps of hold at FF on `bcast_in[3]`; the fix (port delays against each corner's mean in the tile's
ECO) is on main since 8a8c2a9 and passed the slack check on T15's routed database (trial E2), but no whole tile run has
used it. The top, M17 (commit 5ca4ba3: the feeder's `edge_ready` from registers, and an ECO that adds repeaters on
slow nets), reads setup +3.4 ps at SS and hold -10.1 ps at FF (`edge_data[63]` into `u_feeder.in_valid_reg`) in the
flow's own final report, with 9 slew pins over the limit. Its sign-off run S29 (`--only slack,electrical,clocks,ir`,
so no sign-off) meets setup at every corner for the first time (+3.4 ps at SS), misses hold by 0.013 ps at FF on
that one input path, and has 9 slew pins at SS (71 in S27).

## Targets and results

Figures are from the runs named in runs/runs.rst. The top's come from run M17 of R13 (commit 5ca4ba3,
runs/mpe_m17.rst) and its partial sign-off run S29; rows that name M16 and S27 (commit 4ddf6e4, runs/mpe_m16.rst) or
M15 and S24 (runs/mpe_m15.rst) are older. The tile's come from T14 and its sign-off runs S23 to S26, and from T15 and
S28 of R13 where named.

| target | requirement | measured | source |
|---|---|---|---|
| compute clock, tile | 938 ps, setup and hold with extracted parasitics | T14: setup +53.9 ps at SS, hold +0.7 ps; T15: setup +61.0 ps, hold -0.2 ps at FF (miss; +7.5 ps with the fix of 8a8c2a9, trial E2, slack check only) | sign-off runs S23, S28 |
| compute clock, top | 938 ps | setup met at SS, TT and FF (+3.4 ps at SS); hold -0.013 ps at FF (1 endpoint, `edge_data[63]` into `u_feeder.in_valid_reg`) (miss) | sign-off run S29 (slack check of M17) |
| routing, top | no overflow, no DRC | M17: no overflow in any global route, 0 router violations after the ECO; M16: routing, LVS and DRC pass (459 of 2,294 windows, as the sign-off command samples them) | run M17; sign-off run S27 |
| throughput | at least 400 edges per 1000 cycles on the workload | 410.8, and 410.7 after a failed batch | bench `test=workload`, `test=after_errors` (RTL of d48bedf, S28) |
| throughput, other batches | not a requirement | 396.9 (64-edge groups), 379.3 (128-edge), 283.7 (one edge a group) | bench; DR-2, DR-19 open |
| bit-exact messages | every word against the model | all bench runs pass, RTL and both levels' netlists | sign-off runs S26, S27 |
| coverage | 90% of lines and branches | tile 100% / 100%; top passes in S27 (S24: 99.8% / 99.4%) | sign-off runs S26, S27, S24 |
| scan shift | 100 MHz, full scan, chains by domain | 2 tile chains and 17 top chains pass the shift simulation; all 9,340 top flops on chains | scan-sim stages and `make check-floorplan-final` in R13 (T15, M17) |
| reset behaviour | no control output unknown after each reset | passes, five cases | `make reset-x` (RTL of a8c7a75) |
| tile utilization | 58% | 58.0% routed | `make check-targets` (T15) |
| channels between tiles | at most 12 um | 9.97 to 10.01 um | `make check-targets` (T15, M17) |
| bus stages | at most 7 cycles pin to pin | 6, all 512 bits traced | `make check-targets` (T15, M17) |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.37%; top not yet read for M16 (M15: VSS 2.52%, a miss) | sign-off runs S23, S24 |
| SLVT share | at most 25% of cells per level | tile 18.3%, top 4.3% | `make check-targets` (T15, M17) |
| port skew, top | 5% of the period around the mean | M17 in the flow: widest port register 27.5 ps from the mean at SS; S24 on M15: 36.8 ps | run M17, sign-off run S24 |
| clock slew, top | 60 ps at TT | met on M16 (S27's clocks check failed only on its stale pending row) | sign-off run S27 |
| power | no target | tile 26.4 mW; top 410.9 mW with the tiles, on the workload (M15) | sign-off runs S23, S24 |
| flat timing | both levels, every corner and mode | M17 with T15, func mode: SS setup -16.6 ps tile to top and -7.4 ps top to tile (miss), hold +17.3 ps; FF setup +147.5 ps, hold -0.2 ps (miss); shift not run. M16 with T14 met the boundary | `scripts/flat_timing.tcl` on S29's and S28's files |
| cells | tile about 27,000, top about 18,000 | tile 52,941 placed (46,217 synthesized), top 58,558 placed (34,626 synthesized) | runs T15, M17 |

## Closed and open

Closed: the specification (doc/specification.rst, doc/interface.rst) and its review table (doc/design_review.rst); the
integration notes (doc/integration.rst) and `make handoff`, which copies and reads back both levels' views (it passed
on T15's and M17's files in R13); the bit-exact reference model and the bench's cases; the full-size RTL of both levels; the
self-checking testbench, its mutants and its coverage, which CI runs; the four-state reset simulation; constraints by
mode for both levels; scan stitching and the shift simulation of both levels; `make signoff` through both levels' GDS,
views and sign-off runs; the tile's sign-off (S23, S25, S26: SIGNOFF PASS); flat timing at the tile boundary at SS
(M16 with T14). In S27 the top passes lock, design, bench, coverage, size, equivalence, structure, RTL, gate-level
simulation, mutants, placement, the power grid, LVS, parasitics, corners, crossings, DRC (the
M7.S.2 markers are gone), exceptions, constraints and SDC; its clocks check failed only on a stale pending row; it meets hold at every corner. In S29 the top (M17)
meets setup at every corner.

Open, each in signoff/pending with its figure (runs/mpe_m17.rst, runs/mpe_m16.rst and runs/mpe_m15.rst have the
causes):

- The top's hold at FF: -0.013 ps on `edge_data[63]` into `u_feeder.in_valid_reg` in S29 (M17); the ECO's hold
  repair stops at RSZ-0064 on it. Setup is met at every corner.
- 9 pins over the data slew limit at SS in S29 (none at TT or FF), worst `place33105/A` at 405.6 ps.
- The tile's hold at FF in R13 (S28, -0.2 ps); fixed on main since 8a8c2a9 (trial E2), not yet in a whole tile run.
- The top's static drop (VSS 2.52% in S24 on M15): S29's ir check had not ended when this was written, and S27's
  was stopped; the moved M6 pairs are not yet judged.
- No release run: R13 was fast-forwarded while it ran and its top sign-off ran only the slack, electrical, clocks
  and ir checks; runs/signoff.csv still holds S16's figures.
- Flat timing of M17 with T15: the tile boundary misses setup at SS (-16.6 ps tile to top, -7.4 ps top to tile),
  and hold at FF is -0.2 ps on the same input path as S29's miss; shift mode was not run.
- The engine's rate on batches of very small or of 128-edge groups (DR-2, DR-19).

RTL freeze is declared at commit 5a8e5aa's RTL. Commit 787efa8 changes it after the freeze, citing the flat timing of M13 with T13. Its layout, runs T12 and M12: the tile has 46,210 synthesized cells,
52,929 placed cells and 8,073.7 um2 of cells on a die of 169.67 x 85.86 um; the top has 32,682 synthesized cells (tiles
left out), 53,589 placed cells and 8,177.5 um2 of cells on a die of 734.83 x 305.91 um. The outlines are goals from
here on. An RTL change after the freeze states in its commit the report, review finding or failing test behind it.

## Using it

The tools are the ones installed on the machine: yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog,
Python 3, and the sign-off command `signoff`, which is the project's sign-off and is needed to judge the design.
The ASAP7 platform files are read where `$FLOW_HOME/platforms/asap7` installs them.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lint at every `LANES` from 16 to 20, the reset simulation, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile through placement, the top through its power grid, `signoff run --early` on both levels, and the floorplan check |
| `make signoff` | every level from synthesis to GDS, the hand-off views, `signoff run` on both levels, then the reset simulation, flat timing and the target and floorplan checks |
| `make handoff` | both levels' GDS, LEF, Liberty at SS, TT and FF with their hold views, netlists, scan netlists, SPEF and SDC, copied to build/handoff and each read back; runs no stage |
| `make place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `final-LEVEL`, `gds-LEVEL` | a level (`mpe_tile` or `mpe`) through that stage, each stage rebuilt only when its inputs' content changed |
| `make scan-sim-mpe_tile`, `make scan-sim-mpe` | the scan shift simulation of every chain of a level |
| `make views-mpe_tile`, `make views-final-mpe_tile` | the tile's abstract LEF and Liberty at SS, TT and FF from its placed or its routed database, each corner in its own session |
| `make check-targets` | tile utilization, SLVT share of both levels, bus register stages and tile channels; `TARGETS_TOP=` names another top database |
| `make flat-timing` | both levels' final netlists and parasitics timed flat at every corner and mode |
| `make check-floorplan-mpe`, `make check-floorplan-final` | the floorplan and scan check on the placed or routed levels |
| `make reset-x` | the four-state reset simulation in Icarus |
| `python3 model/gen_cases.py` | regenerates tests/cases from the model (`--check` compares) |

build/ holds every result and may be a link to a cache folder.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench and the SRAM simulation models |
| model/ | reference model, case generator and its tests |
| tests/ | generated cases, committed with their generator, and the reset and scan benches |
| constraints/ | SDC by level and mode |
| flow/ | the Tcl flow on yosys and OpenROAD, with a folder for each level |
| scripts/ | the flow's stage runner, scan swap, floorplan check, reset simulation and CI script |
| signoff/ | sign-off configuration and locked limits of each level, and the pending list |
| designs/ | the design description that the sign-off command reads, one for each level |
| runs/ | the table of runs, their records and pictures |
