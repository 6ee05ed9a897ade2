Muskingum-MCS specification
===========================

Muskingum-MCS is the multicast crossbar scheduler of a 64-port, 12.8 Tb/s
switch fabric. Line cards send the head multicast cell of each input as a
64-bit fanout mask, and once every slot of 8 cycles the scheduler computes one
matching of the 64 inputs to the 64 outputs. Each output grants at most once
per slot, and an input takes every grant that it gets, so the outputs are
scheduled independently of each other. At 800 MHz a slot is 10 ns, one
250-byte cell at 200 Gb/s per port.

The block is built in ASAP7 and runs on one clock, ``sclk``. It has two levels:
eight identical hardened tiles (``mcs_tile``, instances ``u_tile0`` to
``u_tile7``), each serving eight inputs, and the top (``mcs_top``), which holds
the merge, the control registers, the clamps of the switched tiles and the
port buffers. Tiles 4 to 7 (inputs 32 to 63) are on the switched supply
``VDD_SW``, which the board turns off in 32-port systems.

What is seen at the ports and registers is given in the Muskingum-MCS
interface document. This document gives the structure behind it.

Parameters and names
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - weight width ``WEIGHT_WIDTH`` (W)
     - 6, a parameter of the package ``mcs_pkg``; 5 to 7 are accepted
   * - clock
     - ``sclk``, 1.25 ns in ``func`` and ``func_sw_off``, 10 ns in ``shift``
   * - block reset
     - ``rst_n``, active low, asserted asynchronously, synchronized
   * - switched-domain reset
     - ``PWR_CTRL.SW_RESET``
   * - test inputs
     - ``scan_en``, ``scan_mode``, ``scan_clamp``
   * - modes
     - ``func`` (all tiles on), ``func_sw_off`` (tiles 4 to 7 off and
       clamped), ``shift`` (scan shift at 100 MHz)
   * - supplies
     - ``VDD``, ``VDD_SW``, ``VSS``
   * - power domains
     - ``PD_AON`` (the top and tiles 0 to 3), ``PD_SW`` (tiles 4 to 7)

The plan estimated 25,000 placed cells per tile and 19,000 own cells at the
top. The first synthesis and layout gave about 16,000 per tile and about
12,500 at the top at W = 6, and no accepted W comes near the estimate (W = 7
adds about 2% and overfills the spine band), so the estimates are corrected to
these figures. The runs records give the counts.

Tile t serves inputs 8t to 8t+7. Input i of a tile is global input
n = 8t + i. The tile reads t from its ``tile_id[2:0]`` pins, which the top
ties.

Scheduling rule
---------------

For each input n with a head cell, the scheduler keeps the residue mask (the
outputs not granted yet), ``count[n]``, the number of residue bits set, and
``age[n]``, the number of slots the cell has been head cell, saturating at
255. Each slot the weight is

.. code-block:: text

   weight[n] = min(max(age[n] - count[n] + 2^(W-1), 0), 2^W - 1)

The bias of 2^(W-1) keeps young cells ordered by residue, so a fresh unicast
cell outweighs a fresh broadcast cell. A cell with little residue wins, so
residue gathers on few inputs. Age grows by one each slot and eventually
outweighs any residue, because the age saturates at 255, far above
2^W - 1 + 64 for every accepted W.

Each output j goes to the requesting input of highest weight. Ties are broken
by the rotated priority ``(n - offset) mod 64``, lowest first. The offset is 0
in the first slot after reset and advances by one each slot, modulo 64. The
offset of a clamped slot is the previous slot's plus one, modulo 32, so the
tie-break stays fair among the 32 live inputs. The key
``{weight, wrapped, n}`` with ``wrapped = (n < offset)``, compared as weight
highest first and then ``{wrapped, n}`` lowest first, gives a total order, so
the tile trees and the top merge together compute one global maximum per
output.

A broadcast cell reaches weight 2^W - 1 by age 95 at W = 6, and within the
next 64 slots the offset gives it the lowest rotated priority of all inputs,
so it is fully granted within 160 slots of becoming head cell, while
``CLAMP`` and ``SCHED_EN`` stay unchanged.

The reference model (``mcs_model_pkg``, a SystemVerilog package) computes a
slot's grants from the residues, ages and offset, and the testbench checks
every grant return and every select against it.

Slot pipeline
-------------

The grant loop is 8 cycles, so the weight stage of each slot reads the
residues that the last clears of the previous slot left. The phase counter is
in the top. It sends ``slot_start`` (high in phase 0) and ``slot_offset`` to
each tile from a register near the tile, so the tiles run in step with it.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - phase
     - tile
     - top
   * - 0
     - weight stage: each input's key ``{weight, wrapped, i}`` and a valid
       flag (residue not empty) are registered
     - phase counter, offset and clamp state of the slot
   * - 1
     - tile tree: for each of the 64 outputs, the heaviest requester of eight
       is registered (valid, weight, wrapped, index)
     - selects of the previous slot, half 1, on ``xbar_``
   * - 2 to 5
     - beat b = phase - 2 drives outputs 16b to 16b+15 on ``up_valid``,
       ``up_weight`` and ``up_wrap``
     - the hop to the pair nodes, the pair merge, the hop to the center and
       the 4-way merge of beat b, registered per output
   * - 3 to 6
     - beat b = phase - 3 arrives on ``down_won``; the residue bits are
       cleared and the counts reduced
     - ``down_won`` of beat b to each tile, from registers
   * - 4 to 7
     - grant return beat b = phase - 4 on ``gnt_`` for every input that had a
       head cell in phase 0
     -
   * - 6, 7
     - the winners' indices of outputs 0 to 31, then 32 to 63, on the
       ``up_`` wires
     - the indices complete the selects
   * - 7
     - retire: an empty head cell takes the staged cell with age 0, else the
       age advances
     - slot counter, grant counter, and the clamp and ``SW_RESET`` state of
       the next slot
   * - 0 (next)
     -
     - selects of the slot, half 0, on ``xbar_``

The loop runs from the residue register through the weight, tile tree, top
grant and back to the residue register, four registered stages in eight
cycles. The three cycle-bound stages are the tile tree (phase 1), the merge
(phases 2 to 5) and the clear (phases 3 to 6). No stage can be added without
removing one, because a ninth cycle would make a slot miss the last slot's
grants.

Tile
----

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - meaning
   * - ``req_valid[7:0]``, ``req_first[7:0]``, ``req_data[127:0]``,
       ``req_restart[7:0]``
     - in
     - link inputs of lanes 8t to 8t+7
   * - ``req_ready[7:0]``, ``gnt_valid[7:0]``, ``gnt_data[127:0]``,
       ``gnt_restart[7:0]``
     - out
     - link outputs of lanes 8t to 8t+7
   * - ``up_valid[15:0]``, ``up_weight[16W-1:0]``, ``up_wrap[15:0]``
     - out
     - loop beats (phases 2 to 5) and winner indices (phases 6 and 7)
   * - ``down_won[15:0]``
     - in
     - won bits of the beat (phases 3 to 6)
   * - ``slot_start``, ``slot_offset[5:0]``
     - in
     - phase 0 marker and the slot's offset
   * - ``tile_id[2:0]``
     - in
     - tile number, tied by the top
   * - ``sclk``, ``rst_n``
     - in
     - clock and the tile's synchronous reset, active low
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan; the chains are stitched in the layout

In phases 2 to 5, ``up_valid[k]``, ``up_weight[Wk+W-1:Wk]`` and ``up_wrap[k]``
carry the winner of output 16b+k. Weight and wrap bit are meaningful only
where ``up_valid`` is set, and the merge qualifies them by it. The buses are
driven straight from a register that is loaded for each phase, with no
multiplexer after it. In phases 6 and 7 the three buses form one
bus ``{up_wrap, up_weight, up_valid}`` of 16W+32 bits, and bits 3k+2:3k carry
the winner's in-tile index of output 32h+k, with h = phase - 6; the other bits
are 0. In phases 0 and 1 the buses are 0. In phases 3 to 6, ``down_won[k]`` is
high when this tile's winner of output 16b+k (b = phase - 3) was granted, and
in other phases it is 0.

