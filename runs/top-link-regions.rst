Top: placement of the link stages
=================================

Six global routes of the top at a spine of 151.2 um decided how the 64 link
stages are held beside the middle switch that they feed. The first four ran
with a stand-in tile of 115.776 x 90.72 um and no timing view of the tile, the
last two with the stand-in at the tile's synthesized height of 95.04 um and a
timing view made from the tile's port budgets. Overflow is the router's total
over M2 to M7, in tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Link stages held by
     - Overflow
     - What the congestion map showed
   * - A
     - one fence for each middle switch, the tile's width by half the spine
     - 8,854
     - stages piled against the fence edges at the middle channel, the centre
       line of the bisection
   * - B
     - the same fences widened by half a channel, density 0.15
     - 30,533
     - the inverters behind the link flops, which belong to no fence, pushed
       out of the spine into the channels and the left edge
   * - C
     - eight fences for each middle switch, one for each ten flit bits over
       their tile columns, half the spine deep
     - 17,957
     - the same inverters still outside
   * - D
     - C, 16.2 um deep, with each flop's inverter in its fence
     - 2,455
     - overflow left at the notch floors and walls
   * - E
     - D, with the tile's timing view
     - 269,637
     - the edge rows jammed with repeaters
   * - F
     - D, released after global placement
     - 3,742
     - overflow left at the notch floors and walls and at the tile edges
       beside the middle channel

Cause
-----

A region acts as a fence both ways: its members must stay inside, and every
other cell must stay out. In A to C the fences covered the rows along the tile
edges, where the inverters behind the link flops and, in E, the repeaters of
the long links belong. In run B an inverter between a link flop at (36.8,
247.1) and its tile pin at (39.7, 248.4) was legalized at (2.8, 261.4). In run
E repair inserted 12,446 buffers, and those of links that run along a tile
edge were legalized into the rows between the die edge and the tiles, up to
95 um from their wire::

  max_cap5681 at (135108,4590) from gen_tile\[0\].u_tile/mo_flit[211] to {gen_tile\[2\].u_tile/eg_flit[51]}

Fix
---

The link stages are held in bands 16.2 um deep along each tile's spine edge,
one region for each ten flit bits over the tile columns of those bits, and
each flop takes its inverter along (``flow/clos_top/regions.tcl``). The
regions hold during global placement only and are removed after it
(``flow/clos_top/release_regions.tcl``), so that repair, the clock tree and
legalization use every row. The link stages then stay in their bands, as the
placed picture of the spine shows.

Unchecked
---------

The runs used the stand-in tile and the budget view, not the tile's own
abstract and views. Runs A to D also had a grid without the notch cut that the
later runs have (record ir-first), so their figures compare only with each
other.
