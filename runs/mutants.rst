Mutant check of the testbench
=============================

The mutant check of the sign-off command was run on both levels with the
testbench before and after the changes below, on the RTL of commit 1ec3841
(unchanged up to 241e2ee) and the cycle model of commit f389ac2:

.. code-block:: sh

   signoff run signoff/clos_tile.toml --only lock,design,bench,mutants -j 6 --out build/tb2/tile-mut
   signoff run signoff/clos_top.toml --only lock,design,bench,mutants -j 6 --out build/tb2/top-mut

The draw is the same in both runs, because it depends only on the RTL. The
check needs 26 of 30 mutants caught over all modules and 14 of 20 in control
logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - ``clos_tile``
     - all
     - 23 of 30
     - 29 of 30
   * - ``clos_tile``
     - control
     - 18 of 20
     - 20 of 20
   * - ``clos_top``
     - all
     - 23 of 30
     - 29 of 30
   * - ``clos_top``
     - control
     - 18 of 20 (one more proved equivalent)
     - 20 of 20 (the same one proved equivalent)

The mutant check took 168 s and 832 s before, and 127 s and 510 s after,
because most mutants now fail in the first runs. The twelve runs take 13.7 s
together in Verilator and every one passes, in Verilator and in the simulator
of ``tools/sim.mk``.

Cause
-----

Every survivor changed arbitration order, timing, the capacity of one port's
queue or the state of a holder, and still delivered every flit exactly once.
The bench checked delivery, the idle latency, the uniform throughput as a mean
over all ports and the wait bound, so none of these changes reached a check.

Fix
---

The bench gained four kinds of check, each taken from the interface or the
specification:

* An allowed port whose undelivered flits number fewer than QUEUE_DEPTH has a
  free entry and must be ready. The bench checks this at every cycle of every
  run, from 70 ns after a write that enables a port, 120 ns plus 9 cycles after
  a core reset and 150 ns after an APB reset.
* In run idle, each cluster port in turn sends a burst of 12 flits into the
  idle network. The handshakes must fall at edges n + k + k / QUEUE_DEPTH (four
  back to back, then one cycle for the entry freed at E4), and every flit must
  take exactly 6 cycles.
* In run workload the virus flits never meet, so every port must accept
  exactly 1,200 flits in the 1,500-cycle window, every flit must take 6 cycles,
  and ``LOSSES`` must read 0.
* Run reference replays flits of the cycle model and compares the edge of every
  handshake and delivery with the model's, and ``DELIVERED`` and ``LOSSES``
  with the model's counts.

The reference files in ``tests/cases/`` are written by ``make -C model trace``.
Every cluster presents the model's flits back to back from the first cycle in
which the ports are ready, so the state of the network at that edge is its
reset state.

.. list-table::
   :header-rows: 1

   * - Pass
     - File
     - Flits
     - Losses
     - Differences
   * - uniform traffic from power-up
     - ``reference_uniform.txt`` (512 cycles, seed 1)
     - 11,582
     - 1,536
     - 0
   * - hot spot on slice 5, after random traffic and a core reset
     - ``reference_hotspot_5.txt`` (128 cycles)
     - 325
     - 1,432
     - 0
   * - hot spot on slice 21, after a core reset
     - ``reference_hotspot_21.txt`` (128 cycles)
     - 325
     - 1,353
     - 0
   * - uniform traffic, after a core reset
     - ``reference_uniform.txt``
     - 11,582
     - 1,536
     - 0

The RTL and the model agree on every handshake and delivery. A uniform trace of
256 cycles and one hot spot still let three top-level mutants through, which
is why the uniform trace has 512 cycles and there are two hot spots.

