Release 1.2: make signoff at 89955ed, then the release bars
============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
89955ed into an empty build folder, at the make file's own settings (8
sign-off jobs for the tile, 3 for the top). Both levels gave ``SIGNOFF PASS``
and wrote runs/signoff.csv, which commit 810f024 holds. ``signoff run
--release`` then ran on each level of the same build, each into a folder of
its own, and both gave ``SIGNOFF PASS`` with the release bars and the record
comparison. ``make handoff`` ran on the same build after them. The sign-off
command refuses ``--record`` and ``--release`` together, and a release run
needs runs/signoff.csv to hold the figures of the layout that it judges, so
the release takes these two passes.

The layouts are those of record hold-once (the tile's final DEF byte for byte) with the
stubs of record mouth-stubs at the top. The top's DEF of the clean build
equals that of the development build of record mouth-stubs.

Steps
-----

.. list-table:: make signoff --record, signoff run --release and make handoff, commit 89955ed
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
   * - tile-layout (synthesis to GDS and views)
     - PASS
     - 183
   * - top-layout (floorplan to GDS, ECO included)
     - PASS
     - 736
   * - signoff-tile (``--record``)
     - ``SIGNOFF PASS clos_tile``, 27 checks, record written
     - 974
   * - signoff-top (``--record``)
     - ``SIGNOFF PASS clos_top``, 29 checks, record written
     - 6,389
   * - power-uniform
     - PASS, sign-off's power check of both levels under uniform traffic
     - 1,152
   * - scan-tile, scan-top
     - PASS, 16 of 16 and 141 of 141 chains
     - 1, 2
   * - xcheck
     - PASS (RTL, synthesized, routed)
     - 4
   * - checks
     - PASS; sizes OPEN on its pending row
     - 1,623
   * - virus-report
     - PASS
     - 9
   * - ``signoff run signoff/clos_tile.toml -j 8 --release``
     - ``SIGNOFF PASS clos_tile``, 28 checks, record 29 of 29
     - 943
   * - ``signoff run signoff/clos_top.toml -j 3 --release``
     - ``SIGNOFF PASS clos_top``, 30 checks, record 30 of 30
     - 6,474
   * - make handoff
     - views written; read-back FAIL on one item of 40 (the tile's func SDC,
       setup -0.017 ps at slow), bad cases PASS
     - 280, then 219 at df8c329

The tile's release run started once the top's record run was past its
memory peak, and read the tile's rows that its record run had just written
(the same rows that 810f024 commits). The top's release run started after
810f024, beside the power-uniform step. So that the project checks' timing
sessions (about 7.3 GB each) could not meet the release run's LVS peak, the
loop of ``make signoff`` was held (SIGSTOP and SIGCONT on its shell) from the
start of the release run until its LVS check had passed, 17 minutes. The
power-uniform step ran on through that time and ended after it, so no step
waited. The machine's used memory peaked at 43.3 GiB then.

.. code-block:: text

   signoff run signoff/clos_tile.toml -j 8 --release --out build/signoff-release/clos_tile
   SIGNOFF PASS clos_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/clos_top.toml -j 3 --release --out build/signoff-release/clos_top
   SIGNOFF PASS clos_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

.. list-table:: Figures of the release runs (before: release 1.1)
   :header-rows: 1

   * - Figure
     - ``clos_tile``
     - ``clos_top``
   * - Setup, func SS
     - +0.4 ps (+1.2)
     - +10.2 ps (+21.0)
   * - Hold, func FF; shift SS
     - +6.0 ps; +9.2 ps (+5.1; +19.3)
     - +6.7 ps; +20.3 ps (+3.5; +16.4)
   * - Port skew, SS
     - 8.7 ps (11.7)
     - 21.5 ps (26.7)
   * - Static IR drop, power virus, VDD / VSS
     - 0.234% / 0.236% (0.199% / 0.173%)
     - 1.070% / 1.283% (1.671% / 1.586%)
   * - Power, power virus, typical corner
     - 15.70 mW (16.34)
     - 188.20 mW, 125.59 mW of it in the tiles (193.85, 130.68)
   * - Power, uniform traffic, typical corner
     - 12.44 mW (12.71)
     - 147.94 mW with the tiles at their own uniform power (150.35)
   * - Placed cells
     - 36,952 (38,534)
     - 43,309 of its own; 338,925 with the eight tiles (45,813; 354,085)
   * - Worst slew, func SS
     - within the limit
     - 319.3 ps at an ICG enable of a link stage (limit 320 ps)
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

.. code-block:: text

   check        verdict  figure
   flat-timing  PASS     setup WNS 0.2 ps, hold WNS 6.0 ps
   ir-sum       PASS     VDD 1.63% VSS 1.90% at 1.25x (limit 3%)
   vt-mix       PASS     14.8% SLVT (limit 32%), 9.5% with physical-only cells
   sizes        OPEN     start 52.0%, channels 8.496 to 9.072 um, 338,925 cells (1.47 x 230,000), 805 tile hold cells behind cl_flit and eg_flit
   toggle-rates PASS     mean rate and never-toggled share, queue entries 0.170 2.5%, FIFO slots 0.032 3.8%, link stages 0.198 3.8%
   power        PASS     top 188.20 mW under the virus, 147.94 mW under uniform traffic

Both levels together hold 15,160 cells fewer than release 1.1 (target at least
14,000). The tile's hold cells behind ``cl_flit`` and ``eg_flit`` stay at 805
against the target of under 250 (pending row tile-boundary-holds, record
hold-once). Flat timing gives setup +0.2 ps (``cl_valid[28]`` into an ingress
queue of tile 7) and hold +6.0 ps (a scan path inside tile 1), against +7.1 ps
and +0.7 ps in release 1.1. The power virus was accepted at 0.800 flits per
port and cycle.

Hand-off
--------

``make handoff`` wrote both levels' views into build/handoff from this build
(GDS, netlist, abstract, Liberty and SPEF of each corner, SDC of each mode,
manifest) and read each mode's SDC back in ``sta`` without the sign-off
helper, at the slow and the fast corner. The first run passed 40 of 40 items
and both bad cases. Its read-back printed the tile's worst setup at the slow
corner as -0.0 ps, which passed, since the slack was read to one digit. Read
to 0.001 ps (df8c329), it is -0.017 ps, and ``make handoff`` ran again on the
same build, from a clean checkout of df8c329: 39 of 40 items passed and this
one failed, so ``make handoff`` ended with an error. The bad cases
(``make handoff-readback-bad``) then failed as they must.

.. code-block:: text

   clos_tile func fast PASS  worst hold slack at fast: 5.980 ps
   clos_tile func slow FAIL  worst setup slack at slow: -0.017 ps
   clos_tile shift slow PASS  worst setup slack at slow: 1748.955 ps
   clos_top func fast PASS  worst hold slack at fast: 7.065 ps
   clos_top func slow PASS  worst setup slack at slow: 10.203 ps
   clos_top shift slow PASS  worst setup slack at slow: 736.390 ps

The failing path is the tile's worst path in sign-off, ``up_win[0]`` into
``first_vector[24]`` of ingress queue 3, where sign-off gives +0.369 ps. The
written file times the input from one reference register, the same for all
corners (here a register whose clock arrives at 195.8 ps at the slow corner),
while sign-off counts the port's budget from the mean arrival of the port
registers at that corner. The 0.386 ps between the two was not traced
further. The top's written files agree with sign-off (+10.203 ps and
+7.065 ps against +10.2 and +6.7 ps). The item stays in signoff/pending as
``handoff-readback``.

