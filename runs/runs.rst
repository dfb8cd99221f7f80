Runs
====

Every run at 938 ps, 5% derates early and late, 30 ps setup and 8 ps hold uncertainty. WNS and TNS are setup at the
slow corner (SS, 0.63 V, 100 C). Up to placement, clocks are ideal and wires estimated. Cells are placed standard
cells, taps, tree and repair buffers included, fill left out.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 10 9 9 8 9 8 10 9

   * - run
     - level
     - RTL
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - T1
     - mpe_tile
     - 23:30 draft
     - place
     - +10.8
     - 0
     - not read
     - n/a
     - n/a
     - 53,061 (synth)
     - die 166.1 x 84.2
   * - T2
     - mpe_tile
     - 00:11 draft
     - place
     - +45.9
     - 0
     - not read
     - n/a
     - n/a
     - 49,901
     - 7,531
   * - T3
     - mpe_tile
     - c4acba1
     - place
     - +117.7
     - 0
     - +11.8
     - n/a
     - n/a
     - 48,426
     - 7,448
   * - M1
     - mpe
     - 27537e1, tile views of T2
     - place
     - -37.0
     - -107.1
     - +13.2
     - n/a
     - n/a
     - 43,378
     - 6,467

   * - M2
     - mpe
     - e618939, tile views of T3
     - place
     - +49.7
     - 0
     - +13.4
     - n/a
     - n/a
     - 43,073
     - 6,427

   * - T4
     - mpe_tile
     - c4acba1
     - global route (detailed route stopped)
     - +47.8
     - 0
     - +13.5 SS, +6.1 FF
     - 0
     - 532 (stopped)
     - 53,480
     - 8,121

   * - T5
     - mpe_tile
     - e618939
     - detailed route; fill stopped on DPL-0050
     - not read
     - not read
     - not read
     - 0
     - 0
     - not written
     - not written

   * - T6
     - mpe_tile
     - e618939
     - detailed route, extracted
     - +36.6
     - 0
     - +13.3 SS, -4.0 FF
     - 0
     - 0
     - not read
     - 8,038 (tree)

   * - S1
     - mpe_tile
     - e618939
     - sign-off of T6
     - +36.6
     - 0
     - -3.2 FF
     - 0
     - 0
     - as T6
     - as T6

   * - S2
     - mpe_tile
     - e618939
     - ECO on T6, sign-off
     - -39.1
     - -39.1
     - +4.2 FF
     - 0
     - 0
     - 52,888
     - 8,071

   * - T7
     - mpe_tile
     - e618939
     - final after ECO
     - +33.5
     - 0
     - +19.7 SS, +1.0 FF
     - 0
     - 0
     - 52,794
     - 8,061

   * - S3
     - mpe_tile
     - e618939
     - sign-off of T7
     - +33.5
     - 0
     - +1.0 FF
     - 0
     - 0
     - 52,794
     - 8,061

   * - T8
     - mpe_tile
     - e618939
     - final, ECO with clock-leaf split
     - +29.4
     - 0
     - +9.8 SS, -4.7 FF
     - 0
     - 0
     - 52,794
     - 8,061

   * - S4
     - mpe_tile
     - e618939
     - sign-off of T8
     - +29.4
     - 0
     - -4.7 FF
     - 0
     - 0
     - 52,794
     - 8,061

   * - M3
     - mpe
     - e618939, tile views of T3
     - place, 6 um spine rows
     - +5.3
     - 0
     - not read
     - n/a
     - n/a
     - 43,670
     - 6,514

   * - M4
     - mpe
     - as M3, tile views of T7
     - trial: tree, global route
     - -32.7 (tree)
     - not read
     - +2.7 FF (tree)
     - 146,391 before rip-up
     - n/a
     - not read
     - 7,069

   * - M5
     - mpe
     - e618939, tile views of T8
     - tree; global route overflows
     - -53.8 (tree)
     - -400.6
     - +3.3 FF (tree)
     - 84,340 before rip-up
     - n/a
     - 47,644
     - 7,045

   * - S5
     - mpe
     - e618939
     - sign-off, no routed database
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - n/a
     - n/a

   * - T9
     - mpe_tile
     - e618939
     - final, leaf split before routing
     - +29.5
     - 0
     - +20.5 SS, +6.2 FF
     - 0
     - 0
     - 52,837
     - 8,064

   * - S6
     - mpe_tile
     - e618939
     - sign-off of T9
     - +29.5
     - 0
     - +4.2 FF
     - 0
     - 0
     - 52,837
     - 8,064
   * - T10
     - mpe_tile
     - 775391c
     - final, scan-enable split in the ECO
     - +33.4
     - 0
     - +20.7 SS, +7.0 FF
     - 0
     - 0
     - 52,842
     - 8,065
   * - S7
     - mpe_tile
     - 775391c
     - sign-off of T10, stale pending row
     - +33.4
     - 0
     - +4.7 FF
     - 0
     - 0
     - 52,842
     - 8,065
   * - S8
     - mpe_tile
     - 775391c
     - sign-off of T10, SIGNOFF PASS
     - +33.4
     - 0
     - +4.7 FF
     - 0
     - 0
     - 52,842
     - 8,065
   * - M6
     - mpe
     - 6959838, tile views of T10
     - global route (tree: -12.2 ps SS, +3.5 ps FF)
     - -406.0
     - -132,677
     - -75.6 FF
     - 0
     - not routed
     - 45,948 (placed)
     - 7,425 (tree)
   * - M7
     - mpe
     - 6959838, tile views of T10
     - ECO of M6, whole die routed again (flow at 92eb2be), final
     - -650.6
     - -292,829
     - -63.6 FF
     - 0
     - 8
     - 53,232
     - 7,717
   * - S9
     - mpe
     - 6959838
     - first whole sign-off of the top, on M7, SIGNOFF FAIL
     - -650.6
     - n/a
     - -63.6 FF
     - 0
     - 8
     - 53,232
     - 7,717
   * - M8
     - mpe
     - 6959838, tile views of T10
     - floorplan to final (flow at 69a5f75), stacks one row apart
     - -80.9
     - -2,849
     - -13.7 FF
     - 0
     - 0
     - 52,577
     - 7,978
   * - S10
     - mpe_tile
     - 775391c
     - sign-off of T10 rebuilt at af4b3bb, GDS without timestamps, SIGNOFF PASS
     - +33.4
     - 0
     - +4.7 FF
     - 0
     - 0
     - 52,842
     - 8,065
   * - S11
     - mpe
     - 6959838
     - whole sign-off of the top, on M8, SIGNOFF OPEN
     - -80.9
     - n/a
     - -13.7 FF
     - 0
     - 0
     - 52,577
     - 7,978
   * - M9
     - mpe
     - 5918812, tile views of T10 with min views
     - synthesis to ECO repair (flow at 340c9c5), routed tile's LEF, grid with M7 and M8 doubled; left at its ECO, whose reroute of the whole die had not ended after two hours
     - -40.1
     - -102
     - -27.8 SS
     - 0
     - 0
     - n/a
     - n/a
   * - S12
     - mpe_tile
     - 5918812
     - sign-off of T10 rebuilt on the flow of e95e80a, SIGNOFF PASS
     - +33.4
     - 0
     - +4.7 FF
     - 0
     - 0
     - 52,842
     - 8,065
   * - M10
     - mpe
     - 3e39df4, tile views of T10 with min views
     - synthesis to detailed route (flow at fed87be): column registers in the node port, lighter global-route adjustments, repair at global route and a second global route; figures of the second global route
     - -103.5
     - -2,464
     - -79.8 SS
     - 0
     - 0
     - n/a
     - n/a
   * - T11
     - mpe_tile
     - 3e39df4 (tile RTL of e618939)
     - from an empty build folder to GDS and views (flow at c49d474): global and detailed routing as two stages; figures after the threshold swaps
     - +36.6
     - 0
     - +6.0 FF
     - 0
     - 0
     - 52,946
     - 8,075
   * - S13
     - mpe_tile
     - 3e39df4
     - sign-off of T11, SIGNOFF FAIL on one hold endpoint
     - +40.9
     - 0
     - -2.5 FF
     - 0
     - 0
     - 52,946
     - 8,075
   * - M11
     - mpe
     - 3e39df4, tile views of T11 with min views
     - from an empty build folder to GDS and views (flow at c49d474): three repair rounds at global route, detailed route at 14 threads, an ECO that changes no cell, threshold swaps; figures after the swaps
     - -94.8
     - -205
     - -32.3 SS
     - 0
     - 0
     - 53,519
     - 8,156
   * - S14
     - mpe
     - 3e39df4
     - sign-off of M11, SIGNOFF FAIL: ir, slack, clocks, electrical and levels open; crossings, macros and LVS pass but their stale pending rows failed, and the record had moved
     - -94.8
     - -221
     - -23.8 FF
     - 0
     - 0
     - 53,519
     - 8,156

   * - T12
     - mpe_tile
     - 5a8e5aa (tile RTL of e618939)
     - release run: make -j2 signoff in a clean clone of 62a84ff, empty build folder; threshold swaps keep 10 ps of hold; figures after the swaps
     - +35.4
     - 0
     - +7.4 FF
     - 0
     - 0
     - 52,929
     - 8,074
   * - S15
     - mpe_tile
     - 5a8e5aa
     - sign-off of T12 in the release run, SIGNOFF FAIL only on S13's stale pending row; every slack item passes
     - +35.4
     - 0
     - +2.6
     - 0
     - 0
     - 52,929
     - 8,074
   * - S17
     - mpe_tile
     - 5a8e5aa
     - sign-off of T12 with that row removed (commit 650dd9c): SIGNOFF PASS, 26 checks
     - +35.4
     - 0
     - +2.6
     - 0
     - 0
     - 52,929
     - 8,074
   * - M12
     - mpe
     - 5a8e5aa, tile views of T12
     - release run (flow of M11); figures after the threshold swaps
     - -143.2
     - -1,585
     - -5.4 FF
     - 0
     - 0
     - 53,589
     - 8,177
   * - S16
     - mpe
     - 5a8e5aa
     - sign-off of M12 in the release run, SIGNOFF FAIL: ir, slack, clocks, electrical and levels open, record moved; levels passes after S17
     - -143.2
     - -1,557
     - -5.0 FF
     - 0
     - 0
     - 53,589
     - 8,177

   * - T13
     - mpe_tile
     - 5a8e5aa (tile RTL of e618939)
     - release run: make -j2 signoff in a clean clone of 2b23499, empty build folder; figures after the threshold swaps
     - +38.4
     - 0
     - +3.4 FF
     - 0
     - 0
     - 52,857
     - 8,067
   * - S18
     - mpe_tile
     - 5a8e5aa
     - sign-off of T13 in the release run: SIGNOFF PASS, 27 checks, lock included
     - +38.4
     - 0
     - +3.4
     - 0
     - 0
     - 52,857
     - 8,067
   * - M13
     - mpe
     - 5a8e5aa, tile views of T13
     - release run of 2b23499: clock wires at 100 um, 30% slew margin, grid of ebc1d6b; figures after the threshold swaps
     - -24.9
     - -462
     - -12.8 FF
     - 0
     - 0
     - 55,945
     - 8,574
   * - S19
     - mpe
     - 5a8e5aa
     - sign-off of M13 (-j 7, after the release run's own was stopped): SIGNOFF FAIL; ir passes (stale row), slack, clocks, electrical open; drc, levels, record fail
     - -24.9
     - -501
     - -12.8 FF
     - 0
     - 8 markers (M7.S.2)
     - 55,945
     - 8,574
   * - S20
     - mpe_tile
     - 5a8e5aa
     - sign-off of T13 again, to restore its folder: SIGNOFF PASS, 27 checks
     - +38.4
     - 0
     - +3.4
     - 0
     - 0
     - 52,857
     - 8,067
   * - M14
     - mpe
     - 5a8e5aa, tile views of T13
     - commit 5806fe0 (bus columns' own trees, new balancing) from M13's scan database, project folder; no sign-off run yet
     - +2.0
     - 0
     - -6.4 FF
     - 0
     - 0
     - 55,842
     - 8,570
   * - S21
     - mpe
     - 5a8e5aa, tile views of T13
     - sign-off of M14: SIGNOFF FAIL, 25 passed; setup and hold met, port skew 38.5 ps; clock slew 217 ps on 8 pins, 103 slew pins, 8 M7.S.2 markers
     - +2.0
     - 0
     - +1.5 FF
     - 0
     - 8 markers
     - 55,842
     - 8,570
   * - T14
     - mpe_tile
     - 787efa8
     - flow of 3793dc8 (edge_ready from its register, input paths mended to 18 ps of hold), project folder
     - +46.6
     - 0
     - +7.0 FF
     - 0
     - 0
     - 52,955
     - 8,085
   * - S22
     - mpe_tile
     - 787efa8
     - sign-off of T14 before the input hold margin, stopped after slack: hold -1.0 ps at FF (bcast_in[7])
     - n/a
     - n/a
     - -1.0 FF
     - 0
     - not run
     - 52,955
     - 8,085
   * - S23
     - mpe_tile
     - 787efa8
     - sign-off of T14: SIGNOFF PASS, 28 checks, die_area_um2 goal included
     - +53.9
     - 0
     - +0.7
     - 0
     - 0
     - 52,955
     - 8,085
   * - M15
     - mpe
     - 787efa8, tile views of T14
     - flow of 3793dc8 from synthesis, project folder; flow's own timing after the swaps, tile arcs derated 10% early for hold
     - -0.9
     - -1.1
     - -20.5 FF
     - 0 (2 on M6 unread, see runs/mpe_m15.rst)
     - 0
     - 58,306
     - 8,917
   * - S24
     - mpe
     - 787efa8, tile views of T14
     - sign-off of M15: SIGNOFF FAIL, 24 passed; failed ir (VSS 2.52%) and record; open slack, clocks (slew 113.5 ps on 6 pins), electrical (88 slew pins), drc (8 M7.S.2); port skew 36.8 ps, 410.9 mW
     - -20.9
     - -90.3
     - -20.5 FF
     - 0
     - 8 markers
     - 58,306
     - 8,917
   * - S25
     - mpe_tile
     - 787efa8
     - sign-off of T14 in M16's build (global route run again, identical, later stages restamped): SIGNOFF PASS, 28 passed
     - +53.9
     - 0
     - +0.7 FF
     - 0
     - 0
     - 52,955
     - 8,085
   * - S26
     - mpe_tile
     - 787efa8
     - S25 again, after its folder was emptied: SIGNOFF PASS, 28 passed
     - +53.9
     - 0
     - +0.7 FF
     - 0
     - 0
     - 52,955
     - 8,085
   * - M16
     - mpe
     - a8c7a75, tile views of T14
     - flow of 4ddf6e4 (ECO with a whole reroute), worktree of the project folder; flow's own timing after the swaps
     - -44.2
     - -82.1
     - +3.2 FF
     - 0
     - 0
     - 58,705
     - 9,003
   * - S27
     - mpe
     - a8c7a75, tile views of T14
     - sign-off of M16, stopped by the session's end after 3,651 s: drc and clocks failed only on their stale pending rows (nothing failed under them); open slack and electrical (71 slew pins); ir, power and record not reached; 19 other checks passed
     - -60.1
     - -131.5
     - met
     - 0
     - 0 judged
     - 58,705
     - 9,003
   * - T15
     - mpe_tile
     - 787efa8
     - R13 (clean clone of bf31180): T14's inputs, netlist not byte-identical; flow's final report
     - +54.6
     - 0
     - +7.4 FF
     - 0
     - 0
     - 52,941
     - 8,083
   * - S28
     - mpe_tile
     - 787efa8
     - sign-off of T15 in R13: SIGNOFF FAIL, 26 passed; failed slack (hold -0.2 ps at FF on bcast_in[3], 2 endpoints)
     - +61.0
     - 0
     - -0.2 FF
     - 0
     - 0
     - 52,941
     - 8,083
   * - E1
     - mpe
     - a8c7a75, tile views of T14
     - ECO of e11df11 on M16's routed database, after its reroute, extracted (flow's extraction); no swaps
     - -72.3
     - -483.5
     - -11.8 FF
     - 0
     - 0
     - 58,736
     - n/a
   * - E2
     - mpe_tile
     - 787efa8
     - ECO of 4cd4b3c on T15's routed database through the GDS; ``signoff --only slack``: 30 of 30 passed
     - +50.9
     - 0
     - +7.5 FF
     - 0
     - 0
     - 52,997
     - 8,088
   * - M17
     - mpe
     - d48bedf, tile views of T15
     - R13, flow of 5ca4ba3 (slew repeaters in the ECO, weak buffers barred); flow's final report
     - +3.4
     - 0
     - -10.1 FF
     - 0
     - 0
     - 58,558
     - 9,020
   * - S29
     - mpe
     - d48bedf, tile views of T15
     - slack, electrical, clocks and ir of M17 (``--only``, no sign-off): setup met at every corner; open hold (1 endpoint) and slew (9 pins at SS)
     - +3.4
     - 0
     - -0.013 FF
     - 0
     - not run
     - 58,558
     - 9,020
   * - S30
     - mpe
     - d48bedf, tile views of T15
     - ir of M17 (``--only ir``, no sign-off): VDD 2.46%, VSS 2.35%, both within 2.5%
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 58,558
     - 9,020
   * - E3
     - mpe
     - d48bedf, tile views of T15
     - swaps and final stage of 96ac4bb on M17's ECO database, each port group's mean within 6 ps of the port mean; not kept
     - -6.2
     - -21.1
     - -0.4 FF
     - 0
     - not run
     - 58,558
     - 9,020
   * - E4
     - mpe
     - d48bedf, tile views of T15
     - probe: one HB1xp67 at ``u_feeder.in_valid_reg/D`` on E3's baseline final database, no reroute; that endpoint only
     - +57.1 (endpoint)
     - n/a
     - +1.6 FF (endpoint)
     - n/a
     - not run
     - 58,559
     - n/a
   * - T16
     - mpe_tile
     - 787efa8
     - R14 (96ac4bb): flow's final report, port delays against each corner's mean
     - +42.4
     - 0
     - +4.7 FF
     - 0
     - 0
     - 52,985
     - 8,087
   * - S31
     - mpe_tile
     - 787efa8
     - sign-off of T16 in R14: SIGNOFF PASS, 27 passed
     - +46.9
     - 0
     - +4.7 FF
     - 0
     - 0
     - 52,985
     - 8,087
   * - M18
     - mpe
     - d48bedf, tile views of T16
     - R14 (96ac4bb): flow's final report; 49 slew pins
     - -37.3
     - -111.8
     - -13.2 FF
     - 0
     - 0
     - 58,441
     - 8,952
   * - S32
     - mpe
     - d48bedf, tile views of T16
     - sign-off of M18 in R14: SIGNOFF OPEN, 27 passed; open slack (4 setup and 2 hold endpoints) and electrical (42 slew pins at SS)
     - -37.3
     - -111.8
     - -13.8 FF
     - 0
     - 0
     - 58,441
     - 8,952
   * - T17
     - mpe_tile
     - 787efa8
     - R15 (074355a): flow's final report, port delays against each corner's mean
     - +46.8
     - 0
     - +7.7 FF
     - 0
     - 0
     - 52,994
     - 8,089
   * - S33
     - mpe_tile
     - 787efa8
     - sign-off of T17 in R15: SIGNOFF PASS, 27 passed
     - +54.7
     - 0
     - +7.7 FF
     - 0
     - 0
     - 52,994
     - 8,089
   * - M19
     - mpe
     - d48bedf, tile views of T17
     - R15 (074355a): flow's final report, port delays against each corner's mean; not signed off (S34 did not finish)
     - -21.2
     - -104.0
     - -20.5 FF
     - 0
     - 0
     - 58,384
     - 8,945

Records: tile_place.rst (T1 to T3), mpe_place.rst (M1 and M2), tile_backend.rst (T4), tile_route.rst (T5 to T10, S1 to
S4 and S6 to S8), mpe_route.rst (M3 to M6, S5), mpe_eco.rst (M7, S9, M8, S10 and S11), mpe_m9.rst (M9 and S12), mpe_m10.rst (M10), mpe_m11.rst (T11, S13, M11 and S14), mpe_m12.rst (T12, S15, S17, M12 and S16), mpe_m13.rst (T13, S18, M13, S19, S20 and M14), mpe_m15.rst (S21, T14, S22, S23, M15 and S24), mpe_m16.rst (S25, S26, M16 and S27), mpe_m17.rst (R13: T15, S28, M17, S29; trials E1 and E2), release_r14.rst (R14: T16, S31, M18, S32; S30; trials E3 and E4), release_r15.rst (R15: T17, S33, M19). T4's slack is from global route
with estimated parasitics, clocks propagated. From T5 on, slack is from extracted parasitics (sign-off runs: the sign-
off command's own extraction), and hold is given at the corner that binds. Tree-stage figures of the top use placement
parasitics.
