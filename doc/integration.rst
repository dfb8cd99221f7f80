Londrina-MPE integration
========================

The engine ``mpe`` is a hard macro of 734.832 x 305.91 um on ASAP7, clocked by ``clk`` at 938 ps and by the register
ring's ``ring_clk`` at 5 ns. It holds eight copies of the hardened tile ``mpe_tile`` (169.668 x 85.86 um), 25 SRAM
macros and the logic of the spine. The chip places sixteen copies of ``mpe``. The ports and their protocols are
defined in doc/interface.rst, and the function in doc/specification.rst.

The views come from release run R14: one ``make signoff`` of commit 96ac4bb in a clean clone with an empty build
folder (runs/release_r14.rst). The tile, run T16, is signed off: its sign-off run S31 ends in SIGNOFF PASS. The top,
run M18, is not signed off: its sign-off run S32 ends in SIGNOFF OPEN, with 27 checks passed and slack and
electrical failed (see Open items). Figures below name the run that made them. Figures marked
``make handoff`` were measured by the hand-off's own read-back on run M18's final netlist and the flow's extraction,
not by a sign-off run.

Views
-----

``make handoff`` copies the views from the final databases of the routed run in build/ to build/handoff, one folder
per level, and reads each one back. It runs no stage of the flow, and it fails when a view or a stage's stamp is
missing, older than the final database or stage it should come from, or fails its read-back. Under ``make signoff``,
make builds every stage that the hand-off copies from before it runs: the GDS, the views and the scan shift simulation
of both levels. CI checks that order (tests/make/order.py). Age is judged by file dates: a stage that runs again with
unchanged inputs, after a failure say, leaves the stages after it up to date but older, and the hand-off then fails
until their stamps in build/LEVEL/stamp are removed. The checks are logged in build/handoff/check, and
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

The pins by interface, with x measured from the origin (the centre of the south and north edges is at x = 367.416 um).
A span runs from the first pin shape's edge to the last one's, as the LEF of run M18 gives them:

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
     - x 331.008 to 354.072
     - M5, M7
   * - clocks and resets
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - south
     - x 361.440 to 361.760
     - M5 (``clk``), M7
   * - register ring
     - ``ring_in_valid``, ``ring_in_data[31:0]``, ``ring_out_valid``, ``ring_out_data[31:0]``
     - south
     - x 373.440 to 379.704
     - M5
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - south
     - x 407.424 to 427.416
     - M5
   * - node-update port
     - ``node_req_*``, ``node_rsp_*``
     - north
     - x 336.512 to 420.984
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
     - 0.26% on VDD, 0.37% on VSS
     - sign-off run S31 on run T16
   * - ``mpe``
     - 2.5%
     - 2.35% on VDD, 2.35% on VSS
     - sign-off run S32 on run M18
   * - ``mpe``, the same grid
     - 2.5%
     - 2.46% on VDD, 2.35% on VSS
     - ``signoff run --only ir`` S30 on run M17

.. list-table:: Power on the workload, at TT
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - power
     - run
   * - ``mpe_tile``
     - 26.41 mW
     - sign-off run S31 on run T16
   * - ``mpe``, its eight tiles included
     - 411.9 mW
     - sign-off run S32 on run M18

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

.. list-table:: Latency from the clock pin to the port registers (1,376 of ``clk``, 132 of ``ring_clk``), run M18, ``make handoff``
   :header-rows: 1
   :widths: 16 10 18 18 38

   * - clock
     - corner
     - mean (ps)
     - range (ps)
     - farthest from the mean (ps)
   * - ``clk``
     - SS
     - 801.2
     - 782.3 to 828.2
     - 27.0
   * - ``clk``
     - TT
     - 605.4
     - 585.2 to 624.9
     - 20.2
   * - ``clk``
     - FF
     - 493.4
     - 474.4 to 511.4
     - 19.0
   * - ``ring_clk``
     - SS
     - 108.5
     - 106.6 to 111.9
     - 3.4
   * - ``ring_clk``
     - TT
     - 80.4
     - 78.7 to 83.2
     - 2.8
   * - ``ring_clk``
     - FF
     - 64.6
     - 63.1 to 67.0
     - 2.4

Latency is taken midway between the early and the late arrival, as the constraints take it. The port skew limit is
46.9 ps about the mean. Sign-off run S32 on run M18 reads a mean of 807.7 ps at SS and a port skew of 25.4 ps at SS, 26.0 ps
at TT and 25.9 ps at FF for ``clk``, and a clock slew of 48.1 ps at TT against 60 ps.

The timing views state the spread of the clock tree behind ``clk`` as its earliest and latest sink, the tiles' pins
and the SRAMs included. Tools that balance a macro's clock pin read these values.

.. list-table:: Clock tree paths of ``clk`` in the views, rising edge, run M18
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - min_clock_tree_path (ps)
     - max_clock_tree_path (ps)
   * - SS
     - 355.5
     - 841.1
   * - TT
     - 288.6
     - 656.3
   * - FF
     - 251.8
     - 553.3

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
     - what binds there in sign-off run S32
   * - SS
     - 0.63 V, 100 C
     - setup (-37.3 ps), data slew (42 pins over), port skew (25.4 ps)
   * - TT
     - 0.70 V, 25 C
     - clock slew (48.1 ps); hold -1.0 ps on one endpoint
   * - FF
     - 0.77 V, 0 C
     - hold (-13.8 ps)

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

