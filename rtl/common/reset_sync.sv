// ============================================================================
// reset_sync.sv  Asynchronous-assert, synchronous-release reset synchronizer
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_async_n,
    output logic rst_sync_n
);

    logic release_stage;

    // These are the only registers of the design with an asynchronous reset,
    // and they are kept out of the scan chains.
    always_ff @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            release_stage <= 1'b0;
            rst_sync_n    <= 1'b0;
        end
        else begin
            release_stage <= 1'b1;
            rst_sync_n    <= release_stage;
        end
    end

endmodule
