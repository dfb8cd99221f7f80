# Londrina-MPE

Londrina-MPE is the equivariant message-passing engine of a molecular-dynamics accelerator, hardened on ASAP7 as a
hard macro at 1.066 GHz (938 ps). It evaluates two interaction layers over batches of up to 512 atoms: for every edge
it forms radial weights from a Chebyshev basis of the distance, combines them with the sender's INT8 features and the
edge's unit vector along the four parity-allowed paths, and sums the products into the receiver's 32-bit saturating
message. One logic-only tile, `mpe_tile`, is placed eight times in the top, `mpe`, which holds the edge feeder, the
eight queues, the gather and scatter crossbars, the coefficient store, the node-update port, the register-ring node
and all 25 SRAM macros.

![mpe_tile routed, run T9: cells coloured by lane, clock nets drawn](runs/mpe_tile_route.png)

![mpe routed, run M8: the spine's units coloured, clock nets drawn, tiles in pink](runs/mpe_route_m8.png)

The design is not signed off as a whole. The tile is signed off: whole `signoff run`s of it (sign-off runs S8, S10
and S12, on run T10 and its rebuilds) end in SIGNOFF PASS, the latest at commit e95e80a, and its back end rebuilt on
the flow of commit edcd643 gives the same files. The top has been through GDS and two whole sign-off runs. The latest,
S11 on run M8, ends in SIGNOFF OPEN with 22 checks passed and seven open items, each in signoff/pending. Run M9 was
left at its ECO (runs/mpe_m9.rst). Run M10 builds the top again on the RTL of commit 3e39df4, which registers the
node port's reads in the spine's columns, and on a route stage that repairs at global route; runs/mpe_m10.rst
records how far it got, and it has no sign-off run yet.

## Targets and results

Figures are from the runs named in runs/runs.rst: the tile's from run T10 (its rebuilds at commits af4b3bb and
340c9c5 gave the same DEF, netlist, GDS, LEF and Liberty) and its sign-off run S12 at commit e95e80a, and the top's
from run M8 (flow at commit 69a5f75, RTL of commit 6959838) and its sign-off run S11 at commit 9c2154f, with runs M9
(flow at commit 340c9c5, RTL of commit 5918812) and M10 (flow at commit fed87be to the ECO, RTL of commit 3e39df4)
where named.

| target | requirement | measured | source |
|---|---|---|---|
| compute clock, tile | 938 ps, setup and hold with extracted parasitics | setup +33.4 ps at SS, hold +4.7 ps at FF, both modes | sign-off runs S8, S10 |
| compute clock, top | 938 ps | setup -80.9 ps at SS (148 endpoints), hold -13.7 ps at FF; M10 at its second global route: -103.5 ps, hold -79.8 ps at SS | sign-off run S11; run M10 |
| routing, top | no overflow, no DRC | no overflow, no router violation, DRC passes; 1 LVS short; M10 routed without overflow or router violation | sign-off run S11; run M10 |
| throughput | at least 400 edges per 1000 cycles on the workload | 410.7, and 410.7 after a failed batch | bench `test=workload`, `test=after_errors` |
| throughput, other batches | not a requirement | 396.9 (64-edge groups), 379.3 (128-edge), 283.3 (one edge a group) | bench; DR-2, DR-19 open |
| bit-exact messages | every word against the model | all bench runs pass, RTL and both levels' netlists | sign-off runs S10, S11 |
| coverage | 90% of lines and branches | tile 100% / 100%, top 99.8% / 99.4% | sign-off runs S10, S11 |
| reset behaviour | no control output unknown after each reset | passes, five cases | `make reset-x` |
| scan shift | 100 MHz, full scan, chains by domain | 2 tile chains and 17 top chains pass the shift simulation | `make scan-sim-mpe_tile scan-sim-mpe` (runs M9, M10) |
| tile utilization | 58% | 57.8% routed | sign-off run S8, `make check-targets` |
| channels between tiles | at most 12 um | 9.97 to 10.01 um | `make check-targets` (run M7) |
| bus stages | at most 7 cycles pin to pin | 6, all 512 bits traced | `make check-targets` (run M7) |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.29%; top 5.90% VDD, 5.58% VSS; M8 with M9's grid 3.71% and 3.28% | sign-off runs S8, S11; runs/mpe_m9.rst |
| SLVT share | at most 25% of cells per level | tile 18.8%, top 8.6% | `make check-targets` (T10), run M8's swap report |
| power | no target | tile 26.0 mW, top 405.2 mW with the tiles, on the workload | sign-off runs S8, S11 |
| flat timing | both levels, every corner and mode | M8: setup -80.9 ps (func, SS), hold -99.1 ps (SS, both modes) | `make flat-timing` on S11's and S10's files |
| cells | tile about 27,000, top about 18,000 | tile 52,842, top 52,577 placed (31,965 synthesized) | runs T10, M8 |

