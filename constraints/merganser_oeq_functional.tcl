# Ports, resets and clock crossings of merganser_oeq in functional operation (ps, fF).
# The mode file creates the clocks, sets its case analysis and gives the port budgets and the core
# period of its rate (a generated clock has no period until the timer first updates).

source /opt/signoff/sdc.tcl

# Observation in, south edge
set core_edge [at_mean_arrival core]
set observation [get_ports { obs_data[*] obs_valid }]
set_input_delay {*}$core_edge -max $observation_delay $observation
set_input_delay {*}$core_edge -min 30 $observation

# Residual out, north edge
set residual [get_ports { res_data[*] res_valid }]
set_output_delay {*}$core_edge -max $residual_delay $residual
set_output_delay {*}$core_edge -min 0 $residual

# Transmit bus, west to east
set tx_edge [at_mean_arrival tx]
set transmit_in [get_ports { tx_in_data[*] tx_in_valid }]
set transmit_out [get_ports { tx_out_data[*] tx_out_valid }]
set_input_delay {*}$tx_edge -max $transmit_delay $transmit_in
set_input_delay {*}$tx_edge -min 0 $transmit_in
set_output_delay {*}$tx_edge -max $transmit_delay $transmit_out
set_output_delay {*}$tx_edge -min 0 $transmit_out

# Fabric link, north edge
set fab_edge [at_mean_arrival fab]
set fabric_in [get_ports { fab_in_data[*] fab_in_valid fab_out_ready }]
set fabric_out [get_ports { fab_out_data[*] fab_out_valid fab_in_ready }]
set_input_delay {*}$fab_edge -max 1100 $fabric_in
set_input_delay {*}$fab_edge -min 0 $fabric_in
set_output_delay {*}$fab_edge -max 1100 $fabric_out
set_output_delay {*}$fab_edge -min 0 $fabric_out

# Test ports outside shift
#
# scan_out follows the last flop of its chain, which nobody samples outside shift. Each stitched port
# is held to 300 ps, a third of the fastest period, against the clock of its own chain, so it needs no
# exception. A port that is still tied low has no clock and is left out, and the flow's own SDC times
# the ports against scan.
foreach port [get_ports scan_out[*]] {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    foreach clock [get_property $start clocks] {
      set name [get_name $clock]
      if { $name eq "scan" } {
        continue
      }
      if { ![info exists chain_edge($name)] } {
        set chain_edge($name) [at_mean_arrival $name]
      }
      set_output_delay {*}$chain_edge($name) -max 300 -add_delay $port
      set_output_delay {*}$chain_edge($name) -min 0 -add_delay $port
    }
  }
}

# Reset ports
#
# Each reset asserts asynchronously and is released through a reset synchronizer in every domain that
# it clears, so only the wire to the synchronizers is bounded, by the period of the clock that releases it.
set obs_a_period [get_property [get_clocks obs_a] period]
set tx_period [get_property [get_clocks tx] period]
set fab_period [get_property [get_clocks fab] period]
set_max_delay -ignore_clock_latency $obs_a_period -from [get_ports rst_obs_n] -to [get_clocks obs_a]
# rst_obs_n also releases the core through u_rst_sync_core and u_rst_sync_por
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_obs_n] -to [get_clocks core]
# rst_tx_n is released through u_rst_sync_tx
set_max_delay -ignore_clock_latency $tx_period -from [get_ports rst_tx_n] -to [get_clocks tx]
# rst_fab_n is released through u_rst_sync_fab
set_max_delay -ignore_clock_latency $fab_period -from [get_ports rst_fab_n] -to [get_clocks fab]
# The removal check of an asynchronous reset has no meaning against an outside source
set_false_path -hold -from [get_ports { rst_obs_n rst_tx_n rst_fab_n }]

# Crossings
#
# Every crossing below ends in a synchronizer or in data that a synchronized signal qualifies. Each is
# bounded by the period of its destination clock, so the value settles within one cycle of the
# receiving side. A Gray pointer is bounded by the shorter of its two periods, so two successive codes
# never reach the synchronizer at once. The hold check of an asynchronous path is meaningless. core
# counts as unrelated to obs_a and obs_b too, because the rate mux can run it from either.

# tx to core: the Gray write pointer into its three-stage synchronizer
set wp_gray [rtl_cells u_ref_tap/wp_gray*]
set wp_sync [rtl_pins u_ref_tap/u_sync_wp/stage1*/D]
set_max_delay -ignore_clock_latency $core_period -from $wp_gray -to $wp_sync
# No hold check between unrelated clocks
set_false_path -hold -from $wp_gray -to $wp_sync

# fab to core: the request toggle into its synchronizer
set request_sync [rtl_pins u_capture/u_executor/u_sync_req/stage1*/D]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fab] -to $request_sync
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks fab] -to $request_sync

