Release 1.1
===========

Release 1.1 hands route-16 to chip integration. Route-16 carries the sixth latency attempt: the RTL of commit
ab6ca36, with the floorplan fix of commit 5486fd0, and its whole sign-off and release run were made from a
clean clone of the repository on one build. The block is not signed off: the release run
``signoff run signoff/merge_join.toml --release`` ends in SIGNOFF FAIL, because under the release bars an open
item fails, and the die-area goal stays open. Release 1.1 is the commit that adds this note.

Commits
-------

.. list-table::
   :header-rows: 1

   * - part
     - commit
   * - RTL
     - ab6ca36 (sixth latency attempt)
   * - flow
     - 5486fd0 (channel blockages over whole rows), f4fdb65 (cell count of the final netlist)
   * - mutant proofs
     - 3fee25c (the lane-0 proof on Z3)
   * - whole sign-off
     - a clean clone of fdea3bf, resumed at 3fee25c (``runs/route_16.rst``)
   * - release run
     - 9edf03b, on the same build
   * - release
     - the commit that adds this note

Between 9edf03b and the release commit the RTL, the constraints, the flow and the sign-off configuration did
not change, and neither did the runs of the bench that the sign-off's list holds. The commits between add two
make targets outside ``make signoff`` (``make synth-units`` and ``make latency-seeds``) with their scripts, the
bench's ``+test=drains``, which only ``make latency-seeds`` runs, a corrected comment of the latency run, the
project's own pending row ``latency_seeds``, new wording of the die-area row, and records.

Release run
-----------

The release run was made on route-16's build at commit 9edf03b with ``make signoff THREADS=8
SIGNOFF_ARGS="--release --out build/signoff_release -j 12"``, which found every stage's stamp unchanged, rebuilt
nothing, and ran ``signoff run signoff/merge_join.toml --release``. It took 8,109 s and ended in SIGNOFF FAIL on
the die-area goal alone. The record check compared
the run's figures with ``runs/signoff.csv`` and passed::

    PASS  slack        63 of 63 items passed
    PASS  electrical   19 of 19 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 38969 (at most 38300) [open: ...]
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=60463 die_area_um2=38969 ... power_mw=35.789 period_ns=1.176
      setup_slack_ns=0.046686 hold_slack_ns=0.005991 ...
    SIGNOFF FAIL merge_join (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults

The whole sign-off without the release bars (``make signoff``) ended in SIGNOFF OPEN on the same item, with
26 checks passed (the record check is not applicable in a run that records).

Worst paths
-----------

The release run read the same timing as the whole sign-off:

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup at SS (start, end, slack)
     - worst hold at FF (start, end, slack)
   * - func
     - ``u_right_window.view_valid[3]``, the enable of ``u_left_window.g_slot[1].u_gate``, +46.7 ps
     - ``left_tdata[180]``, ``u_left_input.skid_data_q[180]``, +6.0 ps
   * - shift
     - ``u_tap_controller.tdo``, ``tdo``, +1,792 ps
     - the same path as func, +6.0 ps
   * - mbist
     - the same path as func, +46.7 ps
     - the same path as func, +6.0 ps

Figures against route-15
------------------------

Route-15's figures are those of its whole sign-off (``runs/route_15.rst``); route-16's are the release run's
and its whole sign-off's, and ``make latency-seeds`` on both RTL versions.

.. list-table::
   :header-rows: 1

   * - figure
     - route-15
     - route-16
   * - setup slack, SS, all modes
     - +35.3 ps
     - +46.7 ps
   * - hold slack, FF, all modes
     - +7.7 ps
     - +6.0 ps
   * - clock skew, SS and FF
     - 37.4 and 21.2 ps
     - 41.4 and 24.5 ps
   * - die area (goal 38,300 um2)
     - 38,279 um2
     - 38,969 um2
   * - synthesized standard cells
     - 58,416
     - 60,463
   * - final standard cells, without taps
     - 70,706
     - 73,400
   * - SLVT share, synthesized and final
     - 2.8%, final not measured
     - 3.4% and 2.0%
   * - power at SS under the virus
     - 35.61 mW
     - 35.79 mW
   * - static IR drop, VDD and VSS, at 1.25 times
     - 0.98% and 0.95%
     - 0.79% and 0.78%
   * - slow mixes run (``+test=slow_mixes``)
     - 12 joins fail
     - passes
   * - sweep, 69,255 joins (``make sweep``)
     - 1,342 joins late
     - none late, longest 12 cycles
   * - latency run at seeds 1 to 60
     - 22 seeds with late pairs (14 cycles)
     - 12 seeds with late pairs (13 cycles), one join at 3.898 pairs a cycle
   * - mutants caught, mutated and control
     - 27 of 30 (without the slow mixes run), 20 of 20
     - 27 of 30, 20 of 20
   * - line and branch coverage
     - 99.85% and 99.33% (without the slow mixes run)
     - 99.86% and 99.57%

Rebuilding
----------

From a clean checkout, with ``build`` linked to a cache folder if wanted::

    make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"
    make views
    signoff run signoff/merge_join.toml --release --out build/signoff_release -j 12
    make latency-seeds

The first command rebuilds synthesis, equivalence, the bench runs and the whole sweep, the layout to GDS with
its ECO round, the project's own checks (scan shift, four-state reset, MBIST through the TAP sequence on the
final netlist, skew, floorplan, feed points and cell count) and the whole sign-off, then prints the IR report.
``make views`` builds the hand-off views that ``doc/integration.rst`` describes, and reads them back; on
route-16's build its read-back check passed.

