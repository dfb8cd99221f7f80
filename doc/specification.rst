Londrina-MPE specification
==========================

Londrina-MPE is the message-passing engine of the molecular-dynamics accelerator. It evaluates two interaction layers
of an equivariant potential over batches of up to 512 atoms. For every edge of the neighbor list it forms radial
weights from a Chebyshev basis of the distance, combines them with the sender's features and the edge's unit vector
along the four parity-allowed paths, and sums the products into the receiver's message. The engine is hardened on
ASAP7 as a hard macro at 938 ps (1.066 GHz) and is built from one tile, ``mpe_tile``, placed eight times in the top
``mpe``. What is seen at the ports and registers is in doc/interface.rst.

Arithmetic
----------

The results are bit-exact against the reference model (model/mpe_model.py). All quantities are two's-complement
integers. ``>>`` is an arithmetic shift right, which rounds toward minus infinity.

Inputs
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - symbol
     - format
     - meaning
   * - d
     - UINT16
     - r / r_cut with 16 fraction bits
   * - Y_i, i = 0..2
     - INT16
     - unit vector component with 15 fraction bits
   * - s[c], c = 0..7
     - INT8
     - scalar feature of the sender
   * - v[c][i]
     - INT8
     - vector feature of the sender
   * - a[p][c][k], k = 0..5
     - INT8
     - coefficient of path p, channel c, term k, for the running layer
   * - ws, ms
     - 0 to 31
     - weight shift and message shift of the running layer

The l = 1 spherical harmonics are taken as the unit vector itself. Their normalization is folded into the
coefficients.

Radial basis
~~~~~~~~~~~~

The basis is computed in 32-bit arithmetic with 14 fraction bits (Q14)::

    u    = d - 32768                      (2x - 1 in Q15, x = d / 65536)
    T0   = 16384
    T1   = u >> 1
    T(k+1) = ((u * T(k)) >> 14) - T(k-1)     for k = 1..4
    x15  = d >> 1
    x2   = (x15 * x15) >> 16
    g    = 16384 - x2
    fc   = (g * g) >> 14                  (the cutoff (1 - x^2)^2)
    B(k) = (T(k) * fc) >> 14              for k = 0..5

Every B(k) lies in the INT16 range for every d, which the model checks over all 65,536 values.

Radial weights
~~~~~~~~~~~~~~

For each path p and channel c::

    acc = 0
    acc = sat32(acc + a[p][c][k] * B(k))  for k = 0, 1, ..., 5 in this order
    w[p][c] = sat8(rne(acc, ws))

Products
~~~~~~~~

Y has 15 fraction bits. Products that do not contain Y are shifted left by 15, so that every term enters the sum at
the same scale. For each channel c, with w00, w11, w01, w10 the weights of paths 0 to 3::

    P0  = (w00 * s[c]) << 15                       path 0x0 to 0
    P1i = (w11 * v[c][i]) * Y_i,  i = 0, 1, 2      path 1x1 to 0
    Q0i = (w01 * s[c]) * Y_i                       path 0x1 to 1
    Q1i = (w10 * v[c][i]) << 15                    path 1x0 to 1

Each weight-times-feature product is an 8 x 8 product and fits 16 bits. Each term is exact and lies within
[-2^29, 2^29].

Accumulation
~~~~~~~~~~~~

Each message component has its own 32-bit accumulator, which starts at 0 when the receiver's group opens. Every add
saturates (sat32). The edges of the group are taken in stream order, and within one edge the terms are added in this
order::

    m0[c]    += P0, then P10, then P11, then P12
    m1[c][i] += Q0i, then Q1i

Dropped edges add nothing. When the group closes, each component is rounded::

    message = sat16(rne(sum, ms))

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

``rne(x, n)`` divides x by 2^n and rounds to nearest, ties to even. For n = 0 it is x. For n > 0, with
q = x >> n and r = x - (q << n), the result is q + 1 when r > 2^(n-1), or when r = 2^(n-1) and q is odd, and q
otherwise. ``sat8``, ``sat16`` and ``sat32`` clamp to the signed range of that width.

Per-edge work and schedule
--------------------------

