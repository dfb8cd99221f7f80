Top run M16, tile sign-off runs S25 and S26, top sign-off run S27
==================================================================

M16 builds the top of commit ce4eff5 (RTL of a8c7a75) on the tile of run T14, and its ECO stage again with the fix
of commit 4ddf6e4. Every run here was made in a worktree of the project folder (/work/m16, build linked to a cache
folder), not in a clean clone.

Changes
-------

.. list-table::
   :header-rows: 1

   * - class
     - cause (run)
     - change
   * - flat setup into the tiles
     - the control broadcast leaves ``u_ctrl`` at the spine centre for all eight tiles: -20.9 ps at SS to tile 0's
       ``u_flush.message_shift`` (flat timing of M15 with T14)
     - ``mpe_ctrl_stage``, eight copies, registers ``tile_start`` and the shift counts again at each tile's spine
       edge (a8c7a75); 88 flops more
   * - top setup in sign-off
     - the flow loads SS and FF together, and ``at_mean_arrival`` then names one reference register for both,
       which stood 22 to 29 ps before the SS mean after routing; the flow read -0.9 ps on ``node_rsp_ready`` where
       sign-off read -20.9 ps (S24)
     - ``tighten_port_references`` (flow/mpe/setup.tcl) gives every referenced port delay again with -add_delay,
       moved by the reference's distance from the SS mean for setup and from the FF mean for hold; OpenSTA keeps
       the worse of two values on one reference (tried on a two-register netlist). Called after the tree, before
       the ECO and after the port-clock swaps
   * - top hold, slew and setup after routing
     - the top's ECO changed no cell (S24: 88 slew pins, hold -20.5 ps at FF)
     - flow/mpe/eco_route.tcl repairs slew, capacitance, setup and hold on the extracted wires and routes every
       signal net again along the new guides, at the detailed route's 14 threads
   * - DRC M7.S.2
     - the M7 landings of the vias to the VDD M8 strap at y = 303.83 to 305.83 um ended 11 nm below the node-update
       pins (S24)
     - M8 and M9 straps 0.5 um lower; the M7 straps now end at 305.33 um, 0.51 um below the pins, and no strap end
       needs the trim of 3793dc8
   * - static drop on VSS
     - the drop run feeds each tile at the middle of its M5 pins; the upper tiles' middle (y = 257.862 um) lay
       3.4 um from the nearest VSS M6 strap, the lower tiles' 1.2 um, and the worst points were 17.7 and 14.3 mV
       (S24)
     - M6 pairs moved to 2.3 um from both rows' middles (offset 5.89 um), keeping their 10.8 um pitch, since over
       the spine's SRAMs M6 is the only west-east routing layer
   * - clock slew
     - ``clkbuf_leaf_35`` of S24 drove registers on both sides of the SRAM ``g_queue[1]``: 28 um across, under the
       40 um at which a leaf was split, and its wire ran round the macro (113.5 ps at TT)
     - leaves split at a 25 um spread: 111 clones in M16 (48 in M15); at 25 um, 73 more leaves of M15's tree would
       have split
   * - flat timing of the top's ports
     - scripts/flat_timing.tcl read the top's SDC with the tiles' registers in the mean clock arrival, which the
       top's sign-off leaves out (the tiles are blocks there), so every top port had another budget flat than in
       sign-off. It read -30.5 ps of hold at SS on ``scan_in[10]`` to ``u_feeder.in_data[48]/SI`` (M15 with T14)
     - the flat run counts the top's port budgets from the top's own registers (14702b1); on the same files func SS
       hold reads -6.9 ps, as in S24, and the report lists the ten worst endpoints of the whole block

The tile in the M16 build
-------------------------

The build folder took T14's tile and S23's sign-off folder. Commit 70653e3 had changed flow/groute.tcl after T14's
global route, so the tile's global route was run again under the new script: its database came out byte for byte
the same as T14's (``cmp``), and the tile's stamps from the detailed route to the views were then written without
running the stages (a copy of scripts/stage.sh that writes the stamp instead of running the command), as in
runs/mpe_m15.rst. ``signoff run signoff/mpe_tile.toml`` on these files ended ``SIGNOFF PASS mpe_tile: 28 passed``
twice: S25 inside the first ``make -j2 signoff``, and S26 after S25's folder was emptied by a run that was started
and stopped again when the top's ECO was rebuilt. Both give S23's figures (setup +53.9 ps, hold +0.7 ps, 26.38 mW,
die 14,567.7 um2).

Run M16
-------

