Londrina-MPE integration
========================

The engine ``mpe`` is a hard macro of 734.832 x 305.91 um on ASAP7, clocked by ``clk`` at 938 ps and by the register
ring's ``ring_clk`` at 5 ns. It holds eight copies of the hardened tile ``mpe_tile`` (169.668 x 85.86 um), 25 SRAM
macros and the logic of the spine. The chip places sixteen copies of ``mpe``. The ports and their protocols are
defined in doc/interface.rst, and the function in doc/specification.rst.

The top is not signed off. Its views come from run M14 (commit 5806fe0), which has no sign-off run yet, and its last
sign-off run, S19 on run M13, ended in SIGNOFF FAIL (see Open items). The tile's views come from run T13, which
sign-off runs S18 and S20 pass. Figures below name the run that made them. Figures marked ``make handoff`` were
measured by the hand-off's own read-back on run M14's final netlist and the flow's extraction, not by a sign-off run.

Views
-----

``make handoff`` copies the views from the final databases of the routed run in build/ to build/handoff, one folder
per level, and reads each one back. It runs no stage of the flow, and it fails when a view is missing, older than the
final database it should come from, or fails its read-back. The checks are logged in build/handoff/check, and
build/handoff/SHA256SUMS lists every file.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file (LEVEL is ``mpe_tile`` or ``mpe``)
     - content
   * - ``LEVEL.gds``
     - layout, written without timestamps
   * - ``LEVEL.lef``
     - abstract: outline, pins and obstructions
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing view for setup at each corner
   * - ``LEVEL_ss_min.lib``, ``LEVEL_tt_min.lib``, ``LEVEL_ff_min.lib``
     - timing view for hold at each corner
   * - ``LEVEL_views.sdc``
     - the function constraints that the timing views were written from
   * - ``LEVEL.v``
     - final netlist, with fill and tap cells
   * - ``LEVEL_scan.v``, ``LEVEL_scan_chains.txt``
     - stitched netlist of the scan stage, as the shift simulation ran it, and its chain list
   * - ``LEVEL.spef``
     - parasitics of the final layout
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the two modes, as the flow and sign-off read them

Each timing view was written in a session with its own corner loaded alone, from the function constraints without
their ``set_driving_cell`` line, because the timing model folds a driving cell on the clock port into every arc. The
read-back confirms that the clock-to-output arcs fall from SS to TT to FF, and that the views' constraints are the
function constraints less that one line.

ASAP7 has one extraction rule set here, so one SPEF serves every corner. The layout includes the SRAMs as empty
cells, since the kit's SRAM models have no layout. The netlists include the fill and tap cells, which have no timing
view and link as empty boxes. The SDC files source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, which
takes the budgets from the register nearest the mean clock arrival of the level's registers at each corner.

The read-back takes the LEF into OpenROAD and the GDS into KLayout, and holds the abstracts against the final databases
and the floorplan. It reads the Liberty views and the SPEF into OpenSTA with the netlists, the top with the tile's views,
and links each level's own views as a single instance in a netlist of its ports.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - outline
     - 734.832 x 305.91 um, class BLOCK
   * - origin
     - lower left corner at (0, 0), foreign origin (0, 0)
   * - orientation
     - the pin map below is for R0
   * - core
     - 1.08 um inside the outline on every side

The pins by interface, with x measured from the origin (the centre of the south and north edges is at x = 367.416 um):

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 22 16

   * - interface
     - ports
     - edge
     - span (um)
     - layers
   * - position bus in
     - ``bcast_in[511:0]``
     - west
     - y 11.232 to 294.696
     - M4
   * - position bus out
     - ``bcast_out[511:0]``
     - east
     - y 11.232 to 294.696
     - M4
   * - edge stream
     - ``edge_valid``, ``edge_data[63:0]``, ``edge_ready``
     - south
     - x 330.156 to 352.908
     - M5, M7
   * - clocks and resets
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - south
     - x 361.452 to 361.744
     - M5 (``clk``), M7
   * - register ring
     - ``ring_in_valid``, ``ring_in_data[31:0]``, ``ring_out_valid``, ``ring_out_data[31:0]``
     - south
     - x 373.452 to 379.692
     - M5
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - south
     - x 407.436 to 427.404
     - M5
   * - node-update port
     - ``node_req_*``, ``node_rsp_*``
     - north
     - x 330.000 to 420.588
     - M5, M7

