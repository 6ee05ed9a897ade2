r12: the top's sign-off after the ECO's slew rounds
===================================================

The top of commit a37192a: the ECO stage now runs in rounds, and each round
splits every net whose slew at a pin comes within 10% of the 320 ps limit
with a buffer halfway along, before it repairs setup and hold. Then
``signoff run signoff/mcs_top.toml -j 8 --record``.

.. code-block:: text

   round 1, extracted: worst setup 28.0 ps (target 10.0), worst hold -51.2 ps (target 10.0), 1 pins within 10% of the slew limit
     slew: remap17018/A1 split at (519.7, 16.9)
   round 1: 859 cells added, resized or moved; 702 nets lose their wires
   round 2, extracted: worst setup 28.0 ps (target 10.0), worst hold 14.6 ps (target 10.0), 0 pins within 10% of the slew limit
   round 2: nothing misses its target

   PASS  electrical   19 of 19 items passed, 187 s
   PASS  ir           3 of 3 items passed, 611 s
   PASS  drc          3 of 3 items passed, 1034 s
   PASS  mutants      2 of 2 items passed, 1086 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row mcs_top:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mcs_top (not signed off): 29 passed; failed: record

Every check passed but ``record``, which failed only because the pending
list still held its row; the run wrote the top's figures to
``runs/signoff.csv``, and the pending list is now empty. A whole run with
the row gone is the sign-off itself, in the clean build of ``make signoff``.

A first try put a 10% margin on the whole ``repair_design`` in the ECO. It
added 102 buffers in 82 nets, 78 of them for wire length, and setup fell to
-154 ps on the estimates of the rewired nets and ended at -1.1 ps after
routing. The round with one buffer on the one slow net left setup unchanged.

.. list-table::
   :header-rows: 1

   * -
     - r11
     - r12
   * - sign-off setup, func SS
     - +36.8 ps
     - +37.0 ps
   * - sign-off hold, FF
     - +14.3 ps
     - +14.0 ps
   * - worst slew, SS (limit 320 ps)
     - 321.1 ps
     - 128 ps (``u_clamp_up7._127_/B``)
   * - IR drop ``VDD`` / ``VSS`` / ``VDD_SW`` (limit 1.9%)
     - pass
     - 0.74% / 0.91% / 1.00%
   * - clock skew, port skew, clock slew
     -
     - 12.8 ps, 5.8 ps, 30.5 ps
   * - power at the workload (typical)
     - 35.43 mW
     - 35.43 mW
   * - flat timing, worst setup and hold
     - +52.1 ps, +10.1 ps
     - +50.1 ps, +10.1 ps

The own checks on this layout all pass: flat timing in every mode at SS and
FF, SLVT (tile 0.1%, top 0.0%), channels 10.368 um, clock skew at SS and FF,
scan shift, reset and clamp simulations, the clamp structure probe, the IR
sum (u_tile7 1.47%), and every check's fault input is rejected
(``make check-faults``, ``make netlist-sim-faults``).

The mutants check names two survivors at the top (a clock gate's reset term
in a lane, and the load enable of the loop port's winner registers) and five
at the tile (clock gate enables and the same load enable). They are listed
in the README until a test catches them.
