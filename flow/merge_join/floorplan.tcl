set core [[block] getCoreArea]
set die [[block] getDieArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Moves a macro by less than a track so that its clock pin, and with it every signal pin, lies on an M5 track
# in x and an M4 track in y. With floor set, the move in x goes west only.
proc snap_pins_to_tracks {inst floor} {
  set pin [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set track_x [nearest_track M5 x $pin_x]
  if {$floor && $track_x > $pin_x} { set track_x [expr {$track_x - [lindex [track_pattern M5 x] 1]}] }
  set dy [expr {[nearest_track M4 y $pin_y] - $pin_y}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $track_x - $pin_x}] [expr {$y + $dy}]
  $inst setPlacementStatus LOCKED
}

# Places a row of facing pairs from x0 at y. The left macro of each pair is mirrored (MY), so that both pin
# edges face the channel between them, and pairs stand back to back at a pitch of whole M5 tracks, a gap of
# pair_gap apart. The right macro snaps west, so it never runs into the next pair.
proc place_facing_pairs {insts x0 y} {
  set width [um [[[lindex $insts 0] getMaster] getWidth]]
  set step [um [lindex [track_pattern M5 x] 1]]
  set pair_pitch [expr {$step * ceil((2 * $width + $::pin_channel + $::pair_gap) / $step)}]
  for {set index 0} {$index < [llength $insts]} {incr index} {
    set inst [lindex $insts $index]
    if {$index % 2 == 0} {
      set x [expr {$x0 + ($index / 2) * $pair_pitch}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact -allow_overlap
      snap_pins_to_tracks $inst 0
      set mirrored_x [um [lindex [$inst getLocation] 0]]
    } else {
      set x [expr {$mirrored_x + $width + $::pin_channel}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact -allow_overlap
      snap_pins_to_tracks $inst 1
    }
  }
}

# MAP BANKS
# One row along the south edge, ending where the south pins begin.
set maps [instances_of $map_master]
if {[llength $maps] != 8} { error "expected 8 map banks of $map_master, found [llength $maps]" }
set map_width [um [[[lindex $maps 0] getMaster] getWidth]]
set map_row_length [expr {4 * (2 * $map_width + $pin_channel) + 3 * $pair_gap}]
set map_row_end [expr {$die_width * (1 - $south_pin_share)}]
place_facing_pairs $maps [expr {$map_row_end - $map_row_length}] $core_bottom

# TAIL STORES
# One row along the north edge, ending at the exception strip.
set tails [instances_of $tail_master]
if {[llength $tails] != 4} { error "expected 4 tail stores of $tail_master, found [llength $tails]" }
set tail_width [um [[[lindex $tails 0] getMaster] getWidth]]
set tail_height [um [[[lindex $tails 0] getMaster] getHeight]]
set tail_row_length [expr {2 * (2 * $tail_width + $pin_channel) + $pair_gap}]
set tail_row_end [expr {$core_right - $exception_strip}]
place_facing_pairs $tails [expr {$tail_row_end - $tail_row_length}] [expr {$core_top - $tail_height}]

# TAPS
# Rows are cut at the halo around each macro, and every row piece, the channels' too, gets taps.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# CHANNELS
# Placement may fill only part of each channel between facing pin edges, to keep room for the hold buffers
# that the macro inputs get with the clock tree. The blockage covers the channel's rows between their end taps,
# which must stay outside it.
# The macros' edges need not lie on row boundaries, so the blockage takes whole rows only: a row that it
# overlapped by a few nanometres would have its end taps under it.
proc channel_blockage {west east} {
  set low [[$west getBBox] xMax]
  set high [[$east getBBox] xMin]
  set bottom [[$west getBBox] yMax]
  set top [[$west getBBox] yMin]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [[$west getBBox] yMin] && [$box yMax] <= [[$west getBBox] yMax]} {
      set bottom [expr {min($bottom, [$box yMin])}]
      set top [expr {max($top, [$box yMax])}]
    }
  }
  set tap_width [[[ord::get_db] findMaster $::tap_cell] getWidth]
  set left $high
  set right $low
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $low && [$box xMax] <= $high && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      set left [expr {min($left, [$box xMin] + $tap_width)}]
      set right [expr {max($right, [$box xMax] - $tap_width)}]
    }
  }
  if {$left >= $right} { error "no rows in the channel between [$west getName] and [$east getName]" }
  create_blockage -max_density $::channel_density -region [list [um $left] [um $bottom] [um $right] [um $top]]

  # A row piece at the channel's mouth that reaches into the macros' halo has rails fed by the channel's one
  # strap of each net alone, since the core straps stop at the halo. On route-13 repair buffers packed into
  # the one below tail store 0 gave the block's worst drop on both rails (7.9 and 7.6 mV), so it stays empty.
  set band_low [expr {[[$west getBBox] yMin] - round($::macro_halo_y * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set band_high [expr {[[$west getBBox] yMax] + round($::macro_halo_y * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $low || [$box xMax] > $high} continue
    set in_low [expr {[$box yMax] > $band_low && [$box yMin] < [[$west getBBox] yMin]}]
    set in_high [expr {[$box yMin] < $band_high && [$box yMax] > [[$west getBBox] yMax]}]
    if {!$in_low && !$in_high} continue
    create_blockage -region [list [um [expr {[$box xMin] + $tap_width}]] [um [$box yMin]] \
      [um [expr {[$box xMax] - $tap_width}]] [um [$box yMax]]]
  }
}

foreach row [list $maps $tails] {
  for {set index 0} {$index < [llength $row]} {incr index 2} {
    channel_blockage [lindex $row $index] [lindex $row [expr {$index + 1}]]
  }
}

# PINS
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_full_name $port }]
}
set keepout $pin_corner_keepout
set map_east [tcl::mathfunc::max {*}[lmap inst $maps { um [[$inst getBBox] xMax] }]]
set_io_pin_constraint -region left:[expr {$die_height / 2}]-[expr {$die_height - $keepout}] \
  -pin_names [port_names {left_*}]
set_io_pin_constraint -region left:$keepout-[expr {$die_height / 2}] \
  -pin_names [port_names {right_*}]
set_io_pin_constraint -region right:[expr {0.25 * $die_height}]-[expr {0.6 * $die_height}] \
  -pin_names [port_names {out_*}]
set_io_pin_constraint -region right:[expr {0.65 * $die_height}]-[expr {$die_height - $keepout}] \
  -pin_names [port_names {exc_*}]
set_io_pin_constraint -region bottom:[expr {$map_east + $macro_halo_x}]-[expr {$die_width - $keepout}] \
  -pin_names [port_names {clk rst_n tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $keepout
