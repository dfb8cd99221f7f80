Top to routing, runs M3 to M5
=============================

Run M3 placed the top at the outline that the tile's layout growth sets (die 734.83 x 278.10 um, 6 um of cell rows
above and below the spine's macros) with the tile's placed views: WNS +5.3 ps at SS, 43,670 cells, 6,514 um2, SLVT
4.9%. Its scan stage stitched 17 chains: sixteen compute chains of 499 or 500 top flops, each entering one tile
chain through a share flop near its scan input pin, and the ring chain of 144 flops. The top's shift simulation
(scripts/scan_shift_sim.sh over the tile's scan netlist) returned the pattern on every chain.

Run M4 was a trial of the clock tree and global route on M3, outside the flow's build folder.

Clock tree on the tile's placed views
-------------------------------------

The first trial took the tile's placed views, in which the clock pin is the pin of 8,121 flops without a tree::

    pin("clk") { ... capacitance : 713.4650; ...

Its trunk saw the tiles' pins at about 1,800 ps, and the balance loop delayed every register group to 2,200 ps.
The tree stage now takes the views of the routed tile (10 fF at the pin), as the make rules already did. The trial
then balanced all four groups to within 12 ps at about 780 ps at SS.

It also showed the reset inputs failing their one-period bound by 28 ps::

    u_reset_sync.stages[0]_reg/D (SDFHx1_ASAP7_75t_L)  912.88  940.59  -27.71 (VIOLATED)

The reset inputs took their launch from a register pin near the mean arrival, whose 850 ps of latency counted
against a bound that ignores latency. They now launch on the ideal clock edge (constraints/mpe.func.sdc and
constraints/mpe.shift.sdc).

Global route
------------

Global routing of M4 overflowed before any rip-up pass::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1218811        356353           29.24%            32 /  0 / 33285
    M4             1771016        712651           40.24%            18 /  1 / 106160
    M6             2959418       1135077           38.35%             5 /  0 / 6517
    Total         14641987       2906231           19.85%            58 /  9 / 146391

Its rip-up passes took about two minutes each and were stopped after eleven. The overflow lies in the spine's
macro band at the two macro stacks beside the centre (x = 190 to 290 um and 440 to 540 um), in gcells whose only
horizontal capacity is M6 over the SRAMs (8 tracks a gcell). The crossbars stand at the centre, so every route to
an outer column's banks and tiles crosses an inner stack: about 560 nets span the west inner stack and 500 the east
one, besides the pins of the inner stacks' own macros. The worst gcell columns lack about 300 tracks.

Run M5 widened the cell rows above and below the macros from 6 to 12 um (die 734.83 x 289.98 um, 2.53:1), which
adds M2 and M4 tracks beside the stacks. Placement: WNS +2.7 ps, 43,788 cells. The overflow before rip-up fell to
84,340, still at the same two stacks.

.. list-table:: Overflow before rip-up (GCells' overflow summed, global route with the flow's layer adjustments)
   :header-rows: 1

   * - run
     - rows beside the macros
     - M2
     - M4
     - M6
     - total
   * - M4
     - 6 um
     - 33,285
     - 106,160
     - 6,517
     - 146,391
   * - M5
     - 12 um
     - 17,468
     - 61,882
     - 4,853
     - 84,340

Clock tree of M5
----------------

The tree stage took the routed tile's views (run T8). Hold repair put 185 buffers over the tiles, on wires between
ports and tile pins, two of them out of the legalizer's default reach (DPL-0036 on hold42872 and hold43024 in the
first attempt), so the stage now legalizes with a wider reach.

.. list-table:: Run M5 clock arrival after the tree (scripts/clock_report.tcl, placement parasitics, ps)
   :header-rows: 1

   * - corner
     - top registers min / mean / max
     - tile pins mean
     - SRAM pins min / max
   * - SS
     - 631 / 752 / 808
     - 369
     - 661 / 817
   * - TT
     - 491 / 582 / 632
     - 304
     - 507 / 635
   * - FF
     - 408 / 487 / 541
     - 268
     - 421 / 533

The tiles' pins are clocked 385 ps ahead of the top's registers, the latest register arrival in the tile's SS view.
Setup after repair was -53.8 ps at SS (TNS -400.6), on node-port and edge-stream input registers and the queue
occupancy counters; hold was +7.2 ps at SS and +3.3 ps at FF, with 2,881 hold buffers and 825 clock buffers.

The route stage of M5 ran the router's rip-up passes, two to five minutes each, and was stopped after 2 hours 20
minutes, still in its passes, so that the session could land. A separate global route of the same tree, limited to
30 passes, had not ended either after 2 hours 40 minutes. Neither reported an overflow figure after rip-up. The
route stage refuses detailed routing while any gcell overflows.

Sign-off run S5
---------------

``signoff run signoff/mpe.toml`` on the top as it stands took 15 minutes. The checks that read the RTL and the
synthesized netlist passed: lock, design, bench (14 of 14), coverage (99.8% of lines and 99.3% of branches) and
mutants. Every check that reads the routed database could not run::

    ERROR sdc          0 of 1 items passed, 0 s
            error run: files.odb: there is no file build/mpe/final.odb

Each is listed in signoff/pending, and the record check waits for a run with ``--record`` on the routed top.

Run M6: wider rows, input registers at the pins
-----------------------------------------------

The overflow of M4 and M5 lies in the macro band, where only M6 runs west to east. A count of the nets whose pins lie
on both sides of a cut through the spine gave about 2,100 at each inner macro stack (2,135 at x = 280 um), against
about 1,180 M6 tracks over the 84 um of SRAMs. Run M6 widened the cell rows above and below the macros from 12 to
20 um (die 734.83 x 305.91 um, 2.40:1). A trial global route of its scan database, without the clock tree and
outside the flow, ended with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             2320429        687063           29.61%             1 /  0 /  2
    M6             3433330        962097           28.02%             1 /  0 / 23
    Total         17708474       3482353           19.66%             2 /  0 / 25

after ten rip-up passes (eight minutes at four threads), against 84,340 before rip-up in M5.

M6 also moved the edge-stream and node-port input registers into regions of the pin bands under their pins, since in
M5 such a register stood in the spine behind 150 um of wire and a hold buffer that drove it::

     1   17.1  402.9  245.2 1516.4 ^ hold42997/Y (HB4xp67_ASAP7_75t_R)
                             -53.8   slack (VIOLATED)

On the spine's tree those registers then came 63 ps before the mean at SS and 34 ps after it at FF, behind 150 um of
clock wire, so they failed setup (-24.1 ps) and hold (-18.0 ps at FF). They now hang from two roots of their own in
the balance loop. Two RTL changes took paths off the boundary: the feeder's queue strobes leave a register (the
decode of its output buffer had stood ahead of 270 um of wire into the outer queues' occupancy counters, -30.2 ps at
placement), and the queues' occupancy counters select between counts computed from the register, since the tile's
read ready reaches them late (708 ps inside the tile's view at SS, -31.5 ps after the tree).

.. list-table:: Run M6 after the tree (placement parasitics)
   :header-rows: 1

   * - figure
     - M5
     - M6
   * - setup WNS / TNS at SS (ps)
     - -53.8 / -400.6
     - -12.2 / -12.2
   * - hold WNS at SS / FF (ps)
     - +7.2 / +3.3
     - +8.8 / +3.5
   * - register arrival at SS, min / mean / max (ps)
     - 631 / 752 / 808
     - 664 / 800 / 858
   * - register arrival at FF, min / mean / max (ps)
     - 408 / 487 / 541
     - 432 / 517 / 588
   * - clock buffers, hold buffers
     - 825, 2,881
     - 842, 2,713

The flow's global route of the tree database, with its layer adjustments, ended clean after 35 minutes of rip-up
passes at eight threads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1592450        548135           34.42%             0 /  0 /  0
    M4             2320429        705292           30.39%             0 /  0 /  0
    M6             3433330        963988           28.08%             0 /  0 /  0
    Total         17708566       3592449           20.29%             0 /  0 /  0

Without a repair after it, the route stage's global routing left the top at -406.0 ps at SS (TNS -132,677 ps), hold
-40.0 ps at SS and -75.6 ps at FF. The worst path runs from the feeder's queue strobe register through an inverter
that the routes over the tiles left with 58.8 fF::

     1   58.8  770.1  195.2 1121.2 ^ u_feeder._2562_/Y (INVx1_ASAP7_75t_L)
     3   11.9   98.9  381.0 1502.2 ^ place37968/Y (BUFx2_ASAP7_75t_L)
                            -373.7   slack (VIOLATED)

The stage's repair within the global routes had run for 20 minutes on the first nets when it was stopped: each
repeater made the router count the overflow of every gcell again::

    #1  grt::FastRouteCore::getOverflow3D()
    #4  grt::GlobalRouter::updateDirtyRoutes(bool)
    #5  est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
    #6  rsz::Resizer::resizeToTargetSlew(sta::Pin const*)

On a die above 50,000 um2 the route stage now leaves that repair to the ECO on the extracted wires and starts
detailed routing from a clean global route. The tile (14,568 um2) keeps it, and its rebuild on the changed stage gave
the same DEF, netlist, LEF and Liberty as run T10. The detailed routing of M6 ended its first pass with 23,285
violations and was at 8 in its stubborn-tile passes when this record was written.

The detailed routing ended after 81 minutes at eight threads with 8 violations, one at each stacked pair of 256x64
SRAMs, all of one kind::

    violation type: Metal Spacing
        srcs: inst:g_feature\[3\].u_sram.u_macro net:g_feature\[7\].u_sram.read_data[0]
        bbox = (653.6060, 152.9760) - (653.6300, 153.0240) on Layer M4

The ECO stage first stopped on two hold buffers over the tiles that the legalizer's default reach could not bring to
a row (DPL-0036 on hold52389 and hold51864). With the wider reach, its repair on the extracted wires of M6 ran as
follows (slack on the SPEF of the routed database, new nets without wires)::

    [INFO RSZ-0034] Found 2049 slew violations.
    [INFO RSZ-0038] Inserted 2107 buffers in 2032 nets.
           0* |  ... | -195.415 |    -8208.6 |   -46044.3 |    710 | u_node_port.node_rsp_rdata\[81\]_reg/D
        final |  ... |    0.012 |        0.0 |        0.0 |      0 | u_bcast_west.bus_out\[319\]_reg/D
            0 |       0 |       0 |            0 |    +0.0% | -94.316 | -16979.832 | u_gather.response_data[676]_reg/SI
        final |       0 |       9 |            0 |    +0.1% | -42.427 | -45.325 | u_node_port.node_rsp_rdata[10]_reg/D

Setup repair took 407 resizes, 291 of them Vt swaps. Hold repair left -42.4 ps at the node-port response registers.
The incremental global route that follows the repair was still in its rip-up passes (maze routing of the 2,032
changed nets) 52 minutes later. It was stopped so that CI could run on the committed state before the session ended,
so the ECO's reroute, the top's GDS and its whole sign-off run did not run. Most of the 2,107 buffers mend weak
drivers on routes that the placement estimate took as short, so repairing slew on the global routes' own lengths
before detailed routing, without the per-repeater recount, should leave the ECO a small change.

runs/mpe_route_m6.png is the routed database of M6 (flow/mpe/image.tcl with IMAGE_SOURCE=route), with the clock nets
drawn.
