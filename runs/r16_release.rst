r16: release 1.0
================

Release 1.0 is commit cb27e0a. It was built by ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of that commit with an empty
build folder, followed by ``make release`` in the same clone. The first
rebuilt both levels from RTL to GDS and hand-off views, ran ``signoff run``
on each level, the project's own checks and each of them on its bad input,
and wrote the hand-off folder. The second ran ``signoff run --release`` on
both levels. The command lines and their last lines:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record                      48 min
   SIGNOFF PASS mcs_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   make signoff: every level signed off, and the project's own checks pass

   make release                                             24 min
   SIGNOFF PASS mcs_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` compares the limits with master copies that lie outside a clone, so
it does not apply there. In the project's own checkout the limits equal the
master copies. With ``--record`` the ``record`` check writes the figures
into ``runs/signoff.csv`` instead of comparing them, and the file came out
unchanged. In the release runs ``record`` compared them and passed (tile 17
of 17, top 18 of 18). The GDS and DEF of both levels have the same digests
as those of runs r07 (tile) and r12 (top), so the layouts, and every layout
figure of those runs, are
unchanged. Since the clean build of r13 the commits added
own checks (equivalence of the top and of the final netlists, the pin order
documents, the worst paths), the IR views and the manifest of the hand-off,
and the testbench's twelfth run (run r14).

The same build had been made once before at commit 661780d, whose only
difference is that run, with the same verdicts (tile 26 and top 28 checks,
release 27 and 29) and the same figures.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup at SS, worst of every mode
     - +75.9 ps
     - +37.0 ps (``u_tile0/up_weight[55]`` to ``u_center.beat_tile_q[27]``)
   * - hold at FF, worst of every mode
     - +9.8 ps
     - +14.0 ps (``u_pair2.choice_q[8]`` to ``u_pair2.choice_store_q[22]``, scan input)
   * - die area (goal at most 4,430 and 63,600 um2)
     - 4,427.9 um2
     - 63,571.7 um2
   * - static IR drop, worst rail
     - 0.17% (VDD)
     - 1.00% (VDD_SW at ``u_tile7``)
   * - power at the workload, typical
     - 3.92 mW
     - 35.43 mW, the eight tiles included
   * - DRC windows read by the default draw
     - 36 of 48, no violation
     - 132 of 657, no violation

Mutants at the release, where only the design's own testbench counts:

.. list-table::
   :header-rows: 1

   * -
     - tile
     - top
   * - over all modules (bar 85%)
     - 28 of 30 (93.3%; 2 others proved equivalent)
     - 30 of 30 (100%; 1 set aside)
   * - control logic (bar 70%)
     - 17 of 20 (85%)
     - 19 of 20 (95%; 1 set aside)
   * - survivors
     - 5, 7, 93 and 104 (a head clock gate held open), 90 (winner registers' load enable stuck at 1)
     - 98 (winner registers' load enable inverted)

Every survivor changes no port of the block, as run r14 shows side by side.
The top's mutant 12 (the reset taken out of a head gate's enable), a
survivor at the release of commit 661780d, is now caught by the twelfth run,
a second start from random register values.

Own checks
----------

Lines from the run's log, with the level of each flat timing session and the
stage of each clock skew line added:

.. code-block:: text

   flat timing, block: func         SS  setup WNS     50.1 TNS        0.0  hold WNS     37.2 TNS        0.0  tile registers' hold     39.6 ps
   flat timing, block: func         FF  setup WNS    335.6 TNS        0.0  hold WNS     10.1 TNS        0.0  tile registers' hold     10.1 ps
   flat timing, block: func_sw_off  SS  setup WNS     50.1 TNS        0.0  hold WNS     39.6 TNS        0.0  tile registers' hold     39.6 ps
   flat timing, block: func_sw_off  FF  setup WNS    335.6 TNS        0.0  hold WNS     10.1 TNS        0.0  tile registers' hold     10.1 ps
   flat timing, block: shift        SS  setup WNS   4336.7 TNS        0.0  hold WNS     37.2 TNS        0.0  tile registers' hold     49.1 ps
   flat timing, block: shift        FF  setup WNS   4646.4 TNS        0.0  hold WNS     13.5 TNS        0.0  tile registers' hold     13.5 ps
   flat timing, tile:  func         SS  setup WNS     65.8 TNS        0.0  hold WNS     39.6 TNS        0.0  tile registers' hold     39.6 ps
   flat timing, tile:  func         FF  setup WNS    226.8 TNS        0.0  hold WNS     10.1 TNS        0.0  tile registers' hold     10.1 ps
   flat timing, tile:  shift        SS  setup WNS   4422.1 TNS        0.0  hold WNS     49.1 TNS        0.0  tile registers' hold     49.1 ps
   flat timing, tile:  shift        FF  setup WNS   4681.6 TNS        0.0  hold WNS     13.5 TNS        0.0  tile registers' hold     13.5 ps
   PASS  mcs_tile  SLVT 18 of 16048 cells, 0.1% (at most 35); LVT 249, RVT 15781; left out: 21198 fill, decap and tap, 0 hardened blocks
   PASS  mcs_top   SLVT 1 of 18605 cells, 0.0% (at most 35); LVT 6673, RVT 11931; left out: 104169 fill, decap and tap, 8 hardened blocks
   PASS  u_tile0-tile1    channel 10.368 um (0 to 12)
   PASS  u_tile1-tile2    channel 10.368 um (0 to 12)
   PASS  u_tile2-tile3    channel 10.368 um (0 to 12)
   PASS  u_tile4-tile5    channel 10.368 um (0 to 12)
   PASS  u_tile5-tile6    channel 10.368 um (0 to 12)
   PASS  u_tile6-tile7    channel 10.368 um (0 to 12)
   PASS  VDD            (0.174% tile VDD + 0.739% top) x 1.25 = 1.141% (at most 3%)
   PASS  VDD_SW         (0.174% tile VDD + 1.001% top) x 1.25 = 1.468% (at most 3%)
   PASS  VSS            (0.155% tile VSS + 0.909% top) x 1.25 = 1.330% (at most 3%)
   PASS  VDD_SW u_tile4 (0.174% tile + 0.546% top over the tile) x 1.25 = 0.899% (at most 3%)
   PASS  VDD_SW u_tile5 (0.174% tile + 0.586% top over the tile) x 1.25 = 0.950% (at most 3%)
   PASS  VDD_SW u_tile6 (0.174% tile + 0.757% top over the tile) x 1.25 = 1.163% (at most 3%)
   PASS  VDD_SW u_tile7 (0.174% tile + 1.001% top over the tile) x 1.25 = 1.468% (at most 3%)
   scan-sim-all-on         1.2 s  exit 0  SCAN PASS scan_clamp 0: 36 chains shifted, 0 clamped ports held at 0
   scan-sim-sw-off         0.8 s  exit 0  SCAN PASS scan_clamp 1: 20 chains shifted, 16 clamped ports held at 0
   reset-sim-rtl           0.2 s  exit 0  RESET PASS: no unknown output
   reset-sim-netlist       0.8 s  exit 0  RESET PASS: no unknown output
   CLAMP first slot complete 11 cycles after release, 10146 always-on flops checked from here on
   CLAMP throughput: 9056 of 9056 requested output-slots granted (100.00%), 283 of 283 slots with all 32 outputs requested and granted
   CLAMP PASS: no unknown block output or always-on flop, full throughput on outputs 0 to 31
   clamp-sim               1.4 s  exit 0  CLAMP PASS: no unknown block output or always-on flop, full throughput on outputs 0 to 31
   CLAMPS PASS every output bit is clamped by its tile's enable: 0 exceptions
   CLAMPS PASS no cell sits between a tile output and its clamp: 0 exceptions
   clock skew after the tree at SS: PASS
   clock skew after the tree at FF: PASS
   clock skew, final, at SS: PASS
   clock skew, final, at FF: PASS
   pin order docs: doc/pin_order_link.rst equals the floorplan's
   pin order docs: doc/pin_order_xbar.rst equals the floorplan's
   fault caught  ir_sum_over
   fault caught  ir_sum_missing
   fault caught  channels
   fault caught  slvt
   fault caught  tile_floorplan
   fault caught  flat_timing
   fault caught  pin_order_link
   fault caught  pin_order_xbar
   fault caught  equiv_top
   fault caught  equiv_final_tile
   fault caught  equiv_final_top
   fault-scan-top: the broken input is caught, as expected
   fault-scan-tile: the broken input is caught, as expected
   fault-reset-rtl: the broken input is caught, as expected
   fault-clamp-bypass: the broken input is caught, as expected
   fault-clamp-invert: the broken input is caught, as expected
   fault-clamp-structure: the broken input is caught, as expected
   manifest: 39 files from 26 sources, written to build/handoff/MANIFEST.tsv
   make signoff: every level signed off, and the project's own checks pass


Worst paths
-----------

The three worst paths of each mode at SS and FF, from flat timing of the
whole block (both levels' final netlists and parasitics) and from the tile
alone, as ``make worst-paths`` lists them. Slacks are in ps.

.. code-block:: text

   session                check slack_ps  startpoint -> endpoint
   flat/func_FF           setup    335.6  HWDATA[1] -> u_control.tile_rst_n[7]$_SDFF_PP0_/D
   flat/func_FF           setup    343.0  rst_n -> u_reset_sync.stage_q[0]$_DFF_PN0_/RESETN
   flat/func_FF           setup    343.0  rst_n -> u_reset_sync.stage_q[1]$_DFF_PN0_/RESETN
   flat/func_FF           hold      10.1  u_tile7/g_lane[1].u_lane.u_decode.gnt_data[8]$_SDFF_PP0_/QN -> u_tile7/g_lane[4].u_lane.u_ingress.staged_mask[49]$_SDFFE_PP0P_/SI
   flat/func_FF           hold      11.3  u_tile7/u_weight.key_valid[3]$_SDFFE_PP0P_/QN -> u_tile7/g_lane[2].u_lane.u_decode.residue[43]$_SDFF_PP0_/SI
   flat/func_FF           hold      11.3  u_tile7/g_lane[6].u_lane.u_ingress.req_ready$_SDFF_PP0_/QN -> u_tile7/g_lane[6].u_lane.u_ingress.partial_count[4]$_SDFF_PP0_/SI
   flat/func_SS           setup     50.1  u_center.won[50]$_SDFF_PP0_/QN -> u_tile7/g_lane[6].u_lane.u_decode.gnt_data[2]$_SDFF_PP0_/D
   flat/func_SS           setup     52.2  u_tile0/u_loop.loop_bus[71]$_SDFF_PP0_/QN -> u_center.beat_tile_q[27]$_DFF_P_/D
   flat/func_SS           setup     52.9  u_tile0/u_loop.loop_bus[58]$_SDFF_PP0_/QN -> u_center.beat_tile_q[21]$_DFF_P_/D
   flat/func_SS           hold      37.2  u_clamp_enable4.clamp_q$_SDFFE_PP1P_/QN -> u_center.won[42]$_SDFF_PP0_/SI
   flat/func_SS           hold      39.6  u_tile0/g_lane[3].u_lane.u_ingress.partial_count[5]$_SDFF_PP0_/QN -> u_tile0/g_lane[3].u_lane.u_decode.count[6]$_SDFF_PP0_/SI
   flat/func_SS           hold      39.8  u_tile0/g_lane[6].u_lane.u_ingress.req_ready$_SDFF_PP0_/QN -> u_tile0/g_lane[6].u_lane.u_ingress.partial_count[4]$_SDFF_PP0_/SI
   flat/func_sw_off_FF    setup    335.6  HWDATA[1] -> u_control.tile_rst_n[7]$_SDFF_PP0_/D
   flat/func_sw_off_FF    setup    343.0  rst_n -> u_reset_sync.stage_q[0]$_DFF_PN0_/RESETN
   flat/func_sw_off_FF    setup    343.0  rst_n -> u_reset_sync.stage_q[1]$_DFF_PN0_/RESETN
   flat/func_sw_off_FF    hold      10.1  u_tile7/g_lane[1].u_lane.u_decode.gnt_data[8]$_SDFF_PP0_/QN -> u_tile7/g_lane[4].u_lane.u_ingress.staged_mask[49]$_SDFFE_PP0P_/SI
   flat/func_sw_off_FF    hold      11.3  u_tile7/u_weight.key_valid[3]$_SDFFE_PP0P_/QN -> u_tile7/g_lane[2].u_lane.u_decode.residue[43]$_SDFF_PP0_/SI
   flat/func_sw_off_FF    hold      11.3  u_tile7/g_lane[6].u_lane.u_ingress.req_ready$_SDFF_PP0_/QN -> u_tile7/g_lane[6].u_lane.u_ingress.partial_count[4]$_SDFF_PP0_/SI
   flat/func_sw_off_SS    setup     50.1  u_center.won[50]$_SDFF_PP0_/QN -> u_tile7/g_lane[6].u_lane.u_decode.gnt_data[2]$_SDFF_PP0_/D
   flat/func_sw_off_SS    setup     52.9  u_tile0/u_loop.loop_bus[58]$_SDFF_PP0_/QN -> u_center.beat_tile_q[21]$_DFF_P_/D
   flat/func_sw_off_SS    setup     57.9  HWDATA[1] -> u_control.tile_rst_n[7]$_SDFF_PP0_/D
   flat/func_sw_off_SS    hold      39.6  u_tile0/g_lane[3].u_lane.u_ingress.partial_count[5]$_SDFF_PP0_/QN -> u_tile0/g_lane[3].u_lane.u_decode.count[6]$_SDFF_PP0_/SI
   flat/func_sw_off_SS    hold      39.8  u_tile0/g_lane[6].u_lane.u_ingress.req_ready$_SDFF_PP0_/QN -> u_tile0/g_lane[6].u_lane.u_ingress.partial_count[4]$_SDFF_PP0_/SI
   flat/func_sw_off_SS    hold      41.2  u_tile0/g_lane[2].u_lane.u_decode.gnt_data[10]$_SDFF_PP0_/QN -> u_tile0/g_lane[3].u_lane.u_decode.gnt_data[0]$_SDFF_PP0_/SI
   flat/shift_FF          setup   4646.4  HWDATA[1] -> u_control.tile_rst_n[7]$_SDFF_PP0_/D
   flat/shift_FF          setup   4648.5  rst_n -> u_control.tile_rst_n[1]$_DFF_P_/D
   flat/shift_FF          setup   4649.1  rst_n -> u_control.tile_rst_n[0]$_DFF_P_/D
   flat/shift_FF          hold      13.5  u_tile1/u_loop.loop_bus[25]$_SDFF_PP0_/QN -> u_tile1/u_loop.loop_bus[51]$_SDFF_PP0_/SI
   flat/shift_FF          hold      14.4  u_tile4/u_loop.loop_bus[26]$_SDFF_PP0_/QN -> u_tile4/u_loop.loop_bus[29]$_SDFF_PP0_/SI
   flat/shift_FF          hold      14.5  u_tile0/u_loop.loop_bus[68]$_SDFF_PP0_/QN -> u_tile0/u_loop.winner_weight[70]$_SDFFE_PP0P_/SI
   flat/shift_SS          setup   4336.7  rst_n -> u_control.tile_rst_n[1]$_DFF_P_/D
   flat/shift_SS          setup   4338.9  rst_n -> u_control.tile_rst_n[0]$_DFF_P_/D
   flat/shift_SS          setup   4368.9  HWDATA[1] -> u_control.tile_rst_n[7]$_SDFF_PP0_/D
   flat/shift_SS          hold      37.2  u_clamp_enable4.clamp_q$_SDFFE_PP1P_/QN -> u_center.won[42]$_SDFF_PP0_/SI
   flat/shift_SS          hold      48.7  u_control.phase[6]$_SDFF_PP0_/QN -> u_center.beat_tile_q[29]$_DFF_P_/SI
   flat/shift_SS          hold      49.1  u_tile0/u_loop.loop_bus[25]$_SDFF_PP0_/QN -> u_tile0/u_loop.loop_bus[51]$_SDFF_PP0_/SI
   tile/func_FF           setup    226.8  u_loop.loop_bus[30]$_SDFF_PP0_/QN -> up_weight[14]
   tile/func_FF           setup    229.6  u_loop.loop_bus[13]$_SDFF_PP0_/QN -> up_valid[13]
   tile/func_FF           setup    233.0  u_loop.loop_bus[123]$_SDFF_PP0_/QN -> up_wrap[11]
   tile/func_FF           hold      10.1  g_lane[1].u_lane.u_decode.gnt_data[8]$_SDFF_PP0_/QN -> g_lane[4].u_lane.u_ingress.staged_mask[49]$_SDFFE_PP0P_/SI
   tile/func_FF           hold      11.3  u_weight.key_valid[3]$_SDFFE_PP0P_/QN -> g_lane[2].u_lane.u_decode.residue[43]$_SDFF_PP0_/SI
   tile/func_FF           hold      11.3  g_lane[6].u_lane.u_ingress.req_ready$_SDFF_PP0_/QN -> g_lane[6].u_lane.u_ingress.partial_count[4]$_SDFF_PP0_/SI
   tile/func_SS           setup     65.8  u_weight.g_row[0].g_column[1].g_pair.order$_SDFFE_PP0P_/QN -> u_loop.loop_bus[113]$_SDFF_PP0_/D
   tile/func_SS           setup     71.2  tile_id[2] -> u_weight.g_row[0].g_column[7].g_pair.order$_SDFFE_PP0P_/D
   tile/func_SS           setup     71.4  g_lane[4].u_lane.u_decode.age[0]$_SDFFE_PP0P_/QN -> u_weight.g_row[3].g_column[4].g_pair.order$_SDFFE_PP0P_/D
   tile/func_SS           hold      39.6  g_lane[3].u_lane.u_ingress.partial_count[5]$_SDFF_PP0_/QN -> g_lane[3].u_lane.u_decode.count[6]$_SDFF_PP0_/SI
   tile/func_SS           hold      39.8  g_lane[6].u_lane.u_ingress.req_ready$_SDFF_PP0_/QN -> g_lane[6].u_lane.u_ingress.partial_count[4]$_SDFF_PP0_/SI
   tile/func_SS           hold      40.3  req_data[31] -> g_lane[1].u_lane.u_ingress.staged_mask[47]$_SDFFE_PP0P_/D
   tile/shift_FF          setup   4681.6  tile_id[2] -> u_weight.g_row[0].g_column[7].g_pair.order$_SDFFE_PP0P_/D
   tile/shift_FF          setup   4688.1  tile_id[2] -> u_weight.g_row[2].g_column[5].g_pair.order$_SDFFE_PP0P_/D
   tile/shift_FF          setup   4689.1  tile_id[2] -> u_weight.g_row[0].g_column[6].g_pair.order$_SDFFE_PP0P_/D
   tile/shift_FF          hold      13.5  u_loop.loop_bus[25]$_SDFF_PP0_/QN -> u_loop.loop_bus[51]$_SDFF_PP0_/SI
   tile/shift_FF          hold      14.4  u_loop.loop_bus[26]$_SDFF_PP0_/QN -> u_loop.loop_bus[29]$_SDFF_PP0_/SI
   tile/shift_FF          hold      14.5  u_loop.loop_bus[68]$_SDFF_PP0_/QN -> u_loop.winner_weight[70]$_SDFFE_PP0P_/SI
   tile/shift_SS          setup   4422.1  tile_id[2] -> u_weight.g_row[0].g_column[7].g_pair.order$_SDFFE_PP0P_/D
   tile/shift_SS          setup   4434.3  tile_id[2] -> u_weight.g_row[0].g_column[6].g_pair.order$_SDFFE_PP0P_/D
   tile/shift_SS          setup   4434.6  tile_id[2] -> u_weight.g_row[0].g_column[4].g_pair.order$_SDFFE_PP0P_/D
   tile/shift_SS          hold      49.1  u_loop.loop_bus[25]$_SDFF_PP0_/QN -> u_loop.loop_bus[51]$_SDFF_PP0_/SI
   tile/shift_SS          hold      51.5  u_loop.loop_bus[26]$_SDFF_PP0_/QN -> u_loop.loop_bus[29]$_SDFF_PP0_/SI
   tile/shift_SS          hold      53.1  u_loop.loop_bus[45]$_SDFF_PP0_/QN -> u_loop.loop_bus[43]$_SDFF_PP0_/SI

What limits each group:

* Flat, func and func_sw_off at SS, setup (+50.1 to +57.9): the hops of the
  grant loop across the strip. ``u_center.won`` to ``u_tile7`` is the down
  hop to the far east tile and its residue clear, and ``u_tile0/u_loop`` to
  ``u_center.beat_tile_q`` the up hop from the far west tile through its
  pair node into the center merge. Each crosses about 350 um of the spine
  band on M6, so wire delay binds. The third func_sw_off path is the
  AHB-Lite write into the tile reset register, held by its 560 ps input
  budget.
* Flat at FF, setup (+335.6 and more): the AHB-Lite and reset inputs,
  limited by their input delays. Every register-to-register path at FF has
  far more room.
* Flat hold at FF (+10.1 to +11.3) and the tile's hold at FF (the same
  paths): scan stitches between neighbouring flip-flops of a tile, where Q
  meets SI through a short wire. Hold repair adds delay up to its margin
  and no further, so these settle just above the 10 ps hold uncertainty
  that the constraints already subtract.
* Hold in shift at FF (+13.5 and more): scan stitches of the tile's loop
  registers, as in func. Hold at SS (+37.2 and more) is the same kind of
  path, with the slower cells' extra delay as room.
* Shift setup (+4,336 ps and more): inputs into the reset and control
  registers, timed against the 100 MHz shift clock, so far from binding.
* Tile at SS, setup (+65.8 to +71.4): the weight stage, from the age and
  order registers through the weight subtraction and the rotated priority
  into the tile tree's loop register, and ``tile_id`` into the order
  registers. Logic depth binds there, not wire.
* Tile at FF, setup (+226.8 and more): the tile's loop outputs to its
  ``up_`` pins, held by the output budget that the tile's constraints give
  the hop.

Hand-off
--------

``make signoff`` ends with ``make handoff-all``, which wrote 39 files into
``build/handoff`` (the manifest's own count, from 26 sources): GDS, LEF,
Liberty at SS, TT and FF, SPEF, netlists with and without supplies, the SDC
of each mode, UPF, pin lists, both pin order documents, the IR reports and
drop maps of each rail at both levels, and ``MANIFEST.tsv``, which names
commit cb27e0a. IR excerpts are in ``runs/ir_results.txt``.

Each timing view is written in a session that loads only its own corner,
from the views' SDC, which has no driving cells, so that a fast view cannot
take the slow corner's delays. The tile's views agree: the clock-to-output
of ``up_valid[0]`` (first table entry) is 272.6 ps at SS, 191.9 ps at TT and
146.9 ps at FF, and the clock tree latency 133.6, 99.5 and 80.1 ps. The
hand-off's own comparison of each view with the tile's timing passed at
every corner.

Not checked
-----------

* ``lock`` in the clone (it applies only in the project's own checkout).
* DRC outside the windows that the draws read: on the release GDS the
  draws of ``runs/drc_draws.rst`` read every one of the tile's 48 windows
  and 508 of the top's 657, and the top's other 149 were not read.
* LVS: the kit has no LVS deck, and sign-off traced metal and vias to the
  cells' pins without extracting devices. Inside the tile views the top's
  trace does not look.
* Dynamic IR drop and electromigration, which no target names.
* The three grant count bits of the top and 60 lane count bits of the
  tile that sign-off's RTL check leaves to random cycles, which the
  project's own proofs cover instead (run r15).
