Muskingum-MCS integration notes
===============================

Muskingum-MCS is delivered as one hard block, ``mcs_top``, a strip
711.504 um wide and 86.13 um tall that lies between the link layer (north)
and the crossbar array (south). It contains eight instances of the hardened
tile ``mcs_tile`` in one row, four on each side of a center that holds the
merge, the AHB-Lite registers and the crossbar selects. The top and tiles 0
to 3 run on ``VDD``. Tiles 4 to 7 (lanes 32 to 63) run on ``VDD_SW``, which
the board turns off in 32-port systems. The block runs on one clock,
``sclk``, at 800 or 900 MHz (the two speed grades) in operation and 100 MHz in scan shift.

What is seen at the ports and registers is given in the Muskingum-MCS
interface, and the structure behind it in the Muskingum-MCS specification.

Outline
-------

The figures below come from the final layout
(``build/mcs_top/final/mcs_top.def``), the abstracts and the floorplan
scripts (``flow/top/floorplan.tcl``, ``flow/tile/floorplan.tcl``).
Positions are in um from the block's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - size or position
   * - block ``mcs_top``
     - 711.504 x 86.13 (61,281.8 um2), aspect 8.26:1
   * - tile ``mcs_tile``
     - 72.198 x 58.32, with a core of 70.038 x 56.16 inside a 1.08 um margin
   * - spine band (always on)
     - y 0.27 to 25.38, along the whole strip
   * - tile row
     - y 25.38 to 83.70
   * - north strip (always on)
     - y 83.70 to 85.86, above the tiles
   * - center
     - x 325.350 to 385.776 (60.426 wide), full height
   * - channel between tiles
     - 10.314 wide
   * - end of the strip
     - 5.616 from the west edge to tile 0, 5.994 from tile 7 to the east edge

.. list-table::
   :header-rows: 1

   * - instance
     - lanes
     - origin x
     - supply
   * - ``u_tile0``
     - 0 to 7
     - 5.616
     - ``VDD``
   * - ``u_tile1``
     - 8 to 15
     - 88.128
     - ``VDD``
   * - ``u_tile2``
     - 16 to 23
     - 170.640
     - ``VDD``
   * - ``u_tile3``
     - 24 to 31
     - 253.152
     - ``VDD``
   * - ``u_tile4``
     - 32 to 39
     - 385.776
     - ``VDD_SW``
   * - ``u_tile5``
     - 40 to 47
     - 468.288
     - ``VDD_SW``
   * - ``u_tile6``
     - 48 to 55
     - 550.800
     - ``VDD_SW``
   * - ``u_tile7``
     - 56 to 63
     - 633.312
     - ``VDD_SW``

Every tile is placed in R0 at y 25.38. Place the block itself in R0 (N),
with its north edge towards the link layer and its south edge towards the
crossbar array. The abstract declares no symmetry. A mirrored block would
put lane 0 at the east end or the pins on the wrong edges.

Pins
~~~~

Every signal pin is on M5 at the die edge, 0.024 um wide. The link pins are
0.084 um deep and the center's pins 0.192 um deep.

.. list-table::
   :header-rows: 1
   :widths: 20 38 22 12 8

   * - interface
     - ports
     - edge
     - x span
     - pins
   * - link layer
     - ``req_valid``, ``req_first``, ``req_restart``, ``req_data``,
       ``req_ready``, ``gnt_valid``, ``gnt_restart``, ``gnt_data``
     - north, above each tile, lane 0 at the west end
     - 6.576 to 704.544
     - 2,432
   * - crossbar selects
     - ``xbar_valid``, ``xbar_half``, ``xbar_sel[223:0]``
     - south edge of the center
     - 327.360 to 382.896
     - 226
   * - AHB-Lite
     - ``HSEL``, ``HADDR[11:0]``, ``HTRANS[1:0]``, ``HWRITE``,
       ``HSIZE[2:0]``, ``HWDATA[31:0]``, ``HREADY``, ``HRDATA[31:0]``,
       ``HREADYOUT``, ``HRESP``
     - north edge of the center
     - 354.000 to 382.896
     - 86
   * - clock and reset
     - ``sclk`` (x 353.712), ``rst_n`` (x 353.424)
     - north edge of the center
     -
     - 2
   * - scan
     - ``scan_in[35:0]``, ``scan_out[35:0]``, ``scan_en``, ``scan_mode``,
       ``scan_clamp``
     - north edge of the center
     - 327.360 to 353.136
     - 75

