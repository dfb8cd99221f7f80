Tile run T11, its sign-off run S13, and top run M11
==================================================

Runs T11 and M11 build both levels from an empty build folder: the machine of the earlier sessions was replaced, and
no stage result survived. Both run the flow of commit c49d474 on the RTL of commit 3e39df4, the tile first, then the
top on the tile's routed views. The tile's RTL is that of run T10, but its back end now runs global and detailed
routing as two stages, so T11 is a new run and gets a sign-off run of its own (S13).

Flow changes (commits b2eef33 and c49d474)
------------------------------------------

- The route stage is split: ``groute`` (flow/groute.tcl) routes globally, repairs and writes groute.odb with its
  guides; ``route`` (flow/route.tcl) detail-routes along them. A detailed route that is cut short restarts from the
  global routes.
- On the top's die the repair at global route runs in up to three rounds, each timed on the previous round's routes,
  with the hold patch of commit 409a890 (HB4 buffers at each endpoint that hold repair leaves short while its setup
  keeps 100 ps), which moved from the ECO to backend.tcl.
- On a die of 50,000 um2 or more the ECO changes no cell. One ECO round there costs a detailed route of the whole
  die: in run M10 the route of the changed nets read the guides of all 60,015 nets and left 32,428 violations after
  its first pass of 23 minutes. The stage records the slew, capacitance and hold misses left on the extracted wires,
  and the threshold swaps of eco_vt.tcl, which keep every wire, act as before. This is a weakness: what only new
  cells can mend stays open on the top.
- The top's M2 and M3 adjustments go back to 0.5 and 0.3 (M4 0.05, M5 0.1, M6 and M7 none).
- The top's detailed route runs at 14 threads, alone on the machine; every other stage stays at 8.

Tile, run T11
-------------

.. list-table:: Run T11 by stage (wall time at 8 threads)
   :header-rows: 1

   * - stage
     - time
     - figures
   * - place
     - 302 s
     -
   * - tree
     - 116 s
     - setup +45.6 ps SS, hold +5.0 ps FF on placement wires; 921 clock buffers, 3,109 hold buffers; register
       arrivals 335.4 to 448.0 ps at SS
   * - global route and repair
     - 143 s
     - no overflow; setup +20.8 ps SS, hold -16.3 ps FF before repair, +5.0 ps FF after
   * - detailed route
     - 1,859 s
     - no violation
   * - ECO (whole-tile detailed route)
     - 1,992 s
     - 5 scan-enable buffers, 245 cells moved, 243 nets rerouted
   * - threshold swaps
     - 48 s
     - none needed: setup +36.6 ps SS, hold +6.0 ps FF on the ECO's extraction
   * - final
     - 72 s
     - 52,946 cells, 8,074.5 um2, 57.9% of the core

Sign-off run S13, the tile
--------------------------

``signoff run signoff/mpe_tile.toml -j 6`` on T11 ended ``SIGNOFF FAIL``: 26 checks passed and one failed::

    FAIL  slack        28 of 30 items passed, 178 s
          fail hold/func/FF: -0.002523 ns (at least 0), bcast_in[67] to u_bcast.bcast_out[67]_reg/D; 1 of 16312 endpoints miss
          fail hold/shift/FF: -0.002523 ns (at least 0), bcast_in[67] to u_bcast.bcast_out[67]_reg/D; 1 of 16312 endpoints miss

Setup is +40.9 ps at SS, 26.0 mW on the workload. The failing path is an input port path: its external delay is
budgeted from ``g_lane[0].u_lane.first_weight[1]_reg/CLK`` (204.8 ps at FF), while the capturing flop's clock
arrives at 252.8 ps. The flow's final session, with SS and FF loaded together, found no hold slack below +6.0 ps at
FF. The same path timed on the flow's own final.spef with FF alone loaded reads +1.2 ps, with the same capture clock
(252.8 ps) but a different reference register: the SDC's ``at_mean_arrival`` picks
``g_lane[7].u_lane.first_weight[7]_reg/CLK`` at 208.5 ps there, against lane 0's at 204.8 ps in sign-off. So about
5 ps come from timing both corners in one session and about 4 ps from the reference register that the mean picks, and
the tile's hold repair at FF needs a margin of about 10 ps on its input ports, not the 1 ps that the threshold swaps
now keep. The row ``mpe_tile:slack`` lists it. A tile change moves the tile's views and so restarts the top,
so T11 stands for this session.

