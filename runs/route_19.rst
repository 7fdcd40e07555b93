Route-19: the exception queue and TAP fixes to GDS
==================================================

Route-19 is built from the RTL of commit 6d57ee8, in which every exception queue entry can fill and the TAP
latches its instruction and BIST control registers on the falling ``tck`` edge (design review rows Z3 and Z4),
with route-18's flow, floorplan rules and constraints, by ``make final gds skew THREADS=8``. No functional ECO
was made: the RTL changes went through a new synthesis and layout, and the flow's own ECO stage repairs hold
and slew only.

Synthesis gives 59,750 cells of 18,199.8 um2, 17,323 of them registers, against route-18's 62,646 of 18,330
with the same registers. With every module kept (``make synth-units``) the two RTL versions differ by 15.6 um2
in all (18,355.9 against 18,340.3 um2), the exception queue by 0.4 um2, so the flat netlist's smaller size is
synthesis taking another path through the same logic rather than the RTL change. Its SLVT share is 4.3%
(route-18: 11.5%). The floorplan counts 11,031 um2 of cells with scan twins against 11,161, and the die at 53%
utilization is 179.7 x 216.0 um (38,818 um2, route-18: 38,947). That meets the specification's 39,700 um2 and
misses the area-recovery goal of 38,500 um2, which stays listed in ``signoff/pending``. The bump feed points
of route-18 still fit the die (``make power-sources-check``).

``+test=cases`` and ``+test=mbist`` fail on release 1.3's RTL with the bench's new messages ("a join of 8
records did not close while exc_tready stayed low", "no march with tck stopped in Update-DR after invoke was
shifted in", "march still holds the streams with tck stopped in Test-Logic-Reset") and pass on route-19's, where
every run of the bench list passes but the latency run. A scratch copy of
the bench whose last join holds 9 out-of-range records closed that join with ``exc_tready`` low (8 entries and
the output register), and with 10 records it stopped, as the queue's depth gives.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - cells and taps
     - overflow
   * - placement (ideal clocks)
     - -52.4 ps (route-18: -124.0), total -253.5 ps
     - +26.8 ps before repair
     - 73,939 cells of 11,817.7 um2, 55.0%
     - 68 tracks on 73 gcell edges (route-18: 123 edges)
   * - clock tree
     - +38.0 ps
     - +7.9 ps
     - 70,809 and 6,785
     -
   * - global route
     - +16.3 ps
     - +3.5 ps
     - 71,515 and 6,785
     - 2 tracks on 2 gcell edges
   * - detailed route
     - +15.7 ps
     - +3.4 ps
     - 71,515 and 6,785
     - 0 tracks on 1 gcell edge before detailed routing
   * - ECO round, final
     - +25.1 ps
     - +9.8 ps
     - 72,092 and 6,785 (56.6%)
     -

The router and the antenna check report no violation. The ECO round padded 575 hold ends. Sign-off's slack
and electrical checks on the final database (``signoff run signoff/merge_join.toml --only slack,electrical``)::

    PASS  electrical   19 of 19 items passed, 699 s
    PASS  slack        63 of 63 items passed, 701 s
    figures: period_ns=1.176 setup_slack_ns=0.039675 hold_slack_ns=0.007803

The clock skew check (``make skew``) gives 43.9 ps at SS and 25.7 ps at FF over all 17,217 ``clk`` sinks (late
arrivals; 39.3 and 21.1 ps early) against the limit of 80 ps (route-18: 40.2 and 26.2 ps). The ``tck`` tree has
15 buffers for its 118 sinks, the falling-edge registers among them.

On the final netlist the project's own checks passed: the scan shift through all 16 chains (15 of 1,076 flops
and one of 1,063, as on route-18), the four-state reset check, MBIST through the committed TAP sequence with
good memories and with a stuck bit, and the cell count (SLVT 2.8% of 72,092 cells). The mutant proofs and their
negative cases passed on the new RTL.

Whole sign-off
--------------

Route-19 was signed off whole from a clean clone of commit 60e838e with ``make signoff THREADS=8
SIGNOFF_ARGS="--record -j 10"``. The run rebuilt the synthesized netlist and the final DEF of the build above
byte for byte. It took 8,271 s, of which 5,586 s went to sign-off's timing audits of the clocks and exceptions
checks, and ended::

    PASS  crossings    8 of 8 items passed, 238 s
    PASS  slack        63 of 63 items passed, 840 s
    OPEN  bench        15 of 16 items passed, 952 s
            fail run/test=latency: BENCH FAIL, ... [open: the pair latency bound ...]
    ERROR coverage     1 of 2 items passed, 1077 s
            error run: run test=latency of merge_join_tb does not pass: BENCH FAIL, ...
    ERROR mutants      0 of 1 items passed, 1316 s
            error run: with no mutant on, run test=latency of merge_join_tb does not pass on the RTL ...
    PASS  drc          3 of 3 items passed, 1881 s
            note: the deck ran on 80 of the die's 396 windows; --seed draws others
            note: 69705 markers lie in 16 rules that stock blocks break too, and are not judged
    FAIL  gatesim      22 of 24 items passed, 2234 s
            fail synth/test=latency: fails from seed1, seed2, seed3, ones: BENCH FAIL, ...
            fail final/test=latency: fails from seed1, seed2, seed3, ones: BENCH FAIL, ...
    PASS  ir           2 of 2 items passed, 2268 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 38818 (at most 38500) [open: ...]
    PASS  faults       2 of 2 items passed, 253 s
    figures: ... synth_cells=59738 die_area_um2=38818 ... power_mw=35.535 period_ns=1.176
      setup_slack_ns=0.039675 hold_slack_ns=0.007803 ...
    SIGNOFF FAIL merge_join (not signed off): 23 passed; failed: coverage, mutants, gatesim; open: bench,
      goals; not applicable: lock, frozen, antenna, rebuilt, levels, record

Every physical check passed. The failures all come from the latency run, which the testbench now times from
the slot without the hold-off excuse and which fails on its RUN_DEPTH probes (record "Wide-key latency
attempts", section Measure without the hold-off excuse). The bench check showed it as open under its row, and
the gate-level, coverage and mutant checks, which need every run to pass, failed because their rows were not
yet written. They were listed after the run (commits 7a5408a and 42d0329). A run of sign-off's function checks
on a clean clone with those rows ended OPEN on bench, coverage and mutants. The crossings check passed with the
TAP's falling-edge control register, whose crossing entry still names ``u_tap_controller.bist_control``, and
the constraints needed no change: the ``tck`` clock times the falling-edge registers' half-period paths.

Worst paths: setup +39.7 ps at SS (``u_right_window.view_fast[103]`` to the clock gate enable of left window slot
1), hold +7.8 ps at FF (a pair emitter queue entry to the scan input of another). Power 35.53 mW, of which 24.16 mW
in the macros. Static IR at the virus's power VDD 0.69% and VSS 0.63% (0.87% and 0.78% at 1.25 times, from
checks/ir_report.py on the run). Both deliberate faults were caught: the ring leak by ``+test=cases`` through the
merge stage's assertion, and the tail slot by ``+test=virus``. The project's own checks ahead of sign-off passed:
the equivalence of the synthesized netlist, the bench list in the simulator with the latency run reported as a
listed miss, the whole sweep (69,255 joins, none late, longest 12 cycles), the mutant proofs with their negative
cases, the scan shift and four-state reset checks, MBIST on the final netlist, the skew check, the floorplan and
feed-point checks and the cell count. ``runs/signoff.csv`` holds its figures.

The routed die (``runs/layout.png``, from the final database):

.. image:: layout.png
   :width: 300
