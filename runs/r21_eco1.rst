r21: ECO 1, the output drop mask
================================

ECO 1 adds the output drop mask (``OUT_DROP_LO``, ``OUT_DROP_HI``) to the
routed top of release 1.1 as a scripted stage, ``make final-eco1``. The RTL,
testbench, scripts and database of release 1.1 are not changed: the RTL and
testbench changes are ``eco/rtl.patch`` and ``eco/tb.patch``, applied to
copies under ``build/eco1``, and the stage reads the 1.1 top's final database.
The plan and its review are in the specification (ECO 1) and the design
review (E-1 to E-8).

The stage
---------

``flow/eco1/carry_cones.py`` reads the synthesized patched top and the 1.1
final netlist and writes the patch: the fan-in cones of the 224 select
registers, the 32 ``HRDATA`` outputs, the 128 new flip-flops and the three new
gates, 717 logic cells with 471 ends in the start database (register outputs
by register name, ports, tile pins). ``flow/top/eco1.tcl`` then creates the
cells, moves each changed D pin and port buffer input to its new cone, sweeps
the 431 start cells whose outputs died, places every new cell at the mean of
its pins and legalizes the new cells alone, joins the gates to the tree,
stitches the new flip-flops into the top chain on port 34 (300 to 428), and
routes the nets whose pins changed. It repairs on extracted wires in rounds,
with every start cell held and every start net held that the patch left
alone, and the final stage of release 1.1 fills and writes the views.

.. code-block:: text

   patch: eco1_leaf_u_control_top_rst_n takes the 48 new loads of u_control.top_rst_n
   patch: 880 cells created
   patch: 431 dead cells swept
   clock: u_select.u_applied_gate.u_icg (64 flip-flops) on clknet_0_clock_registers_center_east, beside clkbuf_leaf_3_clock_registers_center_east
   patch: 609 nets lose their wires
   round 1, extracted: worst setup -0.9 ps (target 30.0), worst hold -48.8 ps (target 8.0)
   round 2, extracted: worst setup 27.3 ps (target 30.0), worst hold 10.2 ps (target 8.0)
   change: 1065 cells added, 431 removed, 0 resized, 0 moved

The stage takes about 2 minutes and the final stage 2 more.

Trials
------

Five trials of the stage, each judged on its extracted timing, came before
the one above.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 10 36

   * - trial
     - setup
     - hold
     - added
     - finding and fix
   * - gates on the net above the leaves, one gate for 64 flip-flops
     - +29.8 ps
     - +14.8 ps
     - 1,854
     - 955 hold buffers, 690 of them on output ports that met hold by 34 ps
       on extracted wires: repair ran on estimates and touched start nets.
       Start nets that the patch left alone are held from then on.
   * - gates on the trunk's tap net
     - +2.6 ps
     - +13.2 ps
     - 2,889
     - The tap net's new route was 10 fF longer and every leaf behind it
       32 ps late at FF. The tap nets are never joined again.
   * - every start net held
     - -418 ps
     - -5.5 ps
     - 1,149
     - ``u_control.top_rst_n`` took 48 new loads on a held net (796 ps
       slew). A start net that the patch loads more than four times gets a
       buffer of its own for the new loads, and only untouched nets are held.
   * - touched nets free
     - +6.4 ps
     - -5.5 ps
     - 1,196
     - Still on the tap net. Gates back on the net above the leaves, and a
       gate of more than 32 flip-flops drives them through leaf buffers.
   * - the stage above, scan enables repaired in the functional mode
     - +26.6 ps
     - +10.2 ps
     - 1,072
     - Sign-off's electrical check: 130 scan enable pins of the new
       flip-flops at 501 ps slew, since repair saw ``scan_en`` as a
       constant. The slew repair now runs with the test inputs free.

Sign-off
--------

The last trial's layout, signed off with ``signoff/mcs_top_eco1.toml`` in
this checkout's build, passed every check but ``record``, which had no row
yet (the release run records it, r22):

