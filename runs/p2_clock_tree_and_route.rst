P2: clock tree and global route
===============================

Run: the full flow in ``build/orfs`` on 8 threads, ``PREFETCH_DEPTH`` 8, RTL
of commit ``315814c`` (the connected flush epoch), with the flow files of
commit ``3ec73e2``. The clock tree is built with the SRAM clock pins held
off it, each SRAM then clocked from a buffer of its own fed from ahead of
the nearest clock gate (not hung on the register tree, as the message of
``3ec73e2`` says), clock wires estimated on M5, and the SDC sourced again
after the tree before repair at both corners.

P2 is not a clean make. Synthesis, floorplan and the first two placement
steps were copied from a clean CI build of the same RTL and settings
(``1_2_yosys.v`` md5 ``e3e38f64...``). After an edit of the func SDC that
only removed the flow's input delay on a free ``scan_en``, the two lines
were deleted by hand from ``2_floorplan.sdc`` instead of rerunning
synthesis, and six sliver blockages between SRAMs and the core edge were
made soft by hand in ``3_4_place_resized.odb``, as the committed floorplan
now does. Its figures therefore stand for the committed flow only
approximately.

Result
------

=======================================  ==================================
Figure                                    Value
=======================================  ==================================
worst setup slack at SS, detailed place   +7.4 ps (ideal clocks)
worst setup slack at SS, after the tree   +10.0 ps (``u_framer.lane_data[16]``)
worst hold slack at FF, after the tree    +12.4 ps
slot allocator, worst setup slack         +99.8 ps (``bytes_left[23]``)
port registers against the mean arrival   -25.6 ps at SS, -12.4 ps at FF
core_clk arrival at SS                    mean 413.7 ps, 358.9 to 455.6 ps
cells after the tree                      57,286
clock buffers, hold buffers               1,605, 9,855
SLVT share                                5.6%
global route overflow                     0 on every layer
worst setup slack at SS, global route     +20.2 ps (20 ps repair margin)
worst hold slack at FF, global route      +14.8 ps (339 more hold buffers)
wire length, global route                 493,041 um
=======================================  ==================================

The global route uses 44% of M2, 40% of M3, 28% of M4, 11% of M5, 25% of
M6 and 0.5% of M7, where every third track is blocked for the crossing
buses.

Diagnosis
---------

The tree added 9,855 hold buffers, about 10,000 cells over the plan. An
odb count on ``4_1_cts.odb`` shows where they end::

    5725 flop SI
    3095 next hold buffer
     959 flop D
      74 SRAM inputs

Most of them repair the scan paths, which run straight from one flop's QN
to the next flop's SI, because the chains were stitched by location before
the tree and neighbouring flops now sit on leaves up to 100 ps apart. The
next run reorders the chains by clock leaf after the tree, which should
remove most of these buffers. Only then does the cell count say whether
``PREFETCH_DEPTH`` 8 comes nearest the planned 50,000 placed cells: without
the scan hold buffers the block is about 49,000 cells, and each step of
depth moves it by about 1,100.

Detailed routing
----------------

Detailed routing started from the global route and its first pass ended
with 20,049 violations, most on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4 ...
    EOL                  0    933      0    187      0    122
    Metal Spacing       78    429      0   1003      0    320
    Recheck             18   3773      0   2665      0    670
    Short                0   1959     91    472     16    283
    eolKeepOut           0   4950      0    675      0    587

The pass took 32 minutes on 8 threads, and the second one 40 minutes,
ending with 2,188 violations (1,104 on M2, 739 on M3). The route was
converging, but its process ended during the third pass, before fill, the
GDS and a sign-off run. Nothing after global routing came out of P2.

On the global-routed database, ``signoff --only
placement,macros,grid,structure,size`` passes every item (a temporary
configuration naming ``5_1_grt.odb``).

The global route had left M2 and M3 carrying most of the wire while M5 and
M7 stayed nearly empty, because the platform applies one adjustment of
0.25 to every layer. A trial global route on ``4_1_cts.odb`` with
adjustments of 0.55 on M2, 0.45 on M3, 0.25 on M4, 0.15 on M5 and M6 and
0.10 on M7 still had no overflow and moved the demand up the stack:

=====  ================  ================
Layer  Demand, P2        Demand, trial
=====  ================  ================
M2     181,406           123,335
M3     233,506           194,438
M4     128,610           160,625
M5     50,285            95,544
M6     83,154            105,781
M7     1,087             3,471
=====  ================  ================

The next run takes these adjustments and the scan reorder after the tree,
which also removes most of the buffers that crowd M2.

Gate-level simulation
---------------------

``signoff --only gatesim`` on the synthesized netlist and on the netlist
of the global-routed database first failed in every run started from all
ones::

    fail synth/case=workload: fails from ones: BENCH FAIL cycle 1: lane
    transfer 0 got fffffffff, expected de6f379bc in cycle 25

The bench judged the lane bus and the ring from cycle 0, while the resets,
low from time 0, reach the port registers only after their synchronizers.
The bench now judges outputs from the third cycle of each clock, and
gatesim passes 24 of 24 items, from three random starts and from all ones
on both netlists.

Equivalence
-----------

On the netlist of the global-routed database, ``signoff --only
equiv,rtl,crossings`` passes: equiv 6 of 6 items in 70 s against the
synthesized netlist, rtl 6 of 6 in 659 s against the RTL, both with
``scan_en`` at 0 and the scan outputs left out, and crossings 6 of 6.
