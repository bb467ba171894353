Flow against sign-off: extraction of the routed top
===================================================

Sign-off of the top at 8171962 (record signoff-clean) failed setup by 33.6 ps
at the link stages' gate enables, where the flow's own timing after the ECO
had read +6.7 ps on the same database. This record compares the two on that
routed database, path class by path class, and gives the change that followed.

Method
------

One timer session for each corner and set of wires, all on the routed top of
8171962 (``6_final.odb``) with the tile's slow or fast view and the mode func
constraints. Only the parasitics change: the flow's own extraction
(``6_final.spef`` of the router), sign-off's (``parasitics/SS.spef``, which is
also its TT and FF file), and the extraction of ``flow/extract.tcl`` in
OpenROAD from the DEF. Each figure is the worst slack, in ps, of the paths that
end at the class's pins.

.. list-table:: Worst setup slack at the slow corner (ps)
   :header-rows: 1

   * - Path class (ends)
     - Router's extraction
     - Sign-off's extraction
     - flow/extract.tcl
   * - Gate enables of the link stages (``u_flit_gate`` ENA)
     - +6.7
     - -33.9
     - -33.9
   * - Link stage registers (D)
     - +19.3
     - -16.5
     - -16.5
   * - Tile ``mi_flit`` inputs
     - +42.5
     - +48.5
     - +48.5
   * - Tile ``eg_flit`` inputs
     - +38.9
     - +36.3
     - +36.3
   * - Tile ``up_win`` inputs
     - +10.8
     - -15.3
     - -15.3
   * - Slice outputs
     - +76.4
     - +76.1
     - +76.1
   * - Pins over the slew limit, SS / FF
     - 164 / 118
     - 75 / 44
     - 75 / 44

Hold at the fast corner differs by 4.2 ps at most in every class (link stage
registers +49.4 against +53.6).

Cause
-----

Totals agree: 562 pF against 521 pF of capacitance over the 61,793 nets, and
the resistance of the long link segments within 1.5%. The difference is in
where the capacitance sits. Sign-off's extraction merges each straight run
into one resistor and puts the run's coupling at its far end. On
``link_wire_13086`` (repeater to the gate enable of link stage 4 to 7, 1,931
ohm, 30 fF) one resistor of 1,218 ohm carries 10.6 fF at its far node and 3.1
fF at its near one, where the router's extraction spreads the same wire over
25 resistors of 49 ohm. The repeater's delay rises from 106.0 to 131.7 ps and
the wire's from 23.3 to 31.8 ps. Paths over the long repeated segments
therefore read 25 to 40 ps slower in sign-off, while the slew at their far
pins reads lower.

The router's extraction has no setting that changes this: resistance limits
of 50 and 200 ohm, the LEF's resistances and the cut resistances left every
figure within 0.3 ps. Cut resistance is set all the same (``flow/cut_resistance.tcl``),
since the kit's technology LEF gives the cut layers none and sign-off sets
them.

Fix
---

The flow now extracts routed layouts as sign-off does, in OpenROAD from the
DEF with the same rules and cut resistances (``flow/extract.tcl``). The ECO
after detailed routing repairs setup, hold and slew on those wires, the
own timing of ``make timing-top`` reads them, and the tile's timing views
are written from them. The file that ``flow/extract.tcl`` writes for the
routed top of 8171962 is equal to sign-off's but for its date line, and its
figures in the table above equal sign-off's.
