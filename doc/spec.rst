Merge-join unit: specification
==============================

The merge-join unit joins two sorted tuple streams whose codes come from two different dictionaries. Right
codes are translated into the left dictionary's code space through eight map banks. The two head windows are
compared four tuples against four, left runs of one key are held in a run buffer, and the join pairs leave on
a 512-bit stream. Right values that the map cannot place are ordered by comparing 16-byte string prefixes read
from the tail stores. The accelerator carries 16 copies of the unit behind its column scan units.

The block is built flat in ASAP7 for 850 MHz at SS (0.63 V, 100 C). It has about 47,000 cells and 12 SRAM
macros, full scan, clock gating, memory BIST behind an IEEE 1149.1 TAP, and a power grid on M8 and M9.
Signals, formats, configuration packets, exception records, the TAP registers and the reset behaviour at the
ports are given in the interface specification. This document covers how the unit does it, and the floorplan,
clocking, test and power plan that chip integration needs.

.. _function:

Function
--------

Keys and the map
~~~~~~~~~~~~~~~~

Each tuple gets a 33-bit key, and the merge orders and matches tuples by key alone.

- A left tuple with code ``c`` has key ``2c+1``.
- A right code below 2048 reads map bank ``code[2:0]``, row ``code[10:3]``. An exact entry gives the key of
  its left code, and an absent entry gives the even key just below it, which matches nothing.
- An unmapped entry is never ordered or matched by its key. Its value is placed against the left codes by the
  tail window and, inside the window, by a prefix compare (below).
- An invalid entry and a code of 2048 or more are reported and dropped.

The lookup turns each right tuple into a right entry before it reaches the right head window. The status
format is that of the interface specification, section Keys and the map. The queues leave out the fields that
can be formed from the rest of an entry, except the right entry's out-of-range flag:

.. list-table::
   :header-rows: 1

   * - queue entry
     - fields (bits)
     - formed where it is read
   * - left, 80 bits
     - code (32), row ID (48)
     - key ``{code, 1}``
   * - right, 116 bits
     - kind (2), key (33), out of range (1), code (32), row ID (48)
     - tail slot ``key[9:1]`` of an unmapped entry, record type of an error entry (``OUT_OF_RANGE`` when the
       flag is set, else ``INVALID_ENTRY``)

The key field of a right entry carries the map entry's 32-bit field with the exact bit appended. For an
unmapped entry, key bits 9 to 1 are its tail slot, and nothing compares the field as a key. The bounds, run
compares and probes are gated to mapped lanes, and the key is even, so it never equals a left key ``2c+1``.
Bits 31 to 9 of an unmapped map field therefore have no effect.

The out-of-range flag could be formed from the code, since on every valid lane it is set exactly when the code
is 2048 or more. It is kept (24 flip-flops over the six beats) so that the merge stage picks the record type
without a 21-bit compare.

Release 1.2 stored the left key, the tail slot and a 4-bit record type as well (113 and 128 bits). Both forms
give the same values at every use, and the ports were seen to behave the same in every cycle of the bench
list, the latency run at seeds 1 to 200, the drain joins and the whole sweep (``make occupancy-compare``
against ``runs/port_digests.txt``).

Merge, runs and the run buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each cycle the merge stage sees four lanes of each head window plus the first queued tuple behind them
(lane 4, the lookahead). On the left it also sees whether the lookahead holds the last tuple of its key,
which the left head window finds by comparing it with the queued tuple behind it (lane 5). It consumes up to
four tuples a side and forms up to four window pairs. A right tuple is paired as soon as every left tuple of
its key is in view, whether or not the right run of that key goes on, and the left tuples stay in view until
the last right tuple of their key has been taken. Pairs of several keys
therefore share a cycle, so one-to-one keys and keys of one left and many right tuples flow at four pairs a
cycle.

A left run that reaches the lookahead is collected into the run buffer, four tuples a cycle, while the rest of
the view goes on. No right tuple of that key is consumed before the run is complete. A complete run is paired
by run records, one for each right tuple of its key. Each record names the run's place in the buffer, and the
pair path reads the buffer and sends the run's pairs at four a cycle, packed with the pairs of the records
around it. The merge stage does not wait for that, so the next run is collected while the last one is still
being sent, and a run with one right tuple costs the merge stage no cycle of its own.

The run buffer is a ring of 44 left row IDs. A run holds at most ``RUN_DEPTH`` entries, and the rest of the
ring takes the next run while the last one is read. A run's record is made in cycle ``D``, the packer reads its
first four entries in ``D+2`` at the earliest and frees them as it reads, and the merge stage sees the free
pointer move in ``D+3``. By then the next run can have taken four entries in each of ``D`` to ``D+2`` and needs
four more, so back-to-back runs of 24 need 24 + 16 = 40 entries. We add one four-lane group for a packer that
is still sending the run before, which gives 44. Entries of a run are freed in order as the packer reads the
run's last record. A run whose last record did not free them (one ended by a larger key, a larger unmapped
value or the end of the right stream, or a run without a right tuple whose end the right view did not yet show
when its collection ended) sends one record that only frees them. A run that the right view shows without a
right tuple gives its entries back at the end of its collection (section Modes). A run longer than
``RUN_DEPTH`` gives no pairs and goes to the exception channel. Its entries are dropped when the run is
complete, and no further entries are written once it has ``RUN_DEPTH``.

A run's entries stay taken while its records wait in the pair path, so a run that follows keys of several
right tuples can wait for ring room, and its first pair, which waits for the run's end, then waits for the
pairs ahead as well. Collection also waits while the merge stage works through tuples queued ahead of the run.
Both delays cost latency, not only rate (section Pipeline and latency gives the figures).

``RUN_DEPTH`` is 24, the planned depth. A run's first pair waits for the end of its collection, so longer runs
leave it later: in the latency run's RUN_DEPTH probe joins, timed from the slot, a run of 16 tuples leaves it 13
cycles after and a run of 24 leaves it 15 cycles after (section Pipeline and latency). No depth that the
requirements accept (16 to 28) meets the bound for its longest runs, so the latency does not choose among them. We
keep 24, because the ring rule (the depth plus 20) then gives a whole number of four-lane groups, 44. With the
record queue the netlist is above the requirements' estimate of 47,000 cells at any depth, so the count does not
argue for the top of the range. The planned size is corrected accordingly. The block is about 60,000 cells at
synthesis and 74,000 after layout (route-20 has 60,290 and 74,400, not counting its 6,785 taps).

Four rules keep wide and mixed keys at four pairs a cycle. The run record "Wide-key latency attempts"
gives each one's figures alone and together.

- Record queue. Behind the pair select register a queue holds six ranked records, so the merge stage goes on
  while the packer sends a long run. Without it a run of 24 with one right tuple stops the merge stage for
  five cycles, and a mix of 1 x 1, 1 x n and n x 1 keys runs at 3.44 pairs a cycle. The queue takes only
  records that the pair select register cannot, so it adds no cycle when the packer keeps up. It holds 6 x 609
  bits (3,654 flip-flops).
- Carried remainder. A split right tuple that is the last of its key (the right lane after it holds a larger
  mapped key, or the right stream ends there) does not stay in view. The left lanes it has not yet been paired
  with are written to the ring, and the next match record carries them as a run record for that right tuple,
  ahead of its own window pairs, so the key's left tuples leave the window in the cycle of the split. Keys of
  three left tuples and two or three right tuples then go at four pairs a cycle, not three. A carry needs four
  free ring entries, is not made in a cycle that could start a run at lanes 0 to 2, and takes its partners
  from one block of lanes. A start at lane 3 yields to it (below).
- First record at the end of collection. A complete run whose first right tuple is in view with a second one
  behind it gets that tuple's record in the cycle that ends the collection, and the rest follow in RUN, one a
  cycle. Before, that cycle made no record.
