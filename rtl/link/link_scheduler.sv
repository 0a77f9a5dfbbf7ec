// ============================================================================
// link_scheduler.sv  Packet scheduler over virtual lanes and replay slots
// ============================================================================

module link_scheduler (
    input  logic            clk,
    input  logic            reset_n,
    input  logic            running,
    input  logic            link_start,
    input  logic            link_stop,
    input  logic            enqueue_valid,
    input  logic [2:0]      enqueue_vl,
    input  logic [7:0]      head_last,
    input  logic [7:0]      paused,
    input  logic            replay_active,
    input  logic            window_full,
    input  logic            replay_write_pending,
    output logic [7:0][3:0] read_pointer,
    output logic            read_enable,
    output logic [6:0]      read_address,
    output logic            issue_new,
    output logic [7:0]      issue_select,
    output logic [2:0]      issue_vl,
    output logic            issue_first,
    output logic            issue_last,
    output logic            issue_replay,
    output logic            discard_flit,
    output logic            discard_busy,
    output logic            free_valid,
    output logic [2:0]      free_vl
);

    logic [4:0] queued [8];
    logic [3:0] read_position [8];
    logic [7:0] available;
    logic [7:0] enqueue_select;
    logic [7:0] dequeue_select;
    logic [7:0] discard_pending;
    logic [7:0] discard_ready;
    logic [7:0] discard_grant;
    logic       discard_go;
    logic       discard_last;
    logic [7:0] discard_done;
    logic [7:0] discard_cut;
    logic [7:0] eligible;
    logic [7:0] upper_eligible;
    logic [7:0] upper_grant;
    logic [7:0] lower_grant;
    logic [7:0] start_grant;
    logic [7:0] round_robin_mask;
    logic       in_packet;
    logic [7:0] current_select;
    logic       new_allowed;
    logic       continue_ready;
    logic       begin_ready;
    logic [3:0] issue_position;

    function automatic logic [2:0] onehot_index(input logic [7:0] onehot);
        logic [2:0] index;
        index = 3'd0;
        for (int position = 0; position < 8; position++) begin
            if (onehot[position]) begin
                index = index | 3'(position);
            end
        end
        return index;
    endfunction

    // Lane occupancy, kept as a count and a registered non-empty flag so that the
    // scheduling loop starts from flops
    for (genvar vl = 0; vl < 8; vl++) begin : g_lane
        assign enqueue_select[vl] = enqueue_valid && (enqueue_vl == 3'(vl));
        assign read_pointer[vl]   = read_position[vl];

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                queued[vl]        <= 5'd0;
                available[vl]     <= 1'b0;
                read_position[vl] <= 4'd0;
            end
            else if (dequeue_select[vl]) begin
                read_position[vl] <= read_position[vl] + 4'd1;
                if (!enqueue_select[vl]) begin
                    queued[vl]    <= queued[vl] - 5'd1;
                    available[vl] <= queued[vl][4:1] != 4'd0;
                end
            end
            else if (enqueue_select[vl]) begin
                queued[vl]    <= queued[vl] + 5'd1;
                available[vl] <= 1'b1;
            end
        end
    end

    // Discard of a packet cut by a link stop, ahead of new flits so that it cannot starve
    assign discard_ready = discard_pending & available;
    assign discard_grant = discard_ready & (~discard_ready + 8'd1);
    assign discard_go    = |discard_ready;
    assign discard_last  = |(discard_grant & head_last);
    assign discard_flit  = discard_go;
    assign discard_busy  = |discard_pending;

    // Round robin over lanes that may start a packet
    assign eligible       = available & ~paused & ~discard_pending;
    assign upper_eligible = eligible & round_robin_mask;
    assign upper_grant    = upper_eligible & (~upper_eligible + 8'd1);
    assign lower_grant    = eligible & (~eligible + 8'd1);
    assign start_grant    = (|upper_eligible) ? upper_grant : lower_grant;

    // New flit slot
    assign new_allowed    = running & ~link_start & ~replay_active & ~window_full & ~discard_go;
    assign continue_ready = in_packet & |(current_select & available);
    assign begin_ready    = ~in_packet & (|eligible);
    assign issue_new      = new_allowed & (continue_ready | begin_ready);
    assign issue_select   = in_packet ? current_select : start_grant;
    assign issue_vl       = onehot_index(issue_select);
    assign issue_first    = ~in_packet;
    assign issue_last     = |(issue_select & head_last);

    // Replay slot, not right after a new flit, because that flit is written into the
    // single-port replay buffer in the cycle in which this read would take place
    assign issue_replay = running & ~link_start & replay_active & ~replay_write_pending;

    // Dequeue
    assign dequeue_select = discard_go ? discard_grant : (issue_select & {8{issue_new}});

    // Queue read request, registered ahead of the SRAM
    always_comb begin
        issue_position = 4'd0;
        for (int vl = 0; vl < 8; vl++) begin
            issue_position = issue_position | (read_position[vl] & {4{issue_select[vl]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_enable  <= 1'b0;
            read_address <= 7'd0;
        end
        else begin
            read_enable  <= issue_new;
            read_address <= {issue_vl, issue_position};
        end
    end

    // Packet in progress
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            in_packet      <= 1'b0;
            current_select <= 8'd0;
        end
        else if (link_stop) begin
            in_packet <= 1'b0;
        end
        else if (issue_new) begin
            in_packet      <= ~issue_last;
            current_select <= issue_select;
        end
    end

    // Packets to discard through their last flit
    assign discard_done = (discard_go && discard_last) ? discard_grant : 8'd0;
    assign discard_cut  = (link_stop && in_packet) ? current_select : 8'd0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            discard_pending <= 8'd0;
        end
        else begin
            discard_pending <= (discard_pending & ~discard_done) | discard_cut;
        end
    end

    // Round robin pointer, lanes above the last one started
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            round_robin_mask <= 8'hFF;
        end
        else if (issue_new && !in_packet) begin
            round_robin_mask <= ~((start_grant << 1) - 8'd1);
        end
    end

    // Egress slot freed
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            free_valid <= 1'b0;
            free_vl    <= 3'd0;
        end
        else begin
            free_valid <= |dequeue_select;
            free_vl    <= onehot_index(dequeue_select);
        end
    end

endmodule
