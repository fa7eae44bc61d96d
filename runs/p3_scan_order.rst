P3: scan chains kept by clock branch
====================================

Run: ``make -f flow/flow.mk grt ORFS_WORK=build/orfs_p3`` on 8 threads, a
clean make from synthesis, ``PREFETCH_DEPTH`` 8, on the RTL of
``315814c`` and the flow of the commit that added the clock-branch scan
order (``scripts/scan_stitch.tcl``) and the global-route layer adjustments
(``flow/grt_layers.tcl``). It tests the two fixes that P2's record
proposed.

Result after the clock tree
---------------------------

Figures from ``make -f flow/flow.mk report-cts`` on ``4_1_cts.odb``, which
sources the SDC again after the tree. The stock ``4_cts_final.rpt`` shows
-208.9 ps on ``lane_data[19]``, because it is written before the hook
sources the SDC with the tree's mean arrival.

=======================================  ============  ============
Figure                                    P2            P3
=======================================  ============  ============
cells after the tree                      57,286        50,325
hold buffers                              9,855         3,191
clock buffers                             1,605         1,524
cell area (um2)                           8,599         8,071
worst setup slack at SS                   +10.0 ps      +21.3 ps
worst hold slack at FF                    +12.4 ps      +14.9 ps
slot allocator, worst setup slack         +99.8 ps      +83.0 ps
port registers against the mean arrival   25.6 ps       11.0 ps
SLVT share                                5.6%          6.6%
=======================================  ============  ============

The 16 chains keep their lengths (728 or 729 flops on ``core_clk``, 120 on
``ring_clk``), ``scripts/check_floorplan.py`` passes on the placement, and
``scripts/scan_shift.py`` passes every chain of the placed netlist.

Before the tree the worst setup path was -112 ps at detailed placement,
from ``u_slot_allocator.decision_entry[1]`` through the prefetch FIFO's
read decode (an OR3x4 and two buffers driving 40 and 60 loads) to
``u_framer.fetch_data[22]``. The repair after the tree closed it, but it is
the block's most placement-sensitive path: P1 had it at +45 ps and P2 at
+7 ps. A one-hot entry select registered per stream in the decision stage
would take the decode and most of the fanout out of it without changing
the latency.

The worst clock-pin slew was 64.2 ps at the slow corner; the limit of 60 ps
applies at the typical corner, which was not measured here.

Depth
-----

With the hold buffers back near the plan, the block has 50,325 cells after
the tree at ``PREFETCH_DEPTH`` 8. One step of depth moves it by about
1,100 cells, so 8 stays the depth nearest the planned 50,000.

Result at global route
----------------------

P3 stopped after global routing, where the layer adjustments of
``flow/grt_layers.tcl`` were first used in the flow. The make took 42.5
minutes from synthesis.

=====  ================  ================
Layer  Demand, P2        Demand, P3
=====  ================  ================
M2     181,406           117,567
M3     233,506           176,418
M4     128,610           167,201
M5     50,285            97,223
M6     83,154            103,075
M7     1,087             8,056
=====  ================  ================

Overflow is 0 on every layer. The repair at global route found 48 setup
and 332 hold endpoints and left a worst setup slack of +20.8 ps (TNS 0)
and a worst hold slack of +9.4 ps, with one more hold buffer. Detailed
routing was not started in this session.
