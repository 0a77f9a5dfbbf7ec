// ============================================================================
// link_control.sv  Link active hold-off, running state, start and stop
// ============================================================================

module link_control (
    input  logic clk,
    input  logic reset_n,
    input  logic link_enable,
    input  logic partner_up,
    input  logic discard_busy,
    output logic lnk_active,
    output logic running,
    output logic link_start,
    output logic link_stop
);

    localparam int HOLDOFF_CYCLES = 256;

    logic [7:0] holdoff_count;
    logic       holdoff_done;
    logic       running_last;
    logic       active_next;
    logic       active_fall;

    // Active request and its fall
    assign active_next = holdoff_done & link_enable & ~discard_busy;
    assign active_fall = lnk_active & ~active_next;

    // Hold-off after reset and after every stop
    // A stop restarts the hold-off, so credits and acknowledgments still in
    // flight from the partner arrive while the link is down and are ignored.
    always_ff @(posedge clk) begin
        if (!reset_n || active_fall) begin
            holdoff_count <= 8'd0;
            holdoff_done  <= 1'b0;
        end
        else if (!holdoff_done) begin
            holdoff_count <= holdoff_count + 8'd1;
            holdoff_done  <= holdoff_count == 8'(HOLDOFF_CYCLES - 1);
        end
    end

    // Link active output register
    // Held low while a cut packet is discarded, so that its flits leave the
    // top's occupancy before the partner returns its buffer as credit.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            lnk_active <= 1'b0;
        end
        else begin
            lnk_active <= active_next;
        end
    end

    // Running state and its edges
    assign running = lnk_active & partner_up;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            running_last <= 1'b0;
        end
        else begin
            running_last <= running;
        end
    end

    assign link_start = running & ~running_last;
    assign link_stop  = ~running & running_last;

endmodule
