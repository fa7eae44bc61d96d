R5: fanout limit, smaller leaves and a wider hold margin
========================================================

Run: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
``89ac239`` on 8 threads. The run reached the second pass of detailed
routing, then ended with the machine that ran it, so it has no sign-off
figures.

Causes found on R4
------------------

R4's three misses were traced with the project's own timing of
sign-off's SS, TT and FF SPEF.

* Data slew. The BUFx10 ``place6475`` drives net ``net6458``, the
  ingress rotator's select, with 107 loads. Its 88 um of wire runs mostly
  on M2 and M3 with 353 vias. The driver's slew is 122 ps and the far
  loads see 333 ps at SS. The flow's repair judged the net on the
  estimate's M5 resistance of 19 ohm/um, where M2 and M3 have 46 and
  36 ohm/um.
* Clock-pin slew. The leaf of stream 2's video write clock gate drives
  16 sinks over 55 um of M2 and M3. Its slew is 12.9 ps at the driver
  and 62.9 ps at the far sink at TT. Global routing keeps only the trunk
  of the tree on M4 and above, so leaf wires are short only if leaf
  clusters are small.
* Hold. The capture leaf ``clkbuf_leaf_3`` of the state clock (30 sinks)
  arrives 54.5 ps late at FF, and the one path that missed by 0.9 ps had
  been repaired to the flow's 15 ps margin on estimated wires.

Changes
-------

==================================  ================  ================
Setting                             R4                R5
==================================  ================  ================
``set_max_fanout`` in repair        none              64
``CTS_CLUSTER_DIAMETER``            25 um             20 um
``CTS_CLUSTER_SIZE``                not set           20
``HOLD_SLACK_MARGIN``               15 ps             20 ps
==================================  ================  ================

The fanout limit is set in ``flow/max_fanout.tcl``, which the flow reads
before the repair after placement and again after global routing.

Before routing
--------------

The repair after placement found 52 fanout violations and added 113
buffers in 55 nets. Figures after the tree are from
``make -f flow/flow.mk report-cts``; global route figures are the flow's.

========================================  ================  ================
Figure                                    R4                R5
========================================  ================  ================
cells after the tree                      50,655            56,248
clock buffers, hold buffers               1,292, 4,153      1,366, 9,565
worst setup slack at SS, after the tree   +7.5 ps           -4.4 ps
worst hold slack at FF, after the tree    +13.2 ps          +17.4 ps
worst clock-pin slew at SS                48.6 ps           48.6 ps
port registers against the mean, SS       -21.1 ps          +10.4 ps
scan chain ends against the mean, SS      -2.8 ps           +0.6 ps
SLVT share of cells                       --                5.2%
overflow at global route                  0                 0
wire length at global route               459,539 um        471,478 um
setup at global route, SS                 +25.8 ps          +22.1 ps
========================================  ================  ================

The wider hold margin more than doubled the hold buffers, from 4,153 to
9,565. The worst clock-pin slew after the tree is at an SRAM's read clock
pin and did not change.

Detailed routing
----------------

::

    [INFO DRT-0199]   Number of violations = 16477.    (pass 0)
    [INFO DRT-0199]   Number of violations = 8569.     (pass 1, at 60%)

R4 had 16,098 after its first pass. The run stopped in the second pass,
so its routing, sign-off and own checks are not known. R6 repeats it at
the next commit.
