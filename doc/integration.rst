Gjovik-XBAR integration
=======================

Gjovik-XBAR is a 32 x 32 three-stage Clos request network that carries 80-bit
flits from 32 compute clusters to 32 SRAM slices, in ASAP7 at 1.125 GHz. The
chip receives it as one hardened block, ``clos_top`` (500.544 x 354.24 um),
which holds eight hardened copies of ``clos_tile`` and is fed from its own
array of supply bumps.

The protocol of each port is given in Gjovik-XBAR interface.

Ports and budgets
-----------------

Every budget counts from the mean arrival of the port's clock at the top's
registers, which is the clock port plus the insertion delay of the block (see
Clocks). An input delay is the time that the chip may take after that edge to
deliver the input, and an output delay is the time that the chip needs after
the port before its own capturing edge. Every port also has a minimum delay of
0, so an input must be held until the edge, and an output changes no earlier
than the edge.

.. list-table:: Budgets in mode func
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Delay outside the block (ps)
   * - ``cl_valid``
     - 32
     - in
     - ``core_clk``
     - 400
   * - ``cl_flit``
     - 32 x 80
     - in
     - ``core_clk``
     - 400
   * - ``cl_ready``
     - 32
     - out
     - ``core_clk``
     - 400
   * - ``sl_valid``, ``sl_flit``
     - 32, 32 x 80
     - out
     - ``core_clk``
     - 445
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``
     - 12, 1, 1, 1, 32
     - in
     - ``apb_clk``
     - 4000
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 32, 1, 1
     - out
     - ``apb_clk``
     - 4000
   * - ``scan_in[139:0]``, ``scan_en``, ``test_mode``
     - 140, 1, 1
     - in
     - ``core_clk``
     - 400
   * - ``scan_out[139:0]``
     - 140
     - out
     - ``core_clk``
     - 400
   * - ``scan_in[140]``
     - 1
     - in
     - ``apb_clk``
     - 400
   * - ``scan_out[140]``
     - 1
     - out
     - ``apb_clk``
     - 400
   * - ``rst_n``, ``presetn``
     - 1, 1
     - in
     - none
     - asynchronous, see Resets

In mode shift both clocks run at 10 ns, and every port takes 4000 ps each way
on its clock. ``presetn``, the APB port and chain 140 are on ``apb_clk``, and
all the other ports, ``rst_n`` included, on ``core_clk``. Bits 1:0 of
``apb_paddr`` are not read.

The budgets hold with a BUFx4_ASAP7_75t_L driving each input, the clock ports
included, with 5 fF on each output and 10 fF on each slice output, and with
27 ps of setup and 8 ps of hold uncertainty on both clocks. A weaker driver or
a heavier load uses up part of the chip's side of the budget. Each switching
port has a buffer of its own inside the block, next to the die edge, so the
chip drives one cell input, whose capacitance the Liberty views give, and sees
one cell output. ``sl_valid`` and ``sl_flit`` are driven from registers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Period, func and shift
     - Source
   * - ``clk``
     - ``core_clk``
     - 888 ps and 10 ns
     - the chip's core clock
   * - ``pclk``
     - ``apb_clk``
     - 10 ns in both modes
     - the chip's APB clock, asynchronous to ``core_clk``

``clk`` drives a root buffer in the middle of the spine, a tree for the top's
own registers and a buffered trunk to the clock pin of each tile, which the
tile's own tree takes on. The tiles' registers and the top's are balanced to
one mean arrival, so the registers of both levels are clocked within the skew
below.

.. list-table:: Insertion delay and skew at the slow corner
   :header-rows: 1

   * - Figure
     - Value
     - Run, commit
   * - Clock arrival at the registers of both levels, from ``clk``
     - 420.5 to 480.9 ps, skew 60.4 ps
     - record release-1.3, 10a4a12
   * - Mean arrival at the top's registers
     - 452.4 ps
     - record release-1.3, 10a4a12
   * - Top's registers against the tiles', on average
     - 16.7 ps after (0.2 ps after at the fast corner)
     - record release-1.3, 10a4a12
   * - Port skew of the top, as sign-off measures it
     - 23.5 ps
     - record release-1.3, 10a4a12
   * - Tile clock pin: mean latency of the tile's registers behind it, at a
       sharp edge and at a drop's edge
     - 155.5 ps and about 162 ps
     - record release-1.3, 10a4a12
   * - Tile: port skew
     - 11.4 ps
     - record release-1.3, 10a4a12

