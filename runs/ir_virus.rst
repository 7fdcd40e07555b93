Power-virus IR drop: hot spots and fixes
========================================

Route-10 was signed off whole with the power virus (``+test=virus``) driving power and IR at SS, 0.63 V,
each rail fed at the points of its six bumps on M9. ``checks/ir_report.py`` reads sign-off's power and IR
output and gives each rail's worst drop, its place and what sits there, with the power and the worst setup
slack. The figures rest on
typical-only SRAM views and on the specified 1.5 mW per map bank and 3.0 mW per tail store, so they are
estimates.

Route-10 met the limit on both rails, VDD 7.85 mV (1.25%, 1.56% at 1.25 times the virus power) and VSS
6.42 mV (1.02%, 1.27%), against 2.4% and 3%. We still cleared the hot spots at their causes, so that the top
keeps more of the shared 3%, and judged each change by sign-off's power, IR, slack and routing checks on a
trial layout.

Where the drop gathered on route-10
-----------------------------------

- The north-east corner (VDD 7.85 mV at 164.6, 202.8 um). The tree builder moved the clock buffers of tail
  stores 2 and 3 from the channel's south end to their clock pins at the stores' north corners, and with the
  channel's rows full they were legalized beyond the tail row, in the die's north-east corner, beside the
  tree's own buffer in front of each pin. The corner is 87 um from the nearest VDD bump, since the bump grid
  ends at x 150 um, and its top rows have no M7 or M8 strap above them. Tail stores 0 and 1 sent their buffers
  to the north-west end of the tail row in the same way (5.86 mV there).
- The mouths of the map channels (VSS 6.42 mV at map bank 7's tree buffer, 131.8, 44.8 um, and VDD 6.42 mV
  at the mouth of the channel of banks 4 and 5). The macros' halo cuts the core's M5 straps, so the channel
  rows inside the halo reach the grid only through the channel's single M5 strap of each net. The channels of
  banks 2 to 7 have no M7 strap either, which leaves the current up to 10.8 um of 0.288 um M6 to the next
  one. Each mouth held 17 to 20 clock cells within 10 um: both SRAM clock buffers of the pair, the tree's
  buffer in front of each SRAM and leaf buffers.
- The map banks (5.29 mV over bank 3). Each bank's 1.5 mW climbs from its M4 pins through the M5 straps and
  M6 to an M7 strap up to 10.8 um away.
- The compare band draws 8.27 of the 10.66 mW of cell power on 36% of the die, but away from the channel
  mouths its drop stays at 2 to 3.5 mV. The band lies among the bumps, and no point of it west of x 150 um is
  more than 36 um from a bump of either rail.
- The clock root ``clkbuf_0_clk`` stands at the clock pin on the south edge (144.6, 2.2 um), 73 um from the
  nearest VSS bump, and sees 5.01 mV on VSS and 2.42 mV on VDD. Its own 13 uW is not the cause, and a drop
  common to the whole tree adds no skew, so the root stays where it is. Its first buffers, in the band, see
  1.1 to 3.2 mV.

Fixes tried
-----------

Both fixes were made in scratch copies of the flow and judged on trial layouts. The grid change was committed
for route-11 (commit 5e81ded) and taken back after that run failed on slew; the clock change was never
committed. The flow that lands with this record is route-10's.

- Grid (``flow/lib/power_grid.tcl``, ``flow/merge_join/setup.tcl``). The map banks get a
  macro grid of their own with M7 straps, two of each net over each bank (0.544 um at a 4.32 um pitch), with
  via arrays down to M6 and up to M8, so that each bank's current goes up where it is drawn. Nothing was added
  in the channels or the band.
- Clock tree (``flow/merge_join/clock.tcl``). Each SRAM clock buffer stands just outside the macro's halo on
  the side of the band, 3 um back from the pin edge over the macro's own edge, and is locked while the tree is
  built. After the tree, the tree's buffer in front of each SRAM clock pin is set beside the SRAM's buffer and
  drives the climb to the pin itself. The buffers of a facing pair no longer share the channel's mouth, and
  no clock buffer is left in the north corners.