Each link port lies directly above the tile pin of its lane, so the ports
keep the tile's order. That order is given in the Link pin order, and
the order of the selects in the Crossbar pin order. The pin lists generated
from the final layout are ``build/handoff/mcs_top/mcs_top_link_pins.txt``
and ``build/handoff/mcs_top/mcs_top_xbar_pins.txt``.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

The tiles route signals on M2 to M6 and the top on M2 to M7. M8 and M9
carry power only.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - layer
     - use in the block
   * - M1, M2
     - supply rails in the rows, and signals on M2
   * - M3, M4
     - signals
   * - M5
     - signals, the tiles' supply straps, and every signal pin
   * - M6
     - signals of the tiles and the top, the tiles' supply straps and
       supply pins
   * - M7
     - signals of the top (vertical), and supply straps 0.544 um wide at
       10.8 um pitch
   * - M8
     - supply straps only, 1.6 um wide at 10.8 um pitch
   * - M9
     - supply straps only, 1.6 um wide at 12 um pitch per net, under the
       bumps

The top's abstract (``mcs_top.lef``) closes every layer from M1 to M9 over
the whole outline. It is open only in front of each M5 pin, from the die
edge to the pin. You can route no chip signal over the block on any layer,
and your wires reach the pins on M5 from beyond the north and south edges.
The block defines no halo of its own. Its rows stop 0.432 um inside the west
and east edges and 0.27 um inside the north and south edges.

Bumps and supply
----------------

The block carries its own bump plan, written from the floorplan by
``flow/top/write_bumps.tcl``. There are 28 bumps at 50 um pitch in two rows
of 14, 50 um apart about the strip's center line (y 43.065). The south row
(S0 to S13) lies at y 18.065 over the spine band, and the north row (N0 to
N13) at y 68.065 over the tiles.

.. list-table::
   :header-rows: 1

   * - k
     - x
     - south row S\ *k*
     - north row N\ *k*
   * - 0
     - 30.752
     - ``VDD``
     - ``VSS``
   * - 1
     - 80.752
     - ``VSS``
     - ``VDD``
   * - 2
     - 130.752
     - ``VDD``
     - ``VSS``
   * - 3
     - 180.752
     - ``VSS``
     - ``VDD``
   * - 4
     - 230.752
     - ``VDD``
     - ``VSS``
   * - 5
     - 280.752
     - ``VSS``
     - ``VDD``
   * - 6
     - 330.752
     - ``VDD``
     - ``VSS``
   * - 7
     - 380.752
     - ``VSS``
     - ``VDD``
   * - 8
     - 430.752
     - ``VDD``
     - ``VDD_SW`` (``u_tile4``)
   * - 9
     - 480.752
     - ``VSS``
     - ``VDD_SW`` (``u_tile5``)
   * - 10
     - 530.752
     - ``VDD``
     - ``VSS``
   * - 11
     - 580.752
     - ``VSS``
     - ``VDD_SW`` (``u_tile6``)
   * - 12
     - 630.752
     - ``VDD``
     - ``VSS``
   * - 13
     - 680.752
     - ``VSS``
     - ``VDD_SW`` (``u_tile7``)

This gives 11 ``VDD``, 4 ``VDD_SW`` and 13 ``VSS`` bumps. Over tiles 4 to 7
the north-row bump nearest each tile's center is ``VDD_SW``, so every
switched tile has a bump of its own, and the other north-row bumps there are
``VSS``. ``VDD_SW`` has its own mesh on M7 to M9 over tiles 4 to 7.

.. list-table::
   :header-rows: 1

   * - tile
     - center x
     - ``VDD_SW`` bump
     - drop of tile and top at 1.25 times the workload's power at 900 MHz
       (estimate, release 2.1)
   * - ``u_tile4``
     - 421.88
     - N8 at 430.752
     - 0.58%
   * - ``u_tile5``
     - 504.39
     - N9 at 480.752
     - 0.68%
   * - ``u_tile6``
     - 586.90
     - N11 at 580.752
     - 0.57%
   * - ``u_tile7``
     - 669.41
     - N13 at 680.752
     - 0.61%

The IR analysis assumes a landing pad 16 um square centered on each bump,
which contacts every M9 strap of the bump's own net that lies wholly under
it, along the whole overlap (the Muskingum-MCS specification, section Power
and IR drop). The layout holds the M9 straps but no pads, so your bump
structure must make this contact. A single contact at the pad's center read
about 6 mV more on each ``VDD_SW`` bump (run r10). The straps and contact
points of each bump are listed in ``build/mcs_top/floorplan/mcs_top_bumps.csv``,
and ``build/mcs_top/floorplan/mcs_top_bumps.toml`` gives them as the current
sources of the IR analysis. The top's sign-off configuration reads that file
as its ``[power]`` section.

