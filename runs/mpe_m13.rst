Release run of commit 2b23499: tile run T13, top run M13, sign-off runs S18 and S19; trial run M14
====================================================================================================

``make -j2 signoff`` ran once in a fresh clone of commit 2b23499, placed beside the project folder so that the
lock check applies, with an empty build folder. Against the release run of commit 62a84ff (T12, M12), it adds
commits a3e5310 (the threshold swaps read the wires again after each round), 96f622e (the top's clock wires split at
100 um, slow leaves cloned, a 30% slew margin in the global-route repair) and ebc1d6b (the top's grid). The RTL is
that of the freeze (commit 5a8e5aa).

Tile, run T13, and sign-off run S18
-----------------------------------

.. list-table:: Run T13 by stage (wall time at 8 threads, beside the top's synthesis)
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 63 s
     - 46,210 cells, as in T12
   * - place, scan, tree, global route
     - 447, 33, 95, 117 s
     - as T12's flow
   * - scan shift simulation
     - 416 s
     - both chains return the pattern
   * - detailed route
     - 1,876 s
     - no violation
   * - ECO (whole-tile detailed route)
     - 1,885 s
     - no violation
   * - threshold swaps
     - 56 s
     - none faster (setup +38.3 ps before them), 205 cells slowed for hold; setup +38.4 ps SS, hold +3.4 ps FF;
       SLVT 18.6% of cells
   * - final, GDS, views
     - about 150 s
     - 52,857 cells, 8,067.3 um2, 57.9% of the core

S18, the release run's ``signoff run signoff/mpe_tile.toml -j 6``, ended ``SIGNOFF PASS mpe_tile: 27 passed``,
the lock check included: setup +38.4 ps at SS, hold +3.4 ps, 25.95 mW on the workload, cell area 8,067.3 um2. The
tile stays signed off.

Top, run M13
------------

M13 runs the top's flow of commit 2b23499 on the frozen RTL, with the tile's views from T13.

.. list-table:: Run M13 by stage (wall time; 8 threads, the detailed route 14)
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, place, scan
     - 38, 270, 30 s
     - 32,682 cells without the tiles, as in M12; setup -156.9 ps SS on placement wires, 46,866 cells
   * - tree
     - 198 s
     - tiles' pins at 427.7 ps mean at SS (560.7 in M12), registers 704.5 to 900.6 ps (103.6 ps of spread; 180.9 in
       M12); after repair setup -4.0 ps SS, hold +3.3 ps FF; 917 clock buffers, 2,868 hold buffers; 4 leaf drivers
       resized and 3 cloned
   * - scan shift simulation
     - 515 s
     - all 17 chains return the pattern
   * - global route and three repair rounds
     - 1,466 s
     - no overflow; setup -126.7, -125.4, -87.0 and -100.4 ps at SS after the first route and each round (M12:
       -144.4 to -139.1); hold -15.2 ps FF at the end
   * - detailed route
     - 1,979 s
     - no violation
   * - ECO (measures only on this die)
     - 57 s
     - setup -90.8 ps SS, hold -20.4 ps SS and -16.0 ps FF on the extracted wires; 128 slew misses (658 in M12),
       109 hold endpoints below zero
   * - threshold swaps
     - 162 s
     - 916 cells faster, 97 slower; setup -24.9 ps SS, hold -20.4 ps SS and -12.8 ps FF
   * - final, GDS, views
     - about 390 s
     - 55,945 cells, 8,574.1 um2 (53,589 and 8,177.5 in M12)

The 30% slew margin of commit 96f622e took the slew misses on the extracted wires from 658 to 128, for 2,356 more
cells and 397 um2 more than M12. The shorter tree (clock wires split at 100 um) took the mean clock latency at the
port registers from 913.5 to 762.9 ps at SS, and the setup miss after the swaps from -143.2 to -24.9 ps.

Sign-off run S19, the top
-------------------------

The release run's own sign-off of the top had begun when the run was stopped at 13:57 to take commit 5806fe0 (the
next section); that also emptied the tile's sign-off folder of S18. ``signoff run signoff/mpe.toml -j 7`` then ran
on M13's files, unchanged, with the clone back at commit 2b23499: S19, 76 minutes, beside run M14. It ended
``SIGNOFF FAIL`` with 23 checks passed::

    OPEN  slack        setup/func/SS: -0.024929 ns, g_queue[3].u_queue.write_ready_reg/QN to u_feeder.queue_data[47]_reg/D; 36 of 25081 endpoints miss
                       hold/func/FF: -0.012775 ns, u_gather.read_data[366]_reg/QN to u_gather.response_data[1134]_reg/D; 3 of 25071 endpoints miss
    OPEN  clocks       port_skew/func/SS/clk: 0.080627 ns (at most 0.0469), u_bcast_west.bus_out[509]_reg/CLK at 0.6823, mean 0.7629; 503 of 1376 port registers over
                       slew/func/TT: 132.44 ps (at most 60), u_node_port.column_word[91]_reg/CLK; 24 of 8819 pins over
    OPEN  electrical   slew/func/SS: 115 pins over; worst place40684/A 0.4515 ns (at most 0.32)
    FAIL  ir           nothing fails under the pending row mpe:ir: remove the row
    FAIL  drc          rule/M7.S.2: 8 of 'Min. vertical spacing between M7 : 40nm' at (383.50, 305.83) in mpe, (383.50, 305.84) in mpe, (383.76, 305.83) in mpe and 5 more
    FAIL  levels       mpe_tile: no run of its own has judged this GDS
    FAIL  record       cell_area_um2: 8574.1, recorded as 8155.6; power_mw: 198.4, recorded as 405.24; setup_slack_ns: -0.024929, recorded as -0.14324

