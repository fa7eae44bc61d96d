R3b: prefetch FIFO entries in an east column
============================================

The plan puts the prefetch FIFOs at the east end beside the framer, but
the placer left the entries of streams 0 and 2 in the west macro channels
(R1's unit map). R3b tries a placement region for them. It ran the flow of
commit ``7b1aeb4`` with ``MST_FIFO_REGION=east`` on 6 threads, from an
empty build folder to global route, and is compared with R2 and with R3,
which ran the same commit without the region.

Setup
-----

``flow/floorplan.py`` groups the 4,128 cells named
``gen_stream[*].u_prefetch.gen_entry[*]`` (entry flops and entry clock
gates of all four streams) in an inclusive region 32 um wide, from
106.5 um (2 um east of the macro bands) to 138.5 um, over the full core
height. The entries' read multiplexers and the write distribution have no
unit name after flat synthesis and stay outside the group. ::

    [INFO FLW-0950] Grouped 4128 prefetch FIFO entry cells east of the macros.
    [INFO GPL-0015] Region area:                  3499.200 um^2

Detailed placement's improvement step moves grouped cells out of the
region, and the stage then stops::

    [WARNING DPL-0008] Region placement check failed (262).
    [ERROR DPL-0033] detailed placement checks failed.

The trial was therefore repeated with ``ENABLE_DPO=0``, which costs about
4% of wire length (3.9% in the step's own report), and reached global
route.

Result
------

Global routing did not converge. After 20 extra iterations, 3,504 gcells
were still over capacity with a total overflow of 19,914, no lower than
after 5 iterations (17,233), and the run was stopped at iteration 22. Of
the congested gcells, 3,294 lie between x = 130 and 140 um, at the
region's east edge, over the full height::

    violation type: Horizontal congestion
        srcs: ... net:clknet_4_13_0_gen_stream\[1\].u_prefetch.gen_entry\[1\].entry_clock ...
        comment: capacity:15 usage:19 overflow:4
        bbox = (131.6700, 100.3200) - (132.2400, 100.8900) on Layer -

The grouped entries form a wall. Every read bus leaves the column on its
east side towards the framer, and the read multiplexers, which are not in
the group, pile up along that edge together with the slot allocator, the
clock recovery and the lane registers that must also fit east of it.

=====================================  ===========  ===========  ==================
Figure                                 R2           R3           R3b (region)
=====================================  ===========  ===========  ==================
hold buffers after the tree            4,157        3,552        2,868
setup after the tree, before repair    --           +4.9 ps      -38.0 ps
global-route overflow                  0            0            19,914 (stopped)
global-route wire length               456,982 um   451,853 um   --
global-route setup slack               +27.5 ps     +24.1 ps     --
=====================================  ===========  ===========  ==================

Decision
--------

The west placement stays. With the entries of streams 0 and 2 in the
west channels, the read multiplexers reduce each stream to one bus
before it crosses to the framer, and global routing had no overflow in
R2 and R3. The region was not tried at other widths or with the read
multiplexers in the group, because flat synthesis leaves them without a
unit name to group by. The leaf-net lengths that made the entries'
clock-pin slew fail in R1 are handled by the tree's cluster diameter
instead (worst clock-pin slew 52.8 ps at SS after the tree in R3).