The manifest names the commit and each routed database:

.. code-block:: text

   # commit df8c329
   # database clos_tile .../clos_tile/base/6_final.odb sha256 0248680882628d7251e05c9007fda7a829bf4b84f36c8f289ac5149d75c82128
   # database clos_top .../clos_top/base/6_final.odb sha256 9ed6155524730fe9ab3d245df1b9ca52b9a79c02de324ad7df3e31a3041946db

Commit df8c329 differs from 89955ed, which built the layouts, only in
runs/signoff.csv and the read-back script.

The pictures in doc/images (the routed top and tile, and the four drop maps)
were drawn again from this build.

What was not run or stays open
------------------------------

* The top's global route leaves 10 tracks of overflow (3 in release 1.1),
  which detailed routing clears (0 violations, and sign-off's routing check
  passes). ``make signoff`` routes past it with ``TOP_ALLOW_OVERFLOW=1``
  (``top-overflow`` in signoff/pending).
* The tile keeps 805 hold cells behind ``cl_flit`` and ``eg_flit``
  (``tile-boundary-holds``).
* No cell stands in a tile's notch (``notch-cells``, a fault of the tools).
  The sign-off command is still version 1.6d, the version that record
  notch-platform tried, so that item was not tried again.
* The tile's hand-off SDC of mode func gives -0.017 ps of setup at the slow
  corner (``handoff-readback``).
* Flat setup keeps 0.2 ps, the tile's setup 0.4 ps, and the top's worst slew
  0.7 ps under its limit.
* The landing checks (``make check``) ran on 89955ed from a clean clone with
  an empty home folder: 11 passed, 0 failed, in 12.4 minutes. The later
  commits change runs/signoff.csv, the read-back script, records and
  documents.