A first form of the clock change kept the tail stores' buffers at the channels' south end, inside the halo
(trial AB below). The mouths of the tail channels then carried the block's worst drop on both rails (8.27
and 8.05 mV at 97.9, 118.5 um), which is why the buffers now stand outside the halo of every macro.

Tracks: over the map banks M7 carried 0.5 to 2.0 signal wires per um of its 15.6 tracks per um on route-10,
and the new straps take about a quarter of those tracks. The crossbar leaves the banks through the channels,
which keep all their tracks. In the channels the signal wire per layer stayed within 15% of route-10's (M5 in
the channel of banks 2 and 3: 2,021 um before, 2,323 um after; M7 808 and 930 um), as placement noise
allows.

Before and after
----------------

All rows are sign-off runs on the virus at SS. Slack is the worst over all modes and corners, setup at SS
and hold at FF. In brackets, the drop at 1.25 times the virus power, which is 1.25 times the drop.

.. list-table::
   :header-rows: 1

   * - layout
     - VDD drop
     - VSS drop
     - worst places
     - setup
     - hold
     - power (macros, clock, logic)
   * - route-10
     - 7.85 mV, 1.25% (1.56%)
     - 6.42 mV, 1.02% (1.27%)
     - VDD: north-east corner, tail stores' clock buffers. VSS: mouth of the channel of banks 6 and 7
     - 41.6 ps
     - 3.6 ps
     - 34.80 mW (24.15, 2.22, 8.44)
   * - trial A: grid
     - 7.66 mV, 1.22% (1.52%)
     - 5.66 mV, 0.90% (1.12%)
     - VDD: north-east corner. VSS: mouth of the channel of banks 6 and 7
     - 46.2 ps
     - 5.4 ps
     - 34.83 mW (24.15, 2.33, 8.35)
   * - trial AB: grid, tail buffers inside the halo
     - 8.27 mV, 1.31% (1.64%)
     - 8.05 mV, 1.28% (1.60%)
     - mouth of the channel of tail stores 0 and 1
     - 45.3 ps
     - 5.4 ps
     - 34.92 mW (24.15, 2.34, 8.42)
   * - trial AB2: grid and clock change
     - 5.55 mV, 0.88% (1.10%)
     - 4.35 mV, 0.69% (0.86%)
     - VDD: north-east core corner, no strap above M5. VSS: clock root on the south edge
     - 39.9 ps
     - 5.9 ps
     - 34.85 mW (24.15, 2.33, 8.38)
   * - route-11: the grid change of trial A and a 10 ps ECO hold margin, whole sign-off
     - 7.66 mV, 1.22% (1.52%)
     - 5.66 mV, 0.90% (1.12%)
     - VDD: north-east corner; VSS: by map bank 7
     - 46.2 ps
     - 8.6 ps
     - 34.84 mW
   * - trial-d: grid and clock change, ECO slew fix, on route-10's netlist
     - 5.18 mV, 0.82% (1.03%)
     - 4.42 mV, 0.70% (0.88%)
     - VDD: north-east core corner. VSS: clock root on the south edge
     - 40.3 ps
     - 8.2 ps
     - 34.81 mW (24.15, 2.29, 8.37)
   * - route-13: the same flow on the new RTL
     - 7.91 mV, 1.26% (1.57%)
     - 7.55 mV, 1.20% (1.50%)
     - both: the row piece at the mouth of the channel of tail stores 0 and 1
     - 35.0 ps
     - 8.3 ps
     - 34.81 mW (24.14, 2.28, 8.39)
   * - route-14: the channel mouths kept empty, whole sign-off
     - 5.33 mV, 0.85% (1.06%)
     - 4.32 mV, 0.69% (0.86%)
     - VDD: clock leaf buffer below tail store 0. VSS: clock root on the south edge
     - 76.9 ps
     - 6.6 ps
     - 35.04 mW (24.14, 2.48, 8.41)
   * - route-17: the seventh latency attempt on a larger die, feed points written for it
     - 5.06 mV, 0.80% (1.00%)
     - 3.69 mV, 0.59% (0.73%)
     - VDD: strip between tail store 3 and the east edge, 1.1 um from the macro. VSS: clock buffer of tail
       store 1, below the macro
     - 38.5 ps
     - 7.2 ps
     - 36.16 mW (24.16, 2.51, 9.50)
   * - route-18: queue entries without derived fields on a smaller die, feed points written for it
     - 4.40 mV, 0.70% (0.87%)
     - 4.06 mV, 0.64% (0.81%)
     - both: strip between tail store 3 and the east edge, 1.1 um from the macro
     - 48.7 ps
     - 7.9 ps
     - 36.12 mW (24.17, 2.57, 9.38)
   * - route-19: exception queue room and TAP falling-edge registers, feed points written for its die
     - 4.37 mV, 0.69% (0.87%)
     - 3.96 mV, 0.63% (0.78%)
     - both: strip between tail store 3 and the east edge, 1.3 and 1.1 um from the macro
     - 39.7 ps
     - 7.8 ps
     - 35.53 mW (24.16, 2.42, 8.95)
   * - route-20: exception queue configuration path and runs without pairs, feed points written for its die
     - 3.97 mV, 0.63% (0.79%)
     - 4.54 mV, 0.72% (0.90%)
     - both: clock root buffer on the south edge, 1.9 um from map bank 7
     - 59.3 ps
     - 5.8 ps
     - 35.80 mW (24.15, 2.45, 9.20)

