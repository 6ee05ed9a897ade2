# Muskingum-MCS

Muskingum-MCS is the multicast crossbar scheduler of a 64-port, 12.8 Tb/s
switch fabric. Line cards send each input's head multicast cell as a 64-bit
fanout mask, and every slot of 8 cycles the scheduler grants each output to at
most one input, favouring cells with little residue and old age. It is built
in ASAP7 as eight identical hardened tiles of eight inputs each and a top that
merges the tile winners, drives the crossbar selects, holds the AHB-Lite
registers and clamps tiles 4 to 7, which sit on the switched supply `VDD_SW`.
One layout serves two speed grades: 800 MHz (a 10 ns slot, 200 Gb/s a port)
and 900 MHz (8.89 ns, 225 Gb/s, a speedup of 1.125).

![Routed top: eight tiles in a row around the center, spine band along the south edge](doc/layout_top.png)

The picture is the routed top of release 2.0 (run r24, commit 31f804f),
drawn by `make picture` from that build.

## Releases

| release | commit | run | grade | tile power | block power | setup at SS, tile / top / flat | hold at FF, tile / top / flat |
|---|---|---|---|---|---|---|---|
| 2.0 | 31f804f | r24 | 900 MHz | 1.75 mW | 18.71 mW | +52.4 / +18.0 / +22.1 ps | +9.1 / +12.9 / +9.8 ps |
| 2.0 | 31f804f | r24 | 800 MHz | 1.56 mW | 16.65 mW | +84.1 / +157.0 / +161.1 ps | +9.1 / +12.9 / +9.8 ps |
| 1.2 | 978ebcf | r22 | 800 MHz | 1.52 mW | 16.24 mW | +94.9 / +41.0 / +47.3 ps | +10.1 / +10.0 / +10.8 ps |
| 1.1 | 9fad02c | r20 | 800 MHz | 1.52 mW | 16.16 mW | +94.9 / +40.1 / +48.0 ps | +10.1 / +10.8 / +10.8 ps |
| 1.0 | cb27e0a | r16 | 800 MHz | 3.92 mW | 35.43 mW | +75.9 / +37.0 / +50.1 ps | +9.8 / +14.0 / +10.1 ps |

Release 2.0 is laid out anew from RTL against 900 MHz and signed off at both
grades on the one layout, in release 1.2's outline, pins and bump plan, with
the output drop mask of release 1.2 in its RTL. Release 1.2 added that mask
(`OUT_DROP_LO`, `OUT_DROP_HI`: a dropped output is scheduled as before, and
only its crossbar select goes out as all zeros) as ECO 1 on the routed
release 1.1 top. Release 1.1 gates the tile's registers by slot phase, which
cut the power at the sustained workload by 54%.

Each earlier release rebuilds from its own commit. Clone the repository,
check out the commit from the table, link `build/` to an empty folder, and
run `make signoff SIGNOFF_FLAGS=--record`, then `make release`. At 978ebcf
this builds the release 1.1 tile and top and then ECO 1 on that top
(`build/mcs_top_eco1`); at 9fad02c and cb27e0a it builds the tile and the top.
Each commit's README gives its own figures and steps.

## Status

**Release 2.0 is commit 31f804f, signed off at both levels and both
grades.** In a fresh clone of 2ca6774 with an empty build folder, `make
signoff SIGNOFF_FLAGS=--record` rebuilt both levels from RTL to GDS and gave
`SIGNOFF PASS` for `mcs_tile`, `mcs_top`, `mcs_tile_900` and `mcs_top_900`;
the project's own checks passed, each of their bad inputs but one was
rejected (below), and the hand-off views were written with the abstract's
pins equal to release 1.2's.
The four sign-off runs of `make release`, run one by one in that clone, then
gave `SIGNOFF PASS` for all four with the release bars (run r24). The lock
check compares the limits and the testbench with master copies that only
the project's own checkout sees, so it does not apply in a clone; in this
checkout they equal them. Excerpts of the release reports are in
`runs/signoff_mcs_tile.txt`, `runs/signoff_mcs_top.txt`,
`runs/signoff_mcs_tile_900.txt` and `runs/signoff_mcs_top_900.txt`, the IR
results in `runs/ir_results.txt`, and the figures below come from run r24.

That `make signoff` failed on one bad input alone: the reset simulation's broken copy took the reset out of the applied
drop mask, which no output shows, and so passed. Commit 31f804f points that
bad input at the select registers and changes nothing else that the build
or sign-off reads; in the same clone at 31f804f the reset simulation fails
on it as it must, and `make netlist-sim-faults` passes (run r24). Later
commits change only documents.

