source $::env(BLOCK_DIR)/setup.tcl

# The router's own forms of hold repair, detailed routing and the route check
if {![info exists ::env(PNR_HOOKS)]} { error "PNR_HOOKS is not set: the make include of the tools names it" }
source $::env(PNR_HOOKS)
file mkdir $layout_dir/reports

# With no corners the slow libraries alone are read; with corners, each corner's own set.
proc read_libraries {{corners {}}} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
  if {![llength $corners]} {
    foreach lib $::liberty_files { read_liberty $lib }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::corner_liberty_files $corner] { read_liberty -corner $corner $lib }
  }
}

# A constraint that matches nothing only warns in the timer, so the stage stops on it here.
proc read_constraints {} {
  set text [with_output_to_variable messages { read_sdc $::sdc_file }]
  puts -nonewline $messages
  set misses [regexp -all -inline -line {^.*(?:not found|no clock|matches nothing).*$} $messages]
  if {[llength $misses]} {
    error "constraints name objects that do not exist:\n[join $misses \n]"
  }
  set_dont_use $::dont_use_cells
}

# The platform's wire values, and resistances for M8 and M9, which it leaves out and the drop analysis needs
proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance $::m8_resistance -capacitance 1e-10
  set_layer_rc -layer M9 -resistance $::m9_resistance -capacitance 1e-10
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc open_stage {name {corners {}}} {
  read_libraries $corners
  read_db $::layout_dir/$name.odb
  read_constraints
  set_wire_values
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
}

# PARASITICS
# One SPEF file for each corner. A file of another layout names nets and pins that this one lacks, which the
# timer only warns of, so the stage stops on it here.
proc read_corner_parasitics {files} {
  foreach corner $::corners file $files {
    with_output_to_variable messages { read_spef -corner $corner $file }
    puts -nonewline $messages
    set misses [regexp -all -inline -line {^.*WARNING.*$} $messages]
    if {[llength $misses]} {
      error "$file does not fit the layout:\n[join [lrange $misses 0 9] \n]"
    }
  }
}

# The routed layout's own extraction, written to FILE. The platform has one set of extraction rules, so the same
# file is read for each corner.
proc extract_corner_parasitics {file} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $file
  read_corner_parasitics [lrepeat [llength $::corners] $file]
}

# Every endpoint must be timed, and every clock pin clocked.
proc check_constraints {} {
  set report $::layout_dir/reports/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set fp [open $report]
  set text [string trim [read $fp]]
  close $fp
  if {$text ne ""} {
    puts $text
    error "constraint check found gaps, see $report"
  }
}

proc block {} { return [ord::get_db_block] }
proc um {dbu} { return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }

# Instances of a master, in the dictionary order of their names
proc instances_of {master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# Scan twin of a plain flop master, or "" for a cell that has none.
# DFFHQx4 and DFFLQx4 drive Q where the twin drives QN, so their swap adds an inverter.
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QN?x(\d)(_ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
    return SDF${edge}x${drive}${suffix}
  }
  return ""
}

# Origin and step of a layer's tracks in database units; axis x for vertical tracks, y for horizontal ones
proc track_pattern {layer axis} {
  set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

proc nearest_track {layer axis coord} {
  lassign [track_pattern $layer $axis] origin step
  return [expr {$origin + $step * round(double($coord - $origin) / $step)}]
}

proc on_track {layer axis coord} {
  return [expr {[nearest_track $layer $axis $coord] == $coord}]
}

# PORT BUFFERS
# Timing repair after placement may take an input port's buffer away and hang a register on the port itself
# (route-18's first tree stage did that with the reset pin of the TAP's tdo register on trst_n). Each input
# port whose net reaches a cell other than a buffer gets a buffer again in front of those pins.
proc restore_port_buffers {cell} {
  set restored {}
  foreach port [all_inputs] {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
      if {[get_property $pin direction] ne "input"} continue
      if {![regexp {^(BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} { lappend loads $pin }
    }
    if {![llength $loads]} continue
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name port_buffer -net_name port_buffer
    lappend restored [get_full_name $port]
  }
  puts "port buffers restored: [llength $restored] [join $restored { }]"
  return [llength $restored]
}

# STAGE FIGURES
# One line a figure in reports/STAGE.rpt and the log: setup at SS, hold at FF, cells, utilization. Taps and
# end caps are counted apart from the cells; utilization counts them with the cells and macros, not fill.
proc corner_slack {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc corner_total {corner side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

# Worst setup slack of one path group
proc group_slack {corner group} {
  sta::with_output_to_variable report {
    report_checks -path_delay max -scenes $corner -path_group $group -group_path_count 1 -format end
  }
  if {![regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $report -> slack]} { error "no slack of group $group at $corner" }
  return $slack
}

# Worst hold slack at the SRAM inputs, whose own hold time is 50 ps
proc sram_hold_slack {corner} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_name $pin] ne "clk"} { lappend pins $pin }
    }
  }
  sta::with_output_to_variable report {
    report_checks -path_delay min -scenes $corner -to $pins -group_path_count 1 -format end
  }
  if {![regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $report -> slack]} { error "no hold slack at the SRAM inputs at $corner" }
  return $slack
}

proc stage_figures {stage {more {}}} {
  set fp [open $::layout_dir/reports/$stage.rpt w]
  set core [[block] getCoreArea]
  set area 0.0
  set cells 0
  set taps 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $::filler_cells [$master getName]] >= 0} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $::tap_cell} {
      incr taps
    } elseif {![$master isBlock]} {
      incr cells
    }
  }
  set lines [list \
    [format "setup SS worst %.1f ps, total %.1f ps, worst of group clk %.1f ps" [corner_slack SS max] \
      [corner_total SS max] [group_slack SS clk]] \
    [format "hold FF worst %.1f ps, total %.1f ps, hold SS worst %.1f ps" [corner_slack FF min] [corner_total FF min] \
      [corner_slack SS min]] \
    [format "hold at SRAM inputs: FF worst %.1f ps, SS worst %.1f ps" [sram_hold_slack FF] [sram_hold_slack SS]] \
    [format "cells %d and %d taps, utilization %.1f%%" $cells $taps \
      [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]]]
  lappend lines {*}$more
  foreach line $lines {
    puts "$stage: $line"
    puts $fp $line
  }
  close $fp
}

# Global route with its congestion report; returns the overflow in tracks summed over the congested gcell
# edges, and the number of such edges. A route with no congested edge writes no report.
proc route_globally {report args} {
  file delete $report
  global_route -allow_congestion -congestion_report_file $report {*}$args
  set edges 0
  set overflow 0
  if {![file exists $report]} { return [list 0 0] }
  set fp [open $report]
  foreach line [split [read $fp] \n] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr edges
      incr overflow [expr {max(0, $usage - $capacity)}]
    } elseif {[string match "*capacity*" $line]} {
      error "unread line in $report: $line"
    }
  }
  close $fp
  return [list $overflow $edges]
}
