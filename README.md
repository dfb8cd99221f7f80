# Londrina-MPE

Londrina-MPE is the equivariant message-passing engine of a molecular-dynamics accelerator, hardened on ASAP7 as a
hard macro at 1.066 GHz (938 ps). It evaluates two interaction layers over batches of up to 512 atoms: for every edge
it forms radial weights from a Chebyshev basis of the distance, combines them with the sender's INT8 features and the
edge's unit vector along the four parity-allowed paths, and sums the products into the receiver's 32-bit saturating
message. One logic-only tile, `mpe_tile`, is placed eight times in the top, `mpe`, which holds the edge feeder, the
eight queues, the gather and scatter crossbars, the coefficient store, the node-update port, the register-ring node
and all 25 SRAM macros.

![mpe routed, run M18 of release run R14 (commit 96ac4bb): the spine's units coloured, clock nets drawn, tiles in pink](runs/mpe_route_m18.png)

## Release 1.0

Release 1.0 is commit 96ac4bb. Its release run R14 is one `make signoff` in a clean clone of that commit with an
empty build folder, started once and not touched (runs/release_r14.rst). The tile, run T16, is signed off: its
sign-off run S31 ends in **SIGNOFF PASS** (27 checks). The top, run M18, is **not signed off**: its sign-off run S32
ends in SIGNOFF OPEN, with 27 checks passed and only slack (setup -37.3 ps at SS, hold -13.8 ps at FF) and electrical
(42 slew pins) failed, each under its row in signoff/pending. `make signoff` then ran the reset simulation (passed), flat timing (failed: -66.7 ps of setup at SS at the tile boundary, -13.7 ps of hold at FF), the target check and the floorplan check (both passed), and ended at 15:43 with exit 1 on flat timing alone. `make handoff`, which `make signoff` runs
before the top's sign-off, passed on R14's files (30 views), so the views handed off are those of T16 and M18, with
the top's misses listed below. runs/signoff.csv holds the figures that R14 recorded (`--record`). CI (`.ci/run` in a
fresh clone with an empty HOME) passed on 074355a, the last commit that changes code, with 12 of 12 steps.

`make signoff` in a clean checkout of a63b1b6 stopped at the hand-off, before the top's sign-off: the hand-off did not
wait for the scan shift simulation stages, whose stamps it reads, and with `make -j2` the top's had not yet run. From
074355a on, the hand-off waits for them, and CI checks that order (tests/make/order.py). Release run R15, one
`make signoff` in a clean clone of 074355a (runs/release_r15.rst), signed off the tile (T17, sign-off run S33:
SIGNOFF PASS) and built the top (M19) to its views; its hand-off then passed and the top's sign-off S34 started, but
R15 was stopped before S34 had a result. The figures below are therefore still R14's.

## Targets and results

Figures are from release run R14 (commit 96ac4bb): the tile's run T16 and its sign-off run S31, the top's run M18
and its sign-off run S32, and the checks that `make signoff` ran on their files. Where another run is named, the
figure is from that run (runs/runs.rst).

