# Londrina-MPE

Londrina-MPE is the equivariant message-passing engine of a molecular-dynamics accelerator, hardened on ASAP7 as a
hard macro at 1.066 GHz (938 ps). It evaluates two interaction layers over batches of up to 512 atoms: for every edge
it forms radial weights from a Chebyshev basis of the distance, combines them with the sender's INT8 features and the
edge's unit vector along the four parity-allowed paths, and sums the products into the receiver's 32-bit saturating
message. One logic-only tile, `mpe_tile`, is placed eight times in the top, `mpe`, which holds the edge feeder, the
eight queues, the gather and scatter crossbars, the coefficient store, the node-update port, the register-ring node
and all 25 SRAM macros.

![mpe_tile routed, run T12: cells coloured by lane, clock nets drawn](runs/mpe_tile_route.png)

![mpe routed, run M12: the spine's units coloured, clock nets drawn, tiles in pink](runs/mpe_route_m12.png)

The tile is signed off: sign-off run S17 on run T12 ends in SIGNOFF PASS (26 checks). The top is not: its sign-off
run S16 on run M12 ends in SIGNOFF FAIL with 23 checks passed, five open with their misses in signoff/pending (ir,
slack, clocks, electrical, and levels, which passes since S17), and the record check failed on the moved setup
figure, which runs/signoff.csv now holds. T12, M12, S15 and S16 come from one `make -j2 signoff` in a clean clone of
commit 62a84ff with an empty build folder (about four hours), the first run of the whole chain in one command.

## Targets and results

Figures are from the runs named in runs/runs.rst: the tile's from run T12 and its sign-off runs S15 and S17, the top's
from run M12 and its sign-off run S16, all built with commit 62a84ff (runs/mpe_m12.rst). Commits 96f622e (the top's
clock tree and the repair's slew margin), a3e5310 (the threshold swaps' closing figures) and ebc1d6b (the top's grid)
change the flow for the next run; no layout has been made from them yet.

| target | requirement | measured | source |
|---|---|---|---|
| compute clock, tile | 938 ps, setup and hold with extracted parasitics | setup +35.4 ps at SS, hold +2.6 ps | sign-off runs S15, S17 |
| compute clock, top | 938 ps | setup -143.2 ps at SS (27 endpoints), hold -5.0 ps at FF (20 endpoints) (miss) | sign-off run S16 |
| routing, top | no overflow, no DRC | no overflow, no router violation; DRC, LVS and routing pass | sign-off run S16 |
| throughput | at least 400 edges per 1000 cycles on the workload | 410.8, and 410.7 after a failed batch | bench `test=workload`, `test=after_errors` (S16) |
| throughput, other batches | not a requirement | 396.9 (64-edge groups), 379.3 (128-edge), 283.7 (one edge a group) | bench; DR-2, DR-19 open |
| bit-exact messages | every word against the model | all bench runs pass, RTL and both levels' netlists | sign-off runs S16, S17 |
| coverage | 90% of lines and branches | tile 100% / 100%, top 99.8% / 99.4% | sign-off runs S16, S17 |
| reset behaviour | no control output unknown after each reset | passes, five cases | `make reset-x` |
| scan shift | 100 MHz, full scan, chains by domain | 2 tile chains and 17 top chains pass the shift simulation; all 8,819 top flops on chains | `make scan-sim-mpe_tile scan-sim-mpe`, `make check-floorplan-final` (M12) |
| tile utilization | 58% | 57.9% routed | `make check-targets` (T12) |
| channels between tiles | at most 12 um | 9.97 to 10.01 um | `make check-targets` (M12) |
| bus stages | at most 7 cycles pin to pin | 6, all 512 bits traced | `make check-targets` (M12) |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.29%; top 3.71% VDD, 3.29% VSS (miss; 2.44% and 2.49% with the grid of ebc1d6b on M11's database) | sign-off runs S15, S16; runs/mpe_m12.rst |
| SLVT share | at most 25% of cells per level | tile 18.7%, top 3.8% | `make check-targets` (T12, M12) |
| power | no target | tile 26.0 mW, top 406.2 mW with the tiles, on the workload | sign-off runs S15, S16 |
| flat timing | both levels, every corner and mode | setup -143.2 ps (func, SS), hold -48.6 ps (SS, both modes), inside the top; top to tile -134.3 ps setup (miss) | `make flat-timing` on S16's and S15's files |
| cells | tile about 27,000, top about 18,000 | tile 52,929, top 53,589 placed (32,682 synthesized) | runs T12, M12 |

## Closed and open

Closed: the specification (doc/specification.rst, doc/interface.rst) and its review table (doc/design_review.rst); the
bit-exact reference model and the bench's cases; the full-size RTL of both levels, now frozen; the self-checking
testbench, its mutants and its coverage, which CI runs; the four-state reset simulation; constraints by mode for both
levels; scan stitching and the shift simulation of both levels; `make signoff` from a clean checkout through both
levels' GDS, views and sign-off runs and the project's checks; the tile's sign-off (S17, SIGNOFF PASS). In S16 the
top passes routing, DRC, LVS, crossings, macros, the power grid, equivalence, gate-level simulation and clock slew.

Open, each in signoff/pending with its figure (runs/mpe_m12.rst has the causes):

- The top's setup, -143.2 ps at SS, on an SRAM address path behind a hold buffer that drives a long net at 343 ps of
  slew; and the edge-stream input registers' hold, -5.0 ps at FF. The input budgets count from a register of the
  spine's tree whose clock path shares only the port with the input registers' own, and the 5% derates on both take
  about 80 ps.
- Port skew of 113.1 ps against 46.9 ps: the top's register trees spread over 100 ps and more at SS.
- 584 pins over the data slew limit at SS: the repair at global route kept 10% of margin, where extracted slews run
  15 to 33% over global-route estimates. Commit 96f622e raises the margin to 30%.
- The top's static drop, 3.71% and 3.29% against 2.5%. The grid of commit ebc1d6b read 2.44% and 2.49% on M11's
  routed database in the sign-off command's drop check alone; it has no layout yet.
- Flat timing (`make flat-timing`): setup -143.2 ps and hold -48.6 ps inside the top, and -134.3 ps of setup from the
  coefficient store into the tiles' coefficient load registers.
- The engine's rate on batches of very small or of 128-edge groups (DR-2, DR-19).
- Commit 96f622e's clock tree (wires split at 100 um, slow leaves cloned) was judged at global route only, on M11's
  netlist (runs/mpe_m12.rst, trials B2 to B7).

RTL freeze is declared at commit 5a8e5aa's RTL. Its layout, runs T12 and M12: the tile has 46,210 synthesized cells,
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
| `make handoff` | GDS, LEF, netlist, SPEF, SDC and the tile's Liberty at SS, TT and FF, copied to build/handoff |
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
