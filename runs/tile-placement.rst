Tile: placement with the top's pins, the denser grid and the win split
======================================================================

The tile was synthesized and placed from an empty build folder, on commit
d817ae5, whose RTL is that of commit 82dd8e8. The run used the notch side pins
on M4 alone, the grid with M5 pairs on every second column boundary and pairs
at the notch, and the win loop split of 214 ps to the middle switch and 184 ps
to the ingress (Gjovik-XBAR timing budgets). Every tool ran with 4 threads.

::

  make place-tile timing-tile equivalence-tile check-floorplan-tile \
    check-floorplan-bad check-place-bad views-tile
  make early-tile
  make ir-tile IR_DIR=$PWD/build/clos_tile/ir

The first line took under two minutes, the sign-off run under two and a half.

Results
-------

The earlier figures are those of the previous run of the same targets, with
pins on M4 and M6, M5 pairs on every fourth boundary and the even win split.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier
     - This run
   * - Cells after synthesis
     - 29,164
     - 29,322
   * - Flops, all scan flops
     - 7,189
     - 7,189
   * - Tile (um)
     - 115.776 x 95.04
     - 115.776 x 95.04
   * - Placed cells, taps left out
     - 34,106
     - 34,408
   * - Cell area after repair (um2)
     - not recorded
     - 5,453.6
   * - Utilization of the rows, at the start and after repair
     - not recorded
     - 51.8%, 55.3%
   * - Setup WNS, TNS, failing endpoints before repair (ps)
     - -48.8, -2,221.9, 102
     - -28.5, -227.3, 40
   * - Setup WNS, TNS, failing endpoints after repair (ps)
     - -12.4, -70.1, 8
     - +6.8, 0, 0
   * - Hold WNS before and after repair (ps)
     - not recorded, +2.3
     - -0.3, +1.0
   * - SLVT share of the cells
     - 12.8%
     - 16.9%
   * - Scan chains
     - 16 of 449 to 450 flops
     - 16 of 449 to 450 flops
   * - Worst static drop at 1x, VDD and VSS
     - 0.89%, 0.92%
     - 0.47%, 0.44%

Timing is at the slow corner with ideal clocks and placement parasitics. The
repair removed 419 buffers, inserted 540 and one hold buffer, and resized
15,144 cells, 5,693 of them by threshold voltage.

Worst paths
-----------

All eight paths within 11 ps of the limit after repair run from the link
stages through the middle switch to ``mi_win``. The worst takes 218 ps in 11
cells, all SLVT, from the port to the port::

  Startpoint: mi_flit[67] (input port clocked by core_clk)
  Endpoint: mi_win[6] (output port clocked by core_clk)
       6    9.3   19.5   21.1  146.6 v input1624/Y (BUFx6f_ASAP7_75t_SL)
       4    3.1   27.7   38.1  200.3 ^ _29125_/Y (AND4x2_ASAP7_75t_SL)
       1    1.5   17.4    9.5  317.0 v _30622_/Y (NAND3x2_ASAP7_75t_SL)
       1    7.3   16.2   21.4  338.4 v output1771/Y (BUFx6f_ASAP7_75t_SL)
                               6.8   slack (MET)

The AND4 compares the flit's egress field and takes the valid bit, and the
seven cells after it, one of them a buffer, choose among the eight link
stages, apply the credit gate and OR the wins of the eight egress links. The ingress side of the loop, from
``up_win`` through a buffer, a tree of four inverters and two gates into
``first_vector``, takes 172 ps and meets with 22.0 ps. The matcher's deepest
path runs 26 cells from ``waiting`` of a queue entry to ``accept_pointer``
(request, grant, accept, the drop check and the pointer update) and meets
with 54.9 ps. ``build/clos_tile/timing/loops.rpt`` holds the three paths.

Before repair the worst paths ran from the middle switch's ``pointer_mask``
registers to ``mi_win`` (-28.5 ps, 122 ps of it in buffers, because each
pointer bit fans out to the choice of all eight link stages), then from
``up_win`` into ``first_vector`` (-8.7 ps), from the ``mo`` registers to
``mo_flit`` (-7.9 ps) and from ``up_avail`` into ``second_vector`` (-6.1 ps).

With the even split the same RTL missed the win path by 12.4 ps after repair
and met the ingress side with 18.4 ps. The first synthesis with the new split
also moved the matcher, which had been the worst path before repair, to
-5.5 ps. The gain there is a different synthesis and placement, not a change
of its constraints.

Drop, checks and views
----------------------

The drop of the placed tile at the typical corner, every data net toggling 0.5
times a cycle, is 3.31 mV on VDD and 3.08 mV on VSS at 1x (0.47% and 0.44%),
and 0.59% and 0.55% at 1.25x. Of 35,514 supply pins none drops more than
0.6%, and no row along the spine edge, the notch floor, the notch wall or the
left edge drops more than 1.33 mV. The worst points are pairs of clock gates::

  u_egress.gen_fifo\[7\].u_fifo.gen_entry\[1\].u_entry_gate.u_icg,VDD,M1,21.9,55.4  (3.31 mV)

The checks of the placed tile passed: every SDC object of mode func found,
``check_setup`` clean, the placement legal, every supply pin on its net and
both nets joined. Each of the five bad cases failed its own check and no
other. The floorplan check passed, with the notch side pins on M4 alone and
``up_flit[60]`` and ``up_flit[140]`` now 0.108 and 0.144 um from the notch
wall. The placed netlist is equivalent to the RTL in mode func. The views are
in ``build/clos_tile/views/``: the abstract, with the L blocked on M1 to M6
only, and a Liberty model for each of the slow, typical and fast corners.

Failed and unchecked
--------------------

The early sign-off failed one item, because the configuration still holds the
even split::

  FAIL  sdc          21 of 22 items passed, 156 s
          fail output_delay/func: mi_win[0], mi_win[1], mi_win[2] and 5 more: [0, 0.513] ns as written at SS (min at most 0, max at least 0.528)

Its budget for ``mi_win`` must become 0.513 ns, and that for ``up_win``
0.643 ns. Lock, placement, exceptions and the other 21 items of sdc and
constrained passed.

The tile has no clock tree and no routing yet. The clock gates drive their
gated clocks directly, which sets the worst drop, and the views carry an ideal
clock. The drop uses an assumed activity. The views were read back into the
timer but not used at the top, and the top was not run.
