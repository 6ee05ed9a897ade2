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

The picture is the routed top of release 1.2, ECO 1 included (run r22,
commit 978ebcf), drawn by `make picture` from that build. The cells that
ECO 1 added are highlighted over the center in
[doc/eco1_cells.png](doc/eco1_cells.png).

## Releases

| release | commit | run | tile power | block power | setup at SS, tile / top / flat | hold at FF, tile / top / flat |
|---|---|---|---|---|---|---|
| 1.2 | 978ebcf | r22 | 1.52 mW | 16.24 mW | +94.9 / +41.0 / +47.3 ps | +10.1 / +10.0 / +10.8 ps |
| 1.1 | 9fad02c | r20 | 1.52 mW | 16.16 mW | +94.9 / +40.1 / +48.0 ps | +10.1 / +10.8 / +10.8 ps |
| 1.0 | cb27e0a | r16 | 3.92 mW | 35.43 mW | +75.9 / +37.0 / +50.1 ps | +9.8 / +14.0 / +10.1 ps |

Release 1.2 is release 1.1 with ECO 1, an output drop mask (`OUT_DROP_LO`
and `OUT_DROP_HI`): a dropped output is scheduled as before, and only its
crossbar select goes out as all zeros, so a failed egress line card stalls
no input. ECO 1 is a patch to a copy of the RTL and testbench (`eco/`) and a
scripted stage on the routed release 1.1 top (`make final-eco1`), with its own
sign-off configuration (`signoff/mcs_top_eco1.toml`) and a frozen layout.
Release 1.1 gates the tile's registers by slot phase (93 clock gates a tile
in place of 16), which cut the power at the sustained workload by 54%.
Releases 1.0 and 1.1 stay buildable from their commits, and `make` still
rebuilds the 1.1 databases exactly, since ECO 1 changes none of their
inputs.

## Status

