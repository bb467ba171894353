Gjovik-XBAR specification
=========================

Gjovik-XBAR is the request network of a many-core accelerator. It carries
80-bit flits from 32 compute clusters to 32 SRAM slices through a three-stage
Clos network of 4 x 8 ingress, 8 x 8 middle and 8 x 4 egress switches, in
ASAP7 at 1.125 GHz (0.888 ns). The network is built from eight identical
hardened tiles (``clos_tile``) and a top level (``clos_top``). Tile t holds
ingress switch t, middle switch t and egress switch t. Every queue and buffer
is made of flops, and there are no macros.

The ports and registers are specified in Gjovik-XBAR interface, and the
models that checked the dispatch rules before the RTL in Gjovik-XBAR models. This page
gives the structure, the rules that each unit follows, and the sizes, margins
and budgets of the implementation.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``QUEUE_DEPTH``
     - 4
     - entries in the input queue of each cluster port
   * - ``EGRESS_DEPTH``
     - 6
     - entries in each egress input link FIFO, and credits of each middle
       switch egress link
   * - ``TILE_CHAINS``
     - 16
     - scan chains in each tile
   * - ``TOP_CHAINS``
     - 13
     - scan chains of the top level's own flops (12 on ``core_clk``, 1 on
       ``apb_clk``)

The parameters are set in the package ``clos_pkg``. The top instantiates the
tiles without overriding a parameter.

Tile ports
----------

Index k of every ``up_``, ``mi_``, ``mo_`` and ``eg_`` bus is the tile at the
other end, including the tile itself. A link bus of eight flits holds link k
in bits 80k + 79 to 80k.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - synchronous core reset from the top's reset pipeline, active low
   * - ``tile_id``
     - 3
     - in
     - tile index, tied at the top
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - scan controls
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - scan chains
   * - ``cl_valid``, ``cl_flit``, ``cl_ready``
     - 4, 4 x 80, 4
     - in, in, out
     - cluster ports 4t to 4t + 3
   * - ``sl_valid``, ``sl_flit``
     - 4, 4 x 80
     - out
     - slice ports 4t to 4t + 3
   * - ``up_valid``, ``up_flit``
     - 8, 8 x 80
     - out
     - ingress uplinks to the link stages
   * - ``up_win``
     - 8
     - in
     - win of the flit on each uplink, from middle switch k
   * - ``up_avail``
     - 64
     - in
     - bit 8m + e is ``mo_avail[e]`` of middle switch m
   * - ``mi_valid``, ``mi_flit``
     - 8, 8 x 80
     - in
     - middle inputs from the link stages of ingress switch k
   * - ``mi_win``
     - 8
     - out
     - win for the link stage of ingress switch k
   * - ``mo_valid``, ``mo_flit``
     - 8, 8 x 80
     - out
     - middle outputs to egress switch k
   * - ``mo_credit``
     - 8
     - in
     - credit return from egress switch k
   * - ``mo_avail``
     - 8
     - out
     - egress link k has a credit and holds no turn
   * - ``eg_valid``, ``eg_flit``
     - 8, 8 x 80
     - in
     - egress inputs from middle switch k
   * - ``eg_credit``
     - 8
     - out
     - credit to middle switch k, one cycle for each pop

Dispatch pipeline
-----------------

A flit stays in its input queue entry until a middle switch accepts it, and a
flit that loses at a middle switch retries from the queue. From the middle
switch onwards nothing is lost, because every egress link has credits. The
edges below are rising edges of ``clk``, counted from the handshake.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Action
   * - E0
     - ingress
     - handshake, the flit is written into the lowest free entry of its
       port's queue, and its request bits are registered
   * - E1
     - matcher
     - iteration 1 of the request-grant-accept allocation
   * - E2
     - matcher
     - iteration 2, the match register names uplink, port and entry
   * - E3
     - top
     - the ingress crossbar drives ``up_flit`` from the entry without a
       register, and the link stage captures it
   * - E4
     - middle
     - arbitration of each egress link, the winner loads the ``mo`` register,
       the win bits return unregistered through the top and the ingress
       registers them, which frees a winning entry or makes a losing one
       eligible again
   * - E5
     - egress
     - the flit is written into the input link FIFO of its middle switch
   * - E6
     - egress
     - arbitration of each slice port, the winner loads the slice output
       register