The static IR drop is limited to 3% at 1.25 times the power of the peak
workload, which is 2.4% at the workload's own power. It is shared as 0.5%
inside the tile and 1.9% from the bumps to the tile pins and the top's
cells, so any drop in the package or on the board is not part of it.

.. list-table::
   :header-rows: 1

   * - rail
     - top's drop at the workload's power at 900 MHz (limit 1.9%)
     - tile and top at 1.25 times that power (limit 3%, estimate)
   * - ``VDD``
     - 0.60%
     - 0.97%
   * - ``VDD_SW``
     - 0.36% (``u_tile5``)
     - 0.68% (``u_tile5``)
   * - ``VSS``
     - 0.71%
     - 1.12%

The package and the board must provide:

* the 28 bumps at the positions above, with the contact described above
* ``VDD`` and ``VDD_SW`` at 0.70 V, the supply of the UPF's ``ON`` state and
  of the IR analysis, and ``VSS`` at 0 V
* ``VDD_SW`` on a package net of its own, switched off the chip by the board
  regulator, with ``VSS`` shared
* about 11.9 mW on ``VDD`` and 7.1 mW on ``VDD_SW`` at the workload at
  900 MHz (estimate), which is about 17 mA and 10 mA at 0.70 V, and
  2.5 mA for each switched tile

Power sequences
---------------

At chip power-on, bring up ``VDD`` with ``VDD_SW`` off, start ``sclk``, and
hold ``rst_n`` low for at least 16 cycles. Keep ``VDD_SW`` off until then,
because only the block reset sets the clamps. The registers behind the
synchronizer have a synchronous reset, so ``sclk`` must run during it.
After the reset ``PWR_CTRL`` reads 3, so tiles 4 to 7 are clamped and in
reset. A 32-port system needs nothing more and leaves ``VDD_SW`` off.

``PWR_CTRL.CLAMP`` (bit 0) and ``PWR_CTRL.SW_RESET`` (bit 1) are applied at
the next slot boundary, and ``PWR_STATUS`` shows the values in use in the
current slot. A slot is 8 cycles (10 ns at 800 MHz, 8.89 ns at 900 MHz).

.. list-table:: Power-up of tiles 4 to 7
   :header-rows: 1
   :widths: 8 62 30

   * - step
     - action
     - ``PWR_CTRL``
   * - 1
     - Leave ``CLAMP`` and ``SW_RESET`` set, as the block reset left them.
     - 3
   * - 2
     - Turn on ``VDD_SW`` at the board and wait until it is stable.
     - 3
   * - 3
     - Clear ``SW_RESET``. The tiles stay in reset while the clamp applies.
     - 1
   * - 4
     - Wait at least 2 slots (16 cycles, 20 ns at 800 MHz), the minimum
       length of the switched reset.
     - 1
   * - 5
     - Clear ``CLAMP``. The tiles leave reset at the same slot boundary, and
       ``gnt_restart[63:32]`` is high through the first slot.
     - 0

.. list-table:: Power-down of tiles 4 to 7
   :header-rows: 1
   :widths: 8 62 30

   * - step
     - action
     - ``PWR_CTRL``
   * - 1
     - Set ``CLAMP`` and ``SW_RESET``, in one write or ``CLAMP`` first.
     - 3
   * - 2
     - Wait at least 2 slots.
     - 3
   * - 3
     - Turn off ``VDD_SW`` at the board.
     - 3

While a switched tile is clamped, its link outputs read 0 and its
``req_valid`` is ignored, while ``req_restart`` still drops the lane's cells
(the Muskingum-MCS interface, section Restart in each direction). The sequences and the reset behaviour
are specified in the Muskingum-MCS interface, section Resets, and in the
Muskingum-MCS specification, section Clamps and the switched domain.

Taking an output out of service
-------------------------------

From release 1.2 an output of the crossbar, or the egress line card behind it,
can be taken out of service while the fabric runs. Set its bit in
``OUT_DROP_LO`` (0x018, outputs 0 to 31) or ``OUT_DROP_HI`` (0x01C, outputs 32
to 63) with a word store. The scheduler keeps scheduling the output exactly as
before, so every multicast cell that lists it is granted it, clears it from
its residue and retires, and no input stalls behind it. The line card of each
input sees the grant in its return as usual. Only the crossbar select of that
output goes out as all zeros in both beats, so the crossbar connects no input
to it and no copy reaches it. The cells that the output would have carried
are lost to it, as they are to any failed port.

