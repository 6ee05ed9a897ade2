Muskingum-MCS interface
=======================

Muskingum-MCS is seen from outside through four interfaces: 64 link lanes to
the line cards (north), the crossbar selects (south), an AHB-Lite slave for
software, and the clock, reset and scan inputs. Every port is synchronous to
``sclk``, apart from ``rst_n``, which is asserted asynchronously. This page
gives what you see at each port and register, cycle by cycle, and is enough
to write a checking testbench from. The slot pipeline behind it is described
in the Muskingum-MCS specification.

Time is counted in ``sclk`` cycles. A slot is 8 cycles, phases 0 to 7. Each
lane n (0 to 63) uses bit n of the one-bit-per-lane buses and bits
``16n+15:16n`` of the data buses.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``sclk``
     - in
     - clock, 800 or 900 MHz (the two speed grades) in the functional modes, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - block reset, active low, asserted asynchronously, released through a
       two-stage synchronizer
   * - ``req_valid[63:0]``
     - in
     - lane n offers a request beat
   * - ``req_first[63:0]``
     - in
     - the beat is beat 0 of a cell
   * - ``req_data[1023:0]``
     - in
     - the beat's 16 fanout bits
   * - ``req_restart[63:0]``
     - in
     - the line card of lane n has restarted and holds no cells
   * - ``req_ready[63:0]``
     - out
     - lane n takes a beat in this cycle if ``req_valid`` is high
   * - ``gnt_valid[63:0]``
     - out
     - a grant return beat for lane n
   * - ``gnt_data[1023:0]``
     - out
     - the return beat's 16 grant bits
   * - ``gnt_restart[63:0]``
     - out
     - the scheduler side of lane n has been reset and holds no cells
   * - ``xbar_valid``
     - out
     - the select beat is valid
   * - ``xbar_half``
     - out
     - 0 for outputs 0 to 31, 1 for outputs 32 to 63
   * - ``xbar_sel[223:0]``
     - out
     - 32 selects of 7 bits, ``{valid, input[5:0]}``, output ``32h+k`` in
       bits ``7k+6:7k``
   * - ``HSEL``, ``HADDR[11:0]``, ``HTRANS[1:0]``, ``HWRITE``,
       ``HSIZE[2:0]``, ``HWDATA[31:0]``, ``HREADY``
     - in
     - AHB-Lite slave inputs
   * - ``HRDATA[31:0]``, ``HREADYOUT``, ``HRESP``
     - out
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - scan shift enable; 0 in the functional modes
   * - ``scan_mode``
     - in
     - test mode: bypasses the reset synchronizer and takes the clamp enables
       from ``scan_clamp``; 0 in the functional modes
   * - ``scan_clamp``
     - in
     - clamp enable of tiles 4 to 7 while ``scan_mode`` is 1
   * - ``scan_in[35:0]``
     - in
     - chain inputs; ``scan_in[4t+k]`` is chain k of tile t, 32 to 35 are the
       top's chains
   * - ``scan_out[35:0]``
     - out
     - chain outputs, numbered as ``scan_in``

Request link
------------

A cell is a 64-bit fanout mask sent as four 16-bit beats, bits 15:0 first.
Bit j set means that the cell goes to output j. A beat is transferred in a
cycle in which ``req_valid[n]`` and ``req_ready[n]`` are both high.
``req_first[n]`` is high on beat 0 and low on beats 1 to 3.

Each lane holds one staged cell. ``req_ready[n]`` is high while lane n has no
complete staged cell, is not clamped, is not in reset and has no restart
pending. It goes low in the cycle after the transfer of beat 3 and rises again
in the cycle after the staged cell is loaded as the lane's head cell.

Framing rules:

* After a reset of the lane, and after a restart, beats are taken and
  dropped until a beat with ``req_first`` high.
* A beat with ``req_first`` high always starts a new cell. A cell that had
  taken one to three beats is dropped.
