Top: clock tree, routing and first sign-off
===========================================

The top was taken from a new placement to its clock tree, routing, GDS and a
full sign-off run. The working tree stood on commit eb79fb4 with the changes
of ``flow/clos_top/``, ``tools/top.mk``, ``constraints/clos_top.flow.sdc`` and
``doc/floorplan.rst`` that this record describes. The tile's views in
``build/clos_tile/views/`` were still those of its placement, with an ideal
clock and 694 fF on the clock pin. The tile's GDS was that of its routed
layout. Detailed routing ran with 8 threads, every other step with 4.

::

  make floorplan-top place-top
  make cts-top
  make route-top gds-top TOP_ALLOW_OVERFLOW=1
  make timing-top
  make signoff-top

Placement to routing takes about 8 minutes, of which detailed routing takes
4. The sign-off run had been going 46 minutes when this record was written,
with the DRC windows still running (below).

Overflow
--------

The route of record top-placement left 1,519 tracks of overflow, and 96% of
it lay within 0.5 um of an M5 pair of the spine grid. The stacks from the
rails to M5 put their M4 pads off the M4 tracks, so that each pad blocked two
tracks. With the pads on the tracks (``add_pdn_connect -ongrid {M3 M4}``) the
same placement left 159. The repeaters that the spacing put under a pair were
moved a gcell clear of it, which left 73.

The repair after the tree added 24,000 buffers in its first form, 12,900 of
them for hold, and the route overflowed by 34,126 tracks. The hold misses
come from the tiles' clock pins (below), so the hold repair is capped at 2%
of the cells and the setup repair changes a few cells at a time. The route
then left 207 tracks, nearly all in the gcell columns at x = 216.6 to
217.7 um and 259.9 to 261.1 um. The first is where the wall pins of tiles 1
and 5 turn into the spine, under an M5 pair 0.5 um from the wall and beside
the clock drop of those tiles with its local straps. The drops now skip
crossings within 4 um of a notch wall, and the pairs within 1.2 um of a wall
are taken out.

.. list-table:: Overflow of the global route, in tracks
   :header-rows: 1

   * - Layout
     - Reserve
     - Total
     - Spine
     - Notches
   * - record top-placement
     - 25%
     - 1,519
     - 1,482
     - 37
   * - rail vias on the M3 and M4 tracks, stock tree, no repair
     - 25%
     - 159
     - 134
     - 25
   * - and repeaters a gcell clear of the M5 pairs
     - 25%
     - 73
     - 56
     - 17
   * - and the tree, balance and full repair
     - 25%
     - 34,126
     -
     -
   * - with the repair capped
     - 25%
     - 207
     -
     -
   * - and the drops clear of the walls, no pairs beside the walls
     - 25%
     - 175
     - 150
     - 25
   * - the same
     - 20%
     - 55
     -
     -
   * - the same
     - 15%
     - 10
     - 4
     - 6
   * - the same, with the jogs of the removed stacks taken out too (this run)
     - 15%
     - 14
     - 10
     - 4

More iterations of the router (100 against 30) changed nothing. At 12% and
10% reserve 5 and 6 tracks were left, all in the gcells at the notch mouths
of tiles 0, 1, 2, 5 and 6, which the tile's obstruction covers for the most
part. Detailed routing started from the route with 14 tracks of overflow,
because the notch gcells do not clear with the reserve, and ended after 15
passes with no violation (7,388 after the first)::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 2955991 um.
  Total number of vias = 737563.

Clock tree
----------

The tree builder made a tree of 56.1 ps skew for the top's registers at
712.7 to 768.8 ps on the placement's estimate (the timer reads 345.5 ps
between them over all edges, derates included). The balance put one BUFx4
ahead of the top's tree, which brought every tile's clock pin within 10 ps of
the registers' mean at the slow corner. After the repair and legalization
the tiles stand 3.6 to 22.4 ps after it. The drops alone take about 500 ps,
because each drives the 694 fF of its tile's view with a slew of 1.3 to
1.6 ns.

After routing the figures differ. The extracted tree is far faster than the
placement's estimate, while the drops are not, and the tiles' clock pins
come 7 to 151 ps after the registers' mean at the slow corner and 22 to
106 ps after it at the fast one. The slow edge also spreads the early and
late arrival of each pin by 50 to 100 ps.

