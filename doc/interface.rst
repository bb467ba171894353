Gjovik-XBAR interface
=====================

Gjovik-XBAR carries 80-bit request flits from 32 compute clusters to 32 SRAM
slices through a three-stage Clos network. This page gives what is seen at the
ports and registers of ``clos_top``, fully enough to verify the block from it.
The internal structure is in the specification (Gjovik-XBAR specification).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock ``core_clk``, 0.888 ns in mode func, 10 ns in mode shift
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the port
   * - ``pclk``
     - in
     - APB clock ``apb_clk``, 10 ns, asynchronous to ``core_clk``
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous at the port
   * - ``scan_en``
     - in
     - scan shift enable, 0 in mode func
   * - ``test_mode``
     - in
     - 1 in scan modes, bypasses the reset synchronizers, 0 in mode func
   * - ``scan_in[140:0]``
     - in
     - scan chain inputs (141 chains)
   * - ``scan_out[140:0]``
     - out
     - scan chain outputs

In mode func ``scan_en`` and ``test_mode`` are held at 0. The scan chains are
stitched after synthesis. In the RTL ``scan_out`` is driven low and
``scan_in`` is not read. In mode func the value of ``scan_out`` is undefined:
each chain ends on a data register, which may hold no known value until traffic
has loaded it. Chains 16t to 16t + 15 run through tile t, chains 128
to 139 through the top level's ``core_clk`` registers and chain 140 through its
``apb_clk`` registers.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``cl_valid``
     - 32
     - in
     - cluster c presents a flit
   * - ``cl_flit``
     - 32 x 80
     - in
     - flit of cluster c in bits 80c + 79 to 80c
   * - ``cl_ready``
     - 32
     - out
     - cluster port c accepts a flit

A flit is accepted at a rising edge of ``clk`` where both ``cl_valid[c]`` and
``cl_ready[c]`` are 1. ``cl_ready[c]`` does not depend on ``cl_valid[c]`` in the
same cycle. While ``cl_valid[c]`` is 1 and the flit has not been accepted the
cluster must hold the flit unchanged. A cluster may withdraw ``cl_valid``
between handshakes only if ``cl_ready`` was 0 in that cycle. The network never
checks this, and a flit that changes while waiting is taken as it stands at the
handshake edge.

.. list-table:: Flit format
   :header-rows: 1

   * - Bits
     - Field
   * - 79:69
     - header bits passed through unchanged
   * - 68:64
     - destination slice s (0 to 31)
   * - 63:0
     - data word, passed through unchanged

Cluster c enters the network at tile c / 4, port c mod 4. Slice s leaves at
tile s / 4, port s mod 4.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``sl_valid``
     - 32
     - out
     - a flit is delivered to slice s in this cycle
   * - ``sl_flit``
     - 32 x 80
     - out
     - flit for slice s in bits 80s + 79 to 80s

A slice accepts one flit in every cycle, so the slice ports have no ready
signal. ``sl_valid[s]`` is 1 for exactly one cycle for each delivered flit.
``sl_flit[s]`` is undefined while ``sl_valid[s]`` is 0. Both are driven from
registers.

Delivery and order
------------------

Every accepted flit is delivered exactly once, unchanged in all 80 bits, at the
slice port that bits 68:64 of its header name, unless a core reset discards it.
No flit is created, duplicated or delivered elsewhere.

Order is free. Two flits from one cluster port to one slice can arrive in
either order, because they can take different middle switches, and a flit that
loses at a middle switch retries while younger flits of the same port go
ahead. Flits meet, and their relative order is decided by arbitration, at three
places: a middle switch's egress link (round-robin over the eight ingress
switches, with the turn rules of the specification), an egress switch's input
link FIFO (first in, first out), and a slice port (round-robin over the eight
input link FIFOs of its egress switch). A checker must accept any order.

Without contention a flit is delivered 6 cycles after its handshake: accepted
at rising edge n of ``clk``, it is seen with ``sl_valid`` 1 after edge n + 6
and sampled at edge n + 7. The network's limit on this idle latency is 11
cycles.

Throughput and rates
--------------------

An input queue entry holds its flit from the handshake until the middle switch
has accepted it, at least five cycles, so each cluster port accepts at most
QUEUE_DEPTH / 5 flits per cycle while its queue is full. At QUEUE_DEPTH 4 that
is 0.8. Under uniform random traffic with every cluster presenting a flit in
every cycle, the network must accept at least 0.70 flits per port per cycle.

Wait bound under a hot spot
---------------------------

When every cluster sends only to one common slice, each flit is delivered at
most W = 600 x QUEUE_DEPTH cycles after its handshake (2,400 cycles at
QUEUE_DEPTH 4). The bound is derived in the specification (section Arbitration
and the wait bound). A cluster whose flits are refused waits at its port, which
is not counted in W. Other traffic has no stated bound.

Port enables and idle
---------------------

A cluster port accepts flits only while the network enable and its own port
enable are in force in the core clock domain, the core is out of reset, and a
configuration word that the APB side copied after the core reset ended has
arrived. Enabling a port makes it ready at most 70 ns after the write.
Disabling a port stops new handshakes at most 70 ns after the write. Flits
that are already queued are still delivered.

``STATUS.IDLE`` reads 1 only when the last status sample from the core shows
no accepted flit undelivered, and the configuration in force in the core at
that sample, the word that its round loaded and the word of the round in
progress all equal ``CTRL`` and ``PORT_EN`` as they are now held. After
software clears ``CTRL.NET_EN`` and then reads ``STATUS.IDLE`` as 1 (no
earlier than 110 ns after the write when ``CTRL.NET_EN`` had been 1 for at
least 60 ns, and, when the network holds no flit and no cluster presents one,
at most 160 ns after it, times counted between the ``pclk`` edges that end the
accesses), no cluster port accepts a flit until ``CTRL.NET_EN`` is set again,
and the network holds no flit, so a core reset discards nothing.

