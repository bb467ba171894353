Port-level defects of release 1.2 in the testbench
==================================================

Three faults of the release 1.2 RTL (commit 594ad11) were found at the ports:
``STATUS.IDLE`` read 1 while accepted flits were still in the network, a port
disabled by a write during a core reset accepted flits when the reset ended,
and at ``QUEUE_DEPTH`` 6 the matcher's pointers froze so that one cluster port
was never granted. The RTL mends are in commit e1bcf34, the pointer rule of
the cycle model in 10a4a12 and 2470521 (record matcher-pointers). Each fault
has a testbench run of its own, written from the interface, which was built
and run on the release 1.2 RTL and on the mended RTL, in Verilator and in
Poppy, with the same figures in both.

Causes and fixes
----------------

``IDLE`` was the copied idle bit while the echo of the last status copy equal
to ``CTRL`` and ``PORT_EN``. The echo is the word in force before the round's
load, so a write of ``PORT_EN`` that opened the ports, followed 20 ns later by
one that closed them, left an echo of the closed word that equalled the
registers again while the core had loaded the open word. ``IDLE`` now also
needs the word of the last captured round and the word in the send register
to equal the registers.

The core opened its ports at the first load after its reset. A round that the
APB side had copied before a ``PORT_EN`` write could be pending through the
core reset, and that first load then carried the old word. The core now opens
the ports at its second load after the reset, whose word was copied after the
reset ended.

The matcher's pointers moved only on a kept iteration 1 match. With clusters
12 and 13 sending to slice 23 and cluster 14 to slice 18, the iteration 1
match of one port of tile 3 was dropped in every cycle, the pointers stood
still, and a port behind them waited as long as the traffic lasted. The
pointers now move on every accepted iteration 1 match.

Runs
----

.. list-table:: Bench runs on the release 1.2 RTL and on the mended RTL
   :header-rows: 1

   * - Run
     - What it does
     - Release 1.2
     - Mended
   * - idle_race
     - every cluster at full rate; ``PORT_EN`` set and cleared 20 ns apart,
       ``CTRL.NET_EN`` set and cleared 20 ns apart, and ``CTRL.NET_EN``
       cleared at once after an APB reset, each until the network has opened
       twice; ``STATUS`` polled from the clear; at an ``IDLE`` of 1 the
       network must hold no flit, no port may accept afterwards, and a core
       reset must discard nothing
     - FAIL in all three forms, 18 errors; first at 388.2 ns, ``STATUS reads
       00000003 20.0 ns after the close with 196 flits undelivered``
       (169 to 218 flits in the other forms); the core reset then discarded
       154 to 170 flits
     - PASS; earliest ``IDLE`` of 1 after an opening 160 ns after the clear
   * - reset_enable
     - ``PORT_EN`` = 0x39E253B7 (port 3 off) written at 30 points around core
       resets of 72 ns and of 16 cycles at every phase of the round, and
       between the ends of both resets; a disabled port must stop within
       70 ns of the write, and enabled ports must be ready within 120 ns plus
       9 cycles of ``clk``
     - FAIL at 14 of 30 points; first at 384.5 ns, ``cluster port 3 accepted
       a flit 80.8 ns after the write that disabled it``; with both resets
       and ``rst_n`` rising 193 ns after the write, a flit 201.8 ns after it
     - PASS; ports ready at most 90.1 ns after ``rst_n`` rises
   * - grant_turns
     - clusters 12 and 13 to slice 23 and cluster 14 to slice 18 in every
       cycle for 1.5 x W; every flit delivered within W, and each cluster
       gets flits through
     - PASS at depth 4; FAIL at depth 6 at 3,353.1 ns, ``flit ... from
       cluster 12 is still undelivered after 3615 cycles``, longest wait
       5,387 cycles (W = 3,600)
     - PASS; longest waits 77, 76 and 6 cycles at depth 4, and 82, 81 and
       6 cycles at depth 6 (2,787, 2,662 and 5,400 handshakes)
   * - egress_sweep
     - every cluster to the four slices of one egress switch, 300 cycles for
       each switch in turn
     - PASS
     - PASS; catches mutants 21 and 26 of sign-off's draw

Sign-off takes at most twelve bench runs, and the bench already had twelve,
so a run word now joins several tests with commas (``idle_disable,idle_race``,
``both_reset,reset_enable``, ``starve,grant_turns``,
``hotspot,egress_sweep``), which run in turn after one power-up. The bench
built at ``QUEUE_DEPTH`` 6 (``make sim-depth6`` and
``sim-depth6-verilator``, in the landing checks) runs smoke, uniform,
hotspot, egress_sweep, starve and grant_turns. Idle, workload and reference
are left out there, since their checks assume depth 4.

``signoff run signoff/clos_top.toml --only lock,design,bench,coverage,mutants``
on the mended RTL with these runs passed: lines 547 of 547, branches 146 of
147 (the ``test_mode`` arm of the core reset synchronizer, which mode func
holds at 0), mutants 27 of 30 and 20 of 20 in control logic. With the bench of
release 1.2 on the mended RTL, mutant 26 survived as well (26 of 30, at the
bar), and in one probe mutant 21 too.

Not covered
-----------

* Mutants 6 and 22 change only the request choice and the holder timing,
  which only a cycle-exact comparison with the model sees, and mutant 11
  (acknowledge not reset) only moves the port release after a short core
  reset from 62 to 44 ns. No documented behaviour differs for any of them.
* grant_turns holds its traffic to W, which the interface states for one
  common slice only.
* The bench's power-up sequence releases ``rst_n`` about 3 ns before
  ``presetn``, against the interface's power-up rule. Every run starts so.
* idle_race checks only the earliest ``IDLE`` of 1 after a clear of
  ``CTRL.NET_EN`` that followed an opening. No run checks the latest time
  that Gjovik-XBAR interface (section Port enables and idle) gives with the
  network empty and no cluster presenting: idle_race and idle_disable wait up
  to 16 rounds (960 ns) for ``IDLE``, and their clusters keep presenting
  flits.
