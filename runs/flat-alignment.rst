Top: one clock arrival for the tiles and the top, and the hold cells at the tile inputs
======================================================================================

Flat timing of the release build (057654b, record signoff-closure) missed setup
at the slow corner by 35.8 ps (TNS -4.14 ns), while the top's own sign-off on
the tile's views passed. This record gives the causes, the fix in the top's
clock balance and ECO, and the runs that led to it. Each run rebuilt the top
from its clock tree on the routed tile of the release build (same sources as
057654b) and was timed flat on the ECO's own extraction, which is sign-off's.
The last one is the flow of commit a2c7d97.

Failing paths
-------------

.. list-table:: Flat timing, func, slow corner, release build, ends under 0 ps
   :header-rows: 1

   * - Start
     - End
     - Ends
     - Worst (ps)
   * - ``cl_flit``
     - ingress queue ``first_vector``
     - 272
     - -35.8
   * - ``cl_valid``
     - ingress queue ``first_vector``
     - 109
     - -25.7
   * - middle switch ``mo_avail`` (another tile)
     - ingress queue ``first_vector``
     - 34
     - -14.8
   * - middle switch ``mo_avail`` (another tile)
     - ingress queue ``second_vector``
     - 9
     - -8.8
   * - ``cl_valid``
     - ingress queue entry gate enable
     - 9
     - -8.1

The worst path spent 97 ps in the top between ``cl_flit[867]`` and the tile's
pin, against a share of 25 ps: the input buffer and two hold cells (BUFx4 and
HB2xp67, 74 ps)::

  400.0  876.2 v input external delay
   23.3  900.9 v input2503/Y (BUFx2_ASAP7_75t_L)
   29.7  930.5 v hold8409/Y (BUFx4_ASAP7_75t_L)
   44.3  974.9 v hold8410/Y (HB2xp67_ASAP7_75t_L)
  ...
        -35.8   slack (VIOLATED)

Causes
------

The top's registers were clocked 17.3 ps ahead of the tiles' on average (428.0
against 439.2 to 450.2 ps by tile, slow corner). The balance after the tree
took a tile's register latency as the midpoint of its view's earliest and
latest tree paths at the sharpest edge, 157.1 ps, while the mean latency of
the tile's 7,221 registers is 158.7 ps for a sharp edge and 162 to 164 ps at
the 24 to 33 ps edge that a drop gives. The ECO then delayed each tile to the
latest one in whole BUFx4 steps (25 to 30 ps), which left the tiles 11 ps
apart (tiles 0 and 4 earliest, 3 and 7 latest) and the top's registers where
they were.

The port delays count from the mean arrival of the registers. At the top that
is the top's own registers, in flat timing all 63,402, of which nine in ten
are the tiles'. The cluster inputs therefore needed about 17 ps more hold at
the top than the tile had planned for, and the hold repair met that in whole
cells on the placement's estimate. On the extracted wires sign-off found 13.0
to 28.7 ps of hold to spare at the fast corner on every one of the 2,592
cluster inputs, behind cells that cost up to 74 ps of setup at the slow corner.
The top held 5,364 hold cells, most of them on these inputs.

The tile's views carry no derate, so a path through a tile reads 20 to 25 ps
worse in flat timing than in the top's own timing, which sets the margin that
the availability loop between tiles needs.

Fix
---

* The tile's views write the registers' mean clock latency for edges of 0 to
  100 ps at the clock pin (``clos_tile_slow.latency``), and the balance after
  the tree and the ECO take it at the edge that each drop gives. Measured this
  way, the tiles of the release build read 439.7 to 450.5 ps in the flow's
  session, within 0.5 ps of flat timing.
* The ECO aligns the eight tiles and the top's own tree to one mean arrival
  (``flow/clos_top/clock_align.tcl``). Each has one clock buffer at its head,
  the buffer ahead of a tile's drop or one between the root and the top's
  tree. Its arrival is measured with each of twelve buffer cells on the
  extracted wires, and the cells are chosen for the target that leaves the
  largest miss smallest. A unit that is more than 8 ps early and has no such
  buffer gets one, and is tuned in the next round on its extracted wires.
* Hold is repaired in the ECO only once the clock buffers that it added are
  extracted, and after the last hold repair every hold cell on a path within
  80 ps of its setup limit takes BUFx2, or goes, where both corners keep 3 ps
  of hold (``flow/clos_top/hold_trim.tcl``).
