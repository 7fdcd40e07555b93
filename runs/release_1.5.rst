Release 1.5
===========

Release 1.5 hands route-20 to chip integration. Route-20 mends a fault of release 1.4 seen at the ports: a
configuration record could not take the exception queue's last entry, so a join whose ninth record was a
misplaced configuration beat's stopped while ``exc_tready`` stayed low (design review row Z5). It also lets a
run without a right tuple give its ring entries back without a record, which takes the latency run's three
joins of left-only runs ahead of a long run from 24, 30 and 22 cycles after the slot to 12, 18 and 22 (row
Z6). The pair latency bound of 12 cycles stays missed, and the longest exit over all legal joins is not known:
a search found a join at 43 cycles, and no upper limit has been derived. Its whole sign-off and its release run
were made from one clean clone of the repository on one build. The release run ended in SIGNOFF FAIL with 24
checks passed and five failed, all of them on listed items: the latency run (bench, and on both netlists
gatesim), the coverage and mutant checks, which cannot run while it fails, and the area-recovery goal of 38,500
um2, which route-20's 38,841 um2 misses (the specification's 39,700 um2 is met). Every physical check passed,
the record check included.
Release 1.5 is the commit that adds this note.

Commits
-------

.. list-table::
   :header-rows: 1

   * - part
     - commit
   * - testbench and RTL
     - f082d7b (the locked testbench, the exception queue's room on the configuration path), 063c116 (runs
       without a right tuple wait for the match register), f77f543 (a declaration moved ahead of its use)
   * - checks
     - 2a666ce (``make latency-seeds`` reads each late join's longest exit), 6f9724f (``make latency-search``
       and ``make latency-replay``)
   * - documents
     - 7a24a96 (queue depths, row Z5), 0096fce (the pair latency, rows Z6 and Z7, pending rows), 9d04186
       (route-20 in the specification and the integration notes)
   * - records
     - 843b66a (``runs/signoff.csv`` of the whole sign-off), 9d04186 (route-20, runs table, IR record,
       latency attempts)
   * - whole sign-off
     - a clean clone of f77f543
   * - release run
     - 843b66a, on the same build
   * - release
     - the commit that adds this note

Between f77f543 and 843b66a the RTL, the testbench, the constraints, the flow and the sign-off configuration
did not change, except for the reasons in ``signoff/pending``. The project's own latency checks and their
listings, the Makefile targets that run them, and documents changed. Between 843b66a and the release commit
only documents, records and ``signoff/pending``'s die row changed.

Release run
-----------

