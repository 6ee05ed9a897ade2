r32: release 2.3
================

Release 2.3 is commit bbfb6e1: release 2.1's tile and a top laid out anew
from RTL that carries ECO 2's ERROR response and the three repairs of the
link, with the flow's two mends (run r31). The commits after faacadc, the
working build of run r31, change documents and run records only, which
neither the build nor sign-off reads. It was built from a fresh clone of
bbfb6e1 with an empty build folder, on the build machine of run r31.

The release build
-----------------

``make signoff SIGNOFF_FLAGS=--record`` in the fresh clone, alone: the tile
and its views, then the top (the tile's timing view is a prerequisite of
the top's synthesis since commit 4590138), then the four sign-off runs one
after the other, every own check with its bad input, ``handoff-all`` and the
abstract comparison with release 1.2. It took 210 minutes with DRC draws of
the working build beside it, and ended::

   make signoff: every level signed off, and the project's own checks pass

Every layout equals run r31's by digest:

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256, first 16 digits
     - equal to
   * - tile DEF, GDS
     - ``f6a09d85f9ee9376``, ``6753a9a3b4bac382``
     - release 2.1 and run r31
   * - top DEF, GDS
     - ``ebee02c2c726b633``, ``47cd0b56b48c91df``
     - run r31

.. code-block:: text

   SIGNOFF PASS mcs_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   SIGNOFF PASS mcs_tile_900: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcs_top_900: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

``lock`` and ``record`` do not apply in a clone. The tops run their four
faults (a one-cycle ERROR response and each link repair taken back), and the
bench fails on each. The hand-off manifest names commit bbfb6e1 with one
changed file, ``runs/signoff.csv``, which the ``--record`` runs renew: the
committed one held release 2.2's figures. The renewed file, with release
2.3's figures, is committed after bbfb6e1 and is the only difference.

Release bars
------------

``make release`` in the same clone, the two grades side by side:

.. code-block:: text

   SIGNOFF PASS mcs_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcs_tile_900: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcs_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF PASS mcs_top_900: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   make release: both levels pass the release bars at both grades

It took 41 minutes. Mutants with the design's own testbench: tile 29 of 30
and 19 of 20, top 28 of 30 and 19 of 20, at both grades. The top's
survivors are those of every release since 1.1 (2, 24 and 108, a residue
gate held open). The tile's are survivor 1 (a residue gate held open) and,
in the control draw, mutant 100:

.. code-block:: text

   note: survivor 100 (control): rtl/mcs_link_ingress.sv:82: '~rst_n' stuck at 0 in '~rst_n | section_write[b]', in the logic of g_lane[3].u_lane.u_ingress.section_enable

Run r31's release runs of the same RTL drew the same mutant and set it
aside by sign-off's rule ("set aside by rule, without proof, and redrawn:
100"), then caught the one drawn in its place (20 of 20); run r32's
counted it as a survivor. Without the reset term the section gates stay
shut in reset, so the staged mask keeps its old value, and every beat of a
cell writes its own section before the mask is read, so no port shows it.
The clock gating testbench catches it on an RTL copy with the term removed
from every lane (``section gate 0 passed 0 clock edges in a cycle while its
tile is in reset``); that copy is now the test benches' fault
``section_gate_no_reset`` (``tests/gating/section_gate_no_reset.patch``,
committed after bbfb6e1), which ``make test-benches`` must see fail. The
release bars (85% and 70%) pass.

Excerpts of the four release reports are in ``runs/r32_signoff_mcs_tile.txt``,
``runs/r32_signoff_mcs_top.txt``, ``runs/r32_signoff_mcs_tile_900.txt`` and
``runs/r32_signoff_mcs_top_900.txt`` (the lock line, which names the master
copies' place, is left out).

Figures
-------

Equal to run r31's in every figure read. Every hand-off view of the
manifest (netlists, DEF, GDS, LEF, Liberty, SPEF, SDC, UPF, spare lists and
pin orders) has run r31's digest but the top's IR reports and drop maps,
which differ in the last digit of some drops and in the verdict line that
they copy from the 900 MHz sign-off run of the top (the working build's
plain run predates the reset test's last change and reads ``FAIL (failed:
gatesim)``; the release build's reads ``PASS``):

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz
     - 800 MHz
   * - setup at SS: tile / top / flat
     - +44.2 / +16.1 / +23.1 ps
     - +82.8 / +155.1 / +162.1 ps
   * - hold at FF: tile / top / flat
     - +8.8 / +12.4 / +9.4 ps
     - the same
   * - clock gate enables, setup at SS / hold at FF
     - +32.4 / +34.9 ps
     - +171.4 / +34.9 ps
   * - power at the workload, tile / block
     - 1.763 / 18.87 mW
     - 1.569 / 16.79 mW
   * - IR sum at 1.25 times the power, VDD / VSS / VDD_SW
     - 1.03 / 1.09 / 0.68%
     - 0.91 / 0.97 / 0.60%
   * - mutants with the design's own bench, tile / top
     - 29 of 30, 19 of 20 / 28 of 30, 19 of 20
     - the same
   * - top: synthesized cells, cell area
     - 9,365, 2,254.7 um2
     - the same layout
   * - smallest input's share at the workload
     - 97.6%
     - the same

Own checks
----------

In the same ``make signoff``: flat timing in every mode of both grades at
SS and FF above its bars, and the bar faults (hold 2.5 ps below 5 ps, setup
12.5 ps below 25 ps); SLVT share; channels; the IR sum at both grades;
spare power (29 uW top, 23 uW a tile at 900 MHz); equivalence of the
synthesized top and of the final netlists of both levels to the RTL
(``EQUIVALENT`` each); scan shift through all 36 chains and, with
``scan_clamp`` at 1, through 20; the four-state reset simulation on the RTL
and the final netlist (``first slot complete 11 cycles after release``);
the clamp simulation and structure probe; the clock skew check; the pin
order documents; every check's fault; the test benches (drop register
stores, the three gating faults, ``30 of 30 mutants caught`` of the ERROR
logic); the hand-off views, IR reports and manifest; the block's abstract
equal to release 1.2's in all 2,824 pins and the tile's 304 link pins equal
to release 1.2's, and both comparisons' faults.

DRC
---

The GDS is run r31's, so the draws of the working build read it: the
sign-off draw and seeds 2 to 31 read 550 of the 648 windows, with no
violation; 98 are unread (``runs/drc_draws.rst``).
