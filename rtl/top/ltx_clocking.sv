// ============================================================================
// ltx_clocking.sv  AXI clock gate and reset synchronizers
// ============================================================================

module ltx_clocking (
    input  logic clk,
    input  logic rst_n,
    input  logic axi_rst_n,
    input  logic clk_half_en,
    input  logic test_mode,
    output logic axi_clk,
    output logic rst_early_n,
    output logic rst_core_n,
    output logic rst_axi_early_n,
    output logic rst_axi_n
);

    logic half_enable_q;
    logic pass;
    logic pass_q;

    // Core reset
    reset_sync u_core_reset_sync (
        .clk         (clk),
        .rst_async_n (rst_n),
        .rst_sync_n  (rst_early_n)
    );

    always_ff @(posedge clk) begin
        rst_core_n <= rst_early_n;
    end

    // AXI clock enable
    always_ff @(posedge clk) begin
        half_enable_q <= clk_half_en;
    end

    assign pass = half_enable_q & ~pass_q;

    // In core reset the last-pass flag loads the registered phase rather than
    // clearing. A clear would let a phase input held high pass a pulse in
    // every reset cycle. Loading the phase still blocks the cycle after every
    // passed pulse, and it leaves no unknown state after power-up.
    always_ff @(posedge clk) begin
        if (!rst_core_n) begin
            pass_q <= half_enable_q;
        end
        else begin
            pass_q <= pass;
        end
    end

    // AXI clock gate
    clock_gate u_axi_clock_gate (
        .clk         (clk),
        .enable      (pass),
        .test_enable (test_mode),
        .gated_clk   (axi_clk)
    );

    // AXI reset
    reset_sync u_axi_reset_sync (
        .clk         (axi_clk),
        .rst_async_n (axi_rst_n),
        .rst_sync_n  (rst_axi_early_n)
    );

    always_ff @(posedge axi_clk) begin
        rst_axi_n <= rst_axi_early_n;
    end

endmodule
