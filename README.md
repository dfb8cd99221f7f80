# Londrina-MPE

Londrina-MPE is the equivariant message-passing engine of a molecular-dynamics accelerator, hardened on ASAP7 as a
hard macro at 1.066 GHz (938 ps). It evaluates two interaction layers over batches of up to 512 atoms: for every edge
it forms radial weights from a Chebyshev basis of the distance, combines them with the sender's INT8 features and the
edge's unit vector along the four parity-allowed paths, and sums the products into the receiver's 32-bit saturating
message. One logic-only tile, `mpe_tile`, is placed eight times in the top, `mpe`, which holds the edge feeder, the
eight queues, the gather and scatter crossbars, the coefficient store, the node-update port, the register-ring node
and all 25 SRAM macros.

![mpe_tile routed, run T13: cells coloured by lane, clock nets drawn](runs/mpe_tile_route.png)

![mpe routed, run M14 (commit 5806fe0): the spine's units coloured, clock nets drawn, tiles in pink](runs/mpe_route_m14.png)

The tile is signed off: sign-off runs S18 and S20 on run T13 end in SIGNOFF PASS (27 checks, the lock included).
The top is not: its sign-off run S19 on run M13 ends in SIGNOFF FAIL with 23 checks passed. Slack, clocks and
electrical are open with their misses in signoff/pending; ir failed only on its stale row (the drop now passes);
drc found eight M7 end-spacing markers at the north pin band; levels and record failed because the tile's sign-off
folder had been emptied when S19 ran (see runs/mpe_m13.rst). T13 and M13 come from one `make -j2 signoff` in a clean
clone of commit 2b23499 with an empty build folder; S19 and S20 were run on its files after that run was stopped.
Run M14 (commit 5806fe0, the bus columns' own clock trees) meets setup at SS after its threshold swaps in the flow's
own timing and has no sign-off run yet.

## Targets and results

Figures are from the runs named in runs/runs.rst: the tile's from run T13 and its sign-off runs S18 and S20, the top's
from run M13 and its sign-off run S19, all built with commit 2b23499 (runs/mpe_m13.rst), unless a row names run M14
(commit 5806fe0), whose figures are the flow's own.

| target | requirement | measured | source |
|---|---|---|---|
| compute clock, tile | 938 ps, setup and hold with extracted parasitics | setup +38.4 ps at SS, hold +3.4 ps | sign-off runs S18, S20 |
| compute clock, top | 938 ps | setup -24.9 ps at SS (36 endpoints), hold -12.8 ps at FF (3 endpoints) (miss); run M14 in the flow: setup +2.0 ps, hold -6.4 ps at FF | sign-off run S19; runs/mpe_m13.rst |
| routing, top | no overflow, no DRC | no overflow, no router violation; LVS and routing pass; DRC: 8 markers of M7.S.2 at the north pin band (miss) | sign-off run S19 |
| throughput | at least 400 edges per 1000 cycles on the workload | 410.8, and 410.7 after a failed batch | bench `test=workload`, `test=after_errors` (S19) |
| throughput, other batches | not a requirement | 396.9 (64-edge groups), 379.3 (128-edge), 283.7 (one edge a group) | bench; DR-2, DR-19 open |
| bit-exact messages | every word against the model | all bench runs pass, RTL and both levels' netlists | sign-off runs S19, S20 |
| coverage | 90% of lines and branches | tile 100% / 100%, top 99.8% / 99.4% | sign-off runs S19, S20 |
| reset behaviour | no control output unknown after each reset | passes, five cases | `make reset-x` |
| scan shift | 100 MHz, full scan, chains by domain | 2 tile chains and 17 top chains pass the shift simulation; all 8,819 top flops on chains | `make scan-sim-mpe_tile scan-sim-mpe`, `make check-floorplan-final` (T13, M13) |
| tile utilization | 58% | 57.9% routed | `make check-targets` (T13) |
| channels between tiles | at most 12 um | 9.97 to 10.01 um | `make check-targets` (M13) |
| bus stages | at most 7 cycles pin to pin | 6, all 512 bits traced | `make check-targets` (M13) |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.29%; top 2.26% VDD, 1.92% VSS | sign-off runs S18, S19 |
| SLVT share | at most 25% of cells per level | tile 18.6%, top 3.6% | `make check-targets` (T13, M13) |
| power | no target | tile 25.9 mW, top 406.0 mW with the tiles, on the workload | sign-off run S18; `--only levels,power` on M13 after S20 |
| flat timing | both levels, every corner and mode | func SS: setup -62.8 ps top to tile and -46.1 ps tile to top, hold -23.9 ps; func FF hold -15.3 ps tile to top; shift mode the same hold (miss) | `make flat-timing` on S19's and S20's files |
| cells | tile about 27,000, top about 18,000 | tile 52,857, top 55,945 placed (32,682 synthesized) | runs T13, M13 |

## Closed and open

Closed: the specification (doc/specification.rst, doc/interface.rst) and its review table (doc/design_review.rst); the
bit-exact reference model and the bench's cases; the full-size RTL of both levels, now frozen; the self-checking
testbench, its mutants and its coverage, which CI runs; the four-state reset simulation; constraints by mode for both
levels; scan stitching and the shift simulation of both levels; `make signoff` from a clean checkout through both
levels' GDS, views and sign-off runs and the project's checks; the tile's sign-off (S18 and S20, SIGNOFF PASS). In
S19 the top passes routing, LVS, crossings, macros, the power grid, the static drop (2.26% and 1.92%), equivalence,
gate-level simulation and the edge-stream inputs' hold.

Open, each in signoff/pending with its figure (runs/mpe_m13.rst has the causes):

- The top's setup, -24.9 ps at SS (36 endpoints, a queue's write_ready into the feeder), and hold, -12.8 ps at FF (3
  endpoints inside the gather), in S19. Run M14 reads +2.0 ps and -6.4 ps in the flow's own timing, not yet in a
  sign-off run. The top's ECO stage measures and changes no cell, so the last hold and slew misses have no repair
  after the detailed route.
- Port skew, 80.6 ps against 46.9 ps in S19. In M14 the bus columns spread over 6.9 and 2.3 ps, but the roots'
  means, balanced on placement wires, lie 60 ps apart on the routed wires (analysis script, runs/mpe_m13.rst).
- Clock slew at TT, 132.4 ps against 60 ps on 24 pins in S19: registers that stand far from their leaf buffer after
  the global-route repair.
- 115 pins over the data slew limit at SS (584 in S16).
- DRC: eight markers of M7.S.2 among the node port's pins at the north edge (S19's sample of windows).
- The levels and record checks of S19 failed on a tile sign-off folder emptied in the middle of the run and on
  figures that moved. levels and power pass when run again after S20; runs/signoff.csv still holds S16's figures.
- Flat timing (`make flat-timing`) of M13 with T13: setup -62.8 ps from the top into the tiles and -46.1 ps from
  the tiles into the top at SS, hold -23.9 ps at SS and -15.3 ps at FF (tile to top), the same hold in shift mode.
- The engine's rate on batches of very small or of 128-edge groups (DR-2, DR-19).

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