The views were written from run M18's final database and its extracted wires. Timed from the handed-off netlist and
SPEF with the function constraints, run M18 reads a setup slack of -37.3 ps and a hold slack of +9.5 ps at SS, a hold
slack of -2.5 ps at TT and of -15.5 ps at FF (``make handoff``). The flow's own final report of run M18 reads setup
-37.3 ps at SS and hold -13.2 ps at FF. The tile's views, from run T16, read setup +42.4 ps at SS and hold +4.7 ps at
FF in the flow; its sign-off run S31 reads +46.9 ps and +4.7 ps.

Reset
-----

``rst_n`` resets the compute domain and ``ring_rst_n`` the ring domain. Both are active low, asynchronous at the pins
and synchronized to their own clock on assertion and on release. At power-up both resets are held low with both clocks
running for at least four cycles of each clock, and then released. ``compute_reset`` in ``RING_STATUS`` then reads 1,
and writing 1 to it clears it once compute registers answer the ring. A domain's ports close three to four cycles of
its clock after its pin falls. The edges at which they open again after the pin rises, and those at which compute
registers answer the ring again after a compute reset, are given in doc/interface.rst, Resets. With ``test_mode`` high
the pins reach the logic directly.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - what the ports show
   * - ``rst_n`` alone
     - ``edge_ready``, ``node_req_ready`` and ``node_rsp_valid`` are low, and a running layer is lost. The ring keeps
       forwarding, and ring accesses to compute registers get error answers until shortly after the reset ends.
       ``compute_reset`` is set.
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
reset starts a frame. After ``ring_rst_n`` rises, a node takes beats from the fifth rising edge of ``ring_clk`` on.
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

.. list-table:: Chains of ``mpe``, run M18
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
     - 575, 574 for chains 2 and 8
     - 4,635, 4,634 for chains 2 and 8
   * - 0 to 15, odd
     - ``clk``
     - ``scan_in[k]``, ``scan_out[k]``
     - 575, 574 for chains 1, 7 and 13
     - 4,636, 4,635 for chains 1, 7 and 13
   * - 16
     - ``ring_clk``
     - ``scan_in[16]``, ``scan_out[16]``
     - 145
     - 145

The tile's chains hold 4,060 (chain 0) and 4,061 (chain 1) flops (run T16). The top's chains hold 9,340 of its own
flops (run M18's chain list). The shift simulation returned the pattern on every chain of both levels' scan netlists
(the scan shift simulation stages of runs T16 and M18 in R14), and ``make handoff`` finds the same flops in the final
netlists of runs M18 and T16. ``make check-floorplan-final`` finds 17 chains through all 9,340 top flops in run M18. The chain list names each chain's first and last flop of its own level. The shift rate
is 100 MHz.

Throughput
----------

Eight tiles retire at most 421 edges per 1000 ``clk`` cycles, and the requirement is 400. The rate holds on the
workload, whose groups have 8 to 25 edges. A group of more than about 64 edges no longer fits behind the one its tile
is working on, and groups of fewer than about eight edges are limited by the flush of their messages. The batches
are built as doc/specification.rst, Throughput, describes.

.. list-table:: Measured rates, batches of 512 atoms, bench on the RTL
   :header-rows: 1
   :widths: 44 28 28

   * - batch
     - edges per 1000 cycles
     - run
   * - workload
     - 410.8
     - sign-off run S32
   * - workload after a failed batch
     - 410.7
     - sign-off run S32
   * - 64-edge groups
     - 396.9
     - sign-off run S31
   * - 128-edge groups
     - 379.3
     - sign-off run S31
   * - one edge a group
     - 283.7
     - sign-off run S31

Open items
----------

The top is not signed off. These items are open at the release, with the figures of signoff/pending (release run
R14):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - state
   * - top setup
     - -37.3 ps at SS on 4 endpoints, ``g_queue[3].u_queue.write_ready_reg`` into ``u_feeder.queue_valid[7:2]``
       (sign-off run S32 on run M18).
   * - top hold
     - -13.8 ps at FF (2 endpoints) and -1.0 ps at TT, ``edge_valid`` into ``u_feeder.hunting_reg`` (S32). The
       views' own read-back reads -15.5 ps at FF and -2.5 ps at TT (``make handoff``).
   * - data slew
     - 42 pins over the 320 ps limit at SS, 33 at TT and 38 at FF, the worst at 650.8 ps (S32).
   * - flat timing
     - Run M18 with T16: setup -66.7 ps from the top into the tiles and -12.1 ps from the tiles into the top at SS;
       hold -13.7 ps at FF on ``edge_valid``. TT is not timed flat.
   * - rate on other batches
     - 379.3 to 396.9 edges per 1000 cycles with 64- and 128-edge groups and 283.7 with one-edge groups, against 400
       (doc/design_review.rst, DR-2 and DR-19).
   * - SRAM layouts
     - The kit's SRAM models have no layout, so their cells in the GDS are empty, and their timing views are typical
       only.