* Beats are never dropped while ``req_ready`` is low, because none is taken.

A cell whose mask is all zeros is taken, loaded and dropped at its load. It
gets no grant return.

After a reset, an idle lane's ``req_ready`` first rises in phase 1 of the
first slot, and a cell taken in that slot loads at its end. A cell taken while
``gnt_restart`` is still high is kept.

The staged cell becomes the head cell at the end of phase 7 of a slot in
which the lane's head cell has no residue left, where the staged cell was
complete by the start of phase 7 (beat 3 taken at the end of phase 6 or
earlier). A head cell's residue starts as its mask. It is cleared bit by bit
as outputs are granted, and the cell retires when it is empty.

Grant return
------------

Each slot, every lane whose head cell had residue at the start of phase 0
gets a grant return: four beats in phases 4, 5, 6 and 7 of that slot, with
``gnt_valid[n]`` high in each. Beat b carries the grants of outputs
``16b+15`` to ``16b`` for that slot. A return is sent whether or not any bit is
set, so the line card sees one return per slot for each cell that it has in
the scheduler. ``gnt_valid[n]`` is low in phases 0 to 3, so returns are
separated by at least four idle cycles. ``gnt_data`` of a lane is 0 whenever
its ``gnt_valid`` is low. A receiver frames each return on the
first cycle in which ``gnt_valid`` rises and drops a run of fewer than four
valid cycles.

The line card keeps the cells that it has sent and not yet seen retire, at
most two for each lane. A cell retires when the bits granted over its returns
equal its mask. The oldest such cell is the head cell, and a return always
belongs to the head cell.

Restart in each direction
-------------------------

Grant returns carry no cell identity, so a reset of one side alone must be
told to the other side.

* ``req_restart[n]`` is raised for at least one cycle by a line card that has
  restarted. The lane drops its head cell, its staged cell and any partial
  cell at the end of phase 7 of the slot in which ``req_restart`` was seen
  (seen in phase 7 counts for the next slot). ``req_ready[n]`` is low from
  the cycle after ``req_restart`` is seen until the drop, and high again from
  phase 0 of the next slot. A return in phases 4 to 7 of the slot of the drop
  still belongs to the dropped head cell. ``req_restart`` is ignored while
  the lane's tile is in reset.
* ``gnt_restart[n]`` rises in the second cycle of a reset of the lane's tile,
  one cycle after ``req_ready[n]`` falls (for a clamped switched tile, when
  the clamp opens, as below), and stays high until the end of phase 7 of the
  first slot after the reset ends. A line card forgets its
  cells once, when ``gnt_restart`` rises: it drops the cells that it has sent
  and not seen retire, and sends the residue of each again as a new cell,
  oldest first, once ``req_ready`` is high. Cells that it sends while
  ``gnt_restart`` stays high are kept. Returns seen while ``gnt_restart`` is
  high belong to no cell.

A line card that has seen ``gnt_restart`` high sends its cells again as soon
as ``req_ready`` is high, which is in phase 1 of the first slot after the
reset, while ``gnt_restart`` is still high. Every cell taken from then on is
kept.

Lanes 32 to 63 are on the switched tiles. While a switched tile is clamped,
its ``req_ready``, ``gnt_valid``, ``gnt_data`` and ``gnt_restart`` read 0 and
its ``req_valid`` is ignored. Its ``req_restart`` still reaches the lane, and a
restart seen while the tile is clamped drops the lane's cells as above. A
switched tile in reset stays in reset while its clamp applies, so it leaves
reset only into an unclamped slot. In that slot its lanes' ``gnt_restart``
reads high from phase 0 to phase 7 and an idle lane's ``req_ready`` first
rises in phase 1, so a line card that kept its cells through the reset (its
link layer stayed on ``VDD_SW``) sees ``gnt_restart`` rise before its lane
takes a cell. A link layer that powers down with the tiles restarts with no
cells of its own.

Crossbar selects
----------------

