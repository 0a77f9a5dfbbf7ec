// ============================================================================
// gyre_ltx.sv  Gyre-LTX top level
// ============================================================================

module gyre_ltx (
    // Clocks, resets and test
    input  logic         clk,
    input  logic         rst_n,
    input  logic         axi_rst_n,
    input  logic         clk_half_en,
    input  logic         scan_en,
    input  logic         test_mode,
    // Bits 19 to 16 of scan_in feed the top's own chains, stitched after synthesis
    // verilator lint_off UNUSEDSIGNAL
    input  logic [19:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [19:0]  scan_out,

    // Ingress port 0
    input  logic         ing0_valid,
    output logic         ing0_ready,
    input  logic [255:0] ing0_data,
    input  logic         ing0_first,
    input  logic         ing0_last,
    input  logic [63:0]  ing0_hdr,

    // Ingress port 1
    input  logic         ing1_valid,
    output logic         ing1_ready,
    input  logic [255:0] ing1_data,
    input  logic         ing1_first,
    input  logic         ing1_last,
    input  logic [63:0]  ing1_hdr,

    // Ingress port 2
    input  logic         ing2_valid,
    output logic         ing2_ready,
    input  logic [255:0] ing2_data,
    input  logic         ing2_first,
    input  logic         ing2_last,
    input  logic [63:0]  ing2_hdr,

    // Ingress port 3
    input  logic         ing3_valid,
    output logic         ing3_ready,
    input  logic [255:0] ing3_data,
    input  logic         ing3_first,
    input  logic         ing3_last,
    input  logic [63:0]  ing3_hdr,

    // Link 0
    output logic         lnk0_valid,
    output logic [255:0] lnk0_data,
    output logic [2:0]   lnk0_vl,
    output logic         lnk0_first,
    output logic         lnk0_last,
    output logic [11:0]  lnk0_seq,
    output logic [31:0]  lnk0_crc,
    output logic         lnk0_active,
    input  logic         rev0_up,
    input  logic [7:0]   rev0_credit,
    input  logic         rev0_ack_valid,
    input  logic [11:0]  rev0_ack_seq,
    input  logic         rev0_nak,
    input  logic         rev0_pause_valid,
    input  logic [7:0]   rev0_pause_mask,
    input  logic [15:0]  rev0_pause_quanta,

    // Link 1
    output logic         lnk1_valid,
    output logic [255:0] lnk1_data,
    output logic [2:0]   lnk1_vl,
    output logic         lnk1_first,
    output logic         lnk1_last,
    output logic [11:0]  lnk1_seq,
    output logic [31:0]  lnk1_crc,
    output logic         lnk1_active,
    input  logic         rev1_up,
    input  logic [7:0]   rev1_credit,
    input  logic         rev1_ack_valid,
    input  logic [11:0]  rev1_ack_seq,
    input  logic         rev1_nak,
    input  logic         rev1_pause_valid,
    input  logic [7:0]   rev1_pause_mask,
    input  logic [15:0]  rev1_pause_quanta,

    // Link 2
    output logic         lnk2_valid,
    output logic [255:0] lnk2_data,
    output logic [2:0]   lnk2_vl,
    output logic         lnk2_first,
    output logic         lnk2_last,
    output logic [11:0]  lnk2_seq,
    output logic [31:0]  lnk2_crc,
    output logic         lnk2_active,
    input  logic         rev2_up,
    input  logic [7:0]   rev2_credit,
    input  logic         rev2_ack_valid,
    input  logic [11:0]  rev2_ack_seq,
    input  logic         rev2_nak,
    input  logic         rev2_pause_valid,
    input  logic [7:0]   rev2_pause_mask,
    input  logic [15:0]  rev2_pause_quanta,

    // Link 3
    output logic         lnk3_valid,
    output logic [255:0] lnk3_data,
    output logic [2:0]   lnk3_vl,
    output logic         lnk3_first,
    output logic         lnk3_last,
    output logic [11:0]  lnk3_seq,
    output logic [31:0]  lnk3_crc,
    output logic         lnk3_active,
    input  logic         rev3_up,
    input  logic [7:0]   rev3_credit,
    input  logic         rev3_ack_valid,
    input  logic [11:0]  rev3_ack_seq,
    input  logic         rev3_nak,
    input  logic         rev3_pause_valid,
    input  logic [7:0]   rev3_pause_mask,
    input  logic [15:0]  rev3_pause_quanta,

    // AXI4-Lite slave
    input  logic         axi_awvalid,
    output logic         axi_awready,
    // Protection and byte-offset bits are ignored
    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0]  axi_awaddr,
    input  logic [2:0]   axi_awprot,
    // verilator lint_on UNUSEDSIGNAL
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [1:0]   axi_bresp,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    // Protection and byte-offset bits are ignored
    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0]  axi_araddr,
    input  logic [2:0]   axi_arprot,
    // verilator lint_on UNUSEDSIGNAL
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp
);

    // Clocks and resets
    logic               axi_clk;
    logic               rst_early_n;
    logic               rst_core_n;
    logic               rst_axi_early_n;
    logic               rst_axi_n;

    // Register access
    logic               register_write;
    logic [5:0]         register_word;
    logic [31:0]        register_write_data;
    logic [3:0]         register_write_strobe;
    logic [31:0]        register_read_data;
    logic               bridge_request;
    logic               bridge_write;
    logic [11:2]        bridge_address;
    logic [31:0]        bridge_write_data;
    logic               bridge_done;
    logic               bridge_error;
    logic [31:0]        bridge_read_data;

    // Core-domain configuration
    logic [31:0]        hash_seed;
    logic [7:0]         ordered_vl;
    logic [12:0]        idle_gap;
    logic               sweep_busy;

    // Crossbar to the partitions
    logic [3:0]         xb_valid;
    logic [3:0][255:0]  xb_data;
    logic [3:0][2:0]    xb_vl;
    logic [3:0]         xb_first;
    logic [3:0]         xb_last;

    // Partition returns
    logic [3:0]         cr_up;
    logic [3:0][7:0]    cr_credit;
    logic [3:0]         cr_free_valid;
    logic [3:0][2:0]    cr_free_vl;
    logic [3:0][7:0]    cr_vl_busy;
    logic [3:0][7:0]    cr_paused;

    // Partition register buses
    logic [3:0]         cfg_req;
    logic               cfg_we;
    logic [7:0]         cfg_addr;
    logic [31:0]        cfg_wdata;
    logic [3:0]         cfg_ack;
    logic [3:0][31:0]   cfg_rdata;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    ltx_clocking u_clocking (
        .clk             (clk),
        .rst_n           (rst_n),
        .axi_rst_n       (axi_rst_n),
        .clk_half_en     (clk_half_en),
        .test_mode       (test_mode),
        .axi_clk         (axi_clk),
        .rst_early_n     (rst_early_n),
        .rst_core_n      (rst_core_n),
        .rst_axi_early_n (rst_axi_early_n),
        .rst_axi_n       (rst_axi_n)
    );

    // ========================================================================
    // Registers
    // ========================================================================

    ltx_axi_slave u_axi_slave (
        .axi_clk               (axi_clk),
        .rst_axi_early_n       (rst_axi_early_n),
        .rst_axi_n             (rst_axi_n),
        .axi_awvalid           (axi_awvalid),
        .axi_awready           (axi_awready),
        .axi_awaddr            (axi_awaddr[11:2]),
        .axi_wvalid            (axi_wvalid),
        .axi_wready            (axi_wready),
        .axi_wdata             (axi_wdata),
        .axi_wstrb             (axi_wstrb),
        .axi_bvalid            (axi_bvalid),
        .axi_bready            (axi_bready),
        .axi_bresp             (axi_bresp),
        .axi_arvalid           (axi_arvalid),
        .axi_arready           (axi_arready),
        .axi_araddr            (axi_araddr[11:2]),
        .axi_rvalid            (axi_rvalid),
        .axi_rready            (axi_rready),
        .axi_rdata             (axi_rdata),
        .axi_rresp             (axi_rresp),
        .register_write        (register_write),
        .register_word         (register_word),
        .register_write_data   (register_write_data),
        .register_write_strobe (register_write_strobe),
        .register_read_data    (register_read_data),
        .bridge_request        (bridge_request),
        .bridge_write          (bridge_write),
        .bridge_address        (bridge_address),
        .bridge_write_data     (bridge_write_data),
        .bridge_done           (bridge_done),
        .bridge_error          (bridge_error),
        .bridge_read_data      (bridge_read_data)
    );

    ltx_regs u_regs (
        .axi_clk      (axi_clk),
        .rst_axi_n    (rst_axi_n),
        .clk          (clk),
        .rst_core_n   (rst_core_n),
        .write        (register_write),
        .word_address (register_word),
        .write_data   (register_write_data),
        .write_strobe (register_write_strobe),
        .read_data    (register_read_data),
        .hash_seed    (hash_seed),
        .ordered_vl   (ordered_vl),
        .idle_gap     (idle_gap)
    );

    ltx_bridge u_bridge (
        .clk        (clk),
        .rst_core_n (rst_core_n),
        .rst_axi_n  (rst_axi_n),
        .request    (bridge_request),
        .write      (bridge_write),
        .address    (bridge_address),
        .write_data (bridge_write_data),
        .done       (bridge_done),
        .error      (bridge_error),
        .read_data  (bridge_read_data),
        .sweep_busy (sweep_busy),
        .link_up    (cr_up),
        .cfg_req    (cfg_req),
        .cfg_we     (cfg_we),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_ack    (cfg_ack),
        .cfg_rdata  (cfg_rdata)
    );

    // ========================================================================
    // Ingress, flowsets, allocator and crossbar
    // ========================================================================

    ltx_datapath u_datapath (
        .clk           (clk),
        .rst_early_n   (rst_early_n),
        .rst_core_n    (rst_core_n),
        .hash_seed     (hash_seed),
        .ordered_vl    (ordered_vl),
        .idle_gap      (idle_gap),
        .sweep_busy    (sweep_busy),
        .ing_valid     ({ing3_valid, ing2_valid, ing1_valid, ing0_valid}),
        .ing_ready     ({ing3_ready, ing2_ready, ing1_ready, ing0_ready}),
        .ing_data      ({ing3_data, ing2_data, ing1_data, ing0_data}),
        .ing_first     ({ing3_first, ing2_first, ing1_first, ing0_first}),
        .ing_last      ({ing3_last, ing2_last, ing1_last, ing0_last}),
        .ing_hdr       ({ing3_hdr, ing2_hdr, ing1_hdr, ing0_hdr}),
        .xb_valid      (xb_valid),
        .xb_data       (xb_data),
        .xb_vl         (xb_vl),
        .xb_first      (xb_first),
        .xb_last       (xb_last),
        .cr_up         (cr_up),
        .cr_credit     (cr_credit),
        .cr_free_valid (cr_free_valid),
        .cr_free_vl    (cr_free_vl),
        .cr_vl_busy    (cr_vl_busy),
        .cr_paused     (cr_paused)
    );

    // ========================================================================
    // Link partitions
    // ========================================================================

    gyre_link u_link0 (
        .clk              (clk),
        .rst_sync_n       (rst_core_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[3:0]),
        .scan_out         (scan_out[3:0]),
        .xb_valid         (xb_valid[0]),
        .xb_data          (xb_data[0]),
        .xb_vl            (xb_vl[0]),
        .xb_first         (xb_first[0]),
        .xb_last          (xb_last[0]),
        .cr_up            (cr_up[0]),
        .cr_credit        (cr_credit[0]),
        .cr_free_valid    (cr_free_valid[0]),
        .cr_free_vl       (cr_free_vl[0]),
        .cr_vl_busy       (cr_vl_busy[0]),
        .cr_paused        (cr_paused[0]),
        .cfg_req          (cfg_req[0]),
        .cfg_we           (cfg_we),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_ack          (cfg_ack[0]),
        .cfg_rdata        (cfg_rdata[0]),
        .lnk_valid        (lnk0_valid),
        .lnk_data         (lnk0_data),
        .lnk_vl           (lnk0_vl),
        .lnk_first        (lnk0_first),
        .lnk_last         (lnk0_last),
        .lnk_seq          (lnk0_seq),
        .lnk_crc          (lnk0_crc),
        .lnk_active       (lnk0_active),
        .rev_up           (rev0_up),
        .rev_credit       (rev0_credit),
        .rev_ack_valid    (rev0_ack_valid),
        .rev_ack_seq      (rev0_ack_seq),
        .rev_nak          (rev0_nak),
        .rev_pause_valid  (rev0_pause_valid),
        .rev_pause_mask   (rev0_pause_mask),
        .rev_pause_quanta (rev0_pause_quanta)
    );

    gyre_link u_link1 (
        .clk              (clk),
        .rst_sync_n       (rst_core_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[7:4]),
        .scan_out         (scan_out[7:4]),
        .xb_valid         (xb_valid[1]),
        .xb_data          (xb_data[1]),
        .xb_vl            (xb_vl[1]),
        .xb_first         (xb_first[1]),
        .xb_last          (xb_last[1]),
        .cr_up            (cr_up[1]),
        .cr_credit        (cr_credit[1]),
        .cr_free_valid    (cr_free_valid[1]),
        .cr_free_vl       (cr_free_vl[1]),
        .cr_vl_busy       (cr_vl_busy[1]),
        .cr_paused        (cr_paused[1]),
        .cfg_req          (cfg_req[1]),
        .cfg_we           (cfg_we),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_ack          (cfg_ack[1]),
        .cfg_rdata        (cfg_rdata[1]),
        .lnk_valid        (lnk1_valid),
        .lnk_data         (lnk1_data),
        .lnk_vl           (lnk1_vl),
        .lnk_first        (lnk1_first),
        .lnk_last         (lnk1_last),
        .lnk_seq          (lnk1_seq),
        .lnk_crc          (lnk1_crc),
        .lnk_active       (lnk1_active),
        .rev_up           (rev1_up),
        .rev_credit       (rev1_credit),
        .rev_ack_valid    (rev1_ack_valid),
        .rev_ack_seq      (rev1_ack_seq),
        .rev_nak          (rev1_nak),
        .rev_pause_valid  (rev1_pause_valid),
        .rev_pause_mask   (rev1_pause_mask),
        .rev_pause_quanta (rev1_pause_quanta)
    );

    gyre_link u_link2 (
        .clk              (clk),
        .rst_sync_n       (rst_core_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[11:8]),
        .scan_out         (scan_out[11:8]),
        .xb_valid         (xb_valid[2]),
        .xb_data          (xb_data[2]),
        .xb_vl            (xb_vl[2]),
        .xb_first         (xb_first[2]),
        .xb_last          (xb_last[2]),
        .cr_up            (cr_up[2]),
        .cr_credit        (cr_credit[2]),
        .cr_free_valid    (cr_free_valid[2]),
        .cr_free_vl       (cr_free_vl[2]),
        .cr_vl_busy       (cr_vl_busy[2]),
        .cr_paused        (cr_paused[2]),
        .cfg_req          (cfg_req[2]),
        .cfg_we           (cfg_we),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_ack          (cfg_ack[2]),
        .cfg_rdata        (cfg_rdata[2]),
        .lnk_valid        (lnk2_valid),
        .lnk_data         (lnk2_data),
        .lnk_vl           (lnk2_vl),
        .lnk_first        (lnk2_first),
        .lnk_last         (lnk2_last),
        .lnk_seq          (lnk2_seq),
        .lnk_crc          (lnk2_crc),
        .lnk_active       (lnk2_active),
        .rev_up           (rev2_up),
        .rev_credit       (rev2_credit),
        .rev_ack_valid    (rev2_ack_valid),
        .rev_ack_seq      (rev2_ack_seq),
        .rev_nak          (rev2_nak),
        .rev_pause_valid  (rev2_pause_valid),
        .rev_pause_mask   (rev2_pause_mask),
        .rev_pause_quanta (rev2_pause_quanta)
    );

    gyre_link u_link3 (
        .clk              (clk),
        .rst_sync_n       (rst_core_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[15:12]),
        .scan_out         (scan_out[15:12]),
        .xb_valid         (xb_valid[3]),
        .xb_data          (xb_data[3]),
        .xb_vl            (xb_vl[3]),
        .xb_first         (xb_first[3]),
        .xb_last          (xb_last[3]),
        .cr_up            (cr_up[3]),
        .cr_credit        (cr_credit[3]),
        .cr_free_valid    (cr_free_valid[3]),
        .cr_free_vl       (cr_free_vl[3]),
        .cr_vl_busy       (cr_vl_busy[3]),
        .cr_paused        (cr_paused[3]),
        .cfg_req          (cfg_req[3]),
        .cfg_we           (cfg_we),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_ack          (cfg_ack[3]),
        .cfg_rdata        (cfg_rdata[3]),
        .lnk_valid        (lnk3_valid),
        .lnk_data         (lnk3_data),
        .lnk_vl           (lnk3_vl),
        .lnk_first        (lnk3_first),
        .lnk_last         (lnk3_last),
        .lnk_seq          (lnk3_seq),
        .lnk_crc          (lnk3_crc),
        .lnk_active       (lnk3_active),
        .rev_up           (rev3_up),
        .rev_credit       (rev3_credit),
        .rev_ack_valid    (rev3_ack_valid),
        .rev_ack_seq      (rev3_ack_seq),
        .rev_nak          (rev3_nak),
        .rev_pause_valid  (rev3_pause_valid),
        .rev_pause_mask   (rev3_pause_mask),
        .rev_pause_quanta (rev3_pause_quanta)
    );

    // ========================================================================
    // Scan
    // ========================================================================

    // Top chains, tied low until scan insertion
    assign scan_out[19:16] = 4'd0;

endmodule
