Gjovik-XBAR floorplan and power
===============================

The top level ``clos_top`` is a die of 500.544 x 354.24 um that holds the
eight hardened tiles in two rows of four, with the spine between the rows. The
lower row (tiles 0 to 3) is placed as drawn and the upper row (tiles 4 to 7)
mirrored about the x axis, so that every tile has its link pins on the spine
and its cluster and slice pins on the die edge. The spine holds the top's own
cells: the 64 link stages, the repeaters of the links, the reset pipeline, the
register block, the counters and the clock root. This page derives the sizes,
the pins, the power grid and the bumps, and gives the drop and the loop
delays that the placed top measured. The tile's own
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
     - 151.2, less 0.24 (below)
     - the wires across the die's vertical centre line (below)
   * - Channel between tiles in a row
     - 8.64, from 8.496 to 9.072 (below)
     - power straps and a few vertical wires, under the limit of 12
   * - Die edge to tile, left and right
     - 5.76 and 5.616
     - register block and scan pins at the ends of the spine
   * - Die edge to tile, top and bottom
     - 6.744 and 6.48
     - 20 rows for the port buffers and the cluster port gating
   * - Die
     - 500.544 x 354.24
     - 2 x 5.76 + 4 x 115.776 + 3 x 8.64 by 2 x 6.48 + 2 x 95.04 + 151.2

The sizes are multiples of 0.576 um across and 2.16 um up, so that the tiles'
pins on M3 and M5 lie on the top's tracks, and so do those on M4 in the lower
row. Mirrored, a pin at height y of the tile lands at the upper tile's top
edge less y, and the tracks of a horizontal layer only line up again for one
offset. The upper row is therefore moved by the few nanometres that put the
mirrored M4 pins of the notch side on the top's M4 tracks. No offset of the
upper row serves M4 and M6 together: the two track grids (48 and 64 nm pitch,
12 and 16 nm offset) only agree where twice the offsets agree modulo 16 nm,
and they do not. The tile must therefore place the pins of its notch side on
one horizontal layer, and the floorplan stops with an error where they use
two.

The pins on the notch floor and wall lie inside the tile's bounding box, and
the router reaches such a pin only through the gcell (0.57 um square, counted
from the die origin) that holds it. Where that gcell lies almost wholly inside
the tile's obstruction, it has no tracks of the pin's direction, and every
wire into the pins there counts as overflow. Each column of tiles and each row
is therefore moved by whole track steps (0.144 um across, 0.048 um up) until
the 0.144 um deep floor and wall pins lie in a gcell of which 45% +- 7% is
tile and the rest notch. The floorplan computes the moves from the router's
gcell size (``ROUTER_GCELL``) and prints them.

.. list-table:: Tile places (lower left corner of the bounding box)
   :header-rows: 1

   * - Tiles
     - x (um)
     - y (um)
     - Orientation
   * - 0, 1, 2, 3
     - 5.76, 130.032, 254.88, 379.152
     - 6.48
     - R0
   * - 4, 5, 6, 7
     - 5.76, 130.032, 254.88, 379.152
     - 252.456
     - MX

The columns move by 0, -0.144, +0.288 and +0.144 um from the even pitch, so
the channels are 8.496, 9.072 and 8.496 um wide. The upper row stands 0.264 um
lower than the plain sum gives (0.024 um for its tracks and 0.24 um for the
gcells), which makes the spine 150.936 um high and the upper edge strip
6.744 um.

The die has rows over its whole core, 1.08 um inside the die edge, less the
tiles with a halo of 0.54 um. The notches hold no rows. The placement check
of the router and of sign-off takes a hardened block as its bounding box, so a
cell in a notch overlaps the tile (``DPL-0005``). An abstract that gives the
L as an obstruction on an OVERLAP layer does not change that: sign-off reads
the kit's technology LEF, which has no such layer, and the padding check of
the placer keeps to the bounding box even where the layer is known (record
notch-overlap). The clock drops and the first repeaters of the notch columns therefore stand
in the rows of the spine at the notch mouth, and the notch is left to the
wires of its 815 pins.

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
162.0 um measured the choice (record top-spine). The spine stays at 151.2 um
(less the 0.24 um of the gcell move). With the tile's own views and the link
repeaters below, the route of the placed top left 1,519 tracks of overflow,
1,482 of them in the spine, 37 at the notches and none over the tiles (record
top-placement), nearly all in the gcell columns under the M5 pairs. With the
grid and repeater changes of Power grid and Link repeaters, 14 are left
(Routing, record top-route).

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

