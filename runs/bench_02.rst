==============================================
Run bench_02: Dispatch Order and Mutant 7
==============================================

1 Run
=====

``signoff run signoff/demod.toml --only lock,design,bench,coverage,mutants
-j 4`` ran on the rev A0 sources of commit c1104e9. That commit adds a section
to the disable run of the testbench, with three new epochs in its vectors, to
answer the surviving mutant 7 in ``window_dispatch``. The RTL is unchanged.

2 Results
=========

All five checks passed. The figures of run signoff_04 are given beside them,
because both runs draw the same mutants.

.. list-table:: Rev A0 function checks, runs signoff_04 and bench_02
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - signoff_04
     - bench_02
     - Bar
   * - Testbench runs
     - 12 of 12 pass
     - 12 of 12 pass
     - every run
   * - RTL simulation time, all runs
     - 16.7 s
     - 14.8 s
     - 40 s
   * - Line coverage
     - 100%
     - 100% (948 of 948)
     - 90%
   * - Branch coverage
     - 98.7%
     - 98.7% (312 of 316)
     - 90%
   * - Mutants caught, whole draw
     - 27 of 30
     - 27 of 30 (1 proved equivalent, 1 set aside)
     - 26 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 17 of 20 (1 proved equivalent)
     - 14 of 20
   * - Decoding rate, test=workload
     - 50.34 Msym/s
     - 50.34 Msym/s
     - 40 Msym/s

The survivors are the same six: 7, 10 and 30 in the whole draw, and 90, 93
and 96 in control logic. Mutant 7 stays a survivor for the reason in
section 4.

3 Dispatch order after dropped windows
======================================

The specification, section 4.2, gives the oldest waiting window to a free
unit, and section 4.5 drops the queued windows of a disabled channel one at a
time. With one unit, every window must therefore leave in the order in which
it became ready, also after drops. The order check of the testbench allowed
30 cycles of slack and passed over a channel that had been served shortly
before, so it could not see a window of a restarted channel overtaking an
older backlog.

The disable run now ends with the following section.

* Channel 1 starts a new 1,000-symbol epoch at the full rate and builds a
  backlog.
* Channel 0 starts a 304-symbol epoch 300 cycles later, so that its windows
  queue among channel 1's.
* Channel 0 is disabled after its last beat, which drops its queued windows,
  and is enabled again at once. Its next 300-symbol epoch becomes ready while
  channel 1 still has windows waiting.

Over this section every window is held to the order in which it became ready,
within 3 cycles. A miss is kept until the section ends and then fails the
run. When the first beats of two windows come less than 140 cycles apart, a
second unit is at work, whose port rule allows a younger window of the other
channel to pass, and the strict order is then not judged. In this run, with
one unit, first beats came 177 cycles apart or more, and the section passed
with 18 more windows matched to the model:

::

    40073.8 ns: quiet point after the dropped windows: 17 windows received
    70905.8 ns: quiet point at the end: 35 windows received
    70905.8 ns: every window left in age order

4 Mutant 7
==========

The mutant is one comparison of the unrolled loop that finds the leading run
of the order queue, ``order[22] == order[0]``, stuck at 1. It changes the
entry that a pick of the non-head channel removes only when entries 0 to 21
all belong to one channel and entry 22 does not. That needs 22 queued windows
of one channel, and the specification, section 4.4, allows a channel at most
15, because a symbol bound for a slot 1,024 or more past the oldest unread
window is discarded and its windows are skipped, never queued. A disable
cannot add a second epoch's windows to the queue either, since the new epoch
takes samples only once no window of the old one waits (section 4.5). No
legal input at the ports can therefore tell the mutant apart, and the
comparisons of entries 15 to 31 are redundant in the same way. The proof of
the mutants check did not finish, as it would need this bound on the buffer.

A probe in a copy of ``window_dispatch`` outside the repository recorded, over
all 12 runs, at most 29 queued windows (test=long_stall) and a leading run of
at most 14 (test=overflow).

5 Checks seen to fail
=====================

The new section was run on two copies of the RTL outside the repository.

* With every comparison of the leading-run loop stuck at 1, which is how run
  a1_bench_01 read mutant 7, test=disable failed at the end of the section:

  ::

      ERROR 70905.8 ns: 3 windows out of age order, first: channel 1 window 6,
          ready at 47226.5 ns, left after channel 0 window 0, ready at 49740.5 ns

  The older order check let this pass, and every other run passed with it.
  The run also failed with the start of channel 0 moved anywhere from 0 to
  800 cycles behind channel 1, while the unchanged RTL passed at every offset.
* With FB_UNITS = 2, the run passed and reported that the strict order was
  not judged.

6 Not run
=========

Gate-level simulation and every layout check were not run. The patch of
rev A1 to the testbench applies to the new testbench with line offsets only,
and rev A1 reads the same disable vectors, so it carries the section without
a change to its patches. The same five checks on the rev A1 sources of this
commit (``signoff/demod_a1.toml``) passed with 12 of 12 runs, 100% of lines,
98.8% of branches, and 27 of 30 and 17 of 20 mutants, with the same six
survivors as run a1_bench_01. On a local copy of the rev A1 sources,
test=disable also failed on the whole-loop fault. The strict order is not
judged for FB_UNITS = 2, so that build has only the looser check of dispatch
order.