The selects of slot s go out in phases 0 and 1 of slot s+1. ``xbar_valid`` is
high in phases 0 and 1 of every slot that follows a complete slot, and low
otherwise. ``xbar_half`` is 0 in phase 0 and 1 in phase 1 (and 0 while
``xbar_valid`` is low). In the beat of half h, bits ``7k+6:7k`` of ``xbar_sel``
give output ``32h+k``: bit 6 is set when the output was granted in slot s,
and bits 5:0 are the granted input. An output that was not granted has the
select all zeros. ``xbar_sel`` is all zeros while ``xbar_valid`` is low.

From release 1.2, an output whose bit is set in the output drop mask
(``OUT_DROP_LO`` and ``OUT_DROP_HI``) has its select all zeros as well, in
both beats, as if it had not been granted. Nothing else changes for a dropped
output: it is requested and granted by the scheduling rule, the grant goes
back to the lane in its return, the bit is cleared from the residue, and
``GRANT_COUNT`` counts it, so the utilization of a dropped output is that of
any other output. The selects of slot s use the mask that the
registers hold in phase 0 of slot s, so both beats of one slot use one value.

The first slot after a reset starts in the first cycle after the synchronized
reset ends inside the block, 3 cycles after ``rst_n`` rises (the synchronizer
and the reset registers), so the first ``xbar_valid`` is seen 8 cycles later,
in phase 0 of the second slot, and the phase of every cycle can be read off
it.

Scheduling rule
---------------

In each slot, lane n requests output j when its head cell has residue bit j
set at the start of phase 0 and its tile is not clamped. Its weight is

.. code-block:: text

   weight[n] = min(max(age[n] - count[n] + 2^(W-1), 0), 2^W - 1)

where W is the weight width (6), ``count[n]`` is the number of residue bits
set, and ``age[n]`` is the number of slots the head cell has spent as head
(0 in its first slot, saturating at 255). Each output is granted to the
requesting lane of highest weight. Between equal weights the lane of lowest
rotated priority ``(n - offset) mod 64`` wins. ``offset`` is 0 in the first
slot after a reset and advances by one each slot, modulo 64. The offset of a
clamped slot is the previous slot's plus one, modulo 32. Every output with at least one request
is granted, so each output grants at most once and a lane takes every grant
that it gets.

With ``CTRL.SCHED_EN`` at 0 no output is granted, returns still go out (all
zeros) and ages still advance.

At the end of phase 7 a head cell with residue left has its age advanced by
one (saturating). A head cell with no residue left retires, and the staged
cell, if any, loads with age 0.

A broadcast cell (all 64 bits) reaches the top weight by age 95 at the
latest, and the rotating offset then gives it the lowest priority once in
64 slots, so it is fully granted within 160 slots of becoming head cell
(128 while clamped) whatever the other lanes carry, while ``CLAMP`` and
``SCHED_EN`` stay unchanged.

Registers
---------

The registers sit on the AHB-Lite slave at word addresses ``HADDR[11:2]``.
Transfers to listed addresses take no wait states and respond OKAY. A transfer is taken in a cycle with ``HSEL``,
``HREADY`` and ``HTRANS[1]`` high (NONSEQ or SEQ), and a low ``HREADY`` from
another slave holds off the address phase. ``HSIZE`` and ``HADDR[1:0]`` are
ignored: every write writes the whole word. An address that is not listed
reads 0 and ignores writes, reserved bits read 0, and writes to read-only
registers are ignored.

