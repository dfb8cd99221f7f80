Londrina-MPE interface
======================

The engine ``mpe`` is a hard macro with four interfaces: the position-broadcast bus, the edge stream from the
neighbor-list engine, the node-update port, and the register ring. All of them but the ring run on ``clk``. This
document states what is seen at the ports and in the registers, in enough detail to verify the engine from it. The
arithmetic behind the messages is in the specification (doc/specification.rst, section Arithmetic).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - compute clock, 938 ps
   * - ``rst_n``
     - in
     - async
     - compute-domain reset, active low
   * - ``bcast_in[511:0]``
     - in
     - ``clk``
     - position-broadcast bus from the west neighbor
   * - ``bcast_out[511:0]``
     - out
     - ``clk``
     - position-broadcast bus to the east neighbor
   * - ``edge_valid``
     - in
     - ``clk``
     - edge stream beat valid
   * - ``edge_data[63:0]``
     - in
     - ``clk``
     - edge stream beat
   * - ``edge_ready``
     - out
     - ``clk``
     - edge stream beat accepted when high with ``edge_valid``
   * - ``node_req_valid``
     - in
     - ``clk``
     - node-update request valid
   * - ``node_req_write``
     - in
     - ``clk``
     - 1 for a feature write, 0 for a message read
   * - ``node_req_addr[10:0]``
     - in
     - ``clk``
     - word address (see Node-update port)
   * - ``node_req_wdata[127:0]``
     - in
     - ``clk``
     - write data
   * - ``node_req_ready``
     - out
     - ``clk``
     - request accepted when high with ``node_req_valid``
   * - ``node_rsp_valid``
     - out
     - ``clk``
     - read response valid
   * - ``node_rsp_rdata[127:0]``
     - out
     - ``clk``
     - read data
   * - ``node_rsp_ready``
     - in
     - ``clk``
     - response taken when high with ``node_rsp_valid``
   * - ``ring_clk``
     - in
     -
     - register ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring-domain reset, active low
   * - ``ring_in_valid``
     - in
     - ``ring_clk``
     - ring beat valid
   * - ``ring_in_data[31:0]``
     - in
     - ``ring_clk``
     - ring beat
   * - ``ring_out_valid``
     - out
     - ``ring_clk``
     - ring beat valid
   * - ``ring_out_data[31:0]``
     - out
     - ``ring_clk``
     - ring beat
   * - ``scan_en``
     - in
     - static
     - scan shift enable
   * - ``test_mode``
     - in
     - static
     - 1 in scan test: reset synchronizers pass the pins through
   * - ``scan_in[16:0]``
     - in
     - ``clk``, ``ring_clk``
     - scan chain inputs, chain 16 in the ring domain
   * - ``scan_out[16:0]``
     - out
     - ``clk``, ``ring_clk``
     - scan chain outputs, chain 16 in the ring domain

Every valid/ready interface transfers on a rising edge of its clock at which both valid and ready are high. A source
that raises valid keeps it and its data until the transfer. Ready may fall and rise at any time.

Position-broadcast bus
----------------------

``bcast_out`` is ``bcast_in`` delayed by exactly six ``clk`` cycles: one register at the west edge, one in each of
four tiles, and one at the east edge. Bits 255:0 pass the south row of tiles and bits 511:256 the north row. The
registers have no reset and no enable, so the delay holds through either reset, as long as ``clk`` runs. The engine
never reads the bus.

Edge stream
-----------

An edge is two beats. Beat 0 is sent first.

.. list-table:: Beat 0
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - field
     - meaning
   * - 8:0
     - receiver
     - receiving atom, 0 to 511
   * - 17:9
     - sender
     - sending atom, 0 to 511
   * - 18
     - last
     - 1 on the last edge of the receiver's group
   * - 31:19
     - reserved
     - sent as 0, ignored when set
   * - 47:32
     - distance
     - unsigned, r / r_cut with 16 fraction bits
   * - 62:48
     - reserved
     - sent as 0, ignored when set
   * - 63
     - first
     - 1 on beat 0 of the first edge of a batch, else 0

.. list-table:: Beat 1
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - field
     - meaning
   * - 15:0
     - y_x
     - x component of the unit vector, signed, 15 fraction bits
   * - 31:16
     - y_y
     - y component, same format
   * - 47:32
     - y_z
     - z component, same format
   * - 62:48
     - reserved
     - sent as 0, ignored
   * - 63
     - first
     - always 0

A batch is the edges of one layer, sorted by receiver. The edges of one receiver form a group, which is contiguous
and ends with an edge whose last bit is 1.

``edge_ready`` is low while no layer runs, while the layer is being set up, once the programmed edge count has been
accepted, and while the compute domain is in reset. After a layer start (see Layer operation) the engine accepts beats
and discards them until it accepts a beat whose first bit is 1. That beat is beat 0 of the batch's first edge. From
then on beats alternate between beat 0 and beat 1, bit 63 is not read, and every edge counts toward the programmed
edge count. Discarded beats do not count. With an edge count of 0 no beat is accepted.