Link repeaters
~~~~~~~~~~~~~~

The tile drives its link outputs weakly: ``up_flit`` has 15.7 kohm of drive
and a capacitance limit of 23 fF, ``mo_flit`` 6.5 kohm and 92 fF. Left to the
repair, the 10,368 link wires took 30,330 small buffers at a fixed spacing of
about 78 um, which crowded the spine (68,641 tracks of overflow) and made the
egress link 500 ps long. The floorplan therefore repeats the links itself
before global placement:

* every link net longer than 40 um gets a BUFx8 at its driving tile pin,
  held during global placement in the link region of that pin's column;
* from there one BUFx8 for every further 150 um to its farthest load;
* an availability net gets one such chain for each column of tiles, ending
  in a buffer in the middle of the spine that drives the lower and the upper
  tile of that column.

The chains are kept from the repair until it has run. After global
placement, whose wire length does not change while a repeater slides along
its chain, the repeaters of each chain are set at even steps along a path
from its first end across the spine, along a lane and to its second end. The
lanes are spread evenly over the spine between the link regions, in the order
of the heights that the placer chose, and each chain starts its steps up to a
quarter step early or late, so that chains between the same tiles do not
stack their repeaters into columns that block the horizontal tracks. A
repeater that would stand under an M5 pair is moved sideways until it is one
gcell (0.57 um) clear of the pair, because the columns under the pairs have
the fewest horizontal tracks of the spine and a repeater's pins add vias
there.

.. list-table:: Cells of the top after the clock tree (record top-placement)
   :header-rows: 1

   * - Kind
     - Cells
   * - Synthesized, with 35 tie cells split by the floorplan
     - 12,342
   * - Port buffers
     - 5,553
   * - Link repeaters (9,258 at driving pins, 10,872 in chains, 256 column
       buffers)
     - 20,386
   * - Buffers of the repair
     - 666
   * - Clock tree, root and drops
     - 720
   * - Own cells, taps left out
     - 39,667
   * - Taps
     - 13,982

