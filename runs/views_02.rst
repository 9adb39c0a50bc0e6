======================================================================
 Run views_02: Hand-off Liberty of the Record Build, Before and After
======================================================================

1 Purpose
=========

Run views_01 compared the hand-off Liberty written on one nominal SPEF (up
to commit 2b5fed3) with the Liberty that each corner now writes on its own
SPEF (from commit 4ef0212), on a rev A0 database finished from the first
repair round. This run makes the same comparison on the final rev A0
database of the record build (run release_09, build A), whose views
``make signoff`` wrote with the flow of commit 4ef0212.

2 Run
=====

.. code-block:: text

   views of build A (release_09)                               4ef0212's flow/handoff.tcl
   BUILD_DIR=oldviews CORNER=slow|fast openroad handoff.tcl     2b5fed3's script, same database
   python3 scripts/port_arcs.py oldviews/*.lib build/a0/views/*.lib

``scripts/port_arcs.py`` reads the clock-to-output rise of ``llr_valid``
at the table's first two loads and interpolated at the SDC's 15 fF, and the
setup and hold constraints of ``llr_ready`` at the tables' first entry. It
stopped with an error on a view in which ``llr_ready`` was renamed.
Sign-off's figures are those of run release_09's rev A0 sign-off, mode
func.

3 Results
=========

Output ``llr_valid``, arc from ``clk_dec`` (rising edge), cell_rise in ns:

.. code-block:: text

   corner  view          0.001 pF  0.0234 pF  0.015 pF
   slow    nominal SPEF  1.6005    1.7034     1.665
   slow    own SPEF      1.6550    1.7579     1.719     (+0.054 ns)
   fast    nominal SPEF  0.7403    0.7832     0.767
   fast    own SPEF      0.7120    0.7549     0.739     (-0.028 ns)

Input ``llr_ready``, constraints against ``clk_dec`` (rising), in ns:

.. code-block:: text

   corner  view          setup rise  setup fall  hold rise  hold fall
   slow    nominal SPEF  0.8687      0.8689      0.4465     0.3559
   slow    own SPEF      0.8907      0.8647      0.4815     0.3878
   fast    nominal SPEF  0.2878      0.2974      0.2631     0.2292
   fast    own SPEF      0.2862      0.3027      0.2422     0.2093

Sign-off of the same database (run release_09), slacks in ns:

.. code-block:: text

   path                              slow                      fast
   clk_dec to llr_valid, output      setup +3.542, hold +0.477 setup +3.909, hold +0.159
   llr_ready to llr_data[1], input   setup +1.601              (setup +2.887, llr_data[8])
   llr_ready to spare_valid, input   (hold +0.396)             hold +0.118

4 Findings
==========

On the record build's database the views move as in run views_01: the
slow view's clock-to-output of ``llr_valid`` grows by 0.054 ns and the
fast view's falls by 0.028 ns, each toward sign-off's corner. Sign-off's
figures are slacks against the port budgets, counted from the mean clock
arrival at the registers, so they stand beside the arcs and are not the
same quantity. The rev A1 views were written by the same run and were not
compared. A top-level timing run that reads the views was not made.