APB port
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``apb_paddr``
     - 12
     - in
   * - ``apb_psel``
     - 1
     - in
   * - ``apb_penable``
     - 1
     - in
   * - ``apb_pwrite``
     - 1
     - in
   * - ``apb_pwdata``
     - 32
     - in
   * - ``apb_prdata``
     - 32
     - out
   * - ``apb_pready``
     - 1
     - out
   * - ``apb_pslverr``
     - 1
     - out

The port follows the APB protocol on ``pclk`` with no wait states.
``apb_pready`` is 1 whenever the APB logic is out of reset, and 0 while it is
in reset, so no transfer completes during an APB reset. A read never waits on
the core clock domain. Read data and ``apb_pslverr`` are valid in the access
phase. A write takes effect at the rising edge of ``pclk`` that ends the access
phase. Addresses are byte addresses of 32-bit registers, and bits 1:0 of
``apb_paddr`` are ignored.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x3232_0604 at QUEUE_DEPTH 4
     - 31:16 0x3232, 15:8 EGRESS_DEPTH (6), 7:0 QUEUE_DEPTH
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - 0 NET_EN (network enable), 31:1 read as 0
   * - 0x008
     - ``PORT_EN``
     - RW
     - 0xFFFF_FFFF
     - bit c enables cluster port c
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x0000_0000
     - 0 IDLE, 1 CFG_APPLIED, 31:2 read as 0
   * - 0x010
     - ``DELIVERED``
     - RO
     - 0x0000_0000
     - flits delivered at the slice ports since the core reset, modulo 2^32
   * - 0x014
     - ``LOSSES``
     - RO
     - 0x0000_0000
     - middle-switch losses (a flit at a middle switch that is not accepted)
       since the core reset, modulo 2^32

``STATUS.CFG_APPLIED`` is 1 when the configuration in force in the core in the
last status sample equals ``CTRL`` and ``PORT_EN`` as they are now held. Writes to read-only
registers are ignored without an error. An access to any other offset reads 0,
is ignored, and completes with ``apb_pslverr`` 1.

The status registers are copies that the core sends once in every handshake
round, so they are up to 90 ns old, plus 5 cycles of ``clk`` counted from the
slice ports. ``DELIVERED`` and
``LOSSES`` count in the core and keep counting while ``CTRL.NET_EN`` is 0. A
status copy never mixes two samples, except in the first round after a core
reset that struck while a sample was crossing, where it may show a mix, bit by
bit, of the old sample and the first sample after the reset.

Configuration handshake
-----------------------

The whole configuration word (``CTRL.NET_EN`` and ``PORT_EN``) crosses into the
core in a free-running four-phase handshake, and the status word crosses back
in the same round. The APB side copies its registers at the start of every
round, so a write needs no handshake of its own and is in force in the core at
most one full round after the round in which it was made, at most 70 ns
after the write. One round takes six cycles of ``pclk`` (60 ns). Both copies of
the configuration reset to the registers' reset values. The times in ns hold
with ``clk`` at 0.888 ns.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 16 cycles of ``clk``
     - Discards every flit in the network (queues, link stages, FIFOs and
       slice output registers), zeroes ``DELIVERED``, ``LOSSES`` and the
       in-flight count, and resets the arbiters. APB registers keep their
       values. ``cl_ready`` is 0 from the third and ``sl_valid`` from the sixth
       rising edge of ``clk`` after ``rst_n`` falls, until the reset ends.
   * - ``presetn`` alone
     - 4 cycles of ``pclk``
     - Returns ``CTRL`` and ``PORT_EN`` to their reset values, which reach the
       core at most 120 ns after ``presetn`` rises. While ``clk`` runs, status
       copies read 0 until the next round. Traffic continues under the
       configuration in force in the core until the reset values arrive.
   * - both together
     - both lengths, and ``rst_n`` rises no earlier than ``presetn``
     - The whole block starts as after power-up.

At power-up both resets must be asserted, and ``rst_n`` must not rise before
``presetn``. The core takes its configuration words from the APB side's send
register, which holds its power-up value until the APB reset has reached it,
so a core that left reset first could load power-up words and open its ports
before the first written configuration.

The minimum lengths cover the two-stage reset synchronizers and the three-stage
core reset pipeline, whose equal depth lets every tile and link stage leave
reset in the same cycle. The reset is taken synchronously, so it needs no clock
of the other domain. While ``clk`` is stopped, an APB reset may leave the
status copies at the last sample, and the reset values reach the core within
two rounds once ``clk`` runs. After ``rst_n`` rises the cluster ports stay not
ready until a configuration word that the APB side copied after the core reset
ended has arrived, at most two rounds (120 ns) plus 9 cycles of ``clk``. After ``presetn`` rises ``apb_pready`` rises
within 3 cycles of ``pclk``, and an access may start in the first cycle in
which it is 1. A reset of either side in any cycle of a round is repaired by
the next round. An APB read during a core reset completes at once and returns
the registers and the last status copy.

Scan
----

In mode shift (``scan_en`` 1, ``test_mode`` 1, both clocks at 10 ns) every
flop shifts from ``scan_in[k]`` to ``scan_out[k]`` along chain k. The kit's
scan flops have only an inverting output, so a chain may invert, and the
number of inversions of each chain is given in the scan report of each build.
Each chain holds flops of one clock domain and at most 600 flops.
