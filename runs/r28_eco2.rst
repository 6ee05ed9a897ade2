r28: ECO 2, the ERROR response in the metal layers
===================================================

ECO 2 gives a transfer to an unlisted address the AHB-Lite two-cycle ERROR
response, made on the spares of island ``center_n1`` of release 2.1's routed
top. This record is of the working build, whose 2.1 layouts equal the
release build's by digest (top DEF ``ad0df677...``, GDS ``ef36455c...``;
tile DEF ``f6a09d85...``, GDS ``6753a9a3...``). Release 2.2 itself is built
from a clean clone as 2.1 was, which this record does not cover.

The stage
---------

``make eco2-top`` copies the routed top only when its DEF and GDS equal
release 2.1's hand-off by digest (``eco/release_2.1.sha256``), then runs
``flow/eco/metal_only.tcl`` with the change list ``eco/error_response.tcl``
on M2 to M7. The stage writes the database's DEF again and compares its
digest with the release's before anything else, and the change list checks
every base net that it names by its driver and inputs (31 ``expect:`` lines:
the ``HADDR``, ``HSEL`` and ``HTRANS`` input buffers, the AND of ``HREADY``
and the reset, the reset buffer, the scan link and scan enable, the leaf
clock of both flip-flops, their cells, and the port buffers with their tie
nets).

.. code-block:: text

   base: DEF digest ad0df677a56fcf64946262744de9a8901094ba35b5ec342726de0455381c9d0d equals the release's
   changes: 18 spares used, 51 nets touched
   wires: 33 touched nets lose their wires
   router: 0 violations left
   cells: 0 added, 0 removed, 0 resized, 0 moved
   chain: scan_out[33] from scan_in[33], 334 flip-flops, 334 inversions
   antenna: 0 nets with violations
   metal_only: 23.46 s wall, 957820 KB peak

``make eco2-again`` runs the stage a second time in a folder of its own and
gives the same DEF (``1340449b...``), and the merged GDS is ``3d537f77...``.
The first layout was made before the review's findings (design review, Q-1
to Q-11) came in; the net checks, the stops on router and antenna
violations and on loads left open, and the chain trace were added after
them, and the stage then wrote the same DEF. The kit's technology LEF has no
antenna rules, so the antenna count says nothing about this kit.

The stage rerouted the 33 touched nets with wires and the 18 new nets, and
the router moved five untouched nets beside them (``_00765_``, ``_01680_``,
``net11647``, ``net4348``, ``net7510``), which sign-off's frozen check counts
among its 56 rerouted nets (``make eco2-rerouted``). Most changed wires lie
around the island and the ``HREADYOUT`` buffer 42 um south of it, and the
reset net ``net3138`` and the scan enable ``net2965`` reach the band east of
the center and under tile 7.

Sign-off
--------

Both configurations, run whole in the working build with ``--record``:

.. code-block:: text

   SIGNOFF PASS mcs_top_eco2_900: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS mcs_top_eco2: 31 passed; not applicable: antenna, rebuilt, record
   PASS  frozen       10 of 10 items passed   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 56
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed     3 of 6952 compare points rest on 20000 random cycles (u_control.slot_grant_q[1:3])
   PASS  coverage     3 of 3 items passed     lines 100.0%, branches 100.0% by the design's own bench alone
   PASS  faults       1 of 1 items passed     (the one-cycle ERROR fails the bench)

The frozen table keeps ``base_layers``, ports, pins, pin order, outline and
the clock tree, and the layers V7, M8, V8 and M9. A trial with M1 held
failed with 50 changes, each a V1 via that the router added to reach a
cell's pin, with its M1 enclosure, so M1 is not held. The first run of the
800 MHz configuration counted each tile with the 900 MHz tile's power (18.41
mW), because its tile entry named no run; both 800 MHz configurations of the
top now name ``build/signoff/mcs_tile/report.json``, and the second run gave
16.85 mW.

Both configurations then passed with the release bars, in folders of their
own:

.. code-block:: text

   SIGNOFF PASS mcs_top_eco2_900: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS mcs_top_eco2: 32 passed; not applicable: antenna, rebuilt

At the release, mutants with the design's own testbench catch 28 of 30 and
19 of 20 at both grades (the bars are 26 and 14), as in release 2.1. The
survivors are mutants 2, 23 and 108, each a residue gate held open, which
release 2.1 had as 2, 23 and 107 (the ECO's lines move the numbering of the
draw). The runs without the release bars also kept mutant 6, a section
gate's test enable stuck low, which shows only in scan mode and which the
release run sets aside by sign-off's scan-mode rule. The clock gating
testbench catches all four. The ERROR logic's own mutants (``make eco2-error-mutants``, 30 of them:
each operand of the first register's AND stuck or inverted, each bit of the
address OR dropped, each register's reset lost or inverted, the outputs
inverted or a term dropped, the second register's D stuck) are all caught by
the patched testbench.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (r27)
     - ECO 2 (r28, working build)
   * - setup at SS, top, 900 / 800 MHz
     - +35.8 / +174.8 ps
     - +35.8 / +174.8 ps
   * - setup at SS, flat, 900 / 800 MHz
     - +44.5 / +183.5 ps
     - +44.5 / +183.5 ps
   * - hold at FF, top / flat
     - +10.5 / +9.4 ps
     - +10.5 / +9.4 ps
   * - shift hold at FF, flat
     - +12.2 ps
     - +12.2 ps
   * - clock gate enables, 900 MHz
     - +56.5 ps setup, +32.2 ps hold
     - +56.5 ps setup, +33.0 ps hold (the drop registers' write decode
       reads the rerouted ``address_q`` nets)
   * - power at the workload, 900 / 800 MHz
     - 18.936 / 16.852 mW
     - 18.937 / 16.853 mW
   * - IR sum at 1.25 times the 900 MHz power, VDD / VSS / VDD_SW
     - 0.97 / 1.12 / 0.68%
     - 0.97 / 1.12 / 0.68%
   * - SLVT share, top
     - 0.0%
     - 0.0% (6 of 19,098 cells)
   * - placed cells of the top
     - 19,098
     - 19,098