.. list-table:: Run M16 by stage (8 threads, the detailed routes at 14)
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 40 s
     - 34,670 cells, 9,340 flops (88 in the eight control stages)
   * - grid, place, scan
     - 272, 392, 35 s
     - no M7 strap end within 0.15 um of an edge
   * - tree
     - 228 s
     - 111 leaves cloned, 2,753 hold buffers; setup -2.6 ps at SS, hold +4.6 ps at FF; the port references stood
       within 0.2 ps of both means
   * - global route and three repair rounds
     - 2,316 s
     - no overflow in any route; setup -119.4, -81.4, -117.3, -100.7 ps at SS; hold at FF -44.6, -65.2, -15.7,
       -16.6 ps
   * - detailed route
     - 2,273 s
     - no violation
   * - ECO, first build (commit ce4eff5)
     - 1,976 s route
     - extracted before: setup -138.6 ps at SS, hold -10.6 ps at FF; 117 slew buffers, 128 cells resized for setup,
       1 hold buffer (RSZ-0064), every signal net routed again without violation; after the threshold swaps,
       setup -184.7 ps at SS
   * - ECO, built again (commit 4ddf6e4)
     - 4,400 s route
     - the same repair with the hold cells barred from it; 419 cells moved, 640 nets changed, no violation after
       61 passes of the router (one violation from the 8th to the 59th); the route shared the machine with CI and a
       tile sign-off run, which more than doubled its time
   * - port clocks and threshold swaps
     - 398 s and 350 s
     - port registers' widest distance from the mean 86.1 to 33.3 ps in eleven level swaps; extracted setup -151.9
       to -57.3 ps at SS (266 cells faster), hold at FF -13.1 to -9.5 ps (31 cells slower), with the port delays
       given again from a reference 30.3 ps before the SS mean and 23.5 ps before the FF mean
   * - final
     - 187 s
     - 58,705 cells, 9,002.8 um2; in the flow's own timing (one reference for both corners) setup -44.2 ps at SS,
       hold +3.2 ps at FF and +12.8 ps at SS

In the first build the worst path ran through ``wire54766``, an ``HB1xp67_ASAP7_75t_R`` that repair_design had put on
a long wire of the gather (36 fF, 860 ps of slew, 322 ps of delay), since flow/eco.tcl frees the hold cells before
the repair. Commit 4ddf6e4 bars them until the hold repair, and the ECO stage was run again from the same routed
database.

The hold repair inside the ECO inserted one buffer in both builds and stopped with RSZ-0064 at -16.8 ps; the
endpoints it left are scan inputs of the feeder and the gather (``u_feeder.in_data[18]/SI``), which the threshold
swaps then slowed to -9.5 ps at FF. Why the repair refuses them was not traced.

The worst setup path in the flow's final report is an input: ``edge_data[63]`` reaches ``u_feeder.edge_ready_reg``
through five gates and a hold buffer (``HB4xp67``, 102 ps) that the ECO put there for the input's hold at FF. A
ready register that depends on the incoming beat in the same cycle takes both the 515 ps input budget and the hold
margin on one path, which is a structure to change in the RTL (the beat registered before the ready is computed).

Flat timing of M16 with T14
---------------------------

``scripts/flat_timing.tcl`` of commit 14702b1 on S27's and S26's files, run beside S27 at 4 threads:

.. list-table::
   :header-rows: 1

   * - crossing
     - M15 with T14, func SS, setup / hold (ps)
     - M16 with T14, func SS, setup / hold (ps)
     - M16 with T14, func FF, setup / hold (ps)
   * - top to tile
     - -20.9 / +117.4
     - +66.8 / +90.3
     - +426.9 / +3.2
   * - tile to top
     - -9.3 / +45.1
     - +2.9 / +91.6
     - +334.4 / +38.2
   * - tile to tile
     - +392.9 / +175.7
     - +395.6 / +170.3
     - +625.5 / +76.5
   * - whole block
     - -20.9 / -30.5
     - -60.1 / +15.6
     - +124.0 / +2.7

Func SS fails only inside the top: ``edge_data[63]`` to ``u_feeder.edge_ready_reg`` (-60.1 ps), ``u_gather.read_data``
to ``response_data`` (-37.6 ps) and ``node_rsp_ready`` to ``node_rsp_rdata`` (-4.4 ps). Func FF passes, and so do
shift mode at SS (hold +15.6 ps) and at FF (hold +2.7 ps). The boundary now
meets setup in both directions, so the control stage and the coefficient stage close the broadcasts from the spine
centre. Hold inside the tiles keeps +15.6 ps at SS and +2.7 ps at FF flat.

