Area recovery
=============

Release 1.2 (route-17) came out at 63,347 synthesized cells and a 53% outline of 39,689 um2. We looked for
area that the block carries without needing it, with the function, the timing margin and the latency held.
The target was an outline of at most 38,500 um2, 3% below route-17. Route-18 reaches 38,947 um2 (-742 um2,
-1.9%), so the target is missed, and the miss is listed in ``signoff/pending``.

The outline follows the synthesized netlist alone. The floorplan script counts every plain flop at the size of
its scan twin (``SDFHx1``, 0.3645 um2) and divides cells and macros by 0.53. With the macros fixed at
8,618 um2, 38,500 um2 needs at most 10,886 um2 of cells (the core height steps by 2.16 um, so 10,887 um2
already gives 38,689 um2).

Area by unit
------------

``make synth-units`` on release 1.2's RTL and on route-18's, every module kept in place. Areas are of the
synthesized cells, before the scan swap.

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.2 um2
     - cells
     - flops
     - route-18 um2
     - cells
     - flops
   * - pair emitter (record queue, pair select)
     - 1,775.2
     - 8,867
     - 4,275
     - 1,776.5
     - 8,820
     - 4,275
   * - right window
     - 1,761.6
     - 11,242
     - 3,294
     - 1,598.3
     - 10,162
     - 3,006
   * - run buffer
     - 1,598.5
     - 9,351
     - 2,314
     - 1,598.5
     - 9,351
     - 2,314
   * - output packer
     - 1,153.0
     - 7,960
     - 1,686
     - 1,164.6
     - 7,868
     - 1,686
   * - merge core
     - 1,132.2
     - 8,802
     - 977
     - 1,138.2
     - 8,906
     - 977
   * - left window
     - 1,112.1
     - 7,406
     - 2,011
     - 841.3
     - 5,599
     - 1,478
   * - exception queue
     - 400.2
     - 1,847
     - 1,055
     - 400.2
     - 1,847
     - 1,055
   * - input skid buffers (two)
     - 520.0
     - 3,304
     - 1,308
     - 519.9
     - 3,302
     - 1,308
   * - map crossbar
     - 254.7
     - 1,641
     - 503
     - 251.1
     - 1,592
     - 503
   * - bank scheduler
     - 188.8
     - 1,258
     - 444
     - 188.8
     - 1,258
     - 444
   * - other logic (prefix compare, configuration, TAP, BIST, reset, top)
     - 279.9
     - 2,473
     - 266
     - 279.4
     - 2,475
     - 266
   * - macros with their wrappers (8 map banks, 4 tail stores)
     - 8,583.6
     - 1,656
     - 12
     - 8,583.6
     - 1,656
     - 12
   * - total
     - 18,759.4
     - 65,807
     - 18,145
     - 18,340.3
     - 62,836
     - 17,324

Flops are the largest share. In route-18's flat netlist 17,203 scan flops make 6,271 um2 of the floorplan's
11,161 um2 of cells. The rest is mostly AND-OR selection: the run buffer's four read ports over 44 entries, the
queue shifts of the two windows and the record queue's read.

Queue levels
------------

``make occupancy`` binds simulation-only probes into the design and runs the bench list, the latency run at
seeds 1 to 200 with the drain joins, and the whole sweep (221 runs, 12.6 million cycles). The histograms of
release 1.2's RTL are in ``runs/occupancy_release_1.2.txt``.

.. list-table::
   :header-rows: 1

   * - queue
     - depth
     - highest level
     - where
   * - left queue (beats)
     - 4
     - 4
     - every run
   * - right queue (beats)
     - 6
     - 6
     - every run
   * - run ring (entries)
     - 44
     - 44
     - 17 runs (40 or more in 213)
   * - record queue (records)
     - 6
     - 6, with a record offered in 3.3 million cycles
     - 216 runs
   * - output skid register
     - 1
     - 1
     - 5 runs with output stalls
   * - exception queue (records)
     - 8
     - 7
     - ``+test=cases``, under exception-channel stalls

Every queue and the ring reach their full depth, and the record queue is full while the merge stage offers a
record, so one entry less would hold the merge stage in those cycles. No depth can be cut without a cycle
somewhere. The exception queue's depth of 8 is stated in the interface specification.