# fab to core: the image and request fields, held still from before the toggle until the acknowledge
set held_request [rtl_cells u_capture/u_decoder/image_*]
foreach field { opcode tag address start count data resend } {
  lappend held_request {*}[rtl_cells u_capture/u_decoder/request_$field*]
}
set_max_delay -ignore_clock_latency $core_period -from $held_request -to [get_clocks core]
# No hold check between unrelated clocks
set_false_path -hold -from $held_request -to [get_clocks core]

# core to fab: the acknowledge toggle into its synchronizer
set acknowledge_sync [rtl_pins u_capture/u_decoder/u_sync_ack/stage1*/D]
set_max_delay -ignore_clock_latency $fab_period -from [get_clocks core] -to $acknowledge_sync
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks core] -to $acknowledge_sync

# core to fab: the response FIFO's Gray write pointer. Synthesis merges the Gray MSB with the binary
# pointer's, so the bound starts at the clock and ends at the synchronizer.
set write_sync [rtl_pins u_capture/u_fifo/u_sync_wptr/stage1*/D]
set_max_delay -ignore_clock_latency [expr { min($core_period, $fab_period) }] -from [get_clocks core] -to $write_sync
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks core] -to $write_sync

# fab to core: the response FIFO's Gray read pointer, bounded the same way
set read_sync [rtl_pins u_capture/u_fifo/u_sync_rptr/stage1*/D]
set_max_delay -ignore_clock_latency [expr { min($core_period, $fab_period) }] -from [get_clocks fab] -to $read_sync
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks fab] -to $read_sync

# core to fab: FIFO words, read only once the synchronized write pointer shows them
set fifo_storage [rtl_cells u_capture/u_fifo/storage*]
set_max_delay -ignore_clock_latency $fab_period -from $fifo_storage -to [get_clocks fab]
# No hold check between unrelated clocks
set_false_path -hold -from $fifo_storage -to [get_clocks fab]

# core to fab: the core half of the link reset into the fab half
set link_core_sync [rtl_pins u_capture/u_link_reset/u_sync_link_core/stage1*/D]
set_max_delay -ignore_clock_latency $fab_period -from [get_clocks core] -to $link_core_sync
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks core] -to $link_core_sync

# fab to core: the fab reset and the fab half of the link reset into the core half
set link_fab_sync [rtl_pins u_capture/u_link_reset/u_sync_link_fab/stage1*/D]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fab] -to $link_fab_sync
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks fab] -to $link_fab_sync

# core to obs_a: the switch request into the sequencer's synchronizer
set switch_sync [rtl_pins u_rate_ctrl/u_sync_switch/stage1*/D]
set_max_delay -ignore_clock_latency $obs_a_period -from [get_clocks core] -to $switch_sync
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks core] -to $switch_sync

# core to obs_a: the new rate, held by the core while the switch request is high
set switch_rate [rtl_cells u_capture/u_executor/switch_rate*]
set_max_delay -ignore_clock_latency $obs_a_period -from $switch_rate -to [get_clocks obs_a]
# No hold check between unrelated clocks
set_false_path -hold -from $switch_rate -to [get_clocks obs_a]

# obs_b to obs_a: the mux's obs_b enable, seen by the obs_a request and the sequencer
set enable_b [rtl_cells u_rate_ctrl/u_core_mux/u_en_sync_b2]
set enable_b_seen [list {*}[rtl_pins u_rate_ctrl/u_core_mux/u_en_sync_a1/D] {*}[rtl_pins u_rate_ctrl/u_sync_enable_b/stage1*/D]]
set_max_delay -ignore_clock_latency $obs_a_period -from $enable_b -to $enable_b_seen
# No hold check between unrelated clocks
set_false_path -hold -from $enable_b -to $enable_b_seen

# obs_a to obs_b: the rate select and the obs_a enable into the obs_b request
set enable_b_sync [rtl_pins u_rate_ctrl/u_core_mux/u_en_sync_b1/D]
set obs_b_period [get_property [get_clocks obs_b] period]
set_max_delay -ignore_clock_latency $obs_b_period -from [get_clocks obs_a] -to $enable_b_sync
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks obs_a] -to $enable_b_sync

# obs_a to core: the restart into the core reset synchronizer
set restart [rtl_cells u_rate_ctrl/restart*]
set core_reset_sync [rtl_cells u_rate_ctrl/u_rst_sync_core/stages*]
set_max_delay -ignore_clock_latency $core_period -from $restart -to $core_reset_sync
# No hold check between unrelated clocks
set_false_path -hold -from $restart -to $core_reset_sync

# obs_a to core: the rate select, static while the core runs because it moves only under the restart
set rate_select [rtl_cells { u_rate_ctrl/rate_select* u_rate_ctrl/core_rate* }]
set_max_delay -ignore_clock_latency $core_period -from $rate_select -to [get_clocks core]
# No hold check between unrelated clocks
set_false_path -hold -from $rate_select -to [get_clocks core]