A write in any phase of slot s takes effect with the selects of slot s+1,
which the crossbar sees in phases 0 and 1 of slot s+2, at the same boundary as
``CTRL`` and ``PWR_CTRL``. To bring the output back, clear its bit; its select
carries the granted input again from the next slot's selects on. Writing both
registers in one slot changes all 64 outputs at one boundary. The mask is
independent of ``CLAMP`` and ``SW_RESET``: with tiles 4 to 7 off, a dropped
output is still granted to inputs 0 to 31 and counted in ``GRANT_COUNT``. Only
``rst_n`` clears the mask, so a 32-port system that never writes the registers
behaves as release 1.1.

With both registers 0, every port behaves cycle for cycle as in release 1.1.
No port, pin or pin place changes, and the tile is the same. ``HWDATA[31:2]``,
which release 1.1 did not read, now load an input buffer each and have setup
and hold checks against ``sclk`` with the 560 ps AHB-Lite budget, as
``HWDATA[1:0]`` had; the hand-off Liberty of the top carries these arcs.

Power intent
------------

The block's UPF (``mcs_top.upf``) describes both domains. Load it at the
scope of the block instance and connect your supply nets to its supply
ports.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - in the block's UPF
   * - supply ports
     - ``VDD``, ``VDD_SW``, ``VSS``, each to a supply net of the same name
   * - ``PD_AON``
     - the top and tiles 0 to 3 (``-include_scope``), on ``VDD`` and
       ``VSS``
   * - ``PD_SW``
     - ``u_tile4`` to ``u_tile7``, on ``VDD_SW`` and ``VSS``
   * - port states
     - ``VDD`` ``ON`` 0.70 V, ``VDD_SW`` ``ON`` 0.70 V or ``OFF``, ``VSS``
       0 V
   * - power states
     - ``all_on`` and ``sw_off``, both with ``VDD`` on
   * - switch
     - none in the block, since ``VDD_SW`` is switched by the board
       regulator
   * - isolation
     - every output of ``PD_SW``, clamped to 0 in the parent, enabled by
       ``u_clamp_enable4/clamp`` to ``u_clamp_enable7/clamp`` (active high)

Your power intent must treat ``VDD_SW`` as an off-chip supply with the two
states above, and must add no switch for it. The power state table has no
state in which ``VDD_SW`` is on while ``VDD`` is off, so ``VDD`` comes up
first and goes down last. The isolation stands in the RTL as ``mcs_clamp``
gates, so no isolation cell is added in implementation, and you must not add
one. Every block output is driven by always-on cells, so the block needs no
isolation at its boundary.

The link inputs of lanes 32 to 63 enter always-on port buffers of the top,
and the UPF puts no isolation on the block's inputs. While the link layer of
those lanes is powered down, your power intent must keep their
``req_valid``, ``req_first``, ``req_restart`` and ``req_data`` at a defined
level.

Clock and resets
----------------

``sclk`` enters at the center's north edge. The top's tree runs a balanced
trunk along the spine band to every tile's clock pin and to the center's
registers, with each tile's own insertion delay taken from its timing view.
The port budgets count from the mean clock arrival at the block's registers,
so give your clock tree the block's insertion delay at the ``sclk`` pin
(the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the top's
view) to clock the block's registers together with yours.

.. list-table:: Insertion delay and skew, rising edge, in ps
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - SS
     - TT
     - FF
     - source
   * - top view, ``sclk`` to the registers, early to late, at 20 ps of
       slew at the pin
     - 326.0 to 368.0
     - 246.7 to 280.0
     - 201.5 to 229.9
     - ``mcs_top_*.lib``
   * - mean arrival at the top's registers
     - 353.9
     - 268.4
     - 219.9
     - sign-off
   * - arrival at the top's 1,202 registers
     - 349.1 to 361.4
     -
     - 214.1 to 221.0
     - clock skew report
   * - tile view, own tree, early to late, at 20 ps of slew
     - 121.0 to 147.4
     - 89.9 to 110.1
     - 71.7 to 88.8
     - ``mcs_tile_*.lib``
   * - worst tile-to-center skew (budget 30)
     - 11.5 (``u_tile0``)
     -
     - 6.6 (``u_tile0``)
     - clock skew report
   * - worst port register from the mean (budget 30)
     - 6.8
     -
     - 4.3
     - clock skew report
   * - minimum period in the view, top and tile
     - 1222.6, 1172.9
     - 867.1, 794.6
     - 683.6, 589.8
     - Liberty views

