Tile: clock tree, routing and the first sign-off
================================================

The tile ``clos_tile`` was synthesized, placed, given its clock tree, routed
and signed off from the placement scripts of commit eb79fb4 with the flow
changes of this run in the working tree. Its RTL is that of commit 1ec3841,
which registers the whole flit at the middle and slice outputs, so synthesis
and placement ran again before the tree. Every tool ran with 4 threads and
detailed routing with 8.

::

  make place-tile timing-tile check-floorplan-tile
  make route-tile gds-tile
  make signoff-tile SIGNOFF_FLAGS=--record
  signoff run signoff/clos_tile.toml -j 4 --only slack,electrical \
    --out build/signoff/clos_tile-slack

Placement, tree, routes and GDS take about two and a half minutes together. A
whole sign-off run took 32 to 35 minutes, and the check clocks alone 20.

Flow
----

The tree is built from the clock pin on the notch wall, with the trunks on M5
and M6 and clock wires estimated with the resistance of M5. The tree builder
is bounded to 40 ps of skew and 60 ps of slew, and balances the 76 gated
branches against the free registers. After the tree the flow sets
``::clock_tree_built``, reads ``constraints/clos_tile.flow.sdc`` again, so
that the port delays count from the tree's mean arrival, and repairs setup
and hold at the slow and the fast corner together. That SDC leaves
``scan_en`` free, so that the shift paths get hold repair, and the repair
keeps 5 ps of setup and 6 ps of hold in hand. Global routing repairs again,
then detailed routing, fillers and the final report follow. The DEF and the
netlist come from the final database, and the GDS is streamed by KLayout with
the pin shapes copied to the drawn layers.

Results
-------

Timing in the flow is that of the router's own timer, on estimated wires up
to global routing. Timing after routing is sign-off's, on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Clock tree
     - Global route
     - Routed (sign-off)
   * - Cells, taps and fillers left out
     - 34,464
     - 40,557
     - 41,481
     - 41,481
   * - Cell area (um2)
     - 5,461.8
     - 5,941.6
     - 6,052.4
     - 6,052.4
   * - Utilization of the core (%)
     - 55.4 of the rows
     -
     -
     - 57.7, taps included
   * - Setup WNS, TNS at the slow corner (ps)
     - -2.1, -2.2
     - -36.8, -244.1
     - -38.6, -256.8
     - +2.7, 0
   * - Hold WNS at the fast corner (ps)
     - +18.7 (slow)
     - +6.4
     - +5.7
     - +3.9

The setup misses in the flow at the tree and at global route are the eight
``mi_win`` outputs alone (see Causes and fixes). Synthesis gave 29,306 cells
with 7,221 registers and 76 clock gates. Of the cells added after placement,
5,907 are hold buffers (5,182 after the tree and 725 at global route), almost
all on the shift paths from a flop to the next one's scan input.