Attempts
--------

1. **Depths.** Ruled out by the levels above, before any change was made.

2. **Queue entries without derived fields** (commit 32a003b). The left queue stored each tuple's key
   ``2c+1`` beside its code, and the right queue stored the tail slot, which is bits 9 to 1 of the entry's
   key, and a 4-bit record type that one bit decides. The left entry shrank from 113 to 80 bits and the right
   entry from 128 to 116 bits. That removed 822 flops and their shift multiplexers: the left window lost
   271 um2 and the right window 163 um2, and the floorplan's cell area fell from 11,529 to 11,161 um2 (die
   38,947 um2). The ports behave the same in every cycle of all 221 runs (``make occupancy-compare`` against
   release 1.2's digests in ``runs/port_digests.txt``). The committed fault ``tests/faults/tail_slot_offset.patch``
   (the tail slot taken one bit too low) fails 8 of the bench's 12 runs in the simulator and stops ``make
   occupancy`` on unknown values at the ports, and sign-off's faults check saw the bench catch it. A review of the
   change found no functional fault (design review rows Y1 to Y3).

3. **Synthesis for area.** On route-18's RTL:

   .. list-table::
      :header-rows: 1

      * - setting
        - floorplan cells um2
        - die um2
        - result
      * - as released (``-effort high``, balanced)
        - 11,160.8
        - 38,947
        - worst setup -124.0 ps at placement, +48.7 ps at sign-off (route-18)
      * - ``-goal area``
        - 11,067.7
        - 38,852
        - worst setup -277.8 ps at placement: the crossbar's lane select reached the right window's slots
          through ``INVx1`` and ``BUFx2`` stages of 160 to 250 ps each
      * - ``-effort max``
        - 11,160.8
        - 38,947
        - the same netlist as ``-effort high``
      * - register policy ``free`` in place of ``keep``
        - 11,112.3
        - 38,899
        - not taken, since the register-level checks pair registers by name

   None reaches 10,886 um2, and the area goal would have cost 150 ps of setup at placement for 95 um2 of die.

What limits the outline
-----------------------

Each register that remains is needed for the rate, the latency bound or the registered handshakes of the
interface specification: the two input skid buffers, three right beats in flight through the map lookup, six
right and four left beats of queue, the 44-entry ring, six queued records and the pair select register, and
the output register with its skid register. Reaching 38,500 um2 needs another 275 um2 at the floorplan, which
is about 750 scan flops or a quarter of the run buffer's read logic. Either takes a change of function (a depth
or a port fewer) or of a pipeline stage, which this job does not make.

What the nearest such change would cost was measured on scratch copies of route-18's RTL and not taken. With
the record queue cut from 6 to 5 or 4 records, synthesis and the floorplan script give:

.. list-table::
   :header-rows: 1

   * - record queue
     - floorplan cells um2
     - die um2
     - ``make latency-seeds``, seeds 1 to 200
   * - 6 (route-18)
     - 11,160.8
     - 38,947
     - 5 seeds with late pairs (13 cycles), none below its rate
   * - 5
     - 11,057.0
     - 38,852
     - 11 seeds with late pairs (13 cycles), 1 with a join below its rate
   * - 4
     - 10,616.0
     - 38,037
     - 26 seeds with late pairs (up to 14 cycles), 94 with a join below its rate

Only the queue of four meets the goal, at the cost of rate and latency that the specification promises. The
synthesis of the five-record queue took 104 um2 off, half of what its 609 flops count at the floorplan, which
shows how far synthesis moves the rest between two builds.

Layout
------

Route-18 is laid out at the new outline with route-17's flow and floorplan rules (``runs/route_18.rst``).
``checks/cell_origin.py`` sorts its cells the same way as route-17's (``runs/cell_origin.rst``). The final
netlist has 14,210 instances more than the synthesized one: layout added 15,881 and removed 1,671. The added
cells are 5,527 hold cells (4,818 of them on scan shift paths), 5,954 timing and design-rule buffers, 1,466
clock tree buffers, 1,142 cells of rebuilt logic, 1,332 port buffers and 436 scan-enable buffers. The final netlist fills 56.9% of the core with taps (route-17: 56.8%).