The bus pins are 0.240 x 0.024 um. Bits 255:0 lie level with the south row of tiles (y 11.232 to 84.696) and bits
511:256 with the north row (y 221.232 to 294.696). Each ``bcast_out[i]`` stands at exactly the y of ``bcast_in[i]``,
so two copies placed side by side in R0 at the same y join their buses with straight M4 wires. The pins on the south
and north edges are 0.024 x 0.084 um on M5 and 0.032 x 0.069 um on M7. Which of the two layers a pin uses is in the
LEF.

The abstract obstructs the whole outline on every routing layer, M1 to M9, so no chip route can cross the engine and
every signal connects at the outline. The engine routes its signals on M1 to M7, and M8 and M9 carry only its power.

Power
-----

The supply pins are the M9 straps of the top's grid, VDD and VSS, each strap 2.0 um wide and running from y = 1.071 um
to 305.33 um (VDD) or 304.84 um (VSS). Each rail has four straps in every 50 um, 6.25 um apart, and the VSS straps are the VDD straps moved by
25 um. The abstract has 56 VDD and 60 VSS straps. Under them, four 2.0 um M8 straps of each rail in every 50 um run
west to east in the same pattern (24 of each rail). They are not pins of the abstract, which covers M8 with its
obstruction.

The drop runs feed the grid at the bump sites of signoff/mpe.bumps.toml, one where the first M9 strap of a rail in
each 50 um crosses the first M8 strap of that rail:

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - rail
     - sites
     - x (um), every 50 um
     - y (um), every 50 um
   * - VDD
     - 84
     - 35.58 to 685.58
     - 35.58 to 285.58
   * - VSS
     - 90
     - 10.58 to 710.58
     - 10.58 to 260.58

.. list-table:: Straps of the top's grid
   :header-rows: 1
   :widths: 16 20 64

   * - layer
     - width (um)
     - placement
   * - M1, M2
     - 0.018
     - rails along the rows
   * - M5
     - 0.12
     - a pair every 5.4 um, and every 4.32 um over each SRAM
   * - M6
     - 0.288
     - a pair every 10.8 um, over the whole block and the tiles' M5 supply pins, 2.3 um from each tile row's middle
   * - M7
     - 0.544
     - a pair every 5.4 um
   * - M8, M9
     - 2.0
     - four of each rail in every 50 um

The static drop limit of 3% of the supply on each rail is shared between the levels.

.. list-table::
   :header-rows: 1
   :widths: 20 14 36 30

   * - level
     - limit
     - static drop
     - run
   * - ``mpe_tile``
     - 0.5%
     - 0.29%
     - sign-off run S18 on run T13
   * - ``mpe``
     - 2.5%
     - 2.26% on VDD, 1.92% on VSS
     - sign-off run S19 on run M13
   * - ``mpe``, run M14
     - 2.5%
     - open
     - no sign-off run yet

.. list-table:: Power on the workload, at TT
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - power
     - run
   * - ``mpe_tile``
     - 25.95 mW
     - sign-off run S18 on run T13
   * - ``mpe``, its eight tiles included
     - 406.0 mW
     - sign-off of levels and power on run M13 after S20 (runs/mpe_m13.rst)
   * - ``mpe``, run M14
     - open
     - no sign-off run yet

