# Londrina-MPE

Londrina-MPE is the equivariant message-passing engine of a molecular-dynamics accelerator, hardened on ASAP7 as a
hard macro at 1.066 GHz (938 ps). It evaluates two interaction layers over batches of up to 512 atoms: for every edge
it forms radial weights from a Chebyshev basis of the distance, combines them with the sender's INT8 features and the
edge's unit vector along the four parity-allowed paths, and sums the products into the receiver's 32-bit saturating
message. One logic-only tile, `mpe_tile`, is placed eight times in the top, `mpe`, which holds the edge feeder, the
eight queues, the gather and scatter crossbars, the coefficient store, the node-update port, the register-ring node
and all 25 SRAM macros.

![mpe_tile routed, run T11: cells coloured by lane, clock nets drawn](runs/mpe_tile_route.png)

![mpe routed, run M11: the spine's units coloured, clock nets drawn, tiles in pink](runs/mpe_route_m11.png)

The design is not signed off. Runs T11 and M11 built both levels from an empty build folder to GDS and views, and
each had a whole `signoff run`. The tile's, S13, ends in SIGNOFF FAIL on one hold endpoint (-2.5 ps at FF), which is
listed in signoff/pending; earlier tile runs (S8, S10, S12 on run T10) passed. The top's, S14, ends in SIGNOFF FAIL
with 21 checks passed: five are open with their misses listed (ir, slack, clocks, electrical, levels), and four
failed only on the pending file and its record, since crossings, macros and LVS now pass and their rows were still
listed, and the recorded figures had moved. Those rows are gone, and runs/signoff.csv holds S14's figures.

## Targets and results

Figures are from the runs named in runs/runs.rst: the tile's from run T11 and its sign-off run S13, the top's from run
M11 and its sign-off run S14. Both runs were built from an empty build folder with the flow of commit c49d474 and the
RTL of commit 3e39df4 (runs/mpe_m11.rst). Later commits change the RTL and the flow for the next run, and no layout
has been made from them yet.

| target | requirement | measured | source |
|---|---|---|---|
| compute clock, tile | 938 ps, setup and hold with extracted parasitics | setup +40.9 ps at SS; hold -2.5 ps at FF at one input, bcast_in[67] (miss) | sign-off run S13 |
| compute clock, top | 938 ps | setup -94.8 ps at SS (13 endpoints), hold -23.8 ps at FF (48 endpoints) (miss) | sign-off run S14 |
| routing, top | no overflow, no DRC | no overflow, no router violation; DRC, LVS and routing pass | sign-off run S14 |
| throughput | at least 400 edges per 1000 cycles on the workload | 410.8, and 410.7 after a failed batch | bench `test=workload`, `test=after_errors` (S14) |
| throughput, other batches | not a requirement | 396.9 (64-edge groups), 379.3 (128-edge), 283.7 (one edge a group) | bench; DR-2, DR-19 open |
| bit-exact messages | every word against the model | all bench runs pass, RTL and both levels' netlists | sign-off runs S13, S14 |
| coverage | 90% of lines and branches | tile 100% / 100%, top 99.8% / 99.4% | sign-off runs S13, S14 |
| reset behaviour | no control output unknown after each reset | passes, five cases | `make reset-x` |
| scan shift | 100 MHz, full scan, chains by domain | 2 tile chains and 17 top chains pass the shift simulation; all 8,818 top flops on chains | `make scan-sim-mpe_tile scan-sim-mpe`, `make check-floorplan-final` (M11) |
| tile utilization | 58% | 57.9% routed | `make check-targets` (T11) |
| channels between tiles | at most 12 um | 9.97 to 10.01 um | `make check-targets` (M11) |
| bus stages | at most 7 cycles pin to pin | 6, all 512 bits traced | `make check-targets` (M11) |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.29%; top 3.71% VDD, 3.29% VSS (miss) | sign-off runs S13, S14 |
| SLVT share | at most 25% of cells per level | tile 18.8%, top 4.5% | `make check-targets` (T11, M11) |
| power | no target | tile 26.0 mW, top 406.0 mW with the tiles, on the workload | sign-off runs S13, S14 |
| flat timing | both levels, every corner and mode | setup -138.4 ps (func, SS), hold -38.3 ps (SS, both modes) (miss) | `make flat-timing` on S14's and S13's files |
| cells | tile about 27,000, top about 18,000 | tile 52,946, top 53,519 placed (32,633 synthesized) | runs T11, M11 |

## Closed and open

Closed: the specification (doc/specification.rst, doc/interface.rst) and its review table (doc/design_review.rst); the
bit-exact reference model and the bench's cases; the full-size RTL of both levels; the self-checking testbench, its
mutants and its coverage, which CI runs; the four-state reset simulation; constraints by mode for both levels; scan
stitching and the shift simulation of both levels; both levels from an empty build folder to GDS and views (82
minutes for the tile, 95 for the top after it); a whole sign-off run of each level. In S14 the top passes routing,
DRC, LVS, crossings, macros, the power grid, equivalence and gate-level simulation.

Open, each in signoff/pending with its figure (runs/mpe_m11.rst has the causes):

- The tile's hold at one input port, -2.5 ps at FF (S13), so the top's levels check has no passing tile run. The
  flow's two-corner session read +6.0 ps there. Commit d3ada26 raises the threshold swaps' hold margin to 10 ps. T11
  run on from its swaps with it passes `signoff run --only slack` with hold +0.5 ps (runs/mpe_m11.rst); no whole
  sign-off run has been made of it. The swap stage's own closing figures are wrong after swaps (setup -1,018.4 ps where
  the final session reads +36.6 ps).
- The top's setup, -94.8 ps at SS, on the gather's empty reduction into the control's all_idle register. Commit
  5a8e5aa registers the gather's empty flag (bench, coverage and mutants pass on it; no layout
  yet).
- The top's hold at the edge-stream input registers, -23.8 ps at FF, and port skew of 89.2 ps against 46.9 ps at the
  east bus column. Flat timing finds -138.4 ps of setup into the tiles' coefficient registers: on the routed wires
  the top register launches 153 ps after the tile register captures: about 75 ps are the 5% early and late derates
  on about 900 ps of clock that launch and capture do not share, the rest that this register is among the top's late
  ones (the top's registers spread over 213 ps in S14). The top's mean clock insertion is 912 ps (S14), of which about 340 ps are balancing buffers.
- 670 pins over the data slew limit at SS and 5 clock pins at 64.0 ps against 60 ps at TT. On the top's die the ECO
  changes no cell, since one round there costs a detailed route of the whole die.
- The top's static drop, 3.71% and 3.29% against 2.5%, worst at the tiles' pins.
- The sign-off command reads one Liberty file a macro, so its top timing takes the tile's latest clock-to-output for
  hold too, and flat timing (`make flat-timing`) is the check of the boundary.
- A `make signoff` from a clean checkout in one run, and the engine's rate on batches of very small or of 128-edge
  groups (DR-2, DR-19).

RTL freeze is not declared: the worst setup path of S14 is in the RTL (the gather's empty reduction), and its change
has no layout yet. The tile's RTL has not changed since commit e618939: 46,210 synthesized cells, 52,946 placed cells,
8,074.5 um2 of cells and a die of 169.67 x 85.86 um (T11). The top stands at 32,633 synthesized cells (tiles left
out), 53,519 placed cells and 8,155.6 um2 of cells on a die of 734.83 x 305.91 um (M11).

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
