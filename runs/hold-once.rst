Hold repaired once at the tile boundary (release 1.2)
=====================================================

Release 1.1 (make signoff of 0de95d4, record release-1.1) repaired hold at the
tile's inputs twice. Every input of the tile had a minimum delay of 0 after
the mean clock arrival, so the routed tile held 2,458 hold cells behind
``cl_flit`` and ``eg_flit``, most of them one at each sink register of the
ingress queues and egress FIFOs, and the top repaired the cluster inputs again
on its own wires (3,863 hold cells at the top). This record gives the
derivation of the tile's minimum input delays, the attempts that led to the
flow of release 1.2, the boundary paths before and after, and the figures of
both levels before and after.

Derivation
----------

The minimum delays and how each was derived are in the Gjovik-XBAR timing
budgets, section Hold at the tile's inputs. In short: an input launched by a
register of another tile arrives no earlier than the source port's shortest
clock-to-output after the mean register latency (from the tile's fast view, at
a load of the two pins alone), less 9 ps of spread between two tiles' mean
arrivals and 19 ps of derate on the unshared clock paths. That gives
``eg_valid`` 19, ``eg_flit`` 14, ``up_avail`` 18, ``mo_credit`` 20 and
``up_win`` 38 ps. The link stages' outputs, the chip's cluster ports, the reset
and the scan inputs keep 0. Flat timing of release 1.1 at the fast corner gave
earliest arrivals above every one of these (33.0, 22.9, 115.7, 30.6 and
52.8 ps); the cluster flits arrived 14.0 ps before the tile's mean.

Attempts
--------

Each attempt built the tile and the top from their sources in a build folder
of its own, on commit 0de95d4 with the changes named, and was timed flat on
the top's final extraction and the tile's (flow/extract.tcl, as sign-off
extracts). Cells are those of both levels, eight tiles and the top's own,
physical-only cells left out; hold cells are the tile's ``hold*`` and
``entry_hold*`` cells whose string starts at ``cl_flit`` or ``eg_flit``.
Attempts 1 to 4 ran before release 1.1 was declared, on the same sources.

.. list-table:: Flat timing in ps, func, setup at the slow corner, hold at the fast
   :header-rows: 1

   * - Attempt
     - Change
     - Cells
     - Tile hold cells behind ``cl_flit``, ``eg_flit``
     - Flat setup
     - Flat hold
   * - release 1.1
     - minimum delay 0 on every tile input
     - 354,085
     - 2,458
     - +7.1
     - +0.7
   * - 1
     - tile: ``cl_*`` 30 ps, link inputs 20 ps; the top repairs the rest
       (hold cap raised to 12%)
     - 341,510
     - 192
     - -20.6
     - -2.6
   * - 2
     - 1, with one HB4xp67 on each cluster input of the top
     - 337,545
     - 192
     - -36.3
     - -1.7
   * - 3
     - tile: one delay cell a cluster flit bit on the queue entries'
       branch, ``cl_*`` back to 0, first derivation (``eg_valid`` 10,
       ``eg_flit``, ``mo_credit`` and ``up_avail`` 15, ``up_win`` 50); top as
       in release 1.1
     - 336,531
     - 699
     - -9.1
     - +6.4
   * - 4
     - 2 with HB2xp67
     - 340,482
     - 192
     - -22.0
     - -1.3
   * - 5
     - 3, and the ECO's rounds go on while setup is short of its 25 ps
       margin (with the router's price of period in area raised to 20)
     - 336,531
     - 699
     - -9.9
     - +6.3
   * - 6
     - 5, with the view's least clock-to-output at the source pin's own load
       (``eg_valid``, ``eg_flit``, ``up_avail`` 10, ``mo_credit`` 15,
       ``up_win`` 35)
     - 339,924
     - 1,080
     - -4.7
     - +6.2
   * - 7
     - 6, with the sink pin's load as well (the delays of the budgets)
     - not counted
     - 805
     - the ECO ended 33.5 ps short on the views; not timed flat
     - not timed
   * - 8
     - 7, the top's layout on a slow view with the tile's derates, and the
       top's own late derate taken off the tiles
     - 338,627
     - 805
     - -5.3
     - +6.0
   * - 9
     - 8 with the price of period at 20
     - 338,627
     - 805
     - -5.3
     - not timed
   * - 10, release 1.2
     - 8 with the top's own derates kept on the tiles, price as set by the
       router
     - 338,705
     - 805
     - +2.7
     - +6.0

What each showed:

* Attempts 1, 2 and 4: with the cluster flits' hold left to the top, the top
  put its cells on the wire ahead of both branches of each flit bit in the
  tile: the queue entries, which need hold, and the destination decode into
  ``first_vector``, which has no time to give. That decode path failed flat
  setup by 20.6 to 36.3 ps, and the top's repair on the views (which carry no
  derate) left flat hold 1.3 to 2.6 ps short. The tile's hold cells behind the
  two inputs fell to 192.