``edge_ready`` comes from registers alone, and while it is high the engine computes its next value as if a beat
arrives. In a cycle with ``edge_ready`` high and no beat offered, it can therefore fall for one cycle when that beat
would have been the last of the edge count, or would have filled the intake's four-entry buffer; it rises again in
the cycle after. A source that holds ``edge_valid`` high never sees such a gap.

An accepted edge is dropped, and adds nothing to any message, when one of these holds:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - condition
     - error bit
     - effect on the open group
   * - receiver or sender is not below the atom count
     - ``err_range``
     - none
   * - a group is open and the receiver differs from the open group's
     - ``err_order``
     - none
   * - no group is open and the receiver is not above the receiver of the last group closed in this layer
     - ``err_order``
     - none

Each condition that holds sets its bit, so an edge can set both. A dropped edge whose last bit is 1 closes the open
group, and has no effect when no group is open.

An edge that is not dropped opens a group when none is open, and adds its contributions to the open group. The group
closes on an edge whose last bit is 1, dropped or not. When a group closes, its receiver's message is rounded and
written to the message banks, replacing the zeros written at layer start. A receiver with no kept edge keeps a zero
message.

The queues hold 128 edges each. Groups of any size up to 511 edges are processed correctly. The rate depends on the
group sizes, and the specification (Throughput) gives it for the workload and for other batches.

Node-update port
----------------

The node-update port writes sender features and reads messages. Writes go to the feature banks and reads come from
the message banks, so the two never share a word.

.. list-table:: Write address (``node_req_write`` = 1)
   :header-rows: 1
   :widths: 16 84

   * - bits
     - meaning
   * - 10
     - must be 0; a write with bit 10 set is accepted and has no effect
   * - 9:1
     - atom
   * - 0
     - half: 0 writes feature words 0 and 1, 1 writes words 2 and 3

In a write, ``node_req_wdata[63:0]`` is feature word 2h and ``node_req_wdata[127:64]`` feature word 2h+1, where h is
the half. The feature words of an atom are:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - word
     - content, byte c (bits 8c+7:8c) for channel c = 0 to 7, INT8
   * - 0
     - scalar feature s[c]
   * - 1
     - vector feature v[c], x component
   * - 2
     - vector feature v[c], y component
   * - 3
     - vector feature v[c], z component

.. list-table:: Read address (``node_req_write`` = 0)
   :header-rows: 1
   :widths: 16 84

   * - bits
     - meaning
   * - 10:2
     - atom
   * - 1:0
     - message word j

.. list-table:: Message words, INT16 at bits 16c+15:16c for channel c = 0 to 7
   :header-rows: 1
   :widths: 12 88

   * - word
     - content
   * - 0
     - scalar message m0[c]
   * - 1
     - vector message m1[c], x component
   * - 2
     - vector message m1[c], y component
   * - 3
     - vector message m1[c], z component

Every read gets exactly one response, in request order, on ``node_rsp_*``, unless a compute reset intervenes (see
Resets). Writes get no response. The response data is held until ``node_rsp_ready``. The latency is not fixed, and
requests may be sent back to back; the port lowers ``node_req_ready`` when its response buffer would overflow. A
response is valid four cycles after its request is accepted at the earliest, and with ``node_rsp_ready`` held high the
port accepts a read in every cycle.

``node_req_ready`` is low while a layer runs (``busy`` = 1), from the cycle in which the layer start takes effect
until ``busy`` falls, and while the compute domain is in reset. A request accepted before the start takes effect is
completed against the memories as they were before the start. In particular a read accepted before the start returns
the previous layer's message, even when its response is delivered during the layer. Requests to the same address are
completed in order, and the last write to a feature word wins.

Register ring
-------------

The ring is a chain of nodes, one in each engine, that carries 32-bit beats on ``ring_clk``. It has no backpressure.
The ring master has at most one access outstanding on the whole ring, and sends the next request only after the
answer to the previous one has returned. Every request that the node receives completely while the ring domain is out
of reset gets exactly one answer, with data or with an error.

A frame is two beats, each marked by ``ring_in_valid``. They are sent on consecutive ``ring_clk`` cycles, though the
node pairs beats by counting them and so tolerates a gap. The count starts at the ring reset, so the first beat after
a ring reset starts a frame. After ``ring_rst_n`` rises, the node takes beats from the fifth rising edge of
``ring_clk`` on, and ignores a beat at an earlier edge. A request that arrives while the node still works on an
earlier one breaks the one-outstanding rule, and is dropped without an answer.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - field
     - meaning
   * - 31
     - response
     - 0 in a request, 1 in an answer
   * - 30
     - write / error
     - in a request, 1 for a write; in an answer, 1 for an error
   * - 29:24
     - hops
     - in a request, the number of nodes to pass before the addressed one, and 0 in an answer
   * - 23:12
     - reserved
     - sent as 0; an answer carries 0
   * - 11:0
     - address
     - register word address; an answer carries the request's address

