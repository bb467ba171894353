Gjovik-XBAR design review
=========================

The plan was reviewed against the requirements by reviewers who had no part in
it, each working concrete cases through it. The table keeps each finding that
held, its severity, the fix and the test or run that covers it. A second review
of the plan added R1 to R4. C1 to C9 are faults of the layout flow that the
full sign-off runs of both levels found, and C10 one of area and power that
the hold cells of release 1.1 showed. P1 to P3 are faults of the RTL that
cases at the ports of release 1.2 found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Request bits registered only at the handshake. The first flit after a
       core reset, or a flit accepted while every middle switch is out of
       credit for its egress link, gets an empty request vector and is never
       sent.
     - high
     - Request bits are recomputed at every edge, ``mo_avail`` resets to 1,
       and an entry with all-zero availability requests its preferred middle
       switch.
     - Testbench runs hotspot and core_reset (a handshake in the first cycle
       after the reset), and the matcher's Murphi model with all-zero
       availability.
   * - F2
     - With three-entry egress FIFOs a credit is held about 6.25 cycles under
       uniform load, 18% of tries lose, and throughput at depth 4 is about
       0.62.
     - high
     - ``EGRESS_DEPTH`` is 6. The reference model reports collision and
       credit loss rates and shows at least 0.70 at depth 4.
     - Reference model at depths 4 to 6, testbench run uniform
       (``FIGURE uniform_throughput``, goal 0.70).
   * - F3
     - Under a hot spot a loser that always arrives when the credit is zero
       loses hundreds of times while younger flits pass it, and waits about
       1,000 cycles.
     - high
     - The middle switch arbitrates over all requesters with or without a
       credit, keeps the pointer on a requester that found no credit and
       keeps the next credit for it. The specification states the wait bound.
     - Testbench run hotspot asserts the bound, the reference model reports
       the worst wait.
   * - F4
     - At depth 4 a port accepts at most 0.8 flits per cycle, so the power
       virus cannot inject in every cycle and the IR figure rests on a lighter
       load.
     - high
     - The virus is the permutation that fits the preferred middle switches.
       The run reports its accepted rate, and the interface states the cap.
     - Testbench run workload (``FIGURE virus_accept_rate``) and the
       sign-off power and IR checks.
   * - F5
     - The sizing rule could choose depth 3, which carries at most 0.6.
     - medium
     - ``QUEUE_DEPTH`` is set within 4 to 6.
     - Cell count of the first synthesis in the run table, testbench run
       uniform.
   * - F6
     - A core reset alone resets the core's copy of the configuration while
       the register still reads 1 and no write follows, so the ports stay
       closed. A toggle handshake can lose a write made during a core reset,
       and a read during a core reset can stall.
     - high
     - The configuration crosses in a free-running four-phase handshake that
       copies the registers in every round, the status crosses back in the
       same round, reads never wait on the core, and the ports stay closed
       until the first word after a core reset.
     - Testbench runs core_reset, apb_reset (reset in each cycle of a round)
       and both_reset (both at minimum length from a random start).
   * - F7
     - At about 3.5 W/mm2 over the die the checkerboard bumps and an ordinary
       grid give about 4.6% drop at 1.25 times power against 3%.
     - high
     - M8 and M9 are a dense power-only mesh, M7 over the tiles carries
       mostly power, each bump feeds across its full pad, and the grid is
       sized from a first IR run on the placed top.
     - First IR run on the placed top and tile, the sign-off IR check at both
       levels and the project's IR sum script.
   * - F8
     - The loop budget left about 750 ps for logic and wire where about
       650 ps remain, and the win loop needs about 700 ps.
     - high
     - The budget is 650 ps. The win loop has at most nine levels with
       registered one-hot priority masks, SLVT on the loops, loop wires on M4
       and M6, and views without ``set_driving_cell``.
     - Placed timing at the slow corner with the win loop's path report, and
       flat timing across the hierarchy.
   * - F9
     - A 110 x 50 um tile cannot hold the cells at 52% and its edge cannot
       take the 2,696 link pins once the notch takes a quarter of it.
     - medium
     - The tile is sized from the cell areas, and the notch's floor and side
       carry the pins of the columns under it, clear of the clock drop.
     - The floorplan check in CI and the tile placement run.
   * - F10
     - The locked cell limits are twice the estimate, so a netlist three
       times the estimate would pass.
     - medium
     - None to the limits, which are ceilings. The planned size is taken from
       the first synthesis and nothing is padded.
     - Cell count of the first synthesis in the run table, and the placed
       cell count of each level.
   * - R1
     - An ordinary loser is not remembered. With a period of four cycles, a
       flit from ingress 2 meets a flit from ingress 0 whenever the pointer
       has wrapped back to 0 through a lone winner from ingress 7, and loses
       forever.
     - high
     - Each egress link keeps a lost flag for each ingress switch. A turn that
       falls to a flagged ingress switch is kept until it wins, and each
       ingress switch keeps one holder for each middle switch and egress, so
       the flit that lost is the one that comes back on its turn.
     - Testbench run starve, the reference model's starve pattern, and the
       wait bound of the hotspot run.
   * - R2
     - With plain alternation at depth 4, flit n + 4 takes the entry of flit
       n with the same data, so queue entries and FIFO slots never toggle and
       the IR run sees too little power in the flop arrays.
     - high
     - The virus inverts the phase of its alternation once every
       ``QUEUE_DEPTH`` flits, so a reused entry receives the other word. A
       link stage or egress FIFO takes every eighth flit of a port, all in one
       phase, so the phase also turns every 40 flits, and each port then moves
       one slice port on. The header carries the sequence number, inverted
       with the data. Only the egress index stays fixed: bits 68:66 in the
       FIFO slots and link stages, and bits 67:66 in the queue entries.
     - Testbench run workload, and the project check ``toggle-rates``, which
       reads the activity of sign-off's power at both levels and allows at
       most 5% of the stored flit bits of the queue entries, egress FIFO slots
       or link stages without a toggle.
   * - R3
     - With every request bit set under uniform load, the matchers pick
       uplinks by their own pointers, ingress switches collide as if at
       random, and about 16% of attempts lose, which caps throughput near
       0.69.
     - high
     - Iteration 1 requests only the preferred middle switch while it is
       available, and iteration 2 requests any available one.
     - Reference model throughput at depth 4, testbench run uniform.
   * - R4
     - Software clears the network enable, reads idle before the disable has
       reached the core, gets the old 1, and resets the core while a port
       still accepts a flit, which is lost.
     - high
     - The core returns the configuration in force with each status sample,
       and idle reads 1 only when that echo equals the registers.
     - Testbench run idle_disable.
   * - C1
     - One clock gate for the 80 flit registers of a link stage drives a
       two-level tree along the tile edge, so the gate is clocked 107 to 143
       ps before its registers, and the enable from a far tile misses setup
       by 33.6 ps at 36 ends.
     - high
     - Each gate is split into gates of 20 registers placed among them,
       their tree buffers are removed, and each gate's clock pin is delayed
       until its registers meet the top's mean.
     - Record top-closure, sign-off of the top in ``make signoff``.
   * - C2
     - The trunk, drops and the top's own tree are balanced on the
       placement's estimate, and on the routed wires the tiles' clock pins
       lie up to 47 ps apart and the top's registers up to 80 ps after the
       tiles', so cross-top paths miss in flat timing.
     - high
     - The delay ahead of the top's tree is a drop cell at the root. The ECO
       aligns the tiles and the top's tree to one mean arrival on the
       extracted wires by the cells of their clock buffers, and repairs slew
       and setup, with a margin for the derates that the tile's views leave
       out, in up to four rounds.
     - Records top-closure, signoff-closure and flat-alignment, project check
       ``flat-timing``.
   * - C3
     - The router's extraction spreads each long segment over many small
       resistors where sign-off's lumps its coupling at the far end, so the
       flow read the link segments 25 to 40 ps faster and repaired too
       little.
     - high
     - Routed layouts are extracted in OpenROAD as sign-off extracts them,
       for the ECO, the own timing and the tile's views.
     - Record flow-correlation.
   * - C4
     - The flow's constraints are those of mode func, which waives hold from
       the resets into their synchronizers, while mode shift times it, so
       ``presetn`` missed hold in shift by 9.8 ps.
     - medium
     - The flow's constraints keep those hold checks with the ports' minimum
       delay.
     - Sign-off of the top, mode shift, and project check ``flat-timing``.
   * - C5
     - Link segments that the route takes round a notch pass the slew limit
       at 75 pins, repaired only on the global route's estimate.
     - medium
     - The global route's repair aims at 75% of the limit, and the ECO
       repairs each pin over it on sign-off's extraction.
     - Sign-off of the top, check ``electrical``.
   * - C6
     - The wires of a notch's 815 pins turn along the spine over the notch
       wall's corner, and the global route leaves one or two tracks of
       overflow in a few gcells there and beside the centre line.
     - medium
     - The router's reserve is 10%. Detailed routing clears the rest; the
       overflow stays listed in signoff/pending.
     - Record top-closure, the global route's congestion report.
   * - C7
     - Scan chains stitched in row order before the clock tree step between
       gated branches 5,646 times, which took 3,441 hold buffers.
     - medium
     - Chains are stitched again after the tree, by clock leaf net.
     - Record tile-scan-order, ``make scan-tile``.
   * - C8
     - The tile was fed over the whole length of its M6 supply pins, while
       the top lands on them only at its M7 straps, so the drop along the
       pins between crossings was counted by neither level.
     - low
     - The tile's sign-off is fed at the crossings.
     - Record ir-virus, project check ``ir-sum``.
   * - C9
     - The balance took a tile's register latency as the midpoint of its
       view's tree paths at a sharp edge, 4 to 6 ps short of the mean at a
       drop's edge, and the top's registers were clocked 17.3 ps ahead of the
       tiles'. The hold repair at the cluster inputs then put two cells (74 ps
       at the slow corner) where the extracted clock left 13 to 29 ps of hold
       to spare, and flat timing missed setup by 35.8 ps.
     - high
     - The views give the registers' mean latency for each edge at the clock
       pin. After the last hold repair the ECO trims the hold cells on paths
       near their setup limit where 3 ps of hold stay.
     - Record flat-alignment, project check ``flat-timing``.
   * - C10
     - Every tile input had a minimum delay of 0 after the mean clock, so the
       tile repaired hold at each sink register of ``cl_flit`` and
       ``eg_flit`` (2,458 hold cells a tile), and the top repaired the
       cluster inputs again on its own wires (3,863 hold cells in all), with
       13 to 29 ps of hold left over behind them.
     - medium
     - Each tile input takes the earliest arrival that the top guarantees
       (Gjovik-XBAR timing budgets, Hold at the tile's inputs); the cluster
       flits get one delay cell a bit on the branch that the queue entries
       store. The top's layout reads a slow view with the derates inside the
       tile, so that its ECO closes the paths into a tile as flat timing
       reads them.
     - Record hold-once, project checks ``sizes``, ``power`` and
       ``flat-timing``.
   * - P1
     - Software opens the ports, closes them again 20 ns later and reads
       ``STATUS`` 30 ns after that. The last status copy still holds the echo
       of the closed word, which equals the registers again, so ``IDLE``
       reads 1 while the core has loaded the open word and about 200 accepted
       flits are in the network. A core reset then discards them.
     - high
     - ``IDLE`` also needs the word of the last captured round and the word
       in the send register to equal ``CTRL`` and ``PORT_EN``.
     - Testbench run idle_race (a port enable, a control and an APB reset
       form).
   * - P2
     - A ``PORT_EN`` write during a core reset is copied only at the start of
       the next round, while a round copied before the write is pending
       through the reset. The first load after the reset takes that old word
       and opens the disabled port, which accepts flits about 200 ns after
       the write.
     - high
     - The core opens the cluster ports only at its second load after the
       reset, whose word was copied after the reset ended.
     - Testbench run reset_enable (writes at a range of times around the
       reset edges).
   * - P3
     - At ``QUEUE_DEPTH`` 6 two ports of a tile that send to one slice, with a
       third port on another, drop the iteration 1 match of one port in every
       cycle, because iteration 2 chose the same entry. The pointers moved
       only on kept matches, so the grant order froze and the other port
       waited for as long as the traffic lasted.
     - high
     - The grant and accept pointers move past every accepted iteration 1
       match, dropped or not, in the specification, the cycle model, the
       Murphi model and the RTL.
     - Testbench run grant_turns at depths 4 and 6 (the bench built at
       depth 6 in the landing checks),
       the cycle model's fixed-destination runs, record matcher-pointers.
