Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. Each fault
below was shown with a failing case. The fix is in the specification (doc/specification.rst and doc/interface.rst),
and the last column names the test or run that covers it. Bench runs are named by their plusargs (designs/mpe.json).
A row whose test has not yet run says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Path 1x1 to 0 formed the dot product of v and Y first. With v = (127, -128, 127) and Y on one axis at 32767 it
       needs 25 bits, which a 16 x 16 multiplier cannot take without an extra rounding.
     - serious
     - The path is formed as (w11 v_i) Y_i, exactly. 304 multiplications an edge, 19 a lane at 16 lanes, no data
       between lanes. The order of the saturating adds is fixed (specification, Accumulation).
     - run ``test=fullscale`` (full-scale v aligned with Y, w11 = -128); run ``test=workload`` for the rate.
   * - DR-2
     - A receiver with more edges than a queue holds (128) stalls the in-order stream on one tile; 200-edge
       receivers give about 0.15 edges a cycle.
     - serious
     - None within the fixed queue size and whole-receiver processing. The specification states the 128-edge bound
       and the rate beyond it, and the workload's degree distribution stays within the bound.
     - runs ``test=workload``, ``test=groups128`` (rate at 128 edges) and ``test=long511`` (one 511-edge receiver).
       Still open: 128-edge groups run at 379 edges per 1000 cycles, since a queue of 128 edges cannot hold a
       second such group behind the one its tile works on.
   * - DR-3
     - The single-port queue SRAM serves the feeder's writes and the tile's reads. If writes win, a tile waits out a
       whole group.
     - minor
     - Tile reads win the port; the intake is 17 beats in 19 cycles while the tile reads, and the tile keeps one
       edge buffered.
     - run ``test=groups64`` with ``edge_valid`` held high; an assertion in ``mpe_edge_queue`` that a tile read is
       never refused twice in a row.
   * - DR-4
     - The plan's "fakeram7_128x64 has no model" read as the Liberty view, which the kit ships.
     - wording
     - The kit's LEF and Liberty are used; the project writes the simulation model of all three macros (the kit's
       fakeram models OR a write into the old word).
     - sign-off check ``macros`` (LEF, Liberty and model pins agree): passes for the three SRAMs in sign-off run S9.
       It fails for the tile's LEF, which differs from the placed tile's LEF that the top was made with.
   * - DR-5
     - A reset on one side of the ring crossing, in mid-access, leaves a request raised that executes after the
       release, or leaves request and acknowledge one access apart.
     - serious
     - Both halves of every crossing are reset together and held until the other side has seen the reset.
       Requests cross as levels qualified by both domains' out-of-reset state. Every access gets one answer.
     - runs ``test=compute_reset_sweep`` and ``test=ring_reset_sweep`` (``rst_n`` swept over clk offsets 0 to 12
       after a start and a coefficient write;
       ``ring_rst_n`` swept over a status read and after a layer ends).
   * - DR-6
     - After a compute reset alone in mid-layer the status reads idle, and a polling host takes the layer as done.
     - serious
     - ``done`` is set only by a normal end and cleared by a start or a reset; ``compute_reset`` in
       ``RING_STATUS`` is sticky until a ring write clears it.
     - run ``test=layer_reset`` (16-cycle compute reset mid-layer while polling, restarted layer bit-exact).
   * - DR-7
     - With an asynchronously asserted reset and registered ready outputs, ``edge_ready`` is still 1 at the first
       reset edge, so the source retires a beat that the feeder drops. The tile entered reset one edge after the top.
     - serious
     - Resets are synchronized on assertion and release, ready and valid outputs are gated by the registered reset,
       and top and tiles register the synchronized reset to the same depth.
     - run ``test=layer_reset`` (each reset alone with valid held high, no transfer at a reset edge, an access in the
       first cycle after release).
   * - DR-8
     - The programmed edge count alone ended a layer. A count reached inside a group left partial sums and shifted
       later layers; a short stream left the engine busy.
     - minor
     - A layer ends normally only at the count on an edge with the last bit. A count inside a group closes the group
       and sets ``err_count``; an abort ends a short stream with ``err_abort``; tiles clear receiver state at start.
     - run ``test=errors`` (cases count_minus1, count_plus5, mid_group, each followed by a clean layer); run
       ``test=after_errors`` (the workload's rate after case count_minus1, which shows a queue count left wrong).
   * - DR-9
     - A compute reset cleared the position-bus registers and broke the bus of the engines east of this one.
     - minor
     - The bus registers have no reset; ``bcast_out`` is ``bcast_in`` six cycles later while ``clk`` runs.
     - every bench run checks the bus; run ``test=layer_reset`` resets in mid-traffic.
   * - DR-10
     - The tile was estimated at 4,050 um2, below the flops that the plan itself lists; 118 x 59 um would be at 77 to
       88% utilization.
     - serious
     - The tile is sized bottom-up and its outline is set from the synthesized area at 58%. The block grows to about
       606 x 242 um.
     - first synthesis and placement of ``mpe_tile`` (runs/); the project's utilization script.
   * - DR-11
     - The locked cell ceilings are twice the estimates, and the size check allows 1.5 times that.
     - minor
     - None: synthesis settings alone move the count by half. The first synthesis count of each level is reported
       against 27,000 and 18,000.
     - first synthesis of each level (runs/).
   * - DR-12
     - The plan says lanes beyond 16 shorten the schedule. The scalar lane of a channel needs both its weights and
       seven products, 19 multiplications, unless weights pass between lanes, so no value of ``LANES`` up to 20
       goes below 19 cycles.
     - minor
     - ``LANES`` stays 16. Values 17 to 20 elaborate and give the same results, with the extra lanes idle.
     - lint of ``mpe_tile`` at ``LANES`` 16 to 20 (CI).
   * - DR-13
     - Products with Y (15 fraction bits) and without it were added into one accumulator at different scales: with
       weights 100, s = 100, v = (100, 0, 0) and Y = (32767, 0, 0), path 0x0 to 0 adds 10,000 and path 1x1 to 0 adds
       327,670,000 for the same value, so a message shift cannot keep both.
     - serious
     - Products without Y are shifted left by 15 before accumulation. Every term is exact and within 2^29.
     - model unit tests; run ``test=fullscale``; run ``test=workload``.
   * - DR-14
     - A compute reset of four cycles can fall between two ``ring_clk`` edges and be missed by the ring domain; a
       longer one lets the compute half leave reset first and execute a pending start.
     - serious
     - The compute domain latches its reset and holds the crossing's compute half, and the reset level sent to the
       ring domain, until the ring half's reset has come back through a synchronizer. The ring side does the same.
     - runs ``test=layer_reset`` (4-cycle pulses), ``test=compute_reset_sweep`` and ``test=ring_reset_sweep``.
   * - DR-15
     - After a compute reset or an abort between the two beats of an edge, the source still holds beat 1, and the
       next layer takes it as beat 0; every later record is split in the wrong place.
     - serious
     - Bit 63 marks beat 0 of a batch's first edge. After each start the feeder discards beats until it sees the
       mark, so leftover beats of an old batch never enter a layer.
     - run ``test=errors`` (case bad_ids with leading junk beats, and every case's leftover beats).
   * - DR-16
     - A layer with no edges never finishes, since no edge with the last bit arrives.
     - minor
     - An edge count of 0 keeps ``edge_ready`` low and sets ``done`` without error once the message banks are
       clear.
     - run ``test=errors`` (case zero_edges).
   * - DR-17
     - The ring has no backpressure and no bound on outstanding accesses, so a burst of writes overruns any node.
     - minor
     - The interface states that the ring master has one access outstanding on the whole ring.
     - every ring access of the bench waits for its answer; run ``test=stalls`` checks forwarding.
   * - DR-18
     - The top's IR-drop run had no load for the eight tiles, which hold most of the cells.
     - serious
     - The top's static drop run applies each tile's power from its own run on the workload (the sign-off default
       for a hardened block), applied at the middle of each of its M5 pins.
     - top sign-off run ``ir`` with the tiles' loads: 5.35% on VDD and 5.48% on VSS at the spine's SRAMs (sign-off
       run S9), 5.90% and 5.58% (S11), against 2.5%; with M7 and M8 doubled, 3.71% and 3.28% on M8's layout
       (runs/mpe_m9.rst); 3.71% on VDD and 3.29% on VSS at the tiles in sign-off run S14, on run M11, which has
       that grid; VSS 2.52% in S24 (M15); VDD 2.46% and VSS 2.35% in S30 (M17), with the M6 pairs 2.3 um from
       each tile row's middle; 2.35% on each rail in S32 (M18, release run R14), within the limit. The tile's own drop is 0.26% on VDD and 0.37% on VSS in S31 (T16).
   * - DR-19
     - Found by the bench: with one-edge groups the engine retires 283 edges per 1000 cycles. The flush writes a
       group's four words one after another through the scatter crossbar, about 27 cycles a group, more than the 19
       of an edge.
     - minor
     - None yet; the workload (degrees 8 to 24) meets the goal at 410.7. A flush that overlaps its words, or a
       scatter port that takes a word a cycle, is the fix to try.
     - run ``test=long511`` (case singles), figure ``rate1_edges_per_kcycle``.