* Attempt 3: one HB4xp67 a flit bit on the queue entries' branch, placed before
  the tile's hold repair (flow/clos_tile/input_holds.tcl), holds the entries
  and leaves the decode alone: flat hold +6.4 ps and 17,554 fewer cells. Flat
  setup missed by 9.1 ps on a path from a link stage into tile 1's middle
  switch (``pointer_mask``), which the top's ECO read at +14.2 ps on the views.
* Attempt 5: the ECO stopped its rounds at a worst slack of 0, though it aims
  at 25 ps; with the rounds going on to the margin, and a higher price of
  period, it still ended at 12.8 ps on the views, and flat setup at -9.9 ps.
* Attempt 6: the ECO reached 24.5 ps on the views and flat timing still missed
  by 4.7 ps, from a link stage into tile 6's ``pointer_mask``. The tile's view
  has no derate, so the 590 ps of that path inside the tile read about 30 ps
  better than in flat timing. The first derivation had also used the view's
  least clock-to-output at the source pin's own capacitance, 2 to 7 ps below
  what any net of the class can load it with: 275 more hold cells behind
  ``eg_flit``.
* Attempt 7: same flow as 6 with the budgets' delays; the ECO's first round
  added clock buffers whose new nets read late, and four rounds ended 33.5 ps
  short on the views. It was stopped there.
* Attempt 8: the slow corner's view session writes a second view after the
  derates of the tile's constraints are set (flow/clos_tile/views.tcl), and
  the top's layout reads it. Its setup arcs into ``mi_valid`` moved by 36 ps,
  as much as flat timing adds. The top's own late derate was taken off the
  tile instances, so that their arcs would not be derated twice. Flat setup
  then missed by 5.3 ps on a path out of tile 3 into a link stage: the view
  that write_timing_model gives carries the derates in its check arcs only,
  not in its clock-to-output arcs, which this attempt had left with no derate
  at all. The area price made no difference (attempt 9).