The tile keeps its phase in a counter that ``slot_start`` loads. After a reset
it does nothing phase-bound until the first ``slot_start``.

Link ingress
~~~~~~~~~~~~

Each lane has a beat counter, a framed flag, a 64-bit staged mask with its
valid flag and count, and a restart flag. Beats are taken as the interface
document says. Beat b of a cell is written into bits 16b+15:16b of the staged
mask. The staged count is summed as the beats arrive, so a load needs no
64-bit population count. ``req_ready`` is a register, and the top gates the
port with the tile's reset (section Resets).

Weight unit
~~~~~~~~~~~

In phase 0 each input's weight is formed from its age and count registers by
one subtraction and a clamp, and registered with its wrapped flag
(``8t + i < offset``) and index as the key of the tile tree.

Tile tree
~~~~~~~~~

For each of the 64 outputs, a tree of seven 2-way nodes picks the requester of
highest key among the eight inputs. The keys do not change within a slot, so
the weight unit compares every pair of the eight inputs once in phase 0 and
registers the 28 results, and each node looks up the order of its two
candidates instead of comparing keys. This keeps the tree to three levels of
multiplexers. Input i requests output j when its head
cell is valid and residue bit j is set. The residue register does not change
in phases 0 and 1, so the tree reads it directly. The result (valid, weight,
wrapped, index) is registered at the end of phase 1.

Grant decode and retire
~~~~~~~~~~~~~~~~~~~~~~~

In phase b+3 the won bits of beat b clear residue bit 16b+k of the input that
won output 16b+k. The same bits are registered per input and sent as grant
return beat b in the next phase, and in that phase the count is reduced by the
number of bits in the return beat, so the count trails the residue by one
phase and equals its population count again from phase 0. ``gnt_valid`` of an input is set for phases 4 to 7
if its head cell was valid in phase 0.

At the end of phase 7 an input whose residue is empty loads its staged cell
(age 0, count from the staged count) and clears its staged flag. Otherwise
its age advances, saturating at 255. A lane with a restart pending drops its
head and staged cells instead.

Clock gates
~~~~~~~~~~~

Most tile registers load in only a few phases of the slot, so each register
group is clocked through its own ``mcs_clock_gate``, and the gate opens only
in the cycles in which the group can load. The gate takes the place of the
group's enable multiplexer. An input is active while it holds a head cell
(``key_valid``) or a staged cell, and the groups of a lane are gated by
activity as well as by phase, so an idle input's registers are never clocked.
The tile's reset is ORed into every gate's enable, because the synchronous
reset needs a clock edge to reach a gated register. The test enable of every
gate is ``scan_en``, so a scan shift clocks every flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 18 10 28 24 20

   * - gate
     - count
     - registers
     - open (besides reset)
     - loads in phases
   * - residue, beat b
     - 4 a lane
     - residue bits 16b+15:16b
     - input active, phase b+3 or 7
     - b+3 (clears), 7 (load, drop)
   * - return
     - 1 a lane
     - ``gnt_valid``, ``gnt_data``, count
     - input active, phases 3 to 7
     - 3 to 7
   * - age
     - 1 a lane
     - age
     - input active, phase 7
     - 7
   * - section, beat b
     - 4 a lane
     - staged mask bits 16b+15:16b
     - beat b of a cell is written
     - when the beat arrives
   * - ingress
     - 1 a lane
     - beat counter, framed flag, staged flag, staged count, restart
       pending flag
     - beat offered, staged cell, restart offered or pending
     - any
   * - winner, beat b
     - 4
     - winner valid and index of outputs 16b to 16b+15, and their weight and
       wrap bit for b of 1 to 3
     - phase 1
     - 1
   * - key
     - 1
     - keys, valid flags, pair order
     - ``slot_start``
     - 0

The tile has 93 gates. The phase counter (7 flip-flops), the flag behind
``gnt_restart`` (1), ``req_ready`` (8) and the loop bus (128) stay on the free
clock, 144 flip-flops in all. Beat 0's winners keep no weight or wrap bit,
because its loop wires load straight from the tree's roots. The loop bus loads in six
phases and must read 0 in phases 0 and 1, ``req_ready`` must rise after
reset while every lane is idle, and ``gnt_restart`` must fall at the end of
the first slot on idle lanes too.

A group's registers can change only in the phases where its gate opens. The
residue of beat b changes only where its won bits clear it (phase b+3) and at
the retire (phase 7). ``gnt_data`` takes the won bits in phases 3 to 6 and 0 in
phase 7, ``gnt_valid`` rises in phase 3 and falls in phase 7, and the count
follows ``gnt_data`` one phase later and loads at the retire. A closed gate
therefore holds exactly the value that the register would have loaded.

At the sustained workload, where every input is active, the groups are
expected to save this much of the tile's power (typical corner, release 1.0
figures of 1 uW a clocked flip-flop):

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 16

   * - group
     - flip-flops
     - clocked (of 8 cycles)
     - saving, mW
   * - staged mask
     - 512
     - under 1
     - 0.49
   * - winners
     - 592
     - 1
     - 0.50
   * - residue
     - 512
     - 2
     - 0.37
   * - keys
     - 92
     - 1
     - 0.08
   * - return and age
     - 256
     - 5 and 1
     - 0.12

The tree below a gate switches only while it is open, which should halve the
tree's 1.19 mW, and 77 more gates cost about 0.1 mW. The tile is expected at
about 1.8 mW against 3.92 mW in release 1.0, and the block at about 19 mW
against 35.4 mW, where the goals of this release are 2.94 mW and 26.5 mW.

Top
---

Control
~~~~~~~

The reset synchronizer ``mcs_reset_sync`` (two flip-flops with asynchronous
clear, not scanned) releases ``rst_n``; in ``scan_mode`` it is bypassed. A
register per tile and one for the top's own logic then carry the synchronized
reset, so all of them leave reset in the same cycle. The resets of tiles 4 to
7 also take the applied ``SW_RESET`` state, and hold their own value while the
clamp applies (section Clamps and the switched domain).

The phase counter, the offset, the slot counter and the grant counter live in
the center. ``slot_start`` and ``slot_offset`` go to each tile from a
register of their own. ``CTRL.SCHED_EN``, ``PWR_CTRL.CLAMP`` and
``PWR_CTRL.SW_RESET`` are taken into their applied registers at the end of
phase 7, so each slot sees one value of each.

Merge
~~~~~

Tile winners are compared by the key ``{weight, wrapped, t}``, weight highest
first and then ``{wrapped, t}`` lowest first. Because the tile number breaks
every tie between tiles, ``{wrapped, t}`` is a constant rank per tile and
wrap bit, and no adder lies in the hop. Each of the four pair nodes (tiles 0
and 1, 2 and 3, 4 and 5, 6 and 7) sits in the spine band, picks the better of
its two tiles for the 16 outputs of the beat, and passes the winner to the
center. The center compares the four pair winners at once and selects one-hot.
At the end of the merge cycle the center registers each output's grant
(valid and tile), and each pair node registers its choice. With
``SCHED_EN`` at 0 every grant is invalid.

In the next phase the center sends the beat's won bits to each pair node, and
the pair node steers them to its two tiles by its registered choice.

Selects
~~~~~~~

In phases 6 and 7 each pair node passes the index of its chosen tile for each
output of the half, and the center completes the select ``{valid, t, i}`` of
each output. The selects go out from an output register in phases 0 and 1 of
the next slot.

Clamps and the switched domain
------------------------------