The SRAMs account for 90 mW of the top's power. They have typical views only, so their share is an estimate.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - clock
     - function mode
     - shift mode
     - domain
   * - ``clk``
     - 938 ps
     - 10 ns
     - tiles and all top logic but the ring node
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - ring node and scan chain 16, asynchronous to ``clk``

The port budgets count from the mean clock arrival at the port registers, and the chip's tree must balance its own
registers against that arrival. The chip's clock must therefore reach each copy's ``clk`` pin ahead of the registers
that face the copy's ports by the mean latency below. The budgets of the position bus assume that the neighboring
copy's bus registers are clocked at the same mean arrival, so copies that share the bus must see ``clk`` at their pins
at the same time.

.. list-table:: Latency from the clock pin to the port registers (1,376 of ``clk``, 132 of ``ring_clk``), run M14, ``make handoff``
   :header-rows: 1
   :widths: 16 10 18 18 38

   * - clock
     - corner
     - mean (ps)
     - range (ps)
     - farthest from the mean (ps)
   * - ``clk``
     - SS
     - 749.2
     - 731.5 to 792.6
     - 43.3
   * - ``clk``
     - TT
     - 570.2
     - 562.1 to 595.5
     - 25.3
   * - ``clk``
     - FF
     - 469.6
     - 456.0 to 483.8
     - 14.2
   * - ``ring_clk``
     - SS
     - 107.6
     - 106.0 to 110.5
     - 2.9
   * - ``ring_clk``
     - TT
     - 79.6
     - 78.3 to 81.8
     - 2.2
   * - ``ring_clk``
     - FF
     - 63.8
     - 62.7 to 65.6
     - 1.8

Latency is taken midway between the early and the late arrival, as the constraints take it. The port skew limit is
46.9 ps about the mean. Sign-off run S19 on run M13 read a mean of 762.9 ps at SS and a port skew
of 80.6 ps at SS, 56.5 ps at TT and 48.1 ps at FF. Sign-off's port skew figure for run M14 is open.

The timing views state the spread of the clock tree behind ``clk`` as its earliest and latest sink, the tiles' pins
and the SRAMs included. Tools that balance a macro's clock pin read these values.

.. list-table:: Clock tree paths of ``clk`` in the views, rising edge, run M14
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - min_clock_tree_path (ps)
     - max_clock_tree_path (ps)
   * - SS
     - 338.1
     - 826.5
   * - TT
     - 273.3
     - 646.6
   * - FF
     - 237.8
     - 546.1

In scan shift both clocks run at 100 MHz from separate tester pins with no phase relation, and no chain crosses
between them.

Timing
------

.. list-table:: Port budgets of ``mpe``, function mode
   :header-rows: 1
   :widths: 46 18 18 18

   * - ports
     - input delay
     - output delay
     - clock
   * - ``bcast_*``
     - 375 ps
     - 375 ps
     - ``clk``
   * - ``edge_*``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 515 ps
     - 515 ps
     - ``clk``
   * - ``node_*``
     - 420 ps
     - 420 ps
     - ``clk``
   * - ``ring_in_*``, ``ring_out_*``, ``scan_in[16]``, ``scan_out[16]``
     - 2.5 ns
     - 2.5 ns
     - ``ring_clk``

Minimum delays are 0 and every port is driven by a BUFx4 and loaded with 4 fF. ``rst_n`` and ``ring_rst_n`` are
bounded by one compute period to the first stage of their synchronizers, with no hold check. The crossings between
``clk`` and ``ring_clk`` inside the engine are bounded the same way. In shift mode the scan ports of either clock have
4 ns outside, and the function ports keep their function budgets against the 10 ns clocks.

.. list-table:: Corners of sign-off
   :header-rows: 1
   :widths: 16 28 56

   * - corner
     - voltage, temperature
     - what binds there in sign-off run S19
   * - SS
     - 0.63 V, 100 C
     - setup, port skew, data slew
   * - TT
     - 0.70 V, 25 C
     - clock slew
   * - FF
     - 0.77 V, 0 C
     - hold

