r30: release 2.2
================

Release 2.2 is commit c3fa7db: release 2.1's top with ECO 2 (the AHB-Lite
ERROR response) made in the metal layers alone, and release 2.1's tile. It
was built from a fresh clone of c3fa7db with an empty build folder, on a
new build machine of the same kind.

A first clean build failed
--------------------------

The first build ran ``make signoff SIGNOFF_FLAGS=--record`` alone. At
c3fa7db the top's synthesis takes the tile's timing view only if the view
exists when make starts, so in one make call from an empty folder the top
was synthesized before the tile was laid out, without the tile's timing
(9,571 cells against 9,360). Its routed DEF differed from release 2.1's,
and ECO 2's base check stopped the build, as it must:

.. code-block:: text

   eco2: build/mcs_top/final/mcs_top.def (c4e412674c7b8c20...) is not release 2.1's (ad0df677a56fcf64...); stopping

The top built a second time in the same clone, after the tile, gave release
2.1's DEF and GDS exactly, so the flow repeats on this machine and the
difference was the order of the build alone. Commit 4590138 makes the
tile's view a prerequisite of the top's synthesis. At c3fa7db and earlier,
build the tile's views first.

The release build
-----------------

In a fresh clone of c3fa7db with an empty build folder: ``make
views-tile``, then ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6``.
Every layout equals the one that release 2.1 and run r28 named by digest:

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256, first 16 digits
     - equal to
   * - tile DEF, GDS
     - ``f6a09d85f9ee9376``, ``6753a9a3b4bac382``
     - release 2.1
   * - top DEF, GDS
     - ``ad0df677a56fcf64``, ``ef36455cb94db57f``
     - release 2.1
   * - ECO'd top DEF, GDS
     - ``1340449b2008279e``, ``3d537f774a9e6660``
     - run r28

.. code-block:: text

   eco2: build/mcs_top/final/mcs_top.def equals release 2.1's hand-off (ad0df677a56fcf64...)
   eco2: build/mcs_top/final/mcs_top.gds equals release 2.1's hand-off (ef36455cb94db57f...)
   SIGNOFF PASS mcs_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mcs_top_eco2: 30 passed; not applicable: lock, antenna, rebuilt, record
   SIGNOFF PASS mcs_tile_900: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcs_top_900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mcs_top_eco2_900: 30 passed; not applicable: lock, antenna, rebuilt, record

``lock`` and ``record`` do not apply in a clone. The figures equal run r28's
and release 2.1's: the ECO'd top's setup at SS is +35.8 ps at 900 MHz and
+174.8 ps at 800 MHz, hold at FF +10.5 ps, power 18.937 and 16.853 mW
(release 2.1's top: 18.936 and 16.852 mW).

Release bars
------------

At c3fa7db ``make release`` gives every run the folder ``build/signoff/``
(the shell reads the configuration and the suffix as one name; fixed in
commit 24dd77d), so it cannot run there. The release runs of the two
configurations that release 2.2 adds were started by hand with the command
that ``make release`` means, each into a folder of its own
(``signoff run signoff/NAME.toml -j 3 --release --out
build/signoff/NAME_release``):

.. code-block:: text

   SIGNOFF PASS mcs_top_eco2: 31 passed; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS mcs_top_eco2_900: 31 passed; not applicable: lock, antenna, rebuilt

Mutants with the design's own testbench: 28 of 30 and 19 of 20 at both
grades, with release 2.1's survivors (2, 23 and 108, each a residue gate
held open, which no port shows). Excerpts are in
``runs/signoff_mcs_top_eco2.txt`` and ``runs/signoff_mcs_top_eco2_900.txt``
(the lock line, which names the master copies' place, is left out).

The four configurations of release 2.1 were not run with the release bars
at c3fa7db. Their layouts equal release 2.1's by digest, and their release
runs are those of run r27 at 487713f; at c3fa7db they passed the plain
sign-off above, whose checks are the release's but for the release bars.

Own checks
----------

``make signoff`` went on to every own check and its bad input, the
hand-off, the abstract comparison with release 1.2, ECO 2's checks and the
ECO'd top's hand-off, and ended:

.. code-block:: text

   flat timing: func_900     SS  setup WNS     44.5 TNS        0.0  hold WNS     31.2 TNS        0.0
   flat timing: func         SS  setup WNS    183.5 TNS        0.0  hold WNS     31.2 TNS        0.0
   PASS  VDD            (0.179% tile VDD + 0.598% top) x 1.25 = 0.971% (at most 3%)
   PASS  VSS            (0.182% tile VSS + 0.714% top) x 1.25 = 1.120% (at most 3%)
   PASS  VDD_SW         (0.179% tile VDD + 0.363% top) x 1.25 = 0.677% (at most 3%)
   scan-sim-all-on         1.4 s  exit 0  SCAN PASS scan_clamp 0: 36 chains shifted, 0 clamped ports held at 0
   reset-sim-netlist       1.0 s  exit 0  RESET PASS: no unknown output
   clamp-sim               2.5 s  exit 0  CLAMP PASS: no unknown block output or always-on flop, full throughput on outputs 0 to 31
   make signoff: every level signed off, and the project's own checks pass

It took 258 minutes with other builds beside it. The hand-off manifest
names commit c3fa7db with no uncommitted change, since the renewed
``runs/signoff.csv`` equals the committed one. The DRC draws of release 2.1
(``runs/drc_draws.rst``) read this GDS, since it is the same.
