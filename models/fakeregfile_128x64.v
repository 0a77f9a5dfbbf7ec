// ============================================================================
// fakeregfile_128x64.v  Behavioural model of the 128x64 two-port register file
// ============================================================================

module fakeregfile_128x64 (
    input  wire        wclk,
    input  wire        rclk,
    input  wire        wen_in,
    input  wire        ren_in,
    input  wire [6:0]  waddr_in,
    input  wire [6:0]  raddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] memory [0:127];

    // Write port, bit mask high writes
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
        end
    end

    // Read port, a read of the address being written returns the old word
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