No record gives a figure for ``apb_clk``. Its insertion delay at each corner
is in the top's Liberty views (``min_clock_tree_path`` and
``max_clock_tree_path`` of ``pclk``), as is that of ``clk``.

The chip must clock its registers at the cluster and slice ports at the mean
arrival above, or allow the difference in its budgets.

Resets and power-up
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Taken by
   * - ``rst_n``, active low
     - ``core_clk``
     - 16 cycles of ``clk``
     - a two-stage synchronizer and a three-stage pipeline to the tiles and
       link stages
   * - ``presetn``, active low
     - ``apb_clk``
     - 4 cycles of ``pclk``
     - a two-stage synchronizer

Both resets are asynchronous at the pins. In mode
func each has one core cycle (888 ps) to reach the first stage of its
synchronizer, and no hold requirement. In mode shift ``test_mode`` bypasses the
synchronizers, and the tester drives both resets as synchronous inputs on their
clocks.

At power-up both resets must be asserted for at least their minimum lengths,
which count cycles of running clocks, and ``rst_n`` must rise no earlier than
``presetn``. The core takes its configuration words from the APB side, so a
core that left reset first could open its cluster ports under a power-up
value. After ``rst_n`` rises the cluster ports stay not ready until a
configuration word that the APB side copied after the core reset ended has
arrived, at most 120 ns plus 9 cycles of ``clk``. After ``presetn`` rises
``apb_pready`` rises within 3 cycles of ``pclk``.

Scan
----

The block has 141 scan chains of at most 600 flops each, one clock domain to
a chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
   * - 16t to 16t + 15
     - the registers of tile t
     - ``core_clk``
   * - 128 to 139
     - the top's own ``core_clk`` registers, 470 or 471 a chain
     - ``core_clk``
   * - 140
     - the top's ``apb_clk`` registers, 171 flops
     - ``apb_clk``

