Wide-key latency attempts
=========================

The latency run (``+test=latency``) holds every pair of mapped codes to 12 cycles after its output slot, in
joins whose streams are never held by the bench, and measures each wide join's rate against 3.9 pairs a
cycle. It failed from when it was written until the fourth attempt. The first attempt landed with route-10, the
second with route-12, the third was measured in simulation and not landed, and the fourth lands with route-15.
The fifth was measured and not landed, and the sixth lands with route-16. All figures below are from the bench
with seed 1 on the RTL named in each row.

Attempt 1: cross-key packing
----------------------------

Keys wider than the window left as a beat of four pairs and a beat of one, since no beat carried pairs of two
keys. The packer now fills each beat from the record it holds and the next one, and a run is sent from the
ring at four pairs a cycle while the next run is collected. The pure wide joins went from 2.4 to 2.5 pairs a
cycle to 4.000, with at most 12 cycles after the slot (``runs/route_packing.rst``). Two cases were left: the
random joins of small keys (30 joins of six shapes) with pairs up to 21 cycles after the slot, and the mix of
1 x 1, 1 x n and n x 1 keys at 3.349 pairs a cycle.

Attempt 2: split right tuples, no short runs in the ring
--------------------------------------------------------

We printed every late pair with the shape of its key. The late pairs of the random joins belonged to keys of
two or three left tuples, not to wide keys::

    LATE join 2 pair 212 code 1309 shape 2x3 lat 21 slot 640 out 661 L@636 R@638
    LATE join 14 pair 204 code 1288 shape 1x3 lat 18 slot 1835 out 1853 L@1833 R@1834
    LATE join 14 pair 210 code 1294 shape 3x2 lat 17 slot 1837 out 1855 L@1835 R@1836

We read the merge rules against those keys and found two causes, and measured each fix alone.

- A left key of two tuples in lanes 3 and 4 reaches the lookahead, so it started a run in the ring. Its right
  tuples were then paired one a cycle in RUN mode, two pairs a cycle, with a cycle to collect and a cycle to
  leave RUN. A run now starts only from lane 0 or 1. A key seen only in lanes 2 to 4 waits a cycle, reaches
  lane 0, and is paired in the window if it ends there.
- A key of three left tuples paired one right tuple a cycle, because the second right tuple's three pairs
  overran the budget of four. The first right lane that overruns the budget now sends as many pairs as still
  fit, stays in view, and sends the rest the next cycle. The register ``head_sent`` marks the left lanes that
  right lane 0 has already been paired with.

.. list-table::
   :header-rows: 1

   * - RTL
     - random joins, worst cycles after slot
     - mixed join, pairs a cycle
     - mixed join, worst cycles after slot (late pairs)
   * - route-10 (commit e1e1cc7)
     - 21
     - 3.349
     - 13 (39)
   * - split alone
     - 21
     - 3.349
     - 13 (39)
   * - run start from lane 0 or 1 alone
     - 15
     - 3.330
     - 13 (39)
   * - both (route-12)
     - 13
     - 3.330
     - 13 (39)
   * - both, run start from lane 0 only
     - 13
     - 3.261
     - 13 (14)

Runs that start straight after a run with one right tuple (the COLLECT mode's next start) keep lanes 2 and 3
unless two right lanes hold the key. Limiting them to lanes 0 and 1 always dropped the 5 x 1 join from 4.000
to 3.333 pairs a cycle, and leaving them free let alternating 7 x 1 and 2 x 8 keys fall to 2.3 pairs a cycle
(design review row U1). The other
bench runs pass on route-12's RTL, the throughput run at 3.916 pairs a cycle with 9 cycles at most after the
slot, and four more random seeds (101, 202, 303, 404, ten seeds of eight joins each, disorder 6) passed.

The random joins still have 12 pairs at 13 cycles, in join 14: keys of 1 x 3, 1 x 3 and 3 x 2 that follow a
2 x 3 key. Their beats go out half full for two cycles, because the merge stage forms two pairs in each while
it steps over left-only and right-only keys of the window, and the pairs queued behind keep the cycle.

Attempt 3: a queue of records behind the packer
-----------------------------------------------

The mixed join stays at 3.33 pairs a cycle because a run with one right tuple is paired by one record of up
to 28 pairs. The packer sends it over seven cycles, and the match register and the pair select register fill
behind it, so the merge stage stops. When the next long run is collected, seven cycles with no pair of its
own, the packer has little left to send and beats go out empty.

We replaced the pair select register, in a scratch copy of the pair path, with a queue of ranked records
(about 610 bits each) of depth 2, 4, 8 and 12, on route-12's merge stage.

.. list-table::
   :header-rows: 1

   * - queue depth
     - mixed join, pairs a cycle
     - mixed join, worst cycles after slot (late pairs)
     - random joins, worst
   * - 1 (route-12)
     - 3.330
     - 13 (39)
     - 13
   * - 2
     - 3.330
     - 13 (39)
     - 13
   * - 4
     - 3.727
     - 13 (39)
     - 13
   * - 8
     - 3.946
     - 14 (212)
     - 13
   * - 12
     - 3.946
     - 14 (233)
     - 13
   * - 8, with ``RUN_DEPTH`` 16
     - 3.972
     - 10 (0)
     - 13
   * - 1, with ``RUN_DEPTH`` 16
     - 3.565
     - 14 (4)
     - 13

A queue of eight records brings the mix to 3.946 pairs a cycle, but a run's record then waits behind the
queued window records, and more pairs miss the bound. A run's pairs leave only once the run is complete,
since an overlong run gives none, and a run of 28 takes seven cycles to collect. That leaves five cycles for
the rest of the flight and none for a queue. With ``RUN_DEPTH`` 16 the same queue passes the mixed join, but
the depth was set to 28 from the synthesized cell count, and the queue costs about 4,900 flip-flops against
an outline that is already over its goal. The queue was not landed.

The bench's excuse rule
-----------------------

The review of this change found that the bench timed a pair behind an excused one from a slot that ignored
the excuse (design review row U4). An excused pair now counts as due no earlier than 12 cycles before its
real exit, in the specification and the bench. With route-12's RTL the latency run then gives::

    latency: 30 joins timed, 0 not timed, 3223 pairs excused by a held stream, longest 13 cycles after the slot
    latency join 28x1: 40 keys, 1120 pairs expected, 1120 seen, timed, 0 late, longest 12 cycles after the slot ...
    latency join mixed 1x1, 1xn, nx1 (n 5 to 28): 150 keys, 1748 pairs expected, 1748 seen, timed, 0 late, longest 12 cycles after the slot (1291 pairs excused by a held stream, 12 with them), 3.330 pairs a cycle

Every figure in the tables above was measured with the old rule.

What stayed open after the third attempt
----------------------------------------

The latency run stayed a listed miss. The mix of wide keys runs at 3.330 pairs a cycle against 3.9, and one
random join has 12 pairs at 13 cycles after the slot. Both limits are stated in the specification's section
Merge, runs and the run buffer. Meeting the rate as well needs either a queue of records with a smaller
``RUN_DEPTH``, or pairs of a run sent before the run is known to fit, which the overflow rule forbids.

Attempt 4: run depth from the budget, record queue, carried remainder
----------------------------------------------------------------------

The specification's own budget gave a run of 28 no cycle in hand (6 + 3 + 3 = 12), and the third attempt had
measured the record queue passing the mix only at a depth of 16. The requirements plan 24 entries. We set
``RUN_DEPTH`` to 24, the largest depth at which every run's first pair leaves with a cycle in hand (section
Pipeline and latency of the specification), sized the ring by the same rule as before (24 + 16 + 4 = 44
entries), and looked at each failing join again with a trace of the merge decision.

