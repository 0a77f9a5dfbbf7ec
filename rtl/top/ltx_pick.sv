// ============================================================================
// ltx_pick.sv  Joint adaptive link pick for the four ports
// ============================================================================

module ltx_pick (
  input  logic                 clk,
  input  logic                 rst_core_n,

  // Credit summaries from the allocator
  input  logic [3:0][7:0][4:0] usable_base,
  input  logic [3:0][7:0][4:0] credit_base,
  input  logic [3:0][7:0]      credited,
  input  logic [3:0][3:0]      last_grant_length,
  input  logic [3:0]           cr_up,
  input  logic [3:0][7:0]      cr_paused,

  // Heads that hold a link and have no grant yet
  input  logic [3:0][1:0]      queue_valid,
  input  logic [3:0][1:0][1:0] queue_link,
  input  logic [3:0][1:0][3:0] queue_length,

  // Ranking stage: one candidate per port, taken on to the assignment
  input  logic [3:0][7:0]      rank_vl_select,
  input  logic [3:0][3:0]      rank_length,
  input  logic [3:0][3:0]      rank_exclude,
  input  logic [3:0][3:0]      rank_current,
  input  logic [3:0][3:0]      rank_busy,
  input  logic [3:0]           rank_take,
  output logic [3:0][1:0]      own_best,

  // Assignment stage: the candidates taken at the last edge
  output logic [3:0][1:0]      assign_link
);

  // ==========================================================================
  // Usable credit register
  // ==========================================================================

  // Flits already promised to each link: heads queued for it, and the
  // grant that the allocator's summary does not yet show.
  logic [3:0][6:0] pending;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [3:0][3:0] from_front;
      logic [3:0][3:0] from_back;
      for (int p = 0; p < 4; p++) begin
        from_front[p] = (queue_valid[p][0] && (queue_link[p][0] == k[1:0])) ? queue_length[p][0] : 4'd0;
        from_back[p]  = (queue_valid[p][1] && (queue_link[p][1] == k[1:0])) ? queue_length[p][1] : 4'd0;
      end
      pending[k] = 7'(last_grant_length[k])
                 + 7'(from_front[0]) + 7'(from_front[1]) + 7'(from_front[2]) + 7'(from_front[3])
                 + 7'(from_back[0]) + 7'(from_back[1]) + 7'(from_back[2]) + 7'(from_back[3]);
    end
  end

  // The sum is registered on its own, one cycle behind the usable credit
  // summary, to keep the adder tree and the subtraction in separate cycles.
  logic [3:0][6:0] pending_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= pending;
    end
  end

  // Usable credit less pending flits, saturated at -64
  logic [3:0][7:0][6:0] usable_q;
  logic [3:0][7:0]      live_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int v = 0; v < 8; v++) begin
        logic signed [7:0] remaining;
        remaining = signed'({3'd0, usable_base[k][v]}) - signed'({1'b0, pending_q[k]});
        if (!rst_core_n) begin
          usable_q[k][v] <= 7'd0;
          live_q[k][v]   <= 1'b0;
        end else begin
          live_q[k][v] <= cr_up[k] & ~cr_paused[k][v] & credited[k][v];
          if (remaining < -8'sd64) begin
            usable_q[k][v] <= -7'sd64;
          end else begin
            usable_q[k][v] <= remaining[6:0];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Ranking stage
  // ==========================================================================

  // Links picked at the last two edges
  logic [3:0] last_picked_q;
  logic [3:0] earlier_picked_q;

  // Order of the links for each port, as one key per link: a link that
  // runs, has credited the VL and does not pause it, then one that did not
  // refuse the head, then more usable credit, counted only up to the head's
  // length. Among links that can take the whole packet, a link that no
  // other port streams on or waits for comes first, then the port's current
  // link, because it is free in the cycle in which the port is, then one
  // not picked at the last two edges, then the link nearest the port's
  // index. The usable credit does not yet show picks of the last two edges.
  // The current link is judged on credit alone: its egress slots are taken
  // by the port's own packet, and the slot loop frees them by the time the
  // next head is granted.
  logic [3:0][3:0][15:0] link_key;
  logic [3:0][3:0][3:0]  beats;

  // An ordered head that moves is ranked on the shorter key of recent picks
  // and full usable credit. Its link is registered at the end of F1 for the
  // bucket write, and the credit test of the joint key does not fit there.
  logic [3:0][3:0][12:0] move_key;
  logic [3:0][3:0][3:0]  move_beats;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 4; a++) begin
        logic [6:0] usable;
        logic [4:0] credit;
        logic [7:0] credit_needed;
        logic       live;
        logic       enough;
        logic [6:0] short_key;
        logic [1:0] distance;
        usable = 7'd0;
        credit = 5'd0;
        live   = 1'b0;
        for (int v = 0; v < 8; v++) begin
          usable = usable | (rank_vl_select[p][v] ? usable_q[a][v] : 7'd0);
          credit = credit | (rank_vl_select[p][v] ? credit_base[a][v] : 5'd0);
          live   = live | (rank_vl_select[p][v] & live_q[a][v]);
        end
        credit_needed = {1'b0, pending_q[a]} + {4'd0, rank_length[p]};
        if (rank_current[p][a]) begin
          enough = ({3'd0, credit} >= credit_needed);
        end else begin
          enough = ~usable[6] & (usable[5:0] >= {2'd0, rank_length[p]});
        end
        short_key      = enough ? 7'd0 : {~usable[6], usable[5:0]};
        distance       = 2'(a - p);
        link_key[p][a] = {live, ~rank_exclude[p][a], enough, short_key, ~rank_busy[p][a], rank_current[p][a],
                          ~last_picked_q[a], ~earlier_picked_q[a], ~distance};
        move_key[p][a] = {live, ~rank_exclude[p][a], ~last_picked_q[a], ~earlier_picked_q[a],
                          ~usable[6], usable[5:0], ~distance};
      end
      // The distance field makes the four keys of a port differ, so each
      // pair of links is compared once.
      for (int a = 0; a < 4; a++) begin
        beats[p][a][a]      = 1'b0;
        move_beats[p][a][a] = 1'b0;
        for (int b = a + 1; b < 4; b++) begin
          beats[p][a][b]      = (link_key[p][a] > link_key[p][b]);
          beats[p][b][a]      = ~beats[p][a][b];
          move_beats[p][a][b] = (move_key[p][a] > move_key[p][b]);
          move_beats[p][b][a] = ~move_beats[p][a][b];
        end
      end
    end
  end

  // Best link of each port on its own, for an ordered flow that moves
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [3:0] best;
      for (int a = 0; a < 4; a++) begin
        best[a] = 1'b1;
        for (int b = 0; b < 4; b++) begin
          if (b != a) begin
            best[a] = best[a] & move_beats[p][a][b];
          end
        end
      end
      own_best[p] = {best[3] | best[2], best[3] | best[1]};
    end
  end

  // Links that lose to another link of the port in keys 1 to 3: not live,
  // or refused the head, or unable to take the whole packet, while another
  // link is better in that. The port's best link over all keys.
  logic [3:0][3:0] inferior;
  logic [3:0][3:0] best_all;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 4; a++) begin
        inferior[p][a] = 1'b0;
        best_all[p][a] = 1'b1;
        for (int b = 0; b < 4; b++) begin
          if (b != a) begin
            inferior[p][a] = inferior[p][a] | (link_key[p][b][15:13] > link_key[p][a][15:13]);
            best_all[p][a] = best_all[p][a] & beats[p][a][b];
          end
        end
      end
    end
  end

  // Ranking register: the order of each taken candidate and its live links
  logic [3:0]           assign_valid;
  logic [3:0][3:0][3:0] order_q;
  logic [3:0][3:0]      order_live_q;
  logic [3:0][3:0]      inferior_q;
  logic [3:0][3:0]      best_all_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      assign_valid <= 4'd0;
    end else begin
      assign_valid <= rank_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rank_take[p]) begin
        order_q[p]    <= beats[p];
        inferior_q[p] <= inferior[p];
        best_all_q[p] <= best_all[p];
        for (int a = 0; a < 4; a++) begin
          order_live_q[p][a] <= link_key[p][a][15];
        end
      end
    end
  end

  // ==========================================================================
  // Assignment stage
  // ==========================================================================

  // In rotation order, each waiting port takes its best link that no port
  // ahead took. A link picked at the last edge is left out while enough
  // other running links remain, which is known from counts alone, so the
  // chain of ports carries only the taken links. Where that link loses to
  // the port's best link in keys 1 to 3, the port shares its best link with
  // the head ahead that took it instead. The chain still marks the link
  // that it passed over, which keeps the chain as short as before.
  logic [1:0] rotation_q;

  logic [3:0][3:0] spare_live;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      spare_live[p] = order_live_q[p] & ~last_picked_q;
    end
  end

  logic [3:0][3:0][3:0] choice;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [3:0] taken;
      logic [2:0] ahead;
      taken = 4'd0;
      ahead = 3'd0;
      for (int i = 0; i < 4; i++) begin
        logic [1:0] p;
        logic [2:0] spare_count;
        logic [3:0] allowed;
        logic [3:0] best;
        p = 2'(r + i);
        spare_count = 3'(spare_live[p][0]) + 3'(spare_live[p][1]) + 3'(spare_live[p][2]) + 3'(spare_live[p][3]);
        allowed = (spare_count > ahead) ? ~last_picked_q : 4'b1111;
        for (int a = 0; a < 4; a++) begin
          best[a] = ~taken[a] & allowed[a];
          for (int b = 0; b < 4; b++) begin
            if (b != a) begin
              best[a] = best[a] & (taken[b] | ~allowed[b] | order_q[p][a][b]);
            end
          end
        end
        if (!assign_valid[p]) begin
          best = 4'd0;
        end
        choice[r][p] = ((best & inferior_q[p]) != 4'd0) ? best_all_q[p] : best;
        taken = taken | best;
        ahead = ahead + 3'(assign_valid[p]);
      end
    end
  end

  logic [3:0] picked;

  always_comb begin
    picked = 4'd0;
    for (int p = 0; p < 4; p++) begin
      logic [3:0] chosen;
      chosen         = choice[rotation_q][p];
      assign_link[p] = {chosen[3] | chosen[2], chosen[3] | chosen[1]};
      picked         = picked | chosen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      rotation_q       <= 2'd0;
      last_picked_q    <= 4'd0;
      earlier_picked_q <= 4'd0;
    end else begin
      last_picked_q    <= picked;
      earlier_picked_q <= last_picked_q;
      if (assign_valid != 4'd0) begin
        rotation_q <= rotation_q + 2'd1;
      end
    end
  end

endmodule