**Release 1.2 is commit 978ebcf, signed off at both levels and for ECO 1.**
In a fresh clone of that commit with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record` rebuilt both levels from RTL to GDS, then ECO 1 on
the routed top, with hand-off views of each, and gave `SIGNOFF PASS
mcs_tile`, `SIGNOFF PASS mcs_top` and `SIGNOFF PASS mcs_top_eco1`; the
project's own checks, on the 1.1 top and on the ECO'd top, and each of their
bad inputs passed. The three sign-off runs of `make release`, run one by one
in that clone, then gave `SIGNOFF PASS` for all three with the release bars
(run r22). The lock check compares the limits, the RTL and
the testbench with master copies that only the project's own checkout sees,
so it does not apply in a clone; in this checkout they equal them. Excerpts
of the release reports are in `runs/signoff_mcs_tile.txt`,
`runs/signoff_mcs_top.txt` and `runs/signoff_mcs_top_eco1.txt`, the IR
results in `runs/ir_results.txt`, and the figures below come from run r22.
Later commits change only documents, and the name of the folder that the
ECO'd top's final-netlist proof writes into.

ECO 1 (run r21): the specification's ECO 1 section gives the RTL change, the
cell estimate (about 1,160 added), the placement, the rerouted nets, the
frozen layout and its exceptions, the new paths' budgets and the clock gates
and scan; its review is E-1 to E-8 in the design review. The stage added
1,065 cells and swept 431, resized and moved no start cell, and rerouted
2,258 nets (sign-off's frozen check, which passes with ports, pins, pin
order, outline, placement, clock tree and the grid's layers V7 to M9 kept).
The abstract of the ECO'd top equals release 1.1's in its size and all 2,824
pins. The testbench changes are listed line by line in run r21.

Closed:

* Specification, interface, review table and integration notes; both pin
  order documents, generated from the floorplans.
* Reference model and testbench (12 runs, 100% of lines and branches), its
  ECO 1 patch (drop writes in every phase, beside `CLAMP` and `SW_RESET`
  writes and across resets, every select and read checked by the model),
  and a clock gating and winner register testbench at both levels that
  judges each of the 93 gates of a tile by slot phase and line card
  restarts.
* RTL of both levels; constraints by mode; synthesis, scan, floorplan,
  power grid, placement, clock tree, routing, ECO and GDS of both levels;
  the functional ECO 1 stage.
* Hand-off views with their manifest, and IR reports and drop maps of
  every rail at both levels, for the 1.1 top (`make handoff-all`) and the
  ECO'd top (`make handoff-eco1`).
* Flat timing in every mode at SS and FF with the three worst paths of
  each and the clock gate enables, SLVT share, channels, clock skew, the IR
  sum, scan shift through every chain, the four-state reset simulation, the
  clamp simulation on the final netlists and the clamp structure probe, each
  also run on a bad input that it rejects, on the 1.1 top and again on the
  ECO'd top (`make eco1-checks`).
* Equivalence of the synthesized top and of the final netlists of both
  levels to the RTL, and of the ECO'd top to the patched RTL, each also run
  on a netlist with one gate changed.
* Mutants at the release, with the design's own testbench alone: the tile
  catches 29 of 30 and 20 of 20, the top 28 of 30 and 19 of 20, the ECO'd
  top with the patched testbench 28 of 30 and 19 of 20. With the clock
  gating testbench all three catch 30 of 30 and 20 of 20.
* The trace of the top's hold change from release 1.0 to 1.1 (run r21).

Open:

* Mutant survivors at the release that no port shows: tile 1; top 2, 23
  and 107; ECO'd top 2, 23 and 107 (a residue gate held open). The clock gating testbench catches each, but a
  release counts only the design's own testbench, which is locked. The bars
  pass. The release draw hit two lines of the ECO's own modules; the patched
  testbench was seen to fail on the applied mask at the wrong slot, taken
  without the slot boundary, on a dropped output also left ungranted and on
  the drop registers without reset (run r21).
* A mutant that takes the reset out of the applied mask's gate shows at no
  port, because the first slot after a reset grants nothing (E-1).
* Byte and halfword writes to the drop registers write the whole word; the
  interface asks for word stores, and no test covers other sizes (E-3).
* Sign-off's RTL check leaves 3 compare points of the top and 60 of the
  tile (grant and lane count bits) to random cycles, because synthesis
  fuses the count and its accumulator into one carry-save tree. The
  project's own proofs of the synthesized top and of the final netlists
  cover them (run r15).
* DRC on the release 1.2 GDS of the top with ECO 1 has read 272 of its 648
  windows (42.0%) in 4 draws, with no violation in any draw
  (`runs/drc_draws.rst`); the other 376 have not been read by the deck on
  this GDS. Release 1.1's tile GDS, which 1.2 keeps, had all 48 windows
  read.
* The cell estimates of the plan (25,000 a tile, 19,000 at the top) are not
  reached at any accepted weight width and are corrected in the
  specification (run r01). The tile has 14,205 placed cells, the ECO'd top
  18,396.

## Targets and results

Figures of release 1.2 from its release build (run r22) and the project's
own checks on the same layouts, with release 1.1 (run r20) beside them. The
tile is the same in both.

| target | limit | release 1.2 | release 1.1 | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 0 ps (1.2: at least +25 ps) | tile +94.9 ps, top +41.0 ps, flat +47.3 ps | +94.9, +40.1, +48.0 ps | sign-off, flat timing |
| hold at FF, 10 ps uncertainty | 0 ps (1.2: at least +5 ps) | tile +10.1 ps, top +10.0 ps, flat +10.8 ps | +10.1, +10.8, +10.8 ps | sign-off, flat timing |
| clock gate enables, worst of every mode | 0 ps | setup +129.5 ps at SS, hold +34.4 ps at FF (747 gates) | +130.2, +34.2 ps (744 gates) | flat timing |
| modes | func, func_sw_off, shift | all timed at SS, TT and FF | the same | sign-off |
| link, AHB-Lite and crossbar budgets | 560, 560, 690 ps | held by the constraints (sign-off sdc) | the same | sign-off |
| ECO 1: cells added, moved | at most 2,300 (twice the estimate), none moved | 1,065 added, 431 removed, 0 resized, 0 moved, 2,258 nets rerouted | not applicable | sign-off frozen, goals |
| power at the workload, typical | goal: tile 2.94 mW, top 26.5 mW; ECO 1 16.5 mW | tile 1.52 mW, top 16.24 mW | 1.52 mW, 16.16 mW | sign-off |
| outline (goal at RTL freeze) | tile 4,430 um2, top 63,600 um2 | 4,210.6 um2, 61,281.8 um2 | the same | sign-off goals |
| tile utilization | 54% | 53.97% | the same | tile floorplan check |
| channels between tiles | at most 12 um | 10.314 um | the same | channel check |
| SLVT share | at most 35% | tile 0.0% (2 cells), top 0.0% (3 cells) | tile 0.0%, top 0.0% | SLVT check |
| static IR drop, tile | 0.5% | 0.14% | the same | sign-off |
| static IR drop, top, VDD / VSS / VDD_SW | 1.9% | 0.55% / 0.61% / 0.31% | 0.56% / 0.60% / 0.31% | sign-off |
| IR drop of both levels at 1.25 times the workload's power | 3% | VDD 0.87%, VSS 0.94%, VDD_SW 0.57% (u_tile5) | VDD 0.88%, VSS 0.92%, VDD_SW 0.57% | IR sum |
| sustained workload utilization | 100% | 100.00%, with outputs dropped | 100.00% | `+test=workload +drop` |
| tiles 4 to 7 off, ports 0 to 31 | 100% | 100.00%, with outputs dropped | 100.00% | `+test=sw_off +drop`, clamp simulation |
| fair share, smallest input | reported | 97.82% (workload) | the same | testbench |
| clamp check, VDD_SW off | no unknown | pass | pass | clamp simulation |
| no cell between a switched tile's output and its clamp | none | none of 1,136 bits | the same | clamp structure probe |
| scan shift through every chain | pass | 36 chains (top chain on port 34: 428 flip-flops); 20 with `scan_clamp` at 1 | 36 chains | scan simulation |
| placed cells, tile | estimate 25,000 | 14,205 | 14,205 | sign-off |
| placed cells, top's own | estimate 19,000 | 18,396 | 17,762 | sign-off |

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
| `make signoff` | every level from a clean checkout to GDS, then sign-off, tile first, then the project's own checks and their bad inputs, then `handoff-all`, then ECO 1 with its sign-off, checks and hand-off; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make final-eco1` | ECO 1 on the routed release 1.1 top: the patched copies, synthesis, the cones to carry, the database stage, the final stage and GDS, into `build/mcs_top_eco1` |
| `make eco1-checks`, `make handoff-eco1` | the project's own checks on the ECO'd top, and its hand-off views with the abstract's pins held to release 1.1's |
| `make release` | sign-off of both levels and ECO 1 with the release bars, after `make signoff` |
| `make picture` | the README's layout pictures from the routed ECO'd top |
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
