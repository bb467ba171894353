Reference model and Murphi runs
===============================

The cycle model of the whole network (``model/clos_model.cpp``) and the two
Murphi models (``model/murphi/protocol.m`` and ``model/murphi/matcher.m``) were
run with ``make -C model model``, which writes every log and a summary to
``build/model/``. The cycle model was built with g++ 12.4 (``-std=c++17 -O2``),
and the Murphi models with Rumur 2025.02.02 from the Debian package rumur, whose C
output was compiled with ``gcc -O2 -mcx16`` and run on 4 threads. The whole
target took 4 minutes 39 seconds, and every check passed.

Reference model figures
-----------------------

Each run measures 100,000 cycles after 2,000 cycles of warm-up, then stops the
clusters and drains the network, and checks that every accepted flit was
delivered exactly once at its own slice. Losses are counted per flit that won
at a middle switch. A collision is a loss to another requester that won in the
same cycle. A credit loss is a loss in a cycle where no requester could win for
lack of credit, and a reserved loss is one where a credit was kept for the
turn of another ingress switch.

.. list-table::
   :header-rows: 1

   * - Figure
     - QUEUE_DEPTH 4
     - QUEUE_DEPTH 5
     - QUEUE_DEPTH 6
   * - uniform accepted flits per port per cycle
     - 0.7044
     - 0.7537
     - 0.7625
   * - collisions per flit
     - 0.1125
     - 0.1874
     - 0.1845
   * - credit losses per flit
     - 0.0156
     - 0.0599
     - 0.0733
   * - reserved losses per flit
     - 0.0044
     - 0.0261
     - 0.0354
   * - mean entry hold (cycles)
     - 5.678
     - 6.634
     - 7.869
   * - uniform mean and worst latency (cycles)
     - 9.16, 57
     - 11.59, 90
     - 13.16, 99
   * - idle latency (cycles)
     - 6
     - 6
     - 6
   * - virus accepted flits per port per cycle
     - 0.8000
     - 1.0000
     - 1.0000
   * - virus flits meeting at a middle switch egress link
     - 0
     - 0
     - 0
   * - hot spot worst wait, saturated (cycles)
     - 205
     - 245
     - 285
   * - hot spot worst wait, swept (cycles)
     - 453
     - 415
     - 466
   * - W = 600 x QUEUE_DEPTH
     - 2,400
     - 3,000
     - 3,600

Five seeds at QUEUE_DEPTH 4 gave 0.7043 to 0.7044. The starve case held the
lost requester to a worst wait of 8 cycles (bound 12) in all 128 combinations of
arrival phase and initial pointer. With a plain round-robin pointer that only
moves past the winner, the same requester starved in 24 of the 128 cases, each
time when ingress switch 0 arrived in the same cycle as it and ingress switch 7
in another.

The runs in the table come from these command lines (``clos_model`` is
``build/model/clos_model``):

.. code-block:: sh

   clos_model --pattern uniform --queue-depth 4 --cycles 100000 --seed 1
   clos_model --pattern idle --queue-depth 4 --cycles 20000
   clos_model --pattern virus --queue-depth 4 --cycles 100000
   clos_model --pattern hotspot --queue-depth 4 --cycles 100000 --slice 0
   clos_model --pattern hotspot --queue-depth 4 --cycles 200000 --slice 13 --rate 0.035 --seed 2
   clos_model --pattern starve --cycles 20000

The other depths use ``--queue-depth 5`` and ``6``. The saturated hot spot is
periodic and never makes two flits meet, so its worst wait was searched with an
offered load near the slice rate (``--rate`` 1.0, 0.04, 0.035, 0.033, 0.032,
0.031 and 0.03, seeds 1 to 4, slices 0, 13 and 31, 100,000 cycles). The worst
cases were rate 0.04 seed 4 slice 13 at depth 4 (389 cycles in that sweep,
453 in the 200,000-cycle run above), rate 0.033 seed 3 slice 0 at depth 5, and
rate 0.035 seed 2 slice 0 at depth 6. Every run of the sweep stayed below W.

Uniform throughput at QUEUE_DEPTH 4
-----------------------------------

The goal of 0.70 is met with 0.6% to spare. At depth 4 the accepted rate is
QUEUE_DEPTH divided by the mean entry hold, 4 / 5.678. The hold is the minimum
of 5 cycles, 0.53 cycles of retries (0.1325 losses per flit at 4 cycles each),
and 0.15 cycles in which a waiting entry is not matched. Collisions cost most.
A flit that leaves on its preferred middle switch loses in 10.4% of its tries,
and one that leaves on another middle switch through iteration 2 loses in 14.3%.
31% of flits take the second kind of route, mostly because another port of the
same ingress switch holds the preferred uplink, or because the same-entry rule
drops the iteration 1 match (0.36 drops per allocation) and iteration 2 then
sends the entry elsewhere. Credit and reserved losses are small at depth 4 and
grow with depth, because more entries put more flits in flight.

