r15: the three slot grant count bits that the RTL check leaves to random runs
==========================================================================

Sign-off's ``rtl`` check of the top proves 6,559 of 6,562 compare points of
the final netlist against the RTL. The next states of
``u_control.slot_grant_q[1]`` to ``[3]`` stay undecided and rest on its 64
random runs of 20,000 cycles (run r13, and the release run of the same
layout):

.. code-block:: text

   registers  1199 of 1202 registers' next states proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 3 of 6562 compare points rest on 20000 random cycles
         (u_control.slot_grant_q[1], u_control.slot_grant_q[2], u_control.slot_grant_q[3])

The check's own log gives only its last step, a SAT sweep with a limit of
3,000 conflicts on what remains of the miter (about 440 AND gates).

Cause
-----

No register was merged, duplicated or re-encoded. The synthesis stage list
keeps every bit of ``slot_grant_q`` and of the center's ``beat_grant`` under
its own name and polarity, and the next state of ``slot_grant_q`` reads
exactly what the RTL names: ``beat_grant[15:0]``, ``slot_grant_q``,
``phase[7]`` and the reset. No reachable-state assumption is involved either,
since the cone is combinational between kept registers.

The RTL counts a beat's 16 grant bits as a chain of 16 five-bit additions
and adds that count to the 7-bit accumulator. Synthesis builds sums that feed
each other as one tree of adders with one carry network at its end, and no
setting picks another form. In the netlist the next state of
``slot_grant_q`` is one carry-save tree of 15 full adders over 17 terms, with
the accumulator's bits entering the tree beside the grants, so no node of the
netlist equals the RTL's beat count. With nothing in common the SAT sweep
cannot join the two sides within its limit on bits 1 to 3. Bits 4 to 6 are a
plain increment and are proved.

Trials
------

Each trial synthesized the top in a scratch checkout and ran ``signoff run
--only rtl`` on the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - trial
     - netlist
     - undecided points
   * - RTL unchanged
     - as released
     - 4 (3 on the routed netlist)
   * - beat count as a balanced tree of small additions
     - byte-identical to the unchanged one
     - 4
   * - count per half beat
     - byte-identical
     - 3
   * - synthesis with its provable setting
     - byte-identical
     - 4
   * - beat count written as full and half adders of gates
     - new, 8,897 cells (was 8,672)
     - 0

Any count written with ``+`` is fused into the same tree. Only a count built
of explicit full adders stays apart, and with it the check proves every
point. That trial was taken through the whole top layout and sign-off's
``slack`` and ``rtl`` checks:

.. list-table::
   :header-rows: 1

   * -
     - released RTL (run r12)
     - full-adder count
   * - ``rtl`` registers proved
     - 1,199 of 1,202
     - 1,202 of 1,202
   * - cells after synthesis
     - 8,672
     - 8,897
   * - sign-off setup, func SS
     - +37.0 ps
     - +20.7 ps (``u_center.won[9]`` to ``u_tile0/down_won[9]``)
   * - sign-off hold, FF
     - +14.0 ps
     - +14.7 ps

The change itself is off the loop, but the new netlist moved the whole
layout and cost 16 ps of the top's setup margin, against the margin of
+37.0 ps that this design holds. The RTL is therefore kept as frozen.

What covers the three bits
--------------------------

``make equiv-top`` (new) proves the synthesized top equal to the RTL with
the tiles compared at their pins. It takes about half a minute and ends
equivalent, with every register of the top, ``slot_grant_q`` included.
Sign-off's ``equiv`` check proves the final netlist equal to that
synthesized netlist on every point (1,202 of 1,202 registers, 1,476 of
1,476 outputs). Together they prove the final netlist equal to the RTL,
while sign-off's ``rtl`` check itself still rests on random runs for these
three bits, and says so. ``make fault-equiv-top`` runs the proof on a copy of
the netlist with one NAND2 made an AND2, and it ends not equivalent.

The tile has the same gap. Its ``rtl`` check leaves 60 of 6,988 points to
the random runs, bits 1 to 3 of each lane's residue count
(``g_lane[*].u_lane.u_decode.count``), which subtracts the popcount of a
beat's won bits, built by synthesis as one tree in the same way. The tile's
RTL is kept as frozen too.

``make equiv-final`` (added after this run) proves the final netlist of each
level, scan chains, clock tree and repair buffers included, equal to the RTL
directly, with ``scan_en`` held at 0 and ``scan_out`` taken off both sides.
Both end equivalent in seconds, and each ends not equivalent on a copy of its
netlist with one NAND2 made an AND2 (``make fault-equiv-final-tile``,
``make fault-equiv-final-top``). Sign-off's ``rtl`` note stays, because the
command's own proof still rests on random runs for these points.

Not checked: the full-adder trial ran no bench, gate simulation or mutants,
and the trial's layout was not kept.
