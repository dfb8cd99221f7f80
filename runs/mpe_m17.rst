Release attempt R13: tile run T15 and its sign-off S28, top run M17; ECO trials E1 and E2
========================================================================================

R13 is the first run of ``make`` in a clean clone of the project (/work/release, build linked to an empty cache
folder). It did not end as one ``make signoff`` of one commit; the steps are listed below as they ran. E1 and E2 are
trials of ECO changes on the routed databases of M16 and T15, made in worktrees with their own build folders.

Changes
-------

.. list-table::
   :header-rows: 1

   * - class
     - cause (run)
     - change (commit)
   * - top setup, input paths
     - ``edge_data[63]`` reached ``u_feeder.edge_ready_reg`` through five gates and a hold buffer: -60.1 ps at SS,
       and ``beat_phase`` -16.3 ps, ``in_valid`` -5.6 ps (S27 and the flat timing of M16 with T14)
     - ``edge_ready`` comes from registers alone, computed while it is high as if a beat arrives; the count and
       the abort follow the handshake, since ``beat_phase`` is 0 and the skid buffer empty while the intake hunts
       (d48bedf). Bench, coverage and mutants pass (signoff ``--only bench,coverage,mutants``), 410.8 edges per
       1000 cycles; ``make reset-x`` passes. doc/interface.rst states the one-cycle gap that this allows (65c2af1)
   * - top slew after the ECO
     - repair_design weighs a net by the platform's wire estimate (0.17 fF/um); net42503 of M16 held 52 fF over
       92 um of spread, reached 481 ps at its far pins on the extracted wires of route.spef, and repair_design
       left it as it was (a probe of M16's routed database: 190 violations found, 189 nets repaired, this one
       untouched)
     - ``repeat_slow_nets`` in flow/mpe/eco_route.tcl: each signal net that still breaks the limit on its extracted
       wires after repair_design gets a BUFx6f half way from its driver to the centre of its farther pins
       (5daf3fb)
   * - top setup after the ECO
     - new nets are timed without wires until routed (EST-0027), so repair sizes their drivers for the pins alone:
       the ECO of M16 added ``wire54769``, a BUFx2 that drove 39.6 fF after the reroute (198 ps) on the -37.6 ps
       path from ``u_gather.read_data[480]``
     - BUFx2 and BUFx3 barred for the whole top ECO (e11df11)
   * - top tree stage
     - R13 stopped in the top's tree stage at DPL-0036 on ``clkbuf_3_3__f_clk_edge_inputs_net``
     - legalization after the tree with the ECO's reach of 2000 sites and 400 rows (5ca4ba3)
   * - tile hold at FF in sign-off
     - S28: -0.2 ps at FF on ``bcast_in[3]`` to ``u_bcast.bcast_out[3]_reg``, where the flow's final report read
       +7.4 ps. With SS and FF loaded together the tile's reference register stood 10.6 ps after the FF mean
       (trial E2)
     - ``tighten_port_references`` moved to flow/backend.tcl and called in the tile's ECO, in the threshold
       swaps of both levels, and in the final report of both levels (branch tile13, 4cd4b3c; not in R13)
   * - scan shift simulation
     - R13's tile scan_sim failed once after 150 s with an empty stage log, and passed when make ran it again
     - a failing step prints the end of its own log (branch tile13, 078dd38; seen on a corrupt database)

How R13 ran
-----------

.. code-block:: text

   04:03  git clone of bf31180 to /work/release, build -> /var/cache/londrina-mpe/r13/build (empty)
          make -j1 views-final-mpe_tile gds-mpe_tile scan-sim-mpe_tile image-final-mpe_tile
   04:23  fast-forward to 5daf3fb, 04:31 to e11df11 (RTL of the feeder and the top's ECO; no tile input changed,
          and no top stage had run but synthesis)
   05:29  the tile's make ended: every tile stage built, scan_sim failed after 150 s
          make -j2 signoff SIGNOFF_FLAGS=--record: tile scan_sim ran again and passed (428 s); the tile's
          sign-off S28 ran beside the top's stages; the top's tree stage failed (DPL-0036)
   06:03  fast-forward to 5ca4ba3 (flow/mpe/cts.tcl only)
          make -j2 gds-mpe views-final-mpe bumps-mpe scan-sim-mpe image-final-mpe

Stage times of the tile at 8 threads (the machine also ran trial E1): synthesis 42 s, placement 424 s, tree 124 s,
global route 141 s, detailed route 1,920 s, ECO 1,898 s, swaps 80 s, final 61 s, three views about 35 s each.

Tile run T15 and sign-off run S28
---------------------------------

