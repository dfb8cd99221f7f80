Top run M10
===========

Run M10 builds the top from synthesis on the RTL of commit 3e39df4, with the flow of commit fed87be up to detailed
routing and that of commit edcd643 for its ECO. Run M9 was left
at its ECO, whose global route of the whole die had not ended after two hours. Both of M9's misses pointed the same
way: the node port's read ran the length of the spine in one cycle, and the router's detours round the inner macro
columns cost time and wire.

Node port
---------

M9's worst extracted path ran from the node port's one-hot select out to the AND-OR gates near the far message banks
and back to ``node_rsp_rdata`` (-357.3 ps at SS). Each column of the spine now registers the AND-OR of its two message
banks next to their pins, and the port's OR of the four column words reaches the response slots one cycle later. The
response buffer takes five reads, so a burst is still taken one read a cycle, and a response comes four cycles after
its request at the earliest (doc/interface.rst). The bench checks both: every read against the four-cycle floor, and
bursts from an idle port in three tests for one read a cycle and exactly four cycles to the first response. Each check
fails on a wrong expected value, and the latency checks fail on the node port of commit e41bad3, which answers in
three cycles. Bench, coverage and mutants pass, with the same three survivors as before.
Synthesis gives 32,633 cells, 1,237 more than M9, of which 512 are the column registers.

Global routing
--------------

The first pass of M9's global route, without rip-up, leaves 95,850 gcell overflows, 74,332 of them on M4 and 14,780 on
M2, nearly all west to east and between x = 200 and 300 um and x = 450 and 550 um, which are the two inner macro
columns. Over the SRAMs only M6 runs west to east, and the router resolved the rest in 27 rounds of rip-up, partly
by detours north and south over the tiles on M7 (9.4% of M7's tracks used at the end, against 1.2% after the first
pass). The adjustments that derate each layer's tracks for the detailed router (0.2 on M4, 0.1 on M6 and M7) made
that capacity scarcer than it is. With 0.05 on M4 and none on M6 and M7, M9's placement routes without overflow:

.. list-table:: Global route of M9's placement (commit 3e39df4's adjustments against M9's)
   :header-rows: 1

   * - adjustments
     - rounds of rip-up
     - time
     - overflow
     - wire (um)
     - M7 used
     - setup WNS at SS
   * - M2 0.5, M3 0.3, M4 0.2, M5 0.2, M6 0.1, M7 0.1
     - 27
     - 4,095 s (8 threads)
     - 0
     - 2,514,897
     - 9.39%
     - -577.1 ps
   * - M2 0.4, M3 0.2, M4 0.05, M5 0.1, M6 0, M7 0
     - 10
     - 487 s (1 thread)
     - 0
     - 2,129,112
     - 2.61%
     - -195.7 ps

Repair on the lighter route's wires, with placement estimates for the nets that it makes, took M9's database from
-195.7 to -58.6 ps in under three minutes (repair_design 24 s, repair_timing 145 s). The route stage now does this on
the top's die and then routes the whole die again, since repair within the global routes ran for over 20 minutes a
net in run M6. Detailed routing starts only from no overflow and -150 ps.

Run M10
-------

.. list-table:: Run M10 by stage (ps; setup at SS)
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - note
   * - synthesis
     -
     -
     -
     - 32,633 cells, tiles left out
   * - tree, after repair
     - -15.9
     - -40
     - -97.3 SS, -60.3 FF
     - 3,028 hold buffers; hold repair stopped short at ``u_feeder.in_data[63]`` (RSZ-0064)
   * - first global route
     - -141.0
     - -9,751
     - -63.4 SS, -61.0 FF
     - no overflow, 651 s (M9: -577.1 ps, 4,095 s)
   * - repair on its wires
     - +0.7
     - 0
     - -63.9 SS
     - 1,154 buffers on 929 nets, 108 cells resized, 6 hold buffers; placement estimates for new nets
   * - second global route
     - -103.5
     - -2,464
     - -79.8 SS, -56.0 FF
     - no overflow, 426 s
   * - detailed route
     -
     -
     -
     - no violation, 6,912 s (M9: 3,178 s)

The lighter adjustments moved the time from global to detailed routing. The detailed router's first pass left 29,912
violations and its second 5,043, against 11 after M9's fifth, and the stage took 8,383 s in all, against M9's 7,273 s
without any repair. The repair on the first route's wires held up: the second route timed 38 ps better than the
first, though 104 ps short of the repair's own estimate, which had no wires for the nets that it made.

The register tree's arrivals spread over 212.4 ps at SS (M9: 228.0 ps). The edge-stream input registers sit 62 ps
(FF) after the mean arrival that the port budgets take, so their hold from the pins binds, and hold repair stopped
short on ``u_feeder.in_data[63]``, whose port buffer also feeds a second register. Each endpoint that hold repair
leaves short now gets hold buffers of its own in the ECO while its setup keeps 100 ps. On the tree database, with
placement estimates, that took hold from -71.0 to -25.6 ps at SS with setup unchanged; the rest have no setup room.

ECO
---

The ECO now reroutes the changed nets within the standing global routes and detail-routes only those nets on the
top's die. On M10's extracted wires its repair found 976 slew misses and put 885 buffers on 960 nets. Setup repair
then started from -227.6 ps (SS, ``g_message[4].u_sram.u_macro/wd_in[53]``) and ended at +0.5 ps, but the repair's
new nets were timed without wires (EST-0027), so that figure is optimistic. Placement estimates for them stopped the
setup repair with GRT-0703 inside the incremental routes (commit ba335ac), and commit edcd643 took them out again.
Hold repair met 539 endpoints short and left -113.4 ps at ``u_feeder.in_data[63]`` with one buffer (RSZ-0064), which
the hold patch of commit 409a890 then works on.

The incremental global route ended within minutes. The detailed route of the changed nets read guides for all 60,015
nets and left 32,428 violations after its first pass of 23 minutes, about as many as the route stage's whole route, so
one ECO round on the top costs a detailed route of the whole die, about two hours. The session ended during that
route, before the ECO wrote its database, so M10 has no final database, sign-off run or flat timing, and the ECO runs
again from its start.

The scan shift simulation passes on M10's scan netlist: 17 chains (16 of 4,602 to 4,604 flops through the tiles and
the ring chain of 145), 512 bits through each with no mismatch. It was run by its script outside the stage runner,
since the ECO held the top's stage lock, so its stage stamp is not written.

CI
--

``.ci/run`` on a fresh clone of commit 3b92e5c, with an empty HOME, passed all 11 steps.

Next: run the ECO again and take M10 through final, GDS and views, then ``signoff run signoff/mpe.toml --record``,
flat timing, check-targets and check-floorplan-final. One ECO round costs two hours of detailed routing, so the route
stage should leave as little as possible to it: a hold repair at global route that reaches the input registers, and a
look at the detailed router's time against the adjustments (M9's stage took 53 minutes at the heavier ones).

M10 ends here. The next session's machine had none of its stage results, and run M11 rebuilt both levels from an
empty build folder with the ECO's whole-die route taken out of the top's flow (runs/mpe_m11.rst).
