# Macro placement and keep-outs

set halo $::env(MACRO_HALO)
set pin_channel $::env(MACRO_PIN_CHANNEL)
set tx_column_width 5.0

proc macros_of { master_name } {
  set found {}
  foreach inst [[block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_names $found]
}

proc compare_names { a b } {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc macro_size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Snap x to the placement site and y to the M4 track pitch that the macro pins sit on
proc put_macro { inst x y orientation } {
  set x [expr { round($x / 0.054) * 0.054 }]
  set y [expr { round($y / 0.048) * 0.048 }]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orientation
}

set core [[block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set ref_buffers [macros_of fakeregfile_128x64]
set capture_buffers [macros_of fakeram_256x64]
set coefficient_store [macros_of fakeram_32x46]
if { [llength $ref_buffers] != 8 || [llength $capture_buffers] != 8 || [llength $coefficient_store] != 1 } {
  error "expected 8 fakeregfile_128x64, 8 fakeram_256x64 and 1 fakeram_32x46"
}

# Capture band
lassign [macro_size [lindex $capture_buffers 0]] capture_width capture_height
set pair_width [expr { 2 * $capture_width + $pin_channel }]
set band_x0 [expr { $core_x0 + $tx_column_width }]
set band_x1 [expr { $core_x1 - $tx_column_width }]
set pair_gap [expr { ($band_x1 - $band_x0 - 4 * $pair_width) / 5.0 }]
if { $pair_gap < 2 * $halo } {
  error "capture band does not fit: $pair_gap um between pairs"
}
set band_y [expr { $core_y1 - $halo - $capture_height }]
for { set pair 0 } { $pair < 4 } { incr pair } {
  set x [expr { $band_x0 + $pair_gap + $pair * ($pair_width + $pair_gap) }]
  put_macro [lindex $capture_buffers [expr { 2 * $pair }]] $x $band_y MY
  put_macro [lindex $capture_buffers [expr { 2 * $pair + 1 }]] \
    [expr { $x + $capture_width + $pin_channel }] $band_y R0
}

# Reference groups, centred in the height left under the band
lassign [macro_size [lindex $ref_buffers 0]] ref_width ref_height
set group_height [expr { 2 * $ref_height + 2 * $halo }]
set below_band [expr { $band_y - $halo - $core_y0 }]
if { $below_band < $group_height + 2 * $halo } {
  error "reference groups do not fit under the capture band"
}
set group_y [expr { $core_y0 + ($below_band - $group_height) / 2.0 }]
set west_x [expr { $core_x0 + $tx_column_width + $pin_channel }]
set east_x [expr { $core_x1 - $tx_column_width - $pin_channel - $ref_width }]
set column_step [expr { $ref_width + $pin_channel }]
set row_step [expr { $ref_height + 2 * $halo }]
for { set channel 0 } { $channel < 4 } { incr channel } {
  set column [expr { $channel % 2 }]
  set row [expr { $channel / 2 }]
  set y [expr { $group_y + $row * $row_step }]
  put_macro [lindex $ref_buffers $channel] \
    [expr { $west_x + $column * $column_step }] $y R0
  put_macro [lindex $ref_buffers [expr { $channel + 4 }]] \
    [expr { $east_x - $column * $column_step }] $y MY
}

# Coefficient store between the FIR phases
lassign [macro_size $coefficient_store] store_width store_height
put_macro $coefficient_store \
  [expr { ($core_x0 + $core_x1 - $store_width) / 2.0 }] \
  [expr { $core_y0 + ($below_band - $store_height) / 2.0 }] R0

# Keep-outs: cut the rows around each macro, wider on its pin side
set keepouts {}
foreach inst [concat $ref_buffers $capture_buffers $coefficient_store] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x0 [expr { [ord::dbu_to_microns [$box xMin]] - $halo }]
  set y0 [expr { [ord::dbu_to_microns [$box yMin]] - $halo }]
  set x1 [expr { [ord::dbu_to_microns [$box xMax]] + $halo }]
  set y1 [expr { [ord::dbu_to_microns [$box yMax]] + $halo }]
  if { [$inst getOrient] eq "MY" } {
    set x1 [expr { $x1 - $halo + $pin_channel }]
  } else {
    set x0 [expr { $x0 + $halo - $pin_channel }]
  }
  lappend keepouts [list $x0 $y0 $x1 $y1]
}

set site_width 0.054
foreach row [[block] getRows] {
  set row_box [$row getBBox]
  set row_y0 [ord::dbu_to_microns [$row_box yMin]]
  set row_y1 [ord::dbu_to_microns [$row_box yMax]]
  set cuts {}
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if { $y0 < $row_y1 && $y1 > $row_y0 } {
      lappend cuts [list $x0 $x1]
    }
  }
  if { $cuts eq {} } {
    continue
  }

  set row_name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set start [ord::dbu_to_microns [$row_box xMin]]
  set end [ord::dbu_to_microns [$row_box xMax]]
  odb::dbRow_destroy $row

  set segment 0
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut x0 x1
    set stop [expr { floor(($x0 - $start) / $site_width + 1e-6) * $site_width + $start }]
    if { $stop - $start >= 2 * $site_width } {
      set sites [expr { round(($stop - $start) / $site_width) }]
      odb::dbRow_create [block] ${row_name}_$segment $site [ord::microns_to_dbu $start] \
        [ord::microns_to_dbu $row_y0] $orient HORIZONTAL $sites [ord::microns_to_dbu $site_width]
      incr segment
    }
    set next [expr { ceil(($x1 - $start) / $site_width - 1e-6) * $site_width + $start }]
    if { $next > $start } {
      set start $next
    }
  }
  if { $end - $start >= 2 * $site_width } {
    set sites [expr { round(($end - $start) / $site_width) }]
    odb::dbRow_create [block] ${row_name}_$segment $site [ord::microns_to_dbu $start] \
      [ord::microns_to_dbu $row_y0] $orient HORIZONTAL $sites [ord::microns_to_dbu $site_width]
  }
}
