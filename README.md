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

The picture is the routed top of release 1.1 (run r20, commit 9fad02c),
drawn by `make picture` from that build.

## Releases

| release | commit | run | tile power | block power | setup at SS, tile / top / flat | hold at FF, tile / top / flat |
|---|---|---|---|---|---|---|
| 1.1 | 9fad02c | r20 | 1.52 mW | 16.16 mW | +94.9 / +40.1 / +48.0 ps | +10.1 / +10.8 / +10.8 ps |
| 1.0 | cb27e0a | r16 | 3.92 mW | 35.43 mW | +75.9 / +37.0 / +50.1 ps | +9.8 / +14.0 / +10.1 ps |

Release 1.1 gates the tile's registers by slot phase (93 clock gates a tile
in place of 16), which cuts the power at the sustained workload by 54%.
Release 1.0 stays buildable from its commit, and its records stay in runs/.

## Status

**Release 1.1 is commit 9fad02c, signed off at both levels.** In a fresh
clone of that commit with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record` rebuilt both levels from RTL to GDS and hand-off
views and gave `SIGNOFF PASS mcs_tile` and `SIGNOFF PASS mcs_top`, and the
project's own checks and each of their bad inputs passed. `make release`
then gave `SIGNOFF PASS` at both levels with the release bars (run r20).
The power goals of this release (tile 2.94 mW, top 26.5 mW) are set in each
level's own sign-off configuration and pass. The lock check compares the
limits and the testbench with master copies that only the project's own
checkout sees, so it does not apply in a clone; in this checkout they equal
them. Excerpts of the release reports are in `runs/signoff_mcs_tile.txt`
and `runs/signoff_mcs_top.txt`, the IR results in `runs/ir_results.txt`,
and the figures below come from run r20. Later commits change only
documents.

The RTL of release 1.0 (frozen at d493db1) changed for release 1.1 in the
tile's lane, grant decode, link ingress, loop port, weight unit and tile
modules, to gate their registers. The reason is the power split of release
1.0 in run r17, and the plan and its review are in the specification's Clock
gates section and the design review (G-1 to G-5). The testbench is
unchanged.

Closed:

* Specification, interface, review table and integration notes; both pin
  order documents, generated from the floorplans.
* Reference model and testbench (12 runs, 10 s, 100% of lines and
  branches), and a clock gating and winner register testbench at both
  levels that judges each of the 93 gates of a tile by slot phase.
* RTL of both levels; constraints by mode; synthesis, scan, floorplan,
  power grid, placement, clock tree, routing, ECO and GDS of both levels.
* Hand-off views with their manifest, and IR reports and drop maps of
  every rail at both levels (`make handoff-all`).
* Flat timing in every mode at SS and FF with the three worst paths of
  each and the clock gate enables, SLVT share, channels, clock skew, the IR
  sum, scan shift through every chain, the four-state reset simulation, the
  clamp simulation on the final netlists and the clamp structure probe, each
  also run on a bad input that it rejects.
* Equivalence of the synthesized top and of the final netlists of both
  levels to the RTL, each also run on a netlist with one gate changed.
* Power: the split by kind and register group and the clock tree's power by
  level, for both levels and both releases (run r17).
* Mutants at the release, with the design's own testbench alone: the tile
  catches 29 of 30 and 20 of 20, the top 28 of 30 and 19 of 20. With the
  clock gating testbench both catch 30 of 30 and 20 of 20.

Open:

* Four mutants survive at the release (tile 1, top 2, 23 and 107). Each
  holds a residue clock gate open in more cycles than planned, which only
  costs clock power, and none changes a port: run r20 ran each side by side
  with the design under every testbench run. The clock gating testbench
  catches all four, but a release counts only the design's own testbench,
  which is locked for this release. The bars pass.
* Sign-off's RTL check leaves 3 compare points of the top and 60 of the
  tile (grant and lane count bits) to random cycles, because synthesis
  fuses the count and its accumulator into one carry-save tree. The
  project's own proofs of the synthesized top and of both final netlists
  cover them (run r15).
* DRC on the release 1.1 GDS has read all 48 of the tile's windows, in 9
  draws, and 366 of the top's 648 (56.5%), in 10 draws, with no violation
  in any draw (`runs/drc_draws.rst`). The top's other 282 windows have not
  been read by the deck.
* The clock gating testbench drives no line card restart, so the ingress
  gate's restart term is covered only by the testbench's resets run.
* The top's hold margin fell from +14.0 to +10.8 ps (a scan input inside
  the center), and why that path came closer was not traced.
* The cell estimates of the plan (25,000 a tile, 19,000 at the top) are not
  reached at any accepted weight width and are corrected in the
  specification (run r01). Gating removed the enable multiplexers, so the
  tile now has 14,205 placed cells.

## Targets and results

Figures of release 1.1 from its release build (run r20) and the project's
own checks on the same layouts, with release 1.0 (run r16) beside them.

| target | limit | release 1.1 | release 1.0 | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 0 ps (1.1: at least +25 ps) | tile +94.9 ps, top +40.1 ps, flat +48.0 ps | +75.9, +37.0, +50.1 ps | sign-off, flat timing |
| hold at FF, 10 ps uncertainty | 0 ps (1.1: at least +5 ps) | tile +10.1 ps, top +10.8 ps, flat +10.8 ps | +9.8, +14.0, +10.1 ps | sign-off, flat timing |
| clock gate enables, worst of every mode | 0 ps | setup +130.2 ps at SS, hold +34.2 ps at FF (744 gates) | not reported | flat timing |
| modes | func, func_sw_off, shift | all timed at SS, TT and FF | the same | sign-off |
| link, AHB-Lite and crossbar budgets | 560, 560, 690 ps | held by the constraints (sign-off sdc) | the same | sign-off |
| slew, capacitance | Liberty limits | worst slew at SS: tile 183 ps, top 138 ps, against 320 ps | 181, 128 ps | sign-off |
| clock slew at the registers, typical | 60 ps | tile 39.6 ps, top 30.4 ps | 26.9 ps, 30.5 ps | sign-off |
| power at the workload, typical | goal: tile 2.94 mW, top 26.5 mW | tile 1.52 mW, top 16.16 mW | 3.92 mW, 35.43 mW | sign-off |
| outline (goal at RTL freeze) | tile 4,430 um2, top 63,600 um2 | 4,210.6 um2, 61,281.8 um2 | 4,427.9, 63,571.7 um2 | sign-off goals |
| tile utilization | 54% | 53.97% | 54.03% | tile floorplan check |
| channels between tiles | at most 12 um | 10.314 um | 10.368 um | channel check |
| SLVT share | at most 35% | tile 0.0% (2 cells), top 0.0% | tile 0.1%, top 0.0% | SLVT check |
| static IR drop, tile | 0.5% | 0.14% | 0.17% | sign-off |
| static IR drop, top, VDD / VSS / VDD_SW | 1.9% | 0.56% / 0.60% / 0.31% | 0.74% / 0.91% / 1.00% | sign-off |
| IR drop of both levels at 1.25 times the workload's power | 3% | VDD 0.88%, VSS 0.92%, VDD_SW 0.57% (u_tile5; u_tile4, 6 and 7: 0.48 to 0.51%) | VDD 1.14%, VSS 1.33%, VDD_SW 1.47% | IR sum |
| sustained workload utilization | 100% | 100.00% | 100.00% | `+test=workload` |
| tiles 4 to 7 off, ports 0 to 31 | 100% | 100.00% | 100.00% | `+test=sw_off`, clamp simulation |
| fair share, smallest input | reported | 97.82% (workload), 98.46% (sw_off) | the same | testbench |
| clamp check, VDD_SW off | no unknown | pass | pass | clamp simulation |
| no cell between a switched tile's output and its clamp | none | none of 1,136 bits | the same | clamp structure probe |
| scan shift through every chain | pass | 36 chains; 20 with `scan_clamp` at 1 | the same | scan simulation |
| band tracks per segment | under 65% | 62.8% (M6 over tile 4), center 55.8% | 61.7%, 57.6% | top route report |
| tile-to-center skew | 30 ps (own budget) | worst hop 11.5 ps at SS, 6.6 ps at FF; sign-off clock skew 14.3 ps, port skew 8.6 ps | hop 10.6 / 9.8 ps, clock skew 12.8 ps, port skew 5.8 ps | clock skew check, sign-off |
| placed cells, tile | estimate 25,000 | 14,205 | 16,048 | sign-off |
| placed cells, top's own | estimate 19,000 | 17,762 | 18,605 | sign-off |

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
| `make mutant-pairs` | each mutant survivor of the release side by side with the design under the testbench (evidence for the release record, not a check) |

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
