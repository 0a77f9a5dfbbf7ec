// ============================================================================
// ltx_guard.sv  Ordered-flow move guard for each link and VL
// ============================================================================

module ltx_guard (
  input  logic                 clk,
  input  logic                 rst_core_n,

  // Granted flits not yet dequeued
  input  logic [3:0][7:0]      occupancy_zero,
  input  logic [3:0][7:0]      last_grant_vl,

  // Flits between dequeue and acknowledgment
  input  logic [3:0][7:0]      cr_vl_busy,

  // Picked heads not yet granted
  input  logic [3:0][1:0]      queue_valid,
  input  logic [3:0][1:0][1:0] queue_link,
  input  logic [3:0][1:0][2:0] queue_vl,

  output logic [3:0][7:0]      guard_clear,

  // The link holds no granted flit of the VL, queued heads aside
  output logic [3:0][7:0]      link_clear
);

  // The busy report is registered here as the free report is by the
  // occupancy counter, so a flit leaving the queue stays covered.
  logic [3:0][7:0] busy_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      busy_q <= '0;
    end else begin
      busy_q <= cr_vl_busy;
    end
  end

  // The occupancy summary lags the counter by one edge, and the last grant
  // register covers that edge.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int v = 0; v < 8; v++) begin
        logic queued;
        queued = 1'b0;
        for (int p = 0; p < 4; p++) begin
          for (int e = 0; e < 2; e++) begin
            queued = queued | (queue_valid[p][e] & (queue_link[p][e] == k[1:0]) & (queue_vl[p][e] == v[2:0]));
          end
        end
        link_clear[k][v]  = occupancy_zero[k][v] & ~last_grant_vl[k][v] & ~busy_q[k][v];
        guard_clear[k][v] = link_clear[k][v] & ~queued;
      end
    end
  end

endmodule
