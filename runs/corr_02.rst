=====================================================
Run corr_02: Flow Timing against Sign-Off Timing
=====================================================

1 Finding
=========

The flow's last extraction read setup 0.08 to 0.17 ns worse than sign-off
on the same database (run release_02: −0.038 ns against +0.120 ns). The
final database of run release_02 was timed again in OpenSTA sessions of
its own, in functional mode with ``scan_en`` and ``test_mode`` held at 0,
and one change at a time. The worst internal path is the same in every
session, ``g_unit[0].u_fb.u_acs.g_state[1].k5_q`` to
``g_unit[0].u_fb.metric[13]``.

.. list-table:: Setup WNS at the slow corner on the release_02 database
   :header-rows: 1
   :widths: 40 22 18 20

   * - Session
     - Standard-cell Liberty
     - SPEF
     - WNS (ns)
   * - Flow, both corners loaded
     - kit, revision 0.1.4
     - flow's closing round
     - −0.038
   * - Flow, both corners loaded
     - kit, revision 0.1.4
     - sign-off's
     - −0.038
   * - Slow corner alone
     - kit, revision 0.1.4
     - sign-off's
     - −0.038
   * - Slow corner alone
     - flow platform, revision 0.1.3
     - sign-off's
     - +0.128
   * - Sign-off's report, same path
     - flow platform, revision 0.1.3
     - sign-off's
     - +0.128

The extraction and the number of corners loaded change nothing on this
path. The whole offset comes from the Liberty: the flow reads the
standard cells from the kit in ``$PDK_ROOT`` (revision 0.1.4 of
4 November 2025), and sign-off reads the copy in the flow platform
(revision 0.1.3 of 13 June 2025). Revision 0.1.4 gives input pins a range
of capacitance in place of one value, and the timer takes the upper end
for setup, so every stage is loaded a little more. On the worst path the
data arrives 0.175 ns later with the kit's revision, and the required time
is 0.009 ns later. Sign-off's worst setup path of the run, +0.120 ns, is the
scan input path ``scan_in[4]`` to ``spare_262_sdfrbpq_1/SCD``.

2 Consequence
=============

The flow repairs against the kit's slower revision, which leaves sign-off
a margin of about 0.16 ns. A database that the flow reads at −0.04 ns
therefore passes sign-off. On the kit's current views, the design of run
release_02 misses setup by 0.038 ns on this path. Sign-off's configuration
keys ``[[corner]]`` ``lib`` could point it at the kit's revision. That was
not tried, and the choice of views for sign-off stays open.
