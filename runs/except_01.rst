=====================================================
Run except_01: Endpoints under the Reset Bounds
=====================================================

1 Finding
=========

Sign-off records the count of endpoints that each timing exception covers,
and holds the count exactly. Rev A0 gave 2,812 in the build of run
signoff_06 and 2,800 in run release_02, with 6 more timed endpoints in the
first, so a clean build passed or failed its record by draw. Sign-off's
exception audit of run release_02 attributes all but 100 of the 2,800 to
the reset bounds of shift mode:

.. code-block:: text

   covers  set_max_delay   flow/constraints/shift.sdc:89  1306
   covers  set_false_path  flow/constraints/shift.sdc:91  1306

Both commands were written ``-from [get_ports {rst_core_n rst_dec_n}]``
alone, so they covered every pin that a path from the reset pins ends on.
The endpoints reached from the reset pins in shift mode were listed with
OpenSTA (``find_timing_paths -path_delay min_max -from`` both pins, slow
corner) on two final databases: run release_02 and the fence-joining build
of run route_16. The database of run signoff_06 was no longer at hand, so
its list was not read.

.. list-table:: Endpoints reached from the reset pins, shift mode
   :header-rows: 1
   :widths: 40 20 20

   * - Pins
     - release_02
     - route_16
   * - Register clear pins (RESET_B)
     - 1,305
     - 1,305
   * - ``u_fifo.u_core_reset_sync.stage1/D``
     - 1
     - 1
   * - Antenna diode inputs
     - 0
     - 7
   * - Total
     - 1,306
     - 1,313

The lists differ only in seven antenna diodes (``ANTENNA_149/A`` to
``ANTENNA_154/A`` and ``ANTENNA_169/A``) that the router's antenna repair
put on the reset nets. Their number follows the routing, so the count of
excepted endpoints did too. The excess of 12 in run signoff_06 fits six
diodes under two commands, but that database was not read. In functional
mode the bounds covered six pins: the four clear pins of the two reset
synchronisers, and one input of each bypass gate (``_208213_/A_N`` and
``_210509_/A1``), where the path ends because test_mode is held at 0.

2 Fix
=====

The reset bounds of both modes now end on fixed pins: every register's
asynchronous pins (``all_registers -async_pins``) and the data input of the
FIFO's core-reset synchroniser, the only data pin that the reset pins reach.
The diodes are then outside the bounds and, with no input delay on the
reset pins, untimed. On the same two databases the reach under the new
constraints is 1,306 in shift mode for both, and 4 in functional mode,
where the bypass gates' inputs now fall outside the bound as well. The
early sign-off run on the placed database of commit 7e72548 gives 2,796
excepted endpoints and 28 exceptions.

Not checked here: whether any other exception's reach changes with a
repair's edits. The remaining exceptions end on named synchroniser pins or
on a clock, which leaves diodes out.
