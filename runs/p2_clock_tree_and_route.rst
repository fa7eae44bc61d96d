P2: clock tree and global route
===============================

Run: the full flow in ``build/orfs`` on 8 threads, ``PREFETCH_DEPTH`` 8, RTL
of commit ``315814c`` (the connected flush epoch), with the flow files
that landed with this record. Synthesis, floorplan and placement repeat P1
with the changed RTL. The clock tree is built with the SRAM clock pins off
the tree and hung on the register tree afterwards, clock wires estimated on
M5, and the SDC sourced again after the tree before repair at both corners.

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