Every signal from a switched tile into the top passes a ``mcs_clamp`` on the
always-on side, an AND gate that forces the signal to 0: ``up_valid``,
``up_weight``, ``up_wrap`` and ``scan_out`` in the spine band, and
``req_ready``, ``gnt_valid``, ``gnt_data`` and ``gnt_restart`` in the north
strip before their port buffers. ``req_valid`` into a clamped tile is gated
to 0 as well, so a clamped lane takes no beat that the line card does not see
taken. ``req_restart`` is not gated, so a line card's restart drops its lane's
cells while the tile is clamped, as it does otherwise.

The net from a switched tile's output pin to its clamp carries no other
cell. A buffer there would be an always-on cell with a floating input while
``VDD_SW`` is off. The layout holds these nets against repair, and each
repair of the top ends by bypassing any buffer that it put there anyway, so
buffers go after the clamp.

Each switched tile has its own clamp enable register in the band next to its
clamps, loaded from ``PWR_CTRL.CLAMP`` at the end of phase 7. In
``scan_mode`` the enables are taken from ``scan_clamp`` instead, because the
enable registers are in the scan chains. The clamp registers, ``CLAMP`` and
``SW_RESET`` reset to 1, so a block reset never opens the clamps of tiles
that may have no supply.

``SW_RESET`` is applied at the same slot boundary as ``CLAMP``, so the reset
of a switched tile can never come ahead of its clamp. The tile's reset
register takes the next slot's value at the end of phase 7, so the tile
enters and leaves reset in phase 0, and leaves it in step with
``slot_start``. A tile in reset stays in reset while its clamp applies, since
the register loads its own value then. The tile therefore leaves reset only
into an unclamped slot, after ``rst_n`` as after ``SW_RESET``, and its
``gnt_restart``, which is high through the first slot after a reset, reaches
the line cards. By then every select of the last open slot is in the top, so a reset in mid-slot cannot corrupt a select of an
always-on output.

Power-down: set ``CLAMP`` and ``SW_RESET``, wait 2 slots, then the board
removes ``VDD_SW``. Power-up: the board restores ``VDD_SW`` with both still
set, software waits for the supply, clears ``SW_RESET``, waits 2 slots
(the minimum length of the switched reset), and clears ``CLAMP``.

Resets
------

``rst_n`` alone resets the whole block. Its minimum length is 16 cycles: 2 for
the synchronizer, 1 for the per-tile reset register, 1 for a clock gate to
pass the first edge, 8 for a full slot so that no return or select is left
half sent, and 4 of margin. After it every lane is empty, the first slot
starts with offset 0, tiles 4 to 7 are clamped and in reset, and each tile
raises ``gnt_restart`` so that the line cards send their unfinished cells
again. ``rst_n`` must stay high for at least 11 cycles after it rises, until
the first slot has ended and ``gnt_restart`` of tiles 0 to 3 has fallen,
before it is asserted again, since a line card sees a restart only on the
rising edge of ``gnt_restart``.

``SW_RESET`` alone resets tiles 4 to 7 from the slot boundary after it is set
to the first slot boundary after it is cleared at which ``CLAMP`` is clear
too. Its minimum length is 2 slots. The top and tiles 0 to 3 go on
scheduling without a break.

A lane's ready register has a synchronous reset on its tile's reset input,
which is itself a register, so it would stay high through the first cycle of
the reset. Each ``req_ready`` port is therefore ANDed with its tile's reset
register in the top, after the clamp, and reads 0 from the first cycle of
the reset. ``gnt_restart`` rises a cycle later, from the tile's own flag.

A line card's own reset is told to the tile by ``req_restart``, and the tile
drops that lane's cells at the next slot boundary.

Clocking
--------

``sclk`` enters at the center's north edge. The top's tree runs a balanced
trunk along the spine band to each tile's clock pin and to the center's
registers, with each tile's insertion delay taken from its timing view. Only
the reset synchronizer has asynchronous flip-flops, because ASAP7's scan
flip-flops have no asynchronous clear.

Inside the tile the tree is built from the clock pin through the gates. Each
gate is placed among its registers and drives a subtree of its own, and the
branches behind gates are balanced against the free ones within the tile's
skew bound of 30 ps, because most port registers (staged masks, residues,
``gnt_``) sit behind gates while the loop bus does not. The root part of the
tree then reaches 93 gates and 144 free flip-flops, where release 1.0 reached
2,236 sinks, so most tree buffers switch only in their gate's open cycles.
A gate's enable must arrive before the gate's own clock, which is earlier than
its registers' clock by the gate and its subtree. The enables come from the
phase counter and the lane's own registers, and from three inputs of the tile:
``rst_n`` reaches every gate, ``slot_start`` the key gate, and ``req_valid``
and ``req_restart`` the ingress gate and, through the beat decode, the section
gates. These are timed as clock gating setup and hold checks on the gate cell
in every mode at SS and FF, with the input delays of the tile's ports: 660 ps
outside the tile on ``req_valid`` and ``req_restart`` at both grades, and the
period less 650 ps on ``rst_n`` and ``slot_start`` (600 ps at 800 MHz, 461 ps
at 900 MHz).

Scan
----

Full scan with the kit's SDFH flip-flops, which have only an inverted output,
so the chains invert. Each tile has four chains on ``scan_in[3:0]`` and
``scan_out[3:0]``, and the top has four of its own on ports 32 to 35. Top port
``scan_in[4t+k]`` feeds chain k of tile t. No chain crosses a domain. The
reset synchronizer is not scanned.

Floorplan
---------

The block is a strip between the link layer (north) and the crossbar array
(south). Tiles sit in a row, 0 to 3 west of the center and 4 to 7 east of it,
all in R0, so the link lanes run in order from 0 at the west end to 63 at the
east end.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - tile
     - derived below, about square
     - one tile
   * - channel between tiles
     - 10 um, at most 12
     - top clock and reset branches, scan feeds
   * - center
     - about 60 um wide, full height
     - merge, control, AHB-Lite, selects, scan ports
   * - spine band
     - about 25 um, along the south edge under the tiles
     - ``up_`` and ``down_`` buses, repeaters, pair nodes, clamps and clamp
       enable registers
   * - north strip
     - about 2 um, above the tiles
     - link port buffers, clamps of the link outputs of tiles 4 to 7

Tile pins on the north edge are grouped by lane in link-layer order, and each
top link port lies directly above its tile pin. Lane 0 of a tile is at its
west end. Within a lane the 38 pins run west to east as ``req_valid``,
``req_first``, ``req_restart``, ``req_data`` from its lowest bit to its
highest, ``req_ready``, ``gnt_valid``, ``gnt_restart`` and ``gnt_data`` from
its lowest bit to its highest. The crossbar ports are on the center's south
edge in bit order, west to east ``xbar_valid``, ``xbar_half`` and
``xbar_sel[0]`` to ``xbar_sel[223]``, so the seven bits of each select are
adjacent. Both pin orders are generated from the floorplan databases as the
documents Link pin order and Crossbar pin order. The ``up_`` and ``down_``
pins are spread along the tile's south edge in output order. Tiles route signals
up to M6 and the top up to M7. M8 and M9 carry power only.

Tile outline
~~~~~~~~~~~~

The outline comes from the placed area, not the synthesized one. Take the
synthesized area with scan flip-flops, add the growth of repair and clock
tree buffers, and divide by 0.54. The plan allowed 15% for the growth. The
first routed tile grew by 8% (runs records), so the outline uses the
measured growth and the routed tile lands at 54%. From release 2.0 the core
is fixed at what this gave for release 1.2, 208 rows of 1297 sites
(70.038 by 56.160 um), so that the block's outline and the tiles' link pins
stay as they are. The floorplan still reports the utilization that the
sizing expects.

Spine band tracks
~~~~~~~~~~~~~~~~~