The second beat carries the write data of a write request, and the read data of an answer (0 in the answer to a
write or in an error answer). A read request's second beat is ignored.

A node forwards every answer frame unchanged, and every request frame whose hops field is not 0 with the field
decreased by one, one ``ring_clk`` cycle later. A request with hops equal to 0 is taken by the node and not forwarded.
The node sends its answer when the access has completed and its output is free. Forwarded beats take the output first,
so an answer waits for a gap; under the one-outstanding rule no such wait occurs.

Registers
~~~~~~~~~

Addresses are word addresses. Access to an address not in the table gets an error answer and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 10 52

   * - address
     - name
     - access
     - domain
     - content
   * - 0x000
     - ``IDENT``
     - R
     - ring
     - 0x4D50_4531
   * - 0x001
     - ``RING_STATUS``
     - R/W1C
     - ring
     - bit 0 ``compute_reset``: set by a compute reset and held set until compute registers answer again (see
       Resets), then cleared by a write with bit 0 set
   * - 0x010
     - ``CONTROL``
     - R/W
     - compute
     - write: bit 0 start, bit 1 abort, bit 4 layer taken by a start (0 for layer 1, 1 for layer 2); read: bit 4 is
       the layer of the last start, other bits 0
   * - 0x011
     - ``STATUS``
     - R
     - compute
     - bit 0 ``busy``, bit 1 ``done``, bit 8 ``err_count``, bit 9 ``err_abort``, bit 10 ``err_order``, bit 11
       ``err_range``
   * - 0x012
     - ``ATOM_COUNT``
     - R/W
     - compute
     - bits 9:0, atoms in the batch; IDs at or above it are out of range
   * - 0x013
     - ``EDGE_COUNT``
     - R/W
     - compute
     - bits 19:0, edges in the batch
   * - 0x014
     - ``LAYER1_SHIFT``
     - R/W
     - compute
     - bits 4:0 weight shift, bits 12:8 message shift, for layer 1
   * - 0x015
     - ``LAYER2_SHIFT``
     - R/W
     - compute
     - the same for layer 2
   * - 0x016
     - ``EDGES_ACCEPTED``
     - R
     - compute
     - bits 19:0, edges accepted in the current or last layer
   * - 0x100 to 0x1FF
     - ``COEFF``
     - R/W
     - compute
     - coefficient memory, word (address - 0x100) / 2, bits 31:0 at even and bits 63:32 at odd addresses

A write to a read-only register has no effect and gets a normal answer. Unwritten bits of a register read as 0, and
bits outside the listed fields are ignored by a write and read as 0. Compute registers reset to 0 on a compute reset.
``IDENT`` and ``RING_STATUS`` are in the ring domain and answer whatever the state of the compute domain.

A write to an even ``COEFF`` address holds its data in a staging register, which is a compute register. A write to an
odd address writes the 64-bit word made of its data and the staging register to the memory. A read of either half
reads the memory word. The coefficient memory holds 128 words. The engine uses words 0 to 63: layer L (0 for layer 1,
1 for layer 2), path p and channel c are at word 32L + 8p + c, with term k (0 to 5) in byte k and bytes 6 and 7
unused. Paths are numbered 0 for 0x0 to 0, 1 for 1x1 to 0, 2 for 0x1 to 1 and 3 for 1x0 to 1.

Layer operation
---------------

Software writes the features through the node-update port, loads the coefficients once, and programs ``ATOM_COUNT``,
``EDGE_COUNT`` and the layer's shift register. A write of ``CONTROL`` with bit 0 set starts the layer given by bit 4.
The engine then

1. takes the atom count, edge count and the layer's two shifts, which later writes do not change,
2. clears ``done`` and every error bit, sets ``busy`` and lowers ``node_req_ready``,
3. writes zero to every message word (256 cycles) while it sends the layer's 32 coefficient words to every tile,
4. raises ``edge_ready`` and accepts the batch as described under Edge stream,
5. after the last edge and the writes of every message, clears ``busy``.

``done`` is set when ``busy`` falls after a batch whose edge count was reached on an edge with the last bit set and no
abort. A layer with an edge count of 0 sets ``done`` without an error once the message words are cleared. Only a start
or a compute reset clears ``done``. Bit 4 of ``CONTROL`` is stored only by a write that starts a layer.

