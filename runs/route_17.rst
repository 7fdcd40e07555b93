Route-17: the seventh latency attempt to GDS
============================================

Route-17 is built from the RTL of the seventh latency attempt (run record "Wide-key latency attempts",
attempt 7), with the flow, floorplan rules and constraints of route-16 unchanged, by ``make gds THREADS=8
LAYOUT_THREADS=8`` on a scratch clone. The die follows the netlist at 53% utilization.

Synthesis gives 63,347 cells of 18,638 um2 against route-16's 60,475 of 18,290, so the die grows from
180.4 x 216.0 um (38,969 um2) to 181.9 x 218.2 um (39,689 um2), over the specification's goal of
39,000 um2. The goal is listed in ``signoff/pending`` with both figures and the units that grew. Nothing was
padded or cut to meet it, and since the goal follows the netlist, no whole sign-off was run on this build.

The layout was judged at placement first, with the third record alone and then with the whole change:

.. list-table::
   :header-rows: 1

   * - build
     - core
     - cells at placement
     - worst setup (ideal clocks)
     - total negative slack
     - overflow
   * - route-16
     - 176.1 x 211.7 um
     - 74,812
     - -199.2 ps
     - -6,877 ps
     - 59
   * - third record alone
     - 177.4 x 213.8 um
     - 77,996
     - -98.9 ps (an output port behind a buffer chain)
     - -325 ps
     - 74
   * - route-17
     - 177.6 x 213.8 um
     - 78,094
     - -60.6 ps (crossbar select to the right window)
     - -792 ps
     - 88

None of the ten worst paths at placement ran through the new logic, and the clock tree and repair close them
as on route-16. The flow's own reports at each stage:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - cells and taps
     - overflow
   * - clock tree
     - +29.3 ps
     - +7.9 ps
     - 75,654 and 6,829
     -
   * - global route
     - +12.6 ps
     - -0.1 ps
     - 76,788 and 6,829
     - 5 tracks on 7 gcell edges
   * - detailed route
     - +13.5 ps
     - +1.3 ps
     - 76,788 and 6,829
     - 5 tracks on 6 gcell edges before detailed routing
   * - ECO round, final
     - +21.8 ps
     - +9.6 ps
     - 77,349 and 6,829 (56.8%)
     -

The router and the antenna check report no violation. Sign-off's slack and electrical checks on the final
database (``signoff run signoff/merge_join.toml --only slack,electrical``)::

    PASS  electrical   19 of 19 items passed, 1052 s
    PASS  slack        63 of 63 items passed, 1055 s
    figures: period_ns=1.176 setup_slack_ns=0.038469 hold_slack_ns=0.007221

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup at SS
     - worst hold at FF
   * - func
     - +38.5 ps, ``u_merge_core.run_length[41]`` to the enable of ``u_left_window.g_slot[2].u_gate``
     - +7.2 ps, ``u_pair_emitter.queue_entries[1230]`` to ``queue_entries[3013]``
   * - shift
     - +1,680.5 ps, ``u_tap_controller.tdo`` to ``tdo``
     - +7.2 ps, the same path as func
   * - mbist
     - +38.5 ps, the same path as func
     - +7.2 ps, the same path as func

Against route-16's whole sign-off, setup fell from +46.7 to +38.5 ps and hold rose from +6.0 to +7.2 ps. The
clock skew check (``make skew``) gives 38.8 ps at SS and 25.4 ps at FF over all ``clk`` sinks, against the limit
of 80 ps (route-16: 41.4 and 24.5 ps).

The bump feed points were written again for the new die (``make power-sources``), since those of route-16 left
20 points off this die's bumps. Static IR drop at the virus's power, from ``signoff run ... --only power,ir`` on
the final database and the IR report (``checks/ir_report.py``)::

    PASS  power        4 of 4 items passed, 700 s
    power 36.16 mW: macros 24.16, clock 2.51, logic 9.50
    rail   drop mV      %  x1.25 mV  x1.25 %     x um     y um  place
    VDD       5.06   0.80      6.33     1.00   174.85   156.33  north east
    VSS       3.69   0.59      4.61     0.73   119.83   130.14  die centre

Against route-16 (35.79 mW, 0.63% on each rail) the power grows with the logic, and the VDD worst spot moves
to the north-east corner beside the last tail store.

The routed die (``runs/layout.png``, made by ``make run-picture`` from the final database):

.. image:: layout.png
   :width: 300
   :alt: route-17, routed

A CI dry run of commit c1b3357 from a clean clone with an empty home folder passed in 376 s (6 passed, 0
failed), with the flow to global placement, the equivalence of the placed netlist, the early sign-off on the
placed design and the function checks of this RTL::

    PASS  bench        16 of 16 items passed, 176 s
    PASS  coverage     3 of 3 items passed, 209 s
    PASS  mutants      2 of 2 items passed, 322 s
    figures: bench_pairs_per_cycle=3.9159 bench_max_pair_latency_cycles=9 bench_pairs_per_cycle_with_turnaround=3.9103
    function checks ended after 374 s

Whole sign-off
--------------

Once the specification's die-area goal followed route-17's netlist (39,700 um2), the block was signed off
whole from a clean clone of commit 0551693 with ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"``.
That commit adds the ring-leak assertion of design review row X7 to the merge stage, which synthesis does not
read. The run rebuilt the synthesized netlist, the final DEF, database and netlist of route-17 byte for byte;
its GDS differs from route-17's only in the 302 date records. The run took 8,484 s, most of it in the three
timing audits of the clocks and exceptions checks, and ended::

    PASS  slack        63 of 63 items passed, 611 s
    PASS  bench        16 of 16 items passed, 933 s
    PASS  coverage     3 of 3 items passed, 948 s
    PASS  drc          3 of 3 items passed, 1528 s
            note: the deck ran on 84 of the die's 418 windows; --seed draws others
            note: 73662 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1720 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 199 s
    figures: ... synth_cells=63335 die_area_um2=39689 ... power_mw=36.162 period_ns=1.176
      setup_slack_ns=0.038469 hold_slack_ns=0.007221 timed_endpoints=1.1359e+05 ...
    SIGNOFF PASS merge_join: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Its figures equal those of the partial runs above: setup +38.5 ps at SS (``u_merge_core.run_length[41]`` to
the enable of ``u_left_window.g_slot[2].u_gate``), hold +7.2 ps at FF (between two entries of the pair
emitter's queue on a scan path), 36.16 mW, VDD 0.80% and VSS 0.59%. Mutants 28 of 30 and 20 of 20, lines
99.86% and branches 99.59%. The project's own checks in the run passed: the equivalence of the synthesized
netlist, the bench list in the simulator, the whole sweep (69,255 joins, none late, longest 12 cycles), the
mutant proofs with their negative cases, the scan shift and four-state reset checks, MBIST on the final
netlist, the skew check, the floorplan and feed-point checks and the cell count. ``runs/signoff.csv`` holds
its figures. The release run and the views are in the release 1.2 note.

The first attempt of this run, at commit 335c54d, stopped in the mutant induction proofs: with the new
assertion in both copies of the merge stage, the proofs' check that only register clock pins read ``clk``
failed. Commit 0551693 takes the two assertions out of the proof model and checks that the miter's own remain.
The proofs then passed (625 s and 156 s), and their negative cases failed with counterexamples.
