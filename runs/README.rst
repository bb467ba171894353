Gjovik-XBAR runs
================

One row for each run that decided something. WNS, TNS and hold are at the slow
corner (hold at the corner named in the record), in ps, on the database that
the stage reached. A dash means the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run record
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells, area (um2)
   * - synthesis-first
     - 1ec3841
     - tile
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 29,306, 4,598
   * - synthesis-first
     - 82dd8e8
     - top
     - synthesis, tiles as black boxes
     - -
     - -
     - -
     - -
     - -
     - 12,307, 2,064
   * - tile-placement (earlier run)
     - 82dd8e8
     - tile
     - placement and repair
     - -12.4 (-48.8 before repair)
     - -70.1
     - +2.3
     - -
     - -
     - 34,106
   * - tile-placement
     - d817ae5
     - tile
     - placement and repair
     - +6.8 (-28.5 before repair)
     - 0
     - +1.0
     - -
     - -
     - 34,408, 5,454
   * - tile-route
     - eb79fb4 with the round's flow changes (1da8e78), RTL of 1ec3841
     - tile
     - detailed route, GDS, full sign-off (PASS)
     - +2.7
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 41,481, 6,052
   * - top-link-regions, top-spine
     - working tree on e6fd0fb, stand-in tile
     - top
     - global route
     - -
     - -
     - -
     - 3,717 at a 151.2 um spine
     - -
     - 30,344
   * - ir-first
     - working tree on e6fd0fb, stand-in tile
     - both
     - placement, estimated activity
     - -
     - -
     - -
     - -
     - -
     - drops 0.89% tile, 1.34% top at 1x
   * - top-placement
     - 4fd9f73 with the round's flow changes (241e2ee)
     - top
     - clock tree and global route
     - -1,015
     - -1,171,000
     - -
     - 1,519
     - -
     - 39,667 own cells
   * - top-route
     - eb79fb4 with the round's flow changes (11cd22e)
     - top
     - detailed route, GDS, sign-off partly run (FAIL)
     - -303 (sign-off, func SS)
     - -
     - -206 (sign-off, func FF)
     - 14 at global route, 0 after detailed route
     - DRC run not finished
     - 40,657 own cells
   * - signoff-clean
     - 8171962
     - both
     - ``make signoff`` from a clean checkout: GDS, sign-off, project checks
     - tile +2.7, top -33.6 (sign-off, func SS)
     - top -0.32 (36 ends)
     - tile +3.9 (FF), top -9.8 (shift SS)
     - 36 at global route (top), 0 after detailed route
     - 0 at both levels
     - 41,481 tile, 45,570 top placed; 246,557 logic cells in all
   * - top-route-views
     - 8171962
     - top
     - detailed route with ECO, GDS, own timing per corner
     - -3.7 (func SS)
     - -0.0
     - +7.4 (func FF), -10.9 (shift SS)
     - 36 at global route, 0 after detailed route
     - -
     - 42,809 own cells before the ECO's 2,490 hold buffers
   * - reset-checks
     - e7b2445
     - both
     - gate-level runs from a random start, four-state reset check
     - -
     - -
     - -
     - -
     - -
     - gatesim 24 of 24 at both levels, xcheck PASS in three forms
   * - ir-workload
     - 4fd9f73 with the round's flow changes (241e2ee)
     - both
     - placement, workload activity
     - -
     - -
     - -
     - -
     - -
     - drops 0.17% tile, 1.84% top (VSS) at 1x
   * - model-reference
     - f389ac2
     - model
     - cycle model and Murphi
     - -
     - -
     - -
     - -
     - -
     - 0.704 flits per port per cycle at depth 4
   * - mutants
     - 48bbb2f
     - both
     - bench and mutants
     - -
     - -
     - -
     - -
     - -
     - 29 of 30 and 20 of 20 caught at each level
   * - tile-scan-order
     - d123454
     - tile
     - chains stitched after the tree, GDS, sign-off (record figures only fail)
     - +1.2 (sign-off, func SS)
     - -
     - +5.1 (sign-off, func FF)
     - -
     - 0
     - 38,534 cells, 2,782 hold buffers (298 on chains)
   * - notch-overlap
     - baa104d
     - top
     - placement with five cells in a notch, placement checks
     - -
     - -
     - -
     - -
     - -
     - the L abstract refused by both placement checks
   * - notch-platform
     - 3d0e3fd; again at 171aea2 on the release 1.3 build
     - top
     - placement with five cells in a notch, placement and macro checks with a platform LEF (``make notch-trial`` the second time)
     - -
     - -
     - -
     - -
     - -
     - the layer is read, the padding and macro overlap items keep the bounding box
   * - flow-correlation
     - 8171962
     - top
     - the routed top timed on three extractions
     - +6.7 flow, -33.9 sign-off (gate enables)
     - -
     - -
     - -
     - -
     - extraction in OpenROAD equals sign-off's
   * - ir-virus
     - 8171962
     - both
     - drop maps, the tile fed at the strap crossings
     - -
     - -
     - -
     - -
     - -
     - tile 0.187% / 0.182%, top 1.621% / 1.535% at 1x
   * - top-closure
     - 057654b
     - top
     - runs from the clock tree to GDS, sign-off's slack and electrical checks
     - +3.9 (sign-off, func SS)
     - 0
     - +7.6 (sign-off)
     - 4 to 31 at global route, 0 after detailed route
     - -
     - flat timing -13.4 ps (func SS)
   * - signoff-closure
     - 057654b
     - both
     - ``make signoff`` from a clean checkout, ``--record``, then ``--release``
     - tile +1.2, top +4.3 (sign-off, func SS); flat -35.8
     - flat -4.14
     - tile +5.1, top +7.8 (FF)
     - 4 at global route (top), 0 after detailed route
     - 0 at both levels
     - 38,534 tile, 47,331 top own; 355,603 in all
   * - flat-alignment
     - a2c7d97
     - top
     - ECO with clock alignment and hold trim, on the release build's tile, flat timing on the ECO's extraction
     - flat -35.8 -> +7.1 over four runs
     - flat -4.14 -> 0
     - flat +0.7 (FF)
     - 3 at global route, 0 after detailed route
     - -
     - 3,863 hold cells in the top (5,364 before)
   * - flat-alignment
     - 2b1eb67
     - both
     - ``make signoff`` from a clean checkout, ``--record`` (second run in the same build after a memory kill)
     - tile +1.2, top +21.0 (sign-off, func SS); flat +7.1
     - 0
     - tile +5.1, top +3.5 (FF); flat +0.7
     - 3 at global route (top), 0 after detailed route
     - 0 at both levels
     - 38,534 tile, 45,813 top own; 354,085 in all
   * - release-1.1
     - 0de95d4
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout at its own job counts, then ``make handoff``
     - tile +1.2, top +21.0 (sign-off, func SS); flat +7.1
     - 0
     - tile +5.1, top +3.5 (FF); flat +0.7
     - 3 at global route (top), 0 after detailed route
     - 0 at both levels
     - 38,534 tile, 45,813 top own; 354,085 in all
   * - hold-once
     - fa21afb
     - both
     - attempts 1 to 10 on builds of their own; then sign-off and checks of a clean build of fa21afb: tile SIGNOFF PASS, top SIGNOFF FAIL on its VSS drop (2.238%, limit 1.9%)
     - tile +0.4, top +13.7 (sign-off, func SS); flat +2.7
     - 0
     - tile +6.0, top +6.7 (FF); flat +6.0
     - 8 at global route (top), 0 after detailed route
     - 0 at both levels
     - 36,952 tile, 43,089 top own; 338,705 in all
   * - mouth-stubs
     - fa21afb with the stubs of notches.tcl
     - top
     - routed, then sign-off's parasitics, slack and ir checks and flat timing: VSS 1.28%, VDD 1.07% (limit 1.9%)
     - top +10.2 (sign-off, func SS); flat +0.2
     - 0
     - top +6.7 (FF); flat +6.0
     - 10 at global route, 0 after detailed route
     - 0 after detailed route
     - 36,952 tile, 43,309 top own; 338,925 in all
   * - release-1.2
     - 89955ed
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout (SIGNOFF PASS at both levels, every project check passed), then ``signoff run --release`` on each level (SIGNOFF PASS at both) and ``make handoff`` (its SDC read-back fails on the tile's func file, -0.017 ps)
     - tile +0.4, top +10.2 (sign-off, func SS); flat +0.2
     - 0
     - tile +6.0, top +6.7 (FF); flat +6.0
     - 10 at global route (top), 0 after detailed route
     - 0 at both levels
     - 36,952 tile, 43,309 top own; 338,925 in all
   * - matcher-pointers
     - 2470521
     - model
     - cycle model and Murphi, old and mended pointer rule
     - -
     - -
     - -
     - -
     - -
     - fixed traffic at depth 6: worst wait 101,987 cycles (old rule), 87 (mended); 0.706 per port at depth 4
   * - port-defects
     - 94ee719 (RTL of e1bcf34 against 594ad11)
     - both
     - bench runs idle_race, reset_enable, grant_turns on the release 1.2 RTL (FAIL) and the mended RTL (PASS), in both simulators
     - -
     - -
     - -
     - -
     - -
     - mutants 27 of 30 and 20 of 20 at the top
   * - release-1.3
     - 10a4a12 (layout), f7c46f2 (sign-off), 4daf350 (release)
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout (tile SIGNOFF PASS, top SIGNOFF FAIL on mutants with the bench of 10a4a12), ``make handoff`` PASS at 94ee719; on that build at f7c46f2 ``signoff run --record`` SIGNOFF PASS at both levels, ``--release`` PASS at both levels; ``make port-holds`` on the tiles of 1.2 and 1.3
     - tile +4.2, top +28.8 (sign-off, func SS); flat +12.9
     - 0
     - tile +7.0, top +7.4 (FF); flat +3.2 (FF)
     - 7 at global route (top), 0 after detailed route
     - 0 at both levels
     - 36,859 tile, 43,292 top own; 338,164 in all

The landing checks (``make check``) passed on commit 057654b in 17 minutes
from a clean clone: sign-off's lock, design, bench, coverage and mutants at
both levels, the tile through placement, its equivalence, the floorplan check
and its bad cases, the tile's placed views and the early sign-off of both
levels.