* Attempt 10: the top's own derates stay on the tile instances, and so reach
  the views' clock-to-output arcs, while the check arcs carry the tile's. The
  ECO ended at +4.8 ps on the views, on a cluster port path, and flat timing
  gave +2.7 ps setup (``cl_valid[24]`` into tile 6's ``first_vector``) and
  +6.0 ps hold (a shift path inside tile 5).

Boundary paths
--------------

The worst hold path through each class of tile inputs, over the eight copies,
in flat timing at the fast corner (mode func, sign-off's parasitics and
derates; the boundary lines that scripts/flat_timing.tcl writes). Before is the
release 1.1 build (make signoff of 0de95d4), after the build of fa21afb
(``make checks``; attempt 10 on its own extraction gave the same figures).

.. list-table:: Worst hold slack through each class of tile inputs, ps, func, fast corner
   :header-rows: 1
   :widths: 12 10 30 10 30

   * - Inputs
     - Before
     - Endpoint before
     - After
     - Endpoint after
   * - ``cl_valid``
     - +10.0
     - ``gen_tile[2].u_tile/u_ingress.g_port[3].u_queue.occupied[1]/D``
     - +10.2
     - ``gen_tile[5].u_tile/u_ingress.g_port[0].u_queue.occupied[3]/D``
   * - ``cl_flit``
     - +0.7
     - ``gen_tile[2].u_tile/u_ingress.g_port[2].u_queue.g_entry[2].flit[68]/D``
     - +8.9
     - ``gen_tile[7].u_tile/u_ingress.g_port[2].u_queue.g_entry[1].flit[68]/D``
   * - ``mi_valid``
     - +64.6
     - ``gen_tile[3].u_tile/u_middle.gen_link[6].u_link.lost[0]/D``
     - +57.4
     - ``gen_tile[4].u_tile/u_middle.gen_link[6].u_link.lost[4]/D``
   * - ``mi_flit``
     - +30.3
     - ``gen_tile[2].u_tile/u_middle.gen_link[5].u_link.mo_data[6]/D``
     - +19.6
     - ``gen_tile[5].u_tile/u_middle.gen_link[4].u_link.mo_data[57]/D``
   * - ``up_win``
     - +109.1
     - ``gen_tile[0].u_tile/u_ingress.g_port[2].u_queue.waiting[0]/D``
     - +107.1
     - ``gen_tile[7].u_tile/u_ingress.g_port[0].u_queue.waiting[0]/D``
   * - ``up_avail``
     - +190.3
     - ``gen_tile[7].u_tile/u_ingress.g_port[0].u_queue.first_vector[27]/D``
     - +187.7
     - ``gen_tile[4].u_tile/u_ingress.g_port[0].u_queue.first_vector[0]/D``
   * - ``eg_valid``
     - +69.8
     - ``gen_tile[7].u_tile/u_egress.gen_fifo[7].u_fifo.write_slot[4]/D``
     - +75.5
     - ``gen_tile[7].u_tile/u_egress.gen_fifo[7].u_fifo.write_slot[4]/D``
   * - ``eg_flit``
     - +62.4
     - ``gen_tile[7].u_tile/u_egress.gen_fifo[7].u_fifo.gen_entry[5].flit[27]/D``
     - +46.0
     - ``gen_tile[6].u_tile/u_egress.gen_fifo[6].u_fifo.gen_entry[2].flit[39]/D``
   * - ``mo_credit``
     - +70.7
     - ``gen_tile[5].u_tile/u_middle.gen_link[5].u_link.credit_nonzero/D``
     - +70.6
     - ``gen_tile[5].u_tile/u_middle.gen_link[5].u_link.credit_nonzero/D``
   * - ``rst_n``
     - +38.3
     - ``gen_tile[2].u_tile/core_rst_n/D``
     - +40.6
     - ``gen_tile[2].u_tile/core_rst_n/D``
   * - ``scan_in``
     - +22.2
     - ``gen_tile[2].u_tile/u_egress.gen_fifo[5].u_fifo.gen_entry[4].flit[76]/SI``
     - +18.3
     - ``gen_tile[5].u_tile/u_egress.gen_fifo[6].u_fifo.gen_entry[4].flit[24]/SI``

No boundary path fails before or after. The cluster flits, the one class
whose earliest arrival lies before the tiles' mean clock, went from +0.7 to
+8.9 ps: the delay cell on the queue entries' branch replaces the two cells of
the top on the whole wire. The inputs whose minimum delay was raised keep
their hold with fewer cells, and still with room: ``eg_flit`` keeps 46.0 ps
with 485 hold cells a tile, where release 1.1 kept 62.4 ps with 1,546, so the
derived 14 ps lies well below what the layout gives. A larger minimum delay
there would take out more cells; the derivation gives no ground for one, and
none was tried.

Before and after
----------------

Before is release 1.1 (make signoff of 0de95d4, record release-1.1). After
is the flow of commit fa21afb: its layouts are those of attempt 10 (the final
DEFs of both levels are byte for byte the same), and its sign-off figures come
from one build of a clean checkout of fa21afb: ``make signoff`` with
``--release`` stopped at the tile's record check (its figures had moved from
release 1.1's: cell area 5,699.9 against 5,818.2 um2, power 15.70 against
16.34 mW), so the sign-off and check steps ran again on the same build with
``--record``. The tile gave ``SIGNOFF PASS`` (27 passed), the top
``SIGNOFF FAIL`` on its drop check alone (28 passed). The runs/signoff.csv
that this run wrote is not committed, since the top's layout must still
change.
Power is sign-off's, at the typical corner; the tiles count at the top with
the tile's own run, under the power virus (test=workload) and under uniform
traffic (test=uniform, 1,000 cycles after 200 of warm-up, 294 to 1,181 ns).

.. list-table:: Both levels before and after
   :header-rows: 1

   * - Figure
     - Release 1.1 (0de95d4)
     - fa21afb
   * - Placed cells, tile, physical-only left out
     - 38,534
     - 36,952
   * - Placed cells, top's own
     - 45,813
     - 43,089
   * - Placed cells, both levels
     - 354,085
     - 338,705 (15,380 fewer)
   * - Hold cells, tile (``hold*``, ``entry_hold*``)
     - 2,782
     - 1,124
   * - of them behind ``cl_flit`` and ``eg_flit``
     - 2,458 (912 and 1,546)
     - 805 (320 and 485)
   * - Hold cells, top (``hold*``)
     - 3,863
     - 1,284
   * - Tile sign-off: setup func SS, hold func FF
     - +1.2 ps, +5.1 ps
     - +0.4 ps, +6.0 ps
   * - Tile power, power virus
     - 16.34 mW
     - 15.70 mW
   * - Tile cell area
     - 5,818.2 um2
     - 5,699.9 um2
   * - Top sign-off: setup func SS, hold func FF
     - +21.0 ps, +3.5 ps
     - +13.7 ps, +6.7 ps
   * - Top sign-off: static drop, VDD / VSS (limit 1.9%)
     - 1.671% / 1.586%
     - 1.82% / 2.238%, fails (see below)
   * - Top power, power virus (tiles included)
     - 193.85 mW (130.68 in the tiles)
     - 187.86 mW (125.59 in the tiles)
   * - Top power, uniform traffic (tiles included)
     - 150.35 mW (101.64 in the tiles)
     - 147.70 mW (99.51 in the tiles)
   * - Flat timing: setup func SS, hold func FF
     - +7.1 ps, +0.7 ps
     - +2.7 ps, +6.0 ps