From release 2.2 (ECO 2) a transfer to an address that is not listed (any of
``HADDR[11:5]`` high) gets the AHB-Lite two-cycle ERROR response: ``HREADYOUT``
low and ``HRESP`` high in the first cycle of its data phase, then both high in
the second. It still reads 0 and its write is ignored. Listed addresses,
writes to read-only registers, and IDLE and BUSY transfers still get a
zero-wait OKAY. Releases 2.1 and earlier answer every transfer OKAY. The
specification's ECO 2 section gives every case, a reset in mid-response
included.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 12 50

   * - address
     - register
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D430006
     - 31:8 0x4D4300, 7:0 the weight width
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - 0 ``SCHED_EN``; 1 ``COUNT_CLEAR`` (write 1 to clear both counters,
       reads 0)
   * - 0x008
     - ``PWR_CTRL``
     - RW
     - 0x00000003
     - 0 ``CLAMP``; 1 ``SW_RESET``
   * - 0x00C
     - ``PWR_STATUS``
     - RO
     - 0x00000003
     - 0 ``CLAMP_APPLIED``; 1 ``SW_RESET_APPLIED``; both as used in the
       current slot. Tiles 4 to 7 can still be in reset with
       ``SW_RESET_APPLIED`` at 0, while the clamp holds them there
   * - 0x010
     - ``SLOT_COUNT``
     - RO
     - 0
     - slots completed since reset or the last clear, 32 bits, wraps
   * - 0x014
     - ``GRANT_COUNT``
     - RO
     - 0
     - granted output-slots since reset or the last clear, 32 bits, wraps
   * - 0x018
     - ``OUT_DROP_LO``
     - RW
     - 0
     - bit k drops output k (outputs 0 to 31) from the crossbar selects;
       release 1.2 on
   * - 0x01C
     - ``OUT_DROP_HI``
     - RW
     - 0
     - bit k drops output 32 + k (outputs 32 to 63) from the crossbar
       selects; release 1.2 on

Register timing:

* A write takes effect at the end of its data phase. A read returns the
  register's value in its data phase, so a read in the cycle after a write to
  the same register returns the value written. ``HRDATA`` carries no meaning
  outside the data phase of a read.
* ``SLOT_COUNT`` advances at the end of phase 7 of each slot. ``GRANT_COUNT``
  adds the number of outputs granted in the slot at the end of phase 7 of that
  slot. A read returns the value in the cycle of its data phase. A
  ``COUNT_CLEAR`` write in the same cycle as an advance wins, and both counters
  read 0 in the next cycle. A clear in mid-slot leaves that whole slot to be
  counted at its end, so ``GRANT_COUNT`` then holds all of that slot's grants.
* ``CLAMP``, ``SW_RESET`` and ``SCHED_EN`` are applied at the next slot
  boundary (end of phase 7), all at the same boundary, so a slot is either
  clamped or passed as a whole. A slot uses the values that the register holds
  in its phase 0, so a write whose data phase is in phase 7 applies at that
  boundary, and writes in any phase of a slot are equivalent.
