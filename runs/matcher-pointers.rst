Matcher pointers on dropped matches
===================================

The runs below compare the cycle model of commit 594ad11, with only the new
``fixed`` pattern added, against the model with the mended pointer rule. Both
were built with g++ 12.4 (``-std=c++17 -O2``), and the Murphi models with Rumur
2025.02.02 on 4 threads. ``make -C model model`` passed on commit 594ad11 in
5 minutes 23 seconds, and with the change, ``fixed`` runs included, in 3 minutes
42 seconds.

Cause
-----

The grant and accept pointers of the matcher moved only on an iteration 1
match that was kept. When iteration 2 of allocation n and iteration 1 of
allocation n + 1 choose the same oldest entry of a port in every cycle, the
iteration 1 match of that port is dropped in every cycle and no pointer moves.
The grant order then stands still, and a port behind the frozen pointers is not
served until the traffic stops.

In the ``fixed`` run, clusters 12 and 13 send to slice 23 and cluster 14 to
slice 18, and every other cluster is idle. Port 2 of ingress switch 3
(cluster 14) requests uplink 7 in iteration 1 and every uplink in iteration 2,
and both iterations take its oldest entry. At QUEUE_DEPTH 5 and 6 its iteration
1 match was dropped in all 100,000 measured cycles. At QUEUE_DEPTH 6 the grant
pointer of uplink 7 stayed at port 2 and the accept pointer of port 2 at
uplink 0, so uplink 7 granted port 2 in both iterations of every cycle. Two
entries of port 0 (cluster 12) had lost at middle switch 7 during the warm-up
and were pinned to it, so they left only in the drain, the older after 101,987
cycles. The other entries of port 0 kept moving, which is why cluster 12
still made 42,972 handshakes. The bench run that showed the fault held
cluster 13 behind uplink 0 by the same mechanism. No flit was lost in any run.

Fix
---

A grant pointer now moves past a port and an accept pointer past an uplink on
every match accepted in iteration 1, whether or not it is then dropped. A
dropped match is still dropped, and its port and uplink are free in its
iteration 2, as before. The cycle model moves the pointers right after
iteration 1, ahead of the conflict rule, so every ``--conflict`` variant follows
the accepted match. The Murphi matcher model takes the same rule. The RTL
matcher already had it.

The ``fixed`` pattern (``--pattern fixed --map 12:23,13:23,14:18``) reports the
handshakes and the worst wait from handshake to delivery of each mapped
cluster, the drain included, and fails when a flit waits more than
W = 600 x QUEUE_DEPTH or is never delivered. It runs at QUEUE_DEPTH 4, 5 and 6
in the reference set. On the old rule, ``make -C model reference`` stops at
``fixed6``:

.. code-block:: text

   cluster 12 slice 23 handshakes 42972 worst_wait 101987
   cluster 13 slice 23 handshakes 57027 worst_wait 76
   cluster 14 slice 18 handshakes 100000 worst_wait 7
   worst_wait 101987
   wait_bound 3600
   check fixed_wait fail
   make: *** [Makefile:59: .../reference_fixed6.log] Error 1

With the mended rule:

.. code-block:: text

   cluster 12 slice 23 handshakes 50188 worst_wait 87
   cluster 13 slice 23 handshakes 49811 worst_wait 85
   cluster 14 slice 18 handshakes 100000 worst_wait 6
   worst_wait 87
   wait_bound 3600
   check fixed_wait pass

Figures
-------

Both columns come from the summary of ``make -C model model``, except the
``fixed`` rows of the old rule and the second seed of the hot spot near the
slice rate, which come from the same command lines run on each model.
The hot spot near the slice rate was moved from seed 2 to seed 3, because seed 3
now gives the longest wait of the sweep below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old rule
     - Mended rule
   * - uniform accepted flits per port per cycle, depths 4, 5, 6
     - 0.7044, 0.7537, 0.7625
     - 0.7059, 0.7553, 0.7639
   * - collisions per flit, depths 4, 5, 6
     - 0.1125, 0.1874, 0.1845
     - 0.1121, 0.1895, 0.1849
   * - credit losses per flit, depths 4, 5, 6
     - 0.0156, 0.0599, 0.0733
     - 0.0160, 0.0625, 0.0763
   * - reserved losses per flit, depths 4, 5, 6
     - 0.0044, 0.0261, 0.0354
     - 0.0045, 0.0270, 0.0364
   * - uniform worst latency (cycles), depths 4, 5, 6
     - 57, 90, 99
     - 53, 119, 105
   * - mean entry hold and drops per allocation, depth 4
     - 5.678, 0.3628
     - 5.666, 0.3877
   * - idle latency (cycles)
     - 6
     - 6
   * - virus accepted flits per port per cycle, depths 4, 5, 6
     - 0.8000, 1.0000, 1.0000
     - 0.8000, 1.0000, 1.0000
   * - virus meetings
     - 0
     - 0
   * - hot spot worst wait, saturated (cycles), depths 4, 5, 6
     - 205, 245, 285
     - 204, 244, 284
   * - hot spot near the slice rate, depth 4, slice 13, rate 0.035, 200,000 cycles
     - 453 (seed 2), 373 (seed 3)
     - 445 (seed 2), 471 (seed 3)
   * - ``fixed`` worst wait (cycles), depths 4, 5, 6
     - 78, 86, 101,987 (fail)
     - 78, 84, 87
   * - W (cycles), depths 4, 5, 6
     - 2,400, 3,000, 3,600
     - 2,400, 3,000, 3,600
   * - starve worst wait, plain round-robin starved cases
     - 8, 24 of 128
     - 8, 24 of 128
   * - ``protocol`` states
     - 1,872,896, no error
     - 1,872,896, no error
   * - ``matcher`` and ``matcher_noreset`` states
     - 516,350, no error
     - 337,902, no error
   * - ``matcher_one_egress`` and ``matcher_one_egress_noreset`` states
     - 691,346, no error
     - 428,214, no error