The steps of that build (``build/signoff/summary.txt`` of the second pass; the
first pass built both levels in 180 s and 882 s, and its tile sign-off stopped
at the record check):

.. code-block:: text

   signoff-tile PASS 1058 s
   signoff-top FAIL 6486 s
   power-uniform PASS 1074 s
   scan-tile PASS 1 s
   scan-top PASS 2 s
   xcheck PASS 3 s
   checks FAIL 1497 s
   virus-report FAIL 8 s

   SIGNOFF PASS clos_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL clos_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

   check        verdict  figure
   flat-timing  PASS     setup WNS 2.7 ps, hold WNS 6.0 ps
   ir-sum       FAIL     VDD 2.56% VSS 3.09% at 1.25x (limit 3%)
   vt-mix       PASS     14.8% SLVT (limit 32%), 9.5% with physical-only cells
   sizes        OPEN     start 52.0%, channels 8.496 to 9.072 um, 338,705 cells (1.47 x 230,000), 805 tile hold cells behind cl_flit and eg_flit
   toggle-rates PASS     mean rate and never-toggled share, queue entries 0.170 2.5%, FIFO slots 0.032 3.8%, link stages 0.198 3.8%
   power        PASS     top 187.86 mW under the virus, 147.70 mW under uniform traffic

The size check meets the cell target (338,705 at most 340,085) and leaves the
tile's hold cells behind ``cl_flit`` and ``eg_flit`` open (805 against at most
249, row ``tile-boundary-holds``). The IR sum and the virus report fail with
the top's VSS drop. The power virus was accepted at 0.800 flits per port and
cycle, and scan shift passed all 16 tile and 141 top chains.

Power by group
--------------

The project's power check (``make check-power``, scripts/power_check.py) sorts
sign-off's power of each instance into registers, clock gates, clock tree,
hold cells, repeaters and port buffers, other logic, the tiles and
physical-only cells. Before, from the release 1.1 build, with sign-off's power
check run again with ``-D power=uniform`` for the uniform traffic:

.. code-block:: text

   Tile, one copy, virus (build/signoff/clos_tile)
     group                cells        mW   share
     registers            7,221     5.732   35.1%
     clock gates             76     0.074    0.5%
     clock tree             599     1.682   10.3%
     hold cells           2,782     0.834    5.1%
     repeaters            5,808     3.807   23.3%
     other logic         22,048     4.206   25.7%
     tiles                    0     0.000    0.0%
     physical            40,283     0.000    0.0%
     total               78,817    16.336

   Top, virus (build/signoff/clos_top), tiles at the tile's own virus run
     group                cells        mW   share
     registers            5,805     6.542    3.4%
     clock gates            261     1.215    0.6%
     clock tree             253     2.424    1.3%
     hold cells           3,863     1.184    0.6%
     repeaters           29,224    50.661   26.1%
     other logic          6,407     1.143    0.6%
     tiles                    8   130.685   67.4%
     physical           322,632     0.000    0.0%
     total              368,453   193.854
     sign-off's figure of the top: 193.854 mW, of which 130.685 mW in the tiles at their own virus run

   Tile, one copy, uniform (build/signoff-uniform/clos_tile)
     group                cells        mW   share
     registers            7,221     4.507   35.5%
     clock gates             76     0.071    0.6%
     clock tree             599     1.575   12.4%
     hold cells           2,782     0.386    3.0%
     repeaters            5,808     2.839   22.3%
     other logic         22,048     3.328   26.2%
     tiles                    0     0.000    0.0%
     physical            40,283     0.000    0.0%
     total               78,817    12.705

   Top, uniform (build/signoff-uniform/clos_top), tiles at the tile's own uniform run
     group                cells        mW   share
     registers            5,805     5.778    3.8%
     clock gates            261     1.233    0.8%
     clock tree             253     2.423    1.6%
     hold cells           3,863     0.605    0.4%
     repeaters           29,224    37.714   25.1%
     other logic          6,407     0.953    0.6%
     tiles                    8   101.643   67.6%
     physical           322,632     0.000    0.0%
     total              368,453   150.348
     sign-off's figure of the top: 179.390 mW, of which 130.685 mW in the tiles at their own virus run

