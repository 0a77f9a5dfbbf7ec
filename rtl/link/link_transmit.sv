// ============================================================================
// link_transmit.sv  Replay buffer, flit select, CRC and link output
// ============================================================================

module link_transmit (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         running,
    input  logic         issue_new,
    input  logic [11:0]  issue_seq,
    input  logic [2:0]   issue_vl,
    input  logic         issue_first,
    input  logic         issue_last,
    input  logic         issue_replay,
    input  logic [7:0]   replay_address,
    input  logic [255:0] queue_data,
    output logic         replay_write_pending,
    output logic         sent_new,
    output logic         sent_replay,
    output logic         lnk_valid,
    output logic [255:0] lnk_data,
    output logic [2:0]   lnk_vl,
    output logic         lnk_first,
    output logic         lnk_last,
    output logic [11:0]  lnk_seq,
    output logic [31:0]  lnk_crc
);

    localparam int CONTROL_BITS = 17;

    logic                    request_new;
    logic                    request_replay;
    logic [11:0]             request_seq;
    logic [2:0]              request_vl;
    logic                    request_first;
    logic                    request_last;
    logic [7:0]              request_address;
    logic                    slot_new;
    logic                    slot_replay;
    logic [11:0]             slot_seq;
    logic [2:0]              slot_vl;
    logic                    slot_first;
    logic                    slot_last;
    logic                    buffer_enable;
    logic [7:0]              buffer_address;
    logic [31:0]             control_write;
    logic [255:0]            buffer_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]             control_read;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                    tx_valid;
    logic                    tx_replay;
    logic [255:0]            tx_data;
    logic [11:0]             tx_seq;
    logic [2:0]              tx_vl;
    logic                    tx_first;
    logic                    tx_last;
    logic [31:0]             tx_crc;

    // Request register, the cycle in which the SRAM addresses are presented
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            request_new     <= 1'b0;
            request_replay  <= 1'b0;
            request_address <= 8'd0;
        end
        else begin
            request_new     <= issue_new;
            request_replay  <= issue_replay;
            request_address <= replay_address;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_new) begin
            request_seq   <= issue_seq;
            request_vl    <= issue_vl;
            request_first <= issue_first;
            request_last  <= issue_last;
        end
    end

    // Slot register, the cycle in which the data leaves the SRAMs. A cycle without
    // running clears every stage, so no flit of a stopped link survives a restart.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            slot_new    <= 1'b0;
            slot_replay <= 1'b0;
        end
        else begin
            slot_new    <= running & request_new;
            slot_replay <= running & request_replay;
        end
    end

    always_ff @(posedge clk) begin
        if (request_new) begin
            slot_seq   <= request_seq;
            slot_vl    <= request_vl;
            slot_first <= request_first;
            slot_last  <= request_last;
        end
    end

    // Replay buffer port. A new flit is written straight from the queue SRAM output at its
    // sequence number, and a replay reads at the replay pointer.
    assign replay_write_pending = request_new;
    assign buffer_enable        = slot_new | request_replay;
    assign buffer_address       = slot_new ? slot_seq[7:0] : request_address;
    assign control_write        = {(32 - CONTROL_BITS)'(0), slot_seq, slot_vl, slot_first, slot_last};

    ram_replay_data u_buffer_low (
        .clk          (clk),
        .enable       (buffer_enable),
        .write_enable (slot_new),
        .address      (buffer_address),
        .write_data   (queue_data[127:0]),
        .read_data    (buffer_data[127:0])
    );

    ram_replay_data u_buffer_high (
        .clk          (clk),
        .enable       (buffer_enable),
        .write_enable (slot_new),
        .address      (buffer_address),
        .write_data   (queue_data[255:128]),
        .read_data    (buffer_data[255:128])
    );

    ram_replay_ctrl u_buffer_control (
        .clk          (clk),
        .enable       (buffer_enable),
        .write_enable (slot_new),
        .address      (buffer_address),
        .write_data   (control_write),
        .read_data    (control_read)
    );

    // Select a new or a replayed flit
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tx_valid  <= 1'b0;
            tx_replay <= 1'b0;
        end
        else begin
            tx_valid  <= running & (slot_new | slot_replay);
            tx_replay <= slot_replay;
        end
    end

    always_ff @(posedge clk) begin
        if (slot_new) begin
            tx_data  <= queue_data;
            tx_seq   <= slot_seq;
            tx_vl    <= slot_vl;
            tx_first <= slot_first;
            tx_last  <= slot_last;
        end
        else if (slot_replay) begin
            tx_data  <= buffer_data;
            tx_seq   <= control_read[16:5];
            tx_vl    <= control_read[4:2];
            tx_first <= control_read[1];
            tx_last  <= control_read[0];
        end
    end

    // CRC, recomputed for a replayed flit from the same fields
    link_crc u_crc (
        .message ({tx_seq, tx_vl, tx_first, tx_last, tx_data}),
        .crc     (tx_crc)
    );

    // Link output registers
    assign sent_new    = running & tx_valid & ~tx_replay;
    assign sent_replay = running & tx_valid & tx_replay;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            lnk_valid <= 1'b0;
            lnk_data  <= 256'd0;
            lnk_vl    <= 3'd0;
            lnk_first <= 1'b0;
            lnk_last  <= 1'b0;
            lnk_seq   <= 12'd0;
            lnk_crc   <= 32'd0;
        end
        else begin
            lnk_valid <= running & tx_valid;
            if (tx_valid) begin
                lnk_data  <= tx_data;
                lnk_vl    <= tx_vl;
                lnk_first <= tx_first;
                lnk_last  <= tx_last;
                lnk_seq   <= tx_seq;
                lnk_crc   <= tx_crc;
            end
        end
    end

endmodule
