R9: release run of ab5a264 repeated on a new machine
====================================================

Run R9: ``make signoff JOBS=7 SIGNOFF_ARGS=--record`` from a clean clone
of the release commit ``ab5a264``, with ``build/`` an empty folder of its
own, on a machine that replaced R8's (15 cores, 47 GiB), with nothing
else running beside it. Then, in the same clone, ``make views-base
STA_THREADS=4``, ``make views-compare``, ``make views-eco STA_THREADS=4``
and ``make views-compare VIEW_REVISION=eco
VIEW_TIMING=build/signoff/mst_eco/timing/func``. Every step ended with
status 0. Its build folder was kept, and the figures below were read from
its log, its two ``report.json`` files, ``build/eco/own_checks.log`` and
its views folder.

Times
-----

==============================================  ========  ==============
Step                                            Ended     From the start
==============================================  ========  ==============
start of the target                             11:23:04  0
base synthesis (``1_2_yosys.v``)                11:24:15  1 min
placement (``3_place.odb``)                     11:34:06  11 min
clock tree (``4_cts.odb``)                      11:37:36  15 min
global route (``5_1_grt.odb``)                  11:45:12  22 min
detailed route (3,313 s)                        12:41:01  1 h 18 min
final database, GDS                             12:44:52  1 h 22 min
ECO synthesis and patch                         12:47:50  1 h 25 min
base sign-off (``SIGNOFF PASS mst``)            12:56     1 h 33 min
ECO layout, three rounds                        13:17:50  1 h 55 min
ECO sign-off and own checks, end of target      13:32:26  2 h 9 min
base views and comparison                       13:39:33  2 h 16 min
ECO views and comparison                        13:46:57  2 h 24 min
==============================================  ========  ==============

R8 took 5 h 15 min for the same target; its machine was slower and a CI
run shared it for half an hour. The thread counts were the same.

Repeat
------

``runs/signoff.csv`` written by R9's ``--record`` is equal byte for byte
to R8's, which is the committed file, and every sign-off figure that R8's
record gives is the same in R9's reports. The
router's markers by pass were those of R6, R7 and R8 (16,477, 1,844,
1,241, 15, 0), and the ECO's rounds found 74, 3 and 0 markers pairing a
held net with a routed net or a cell, as in E3d and R8. R8's files were
lost with its machine, so R9's files were not compared with them byte for
byte. Their MD5 sums, for a later run to compare:

================================================  ================================
File (``build/orfs/results/asap7/mst/base/``)     MD5
================================================  ================================
``1_2_yosys.v``                                   ``ee84e7752f1583c7cb9937790cf9249c``
``3_place.odb``                                   ``411ac1aee20978d469bb1beaf282e3c3``
``4_cts.odb``                                     ``eebab61506ae4a0727ecd83d4e22f50b``
``5_1_grt.odb``                                   ``f723c2ca525676ffeb3b87fe21da8ae0``
``5_2_route.odb``                                 ``1e7764b9d8f12f10edfae97cfd7f4754``
``6_final.odb``                                   ``80da5a86ae6df603feef7ec9b3cf33c0``
``6_final.v``                                     ``02c359c32d5f2d81f42b33c277770720``
``6_final.def``                                   ``b869feff8089e05ba786bdc31c856625``
================================================  ================================

================================================  ================================
File (``build/eco/orfs/``)                        MD5
================================================  ================================
``patch/edits.tcl``                               ``3f7f903391025222d97f537b188e7370``
``patch/scan_chains.txt``                         ``406eb52ad14acaac5734d4cdec6d9124``
``results/asap7/mst/eco/1_2_yosys.v``             ``58f62728522c957db8475e52135690ce``
``results/asap7/mst/eco/5_eco_route.odb``         ``7b739c06ef15d6c2a1897752759328a1``
``results/asap7/mst/eco/6_final.odb``             ``11f7bb0f0eff458cdff8dc9780ae371c``
``results/asap7/mst/eco/6_final.v``               ``685c17b9dcfef559fd3a1c966f9d73eb``
``results/asap7/mst/eco/6_final.def``             ``929d02595b86552947970f60120fd7ef``
================================================  ================================

Sign-off
--------

``SIGNOFF PASS mst: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` and ``SIGNOFF PASS mst_eco: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record``. The figures that
R8's record gives are R9's too. Figures that R8's record does not give,
from R9's reports:

======================================  ==========================  ==========================
Figure                                  ``mst`` (base)              ``mst_eco`` (ECO)
======================================  ==========================  ==========================
static drop, VDD / VSS                  2.17% / 2.68%               2.17% / 2.68%
worst data slew, SS                     300.4 ps (at most 320)      300.5 ps (at most 320)
equivalence                             11,075 registers, 71        11,079 registers, 71
                                        outputs, 1,744 macro        outputs, 1,744 macro
                                        inputs proved               inputs proved
frozen                                  not applicable              0 changes beyond the
                                                                    listed exceptions
gate-level simulation                   every case from three       every case from three
                                        random starts and ones      random starts and ones
DRC deck                                258 rules on 44 of 216      258 rules on 44 of 216
                                        windows, 0 judged markers   windows, 0 judged markers
LVS                                     0 shorts, 0 of 57,009       0 shorts, 0 of 57,052
                                        nets open                   nets open
======================================  ==========================  ==========================

Own checks
----------

Base: XCHECK PASS (1,100 cycles after reset); SCAN PASS, 16 chains of
730 to 731 flops and a ring chain of 120 (5,421 bits over 1,031 shift
cycles), and the self-test's broken chain failed with 139 of 5,421 bits
wrong; the floorplan, Vt and M7 check passed (SLVT share 5.2% of 56,615
cells) and its self-test found its 6 faults; the lane traces of the RTL,
the final netlist and depths 4 and 12 were equal to the recorded trace
(25,984 cycles); ``make slot-margin`` passed (+106.0 ps over 315 slot-loop
D pins, at least 40 ps); ``make eco-room`` passed (3,700 cells in
3,133.21 um2).

ECO: XCHECK PASS on the patched RTL; SCAN PASS, chains 8, 9 and 11 at
732 flops (5,433 bits over 1,032 shift cycles), and the self-test failed
with 150 of 5,433 bits wrong; the floorplan, Vt and M7 check passed
(SLVT share 5.2% of 56,658 cells) and its self-test found its 6 faults;
the final netlist's lane trace was equal to the patched RTL's (25,984
cycles); ``make eco-slot-margin`` passed (+12.7 ps over 319 slot-loop D
pins, at least 0 ps).

Views
-----

Each revision's six SDCs gave the flow's slacks on 312 rows; the largest
difference was 0.0020 ps for the base (``mst_shift_slow.sdc``) and
0.0005 ps for the ECO revision. The Liberty comparison found 84 arcs for
each revision, 12 without a path in sign-off's own rows, the largest
difference being -113.3 ps for the base and -113.7 ps for the ECO
revision, both on ``lane_valid`` clock to output, max, at SS. The 28
rows of the comparison table in the integration notes (14 ports, two
arcs each, SS, TT and FF) were compared by a script with R9's
``liberty_compare_base.rst`` and all were equal.

Pictures
--------

``make unit-map`` on R9's base final database wrote a file equal byte for
byte to ``r6_unit_map.png``, and ``flow/layout_image.py`` on R9's ECO GDS
wrote a file equal byte for byte to ``e3d_layout.png``, so the committed
pictures show R9's layouts too.