One edge needs 304 multiplications on a 16 x 16 signed multiplier:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - multiplications
   * - radial weights, 4 paths x 8 channels x 6 terms
     - 192
   * - P0, 8 channels
     - 8
   * - P1i, weight times feature and then times Y, 8 channels x 3 x 2
     - 48
   * - Q0i, one weight-times-feature product and three products with Y, 8 channels
     - 32
   * - Q1i, 8 channels x 3
     - 24

The work of channel c (its four weights, P0, P1i, Q0i and Q1i) is 38 multiplications and feeds four accumulators. A
tile has ``LANES`` lanes. Lane 2c computes w00 and w11 of channel c and owns m0[c] (12 + 7 = 19 multiplications), and
lane 2c+1 computes w01 and w10 and owns m1[c][0..2] (12 + 7 = 19). No data passes between lanes, and each lane issues
one multiplication a cycle, so a tile takes 19 cycles an edge. Each lane computes the weights of the next edge while it
forms the products of the current one, so the weights are ready when the products need them.

The scalar lane of a channel needs both of its weights and its seven products, 19 multiplications, whatever the
number of lanes, unless weights pass between lanes. ``LANES`` therefore does not shorten the schedule. Every value from
16 to 20 elaborates and gives the same results, and lanes beyond 16 are given no work.

Throughput
----------

A tile retires an edge every 19 cycles, so eight tiles retire at most 8/19 = 0.421 edges a cycle (421 edges per
thousand cycles). The edge stream delivers at most 0.5 edges a cycle. The requirement is 0.4 edges a cycle; the 5%
margin covers gather waits, queue conflicts and the uneven end of a batch.

The feeder sends each receiver's group, whole, to the tile whose queue held the fewest beats about three cycles
before the group's first beat (the lowest index on a tie). The choice affects only the rate, never a message. A queue holds 128 edges. A group of D
edges keeps the in-order stream on its queue until the group is written, so a group fits behind the one its tile is
working on only while D is at most about 64. A group of D > 128 edges fills its queue, and the stream then waits on
that one tile until D - 128 of its edges are read, so the engine runs at one tile's rate, 1/19 edge a cycle, for
about 19 (D - 128) cycles.

The flush writes a group's four message words one after another through the scatter crossbar, which takes about 27
cycles a group. With groups of fewer than about eight edges the flush, not the lanes, sets a tile's rate.

The workload that measures the rate is a batch of 512 atoms and 8,192 edges for each of the two layers. Each layer has
its own graph. The 512 receiver degrees are drawn uniformly from 8 to 24, and with S their sum, receivers 0, 1, and so
on each lose one edge (S above 8,192) or gain one (S below 8,192) until the sum is 8,192, so no receiver has more than
25 edges. Senders within a group are distinct and never the receiver, distances are uniform over the whole range, and
both shifts are 15. The figure ``edges_per_kcycle`` is the number of edges in both layers, times 1000, over the sum of
the two layers' cycles from the first edge beat accepted to the last message word written.

The bench measures the rate on the RTL for the workload and for three other batches of 512 atoms. They are built as
the workload is, with the receivers and group sizes of the table, and the source holds ``edge_valid`` high throughout.
Each rate is taken as the workload's, over every layer of the batch.

.. list-table:: Measured rates, sign-off runs S31 and S32
   :header-rows: 1
   :widths: 22 10 34 14 8 12

   * - batch
     - layers
     - receivers
     - edges a layer
     - shifts
     - edges per 1000 cycles
   * - workload
     - 2
     - all 512, 8 to 25 edges each
     - 8,192
     - 15
     - 410.8
   * - 64-edge groups
     - 1
     - 128, drawn at random
     - 8,192
     - 15
     - 396.9
   * - 128-edge groups
     - 1
     - 64, drawn at random
     - 8,192
     - 15
     - 379.3
   * - one edge a group
     - 2
     - all 512, then the 256 even ones
     - 512, 256
     - 14
     - 283.7

