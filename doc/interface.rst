Merge-join unit: interface
==========================

The unit takes two sorted tuple streams, the left and the right, and emits the join pairs of their equal keys.
Everything the block shows at its ports is specified here: signals, handshakes, beat formats, configuration
packets, the exception records, the test access port and the memory BIST registers. Wherever two requests can
meet on one resource, the outcome is stated, or it is stated that the order is free.

Ports
-----

All ports except the TAP pins are synchronous to the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz (scan shift at 100 MHz on the same port)
   * - ``rst_n``
     - in
     - 1
     - ``clk`` domain reset, active low, asynchronous assertion
   * - ``left_tdata``
     - in
     - 320
     - four left tuples, lane 0 in bits 79:0
   * - ``left_tuser``
     - in
     - 5
     - bits 3:0 tuple-valid mask, bit 4 configuration beat
   * - ``left_tvalid``, ``left_tlast``
     - in
     - 1, 1
     - AXI4-Stream valid and last
   * - ``left_tready``
     - out
     - 1
     - AXI4-Stream ready
   * - ``right_tdata``
     - in
     - 320
     - four right tuples, lane 0 in bits 79:0
   * - ``right_tuser``
     - in
     - 4
     - tuple-valid mask
   * - ``right_tvalid``, ``right_tlast``
     - in
     - 1, 1
     - AXI4-Stream valid and last
   * - ``right_tready``
     - out
     - 1
     - AXI4-Stream ready
   * - ``out_tdata``
     - out
     - 512
     - four join pairs, pair 0 in bits 127:0
   * - ``out_tuser``
     - out
     - 4
     - pair-valid mask
   * - ``out_tvalid``, ``out_tlast``
     - out
     - 1, 1
     - AXI4-Stream valid and last (last beat of a join)
   * - ``out_tready``
     - in
     - 1
     - AXI4-Stream ready
   * - ``exc_tdata``
     - out
     - 128
     - one exception record
   * - ``exc_tvalid``, ``exc_tlast``
     - out
     - 1, 1
     - AXI4-Stream valid and last (``exc_tlast`` is high on every record)
   * - ``exc_tready``
     - in
     - 1
     - AXI4-Stream ready
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1 each
     - IEEE 1149.1 test clock, mode select and data in
   * - ``tdo``
     - out
     - 1
     - IEEE 1149.1 data out, changes on the falling edge of ``tck``, low outside Shift-IR and Shift-DR (there
       is no TDO enable)
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - low in functional and BIST operation, high during scan test
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional and BIST operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chain inputs and outputs, one of each per chain

Every output is driven from a register. ``out_tready`` and ``exc_tready`` feed only a register and its enable,
so no combinational path runs from a data or handshake input to an output port. The one gate after a register
is on ``left_tready`` and ``right_tready``, which are ANDed with the internal reset so that they fall as soon as
``rst_n`` falls.

Tuples, beats and pairs
-----------------------

A tuple is 80 bits: the dictionary code in bits 31:0 and the row ID in bits 79:32. Lane ``i`` of a beat is
``tdata[80*i+79 : 80*i]``. The tuple-valid mask ``tuser[3:0]`` is ``4'b1111`` on every beat except a beat with
``tlast``, whose mask is ``4'b0001``, ``4'b0011``, ``4'b0111``, ``4'b1111`` or ``4'b0000`` (an empty last beat).
Other masks are a source error, and the unit's behaviour after one is undefined. A lane outside the mask
carries no tuple. It is never looked up, reported or counted in a bank conflict.

Codes of each stream must be in the order of that stream's dictionary, which is ascending order of the code
value on the left. On the right the order is that of the mapped keys below. The unit does not check the order.
A stream out of order never stops the unit, and the join still ends. Each pair that it gives joins a left
tuple and a right tuple of that join whose keys are equal, and carries that left tuple's code. Which of those
pairs appear, how often and in what order is not specified.

A pair is 128 bits, and pair ``p`` of an output beat is ``out_tdata[128*p+127 : 128*p]``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - left row ID
   * - 95:48
     - right row ID
   * - 127:96
     - left code

``out_tuser[3:0]`` marks the valid pairs, and they always fill the lowest lanes (``4'b0001`` to ``4'b1111``).
Only the beat with ``out_tlast`` may have an empty mask. How pairs are grouped into beats is free. The
sequence of pairs is not.

Keys and the map
----------------

A left tuple with code ``c`` has the 33-bit key ``2c+1``. A right code ``r`` below 2048 is looked up in map bank
``r[2:0]``, row ``r[10:3]``. A map entry is 34 bits:

.. list-table::
   :header-rows: 1

   * - status ``[33:32]``
     - name
     - field ``[31:0]``
     - right key
   * - 0
     - invalid
     - ignored
     - none: the tuple is reported (record ``INVALID_ENTRY``) and dropped
   * - 1
     - exact
     - left code ``L``
     - ``2L+1`` (equal to the left tuple with code ``L``)
   * - 2
     - absent
     - left code ``L``
     - ``2L``: the value lies between left codes ``L-1`` and ``L`` and matches nothing
   * - 3
     - unmapped
     - tail slot in ``[8:0]``
     - resolved by a prefix compare, below

A right code of 2048 or more is reported (record ``OUT_OF_RANGE``) and dropped. After power-up the map and
the tail stores hold unknown values, so the host writes every entry that a join can reach. The map keeps its
contents through ``rst_n``. A BIST march leaves every entry at zero, which is invalid.

Join pairs
----------

For each key ``K`` in ascending order, with ``m`` left tuples and ``n`` right tuples of that key in a join, the
unit emits the ``m*n`` pairs in right-tuple order, and for each right tuple in left-tuple (run) order. Left
tuples with no equal right key and right tuples with no equal left key produce nothing. This order holds across
the whole join, and the reference model produces the same sequence.

A left run is the set of left tuples of one key. A run of at most ``RUN_DEPTH`` tuples (24 in this
implementation) is joined normally. A longer run produces no pairs. Its key is reported once (record
``RUN_OVERFLOW``, with the run's length) when the merge reaches the run, whether or not the right stream holds
that key and also after the right stream has ended. Each right tuple of that key is then reported (record
``OVERFLOW_TUPLE``).

Unmapped codes and prefix ties
------------------------------

An unmapped right value lies after left code ``TAIL_BASE - 1`` and before left code ``TAIL_BASE + 512``
(computed in 33 bits). It is ordered against each left key ``2c+1`` as follows:

- ``c < TAIL_BASE``: the left tuple is smaller.
- ``c >= TAIL_BASE + 512``: the right tuple is smaller.
- otherwise the 128-bit prefix of the right value (right tail slot from the entry) is compared with that of the
  left value (left tail slot ``c - TAIL_BASE``) as unsigned numbers. A smaller or larger prefix orders the two.

An unmapped right tuple never forms a pair. When it meets a left value with an equal prefix, it is reported (record
``PREFIX_TIE``, with that left code) and dropped. The reported left code is the first left code, at or after the
merge's position in the left stream, whose prefix ties. Left codes already passed by the merge (because a smaller
right value lay between them and this one) are not compared again. The host must compare the full strings itself,
for that code and for every following left code of the join with the same 16-byte prefix, since a later code can be
the true match. Each comparison with a left value inside the tail window takes three cycles.

Prefixes are 16 bytes, with the first byte of the string in bits 127:120 and shorter strings padded with zero
bytes.

Joins
-----

- A join opens when the first left data beat (``left_tuser[4]`` low) is accepted.
- The left stream of a join ends with the data beat that carries ``left_tlast``. From that beat until the join
  closes, ``left_tready`` is low.
- ``right_tready`` is low from the end of reset until a join opens, and again from the right beat with
  ``right_tlast`` until the next join opens. Right beats are therefore never looked up before the configuration
  that precedes the join has been written.
- When both streams have ended and every pair has been emitted, the last output beat carries ``out_tlast``,
  with an empty mask if no pair is left. The join closes when that beat is accepted.
- If one stream ends first, the other's remaining tuples are consumed without pairs.
- Every exception record of a join is placed in the exception queue before the beat with ``out_tlast`` is
  offered. Apart from that, the order between the pair stream and the exception channel is free, and either
  channel can stall the other through the shared merge stage.

Configuration
-------------

Configuration beats travel on the left stream with ``left_tuser[4]`` high, and are accepted only while no join is
open. ``left_tuser[3:0]`` is ignored on them. A configuration packet is a sequence of configuration beats whose
last beat carries ``left_tlast``, and it must end before the next data beat. Accepting its last beat marks the
configuration as loaded (below), and has no other effect on join state. Bits 3:0 of a beat are its opcode:

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - fields
   * - 1
     - ``REG_WRITE``
     - register address ``[15:8]``, value ``[63:32]``
   * - 2
     - ``MAP_WRITE``
     - row ``[15:8]``, bank mask ``[23:16]``, entry of bank ``b`` in ``[32+34*b+33 : 32+34*b]``
   * - 3
     - ``TAIL_WRITE``
     - side ``[8]`` (0 left, 1 right), slot pair ``p`` in ``[23:16]``, slot mask ``[25:24]`` (bit 24 for slot
       ``2p``),
       prefix of slot ``2p`` in ``[191:64]``, of slot ``2p+1`` in ``[319:192]``