| target | requirement | measured (R14 unless named) | source |
|---|---|---|---|
| compute clock, tile | 938 ps, setup and hold with extracted parasitics | setup +46.9 ps at SS, hold +4.7 ps at FF | sign-off run S31 (T16): SIGNOFF PASS |
| compute clock, top | 938 ps | setup -37.3 ps at SS (4 endpoints: `g_queue[3].u_queue.write_ready_reg` into `u_feeder.queue_valid`) (miss); hold -13.8 ps at FF and -1.0 ps at TT (`edge_valid` into `u_feeder.hunting_reg`) (miss). M17 of R13 had met setup at every corner (S29) | sign-off run S32 (M18) |
| routing | no overflow, no DRC | both levels: no overflow in global route, 0 router violations after the ECOs; routing, LVS and DRC pass (DRC on the windows that the sign-off command samples) | S31, S32 |
| throughput | at least 400 edges per 1000 cycles on the workload | 410.8, and 410.7 after a failed batch | bench `test=workload`, `test=after_errors` in S32 |
| throughput, other batches | not a requirement | 396.9 (64-edge groups), 379.3 (128-edge), 283.7 (one edge a group), batches as in doc/specification.rst, Throughput | bench in S31; DR-2, DR-19 open |
| bit-exact messages | every word against the model | all bench runs pass on the RTL and on both levels' netlists | S31, S32 (bench, gatesim) |
| coverage | 90% of lines and branches | passes on both levels | S31, S32 |
| scan shift | 100 MHz, full scan, chains by domain | 2 tile chains and 17 top chains pass the shift simulation; all 9,340 top flops on 17 chains | scan shift simulation stages of T16 and M18; `make check-floorplan-final` in R14 |
| reset behaviour | no control output unknown after each reset | passes, five cases | `make reset-x` in R14 |
| tile utilization | 58% | 58.0% routed | `make check-targets` in R14 |
| channels between tiles | at most 12 um | 9.97 to 10.01 um | `make check-targets` in R14 |
| bus stages | at most 7 cycles pin to pin | 6, all 512 bits traced | `make check-targets` in R14 |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.26% VDD, 0.37% VSS; top 2.35% VDD, 2.35% VSS | S31, S32 |
| SLVT share | at most 25% of cells per level | tile 18.4%, top 4.1% | `make check-targets` in R14 |
| port skew | 5% of the period around the mean | tile 22.3 ps at SS; top 25.4 ps at SS (26.0 at TT, 25.9 at FF) | S31, S32 |
| clock slew | 60 ps at TT | tile 39.2 ps; top 48.1 ps | S31, S32 |
| data slew | 320 ps | tile: 0 pins over, worst 288.4 ps; top: 42 pins over at SS, worst 650.8 ps on a net that the ECO made (miss) | S31, S32 |
| power | no target | tile 26.41 mW; top 411.9 mW with the tiles, on the workload at TT | S31, S32 |
| flat timing | both levels, every corner and mode | func and shift at SS and FF: setup -66.7 ps at SS top to tile and -12.1 ps tile to top (miss), hold -13.7 ps at FF on the top's `edge_valid` input (miss); TT not timed flat | `scripts/flat_timing.tcl` on S31's and S32's files |
| outline | tile at most 14,570 um2, top at most 224,800 um2 | 14,568 um2 (169.67 x 85.86 um) and 224,793 um2 (734.83 x 305.91 um) | goals in S31, S32 |
| cells | tile about 27,000, top about 18,000 | tile 52,985 placed (46,217 synthesized), top 58,441 placed (34,626 synthesized) | runs T16, M18 |

## Closed and open

Closed, in release run R14 unless named:

- The tile, `mpe_tile` (run T16): SIGNOFF PASS in S31, built and judged in one `make signoff` from a clean
  checkout, with the outline goal of 14,570 um2 held.
