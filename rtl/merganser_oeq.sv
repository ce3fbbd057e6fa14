// Merganser-OEQ observation-path adaptive equalizer, top level

module merganser_oeq #(
  parameter int TAPS = 2
) (
  input  logic         clk_obs_a,
  input  logic         clk_obs_b,
  input  logic         clk_tx,
  input  logic         clk_fab,
  input  logic         clk_scan,
  input  logic         rst_obs_n,
  input  logic         rst_tx_n,
  input  logic         rst_fab_n,

  input  logic [47:0]  obs_data,
  input  logic         obs_valid,

  input  logic [511:0] tx_in_data,
  input  logic         tx_in_valid,
  output logic [511:0] tx_out_data,
  output logic         tx_out_valid,

  output logic [63:0]  res_data,
  output logic         res_valid,

  input  logic [63:0]  fab_in_data,
  input  logic         fab_in_valid,
  output logic         fab_in_ready,
  output logic [63:0]  fab_out_data,
  output logic         fab_out_valid,
  input  logic         fab_out_ready,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clock roots
  logic clk_core_mux;
  logic clk_core_root;
  logic clk_tx_root;
  logic clk_fab_root;

  oeq_clock_test_mux u_test_mux_core (
    .clk_func  (clk_core_mux),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (clk_core_root)
  );

  oeq_clock_test_mux u_test_mux_tx (
    .clk_func  (clk_tx),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (clk_tx_root)
  );

  oeq_clock_test_mux u_test_mux_fab (
    .clk_func  (clk_fab),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (clk_fab_root)
  );

  // Rate control and core resets
  logic       core_rst;
  logic       core_por_rst;
  logic       core_rate;
  logic       switch_req;
  logic       switch_rate;

  oeq_rate_ctrl u_rate_ctrl (
    .clk_obs_a    (clk_obs_a),
    .clk_obs_b    (clk_obs_b),
    .rst_obs_n    (rst_obs_n),
    .clk_core     (clk_core_root),
    .clk_core_mux (clk_core_mux),
    .core_rst     (core_rst),
    .core_por_rst (core_por_rst),
    .core_rate    (core_rate),
    .switch_req   (switch_req),
    .switch_rate  (switch_rate)
  );

  // Reference tap and buffers
  logic        ref_rd_en;
  logic [2:0]  ref_rd_channel;
  logic [6:0]  ref_rd_addr;
  logic [63:0] ref_rd_word;
  logic [6:0]  ref_wp_core;

  oeq_ref_tap u_ref_tap (
    .clk_tx       (clk_tx_root),
    .rst_tx_n     (rst_tx_n),
    .tx_in_data   (tx_in_data),
    .tx_in_valid  (tx_in_valid),
    .tx_out_data  (tx_out_data),
    .tx_out_valid (tx_out_valid),
    .clk_core     (clk_core_root),
    .core_rst     (core_rst),
    .rd_en        (ref_rd_en),
    .rd_channel   (ref_rd_channel),
    .rd_addr      (ref_rd_addr),
    .rd_word      (ref_rd_word),
    .wp_core      (ref_wp_core)
  );

  // Observation alignment
  logic [7:0]   align_offset;
  logic [2:0]   align_channel;
  logic         align_snap;
  logic [119:0] window;
  logic [47:0]  obs_aligned;
  logic         obs_aligned_valid;
  logic [6:0]   word_base;
  logic         slip;

  oeq_obs_align u_obs_align (
    .clk               (clk_core_root),
    .rst               (core_rst),
    .obs_data          (obs_data),
    .obs_valid         (obs_valid),
    .align_offset      (align_offset),
    .align_channel     (align_channel),
    .align_snap        (align_snap),
    .ref_rd_en         (ref_rd_en),
    .ref_rd_channel    (ref_rd_channel),
    .ref_rd_addr       (ref_rd_addr),
    .ref_rd_word       (ref_rd_word),
    .ref_wp_core       (ref_wp_core),
    .window            (window),
    .obs_aligned       (obs_aligned),
    .obs_aligned_valid (obs_aligned_valid),
    .word_base         (word_base),
    .slip              (slip)
  );

  // Two-phase complex FIR
  logic                 fir_enable;
  logic [TAPS*28-1:0]   coef;
  logic [4*32-1:0]      fir_out;

  oeq_fir #(.TAPS(TAPS)) u_fir (
    .clk           (clk_core_root),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .enable        (fir_enable),
    .window        (window),
    .coef          (coef),
    .fir_out       (fir_out)
  );

  // LMS engine
  logic         cfg_enable;
  logic [2:0]   cfg_channel;
  logic         cfg_adapt;
  logic [7:0]   cfg_settle;
  logic [31:0]  cfg_step;
  logic [127:0] cfg_offset;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [1:0]   cmd_op;
  logic [4:0]   cmd_slot;
  logic [35:0]  cmd_wdata;
  logic         cmd_done;
  logic [1:0]   cmd_status;
  logic [35:0]  cmd_rdata;
  logic [2:0]   engine_state;
  logic         engine_slip;
  logic         store_ready;
  logic [2:0]   active_channel;
  logic [6:0]   snap_base;
  logic         cap_valid;
  logic [47:0]  cap_obs;
  logic [63:0]  cap_res;

  oeq_lms #(.TAPS(TAPS)) u_lms (
    .clk               (clk_core_root),
    .rst               (core_rst),
    .por_rst           (core_por_rst),
    .scan_en           (scan_en),
    .core_rate         (core_rate),
    .cfg_enable        (cfg_enable),
    .cfg_channel       (cfg_channel),
    .cfg_adapt         (cfg_adapt),
    .cfg_settle        (cfg_settle),
    .cfg_step          (cfg_step),
    .cfg_offset        (cfg_offset),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_op            (cmd_op),
    .cmd_slot          (cmd_slot),
    .cmd_wdata         (cmd_wdata),
    .cmd_done          (cmd_done),
    .cmd_status        (cmd_status),
    .cmd_rdata         (cmd_rdata),
    .engine_state      (engine_state),
    .engine_slip       (engine_slip),
    .store_ready       (store_ready),
    .active_channel    (active_channel),
    .snap_base         (snap_base),
    .align_offset      (align_offset),
    .align_channel     (align_channel),
    .align_snap        (align_snap),
    .window            (window),
    .obs_aligned       (obs_aligned),
    .obs_aligned_valid (obs_aligned_valid),
    .word_base         (word_base),
    .slip              (slip),
    .fir_enable        (fir_enable),
    .coef              (coef),
    .fir_out           (fir_out),
    .res_data          (res_data),
    .res_valid         (res_valid),
    .cap_valid         (cap_valid),
    .cap_obs           (cap_obs),
    .cap_res           (cap_res)
  );

  // Capture buffers and packet port
  oeq_capture u_capture (
    .clk_core       (clk_core_root),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .core_rate      (core_rate),
    .clk_fab        (clk_fab_root),
    .rst_fab_n      (rst_fab_n),
    .fab_in_data    (fab_in_data),
    .fab_in_valid   (fab_in_valid),
    .fab_in_ready   (fab_in_ready),
    .fab_out_data   (fab_out_data),
    .fab_out_valid  (fab_out_valid),
    .fab_out_ready  (fab_out_ready),
    .cap_valid      (cap_valid),
    .cap_obs        (cap_obs),
    .cap_res        (cap_res),
    .cfg_enable     (cfg_enable),
    .cfg_channel    (cfg_channel),
    .cfg_adapt      (cfg_adapt),
    .cfg_settle     (cfg_settle),
    .cfg_step       (cfg_step),
    .cfg_offset     (cfg_offset),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_slot       (cmd_slot),
    .cmd_wdata      (cmd_wdata),
    .cmd_done       (cmd_done),
    .cmd_status     (cmd_status),
    .cmd_rdata      (cmd_rdata),
    .engine_state   (engine_state),
    .engine_slip    (engine_slip),
    .store_ready    (store_ready),
    .active_channel (active_channel),
    .snap_base      (snap_base),
    .switch_req     (switch_req),
    .switch_rate    (switch_rate)
  );

  // Scan outputs stay low until the chains are stitched after placement
  assign scan_out = '0;

endmodule
