Top: placement with the tile's own views
========================================

The top was floorplanned, placed, given its clock tree and globally routed
from an empty ``build/clos_top`` at the spine of 151.2 um, with the tile's
abstract and slow Liberty from ``build/clos_tile/views/`` in place of the
stand-in of the earlier runs. The working tree stood on commit 4fd9f73 with
the changes of ``flow/clos_top/`` and ``tools/top.mk`` that this record
describes. Global routing ran with 8 threads, every other step with 4.

::

  make floorplan-top place-top groute-top
  make bump-sources images-top

The whole sequence takes about 90 s.

Results
-------

"Before" is the first run with the tile's views and the scripts of the
earlier records. The router's report lists at most 20,000 gcells, so the
regions of that run add up to less than its total.

.. list-table:: Overflow of the global route, in tracks
   :header-rows: 1

   * - Layer or region
     - Stand-in tile (record top-spine)
     - Before
     - After
   * - M2
     - 395
     - 8,562
     - 368
   * - M3
     - 633
     - 18,410
     - 19
   * - M4
     - 672
     - 10,398
     - 804
   * - M5
     - 421
     - 11,926
     - 11
   * - M6
     - 841
     - 9,101
     - 316
   * - M7
     - 755
     - 10,244
     - 1
   * - All layers
     - 3,717
     - 68,641
     - 1,519
   * - In the spine
     - 850
     - 51,873 or more
     - 1,482
   * - At the notches (1 gcell around them)
     - 2,162
     - 2,838 or more
     - 37
   * - Over the tiles
     - 703
     - 3,462 or more
     - 0
   * - Channels and edge rows
     - 
     - 401 or more
     - 0

.. list-table:: Top part of the loops, slowest pair, slow corner, ps
   :header-rows: 1

   * - Loop part
     - Share
     - Before
     - After
     - After a setup repair on the route
   * - win, link stage to middle switch
     - 40
     - 81
     - 73
     - 73
   * - win, ``mi_win`` to ``up_win``
     - 210
     - 668
     - 360
     - 341
   * - dispatch, ``up_flit`` to link stage
     - 210
     - 684
     - 322
     - 397
   * - availability, ``mo_avail`` to ``up_avail``
     - 240
     - 959
     - 450
     - 398
   * - egress link, ``mo_flit`` to ``eg_flit``
     - 210
     - 750
     - 374
     - 356
   * - credit, ``eg_credit`` to ``mo_credit``
     - 210
     - 638
     - 400
     - 390

.. list-table:: Cells
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells after synthesis
     - 12,307
     - 12,307
   * - Port buffers
     - 5,553
     - 5,553
   * - Buffers of the repair after placement
     - 30,330
     - 666
   * - Link repeaters of the floorplan
     - 0
     - 20,386
   * - Clock buffers, root and drops
     - 648
     - 720
   * - Own cells, taps left out
     - 48,838
     - 39,667

Notches
-------

About 2,160 tracks of overflow stood at the notches at every spine height.
Split by tile, the route of the placement before repair showed 384 to 434 on
the floor of each upper tile, vertical, and about 170 on the walls of tiles 2
and 6, horizontal, and almost none elsewhere. The router reaches a pin inside
a block's bounding box only through the gcell that holds it, and it counts a
gcell that the block's obstruction covers almost wholly as having no tracks.
The gcells are 0.57 um from the die origin. The upper tiles' floor lay 6 nm
above a gcell edge, so the floor pins sat in gcells that were 99% tile, while
the lower tiles' floor lay 240 nm above one (42% tile). The walls of tiles 2
and 6 lay 6 nm left of a gcell edge, those of tiles 0, 1 and 3 252, 408 and
150 nm right of one::

  violation type: Horizontal congestion
	comment: capacity:0 usage:6 congestion:6
	bbox = (340.8600, 274.1700) - (341.4300, 274.7400) on Layer -

Fix: each tile column and row is moved by whole track steps until the floor
and wall pins lie in a gcell of which 45% +- 7% is tile (``tiles.tcl``). The
columns moved by 0, -0.144, +0.288 and +0.144 um and the upper row by -0.24
um. The notches now leave 37 tracks.

Rows in the notches were tried: 668 notch rows with taps at both ends, clear
of a 1.08 um band along the floor and wall. Detailed placement then stopped,
and OpenROAD's own check, which sign-off runs, fails the same way, because
both take the tile as its bounding box::

  [WARNING DPL-0005] Overlap check failed (8).
   gen_tile\[0\].u_tile (clos_tile) overlaps NOTCH_TAP_0_371_121392 (TAPCELL_ASAP7_75t_L)
  [ERROR DPL-0033] detailed placement checks failed.

