// ============================================================================
// ram_egress.sv  Egress queue slice, 128x64 two-port register file
// ============================================================================

module ram_egress (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data
);

    fakeregfile_128x64 u_macro (
        .wclk      (clk),
        .rclk      (clk),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .waddr_in  (write_address),
        .raddr_in  (read_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data)
    );

endmodule
