Release 1.3: the mended RTL laid out again and signed off at both levels
========================================================================

Release 1.3 holds the RTL mends of record port-defects (``STATUS.IDLE``, the
port release after a core reset, the matcher's pointers) and the hand-off
models with sign-off's derates in their check arcs. The layout flow, the
constraints and the floorplan are those of release 1.2. Both levels were laid
out anew; the top's ECO stage (flow/clos_top/eco.tcl) is part of that flow and
ran in the build, and no ECO script or metal patch of an earlier release was
retired, so none stands outside the build.

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
10a4a12 into an empty build folder. That commit holds the mended RTL, the
cycle model and the reference traces, but not yet the bench's new runs. Both
levels were laid out once, and the tile gave ``SIGNOFF PASS``. The top failed
only its mutant check: the bench of 10a4a12 caught 25 of 30 mutants, one
short of the bar, and the run ``egress_sweep`` that catches mutants 21 and 26
came with the bench of 94ee719.

Both levels were then signed off again on the same build at commit f7c46f2,
whose RTL, constraints and layout flow are those of 10a4a12 and whose bench
holds the four new runs: ``signoff run --record`` on the tile and then on the
top gave ``SIGNOFF PASS`` at both levels, and runs/signoff.csv holds their
figures, committed as 4daf350, the release commit. That commit adds to
f7c46f2 the rows of runs/signoff.csv, the trial targets and scripts of this
record and of record notch-platform, records, documents and the text of two of the project's own rows in
signoff/pending, which sign-off does not judge. ``signoff run --release`` then gave ``SIGNOFF PASS`` with the
release bars at both levels. No layout step ran more than once. The tile's
earlier release run, the hand-off and the pictures ran on the same build.

A development build of commit e1bcf34, which holds the same RTL, constraints
and layout flow, gave byte-identical final DEFs at both levels.

Steps
-----

.. list-table:: Runs on the build of 10a4a12
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
   * - tile-layout (synthesis to GDS and views)
     - PASS
     - 279
   * - top-layout (floorplan to GDS, ECO included)
     - PASS
     - 1,102
   * - signoff-tile (``--record``), 10a4a12
     - ``SIGNOFF PASS clos_tile``, 27 checks, record written
     - 1,501
   * - signoff-top (``--record``), 10a4a12
     - ``SIGNOFF FAIL clos_top``: 28 passed, failed mutants (25 of 30)
     - 9,654
   * - ``signoff run signoff/clos_tile.toml -j 8 --release``, 10a4a12
     - ``SIGNOFF PASS clos_tile``, 28 checks, record 29 of 29
     - 1,479
   * - ``make handoff``, 94ee719
     - PASS: every view written, 40 of 40 read-back items, derate comparison
       of all six models, bad cases fail as they must
     - 474
   * - power-uniform, scan-tile, scan-top, xcheck, checks, virus-report
     - all PASS (scan 16 of 16 and 141 of 141 chains; xcheck on the RTL, synthesized and routed forms; checks PASS with sizes OPEN on its pending row; virus accepted at 0.800)
     - 3,440 (power-uniform), 2, 3, 4, 2,196, 11
   * - ``signoff run signoff/clos_tile.toml -j 8 --record``, f7c46f2
     - ``SIGNOFF PASS clos_tile``, 27 checks, record written
     - 1,423
   * - ``signoff run signoff/clos_top.toml -j 4 --record``, f7c46f2
     - ``SIGNOFF PASS clos_top``, 29 checks, record written
     - 7,055
   * - ``signoff run signoff/clos_tile.toml -j 6 --release``, f7c46f2
     - ``SIGNOFF PASS clos_tile``, 28 checks, record 31 of 31
     - 1,999
   * - ``signoff run signoff/clos_top.toml -j 4 --release``, f7c46f2
     - ``SIGNOFF PASS clos_top``, 30 checks, record 32 of 32
     - 4,937

.. code-block:: text

   SIGNOFF PASS clos_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL clos_top (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults, record
     fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF PASS clos_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   # f7c46f2
   SIGNOFF PASS clos_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS clos_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS clos_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS clos_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off runs at f7c46f2 read the same layout as those of 10a4a12 and
give the same layout figures to the last digit that runs/signoff.csv holds;
their bench figures add the
new runs' (``bench_grant_turns_max_wait`` 77 cycles, ``bench_idle_close_ns``
160 ns at both levels). The top's DRC check ran its deck on 368 of the die's
1,836 windows, the sample that sign-off draws. The largest process of the
top's run (its LVS step) held 37.8 GiB; that of the tile's 4.3 GiB.

The runs of the clean build overlapped, and a whole top run was tried four
times at commit 1ddddab, whose sources read by sign-off equal f7c46f2's. The
kernel ended three of those runs for memory (exit 137): beside the first
run's DRC, beside a second tile sign-off, the uniform power run and the
landing checks, and once more beside the landing checks, where a raised
``oom_score_adj`` that was meant for the landing checks alone had been set on
every process, the top's run too. The fourth was stopped for a landing with
DRC at 100 of its 368 windows, after LVS, slack, IR, routing and the
gate-level runs had passed. At f7c46f2 the top's LVS step had the machine to
itself: the tile's release run and the landing checks started only once the
top's record run had passed LVS, and the top's release run ran alone. The
tile's record run had a second routing of the release 1.2 tile beside it (the
hold-cell comparison below).

