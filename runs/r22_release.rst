r22: release 1.2
================

Release 1.2 is commit 978ebcf: the tile and top of release 1.1 and ECO 1 on
that top (run r21). It was built as release 1.1 was (run r20), in a fresh
clone of that commit with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--record``, which now ends with ECO 1, its sign-off, its own
checks and its hand-off, then the release bars of the three configurations.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record                      89 min
   SIGNOFF PASS mcs_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mcs_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   make signoff: every level signed off, and the project's own checks pass

   release bars, the three runs of make release
   SIGNOFF PASS mcs_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS mcs_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The three release runs are the commands of ``make release``, run one by one
in the clone as soon as each level's record row was written, two of them
while ``make signoff`` was still on ECO 1's own checks, so that the machine's
idle cores served. ``lock`` does not apply in a clone; in the project's own
checkout the limits, the RTL and the testbench equal their master copies.

The build rebuilt release 1.1 exactly: the top's GDS has the digest of run
r20 (``b7b7c058...``), the tile's too, and the record's tile and top rows
came out unchanged. The ECO'd top's GDS (``0595c0dd...``) and DEF equal those
of this checkout's build in run r21, so the DRC draws of that build read this
GDS (``runs/drc_draws.rst``). The record gained the 16 figures of
``mcs_top_eco1``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (ECO'd top)
     - release 1.1 (top)
   * - setup at SS, worst of every mode, sign-off
     - +41.0 ps
     - +40.1 ps
   * - hold at FF, worst of every mode, sign-off
     - +10.0 ps
     - +10.8 ps
   * - setup at SS, flat, every mode
     - +47.3 ps
     - +48.0 ps
   * - hold at FF, flat, every mode
     - +10.8 ps
     - +10.8 ps
   * - power at the workload, typical (goal at most 16.5 mW)
     - 16.236 mW
     - 16.161 mW
   * - top IR drop, VDD / VSS / VDD_SW
     - 0.55 / 0.61 / 0.31%
     - 0.56 / 0.60 / 0.31%
   * - IR sum at 1.25 times, VDD / VSS / VDD_SW
     - 0.87 / 0.94 / 0.57%
     - 0.88 / 0.92 / 0.57%
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 1,065, 431, 0, 0; 2,258
     - not applicable
   * - placed cells of the top
     - 18,396
     - 17,762
   * - mutants with the design's own testbench (bars 85% and 70%)
     - 28 of 30, 19 of 20 (survivors 2, 23, 107)
     - 28 of 30, 19 of 20 (survivors 2, 23, 107)

The tile is release 1.1's (setup +94.9 ps, hold +10.1 ps, 1.524 mW).

Own checks
----------

``make signoff`` ran every own check of release 1.1 on the 1.1 layouts, then
``make eco1-checks`` on the ECO'd top: the frozen exceptions equal to the
committed copy, flat timing in every mode at SS and FF, the worst paths,
SLVT, channels, the IR sum, the final netlist proved equal to the patched
RTL, scan shift through every chain (the top chain on port 34 at 428), the
reset simulations, the clamp simulation and the clamp structure probe, and
the bad input of each. ``make handoff-eco1`` wrote the ECO'd top's views with
their manifest and found its abstract equal to release 1.1's in size and
every pin; ``make fault-eco1-lef`` saw the comparison fail on a copy with one
pin moved.

Lines from the clean build's log, ECO'd top:

.. code-block:: text

   eco1: frozen exceptions equal the committed copy
   flat timing: func         SS  setup WNS     47.3 TNS        0.0  hold WNS     29.2 TNS        0.0  tile registers' hold     38.4 ps
   flat timing: func         SS  747 clock gate enables, setup    129.5 ps, hold     82.1 ps
   flat timing: func         FF  setup WNS    345.2 TNS        0.0  hold WNS     10.8 TNS        0.0  tile registers' hold     10.8 ps
   flat timing: func         FF  747 clock gate enables, setup    398.7 ps, hold     34.4 ps
   flat timing: shift        FF  setup WNS   4608.0 TNS        0.0  hold WNS     11.0 TNS        0.0  tile registers' hold     14.7 ps
   PASS  mcs_top   SLVT 3 of 18396 cells, 0.0% (at most 35); LVT 5064, RVT 13329; left out: 103480 fill, decap and tap, 8 hardened blocks
   PASS  VDD            (0.143% tile VDD + 0.549% top) x 1.25 = 0.866% (at most 3%)
   PASS  VDD_SW         (0.143% tile VDD + 0.313% top) x 1.25 = 0.571% (at most 3%)
   PASS  VSS            (0.144% tile VSS + 0.611% top) x 1.25 = 0.943% (at most 3%)
   Verdict: EQUIVALENT (exit 0)
   scan-sim-all-on         1.4 s  exit 0  SCAN PASS scan_clamp 0: 36 chains shifted, 0 clamped ports held at 0
   scan-sim-sw-off         1.0 s  exit 0  SCAN PASS scan_clamp 1: 20 chains shifted, 16 clamped ports held at 0
   reset-sim-netlist       0.9 s  exit 0  RESET PASS: no unknown output
   clamp-sim               2.0 s  exit 0  CLAMP PASS: no unknown block output or always-on flop, full throughput on outputs 0 to 31
   fault caught  flat_timing
   fault caught  equiv_final_top
   fault-scan-top: the broken input is caught, as expected
   lef pins: PASS, size and all 2824 pins equal
   fault caught  eco1_lef
   eco1-checks: every own check of the ECO'd top passes

What failed or went unchecked
-----------------------------

* Nothing failed in the release build.
* The survivors and untested cases of run r21 stand: mutants 2, 23 and 107
  with the design's own testbench (mutant 6, which r21's run counted as a
  fourth, shows only in scan mode, and the release run set it aside by rule
  and drew another), the reset of the applied mask's gate, and byte writes
  to the drop registers.
* DRC reads a sample of the top's windows (``runs/drc_draws.rst``).