- Static drop passes: 2.26% on VDD (at clk_sram2) and 1.92% on VSS, against 3.71% and 3.29% in S16. The grid of
  commit ebc1d6b closes it, and the rows mpe:ir and ir_drop_split are removed.
- The worst hold endpoints are inside the gather (3 at FF, 1 at TT); the edge-stream input registers, S16's
  worst, are not among the worst paths listed.
- Port skew 80.6 ps at SS (113.1 in S16); clock slew at TT is a new miss: a leaf at x = 193.7 um drives a register at
  x = 263.5 um (run M14's database, the same flow), so registers moved after the tree.
- DRC: eight markers of M7.S.2 at the north edge among the node port's pins, between the pins' bottom ends and the
  routes that reach them. The deck drew 459 of the die's 2,294 windows; S16's draw had none there.
- levels and power: the tile's sign-off folder had been emptied (above) when S19 judged levels, and the top's power
  counted the tiles without their own figure (198.4 mW against 406.2 in S16). The tile's sign-off was run again
  (S20 below), and then ``signoff run signoff/mpe.toml --only levels,power --out`` (a folder of its own) on M13:
  both pass, 406.0 mW on the workload at TT.
- The record check failed on those moved figures; runs/signoff.csv was not renewed in this session.

Power, clock latency and skew: S19 reads a mean latency of 762.9 ps at the port registers and a clock skew of
165.7 ps (205.3 in S16).

Tile sign-off run S20
---------------------

``signoff run signoff/mpe_tile.toml -j 4`` on T13's files in the release clone, to restore the tile's sign-off
folder for the levels check and flat timing: ``SIGNOFF PASS mpe_tile: 27 passed``, with S18's figures (setup +38.4
ps, hold +3.4 ps, 25.95 mW).

Run M14: the bus columns' own trees (commit 5806fe0)
----------------------------------------------------

Run M12's extracted wires put the port skew in the bus columns: an analysis script (not part of the flow) read each
port register's clock arrival at SS on M12's final database and extraction, against the mean of the 1,377 registers
of ``clk`` on port paths (930.1 ps):

.. list-table:: Port registers' clock arrival around their mean, run M12, SS, extracted
   :header-rows: 1

   * - root
     - registers
     - earliest
     - mean
     - latest
   * - clk_bus_west (bus in)
     - 512
     - -81.1
     - -47.2
     - +23.4
   * - clk_bus_east (bus out)
     - 512
     - -5.3
     - +21.3
     - +81.4
   * - clk_register_root (outputs)
     - 129
     - -1.5
     - +63.0
     - +97.0
   * - clk_node_inputs, clk_edge_inputs
     - 204
     - +19.8
     - +21.4 to +23.1
     - +24.0

Each column is 512 registers in a band 12 um wide along the die's height, and the tree builder's clusters there
left 104 ps (west) and 87 ps (east) of spread. On M12's scan database at placement wires, the tree of commit 96f622e
still spread them over 57 and 53 ps. Commit 5806fe0 builds each column's tree by halving its registers along the
column down to 16 a leaf, with each buffer halfway between the two it drives and repeaters on branches over 45 um
(repair_clock_nets had put a repeater on one of two 107 um branches only, 20 ps between the halves). At placement
wires the columns then spread over 8.8 and 2.2 ps. The balancing loop now brings each root to the latest root's
mean within half a buffer (the loop before overshot and left 22 ps), and the columns' offsets are 10 ps instead of
20.

M14 ran in the project folder on commit 5806fe0, from M13's scan database (the stages before the tree are the same
for both commits), at 8 threads beside S19 (7) and the tile's sign-off run S20 (4), so its times are long. It has
no sign-off run yet.

