Gjovik-XBAR timing budgets
==========================

Five loops of the network start and end in one cycle of ``core_clk`` and
cross the top level on the way. Each of them runs through a source tile, the
top's wiring and a destination tile, which are timed apart. This page splits
each loop into those three shares and turns the tile shares into the port
delays of ``clos_tile``. All times are at the slow corner, in ps.

Cycle budget
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Time
   * - Period of ``core_clk`` in mode func
     - 888
   * - Setup uncertainty
     - 27
   * - Setup of the capturing flop (SDFHx1)
     - 25
   * - 5% late derate on the clock path that two tiles do not share (about 600 ps)
     - 30
   * - Allowance of a port register from the mean clock arrival (5% of the period)
     - 44
   * - Left for clock-to-output, logic and wire
     - 762
   * - The same after the 5% late data derate
     - 726
   * - Clock-to-output of SDFHx1
     - 77
   * - Left for logic and wire (L)
     - 648

The two clock allowances belong to the loop as a whole, so they are charged
once, to the top's share, and not to either tile.

Split of the loops
------------------

The top's share comes from the floorplan. The longest top wire runs from a
corner tile to the far tile of the other row (about 530 um) and takes about
210 ps on M6 with repeaters every 140 um. The broadcast of the availability
bits reaches eight tiles and is given 240 ps. A link stage sits beside the
middle switch that it feeds, so its wire into that tile is given 40 ps.

A tile share holds the tile's logic, its wiring between the pin and the
register, and the port buffer. A share that only leaves a register (QN,
inverter and port buffer) is given 100 ps. What is left of L after the
estimate of each loop goes to the tile with the most logic.

.. list-table::
   :header-rows: 1

   * - Loop
     - Path
     - Estimate
     - Source tile
     - Top
     - Destination tile
   * - win
     - link stage, middle arbitration in tile m, ingress entry state in tile i
     - 590
     - 214 (tile m, ``mi_`` to ``mi_win``)
     - 40 + 210
     - 184 (tile i, ``up_win`` to the entry state)
   * - dispatch
     - match register, select trees and crossbar in tile i, link stage
     - 550
     - 438
     - 210
     - the link stage at the top
   * - availability
     - ``mo_avail`` register in tile m, broadcast, request logic in tile i
     - 480
     - 100
     - 240
     - 308
   * - egress link
     - ``mo`` register in tile m, egress FIFO of tile e
     - 310
     - 100
     - 210
     - 338
   * - credit
     - ``eg_credit`` register in tile e, credit counter of tile m
     - 330
     - 100
     - 210
     - 338

In the win loop the launching register is a link stage at the top, and the
middle switch of tile m passes the loop on without a register, so the loop has
a top share on both sides of tile m.

The 398 ps that the win loop leaves to its two tiles are not split evenly,
because the two paths differ in depth. In the middle switch a flit's
destination is compared, the round-robin choice is made among the eight link
stages, the credit gate is applied and the wins of the eight egress links are
ORed, about 8 levels of logic between two port buffers. In the ingress
``up_win`` passes 3 levels of logic into the entry state, behind a fan-out
tree that reaches the entries of all four queues. Placed with an even split
(200 and 198 ps), the middle path missed its share by 12 ps and the ingress
path met its share with 18 ps to spare. The split of 214 and 184 ps gives
both the same slack at that placement. What the timing repair leaves beyond
that falls to the ingress, whose fan-out wires grow most in routing. Both
paths keep SLVT cells.

Port delays
-----------

A tile is timed with ideal clocks against the mean clock arrival, with 27 ps
of uncertainty and the 5% derates. An output whose tile share is s and an input
whose tile share is d then take

* output delay = 888 - 27 - 1.05 (77 + s) = 780 - 1.05 s
* input delay = 888 - 27 - 25 - 1.05 d = 836 - 1.05 d

and for the win loop, whose middle switch is a path from input to output, the
input delay of ``mi_`` is 1.05 (77 + 40) = 123, and the output delay of
``mi_win`` is 888 - 27 - 123 - 1.05 x 214 = 513.

