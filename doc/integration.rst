Merge-join unit: integration notes
==================================

``merge_join`` is handed to chip integration as a hard block of 179.82 x 216.00 um (core 175.50 x 211.68 um)
in ASAP7, with its 12 SRAM macros inside. Signal pins stand on the west, east and south edges, and both
supplies are pins on M9 over the whole block, where the bumps land. The accelerator places 16 copies, and every
copy takes the same views.

Every figure below names the run it comes from. Route-20 is the layout for release 1.5. It was built with the
RTL of commit f77f543, in which either source can take the exception queue's last entry and a run without a
right tuple gives its ring entries back without a record, and with route-19's flow. It was signed off whole
from a clean clone of the same commit, which rebuilds the same netlist and layout. Every physical check of that run
passed. The function checks that run the latency run, which misses the 12-cycle pair latency (below), and the
project's area-recovery goal of 38,500 um2 stay listed as open. Its timing, electrical, power and IR figures
come from sign-off's checks on the final database, and the rest from the project's own checks on its final
netlist and views. A figure of an older run is given only for comparison, with its run, and the runs table
lists every run.

Outline and pins
----------------

The pins below were read from route-20's routed DEF. Positions are pin centres in um from the die's lower
left corner, along the edge (y on the west and east edges, x on the south edge). The north edge carries no
pin.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 8 26 26

   * - interface
     - edge
     - layer
     - pins
     - range along the edge
     - direction
   * - left stream
     - west
     - M4
     - 187
     - 108.012 to 179.052
     - in, ``left_tready`` out
   * - left stream
     - west
     - M6
     - 141
     - 108.048 to 179.088
     - in
   * - right stream
     - west
     - M4
     - 190
     - 45.228 to 106.956
     - in, ``right_tready`` out
   * - right stream
     - west
     - M6
     - 137
     - 45.328 to 106.896
     - in
   * - pair stream
     - east
     - M4
     - 313
     - 54.060 to 129.516
     - out
   * - pair stream
     - east
     - M6
     - 206
     - 54.032 to 129.552
     - out, ``out_tready`` in
   * - exception channel
     - east
     - M4
     - 76
     - 140.460 to 149.676
     - out, ``exc_tready`` in
   * - exception channel
     - east
     - M6
     - 55
     - 140.432 to 149.648
     - out
   * - clock and reset
     - south
     - M5
     - 2
     - 150.444 to 150.828
     - in
   * - TAP
     - south
     - M5
     - 5
     - 150.732 to 153.804
     - in, ``tdo`` out
   * - scan
     - south
     - M5
     - 34
     - 150.540 to 164.460
     - ``scan_out`` at 162.540 to 164.460, ``scan_in`` at 150.924 to 152.460
   * - ``VDD``, ``VSS``
     - whole block
     - M9
     - 1 each
     - 32 and 33 straps, below
     - supply

That is 1,346 signal pins and two supply pins. The single pins of the south edge stand east of the map-bank
row, from x 150.4 to 153.8 um, among the scan inputs:

.. list-table::
   :header-rows: 1

   * - pin
     - x (um)
   * - ``rst_n``
     - 150.444
   * - ``scan_en``
     - 150.540
   * - ``test_mode``
     - 150.636
   * - ``tck``
     - 150.732
   * - ``clk``
     - 150.828
   * - ``trst_n``
     - 152.364
   * - ``tdo``
     - 152.556
   * - ``tdi``
     - 153.132
   * - ``tms``
     - 153.804

The pin placer puts pins where their logic sits, so pin positions move from one layout to the next. Route-20's
pins differ from route-19's in number per layer and in range on every edge, and the views of route-20 must be
used together.

- Pin shapes touch the die edge. They are 0.084 x 0.024 um on M4, 0.069 x 0.032 um on M6 and 0.024 x 0.084 um
  on M5.
- The pin regions keep 4 um clear of every corner. The south pins may only lie east of the map-bank row, from 1 um
  past the last bank's edge (x 150.28) to 4 um short of the south-east corner (x 175.71). Within those regions the
  pins were placed where their logic sits, so the west and exception bands above are narrower than their regions.
  The south pins take the west half of their region (x 150.3 to 162.6), and the pair stream's band runs from 10.3
  um above the bottom of its region (y 54.0 to 129.6) to its top.
