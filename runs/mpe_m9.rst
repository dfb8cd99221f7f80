Top run M9 and tile sign-off run S12
====================================

Run M9 builds the top from synthesis on the RTL of commit 5918812 and the flow of commit 340c9c5. It is the first top
made on the routed tile's LEF and Liberty from the floorplan on, and the first with the three-stage reset
synchronizers of commit e9cc1a4. The tile is run T10 again: its back end was rebuilt on the new flow (the tile's
stages list flow/backend.tcl), and the DEF, netlist, GDS, LEF and Liberty came out byte for byte as before, the SPEF
differing only in its date line.

Changes from M8
---------------

Sign-off run S11 on M8 left setup at -80.9 ps (SS), and both of its worst paths were fanout, not distance. In the
gather crossbar one read-valid bit, compared with the read's tile, selected 512 response bits; in the node port a
binary bank select fed 1,024 mux inputs::

    u_gather.read_valid[0]_reg/QN    10    8.4 fF   102.1 ps
    u_gather._11150_/Y (OR4x1)                      81.8
    place36557/Y (BUFx5)             14   66.0 fF  148.5
    place36556/Y (BUFx2)              8   22.6 fF  266.5
    ...                                            -80.9 ps slack

The gather now decodes the tile one cycle earlier into one flop per bank and tile, and the node port holds its bank
one-hot (commit 5918812). Bench, coverage and mutants pass on the change with the same three survivors as before.

Flat timing of M8 found -99.1 ps of hold (SS) from the tiles' flush outputs into ``u_scatter.data``, where the top's
own timing read +176.3 ps. The launch, capture and wires agree in both analyses, and the whole gap is the tile's
clock-to-output arc. write_timing_model writes the latest arrival of each output, so the top took 721.6 ps for
``scatter_req_data[28]`` at SS where the earliest is 436.4 ps. The views stage now also writes a min view of each
corner, with every clock-to-output arc lowered to its earliest arrival (scripts/min_liberty.py, which fails unless
the written arc equals the measured latest within 1 ps), and the top's stages read it with ``read_liberty -min``
after the plain view. On M8's database the top then reads -113.7 ps (SS) and -93.1 ps (FF) on that endpoint, against
flat timing's -99.1 and -85.6 ps, and 93 tile-output hold misses at SS. The views are still written with an ideal clock
edge at the tile's clock pin, where the top has 48 to 80 ps of slew, so the min view reads 14.6 ps (SS) and 7.5 ps
(FF) more pessimistic than flat timing on that endpoint, and the input hold arcs, which carry no derate, about 24 ps
optimistic at FF. The sign-off command reads one Liberty file
for each macro, so its own timing of the top still takes the latest arrival for hold, and flat timing remains the
check of the boundary.

The static drop of 5.90% (VDD) and 5.58% (VSS) in S11 was taken apart by running S11's own drop script on M8 with one
layer's resistance scaled at a time:

.. list-table:: VDD drop of M8, S11's drop script (percent of 0.7 V)
   :header-rows: 1

   * - case
     - drop
   * - as signed off
     - 5.90
   * - M8 and M9 at a quarter
     - 5.09
   * - feed points along 16 um of each bump's M9 strap
     - 5.90
   * - M7 at half
     - 4.90
   * - M6 at half
     - 5.68
   * - M5 at half
     - 5.06
   * - M6 to M9 at a quarter
     - 3.06
   * - regrid, M7 doubled
     - 4.31
   * - regrid, M6 doubled
     - 5.35
   * - regrid, M7 and M8 doubled
     - 3.71 (VSS 3.28)
   * - regrid, M6, M7 and M8 doubled
     - 3.16

The regrids replaced M8's supply wires on a copy of its routed database with signal wires removed. M7 pairs now stand
every 10.8 um and each rail has two M8 straps in 50 um (commit fb5fca4). M6 was left alone, since the spine's
routing crosses the macro columns on it and doubling it gained 0.55 points. The worst points left are the tiles: the
drop run applies a tile's current at the middle of each of its 0.12 um M5 pins, and in the last regrid the tiles
stood at 17 to 22 mV against 9 to 14 mV for the cells beside them.

