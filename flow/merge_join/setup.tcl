# DESIGN
set design merge_join
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/merge_join.v"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]

# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs [lmap vt $vt_tags { string cat $platform/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef }]
set map_master fakeram7_256x34
set tail_master fakeram_256x128
set macro_lefs [list $platform/lef/$map_master.lef $platform/lef/$tail_master.lef]

# Slow corner only: SS, 0.63 V, 100 C. Macros come last, so the cells set the units.
set corner SS
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  lappend liberty_files \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend liberty_files $platform/lib/NLDM/$map_master.lib $platform/lib/NLDM/$tail_master.lib

# From the clock tree on, setup is repaired at SS and hold at FF in one session. The macros have a typical view
# only, which both corners read.
set corners {SS FF}
foreach name $corners {
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${name}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${name}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${name}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${name}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
  }
  lappend files $platform/lib/NLDM/$map_master.lib $platform/lib/NLDM/$tail_master.lib
  dict set corner_liberty_files $name $files
}

# DFFHQx4 and DFFLQx4 have no scan twin, so repair must never pick them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# FLOORPLAN
set utilization 0.53
set aspect_ratio 1.2
# Core margin of 8 rows: 2.16 um is a whole number of rows (0.27) and of M4 tracks (0.048), so macros flush
# with the core edge land on both grids.
set core_margin 2.16
set grid_step 2.16
# Facing pin edges of a macro pair are 8 um apart, room for the hold buffers of the inputs on both sides.
set pin_channel 8.0
# Back-to-back pairs stand apart by more than the M4 spacing, since the macros' M4 obstructions reach their
# edges; abutted within a track they broke the spacing rule.
set pair_gap 0.5
# Share of a channel's rows that placement may fill: the hold buffers at the SRAM inputs (about five a pin)
# take 13% of a map channel and 20% of a tail channel.
set channel_density 70
set macro_halo_x 1.0
set macro_halo_y 1.08
# The south edge east of the map row, a sixth of the die width, carries the clock, reset, TAP and scan pins.
set south_pin_share 0.17
# Strip east of the tail stores for the exception channel's output registers.
set exception_strip 6.0
# Taps every 25 um keep every cell within the kit's 30 um of one.
set tap_distance 25

# PINS
# Buffer put back in front of an input port's pins where repair left the port bare
set port_buffer_cell BUFx2_ASAP7_75t_R
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set pin_corner_keepout 4.0
set signal_layers M2-M7
set clock_layers M4-M7
# Share of each layer's capacity held back in the congestion estimate, as the platform's own route does
set routing_adjustment 0.25

# POWER GRID
# M5 and M6 keep the stock 5.4 um pitch: in the placed design's drop estimate, straps at 10.8 um doubled the drop
# (3.4% against 1.6%), most of it along the M5 and M6 straps. M7 is sparse, and M8 and M9 are wide and dense
# because they carry the drop from the bumps to the whole block.
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.0}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 2.0}
set strap_m7 {width 0.544 spacing 0.544 pitch 21.6 offset 4.0}
set strap_m8 {width 1.6 spacing 1.0 pitch 5.4 offset 1.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 5.4 offset 1.0}
# Over the macros the M5 straps are denser, since each one lands on every M4 supply pin it crosses.
set strap_macro_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.6}
# Over each map bank, two M7 straps of each net. On route-10 the VSS peak (1.02%) sat at map bank 7, whose
# current reached M8 only through the core's M7 straps, up to 10.8 um away along thin M6; with these straps
# the peak fell to 0.90% (trial layout of the grid alone).
set strap_map_m7 {width 0.544 spacing 0.544 pitch 4.32 offset 0.8}
# M8 and M9 lack resistance in the platform; these are the extraction rules' values.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
# Bumps on a 50 um grid over the block, VDD and VSS alternating, each a 20 um pad
set supply_voltage 0.63
set bump_pitch 50.0
set bump_size 20.0

# PLACEMENT
set place_density 0.60

# SCAN
set scan_chains 16
# 17,203 scan flops of route-18's netlist need up to 1,076 a chain.
set scan_chain_limit 1090
set scan_clock clk
# First stage of the clk-side synchronizers; a chain must never end on one.
set sync_first_stage_pattern {*stage_first*}
set scan_enable_fanout 32
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_output_inverter INVx2_ASAP7_75t_R

# CLOCK TREE AND TIMING REPAIR
# Clock wires are estimated as M5, where the tree is routed, not at the platform's average of all layers.
set clock_wire_layer M5
# Hold is repaired to 8 ps past the constraints' own 8 ps uncertainty, for the change from estimated to
# extracted wires: at 5 ps the routed block kept 2.5 ps and sign-off read 1.75. Only ends that miss that margin
# are padded, and those by as much again: padding every end that meets it narrowly took 1,900 buffers at
# global route for a gain of 2 ps. Ends that still keep little after routing are padded in the ECO round.
set hold_margin 8
set setup_margin 0
# The platform bars every fractional-drive cell, the hold buffers among them. They are freed for hold repair
# alone, where each one does the work of several plain buffers.
set hold_cells {}
foreach vt $vt_tags {
  foreach cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} { lappend hold_cells ${cell}_ASAP7_75t_$vt }
}

# ROUTING
# M5 to M7 carry no cell pins, and over the macros M6 is the only horizontal signal layer, so they keep back 10%
# of their tracks for the detailed router where M2 to M4 keep the platform's 25%. With 25% on every layer the
# global route read 60 to 100 tracks over, nearly all at the mouth of the first tail channel and across the
# first tail store, on nets that the detailed router then cleared.
set upper_layers M5-M7
set upper_layer_adjustment 0.10
# A detailed route that has not closed after this many seconds is stopped with its violations.
set detail_route_time_limit 3600
# Gaps are filled with decaps where they fit and plain fillers elsewhere, as in the platform's own flow. Each
# threshold has its own, since a gap takes the implant of its neighbours.
set filler_cells {}
foreach vt $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
set extraction_rules $platform/rcx_patterns.rules

# ECO
# On extracted wires the ECO round pads every end that keeps under 10 ps of hold past the uncertainty. Sign-off
# reads hold about 3 ps below the flow's extraction (route-10: 6.4 ps in the flow, 3.6 ps at sign-off, at input
# ports into the skid registers and at map-bank address pins), so 10 ps here leaves about 7 ps there. On
# route-11 that took 540 hold cells, cost no setup and left 8.6 ps at sign-off. Raising hold_margin from 8 to
# 12 ps would instead have padded the ends between 8 and 12 ps before routing, about 1,600 at global route and
# 2,300 at the clock tree.
set eco_setup_margin 0
set eco_hold_margin 10
# Slew and capacitance are repaired to 10% inside their limits, since sign-off's own extraction read the worst
# slews up to 3% above the flow's, and the round's hold cells and rerouted nets come after its repair.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_hold_cell HB1xp67_ASAP7_75t_R
# The hold cell adds about 40 ps at SS and 16 ps at FF.
set eco_hold_setup_room 50

# GDS
set layer_map $platform/KLayout/asap7.lyt
set cell_gds [lmap vt $vt_tags { string cat $platform/gds/asap7sc7p5t_28_ $vt _220121a.gds }]
