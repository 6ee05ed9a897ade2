r23: the 900 MHz speed grade, starting point and first layout
=============================================================

Starting point
--------------

Release 1.2's layouts (clean build of 978ebcf: the tile, the top with ECO 1,
and both flat) were timed with ``flow/checks/flat_timing.tcl`` in sta, with
copies of that commit's constraints in which the functional period is
1111 ps. External delays stayed as they were, and the tile's loop, won-bit,
control and test budgets were cut by 139 ps so that it kept its internal
share. The top alone was not timed, since the script times the top only with
the eight tile netlists. The shift mode was not run.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS, ps
     - setup TNS, ps
     - failing endpoints
     - hold WNS, ps
     - at 1.25 ns, setup / hold
   * - flat ``func`` SS
     - -91.7
     - -29,634
     - 1,043
     - 29.2
     - +47.3 / +29.2
   * - flat ``func`` FF
     - +206.2
     - 0
     - 0
     - 10.8
     - +345.2 / +10.8
   * - flat ``func_sw_off`` SS
     - -91.7
     - -25,640
     - 986
     - 29.2
     - +47.3 / +29.2
   * - tile ``func`` SS
     - -51.8
     - -1,301
     - 68
     - 36.3
     - +87.2 / +36.3
   * - tile ``func`` FF
     - +224.5
     - 0
     - 0
     - 10.8
     - +224.5 / +10.8

Setup at SS moved by exactly the 139 ps of period. The classes, their worst
paths and the fixes are in the specification (Speed grades). Three findings
decided the plan. Wire is at most 33 ps of any failing path, so the hops'
layers and the placement were not the cause. The failing paths were nearly
all RVT (94.7% of the flat design's cells, 19 SLVT cells), so threshold
assignment had the most to give. The worst return path ran through six
BUFx2 and BUFx3 repeaters of about 50 ps each (607 ps of buffers in all),
and the grant count (32-bit ripple, 28 levels, -88.6 ps) failed as badly as
the loop, off the loop.

.. code-block:: text

   won-bit return  -91.7  u_center.won[2] -> u_tile0/g_lane[2].u_lane.u_decode.g_beat[1].beat_residue[2]
                          arrival 1476 = cells 1080 + wire 30; 18 levels (13 buffers); Vt 17 R / 3 L / 0 SL
   hop             -87.2  u_tile0/u_loop.loop_bus[116] -> u_center.won[36]
                          arrival 1457 = cells 1063 + wire 33; 25 levels (12 buffers); Vt 11 R / 16 L / 0 SL
   weight stage    -51.8  u_tile4/g_lane[6].u_lane.u_decode.age[0] -> u_tile4/u_weight.g_row[5].g_column[6].g_pair.order
                          arrival 1454 = cells 1078 + wire 2; 23 levels; Vt 23 R / 1 L / 0 SL

Attempt 1: synthesis and layout against 1.111 ns
------------------------------------------------

The first fix of the plan's table was applied to every class at once, since
each class's worst path was cells, and RVT cells at that. Synthesis of both
levels and every repair of the layout now read the 900 MHz functional
constraints, with LVT free and SLVT allowed as before (the top's repair bars
SLVT, the tile's gates too). The output drop mask came in through the RTL.
The tile's core was fixed at release 1.2's 208 rows of 1297 sites, since the
synthesized area had changed and the first run of the floorplan shrank the
die by 0.32 um. Useful skew, retiming and SLVT were held back for classes
that stayed short, and none did.

Results in the working build of commit 8c1e3b8, from sign-off's slack and
power checks run alone (``--only timing,power``) and the project's flat
timing:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 1.111 ns
     - attempt 1 at 1.111 ns
     - attempt 1 at 1.25 ns
   * - tile setup at SS / hold at FF
     - -51.8 / +10.8 ps
     - +52.4 / +9.1 ps
     - 
   * - top setup at SS / hold at FF
     - 
     - +18.0 / +12.9 ps
     - 
   * - flat setup at SS / hold at FF
     - -91.7 / +10.8 ps
     - +22.1 / +9.8 ps
     - +161.1 / +9.8 ps
   * - tile cells, SLVT / LVT / RVT
     - 2 / 227 / 13,976
     - 184 / 1,303 / 12,881
     - 
   * - top cells, SLVT / LVT / RVT
     - 3 / 5,058 / 13,335
     - 4 / 8,724 / 10,875
     - 
   * - tile power at the workload
     - 1.52 mW at 800 MHz
     - 1.748 mW at 900 MHz
     - 
   * - top's own power at the workload
     - 4.04 mW at 800 MHz
     - 4.729 mW at 900 MHz
     - 

The class table below repeats the starting point's analysis on attempt 1
(flat ``func_900`` at SS, setup; hold at FF, scan links included). Nothing
fails. The worst path is now an AHB-Lite write, ``HWDATA[0]`` to
``u_control.slot_offset[11]`` (+22.1 ps), where ``u_control`` is clocked
48 ps before the mean arrival that the port budget counts from and a hold
buffer sits on the path. Six classes lie between +22 and +41 ps, and 107
endpoints have less than 50 ps.

.. list-table::
   :header-rows: 1

   * - class
     - setup, ps (release 1.2)
     - hold, ps
     - worst path: cell / wire, levels (buffers), Vt R / L / SL
   * - weight stage
     - +47.2 (-51.8)
     - +12.5
     - 972 / 2, 18 (2), 9 / 10 / 1
   * - tile tree
     - +41.1 (-44.3)
     - +10.3
     - 978 / 3, 20 (5), 22 / 0 / 0
   * - hop
     - +33.2 (-87.2)
     - +54.2
     - 955 / 47, 26 (13), 3 / 25 / 0
   * - pair merge
     - +192.9 (passed)
     - +17.6
     - 791 / 23, 19 (18), 16 / 5 / 0
   * - center merge
     - +39.7 (-79.4)
     - +15.2
     - 940 / 37, 30 (17), 1 / 31 / 0
   * - return of the won bits
     - +36.1 (-91.7)
     - +94.8
     - 930 / 36, 17 (13), 7 / 12 / 0
   * - residue clear
     - +76.2 (-2.5)
     - +10.6
     - 927 / 15, 23 (8), 12 / 10 / 1
   * - ports
     - +22.1 (-72.0)
     - +17.8
     - 368 / 45, 10 (7), 3 / 8 / 0
   * - clock gate enables
     - +35.4 (-9.5)
     - +33.7
     - 345 / 1, 11 (5), 3 / 5 / 4
   * - other (counters, ``req_ready``)
     - +61.9 (-88.6)
     - +9.8
     - 961 / 1, 20 (6), 13 / 7 / 0

The tile's worst tree path is still all RVT: synthesis and repair took LVT
only where a path needed it. With the period at 1.25 ns every class gains
exactly 139 ps. The top alone and the shift mode were not part of this
class analysis; flat timing covers the shift mode.

The tile's LVT count rose from 1.6% to 9.1% and the top's from 27.5% to
44.5%. SLVT stayed at 1.3% of the tile and 0.0% of the top, far below 35%.
The block's power at 900 MHz is 4.729 + 8 x 1.748 = 18.71 mW against the
grade's 19.5 mW, and the tile's 1.748 mW is 96% of its 1.83 mW. The top's
flow reported 0 routing violations. The 800 MHz figures of each level and the
whole sign-off follow in the release record.