- Mixed wide keys. The merge stage stops while the packer sends a run of one right tuple, as the third
  attempt found. A queue of six ranked records behind the pair select register keeps it going.
- Back-to-back 3 x 3 keys. The trace showed a three-cycle pattern for every key: three and one pairs (right
  lane 1 split), two and two (right lane 2 split), then the last pair alone, because the key's left tuples
  stayed in view for it and the next key's third left tuple was still behind the lookahead. A split right tuple
  that is the last of its key now leaves in the cycle of the split, and its left partners are written to the
  ring and sent by a run record in the next match record (the carried remainder). Each key then takes 2.25
  cycles.
- Random join 14. The late pairs (keys of 1 x 3, 1 x 3 and 3 x 2 after a 2 x 3 key) came after cycles with
  one or two window pairs. The trace showed most of those to be split remainders of keys of three left tuples
  (a 3 x 2 key took two cycles, three pairs and then three), not the steps over left-only and right-only keys
  that the third attempt named. The carried remainder removes them. A rule that consumes left tuples with no
  partner before their key is complete was also tried, and gained one cycle (11 to 10 with the carry alone),
  but it lengthens the left consume path, so it was left out.
- The joins of design review rows U1 and U2 were added to the latency run. U2 (1 x 1, 1 x 1 and 5 x 2,
  repeated) missed the bound at 14 cycles, because each group took five cycles: two pairs, a cycle for the 5-run
  to reach lane 0, a collect cycle without a record, and two RUN cycles. Two rules fix it: the cycle that ends
  a collection makes the record of the first of several right tuples, and runs start at lane 2 as well.

Each change was measured alone on a scratch copy with the change switched by a define, then all together, all
with ``+test=latency`` and seed 1 and with ``RUN_DEPTH`` 24 in both the RTL and the bench. A queue depth counts
the pair select register too, so the landed queue of six is depth 7. "Random" is the worst of the 30 random
joins, in cycles after the slot.

.. list-table::
   :header-rows: 1

   * - RTL
     - random joins, worst
     - mixed join, pairs a cycle
     - 3 x 3, pairs a cycle (worst)
     - U1 7 x 1 and 2 x 8, pairs a cycle (worst)
     - U2 1 x 1, 1 x 1, 5 x 2, pairs a cycle (worst)
     - errors
   * - route-14 (``RUN_DEPTH`` 28)
     - 13
     - 3.330
     - 3.000 (13)
     - 3.833 (12)
     - 2.384 (14)
     - 4
   * - ``RUN_DEPTH`` 24 alone
     - 13
     - 3.441
     - 3.000 (13)
     - 3.833 (12)
     - 2.384 (14)
     - 4
   * - with the queue alone
     - 13
     - 3.914
     - 3.000 (13)
     - 3.833 (12)
     - 2.384 (14)
     - 3
   * - with the carried remainder alone
     - 11
     - 3.441
     - 4.000 (8)
     - 3.833 (12)
     - 2.384 (14)
     - 2
   * - with the first record at collection end alone
     - 13
     - 3.441
     - 3.000 (13)
     - 3.833 (12)
     - 2.975 (13)
     - 4
   * - with run starts at lane 2 alone
     - 15
     - 3.449
     - 3.000 (13)
     - 3.833 (12)
     - 2.975 (13)
     - 4
   * - first record and lane-2 starts
     - 15
     - 3.449
     - 3.000 (13)
     - 3.833 (12)
     - 3.956 (9)
     - 3
   * - all four (landed)
     - 12
     - 3.935
     - 4.000 (8)
     - 3.988 (9)
     - 3.956 (9)
     - 0
   * - all four, queue depth 6
     - 12
     - 3.924
     - 4.000 (8)
     - 3.988 (9)
     - 3.956 (9)
     - 0
   * - all four, queue depth 8
     - 12
     - 3.935
     - 4.000 (8)
     - 3.988 (9)
     - 3.956 (9)
     - 0

Every join of the mix stayed within 12 cycles in every row. With all four rules the whole latency run passes.
It also passed at ``RUN_DEPTH`` 20, 26 and 28 (mix at 3.965, 3.966 and 3.937 pairs a cycle), so the bench does
not tell 24 from 28. The depth rests on the budget: from 25 on, a run that fills its last beat leaves its first
pair with no cycle in hand, and a run record can wait one cycle behind the record the packer sends. The third
attempt's measurement with an eight-deep queue and the route-10 merge stage found 6 pairs of the mix late at 28.

