Release 1.2
===========

Release 1.2 hands route-17 to chip integration. Route-17 carries the seventh latency attempt, the RTL of
commit 856bfd7, with the flow, floorplan rules and constraints of route-16. Its whole sign-off and its release
run were made from one clean clone of the repository on one build. The release run
``signoff run signoff/merge_join.toml --release`` ended in SIGNOFF PASS, so every check that sign-off makes
passes on this build. The pair latency bound, which the project's own latency run over seeds judges, is missed
(section Checks that are unmet, waived or not run). Release 1.2 is the commit that adds this note.

Commits
-------

.. list-table::
   :header-rows: 1

   * - part
     - commit
   * - RTL
     - 856bfd7 (seventh latency attempt), 335c54d (the ring-leak assertion of design review row X7, for
       simulation only)
   * - testbench
     - f93fbe2 (directed joins of the seventh attempt and the review)
   * - limits
     - 0fe1a5f (the specification's die-area goal of 39,700 um2)
   * - mutant proofs
     - 0551693 (the proofs take the ring-leak assertion out of both copies)
   * - flow and constraints
     - unchanged since release 1.1 (5486fd0, f4fdb65)
   * - whole sign-off
     - a clean clone of 0551693 (``runs/route_17.rst``)
   * - release run
     - d18bd93, on the same build
   * - release
     - the commit that adds this note

Between 0551693 and d18bd93 only records changed (``runs/signoff.csv`` of the whole run, the integration
notes and the IR record). Between d18bd93 and the release commit the RTL, the testbench, the constraints, the
flow and the sign-off configuration did not change.

Release run
-----------

The release run was made on the whole sign-off's build at commit d18bd93 with ``signoff run
signoff/merge_join.toml --release --out build/signoff_release -j 10``. It took 7,268 s and ended in SIGNOFF
PASS. The record check compared the run's figures with ``runs/signoff.csv`` and passed::

    PASS  equiv        6 of 6 items passed, 222 s
    PASS  lvs          7 of 7 items passed, 270 s
    PASS  electrical   19 of 19 items passed, 632 s
    PASS  slack        63 of 63 items passed, 635 s
    PASS  bench        16 of 16 items passed, 779 s
    PASS  coverage     3 of 3 items passed, 791 s
    PASS  gatesim      24 of 24 items passed, 1550 s
    PASS  power        4 of 4 items passed, 1624 s
    PASS  drc          3 of 3 items passed, 1650 s
    PASS  ir           2 of 2 items passed, 1780 s
    PASS  mutants      2 of 2 items passed, 1816 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 184 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=63335 die_area_um2=39689 power_mw=36.162 period_ns=1.176
      setup_slack_ns=0.038469 hold_slack_ns=0.007221 ...
    SIGNOFF PASS merge_join: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The whole sign-off before it (``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"``, 8,484 s) ended in
SIGNOFF PASS with 28 checks passed; the record check is not applicable in a run that records.

Worst paths
-----------

From the whole sign-off; the release run read the same timing.

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup at SS (start, end, slack)
     - worst hold at FF (start, end, slack)
   * - func
     - ``u_merge_core.run_length[41]``, the enable of ``u_left_window.g_slot[2].u_gate``, +38.5 ps
     - ``u_pair_emitter.queue_entries[1230]``, the scan input of ``u_pair_emitter.queue_entries[3013]``,
       +7.2 ps
   * - shift
     - ``u_tap_controller.tdo``, ``tdo``, +1,680.5 ps
     - the same path as func, +7.2 ps
   * - mbist
     - the same path as func, +38.5 ps
     - the same path as func, +7.2 ps

Figures against release 1.1
---------------------------

Route-16's figures are those of release 1.1 (``runs/release_1.1.rst``). Route-17's are the whole sign-off's
and the release run's, and ``make latency-seeds`` on both RTL versions.

.. list-table::
   :header-rows: 1

   * - figure
     - route-16 (release 1.1)
     - route-17 (release 1.2)
   * - release run
     - SIGNOFF FAIL on the die-area goal (38,969 against 38,300 um2)
     - SIGNOFF PASS
   * - setup slack, SS, all modes
     - +46.7 ps
     - +38.5 ps
   * - hold slack, FF, all modes
     - +6.0 ps
     - +7.2 ps
   * - clock skew, SS and FF
     - 41.4 and 24.5 ps
     - 38.8 and 25.4 ps
   * - die area (goal 39,700 um2)
     - 38,969 um2
     - 39,689 um2
   * - synthesized standard cells
     - 60,463
     - 63,335
   * - final standard cells, without taps
     - 73,400
     - 77,349
   * - SLVT share, synthesized and final
     - 3.4% and 2.0%
     - 3.7% and 5.4%
   * - power at SS under the virus
     - 35.79 mW
     - 36.16 mW
   * - static IR drop, VDD and VSS, at 1.25 times
     - 0.79% and 0.78%
     - 1.00% and 0.73%
   * - sweep, 69,255 joins (``make sweep``)
     - none late, longest 12 cycles
     - none late, longest 12 cycles
   * - latency run at seeds 1 to 200 (``make latency-seeds``)
     - 45 seeds with late pairs (13 cycles)
     - 5 seeds with late pairs (13 cycles), none below its rate
   * - drain joins of ``+test=drains``
     - the first two at 13 cycles (the third was added with route-17's bench; it leaves 8 late pairs there)
     - the first two within 12 cycles, the third with 3 pairs at 13 cycles and 3.607 pairs a cycle
   * - mutants caught, mutated and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - line and branch coverage
     - 99.86% and 99.57%
     - 99.86% and 99.59%

Latency run and sweep on the release RTL
----------------------------------------

The RTL of the release commit is that of 335c54d. ``make latency-seeds`` on a clean clone of 335c54d ended in
a listed miss::

    seed 80: late pairs in join 35 (mixed 1x1, 1xn, nx1 (n 5 to 24)) at 13 cycles
    seed 98: late pairs in join 35 (mixed 1x1, 1xn, nx1 (n 5 to 24)) at 13 cycles
    seed 119: late pairs in join 35 (mixed 1x1, 1xn, nx1 (n 5 to 24)) at 13 cycles
    seed 148: late pairs in join 35 (mixed 1x1, 1xn, nx1 (n 5 to 24)) at 13 cycles
    seed 182: late pairs in join 35 (mixed 1x1, 1xn, nx1 (n 5 to 24)) at 13 cycles
    drain join 0 (drain of 0-3 x 0-3 keys): 0 late, longest 11 cycles after the slot
    drain join 1 (drain of 1x1, 1xn and nx1 keys): 0 late, longest 12 cycles after the slot
    drain join 2 (drain of 1x1, 1x1 and 3x3 keys): 3 late, longest 13 cycles after the slot
    latency run at seeds 1 to 200: 5 with late pairs (longest 13 cycles after the slot), 0 with a join below
      its rate, 69 with joins that hold bank conflicts (longest 10 cycles after the slot in them), 0 with joins
      that the bench could not time
    drain joins: 1 of 3 with late pairs
    LATENCY SEEDS LISTED MISS (latency_seeds in signoff/pending)

``make sweep`` ran inside the whole sign-off on the same RTL. Every part passed, for example::

    pass: sweep part 0 of 8: 8657 joins, 0 late, 0 not timed, longest 12 cycles after the slot (12 with
      excused pairs), worst join 28344 (0x6 and 3x4, 19 keys), 4911216 pairs, 4601183 excused by a held stream

The eight parts hold 69,255 joins, none late, each part's longest 12 cycles after the slot.

Views
-----

``make views THREADS=8`` on a copy of the whole sign-off's build (at commit 0551693) built every view in
303 s, without rebuilding synthesis or layout, and its read-back passed::

    netlist 30 ports (1346 bits); abstract 1346 signal pins and 2 supply pins; GDS 1348 pin nets with labels on 1348; models 30 and 30 ports
    pin shapes compared with the GDS: 1348 pins, 0 differ
    96 comparisons, largest difference 0.8 ps
    views check: PASS

The timing models are written one corner a session. Its abstract, netlist and both models equal, byte for
byte, those of an earlier ``make views`` on route-17's own build. On copies of those views the read-back
failed with the pin ``exc_tlast`` taken out of the abstract and with the slow model copied in as the fast one,
as the integration notes describe.

Rebuilding
----------

From a clean checkout, with ``build`` linked to a cache folder if wanted::

    make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"
    signoff run signoff/merge_join.toml --release --out build/signoff_release -j 10
    make views
    make latency-seeds

The first command rebuilds synthesis, equivalence, the bench runs and the whole sweep, the layout to GDS with
its ECO round, the project's own checks (scan shift, four-state reset, MBIST through the TAP sequence on the
final netlist, skew, floorplan, feed points, cell count and the mutant proofs) and the whole sign-off, then
prints the IR report. The synthesized netlist, the final DEF, database and netlist come out byte for byte as
route-17's; the GDS differs only in its date records. Release 1.0's and 1.1's commits are unchanged, and
neither was rebuilt for this note.

Checks that are unmet, waived or not run
----------------------------------------

- The pair latency bound is missed. It is met in every run of the sign-off's list, in the slow mixes and in the
  whole sweep, but the latency run's random joins leave pairs 13 cycles after their slot at 5 of seeds 1 to
  200, all in the mix of 1 x 1, 1 x n and n x 1 keys, where a run of 22 to 25 tuples behind short runs gets its
  first record one cycle late. The third directed join of ``+test=drains`` (keys of 1 x 1, 1 x 1 and 3 x 3)
  leaves 3 pairs at 13 cycles, since pairing the 3 x 3 key in the same cycle would need the left lookahead in
  the pair matrix (design review rows X5 and X6, record "Wide-key latency attempts", attempt 7). ``make
  latency-seeds`` reports it as a listed miss under the project's own row ``latency_seeds``; sign-off runs
  seed 1 of the latency run only, and the row is not one of its checks.
- Mutants: survivors 1 and 28 are answered by the committed induction proofs that ``make signoff`` runs, and 19
  mutants are set aside by sign-off's rules without proof (``runs/mutants.rst``).
- The ring-leak assertion is a simulation check. No formal proof shows that the ring is empty at every join
  close; the bench, the latency run and the sweep apply it in every run.
- Power and IR rest on typical-only SRAM views and on the specified macro powers, so they are estimates.
  Timing of paths that touch the SRAMs is an estimate for the same reason. IR is static only.
- DRC is judged by sign-off on 84 of the die's 418 windows, and 73,662 markers of rules that stock blocks also
  break are counted, not judged. ASAP7 has no antenna rules, so ``antenna`` is not applicable.
- LVS traces metal and vias to the cells' pins; ASAP7 has no LVS deck, so no device is extracted.
- The lock check is not applicable in a clean clone without the reference copy of the limits (``signoff lock``
  passes in the working copy); the frozen, rebuilt and levels checks have nothing to judge in this
  configuration.
- Toggle coverage is not measured, since the coverage check counts it only on emitted Verilog.
- Scan is checked by shift simulation alone; no patterns were generated and no fault coverage was measured.
