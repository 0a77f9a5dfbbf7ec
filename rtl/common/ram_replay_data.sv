// ============================================================================
// ram_replay_data.sv  Replay buffer data half, 256x128 SRAM
// ============================================================================

module ram_replay_data (
    input  logic         clk,
    input  logic         enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
