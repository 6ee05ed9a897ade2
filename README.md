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

The picture is the routed top of run r08, built from commit a772d5d.

## Status

The tile is signed off: `signoff run signoff/mcs_tile.toml` gives
`SIGNOFF PASS mcs_tile: 26 passed` (run r07, layout of commit 48a3eb9, the
same tile as at a772d5d). **The top is not signed off.** Its whole run (r09,
layout of commit a772d5d) passes every check but two: `ir` (VDD_SW drop 2.12%
at u_tile7 against the top's share of 1.9%) and `structure` (unread AHB-Lite
inputs and constant responses that the configuration did not yet list; listed
since, and `--only structure` passes). The open items stand in the pending list (`signoff/pending`).

RTL freeze: the RTL of commit d493db1. Any later RTL change needs a reason
from a report, a review or a failing test, named in runs/.

Closed: specification, interface and review table; reference model and
testbench (11 runs, 7 s, 100% of lines and branches, 29 of 30 and 19 of 20
mutants caught); RTL of both levels; constraints by mode; synthesis, scan,
floorplan, power grid, placement, clock tree, routing and GDS of both levels;
hand-off views; flat timing, SLVT, channel, scan shift, reset and clamp
simulations.

Open: the top's VDD_SW drop (DR-04); 54 bits of tiles 4 to 7 that pass a
repair buffer before their clamp (D-2); no scripted ECO stage yet; the
segment of the band under the center read 67% of M4 before r06 and 55% after,
with 4.6 points of margin at tile 4. The cell estimates of the plan (25,000 a
tile, 19,000 at the top) are not reached at any accepted weight width and
are corrected in the specification (run r01).

## Targets and results

Figures from sign-off runs r07 (tile) and r09 (top), and the project's own
checks on the same layouts.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 0 ps | tile +75.9 ps, top +2.2 ps, flat +5.8 ps | r07, r09, flat timing |
| hold at FF, 10 ps uncertainty | 0 ps | tile +9.8 ps, top +8.6 ps, flat +10.1 ps | r07, r09, flat timing |
| modes | func, func_sw_off, shift | all timed at SS, TT and FF | r07, r09 |
| link, AHB-Lite and crossbar budgets | 560, 560, 690 ps | held by the constraints (sign-off sdc) | r09 |
| tile utilization | 54% | 54.03% | r07 |
| channels between tiles | at most 12 um | 10.368 um | channel check |
| SLVT share | at most 35% | tile 0.1%, top 0.0% | SLVT check |
| static IR drop, tile | 0.5% | 0.17% | r07 |
| static IR drop, top, VDD / VSS / VDD_SW | 1.9% | 1.40% / 1.29% / 2.12% (VDD_SW open) | r09 |
| IR drop of both levels at 1.25 times the workload's power | 3% | VDD 1.97%, VSS 1.81%, VDD_SW over u_tile7 3.08% (open) | IR sum on r07 and r09 |
| sustained workload utilization | 100% | 100.00% | `+test=workload` |
| tiles 4 to 7 off, ports 0 to 31 | 100% | 100.00% | `+test=sw_off`, clamp simulation |
| fair share, smallest input | reported | 97.82% (workload), 98.46% (sw_off) | testbench |
| clamp check, VDD_SW off | no unknown | pass | clamp simulation |
| scan shift through every chain | pass | 36 chains; 20 with `scan_clamp` at 1 | scan simulation |
| band tracks per segment | under 65% | 60.4% (tile 4) | r06 |
| tile-to-center skew | 30 ps (own budget) | within budget at SS and FF; sign-off clock skew 14.9 ps | r08, r09 |
| placed cells, tile | estimate 25,000 | 16,048 | r07 |
| placed cells, top's own | estimate 19,000 | 18,155 | r09 |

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
| `make all` | both levels to GDS, tile first |
| `make handoff` | the hand-off views of both levels into `build/handoff` |
| `make checks` | flat timing, SLVT share, channel widths and the IR sum |
| `make signoff` | every level from a clean checkout to GDS, then sign-off, tile first |

CI runs `.ci/run`, which installs what it uses and calls `make ci`.

## Documents

* [Muskingum-MCS specification](doc/spec.rst): the specification, with the slot pipeline,
  floorplan, clocking and the derived sizes and budgets.
* [Muskingum-MCS interface](doc/interface.rst): every port and register, and the
  outcome wherever requests meet.
* [Muskingum-MCS design review](doc/design_review.rst): the review findings and
  what covers each.
* [Link-layer pin order](doc/pin_order_link.rst): the link layer's pin
  order.
* [Runs](runs/runs.csv): the runs table and a record of each run that decided
  something.