After, from the build of fa21afb (``make check-power``, both targets of
targets.toml met: 187.86 mW below 193.85 under the virus, 147.70 mW below
150.35 under uniform traffic):

.. code-block:: text

   Tile, one copy, virus (build/signoff/clos_tile)
     group                cells        mW   share
     registers            7,221     5.731   36.5%
     clock gates             76     0.074    0.5%
     clock tree             487     1.672   10.7%
     hold cells           1,124     0.330    2.1%
     repeaters            5,972     3.696   23.5%
     other logic         22,072     4.196   26.7%
     tiles                    0     0.000    0.0%
     physical            40,754     0.000    0.0%
     total               77,706    15.699

   Top, virus (build/signoff/clos_top), tiles at the tile's own virus run
     group                cells        mW   share
     registers            5,805     6.545    3.5%
     clock gates            261     1.225    0.7%
     clock tree             202     2.099    1.1%
     hold cells           1,284     0.213    0.1%
     repeaters           29,132    51.033   27.2%
     other logic          6,405     1.146    0.6%
     tiles                    8   125.594   66.9%
     physical           321,591     0.000    0.0%
     total              364,688   187.856
     sign-off's figure of the top: 187.856 mW, of which 125.594 mW in the tiles at their own virus run

   Tile, one copy, uniform (build/signoff/clos_tile-uniform)
     group                cells        mW   share
     registers            7,221     4.507   36.2%
     clock gates             76     0.071    0.6%
     clock tree             487     1.565   12.6%
     hold cells           1,124     0.152    1.2%
     repeaters            5,972     2.823   22.7%
     other logic         22,072     3.321   26.7%
     tiles                    0     0.000    0.0%
     physical            40,754     0.000    0.0%
     total               77,706    12.439

   Top, uniform (build/signoff/clos_top-uniform), tiles at the tile's own uniform run
     group                cells        mW   share
     registers            5,805     5.782    3.9%
     clock gates            261     1.243    0.8%
     clock tree             202     2.099    1.4%
     hold cells           1,284     0.161    0.1%
     repeaters           29,132    37.948   25.7%
     other logic          6,405     0.959    0.6%
     tiles                    8    99.510   67.4%
     physical           321,591     0.000    0.0%
     total              364,688   147.702
     sign-off's figure of the top: 173.786 mW, of which 125.594 mW in the tiles at their own virus run

Under the virus the tile's hold cells went from 0.834 to 0.330 mW and its
repeaters and port buffers from 3.807 to 3.696 mW; the rest of the 0.64 mW
that a tile saves is the clock tree (1.682 to 1.672 mW) and the logic around
the removed cells. The top's own hold cells went from 1.184 to 0.213 mW, while
its clock tree took 2.099 mW against 2.424. The repeaters of the links, 51.0 mW
of the top's own 62.3 mW, did not change in kind. Under uniform traffic a tile
takes 12.439 mW against 12.705, and the top 147.70 mW against 150.35.

Static drop at the top
----------------------

In the sign-off of fa21afb the top's static drop on VSS is 2.238% against its
limit of 1.9% (VDD 1.82%), where release 1.1 gave 1.586% (VDD 1.671%). The
worst pins lie on the spine's last row under the notch mouth of tile 7
(y 251.64 um, x 462 to 468 um): the spine's clock leaf buffer
``clkbuf_leaf_31_clk_spine38``, link drivers and repair buffers at tile 7's
pins. That row held the worst VSS drop of release 1.1 too (9.98 mV, now
15.67 mV). The floorplan takes out the M5 pair at the notch wall
(x 465.78 um, ``WALL_STRAP_CLEARANCE``), so the rails of that row are fed from
the pairs at 457.14 and 476.58 um only, 19.4 um apart; record ir-virus named
keeping the wall pairs as the change nearest to these points.

One trial kept them (``WALL_STRAP_CLEARANCE=-1`` on the make command line, on
the build of attempt 10, not committed): the global route kept its 8 tracks
of overflow, and sign-off's drop check (``--only ir``) gave 0.96% on VSS and
0.94% on VDD. The ECO then ended 16.2 ps short of setup on the views, on the
win loop into tile 3 (``up_win[4]``), whose wires at the notch mouth the wall
pairs displace. Neither the drop nor that path was repaired in this record.
Record mouth-stubs repairs the drop with a stub of each wall pair at the
notch mouths, and record release-1.2 gives the release from that layout.
