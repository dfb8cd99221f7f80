Release run R15 (commit 074355a): tile run T17 and its sign-off run S33, top run M19
====================================================================================

R15 is one ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 074355a (/work/release, build
linked to an empty cache folder), started at 22:37 and not touched while it ran. It did not run to its end (How R15
ran). 074355a is the first commit in which the hand-off under ``make signoff`` waits for the scan shift simulation
stages of both levels.

Changes since R14
-----------------

R14 built commit 96ac4bb (release_r14.rst). 074355a adds:

.. list-table::
   :header-rows: 1

   * - change (commit)
     - effect on the layout
   * - ``patch_hold`` in flow/backend.tcl falls back to an HB1xp67 where setup has 45 to 100 ps of room (2ac58c4)
     - flow/backend.tcl is an input of both levels' back-end stages, so every stage from the clock tree on runs again
   * - comments in flow/mpe/eco_route.tcl (9c5993c) and flow/common.tcl (cbb238f)
     - none, but both files are stage inputs
   * - the ``handoff`` target lists ``scan-sim-mpe_tile`` and ``scan-sim-mpe``; scripts/handoff.sh stops with its own
       message on a missing stamp; tests/make/order.py in CI (074355a)
     - none: no stage reads the Makefile, scripts/handoff.sh or tests/

How R15 ran
-----------

Times are those of the stage stamps in the build folder and of the release log.

.. code-block:: text

   22:37  git clone of 074355a to /work/release, build -> /var/cache/londrina-mpe/r15/build (empty)
          make -j2 signoff SIGNOFF_FLAGS=--record
   00:25  the tile's stages and views done (107 min); its sign-off S33 starts beside the top's stages
   00:55  S33: SIGNOFF PASS mpe_tile
   01:08  the top's stages through the clock tree and the scan shift simulation of its 17 chains done
   04:02  the top's ECO, swaps and final stage done
   04:14  the top's GDS, views and picture done; make handoff starts
   04:19  make handoff: PASS, 30 files (its stamp checks passed with both scan shift simulation stages
          built before it); the top's sign-off S34 starts (-j 14)
   04:30  R15 stopped with S34 running: S34, and the checks that make signoff runs after it, have no
          result

Stage times of the tile at 8 threads: synthesis 49 s, placement 459 s, tree 117 s, scan shift simulation 505 s, global
route 138 s, detailed route 2,111 s, ECO 2,397 s, swaps 130 s, final 113 s, GDS 18 s, three views 62 to 70 s each.
Each is 1.2 to 1.6 times R14's on the same stage (release_r14.rst), so a whole ``make signoff`` takes longer on this
machine than R14's 5 h 53 min.

Tile run T17 and sign-off run S33
---------------------------------

T17's synthesized netlist has 46,217 cells, as T16's. From the clock tree on, T17 differs from T16: 52,994 placed
cells (T16: 52,985), 8,088.6 um2, 58.0% of the core. The ECO moved 216 cells and routed 216 nets again; it patched no
hold endpoint. The flow's final report, with the port delays against each corner's mean: setup +46.8 ps at SS, hold
+7.7 ps at FF (T16: +42.4 and +4.7).

S33 is the sign-off command's run on T17 in R15, at 6 jobs, 1,788 s:

.. code-block:: text

   SIGNOFF PASS mpe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.05471 hold_slack_ns=0.007684 cell_area_um2=8088.6 wire_length_um=2.9544e+05
            power_mw=26.405 bench_edges_per_kcycle=410.8 timed_endpoints=33444

``--record`` wrote S33's figures to runs/signoff.csv in R15's clone. That file is not copied to main, whose
runs/signoff.csv holds the figures of R14 for both levels, since R15 has no figures of the top.

Top run M19
-----------

The top's inputs are those of M18 (d48bedf's RTL) but for flow/backend.tcl, flow/common.tcl and
flow/mpe/eco_route.tcl (the changes above) and the tile's views, now from T17. 34,626 synthesized cells (as M18),
48,478 after placement.

Stage times at 8 threads (detailed route at 14), with the tile's sign-off S33 beside the stages up to the scan shift
simulation: floorplan 16 s, grid 366 s, placement 549 s, scan 60 s, tree 437 s, scan shift simulation 1,048 s (its 17
chains passed), global route 2,724 s, detailed route 3,383 s (0 violations), extraction 72 s.

.. list-table::
   :header-rows: 1

   * - the flow's own figures
     - M19 setup at SS
     - M19 hold at SS / FF
     - M18 (R14) setup at SS, hold at SS / FF
   * - global route, after three repair rounds, no overflow in any round
     - -78.7 ps, TNS -1,065 ps
     - -1.5 / -5.7 ps
     - -107.0 ps; -22.4 / -34.7 ps
   * - detailed route, extracted
     - -102.5 ps, TNS -3,312 ps
     - -16.1 / -15.9 ps
     - -118.3 ps; -26.5 / -35.1 ps
   * - ECO, extracted after its reroute: 28 slew repeaters, 6 hold endpoints patched, 336 cells moved, 439 nets
       changed, 0 router violations (detailed route 3,186 s)
     - -40.3 ps, TNS -232 ps
     - -6.1 / -10.4 ps
     - -52.2 ps; -26.0 / -35.0 ps (33 slew repeaters, 0 hold endpoints patched)
   * - threshold swaps (254 cells) and the port clock balance (widest port register 26.8 ps from the mean), same
       wires
     - -26.0 ps, TNS -133 ps
     - -14.2 / -21.4 ps
     - n/a
   * - final report, port delays against each corner's mean; 58,384 cells, 8,944.9 um2
     - -21.2 ps, TNS -104 ps
     - -10.2 / -20.5 ps
     - -37.3 ps; -13.2 ps at FF

M19's flow figures miss setup at SS and hold at SS and FF, as M18's did. They are the flow's own figures, not a
sign-off run's.
The layout picture of M19 is runs/mpe_route_m19.png.

Top stage times after the tree: global route 2,724 s, detailed route 3,391 s, extraction 72 s, ECO 3,436 s,
extraction 63 s, swaps 485 s, final 289 s, GDS 73 s, three views 122 to 136 s each, picture 146 s.

The layout picture of T17 is runs/mpe_tile_route_t17.png.

Hand-off
--------

``make handoff`` ran in R15 at 04:14, after both levels' GDS, views and scan shift simulation stages, as 074355a
orders them: every stamp check passed, 30 files were copied to build/handoff, and the read-back passed (files 42 s,
LEF 15 s, the tile's timing in the func, shift and Liberty checks 99, 15 and 1 s, the top's 188, 60 and 2 s). The
views handed off are those of T17 and M19, from the flow only: the top's sign-off S34 has no result.