About 360 signals enter each side of the center at W = 6: for each of the two
pairs of a side, 16 (W + 2) loop wires a tile and 16 won bits a pair, plus
the slot, reset and clamp wires. A 25 um band has 25 / 0.048 = 523 tracks on
M4 and 25 / 0.064 = 393 on M6, 916 together and about 687 after the router's
0.25 adjustment, so the segment at the center's edge uses about half of them.
Each band segment must stay under 65% after adjustment, which the global
route of the top measures per tile (see the runs records).

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - budget at SS
   * - weight register to tile tree register
     - 1.12 ns
   * - tile tree register, ``up_`` hop, pair node, hop and center merge, to
       top grant register
     - 1.12 ns, about 0.96 estimated on M6
   * - top grant register, ``down_`` hop, clear and count, to tile residue
       register
     - 1.12 ns, about 0.92 estimated
   * - link input, 560 ps outside, to the tile's first register
     - 0.59 ns inside
   * - select register to ``xbar_`` pins, 690 ps outside
     - 0.46 ns inside

1.12 ns is the period (1.25 ns) less the setup uncertainty (35 ps), about
37 ps of clock OCV and 5% of data OCV. These are the 800 MHz budgets, and the
Speed grades section gives both grades.

Tile port budgets follow from the top's. A link input has 560 ps outside the
block, the top's port buffer (about 40 ps) and up to two hold buffers that the
top puts ahead of the tile pin (about 30 ps each at SS), so the tile takes
660 ps as its outside delay. Its link outputs pass only a port buffer, and a
clamp in tiles 4 to 7, and leave 600 ps. The
``down_won`` and slot inputs come from registers in the band, with 600 ps of
outside delay. The ``up_`` path is estimated at 0.96 ns
in all, of which the hop, the pair node and the center merge after the tile
pin take most. The tile's output delay on ``up_*`` is 900 ps, which leaves
0.35 ns inside the tile for the loop bus register and its output wire, and
flat timing across both levels judges the whole path.

Power and IR drop
~~~~~~~~~~~~~~~~~

Static IR drop is limited to 3% at 1.25 times the power of the peak workload,
which is 2.4% at the workload's own power. It is shared as 0.5% inside the
tile and 1.9% from the bumps to the tile pins and the top's cells, on each of
``VDD``, ``VDD_SW`` and ``VSS``. The bumps sit at 50 um pitch in two rows
50 um apart about the strip's center line. The south row carries ``VDD`` and
``VSS`` along the whole strip. The north row carries ``VDD`` and ``VSS`` over
tiles 0 to 3 and the center, and ``VDD_SW`` and ``VSS`` over tiles 4 to 7,
where the north-row bump nearest each switched tile's center is ``VDD_SW``.

Each bump's landing pad is 16 um square on M9, wider than the 12 um pitch of
one net's M9 straps, so every pad lies over at least one strap of its own
net. The pad joins every own strap that lies wholly under it along the whole
16 um of the overlap, and the IR analysis feeds each bump there: at points on
the strap's center line, one strap width (1.6 um) apart, that tile the
overlap. The pad's 16 um span always crosses an M8 strap of its net, whose
pitch is 10.8 um, so the current reaches the mesh without running along M9
first. A single feed point at the pad's center, 5 um from the nearest M8
crossing, read about 6 mV more on each ``VDD_SW`` bump (run r10).

SLVT cells are limited to 35% of the cells at each level.

Speed grades
------------

One layout serves two speed grades. At 800 MHz a slot is 10 ns and a port
carries 200 Gb/s, the line rate. At 900 MHz a slot is 8.89 ns and a port
carries 225 Gb/s, a speedup of 1.125 over the line rate. The function, the
slot pipeline and every port's cycle behaviour are the same at both grades.
The layout is built against the 900 MHz constraints, and both grades are
signed off on it, each with its own SDC of every functional mode
(``constraints/LEVEL_func.sdc`` and ``LEVEL_func_900.sdc``, over one mode
body). Scan shift runs at 100 MHz in both.

Port budgets
~~~~~~~~~~~~

The delays outside the block stay as they are in ns, so the block's own share
of every port path is 139 ps shorter at 900 MHz. A budget inside the block is
the period less the outside delay, the setup uncertainty (35 ps) and about
37 ps of clock OCV, with 5% of data OCV off the rest. At FF every minimum
outside delay is 0, at the block's ports and at the tile's, so every port
path must meet hold with the hold uncertainty (10 ps), early derating and the
flip-flop's own hold time, at a slack of at least +5 ps at both grades.

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 16 18

   * - path
     - outside
     - inside at SS, 800 MHz
     - inside at SS, 900 MHz
     - hold at FF, both grades
   * - link layer inputs and outputs
     - 560 ps
     - 0.59 ns
     - 0.46 ns
     - +5 ps
   * - AHB-Lite inputs and outputs
     - 560 ps
     - 0.59 ns
     - 0.46 ns
     - +5 ps
   * - crossbar selects
     - 690 ps
     - 0.46 ns
     - 0.33 ns
     - +5 ps
   * - ``rst_n`` to the reset synchronizer
     - 560 ps
     - 0.59 ns
     - 0.46 ns
     - no hold check
   * - register to register, the grant loop included
     - none
     - 1.12 ns
     - 0.99 ns
     - +5 ps

