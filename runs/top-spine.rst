Top: spine height
=================

The spine was planned from the bisection: 5,184 link wires cross the die's
vertical centre line, all in the spine on M2, M4 and M6, which gives about
148 um at 35 usable tracks per um. Four floorplans of the top were placed and
globally routed with the same scripts, differing only in the spine height
(``make floorplan-top place-top groute-top SPINE_HEIGHT=...``). They used the
stand-in tile of 115.776 x 95.04 um with its notch side pins on M4, and the
timing view made from the tile's port budgets.

After placement 5,425 to 5,451 nets cross the centre line, repeater segments
included.

.. list-table:: Overflow of the global route, in tracks
   :header-rows: 1

   * - Spine (um)
     - Die height (um)
     - M2
     - M4
     - M6
     - All layers
     - In the spine
     - At the notches
     - Over the tiles
     - M6 use
   * - 129.6
     - 332.64
     - 1,189
     - 1,853
     - 1,811
     - 6,616
     - 3,250
     - 2,156
     - 1,209
     - 61.3%
   * - 140.4
     - 343.44
     - 367
     - 815
     - 1,174
     - 4,138
     - 773
     - 2,206
     - 1,158
     - 59.2%
   * - 151.2
     - 354.24
     - 395
     - 672
     - 841
     - 3,717
     - 850
     - 2,162
     - 703
     - 58.6%
   * - 162.0
     - 365.04
     - 262
     - 500
     - 642
     - 3,136
     - 455
     - 2,160
     - 521
     - 57.1%

Overflow at the notches is the same at every height. It sits in the router's
cells that hold the tiles' pins on the notch floor and wall, which lie almost
wholly inside the tile's blocked area, and it does not depend on the spine.
Overflow in the spine rises fourfold from 140.4 to 129.6 um, where M2 and M4
fill up, and is at its floor from 140.4 um up, where what is left lies along
the tile edges beside the middle channel. Over the tiles, overflow comes from
routes that detour across a tile where the spine is full, and it falls as the
spine grows.

Decision
--------

The spine stays at 151.2 um. 140.4 um routes about as well at this stage, but
the knee lies near 135 um, and the spine must still take the repeaters that
timing repair will add to the long links. A first setup repair of the 151.2 um
layout inserted 29,100 buffers and removed 13,550.

An earlier series with a grid fault in the notches (record ir-first) gave
7,996, 3,742 and 5,095 at 129.6, 151.2 and 172.8 um: the same knee, and no
gain above 151.2 um.

Unchecked
---------

Detailed routing was not run. The tile was a stand-in of the right size, not
its own abstract.
