# Scan flop swap: each DFFHQNxN becomes SDFHxN of the same Vt, with SE on scan_en and SI tied low.
# The reset synchronizers, the clock mux's enable synchronizers and the rate control's converter-clock
# flops stay plain, because clk_obs_a and clk_obs_b have no test mux.

set db [ord::get_db]
set scan_enable_net [[[block] findBTerm scan_en] getNet]
if { $scan_enable_net eq "NULL" } {
  error "scan_en has no net"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_inst [odb::dbInst_create [block] $tie_master scan_si_tie]
set tie_net [odb::dbNet_create [block] scan_si_tie_low]
[$tie_inst findITerm L] connect $tie_net

set swapped 0
set kept 0
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
    continue
  }
  set name [$inst getName]
  if { [string match *u_rst_sync* $name] || [string match *u_core_mux* $name] || [string match *u_rate_ctrl* $name] } {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
puts "scan swap: $swapped flops to SDFH, $kept synchronizer and rate control flops left plain"