The early and late figures of the views include the 5% derate of the
constraints. At the slew that the top's tree gives the tile pins (about
20 ps at SS and 12 ps at FF), the tile's own tree adds about 134.3 ps at SS
and 79.1 ps at FF, midway between early and late. The clock skew reports
are ``build/mcs_top/final/clock_skew_SS.rpt`` and ``clock_skew_FF.rpt``,
written by ``flow/top/clock_skew.tcl``. The block was closed with a setup
uncertainty of 35 ps and a hold uncertainty of 10 ps on ``sclk``, and with
``sclk`` driven by a ``BUFx2_ASAP7_75t_R``. The
``sclk`` pin of the top presents 2.33 fF at SS, 2.51 fF at TT and 2.79 fF
at FF.

.. list-table:: Resets
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum length
     - behaviour
   * - ``rst_n``
     - 16 cycles of ``sclk``, then high for at least 11 cycles before the
       next assertion
     - Resets the whole block. Asserted asynchronously, released through a
       two-stage synchronizer. ``req_ready`` is low from the first rising
       edge after ``rst_n`` falls, ``gnt_restart[31:0]`` high from the
       second. The first slot starts 3 cycles after ``rst_n`` rises, and
       the first ``xbar_valid`` follows 8 cycles later. ``rst_n`` must stay
       high until that first slot has ended and ``gnt_restart[31:0]`` has
       fallen. In ``scan_mode`` the synchronizer is bypassed.
   * - ``PWR_CTRL.SW_RESET``
     - 2 slots (16 cycles)
     - Resets tiles 4 to 7 only, from the slot boundary after it is set to
       the first slot boundary after it is cleared at which ``CLAMP`` is
       clear as well. ``req_ready[63:32]`` is low from phase 0 of the first
       slot in reset.

Constraints
-----------

Each mode has its own SDC in ``constraints/``. The copies in
``build/handoff/mcs_top/`` are the same modes with every port delay resolved
on the final layout. The mode files in ``constraints/`` find the reference
register through a procedure of the sign-off installation, so take the
hand-off copies for timing outside this project.

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 50

   * - mode
     - file
     - period
     - held by case analysis
   * - ``func``
     - ``mcs_top_func.sdc``
     - 1.25 ns
     - ``scan_en`` 0, ``scan_mode`` 0
   * - ``func_sw_off``
     - ``mcs_top_func_sw_off.sdc``
     - 1.25 ns
     - as ``func``, and the clamp enable registers of tiles 4 to 7 at 1
       (the ``QN`` pin of ``u_clamp_enable4`` to ``u_clamp_enable7`` at 0)
   * - ``func`` at 900 MHz
     - ``mcs_top_func_900.sdc``
     - 1.111 ns
     - as ``func``
   * - ``func_sw_off`` at 900 MHz
     - ``mcs_top_func_sw_off_900.sdc``
     - 1.111 ns
     - as ``func_sw_off``
   * - ``shift``
     - ``mcs_top_shift.sdc``
     - 10 ns
     - ``scan_en`` 1, ``scan_mode`` 1, ``scan_clamp`` 0

In every mode the setup uncertainty is 35 ps and the hold uncertainty
10 ps, cells and nets are derated by 5% early and late, and every input is
driven by a ``BUFx2_ASAP7_75t_R``. In the functional modes ``rst_n`` is
bounded to one period (1.25 or 1.111 ns) from the port with no hold check, because
it is asserted asynchronously. No scan capture mode is constrained.

.. list-table:: Port budgets (outside delay)
   :header-rows: 1

   * - ports
     - ``func``, ``func_sw_off``
     - ``shift``
     - load
   * - link layer, in and out
     - 560 ps
     - 5 ns
     - 4 fF
   * - crossbar selects, out
     - 690 ps
     - 5 ns
     - 8 fF
   * - AHB-Lite, in and out
     - 560 ps
     - 5 ns
     - 4 fF
   * - ``rst_n``, scan and test inputs, ``scan_out``
     - 560 ps
     - 5 ns
     - 4 fF

Every budget counts from the mean clock arrival at the block's registers.
In the hand-off copies this is the clock pin of one register near the mean,
given as ``-reference_pin`` (``u_pair3.choice_store_q[44]$_DFFE_PP_/CLK`` in
every mode of the top). An input may arrive at the port at most the budget
after that arrival, and an output leaves you the budget before the next
edge there. In ``shift`` each budget is 50% of the 10 ns period. Every
minimum delay is 0, so the block's hold repair assumes that data outside
changes no earlier than the clock edge at its registers. If your launching
registers are clocked before that edge, the difference needs hold margin on
your side.

