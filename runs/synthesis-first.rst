First synthesis and the queue depth
===================================

The tile and the top were synthesized at the slow corner (SS, LVT with SLVT
for late paths) with the project's synthesis script, registers kept and scan
flops not yet swapped in. The tile was synthesized again at each queue depth
that the plan allows, from a copy of the RTL with only ``QUEUE_DEPTH`` changed
in the parameter package, to choose the depth.

.. list-table::
   :header-rows: 1

   * - Level
     - QUEUE_DEPTH
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
     - SLVT cells
     - Commit
   * - ``clos_tile``
     - 4
     - 29,306
     - 7,221
     - 76
     - 4,598
     - 2,814
     - 1ec3841
   * - ``clos_tile``
     - 5
     - 31,294
     - 7,689
     - 80
     - 4,927
     - 3,169
     - 1ec3841, depth changed
   * - ``clos_tile``
     - 6
     - 33,925
     - 8,161
     - 84
     - 5,332
     - 3,467
     - 1ec3841, depth changed
   * - ``clos_top`` (tiles as black boxes)
     - 4
     - 12,307
     - 5,821
     - 69
     - 2,064
     - 1
     - 82dd8e8

The plan estimates 27,000 cells for a tile and 14,000 for the top's own logic.
Depth 4 comes nearest the tile estimate (8.5% over), and every larger depth
only adds entries, so ``QUEUE_DEPTH`` stays 4. The flops and the inverter that
each of them needs (the kit's flops have only an inverting output) make up
about half of the tile's cells, so the planned size is corrected to about
29,000 cells a tile. The locked ceilings (54,000 for the tile, 28,000 for the
top, so that synthesis may hold 1.5 times those) are far from both counts.

At depth 4 a tile holds 5,120 flops of flit data (16 queue entries, 48 egress
FIFO entries and the eight ``mo`` and four slice registers, 80 bits each), so
the rest of the 7,221 flops is control. The top's 5,821 flops are mostly the
64 link stages (5,184).

The first count, before the middle and slice output registers kept their
egress and port fields (commit 7931c4b with the top at 82dd8e8), was 29,164
cells and 7,189 flops for the tile.
