R6: closing run of the base revision
====================================

Run: ``make signoff JOBS=8 SIGNOFF_ARGS=--record`` from a clean checkout
of ``906d0e2`` on 8 threads, with R5's flow settings (fanout limit 64,
leaf clusters of 20 um and 20 sinks, hold margin 20 ps). Nothing in the
flow changed from R5, and R6 repeated R5's figures exactly up to where R5
stopped: 56,248 cells and 9,565 hold buffers after the tree, +22.07 ps at
global route, and 16,477 and 1,844 router violations after the first two
passes. The whole run took 4 h 28 min.

Verdict
-------

::

    SIGNOFF PASS mst: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable because ``--record`` wrote the run's
figures to ``runs/signoff.csv``. ``make own-checks``, which
``make signoff`` runs after the command, passed in full: the four-state
reset check, scan shift through all 16 chains (5,421 bits) and its
self-test, the floorplan, Vt and M7 check and its self-test, the lane
traces of the RTL, the final netlist (25,984 cycles equal) and depths 4
and 12, the slot margin and the ECO room.

Detailed routing
----------------

The router converged in 2 h 26 min (peak 21.0 GB)::

    [INFO DRT-0199]   Number of violations = 16477.
    [INFO DRT-0199]   Number of violations = 1844.
    [INFO DRT-0199]   Number of violations = 1241.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 368020 um.

Sign-off figures
----------------

=========================================  ==================  ==================
Figure (sign-off)                          R4                  R6
=========================================  ==================  ==================
setup, func, SS                            +33.6 ps            +16.5 ps
hold, FF                                   -0.9 ps             +7.2 ps
hold, SS and TT                            +26.0, +15.1 ps     +32.1, +24.8 ps
shift mode setup, SS                       +743.2 ps           +740.6 ps
clock-pin slew, TT                         62.9 ps, 13 pins    48.2 ps, 0 pins
data slew, SS                              333 ps, 29 pins     300.4 ps, 0 pins
port registers against the mean, SS        19.1 ps             9.7 ps
static drop VDD, VSS                       2.17%, 2.67%        2.17%, 2.68%
power on the workload, TT                  43.2 mW             43.8 mW
placed cells                               51,021              56,615
cell area                                  8,073.0 um2         8,511.5 um2
wire length                                361,803 um          368,020 um
SLVT share of cells                        5.7%                5.2%
=========================================  ==================  ==================

::

    slack | setup/func/SS | 0.016469 ns (at least 0), ingress_valid to u_ingress.fifo_tail[112]$_SDFFE_PN0P_/D
    slack | hold/func/FF | 0.007221 ns (at least 0), gen_stream[3].u_stream.video_write_enable$_SDFF_PN0_/QN
      to gen_stream[3].u_stream.u_video_low.u_macro/wen_in
    electrical | slew/func/SS | 0 pins over; worst wire5357/A 0.3004 ns (at most 0.32)
    clocks | slew/func/TT | 48.204 ps (at most 60), gen_stream[2].u_prefetch.gen_entry[6].entry_data[25]$_DFF_P_/CLK; 0 of 11075 pins over
    clocks | port_skew/func/SS/core_clk | 0.009679 ns (at most 0.05), u_framer.advance$_SDFF_PN0_/CLK at 0.3531, mean 0.3628; 0 of 403 port registers over
    ir | drop/VDD | 2.1699 % (at most 3), 15.2 mV at sram_clock_buffer_1 (23.004, 109.89)
    ir | drop/VSS | 2.6766 % (at most 3), 18.7 mV at sram_clock_buffer_1 (23.004, 109.62)

Which fix closed which class
----------------------------

* Data slew. The fanout limit of 64 split the ingress rotator's select
  net of 107 loads. The worst data slew is now 300.4 ps at SS on a wire
  buffer, against 333 ps on that net in R4.
* Clock-pin slew. Leaves of at most 20 sinks within 20 um brought the
  worst clock pin from 62.9 ps at TT to 48.2 ps.
* Hold. With 20 ps of hold margin in the flow, the worst hold slack at FF
  is +7.2 ps, against -0.9 ps in R4. Of the 9,565 hold buffers after the
  tree, 8,027 drive a scan input (SI), so most of the added cells sit on
  shift paths from one flop to the next. They are why the block has
  56,615 placed cells, against about 50,000 planned and the
  specification's ceiling of 100,000.
* Setup lost 17 ps against R4 (+16.5 ps against +33.6 ps), with the
  extra hold and fanout buffers. The flow's figure at global route was
  +22.1 ps, so sign-off is 5.6 ps below it.

The decks group with other draws of windows is in its own section below.

Global route against sign-off
-----------------------------

The flow's setup slack at global route was +22.1 ps and sign-off's is
+16.5 ps, 5.6 ps lower. With R1 (-19 ps) and R4 (+7.8 ps), the drop from
global route to sign-off ranges from -19 to +8 ps over three runs, so the
flow keeps its 20 ps setup margin. The ten worst endpoints at SS are all
on the ingress FIFO's tail pointer, from ``ingress_valid``
(``make slot-margin``):

=====  ================  =================================================  ===========
Rank   Slack             Path                                               Units
=====  ================  =================================================  ===========
1      16.5 ps           ``ingress_valid`` to ``u_ingress.fifo_tail[112]``  u_ingress
2      17.6 ps           ``ingress_valid`` to ``u_ingress.fifo_tail[109]``  u_ingress
3      18.1 ps           ``ingress_valid`` to ``u_ingress.fifo_tail[84]``   u_ingress
4-10   19.2 to 21.1 ps   ``ingress_valid`` to seven other ``fifo_tail``     u_ingress
                         bits
=====  ================  =================================================  ===========

In R4 the worst endpoint was also an ingress path from ``ingress_valid``
(to ``u_ingress.fifo_head[18]``, +33.6 ps).

ECO readiness
-------------

``make slot-margin`` on sign-off's SS parasitics::

    slot_margin:  1   106.0 ps  u_slot_allocator.acc[1]$_SDFFE_PP0P_/QN -> u_slot_allocator.decision_kind[0]$_SDFFE_PN0P_/D
    slot_margin: worst setup slack of the slot loop at SS: 106.0 ps (at least 40 ps)
    slot_margin: PASS

``make eco-room`` finds 3,133 um2 of filler in the rows within 5 um of the
slot loop's state registers, room for 3,700 cells of the allocator's mean
size without moving a logic cell, against the 150 that the ECO may add
(R4: 3,371 um2 and 4,082 cells).

Decks with other draws
----------------------

Review finding R3.6 asks for the decks group with further draws of DRC
windows on the closing database. ``signoff run signoff/mst.toml --only
decks --seed N`` ran for seeds 2, 3 and 4, each with its own ``--out``:

======  ========  =================================  ====  ====
Seed    Windows   Markers in stock rules (not        drc   lvs
                  judged)
======  ========  =================================  ====  ====
main    44 / 216  19,570                             pass  pass
2       44 / 216  20,285                             pass  pass
3       44 / 216  20,353                             pass  pass
4       44 / 216  19,208                             pass  pass
======  ========  =================================  ====  ====

No draw found a marker in a judged rule. How far the four draws overlap
was not measured.
