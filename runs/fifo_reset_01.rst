==============================================================
Run fifo_reset_01: Rev A1's FIFO Clip Level Under a Core Reset
==============================================================

1 Purpose
=========

Rev A1's FIFO corrects a stored LLR with the clip level of the merge
(Claystone-DMD Demodulator: Specification, section 10.1). Up to commit
2b5fed3 the level came straight from the merge's ``limit`` register, which
the core reset clears at once, so a core reset between two clk_core edges
changed the memory's data input between edges, against section 6.1. The
check ``make fifo-reset-a1`` (``tests/fifo_reset_a1_tb.sv``) runs rev A1's
merge and FIFO together under random core and decoder resets, with the
synchronizers resolving late at random, and with a directed case in each
run: ``CLIP`` = 8, a window's 64th beat clipped by the merge to −9 and taken
by the FIFO's write register at one edge, ``rst_core_n`` falling 1 ns before
the next edge, and the FIFO's core reset synchronizer held one edge late.
Every change of the memory's write enable, address and data and of the
write pointers must fall on a clk_core edge, and every LLR at the port must
lie within −L..L of its window. This run shows the check failing on the
previous patch and passing on the mended one.

2 Run
=====

A clean checkout of commit 4ef0212 in a build folder of its own, Icarus
Verilog 13, one core:

.. code-block:: text

   make fifo-reset-a1 OWNCHECK=build/own_new        (eco/a1_rtl.patch of 4ef0212)
   git show 2b5fed3:eco/a1_rtl.patch > eco/a1_rtl.patch
   make fifo-reset-a1 OWNCHECK=build/own_old        (the previous patch)
   git checkout eco/a1_rtl.patch
   make fifo-reset OWNCHECK=build/own_a0            (rev A0's FIFO alone)

Each run of ``fifo-reset-a1`` is UNITS:SEED: 1:1 to 1:4, 2:1 to 2:4 and
1:8. Each took about 2.7 s.

3 Results
=========

.. code-block:: text

   previous patch (fifo_limit = limit)
   units 1 seed 1: FAIL: 3908 words, 549 resets, 182 violations (170 between edges, 12 at the read port)
   units 1 seed 2: FAIL: 3674 words, 526 resets, 170 violations (159 between edges, 11 at the read port)
   units 1 seed 3: FAIL: 3916 words, 515 resets, 157 violations (146 between edges, 11 at the read port)
   units 1 seed 4: FAIL: 3883 words, 514 resets, 177 violations (169 between edges,  8 at the read port)
   units 2 seed 1: FAIL: 4299 words, 534 resets, 171 violations (160 between edges, 11 at the read port)
   units 2 seed 2: FAIL: 3870 words, 555 resets, 150 violations (144 between edges,  6 at the read port)
   units 2 seed 3: FAIL: 4132 words, 530 resets, 175 violations (158 between edges, 17 at the read port)
   units 2 seed 4: FAIL: 4198 words, 521 resets, 187 violations (173 between edges, 14 at the read port)
   units 1 seed 8: FAIL: 3897 words, 535 resets, 188 violations (164 between edges, 24 at the read port)

   first lines of units 1 seed 1
   3652.133 ns: directed case, word 166 at clip level 8 taken at 3645.991 ns, rst_core_n falls
   3652.133 ns: write_limit changed from 0008 to 001f between clk_core edges (last edge 3645.991 ns)
   3652.133 ns: store_word changed from 2e38 to 2df7 between clk_core edges (last edge 3645.991 ns)
   units 2 seed 1, at the port
   5301.370 ns: word 235 delivered as 2df7, taken as 2df7, expected 2e38 (clip level 8)
   5301.370 ns: LLR -9 of word 235 outside -8 to 8

   mended patch (fifo_limit from limit_held_n)
   units 1 seeds 1 to 4, units 2 seeds 1 to 4: PASS, 0 violations
     (3,674 to 4,299 words and 514 to 555 resets a run)
   units 1 seed 8: FAIL: 3897 words, 535 resets, 24 violations (0 between edges, 24 at the read port)
   7509.370 ns: word 5800 delivered after word 347, but not taken

   rev A0 fifo-reset
   seeds 1 to 4: 0 errors
   seed 23: 3992 words, 9 errors
   85565370 word 4082 written before the clear at 4086
   85589370 word 4067 after 4084

4 Findings
==========

On the previous patch every run fails, with 144 to 173 changes of the
memory's inputs between edges, every one at a fall of ``rst_core_n``, and
the directed word reaches the port as −9 in two or three of the four
directed cases of a run; the others are cut by the reset. On the mended
patch no input of the memory changes between edges in any run, and the
directed words that reach the port arrive as −8.

Run 1:8 of the mended patch, and seed 23 of rev A0's own FIFO reset check,
fail for a cause that the patch does not touch: the FIFO's clear handshake.
In run 1:8 three ``rst_core_n`` pulses come close together, the last one
2 ns long. It sets ``write_hold`` again while ``read_ack_seen`` is still
high from the round before, whose ``read_ack`` the read side has already
dropped, so the old acknowledge clears the new hold and the write side
resumes and takes words before the read side has seen the new hold. The
read side then clears and acknowledges, the write side clears its pointer,
and the read side resumes while its synchronizer still holds the old write
pointer, so it delivers words that were never taken in this round. Seed 23
of rev A0 fails the same way. Section 6.1 of the specification states that
both sides resume with empty pointers, and the Integration Notes, section
3.2, allow a reset at any time and for any length, so this is a fault of
rev A0's FIFO, found by the wider seeds of this check. Both runs stay in
the checks as listed misses.

5 Weaknesses of the check
=========================

The simulation is of the RTL, without delays: the merge's word at the reset
edge is the clean value after the reset, so a corrupt word at that edge is
not exercised, and a glitch inside a netlist is not seen. Whether the −9
reaches the port depends on the read side's timing, so the failure that
every run shows on the previous patch is the change between edges. The unit
model sends plain windows with markers and responses, and markers' contents,
``llr_first`` placement, window completeness and the status counters are
not checked. L is drawn from 1 to 31, since ``CLIP`` ignores a write of 0,
and only ``test_mode`` = 0 at the rated clock periods is run.