Every corner is timed on chip variation, with derates of 0.95 early and 1.05 late on cells and wires and of 0.90 and
1.10 on the SRAMs, which have typical views only. The clock uncertainty is 30 ps for setup and 8 ps for hold.

.. list-table:: Timing views of ``mpe`` by check
   :header-rows: 1
   :widths: 16 34 50

   * - check
     - view
     - arcs
   * - setup
     - ``mpe_ss.lib``, ``mpe_tt.lib``, ``mpe_ff.lib``
     - clock-to-output at the latest arrival of each output
   * - hold
     - ``mpe_ss_min.lib``, ``mpe_tt_min.lib``, ``mpe_ff_min.lib``
     - clock-to-output lowered to the earliest arrival, other arcs as in the setup view

The hold view is read with ``read_liberty -min`` after the setup view of its corner, which would otherwise replace it
for hold. The arcs include the engine's clock latency, so the clock at the chip's side must be propagated. With an
ideal clock the timer takes the views' insertion delay off every arc.

The views were written from run M14's final database and its extracted wires. Timed from the handed-off netlist and
SPEF with the function constraints, run M14 reads a setup slack of +2.0 ps and a hold slack of +8.3 ps at SS, and a
hold slack of -0.2 ps at FF (``make handoff``). The flow's own timing of run M14 reads -6.4 ps of hold at FF.

Reset
-----

``rst_n`` resets the compute domain and ``ring_rst_n`` the ring domain. Both are active low, asynchronous at the pins
and synchronized to their own clock on assertion and on release. At power-up both resets are held low with both
clocks running for at least four cycles of each clock, and then released. ``compute_reset`` in
``RING_STATUS`` then reads 1 and is cleared by writing 1 to it. A domain's ports close three to four cycles of its
clock after its pin falls, and its ready and valid outputs can rise about five cycles after the pin rises. With
``test_mode`` high the pins reach the logic directly.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - what the ports show
   * - ``rst_n`` alone
     - ``edge_ready``, ``node_req_ready`` and ``node_rsp_valid`` are low, and a running layer is lost. The ring keeps
       forwarding, and ring accesses to compute registers get error answers until about 31 ``clk`` and three
       ``ring_clk`` cycles after the reset ends. ``compute_reset`` is set.
   * - ``ring_rst_n`` alone
     - ``ring_out_valid`` is low and a frame in progress is lost without an answer. A running layer completes. After
       the reset, accesses to compute registers wait about three ``ring_clk`` cycles and are then answered.
   * - either
     - ``bcast_out`` keeps following ``bcast_in`` six ``clk`` cycles later, since the bus registers have no reset.

Register ring
-------------

The ring master must keep at most one access outstanding on the whole ring, and send the next request only after the
answer to the previous one has returned. A request that reaches a node still working on an earlier one is dropped
without an answer. Each node forwards a frame one ``ring_clk`` cycle after it arrives, and the first beat after a ring
reset starts a frame. After ``ring_rst_n`` rises, a node takes beats from the fourth rising edge of ``ring_clk`` on.
The frame and the registers are defined in doc/interface.rst, Register ring.

Edge stream
-----------

Bit 63 of beat 0 marks the first edge of a batch. After a layer starts, the engine accepts and discards beats until it
accepts a beat with that bit set, and from then on it counts beats in pairs and does not read bit 63. Bit 63 of beat 1
is always sent as 0. A layer with an edge count of 0 accepts no beat, so a marked beat offered then waits for the next
layer.

Scan
----

Scan is full scan, with 17 chains in the top. Chains 0 to 15 run on ``clk``, and chain k passes through chain k mod 2
of tile ``g_tile[k/2]``. Chain 16 runs on ``ring_clk`` and stays in the top. In shift mode ``scan_en`` and
``test_mode`` are held high. ``scan_en`` makes every flop take its scan input and opens every clock gate, and
``test_mode`` takes the reset synchronizers out of the path. Both are held low in function mode.

