r26: trial of a metal-only change on the 2.1 top
=================================================

The plan's first worked fix, an ERROR response to a transfer to an unlisted
address, was made as a metal-only change on a copy of the routed top of run
r25 (attempt 4, the layout of release 2.1), to show that the base can serve
one. ``make metal-only-trial`` applies ``tests/cases/metal_only/
error_response.patch`` to a copy of the RTL (two registers in
``mcs_ahb_regs``, ``HREADYOUT`` and ``HRESP`` from them), resynthesizes the
top, runs ``flow/eco/metal_only.tcl`` with the change list
``error_response_changes.tcl`` on the copy, and signs the result off with
``signoff/mcs_top_metal_trial.toml``, which includes the 900 MHz limits and
freezes the base layers, ports, pins, pin order and outline against the base
DEF. The trial is not part of a release: the locked testbench expects an OKAY
response on every transfer, so the bench was not run.

The change uses 18 spares of island ``center_n1`` and leaves ``center_n0``
free: a NOR2x2, two NOR2x1, an INVx4, a NAND2x2 and a NAND2x1 and an OR2x2
for the OR of ``HADDR[11:5]``, two AND2x2 and an AO21x2 (B tied) for the
qualifiers, a BUFx2 and two INVx2 ahead of the first register for hold, the
two SDFHx1, an AOI21x1 (A1 and A2 joined, B on the reset) for the second
register's D, a NAND2x1 for ``HRESP`` and a BUFx4 at the head of the 42 um
run to the ``HREADYOUT`` port buffer. It takes the existing AND of
``HREADY`` and the reset (``_07302_``) for one qualifier. The stage took
25 s, and a second run gave the same DEF.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed   1332 of 1332 registers' next states proved equal to the synthesised netlist
   PASS  frozen       5 of 5 items passed   base_layers: 0 changes
   PASS  rtl          7 of 7 items passed   1329 of 1332 registers' next states proved equal to the RTL
   PASS  routing      6 of 6 items passed   router_violations 0
   PASS  slack        60 of 60 items passed  setup +35.8 ps, hold +10.5 ps (the base's own worst paths)
   frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 53

The equivalence checks paired the two used spare flip-flops with the new RTL
registers by function, with no net or instance named after them. A control
run with the plan's plain inverter ahead of the second register (no reset
term) failed, as it must: ``1 of 1476 outputs differ from the synthesised
netlist: HRESP``, ``u_ahb_regs.err_second_q`` and
``spare_center_n1_22_SDFHx1`` with no partner. The three registers of the
rtl check left to random runs are the existing ``u_control.slot_grant_q``
bits (run r15).

Timing of the new paths on sign-off's parasitics at 900 MHz:

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS
     - hold at FF
   * - inputs to the first register
     - +247 ps
     - +19.2 ps
   * - the second register's D
     - +847 ps
     - +32.8 ps
   * - ``HREADYOUT``
     - +330 ps
     - +77 ps
   * - ``HRESP``
     - +348 ps
     - +53 ps

Two figures of the plan were wrong. The first layout of the change had every
input path into the first register at -1.2 to +3 ps of hold at FF, and the
hold check failed on ``HADDR[11]``: the base's hold buffers sit on the old
paths into the address register, whose +48 ps the plan had taken. A spare
BUFx2 and an inverter pair ahead of D gave +19 ps. The setup room on the
``HADDR`` paths is far more than the plan's 55 ps. The second register needs
its reset gated into D, which the plan's inverter lacked. The plan's table
now follows the trial.

Not run: bench, DRC, LVS, antenna, IR, power, crossings, electrical and the
release bars. The two flip-flops stay off the scan chains (SE and SI on
their tie cells), so the new registers are not scan tested; the plan's
stitching step was not done. The change list names nets of this base by
their synthesized names, so it fits this layout only, and the stage does not
yet compare the base with a released hand-off DEF by digest.