Uniform throughput at QUEUE_DEPTH 4 rose by 0.0015 and keeps the goal of 0.70.
The ``noreset`` runs still prove that the queue can drain from every state. The
protocol model does not contain the matcher and is unchanged.

The conflict variants at QUEUE_DEPTH 4 and 6 (uniform, seed 1) moved as
follows. ``drop-second`` and ``partition`` never drop an iteration 1 match, so
they are unchanged.

.. list-table::
   :header-rows: 1

   * - ``--conflict``
     - Old rule, depth 4 and 6
     - Mended rule, depth 4 and 6
   * - ``drop-new``
     - 0.7044, 0.7625
     - 0.7059, 0.7639
   * - ``drop-second``
     - 0.7102, 0.7623
     - 0.7102, 0.7623
   * - ``substitute``
     - 0.7072, 0.7645
     - 0.7080, 0.7653
   * - ``partition``
     - 0.7148, 0.7639
     - 0.7148, 0.7639

Two sweeps were run on both models. The first sent clusters 12 and 13 to
slice a and cluster 14 to slice b, for every a and b, at each depth for 20,000
cycles. The second repeated the hot-spot sweep of Reference model and Murphi
runs (rates 1.0, 0.04, 0.035, 0.033, 0.032, 0.031 and 0.03, seeds 1 to 4,
slices 0, 13 and 31, 100,000 cycles).

.. list-table::
   :header-rows: 1

   * - Sweep
     - Old rule, depths 4, 5, 6
     - Mended rule, depths 4, 5, 6
   * - slice pairs above W, of 1,024
     - 0, 576, 496
     - 0, 0, 0
   * - worst wait of the slice pairs (cycles)
     - 96, 21,988, 21,997
     - 100, 118, 132
   * - hot spot worst wait found (cycles)
     - 389, 415, 466
     - 471, 505, 524

The hot-spot waits grew by up to 90 cycles and stay below a fifth of W and
below the specification's bound of 544 x QUEUE_DEPTH + 54.

Reference traces and bench
--------------------------

``make -C model trace`` rewrote the three traces from the mended model. Against
commit 594ad11 the uniform trace changed in 11,518 lines added and 11,431
removed (11,669 flits and 1,468 losses, from 11,582 and 1,536), the hot spot on
slice 5 in 288 and 289 (1,277 losses, from 1,432) and the one on slice 21 in
285 and 285 (1,312 losses, from 1,353). The files are byte for byte those of
commit 10a4a12. The bench's ``reference`` run then passed on the mended RTL in
Verilator and in the four-state simulator (``make sim``):

.. code-block:: text

   uniform traffic from power-up: 11669 flits, 0 handshakes or deliveries differ from the cycle model
   hot spot on slice 5 after a core reset: 324 flits, 0 handshakes or deliveries differ from the cycle model
   hot spot on slice 21 after a core reset: 325 flits, 0 handshakes or deliveries differ from the cycle model
   uniform traffic after a core reset: 11669 flits, 0 handshakes or deliveries differ from the cycle model
   BENCH PASS

Unchecked
---------

Only the ``reference`` run of the bench was made, at QUEUE_DEPTH 4. The bench
was not run on the old RTL with the failing traffic, so the cluster 13 case is
not reproduced here. The Murphi models have no fairness property and cannot
show the frozen pointers, and only their state counts changed. The sweeps cover
one shape of traffic in one ingress switch and a fixed set of hot-spot loads,
so their figures are the worst found and not the worst possible. The derivation
of the wait bound in the specification was not revisited.
