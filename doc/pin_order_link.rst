Tile link pin order
===================

Each tile carries the link pins of its eight lanes on its north edge, where
the link layer meets the block. Lane 0 of the tile (global lane 8t) is at the
west end and lane 7 (global lane 8t+7) at the east end. The top's link port of
every pin lies directly above it, so the block's ports keep the same order,
from lane 0 at the west end of the strip to lane 63 at the east end.

Order within a lane
-------------------

Every lane has 38 pins, placed west to east in the order below. Lane i of the
tile uses bit i of the one-bit buses and bits 16i+15 to 16i of the data
buses. The data bits run from the lowest bit at the west end to the highest
at the east end.

.. list-table::
   :header-rows: 1
   :widths: 15 45 10 30

   * - position
     - tile pin
     - dir
     - top port (tile t)
   * - 0
     - ``req_valid[i]``
     - in
     - ``req_valid[8t+i]``
   * - 1
     - ``req_first[i]``
     - in
     - ``req_first[8t+i]``
   * - 2
     - ``req_restart[i]``
     - in
     - ``req_restart[8t+i]``
   * - 3 to 18
     - ``req_data[16i]`` to ``req_data[16i+15]``
     - in
     - ``req_data[128t+16i]`` upwards
   * - 19
     - ``req_ready[i]``
     - out
     - ``req_ready[8t+i]``
   * - 20
     - ``gnt_valid[i]``
     - out
     - ``gnt_valid[8t+i]``
   * - 21
     - ``gnt_restart[i]``
     - out
     - ``gnt_restart[8t+i]``
   * - 22 to 37
     - ``gnt_data[16i]`` to ``gnt_data[16i+15]``
     - out
     - ``gnt_data[128t+16i]`` upwards

The request pins come first and the grant pins follow, so the inputs and
outputs of a lane form two runs that the link layer can route apart.

Geometry
--------

The north edge is cut into eight equal spans, one for each lane. The 38 pins
of a lane sit on M5 in the middle of their span, at a pitch of a whole number
of M5 tracks (0.048 um), the widest that fits the span. For a tile 76 to
82 um wide this is four or five tracks (0.19 or 0.24 um). The pin positions
follow the tile's outline, which is derived from the synthesized area, so
read them from the tile's abstract (LEF) rather than from this page. Only
the order given here is fixed.

The floorplan scripts take the order from one procedure, which the top's
floorplan uses as well, so the tile pins and the block's ports cannot
disagree.
