// ============================================================================
// ltx_head_queue.sv  Two packet heads of one port awaiting a grant
// ============================================================================

module ltx_head_queue (
  input  logic            clk,
  input  logic            rst_core_n,

  // Head leaving F2, with its bucket's link if ordered
  input  logic            enqueue,
  input  logic [1:0]      enqueue_link,
  input  logic [2:0]      enqueue_vl,
  input  logic [3:0]      enqueue_length,
  input  logic            enqueue_ordered,
  input  logic [7:0]      enqueue_row,
  input  logic [1:0]      enqueue_bucket,
  input  logic            enqueue_fresh,

  // Allocator and pick
  input  logic            granted,
  input  logic            refused,
  input  logic            held,
  input  logic            head_present,
  input  logic [1:0]      pick_link,
  output logic            request,
  output logic            repick,

  // The front head's link holds no granted flit of its VL
  input  logic            front_link_clear,

  // Bucket change of an ordered front head that picked a new link
  input  logic            relink_free,
  output logic            relink,
  output logic [7:0]      relink_row,
  output logic [1:0]      relink_bucket,

  // Front VL, one-hot for the allocator
  output logic [7:0]      front_vl_select,

  // Entries, front first
  output logic [1:0]      count,
  output logic [1:0]      entry_valid,
  output logic [1:0][1:0] entry_link,
  output logic [1:0][2:0] entry_vl,
  output logic [1:0][3:0] entry_length
);

  logic [1:0]      ordered_q;
  logic [1:0][7:0] row_q;
  logic [1:0][1:0] bucket_q;
  logic [1:0]      fresh_q;
  logic            refused_q;
  logic            repicking_q;

  // A refused head is ranked again in a cycle in which the port has no new
  // head, and takes the assigned link one cycle later. It does not request
  // from the refusal until then, so the request does not wait on the
  // admission of a new head, which is late in the cycle. A head that the
  // allocator holds as blocked drops an earlier refusal. An ordered head
  // picks again only while its flow holds nothing on its link: it moved or
  // found its bucket invalid, or the link holds no granted flit of its VL.
  // Its bucket then takes the new link, and so does the head behind it if
  // it is of the same bucket, so the flow moves as a whole.
  logic awaiting_pick;
  logic may_move;

  assign may_move      = ~ordered_q[0] | ((fresh_q[0] | front_link_clear) & relink_free);
  assign awaiting_pick = entry_valid[0] & refused_q & may_move & ~held;
  assign repick        = awaiting_pick & ~head_present & ~repicking_q;
  assign request       = entry_valid[0] & ~awaiting_pick & ~repicking_q;

  // The ordered head takes its new link in the cycle after its pick; it is
  // neither granted nor shifted in that cycle, since it does not request
  logic same_bucket;

  assign relink        = repicking_q & ordered_q[0];
  assign relink_row    = row_q[0];
  assign relink_bucket = bucket_q[0];
  assign same_bucket   = entry_valid[1] & ordered_q[1] & (row_q[1] == row_q[0]) & (bucket_q[1] == bucket_q[0]);

  assign count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};

  // Shift when the front leaves or is empty
  logic shift;

  assign shift = granted | ~entry_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      entry_valid <= 2'b00;
      refused_q   <= 1'b0;
      repicking_q <= 1'b0;
    end else begin
      repicking_q <= repick;
      if (shift) begin
        entry_valid[0] <= entry_valid[1] | enqueue;
        entry_valid[1] <= entry_valid[1] & enqueue;
        refused_q      <= 1'b0;
      end else begin
        entry_valid[1] <= entry_valid[1] | enqueue;
        if (repick || held) begin
          refused_q <= 1'b0;
        end else if (refused) begin
          refused_q <= 1'b1;
        end
      end
    end
  end

  // A one-hot copy of the front VL keeps a decoder out of the allocator loop
  logic [2:0] front_vl_next;

  assign front_vl_next = entry_valid[1] ? entry_vl[1] : enqueue_vl;

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int v = 0; v < 8; v++) begin
        front_vl_select[v] <= (front_vl_next == v[2:0]);
      end
    end
  end

  // The joint pick's link arrives late in the cycle, so it passes only the
  // last multiplexer before each link register.
  logic       front_from_back;
  logic       front_from_enqueue;
  logic       back_from_enqueue;
  logic [1:0] front_link_other;
  logic       front_takes_pick;
  logic       back_takes_pick;
  logic       back_follows;

  assign front_from_back    = shift & entry_valid[1];
  assign front_from_enqueue = shift & ~entry_valid[1] & enqueue;
  assign back_from_enqueue  = enqueue & (entry_valid[1] | (entry_valid[0] & ~granted));

  assign front_link_other = front_from_back ? entry_link[1] : (front_from_enqueue ? enqueue_link : entry_link[0]);
  assign front_takes_pick = (front_from_enqueue & ~enqueue_ordered) | (~shift & repicking_q);
  assign back_takes_pick  = ~back_from_enqueue | ~enqueue_ordered;
  assign back_follows     = relink & same_bucket & ~back_from_enqueue;

  always_ff @(posedge clk) begin
    entry_link[0] <= front_takes_pick ? pick_link : front_link_other;
    if (front_from_back) begin
      entry_vl[0]     <= entry_vl[1];
      entry_length[0] <= entry_length[1];
      ordered_q[0]    <= ordered_q[1];
      row_q[0]        <= row_q[1];
      bucket_q[0]     <= bucket_q[1];
      fresh_q[0]      <= fresh_q[1];
    end else if (front_from_enqueue) begin
      entry_vl[0]     <= enqueue_vl;
      entry_length[0] <= enqueue_length;
      ordered_q[0]    <= enqueue_ordered;
      row_q[0]        <= enqueue_row;
      bucket_q[0]     <= enqueue_bucket;
      fresh_q[0]      <= enqueue_fresh;
    end
    if (back_from_enqueue || back_follows) begin
      entry_link[1] <= back_takes_pick ? pick_link : enqueue_link;
    end
    if (back_from_enqueue) begin
      entry_vl[1]     <= enqueue_vl;
      entry_length[1] <= enqueue_length;
      ordered_q[1]    <= enqueue_ordered;
      row_q[1]        <= enqueue_row;
      bucket_q[1]     <= enqueue_bucket;
      fresh_q[1]      <= enqueue_fresh;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks start after the first reset, since the state before it is
  // unknown.  The flag has no other load, so synthesis removes it.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      checks_on <= 1'b1;
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (!rst_core_n || !checks_on)
    ~enqueue | ~entry_valid[1] | granted);

  grant_needs_request : assert property (@(posedge clk) disable iff (!rst_core_n || !checks_on)
    ~granted | request);

  // A new link is taken only by a head that does not request in that cycle
  relink_not_granted : assert property (@(posedge clk) disable iff (!rst_core_n || !checks_on)
    ~relink | (~granted & ~enqueue));

endmodule
