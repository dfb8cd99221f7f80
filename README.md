# Londrina-MPE

Londrina-MPE is the equivariant message-passing engine of a molecular-dynamics accelerator, hardened on ASAP7 as a
hard macro at 1.066 GHz (938 ps). It evaluates two interaction layers over batches of up to 512 atoms: for every edge
it forms radial weights from a Chebyshev basis of the distance, combines them with the sender's INT8 features and the
edge's unit vector along the four parity-allowed paths, and sums the products into the receiver's 32-bit saturating
message. One logic-only tile, `mpe_tile`, is placed eight times in the top, `mpe`, which holds the edge feeder, the
eight queues, the gather and scatter crossbars, the coefficient store, the node-update port, the register-ring node
and all 25 SRAM macros.

![mpe_tile routed, run T9: cells coloured by lane, clock nets drawn](runs/mpe_tile_route.png)

![mpe routed, run M6: the spine's units coloured, clock nets drawn, tiles in pink](runs/mpe_route_m6.png)

The design is not signed off as a whole. The tile is signed off: a whole `signoff run` of it (sign-off run S8, on
run T10) ends in SIGNOFF PASS. The top is placed, scan-stitched, has its clock tree and is routed (run M6): global
routing ends with no overflow and detailed routing with 8 spacing violations. Its ECO on the extracted wires was
stopped in its incremental global route, so the top has no final database, GDS or whole sign-off run yet.

## Targets and results

Figures are from commit 07c39cc and the runs named in runs/runs.rst. The tile's rebuild on that commit gave the
same DEF, netlist, LEF and Liberty as run T10, byte for byte.

| target | requirement | measured | source |
|---|---|---|---|
| compute clock, tile | 938 ps, setup and hold with extracted parasitics | setup +33.4 ps at SS, hold +4.7 ps at FF, both modes | sign-off run S8 |
| compute clock, top | 938 ps | after the tree, setup -12.2 ps at SS, hold +3.5 ps at FF, placement parasitics | run M6 |
| routing, top | no overflow, no DRC | 0 overflow after global routing, 8 router violations after detailed routing | run M6 |
| throughput | at least 400 edges per 1000 cycles on the workload | 410.7 | bench `test=workload` |
| throughput, other batches | not a requirement | 396.9 (64-edge groups), 379.3 (128-edge), 283.3 (one edge a group) | bench; DR-2, DR-19 open |
| bit-exact messages | every word against the model | all bench runs pass, RTL and tile netlist | sign-off runs S5, S8 |
| coverage | 90% of lines and branches | tile 100% / 100%, top 99.8% / 99.4% | sign-off run S8, `signoff run --only coverage` on the top at commit 6959838 |
| reset behaviour | no control output unknown after each reset | passes, five cases | `make reset-x` |
| scan shift | 100 MHz, full scan, chains by domain | 2 tile chains and 17 top chains (run M6) pass the shift simulation | `make scan-sim-mpe_tile scan-sim-mpe` |
| tile utilization | 58% | 57.8% routed | sign-off run S8 |
| channels between tiles | at most 12 um | 9.97 to 10.01 um | `make check-targets` (run M6, tree) |
| bus stages | at most 7 cycles pin to pin | 6, all 512 bits traced | `make check-targets` (run M6, tree) |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.29%; top not run | sign-off run S8 |
| SLVT share | at most 25% of cells per level | tile 18.8%, top 4.5% (tree) | `make check-targets` (runs T10, M6) |
| power | no target | tile 26.0 mW on the workload | sign-off run S8 |
| flat timing | both levels, every corner and mode | not run: the top has no routed netlist | open |
| cells | tile about 27,000, top about 18,000 | tile 52,842 placed (46,210 synthesized), top 45,948 placed | runs T10, M6 |

## Closed and open

Closed: the specification (doc/specification.rst, doc/interface.rst) and its review table (doc/design_review.rst); the
bit-exact reference model and the bench's cases; the full-size RTL of both levels; the self-checking testbench, its
mutants and its coverage, which CI runs; the four-state reset simulation; constraints by mode for both levels; scan
stitching and the shift simulation of both levels; the tile from synthesis to GDS, its views (LEF and Liberty at SS,
TT and FF) and its whole sign-off run S8; the top's global routing.

Open, each in signoff/pending with its figure:

- The top's ECO, GDS and views, and with them everything that needs its final database: timing with extracted
  parasitics, port skew, the power grid, IR drop, DRC, LVS, gate-level simulation, equivalence and flat timing of
  both levels. The routed top stood at -195 ps of setup and -94 ps of hold on its extracted wires. Repair within the
  global routes does not finish on the top's die (each repeater makes the router recount every gcell), so the ECO
  repairs it: its repair reached +0.012 ps of setup and -42.4 ps of hold, and its incremental global route was
  stopped after 52 minutes of rip-up passes.
- Detailed routing of the top left 8 M4 spacing violations, one at each stacked pair of 256x64 SRAMs.
- The engine misses 400 edges per 1000 cycles on batches of very small or of 128-edge groups (DR-2, DR-19).

RTL freeze is not declared: two RTL changes for the top's timing landed in this pass (the feeder's queue strobes from
a register, the queues' occupancy counters), and the routed top may call for more. The tile's RTL has not changed
since commit e618939, and its final figures are 46,210 synthesized cells, 52,842 placed cells, 8,065 um2 of cells and
a die of 169.67 x 85.86 um. The top stands at 45,948 placed cells and a die of 734.83 x 305.91 um.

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