.. code-block:: text

   PASS  frozen       11 of 11 items passed
           note: placement: frozen.except allows 431 changes
           note: clock_tree: frozen.except allows 133 changes
   PASS  electrical   19 of 19 items passed
   PASS  slack        66 of 66 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 3 of 6946 compare points rest on 20000 random cycles (u_control.slot_grant_q[1], u_control.slot_grant_q[2], u_control.slot_grant_q[3])
   PASS  mutants      2 of 2 items passed
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        7 of 7 items passed
   figures: power_mw=16.236 setup_slack_ns=0.040989 hold_slack_ns=0.010034 cells_added=1065 cells_removed=431 cells_resized=0 cells_moved=0 nets_rerouted=2258

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - ECO'd top
     - target
   * - setup at SS, top (sign-off)
     - +40.1 ps
     - +41.0 ps
     - at least +25 ps
   * - hold at FF, top (sign-off)
     - +10.8 ps
     - +10.0 ps
     - at least +5 ps
   * - setup at SS, flat, every mode
     - +48.0 ps
     - +47.3 ps
     - at least +25 ps
   * - hold at FF, flat, every mode
     - +10.8 ps
     - +10.8 ps
     - at least +5 ps
   * - clock gate enables, flat
     - 744, +130.2 / +34.2 ps
     - 747, +129.5 / +34.4 ps
     - 0 ps
   * - power at the workload
     - 16.161 mW
     - 16.236 mW
     - at most 16.5 mW
   * - IR sum VDD / VSS / VDD_SW
     - 0.88 / 0.92 / 0.57%
     - 0.87 / 0.94 / 0.57%
     - 3%
   * - top IR VDD / VSS / VDD_SW
     - 0.56 / 0.60 / 0.31%
     - 0.55 / 0.61 / 0.31%
     - 1.9%
   * - placed cells of the top
     - 17,762
     - 18,396
     - estimate 19,000

The top's worst hold path is the one of release 1.1 (``u_control.phase[5]``
to ``u_center.tile_store_q[157]``, a scan input), 0.8 ps closer, because the
three gates joined that leaf level's net and it was routed again. The new
paths have margin: the worst ``HRDATA`` output reads +47 ps at SS on
extracted wires. The own checks on the ECO'd top (``make eco1-checks``) all
passed: flat timing in every mode at SS and FF, SLVT (3 SLVT cells of
18,396), channels, the IR sum, the proof of the final netlist against the
patched RTL (EQUIVALENT), scan shift through all 36 chains with the top chain
on port 34 at 428, the reset simulations, the clamp simulation and the clamp
structure probe, and each check's bad input. The hand-off views of the ECO'd
top were written (39 files), and its abstract equals release 1.1's in size
and all 2,824 pins (``make check-eco1-lef``; a copy with one pin moved fails).

Mutants
-------

At the release draw the design's own testbench (patched) catches 27 of 30
and 19 of 20. The survivors are 2, 23 and 107 of release 1.1 (a residue gate
held open) and 6, the test enable of a residue gate stuck at 0, which shows
only in a shift. The clock gating testbench catches all four. In the
release run (r22) sign-off set mutant 6 aside by its scan mode rule and drew
another, which was caught, so the release counts 28 of 30. The draw hit
two lines of the ECO's own modules (``clamp_next`` stuck at 1 and an
``index_q`` bit), both caught. Beyond the draw, the patched testbench was
run on copies of the patched RTL with the applied mask taken straight from
the registers, taken one slot late, with a dropped output also left out of
the grant, and with the drop registers' reset removed: each fails, and the
patched RTL passes. With the applied mask's reset removed it passes, since
the first slot after a reset grants nothing (E-1).

Testbench patch
---------------

