=================================================
Run ndr_01: Connectivity Stop of the Own Tree
=================================================

1 Finding
=========

Runs route_15 and route_16 stopped in the second repair round's detailed
route with ``DRT-0206`` on 24 of the own tree's trunk and H-tree nets:

.. code-block:: text

   Error: clock_trunk_clk_core_net_0 1 pin not visited #guides = 5
   Error: checkConnectivity break, net clock_htree_net_45
   [ERROR DRT-0206] checkConnectivity error.

This run read the records of runs post_05, route_15 and route_16 and the
router's connectivity check, and tried to repeat the stop on a small case.
No detailed route of the block was run.

2 Records
=========

The following facts bound the cause.

* Every failing net is a trunk or H-tree net, the only nets of the block
  that carry the rule of double width and spacing (``clock_trunk``). The
  stock tree's clock nets went through the same rounds in runs route_15,
  route_16 and every release build without the stop.
* The nets were already broken when the second round began. The
  extraction of the first round's database in run post_05 left 25 clock
  tree drivers without extracted wire, the first of them
  ``clock_trunk_clk_core_0/X``, which drives ``clock_trunk_clk_core_net_0``,
  the first net that the router names. The SPEF holds that net, so its wire
  exists but does not reach its driver.
* The router's connectivity check looks only at the nets that the router
  changed in its own run. The first round changed none of these nets after
  they broke, so it passed them. The second round sent 792 nets to the
  router, some of them beside the trunk and H-tree, and the router's rip-up
  reached the broken nets and checked them.
* ``#guides = 5`` is the count of route shapes left on the net, joined to
  one of its two pins. A 730 um trunk net needs two via stacks and the run
  between them, so most of its wire was gone.
* The router's reader takes every segment of an existing wire at the
  layer's default width and drops the rule that the path carries, so a
  router run reads the trunk's 0.40 um wires back at the default width.
  Whether that plays a part was not found.

The cause therefore lies in the first repair round (``flow/post_route.tcl``
with the round procedures of that commit), which left the double-width
nets with wires that no longer reach a pin, and not in the second round,
which only finds it.

3 Reproduction
==============

Three sg13g2_buf_16 stages on a 900 um strip drove four flops, with the
trunk rule on all three nets, and were placed, routed and taken through
two rounds as the repair rounds run them (incremental global route around
the change, detailed route, write, read):

.. code-block:: text

   change in each round                        DRT-0206   trunk nets after round 2
   diode added to the first trunk net          none       routed, every pin reached
   antenna repair after the detailed route      none       routed, every pin reached

The incremental global route destroyed the wire of a net whose pins had
changed, and the antenna repair destroyed the wire of the net that it
repaired, and the router routed each again whole. The small case has no
memory, so it lacks the three features of the block's rounds that touch
the trunk: the Metal4 obstruction that the rounds put over every memory
for the router (the first detailed route has none), the global route with
the memories typed as core cells, and double-width wires over the banks,
where Metal5 is the only free layer.

4 Outcome
=========

The cause is narrowed to the first repair round and to the double-width
nets, and was not pinned to one command. The test that settles it is the
own tree's first round on the block with the wire of every trunk and
H-tree net counted, and its pins checked for a connection, after each
command that can change a wire: the incremental global route, both
antenna repairs and each detailed route, with and without the Metal4
obstruction. That costs a detailed route of the block (about an hour) and
was not run here.

5 Not Checked
=============

Whether the first round's router or the antenna repair cut the wires, and
whether the nets route through the rounds without the rule, were not
checked. No run of this record reached detailed routing.
