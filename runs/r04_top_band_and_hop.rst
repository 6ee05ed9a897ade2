r04: top placement, band tracks and hop timing
==============================================

The first top placement used the tile abstract of r02 (81.3 x 65.9 um), a die
of 784 x 93.7 um (8.4:1), 10.26 um channels and a 25.11 um spine band.

Band track use after global routing, as a share of the adjusted M4 tracks,
peaked at 64.8% under tile 4 and 63.0% under tile 3, against the limit of
65%. M6 stayed at 54% or less. Most of M2 is kept for the band's cells
(adjustment 0.8). With the platform's 0.25 on M2, M4 peaked at 47%, but the
router then put about 185 long wires on M2 at tile 3.

The hop paths missed setup before repair:

.. list-table::
   :header-rows: 1

   * - wires estimated from
     - worst ``up_`` hop
     - worst path
   * - placement
     - -0.092 ns (tile 7)
     - -0.136 ns
   * - global routing
     - -0.122 ns (tile 7)
     - -0.193 ns
   * - after setup repair
     - +0.100 (tile 0), +0.110 ns (tile 7)
     - +0.076 ns

The placement flow then gained a saved setup repair (r05). The flow
constraints left ``scan_mode`` free, which timed a false path from
``scan_mode`` through the clamp enables into the merge at -1.22 ns, so setup
is repaired with the functional constraints only.
