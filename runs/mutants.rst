Mutant survivors: tests and proofs
==================================

Route-19's RTL
--------------

With the testbench that times pairs without the hold-off excuse, the latency run fails on the RTL (its
RUN_DEPTH probes, a listed miss). Sign-off's mutant and coverage checks need every run to pass with no mutant
on, so the whole sign-off of route-19 (a clean clone of commit 60e838e) ended both with an error before any
mutant was drawn::

    ERROR mutants      0 of 1 items passed, 1316 s
            error run: with no mutant on, run test=latency of merge_join_tb does not pass on the RTL as Yosys
            reads it: BENCH FAIL, ...

Both checks now stand in ``signoff/pending``. No mutant or coverage figure covers route-19's changes to the
exception queue's room and the TAP's update edge. Those are covered by the bench's new joins in
``+test=cases`` and ``+test=mbist``, which fail on release 1.3's RTL and pass on route-19's, on its synthesized
and on its final netlist. The project's own mutant proofs (``make signoff`` runs them ahead of sign-off) passed
on route-19's RTL with their negative cases failing as intended. The figures below are route-18's.

Route-18's RTL
--------------

Route-18's queue entries store no derived field (record "Area recovery"). The whole sign-off of route-18 (a
clean clone of commit 5b0cd64) drew 53 mutants of the new RTL and caught 29 of 30, with two proved
equivalent and one set aside, and 20 of 20 in control logic. Numbered as in that run's ``mutants.csv``:

.. list-table::
   :header-rows: 1

   * - no.
     - mutation
     - answer on route-18's RTL
   * - 1
     - ``mask_block[j]`` stuck at 0 in one unrolled copy (``merge_core.sv:581``)
     - the survivor of every earlier RTL. The lane-0 induction proof passed in that run (sby PASS, 879 s), and
       its negative case, the lane-1 patch, failed in 5 s with a counterexample
   * - 9
     - bit 5 of the ring index's wrap stuck at 0 in the packer's ``next_entry`` (``merge_join_pkg.sv:90``)
     - proved equivalent by sign-off. An index below 44 plus a step of at most 3 minus 44 never sets bit 5
   * - 28
     - ``record_left_run`` stuck at 1 after ``if (single_done)`` (``merge_core.sv:745``)
     - proved equivalent by sign-off on this RTL, where it had survived before. The committed induction proof
       passed as well (sby PASS, 226 s), and its negative case failed in 19 s with a counterexample

No mutant fell on the changed lines of the left lane wiring, the crossbar's entry or the merge stage's record
type and tail slot. Those are covered by the port digests against release 1.2 (``make occupancy-compare``) and
by the committed fault ``tests/faults/tail_slot_offset.patch``, which sign-off's faults check saw caught by
``+test=virus``. Lines were 99.86% covered (1,455 of 1,457) and branches 99.59% (485 of 487). The lines never
reached are ``merge_core.sv`` 719 and 720, and the branches the ``if`` at 719 and the ``else`` at 724, as on
route-17: a prefix result that arrives while the right head is not unmapped (719 and 720), and a prefix tie
met while the exception queue has no room (724). No run of the list reaches either, and whether they can
happen at all was not worked out.

Route-17's RTL
--------------

The seventh latency attempt changed the pair path, the left head window and the merge stage. ``signoff run
signoff/merge_join.toml --only mutants,coverage`` on a scratch clone with that RTL and the bench before its
directed joins for the attempt caught 27 of 30 mutants, with one proved equivalent and one set aside, and 20
of 20 in control logic. Lines were 99.86% covered (1,451 of 1,453) and branches 99.59% (482 of 484); the
lines never reached are ``merge_core.sv`` 719 and 720, as before. Three mutants survived, numbered as in that
run's ``mutants.csv``:

