Muskingum-MCS design review
===========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and later by a second reading of the plan. Each
finding is kept here with its failing case, severity, the fix now in the
specification, and the test or run that covers it. A run named here is a
testbench run (``+test=NAME``) or a layout run recorded in the runs table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - About 750 signals cross the spine band at the center's edge at W = 6,
       97% of the adjusted M4 and M6 tracks of a 30 um band.
     - high
     - Pair merge nodes in the band, loop beats of valid, weight and a wrap
       bit, indices in phases 6 and 7, won bits per pair. About 360 signals a
       side. Each band segment stays under 65% of its adjusted tracks.
     - Top global-route congestion per band segment at placement (runs
       table), again at routing.
   * - DR-02
     - The hop, pair merge and center merge need 1.08 to 1.15 ns against
       about 1.12 ns at SS.
     - medium
     - No adder in the hop (the rank is the constant ``{wrapped, t}``), pair
       node and flat one-hot 4-way center stage, far hops on M6.
     - Placed setup report of the top at SS with the tile's timing view; the
       worst ``up_`` paths of tiles 0 and 7; flat timing at routing.
   * - DR-03
     - A tile outline from the synthesized area ends at 62 to 71%
       utilization after the scan swap and repair.
     - medium
     - Outline from synthesized area with scan flip-flops, times 1.15, over
       0.54.
     - Tile floorplan stage and the placement check of utilization; final
       figure at routing.
   * - DR-04
     - Alternating bumps leave a switched tile with no ``VDD_SW`` bump.
     - medium
     - Bumps over switched tiles assigned per tile, the north-row bump
       nearest each switched tile's center on ``VDD_SW``. IR run with point
       sources.
     - Generated bump list of the top floorplan; IR drop of ``VDD_SW`` per
       tile at sign-off (open until routing).
   * - DR-05
     - Northward link outputs of lanes 32 to 63 go unknown with ``VDD_SW``
       off.
     - high
     - The whole top is always on. Those outputs pass an always-on clamp and
       a port buffer.
     - ``+test=sw_off`` checks that they read 0 while clamped; the clamp
       check on the final netlists (open until routing).
   * - DR-06
     - A closed clock gate keeps an idle input's state through a
       synchronous reset.
     - high
     - The tile's reset is ORed into every clock gate's enable. The minimum
       reset length includes the gates.
     - ``+test=resets`` (minimum-length resets from a random start with every
       lane idle); gate-level runs from random starts at sign-off.
   * - DR-07
     - A reset of one side in mid-cell misframes the link.
     - medium
     - ``req_first`` marks beat 0, beats are dropped until a first beat, a
       first beat always restarts a cell. Grant returns are four valid beats
       after at least four idle cycles.
     - ``+test=resets`` (``rst_n`` at every beat position of a cell and of a
       return); ``+test=random`` (first beats in mid-cell).
   * - DR-08
     - Age in W + 1 bits saturates below a broadcast cell's count at W = 5,
       so the cell starves.
     - medium
     - Age is 8 bits, saturating at 255. Bound of 160 slots stated in the
       interface document.
     - ``+test=corner`` (broadcast cell under overload).
   * - DR-09
     - Scan capture with ``VDD_SW`` off takes unknowns from tiles 4 to 7.
     - medium
     - In ``scan_mode`` the clamp enables come from ``scan_clamp``.
     - Scan shift simulation with ``scan_clamp`` at 1 (open until the chains
       are stitched in the routed netlist).
   * - DR-10
     - With tiles 4 to 7 off, input 0 wins ties in 33 of 64 slots.
     - high
     - The offset advances modulo 32 while the clamp is applied. Both
       throughput runs print ``min_input_share_pct``.
     - ``+test=sw_off`` and ``+test=workload``.
   * - DR-11
     - A fresh unicast cell and a fresh broadcast cell both weigh 0.
     - medium
     - Weight bias of 2^(W-1).
     - ``+test=corner`` (young unicast against young broadcast); the
       reference model.
   * - DR-12
     - The clamp enable makes a second long hop in front of the merge, and
       an enable that changes in mid-beat splits a slot.
     - medium
     - One clamp enable register per switched tile, in the band, loaded at a
       slot boundary.
     - ``+test=power`` (``CLAMP`` set and cleared in every phase under
       traffic); setup of the clamp paths in ``func`` at placement.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A block reset with clamps and ``SW_RESET`` at 0 opens the clamps of
       tiles that have no supply, until software sets ``CLAMP``.
     - high
     - ``CLAMP``, ``SW_RESET`` and the four clamp enable registers reset to
       1. 64-port systems run the power-up sequence.
     - ``+test=regs`` (reset values); ``+test=sw_off`` starts from reset
       with no software write; the clamp check pulses ``rst_n`` with
       ``VDD_SW`` off (open until routing).
   * - R2-2
     - After a reset of one side of a link, grant returns are applied to
       the wrong cell, because returns carry no cell identity.
     - high
     - ``req_restart`` (line card to tile) drops the lane's cells at the next
       slot boundary. ``gnt_restart`` (tile to line card) makes the line card
       send its unfinished cells again.
     - ``+test=resets`` (each side reset alone in mid-traffic).
   * - R2-3
     - ``SW_RESET`` ORed straight into a tile's reset in mid-slot clears its
       winners before the indices are sent, so an always-on output gets a
       select that names an input with no grant.
     - high
     - ``SW_RESET`` is applied at the same slot boundary as ``CLAMP`` and
       reaches the tile in phase 1 of the first clamped slot.
     - ``+test=power`` (``CLAMP`` and ``SW_RESET`` written back-to-back in
       every phase, with a switched lane winning always-on outputs).

Findings of the design work
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - D-1
     - A clamp that forces ``req_ready`` low at the port leaves the tile's
       own ready high, so a clamped tile takes a beat that the line card
       did not see taken.
     - medium
     - ``req_valid`` and ``req_restart`` into a clamped tile are gated to 0
       on the always-on side.
     - ``+test=power`` (traffic on lanes 32 to 63 across clamp changes).