Of these batches, only the workload meets 400. The shortfall on one-edge, 64-edge and 128-edge groups is an open item
of the design (doc/design_review.rst, DR-2 and DR-19).

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - level
     - function
   * - ``mpe_tile_edge_in``
     - tile
     - takes beats from the queue, assembles edges, keeps one edge buffered
   * - ``mpe_tile_geom``
     - tile
     - radial basis of the next edge, double-buffered
   * - ``mpe_tile_fetch``
     - tile
     - gather request for the next edge's sender, feature buffer
   * - ``mpe_tile_coeff``
     - tile
     - 192 bytes of coefficients, loaded by the broadcast at layer start
   * - ``mpe_tile_lane``
     - tile
     - multiplier, weight and message accumulators; ``LANES`` instances
   * - ``mpe_tile_seq``
     - tile
     - lane schedule, group boundaries, stall
   * - ``mpe_tile_flush``
     - tile
     - message rounding and the scatter port
   * - ``mpe_tile_bcast``
     - tile
     - 256-bit position-bus register
   * - ``mpe_feeder``
     - top
     - edge intake, batch alignment, checks, steering of groups to queues
   * - ``mpe_edge_queue``
     - top
     - queue controller around one 256 x 64 SRAM, eight instances
   * - ``mpe_gather_xbar``
     - top
     - 8 x 8, tiles to feature banks, round-robin at each bank
   * - ``mpe_scatter_xbar``
     - top
     - 8 x 8, tiles to message banks, round-robin at each bank
   * - ``mpe_coeff_store``
     - top
     - 128 x 64 SRAM, ring access, broadcast at layer start
   * - ``mpe_coeff_stage``
     - top
     - the broadcast registered again at each tile's spine edge, eight instances
   * - ``mpe_ctrl_stage``
     - top
     - the layer start and shift counts registered again at each tile's spine edge, eight instances
   * - ``mpe_node_port``
     - top
     - node-update reads of messages and writes of features
   * - ``mpe_ctrl``
     - top
     - layer sequencing, configuration and status registers
   * - ``mpe_ring_node``
     - top
     - ring node in the ``ring_clk`` domain and its crossing
   * - ``mpe_bcast_edge``
     - top
     - 512-bit position-bus registers at the west and east edges
   * - ``mpe_sram_*``, ``mpe_clock_gate``, ``mpe_sync``, ``mpe_reset_sync``
     - both
     - wrappers of the SRAM macros, the clock gate and the synchronizers

Tile ports
~~~~~~~~~~

``mpe_tile`` is handed off as a block of its own. All its ports but ``clk`` are synchronous to ``clk``, and every
valid/ready pair transfers as on the engine's ports (doc/interface.rst, Ports).

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - compute clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, registered once inside, driven by the top's synchronized ``rst_n``
   * - ``bcast_in[255:0]``, ``bcast_out[255:0]``
     - in, out
     - one row of the position bus, through one register with no reset and no enable
   * - ``edge_valid``, ``edge_data[63:0]``, ``edge_ready``
     - in, in, out
     - edge beats from the tile's queue
   * - ``gather_req_valid``, ``gather_req_sender[8:0]``, ``gather_req_ready``
     - out, out, in
     - feature request for the sender of an edge
   * - ``gather_rsp_valid[3:0]``, ``gather_rsp_data[255:0]``
     - in
     - feature word j of the requested sender at bits 64j+63:64j, marked by bit j of the valid
   * - ``scatter_req_valid``, ``scatter_req_addr[10:0]``, ``scatter_req_data[127:0]``, ``scatter_req_ready``
     - out, out, out, in
     - message word write
   * - ``coeff_valid``, ``coeff_addr[4:0]``, ``coeff_data[47:0]``
     - in
     - coefficient word write
   * - ``ctrl_start``
     - in
     - layer start, high for one cycle
   * - ``ctrl_weight_shift[4:0]``, ``ctrl_message_shift[4:0]``
     - in
     - the layer's shifts, taken in the cycle of ``ctrl_start``
   * - ``ctrl_idle``
     - out
     - high, from a register, while the tile holds no work
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - scan shift enable and two chains, which scan insertion builds (the RTL ties ``scan_out`` low)

The edge beats have the engine's format with three changes made by the feeder. Bit 18 of beat 0 marks the edge that
closes a group, which is the last edge of a group or the edge that reaches the edge count. Bit 19 of beat 0 marks a
kill edge, which stands for a dropped edge or an abort that closes the open group, carries that group's receiver, and
adds nothing. The tile reads only the receiver, sender, bits 18 and 19 and the distance of beat 0 and bits 47:0 of
beat 1, and it tells the two beats apart by their order alone. ``edge_ready`` comes from a register.