* ``OUT_DROP_LO`` and ``OUT_DROP_HI`` follow the same rule at the same
  boundary: a slot's selects use the values that the registers hold in its
  phase 0. A write whose data phase is in phase p of slot s (p from 0 to 6)
  first applies to the selects of slot s+1, which go out in phases 0 and 1 of
  slot s+2. A write whose data phase is in phase 7 of slot s applies from
  slot s+1 as well. A read returns the value written, from the cycle after the
  data phase, before the mask is applied. The registers are reset only by
  ``rst_n``. ``SW_RESET``, ``CLAMP`` and ``SCHED_EN`` leave them unchanged.
  Every write writes the whole word, as for every register, so a byte or
  halfword store to ``OUT_DROP_LO`` or ``OUT_DROP_HI`` also writes whatever
  the other byte lanes of ``HWDATA`` carry. Write these registers with word
  stores only.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two lanes of equal weight on one output
     - the lower rotated priority ``(n - offset) mod 64`` wins
   * - a first beat in mid-cell
     - the partial cell is dropped and the new cell starts at this beat
   * - a cell offered during reset
     - ``req_ready`` is low from the first cycle of the tile's reset, nothing
       is taken
   * - ``req_restart`` while the tile is clamped
     - the lane drops its cells at the end of the slot, as when unclamped
   * - ``req_restart`` while the tile is in reset
     - ignored, since the reset has dropped every cell
   * - ``CLAMP`` or ``SW_RESET`` written in mid-slot
     - applied at the next slot boundary; the current slot and its returns
       and selects complete unchanged
   * - ``req_restart`` and a staged load in the same slot
     - the drop wins; the staged cell is dropped, not loaded
   * - back-to-back accesses to one register
     - each write lands at the end of its data phase, a read sees every
       earlier write
   * - counters read while they count
     - the value in the data phase's cycle
   * - ``COUNT_CLEAR`` with a counter advance
     - the clear wins
   * - ``OUT_DROP_LO`` or ``OUT_DROP_HI`` written in mid-slot
     - applied from the next slot's selects; both beats of the current
       slot's selects use the old mask
   * - ``OUT_DROP_LO`` and ``OUT_DROP_HI`` written back to back
     - each applies at the slot boundary that ends its data phase's slot.
       Two writes in one slot apply together. A write in phase 7 of slot s
       and the other in phase 0 of slot s+1 apply one slot apart.
   * - an output drop write in the slot of a ``CLAMP`` or ``SW_RESET`` change
     - both apply at the same boundary, to the same slot
   * - a dropped output while tiles 4 to 7 are clamped
     - the output is still granted to inputs 0 to 31 and its select stays
       all zeros; the drop mask does not depend on ``CLAMP`` or ``SW_RESET``
   * - ``rst_n`` in mid-slot
     - both registers and the applied mask return to 0. The first slot after
       the reset uses no drop, and it grants no output in any case.

Resets
------

``rst_n`` low for at least 16 cycles of ``sclk`` resets the whole block. It
covers the synchronizer (2 cycles), the per-tile reset register (1), the
clock gates' first edge (1), one full slot (8) and margin. After ``rst_n``
rises, keep it high for at least 11 cycles, until the first slot has ended
and ``gnt_restart`` of lanes 0 to 31 has fallen, before you assert it again.

The reset is asserted asynchronously in the synchronizer and reaches the
registers behind it at the next clock edges. From the first rising edge after
``rst_n`` falls, every tile is in reset and every ``req_ready`` is low, so no
beat is taken. From the second rising edge until the first slot starts,
every ``gnt_valid`` and ``xbar_valid`` is low and ``gnt_restart[31:0]`` is
high. A cell whose beats were taken before is dropped, and ``gnt_restart``
makes the line card send it again. Writes on AHB-Lite are ignored while the top is in reset, and
``HREADYOUT`` is 1 and ``HRESP`` 0 from the second rising edge after
``rst_n`` falls (from release 2.2 an ERROR response in progress completes
or is cut at that edge). After the reset, tiles 4 to 7 are
clamped and in reset (``PWR_CTRL`` reads 3), so a 32-port system needs no
software, and a 64-port system runs the power-up sequence below.

``PWR_CTRL.SW_RESET`` resets tiles 4 to 7 only, from the next slot boundary
until the first slot boundary after it is cleared at which ``CLAMP`` is clear
as well. Hold it for at least 2 slots. The tiles enter and leave reset
exactly at the boundary. ``req_ready[63:32]`` is low from phase 0 of the
first slot in reset, and ``gnt_restart[63:32]`` rises in phase 1 of that
slot, or in phase 0 of the first unclamped slot when the clamp applies. After
the reset the lanes behave as after ``rst_n``: ``req_ready`` rises in phase 1
of the first slot out of reset and ``gnt_restart`` falls at the end of that
slot. Tiles 4 to 7 also come out of ``rst_n`` in reset, under the same rule.

Power-down of tiles 4 to 7: set ``CLAMP``, set ``SW_RESET`` (or both in one
write), wait 2 slots, then turn off ``VDD_SW``. Power-up: turn on ``VDD_SW``
with ``CLAMP`` and ``SW_RESET`` still set, wait until it is stable, clear
``SW_RESET``, wait 2 slots, and clear ``CLAMP``.