## Closed and open

Closed: the specification (doc/specification.rst, doc/interface.rst) and its review table (doc/design_review.rst); the
bit-exact reference model and the bench's cases; the full-size RTL of both levels; the self-checking testbench, its
mutants and its coverage, which CI runs; the four-state reset simulation; constraints by mode for both levels; scan
stitching and the shift simulation of both levels; the tile from synthesis to GDS, its views and its sign-off; the top
from synthesis to GDS and views, with routing, DRC, power grid, port skew and equivalence passing in sign-off run S11.

Open, each in signoff/pending with its figure (runs/mpe_eco.rst has the causes):

- The top's timing: setup -80.9 ps at SS, hold -13.7 ps at FF, clock slew 112.6 ps at TT against 60 ps, and 1,168
  pins over the data slew limit (S11). Flat timing of M8 finds -99.1 ps of hold at the tiles' outputs, which the
  tile's latest-only clock-to-output arcs hid from the top; the top reads min views of the tile from M9 on. M10's
  second global route stands at -103.5 ps setup and -79.8 ps hold at SS. Its ECO was cut off in its detailed route,
  which on the top reroutes the whole die (about two hours), and runs again from its start. The edge-stream input
  registers' hold from the pins binds, since the register tree spreads over 212 ps at SS.
- The top's static drop, 5.90% and 5.58% against 2.5% in S11. The doubled M7 and M8 straps of M9 take M8's layout to
  3.71% and 3.28%, and the tiles' pins are the worst points left.
- The macros check and the LVS short of S11 came from the placed tile's LEF; M9 and M10 are made on the routed tile's.
- The crossings check rejects the two-stage reset synchronizers of M8. M9 and M10 are built from the three-stage RTL.
- The top's ECO now routes only the changed nets, within the standing global routes, and times the nets that its
  repair makes without wires until they are routed (EST-0027); placement estimates there stopped its setup repair
  (GRT-0703). The threshold swaps after extraction are left to mend what that hides.
- The sign-off command reads one Liberty file a macro, so its top timing takes the tile's latest clock-to-output for
  hold too, and flat timing (`make flat-timing`) is the check of the boundary.
- A `make signoff` from a clean checkout, and the engine's rate on batches of very small or of 128-edge groups
  (DR-2, DR-19).

RTL freeze is not declared: the RTL changed after the last signed layout (commits e9cc1a4, 5918812 and 3e39df4), and
M10 has to show that nothing more is needed. The tile's RTL has not changed since commit e618939, and its final figures are
46,210 synthesized cells, 52,842 placed cells, 8,065 um2 of cells and a die of 169.67 x 85.86 um. The top stands at
31,965 synthesized cells (tiles left out), 52,577 placed cells and 7,978 um2 of cells in run M8, and at 32,633
synthesized cells in run M10, on a die of 734.83 x 305.91 um.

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
