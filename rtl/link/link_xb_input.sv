// ============================================================================
// link_xb_input.sv  Input register for flits from the crossbar
// ============================================================================

module link_xb_input (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         xb_valid,
    input  logic [255:0] xb_data,
    input  logic [2:0]   xb_vl,
    input  logic         xb_last,
    output logic         flit_valid,
    output logic [255:0] flit_data,
    output logic [2:0]   flit_vl,
    output logic         flit_last
);

    // Flit valid and control
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            flit_valid <= 1'b0;
            flit_vl    <= 3'd0;
            flit_last  <= 1'b0;
        end
        else begin
            flit_valid <= xb_valid;
            flit_vl    <= xb_vl;
            flit_last  <= xb_last;
        end
    end

    // Flit data, used only with flit_valid
    always_ff @(posedge clk) begin
        flit_data <= xb_data;
    end

endmodule