.. list-table:: Clock of the routed top, extracted, ps (view latency 0)
   :header-rows: 1

   * - Corner
     - Registers' mean
     - Tile pins, early:late
   * - slow
     - 337.3
     - 301.2:387.1 (tile 3) to 436.9:539.2 (tile 4)
   * - fast
     - 198.0
     - 195.6:244.5 (tile 3) to 274.7:332.8 (tile 4)

Timing
------

Each mode and corner was timed in a session of its own on the routed
database, extracted, with the tile's view of that corner (``timing-top``).
Sign-off's own figures are in the table of the next section.

.. list-table:: Routed top, ps and ns
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Hold TNS (ns)
   * - func, slow
     - -43.0
     - -0.5
     - -212.4
     - -352.8
   * - func, fast
     - 144.8
     - 0
     - -144.6
     - -376.1
   * - shift, slow
     - 768.2
     - 0
     - -212.4
     - -352.8
   * - shift, fast
     - 826.4
     - 0
     - -144.6
     - -376.2

The hold misses end at the tiles' inputs from the ports (``cl_flit``,
``scan_in``) and at the top's registers that the tiles feed. Both follow the
late and spread clock of the tile pins.

.. list-table:: Top part of the loops at global route, slowest pair, slow corner, ps
   :header-rows: 1

   * - Loop part
     - Share
     - Record top-placement
     - This run
   * - win, link stage to middle switch
     - 40
     - 73
     - 70
   * - win, ``mi_win`` to ``up_win``
     - 210
     - 360
     - 360
   * - dispatch, ``up_flit`` to link stage
     - 210
     - 322
     - 357
   * - availability, ``mo_avail`` to ``up_avail``
     - 240
     - 450
     - 452
   * - egress link, ``mo_flit`` to ``eg_flit``
     - 210
     - 374
     - 367
   * - credit, ``eg_credit`` to ``mo_credit``
     - 210
     - 400
     - 393

.. list-table:: Cells of the top after the tree and repair
   :header-rows: 1

   * - Kind
     - Record top-placement
     - This run
   * - Synthesized
     - 12,342
     - 12,410
   * - Port buffers
     - 5,553
     - 5,553
   * - Link repeaters
     - 20,386
     - 20,386
   * - Buffers of the repairs
     - 666
     - 1,759
   * - Clock
     - 720
     - 549
   * - Own cells, taps left out
     - 39,667
     - 40,657

Sign-off
--------

The first sign-off run, on a layout whose removed M5 pairs had left the M3
and M4 jogs of their stacks in place, failed ``grid`` (592 VDD and 596 VSS
shapes cut off at x = 217.3 to 217.6 um) and was then stopped by the machine's
memory limit while a sign-off of the tile ran beside it. The layout was built
again with the jogs taken out, and the second run, alone on the machine, gave
the verdicts below.

.. list-table:: Sign-off of the routed top, second run
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - lock, size, design, equiv, placement, rtl, grid, power, coverage,
       macros, bench, parasitics, corners, exceptions, clocks, sdc, routing
     - PASS
     -
   * - frozen, rebuilt, antenna
     - N/A
     -
   * - structure
     - FAIL
     - 13 constant outputs (``scan_out[128]`` to ``[140]``), 15 unread inputs
       (``apb_paddr[1:0]``, ``scan_in[128]`` to ``[140]``)
   * - crossings
     - FAIL
     - 391 unlisted crossings in func, 389 in shift
   * - electrical
     - FAIL
     - slew at 103 pins (SS), worst ``gen_tile[3].u_tile/test_mode`` 6.24 ns
       against 0.32
   * - slack
     - FAIL
     - setup func SS -303 ps (741 ends), TT -29 ps; hold func FF -206 ps
       (8,460 ends), TT -158 ps, SS -142 ps; output hold SS -35 ps; pulse
       width at the 8 tile clock pins, FF -463 ps
   * - lvs
     - FAIL
     - 400 of 56,891 nets open, at tile pins
   * - ir
     - FAIL
     - VDD 2.80%, VSS 3.07% (limit 1.8%), at the drops of tiles 3 and 1
   * - gatesim
     - FAIL
     - 0 of 24: ``credit_range`` assertion of ``clos_middle_link`` in every
       test
   * - constrained
     - FAIL
     - 256 unconstrained ends (``eg_flit`` inputs of the tiles that the top
       ties) in each mode
   * - drc
     - not finished
     - 106 of 368 windows done after 40 minutes
   * - mutants, levels, project and the other checks not listed
     - not finished
     - still running when this record was written

