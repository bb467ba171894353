Record mouth-stubs
==================

The layout of fa21afb (record hold-once) failed the top's static drop check on
VSS, 2.238% against the limit of 1.9%::

  top VSS: 15.67 mV at clkbuf_leaf_31_clk_spine38 (463.27, 251.64)
  top VDD: 1.82%

Every pin over 14 mV lay on one rail, the spine's last VSS rail under the
mouth of tile 7's notch (y 251.64 um, x 462 to 468 um). The rail below it, fed
at the same via stacks, gave 4.9 mV. The two rows that share the last rail
drew 0.105 mW between x = 455 and 477 um, against about 0.02 mW for every
other pair of rows there: the spine's leaf buffer ``clkbuf_leaf_31_clk_spine38``
(BUFx16f, 0.033 mW) and the link drivers of tile 7's wall pins. The floorplan
takes out the M5 pair beside the notch wall (``WALL_STRAP_CLEARANCE``), so
that rail was fed only at x = 457.08 um (the last local pair of the tile's
clock drop) and 476.52 um. Keeping the whole wall pair (record hold-once)
fixed the drop but cost the win loop into tile 3 16.2 ps of setup.

Fix
---

Each wall pair now keeps a stub at every notch mouth that it passes, from the
spine's edge to the nearest M6 strap of its net, with its via stacks to the
rails and its via to M6 (``flow/clos_top/notches.tcl``). At the mouths of
tiles 3 and 7 the stubs are 1.7 to 2.4 um long and reach four or five rails
of each net; the rest of each wall column stays clear. The floorplan log
reads::

  notches: 4732 grid shapes of the M5 pairs beside the walls taken out, 8 stubs left at the mouths

Result
------

Development build of fa21afb with the new notches.tcl (tile unchanged), the
top rebuilt from its floorplan, then sign-off's ``parasitics``, ``slack`` and
``ir`` checks (``--only``) and the project's flat timing on their parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - fa21afb
     - With the stubs
   * - Top VSS drop, worst
     - 2.238% (15.67 mV, tile 7's mouth)
     - 1.28% (8.98 mV at link_driver_15184, 216.49, 246.24)
   * - Top VDD drop, worst
     - 1.82%
     - 1.07% (7.49 mV at link_split_grt_18328, 309.80, 102.33)
   * - Worst VSS at tile 7's mouth
     - 15.67 mV
     - 7.15 mV
   * - Global route overflow (tracks)
     - 8
     - 10
   * - ECO end on the views, setup / hold (ps)
     - +4.7 / +6.7
     - +0.5 / +7.0
   * - Sign-off setup / hold, top (ps)
     - +13.7 / +6.7
     - +10.2 / +6.7
   * - Flat setup / hold (ps)
     - +2.7 / +6.0
     - +0.2 / +6.0
   * - Cells, top own / network
     - 43,089 / 338,705
     - 43,309 / 338,925

The flat setup path is ``cl_valid[28]`` into ``first_vector[5]`` of tile 7's
first ingress queue, the same kind of path as before (``cl_valid[24]`` into
tile 6). The flat hold path is a scan path inside tile 1. The ir check asked
for the pending row of the drop to be removed, which this change does.

A clean build of commit 89955ed, which holds this change, gave the same DEF
of the top byte for byte and the same figures in its full sign-off (record
release-1.2).

Weak points
-----------

Flat setup keeps 0.2 ps, against 2.7 ps in the layout of fa21afb. The
global route's overflow rose from 8 to 10 tracks, which detailed routing
cleared (pending row top-overflow).
