Release 1.1: make signoff at 0de95d4 with the release bars
==========================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
0de95d4 into an empty build folder, at the make file's own settings (8 sign-off
jobs for the tile, 3 for the top), and ``make handoff`` ran on the same build
after it. runs/signoff.csv was current (the figures of record flat-alignment),
so the one pass gave the release bars and the record comparison together.
Both levels gave ``SIGNOFF PASS`` with ``release`` set in their reports, and
every check of the project's own passed. The layouts are those of
commit 2b1eb67 (record flat-alignment): the commits since then change no RTL,
constraint or layout step, and every figure below equals that run's.

Other work shared the machine during parts of the run (timing sessions and
layouts of other builds, up to about 12 GB and 8 threads), so the times are
upper bounds. Nothing else of size ran during the top's memory peak.

Steps
-----

.. list-table:: make signoff and make handoff, commit 0de95d4
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
     - Peak memory
   * - tile-layout (synthesis to GDS and views)
     - PASS
     - 166
     - 1.0 GB in the largest layout step
   * - top-layout (floorplan to GDS, ECO included)
     - PASS
     - 667
     - 4.7 GB in the largest layout step
   * - signoff-tile
     - ``SIGNOFF PASS clos_tile``, 28 checks
     - 872
     - 12.2 GiB
   * - signoff-top
     - ``SIGNOFF PASS clos_top``, 30 checks
     - 6,502
     - 45.0 GiB
   * - scan-tile, scan-top
     - PASS, 16 of 16 and 141 of 141 chains
     - 2, 2
     - under 0.1 GiB
   * - xcheck
     - PASS (RTL, synthesized, routed)
     - 4
     - under 0.1 GiB
   * - checks
     - PASS: flat timing, IR sum, SLVT share, sizes, toggle rates
     - 1,335
     - not sampled; one flat timing session at a time, about 7.3 GB each
   * - virus-report
     - PASS
     - 9
     - 0.2 GiB
   * - make handoff
     - PASS, every SDC read back without the helper
     - 271 (second run)
     - 1.3 GiB in its largest process

The sign-off steps' peaks are the resident memory of the sign-off command and
everything that it started, sampled every 5 s. The layout steps' peaks are the
largest step that the flow's own log gives (the place-and-route tool and
synthesis are not seen by the sampler).

``make signoff`` took 9,559 s (2 hours 40 minutes) in all. The verdict lines
of the two sign-off runs, each with ``--release``:

.. code-block:: text

   signoff run signoff/clos_tile.toml -j 8 --release --out build/signoff/clos_tile
   SIGNOFF PASS clos_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/clos_top.toml -j 3 --release --out build/signoff/clos_top
   SIGNOFF PASS clos_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - ``clos_tile``
     - ``clos_top``
   * - Setup, func SS
     - +1.2 ps
     - +21.0 ps
   * - Hold, func FF; shift SS
     - +5.1 ps; +19.3 ps
     - +3.5 ps; +16.4 ps
   * - Port skew, SS
     - 11.7 ps
     - 26.7 ps
   * - Static IR drop, power virus, VDD / VSS
     - 0.199% / 0.173%
     - 1.671% / 1.586%
   * - Power, power virus, typical corner
     - 16.34 mW
     - 193.85 mW (130.68 mW in the tiles)
   * - Placed cells
     - 38,534
     - 45,813 of its own; 354,085 with the eight tiles
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

.. code-block:: text

   check        verdict  figure
   flat-timing  PASS     setup WNS 7.1 ps, hold WNS 0.7 ps
   ir-sum       PASS     VDD 2.34% VSS 2.20% at 1.25x (limit 3%)
   vt-mix       PASS     16.4% SLVT (limit 32%), 10.7% with physical-only cells
   sizes        PASS     start 52.0%, channels 8.496 to 9.072 um, 354,085 cells (1.54 x 230,000)
   toggle-rates PASS     mean rate and never-toggled share, queue entries 0.170 2.5%, FIFO slots 0.032 3.8%, link stages 0.198 3.8%

Flat timing now reads the sequential libraries without the ICG arc condition,
so in mode shift it times the registers behind clock gates too. Its worst
hold at the fast corner in mode shift is therefore the func path's +0.7 ps
(``cl_flit[868]`` into an ingress queue entry of tile 2), where the runs before
gave +6.7 ps. The power virus was accepted at 0.800 flits per port and cycle.

Memory of the sign-off at each job count
----------------------------------------

