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

The picture is the routed top of release 2.3, drawn by `make picture` from
the working build of commit faacadc (run r31), whose DEF and GDS the
release build (run r32) repeats bit for bit. `make spare-pictures`
draws each level with its spare cells highlighted ([tile](doc/mcs_tile_spares.png),
[top](doc/mcs_top_spares.png)).

## Releases

| release | commit | run | grade | tile power | block power | setup at SS, tile / top / flat | hold at FF, tile / top / flat |
|---|---|---|---|---|---|---|---|
| 2.3 | bbfb6e1 | r32 | 900 MHz | 1.76 mW | 18.87 mW | +44.2 / +16.1 / +23.1 ps | +8.8 / +12.4 / +9.4 ps |
| 2.3 | bbfb6e1 | r32 | 800 MHz | 1.57 mW | 16.79 mW | +82.8 / +155.1 / +162.1 ps | +8.8 / +12.4 / +9.4 ps |
| 2.2 | c3fa7db | r30 | 900 MHz | 1.76 mW | 18.94 mW | +44.2 / +35.8 / +44.5 ps | +8.8 / +10.5 / +9.4 ps |
| 2.2 | c3fa7db | r30 | 800 MHz | 1.57 mW | 16.85 mW | +82.8 / +174.8 / +183.5 ps | +8.8 / +10.5 / +9.4 ps |
| 2.1 | 487713f | r27 | 900 MHz | 1.76 mW | 18.94 mW | +44.2 / +35.8 / +44.5 ps | +8.8 / +10.5 / +9.4 ps |
| 2.1 | 487713f | r27 | 800 MHz | 1.57 mW | 16.85 mW | +82.8 / +174.8 / +183.5 ps | +8.8 / +10.5 / +9.4 ps |
| 2.0 | 31f804f | r24 | 900 MHz | 1.75 mW | 18.71 mW | +52.4 / +18.0 / +22.1 ps | +9.1 / +12.9 / +9.8 ps |
| 2.0 | 31f804f | r24 | 800 MHz | 1.56 mW | 16.65 mW | +84.1 / +157.0 / +161.1 ps | +9.1 / +12.9 / +9.8 ps |
| 1.2 | 978ebcf | r22 | 800 MHz | 1.52 mW | 16.24 mW | +94.9 / +41.0 / +47.3 ps | +10.1 / +10.0 / +10.8 ps |
| 1.1 | 9fad02c | r20 | 800 MHz | 1.52 mW | 16.16 mW | +94.9 / +40.1 / +48.0 ps | +10.1 / +10.8 / +10.8 ps |
| 1.0 | cb27e0a | r16 | 800 MHz | 3.92 mW | 35.43 mW | +75.9 / +37.0 / +50.1 ps | +9.8 / +14.0 / +10.1 ps |

Release 2.3 lays the top out anew from RTL that carries ECO 2's ERROR
response and three repairs of the link ports' reset and clamp behaviour,
on release 2.1's tile. Release 2.2 is release 2.1's top with ECO 2 made in the metal layers alone:
a transfer to an unlisted address gets the AHB-Lite two-cycle ERROR
response. Release 2.1 is the base for metal-only changes: release 2.0's RTL
laid out again with a pool of spare cells at both levels (244 in each tile,
368 in the top, 2,320 in the block), in release 2.0's outline, pins and
bump plan, and signed off at both grades. Release 2.0 has no spares. It was
laid out anew from RTL against 900 MHz, with the output drop mask of release
1.2 in its RTL. Release 1.2 added that mask (`OUT_DROP_LO`, `OUT_DROP_HI`:
a dropped output is scheduled as before, and only its crossbar select goes
out as all zeros) as ECO 1 on the routed release 1.1 top. Release 1.1 gates
the tile's registers by slot phase, which cut the power at the sustained
workload by 54%.

Each earlier release rebuilds from its own commit. Clone the repository,
check out the commit from the table, link `build/` to an empty folder, and
run `make signoff SIGNOFF_FLAGS=--record`, then `make release`. At c3fa7db
and earlier, run `make views-tile` first, since those commits synthesize
the top before the tile only when the tile's views are there, and at
c3fa7db start the release runs by hand (run r30), since its `make release`
names the runs' folders wrongly. At c3fa7db this builds the 2.1 tile and
top and then ECO 2 on that top (`build/mcs_top_eco2`); at 978ebcf the 1.1
tile and top and ECO 1 (`build/mcs_top_eco1`). Each commit's README gives
its own figures and steps.

