// ============================================================================
// ltx_axi_slave.sv  AXI4-Lite slave with address decode
// ============================================================================

module ltx_axi_slave (
    input  logic        axi_clk,
    input  logic        rst_axi_early_n,
    input  logic        rst_axi_n,

    // AXI4-Lite slave
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [11:2] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [11:2] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    // Top registers
    output logic        register_write,
    output logic [5:0]  register_word,
    output logic [31:0] register_write_data,
    output logic [3:0]  register_write_strobe,
    input  logic [31:0] register_read_data,

    // Core-domain registers through the bridge
    output logic        bridge_request,
    output logic        bridge_write,
    output logic [11:2] bridge_address,
    output logic [31:0] bridge_write_data,
    input  logic        bridge_done,
    input  logic        bridge_error,
    input  logic [31:0] bridge_read_data
);

    localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
    localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
    localparam logic [1:0] RESPONSE_DECERR = 2'b11;

    localparam logic [3:0] LAST_LINK_BLOCK = 4'h4;
    localparam logic [5:0] WORD_STATUS     = 6'h01;

    typedef enum logic [2:0] {
        IDLE,
        WRITE_ACCEPT,
        READ_ACCEPT,
        BRIDGE_WAIT,
        WRITE_RESPONSE,
        READ_RESPONSE
    } slave_state_t;

    slave_state_t state;
    slave_state_t state_next;

    logic        write_start;
    logic        read_start;
    logic        accepting;
    logic        write_q;
    logic [11:2] address_q;
    logic [31:0] write_data_q;
    logic [3:0]  write_strobe_q;
    logic        top_block;
    logic        unmapped;
    logic        core_register;
    logic [1:0]  response;
    logic [31:0] read_data;
    logic        response_load;
    logic        write_ready_q;

    // Start of an access, write first
    assign write_start = axi_awvalid & axi_wvalid;
    assign read_start  = axi_arvalid & ~write_start;

    // Address decode
    assign top_block     = (address_q[11:8] == 4'h0);
    assign unmapped      = (address_q[11:8] > LAST_LINK_BLOCK);
    assign core_register = ~unmapped & (~top_block | (address_q[7:2] == WORD_STATUS));

    // Next state
    assign accepting = (state == WRITE_ACCEPT) | (state == READ_ACCEPT);

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (write_start) begin
                    state_next = WRITE_ACCEPT;
                end
                else if (read_start) begin
                    state_next = READ_ACCEPT;
                end
            end
            WRITE_ACCEPT,
            READ_ACCEPT: begin
                if (core_register) begin
                    state_next = BRIDGE_WAIT;
                end
                else if (write_q) begin
                    state_next = WRITE_RESPONSE;
                end
                else begin
                    state_next = READ_RESPONSE;
                end
            end
            BRIDGE_WAIT: begin
                if (bridge_done && write_q) begin
                    state_next = WRITE_RESPONSE;
                end
                else if (bridge_done) begin
                    state_next = READ_RESPONSE;
                end
            end
            WRITE_RESPONSE: begin
                if (axi_bready) begin
                    state_next = IDLE;
                end
            end
            READ_RESPONSE: begin
                if (axi_rready) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge axi_clk) begin
        if (!rst_axi_n) begin
            state <= IDLE;
        end
        else begin
            state <= state_next;
        end
    end

    // Handshake outputs
    // They take the early reset so that no transfer is accepted at the edge
    // where the state machine enters reset, and the late one as well so that
    // they stay low at the release edge where the state machine is still held.
    always_ff @(posedge axi_clk) begin
        if (!rst_axi_early_n || !rst_axi_n) begin
            write_ready_q <= 1'b0;
            axi_arready   <= 1'b0;
            axi_bvalid    <= 1'b0;
            axi_rvalid    <= 1'b0;
        end
        else begin
            write_ready_q <= (state_next == WRITE_ACCEPT);
            axi_arready   <= (state_next == READ_ACCEPT);
            axi_bvalid    <= (state_next == WRITE_RESPONSE);
            axi_rvalid    <= (state_next == READ_RESPONSE);
        end
    end

    assign axi_awready = write_ready_q;
    assign axi_wready  = write_ready_q;

    // Access capture, while the payload is held valid
    always_ff @(posedge axi_clk) begin
        if (state == IDLE && write_start) begin
            write_q        <= 1'b1;
            address_q      <= axi_awaddr;
            write_data_q   <= axi_wdata;
            write_strobe_q <= axi_wstrb;
        end
        else if (state == IDLE && read_start) begin
            write_q   <= 1'b0;
            address_q <= axi_araddr;
        end
    end

    // Top registers, written at the handshake edge
    assign register_write        = (state == WRITE_ACCEPT) & top_block;
    assign register_word         = address_q[7:2];
    assign register_write_data   = write_data_q;
    assign register_write_strobe = write_strobe_q;

    // Bridge request, held until the bridge is done
    always_ff @(posedge axi_clk) begin
        if (!rst_axi_n) begin
            bridge_request <= 1'b0;
        end
        else begin
            bridge_request <= (state_next == BRIDGE_WAIT);
        end
    end

    assign bridge_write      = write_q;
    assign bridge_address    = address_q;
    assign bridge_write_data = write_data_q;

    // Response
    always_comb begin
        if (state == BRIDGE_WAIT) begin
            response = bridge_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
        end
        else if (unmapped) begin
            response = RESPONSE_DECERR;
        end
        else begin
            response = RESPONSE_OKAY;
        end
    end

    // Read data is zero with every error response
    always_comb begin
        if (state == BRIDGE_WAIT) begin
            read_data = bridge_read_data;
        end
        else if (top_block) begin
            read_data = register_read_data;
        end
        else begin
            read_data = 32'd0;
        end
    end

    assign response_load = (accepting & ~core_register) | ((state == BRIDGE_WAIT) & bridge_done);

    always_ff @(posedge axi_clk) begin
        if (!rst_axi_n) begin
            axi_bresp <= RESPONSE_OKAY;
            axi_rresp <= RESPONSE_OKAY;
            axi_rdata <= 32'd0;
        end
        else if (response_load && write_q) begin
            axi_bresp <= response;
        end
        else if (response_load) begin
            axi_rresp <= response;
            axi_rdata <= read_data;
        end
    end

endmodule