ASAP7's technology LEF has no OVERLAP layer with which the abstract could
state the L outline, so the notches stay without rows. Rows in the halo at
the notch mouth were also refused, by the grid builder (``PDN-0008``, halo
overlaps row).

Link repeaters
--------------

With the tile's views the repair inserted 30,330 buffers (``RSZ-0038``),
BUFx2 and BUFx3 every 78 um or so along each link, and they crowded the
spine. The egress link of the placement took 504 ps::

  7.7  127.9  146.5  146.5 ^ gen_tile[0].u_tile/mo_flit[620] (clos_tile)
 13.9   64.4   61.7  208.2 ^ load_slew8263/Y (BUFx3_ASAP7_75t_L)
  ...
       99.9   16.5  650.2 ^ gen_tile[7].u_tile/eg_flit[60] (clos_tile)

Neither an estimate on the M6 and M5 values nor a larger least buffer nor a
longest wire of 250 um changed the count. The tile's link outputs drive
weakly (``up_flit`` 15.7 kohm and 23 fF at most, ``mo_flit`` 6.5 kohm), so a
buffer is needed at the pin in any case.

Fix: the floorplan inserts a BUFx8 at each driving pin and one for every
further 150 um (``repeaters.tcl``), keeps the chains from the repair until it
has run (``release_chains.tcl``), and sets the repeaters at even steps along
the wire after global placement (``space_repeaters.tcl``). The steps of the
way there:

.. list-table::
   :header-rows: 1

   * - Repeaters placed by
     - Overflow
     - win ``mi_win`` to ``up_win`` (ps)
     - egress (ps)
   * - the global placer alone
     - 287
     - 435
     - 630
   * - even steps, lanes at the placer's height clamped out of the link regions
     - 2,829
     - 337
     - 387
   * - the same, with the chains' layers fixed by span (M6 and M7, M4 to M7, M2 to M5)
     - 5,146
     - 420
     - 406
   * - even steps, lanes spread over the spine
     - 4,372
     - 353
     - 402
   * - the same, steps staggered by up to a quarter
     - 2,646
     - 339
     - 375
   * - the same, M5 pairs every 10.8 um
     - 1,580
     - 405
     - 379
   * - the same, M5 pairs every 21.6 um
     - 1,029
     - 347
     - 398
   * - final: M5 pairs every 10.8 um, clock drops with their own straps
     - 1,519
     - 360
     - 374

The placer alone leaves the repeaters of a chain bunched, which routes well
but makes the segment to the far end long. Fixing layers by span made both
worse and was dropped. The overflow that is left lies in the gcell columns
under the M5 straps, whose via stacks to the rails take M3 and M4 tracks. The
figures move by a few hundred tracks and some tens of ps between placements
that differ only in their clock tree.

Worst paths
-----------

Setup WNS is -1,015 ps and TNS -1,171 ns at the slow corner with the tiles'
views. The worst endpoints are the ``cl_ready`` ports (up to -1,015 ps),
whose path from ``u_cfg_core.port_allowed`` starts 890 ps late on the
clock tree and meets the port's budget as a delay from a clock that has no
latency, because the SDC is read without the tree's reference pins here. At
the tile pins the worst are ``up_win`` (-449 ps), ``mi_valid`` (-368 ps),
``mi_flit`` (-330 ps), ``up_avail`` (-251 ps), ``eg_valid`` (-175 ps),
``eg_flit`` (-133 ps) and ``mo_credit`` (-123 ps). The clock reaches the tiles'
pins after 441 ps and the top's registers after up to 934 ps, 493 ps of skew
that the tiles' ideal views cannot balance. Building the tree only on the
spine's net and the gated clocks, and leaving the gated branches unbalanced,
gave 897 ps and was dropped.

Failed and unchecked
--------------------

Detailed routing was not run. The timing is at global route with the tiles'
views, whose clock is ideal and whose clock pin carries the whole clock
network of the tile (694 fF), so the skew and the clock drops' load change
when the tile has a tree. 32 ``mo_flit`` pins of the view have no timing arc
(``STA-9716``). The top holds 39,667 cells of its own, over the 28,000 of the
locked size. ``signoff validate`` passed on a copy of
``signoff/clos_top.toml`` that includes ``signoff/clos_top.sources.toml``; it
reads the keys of the included file but not the types of its values.
