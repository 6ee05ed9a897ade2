# Muskingum-MCS

Muskingum-MCS is the multicast crossbar scheduler of a 64-port, 12.8 Tb/s
switch fabric. Line cards send each input's head multicast cell as a 64-bit
fanout mask, and every slot of 8 cycles (10 ns at 800 MHz) the scheduler
grants each output to at most one input, favouring cells with little residue
and old age. It is built in ASAP7 as eight identical hardened tiles of eight
inputs each and a top that merges the tile winners, drives the crossbar
selects, holds the AHB-Lite registers and clamps tiles 4 to 7, which sit on
the switched supply `VDD_SW`.

![Routed top: eight tiles in a row around the center, spine band along the south edge](doc/layout_top.png)

The picture is the routed top of release 1.0 (run r16, commit cb27e0a),
drawn by `make picture` from that build.

## Status

**Release 1.0 is commit cb27e0a, signed off at both levels.** In a fresh
clone of that commit with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record` rebuilt both levels from RTL to GDS and hand-off
views and gave `SIGNOFF PASS mcs_tile` and `SIGNOFF PASS mcs_top`, and the
project's own checks and each of their bad inputs passed. `make release`
then gave `SIGNOFF PASS` at both levels with the release bars (run r16).
The lock check compares the limits with master copies that only the
project's own checkout sees, so it does not apply in a clone; in this
checkout the limits equal them. Excerpts of the release reports are in
`runs/signoff_mcs_tile.txt` and `runs/signoff_mcs_top.txt`, the IR results
in `runs/ir_results.txt`, and the figures below come from run r16. Its
layouts are the same, by GDS digest, as those of runs r07 (tile) and r12
(top). Later commits change only documents.

RTL freeze: the RTL of commit d493db1, unchanged since. Any later RTL
change needs a reason from a report, a review or a failing test, named in
runs/.

Closed:

* Specification, interface, review table and integration notes; both pin
  order documents, generated from the floorplans.
* Reference model and testbench (12 runs, 10 s, 100% of lines and
  branches), and a clock gating and winner register testbench at both
  levels.
* RTL of both levels; constraints by mode; synthesis, scan, floorplan,
  power grid, placement, clock tree, routing, ECO and GDS of both levels.
* Hand-off views with their manifest, and IR reports and drop maps of
  every rail at both levels (`make handoff-all`).
* Flat timing in every mode at SS and FF with the three worst paths of
  each, SLVT share, channels, clock skew, the IR sum, scan shift through
  every chain, the four-state reset simulation, the clamp simulation on the
  final netlists and the clamp structure probe, each also run on a bad input
  that it rejects.
* Equivalence of the synthesized top and of the final netlists of both
  levels to the RTL, each also run on a netlist with one gate changed.
* Mutants at the release: the top catches 30 of 30 and 19 of 20 with the
  design's own testbench, the tile 28 of 30 and 17 of 20.

Open:

* Six mutants survive at a release (tile 5, 7, 90, 93 and 104, top 98).
  None of them changes a port of the block: four hold a head clock gate
  open, which only costs clock power, and two change when the winner
  registers load, which gives the same value at every read. Run r14 ran
  each side by side with the design under the testbench. The bars pass.
* Sign-off's RTL check leaves 3 compare points of the top and 60 of the
  tile (grant and lane count bits) to random cycles, because synthesis
  fuses the count and its accumulator into one carry-save tree. The
  project's own proofs of the synthesized top and of both final netlists
  cover them (run r15).
* DRC has read all 48 of the tile's windows and 508 of the top's 657
  (77.3%), in 17 and 25 draws of the release GDS, with no violation in any
  draw (`runs/drc_draws.rst`). The top's other 149 windows have not been
  read by the deck.
* The cell estimates of the plan (25,000 a tile, 19,000 at the top) are not
  reached at any accepted weight width and are corrected in the
  specification (run r01).

## Targets and results

Figures from the release build (run r16) and the project's own checks on
the same layouts.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 0 ps | tile +75.9 ps, top +37.0 ps, flat +50.1 ps | sign-off, flat timing |
| hold at FF, 10 ps uncertainty | 0 ps | tile +9.8 ps, top +14.0 ps, flat +10.1 ps | sign-off, flat timing |
| modes | func, func_sw_off, shift | all timed at SS, TT and FF | sign-off |
| link, AHB-Lite and crossbar budgets | 560, 560, 690 ps | held by the constraints (sign-off sdc) | sign-off |
| slew, capacitance | Liberty limits | worst slew at SS: tile 181 ps, top 128 ps, against 320 ps | sign-off |
| outline (goal at RTL freeze) | tile 4,430 um2, top 63,600 um2 | 4,427.9 um2, 63,571.7 um2 | sign-off goals |
| tile utilization | 54% | 54.03% | tile floorplan check |
| channels between tiles | at most 12 um | 10.368 um | channel check |
| SLVT share | at most 35% | tile 0.1%, top 0.0% | SLVT check |
| static IR drop, tile | 0.5% | 0.17% | sign-off |
| static IR drop, top, VDD / VSS / VDD_SW | 1.9% | 0.74% / 0.91% / 1.00% | sign-off |
| IR drop of both levels at 1.25 times the workload's power | 3% | VDD 1.14%, VSS 1.33%, VDD_SW 1.47% (u_tile7; u_tile4 to 6: 0.90 to 1.16%) | IR sum |
| sustained workload utilization | 100% | 100.00% | `+test=workload` |
| tiles 4 to 7 off, ports 0 to 31 | 100% | 100.00% | `+test=sw_off`, clamp simulation |
| fair share, smallest input | reported | 97.82% (workload), 98.46% (sw_off) | testbench |
| clamp check, VDD_SW off | no unknown | pass | clamp simulation |
| no cell between a switched tile's output and its clamp | none | none of 1,136 bits | clamp structure probe |
| scan shift through every chain | pass | 36 chains; 20 with `scan_clamp` at 1 | scan simulation |
| band tracks per segment | under 65% | 61.7% (tile 4), center 57.6% | r11 |
| tile-to-center skew | 30 ps (own budget) | worst hop 10.6 ps at SS, 9.8 ps at FF; sign-off clock skew 12.8 ps, port skew 5.8 ps | clock skew check, sign-off |
| power at the workload, typical | reported | 35.43 mW | sign-off |
| placed cells, tile | estimate 25,000 | 16,048 | SLVT check |
| placed cells, top's own | estimate 19,000 | 18,605 | SLVT check |

## Using the repository

You need the installed tools of the ASAP7 flow machine: the synthesis,
place-and-route, simulation and equivalence tools listed in
[Tools](tools/README.rst), Verilator, OpenROAD, KLayout, Yosys,
Python 3, and the sign-off command `signoff`, which is the project's
sign-off. The ASAP7 kit is read where it is installed (`$FLOW_HOME`).

Make `build/` a link to a folder outside the checkout first, for example
`ln -s /var/cache/mcs/build build`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the tile through placement with its floorplan check and equivalence to the RTL, and sign-off's early checks of both levels |
| `make bench` | the testbench runs on the RTL |
| `make` or `make all` | both levels to GDS, tile first, and the hand-off views into `build/handoff` |
| `make handoff` | the hand-off views of both levels into `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, the SDC of each mode, UPF, pin lists and both pin order documents |
| `make handoff-all` | the hand-off views, the IR reports and drop maps of each rail at both levels (`build/handoff/ir`, from the sign-off runs), and `MANIFEST.tsv`, which lists every view with its level, corner or mode, kind, digest, command and commit |
| `make checks` | flat timing and the tile's own timing with their three worst paths, SLVT share, channel widths and the IR sum |
| `make equiv-top`, `make equiv-final` | the synthesized top, and the final netlists of both levels, proved equal to the RTL |
| `make check-faults` | each of the project's own checks on a bad input, which it must reject |
| `make pin-order-docs` | the pin order documents regenerated from the floorplans; `make check-pin-order-docs` fails where the committed ones differ |
| `make signoff` | every level from a clean checkout to GDS, then sign-off, tile first, then the project's own checks and their bad inputs, then `handoff-all`; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make release` | sign-off of both levels with the release bars, after `make signoff` |
| `make picture` | the README's layout picture from the routed top |
| `make mutant-pairs` | each mutant survivor of a release side by side with the design under the testbench (evidence for run r14, not a check) |

CI runs `.ci/run`, which installs what it uses and calls `make ci`.

## Documents

* [Muskingum-MCS specification](doc/spec.rst): the specification, with the slot pipeline,
  floorplan, clocking and the derived sizes and budgets.
* [Muskingum-MCS interface](doc/interface.rst): every port and register, and the
  outcome wherever requests meet.
* [Muskingum-MCS design review](doc/design_review.rst): the review findings and
  what covers each.
* [Muskingum-MCS integration notes](doc/integration.rst): placing the block, bumps, power sequences, clock, constraints, scan and the delivered views.
* [Link pin order](doc/pin_order_link.rst) and
  [Crossbar pin order](doc/pin_order_xbar.rst): the pin orders of both
  neighbours, generated from the floorplan databases (`make pin-order-docs`).
* [Runs](runs/runs.csv): the runs table and a record of each run that decided
  something.