The limits of the configuration crossing were also brought to the current
interface: a write is in force 70 ns after it, a disable stops handshakes 70 ns
after the write, status copies are read 90 ns after the event they must show,
and the ports must be ready 120 ns plus 9 cycles after ``rst_n`` rises. Run apb
now measures the age of ``DELIVERED`` after single deliveries at eight phases of
the round (76.6 ns at most). The second seed of run both_reset was replaced by
run reference, and both_reset now runs six rounds instead of three.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
     - Caught by
   * - tile
     - 2
     - lost flag of ingress switch 7 stuck at 1 on egress link 2
     - reference
   * - tile
     - 9
     - clock of the gate of FIFO 6 entry 0 inverted
     - survives
   * - tile
     - 14
     - iteration 1 request of port 0 for middle switch 2 withheld after a win
       there
     - reference
   * - tile
     - 18
     - iteration 1 requests of port 2 withheld except in a cycle with a win
     - reference
   * - tile
     - 20
     - egress bit 5 of the flight register of port 0 inverted
     - workload
   * - tile
     - 25
     - bit 2 of the chosen mask of egress link 1 inverted
     - reference
   * - tile
     - 28
     - pointer after a win on egress link 5, bit 0 stuck at 1
     - reference
   * - tile
     - 97 (control)
     - reserved flag of egress link 7 dropped when a credit returns, before
       the turn is used
     - reference
   * - tile
     - 109 (control)
     - pointer of slice port 3 never moves
     - reference
   * - top
     - 6
     - iteration 1 never requests a middle switch other than the preferred one
       (tile 5)
     - reference
   * - top
     - 7
     - request of an iteration 2 accept arbiter stuck at 1 (tile 7, port 2)
     - reference
   * - top
     - 11
     - acknowledge of the core side not reset
     - survives
   * - top
     - 22
     - holder of tile 6 port 0 withheld like a waiting entry behind a flit in
       flight
     - reference
   * - top
     - 23
     - occupied bit of entry 0 stuck at 1 (tile 1, port 2)
     - smoke (ready check)
   * - top
     - 25
     - waiting entries of tile 5 port 3 always taken as behind a flit in
       flight
     - reference
   * - top
     - 27
     - age order of entries 2 and 3 broken in iteration 1 (tile 4, port 0)
     - reference
   * - top
     - 100 (control)
     - bit 2 of the credit counter of tile 3 egress link 4 stuck at 0
     - workload
   * - top
     - 108 (control)
     - pointer enable of slice port 0 inverted (tile 6)
     - reference

Two survivors remain, and no test of the block's ports sees either of them:

* Tile mutant 9 inverts the clock of one FIFO entry's clock gate. The entry
  then loads at the falling edge before the rising edge at which it should, with
  the same data, because the ``mo`` register is stable through the cycle and
  the credits never let a write meet a pop of the same entry. Without delays
  the outputs are unchanged. A timed simulation of the netlist or the timing
  check would see the half-cycle path.
* Top mutant 11 leaves the acknowledge of the configuration handshake out of
  the core reset. The acknowledge still falls one cycle later, because the
  request synchronizer is reset. The only effect is that the APB side can take
  the status sample from before the reset in the first round after it, or wait
  one round longer for the first configuration word, and the interface allows
  both (a mix of the old sample and zero in that round, and ready within two
  rounds plus 9 cycles).

Neither survivor has a test, because neither can be seen at the ports of the
top in a simulation without delays:

* Mutant 9 writes the entry at the falling edge with the enable and the data
  that the rising edge would take. The enable comes from the ``mo_valid``
  register and the slot pointer, and the data from the ``mo`` register, so no
  input of the top can change either within the cycle. The entry is free while
  it is written, and the credits keep a write off a full FIFO, so no read sees
  the half cycle. A check of the gate's output phase needs a probe inside the
  design, which the sign-off bench may not have, and the mutants run the RTL
  without its assertions, so an assertion in ``clos_clock_gate`` would not
  count either. With ``scan_en`` at 1 every gate is open and the entry loads
  the same stable data at the other edge, so a run in mode shift does not see
  it.
* Mutant 11 differs only when the core reset strikes while the acknowledge is
  high, and only if the APB side samples the acknowledge in the one core cycle
  by which it is late. The APB side then takes the sample from before the
  reset, or starts the next round one ``pclk`` cycle later. A test that failed
  on either would also fail a design that keeps to the interface.

Unchecked
---------

Only seed 1 of the draw was run. The reference run replays saturated traffic
only, because the model's other arrival rules are random in time. The latest
time at which ``STATUS.IDLE`` reads 1 after ``CTRL.NET_EN`` is cleared was
not checked, because the interface of that commit gave it only as an estimate
(about 190 ns).