A flit thus reaches its slice port six cycles after its handshake when nothing
contends. An entry freed at E4 can take a new flit at E5, so one entry carries
at most one flit in five cycles. A flit that loses at E4 is eligible at E5 and
reaches its middle switch again at E8 at the earliest.

Ingress switch
--------------

Input queue
~~~~~~~~~~~

Each cluster port has ``QUEUE_DEPTH`` entries in flops. An entry is in one of
three states:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - free
     - holds no flit
   * - waiting
     - holds a flit that can be chosen by the matcher
   * - sent
     - holds a flit that an allocation has chosen, until the win or loss at
       E4

``cl_ready`` of a port is 1 when the port has a free entry and the top allows
the port. A handshake writes the lowest free entry. Each port keeps the
relative age of its entries (an age matrix), and every choice among entries of
one port takes the oldest.

An entry also holds its destination egress switch e (header bits 68:66), a
pinned flag with a middle switch index, and a holder flag. An entry that loses
at middle switch m is pinned to m and retries only there. The holder flags are
described under Arbitration and the wait bound.

Request bits
~~~~~~~~~~~~

Every entry has two registered request vectors of eight bits, one for each
matcher iteration. They are written at the handshake and recomputed at every
edge from the registered availability ``up_avail`` (bit 8m + e is 1 when
middle switch m has a credit for egress link e and no reserved turn), so a stale bit costs a retry and never a flit. For an entry
with destination egress e at ingress switch i, let A be the eight availability
bits of egress e and p = (i + e) mod 8 its preferred middle switch:

.. list-table::
   :header-rows: 1

   * - Entry
     - Iteration 1 request
     - Iteration 2 request
   * - pinned to m
     - m
     - m
   * - not pinned, A[p] = 1
     - p
     - A
   * - not pinned, A nonzero, A[p] = 0
     - A
     - A
   * - not pinned, A = 0
     - p
     - p

A request for middle switch m with destination e is then removed if another
entry of the same ingress switch is the holder for m and e. An entry whose
availability bits are all zero thus requests its preferred middle switch, so
no entry can wait with an empty request for longer than a holder takes to win.
Iteration 1 uses only the preferred middle switch while it is available, so
the eight ingress switches spread flits for one egress switch over different
middle switches, and iteration 2 fills the uplinks that are left.

Matcher
~~~~~~~

The matcher is a request-grant-accept allocator between the four ports and the
eight uplinks, one uplink to each middle switch (uplink j goes to middle switch
j). A port is matched to at most one uplink in each allocation, because it
has one read path. A new allocation starts in every cycle. Iteration 1 of
allocation n + 1 and iteration 2 of allocation n run in the same cycle and
serve different uplink cycles.

In each iteration:

1. Request. Port p requests uplink j when one of its waiting entries has the
   iteration's request bit j set. In iteration 2, ports and uplinks matched in
   iteration 1 of the same allocation take no part, and neither do the entries
   that iteration 1 chose.
2. Grant. Each uplink grants one requesting port, the first at or after its
   grant pointer in round-robin order.
3. Accept. Each port accepts one granting uplink, the first at or after its
   accept pointer.
4. Entry. The port sends its oldest waiting entry that requests the accepted
   uplink.

An entry that becomes waiting at an edge, by a handshake or a loss, takes
part in iteration 1 in the next cycle and in iteration 2 only from the cycle
after that, so every flit passes iteration 1 of an allocation first. Its
iteration 2 request vector is written as zero at that edge. The chosen entry
becomes sent at the edge that ends the iteration. If
iteration 1 of allocation n + 1 and iteration 2 of allocation n choose the same
entry, the match of allocation n + 1 for that port is dropped, and its port
and uplink are free again in its iteration 2. The round-robin pointers are
registered as one-hot masks, and reset to port 0 and uplink 0. Both iterations
use the same pointers. A grant pointer moves past a port and an accept
pointer past an uplink on every match accepted in iteration 1, whether or not
it is then dropped.

The match register of each uplink holds a valid bit, the port and the entry.
In the next cycle the port read multiplexer selects the entry and the 4-to-8
crossbar drives ``up_valid`` and ``up_flit`` of the uplink, and a flight
register records the port and entry for the win at E4. At E4, with
``up_win[j]`` 1 the entry becomes free, and with ``up_win[j]`` 0 it becomes
waiting again and pinned to middle switch j.

