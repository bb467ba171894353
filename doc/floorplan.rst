Gjovik-XBAR floorplan and power
===============================

The top level ``clos_top`` is a die of 500.544 x 354.24 um that holds the
eight hardened tiles in two rows of four, with the spine between the rows. The
lower row (tiles 0 to 3) is placed as drawn and the upper row (tiles 4 to 7)
mirrored about the x axis, so that every tile has its link pins on the spine
and its cluster and slice pins on the die edge. The spine holds the top's own
cells: the 64 link stages, the reset pipeline, the register block, the counters
and the clock root. This page derives the sizes, the pins, the power grid and
the bumps, and gives the drop that the first runs measured. The tile's own
outline and pins are derived in Gjovik-XBAR timing budgets (section Outline
and pins).

Die
---

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Reason
   * - Tile
     - 115.776 x 95.04
     - width from the link pins, height from 52% starting utilization
   * - Notch
     - 28.944 x 23.76
     - a quarter of the tile's width and height, at its spine-side corner
   * - Spine
     - 151.2
     - the wires across the die's vertical centre line (below)
   * - Channel between tiles in a row
     - 8.64
     - power straps and a few vertical wires, under the limit of 12
   * - Die edge to tile, left and right
     - 5.76
     - register block and scan pins at the ends of the spine
   * - Die edge to tile, top and bottom
     - 6.48
     - 20 rows for the port buffers and the cluster port gating
   * - Die
     - 500.544 x 354.24
     - 2 x 5.76 + 4 x 115.776 + 3 x 8.64 by 2 x 6.48 + 2 x 95.04 + 151.2

The sizes are multiples of 0.576 um across and 2.16 um up, so that the tiles'
pins on M3 and M5 lie on the top's tracks, and so do those on M4 in the lower
row. Mirrored, a pin at height y of the tile lands at the upper tile's top
edge less y, and the tracks of a horizontal layer only line up again for one
offset. The upper row is therefore placed 24 nm lower than the plain sum
gives, which puts the mirrored M4 pins of the notch side on the top's M4
tracks. The floorplan computes these offsets for each row from the tile's
pins. No offset of the upper row serves M4 and M6 together: the two track
grids (48 and 64 nm pitch, 12 and 16 nm offset) only agree where twice the
offsets agree modulo 16 nm, and they do not. The tile must therefore place the
pins of its notch side on one horizontal layer, and the floorplan stops with
an error where they use two.

.. list-table:: Tile places (lower left corner of the bounding box)
   :header-rows: 1

   * - Tiles
     - x (um)
     - y (um)
     - Orientation
   * - 0, 1, 2, 3
     - 5.76, 130.176, 254.592, 379.008
     - 6.48
     - R0
   * - 4, 5, 6, 7
     - 5.76, 130.176, 254.592, 379.008
     - 252.696
     - MX

The die has rows over its whole core, 1.08 um inside the die edge, less the
tiles with a halo of 0.54 um. The notches keep no rows, so the clock drop and
the repeaters meant for them stand at the notch mouths in the spine instead
(see Open points).

Spine height
~~~~~~~~~~~~

Across the die's vertical centre line run the links between the four tiles on
the left and the four on the right: 32 ordered tile pairs, each with one
ingress-to-middle link and one middle-to-egress link of 81 wires, 5,184 wires
in all. Over the tiles the top has only M7, which is vertical, so all of them
cross in the spine, on the horizontal layers M2, M4 and M6.

.. list-table:: Horizontal tracks per um of spine height
   :header-rows: 1

   * - Layer
     - Pitch (nm)
     - Tracks per um
     - Less
     - Left
   * - M2
     - 36, seven to a row
     - 25.9
     - the track under each rail
     - 22.2
   * - M4
     - 48
     - 20.8
     -
     - 20.8
   * - M6
     - 64
     - 15.6
     - the M6 straps of the spine grid
     - 13.6
   * - All
     -
     -
     -
     - 56.6

The router keeps a quarter of each layer in reserve, which leaves 42.5 tracks
per um, and cell pins, vias and turns take a share of what is left. At the
planned 35 usable tracks per um the 5,184 wires need 148 um. After placement,
with the repeaters that split the long links, the count across the centre line
is about 5,450 nets, which needs 128 um at 42.5 tracks per um and 156 um at 35.
The spine is 151.2 um (70 x 2.16 um).

Global routes of the placed top at spine heights of 129.6, 140.4, 151.2 and
162.0 um measured the choice (record top-spine). The overflow in the spine is
773, 850 and 455 tracks from 140.4 um up and 3,250 at 129.6 um, so the knee lies
near 135 um. About 2,160 tracks of overflow stay at the notches at every
height, in the router's cells that hold the tiles' pins on the notch floors and
walls. The spine stays at 151.2 um, which leaves room for the repeaters that
timing repair will add to the long links.