The tile sends one gather request for each edge that is not a kill edge, and at most one is outstanding. Each of the
four response words comes once for each request, on its own lane, in any cycle and at any latency, and has no ready.
A latency above 17 cycles from the request's transfer to the last word delays the tile.

A closed group gives four scatter writes, of message words 0 to 3 in that order, at address 4 x receiver + word and
in the word layout of the node-update port (doc/interface.rst, Node-update port). The tile holds each write until it
is accepted.

The coefficient port writes word 8p + c of the running layer (path p, channel c) at ``coeff_addr``, with term k in
byte k of ``coeff_data``. All 32 words are written before ``ctrl_start`` and are not changed during the layer.
``ctrl_start`` clears the tile's open group and half edge, and is given only while ``ctrl_idle`` is high and in a
cycle with no beat transfer. The tile keeps the shifts that it took at the start until the next start.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 20 8 20 28

   * - use
     - macro
     - count
     - size (um)
     - word mapping
   * - edge queues
     - fakeram_256x64
     - 8
     - 16.72 x 42.0
     - one per tile, 128 edges
   * - feature banks
     - fakeram_256x64
     - 8
     - 16.72 x 42.0
     - word j of atom a in bank 4 a[0] + j at a[8:1]
   * - message banks
     - fakeram_256x128
     - 8
     - 16.72 x 84.0
     - word j of atom a in bank 4 a[0] + j at a[8:1]
   * - coefficients
     - fakeram7_128x64
     - 1
     - 16.72 x 21.6
     - doc/interface.rst, Registers

The four words of one sender lie in four different banks, and so do the four words of one receiver, so one gather or
scatter request touches each bank once.

Where requests meet on one memory, the outcome is fixed as follows. At a queue, the tile's read wins the single port
over the feeder's write, so the feeder writes 17 beats in 19 cycles while its tile reads, and a tile read is never
refused twice in a row. At a feature or message bank, requests of several tiles are served round-robin, one a cycle;
the order among tiles is free, since every receiver is written by one tile only and every gather reads a word that no
one writes during a layer. The node-update port reaches the banks only while no layer runs, and the clear and the
coefficient broadcast run before any edge is accepted, so neither meets the crossbars. A ring access to the
coefficient memory while a layer runs gets an error answer (doc/interface.rst). The macros have one port and typical timing views only, which sign-off derates
by 10%. Figures that rest on them are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 938 ps
     - tiles and all top logic but the ring node
   * - ``ring_clk``
     - ``ring_clk``
     - 5 ns
     - ring node; asynchronous to ``clk``

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en`` and ``test_mode`` are 1.
Scan is full scan: flops are replaced by SDFH scan flops after synthesis and stitched by placement. Each tile has two
chains, and the top has 16 compute-domain chains, each through one tile chain and a share of the top's flops, and one
ring-domain chain. No chain crosses a clock domain. Clock gates are ICGx1 cells behind ``mpe_clock_gate``, with SE on
``scan_en``.

``rst_n`` and ``ring_rst_n`` are synchronized on assertion and release in ``mpe_reset_sync``. No ASAP7 scan flop has
an asynchronous reset, so every flop has a synchronous reset or none. The synchronized compute reset is registered once
more in the top and in each tile, so that both levels enter and leave reset at the same edge. Every ready and valid
output of the top is a flop that takes the port's state one edge ahead, from the second of the synchronizer's
three stages, so it falls at the edge at which the synchronized reset is first seen and no transfer completes there.
The first stage feeds the second alone. The crossing between the ring and the compute
domain carries requests as levels. Each half is held in reset by its own domain's reset and by the other domain's reset
brought across a synchronizer, and a domain keeps its reset level asserted toward the other until it has seen that
level return, so a pulse of either reset is seen by both halves (doc/interface.rst, Resets).

Clock trees
~~~~~~~~~~~

The tile's tree is built by the tree builder from the clock port, BUFx12 buffers with a BUFx24 root in LVT, with
the lanes' clock gates as its branches. The nets that drive only buffers and gates keep double spacing on M2 to M5.

