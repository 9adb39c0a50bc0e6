=======================================================
Run views_01: Hand-off Liberty on Each Corner's SPEF
=======================================================

1 Purpose
=========

Up to commit 2b5fed3 ``flow/handoff.tcl`` extracted once, in the slow
session, at the nominal corner, and the slow, typical and fast sessions all
wrote their Liberty on that one SPEF. Sign-off times slow with maximum RC
and fast with minimum RC (capacitance times 1.12 and 0.88), so the slow view
was optimistic for setup and the fast view for hold. From commit 4ef0212
each session extracts its own corner with sign-off's factor and writes its
Liberty on that SPEF (Claystone-DMD Demodulator: Integration Notes,
section 7).

2 Run
=====

The rev A0 database is not a release database: it was finished from the
first repair round (``make finish ROUTED=5_route``) in a copy of build A of
run release_08, whose stages up to that round equal run fence_02's, so as
to have a final database within the working period. On it:

.. code-block:: text

   make views ROUTED=5_route                                  (4ef0212)
   BUILD_DIR=oldviews CORNER=slow|fast openroad handoff.tcl   (2b5fed3's script)
   signoff run signoff/demod.toml --only slack --out so_slack -j 3

Arcs were read from the written Liberty files; sign-off's figures are the
slacks of its ``slack`` check for the same pins.

3 Results
=========

Output ``llr_valid``, arc from ``clk_dec`` (rising edge), cell_rise at the
first two load indices (0.001 and 0.0234 pF) and interpolated at the SDC's
load of 0.015 pF:

.. code-block:: text

   corner  view          0.001 pF  0.0234 pF  0.015 pF
   slow    nominal SPEF  1.6010    1.7039     1.665
   slow    own SPEF      1.6556    1.7585     1.720     (+0.055 ns)
   fast    nominal SPEF  0.7406    0.7835     0.767
   fast    own SPEF      0.7122    0.7551     0.739     (-0.028 ns)

Input ``llr_ready``, constraints against ``clk_dec`` (rising):

.. code-block:: text

   corner  view          setup rise  setup fall  hold rise  hold fall
   slow    nominal SPEF  0.8682      0.8684      0.4470     0.3565
   slow    own SPEF      0.8901      0.8642      0.4821     0.3884
   fast    nominal SPEF  0.2875      0.2971      0.2634     0.2295
   fast    own SPEF      0.2860      0.3025      0.2424     0.2096

Sign-off on the same database, mode func:

.. code-block:: text

   path                              slow             fast
   clk_dec to llr_valid, output      setup +3.542     hold +0.159
   llr_ready to llr_data[1], input   setup +1.601     (setup +2.887, llr_data[8])
   llr_ready to spare_valid, input   (hold +0.395)    hold +0.118

4 Findings
==========

The slow view's clock-to-output now grows by 0.055 ns and the fast view's
falls by 0.028 ns, each toward sign-off's corner, and each corner's SPEF is
delivered beside its Liberty. The figures of sign-off are slacks against
the port budgets, counted from the mean clock arrival at the registers, so
they stand beside the arcs but are not the same quantity: an arc counts
from the ``clk_dec`` pin. A timing run of a top level that reads the views
against sign-off's own paths was not made. The views of the release
database are written by the release run.
