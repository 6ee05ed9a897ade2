r27: release 2.1
================

Release 2.1 is commit 487713f: release 2.0's RTL laid out again with the
spare cell pool of run r25 (attempt 4) at both levels, against the 900 MHz
constraints, and signed off at 800 and 900 MHz on the one layout. It was
built as release 2.0 was, in a fresh clone with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record``, then ``make release``. Synthesis
ran again as well, since the tile's link input budget is read by it (the
tile has 12,769 synthesized cells, 12,838 in release 2.0).

``make signoff`` took 110 minutes, and every part passed:

.. code-block:: text

   SIGNOFF PASS mcs_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mcs_tile_900: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcs_top_900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   make signoff: every level signed off, and the project's own checks pass

Release bars, ``make release``:

.. code-block:: text

   SIGNOFF PASS mcs_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS mcs_tile_900: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcs_top_900: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   make release: both levels pass the release bars at both grades

The release took 44 minutes. Mutants with the design's own testbench: the
tile catches 29 of 30 and 20 of 20 at both grades, the top 28 of 30 and 19
of 20, with release 2.0's survivors (tile 1; top 2, 23 and 107, each a
residue gate held open, which no port shows).

``lock`` does not apply in a clone; in the project's own checkout the limits
and the testbench equal their master copies. The GDS and DEF of both levels
equal those of this checkout's build of run r25, attempt 4 (tile GDS
``6753a9a3...``, top ``ef36455c...``), so the DRC draws of that build read
the release GDS. The hand-off manifest says "with uncommitted changes",
since the record's file had just been renewed in the clone.

Own checks
----------

.. code-block:: text

   flat timing: func_900     SS  setup WNS     44.5 TNS 0.0  hold WNS     31.2
   flat timing: func_900     FF  setup WNS    266.9 TNS 0.0  hold WNS      9.4
   flat timing: func         SS  setup WNS    183.5 TNS 0.0  hold WNS     31.2
   flat timing: shift        FF  setup WNS   4717.7 TNS 0.0  hold WNS     12.2
   PASS  VDD            (0.179% tile VDD + 0.598% top) x 1.25 = 0.971% (at most 3%)
   PASS  VDD_SW         (0.179% tile VDD + 0.363% top) x 1.25 = 0.677% (at most 3%)
   PASS  VSS            (0.182% tile VSS + 0.714% top) x 1.25 = 1.120% (at most 3%)
   scan-sim-all-on   exit 0  SCAN PASS scan_clamp 0: 36 chains shifted, 0 clamped ports held at 0
   scan-sim-sw-off   exit 0  SCAN PASS scan_clamp 1: 20 chains shifted, 16 clamped ports held at 0
   reset-sim-netlist exit 0  RESET PASS: no unknown output
   clamp-sim         exit 0  CLAMP PASS: no unknown block output or always-on flop, full throughput on outputs 0 to 31
   spare list: mcs_tile: 244 spares in 16 islands
   spare list: mcs_top, own: 368 spares in 24 islands
   spare list: PASS, every free spare has each input on its own tie cell and its output open
   spare power: mcs_tile at TT, period 1111 ps: internal 23.410 uW, leakage 0.1597 uW
   spare power: mcs_top at TT, period 1111 ps: internal 29.299 uW, leakage 0.2405 uW

Equivalence of the synthesized top and of both final netlists to the RTL,
the clock skew check at SS and FF, the SLVT share, the channels, the tile
floorplan check, the abstract pin comparison with release 1.2's tables and
every bad input of the own checks passed as well.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz
     - 800 MHz
     - release 2.0, 900 / 800 MHz
   * - setup at SS, sign-off, tile / top
     - +44.2 / +35.8 ps
     - +82.8 / +174.8 ps
     - +52.4 / +18.0, +84.1 / +157.0 ps
   * - hold at FF, sign-off, tile / top
     - +8.8 / +10.5 ps
     - +8.8 / +10.5 ps
     - +9.1 / +12.9 ps
   * - setup at SS / hold at FF, flat, every mode
     - +44.5 / +9.4 ps
     - +183.5 / +9.4 ps
     - +22.1 / +9.8, +161.1 / +9.8 ps
   * - power at the workload, tile / block
     - 1.763 / 18.94 mW
     - 1.569 / 16.85 mW
     - 1.748 / 18.71, 1.556 / 16.65 mW
   * - IR sum at 1.25 times the power, VDD / VSS / VDD_SW
     - 0.97 / 1.12 / 0.68%
     - 0.86 / 1.00 / 0.60%
     - 0.94 / 0.98 / 0.64% (900 MHz)
   * - spares, tile / top / block
     - 244 / 368 / 2,320
     - the same layout
     - none
