=========================================================
Run fifo_clear_01: LLR FIFO Clear Handshake Across Rounds
=========================================================

1 Cause
=======

Each side of the LLR FIFO's clear handshake drives a hold and an acknowledge
into the other side's synchronizer (Claystone-DMD Demodulator:
Specification, section 6.1). Up to commit 77f41ca, ``write_hold`` fell on
any ``read_ack`` seen, and a core reset could set it again while the read
side's acknowledge of the previous round was still in the synchronizer.
That acknowledge then ended the new hold after two clk_core cycles, the
write side resumed and took words, and the read side, which had seen the
short hold, acknowledged again and so cleared the write pointer under the
words already taken. A read whose response was written then got no
response and no count, and when the synchronizers resolved late the read
side could resume on a stale pointer and deliver words never taken after
the clear (``fifo-reset`` seed 23, ``fifo-reset-a1`` run 1:8).

The read side had the same weakness in kind. ``rst_dec_n`` sets
``read_hold`` at once and clears the read side's synchronizer, so after a
decoder reset that came while ``write_ack`` of the previous round was still
set, or while a ``write_hold`` that the read side had acknowledged was
falling, the first samples after the release could carry a flag of the
earlier round.

2 Fix
=====

``rtl/llr_fifo.sv``, both revisions:

* ``write_hold`` rises only while ``read_ack`` is seen low. A core reset
  seen before then sets ``write_owed``, which keeps the write side stopped
  until the hold can rise, so the new round runs in full.
* ``ack_pending`` (set at the edge at which ``read_hold`` falls, cleared on
  ``write_ack`` seen low) and ``hold_answered`` (set at each edge at which
  ``read_ack`` is set, cleared on ``write_hold`` seen low) have no reset and
  keep the round that a decoder reset interrupts. While either is set,
  ``read_hold`` falls, or ``read_ack`` rises, only on samples taken at least
  48 ns after ``rst_dec_n`` fell, counted from the assertion through
  ``u_dec_reset_sync`` and six history flops. The write side answers a new
  ``read_hold`` within 41 ns, so such a sample can only carry the answer to
  the new round.

A first version set ``hold_answered`` one clk_dec edge after ``read_ack``
rose; a decoder reset inside that period left it clear, and ``read_ack``
rose at once after the release on a ``write_hold`` that was falling (40 of
2,928 rounds of a core pulse followed by a short decoder pulse, with every
crossing path delayed 5.5 ns, no word lost). The version of this run sets it
at the same edge as ``read_ack``.

3 Checks
========

``make fifo-reset`` keeps its five random seeds and adds a directed mode
(``+directed +sync_on_time``, synchronizers on time) of three parts: the case
of section 1 (first pulse released between E4 and E5, second pulse low from
E8 + 0.3 ns to E9 − 0.3 ns, one word offered from the second release), a
sweep of the second core pulse over E6 to E12 in eighths of a cycle, 1 to
6 ns wide, after first pulses of 5 and 6 cycles, in four clk_dec phases,
and a sweep of two close decoder pulses with words flowing. Every word
taken after the last handshake must reach the port exactly once and in
order. The previous RTL was built by hand against the same testbench.

.. code-block:: text

   previous RTL (llr_fifo.sv of 77f41ca)
   1005370 word 1 taken at E14 never reached the port
   FIFO RESET DIRECTED FAIL
   sweep: 2352 rounds, 659 failed, FIFO takes the word at most 14 clk_core edges after the second release
   FIFO RESET SWEEP FAIL
   dec sweep: 4368 rounds, 0 failed, write side takes words again at most 10 clk_core edges after the second release
   FIFO RESET DEC SWEEP PASS

   mended RTL
   directed: word 1 taken at E24, clk_core edge 16 after the second release
   FIFO RESET DIRECTED PASS
   sweep: 2352 rounds, 0 failed, FIFO takes the word at most 19 clk_core edges after the second release
   FIFO RESET SWEEP PASS
   dec sweep: 4368 rounds, 0 failed, write side takes words again at most 14 clk_core edges after the second release
   FIFO RESET DEC SWEEP PASS

