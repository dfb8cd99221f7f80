Tile to GDS, runs T5 and T6
===========================

Runs T5 and T6 took the tile from synthesis to GDS in the main flow (make gds-mpe_tile views-final-mpe_tile), at the
outline that the floorplan now sizes for the layout's growth: the scan netlist's 7,261 um2 of cells, 12% of growth
(T4 grew 10.5% after the scan netlist) and 58% utilization give a die of 169.67 x 85.86 um, against 159.84 x 81.54
before.

Run T5 routed with no violation in six iterations, then stopped on the fill cells, which came in the RVT flavour only::

    [ERROR DPL-0050] No fillers found for LVTN.

Its routed database was not written. Fill now takes every flavour, in the final stage, and the route stage writes
its database straight after detailed routing. T6 ran the same scripts up to routing, with the same results.

Clock tree
----------

The trunk rule keeps double spacing at the default width. T4's double-width trunks broke the M2 and M4 rule that
shapes be plain rectangles in 541 places, and T6 routed with none.

.. list-table:: Run T6, flop clock arrival after the tree (scripts/clock_report.tcl, placement parasitics)
   :header-rows: 1

   * - corner
     - min / mean / max (ps)
     - skew (ps)
   * - SS
     - 335 / 420 / 448
     - 58
   * - TT
     - 243 / 308 / 335
     - 49
   * - FF
     - 191 / 246 / 274
     - 52

Hold repair added 3,109 buffers (3,959 in T4) and the tree 921 buffers. Utilization rose from 53.5% placed to 57.7%.

Routing and extraction
----------------------

Global routing had no overflow. Detailed routing on M2 to M5 took 28 minutes at 8 threads, and its violations fell
17,032, 2,482, 1,946, 122, 5, 0 over six iterations. The wire is 295 mm, 545,337 vias.

.. list-table:: Run T6 slack (ps)
   :header-rows: 1

   * - stage
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - tree, after repair
     - +45.6
     - +279.3
     - +7.9
     - +5.0
   * - global route
     - +12.9
     - +239.4
     - +1.5
     - +1.5
   * - extracted
     - +36.6
     - +268.9
     - +13.3
     - -4.0

Sign-off run S1
---------------

