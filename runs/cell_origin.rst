Route-17: where the routed cells come from
==========================================

Route-17, the layout of release 1.2, has 77,361 instances in its final netlist against 63,347 in its
synthesized netlist. Both counts include the 12 SRAM macros. We sorted every instance of the two netlists by
origin to see what the layout adds over synthesis and what that does to utilization. The sort is made by
``checks/cell_origin.py``, which matches instances by name, takes cell sizes from the kit's LEF views at run
time and fails when an instance has no known origin, a statement can't be read or the rows don't add up to
both netlists' counts.

The script read these files of route-17's build:

- ``build/synth/merge_join.v``, the synthesized netlist
- ``build/layout/final.v``, the final routed netlist
- ``build/layout/final.def``, for the taps, which the final netlist leaves out
- ``build/layout/placed.v``, for the column ``placed``, which counts the added cells of a row that the placed
  netlist already holds
- ``build/layout/logs/1_floorplan.log``, for the core and the floorplan's own cell area

The stage logs in ``build/layout/logs`` were read by hand for the counts below. The table was made by::

    python3 checks/cell_origin.py build/synth/merge_join.v build/layout/final.v --def build/layout/final.def \
        --floorplan-log build/layout/logs/1_floorplan.log --placed build/layout/placed.v

::

    origin                                                           synth   final   synth um2   final um2     change  placed
    SYNTHESIZED CELLS
      kept as synthesized                                            32321   32321     3605.17     3605.17      +0.00
      flops left out of scan                                           120     120       39.89       40.36      +0.47
      resized in layout: drive                                         920     920       68.88       84.48     +15.60
      resized in layout: threshold voltage                            9691    9691     1004.52     1004.52      +0.00
      resized in layout: drive and threshold voltage                   576     576       45.72       53.01      +7.29
      flops swapped to scan twins                                    17168   17168     5006.77     6258.32   +1251.55
      flops swapped to scan twins, then resized                        857     857      255.22      337.09     +81.87
      clock gates kept                                                   0       0        0.00        0.00      +0.00
      clock gates resized                                               91      91       23.88       51.29     +27.41
      SRAM macros                                                       12      12     8618.40     8618.40      +0.00
      removed at scan stitching (scan_out constant drivers)             16       0        1.17        0.00      -1.17
      removed in layout: buffers                                       173       0       41.16        0.00     -41.16
      removed in layout: inverters                                     604       0       33.01        0.00     -33.01
      removed in layout: other logic                                   798       0       84.96        0.00     -84.96
    ADDED IN LAYOUT
      clock tree buffers (tree builder)                                  0    1105        0.00      259.04    +259.04       0
      SRAM clock pin buffers (clock script)                              0      12        0.00        1.22      +1.22       0
      buffers of clocks without a tree                                   0       0        0.00        0.00      +0.00       0
      hold buffers, clock tree and global route                          0    5347        0.00      347.37    +347.37       0
        to scan input (shift path)                                       0    4577        0.00      284.06    +284.06       0
        to SRAM input pin                                                0      31        0.00        2.01      +2.01       0
        to other data pin                                                0     712        0.00       59.34     +59.34       0
        to scan input (shift path) and other data pin                    0      27        0.00        1.95      +1.95       0
      hold cells, ECO round                                              0     561        0.00       32.72     +32.72       0
        to scan input (shift path)                                       0     511        0.00       29.80     +29.80       0
        to SRAM input pin                                                0       0        0.00        0.00      +0.00       0
        to other data pin                                                0      50        0.00        2.92      +2.92       0
      timing and design-rule buffers (rebuffer, split, load_slew)        0    5924        0.00      448.36    +448.36    4222
        buffers                                                          0    2277        0.00      228.56    +228.56    1819
        inverters                                                        0    3647        0.00      219.81    +219.81    2403
      logic rebuilt for timing (remap)                                   0     797        0.00       94.76     +94.76       0
      port buffers                                                       0    1328        0.00       98.01     +98.01    1328
      scan enable tree buffers                                           0     511        0.00       53.38     +53.38     511
      scan output inverters (scan swap)                                  0       0        0.00        0.00      +0.00       0
      tie cells added by repair                                          0      20        0.00        0.87      +0.87      20
      tap cells (left out of the netlist)                                -    6829                  199.13
    TOTAL                                                            63347   77361    18828.74    21388.37   +2559.62

    core 37980.1 um2 (floorplan log), macros 8618.4 um2
    floorplan estimate: synthesized cells with scan twins 11529.0 um2, utilization 53.0%
    final netlist: cells 12770.0 um2, utilization 56.3%
    final netlist with 6829 taps (199.1 um2): utilization 56.8%
    cell_origin: PASS: 63347 synthesized and 77361 final instances accounted for

How instances are sorted
------------------------

An instance found in both netlists under one name is kept, resized (same function, another drive or threshold
voltage) or swapped to its scan twin, since the scan swap keeps the flop's name. Any other change of function
fails the check. New instances are sorted by the names that the layout gives them:

- the flow's own scripts name the SRAM clock pin buffers (``*_clock_buffer``), the buffers of a clock left
  without a tree (``<clock>_tree``), the scan enable tree (``scan_en_buffer*``), the scan swap's output
  inverters (``<flop>_q``) and the ECO round's hold cells (``eco_hold*``)
- the router names its tree buffers ``clkbuf_*``, hold buffers ``hold*``, port buffers ``input*`` and
  ``output*``, timing and design-rule buffers ``rebuffer*``, ``split*`` and ``load_slew*``, and rebuilt logic
  ``remap*``, and it names each tie cell that it adds after the instance that it feeds

Each rule also checks the cell's kind, so a logic cell named like a buffer fails. A hold buffer is followed
forward through buffers to the first pin that is not a buffer input, and sorted by that pin: the scan input of
a scan flop, an SRAM input, or any other data pin.

The counts that the logs give agree with the table:

- The scan swap reports 18,025 flops swapped (17,168 + 857) and 64 ``tck`` registers left out. With the 56
  flops that have an asynchronous set or reset, and so no scan twin, that makes the 120 flops left out.
- The tree builder reports 1,097 buffers on ``clk`` and 8 on ``tck`` (1,105). The clock script adds one buffer
  per SRAM clock pin (12). No clock was left without a tree.
- Hold repair reports 3,950 buffers at the clock tree stage and 1,397 at global route (5,347). The ECO round
  padded 561 ends in one round.
- Placement reports 673 input and 655 output buffers (1,328), and its repair reports 20 added for ties that
  held too many pins or too much wire.
- The floorplan log's 11,529.0 um2 of cells (every plain flop counted as its scan twin) and 8,618.4 um2 of
  macros equal the script's own count.

The placed netlist holds 591 scan enable buffers from the stitch script, of which 511 remain. It also holds
4,222 of the 5,924 timing and design-rule buffers and inverters. The repair after port buffering reports only
53 inserted buffers, and no other step of the placement stage adds cells, so by elimination most of these come
from the timing-driven global placement. The rest, and all of the rebuilt logic, come from the repair at the
clock tree and global route stages, since the ECO round added only its 561 hold cells. The logs' insert and
remove counts of that repair overlap (it removes buffers that earlier steps inserted), so they were not matched
against the table.

Utilization
-----------

The floorplan sizes the core for 53.0% from the synthesized cells with scan twins and the macros, without taps.
The final netlist fills 56.3% of the same core, and 56.8% with the 6,829 taps, which is the flow's own figure
for the final stage. The 1,241 um2 that the cells grow over the floorplan's count is:

.. list-table::
   :header-rows: 1

   * - origin
     - um2
     - points of utilization
   * - timing and design-rule buffers and inverters
     - 448.4
     - 1.2
   * - hold buffers and cells
     - 380.1
     - 1.0
   * - clock tree and SRAM clock pin buffers
     - 260.3
     - 0.7
   * - port buffers
     - 98.0
     - 0.3
   * - scan enable tree
     - 53.4
     - 0.1
   * - resizing of synthesized cells and clock gates
     - 50.8
     - 0.1
   * - resizing of scan flops beyond their twins, less the floorplan's ``tck`` twins
     - 14.8
     - 0.0
   * - rebuilt logic less removed cells
     - -65.5
     - -0.2
   * - tie cells
     - 0.9
     - 0.0
   * - total
     - 1,241.0
     - 3.3

The taps add another 199.1 um2 (0.5 points). The floorplan check holds the placed design to 53% within
3 points (55.1% on route-17 by the flow's placement report). No check reads the routed utilization.

Other points seen
-----------------

- Every one of the 91 clock gates was resized, which adds 27.4 um2.
- 5,088 hold cells (4,577 and the ECO round's 511) serve the shift path alone. Only 31 reach SRAM inputs, all
  from the clock tree and route stages.
- The 27 hold buffers with two kinds of sink drive a scan input and an inverter input from one net.
- The only named cell of the RTL that is missing from the final netlist is ``u_reset_sync.u_test_inverter``.
  In the final netlist ``u_reset_sync.u_bypass`` takes ``test_mode`` through another inverter. No constraint
  names the removed cell.

The check fails on a bad input. On a copy of the final netlist cut off after 300,000 lines it stopped with
``statement without its semicolon`` at line 299,985 and exit code 1. A missing comma between two pins, an
instance renamed to an unknown prefix, a DEF of another stage (the placed DEF against the final netlist) and an
unset ``FLOW_HOME`` each failed in the same way.

Not checked
-----------

- Instances are matched by name. A cell kept under its name is taken to be the same cell, and a cell that
  was rebuilt under a new name counts as removed and added. Equivalence of the final netlist was not run here.
- Which step inside a stage made a cell rests on the logs' counts. Of the stages' results only the
  synthesized, placed and final netlists were read, not the databases in between.
- Hold chains are followed through buffers, not inverters.
- The core area comes from the floorplan log's rounded core size (177.61 x 213.84 um, 37,980.1 um2), about
  1 um2 over that of the rows. Utilization moves by less than 0.01 point.
- Fill and decap cells are not counted. No layout step or sign-off was run for this record, and no run other
  than route-17 was sorted.