.. list-table:: Static inputs
   :header-rows: 1

   * - input
     - ``func``
     - ``func_sw_off``
     - ``shift``
   * - ``scan_en``
     - 0
     - 0
     - 1
   * - ``scan_mode``
     - 0
     - 0
     - 1
   * - ``scan_clamp``
     - not read
     - not read
     - 0 to test every tile, 1 with ``VDD_SW`` off, static through a test
   * - ``rst_n``
     -
     -
     - held high

The timing views are written with ``scan_en``, ``scan_mode`` and
``scan_clamp`` left free, so one view serves every mode. The setup times of
these three inputs in the top's view (up to 1.54 ns at SS) exceed the
functional period, and ``scan_mode`` and
``scan_clamp`` reach the link outputs of lanes 32 to 63 and
``scan_out[31:16]`` through combinational arcs of the clamps. Hold all
three by case analysis in your own modes, as the block's files do.

The table below is read from the top's hand-off views of release 2.3 at SS
and FF (``make port-timing-doc``, which writes ``doc/port_timing_table.rst``)
at 20 ps of clock and data slew and the loads above. Clock-to-output and the
input setup and hold figures start at the edge at the ``sclk`` pin and so
include the block's insertion delay, which the first row gives. The room
columns give each group's worst margin against the outside delays of the
specification at both speed grades.

.. include:: port_timing_table.rst

Scan
----

Full scan uses the kit's SDFH flip-flops, which have only an inverted
output, so every flip-flop inverts the data it passes. A chain with an odd
number of flip-flops inverts from ``scan_in`` to ``scan_out``, and one with
an even number does not. No chain crosses a domain. The two flip-flops of
the reset synchronizer are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 22 24 18 12 24

   * - ports
     - chain
     - domain
     - length
     - polarity
   * - ``scan_in[4t+k]``, ``scan_out[4t+k]``, t = 0 to 3
     - chain k of tile t
     - ``PD_AON`` (``VDD``)
     - 559
     - inverting
   * - ``scan_in[4t+k]``, ``scan_out[4t+k]``, t = 4 to 7
     - chain k of tile t
     - ``PD_SW`` (``VDD_SW``)
     - 559
     - inverting
   * - ``scan_in[32+k]``, ``scan_out[32+k]``, k = 0 or 2
     - chain k of the top
     - ``PD_AON`` (``VDD``)
     - 332
     - non-inverting
   * - ``scan_in[32+k]``, ``scan_out[32+k]``, k = 1 or 3
     - chain k of the top
     - ``PD_AON`` (``VDD``)
     - 333
     - inverting

The lengths are counted from the final netlists (2,236 SDFH flip-flops on
the chains of each tile, 1,330 in the top; the free spare flip-flops are on
none) and match the stitch reports and the scan
shift simulation (``make scan-sim``, logs in ``build/netlist_sim/logs``).
A full load takes 559 shift cycles. Shift with ``scan_mode`` and
``scan_en`` at 1 and ``sclk`` at 100 MHz. With ``scan_clamp`` at 1 the
clamps hold ``scan_out[31:16]`` at 0, so only the 20 chains of tiles 0 to 3
and the top shift, and ``VDD_SW`` can be off.

Corners and delivered views
---------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - voltage
     - temperature
     - use
   * - SS
     - 0.63 V
     - 100 C
     - setup at 800 and 900 MHz
   * - TT
     - 0.70 V
     - 25 C
     - typical, power and IR drop
   * - FF
     - 0.77 V
     - 0 C
     - hold

The voltages and temperatures are those of the Liberty headers, equal for
the tile and the top. Both levels are timed in every mode at all three
corners with extracted parasitics. Release 2.1 signs off one layout of each
level at two speed grades, 800 MHz and 900 MHz, with release 2.0's RTL and a
pool of spare cells for metal-only changes. The views below serve both grades, apart from the functional SDCs,
of which each grade has its own (``_900`` for 900 MHz). The block's abstract
equals release 1.2's in size and every pin (``make check-abstract-pins``).