``signoff run signoff/mpe_tile.toml`` on T6 took 15 minutes. DRC, LVS, routing, antennas, the grid, equivalence, the
RTL comparison, crossings, gate-level simulation, mutants and coverage passed. Static drop was 2.0 mV (0.29%, within
the tile's 0.5%) at 25.9 mW on the workload. Its misses::

    fail unread_input: 16 unread inputs ... edge_data[48], edge_data[49], edge_data[50], edge_data[51], edge_data[52] and 11 more
    fail slew/func/SS: 76 pins over; worst u_flush.g_word[2].g_half[1].half_word[12]_reg/SE 0.3491 ns (at most 0.32)
    fail hold/func/FF: -0.003155 ns (at least 0), u_fetch.g_word[2].word[20]_reg/QN to u_fetch.features[148]_reg/D
    fail slew/func/TT: 92.05 ps (at most 60), u_fetch.features[198]_reg/CLK; 5 of 8121 pins over

The unread inputs are the reserved bits of the edge record, now listed under [[allow]]. The scan-enable tree's slew,
the hold misses and one leaf clock net of 16 flops (driven by a BUFx12 at 92 ps) are repaired by the ECO stage on the
routed database (flow/eco.tcl), which the next run takes.

Sign-off run S2
---------------

The ECO stage (flow/eco.tcl) took T6's routed database, repaired slew, capacitance and hold on its extracted wires,
upsized one clock leaf driver and routed the tile again: 316 hold buffers, no routing violation. The full reroute
moved setup from +36.6 to -39.1 ps at SS on one endpoint, so ``signoff run`` on it (S2) failed slack, and the leaf's
slew still failed the clocks check. Two changes followed. A stage after the ECO (flow/eco_vt.tcl) mends setup misses
that the reroute leaves by threshold swaps, which keep every wire, and the ECO repairs slew and capacitance with 10%
of margin.

Runs T7 and S3
--------------

T7 is the first whole run of the tile on this machine, from an empty build folder, with the same scripts and results
as T6 up to routing (921 clock buffers, 3,109 hold buffers, 57.7% after the tree). Detailed routing took 24 minutes
and its violations fell 16,476, 2,478, 1,847, 74, 2, 2, 0.

.. list-table:: Run T7 slack (ps)
   :header-rows: 1

   * - stage
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - global route, after repair
     - +13.2
     - +232.7
     - +15.9
     - +6.1
   * - routed, extracted
     - +31.5
     - +242.0
     - +16.4
     - -0.4
   * - after the ECO and its reroute, extracted
     - +33.5
     - +244.8
     - +19.7
     - +1.0

The ECO moved 191 cells and routed the tile again with no violation. The threshold-swap stage found nothing to mend.
The final tile has 52,794 cells, 8,061 um2 of cells and 57.8% utilization.

``signoff run signoff/mpe_tile.toml --record`` on T7 (S3, 16 minutes) passed every check but one, besides the rows
of signoff/pending that no longer fail::

    OPEN  clocks       8 of 10 items passed, 836 s
            fail slew/func/TT: 90.137 ps (at most 60), u_fetch.features[68]_reg/CLK; 5 of 8121 pins over

.. list-table:: Sign-off run S3 figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (ps)
     - +33.5 / +182.6 / +251.2
   * - hold slack, SS / TT / FF (ps)
     - +19.7 / +8.5 / +1.0
   * - clock arrival at the registers, SS / TT / FF (ps)
     - 369 / 273 / 220
   * - clock skew, port skew (ps)
     - 66, 29
   * - power on the workload (mW)
     - 26.0 (clock 6.2, leakage 0.16)
   * - static drop (mV, % of 0.7 V)
     - 2.05, 0.29
   * - DRC, LVS, antennas, equivalence, crossings, gate-level simulation
     - clean

The five slow clock pins hang from one leaf net, ``clknet_leaf_12_u_fetch.current_clk``, whose sixteen flops stood
at both ends of the tile (x = 3 um and x = 155 to 165 um) with its driver at x = 113 um. The ECO had upsized the
driver to BUFx24 and cloned it once, splitting the sinks at their median, which gave the east end its own buffer but
left the five west flops 110 um from theirs. The ECO now splits a slow leaf's sinks into clusters no wider than 40 um,
at the widest gaps, and gives each cluster away from the driver a clone at its centre.

Runs T8 and S4
--------------

T8 ran the ECO stage again from T7's routed database with the cluster split. The leaf's five west flops got a clone
of their own and the clocks check passed in S4. Hold at FF, though, ended at -5.4 ps after the ECO's reroute::

    fail hold/func/FF: -0.004694 ns (at least 0), u_fetch.g_word[2].word[24]_reg/QN to u_fetch.features[152]_reg/D;
         8 of 16312 endpoints miss, by 0.0154 ns in all

The eight endpoints are flops of the split leaf. The clone was made inside the ECO, after the routed database had
been extracted, so the ECO's hold repair timed its new net without wires. Once routed, the clone's feed from the
parent net took 40 ps, and the flops' capture edge came that much later than their launching flops' (248 ps against
205 ps at FF). The threshold-swap stage now also mends hold by slower flavours where setup keeps 30 ps, but on these
paths it gained only 0.7 ps (-4.7 ps in S4), since their hold buffers were already RVT.

The split now runs in the route stage, on the global routes and before detailed routing, so that the extracted
wires include the clones and the ECO repairs hold on them. The ECO keeps the same step for any leaf that is still
slow on the extracted wires.

Runs T9 and S6
--------------

T9 split the slow leaf before global routing, where the estimate on placement wires already showed it. Global
routing then saw hold at -10.3 ps at FF on the split leaf's flops, and its repair (91 hold buffers) left +6.0 ps.
Detailed routing ended with no violation. On the extracted wires the ECO found no slow leaf, repaired hold from
-1.1 ps (175 cells moved) and routed the tile again with no violation. The threshold-swap stage had nothing to mend.

.. list-table:: Run T9 slack (ps)
   :header-rows: 1

   * - stage
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - global route, after repair
     - +12.3
     - +231.4
     - +19.0
     - +6.0
   * - routed, extracted
     - +27.5
     - +241.7
     - +18.6
     - -1.1
   * - after the ECO and its reroute, extracted
     - +29.5
     - +244.2
     - +20.5
     - +6.2

``signoff run signoff/mpe_tile.toml --record`` on T9 (S6, 13 minutes at 10 cores) passed slack and clocks for the
first time together, and every check but one::

    FAIL  electrical   7 of 13 items passed, 145 s
            fail slew/func/FF: 38 pins over; worst u_flush.g_word[2].g_half[1].half_word[61]_reg/SE 0.3354 ns (at most 0.32)
            fail slew/func/SS: 4 pins over; worst u_flush.g_word[2].g_half[1].half_word[61]_reg/SE 0.3203 ns (at most 0.32)

.. list-table:: Sign-off run S6 figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (ps)
     - +29.5 / +179.6 / +247.2
   * - hold slack, SS / TT / FF (ps)
     - +20.5 / +12.7 / +4.2
   * - clock arrival at the registers, SS / TT / FF (ps)
     - 372 / 275 / 222
   * - clock skew, port skew, worst clock-pin slew at TT
     - 68 ps, 28 ps, 46.9 ps
   * - power on the workload (mW)
     - 26.0 (clock 6.2, leakage 0.16)
   * - static drop (mV, % of 0.7 V)
     - 2.04, 0.29
   * - placed cells, cell area, utilization
     - 52,837, 8,064 um2, 57.8%
   * - wire, vias
     - 296 mm, 547,143
   * - DRC, LVS, equivalence, crossings, gate-level simulation, mutants, coverage
     - clean, 100% of lines and branches

The slow SE pins hang from one branch of the scan-enable tree in the flush unit. The project's extraction gives the
same 335.4 ps. Giving the branch's driver the SLVT flavour, tried on the routed database, took it only to 332.1 ps,
since the wire rules it. The ECO repairs slew with 10% of margin, but the reroute that follows moved this net past
the limit, so the fix is a repair of the scan-enable tree that keeps more margin, or a second ECO round; neither ran
in this session. S4 and S3, on other reroutes of the same tree, had no slew miss.

Run T10: scan-enable split in the ECO
-------------------------------------

The slow SE pins of S6 hang from a BUFx24 that repair had put ahead of 95 flops of the flush and fetch units, all
within 15 um, fed through about 1 kohm of thin wire. The project's timer gave the net's pi model as::

    Pi model C2=8.41 Rpi=1.06 C1=116.25, Ceff=14.22

Repair does not split a net whose driver is already the largest buffer. The ECO stage now finds, before its
reroute, every buffer whose SE pins see more than 250 ps and gives it a clone for every 32 of them, each at the
centre of its share. On the routed database of T9 that was three drivers (place4502, place4533, place4547), which took
seven clones. Only the ECO and the stages after it ran again.

.. list-table:: Run T10 slack (ps)
   :header-rows: 1

   * - stage
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - routed, extracted (as T9)
     - +27.5
     - +241.7
     - +18.6
     - -1.1
   * - after the ECO and its reroute, extracted
     - +33.4
     - +239.6
     - +20.7
     - +7.0

Sign-off run S7 on T10 passed every check. Its only failure was the pending row of the old slew miss, which the
sign-off command reports as a row with nothing under it::

    FAIL  electrical   13 of 14 items passed, 447 s
            fail pending/*: nothing fails under the pending row mpe_tile:electrical: remove the row

The row was removed, and sign-off run S8 on the same database is the tile's whole run.

``signoff run signoff/mpe_tile.toml --record`` on T10 (S8, 22 minutes at 6 cores, beside the top's routing)::

    SIGNOFF PASS mpe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Sign-off run S8 figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (ps)
     - +33.4 / +174.8 / +243.3
   * - hold slack, SS / TT / FF (ps)
     - +20.7 / +12.9 / +4.7
   * - clock arrival at the registers, SS / TT / FF (ps)
     - 371 / 275 / 222
   * - clock skew, port skew, worst clock-pin slew at TT
     - 67 ps, 28 ps, 47.8 ps
   * - power on the workload (mW)
     - 26.0 (clock 6.2, leakage 0.16)
   * - static drop (mV, % of 0.7 V)
     - 2.04, 0.29
   * - placed cells, cell area, utilization
     - 52,842, 8,065 um2, 57.8%
   * - wire, vias
     - 296 mm, 547,172
   * - DRC, LVS, equivalence, crossings, gate-level simulation, electrical
     - clean
   * - coverage, mutants
     - 100% of lines and branches, 93.3% of mutants killed
