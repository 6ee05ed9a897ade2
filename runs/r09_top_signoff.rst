r09: first whole sign-off of the top
====================================

``signoff run signoff/mcs_top.toml -j 8`` ran on the r08 top (commit
a772d5d) with the tile of r07, and ended in ``SIGNOFF FAIL mcs_top: 27
passed; failed: structure, ir, record``. The verdict and failure lines are
kept in ``runs/signoff_mcs_top.txt``.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 33 s
   FAIL  ir           2 of 3 items passed, 518 s
           fail drop/VDD_SW: 2.1249 % (at most 1.9), 14.9 mV at u_tile7 (681.912, 54.357)
   ERROR record       0 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +2.2 ps
   * - hold slack, worst mode and corner
     - +8.6 ps
   * - clock skew, port skew, clock slew
     - 14.9 ps, 8.4 ps, 33.1 ps
   * - placed cells of the top, cells of all levels
     - 18,155 and 123,192
   * - power at the workload (typical)
     - 35.5 mW
   * - IR drop, VDD / VSS / VDD_SW (limit 1.9%)
     - 1.40% / 1.29% / 2.12%

``structure`` failed on 36 AHB-Lite inputs that the register map does not
read (``HADDR[1:0]``, ``HSIZE``, ``HTRANS[0]``, ``HWDATA[31:2]``) and the two
constant responses ``HREADYOUT`` and ``HRESP``. Both follow from the
interface document, and the configuration now lists them under
``[[allow]]`` with that reason. ``--only structure`` then passed 7 of 7.

``ir`` failed on ``VDD_SW``. Each switched tile has one ``VDD_SW`` bump in
the north row, which meets the mesh at one or two feed points, and the far
east tile is worst. The project's IR sum reads 3.08% for u_tile7 at 1.25 times
the workload's power (0.174% in the tile, 2.294% in the top over the tile),
against 3%, and 2.13% to 2.75% for tiles 4 to 6. More ``VDD_SW`` feed points
over tiles 4 to 7 (a second bump, or the bump's pad straps as sources) is the
next layout change. ``record`` needs a row of the top's figures, which a
whole run with ``--record`` writes once ``ir`` passes.

Flat timing of both levels on the same layouts passed in every mode at SS
and FF: setup +5.8 ps and hold +10.1 ps worst, in func. The flow's own
extracted report read -5 ps of setup at SS where sign-off reads +2.2 ps.