.. list-table:: Run M14 against M13 (SS unless named)
   :header-rows: 1

   * - stage
     - M14
     - M13
   * - tree, after repair
     - setup -3.9 ps, hold +5.4 ps FF; 816 clock buffers, 2,524 hold buffers; registers 722.7 to 913.3 ps
     - setup -4.0 ps, hold +3.3 ps FF; 917 clock buffers, 2,868 hold buffers; 704.5 to 900.6 ps
   * - global route, after three rounds
     - setup -34.4 ps, hold -2.4 ps FF, no overflow (1,448 s)
     - setup -100.4 ps, hold -15.2 ps FF
   * - detailed route
     - no violation (2,801 s)
     - no violation (1,979 s)
   * - extracted, before the swaps
     - setup -69.1 ps, hold -12.2 ps FF; 114 slew misses, 2 hold endpoints below zero
     - setup -90.8 ps, hold -16.0 ps FF; 128 slew misses, 109 hold endpoints
   * - after the threshold swaps
     - setup +2.0 ps, hold +8.3 ps SS and -6.4 ps FF; 609 cells faster, 21 slower
     - setup -24.9 ps, hold -20.4 ps SS and -12.8 ps FF
   * - final
     - 55,842 cells, 8,570.4 um2
     - 55,945 cells, 8,574.1 um2

The same analysis script on M14's final database and the flow's extraction, at SS, around a mean of 794.4 ps:

.. list-table:: Port registers' clock arrival around their mean, run M14, SS, the flow's extraction
   :header-rows: 1

   * - root
     - registers
     - earliest
     - mean
     - latest
   * - clk_bus_west
     - 512
     - -19.1
     - -16.7
     - -12.2
   * - clk_bus_east
     - 512
     - -4.4
     - -3.2
     - -2.1
   * - clk_register_root (outputs)
     - 129
     - +10.8
     - +24.5
     - +47.8
   * - clk_node_inputs
     - 140
     - +25.0
     - +26.7
     - +28.6
   * - clk_edge_inputs
     - 64
     - +41.6
     - +43.7
     - +44.8

The columns now spread over 6.9 and 2.3 ps, but the roots' means, within 16 ps of each other at placement wires,
lie 60 ps apart on the routed wires (west -16.7, edge inputs +43.7), and one output register of the spine's tree
(``u_node_port.node_rsp_rdata[5]``) is 47.8 ps after the mean, over the 46.9 ps window. The balance is set on
placement wires; the runs of delay buffers ahead of each root and the trunks come out differently once routed.
Sign-off's port skew figure for M14 is not read yet. The clock slew miss stays: the script read 217 ps at TT on
``u_node_port.column_word[91]``, whose leaf buffer stands 70 um away.

Project checks on the release run's files
-----------------------------------------

Run in the release clone with the commands of the Makefile's targets, since the restarted run had removed the top's
tree stamp and ``make`` would have built the top again:

- ``make reset-x``: five cases pass.
- ``scripts/check_targets.py`` on T13's and M13's final databases: PASS (tile 57.9%, SLVT 18.6% and 3.6%, six bus
  stages, channels 9.97 to 10.01 um).
- ``scripts/check_floorplan.py``: PASS, 17 chains through all 8,819 top flops; no signal wire above the top layer
  of either level.
- The release run's scan shift simulations of both levels passed (T13's and M13's scan netlists).
- ``make flat-timing`` on S19's and S20's files (27 minutes at 4 threads, beside other runs): ``flat timing FAIL:
  func SS setup -62.8 hold -23.9, func FF setup 143.5 hold -15.3, shift SS setup 5630.7 hold -23.9, shift FF setup
  5767.4 hold -15.3 (ps)``. At SS, top to tile -62.8 ps of setup (M12: -134.3) and tile to top -46.1 ps (M12: +2.5),
  tile to tile +399.7 and +185.0 ps; at FF, tile to top hold -15.3 ps. The shorter top tree moved the tiles' clock
  against the top's registers: the top-to-tile setup gained and the tile-to-top paths lost.

Next
----

1. A sign-off run of M14, or of a release run of commit 5806fe0, for port skew, setup and hold.
2. Port skew: balance the roots on routed wires, for example by threshold swaps of the delay buffers ahead of each
   root after extraction, which keep every wire.
3. Clock slew: the global-route repair moves registers away from their leaf buffer; clone or move the leaf after
   each round, as the tree stage does on placement wires.
4. An ECO stage for the top that adds hold buffers and repairs slew with an incremental detailed route of the nets
   that it changes.
5. The M7 end-spacing markers at the north pin band.
6. A whole sign-off run with ``--record`` to renew runs/signoff.csv.