* The ECO's setup repair keeps a margin of 25 ps, for the derates that the
  views leave out.

Runs
----

.. list-table:: Flat timing, func, slow (setup) and fast (hold), ps
   :header-rows: 1

   * - Run
     - Setup WNS
     - Setup TNS (ns)
     - Hold WNS
     - Worst path
   * - release build, 057654b
     - -35.8
     - -4.14
     - +5.1
     - ``cl_flit`` into tile 2
   * - alignment, hold trimmed in every ECO round
     - -10.9
     - -0.051
     - not run
     - ``cl_flit`` into tile 2, a hold cell and an input buffer made HB2xp67
   * - hold repair after the added clock buffers are extracted
     - -14.2
     - -0.375
     - not run
     - ``cl_flit`` into tile 7, 71 ps of delay cells
   * - trim after the last hold repair
     - -11.1
     - -0.102
     - +2.3
     - availability loop, tile 7 into tile 0
   * - ECO setup margin 25 ps
     - +7.1
     - 0
     - +0.7
     - availability loop, tile 7 into tile 0

In the second run the trim took out hold buffers in each round and the hold
repair that followed, timing the merged nets without wires, put delay cells
back in their place, on the input buffers too. In the fourth run the cluster
inputs came out at +11.4 ps (``cl_flit``) and +20.8 ps (``cl_valid``).

.. list-table:: Clock at the slow corner, mean register arrival, ps
   :header-rows: 1

   * - Build
     - Tiles, least
     - Tiles, most
     - Top
   * - release build, 057654b (flat timing)
     - 439.2
     - 450.2
     - 428.0
   * - ECO setup margin 25 ps (ECO's last alignment)
     - 444.5
     - 451.8
     - 455.6

The top's tree cannot come closer: its wait buffer gives 455 ps with the
fastest of the twelve cells, and the tiles reach 451 ps at most with theirs.

Sign-off
--------

``make signoff`` then ran from a clean checkout of 2b1eb67. Its first top
sign-off was killed by the kernel for memory (the sign-off driver held 40 GB
at six jobs), so ``make signoff`` ran again in the same build with
``SIGNOFF_JOBS=3``, which redid the top's layout from its floorplan with the
same figures, and both sign-offs (``--record``, 173 minutes in all). Every
step passed::

  tile-layout PASS 3 s
  top-layout PASS 712 s
  signoff-tile PASS 2569 s
  signoff-top PASS 6010 s
  scan-tile PASS 2 s
  scan-top PASS 2 s
  xcheck PASS 2 s
  checks PASS 1052 s
  virus-report PASS 9 s

.. list-table:: Before (record signoff-closure, 057654b) and after (2b1eb67)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Top, setup, func SS (sign-off)
     - +4.3 ps
     - +21.0 ps
   * - Top, hold, func FF (sign-off)
     - +7.8 ps
     - +3.5 ps
   * - Top, IR drop VDD and VSS at 1x
     - 1.679% and 1.600%
     - 1.671% and 1.586%
   * - Top, power in the virus window
     - 193.9 mW
     - 193.9 mW
   * - Top, placed cells of its own
     - 47,331
     - 45,813
   * - Flat timing, setup func SS
     - -35.8 ps (TNS -4.14 ns)
     - +7.1 ps
   * - Flat timing, hold func FF
     - +5.1 ps
     - +0.7 ps
   * - Top's registers against the tiles', slow corner
     - 17.3 ps ahead
     - 8.0 ps after
   * - Clock skew over all 63,402 registers, slow corner
     - 58.0 ps
     - 48.0 ps
   * - IR sum of both levels at 1.25x, VDD and VSS
     - 2.35% and 2.22%
     - 2.34% and 2.20%
   * - Cells of both levels
     - 355,603
     - 354,085
   * - Global-route overflow of the top
     - 4 tracks
     - 3 tracks

The tile is unchanged (SIGNOFF PASS, setup +1.2 ps, hold +5.1 ps, IR drop
0.199% and 0.173%). Scan shift, the four-state reset check, the SLVT share
(16.4%), the sizes and the toggle rates pass.

Left open
---------

Flat hold at the fast corner keeps 0.7 ps on a cluster input into tile 2, the
trim's margin of 3 ps less the derates of the tile's own paths. The top's
registers stand 8.0 ps after the tiles' at the slow corner and 6.9 ps ahead at
the fast one. The global route of the top still leaves 3 tracks of overflow,
which detailed routing clears (signoff/pending).