One ``MAP_WRITE`` writes the right codes ``8*row + b`` of every bank ``b`` in the mask. One ``TAIL_WRITE``
writes slots ``2p`` and ``2p+1`` of one side, as the mask selects. Another opcode, or a register address that
is not in the table below, is dropped and reported (record ``BAD_CONFIG``). Bits that an opcode does not
define, and the entries of banks or slots outside the mask, are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - reset value
     - function
   * - 0x00
     - ``TAIL_BASE``
     - 0
     - first left code of the tail window

A configuration beat accepted while a join is open (between its first left data beat and its close) is dropped
and reported (record ``MISPLACED_CONFIG``). It writes nothing, and its ``left_tlast`` does not end the left
stream.

The configuration-loaded flag is cleared by ``rst_n`` and when a BIST march starts. It is set when a
configuration packet ends, but only if the packet's first beat came after the last march start, so a packet that
a march interrupted leaves the flag clear. The last beat of a misplaced packet leaves the flag as it is. A reset
in the middle of a packet is not seen by the unit as such: after ``rst_n`` the host starts its configuration
packet again from the first beat. A join that opens while the flag is clear produces no pairs: one ``NO_CONFIG``
record is reported, and both streams are consumed to their ends and the join closes as usual, with an empty
``out_tlast`` beat.

Exception channel
-----------------

Each record is one beat with ``exc_tlast`` high. Fields that a type does not use are zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:124
     - record type
   * - 123:92
     - left code
   * - 91:60
     - right code, or bits 31:0 of a configuration beat
   * - 47:0
     - right row ID, or run length

.. list-table::
   :header-rows: 1

   * - type
     - name
     - fields
     - cause
   * - 1
     - ``OUT_OF_RANGE``
     - right code, right row ID
     - right code of 2048 or more
   * - 2
     - ``INVALID_ENTRY``
     - right code, right row ID
     - map entry with status 0
   * - 3
     - ``PREFIX_TIE``
     - left code, right code, right row ID
     - unmapped right value with a tied prefix
   * - 4
     - ``RUN_OVERFLOW``
     - left code, run length
     - left run longer than ``RUN_DEPTH``, once per run
   * - 5
     - ``OVERFLOW_TUPLE``
     - left code, right code, right row ID
     - right tuple of an overflowed run's key
   * - 6
     - ``MISPLACED_CONFIG``
     - bits 31:0 of the beat
     - configuration beat inside a join
   * - 7
     - ``NO_CONFIG``
     - none
     - join opened without a loaded configuration
   * - 8
     - ``BAD_CONFIG``
     - bits 31:0 of the beat
     - unknown opcode or register address

Records come from two sources. The configuration decoder gives ``MISPLACED_CONFIG``, ``BAD_CONFIG`` and
``NO_CONFIG`` in left-stream order. The merge gives the others in the order in which it handles keys, which is
ascending, with a ``RUN_OVERFLOW`` record ahead of the ``OVERFLOW_TUPLE`` records of its key. ``OUT_OF_RANGE`` and
``INVALID_ENTRY`` records, and a ``PREFIX_TIE`` against the ``RUN_OVERFLOW`` of its own left code, take a free
place among the merge's records. The order between the two sources is free. Every erroneous right tuple of a join
is reported, also after the left stream has ended. A join without a loaded configuration gives only the decoder's
records. The exception queue holds 8 records behind the ``exc`` output register, which holds a ninth.

Throughput and latency
----------------------

With both streams full, ``out_tready`` high, no bank conflict, no unmapped code and one-to-one keys, the unit
sustains four pairs a cycle (at least 3.9 over 2,000 beats a side). The rate of a join is its pairs over the cycles
from the acceptance of its first left data beat to that of its ``out_tlast`` beat, both counted, and over several
joins the sums of both. A join of one-to-one mapped codes holds at most 512 beats a side, since the map holds 2,048
codes.

