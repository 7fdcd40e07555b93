# SLEW, CAPACITANCE AND FANOUT
# With the ports that case analysis holds released, as the round's check judges them
set held [release_held_ports]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
hold_ports $held

# SETUP
repair_timing -setup -setup_margin $eco_setup_margin
restore_port_buffers $port_buffer_cell

# HOLD
# Every end that misses the margin at a corner gets a hold cell of its own in front of its pin, for up to three
# rounds. repair_timing pads the ends that meet the margin narrowly too: on route-9 it added 1,781 cells where
# 26 ends missed 6 ps, all of them scan hops from one flop's QN straight to the next flop's SI. An end without
# room for the cell's delay in its setup slack at SS is left as it is, and named in the log.
unset_dont_use $hold_cells
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  set left {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $eco_hold_margin] {
      set pin [get_property $path endpoint]
      set setup [find_timing_paths -path_delay max -scenes SS -to $pin]
      if {[llength $setup] && [get_property [lindex $setup 0] slack] < $eco_hold_setup_room} {
        lappend left [get_full_name $pin]
      } else {
        lappend pins [get_full_name $pin]
      }
    }
  }
  set pins [lsort -unique $pins]
  foreach pin [lsort -unique $left] { puts "eco: $pin misses the hold margin but has no setup slack to spare" }
  if {![llength $pins]} break
  foreach pin $pins {
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
  }
  puts "eco: hold round $round, [llength $pins] ends padded"
}
set_dont_use $hold_cells