Top, run M11: tree
------------------

Synthesis gives 32,633 cells (tiles left out), placement 46,452 cells at -193.7 ps (SS, ideal clocks). After the
tree and its repair: setup -19.9 ps at SS, hold -10.8 ps at SS and -8.6 ps at FF, 901 clock buffers and 3,047 hold
buffers. The clock report at SS on placement wires::

    clk macro_mpe_tile 8 arrival_ps min 479.5 mean 579.0 max 611.1 skew 68.2
    clk registers 8673 arrival_ps min 800.2 mean 976.7 max 1111.9 skew 209.3
    clk latest_register u_gather.response_data[1712]_reg/CLK

The mean register arrival is 977 ps, more than the period. Tracing the latest register's clock from the port on the
south edge: 177 ps to the die's centre, through six repeaters that repair_clock_nets put on the port net at 40 um;
then 14 balancing buffers (``clk_delay``) of about 24 ps each, which bring the register root from 515 ps to the tiles'
956 ps (pin arrival 579 ps plus the tile's own insertion of 377 ps); then 621 ps of register tree, of which 130 ps
are four repeaters on a 100 um run between a level-6 buffer and its leaf, and 65 ps a split of the leaf's 51 um wire.
Two trials from M11's scan database, each judged at the tree stage, changed nothing that matters: the tree builder's
``-distance_between_buffers 60 -balance_levels`` gave a register spread of 247.6 ps, and ``-obstruction_aware`` gave
the same tree as without it. Legalization moved no clock buffer more than 42.6 um.

So the top's clock costs about 960 ps of insertion, nearly all of it outside the part common to launch and capture,
and the 5% early and late derates take about 0.1 ps for each ps of it. The tile's insertion, which sets the pace, and
the length of the register tree are the levers for the next run.

Top, run M11: routing
--------------------

.. list-table:: Run M11's route stages (ps; setup at SS, hold at SS and FF)
   :header-rows: 1

   * - step
     - setup WNS
     - hold WNS
     - note
   * - first global route
     - -133.8
     - -47.1, -34.1
     - no overflow, 423 s
   * - round 1: repair, global route
     - -113.9
     - -41.5, -25.0
     - 1,271 buffers on 1,044 nets (repair_design), 133 cells resized; global route 345 s, no overflow
   * - round 2
     - -224.4
     - -52.0, -31.4
     - 325 buffers on 336 nets; global route 363 s, no overflow
   * - round 3
     - -96.3
     - -46.2, -26.4
     - 218 buffers on 256 nets; global route 452 s, no overflow
   * - detailed route
     -
     -
     - 2,129 s at 14 threads (M10: 6,912 s at 8); violations 28,086, 4,290, 3,371 after the first three passes,
       0 at the end
   * - extracted, before the swaps
     - -141.6
     - -41.9, -34.6
     - 701 slew violations, no capacitance violation, 88 hold endpoints below zero
   * - after the threshold swaps
     - -94.8
     - -32.3, -31.2
     - 776 cells made faster in 3 rounds, 91 made slower for hold; SLVT 4.5% of cells
   * - final
     - -94.8 (TNS -204.9)
     - -32.3, -31.2
     - 53,519 cells, 8,155.6 um2

Each round's repair times the previous route's wires, with placement estimates for the nets that it makes, and
reported setup met (+0.2, +0.1 and +0.6 ps) every time; the route that followed each took it back to between -96 and
-224 ps. The rounds do not converge: the second was worse than the first. Each round's repair_design also found
hundreds of slew misses on the new routes (1,271, 325, 218 buffers), and the extracted wires still show 701. What the
estimates miss is the wire that the router gives each new net, so more rounds of the same kind are not the fix.

Hold repair stopped short in every round (RSZ-0064) at ``u_feeder.in_valid_reg/D`` (-41.7 to -52.0 ps at SS), an
edge-stream input register whose hold from the pin binds; the hold patch added 12 buffers in all, since the other
short endpoints lack the 100 ps of setup that it keeps.

M2 and M3 at 0.5 and 0.3 and 14 threads took the detailed route from 6,912 s to 2,129 s; its first pass left 28,086
violations against M10's 29,912, so most of the gain is the thread count.

The whole top, from an empty build folder to GDS, views and picture, took about 95 minutes after the tile's views:
placement 361 s, tree 270 s, global route and repair 1,850 s, detailed route 2,129 s, and the stages after it about
12 minutes. The tile took 82 minutes.

.. image:: mpe_route_m11.png
   :alt: run M11's routed top

Sign-off run S14, the top
-------------------------

``signoff run signoff/mpe.toml -j 14`` on M11 took 68 minutes and ended ``SIGNOFF FAIL`` with 21 checks passed::

    FAIL  lvs          7 of 8 items passed    fail pending/*: nothing fails under the pending row mpe:lvs: remove the row
    FAIL  crossings    6 of 7 items passed    fail pending/*: nothing fails under the pending row mpe:crossings: remove the row
    FAIL  macros       19 of 20 items passed  fail pending/*: nothing fails under the pending row mpe:macros: remove the row
    OPEN  ir           drop/VDD 3.7087 % (at most 2.5) at g_tile[7]; drop/VSS 3.2869 % at g_tile[6]
    OPEN  electrical   slew/func/SS: 670 pins over; worst place33525/A 0.5113 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.094792 ns, u_gather.pending[19]_reg/QN to u_ctrl.all_idle_reg/D; 13 of 25079 endpoints
                       hold/func/FF: -0.023775 ns, edge_data[26] to u_feeder.in_data[26]_reg/D; 48 of 25069 endpoints
    OPEN  clocks       port_skew/func/SS/clk: 0.08923 ns (at most 0.0469), u_bcast_east.bus_out[508]_reg/CLK
                       slew/func/TT: 64.024 ps (at most 60), g_queue[2].u_queue.read_pointer[5]_reg/CLK; 5 of 8818 pins
    OPEN  levels       mpe_tile: build/signoff/mpe_tile/report.json says FAIL
    FAIL  record       cell_area_um2 8155.6, recorded as 7978.4; synth_cells 32633, recorded as 31965; and two more

LVS, crossings and macros now pass: the routed tile's LEF took away S11's short and obstruction misfit, and the
three-stage reset synchronizers satisfy the crossings check. Their pending rows were removed, and a
``signoff run signoff/mpe.toml --only size,placement,routing,slack,record --record`` and a second with
``--only constrained,record --record`` renewed runs/signoff.csv with M11's figures (timed endpoints 51,542). Setup misses at 13 endpoints against S11's 148; the slew misses fell from 1,168 to 670 pins and the
clock slew from 112.6 ps on 21 pins to 64.0 ps on 5. Power is 406.0 mW on the workload.

The worst setup path is in the RTL. The gather's ``empty`` flag was an AND of its 32 pending bits and its bank,
access, read and response valids, read combinationally by the control's ``all_idle`` register across the spine::

    u_gather.pending[19]_reg/CLK                        957.3
    u_gather.pending[19]_reg/QN (SDFHx1)       70.3    1027.6
    place42253, place42252 (BUFx6f)                    1156.9
    u_gather._12679_/Y (AND4x2)               160.4    1317.3
    ... three buffers, AND5, AND4, AND4, AND4
    u_ctrl._1118_/Y (AND3x2)                   42.3    1944.5
    u_ctrl.all_idle_reg/D                              1951.9    -94.8 ps slack

The commit after this record registers ``empty`` inside the gather; the control's eight quiet cycles cover the
cycle that it adds, as they cover the tiles' registered idle flags. Bench (15 of 15), coverage and mutants (the same
three survivors) pass on it in ``signoff run signoff/mpe.toml --only bench,coverage,mutants``. No layout has been
made from it.

Flat timing of M11
------------------

``make flat-timing`` on S14's and S13's netlists and parasitics::

    crossing         setup ps    hold ps     (func, SS)
    top to tile        -138.4       38.3
    tile to top         -28.4       19.8
    tile to tile        387.2      147.3

    func SS: setup -138.4 ps, hold -38.3 ps      func FF: setup +166.5 ps, hold -31.9 ps
    shift SS: hold -38.3 ps

The worst setup runs from ``u_coeff_store.coeff_data[24]_reg`` into ``g_tile[7].u_tile/u_coeff.load_data[24]_reg``.
The launching register sees the clock at 1,021.3 ps (late) and the capturing one at 867.9 ps a cycle later (1,805.9
less 938, early). The same arrivals timed in openroad on M11's wires, each session with SS alone loaded, late:

.. list-table:: Clock arrival at SS (ps, late) on M11's wires
   :header-rows: 1

   * - wires
     - tile clock pins, mean of 8
     - g_tile[7]'s clock pin
     - u_coeff_store.coeff_data[24] register
   * - placement estimate (groute.odb)
     - 592.8
     - 601.2
     - 1,039.8
   * - global-route estimate (groute.odb)
     - 612.3
     -
     -
   * - the flow's extraction (final.odb, final.spef)
     - 572.6
     - 574.3
     - 1,021.3

The launching register's late arrival in flat timing on sign-off's parasitics, 1,021.3 ps, is the flow's to the
tenth of a ps, so the wires agree. Of the 153 ps between launch and capture, about 75 ps are the derates: the
capture side is timed early (0.95) and the launch side late (1.05) over the clock path below the port's first
buffers, about 900 to 1,000 ps on each side, and the reconvergence credit gives back only 19.8 ps. The rest is that
this register is among the top's late ones (the top's registers spread over 213 ps in S14). Both come from the
960 ps insertion found at the tree stage, and the tile's 343 ps hold cell at ``coeff_data`` adds to the path.
Balancing the means, which the tree stage does, removes neither; a shorter insertion on both levels and a tighter
register tree can.

Targets and floorplan
---------------------

``make check-targets``: tile utilization 57.9%, tile SLVT 18.8%, top SLVT 4.5%, 512 bus bits through 6 registers,
tile channels 9.97 to 10.01 um; PASS. ``make check-floorplan-final``: macros clear and on grid, pin sides, routing
layers, 17 scan chains through 8,818 of 8,818 top flops; PASS. The scan shift simulation passes on both levels
(``make scan-sim-mpe_tile scan-sim-mpe``), and the bump sites match signoff/mpe.bumps.toml.

Next
----

1. Tile: the threshold swaps keep 10 ps of hold (commit after this record), then S13 again.
2. Top, on the registered gather flag: a shorter clock insertion, since the derates take about 0.1 ps of each ps
   that launch and capture do not share (the balancing buffers alone are about 340 ps, set by the tile's pin
   arrival plus its own 371 ps); the edge-stream input registers' hold from the pins and the east bus column's port
   skew are misses of the same tree.
3. Slew: 670 pins after three repair rounds at global route; the estimates for the nets that repair makes are what
   misses, so the repair needs the new nets' global routes (incremental routing of those nets only).

Tile check of commit d3ada26 (T11 from its threshold swaps)
------------------------------------------------------------

T11's stages up to its ECO extraction were copied to a second build folder and run on from the threshold swaps with
commit d3ada26's hold margin of 10 ps (eco_vt 40 s, final 57 s, views, GDS). The swaps slowed 192 cells in one round,
and a second found none to slow; the final session reads hold +6.9 ps at FF and setup +36.6 ps at SS. ``signoff run
signoff/mpe_tile.toml --only slack`` on it passes every slack item (setup +40.9 ps, hold +0.5 ps), and fails only on the
pending row ``mpe_tile:slack``, under which nothing fails any more. This is a slack check alone, not a sign-off run, and
its margin is half a ps. The swaps' own summary prints setup -1,018.4 ps at SS after the swaps, where the final
session reads +36.6 ps on the same cells: the swap stage's closing timing is not to be trusted, and is listed as a
weakness of flow/eco_vt.tcl.