A pair of mapped codes is due in the cycle in which the later of its two tuples enters. Taken in output
order, pair ``k`` of a join has the slot ``s(k)``, the earliest cycle at or after its due cycle that is later
than ``s(k-4)`` and not before ``s(k-1)``, so the slot is the due cycle unless more pairs are due than four a
cycle carries. The requirements bound a pair's exit at 12 cycles after its slot when nothing stalls. Nothing
stalls means that ``out_tready`` and ``exc_tready`` stay high, both sources offer a beat in every cycle until
their last beat, and no beat of the join has an unmapped or erroneous code. The unit's own ``tready`` low is
no stall. A right beat whose distinct codes share a map bank is no stall either: its extra cycles move the due
cycles of the right tuples, as the specification gives in section Pipeline and latency. A tuple enters in the
cycle in which its beat is accepted, and a pair leaves in the cycle in which its output beat is accepted.

The unit misses the bound. In the latency run, joins of one-to-one keys alone, of keys of one left and many right
tuples alone, and of back-to-back runs of 5 or of ``RUN_DEPTH`` left tuples with one right tuple meet it, and so
do the joins of the sweep, which put keys without left tuples beside keys of several left and right tuples
(specification, section Pipeline and latency). Other mixes of these keys were not searched for late pairs. A run's
first pair waits for the end of the run's collection, which starts only once the keys ahead have been worked
through, so a run of ``L`` tuples from lane ``j`` with ``L + j`` of 16 or more misses it behind keys that wait for
the right stream, as in the latency run's RUN_DEPTH probe joins. In joins that mix keys of several left and right
tuples with left-only runs and long runs, a run also waits for the pairs and the queued tuples ahead of it, and
that delay can grow from key to key. The table gives the longest exits measured. The longest exit over all legal
joins is not known, and no upper limit for it has been derived, so the last row is a lower limit. Keys of one left
and many right tuples, of many left tuples (up to ``RUN_DEPTH``) and one right tuple, and mixes of these with
one-to-one keys, leave at four pairs a cycle (at least 3.9), packed across keys.

.. list-table::
   :header-rows: 1

   * - keys
     - longest exit after the slot
   * - a run of ``L`` left tuples and one right tuple, its first tuple in lane ``j`` of its beat, behind
       one-to-one keys and a key of two left tuples (the RUN_DEPTH probe joins)
     - ``9 + floor((L + j) / 4)`` cycles, 13 to 15 for ``L + j`` of 16 or more (15 at ``RUN_DEPTH``)
   * - mixes of 1 x 1, 1 x n and n x 1 keys, n from 5 to 24
     - 14 cycles
   * - random mixes of keys of 0 to 3 left and 0 to 3 right tuples, or 0 to 2 left and 1 to 6 right tuples
     - 14 cycles
   * - the last beats of a join whose streams the unit held off for most of the join
     - 13 cycles
   * - keys of several left and right tuples and left-only runs ahead of a long run
     - 22 cycles in the three such joins of the latency run, 47 cycles in the longest join found by a search
       of 96,000 joins

A right beat takes one extra cycle for each distinct code past the first in its most shared map bank, and
equal codes share one read.
An unmapped right tuple takes three cycles for each left value inside the tail window that it is compared with.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 4 ``clk`` cycles
     - every ``clk`` register: joins, queues, configuration register, configuration-loaded flag, BIST
       progress, done and fail
     - map and tail contents (unless a march was running), the TAP and its registers
   * - ``trst_n``
     - 1 ``tck`` cycle (20 ns)
     - the TAP controller, instruction register and BIST control register (so invoke clears)
     - every ``clk`` register except as below

- ``rst_n`` is asynchronous and asserts the internal reset at once. Both ``left_tready`` and ``right_tready``
  fall at most 586 ps after ``rst_n`` falls (one ``clk`` period less the output budget), and stay low until two
  ``clk`` edges after it rises, so no beat is accepted while the logic behind the port is in reset.
  ``out_tvalid`` and ``exc_tvalid`` are low from the second ``clk`` edge after ``rst_n`` falls at the latest
  (the first edge once the internal reset has settled) until new data exists. The first accepted beat after
  reset can come in the third cycle after ``rst_n`` rises.
- A configuration beat still in the left input buffer when ``rst_n`` falls is lost. After a reset the host
  sends its configuration packet again.
- ``rst_n`` alone during a march aborts it, and the memories return to the datapath. If invoke is still set when
  the reset ends, a new march starts.
- ``trst_n`` is low at power-up, since the TAP has no power-on reset.
- ``trst_n`` alone clears invoke. The ``clk`` side sees invoke fall within three ``clk`` cycles, aborts a running
  march, and clears done and fail. The datapath is not reset, so an open join goes on.
- ``trst_n`` low or five ``tck`` cycles with ``tms`` high put the TAP in Test-Logic-Reset, which clears the
  instruction register to ``BYPASS`` and the BIST control register to zero, with the same effect as ``trst_n``
  on a march.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures ``4'b0001``. There is no
