r13: make signoff from a clean checkout
=======================================

``make signoff`` in a fresh clone of commit 99a1dd0, with an empty build
folder: synthesis, layout, GDS and views of the tile and the top, then
``signoff run`` on each level, then the project's own checks and each of
them on its bad input. It ran from 05:34 to 06:21 and ended with:

.. code-block:: text

   SIGNOFF PASS mcs_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mcs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   make signoff: every level signed off, and the project's own checks pass

``lock`` reads the limits' master copies, which lie outside a clone made
elsewhere, so it does not apply there; in the project's own checkout it
passed on both levels (runs r07 and r12). Both levels' figures equal the
recorded ones (``record`` 17 of 17 and 18 of 18): the layouts of a clean
build are the same as those of runs r07 and r12.

The first try, at commit 8ad190f, stopped at two faults of the make file:
the tile's sign-off found no tile GDS, and the top's no bump feed points,
since both were built only as inputs of other targets. Commit bd2bb33 made
them prerequisites of the sign-off targets.

Mutants, with the clock gating testbench in the benches:

.. list-table::
   :header-rows: 1

   * -
     - tile
     - top
   * - over all modules (at least 85%)
     - 30 of 30 (93.3% by the design's own bench)
     - 30 of 30 (96.7%)
   * - control logic (at least 70%)
     - 19 of 20 (85.0%)
     - 19 of 20 (95.0%)
   * - survivor
     - 90, winner registers' load enable stuck at 1
     - 98, the same enable inverted

The survivor at both levels is the load enable of the loop port's winner
registers (``rtl/mcs_loop_port.sv`` line 47). Every read of a winner
register falls before its own beat is cleared, so the value is the same
whichever phase loads it, and no port shows the change. The clock gating
testbench catches both on the RTL (``winner registers changed at the end of
phase 0``), but the mutants check runs a flattened netlist in which these
registers have no name, so that check of the bench does not run there, and
the check's proof of equivalence runs out of time.

The own checks on the clean build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, every mode at SS and FF
     - pass; worst setup +50.1 ps, hold +10.1 ps
   * - SLVT share
     - tile 0.1%, top 0.0%
   * - channels
     - 10.368 um
   * - IR sum at 1.25 times the workload's power
     - VDD 1.14%, VSS 1.33%, VDD_SW 1.47% (u_tile7)
   * - clock skew at SS and FF, after the tree and final
     - pass
   * - scan shift, reset, clamp simulations, clamp structure
     - pass
   * - bad inputs (``check-faults``, ``netlist-sim-faults``)
     - all 12 rejected

Sign-off's DRC runs the deck on a sample of windows (the top 132 of 657,
the tile 36 of 48), drawn by the run's seed. As a review of the windows
that the default draw leaves out, ``--only drc`` ran again on the same
layouts with seeds 2 and 3 for the tile and 2, 3 and 4 for the top. Every
draw passed. The windows of the different draws may overlap, so at most 528
of the top's 657 windows have been read, and the rest have not.

With the release bars (``signoff run CONFIG --release``) in the project's own
checkout, on the same layouts:

.. code-block:: text

   SIGNOFF PASS mcs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release only the design's own testbench counts for the mutants, not
the clock gating testbench. The tile then catches 28 of 30 (93.3%, bar 85%)
and 17 of 20 in control logic (85%, bar 70%), with the five clock gate and
winner enable survivors named before; the top 29 of 30 and 19 of 20, with
survivors 12 and 98. The gating checks would count there only inside the
design's own testbench, which has not been done.
