Release 1.4
===========

Release 1.4 hands route-19 to chip integration. Route-19 carries three fixes seen at the ports of release 1.3:
the exception queue fills all eight entries behind its output register, and the TAP latches its instruction and
BIST control registers on the falling ``tck`` edge in Update-IR, Update-DR and Test-Logic-Reset (design review
rows Z3 and Z4). The testbench now times every pair from its slot with no allowance for the unit's own
hold-off, as the requirements state the bound, and the unit misses it: up to 15 cycles for a run of 24 left
tuples and up to 14 where one stream backs up (design review row Z1). Its whole sign-off and its release run
were made from one clean clone of the repository on one build. The release run ended in
SIGNOFF FAIL with 24 checks passed and five failed, all of them on listed items: the latency run
(bench, and on both netlists gatesim), the coverage and mutant checks, which cannot run while it fails, and the
area-recovery goal of 38,500 um2, which route-19's 38,818 um2 misses (the specification's 39,700 um2 is met).
Every physical check passed, the record check included.
Release 1.4 is the commit that adds this note.

Commits
-------

.. list-table::
   :header-rows: 1

   * - part
     - commit
   * - testbench and RTL
     - 6d57ee8 (the locked testbench, the exception queue's room, the TAP's falling-edge registers)
   * - latency measure
     - 0cc62ca (the specification without the hold-off excuse, ``make latency-seeds`` held to
       ``tests/latency_misses.txt``, ``make latency-lengths``), 9cdfee4 (the simulator call for a bench
       parameter)
   * - documents
     - 53d7885 (interface specification and specification: gaps and false statements), 381fda7 (integration
       notes), 66389eb (specification at route-19)
   * - records
     - 34635f3 (``runs/signoff.csv`` of the whole sign-off), a01aa10 (route-19, runs table, mutants)
   * - limits and sign-off configuration
     - 60e838e (area-recovery row at route-19), 7a5408a and 42d0329 (rows for the checks that run the latency
       run)
   * - whole sign-off
     - a clean clone of 60e838e
   * - release run
     - 381fda7, on the same build
   * - release
     - the commit that adds this note

Between 60e838e and 381fda7 only documents, records and ``signoff/pending`` changed. Between 381fda7 and the
release commit only documents and records changed. The RTL, the testbench, the constraints and the flow did
not change after 6d57ee8. After 60e838e the sign-off configuration changed in its pending rows alone.

Release run
-----------