Status. Route-14 carries all three fixes: the M7 straps over the map banks, the SRAM clock buffers outside
the macro halos, and the empty row pieces at the channel mouths. Route-11 had failed on slew, which the ECO
round now checks with the case-held ports released (``runs/route_11.rst``). Trial-d took the first two fixes
onto route-10's netlist. On the new RTL (route-13) the drop moved to a row piece at the mouth of the channel
of tail stores 0 and 1, whose rails only the channel's one strap of each net feeds, and which repair buffers
had filled. Route-14 keeps those pieces empty (``runs/route_13.rst``).

The report of route-14 against route-10, written by ``checks/ir_report.py`` from both runs' sign-off output
(``make ir-report IR_REPORT_BEFORE=...``), is ``runs/ir_report.txt``.

Trials A, AB and AB2 share one placement, so the step from A to AB2 is the clock change alone. The grid
change moves the placement, so route-10 and the trials differ in placement as well. A rebuild of route-10
from the same netlist and scripts gave a byte-identical DEF, so the flow itself is repeatable.

Lines from sign-off's IR check on trial AB2::

    PASS  ir           2 of 2 items passed
    drop/VDD  0.88063 % (at most 2.4), 5.55 mV at rebuffer5016 (168.966, 202.77)
    drop/VSS  0.68984 % (at most 2.4), 4.35 mV at clkbuf_0_clk (144.99, 2.16)

What is left on route-14: VDD peaks at a clock leaf buffer (``clkbuf_leaf_9_clk``, 4.2 uW) just below the
emptied rows at the mouth of the channel of tail stores 0 and 1, 26.5 um from the nearest VDD bump, and VSS
at the clock root on the south edge, 68 um from the nearest VSS bump, outside the bump array. Both are far
inside the limit.

Route-17 carries the same three fixes on the RTL of the seventh latency attempt, on a die 1.5 um wider and
2.2 um taller than route-16's. Its row comes from sign-off's power and IR checks alone, with the slack of its
slack and electrical run. Route-16's feed points leave out the 20 points on the new VDD strap under the pads at
x 175 um, and with them the same checks read VDD 5.10 mV (0.81%) and VSS unchanged. With the points written
for the new die (``make power-sources``) each of those pads has 30::

    drop/VDD  0.80365 % (at most 2.4), 5.06 mV at _073655_ (174.987, 156.33)
    drop/VSS  0.58571 % (at most 2.4), 3.69 mV at clkbuf_0_g_tail_1__u_tail_store_u_ram_clock (119.826, 130.14)

