// ============================================================================
// link_egress_queue.sv  Egress queue, a 16-flit ring for each VL
// ============================================================================

module link_egress_queue (
    input  logic            clk,
    input  logic            reset_n,
    input  logic            flit_valid,
    input  logic [255:0]    flit_data,
    input  logic [2:0]      flit_vl,
    input  logic            flit_last,
    input  logic [7:0][3:0] read_pointer,
    input  logic            read_enable,
    input  logic [6:0]      read_address,
    output logic [7:0]      head_last,
    output logic [255:0]    read_data
);

    localparam int SLICES = 4;

    logic [3:0]   write_position [8];
    logic [6:0]   write_address;
    logic [127:0] last_flag;

    // Write pointers, one ring of 16 entries for each VL
    assign write_address = {flit_vl, write_position[flit_vl]};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            for (int vl = 0; vl < 8; vl++) begin
                write_position[vl] <= 4'd0;
            end
        end
        else if (flit_valid) begin
            write_position[flit_vl] <= write_address[3:0] + 4'd1;
        end
    end

    // Last flags beside the SRAM, so that the scheduler sees a packet end as it picks
    always_ff @(posedge clk) begin
        if (flit_valid) begin
            last_flag[write_address] <= flit_last;
        end
    end

    for (genvar vl = 0; vl < 8; vl++) begin : g_lane
        assign head_last[vl] = last_flag[{3'(vl), read_pointer[vl]}];
    end

    // Flit storage, one 64-bit slice in each register file
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        ram_egress u_ram (
            .clk           (clk),
            .write_enable  (flit_valid),
            .write_address (write_address),
            .write_data    (flit_data[64 * slice +: 64]),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (read_data[64 * slice +: 64])
        );
    end

endmodule
