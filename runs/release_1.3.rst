Release 1.3
===========

Release 1.3 hands route-18 to chip integration. Route-18 carries release 1.2's function with queue entries
that store no derived field (record "Area recovery"), on a die of 38,947 um2 against route-17's 39,689 um2. Its
whole sign-off and its release run were made from one clean clone of the repository on one build.
The release run ``signoff run signoff/merge_join.toml --release`` ended in SIGNOFF FAIL on one item alone: the
project's area-recovery goal of 38,500 um2, which route-18's 38,947 um2 misses (the specification's 39,700 um2
is met). Every other check that sign-off makes passes on this build, the record check included.
The pair latency bound, which the project's own latency run over seeds judges, is missed as in release 1.2.
Release 1.3 is the commit that adds this note.

Commits
-------

.. list-table::
   :header-rows: 1

   * - part
     - commit
   * - measurement
     - c999b9c (queue levels and port digests), 61cbce3 (flip-flops by unit), 55193ec and 1da775e (cell origin)
   * - RTL
     - 32a003b (queue entries without derived fields)
   * - tests
     - b0996af (the tail-slot fault under sign-off's faults check)
   * - flow
     - a6bfa1b (port buffers after repair, scan chain limit 1,090)
   * - limits and sign-off configuration
     - eeac704 (area-recovery goal of 38,500 um2, listed as missed), 5b0cd64 (feed points of the new die)
   * - whole sign-off
     - a clean clone of 5b0cd64
   * - release run
     - b5cb863, on the same build
   * - release
     - the commit that adds this note

Between 5b0cd64 and b5cb863 only documents and records changed (the specification, the design review, the
README, the run records and ``runs/signoff.csv``) and the cell-origin script, which no sign-off check runs.
Between b5cb863 and the release commit only documents and records changed. The RTL, the testbench, the
constraints, the flow and the sign-off configuration did not change after 5b0cd64.

Release run
-----------

The release run was made on the whole sign-off's build at commit b5cb863 with ``signoff run
signoff/merge_join.toml --release --out build/signoff_release -j 10``. It took 4,593 s and ended in SIGNOFF
FAIL with the goals check the only failure. The record check compared the run's figures with
``runs/signoff.csv`` and passed::

    PASS  equiv        6 of 6 items passed, 431 s
    PASS  lvs          7 of 7 items passed, 340 s
    PASS  electrical   19 of 19 items passed, 563 s
    PASS  slack        63 of 63 items passed, 567 s
    PASS  bench        16 of 16 items passed, 863 s
    PASS  coverage     3 of 3 items passed, 1296 s
    PASS  gatesim      24 of 24 items passed, 1301 s
    PASS  drc          3 of 3 items passed, 1310 s
    PASS  power        4 of 4 items passed, 1395 s
    PASS  mutants      2 of 2 items passed, 1470 s
    PASS  ir           2 of 2 items passed, 1499 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 38946 (at most 38500) [open: 38,947 um2 (180.3 x 216.0 um) against the
            area-recovery goal of 38,500 ...]
    PASS  faults       2 of 2 items passed, 151 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=62634 die_area_um2=38946 ... power_mw=36.12 period_ns=1.176
      setup_slack_ns=0.048727 hold_slack_ns=0.007864 ...
    SIGNOFF FAIL merge_join (not signed off): 28 passed; failed: goals; not applicable: lock, frozen,
      antenna, rebuilt, levels

A release run admits no open item, so the listed goal fails it where the whole sign-off before it showed the
same goal as open. The other 28 checks passed.

Whole sign-off
--------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"`` on a clean clone of 5b0cd64 took 7,162 s and
ended::

    PASS  slack        63 of 63 items passed, 555 s
    PASS  coverage     3 of 3 items passed, 567 s
    PASS  bench        16 of 16 items passed, 829 s
    PASS  gatesim      24 of 24 items passed, 1431 s
    PASS  mutants      2 of 2 items passed, 1629 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 38946 (at most 38500) [open: ...]
    PASS  faults       2 of 2 items passed, 144 s
    figures: ... synth_cells=62634 die_area_um2=38946 ... power_mw=36.12 period_ns=1.176
      setup_slack_ns=0.048727 hold_slack_ns=0.007864 ...
    SIGNOFF OPEN merge_join (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna,
      rebuilt, levels, record

Every check but the goals passed, and of the goals only the area-recovery goal failed, as listed in
``signoff/pending``. ``runs/route_18.rst`` gives the other checks' lines.

The synthesized netlist and the final DEF of this run are those of route-18's scratch build, byte for byte.

Worst paths
-----------

From the whole sign-off.

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup at SS (start, end, slack)
     - worst hold at FF (start, end, slack)
   * - func
     - ``u_pair_emitter.queue_head[2]``, ``u_pair_emitter.select[87]``, +48.7 ps
     - ``u_exception_queue.g_entry[2].stored[50]``, the scan input of ``u_pair_emitter.queue_entries[2286]``,
       +7.9 ps
   * - shift
     - ``exc_tready``, ``u_exception_queue.count[3]``, +5,482.7 ps
     - the same path as func, +7.9 ps
   * - mbist
     - the same path as func, +48.7 ps
     - the same path as func, +7.9 ps

Figures against release 1.2
---------------------------

Route-17's figures are those of release 1.2 (``runs/release_1.2.rst``). Route-18's are the whole sign-off's,
``make latency-seeds`` and ``make synth-units`` on the release RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - route-17 (release 1.2)
     - route-18 (release 1.3)
   * - release run
     - SIGNOFF PASS
     - SIGNOFF FAIL on the area-recovery goal alone (38,946 against 38,500 um2)
   * - die area (specification 39,700 um2, area recovery 38,500 um2)
     - 39,689 um2 (181.9 x 218.2 um)
     - 38,947 um2 (180.3 x 216.0 um), -1.9%
   * - floorplan cell area, with scan twins
     - 11,529 um2
     - 11,161 um2
   * - synthesized standard cells and flip-flops
     - 63,335 and 18,145
     - 62,634 and 17,323
   * - final standard cells, without taps
     - 77,349
     - 76,844
   * - utilization routed, with taps
     - 56.8%
     - 56.9%
   * - setup slack, SS, all modes
     - +38.5 ps
     - +48.7 ps
   * - hold slack, FF, all modes
     - +7.2 ps
     - +7.9 ps
   * - clock skew, SS and FF
     - 38.8 and 25.4 ps
     - 40.2 and 26.2 ps
   * - SLVT share, synthesized and final
     - 3.7% and 5.4%
     - 11.5% and 7.3%
   * - power at SS under the virus
     - 36.16 mW
     - 36.12 mW
   * - static IR drop, VDD and VSS, at 1.25 times
     - 1.00% and 0.73%
     - 0.87% and 0.81%
   * - scan chains
     - 16 of 1,120 to 1,127 flops
     - 16 of 1,063 to 1,076 flops
   * - DRC sample
     - 84 of 418 windows, 73,662 stock markers in 16 rules
     - 84 of 418 windows, 75,509 stock markers in 17 rules
   * - sweep, 69,255 joins (``make sweep``)
     - none late, longest 12 cycles
     - none late, longest 12 cycles
   * - latency run at seeds 1 to 200 (``make latency-seeds``)
     - 5 seeds with late pairs (13 cycles), none below its rate
     - the same 5 seeds, none below its rate
   * - drain joins of ``+test=drains``
     - the third with 3 pairs at 13 cycles and 3.607 pairs a cycle
     - the same
   * - ports, cycle by cycle, over 221 runs (``make occupancy-compare``)
     - reference
     - equal in every run
   * - mutants caught, mutated and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - line and branch coverage
     - 99.86% and 99.59%
     - 99.86% and 99.59%
   * - deliberate faults caught by sign-off
     - 1 of 1
     - 2 of 2 (the ring leak and the tail slot)

By unit, from ``make synth-units`` (areas before the scan swap):

.. list-table::
   :header-rows: 1

   * - unit
     - area, route-17
     - area, route-18
     - cells, route-17
     - cells, route-18
     - flops, route-17
     - flops, route-18
   * - pair emitter
     - 1,775.2
     - 1,776.5
     - 8,867
     - 8,820
     - 4,275
     - 4,275
   * - right window
     - 1,761.6
     - 1,598.3
     - 11,242
     - 10,162
     - 3,294
     - 3,006
   * - run buffer
     - 1,598.5
     - 1,598.5
     - 9,351
     - 9,351
     - 2,314
     - 2,314
   * - output packer
     - 1,153.0
     - 1,164.6
     - 7,960
     - 7,868
     - 1,686
     - 1,686
   * - merge core
     - 1,132.2
     - 1,138.2
     - 8,802
     - 8,906
     - 977
     - 977
   * - left window
     - 1,112.1
     - 841.3
     - 7,406
     - 5,599
     - 2,011
     - 1,478
   * - exception queue
     - 400.2
     - 400.2
     - 1,847
     - 1,847
     - 1,055
     - 1,055
   * - input skid buffers
     - 520.0
     - 519.9
     - 3,304
     - 3,302
     - 1,308
     - 1,308
   * - map crossbar and bank scheduler
     - 443.5
     - 439.9
     - 2,899
     - 2,850
     - 947
     - 947
   * - other logic
     - 279.9
     - 279.4
     - 2,473
     - 2,475
     - 266
     - 266
   * - macros with their wrappers
     - 8,583.6
     - 8,583.6
     - 1,656
     - 1,656
     - 12
     - 12
   * - total
     - 18,759.4
     - 18,340.3
     - 65,807
     - 62,836
     - 18,145
     - 17,324

Latency run and sweep on the release RTL
----------------------------------------

``make latency-seeds`` on the release RTL ended as on release 1.2's, seed for seed::

    seed 80: late pairs in join 35 (mixed 1x1, 1xn, nx1 (n 5 to 24)) at 13 cycles
    seed 98: late pairs in join 35 (mixed 1x1, 1xn, nx1 (n 5 to 24)) at 13 cycles
    seed 119: late pairs in join 35 (mixed 1x1, 1xn, nx1 (n 5 to 24)) at 13 cycles
    seed 148: late pairs in join 35 (mixed 1x1, 1xn, nx1 (n 5 to 24)) at 13 cycles
    seed 182: late pairs in join 35 (mixed 1x1, 1xn, nx1 (n 5 to 24)) at 13 cycles
    drain join 2 (drain of 1x1, 1x1 and 3x3 keys): 3 late, longest 13 cycles after the slot
    latency run at seeds 1 to 200: 5 with late pairs (longest 13 cycles after the slot), 0 with a join below
      its rate, 69 with joins that hold bank conflicts (longest 10 cycles after the slot in them), 0 with joins
      that the bench could not time
    LATENCY SEEDS LISTED MISS (latency_seeds in signoff/pending)

``make sweep`` ran inside the whole sign-off: 69,255 joins in eight parts, none late, each part's longest 12
cycles after the slot. Beyond these figures, ``make occupancy-compare`` found the ports of the release RTL
equal, cycle by cycle, to those of release 1.2's RTL in all 221 runs of the bench list, the latency run at
seeds 1 to 200, the drain joins and the sweep.

Views
-----

``make views`` on a copy of route-18's scratch build, whose final DEF equals the whole sign-off's byte for
byte, built every view without rebuilding synthesis or layout, and its read-back passed::

    netlist 30 ports (1346 bits); abstract 1346 signal pins and 2 supply pins; GDS 1348 pin nets with labels on 1348; models 30 and 30 ports
    pin shapes compared with the GDS: 1348 pins, 0 differ
    96 comparisons, largest difference 1.3 ps
    views check: PASS

The timing models are written one corner a session. On copies of those views the read-back failed with the pin
``exc_tlast`` taken out of the abstract and with the slow model copied in as the fast one.

Rebuilding
----------

From a clean checkout, with ``build`` linked to a cache folder if wanted::

    make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"
    signoff run signoff/merge_join.toml --release --out build/signoff_release -j 10
    make views THREADS=8
    make latency-seeds
    make occupancy-compare

The first command rebuilds synthesis, equivalence, the bench runs and the whole sweep, the layout to GDS with
its ECO round, the project's own checks and the whole sign-off, then prints the IR report. Releases 1.0 to 1.2
are unchanged, and none was rebuilt for this note.

Checks that are unmet, waived or not run
----------------------------------------

- The area-recovery goal of 38,500 um2 is missed: route-18's outline is 38,947 um2. Every queue and the run ring
  reach their full depth in the bench list, the latency run and the sweep, so no depth was cut, and the entry
  formats, the synthesis settings and what limits the rest are in the record "Area recovery". The goal stands
  in ``signoff/pending`` under ``merge_join:goals:die_area_um2``. The specification's goal of 39,700 um2 is met.
- The pair latency bound is missed as in release 1.2, at the same 5 of seeds 1 to 200 and in the third directed
  join of ``+test=drains`` (design review rows X5 and X6, the project's own row ``latency_seeds``). Sign-off runs
  seed 1 of the latency run only.
- The port digests compare the release RTL with release 1.2's in 221 runs. They show that both behave the same
  on those inputs, and the argument that they do on every input is the one in the specification, section Keys
  and the map, and in design review rows Y1 to Y3; no formal proof of it was made.
- Mutants: survivor 1 is answered by the committed induction proof that ``make signoff`` runs, and 19 mutants
  are set aside by sign-off's rules without proof (``runs/mutants.rst``).
- Power and IR rest on typical-only SRAM views and on the specified macro powers, so they are estimates.
  Timing of paths that touch the SRAMs is an estimate for the same reason. IR is static only.
- DRC is judged by sign-off on 84 of the die's 418 windows, and 75,509 markers of rules that stock blocks also
  break are counted, not judged. ASAP7 has no antenna rules, so ``antenna`` is not applicable.
- LVS traces metal and vias to the cells' pins; ASAP7 has no LVS deck, so no device is extracted.
- The lock check is not applicable in a clean clone without the reference copy of the limits (``signoff lock``
  passes in the working copy); the frozen, rebuilt and levels checks have nothing to judge in this
  configuration.
- Toggle coverage is not measured, since the coverage check counts it only on emitted Verilog.
- Scan is checked by shift simulation alone; no patterns were generated and no fault coverage was measured.
