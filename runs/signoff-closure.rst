make signoff at 057654b: both levels pass sign-off
===================================================

``make signoff SIGNOFF_JOBS=6`` ran from a clean clone of commit 057654b with
an empty build folder. The first attempt passed ``--record --release`` to the
sign-off command, which refuses the pair ("CI and releases compare figures
with the record; write it in a run of your own"), so both sign-off steps
stopped at once. The layouts of that attempt were kept, and the steps from
``signoff-tile`` on ran again with ``--record``, which wrote runs/signoff.csv.
``signoff run --release`` then ran on each level alone, on the same build. The
first release run of the top was stopped after 11 minutes when the machine ran
out of memory (the sign-off driver held 37 GB while the landing checks ran
beside it), and it ran again alone.

.. list-table:: Steps of make signoff
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - tile-layout (synthesis to GDS and views)
     - PASS
     - 185 s
   * - top-layout (floorplan to GDS, ECO included)
     - PASS
     - 639 s
   * - signoff-tile
     - ``SIGNOFF PASS clos_tile``, 27 checks
     - 1,197 s
   * - signoff-top
     - ``SIGNOFF PASS clos_top``, 29 checks
     - 3,564 s
   * - scan-tile, scan-top
     - PASS, 16 of 16 and 141 of 141 chains
     - 1 s, 3 s
   * - xcheck
     - PASS (RTL, synthesized, routed)
     - 3 s
   * - checks
     - FAIL: flat timing; IR sum, SLVT share, sizes and toggle rates pass
     - 1,270 s
   * - virus-report
     - FAIL, on flat timing alone
     - 10 s

The release runs: ``SIGNOFF PASS clos_tile`` with 28 checks and ``SIGNOFF PASS
clos_top`` with 30, each with its figures compared with the record.

The verdict lines of the sign-off runs::

  SIGNOFF PASS clos_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS clos_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS clos_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS clos_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - clos_tile
     - clos_top
   * - Setup, func SS (worst end)
     - +1.2 ps (``mi_flit[146]`` to ``mi_win[4]``), +3.2 ps into registers
     - +4.3 ps (``gen_tile[3].u_tile/mo_avail[1]`` to
       ``gen_tile[0].u_tile/up_avail[25]``)
   * - Hold, func FF
     - +5.1 ps
     - +7.8 ps
   * - Hold, shift SS
     - +19.3 ps
     - +18.0 ps
   * - Slew, func SS
     - 0 pins over, worst 0.197 ns
     - 0 pins over, worst 0.3154 ns against 0.3172 ns
   * - Port skew, SS
     - 11.7 ps
     - 27.3 ps
   * - Static drop at 1x, VDD and VSS
     - 0.199% and 0.173% (limit 0.5%)
     - 1.679% and 1.600% (limit 1.9%)
   * - Power, workload window, TT
     - 16.34 mW
     - 193.9 mW, 130.7 mW of it in the tiles
   * - DRC, LVS, routing
     - clean
     - clean
   * - Die area (goal)
     - 11,003 um2 (at most 11,004)
     - 177,313 um2 (at most 177,313)
   * - Cells, buffers and ties aside
     - 29,289
     - 12,245
   * - Mutants, coverage
     - 29 of 30, lines 100%, branches 100%
     - 29 of 30, lines 100%, branches 99.3%

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - flat-timing
     - FAIL
     - setup -35.8 ps (func SS, TNS -4.14 ns), ``cl_flit[867]`` to
       ``gen_tile[2].u_tile/u_ingress.g_port[2].u_queue.first_vector[19]``;
       hold +5.1 ps (func FF); shift passes
   * - ir-sum
     - PASS
     - VDD 2.35%, VSS 2.22% at 1.25 times (limit 3%)
   * - vt-mix
     - PASS
     - 16.3% SLVT (limit 32%)
   * - sizes
     - PASS
     - start 52.0%, channels 8.496 to 9.072 um, 355,603 cells (38,534 a
       tile, 47,331 of the top's own)
   * - toggle-rates
     - PASS
     - never toggled: queue entries 2.5%, FIFO slots 3.8%, link stages 3.8%
       (limit 5%)

Flat timing reads the cluster inputs into the tiles' ingress queues short.
The port delay counts from the mean arrival of all 63,402 registers (443.8
ps at SS), of which the tiles' are 17.3 ps later than the top's, and the path
ends at an early leaf of the tile's tree (407.7 ps) whose whole clock path is
derated early. The top's own sign-off times the same path through the tile's
view, whose arcs carry no derate, and meets it. The flit input also crosses
two hold buffers at the top. The same class read -13.4 to -24.6 ps on the
layouts of record top-closure, on the earlier tile; the rebuilt tile's queue
path and its clock leaves give -35.8 ps here.

Layout of the top
-----------------

The global route left 4 tracks of overflow (3 horizontal, 1 vertical) and the
detailed route none. The ECO after it began at -48.4 ps of setup, -13.3 ps of
hold and 36 pins over the slew limit on sign-off's extraction, and ended at
-1.0 ps, +7.8 ps and none after four rounds, with the flow's constraints, in
which ``scan_en`` is free. The top holds 42,671 cells of its own before the
ECO: 12,609 from synthesis, 5,553 port buffers, 20,386 link repeaters, 3,933
repair buffers, 190 clock cells and 13,982 taps.

.. list-table:: Top part of the cross-top loops, global route, slow corner
   :header-rows: 1

   * - Loop
     - Segment
     - Worst, ps
     - Tiles
     - Pins apart, um
   * - win
     - middle to ingress
     - 334
     - 3 to 4
     - 540
   * - dispatch
     - ingress to link stage
     - 327
     - 7 to 0
     - 533
   * - availability
     - broadcast
     - 426
     - 0 to 3
     - 382
   * - egress
     - middle to egress
     - 405
     - 4 to 3
     - 572
   * - credit
     - egress to middle
     - 373
     - 3 to 0
     - 375

The loops' top parts stay above their shares of 210 to 240 ps, and the whole
paths meet in the top's sign-off through the tiles' views.

Not run or not met
------------------

* Flat timing fails as above (signoff/pending, ``flat-timing``).
* The global route is not free of overflow, and ``make signoff`` routes past
  it (``top-overflow``).
* No cell stands in a notch (``notch-cells``, record notch-overlap).
* ``make handoff`` ran on this build from a checkout of 330fe68 (whose changes
  since 057654b are records and documents) and wrote the 25 files of both
  levels, 1.4 GB, with their manifest.
* The power virus keeps each port's egress sequence fixed. A virus that
  steps it had made flits wait 7 to 11 cycles instead of 6 on the routed tile
  netlist of 42b9aeb, whose chain stitching after the tree moved a buffer with
  functional loads (fixed by c7e12bb, which sign-off's rtl and equiv checks
  showed). That bench (f3d5390), run in the simulator on the tile netlist of
  this build with the top's RTL, passes from an unknown start and from three
  random starts, and fails as before on the netlist of 42b9aeb.