- In S32 the top passes 27 checks: lock, design, bench, coverage, mutants, gate-level simulation, size,
  equivalence, RTL, structure, crossings, placement, macros, power grid, routing, power, static drop (2.35% on each rail), DRC, LVS, corners, parasitics,
  clocks (port skew 25.4 ps, clock slew 48.1 ps at TT), SDC, constraints, exceptions, levels (the tile's PASS) and
  goals (outline 224,793 um2, 410.8 edges per 1000 cycles).
- `make handoff`: 30 views of both levels copied and read back (LEF and GDS into OpenROAD and KLayout, Liberty and
  SPEF into OpenSTA with the netlists), and the top's LEF held against the floorplan.
- The specification (doc/specification.rst, doc/interface.rst) and its review table (doc/design_review.rst); the
  integration notes (doc/integration.rst); the bit-exact reference model and the bench's cases; the full-size RTL of
  both levels; the self-checking testbench, its mutants and its coverage, which CI runs; the four-state reset
  simulation; constraints by mode for both levels; scan stitching and the shift simulation of both levels.

Open, each in signoff/pending with its figure (runs/release_r14.rst has the causes and the paths):

- The top's setup at SS: -37.3 ps on 4 endpoints, `g_queue[3].u_queue.write_ready_reg` across the spine and ten
  levels of the feeder's logic into `u_feeder.queue_valid[7:2]`. M17, from the same RTL and flow, met it; the path
  moves by tens of ps with the placement. Registering the queues' ready flags at the feeder is the RTL change to try.
- The top's hold at FF: -13.8 ps (2 endpoints) and -1.0 ps at TT, `edge_valid` into `u_feeder.hunting_reg`. The
  ECO's hold repair patched none of these endpoints. Commit 2ac58c4 lets `patch_hold` fall back to an HB1xp67 where
  setup has 45 to 100 ps of room (probe E4: -10.1 to +1.6 ps on M17's like path); R15 builds with it, but its top
  had not reached sign-off (runs/release_r15.rst).
- 42 pins over the data slew limit at SS, worst 650.8 ps on a net that the top's ECO created: the ECO sizes its new
  nets without wires and does not judge them again after its reroute. A second ECO round on the wires extracted
  after the reroute is the fix to write.
- Flat timing of M18 with T16: setup -66.7 ps at SS from the top into the tiles (`scatter_req_ready`, behind an
  HB4xp67 that the tile's ECO put on its input against a minimum input delay of 0) and -12.1 ps from the tiles into
  the top; hold -13.7 ps at FF on the same input as the top's hold miss. Minimum input budgets of the tile derived
  from what the top delivers are the fix to try. TT is not timed flat.
- The engine's rate on the bench's batches of one-edge, 64-edge and 128-edge groups (DR-2, DR-19).
- The hand-off judges a view's age by file dates: a stage that runs again with unchanged inputs, after a failure
  say, leaves the stages after it up to date but older, and `make handoff` then fails until their stamps are removed
  (doc/integration.rst, Views).
- A whole `make signoff` from a clean checkout has not run to its end on commit 074355a or later: R15 passed the hand-off, and its top's sign-off S34 and the checks after it have no result
  (runs/release_r15.rst). M19's own final report misses setup (-21.2 ps at SS) and hold (-20.5 ps at FF).


No locked limit was found to misstate the requirements, and no item is open against the sign-off command (no 'tool:'
row).

RTL freeze is declared at commit 5a8e5aa's RTL. Commits 787efa8 and d48bedf change it after the freeze, citing the
flat timing of M13 with T13 and sign-off run S27 with the flat timing of M16 with T14. An RTL change after the freeze
states in its commit the report, review finding or failing test behind it.

## Using it

The tools are the ones installed on the machine: yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog,
Python 3, and the sign-off command `signoff`, which is the project's sign-off and is needed to judge the design.
The ASAP7 platform files are read where `$FLOW_HOME/platforms/asap7` installs them.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lint at every `LANES` from 16 to 20, the reset simulation, the order of `make signoff`'s stages before the hand-off (tests/make/order.py), `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile through placement, the top through its power grid, `signoff run --early` on both levels, and the floorplan check |
| `make signoff` | every level from synthesis to GDS, the hand-off views, `signoff run` on both levels, then the reset simulation, flat timing and the target and floorplan checks |
| `make handoff` | both levels' GDS, LEF, Liberty at SS, TT and FF with their hold views, netlists, scan netlists, SPEF and SDC, copied to build/handoff and each read back; runs no stage, but under `make signoff` waits for every stage that it copies from |
| `make place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `final-LEVEL`, `gds-LEVEL` | a level (`mpe_tile` or `mpe`) through that stage, each stage rebuilt only when its inputs' content changed |
| `make scan-sim-mpe_tile`, `make scan-sim-mpe` | the scan shift simulation of every chain of a level |
| `make views-mpe_tile`, `make views-final-mpe_tile` | the tile's abstract LEF and Liberty at SS, TT and FF from its placed or its routed database, each corner in its own session |
| `make check-targets` | tile utilization, SLVT share of both levels, bus register stages and tile channels; `TARGETS_TOP=` names another top database |
| `make flat-timing` | both levels' final netlists and sign-off parasitics timed flat, function and shift mode, at SS (setup) and FF (hold) |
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