## Status

**Release 2.3 is commit bbfb6e1, signed off at both levels and both
grades with the release bars** (run r32). It lays the top out anew from RTL
that carries ECO 2's ERROR response and mends three faults of the link
(the interface, sections Restart in each direction and Resets). A lane no
longer takes and loses a beat in the first cycle of its tile's reset.
Tiles 4 to 7 stay in reset while the clamp applies, so the line cards of
lanes 32 to 63 see `gnt_restart` after `rst_n` and after the power-up
sequence. `req_restart` reaches a clamped lane. The tile is release 2.1's,
bit for bit. The top's flow now frees `rst_n` and `scan_clamp` between
modes, and the flat timing check holds the specification's bars (run r31).
In a fresh clone of bbfb6e1 with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record` built both levels (DEF and GDS equal to run r31's
working build by digest), gave `SIGNOFF PASS` for `mcs_tile`, `mcs_top`,
`mcs_tile_900` and `mcs_top_900`, and every own check passed with its bad
input; `make release` then gave `SIGNOFF PASS` with the release bars (27,
30, 27 and 30 checks; the tops also run four faults that the bench must
fail). Excerpts of the release reports are `runs/r32_signoff_mcs_tile.txt`,
`runs/r32_signoff_mcs_top.txt`, `runs/r32_signoff_mcs_tile_900.txt` and
`runs/r32_signoff_mcs_top_900.txt`. The hand-off manifest names bbfb6e1
with `runs/signoff.csv` changed, the record that `--record` renews; the
renewed file is committed after bbfb6e1, whose later commits change run
records, documents and one test of the test benches, none of which the
layout or the sign-off command reads. ECO 2's metal-only stage, its patches and
configurations (`eco/`, `mk/eco2.mk`, `tools/eco2.mk`,
`signoff/mcs_top_eco2*.toml`) and the tile trial (`eco/tile_trial/`,
`mk/tile_trial.mk`, `tools/tile_trial.mk`) stay in the tree, outside the
build and CI; they run at c3fa7db.

**Release 2.2 is commit c3fa7db, signed off at both levels and both
grades.** In a fresh clone of c3fa7db with an empty build folder, `make
views-tile` and then `make signoff SIGNOFF_FLAGS=--record` rebuilt release
2.1's tile and top bit for bit (DEF and GDS digests), made ECO 2 on the top
with the same DEF and GDS as run r28, and gave `SIGNOFF PASS` for
`mcs_tile`, `mcs_top`, `mcs_top_eco2`, `mcs_tile_900`, `mcs_top_900` and
`mcs_top_eco2_900`, and every own check of both levels and of the
ECO'd top passed with its bad input. The release runs of `mcs_top_eco2`
and `mcs_top_eco2_900`, started by hand, passed the release bars (31
checks each; run r30). The four 2.1 configurations were not run with the
release bars at c3fa7db; their layouts equal 2.1's, whose release runs
are run r27's. A first clean build, with
`make signoff` alone, synthesized the top before the tile was laid out, and
ECO 2's base check stopped it on a top that was not release 2.1's; the
make rule is mended for later commits (run r30). Excerpts of the release
reports are in `runs/signoff_mcs_top_eco2.txt` and
`runs/signoff_mcs_top_eco2_900.txt`.

**Release 2.1 is commit 487713f, signed off at both levels and both
grades** (run r27). Its excerpts are `runs/signoff_mcs_tile.txt`,
`runs/signoff_mcs_top.txt`, `runs/signoff_mcs_tile_900.txt` and
`runs/signoff_mcs_top_900.txt`, and its IR results `runs/ir_results.txt`.
The lock check compares the limits with master copies that only the
project's own checkout sees, so it does not apply in a clone; in this
checkout they equal them.

Closed:

* Release 2.3 (runs r31 and r32): the three link repairs with a
  case of each in the testbench and the reference model and a fault of
  each in both top configurations, the ERROR response in the RTL, the
  top's flow freeing every case analysis between modes, the flat timing
  check at the specification's bars with its fault, the new top layout
  and its sign-off at both grades with the release bars, and the own
  checks, built again from a clean clone of bbfb6e1.
* Release 2.2 (run r30): ECO 2 on release 2.1's top, built from a clean
  clone and signed off at both grades.
* DRC of every window of the 2.3 top (run r33, on the layout rebuilt from
  4d0b507 with release 2.3's digests): 29 full draws of sign-off's DRC,
  their seeds chosen by the windows that each seed cuts
  (`flow/checks/drc_seed_choice.py`), read 582 of the 648 windows, and the
  earlier draws of seeds 6 to 31, counted from their cuts, the other 66,
  with no violation in any draw (`runs/drc_draws.rst`). The tile's GDS is
  release 2.1's, whose 48 windows were all read.
* Specification (with the Speed grades, Spare cells and ECO 2 sections),
  interface, review table and integration notes; both pin order
  documents, generated from the floorplans.
* Reference model and testbench (12 runs, 100% of lines and branches, the
  drop mask in 8 of them), run at both grades; the clock gating and winner
  register testbench at both levels; a testbench of byte and halfword
  stores to the drop registers; the ERROR logic's own mutants.
* RTL of both levels; constraints by mode for each grade; synthesis, scan,
  floorplan, power grid, placement, spare cells, clock tree, routing, ECO
  stage and GDS of both levels; a metal-only change stage.
* Hand-off views with their manifest (an SDC of each functional mode for
  each grade, the final DEFs and the spare lists of both levels), and IR
  reports and drop maps of every rail at both levels at 900 MHz (`make
  handoff-all`); the block's abstract equals release 1.2's in size and all
  2,824 pins, and the tile's 304 link layer pins equal release 1.2's
  (`make check-abstract-pins`).
* Flat timing in every mode of both grades at SS and FF with the three
  worst paths of each and the clock gate enables, SLVT share, channels,
  clock skew and slew, the IR sum at both grades, scan shift through every
  chain, the four-state reset simulation, the clamp simulation on the final
  netlists (the spare flip-flops included) and the clamp structure probe,
  the spare lists, each also run on a bad input that it rejects.
* Equivalence of the synthesized top and of the final netlists of both
  levels to the RTL, each also run on a netlist with one gate changed.

Open:

* Mutant survivors at the release that no port shows: tile 1; top 2, 24
  and 108 (a residue gate held open), as in every release since 1.1, and
  in release 2.3's build the tile's control mutant 100 (lane 3's section
  gate enables without their reset term, so the staged mask is not cleared
  in reset), which sign-off set aside by its rule in run r31's draw of the
  same RTL and counted as a survivor in run r32's. The clock gating
  testbench catches each (mutant 100 as the test benches' fault
  `section_gate_no_reset`), but a release counts only the design's own
  testbench. The bars pass: tile 29 of 30 and 19 of 20, top 28 of 30 and
  19 of 20.
* The 2.3 top's setup at 900 MHz is +16.1 ps (flat +23.1 ps), down from
  release 2.1's +35.8 ps (+44.5 ps). The worst paths are the tiles'
  `down_won` inputs from the center and an AHB-Lite write of `PWR_CTRL`
  into the switched tiles' reset registers, which now carries the clamp
  term; the AHB-Lite inputs keep +23.4 ps of room (run r31).
* Sign-off's RTL check leaves compare points to 20,000 random cycles: 3 of
  the top's (`u_control.slot_grant_q[1]` to `[3]`) and 80 of the tile's
  6,988, as the release reports of the tile at both grades give them: 15
  bits of the lanes' `age` and 34 of their `count` in `u_decode`, 25 of
  `partial_count` in `u_ingress`, 5 of `beat_residue` and lane 3's
  `req_ready`. Synthesis fuses these counts and their accumulators into
  carry-save trees. The project's own proofs of the synthesized top and of
  the final netlists cover them (run r15).
* In `scan_mode` the switched tiles' reset hold follows the applied
  `CLAMP` register, while the clamps follow `scan_clamp`, so a test can
  hold a tile in reset while its clamps are open, or the reverse. Test
  patterns set both.
* DRC on the release 2.1 GDS (also release 2.2's but for ECO 2's windows):
  all 48 windows of the tile read in 11 draws, and 646 of the top's 648 in
  104 draws, with no violation in any draw (`runs/drc_draws.rst`); the two
  top windows never read lie over tiles 5 and 6 and are listed in
  `runs/drc_unread_2.1.txt`. The 30 windows that ECO 2 changed were read in
  22 draws.
* ECO 2's change list names release 2.1's synthesized nets, so it fits that
  layout only; the digest check and the change list's net checks stop it on
  any other base.
* The tile trial (run r29) leaves lane 1's `req_ready` path at +14.4 ps at
  900 MHz; it ran no bench, DRC, power or IR and is not released.
* CI (`.ci/run` from a fresh clone with an empty HOME) passed at 5e1c8db
  in 46 minutes on the build machine with nothing beside it (22 minutes at
  faacadc on an earlier machine), over its 20-minute aim; the top's mutant
  check took 28 minutes of it.
* The cell estimates of the plan (25,000 a tile, 19,000 at the top) are not
  reached at any accepted weight width and are corrected in the
  specification (run r01). The tile has 14,761 placed cells (488 of them
  spares and tie cells), the 2.3 top 20,068 (736).

## Targets and results

Figures of release 2.3 from its release build (run r32, a clean clone of
bbfb6e1), which equal those of its working build (run r31) in every figure
read, at both grades, with release 2.2 from its release build (run r30),
whose tile and figures are release 2.1's (run r27) but for the ECO'd top's
power.

| target | limit | 2.3 at 900 MHz | 2.3 at 800 MHz | 2.2 at 900 / 800 MHz | source |
|---|---|---|---|---|---|
| sign-off with the release bars | SIGNOFF PASS | tile 27 checks, top 30 (lock does not apply in a clone; 28 and 31 in run r31) | tile 27, top 30 | tile 27 (run r27), ECO'd top 31 / 31 | sign-off |
| setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 0 ps; at 800 MHz at least +25 ps | tile +44.2, top +16.1, flat +23.1 ps | tile +82.8, top +155.1, flat +162.1 ps | +44.2, +35.8, +44.5 / +82.8, +174.8, +183.5 ps | sign-off, flat timing |
| hold at FF, 10 ps uncertainty | at least +5 ps | tile +8.8, top +12.4, flat +9.4 ps | the same | +8.8, +10.5, +9.4 ps | sign-off, flat timing |
| clock gate enables, worst of every mode | 0 ps | setup +32.4 ps at SS, hold +34.9 ps at FF (747 gates; 40 free spare gates tied) | setup +171.4 ps, hold +34.9 ps | +56.5 / +195.5 ps, hold +32.2 ps | flat timing |
| modes | func, func_sw_off, shift | all timed at SS, TT and FF | the same | the same | sign-off |
| link, AHB-Lite and crossbar budgets | 560, 560, 690 ps | held by the constraints (sign-off sdc); room in the top's view +35.6, +23.4, +157.1 ps | +174.6, +162.4, +296.1 ps | +60.6, +78.2, +156.5 / +199.6, +217.2, +295.5 ps | sign-off, port timing table |
| power at the workload, typical | 900 MHz: tile 1.83 mW, block 19.5 mW; 800 MHz goals tile 2.94, block 26.5 mW | tile 1.763 mW, block 18.87 mW | tile 1.569 mW, block 16.79 mW | 1.763 / 1.569 mW, 18.94 / 16.85 mW | sign-off |
| outline (goal at RTL freeze) | tile 4,430 um2, top 63,600 um2 | 4,210.6 um2, 61,281.8 um2 | the same | the same | sign-off goals |
| tile utilization | 54% | 53.26%, with the spares 54.31% | the same | the same | tile floorplan check |
| channels between tiles | at most 12 um | 10.314 um | the same | 10.314 um | channel check |
| SLVT share (LVT, RVT) | at most 35% | tile 1.0% (151 SLVT, 1,479 LVT, 13,131 RVT), top 0.0% (6, 8,448, 11,614) | the same layout | tile 1.0%, top 0.0% | SLVT check |
| static IR drop, tile, VDD / VSS | 0.5% | 0.18% / 0.18% | 0.16% / 0.16% | the same | sign-off |
| static IR drop, top, VDD / VSS / VDD_SW | 1.9% | 0.64% / 0.69% / 0.36% | 0.57% / 0.61% / 0.32% | 0.60% / 0.71% / 0.36% (900 MHz) | sign-off |
| IR drop of both levels at 1.25 times the workload's power | 3% | VDD 1.03%, VSS 1.09%, VDD_SW 0.68% (u_tile5) | VDD 0.91%, VSS 0.97%, VDD_SW 0.60% | VDD 0.97%, VSS 1.12%, VDD_SW 0.68% (900 MHz) | IR sum |
| spare cells, tile / top | 1 to 2% of each level's cells, as planned | 244 in 16 islands, 368 in 24 islands, each with its own tie cell, all free; 2,320 in the block | the same layout | 2,302 of 2,320 free (ECO 2 used 18) | spare lists |
| sustained workload utilization | 100% | 100.00%, with outputs dropped | the same | 100.00% | `+test=workload +drop` |
| tiles 4 to 7 off, ports 0 to 31 | 100% | 100.00%, with outputs dropped | the same | 100.00% | `+test=sw_off +drop`, clamp simulation |
| fair share, smallest input | reported | 97.60% (workload) | the same | 97.82% | testbench |
| mutants at the release, design's own testbench | 26 of 30, 14 of 20 | tile 29 of 30, 19 of 20 (20 of 20 in run r31, whose draw set mutant 100 aside), top 28 of 30, 19 of 20 | the same | tile 29 of 30, 20 of 20; ECO'd top 28 of 30, 19 of 20 | sign-off |
| clamp check, VDD_SW off | no unknown | pass, the spare flip-flops included | the same layout | pass | clamp simulation |
| no cell between a switched tile's output and its clamp | none | none | the same layout | none | clamp structure probe |
| scan shift through every chain | pass | 36 chains (tile chains 559, top chains 332 and 333, no spare on any); 20 with `scan_clamp` at 1 | the same layout | 36 chains, top chain 33 at 334 | scan simulation |
| clock slew at the tree's pins | at most 60 ps | tile 39.0 ps, top 45.0 ps at TT; the own clock skew check passes at SS and FF | the same layout | tile 39.0 ps, top 42.3 ps | sign-off clocks, clock skew check |
| DRC windows read | every window | tile 48 of 48 (2.1's GDS, the same as 2.3's), top 648 of 648 (29 draws of run r33 and 26 earlier ones), no violation | the same GDS | top 646 of 648 and ECO 2's 30 | sign-off drc draws |
| placed cells, tile | estimate 25,000 | 14,761 (488 spares and ties) | the same layout | 14,761 | sign-off |
| placed cells, top's own | estimate 19,000 | 20,068 (736 spares and ties) | the same layout | 19,098 | sign-off |

ECO 2 of release 2.2 (run r28, built again in run r30) beside release 2.1:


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
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks of the top at 800 MHz, its lock, design and bench at 900 MHz, the tile through placement with its floorplan check and equivalence to the RTL, and sign-off's early checks of both levels |
| `make bench` | the testbench runs on the RTL |
| `make` or `make all` | both levels to GDS, tile first, and the hand-off views into `build/handoff` |
| `make handoff` | the hand-off views of both levels into `build/handoff`: GDS, DEF, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, the SDC of each mode at each grade, UPF, pin lists, the spare lists and both pin order documents |
| `make handoff-all` | the hand-off views, the IR reports and drop maps of each rail at both levels (`build/handoff/ir`, from the 900 MHz sign-off runs), and `MANIFEST.tsv`, which lists every view with its level, corner or mode, grade, kind, digest, command and commit |
| `make checks` | flat timing and the tile's own timing with their three worst paths, failing below +5 ps of hold and, at 800 MHz, below +25 ps of setup, SLVT share, channel widths, the IR sum and the spares' power (`make spare-power`) |
| `make equiv-top`, `make equiv-final` | the synthesized top, and the final netlists of both levels, proved equal to the RTL |
| `make check-faults` | each of the project's own checks on a bad input, which it must reject; `make fault-flat-timing-bars` takes a passing flat timing run down to half of each bar |
| `make pin-order-docs` | the pin order documents regenerated from the floorplans; `make check-pin-order-docs` fails where the committed ones differ |
| `make signoff` | every level from a clean checkout to GDS, tile first, then sign-off of both levels at 800 and 900 MHz, tile first (the two grades side by side, one after the other with `--record`), then the project's own checks and their bad inputs, `handoff-all` and the abstract pin comparison with release 1.2; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make test-benches` | the byte and halfword store testbench of the drop registers, the clock gating testbench on RTL copies with one gate enable broken (the top's three new gates, and a lane's section gates without their reset term), and the ERROR logic's own mutants, each of which the testbench must fail |
| `make release` | sign-off of both levels at both grades with the release bars, after `make signoff`, the two grades side by side |
| `make picture` | the README's layout picture from the routed top |
| `make spare-pictures` | a picture of each level with its spare cells highlighted, into `doc/` |
| `make port-timing-doc` | the integration notes' port timing table from the top's hand-off views |
| `make mutant-pairs` | each mutant survivor of the release side by side with the design under the testbench (evidence for the release record, not a check) |

CI runs `.ci/run`, which installs what it uses and calls `make ci`.

ECO 2 (`make eco2-top`, `eco2-checks`, `handoff-eco2`) and the tile trial
(`make tile-trial`) are targets of commit c3fa7db; from release 2.3 on their
make includes are not part of the build, and their files stay in the tree
as that release's record.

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
