Top: routed on the routed tile's views, with a buffered trunk, scan and an ECO
=============================================================================

The first routed top (record top-route) was placed, balanced and routed
against the placed tile's views: an ideal clock and 694 fF on the tile's clock
pin. This round writes the views from the routed tile and builds the top again
on them, in steps that were each judged at global route or on the routed and
extracted layout. Every step ran from floorplan to GDS on the flow of the
commit named in its row (4 threads, detailed routing 8). A top build from
floorplan to GDS now takes about 4 minutes.

::

  make views-tile
  make floorplan-top place-top gds-top TOP_ALLOW_OVERFLOW=1
  make timing-top

Routed tile views
-----------------

``views.tcl`` now reads the routed tile, extracts it, reads the wires back and
propagates the built clock tree before it writes each corner's model in a
session of its own. The clock pin loads the top with 10.9 fF instead of
694 fF, and its tree paths are 142.6 to 176.0 ps at the slow corner (mean
159.3 ps, which the balance adds to the pin's arrival). The 256 unconstrained
ends and 391 unlisted crossings of record top-route came from tie-driven pins
of the older tile, which had no arcs in its views; the routed tile's views have
arcs on every pin but the unread ``test_mode``.

The timing of record top-route per corner is not a measure: its script
extracted the routed top but did not read the wires back, so the timer saw no
wire at all (sign-off read -303 ps where that table gave -43 ps).
``corners.tcl`` now writes and reads the extraction.

Findings and fixes
------------------

.. list-table::
   :header-rows: 1

   * - Finding, with its path
     - Cause
     - Fix
   * - Tile clock pins 90 ps apart after global route (tile 4 pin at 470 ps,
       tile 3 at 377 ps), against 2 ps at placement
     - All eight drops hung on the root's net, a line of about 1,000 um that
       the placement's and the global route's estimates priced differently
     - A buffered trunk: a BUFx24 for each half of the die and one for each
       column of tiles (``clock_balance.tcl``)
   * - ``up_valid`` to the link stage's ``out_valid`` and flit gate, -217 ps
       at global route, through six BUFx2 slew buffers of 100 ps each
     - The valid bits end on gates of the link stage, which have no region,
       so the repeater script found no place for them and left them to the
       slew repair
     - Repeaters are placed towards the cells that those gates feed
       (``repeaters.tcl``), and the loss counters' tap of ``mi_win`` gets a
       buffer of its own
   * - Loss count, -203 ps: eight group counts added in a chain of full adders
     - RTL
     - Groups of sixteen counted as balanced trees, the groups added in pairs,
       with the same latency (``clos_top_popcount``)
   * - Tile ``rst_n``, -68 ps: one register drove all eight tiles' reset pins
     - RTL
     - A second-stage copy for each tile, at the same depth (``clos_top``)
   * - ``cl_ready``, counters, scan outputs: chains of BUFx2 and BUFx3 on
       long wires
     - The setup repair changed a few cells only (``-few_cells``)
     - Full setup repair with the link chains held (``top_repair.tcl``); the
       chains free as well took 12,000 buffers and overflowed by 12,857
       tracks
   * - Setup of the top's scan inputs in mode func, -40 ps
     - Sign-off times the scan inputs in mode func too, and the flow had taken
       them out of setup repair
     - The flow repairs them
   * - Hold, -37 ps at FF on sign-off's count of 743 ends, mostly scan hops
       and ``cl_valid`` into the accepted count
     - The repair after the tree was capped, and the placement's estimate
       differs from the extraction
     - An ECO after detailed routing (``eco.tcl``): hold repair on the
       extracted wires at both corners, the touched nets routed again
   * - Slew over 320 ps at 137 pins on sign-off's count (SS), link segments of
       180 to 265 um round the notches
     - The route detours into the notches, and the link chains are held from
       the slew repair
     - At global route, each such segment's driver is sized up, or the
       segment is split halfway (``grt_repair.tcl``): 361 pins over at
       global route before, 28 after; 155 over on the extracted layout by
       the timer with the flow's extraction

The top's own flops are now scan flops stitched into chains 128 to 140
(chain 128 to 139: 470 or 471 ``core_clk`` flops; chain 140: 171 ``apb_clk``
flops), none ending on a synchronizer's first stage, and ``test_mode`` has a
placed tree of 19 buffers and 8 repeaters (its slew was 6.2 ns).

An ECO setup repair was tried as well. It met the worst ends on its own
estimate and then took itself back, because the full timing that it ran after
ended worse than it began. A repair of the design rules inside the ECO, and
one at global route, each changed tens of thousands of nets and were dropped.

Results
-------

Each row is the routed and extracted top of that step, timed by
``make timing-top`` with the tile's view of each corner, func mode unless
named.

.. list-table:: Routed top, ps
   :header-rows: 1

   * - Step (commit of its flow)
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - Hold, shift
   * - routed views, trunk, gated-load repeaters, top scan (081c107, 9864847)
     - -47.7
     - -37.0
     - -40.2
     - -40.2 (FF)
   * - and the counters, tile reset copies, scan inputs repaired, hold cap 4%
       (2677d00)
     - -32.2
     - -30.8
     - -36.6
     - -36.6 (FF)
   * - and the ECO's hold repair and the slew repair at global route (8171962)
     - -3.7
     - +18.6
     - +7.4
     - -10.9 (SS)

The last setup miss is ``cl_ready[26]`` (-3.7 ps); the shift-mode hold misses
are ``presetn`` into the first stage of its synchronizer, whose hold the flow's
constraints waive in mode func. Sign-off judged the layout of step 2 (its run
was stopped by the machine's memory limit at 15 minutes, after 21 checks): slack
FAIL with setup -66.9 ps (41 ends, ``gen_tile[0].u_tile/up_valid[7]`` to the
flit gate of link stage 0 to 7, whose clock pin is clocked about 130 ps before
the registers it gates) and hold -37.5 ps at FF (743 ends), electrical FAIL
with 137 pins over the slew limit; structure, crossings, gatesim (24 of 24),
equiv, rtl, power, grid and bench passed. Sign-off times about 35 ps more
setup than ``timing-top`` on the same layout.

.. list-table:: Top part of the loops at global route, slowest pair, slow corner, ps
   :header-rows: 1

   * - Loop part
     - Share
     - Record top-route
     - This round (8171962)
   * - win, link stage to middle switch
     - 40
     - 70
     - 113
   * - win, ``mi_win`` to ``up_win``
     - 210
     - 360
     - 336
   * - dispatch, ``up_flit`` to link stage
     - 210
     - 357
     - 331
   * - availability, ``mo_avail`` to ``up_avail``
     - 240
     - 452
     - 441
   * - egress link, ``mo_flit`` to ``eg_flit``
     - 210
     - 367
     - 479
   * - credit, ``eg_credit`` to ``mo_credit``
     - 210
     - 393
     - 405

The loops' top parts still exceed their shares, but the whole paths through
the tiles' views now meet or nearly meet: the tiles and the top's registers
are clocked together (tile pins 237 to 280 ps early to late at SS, their
registers 2 to 11 ps ahead of the top's mean of 424.4 ps).

.. list-table:: Cells of the top
   :header-rows: 1

   * - Kind
     - Record top-route
     - This round (8171962)
   * - Synthesized
     - 12,410
     - 12,365
   * - Port buffers
     - 5,553
     - 5,553
   * - Link repeaters
     - 20,386
     - 20,386
   * - Buffers of the repairs (before the ECO)
     - 1,759
     - 3,940
   * - Clock
     - 549
     - 565
   * - Own cells, taps left out (before the ECO)
     - 40,657
     - 42,809

The ECO added 2,490 hold buffers and routed 7,990 nets again to 0 violations.
Global route leaves 36 tracks of overflow (24 in the spine at the notch walls
of tiles 1 and 5, 12 at notch mouths) at the router's 15% reserve; detailed
routing ends with 0 violations.

Not done in this round
----------------------

* The flit gate of each link stage is clocked about 130 ps before the
  registers that it gates, so its enable from the far tile is the tightest
  path that sign-off finds.
* Slew on the extracted layout is still over the limit at about 155 pins on
  the project's own count; the ECO does not repair slew.
* A chain ending on the flop nearest its scan output was tried in the tile; it
  left the tile's detailed route with unrouted nets and was taken back. The
  same order at the top is kept.
* Overflow at the notch walls is not cleared; ``make signoff`` goes on past it.