``make handoff-all`` writes the views and the IR results into
``build/handoff`` from the final layouts and the sign-off runs, without
rebuilding them. ``MANIFEST.tsv`` lists every file with its level, corner or
mode, grade, kind, size, SHA-256 digest and the command that wrote it, and records
the commit and the digests of the layouts that it was written from.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``mcs_top/mcs_top.gds``
     - layout of the block, the tiles included
   * - ``mcs_top/mcs_top.lef``
     - abstract, closed on M1 to M9 apart from the pin openings
   * - ``mcs_top/mcs_top.v``, ``mcs_top/mcs_top_pg.v``
     - netlist, without and with supply connections, instantiating
       ``mcs_tile``
   * - ``mcs_top/mcs_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views of the block, the tiles included
   * - ``mcs_top/mcs_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the top
   * - ``mcs_top/mcs_top_func.sdc``, ``_func_sw_off.sdc``, ``_shift.sdc``
     - constraints of each mode at 800 MHz, and of the shift mode at both
       grades
   * - ``mcs_top/mcs_top_func_900.sdc``, ``_func_sw_off_900.sdc``
     - constraints of the functional modes at 900 MHz
   * - ``mcs_top/mcs_top.upf``
     - power intent
   * - ``mcs_top/mcs_top_link_pins.txt``, ``mcs_top_xbar_pins.txt``
     - pin lists of the link and crossbar edges
   * - ``mcs_top/mcs_top.def``
     - the final layout in DEF, the base that a metal-only change is frozen
       against
   * - ``mcs_top/mcs_top_spares.tsv``
     - every spare cell of the block, the tiles' at block coordinates
   * - ``mcs_tile/``
     - the same files for the tile (modes ``func`` and ``shift``), for flat
       timing and simulation of the top's netlist
   * - ``pin_order_link.rst``, ``pin_order_xbar.rst``
     - the Link pin order and the Crossbar pin order
   * - ``ir/mcs_top_ir.rpt``, ``ir/mcs_tile_ir.rpt``, ``ir/ir_sum.rpt``
     - static IR drop of each rail of each level at the typical corner, at
       the workload's power and at 1.25 times it, and the sum of both
       levels per rail and per switched tile
   * - ``ir/*.png``
     - maps of the drop of each rail of each level

The top's views are enough to time the block in the chip. The tile's files
are needed only where you read the top's netlist with its tiles. The three
parasitics files of a level are one extraction with the kit's only set of
rules, so they are equal. The top's Liberty views carry no supply pins, and
in ``mcs_top_pg.v`` the supplies are internal nets of ``mcs_top``, not
ports, so take the supplies from the UPF and the abstract.

The IR results are read from the 900 MHz sign-off runs, whose node voltages
and currents stand in ``build/signoff/mcs_top_900/ir`` and
``build/signoff/mcs_tile_900/ir``.

Metal-only changes
------------------

From release 2.1 both levels carry spare cells for a change in the metal
layers alone. Release 2.0 has none. The pool is in islands: in each tile one
under each lane's link pins, four across the middle and four across the
south of the core; at the top four in the center (two by the AHB-Lite pins,
two by the crossbar pins), one under each pair node, one in the band under
tiles 0, 2, 5 and 7, one beside each switched tile's clamp enable register,
and one in the north strip over each tile. The Spare cells section of the
specification gives the kits, the counts and the fixes that the pool was
sized for. With each island you can build a few gates of logic, and with a
full island a small state machine (two flip-flops and a clock gate), in RVT
or LVT.

The hand-off lists every spare in ``mcs_tile/mcs_tile_spares.tsv`` (tile
coordinates) and ``mcs_top/mcs_top_spares.tsv`` (the top's own and the
eight tiles', at block coordinates), with its cell, function, drive,
threshold voltage, place, island, supply, state, tie cell and clock net.

* Each spare has its own TIELOx1 beside it, which ties every input but the
  clock. To use a spare, cut the tie net's wire to the pins that you need
  and route your nets to them; the tie cell stays. An inverter left on its
  tie cell gives a constant 1.
* Outputs are open. A spare that drives a net is listed as used.
* Spare flip-flops (SDFHx1) and clock gates (ICGx2) already have CLK on the
  clock tree, balanced with the registers around them. A flip-flop has no
  reset pin, so put the reset term ahead of D. A used clock gate takes the
  reset in its enable and ``scan_en`` on SE.
* Spare flip-flops are on no scan chain. Stitch a used one into a chain of
  its own level and domain, and update the chain lengths of the scan table.
* A spare in tiles 4 to 7 is on ``VDD_SW``. A change that must work with
  those tiles off, a clamp for example, takes the top's spares.
* Place, size and fill nothing. Route the changed nets on the level's own
  layers (M2 to M6 in the tile, M2 to M7 at the top), and freeze the base
  layers against ``mcs_tile/mcs_tile.def`` and ``mcs_top/mcs_top.def`` of
  the hand-off of the release that you change, whose digests are in
  ``MANIFEST.tsv``.

Release 2.3
-----------

Release 2.3 is a new layout of the top from RTL that carries the ERROR
response of release 2.2 and three repairs of the link at reset and under the
clamp. The tile's RTL and constraints are release 2.1's, and so are its
layout, its views, the block's outline, pins, pin order and bump plan. For
the line cards three things change:

* ``req_ready`` is low from the first cycle of a tile's reset: from the
  first rising edge after ``rst_n`` falls, and from phase 0 of the first
  slot of ``SW_RESET``. Release 2.2 took a beat in that cycle and lost it.
* Tiles 4 to 7 stay in reset while the clamp applies. After ``rst_n`` and
  the power-up sequence they leave reset at the boundary at which ``CLAMP``
  is cleared, and ``gnt_restart[63:32]`` is high through that first
  unclamped slot, so a link layer that stayed on ``VDD_SW`` sends its cells
  again. ``PWR_STATUS.SW_RESET_APPLIED`` can read 0 while the tiles are
  still in reset.
* ``req_restart[63:32]`` reaches its lane while the tile is clamped, and
  drops the lane's cells as any restart does.

The top's spare pool is laid out anew with the top: 368 spares in 24
islands, every one free, 2,320 in the block. The used spares of release
2.2 have no place in it, since the response is part of the netlist. The
top's chains hold 332 and 333 flip-flops (section Scan).

ECO 2 in release 2.2
--------------------

Release 2.2 is release 2.1's top with ECO 2 made in the metal layers alone.
A transfer to an address outside the register map (any of ``HADDR[11:5]``
high) now gets the AHB-Lite two-cycle ERROR response, where release 2.1
answered OKAY with read data 0. Firmware that reads or writes an unlisted
address therefore sees a bus error, which most AHB-Lite masters turn into an
exception, and a driver that probed the register map by reading past word 7
must stop at word 7. Listed registers, their addresses, reset values and
timing are as in release 2.1, and so are the tile, its views and every pin.
The interface document gives the register view and the specification's ECO
2 section every case of the response.

The change took 18 spares of the top's island ``center_n1``: two SDFHx1 for
the two cycles of the response, ten gates for the address decode and the
qualifiers, three for hold delay, a BUFx4 for the run to the ``HREADYOUT``
buffer, an AOI21 and a NAND2. The two flip-flops were stitched into the top
chain of ``scan_out[33]``, which now holds 334 flip-flops. The spare lists of
the 2.2 hand-off mark these 18 as used. The pool left for the next change:

.. list-table::
   :header-rows: 1

   * - part
     - free spares
     - notes
   * - island ``center_n1``
     - 7 of 25
     - RVT OR2x2, XOR2x1, XNOR2x1, OAI21x1, AOI22x1, OAI22x1 and the LVT
       ICGx2, enough for a gate or two by the AHB-Lite pins but no register
   * - island ``center_n0``
     - 25 of 25
     - a full kit by the AHB-Lite pins, for a second fix of this size
   * - the top's other 22 islands
     - 318 of 318
     - unchanged from release 2.1
   * - each tile
     - 244 of 244
     - unchanged from release 2.1
   * - the block
     - 2,302 of 2,320
     -

Release 2.3 carries the response in its netlist and has a new top, so a
later change starts from the 2.3 hand-off, whose DEF then becomes the base
that the change is frozen against.

Figures that rest on an estimate
--------------------------------

* Power at the workload, 18.94 mW in all at 900 MHz, and the rail currents derived
  from it, rest on the activity of the sustained workload run
  (``+test=workload``) at the typical corner.
* The IR drop at 1.25 times the workload's power rests on drop scaling
  linearly with current, on adding the tile's worst drop to the top's drop
  at the tile, and on the 16 um pad contact described above.
* The parasitics rest on one extraction for all three corners, so wire
  resistance and capacitance do not vary with the corner.
* The port loads (4 fF and 8 fF) and the ``BUFx2_ASAP7_75t_R`` input
  drivers are assumed values, not taken from your neighbors' pins.
* The tile's own port budgets (660 ps on the link inputs, 600 ps on the
  link outputs, 900 ps on the ``up_`` pins at 800 MHz) rest on the top's port
  buffer and hold buffers ahead of a tile pin and about 0.96 ns of top path
  after the tile
  (the Muskingum-MCS specification, section Timing budgets). They matter
  only if you time the tile on its own views.
