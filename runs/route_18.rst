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

The clock skew check (``make skew``) gives 32.1 ps (early) and 40.2 ps (late) at SS over all 17,217 ``clk``
sinks against the limit of 80 ps. Static IR drop at the virus's power, from ``signoff run ... --only power,ir``
on the final database, is in ``runs/ir_virus.rst``.