- Inside the block each SRAM has a placement keep-out of 1.0 um in x and 1.08 um in y, which the floorplan
  check holds.
- The abstract blocks M1 to M8 and the implant layers over the whole outline. M8 holds the block's straps.
  M9 is left open, since it carries only the supply straps, which are the pins. The top routes no signal
  across the block and reaches the signal pins from outside the edges.

Supplies, bumps and IR drop
---------------------------

Bumps lie on a 50 um grid anchored at the die's lower left corner, with VDD and VSS alternating. Each 20 um
pad feeds the M9 straps of its net that run under it. The pad centres are:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y (um)
     - x 25
     - x 75
     - x 125
     - x 175
   * - 175
     - VSS
     - VDD
     - VSS
     - VDD
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS

Each rail has eight bumps. The grid ends at y 200 um, so the strip north of y 200 um holds no bump. The pads of
the column at x 175 um reach 4.7 um past the east edge, so fewer straps run under them. They are fed at 20
points for a VDD pad and 30 for a VSS pad, where the other pads have 30 to 40. The feed points number 260 for
VDD and 280 for VSS. The point farthest from a VDD bump is the north-west corner (85 um), and from a VSS bump
the south-west corner (79 um). The feed points under each pad are written into the sign-off configuration from
the routed layout by a committed script, and sign-off stops when they no longer fit the die. The IR figures hold
for these bump sites only. A top whose bump grid is offset from the block's corner moves the feed points, and
the block must then be measured again with the top's sites.

The grid carries nothing else on M8 and M9:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps
   * - M9
     - vertical
     - 1.6 um wide, 5.4 um pitch per net, VSS 2.6 um west of VDD, from y 2.151 to 213.849 um (the
       easternmost VSS strap to 214.560 um)
   * - M8
     - horizontal
     - 1.6 um wide, 5.4 um pitch per net, VDD from x 4.96 to 173.96 um and VSS from x 2.36 to
       176.76 um
   * - M7
     - vertical
     - 0.544 um wide, 21.6 um pitch, and two more a net over each map bank, 4.32 um apart
   * - M6, M5
     - horizontal, vertical
     - 0.288 um and 0.12 um wide, 5.4 um pitch, M5 at 2.16 um over the macros' M4 supply pins
   * - M2, M1
     - horizontal
     - cell rails

The supply pins are the M9 straps themselves, 32 for VDD and 33 for VSS. VDD straps are centred from x 5.76
to 173.16 um and VSS straps from x 3.16 to 175.96 um.

IR drop share
~~~~~~~~~~~~~

Static drops add down the hierarchy, so the requirement of 3% per rail at 1.25 times the power virus's
power is one budget for the top and the block together. The block's part is the drop from the M9 straps under
its bump pads to its cell and macro pins, since sign-off feeds each rail at those points as ideal sources. The
top's part is everything above them: the package, the bumps and anything between the bumps and the block's
M9. Sign-off holds the block to the whole 3% (2.4% at the virus's own power, the limit of the specification,
section Power and IR), so that limit alone leaves the top nothing. We therefore give the top what the block
does not use.

Sign-off of route-20's power and IR, with the feed points of its die, gives these static drops:

.. list-table::
   :header-rows: 1

   * - rail
     - at virus power
     - at 1.25 times
     - worst point (x, y in um)
   * - VDD
     - 3.97 mV, 0.63%
     - 4.96 mV, 0.79%
     - 151.31, 2.43, at the clock root buffer (``clkbuf_0_clk``) by the south edge, 1.9 um from map bank 7,
       35.0 um from the nearest VDD bump
   * - VSS
     - 4.54 mV, 0.72%
     - 5.67 mV, 0.90%
     - 151.31, 2.16, at the same buffer, 29.9 um from the nearest VSS bump

On route-20 the block's share is therefore 0.90% per rail at 1.25 times the virus power, the worse of VDD and
VSS. The top may spend the rest of the 3%, that is 2.10%, on its own drop to the block's M9.

