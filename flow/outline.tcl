# Core outline from the synthesized area, at the specification's utilization and aspect ratio

source flow/common.tcl
read_db $flow_dir/1_synth.odb

set cell_area 0
set macro_area 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set aspect $::env(CORE_ASPECT)
set margin $::env(CORE_MARGIN)
set core_area [expr { ($cell_area + $macro_area) / $utilization }]

# The aspect ratio holds for the die, so the core is a little wider than 1.6 to 1
set height [expr { sqrt($core_area / $aspect) }]
for { set step 0 } { $step < 20 } { incr step } {
  set width [expr { $aspect * ($height + 2 * $margin) - 2 * $margin }]
  set height [expr { $core_area / $width }]
}
set height [expr { round($height / 0.27) * 0.27 }]
set width [expr { round(($aspect * ($height + 2 * $margin) - 2 * $margin) / 0.054) * 0.054 }]
puts [format "standard cells %.0f um2, macros %.0f um2, core at %.0f%% %.0f um2" \
  $cell_area $macro_area [expr { 100 * $utilization }] $core_area]
puts [format "CORE_WIDTH = %.3f" $width]
puts [format "CORE_HEIGHT = %.2f" $height]
puts [format "utilization %.2f%%, die %.3f by %.3f um" [expr { 100 * ($cell_area + $macro_area) / ($width * $height) }] \
  [expr { $width + 2 * $margin }] [expr { $height + 2 * $margin }]]
