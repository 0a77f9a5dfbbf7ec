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
  output logic [1:0]      f2_bucket_link,
  output logic [7:0]      f2_row,
  output logic [1:0]      f2_bucket,
  output logic            f2_fresh,

  // An ordered head of the port that picked a new link after a refusal:
  // its bucket takes that link. One such change is held at a time.
  input  logic            relink,
  input  logic [7:0]      relink_row,
  input  logic [1:0]      relink_bucket,
  input  logic [1:0]      relink_link,
  output logic            relink_free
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

  // Bucket change held for the table: valid, row, bucket and link, and the
  // write-back of that change when no head of the row writes it first
  logic       redirect_valid;
  logic [7:0] redirect_row;
  logic [1:0] redirect_bucket;
  logic [1:0] redirect_link;
  logic       writeback_read;
  logic       writeback_write;

  assign relink_free = ~redirect_valid;

  // SRAM write of F2 blocks the read, so a head waits in F1 behind it, as
  // it does behind the write-back of a bucket change. Two heads may wait
  // for the allocator, counting the one in F2.
  assign admit_ready = ~sweep_busy & ~f2_valid & ~writeback_write & (queue_count <= 2'd1);

  // Admission at the next edge, judged without this edge's grants. A held
  // bucket change may take the table at the next edge.
  assign admit_sure = ~sweep_busy & ~admit & ~redirect_valid
                    & (({1'b0, queue_count} + {2'b00, f2_valid}) <= 3'd1);

  // ==========================================================================
  // F2 registers
  // ==========================================================================

  logic [3:0]  f2_redirect;
  logic [1:0]  f2_redirect_link;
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
      for (int b = 0; b < 4; b++) begin
        f2_redirect[b] <= (redirect_valid & (redirect_row == head_row) & (redirect_bucket == b[1:0]))
                        | (relink & (relink_row == head_row) & (relink_bucket == b[1:0]));
      end
      f2_redirect_link <= relink ? relink_link : redirect_link;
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

  logic [63:0] writeback_row;

  // The write-back reads the row in a cycle in which the table is free and
  // writes it at the next edge, when no head can be admitted
  assign writeback_read = redirect_valid & ~writeback_write & ~sweep_busy & ~f2_write
                        & ~(admit & head_ordered);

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
    end else if (writeback_write) begin
      ram_enable     = 1'b1;
      ram_write      = 1'b1;
      ram_address    = redirect_row;
      ram_write_data = writeback_row;
    end else if (admit && head_ordered) begin
      ram_enable = 1'b1;
    end else if (writeback_read) begin
      ram_enable  = 1'b1;
      ram_address = redirect_row;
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

  // The held bucket change stands in for the table's content of its bucket.
  // Its match is registered with the head, to keep the compare off the
  // SRAM-to-SRAM path. Such a bucket does not move, because the head's
  // guard may have been read before the flow's queued head took the link.
  logic [63:0] table_row;

  always_comb begin
    table_row = ram_read_data;
    for (int b = 0; b < 4; b++) begin
      if (f2_redirect[b]) begin
        table_row[16*b + 13 +: 3] = {1'b1, f2_redirect_link};
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [12:0] last_seen;
      logic        at_or_after_low;
      logic        at_or_before_now;
      last_seen        = table_row[16*b +: 13];
      bucket_valid[b]  = table_row[16*b + 15];
      bucket_link[b]   = table_row[16*b + 13 +: 2];
      at_or_after_low  = (last_seen >= f2_window_low);
      at_or_before_now = (last_seen <= now);
      if (f2_window_wraps) begin
        bucket_recent[b] = at_or_after_low | at_or_before_now;
      end else begin
        bucket_recent[b] = at_or_after_low & at_or_before_now;
      end
      bucket_move[b]     = ~f2_redirect[b] & (~bucket_valid[b] | (~bucket_recent[b] & f2_guard[bucket_link[b]]));
      bucket_new_link[b] = bucket_move[b] ? f2_pick : bucket_link[b];
    end
  end

  // Row merge
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (f2_bucket == b[1:0]) begin
        merged_row[16*b +: 16] = {1'b1, bucket_new_link[b], now};
      end else begin
        merged_row[16*b +: 16] = table_row[16*b +: 16];
      end
    end
  end

  assign f2_bucket_link = bucket_new_link[f2_bucket];

  // The head's flow holds nothing on any link: it moved, or its bucket was
  // invalid
  assign f2_fresh = bucket_move[f2_bucket];

  // ==========================================================================
  // Bucket change after a refusal
  // ==========================================================================

  // The row read by the write-back, with the bucket changed
  always_comb begin
    writeback_row = ram_read_data;
    writeback_row[16*redirect_bucket + 13 +: 3] = {1'b1, redirect_link};
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n || sweep_busy) begin
      redirect_valid  <= 1'b0;
      writeback_write <= 1'b0;
    end else begin
      writeback_write <= writeback_read;
      if (relink) begin
        redirect_valid <= 1'b1;
      end else if (writeback_write || (f2_write && (f2_row == redirect_row))) begin
        redirect_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (relink) begin
      redirect_row    <= relink_row;
      redirect_bucket <= relink_bucket;
      redirect_link   <= relink_link;
    end
  end

endmodule