106 of the 368 DRC windows had their reports written when this record was
made. Beyond the rules that stock blocks break, they hold GCUT.AUX.1 (189
markers, the first in a column at x = 156.38 um), M4.W.5 (136), M5.W.5 (12),
M2.A.1 (8), V1.M2.EN.2 (7) and M6.W.5 (2). These are no verdict.

Failed and unchecked
--------------------

* The tile's views are those of its placement: an ideal clock, no insertion
  delay and 694 fF on the clock pin. The drops therefore switch with a slew of
  1.3 to 1.6 ns, which makes the pulse-width misses at the tile pins, spreads
  the early and late clock of each tile by 50 to 100 ps and causes most hold
  misses at the tile inputs. The balance and the hold repair have to be run
  again on the routed tile's views.
* The global route was left with 14 tracks of overflow (10 in the spine at
  the columns under the M5 pairs near the centre line, 4 at the notch mouths)
  at a reserve of 15%, and about 175 at the platform's 25%. Detailed routing
  was started from it with ``TOP_ALLOW_OVERFLOW=1``.
* The balance holds on the placement's estimate only. On the extracted
  layout the tile pins stand 7 to 151 ps after the top's registers at the
  slow corner.
* Hold repair was capped at 2% of the cells. 8,460 ends miss hold at the
  fast corner.
* ``test_mode`` has no buffer tree: the flow's SDC holds it at 0, so no step
  buffers it, and its 12 pins see 6.2 ns of slew.
* The top's own chains 128 to 140 are not stitched, so their ports stay
  constant or unread.
* The lvs opens lie at tile pins that moved between the tile's placement,
  whose abstract the top was routed to, and its routed layout, whose GDS is
  merged. ``mi_flit[0]``, for one, is on M3 at x = 0.369 um in the abstract
  and on M5 at x = 0.444 um in the routed tile, and ``mi_flit[80]`` the other
  way round.
* The drop rose to 2.80% and 3.07% at the drops of tiles 3 and 1, which now
  stand a pitch from the notch walls, beside the M5 pairs taken out there.
* gatesim fails on an assertion inside the tile's RTL, which judged the
  random start state before the first reset had reached the tiles (record
  reset-checks gives the cause and the fix).
* The crossings between the APB and core clocks and the tile pins without
  timing arcs have no ``[[crossing]]`` entries.
* Equivalence of the routed netlist with the placed one was not checked apart
  from sign-off's ``equiv`` and ``rtl``.

Open items for sign-off
-----------------------

Rows for ``signoff/pending`` that this run proposes::

  clos_top:structure:constant_output  13 outputs constant (scan_out[128] to [140]); the top's own chains are not stitched in its layout flow
  clos_top:structure:unread_input     15 inputs unread (apb_paddr[1:0], scan_in[128] to [140]); the chains as above, the byte address bits need an [[allow]] entry with the specification's reason
  clos_top:crossings:unlisted         391 crossings in func and 389 in shift without an entry: APB to core handshake, resets, quasi-static enables, and 32 mo_flit pins of the tile view with no timing arc
  clos_top:electrical:slew            103 pins over at SS, worst gen_tile[3].u_tile/test_mode 6.24 ns against 0.32; test_mode has no buffer tree
  clos_top:slack:setup                func SS -303 ps (741 ends), TT -29 ps; the win and availability loops over their top shares
  clos_top:slack:hold                 func FF -206 ps (8,460 ends), TT -158 ps, SS -142 ps; tile clock pins late and spread by the placed tile's view (694 fF, ideal clock)
  clos_top:slack:output_setup         func SS -73 ps at cl_ready[13]
  clos_top:slack:output_hold          func SS -35 ps (841 ends) at sl_flit
  clos_top:slack:pulse_width          all 8 tile clock pins, FF -463 ps; drop slew 1.6 ns into the view's 694 fF
  clos_top:constrained:endpoints      256 unconstrained ends in each mode, the eg_flit inputs of the tiles that the top ties
  clos_top:lvs:opens                  400 of 56,891 nets open at tile pins; the top is routed to the placed tile's abstract, whose pins moved in the routed tile
  clos_top:ir:drop                    VDD 2.80 %, VSS 3.07 % against 1.8 %, at the drops of tiles 3 and 1
  clos_top:gatesim:all                0 of 24; credit_range assertion of clos_middle_link with the synthesized top netlist
  clos_top:drc                        unfinished: 106 of 368 windows in 40 minutes, GCUT.AUX.1, M4.W.5, M5.W.5, M2.A.1, V1.M2.EN.2 and M6.W.5 seen beyond stock
  clos_top:levels                     not reached; the tile's own run of the same GDS must say PASS
