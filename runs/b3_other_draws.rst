B3: mutants of other draws
==========================

Run: ``signoff run --only design,bench,coverage,mutants -j 4`` on both
revisions with the default draw and with ``--seed 2`` and ``--seed 3``,
before and after commit ``3d8c5c1``. Seeds 4 and 5 were drawn on the base
revision as further probes. These draws are not sign-off's; the default
draw is.

Cause
-----

The default draw left two survivors, both proved unobservable, so the
bench looked complete. Seed 2 caught 25 of 30 on both revisions, under the
specification's 85%, with the same survivors on each. Several parts of
the block were exercised only in their common case: idle input buses
carried zeros, so a decoder that acted on a low valid went unseen, the
clock-recovery saturation was never reached, and the pending table and
the BPP and MVID registers were read back with only a few values.

Fix
---

* Idle ingress, timestamp and ring buses carry well-formed words (a
  one-beat header, a moving timestamp, an ID read or a response), which
  the design must ignore.
* A lane slot that is not taken must stay on the bus with the same data
  until it is. The check is off while ``core_rst_n`` is low.
* ``noslot`` adds, before any slot table is in force, clock-sync events
  on all four streams with one normal and two saturating measurements,
  MVID read back, BPP written as 0xFFFF and 0xFFC0 and read back, a
  pending table with four streams read back, and a malformed packet. It
  grows from 80,200 to 83,900 cycles.
* ``underflow`` gives streams 2, 3 and 0 all 63 slots in turn, with the
  source paused 1,500 cycles after each swap so that the stream drains.
  It grows from 26,700 to 33,900 cycles.
* The generator stops if the stimulus no longer does its job: the
  saturation pattern, the read-backs, a slot that is not due on every
  stream, and a drained video buffer on every stream.

The workload and its recorded lane trace are unchanged.

Results
-------

========  ========  =====================  =====================
Draw      Revision  Before: all, control   After: all, control
========  ========  =====================  =====================
default   base      29/30, 19/20           29/30, 19/20
default   ECO       29/30, 19/20           29/30, 19/20
seed 2    base      25/30, 18/20 (fail)    26/30, 18/20
seed 2    ECO       25/30, 18/20 (fail)    26/30, 18/20
seed 3    base      28/30, 18/20           30/30, 19/20
seed 3    ECO       28/30, 18/20           30/30, 19/20
========  ========  =====================  =====================

Branch coverage rose from 99.48% to 99.74% on both revisions (the
saturation branch of the clock recovery is now reached), and lines stay
at 99.77%. The twelve runs take 3.6 to 4.8 s of sign-off's simulation
time. Seeds 4 and 5 on the base gave 29/30 and 30/30 after the change.
Each new check was seen to fail on at least one of 21 hand-edited copies
of the RTL that stand for the survivors; against the earlier bench, four
of them passed every run.

Survivors left
--------------

Seed 2 passes by one mutant, so the margin is thin.

* Seed 2, survivor 15: the sign of stream 0's plain compare stuck at 0.
  Proved unobservable by ``make mutant-proofs`` (and its ECO version).
  Sign-off still counts it, since its own proof does not finish. The
  self-test of this proof can only show a failed induction, because its
  bad mutant needs about 300 cycles to reach an output.
* Seed 2, survivor 7: stream 1's video macro read enable stuck at 1. The
  extra reads change the macro output only after the refill register has
  captured it. Unobservable by reasoning, not proved.
* Seed 2, survivor 12: stream 2's secondary macro write enable stuck at
  1. The extra writes repeat the last word, or write a place that is
  written again before it is read. Unobservable by reasoning, not proved.
* Seed 2, survivor 16: ``refused_count`` stops at 0xFFBF. Reaching it
  takes 65,472 refused writes at least 60 cycles apart, about 3.9 million
  cycles, beyond the bench's 40 s. Not tested.
* Seed 2, control survivors 94, 106 and 107, and seed 3's 92: a clock
  gate's enable without its reset term. The registers behind it are read
  only after they are written. Unobservable by reasoning, not proved.
* Seed 4, survivor 11: stream 3's video macro writes on the falling
  edge, half a cycle early, and no read meets it. Not proved.

Not checked: that the ``noslot`` timestamps really wrap between events,
and the wrap of the secondary-data pointers.