.. list-table:: Chains of ``mpe``, scan stage that run M14 started from (run M13's)
   :header-rows: 1
   :widths: 16 12 26 18 28

   * - chain
     - clock
     - ports
     - top flops
     - length in flops, tile chain included
   * - 0 to 15, even
     - ``clk``
     - ``scan_in[k]``, ``scan_out[k]``
     - 542
     - 4,602
   * - 0 to 15, odd
     - ``clk``
     - ``scan_in[k]``, ``scan_out[k]``
     - 542, 543 for chains 7 and 15
     - 4,603, 4,604 for chains 7 and 15
   * - 16
     - ``ring_clk``
     - ``scan_in[16]``, ``scan_out[16]``
     - 145
     - 145

The tile's chains hold 4,060 (chain 0) and 4,061 (chain 1) flops (run T13). All 8,819 flops of the top and all
8,121 of each tile are on chains. The shift simulation returned the pattern on every chain of both levels' scan
netlists (release run of commit 2b23499, runs M13 and T13), and ``make handoff`` finds the same flops in the final
netlists of runs M14 and T13. The chain list names each chain's first and last flop of its own level. The shift rate
is 100 MHz.

Throughput
----------

Eight tiles retire at most 421 edges per 1000 ``clk`` cycles, and the requirement is 400. The rate holds on the
workload, whose groups have 8 to 25 edges. A group of more than about 64 edges no longer fits behind the one its tile
is working on, and groups of fewer than about eight edges are limited by the flush of their messages.

.. list-table:: Measured rates, batches of 512 atoms, bench on the RTL
   :header-rows: 1
   :widths: 44 28 28

   * - batch
     - edges per 1000 cycles
     - run
   * - workload
     - 410.8
     - sign-off run S19
   * - workload after a failed batch
     - 410.7
     - sign-off run S19
   * - 64-edge groups
     - 396.9
     - sign-off run S16 (runs/signoff.csv)
   * - 128-edge groups
     - 379.3
     - sign-off run S16 (runs/signoff.csv)
   * - one edge a group
     - 283.3
     - sign-off run S16 (runs/signoff.csv)

Open items
----------

The top is not signed off. These items are open at the release, with the figures of signoff/pending:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - state
   * - sign-off of run M14
     - Run M14, whose views are handed off, has no sign-off run. Its flow reads setup +2.0 ps at SS and hold -6.4 ps
       at FF.
   * - top timing
     - Setup -24.9 ps at SS (36 endpoints) and hold -12.8 ps at FF (3 endpoints), sign-off run S19 on run M13.
   * - port skew
     - 80.6 ps at SS against 46.9 ps, 56.5 ps at TT and 48.1 ps at FF (S19). Run M14's figure in sign-off is open.
   * - clock slew
     - 132.4 ps at TT against 60 ps on 24 pins (S19).
   * - data slew
     - 115 pins over the 320 ps limit at SS, the worst at 451.5 ps (S19).
   * - DRC
     - Eight markers of M7.S.2 at the north pin band near (383.5, 305.83), among the node-update pins (S19).
   * - flat timing
     - Run M13 with T13: setup -62.8 ps from the top into the tiles and -46.1 ps from the tiles into the top at SS,
       hold -23.9 ps at SS and -15.3 ps at FF, the same hold in shift mode.
   * - static drop and power of run M14
     - Not measured by a sign-off run (see Power).
   * - rate on other batches
     - 379 to 397 edges per 1000 cycles with 64- and 128-edge groups and 283 with one-edge groups, against 400
       (doc/design_review.rst, DR-2 and DR-19).
   * - SRAM layouts
     - The kit's SRAM models have no layout, so their cells in the GDS are empty, and their timing views are typical
       only.
