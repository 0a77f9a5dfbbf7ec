// ============================================================================
// link_reverse_input.sv  Input register for the reverse channel
// ============================================================================

module link_reverse_input (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        rev_up,
    input  logic [7:0]  rev_credit,
    input  logic        rev_ack_valid,
    input  logic [11:0] rev_ack_seq,
    input  logic        rev_nak,
    input  logic        rev_pause_valid,
    input  logic [7:0]  rev_pause_mask,
    input  logic [15:0] rev_pause_quanta,
    output logic        partner_up,
    output logic [7:0]  credit,
    output logic        ack_valid,
    output logic [11:0] ack_seq,
    output logic        nak,
    output logic        pause_valid,
    output logic [7:0]  pause_mask,
    output logic [15:0] pause_quanta
);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            partner_up   <= 1'b0;
            credit       <= 8'd0;
            ack_valid    <= 1'b0;
            ack_seq      <= 12'd0;
            nak          <= 1'b0;
            pause_valid  <= 1'b0;
            pause_mask   <= 8'd0;
            pause_quanta <= 16'd0;
        end
        else begin
            partner_up   <= rev_up;
            credit       <= rev_credit;
            ack_valid    <= rev_ack_valid;
            ack_seq      <= rev_ack_seq;
            nak          <= rev_nak;
            pause_valid  <= rev_pause_valid;
            pause_mask   <= rev_pause_mask;
            pause_quanta <= rev_pause_quanta;
        end
    end

endmodule