Sign-off run S27 of M16
-----------------------

``signoff run signoff/mpe.toml -j 14`` on M16's files, started at 02:43 UTC once the rebuilt GDS stage had finished
(the views and ``make handoff`` ran beside it; the hand-off ended ``handoff PASS: 30 files``). By 03:30 it had
passed lock, design, bench, coverage, size, equiv, structure, rtl, gatesim, mutants, placement, grid, lvs,
parasitics, corners and crossings, and printed:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 2572 s
           fail slew/func/SS: 71 pins over; worst u_gather._11620_/A1 0.486 ns (at most 0.32)
           fail slew/func/TT: 42 pins over; worst u_gather._10484_/B2 0.4438 ns (at most 0.32)
           fail slew/func/FF: 36 pins over; worst u_gather._10484_/B2 0.4544 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 2577 s
           fail setup/func/SS: -0.060144 ns (at least 0), edge_data[63] to u_feeder.edge_ready_reg/D;
                10 of 26123 endpoints miss, by 0.1315 ns in all
   FAIL  drc          3 of 4 items passed, 2691 s
           fail pending/*: nothing fails under the pending row mpe:drc: remove the row

Hold passes at SS, TT and FF, for the first time since M14. DRC fails only on its stale pending row: the deck found
no marker of a judged rule in its 459 windows, so moving the M8 strap removed the M7.S.2 markers. The pending row is
removed. The setup miss is the input path of the flow's final report, which reads -44.2 ps since flow/final.tcl times the
ports from the one reference for both corners (30 ps before the SS mean). The threshold-swap stage, with the port
delays given again, read -57.3 ps, within 3 ps of sign-off. Slew at SS falls from 88 to 71 pins.

.. list-table:: S24 on M15 against S27 on M16
   :header-rows: 1

   * - check
     - S24
     - S27
   * - setup at SS
     - -20.9 ps
     - -60.1 ps
   * - hold
     - -20.5 ps at FF
     - met at every corner
   * - slew pins at SS
     - 88
     - 71
   * - DRC
     - 8 markers of M7.S.2
     - none judged
   * - flat setup, top to tile and tile to top
     - -20.9 and -9.3 ps
     - +66.8 and +2.9 ps

Its clocks, ir, power and record checks had not finished when the session's work was committed. The run's log,
read in the next session, shows that it went on until the session ended and printed five more checks before it was
stopped, ir, power and record still running:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 3650 s
           fail pending/*: nothing fails under the pending row mpe:clocks: remove the row
   PASS  exceptions   3 of 3 items passed, 3650 s
   PASS  constrained  19 of 19 items passed, 3650 s
   PASS  sdc          21 of 21 items passed, 3651 s

So the 25 um leaf split met the clock slew limit (6 pins at 113.5 ps in S24), and the row mpe:clocks is removed. The
moved M6 pairs are not yet judged by sign-off.

Not run or not checked
----------------------

- No clean-clone release run; M16 was built in a worktree of the project folder on the tile stages of T14, whose
  stamps from the detailed route on were written without running (above).
- S27's ir, power and record checks did not finish (above), and runs/signoff.csv is not renewed.
- ``make reset-x`` ran on the RTL of a8c7a75 (five cases pass). ``make check-targets`` (PASS: SLVT 18.3% and 4.1%,
  6 bus stages, channels 9.97 to 10.01 um) and ``scripts/check_floorplan.py`` (PASS, 17 chains through all 9,340 top
  flops) ran on M16 and T14 directly, not from ``make signoff``.
- Why the ECO's hold repair stops after one buffer (RSZ-0064) was not traced.

History moved out of the flow scripts
-------------------------------------

Commit 0f12c13 took the run history out of the flow scripts' comments and kept each step's action and reason. These
facts stood only in those comments:

- The tree builder's own macro tree spread the tiles' eight clock pins over 190 ps (flow/mpe/cts.tcl).
- With the bus columns' offsets at 20 ps (run M12), the two columns alone took 40 ps of the port registers' window of
  46.9 ps around their mean; 10 ps is used since.
- On run M12's scan database with the column trees, the root balancing took 12 steps and left the group means 22 ps
  apart.
- The spine's channels: 6 um overflowed by up to 300 tracks (run M4), 12 um by about 200 (run M5).
- A bus register placed at its pin in run M5 took 150 um of wire and a hold buffer within its 366 ps budget and missed
  setup by 54 ps after the tree (flow/mpe/floorplan.tcl).
- A scan chain that joined a pin to a far tile, or to a flop beside it, missed by up to 280 ps (flow/mpe/scan.tcl).