The release run was made on the whole sign-off's build at commit 843b66a with ``signoff run
signoff/merge_join.toml --release --out build/signoff_release -j 10``. It took 4,517 s and ended in SIGNOFF
FAIL. The record check compared the run's figures with ``runs/signoff.csv`` and passed::

    PASS  crossings    8 of 8 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 277 s
    PASS  lvs          7 of 7 items passed, 291 s
    ERROR coverage     1 of 2 items passed, 694 s
    PASS  electrical   19 of 19 items passed, 765 s
    PASS  slack        63 of 63 items passed, 768 s
    ERROR mutants      0 of 1 items passed, 913 s
    PASS  power        4 of 4 items passed, 1062 s
    FAIL  bench        15 of 16 items passed, 1069 s
    PASS  ir           2 of 2 items passed, 1285 s
    FAIL  gatesim      22 of 24 items passed, 1336 s
    PASS  drc          3 of 3 items passed, 1388 s
    PASS  clocks       24 of 24 items passed, 4285 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 38841 (at most 38500) [open: ...]
    PASS  faults       2 of 2 items passed, 220 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=60278 die_area_um2=38841 ... power_mw=35.797 period_ns=1.176
      setup_slack_ns=0.059265 ...
    SIGNOFF FAIL merge_join (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, goals;
      not applicable: lock, frozen, antenna, rebuilt, levels

A release run admits no open item, so the listed items fail it. Bench and gatesim fail on the latency run
alone, and coverage and mutants stop because that run fails with no mutant on. The die row's reason in the run
still gave route-19's figures, since the row was brought to route-20 after 843b66a; the item and the figure
the check measured (38,841 um2) are the same.

Whole sign-off
--------------

``make power-views && make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"`` on a clean clone of f77f543 took
5,910 s and ended in SIGNOFF OPEN with 23 checks passed and bench, coverage, mutants, gatesim and goals open,
each under its row. ``runs/route_20.rst`` gives its lines. Every physical check passed. The synthesized netlist
and the final DEF of this run are those of route-20's scratch build, byte for byte.

Worst paths
-----------

From the whole sign-off.

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup at SS (start, end, slack)
     - worst hold at FF (start, end, slack)
   * - func
     - ``u_left_window.view_fast[75]``, ``u_merge_core.write_pointer[2]``, +59.3 ps
     - ``u_exception_queue.g_entry[5].stored[86]``, ``u_output_packer.skid_data[368]``, +5.8 ps
   * - shift
     - ``u_tap_controller.tdo``, ``tdo``, +1,761.5 ps
     - ``u_exception_queue.g_entry[4].stored[90]``, ``u_output_packer.skid_data[124]``, +6.3 ps
   * - mbist
     - the same path as func, +59.3 ps
     - the same path as func, +5.8 ps

Figures against release 1.4
---------------------------

Route-19's figures are those of release 1.4 (``runs/release_1.4.rst``). Route-20's are the whole sign-off's,
``make latency-seeds``, ``make latency-search`` and ``make sweep`` on the release RTL. Release 1.4's latency
run figures for the joins that ``make latency-seeds`` lists were read from each late join's first late pair
(design review row Z7).

.. list-table::
   :header-rows: 1

   * - figure
     - route-19 (release 1.4)
     - route-20 (release 1.5)
   * - release run
     - SIGNOFF FAIL on the latency run (bench, gatesim, coverage, mutants) and the area-recovery goal
     - SIGNOFF FAIL on the latency run (bench, gatesim, coverage, mutants) and the area-recovery goal
   * - die area (specification 39,700 um2, area recovery 38,500 um2)
     - 38,818 um2 (179.7 x 216.0 um)
     - 38,841 um2 (179.8 x 216.0 um), +0.06%
   * - floorplan cell area, with scan twins
     - 11,031 um2
     - 11,057 um2
   * - synthesized standard cells and flip-flops
     - 59,738 and 17,323
     - 60,278 and 17,323
   * - final standard cells, without taps
     - 72,092
     - 74,400
   * - utilization routed, with taps
     - 56.6%
     - 56.8%
   * - setup slack, SS, all modes
     - +39.7 ps
     - +59.3 ps
   * - hold slack, FF, all modes
     - +7.8 ps
     - +5.8 ps
   * - clock skew, SS and FF
     - 43.9 and 25.7 ps
     - 37.6 and 26.2 ps
   * - SLVT share, synthesized and final
     - 4.3% and 2.8%
     - 4.3% and 6.4%
   * - power at SS under the virus
     - 35.53 mW
     - 35.80 mW
   * - static IR drop, VDD and VSS, at 1.25 times
     - 0.87% and 0.78%
     - 0.79% and 0.90%
   * - scan chains
     - 16 of 1,063 to 1,076 flops
     - the same
   * - DRC sample
     - 80 of 396 windows, 69,705 stock markers in 16 rules
     - 80 of 396 windows, 70,015 stock markers in 17 rules
   * - sweep, 69,255 joins (``make sweep``)
     - none late, longest 12 cycles
     - none late, longest 12 cycles
   * - latency run at seeds 1 to 200 (``make latency-seeds``)
     - the RUN_DEPTH probes at 15 cycles at every seed; the wide-key mix at 68 seeds (up to 14), random small
       keys at 11 seeds (up to 14); none below its rate
     - the same, and the two new joins of left-only runs ahead of a long run at 22 and 18 cycles at every
       seed; none below its rate
   * - the three joins of left-only runs ahead of a long run, at seed 1
     - 24, 30 and 22 cycles (release 1.4's RTL, a scratch run of the new testbench's joins)
     - 12, 18 and 22 cycles
   * - longest pair exit found (``make latency-search``, 96,000 joins)
     - not searched
     - 43 cycles; the longest over all joins not known
   * - exception queue, records held with ``exc_tready`` low, the last a configuration record
     - 8 (the ninth, a misplaced configuration beat's, waited with an entry free)
     - 9
   * - mutants caught, mutated and control
     - not run (listed: the latency run fails)
     - not run (listed: the latency run fails)
   * - line and branch coverage
     - not run (listed)
     - not run (listed)
   * - deliberate faults caught by sign-off
     - 2 of 2
     - 2 of 2

Rebuilding
----------

From a clean clone of the release commit: ``make power-views`` and ``make signoff THREADS=8
SIGNOFF_ARGS="--record -j 10"`` rebuild route-20 and run the whole sign-off, and ``signoff run
signoff/merge_join.toml --release --out build/signoff_release -j 10`` on that build repeats the release run.
``make views``, ``make latency-seeds``, ``make latency-search``, ``make latency-replay`` and ``make sweep`` give
the other figures. No ECO script or metal-change patch belongs to route-20: its RTL changes went through a new
synthesis and layout.

Unmet, waived and unchecked
---------------------------

- The pair latency bound of 12 cycles is missed: 15 cycles for a run of 24 left tuples, 22 and 18 in the
  latency run's joins of left-only runs ahead of a long run, 43 in the longest join found by the search. The
  longest exit over all legal joins is not known and no upper limit has been derived, so no host allowance
  that holds for every join can be given. Listed in ``signoff/pending`` (the latency run on the RTL and both
  netlists, and the project's rows ``latency_seeds`` and ``latency_bound``), in ``tests/latency_misses.txt``
  and in ``tests/latency_search.txt``.
- Sign-off's mutant and coverage checks cannot run while the latency run fails, and are listed. No mutant or
  coverage figure covers the changes since release 1.3 to the exception queue, the TAP and the merge core.
- The area-recovery goal of 38,500 um2 is missed (38,841 um2), listed. The specification's 39,700 um2 is met.
- The placement estimate of route-20 (-276.2 ps with ideal clocks) is much worse than route-19's (-52.4 ps),
  and we did not trace why. The clock tree stage's repair closed it and sign-off's timing passed.
- SRAM timing and power rest on typical-only views and the specified macro power, so they are estimates. IR is
  static only.
- DRC runs on a sample of windows, and stock markers are counted, not judged. LVS traces metal to pins with no
  device extraction.
- No ATPG patterns and no fault coverage; scan is checked by shift simulation alone.
