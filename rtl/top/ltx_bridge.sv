// ============================================================================
// ltx_bridge.sv  Register bus bridge to the link partitions
// ============================================================================

module ltx_bridge (
    input  logic             clk,
    input  logic             rst_core_n,
    input  logic             rst_axi_n,

    // Access from the AXI4-Lite slave
    input  logic             request,
    input  logic             write,
    input  logic [11:2]      address,
    input  logic [31:0]      write_data,
    output logic             done,
    output logic             error,
    output logic [31:0]      read_data,

    // Core status
    input  logic             sweep_busy,
    input  logic [3:0]       link_up,

    // Register buses of the partitions
    output logic [3:0]       cfg_req,
    output logic             cfg_we,
    output logic [7:0]       cfg_addr,
    output logic [31:0]      cfg_wdata,
    input  logic [3:0]       cfg_ack,
    input  logic [3:0][31:0] cfg_rdata
);

    logic        waiting;
    logic        status_access;
    logic [3:0]  link_select;
    logic        link_ack;
    logic [31:0] link_read_data;
    logic [31:0] status_word;

    // Target decode, from the address that the slave holds
    assign status_access = (address[11:8] == 4'h0);

    assign link_select[0] = (address[11:8] == 4'h1);
    assign link_select[1] = (address[11:8] == 4'h2);
    assign link_select[2] = (address[11:8] == 4'h3);
    assign link_select[3] = (address[11:8] == 4'h4);

    // Selected partition response
    assign link_ack = |(cfg_ack & link_select);

    always_comb begin
        link_read_data = 32'd0;
        for (int link = 0; link < 4; link++) begin
            link_read_data = link_read_data | (cfg_rdata[link] & {32{link_select[link]}});
        end
    end

    // STATUS
    assign status_word = {24'd0, link_up, 3'd0, sweep_busy};

    // Access sequence
    // In core reset the bridge drops any partition access and answers the
    // held request with SLVERR, including one already done but not yet
    // taken by the slave, because the reset clears what that access did.
    always_ff @(posedge clk) begin
        if (!rst_axi_n) begin
            waiting <= 1'b0;
            done    <= 1'b0;
            cfg_req <= 4'd0;
        end
        else if (!rst_core_n) begin
            waiting   <= 1'b0;
            done      <= request;
            error     <= 1'b1;
            read_data <= 32'd0;
            cfg_req   <= 4'd0;
        end
        else begin
            cfg_req <= 4'd0;
            if (done) begin
                done <= request;
            end
            else if (waiting && link_ack) begin
                waiting   <= 1'b0;
                done      <= 1'b1;
                error     <= 1'b0;
                read_data <= link_read_data;
            end
            else if (!waiting && request && status_access) begin
                done      <= 1'b1;
                error     <= 1'b0;
                read_data <= status_word;
            end
            else if (!waiting && request) begin
                waiting   <= 1'b1;
                cfg_req   <= link_select;
                cfg_we    <= write;
                cfg_addr  <= {address[7:2], 2'b00};
                cfg_wdata <= write_data;
            end
        end
    end

endmodule