The power behind these drops counts the specified 1.5 mW per map bank and 3.0 mW per tail store, 24 mW in
all, in place of the figures in the macros' own views. Route-8 drew 33.4 mW at SS under the virus, 24.15 mW of
it in the macros.

Route-20 draws 35.80 mW at SS under the virus, 24.15 mW of it in the macros and 2.45 mW in the clock network.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - modes
   * - ``clk``
     - ``clk``
     - 1.176 ns (850 MHz)
     - ``func``, ``mbist``
   * - ``clk``
     - ``clk``
     - 10 ns (100 MHz scan shift)
     - ``shift``
   * - ``tck``
     - ``tck``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - all

- Uncertainty is 35 ps for setup and 8 ps for hold on both clocks. Cells and nets are derated by 5% early and
  late, and the two SRAMs by 10% since they have a typical view only. Setup is timed at SS (0.63 V, 100 C) and
  hold at SS and FF.
- ``clk`` and ``tck`` need no phase relation at the top. Inside the block they meet only at two-flop
  synchronizers, and each crossing wire is bounded to one ``clk`` period.
- Every output is driven from a register, and every input goes to a register first. The exception is the
  reset, whose assertion reaches ``left_tready`` and ``right_tready`` through a gate (section Resets below).
- Sign-off assumed a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every port. A weaker driver or a
  larger load at the top takes its time out of the budgets below.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - outside the block (max)
     - min
   * - stream inputs, ``out_tready``, ``exc_tready``, ``test_mode``, ``scan_en``, ``scan_in``
     - ``func``, ``mbist``
     - 530 ps input delay
     - 0
   * - ``left_tready``, ``right_tready``, ``out_*``, ``exc_*``, ``scan_out``
     - ``func``, ``mbist``
     - 590 ps output delay
     - 0
   * - every ``clk`` port
     - ``shift``
     - 4 ns, 40% of the period
     - 0
   * - ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - all
     - 8 ns, 40% of ``tck`` (``tdo`` changes on the falling edge)
     - 0
   * - ``rst_n``
     - all
     - asynchronous, no budget, bounded to one ``clk`` period inside the block
     - no hold check

The 530 and 590 ps budgets count from the block's mean clock arrival at its registers, not from the edge at
the ``clk`` pin. The mode constraints name a register clock pin near that mean as the reference of every
port delay. A top register that talks to the block must therefore see its clock edge about when the block's
registers do, so the top delivers ``clk`` to the block's pin earlier by the block's insertion delay (about
274 to 328 ps at SS on route-20, early to late, from the table below). The timing models time every port from
the edge at the ``clk`` pin with the block's tree inside their arcs, so a top that times with them needs no
correction by hand.

