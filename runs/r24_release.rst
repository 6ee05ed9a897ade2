r24: release 2.0
================

Release 2.0 is commit 31f804f: both levels laid out anew from the RTL with
the output drop mask, against the 900 MHz constraints (run r23), and signed
off at 800 and 900 MHz on the one layout. It was built as release 1.2 was, in
a fresh clone with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--record``, then the four runs of ``make release`` one by one.

The clean build ran at commit 2ca6774. Its ``make signoff`` took 113 minutes,
and every part passed but one bad input:

.. code-block:: text

   SIGNOFF PASS mcs_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mcs_tile_900: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcs_top_900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   fault-reset-rtl: reset branch at mcs_select.sv line 53 never taken
   fault-reset-rtl         0.4 s  exit 0  RESET PASS: no unknown output
   make signoff: FAIL: netlist-sim-faults

The reset simulation's bad input takes the first reset branch of
``mcs_select`` out. With the drop mask in the RTL, that branch is the applied
mask's, whose missing reset shows at no output: the first slot after a reset
grants nothing, and the mask loads before the next one (finding E-1). The
clock gating testbench catches that fault; the reset simulation cannot.
Commit 914f719 lets the fault script pick a branch (and removes the ECO 1
picture from doc/), and 31f804f points the
bad input at the select registers' branch. Neither changes a file that
synthesis, the layout or sign-off reads. In the same clone, checked out at
31f804f over the same build folder:

.. code-block:: text

   fault-reset-rtl: reset branch at mcs_select.sv line 74 never taken
   fault-reset-rtl         0.3 s  exit 1  ERROR: tests/xprop/mcs_reset_tb.sv:154: RESET FAIL: 120 errors
   fault-reset-rtl: the broken input is caught, as expected
   make netlist-sim-faults: exit 0

Release bars, the four runs of ``make release`` (the 900 MHz top's ran with
the clone at 31f804f):

.. code-block:: text

   SIGNOFF PASS mcs_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS mcs_tile_900: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcs_top_900: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` does not apply in a clone; in the project's own checkout the limits
and the testbench equal their master copies. The GDS and DEF of both levels
equal those of this checkout's build in run r23 (tile ``0232eecd...``, top
``2617171b...``), so the DRC draws of that build read the release GDS. The
hand-off manifest says "with uncommitted changes", since the record's file
had just been renewed in the clone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz
     - 800 MHz
     - release 1.2
   * - setup at SS, sign-off, tile / top
     - +52.4 / +18.0 ps
     - +84.1 / +157.0 ps
     - +94.9 / +41.0 ps
   * - hold at FF, sign-off, tile / top
     - +9.1 / +12.9 ps
     - +9.1 / +12.9 ps
     - +10.1 / +10.0 ps
   * - setup at SS / hold at FF, flat, every mode
     - +22.1 / +9.8 ps
     - +161.1 / +9.8 ps
     - +47.3 / +10.8 ps
   * - tile alone, setup at SS / hold at FF, every mode
     - +41.1 / +9.8 ps
     - +80.1 / +9.8 ps
     - 
   * - clock gate enables, flat, setup / hold (747 gates)
     - +35.4 / +33.7 ps
     - +174.4 / +33.7 ps
     - +129.5 / +34.4 ps
   * - power at the workload, tile / block
     - 1.748 / 18.711 mW
     - 1.556 / 16.652 mW
     - 1.524 / 16.236 mW
   * - IR drop, tile VDD / VSS
     - 0.154 / 0.171%
     - 0.137 / 0.152%
     - 0.14%
   * - IR drop, top VDD / VSS / VDD_SW
     - 0.601 / 0.615 / 0.359%
     - 0.535 / 0.547 / 0.320%
     - 0.55 / 0.61 / 0.31%
   * - IR sum at 1.25 times the power, VDD / VSS / VDD_SW
     - 0.944 / 0.981 / 0.642%
     - 0.840 / 0.874 / 0.571%
     - 0.87 / 0.94 / 0.57%
   * - mutants with the design's own testbench, tile / top
     - 29 of 30, 20 of 20 / 28 of 30, 19 of 20
     - the same
     - the same

The tile's 800 MHz setup (+84.1 ps) is set by a port path, whose share is
the same at both grades; its register paths gain the full 139 ps. The top's
and the flat worst setup paths at both grades are the AHB-Lite write
``HWDATA[0]`` to ``u_control.slot_offset[11]``, and the worst flat hold path
is a scan link in tile 6 (``u_weight.key_valid[3]`` to
``g_lane[4].u_lane.u_ingress.beat[0]``, SI) at +9.8 ps.

Every project check passed on the release layouts: flat timing in all five
modes at SS and FF, the tile alone, SLVT (tile 1.3%, top 0.0%), the tile
floorplan (53.72%), channels (10.314 um), the IR sum at both grades, the
equivalence of the synthesized top and both final netlists, scan shift
through 36 chains (top chains of 332), the reset and clamp simulations, the
clamp structure probe, clock skew at SS and FF, the pin order documents, the
drop register store testbench, the clock gating testbench on three broken
gate enables, the abstract against release 1.2's pins, and each check's bad
input (the reset simulation's at 31f804f, above). The mutant survivors are
those of releases 1.1 and 1.2 (tile 1; top 2, 23 and 107, a residue gate
held open), which the clock gating testbench catches; the draw reached no
line of the drop mask.
