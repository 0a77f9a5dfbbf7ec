// ============================================================================
// link_registers.sv  Link registers and counters on the register bus
// ============================================================================

module link_registers (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        cfg_req,
    input  logic        cfg_we,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    input  logic        running,
    input  logic        replay_active,
    input  logic [8:0]  unacked,
    input  logic [7:0]  paused,
    input  logic        sent_new,
    input  logic        sent_replay,
    input  logic        nak_accepted,
    input  logic        timeout_fired,
    input  logic        ack_ignored,
    input  logic [8:0]  flits_dropped,
    input  logic        discard_flit,
    output logic        link_enable,
    output logic [15:0] ack_timeout
);

    // Word offsets
    localparam logic [5:0] CTRL            = 6'h00;
    localparam logic [5:0] ACK_TIMEOUT     = 6'h01;
    localparam logic [5:0] STATUS          = 6'h02;
    localparam logic [5:0] PAUSED          = 6'h03;
    localparam logic [5:0] TX_FLITS        = 6'h04;
    localparam logic [5:0] REPLAY_FLITS    = 6'h05;
    localparam logic [5:0] NAKS            = 6'h06;
    localparam logic [5:0] TIMEOUTS        = 6'h07;
    localparam logic [5:0] ACKS_IGNORED    = 6'h08;
    localparam logic [5:0] FLITS_DISCARDED = 6'h09;
    localparam int         COUNTERS        = 6;

    logic                  request_valid;
    logic                  request_write;
    logic [5:0]            request_word;
    logic [15:0]           request_data;
    logic [31:0]           read_value;
    logic [COUNTERS-1:0]   counter_clear;
    logic [8:0]            counter_event [COUNTERS];
    logic [8:0]            counter_step [COUNTERS];
    logic [31:0]           counter [COUNTERS];

    // Request register. Byte offset bits [1:0] are ignored, and no register field lies
    // above bit 15.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            request_valid <= 1'b0;
            request_write <= 1'b0;
            request_word  <= 6'd0;
            request_data  <= 16'd0;
        end
        else begin
            request_valid <= cfg_req;
            request_write <= cfg_we;
            request_word  <= cfg_addr[7:2];
            request_data  <= cfg_wdata[15:0];
        end
    end

    // Control registers
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            link_enable <= 1'b1;
            ack_timeout <= 16'h0400;
        end
        else if (request_valid && request_write) begin
            if (request_word == CTRL) begin
                link_enable <= request_data[0];
            end
            if (request_word == ACK_TIMEOUT) begin
                ack_timeout <= request_data[15:0];
            end
        end
    end

    // Event counters. Events are registered first, because they come late in the cycle
    // from the scheduler and the acknowledgment window. A write clears a counter and wins
    // over the event that reaches it in the same cycle.
    assign counter_event[0] = 9'(sent_new);
    assign counter_event[1] = 9'(sent_replay);
    assign counter_event[2] = 9'(nak_accepted);
    assign counter_event[3] = 9'(timeout_fired);
    assign counter_event[4] = 9'(ack_ignored);
    assign counter_event[5] = flits_dropped + 9'(discard_flit);

    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        assign counter_clear[index] = request_valid && request_write && (request_word == TX_FLITS + 6'(index));

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                counter_step[index] <= 9'd0;
            end
            else begin
                counter_step[index] <= counter_event[index];
            end
        end

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                counter[index] <= 32'd0;
            end
            else if (counter_clear[index]) begin
                counter[index] <= 32'd0;
            end
            else begin
                counter[index] <= counter[index] + 32'(counter_step[index]);
            end
        end
    end

    // Read multiplexer
    always_comb begin
        case (request_word)
            CTRL:            read_value = {31'd0, link_enable};
            ACK_TIMEOUT:     read_value = {16'd0, ack_timeout};
            STATUS:          read_value = {7'd0, unacked, 14'd0, replay_active, running};
            PAUSED:          read_value = {24'd0, paused};
            TX_FLITS:        read_value = counter[0];
            REPLAY_FLITS:    read_value = counter[1];
            NAKS:            read_value = counter[2];
            TIMEOUTS:        read_value = counter[3];
            ACKS_IGNORED:    read_value = counter[4];
            FLITS_DISCARDED: read_value = counter[5];
            default:         read_value = 32'd0;
        endcase
    end

    // Response two cycles after the request
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            cfg_ack   <= 1'b0;
            cfg_rdata <= 32'd0;
        end
        else begin
            cfg_ack   <= request_valid;
            cfg_rdata <= (request_valid && !request_write) ? read_value : 32'd0;
        end
    end

endmodule
