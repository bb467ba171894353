Static drop with the workload's activity
========================================

The drop of the tile and of the top was computed with the activity of the
testbench's power virus (``+test=workload``) in place of the assumed 0.5
toggles a cycle of record ir-first, on the top of record top-placement and
the tile's placed database of its own flow. Every tool ran with 4 threads.

::

  make activity-top ir-tile ir-top

The simulation of both netlists takes about 20 s, the 16 tile runs and the
two top runs about 40 s together.

Activity
--------

The RTL runs the workload first, for its window. The placed netlists of the
top (after its clock tree) and of the tile then run the same bench in the
simulator, with the kit's RVT cell models renamed for the LVT and SLVT cells,
and write the activity of that window as SAIF. Both runs print the same
window and accept rate::

  FIGURE virus_accept_rate 0.800
  FIGURE workload_start_ns 205.1
  FIGURE workload_end_ns 1537.1

The SAIF names nets, not cell pins, and the timer's reader matched only the
ports with it (3,387 of about 160,000 tile pins). Each net's toggle count and
time high therefore go to the pin that drives it, as a density and a duty,
and the timer carries them to the loads. All 56,008 nets of the top and all
36,197 nets of each tile copy are in the SAIF. No net was unknown (X) in the
window.

Results
-------

.. list-table:: Power at 1x, typical corner, mW
   :header-rows: 1

   * - Level
     - Assumed activity (record ir-first)
     - Workload
   * - tile, highest of the eight copies (tile 2)
     - 43.7
     - 13.36
   * - top, its own cells
     - 77.8
     - 58.7
   * - top, the tiles with the wires that they drive
     - 369.8
     - 110.9

.. list-table:: Worst drop, % of 0.7 V
   :header-rows: 1

   * - Run
     - Top VDD 1x
     - Top VSS 1x
     - Sum VDD 1.25x
     - Sum VSS 1.25x
   * - workload, clock tree leaves at the notch mouths
     - 8.98
     - 9.07
     - not run
     - not run
   * - clock drops fixed at strap crossings, the tree builder still buffers behind them
     - 8.95
     - 8.86
     - 11.40
     - 11.28
   * - the tree left off the nets from the drops to the tiles
     - 2.38
     - 2.98
     - 3.19
     - 3.94
   * - two more M5 pairs on either side of each drop, 2.7 um up and down
     - 1.45
     - 1.88
     - 2.02
     - 2.55
   * - four more M5 pairs
     - 1.45
     - 1.85
     - 2.02
     - 2.51
   * - final: two more pairs, 5.4 um up and down
     - 1.445
     - 1.843
     - 2.015
     - 2.510

The tile drops 0.166% on VDD and 0.165% on VSS at 1x and 0.208% and 0.206%
at 1.25x, the same within 0.001 points for all eight copies. Its worst
points are the clock gates of the egress ports::

  u_egress.gen_port\[0\].u_port.u_flit_gate.u_icg,VDD,M1,30.3480,23.4900,0.698836

The sum meets 3% at 1.25 times power on both rails. The top is 0.04 points
over its planned share of 1.8% on VSS at 1x, the tile 0.43 points under its
share of 0.6%.

Cause and fix
-------------

The first workload run dropped 9% at the top, at the eight leaf buffers of
the clock tree that drive the tiles' clock pins::

  clkbuf_leaf_5_clk_spine38,VDD,M1,340.9560,251.3700,0.637177

The tile's view puts its whole clock network on the clock pin (694 fF, the
tile having no tree yet), so each of these BUFx24 draws about 0.7 mA, at the
notch mouth where the nearest M5 strap lay up to 5.4 um away along rails of
0.018 um. Away from them the top dropped at most 6.3 mV.

Each tile now has a clock drop of its own, fixed at the crossing of a VDD
strap on M5 and one on M6 nearest to the pin (``clock_drops.tcl``). The tree
builder first put a buffer of its own behind each drop, at the old place, so
the nets from the drops to the tiles are kept from it. The drop then still
fed its current through one via stack a rail, so two more M5 pairs stand on
either side of each drop, 1.08 um apart and 5.4 um up and down, with the
grid's own via stacks to the rails and M6 straps. Four pairs gained 0.03
points and cost routing, and were dropped. The worst points are still the
drops (10.2 mV VDD, 12.9 mV VSS). More than 15 um from them no pin drops more
than 6.7 mV, and the median is 1.7 mV.

Failed and unchecked
--------------------

The figures rest on the tile's placement without a clock tree, on the tile's
views with an ideal clock, and on the top after its clock tree, not on routed
layouts, so they are estimates. The tile's placed database is that of its own
flow at 02:48, while its views are from 01:54. The bench was the working copy
of ``tb/clos_top_tb.sv``. Sign-off's own drop check, which needs routed
layouts, was not run, and the new straps around the drops were not checked
for DRC.
