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