The tile's inputs are those of T14, but its synthesized netlist is not byte-identical to T14's (numbering of
internal nets in ``g_lane[0].u_lane`` differs; the stamps differ too, since 0f12c13 changed the flow scripts'
comments), and every later database differs. 46,217 synthesized cells, 52,941 placed, 8,082.6 um2, 58.0%.

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 262 s
           fail hold/func/FF: -0.000205 ns (at least 0), bcast_in[3] to u_bcast.bcast_out[3]_reg/D;
                2 of 16312 endpoints miss, by 0.000384 ns in all
           fail hold/shift/FF: -0.000205 ns (at least 0), bcast_in[3] to u_bcast.bcast_out[3]_reg/D
   SIGNOFF FAIL mpe_tile (not signed off): 26 passed; failed: slack

Setup +61.0 ps at SS, 26.38 mW, die 14,568 um2. The path: the input delay counts from
``g_lane[9].u_lane.operand_b[11]_reg/CLK`` (206.0 ps at FF), the capture register's clock arrives at 251.1 ps, and
two hold buffers give 52.5 ps of data path. The flow's final report read +7.4 ps at FF.

Trial E1: the top's new ECO on M16's routed database
----------------------------------------------------

flow/eco.tcl with flow/mpe/eco_route.tcl of e11df11 (detailed route at 8 threads instead of 14) on M16's route.odb
and route.spef, then the flow's extraction and a report on the ECO's database (both corners loaded, port delays as
the SDC gives them):

.. list-table::
   :header-rows: 1

   * - after the ECO's reroute, extracted
     - M16 (4ddf6e4)
     - E1 (e11df11)
   * - setup at SS
     - -151.9 ps, TNS -785.4 ps
     - -72.3 ps, TNS -483.5 ps
   * - hold at SS / FF
     - -7.4 / -13.1 ps
     - -6.0 / -11.8 ps
   * - slew pins over 320 ps
     - 71 after the swaps (final report, the same count as S27)
     - 13 before the swaps
   * - repeaters from ``repeat_slow_nets``
     - none
     - 27 (one net left: a port's or a clock pin's)
   * - detailed route
     - 4,400 s at 14 threads under load, 0 violations
     - 3,751 s at 8 threads under load, 0 violations

E1 was not carried through the swaps, the final stage or sign-off.

Trial E2: the tile's ECO with port delays against each corner's mean, on T15
----------------------------------------------------------------------------

Branch tile13 (4cd4b3c, thread counts lowered to 4 in the worktree) on a copy of T15's build from route.spef on:
the ECO, extraction, the swaps, the final stage and the GDS, then
``signoff run signoff/mpe_tile.toml --only slack -j 4`` on the result. The ECO's report:

.. code-block:: text

   port delays given again 2124
   clk reference u_fetch.g_word[2].word[10]_reg/CLK: +7.6 ps from the SS mean, +10.6 ps from the FF mean
   with the port delays given again
   hold_wns_ps_FF -2.2
   hold_tns_ps_FF -8.5        (-3.4 before the delays were given again)

.. list-table::
   :header-rows: 1

   * - tile
     - T15 (R13, S28)
     - E2
   * - flow's final report, setup at SS / hold at FF
     - +54.6 / +7.4 ps (delays as the SDC gives them)
     - +42.5 / +7.5 ps (delays given again)
   * - sign-off slack, setup at SS / hold at FF
     - +61.0 / -0.2 ps (FAIL)
     - +50.9 / +7.5 ps (PASS, 30 of 30 items)
   * - cells, area
     - 52,941, 8,082.6 um2
     - 52,997, 8,088.3 um2

With the delays given again, the flow's hold at FF equals sign-off's. E2 ran only the slack check; its tile was not
used by any top run.

Top run M17 (R13, commit 5ca4ba3)
---------------------------------

