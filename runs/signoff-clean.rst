Sign-off of both levels from a clean checkout
=============================================

``make signoff SIGNOFF_JOBS=6`` ran on a fresh clone of commit 8171962 with an
empty build folder. It built both levels from their sources to GDS, ran
``signoff run`` on ``clos_tile`` and then on ``clos_top``, and then the
project's own checks. Nothing else heavy ran on the machine beside it, apart
from one run of the landing checks during the tile's sign-off. It took 121 minutes in all.

.. list-table:: Steps of ``make signoff`` (build/signoff/summary.txt)
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - tile from synthesis to GDS, views from the routed tile
     - PASS
     - 155 s
   * - top from synthesis to GDS, with the ECO
     - PASS
     - 243 s
   * - ``signoff run`` of ``clos_tile``
     - ``SIGNOFF PASS``
     - 1,520 s
   * - ``signoff run`` of ``clos_top``
     - ``SIGNOFF FAIL``
     - 3,859 s
   * - scan shift, tile
     - PASS, 16 of 16 chains
     - 1 s
   * - scan shift, top with the tile netlists
     - PASS, 141 of 141 chains
     - 3 s
   * - four-state reset check, RTL, synthesized and routed forms
     - PASS
     - 5 s
   * - project checks: flat timing, IR sum, SLVT share, sizes
     - FAIL (flat timing); the IR sum, SLVT share and sizes pass
     - 1,479 s

Tile
----

Every check passed, and the figures equal those of record tile-route, whose
sources the tile's have not changed in substance (the tile's assertions wait
for a full minimum reset now; synthesis gives the same netlist)::

  SIGNOFF PASS clos_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup +2.7 ps (func SS), hold +3.9 ps (func FF), clock skew 20.7 ps, port
skew 10.7 ps, IR drop 0.18% (1.29 mV), DRC 0 beyond the stock markers, LVS
clean, 41,481 placed cells, 12.99 mW at the typical corner under the power
virus.

Top
---

::

  FAIL  electrical   7 of 13 items passed, 411 s
          fail slew/func/SS: 75 pins over; worst gen_tile[1].u_tile/eg_flit[265] 0.4562 ns (at most 0.3186)
  FAIL  slack        32 of 36 items passed, 414 s
          fail setup/func/SS: -0.033583 ns (at least 0), gen_tile[4].u_tile/up_valid[7] to
               gen_ingress[4].gen_middle[7].u_link.u_flit_gate.u_icg/ENA; 36 of 25415 endpoints miss, by 0.3193 ns in all
          fail hold/shift/SS: -0.009795 ns (at least 0), presetn to u_apb_reset_sync.stage1$_DFF_P_/D; 1 of 25415 endpoints miss
  PASS  lvs          7 of 7 items passed, 1066 s
  PASS  ir           2 of 2 items passed, 1315 s
  PASS  drc          3 of 3 items passed, 3848 s
  PASS  levels       1 of 1 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for clos_top: run once with --record, and commit it
  SIGNOFF FAIL clos_top (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed: lock, size, structure (the top's own chains are
stitched), design, equiv, crossings (every crossing listed), placement, rtl,
bench, parasitics, corners, coverage, grid, power, gatesim (24 of 24), macros,
clocks, exceptions, constrained, sdc, routing, mutants, goals.

.. list-table:: Top figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func SS / TT / FF
     - -33.6 / +135.1 / +186.0 ps
   * - Hold, func SS / TT / FF
     - +18.7 / +13.7 / +6.9 ps
   * - Hold, shift SS / TT / FF
     - -9.8 / -8.9 / -8.3 ps (one end, ``presetn``)
   * - Clock skew, port skew
     - 48.9 ps, 28.4 ps
   * - IR drop, VDD / VSS, sign-off's power of the power virus
     - 1.62% / 1.53% (limit 1.8%)
   * - Power at the typical corner, tiles included
     - 160.0 mW (103.9 mW in the eight tiles)
   * - Logic cells of both levels, top's placed cells
     - 246,557; 45,570
   * - DRC, LVS
     - 0 beyond the stock markers; clean, traced to the tiles' pins

The setup misses are the enables of the link stages' flit gates from the far
tiles (record top-route-views): each gate's clock pin is clocked about 130 ps
before the registers that it gates, and sign-off times about 30 ps more setup
on these paths than the flow's own extraction. The hold miss is ``presetn``
into the first stage of its synchronizer, which mode shift times as a
synchronous input while the flow's constraints waive its hold, as mode func
does. The slew misses are link pins whose last segment the route takes round
a notch.

Sum of the drops at 1.25 times, VDD (0.18 + 1.62) x 1.25 = 2.26% and VSS
(0.18 + 1.53) x 1.25 = 2.14%, against 3%.

Project checks
--------------

.. list-table:: Project checks (build/checks/summary.txt)
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - flat timing of both levels, four sessions
     - FAIL
     - setup func SS -29.1 ps (TNS -3.47 ns), hold shift SS -16.9 ps and FF
       -13.6 ps; func FF setup +179.7 ps, hold func SS +11.2 ps and FF
       +3.9 ps
   * - IR sum of both levels at 1.25 times
     - PASS
     - VDD 2.26%, VSS 2.14% (limit 3%)
   * - SLVT share of instances, both levels
     - PASS
     - 15.7% (limit 32%), 10.2% counting physical-only cells
   * - sizes
     - PASS
     - tile start 52.0% (55.4% placed, 61.4% routed), channels 8.496 to
       9.072 um, 377,418 placed cells without physical-only cells (1.64 times
       the estimate of 230,000, which is reported, not judged)

Flat timing's worst setup path runs from link stage 3 to 4's ``out_valid``
through tile 7's middle switch to a queue of tile 7 (the win loop), where the
top on views read the flit gates' enables as worst: flat timing sees each tile's
own clock tree and wires in place of the view's arcs. The worst hold is the
same ``presetn`` end as in sign-off's run. Clock over all 63,402 registers of
both levels at the slow corner: 391.2 to 440.1 ps, skew 48.9 ps, the top's
registers 1.8 ps ahead of the tiles' on average (14.6 ps at the fast corner).
Every loaded net of both levels carried parasitics.

Not run or not judged
---------------------

* The record check has no row of the top to compare with; the next full run
  of the top is made with ``--record``.
* The stored-bit toggle-rate check came after this commit
  (``make check-toggle-rates``, b682476). On the workload activity of record
  ir-workload, from the placed netlists, the queue entries, egress FIFO slots
  and link stages toggle 0.167, 0.030 and 0.179 times a cycle on average,
  above their floors of 0.080, 0.013 and 0.080, but 7.5%, 46.9% and 14.2% of
  their bits never toggle, against at most 5%. The virus sends one word from
  each port to each egress, so a FIFO slot only ever holds the words of two
  ports. The bench's patterns, not the design, are the next fix.
* The global route of the top left 36 tracks of overflow, which detailed
  routing cleared; ``make signoff`` goes on past it.