The top's ``clk`` tree is designed around the tiles. Each tile's registers see the clock at the tile's pin arrival
plus the tile's own insertion delay (about 420 ps at SS), so the tiles' pins must be clocked that much ahead of the
top's registers. The tiles get a trunk of their own, a buffered H from the middle of their eight clock pins, whose
two tiles in each column face each other across the spine. The top's registers hang from five roots of their own,
one for each bus edge column, one for the input registers of each pin band and one for the rest, each at the middle
of its registers. Each bus column, 512 registers in a band 12 um wide along the die's height, gets a tree of its own:
its registers are halved along the column down to 16 a leaf, each leaf buffer stands at the middle of its registers,
each buffer above stands halfway between the two that it drives, and a branch longer than 45 um gets evenly spaced
repeaters. The tree builder completes the other three roots. Each SRAM gets a buffer at its clock pin, fed from the
net that feeds the nearest register leaf buffer, so it sees the clock with the registers around it. Clock wires are
then split by repeaters at 100 um, and a leaf whose registers see more than 55 ps of slew at SS gets a BUFx24 driver
and a clone of it for each 40 um cluster of its registers. Every root (the five and the tiles' H, the tiles counting
their insertion delay) is then brought to the mean arrival of the latest of them at the start, within half a buffer's
delay, by a run of buffers ahead of it. The west bus column, which only takes the bus in, is set 10 ps early, and the
east column, which only drives it out, 10 ps late, which eases the hold of both port paths and keeps them within the
port registers' window around the mean. ``ring_clk`` has a tree of its own.

Verification
------------

The reference model (model/mpe_model.py) implements this specification and doc/interface.rst. Its generator,
model/gen_cases.py, writes the inputs and expected results of every case into tests/cases. The top-level testbench
(tb/) is self-checking and runs on Verilator. It compares every message word with the model and checks every port's
protocol, the position bus, and the status after every layer. Its runs are listed in designs/mpe.json, and the tile is
tested where it stands in the top.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. Minimum delays are 0. Every port is driven by a
BUFx4 and loaded with 4 fF in the constraints.

.. list-table:: Top (``mpe``)
   :header-rows: 1
   :widths: 30 20 20 30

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

The tile's budgets are derived from its neighbors. Every spine port meets a top register placed in the spine cells at
the tile edge (crossbar, queue and control registers), with only a few micrometres of wire between. That side gets
40% of the period (375 ps) and the tile keeps 60% for its own path to or from a register. ``bcast_out`` of one tile
drives ``bcast_in`` of the next through a 10 um channel, so each side gets half the period (469 ps). The two halves
then take 2 x (938 - 30 - 469) = 878 ps of the 908 ps that the flat path has, and 30 ps is left for the channel wire.

The coefficient broadcast leaves the store at the spine centre and is registered again in a stage at each tile's
spine edge (``mpe_coeff_stage``), so that it also meets a register a few micrometres from the tile. The broadcast
counts as busy until the stages have passed the last word, one cycle longer than the store alone. The layer start
and the layer's shift counts leave ``mpe_ctrl`` at the spine centre too, and are registered again in the same way
(``mpe_ctrl_stage``). A tile therefore starts one cycle after the feeder is told to run, which no edge can overtake,
because every edge passes the feeder's output register and the queue's SRAM before it reaches a tile.

The minimum delays stay at 0. A spine input is launched by a top port register, and sign-off lets a port register
see the clock up to 46.9 ps (5% of the period) before the mean from which the tile's budgets count. The earliest
clock-to-output of a scan flop at FF is about 31 ps (SDFHx1 to QN, flat timing of run M13), so the earliest arrival
at a tile pin can lie about 16 ps before the tile's mean, and no minimum above 0 can be granted. Hold at the tile's
inputs is therefore repaired inside the tile, against the spread of its own port registers.

