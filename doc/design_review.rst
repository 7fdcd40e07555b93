Merge-join unit: design review
==============================

Each row is a case that was worked through the plan and broke it, with the fix now in the specification and
the run that covers it. Rows R1 to R11 come from the review of the first plan, and rows S1 to S6 from a second
reading of the revised plan. Rows T1 to T8 come from the review of the cross-key packing, which changed the
merge stage, the run buffer and the pair path, and was read against the requirements and the specification
before its RTL was written. Rows U1 to U4 come from the review of the split right tuple and the run start
rule, which was read against the requirements, the specification and the RTL once both were written. Rows V1
to V5 come from the review of the fourth latency attempt (run depth from the budget, the record queue, the
carried remainder, the first record at the end of collection and run starts at lane 2), which was read against
the requirements and the specification before the RTL was written into the repository. Its rules had been
measured on a scratch copy first (the run record "Wide-key latency attempts"). Runs named ``+test=...``
are testbench runs. The others are layout and sign-off runs. Rows W1 and W2 are faults that probes of the
route-15 RTL found while tests were written for the mutant check, and no review of a plan precedes them.
Rows X1 to X5 come from the review of the sixth latency attempt (pairless right beats dropped, run starts at
lane 3, next-run starts past the window, and the fifth attempt's rules), which was read against the
requirements, the specification and the RTL once a first version of both was written. That review worked
each suspected fault in simulation on a scratch copy of the bench. Rows X6 and X7 come from the review of the
seventh latency attempt (a third record in a beat, the lane-5 key end and the lane-3 start that yields to a
carry), held in the same way on the RTL and the specification of the change. Rows Y1 to Y3 come from the
review of the queue entry formats of release 1.3, held on the specification and the RTL of the change, which
found no functional fault. Rows Z1 to Z4 are faults of release 1.3 seen at the ports by new testbench runs and
by reading the latency measure and the TAP against the requirements and IEEE 1149.1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - _`R1`
     - One-to-one keys, four a beat on both sides. A key whose left tuple sits in lane 3 cannot be seen to end,
       so the unit takes three tuples a cycle (3.0 pairs a cycle) or drops a pair. A cross product sent one
       right tuple a cycle makes 1 left x 8 right leave 15 cycles after entry.
     - serious
     - The decision also sees the first queued left tuple. Keys complete in the window are paired straight
       from the 4 x 4 equality matrix. The run buffer keeps its key, compares it with all four right lanes and
       sends four pairs a cycle across right tuples. That fix missed keys wider than the window: no output beat
       carried pairs of two keys, so 1 x 5 keys back to back left as a beat of four pairs and a beat of one
       (2.5 pairs a cycle, 15 cycles of latency). Row T1 gives the second fix.
     - ``+test=throughput`` (3.92 pairs a cycle, every pair's latency), ``+test=cases`` (case ``fanout``:
       1 x 8 and 8 x 1 keys at full rate, latency 12 at most), ``+test=latency``
   * - _`R2`
     - Between joins the left source sends configuration while the right source sends its next beat. That
       beat is looked up in banks still being written, or, if it opens the join, the configuration waits
       behind a join that needs it and both streams block.
     - serious
     - A join opens with the first left data beat. ``right_tready`` is low from reset and from its ``tlast``
       until a join opens, and ``left_tready`` from its ``tlast`` until the join closes. A configuration beat
       inside left data is dropped and reported.
     - ``+test=cases`` (cases ``back_to_back`` and ``misplaced``: back-to-back joins with reconfiguration,
       an eager right source, a misplaced
       configuration beat)
   * - _`R3`
     - Left beat ``[k, k, k+1, k+1]`` against a streaming right side. The window takes two right tuples, the
       lane register holds two, and the next beat's read data has nowhere to go. The latency table also left
       out the macro's input edge.
     - serious
     - The right queue stands after the crossbar. The scheduler issues a beat's reads only when the queue has
       room for that beat and for every beat in flight. The macro edge is a row of the latency table.
     - ``+test=random`` (left duplicates and output backpressure, checked against the scoreboard),
       ``+test=cases`` (case ``left_pairs``: ``[k, k, k+1, k+1]`` against streaming right beats)
   * - _`R4`
     - BIST invoked in the middle of a join. The sources cannot withdraw offered beats, and after the march
       the maps hold zeros, so the unit joins through a zero map or waits for configuration forever.
       ``rst_n`` or ``trst_n`` alone during a march was undefined.
     - serious
     - Invoke is a request, taken only while no join is open and shown pending in the status. ``rst_n`` alone
       aborts a march, which starts again if invoke is still set. ``trst_n`` alone clears invoke and aborts
       it. The host loads the configuration again after BIST.
     - ``+test=mbist`` (invoke during a join, pause and release, each reset alone during a march)
   * - _`R5`
     - ``rst_n`` falls with both streams valid. With a two-flop synchronizer and a registered ``tready``, a
       handshake completes at an edge where the internal reset is already active.
     - serious
     - The internal reset asserts asynchronously and releases through the synchronizer. Both ``tready``
       outputs are gated by it directly. The interface specification gives the reset's latency and minimum
       length.
     - ``+test=reset`` (during traffic, first cycle after release, minimum length), ``+test=transfer``
       (each reset at every offset of a TAP-to-clk transfer), ``make reset-xcheck`` (four-state netlist)
   * - _`R6`
     - ``out_tvalid`` high and ``out_tready`` held low through a reset. The output group's clock gate stays
       closed, the synchronous clear never lands, and stale data is offered after reset. From an unknown start
       the gated registers stay unknown.
     - serious
     - Every clock-gate enable is ORed with the internal reset.
     - ``make reset-xcheck``: the four-state netlist run from an unknown start with the sink stalled. It fails
       when the reset term is cut from the output group's clock-gate enable. No two-state bench run fails
       without the fix, since no reset-cleared register of the RTL sits behind a gate
   * - _`R7`
     - Sign-off adds the specified macro power to the placeholder power of the kit's macro views (about
       2.4 mW a macro, 29 mW over the specified 24 mW). With VDD and VSS bumps alternating on a 50 um grid, an
       M9 of stock width drops about 3% against the 2.4% limit.
     - serious
     - Sign-off reads build-time copies of the macro views without their power groups, so the specified
       figures stand alone. M8 and M9 are sized for the drop. A committed script writes the feed points.
     - sign-off ``power`` and ``ir`` on ``+test=virus``, the IR report before and after the hot-spot fixes
   * - _`R8`
     - The map row (103 um) does not fit west of the die's centre, nor the tail row (84 um) east of it, on a
       die 150 um wide.
     - serious
     - The rows are placed by computed x ranges that overlap over the middle, with a 54 um band between them.
       If the band overflows, the map banks move to two rows of two pairs.
     - runs record "Trial netlist" (placement, 54 overflowing gcell edges of about 30,000) and "First routes"
       (no overflow left after routing)
   * - _`R9`
     - The cell ceiling of 94,000 lets a synthesized netlist of 141,000 cells pass where about 47,000 are
       planned.
     - serious, as reported
     - None. The ceiling only stops a runaway synthesis and is twice the estimate, because synthesis settings
       alone move the count by half. The size is held by our cell count and by ``RUN_DEPTH``, and is
       reported with the targets.
     - our cell count at each synthesis (``checks/cell_count.py``), runs record "Trial netlist"
   * - _`R10`
     - The limits hold no skew goal, no IR workload and no feed points.
     - serious (IR), minor (skew)
     - The IR workload is locked as ``test=virus``. Skew is measured by our skew script, because the sign-off
       skew figure leaves out the SRAM clock pins. The feed points are added with the outline.
     - our skew script (``checks/clock_skew.tcl``, 34.5 ps on route-8), sign-off ``ir``
   * - _`R11`
     - The latency rows summed to 8 with 3 in hand, not 12, and left out the macro edge.
     - minor
     - The table is recomputed for the agreed pipeline: 7 or 8 cycles on the right, 4 in hand.
     - ``+test=throughput``
   * - _`S1`
     - A prefix tie is reported with one left code. A later left code with the same 16-byte prefix may be the
       true match and is never compared.
     - serious
     - The reported code is the first candidate. The host also checks every following left code of the join
       with the same prefix, as the interface specification requires.
     - ``+test=cases`` (case ``prefix_ties``: two left codes with equal prefixes against one unmapped right
       value)
   * - _`S2`
     - A BIST request pending during one join runs as soon as that join closes and clears the maps. The next
       join's first data beat, already offered and not withdrawable, then opens a join through the march
       pattern. A march that starts between a configuration packet and its first data beat does the same.
     - serious
     - A configuration-loaded flag is cleared by ``rst_n`` and by the march start, and set at the end of a
       configuration packet. A join that opens while it is clear gives no pairs, reports ``NO_CONFIG`` and
       drains both streams.
     - ``+test=mbist`` (a request pending when join 1 closes with join 2's first beat offered)
   * - _`S3`
     - A configuration packet that ends with ``left_tlast`` holds ``left_tready`` low until the join closes,
       but no join is open. Both inputs block until reset.
     - serious
     - Only a data beat with ``tlast`` ends the left stream. The ``tlast`` of a configuration beat ends the
       configuration packet only.
     - ``+test=cases`` (case ``config_last``)
   * - _`S4`
     - Without a look at the first queued right tuple, one-to-one keys leave left lane 3 waiting, since the next
       right key is not known to be larger. The unit reaches at most 3.5 pairs a cycle, or drops pairs.
     - serious
     - The decision bounds the right side with the first queued right tuple (lane 4 of the right view), inside
       the one-cycle loop.
     - ``+test=throughput`` (at least 3.9 pairs a cycle)
   * - _`S5`
     - With a two-beat right queue and four cycles from scheduling to the window, the scheduler issues at most
       two beats in four cycles, so at most 2.0 pairs a cycle.
     - serious
     - The right queue is six beats deep (count plus beats in flight below the depth, with one beat loading into the view). The credit uses
       registered counts only, so the consume decision does not reach the scheduler.
     - ``+test=throughput``
   * - _`S6`
     - A march, or ``rst_n``, interrupts a configuration packet. The packet's remaining beats still set the
       configuration-loaded flag at its end, although the earlier writes are gone, and the next join runs on a
       partly written map.
     - serious
     - The flag is set only by a packet whose first beat came after the last march start. After ``rst_n`` the
       host restarts its packet, as the interface specification states, because the unit cannot tell a packet's
       middle from its start.
     - ``+test=mbist`` (march during a configuration packet)
   * - _`T1`
     - 1 x 5 keys back to back. The run buffer sends a key's cross product in its own beats, four pairs and
       then one, so the unit gives 2.5 pairs a cycle against four arriving, and pairs leave 15 cycles after
       entry. 5 x 1 keys stop the merge while each run is sent, with the same result.
     - serious
     - A right tuple is paired as soon as all left tuples of its key are in view, with a budget of four window
       pairs a cycle. Runs that reach the lookahead go to the run buffer, and their pairs are sent by the
       packer from run records, packed with the pairs around them into full beats. The merge stage collects the
       next run meanwhile.
     - ``+test=latency`` (joins of 1 x 5, 5 x 1, 1 x 8, 1 x 28 and 28 x 1 keys back to back, every pair
       against 12 cycles after its slot and the rate against 3.9)
   * - _`T2`
     - 28 x 1 keys back to back with a ring of 32 entries. The next run takes the last four entries and waits
       until the run before has been sent, so one run of 28 pairs leaves every 15 cycles (1.9 pairs a cycle).
     - serious
     - The packer frees entries as it reads them, and the ring holds 48 entries, the 28 of one run and 16 for
       the four cycles before the merge stage sees the first ones freed.
     - ``+test=latency`` (join of 28 x 1 keys)
   * - _`T3`
     - 28 x 1 keys alternating with 28 one-to-one keys. The merge stage stops while the packer sends each run,
       because only the match register and the pair select register hold records behind it, and the output
       idles while the next run is collected (2.7 pairs a cycle).
     - medium
     - None. Holding the window pairs formed meanwhile takes up to 28 pairs (3,584 flops). The limit is stated
       in the specification and measured.
     - ``+test=latency`` (random mix of widths, listed where it misses)
   * - _`T4`
     - A run with no right tuple, one ended by the end of the right stream or by a larger unmapped value, and
       runs after the right stream has ended are never freed. The ring fills, and the join never ends.
     - serious
     - Every run that ends without a record that freed it sends one record that only frees it.
     - ``+test=cases`` (cases ``run_overflow``, ``one_stream_ends``), ``+test=random``
   * - _`T5`
     - A run that fills the view waits until the right head is not below its key. Four absent right codes
       ahead of a 28 x 1 key delay its start by a cycle, and its first pair leaves 13 cycles after its slot.
     - serious
     - The wait is dropped. In COLLECT the window rules consume the right lanes below the run's key, and the
       one-right test looks at the first right lane not below it. Only an unmapped right head that is being
       compared with ``L0`` holds the start.
     - ``+test=latency``
   * - _`T6`
     - The stall conditions excuse every pair whose own stream the unit holds off, so a unit that drops
       ``left_tready`` often passes the latency bound at any rate.
     - medium
     - The rate of wide keys is a figure of its own, at least 3.9 pairs a cycle between a join's first and
       last pair beat, as for one-to-one keys.
     - ``+test=latency``
   * - _`T7`
     - The ring of 48 entries against the requirements' run-buffer depth of 16 to 28, and a scan budget that
       still counted 16 entries.
     - low
     - The depth is read as the longest run that is joined (28). The scan table is recounted from the
       synthesized netlist.
     - synthesis cell count, scan shift check
   * - _`T8`
     - Left ``[a a b b]``, lookahead ``c``, right ``[a a a b]``. If a left lane is consumed when its key is below
       ``B`` while the budget has cut its right lanes, the pairs of the third ``a`` are lost.
     - serious
     - A left lane is consumed only in a cycle that consumes every right lane in view with its key.
     - ``+test=random``, ``+test=latency``
   * - _`U1`
     - Keys of 7 x 1 and 2 x 8, alternating. The 7 x 1 run, now started a cycle later at lane 0, ends with one
       right tuple just as the 2 x 8 key sits at lanes 2 to 4, so the next-run start takes it into the ring
       and pairs it at one right tuple a cycle: 2.3 pairs a cycle and 27 cycles after the slot, against 3.8
       with starts at any lane.
     - moderate
     - The next-run start at lane 2 or 3 waits when two right lanes hold the key (3.83 pairs a cycle again). It
       may not wait always, since 5 x 1 keys then fall to 3.33. The case with fewer right tuples in view is
       stated as a limit in the specification.
     - ``+test=latency`` (5 x 1 at 4.000); the 7 x 1 and 2 x 8 join itself ran only in a scratch bench of
       the review, which is not committed
   * - _`U2`
     - Keys of 1 x 1, 1 x 1 and 5 x 2, repeated. A long run reached at lane 2 waits a cycle, so each group of
       three keys takes five cycles instead of four: 2.4 pairs a cycle against 3.0.
     - minor
     - None in the RTL. The view cannot tell such a run from a key of three tuples, and the rule gains more on
       short keys (1 x 1, 1 x 1, 3 x 8 from 2.6 to 3.7 pairs a cycle). The cost is stated in the specification.
     - a scratch bench of the review, not committed; no committed run covers it
   * - _`U3`
     - The specification said a waiting run reaches lane 0, where the RTL starts it at lane 0 or 1. Right lane
       0 can never be split, since a right lane has four pairs at most, so the term that kept the earlier
       split's lanes when lane 0 was split again could never act.
     - minor
     - Text corrected, and the dead term removed. A split always ends in the next cycle.
     - ``+test=random``
   * - _`U4`
     - The bench timed a pair behind an excused one from a slot that ignored the excuse, so a stall early in a
       saturated join made every later pair late. The rule that the specification stated instead, the excused
       pair counted at its real exit, would excuse a whole saturated join with no bound at all.
     - moderate
     - An excused pair counts as due no earlier than 12 cycles before its real exit, in the specification and
       the bench. The mixed join of the latency run now has no late pair and 12 cycles at most, and the 28 x 1
       join stays at 12.
     - ``+test=latency``
   * - _`V1`
     - The budget that set ``RUN_DEPTH`` at 24 assumed the view at most one tuple behind the input. After a key
       of two left tuples waits at lanes 3 and 4 the view is two tuples behind with no stall, the run is seen to
       end only when the next key reaches the lookahead, and a run of 24 from lane 3 leaves its first pair 12
       cycles after the slot, not 11. The cycle that the text gave to the record queue does not exist.
     - serious
     - The budget now counts the record three cycles after the run's last tuple in every alignment: up to 21
       tuples leave at 11, 22 to 25 at 12, 26 to 28 can leave at 13. The depth stays 24, the largest that
       keeps the bound with a ring of whole four-lane groups, and the specification says that nothing is in
       hand in the worst alignment. The latency run gained eight probes, a run of ``RUN_DEPTH`` from each lane
       behind such a key, alone and behind a 1 x ``RUN_DEPTH`` key: 12 cycles at 24 and 25, 14 and 16 at 26
       and 28.
     - ``+test=latency`` (the ``24x1 from lane N`` joins)
   * - _`V2`
     - Left lanes A A A A, lookahead B, right lanes A A B C: right lane 0 takes the whole budget, right lane 1
       is split with no pair sent, and it is the last of its key, so it is carried with four partners. The text
       said a carry record holds three at most and that a lane with four partners is always taken alone.
     - moderate
     - Text corrected: a split may send no pair, and a carry record holds up to four entries. The RTL's
       counts already held four.
     - ``+test=latency`` (``4x2``, 4.000 pairs a cycle, 8 cycles at most)
   * - _`V3`
     - Left 5 5 7 2 / 1 8 9 10 (out of order) against right 5 6 with ``tlast``: no window rule applies, and the
       recovery rule asked for both views full, which the right view never is, so the join would hang,
       against the interface's promise that it ends.
     - moderate
     - The recovery condition is each view full or holding its stream's end, which is what the RTL tests, and
       the left head is dropped only when the right view holds no tuple. Text corrected.
     - ``+test=random`` (directed join "left out of order, right stream ended", which closes)
   * - _`V4`
     - A carry record waits for the match register while a run could start at lane 1. Its record could then
       meet the carry record, in either order, and free the ring past the carry's entries.
     - moderate
     - No run starts at any lane while a carry record waits, which is what the RTL does (a start at lane 1 or
       2 needs room in the match register, and a start at lane 0 is held by the waiting carry). Text
       corrected.
     - ``+test=random`` (keys of 3 x 2, left-only keys and one-right runs with ``out_tready`` high 30% of
       cycles: 51 cycles with a carry waiting beside a run at lane 1, all pairs compared with the model)
   * - _`V5`
     - Left 10 10 15 10, lookahead 20, right 10 10 20 30 (out of order): the carried partners are lanes 1 and
       3, and a carry written as a block stores lane 2's row, which pairs a foreign row under code 10, against
       the interface's new statement on out-of-order streams.
     - moderate
     - A carry is made only when the split lane's left partners are one block of lanes, which they always are
       with the left stream in order. The RTL had this fault: the directed join failed the bench's source check
       ("no left tuple of the join with its key") before the fix and passes after it.
     - ``+test=random`` (directed join "carried split with a foreign left lane")
   * - _`W1`
     - Keys without left tuples (0 x 3 right tuples) alternating with 5 x 3 keys, 28 keys, both streams full.
       The merge stage spends four cycles a pair of keys (collection, first record, two RUN records, and the
       run-end start blocked by the next pairless right tuples) against 3.75 for the output, so both streams
       are held off. The keys of the streams' last beats are not excused and wait behind the queued work, and
       four pairs leave 13 cycles after their slot. Shapes 0 x 4 with 3 x 3, 0 x 7 with 5 x 3 and 0 x 14 with
       3 x 8 miss the same way, and a sweep of 69,255 such joins found 1,342 that miss.
     - serious
     - Fixed in route-16 (sixth latency attempt): pairless right beats are dropped from the right queue before
       they reach the view, and the fifth attempt's three rules are kept (specification, section Merge, runs
       and the run buffer). The four joins leave every pair within 8 to 10 cycles of its slot, and the sweep
       has no join late (longest 12 cycles, 64 joins of 69,255).
     - ``+test=slow_mixes``, ``+test=sweep``
   * - _`W2`
     - Back-to-back 3 x 1 keys, and 1 x 1 keys alternating with 2 x 1 keys: 3.000 pairs a cycle. Three 1 x 1
       keys then a 2 x 1 or a 4 x 1 key, repeated: 3.750 and 3.500. The key of two to four left tuples waits at
       left lanes 3 and 4 until it reaches lane 2, or takes the run path, and the specification's 3.9 pairs a
       cycle for keys of many left tuples and one right tuple does not say how many.
     - moderate
     - Fixed in route-16: runs start at lane 3 when the key has one right tuple in view, and COLLECT's next-run
       start goes past the window's lanes. Keys of L left tuples and one right tuple, L from 2 to 8, run at
       3.9 pairs a cycle or more, back to back and between 1 x 1 keys.
     - ``+test=slow_mixes`` (rate-checked joins for L from 2 to 8)
   * - _`X1`
     - An unmapped right value straight behind a dropped beat of absent keys, with the left code that the
       absent keys passed still at ``L0``. The drop skips mapped right tuples without moving the key of the
       last mapped right tuple consumed, which is the unmapped head's bound, so the head is compared with that
       left code: a wrong ``PREFIX_TIE`` (tied with code 1001 where 1002 was due), a spurious one, or one with
       a held run's code in RUN. Two seeds of 1,200 of the random run showed it.
     - serious
     - A beat is dropped only when slot 3 holds a beat whose first tuple is mapped, so a mapped tuple behind the
       dropped keys is consumed, and moves the bound, before any later unmapped head is compared
       (specification, sections Bounds and Merge, runs and the run buffer). The three directed joins failed on
       the first version and pass on route-16's RTL.
     - ``+test=drops`` (directed joins "tie behind a dropped beat", "no tie behind a dropped beat", "run code
       behind a dropped beat")
   * - _`X2`
     - The first version judged the beat in slot 3 and kept the verdict in a flag that moved with the beat,
       so that the drop came from a register alone. A beat often reaches slot 2 before the left view has passed
       its keys, and the sweep kept 14 joins late at 13 cycles (0 x 6 and 0 x 7 keys with 3 x 7 keys).
     - serious
     - The beat in slot 2 is judged directly, from registers, in the cycle of the drop. The sweep has no join
       late on route-16's RTL. The key compare then sits ahead of the queue's slot enables, and the ring's
       pointer sums were reordered to keep the clock (run record "Wide-key latency attempts", attempt 6).
     - ``+test=sweep``
   * - _`X3`
     - The committed runs barely used the drop: none while the match register was held and none followed by an
       unmapped tuple, which is why X1 escaped. A mutant that leaves the held run's key out of the verdict
       passed every run, though a 6 x 40 key followed by 1 x 1 keys then loses pairs.
     - moderate
     - New directed joins and a random part rich in right keys without left tuples, with unmapped values behind
       them and the output held. On scratch copies of the RTL, a verdict without the run's key loses 144 of 251
       pairs in the 6 x 40 join, and a drop without the mapped tuple behind it gives the wrong ties of X1. The
       bench cannot count drops (sign-off refuses a bench that reaches inside the design), so a design that never
       drops passes ``+test=drops``, and the slow mixes and the sweep's part in the list fail instead.
     - ``+test=drops``, ``+test=slow_mixes``, ``+test=sweep +sweep_parts=32``
   * - _`X4`
     - No committed run needed the fifth attempt's first record in RUN behind right lanes below the run's key,
       so a mutant that removes it survived.
     - minor
     - On route-16's RTL a join of 0 x 8 and 5 x 3 keys (28 keys) runs at 3.962 pairs a cycle with the rule and
       3.889 without it, within the bound both ways (9 and 10 cycles). The merge rules give 3.9, so the join is
       held to it, although the specification states no rate for these shapes.
     - ``+test=slow_mixes``
   * - _`X5`
     - The latency run's 30 random joins pass at their committed seed only. Over seeds 1 to 60 the route-15
       RTL leaves pairs 13 or 14 cycles after their slot at 22 seeds, and route-16's RTL at 12 (45 of seeds 1
       to 200). The late joins are random mixes of small keys and the mix of 1 x 1, 1 x n and n x 1 keys, where
       both streams were held for most of the join, so the excused pairs sit at the bound, and one output beat
       of fewer than four pairs in the drain makes a pair late. Two directed joins reproduce them (``+test=drains``,
       joins A and B).
     - serious
     - Fixed for the drain by the seventh attempt (specification, sections Merge, runs and the run buffer, Pair
       path, and Drains after a held join, cycle by cycle). A beat takes pairs from a third record, the head
       of the record queue, so a small window record made beside a run start no longer leaves a short beat
       while the run record waits. A key of three left tuples in lanes 2 to 4 that the lookahead shows
       complete waits and is paired in the window instead of taking the run path at three pairs a cycle, and a
       lane-3 run start yields to a carry. Route-17's RTL has no late pair at seeds 1 to 60, which built the
       change, nor in either drain join (11 and 12 cycles). Seeds 61 to 200, run afterwards, leave 13 cycles at
       5 seeds, all in the mix of wide keys, where a run of 23 tuples behind three short runs has its record
       made ten cycles after its first tuple entered (the run budget's edge, not the drain). The specification
       now also gives a bank conflict's cost, so every join of every seed is timed; on route-16's RTL one
       conflict join of 200 seeds was late, on route-17's none.
     - ``make latency-seeds``, now at seeds 1 to 200, and ``+test=drains``. Timed without the hold-off excuse
       (row Z1), joins A and B leave pairs 13 cycles after their slot, listed in ``tests/latency_misses.txt``
   * - _`X6`
     - Keys of 1 x 1, 1 x 1 and 3 x 3, repeated, at full rate. The 3 x 3 key waits in lanes 2 to 4 under the
       lane-5 key end while the window takes the two one-to-one keys ahead of it, so the merge stage sends 4,
       2 and 4 window pairs in three cycles. The streams are held for most of the join, and 3 pairs leave 13
       cycles after their slot, at 3.607 pairs a cycle (route-16's RTL, which took the run path: 8 late at
       2.750).
     - serious
     - Not fixed. Taking the run path instead is worse. Pairing the key from lanes 2 to 4 in the same cycle
       would need the lookahead in the pair matrix, which was not built. The other shapes of this kind improve:
       3 x 4, 3 x 5 and 3 x 2 keys behind two 1 x 1 keys, and 1 x 2, 1 x 1 and 3 x 3 keys, have no late pair,
       against 5 to 14 late pairs on route-16's RTL.
     - ``+test=drains`` (third directed join, listed in ``tests/latency_misses.txt``); the passing shapes in
       ``+test=slow_mixes``
   * - _`X7`
     - A third record that never frees its ring entries. The ring's occupancy is cleared when the join closes,
       so the leaked entries vanish before the ports can show them. A copy of the packer with that fault passed
       ``+test=drops`` and the random run with disorder, and a 1,600-key join behind a toggling sink levelled
       off at 13 leaked entries without stopping. Only a scratch probe that reads the ring at each join close
       caught it.
     - moderate
     - Closed. An immediate assertion in the merge stage checks that the ring's occupancy and the free count
       are zero in every cycle that clears them at a join's close. Synthesis reads the RTL without assertions,
       and the synthesized netlist is byte for byte that of route-17. The review's leaking third record is the
       deliberate-fault patch ``tests/faults/third_record_leak.patch`` under ``[[fault]]`` in the sign-off
       configuration. On it the sign-off bench failed 7 of its 12 runs on the assertion (``cases``,
       ``latency``, ``slow_mixes``, ``drops``, both random runs and ``mbist``), and the simulator's bench list
       failed the same 7. On the design every run of both passed. The latency run over seeds fails on any
       error line (``make latency-seeds`` at seeds 1 to 4 on the fault: LATENCY SEEDS ERROR on all four seeds
       and the drain joins), and the sweep fails on the simulator's exit status, which an assertion error sets.
     - ``[[fault]]`` third_record_leak (sign-off's faults check); every bench run
   * - _`Y1`
     - The scan flop estimate in the specification (section Scan) still listed 128-bit right and 113-bit left
       queue entries and three left beats, and the netlist's scan figures there were route-17's.
     - minor
     - The rows now give 116-bit and 80-bit entries and four left beats, and the netlist's figures are
       route-18's (17,203 scan flops, chains of up to 1,076 against a limit of 1,090).
     - the flop column of ``make synth-units``
   * - _`Y2`
     - "An unmapped entry gives no key" stood beside "the key of an unmapped entry is the map entry's field with
       a 0 appended", which reads as if bits 31 to 9 of an unmapped map field formed a key.
     - minor
     - Reworded (specification, section Keys and the map). The key field carries the map entry's field with the
       exact bit appended, and for an unmapped entry key bits 9 to 1 are its tail slot. Nothing compares that
       field as a key, because the bounds, run compares and probes are gated to mapped lanes and the even key
       never equals a left key ``2c+1``, so bits 31 to 9 have no effect.
     - ``+test=cases`` (case ``unmapped``, entry 41 with bits above 8 set), and the review's runs on a scratch
       copy of the bench, not committed, with random bits 31 to 9 in every unmapped field and junk in masked
       lanes (28 runs, port digests equal on release 1.2's RTL and the new RTL)
   * - _`Y3`
     - "Each queue keeps only what cannot be formed from the rest of its entry" is wrong for the right entry's
       out-of-range flag, which could be formed from the code.
     - minor
     - Reworded (specification, section Keys and the map). The flag is set exactly when the code is 2048 or
       more, and it is kept (24 flip-flops) so that the merge stage's record type needs no 21-bit compare.
     - ``+test=cases`` and both random runs, which fail on a wrong record type (each of the review's scratch
       faults failed 4 to 6 of the 12 runs); for the tail slot, ``[[fault]]`` tail_slot_offset (sign-off's
       faults check)
   * - _`Z1`
     - The latency measure excused the unit's own hold-off. The interface specification counted a cycle with the
       later tuple's ``tready`` low as a stall, and the specification then counted an excused pair as due 12
       cycles before its real exit, so the pair and those queued behind it met the bound by construction,
       although that ``tready`` is the unit's own output and nothing outside the unit stalled.
     - serious
     - The measure has no such excuse (interface specification, Throughput and latency; specification,
       Pipeline and latency). The unit misses the bound: a run's pairs wait for the run's end, up to 15 cycles
       after the slot at ``RUN_DEPTH``, and joins where one stream backs up leave pairs up to 14 cycles after
       it. Listed with their figures in ``signoff/pending`` and ``tests/latency_misses.txt``. Row Z6 gives the
       longer exits found since.
     - ``+test=latency``, ``+test=drains``, ``make latency-seeds``, ``make latency-lengths``
   * - _`Z2`
     - ``make latency-seeds`` passed any number of late seeds, any lateness and any join below its rate while
       its row stood in ``signoff/pending``.
     - serious
     - The check holds every late join to ``tests/latency_misses.txt`` by seed and figure, fails on a late join
       that the listing does not cover, on a figure above it, on a listed join that is no longer late, and on
       any join below its rate.
     - ``make latency-seeds``, seen to fail on a late pair edited from 13 to 40 cycles, on a listing without
       a row, on a join below its rate and on a listed seed that the runs do not reach
   * - _`Z3`
     - The exception queue held seven records, not eight. The merge core had room only with three entries
       free, and with one record a step it stopped with six in the queue and one in the output register, so a
       join of eight out-of-range records did not close while ``exc_tready`` stayed low.
     - serious
     - The room counts the one core write that can be in flight, so every entry fills. The queue holds eight
       records behind its output register.
     - ``+test=cases`` (a join of eight records behind a held exception channel)
   * - _`Z4`
     - The TAP latched the BIST control register and the instruction at the rising ``tck`` edge that leaves
       Update-DR or Update-IR, and cleared them at a rising edge inside Test-Logic-Reset. With ``tck`` stopped
       low in Update-DR no march started, and five ``tck`` cycles with ``tms`` high from Shift-DR left a march
       holding the streams.
     - serious
     - Both registers change on the falling edge in those states, as IEEE 1149.1 asks.
     - ``+test=mbist`` (``tck`` stopped in Update-DR and in Test-Logic-Reset), ``make mbist``
   * - _`Z5`
     - A configuration record was written only while two entries were free, keeping one for a merge step of
       the same cycle whether or not one was made. A join whose ninth record was a misplaced configuration
       beat's then stopped with one entry free while ``exc_tready`` stayed low.
     - serious
     - A merge step counts a configuration write of its own cycle as it counts its own write in flight, and a
       configuration record is written while one entry is free. Either source can take the last entry.
     - ``+test=cases`` (nine records behind a held exception channel, with and without a misplaced
       configuration beat's record last)
   * - _`Z6`
     - The documents gave 15 cycles as the longest pair exit after the slot, from the shapes that the latency
       run draws. Joins of keys of several left and right tuples and left-only runs ahead of a long run left
       pairs 22 to 30 cycles after their slot: the left-only runs held ring entries behind the records ahead
       until records of their own freed them, and the long run behind them could not be collected.
     - serious
     - A run without a right tuple waits in COLLECT for the match register and gives its entries back there,
       so it never holds the ring behind records (the three joins: 24, 30 and 22 cycles before, 12, 18 and
       22 after). Runs still wait for ring room behind keys of several right tuples and for tuples queued
       ahead of them, and the delay adds up over a join: a search found 47 cycles. The longest exit over all
       legal joins is not known and no upper limit is derived. Listed as open.
     - ``+test=latency`` (three joins), ``make latency-seeds``, ``make latency-search``, ``make latency-replay``
   * - _`Z7`
     - ``make latency-seeds`` took each late join's figure from the bench's error line, which names the join's
       first late pair, so a join whose later pairs left later was listed too low (15 and 13 cycles for joins
       whose longest exits were 22 and 18).
     - serious
     - A named join takes its longest exit from its summary line, and a late random join the longest exit
       that the bench prints for the random joins of its seed. Error lines and summaries that disagree fail.
     - ``make latency-seeds``, seen to fail on the old listing and on a summary edited from 18 to 40 cycles

The review of the fourth attempt also raised five minor points, all corrected in the text: a carry is made in
MERGE only and never in a cycle that could start a run; the COLLECT next-run start still takes a key of two
or three left tuples into the ring when fewer than two of its right tuples are in view; runs of 26 to 28 that
share their last beat also reach 12; a RUN record that frees the run ends RUN in its own cycle; and a beat
draws on two records at most, so small records in the queue can give partial beats. It found sound the ring
of 24 + 16 + 4 entries (back-to-back runs, a 24, 5, 24 sequence, at most four ring writes a cycle, a run of 24
and of 25), the queue's 3,654 bits and its registered room, pair order across a carry and a first record, the
rates of 3 x 2 keys and of 1 x 24 alternating with 24 x 1, unmapped right heads, the end, drain and reset of a
join during a carry, and the disorder behaviour of the other paths. It noted that the floorplan and scan
estimates of the plan were stale and that the cell count was not corrected, which the specification now
does.

The review also found the following sound: the 33-bit key order for exact, absent and
unmapped codes, the pair and exception widths, the macro area, the 56 ps between the port budgets, the IR
limit arithmetic, the clock periods and uncertainties, the TAP pin budgets, the scan chain lengths, the routing
layers, the SRAM read path slack, the pin capacity of the edges, and the BIST status crossing given two
``tck`` cycles between an update and the next capture.

The review of the split and the run start rule worked the following cases without a fault: pair order across
a split, lost or repeated pairs, a split beside a run start, the budget's prefix over the lanes, unmapped and
error lanes, the recovery from disorder, the end and drain of a join, reset and ``clear`` during a split, and
configuration packets. It ran the random, cases, reset, throughput, virus and MBIST runs on the new RTL, and
not the transfer run.
