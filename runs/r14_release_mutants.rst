r14: mutant survivors at a release
==================================

At a release the mutants check counts only the design's own testbench, and
not the clock gating testbench. The release runs of r13 then left five
survivors at the tile and two at the top. Each was examined for whether the
block's ports can show it under inputs that the specification allows, and
each was run side by side with the original design under the testbench's own
stimulus. From the release reports:

.. code-block:: text

   tile all:     93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   tile control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   top all:      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   top control:  95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   survivor 12 (all): rtl/mcs_lane.sv:44: '~rst_n' stuck at 0, in the logic of u_tile3.g_lane[2].u_lane.head_enable

.. list-table::
   :header-rows: 1

   * - level
     - number
     - place
     - change
     - at the release
     - after this review
   * - tile
     - 5, 104
     - ``rtl/mcs_lane.sv`` line 44, ``head_enable`` of lanes 1 and 4
     - ``~rst_n | key_valid`` stuck at 1
     - survived
     - no port shows it
   * - tile
     - 93
     - the same, lane 2
     - ``staged_valid`` stuck at 1
     - survived
     - no port shows it
   * - tile
     - 7
     - ``rtl/mcs_clock_gate.sv`` line 10, pin SE of lane 4's head gate
     - test enable stuck at 1
     - survived
     - no port shows it
   * - tile
     - 90
     - ``rtl/mcs_loop_port.sv`` line 47, load enable of ``winner_valid``
     - ``phase[1]`` stuck at 1
     - survived
     - no port shows it
   * - top
     - 98
     - the same in ``u_tile4``
     - ``phase[1]`` inverted
     - survived
     - no port shows it
   * - top
     - 12
     - ``rtl/mcs_lane.sv`` line 44, ``head_enable`` of ``u_tile3`` lane 2
       (lane 26)
     - ``~rst_n`` stuck at 0
     - survived
     - shown from an unreset start, and the testbench's reset check catches
       it there

Mutants 5, 104, 93 and 7 each hold one lane's head gate open in every cycle.
The gate is closed only while the reset is off and the lane has neither a
key (``key_valid``, set when the lane had residue in phase 0) nor a staged
cell. In that state the lane requested nothing in the slot, so its clear and
won bits are 0, ``gnt_valid`` and ``gnt_data`` are 0, a drop writes the zeros
that are already there, and the age of an empty cell is already 0. The one
cycle in which a closed gate holds a cell is phase 0 after a load, and no
clear, grant or retire acts in phase 0. Every register behind the gate then
computes its own present value, so the gate saves only clock power. In scan
shift every gate is open in both designs.

Mutants 90 and 98 change the load enable of ``winner_valid`` alone, and the
index, weight and wrap registers keep theirs. ``winner_valid`` is read only by
the loop register for beats 1 to 3 (phases 2 to 4) and by the steering of the
won bits of beat b (phase b+3). ``root_valid[j]`` is the OR of residue bit j
over the eight lanes, independent of weight and offset, and residue bit j
changes only in reset, at the end of phase 7 (load or drop) and at the end of
phase b+3 of its own beat. Every load from phase 0 to the last cycle before
the read therefore takes the value that phase 1 would. A control that lets
every winner register load in every cycle changes ``xbar_sel``, because the
indices of beat 0 are read in phase 5, after their clear.

Mutant 12 takes the reset out of the head gate's enable of lane 26. After any
reset that reached the lane, the registers behind a closed gate are zero, so
from a zero start or after an earlier reset nothing differs. From a start that
no reset made, the gate can stay closed through the reset, and
``gnt_valid[26]`` and ``gnt_data`` of lane 26 keep their start values. The
Muskingum-MCS interface (Resets) requires every ``gnt_valid`` to be low from
the second edge of a reset until the first slot, and ``gnt_data`` is 0
whenever ``gnt_valid`` is low. The testbench already checks both for every
lane in every reset cycle, so no check was added and ``tb/mcs_tb.sv`` is
unchanged. The release's only random-start run (``+test=resets +seed=6``,
Verilator seed 6) starts with that gate open, and its runs were not changed
to find a start that catches the mutant. ``make bench`` on the unmutated RTL
passed all 11 runs in 6.4 s.

