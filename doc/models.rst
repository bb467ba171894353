Gjovik-XBAR models
==================

The dispatch rules are checked by three models before the matcher's RTL is
trusted. A cycle model of the whole network measures throughput, losses,
latency and waits, and two Murphi models check the message protocol and the
ingress matcher exhaustively at small sizes. ``make -C model model`` builds and
runs all of them, writes the logs and a summary to ``build/model/``, and fails
if any check fails. It needs g++, gcc and Rumur (Debian package rumur), and takes
about four minutes.

Cycle model
-----------

The cycle model (``model/clos_model.cpp``) holds every register of the network
at QUEUE_DEPTH entries per port and EGRESS_DEPTH 6, and updates all of them at
each rising edge of ``clk`` as the dispatch pipeline describes, from the
handshake at E0 to the slice output register at E6. A new allocation starts in
every cycle, the same-entry conflict drops the match of the newer allocation,
the grant and accept pointers move past every match accepted in iteration 1,
dropped or not, and the middle switches keep their pointer, lost flags, reserved
flag and credit counter. Each cluster holds its flit until the handshake, as the
interface requires.

Every run drains the network at the end and checks that every accepted flit
was delivered exactly once at the slice that its header names, that no credit
counter left the range 0 to EGRESS_DEPTH, that no egress FIFO overflowed, and
that each ingress switch had at most one holder for each middle switch and
egress switch.

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``--queue-depth``
     - 4
     - QUEUE_DEPTH
   * - ``--pattern``
     - ``uniform``
     - traffic, see below
   * - ``--cycles``
     - 100000
     - measured cycles, after ``--warmup`` cycles (2000)
   * - ``--seed``
     - 1
     - seed of the random destinations and arrivals
   * - ``--rate``
     - 1.0
     - probability that an idle cluster presents a new flit in a cycle
   * - ``--slice``
     - 0
     - slice of the hot spot
   * - ``--map``
     - none
     - cluster and slice pairs of the ``fixed`` pattern (``12:23,13:23,14:18``)
   * - ``--conflict``
     - ``drop-new``
     - rule for the same-entry conflict, for experiments
   * - ``--plain-round-robin``, ``--early-second``
     - off
     - middle switch without lost and reserved flags, and iteration 2 open to
       entries written at the edge that ended iteration 1, for comparison

.. list-table::
   :header-rows: 1

   * - Pattern
     - Traffic
     - Check
   * - ``uniform``
     - every cluster presents a flit in every cycle, to a random slice
     - at least 0.70 accepted flits per port per cycle at QUEUE_DEPTH 4 or more
   * - ``idle``
     - one flit at a time, from each cluster in turn
     - latency of exactly 6 cycles
   * - ``virus``
     - the n-th flit of cluster 4i + p goes to slice 4((i + p + n) mod 8) + p
     - no two flits meet at a middle switch egress link
   * - ``hotspot``
     - every cluster sends only to one common slice
     - no flit waits more than W = 600 x QUEUE_DEPTH cycles
   * - ``fixed``
     - each cluster named in ``--map`` presents a flit in every cycle to its own
       slice, and the other clusters are idle
     - every flit is delivered, and none waits more than W from its handshake,
       the drain included. The handshakes and the worst wait of each cluster
       are reported.
   * - ``starve``
     - one egress link with unlimited credit, a flit of ingress switch 2 that
       loses to ingress switch 0, and competitors of ingress switches 0 and 7
       arriving every four cycles, over all phases and initial pointers
     - the flit of ingress switch 2 wins within three arrivals (12 cycles)

The figures at the three depths are:

.. list-table::
   :header-rows: 1

   * - Figure
     - QUEUE_DEPTH 4
     - QUEUE_DEPTH 5
     - QUEUE_DEPTH 6
   * - uniform accepted flits per port per cycle
     - 0.706
     - 0.755
     - 0.764
   * - collisions per flit
     - 0.112
     - 0.190
     - 0.185
   * - credit and reserved losses per flit
     - 0.020
     - 0.089
     - 0.113
   * - idle latency (cycles)
     - 6
     - 6
     - 6
   * - virus accepted flits per port per cycle
     - 0.80
     - 1.00
     - 1.00
   * - hot spot worst wait found (cycles)
     - 471
     - 505
     - 524
   * - fixed traffic worst wait (cycles)
     - 78
     - 84
     - 87
   * - W (cycles)
     - 2,400
     - 3,000
     - 3,600

At QUEUE_DEPTH 4 the goal of 0.70 is met with 0.8% to spare. An entry is held
5.67 cycles on average, of which 0.53 cycles are retries after losses and 0.14
cycles are waits for a match. The virus flits all leave on their preferred
middle switches and never meet, so the virus runs at the cap of QUEUE_DEPTH / 5
at depth 4, and at one flit per cycle at depths 5 and 6. The worst hot-spot
waits are at most a fifth of W and below the bound of 544 x QUEUE_DEPTH + 54
cycles that the specification derives. In the starve case the flit of ingress
switch 2 waits at most 8 cycles, while a pointer that only moves past the winner
starves it in 24 of 128 cases. The fixed run sends clusters 12 and 13 to slice 23
and cluster 14 to slice 18. Ingress switch 3 then drops the iteration 1 match of
port 2 in about two cycles of three at QUEUE_DEPTH 5 and 6. Pointers that moved
only on kept matches would stand still under these drops and, at QUEUE_DEPTH 6,
hold two flits of cluster 12 until the drain. The runs and the experiments
behind these figures are recorded in Reference model and Murphi runs and in
Matcher pointers.

