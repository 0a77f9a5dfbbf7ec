// ============================================================================
// ltx_crossbar.sv  4x4 flit crossbar with registered outputs
// ============================================================================

module ltx_crossbar (
  input  logic                  clk,
  input  logic                  rst_core_n,

  // Grants from the allocator
  input  logic [3:0]            link_granted,
  input  logic [3:0][3:0]       link_grant_port,
  input  logic [3:0][2:0]       link_grant_vl,
  input  logic [3:0]            port_granted,

  // Ingress buffer heads
  input  logic [3:0]            buffer_valid,
  input  logic [3:0][255:0]     buffer_data,
  input  logic [3:0]            buffer_first,
  input  logic [3:0]            buffer_last,
  output logic [3:0]            pop,

  // Release to the allocator
  output logic [3:0]            port_free,
  output logic [3:0]            link_free,

  // Partition side
  output logic [3:0]            xb_valid,
  output logic [3:0][255:0]     xb_data,
  output logic [3:0][2:0]       xb_vl,
  output logic [3:0]            xb_first,
  output logic [3:0]            xb_last
);

  // ==========================================================================
  // Stream state
  // ==========================================================================

  logic [3:0]      port_active_q;
  logic [3:0][3:0] port_link_q;
  logic [3:0]      link_busy_q;
  logic [3:0][3:0] select_q;
  logic [3:0][2:0] vl_q;

  logic [3:0]      last_pop;

  // A port sends while granted and its buffer holds a flit
  assign pop      = port_active_q & buffer_valid;
  assign last_pop = pop & buffer_last;

  // Port and link are free again in the cycle the last flit leaves
  assign port_free = ~port_active_q | last_pop;

  // The release uses the port's own copy of its link, so it does not load
  // the link's select, which fans out to the data multiplexer.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      link_free[k] = ~link_busy_q[k];
      for (int p = 0; p < 4; p++) begin
        link_free[k] = link_free[k] | (port_link_q[p][k] & last_pop[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      port_active_q <= 4'd0;
      link_busy_q   <= 4'd0;
    end else begin
      port_active_q <= port_granted | (port_active_q & ~last_pop);
      for (int k = 0; k < 4; k++) begin
        link_busy_q[k] <= link_granted[k] | (link_busy_q[k] & ~link_free[k]);
      end
    end
  end

  // The select is held between packets, so a late flit finds its path
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      select_q    <= '0;
      vl_q        <= '0;
      port_link_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (link_granted[k]) begin
          select_q[k] <= link_grant_port[k];
          vl_q[k]     <= link_grant_vl[k];
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (port_granted[p]) begin
          for (int k = 0; k < 4; k++) begin
            port_link_q[p][k] <= link_grant_port[k][p];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Multiplexers and output registers
  // ==========================================================================

  logic [3:0]            send;
  logic [3:0][257:0]     selected;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      send[k]     = link_busy_q[k] & ((select_q[k] & buffer_valid) != 4'd0);
      selected[k] = '0;
      for (int p = 0; p < 4; p++) begin
        selected[k] = selected[k] | ({258{select_q[k][p]}} & {buffer_first[p], buffer_last[p], buffer_data[p]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      xb_valid <= 4'd0;
      xb_first <= 4'd0;
      xb_last  <= 4'd0;
      xb_vl    <= '0;
    end else begin
      xb_valid <= send;
      xb_first <= send & {selected[3][257], selected[2][257], selected[1][257], selected[0][257]};
      xb_last  <= send & {selected[3][256], selected[2][256], selected[1][256], selected[0][256]};
      xb_vl    <= vl_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      xb_data[k] <= selected[k][255:0];
    end
  end

endmodule