No figure moved by more than 1 ps or 0.01 mW, so no loss needed tracing:
every new path has hundreds of picoseconds of setup, and the worst paths of
the block lie elsewhere.

The new paths, and the old paths through every touched net, from the flat
timing's ``new_paths.rpt`` (worst path through each net, 900 MHz at SS for
setup, FF for hold):

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS
     - hold at FF
   * - ``HADDR[11:5]`` through the decode to ``err_first_q``'s D
     - +267.8 ps (``HADDR[7]``)
     - +21.3 ps (``HADDR[11]``)
   * - ``HSEL``, ``HTRANS[1]``, ``HREADY`` to ``err_first_q``'s D
     - +245.7 ps (``HREADY``)
     - +25.5 ps
   * - ``err_first_q`` to ``err_second_q``'s D
     - +841.4 ps (from the reset)
     - +35.6 ps
   * - ``err_first_q`` to ``HREADYOUT``
     - +325.3 ps
     - +80.6 ps
   * - both registers to ``HRESP``
     - +333.1 ps
     - +60.8 ps
   * - old paths of the ``HADDR``, ``HSEL`` and ``HTRANS`` buffers to the
       address register
     - +210.3 ps (``HADDR[10]``)
     - +21.3 ps
   * - old paths of the AND of ``HREADY`` and the reset (``_07302_``)
     - +151.5 ps
     - +37.7 ps
   * - old paths of ``address_q[3]``'s QN (``_00793_``)
     - +135.3 ps (to ``HRDATA[12]``)
     - +19.3 ps (to ``err_first_q``'s SI)
   * - scan links ``address_q[3]`` to ``err_first_q`` to ``err_second_q``
       to ``address_q[2]``, shift mode
     -
     - +19.3, +24.5, +25.1 ps

The scan enable net (``net2965``) and the former ``HREADYOUT`` tie net are
constant in every mode and have no timed path.

Own checks
----------

``make eco2-checks`` passed every part: the base digest check and its fault
(a DEF one character longer), the second run, the chain lengths against the
specification's (32:332 33:334 34:332 35:332) and their fault (a trace with
332), the rerouted nets, the clock skew at SS and FF, flat timing of every
mode at both grades, SLVT share, channels, the IR sum at both grades, the
final-netlist proof against the patched RTL, scan shift through all 36
chains (chain 33 at 334), the reset simulation on the patched RTL and on
the final netlist with a reset in each cycle of a response and an unlisted
transfer offered through the reset (``+error_response=1``), the clamp
simulation and structure probe, and the faults of each (the response
registers' reset taken out, ``make fault-eco2-reset``, fails with 30
errors).

Testbench
---------

``eco/tb.patch`` makes the model give ``HREADYOUT`` and ``HRESP`` for every
cycle and the bench compare them, drives ``HREADY`` as an interconnect
does, adds unlisted transfers to the random runs (which fail if no ERROR is
seen) and runs the ERROR cases after the register test in ``+test=regs``,
since sign-off allows twelve runs. Every case of the specification's table
is counted and fails the run if never seen. The clock gating testbench
needed one change (``eco/gating_error_response.patch``): its write to an
unlisted address now waits out the response. The byte store testbench
addresses listed words only and needs none.

DRC
---

``flow/checks/drc_windows.py --changed`` compares the ECO'd GDS with release
2.1's: every cell below the top and every instance of the top are equal
apart from 397 vias, and the top's own shapes differ in 30 of the 648
windows, on M2 to M7 and their vias (GDS layers 19 to 70). Sign-off's own
draws of ``mcs_top_eco2_900`` (its run's draw and seeds 2 to 22) read all
30 of them, with no violation in any draw (``runs/drc_draws.rst``,
``runs/drc_changed_eco2.txt``). Over the first ten draws the comparison
failed, listing the changed windows that no draw had read, as it must.

Not run or open
---------------

* The clean build of release 2.2 (a fresh clone, an empty build folder,
  ``make signoff SIGNOFF_FLAGS=--record`` and ``make release``) has not been
  run; the figures above are of the working build.
* The rtl check leaves 3 compare points to random cycles, as in 2.1.
* The change list names the base's synthesized nets, so it fits release
  2.1's top only; the digest and net checks stop it on any other base.
