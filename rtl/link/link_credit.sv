// ============================================================================
// link_credit.sv  Credit, free slot and lane status return to the top
// ============================================================================

module link_credit (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       running,
    input  logic [7:0] credit,
    input  logic       free_valid,
    input  logic [2:0] free_vl,
    input  logic [7:0] vl_busy,
    input  logic [7:0] paused,
    output logic       cr_up,
    output logic [7:0] cr_credit,
    output logic       cr_free_valid,
    output logic [2:0] cr_free_vl,
    output logic [7:0] cr_vl_busy,
    output logic [7:0] cr_paused
);

    logic       up_stage;
    logic [7:0] credit_stage;

    // A credit passes exactly the input register, this stage and the output register,
    // because the top counts on that latency. The link state takes the same path.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            up_stage     <= 1'b0;
            credit_stage <= 8'd0;
        end
        else begin
            up_stage     <= running;
            credit_stage <= credit & {8{running}};
        end
    end

    // Output registers
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            cr_up         <= 1'b0;
            cr_credit     <= 8'd0;
            cr_free_valid <= 1'b0;
            cr_free_vl    <= 3'd0;
            cr_vl_busy    <= 8'd0;
            cr_paused     <= 8'd0;
        end
        else begin
            cr_up         <= up_stage;
            cr_credit     <= credit_stage;
            cr_free_valid <= free_valid;
            cr_free_vl    <= free_vl;
            cr_vl_busy    <= vl_busy;
            cr_paused     <= paused;
        end
    end

endmodule
