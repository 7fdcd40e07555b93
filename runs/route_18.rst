Route-18: the area recovery to GDS
==================================

Route-18 is built from the RTL of commit 32a003b, whose queue entries store no derived field (record "Area
recovery"), with route-17's flow, floorplan rules and constraints, by ``make final gds THREADS=8`` on a scratch
clone. The die follows the netlist at 53% utilization.

Synthesis gives 62,646 cells of 18,330 um2 against route-17's 63,347 of 18,638, and the floorplan counts
11,161 um2 of cells with scan twins against 11,529. The die shrinks from 181.9 x 218.2 um (39,689 um2) to
180.3 x 216.0 um (38,947 um2). That meets the specification's 39,700 um2 and misses the area-recovery goal of
38,500 um2, which is listed in ``signoff/pending``. The macro rows, channels and pin edges follow the core's
edges as on route-17, and the feed points of the bumps were written again for the new die (``make
power-sources``).

The layout was judged at placement first, with two syntheses of the same RTL:

.. list-table::
   :header-rows: 1

   * - build
     - core
     - cells at placement
     - worst setup (ideal clocks)
     - total negative slack
     - overflow
   * - route-17
     - 177.6 x 213.8 um
     - 78,094
     - -60.6 ps (crossbar select to the right window)
     - -792 ps
     - 88
   * - synthesis aimed at area
     - 175.6 x 211.7 um
     - 75,272
     - -277.8 ps (crossbar select to the right window)
     - -5,501 ps
     - 105
   * - route-18
     - 176.0 x 211.7 um
     - 76,811
     - -124.0 ps (crossbar select to the right window)
     - -914 ps
     - 123

Synthesis aimed at area drove the crossbar's lane select through ``INVx1`` and ``BUFx2`` stages of 160 to
250 ps each and was dropped. Route-18's worst path is route-17's, and the clock tree and repair closed it as
before.

The first pass to GDS failed sign-off's electrical check on one item::

    FAIL  electrical   18 of 19 items passed, 369 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n

Its slack check passed at +34.6 ps setup and +7.7 ps hold. The tree stage's timing repair had removed the buffer behind ``trst_n`` and hung the reset pin of the TAP's
``tdo`` register on the port itself (the placed database still had the buffer alone on the port). The tree,
global-route and ECO stages now put a buffer back in front of any pin other than a buffer that an input port
reaches after repair (commit a6bfa1b). On route-18 that restored ``trst_n`` and the held ``scan_en`` and
``test_mode`` at the tree stage, and nothing later. The second pass gave these reports:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - cells and taps
     - overflow
   * - clock tree
     - +13.1 ps
     - +8.0 ps
     - 74,958 and 6,785
     -
   * - global route
     - +23.7 ps
     - +3.1 ps
     - 76,191 and 6,785
     - 3 tracks on 5 gcell edges
   * - detailed route
     - +20.4 ps
     - +3.8 ps
     - 76,191 and 6,785
     - 3 tracks on 4 gcell edges before detailed routing
   * - ECO round, final
     - +32.3 ps
     - +9.9 ps
     - 76,844 and 6,785 (56.9%)
     -

The router and the antenna check report no violation. Sign-off's slack and electrical checks on the final
database (``signoff run signoff/merge_join.toml --only slack,electrical``)::

    PASS  electrical   19 of 19 items passed, 391 s
    PASS  slack        63 of 63 items passed, 394 s
    figures: period_ns=1.176 setup_slack_ns=0.048727 hold_slack_ns=0.007864

The clock skew check (``make skew``) gives 40.2 ps at SS and 26.2 ps at FF over all 17,217 ``clk`` sinks
(late arrivals; 32.1 and 21.9 ps early) against the limit of 80 ps (route-17: 38.8 and 25.4 ps). Static IR drop at the virus's power, from ``signoff run ... --only power,ir``
on the final database, is in ``runs/ir_virus.rst``.

Whole sign-off
--------------

Route-18 was signed off whole from a clean clone of commit 5b0cd64 with ``make signoff THREADS=8
SIGNOFF_ARGS="--record -j 10"``. The run rebuilt the synthesized netlist and the final DEF of the scratch build
above byte for byte. It took 7,162 s. Sign-off's timing audits of the clocks and exceptions checks ended 4,969 s
into its run, after every other check but the faults, and the run ended::

    PASS  slack        63 of 63 items passed, 555 s
    PASS  coverage     3 of 3 items passed, 567 s
    PASS  bench        16 of 16 items passed, 829 s
    PASS  power        4 of 4 items passed, 1082 s
    PASS  ir           2 of 2 items passed, 1414 s
    PASS  gatesim      24 of 24 items passed, 1431 s
    PASS  drc          3 of 3 items passed, 1471 s
            note: the deck ran on 84 of the die's 418 windows; --seed draws others
            note: 75509 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1629 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 38946 (at most 38500) [open: ...]
    PASS  faults       2 of 2 items passed, 144 s
    figures: ... synth_cells=62634 die_area_um2=38946 core_area_um2=37253 cell_area_um2=12383 ...
      power_mw=36.12 period_ns=1.176 setup_slack_ns=0.048727 hold_slack_ns=0.007864 ...
    SIGNOFF OPEN merge_join (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna,
      rebuilt, levels, record

Every check passed but the area-recovery goal, which is listed. Its figures equal those of the partial runs:
setup +48.7 ps at SS (``u_pair_emitter.queue_head[2]`` to ``u_pair_emitter.select[87]``), hold +7.9 ps at FF
(an exception queue entry to the scan input of a record queue entry), 36.12 mW, VDD 0.70% and VSS 0.64%
(0.87% and 0.81% at 1.25 times). Mutants 29 of 30 and 20 of 20, lines 99.86% (1,455 of 1,457) and branches
99.59% (485 of 487). Both deliberate faults were caught: the ring leak by ``+test=cases`` through the merge
stage's assertion, and the tail slot by ``+test=virus``. The project's own checks in the run passed: the
equivalence of the synthesized netlist, the bench list in the simulator, the whole sweep (69,255 joins, none
late, longest 12 cycles), the mutant proofs with their negative cases, the scan shift and four-state reset
checks, MBIST on the final netlist, the skew check, the floorplan and feed-point checks and the cell count.
``runs/signoff.csv`` holds its figures.

The routed die (``runs/layout.png``, from the final database):

.. image:: layout.png
   :width: 300
   :alt: route-18, routed
