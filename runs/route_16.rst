Route-16: the sixth latency attempt to GDS
==========================================

Route-16 is built from the RTL of commit ab6ca36 (the sixth latency attempt, run record "Wide-key latency
attempts") with the floorplan fix of commit 5486fd0, and was signed off whole from a clean clone of commit
fdea3bf with ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"``, resumed after commit 3fee25c changed the
engine of one mutant proof (its first run stopped on a 20-minute time-out of the lane-0 induction proof).

Synthesis gives 60,475 cells against route-15's 58,428. At 53% the die is 180.4 x 216.0 um (38,969 um2) against
the goal of 38,300 um2, which stays listed in ``signoff/pending``. The first build stopped in detailed
placement on 468 end taps under a channel blockage (DPL-0033), which now covers whole rows only.

Whole sign-off::

    PASS  slack        63 of 63 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  goals        2 of 3 items passed
    figures: synth_cells=60463 die_area_um2=38969 power_mw=35.789 period_ns=1.176 setup_slack_ns=0.046686
      hold_slack_ns=0.005991
    SIGNOFF OPEN merge_join (not signed off): 26 passed; open: goals

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup at SS
     - worst hold at FF
   * - func
     - +46.7 ps, ``u_right_window.view_valid[3]`` to the enable of ``u_left_window.g_slot[1].u_gate``
     - +6.0 ps, ``left_tdata[180]`` to ``u_left_input.skid_data_q[180]``
   * - shift
     - +1,792 ps, ``u_tap_controller.tdo`` to ``tdo``
     - +6.0 ps, the same path
   * - mbist
     - +46.7 ps, the same path as func
     - +6.0 ps, the same path

Clock skew is 41.4 ps at SS and 24.5 ps at FF. The final netlist has 73,400 standard cells, 2.0% of them SLVT
(3.4% after synthesis). The whole sweep (``make sweep``) passed with no late join of 69,255, longest 12 cycles.
Static IR drop at the virus's power, from the IR report that ``make signoff`` prints after the run::

    power 35.79 mW: macros 24.15, clock 2.60, logic 9.04
    rail   drop mV      %  x1.25 mV  x1.25 %     x um     y um  place
    VDD       3.96   0.63      4.96     0.79    87.75   115.83  die centre
    VSS       3.94   0.63      4.92     0.78   173.64   151.20  north east

The flow's own final report gives setup +35.6 ps at SS and hold +9.9 ps at FF, with 73,400 cells and 6,785
taps at 56.9%, no router violation, and global-route overflow of one track on one gcell edge before detailed
routing. The routed die (``runs/layout.png``, made by ``make run-picture`` from the final database):

.. image:: layout.png
   :width: 300
   :alt: route-16, routed

A CI dry run of commit 3fee25c from a clean clone with an empty home folder passed (6 passed, 0 failed, 1,393 s,
beside the sign-off). The release run was not made, because the sign-off is open on the die-area goal.