Link stages
~~~~~~~~~~~

Each link stage stands beside the middle switch that it feeds, in a band of
the spine 16.2 um deep along that tile's spine edge. The band is cut into eight
regions, one for each group of ten flit bits, each over the columns of those
bits in the tile, so that the tile's bit slicing goes on into the spine. The
valid flop, the clock gate and the reset copy of a middle switch's link stages
go with the group whose region holds the tile's ``mi_valid`` pins. The
regions and their members are found from the tiles' pin places and the cells'
names, and each flop takes along the inverter that it drives.

The regions hold only during global placement. Kept as fences, they bar every
other cell from the rows along the tile edges, and the repeaters of the long
links, which the placer wants exactly there, were pushed up to 95 um away into
the edge rows (record top-link-regions). Released after global placement, they
leave the link stages where they were put and let repair, the clock tree and
legalization use the rows freely.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Place
   * - ``cl_valid``, ``cl_flit``, ``cl_ready``, ``sl_valid``, ``sl_flit`` of
       clusters and slices 4t to 4t + 3
     - lower edge for tiles 0 to 3, upper edge for tiles 4 to 7, on the layer
       of the tile pin (M3 or M5)
     - straight across from the pin of tile t that the port feeds or is fed
       by
   * - ``scan_in``, ``scan_out`` of chains 16t to 16t + 15
     - the same edge as tile t, M3 and M5
     - in the channel to the right of tile t
   * - ``scan_in``, ``scan_out`` of chains 128 to 140
     - right edge, M4 and M6
     - at the middle of the spine
   * - ``clk``, ``rst_n``
     - lower edge, M5
     - at the middle of the die, in the middle channel
   * - ``scan_en``, ``test_mode``
     - upper edge, M5
     - at the middle of the die
   * - ``pclk``, ``presetn``, ``apb_*``
     - left edge, M4 and M6
     - at the middle of the spine

Every switching port gets a buffer in the rows between the die edge and its tile, and
the cluster port gating stands beside them. The clock root, a BUFx24 cell, is
fixed at the centre of the spine, and the clock tree is built below it.

Power grid
----------

Supply enters from bumps on M9. M8 and M9 carry power only and form a dense
mesh over the whole die. M7 runs over the whole die too and joins the mesh to
the tiles' M6 pins and to the spine's own grid. Signals route on M2 to M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Where
   * - M1, M2
     - horizontal
     - 0.018
     - rails of the rows
     - spine, channels and edge rows
   * - M5
     - vertical
     - 0.12, 0.072 apart
     - 5.4
     - spine, channels and edge rows
   * - M6
     - horizontal
     - 0.288, 0.096 apart
     - 5.4
     - spine, channels and edge rows
   * - M7
     - vertical
     - 0.544, 1.456 apart
     - 4.0
     - whole die, 27% of the layer
   * - M8
     - horizontal
     - 1.6, 1.2 apart
     - 5.6
     - whole die, 57% of the layer
   * - M9
     - vertical
     - 1.6, 1.2 apart
     - 5.6
     - whole die, 57% of the layer

Vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and
M9 one of 0.114 um, because the default arrays break the cut spacing rules of
ASAP7 on those layers. The PDK gives M8 and M9 no resistance, so the drop
analysis sets both to 0.01 kohm per um at their least width (0.4 ohm per
square), the value that sign-off takes.

The grid leaves the notches. Straps of M2 to M6 that would cross a notch are
cut back to its edge, because there they would block the tiles' pins on the
notch floor and wall, and no row needs them.

Bumps
-----