The top of 5ca4ba3 on the tile of T15: 34,626 synthesized cells (tiles left out), 9,340 flops, 58,558 placed cells,
9,020.4 um2. Stage times at 8 threads (detailed routes at 14): floorplan 14 s, grid 286 s, placement 541 s, scan
61 s, tree 291 s (after the fix), scan shift simulation 746 s (the level's stages wait for it), global route 1,997 s,
detailed route 3,679 s (CI ran beside it), ECO 2,911 s (its detailed route 2,738 s), swaps 266 s, final 149 s, GDS
48 s, three views 73 to 87 s.

.. list-table::
   :header-rows: 1

   * - stage (extracted from detailed route on)
     - setup at SS
     - hold at SS / FF
   * - tree, after repair (placement wires)
     - +2.5 ps
     - 0.0 / +3.2 ps
   * - global route, after three repair rounds (0 overflow in each)
     - -106.0 ps (TNS -2,064.1)
     - -1.7 / -9.2 ps
   * - before the ECO
     - -126.3 ps (TNS -6,104.2)
     - -23.8 / -12.7 ps
   * - after the ECO's reroute (0 violations), before the swaps
     - -59.9 ps (TNS -359.7)
     - -7.0 / -17.7 ps
   * - final report (delays as the SDC gives them)
     - +3.4 ps
     - +19.9 / -10.1 ps

The ECO found 126 slew violations, inserted 97 buffers in 126 nets, added 8 repeaters on nets that still broke the
limit on their extracted wires (2 nets left: a port's or a clock pin's), and its hold repair stopped at RSZ-0064
again. The port-clock swaps took the widest port register from 57.4 to 27.5 ps off the mean. The swap stage's own
figures after its swaps (setup -3,046.5 ps at SS, -2,825.3 ps at FF) are the timer's misreading after replace_cell,
which its comment describes; the final stage, reading the database again, found +3.4 ps. Its one round of swaps
(253 cells) may have been cut short by that misreading; this was not traced.

The final report's worst hold path at FF: ``edge_data[63]`` through the input buffer, an OA211 and an AND2 into
``u_feeder.in_valid_reg`` (-10.1 ps): the capture clock arrives at 527.9 ps and the input delay counts from 453.0 ps.
Nine pins exceed the slew limit in the final report (worst ``place33105/A`` at 405.6 ps); M16's final report had 71.

``make check-targets`` on T15 and M17: PASS (tile 58.0%, SLVT 18.3% and 4.3%, 6 bus stages, channels 9.97 to
10.01 um).
``make check-floorplan-final``: PASS, 17 chains through all 9,340 top flops.
`make handoff` in R13 after M17: `handoff PASS: 30 files in build/handoff`.

Sign-off run S29 of M17 (checks slack, electrical, clocks and ir only)
----------------------------------------------------------------------

``signoff run signoff/mpe.toml --only slack,electrical,clocks,ir -j 14 --out /var/cache/londrina-mpe/r13/s29``,
started at 08:57 UTC on R13's files. With ``--only`` the run is no sign-off; it stands in for the whole run, which
would not have ended within the session.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 1277 s
           fail slew/func/SS: 9 pins over; worst place33105/A 0.4056 ns (at most 0.32),
                u_feeder.in_data[46]_reg/SI 0.3493 ns (at most 0.32)
           fail slew/shift/SS: 9 pins over (the same pins)
   OPEN  slack        34 of 36 items passed, 1277 s
           fail hold/func/FF: -1.3e-05 ns (at least 0), edge_data[63] to u_feeder.in_valid_reg/D;
                1 of 26113 endpoints miss, by 1.3e-05 ns in all
           fail hold/shift/FF: the same path

Setup is met at SS, TT and FF in both modes; the worst setup path at SS has +3.4 ps (timing/func/SS/setup.rpt). Hold
at SS is +19.9 ps and at TT +10.7 ps. The tool's lines also quoted the clone's pending rows, which still described S27 (left out above).

.. list-table:: S27 on M16 against S29 on M17
   :header-rows: 1

   * - check
     - S27
     - S29
   * - setup at SS
     - -60.1 ps (10 endpoints)
     - +3.4 ps
   * - hold at FF
     - met
     - -0.013 ps (1 endpoint)
   * - slew pins at SS / TT / FF
     - 71 / 42 / 36
     - 9 / 0 / 0

Flat timing of M17 with T15
---------------------------

``scripts/flat_timing.tcl`` on S29's netlist and parasitics and S28's tile files, func mode only, SS and FF in two
sessions side by side at 4 threads (FLAT_MODES=func, FLAT_CORNERS=SS or FF, started at 09:24). Shift mode was not
run. Each summary ends in FAIL, for its miss and since not every mode and corner was timed:

.. code-block:: text

   flat timing FAIL: func SS setup -16.6 hold 17.3 (ps); negative setup slack
   flat timing FAIL: func FF setup 147.5 hold -0.2 (ps); negative hold slack

   crossing (SS)    setup ps    hold ps
   top to tile          -7.4      114.6
   tile to top         -16.6       55.4

   -16.6  g_tile[6].u_tile/u_flush.scatter_req_addr[0]_reg/QN -> u_scatter.data[838]_reg/D
    -7.4  u_scatter.g_tile[3].ready_q_reg/QN -> g_tile[3].u_tile/u_flush.accepting_reg/D
    -0.2  edge_data[63] -> u_feeder.in_valid_reg/D           (hold, FF)

The boundary met setup in both directions with M16 and T14 (+66.8 and +2.9 ps) and misses it with M17 and T15;
the top and the tile both changed between the two pairs, and the cause was not traced. Inside the top, the worst
flat setup path is now +3.4 ps or better, and the flat hold miss is the one that S29 found.

Not run or not checked
----------------------

- R13 is not a release run: it was fast-forwarded three times while it ran, and its top's sign-off ran four checks
  only. The tile's make was a separate invocation before ``make signoff``.
- S29's clocks and ir checks had not ended when these records were committed (09:37 UTC); drc, lvs, bench,
  mutants and the other checks were not run on M17. Power was not read.
- Flat timing in shift mode was not run. ``make reset-x`` ran on d48bedf's RTL (five cases pass), which 8a8c2a9
  keeps; it was not run in R13.
- Why the swap stage's figures went wrong after its swaps, and whether that cut its rounds short, was not traced.
- Why T15's netlist differs from T14's with the same tile inputs was not traced.