Middle switch
-------------

The middle switch of tile m receives the eight link stages that carry flits
from ingress switch k to it (``mi_valid[k]``, ``mi_flit[k]``) and drives its
eight egress links e (``mo_valid[e]``, ``mo_flit[e]``) to egress switch e. Each
egress link has a credit counter that starts at ``EGRESS_DEPTH``, is decreased
by a win and increased by ``mo_credit[e]``.

Each egress link e arbitrates among the requesters R[k] (link stage k valid
with destination egress e) with a pointer P, a lost flag L[k] for each ingress
switch, and a reserved flag.

.. list-table::
   :header-rows: 1

   * - Rule
     - Action
   * - choice
     - the first requester at or after P in round-robin order, none when the
       reserved flag is set and R[P] is 0
   * - win
     - the chosen requester wins when the credit counter is nonzero, loads the
       ``mo`` register and gets ``mi_win[k]``
   * - lack of credit
     - a chosen requester that finds no credit loses, P moves to it and the
       reserved flag is set, so the next credit is kept for it
   * - losses
     - every other requester loses and sets its lost flag
   * - pointer after a win
     - when the winner is P, or L[P] is 0, P moves to the next ingress switch
       after the winner whose lost flag is set, else to the one after the
       winner, and the winner's lost flag and the reserved flag are cleared.
       When L[P] is 1 and another requester wins, P stays.

A turn that falls to an ingress switch that has lost is thus kept until that
ingress switch wins, while others may use the credits in between, and the
turns go round every ingress switch that has lost. ``mo_avail[e]`` is
registered as (credit counter nonzero and reserved flag clear) after the edge,
and resets to 1. P resets to ingress switch 0, and the lost and reserved flags
reset to 0.

Arbitration and the wait bound
------------------------------

The middle switch's turn belongs to an ingress switch, not to a flit. So that
the turn serves the flit that lost, each ingress switch keeps at most one
holder for each middle switch m and egress e. The first entry that loses at m
with destination e while there is no holder for m and e becomes the holder.
While a holder exists, no other entry of the ingress switch requests m for
egress e, so the flit that arrives at m for egress e on the ingress switch's
turn is the holder. The holder flag is cleared when the holder wins.

Take a hot spot: every cluster sends only to slice s of egress switch e. The
bound counts in cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Bound
   * - credit to an egress link of e
     - slice port s serves each of the eight FIFOs at least once in 8 cycles,
       and the credit reaches the counter 2 cycles after the read, so a
       credit returns within 10 cycles
   * - holder back at its middle switch
     - 4 cycles of the retry loop, plus 3 cycles in which the holder's uplink
       may be granted to the other ports, so 7 cycles
   * - one turn at a middle switch egress link
     - at most 7 + 10 = 17 cycles
   * - the turn back at ingress switch i
     - at most 8 turns, 136 cycles
   * - flits of ingress switch i ahead of a flit for one holder place
     - the 4 x QUEUE_DEPTH entries of ingress switch i, less the flit itself,
       each served at one of 8 middle switches, so at most
       4 x QUEUE_DEPTH holder wins at one middle switch in the worst case

A holder is chosen at each middle switch by the grant pointer over the ports
and by age within a port, so a flit becomes holder within 4 x QUEUE_DEPTH
holder wins at one middle switch, each within 136 cycles. With the six cycles
of the pipeline and up to 8 x EGRESS_DEPTH cycles in the FIFO, a flit waits at
most 544 x QUEUE_DEPTH + 54 cycles, which is below W = 600 x QUEUE_DEPTH
(2,400 cycles at QUEUE_DEPTH 4), the bound that the interface states and the
reference model and the testbench check.

Egress switch
-------------

The egress switch of tile e has one FIFO of ``EGRESS_DEPTH`` entries for each
of its eight input links from the middle switches (``eg_valid[m]``,
``eg_flit[m]``). A valid flit is written at the edge after it was loaded into
the ``mo`` register. Each of the four slice ports q arbitrates round-robin
among the FIFO heads whose destination port (header bits 65:64) is q, with a
pointer that moves past the winner and resets to FIFO 0. The winner is popped and loaded into the
slice output register (``sl_valid``, ``sl_flit``). A pop of FIFO m sets the
registered credit ``eg_credit[m]`` for one cycle, and the middle switch counts
it at the next edge. The credits make a FIFO overflow impossible.