The block's insertion delay, from the ``clk`` pin with the assumed driver to the sinks, on route-20's
extracted layout (the project's skew check, early with the 0.95 derate and late with 1.05):

.. list-table::
   :header-rows: 1

   * - corner
     - register clock pins, early
     - late
     - middle half, early and late
     - SRAM clock pins, early and late
     - skew, early and late
   * - SS
     - 267.5 to 296.7 ps
     - 310.7 to 342.4 ps
     - 274.0 to 281.8, 319.6 to 328.4 ps
     - 265.7 to 274.8, 304.8 to 316.8 ps
     - 31.0, 37.6 ps
   * - FF
     - 158.4 to 181.6 ps
     - 182.8 to 209.0 ps
     - 166.4 to 170.4, 192.4 to 197.4 ps
     - 160.3 to 176.4, 183.7 to 199.3 ps
     - 23.2, 26.2 ps

The check counts 17,217 ``clk`` sinks, 12 of them SRAM clock pins, against the 80 ps skew limit. It does
not measure ``tck``. The clock-tree stage of route-20, before routing and with estimated wires, reported
``tck`` latencies of 101.4 to 125.8 ps at SS and 55.1 to 67.7 ps at FF, from the earliest early to the latest
late arrival, the falling-edge instruction and control registers included. The tree builder gave the 118
``tck`` sinks six leaf buffers, three to four levels deep.

Resets
------

The reset lengths and behaviour are those of the interface specification, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - assertion
     - release
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - asynchronous, both ``tready`` outputs low within 586 ps
     - through a two-flop synchronizer, first beat accepted in the third cycle after ``rst_n`` rises
   * - ``trst_n``
     - ``tck``
     - 1 ``tck`` cycle (20 ns)
     - asynchronous, low at power-up
     - ``tms`` must be high while ``trst_n`` rises

- ``rst_n`` clears every ``clk`` register and keeps the map and tail contents, unless a march was running.
  The host then sends its configuration packet again.
- ``trst_n`` alone resets the TAP and clears the BIST invoke, which aborts a march. The datapath is not reset.
- ``rst_n`` may be released at any time, since the synchronizer times its release. Its assertion has no
  input budget, and the block bounds its own part of that flight to one ``clk`` period.
- With ``test_mode`` high the synchronizer is bypassed and the internal reset follows ``rst_n`` directly, so
  ``rst_n`` is held high through scan shift and capture.

Scan
----

Every ``clk`` register except the two reset synchronizer flops is a scan flop, on 16 chains from ``scan_in[i]``
to ``scan_out[i]``. The ``tck`` registers of the TAP are not scanned and are tested through the TAP. The
floorplan check on route-20's placed layout counted 17,203 flops on chains, 1,063 to 1,076 a chain, against a
limit of 1,090. The chains are stitched by placement, so their order changes with each layout, and the final
netlist is the reference for pattern generation.

The ``SDFHx1`` scan flops have only an inverted output, so data inverts at every flop along a chain. The
polarity from ``scan_in`` to ``scan_out`` follows from the count of flops and inverters in each chain. The scan
check traced route-20's final netlist as follows:

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0 to 14
     - 1,076 each
     - not inverted
   * - 15
     - 1,063
     - inverted

To shift, hold ``test_mode`` and ``scan_en`` high and ``rst_n`` high, and clock ``clk`` at 100 MHz. ``scan_en``
also holds every clock gate open through its test enable. One load of 1,076 bits takes 10.76 us. For capture
``scan_en`` goes low with ``test_mode`` still high.

The project's scan check (``make scan-shift``) simulates the final netlist in four states from an unknown
start, with the kit's cell models and without timing. It holds ``test_mode`` and ``scan_en`` high, clocks
``clk`` at 10 ns and passes a marked pattern through all 16 chains at once. The script traces each chain in
the netlist, and a chain passes when the simulated delay and polarity equal the trace and the chain keeps
within the limit. Every scan flop must be on a chain. Sign-off does not run this check, and ``make signoff``
runs it ahead of the sign-off command.

On route-20 the scan check passed through all 16 chains (``SCAN SHIFT PASS: 16 chains``), and the four-state
reset check on the same netlist (``make reset-xcheck``) left no control output unknown after either reset
(``RESET XCHECK PASS``).

Memory BIST
-----------

The BIST is run through the TAP with the sequence in ``tests/cases/mbist_tap.seq``. The file is written by
``model/tap_sequence.py`` from the interface specification, section Test access port, and ``make mbist``
fails when the committed file differs from what the script writes. Each line is one ``tck`` cycle with four
bits: ``tms``, ``tdi``, the expected ``tdo`` and a mask. ``tms`` and ``tdi`` change after the falling edge of
``tck`` and are taken at the next rising edge, where ``tdo`` is compared when the mask is 1. The file holds 322
``tck`` cycles, 6.44 us at 50 MHz.

Before the sequence, ``rst_n`` is pulsed low for at least four ``clk`` cycles, ``test_mode`` and ``scan_en``
are low, and no join is open, since the march waits for an open join to close. ``trst_n`` may be pulsed too,
and the sequence opens with five cycles of ``tms`` high in any case. The wait for the march is sized for a
``clk`` of 680 MHz, and every capture reads the same word for any ``clk`` from 680 to 900 MHz.

.. list-table::
   :header-rows: 1

   * - step
     - what the sequence does
     - status expected (``tck`` cycle of the capture)
   * - 1
     - Test-Logic-Reset by five cycles of ``tms`` high
     -
   * - 2
     - ``MBIST_CTRL``, write ``4'b0001`` (invoke)
     -
   * - 3
     - ``MBIST_STATUS``, first capture
     - ``32'h00000002``, running (39)
   * - 4
     - wait, 192 ``tck`` cycles from the Update-DR of step 2 to the capture
     -
   * - 5
     - ``MBIST_STATUS``, capture at the end of the march
     - ``32'h00000004``, done without fail (216)
   * - 6
     - ``MBIST_CTRL``, write ``4'b0000`` (release the memories)
     -
   * - 7
     - ``MBIST_STATUS``, capture after the release
     - ``32'h00000000`` (285)

At 850 MHz the march reaches done 2,571 ``clk`` cycles (3.03 us) after the Update-DR. After the release every
map entry and tail prefix holds zeros, so the host loads the configuration again before the next join.

A failing memory shows in the capture of step 5. The status fields are given in full in the interface
specification, section Test access port:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 2
     - done
   * - 3
     - fail, sticky
   * - 16:5
     - fail map, one bit per memory (bit ``5+m`` for memory ``m``)
   * - 20:17
     - memory of the first failure: 0 to 7 map banks, 8 and 9 left tail stores, 10 and 11 right tail stores
   * - 28:21
     - address of that failure
   * - 31:29
     - march element of that failure, 0 to 5

For example, with bit 19 of address 181 of map bank 6 stuck at 0, the script gives ``32'h56AC080C`` at step 5:
done and fail, fail map bit 11, memory 6, address 181 and element 2, whose first read of ones fails.

``make mbist`` runs the sequence through a testbench into the RTL and into the final netlist, each once with
good memories and once with that stuck bit, whose sequence differs only in the expected status. A run passes
when every masked ``tdo`` bit matches, which covers the instruction register's capture value, the control
register and the three status words. The netlist runs are four-state simulations from an unknown start with
the kit's cell models and the project's SRAM models, at 1.176 ns for ``clk``, without timing. They show that
the final netlist, with its scan flops, clock gates and hold cells, runs the march and reports pass and fail
through the TAP. Timing of the march is left to sign-off's timing in the ``mbist`` mode, and the SRAMs are
behavioural models. Sign-off's own gate-level simulation also runs the testbench's BIST test on the final
netlist.

On route-20 both final-netlist runs passed: with good memories the sequence read done and pass, and with
map bank 6, address 181, bit 19 stuck at 0 it read status ``0x56AC080C`` (done, fail, memory 6, address 181,
element 2), as the sequence generated for that fault expects.

Hand-off views
--------------

``make views`` builds every view from route-20's final database, its extraction and its GDS, into
``build/views``, and then reads them back as a top would.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - view
     - file
     - what it rests on
   * - GDS
     - ``merge_join.gds``
     - The final layout's GDS, streamed from the routed DEF with the kit's cell layouts merged. The kit has LEF
       views only for the two SRAMs, so they are black boxes, empty cells of the macros' names placed as in the
       layout, which the top fills with the memories' layouts.
   * - netlist
     - ``merge_join.v``
     - The final database without tap, filler and decap cells. It holds the hold and ECO cells, the stitched
       chains and the 12 SRAM instances.
   * - abstract
     - ``merge_join.lef``
     - The final database. Outline 179.71 x 216.00 um, the signal pins of the table above, ``VDD`` and ``VSS``
       on M9, and obstructions on M1 to M8 and the implant layers over the whole block.
   * - timing models
     - ``merge_join_SS.lib``, ``merge_join_FF.lib``
     - The final database and its extraction, one corner per session, with the ``func`` constraints without
       their driving cell. The SRAMs are their typical view, derated by 10%, at both corners. Functional mode
       only, and no power. ``rst_n`` and ``trst_n`` carry no arcs, since their bounds are not clocked delays.
   * - parasitics
     - ``merge_join_SS.spef``, ``merge_join_FF.spef``
     - The one extraction of the final layout. The platform has a single set of extraction rules, so both
       files hold the same values.
   * - constraints
     - ``merge_join_func.sdc``, ``merge_join_shift.sdc``, ``merge_join_mbist.sdc``
     - Written by the timer from the final netlist and its extraction, so that each stands alone. No driving
       cell, 10 fF on every port, and port delays referenced to a register clock pin of the netlist near the
       mean arrival.

The read-back compares the ports of the netlist, the abstract, the GDS and both models, reads each mode's
constraints with the netlist, and holds the models' port timing to the block's own within 5 ps at each
corner. A top that times the ``shift`` or ``mbist`` mode through the block uses the netlist, the parasitics and
that mode's constraints, since the models cover the functional mode alone. The kit's SRAM views are typical
only, so the macro timing in every view, and the macro power behind the IR figures, are estimates.

On route-20 the views read-back passed: 30 ports (1,346 bits) agree in the netlist, the abstract, the GDS and both
models, the 1,348 pin shapes equal the GDS's, and in 96 comparisons the models' port timing is within 1.1 ps of the
block's own at SS and FF (margin 5 ps). The fast model gives ``out_tvalid`` 256.7 to 295.3 ps after the ``clk``
edge at the pin, and the slow model 451.3 to 538.8 ps. On copies of route-18's views the read-back failed with the
pin ``exc_tlast`` taken out of the abstract (the missing port), and with the slow model copied in as the fast one
(47 failures, among them ``out_tvalid`` at 569.2 to 667.2 ps against the block's 298.2 to 345.8 ps at FF).

What was not checked
--------------------

- LVS is what sign-off does for ASAP7, which has no sign-off decks. It holds each cell's layout to its
  library's and traces metal and vias to every pin, supplies included, for opens, shorts, ports and well taps.
  No device is extracted and nothing is compared at transistor level. The SRAMs are black boxes, traced to
  their pins alone.

- DRC runs the flow's KLayout deck on a sample of windows (80 of 396 in route-20's whole sign-off), and markers
  of rules that stock blocks also break are counted, not judged (70,015 in 17 rules on route-20, 69,705 in 16
  on route-19). ASAP7 has no antenna rules, so no antenna check applies.
- SRAM timing rests on typical-only views derated by 10% at SS and FF, so the macro paths and the hold at the
  SRAM inputs are estimates.
- Macro power is the specified 1.5 and 3.0 mW, not a figure of the macros. Power and IR are therefore
  estimates in their macro part.
- IR is static only, with ideal sources at the bump pads. There is no dynamic drop analysis and no package or
  bump resistance.
- No electromigration check was made. Sign-off does not judge current density.
- No crosstalk analysis was made, neither delay nor noise. Timing uses 5% derates on one extraction for both
  corners.
- Scan is checked by shift simulation alone. No patterns were generated, no fault coverage was measured, and
  no timing mode holds ``test_mode`` high with ``scan_en`` low, so capture is timed only as far as the
  functional mode covers it.
- The netlist simulations of scan and BIST run without timing. No simulation with back-annotated delays was
  made.
- The die of route-20 is 179.8 x 216.0 um (38,841 um2). It meets the specification's goal of 39,700 um2
  but misses sign-off's area-recovery goal of 38,500 um2, which stays listed as open in ``signoff/pending``.
- The 12-cycle pair latency is missed (interface specification, section Throughput and latency). Behind keys that
  wait for the right stream, a run of ``L`` left tuples and one right tuple whose first tuple is in lane ``j``
  leaves its first pair ``9 + floor((L + j) / 4)`` cycles after its slot, up to 15 cycles for a run of 24 (the
  latency run's probe joins). In joins that mix keys of several left and right tuples with left-only runs and long
  runs, the delay adds up from key to key: the latency run gives up to 22 cycles and a search of 96,000 such joins
  found one at 47 (``make latency-search``), a figure that has risen with every search so far. The longest exit
  over all legal joins is not known and no upper limit has been derived, so a host cannot yet be given a latency
  allowance that holds for every join, and must not rely on one. These stand open in ``signoff/pending``, with
  sign-off's mutant and coverage checks, which cannot run while the latency run fails.
- Nothing has been made in silicon.
