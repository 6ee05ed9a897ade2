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

The picture is the routed top of release 2.1 (run r27, commit 487713f),
drawn by `make picture` from that build. `make spare-pictures` draws each
level with its spare cells highlighted ([tile](doc/mcs_tile_spares.png),
[top](doc/mcs_top_spares.png)).

## Releases

| release | commit | run | grade | tile power | block power | setup at SS, tile / top / flat | hold at FF, tile / top / flat |
|---|---|---|---|---|---|---|---|
| 2.1 | 487713f | r27 | 900 MHz | 1.76 mW | 18.94 mW | +44.2 / +35.8 / +44.5 ps | +8.8 / +10.5 / +9.4 ps |
| 2.1 | 487713f | r27 | 800 MHz | 1.57 mW | 16.85 mW | +82.8 / +174.8 / +183.5 ps | +8.8 / +10.5 / +9.4 ps |
| 2.0 | 31f804f | r24 | 900 MHz | 1.75 mW | 18.71 mW | +52.4 / +18.0 / +22.1 ps | +9.1 / +12.9 / +9.8 ps |
| 2.0 | 31f804f | r24 | 800 MHz | 1.56 mW | 16.65 mW | +84.1 / +157.0 / +161.1 ps | +9.1 / +12.9 / +9.8 ps |
| 1.2 | 978ebcf | r22 | 800 MHz | 1.52 mW | 16.24 mW | +94.9 / +41.0 / +47.3 ps | +10.1 / +10.0 / +10.8 ps |
| 1.1 | 9fad02c | r20 | 800 MHz | 1.52 mW | 16.16 mW | +94.9 / +40.1 / +48.0 ps | +10.1 / +10.8 / +10.8 ps |
| 1.0 | cb27e0a | r16 | 800 MHz | 3.92 mW | 35.43 mW | +75.9 / +37.0 / +50.1 ps | +9.8 / +14.0 / +10.1 ps |

Release 2.1 is the base for metal-only changes: release 2.0's RTL laid out
again with a pool of spare cells at both levels (244 in each tile, 368 in the
top, 2,320 in the block), in release 2.0's outline, pins and bump plan, and
signed off at both grades. Release 2.0 has no spares. It was laid out anew
from RTL against 900 MHz, with the output drop mask of release 1.2 in its
RTL. Release 1.2 added that mask (`OUT_DROP_LO`, `OUT_DROP_HI`: a dropped
output is scheduled as before, and only its crossbar select goes out as all
zeros) as ECO 1 on the routed release 1.1 top. Release 1.1 gates the tile's
registers by slot phase, which cut the power at the sustained workload by
54%.

Each earlier release rebuilds from its own commit. Clone the repository,
check out the commit from the table, link `build/` to an empty folder, and
run `make signoff SIGNOFF_FLAGS=--record`, then `make release`. At 978ebcf
this builds the release 1.1 tile and top and then ECO 1 on that top
(`build/mcs_top_eco1`); at 9fad02c and cb27e0a it builds the tile and the top.
Each commit's README gives its own figures and steps.

## Status

