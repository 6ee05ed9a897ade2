r11: no buffer ahead of the clamps, and the ECO stage
=====================================================

The top from placement on, commit 09f96f3, with the tile of r07; then the
whole sign-off with ``--record``.

Changes. Setup repair at placement had rebuffered 54 nets out of tiles 4 to
7 despite their hold (r08), and the repair's own ``remove_buffers`` refuses
them (``RSZ-0097 ... is constrained``). Each repair of the top now ends by
moving such a buffer's loads back to the tile's net and deleting the buffer
in the database; the placement took out 54 buffers, the clock tree and
routing stages none. A new ECO stage between routing and the final stage
extracts the routed top, repairs what misses 10 ps of setup or hold, locks
the unchanged cells while the changed ones are legalized, takes the wires off
only the changed nets and routes them again.

The ECO found what the route stage's global routes had not shown:

.. code-block:: text

   before the ECO, extracted: worst setup 28.0 ps (target 10.0), worst hold -51.2 ps (target 10.0)
   0 | ... | -51.164 | -102.283 | u_reset_sync.stage_q\[0\]$_DFF_PN0_/RESETN     (shift mode)
   ECO: 858 cells added, resized or moved; 702 nets lose their wires
   after the ECO, extracted: worst setup 28.0 ps, worst hold 14.8 ps

The removal miss is ``rst_n`` into the reset synchronizer in scan shift,
where the synchronizer is bypassed. The hold repair with the test inputs free
added 392 buffers for 15 ends between 9 and 10 ps, the margin the flow keeps
for the gap between the tile's view and flat timing.

Sign-off:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 98 s
           fail slew/func/SS: 1 pins over; worst remap17018/A1 0.3211 ns (at most 0.32)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row mcs_top:record: remove the row
   SIGNOFF FAIL mcs_top (not signed off): 28 passed; failed: electrical, record

.. list-table::
   :header-rows: 1

   * -
     - r09
     - r11
   * - sign-off setup, hold
     - +2.2 ps, +8.6 ps
     - +36.8 ps, +14.3 ps
   * - flow's extracted setup, hold
     - -5.1 ps, +9.6 ps
     - +27.5 ps, +14.3 ps
   * - ``VDD_SW`` drop
     - 2.12%
     - passes (r10's feed points)
   * - bits with a buffer ahead of their clamp
     - 54
     - 0
   * - flat timing, worst setup and hold
     - +5.8 ps, +10.1 ps
     - +52.1 ps, +10.1 ps

The slew miss: ``remap17018/A1`` sits at the far end of a band net that a
BUFx16f drives. The route stage's global routes priced its slew at 250 ps,
the ECO's extraction at 318 ps and sign-off at 321 ps. ``record`` only asks
for the pending row to go. Run r12 follows.