IDCODE register, so Test-Logic-Reset selects BYPASS. Data registers shift in least significant bit first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``BYPASS``
     - ``4'b1111`` and every code not listed
     - 1 bit
   * - ``MBIST_CTRL``
     - ``4'b0010``
     - 4-bit BIST control register, captures its own value, written on the falling edge of ``tck`` in Update-DR
   * - ``MBIST_STATUS``
     - ``4'b0011``
     - 32-bit BIST status, captured on Capture-DR, read only

BIST control register:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - function
   * - 0
     - invoke
     - requests a march. Taken only while no join is open, and held pending until then. Clearing it aborts a
       running march, clears done and fail, and returns the memories to the datapath.
   * - 1
     - retention
     - the march pauses after its first and second elements (memory holding all zeros, then all ones)
   * - 2
     - release
     - while high, a paused march resumes, so a release held high lets the second pause last one cycle
   * - 3
     - bitmap
     - fail follows the latest compare and fail data is that of the latest failure, in place of sticky first-fail
       values. Fail is then a pulse of one ``clk`` cycle that a status capture seldom sees, so under bitmap the
       fail map and the fail fields are read at done

Retention and bitmap must keep the values written with invoke until invoke is cleared, so release is the only
bit that changes during a march.

BIST status register (captured in ``tck`` after two-flop synchronizers). The first-fail fields are held stable
from the failure on, and every field is stable once done is set. During a march the fail map can still gain
bits, so a capture taken then may mix an older and a newer map. Read the fail fields at done.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - pending: invoke is set and the march has not started, for four ``clk`` cycles after invoke is seen and
       while an open join waits to close
   * - 1
     - running
   * - 2
     - done: the march has ended. It stays set until invoke is cleared, which clears every field
   * - 3
     - fail: sticky, set by any miscompare (under bitmap, the latest compare)
   * - 4
     - hold: the march is paused for retention. Running stays set
   * - 16:5
     - fail map, one sticky bit per memory
   * - 20:17
     - memory index of the first failure (latest under bitmap)
   * - 28:21
     - address of that failure
   * - 31:29
     - march element of that failure (0 to 5)

Memory index 0 to 7 is map bank 0 to 7, 8 and 9 the left tail stores (even and odd slots), 10 and 11 the right
tail stores. A march runs March C- on all 12 memories at once at ``clk`` rate, with solid data backgrounds:
``{w0}; up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); {r0}``. While a march runs, is paused or is done with
invoke still set, both ``left_tready`` and ``right_tready`` are low. Afterwards every map entry and tail prefix
holds zeros, so the configuration must be loaded again. The host leaves at least two ``tck`` cycles between an
Update-DR of the control register and the next Capture-DR of the status.

The TAP sequence that runs BIST is:

1. Reset the TAP (``trst_n`` low, or five ``tck`` cycles with ``tms`` high).
2. Shift instruction ``MBIST_CTRL``, then shift ``4'b0001`` into the data register and pass Update-DR.
3. Shift instruction ``MBIST_STATUS`` and capture the status until done (bit 2) is set. A march of 256 words
   takes about 2,600 ``clk`` cycles (10 reads and writes a word), about 3.1 us.
4. Read fail (bit 3) and the fail fields.
5. Shift instruction ``MBIST_CTRL`` and write ``4'b0000`` to release the memories, then load the configuration.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - configuration beat and right lookup
     - cannot meet: right beats are held off until a join opens, and configuration beats are dropped inside a join
   * - BIST invoke and an open join
     - the march waits until the join closes (status pending). ``left_tready`` is low within four ``clk``
       cycles of the falling ``tck`` edge in the Update-DR that sets invoke. A first data beat accepted before
       then opens its join, and the march waits for it. A later one waits for the march, whose start clears the
       configuration-loaded flag. A ``trst_n`` in those cycles, or while the march is pending, can still let
       the march start, and then aborts it, which leaves the map and tails unknown and the flag clear
   * - BIST invoke and a configuration packet in progress
     - the march starts at once, the packet's remaining beats wait, and the configuration-loaded flag is cleared
   * - BIST march and either input stream
     - both ``tready`` outputs are low until invoke is cleared
   * - ``rst_n`` and a march
     - the march (running, paused or done) aborts, and restarts after the reset if invoke is still set
   * - ``trst_n`` and a march
     - invoke clears and the march aborts
   * - pair stream and exception channel
     - the order between them is free, except that all records of a join are queued before its ``out_tlast`` beat
   * - two right tuples of one beat in one map bank
     - distinct codes are read one after another, equal codes share one read
