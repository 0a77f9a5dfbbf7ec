// ============================================================================
// ram_replay_ctrl.sv  Replay buffer control word, 256x32 SRAM
// ============================================================================

module ram_replay_ctrl (
    input  logic        clk,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
