Reset checks: gate-level runs from a random start and the four-state check
==========================================================================

The runs below were made on the RTL of commit 509aa7a with the changed
assertions described here, on the top netlist of ``make synth-top``, and on the
routed netlists of both levels from the first routed run of the top.

Gate-level simulation from a random start
-----------------------------------------

Sign-off's gatesim check failed every run at the top level, on the synthesized
and on the routed top netlist, each with the tiles simulated as their RTL:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 150 s
           fail synth/test=smoke: fails from seed1, seed2, seed3, ones: %Error: clos_middle_link.sv:208:
           Assertion failed in clos_top_tb.dut.u_gen_tile[0].u_tile.u_middle.gen_link[1].u_link.credit_range

Every failure came in the first nanosecond of the run, before the reset
pipeline had carried the low ``rst_n`` into the tiles. The check starts every
register at random or at ones, the last stage of the reset pipeline inside
each tile included, so the tile's own ``rst_n`` could read 1 while the credit
counters and the matcher's pointers held random values. The assertions were
disabled only while ``rst_n`` was not 1, and so judged a state that the
interface leaves undefined until the first reset. The seed 3 runs failed the
same way on ``accept_pointer_one_hot`` of the matcher. The RTL was not at
fault, because a build with the corrected assertions passed all 48 runs on the
synthesized top, the core and APB reset runs among them.

The assertions of ``clos_middle_link``, ``clos_matcher``,
``clos_ingress_queue`` and ``clos_egress_fifo`` now also wait until ``rst_n``
has been low for 16 cycles, the shortest core reset of the interface. A random
start can put at most four low values ahead of the real reset into the
pipeline, so it never turns the checks on early. The counter and flag that do
this have start values and feed only the assertions. Synthesis drops them with
a warning for each start value, and the tile's netlist is byte for byte the
one of the earlier RTL (29,306 cells). The tile's files have still changed, so
the tile must be signed off again before the top's levels check can pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - gatesim, top (synthesized and routed top netlist)
     - 0 of 24
     - 24 of 24, 190 s
   * - gatesim, tile (synthesized and routed tile netlist)
     - 24 of 24
     - 24 of 24, 320 s
   * - bench and mutants, tile
     - pass, 29 of 30 and 20 of 20
     - pass, 29 of 30 and 20 of 20, the same draw and survivor
   * - bench and mutants, top
     - pass, 29 of 30 and 20 of 20
     - pass, 29 of 30 and 20 of 20, the same survivor
   * - the twelve bench runs in the four-state simulator (``make sim``)
     - pass
     - pass, 12 s

Four-state reset check
----------------------

``make xcheck`` starts every register unknown, holds ``rst_n`` for 16 cycles
of ``clk`` and ``presetn`` for 4 cycles of ``pclk`` from time 0, and then
releases them. It reads every register and an unmapped offset, sends 16 flits
from each cluster, runs 800 cycles more and reads the registers again.
``cl_ready`` must be known from the third edge of ``clk``, and ``sl_valid``,
``scan_out`` and the control outputs of each tile at its own ports from the
sixth. ``apb_pready`` must be known from the third edge of ``pclk``, and read
data and ``apb_pslverr`` in every access phase.

.. list-table::
   :header-rows: 1

   * - Form
     - Verdict
     - Unknown
   * - RTL
     - PASS
     - none
   * - synthesized top, tiles as RTL
     - FAIL
     - ``cl_ready`` from edge 25 to 74 (50 samples)
   * - routed top and tile
     - FAIL
     - ``cl_ready`` from edge 25 to 74, ``scan_out`` of the tile chains from
       edge 6 to 328
   * - RTL without the reset of the reserved flag (``make xcheck-bad``)
     - fails as it must
     - ``mo_avail`` of every tile from edge 22

