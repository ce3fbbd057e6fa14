// Common reset of the fab/core link crossing.
// A reset on either side freezes both halves of the link at once (link_down), and each half clears its
// crossing registers (toggles, held request, FIFO pointers) only once it sees the other half frozen
// (link_clear), so that no live half ever sees the other one's registers jump. The core half is released
// first, when the fab half is cleared and its registers read zero, and the fab half follows when it sees
// the core half out of reset with its registers at zero. No request is replayed and no stale FIFO word is
// read, whatever the order or overlap of the two resets.

module oeq_link_reset (
  input  logic clk_fab,
  input  logic fab_rst,
  input  logic fab_quiet,
  output logic link_down_fab,
  output logic link_clear_fab,
  input  logic clk_core,
  input  logic core_rst,
  input  logic core_quiet,
  output logic link_down_core,
  output logic link_clear_core
);

  // Fab half
  logic core_down_fab;

  oeq_sync u_sync_link_core (
    .clk (clk_fab),
    .d   (link_down_core),
    .q   (core_down_fab)
  );

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      link_down_fab <= 1'b1;
      link_clear_fab <= 1'b0;
    end else if (core_down_fab) begin
      link_down_fab <= 1'b1;
      link_clear_fab <= 1'b1;
    end else if (link_clear_fab && fab_quiet) begin
      link_down_fab <= 1'b0;
      link_clear_fab <= 1'b0;
    end
  end

  // Core half
  logic fab_rst_core;
  logic fab_down_core;
  logic fab_clear_core;

  oeq_sync #(.WIDTH(3)) u_sync_link_fab (
    .clk (clk_core),
    .d   ({fab_rst, link_down_fab, link_clear_fab}),
    .q   ({fab_rst_core, fab_down_core, fab_clear_core})
  );

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      link_down_core <= 1'b1;
      link_clear_core <= 1'b0;
    end else if (fab_rst_core) begin
      link_down_core <= 1'b1;
      link_clear_core <= link_clear_core || fab_down_core;
    end else if (!link_down_core) begin
      link_clear_core <= 1'b0;
    end else if (!link_clear_core) begin
      link_clear_core <= fab_down_core;
    end else if (fab_clear_core && core_quiet) begin
      link_down_core <= 1'b0;
      link_clear_core <= 1'b0;
    end
  end

endmodule