**Release 2.2 (ECO 2) is prepared and signed off in the working build, but
not yet released.** ECO 2 gives a transfer to an unlisted address the
AHB-Lite two-cycle ERROR response, made in the metal layers alone on 18
spares of release 2.1's top, with its two flip-flops stitched into a top
scan chain; the tile is release 2.1's. Its RTL, reference model and
testbench changes are patches in `eco/`, since `rtl/` and `tb/` stay
release 2.0's. In the working build, whose 2.1 layouts equal the release
build's by digest, `mcs_top_eco2` and `mcs_top_eco2_900` gave `SIGNOFF PASS`
(31 checks each, frozen with `base_layers`: 0 cells added, removed, resized
or moved) and passed again with the release bars (32 checks), and every own
check of the changed top passed (run r28, with the ECO 2 files of commit
a2b29f4; later commits change CI, documents and the specification's table
of the new paths' slack). No figure of release 2.1 moved by more than 1 ps
or 0.01 mW. The review of ECO 2 is Q-1 to Q-11 in the design review. The
clean build of the 2.2 commit (`make signoff SIGNOFF_FLAGS=--record`, then
`make release`, in a fresh clone) has not been run, so 2.2 is not declared,
and the four 2.1 configurations were not signed off again at this commit
(`mcs_top.toml` now names the 800 MHz tile run for its power, which release
2.1's run took by default). The specification's second worked fix, a further
qualifier of `req_ready` in every lane, was tried on the routed 2.1 tile as
a metal-only change and is not released (run r29).

**Release 2.1 is commit 487713f, signed off at both levels and both
grades.** In a fresh clone of 487713f with an empty build
folder, `make signoff SIGNOFF_FLAGS=--record` rebuilt both levels from RTL
to GDS in 110 minutes and gave `SIGNOFF PASS` for `mcs_tile`, `mcs_top`,
`mcs_tile_900` and `mcs_top_900`; every project check passed and rejected
its bad input, and the hand-off views were written with the abstract's pins
equal to release 2.0's. The four sign-off runs of `make release` then
gave `SIGNOFF PASS` for all four with the release bars (run r27). The lock check compares the limits and
the testbench with master copies that only the project's own checkout sees,
so it does not apply in a clone; in this checkout they equal them. Excerpts
of the release reports are in `runs/signoff_mcs_tile.txt`,
`runs/signoff_mcs_top.txt`, `runs/signoff_mcs_tile_900.txt` and
`runs/signoff_mcs_top_900.txt`, the IR results in `runs/ir_results.txt`,
and the figures below come from run r27. Later commits change documents,
and the DRC window count's list of unread windows, which neither the build
nor sign-off reads.

The spare cells (runs r25 and r26): the specification's Spare cells section
works four metal-only fixes through release 2.0's layout, sizes the pool
from them, and gives the places, tie-offs, clocks, scan, cost, sign-off and
the frozen table of a metal-only change; its review is P-1 to P-14 in the
design review, and the plan was changed for each. A stage of its own after
placement lays the islands and ties each spare's inputs to a tie cell of
its own. Four layout attempts are recorded in r25: the first found that the
tile's link input budget (600 ps outside) did not count the top's hold
buffers ahead of the tile pins, which release 2.0 had met only because its
tile's repair left those paths in SLVT; the tile's link inputs now take
660 ps. A first trial of the ERROR response on the routed top (run r26)
became ECO 2 (run r28).

Closed:

* ECO 2 in the working build (run r28): the specification's ECO 2 section
  and its review, the patched RTL, model and testbench, the metal-only
  stage with its base digest check, the scan stitching, both ECO'd
  configurations with the release bars, the own checks, the hand-off of
  the changed top, and sign-off's DRC draws over every window that
  differs from release 2.1.
* Specification (with the Speed grades and Spare cells sections), interface,
  review table and integration notes (with the port timing at both grades
  read from the 2.1 views, and a section for metal-only changes); both pin
  order documents, generated from the floorplans.
* Reference model and testbench (12 runs, 100% of lines and branches, the
  drop mask in 8 of them), run at both grades; the clock gating and winner
  register testbench at both levels; a testbench of byte and halfword stores
  to the drop registers.
* RTL of both levels with the drop mask; constraints by mode for each grade;
  synthesis, scan, floorplan, power grid, placement, spare cells, clock tree,
  routing, ECO stage and GDS of both levels; a metal-only change stage and
  its trial.
* Hand-off views with their manifest (an SDC of each functional mode for
  each grade, the final DEFs and the spare lists of both levels), and IR
  reports and drop maps of every rail at both levels at 900 MHz (`make
  handoff-all`); the block's abstract equals release 1.2's and 2.0's in
  size and all 2,824 pins, and the tile's 304 link layer pins equal release
  1.2's (`make check-abstract-pins`).
* Flat timing in every mode of both grades at SS and FF with the three
  worst paths of each and the clock gate enables, SLVT share, channels,
  clock skew and slew, the IR sum at both grades, scan shift through every
  chain, the four-state reset simulation, the clamp simulation on the final
  netlists (the spare flip-flops included) and the clamp structure probe,
  the spare lists, each also run on a bad input that it rejects.
* Equivalence of the synthesized top and of the final netlists of both
  levels to the RTL, each also run on a netlist with one gate changed.
* Mutants at the release with the design's own testbench: the tile catches
  29 of 30 and 20 of 20, the top 28 of 30 and 19 of 20, at both grades, with
  the same survivors as release 2.0.

Open:

* Mutant survivors at the release that no port shows: tile 1; top 2, 23
  and 107 (a residue gate held open), as in releases 1.1 to 2.0. The clock
  gating testbench catches each, but a release counts only the design's own
  testbench, which is locked. The bars pass.
* Sign-off's RTL check leaves 3 compare points of the top and 60 of the
  tile (grant and lane count bits) to random cycles, because synthesis
  fuses the count and its accumulator into one carry-save tree. The
  project's own proofs of the synthesized top and of the final netlists
  cover them (run r15).
* DRC on the release 2.1 GDS: all 48 windows of the tile read in 11 draws,
  and 646 of the top's 648 (99.7%) in 104 draws, with no violation in any
  draw (`runs/drc_draws.rst`). The two top windows never read lie over tiles
  5 and 6, whose own shapes the tile's draws read in full; the top's own
  wires, vias and straps there were not read. They are listed in
  `runs/drc_unread_2.1.txt`. The draws were stopped by the rule of ten draws
  in a row without a new window.
* Release 2.2 is not yet built from a clean clone, so it is not declared;
  the ECO 2 figures come from the working build (run r28).
* ECO 2's change list names release 2.1's synthesized nets, so it fits that
  layout only; the digest check and the change list's net checks stop it on
  any other base.
* The tile trial (run r29) leaves lane 1's `req_ready` path at +14.4 ps at
  900 MHz (the block's worst), below the plan's 30 ps; it ran no bench,
  DRC, power or IR and is not released.
* The tile's setup at 900 MHz fell from +52.4 to +44.2 ps: the worst path
  is now lane 1's grant count into `req_ready`, which took a second hold
  buffer at its D pin for the short `req_restart` path into the same pin
  (run r25). The top's hold fell from +12.9 to +10.5 ps.
* CI (`.ci/run` from a fresh clone with an empty HOME) takes about 21
  minutes on an idle machine and 27 when a build runs beside it, over its
  20-minute aim; the coverage check, which builds the clock gating
  testbench, takes most of it.
* The cell estimates of the plan (25,000 a tile, 19,000 at the top) are not
  reached at any accepted weight width and are corrected in the
  specification (run r01). The tile has 14,761 placed cells (488 of them
  spares and tie cells), the top 19,098 (736).

## Targets and results

Figures of release 2.1 from its release build (run r27) and the project's
own checks on the same layouts, at both grades, with release 2.0 (run r24)
beside them.

| target | limit | 2.1 at 900 MHz | 2.1 at 800 MHz | 2.0 at 900 / 800 MHz | source |
|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 0 ps; at 800 MHz at least +25 ps | tile +44.2, top +35.8, flat +44.5 ps | tile +82.8, top +174.8, flat +183.5 ps | +52.4, +18.0, +22.1 / +84.1, +157.0, +161.1 ps | sign-off, flat timing |
| hold at FF, 10 ps uncertainty | at least +5 ps | tile +8.8, top +10.5, flat +9.4 ps | the same | +9.1, +12.9, +9.8 ps | sign-off, flat timing |
| clock gate enables, worst of every mode | 0 ps | setup +56.5 ps at SS, hold +32.2 ps at FF (747 gates; 40 free spare gates tied) | setup +195.5 ps, hold +32.2 ps | +35.4 / +174.4 ps, hold +33.7 ps | flat timing |
| modes | func, func_sw_off, shift | all timed at SS, TT and FF | the same | the same | sign-off |
| link, AHB-Lite and crossbar budgets | 560, 560, 690 ps | held by the constraints (sign-off sdc); room in the top's view +60.6, +78.2, +156.5 ps | +199.6, +217.2, +295.5 ps | | sign-off, port timing table |
| power at the workload, typical | 900 MHz: tile 1.83 mW, block 19.5 mW; 800 MHz goals tile 2.94, block 26.5 mW | tile 1.763 mW, block 18.94 mW; spares 23 uW a tile and 29 uW in the top, leakage 0.2 uW | tile 1.569 mW, block 16.85 mW | 1.748 / 1.556 mW, 18.71 / 16.65 mW | sign-off, `make spare-power` |
| outline (goal at RTL freeze) | tile 4,430 um2, top 63,600 um2 | 4,210.6 um2, 61,281.8 um2 | the same | the same | sign-off goals |
| tile utilization | 54% | 53.26%, with the spares 54.31% | the same | 53.72% | tile floorplan check |
| channels between tiles | at most 12 um | 10.314 um | the same | 10.314 um | channel check |
| SLVT share (LVT, RVT) | at most 35% | tile 1.0% (151 SLVT, 1,479 LVT, 13,131 RVT), top 0.0% (6, 8,869, 10,223) | the same layout | tile 1.3%, top 0.0% | SLVT check |
| static IR drop, tile, VDD / VSS | 0.5% | 0.18% / 0.18% | 0.16% / 0.16% | 0.15% / 0.17% (900 MHz) | sign-off |
| static IR drop, top, VDD / VSS / VDD_SW | 1.9% | 0.60% / 0.71% / 0.36% | 0.53% / 0.64% / 0.32% | 0.60% / 0.61% / 0.36% (900 MHz) | sign-off |
| IR drop of both levels at 1.25 times the workload's power | 3% | VDD 0.97%, VSS 1.12%, VDD_SW 0.68% (u_tile5) | VDD 0.86%, VSS 1.00%, VDD_SW 0.60% | VDD 0.94%, VSS 0.98%, VDD_SW 0.64% (900 MHz) | IR sum |
| spare cells, tile / top | 1 to 2% of each level's cells, as planned | 244 in 16 islands (1.7%), 368 in 24 islands (1.9%), each with its own tie cell; 2,320 in the block | the same layout | none | spare lists |
| sustained workload utilization | 100% | 100.00%, with outputs dropped | the same | 100.00% | `+test=workload +drop` |
| tiles 4 to 7 off, ports 0 to 31 | 100% | 100.00%, with outputs dropped | the same | 100.00% | `+test=sw_off +drop`, clamp simulation |
| fair share, smallest input | reported | 97.82% (workload) | the same | 97.82% | testbench |
| clamp check, VDD_SW off | no unknown | pass, the spare flip-flops included | the same layout | pass | clamp simulation |
| no cell between a switched tile's output and its clamp | none | none | the same layout | none | clamp structure probe |
| scan shift through every chain | pass | 36 chains (tile chains 559, top chains 332 flip-flops each, no spare on any); 20 with `scan_clamp` at 1 | the same layout | 36 chains | scan simulation |
| clock slew at the tree's pins | at most 60 ps | tile 39.0 ps, top 42.3 ps at TT; the own clock skew check passes at SS and FF | the same layout | 38.3, 44.3 ps | sign-off clocks, clock skew check |
| DRC windows read | every window | tile 48 of 48 (11 draws), top 646 of 648 (104 draws), no violation | the same GDS | tile 48 of 48, top 334 of 648 | sign-off drc draws |
| placed cells, tile | estimate 25,000 | 14,761 (488 spares and ties) | the same layout | 14,368 | sign-off |
| placed cells, top's own | estimate 19,000 | 19,098 (736 spares and ties) | the same layout | 19,603 | sign-off |

ECO 2 in the working build (run r28) beside release 2.1 (run r27), with the
targets of release 2.2:

| target | limit | ECO 2 at 900 MHz | ECO 2 at 800 MHz | 2.1 at 900 / 800 MHz |
|---|---|---|---|---|
| sign-off of `mcs_top_eco2_900`, `mcs_top_eco2` | SIGNOFF PASS | PASS, 31 checks | PASS, 31 checks | |
| frozen against 2.1's DEF | 0 cells added, removed, resized or moved | 0, 0, 0, 0; 56 nets rerouted | the same layout | |
| setup at SS, top / flat | 900 MHz met; 800 MHz +25 ps | +35.8 / +44.5 ps | +174.8 / +183.5 ps | +35.8 / +44.5, +174.8 / +183.5 ps |
| hold at FF, top / flat | at least +5 ps | +10.5 / +9.4 ps | the same | +10.5 / +9.4 ps |
| new paths, worst | setup met, hold +5 ps | setup +245.7 ps, hold +21.3 ps (functional), +19.3 ps (scan links) | setup +384.7 ps | |
| power at the workload | 19.5 mW at 900 MHz | 18.937 mW | 16.853 mW | 18.936 / 16.852 mW |
| IR sum at 1.25 times the 900 MHz power, VDD / VSS / VDD_SW | 3% | 0.97 / 1.12 / 0.68% | 0.86 / 1.00 / 0.60% | 0.97 / 1.12 / 0.68% |
| patched bench, coverage | every run, 100% | 12 runs pass, lines and branches 100% | the same | 12 runs, 100% |
| sign-off with the release bars | SIGNOFF PASS | PASS, 32 checks | PASS, 32 checks | |
| mutants at the release, design's own bench | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; ERROR logic 30 of 30 | the same | 28 of 30, 19 of 20 |
| scan shift | every chain | 36 chains, chain 33 at 334 | the same layout | 36 chains |
| DRC of the windows that differ from 2.1 | every one read | 30 of 30 read in 22 draws, no violation (`runs/drc_draws.rst`) | the same GDS | |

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
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks of the top at 800 MHz, its lock, design and bench at 900 MHz and those of the ECO'd top with the patched testbench at 800 MHz, the tile through placement with its floorplan check and equivalence to the RTL, and sign-off's early checks of both levels |
| `make bench` | the testbench runs on the RTL |
| `make` or `make all` | both levels to GDS, tile first, and the hand-off views into `build/handoff` |
| `make handoff` | the hand-off views of both levels into `build/handoff`: GDS, DEF, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, the SDC of each mode at each grade, UPF, pin lists, the spare lists and both pin order documents |
| `make handoff-all` | the hand-off views, the IR reports and drop maps of each rail at both levels (`build/handoff/ir`, from the 900 MHz sign-off runs), and `MANIFEST.tsv`, which lists every view with its level, corner or mode, grade, kind, digest, command and commit |
| `make checks` | flat timing and the tile's own timing with their three worst paths, SLVT share, channel widths, the IR sum and the spares' power (`make spare-power`) |
| `make equiv-top`, `make equiv-final` | the synthesized top, and the final netlists of both levels, proved equal to the RTL |
| `make check-faults` | each of the project's own checks on a bad input, which it must reject |
| `make pin-order-docs` | the pin order documents regenerated from the floorplans; `make check-pin-order-docs` fails where the committed ones differ |
| `make signoff` | every level from a clean checkout to GDS and ECO 2 on the top, then sign-off of both levels and the ECO'd top at 800 and 900 MHz, tile first (the two grades side by side, one after the other with `--record`), then the project's own checks and their bad inputs, `handoff-all`, the abstract pin comparison with release 1.2, and the same for the ECO'd top; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make test-benches` | the byte and halfword store testbench of the drop registers, and the clock gating testbench on RTL copies with one of the top's three new gates broken, each of which it must fail |
| `make release` | sign-off of both levels and the ECO'd top at both grades with the release bars, after `make signoff`, the two grades side by side |
| `make picture` | the README's layout picture from the routed top |
| `make spare-pictures` | a picture of each level with its spare cells highlighted, into `doc/` |
| `make port-timing-doc` | the integration notes' port timing table from the top's hand-off views |
| `make eco2-top` | ECO 2 on the routed top, after checking the base against release 2.1's digests; `make eco2-again` runs it a second time for the same DEF |
| `make eco2-checks`, `make handoff-eco2` | the project's own checks of the ECO'd top, and its hand-off views in `build/handoff_eco2` with the abstract compared with release 2.1's |
| `make eco2-error-mutants` | the ERROR logic's own mutants, each of which the patched testbench must fail |
| `make tile-trial` | the tile's `req_ready` qualifier as a metal-only trial on the routed tile (run r29); `make flat-timing TILE_LAYOUT_DIR=build/tile_trial CHECKS_DIR=build/tile_trial/checks` times the top with it |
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