The top holds 3.1 times the planned 14,000 cells of its own and 1.5 times the
28,000 of the locked size (43,292 routed in release 1.3). In release 1.1 the
routed tile needed 38,534 cells, taps and fillers left out (record
tile-scan-order), 2,458 of them hold buffers behind the ``cl_flit`` and
``eg_flit`` inputs, whose hold was timed from 0 ps after the mean clock
arrival. Since each input takes the earliest arrival that the top guarantees
(Gjovik-XBAR timing budgets, Hold at the tile's inputs), the routed tile needs
36,859 cells, of which 969 are hold cells behind those two inputs (320 of them
the one delay cell a cluster flit bit on the queue entries' branch) and 312
hold cells on the scan chains and other inputs and register paths (record
release-1.3). Both levels are therefore planned at eight tiles of 36,859 cells
and the 43,292 routed cells of the top's own, 338,164 cells in all (record
release-1.3), in place of the first plan of 230,000 and of the 354,085 of
release 1.1.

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
fixed at the centre of the spine, and the clock tree is built below it. Each
tile's clock pin has a BUFx24 of its own (the clock drop), fixed at the
crossing of a VDD strap on M5 and one on M6 nearest to the pin, in the spine
at the notch mouth. Crossings within 4 um of a notch wall
(``DROP_WALL_CLEARANCE``) are passed over, so the drops of tiles 1, 3, 5 and 7
stand one strap pitch left of the wall. The tree builder leaves the net from
the drop to the tile as it is.

Clock tree
----------

The clock enters at the middle of the lower edge and runs to the root at the
centre of the spine. The root drives the tree that the tree builder makes for
the top's own registers and clock gates, with a skew limit of 40 ps and a slew
aim of 60 ps at the registers, and a trunk to the tiles. The trunk runs along
the middle of the spine: one BUFx24 for each half of the die, midway between
its two columns of tiles, then one BUFx24 for each column, above the column's
drops, which drives the drops of the lower and the upper tile. No net of the
trunk runs further than about 130 um. The tiles' registers are clocked at the
drop's output plus the insertion delay that the tile's view gives its clock
pin, and the top's registers should be clocked at the same time, because
every link starts or ends at a tile.

.. list-table:: Trunk of the core clock
   :header-rows: 1

   * - Stage
     - Cell
     - Place
     - Loads
   * - root
     - BUFx24 (SLVT)
     - centre of the spine
     - the top's own tree, the two half buffers
   * - half
     - BUFx24
     - middle of the spine, midway between its two columns
     - two column buffers
   * - column
     - BUFx24
     - middle of the spine, above the column's drops
     - the drops of the lower and upper tile
   * - drop
     - BUFx24
     - strap crossing at the notch mouth
     - the tile's clock pin

After the tree, ``clock_balance.tcl`` compares the mean clock arrival at each
tile's registers with the mean arrival at the top's registers, at the slow
corner. A tile's registers are reached at its clock pin plus their mean
latency, which the tile's views give for a range of edges at the pin
(``clos_tile_slow.latency``, written with the Liberty model): 158.7 ps for a
sharp edge and about 163 ps at the 24 to 33 ps edge of a drop, for the routed
tile of 057654b. The midpoint of the view's earliest and latest tree paths
(``min_clock_tree_path`` and ``max_clock_tree_path`` at the sharpest slew),
which the balance took before, reads 157.1 ps. Where a tile is later than the
mean by over 10 ps (``CLOCK_BALANCE_TOLERANCE``), the root's loads other than
the trunk get a BUFx24 in series until the latest tile is within it. Each
tile that is then earlier by over 10 ps gets BUFx4 cells ahead of its drop,
counted from the delay of the first one. The tree builder ignores latencies
set on pins, so the balance is made in cells. The table of each run is
written to ``clock_balance.txt`` and, after the repair,
``clock_repaired.txt`` in the results folder.

The balance is made on the placement's estimate of the wires. The first
routed top hung the drops straight on the root's net, a line of about
1,000 um whose delay the placement's and the global route's estimates put up
to 90 ps apart, so its tile pins stood 7 to 151 ps after the registers' mean
once extracted (record top-route). With the buffered trunk the pins of the
routed and extracted top stand within 10 ps of one another, and the tiles'
registers 2 to 11 ps ahead of the top's mean at the slow corner (record
top-route-views).

The ECO aligns the clock again on the extracted wires
(``flow/clos_top/clock_align.tcl``). The eight tiles and the top's own tree
each have one clock buffer at their head, the buffer ahead of a drop or one
between the root and the top's tree. The arrival behind each is measured with
each of twelve buffer cells, and the cells are chosen for the target that
leaves the largest miss smallest. A unit without such a buffer that is more
than 8 ps early gets one, and is tuned in the next round. In record
flat-alignment the tiles' registers ended at 444.5 to 451.8 ps and the top's
at 455.6 ps, where the release build had the top's 17.3 ps ahead of the
tiles' on average.

Routing
-------

The router keeps 10% of each layer in reserve at the top, against the
platform's 25%. With the rail vias on the tracks, the repeaters clear of the
M5 pairs and no pair beside a notch wall, a reserve of 25% leaves 175 tracks
of overflow, mostly one track in a gcell of the columns under the M5 pairs
near the die's centre line, which every link across the die passes. At 15%
the route left 19 to 36 tracks, at 10% 4 to 20, one or two tracks in single
gcells where the wires of the middle tiles' notch pins turn along the spine
over the notch wall's corner, and in the strap column beside the centre line.
The detailed router finishes without violations from there (record
top-closure).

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
     - 10.8, and 1.08 around each clock drop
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

The M5 pairs stand 10.8 um apart. At 5.4 um their via stacks to the rails took
so many M3 and M4 tracks that the route left 2,646 tracks of overflow in
columns under them, against 1,580 at 10.8 um (record top-placement). The
stacks from the rails to M5 put their M3 and M4 pads on the routing tracks of
those layers. Off the tracks, each pad blocked two horizontal M4 tracks in
place of one, and the gcell columns under the pairs held almost all of the
route's overflow (record top-route).