The VDD peak is an inverter on the way to ``out_tdata[257]`` beside the end tap of its row, in the strip
between tail store 3 and the east edge, 18.7 um from the nearest VDD bump. The VSS peak is the clock buffer of
tail store 1 (16.8 uW), 1.9 um below the macro and 44.1 um from the nearest VSS bump.

Route-18 carries the same three fixes on the RTL whose queue entries store no derived fields, on a die 1.6 um
narrower and 2.2 um lower than route-17's. Its feed points were written for that die (``make power-sources``),
which leaves 20 points under each VDD pad and 30 under each VSS pad of the column at x 175 um. Its row comes
from sign-off's power and IR checks, with the slack of its slack and electrical run::

    drop/VDD pass: 0.6981 % (at most 2.4), 4.4 mV at rebuffer9625 (173.367, 148.77)
    drop/VSS pass: 0.6446 % (at most 2.4), 4.06 mV at _067861_ (173.367, 148.5)

Both peaks lie one row apart in the strip between tail store 3 and the east edge, 1.1 um from the macro and
beside the end taps of their rows, near where route-17's VDD peak was. The VDD peak is a timing-repair
inverter on the way to ``out_tdata[24]``, 26.4 um from the nearest VDD bump, and the VSS peak an inverter of
the prefix compare, 23.7 um from the nearest VSS bump. Against route-17 the VDD drop falls from 5.06 to
4.40 mV, and the VSS drop rises from 3.69 to 4.06 mV, with its peak no longer at tail store 1's clock buffer
but in this strip.

Routing and timing of the trials
--------------------------------

- The router left no violation in any trial, and sign-off's routing check passed on trials AB, AB2 and C (no
  open, short or violation). Global-route overflow after the clock tree was 1 track on 1 gcell edge on
  route-10, 2 on 2 edges on trial A, 2 on 3 edges on trial AB, and 1 on 1 edge on trial AB2.
- Skew over all ``clk`` sinks, SRAM clock pins included (the project's check): route-10 32.3 ps at SS and
  25.1 ps at FF, trial AB2 40.1 and 25.7 ps, route-11 35.4 and 21.5 ps, against 80 ps.
- The flow's own drop estimate on the placed design (default activity, the macros' own power tables) moved
  from 10.2 and 10.2 mV to 9.7 and 10.6 mV with the grid change. It cannot see the clock change, which comes
  after placement. Its VSS peak is an output buffer at the east edge, where no M6 or M8 strap reaches, which
  the virus run does not show as a hot spot.

What was run and what was not
------------------------------

- Route-10: ``make signoff SIGNOFF_ARGS="--record -j 10"``, the whole run. Its verdict was FAIL on coverage,
  which has nothing to do with power or IR. Its sign-off folder has since been emptied by the next run, so
  its figures above come from its run record and from ``checks/ir_report.py`` run on its folder before it was emptied.
- Trials: ``make gds`` in a scratch checkout with the changed scripts, from route-10's synthesized netlist,
  then ``signoff run signoff/merge_join.toml -D layout=FOLDER --only power,ir,slack`` (trial A) or
  ``--only power,ir,slack,routing`` (trials AB and AB2), and ``make skew``.
- Not run on the trials: DRC, LVS, equivalence, gate-level simulation, the clocks, electrical and constraint
  checks, and the rest of a whole sign-off. These need the whole run on the layout that takes the change.
- Route-17: ``signoff run signoff/merge_join.toml --only power,ir`` on its final database, once with
  route-16's feed points and once with those of its own die, and ``--only slack,electrical``. Its whole
  sign-off (a clean clone of commit 0551693) read the same power and IR: 36.16 mW, VDD 0.80% and VSS 0.59%.
- Route-18: ``signoff run signoff/merge_join.toml --only power,ir`` on its final database with the feed points
  of its own die, and ``--only slack,electrical``. Its whole sign-off (a clean clone of commit 5b0cd64) read
  the same power and IR: 36.12 mW, VDD 0.70% and VSS 0.64%.
- Route-19 and route-20: their whole sign-offs (clean clones of commits 60e838e and f77f543), with
  ``checks/ir_report.py`` on each run's folder.