.. list-table:: Sign-off timing of the routed tile, worst slack (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +2.7 (``mi_flit[228]`` to ``mi_win[4]``), +5.8 into registers
     - +11.2
   * - func
     - TT
     - +56.8
     - +9.4
   * - func
     - FF
     - +81.9
     - +3.9
   * - shift
     - SS
     - +1,750.7
     - +11.2
   * - shift
     - TT
     - +1,808.0
     - +9.4
   * - shift
     - FF
     - +1,838.6
     - +3.9

No endpoint misses in any mode or corner, so every TNS is 0.

.. list-table:: Clock tree
   :header-rows: 1

   * - Figure
     - Value
   * - Buffers, levels
     - 599, 6
   * - Mean arrival at SS, TT, FF (ps)
     - 179.1, 132.3, 106.5
   * - Skew over all registers (ps)
     - 20.7
   * - Registers at ports, furthest from the mean (ps)
     - 10.7, against 44.4
   * - Slew at the clock pins at TT (ps)
     - 43.2, against 60
   * - Clock wire on M5 and M6, on M2 to M4 (mm)
     - 13.4, 15.3

Global routing ends with no gcell edge short of tracks. 38 edges exceed the
capacity left after the router's 25% reserve by 40 tracks, and all of these
still have free tracks. The tightest area, at (63.8, 27.4) um, asks for 107%
of what detailed routing can fill.

.. list-table:: Global route, demand against capacity after the reserve
   :header-rows: 1

   * - Layer
     - Usage (%)
     - Tracks over the reserve
   * - M2
     - 31.9
     - 2
   * - M3
     - 51.2
     - 11
   * - M4
     - 49.6
     - 17
   * - M5
     - 50.1
     - 9
   * - M6
     - 43.1
     - 1
   * - All
     - 46.0
     - 40

Detailed routing leaves no violation between the tile's own shapes. The
router still reports 2,514 markers, each a pin on the notch wall or floor
against the notch, which it counts as an obstruction. The final DEF carries no
routing obstruction, and sign-off's router check finds 0 violations, 0 opens
and 0 shorts. The signal wiring is 323,952 um long with 478,908 vias.

.. list-table:: Sign-off verdict of the final run
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, 30 items, setup +2.7 ps, hold +3.9 ps
   * - clocks
     - pass, figures above
   * - electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
   * - placement
     - pass, 41,481 cells, furthest cell 12.4 um from a tap
   * - routing
     - pass, 0 violations
   * - drc
     - pass, 0 markers in 258 rules on 36 of 120 windows, 26,800 markers of
       stock rules not judged
   * - lvs
     - pass
   * - grid, ir
     - pass, worst drop 0.18% on VDD (1.29 mV) and VSS at the workload
   * - power
     - pass, 12.99 mW on ``test=workload`` at TT, 1.56 mW of it in the clock
   * - equiv, rtl, structure, crossings, size
     - pass
   * - design, bench, coverage, gatesim
     - pass
   * - mutants
     - pass, 29 of 30 and 20 of 20 in control logic
   * - record
     - 27 figures written to ``runs/signoff.csv``
   * - SIGNOFF
     - PASS

Causes and fixes
----------------

The first global route stopped with 10 tracks of overflow on 7 gcell edges, 4
of them with no track at all, at the lowest pins of the notch wall (the scan
outputs), and 100 rounds did not move it. The M5 pair of the column pattern
that falls on the notch wall had lost its VDD half to the notch, and its VSS
half ran up the 1.08 um margin between the rows and the wall, beside the
wall's M4 pins. With that strap cut at the lower rows the same database
routed with no edge short of tracks. ``grid.tcl`` now bars M5 from the margin
while the grid is built, and ``grid_margin.tcl`` opens it again afterwards.

The first full sign-off missed setup in mode func at SS by 10.2 ps on 8
registers that ``up_win`` feeds (``waiting`` and ``occupied`` of the
ingress queues), and by 2.3 ps at 3 ``mi_win`` outputs::

  fail setup/func/SS: -0.010175 ns (at least 0), up_win[2] to u_ingress.g_port[3].u_queue.occupied[0]$_DFF_P_/D; 8 of 14506 endpoints miss
  fail output_setup/func/SS: -0.002289 ns (at least 0), mi_flit[306] to mi_win[5]; 3 of 1664 endpoints miss

The router's timer gives the path from ``mi_flit`` to ``mi_win`` no pessimism
credit between its two port delays, although both count from the same
register's clock pin, and reads it about 35 ps later than sign-off does
(-40.6 ps against -2.3 ps). Its repair stopped at that path and left the
ingress ends of the win loop within reach. With the repair told to close the
ends within reach (``tools/tile_repair.tcl``) the ingress ends met at
sign-off, and with 5 ps of setup kept in hand both misses closed.

The router's wires reached 5 to 11 nm past the die's left edge at ``up_flit[0]``
and ``up_flit[80]``, whose pins lay on the first track, and ran an M4 wire of
``eg_flit[539]`` 61 nm from the notch at the top of the wall. The pins now
keep 0.1 um clear of the tile's sides and of the notch wall, as they already
did at the notch's inner corner. This moves pins of bit columns 0, 59 and 79.

The first run also failed mutants, where the pending row had been met, and
record, which had no row yet. The row was removed in commit 48bbb2f, and the
final run wrote ``runs/signoff.csv``.

.. list-table:: Before and after the fixes, sign-off figures
   :header-rows: 1

   * - Figure
     - First run
     - Final run
   * - Setup WNS func SS, into registers (ps)
     - -10.2, 8 endpoints
     - +5.8
   * - Setup WNS func SS, at outputs (ps)
     - -2.3, 3 endpoints
     - +2.7
   * - Hold WNS func FF (ps)
     - +3.4
     - +3.9
   * - Cells, cell area (um2)
     - 39,995, 5,920.1
     - 41,481, 6,052.4
   * - Utilization (%)
     - 56.5
     - 57.7
   * - Power (mW)
     - 12.75
     - 12.99
   * - Wire past the die's edge in the route
     - 2 places
     - none
   * - Verdict
     - FAIL: slack, mutants, record
     - PASS

Failed and unchecked
--------------------

Nothing fails at sign-off, and no pending row is needed. The margins are
narrow: 2.7 ps of setup at the ``mi_win`` outputs and 3.9 ps of hold at the
fast corner, where the flow aimed at 6 ps because flat timing at the top has
read hold inside a block up to 6 ps worse.

The router's own report keeps the 2,514 markers of the notch pins, and its
timer still reads the ``mi_win`` outputs 38 ps short, so the flow's timing at
global route is no guide for that path.

The 5,907 hold buffers are 14% of the cells and most of the growth in area.
The chains are stitched by place, not by clock branch, so neighbouring flops
often hang on different branches. Stitching after the tree within each leaf
would remove most of them.

The tile's views in ``build/clos_tile/views/`` are still those of the earlier
placement and RTL, and their pins in columns 0, 59 and 79 differ from the
routed tile. The top merges ``build/clos_tile/final.gds``, so the views must
be written again from the routed database before the top uses the two
together. The copied pin shapes were not tried at the top, and flat timing
across both levels was not run.

In one placement the repair drove a scan input through a CKINVDCx20, which the
chain trace of the floorplan check does not pass, and that check failed. The
final placement passed it.