The release run was made on the whole sign-off's build at commit 381fda7 with ``signoff run
signoff/merge_join.toml --release --out build/signoff_release -j 10``. It took 5,610 s and ended in SIGNOFF
FAIL. The record check compared the run's figures with ``runs/signoff.csv`` and passed::

    PASS  crossings    8 of 8 items passed, 178 s
    PASS  lvs          7 of 7 items passed, 350 s
    PASS  equiv        6 of 6 items passed, 461 s
    ERROR coverage     1 of 2 items passed, 535 s
    FAIL  bench        15 of 16 items passed, 834 s
    PASS  electrical   19 of 19 items passed, 836 s
    PASS  slack        63 of 63 items passed, 843 s
    ERROR mutants      0 of 1 items passed, 1332 s
    FAIL  gatesim      22 of 24 items passed, 1595 s
    PASS  drc          3 of 3 items passed, 1655 s
    PASS  power        4 of 4 items passed, 1832 s
    PASS  ir           2 of 2 items passed, 1983 s
    PASS  clocks       24 of 24 items passed, 5376 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 38818 (at most 38500) [open: 38,818 um2 (179.7 x 216.0 um) against the
            area-recovery goal of 38,500 ...]
    PASS  faults       2 of 2 items passed, 223 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=59738 die_area_um2=38818 ... power_mw=35.535 period_ns=1.176
      setup_slack_ns=0.039675 hold_slack_ns=0.007803 ...
    SIGNOFF FAIL merge_join (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, goals;
      not applicable: lock, frozen, antenna, rebuilt, levels

A release run admits no open item, so the listed items fail it. Bench and gatesim fail on the latency run
alone (its RUN_DEPTH probes, pairs 15 cycles after their slot), and coverage and mutants stop because that run
fails with no mutant on.

Whole sign-off
--------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"`` on a clean clone of 60e838e took 8,271 s and ended in
SIGNOFF FAIL with 23 checks passed: failed coverage, mutants and gatesim, and open bench and goals.
``runs/route_19.rst`` gives its lines. Every physical check passed. The bench's latency run fails on its
RUN_DEPTH probes, which the bench check showed as open under its row. The gate-level, coverage and mutant
checks need every run to pass, and their rows were written after the run (commits 7a5408a and 42d0329). The
synthesized netlist and the final DEF of this run are those of route-19's scratch build, byte for byte.

Worst paths
-----------

From the whole sign-off.

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup at SS (start, end, slack)
     - worst hold at FF (start, end, slack)
   * - func
     - ``u_right_window.view_fast[103]``, the clock gate enable of left window slot 1, +39.7 ps
     - ``u_pair_emitter.queue_entries[3381]``, the scan input of ``u_pair_emitter.queue_entries[621]``, +7.8 ps
   * - shift
     - ``exc_tready``, ``u_exception_queue.count[3]``, +5,494 ps
     - the same path as func, +7.8 ps
   * - mbist
     - the same path as func, +39.7 ps
     - the same path as func, +7.8 ps

Figures against release 1.3
---------------------------

Route-18's figures are those of release 1.3 (``runs/release_1.3.rst``). Route-19's are the whole sign-off's,
``make latency-seeds``, ``make latency-lengths`` and ``make sweep`` on the release RTL. The latency figures of
release 1.3 were measured with the hold-off excuse, and route-19's without it.

.. list-table::
   :header-rows: 1

   * - figure
     - route-18 (release 1.3)
     - route-19 (release 1.4)
   * - release run
     - SIGNOFF FAIL on the area-recovery goal alone
     - SIGNOFF FAIL on the latency run (bench, gatesim, coverage, mutants) and the area-recovery goal
   * - die area (specification 39,700 um2, area recovery 38,500 um2)
     - 38,947 um2 (180.3 x 216.0 um)
     - 38,818 um2 (179.7 x 216.0 um), -0.3%
   * - floorplan cell area, with scan twins
     - 11,161 um2
     - 11,031 um2
   * - synthesized standard cells and flip-flops
     - 62,634 and 17,323
     - 59,738 and 17,323
   * - final standard cells, without taps
     - 76,844
     - 72,092
   * - utilization routed, with taps
     - 56.9%
     - 56.6%
   * - setup slack, SS, all modes
     - +48.7 ps
     - +39.7 ps
   * - hold slack, FF, all modes
     - +7.9 ps
     - +7.8 ps
   * - clock skew, SS and FF
     - 40.2 and 26.2 ps
     - 43.9 and 25.7 ps
   * - SLVT share, synthesized and final
     - 11.5% and 7.3%
     - 4.3% and 2.8%
   * - power at SS under the virus
     - 36.12 mW
     - 35.53 mW
   * - static IR drop, VDD and VSS, at 1.25 times
     - 0.87% and 0.81%
     - 0.87% and 0.78%
   * - scan chains
     - 16 of 1,063 to 1,076 flops
     - the same
   * - DRC sample
     - 84 of 418 windows, 75,509 stock markers in 17 rules
     - 80 of 396 windows, 69,705 stock markers in 16 rules
   * - sweep, 69,255 joins (``make sweep``)
     - none late, longest 12 cycles
     - none late, longest 12 cycles
   * - latency run at seeds 1 to 200 (``make latency-seeds``)
     - 5 seeds with pairs at 13 cycles, none below its rate
     - the RUN_DEPTH probes at 15 cycles at every seed; the wide-key mix at 68 seeds (up to 14), random small
       keys at 11 seeds (up to 14); none below its rate
   * - drain joins of ``+test=drains``
     - the third at 13 cycles
     - the second and third at 13 cycles
   * - run length (``make latency-lengths``)
     - not measured
     - ``9 + floor((L + j) / 4)`` cycles, within 12 up to ``L + j`` of 15
   * - exception queue, records held with ``exc_tready`` low
     - 7
     - 9 (8 entries and the output register; a scratch bench closed a join of 9 records, not of 10)
   * - TAP with ``tck`` stopped low in Update-DR or Test-Logic-Reset
     - no march, or the march goes on
     - the march starts, or aborts, within a few ``clk`` cycles
   * - mutants caught, mutated and control
     - 29 of 30, 20 of 20
     - not run (listed: the latency run fails)
   * - line and branch coverage
     - 99.86% and 99.59%
     - not run (listed: the latency run fails)
   * - deliberate faults caught by sign-off
     - 2 of 2
     - 2 of 2

Rebuilding
----------

From a clean clone of the release commit: ``make power-views`` and ``make signoff THREADS=8
SIGNOFF_ARGS="--record -j 10"`` rebuild route-19 and run the whole sign-off, and ``signoff run
signoff/merge_join.toml --release --out build/signoff_release -j 10`` on that build repeats the release run.
``make views``, ``make latency-seeds``, ``make latency-lengths`` and ``make sweep`` give the other figures.
No ECO script or metal-change patch belongs to route-19: its RTL changes went through a new synthesis and
layout.

Unmet, waived and unchecked
---------------------------

- The pair latency bound of 12 cycles is missed: up to 15 cycles for a run of 24 left tuples and up to 14
  where one stream backs up. Listed in ``signoff/pending`` (the latency run on the RTL and both netlists, and the
  project's row ``latency_seeds``) and in ``tests/latency_misses.txt``.
- Sign-off's mutant and coverage checks cannot run while the latency run fails, and are listed. No mutant or
  coverage figure covers route-19's changes to the exception queue and the TAP.
- The area-recovery goal of 38,500 um2 is missed (38,818 um2), listed. The specification's 39,700 um2 is met.
- SRAM timing and power rest on typical-only views and the specified macro power, so they are estimates. IR is
  static only.
- DRC runs on a sample of windows, and stock markers are counted, not judged. LVS traces metal to pins with no
  device extraction.
- No ATPG patterns and no fault coverage; scan is checked by shift simulation alone.
- The four-cycle figure for the streams held after an invoke (interface specification, Requests that meet)
  rests on reading the RTL and one scratch simulation; the first-beat and ``trst_n`` cases were not run.
