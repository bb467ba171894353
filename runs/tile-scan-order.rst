Tile: scan chains in clock-branch order
=======================================

The tile was built from synthesis to GDS at commit c7e12bb, which stitches the
scan chains again after the clock tree, and signed off with a copy of
``signoff/clos_tile.toml`` of commit 373c5ea whose files point at that build.
Its power is that of the whole workload run. The figures before are those of
record signoff-clean (commit 8171962). A build of commit af743f4, before the
change, gave the same layout to the cell.

::

  make BUILD=build/h-tile gds-tile
  make BUILD=build/h-tile scan-tile scan-bad
  signoff run build/h-tile/clos_tile.toml -j 4 --out build/h-tile/signoff

Cause
-----

The chains are stitched after global placement, in row order, before the
clock tree exists. The tree then hangs neighbouring flops on different leaf
nets, and 5,646 of the 7,221 scan inputs took their data from a flop on
another leaf net. The flow times the shift paths at the functional period with
``scan_en`` free and keeps 6 ps of hold in hand, so a shift path whose
capturing leaf is clocked later than its launching leaf by more than about
10 ps needs a buffer. Before the repair after the tree, 2,537 scan inputs were
short of the 6 ps, and the routed tile held 3,417 hold buffers on paths from a
flop to a scan input.

Fix
---

The hook after the tree (``flow/clos_tile/clock_tree.tcl``) stitches the
chains again before the repair. The flops are grouped by the net at their
clock pin (466 nets, a leaf of the tree or the output of a clock gate). The
groups are ordered by their centre in bands about 4.8 um high, alternately
left to right and right to left, and within a group each next flop is the
nearest one left. The sequence is cut into the 16 chains, 451 or 452 flops
each, between the same port buffers as before. Only scan inputs and the pins
at the chain ends are reconnected. Buffers and inverters that drove a freed
scan input alone are removed (14 cells). The chain report is written again,
with the inverters on the port paths counted, and the flow copies it for the
scan-shift check.

A chain now steps from one leaf net to another 465 times. Before the repair
184 scan inputs were short of the 6 ps, 24 of them below 0, and every shift
path within one leaf net kept at least 8.3 ps.

The first version followed each ``scan_out`` path back to the last flop and
moved the first cell after it. On chain 2 that cell was a slew buffer
(``load_slew5455``) that also drove 18 functional loads, which then followed
the new last flop. The scan shift passed, and sign-off's rtl and equiv checks
failed::

  fail registers: 49 of 7221 registers' next states differ from the RTL:
  u_ingress.g_port[0].u_queue.first_vector[0], ...

The chain is now cut after the last net that leads to the port alone.

Results
-------

Timing, power and area are sign-off's. The hold buffers are the cells named
``hold*`` in the final DEF, sorted by what drives the first of each string.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (8171962)
     - After (c7e12bb)
   * - Cells, taps and fillers left out
     - 41,481
     - 38,534
   * - Cell area (um2), utilization (%)
     - 6,052.4, 57.7
     - 5,818.2, 55.5
   * - Hold buffers in the routed tile
     - 5,811
     - 2,782
   * - of them after a flop or ``scan_in`` (scan chains)
     - 3,441
     - 298
   * - of them after ``cl_flit`` and ``eg_flit``
     - 2,326
     - 2,458
   * - Hold buffers added after the tree, at global route
     - 5,182, 725
     - 2,204, 578
   * - Shift steps between leaf nets
     - 5,646
     - 465
   * - Flop-to-flop shift wire, placed estimate (um)
     - 31,017
     - 24,099
   * - Signal wire, routed (um)
     - 323,952
     - 318,616
   * - Setup WNS func SS at outputs, into registers (ps)
     - +2.7, +5.8
     - +1.2, +3.2
   * - Hold WNS func FF (ps)
     - +3.9
     - +5.1
   * - Power, ``test=workload`` at TT (mW)
     - 12.99
     - 13.23
   * - Power, the flow's final report at the slow corner (mW)
     - 34.6
     - 37.6

The tree is built as before (599 buffers). Sign-off reads 20.1 ps of skew and
42.3 ps of slew at the clock pins (20.7 and 43.2 before), 0.19% of static
drop on VDD, no DRC marker, LVS clean and no router violation.

The worst setup paths are those of the earlier runs, from ``mi_flit`` to
``mi_win[4]`` and from ``up_win`` into the ingress queues. The placement is
unchanged, and the two figures move by a few picoseconds with the repair's
choices from run to run. An earlier build of this change with the chain fault
above missed setup by 11.5 ps at ``waiting[3]``.

Sign-off's power rose by 0.24 mW. By instance, the hold buffers take 0.09 mW
less, the flops, which now drive their shift wires without a buffer, 0.13 mW
more, and the other logic 0.21 mW more. The flow's final report propagates a
default activity from the inputs, which the chain order changes. With 0.1 on
every net instead, the same two layouts give 20.0 and 19.7 mW.

Failed and unchecked
--------------------

The scan shift passes on all 16 chains (``scan tile: 16 chains, 16 pass``),
and ``scan-bad`` fails on its bad report for chains 0, 1 and 2, as it must.
Every check of sign-off passes but record::

  fail cell_area_um2 5818.2, recorded as 6052.4 (within 121)
  SIGNOFF FAIL clos_tile (not signed off): 27 passed; failed: record

``runs/signoff.csv`` still holds the figures of commit 8171962 and must be
written again (``make signoff-tile SIGNOFF_FLAGS=--record``) before the tile
signs off.

The hold buffers behind ``cl_flit`` and ``eg_flit`` are most of those left.
Before the repair 4,396 data inputs were short of hold, 4,395 of them in the
ingress queues and egress FIFOs behind these two ports, whose minimum input
delay is 0 ps after the mean clock arrival. The scan order does not reach
them.

The chains do not yet take the latency of each leaf into account. A step
from an early leaf to a late one still needs a buffer, and 172 of the 465
steps were short of the 6 ps before the repair.

The sign-off configuration has since taken the tile's power in the power
virus's window and feeds its drop at the crossings of the top's straps. This
layout was not signed off with them. The top's views and the flat timing
were not written again from this tile.
