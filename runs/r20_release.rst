r20: release 1.1
================

Release 1.1 is commit 9fad02c, the gated tile of runs r17 to r19. It was
built as release 1.0 was (run r16): ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone of that commit with an empty build folder, then ``make
release`` in the same clone. The command lines and their last lines:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record                      44 min
   SIGNOFF PASS mcs_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   make signoff: every level signed off, and the project's own checks pass

   make release                                             24 min
   SIGNOFF PASS mcs_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   make release: both levels pass the release bars

``lock`` does not apply in a clone, as in r16. In the project's own checkout
the limits and the testbench equal their master copies, and the same
``make signoff --record`` there, one commit earlier (a1731d2, whose only
difference is the two pin order documents), gave SIGNOFF PASS at both levels
with every figure of this run. The record came out unchanged in the clone,
and in the release runs ``record`` compared every figure and passed. The
GDS and DEF of both levels are equal by digest in both builds (tile GDS
``bb71c8eb...``, top GDS ``b7b7c058...``). The power goals of this release
passed at both levels (``goals``: tile 1.524 mW, at most 2.94; top 16.161
mW, at most 26.5).

The first clean build, of a1731d2, was stopped after two minutes, because
the pin order documents still held the release 1.0 tile's width and their
own check would have failed. They were regenerated (9fad02c) and the build
was started again.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - tile, 1.1 (1.0)
     - top, 1.1 (1.0)
   * - setup at SS, worst of every mode
     - +94.9 ps (+75.9)
     - +40.1 ps (+37.0)
   * - hold at FF, worst of every mode
     - +10.1 ps (+9.8)
     - +10.8 ps (+14.0)
   * - die area (goal at most 4,430 and 63,600 um2)
     - 4,210.6 um2 (4,427.9)
     - 61,281.8 um2 (63,571.7)
   * - static IR drop, worst rail
     - 0.14% (0.17%)
     - 0.60%, VSS (1.00%, VDD_SW)
   * - power at the workload, typical
     - 1.52 mW (3.92)
     - 16.16 mW (35.43), the eight tiles included
   * - clock slew at the registers, typical (limit 60 ps)
     - 39.6 ps (26.9)
     - 30.4 ps (30.5)

The top's worst setup path is the hop from a tile's loop bus to the center's
merge (``u_tile0/up_weight[18]`` to ``u_center.won[51]``), as in 1.0. Its
worst hold path is a scan input inside the center (``u_control.phase[5]``
to ``u_center.tile_store_q[157]``), held by the ECO stage's repair target
of 10 ps. Why this path came out 3.2 ps closer than 1.0's worst was not
traced. The top's RTL and scripts did not change, and its floorplan follows
the smaller tile.

Mutants at the release, where only the design's own testbench counts:

.. list-table::
   :header-rows: 1

   * -
     - tile
     - top
   * - over all modules (bar 85%)
     - 29 of 30 (96.7%)
     - 28 of 30 (93.3%; 1 set aside)
   * - control logic (bar 70%)
     - 20 of 20 (100%; 1 set aside)
     - 19 of 20 (95%; 1 set aside)
   * - survivors
     - 1 (a residue gate's enable held open in every phase)
     - 2 (a residue gate's enable held open by its reset term), 23 (its
       activity term stuck at 1), 107 (the reset's inverter input stuck at
       0, which also holds the gate open)

The tile's control mutant 100, which takes the reset out of a section gate's
enable, was set aside by sign-off's rule in this draw, so it was not judged
here; it survived the trial of r17. With the clock gating testbench added,
as ``make signoff`` runs it, both levels catch 30 of 30 and 20 of 20.

Every survivor opens a residue gate in more cycles than the specification
plans, which only costs clock power: the registers behind it load the value
they hold. ``make mutant-pairs`` ran each survivor, and mutant 100, side by
side with the design under every testbench run from all-zero and all-one
starts, in the drawn tile and in every tile: the ports were equal in every
run (34 of 34 for each). Mutant 100 also passed the testbench from 40 random
starts, since a section is always written whole before a staged cell is
complete. A control mutant that shuts a return gate in phase 7 differed in
all 34 runs and failed the testbench in all 34, so the comparison can see a
change. The clock gating testbench catches all five, by its check that a
gate passes no edge outside its phases or on an idle lane, and that it
passes every edge in reset.

A mutant written by mistake in the first pair runs, the reset term taken out
of a residue gate's enable, changed the ports in 18 of 34 runs and failed the
testbench from all 40 random starts. That change is functional, as the
specification's reason for the reset term says (design review DR-06), and
which register first shows it was not traced.

Own checks
----------

Lines from the clean build's log:

.. code-block:: text

   flat timing, block: func         SS  setup WNS     48.0 TNS        0.0  hold WNS     30.0 TNS        0.0  tile registers' hold     38.4 ps
   flat timing, block: func         SS  744 clock gate enables, setup    130.2 ps, hold     82.1 ps
   flat timing, block: func         FF  setup WNS    350.5 TNS        0.0  hold WNS     10.8 TNS        0.0  tile registers' hold     10.8 ps
   flat timing, block: func         FF  744 clock gate enables, setup    398.9 ps, hold     34.2 ps
   flat timing, block: shift        SS  setup WNS   4252.9 TNS        0.0  hold WNS     30.0 TNS        0.0  tile registers' hold     45.9 ps
   flat timing, block: shift        FF  setup WNS   4608.5 TNS        0.0  hold WNS     11.6 TNS        0.0  tile registers' hold     14.7 ps
   flat timing, tile:  func         SS  setup WNS     87.2 TNS        0.0  hold WNS     36.3 TNS        0.0  tile registers' hold     36.3 ps
   flat timing, tile:  func         FF  setup WNS    224.5 TNS        0.0  hold WNS     10.8 TNS        0.0  tile registers' hold     10.8 ps
   flat timing, tile:  shift        FF  setup WNS   4707.2 TNS        0.0  hold WNS      9.5 TNS        0.0  tile registers' hold      9.5 ps
   PASS  mcs_tile  SLVT 2 of 14205 cells, 0.0% (at most 35); LVT 232, RVT 13971; left out: 18966 fill, decap and tap, 0 hardened blocks
   PASS  mcs_top   SLVT 0 of 17762 cells, 0.0% (at most 35); LVT 4974, RVT 12788; left out: 103647 fill, decap and tap, 8 hardened blocks
   PASS  u_tile0-tile1    channel 10.314 um (0 to 12)
   PASS  VDD            (0.143% tile VDD + 0.558% top) x 1.25 = 0.876% (at most 3%)
   PASS  VDD_SW         (0.143% tile VDD + 0.313% top) x 1.25 = 0.571% (at most 3%)
   PASS  VSS            (0.144% tile VSS + 0.595% top) x 1.25 = 0.923% (at most 3%)
   scan-sim-all-on         1.0 s  exit 0  SCAN PASS scan_clamp 0: 36 chains shifted, 0 clamped ports held at 0
   scan-sim-sw-off         0.6 s  exit 0  SCAN PASS scan_clamp 1: 20 chains shifted, 16 clamped ports held at 0
   reset-sim-rtl           0.3 s  exit 0  RESET PASS: no unknown output
   reset-sim-netlist       0.6 s  exit 0  RESET PASS: no unknown output
   clamp-sim               1.4 s  exit 0  CLAMP PASS: no unknown block output or always-on flop, full throughput on outputs 0 to 31
   CLAMPS PASS no cell sits between a tile output and its clamp: 0 exceptions
   pin order docs: doc/pin_order_link.rst equals the floorplan's
   fault caught  flat_timing_gates
   manifest: 39 files from 26 sources, written to build/handoff/MANIFEST.tsv
   make signoff: every level signed off, and the project's own checks pass

func_sw_off gives the same flat figures as func. Every own check ran on its
bad input and caught it, the new one included (``flat_timing_gates``, the
tile's gate enables cut from timing). The worst paths of every session are in
the build's ``checks/worst_paths.txt``: at SS the loop's clear path from the
center's won bits to a tile's residue (+48.0 ps), at FF scan paths inside a
tile (+10.8 ps).

Release bars of this release
----------------------------

.. list-table::
   :header-rows: 1

   * - bar
     - result
   * - setup at least +25 ps at either level and flat, every mode, SS and FF
     - tile +94.9, top +40.1, flat +48.0, tile alone +87.2 ps
   * - hold at least +5 ps at either level and flat, every mode, SS and FF
     - tile +10.1, top +10.8, flat +10.8, tile alone +9.5 ps
   * - power goals
     - tile 1.52 mW (2.94), top 16.16 mW (26.5)
   * - function and throughput
     - 100% at the workload and with tiles 4 to 7 off; clamp simulation,
       scan shift through 36 chains, reset simulations pass; smallest fair
       share 97.82% and 98.46%
   * - IR sum against release 1.0
     - VDD 0.88% (1.14), VSS 0.92% (1.33), VDD_SW 0.57% (1.47)

Nothing stands in ``signoff/pending``.