The decoder sweep was not seen to fail on the previous RTL. With the flags
on time no old acknowledge can be sampled after the release, and with
every crossing path delayed 5.5 or 6.0 ns the old read side did drop
``read_hold`` on an old ``write_ack`` (52 rounds at 5.5 ns), but the write
side stayed stopped through the second round and no word rule broke. The
sweep was seen to fail on two altered copies of the mended FIFO made for
this run and not kept: a read pointer cleared only on ``write_hold``
(3,745 of 4,368 rounds failed, where both core sweeps passed) and a write
pointer not cleared on ``read_hold`` (4,014 failed). Two other alterations,
``read_hold`` falling without waiting for ``write_ack`` and a read side not
stopped by ``write_ack``, passed every part.

.. list-table:: FIFO reset checks
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Previous RTL
     - Mended RTL
   * - ``fifo-reset`` seeds 1 to 4
     - pass
     - pass
   * - ``fifo-reset`` seed 23
     - fail
     - pass
   * - ``fifo-reset`` seeds 1 to 120
     - 2 fail
     - pass, 491,045 words
   * - ``fifo-reset-a1`` runs 1:1 to 1:4, 2:1 to 2:4
     - pass
     - pass
   * - ``fifo-reset-a1`` run 1:8
     - fail
     - pass
   * - Directed case and core sweep
     - fail (659 of 2,352 rounds)
     - pass
   * - Decoder sweep
     - pass
     - pass

The testbench (``signoff run signoff/demod.toml --only
lock,design,bench``) passed its 16 runs on the mended RTL, among them
``reset_core`` and ``reset_dec`` with their dead-time scripts, and the
four-state reset check (``make reset-x``) passed.

4 Dead times
============

``make fifo-dead-times`` plays 4,000 rounds a seed of one pulse or two close
pulses of either pin, with the second up to 150 ns after the first release,
with the synchronizers resolving late at random and each of the FIFO's
crossing paths delayed by its 6.0 ns bound (section 7.1). It reports the
latest clk_core edge after the last release at which the FIFO takes a word
after a core reset, and at which the write side is open (neither stopped
nor flushing) after a decoder reset, so that reads from two edges earlier
are answered. Seeds 1 to 4:

.. list-table:: Dead times, latest over four seeds, crossing paths at 6.0 ns (at 0 ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Previous RTL
     - Mended RTL
   * - Core reset, one pulse, FIFO takes from edge
     - 21 (18)
     - 21 (17)
   * - Core reset, two pulses
     - 23 (19)
     - 30 (27)
   * - Decoder reset, one pulse, write side open from edge
     - 14 (13)
     - 14 (13)
   * - Decoder reset, two pulses
     - 14 (13)
     - 17 (16)
   * - ``llr_valid`` after a decoder reset, earliest clk_dec edge
     - 15 (14)
     - 15 (14)

Single resets give the same figures before and after the mend. A second
pulse during the end of a handshake now costs a full second round, and
section 6.4 gives the 31st edge and reads answered from the 15th edge for
those cases.

5 Weaknesses and what was not checked
=====================================

* At the 6.0 ns bound the single-reset figures exceed section 6.4's by one
  or two edges in both RTLs (21 against the 19th edge, and an open write
  side at the 14th edge, which answers reads from the 12th, against the
  11th). With crossing paths of zero delay they hold. The routed delays of
  the crossing paths were not read.
* With late resolution, a word offered at the 3rd clk_core edge after a
  core pulse that spans no clk_core edge can be taken before the write side
  sees the reset, and is then lost. The merge writes nothing before the 6th
  edge after a core reset, so this was seen only in a scratch sweep that
  offers words earlier than the merge can.
* The handshake is checked by simulation, not by proof, and the dead-time
  figures are the latest seen in 16,000 rounds, not bounds.
* ``signoff run --only lock,design,bench,coverage,mutants`` passed on the
  mended RTL for both revisions (rev A0: lines 100%, branches 98.8%, the
  same three surviving mutants 7, 30 and 96 as before). Gate-level
  simulation, crossings and the rest of sign-off wait for the layout.
