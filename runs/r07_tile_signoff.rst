r07: whole sign-off of the tile
===============================

The first whole run of ``signoff run signoff/mcs_tile.toml`` on the r03 tile
passed every check but ``record``, which needs a committed row of figures.
The run was repeated with ``--record``, which ended in ``SIGNOFF PASS
mcs_tile: 26 passed``, and ``runs/signoff.csv`` holds its figures. The
verdict lines are kept in ``runs/signoff_mcs_tile.txt``.

.. code-block:: text

   PASS  gatesim      14 of 14 items passed, 364 s
   PASS  drc          3 of 3 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 439 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mcs_tile (not signed off): 26 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +75.9 ps
   * - hold slack, func, FF
     - +9.8 ps
   * - clock latency, skew, port skew
     - 157 ps, 6.4 ps, 3.4 ps
   * - utilization
     - 54.03%
   * - placed cells, synthesized cells
     - 16,048 and 14,329
   * - power at the workload (u_tile0, typical)
     - 3.92 mW
   * - IR drop (limit 0.5%)
     - 0.17% (1.2 mV)

Notes of the run: the RTL check compares with ``scan_en`` at 0, and 60 of
6,988 compare points (count bits of the lanes) rest on 20,000 random cycles
rather than a proof. ASAP7 has no LVS deck, so lvs traces metal to every pin.
DRC ran on 36 of 48 windows.
