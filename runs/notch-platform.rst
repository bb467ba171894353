Top: the L-shaped tile abstract with a platform of its own
==========================================================

Record notch-overlap found that an L abstract on an OVERLAP layer gets no
cells into the notches, because sign-off read the kit's technology LEF and the
padding check of the router kept to the tile's bounding box. Sign-off 1.6d
takes a ``[platform]`` table whose ``lef`` list replaces the kit's LEFs, so it
can be given a technology LEF that declares the layer. This run tried that
once, on the placed top of commit 3d0e3fd (``make floorplan-top place-top``,
37 s, with the tile's views, GDS and netlists of the release build).

Setup
-----

The setup is that of record notch-overlap. Two run-time copies were written
into the build folder by awk, and neither is committed. The first is the
kit's technology LEF with one layer added ahead of ``Pad``::

  LAYER OVERLAP
    TYPE OVERLAP ;
  END OVERLAP

The second is the tile's abstract with the L added to its obstructions::

  LAYER OVERLAP ;
   RECT 0.000 0.000 115.776 71.280 ;
   RECT 0.000 71.280 86.832 95.040 ;

The notch of tile 0 got 86 rows of 536 sites (x 93.150 to 122.094 um, y
78.300 to 101.520 um), clear of the wall and floor by the 0.54 um halo and
butting on the spine rows, with a tap at the wall end of each. The clock drop
``clk_drop39`` (BUFx24) and the four link drivers of tile 0 nearest the mouth
(``link_driver_327``, ``_1743``, ``_1737`` and ``_178``, BUFx8) were moved
onto these rows and fixed. The router and OpenROAD read the copy with the
layer as their technology LEF, then the L and SL cell LEFs, the L abstract
and the placed DEF.

The router's result was written as DEF and judged by sign-off's placement
check, with a scratch copy of the top's sign-off configuration that names
this DEF and the L abstract as the tile's LEF, once with and once without::

  [platform]
  lef = ["build/notch/tech_overlap.lef",
         "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
         "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

Each run was ``signoff run ... --only placement -j 4`` (7 s). With
``[platform]`` the macros check and the routing check were run once more.

Results
-------

.. list-table:: Five cells in the notch of tile 0, L on the OVERLAP layer
   :header-rows: 1

   * - Check
     - Router
     - OpenROAD
     - Sign-off with ``[platform]``
     - Sign-off, kit's LEFs
   * - Layer read
     - yes
     - yes
     - yes, 31 layers
     - ``ODB-0176``
   * - Overlap (``DPL-0005``)
     - none
     - none
     - none
     - 5, the five cells
   * - Padding (``DPL-0011``)
     - 1, the tile
     - 1, the tile
     - 1, the tile
     - 5, the tile and four cells
   * - Padding set to 0 (master, instance, global)
     - 1, the tile
     - 1, the tile
     - not run
     - not run
   * - Detailed placement, cells fixed
     - no displacement, fault stays
     - no displacement, fault stays
     - not run
     - not run
   * - Placement verdict
     - fail
     - fail
     - FAIL, 3 of 4 items
     - FAIL, 3 of 4 items
   * - Macros, overlap item
     - not run
     - not run
     - FAIL, 91 overlaps
     - not run

The padding fault does not come from padding. It stays when the padding of
the master, of the instance and of the whole design is set to 0, and its
shape in the report is the tile's bounding box::

  [WARNING DPL-0011] Padding check failed (1).
   gen_tile\[0\].u_tile
  [ERROR DPL-0033] detailed placement checks failed during check placement.

  "Padding_failures": ... {"x": "5.7600", "y": "6.4800"}, {"x": "121.5360", "y": "101.5200"}
    ... "name": "gen_tile\\[0\\].u_tile"

The rows alone in the notch pass the check. The taps alone fail it, and so do
the five cells without taps, so any instance inside the bounding box is
enough. OpenROAD reports the same, ending in ``[ERROR DPL-0033] detailed
placement checks failed.``

With ``[platform]`` sign-off reads the layer and its overlap item follows the
L, but the padding item keeps to the bounding box as in the router::

  [INFO ODB-0227] LEF file: .../build/notch/tech_overlap.lef, created 31 layers, 9 vias

  fail legal: check_placement: padding (1): gen_tile[0].u_tile

The other three items pass, taps among them (24.894 um at most, limit 30).
The macros check takes the tile as its bounding box too, and passes the L
abstract against the tile's own run::

  fail overlap: 91 overlaps: gen_tile[0].u_tile and NOTCH_TAP_0 at (93.15, 78.3),
    gen_tile[0].u_tile and NOTCH_TAP_1 at (93.15, 78.57), ... and 86 more
  lef/clos_tile pass 0 differences from the LEF that the layout was made with

Without ``[platform]`` sign-off 1.6d gives exactly the faults of the older
version::

  [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced

  fail legal: check_placement: overlap (5): gen_tile[0].u_tile (clos_tile)
    overlaps clk_drop39 (BUFx24_ASAP7_75t_L), link_driver_1737 (BUFx8_ASAP7_75t_L)
    overlaps gen_tile[0].u_tile (clos_tile) and 3 more; padding (5):
    gen_tile[0].u_tile, link_driver_1737 and 3 more

The item of the routing check that holds the database to the platform's
layers, vias and cells was not judged. On a placed layout the routing check
stops at ``error rules: the layout holds no routed net; give the database from
after detailed routing``, with every signal net open.

Outcome
-------

Sign-off 1.6d with ``[platform]`` removes the undefined layer and the overlap
faults, so the OVERLAP construct is now read by every tool that judges the
placement. Cells in the notch are still refused, by the padding item of the
placement check (the same ``DPL-0011`` as in the router and OpenROAD, whatever
padding is set) and by the overlap item of the macros check, both of which take
the tile as its bounding box. The notches stay without rows, and the flow
keeps the abstract of obstructions. Routing, the grid in the notch, the
platform item and timing were not reached, and the case with movable cells was
not run again.

Run again at release 1.3
------------------------

The trial was run once more, now from the tree: ``make notch-trial`` (target
in tools/top.mk, script scripts/notch_trial.tcl, commit 171aea2) on the build
of release 1.3, whose placed top comes from ``make signoff`` at commit
10a4a12. The target writes the two run-time copies above by awk, adds the 86
rows and taps of tile 0's notch (x 93.150 to 122.094 um, y 78.300 to 101.520
um), moves the tile's clock drop ``clk_drop39`` and the four link drivers
nearest the notch mouth (``link_driver_347``, ``_189``, ``_583`` and ``_349``)
onto the top rows, fixed, and gives sign-off a copy of the top's configuration
with the written DEF, the L abstract and the ``[platform]`` table above. The
sign-off command is still version 1.6d, and every figure equals the first
trial's:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (1).
   [ERROR DPL-0033] detailed placement checks failed during check placement.

   FAIL  placement    3 of 4 items passed, 12 s
           fail legal: check_placement: padding (1): gen_tile[0].u_tile
   FAIL  macros       6 of 7 items passed, 336 s
           fail overlap: 91 overlaps: gen_tile[0].u_tile and NOTCH_TAP_0 at (93.15, 78.3), ...

The taps item passes (24.894 um at most, limit 30), and so do the macro's
supply, LEF, Liberty and model items. The padding item and the macros
check's overlap item still take the tile as its bounding box, so the notches
stay without rows.