The tile keeps fixed shares of the paths that cross its edge, so that its one
layout serves both grades at the top. Its ``up_`` outputs keep 350 ps inside
the tile and its inputs from the top's registers (``down_won``, slot, reset,
tile number, scan) 650 ps, so their outside delays are the period less those
shares: 900 and 600 ps at 800 MHz, 761 and 461 ps at 900 MHz. A link input
of the tile has 660 ps outside at both grades (560 ps outside the block, the
top's port buffer and its hold buffers), which leaves 590 ps inside at
800 MHz and 451 ps at 900 MHz, and a link output 600 ps. Until release 2.1 the
link inputs had 600 ps, and the first layout with spares missed flat timing
at the top by 20 ps on them (run r25). Because the shares are fixed, a path to
an ``up_`` output or from a top-fed input has the same slack in the tile's
sign-off at both grades, so the 800 MHz target of at least +25 ps binds those
paths at 900 MHz as well. The tile's layout repairs them with 30 ps in hand.
The scan inputs are in the top-fed group although they come from block ports,
because only flat timing sees their whole path. They are timed in the
functional modes too (``scan_en`` is held at 0 and the scan multiplexer's
data arc stays timed), which is stricter than needed, and in the shift mode at
100 MHz.

Starting point
~~~~~~~~~~~~~~

Release 1.2's layouts (the tile, the top with ECO 1, and both flat) were timed
at 1.111 ns in the functional modes at SS and FF (run r23). Setup at SS fell
by exactly the 139 ps of period, to -91.7 ps flat (1,043 failing endpoints)
and -51.8 ps in the tile alone. Setup at FF fell by as much and still passed
(+206.2 ps flat), and hold did not change, since it does not depend on the
period. The failing endpoints by class,
flat, all tiles on:

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 14 32

   * - class
     - endpoints
     - worst, ps
     - cell / wire, ps
     - worst path
   * - weight stage (age and count to ``order``)
     - 200
     - -51.8
     - 1078 / 2
     - 23 levels, 23 RVT and 1 LVT cells
   * - tile tree (``order`` to the beat registers)
     - 240
     - -44.3
     - 1066 / 4
     - 19 levels, all RVT
   * - hop to the pair nodes and the center
     - 70
     - -87.2
     - 1063 / 33
     - 25 levels, 12 of them buffers; 11 RVT, 16 LVT
   * - pair merge
     - 0
     - 
     - 
     - the pair nodes' own paths pass
   * - center merge (clamp enables to the beat registers)
     - 46
     - -79.4
     - 1078 / 31
     - 31 levels, 15 buffers; held constant with tiles 4 to 7 off
   * - return of the won bits (``won`` to the residue)
     - 331
     - -91.7
     - 1080 / 30
     - 18 levels, 13 of them buffers (607 ps); 17 RVT, 3 LVT
   * - residue clear (``gnt_data`` to the residue)
     - 68
     - -2.5
     - 1013 / 9
     - 20 levels, 19 RVT
   * - ports (``HRDATA``, ``HWDATA`` to the control registers, ``rst_n``,
       scan in the functional mode)
     - 43
     - -72.0
     - 581 / 3
     - 8 levels, all RVT
   * - clock gate enables (``req_valid`` through the clamp to the section
       gates of tiles 4 to 7)
     - 6
     - -9.5
     - 
     - 
   * - other (the slot grant count, ``slot_offset``, the slot counter,
       ``req_ready``)
     - 39
     - -88.6
     - 
     - the 32-bit grant count, 28 levels

Wires are at most 33 ps of any failing path, and clock skew costs 17 to 34 ps,
with the launching register clocked later than the capturing one. Cells
dominate: 94.7% of the flat design was RVT, 5.2% LVT and 19 cells SLVT.

Fixes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - class
     - fix
     - expected gain
   * - weight stage, tile tree, residue clear
     - synthesis and repair against 1.111 ns, which take LVT and larger
       cells on these paths; SLVT only where LVT does not reach
     - about 15% of 1.07 ns of cells, 150 ps
   * - hop, return of the won bits, center merge
     - the same, for the repeaters and gates of the hop, which are cells and
       not wire. The hop's worst path already had 16 LVT cells of 27, so
       threshold assignment gives it about 65 ps; the rest must come from
       sizing the 12 to 13 repeaters of 50 ps each (600 ps of the path),
       and the top's part of the return, about 650 ps, gives about 100 ps.
       The hop's layers (M5 to M7) and the placement of the pair nodes and
       the merge stay as in release 1.2 unless a class stays short.
     - hop 65 ps by threshold, the rest by sizing; return about 100 ps
   * - ports, the grant and slot counters
     - the same; the grant count is off the loop and may take a faster adder
       from synthesis
     - 80 to 150 ps
   * - clock gate enables
     - LVT on the clamp and the beat decode
     - 10 to 20 ps
   * - any class still short
     - useful skew at the loop's registers where the next stage has slack
       (the launch is 17 to 34 ps late today), then RTL retiming that keeps
       every port's cycle behaviour. No register may move across a clamp
       (``mcs_clamp``) or the tile's edge, because a register between a
       switched tile's pin and its clamp would go unknown with the tile off.
     - 20 to 30 ps

LVT is not limited and leaks about ten times less than SLVT, so threshold
assignment starts with LVT. SLVT goes only where the paths need it and stays
far below the specification's 35%. The outline, the tile positions and
channels, the block's pins and pin orders, the tiles' link layer pins and the
bump plan stay as in release 1.2. The tile's outline is fixed at release
1.2's 208 rows of 1297 sites, which release 1.2 filled to 54.0%. Threshold
swaps keep a cell's footprint, so they come first; sizing, repair and hold
buffers add area, and each 1% of added cell area raises the utilization by
about half a point, which the tile floorplan check bounds.

Power, IR drop and hold
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 drew 16.24 mW at the sustained workload (eight tiles of 1.52 mW
and 4.04 mW in the top), of which leakage at TT was 0.03 mW. Dynamic power
scales with the clock, to 18.27 mW at 900 MHz. Moving a tenth of the cells to
LVT adds under 0.1 mW of leakage at TT, so the budget is about 18.4 mW against
the grade's goal of 19.5 mW, and 1.72 mW for a tile against 1.83, a margin
of only 6% in the tile. If the block does not fit, the top's 1,202 ungated
flip-flops and their tree are the next lever, about 1.4 mW at 900 MHz of the
top's own 4.5 mW. A tile that does not fit gets its LVT cells with setup
slack to spare swapped back to RVT, which cuts internal power as well as
leakage. Static IR drop follows the current, so release 1.2's drops scale by
1.125. Its sums at 1.25 times its power were 0.87% on ``VDD``, 0.94% on
``VSS`` and 0.57% on ``VDD_SW``, which gives about 1.0, 1.1 and 0.7% at 1.25
times the 900 MHz power, against 3%. The shares are judged at the
workload's own power, as sign-off measures them: about 0.16% in the tile
(share 0.5%) and 0.6 to 0.7% at the top (share 1.9%). The sum adds the tile's
drop to the top's worst drop on the rail (on ``VDD_SW``, over each switched
tile) and scales both by 1.25.

Faster cells also shorten the short paths, so hold at FF is repaired with a
10 ps target at both levels, as before, for at least +5 ps at sign-off. The
scan shift paths are timed at 100 MHz and the clock gate enables in every
mode at both grades.

Output drop mask
----------------

A failed egress line card, or an output of the crossbar taken out of service,
keeps its place in the matching: the output is requested, granted and cleared
from the residue as before, so multicast cells that list it still retire, and
only its crossbar select goes out as all zeros. The register view is in the
interface document (``OUT_DROP_LO``, ``OUT_DROP_HI``). Release 1.2 added the
mask as a functional ECO on the routed release 1.1 top (run r21). From release
2.0 it is part of the RTL and goes through the normal flow.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - module
     - registers
     - function
   * - ``mcs_ahb_regs``
     - ``out_drop_lo_q[31:0]``, ``out_drop_hi_q[31:0]``
     - written from ``HWDATA`` in a write's data phase to word 6 or 7, read
       back on ``HRDATA``, reset 0; each half behind its own clock gate,
       open for a write to it or in reset
   * - ``mcs_select``
     - ``drop_applied[63:0]``
     - loaded from the two registers at the end of phase 0 of every slot that
       follows a complete slot, reset 0, behind one clock gate that opens in
       that phase 0 or in reset; an output whose bit is set has all seven
       bits of its select cleared, as an output without a grant
   * - ``mcs_top``
     - none
     - carries ``out_drop`` from the registers to the select, and ``scan_en``
       to the new gates

The selects of slot s are assembled in two cycles: outputs 0 to 31 in phase 7
of slot s and outputs 32 to 63 in phase 0 of slot s+1. The applied mask is
loaded at the end of phase 0, so it holds one value over both cycles, and that
value is what the registers held in phase 0 of slot s. This is the rule of
``CTRL`` and ``PWR_CTRL``, whose applied registers load at the end of phase 7
from the value that the next slot's phase 0 will see. A write in any phase of
slot s therefore first applies to the selects of slot s+1. The first slot
after reset sees no load, since ``xbar_valid`` is low in its phase 0, and uses
the reset value 0, which is also what the registers held then. A mask of 0
leaves every select as without the mask.

The ``HWDATA`` paths into the drop registers and the paths from them to
``HRDATA`` have the AHB-Lite budget of the Speed grades section. The
applied mask's 64 flip-flops and the two drop registers' 32 each sit behind
their gates, whose test enable is ``scan_en``. The 128 flip-flops are scan
flip-flops of the always-on domain and share the top's four chains with its
other flip-flops, 332 or 333 on each chain, still shorter than a tile chain
(559).


Spare cells
-----------

From release 2.1 both levels carry a pool of spare cells, so that a later fix
can be made in the metal layers alone. Every cell, its place, the taps and
the fill stay as they are, and the fix reconnects spares by new wiring. The
pool was sized from four fixes worked through the release 2.0 layout at
900 MHz (run r25), with room for more than one of each where the table says
so. A fix that needs more cells than the islands within its reach hold, or a
new register in every output, needs new base layers.

