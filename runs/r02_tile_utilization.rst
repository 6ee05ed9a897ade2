r02 and r03: tile outline and utilization
=========================================

r02 sized the tile from the synthesized area with scan flip-flops
(1,889 + 163 um2), times 1.15 for repair and tree growth, over 0.54. It
routed with no violation, setup +69 ps and hold +9.5 ps, but at 50.9%
utilization. The measured growth from the scan netlist to the routed tile was
2,237 / 2,052, or 9%, not 15%.

r03 takes the measured growth (1.090, with the source run named in the
floorplan script) and fixes the rows first, in pairs, so that rounding no
longer loses half a point. It also keeps the nets between ports and their
buffers out of repair, because setup repair after the tree had moved the
loads of ``rst_n`` onto the port and sign-off's port buffer check failed.

.. list-table::
   :header-rows: 1

   * -
     - r02
     - r03
   * - die
     - 76.086 x 61.560 um
     - 73.872 x 59.940 um
   * - utilization (routed)
     - 50.9%
     - 54.0%
   * - cells (no taps or fill)
     - 15,934
     - 16,048
   * - setup, func, SS
     - +83 ps
     - +76 ps
   * - hold, func, FF
     - +9.4 ps
     - +9.8 ps

Figures are sign-off's, from ``signoff run signoff/mcs_tile.toml --only``
with the layout and timing groups, which passed in r03. The function groups
(bench, power, IR) were not run in these runs.

The abstract of r03 opens the M5 blockage in front of each signal pin, so the
top's router reaches the pins without ending inside a blockage. A route trial
at the top with 82 pins showed no violation with either abstract.
