Release run of commit 62a84ff: tile run T12, top run M12, sign-off runs S15 and S16
=================================================================================

``make -j2 signoff`` ran once in a fresh clone of commit 62a84ff with an empty build folder, from synthesis of both
levels to their GDS, hand-off views and sign-off runs, then the project's own checks. It is the first run of the whole
chain in one command from a clean checkout. Against runs T11 and M11, it adds the registered empty flag of the
gather (commit 5a8e5aa, top RTL only) and the threshold swaps' 10 ps hold margin (commit d3ada26), and the Makefile
of commit 62a84ff, which runs the tile's sign-off beside the top's build and keeps the project's checks running
after a FAIL.

The clone had no ``../shared/lock`` beside it, so both sign-off runs show the lock check as not applicable; the
lock check passes in the project folder (see below).

Tile, run T12
-------------

T12 runs the flow of T11 on the same RTL up to the threshold swaps, and its figures match T11's to the cell up to
there.

.. list-table:: Run T12 by stage (wall time at 8 threads, beside the top's first stages)
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 32 s
     - 46,210 cells, 8,121 flops, 6,668.6 um2
   * - place
     - 289 s
     - setup +76.4 ps SS on placement wires, 48,464 cells, 53.5%
   * - scan shift simulation
     - 359 s
     - both chains return the pattern
   * - tree
     - 91 s
     - setup +45.6 ps SS, hold +5.0 ps FF on placement wires; 921 clock buffers, 3,109 hold buffers; register
       arrivals 335.4 to 448.0 ps at SS
   * - global route and repair
     - 111 s
     - no overflow; setup +13.7 ps SS, hold +6.1 ps FF after repair
   * - detailed route
     - 1,542 s
     - no violation
   * - ECO (whole-tile detailed route)
     - 1,620 s
     - 7 scan-enable buffers, 241 cells moved, 238 nets rerouted; no violation
   * - threshold swaps
     - 46 s
     - 168 cells slowed for hold; setup +35.4 ps SS, hold +7.4 ps FF
   * - final, GDS, views
     - 170 s
     - 52,929 cells, 8,073.7 um2, 57.9% of the core

Sign-off run S15, the tile
--------------------------

``signoff run signoff/mpe_tile.toml -j 6`` on T12 ended ``SIGNOFF FAIL`` with 25 checks passed. Every item of the
slack check passed, with setup +35.4 ps at SS and hold +2.6 ps; the check failed only on the pending row of S13's
hold miss, which no longer fails::

    FAIL  slack        30 of 31 items passed, 182 s
          fail pending/*: nothing fails under the pending row mpe_tile:slack: remove the row

The flow read +7.4 ps of hold at FF where sign-off reads +2.6 ps, a gap of 4.8 ps that the 10 ps margin of commit
d3ada26 covers. Power on the workload is 25.97 mW.

Trials on run M11's scan database
---------------------------------

While the release run built, the top's tree stage and global route were tried on run M11's scan database (the RTL
before commit 5a8e5aa) in a separate work tree and build folder, at 4 to 6 threads. Figures at the tree are on
placement wires, those after global route on its wires. None of these trials was routed in detail.

.. list-table:: Top tree and global-route trials (SS unless named)
   :header-rows: 1

   * - trial
     - change against M11's flow
     - result
   * - B1
     - tiles' trunk and the roots' feeds as chains of BUFx24, one every 36 um
     - worse: the tiles' group at 1,065.6 ps against 956.5 ps; each stage costs about 31 ps, so the number of
       stages, which the 40 um split of clock wires sets, decides the trunk's delay
   * - B2
     - clock wires split at 100 um instead of 40 um
     - tiles' pins at 443 ps (591 ps in M11); register spread at TT 93.0 ps (156.5), tiles' pins 12.5 ps (46.8);
       hold met after the tree's repair (-10.8 ps in M11), 2,963 hold buffers (3,047); nine clock pins at 77 to 78
       ps of slew at TT, the top registers of the two bus columns
   * - B2, leaves
     - B2, and each leaf whose pins see more than 55 ps at SS gets a BUFx24 and a clone per 40 um cluster
     - 4 leaves; worst clock-pin slew at TT 43.9 ps; after three global-route rounds setup -73.6 ps (-96.3 in
       M11), TNS -1,024 ps (-1,297), hold -17.0 ps SS and -32.0 ps FF (-46.2 and -26.4)
   * - B4
     - B2 with leaves, a repair margin of 30% on slew in the global-route rounds, and the input ports' hold
       mended to 40 ps in each round
     - first round 3,005 buffers on 2,021 nets (1,244 on 993); after three rounds setup -84.5 ps, hold -31.1 ps SS
       and -51.3 ps FF; the edge-stream input registers stay short of hold
   * - B6
     - B2 with leaves, each group's delay moved up the repeater tree from the port as far as the groups share it
     - no delay could be shared: every group's path leaves the others at the port's first repeaters
   * - B7
     - B2 with leaves, and BUFx12 buffers ahead of each leaf whose registers come more than 15 ps before their
       group's mean
     - 120 buffers; register spread at TT 91.1 ps against 93.0: the late leaves set the spread

Commit 96f622e takes B2 with its leaf repair and the 30% slew margin, for the next run. The slew margin follows a
comparison on M11's routed database: its 677 input pins over 320 ps at SS, with the database routed globally again,
read on the global route's wires a median of 1/1.15 and one pin in ten 1/1.33 of their extracted slew, where the
placement estimate read 1/1.31 and 1/1.97; at 10% the repair saw 327 of the 677 pins, at 30% 670. Whether the margin
clears the electrical check needs a detailed route. The port hold mending of B4 is not kept: the edge-stream input
paths have about 135 ps of setup room at SS, which one HB4 buffer uses, and their hold needs more, since the budget
counts from a register of the spine's tree whose clock path shares only the port with theirs (820 ps of delay
buffers of their own in M11), and the 5% derates on both paths take about 80 ps.

Static drop, trials on M11's routed database
--------------------------------------------

``signoff run signoff/mpe.toml --only ir`` on M11's files with changed sources or grid (a separate work tree):

- Each bump as a 15 um pad, nine points along its M9 strap (1.6 um squares) in place of one: 3.49% on VDD and 3.14%
  on VSS, against 3.71% and 3.29%. The drop is not at the feed points, and this model was not kept.

Top, run M12
------------

M12 runs M11's flow on the RTL of commit 5a8e5aa, with the tile's views from T12.

.. list-table:: Run M12 by stage (wall time; 8 threads, the detailed route 14)
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 19 s
     - 32,682 cells without the tiles (32,633 in M11), 8,819 flops, 4,932.0 um2
   * - place
     - 305 s
     - setup -102.6 ps SS on placement wires (-193.7 in M11), 46,768 cells
   * - scan shift simulation
     - 509 s
     - all 17 chains return the pattern
   * - tree
     - 246 s
     - tiles' pins at 560.7 ps mean at SS, registers 786.1 to 1,068.7 ps (180.9 ps; 209.3 in M11); after repair
       setup -78.3 ps SS, hold -6.2 ps SS and -4.5 ps FF; 911 clock buffers, 2,870 hold buffers
   * - global route and three repair rounds
     - 1,555 s
     - no overflow; setup -144.4, -123.9, -158.7, -139.1 ps at SS after the first route and each round; hold -13.3 ps
       FF at the end
   * - detailed route
     - 1,702 s
     - no violation
   * - ECO (measures only on this die)
     - 57 s
     - setup -197.3 ps SS, hold -6.7 ps FF on the extracted wires; 658 slew misses, 26 hold endpoints below zero
   * - threshold swaps
     - 53 s
     - 781 cells faster, 138 slower; setup -143.2 ps SS, hold +6.6 ps SS and -5.4 ps FF
   * - final, GDS, views
     - 366 s
     - 53,589 cells, 8,177.5 um2

The worst setup path after the swaps runs from ``u_node_port.feature_address[4]_reg`` to the address of SRAM
``g_message[3]``: a hold buffer (HB4xp67, 331 ps at SS) drives 14.1 fF at 343 ps of slew, behind a flop output that
drives 22.2 fF at 286 ps. The hold repair put the delay cell ahead of a long net, and the global-route rounds,
which repair slew to 90% of the 320 ps limit, left it; on the extracted wires it is over the limit. The 30% margin
of commit 96f622e (224 ps) is aimed at such nets.
- M7 pairs every 5.4 um, four 2.0 um straps of each rail on M8 and on M9 in every 50 um (the bumps unchanged),
  the grid rebuilt on the routed database with its signal wires left in place: 2.44% on VDD and 2.49% on VSS. An
  intermediate grid with two 2.0 um M9 straps a rail read 2.56% and 2.51%. Doubling M6 as well read 4.12% on VSS at
  a clock buffer by the north edge: pdngen left out 252 M5-to-M6 vias there under the standing signal wires, against
  124 in the others, so that trial says nothing of M6. Commit ebc1d6b takes the 2.44% grid for the next run.

Sign-off run S16, the top
-------------------------

``signoff run signoff/mpe.toml -j 14`` on M12 ended ``SIGNOFF FAIL``: 23 checks passed, five are open with their
rows in signoff/pending, and the record check failed on the moved setup figure::

    OPEN  electrical   slew/func/SS: 584 pins over; worst place40459/A 0.5606 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.14324 ns, u_node_port.feature_address[4]_reg/QN to g_message[3].u_sram.u_macro/addr_in[3]; 27 of 25081 endpoints miss
                       hold/func/FF: -0.005021 ns, edge_data[13] to u_feeder.in_data[13]_reg/D; 20 of 25071 endpoints miss
    OPEN  ir           drop/VDD: 3.7103 %, drop/VSS: 3.2859 % (at most 2.5)
    OPEN  clocks       port_skew/func/SS/clk: 0.11314 ns (at most 0.0469), u_bcast_west.bus_out[492]_reg/CLK at 0.8004, mean 0.9135; 522 of 1376 port registers over
    OPEN  levels       mpe_tile: build/signoff/mpe_tile/report.json says FAIL
    FAIL  record       setup_slack_ns: -0.14324, recorded as -0.094792 (within 0.0188)

Against S14 the all_idle path of the gather is gone (commit 5a8e5aa), the clock slew items pass (58.9 ps at TT, 64.0
in S14), and the input hold miss fell from -23.8 to -5.0 ps at FF. The setup miss is now the SRAM address path above,
the port skew is worse (113.1 ps at the west bus column's earliest register, where S14 had 89.2 ps at the east
column's latest), and the drop is unchanged, since the grid is M11's. Power on the workload is 406.2 mW, mean clock
latency 913.5 ps, clock skew 205.3 ps. LVS, DRC, routing, crossings, macros, grid, equivalence and gate-level
simulation pass.

After the release run, in the project folder with build/ linked to the release run's build folder:

- S17, ``signoff run signoff/mpe_tile.toml -j 6 --record`` on T12 with S13's row removed (commit 650dd9c):
  ``SIGNOFF PASS mpe_tile``, 26 checks passed, lock included. The tile is signed off.
- ``signoff run signoff/mpe.toml --only lock,levels``: both pass, so the top's levels row is gone too.
- ``signoff run signoff/mpe.toml --only slack,record --record`` renewed the top's slack figures in
  runs/signoff.csv (S16's figures again, -143.2 ps and -5.0 ps).

Project checks of the release run
---------------------------------

- ``make reset-x``: five cases pass.
- ``make flat-timing`` on S16's and S15's files: func SS setup -143.2 ps and hold -48.6 ps, func FF hold -35.6 ps,
  the same hold in shift mode. Top to tile: setup -134.3 ps (``u_coeff_store.coeff_data[13]`` into tile 7's
  coefficient load register), hold +64.4 ps; tile to top: setup +2.5 ps, hold +17.0 ps; tile to tile: +369.6 and
  +126.5 ps. The worst setup and hold paths lie inside the top.
- ``make check-targets``: PASS (tile 57.9%, SLVT 18.7% and 3.8%, six bus stages, channels 9.97 to 10.01 um).
- ``make check-floorplan-final``: PASS, 17 chains through all 8,819 top flops.
- Scan shift simulations of both levels pass; the bump sites match the grid.

Next
----

1. A run of both levels with commits 96f622e (clock wires at 100 um, slow leaves cloned, 30% slew margin) and
   ebc1d6b (grid), judged against M12 at global route and in a whole sign-off run.
2. The port skew: the bus columns' and the spine's trees spread over 100 ps and more at SS, and the port registers
   need 46.9 ps around the mean. Trials B6 and B7 show that neither sharing delay at the port nor delaying early
   leaves closes it; the next idea is to hang the small groups' roots from nets of the spine's tree near them.
3. The input hold and the flat timing's top-to-tile setup: both follow from clock paths that share only the port.