The first version of the carried remainder lost pairs in the random joins when run starts at lane 2 were added
(211 of 216 pairs in join 14): a carry and a run start in the same cycle both wrote the ring with different
bases. A carry is now made only in a cycle that can start no run, and the random joins cover the rule. The
review of the attempt found five more faults in the text and one in the RTL (design review rows V1 to V5), and
row V1 added the run-depth probes to the latency run.

The queue holds six records of 609 bits (four ranked pairs of 128 bits, the count, the end flag and a run record
of 93 bits), 3,654 flip-flops, with a clock gate for each entry. Synthesis of the landed RTL gives 58,428 cells
and 18,142 flip-flops, against 51,408 and 14,581 for route-14, and the pair emitter now holds 4,273 of the
flip-flops. The closing route's record gives the placed area and the die.

The run with all four rules, on the repository's RTL (commit of route-15)::

    latency join 24x1: 40 keys, 960 pairs expected, 960 seen, timed, 0 late, longest 11 cycles after the slot
    latency join mixed 1x1, 1xn, nx1 (n 5 to 24): 150 keys, 1452 pairs expected, 1452 seen, timed, 0 late, longest 12 cycles after the slot, 3.935 pairs a cycle
    latency join 3x3: 60 keys, 540 pairs expected, 540 seen, timed, 0 late, longest 8 cycles after the slot, 4.000 pairs a cycle
    latency join 7x1 and 2x8, alternating: 60 keys, 690 pairs expected, 690 seen, timed, 0 late, longest 9 cycles after the slot, 3.988 pairs a cycle
    latency join 1x1, 1x1 and 5x2, repeated: 90 keys, 360 pairs expected, 360 seen, timed, 0 late, longest 9 cycles after the slot, 3.956 pairs a cycle
    latency: 30 joins timed, 0 not timed, 2853 pairs excused by a held stream, longest 12 cycles after the slot
    BENCH PASS

Backlog at the end of a stream
------------------------------

A probe made for a mutant survivor found joins that miss the bound by one cycle on the RTL of route-15. Each
alternates a key without left tuples (right codes that map to a left code the left stream does not hold) with
a key of several left and right tuples. The specification gives these shapes no rate, but the bound after the
slot holds for every pair of mapped codes. The run ``+test=slow_mixes`` holds four of them, with the rate
misses of design review row W2, and is a listed miss:

.. list-table::
   :header-rows: 1

   * - join (key shapes, left x right, alternating)
     - keys
     - pairs late
     - longest after the slot
     - pairs a cycle
   * - 0x14 and 3x8
     - 6
     - 24 of 72
     - 13
     - 3.000
   * - 0x3 and 5x3
     - 28
     - 4 of 210
     - 13
     - 3.750
   * - 0x4 and 3x3
     - 60
     - 7 of 270
     - 13
     - 3.000
   * - 0x7 and 5x3
     - 28
     - 4 of 210
     - 13
     - 3.750

In the 0x3 and 5x3 join the merge stage spends four cycles on each pair of keys, and the output needs 3.75:

.. list-table::
   :header-rows: 1

   * - cycle
     - mode
     - work
     - records
   * - 1
     - MERGE
     - a run of the 5x3 key starts at left lane 0, and the right tuples of the key before it cannot be taken
       while it is collected
     - none
   * - 2
     - COLLECT
     - the fifth left tuple is taken and collection ends with the first right tuple
     - first record, 5 pairs
   * - 3
     - RUN
     - second right tuple
     - 5 pairs
   * - 4
     - RUN
     - the third right tuple frees the run, and the three tuples of the next key without left tuples are taken;
       the run-end start is blocked, because the right lane after the run's last tuple is below the left head
     - 5 pairs

So output beats go 4, 4, 4 and 3 pairs a key, and both streams are held off. Pairs whose later tuple's stream
was held are excused and counted as due 12 cycles before their exit, so those ahead of the last keys leave
exactly at the bound. The last keys enter with the streams' last beats, are not excused, and wait behind the
queued work, which drains a quarter of a cycle a key slower than the slot rule's four pairs a cycle. The other
joins lose their cycle elsewhere: with a carried split lane the pair budget still counts every pair of that
lane, so right lanes behind it without pairs take a cycle of their own (0x4 and 3x3), and seven or fourteen
pairless right tuples beside one run record a cycle need more cycles than the output (0x7 and 5x3, 0x14 and
3x8). Sweeps of shapes with 60 keys (an absent key of 1 to 8 right tuples, then keys of 2 to 10 left and 2 to
6 right tuples) gave 12 misses in 360 joins, and joins of 8 keys 29 or more in 1,200, all at 13 cycles. A
wider sweep made for a mutant survivor (absent keys of 0 to 14 right tuples, keys of 2 to 10 left and right
tuples, 4 to 60 keys, 69,255 joins run back to back) found 1,342 joins that miss the bound.

Attempt 5: three merge rules, measured and not landed
-----------------------------------------------------

Three changes to the merge stage were measured on a copy of the RTL:

- the run-end start also goes when the right lanes after the run's last tuple are below the new run's key,
  since those lanes have no left partner and the run's tail takes them in that cycle
- the consume chain passes a carried split lane, so lanes after it without pairs go in the same cycle
- in RUN mode, when lanes below the run's key are consumed, the first of several run-key tuples behind them
  gets its record in the same cycle

