// ============================================================================
// ltx_datapath.sv  Ingress ports, flowset tables, allocator and crossbar
// ============================================================================

module ltx_datapath (
  input  logic                 clk,
  input  logic                 rst_early_n,
  input  logic                 rst_core_n,
  input  logic [31:0]          hash_seed,
  input  logic [7:0]           ordered_vl,
  input  logic [12:0]          idle_gap,
  output logic                 sweep_busy,
  input  logic [3:0]           ing_valid,
  output logic [3:0]           ing_ready,
  input  logic [3:0][255:0]    ing_data,
  input  logic [3:0]           ing_first,
  input  logic [3:0]           ing_last,
  input  logic [3:0][63:0]     ing_hdr,
  output logic [3:0]           xb_valid,
  output logic [3:0][255:0]    xb_data,
  output logic [3:0][2:0]      xb_vl,
  output logic [3:0]           xb_first,
  output logic [3:0]           xb_last,
  input  logic [3:0]           cr_up,
  input  logic [3:0][7:0]      cr_credit,
  input  logic [3:0]           cr_free_valid,
  input  logic [3:0][2:0]      cr_free_vl,
  input  logic [3:0][7:0]      cr_vl_busy,
  input  logic [3:0][7:0]      cr_paused
);

  // ==========================================================================
  // Idle gap and table sweep
  // ==========================================================================

  localparam logic [12:0] IDLE_GAP_MINIMUM = 13'd4;

  logic [12:0] idle_gap_effective;
  logic [7:0]  sweep_row_q;

  assign idle_gap_effective = (idle_gap < IDLE_GAP_MINIMUM) ? IDLE_GAP_MINIMUM : idle_gap;

  // Hash seed folded like a flow key
  logic [62:0] seed_key;
  logic [6:0]  seed_hash;

  assign seed_key = {6'd0, hash_seed[24:0], hash_seed[31:0]};

  always_comb begin
    seed_hash = 7'd0;
    for (int i = 0; i < 9; i++) begin
      seed_hash = seed_hash ^ seed_key[7*i +: 7];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      sweep_busy   <= 1'b1;
      sweep_row_q  <= 8'd0;
    end else begin
      if (sweep_busy) begin
        sweep_row_q <= sweep_row_q + 8'd1;
        if (sweep_row_q == 8'd255) begin
          sweep_busy <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // Ingress
  logic [3:0][63:0]      head_hdr;
  logic [3:0][7:0]       head_vl_select;
  logic [3:0]            admit;
  logic [3:0]            admit_ready;
  logic [3:0]            admit_sure;
  logic [3:0]            pop;
  logic [3:0]            buffer_valid;
  logic [3:0][255:0]     buffer_data;
  logic [3:0]            buffer_first;
  logic [3:0]            buffer_last;

  // Flowset F2
  logic [3:0]            f2_valid;
  logic [3:0]            f2_ordered;
  logic [3:0][2:0]       f2_vl;
  logic [3:0][3:0]       f2_length;
  logic [3:0][1:0]       f2_bucket_link;
  logic [3:0][7:0]       f2_row;
  logic [3:0][1:0]       f2_bucket;
  logic [3:0]            f2_fresh;
  logic [3:0]            relink;
  logic [3:0][7:0]       relink_row;
  logic [3:0][1:0]       relink_bucket;
  logic [3:0]            relink_free;
  logic [3:0]            front_link_clear;

  // Head queues
  logic [3:0]            request;
  logic [3:0]            repick;
  logic [3:0][1:0]       queue_count;
  logic [3:0][1:0]       queue_valid;
  logic [3:0][1:0][1:0]  queue_link;
  logic [3:0][1:0][2:0]  queue_vl;
  logic [3:0][1:0][3:0]  queue_length;
  logic [3:0][7:0]       front_vl_select;

  // Pick
  logic [3:0][7:0]       rank_vl_select;
  logic [3:0][3:0]       rank_length;
  logic [3:0][3:0]       rank_exclude;
  logic [3:0][3:0]       rank_current;
  logic [3:0][3:0]       rank_busy;
  logic [3:0]            rank_take;
  logic [3:0][1:0]       own_best;
  logic [3:0][1:0]       assign_link;
  logic [3:0][7:0]       guard_clear;
  logic [3:0][7:0]       link_clear;

  // Allocator and crossbar
  logic [3:0]            port_granted;
  logic [3:0]            port_refused;
  logic [3:0]            port_held;
  logic [3:0]            link_granted;
  logic [3:0][3:0]       link_grant_port;
  logic [3:0][2:0]       link_grant_vl;
  logic [3:0]            port_free;
  logic [3:0]            link_free;
  logic [3:0][7:0][4:0]  usable_base;
  logic [3:0][7:0][4:0]  credit_base;
  logic [3:0][7:0]       credited;
  logic [3:0][7:0]       occupancy_zero;
  logic [3:0][3:0]       last_grant_length;
  logic [3:0][7:0]       last_grant_vl;

  // ==========================================================================
  // Timestamp and age window of each port
  // ==========================================================================

  // Each port keeps its own timestamp beside its flowset logic, because one
  // shared counter fanned out across the strip took a third of the F2 stage.
  // A port's table holds only its own times, so the copies start at
  // different values, which also keeps synthesis from merging them.
  logic [3:0][12:0] now_q;
  logic [3:0][12:0] window_low;
  logic [3:0]       window_wraps;
  logic [3:0][12:0] window_end;

  for (genvar p = 0; p < 4; p++) begin : g_time

    // Age window [now - gap, now] of the next cycle, for heads entering F2.
    // It is registered one cycle ahead, so F1 only copies it.
    assign window_end[p] = now_q[p] + 13'd2;

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        now_q[p]        <= 13'(p);
        window_low[p]   <= 13'(p + 1) - idle_gap_effective;
        window_wraps[p] <= (13'(p + 1) < idle_gap_effective);
      end else begin
        now_q[p]        <= now_q[p] + 13'd1;
        window_low[p]   <= window_end[p] - idle_gap_effective;
        window_wraps[p] <= (window_end[p] < idle_gap_effective);
      end
    end

  end

  // ==========================================================================
  // Links in use by each port
  // ==========================================================================

  // A new head follows the port's previous head onto its link: the link of
  // the newest queued head, or else the link that the port streams on.
  // That link is free in the cycle in which the port is, so the pick can
  // keep every link busy without knowing when other links free up.
  logic [3:0][3:0] granted_link_q;
  logic [3:0]      streaming;
  logic [3:0][3:0] current_link;
  logic [3:0][3:0] claimed_by;
  logic [3:0][3:0] claimed_by_others;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_core_n) begin
        granted_link_q[p] <= 4'd0;
      end else if (port_granted[p]) begin
        for (int k = 0; k < 4; k++) begin
          granted_link_q[p][k] <= link_grant_port[k][p];
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      streaming[p] = ~port_free[p];
      if (queue_valid[p][1]) begin
        current_link[p] = 4'd1 << queue_link[p][1];
      end else if (queue_valid[p][0]) begin
        current_link[p] = 4'd1 << queue_link[p][0];
      end else begin
        current_link[p] = streaming[p] ? granted_link_q[p] : 4'd0;
      end
      claimed_by[p] = (streaming[p] ? granted_link_q[p] : 4'd0)
                    | (queue_valid[p][0] ? (4'd1 << queue_link[p][0]) : 4'd0)
                    | (queue_valid[p][1] ? (4'd1 << queue_link[p][1]) : 4'd0);
    end
    for (int p = 0; p < 4; p++) begin
      claimed_by_others[p] = 4'd0;
      for (int q = 0; q < 4; q++) begin
        if (q != p) begin
          claimed_by_others[p] = claimed_by_others[p] | claimed_by[q];
        end
      end
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  for (genvar p = 0; p < 4; p++) begin : g_port

    ltx_ingress u_ingress (
      .clk            (clk),
      .rst_early_n    (rst_early_n),
      .rst_core_n     (rst_core_n),
      .sweep_busy     (sweep_busy),
      .ing_valid      (ing_valid[p]),
      .ing_ready      (ing_ready[p]),
      .ing_data       (ing_data[p]),
      .ing_first      (ing_first[p]),
      .ing_last       (ing_last[p]),
      .ing_hdr        (ing_hdr[p]),
      .head_hdr       (head_hdr[p]),
      .head_vl_select (head_vl_select[p]),
      .admit_ready    (admit_ready[p]),
      .admit_sure     (admit_sure[p]),
      .admit          (admit[p]),
      .pop            (pop[p]),
      .buffer_valid   (buffer_valid[p]),
      .buffer_data    (buffer_data[p]),
      .buffer_first   (buffer_first[p]),
      .buffer_last    (buffer_last[p])
    );

    ltx_flowset u_flowset (
      .clk                (clk),
      .rst_core_n         (rst_core_n),
      .seed_hash          (seed_hash),
      .ordered_vl         (ordered_vl),
      .now                (now_q[p]),
      .window_low         (window_low[p]),
      .window_wraps       (window_wraps[p]),
      .sweep_busy         (sweep_busy),
      .sweep_row          (sweep_row_q),
      .head_hdr           (head_hdr[p]),
      .admit              (admit[p]),
      .admit_ready        (admit_ready[p]),
      .admit_sure         (admit_sure[p]),
      .queue_count        (queue_count[p]),
      .guard_clear        (guard_clear),
      .own_best           (own_best[p]),
      .f2_valid           (f2_valid[p]),
      .f2_ordered         (f2_ordered[p]),
      .f2_vl              (f2_vl[p]),
      .f2_length          (f2_length[p]),
      .f2_bucket_link     (f2_bucket_link[p]),
      .f2_row             (f2_row[p]),
      .f2_bucket          (f2_bucket[p]),
      .f2_fresh           (f2_fresh[p]),
      .relink             (relink[p]),
      .relink_row         (relink_row[p]),
      .relink_bucket      (relink_bucket[p]),
      .relink_link        (assign_link[p]),
      .relink_free        (relink_free[p])
    );

    ltx_head_queue u_queue (
      .clk             (clk),
      .rst_core_n      (rst_core_n),
      .enqueue         (f2_valid[p]),
      .enqueue_link    (f2_bucket_link[p]),
      .enqueue_vl      (f2_vl[p]),
      .enqueue_row     (f2_row[p]),
      .enqueue_bucket  (f2_bucket[p]),
      .enqueue_fresh   (f2_fresh[p]),
      .enqueue_length  (f2_length[p]),
      .enqueue_ordered (f2_ordered[p]),
      .granted         (port_granted[p]),
      .refused         (port_refused[p]),
      .held            (port_held[p]),
      .head_present    (admit[p]),
      .pick_link       (assign_link[p]),
      .request         (request[p]),
      .repick          (repick[p]),
      .front_link_clear (front_link_clear[p]),
      .relink_free     (relink_free[p]),
      .relink          (relink[p]),
      .relink_row      (relink_row[p]),
      .relink_bucket   (relink_bucket[p]),
      .front_vl_select (front_vl_select[p]),
      .count           (queue_count[p]),
      .entry_valid     (queue_valid[p]),
      .entry_link      (queue_link[p]),
      .entry_vl        (queue_vl[p]),
      .entry_length    (queue_length[p])
    );

    // The front head's link holds no granted flit of the head's VL
    assign front_link_clear[p] = |(front_vl_select[p] & link_clear[queue_link[p][0]]);

    // The port's one ranking per cycle serves a head that is admitted in
    // this cycle first. Only an unordered head, or a refused one, goes on to
    // the joint assignment. A head that waits at the pins leaves the ranking
    // to a refused head, or a port whose queue is full would never re-pick.
    assign rank_vl_select[p] = admit[p] ? head_vl_select[p] : front_vl_select[p];
    assign rank_length[p]    = admit[p] ? head_hdr[p][6:3] : queue_length[p][0];
    assign rank_exclude[p]   = admit[p] ? 4'd0 : (4'd1 << queue_link[p][0]);
    assign rank_current[p]   = admit[p] ? current_link[p] : 4'd0;
    assign rank_busy[p]      = claimed_by_others[p];
    assign rank_take[p]      = (admit[p] & ~ordered_vl[head_hdr[p][2:0]]) | repick[p];

  end

  // ==========================================================================
  // Pick, guard, allocator and crossbar
  // ==========================================================================

  ltx_pick u_pick (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .usable_base       (usable_base),
    .credit_base       (credit_base),
    .credited          (credited),
    .last_grant_length (last_grant_length),
    .cr_up             (cr_up),
    .cr_paused         (cr_paused),
    .queue_valid       (queue_valid),
    .queue_link        (queue_link),
    .queue_length      (queue_length),
    .rank_vl_select    (rank_vl_select),
    .rank_length       (rank_length),
    .rank_exclude      (rank_exclude),
    .rank_current      (rank_current),
    .rank_busy         (rank_busy),
    .rank_take         (rank_take),
    .own_best          (own_best),
    .assign_link       (assign_link)
  );

  ltx_guard u_guard (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .occupancy_zero (occupancy_zero),
    .last_grant_vl  (last_grant_vl),
    .cr_vl_busy     (cr_vl_busy),
    .queue_valid    (queue_valid),
    .queue_link     (queue_link),
    .queue_vl       (queue_vl),
    .guard_clear    (guard_clear),
    .link_clear     (link_clear)
  );

  logic [3:0][1:0] request_link;
  logic [3:0][2:0] request_vl;
  logic [3:0][3:0] request_length;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      request_link[p]   = queue_link[p][0];
      request_vl[p]     = queue_vl[p][0];
      request_length[p] = queue_length[p][0];
    end
  end

  ltx_alloc u_alloc (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .request           (request),
    .request_link      (request_link),
    .request_vl        (request_vl),
    .request_vl_select (front_vl_select),
    .request_length    (request_length),
    .port_free         (port_free),
    .link_free         (link_free),
    .cr_up             (cr_up),
    .cr_credit         (cr_credit),
    .cr_free_valid     (cr_free_valid),
    .cr_free_vl        (cr_free_vl),
    .port_granted      (port_granted),
    .port_refused      (port_refused),
    .port_held         (port_held),
    .link_granted      (link_granted),
    .link_grant_port   (link_grant_port),
    .link_grant_vl     (link_grant_vl),
    .usable_base       (usable_base),
    .credit_base       (credit_base),
    .credited          (credited),
    .occupancy_zero    (occupancy_zero),
    .last_grant_length (last_grant_length),
    .last_grant_vl     (last_grant_vl)
  );

  ltx_crossbar u_crossbar (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .link_granted    (link_granted),
    .link_grant_port (link_grant_port),
    .link_grant_vl   (link_grant_vl),
    .port_granted    (port_granted),
    .buffer_valid    (buffer_valid),
    .buffer_data     (buffer_data),
    .buffer_first    (buffer_first),
    .buffer_last     (buffer_last),
    .pop             (pop),
    .port_free       (port_free),
    .link_free       (link_free),
    .xb_valid        (xb_valid),
    .xb_data         (xb_data),
    .xb_vl           (xb_vl),
    .xb_first        (xb_first),
    .xb_last         (xb_last)
  );

endmodule