VDD and VSS bumps alternate in a checkerboard at 50 um pitch over the whole
die, 10 across and 7 up, centred on the die. Each rail has 35 bumps, one per
5,066 um2. Each bump has a 16 um pad and feeds its rail at the M9 straps of
that rail that pass under the pad, over the pad's full height, in points 2 um
apart: 1,008 points for each rail. ``scripts/bumps.py`` reads the die and the
M9 straps from a DEF of the top and writes the sources for the flow's drop
analysis and the ``sources.VDD`` and ``sources.VSS`` lines of ``[power]`` for
the sign-off configuration. The floorplan step runs it, and its output
(``power_sources.toml`` beside the floorplan's DEF) is pasted into
``signoff/clos_top.toml``.

Static drop
-----------

The limit is 3% of the supply per rail at 1.25 times the power-virus power,
shared between the levels because their drops add: 0.6% inside the tile and
1.8% at the top at the power that sign-off computes (2.4% x 1.25 = 3.0%).

The first runs took the placed tile and the top after its clock tree, at the
typical corner (0.7 V), each rail fed only where sign-off feeds it: the tile at
its M6 pins, the top at its bumps. Until the testbench's workload gives its own
activity, every data net toggles 0.5 times a cycle and the clocks at their own
rate, so the figures are estimates. Each tile counts in the top with the power
of its own run, placed at its supply pins. The 1.25 runs scale every cell's
power and the tiles' by 1.25.

.. list-table:: Worst static drop, % of 0.7 V (record ir-first)
   :header-rows: 1

   * - Level
     - Power (mW)
     - VDD at 1x
     - VSS at 1x
     - VDD at 1.25x
     - VSS at 1.25x
     - Share at 1x
   * - tile
     - 43.7
     - 0.89
     - 0.92
     - 1.11
     - 1.14
     - 0.6
   * - top
     - 77.8 in its cells, 369.8 in the tiles
     - 1.34
     - 1.27
     - 1.68
     - 1.58
     - 1.8
   * - sum
     -
     - 2.23
     - 2.19
     - 2.79
     - 2.73
     - 2.4

The sum meets the limit at 1.25 times power with 0.2 points to spare, but the
measured ratio is not the planned one: the top has 0.5 points in hand, and the
tile is 0.3 points over its share. The tile's drop is confined to its edges.
Of 35,379 supply pins, 112 drop more than 0.6%, all in the rows next to the
spine edge, the notch floor and the notch wall, beyond the last M6 strap. An
M6 strap pair within about 1 um of those edges would bring them to the level of
the rest of the tile, whose average drop is 0.17%. The top's grid meets its
share as drawn. Its worst points are clock buffers in the channels and the
rows at the notch mouths.

Wires of the loops
------------------

Five loops cross the top in one cycle (Gjovik-XBAR timing budgets). The
table gives, for each part of a loop that runs in the top, the pins farthest
apart over all tile pairs, and the slowest pair as the placed top has it. The
placed top has only the repeaters that the slew limits ask for, made of small
buffers, so its delays are upper bounds. A wire repeated for speed takes about
0.4 ps per um on M6 (Gjovik-XBAR timing budgets), which gives the estimate in
the last column.

.. list-table:: Top part of each loop, slow corner, spine 151.2 um
   :header-rows: 1

   * - Loop
     - Part
     - Pins apart (um)
     - Slowest as placed (ps, routed um)
     - Share (ps)
     - Repeated estimate (ps)
   * - win
     - link stage to middle switch
     - 47
     - 83, 46
     - 40
     - about 80, mostly the inverter
   * - win
     - ``mi_win`` to ``up_win``
     - 540
     - 666, 888
     - 210
     - 216
   * - dispatch
     - ``up_flit`` to link stage
     - 535
     - 624, 594
     - 210
     - 214
   * - availability
     - ``mo_avail`` to eight ``up_avail``
     - 549
     - 761, 1,099 over the tree
     - 240
     - 220 and the fanout
   * - egress link
     - ``mo_flit`` to ``eg_flit``
     - 572
     - 561, 699
     - 210
     - 229
   * - credit
     - ``eg_credit`` to ``mo_credit``
     - 559
     - 572, 773
     - 210
     - 224

The figures take the highest flit bit, whose column lies under the notch.
The longest distances are near the plan's 530 um, but three shares are
tight. The link stage's inverter and its wire into the tile take twice the
40 ps given to them. The egress and credit links run 14 to 19 ps over 210 ps
even when repeated for speed, because a link between the notches of a lower
and an upper tile also crosses both notches, 2 x 23.76 um more than between
spine edges.

Runs
----

The records in ``runs/`` give the runs behind these figures: top-link-regions
(how the link stages are placed), top-spine (the spine height) and ir-first
(the first drop runs).

Open points
-----------

* The tile's notch side has pins on M4 and M6, which no mirror offset puts on
  the top's tracks together. The runs here used a stand-in tile of the same
  size with those pins on M4 alone.
* Two notch floor pins of the tile (``up_flit[60]`` on M3 and
  ``up_flit[140]`` on M5) touch the notch's inner corner and have no access.
  The stand-in tile kept its notch floor pins 0.1 um clear of the corner.
* The tile's timing views do not exist yet, so the runs used a view made
  from the tile's port budgets, and the loop figures are estimates.
* The placed top holds 30,344 cells (12,307 from synthesis, 5,553 port
  buffers and 12,448 repeaters of the slew repair), over the planned 28,000,
  before the clock tree adds 637 buffers.
* The notches hold no rows yet, so the clock drop and the repeaters meant for
  them stand at the notch mouths.
* The global route leaves overflow at the tiles' pins on the notch floors and
  walls and along the tile edges next to the middle channel, where the pins
  lie inside the tile's blocked area at the router's grid.
