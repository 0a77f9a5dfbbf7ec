// ============================================================================
// link_window.sv  Sequence numbers, acknowledgment window, NAK and timeout
// ============================================================================

module link_window (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        running,
    input  logic        link_start,
    input  logic        issue_new,
    input  logic [7:0]  issue_select,
    input  logic        issue_replay,
    input  logic        ack_valid,
    input  logic [11:0] ack_seq,
    input  logic        nak,
    input  logic [15:0] ack_timeout,
    output logic [11:0] next_seq,
    output logic [7:0]  replay_address,
    output logic        replay_active,
    output logic        window_full,
    output logic [8:0]  unacked,
    output logic [7:0]  vl_busy,
    output logic        nak_accepted,
    output logic        timeout_fired,
    output logic        ack_ignored,
    output logic [8:0]  flits_dropped
);

    logic [11:0]      oldest;
    logic [11:0]      replay_pointer;
    logic [15:0]      timer;
    logic             replaying;
    logic [11:0]      newest_seq [8];
    logic             ack_live;
    logic [11:0]      ack_remaining;
    logic [11:0]      ack_following;
    logic             in_window;
    logic             ack_accepted;
    logic [8:0]       unacked_kept;
    logic [8:0]       unacked_grown;
    logic [11:0]      next_seq_step;
    logic [11:0]      oldest_next;
    logic             timer_counting;
    logic             replay_trigger;
    logic [11:0]      seq_distance [8];
    logic [7:0]       covered;

    // Acknowledgment window check. The flits left unacknowledged after an acknowledgment
    // number at most the unacknowledged flits exactly when it lies in the window. Adding
    // the inverted sequence number subtracts it and one more in a single adder.
    assign ack_live      = running & ack_valid;
    assign ack_following = ack_seq + 12'd1;
    assign ack_remaining = next_seq + ~ack_seq;
    assign in_window     = ack_remaining <= 12'(unacked);
    assign ack_accepted  = ack_live & in_window;
    assign ack_ignored   = ack_live & ~in_window;
    assign nak_accepted  = ack_accepted & nak;
    assign oldest_next   = ack_accepted ? ack_following : oldest;

    // Replay in progress until the pointer reaches the next new sequence number
    assign replay_active  = replaying && (replay_pointer != next_seq);
    assign replay_address = replay_pointer[7:0];

    // Acknowledgment timeout, counted outside a replay. The count stops at
    // its largest value, and fires at or above ACK_TIMEOUT, so a value
    // written below the cycles already waited replays at once.
    assign timer_counting = running && !replay_active && (unacked != 9'd0);
    assign timeout_fired  = timer_counting && (ack_timeout != 16'd0) && (timer >= ack_timeout);
    assign replay_trigger = nak_accepted | timeout_fired;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            timer <= 16'd0;
        end
        else if (timer_counting && !timeout_fired && !ack_accepted) begin
            if (timer != 16'hFFFF) begin
                timer <= timer + 16'd1;
            end
        end
        else begin
            timer <= 16'd0;
        end
    end

    // Window of unacknowledged flits
    assign window_full   = unacked[8];
    assign flits_dropped = link_start ? unacked : 9'd0;

    // Both outcomes of the slot decision are prepared, because it arrives late
    assign unacked_kept  = ack_accepted ? ack_remaining[8:0] : unacked;
    assign unacked_grown = unacked_kept + 9'd1;
    assign next_seq_step = next_seq + 12'd1;

    always_ff @(posedge clk) begin
        if (!reset_n || link_start) begin
            oldest   <= 12'd0;
            unacked  <= 9'd0;
            next_seq <= 12'd0;
        end
        else begin
            oldest   <= oldest_next;
            unacked  <= issue_new ? unacked_grown : unacked_kept;
            next_seq <= issue_new ? next_seq_step : next_seq;
        end
    end

    // Replay from the oldest unacknowledged flit. A NAK or timeout during a replay
    // restarts it.
    always_ff @(posedge clk) begin
        if (!reset_n || link_start) begin
            replaying      <= 1'b0;
            replay_pointer <= 12'd0;
        end
        else if (replay_trigger) begin
            replaying      <= 1'b1;
            replay_pointer <= oldest_next;
        end
        else if (issue_replay) begin
            replay_pointer <= replay_pointer + 12'd1;
        end
        else if (!replay_active) begin
            replaying <= 1'b0;
        end
    end

    // Lanes with a flit between dequeue and acknowledgment. A lane's newest flit and an
    // acknowledgment in the window lie within 257 sequence numbers of each other, so the
    // sign of their difference tells whether the acknowledgment covers the flit.
    for (genvar vl = 0; vl < 8; vl++) begin : g_lane
        assign seq_distance[vl] = ack_seq - newest_seq[vl];
        assign covered[vl]      = !seq_distance[vl][11];
    end

    always_ff @(posedge clk) begin
        if (!reset_n || link_start) begin
            for (int vl = 0; vl < 8; vl++) begin
                vl_busy[vl]    <= 1'b0;
                newest_seq[vl] <= 12'd0;
            end
        end
        else begin
            for (int vl = 0; vl < 8; vl++) begin
                if (issue_new && issue_select[vl]) begin
                    vl_busy[vl]    <= 1'b1;
                    newest_seq[vl] <= next_seq;
                end
                else if (ack_accepted && covered[vl]) begin
                    vl_busy[vl] <= 1'b0;
                end
            end
        end
    end

endmodule