S11's clock slew miss (112.6 ps at TT on 21 pins) was one leaf of the tree stage, 92 um across, with a queue register
far from four gather registers. Clock wires are now split at 40 um after the tree (commit 340c9c5).

Run M9
------

.. list-table:: Run M9 by stage (ps; setup at SS)
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold
     - note
   * - synthesis
     -
     -
     -
     - 31,396 cells, tiles left out (M8: 31,965)
   * - placement
     - -165.9
     - -1,586
     - not read
     - worst paths from scan_in ports into tile scan inputs, ideal clocks
   * - tree, after repair
     - -54.4
     - -163
     - -18.3 SS, -9.5 FF
     - 3,538 hold buffers (M8: 2,778), now also for tile outputs
   * - global route
     - -577.1
     - -171,728
     - -44.8 SS, -46.9 FF
     - no overflow, 4,095 s (M8: 1,624 s)
   * - detailed route
     -
     -
     -
     - no violation, 3,178 s
   * - extracted, ECO start
     - -356.5
     - -52,398
     - -81.5 (u_scatter.data)
     - 645 setup endpoints, 561 hold
   * - ECO repair
     - -40.1
     - -102
     - -27.8
     - worst setup ``u_node_port.node_rsp_rdata``; 63 hold buffers, hold repair stopped short (RSZ-0064)

Global routing took 2.5 times as long as M8's, with the demand on M7 up from 3.9% to 9.4% of its tracks and the same
final result, no overflow. The node port's read path still binds after the one-hot select: the message banks lie
along the whole spine, up to about 340 um from the port, and their read data reach ``node_rsp_rdata`` in the cycle of
the access.

The scan shift simulation passes on M9's scan netlist (17 chains, ``make scan-sim-mpe``).

Sign-off run S12, the tile
--------------------------

S12 is a whole ``signoff run signoff/mpe_tile.toml --record`` at commit e95e80a, on the rebuilt T10. It ended in
SIGNOFF PASS with 26 checks passed: setup +33.4 ps at SS, hold +4.7 ps at FF, 25.96 mW. The bench's rate figures moved
by a few tenths (one-edge groups 283.5 against 283.3) because the top's RTL changed around the tile.

CI
--

``.ci/run`` on a fresh clone of commit e95e80a, with an empty HOME, passed all 11 steps.

State at the end of this pass
-----------------------------

M9's ECO was routing the whole die again when this record was written, so M9 has no final database, sign-off run or
flat timing yet. Its global route had run for two hours in one thread without ending, against 68 minutes for the
route stage's global route of the same die, and its log is written only when the stage ends, so its overflow was
not read. A global route of the ECO that runs this long points at overflow after the repair's 2,482 new buffers, and
the next pass should read its congestion before the detailed route. Its route stage had made no repair after global routing (the setup gate), so the extracted wires
carried long unbuffered nets. On them the worst path ran from the node port's one-hot select out to the AND-OR gates
near the message banks and back::

    u_node_port.read_select[3]_reg/QN                      66.4 ps
    place37229/Y (BUFx12f)        25.7 fF                 214.4
    u_node_port._3540_/Y (AO22x2)                          55.3
    place36225/Y (BUFx12f)        34.9 fF                 447.0
    u_node_port.node_rsp_rdata[31]_reg/D                 -357.3 ps slack (route.spef, SS)

The ECO's slew repair (3,105 nets) and setup repair took this to -40.1 ps. If the final database still misses there,
a register at each message bank's read data, like the gather's, would take the distance out of the cycle at the cost
of one cycle of node-port read latency, which doc/interface.rst would then state.

M9 ends here. It was not taken on from its ECO: the next pass found the cause of its slow global routes in the
router's layer adjustments, and registered the node port's read in the spine's columns, and run M10
(runs/mpe_m10.rst) builds the top again on both changes.
