r29: trial of the tile's req_ready qualifier as a metal-only change
=====================================================================

The plan's second worked fix, a further qualifier of ``req_ready`` in every
lane of the tile, was made as a metal-only change on a copy of release 2.1's
routed tile. In the patched RTL (``eco/tile_trial/rtl.patch``) a lane takes
no beat in the cycle after its retire phase, so a line card sees
``req_ready`` low for one more cycle in every slot. ``make tile-trial``
copies the routed tile only when its DEF and GDS equal release 2.1's by
digest, runs ``flow/eco/metal_only.tcl`` with the change list
``eco/tile_trial/req_ready.tcl`` on M2 to M6, and writes the database, DEF
and netlist to ``build/tile_trial/final``. ``make synth-tile-trial``
resynthesizes the patched tile (12,754 cells, 12,769 in release 2.1), and
``make tile-trial-gds tile-trial-views`` write its GDS and views. The trial
is not part of a release, and the locked testbench was not run, since it does
not expect the extra cycle of ``req_ready`` low.

The base already has the inverse of ``phase[7]`` at every lane: the phase
register's QN, an inverter and a buffer give ``phase_retire``, and the INVx4
``rebuffer12`` gives its inverse (``net12``), which feeds an AO32 or AO21 of
each lane's ``req_ready`` logic. Each lane therefore takes one LVT AND2x2 of
its own island, with A on the old D net and B on ``net12``, and the
register's D moves to its output. The plan's inverter is not needed, so each
lane keeps its LVT INVx4, NAND2x2 and AO21x2 for later fixes. The change list
checks each net by its driver and inputs before any change, and that
``net12`` reaches a gate of each lane's D logic. The stage touched 25 nets,
left 0 router violations and took under a second.

.. list-table::
   :header-rows: 1

   * - lane
     - spare
     - distance to the register
     - setup at SS, 900 MHz, before and after (tile alone)
     - setup, flat (worst tile)
     - hold at FF, before and after (tile alone)
   * - 0
     - ``spare_lane0_09_AND2x2``
     - 10.9 um
     - +109.6, +74.4 ps
     - +93.2 ps
     - +25.2, +41.7 ps
   * - 1
     - ``spare_lane1_09_AND2x2``
     - 8.8 um
     - +44.5, +14.4 ps
     - +14.4 ps
     - +38.5, +53.1 ps
   * - 2
     - ``spare_lane2_09_AND2x2``
     - 3.1 um
     - +77.7, +50.8 ps
     - +50.8 ps
     - +22.0, +35.2 ps
   * - 3
     - ``spare_lane3_09_AND2x2``
     - 1.3 um
     - +60.4, +37.2 ps
     - +37.2 ps
     - +22.2, +33.8 ps
   * - 4
     - ``spare_lane4_09_AND2x2``
     - 2.9 um
     - +79.4, +53.6 ps
     - +74.9 ps
     - +23.5, +36.1 ps
   * - 5
     - ``spare_lane5_09_AND2x2``
     - 0.8 um
     - +76.8, +54.8 ps
     - +76.0 ps
     - +38.7, +49.8 ps
   * - 6
     - ``spare_lane6_09_AND2x2``
     - 3.9 um
     - +110.1, +79.2 ps
     - +91.0 ps
     - +14.4, +28.8 ps
   * - 7
     - ``spare_lane7_09_AND2x2``
     - 5.2 um
     - +58.5, +29.8 ps
     - +48.0 ps
     - +18.9, +32.7 ps

Distances are between cell centers, along x and y. Flat at FF, 900 MHz,
the same paths have +26.9 ps (lane 3) to +46.2 ps (lane 1) of hold. The
tile's own timing sessions (``make tile-timing`` with the same folders) give
func_900 SS setup +14.4 ps (+44.5 in release 2.1), func SS +74.4 ps (+80.7)
and an unchanged hold of +9.3 ps at FF. Sign-off of the changed
tile at 900 MHz (``signoff/mcs_tile_trial_900.toml``):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  equiv        5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  slack        30 of 30 items passed
   PASS  rtl          6 of 6 items passed   86 of 6988 compare points rest on 20000 random cycles
   frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 25
   setup_slack_ns=0.014711 hold_slack_ns=0.008797

The abstract of the changed tile equals release 2.1's, byte for byte and by
``compare_lef_pins.py`` (size and all 471 pins, and the 304 link pins of
release 1.2's table).

Flat timing of release 2.1's top with the changed tile in all eight places
(``make flat-timing TILE_LAYOUT_DIR=build/tile_trial
CHECKS_DIR=build/tile_trial/checks``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS, 2.1
     - setup WNS, trial
     - hold WNS, 2.1
     - hold WNS, trial
   * - func
     - SS
     - +183.5 ps
     - +153.4 ps
     - +31.2 ps
     - +31.1 ps
   * - func
     - FF
     - +405.9 ps
     - +405.9 ps
     - +9.4 ps
     - +9.4 ps
   * - func_sw_off
     - SS
     - +183.5 ps
     - +153.4 ps
     - +31.2 ps
     - +31.1 ps
   * - func_sw_off
     - FF
     - +405.9 ps
     - +405.9 ps
     - +9.4 ps
     - +9.4 ps
   * - func_900
     - SS
     - +44.5 ps
     - +14.4 ps
     - +31.2 ps
     - +31.1 ps
   * - func_900
     - FF
     - +266.9 ps
     - +266.9 ps
     - +9.4 ps
     - +9.4 ps
   * - func_sw_off_900
     - SS
     - +44.5 ps
     - +14.4 ps
     - +31.2 ps
     - +31.1 ps
   * - func_sw_off_900
     - FF
     - +266.9 ps
     - +266.9 ps
     - +9.4 ps
     - +9.4 ps
   * - shift
     - SS
     - +4509.8 ps
     - +4493.0 ps
     - +37.5 ps
     - +37.5 ps
   * - shift
     - FF
     - +4717.7 ps
     - +4718.6 ps
     - +12.2 ps
     - +12.3 ps

Three figures of the plan differ. The tightest ``req_ready`` path is lane 1's
(+44.5 ps in release 2.1, the worst path of the whole block at 900 MHz), not
one of lanes 3 to 5, and lane 7 (+58.5 ps) is also under the plan's range.
After an LVT gate within 10 um lane 1 keeps +14.4 ps and lane 7 +29.8 ps,
against the plan's "about 30 ps", so the block's worst setup at 900 MHz
falls from +44.5 to +14.4 ps. Lanes 0 and 1 have their registers 9 to 11 um
from their islands, not within the plan's few microns. Hold at FF on these
paths is +28.8 ps or more after the change, above the plan's +16 ps, since
the AND adds delay behind the hold buffers. The worst hold of the tile
(+8.8 ps) and of the flat top (+9.4 ps) lie on other paths and do not move.

Not run: bench, coverage, mutants, DRC, antenna, IR, power, crossings,
electrical and the release bars; the scan and reset simulations and the
equivalence proof of the flat top. The rtl check leaves 86 compare points (age
bits of the lanes) to random runs, as on release 2.1. The change list names
the base's synthesized nets, so it fits this layout only. With lane 1 at
+14.4 ps, a second fix on lane 1's ``req_ready`` path would need another
gate with less than 15 ps, which the island cannot give at 9 um.