.. list-table::
   :header-rows: 1

   * - join (60 keys unless given)
     - route-15 RTL: longest, pairs a cycle
     - attempt 5
   * - 0x3 and 5x3, 28 keys
     - 13, 3.750
     - 9, 3.962
   * - 0x4 and 3x3
     - 13, 3.000
     - 8, 3.971
   * - 0x5 and 3x4
     - 13, 3.429
     - 9, 3.956
   * - 0x7 and 5x3
     - 13, 3.750
     - 13, 3.750
   * - 0x8 and 4x4
     - 13, 3.221
     - 8, 4.000
   * - 0x14 and 3x8, 6 keys
     - 13, 3.000
     - 13
   * - sweep of 360 joins (above)
     - 12 misses
     - 2 misses
   * - joins of 8 keys, 1,200
     - 29 or more misses
     - 8 misses

Every other bench run passed with the same figures (latency run worst 12, mix 3.935), synthesis gave 304
cells fewer, the induction proof of the mutant record and the netlist equivalence passed. It was not landed:
the run ``+test=slow_mixes`` still fails (0x7 and 5x3, 0x14 and 3x8), a new miss appeared (0x14 and 4x7 at 8 keys, 12 to 13
cycles), and it was not taken through layout. A fix of the whole family needs the merge stage to pass pairless
right tuples faster than four a cycle (for example dropping queued right beats that lie wholly below the left
head) or a run record that pairs two right tuples, which change the match register, the record queue and the
packer. A right queue that accepts a beat only while the work ahead of it can clear within the bound is the
other way. Each is an architecture change.

Attempt 6: pairless beats dropped, lane-3 starts, next runs past the window
---------------------------------------------------------------------------

The sixth attempt was written into the specification first (section Merge, runs and the run buffer, and the
cycle tables in section Slow mixes, cycle by cycle), then measured on a scratch copy of the RTL with each
change switched on alone and all together. Four changes were measured:

- Pairless right beats are dropped. The beat in the right queue's slot 2, past every view, is judged from
  registers against the left view and the held run's key, and dropped when none of its tuples can have a
  partner. Keys without left tuples then pass at up to eight tuples a cycle once the queue backs up.
- Runs start at lane 3 when the key has exactly one right tuple in view, followed by a larger key or the end.
- COLLECT's next-run start also goes past left lanes that the window consumes in the same cycle, and the ring
  takes the new run's rows straight after the collected ones.
- The fifth attempt's three rules, unchanged.

Each cell gives the longest cycles after the slot and the rate, from the bench's pattern joins with seed 1 (the
shapes of the run ``+test=slow_mixes``, and L x 1 joins for L from 2 to 8 in a scratch copy of the bench). The
joins of the first four rows are not rate-checked, and the rest are held to 3.9 pairs a cycle.

.. list-table::
   :header-rows: 1

   * - join
     - route-15 RTL
     - lane-3 start
     - fifth attempt's rules
     - next-run start past the window
     - pairless beats dropped
     - all four, first version
     - route-16
   * - 0x3 and 5x3
     - 13, 3.750 (4 late)
     - 13, 3.750 (4 late)
     - 9, 3.962
     - 13, 3.750 (4 late)
     - 13, 3.750 (4 late)
     - 9, 3.962
     - 9, 3.962
   * - 0x4 and 3x3
     - 13, 3.000 (7 late)
     - 13, 3.000 (7 late)
     - 8, 3.971
     - 13, 3.000 (7 late)
     - 13, 3.253 (5 late)
     - 8, 3.971
     - 8, 3.971
   * - 0x7 and 5x3
     - 13, 3.750 (4 late)
     - 13, 3.750 (4 late)
     - 13, 3.750 (4 late)
     - 13, 3.750 (4 late)
     - 13, 3.750 (4 late)
     - 9, 3.962
     - 10, 3.962
   * - 0x14 and 3x8
     - 13, 3.000 (24 late)
     - 13, 3.000 (24 late)
     - 13, 3.000 (24 late)
     - 13, 3.000 (24 late)
     - 9, 3.789
     - 9, 3.789
     - 10, 3.600
   * - 3x1
     - 9, 3.000
     - 8, 3.956
     - 9, 3.000
     - 9, 3.000
     - 9, 3.000
     - 8, 3.956
     - 8, 3.956
   * - 1x1 and 2x1
     - 9, 3.000
     - 9, 3.934
     - 9, 3.000
     - 9, 3.000
     - 9, 3.000
     - 9, 3.934
     - 9, 3.934
   * - 1x1, 1x1, 1x1 and 2x1
     - 9, 3.750
     - 9, 3.947
     - 9, 3.750
     - 9, 3.750
     - 9, 3.750
     - 9, 3.947
     - 9, 3.947
   * - 1x1, 1x1, 1x1 and 4x1
     - 9, 3.500
     - 9, 3.962
     - 9, 3.500
     - 9, 3.500
     - 9, 3.500
     - 9, 3.962
     - 9, 3.962
   * - 2 x 1, back to back (120 keys)
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
   * - 3 x 1, back to back (120 keys)
     - 9, 3.000
     - 8, 3.913
     - 9, 3.000
     - 9, 3.000
     - 9, 3.000
     - 8, 3.913
     - 8, 3.913
   * - 4 x 1, back to back (120 keys)
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
   * - 5 x 1, back to back (120 keys)
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
   * - 6 x 1, back to back (120 keys)
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
   * - 7 x 1, back to back (120 keys)
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
   * - 8 x 1, back to back (120 keys)
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
   * - 1 x 1 and 2 x 1, alternating (160 keys)
     - 9, 3.000
     - 9, 3.934
     - 9, 3.000
     - 9, 3.000
     - 9, 3.000
     - 9, 3.934
     - 9, 3.934
   * - 1 x 1 and 3 x 1, alternating (160 keys)
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
     - 8, 4.000
   * - 1 x 1 and 4 x 1, alternating (160 keys)
     - 9, 3.306
     - 9, 3.306
     - 9, 3.306
     - 8, 3.960
     - 9, 3.306
     - 8, 3.960
     - 8, 3.960
   * - 1 x 1 and 5 x 1, alternating (160 keys)
     - 10, 2.981
     - 10, 2.981
     - 10, 2.981
     - 8, 3.967
     - 10, 2.981
     - 8, 3.967
     - 8, 3.967
   * - 1 x 1 and 6 x 1, alternating (160 keys)
     - 9, 3.478
     - 9, 3.478
     - 9, 3.478
     - 9, 3.944
     - 9, 3.478
     - 9, 3.944
     - 9, 3.944
   * - 1 x 1 and 7 x 1, alternating (160 keys)
     - 8, 3.975
     - 8, 3.975
     - 8, 3.975
     - 8, 3.975
     - 8, 3.975
     - 8, 3.975
     - 8, 3.975
   * - 1 x 1 and 8 x 1, alternating (160 keys)
     - 9, 3.564
     - 9, 3.564
     - 9, 3.564
     - 9, 3.956
     - 9, 3.564
     - 9, 3.956
     - 9, 3.956