The cluster and slice ports take the top's port budgets (400 ps in and out on
the cluster ports, 445 ps out on the slice ports) plus the top's gate and wire
between the die edge and the tile's outer edge. The cluster port gating is one
AND gate, and the tile's outer edge faces the die edge, so 40 ps is allowed for
``cl_valid`` and ``cl_ready`` and 20 ps for the flits. The reset comes from the
top's reset pipeline, and the tile index is tied, so both take the top's own
port budget of 400 ps, as do the scan ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Loop or interface
     - Delay in mode func
   * - ``cl_valid``
     - in
     - cluster port
     - 445
   * - ``cl_flit``
     - in
     - cluster port
     - 425
   * - ``cl_ready``
     - out
     - cluster port
     - 445
   * - ``sl_valid``, ``sl_flit``
     - out
     - slice port
     - 470
   * - ``up_valid``, ``up_flit``
     - out
     - dispatch
     - 320
   * - ``mi_valid``, ``mi_flit``
     - in
     - win
     - 123
   * - ``mi_win``
     - out
     - win
     - 513
   * - ``up_win``
     - in
     - win
     - 643
   * - ``mo_avail``
     - out
     - availability
     - 675
   * - ``up_avail``
     - in
     - availability
     - 512
   * - ``mo_valid``, ``mo_flit``
     - out
     - egress link
     - 675
   * - ``eg_valid``, ``eg_flit``
     - in
     - egress link
     - 481
   * - ``eg_credit``
     - out
     - credit
     - 675
   * - ``mo_credit``
     - in
     - credit
     - 481
   * - ``rst_n``, ``tile_id``, ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - reset, index, scan
     - 400
   * - ``scan_out``
     - out
     - scan
     - 400

Every output has a minimum delay of 0 for hold, and every input the minimum
delay of the next section. In mode shift every port of the tile takes 4000 ps
each way, as the top's ports do, and the same minimum delays.

Hold at the tile's inputs
-------------------------

A tile's minimum input delay is the earliest arrival that the top guarantees
at that input at the fast corner, counted, like every port delay of the
tile, from the mean clock arrival of the tile's registers. With 0 for every
input, the tile repaired hold at each sink register as if the signal could
change at the clock edge itself, and the top then repaired the same inputs
again on its own wires (record hold-once).

An input that a register of another tile launches arrives no earlier than

   minimum delay = c - s - d + w

where

* c is the source tile's shortest clock-to-output of that port after the mean
  latency of its registers, from the tile's fast timing view: the view's
  table at the sharpest clock edge, at a load of the source pin's own and the
  sink pin's capacitance (no wire), less the view's mean register latency of
  98.2 ps at that edge;
* s = 9 ps is the spread that the top's clock alignment leaves between two
  tiles' mean arrivals: each tile's mean is brought within 8 ps of a common
  target, and 1 ps is added for the fast corner;
* d = 19 ps is the derate on the clock paths that two tiles do not share, 5%
  early on the launch and 5% late on the capture, on the about 190 ps of each
  tile's clock path below the top's last shared buffer at the fast corner;
* w, the delay of the top's shortest wire of the class, is taken as 0.

Each delay is rounded down to the whole ps. The view is that of release 1.1
(make signoff of 0de95d4); the views of later layouts carry the same
clock-to-output within a few ps, and flat timing judges the result.

Inputs from the top's own registers (the link stages) and from the chip's
ports keep 0: the link stages have no view, their registers are aligned to
the same mean, and the cluster ports' minimum delay is 0 at the chip's edge,
so what the top's input path lacks is repaired by the top, on its own wire.
The reset, the tile index and the scan ports keep 0 as well. In mode shift the
same minimum delays hold.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Launched by
     - c (ps)
     - c - s - d (ps)
     - Minimum delay (ps)
     - Earliest arrival in flat timing, release 1.1 (ps)
   * - ``eg_valid``
     - ``mo_valid`` of another tile
     - 47.7
     - 19.7
     - 19
     - 33.0
   * - ``eg_flit``
     - ``mo_flit`` of another tile
     - 42.4
     - 14.4
     - 14
     - 22.9
   * - ``up_avail``
     - ``mo_avail`` of another tile
     - 46.5
     - 18.5
     - 18
     - 115.7
   * - ``mo_credit``
     - ``eg_credit`` of another tile
     - 48.0
     - 20.0
     - 20
     - 30.6
   * - ``up_win``
     - ``mi_win`` of another tile
     - 66.8
     - 38.8
     - 38
     - 52.8
   * - ``mi_valid``, ``mi_flit``
     - a link stage of the top
     - no view
     - no view
     - 0
     - 13.0, 2.6
   * - ``cl_valid``, ``cl_flit``
     - the chip's cluster ports
     - no view
     - no view
     - 0
     - 1.3, -14.0
   * - ``rst_n``, ``scan_in``
     - the top's reset pipeline and scan chains
     - no view
     - no view
     - 0
     - 16.0, 3.4

The last column is the earliest arrival at the tile's first load in flat
timing of both levels at the fast corner, with sign-off's parasitics and
derates, on the release 1.1 layout, against the mean clock arrival of that
tile's registers. Every derived delay lies below it.