.. list-table:: Tile (``mpe_tile``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - input delay
     - output delay
     - share of the period
   * - ``bcast_*``
     - 469 ps
     - 469 ps
     - 50%
   * - all others
     - 375 ps
     - 375 ps
     - 40%

The crossings between ``ring_clk`` and ``clk`` are bounded by one compute period (``set_max_delay -ignore_clock_latency``)
with no hold check, since a request crosses as a level through a two-stage synchronizer while its address and data are
held. The reset pins are bounded the same way up to the first stage of their synchronizers.

Floorplan
---------

The RTL is frozen at commit 5a8e5aa's (README, Closed and open). At the freeze the tile has 46,210 synthesized cells,
52,929 placed cells and 8,073.7 um2 of cells on a die of 169.67 x 85.86 um (run T12), and the top 32,682 synthesized
cells without its tiles, 53,589 placed cells and 8,177.5 um2 of cells on a die of 734.83 x 305.91 um (run M12).
Both outlines are goals from here on.

Tile
~~~~

The tile's outline is set from its synthesized area and the growth that the layout adds to it. With every flop a
scan flop, the tile's cells take 7,261 um2. The clock tree, hold buffers and repair added 10.5% to that in run T4,
so the core is sized for 12% of growth at 58% utilization and 2:1, which gives a core of 167.5 x 83.7 um and a die of
169.67 x 85.86 um, with the long side west to east. The routed tile of run T12 uses 57.9% of its core (52,929 cells, 8,073.7 um2). The plan's
bottom-up estimate was 5,500 um2 of cells and 138 x 69 um. The difference is the cell count: 46,210 cells and 8,121
flops against 27,000 and 5,200.

The 256-bit bus register stands in a fenced column at the centre of the tile. Each bus bit enters on the west edge
and leaves on the east edge on the same M4 track, so the bus crosses the tile straight through its register. The
lanes stand in two rows of eight along the tile, channel c in column c from the west, with the scalar lane above the
vector lane. The units that feed every lane (coefficients, fetch, geometry, sequencer, intake) and the flush unit
share a band along the north edge, which faces the spine. Every port but the bus is on that edge. The tile routes on
M1 to M5, and its M5 straps are its supply pins.

Block
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - size (um)
     - derivation
   * - tile columns
     - 4 x 169.67
     - the tile's width
   * - channels between tiles
     - 3 x 10.0
     - at most 12 by the requirements
   * - edge columns
     - 2 x 12.0
     - the bus edge registers
   * - core width
     - 732.67
     - sum of the above
   * - tile rows
     - 2 x 85.86
     - the tile's height
   * - spine
     - 123.93
     - 84 um message banks, 20 um of standard-cell rows above and below
   * - pin bands
     - 2 x 4.05
     - south and north edge pins
   * - core height
     - 303.75
     - sum of the above
   * - die
     - 734.83 x 305.91
     - 1.08 um margin, 2.40:1

The south row of tiles stands in R0 and the north row in MX, so that every tile's spine edge faces the spine. Tile t
is in column t mod 4 from the west and row t / 4, the south row first. Column k of the spine holds message banks k and
k+4, feature banks k and k+4, and the queues of tiles k and k+4. The macros stand in facing pairs, one in MY and one
in R0, around a 10 um channel that holds both macros' pins. A node-update read is registered in the column of its bank
before it travels to the port at the centre, since the far banks lie up to 340 um from the port. Each queue sits at the end of its stack nearer to the tile
it feeds. The coefficient SRAM, the feeder, the control and the ring node sit at the centre of the spine, and the bus
edge registers in regions in the edge columns, each bit on the M4 track of the tile pin that it feeds. The input
registers of the edge stream and of the node-update port stand in regions of the pin bands under their pins, so that
the setup budget at SS (366 ps for the edge stream, 461 ps for the node-update port, after the input delay, the
uncertainty and the register's setup time) covers only a short wire and its hold buffers.

The bus ports are on the west and east edges, bits 255:0 level with the south row and 511:256 with the north row. The
edge stream, ring, clock, reset and test ports are on the south edge near the centre, and the node-update port on the
north edge near the centre. These buses cross a tile row on M6 and M7, over the tiles. The top routes signals on M1 to
M7, and M8 and M9 carry only power.

Every crossbar route between the spine centre and an outer column crosses the macro stack of an inner column, where
M1 to M4 are blocked. It passes on M6 over the macros, or on M2 and M4 in the standard-cell rows above and below them.
About 2,100 nets cross each inner stack, against about 1,180 M6 tracks over the macros. With 6 um rows, global
routing overflowed there by up to 300 tracks (run M4), and with 12 um by about 200 (run M5). The rows are 20 um, which
left 1,337 gcells of overflow after three rip-up passes (run M6), and the block is 2.40:1.

The longest crossbar run is from a bank in one half of the spine to a tile in the other, about 550 um. It has two
register stages in the spine and one at each end, so one stage carries the whole run. At placement it closed with
190 ps to spare (runs/mpe_place.rst), so no mid-spine register was added.

Power
-----

The static drop limit of 3% of the supply on each rail is shared between the levels, because a tile's drop adds to
the top's: 0.5% inside the tile, from its M5 pins to its cells, and 2.5% in the top, from the bumps to the tiles'
pins and to the top's own cells and SRAMs. The tile's grid has M1 rails, M2 followpins and M5 straps. The top adds M5
straps over its rows and over each SRAM, M6 straps with a pair every 10.8 um, M7 straps with a pair every 5.4 um,
and M8 and M9 straps that take the feed. The drop run applies each tile's current at the middle of its M5 pins, so
the M6 pairs are placed 2.3 um from the middle of each tile row (the two rows' middles lie 4.6 um apart in the
pairs' pitch). Over the spine's SRAMs M6 is the only west-to-east routing layer, which leaves no room for a finer
M6 pitch. The topmost M8 strap ends 0.58 um below the north edge, clear of the node-update pins on M7. The bump sites lie on the M9 straps, with each rail's bumps 50 um apart
and the two rails interleaved every 25 um. Each rail has four 2.0 um straps on M9 and four on M8 in every 50 um,
and its bumps sit where the first M9 strap crosses the first M8 strap. A first grid, with M7 pairs every 21.6 um and one M8 strap a rail, dropped 5.9% (sign-off
run S11). Scaling each layer's resistance in that run's drop analysis showed most of the drop along M7 and M8, and
less in M6, so M7 and M8 were doubled. The same analysis on run M8 regridded this way dropped 3.71% on VDD and 3.28%
on VSS, still above the top's 2.5% (sign-off run S14 on run M11). The worst points are the tiles, whose current the
drop run applies at the middle of each of their M5 pins, up to 5.4 um along a 0.12 um strap from the nearest M6
strap of the rail. Modelling each bump as a 15 um pad along its M9 strap took that only to 3.49% and 3.14%. M11's
routed database with the M7 and M8 straps doubled again and M9 given the same four straps as M8, all at 2.0 um,
dropped 2.44% on VDD and 2.49% on VSS in the sign-off command's drop check (runs/mpe_m12.rst), which is the grid
above. No layout has been routed with it yet.

The SRAMs draw 3 mW (256 x 64), 5 mW (256 x 128) and 2 mW (128 x 64), 90 mW in all. The top's drop run takes
each tile's power from the tile's own run on the workload and applies it at the tile's supply pins. These figures
are estimates, since the SRAMs have typical views only.

The bench's runs and what each covers are in doc/design_review.rst. The following are known limits of the
verification as it stands:

- Surviving mutants that no port can show: a coefficient-word enable that also fires on an earlier word of the
  broadcast (the broadcast's own order overwrites it), a bus bit inverted in every tile (four tiles a row invert it an
  even number of times), a changed round-robin pointer in the scatter crossbar (the arbitration order is free), two
  flush and intake idle terms that only change the rate, an extra feature read after a tile's last edge, the reset
  value of the geometry unit's step counter (reloaded before use), a flush that copies the closing receiver in every
  cycle rather than only at a close (the sequencer keeps that receiver unchanged while a close waits), and a start
  that does not wait for node-update reads in flight (no read can be overwritten, so only the start's latency
  changes).
- The error-case runs read only the words of atoms below the atom count, except for the zero-edge layer, which reads
  all 2,048.
- A ring access cut by a ring reset may get no answer or one; the bench accepts either.
- Forwarding with a gap in the ring traffic is tested only with contiguous trains of frames.
- The queue's DR-3 assertion is inside the RTL and checked by Verilator in every run; the bench itself does not see
  the queue.
- The four-state reset simulation (scripts/reset_x_check.sh) runs in Icarus, which takes the else branch of an
  unknown condition, so an unreset control flop can look known. It runs with no traffic and one pulse length per
  reset, and it cannot see a port that closes too early, which the bench's reset sweeps check.
