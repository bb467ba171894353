Top: closing the sign-off misses of the first full pass
========================================================

The first full pass (record signoff-clean, 8171962) left the top failing
setup at the link stages' gate enables, hold in mode shift at ``presetn``, the
slew limit at 75 link pins, and flat timing on a cross-top loop, with 36 tracks
of global-route overflow. This record gives each cause, the fix, and the
figures of the runs that followed, each from floorplan or clock tree to GDS
on the views of the routed tile of 42b9aeb (chains stitched after the tree,
before the fix of c7e12bb). The figures of the final build are those of record
signoff-closure.

Gate enables of the link stages
-------------------------------

Each link stage has one clock gate for its 80 flit registers, which stand
along about 115 um of the tile edge that they face. The tree builder put two
levels of buffers under each gate and clocked the gate 107 to 143 ps ahead of
its registers (median 124.5 ps, 64 gates, global route of 8171962). The enable,
which comes from a far tile over three repeaters, lost that much of its cycle.

``flow/clos_top/clock_gates.tcl`` splits each gate before the tree into four
gates of 20 registers, each placed amid its registers (ICGx3). The tree builder
still put a buffer under each, and the gates stood 62 to 73 ps ahead.
``flow/clos_top/gate_trees.tcl`` then removes those buffers, so that each gate
drives its registers, and delays a gate's clock pin by a buffer where its
registers fall more than 10 ps before the mean of the top's other registers.

.. list-table:: Gate clock pin to the mean of its registers, slow corner, global route
   :header-rows: 1

   * - Layout
     - Gates
     - Least
     - Median
     - Most
   * - 8171962, one gate a stage
     - 64
     - 107.1
     - 124.5
     - 143.2
   * - four gates a stage, tree builder's buffers
     - 256
     - 61.7
     - 68.4
     - 73.4
   * - four gates a stage, no buffers below
     - 256
     - 51.1
     - 58.7
     - 64.1

What is left is the gate's own delay at the slow corner with 20 loads. The
gate-enable class had -33.9 ps in sign-off at 8171962 and has no failing end
since.

Clock balance on the routed wires
---------------------------------

The trunk, the drops and the top's tree are balanced at the clock tree stage
on the placement's estimate. Two faults showed after routing. A delay buffer
that the balance put ahead of the whole top tree was a BUFx4 placed at one of
its far loads: it added 127 ps in one step, and every tile then took five
buffers ahead of its drop to catch up (setup -170 ps after the tree). The wait
buffers are now drop cells placed at the clock root. On the extracted wires
the tiles' clock pins stood up to 47 ps apart (flat timing of the layout of
41f68a5), so the ECO now measures them on sign-off's extraction and puts
buffers ahead of each early tile's drop, aimed at the later of the latest tile
and the top's mean less the tile view's insertion.

Flow against sign-off
---------------------

The flow's own extraction read the long link segments 25 to 40 ps faster than
sign-off's (record flow-correlation). The ECO, ``make timing-top`` and the
tile's views now read OpenROAD's extraction, equal to sign-off's. The flow's
worst setup after the ECO then matches sign-off's within 1 ps.

Hold of the resets in mode shift
--------------------------------

Mode shift bypasses the reset synchronizers and times ``presetn`` and
``rst_n`` as inputs on their clocks, where mode func waives their hold. The
flow's constraints (``constraints/clos_top.flow.sdc``) are built on mode func
and waived it too. They now take the waiver back for those two paths and give
the ports their minimum delay, so the repair pads them. Sign-off hold in mode
shift went from -9.8 ps (SS) to a pass, and flat timing's shift hold from
-16.9 ps to +17.4 ps (SS) and +6.1 ps (FF).

Slew at the link pins
---------------------

The global route's repair aims at 75% of the 320 ps limit, since segments that
met the limit there passed it by up to 40% after routing. The ECO repairs each
pin over the limit on sign-off's extraction, by a stronger driver or a buffer
halfway, and reroutes in up to four rounds, since a rerouted segment can
detour anew. Clock nets are left to the tree builder.

.. list-table:: Pins over the slew limit, sign-off, func SS
   :header-rows: 1

   * - Layout
     - Pins
     - Worst
   * - 8171962
     - 75
     - 0.456 ns (``gen_tile[1].u_tile/eg_flit[265]``)
   * - ECO on sign-off's extraction, one round
     - 2
     - 0.348 ns
   * - ECO in rounds
     - 0
     - -

Global-route overflow
---------------------

The last tracks of overflow sit in single gcells, one or two tracks over,
where the wires of the middle tiles' notch pins turn along the spine over the
notch wall's corner, and in the M5 strap column beside the die's centre line.
Detailed routing cleared them in every run (0 violations). Three attempts at
the global route did not reach zero:

.. list-table:: Global-route overflow (tracks)
   :header-rows: 1

   * - Attempt
     - Overflow
   * - Reserve 15%, 30 rounds of rip-up (8171962 and later runs)
     - 19 to 36
   * - 100 rounds of rip-up instead of 30
     - 31 (unchanged)
   * - Reserve cut only in the strap and wall columns (region adjustments)
     - 171,213 (the router takes a region's adjustment so that the
       capacity of the whole strip fell; abandoned)
   * - Reserve 10% over the die
     - 20 (2 on the same placement in a trial)
   * - Reserve 10% and no cells in the rows over each wall corner
     - 9, moved beside the keep-out

The flow keeps the 10% reserve without the keep-out. ``make signoff`` still
routes past the overflow (TOP_ALLOW_OVERFLOW), and signoff/pending lists it.