- Runs start from lanes 0 to 2 (and from lane 3 under the sixth attempt's rule below). A key that fills
  lanes 2 to 4 starts a run at once. Keys of 1 x 1, 1 x 1 and 5 x 2, repeated, then take three cycles a
  group, not five.

The sixth attempt adds five rules, and keeps the three of the fifth, so that the merge stage keeps the output's
pace where keys without left tuples alternate with keys of several left and right tuples, and for keys of a
few left tuples and one right tuple (design review rows W1 and W2). The run record "Wide-key latency
attempts" gives their figures, alone and together, in section Attempt 6.

- Pairless right beats are dropped. A mapped right tuple has no left partner, now or later, when the left
  stream is in order, its key is below the lookahead ``Lq`` (or the left stream's last tuple is in view), it
  equals no valid left lane in view, and it is not the key of a run held in COLLECT or RUN. Each cycle the
  merge stage judges the right queue's beat in slot 2 by that rule, from registers only. Slots 0 and 1 hold
  the view and the lookahead, so slot 2 lies past the view and past every view that the cycle can load. The
  beat is dropped in that cycle, and the slots behind it move up by one more, when every valid tuple of it is
  such a tuple, slot 3 holds a beat whose first tuple is mapped, and the queue does not hold the right
  stream's last beat. An unmapped or error tuple keeps its beat.
- The mapped first tuple of slot 3 is there for the unmapped bound (section Bounds). ``key(R[u-1])`` is the
  key of the last mapped right tuple consumed, and it moves only as the window consumes, so a dropped beat
  does not move it. The mapped tuple behind the dropped beat is consumed before any later unmapped head is
  compared, and moves the bound past the dropped keys. Without that, an unmapped head straight behind a
  dropped beat was compared with a left code that the dropped keys had passed, and reported a wrong or a
  spurious ``PREFIX_TIE``.
- Runs start at lane 3 when exactly one right lane holds the key and the lane after it holds a larger key or
  the right stream's end (section Modes). A key of two or three left tuples in lanes 3 and 4 then takes the
  run path and leaves the window with the key before it, and back-to-back 3 x 1 keys go at four pairs a
  cycle, not three.
- The next-run start of COLLECT also goes past left lanes that the window consumes in the same cycle, and the
  ring takes the new run's lanes straight after the collected ones. Keys of one left tuple and of four to eight
  left tuples, alternating, then start a run in every cycle that ends one.
- A run without a right tuple ends in COLLECT. When the collection ends, fits ``RUN_DEPTH``, and the first right
  lane not below the run's key holds a larger mapped key or the right stream's end, the run has no pair. It
  waits in COLLECT until the match register can take a record, as a run with one right tuple does. In that
  cycle its entries are given back (the write pointer returns to the run's first entry), no record is made, the
  window rules go on for the lanes past the run, and the mode returns to MERGE. A run without pairs therefore
  never holds ring entries behind the records ahead of it.
- The three rules of the fifth attempt: the run-end start when the right lanes after the run's last tuple are
  below the new run's key, the consume chain past a carried split lane, and the first record in RUN behind
  right lanes below the run's key (sections Consumable lanes and Modes).

The seventh attempt adds two rules for random mixes of small keys (design review row X5), where the streams
are held for most of the join and a single short output beat in the drain makes a pair late.

- A key that fills lanes 2 to 4 waits, as a key seen only in lanes 3 and 4 does, when the lookahead holds the
  last tuple of its key, unless the right view shows that the key has at most one right tuple. The key of
  three left tuples then reaches lanes 0 to 2 in the next cycle and is paired in the window, split and
  carried, at four pairs a cycle. On the run path it went at three pairs a cycle for each of its right tuples
  after the first. The right view shows at most one right tuple when exactly one right lane holds the key and
  the lane after it holds a larger key or the right stream's end, or when the first right lane not below the
  key holds a larger key or the right stream's end. Such a key still starts at lane 2, because its run ends in
  COLLECT with one record or none, and waiting would only take fewer left tuples in that cycle. A first
  version that always waited ran the join of alternating 2 x 1 and 3 x 0 keys of the run
  ``+test=slow_mixes`` at 1.333 pairs a cycle instead of 1.500.
- A start at lane 3 yields to a carry. When a split right tuple that is the last of its key can be carried in
  the cycle, the run at lane 3 waits, and its key moves down to be paired in the next cycle, in the window or
  by a run from a lower lane. Before, the carry was not made, the split tuple stayed in view, and the next
  cycle sent its remaining one or two pairs alone.

A key of three left tuples in lanes 2 to 4 still takes the run path when the tuple behind the lookahead is not
yet in the left queue, since it cannot then be told from a longer run. A key of two or three left tuples
straight after a run with one right tuple also takes the run path when fewer than two of its right tuples are
in view (the next-run start of COLLECT).

Unmapped codes
~~~~~~~~~~~~~~

An unmapped right value lies strictly between left codes ``TAIL_BASE - 1`` and ``TAIL_BASE + 512``. Against a
left code below that window the left tuple is smaller, and against one above it the right tuple is smaller.
Inside the window the 128-bit prefixes of the two values are compared, at one comparison every three cycles.
The right prefix comes from the right tail stores at the entry's slot and the left prefix from the left tail
stores at slot ``code - TAIL_BASE``.

An unmapped right tuple forms no pair. Equal prefixes send it to the exception channel with the left code
that it tied, and the right tuple is consumed. The left codes of a join ascend in string order, so the
reported code is the first candidate. A later left code with the same 16-byte prefix can be the true match,
which the host checks, as the interface specification says in section Unmapped codes and prefix ties.

Joins and configuration
~~~~~~~~~~~~~~~~~~~~~~~

The configuration decoder holds the join state. Its rules at the ports are in the interface specification,
sections Joins and Configuration.

- Configuration beats are decoded only while no join is open. They write ``TAIL_BASE``, one map row across up
  to eight banks in a cycle, or one slot pair of a tail side in a cycle.
- A join opens with the first left data beat. ``right_tready`` is held low outside a join, so no right code is
  looked up before the configuration that precedes the join has been written.
- Only a data beat with ``left_tlast`` ends the left stream. The ``left_tlast`` of a configuration beat only
  ends the configuration packet.
- The configuration-loaded flag is cleared by ``rst_n`` and by the start of a BIST march, and set by the last
  beat of a configuration packet. A join that opens while it is clear is latched as a drain join. It reports
  ``NO_CONFIG`` once, consumes both streams without pairs and closes with an empty ``out_tlast`` beat.
- The join closes when the ``out_tlast`` beat is accepted. Both head windows are then cleared, so two joins
  do not share a queue.
- A BIST request waits while a join is open. Between joins the decoder reports the datapath quiet (no join
  open, no beat in the left skid buffer, no write pending) to the BIST controller.

.. _merge-decision:

Merge decision
--------------

The decision reads both views, decides what each side consumes, loads the match register and moves both
window offsets, all in one cycle. It is written as flat logic over ten 33-bit keys: 16 equality compares,
the order compares against the bound, and a count of the pairs against four. The left key end at the
lookahead comes from a register. The left head window forms it for each of the five views it can load, from
the queued tuples, so the tuple behind the lookahead adds no compare to the decision.

Bounds
~~~~~~

A tuple can be consumed only when no tuple still to come can change what it pairs with. Each side gives a
bound, a key below which no later tuple of that side can fall.

- ``bound_left`` is infinite when the left stream's last tuple is in view or the stream has ended. Otherwise
  it is the key of the lookahead ``Lq`` if valid, else the key of the last valid left lane (the next tuple can
  still equal it). With no valid lane nothing that depends on it is consumable.
- ``bound_right`` is formed the same way over the right lanes, up to a barrier. The first right lane ``u``
  that is unmapped or an error cuts the view. For an unmapped lane the bound is the larger of
  ``key(R[u-1])`` and ``2*TAIL_BASE``, since its value is at least that. For an error lane it is
  ``key(R[u-1])``, or nothing when ``u`` is 0. For ``u`` of 0, ``key(R[u-1])`` is the key of the last mapped
  right tuple consumed. A pairless beat dropped from the right queue does not move it, which is why a drop
  needs a mapped tuple behind the beat (section Merge, runs and the run buffer).
- ``B`` is the smaller of the two.

Consumable lanes
~~~~~~~~~~~~~~~~

- A right lane before the barrier is consumable when its key is below ``bound_left``, since every left tuple
  of that key is then in lanes 0 to 3. Its pairs are all the left lanes in view with its key.
- A left lane is consumable when a later left lane or the end of the left stream shows that its key is
  complete, its key is below ``bound_right``, and every right lane in view with its key is consumed in the same
  cycle. With no right lane of its key in view it has no pair.
- The pair budget is four a cycle, and it counts window pairs only. Right lanes are taken in order while the
  pairs of the lanes taken so far add up to four or fewer, so a right lane with four left partners is taken
  alone, unless the next lane is split and carried (below).
- The first right lane whose pairs overrun the budget is split. Lane 0 never overruns it, since a right lane
  has four pairs at most. When the split lane is consumable and every lane ahead of it is consumed, it sends
  as many of its pairs as the budget still holds (possibly none), in left lane order, and stays in view. The
  next cycle it is
  right lane 0, sends the rest of its pairs and is consumed. Its left partners are not consumed before then.
- A split lane that holds the last right tuple of its key is consumed in the cycle of the split, with its left
  partners, in MERGE only, when no run can start at lanes 0 to 2 in that cycle (no left lane from 0 to 2
  begins a run suffix), its left partners are one block of lanes, and four ring entries are free. A run that
  could start at lane 3 waits for such a carry. Its key's left partners
  are one block whenever the left stream is in order. The partners that it has not been
  paired with are written to the ring, and the next match record carries them as a run record of that right
  tuple, ahead of its window pairs. The record frees the entries as the packer reads them. Right lanes after
  such a lane that have no window pair are consumable as if they fitted the budget, so right tuples without a
  left partner behind a carried tuple go in the same cycle.
- Each side consumes the prefix of consumable lanes, and consumption never passes a lane that is not
  consumable.
- Window pairs are right lane major and left lane minor. Left lanes of a run being collected form no window
  pairs, and right lanes with that run's key are not consumed by the window rules.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - mode
     - behaviour
   * - MERGE
     - No run held. The consumable lanes are consumed and the 16-bit match matrix goes to the match register
       with the tuples in view. If the left lanes from some lane ``k`` on all hold the key of the lookahead,
       ``k`` is 0 to 2, and every lane before ``k`` is consumed, lanes ``k`` to 3 start a run in the run buffer
       and the mode becomes COLLECT. A key seen only in lanes 3 and 4 waits until it reaches lane 2 or lower,
       so that a key of two left tuples and several right tuples is paired in the window. It starts at lane 3
       at once when exactly one right lane holds its key and the right lane after that one holds a larger key
       or the right stream's end, unless a split right tuple can be carried in that cycle. A key that fills
       lanes 2 to 4 waits in the same way when the lookahead holds the last tuple of its key, unless the right
       view shows at most one right tuple of the key (section Merge, runs and the run buffer). A start needs
       four free entries, no prefix
       compare in progress, and no carry record waiting for the match register, at any lane. A start at lane 0
       also waits while an unmapped right head is compared with ``L0``.
   * - COLLECT
     - Each cycle the prefix of left lanes with the run's key moves into the run buffer, while the window
       rules go on for the right lanes below the run's key. Entries past ``RUN_DEPTH`` are counted, not stored.
       The run is complete when a larger left key is in view or the left stream's last tuple has been taken.
       An overlong run reports ``RUN_OVERFLOW`` once and enters RUN with the overflow flag set. Otherwise, if
       the first right lane not below the run's key holds that key, and the right lane after it holds a larger
       mapped key or the right stream ends there, the run has one right tuple. That tuple and the right lanes
       before it are consumed, with one run record that frees the run, the window rules go on for the lanes
       past the run in the same cycle, and the mode returns to MERGE. A next run may start in the same cycle,
       at the lane straight after this one's end or past left lanes that the window consumes in that cycle,
       and at lane 2 or 3 only when fewer than two right lanes hold its key. Its lanes are written to the ring
       straight after the collected ones, so the cycle's writes stay one block. If instead the first right lane not below the run's key and the lane after it
       both hold the key, that first tuple and the lanes before it are consumed with one run record that does
       not free the run. If instead that first right lane holds a larger mapped key or the right stream ends
       there, the run has no pair: it waits in COLLECT until the match register can advance, and then its entries
       are given back, no record is made, the window rules go on for the lanes past it, and the mode returns to MERGE. In every other
       case the mode becomes RUN. Collection pauses while
       fewer than four entries are free, unless the run already has ``RUN_DEPTH``.
   * - RUN
     - The window rules are off. The prefix of right lanes below the run's key is consumed without pairs, and
       when the lane after that prefix and the one after it both hold the run's key, the first of them is
       consumed in the same cycle with its run record, unless the run has overflowed or the match register
       cannot advance. A right tuple with the run's key is consumed with one run record, one tuple a cycle, and that record
       frees the run when the next right lane holds a larger mapped key or the right stream ends there. With
       the overflow flag it gives one ``OVERFLOW_TUPLE`` record instead. A larger right key, a larger unmapped
       value or the end of the right stream ends the run, with a record that only frees it if no record has
       yet, and the mode returns to MERGE. The cycle that ends a run may start the next one as MERGE would at
       lane 0, also when the right lanes after the run's last tuple are below the new run's key, since the
       run's tail takes those lanes in the same cycle.

Run records are not exception records. They need room in the match register only, and do not count against
the pair budget, since the packer spreads their pairs over as many beats as they need. A carry record is a run
record of up to four entries. It is made in MERGE only, in the cycle after its split, and no other run
record can fall in that cycle or before it leaves, because a carry is never made in a cycle that starts a run
and no run starts while a carry record waits. The end record waits while a carry record does. A RUN record that
frees the run ends RUN in its own cycle.

Unmapped and error lanes
~~~~~~~~~~~~~~~~~~~~~~~~

- An error lane at ``R0`` is reported (``OUT_OF_RANGE`` or ``INVALID_ENTRY``) and consumed, one a cycle.
- With an unmapped ``R0``, left lanes below ``TAIL_BASE`` are consumed by the rules above. When ``L0`` is at
  or above ``TAIL_BASE + 512`` (in 33 bits), or the left stream has ended, ``R0`` is consumed without a pair.
- When ``L0`` is inside the window, the prefix compare starts and the decision waits for its result. A smaller
  right prefix consumes ``R0``, a larger one consumes ``L0``, and a tie reports ``PREFIX_TIE`` with ``L0``'s
  code and consumes ``R0``.
- In RUN mode an unmapped ``R0`` is compared with the run's code in the same way. A larger right prefix ends
  the run.

Drain and end of join
~~~~~~~~~~~~~~~~~~~~~

- In a drain join all lanes in view are consumed each cycle, with no pairs and no records.
- When one stream has ended, the other's tuples are consumed without pairs.
- When both streams have ended and no run is held, the merge stage sends an end record behind all other
  records. The packer puts ``out_tlast`` on the beat that carries the last pairs when they share a beat with
  it, or else on an empty beat. The end record is made only once every exception record of the join is in the
  exception queue.

- With sorted streams, and each view either full or holding its stream's end, some step is always possible. A
  stream out of order can leave the merge with none. After one idle cycle in that state (no consume, record,
  prefix compare or run step, and room downstream), the right head is dropped without a pair, or, when the
  right view holds no tuple, the left head, so that an out-of-order join still ends.

The merge stage issues at most one record a cycle. A step that makes a record waits while the exception queue
has no room, and a step that makes pairs waits while the match register cannot advance. Both conditions come
from registers, so ``out_tready`` and ``exc_tready`` do not reach the decision in the same cycle.

Pair path
~~~~~~~~~

The pair select register ranks the window pairs of a match record into lanes and passes its run record
along. When the packer does not take it, the ranked record goes into the record queue, six records deep, and
the pair select register is loaded from the head of the queue while the queue holds any, so records keep
their order. The match register advances while the queue has room, a condition taken from registers. The
packer behind them holds one record at a time with a count of the pairs already sent. It fills each output
beat in order from up to three records: the rest of the record it holds, then the record in the pair select
register, then the first pairs of the record at the head of the queue. A run record gives the run's entries in
order, each with the record's right row ID and the run's code, and its window pairs follow.

The head of the queue enters a beat only when the pair select register's record is sent whole in that beat
and is not the end record, or when the pair select register is empty. It moves into the pair select register
in the same cycle, as it would without the third record, with the pairs already sent taken off. Its run base
moves past the run pairs sent, its run length and window pair count shrink, and a window skip of up to three
tells the packer which window pair comes next. A head that is sent whole leaves the pair select register empty
for one cycle. A small window record made beside a run start is therefore followed in the same beat by the
first pairs of the run record behind it, and a backlog of wide keys drains in full beats. A head sent in part
keeps its flag that frees the run. That is safe because a record that only frees its run carries no window
pairs: it is made in RUN, where the window rules are off, so it is always sent whole.

The queue gives up one record a cycle, so a beat takes at most two records that no earlier beat has started,
and one a cycle on average. A backlog of records that average fewer than four pairs, for example small records
queued behind a long run or behind a held ``out_tready``, therefore still drains in beats of that average size.

The packer reads the run buffer on four ports, each at the entry that its lane takes from the held record,
the pair select register's record or the head of the queue. A lane carries at most one run pair, so four ports
are enough. While it reads a record that frees its run, it moves the ring's free pointer past the entries of
each beat it forms, over all three records, and the merge stage sees the pointer in the next cycle.

Slow mixes, cycle by cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables below follow the merge stage on the shapes of design review rows W1 and W2, from the simulator's
trace of the route-16 RTL in the run ``+test=slow_mixes`` (seed 1), a few cycles from the middle of each join.
Keys are numbered in order within each table, a key without left tuples is written ``aN``, ``-`` is an empty
lane, and a lane in brackets is consumed in that cycle. Run record pairs are those of the record made in the
cycle, which the packer sends later. "Beat dropped" marks a pairless beat dropped from the right queue.

Keys without left tuples (three right tuples each) alternate with 5 x 3 keys. A pair of keys takes three cycles: COLLECT ends the run with the first record, RUN sends the second, and the third frees the run, consumes the absent key's tuples behind it and starts the next run. That is 15 pairs in three cycles, so the output, not the merge stage, sets the pace.

.. list-table::
   :header-rows: 1
   :widths: 6 10 24 24 8 8 20

   * - cycle
     - mode
     - left lanes 0 to 4
     - right lanes 0 to 4
     - window pairs
     - run record pairs
     - step
   * - 1
     - RUN
     - [3] [3] [3] [3] 3
     - [1] [a2] [a2] [a2] 3
     - 0
     - 5
     - run start, run record, frees
   * - 2
     - COLLECT
     - [3] 5 5 5 5
     - [3] 3 3 a4 a4
     - 0
     - 5
     - first record
   * - 3
     - RUN
     - 5 5 5 5 5
     - [3] 3 a4 a4 a4
     - 0
     - 5
     - run record
   * - 4
     - RUN
     - [5] [5] [5] [5] 5
     - [3] [a4] [a4] [a4] 5
     - 0
     - 5
     - run start, run record, frees
   * - 5
     - COLLECT
     - [5] 7 7 7 7
     - [5] 5 5 a6 a6
     - 0
     - 5
     - first record
   * - 6
     - RUN
     - 7 7 7 7 7
     - [5] 5 a6 a6 a6
     - 0
     - 5
     - run record

Keys without left tuples (four right tuples) alternate with 3 x 3 keys. The key's second right tuple is split, and the third is carried in the next cycle, with the absent tuples behind it consumed past the carried lane. A pair of keys takes two cycles for nine pairs.

.. list-table::
   :header-rows: 1
   :widths: 6 10 24 24 8 8 20

   * - cycle
     - mode
     - left lanes 0 to 4
     - right lanes 0 to 4
     - window pairs
     - run record pairs
     - step
   * - 1
     - MERGE
     - 2 2 2 4 4
     - [a1] [a1] [2] 2 2
     - 4
     - 0
     - split
   * - 2
     - MERGE
     - [2] [2] [2] 4 4
     - [2] [2] [a3] [a3] a3
     - 4
     - 0
     - carry
   * - 3
     - MERGE
     - 4 4 4 6 6
     - [a3] [a3] [4] 4 4
     - 4
     - 0
     - split
   * - 4
     - MERGE
     - [4] [4] [4] 6 6
     - [4] [4] [a5] [a5] a5
     - 4
     - 0
     - carry

Keys without left tuples (seven right tuples) alternate with 5 x 3 keys. The window still takes four absent tuples in cycle 3, but a beat of the next absent key is dropped in the queue in cycle 4, so the window meets only the absent tuples that share a beat with the 5 x 3 key's own.

.. list-table::
   :header-rows: 1
   :widths: 6 10 24 24 8 8 20

   * - cycle
     - mode
     - left lanes 0 to 4
     - right lanes 0 to 4
     - window pairs
     - run record pairs
     - step
   * - 1
     - RUN
     - 3 3 3 3 3
     - [1] 1 a2 a2 a2
     - 0
     - 5
     - run record
   * - 2
     - RUN
     - [3] [3] [3] [3] 3
     - [1] [a2] [a2] [a2] a2
     - 0
     - 5
     - run start, run record, frees
   * - 3
     - COLLECT
     - [3] 5 5 5 5
     - [a2] [a2] [a2] [a2] 3
     - 0
     - 0
     - none
   * - 4
     - RUN
     - 5 5 5 5 5
     - [3] 3 3 a4 a4
     - 0
     - 5
     - run record, beat dropped
   * - 5
     - RUN
     - 5 5 5 5 5
     - [3] 3 a4 a4 a4
     - 0
     - 5
     - run record
   * - 6
     - RUN
     - [5] [5] [5] [5] 5
     - [3] [a4] [a4] [a4] 5
     - 0
     - 5
     - run start, run record, frees
   * - 7
     - COLLECT
     - [5] 7 7 7 7
     - [5] 5 5 a6 a6
     - 0
     - 5
     - first record

Keys without left tuples (14 right tuples) alternate with 3 x 8 keys, in a join of six keys. Whole beats of the absent keys are dropped in the queue while the 3 x 8 key is paired, four pairs a cycle. A beat of absent tuples that reaches slot 2 with no beat behind it stays, and the window takes it in a cycle of its own (cycles 5 and 12): the queue of this short join has not backed up.

.. list-table::
   :header-rows: 1
   :widths: 6 10 24 24 8 8 20

   * - cycle
     - mode
     - left lanes 0 to 4
     - right lanes 0 to 4
     - window pairs
     - run record pairs
     - step
   * - 1
     - MERGE
     - 1 1 1 3 3
     - [1] [1] 1 1 1
     - 4
     - 0
     - none
   * - 2
     - MERGE
     - 1 1 1 3 3
     - [1] 1 1 1 a2
     - 4
     - 0
     - split, beat dropped
   * - 3
     - MERGE
     - 1 1 1 3 3
     - [1] 1 1 a2 a2
     - 4
     - 0
     - split, beat dropped
   * - 4
     - MERGE
     - [1] [1] [1] 3 3
     - [1] [1] [a2] [a2] a2
     - 4
     - 0
     - none
   * - 5
     - MERGE
     - 3 3 3 5 5
     - [a2] [a2] [a2] [a2] 3
     - 0
     - 0
     - none
   * - 6
     - MERGE
     - 3 3 3 5 5
     - [3] 3 3 3 -
     - 4
     - 0
     - split
   * - 7
     - MERGE
     - 3 3 3 5 5
     - [3] 3 3 3 3
     - 4
     - 0
     - split
   * - 8
     - MERGE
     - 3 3 3 5 5
     - [3] [3] 3 3 3
     - 4
     - 0
     - beat dropped
   * - 9
     - MERGE
     - 3 3 3 5 5
     - [3] 3 3 3 a4
     - 4
     - 0
     - split
   * - 10
     - MERGE
     - 3 3 3 5 5
     - [3] 3 3 a4 a4
     - 4
     - 0
     - split, beat dropped
   * - 11
     - MERGE
     - [3] [3] [3] 5 5
     - [3] [3] [a4] [a4] a4
     - 4
     - 0
     - none
   * - 12
     - MERGE
     - 5 5 5 end end
     - [a4] [a4] [a4] [a4] 5
     - 0
     - 0
     - none
   * - 13
     - MERGE
     - 5 5 5 end end
     - [5] 5 5 5 5
     - 4
     - 0
     - split
   * - 14
     - MERGE
     - 5 5 5 end end
     - [5] 5 5 5 5
     - 4
     - 0
     - split

Back-to-back 3 x 1 keys. A key in lanes 3 and 4 with its one right tuple in view starts a run at once, and COLLECT ends it with its single record while the window pairs the key after it. Four keys take three cycles.

.. list-table::
   :header-rows: 1
   :widths: 6 10 24 24 8 8 20

   * - cycle
     - mode
     - left lanes 0 to 4
     - right lanes 0 to 4
     - window pairs
     - run record pairs
     - step
   * - 1
     - COLLECT
     - [1] [1] [2] [2] 2
     - [1] 2 3 4 5
     - 0
     - 3
     - run start, single record
   * - 2
     - COLLECT
     - [2] [3] [3] [3] 4
     - [2] [3] 4 5 6
     - 3
     - 3
     - single record
   * - 3
     - MERGE
     - [4] [4] [4] [5] 5
     - [4] 5 6 7 8
     - 3
     - 0
     - run start
   * - 4
     - COLLECT
     - [5] [5] [6] [6] 6
     - [5] 6 7 8 9
     - 0
     - 3
     - run start, single record
   * - 5
     - COLLECT
     - [6] [7] [7] [7] 8
     - [6] [7] 8 9 10
     - 3
     - 3
     - single record
   * - 6
     - MERGE
     - [8] [8] [8] [9] 9
     - [8] 9 10 11 12
     - 3
     - 0
     - run start

1 x 1 keys alternate with 2 x 1 keys. A 2 x 1 key in lanes 3 and 4 starts a run, and the cycle that ends it pairs the keys behind it in the window.

.. list-table::
   :header-rows: 1
   :widths: 6 10 24 24 8 8 20

   * - cycle
     - mode
     - left lanes 0 to 4
     - right lanes 0 to 4
     - window pairs
     - run record pairs
     - step
   * - 1
     - MERGE
     - [1] [2] [2] [3] 4
     - [1] [2] [3] 4 5
     - 4
     - 0
     - none
   * - 2
     - MERGE
     - [4] [4] [5] [6] 6
     - [4] [5] 6 7 8
     - 3
     - 0
     - run start
   * - 3
     - COLLECT
     - [6] [7] [8] [8] 9
     - [6] [7] [8] 9 10
     - 3
     - 2
     - single record
   * - 4
     - MERGE
     - [9] [10] [10] [11] 12
     - [9] [10] [11] 12 13
     - 4
     - 0
     - none
   * - 5
     - MERGE
     - [12] [12] [13] [14] 14
     - [12] [13] 14 15 16
     - 3
     - 0
     - run start
   * - 6
     - COLLECT
     - [14] [15] [16] [16] 17
     - [14] [15] [16] 17 18
     - 3
     - 2
     - single record

Three 1 x 1 keys, then a 2 x 1 key, repeated. The 2 x 1 key that falls in lanes 3 and 4 takes the run path, the others pair in the window.

.. list-table::
   :header-rows: 1
   :widths: 6 10 24 24 8 8 20

   * - cycle
     - mode
     - left lanes 0 to 4
     - right lanes 0 to 4
     - window pairs
     - run record pairs
     - step
   * - 1
     - MERGE
     - [1] [2] [2] [3] 4
     - [1] [2] [3] 4 5
     - 4
     - 0
     - none
   * - 2
     - MERGE
     - [4] [5] [6] [6] 7
     - [4] [5] [6] 7 8
     - 4
     - 0
     - none
   * - 3
     - MERGE
     - [7] [8] [9] [10] 10
     - [7] [8] [9] 10 11
     - 3
     - 0
     - run start
   * - 4
     - COLLECT
     - [10] [11] [12] [13] 14
     - [10] [11] [12] [13] 14
     - 3
     - 2
     - single record
   * - 5
     - MERGE
     - [14] [14] [15] [16] 17
     - [14] [15] [16] 17 18
     - 4
     - 0
     - none
   * - 6
     - MERGE
     - [17] [18] [18] [19] 20
     - [17] [18] [19] 20 21
     - 4
     - 0
     - none

Three 1 x 1 keys, then a 4 x 1 key, repeated. Each 4 x 1 key that reaches the lookahead starts a run, and each run's single record comes in the next cycle, beside the window pairs of the keys after it.

.. list-table::
   :header-rows: 1
   :widths: 6 10 24 24 8 8 20

   * - cycle
     - mode
     - left lanes 0 to 4
     - right lanes 0 to 4
     - window pairs
     - run record pairs
     - step
   * - 1
     - MERGE
     - [1] [2] [3] [4] 4
     - [1] [2] [3] 4 5
     - 3
     - 0
     - run start
   * - 2
     - COLLECT
     - [4] [4] [4] [5] 6
     - [4] [5] 6 7 8
     - 1
     - 4
     - single record
   * - 3
     - MERGE
     - [6] [7] [8] [8] 8
     - [6] [7] 8 9 10
     - 2
     - 0
     - run start
   * - 4
     - COLLECT
     - [8] [8] [9] [10] 11
     - [8] [9] [10] 11 12
     - 2
     - 4
     - single record
   * - 5
     - MERGE
     - [11] [12] [12] [12] 12
     - [11] 12 13 14 15
     - 1
     - 0
     - run start
   * - 6
     - COLLECT
     - [12] [13] [14] [15] 16
     - [12] [13] [14] [15] 16
     - 3
     - 4
     - single record
   * - 7
     - MERGE
     - [16] [16] [16] [16] 17
     - [16] 17 18 19 20
     - 4
     - 0
     - none
   * - 8
     - MERGE
     - [17] [18] [19] [20] 20
     - [17] [18] [19] 20 21
     - 3
     - 0
     - run start

Drains after a held join, cycle by cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first two directed joins of the run ``+test=drains`` hold both streams for most of the join, so that the pairs of
the streams' last beats drain through the output with few cycles in hand. Every output beat of the drain must
then carry four pairs. The tables below come from the simulator's trace of the seventh
attempt's RTL, from a copy of the bench that prints the merge stage each cycle, written as in the tables above,
with the pairs of the output beat formed in each cycle.

Join A holds keys of 3 x 3, 3 x 0, 2 x 2, 0 x 3, 2 x 2, 0 x 3, 0 x 3, 1 x 3, 1 x 2, 1 x 2, 2 x 1, 3 x 3, 3 x 3,
3 x 1, 2 x 0 and 2 x 2 tuples. In cycle 9 key 11, three left tuples in lanes 2 to 4, waits because lane 5
shows its end and three of its right tuples are in view. It is paired in the window from cycle 10, split and
carried, and keys 12 and 13 follow in the same way. On route-16's RTL key 11 took the run path at three pairs
a cycle, and key 13 started a run at lane 3 instead of being carried, which left a beat of one pair and a pair
13 cycles after its slot. Now the beats of fewer than four pairs (cycles 5, 8 and 10) fall before the drain,
where the pairs still have cycles in hand, from cycle 12 every beat carries four pairs until the last, and the
join's longest latency is 11 cycles.

.. list-table::
   :header-rows: 1
   :widths: 6 9 22 22 7 7 19 8

   * - cycle
     - mode
     - left lanes 0 to 4
     - right lanes 0 to 4
     - window pairs
     - run record pairs
     - step
     - pairs in the beat formed
   * - 1
     - MERGE
     - 0 0 0 1 1
     - [0] 0 0 2 -
     - 4
     - 0
     - split
     - -
   * - 2
     - MERGE
     - [0] [0] [0] 1 1
     - [0] [0] 2 2 a3
     - 4
     - 0
     - carry
     - -
   * - 3
     - MERGE
     - [1] [1] [1] 2 2
     - 2 2 a3 a3 a3
     - 0
     - 1
     - carry record
     - 4
   * - 4
     - MERGE
     - [2] [2] 4 4 7
     - [2] [2] [a3] [a3] a3
     - 4
     - 0
     - none
     - 4
   * - 5
     - MERGE
     - [4] [4] 7 8 9
     - [a3] [4] [4] [a5] a5
     - 4
     - 0
     - beat dropped
     - 1
   * - 6
     - MERGE
     - [7] 8 9 10 10
     - [a5] [7] [7] [7] 8
     - 3
     - 0
     - none
     - 4
   * - 7
     - MERGE
     - [8] [9] 10 10 11
     - [8] [8] [9] [9] 10
     - 4
     - 0
     - none
     - 4
   * - 8
     - MERGE
     - 10 10 11 11 11
     - [10] - - - -
     - 2
     - 0
     - none
     - 3
   * - 9
     - MERGE
     - [10] [10] 11 11 11
     - 11 11 11 12 -
     - 0
     - 0
     - none
     - 4
   * - 10
     - MERGE
     - 11 11 11 12 12
     - [11] 11 11 12 12
     - 4
     - 0
     - split
     - 2
   * - 11
     - MERGE
     - [11] [11] [11] 12 12
     - [11] [11] 12 12 12
     - 4
     - 0
     - carry
     - -
   * - 12
     - MERGE
     - 12 12 12 13 13
     - [12] 12 12 13 15
     - 4
     - 1
     - carry record, split
     - 4
   * - 13
     - MERGE
     - [12] [12] [12] 13 13
     - [12] [12] 13 15 15
     - 4
     - 0
     - carry
     - 4
   * - 14
     - MERGE
     - [13] [13] [13] 14 14
     - [13] 15 15 end end
     - 3
     - 1
     - carry record
     - 4
   * - 15
     - MERGE
     - [14] [14] [15] [15] end
     - [15] [15] end end end
     - 4
     - 0
     - none
     - 4
   * - 16
     - MERGE
     - end end end end end
     - end end end end end
     - 0
     - 0
     - none
     - 4
   * - 17
     - MERGE
     - end end end end end
     - end end end end end
     - 0
     - 0
     - none
     - 4
   * - 18
     - MERGE
     - end end end end end
     - end end end end end
     - 0
     - 0
     - none
     - 1
   * - 19
     - MERGE
     - end end end end end
     - end end end end end
     - 0
     - 0
     - none
     - -

Join B holds keys of 1 x 10, 22 x 1, seven of 1 x 1, 17 x 1, 1 x 1, 1 x 14, 1 x 17, 10 x 1, 1 x 1, 13 x 1,
1 x 16 and 10 x 1 tuples. The merge stage is ahead and the record queue holds up to four records. On
route-16's RTL a beat drew on two records at most, so the small window record made beside the run start in
cycle 5 left a beat of two pairs in cycle 12, with pairs 13 cycles after their slot. With the third record
the beats stay full to the end of the join. Timed with no allowance for the unit's own hold-off, the join still
leaves 12 pairs 13 cycles after their slot on route-20's RTL, the first of them in the run of 22 tuples, whose
first pair waits for the run's end (section Pipeline and latency).

.. list-table::
   :header-rows: 1
   :widths: 6 9 22 22 7 7 19 8

   * - cycle
     - mode
     - left lanes 0 to 4
     - right lanes 0 to 4
     - window pairs
     - run record pairs
     - step
     - pairs in the beat formed
   * - 1
     - COLLECT
     - [15] 16 17 17 17
     - [15] [16] [16] [16] 16
     - 3
     - 13
     - single record, frees
     - 4
   * - 2
     - MERGE
     - 16 17 17 17 17
     - [16] [16] [16] [16] 16
     - 4
     - 0
     - none
     - 4
   * - 3
     - MERGE
     - 16 17 17 17 17
     - [16] [16] [16] [16] 16
     - 4
     - 0
     - none
     - 4
   * - 4
     - MERGE
     - 16 17 17 17 17
     - [16] [16] [16] [16] 16
     - 4
     - 0
     - none
     - 4
   * - 5
     - MERGE
     - [16] [17] [17] [17] 17
     - [16] 17 end end end
     - 1
     - 0
     - run start at lane 1
     - 4
   * - 6
     - COLLECT
     - [17] [17] [17] [17] 17
     - 17 end end end end
     - 0
     - 0
     - none
     - 4
   * - 7
     - COLLECT
     - [17] [17] [17] end end
     - [17] end end end end
     - 0
     - 10
     - single record, frees
     - 4
   * - 8
     - MERGE
     - end end end end end
     - end end end end end
     - 0
     - 0
     - none
     - 4
   * - 9
     - MERGE
     - end end end end end
     - end end end end end
     - 0
     - 0
     - none
     - 4
   * - 10
     - MERGE
     - end end end end end
     - end end end end end
     - 0
     - 0
     - none
     - 4
   * - 11
     - MERGE
     - end end end end end
     - end end end end end
     - 0
     - 0
     - none
     - 4
   * - 12
     - MERGE
     - end end end end end
     - end end end end end
     - 0
     - 0
     - none
     - 4
   * - 13
     - MERGE
     - end end end end end
     - end end end end end
     - 0
     - 0
     - none
     - 4
   * - 14
     - MERGE
     - end end end end end
     - end end end end end
     - 0
     - 0
     - none
     - 4
   * - 15
     - MERGE
     - end end end end end
     - end end end end end
     - 0
     - 0
     - none
     - -

.. _pipeline:

Pipeline and latency
--------------------

A tuple enters in the cycle in which its beat is accepted, and a pair leaves in the cycle in which its output
beat is accepted. Each row below is one register stage. The right side runs through the map lookup and is two
stages longer than the left.

.. list-table::
   :header-rows: 1
   :widths: 52 20 14 14

   * - stage
     - unit
     - right
     - left
   * - input skid buffer
     - ``stream_input``
     - 1
     - 1
   * - bank schedule, SRAM address and enable registers
     - ``bank_scheduler``
     - 1
     -
   * - SRAM input edge (the macro registers its address)
     - ``map_bank``
     - 1
     -
   * - read data through the crossbar into the right queue
     - ``map_crossbar``
     - 1
     -
   * - write into the left queue
     - ``head_window``
     -
     - 1
   * - merge decision and match register
     - ``merge_core``
     - 1
     - 1
   * - pair select (window pairs ranked, run record passed)
     - ``pair_emitter``
     - 1
     - 1
   * - east output register
     - ``output_packer``
     - 1
     - 1
   * - wait for the lookahead, when the tuple is the last lane of its beat
     -
     - 0 or 1
     - 0 or 1
   * - total
     -
     - 7 or 8
     - 5 or 6

A window pair therefore leaves at most 8 cycles after the later of its two tuples enters, against the bound of
12 cycles in the interface specification, section Throughput and latency. That leaves 4 cycles in hand. The
budget counts whole cycles only, and the bound spans the whole west-to-east flight, so no stage may be added
to carry a wire. A path that misses is fixed in the RTL during the trial netlist.

A run's pairs wait for the end of its collection, since a run longer than ``RUN_DEPTH`` gives no pair at all.
The first pair of a run of ``L`` left tuples and one right tuple is due when the run's first left tuple enters.
Collection ends in the cycle in which the next key reaches the lookahead, the run's record is made in that
cycle, and its first four pairs leave three cycles later. Collection moves four tuples a cycle, no faster than
the left stream brings them, and it starts only once the merge stage has worked through the keys ahead of the
run. A run whose collection starts late therefore ends it late, whatever the depth of the left queue. Keys
near the start of a join wait for the right stream, whose map path is two stages longer and which opens a
cycle after the left, and the latency run's RUN_DEPTH probe joins put the run behind such keys. There, with
the run's first tuple in lane ``j`` of its beat, the first pair leaves ``9 + floor((L + j) / 4)`` cycles after
its slot, which meets the bound of 12 cycles for ``L + j`` up to 15 and misses it by 1 to 3 cycles above that:

.. list-table::
   :header-rows: 1

   * - run length ``L``
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - 8
     - 11
     - 11
     - 11
     - 11
   * - 12
     - 12
     - 12
     - 12
     - 12
   * - 13
     - 12
     - 12
     - 12
     - 13
   * - 16
     - 13
     - 13
     - 13
     - 13
   * - 20
     - 14
     - 14
     - 14
     - 14
   * - 24
     - 15
     - 15
     - 15
     - 15

The figures come from ``make latency-lengths``, which runs the latency run with the bench's run depth set to each
length from 8 to 24 and reads its eight RUN_DEPTH probe joins (the run from each first lane, alone and behind a
1 x ``L`` key, which gives the lane-0 figure). In those joins even the smallest run buffer that the requirements
accept, 16 entries, leaves a run of 16 tuples 13 cycles after its slot, so no depth in that range meets the bound
there. Back-to-back runs of ``RUN_DEPTH`` left tuples and one right tuple, as in the latency run's 24 x 1 join,
meet it (11 cycles), since each collection starts as the one before ends, and a run behind a backlog leaves later
(section Merge, runs and the run buffer). Meeting the bound would take pairs that leave before the collection
ends, which the rule for runs longer than ``RUN_DEPTH`` forbids for any run that could still grow past it, or a
collection that catches up with the left stream. ``RUN_DEPTH`` stays at the planned 24.

The bound holds when nothing stalls, which means all of the following for the join:

- both sources offer a beat in every cycle of the join, and ``out_tready`` and ``exc_tready`` are high
- no unmapped or error code

The unit's own ``tready`` low is no stall, so a pair that waits behind a backlog in the unit is late. Pairs due
faster than the output carries them wait their turn, and only that wait is allowed for. A pair is due in the
cycle in which its later tuple enters. Taken in output order, pair ``k`` of a join has an output slot
``s(k)``, the earliest cycle at or after its due cycle that is later than ``s(k-4)`` and not before
``s(k-1)``, which is when an output that carries four pairs a cycle could send it. The bound then reads: every
pair leaves at most 12 cycles after its slot. With four pairs or fewer due in each cycle the slot is the due
cycle itself. The bound does not cover the rate. The rate of keys of one left and many right tuples, of
back-to-back keys of many left tuples and one right tuple, and of their mix, is a figure of its own: at least
3.9 pairs a cycle between the first and the last pair beat of a join, as for one-to-one keys.
The latency run holds its other long joins to the same figure: back-to-back 3 x 3 and 4 x 2 keys, alternating
7 x 1 and 2 x 8 keys, 1 x 1, 1 x 1 and 5 x 2 keys repeated, 1 x 1 and 2 x 2 keys repeated, and groups of
1 x 2, 1 x 1, 2 x 1, three 1 x 1 keys and a right tuple without a partner, whose 2 x 1 key is carried from
right lane 3. Keys of L left tuples and one right tuple, for L from 2 to 8, back to back and between
one-to-one keys, are held to the same 3.9 pairs a cycle and to the bound in the run ``+test=slow_mixes``, and
joins that alternate keys without left tuples with keys of several left and right tuples are held to the
bound there and in the run ``+test=sweep`` (design review rows W1 and W2).

Where the key ranges of the two streams advance at different rates, one stream backs up in its queue, and a
tuple that enters behind that backlog waits for up to five left beats or nine right beats ahead of it, at four
tuples a cycle. The unit holds that input off while the backlog lasts, and the pairs of the tuples behind it
can then leave late. Over seeds 1 to 200 of the latency run and the directed drain joins
(``make latency-seeds``), the late joins are these, besides the RUN_DEPTH probes at every seed:

.. list-table::
   :header-rows: 1

   * - join
     - seeds with late pairs
     - longest exit after the slot
   * - mix of 1 x 1, 1 x n and n x 1 keys, n from 5 to 24
     - 68
     - 14
   * - random keys of 0 to 3 left and 0 to 3 right tuples
     - 7
     - 14
   * - random keys of 0 to 2 left and 1 to 6 right tuples
     - 4
     - 13
   * - drain of 1 x 1, 1 x n and n x 1 keys (``+test=drains``)
     -
     - 13
   * - drain of 1 x 1, 1 x 1 and 3 x 3 keys (``+test=drains``)
     -
     - 13
   * - 5 x 3, 1 x 6, absent keys, 16 x 3 and left-only runs before a 2 x 8 key
     - 200
     - 22
   * - small keys, absent keys, 3 x 7, 14 x 6, 19 x 5 and left-only runs before a 21 x 1 key
     - 200
     - 18

``tests/latency_misses.txt`` lists every late join by seed with its figure, and ``make latency-seeds`` fails
on a late join that the listing does not cover, on a figure above it, on a listed join that is no longer late
and on any join below its rate. No join is below its rate at seeds 1 to 200, and the whole sweep
(``make sweep``) has no late pair. The committed latency run keeps seed 1.

Keys of many pairs keep the output busy, and while their records wait in the pair path their runs hold ring
entries. A long run behind them waits for ring room or for the merge stage to work through the tuples queued ahead
of it, and its first pair, which already waits for the run's end, leaves only after its collection, its record and
the pairs ahead. Where such keys alternate with left-only runs and further long runs, each run that waits this way
starts from the delay of the pairs ahead of it, so the delay grows from key to key while the pairs due exceed four
a cycle. ``make latency-search`` looks for such joins: it runs joins of up to 200 mapped keys at full rate, each
as the first join after a reset and a map load, and changes the joins with the longest exit for 400 generations
(96,000 joins). It starts from the latency run's joins of this kind and from the longest joins of its own earlier
run, and its longest exit has risen with the effort spent: 35 cycles in the start joins, 39 and 43 after 148 and
299 generations of its first run, and 47 in its second. ``tests/latency_search.txt`` keeps its start joins and the
longest joins found, and ``make latency-replay`` holds each of them to its figure.

.. list-table::
   :header-rows: 1

   * - join (left x right tuples a key)
     - longest exit after the slot
   * - the three joins of left-only runs ahead of a long run from the latency run, as a first join (the
       latency run gives the same figures)
     - 12, 18 and 22
   * - 44 keys, mostly of 16 to 22 left and 1 to 6 right tuples, between left-only runs of 7 to 13 tuples
     - 35
   * - 71 keys, mostly of 16 to 22 left and 1 to 11 right tuples, between left-only runs and small keys
     - 43
   * - 80 keys, mostly of 14 to 22 left and 1 to 12 right tuples, between left-only runs and small keys
       (the longest found)
     - 47

The longest exit over all legal joins is not known. The search gives only lower limits, and no upper limit has
been derived from the ring, the record queue and the packer.

A bank conflict delays the right stream without a stall. Each map bank reads one distinct code a cycle, so a
right beat takes one extra cycle for each distinct code past the first in its most shared bank. Codes 3, 11, 4
and 12 take one extra cycle, and codes 3, 11 and 19 take two. Equal codes share a read, and codes of 2048 or
more are not read. The scheduler holds the beat in its input register until its last read is issued, the next
beat waits in the skid buffer behind it, and ``right_tready`` is low until the skid buffer is free again. Later
beats therefore enter later and need no allowance. The bound counts the extra cycles as follows:

- A right beat counts as entering in the later of its own entry and one cycle after the beat ahead of it counts
  as entering, plus its own extra cycles.
- The last tuple of the beat ahead waits for the conflicting beat as its lookahead, so it counts as entering
  later by the conflicting beat's extra cycles.

A pair is then due when the later of its tuples counts as entering, and everything else stays as above. In
the latency run, keys without right tuples leave gaps in the right codes, so a beat can hold two codes eight
apart. Over seeds 1 to 200 (``make latency-seeds``), joins with such a beat occur at 69 seeds, and on
route-20's RTL all of them are timed with no pair later than 12 cycles after its slot.

Queue depths
~~~~~~~~~~~~

Both queues are written from registered counts only, so the consume decision, which settles late in the
cycle, does not reach the scheduler or the skid buffers.

- The right queue holds 6 beats. A beat is scheduled in cycle ``s`` and is in the queue, and in its
  registered count, from cycle ``s+3``. At the scheduling decision two beats are in flight (those of cycles
  ``s-1`` and ``s-2``). At full rate the queue holds two beats for the view and its lookahead, and because the
  view register refills only from beats already stored, one more beat must be held while it is loaded. The
  scheduler issues only while count plus beats in flight is below the depth, so it can issue every cycle only
  if 3 + 2 < depth. Six is the smallest depth that sustains one beat a cycle (the unit test of the right path
  drops to 400 beats in 532 cycles with five). A pairless beat dropped from slot 2 leaves the count in the same cycle as a
  pop does, so the scheduler sees its room in the next cycle. Slots 0 and 1 hold the view and the lookahead, so
  slot 2 is the first that no view reaches.
- The left queue holds 4 beats, for the same reason: the skid buffer pushes while the registered count is below
  4, two beats are held for the view and lookahead, one is being loaded into the view register, and the fourth
  slot takes the push in a cycle whose pop the count does not yet show.
- Pairs flow from the match register through the pair select register, the record queue and the packer to
  the east output register, which has a skid register behind it. Each stage advances on a ready formed from registers, and
  ``out_tready`` feeds only the output register and its enable.
- The exception queue holds 8 records behind its east output register. A merge record is written one cycle
  after the step that makes it, and a configuration record at once, in a cycle without a merge write and while
  an entry is free. A merge step counts the registered count and the one write that can be in flight, either
  its own record of the cycle before or a configuration record of its own cycle, and goes ahead while that
  leaves an entry free. Either source can therefore take the last entry.

A right beat whose distinct codes share a bank takes extra cycles (section Pipeline and latency gives the
count), and the scheduler holds the beat in its skid buffer until the last read is issued. The crossbar keeps
the earlier reads of such a beat in a register, since each read is valid only in the cycle after it.

.. _memories:

Memories
--------

Both macros are ASAP7 platform macros. Their pins are on the west edge on M4, they obstruct M1 to M4, and
they have one Liberty view, which is typical.

.. list-table::
   :header-rows: 1

   * - macro
     - copies
     - size (um)
     - area (um2)
     - use
   * - ``fakeram7_256x34``
     - 8
     - 8.93 x 42.0
     - 3,000
     - map banks, 2,048 right codes
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - 5,618
     - tail stores, 512 prefixes a side (even and odd slots in separate stores)

- Read data is valid only in the cycle after a read with ``ce_in`` high. Each read is captured in a register
  in that cycle, by the crossbar for the map and by ``prefix_compare`` for the tails.
- The macros' clock-to-output is 218 ps and their setup and hold are 50 ps. Timing derates the view by 10%,
  because it is typical only. The inputs need about 50 ps of hold buffering at all corners.
- The kit's behavioural models OR a write into the old word. We use our own models in ``rtl/models``, with a
  plain write and X read data while ``ce_in`` is low. The bench can set a stuck bit in any memory through a
  package, so that a BIST failure can be tested.
- Each macro sits behind a wrapper (``map_bank``, ``tail_store``) that holds the select between the datapath
  and the BIST controller and the memory's BIST comparator.
- ``rst_n`` does not clear the memories. A BIST march leaves all words at zero.

.. _floorplan:

Floorplan
---------

The core is sized by the floorplan script from the synthesized netlist at 53% utilization and 1.2 tall to 1
wide, so these figures follow the netlist. The plan's estimate (5,600 um2 of cells with scan and a core of
150 x 180 um) was replaced by the first synthesis run.

Core size
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells with scan, as the floorplan counts them (route-20)
     - 11,057 um2
   * - macros (8 x 375.1 + 4 x 1,404.5)
     - 8,618 um2
   * - core, 1.2 tall to 1 wide, at 53% utilization
     - 175.5 um wide, 211.7 um tall (37,150 um2, 53.0%)
   * - die, with a margin of 2.16 um
     - 179.8 x 216.0 um (38,841 um2)

The specification's die-area goal is 39,700 um2, the 53% outline of route-17's netlist (39,689 um2), and
route-20 meets it. Sign-off also holds an area-recovery goal of 38,500 um2, which route-20's 38,841 um2
misses. Meeting it would need at most 10,886 um2 of cells at the floorplan, and the run record "Area recovery"
gives the attempts and what limits each. The specification's goal has followed the netlist since route-14's
35,200 um2, as the record queue and the later latency attempts added cells.

Macro rows
~~~~~~~~~~

The data flow runs west to east, with the map lookup at the bottom and the tails at the top. The
floorplan script places the rows from the core's edges, so the coordinates follow the die. Those below are
route-20's, read from its final DEF.

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 30

   * - row
     - x (um)
     - y (um)
     - arrangement
   * - map banks 0 to 7, south edge
     - 44.3 to 149.4
     - 2.2 to 44.2
     - four facing pairs, 25.85 um each
   * - compare band
     - 0 to 179.8
     - 44.2 to 129.8
     - windows, merge core, prefix compare
   * - tail stores, north edge
     - 88.3 to 171.7
     - 129.8 to 213.8
     - two facing pairs, 41.43 um each

- In each pair the western macro is mirrored (MY) and the eastern one is not (R0), so both pin edges face a
  common 8 um channel. The channel also holds the hold buffers of both macros' inputs. Macros keep R0 or MY,
  since their pins are on M4.
- A map channel carries about 160 signals to the band, well within its vertical tracks. A tail channel
  carries about 530 (two stores of 128 read bits, 128 write bits and 11 controls), a little more than the
  tracks of M3, M5 and M7 in 8 um (about 510). Part of it leaves over the tail stores on M5 to M7, which the
  macros do not obstruct.
- If the band overflows at global route, the map banks move to two rows of two pairs in the south-west corner.

Regions and pins
~~~~~~~~~~~~~~~~

- Input skid buffers stand along the west edge, left above right. The bank scheduler and crossbar sit just
  north of the map row. The head windows, merge core, run state and prefix compare fill the band.
- The run buffer, pair emitter, output packer and exception queue stand along the east edge.
- The configuration decoder, TAP and BIST controller sit in the north-west corner, west of the tail stores.
- Left stream pins take the upper half of the west edge and right stream pins the lower half (about 328 each
  in 90 um). Output pins are on the east edge, the exception channel above the pair stream (about 650 in
  180 um). West and east pins use M4 and M6.
- Clock, reset, TAP and scan pins (41) are on the south edge east of the map row, on M5. On route-10 they
  run from x 143 to 167.

.. _clocks:

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - use
   * - ``clk``
     - 1.176 ns (850 MHz), 10 ns in scan shift
     - south edge
     - all logic and the 12 macros
   * - ``tck``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - south edge
     - TAP controller and its registers

- ``clk`` drives one tree. The SRAM clock pins are hung on the register tree as ordinary leaves, not on a
  separate macro tree, because a macro tree clocks the memories apart from the registers that feed and read
  them and costs hold buffers and crossbar time.
- Skew over all ``clk`` sinks, the SRAM clock pins included, must stay within 80 ps. Our skew script
  measures it, because the sign-off skew figure counts registers only.
- Port registers sit at the west and east edges and keep near the tree's mean latency, since the port budgets
  count from the mean clock arrival at the registers.
- Register groups with an enable are clocked through a ``clock_gate`` wrapper of the ICG cell. Groups are
  coarse: a beat register, a queue slot, a run buffer entry. The test enable is ``scan_en``.
- The enable of each clock gate is ORed with the internal reset inside the wrapper, so a synchronous clear reaches
  gated registers even when their enable is low. Without it, a stalled output group would keep stale data
  through a reset.
- ``tck`` crosses to ``clk`` only through two-flop synchronizers (``sync_cell``). The BIST status returns the
  same way, with the fail fields held stable and qualified by the synchronized done or fail.

.. _resets:

Resets
------

The reset lengths, what each reset clears and keeps, and the timing of ``tready`` around reset are given in
the interface specification, section Resets. The implementation follows from two facts.

- No ASAP7 scan flop has an asynchronous reset. Every register therefore uses the internal reset ``rst`` as a
  synchronous reset, and only control, valid bits and counters are reset. Wide data registers are not.
- A synchronous reset acts only at a clock edge. ``reset_sync`` therefore asserts ``rst`` asynchronously as
  soon as ``rst_n`` falls, and releases it after two ``clk`` edges. Its two flops are the only ``clk``
  registers outside the scan chains, because they need an asynchronous reset.
- Because registers clear only at an edge, both ``tready`` outputs are ANDed with ``!rst`` directly at the
  port, after their registers. No handshake can then complete while the logic behind a port is in reset.
- The assertion crosses the reset tree asynchronously, so the first edge after ``rst_n`` falls may miss some
  registers. The tree is bounded to one ``clk`` period, so the second edge clears all registers and, through
  the ORed enables, all gated groups. The four-cycle minimum covers these two edges with margin.
- In test mode the synchronizer is bypassed and ``rst`` follows ``rst_n``, so that scan controls the reset.
- The TAP's registers use ``trst_n`` as an asynchronous reset. They are outside the scan chains and are
  tested through the TAP.

.. _test:

Test
----

Scan
~~~~

- All ``clk`` registers except the two reset synchronizer flops is a scan flop (``SDFHx1`` and its sizes).
  The TAP's ``tck`` registers are not scanned.
- There are 16 chains of at most 1,090 flops, with ``scan_in[15:0]`` and ``scan_out[15:0]`` on the south edge.
  They are stitched by placement after the first global placement, in the order of their locations. Since
  ``SDFHx1`` has only an inverted output, data inverts along a chain. No chain ends on a synchronizer's first
  stage.
- ``scan_en`` reaches the scan flops and clock gates through a buffer tree of its own, timed in the shift mode.
- ``test_mode`` bypasses the reset synchronizer. ``rst_n`` is held high during capture.
- Shift runs at 100 MHz on ``clk``. Our chain shift simulation passes a pattern through each chain.

The chains have little spare. The table is the plan's estimate, about 11,800 scan flops against 12,800
places, and the netlist's own count is given below it.

.. list-table::
   :header-rows: 1

   * - registers
     - flops (estimate)
   * - right queue, 6 beats of four 116-bit entries
     - 2,780
   * - left queue, 4 beats of four 80-bit entries
     - 1,280
   * - input skid buffers, 2 beats a side
     - 1,300
   * - lookups in flight, schedule and crossbar registers
     - 950
   * - match register and run state
     - 610
   * - run buffer, 16 entries
     - 830
   * - pair select register and output register with skid
     - 1,550
   * - exception queue with its port register
     - 1,170
   * - configuration writes, prefix compare, BIST
     - 1,020
   * - total
     - 11,800

If the first synthesis counts more than 12,800 scan flops, the chains grow past 800 and shift time grows with
them. No scan port is added. The cross-key packing and the record queue took route-17's netlist to 18,022
scan flops in chains of up to 1,127, against a limit of 1,140. Route-18's to route-20's netlists have 17,203,
because the queue entries no longer store derived fields. Its 15 chains of 1,076 flops and one of 1,063 stay under the
limit of 1,090, and a pattern shifts in 10.8 us at 100 MHz.

Memory BIST
~~~~~~~~~~~

- One controller runs March C- on all 12 memories in parallel at ``clk`` rate, with solid backgrounds. It
  broadcasts address, data and operation to the wrappers. Each wrapper compares its read data one cycle
  after the read and returns one fail bit.
- A march is six elements, ten operations a word, so 256 words take 2,560 cycles of operations. With the
  element changes and the status synchronizers it takes about 2,600 cycles (3.1 us), plus any retention
  pause.
- The controller is started and read through the TAP (``MBIST_CTRL`` and ``MBIST_STATUS``), whose registers
  and run sequence are in the interface specification, section Test access port.
- A request is taken only while no join is open. The march start clears the configuration-loaded flag, so a
  join whose first beat was already offered cannot pair through the march pattern.
- While a march runs, is paused or is done with invoke set, both ``tready`` outputs are low.

.. _power:

Power and IR
------------

The static drop must stay within 3% per rail at 1.25 times the power virus's power, at SS. Static drop
scales with current, so the limit at the virus's own power is 3% / 1.25 = 2.4%, or 15.1 mV of 0.63 V. The
bumps stand over the block and the drop counts from them. In a chip the drops of the levels add, so the
block's own drop is its share of the 3%, and the top may spend the rest. The integration notes give both.

Power
~~~~~

- The virus run (``+test=virus``, under 50,000 cycles) keeps both streams full, with long equal-key runs,
  alternating data and every macro read as fast as the function allows. Its activity drives the analysis.
- Each map bank counts 1.5 mW and each tail store 3.0 mW, 24 mW in all, whatever their activity.
- The kit's macro views carry placeholder power tables of about 2.4 mW a macro, which sign-off would add to
  these figures (about 29 mW more). Sign-off therefore reads build-time copies of the macro views without
  their power groups, made by a committed script, and the specified figures stand alone.
- The first estimate is about 50 mW at 0.63 V (79 mA a rail), most of it at the compare band between the two
  macro rows.

Grid
~~~~

- M1 and M2 carry the cell rails. M5 and M6 straps run at a pitch that leaves the crossbar its tracks, and M7
  straps are sparse. Macros are strapped on M5 over their M4 supply pins.
- M8 and M9 carry nothing else, so they are sized for the drop, with via arrays down to M7 and M6 wherever
  straps cross.
- Bumps lie on a 50 um grid over the block, VDD and VSS alternating, so each rail has one bump per
  5,000 um2 (about six over the block). Each bump feeds the M9 straps under its 20 um pad. A committed
  script writes these feed points into the sign-off configuration from the outline and the grid.

The M8 and M9 sizing below is an estimate, which the first IR run on a routed database replaces. We model each
rail's mesh as a sheet fed at its bumps. Each bump serves a disc of 5,000 um2 (radius 40 um) from a 10 um
feed radius and carries 15 mA. The drop is then I x Rs / 2pi x (ln(40/10) - 1/2), about 2.1 mV per ohm of
effective sheet resistance.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - M8 and M9 sheet resistance
     - 0.4 ohm/sq
   * - straps, each layer
     - 1.6 um wide at a 5.4 um pitch for each rail, VDD and VSS alternating, so each rail covers 30% of
       the layer
   * - effective sheet a rail
     - 1.3 ohm/sq
   * - mesh drop at 50 mW
     - about 2.8 mV (0.4%)
   * - left for M7 to M1, vias and the hot spot
     - about 12.3 mV (2.0%)

With straps near stock width (a few percent of the layer) the mesh alone would take about 3%, which is why
M8 and M9 are made far wider. Hot spots are cleared with wider M8 and M9 straps and more vias first, and by
spreading clock buffers, so that the crossbar keeps its signal tracks. The virus run's record gives the worst
drop per rail, its location and the worst slack, before and after.

.. _timing:

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``clk`` period
     - 1.176 ns (func, mbist), 10 ns (shift)
   * - ``tck`` period
     - 20 ns
   * - uncertainty
     - 35 ps setup, 8 ps hold, all clocks
   * - derates
     - 5% early and late on cells and nets, 10% on the SRAM macros (typical view only)
   * - corners
     - SS (0.63 V, 100 C) for setup and hold, FF for hold
   * - skew
     - 80 ps over all ``clk`` sinks

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
     - left inside the block, after uncertainty
   * - west and east inputs (streams, ``out_tready``, ``exc_tready``)
     - 530 ps of 1.176 ns
     - 611 ps to the first register
   * - outputs (``*_tready``, ``out_*``, ``exc_*``)
     - 590 ps of 1.176 ns
     - 551 ps from the clock
   * - ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - 40% of ``tck`` (8 ns)
     - 12 ns, ``tdo`` from the falling edge (2 ns)
   * - all ports in shift mode
     - 40% of 10 ns
     - 6 ns

The two port budgets leave 56 ps of a cycle, so all outputs are driven from registers and all inputs are
registered first. The only exception is the reset assertion, which reaches the two ``tready`` outputs through
the reset synchronizer's asynchronous clear.

Critical loops
~~~~~~~~~~~~~~

Two paths set the clock. The figures assume about 80 ps of clock-to-output and 25 ps of setup for a scan flop
at SS.

- The merge decision loop runs from the window registers through the bounds, the key compares, the
  consumable prefixes and the pair count to the window offsets, the queue pops and the match register. It has
  about 1,036 ps, or 987 ps of nominal delay after the 5% derate, for logic and wire. The consume counts are
  picked from precomputed candidates so that the late consume masks feed only selects.
- The crossbar path runs from the map banks' clock (218 ps, 240 ps derated) over up to 100 um from the bank
  row into the band, through an 8-to-1 select per lane and the entry build, to the right queue's slots. It
  has about 876 ps, or 834 ps after derate. Skew between the SRAM clock pins and the queue registers counts
  against it.
- The two loops meet only at a queue slot's input select, where the pop picks between the shifted slot and
  the new beat. In the right queue a slot can also take the slot two behind it, when a pairless beat is
  dropped in the same cycle as a pop. The drop is decided from registers, so it only selects among inputs
  that the pop then picks from.

A path that misses is fixed in the RTL during the trial netlist, not by another pipeline stage.

.. _constraints:

Constraints by mode
-------------------

The constraints are one common file of clocks and ports and one file per mode. Sign-off runs each mode at SS
and FF.

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 36

   * - mode
     - clocks
     - case analysis
     - what it times
   * - func
     - ``clk`` 1.176 ns, ``tck`` 20 ns
     - ``test_mode`` 0, ``scan_en`` 0
     - all functional paths, with the memory selects free so that both the datapath and the BIST side are
       timed at speed
   * - shift
     - ``clk`` 10 ns, ``tck`` 20 ns
     - ``test_mode`` 1, ``scan_en`` 1
     - the chains, the ``scan_en`` tree, the reset bypass, all ports at 40% of the period
   * - mbist
     - ``clk`` 1.176 ns, ``tck`` 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, the wrappers' select on the BIST side
     - the march at speed and the TAP

Each exception has its reason written beside it in the constraints.

- ``clk`` and ``tck`` are not timed against each other. Each crossing between them is bounded by one ``clk``
  period with no hold check, because it ends in a two-flop synchronizer or in data that the synchronized
  done or fail qualifies.
- ``rst_n`` has no input budget. Its assertion path through the synchronizer's clear is bounded by one
  ``clk`` period with no hold check, because the assertion is asynchronous by design. The same bound covers
  its path to the two ``tready`` outputs.
- ``trst_n`` keeps its TAP budget, and its path through the clears of the TAP registers is bounded by one
  ``tck`` period with no hold check, for the same reason.
- The select held in the mbist mode is an internal register.