Figures
-------

.. list-table:: Figures of the sign-off runs (before: release 1.2)
   :header-rows: 1

   * - Figure
     - ``clos_tile``
     - ``clos_top``
   * - Setup, func SS
     - +4.2 ps (+0.4)
     - +28.8 ps (+10.2)
   * - Hold, func FF; shift SS
     - +7.0 ps; +9.4 ps (+6.0; +9.2)
     - +7.4 ps; +19.9 ps (+6.7; +20.3)
   * - Port skew, SS
     - 11.4 ps (8.7)
     - 23.5 ps (21.5)
   * - Static IR drop, power virus, VDD / VSS
     - 0.195% / 0.189% (0.234% / 0.236%)
     - 1.300% / 1.392% (1.070% / 1.283%)
   * - Power, power virus, typical corner
     - 15.78 mW (15.70)
     - 188.26 mW, 126.22 mW of it in the tiles (188.20, 125.59)
   * - Power, uniform traffic, typical corner
     - 12.50 mW (12.44)
     - 148.20 mW with the tiles at their own uniform power (147.94)
   * - Placed cells
     - 36,859 (36,952)
     - 43,292 of its own; 338,164 with the eight tiles (43,309; 338,925)
   * - Cells after synthesis
     - 29,342 (29,306)
     - 12,428 (12,307)
   * - Worst slew, func SS
     - within the limit
     - 314.6 ps on ``eg_flit[433]`` of tile 7 (limit 315.5 ps)
   * - Global-route overflow
     - 0
     - 7 tracks, 0 after detailed routing (10)
   * - Cross-top loops, top part, at global route
     - -
     - 117 to 432 ps (137 to 451)
   * - Mutants
     - 28 of 30, 20 of 20 in control logic
     - 27 of 30, 20 of 20 (f7c46f2; 25 of 30 at 10a4a12)
   * - Line and branch coverage
     - 100%, 100% (415 and 112)
     - 100%, 99.3% (547 of 547, 146 of 147)

The top's worst drop stands at the leaf clock buffer
``clkbuf_leaf_21_clk_spine38`` (461.1, 244.6 um), at the mouth of tile 7's
notch.

Hold cells behind ``eg_flit``
-----------------------------

The tile's hold cells behind ``eg_flit`` rose from 485 to 649 on the new
placement of the tile, with the same minimum input delay of 14 ps. The tile of
release 1.2 was routed again from a clone of 89955ed (``make route-tile``,
485 cells behind ``eg_flit`` as in that release), and ``make port-holds``
(scripts/port_holds.tcl, commit 4cec5fc) listed each of the 640 bits on both
routed databases (``5_2_route``) and after the tree (``4_cts``), with
placement parasitics; scripts/port_holds_compare.py grouped them by egress
FIFO. The cells came in two repairs: 145 after the tree and 340 after global
route in release 1.2, 245 and 404 in release 1.3.

.. list-table:: Hold cells behind ``eg_flit`` by egress FIFO, 80 bits each
   :header-rows: 1

   * - FIFO
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - all
   * - release 1.2
     - 80
     - 64
     - 22
     - 80
     - 65
     - 56
     - 82
     - 36
     - 485
   * - release 1.3
     - 78
     - 80
     - 71
     - 77
     - 61
     - 53
     - 118
     - 111
     - 649