Worked fixes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 28 30 22

   * - fix
     - logic and place
     - spares
     - budget at 900 MHz
   * - ERROR response to a transfer to an unlisted address
     - ``u_ahb_regs`` at the center's north edge: the ``HADDR`` input
       buffers at x 355 to 357 um, ``HSEL``, ``HTRANS`` and ``HREADY`` at
       366 to 368 um, and the ``HREADYOUT`` and ``HRESP`` buffers at 369 um,
       which tie cells drive today. Two registers mark the first and the
       second cycle of the response. The first loads when ``HSEL``,
       ``HTRANS[1]``, ``HREADY`` and the reset are high and any of
       ``HADDR[11:5]`` is high
     - 2 SDFHx1 and 16 gates from island ``center_n1``: three NOR2, an
       inverter, two NAND2 and an OR2 for the OR of ``HADDR[11:5]``, three
       AND functions for the qualifiers, a BUFx2 and an inverter pair ahead
       of the first register for hold, an AOI21 with A1 and A2 joined for
       the second register's D with the reset, and a NAND2 for ``HRESP``,
       plus a BUFx4 at the head of the 42 um run to the ``HREADYOUT``
       buffer. ``HREADYOUT`` is the first register's QN. Island
       ``center_n0`` stays free for a second such fix
     - the new input paths have about +250 ps of setup, but reach the
       register with about 0 ps of hold at FF, because the base's hold
       buffers lie on the old paths into the address register; the BUFx2
       and inverter pair give +19 ps. Proved as a metal-only change on the
       2.1 top (run r26)
   * - a term in one lane's ingress, for example a further qualifier of
       ``req_ready``
     - the tile: each lane's ingress registers, ``req_ready`` among them,
       sit under the lane's link pins near the north edge. The change is
       made in all eight lanes, and because the tile is one hard macro it
       lands in all eight tiles
     - one LVT AND function in each lane, with the inverse of ``phase[7]``
       that already reaches every lane where the term needs an inverted
       input (run r29). Island ``laneN`` under each lane holds three LVT
       AND functions (AND2x2, AO21x2 with B tied, NAND2x2 with INVx4) and
       two in RVT, so each lane has room for three such fixes
     - the ``req_ready`` D paths have +44.5 (lane 1) to +110 ps at 900 MHz,
       and an LVT AND2 costs 23 to 35 ps, so lane 1 keeps +14.4 ps, lane 7
       +29.8 ps and the others +37 ps or more (run r29). The lane 0 and 1
       registers lie 9 to 11 um from their islands, which leaves lane 1 no
       second fix. Hold at FF is +28.8 ps or more after the gate
   * - a further term in the clamp enable of a switched tile
     - the band under tiles 4 to 7, at each tile's clamp enable register
       (``u_clamp_enable4`` to ``7``). The term goes ahead of that
       register's D, so it applies at the end of phase 7 as ``CLAMP`` does,
       and the register still drives the tile's 132 band clamps and its 152
       strip clamps and 16 input gates as one. A term after the register
       could change the clamps in mid-slot. The spare must be on the
       always-on side, so a tile's own spares never serve this
     - one AND or OR function at the register (LVT), from island
       ``clampN``. A term that comes from the center is first loaded into
       the island's SDFHx1, and its 280 um run to tile 7 takes the BUFx2 of
       the band and pair islands on the way, within a whole cycle
     - the D path of tile 7's clamp enable register has about +38 ps, so it
       takes one LVT gate within 10 um (24 ps) and room for one fix. Tiles
       4 to 6 have more
   * - a register's reset value, or a term in one output's crossbar select
     - ``u_select`` over the crossbar pins at the center's south edge, the
       densest part of the top (57% logic within 10 um)
     - one AND function (select term) or OR function with the inverted
       reset (reset value 1) for each register, one inverter for the reset
       and one BUFx2 if more than four registers change. Islands
       ``center_s0`` and ``center_s1`` hold six OR functions (OR2x2 in RVT
       and LVT, AO21x2 with A1 and A2 joined), so up to six registers
     - the D paths have +348 ps and the reset +447 ps. The select register
       to the ``xbar_`` pins (+162 ps) takes no added cell

A term in every output's select (64 valid bits) is beyond the pool, as is any
fix that needs a new register in every lane of every tile. The link inputs of
tiles 4 to 7 pass an always-on gate (``u_clamp_req``) on paths of about
+50 ps at 900 MHz; a change there takes one LVT gate from a strip island
within 10 um and leaves little, so the plan counts no second fix on them.

Pool
~~~~

A pool is made of islands, each a compact group of spares with one kit of
cells. Every cell is one the design already uses, in sizes that the flow
allows.

.. list-table::
   :header-rows: 1
   :widths: 14 64 22

   * - kit
     - cells
     - spares
   * - full
     - RVT: INVx2 (2), BUFx2, NAND2x1 (2), NOR2x1 (2), AND2x2, OR2x2,
       XOR2x1, XNOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, SDFHx1. LVT:
       INVx4, BUFx4, NAND2x2, NOR2x2, AND2x2, OR2x2, AO21x2, SDFHx1, ICGx2
     - 25
   * - small
     - RVT: INVx2, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI22x1, SDFHx1.
       LVT: INVx4, NAND2x2, AND2x2, AO21x2
     - 12
   * - gates
     - RVT: INVx2, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI22x1. LVT:
       INVx4, NAND2x2
     - 9

Most gates are x1 or x2, which drive a fix of 10 to 20 um. The BUFx2 and
BUFx4 drive runs up to about 50 um, and an inverter pair serves as a buffer
where an island's buffer is taken. An AO21 with B tied serves as an AND2,
and with A1 and A2 joined as an OR2. A fix that needs a constant 1 takes an
inverter whose input stays on its tie cell.

.. list-table::
   :header-rows: 1
   :widths: 16 32 14 38

   * - level
     - islands
     - kit
     - serves
   * - tile
     - ``lane0`` to ``lane7``, 4 um under the north edge, one under each
       lane's link pins
     - small
     - the lane's ingress and grant decode
   * - tile
     - ``middle0`` to ``middle3`` at half the core's height, a quarter of
       its width apart
     - full
     - the residue, count and weight registers
   * - tile
     - ``south0`` to ``south3`` at a sixth of the height
     - small
     - the tile tree and the loop bus registers
   * - top
     - ``center_n0``, ``center_n1``, 4 um under the north strip, an eighth
       of the center's width either side of its middle
     - full
     - the AHB-Lite registers and ``u_control``
   * - top
     - ``center_s0``, ``center_s1``, 8 um over the core's south edge, a
       quarter of the width either side
     - full
     - the select registers and the merge
   * - top
     - ``pair0`` to ``pair3``, under each pair node's region, at the middle
       of tiles 1, 3, 4 and 6
     - full
     - the pair nodes and the hop
   * - top
     - ``band0``, ``band2``, ``band5``, ``band7``, in the band under the
       middle of tiles 0, 2, 5 and 7
     - small
     - the ``up_`` and ``down_`` repeaters where no pair node is
   * - top
     - ``clamp4`` to ``clamp7``, beside each switched tile's clamp enable
       register (under the pair region where the register lies above it)
     - small
     - the clamps and their enables
   * - top
     - ``strip0`` to ``strip7``, in the north strip over each tile's middle
     - gates
     - the link port buffers and the link clamps of tiles 4 to 7

The tile's 16 islands hold 244 spares, 1.7% of release 2.0's 14,368 cells,
and the top's 24 islands 368, 1.9% of its 19,603. With the eight tiles the
block carries 2,320. By function, drive and threshold voltage:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12

   * - cell
     - tile RVT
     - tile LVT
     - top RVT
     - top LVT
   * - INVx2 / INVx4
     - 20
     - 16
     - 32
     - 24
   * - BUFx2 / BUFx4
     - 16
     - 4
     - 24
     - 8
   * - NAND2x1 / NAND2x2
     - 20
     - 16
     - 32
     - 24
   * - NOR2x1 / NOR2x2
     - 20
     - 4
     - 32
     - 8
   * - AND2x2
     - 16
     - 16
     - 24
     - 16
   * - OR2x2
     - 16
     - 4
     - 24
     - 8
   * - XOR2x1, XNOR2x1
     - 8
     -
     - 16
     -
   * - AOI21x1, OAI21x1
     - 8
     -
     - 16
     -
   * - AOI22x1, OAI22x1
     - 20
     -
     - 32
     -
   * - AO21x2
     -
     - 16
     -
     - 16
   * - SDFHx1
     - 16
     - 4
     - 16
     - 8
   * - ICGx2
     -
     - 4
     -
     - 8

