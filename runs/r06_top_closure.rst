r06: top clock trunk, repair margin and band layers
===================================================

After the control unit's change (the switched tiles' reset register now loads
at the slot boundary) the top was rerun from the new netlist. It ended at
-3.8 ps of setup at SS, on a tile 0 ``up_`` hop and on the port path
``scan_in[28]`` to ``u_tile7/scan_in[0]``, and the skew script failed at SS:

.. code-block:: text

   u_tile0  20.3 235.6 147.9 383.4 240 353.0 386.1  15.2 30.5 over
   u_tile4  21.5 202.4 148.1 350.6 240 353.0 381.5 -15.7 31.0 over
   u_tile7  21.2 234.9 148.0 383.0 240 349.8 381.5  16.7 33.2 over

Cause
-----

The tree builder made one tree over the 1,202 registers and the eight tile
clock pins. Each tile pin was a leaf of its own, reached through five or six
buffers on branches that wandered along the band: tile 3 was fed from a
buffer at x = 402 um, 110 um east of its pin, and half of the center's
registers went west to x = 158 um and back. The tool's report read
``Latency 199.7 - 371.4 ps, skew 171.7 ps`` and kept 48 ps back for routing
against the limit of 30 ps. The tile pins' latency was mostly wire and the
registers' mostly cells, so the two moved apart between the placement
estimate and extraction: the west half of the tree read 20 ps slower
extracted, the east half not at all. At SS the tile pins spread over 33 ps
(202 to 236 ps) and the hop registers over 36 ps (350 to 386 ps). Any change
of the netlist gives the builder another tree and another spread.

Setup was repaired to zero at routing, with no margin, and the repair ended
at -7.3 ps on the global routes. The routing hook picked the far hops' nets by
their own pins, so the repeated middle of a far hop, between tile 2 and the
center, was left free: 53.5% of the far hops' east-west wire was on M6, and
20% on M2.

Fix
---

The clock is now built as a trunk (``flow/top/clock_trunk.tcl``). A root
buffer under the port drives a split under the center, then a repeater, a
branch buffer and a pair buffer on each branch, and a leaf buffer right under
each tile's clock pin, every branch with the same cells and lengths. The
registers are taken in six groups by place (each pair of tiles with its pair
node, and the center's two halves), each on a tap beside a pair buffer, and
the tree builder makes only the groups' trees, with no skew on purpose. Each
tap is then delayed by buffers until its group meets the tiles' clock,
including the tile's own tree read from its timing view at the pin's slew, at
SS and FF. This balance runs on global routes at the tree step and again at
routing, on estimates from the extraction rules. The skew script now reads
global routes at the tree step too. The trunk's nets are named apart from its
buffers, because sign-off's SPEF reader took the nodes of a net named like an
instance (``clock_pair3:37``) for that instance's pins and dropped them.

Setup repair at routing aims at 40 ps in hand, and repeats while setup on the
new global routes holds less than half of that. The routing hook follows each
hop through its repeaters and keeps the long nets of the far hops on M5 to M7.
In the center's band rows a third of M4 and M6 is held back from the router.
Capping the cell density of the center's band rows moved the merge logic
under tiles 3 and 4 (67 to 74% of M4 there), and a region that kept the
center's cells in its column gave 74 to 76%, so neither was kept.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup, func, SS (flow / sign-off)
     - -3.8 ps / not run
     - +8.4 / +16.9 ps
   * - hold, func, FF (flow / sign-off)
     - +12.3 ps / not run
     - +12.8 / +12.4 ps
   * - worst ``up_`` hop, tile 0 and tile 7
     - -4 and +30 ps
     - +8 and +38 ps
   * - tile-to-center skew, SS (worst tile)
     - 33.2 ps (u_tile7)
     - 13.3 ps (u_tile4)
   * - tile-to-center skew, FF (worst tile)
     - not reached
     - 7.5 ps (u_tile4)
   * - port registers from the mean, SS
     - 18.5 ps
     - 9.9 ps
   * - clock skew, port skew, clock slew (sign-off)
     - not run
     - 17.9 ps, 11.0 ps, 31.0 ps
   * - clock cells
     - 89, 6 to 10 deep
     - 107 (18 trunk, 6 taps, 19 delay, 64 in the group trees)
   * - center band segment at global routing, M4 and M6
     - 67.8% and 54.3%
     - 55.3% and 52.6%
   * - center band segment at placement, M4
     - 66.0%
     - 55.3%
   * - worst other band segment at global routing
     - 62.2% (tile 4, M4)
     - 60.4% (tile 4, M6)
   * - far hops' east-west wire on M6 (routed)
     - 53.5%
     - 92.3%
   * - global routing, tracks over the adjusted capacity
     - 317
     - 3,958
   * - routing violations, routing time
     - 0, 100 s
     - 0, 193 s

Open points
-----------

The repair met its 40 ps on the global routes (39.7 ps), and extraction read
8.4 ps, so detailed routing cost the far hops about 31 ps. The global routes'
overflow against the adjusted capacity grew twelvefold, mostly in the band,
though every edge still had free tracks and the router ended clean. The band
figures move by several points from small changes of the router's settings,
so the 4.6 points under the limit at tile 4 are less than they seem. The
trunk is alike on every branch, but after routing the east tiles' pins arrive
up to 9 ps later than the west tiles' at SS, and the groups' offsets on global
routes and extracted differ by up to 6 ps.

Sign-off ran the groups lock, placement, routing, grid, slack, clocks,
electrical, sdc, constrained, exceptions, drc, lvs and macros on this layout,
and all 13 passed (66 slack items over the three modes and three corners).
The DRC deck ran on 132 of the die's 657 windows, as it samples them, and
155,785 markers in 18 rules that stock blocks also break were not judged. LVS
traced metal and vias to the cells' pins, since the kit has no LVS deck, and
did not look inside the tile. The tile was timed by its Liberty views, not
flat. Antenna, power, IR drop, crossings and the other groups were not run.
