r01: first synthesis and the weight width
=========================================

The first synthesis of both levels at W = 6 ran at the slow corner with
registers kept by name. The tile was also synthesized at W = 5 and W = 7 on
copies of the RTL, changing only the package parameter.

.. list-table::
   :header-rows: 1

   * - W
     - tile cells
     - top own cells
   * - 5
     - 13,714
     - 8,345
   * - 6
     - 14,329
     - 8,613
   * - 7
     - 14,662
     - 9,343

The tile has 2,236 flip-flops and 16 clock gates at every W. The weight width
moves the tile by only 2% per bit, because the tile trees look up a
registered pair order and carry the weight only through multiplexers.

The estimates of 25,000 placed cells per tile and 19,000 at the top are not
reached at any accepted W. The first placed tile with scan flip-flops held
16,382 instances with taps (r02), and the top about 12,500 with its port
buffers (r04). W = 7 would come nearest, but only by about 2%, and it adds 16
loop wires per tile beat, which takes the worst spine band segment from 64.8%
to about 70% of its adjusted M4 tracks (r04) against the limit of 65%. W
stays at 6, and the estimates are taken as too high. The design is not padded
to reach them.
