r10: bump feed points over the whole pad
========================================

``signoff run signoff/mcs_top.toml --only ir`` on the r09 top (layout of
commit a772d5d), with the bump feed points of commit 3745aa2.

r09 failed ``ir`` on ``VDD_SW``: 2.12% at u_tile7 against the top's share of
1.9%. The current file of that run showed where the drop sat: each
``VDD_SW`` bump was fed at a single point at its pad's center, and the whole
current of one tile (5.6 mA) ran 5 um north along the 1.6 um M9 strap to the
first M8 crossing of its net before it spread into the mesh.

.. code-block:: text

   M9,514.4320,68.8750,M9,514.4320,69.8700,5.586e-03
   ...
   M9,514.4320,73.0700,M9,514.9450,73.5290,5.586e-03

That run of M9 alone is about 1.2 ohm, 6 to 7 mV of the 14.9 mV. The landing
pad is 16 um square and joins every strap of its net that lies under it
along the whole overlap, which always crosses an M8 strap of the net (10.8 um
pitch). The floorplan's bump script now gives each bump's contact as points
on each own strap's center line, one strap width apart, tiling the overlap.
The bumps, their nets and the grid are unchanged.

.. list-table::
   :header-rows: 1

   * - top drop at the workload's power (limit 1.9%)
     - r09
     - r10
   * - ``VDD``
     - 1.40%
     - 0.74%
   * - ``VSS``
     - 1.29%
     - 0.91%
   * - ``VDD_SW``, worst (u_tile7)
     - 2.12%
     - 1.00%

The project's IR sum had read 3.08% for u_tile7 in r09. Part of that was its
own error: it derived the supply from the report's millivolts, which are
rounded to 0.1 mV, and so read 0.7012 V and 1.2 mV of drop too much. It now
takes the supply as 0.7 V and fails if the report disagrees by over 1%. On
r10 it reads, at 1.25 times the workload's power with the tile's 0.174%:
u_tile4 0.90%, u_tile5 0.95%, u_tile6 1.16%, u_tile7 1.47%; VDD 1.14%,
VSS 1.33% (limit 3%).