Every spare of a tile is on the tile's supply pin, so the spares of tiles 4
to 7 are on ``VDD_SW`` and go down with them. Every spare of the top is on
``VDD``. A fix to a clamp, or to anything that must work with tiles 4 to 7
off, uses the top's spares.

Places
~~~~~~

A fix on a 900 MHz path of the worked cases has 30 to 60 ps for the spare and
its wire. At SS a NAND2x1 driving one load takes 30 ps over 10 um of M2 and
M3, 42 ps over 20 um and 81 ps over 50 um (RVT), and 24, 34 and 66 ps in
LVT, about 1.3 ps a micron. An INVx2 in LVT takes 13, 19 and 37 ps. The
wire's capacitance, not its resistance, costs most to 50 um (run r25). So a
spare for a tight path must lie within 10 um of its logic, and a run over
30 um takes a buffer at its head.

In the tile the lane islands sit under the lanes' own ingress registers, and
the middle and south rows repeat every 17.5 um across the core, so no cell of
the core is more than 18.1 um from an island. At the top the islands sit
beside the logic of the worked cases. In the band every tile span has an
island at its middle (a pair island or a band island), so no point of the
band is more than 41 um from one, where the paths are the hop's repeaters,
which take a buffer from the island, and the link outputs (+166 ps).

Connections
~~~~~~~~~~~

Each spare has its own tie cell (TIELOx1, RVT) beside it, and every input
but a clock is on that tie cell's net, so freeing one spare cuts no other
spare's net. Outputs are open. To use a spare you cut the tie net's wire to
the pins that the fix needs and route the new nets. The tie cell stays, with
its remaining pins or none.

The spare flip-flops are scan flip-flops (SDFHx1) like every functional
register. D, SE and SI are tied low and CLK is on the level's clock net
before the tree is built, so the tree builder clocks them from the leaf that
serves their area: ``sclk`` ungated in the tile, and the top's register tree
of the island's place. A used spare flip-flop therefore has a clock balanced
with its neighbours' and needs no clock wiring. It has no reset pin, as no
scan flip-flop has, so its reset is a gate ahead of D on the level's reset
net, as in every functional register.

The spare clock gate's CLK is on the same net, and its enable and test
enable are tied low. A used gate takes ``scan_en`` on SE and the OR of its
enable and the reset on ENA, because a synchronous reset needs a clock edge
to reach the registers behind it (one OR function from the island). Its
GCLK drives the used flip-flops' clock pins, which are then later than
their neighbours by the gate's delay and the GCLK wire, about 30 to 40 ps
at SS. Time a used gate as a late leaf: paths out of its flip-flops lose
that much setup, and paths into them that much hold at FF.

Spare flip-flops are not on the scan chains. The spares stage runs after
the chains are stitched, so the chains keep the lengths of the functional
registers (559 in the tile, 332 or 333 at the top), which the tile floorplan
check and the scan shift simulation count. A metal-only fix that uses one stitches it into a
chain of its level: SI from the QN of one link, QN to the next link's SI,
and SE on the level's ``scan_en`` net. Choose a link whose shift hold at FF
has room for the spare's clock offset, such as one between flip-flops on the
same free clock or the chain's last link, and take an inverter pair from the
island where it has not. The chain gains one flip-flop and one inversion,
which the scan testbench's chain table must follow. A tile's spare joins a
tile chain and a top spare a top chain, so every chain stays within one
domain.

The spares join after global placement, in a stage of their own, because the
placer would otherwise spread them and the timing repair of the placement
would have nothing to repair in them. The stage lays each island's cells in
rows centered on its place, legalizes them among the placed cells and then
fixes their place. Repair, resizing and the clock tree leave the gates and
tie cells alone (they are held against changes) and never meet the
flip-flops and clock gates, because no timed path passes a cell with tied
inputs and an open output. The flip-flops and clock gates are not held,
because the tree builder must connect their clock pins. Fill comes last and
fills around them.

Cost
~~~~

The spares and their tie cells take 1.0% of the tile's core and about 0.2%
of the top's rows. The tile floorplan check holds the tile's logic, without
the spares, at 54% of release 2.0's outline and reports the spares beside
it. The clock pins of the 20 spare flip-flops and 4 clock gates of a tile
draw about 24 uW at 900 MHz, 1.3% of the tile's power goal, and their
leakage is under 0.2 uW at TT. ``make spare-power`` reports both at each
level and grade, and run r25 has the timing and congestion before and after.

Sign-off
~~~~~~~~

Sign-off needs no setting for the spares. Its structure check finds no
unread input, constant output or undriven net in them: an open output has
no net, and a tie net has its driver. A tie net whose spare a fix has taken
keeps its tie cell with no load, which the structure check accepts. Its equivalence checks compare
register by register, and a spare flip-flop feeds no output or register.
A used spare flip-flop implements a register of the new RTL under its spare
name, which the equivalence checks pair with it by function (run r26). LVS finds
each spare in the GDS on the nets that the database gives it, and the power
check counts their leakage and clock pins. In release 2.1 the project's reset simulation
has no unknown control output, since no spare drives anything, and the scan
shift simulation flushes the chains, which hold no spare. The clamp
simulation sees the top's free spares tied, never unknown. In release 2.2
two used spare flip-flops drive ``HREADYOUT`` and ``HRESP`` and sit on a
top chain (see ECO 2), and both simulations run on that netlist.

``make handoff`` writes each level's spare list (``mcs_tile_spares.tsv``,
``mcs_top_spares.tsv``), with each spare's instance, cell, function, drive,
threshold voltage, place, island, supply, state, tie cell and clock net. The
top's list also holds the eight tiles' spares at block coordinates on their
tile's supply. A spare whose output drives a net is listed as used. The step
fails on a free spare whose inputs are not all on its own tie cell.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change is a scripted stage on the routed 2.1 database of its
level (``flow/eco/metal_only.tcl``). ECO 2 (``make eco2-top``) uses it on the
top and the tile trial (``make tile-trial``, run r29) on the tile. Make takes
the base only when its DEF and GDS equal the 2.1 hand-off's by digest
(``eco/release_2.1.sha256``), and the stage checks the database that it
reads against the same DEF digest. A change list then checks each net of the
base that it names by its driver and inputs, disconnects the used spares'
pins from their tie nets and the changed pins of the logic from their old
nets, and connects the new nets. The stage removes the wires of every
touched net, routes them again incrementally, globally and in detail on the
level's own layers, stops on a router or antenna violation or on a net left
without load whose driver is no tie cell, traces the scan chains, and writes
the database, the netlist and the DEF. It places, sizes and fills nothing. A
timing miss is mended by another spare, never by repair, which would add
cells.

Its sign-off configuration includes the level's limits unchanged, reads the
resynthesized netlist of the new RTL as ``files.synth``, and freezes the base
layers against the 2.1 DEF of its level, copied by make after the digest
check:

.. code-block:: toml

   [frozen]
   start = "build/mcs_top_eco2/base/mcs_top.def"
   keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
   layers = ["V7", "M8", "V8", "M9"]

``base_layers`` holds every cell in its place, the spares and the fill
included, so a fix that moved, added or resized a cell fails. M1 cannot be
held, because the router reaches the cells' pins with new V1 vias and their
M1 enclosures. A fix in the tile changes the tile's abstract only in its
timing, and the top is then timed again with the new tile (run r29).

ECO 2
-----

From release 2.2 a transfer to an address that the register map does not
list gets the AHB-Lite two-cycle ERROR response. Release 2.2 is release
2.1's top with the change made in the metal layers alone, on the spares of
island ``center_n1`` (run r28), carried as patches (``eco/rtl.patch``,
``eco/tb.patch``) that make applied to copies of the RTL and the testbench.
From release 2.3 the response is part of the RTL, the reference model and
the testbench, and the top is laid out with it. The spares, connections,
timing and scan links below are release 2.2's. The tile is not changed.

