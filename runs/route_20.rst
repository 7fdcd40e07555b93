Route-20: the exception queue's configuration path and runs without pairs
=========================================================================

Route-20 is built from the RTL of commit f77f543 with route-19's flow, floorplan rules and constraints, by
``make final gds final-picture skew THREADS=8``. Two RTL changes went into one new synthesis and layout, and
no functional ECO was made:

- The exception queue writes a configuration record while any entry is free, and a merge decision counts a
  configuration write of its own cycle as it counts its own write in flight, so either source can take the
  last entry (design review row Z5, commit f082d7b). A join of eight out-of-range records and a misplaced
  configuration beat's record now closes with ``exc_tready`` low.
- A run without a right tuple waits in COLLECT for the match register and gives its ring entries back there,
  instead of freeing them by a record that waited behind the records ahead (row Z6, commits 063c116 and
  f77f543, which only moves a declaration ahead of its first use for the proof front end).

``+test=cases`` of the copied testbench fails on release 1.4's RTL with "a join of 9 records, the last a
misplaced configuration beat's, did not close while exc_tready stayed low" (a scratch run with the old
exception queue) and passes on route-20's RTL. Every run of the bench list passes but the latency run, which
stays listed.

Synthesis gives 60,290 cells of 18,225.6 um2, 17,323 of them registers (route-19: 59,750 cells of 18,199.8
um2). The floorplan counts 11,057 um2 of cells with scan twins against 11,031, and the die at 53% utilization is
179.8 x 216.0 um (38,841 um2, route-19: 38,818). That meets the specification's 39,700 um2 and misses the
area-recovery goal of 38,500 um2, which stays listed. The supply straps and pins on M8 and M9 are those of
route-19, and the bump feed points still fit (``make power-sources-check``). The pin placer moved the signal
pins: the integration notes give route-20's.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - cells and taps
     - overflow
   * - placement (ideal clocks)
     - -276.2 ps (route-19: -52.4), total -928.7 ps
     - +23.0 ps before repair
     - 74,664 cells of 11,848.5 um2, 55.1%
     - 69 tracks on 68 gcell edges (route-19: 68 on 73)
   * - clock tree
     - +50.5 ps
     - +7.8 ps
     - 72,679 and 6,785
     -
   * - global route
     - +24.4 ps
     - +3.0 ps
     - 73,732 and 6,785
     - 0 tracks on 1 gcell edge
   * - detailed route
     - +22.6 ps
     - +4.0 ps
     - 73,732 and 6,785
     - 1 track on 1 gcell edge before detailed routing
   * - ECO round, final
     - +41.7 ps
     - +9.9 ps
     - 74,400 and 6,785 (56.8%)
     -

The placement figure is the estimate with ideal clocks and before repair. The clock tree stage's repair
closed it, and we did not trace which paths made it worse than route-19's. The router and the antenna check
report no violation. The ECO round added 668 cells. The clock skew check (``make skew``) gives 37.6 ps at SS
and 26.2 ps at FF over all 17,217 ``clk`` sinks (late arrivals; 31.0 and 23.2 ps early) against the limit of
80 ps (route-19: 43.9 and 25.7 ps). The ``tck`` tree has six leaf buffers for its 118 sinks, three to four
levels deep.

Whole sign-off
--------------

Route-20 was signed off whole from a clean clone of commit f77f543 with ``make power-views && make signoff
THREADS=8 SIGNOFF_ARGS="--record -j 10"``. The run's synthesized netlist and final DEF equal those of the
build above byte for byte. It took 5,910 s and ended::

    PASS  crossings    8 of 8 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  lvs          7 of 7 items passed, 364 s
    PASS  electrical   19 of 19 items passed, 852 s
    PASS  slack        63 of 63 items passed, 856 s
    OPEN  bench        15 of 16 items passed, 950 s
            fail run/test=latency: BENCH FAIL, ...
    OPEN  mutants      0 of 1 items passed, 1282 s
    OPEN  coverage     1 of 2 items passed, 1390 s
    PASS  ir           2 of 2 items passed, 1583 s
    OPEN  gatesim      22 of 24 items passed, 1584 s
            fail synth/test=latency: fails from seed1, seed2, seed3, ones: BENCH FAIL, ...
            fail final/test=latency: fails from seed1, seed2, seed3, ones: BENCH FAIL, ...
    PASS  drc          3 of 3 items passed, 1611 s
            note: the deck ran on 80 of the die's 396 windows; --seed draws others
            note: 70015 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  clocks       24 of 24 items passed, 4164 s
    PASS  sdc          30 of 30 items passed, 4165 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 38841 (at most 38500) [open: ...]
    PASS  faults       2 of 2 items passed, 187 s
    SIGNOFF OPEN merge_join (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals; not
      applicable: lock, frozen, antenna, rebuilt, levels, record

Every physical check passed, and every open item stands under its row in ``signoff/pending``: the latency run
(the bench, the gate-level runs, and the mutant and coverage checks, which need every run to pass) and the
area-recovery goal. From ``checks/ir_report.py`` on the run:

.. list-table::
   :header-rows: 1

   * - figure
     - route-19
     - route-20
   * - setup slack at SS (sign-off)
     - +39.7 ps
     - +59.3 ps
   * - hold slack at FF (sign-off)
     - +7.8 ps
     - +5.8 ps
   * - power at SS under the virus
     - 35.53 mW (macros 24.16)
     - 35.80 mW (macros 24.15, clock 2.45)
   * - static IR, VDD, at the virus's power and at 1.25 times
     - 0.69%, 0.87%
     - 0.63%, 0.79%
   * - static IR, VSS
     - 0.63%, 0.78%
     - 0.72%, 0.90%
   * - worst IR point
     - east of tail store 3
     - ``clkbuf_0_clk``, 1.9 um from map bank 7, at (151.3, 2.4)

The worst drop moved to the clock root buffer (13.4 uW) at the south edge beside map bank 7, 35.0 um from the
nearest VDD bump and 29.9 um from the nearest VSS bump. Both deliberate faults were caught (sign-off's faults
check). The project's own checks ahead of sign-off passed: the equivalence of the synthesized netlist, the bench
list with the latency run as a listed miss, the whole sweep (69,255 joins, none late, longest 12), the mutant
proofs with their negative cases, the scan shift through 16 chains (15 of 1,076 flops and one of 1,063), the
four-state reset check, MBIST through the committed TAP sequence on the final netlist with good memories and
with map bank 6 bit 19 stuck at address 181 (status ``0x56AC080C``, as expected), the skew check, the floorplan
and feed-point checks and the cell count (SLVT 6.4% of 74,400 cells). ``runs/signoff.csv`` holds its figures.

``make views`` on a build with the same final DEF passed: 1,348 pin shapes equal the GDS's, and 96 model
comparisons lie within 1.1 ps of the block's timing. ``make latency-seeds`` and ``make latency-replay`` pass
against their listings on this RTL.

Not checked or not met: the 12-cycle pair latency (listed, with the longest exit over all joins not known),
the area-recovery goal (listed), DRC on 80 of 396 windows only, SRAM timing and power from typical-only
views, static IR only, no ATPG.

The routed die (``runs/layout.png``, from the final database):

.. image:: layout.png
   :width: 300