At the fast corner, which binds every bit in release 1.2 and all but 11 in
release 1.3, the means over the 640 bits
barely moved: the capture clock 121.4 and 120.3 ps, the arrival at the port
(the input delay on the tile's mean clock arrival) 114.9 and 113.5 ps, the
path without its hold cells 30.9 and 30.5 ps, and the worst hold slack less
the hold cells' delay 11.9 and 11.6 ps. FIFOs 2, 6 and 7, where the count
rose most, keep as much slack without their cells in release 1.3 as in 1.2
(13.2, 10.5 and 13.1 ps against 12.1, 9.5 and 12.8 ps). The figures of the
routed layouts therefore do not account for the rise: the repairs chose their
cells on the estimates of their own stage, which this comparison does not
repeat, and the cause is not traced further.

.. code-block:: text

   check        verdict  figure
   flat-timing  PASS     setup WNS 12.9 ps, hold WNS 3.2 ps
   ir-sum       PASS     VDD 1.87% VSS 1.98% at 1.25x (limit 3%)
   vt-mix       PASS     15.9% SLVT (limit 32%), 10.4% with physical-only cells
   sizes        OPEN     start 52.1%, channels 8.496 to 9.072 um, 338,164 cells (1.47 x 230,000), 969 tile hold cells behind cl_flit and eg_flit
   toggle-rates PASS     mean rate and never-toggled share, queue entries 0.170 2.5%, FIFO slots 0.032 3.8%, link stages 0.198 3.8%
   power        PASS     top 188.26 mW under the virus, 148.20 mW under uniform traffic

The bench figures of the sign-off runs: uniform throughput 0.708, idle latency
6 cycles, virus accepted rate 0.800, hot-spot wait 291 cycles, the reference
run equal to the traces on every cycle (0 mismatches).

Hand-off
--------

``make handoff`` ran on the build from a clone of 94ee719 whose build folder
was the clean build's, and wrote both levels' views. Each Liberty model has
sign-off's derates in its check arcs and none in its delay arcs (the
comparison passed on all six models, 6,888 constraint tables in the tile's
and 11,144 in the top's). The SDC read-back passed 40 of 40 items:

.. code-block:: text

   clos_tile func fast PASS  worst hold slack at fast: 7.011 ps
   clos_tile func slow PASS  worst setup slack at slow: 4.218 ps
   clos_top func fast PASS  worst hold slack at fast: 3.187 ps
   clos_top func slow PASS  worst setup slack at slow: 10.568 ps
   clos_top shift slow PASS  worst setup slack at slow: 723.226 ps

The tile's files read back at sign-off's slacks, so the item of release 1.2
(-0.017 ps) is gone. The top's files, read with the tile's derated models,
give +10.6 ps of setup and +3.2 ps of hold, next to flat timing's +12.9 ps and +3.2 ps.

.. code-block:: text

   # commit 94ee719
   # database clos_tile .../clos_tile/base/6_final.odb sha256 c36eea489c964a84e258791c63b9106a1a706809e18357efa111243129bdd3b2
   # database clos_top .../clos_top/base/6_final.odb sha256 b9f7d72c7c4ec48513fbaa2aab4f0aeb7eb1bdc83debd7893bbc8719372bdc2d

The pictures of the routed top and tile and the four drop maps in doc/images
were drawn again from this build (the drop maps from the sign-off run of
10a4a12, whose layout checks the later run repeats).

What was not run or stays open
------------------------------

* The project's checks (flat timing, IR sum, SLVT share, sizes, toggles,
  power), scan shift, the four-state check, the uniform power run and the
  hand-off ran on the build at 10a4a12 and 94ee719, not again at f7c46f2.
  They read the layout, the RTL, the constraints and the power-virus run, none
  of which changed (sign-off's power at f7c46f2 is again 188.26 mW at the top
  and 15.78 mW in the tile).
* The top's global route leaves 7 tracks of overflow (``top-overflow``),
  which detailed routing clears.
* The tile's hold cells behind ``cl_flit`` and ``eg_flit`` stay over the
  target (``tile-boundary-holds``), and the rise behind ``eg_flit`` is not
  traced to its cause.
* No cell stands in a tile's notch (``notch-cells``). The trial of record
  notch-platform was run again with sign-off 1.6d and gave the same faults.
* The top's worst slew keeps 0.9 ps under its limit, and flat hold 3.2 ps.
* The landing checks (``make check``) ran from a clean clone with an empty
  home folder on 2e56169 (12 passed, 0 failed, in 1,485 s, beside the top's
  DRC) and on 79dab7d (12 passed, 0 failed, in 1,062 s, alone). The commits
  after f7c46f2 add the hold-cell and notch trial targets and scripts, which
  no sign-off or landing step runs, and change records, runs/signoff.csv, the
  pending list and documents.