Side by side
------------

``make mutant-pairs`` builds the evidence. It is not a
sign-off check. It copies the RTL twice with renamed modules, applies each
mutation by hand in the second copy (in the drawn tile, and again in every
tile), and puts both copies behind the block's ports in place of the design.
The unchanged testbench drives both and sees the original. Every block output
and the outputs of all eight tiles are compared at both edges of every cycle.
The runs are the 16 distinct testbench runs of the two levels, each from a
zero start (as ``make bench``) and from an all-ones start (as the check's
mutant runs, ``+verilator+rand+reset+1``). In the random-start run the copies
start from different states, so differences before the first reset acts are
counted apart. Two controls show that the comparison sees a change: lane 1's head gate held
closed, and every winner register loaded in every cycle.

.. code-block:: text

   group                              runs same differ unfinished bench fail  expected
   no mutant                            32   32      0          0          0  same
   tile 5                               32   32      0          0          0  same
   tile 7                               32   32      0          0          0  same
   tile 90                              32   32      0          0          0  same
   tile 93                              32   32      0          0          0  same
   tile 104                             32   32      0          0          0  same
   top 98                               32   32      0          0          0  same
   top 12                               32   17     15          0          0  (reported)
   top 12 judged                        32   17      0         15         15  (reported)
   control 1                            32    0     32          0          0  differ
   control 91                           32    0     32          0          0  differ
   random starts, no mutant judged      40   40      0          0          0  pass
   random starts, top 12 judged         40   37      0          3          3  (reported)
   pair runs: every group as expected

Each group compared 393,625 clock edges. The mutants applied in every tile
gave the same result, except top 12, which then differs in 22 runs. In the
judged groups the testbench sees the mutant. It fails top 12 with ``gnt_valid
high in reset`` in 15 of the 16 all-ones runs (all but the random-start one)
and in 3 of 40 random starts, and it fails both controls in every run.

Not checked
-----------

The mutants check was not run again at this point. ``signoff run signoff/mcs_tile.toml
--only mutants --release`` stops with ``SIGNOFF ERROR: a release runs every
check: drop --only``, and no whole release run was made, so the check's
verdicts stand as in r13. Its mutant runs also start from all ones, yet its
flattened mutant 12 passed there while the RTL fails, and that difference was
not examined. The side-by-side runs cover only the testbench's stimulus, and
the argument above, not a proof, covers every other input. Scan shift is in no
testbench run, and netlists were not run side by side.

Follow-up: mutant 12 on the check's own design
----------------------------------------------

The mutants check builds its own mutated design and testbench, and each
mutant's run can be repeated from the command beside its log. Mutant 12 was
repeated with the release build of commit 661780d, from the check's own
binary, so the design under test is exactly the one that the check judged:

.. code-block:: text

   start                                 runs  bench pass  bench fail
   all ones, each of the 11 runs            11          11           0
   random (resets, seeds 1 to 40)           40          34           6
   random, no mutant (the same 40)          40          40           0

From all ones the key flag starts at 1, which opens the head gate in the
first reset cycle even without the reset term, and that is the likely reason
why the check's all-ones runs pass the mutant. Why the all-ones runs of
``make mutant-pairs`` fail it was not found: both use the same latch model of
the clock gate cell, and the difference was not traced further. From random
starts the mutant is caught in 6 of 40 (Verilator
seeds 7, 14, 15, 18, 39 and 40), each by the reset check (``gnt_valid high in
reset`` or ``gnt_data not zero in reset`` in cycle 3), and the design passes
all 40.

The mutant is therefore visible at the block's ports on the check's design,
and the release's one random start did not reach a state that shows it. The
testbench now has a second random-start run, ``+test=resets +seed=10
+verilator+rand+reset+2 +verilator+seed+7``, its twelfth and last. Its start
seed is the first of the 40 above whose start shows mutant 12, so it was
chosen with the mutant in view; any start that leaves a lane's key and staged
flags clear with grant registers set would serve. The design passes it
(``make bench``: 12 runs in 9.7 s), and the mutant fails it in cycle 3. The
other six survivors change no port and stay listed as such. The mutants
check's verdicts with the twelfth run are in the release run's record.