The 900 MHz grade (runs r23 and r24): the specification's Speed grades
section gives the port budgets of both grades, the starting point (release
1.2 timed at 1.111 ns: -91.7 ps flat, 1,043 failing endpoints, nearly all in
RVT cells, with wire at most 33 ps of a path), the fix of each class, and
the power, IR and hold budgets; its review is S-1 to S-10 in the design
review. The first layout against the 900 MHz constraints met both grades:
synthesis and repair took LVT where the paths needed it (tile 9.1% LVT,
top 44.5%), and SLVT stayed at 1.3% of the tile and 0.0% of the top.

Closed:

* Specification (with the Speed grades section), interface, review table
  and integration notes; both pin order documents, generated from the
  floorplans.
* Reference model and testbench (12 runs, 100% of lines and branches, the
  drop mask in 8 of them), run at both grades; the clock gating and winner
  register testbench at both levels, which also judges the top's three drop
  mask gates and the applied mask after every reset (finding E-1); a
  testbench of byte and halfword stores to the drop registers (finding E-3).
* RTL of both levels with the drop mask; constraints by mode for each grade;
  synthesis, scan, floorplan, power grid, placement, clock tree, routing,
  ECO stage and GDS of both levels.
* Hand-off views with their manifest (an SDC of each functional mode for
  each grade), and IR reports and drop maps of every rail at both levels at
  900 MHz (`make handoff-all`); the block's abstract equals release 1.2's
  in size and all 2,824 pins, and the tile's 304 link layer pins equal
  release 1.2's (`make check-abstract-pins`).
* Flat timing in every mode of both grades at SS and FF with the three
  worst paths of each and the clock gate enables, SLVT share, channels,
  clock skew and slew, the IR sum at both grades, scan shift through every
  chain, the four-state reset simulation, the clamp simulation on the final
  netlists and the clamp structure probe, each also run on a bad input that
  it rejects.
* Equivalence of the synthesized top and of the final netlists of both
  levels to the RTL, each also run on a netlist with one gate changed.
* Mutants at the release with the design's own testbench: the tile catches 29 of 30 and 20 of 20, the top 28 of 30 and 19 of 20, at
  both grades. With the clock gating testbench both levels catch 30 of 30
  and 20 of 20 (the runs of `make signoff`).

Open:

* Mutant survivors at the release that no port shows: tile 1; top 2, 23
  and 107 (a residue gate held open), as in releases 1.1 and 1.2. The clock
  gating testbench catches each, but a release counts only the design's own
  testbench, which is locked. The bars pass.
* Sign-off's RTL check leaves 3 compare points of the top and 60 of the
  tile (grant and lane count bits) to random cycles, because synthesis
  fuses the count and its accumulator into one carry-save tree. The
  project's own proofs of the synthesized top and of the final netlists
  cover them (run r15).
* DRC on the release 2.0 GDS: all 48 windows of the tile read in 14 draws,
  and 334 of the top's 648 (51.5%) in 7 draws, with no violation in any
  draw (`runs/drc_draws.rst`). The top's other 314 windows have not been
  read by the deck on this GDS.
* The tile's power at 900 MHz, 1.748 mW, is 96% of its 1.83 mW goal, and
  the top's worst setup path at 900 MHz (+18.0 ps at the top, +22.1 ps flat)
  is an AHB-Lite write into `u_control`, whose clock arrives 48 ps before
  the mean that the port budget counts from.
* The cell estimates of the plan (25,000 a tile, 19,000 at the top) are not
  reached at any accepted weight width and are corrected in the
  specification (run r01). The tile has 14,368 placed cells, the top
  19,603.

## Targets and results

Figures of release 2.0 from its release build (run r24) and the project's
own checks on the same layouts, at both grades, with release 1.2 (run r22)
beside them.

