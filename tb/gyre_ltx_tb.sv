// ============================================================================
// gyre_ltx_tb.sv  Self-checking top-level testbench of gyre_ltx
// ============================================================================

module gyre_ltx_tb;

  import ltx_ref_pkg::*;
  import ltx_scoreboard_pkg::*;
  import ltx_partner_pkg::*;
  import ltx_ingress_pkg::*;
  import ltx_axi_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        clk_half_en;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  logic         ing_valid  [PORTS];
  logic         ing_ready  [PORTS];
  logic [255:0] ing_data   [PORTS];
  logic         ing_first  [PORTS];
  logic         ing_last   [PORTS];
  logic [63:0]  ing_header [PORTS];

  logic         lnk_valid  [LINKS];
  logic [255:0] lnk_data   [LINKS];
  logic [2:0]   lnk_vl     [LINKS];
  logic         lnk_first  [LINKS];
  logic         lnk_last   [LINKS];
  logic [11:0]  lnk_seq    [LINKS];
  logic [31:0]  lnk_crc    [LINKS];
  logic         lnk_active [LINKS];

  logic         rev_up           [LINKS];
  logic [7:0]   rev_credit       [LINKS];
  logic         rev_ack_valid    [LINKS];
  logic [11:0]  rev_ack_seq      [LINKS];
  logic         rev_nak          [LINKS];
  logic         rev_pause_valid  [LINKS];
  logic [7:0]   rev_pause_mask   [LINKS];
  logic [15:0]  rev_pause_quanta [LINKS];

  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic [2:0]  axi_awprot;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  gyre_ltx dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .clk_half_en (clk_half_en),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ing0_valid         (ing_valid[0]),
    .ing0_ready         (ing_ready[0]),
    .ing0_data          (ing_data[0]),
    .ing0_first         (ing_first[0]),
    .ing0_last          (ing_last[0]),
    .ing0_hdr           (ing_header[0]),
    .ing1_valid         (ing_valid[1]),
    .ing1_ready         (ing_ready[1]),
    .ing1_data          (ing_data[1]),
    .ing1_first         (ing_first[1]),
    .ing1_last          (ing_last[1]),
    .ing1_hdr           (ing_header[1]),
    .ing2_valid         (ing_valid[2]),
    .ing2_ready         (ing_ready[2]),
    .ing2_data          (ing_data[2]),
    .ing2_first         (ing_first[2]),
    .ing2_last          (ing_last[2]),
    .ing2_hdr           (ing_header[2]),
    .ing3_valid         (ing_valid[3]),
    .ing3_ready         (ing_ready[3]),
    .ing3_data          (ing_data[3]),
    .ing3_first         (ing_first[3]),
    .ing3_last          (ing_last[3]),
    .ing3_hdr           (ing_header[3]),
    .lnk0_valid         (lnk_valid[0]),
    .lnk0_data          (lnk_data[0]),
    .lnk0_vl            (lnk_vl[0]),
    .lnk0_first         (lnk_first[0]),
    .lnk0_last          (lnk_last[0]),
    .lnk0_seq           (lnk_seq[0]),
    .lnk0_crc           (lnk_crc[0]),
    .lnk0_active        (lnk_active[0]),
    .rev0_up            (rev_up[0]),
    .rev0_credit        (rev_credit[0]),
    .rev0_ack_valid     (rev_ack_valid[0]),
    .rev0_ack_seq       (rev_ack_seq[0]),
    .rev0_nak           (rev_nak[0]),
    .rev0_pause_valid   (rev_pause_valid[0]),
    .rev0_pause_mask    (rev_pause_mask[0]),
    .rev0_pause_quanta  (rev_pause_quanta[0]),
    .lnk1_valid         (lnk_valid[1]),
    .lnk1_data          (lnk_data[1]),
    .lnk1_vl            (lnk_vl[1]),
    .lnk1_first         (lnk_first[1]),
    .lnk1_last          (lnk_last[1]),
    .lnk1_seq           (lnk_seq[1]),
    .lnk1_crc           (lnk_crc[1]),
    .lnk1_active        (lnk_active[1]),
    .rev1_up            (rev_up[1]),
    .rev1_credit        (rev_credit[1]),
    .rev1_ack_valid     (rev_ack_valid[1]),
    .rev1_ack_seq       (rev_ack_seq[1]),
    .rev1_nak           (rev_nak[1]),
    .rev1_pause_valid   (rev_pause_valid[1]),
    .rev1_pause_mask    (rev_pause_mask[1]),
    .rev1_pause_quanta  (rev_pause_quanta[1]),
    .lnk2_valid         (lnk_valid[2]),
    .lnk2_data          (lnk_data[2]),
    .lnk2_vl            (lnk_vl[2]),
    .lnk2_first         (lnk_first[2]),
    .lnk2_last          (lnk_last[2]),
    .lnk2_seq           (lnk_seq[2]),
    .lnk2_crc           (lnk_crc[2]),
    .lnk2_active        (lnk_active[2]),
    .rev2_up            (rev_up[2]),
    .rev2_credit        (rev_credit[2]),
    .rev2_ack_valid     (rev_ack_valid[2]),
    .rev2_ack_seq       (rev_ack_seq[2]),
    .rev2_nak           (rev_nak[2]),
    .rev2_pause_valid   (rev_pause_valid[2]),
    .rev2_pause_mask    (rev_pause_mask[2]),
    .rev2_pause_quanta  (rev_pause_quanta[2]),
    .lnk3_valid         (lnk_valid[3]),
    .lnk3_data          (lnk_data[3]),
    .lnk3_vl            (lnk_vl[3]),
    .lnk3_first         (lnk_first[3]),
    .lnk3_last          (lnk_last[3]),
    .lnk3_seq           (lnk_seq[3]),
    .lnk3_crc           (lnk_crc[3]),
    .lnk3_active        (lnk_active[3]),
    .rev3_up            (rev_up[3]),
    .rev3_credit        (rev_credit[3]),
    .rev3_ack_valid     (rev_ack_valid[3]),
    .rev3_ack_seq       (rev_ack_seq[3]),
    .rev3_nak           (rev_nak[3]),
    .rev3_pause_valid   (rev_pause_valid[3]),
    .rev3_pause_mask    (rev_pause_mask[3]),
    .rev3_pause_quanta  (rev_pause_quanta[3]),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_awprot         (axi_awprot),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_arprot         (axi_arprot),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp)
  );

  // ==========================================================================
  // Run settings and models
  // ==========================================================================

  string         test_name;
  int            seed;
  real           period_ns;
  int            watchdog_cycles;
  int            trace_link;

  ltx_random     random;
  ltx_scoreboard board;
  ltx_partner    partner [LINKS];
  ltx_ingress    ingress [PORTS];
  ltx_axi_master axi;

  // ==========================================================================
  // Clock phase and resets
  // ==========================================================================

  bit   half_now;
  bit   edge_now;
  bit   edge_before;

  int   core_reset_from;
  int   core_reset_to;
  int   axi_reset_from;
  int   axi_reset_to;

  bit   core_in_reset;
  bit   core_reset_seen;
  int   core_assert_cycle;
  int   core_release_cycle;
  bit   ingress_reset_pending;
  bit   ready_seen  [PORTS];
  bit   active_seen [LINKS];
  logic active_before [LINKS];
  int   active_fall [LINKS];

  bit   outputs_live;
  bit   axi_in_reset;
  int   axi_assert_cycle;
  int   axi_release_cycle;
  int   axi_edges_in_reset;

  // ==========================================================================
  // Register shadows
  // ==========================================================================

  logic [31:0] shadow_hash_seed;
  logic [31:0] shadow_ordered_vl;
  logic [31:0] shadow_idle_gap;
  logic [31:0] core_hash_seed;
  logic [31:0] core_ordered_vl;
  logic [31:0] core_idle_gap;
  logic        shadow_enable  [LINKS];
  logic [15:0] shadow_timeout [LINKS];

  // ==========================================================================
  // Throughput window
  // ==========================================================================

  bit   window_on;
  int   window_flits;
  int   window_cycles;
  int   window_stalls [PORTS];
  int   window_idle [LINKS];
  int   window_idle_run [LINKS];
  int   window_idle_longest [LINKS];

  // ==========================================================================
  // One clk cycle: drive at the falling edge, sample a quarter period later
  // ==========================================================================

  // The test process runs between rising edges and only sets knobs
  bit running_cycles;

  always @(negedge clk) begin
    if (running_cycles) begin
      cycle++;
      drive_phase();
      #(period_ns * 0.25ns);
      sample_phase();
      if (error_count > 0) begin
        end_run();
      end
      if (int'(cycle) > watchdog_cycles) begin
        bench_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
        end_run();
      end
    end
  end

  task automatic step();
    @(posedge clk);
  endtask

  task automatic run(int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  // axi_clk rises at the end of this cycle when clk_half_en was high last cycle
  function automatic void advance_phase();
    edge_before = edge_now;
    edge_now = half_now;
    half_now = !half_now;
    clk_half_en = half_now;
  endfunction

  function automatic void drive_phase();
    logic core_next;
    logic axi_next;

    advance_phase();

    // Core reset
    core_next = !(int'(cycle) >= core_reset_from && int'(cycle) < core_reset_to);
    if (rst_n && !core_next) begin
      core_in_reset = 1;
      core_reset_seen = 1;
      core_assert_cycle = cycle;
      core_release_cycle = 1 << 30;
      ingress_reset_pending = 1;
      for (int k = 0; k < LINKS; k++) begin
        shadow_enable[k] = 1;
        shadow_timeout[k] = 16'h0400;
      end
    end
    if (!rst_n && core_next) begin
      core_in_reset = 0;
      core_release_cycle = cycle;
      board.core_reset();

      // Link counters: whatever the partitions counted before the release is cleared
      for (int k = 0; k < LINKS; k++) begin
        partner[k].core_reset();
      end
      board.ordered_mask = shadow_ordered_vl[7:0];
      core_hash_seed = shadow_hash_seed;
      core_ordered_vl = shadow_ordered_vl;
      core_idle_gap = shadow_idle_gap;
      foreach (ready_seen[p]) ready_seen[p] = 0;
      foreach (active_seen[k]) active_seen[k] = 0;
    end
    rst_n = core_next;

    // AXI reset
    axi_next = !(int'(cycle) >= axi_reset_from && int'(cycle) < axi_reset_to);
    if (axi_rst_n && !axi_next) begin
      axi_in_reset = 1;
      axi_assert_cycle = cycle;
      axi_edges_in_reset = 0;
      axi.reset(1);
      shadow_hash_seed = top_reset_value(ADDR_HASH_SEED);
      shadow_ordered_vl = top_reset_value(ADDR_ORDERED_VL);
      shadow_idle_gap = top_reset_value(ADDR_IDLE_GAP);
    end
    if (!axi_rst_n && axi_next) begin
      axi_in_reset = 0;
      axi_release_cycle = cycle;
      axi.reset(0);
    end
    axi_rst_n = axi_next;

    // Traffic and reverse channels
    for (int p = 0; p < PORTS; p++) begin
      ingress[p].drive();
      ing_valid[p] = ingress[p].valid;
      ing_data[p] = ingress[p].data;
      ing_first[p] = ingress[p].first;
      ing_last[p] = ingress[p].last;
      ing_header[p] = ingress[p].header;
    end
    for (int k = 0; k < LINKS; k++) begin
      partner[k].drive();
      rev_up[k] = partner[k].rev_up;
      rev_credit[k] = partner[k].rev_credit;
      rev_ack_valid[k] = partner[k].rev_ack_valid;
      rev_ack_seq[k] = partner[k].rev_ack_seq;
      rev_nak[k] = partner[k].rev_nak;
      rev_pause_valid[k] = partner[k].rev_pause_valid;
      rev_pause_mask[k] = partner[k].rev_pause_mask;
      rev_pause_quanta[k] = partner[k].rev_pause_quanta;
    end

    // AXI4-Lite inputs change only ahead of an axi_clk edge
    if (edge_now) begin
      axi.drive();
    end
    axi_awvalid = axi.awvalid;
    axi_awaddr = axi.awaddr;
    axi_awprot = 3'(random.next());
    axi_wvalid = axi.wvalid;
    axi_wdata = axi.wdata;
    axi_wstrb = axi.wstrb;
    axi_bready = axi.bready;
    axi_arvalid = axi.arvalid;
    axi_araddr = axi.araddr;
    axi_arprot = 3'(random.next());
    axi_rready = axi.rready;
  endfunction

  function automatic void sample_phase();
    bit link_quiet;
    bit port_quiet;
    bit port_waiting;

    for (int p = 0; p < PORTS; p++) begin
      ingress[p].sample(ing_ready[p]);
    end
    if (ingress_reset_pending) begin
      ingress_reset_pending = 0;
      for (int p = 0; p < PORTS; p++) begin
        ingress[p].core_reset();
      end
    end
    // Outputs mean nothing until the first resets have reached every register
    if (!outputs_live) begin
      outputs_live = core_reset_seen && int'(cycle) > core_assert_cycle + 3 && int'(cycle) > axi_assert_cycle + 4;
      return;
    end
    if (trace_link >= 0 && trace_link < LINKS) begin
      trace(trace_link);
    end
    for (int k = 0; k < LINKS; k++) begin
      partner[k].sample(lnk_active[k], lnk_valid[k], lnk_data[k], lnk_vl[k], lnk_first[k],
                        lnk_last[k], lnk_seq[k], lnk_crc[k]);
    end
    axi.sample(edge_now, edge_before, axi_awready, axi_wready, axi_bvalid, axi_bresp,
               axi_arready, axi_rvalid, axi_rdata, axi_rresp);

    if (window_on) begin
      window_cycles++;
      for (int k = 0; k < LINKS; k++) begin
        window_flits += int'(lnk_valid[k]);
        window_idle[k] += int'(!lnk_valid[k]);
      end
      for (int p = 0; p < PORTS; p++) begin
        window_stalls[p] += int'(!(ing_valid[p] && ing_ready[p]));
      end

      // Longest idle stretch of each link while a port holds a flit back
      port_waiting = 0;
      for (int p = 0; p < PORTS; p++) begin
        port_waiting |= ing_valid[p] && !ing_ready[p];
      end
      for (int k = 0; k < LINKS; k++) begin
        window_idle_run[k] = (port_waiting && !lnk_valid[k]) ? window_idle_run[k] + 1 : 0;
        if (window_idle_run[k] > window_idle_longest[k]) begin
          window_idle_longest[k] = window_idle_run[k];
        end
      end
    end

    // Ports quiet from the first edge of a core reset to the end of the sweep
    if (core_reset_seen) begin
      port_quiet = core_in_reset ? int'(cycle) > core_assert_cycle
                                 : int'(cycle) <= core_release_cycle + SWEEP_CYCLES;
      link_quiet = core_in_reset ? int'(cycle) > core_assert_cycle + 2
                                 : int'(cycle) <= core_release_cycle + SWEEP_CYCLES;
      for (int p = 0; p < PORTS; p++) begin
        if (port_quiet && ing_ready[p] !== 1'b0) begin
          bench_error($sformatf("ing%0d_ready high during core reset or sweep (reset %0d to %0d)",
                                p, core_assert_cycle, core_release_cycle));
        end
      end
      for (int k = 0; k < LINKS; k++) begin
        if (link_quiet && (lnk_active[k] !== 1'b0 || lnk_valid[k] !== 1'b0)) begin
          bench_error($sformatf("lnk%0d_active or lnk%0d_valid high during core reset or sweep", k, k));
        end
      end
      if (!core_in_reset && int'(cycle) > core_release_cycle + SWEEP_CYCLES) begin
        if (int'(cycle) <= core_release_cycle + SWEEP_CYCLES + SWEEP_SLACK) begin
          for (int p = 0; p < PORTS; p++) ready_seen[p] |= ing_ready[p];
          for (int k = 0; k < LINKS; k++) active_seen[k] |= lnk_active[k];
        end
        if (int'(cycle) == core_release_cycle + SWEEP_CYCLES + SWEEP_SLACK) begin
          for (int p = 0; p < PORTS; p++) begin
            if (!ready_seen[p]) bench_error($sformatf("ing%0d_ready still low after the sweep", p));
          end
          for (int k = 0; k < LINKS; k++) begin
            if (!active_seen[k] && shadow_enable[k]) bench_error($sformatf("lnk%0d_active still low after the sweep", k));
          end
        end
      end
    end

    // Every fall of lnk_active lasts 256 cycles
    for (int k = 0; k < LINKS; k++) begin
      if (core_reset_seen && active_before[k] === 1'b1 && lnk_active[k] === 1'b0) begin
        active_fall[k] = cycle;
      end
      if (core_reset_seen && active_before[k] === 1'b0 && lnk_active[k] === 1'b1 &&
          int'(cycle) - active_fall[k] < SWEEP_CYCLES) begin
        bench_error($sformatf("lnk%0d_active rose %0d cycles after it fell", k, int'(cycle) - active_fall[k]));
      end
      active_before[k] = lnk_active[k];
    end

    // AXI outputs low in an AXI reset from its first axi_clk edge
    if (axi_in_reset) begin
      if (axi_edges_in_reset >= 1 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
                                      axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
        bench_error("axi ready or valid high during the AXI reset");
      end

      // Response registers take the later synchronized reset, one axi_clk edge after the handshake outputs
      if (axi_edges_in_reset >= 2 && (axi_rdata !== 32'd0 || axi_rresp !== 2'd0 || axi_bresp !== 2'd0)) begin
        bench_error($sformatf("axi rdata %h rresp %0d bresp %0d not zero during the AXI reset", axi_rdata, axi_rresp,
                              axi_bresp));
      end
      if (edge_now) begin
        axi_edges_in_reset++;
      end
    end
  endfunction

  logic trace_up;

  function automatic void trace(int k);
    if (lnk_valid[k] || rev_up[k] !== trace_up || rev_ack_valid[k] || rev_credit[k] != 0 || rev_pause_valid[k] || lnk_active[k] != partner[k].epoch_on) begin
      $display("%0d link %0d: active %0d up %0d | valid %0d seq %0d vl %0d first %0d last %0d tag %h | credit %b ack %0d seq %0d nak %0d pause %0d %b %0d",
               cycle, k, lnk_active[k], rev_up[k], lnk_valid[k], lnk_seq[k], lnk_vl[k], lnk_first[k], lnk_last[k],
               lnk_data[k][31:0], rev_credit[k], rev_ack_valid[k], rev_ack_seq[k], rev_nak[k], rev_pause_valid[k],
               rev_pause_mask[k], rev_pause_quanta[k]);
    end
    trace_up = rev_up[k];
  endfunction

  // ==========================================================================
  // End of a run
  // ==========================================================================

  task automatic end_run();
    if (error_count > 0) begin
      error_limit = error_count + 6;
      board.report_open(6);
      for (int k = 0; k < LINKS; k++) begin
        $display("link %0d: epoch %0d on %0d, sent %0d acked %0d received %0d, credits given by vl %p, new flits by vl %p",
                 k, partner[k].epochs, partner[k].epoch_on, partner[k].sent_total, partner[k].acked_total,
                 partner[k].expected, partner[k].given, partner[k].received_new);
      end
    end
    $display("packets: %0d delivered, %0d lost (%0d unseen), %0d open; flits per link %0d %0d %0d %0d; replays %0d %0d %0d %0d",
             board.delivered_packets, board.lost_packets, board.unseen_lost_packets, board.open_packets, partner[0].flits_seen,
             partner[1].flits_seen, partner[2].flits_seen, partner[3].flits_seen, partner[0].replay_starts,
             partner[1].replay_starts, partner[2].replay_starts, partner[3].replay_starts);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void schedule_core_reset(int start, int length);
    core_reset_from = start;
    core_reset_to = start + length;
  endfunction

  function automatic void schedule_axi_reset(int start, int length);
    axi_reset_from = start;
    axi_reset_to = start + length;
  endfunction

  task automatic wait_sweep();
    while (core_in_reset || int'(cycle) <= core_release_cycle + SWEEP_CYCLES + SWEEP_SLACK) begin
      step();
    end
  endtask

  task automatic core_reset(int length);
    schedule_core_reset(cycle + 1, length);
    run(length + 1);
    wait_sweep();
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  function automatic void note_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobe);
    logic [31:0] keep;
    int          link;
    address[1:0] = 2'b00;
    keep = strobe_mask(strobe) & top_write_mask(address);
    case (address)
      ADDR_HASH_SEED:  shadow_hash_seed = (shadow_hash_seed & ~keep) | (value & keep);
      ADDR_ORDERED_VL: shadow_ordered_vl = (shadow_ordered_vl & ~keep) | (value & keep);
      ADDR_IDLE_GAP:   shadow_idle_gap = (shadow_idle_gap & ~keep) | (value & keep);
      default: ;
    endcase
    if (address_space(address) == SPACE_LINK) begin
      link = address_link(address);
      case (address[7:0])
        LINK_CTRL:            shadow_enable[link] = value[0];
        LINK_ACK_TIMEOUT:     begin
          shadow_timeout[link] = value[15:0];
          partner[link].ack_timeout = int'(value[15:0]);
        end
        LINK_TX_FLITS:        partner[link].expect_tx = 0;
        LINK_REPLAY_FLITS:    partner[link].expect_replay = 0;
        LINK_NAKS:            partner[link].expect_naks = 0;
        LINK_TIMEOUTS:        partner[link].expect_timeouts = 0;
        LINK_ACKS_IGNORED:    partner[link].expect_ignored = 0;
        LINK_FLITS_DISCARDED: partner[link].expect_discarded = 0;
        default: ;
      endcase
    end
  endfunction

  task automatic access(bit write, logic [11:0] address, logic [31:0] value, logic [3:0] strobe,
                        output logic [31:0] data, output logic [2:0] response);
    int id;
    id = axi.add(write, address, value, strobe, 0);
    while (!axi.done(id)) begin
      step();
    end
    data = axi.result_data[id];
    response = axi.result_response[id];
    if (write && response == {1'b0, RESP_OKAY}) begin
      note_write(address, value, strobe);
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value, logic [1:0] expect_response = RESP_OKAY,
                                logic [3:0] strobe = 4'hF);
    logic [31:0] data;
    logic [2:0]  response;
    access(1, address, value, strobe, data, response);
    if (response != {1'b0, expect_response}) begin
      bench_error($sformatf("axi write %h: response %0d, expected %0d", address, response, expect_response));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expect_response = RESP_OKAY);
    logic [2:0] response;
    access(0, address, 32'd0, 4'h0, data, response);
    if (response != {1'b0, expect_response}) begin
      bench_error($sformatf("axi read %h: response %0d, expected %0d", address, response, expect_response));
    end
    if (response != {1'b0, RESP_OKAY} && data !== 32'd0) begin
      bench_error($sformatf("axi read %h: response %0d with data %h", address, response, data));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask)) begin
      bench_error($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
    end
  endtask

  // Expected value of a register while traffic is settled
  function automatic logic [31:0] settled_value(logic [11:0] address);
    int          link;
    logic [31:0] value;
    int          state;
    address[1:0] = 2'b00;
    if (address_space(address) == SPACE_TOP || address_space(address) == SPACE_TOP_STATUS) begin
      case (address)
        ADDR_ID:         return ID_VALUE;
        ADDR_HASH_SEED:  return shadow_hash_seed;
        ADDR_ORDERED_VL: return shadow_ordered_vl;
        ADDR_IDLE_GAP:   return shadow_idle_gap;
        ADDR_STATUS: begin
          value = 32'd0;
          for (int k = 0; k < LINKS; k++) value[4 + k] = partner[k].epoch_on;
          return value;
        end
        default:         return 32'd0;
      endcase
    end
    link = address_link(address);
    case (address[7:0])
      LINK_CTRL:            return {31'd0, shadow_enable[link]};
      LINK_ACK_TIMEOUT:     return {16'd0, shadow_timeout[link]};
      LINK_STATUS:          return {7'd0, 9'(partner[link].unacked()), 14'd0, 1'b0, partner[link].epoch_on};
      LINK_PAUSED: begin
        value = 32'd0;
        for (int v = 0; v < VLS; v++) begin
          state = partner[link].pause_state(v, cycle);
          value[v] = state == 1;
        end
        return value;
      end
      LINK_TX_FLITS:        return partner[link].expect_tx;
      LINK_REPLAY_FLITS:    return partner[link].expect_replay;
      LINK_NAKS:            return partner[link].expect_naks;
      LINK_TIMEOUTS:        return partner[link].expect_timeouts;
      LINK_ACKS_IGNORED:    return partner[link].expect_ignored;
      LINK_FLITS_DISCARDED: return partner[link].expect_discarded;
      default:              return 32'd0;
    endcase
  endfunction

  task automatic check_link_registers(int link);
    for (int offset = 0; offset <= 'h24; offset += 4) begin
      expect_register(link_address(link, 8'(offset)), settled_value(link_address(link, 8'(offset))));
    end
  endtask

  // A stop may cut up to three flits that never reach the pins: they count as
  // sent, and the flits of packets cut before their first flit was seen go to
  // FLITS_DISCARDED of a link the bench cannot tell
  task automatic check_all_links();
    logic [31:0] data;
    int          discarded;
    int          expected;
    for (int k = 0; k < LINKS; k++) begin
      for (int offset = 0; offset <= 'h20; offset += 4) begin
        if (offset == 'h10) begin
          read_register(link_address(k, LINK_TX_FLITS), data);
          if (int'(data) < partner[k].expect_tx || int'(data) > partner[k].expect_tx + 3 * partner[k].stops) begin
            bench_error($sformatf("link %0d TX_FLITS reads %0d, expected %0d to %0d", k, data, partner[k].expect_tx,
                                  partner[k].expect_tx + 3 * partner[k].stops));
          end
        end else begin
          expect_register(link_address(k, 8'(offset)), settled_value(link_address(k, 8'(offset))));
        end
      end
    end
    discarded = 0;
    expected = board.unseen_lost_flits;
    for (int k = 0; k < LINKS; k++) begin
      read_register(link_address(k, LINK_FLITS_DISCARDED), data);
      if (int'(data) < partner[k].expect_discarded) begin
        bench_error($sformatf("link %0d FLITS_DISCARDED reads %0d, expected at least %0d", k, data,
                              partner[k].expect_discarded));
      end
      discarded += int'(data);
      expected += partner[k].expect_discarded;
    end
    if (discarded != expected) begin
      bench_error($sformatf("FLITS_DISCARDED of the links add up to %0d, expected %0d (%0d of packets never seen)",
                            discarded, expected, board.unseen_lost_flits));
    end
  endtask

  // ==========================================================================
  // Traffic control
  // ==========================================================================

  function automatic void traffic(bit enable, logic [7:0] vl_mask = 8'hFF, int length_min = 2,
                                  int length_max = 8, int gap_permille = 150, int idle_permille = 100);
    for (int p = 0; p < PORTS; p++) begin
      ingress[p].enable = enable;
      ingress[p].vl_mask = vl_mask;
      ingress[p].length_min = length_min;
      ingress[p].length_max = length_max;
      ingress[p].gap_permille = gap_permille;
      ingress[p].idle_permille = idle_permille;
    end
  endfunction

  // Traffic on every port while every partner NAKs at random
  task automatic traffic_with_naks(int cycles, int nak_permille, int replay_permille, int idle_permille);
    for (int k = 0; k < LINKS; k++) begin
      partner[k].nak_permille = nak_permille;
      partner[k].nak_replay_permille = replay_permille;
      partner[k].ack_permille = 500;
    end
    traffic(1, 8'hFF, 2, 8, 100, idle_permille);
    run(cycles);
    for (int k = 0; k < LINKS; k++) begin
      partner[k].nak_permille = 0;
      partner[k].nak_replay_permille = 0;
    end
    traffic(0);
  endtask

  function automatic bit all_settled();
    for (int p = 0; p < PORTS; p++) begin
      if (!ingress[p].idle()) return 0;
    end
    if (board.outstanding() != 0) return 0;
    for (int k = 0; k < LINKS; k++) begin
      if (!partner[k].settled()) return 0;
    end
    return 1;
  endfunction

  task automatic wait_settled(int limit = 4000);
    int start;
    start = cycle;
    while (!all_settled()) begin
      step();
      if (int'(cycle) - board.last_progress > 400 && board.stop_cycle.size() > 0) begin
        board.resolve_unseen();
      end
      if (int'(cycle) - start > limit) begin
        board.report_open(4);
        bench_error("traffic did not drain");
        end_run();
      end
    end
    run(16);
  endtask

  task automatic wait_ingress_idle(int limit = 4000);
    int start;
    start = cycle;
    for (int p = 0; p < PORTS; p++) begin
      while (!ingress[p].idle()) begin
        step();
        if (int'(cycle) - start > limit) begin
          bench_error($sformatf("port %0d did not finish its packets", p));
          end_run();
        end
      end
    end
  endtask

  // Packet number that a directed packet queued now will get
  function automatic int queue_packet(int port, logic [2:0] vl, int length, logic [56:0] flow);
    int number;
    number = ingress[port].next_packet + ingress[port].queue_vl.size();
    ingress[port].add_packet(vl, length, flow);
    return number;
  endfunction

  task automatic wait_start(int port, int packet, int limit, output int link);
    int start;
    start = cycle;
    while (packet >= board.packet_count[port] || board.packet_start_time[port][packet] < 0) begin
      step();
      if (int'(cycle) - start > limit) begin
        bench_error($sformatf("port %0d packet %0d not sent within %0d cycles", port, packet, limit));
        end_run();
      end
    end
    link = int'(board.packet_link[port][packet]);
  endtask

  task automatic measure(int cycles, output real gbps);
    window_on = 1;
    window_flits = 0;
    window_cycles = 0;
    foreach (window_stalls[p]) window_stalls[p] = 0;
    foreach (window_idle[k]) window_idle[k] = 0;
    foreach (window_idle_run[k]) window_idle_run[k] = 0;
    foreach (window_idle_longest[k]) window_idle_longest[k] = 0;
    run(cycles);
    window_on = 0;
    $display("window of %0d cycles: idle link cycles %p, port cycles without a transfer %p", cycles, window_idle, window_stalls);
    gbps = real'(window_flits) * 256.0 / (real'(window_cycles) * 0.941);
  endtask

  // With ample credit and no valid gap every port takes a flit and every link
  // sends one in each cycle
  function automatic void check_window();
    for (int p = 0; p < PORTS; p++) begin
      if (window_stalls[p] != 0) begin
        bench_error($sformatf("port %0d took no flit in %0d cycles of the window", p, window_stalls[p]));
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      if (window_idle[k] != 0) begin
        bench_error($sformatf("link %0d sent no flit in %0d cycles of the window", k, window_idle[k]));
      end
    end
  endfunction

  // No link stays idle for longer than a credit round trip while a port
  // waits to hand over a flit
  function automatic void check_spread(string label);
    for (int k = 0; k < LINKS; k++) begin
      if (window_idle_longest[k] > CREDIT_ROUND_TRIP) begin
        bench_error($sformatf("%s: link %0d idle for %0d cycles in a row while ports waited (idle link cycles %p)",
                              label, k, window_idle_longest[k], window_idle));
      end
    end
  endfunction

  // Partners of 16 to 48 slots for each of VLs 4 to 7. Every link has one VL
  // whose 16 slots cannot cover a credit round trip, and one of 48. The
  // partners restart, since a buffer is credited at a start.
  task automatic restart_small_partners();
    for (int k = 0; k < LINKS; k++) begin
      for (int v = 4; v < VLS; v++) begin
        partner[k].buffer[v] = random.range(16, 48);
      end
      partner[k].buffer[4 + k] = 16;
      partner[k].buffer[4 + (k + 1) % 4] = 48;
      partner[k].up_request = 0;
    end
    run(PARTNER_RESET_CYCLES);
    for (int k = 0; k < LINKS; k++) begin
      partner[k].up_request = 1;
    end
    for (int k = 0; k < LINKS; k++) begin
      wait_running(k, 600);
    end
  endtask

  // ==========================================================================
  // Start of every run: both resets, sweep, links up
  // ==========================================================================

  task automatic bring_up(int length = 12);
    schedule_core_reset(1, length);
    schedule_axi_reset(1, length);
    run(length + 1);
    wait_sweep();
    run(48);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    real unordered_gbps;
    real paused_gbps;
    real spread_gbps;
    real lowest;
    int  starts_before;
    int  starts_after;

    bring_up();

    // Window 1: unordered VLs only, 2 to 8 flits, no valid gap
    traffic(1, 8'hF0, 2, 8, 0, 0);
    run(600);
    measure(2048, unordered_gbps);
    check_window();
    $display("FIGURE throughput_unordered_gbps %0.1f", unordered_gbps);
    traffic(0);
    wait_settled();

    // Window 2: VL 5 paused on every link with its 16 slots full, VL 4 of 8-flit packets
    for (int k = 0; k < LINKS; k++) begin
      partner[k].request_pause(8'h20, 16'hFFFF);
    end
    run(PAUSE_MARGIN + 8);
    for (int p = 0; p < PORTS; p++) begin
      void'(queue_packet(p, 3'd5, 8, ingress[p].random_flow(3'd5)));
      void'(queue_packet(p, 3'd5, 8, ingress[p].random_flow(3'd5)));
    end
    wait_ingress_idle();
    traffic(1, 8'h10, 8, 8, 0, 0);
    run(400);
    measure(1536, paused_gbps);
    check_window();
    $display("FIGURE throughput_paused_gbps %0.1f", paused_gbps);
    lowest = unordered_gbps < paused_gbps ? unordered_gbps : paused_gbps;
    $display("FIGURE throughput_gbps %0.1f", lowest);
    traffic(0);
    wait_ingress_idle();

    // A quanta of 0 lets VL 5 go
    starts_before = 0;
    for (int k = 0; k < LINKS; k++) begin
      starts_before += partner[k].packet_starts[5];
      partner[k].request_pause(8'h20, 16'd0);
    end
    run(200);
    starts_after = 0;
    for (int k = 0; k < LINKS; k++) begin
      starts_after += partner[k].packet_starts[5];
    end
    if (starts_after - starts_before != 2 * PORTS) begin
      bench_error($sformatf("vl 5 sent %0d of %0d packets after its pause ended",
                            starts_after - starts_before, 2 * PORTS));
    end
    wait_settled();

    // Mixed ordered and unordered traffic with gaps, slower partners
    for (int k = 0; k < LINKS; k++) begin
      partner[k].ack_permille = 400;
      partner[k].drain_permille = 700;
      partner[k].nak_permille = 2;
      partner[k].duplicate_ack_permille = 20;
    end
    for (int p = 0; p < PORTS; p++) begin
      ingress[p].flow_count = 24;
    end
    traffic(1, 8'hFF, 2, 8, 150, 60);
    run(3000);
    traffic(0);
    wait_settled();

    // Window 3: partners of 16 to 48 slots for each of VLs 4 to 7, 8-flit packets
    for (int k = 0; k < LINKS; k++) begin
      partner[k].ack_permille = 1000;
      partner[k].drain_permille = 1000;
      partner[k].nak_permille = 0;
      partner[k].duplicate_ack_permille = 0;
    end
    restart_small_partners();
    traffic(1, 8'hF0, 8, 8, 0, 0);
    run(600);
    measure(2048, spread_gbps);
    $display("FIGURE throughput_spread_gbps %0.1f", spread_gbps);
    check_spread("partners of 16 to 48 slots");
    traffic(0);
    wait_settled();
    check_all_links();
  endtask

  // ==========================================================================
  // Run: ordered
  // ==========================================================================

  task automatic test_ordered();
    logic [56:0] flow_a;
    logic [56:0] flow_b;
    int          packet;
    int          link_a;
    int          link;
    int          start;
    int          port_a;
    int          port_b;

    // VL 3 credit is handed out by the bench in the first part
    for (int k = 0; k < LINKS; k++) begin
      partner[k].credit_budget[3] = 0;
    end
    bring_up();
    write_register(ADDR_ORDERED_VL, 32'h0000_003F);
    write_register(ADDR_IDLE_GAP, 32'd3000);
    write_register(ADDR_HASH_SEED, 32'(random.next()));
    core_reset(RESET_MIN_CYCLES + random.below(8));
    run(48);

    // No link can take a whole 8-flit packet, so a new bucket takes the link
    // with the most usable credit (6, 5, 3 and 2 flits), from every port
    for (int p = 0; p < PORTS; p++) begin
      partner[0].credit_budget[3] = 6;
      for (int k = 1; k < LINKS; k++) begin
        partner[k].credit_budget[3] = p == 0 ? 6 - k - int'(k >= 2) : 0;
      end
      run(40);
      packet = queue_packet(p, 3'd3, 8, 57'(random.next()));
      run(40);
      partner[0].credit_budget[3] = 2;
      wait_start(p, packet, 300, link);
      if (link != 0) begin
        bench_error($sformatf("new bucket of vl 3 from port %0d took link %0d, link 0 has the most credit", p, link));
      end
      wait_settled();
    end
    for (int k = 0; k < LINKS; k++) begin
      partner[k].credit_budget[3] = -1;
    end

    // A flow that shares a bucket follows the bucket's link
    flow_a = 57'(random.next());
    flow_b = flow_a ^ 57'h81;
    if (flow_hash(flow_a, core_hash_seed) != flow_hash(flow_b, core_hash_seed)) begin
      bench_error("bench: colliding flow keys do not collide");
    end
    packet = queue_packet(0, 3'd1, 4, flow_a);
    wait_start(0, packet, 300, link_a);
    partner[link_a].request_pause(8'h02, 16'hFFFF);
    run(PAUSE_MARGIN + 4);
    packet = queue_packet(0, 3'd1, 4, flow_b);
    run(80);
    if (board.packet_start_time[0][packet] >= 0) begin
      bench_error($sformatf("flow of a recent bucket left link %0d for link %0d", link_a,
                            board.packet_link[0][packet]));
    end

    // The same key on another VL has a bucket of its own
    partner[link_a].request_pause(8'h06, 16'hFFFF);
    run(PAUSE_MARGIN + 4);
    start = queue_packet(0, 3'd2, 4, flow_a);
    wait_start(0, start, 300, link);
    if (link == link_a) begin
      bench_error($sformatf("vl 2 flow took the bucket link %0d of its vl 1 twin", link_a));
    end
    partner[link_a].request_pause(8'h06, 16'd0);
    wait_start(0, packet, 300, link);
    if (link != link_a) begin
      bench_error($sformatf("flow of a recent bucket sent on link %0d, bucket link %0d", link, link_a));
    end
    wait_settled();

    // Least idle gap, partners that refuse heads and NAK
    write_register(ADDR_IDLE_GAP, 32'd1);
    for (int k = 0; k < LINKS; k++) begin
      for (int v = 0; v < VLS; v++) begin
        partner[k].buffer[v] = random.range(8, 24);
        partner[k].credit_interval[v] = random.range(1, 3);
      end
      partner[k].drain_permille = 600;
    end
    core_reset(RESET_MIN_CYCLES);
    run(80);

    // A flow idle for longer than the gap moves off a paused link
    flow_a = 57'(random.next());
    packet = queue_packet(2, 3'd3, 4, flow_a);
    wait_start(2, packet, 300, link_a);
    run(80);
    partner[link_a].request_pause(8'h08, 16'hFFFF);
    run(PAUSE_MARGIN + 4);
    packet = queue_packet(2, 3'd3, 4, flow_a);
    wait_start(2, packet, 300, link);
    if (link == link_a) begin
      bench_error($sformatf("idle flow stayed on paused link %0d", link_a));
    end
    partner[link_a].request_pause(8'h08, 16'd0);
    wait_settled();

    // Idle flows of two ports move off every link on every ordered VL. The VL is
    // paused on the other links, so that both buckets take link k first.
    for (int k = 0; k < LINKS; k++) begin
      for (int v = 0; v < 6; v++) begin
        port_a = (k + v) % PORTS;
        port_b = (port_a + 3) % PORTS;
        for (int j = 0; j < LINKS; j++) begin
          if (j != k) partner[j].request_pause(8'(1 << v), 16'hFFFF);
        end
        run(PAUSE_MARGIN + 4);
        flow_b = 57'(random.next());
        packet = queue_packet(port_b, 3'(v), 4, flow_b);
        wait_start(port_b, packet, 300, link);
        if (link != k) begin
          bench_error($sformatf("vl %0d head of port %0d took paused link %0d, not link %0d", v, port_b, link, k));
        end
        flow_a = 57'(random.next());
        packet = queue_packet(port_a, 3'(v), 4, flow_a);
        wait_start(port_a, packet, 300, link);
        if (link != k) begin
          bench_error($sformatf("vl %0d head of port %0d took paused link %0d, not link %0d", v, port_a, link, k));
        end
        run(80);
        for (int j = 0; j < LINKS; j++) begin
          partner[j].request_pause(8'(1 << v), j == k ? 16'hFFFF : 16'd0);
        end
        run(PAUSE_MARGIN + 4);
        packet = queue_packet(port_a, 3'(v), 4, flow_a);
        wait_start(port_a, packet, 300, link);
        if (link == k) begin
          bench_error($sformatf("idle vl %0d flow of port %0d stayed on paused link %0d", v, port_a, k));
        end
        packet = queue_packet(port_b, 3'(v), 4, flow_b);
        wait_start(port_b, packet, 300, link);
        if (link == k) begin
          bench_error($sformatf("idle vl %0d flow of port %0d stayed on paused link %0d", v, port_b, k));
        end
        partner[k].request_pause(8'(1 << v), 16'd0);
        wait_settled();
      end
    end

    // An acknowledgment of the packet ahead on the link does not release a flow
    // whose own flits are still unacknowledged there
    for (int v = 0; v < 4; v++) begin
      link_a = (v + 1) % LINKS;
      port_a = v;
      port_b = (v + 2) % PORTS;
      for (int j = 0; j < LINKS; j++) begin
        if (j != link_a) partner[j].request_pause(8'(1 << v) | 8'h40, 16'hFFFF);
      end
      run(PAUSE_MARGIN + 4);
      partner[link_a].ack_hold = 1;
      packet = queue_packet(port_b, 3'd6, 4, 57'(random.next()));
      wait_start(port_b, packet, 300, link);
      while (board.packet_sent[port_b][packet] != 4'd4) begin
        step();
      end
      start = partner[link_a].sent_total;
      flow_a = 57'(random.next());
      packet = queue_packet(port_a, 3'(v), 4, flow_a);
      wait_start(port_a, packet, 300, link);
      if (link != link_a) begin
        bench_error($sformatf("vl %0d head took paused link %0d, not link %0d", v, link, link_a));
      end
      run(20);
      partner[link_a].direct_ack(12'(seq_of(start + SEQ_SIZE - 1)), 0);
      run(40);
      for (int j = 0; j < LINKS; j++) begin
        partner[j].request_pause(8'(1 << v) | 8'h40, j == link_a ? 16'hFFFF : 16'd0);
      end
      run(PAUSE_MARGIN + 4);
      packet = queue_packet(port_a, 3'(v), 4, flow_a);
      run(80);
      if (board.packet_start_time[port_a][packet] >= 0) begin
        bench_error($sformatf("vl %0d flow left link %0d while its own flits were unacknowledged", v, link_a));
      end
      partner[link_a].ack_hold = 0;
      partner[link_a].request_pause(8'(1 << v) | 8'h40, 16'd0);
      wait_start(port_a, packet, 300, link);
      if (link != link_a) begin
        bench_error($sformatf("vl %0d flow moved from link %0d to %0d", v, link_a, link));
      end
      wait_settled();
    end

    // An idle flow stays while its old link holds unacknowledged flits, NAK on the old link
    flow_a = 57'(random.next());
    packet = queue_packet(3, 3'd0, 6, flow_a);
    wait_start(3, packet, 300, link_a);
    partner[link_a].ack_hold = 1;
    run(60);
    partner[link_a].request_pause(8'h01, 16'hFFFF);
    run(PAUSE_MARGIN + 4);
    packet = queue_packet(3, 3'd0, 6, flow_a);
    run(40);
    partner[link_a].force_nak();
    run(40);
    if (board.packet_start_time[3][packet] >= 0) begin
      bench_error($sformatf("flow left link %0d while it held unacknowledged flits", link_a));
    end
    partner[link_a].ack_hold = 0;
    partner[link_a].request_pause(8'h01, 16'd0);
    wait_start(3, packet, 300, link);
    if (link != link_a) begin
      bench_error($sformatf("flow moved from link %0d to %0d", link_a, link));
    end
    wait_settled();

    // Random ordered flows of shared keys on every VL
    for (int k = 0; k < LINKS; k++) begin
      partner[k].nak_permille = 8;
      partner[k].nak_replay_permille = 100;
      partner[k].ack_permille = 250;
    end
    for (int p = 0; p < PORTS; p++) begin
      ingress[p].shared_flows = 1;
      ingress[p].flow_count = 5;
    end
    start = board.moves;
    traffic(1, 8'hFF, 2, 8, 150, 100);
    run(6000);
    traffic(0);
    wait_settled();
    $display("ordered: %0d moves of ordered flows", board.moves - start);
    if (board.moves == start) begin
      bench_error("no ordered flow moved to another link");
    end
    check_all_links();

    test_bucket_change();
  endtask

  // ==========================================================================
  // Bucket change after a refused head
  // ==========================================================================

  // Flow key with the given hash. The hash is linear in the key's low seven
  // bits, so they are set to reach it.
  function automatic logic [56:0] flow_with_hash(logic [6:0] hash);
    logic [56:0] flow;
    flow = 57'(random.next());
    return flow ^ 57'(flow_hash(flow, core_hash_seed) ^ hash);
  endfunction

  function automatic bit packet_started(int port, int packet);
    return packet < board.packet_count[port] && board.packet_start_time[port][packet] >= 0;
  endfunction

  // Two flows of one row and VL: one is refused on its stopped link and
  // takes a new one, while the other still has a packet unacknowledged on
  // its own link. The change of the first bucket must leave the second as
  // it was, and the moved flow must stay on its new link within the gap.
  task automatic test_bucket_change();
    int          idle_gap;
    int          port;
    int          vl;
    int          link_old;
    int          link_new;
    int          link_other;
    int          link;
    int          bucket_moved;
    int          bucket_other;
    logic [7:0]  row;
    bit          row_used [256];
    logic [56:0] flow_moved;
    logic [56:0] flow_other;
    int          moved_first;
    int          moved_refused;
    int          moved_last;
    int          other_first;
    int          other_last;

    for (int k = 0; k < LINKS; k++) begin
      partner[k].nak_permille = 0;
      partner[k].nak_replay_permille = 0;
      partner[k].ack_permille = 1000;
      partner[k].ack_hold = 0;
    end
    idle_gap = 600;
    write_register(ADDR_IDLE_GAP, 32'(idle_gap));
    core_reset(RESET_MIN_CYCLES + random.below(8));
    run(48);

    // Every round on one port, each in a fresh row. The rounds alternate
    // between the two halves of a row, so a bucket that took its content
    // from the row of the round before would read as empty.
    port = random.below(PORTS);
    for (int round = 0; round < 3; round++) begin
      vl = random.below(4);
      do begin
        row = {3'(vl), 5'(random.next())};
      end while (row_used[row]);
      row_used[row] = 1;
      bucket_moved = 2 * (round % 2) + random.below(2);
      bucket_other = bucket_moved ^ 1;
      flow_moved = flow_with_hash({row[4:0], 2'(bucket_moved)});
      flow_other = flow_with_hash({row[4:0], 2'(bucket_other)});
      link_old = random.below(LINKS);
      link_other = (link_old + 1 + random.below(LINKS - 1)) % LINKS;

      // First flow on the old link, acknowledged
      for (int k = 0; k < LINKS; k++) begin
        partner[k].request_pause(8'(1 << vl), k == link_old ? 16'd0 : 16'hFFFF);
      end
      run(PAUSE_MARGIN + 4);
      moved_first = queue_packet(port, 3'(vl), 4, flow_moved);
      wait_start(port, moved_first, 300, link);
      if (link != link_old) begin
        bench_error($sformatf("vl %0d head of port %0d took paused link %0d, not link %0d", vl, port, link, link_old));
      end
      wait_settled();

      // Second flow on its own link, unacknowledged
      partner[link_other].ack_hold = 1;
      for (int k = 0; k < LINKS; k++) begin
        partner[k].request_pause(8'(1 << vl), k == link_other ? 16'd0 : 16'hFFFF);
      end
      run(PAUSE_MARGIN + 4);
      other_first = queue_packet(port, 3'(vl), 4, flow_other);
      wait_start(port, other_first, 300, link);
      if (link != link_other) begin
        bench_error($sformatf("vl %0d head of port %0d took paused link %0d, not link %0d", vl, port, link,
                              link_other));
      end

      // Old link stopped, second flow's link paused
      for (int k = 0; k < LINKS; k++) begin
        if (k != link_old) partner[k].request_pause(8'(1 << vl), k == link_other ? 16'hFFFF : 16'd0);
      end
      partner[link_old].up_request = 0;
      while (partner[link_old].epoch_on) begin
        step();
      end
      run(40);

      // Within the gap the first flow stays on the stopped link, is refused
      // there and takes a new one
      moved_refused = queue_packet(port, 3'(vl), 4, flow_moved);
      wait_start(port, moved_refused, 300, link_new);
      if (board.packet_accept_time[port][moved_refused] - board.packet_accept_time[port][moved_first] >
          idle_gap - 64) begin
        bench_error($sformatf("bench: vl %0d flow of port %0d came back after %0d cycles, too near the idle gap",
                              vl, port, board.packet_accept_time[port][moved_refused] -
                              board.packet_accept_time[port][moved_first]));
      end

      // Both flows again, with every link of the row paused
      run(16);
      partner[link_new].request_pause(8'(1 << vl), 16'hFFFF);
      run(PAUSE_MARGIN + 4);
      moved_last = queue_packet(port, 3'(vl), 4, flow_moved);
      other_last = queue_packet(port, 3'(vl), 4, flow_other);
      wait_ingress_idle(300);
      run(40);
      if (packet_started(port, other_last)) begin
        bench_error($sformatf("vl %0d flow of bucket %0d left link %0d for link %0d after bucket %0d of its row changed",
                              vl, bucket_other, link_other, board.packet_link[port][other_last], bucket_moved));
      end
      if (packet_started(port, moved_last)) begin
        bench_error($sformatf("vl %0d flow left its new link %0d for link %0d within the idle gap", vl, link_new,
                              board.packet_link[port][moved_last]));
      end

      // Pauses end, the held acknowledgments follow
      partner[link_new].request_pause(8'(1 << vl), 16'd0);
      partner[link_other].request_pause(8'(1 << vl), 16'd0);
      partner[link_other].ack_hold = 0;
      wait_start(port, moved_last, 300, link);
      if (link != link_new) begin
        bench_error($sformatf("vl %0d flow moved from its new link %0d to link %0d within the idle gap", vl,
                              link_new, link));
      end
      wait_start(port, other_last, 300, link);
      if (link != link_other) begin
        bench_error($sformatf("vl %0d flow of bucket %0d moved from link %0d to link %0d", vl, bucket_other,
                              link_other, link));
      end

      // Old link back
      partner[link_old].up_request = 1;
      wait_running(link_old, 600);
      partner[link_old].request_pause(8'(1 << vl), 16'd0);
      wait_settled();
      $display("bucket_change: port %0d row %0d, bucket %0d moved from link %0d to %0d, bucket %0d stayed on link %0d",
               port, row, bucket_moved, link_old, link_new, bucket_other, link_other);
    end
    check_all_links();
  endtask

  // ==========================================================================
  // Run: fairness
  // ==========================================================================

  task automatic test_fairness();
    int packet;
    int link;
    int delay;
    int start_count [PORTS];
    int start;
    int served [PORTS];
    int total;

    // VLs 5 to 7 get credit on link 0 only
    for (int k = 1; k < LINKS; k++) begin
      for (int v = 5; v < VLS; v++) begin
        partner[k].credit_hold[v] = 1;
      end
    end
    partner[0].credit_hold[5] = 1;
    partner[0].buffer[6] = 16;
    partner[0].credit_interval[6] = 4;
    bring_up();

    // 8-flit head against a stream of 2-flit packets, slow credit return
    for (int round = 0; round < 3; round++) begin
      for (int p = 1; p < PORTS; p++) begin
        ingress[p].enable = 1;
        ingress[p].vl_mask = 8'h40;
        ingress[p].length_min = 2;
        ingress[p].length_max = 2;
        ingress[p].gap_permille = 100;
        ingress[p].idle_permille = 0;
      end
      run(200);
      packet = queue_packet(0, 3'd6, 8, 57'(random.next()));
      wait_start(0, packet, 2000, link);
      delay = board.packet_start_time[0][packet] - board.packet_accept_time[0][packet];
      $display("fairness: 8-flit head sent %0d cycles after its first flit", delay);
      if (delay > 8 * partner[0].credit_interval[6] + 64) begin
        bench_error($sformatf("8-flit head waited %0d cycles behind 2-flit packets", delay));
      end
      run(100);
      traffic(0);
      wait_ingress_idle();
    end
    wait_settled();

    // Port 0 blocked on VL 5, ports 1 to 3 on VL 7 served in turn
    for (int i = 0; i < 4; i++) begin
      void'(queue_packet(0, 3'd5, 4, 57'(random.next())));
    end
    for (int p = 1; p < PORTS; p++) begin
      ingress[p].enable = 1;
      ingress[p].vl_mask = 8'h80;
      ingress[p].length_min = 8;
      ingress[p].length_max = 8;
      ingress[p].gap_permille = 0;
      ingress[p].idle_permille = 0;
    end
    run(200);
    for (int p = 0; p < PORTS; p++) start_count[p] = board.link_packets[0][p];
    run(1200);
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      served[p] = board.link_packets[0][p] - start_count[p];
      total += served[p];
    end
    $display("fairness: packets served %0d %0d %0d %0d", served[0], served[1], served[2], served[3]);
    if (served[0] != 0) begin
      bench_error("port 0 sent on vl 5 without credit");
    end
    for (int p = 1; p < PORTS; p++) begin
      if (served[p] * 100 < total * 28) begin
        bench_error($sformatf("port %0d got %0d of %0d packets on link 0", p, served[p], total));
      end
    end
    partner[0].credit_hold[5] = 0;
    traffic(0);
    wait_settled();
    check_link_registers(0);

    // Links 1 to 3 stopped: what arrives afterwards leaves on link 0
    for (int k = 1; k < LINKS; k++) begin
      partner[k].up_request = 0;
      for (int v = 5; v < VLS; v++) begin
        partner[k].credit_hold[v] = 0;
      end
    end
    start = cycle;
    traffic(1, 8'hFF, 2, 8, 150, 100);
    run(400);
    traffic(0);
    wait_ingress_idle();
    run(1500);
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < board.packet_count[p]; n++) begin
        if (board.packet_accept_time[p][n] > start + 40 && !board.packet_done[p][n]) begin
          bench_error($sformatf("%s, offered with links 1 to 3 stopped, not delivered on link 0",
                                board.packet_name(p, n)));
        end
      end
    end
    for (int k = 1; k < LINKS; k++) begin
      partner[k].up_request = 1;
    end
    wait_settled();
    check_all_links();
  endtask

  // ==========================================================================
  // Run: replay
  // ==========================================================================

  task automatic test_replay();
    logic [31:0] status;
    int          start;
    bit          full;
    int          lowest;

    bring_up();

    // NAKs, and NAKs during replays
    traffic_with_naks(1500, 15, 300, 0);
    wait_settled();
    check_all_links();

    // Timeouts
    for (int k = 0; k < LINKS; k++) begin
      write_register(link_address(k, LINK_ACK_TIMEOUT), 32'd64 + 32'(16 * k));
    end
    traffic(1, 8'hFF, 2, 8, 100, 0);
    for (int i = 0; i < 4; i++) begin
      run(150);
      for (int k = 0; k < LINKS; k++) partner[k].ack_hold = 1;
      run(300);
      for (int k = 0; k < LINKS; k++) partner[k].ack_hold = 0;
    end
    traffic(0);
    wait_settled();
    for (int k = 0; k < LINKS; k++) begin
      if (partner[k].expect_timeouts == 0) begin
        bench_error($sformatf("no acknowledgment timeout took place on link %0d", k));
      end
    end
    check_all_links();

    // Acknowledgments outside the window
    for (int k = 0; k < LINKS; k++) begin
      partner[k].bad_ack_permille = 40;
      partner[k].duplicate_ack_permille = 60;
    end
    traffic(1, 8'hFF, 2, 8, 100, 0);
    run(800);
    for (int k = 0; k < LINKS; k++) begin
      partner[k].bad_ack_permille = 0;
      partner[k].duplicate_ack_permille = 0;
    end
    traffic(0);
    wait_settled();
    check_all_links();

    // Window edges on quiet links: one past the newest flit and two before the
    // oldest are outside, the oldest less one and the newest are inside
    for (int k = 0; k < LINKS; k++) begin
      write_register(link_address(k, LINK_ACK_TIMEOUT), 32'd0);
      partner[k].ack_hold = 1;
    end
    traffic(1, 8'hFF, 2, 8, 100, 0);
    run(200);
    traffic(0);
    wait_ingress_idle();
    run(60);
    for (int k = 0; k < LINKS; k++) begin
      if (partner[k].unacked() == 0) begin
        bench_error($sformatf("link %0d sent no flit ahead of the window edge cases", k));
      end
      partner[k].direct_ack(12'(seq_of(partner[k].sent_total)), 0);
      partner[k].direct_ack(12'(seq_of(partner[k].sent_total)), 1);
      partner[k].direct_ack(12'(seq_of(partner[k].acked_total + SEQ_SIZE - 2)), 0);
      partner[k].direct_ack(12'(seq_of(partner[k].acked_total + SEQ_SIZE - 2)), 1);
      partner[k].direct_ack(12'(seq_of(partner[k].acked_total + SEQ_SIZE - 1)), 0);
    end
    run(20);
    for (int k = 0; k < LINKS; k++) begin
      expect_register(link_address(k, LINK_STATUS), {7'd0, 9'(partner[k].unacked()), 16'h0001});
      partner[k].direct_ack(12'(seq_of(partner[k].sent_total + SEQ_SIZE - 2)), 0);
      partner[k].direct_ack(12'(seq_of(partner[k].sent_total + SEQ_SIZE - 1)), 0);
      partner[k].direct_ack(12'(seq_of(partner[k].sent_total + SEQ_SIZE - 1)), 0);
      partner[k].direct_ack(12'(seq_of(partner[k].sent_total)), 0);
      partner[k].direct_ack(12'(seq_of(partner[k].sent_total)), 1);
    end
    run(20);
    for (int k = 0; k < LINKS; k++) begin
      partner[k].ack_hold = 0;
      write_register(link_address(k, LINK_ACK_TIMEOUT), 32'd1024);
    end
    wait_settled();
    check_all_links();

    // Full window of 256 flits on every link
    for (int k = 0; k < LINKS; k++) begin
      write_register(link_address(k, LINK_ACK_TIMEOUT), 32'd0);
      partner[k].ack_hold = 1;
    end
    traffic(1, 8'hF0, 2, 8, 0, 0);
    start = cycle;
    do begin
      step();
      full = 1;
      for (int k = 0; k < LINKS; k++) full &= partner[k].unacked() > REPLAY_DEPTH - 8;
      if (int'(cycle) - start > 2000) begin
        bench_error($sformatf("links stopped short of 256 unacknowledged flits: %0d %0d %0d %0d",
                              partner[0].unacked(), partner[1].unacked(), partner[2].unacked(), partner[3].unacked()));
        end_run();
      end
    end while (!full);
    run(100);
    full = 0;
    for (int k = 0; k < LINKS; k++) begin
      expect_register(link_address(k, LINK_STATUS), {7'd0, 9'(partner[k].unacked()), 16'h0001}, 32'h01FF_0003);
      full |= partner[k].unacked() == REPLAY_DEPTH;
    end
    if (!full) begin
      bench_error("no link reached 256 unacknowledged flits");
    end
    for (int k = 0; k < LINKS; k++) begin
      partner[k].force_nak();
    end
    run(24);
    read_register(link_address(random.below(LINKS), LINK_STATUS), status);
    if (status[1] !== 1'b1) begin
      bench_error($sformatf("STATUS.REPLAY clear during a replay of 256 flits (status %h)", status));
    end
    run(300);
    for (int k = 0; k < LINKS; k++) partner[k].ack_hold = 0;

    // Run on past a sequence wrap on every link
    traffic(1, 8'hFF, 2, 8, 100, 0);
    for (int k = 0; k < LINKS; k++) partner[k].ack_permille = 300;
    do begin
      run(100);
      lowest = partner[0].sent_total;
      for (int k = 1; k < LINKS; k++) lowest = partner[k].sent_total < lowest ? partner[k].sent_total : lowest;
    end while (lowest < SEQ_SIZE + 300);
    traffic(0);
    wait_settled();
    for (int k = 0; k < LINKS; k++) begin
      write_register(link_address(k, LINK_ACK_TIMEOUT), 32'd1024);
    end
    check_all_links();
  endtask

  // ==========================================================================
  // Run: pause
  // ==========================================================================

  task automatic check_paused_register(int link);
    int          state_before [VLS];
    logic [31:0] data;
    for (int v = 0; v < VLS; v++) begin
      state_before[v] = partner[link].pause_state(v, cycle);
    end
    read_register(link_address(link, LINK_PAUSED), data);
    for (int v = 0; v < VLS; v++) begin
      if (state_before[v] != 2 && state_before[v] == partner[link].pause_state(v, cycle) &&
          data[v] != (state_before[v] == 1)) begin
        bench_error($sformatf("link %0d PAUSED reads %h, vl %0d should be %0d", link, data, v, state_before[v]));
      end
    end
    if (data[31:8] != 0) begin
      bench_error($sformatf("link %0d PAUSED reads %h", link, data));
    end
  endtask

  task automatic test_pause();
    int          link;
    int          vl;
    int          port;
    int          packet;
    logic [7:0]  mask;
    logic [15:0] quanta;
    int          start;
    int          starts_before [LINKS];
    int          last_vl [LINKS];
    int          delay;
    int          distance;
    int          total;

    bring_up();
    for (int k = 0; k < LINKS; k++) begin
      partner[k].nak_permille = 4;
    end
    traffic(1, 8'hFF, 2, 8, 150, 100);

    // Random masks and quanta, some of 0
    for (int round = 0; round < 40; round++) begin
      link = random.below(LINKS);
      if (random.chance(500)) begin
        mask = 8'(1 << random.below(VLS));
      end else begin
        mask = 8'(random.next());
      end
      quanta = random.chance(200) ? 16'd0 : 16'(random.range(4, 150));
      partner[link].request_pause(mask, quanta);
      run(random.range(10, 120));
      if (random.chance(300)) begin
        check_paused_register(link);
      end
    end

    // Pause during a packet: the packet is finished
    for (int round = 0; round < 6; round++) begin
      link = random.below(LINKS);
      start = cycle;
      while (!board.in_packet[link] && int'(cycle) - start < 500) begin
        step();
      end
      if (board.in_packet[link]) begin
        port = board.current_port[link];
        packet = board.current_packet[link];
        partner[link].request_pause(8'hFF, 16'hFFFF);
        run(200);
        if (board.packet_sent[port][packet] != board.packet_length[port][packet] && !board.packet_lost[port][packet]) begin
          bench_error($sformatf("link %0d: packet started before a pause was not finished", link));
        end
        check_paused_register(link);
        partner[link].request_pause(8'hFF, 16'd0);
        run(PAUSE_MARGIN + 2);
        check_paused_register(link);
      end
    end

    traffic(0);
    for (int k = 0; k < LINKS; k++) begin
      partner[k].request_pause(8'hFF, 16'd0);
      partner[k].nak_permille = 0;
    end
    wait_settled();

    // Every priority on every link: quanta 0 ends a pause, a timer ends by itself,
    // and the other VLs keep running
    for (int round = 0; round < 2 * VLS; round++) begin
      vl = round % VLS;
      quanta = round < VLS ? 16'(40 + 4 * vl) : 16'd0;
      port = round % PORTS;
      for (int k = 0; k < LINKS; k++) begin
        partner[k].request_pause(8'(1 << vl), 16'hFFFF);
      end
      run(PAUSE_MARGIN + 2);
      for (int k = 0; k < LINKS; k++) begin
        check_paused_register(k);
      end
      // Heads of the four ports picked in one cycle take four links
      for (int k = 0; k < LINKS; k++) starts_before[k] = partner[k].packet_starts[vl];
      for (int p = 0; p < PORTS; p++) begin
        void'(queue_packet(p, 3'(vl), 4, 57'(random.next())));
      end
      run(20);
      packet = queue_packet(port, 3'((vl + 1) % VLS), 2, 57'(random.next()));
      wait_start(port, packet, 100, link);
      run(100);
      for (int k = 0; k < LINKS; k++) begin
        partner[k].request_pause(8'(1 << vl), quanta);
      end
      run(quanta == 0 ? 60 : 2 * int'(quanta) + 60);
      for (int k = 0; k < LINKS; k++) begin
        if (partner[k].packet_starts[vl] - starts_before[k] != 1) begin
          bench_error($sformatf("link %0d sent %0d packets of vl %0d after its pause ended, expected 1", k,
                                partner[k].packet_starts[vl] - starts_before[k], vl));
        end
        delay = partner[k].last_start_time[vl] - partner[k].pause_time[vl] - 2 * int'(quanta);
        if (delay > PAUSE_MARGIN) begin
          bench_error($sformatf("link %0d started vl %0d %0d cycles after its pause of %0d quanta ended", k, vl,
                                delay, quanta));
        end
      end
      for (int k = 0; k < LINKS; k++) begin
        check_paused_register(k);
      end
      wait_settled();
    end

    // Round robin over the VLs: packets of every VL wait while all VLs are
    // paused, and each link starts them in VL order after the one it started last
    for (int round = 0; round < PORTS; round++) begin
      for (int k = 0; k < LINKS; k++) begin
        partner[k].request_pause(8'hFF, 16'hFFFF);
      end
      run(PAUSE_MARGIN + 2);
      for (int v = 0; v < VLS; v++) begin
        void'(queue_packet(round, 3'((v + 3 * round) % VLS), 2, 57'(random.next())));
      end
      wait_ingress_idle();
      run(40);
      for (int k = 0; k < LINKS; k++) begin
        last_vl[k] = partner[k].last_start_vl;
        partner[k].start_order.delete();
        partner[k].request_pause(8'hFF, 16'd0);
      end
      run(100);
      total = 0;
      for (int k = 0; k < LINKS; k++) begin
        distance = -1;
        foreach (partner[k].start_order[i]) begin
          if ((partner[k].start_order[i] - last_vl[k] + 2 * VLS - 1) % VLS <= distance) begin
            bench_error($sformatf("link %0d started vls %p after vl %0d, not in round robin order", k,
                                  partner[k].start_order, last_vl[k]));
            break;
          end
          distance = (partner[k].start_order[i] - last_vl[k] + 2 * VLS - 1) % VLS;
        end
        total += partner[k].start_order.size();
      end
      if (total != VLS) begin
        bench_error($sformatf("%0d of %0d packets started after every VL was paused", total, VLS));
      end
      wait_settled();
    end
    check_all_links();
  endtask

  // ==========================================================================
  // Run: restart
  // ==========================================================================

  task automatic test_restart();
    int          link;
    int          start;
    int          packet;
    int          link_a;
    logic [56:0] flow;

    bring_up();
    for (int k = 0; k < LINKS; k++) begin
      partner[k].stale_permille = 300;
      partner[k].nak_permille = 3;
      partner[k].ack_permille = 500;
    end
    traffic(1, 8'hFF, 2, 8, 200, 60);

    // Partner restarts, mostly in mid-packet
    for (int round = 0; round < 12; round++) begin
      run(random.range(80, 250));
      link = random.below(LINKS);
      start = cycle;
      while (!board.in_packet[link] && int'(cycle) - start < 200) begin
        step();
      end
      partner[link].up_request = 0;
      run(random.range(8, 60));
      partner[link].up_request = 1;
    end
    run(300);

    // Link stopped and started by CTRL.ENABLE
    for (int round = 0; round < 2; round++) begin
      link = random.below(LINKS);
      partner[link].ack_hold = 1;
      run(ACK_MARGIN + 4);
      write_register(link_address(link, LINK_CTRL), 32'd0);
      run(SWEEP_CYCLES + 8);
      write_register(link_address(link, LINK_CTRL), 32'd1);
      start = cycle;
      while (!partner[link].epoch_on && int'(cycle) - start < 100) begin
        step();
      end
      partner[link].ack_hold = 0;
      run(200);
    end
    traffic(0);
    wait_settled();

    // A link start clears the pause timers
    flow = 57'(random.next());
    packet = queue_packet(0, 3'd1, 4, flow);
    wait_start(0, packet, 300, link_a);
    partner[link_a].request_pause(8'h02, 16'hFFFF);
    run(PAUSE_MARGIN + 2);
    partner[link_a].up_request = 0;
    run(12);
    partner[link_a].up_request = 1;
    packet = queue_packet(0, 3'd1, 4, flow);
    wait_start(0, packet, 200, link);
    wait_settled();
    check_all_links();
  endtask

  // ==========================================================================
  // Responses of accesses that meet a core reset
  // ==========================================================================

  // A core-domain access answers SLVERR once the AXI domain sees the core in
  // reset (edge 3 of the reset at the latest) and until a few cycles after
  // the release. Near both edges either answer is right.
  task automatic judge_access(int id, logic [31:0] value_a, logic [31:0] value_b, output bit okay);
    logic [11:0] address;
    logic [2:0]  response;
    int          accept;
    int          done;
    int          first_valid;
    bit          must_error;
    bit          must_okay;

    address = axi.request_address[id];
    response = axi.result_response[id];
    accept = axi.result_accept_time[id];
    done = axi.result_done_time[id];
    first_valid = axi.result_valid_time[id];
    okay = response == {1'b0, RESP_OKAY};

    if (response == RESULT_ABORTED || response == RESULT_PENDING) begin
      bench_error($sformatf("axi access %h not completed", address));
      return;
    end
    if (!core_domain(address)) begin
      must_error = 0;
      must_okay = 1;
    end else begin
      must_error = first_valid > core_assert_cycle + 3 &&
                   (accept <= core_assert_cycle || first_valid <= core_release_cycle);
      must_okay = done < core_assert_cycle || accept >= core_release_cycle + 8;
    end
    if (must_okay && !okay) begin
      bench_error($sformatf("axi %s %h (accepted %0d) answered %0d, core reset %0d to %0d",
                            axi.request_write[id] ? "write" : "read", address, accept, response,
                            core_assert_cycle, core_release_cycle));
    end
    if (must_error && response != {1'b0, RESP_SLVERR}) begin
      bench_error($sformatf("axi %s %h (accepted %0d, answered %0d) in a core reset %0d to %0d: response %0d, expected SLVERR",
                            axi.request_write[id] ? "write" : "read", address, accept, first_valid, core_assert_cycle,
                            core_release_cycle, response));
    end
    if (!okay && response != {1'b0, RESP_SLVERR}) begin
      bench_error($sformatf("axi access %h answered %0d", address, response));
    end
    if (!okay && !axi.request_write[id] && axi.result_data[id] !== 32'd0) begin
      bench_error($sformatf("axi read %h answered SLVERR with data %h", address, axi.result_data[id]));
    end
    if (okay && !axi.request_write[id] && axi.result_data[id] !== value_a && axi.result_data[id] !== value_b) begin
      bench_error($sformatf("axi read %h gave %h, expected %h or %h", address, axi.result_data[id], value_a, value_b));
    end
  endtask

  task automatic wait_done(int id);
    while (!axi.done(id)) begin
      step();
    end
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  task automatic test_core_reset();
    int          port;
    int          count;
    int          assert_at;
    int          release_at;
    int          length;
    int          offset;
    int          link_read;
    int          link_write;
    logic [15:0] timeout;
    logic [15:0] old_timeout;
    logic [31:0] seed_value;
    int          id_read;
    int          id_seed;
    int          id_write;
    int          id_status;
    int          id_first;
    int          id_sweep;
    bit          okay;

    bring_up();
    for (int k = 0; k < LINKS; k++) begin
      partner[k].nak_permille = 3;
      partner[k].ack_permille = 500;
    end
    traffic(1, 8'hFF, 2, 8, 150, 40);
    run(200);

    for (int round = 0; round < 22; round++) begin
      length = RESET_MIN_CYCLES + random.below(10);
      if (round < 10) begin
        // In each cycle of a packet of port (round % 4)
        port = round % PORTS;
        count = board.packet_count[port];
        while (board.packet_count[port] == count) begin
          step();
        end
        assert_at = cycle + round;
        offset = round - 4;
      end else begin
        assert_at = cycle + 10;
        offset = round - 16;
      end
      release_at = assert_at + length;
      link_read = random.below(LINKS);
      link_write = random.below(LINKS);
      old_timeout = shadow_timeout[link_read];
      timeout = 16'(random.range(1024, 2047));
      seed_value = 32'(random.next());

      // Accesses around the assertion and around the release
      id_read = axi.add(0, link_address(link_read, LINK_ACK_TIMEOUT), 32'd0, 4'h0, assert_at + offset);
      id_seed = axi.add(1, ADDR_HASH_SEED, seed_value, 4'hF, assert_at + offset);
      id_write = axi.add(1, link_address(link_write, LINK_ACK_TIMEOUT), {16'd0, timeout}, 4'hF, release_at + offset);
      id_status = axi.add(0, ADDR_STATUS, 32'd0, 4'h0, release_at + offset);
      id_first = axi.add(0, ADDR_ID, 32'd0, 4'h0, release_at);
      id_sweep = axi.add(0, ADDR_STATUS, 32'd0, 4'h0, release_at + 120);
      schedule_core_reset(assert_at, length);
      while (int'(cycle) < release_at) begin
        step();
      end
      wait_sweep();
      wait_done(id_sweep);

      judge_access(id_seed, 32'd0, 32'd0, okay);
      if (okay) begin
        note_write(ADDR_HASH_SEED, seed_value, 4'hF);
      end
      judge_access(id_write, 32'd0, 32'd0, okay);
      if (okay && axi.result_accept_time[id_write] >= release_at) begin
        shadow_timeout[link_write] = timeout;
        partner[link_write].ack_timeout = int'(timeout);
      end

      // The read may come after the write of the same round
      if (okay && link_write == link_read &&
          axi.result_accept_time[id_read] > axi.result_accept_time[id_write]) begin
        judge_access(id_read, {16'd0, timeout}, 32'h0000_0400, okay);
      end else begin
        judge_access(id_read, {16'd0, old_timeout}, 32'h0000_0400, okay);
      end
      judge_access(id_status, 32'h0000_0001, 32'h0000_0001, okay);
      judge_access(id_first, ID_VALUE, ID_VALUE, okay);
      judge_access(id_sweep, 32'h0000_0001, 32'h0000_0001, okay);
      expect_register(ADDR_HASH_SEED, shadow_hash_seed);
      expect_register(link_address(link_write, LINK_ACK_TIMEOUT), {16'd0, shadow_timeout[link_write]});
      expect_register(ADDR_STATUS, 32'h0000_00F0);
      run(random.range(50, 150));
    end

    traffic(0);
    wait_settled();
    check_all_links();
  endtask

  // ==========================================================================
  // Run: axi_reset
  // ==========================================================================

  task automatic test_axi_reset();
    int          link;
    int          start;
    int          id;
    int          id_first;
    logic [15:0] timeout;
    logic [15:0] old_timeout;
    logic [31:0] data;
    bit          write;
    bit          okay;

    bring_up();
    write_register(ADDR_ORDERED_VL, 32'h0000_00FF);
    write_register(ADDR_IDLE_GAP, 32'd8);
    core_reset(RESET_MIN_CYCLES + random.below(4));
    for (int k = 0; k < LINKS; k++) begin
      partner[k].nak_permille = 3;
      partner[k].ack_permille = 500;
    end
    traffic(1, 8'hFF, 2, 8, 150, 40);

    for (int round = 0; round < 32; round++) begin
      write_register(ADDR_HASH_SEED, 32'(random.next()));
      write_register(ADDR_ORDERED_VL, 32'(random.next()));
      write_register(ADDR_IDLE_GAP, 32'(random.next()));
      link = random.below(LINKS);
      old_timeout = shadow_timeout[link];
      timeout = 16'(random.range(1024, 2047));
      write = round % 2 == 0;
      start = cycle + 2 + random.below(2);
      id = axi.add(write, link_address(link, LINK_ACK_TIMEOUT), {16'd0, timeout}, 4'hF, start);
      schedule_axi_reset(start + round / 2, RESET_MIN_CYCLES + random.below(4));
      id_first = axi.add(0, ADDR_ID, 32'd0, 4'h0, axi_reset_to);
      wait_done(id_first);

      okay = axi.result_response[id] == {1'b0, RESP_OKAY};
      if (axi.result_response[id] != RESULT_ABORTED && !okay) begin
        bench_error($sformatf("axi access to link %0d answered %0d before an AXI reset", link, axi.result_response[id]));
      end
      if (okay && !write && axi.result_data[id] !== {16'd0, old_timeout}) begin
        bench_error($sformatf("ACK_TIMEOUT of link %0d read %h, expected %h", link, axi.result_data[id], old_timeout));
      end
      if (axi.result_response[id_first] != {1'b0, RESP_OKAY} || axi.result_data[id_first] !== ID_VALUE) begin
        bench_error($sformatf("first access after the AXI reset: response %0d data %h",
                              axi.result_response[id_first], axi.result_data[id_first]));
      end

      // A write already on the register bus may land
      read_register(link_address(link, LINK_ACK_TIMEOUT), data);
      if (data !== {16'd0, old_timeout} && !(write && data === {16'd0, timeout})) begin
        bench_error($sformatf("ACK_TIMEOUT of link %0d reads %h after an AXI reset", link, data));
      end
      if (okay && write && data !== {16'd0, timeout}) begin
        bench_error($sformatf("acknowledged write of ACK_TIMEOUT of link %0d lost", link));
      end
      shadow_timeout[link] = data[15:0];
      partner[link].ack_timeout = int'(data[15:0]);

      expect_register(ADDR_HASH_SEED, 32'h0000_0000);
      expect_register(ADDR_ORDERED_VL, 32'h0000_000F);
      expect_register(ADDR_IDLE_GAP, 32'h0000_0040);
      run(random.range(4, 30));
    end

    traffic(0);
    wait_settled();
    check_all_links();
  endtask

  // ==========================================================================
  // Run: reset_min
  // ==========================================================================

  task automatic test_reset_min();
    int          kind;
    int          offset;
    int          link;
    int          start;
    int          assert_at;
    int          id;
    int          id_first;
    bit          write;
    bit          okay;
    logic [15:0] timeout;
    logic [15:0] old_timeout;
    logic [31:0] data;

    bring_up();

    // Random start state
    write_register(ADDR_ORDERED_VL, 32'(random.next()));
    write_register(ADDR_IDLE_GAP, 32'(random.range(1, 200)));
    write_register(ADDR_HASH_SEED, 32'(random.next()));
    for (int k = 0; k < LINKS; k++) begin
      partner[k].nak_permille = random.below(6);
      partner[k].ack_permille = random.range(200, 1000);
      partner[k].drain_permille = random.range(500, 1000);
    end
    core_reset(RESET_MIN_CYCLES);
    traffic(1, 8'hFF, 2, 8, 150, 40);
    run(200);

    // 0 core alone, 1 AXI alone, 2 both, each starting in each cycle of a link register access
    for (int round = 0; round < 36; round++) begin
      kind = round % 3;
      offset = round / 3;
      link = random.below(LINKS);
      old_timeout = shadow_timeout[link];
      timeout = 16'(random.range(1024, 2047));
      write = random.chance(500);
      start = cycle + 3 + random.below(2);
      assert_at = start + offset;
      id = axi.add(write, link_address(link, LINK_ACK_TIMEOUT), {16'd0, timeout}, 4'hF, start);
      if (kind != 1) begin
        schedule_core_reset(assert_at, RESET_MIN_CYCLES);
      end
      if (kind != 0) begin
        schedule_axi_reset(assert_at, RESET_MIN_CYCLES);
      end
      id_first = axi.add(0, ADDR_ID, 32'd0, 4'h0, assert_at + RESET_MIN_CYCLES);
      while (int'(cycle) < assert_at + RESET_MIN_CYCLES) begin
        step();
      end
      if (kind != 1) begin
        wait_sweep();
      end
      wait_done(id_first);
      wait_done(id);

      if (axi.result_response[id_first] != {1'b0, RESP_OKAY} || axi.result_data[id_first] !== ID_VALUE) begin
        bench_error($sformatf("first access after a reset: response %0d data %h",
                              axi.result_response[id_first], axi.result_data[id_first]));
      end
      okay = axi.result_response[id] == {1'b0, RESP_OKAY};
      if (axi.result_response[id] == RESULT_ABORTED) begin
        if (kind == 0) begin
          bench_error("access cut without an AXI reset");
        end
      end else if (kind != 1) begin
        judge_access(id, {16'd0, old_timeout}, 32'h0000_0400, okay);
      end else begin
        if (!okay) begin
          bench_error($sformatf("access to link %0d answered %0d before an AXI reset", link, axi.result_response[id]));
        end
        if (okay && !write && axi.result_data[id] !== {16'd0, old_timeout}) begin
          bench_error($sformatf("ACK_TIMEOUT of link %0d read %h", link, axi.result_data[id]));
        end
      end

      // A write taken after the resets lands, one cut by an AXI reset may land,
      // and a core reset returns the register to its reset value
      read_register(link_address(link, LINK_ACK_TIMEOUT), data);
      if (write && okay && (kind == 1 || axi.result_accept_time[id] >= assert_at + RESET_MIN_CYCLES)) begin
        if (data !== {16'd0, timeout}) begin
          bench_error($sformatf("ACK_TIMEOUT of link %0d reads %h after its write of %h", link, data, timeout));
        end
      end else if (kind != 1) begin
        if (data !== 32'h0000_0400) begin
          bench_error($sformatf("ACK_TIMEOUT of link %0d reads %h after a core reset at cycle %0d (kind %0d); %s accepted at %0d answered %0d at %0d",
                                link, data, assert_at, kind, write ? "write" : "read", axi.result_accept_time[id],
                                axi.result_response[id], axi.result_done_time[id]));
        end
      end else if (data !== {16'd0, old_timeout} && !(write && data === {16'd0, timeout})) begin
        bench_error($sformatf("ACK_TIMEOUT of link %0d reads %h after an AXI reset", link, data));
      end
      shadow_timeout[link] = data[15:0];
      partner[link].ack_timeout = int'(data[15:0]);
      if (kind != 0) begin
        expect_register(ADDR_HASH_SEED, 32'h0000_0000);
        expect_register(ADDR_ORDERED_VL, 32'h0000_000F);
      end else begin
        expect_register(ADDR_HASH_SEED, shadow_hash_seed);
      end
      expect_register(link_address(random.below(LINKS), LINK_CTRL), 32'h0000_0001);
      run(random.range(20, 60));
    end

    traffic(0);
    wait_settled();
    check_all_links();
  endtask

  // ==========================================================================
  // Run: regs
  // ==========================================================================

  task automatic test_regs();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [56:0] flow;
    int          link;
    int          link_a;
    int          packet;
    int          id_write;
    int          id_read;
    int          start;
    int          clear_window;
    int          at_accept;
    int          at_done;
    int          total;
    logic [11:0] unmapped [6];
    logic [11:0] rw_address [3];

    bring_up();

    // Reset values
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_STATUS, 32'h0000_00F0);
    expect_register(ADDR_HASH_SEED, 32'h0000_0000);
    expect_register(ADDR_ORDERED_VL, 32'h0000_000F);
    expect_register(ADDR_IDLE_GAP, 32'h0000_0040);
    for (int offset = 'h14; offset < 'h100; offset += 'h34) begin
      expect_register(12'(offset), 32'd0);
    end
    expect_register(12'h0FC, 32'd0);
    check_all_links();
    for (int k = 0; k < LINKS; k++) begin
      expect_register(link_address(k, 8'h28), 32'd0);
      expect_register(link_address(k, 8'hFC), 32'd0);
    end

    // Read-only and unused addresses ignore writes
    write_register(ADDR_ID, 32'(random.next()));
    write_register(ADDR_STATUS, 32'(random.next()));
    write_register(12'h020, 32'(random.next()));
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_STATUS, 32'h0000_00F0);
    expect_register(12'h020, 32'd0);
    for (int k = 0; k < LINKS; k++) begin
      write_register(link_address(k, LINK_STATUS), 32'(random.next()));
      write_register(link_address(k, LINK_PAUSED), 32'(random.next()));
      write_register(link_address(k, 8'h40), 32'(random.next()));
      expect_register(link_address(k, 8'h40), 32'd0);
    end
    check_all_links();

    // Address bits [1:0] are ignored
    expect_register(ADDR_ID | 12'h3, ID_VALUE);
    value = 32'(random.next());
    write_register(ADDR_HASH_SEED | 12'h1, value);
    expect_register(ADDR_HASH_SEED | 12'h2, value);
    expect_register(link_address(random.below(LINKS), LINK_ACK_TIMEOUT) | 12'h3, 32'h0000_0400);

    // Unmapped addresses
    unmapped[0] = 12'h500;
    unmapped[1] = 12'h504;
    unmapped[2] = 12'h7FC;
    unmapped[3] = 12'hA00;
    unmapped[4] = 12'hFFC;
    unmapped[5] = 12'h500 + 12'(random.below(700) * 4);
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'(random.next()), RESP_DECERR);
      read_register(unmapped[i], data, RESP_DECERR);
    end

    // Byte strobes of the top registers
    rw_address[0] = ADDR_HASH_SEED;
    rw_address[1] = ADDR_ORDERED_VL;
    rw_address[2] = ADDR_IDLE_GAP;
    for (int i = 0; i < 30; i++) begin
      address = rw_address[random.below(3)];
      write_register(address, 32'(random.next()), RESP_OKAY, 4'(random.next()));
      expect_register(address, settled_value(address));
    end

    // Link registers are written whole
    for (int k = 0; k < LINKS; k++) begin
      value = 32'(random.next());
      write_register(link_address(k, LINK_ACK_TIMEOUT), value, RESP_OKAY, 4'(random.below(16)));
      expect_register(link_address(k, LINK_ACK_TIMEOUT), {16'd0, value[15:0]});
      write_register(link_address(k, LINK_ACK_TIMEOUT), 32'h0000_0400, RESP_OKAY, 4'h0);
      expect_register(link_address(k, LINK_ACK_TIMEOUT), 32'h0000_0400);
    end
    // CTRL.ENABLE of every link, one link after another
    for (int k = 0; k < LINKS; k++) begin
      write_register(link_address(k, LINK_CTRL), 32'hFFFF_FFFE, RESP_OKAY, 4'(random.below(16)));
      run(40);
      if (partner[k].epoch_on || lnk_active[k]) begin
        bench_error($sformatf("lnk%0d_active high with CTRL.ENABLE clear", k));
      end
      expect_register(link_address(k, LINK_CTRL), 32'd0);
      expect_register(ADDR_STATUS, 32'h0000_00F0 & ~((32'h20 << k) - 32'h10));
    end
    run(SWEEP_CYCLES);
    for (int k = 0; k < LINKS; k++) begin
      write_register(link_address(k, LINK_CTRL), 32'h0000_0001, RESP_OKAY, 4'(random.below(16)));
      run(40);
      if (!partner[k].epoch_on) begin
        bench_error($sformatf("link %0d did not start with CTRL.ENABLE set", k));
      end
      expect_register(link_address(k, LINK_CTRL), 32'h0000_0001);
    end
    check_all_links();

    // Read and write in the same cycle: the write goes first
    for (int i = 0; i < 6; i++) begin
      address = i < 3 ? ADDR_HASH_SEED : link_address(random.below(LINKS), LINK_ACK_TIMEOUT);
      value = i < 3 ? 32'(random.next()) : 32'(random.range(1024, 4000));
      axi.random_delays = 0;
      start = cycle + 2;
      id_write = axi.add(1, address, value, 4'hF, start);
      id_read = axi.add(0, address, 32'd0, 4'h0, start);
      wait_done(id_write);
      wait_done(id_read);
      axi.random_delays = 1;
      if (axi.result_response[id_write] != {1'b0, RESP_OKAY} || axi.result_response[id_read] != {1'b0, RESP_OKAY}) begin
        bench_error("read and write in the same cycle not answered OKAY");
      end
      note_write(address, value, 4'hF);
      if (axi.result_accept_time[id_read] <= axi.result_accept_time[id_write]) begin
        bench_error("read taken ahead of a write of the same cycle");
      end
      if (axi.result_data[id_read] !== settled_value(address)) begin
        bench_error($sformatf("read of %h in the cycle of its write gave %h, expected %h", address,
                              axi.result_data[id_read], settled_value(address)));
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      write_register(link_address(k, LINK_ACK_TIMEOUT), 32'h0000_0400);
    end

    // Counters cleared in the cycle of an event
    traffic(1, 8'hFF, 2, 8, 0, 0);
    for (int k = 0; k < LINKS; k++) begin
      partner[k].bad_ack_permille = 500;
    end
    run(300);
    for (int i = 0; i < 2 * LINKS; i++) begin
      link = i % LINKS;
      address = link_address(link, i < LINKS ? LINK_TX_FLITS : LINK_ACKS_IGNORED);
      id_write = axi.add(1, address, 32'(random.next()), 4'(random.next()), 0);
      at_accept = -1;
      while (!axi.done(id_write)) begin
        step();
        if (at_accept < 0 && axi.result_accept_time[id_write] >= 0) begin
          at_accept = i < LINKS ? partner[link].expect_tx : partner[link].expect_ignored;
        end
      end
      at_done = i < LINKS ? partner[link].expect_tx : partner[link].expect_ignored;
      if (i < LINKS) begin
        partner[link].expect_tx -= at_accept;
      end else begin
        partner[link].expect_ignored -= at_accept;
      end
      clear_window = at_done - at_accept;
      run(50);
      traffic(0);
      for (int k = 0; k < LINKS; k++) partner[k].bad_ack_permille = 0;
      wait_settled();
      read_register(address, data);
      total = i < LINKS ? partner[link].expect_tx : partner[link].expect_ignored;
      if (int'(data) > total + 4 || int'(data) < total - clear_window - 4) begin
        bench_error($sformatf("counter %h reads %0d after a clear, expected %0d to %0d", address, data,
                              total - clear_window - 4, total + 4));
      end
      if (i < LINKS) begin
        partner[link].expect_tx = int'(data);
      end else begin
        partner[link].expect_ignored = int'(data);
      end
      traffic(1, 8'hFF, 2, 8, 0, 0);
      for (int k = 0; k < LINKS; k++) partner[k].bad_ack_permille = 500;
      run(100);
    end
    traffic(0);
    for (int k = 0; k < LINKS; k++) partner[k].bad_ack_permille = 0;
    wait_settled();
    check_all_links();

    // Configuration takes effect at the next core reset: IDLE_GAP
    write_register(ADDR_ORDERED_VL, 32'h0000_000F);
    write_register(ADDR_IDLE_GAP, 32'd64);
    core_reset(RESET_MIN_CYCLES);
    run(48);
    write_register(ADDR_IDLE_GAP, 32'd4000);
    flow = 57'(random.next());
    packet = queue_packet(0, 3'd1, 4, flow);
    wait_start(0, packet, 300, link_a);
    run(150);
    partner[link_a].request_pause(8'h02, 16'hFFFF);
    run(PAUSE_MARGIN + 4);
    packet = queue_packet(0, 3'd1, 4, flow);
    wait_start(0, packet, 300, link);
    if (link == link_a) begin
      bench_error("IDLE_GAP took effect before a core reset");
    end
    partner[link_a].request_pause(8'h02, 16'd0);
    wait_settled();
    core_reset(RESET_MIN_CYCLES);
    run(48);
    packet = queue_packet(0, 3'd1, 4, flow);
    wait_start(0, packet, 300, link_a);
    run(150);
    partner[link_a].request_pause(8'h02, 16'hFFFF);
    run(PAUSE_MARGIN + 4);
    packet = queue_packet(0, 3'd1, 4, flow);
    run(100);
    if (board.packet_start_time[0][packet] >= 0) begin
      bench_error("flow moved within the idle gap copied at the core reset");
    end

    // ORDERED_VL: VL 1 stays ordered until the next core reset
    write_register(ADDR_ORDERED_VL, 32'h0000_000D);
    partner[link_a].request_pause(8'h02, 16'd0);
    wait_start(0, packet, 300, link);
    run(60);
    partner[link_a].request_pause(8'h02, 16'hFFFF);
    run(PAUSE_MARGIN + 4);
    packet = queue_packet(0, 3'd1, 4, flow);
    run(100);
    if (board.packet_start_time[0][packet] >= 0) begin
      bench_error("ORDERED_VL took effect before a core reset");
    end
    partner[link_a].request_pause(8'h02, 16'd0);
    wait_settled();
    core_reset(RESET_MIN_CYCLES);
    run(48);
    packet = queue_packet(0, 3'd1, 4, flow);
    wait_start(0, packet, 300, link_a);
    partner[link_a].request_pause(8'h02, 16'hFFFF);
    run(PAUSE_MARGIN + 4);
    packet = queue_packet(0, 3'd1, 4, flow);
    wait_start(0, packet, 300, link);
    if (link == link_a) begin
      bench_error("VL 1 still ordered after ORDERED_VL cleared it and a core reset");
    end
    partner[link_a].request_pause(8'h02, 16'd0);
    wait_settled();
    check_all_links();
  endtask

  // ==========================================================================
  // Run: protocol (cases from the protocol models' counterexamples)
  // ==========================================================================

  task automatic wait_running(int link, int limit);
    int start;
    start = cycle;
    while (!partner[link].epoch_on) begin
      step();
      if (int'(cycle) - start > limit) begin
        bench_error($sformatf("link %0d did not start again", link));
        end_run();
      end
    end
  endtask

  // Stop a link by CTRL.ENABLE or by a partner reset, release a held tail
  // while it is down, and start it again
  task automatic stop_link(int link, bit by_enable, int port, int down);
    int release_at;
    release_at = random.range(0, down);
    if (by_enable) begin
      partner[link].ack_hold = 1;
      run(ACK_MARGIN + 4);
      write_register(link_address(link, LINK_CTRL), 32'd0);
    end else begin
      partner[link].up_request = 0;
    end
    run(release_at);
    ingress[port].hold_index = -1;
    run(down - release_at);
    if (by_enable) begin
      write_register(link_address(link, LINK_CTRL), 32'd1);
    end else begin
      partner[link].up_request = 1;
    end
    wait_running(link, 2000);
    partner[link].ack_hold = 0;
  endtask

  task automatic test_protocol();
    int          link;
    int          other;
    int          port;
    int          second;
    int          packet;
    int          packet_b;
    int          lengths [3];
    bit          by_enable;
    logic [56:0] flow;

    // VLs 6 and 7 have credit on one link only, 8 flits of partner buffer
    link = random.below(LINKS);
    for (int k = 0; k < LINKS; k++) begin
      partner[k].credit_hold[6] = k != link;
      partner[k].credit_hold[7] = k != link;
    end
    partner[link].buffer[6] = 8;
    partner[link].buffer[7] = 8;
    bring_up();

    // Stops at each flit of a packet, tail in the ring or held at the port
    // (cex_no_tail_discard, cex_discard_credit, cex_free_after_up)
    lengths[0] = 2;
    lengths[1] = 4;
    lengths[2] = 8;
    foreach (lengths[i]) begin
      for (int position = 1; position < lengths[i]; position++) begin
        for (int mode = 0; mode < 2; mode++) begin
          by_enable = mode == 1;
          port = random.below(PORTS);
          second = (port + 1) % PORTS;
          ingress[port].hold_index = (by_enable || random.chance(500)) ? position : -1;
          packet = queue_packet(port, 3'd6, lengths[i], 57'(random.next()));
          void'(queue_packet(second, 3'd7, random.range(2, 4), 57'(random.next())));
          while (packet >= board.packet_count[port] || int'(board.packet_sent[port][packet]) < position) begin
            step();
          end
          stop_link(link, by_enable, port, random.range(10, 60));
          packet = queue_packet(port, 3'd6, 8, 57'(random.next()));
          packet_b = queue_packet(second, 3'd7, 8, 57'(random.next()));
          wait_start(port, packet, 600, other);
          wait_start(second, packet_b, 600, other);
          wait_settled();
        end
      end
    end

    // Tail held at the port after the partner is back and the 257 cycles
    // that lnkk_active stays low after a fall are over, so only the pending
    // discard holds the link down
    port = random.below(PORTS);
    ingress[port].hold_index = 3;
    packet = queue_packet(port, 3'd6, 8, 57'(random.next()));
    while (packet >= board.packet_count[port] || int'(board.packet_sent[port][packet]) < 3) begin
      step();
    end
    partner[link].up_request = 0;
    run(280);
    partner[link].up_request = 1;
    run(random.range(40, 80));
    ingress[port].hold_index = -1;
    wait_running(link, 2000);
    packet = queue_packet(port, 3'd6, 8, 57'(random.next()));
    wait_start(port, packet, 600, other);
    wait_settled();
    check_all_links();

    // ENABLE cleared and set at once while credits of the earlier run are
    // still on a 200-cycle return path (cex_short_stop)
    other = (link + 1) % LINKS;
    partner[other].credit_delay = 200;
    traffic(1, 8'h3F, 2, 8, 100, 50);
    run(300);
    partner[other].ack_hold = 1;
    run(ACK_MARGIN + 4);
    write_register(link_address(other, LINK_CTRL), 32'd0);
    write_register(link_address(other, LINK_CTRL), 32'd1);
    wait_running(other, 2000);
    partner[other].ack_hold = 0;
    run(600);

    // The partner keeps undrained flits across a stop of this side (cex_partner_whole_buffer)
    other = (link + 2) % LINKS;
    partner[other].drain_permille = 0;
    run(300);
    partner[other].ack_hold = 1;
    run(ACK_MARGIN + 4);
    write_register(link_address(other, LINK_CTRL), 32'd0);
    run(100);
    write_register(link_address(other, LINK_CTRL), 32'd1);
    wait_running(other, 2000);
    partner[other].ack_hold = 0;
    run(200);
    partner[other].drain_permille = 1000;
    traffic(0);
    wait_settled();
    check_all_links();

    // ACK_TIMEOUT = 0 with a partner that NAKs every flit it rejects (cex_no_timeout)
    for (int k = 0; k < LINKS; k++) begin
      write_register(link_address(k, LINK_ACK_TIMEOUT), 32'd0);
      partner[k].nak_permille = 20;
      partner[k].nak_replay_permille = 500;
    end
    traffic(1, 8'h3F, 2, 8, 100, 50);
    run(1500);
    traffic(0);
    for (int k = 0; k < LINKS; k++) begin
      partner[k].nak_permille = 0;
      partner[k].nak_replay_permille = 0;
    end
    wait_settled();
    check_all_links();

    // Ordered heads refused for longer than the least idle gap (cex_guard_at_grant, cex_ordered_repick)
    write_register(ADDR_IDLE_GAP, 32'd4);
    write_register(ADDR_ORDERED_VL, 32'h0000_0003);
    for (int k = 0; k < LINKS; k++) begin
      partner[k].buffer[1] = 8;
      partner[k].credit_interval[1] = 5;
      partner[k].ack_permille = 100;
    end
    core_reset(RESET_MIN_CYCLES);
    run(48);
    for (int p = 0; p < PORTS; p++) begin
      ingress[p].flow_count = 2;
    end
    traffic(1, 8'h02, 2, 8, 100, 300);
    run(3000);
    traffic(0);
    wait_settled();

    // A valid gap before the last flit, the next head in each cycle after it (cex_busy_two_late)
    flow = 57'(random.next());
    for (int delay = 0; delay <= 10; delay++) begin
      ingress[0].hold_index = 1;
      ingress[0].next_delay = delay;
      packet = queue_packet(0, 3'd0, 2, flow);
      void'(queue_packet(0, 3'd0, 2, flow));
      while (packet >= board.packet_count[0] || board.packet_sent[0][packet] == 0) begin
        step();
      end
      run(6);
      ingress[0].hold_index = -1;
      run(60);
    end
    ingress[0].next_delay = 0;
    wait_settled();
    check_all_links();
  endtask

  // ==========================================================================
  // Run: counters
  // ==========================================================================

  // Every link takes a NAK of nothing new in each of count cycles. The models
  // stand still meanwhile and the pins are driven here, which cuts the
  // simulation time of a flood past 2^21 by about a third.
  task automatic nak_flood(int count);
    logic [11:0] newest [LINKS];

    for (int k = 0; k < LINKS; k++) begin
      if (!partner[k].running() || partner[k].unacked() != 0 || partner[k].directed_seq.size() != 0) begin
        bench_error($sformatf("link %0d not quiet ahead of the NAK flood", k));
        end_run();
      end
      newest[k] = 12'(seq_of(partner[k].acked_total - 1 + SEQ_SIZE));
    end
    watchdog_cycles += count;

    running_cycles = 0;
    repeat (count) begin
      @(negedge clk);
      cycle++;
      advance_phase();
      for (int k = 0; k < LINKS; k++) begin
        rev_credit[k] = 8'd0;
        rev_ack_valid[k] = 1;
        rev_ack_seq[k] = newest[k];
        rev_nak[k] = 1;
        rev_pause_valid[k] = 0;
        if (lnk_active[k] !== 1'b1 || lnk_valid[k] !== 1'b0) begin
          bench_error($sformatf("link %0d: active %b valid %b under NAKs with no flit unacknowledged", k,
                                lnk_active[k], lnk_valid[k]));
        end
      end
      if (error_count > 0) begin
        end_run();
      end
    end
    @(posedge clk);
    running_cycles = 1;

    for (int k = 0; k < LINKS; k++) begin
      partner[k].expect_naks += count;
      partner[k].naks_sent += count;
    end
  endtask

  task automatic test_counters();
    int flood;

    bring_up();

    // NAKs and replays with traffic first, so the flood adds to a count
    traffic_with_naks(600, 10, 200, 50);
    wait_settled();
    check_all_links();

    // NAKS carries into bit 21 and reads back exactly
    flood = (1 << 21) + random.range(1, 255);
    nak_flood(flood);
    run(ACK_MARGIN);
    check_all_links();

    // The links still send and replay after the flood
    traffic_with_naks(400, 10, 200, 50);
    wait_settled();
    check_all_links();
  endtask

  // ==========================================================================
  // Run: ordered_refused
  // ==========================================================================

  // Flow key of a VL whose bucket no earlier head of the run has used
  bit bucket_used [VLS][128];

  function automatic logic [56:0] fresh_flow(logic [2:0] vl);
    logic [56:0] flow;
    do begin
      flow = 57'(random.next());
    end while (bucket_used[vl][flow_hash(flow, core_hash_seed)]);
    bucket_used[vl][flow_hash(flow, core_hash_seed)] = 1;
    return flow;
  endfunction

  // The four runs of the pick and timeout mends in one, since the bench
  // holds at most twelve runs. Each part starts with its own core reset.
  task automatic test_mends();
    test_ordered_refused();
    test_pause_share();
    test_link_spread();
    test_timeout_lower();
    test_timeout_saturate();
  endtask

  task automatic test_ordered_refused();
    int link_a;
    int port;
    int packet;
    int packet_next;
    int link;
    int length;

    // VL 3 has buffer at the partner of link A alone
    link_a = random.below(LINKS);
    port = (link_a + 1 + random.below(LINKS - 1)) % PORTS;
    for (int k = 0; k < LINKS; k++) begin
      partner[k].buffer[3] = k == link_a ? 64 : 0;
    end
    bring_up();

    // New flow of VL 3 while link A is stopped
    partner[link_a].up_request = 0;
    while (partner[link_a].epoch_on) begin
      step();
    end
    run(40);
    packet = queue_packet(port, 3'd3, 2, fresh_flow(3'd3));
    packet_next = queue_packet(port, 3'd5, 2, 57'(random.next()));
    run(200);
    partner[link_a].up_request = 1;
    wait_start(port, packet, 400, link);
    if (link != link_a) begin
      bench_error($sformatf("vl 3 head of port %0d sent on link %0d, only link %0d credits vl 3", port, link, link_a));
    end
    wait_start(port, packet_next, 100, link);
    wait_settled();

    // New flow of VL 3 arriving from 9 cycles before to 12 cycles after the
    // partner of link A leaves its reset, past the cycle in which link A
    // is first seen to credit VL 3
    for (int offset = -9; offset <= 12; offset++) begin
      partner[link_a].up_request = 0;
      run(PARTNER_RESET_CYCLES);
      if (offset < 0) begin
        packet = queue_packet(port, 3'd3, 2, fresh_flow(3'd3));
        run(-offset);
        partner[link_a].up_request = 1;
      end else begin
        partner[link_a].up_request = 1;
        run(offset);
        packet = queue_packet(port, 3'd3, 2, fresh_flow(3'd3));
      end
      packet_next = queue_packet(port, 3'd5, 2, 57'(random.next()));
      wait_start(port, packet, 400, link);
      if (link != link_a) begin
        bench_error($sformatf("vl 3 head at offset %0d sent on link %0d, only link %0d credits vl 3", offset, link,
                              link_a));
      end
      wait_start(port, packet_next, 100, link);
      wait_settled();
    end

    // First head of port p after a core reset: link p never credits its VL
    for (int round = 0; round < 3; round++) begin
      port = (link_a + round) % PORTS;
      for (int k = 0; k < LINKS; k++) begin
        partner[k].buffer[3] = k == port ? 0 : 64;
      end
      schedule_core_reset(cycle + 1, RESET_MIN_CYCLES + random.below(8));
      run(core_reset_to - int'(cycle) + 1);
      length = random.range(2, 8);
      packet = queue_packet(port, 3'd3, length, 57'(random.next()));
      wait_start(port, packet, SWEEP_CYCLES + 400, link);
      if (link == port) begin
        bench_error($sformatf("vl 3 head of port %0d sent on link %0d, which gives vl 3 no credit", port, link));
      end
      wait_settled();
    end

    // First head of port p after a core reset: the partner of link p is down
    for (int k = 0; k < LINKS; k++) begin
      partner[k].buffer[3] = 64;
    end
    for (int round = 0; round < 2; round++) begin
      port = (link_a + 1 + 2 * round) % PORTS;
      partner[port].up_request = 0;
      schedule_core_reset(cycle + 1, RESET_MIN_CYCLES + random.below(8));
      run(core_reset_to - int'(cycle) + 1);
      length = random.range(2, 8);
      packet = queue_packet(port, 3'd3, length, 57'(random.next()));
      wait_start(port, packet, SWEEP_CYCLES + 400, link);
      if (link == port) begin
        bench_error($sformatf("vl 3 head of port %0d sent on link %0d, whose partner is down", port, link));
      end
      wait_settled();
      partner[port].up_request = 1;
      wait_running(port, 600);
    end
    wait_settled();
    check_all_links();
  endtask

  // ==========================================================================
  // Run: pause_share
  // ==========================================================================

  task automatic test_pause_share();
    int link_x;
    int vl;
    int vl_free;
    int port [2];
    int first [2];
    int last [2];
    int link;
    int packet;
    int delay;
    int offered;

    for (int k = 0; k < LINKS; k++) begin
      for (int v = 0; v < VLS; v++) begin
        partner[k].buffer[v] = 128;
      end
    end
    bring_up();

    // VL v runs on link X alone, two ports offer it from the same edge
    for (int round = 0; round < 4; round++) begin
      link_x = (round + random.below(LINKS)) % LINKS;
      vl = 4 + round;
      vl_free = 4 + (round + 1 + random.below(3)) % 4;
      port[0] = random.below(PORTS);
      port[1] = (port[0] + 1 + random.below(PORTS - 1)) % PORTS;
      for (int k = 0; k < LINKS; k++) begin
        if (k != link_x) partner[k].request_pause(8'(1 << vl), 16'hFFFF);
      end
      run(PAUSE_MARGIN + 4);
      offered = cycle;
      for (int i = 0; i < 12; i++) begin
        for (int j = 0; j < 2; j++) begin
          packet = queue_packet(port[j], 3'(vl), 8, 57'(random.next()));
          if (i == 0) first[j] = packet;
        end
      end
      for (int j = 0; j < 2; j++) begin
        last[j] = queue_packet(port[j], 3'(vl_free), 2, 57'(random.next()));
      end

      // Both ports at half rate on X, and the unpaused VL at once
      for (int j = 0; j < 2; j++) begin
        wait_start(port[j], last[j], 600, link);
      end
      for (int j = 0; j < 2; j++) begin
        for (int n = first[j]; n < last[j]; n++) begin
          if (board.packet_link[port[j]][n] != 3'(link_x)) begin
            bench_error($sformatf("vl %0d packet %0d of port %0d sent on link %0d, vl %0d is paused there", vl, n,
                                  port[j], board.packet_link[port[j]][n], vl));
          end
        end
        delay = board.packet_start_time[port[j]][last[j]] - board.packet_accept_time[port[j]][last[j]];
        $display("pause_share: ports %0d and %0d on link %0d, vl %0d of port %0d sent %0d cycles after its first flit, %0d after the first head",
                 port[0], port[1], link_x, vl_free, port[j], delay, board.packet_start_time[port[j]][last[j]] - offered);
        if (delay > UNPAUSED_DELAY) begin
          bench_error($sformatf("vl %0d packet of port %0d sent %0d cycles after its first flit", vl_free, port[j], delay));
        end
      end
      for (int k = 0; k < LINKS; k++) begin
        partner[k].request_pause(8'(1 << vl), 16'd0);
      end
      wait_settled();
    end
    check_all_links();
  endtask

  // ==========================================================================
  // Run: link_spread
  // ==========================================================================

  task automatic test_link_spread();
    int  link_x;
    int  vl;
    int  first_port;
    int  port;
    int  count;
    int  start;
    real gbps;

    for (int k = 0; k < LINKS; k++) begin
      for (int v = 0; v < VLS; v++) begin
        partner[k].buffer[v] = 128;
      end
    end
    bring_up();

    // Two, four and three ports gathered on link X by a pause of their VL
    // on the other links, then the pause ends
    for (int round = 0; round < 3; round++) begin
      count = round == 0 ? 2 : (round == 1 ? 4 : 3);
      vl = 4 + random.below(4);
      link_x = random.below(LINKS);
      first_port = random.below(PORTS);
      for (int k = 0; k < LINKS; k++) begin
        if (k != link_x) partner[k].request_pause(8'(1 << vl), 16'hFFFF);
      end
      run(PAUSE_MARGIN + 4);
      start = cycle;
      for (int i = 0; i < count; i++) begin
        port = (first_port + i) % PORTS;
        ingress[port].enable = 1;
        ingress[port].vl_mask = 8'(1 << vl);
        ingress[port].length_min = 8;
        ingress[port].length_max = 8;
        ingress[port].gap_permille = 0;
        ingress[port].idle_permille = 0;
        run(3);
      end
      run(start + 300 - int'(cycle));
      for (int k = 0; k < LINKS; k++) begin
        partner[k].request_pause(8'(1 << vl), 16'd0);
      end
      run(PAUSE_MARGIN + 4);
      measure(2000, gbps);
      $display("link_spread: %0d ports of vl %0d gathered on link %0d, %0.1f Gb/s, longest idle stretches %p", count,
               vl, link_x, gbps, window_idle_longest);
      check_spread($sformatf("%0d ports gathered on link %0d", count, link_x));
      traffic(0);
      wait_settled();
    end

    // Partners of 16 to 48 slots for each of VLs 4 to 7, 8-flit packets
    restart_small_partners();
    traffic(1, 8'hF0, 8, 8, 0, 0);
    measure(SPREAD_CYCLES, gbps);
    $display("link_spread: partners of 16 to 48 slots, %0.1f Gb/s, longest idle stretches %p", gbps,
             window_idle_longest);
    check_spread("partners of 16 to 48 slots");
    traffic(0);
    wait_settled();
    check_all_links();
  endtask

  // ==========================================================================
  // Timeout runs: flits left unacknowledged, and ACK_TIMEOUT written late
  // ==========================================================================

  // Four packets on every port, with the partners holding their
  // acknowledgments; every link must then hold unacknowledged flits
  task automatic send_unacknowledged();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 4; i++) begin
        void'(queue_packet(p, 3'(4 + i), 8, 57'(random.next())));
      end
    end
    wait_ingress_idle();
    run(20);
    for (int k = 0; k < LINKS; k++) begin
      if (partner[k].unacked() == 0) begin
        bench_error($sformatf("link %0d sent no flit ahead of the timeout case", k));
      end
    end
  endtask

  // ACK_TIMEOUT written on a link whose flits have waited since cycle held
  // at least; the link must replay within TIMEOUT_REPLAY_DELAY cycles
  task automatic lower_timeout(string part, int link, logic [15:0] timeout, int held);
    int starts;
    int waited;
    int written;
    starts = partner[link].replay_starts;
    waited = int'(cycle) - held;

    // Either value may be in force while the write is on its way
    partner[link].ack_timeout = int'(timeout);
    write_register(link_address(link, LINK_ACK_TIMEOUT), {16'd0, timeout});
    written = cycle;
    while (partner[link].replay_starts == starts && int'(cycle) - written < TIMEOUT_REPLAY_DELAY) begin
      step();
    end
    $display("%s: link %0d, ACK_TIMEOUT %0d written after %0d cycles or more without acknowledgment, replay %0d cycles after the response",
             part, link, timeout, waited, int'(cycle) - written);
    if (partner[link].replay_starts == starts) begin
      bench_error($sformatf("link %0d: no replay within %0d cycles of ACK_TIMEOUT %0d, written after %0d cycles or more without acknowledgment",
                            link, TIMEOUT_REPLAY_DELAY, timeout, waited));
    end
  endtask

  // ==========================================================================
  // Run: timeout_lower
  // ==========================================================================

  task automatic test_timeout_lower();
    int          held;
    int          first_link;
    int          link;
    logic [15:0] timeout;

    bring_up();

    // Flits unacknowledged on every link for longer than the ACK_TIMEOUT
    // about to be written, below the value in force or with timeouts off
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < LINKS; k++) begin
        timeout = (k + round) % LINKS == 0 ? 16'd0 : 16'(random.range(1500, 3000));
        write_register(link_address(k, LINK_ACK_TIMEOUT), {16'd0, timeout});
        partner[k].ack_hold = 1;
      end
      send_unacknowledged();
      held = cycle;
      run(random.range(300, 1200));

      first_link = random.below(LINKS);
      for (int i = 0; i < LINKS; i++) begin
        link = (first_link + i) % LINKS;
        timeout = 16'(random.range(20, 200));
        lower_timeout("timeout_lower", link, timeout, held);
      end
      for (int k = 0; k < LINKS; k++) begin
        partner[k].ack_hold = 0;
      end
      wait_settled();
    end
    for (int k = 0; k < LINKS; k++) begin
      write_register(link_address(k, LINK_ACK_TIMEOUT), 32'h0000_0400);
    end
    check_all_links();
  endtask

  // ==========================================================================
  // Run: timeout_saturate
  // ==========================================================================

  // Flits stay unacknowledged with timeouts off for more than 65,536
  // cycles, which the count survives at 65,535 (Guide 4.5). ACK_TIMEOUT
  // written then, above the cycles waited past 65,536, replays at once; a
  // count that wrapped would wait for the difference first.
  task automatic test_timeout_saturate();
    int          held;
    int          first_link;
    int          link;
    int          waited;
    logic [15:0] timeout;

    bring_up();
    for (int k = 0; k < LINKS; k++) begin
      write_register(link_address(k, LINK_ACK_TIMEOUT), 32'd0);
      partner[k].ack_timeout = 0;
      partner[k].ack_hold = 1;
    end
    send_unacknowledged();
    held = cycle;
    waited = 65536 + random.range(40, 80);
    watchdog_cycles += waited;
    run(waited);

    // The partner models flag any replay while their ack_timeout is 0
    first_link = random.below(LINKS);
    for (int i = 0; i < LINKS; i++) begin
      link = (first_link + i) % LINKS;
      timeout = 16'(random.range(300, 400));
      lower_timeout("timeout_saturate", link, timeout, held);
    end
    for (int k = 0; k < LINKS; k++) begin
      partner[k].ack_hold = 0;
    end
    wait_settled();
    for (int k = 0; k < LINKS; k++) begin
      write_register(link_address(k, LINK_ACK_TIMEOUT), 32'h0000_0400);
    end
    check_all_links();
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    logic [63:0] base;
    logic [63:0] child_seed;

    clk = 0;
    rst_n = 1;
    axi_rst_n = 1;
    clk_half_en = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 20'd0;
    cycle = 0;
    error_count = 0;
    half_now = 0;
    edge_now = 0;
    edge_before = 0;
    core_reset_from = 0;
    core_reset_to = 0;
    axi_reset_from = 0;
    axi_reset_to = 0;
    core_in_reset = 0;
    core_reset_seen = 0;
    outputs_live = 0;
    core_assert_cycle = 0;
    core_release_cycle = 0;
    ingress_reset_pending = 0;
    axi_in_reset = 0;
    axi_assert_cycle = 0;
    axi_release_cycle = 0;
    axi_edges_in_reset = 0;
    window_on = 0;
    window_flits = 0;
    window_cycles = 0;
    running_cycles = 0;

    test_name = "workload";
    seed = 1;
    period_ns = 0.9804;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    watchdog_cycles = 60000;
    trace_link = -1;
    void'($value$plusargs("trace_link=%d", trace_link));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    $display("gyre_ltx_tb: test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns);

    base = mix64(64'(seed) ^ 64'h4C54_5800_0000_0000);
    // Seeds go through a variable: a function call as an argument of new
    // reaches the constructor as zero in this simulator
    random = new(base);
    child_seed = mix64(base + 64'd1);
    board = new(child_seed[31:0]);
    for (int k = 0; k < LINKS; k++) begin
      child_seed = mix64(base + 64'(16 + k));
      partner[k] = new(k, child_seed, board);
      shadow_enable[k] = 1;
      shadow_timeout[k] = 16'h0400;
      active_before[k] = 0;
      active_fall[k] = -1000000;
      rev_up[k] = 0;
      rev_credit[k] = 8'd0;
      rev_ack_valid[k] = 0;
      rev_ack_seq[k] = 12'd0;
      rev_nak[k] = 0;
      rev_pause_valid[k] = 0;
      rev_pause_mask[k] = 8'd0;
      rev_pause_quanta[k] = 16'd0;
    end
    for (int p = 0; p < PORTS; p++) begin
      child_seed = mix64(base + 64'(32 + p));
      ingress[p] = new(p, child_seed, board);
      ing_valid[p] = 0;
      ing_data[p] = 256'd0;
      ing_first[p] = 0;
      ing_last[p] = 0;
      ing_header[p] = 64'd0;
    end
    child_seed = mix64(base + 64'd48);
    axi = new(child_seed);
    axi_awvalid = 0;
    axi_awaddr = 12'd0;
    axi_awprot = 3'd0;
    axi_wvalid = 0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 12'd0;
    axi_arprot = 3'd0;
    axi_rready = 0;
    shadow_hash_seed = top_reset_value(ADDR_HASH_SEED);
    shadow_ordered_vl = top_reset_value(ADDR_ORDERED_VL);
    shadow_idle_gap = top_reset_value(ADDR_IDLE_GAP);
    core_hash_seed = shadow_hash_seed;
    core_ordered_vl = shadow_ordered_vl;
    core_idle_gap = shadow_idle_gap;

    fork
      forever #(period_ns * 0.5ns) clk = ~clk;
    join_none
    running_cycles = 1;

    case (test_name)
      "workload":   test_workload();
      "ordered":    test_ordered();
      "fairness":   test_fairness();
      "replay":     test_replay();
      "pause":      test_pause();
      "restart":    test_restart();
      "core_reset": test_core_reset();
      "axi_reset":  test_axi_reset();
      "reset_min":  test_reset_min();
      "regs":       test_regs();
      "protocol":   test_protocol();
      "counters":   test_counters();
      "ordered_refused": test_ordered_refused();
      "pause_share":     test_pause_share();
      "link_spread":     test_link_spread();
      "timeout_lower":   test_timeout_lower();
      "timeout_saturate": test_timeout_saturate();
      "mends":           test_mends();
      "bucket_change": begin
        bring_up();
        test_bucket_change();
      end
      default:      bench_error($sformatf("unknown test %s", test_name));
    endcase
    if (board.outstanding() != 0) begin
      board.report_open(4);
    end
    end_run();
  end

endmodule
