Gjovik-XBAR constraints
=======================

The constraints are written for each level and mode in ``constraints/``, in ps
and fF. Each mode's file creates the clocks, sets the case analysis of the scan
controls and the port delays, and sources the files that both modes share.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``clos_tile.func.sdc``
     - ``core_clk`` at 888 ps, ``scan_en`` at 0, the port delays of the tile
       (Gjovik-XBAR timing budgets)
   * - ``clos_tile.shift.sdc``
     - ``core_clk`` at 10 ns, ``scan_en`` at 1, 4 ns at every port
   * - ``clos_tile.common.sdc``
     - derates, drivers and loads of the tile
   * - ``clos_tile.views.sdc``
     - ``core_clk`` at 888 ps alone, for the tile's timing views
   * - ``clos_top.func.sdc``
     - ``core_clk`` at 888 ps and ``apb_clk`` at 10 ns, ``scan_en`` and
       ``test_mode`` at 0, the top's port budgets, the asynchronous resets
   * - ``clos_top.shift.sdc``
     - both clocks at 10 ns, ``scan_en`` and ``test_mode`` at 1, 4 ns at every
       port, the resets on the tester's clocks
   * - ``clos_top.common.sdc``
     - derates, drivers and loads of the top
   * - ``clos_top.crossings.sdc``
     - the configuration and status handshake between the two clocks

Clocks, derates and ports
-------------------------

Both clocks have 27 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5%, early and late. Every input, clocks included, is driven by
BUFx4_ASAP7_75t_L, every output carries 5 fF, and the slice ports 10 fF.

Port delays count from the mean clock arrival at the registers, as
``at_mean_arrival`` of the sign-off tool gives it. Before the clock tree is
built that is the clock itself. In a flow that builds the tree, the files must
be read again once ``::clock_tree_built`` is set.

Exceptions
----------

Each exception has its reason in a comment above it in the file.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Exception
     - Reason
   * - tile, both
     - case analysis on ``scan_en``
     - the mode fixes it, and the clock gates take it as test enable
   * - top, both
     - case analysis on ``scan_en`` and ``test_mode``
     - the mode fixes them, and ``test_mode`` bypasses the reset synchronizers
   * - top, both
     - ``set_max_delay 888 -ignore_clock_latency`` and ``set_false_path -hold``
       into the first stage of the request and acknowledge synchronizers
     - two-stage synchronizers
   * - top, both
     - the same from the APB send register to the configuration in force, and
       from the core's status sample to the APB copy
     - the words are held by the handshake until the other side has loaded them
   * - top, func
     - the same from ``rst_n`` and ``presetn`` into the first synchronizer
       stage
     - asynchronous resets at the ports

In mode shift the reset synchronizers are bypassed and the tester drives both
resets, so they take port delays on their clocks like the other inputs.

``test_mode`` is not read inside the tile, so the tile's files give it a port
delay and no case analysis.

Synthesis reads the files of mode func. It takes every clock latency as 0,
because the port delays already count from the registers' clock.

Clock-domain crossings
----------------------

Sign-off's crossing check needs a scheme for every crossing between
``core_clk`` and ``apb_clk`` and for every asynchronous input. The top's
sign-off configuration lists them as below, and the check verifies the
structure of each scheme in the netlist. The bounds on these paths are the
exceptions of the previous section.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
     - Modes
     - Why it is safe
   * - ``u_apb_regs.request``
     - ``u_cfg_core.u_request_sync``
     - synchronizer
     - func, shift
     - two-stage synchronizer
   * - ``u_cfg_core.acknowledge``
     - ``u_apb_regs.u_acknowledge_sync``
     - synchronizer
     - func, shift
     - two-stage synchronizer
   * - ``u_apb_regs.send_net_en``, ``send_port_en``
     - ``u_cfg_core.net_en``, ``port_en``
     - qualified
     - func, shift
     - held by the handshake, and loaded through a clock gate whose enable
       is the synchronized request
   * - ``u_cfg_core.status_*``
     - ``u_apb_regs.copy_*``
     - qualified
     - func, shift
     - held by the handshake, and loaded through a clock gate whose enable
       is the synchronized acknowledge
   * - ``rst_n``, ``presetn``
     - ``u_core_reset_sync``, ``u_apb_reset_sync``
     - reset
     - func
     - two-stage reset synchronizers

The reset entries are limited to mode func. In mode shift ``test_mode``
bypasses the reset synchronizers and both resets have port delays on their
clocks, so sign-off takes them as synchronous inputs and finds no crossing.
An entry for mode shift would make them asynchronous there again, and would
cover every register that they reset on its reason alone.

Bits 1:0 of ``apb_paddr`` are not read, because the registers are 32-bit
words. The configuration lists them as unread inputs.

Timing views
------------

The Liberty views of the tile are written from ``clos_tile.views.sdc``, which
creates ``core_clk`` and nothing else. A driving cell on the clock port would
be added to every arc of the view (about 25 ps at the slow corner). The file
also leaves ``scan_en`` free, so that each view holds the arcs of both modes,
and the top's case analysis selects the mode.

The views of the hand-off, and the slow view that the top's layout reads, are
written after the derate lines of ``clos_tile.common.sdc`` are set, and those
of the top after the lines of ``clos_top.common.sdc``. The derates (5% early
and late) then stand in the setup and hold arcs and none in the delay arcs.
The top or the chip derates the delay arcs as it derates its own cells, and
sets no derate on the check arcs.

A tile output that is driven by a tie cell gets no arc in the views. The top
then takes it as an asynchronous start, and the tile inputs and top outputs
that it feeds as unconstrained ends. Every tile output is therefore driven
from a register or from logic, including the header fields that a link always
carries with the same value.
