Release run R14 (commit 96ac4bb): tile run T16, top run M18, sign-off runs S31 and S32; S30 and trials E3 and E4
================================================================================================================

R14 is one ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 96ac4bb (/work/release, build
linked to an empty cache folder), started at 09:50 and not touched while it ran. S30 and the trials E3 and E4 ran on
R13's databases (M17) in worktrees with their own build folders, beside R14.

Changes since R13
-----------------

R13 built the tile from the flow of bf31180 and the top from 5ca4ba3 (runs/mpe_m17.rst). 96ac4bb adds:

.. list-table::
   :header-rows: 1

   * - change (commit)
     - cause (run)
   * - ``tighten_port_references`` in flow/backend.tcl, called in the tile's ECO, in the tile's threshold swaps and
       in both levels' final reports (4cd4b3c, merged in 8a8c2a9)
     - S28: hold -0.2 ps at FF on the tile's ``bcast_in[3]``; trial E2 read +7.5 ps with it
   * - a failing step of the scan shift simulation prints the end of its own log (078dd38)
     - R13's tile scan_sim failed once with an empty stage log
   * - pending rows ``mpe:record`` and ``mpe:ir`` removed (96ac4bb)
     - ``--record`` renews runs/signoff.csv, and the record check is then not applicable; S30 below

S30: the top's static drop on M17
---------------------------------

``signoff run signoff/mpe.toml --only ir`` in R13's clone (M17, whose grid is the one R14 builds), 1,067 s:

.. code-block:: text

   drop/VDD  pass  2.4641 % (at most 2.5), 17.2 mV at clk_sram1 (263.466, 152.55)
   drop/VSS  pass  2.3476 % (at most 2.5), 16.4 mV at g_tile[2].u_tile (456, 48.066)
   pending/* fail  nothing fails under the pending row mpe:ir: remove the row
   note: static, with ideal supplies: VDD at the 84 points of power.sources; VSS at the 90 points of power.sources

The M6 pairs 2.3 um from each tile row's middle bring VSS from 2.52% (S24, M15) to 2.35%. VDD's worst point moved to
a clock buffer beside an SRAM, 0.036 points under the limit. R13's clone still held the row ``mpe:ir``, which is why
the check failed; main removed the row before R14.

Trial E3: each port group's mean within 6 ps of the port mean
-------------------------------------------------------------

The hold miss of M17 at FF is ``edge_data[63]`` through ``input572`` (BUFx2), ``u_feeder._4224_`` (OA211, four
loads) and ``u_feeder._4225_`` (AND2) into ``u_feeder.in_valid_reg``. The port balance in flow/mpe/port_clocks.tcl
stops once the widest port register is within 34.9 ps of the mean, and left ``clk_edge_inputs`` 18.9 ps after it and
``clk_register_root`` 7.7 ps after it. E3 kept balancing until each group's mean was within 6 ps (a swap kept if the
farthest group came nearer and the widest register stayed within 34.9 ps). The swaps and the final stage of the flow
of 96ac4bb ran on a copy of M17's eco.odb and eco.spef at 4 threads, against a baseline of the same flow without the
change:

.. list-table::
   :header-rows: 1

   * - M17's ECO database, final stage of 96ac4bb
     - baseline
     - E3
   * - group offsets after the balance (ps)
     - west -12.5, east +7.4, edge inputs +18.9, node inputs +1.8, register root +7.7
     - west +2.4, east -1.4, edge inputs +10.1, node inputs -7.0, register root -1.1
   * - widest port register from the mean
     - 27.5 ps
     - 21.7 ps
   * - setup at SS
     - +3.4 ps
     - -6.2 ps (``edge_data[62]`` into ``u_feeder.in_data[62]_reg``)
   * - hold at FF
     - -10.1 ps (``edge_data[63]`` into ``u_feeder.in_valid_reg``)
     - -0.4 ps (same path)

The edge stream's inputs lose as much setup as they gain hold: the clock of their registers cannot close both, and
the change was not kept. The baseline equals M17's own final report, so the figures of the flow are repeatable from
the saved database.

Trial E4: a small hold cell at ``u_feeder.in_valid_reg/D``
----------------------------------------------------------

The path has 87.8 ps of setup at SS (from ``edge_valid``), and its OA211 drives three other paths whose setup has less
than the swaps' 30 ps reserve, so neither the swaps nor ``patch_hold`` (an HB4xp67, only with 100 ps of room) touched
it. A probe on the baseline's final database inserted one HB1xp67_R at the pin (no reroute, the new net without
wires):

.. code-block:: text

   u_feeder.in_valid_reg/D  hold at FF   -10.1 -> +1.6 ps
   u_feeder.in_valid_reg/D  setup at SS  +87.8 -> +57.1 ps

Commit 2ac58c4 lets ``patch_hold`` fall back to an HB1xp67 where setup has 45 to 100 ps of room. It is after R14's
commit and has not been through a whole run.

How R14 ran
-----------

.. code-block:: text

   09:50  git clone of 96ac4bb to /work/release, build -> /var/cache/londrina-mpe/r14/build (empty)
          make -j2 signoff SIGNOFF_FLAGS=--record
   11:04  the tile's stages and views done (74 min); its sign-off S31 starts beside the top's stages
   12:17  S31: SIGNOFF PASS mpe_tile
   13:50  the top's stages and views done; make handoff: PASS, 30 files
   13:54  the top's sign-off S32 starts (-j 14)
   15:17  S32: SIGNOFF OPEN mpe; then make reset-x (pass), make flat-timing, make check-targets and
          make check-floorplan-final
   15:43  make flat-timing: FAIL (the figures below); make check-targets: PASS; check-floorplan-final: PASS;
          make signoff ends with exit 1: "make signoff: flat-timing failed" (both levels' signoff.rc are 0)

Stage times of the tile at 8 threads: synthesis 32 s, placement 295 s, tree 84 s, scan shift simulation 342 s, global
route 93 s, detailed route 1,487 s, ECO 1,648 s, swaps 106 s, final 85 s, GDS 12 s, three views 38 to 48 s each.

Tile run T16 and sign-off run S31
---------------------------------

The tile's RTL and flow inputs are those of T15 but for flow/backend.tcl and flow/eco.tcl (8a8c2a9). Its synthesized
netlist again differs from T15's (46,217 cells in both), so every later database differs. 52,985 placed cells,
8,087.4 um2, 58.0% of the core. The ECO moved 196 cells and routed 195 nets again, with 0 violations; it patched no
hold endpoint. The flow's final report, with the port delays against each corner's mean: setup +42.4 ps at SS, hold
+4.7 ps at FF.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 177 s
   PASS  clocks       10 of 10 items passed, 597 s
   PASS  electrical   13 of 13 items passed, 176 s
   PASS  ir           2 of 2 items passed, 1071 s
   PASS  mutants      2 of 2 items passed, 1052 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - S31 (T16)
     - figure
   * - setup at SS
     - +46.9 ps, ``edge_valid`` to ``u_edge_in.direction[30]_reg``
   * - hold at FF
     - +4.7 ps, ``u_fetch.g_word[1].word[42]_reg`` to ``u_fetch.features[106]_reg`` (+57.0 ps on the outputs)
   * - port skew at SS
     - 22.3 ps against 46.9 ps (1,248 port registers, mean 375.3 ps)
   * - clock slew at TT
     - 39.2 ps against 60 ps
   * - data slew
     - 0 pins over 320 ps at any corner, worst 288.4 ps at SS
   * - static drop
     - VDD 0.26%, VSS 0.37% against 0.5%
   * - power on the workload at TT
     - 26.41 mW
   * - bench
     - 410.8 edges per 1000 cycles on the workload
   * - scan chains
     - 4,060 and 4,061 flops; the shift simulation passed in the flow (342 s)

Top run M18
-----------

The top's inputs are those of M17 (d48bedf's RTL, the flow of 5ca4ba3) but for flow/backend.tcl (8a8c2a9) and the
tile's views, now from T16. 34,626 synthesized cells (as M17), 58,441 placed, 8,951.9 um2.

Stage times at 8 threads (detailed route at 14), with the tile's sign-off S31 beside the stages up to global route:
floorplan 9 s, grid 207 s, placement 453 s, scan 44 s, tree 232 s, scan shift simulation 555 s, global route
1,758 s, detailed route 2,261 s, ECO 3,449 s (its detailed route 3,309 s), swaps 284 s, final 174 s, GDS 49 s,
three views 69 to 92 s each.

.. list-table::
   :header-rows: 1

   * - M18, the flow's own figures
     - setup at SS
     - hold at SS / FF
     - note
   * - global route, after three repair rounds
     - -107.0 ps
     - -22.4 / -34.7 ps
     - no overflow in any round
   * - detailed route, extracted
     - -118.3 ps, TNS -5,100 ps
     - -26.5 / -35.1 ps
     - 0 violations
   * - ECO, extracted after its reroute
     - -52.2 ps, TNS -429 ps
     - -26.0 / -35.0 ps
     - 33 slew repeaters, 1 enable buffer, 355 cells moved, 484 nets changed; 0 hold endpoints patched (RSZ-0064);
       the router reached 0 violations at its 11th iteration (57 at the 7th)
   * - swaps
     - -37.3 ps
     - n/a / -23.7 ps
     - port balance: widest register 27.1 ps from the mean, ``clk_edge_inputs`` +24.8 ps; 195 cells faster and
       251 slower
   * - final report
     - -37.3 ps, TNS -111.8 ps
     - +9.6 / -13.2 ps
     - 49 pins over the 320 ps slew limit, worst ``place42183/A`` at 650.8 ps

M17, from the same RTL and flow but T15's views, had read +3.4 ps and -10.1 ps in its final report, with 9 slew pins.

What the figures show:

- Setup: the worst paths start at ``g_queue[3].u_queue.write_ready_reg`` and end at ``u_feeder.queue_valid[7:2]``
  (-37.3 ps): two long wires to the feeder (123.5 ps and 123.1 ps at SS) and then ten levels of the feeder's logic.
  In M17 the same path met setup. The queue's ready flag is registered, but it crosses the spine and then enters a
  deep cone, so its slack moves by tens of ps with the placement. S19 had the same class of path (``write_ready`` into
  ``u_feeder.queue_data[47]``, -24.9 ps).
- Hold: ``edge_valid`` into ``u_feeder.hunting_reg`` (-13.2 ps at FF), the edge stream's input paths again (trials E3
  and E4). The ECO's hold repair made no progress on these endpoints (-35.1 to -35.0 ps at FF), since ``patch_hold``
  of 96ac4bb inserts only HB4xp67 cells, with 100 ps of setup room.
- Slew: ``place42183/A`` hangs on ``net54404``, driven by ``wire54405`` (BUFx4f), a repeater that the ECO's
  ``repair_design`` added. The ECO sizes its new nets without wires (EST-0027) and finds slow nets on the extracted
  wires of the route stage only, so a net that it creates is not judged again after the reroute. The ECO runs one
  round; a second round on the wires extracted after the reroute would see these nets.

Flat timing of M18 with T16
---------------------------

``scripts/flat_timing.tcl`` on the files of S31 and S32 (each level's sign-off netlist and extraction), each mode
and corner in a session of its own, run beside S32 with its own output folder (``FLAT_OUT``, ``FLAT_MODES``,
``FLAT_CORNERS``) so that the figures were in before R14's own ``make flat-timing`` ran. R14's own run, at 15:18 to 15:42, printed the
same figures: func SS setup -66.7 hold +10.0, func FF setup +166.1 hold -13.7, shift SS setup +5,671.5 hold +10.0,
shift FF setup +5,776.3 hold -13.7 (ps).

.. list-table::
   :header-rows: 1

   * - crossing, func mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - top to tile
     - -66.7 ps
     - +123.2 ps
     - +317.2 ps
     - +24.8 ps
   * - tile to top
     - -12.1 ps
     - +64.8 ps
     - +342.6 ps
     - +33.7 ps
   * - tile to tile
     - +286.2 ps
     - +188.1 ps
     - +564.5 ps
     - +75.1 ps
   * - whole block
     - -66.7 ps, TNS -383.5 ps
     - +10.0 ps
     - +166.1 ps
     - -13.7 ps (``edge_valid`` into ``u_feeder.hunting_reg``)

The worst path, ``u_scatter.g_tile[4].ready_q_reg`` into the tile's ``u_flush.accepting_reg`` (-66.7 ps), crosses the
spine on a 63.1 fF wire and then meets, inside the tile, a hold buffer that T15 did not have: ``hold7998``, an
HB4xp67 at ``scatter_req_ready``, 360.9 ps with its input wire at SS, ahead of ``hold6237`` and ``input634``. The
tile's minimum input delay is 0 from the register nearest its mean clock arrival, and T16's ECO repairs hold against
each corner's mean (8a8c2a9), which asks more of that pin than T15's ECO did. In the flat timing the top's
``ready_q`` reaches the pin through a clock-to-output, an inverter and a 63.1 fF wire, so the budget of 0 is far
earlier than the top can deliver; how much hold that pin keeps without the buffer was not timed. Minimum budgets
derived from the earliest arrival that the top gives at each tile pin (class 1 of the closure issue) address the
cause.

Tile to top, ``u_flush.scatter_req_addr[0]`` into ``u_scatter.data[340]`` (-12.1 ps), is the path class of M17
(-16.6 ps), where the top had put 555 ps of hold cells on one tile output.

Sign-off run S32
----------------

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 2344 s
           fail slew/func/SS: 42 pins over; worst u_gather._10243_/B1 0.6508 ns (at most 0.32)
           fail slew/func/TT: 33 pins over; fail slew/func/FF: 38 pins over (and the same in shift mode)
   OPEN  slack        31 of 36 items passed, 2344 s
           fail setup/func/SS: -0.037317 ns (at least 0), g_queue[3].u_queue.write_ready_reg/QN to
                u_feeder.queue_valid[7]_reg/D; 4 of 26123 endpoints miss, by 0.1118 ns in all
           fail hold/func/TT: -0.001045 ns, edge_valid to u_feeder.hunting_reg/D; 1 of 26113 endpoints
           fail hold/func/FF: -0.013765 ns, edge_valid to u_feeder.hunting_reg/D; 2 of 26113 endpoints,
                by 0.01677 ns in all (and the same in shift mode)
   PASS  clocks       16 of 16 items passed, 3895 s
   PASS  ir           2 of 2 items passed, 4210 s
   PASS  routing, drc, lvs, power, goals, levels and 19 others
   SIGNOFF OPEN mpe (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna,
           rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - S32 (M18)
     - figure
   * - port skew of ``clk``
     - 25.4 ps at SS (mean 807.7 ps), 26.0 ps at TT, 25.9 ps at FF, against 46.9 ps; ``ring_clk`` 3.4 ps
   * - clock slew at TT
     - 48.1 ps against 60 ps (9,340 pins)
   * - static drop
     - VDD 2.35% at ``wire45082`` (471.15, 154.17), VSS 2.35% at ``g_tile[2].u_tile`` (456, 48.066), against 2.5%
   * - power on the workload at TT
     - 411.9 mW, the eight tiles counted at 26.41 mW each
   * - routing
     - 0 opens, shorts or rule violations on 64,608 signal nets
   * - goals
     - outline 224,793 um2 (at most 224,800); 410.8 edges per 1000 cycles
   * - bench
     - 410.8 on the workload, 410.7 after a failed batch

The rows ``mpe:slack`` and ``mpe:electrical`` of 96ac4bb's pending list still gave S29's figures; the sign-off command
counted both misses as open under them. Main's pending list now gives S32's figures.

Checks of the project on R14's files
------------------------------------

Run beside R14's own trailing checks, on the same files (``make check-targets`` and the floorplan check from
/work/release with their output elsewhere, ``make reset-x`` on main, whose RTL is 96ac4bb's):

.. code-block:: text

   pass  tile utilization: 58.0% (8132.8 um2 of cells over a core of 14020.4 um2)
   pass  tile SLVT share: 18.4% (9727 of 52985 logic cells; at most 25%)
   pass  top SLVT share: 4.1% (2415 of 58441 logic cells; at most 25%)
   pass  bus register stages: 512 bits through 6, none inverted
   pass  tile channels: 9.97 to 10.01 um between the tiles of a row (at most 12)
   targets check: PASS
   pass  scan chains: 17 chains through 9340 of 9340 top flops
   floorplan check: PASS
   reset_x: passed, 5 cases

What the next run needs
-----------------------

1. Tile minimum input budgets from the earliest arrival that the top gives at each tile pin, so that the tile's ECO
   puts no HB4xp67 on ``scatter_req_ready`` (flat -66.7 ps top to tile).
2. A second round of the top's ECO on the wires extracted after its reroute, for the nets that its first round made
   (42 slew pins).
3. ``patch_hold`` with HB1xp67 (2ac58c4, on main) through a whole run, for the edge stream's input paths (-13.8 ps).
4. The feeder's ``queue_valid`` cone behind ``g_queue[k].u_queue.write_ready``: register the ready flags at the
   feeder, with the bench, coverage, mutants, equivalence and crossings run again (-37.3 ps).