Checks that are unmet, waived or not run
----------------------------------------

- ``goals``: the die is 38,969 um2 against the goal of 38,300 um2, at the specified 53% utilization. The
  sixth latency attempt adds 2,047 cells; of 328 um2 of growth in a synthesis with every module kept, 308 um2
  lie in the merge core and the right queue (``runs/latency_attempts.rst``, attempt 6). Listed in ``signoff/pending``;
  the release run fails on it.
- The pair latency bound is met in every run of the sign-off's list, in the slow mixes and in the whole sweep,
  but not at every seed of the latency run's random joins: at 12 seeds of 60 pairs leave 13 cycles after their
  slot, at one the mix of 1 x 1, 1 x n and n x 1 keys runs at 3.898 pairs a cycle, and both directed joins of
  ``+test=drains`` leave pairs 13 cycles after their slot (design review row X5, with its cause). ``make
  latency-seeds`` runs them and reports a listed miss under the project's own row ``latency_seeds``; the
  sign-off runs seed 1 only. At 22 of the 60 seeds a random join holds a right beat with a bank conflict,
  which the bench cannot time, so those joins are reported and not judged.
- Mutants: survivors 1, 25 and 31 are answered by the committed proofs that ``make signoff`` runs
  (``mutant-proofs``, ``mutant-induction`` and its negative case: the lane-0 mask block by induction on Z3, the
  record's left run by induction, the split pick by the split proof), and 19 mutants are set aside by
  sign-off's rules without proof (``runs/mutants.rst``).
- Power and IR rest on typical-only SRAM views and on the specified macro powers, so they are estimates.
  Timing of paths that touch the SRAMs is an estimate for the same reason. IR is static only.
- DRC is judged by sign-off on 84 of the die's 418 windows, and 70,393 markers of rules that stock blocks also
  break are counted, not judged. ASAP7 has no antenna rules, so ``antenna`` is not applicable.
- LVS traces metal and vias to the cells' pins; ASAP7 has no LVS deck, so no device is extracted.
- The lock check is not applicable in a clean clone without the reference copy of the limits; the frozen,
  rebuilt, levels and faults checks have nothing to judge in this configuration.
- Toggle coverage is not measured, since the coverage check counts it only on emitted Verilog.
- Scan is checked by shift simulation alone; no patterns were generated and no fault coverage was measured.
