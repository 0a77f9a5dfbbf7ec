// ============================================================================
// link_pause.sv  Per-priority pause timers
// ============================================================================

module link_pause (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        running,
    input  logic        link_start,
    input  logic        pause_valid,
    input  logic [7:0]  pause_mask,
    input  logic [15:0] pause_quanta,
    output logic [7:0]  paused
);

    logic [16:0] timer [8];
    logic [7:0]  pause_set;

    assign pause_set = pause_mask & {8{running & pause_valid}};

    // A quantum is two flit times, and a quanta of zero ends the pause
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            for (int priority_index = 0; priority_index < 8; priority_index++) begin
                timer[priority_index]  <= 17'd0;
                paused[priority_index] <= 1'b0;
            end
        end
        else begin
            for (int priority_index = 0; priority_index < 8; priority_index++) begin
                if (pause_set[priority_index]) begin
                    timer[priority_index]  <= {pause_quanta, 1'b0};
                    paused[priority_index] <= pause_quanta != 16'd0;
                end
                else if (link_start) begin
                    timer[priority_index]  <= 17'd0;
                    paused[priority_index] <= 1'b0;
                end
                else if (paused[priority_index]) begin
                    timer[priority_index]  <= timer[priority_index] - 17'd1;
                    paused[priority_index] <= timer[priority_index] != 17'd1;
                end
            end
        end
    end

endmodule
