R4: scan chain ends at the mean arrival
=======================================

Run: ``make signoff`` from a clean checkout of ``e9e1a5f`` on 8 threads,
the frozen RTL of ``45dddae`` with R2's flow and one change. After the
clock tree, ``flow/scan_ends.tcl`` exchanges each scan chain's first and
last flop for the two flops of the same chain whose clock arrives nearest
the mean at SS and FF. Stitching is as in R2, so placement and the tree
are R2's (50,655 cells after the tree against 50,659).

The checkout includes the longer ``noslot`` run and the mutant proofs.

Before routing
--------------

Figures after the tree are from ``make -f flow/flow.mk report-cts``. ::

    [INFO FLW-0963] Chain 0 ends on gen_stream\[0\].u_prefetch.gen_entry\[3\].entry_data\[68\]$_DFF_P_ (0.1 ps)
      and gen_stream\[0\].u_prefetch.gen_entry\[3\].entry_data\[116\]$_DFF_P_ (0.1 ps) from the mean, both corners summed.
    core_clk arrival at slow: 10955 registers, mean 424.5 ps, range 368.8 to 477.0 ps;
      379 port registers, worst -21.1 ps (u_ingress.fifo_head[42]$_SDFFE_PN0P_);
      30 scan chain ends, worst -2.8 ps (u_slot_allocator.decision_half$_SDFFE_PN0P_)

========================================  ================  ================
Figure                                    R3                R4
========================================  ================  ================
cells after the tree                      50,065            50,655
clock buffers, hold buffers               1,366, 3,552      1,292, 4,153
worst setup slack at SS, after the tree   +21.1 ps          +7.5 ps
worst hold slack at FF, after the tree    +9.0 ps           +13.2 ps
worst clock-pin slew at SS                52.8 ps           48.6 ps
port registers against the mean, SS       -16.5 ps          -21.1 ps
scan chain ends against the mean, SS      -54.7 ps          -2.8 ps
overflow at global route                  0                 0
wire length at global route               451,853 um        459,539 um
setup and hold at global route            +24.1, +10.3 ps   +25.8, +13.1 ps
========================================  ================  ================

Detailed routing
----------------

The router converged in 2 h 26 min (peak 21.4 GB)::

    [INFO DRT-0199]   Number of violations = 16098.    (pass 0)
    [INFO DRT-0199]   Number of violations = 1745.     (pass 1)
    [INFO DRT-0199]   Number of violations = 925.      (pass 2)
    [INFO DRT-0199]   Number of violations = 26.       (pass 3)
    [INFO DRT-0199]   Number of violations = 0.        (pass 6)
    Total wire length = 361803 um.

The first two passes shared the machine with R3's router and took about
50 and 45 minutes.

Sign-off
--------

