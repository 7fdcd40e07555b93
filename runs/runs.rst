Runs
====

Each row is one run of the flow on the full unit. Times are SS for setup and FF for hold, in ps, with the
project's constraints (35 ps setup and 8 ps hold uncertainty, 5% derates). Placed rows use ideal clocks and
placement parasitics; routed rows use extracted parasitics. Overflow is global-route overflow in gcell edges.
Cells count every instance but the macros and fill, taps and port buffers included.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - utilization
     - cells
     - record
   * - trial-a
     - 22-Dec 22:59, 24 entries
     - placement
     - -39.6
     - -57.8
     - +27.8 (ideal)
     - 44
     - -
     - 55.0%
     - 54,309
     - ``trial_netlist.rst``
   * - trial-b
     - 22-Dec 23:17, 24 entries
     - placement
     - -49.6
     - -606
     - +27.3 (ideal)
     - 94
     - -
     - 54.6%
     - 55,733
     - ``trial_netlist.rst``
   * - route-1
     - 22-Dec 23:17, 24 entries
     - GDS
     - -436.9
     - -867
     - +4.7
     - 103
     - 0
     - 57.1%
     - 60,670
     - ``first_route.rst``
   * - route-6
     - 23-Dec 00:05, 24 entries
     - GDS, slack and electrical signed
     - +38.8
     - 0
     - +5.3
     - 1
     - 0
     - 56.5%
     - 58,251
     - ``first_route.rst``
   * - trial-c
     - 23-Dec 00:50, 16 entries
     - placement
     - -3.3
     - -3.3
     - +26.2 (ideal)
     - 54
     - -
     - 55.2%
     - 53,240
     - ``trial_netlist.rst``
   * - route-8
     - 23-Dec 00:50, 16 entries
     - GDS
     - +19.2
     - 0
     - +5.6
     - 2
     - 0
     - 56.4%
     - 55,608
     - ``first_route.rst``
   * - route-9
     - 23-Dec 01:50, 16 entries
     - GDS, whole sign-off
     - +20.2
     - 0
     - +2.9
     - 2
     - 0
     - 56.7%
     - 57,156
     - ``first_signoff.rst``
   * - route-10
     - 23-Dec 05:40, 28 entries, packing
     - GDS, whole sign-off
     - +41.6 (sign-off), +28.1 (flow)
     - 0
     - +3.6 (sign-off), +6.4 (flow)
     - 1
     - 0
     - 56.4%
     - 67,135
     - ``route_packing.rst``
   * - route-11
     - 23-Dec 05:40, 28 entries, packing
     - GDS, whole sign-off (failed on slew; changes taken back)
     - +46.2 (sign-off), +31.6 (flow)
     - 0
     - +8.6 (sign-off), +9.8 (flow)
     - 2
     - 0
     - 56.4%
     - 67,671
     - ``route_11.rst``
   * - trial-d
     - 23-Dec 05:40, 28 entries, packing
     - GDS, sign-off of timing, electrical, power, IR and routing
     - +40.3 (sign-off), +26.7 (flow)
     - 0
     - +8.2 (sign-off), +9.9 (flow)
     - 1
     - 0
     - 56.5%
     - 67,898
     - ``route_13.rst``
   * - route-12
     - commit e68446c, split right tuple
     - GDS, flow reports only
     - +39.6 (flow)
     - 0
     - +6.0 (flow)
     - 1
     - 0
     - 56.4%
     - 66,278
     - ``route_13.rst``
   * - route-13
     - commit e68446c, split right tuple
     - GDS, sign-off of timing, electrical, power, IR and routing
     - +35.0 (sign-off), +22.9 (flow)
     - 0
     - +8.3 (sign-off), +9.9 (flow)
     - 2
     - 0
     - 56.3%
     - 66,748
     - ``route_13.rst``
   * - route-14
     - commit e68446c, split right tuple
     - GDS, whole sign-off
     - +76.9 (sign-off), +56.3 (flow)
     - 0
     - +6.6 (sign-off), +9.8 (flow)
     - 2
     - 0
     - 56.5%
     - 67,653
     - ``route_13.rst``
   * - route-15a
     - commit ba87ca2, fourth latency attempt
     - GDS, sign-off of timing, electrical, power, IR and routing
     - +32.7 (sign-off), +25.9 (flow)
     - 0
     - +7.3 (sign-off), +9.8 (flow)
     - 1
     - 0
     - 56.5%
     - 78,627
     - ``route_15.rst``
   * - route-15b
     - ba87ca2 with the carry's block rule
     - GDS, sign-off of timing, electrical, power, IR and routing
     - +49.0 (sign-off), +33.2 (flow)
     - 0
     - +7.8 (sign-off), +9.9 (flow)
     - not kept
     - 0
     - 57.0%
     - 77,047
     - ``route_15.rst``
   * - route-15
     - commit 11aec52, fourth latency attempt
     - GDS, whole sign-off
     - +35.3 (sign-off), +25.1 (flow)
     - 0
     - +7.7 (sign-off), +10.0 (flow)
     - 2
     - 0
     - 56.9%
     - 77,491
     - ``route_15.rst``
   * - route-16
     - commit ab6ca36, sixth latency attempt
     - GDS, whole sign-off
     - +46.7 (sign-off), +35.6 (flow)
     - 0
     - +6.0 (sign-off), +9.9 (flow)
     - 1
     - 0
     - 56.9%
     - 80,185
     - ``route_16.rst``
   * - route-17
     - commit 856bfd7, seventh latency attempt (commit 0551693 in the whole sign-off)
     - GDS, whole sign-off and release run
     - +38.5 (sign-off), +21.8 (flow)
     - 0
     - +7.2 (sign-off), +9.6 (flow)
     - 5
     - 0
     - 56.8%
     - 84,178
     - ``route_17.rst``
   * - route-18
     - commit 32a003b, queue entries without derived fields (commit 5b0cd64 in the whole sign-off)
     - GDS, whole sign-off
     - +48.7 (sign-off), +32.3 (flow)
     - 0
     - +7.9 (sign-off), +9.9 (flow)
     - 3
     - 0
     - 56.9%
     - 83,629
     - ``route_18.rst``
   * - route-19
     - commit 6d57ee8, exception queue room and TAP falling-edge registers (commit 60e838e in the whole sign-off)
     - GDS, whole sign-off and release run
     - +39.7 (sign-off), +25.1 (flow)
     - 0
     - +7.8 (sign-off), +9.8 (flow)
     - 2
     - 0
     - 56.6%
     - 78,877
     - ``route_19.rst``
   * - route-20
     - commit f77f543, exception queue configuration path and runs without pairs (same commit in the whole
       sign-off)
     - GDS, whole sign-off and release run
     - +59.3 (sign-off), +41.7 (flow)
     - 0
     - +5.8 (sign-off), +9.9 (flow)
     - 0
     - 0
     - 56.8%
     - 81,185
     - ``route_20.rst``