The M5 pairs within 1.2 um of a notch wall (``WALL_STRAP_CLEARANCE``) are taken
out with their vias and the M3 and M4 jogs of their stacks. The wires of the
wall pins turn into the spine in the gcell columns next to the wall, and a
pair there takes their horizontal tracks. This removes the pairs at
x = 217.38 um and 465.78 um, beside the walls of tiles 1, 5, 3 and 7.

Each of these pairs keeps a stub at the notch mouths that it passes, from the
spine's edge to the nearest M6 strap of its net (about 2 um, four rails of each
net), with its vias. The rows at a mouth hold the link drivers of the tile's
pins there and a leaf buffer of the spine's clock. Without the stubs the
rails of those rows were fed from pairs 19.4 um apart, and the spine's last
row under the mouth of tile 7 gave the top's worst drop, 2.24% on VSS against
the limit of 1.9% (record mouth-stubs). With them the top's worst drop is 1.28%.

Around each clock drop the grid has two more M5 pairs on either side, 1.08 um
apart and 5.4 um up and down from the drop's row, with the grid's own via
stacks to every rail and M6 strap that they cross. A clock drop draws about
0.7 mA, because the tile's view puts its whole clock network on the pin
(694 fF), and one via stack per rail carries that badly.

Sign-off computes the static drop of each level in a run of its own, and the
two figures are added, so each level's analysis must start where the other's
ends. The top is fed at the M9 straps under its bumps (section Bumps). Its
analysis takes the current of each tile down the M7 straps to the vias on the
tile's M6 pins, and holds those pins as wires between the vias, so it ends on
the tile's M6 at the crossings. The tile is fed at the same crossings and
nowhere else, at 719 points on VDD and 693 on VSS of its 26 pins of each rail.
Fed over the whole length of its pins, it would leave out the drop along M6
from a crossing to the M5 pairs below, which neither level would then count.
``make tile-sources`` reads the crossings that carry a via from the routed top
and writes them, in the tile's own coordinates, into
``signoff/clos_tile.sources.toml``, which the tile's sign-off configuration
includes. It must be run again when the M7 straps or the tile's pins move.

The four columns of tiles start at 1.76, 2.032, 2.88 and 3.152 um past a
multiple of the M7 pitch of 4 um, so no crossing is common to all copies. A
mirrored copy of the upper row has the crossings of the copy below it. The
sources are those of ``gen_tile[2]``, which has the fewest (1,412 in all) and
the longest run of pin from a pin end to its first crossing (3.56 um, on VSS).
Feeding the tile at the crossings rather than over its pins raised its worst
drop from 0.185% to 0.187% on VDD and from 0.179% to 0.182% on VSS (record
ir-virus).

Bumps
-----

VDD and VSS bumps alternate in a checkerboard at 50 um pitch over the whole
die, 10 across and 7 up, centred on the die. Each rail has 35 bumps, one per
5,066 um2. Each bump has a 16 um pad and feeds its rail at the M9 straps of
that rail that pass under the pad, over the pad's full height, in points 2 um
apart: 1,008 points for each rail. ``scripts/bumps.py`` reads the die and the
M9 straps from a DEF of the top and writes the sources for the flow's drop
analysis. ``make bump-sources`` writes the ``[power]`` sources of sign-off for
the current floorplan into ``signoff/clos_top.sources.toml``, which the
sign-off configuration includes.

Static drop
-----------

The limit is 3% of the supply per rail at 1.25 times the power-virus power,
shared between the levels because their drops add. The limits give 0.5% to
the tile and 1.9% to the top at the power that sign-off computes (2.4% x 1.25 =
3.0%), after the first full run measured 0.18% in the tile and 1.62% at the
top (record signoff-clean). The sum of both levels is what counts.

The activity is that of the testbench's workload (``+test=workload``): the
placed netlists of the top and the tile run it in the simulator, and the
window from FIGURE ``workload_start_ns`` to ``workload_end_ns`` (205.1 to
1537.1 ns, an accept rate of 0.80) is written as SAIF. Each net's toggle rate
and duty go to the pin that drives it, and the timer carries them to the
loads. Every net of both netlists has its own activity. The drop is computed
at the typical corner (0.7 V), the tile fed at its M6 pins and the top at the
M9 straps under its bumps. The top counts each tile at the highest power of
the eight copies and adds the power of the top wires that the tiles drive.