No change alone fixes both rows of the design review. The lane-3 start fixes 3 x 1 keys and 1 x 1 with 2 x 1,
the next-run start past the window fixes 1 x 1 keys alternating with 4 x 1 to 8 x 1 keys, the fifth attempt's
rules fix 0 x 3 with 5 x 3 and 0 x 4 with 3 x 3, and only the dropped beats fix 0 x 14 with 3 x 8. Together
every join above is within 10 cycles of its slot, and each rate-checked join runs at 3.913 pairs a cycle or
more. The other bench runs (throughput, cases, latency, both random runs) passed with every variant, and the
latency run's rates did not fall: its mixed join stays at 3.935 pairs a cycle and its worst at 12 cycles.

The sweep of the family (absent keys of 0 to 14 right tuples alternating with keys of 2 to 10 left and 2 to 10
right tuples, 4 to 60 keys, 69,255 joins) found 1,342 joins late on the route-15 RTL, 279 of them at 14 cycles,
and none on route-16's RTL, the longest 12 cycles after the slot in 64 joins. The bench's ``+test=sweep`` now
runs it.

The design review of the first version (rows X1 to X5) changed it in three ways:

- A version that judged the beat in slot 3 and kept the verdict in a flag moving with the beat, so that the
  drop came from a register alone, left 14 joins of the sweep late at 13 cycles (0 x 6 and 0 x 7 keys with
  3 x 7 keys), because a beat often reaches slot 2 before the left view has passed its keys. The beat in slot 2
  is now judged directly (row X2).
- A drop skips mapped keys without moving the bound of an unmapped right head, so an unmapped value straight
  behind a dropped beat was compared with a left code that the dropped keys had passed, and gave a wrong or a
  spurious ``PREFIX_TIE`` (row X1, two random seeds of 1,200 and three directed joins). A beat is now dropped
  only when a mapped tuple follows it in slot 3. The sweep stays clean with that condition.
- The latency run's random joins pass at seed 1 only. Over seeds 1 to 60, the route-15 RTL leaves pairs 13 or 14
  cycles after their slot at 22 seeds and the first version at 19 (row X5). Traces of the late joins showed
  keys of several left tuples and no right tuple that took the run path and then a RUN cycle for a record that
  only freed the run. Such a run now ends in COLLECT and gives its entries back, with no record, and route-16's
  RTL leaves pairs 13 cycles after their slot at 12 seeds of 60, none at 14. The rest are random mixes of small
  keys and the mix of 1 x 1, 1 x n and n x 1 keys, and stay open. A join of 1 x 1 keys alternating with 5 x 0
  keys (120 keys) gives 13 cycles without the rule and 8 with it.

Timing came from the direct judgement. It puts a key compare ahead of the queue's slot enables, and synthesis
of the first full version missed the clock by 230 ps by its own estimate, on the ring's occupancy and write
pointer, whose adders came after the late run start. Each of the three late writes (run start, run-end start,
carry) now has its sum formed ahead and chosen last. Synthesis of route-16's RTL estimates a 128 ps miss (on a
path of the pair emitter that the change does not touch, as the estimate relaxes the whole clock once it
misses), and the tree's repair closed it: 42 ps of setup slack at SS after the tree, 35.6 ps after routing.
Synthesis gives 60,475 cells against 58,428 for route-15.

The flat netlist names no unit for its logic, so the growth was split by a synthesis with every module kept in
place (``make synth-units``), run on route-16's RTL and on a copy holding route-15's. Kept borders put both
totals about 1.2% above the flat netlists' areas (18,290 and 17,984 um2), and the difference is nearly the same
(328 against 306 um2). Units whose area moved by more than 0.5 um2:

.. list-table::
   :header-rows: 1

   * - unit
     - route-15 RTL
     - route-16 RTL
     - change
   * - ``u_merge_core``
     - 7,408 cells, 946.9 um2
     - 8,993 cells, 1,144.0 um2
     - +197.1 um2
   * - ``u_right_window`` (right queue)
     - 10,803 cells, 1,652.4 um2
     - 11,339 cells, 1,763.7 um2
     - +111.3 um2
   * - ``u_output_packer``
     - 6,276 cells, 968.9 um2
     - 6,618 cells, 983.3 um2
     - +14.4 um2
   * - ``u_left_window``
     - 6,984 cells, 1,063.7 um2
     - 7,106 cells, 1,068.6 um2
     - +4.9 um2
   * - ``u_run_buffer``, ``u_exception_queue``
     - 1,971.3 um2 together
     - 1,971.4 um2 together
     - +0.9 and -0.8 um2
   * - whole block
     - 61,553 cells, 18,176.6 um2
     - 64,090 cells, 18,504.4 um2
     - +327.8 um2

The output packer and the left window did not change, so their 19 um2 is synthesis noise of a changed
neighbourhood. The growth is logic: the registers of both units stay within 0.5 um2. The die-area goal stays
open at 38,969 um2 against 38,300 (``signoff/pending``).

Misses left by attempt 6
~~~~~~~~~~~~~~~~~~~~~~~~

Two targets of the attempt are missed, and both stay listed in ``signoff/pending``: the die-area goal above,
and the bound at seeds of the latency run other than the committed one (design review row X5). ``make
latency-seeds`` runs the latency run of the current bench at seeds 1 to 60, here on route-16's RTL and on a
copy holding route-15's:

.. list-table::
   :header-rows: 1

   * - latency run, seeds 1 to 60
     - route-15 RTL
     - route-16 RTL
   * - seeds with pairs later than 12 cycles after their slot
     - 22 (longest 14 cycles)
     - 12 (longest 13 cycles)
   * - seeds with a join below its rate
     - 60 (the joins that this attempt fixed, at every seed)
     - 1 (the mix of 1 x 1, 1 x n and n x 1 keys at 3.898 pairs a cycle)
   * - seeds with random joins that the bench could not time
     - 22
     - 22

Traces of the 15 late joins on route-16's RTL gave the cause. In each, both streams were held for most of the
join, so the excused pairs leave exactly at the bound, and the pairs that are not excused (those of the
streams' last beats) have no slack left: a single output beat of fewer than four pairs in the drain then gives
13 cycles. In the random mixes of small keys the short beats come from the merge stage, mostly from keys of
three left tuples in lanes 2 to 4, which take the run path at three pairs a cycle, and from a split last right
tuple that is not carried while a key behind it could start a run at lane 3. In the mix of wide keys the
merge stage is ahead and records wait in the queue, but a beat draws on two records at most, so a small window
record made beside a run start at lane 1 leaves a beat of two or three pairs. Directed joins of 16 and 18 keys
reproduce both (row X5). A fix needs a third record in a beat, a lane-3 start that yields to a carry and a
second left lookahead tuple; it was not built. The joins that the bench could not time hold a right beat with
a bank conflict, which keys without right tuples make possible in shapes 2 and 3; with that condition relaxed
in a probe copy of the bench, none of them has a late pair.

Attempt 7: full beats in the drain after a held join
----------------------------------------------------

The seventh attempt takes on the two causes of design review row X5. It was written into the specification
first (sections Merge, runs and the run buffer, Modes, Pair path, and the cycle tables in section Drains after a
held join, cycle by cycle), then built in three parts, each measured alone on a scratch copy of the RTL and
then all together:

- Third record in a beat (pair path). The packer fills a beat from the rest of the record it holds, the record
  in the pair select register and the first pairs of the record at the head of the queue. The head moves into
  the pair select register in the same cycle with the pairs already sent taken off.
- Lane-5 key end (merge stage). The left head window registers whether the lookahead holds the last tuple of
  its key, from a compare with the queued tuple behind it. A key that fills lanes 2 to 4 and is seen complete
  waits and is paired in the window, unless the right view shows at most one right tuple of it.
- Lane-3 start yields to a carry (merge stage). A carry is made beside a key at lane 3, whose run waits.

Before the parts were built, the latency rule for bank conflicts went into the specification, so that the
bench times every join (section Pipeline and latency). Seeds 1 to 60 of the latency run and the two directed
joins of ``+test=drains`` were used to build and compare the parts. Seeds 61 to 200 were run once the whole
change passed those, and on route-16's RTL at the same time.

.. list-table::
   :header-rows: 1

   * - RTL, seeds 1 to 60
     - seeds with late pairs
     - longest
     - seeds below rate
     - drain join A
     - drain join B
   * - route-16
     - 12
     - 13
     - 1 (3.898)
     - 13, 1 late
     - 13, 3 late
   * - third record alone
     - 3
     - 13
     - 0 (3.931)
     - 13, 1 late
     - 12
   * - lane-5 key end alone
     - 8
     - 13
     - 1 (3.898)
     - 12
     - 13, 3 late
   * - lane-3 start yields alone
     - 10
     - 13
     - 1 (3.898)
     - 12
     - 13, 3 late
   * - both merge-stage rules
     - 6 (all in the mix of wide keys)
     - 13
     - 1 (3.898)
     - 11
     - 13, 3 late
   * - all three (route-17)
     - 0
     - 12 (2 seeds)
     - 0 (3.931)
     - 11
     - 12

The rows of the single parts were measured with the bench before its bank-conflict rule, which left the joins
with a conflict untimed at 22 seeds; the first and last rows are from the bench with the rule, where every join
is timed. The whole bench list and the sweep passed on every row, and a comparison of every rate and
longest-latency line of the bench list and the 60 seed logs with route-16's found none worse on the merge-stage
rows. On the pair-path row every rate rose or stayed, the mix of wide keys from 3.935 to 3.946 and the 1 x 1
and 6 x 1 join of ``+test=slow_mixes`` from 3.904 to 3.942. The same comparison of the whole change against
route-16's RTL, join by join over the bench list (47 joins that both benches run) and over seeds 1 to 60 with
the drain joins (1,322 joins), found no join with a lower rate or a longer latency, and the whole sweep passed
with no late join, longest 12 cycles, as on route-16.

``make latency-seeds`` at seeds 1 to 200, its default from this attempt on, on both RTL versions:

.. list-table::
   :header-rows: 1

   * - latency run, seeds 1 to 200
     - route-16 RTL
     - route-17 RTL
   * - seeds with late pairs
     - 45 (13 cycles)
     - 5 (13 cycles, seeds 80, 98, 119, 148 and 182)
   * - seeds with a join below its rate
     - 1
     - 0
   * - seeds with bank-conflict joins, all timed
     - 69 (longest 13 cycles in them, 4 late pairs at seed 120)
     - 69 (longest 10 cycles in them)
   * - drain joins with late pairs
     - 2 of 2
     - 0 of 2

The five late seeds of route-17 are all the mix of 1 x 1, 1 x n and n x 1 keys (join 35), with 3 to 8 pairs
at 13 cycles. The trace of seed 80 shows the cause, which is not the drain. A run of 23 left tuples starts at
lane 2 behind three short runs started in consecutive cycles, which left the view four cycles behind the
input. The run's record is made ten cycles after its first tuple entered, and its first pairs leave three
cycles later. The run budget in section Pipeline and latency gives runs of 22 to 25 nothing in hand, and the
lag of the view behind short runs costs one more cycle. A fix needs the run's first pairs sooner, for example
a first record before the collection ends, which was not built.

The review of the change also found a join that misses the bound, keys of 1 x 1, 1 x 1 and 3 x 3 at full rate:
the 3 x 3 key waits in lanes 2 to 4 while the window takes the two one-to-one keys ahead of it, so the merge
stage sends 4, 2 and 4 pairs in three cycles, and 3 pairs leave 13 cycles after their slot at 3.607 pairs a
cycle (route-16's RTL: 8 late at 2.750). It is the third directed join of ``+test=drains`` and stays a listed
miss (design review row X6).

The change adds 2,872 cells and 348 um2 to the synthesized netlist (63,347 cells of 18,638 um2 against
60,475 of 18,290), and route-17's outline at 53% is 181.9 x 218.2 um (39,689 um2), over the goal of
39,000 um2, which is listed in ``signoff/pending``. ``make synth-units`` (three threads, as for route-16's
figures) gives the growth by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - route-16 RTL
     - route-17 RTL
     - change
   * - ``u_output_packer`` (third record: window pair select, run buffer read)
     - 6,618 cells, 983.3 um2
     - 7,960 cells, 1,153.0 um2
     - +169.7 um2
   * - ``u_left_window`` (key end of the lookahead)
     - 7,106 cells, 1,068.6 um2
     - 7,406 cells, 1,112.1 um2
     - +43.5 um2
   * - ``u_pair_emitter`` (queue head sent in part)
     - 8,750 cells, 1,746.9 um2
     - 8,867 cells, 1,775.2 um2
     - +28.3 um2
   * - ``u_run_buffer`` (third record's read index)
     - 9,104 cells, 1,571.2 um2
     - 9,351 cells, 1,598.5 um2
     - +27.3 um2
   * - ``u_merge_core``
     - 8,993 cells, 1,144.0 um2
     - 8,802 cells, 1,132.2 um2
     - -11.8 um2
   * - ``u_right_window`` (unchanged logic)
     - 11,339 cells, 1,763.7 um2
     - 11,242 cells, 1,761.6 um2
     - -2.1 um2
   * - total with every module kept
     - 64,090 cells, 18,504.4 um2
     - 65,807 cells, 18,759.4 um2
     - +255.0 um2

The unit figures move by up to 300 cells between runs with other thread counts, in units that did not
change, so only the larger entries are read as the change's. Layout of route-17 is in ``route_17.rst``.

Measure without the hold-off excuse
-----------------------------------

Up to release 1.3 the bench excused a pair when the ``tready`` of its later tuple's stream was low between
that tuple's entry and the pair's exit, and counted it as due 12 cycles before its real exit. That ``tready``
is the unit's own output, so the excuse hid the unit's own backlog (design review row Z1). The bench now times
every pair from its slot with only the slot and bank-conflict rules. We ran it on route-19's RTL, which has
release 1.3's merge and pair path unchanged.

``+test=latency`` at seed 1 fails only on the eight RUN_DEPTH probe joins, each with pairs 15 cycles after
their slot::

    ERROR [latency] cycle 5759: join 42 pair 12 (left code 1045): out in cycle 5751, 15 cycles after its slot
    (cycle 5736), tuples counted as entering in cycles 5736 and 5735

Its random joins stay within 12 (30 joins, longest 12). ``+test=drains`` leaves 12 and 25 pairs 13 cycles after
their slot in its second and third joins (with the excuse: 12 and 13 cycles). The whole sweep (``make sweep``,
69,255 joins) has no late pair, longest 12. Every other run of the bench list passes.

``make latency-seeds`` over seeds 1 to 200:

.. list-table::
   :header-rows: 1

   * - join
     - seeds late, with the excuse (release 1.3)
     - seeds late, without it
     - longest after the slot
   * - the eight RUN_DEPTH probes
     - 0
     - 200
     - 15
   * - mix of 1 x 1, 1 x n and n x 1 keys
     - 5
     - 68
     - 14
   * - random 0-3 x 0-3 keys
     - 0
     - 7
     - 14
   * - random 0-2 x 1-6 keys
     - 0
     - 4
     - 13

No join is below its rate, and the 69 seeds with bank conflicts are all timed, longest 12 cycles.

The probes' figure follows the run length. ``make latency-lengths`` runs the latency run with the bench's run
depth set to each length, so that the probes carry runs of that length while the unit keeps its depth of 24.
A run of ``L`` tuples whose first tuple is in lane ``j`` leaves its first pair ``9 + floor((L + j) / 4)``
cycles after its slot (lane 0: 11 at 8 tuples, 12 at 12, 13 at 16, 14 at 20, 15 at 24). The run's first pair
is due when its first left tuple enters, but a run longer than ``RUN_DEPTH`` gives no pair, so the pair waits
until the run's end is seen. A run of 16 tuples, the smallest run buffer that the requirements accept, already
gives 13 cycles, so no depth in the accepted range meets the bound, and we keep 24. The late joins are listed
in ``tests/latency_misses.txt``, which ``make latency-seeds`` now holds the runs to, and in
``signoff/pending``.

Attempt 8: runs without pairs, and a search for the longest exit
----------------------------------------------------------------

Three joins added to the latency run (keys of several left and right tuples and left-only runs ahead of a long
run) left pairs 24, 30 and 22 cycles after their slot at seed 1 on release 1.4's RTL. A per-cycle trace of the
first join (a scratch bench that prints the merge mode, ring occupancy and record queue count) showed the
cause that the specification gave: when a left-only run ended while the match register was full, the run went
to RUN and freed its entries by a record of its own, which waited behind the 17 x 5 key's records. The ring
filled with such runs, and the 21 x 1 run behind them could not be collected until those records had left.

The change lets a run without a right tuple wait in COLLECT for the match register, as a run with one right
tuple already did, and give its entries back there without a record. It is one term in the collection's done
condition (commit 063c116). The three joins then give 12, 18 and 22 cycles, in the latency run and as first
joins after a reset. The message of commit 063c116 quotes 13 and 15 for the last two, which are the first late
pairs' figures that ``make latency-seeds`` read at the time (design review row Z7).

.. list-table::
   :header-rows: 1

   * - run, route-20 RTL
     - result
   * - bench list (``make sim``)
     - every run passes but the listed latency run
   * - ``make sweep``
     - 69,255 joins, 0 late, longest 12
   * - ``make latency-seeds``
     - no join below its rate; the two joins at 22 and 18 at every seed, the other rows unchanged
   * - mutant proofs and induction proofs
     - pass (the negatives fail as intended)

The 15-key join still leaves pairs 22 cycles late, and traces of it and of joins found by a scratch search
showed two further causes that the change does not touch. A run still holds its entries while the records of
keys of several right tuples ahead of it wait, and the merge stage works through the tuples queued ahead of a
run (keys without left tuples, RUN records one a cycle) before it collects the run. Where keys of many pairs
alternate with left-only runs and long runs, each late run starts from the delay of the pairs ahead, and a
trace of a 100-key join found by the scratch search shows the first pair of successive keys leaving 8, 13, 16,
18, 21, 25, 27, 28, 31 and finally 43 cycles after its slot, at 3.815 pairs a cycle against the slot
schedule's four. Repeating a 33-key block of that join 1 to 16 times gave 25 cycles at every length in a
scratch run, so the delay does not grow without end in that shape.

``make latency-search`` is the committed form of that search. It runs joins of up to 120 mapped keys at full
rate, each after a reset and a map load, and keeps changing the joins with the longest exit. Over 400
generations (96,000 joins, about 25 minutes with four workers beside the sign-off) the longest exit rose from
35 (a start join) to 39 by generation 148 and to 43 by generation 299, and stayed there. The listing and its
replay are in ``tests/latency_search.txt``.

A scratch copy of the RTL with a ring of 60 entries in place of 44 took the listed joins of 35 and 43 cycles
to 15, and left the 15-key join at 22 and the 21-key join at 18. A search of 36,000 joins on that copy, from the
listed joins, found 39 cycles within 150 generations, so a larger ring moves the joins that fill the ring but
not the longest exit. The copy was not synthesized and is not part of any layout.

No upper limit is derived. A count from the stores alone (every pair ahead of a due pair is held in the right
queue and its path, the ring or the pair path) reaches several hundred cycles, because one right tuple can
carry 24 pairs, and an argument that the unit makes progress in every cycle would be needed on top of it, which
nothing checks. The longest exit over all legal joins therefore stays open, with the own row
``latency_bound``. Meeting 12 cycles needs pairs that leave before a run's end is seen, and a ring or pair path
that does not hold a run behind the records of earlier keys.

Probe joins traced, and a deeper left queue
-------------------------------------------

The RUN_DEPTH probe joins were traced cycle by cycle in a scratch copy of the bench on the route-20 RTL, to
find where the 15 cycles of a run of 24 go. The run's first beat enters in cycle 0 of the trace and its pair
is due then. The keys ahead of the run wait for the right stream, which opens a cycle after the left and whose
map path is two stages longer, so the merge stage starts the run's collection in cycle 5. The left input fills
meanwhile and the unit holds the left stream off for three cycles. Collection then moves four tuples a cycle,
ends in cycle 12 when the next key reaches the lookahead, and the first four pairs leave in cycle 15.

The hold-off is not the cause. A scratch copy with a left queue of six beats in place of four took the hold-off
away and left every figure unchanged:

.. list-table::
   :header-rows: 1

   * - join (scratch runs, seed 1, each after a reset)
     - left queue of four beats
     - left queue of six beats
   * - 24 x 1 alone
     - 11
     - 11
   * - 1 x 0, 24 x 1
     - 14
     - 14
   * - probe: one-to-one keys, left-only keys, 2 x 1, then 24 x 1
     - 15
     - 15
   * - the 11-key join of the latency run
     - 12
     - 12
   * - the 15-key join of the latency run
     - 22
     - 22

In the second row the left stream is no longer held off, but the collection still starts six cycles after the
run's first beat, because the left-only key ahead of it needs the right view, and it never catches up at four
tuples a cycle. A run's first pair therefore leaves late whenever its collection starts late, and the keys
ahead decide that. The copy was not synthesized.

The 43-cycle join of ``tests/latency_search.txt`` repeated 1, 2, 3, 4 and 6 times within one join (scratch
runs) gave 43, 41, 41, 41 and 41 cycles, so that shape does not grow without end either.

Two further searches of 400 generations each were run in scratch folders on the same RTL. From the start joins
with seed 2 and up to 120 keys, the longest exit reached 46 cycles (59 keys). From the nine joins of the
listing (the start joins and the four 43-cycle joins) with seed 3 and up to 200 keys, it reached 44 cycles by
generation 122 and 47 (80 keys) by generation 124, and stayed there. ``make latency-search`` now runs the second
of these (its start list holds those nine joins, ``LATENCY_SEARCH_SEED`` is 3 and ``LATENCY_SEARCH_KEYS`` 200),
and ``tests/latency_search.txt`` is its listing. Joined end to end in one join (scratch runs), the 47- and
46-cycle joins gave 47 cycles one way round and 44 the other, and the 47-cycle join three times over 47. So far
the longest exit found has risen with the search's effort and not with the length of a join.

Why no limit is derived. Timed from the slot, a pair leaves late only through cycles in which the unit's output
carries fewer than four pairs while the slot schedule carries four, and those cycles come from the merge
stage's own work on each key (a collection that starts late, one RUN record a cycle, right tuples without a
partner, waits for ring room), which the slot schedule does not allow for. A limit then needs both a count of
the pairs that the unit can hold (over a thousand, since every right tuple in the right queue and the map path
can carry 24 pairs) and a proof that the merge stage and the pair path work through what they hold at a least
rate. That proof was not made: the project's k-induction proofs close on the merge core with its exception
queue under free inputs, not on the whole unit.
