// ============================================================================
// ltx_regs.sv  Top registers and their core-domain copies
// ============================================================================

module ltx_regs (
    input  logic        axi_clk,
    input  logic        rst_axi_n,
    input  logic        clk,
    input  logic        rst_core_n,

    // Access from the AXI4-Lite slave
    input  logic        write,
    input  logic [5:0]  word_address,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strobe,
    output logic [31:0] read_data,

    // Core-domain copies
    output logic [31:0] hash_seed,
    output logic [7:0]  ordered_vl,
    output logic [12:0] idle_gap
);

    localparam logic [5:0]  WORD_ID         = 6'h00;
    localparam logic [5:0]  WORD_HASH_SEED  = 6'h02;
    localparam logic [5:0]  WORD_ORDERED_VL = 6'h03;
    localparam logic [5:0]  WORD_IDLE_GAP   = 6'h04;

    localparam logic [31:0] BLOCK_ID        = 32'h4C54_5801;
    localparam logic [31:0] HASH_SEED_RESET = 32'h0000_0000;
    localparam logic [7:0]  ORDERED_VL_RESET = 8'h0F;
    localparam logic [12:0] IDLE_GAP_RESET  = 13'h0040;
    localparam logic [12:0] IDLE_GAP_LEAST  = 13'd4;

    logic [31:0] strobe_mask;
    logic [31:0] hash_seed_q;
    logic [7:0]  ordered_vl_q;
    logic [12:0] idle_gap_q;
    logic [31:0] hash_seed_next;
    logic [7:0]  ordered_vl_next;
    logic [12:0] idle_gap_next;
    logic [12:0] idle_gap_effective;

    // Byte lanes
    assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

    assign hash_seed_next  = (hash_seed_q & ~strobe_mask) | (write_data & strobe_mask);
    assign ordered_vl_next = (ordered_vl_q & ~strobe_mask[7:0]) | (write_data[7:0] & strobe_mask[7:0]);
    assign idle_gap_next   = (idle_gap_q & ~strobe_mask[12:0]) | (write_data[12:0] & strobe_mask[12:0]);

    // AXI-domain registers
    always_ff @(posedge axi_clk) begin
        if (!rst_axi_n) begin
            hash_seed_q  <= HASH_SEED_RESET;
            ordered_vl_q <= ORDERED_VL_RESET;
            idle_gap_q   <= IDLE_GAP_RESET;
        end
        else if (write) begin
            if (word_address == WORD_HASH_SEED) begin
                hash_seed_q <= hash_seed_next;
            end
            if (word_address == WORD_ORDERED_VL) begin
                ordered_vl_q <= ordered_vl_next;
            end
            if (word_address == WORD_IDLE_GAP) begin
                idle_gap_q <= idle_gap_next;
            end
        end
    end

    // Read multiplexer
    always_comb begin
        case (word_address)
            WORD_ID: begin
                read_data = BLOCK_ID;
            end
            WORD_HASH_SEED: begin
                read_data = hash_seed_q;
            end
            WORD_ORDERED_VL: begin
                read_data = {24'd0, ordered_vl_q};
            end
            WORD_IDLE_GAP: begin
                read_data = {19'd0, idle_gap_q};
            end
            default: begin
                read_data = 32'd0;
            end
        endcase
    end

    // A gap programmed below the least legal value is raised to it here, so
    // the datapath receives the effective gap
    assign idle_gap_effective = (idle_gap_q < IDLE_GAP_LEAST) ? IDLE_GAP_LEAST : idle_gap_q;

    // Core-domain copies, loaded in every cycle of a core reset and held
    // while the core runs, so no write moves a flow in mid-traffic
    always_ff @(posedge clk) begin
        if (!rst_core_n) begin
            hash_seed  <= hash_seed_q;
            ordered_vl <= ordered_vl_q;
            idle_gap   <= idle_gap_effective;
        end
    end

endmodule