.. list-table:: Scan controls
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` at 888 ps, ``pclk`` at 10 ns
   * - shift
     - 1
     - 1
     - both at 10 ns

A chain may invert, because the kit's scan flops have only an inverting
output. The number of inversions of each chain is in the scan report of each
build. In mode func ``scan_out`` carries no defined value.

Supplies and bumps
------------------

The block has one supply, VDD, and its ground, VSS, at 0.7 V nominal. VDD and
VSS bumps alternate in a checkerboard at 50 um pitch over the whole die, 10
across and 7 up, centred on the die, so each rail has 35 bumps. The lower left
bump is a VDD bump at (25.272, 27.12) um. Each bump has a 16 um pad and feeds the M9 straps of
its rail that pass under the pad.

.. list-table:: Grid at the chip's side
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
     - Pitch of a VDD and VSS pair (um)
   * - M9
     - vertical
     - 1.6 um wide, 1.2 um apart, over the whole die
     - 5.6
   * - M8
     - horizontal
     - 1.6 um wide, 1.2 um apart, over the whole die
     - 5.6
   * - M7
     - vertical
     - 0.544 um wide, 1.456 um apart, over the whole die, down to the tiles
       and the spine
     - 4.0

The chip must land its bumps, or its own supply layers above the block, on
the M9 straps at these places. The drop figures below assume this array, and
a chip that feeds the block in another way must show its own drop.

Sign-off gives the block 188.3 mW at the typical corner in the power virus's
window, 126.2 mW of it in the eight tiles, and 148.20 mW under uniform traffic
with the tiles at their own uniform power (record release-1.3, 10a4a12).

Abstracts
---------

The abstract of ``clos_top`` is CLASS BLOCK, 500.544 x 354.24 um, and blocks
every layer from M1 to M9 over the whole die, so the chip places and routes
nothing over it. VDD and VSS are pins on their M9 straps. The signal pins are
0.144 um deep at the die edge.

.. list-table:: Pins of ``clos_top``
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
   * - ``cl_*``, ``sl_*`` of clusters and slices 4t to 4t + 3, and
       ``scan_in``, ``scan_out`` of chains 16t to 16t + 15
     - lower edge for t = 0 to 3, upper edge for t = 4 to 7, each across from
       its tile
     - M3, M5
   * - ``clk``, ``rst_n``
     - lower edge, middle of the die
     - M5
   * - ``scan_en``, ``test_mode``
     - upper edge, middle of the die
     - M5
   * - ``pclk``, ``presetn``, ``apb_*``
     - left edge, middle of the spine
     - M4, M6
   * - ``scan_in``, ``scan_out`` of chains 128 to 140
     - right edge, middle of the spine
     - M4, M6

The abstract of ``clos_tile`` serves the top, and the chip needs it only to
read the top's netlist or GDS. The tile is an L of 115.776 x 95.04 um without
its upper right quarter, the notch of 28.944 x 23.76 um. Its obstructions cover
M1 to M6 over the L only. The notch is open on every layer, and M7 and above
are left to the top over the whole tile. The placement checks take the tile as
its bounding box, so the notch holds wires but no cells.

.. list-table:: Pins of ``clos_tile``
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
   * - ``cl_*``, ``sl_*``
     - lower edge
     - M3, M5
   * - ``up_flit``, ``mi_flit``, ``mo_flit``, ``eg_flit``
     - upper edge, and the notch floor under the notch
     - M3, M5
   * - valid, win, availability and credit pins of the links, ``clk``,
       ``rst_n``, ``tile_id``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - notch wall
     - M4
   * - VDD, VSS
     - M6 straps across the tile
     - M6

Neither abstract carries antenna values, and sign-off took the antenna check
as not applicable at both levels.

Views
-----

``make handoff`` writes the views of both levels from the routed databases of
``build/`` into ``build/handoff/``, one folder for each level, with
``manifest.txt``. ``BUILD`` and ``HANDOFF_DIR`` name other folders. The target
stops before it writes anything when an input is missing, or when a level's
final netlist is not the netlist of its routed database. It takes about eight
minutes.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the final layout. The top's holds the tile's layout. The database unit
       is 0.25 nm, the kit's.
   * - ``LEVEL.v``
     - the final netlist. The top's instantiates ``clos_tile`` eight times,
       as ``gen_tile[t].u_tile``, and the tile's defines it.
   * - ``LEVEL.lef``
     - the abstract
   * - ``LEVEL_CORNER.lib``
     - the timing model at one corner, with sign-off's derates in its check
       arcs
   * - ``LEVEL_CORNER.spef``
     - the parasitics of the level's own wires at one corner
   * - ``LEVEL.MODE.sdc``
     - the constraints of mode func and of mode shift as the timer holds them
       on the routed level, in plain SDC that sources no other file
   * - ``manifest.txt``
     - the commit, the routed database of each level with its SHA-256 sum,
       and the SHA-256 sum of every file above

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Kit corner
     - Supply, temperature
   * - slow
     - SS
     - 0.63 V, 100 C
   * - typical
     - TT
     - 0.70 V, 25 C
   * - fast
     - FF
     - 0.77 V, 0 C

Each corner's model is written in a session of its own, with only that
corner's cell libraries and, for the top, the tile's model of the same
corner loaded. With several corners loaded, a fast model takes the slow
clock-to-output and hides hold. Each level's routed wires are extracted once,
in OpenROAD from the final DEF with the kit's extraction rules and the cut
resistances that sign-off sets, which gives the same file as sign-off's own
extraction (record flow-correlation). The session reads them and propagates
the built clock tree, whose insertion delay the models then carry. ASAP7 has
one set of extraction rules, so the three SPEF files of a level hold the same
wires.

The models are written from constraints that create the clocks and nothing
else (``constraints/clos_top.views.sdc`` and ``clos_tile.views.sdc``), with
the level's sign-off derates (5% early and late on cells and nets, the
``set_timing_derate`` lines of its common constraints) set. The model writer
puts the derates into the setup and hold arcs and the clock's pulse width and
period checks, and none into the delay arcs. The chip therefore applies its
own derates to the delay arcs as to any cell, and sets no derate on the
block's check arcs. The top's check arcs carry the derates of both levels,
since its session reads the tile's model of the same corner. The clock ports
have no driving cell, which would be added to every arc. ``scan_en`` and
``test_mode`` are left free, so one model holds the arcs of both modes, and
the chip selects the mode by case analysis.

Each session writes its model also without the level's derates, into
``HANDOFF_PLAIN`` (``build/handoff-plain`` by default, outside the hand-off
folder), and ``make handoff`` compares the two. Every delay table
(``cell_rise``, ``cell_fall``, ``rise_transition``, ``fall_transition``) and
every other attribute must be equal, and every value of every constraint table
must be larger with the derates. A model that fails is removed and the target
stops. The comparison must fail on a model with one delay value changed by
0.001 ps and on the model without derates compared with itself, and it is run
on both. Its verdicts are in ``logs/derates/``.

For flat timing the top's SPEF is read on the top and the tile's SPEF on each
copy, with ``read_spef -path gen_tile[t].u_tile``.

The project's mode files give their port delays with ``at_mean_arrival`` of
the sign-off tool's SDC helper, which they source by its installed path. After
the clock tree is built the helper names, as ``-reference_pin``, the clock pin
of the register nearest the mean clock arrival at every corner. The hand-off
files do not need it. Each mode's file is written by the timer from the routed
level with its extracted wires and all three corners loaded, after the helper
has run, so every port delay carries its reference pin by name. The driving
cell is given by its cell name alone, so the file reads at any corner.

``make handoff`` reads each written file back in ``sta``, with the level's
netlist and SPEF and no helper, at the slow and at the fast corner. The file
must read without a warning or an error, every port other than a clock must
have a minimum and a maximum delay (the asynchronous resets have a maximum
delay to their synchronizers instead), and no endpoint may be unconstrained
that the mode's own constraints, read with the helper, constrain. In mode
shift, those leave unconstrained the functional endpoints that ``scan_en``
turns off. Setup must be met at the slow corner and hold at the fast one. The
read-back must fail on the project's own mode file and on a written file with
one port renamed, and it is run on both. Its verdicts are in
``logs/readback/summary.txt``. The tile's files read back at sign-off's
slacks. The top's files are read with the tile's models, whose check arcs
carry the tile's derates, so their slacks come near those of flat timing
rather than those of the top's sign-off, which reads the tile's views without
derates.

The manifest can be checked in the hand-off folder with
``grep -v '^#' manifest.txt | sha256sum -c``.

Sign-off status
---------------

Release 1.3 is commit 4daf350. It adds to f7c46f2, where the sign-off runs
ran, the figures that they wrote to runs/signoff.csv, trial targets outside
the build, records and documents. Its layout comes from one clean ``make
signoff`` of commit 10a4a12, which holds the same RTL, constraints and layout
flow, and which passed the project's own checks (the size check open on the
tile's hold cells). On that build ``signoff run`` at f7c46f2 gave ``SIGNOFF
PASS`` on the tile and on the top, with the release bars as well (record
release-1.3). The views above come from this
build. The table gives each check of that build, with the key of the item
that stays open in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - ``clos_tile``
     - ``clos_top``
     - Open item
   * - Setup, func, SS
     - 0
     - +4.2 ps
     - +28.8 ps
     -
   * - Hold, func, FF; shift, SS
     - 0
     - +7.0 ps; +9.4 ps
     - +7.4 ps; +19.9 ps
     -
   * - Slew and capacitance
     - the kit's limits
     - met
     - met
     -
   * - Port skew, SS
     - 44.4 ps
     - 11.4 ps
     - 23.5 ps
     -
   * - Static IR drop, power virus, VDD / VSS
     - 0.5% tile, 1.9% top
     - 0.195% / 0.189%
     - 1.300% / 1.392%
     -
   * - IR drop of both levels at 1.25 times
     - 3%
     -
     - 1.87% / 1.98%
     -
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
     -
   * - Flat timing of both levels, func and shift
     - 0
     -
     - setup +12.9 ps (func SS), hold +3.2 ps (func FF)
     -
   * - Scan shift, routed netlists
     - every chain intact
     - 16 of 16
     - 141 of 141
     -
   * - Control outputs after reset, four states
     - none unknown
     - pass
     - pass
     -
   * - Stored-bit toggle rates under the power virus
     - at most 5% of bits without a toggle
     -
     - 2.5%, 3.8% and 3.8% (queue entries, egress FIFO slots, link stages)
     -
   * - Global-route overflow of the top
     - none
     -
     - 7 tracks, cleared by detailed routing
     - ``top-overflow``
   * - Cells in a tile's notch
     - none, as the placement checks read the tile
     - none
     - none
     - ``notch-cells``

Margins at the boundary
-----------------------

The block meets its port budgets with these margins, which a chip that times
it flat should know:

* Flat setup at the slow corner keeps +12.9 ps, on a middle-switch link of
  tile 4 into the egress switch of tile 3. Through the cluster ports, with
  their input delay of 400 ps, it keeps +20.1 ps behind ``cl_valid`` and
  +41.8 ps behind ``cl_flit``.
* Flat hold at the fast corner keeps +3.2 ps, on a cluster port into an
  ingress queue of tile 6 (``cl_valid[24]``), and +7.1 ps behind
  ``cl_flit``, both from the chip's cluster ports. The tile times its inputs
  from the earliest arrivals of Gjovik-XBAR timing budgets (Hold at the tile's
  inputs), so a chip that drives a cluster port earlier than its minimum
  input delay of 0 ps takes the hold from this margin.
* The top's registers are clocked 16.7 ps after the tiles' on average at
  the slow corner, and 0.2 ps after them at the fast corner. Every port budget
  counts from the mean arrival at the top's registers.