``eco/tb.patch`` adds to the locked testbench and its model, and changes six
of its lines:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - lines of the locked testbench
     - change and reason
   * - 27, 1879, 1893, 1912
     - the ``+drop`` option, counters and a progress line, to turn drop
       traffic on and report it
   * - 117, 156
     - the slot's mask, a flight flag and coverage counters, for the model
       and the end-of-run report
   * - 315 to 380
     - the line card marks a cell that got a dropped grant and counts it
       when it retires, so every such cell is seen to retire
   * - 476, 518, 555, 572
     - the model holds, resets, reads and writes ``OUT_DROP_LO`` and
       ``OUT_DROP_HI``
   * - 547, 587
     - the model counts dropped grants, and the slot takes its mask from
       phase 0 and zeroes the dropped selects
   * - 669, 899
     - the model keeps the last slot's mask and the grant bits seen on the
       returns, for the utilization figure
   * - 827 (changed)
     - utilization counts a dropped output as granted when the slot's grant
       return carried it, so the figure stays the scheduler's
   * - 906, 1207
     - drop writes recorded by phase, beside a ``PWR_CTRL`` write and at
       ``rst_n``, for coverage
   * - 1236
     - drop-write tasks and ``load_slots``, which without ``+drop`` is the
       old ``slots``
   * - 1315 (changed)
     - during ``rst_n`` both drop registers are written too, and must be
       ignored, with the reset length kept
   * - 1326, 1340 (changed)
     - the workload and ``sw_off`` runs call ``load_slots(470)``, so outputs
       are dropped while throughput is measured
   * - 1532
     - the random runs hold a few outputs dropped and write the registers
       in random phases
   * - 1545 to 1590
     - the resets runs set masks before ``rst_n``, read both registers and
       write one in the first slot, and write beside ``SW_RESET``
   * - 1672 to 1767 (one comment changed)
     - the clamp runs write drops beside ``CLAMP`` and ``SW_RESET`` changes
       and hold a mask through the 260-slot clamp
   * - 1767, 1787 (changed)
     - the registers run reads the new reset values, and the unmapped range
       now starts at 0x020
   * - 1820, 1829
     - both registers back to back in every phase and in both orders, read
       at once, with held and idle transfers
   * - 1857, 1923
     - the end-of-run drop report, which fails a ``+drop`` run whose drops
       were not exercised

Eight of the twelve runs carry ``+drop``. Random seed 1, fair seed 4, resets
seed 6 and clamp seed 9 never write the registers and show the release 1.1
behaviour; they also pass on the release 1.1 RTL.

The release 1.1 hold change
---------------------------

The top's worst hold at FF went from +14.0 ps in release 1.0 to +10.8 ps in
release 1.1. The 1.1 path runs from ``u_control.phase[5]`` (SDFHx1, LVT)
to the scan input of ``u_center.tile_store_q[157]``, the same in every mode,
and this pairing did not exist in release 1.0: the smaller tile moved the
center about 6.5 um west, and the stitch by location gave new chain
neighbours. In 1.0 the worst was ``u_pair2.choice_q[8]`` to
``u_pair2.choice_store_q[22]`` at +14.0 ps (+23.0 ps in 1.1). In 1.1 the
two flip-flops are 2.4 um apart on leaves 2 and 6 of
``clock_registers_center_east``, which share ``clkbuf_0``. The launch clock
arrives at 203.6 ps and the capture at 234.1 ps; after 24.8 ps of
reconvergence credit, 5.7 ps of skew remains. The data path is 31.7 ps, the
flip-flop's own clock to output with no buffer, because the route stage's
setup repair made ``phase[5]`` LVT; with the RVT flip-flop the path has
+19.2 ps. The flow repairs hold to a 10 ps margin, and the 1.1 path sits at
that target, so the figure comes from the new chain order and that swap, not
from the clock tree.


What failed or went unchecked
-----------------------------

* The drop registers take whole words; byte and halfword writes are
  neither tested nor guarded (E-3).
* A mutant that takes the reset out of the applied mask's gate is invisible
  at the ports (E-1).
* The release mutant draw reached the ECO's own lines only twice; the
  targeted bad copies above stand in for the rest, and no other draw of the
  ECO's lines was run.
* The ECO stage's repair targets (setup +30, hold +8 ps on its own
  estimates) are the stage's; the release targets are judged by sign-off
  and flat timing.
* DRC reads a sample of windows; the draws on the ECO'd GDS are in
  ``runs/drc_draws.rst``.