Response
~~~~~~~~

A transfer is taken at the end of a cycle with ``HSEL``, ``HTRANS[1]`` and
``HREADY`` high, as before. It is unlisted when any of ``HADDR[11:5]`` is
high, since the eight registers fill words 0 to 7 and ``HADDR[1:0]`` is
ignored. An unlisted transfer's data phase takes two cycles:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - cycle
     - ``HREADYOUT``
     - ``HRESP``
     - notes
   * - first of the data phase
     - 0
     - 1
     - a read's ``HRDATA`` is 0, and a write changes no register
   * - second
     - 1
     - 1
     - a read's ``HRDATA`` is 0; the next address phase is taken at its end
   * - any other
     - 1
     - 0
     - zero-wait OKAY, as before

The cases that the testbench checks (in ``+test=regs``, after the register
test, and alone as ``+test=errors``) follow from the table:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - response
   * - a listed address, a write to a read-only register, an IDLE or BUSY
       transfer to any address
     - OKAY with no wait state
   * - a transfer on the bus in the first cycle of the response
     - not taken, since ``HREADY`` is low in that cycle (the interconnect
       drives it from this slave's ``HREADYOUT``)
   * - the master cancels the next transfer with IDLE in the second cycle
     - the response completes and nothing is taken after it. The master
       keeps ``HTRANS`` and ``HADDR`` while ``HREADY`` is low, as AHB-Lite
       requires
   * - a transfer on the bus in the second cycle
     - taken at its end, and answered as any other transfer; two unlisted
       transfers back to back give two whole responses
   * - ``HREADY`` low from another slave's data phase
     - no transfer is taken, whatever ``HSEL`` and ``HADDR`` show
   * - ``HSEL`` low
     - no transfer is taken
   * - a reset (``rst_n`` low) in either cycle of the response
     - the top's reset register passes ``rst_n`` on at the first rising
       edge after it falls, and both response registers clear at the second,
       as every register of the top. A reset that falls in the first cycle
       lets the second cycle complete, and from the second rising edge on
       ``HREADYOUT`` is 1 and ``HRESP`` 0. An unlisted transfer taken at
       the first edge starts a response that the second edge cuts after one
       cycle, and a transfer offered later in the reset is never taken
   * - a read's ``HRDATA`` in both cycles
     - 0, as for every unlisted read

In the RTL two registers of ``mcs_ahb_regs`` mark the two cycles. The
first (``err_first_q``) loads ``HSEL & HTRANS[1] & HREADY`` and the OR of
``HADDR[11:5]``, the second (``err_second_q``) loads the first, and both
reset to 0. ``HREADYOUT`` is the inverse of the first and ``HRESP`` the OR
of both. Release 2.0's address and data phase registers are unchanged, so
the unlisted write still decodes to no register.

Spares and connections
~~~~~~~~~~~~~~~~~~~~~~

The change takes 18 of island ``center_n1``'s 25 spares and leaves island
``center_n0`` free for a second such fix. It takes no spare of any other
island and adds no cell.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - function
     - spares of ``center_n1``
   * - OR of ``HADDR[11:5]``
     - NOR2x2 (LVT), two NOR2x1, INVx4 (LVT), NAND2x2 (LVT), NAND2x1,
       OR2x2 (LVT)
   * - qualifiers
     - AND2x2 for ``HSEL`` and ``HTRANS[1]``, AO21x2 with B tied for the
       existing AND of ``HREADY`` and the reset, AND2x2 (LVT) for the
       address
   * - hold delay ahead of ``err_first_q``
     - BUFx2 and two INVx2
   * - registers
     - two SDFHx1 (``err_first_q`` LVT, ``err_second_q`` RVT)
   * - ``err_second_q``'s D with the reset
     - AOI21x1, A1 and A2 joined to ``err_first_q``'s QN, B on the top's
       active-high reset
   * - ``HRESP``
     - NAND2x1 of both QN outputs, into the existing ``HRESP`` port buffer
   * - ``HREADYOUT``
     - BUFx4 (LVT) at the head of the 42 um run south from ``err_first_q``'s
       QN to the existing ``HREADYOUT`` port buffer. The ``HRESP`` port
       buffer lies 6 um from the island, so the NAND2x1 drives it alone
   * - left free
     - RVT OR2x2, XOR2x1, XNOR2x1, OAI21x1, AOI22x1 and OAI22x1, and the
       LVT ICGx2 (seven spares)

Both flip-flops are clocked from the leaf of the center's register tree that
serves the island (``clock_registers_center_east``), which also clocks the
address register of ``mcs_ahb_regs``, so they need no clock wiring and their
paths see no added skew. Their reset is a gate ahead of D on the top's reset
net, as for every functional register: the first takes the AND of ``HREADY``
and the reset that the address register already uses, and the second the
AOI21.

The two flip-flops are stitched into the top chain of ``scan_out[33]`` by
wiring alone, between ``address_q[3]`` and ``address_q[2]`` of the same
leaf: ``address_q[3]``'s QN drives ``err_first_q``'s SI, its QN drives
``err_second_q``'s SI, and that QN drives ``address_q[2]``'s SI in place of
the old link. SE of both goes on the scan enable net of their neighbours.
The chain grows from 332 to 334 flip-flops and two more inversions, so its
parity is unchanged. The three links are each under 10 um between flip-flops
of one leaf, like the link they replace, so shift hold at FF keeps the room
of the chain's other links. The metal-only stage traces every top chain from
its output after the change and writes the lengths (``scan_chains.txt``),
which the scan shift simulation and the hand-off read.

Timing
~~~~~~

The new paths and their budgets at 900 MHz, with the slack of the changed
top in the working build (run r28; the first trial, run r26, routed the
nets differently and gave figures up to 15 ps apart):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - path
     - budget
     - setup at SS
     - hold at FF
   * - ``HADDR``, ``HSEL``, ``HTRANS``, ``HREADY`` to ``err_first_q``
     - AHB-Lite input budget, hold +5 ps
     - +245.7 ps
     - +21.3 ps
   * - ``err_second_q``'s D
     - one cycle
     - +841.4 ps
     - +35.6 ps
   * - ``err_first_q`` to ``HREADYOUT``
     - AHB-Lite output budget
     - +325.3 ps
     - +80.6 ps
   * - both registers to ``HRESP``
     - AHB-Lite output budget
     - +333.1 ps
     - +60.8 ps
   * - the old paths of every net that the change touched
     - their own budgets
     - +135.3 ps
     - +19.3 ps
   * - the three new scan links, shift mode
     - shift at 100 MHz
     -
     - +19.3 ps

Without the BUFx2 and the inverter pair ahead of ``err_first_q`` the input
paths reach D with about 0 ps of hold at FF, because the base's hold buffers
lie on the old paths into the address register (run r26). A fix that missed
would be mended by another spare of the island, never by repair.

Sign-off
~~~~~~~~

Two configurations sign off the changed top, ``mcs_top_eco2`` at 800 MHz
and ``mcs_top_eco2_900`` at 900 MHz. Each includes the locked limits of its
grade unchanged, reads the patched RTL and testbench (``eco/design.json``,
``eco/design_900.json``), the resynthesized netlist as ``files.synth``, and
freezes the base layers against release 2.1's DEF:

.. code-block:: toml

   [frozen]
   start = "build/mcs_top_eco2/base/mcs_top.def"
   keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
   layers = ["V7", "M8", "V8", "M9"]

The start is a copy of the routed top that make takes only when its DEF and
GDS equal release 2.1's hand-off by digest (``eco/release_2.1.sha256``,
written by ``flow/eco/base_digests.py`` from the release build), and the
stage checks the database that it reads against the same DEF digest before
it changes anything. Both tables therefore hold 0 cells added, removed,
resized or moved, goals hold each figure at 0, and the clock tree and the
power grid's layers stay as they are. A deliberately wrong
response (a one-cycle ERROR) is a sign-off fault that the bench must catch.
