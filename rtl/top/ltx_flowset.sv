// ============================================================================
// ltx_flowset.sv  Flowset table lookup, move decision and bucket write
// ============================================================================

module ltx_flowset (
  input  logic            clk,
  input  logic            rst_core_n,

  // Configuration and time
  input  logic [6:0]      seed_hash,
  input  logic [7:0]      ordered_vl,
  input  logic [12:0]     now,
  input  logic [12:0]     window_low,
  input  logic            window_wraps,
  input  logic            sweep_busy,
  input  logic [7:0]      sweep_row,

  // Head at the ingress pin register (F1)
  input  logic [63:0]     head_hdr,
  input  logic            admit,
  output logic            admit_ready,
  output logic            admit_sure,
  input  logic [1:0]      queue_count,

  // Move guard and the port's best link for the head in F1
  input  logic [3:0][7:0] guard_clear,
  input  logic [1:0]      own_best,

  // Head in F2, entering the allocator queue at the next edge
  output logic            f2_valid,
  output logic            f2_ordered,
  output logic [2:0]      f2_vl,
  output logic [3:0]      f2_length,
  output logic [1:0]      f2_bucket_link
);

  // ==========================================================================
  // F1: hash and table read
  // ==========================================================================

  logic [2:0]  head_vl;
  logic [3:0]  head_length;
  logic [62:0] flow_key;
  logic [6:0]  hash;
  logic [7:0]  head_row;
  logic        head_ordered;

  assign head_vl      = head_hdr[2:0];
  assign head_length  = head_hdr[6:3];
  assign flow_key     = {6'd0, head_hdr[63:7]};
  assign head_ordered = ordered_vl[head_vl];

  // Nine 7-bit fields of the key, the last padded with zeros. The fold is
  // linear, so the seed's own fold is added once for all ports.
  always_comb begin
    hash = seed_hash;
    for (int i = 0; i < 9; i++) begin
      hash = hash ^ flow_key[7*i +: 7];
    end
  end

  assign head_row = {head_vl, hash[6:2]};

  // SRAM write of F2 blocks the read, so a head waits in F1 behind it.
  // Two heads may wait for the allocator, counting the one in F2.
  assign admit_ready = ~sweep_busy & ~f2_valid & (queue_count <= 2'd1);

  // Admission at the next edge, judged without this edge's grants
  assign admit_sure = ~sweep_busy & ~admit
                    & (({1'b0, queue_count} + {2'b00, f2_valid}) <= 3'd1);

  // ==========================================================================
  // F2 registers
  // ==========================================================================

  logic [7:0]  f2_row;
  logic [1:0]  f2_bucket;
  logic [12:0] f2_window_low;
  logic        f2_window_wraps;
  logic [3:0]  f2_guard;
  logic [1:0]  f2_pick;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      f2_ordered      <= head_ordered;
      f2_vl           <= head_vl;
      f2_length       <= head_length;
      f2_row          <= head_row;
      f2_bucket       <= hash[1:0];
      f2_window_low   <= window_low;
      f2_window_wraps <= window_wraps;
      f2_pick         <= own_best;
      for (int j = 0; j < 4; j++) begin
        f2_guard[j] <= guard_clear[j][head_vl];
      end
    end
  end

  // ==========================================================================
  // Table SRAM
  // ==========================================================================

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic [63:0] merged_row;
  logic        f2_write;

  assign f2_write = f2_valid & f2_ordered;

  always_comb begin
    ram_enable     = 1'b0;
    ram_write      = 1'b0;
    ram_address    = head_row;
    ram_write_data = merged_row;
    if (sweep_busy) begin
      ram_enable     = 1'b1;
      ram_write      = 1'b1;
      ram_address    = sweep_row;
      ram_write_data = 64'd0;
    end else if (f2_write) begin
      ram_enable  = 1'b1;
      ram_write   = 1'b1;
      ram_address = f2_row;
    end else if (admit && head_ordered) begin
      ram_enable = 1'b1;
    end
  end

  ram_flowset u_table (
    .clk        (clk),
    .enable     (ram_enable & rst_core_n),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // ==========================================================================
  // F2: age test and move decision for all four buckets
  // ==========================================================================

  // Each bucket of the row is judged in parallel and the bucket index
  // selects only the results, keeping the mux off the SRAM-to-SRAM path.
  logic [3:0]      bucket_valid;
  logic [3:0][1:0] bucket_link;
  logic [3:0]      bucket_recent;
  logic [3:0]      bucket_move;
  logic [3:0][1:0] bucket_new_link;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [12:0] last_seen;
      logic        at_or_after_low;
      logic        at_or_before_now;
      last_seen        = ram_read_data[16*b +: 13];
      bucket_valid[b]  = ram_read_data[16*b + 15];
      bucket_link[b]   = ram_read_data[16*b + 13 +: 2];
      at_or_after_low  = (last_seen >= f2_window_low);
      at_or_before_now = (last_seen <= now);
      if (f2_window_wraps) begin
        bucket_recent[b] = at_or_after_low | at_or_before_now;
      end else begin
        bucket_recent[b] = at_or_after_low & at_or_before_now;
      end
      bucket_move[b]     = ~bucket_valid[b] | (~bucket_recent[b] & f2_guard[bucket_link[b]]);
      bucket_new_link[b] = bucket_move[b] ? f2_pick : bucket_link[b];
    end
  end

  // Row merge
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (f2_bucket == b[1:0]) begin
        merged_row[16*b +: 16] = {1'b1, bucket_new_link[b], now};
      end else begin
        merged_row[16*b +: 16] = ram_read_data[16*b +: 16];
      end
    end
  end

  assign f2_bucket_link = bucket_new_link[f2_bucket];

endmodule
