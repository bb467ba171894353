First static drop runs
======================

The first drop runs took the placed tile and the top at a spine of 151.2 um,
at the typical corner (0.7 V), with every data net at 0.5 toggles a cycle and
the clocks at their own rate, because the testbench's workload gives no
activity file yet. The tile was fed at its M6 pins, the top at the M9 straps
under its 70 bumps (``make ir-tile ir-top``). Each tile counts in the top with
the power of its own run and that of the top wires that its outputs drive.

Results
-------

.. list-table:: Worst drop, mV and % of 0.7 V
   :header-rows: 1

   * - Level
     - Power (mW)
     - VDD 1x
     - VSS 1x
     - VDD 1.25x
     - VSS 1.25x
     - Share at 1x
   * - tile
     - 43.7
     - 6.24 (0.89)
     - 6.41 (0.92)
     - 7.80 (1.11)
     - 8.01 (1.14)
     - 0.6
   * - top
     - 77.8 in cells, 369.8 in tiles
     - 9.39 (1.34)
     - 8.87 (1.27)
     - 11.74 (1.68)
     - 11.09 (1.58)
     - 1.8
   * - sum
     -
     - 2.23
     - 2.19
     - 2.79
     - 2.73
     - 2.4

The sum meets 3% at 1.25 times power. The top is inside its share, the tile is
over it. In the tile 112 of 35,379 supply pins drop more than 0.6%, all in the
rows along the spine edge, the notch floor and the notch wall, beyond the last
M6 strap. The average is 1.2 mV. The top's worst is a clock leaf buffer in the
channel between tiles 2 and 3 (9.2 mV), then the rows at the mouths of the
notches (8.0 mV).

Faults found on the way
-----------------------

The first top run dropped 5.0% on VDD (35.0 mV) and 3.7% on VSS, worst in the
spine rows just above the notch of tile 1::

  max_cap14025,VDD,M1,232.2540,102.3300,0.664983

The script that clears the top's grid out of the notches destroyed every strap
that touched a notch, and the M5 straps run from a notch across the whole
spine. It now cuts such a strap back to the notch edge, in passes until no
strap touches a notch, since one strap can cross two notches.

The next run, on the placed top, dropped 2.30% and 2.42%, worst at the clock
root::

  clk_root38,VDD,M1,251.0460,176.8500,0.683912

Before the clock tree the root buffer drives the whole clock net, so its
current is that of the tree. The runs now take the top after its clock tree
(1.20% and 1.20%). Adding the power of the top wires that the tiles drive,
which neither level had counted, gave the figures above.

Unchecked
---------

The activity is assumed, the tile has no clock tree yet (its clock power is
1.75 mW of 43.7), and the top used a stand-in tile and a timing view made from
the port budgets. The drop analysis joins a tile's power to its supply pins at
a few points, not at its cells. Sign-off's own drop check runs only on routed
layouts and was not run.