.. list-table:: Ends of a layer
   :header-rows: 1
   :widths: 40 18 42

   * - case
     - status
     - what happens
   * - count reached on an edge with last = 1
     - ``done``
     - normal end
   * - count reached on an edge with last = 0
     - ``err_count``
     - the open group is closed at that edge and its message written; the rest of that group is not accepted
   * - abort before the count is reached
     - ``err_abort``
     - the open group is closed and its message written; no further beat is accepted
   * - abort while the message words are cleared, with an edge count above 0
     - ``err_abort``
     - the clear and the coefficient broadcast finish, then the layer ends with no beat accepted
   * - abort while the engine waits for the first-marked beat
     - ``err_abort``
     - no group is open; the layer ends
   * - abort after beat 0 of an edge and before its beat 1
     - ``err_abort``
     - the half edge is discarded and not counted; the open group is closed
   * - abort once the count is reached, or in a layer with an edge count of 0
     - as for the count
     - no effect, since the layer is already ending
   * - an edge dropped for range or order
     - ``err_range``, ``err_order``
     - the layer goes on; ``done`` is still set at a normal end

``EDGES_ACCEPTED`` counts every accepted edge, dropped or not, and no discarded beat. Beats that the engine did not
accept stay with the source. A layer with an edge count of 0 accepts nothing, so a first-marked beat that the source
offers then waits for the next layer. Otherwise the next layer discards the leftover beats while it waits for a beat
with the first bit set, so leftovers of a failed batch never enter a later layer.

Register accesses during a layer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - access while ``busy`` = 1
     - outcome
   * - write of ``ATOM_COUNT``, ``EDGE_COUNT`` or a shift register
     - stored; takes effect at the next start
   * - start
     - error answer, no effect
   * - start and abort in one write
     - error answer, no effect, so the layer goes on
   * - abort
     - normal answer; ends the layer as in the table above
   * - any ``COEFF`` access
     - error answer, no effect, since the broadcast and the tiles own the memory
   * - read of any other register
     - normal answer
   * - abort while ``busy`` = 0
     - normal answer, no effect
   * - start and abort in one write while ``busy`` = 0
     - the start takes effect and the abort is ignored

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and are synchronized to their clocks on assertion and on
release. A domain's ports close at the first edge of its clock at which the synchronized reset is seen, three to four
clock cycles after the pin falls, and its logic is reset from the next edge. After the pin rises, the ports open at
the fifth rising edge of the domain's clock, counting the first edge after the pin as the first. ``node_req_ready``
rises at that edge when no layer runs, so the first transfer on a compute port completes at the sixth edge.
``ring_out_valid`` can rise at the fifth edge of ``ring_clk``, the first at which the ring node takes a beat (see
Register ring). A pin that rises within a setup time of an edge can take effect one edge later. A reset pulse must
last at least four cycles of its own clock. In ``test_mode`` the pins reach the logic directly.

While a domain is in reset, its ports accept and present nothing: ``edge_ready``, ``node_req_ready`` and
``node_rsp_valid`` are low during a compute reset, and ``ring_out_valid`` is low during a ring reset. No transfer
completes at an edge at which the synchronized reset is active.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - event
     - effect
   * - compute reset alone
     - Clears the tiles, the feeder, the queues, the crossbars, the node-update port and every compute register, so
       ``busy`` and ``done`` read 0. A running layer is lost. The memories keep their contents. Sets ``compute_reset``
       in ``RING_STATUS``. A ring access that had not reached the compute registers before the reset gets an error answer,
       and a start that had not yet taken effect never does. A read that was done just before the reset may still
       be answered normally, with the value read before the reset. A ``COEFF`` write that gets an error answer
       leaves the word either as it was or as written, never a mix. A read on the node-update port whose response
       has not been taken when the ports close gets none. Counting the rising edges of ``clk`` after ``rst_n``
       rises, a ring access to a compute register whose second beat arrives up to the second ``ring_clk`` edge after
       the 36th ``clk`` edge gets an error answer, and one whose second beat arrives from the third ``ring_clk`` edge
       after it on is answered normally.
   * - ring reset alone
     - Clears the ring node and ``RING_STATUS``. A running layer completes and sets ``done`` or its error bits, since
       the compute domain holds its own copy of the configuration. A frame in progress is lost and gets no answer.
       Accesses to compute registers just after the ring domain leaves reset wait about three ``ring_clk`` cycles for
       the compute half to leave reset, and are then answered normally.
   * - both
     - Both of the above. When the two resets overlap, as at power-up, ``compute_reset`` reads 1 after both have
       ended. When ``ring_rst_n`` falls less than 36 ``clk`` and three ``ring_clk`` cycles after ``rst_n`` rises,
       ``compute_reset`` may read either value.

A reset of either domain also resets both halves of the crossing between the ring and the compute domain, and holds
them in reset until the other domain has seen the reset. A short reset of one domain is therefore never missed by the
other, and a request that was pending at the reset never executes after it.

The position-broadcast registers are never reset.