The cluster flits arrive up to 14 ps before that mean. Their hold is repaired
once: in the tile, by one delay cell for each flit bit on the branch that only
the four queue entries store, since the destination decode into
``first_vector`` takes the other branch and has no time to give; and by the
top, on its own wire, for what the chip's port lacks beyond that. A delay
cell on the top's wire instead, ahead of both branches, cost the decode path
its setup in flat timing (record hold-once).

Outline and pins
----------------

The tile is an L: a rectangle of width W and height H without its top right
quarter of W/4 by H/4, the notch, which the top keeps for its clock drop and
repeaters. The spine edge is the top edge, the outer edge the bottom one.

The width is set by the link pins. Each of the 80 flit bits has a column of
width W/80 that holds its 32 link pins (``up_flit``, ``mi_flit``, ``mo_flit``
and ``eg_flit`` of the eight links), on the spine edge or, for the 20 columns
under the notch, on the notch floor. The pins take every other track of M3
(72 nm) and of M5 (96 nm). At W = 115.776 um a column is 1.447 um wide and has
35 such places for its 32 pins. W is a multiple of 1.728 um, so that the notch
starts on a site and on an M3 track.

The valid, win, availability and credit pins of the links, the clock, the
reset, the tile index and the scan pins (175 in all) are placed on the notch
side on M4 alone, beside the columns of the header bits. The upper row of
tiles is mirrored at the top, and no offset of that row puts the pins of two
horizontal layers on the top's tracks together. Every other M4 track between
0.5 um above the notch floor and 1 um below the spine edge gives 232 places
for the 175 pins. The cluster and slice pins take 8 places in each column of
the outer edge.

The router finds no access to a pin that touches the notch's inner corner, and
its wires can stray past an edge that a pin touches, so every pin keeps 0.1 um
clear of the notch corner, of the tile's sides and of the top of the notch
wall. The first column under the notch then has
33 places for its 32 pins.

The height is set by the starting utilization of 52% of the synthesized cells,
counted with every flop as its scan twin (SDFH in place of DFFHQN), over the L
of rows. With a margin m = 1.08 um between the die and the rows, and the cell
area A,

  H = (A / 0.52 + 2 m (W - 2 m)) / (15 W / 16 - 2 m)

rounded to a multiple of 2.16 um, so that the notch is a whole number of row
pairs deep. The flow computes H from the netlist at each run. The first
synthesis gives A = 5103 um2 and H = 95.04 um.

Power grid
----------

The tile's grid ends on M6, and its M6 straps are the tile's supply pins, to
which the top's M7 straps connect. The cell rails on M1 and M2 are joined to
M5, and M5 to M6.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width and spacing (um)
     - Pitch of a VDD and VSS pair (um)
     - Where
   * - M1, M2
     - horizontal
     - 0.018
     - rails of the rows
     - every row
   * - M5
     - vertical
     - 0.12, 0.072 apart
     - 2.894 (two bit columns)
     - on every second column boundary, and one pair 0.26 um from the ends
       of the rows at the notch wall
   * - M6
     - horizontal
     - 0.288, 0.096 apart
     - 5.4, and 2.7 over the middle 40% of the height
     - across the tile, denser over the flop arrays, and one pair 0.17 um
       below the edge of the rows under the notch floor

The M5 pairs take 11% of the layer. The top M6 pair lies 0.04 um under the
core's spine edge and the lowest one 0.37 um above its outer edge. No point of
a rail lies more than 1.8 um from an M5 pair or 2.4 um from an M6 pair.

The tile's share of the static drop was planned at 0.6% of the supply at the
power-virus power, and is 0.5% in the limits since the first full run
(Gjovik-XBAR floorplan and power, section Static drop). With M5 pairs only on every fourth column boundary and no pairs at the notch, the rows along
the notch floor and wall and along the left and right edges lay 4.7 um from
the nearest M5 pair and dropped up to 0.92%. Pairs along these edges alone
left 0.67%, at clusters of clock gates, which drive their gated clocks
directly until the tile has a clock tree. With pairs on every second boundary
the worst drop is 0.47%, again at clock gates, and no row along an edge drops
more than 0.19%. The figures are of the placed tile at the typical corner,
with every data net toggling 0.5 times a cycle.

.. list-table:: Worst static drop of the placed tile, % of 0.7 V
   :header-rows: 1

   * - Grid
     - VDD at 1x
     - VSS at 1x
     - VDD at 1.25x
     - VSS at 1.25x
   * - M5 every fourth boundary, no pairs at the notch
     - 0.89
     - 0.92
     - 1.11
     - 1.14
   * - as in the table above
     - 0.47
     - 0.44
     - 0.59
     - 0.55