.. list-table:: Worst static drop with the workload's activity, % of 0.7 V (record ir-workload)
   :header-rows: 1

   * - Level
     - Power at 1x (mW)
     - VDD at 1x
     - VSS at 1x
     - VDD at 1.25x
     - VSS at 1.25x
   * - tile (highest of eight)
     - 13.36
     - 0.166
     - 0.165
     - 0.208
     - 0.206
   * - top
     - 58.7 in its cells, 110.9 in the tiles
     - 1.445
     - 1.843
     - 1.807
     - 2.304
   * - sum
     -
     - 1.611
     - 2.008
     - 2.015
     - 2.510

The sum meets 3% at 1.25 times power on both rails, with 0.49 points to spare
on VSS. The tile is far inside its share and the top is 0.04 points over its
share on VSS at 1x. The top's worst points are the eight clock drops (10.1 to
12.9 mV). More than 15 um from them no pin drops more than 6.7 mV (0.96%),
and the median is 1.7 mV.

Wires of the loops
------------------

Five loops cross the top in one cycle (Gjovik-XBAR timing budgets). The
table gives, for each part of a loop that runs in the top, the slowest tile
pair of the highest flit bit at the slow corner with global-route parasitics
and the tiles' slow views, before any timing repair.

.. list-table:: Top part of each loop, slow corner (record top-placement)
   :header-rows: 1

   * - Loop
     - Part
     - Pins apart (um)
     - Slowest (ps, routed um)
     - Share (ps)
   * - win
     - link stage to middle switch
     - 46
     - 73, 47
     - 40
   * - win
     - ``mi_win`` to ``up_win``
     - 540
     - 360, 563
     - 210
   * - dispatch
     - ``up_flit`` to link stage
     - 537
     - 322, 541
     - 210
   * - availability
     - ``mo_avail`` to eight ``up_avail``
     - 549
     - 450, 715 over the tree
     - 240
   * - egress link
     - ``mo_flit`` to ``eg_flit``
     - 572
     - 374, 579
     - 210
   * - credit
     - ``eg_credit`` to ``mo_credit``
     - 558
     - 400, 584
     - 210

The repeated links take 0.6 to 0.7 ps per um, against the 0.4 ps per um of the
plan, because a BUFx8 takes 45 to 70 ps at the slow corner and the router puts
part of the chains on M2 and M4. Every loop part is over its share. A setup
repair on the global route changes the top parts by -52 to +75 ps.

Pictures
--------

.. figure:: images/top_placed.png

   The placed top: tiles as their bounding boxes, the link stages in green
   along the tile edges and the link repeaters in yellow. Made by
   ``make images-top`` in the run of record top-placement, on commit 4fd9f73
   with the flow changes of that record.

.. figure:: images/top_congestion.png

   Overflow of the global route of the same run, summed in squares of 3 um:
   yellow from 1 track, orange from 5, red from 15.

Runs
----

The records in ``runs/`` give the runs behind these figures: top-link-regions
(how the link stages are placed), top-spine (the spine height), ir-first (the
first drop runs), top-placement (the tile's own views, the notch fix and the
link repeaters), ir-workload (the drop with the workload's activity) and
top-route (the clock tree, the routing and the first sign-off).

Open points
-----------

* The notches hold no cells, since the placement checks take the tile as its
  bounding box. A notch can hold cells only if the tile's abstract gives its
  L outline in a form that the checks read.
* Every top part of the five loops is over its share (table above).
* The tile's views put its whole clock network on the clock pin (694 fF), and
  32 ``mo_flit`` pins have no timing arc. Both change the top's clock, timing
  and drop until the tile has a clock tree.
* The top holds 40,657 cells of its own after its tree and repair, against
  the 28,000 of the locked size.
* The global route leaves 14 tracks of overflow at a reserve of 15%, 4 of
  them at the notch mouths, and about 175 at the platform's 25%.
* The clock drops are balanced against the top's registers on the
  placement's estimate, and the routed tile pins come up to 151 ps late.
* The drop figures above rest on the tile's placement without a clock tree
  and on the top after its clock tree. Sign-off of the routed top read 2.80%
  on VDD and 3.07% on VSS, at the drops of tiles 3 and 1 beside the M5 pairs
  taken out at the notch walls (record top-route).
