// ============================================================================
// gyre_link.sv  Link partition top
// ============================================================================

module gyre_link (
    input  logic         clk,
    input  logic         rst_sync_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out,
    input  logic         xb_valid,
    input  logic [255:0] xb_data,
    input  logic [2:0]   xb_vl,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         xb_first,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         xb_last,
    output logic         cr_up,
    output logic [7:0]   cr_credit,
    output logic         cr_free_valid,
    output logic [2:0]   cr_free_vl,
    output logic [7:0]   cr_vl_busy,
    output logic [7:0]   cr_paused,
    input  logic         cfg_req,
    input  logic         cfg_we,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,
    output logic         lnk_valid,
    output logic [255:0] lnk_data,
    output logic [2:0]   lnk_vl,
    output logic         lnk_first,
    output logic         lnk_last,
    output logic [11:0]  lnk_seq,
    output logic [31:0]  lnk_crc,
    output logic         lnk_active,
    input  logic         rev_up,
    input  logic [7:0]   rev_credit,
    input  logic         rev_ack_valid,
    input  logic [11:0]  rev_ack_seq,
    input  logic         rev_nak,
    input  logic         rev_pause_valid,
    input  logic [7:0]   rev_pause_mask,
    input  logic [15:0]  rev_pause_quanta
);

    logic            reset_n;
    logic            flit_valid;
    logic [255:0]    flit_data;
    logic [2:0]      flit_vl;
    logic            flit_last;
    logic            partner_up;
    logic [7:0]      credit;
    logic            ack_valid;
    logic [11:0]     ack_seq;
    logic            nak;
    logic            pause_valid;
    logic [7:0]      pause_mask;
    logic [15:0]     pause_quanta;
    logic            link_enable;
    logic [15:0]     ack_timeout;
    logic            running;
    logic            link_start;
    logic            link_stop;
    logic [7:0][3:0] read_pointer;
    logic [7:0]      head_last;
    logic            read_enable;
    logic [6:0]      read_address;
    logic [255:0]    queue_data;
    logic [7:0]      paused;
    logic            issue_new;
    logic [7:0]      issue_select;
    logic [2:0]      issue_vl;
    logic            issue_first;
    logic            issue_last;
    logic            issue_replay;
    logic            discard_flit;
    logic            discard_busy;
    logic            free_valid;
    logic [2:0]      free_vl;
    logic [11:0]     next_seq;
    logic [7:0]      replay_address;
    logic            replay_active;
    logic            window_full;
    logic [8:0]      unacked;
    logic [7:0]      vl_busy;
    logic            nak_accepted;
    logic            timeout_fired;
    logic            ack_ignored;
    logic [8:0]      flits_dropped;
    logic            replay_write_pending;
    logic            sent_new;
    logic            sent_replay;

    // Scan chains are stitched by the flow
    assign scan_out = 4'd0;

    // Reset register, synchronous reset from here on
    always_ff @(posedge clk) begin
        reset_n <= rst_sync_n;
    end

    // Port input registers
    link_xb_input u_xb_input (
        .clk        (clk),
        .reset_n    (reset_n),
        .xb_valid   (xb_valid),
        .xb_data    (xb_data),
        .xb_vl      (xb_vl),
        .xb_last    (xb_last),
        .flit_valid (flit_valid),
        .flit_data  (flit_data),
        .flit_vl    (flit_vl),
        .flit_last  (flit_last)
    );

    link_reverse_input u_reverse_input (
        .clk              (clk),
        .reset_n          (reset_n),
        .rev_up           (rev_up),
        .rev_credit       (rev_credit),
        .rev_ack_valid    (rev_ack_valid),
        .rev_ack_seq      (rev_ack_seq),
        .rev_nak          (rev_nak),
        .rev_pause_valid  (rev_pause_valid),
        .rev_pause_mask   (rev_pause_mask),
        .rev_pause_quanta (rev_pause_quanta),
        .partner_up       (partner_up),
        .credit           (credit),
        .ack_valid        (ack_valid),
        .ack_seq          (ack_seq),
        .nak              (nak),
        .pause_valid      (pause_valid),
        .pause_mask       (pause_mask),
        .pause_quanta     (pause_quanta)
    );

    // Link state
    link_control u_control (
        .clk         (clk),
        .reset_n     (reset_n),
        .link_enable (link_enable),
        .partner_up  (partner_up),
        .discard_busy (discard_busy),
        .lnk_active  (lnk_active),
        .running     (running),
        .link_start  (link_start),
        .link_stop   (link_stop)
    );

    // Egress queue
    link_egress_queue u_egress_queue (
        .clk           (clk),
        .reset_n       (reset_n),
        .flit_valid    (flit_valid),
        .flit_data     (flit_data),
        .flit_vl       (flit_vl),
        .flit_last     (flit_last),
        .read_pointer  (read_pointer),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .head_last     (head_last),
        .read_data     (queue_data)
    );

    // Pause timers
    link_pause u_pause (
        .clk          (clk),
        .reset_n      (reset_n),
        .running      (running),
        .link_start   (link_start),
        .pause_valid  (pause_valid),
        .pause_mask   (pause_mask),
        .pause_quanta (pause_quanta),
        .paused       (paused)
    );

    // Scheduler
    link_scheduler u_scheduler (
        .clk                  (clk),
        .reset_n              (reset_n),
        .running              (running),
        .link_start           (link_start),
        .link_stop            (link_stop),
        .enqueue_valid        (flit_valid),
        .enqueue_vl           (flit_vl),
        .head_last            (head_last),
        .paused               (paused),
        .replay_active        (replay_active),
        .window_full          (window_full),
        .replay_write_pending (replay_write_pending),
        .read_pointer         (read_pointer),
        .read_enable          (read_enable),
        .read_address         (read_address),
        .issue_new            (issue_new),
        .issue_select         (issue_select),
        .issue_vl             (issue_vl),
        .issue_first          (issue_first),
        .issue_last           (issue_last),
        .issue_replay         (issue_replay),
        .discard_flit         (discard_flit),
        .discard_busy         (discard_busy),
        .free_valid           (free_valid),
        .free_vl              (free_vl)
    );

    // Sequence numbers and replay window
    link_window u_window (
        .clk            (clk),
        .reset_n        (reset_n),
        .running        (running),
        .link_start     (link_start),
        .issue_new      (issue_new),
        .issue_select   (issue_select),
        .issue_replay   (issue_replay),
        .ack_valid      (ack_valid),
        .ack_seq        (ack_seq),
        .nak            (nak),
        .ack_timeout    (ack_timeout),
        .next_seq       (next_seq),
        .replay_address (replay_address),
        .replay_active  (replay_active),
        .window_full    (window_full),
        .unacked        (unacked),
        .vl_busy        (vl_busy),
        .nak_accepted   (nak_accepted),
        .timeout_fired  (timeout_fired),
        .ack_ignored    (ack_ignored),
        .flits_dropped  (flits_dropped)
    );

    // Replay buffer, CRC and link output
    link_transmit u_transmit (
        .clk                  (clk),
        .reset_n              (reset_n),
        .running              (running),
        .issue_new            (issue_new),
        .issue_seq            (next_seq),
        .issue_vl             (issue_vl),
        .issue_first          (issue_first),
        .issue_last           (issue_last),
        .issue_replay         (issue_replay),
        .replay_address       (replay_address),
        .queue_data           (queue_data),
        .replay_write_pending (replay_write_pending),
        .sent_new             (sent_new),
        .sent_replay          (sent_replay),
        .lnk_valid            (lnk_valid),
        .lnk_data             (lnk_data),
        .lnk_vl               (lnk_vl),
        .lnk_first            (lnk_first),
        .lnk_last             (lnk_last),
        .lnk_seq              (lnk_seq),
        .lnk_crc              (lnk_crc)
    );

    // Credit and status return
    link_credit u_credit (
        .clk           (clk),
        .reset_n       (reset_n),
        .running       (running),
        .credit        (credit),
        .free_valid    (free_valid),
        .free_vl       (free_vl),
        .vl_busy       (vl_busy),
        .paused        (paused),
        .cr_up         (cr_up),
        .cr_credit     (cr_credit),
        .cr_free_valid (cr_free_valid),
        .cr_free_vl    (cr_free_vl),
        .cr_vl_busy    (cr_vl_busy),
        .cr_paused     (cr_paused)
    );

    // Registers
    link_registers u_registers (
        .clk           (clk),
        .reset_n       (reset_n),
        .cfg_req       (cfg_req),
        .cfg_we        (cfg_we),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .running       (running),
        .replay_active (replay_active),
        .unacked       (unacked),
        .paused        (paused),
        .sent_new      (sent_new),
        .sent_replay   (sent_replay),
        .nak_accepted  (nak_accepted),
        .timeout_fired (timeout_fired),
        .ack_ignored   (ack_ignored),
        .flits_dropped (flits_dropped),
        .discard_flit  (discard_flit),
        .link_enable   (link_enable),
        .ack_timeout   (ack_timeout)
    );

endmodule
