r25: spare cells at both levels
===============================

Release 2.0's RTL was laid out again with the spare cell pool of the
specification (Spare cells), at 900 MHz with OCV and 35 ps of uncertainty,
in release 2.0's outline, tile positions, channels, pins and bump plan. The
spares join in a stage of their own after placement (``flow/tile/spares.tcl``,
``flow/top/spares.tcl``, over ``flow/common/spares.tcl``). Four attempts were
made; the plan's review (P-1 to P-14) came in after the second.

Worked cases
------------

The four fixes of the plan were worked through release 2.0's routed layout
(clean build of 31f804f) with the final DEFs, the extracted parasitics and
the 900 MHz SDCs in OpenSTA, whose slacks came within about 8 ps of sign-off
(top alone +24.3 against +18.0 ps, tile +41.1 against sign-off's +52.4 and
the flow's +33.6 ps). The figures in the plan's table come from there: the
``HADDR`` paths into the address register +187 to +212 ps, ``req_ready`` of
lanes 0 to 7 +62 to +158 ps, the clamp enable registers to the merge +96,
+59, +98 and +40 ps and into tile 7's register +38 ps, the select D paths
+348 ps. A driver into one load through M2 and M3 at SS was timed on a
hand-written RC network:

.. code-block:: text

   L um   NAND2x1 RVT  NAND2x1 LVT  INVx2 RVT  INVx2 LVT   (cell + wire, ps)
   10         29.7         24.1        16.1       13.2
   20         42.1         34.1        22.7       18.6
   35         61.3         49.8        33.2       27.5
   50         81.3         66.4        44.3       36.7
   100       153.3        126.7        85.5       72.3

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - attempt
     - pool and change
     - tile, sign-off at 900 MHz
     - top, flow's final timing at 900 MHz
   * - 1
     - tile 12 islands, 164 spares; top 24 islands, 320
     - setup +41.0, hold +9.6 ps, power 1.777 mW, SIGNOFF PASS
     - setup -21.0 ps (``rst_n`` recovery at the reset synchronizer), flat
       -20.4 ps on ``req_first`` into tile 4
   * - 2
     - tile 180, top 336; tile link inputs at 660 ps
     - +37.6 / +7.5 ps (timing only)
     - -64.0 ps into the merge, ``rst_n`` -44.1 ps
   * - 3
     - the reviewed pool: tile 16 islands, 244 spares; top 24 islands, 368;
       phase ring held in the center; ``rst_n`` held high in shift
     - +23.3 / +9.3 ps (timing only)
     - +8.4 / +11 ps
   * - 4
     - the tile's fixed-share ports repaired with 30 ps in hand
     - +44.2 / +8.8 ps, power 1.763 mW, SIGNOFF PASS
     - +27.0 / +11 ps

Attempt 1. The tile signed off, but flat timing at the top missed by 20 ps
on ``req_first`` into tile 4:

.. code-block:: text

   req_first[35] (in)                   949.3
   input1099/Y (BUFx4_ASAP7_75t_R)      988.8
   hold12762/Y (BUFx2_ASAP7_75t_R)     1018.7
   hold39283/Y (BUFx2_ASAP7_75t_R)     1047.4
   u_tile4/req_first[3] (mcs_tile)     1047.5   required 1027.1   slack -20.4

The tile's setup arc on that pin was 262 ps against release 2.0's 225 ps:
release 2.0's tile had its link input paths in SLVT, left there by an early
repair, while the tile's own budget (600 ps outside) gave them +127 ps and
never asked for it. The top spends its port buffer and one or two hold
buffers ahead of each tile pin, 70 to 100 ps at SS, against the 40 ps that
600 ps allowed. The fix puts that in the budget: the tile's link inputs now
take 660 ps outside (the specification's Port budgets), and its outputs keep
600. The reset synchronizer's recovery miss came from the same kind of
chance: the shift mode's removal check on ``rst_n`` took five or six hold
buffers, which the functional recovery check then paid for.

Attempt 2. With the new tile views the top's timing-driven placement put
``u_control.beat_phase`` under tile 5 (x 472.7 um, release 2.0: 358.9 in the
center). That register selects the output of all four pair nodes, whose
result returns to the center in the same cycle, so the far pair's hops grew
to 336 um and the merge missed by 64 ps. The top now keeps the phase ring and
``beat_phase`` in a 6 um region at the center's middle, and its shift mode
holds ``rst_n`` high, as the scan testbench and a tester do, which removed
the hold buffers (recovery +142 ps in attempt 4).

Attempt 3 took the reviewed pool (below). The tile's worst paths were then
the link inputs at the new 660 ps (+23.3 ps), and the fixed-share ports
(``slot_offset`` into the weight unit's order registers) came to +30.3 ps.
Those ports have the same slack at both grades, so the 800 MHz target of
+25 ps binds them at 900 MHz, and the tile's repair had nothing that held
them there. Attempt 4 repairs them with 30 ps in hand
(``constraints/mcs_tile_flow.sdc``), which brought the tile to +44.2 ps at
900 MHz and +80.7 ps at 800 MHz (own timing of the tile alone).

Pool
----

The islands of attempt 4, after legalization (``spares.log`` of each level):

.. code-block:: text

   tile  lane0-7   small  at y 53.24, one under each lane's pins (2.5 um wide rows)
         middle0-3 full   at y 29.16, x 9.8 27.3 44.8 62.4
         south0-3  small  at y 10.44
   top   center_n0/n1 full at 348.0 / 363.1, y 79.7
         center_s0/s1 full at 340.5 / 370.7, y 8.3
         pair0-3      full at 124.2 289.3 421.9 586.9, y 9.4
         band0/2/5/7  small at 41.7 206.7 504.4 669.4, y 21.7
         clamp4-7     small at 397.5 481.8 579.0 640.6 (y 21.7, 21.7, 9.4, 21.7)
         strip0-7     gates at the tiles' middles, y 84.8

Each lane's ``req_ready`` register is within 12 um of its own island, lanes
3 to 5 (the tight ones) within 2 um (finding P-1):

.. code-block:: text

   lane  req_ready at     own island  distance (um)
   0     ( 2.5, 43.7)     lane0       11.8
   1     ( 8.7, 48.9)     lane1        9.0
   2     (18.4, 54.3)     lane2        5.2
   3     (30.5, 54.0)     lane3        1.4
   4     (41.1, 53.7)     lane4        1.8
   5     (47.4, 53.5)     lane5        1.6
   6     (54.0, 51.6)     lane6        4.9
   7     (64.7, 48.6)     lane7        6.1

Legalization moved no existing cell more than 1.1 um. The spares and their
tie cells take 41.1 um2 of the tile (1.04% of the core), beside the logic at
53.7%; the tile floorplan check reports both.

Results of attempt 4
--------------------

Sign-off of the working build at 900 MHz, equal by GDS and DEF digest to the
release build of run r27 (tile ``6753a9a3...``, top ``ef36455c...``), and the
project's own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r24)
     - attempt 4
     - cause of a change over 5 ps
   * - setup at SS, 900 MHz, tile / top / flat
     - +52.4 / +18.0 / +22.1 ps
     - +44.2 / +35.8 / +44.5 ps
     - tile, below
   * - setup at SS, 800 MHz, tile / top / flat
     - +84.1 / +157.0 / +161.1 ps
     - +82.8 / +174.8 / +183.5 ps
     -
   * - hold at FF, tile / top / flat
     - +9.1 / +12.9 / +9.8 ps
     - +8.8 / +10.5 / +9.4 ps
     -
   * - clock gate enables, 900 MHz setup / hold
     - +35.4 / +33.7 ps
     - +56.5 / +32.2 ps
     -
   * - power at the workload, tile / block, 900 MHz
     - 1.748 / 18.71 mW
     - 1.763 / 18.94 mW
     - the spares' clock pins, 23 uW a tile and 29 uW in the top
   * - IR sum at 1.25 times the 900 MHz power, VDD / VSS / VDD_SW
     - 0.94 / 0.98 / 0.64%
     - 0.97 / 1.12 / 0.68%
     -
   * - SLVT share, tile / top
     - 1.3% / 0.0%
     - 1.0% / 0.0%
     -
   * - tile utilization, logic (with spares)
     - 53.72%
     - 53.26% (54.31%)
     -
   * - band segment use, worst, center left out
     - 63.8%
     - 61.4%
     -
   * - placed cells, tile / top
     - 14,368 / 19,603
     - 14,761 / 19,098 (488 / 736 spares and ties)
     - the top lost about 1,200 repair and hold buffers (the ``rst_n`` hold
       string, the placement of ``beat_phase``)

The tile's setup at 900 MHz fell by 8.2 ps. Its worst path in release 2.0 was
a lane's residue into the loop bus register; in attempt 4 that path has
+98.6 ps in the project's own timing of the tile, and the worst is lane 1's
grant count into ``req_ready`` (+44.5 ps own, +44.2 sign-off), which had
+99.5 ps in release 2.0. Its D pin now carries two hold buffers (60 ps at
SS) in place of one (27 ps), put there by hold repair for the short
``req_restart`` path into the same pin, and its adder cells are RVT and LVT
where release 2.0's were faster. The top's hold fell by 2.4 ps and the flat
hold by 0.4 ps, both under 5 ps.

Own checks on attempt 4 in the working build: flat timing in every mode at
both grades at SS and FF (40 free spare clock gates counted apart, 747 gate
enables timed), equivalence of the final tile and top netlists to the RTL,
the clamp simulation with the spare flip-flops in its list (none unknown),
scan shift through all 36 chains, the reset simulations, the clamp
structure probe, the spare lists (244 and 368 spares, every free one tied),
the abstract pin comparison, the clock skew check and every bad input of
``make check-faults`` and ``make netlist-sim-faults``. Spare power at TT
(``make spare-power``):

.. code-block:: text

   spare power: mcs_tile at TT, period 1111 ps
   spare power: clocked  internal   23.410 uW, switching    0.000 uW, leakage   0.0274 uW
   spare power: all      internal   23.410 uW, switching    0.000 uW, leakage   0.1597 uW
   spare power: mcs_top at TT, period 1111 ps
   spare power: all      internal   29.299 uW, switching    0.000 uW, leakage   0.2405 uW
