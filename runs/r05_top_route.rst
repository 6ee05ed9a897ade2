r05: top clock tree, routing and first sign-off groups
======================================================

The top ran from floorplan to GDS on the r03 tile (die 724.5 x 87.75 um,
channels 10.368 um). The tree is balanced to the tiles' insertion delay from
their timing views (157 ps at SS, 93 ps at FF). The router ended with no
violation, and about 1,500 hold buffers were added at routing.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, SS (flow / sign-off)
     - +55 / +71 ps
   * - hold, func, FF (flow / sign-off)
     - +12.5 / +10 ps
   * - worst ``up_`` hop, tile 0 and tile 7
     - +59 ps and +70 ps
   * - tile-to-center skew, SS and FF
     - 19.5 and 21.8 ps (u_tile7), budget 30 ps
   * - clock skew, port skew, clock slew (sign-off)
     - 23.9 ps, 15.2 ps, 25.9 ps

Band track use at global routing was first 73.9% of M4 with the pair nodes
under the channels. Moving them under tiles 1, 3, 4 and 6 brought the worst
band segment to 60.4% (tile 4). The segment under the center reads 67% of M4.
It is not part of the spine band, but it is over 65% and is listed as open.

Sign-off's layout and timing groups on this top passed lock, placement,
routing, clocks, electrical, sdc, constrained and exceptions. Three failed:

* ``slack output_setup/shift``: -1.240 ns at SS from ``scan_clamp`` through
  the clamps of the switched tiles to ``scan_out``. ``scan_clamp`` is static
  through a test, so the shift mode now holds it at 0 by case analysis.
* ``grid fed``: no feed points were given. The configuration now includes the
  bump feed points that the floorplan generates.
* ``drc`` and ``lvs``: the tile's GDS path was wrong in the configuration.

Only 265 of the 664 far-hop nets stayed on M6 over their whole length. The
hold margin at FF is thin (+10 ps on a ``scan_in[32]`` path).