The unknown ``cl_ready`` is a finding in the design. The core leaves reset at
edge 21, before the APB side has reset its request register, which takes the
third ``pclk`` edge after ``presetn`` falls (about 23 ns in this run). The
core's request synchronizer takes the unknown request, and ``load``, the
first-word flag and every ``port_allowed`` bit are unknown until the first
real round ends. In silicon the core can take the power-up value of the
request register as a round, mark the first word as arrived and load the
power-up value of the APB send register as its configuration, so the ports can
open about one round before the first configuration word. The RTL hides this,
because ``if (load)`` takes an unknown ``load`` as false. With ``rst_n`` held
for 40 cycles instead of 16, the synthesized form passes. Either the reset
table of the interface must require ``rst_n`` to last until the APB side is in
reset, or the core must ignore a request until it has seen it low after its
own reset.

The unknown ``scan_out`` comes from the chain ends of the routed tile, which
are data flops without a reset (flits of queue and FIFO entries, ``mo_data``
and a request vector). They become known once traffic has loaded them. The
interface says nothing about ``scan_out`` in mode func, and the RTL drives it
low, so the interface should state that it is undefined there, or the chains
should end on flops with a reset.

Power-up order and scan outputs
-------------------------------

The interface now requires both resets at power-up and ``rst_n`` to rise no
earlier than ``presetn`` (Gjovik-XBAR interface, section Resets), and states
that ``scan_out`` is undefined in mode func (section Ports). The bench holds
``rst_n`` until ``presetn`` has risen, and no longer judges ``scan_out``. No
RTL change follows: the core cannot tell a power-up request from a real one,
so only the order of the resets makes its first word a written one.

.. list-table:: ``make xcheck`` after the change (commit of this record)
   :header-rows: 1

   * - Form
     - Verdict
   * - RTL
     - PASS
   * - synthesized top, tiles as RTL
     - PASS
   * - routed top and tile of record top-route-views
     - PASS
   * - ``make xcheck-bad``
     - fails as it must, on ``mo_avail`` of tile 0 at core edge 50

Coverage in the landing checks
------------------------------

``scripts/check.sh`` now runs sign-off's coverage check in both function
steps. The steps were run as the script runs them, but with ``-j 4``, because
other runs were on the machine (the script's default is 8). Coverage runs
beside the mutants, so it adds under a minute to the landing checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Lines
     - Branches
     - Without coverage
     - With coverage
   * - tile-function
     - 100% (415 of 415)
     - 100% (112 of 112)
     - 177 s
     - 203 s
   * - top-function
     - 100% (541 of 541)
     - 99.32% (146 of 147)
     - 600 s
     - 632 s

The branch that no run reaches is the ``test_mode`` bypass of
``clos_reset_sync``, which mode func never takes.

Commands
--------

.. code-block:: sh

   signoff run signoff/clos_top.toml -j 4 --only gatesim --out build/h-verif/final/top-gatesim
   signoff run signoff/clos_tile.toml -j 4 --only gatesim --out build/h-verif/final/tile-gatesim
   signoff run signoff/clos_tile.toml -j 4 --only lock,design,bench,coverage,mutants --out build/h-verif/final/tile-lock-design-bench-coverage-mutants
   signoff run signoff/clos_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/h-verif/final/top-lock-design-bench-coverage-mutants
   signoff run signoff/clos_tile.toml -j 4 --only lock,design,bench,mutants --out build/h-verif/tile-function-nocov
   signoff run signoff/clos_top.toml -j 4 --only lock,design,bench,mutants --out build/h-verif/top-function-nocov
   make xcheck XCHECK_TOP_FINAL=build/clos_top/final.v XCHECK_TILE_FINAL=build/clos_tile/final.v
   make xcheck-bad

Open
----

* ``make xcheck`` fails on both netlist forms for the two findings above, and
  stays failing until the design or the interface changes.
* The routed netlists of both levels date from before these changes, and the
  tile has to be signed off again on its changed files.
* Only seed 1 of the mutant draw was run.
