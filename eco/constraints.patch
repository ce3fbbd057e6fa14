Release 1.1: constraints for the fabric link resets. Generated with diff -ruN from an unchanged copy (a/) and the edited copy (b/) of constraints/.

diff -ruN a/constraints/merganser_oeq_functional.tcl b/constraints/merganser_oeq_functional.tcl
--- a/constraints/merganser_oeq_functional.tcl	2026-12-26 21:13:09.931227777 +0000
+++ b/constraints/merganser_oeq_functional.tcl	2026-12-26 21:39:23.013024990 +0000
@@ -28,6 +28,9 @@
 set fab_edge [at_mean_arrival fab]
 set fabric_in [get_ports { fab_in_data[*] fab_in_valid fab_out_ready }]
 set fabric_out [get_ports { fab_out_data[*] fab_out_valid fab_in_ready }]
+# fab_in_ready and fab_out_valid are also gated by u_capture/u_rst_sync_fab, whose release these delays
+# bound. Its assertion reaches them through the set pins and stays untimed, because the fabric's end
+# of the link is reset by the same rst_fab_n.
 set_input_delay {*}$fab_edge -max 1100 $fabric_in
 set_input_delay {*}$fab_edge -min 0 $fabric_in
 set_output_delay {*}$fab_edge -max 1100 $fabric_out
@@ -65,6 +68,8 @@
 set_max_delay -ignore_clock_latency $obs_a_period -from [get_ports rst_obs_n] -to [get_clocks obs_a]
 # rst_obs_n also releases the core through u_rst_sync_core and u_rst_sync_por
 set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_obs_n] -to [get_clocks core]
+# rst_obs_n also releases the fab half of the link through u_capture/u_rst_sync_obs
+set_max_delay -ignore_clock_latency $fab_period -from [get_ports rst_obs_n] -to [get_clocks fab]
 # rst_tx_n is released through u_rst_sync_tx
 set_max_delay -ignore_clock_latency $tx_period -from [get_ports rst_tx_n] -to [get_clocks tx]
 # rst_fab_n is released through u_rst_sync_fab