Readings fixed by the models
----------------------------

Where the rules above leave a choice, the models take the readings below, and
the RTL must take the same ones for the figures to hold.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reading
   * - iteration 2
     - an entry takes part in iteration 2 of an allocation only if it was
       waiting in iteration 1 of the same allocation, so a flit written at E0
       and an entry that lost at E4 are first matched in iteration 1. Without
       this an idle flit arrives in 5 cycles and an entry can be held 4.
   * - request vectors
     - computed at each edge from ``up_avail`` before the edge and the pin and
       holder flags after it, so an entry that loses at E4 requests its middle
       switch in iteration 1 at E5
   * - pointer after a win
     - the search for the next lost flag uses the flags after the losses of
       the same edge, with the winner's flag cleared
   * - lack of credit
     - the chosen requester that finds no credit does not set its own lost
       flag, because the pointer and the reserved flag already keep its turn
   * - credit return
     - a pop at edge t sets ``eg_credit`` after t, the counter counts it at
       t + 1, and arbitration can use it at t + 2. ``mo_avail`` after t + 1
       already shows it.
   * - availability
     - ``mo_avail[e]`` is one bit for all ingress switches, so the ingress
       switch that holds the reserved turn also sees 0. Its entry is pinned
       and requests the middle switch regardless.

Murphi models
-------------

The protocol model (``model/murphi/protocol.m``) has two ingress, two middle
and two egress switches with one port each, one queue entry per ingress switch,
three flit ids and one credit per egress link. Its rules fire in any order: a
handshake, a send of a waiting entry to any middle switch that the pin and
holder rules allow, the arbitration of an egress link over the requesters present
(which also takes the win or loss into the ingress entry, as at E4), the write
of a ``mo`` register into its link FIFO, a pop at the slice port, and the count
of a returned credit. A receiving rule accepts whatever message is present, and
raises an error when its state does not expect it (a win for an entry that is
not sent, a ``mo`` register written while full, a FIFO overflow, a credit beyond
EGRESS_DEPTH, or a flit delivered twice or at the wrong slice). The invariants
require that every live flit has exactly one owner that holds it unchanged, that
every sent entry is named by exactly one link stage, that credits are conserved
on every egress link, and that each holder is alone. Order is free, so delivery
is checked exactly once per flit. Deadlock is checked by Rumur, and a liveness
property requires that the network can drain from every reachable state.

The matcher model (``model/murphi/matcher.m``) is one ingress switch cycle by
cycle, with two ports, two uplinks and two egress switches. It holds the entry
states, the ages, the pin and holder flags, the grant and accept pointers, the
iteration 1 register, the match register and the flight register. In every
cycle the handshakes, the availability (all-zero included), the win or loss of
each flit in flight and a core reset are free inputs. Assertions fail if an
entry is chosen twice or an uplink is matched twice. The invariants require that
each sent entry is in exactly one allocation register, that the count of
accepted less won flits equals the occupied entries, that each holder is alone,
and that an entry waits with an empty request only while another entry is the
holder for its egress switch. Without the core reset, a liveness property
requires that the queue can drain from every reachable state.

.. list-table::
   :header-rows: 1

   * - Run
     - Sizes
     - States
     - Time
   * - ``protocol``
     - as above
     - 1,872,896
     - 77 s
   * - ``matcher``, ``matcher_noreset``
     - port 0 with 2 entries, port 1 with 1 entry, 2 egress switches
     - 337,902
     - 14 s, 39 s
   * - ``matcher_one_egress``, ``matcher_one_egress_noreset``
     - both ports with 2 entries, 1 egress switch
     - 428,214
     - 18 s, 51 s

Neither model has found a fault in the rules. Seeded faults (an unresolved
same-entry conflict, an empty request for all-zero availability, a second
holder, a pinned entry that never requests again, a win told to every requester
and a credit more than the FIFO holds) were each found.

The Murphi models leave out the following, which the cycle model or the
testbench must cover:

* the wait bound and every other fairness property, because liveness in Rumur
  only shows that a good continuation exists from every state
* QUEUE_DEPTH 4, the four ports and eight uplinks of an ingress switch, more
  than one credit per egress link, and two entries on both ports together with
  two egress switches (which exceeds 14 million states)
* in the protocol model, more than one entry per ingress switch, and so the
  holder rule between entries, the matcher's choice (a waiting entry may be sent
  to any middle switch that the pin and holder rules allow) and the core reset
* in the matcher model, the middle switch and the link stage, whose wins and
  availability are free inputs
* the data word beyond one value per source ingress switch, because flits are
  copied whole and their ids are checked at every place

Reference traces
----------------

For a saturated stimulus that the testbench replays exactly, the cycle model
writes every handshake and delivery cycle, with the source cluster, the
sequence number and the slice, and the total of middle-switch losses
(``make -C model trace``). The traces stand in tests/cases/ with the command
that wrote them, and the testbench's run ``reference`` compares the RTL with
them cycle by cycle: uniform traffic from power-up, and after a core reset hot
spots on slices 5 and 21 and uniform traffic again. The RTL and the model
agree on every cycle of these traces.
