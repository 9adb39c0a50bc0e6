=====================================================
Run setup_eco_01: Sign-Off on the Kit's Liberty
=====================================================

1 Finding
=========

Sign-off times the standard cells on the copy of the Liberty in the flow
platform (revision 0.1.3) unless the configuration names others, and the
flow reads the kit's own in ``$PDK_ROOT`` (revision 0.1.4), whose input
pins carry more capacitance (run corr_02). The final rev A0 database of run
release_04 build A was timed by sign-off on both, with ``--only timing``
and, for the kit's views, a trial configuration that added three
``[[corner]]`` entries naming the kit's slow, typical and fast files:

.. code-block:: text

   platform's views  PASS  slack  setup +0.138 ns, hold +0.070 ns
   kit's views       FAIL  slack  setup/func/slow_1p08V_125C: -0.064962 ns,
                           g_unit[0].u_fb.metric[104]$_DFF_P_/Q to
                           g_unit[0].u_fb.metric[44]$_DFF_P_/D;
                           1 of 19492 endpoints miss; hold +0.026 ns

On the kit's views sign-off read what the flow's own extraction of the
closing round read (−0.065 ns on the same path), so the released database
met setup only on the older views. The path runs through 20 cells of the
ACS loop, among them an ``sg13g2_o21ai_1`` that drives 40 fF at a 0.64 ns
slew and an ``sg13g2_nand4_1`` into the endpoint at a 0.41 ns slew. The
closing round had repaired it, by sizing and pin swaps, to +0.110 ns on the
second round's extraction with a margin of 0.1 ns; its reroute of 152 nets
then cost the path 0.175 ns, and nothing repaired on the closing round's
own extraction.

2 Change
========

Commit e7b1907:

- ``flow/setup_eco.tcl``, stage ``5_6_eco`` (``make setup-eco``), which
  ``make finish`` now reads by default: it reads the closing round's
  database and extraction, repairs setup by sizing and pin swaps alone with
  the closing round's margin of 0.1 ns, repairs hold, legalises only the
  changed cells, routes only the nets whose pins changed or moved, and
  extracts again.
- ``signoff/demod.toml`` and ``signoff/demod_a1.toml`` name the kit's
  standard-cell Liberty for the three corners, so that sign-off, the flow
  and the hand-off views read the same files.
- The procedures that the closing round and the ECO share move to
  ``flow/round_procs.tcl``.

3 Build
=======

The build started from a copy of build A of run release_04 and ran commit
e7b1907 with the same environment as the release runs (four threads,
``setarch -R``). Make found every stage up to the second repair round
current by its digest. The closing round ran again, since its script
changed, and gave the digest of run release_04 (``e40cd128e2d8``), so
moving its procedures changed nothing in its result. The ECO stage then ran
for the first time in the flow; a trial of the same script on a copy of the
release_04 database had given the same DEF digest before the commit.

.. code-block:: text

   extracted before: setup -0.065 ns, hold 0.003 ns
   RSZ-0094 Found 16 endpoints with setup violations   (margin 0.1 ns)
   RSZ-0051 Resized 4 instances: 4 up
   RSZ-0043 Swapped pins on 6 instances
   cells added or resized: 4
   nets to reroute: 22
   antenna rounds: 0
   markers: 0
   setup WNS slow  ns      0.055
   hold  WNS fast  ns      0.003

Sign-off's timing group on the ECO's final database:

.. code-block:: text

   platform's views  setup +0.224 ns, hold +0.070 ns (trial, before the commit)
   kit's views       setup +0.055 ns, hold +0.026 ns
   rev A1, kit's     setup +0.055 ns, hold +0.014 ns

The ECO took 9 minutes, 6 of them in the detailed route.

4 Sign-Off
==========

The full sign-off of this build, ``make signoff SIGNOFF_FLAGS=--record``,
was not run: the build folder was lost with the machine's cache before it
could start, so only the timing group above was read on this build. The
figures of commit e7b1907 come from its clean builds (run release_06).

5 Not Done
==========

- This build is not a clean checkout: it went on from the stages of run
  release_04. No release has been made of commit e7b1907 or later.
- Rev A1's hold is +0.014 ns on the kit's views, on the path that rev A1
  adds; rev A0's worst hold is +0.026 ns, on ``scan_in[2]`` to
  ``spare_372_sdfrbpq_1/SCD``.
- ``flow/post_route.tcl`` and ``flow/repair_round.tcl`` keep their own
  copies of procedures that ``flow/round_procs.tcl`` now holds, since moving
  them would rebuild those stages.