Top level
---------

Links
~~~~~

The top holds the 64 link stages, one 81-bit register on every
ingress-to-middle link, self links included. The link stage of ingress i and
middle m captures ``up_valid[m]`` and ``up_flit[m]`` of tile i and drives
``mi_valid[i]`` and ``mi_flit[i]`` of tile m. ``mi_win[i]`` of tile m returns
unregistered to ``up_win[m]`` of tile i. ``mo_*[e]`` of tile m drives
``eg_*[m]`` of tile e without a register, and ``eg_credit[m]`` of tile e
returns to ``mo_credit[e]`` of tile m. Bit 8m + e of every tile's ``up_avail``
is ``mo_avail[e]`` of tile m. Index k of every ``up_``, ``mi_``, ``mo_`` and
``eg_`` bus is the tile at the other end, so tile t's own links loop back
through the top, and every tile is wired alike.

Core reset
~~~~~~~~~~

``rst_n`` is synchronized to ``clk`` by a two-stage synchronizer and then
pipelined through three stages to every core flop, the last stage inside each
tile and beside the link stages, so every tile and link stage leaves reset in
the same cycle. ``test_mode`` bypasses the synchronizer. All flops have a
synchronous reset or none, because the kit has no scan flop with an
asynchronous reset.

Cluster port gating
~~~~~~~~~~~~~~~~~~~

The top passes ``cl_valid[c]`` to the tile and ``cl_ready[c]`` to the port only
while port c is allowed: the network enable and port enable c of the
configuration in force in the core are 1, the core has loaded two
configuration words since its reset, and the synchronized core reset is not
asserted.

Register block and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block runs on ``pclk`` behind a two-stage reset synchronizer of
``presetn``. The configuration word (33 bits) crosses into the core, and a
status word crosses back, in one free-running four-phase handshake:

1. The APB side copies ``CTRL`` and ``PORT_EN`` into its send register and
   raises the request.
2. The core side sees the request through a two-stage synchronizer, loads the
   status word (counters, idle and the echo of the configuration that was in
   force before this edge) into its send register, loads the configuration
   word into the configuration in force, and raises the acknowledge. The echo
   is taken before the load, because a flit accepted under the old word can
   still be in flight when the new word arrives.
3. The APB side sees the acknowledge, loads the status copy and the word of
   its send register beside it, and lowers the request.
4. The core side sees the request low and lowers the acknowledge. The APB side
   sees the acknowledge low and starts the next round.

The data of each direction is held stable from the edge that raises the
request or acknowledge until the other side has loaded it. A reset of either
side returns its half of the handshake to phase 1, which the other side
follows from any phase. The APB side reads the synchronized acknowledge only
from the third ``pclk`` edge after it changed the request. A core reset
between two rounds can otherwise show the APB side an acknowledge of 1, 0
and 1 again, and three transitions then circulate in short rounds until the
next APB reset. The rule relies on the core answering within one ``pclk``
cycle, which holds at any ``core_clk`` of 3 ns or less. A round takes
exactly six ``pclk`` cycles (60 ns).

The first word that the core loads after its reset may have been copied
before the reset ended, when a round was pending through it. The core
therefore releases the cluster ports at its second load after the reset, whose
word was copied after it.

``STATUS.IDLE`` is the copied idle bit while the echo, the word of the
captured round and the word in the send register all equal ``CTRL`` and
``PORT_EN``. The echo alone is not enough, because a word that opened ports may have
been sent after the echo was taken and then written over, and the registers
would then equal the echo while flits accepted under that word are still in
the network.

Counters
~~~~~~~~

In the core clock domain the top counts delivered flits (``sl_valid``),
middle-switch losses (a valid link stage without a win) and accepted flits.
The per-cycle bits are registered and added in a pipeline. The in-flight count
is accepted less delivered flits, and idle is an in-flight count of zero.
The status word carries ``DELIVERED``, ``LOSSES``, idle and the echo.

Clock gating and scan
---------------------

Wide data registers that load on an enable (queue entries, FIFO entries, the
``mo`` registers, the slice output registers and the link stages) are clocked
through the kit's integrated clock gate behind the wrapper
``clos_clock_gate``, whose test enable is ``scan_en`` in both modes. The
synchronizers are behind the wrapper ``clos_sync``. Every flop is a scan flop
after synthesis.