``signoff run signoff/mst.toml -j 8`` on the routed block, both modes at
SS, TT and FF with extracted parasitics, took 25 minutes::

    SIGNOFF FAIL mst (not signed off): 24 passed; failed: ir, slack;
      open: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
    fail hold/func/FF -0.000922 ns (at least 0), u_ingress.video_write_valid[2]$_SDFF_PN0_/QN
      to gen_stream[2].u_stream.video_write_enable$_SDFF_PN0_/D; 1 of 23181 endpoints miss
    fail slew/func/FF 31 pins over; worst _60035_/A 0.3439 ns (at most 0.32)
    fail slew/func/TT 62.927 ps (at most 60), gen_stream[2].u_stream.video_write_word[18]$_DFF_P_/CLK; 13 of 11075 pins over
    pass drop/VDD 2.1677 % (at most 3), 15.2 mV at sram_clock_buffer_1 (23.004, 109.89)
    pass drop/VSS 2.6724 % (at most 3), 18.7 mV at sram_clock_buffer_1 (23.004, 109.62)
    fail pending/* nothing fails under the pending row mst:ir: remove the row
    pass port_skew/func/SS/core_clk 0.019075 ns (at most 0.05), u_ingress.fifo_head[42]$_SDFFE_PN0P_/CLK; 0 of 407 port registers over

The drop check failed only on its stale pending row: both rails now meet
3% with the centred M7 straps, so the wider straps and the extra M8 and
M9 straps of review finding R3.5 were not needed. Port skew, with the
scan chain ends of ``flow/scan_ends.tcl``, is 19.1 ps at SS, within the
specification's 30 ps, against 43.7 ps in R1.

========================================  ================  ================
Figure (sign-off)                         R1                R4
========================================  ================  ================
setup, func, SS                           +1.5 ps           +33.6 ps
hold, FF                                  +4.6 ps           -0.9 ps
shift mode setup, SS                      +730.4 ps         +743.2 ps
clock-pin slew, TT                        83.2 ps, 82 pins  62.9 ps, 13 pins
data slew, FF                             346 ps, 55 pins   344 ps, 31 pins
port registers against the mean, SS       43.7 ps           19.1 ps
static drop VDD, VSS                      2.7%, 40.6%       2.17%, 2.67%
power on the workload, TT                 47.0 mW           43.2 mW
SRAM power (estimate)                     33.6 mW           32.0 mW
placed cells                              50,640            51,021
cell area                                 8,094.7 um2       8,073.0 um2
wire length                               383,765 um        361,803 um
mutants caught, all and control           29/30, 18/20      29/30, 19/20
========================================  ================  ================

Gate-level simulation passed 24 of 24 runs, coverage was 99.8% of lines
and 99.5% of branches, and DRC, LVS, equivalence, crossings and routing
passed. The record check failed, because ``runs/signoff.csv`` holds R1's
figures.

``make own-checks``, which ``make signoff`` runs after the command,
passed in full on R4: the four-state reset check, scan shift through all
16 chains and its self-test, the floorplan, Vt and M7 check and its
self-test, the lane traces of the RTL, of the final netlist (25,984
cycles equal) and of depths 4 and 12, the slot margin and the ECO room.
The whole ``make signoff`` took 4 h 11 min.

Remaining misses
----------------

The slew miss is the same net as in R1. A BUFx10 (``place6475``) drives
107 inputs of the ingress rotator's select, and the flow's repair with
20% margin on estimated wires left it, while the flow's own extraction
after routing (``6_finish.rpt``) shows 333.09 ps, as sign-off does. The
clock-slew miss is one leaf of stream 2's video write clock gate, a
BUFx12 with 17 sinks, and the hold miss is one ingress-to-stream path of
0.9 ps.

``flow/eco_repair.tcl`` (``make -f flow/flow.mk route-repair``) extracts
the routed wires and repairs against them. On R4's routed database it saw
the same hold miss (-0.92 ps), buffered 8 nets over the slew limit less
20%, upsized 5 leaf clock buffers whose sinks exceeded 60 ps at SS, and
added 14 hold buffers, moving no placed cell. Its detailed route then
re-routed the whole block from the guides instead of the 31 changed nets,
and reported 578,200 violations at 30% of its first pass, so it was
stopped. In a second trial the nets that kept their wires lost their
guides first. Track assignment then covered only the changed nets (906
vertical and 670 horizontal wires), but the first pass again jumped from
0 violations at 20% to 577,338 at 30%, nearly the same count as before,
so the cause lies in one part of the die rather than in the number of
nets routed. It was not found before the session ended. The stage is not
yet part of the flow.

ECO readiness
-------------

``make slot-margin`` on sign-off's SS parasitics::

    slot_margin:  1   100.2 ps  u_slot_allocator.xy[31]$_SDFFE_PN0P_/QN -> u_slot_allocator.bytes_left[13]$_SDFFE_PP0P_/D
    slot_margin: worst setup slack of the block at SS: 33.6 ps
    slot_margin: worst setup slack of the slot loop at SS: 100.2 ps (at least 40 ps)

``make eco-room`` finds 3,371 um2 of filler in the rows within 5 um of the
slot loop's state registers (a box of 94.7 x 91.0 um), room for 4,082
cells of the allocator's mean cell size, against the 150 that the ECO may
add. The allocator's cells are not placed at lower density, as the plan
asks; the free area beside them is measured instead.

Global route against sign-off
-----------------------------

The flow's setup slack at global route was +25.8 ps, and sign-off's is
+33.6 ps, 7.8 ps better, where R1 lost 19 ps. The ten worst endpoints at
SS are all port paths (``make slot-margin``):

=====  ========  =======================================================  ===========
Rank   Slack     Path                                                     Units
=====  ========  =======================================================  ===========
1      33.6 ps   ``ingress_valid`` to ``u_ingress.fifo_head[18]``         u_ingress
2      38.1 ps   ``lane_ready`` to ``u_framer.lane_data[1]``              u_framer
3      39.7 ps   ``lane_ready`` to ``u_framer.lane_data[16]``             u_framer
4-10   40.2 to   ``lane_ready`` to seven other ``u_framer.lane_data``     u_framer
       42.7 ps   bits
=====  ========  =======================================================  ===========

The flow repairs setup to 20 ps over the target; with these two runs the
drop from global route to sign-off ranges from -19 ps to +8 ps, so that
margin stays.