| target | limit | 2.0 at 900 MHz | 2.0 at 800 MHz | release 1.2 (800 MHz) | source |
|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 0 ps; at 800 MHz at least +25 ps | tile +52.4, top +18.0, flat +22.1 ps | tile +84.1, top +157.0, flat +161.1 ps | +94.9, +41.0, +47.3 ps | sign-off, flat timing |
| hold at FF, 10 ps uncertainty | at least +5 ps | tile +9.1, top +12.9, flat +9.8 ps | the same | +10.1, +10.0, +10.8 ps | sign-off, flat timing |
| clock gate enables, worst of every mode | 0 ps | setup +35.4 ps at SS, hold +33.7 ps at FF (747 gates) | setup +174.4 ps, hold +33.7 ps | +129.5, +34.4 ps | flat timing |
| modes | func, func_sw_off, shift | all timed at SS, TT and FF | the same | the same | sign-off |
| link, AHB-Lite and crossbar budgets | 560, 560, 690 ps | held by the constraints (sign-off sdc) | the same | the same | sign-off |
| power at the workload, typical | 900 MHz: tile 1.83 mW, block 19.5 mW; 800 MHz goals tile 2.94, block 26.5 mW | tile 1.748 mW, block 18.71 mW | tile 1.556 mW, block 16.65 mW | 1.52 mW, 16.24 mW | sign-off |
| outline (goal at RTL freeze) | tile 4,430 um2, top 63,600 um2 | 4,210.6 um2, 61,281.8 um2 | the same | the same | sign-off goals |
| tile utilization | 54% | 53.72% | the same | 53.97% | tile floorplan check |
| channels between tiles | at most 12 um | 10.314 um | the same | 10.314 um | channel check |
| SLVT share (LVT, RVT) | at most 35% | tile 1.3% (184 SLVT, 1,303 LVT, 12,881 RVT), top 0.0% (4, 8,724, 10,875) | the same layout | tile 0.0%, top 0.0% | SLVT check |
| static IR drop, tile, VDD / VSS | 0.5% | 0.15% / 0.17% | 0.14% / 0.15% | 0.14% | sign-off |
| static IR drop, top, VDD / VSS / VDD_SW | 1.9% | 0.60% / 0.61% / 0.36% | 0.53% / 0.55% / 0.32% | 0.55% / 0.61% / 0.31% | sign-off |
| IR drop of both levels at 1.25 times the workload's power | 3% | VDD 0.94%, VSS 0.98%, VDD_SW 0.64% (u_tile5) | VDD 0.84%, VSS 0.87%, VDD_SW 0.57% | VDD 0.87%, VSS 0.94%, VDD_SW 0.57% | IR sum |
| sustained workload utilization | 100% | 100.00%, with outputs dropped | the same | 100.00% | `+test=workload +drop` |
| tiles 4 to 7 off, ports 0 to 31 | 100% | 100.00%, with outputs dropped | the same | 100.00% | `+test=sw_off +drop`, clamp simulation |
| fair share, smallest input | reported | 97.82% (workload) | the same | 97.82% | testbench |
| clamp check, VDD_SW off | no unknown | pass | the same layout | pass | clamp simulation |
| no cell between a switched tile's output and its clamp | none | none of 1,136 bits | the same layout | none | clamp structure probe |
| scan shift through every chain | pass | 36 chains (top chains 332 flip-flops each); 20 with `scan_clamp` at 1 | the same layout | 36 chains | scan simulation |
| clock slew at the tree's pins | at most 60 ps | tile 38.3 ps, top 44.3 ps at TT; the own clock skew check passes at SS and FF | the same layout | pass | sign-off clocks, clock skew check |
| placed cells, tile | estimate 25,000 | 14,368 | the same layout | 14,205 | sign-off |
| placed cells, top's own | estimate 19,000 | 19,603 | the same layout | 18,396 | sign-off |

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
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks of the top at 800 MHz and its lock, design and bench at 900 MHz, the tile through placement with its floorplan check and equivalence to the RTL, and sign-off's early checks of both levels |
| `make bench` | the testbench runs on the RTL |
| `make` or `make all` | both levels to GDS, tile first, and the hand-off views into `build/handoff` |
| `make handoff` | the hand-off views of both levels into `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, the SDC of each mode at each grade, UPF, pin lists and both pin order documents |
| `make handoff-all` | the hand-off views, the IR reports and drop maps of each rail at both levels (`build/handoff/ir`, from the 900 MHz sign-off runs), and `MANIFEST.tsv`, which lists every view with its level, corner or mode, grade, kind, digest, command and commit |
| `make checks` | flat timing and the tile's own timing with their three worst paths, SLVT share, channel widths and the IR sum |
| `make equiv-top`, `make equiv-final` | the synthesized top, and the final netlists of both levels, proved equal to the RTL |
| `make check-faults` | each of the project's own checks on a bad input, which it must reject |
| `make pin-order-docs` | the pin order documents regenerated from the floorplans; `make check-pin-order-docs` fails where the committed ones differ |
| `make signoff` | every level from a clean checkout to GDS, then sign-off of each level at 800 and 900 MHz, tile first, then the project's own checks and their bad inputs, then `handoff-all` and the abstract pin comparison with release 1.2; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make test-benches` | the byte and halfword store testbench of the drop registers, and the clock gating testbench on RTL copies with one of the top's three new gates broken, each of which it must fail |
| `make release` | sign-off of both levels at both grades with the release bars, after `make signoff` |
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