.. list-table::
   :header-rows: 1

   * - no.
     - mutation
     - answer on route-17's RTL
   * - 1
     - ``mask_block[j]`` stuck at 0 in one unrolled copy (``merge_core.sv:581``)
     - route-16's survivor 1. The lane-0 induction proof (its patch and both miters brought to the new line
       numbers and the new ``left_lookahead_last`` input, driven freely) ran again with ``make mutant-induction
       mutant-induction-negative``: sby PASS in 856 s (139 s on route-16's RTL, against the make rule's limit of
       1,500 s), and its negative case, the lane-1 patch, fails in 4 s with a counterexample
   * - 26
     - ``r_visible[1]`` stuck at 0 in ``lookahead_none`` (``merge_core.sv:371``), new logic of this attempt
     - changes only when a complete key without right tuples in lanes 2 to 4 starts its run. Applied by hand,
       it takes the join of alternating 2 x 1 and 3 x 0 keys of ``+test=slow_mixes`` from 1.500 to 1.333 pairs
       a cycle. That join is now held to 1.5 pairs a cycle, and the mutated copy fails it (BENCH FAIL, "latency
       join 2x1 and 3x0: 1.333 pairs a cycle, below 1.5"), while the RTL passes
   * - 28
     - ``record_left_run`` stuck at 1 after ``if (single_done)`` (``merge_core.sv:745``)
     - route-16's survivor 25. The induction proof passes again (sby PASS, 234 s), and its negative case fails in 15 s with a counterexample

Sign-off counts a survivor that only a proof answers as a survivor. In the CI dry run of commit c1b3357, with
the bench's joins for the attempt, the check caught 28 of 30 (one proved equivalent, one set aside) and 20 of
20 in control logic, and its survivors were 1 and 28 alone, so 26 is killed by the committed bench. Lines and
branches were covered as above (99.86% and 99.59%).

The whole sign-off of route-17 (a clean clone of commit 0551693, which adds the ring-leak assertion to the
merge stage) gave the same: 28 of 30 caught, with one proved equivalent and one set aside, 20 of 20 in control
logic, survivors 1 and 28 alone. Lines were 99.86% covered (1,452 of 1,454) and branches 99.59% (483 of 485),
the assertion's own line and branch reached and ``merge_core.sv`` 719 and 720 still not. Sign-off's mutants
read the RTL without assertions. The induction proofs, which now take the assertion out of both copies, passed
in that run (survivor 1 in 625 s, survivor 28 in 156 s), and their negative cases failed with counterexamples.

Route-16's RTL
--------------

The sixth latency attempt changed the merge stage and the right queue. A run of ``signoff run ... --only
bench,coverage,mutants`` on a clean clone of the route-16 RTL with the bench of that time drew the same 52
mutants as route-15 and caught 26 of 30, with one proved equivalent and one set aside, and 20 of 20 in control
logic. Lines were 99.86% covered and branches 99.35%. The survivors are those of route-15, numbered as in its
``mutants.csv``, and each was worked again on the new RTL:

.. list-table::
   :header-rows: 1

   * - no.
     - mutation
     - answer on route-16's RTL
   * - 1
     - ``mask_block[j]`` stuck at 0 in one unrolled copy
     - lane 0: the induction proof passes again (sby PASS, 139 s) and its negative case fails (6 s); lane 3,
       applied by hand: the latency run's groups of 1 x 2, 1 x 1, 2 x 1, three 1 x 1 keys and a pairless right
       tuple fall to 3.429 pairs a cycle, BENCH FAIL, as on route-15
   * - 21
     - ``r_run_equal[4]`` inverted in the copy ``j == 3`` of ``first_lane``
     - no longer killed by the 8-key join of 0 x 10 and 5 x 3 keys (10 cycles on the mutant, 9 on the RTL);
       killed by a new join of the latency run (below)
   * - 25
     - ``record_left_run`` stuck at 1 after ``if (single_done)``
     - the induction proof passes again (sby PASS, 133 s), and its negative case fails (16 s)
   * - 31
     - the rank test of ``split_pick`` stuck at 0 in one unrolled copy
     - ``make mutant-proofs`` passes again: both equivalence verdicts for
       ``checks/mutants/split_pick_lane1_left3.patch``

The patches and the two induction miters were brought up to the new RTL: the miters take the new ports of the
merge stage (the queued beat that the right queue may drop) as free inputs and compare the new output, and the
patches changed only their line numbers and context.

21: the first record, again
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant loses the first record when a run's first right tuples sit in right lanes 3 and 4 as its collection
ends, so that record comes one RUN cycle later. Pairs do not change. On route-16's RTL the dropped beats take
most keys without left tuples out of the window, so the sweep of 69,255 joins (absent keys of 0 to 14 right
tuples, keys of 2 to 10 left and right tuples) has no late join on the mutant either. It shows the lost cycle
in rate: 307 joins of the sweep run at 3.9 pairs a cycle or more on the RTL and below on the mutant. The
longest of the family, 56 keys of 0 x 10 and 5 x 3, now ends the latency run, held to 3.9 pairs a cycle as the
carry join for survivor 1 is, since the rate follows from the merge rules. Unchanged RTL: ``longest 9 cycles
after the slot ... 3.962 pairs a cycle``, BENCH PASS. Mutant, applied by hand::

  ERROR [latency] cycle 6205: latency join 0x10 and 5x3, alternating, 56 keys: 3.684 pairs a cycle, below 3.9
  BENCH FAIL

Route-15's RTL
--------------

The mutant check of route-15's whole sign-off (clean clone of commit f9ed5eb) caught 26 of 30 mutants, with
one proved equivalent and one set aside, and 20 of 20 in control logic. A run of ``signoff run ... --only
mutants`` on a clean clone of commit ce790ee (the same RTL and testbench) gave the same draw and verdicts. Four
mutants survived, numbered as in its ``mutants.csv``:

.. list-table::
   :header-rows: 1

   * - no.
     - mutation
     - answer
   * - 1
     - ``merge_core.sv:508`` ``mask_block[j]`` stuck at 0 in one unrolled copy (the lane 1 and lane 2 copies
       fail the latency run)
     - lane 0: proved equal at the outputs by k-induction; lane 3: killed by a new join of the latency run
   * - 21
     - ``merge_core.sv:419`` ``r_run_equal[4]`` inverted in the copy ``j == 3`` of ``first_lane``
     - killed by a new join of the latency run
   * - 25
     - ``merge_core.sv:664`` ``record_left_run`` stuck at 1 after ``if (single_done)``
     - proved equal at the outputs by k-induction (``make mutant-induction``, sby PASS in 111 s), with a negative
       case that ends in FAIL
   * - 31
     - ``merge_core.sv:286`` the rank test of ``split_pick`` stuck at 0 in one unrolled copy
     - the copy of split lane 1 and left lane 3 is proved equal to the RTL by ``make mutant-proofs``
       (``checks/mutants/split_pick_lane1_left3.patch``), as survivor 29 of route-12

Sign-off reads none of the proofs, so it still counts 1, 25 and 31 as survivors, and ``mutants.csv`` does not
say which unrolled copy it drew for 1 and 31.

1: carried remainder in lanes 0 and 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stuck copy stops that lane's carry, so a split right tuple that is the last of its key stays in view and
sends the rest of its pairs in the next cycle. Pairs and their order do not change, so only the rate can show
it. The lane 1 and 2 copies fail the 3 x 3 join (3.000 pairs a cycle) and the 1 x 1 and 2 x 2 join (3.333).

Right lane 0 never splits. It has four pairs at most, so it always fits the budget, and ``carry_lane[0]`` is 0
whatever ``mask_block[0]`` holds. ``checks/mutants/mask_block_lane0.patch`` is proved equal at the outputs by
k-induction with every register of both copies equal (``make mutant-induction``, sby PASS in 88 s). Its negative
case, ``tests/cases/mask_block_lane1.patch``, ends in FAIL with a counterexample in 3 s.

Lane 3 carries when lanes 0 to 2 hold four pairs or fewer and lane 3 takes the window past four, which needs a
key of two to four left tuples in view. The latency run reached it, but in windows that filled the budget with
or without the carry. The latency run now holds 72 groups of keys 1 x 2, 1 x 1, 2 x 1, three 1 x 1 and a right
tuple without a left partner to 3.9 pairs a cycle. With both views at a group's start, lane 3 carries the 2 x 1
key's remainder, and the next cycle takes the rest of the group with three pairs, so a group takes two cycles at
the right stream's full rate. The specification states no rate for this mix, so the bound follows from the merge
rules, as for mutant 25 of route-10. Unchanged RTL: ``576 pairs ... 3.972 pairs a cycle``, BENCH PASS. Mutant,
applied by hand::

  ERROR [latency] cycle 5847: latency join 1x2, 1x1, 2x1, 1x1, 1x1, 1x1 and 0x1, repeated: 3.429 pairs a cycle, below 3.9
  BENCH FAIL

21: first record from right lane 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run that ends with right lanes 0 to 2 below its key and lanes 3 and 4 of its key gets no record in the cycle
that ends the collection on the mutant, so the merge stage spends one more cycle in RUN. No pair changes, and in
joins that the output limits the lost cycle does not show. With lane 3 of the key and lane 4 not yet in view the
mutant sends its first record one cycle earlier. Joins of an absent key (A right tuples, no left tuple)
alternating with L x R keys were swept for A 0 to 14, L and R 2 to 10 and 4 to 60 keys, 69,255 joins, on both
designs. The unchanged RTL misses the bound in 1,342 of them (design review row W1) and the mutant in 1,398.
All 56 joins that pass only on the unchanged RTL have A = 10, and the smallest, 8 keys of 0 x 10 and 5 x 3, now
ends the latency run. Each of its runs ends with three tuples of the absent key in right lanes 0 to 2 and its first two
right tuples in lanes 3 and 4. Unchanged RTL: ``longest 10 cycles after the slot``, BENCH PASS. Mutant, applied
by hand::

  ERROR [latency] cycle 6144: join 50 pair 45 (left code 1021): out in cycle 6141, 13 cycles after its slot (cycle 6128), tuples taken in cycles 6117 and 6128
  BENCH FAIL

Check with the new tests
~~~~~~~~~~~~~~~~~~~~~~~~

The run ``+test=slow_mixes`` is a listed miss (design review rows W1 and W2), and the check needs every run to
pass with no mutant on. It was therefore made on a clean clone of commit e84832a, which has the new join of the
latency run and not that run: 26 of 30 caught (one equivalent, one set aside), 20 of 20 in control logic, lines
99.85% (1,292 of 1,294) and branches 99.33% (445 of 448). Survivor 1 stays in the tool's count, which fits the
lane 0 copy, since the hand-applied lane 3 copy fails the latency run. A clean clone of commit 563dbff, which
also has the join for survivor 21 and not the slow mixes run, gave 27 of 30 caught (one equivalent, one set
aside), 20 of 20 in control logic and the same coverage. Its survivors are 1, 25 and 31, each answered by a
proof above that sign-off does not read.

Route-12's RTL
--------------

The merge stage changed for route-12 (the split right tuple and the run start rule), so the check was made
again on a scratch clone without the latency run: 28 of 30 caught (one equivalent, one set aside), 20 of 20 in
control logic, and lines 99.84% (1,220 of 1,222), branches 99.76% (419 of 420). The two lines never reached
are ``merge_core.sv`` 566 and 567, a prefix result taken in MERGE mode with a mapped right head. Two mutants
survived.

- 29, ``merge_core.sv:292``, the rank test of ``split_pick`` stuck at 0 in one unrolled copy (split lane 1,
  left lane 3). A split of lane 1 needs lanes 0 and 1 to hold five pairs or more, and left lane 3 is then
  never among those that fit, so the term is always false. ``checks/mutants/split_pick_lane1_left3.patch``
  is proved equal to the RTL by ``make mutant-proofs`` (EQUIVALENT, exit 0). Sign-off does not read the
  proof, so it still counts 29 as a survivor.
- 23, the ``record_left_run`` mutant below, now at line 592. Its proof is still inconclusive (exit 2).

The throughput run gained a join of three keys of 3 x 8 tuples, held to the latency bound (4.000 pairs a
cycle, 8 cycles at most after the slot). It checks the split rule, and it does not kill 29, since the
mutated copy changes no output. A probe with back-to-back 3 x 3 keys gave 3.000 pairs a cycle and pairs 13
cycles after the slot, so that join is now part of the latency run, as a listed miss.

The sections below are from the check on route-10's RTL.

The mutant check cannot run on the repository while the latency run is a listed miss, so it ran on
a scratch clone without that run (``mutants_nolat``: 26 of 30 caught, 20 of 20 in control logic, one equivalent,
one set aside). It left four survivors, numbered as in its ``mutants.csv``. Three now fail the bench, and one
(23) changes no output but could not be proved, so it stays a survivor.

Each kill was checked on a copy of the RTL with the mutation applied by hand (Verilator, the bench's own build
options), and the unchanged RTL passed every run but the latency run on the same testbench. The final mutant
check on a fresh clone is at the end.

.. list-table::
   :header-rows: 1

   * - no.
     - mutation
     - answer
     - result
   * - 3
     - ``merge_core.sv:731`` ``run_base[0]`` stuck at 0 in the rewind after an overflowed run
     - directed join in ``+test=cases``
     - killed
   * - 12
     - ``pair_emitter.sv:102`` ``!below[8][2]`` stuck at 1 (lane 2 also takes matrix bit 8)
     - out-of-order join in ``+test=random``, with a check on every out-of-order pair
     - killed (see the caveat below)
   * - 23
     - ``merge_core.sv:538`` ``record_left_run`` stuck at 1 after ``if (single_done)``
     - equivalence proof (``checks/mutants.mk``)
     - inconclusive (exit 2): stays listed
   * - 25
     - ``merge_core.sv:615`` ``next_lane[0]`` inverted in the run-end start
     - rate check in ``+test=throughput``
     - killed

3: ring rewind after an overflowed run
--------------------------------------

The rewind goes to an even entry one below the overflowed run's first entry when that entry is odd, so the next
run overwrites the last entry of the run before it. That shows only while the earlier run's last entry is still
unread. The output register and its skid register take the first eight pairs of a held record, so a run of
eight entries or fewer is read in full even with ``out_tready`` low. That is why the ``run_overflow`` case
(``out_tready`` high 70% of cycles) and a run of five do not see it.

The cases run now ends with two joins of its own (``held_output_join`` 9 and 11): a run of 9 (or 11) left
tuples with one right tuple, an overflowing run of 30, a run of five and a one-to-one key, with ``out_tready``
low for 150 cycles after the join opens. The first run then starts at entry 0 and the overflowed run at the odd
entry 9 (11).

Mutant (hand-applied, ``write_pointer_next = {run_base[5:1], 1'b0}``)::

  ERROR [cases] cycle 2053: join 31 pair 8: expected 000000640000000007d00000000003f0, seen 000000640000000007d000000000040f
  BENCH FAIL

Pair 8 is the first run's ninth pair, which carries the left row of the run of five's first tuple.

12: pair rank, lane 2 at matrix bit 8
-------------------------------------

Lane 2 takes bit 8 in error only when bit 8 has three set bits below it. Bit 8 pairs left lane 0 with right
lane 2, and the pair budget allows four window pairs at most, so right lanes 0 and 1 would need three pairs
between them while right lane 2 pairs with left lane 0 alone. With both streams sorted, right lanes 0 and 1 can
pair only with left tuples of left lane 0's key, and left lane 0 is the only one of that key, so they have one
pair each at most. The mutant is therefore reachable only with a right stream out of order, whose pairs the
interface specification leaves unspecified, and the bench did not compare pairs of such joins.

Both random runs now end with a directed join out of order: left A, B, B, C, D, D, D, D, E against right B, A,
A, D in one beat (right rows ``400``, ``100``, ``201``, ``800``). Its window pairs are bits 1, 2, 4 and 8, all
four lanes in one cycle. Every out-of-order join is also checked for one property: each pair joins a left tuple
and a right tuple of that join whose keys are equal (``check_pair_sources``). The unchanged RTL meets it in all
out-of-order joins of both random runs.

Mutant (hand-applied for ``b == 8``)::

  ERROR [random] cycle 13233: join 69 pair 2 (0000000a000000000301000000000000): no right tuple of the join with its key
  BENCH FAIL

The right row ``301`` is ``100 | 201``, the rows of right lanes 1 and 2 ORed into lane 2.

Caveat: the check asks more than the interface specification says ("A stream out of order gives unspecified
pairs but never stops the unit"). It holds by construction of the RTL (window pairs come from the equality
matrix, run pairs from a run's own entries), but the specification should say so, or the check and this kill
should go.

25: run-end start in RUN mode
-----------------------------

The mutation clears the lane-0 term of the run-end start and adds a lane-0 term where the next lane is lane 1.
The added term is always false there (right lane 0 then holds the run's key, below the left head). The cleared
term matters when a run ends without a record that frees it, that is a run whose key has no right tuple, or one
ended at right lane 0 by a larger key or the end of the right stream. The next run then starts one cycle later,
from MERGE. Keys of five left and two right tuples do not show it: the last right tuple's record frees the run,
and the next lane is lane 1. A probe of shapes (60 keys each, both streams full, ``out_tready`` high) gave:

=========================== ================== ================== =================
keys (left x right)         cycles, unchanged  cycles, mutant     pairs a cycle
=========================== ================== ================== =================
5x2 (100 keys)              309                309                3.333 / 3.333
8x0, 8x1 alternating        128                158                2.034 / 1.633
8x0                         129                188                none
8x1 for 5 keys, then 8x0    129                183                4.000 / 4.000
8x2, 8x0 alternating        159                188                3.221 / 2.697
5x1, 5x0, 5x2               130                150                2.479 / 2.128
6x2, 5x3, 5x1, 12x1, 3x4    unchanged          unchanged
=========================== ================== ================== =================

The throughput run now ends with a join of 60 keys of eight left tuples, every other one with one right tuple
(``run_mix_join``). Runs are collected four tuples a cycle, the cycle that ends a run without a right tuple
starts the next run, and a run with one right tuple costs the merge stage no cycle of its own, so the left
stream goes at one beat a cycle, two pairs a cycle. The bench holds the join to 1.95 pairs a cycle, with the
same 2.5% margin as 3.9 against four. This bound is derived by the bench from the specification's description
of the run path; the specification states no rate for this mix.

Unchanged RTL: ``240 pairs at 2.034 pairs a cycle``, BENCH PASS. Mutant::

  throughput: runs of eight with and without a right tuple, 240 pairs at 1.633 pairs a cycle
  ERROR [throughput] cycle 2569: runs of eight: 1.633 pairs a cycle, below 1.95
  BENCH FAIL

23: record_left_run after a single-tuple run
--------------------------------------------

``record_left_run`` selects the left code of the record register, which loads only through ``record_clock``,
whose gate opens on ``record_make`` or reset. ``record_make`` is 0 in COLLECT, so the mutation acts only in a
cycle in which reset is high while COLLECT ends a run with its one right tuple: the register then takes the
run's code in place of left lane 0's. The value is never read. The exception queue stores the core's record only
with ``record_valid``, which reset clears and which is set only with ``record_make``, which reloads the register.
No output changes, but the two designs do reach states with different register contents, so a proof needs the
invariant that the registers agree whenever ``record_valid`` is set.

``checks/mutants.mk`` (``make -f Makefile -f checks/mutants.mk mutant-proofs THREADS=4``, or ``make
mutant-proofs`` once the Makefile includes it) applies ``checks/mutants/record_left_run.patch`` to a copy of the
RTL, synthesizes the copy with the block's synthesis script, and proves that netlist with the netlist proof's
job against the mutated RTL and against the unchanged RTL. Results (``build/mutant_proofs/record_left_run``):

=================================================== ===========================================================
proof                                               verdict
=================================================== ===========================================================
mutated netlist against the mutated RTL             EQUIVALENT (exit 0), 23 s
mutated netlist against the unchanged RTL           INCONCLUSIVE (exit 2) after 15 min: "no relation between
                                                    the registers was found"; golden register without partner
                                                    ``u_output_packer.head_start[4]``
=================================================== ===========================================================

So the rule fails, and the survivor stays listed. Also tried, all ending in exit 2 or 3:

- the mutated RTL as word-level cells in place of a netlist: refused (exit 3), "parameters on an instance"
  (the check reads word-level cells on the reference side only)
- the block's netlist (proved equal to the unchanged RTL by ``make eq``) against the mutated RTL, with the
  block's synthesis stages as hints: INCONCLUSIVE (exit 2) after 14 min, same diagnosis
- by hand, in a scratch folder, the block's netlist as the reference and the mutated netlist as the
  implementation: INCONCLUSIVE (exit 2), "difference-under-a-guessed-pairing
  u_merge_core.record_left_code[0]", with and without ``clock_gates: as_enables``

The register pairing finds ``record_left_code`` unequal in reachable states, as argued above, and no job of this
form can prove the outputs equal. An invariant-based proof with an open tool was not tried.

Final mutant check
------------------

On a fresh clone with the new testbench and without the latency run, ``signoff run signoff/merge_join.toml
--only mutants -j 4`` left one survivor::

    FAIL  mutants      2 of 3 items passed, 1095 s
            fail pending/*: nothing fails under the pending row merge_join:mutants: remove the row
            note: survivor 23 (all): rtl/merge_core.sv:538: the value after 'if (single_done) begin' stuck at 1,
                  in the logic of u_merge_core.record_left_run

The one failing item is the pending row, which that clone does not need. Survivor 23 stays listed: its
argument above is not a proof. The bench's run time within sign-off's 40-second budget was not measured
separately after these additions; the CI run of the landing holds the whole bench.
