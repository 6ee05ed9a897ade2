r17 to r19: clock gates by slot phase, and a tree for power
===========================================================

Release 1.0 (run r16) drew 35.43 mW at the sustained workload, at the typical
corner, as sign-off's power check measures it, and a tile 3.92 mW. The power
check's table of every instance, summed by kind with
``flow/checks/power_split.py``, shows that almost all of it is clock:

.. code-block:: text

   mcs_tile, release 1.0 (r16)
   kind               count  internal mW  switching mW  total mW  share
   flip-flops          2236        2.166         0.025     2.191  55.9%
   clock tree           129        0.460         0.730     1.190  30.4%
   clock gates           16        0.031         0.042     0.073   1.9%
   logic              13667        0.153         0.311     0.466  11.9%

   mcs_top, release 1.0 (r16), each tile at 3.920 mW
   flip-flops          1202        1.209         0.032     1.241   3.5%
   clock tree           107        0.319         0.480     0.800   2.3%
   logic              17296        0.660         1.358     2.028   5.7%
   hardened blocks        8        0.000         0.000    31.363  88.5%

Every tile flip-flop drew 0.94 to 1.13 uW, so each was clocked in every cycle,
also those behind the lanes' head and ingress gates, which stay open at the
workload. The largest groups were the residue (512 flip-flops, 0.50 mW), the
staged masks (512, 0.50 mW), the winner weights (288, 0.28 mW) and indices
(192, 0.18 mW), the loop bus (128, 0.14 mW) and the grant data (128, 0.13 mW).
Most of them load in one or two phases of the slot. The top's own logic draws
4.07 mW, so the tile is where the power is, and the top's RTL is unchanged.

Change
------

The tile's registers are gated by slot phase as the specification's Clock
gates section plans (93 gates a tile in place of 16, each gate in place of
its group's enable multiplexer). The plan was reviewed before the RTL was
written (design review, G-1 to G-5). The RTL changed in the lane, grant
decode, link ingress, loop port, weight unit and tile modules, for this power
split alone. All twelve runs of the testbench pass unchanged. The tile's
outline follows its smaller synthesized area (72.198 x 58.320 um against
73.872 x 59.940), and the top's floorplan follows the tile's abstract.

r17 built the tile's tree with the tree builder's default leaf slew aim
(37.5 ps). Most gates drive their 16 registers directly and came out as x5 to
x8 cells, which drew 0.24 mW. r18 aims the leaves at 60 ps at SS, which is
about 43 ps at the typical corner where the clock slew limit is 60 ps. The
gates then draw 0.19 mW and the tree 0.38 mW, but the tree builder still
chose x4 to x8 gates, a third of them SLVT, since it sizes a gate as a
buffer of its cluster. r19 keeps the gates to LVT and RVT cells of x4 or
less, because a gate draws power at its clock pin in every cycle whether it
opens or not, and lets the tree put a buffer below a gate where its cluster
needs one (the winner gates with 176 registers each). The gates then draw
0.14 mW, the tree 0.39 mW, and the tile's setup margin in the flow rose from
+58 to +77 ps. Each step was judged at the power check of the routed tile.

Power of the tile
-----------------

.. list-table::
   :header-rows: 1

   * - kind
     - r16 (1.0)
     - r17
     - r18
     - r19 (1.1)
   * - flip-flops
     - 2.191
     - 0.661
     - 0.660
     - 0.663
   * - clock tree
     - 1.190 (129 buffers)
     - 0.440 (57)
     - 0.383 (85)
     - 0.391 (96)
   * - clock gates
     - 0.073 (16)
     - 0.237 (93)
     - 0.191 (93)
     - 0.138 (93)
   * - logic
     - 0.466
     - 0.329
     - 0.335
     - 0.332
   * - total, mW
     - 3.920
     - 1.667
     - 1.569
     - 1.524

The tree's own power by level, from ``flow/checks/clock_tree_power.py`` (level
1 is driven by the clock pin; flip-flops at a level are clocked from the level
above):

.. code-block:: text

   r16 (1.0)                                  r18                                        r19 (1.1)
   level buf tree mW gates gate mW flops      level buf tree mW gates gate mW flops      level buf tree mW gates gate mW flops
       1   1   0.007     0   0.000     0          1   1   0.012     0   0.000     0          1   1   0.011     0   0.000     0
       2   1   0.012     0   0.000     0          2   3   0.035     2   0.001     0          2   6   0.038     0   0.000     0
       3   6   0.043     0   0.000     0          3  18   0.204     3   0.003     0          3  12   0.140     5   0.004     0
       4   8   0.084     9   0.021     0          4  31   0.088    88   0.187     0          4  12   0.044    88   0.134     0
       5  47   0.426     7   0.053     0          5  32   0.045     0   0.000  1728          5  65   0.157     0   0.000   825
       6  66   0.618     0   0.000   828          6   0   0.000     0   0.000   508          6   0   0.000     0   0.000  1411
       7   0   0.000     0   0.000  1408

The part of the tree above the gates (levels 1 to 3) switches in every cycle
and draws most of the tree's power, 0.19 mW in r19. Below the gates and the
free clusters the 65 buffers of r19 draw 0.16 mW, against 1.04 mW for the
last two levels of release 1.0.

The register groups of r19: the loop bus (on the free clock) 0.145 mW,
residue 0.131 (0.26 uW a flip-flop, clocked in 2 of 8 cycles), grant data
0.079 (5 of 8), winner weights 0.050 and indices 0.028 (1 of 8), staged masks
0.004 (a section is written about once in 64 slots at the workload).

Power of the top
----------------

The top's RTL and flow did not change. Its own part moved little, and the
eight tiles took the saving (sign-off's power check of the whole top, r19):

.. list-table::
   :header-rows: 1

   * - kind
     - r16 (1.0)
     - r19 (1.1)
   * - flip-flops
     - 1.241 (1,202)
     - 1.233 (1,202)
   * - clock tree
     - 0.800 (107 buffers)
     - 0.801 (98)
   * - logic
     - 2.028
     - 1.935
   * - eight tiles
     - 31.363
     - 12.192
   * - total, mW
     - 35.432
     - 16.161

Timing
------

The tile's setup margin in the flow at SS was +81 ps in r17, +58 ps in r18
(slower leaves) and +77 ps in r19. Hold stays repaired to 10 ps. The top, built
on the r18 tile (r19: setup +40.1 ps, hold +10.8 ps):

.. code-block:: text

   signoff run signoff/mcs_top.toml --only slack,clocks,electrical (r18)
   PASS  slack        66 of 66 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       15 of 15 items passed
   figures: period_ns=1.25 setup_slack_ns=0.043284 hold_slack_ns=0.01485

   flat timing (r18), 744 clock gate enables in the tiles
   func         SS  setup WNS 56.6  hold WNS 39.0   clock gate enables: setup 126.7 ps, hold 68.8 ps
   func         FF  setup WNS 347.6 hold WNS 10.1   clock gate enables: setup 391.5 ps, hold 26.0 ps

Mutants with the testbench alone
--------------------------------

A trial of sign-off's mutants check with the design's own testbench alone (as
a release counts them) on the tile left two survivors, 29 of 30 and 19 of 20
caught: mutant 1 holds a residue gate's enable open in every phase, and
mutant 100 takes the reset out of a section gate's enable. Neither changes a
port. The clock gating testbench is extended to every new gate for them.
