Top: an L-shaped tile abstract on an OVERLAP layer
==================================================

The clock drops and the first repeaters of the notch columns stand in the
spine rows at the notch mouth, because the placement checks of the router and
of sign-off take the tile as its bounding box. The LEF construct for a
rectilinear block is an obstruction on a layer of type OVERLAP, which ASAP7's
technology LEF does not declare. This run tried that construct once, on the
placed top of commit baa104d (``make floorplan-top place-top``, 58 s, with the
tile's views of the same commit).

Setup
-----

The tile's abstract got an extra obstruction of two rectangles that make up
the L, and a LEF of two lines declared the layer::

  LAYER OVERLAP ;
   RECT 0.000 0.000 115.776 71.280 ;
   RECT 0.000 71.280 86.832 95.040 ;

  LAYER OVERLAP TYPE OVERLAP ; END OVERLAP

The notch of tile 0 got 86 rows (x 93.150 to 122.094 um, y 78.300 to 101.520
um), clear of the wall and floor by the 0.54 um halo, with a tap at the wall
end of each. The tile's clock drop (``clk_drop39``, BUFx24) and four link
drivers (BUFx8) were moved onto these rows. The placement was then checked,
legalized and checked again, once with the cells movable and once fixed, in
the router and in OpenROAD. The fixed case was written as DEF and given to
sign-off's placement check, with the new abstract as the tile's LEF.

Results
-------

.. list-table:: Five cells in the notch of tile 0
   :header-rows: 1

   * - Check
     - Abstract of the bounding box
     - L on the OVERLAP layer
   * - Overlap (``DPL-0005``)
     - 91 faults, the five cells and 86 taps
     - none
   * - Padding (``DPL-0011``)
     - 5 faults, the tile and four cells
     - 1 fault, the tile
   * - Router's detailed placement, movable cells
     - all five moved out of the notch
     - all five moved out of the notch
   * - OpenROAD's detailed placement, movable cells
     - not run
     - all five stay, no displacement
   * - Sign-off, placement
     - not run
     - FAIL, 3 of 4 items (legal fails)

The layer only counts where it is part of the technology. Read as a cell
library, the declaring LEF is ignored and the tile's OVERLAP rectangles are
dropped. The router takes it with ``read_lef -tech``. OpenROAD holds one
technology per database (``ODB-0432``), so it was given a run-time copy of the
technology LEF with the layer added.

With the layer known, the overlap check follows the L, but the padding check
still takes the bounding box, in the router and in OpenROAD alike::

  [WARNING DPL-0011] Padding check failed (1).
   gen_tile\[0\].u_tile
  [ERROR DPL-0033] detailed placement checks failed.

The router's detailed placement moved the movable cells to the nearest free
sites outside the bounding box, ``clk_drop39`` from (96.390, 78.840) to
(96.390, 102.060) above the tile and two link drivers to x = 122.202 beside it.

Sign-off reads the kit's technology LEF, which lacks the layer, so the tile
is its bounding box there whatever the abstract says::

  [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced

  fail legal: check_placement: overlap (5): gen_tile[0].u_tile (clos_tile)
    overlaps clk_drop39 (BUFx24_ASAP7_75t_L), link_driver_1 (BUFx8_ASAP7_75t_L)
    overlaps gen_tile[0].u_tile (clos_tile) and 3 more; padding (5):
    gen_tile[0].u_tile, link_driver_1 and 3 more

The same check passes the placed top without the notch cells (4 of 4 items).

Outcome
-------

The OVERLAP abstract does not get cells into the notch. Both placement checks
refuse it, sign-off because its technology has no such layer and the router
and OpenROAD because the padding check keeps to the bounding box even where
the layer is known. The notches stay without rows, and the flow keeps the
abstract of obstructions. Routing, the grid in the notch and timing were not
reached.