The top's sign-off holds its LVS comparison in the command's own process,
about 37 GiB for 354,085 cells of both levels, for about 5 minutes, 10 to 15
minutes into the run. What else runs beside it decides the peak: the routing
check takes 7.7 GiB and each timing session 1.3 GiB. In this run the command
itself reached 40.7 GiB at another moment. The tile needs far less.

.. list-table:: Peak resident memory of one sign-off run, 15 cores and 47 GiB
   :header-rows: 1

   * - Level
     - Jobs
     - Peak (GiB)
     - Time (s)
     - Run
   * - ``clos_top``
     - 6
     - over 40 in the command alone; the kernel stopped it at 717 s
     - -
     - make signoff at 2b1eb67 (record flat-alignment)
   * - ``clos_top``
     - 4
     - 43.8 (LVS with two timing sessions); 40.1 in the command
     - 4,905
     - the layout of 2b1eb67, run alone
   * - ``clos_top``
     - 3
     - 45.0 (LVS with the routing check)
     - 6,502
     - this run
   * - ``clos_tile``
     - 8
     - 16.8
     - 935
     - the layout of 2b1eb67, beside the top's DRC
   * - ``clos_tile``
     - 8
     - 12.2
     - 872
     - this run

At 3 jobs the top keeps about 2 GiB of the machine's 47 GiB free at its peak,
at 4 it can meet the same overlap with two timing sessions more, and at 6 it
ran out. ``make signoff`` therefore gives the top 3 jobs (``SIGNOFF_JOBS_TOP``)
and the tile 8 (``SIGNOFF_JOBS_TILE``), and needs a machine of 15 cores and
47 GiB with nothing else large running during the top's sign-off.

Hand-off
--------

``make handoff`` wrote both levels' views into build/handoff and read each
mode's SDC back in ``sta`` without the sign-off helper, at the slow and the
fast corner: 40 of 40 items passed, and both bad cases (the project's own
mode file, and a written file with ``cl_flit[5]`` renamed) failed as they
must. The slack that the written files give equals sign-off's within 0.2 ps:

.. code-block:: text

   clos_tile func slow PASS  worst setup slack at slow: 1.2 ps
   clos_tile func fast PASS  worst hold slack at fast: 5.1 ps
   clos_top func slow PASS  worst setup slack at slow: 20.9 ps
   clos_top func fast PASS  worst hold slack at fast: 3.3 ps
   clos_top shift slow PASS  worst setup slack at slow: 744.7 ps

The manifest names the commit and each routed database:

.. code-block:: text

   # commit 0de95d4
   # database clos_tile .../clos_tile/base/6_final.odb sha256 643acd1be1e12ad88db05968898aacb0e5a159b4a307675a7b643309acf7d388
   # database clos_top .../clos_top/base/6_final.odb sha256 62836aa91a4eeb7f17b8def33e26c408a8fe6263b5bd2bccce5220505b5b9ecf

The top's hold of 3.3 ps against sign-off's 3.5 ps comes from the reference
register: the written file names one register for all three corners, the
one nearest the mean at every corner, while sign-off, with one corner loaded,
takes the nearest at that corner.

The pictures in doc/images (the routed top and tile, and the four drop maps)
were drawn again from this build.

What was not run or stays open
------------------------------

* The first ``make handoff`` stopped with "No space left on device" while it
  copied the top's SPEF, because the build folders of earlier runs had filled
  the disk. Those folders were removed and ``make handoff`` ran again on the
  same build; the times and figures above are of the second run.
* The top's global route leaves 3 tracks of overflow, which detailed routing
  clears (0 violations, and sign-off's routing check passes). ``make
  signoff`` routes past it with ``TOP_ALLOW_OVERFLOW=1``, because three
  attempts (record top-closure) did not bring it to zero; the item stays in
  signoff/pending as ``top-overflow``.
* No cell stands in a tile's notch (``notch-cells``, a fault of the tools, in
  signoff/pending).
* Flat timing compares itself with the top's own timing on the tiles' views
  only where ``make timing-top`` has run, which ``make signoff`` does not do.
* The sampler saw the sign-off command and its tools, but not the processes
  of the place-and-route tool or of ``sta``: the layout steps' peaks are the
  flow's own figures, and the project checks' were not measured.
* The landing checks (``make check``) ran on 0de95d4 from a clean clone with
  an empty home folder: 11 passed, 0 failed, in 12.8 minutes.
