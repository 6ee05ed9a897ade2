r31: release 2.3, the link repairs and the ERROR response in the RTL
=====================================================================

Release 2.3 lays the top out anew from RTL that carries ECO 2's ERROR
response and three repairs of the link, with two mends of the flow. The
tile's RTL and constraints are release 2.1's, and its layout is release
2.1's bit for bit (DEF ``f6a09d85...``, GDS ``6753a9a3...``). This record
is of the working build, rebuilt from an empty folder on this machine.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - fault
     - cause
     - repair
   * - a lane takes a beat in the first cycle of its tile's reset and loses
       it, after ``rst_n`` and after ``SW_RESET``
     - ``req_ready`` is a register with a synchronous reset on the tile's
       reset input, itself a register, so it stays high through that cycle
     - each ``req_ready`` port is ANDed with its tile's reset register in
       the top, after the clamp
   * - after ``rst_n``, or ``SW_RESET`` under the clamp, the line cards of
       lanes 32 to 63 never see ``gnt_restart``
     - the tile left reset under the clamp, and its ``gnt_restart`` fell at
       the end of its first slot, which was still clamped
     - a switched tile's reset register loads its own value while the clamp
       applies, so the tile leaves reset only into an unclamped slot
   * - ``req_restart`` is lost while a switched tile is clamped
     - ``u_clamp_req4`` to ``u_clamp_req7`` gated ``req_restart`` with
       ``req_valid``
     - only ``req_valid`` is gated

The testbench and the reference model were changed to the repaired
behaviour from the interface's rules, apart from the RTL change, and hold a directed case of each fault and a check
in every run that no lane takes a beat between a reset that dropped its line
card's cells and the rise of ``gnt_restart``. On the RTL before the repair,
11 of the 12 runs fail (the first errors: ``req_ready`` high in phase 0 of
the first open slot after power-up, and ``req_ready high in reset`` at power
on with random start values), and each directed case fails on its own when
the earlier errors are let through:

.. code-block:: text

   1A  beats taken on lanes .. in cycle 1 after rst_n fell
   1B  req_ready[63:32] ffffffff in phase 0 of the first slot of SW_RESET
   2A  lane N: cells dropped by rst_n, and gnt_restart never rose            (32 lanes)
   2B  lane N: cells dropped by SW_RESET under the clamp, and gnt_restart never rose
   3   lanes 32 to 39 return .. in phase p of the first open slot, for cells that req_restart dropped under the clamp

Each repair taken back alone is a fault of both top configurations
(``tests/faults/ready_in_reset.patch``, ``reset_under_clamp.patch``,
``restart_clamped.patch``), and the bench must fail on each. The clock
gating testbench follows the longer switched reset: its power-up checks the
gates of tiles 4 to 7 open while the clamp holds the tiles in reset.

The reset test's check that ``rst_n`` cut a cell at each beat of it rested
on random traffic, and sign-off's gate-level runs with every register
starting at 1 met no cut at beat 3 (``rst_n never cut a cell at beat 3``).
A directed step now cuts a cell at each beat by construction. 168 runs of
the seven tests over seeds, start states and both periods pass.

Flow
----

``read_constraints`` in the top's flow freed only ``scan_en`` and
``scan_mode`` between modes, while the shift mode also holds ``rst_n`` at 1
and ``scan_clamp`` at 0. Every functional repair and reading after a
shift-mode hold repair therefore ran with ``rst_n`` constant. It now frees
all four. The flat timing check failed only on negative slack. It now holds
+5 ps of hold in every mode and +25 ps of setup at 800 MHz, and its fault
raises the uncertainty of a passing run until the worst slack is half the
bar:

.. code-block:: text

   flat_hold_bar: hold WNS 9.4 ps, adding 6.9 ps of uncertainty
   fault caught  flat_hold_bar
       flat timing: FAIL func FF, hold 2.5 ps below 5 ps
   flat_setup_bar: setup WNS 162.1 ps, adding 149.6 ps of uncertainty
   fault caught  flat_setup_bar
       flat timing: FAIL func SS, setup 12.5 ps below 25 ps

Two faults of the build were found on the way: the top's synthesis read the
tile's view only if it existed when make started (fixed in 4590138, see run
r30), and ``make release`` named every run's folder ``build/signoff/``
(fixed in 24dd77d).

Layout
------

The top's synthesis has 9,373 cells (9,360 in 2.1), and the placed top
20,068 (19,098): the response's registers and decode, the 64 ``req_ready``
gates and their drivers, and the repair of the ``rst_n`` path that the flow
now sees. The new worst paths at 900 MHz are the tiles' ``down_won``
inputs from the center and an AHB-Lite write of ``PWR_CTRL`` into the
switched tiles' reset registers, which now also carries the clamp term:

.. code-block:: text

   flow, final at SS, 900 MHz: worst setup +3.2 ps (HWDATA[1] to u_control.tile_rst_n[5]), hold +12.5 ps
   sign-off, func SS, 900 MHz: won[13] to u_tile0 +16.1 ps; HWDATA[1] to tile_rst_n[5] +25.7 ps
   req_ready ports from tile_rst_n: +116.5 ps (lane 63) to +179.5 ps (lane 0) at 900 MHz

The first layout of the changed RTL had its placement and clock tree made
with the old ``read_constraints`` and its top synthesized without the
tile's view; both were redone, and the figures here are of the second.

Sign-off with the release bars
------------------------------

In the working build of commit faacadc, each configuration was run once
with ``--release`` into a folder of its own (``make signoff-800
signoff-900 SIGNOFF_LANE_FLAGS=--release SIGNOFF_LANE_SUFFIX=_release``,
after a plain run of ``mcs_tile`` for the top's power at 800 MHz):

.. code-block:: text

   SIGNOFF PASS mcs_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcs_top_900: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS mcs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcs_top: 31 passed; not applicable: frozen, antenna, rebuilt

The tops now run four faults (a one-cycle ERROR response and each repair
taken back), and the bench fails on each. Excerpts are in
``runs/r31_signoff_*.txt``. An earlier run of ``mcs_top_900``, made before
the testbench followed the repairs, failed coverage, mutants and gatesim,
and the first release runs of the tiles failed gatesim on the reset test's
chance-based cut at beat 3 (above); neither changed the layout.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.3, 900 MHz
     - 2.3, 800 MHz
     - 2.1 / 2.2, 900 / 800 MHz
   * - setup at SS: tile / top / flat
     - +44.2 / +16.1 / +23.1 ps
     - +82.8 / +155.1 / +162.1 ps
     - +44.2 / +35.8 / +44.5, +82.8 / +174.8 / +183.5 ps
   * - hold at FF: tile / top / flat
     - +8.8 / +12.4 / +9.4 ps
     - the same
     - +8.8 / +10.5 / +9.4 ps
   * - clock gate enables, setup / hold
     - +32.4 / +34.9 ps
     - +171.4 / +34.9 ps
     - +56.5 / +32.2 ps
   * - power at the workload, tile / block
     - 1.763 / 18.87 mW
     - 1.569 / 16.79 mW
     - 1.763 / 18.94, 1.569 / 16.85 mW
   * - IR sum at 1.25 times the power, VDD / VSS / VDD_SW
     - 1.03 / 1.09 / 0.68%
     - 0.91 / 0.97 / 0.60%
     - 0.97 / 1.12 / 0.68% (900 MHz)
   * - mutants, tile / top
     - 29 of 30, 20 of 20 / 28 of 30, 19 of 20
     - the same
     - the same
   * - top: synthesized cells, placed cells, cell area
     - 9,365, 20,068, 2,254.7 um2
     - the same layout
     - 9,352, 19,098, 2,215.8 um2

The mutant survivors are the residue gates' of every release since 1.1
(tile 1; top 2, 24 and 108). None lies in the changed logic.

Own checks
----------

Run on the same layouts: flat timing in every mode of both grades at SS
and FF, each above its bar, and its bar faults; SLVT share (tile 1.0%, top
0.0%); channels (10.314 um); the IR sum at both grades; equivalence of the
synthesized top and of the final netlists of both levels to the RTL; scan
shift through all 36 chains (top chains 332, 333, 332, 333) and with
``scan_clamp`` at 1; the four-state reset simulation on the RTL and the
final netlist, with the ERROR response expected; the clamp simulation and
structure probe; the clock skew check at SS and FF; the pin order
documents; every check's fault, a new one of the reset simulation (the
response registers without reset) among them; the hand-off views, whose
block abstract equals release 1.2's in all 2,824 pins and whose tile link
pins equal release 1.2's 304.

The test benches (``make test-benches``): the drop register store bench
passes at both grades and fails on byte lanes; the clock gating bench fails
on each of the top's three broken gate enables; the ERROR logic's own
mutants, now run from ``rtl/`` and ``tb/``, are all caught (``30 of 30
mutants caught``). The spares draw 29 uW at the top and 23 uW in a tile at
900 MHz at TT (``make spare-power``), as in release 2.1.

DRC: each top sign-off run reads the same 130 of 648 windows; with four
seed draws 297 windows were read, with no violation (``runs/drc_draws.rst``).