Because the margin is small, the one matcher rule that the fixed architecture
leaves open, the same-entry conflict, was varied in the model. The architecture
(pipeline edges, two iterations, the entry held until E4, EGRESS_DEPTH 6 and
the retry rule) was kept in every attempt.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Option
     - Depth 4
     - Depth 5
     - Depth 6
     - Collisions per flit at depth 4
   * - specification, newer allocation gives way
     - ``--conflict drop-new``
     - 0.7044
     - 0.7537
     - 0.7625
     - 0.1125
   * - older allocation gives way
     - ``--conflict drop-second``
     - 0.7102
     - 0.7543
     - 0.7623
     - 0.0592
   * - newer allocation takes the next oldest entry
     - ``--conflict substitute``
     - 0.7072
     - 0.7563
     - 0.7645
     - 0.1081
   * - iteration 1 takes no entry that iteration 2 of the same cycle may take
     - ``--conflict partition``
     - 0.7148
     - 0.7592
     - 0.7639
     - 0.0927

The partition rule gains 0.010 at depth 4 and removes the conflict altogether,
because a port that takes part in iteration 2 of allocation n offers iteration 1
of allocation n + 1 only the entries that became waiting at the last edge. Its
masks come from registers (the iteration 1 register and a flag on each entry
that became waiting at the last edge), so the two iterations stay independent
within the cycle. It is a candidate if the RTL falls
short of the model, and is not in the specification.

Two more runs bound the effect of rules outside the matcher. A plain round-robin
middle switch (``--plain-round-robin``) accepts 0.7063 but waits up to 1,460
cycles in the saturated hot spot on slice 31. The literal reading of the matcher
text, in which iteration 2 may also take an entry written at the edge that ended
iteration 1 of its allocation (``--early-second``), accepts 0.7160 with 1.89
drops per allocation, but delivers an idle flit in 5 cycles instead of 6.

Iteration 2 and the idle latency
--------------------------------

The first build of the model let iteration 2 take any waiting entry, as the
matcher text reads, and the idle run failed its latency check at 5 cycles. A
flit accepted at edge n is waiting with both request vectors registered, so at
edge n + 1 iteration 2 of the allocation whose iteration 1 ran at edge n takes
it, and iteration 1 of the next allocation takes it too and is dropped. The
match register is loaded at n + 1, the link stage at n + 2, the win comes at
n + 3 and the slice register is loaded at n + 5. That contradicts the pipeline
table, the idle latency of 6 cycles in Gjovik-XBAR interface (section Throughput
and rates) and its minimum hold of five cycles. The model now takes an entry into
iteration 2 only when it was waiting in iteration 1 of the same allocation, which
gives the 6 cycles. The matcher section of the specification should say so.

Murphi models
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time
     - Result
   * - ``protocol``
     - 2 ingress, 2 middle, 2 egress switches, one entry each, 3 flit ids,
       one credit per egress link
     - 1,872,896
     - 69 s
     - no error, drains from every state
   * - ``matcher``
     - 2 ports (2 and 1 entries), 2 uplinks, 2 egress switches, core reset
     - 516,350
     - 20 s
     - no error
   * - ``matcher_noreset``
     - as above, without core reset
     - 516,350
     - 51 s
     - no error, drains from every state
   * - ``matcher_one_egress``
     - 2 ports of 2 entries, 2 uplinks, 1 egress switch, core reset
     - 691,346
     - 26 s
     - no error
   * - ``matcher_one_egress_noreset``
     - as above, without core reset
     - 691,346
     - 79 s
     - no error, drains from every state

Two entries on both ports with two egress switches passed 14 million states in
10 minutes without finishing, so it is split into the two matcher configurations.
The first protocol build, with the win returned as a separate message, passed 23
million states in 10 minutes. Taking the win at the arbitration, as E4 does,
brought it within the limit.

To show that the models can fail, faults were seeded into copies of them, and
each was found:

.. list-table::
   :header-rows: 1

   * - Seeded fault
     - Found by
   * - same-entry conflict not resolved
     - assertion "entry chosen twice", 160 states
   * - all-zero availability requests nothing
     - invariant "an entry waits with an empty request only behind a holder",
       80 states
   * - every loser becomes a holder
     - invariant "a holder is pinned and alone", 1,354 states
   * - a pinned entry that is not the holder never requests again
     - liveness "the queue can drain"
   * - every requester at a middle switch is told it won
     - invariant "every live flit has exactly one owner and its own data"
   * - two credits for a one-entry FIFO, conservation invariant removed
     - error "mo register written while full", 174 states

Removing the holder's block on other entries' requests was not found, because
it changes fairness and no safety property.

The protocol model found one counterexample during its construction. With the
win returned as a message, a winning flit could be delivered at its slice
before its entry was freed, and the data invariant then compared the stale copy
in the entry with a dead flit. That was a fault of the invariant, not of the
rules, and it no longer arises since the win is taken at the arbitration.

Unchecked
---------

The wait bound and the fairness of the matcher are checked only by the cycle
model. Both Murphi models show that the network can drain from every state, not
that every flit is eventually served under fair scheduling. The cycle model has
no core reset. Its hot-spot figures come from a sweep of load, seed and slice,
so they are the worst found and not the worst possible.
