// ============================================================================
// ltx_axi_master.sv  AXI4-Lite master with protocol checks
// ============================================================================

package ltx_axi_pkg;

  import ltx_ref_pkg::*;

  localparam int RESULT_SIZE = 8192;
  localparam logic [2:0] RESULT_PENDING = 3'd4;
  localparam logic [2:0] RESULT_ABORTED = 3'd5;

  class ltx_axi_master;

    ltx_random random;
    bit        random_delays;
    int        response_timeout;

    // ========================================================================
    // Pins
    // ========================================================================

    logic        awvalid;
    logic [11:0] awaddr;
    logic        wvalid;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        bready;
    logic        arvalid;
    logic [11:0] araddr;
    logic        rready;

    logic        seen_awready;
    logic        seen_wready;
    logic        seen_bvalid;
    logic [1:0]  seen_bresp;
    logic        seen_arready;
    logic        seen_rvalid;
    logic [31:0] seen_rdata;
    logic [1:0]  seen_rresp;
    bit          seen_known;

    // ========================================================================
    // Requests and results, by request number
    // ========================================================================

    int          write_queue[$];
    int          read_queue[$];
    int          next_request;
    bit          request_write [RESULT_SIZE];
    logic [11:0] request_address [RESULT_SIZE];
    logic [31:0] request_data [RESULT_SIZE];
    logic [3:0]  request_strobe [RESULT_SIZE];
    int          request_not_before [RESULT_SIZE];
    logic [2:0]  result_response [RESULT_SIZE];
    logic [31:0] result_data [RESULT_SIZE];
    int          result_accept_time [RESULT_SIZE];
    int          result_done_time [RESULT_SIZE];
    int          result_valid_time [RESULT_SIZE];

    // Write engine: 0 idle, 1 address and data, 2 response
    int          write_state;
    int          write_request;
    int          aw_wait;
    int          w_wait;
    int          b_wait;
    int          write_start;

    // Read engine: 0 idle, 1 address, 2 data
    int          read_state;
    int          read_request;
    int          ar_wait;
    int          r_wait;
    int          read_start;

    int          accesses_open;
    bit          in_reset;
    bit          hold_b;
    bit          hold_r;
    logic [1:0]  held_bresp;
    logic [31:0] held_rdata;
    logic [1:0]  held_rresp;

    function new(logic [63:0] seed);
      random = new(seed);
      random_delays = 1;
      response_timeout = 200;
      next_request = 0;
      write_state = 0;
      read_state = 0;
      accesses_open = 0;
      in_reset = 0;
      hold_b = 0;
      hold_r = 0;
      seen_known = 0;
      idle_pins();
      awvalid = 0;
      wvalid = 0;
      arvalid = 0;
      bready = 0;
      rready = 0;
    endfunction

    function void idle_pins();
      awaddr = 12'(random.next());
      wdata = 32'(random.next());
      wstrb = 4'(random.next());
      araddr = 12'(random.next());
    endfunction

    function int delay();
      if (!random_delays) begin
        return 0;
      end
      return random.chance(600) ? 0 : random.range(1, 3);
    endfunction

    function int add(bit write, logic [11:0] address, logic [31:0] value, logic [3:0] strobe,
                     int not_before);
      int id;
      id = next_request % RESULT_SIZE;
      next_request++;
      request_write[id] = write;
      request_address[id] = address;
      request_data[id] = value;
      request_strobe[id] = strobe;
      request_not_before[id] = not_before;
      result_response[id] = RESULT_PENDING;
      result_data[id] = 32'd0;
      result_accept_time[id] = -1;
      result_done_time[id] = -1;
      result_valid_time[id] = -1;
      if (write) begin
        write_queue.push_back(id);
      end else begin
        read_queue.push_back(id);
      end
      return id;
    endfunction

    function bit done(int id);
      return result_response[id] != RESULT_PENDING;
    endfunction

    function bit busy();
      return write_state != 0 || read_state != 0 || write_queue.size() > 0 || read_queue.size() > 0;
    endfunction

    // ========================================================================
    // Reset of the AXI domain: valids drop and open accesses are lost
    // ========================================================================

    function void reset(bit asserted);
      if (asserted && !in_reset) begin
        if (write_state != 0) begin
          result_response[write_request] = RESULT_ABORTED;
          result_done_time[write_request] = cycle;
        end
        if (read_state != 0) begin
          result_response[read_request] = RESULT_ABORTED;
          result_done_time[read_request] = cycle;
        end
        write_state = 0;
        read_state = 0;
        accesses_open = 0;
        hold_b = 0;
        hold_r = 0;
        awvalid = 0;
        wvalid = 0;
        arvalid = 0;
        bready = 0;
        rready = 0;
      end
      in_reset = asserted;
    endfunction

    // ========================================================================
    // Drive phase, ahead of an axi_clk edge
    // ========================================================================

    function void drive();
      if (in_reset) begin
        return;
      end

      // Write channel
      if (write_state == 0 && write_queue.size() > 0 && request_not_before[write_queue[0]] <= int'(cycle)) begin
        write_request = write_queue.pop_front();
        write_state = 1;
        aw_wait = delay();
        w_wait = delay();
        write_start = cycle;
      end
      if (write_state == 1) begin
        if (!awvalid && aw_wait == 0) begin
          awvalid = 1;
          awaddr = request_address[write_request];
        end
        if (!wvalid && w_wait == 0) begin
          wvalid = 1;
          wdata = request_data[write_request];
          wstrb = request_strobe[write_request];
        end
        if (aw_wait > 0) aw_wait--;
        if (w_wait > 0) w_wait--;
      end
      if (write_state == 2) begin
        bready = b_wait == 0;
        if (b_wait > 0) b_wait--;
      end

      // Read channel
      if (read_state == 0 && read_queue.size() > 0 && request_not_before[read_queue[0]] <= int'(cycle)) begin
        read_request = read_queue.pop_front();
        read_state = 1;
        ar_wait = delay();
        read_start = cycle;
      end
      if (read_state == 1) begin
        if (!arvalid && ar_wait == 0) begin
          arvalid = 1;
          araddr = request_address[read_request];
        end
        if (ar_wait > 0) ar_wait--;
      end
      if (read_state == 2) begin
        rready = r_wait == 0;
        if (r_wait > 0) r_wait--;
      end
    endfunction

    // ========================================================================
    // Sample phase; edge tells that the coming clk edge is an axi_clk edge
    // ========================================================================

    function void sample(bit edge_now, bit edge_before, logic awready, logic wready, logic bvalid,
                         logic [1:0] bresp, logic arready, logic rvalid, logic [31:0] rdata,
                         logic [1:0] rresp);
      bit aw_done;
      bit w_done;

      // Outputs of the axi_clk domain move only at its edges
      if (seen_known && !edge_before &&
          (awready !== seen_awready || wready !== seen_wready || bvalid !== seen_bvalid ||
           arready !== seen_arready || rvalid !== seen_rvalid ||
           (rvalid && rdata !== seen_rdata))) begin
        bench_error("axi: outputs changed at a clk edge without an axi_clk edge");
      end

      // Between responses the last response stays on the pins
      if (seen_known && !in_reset) begin
        if (bvalid !== 1'b1 && bresp !== seen_bresp) begin
          bench_error($sformatf("axi: bresp changed from %0d to %0d while bvalid was low", seen_bresp, bresp));
        end
        if (rvalid !== 1'b1 && (rdata !== seen_rdata || rresp !== seen_rresp)) begin
          bench_error($sformatf("axi: rdata %h rresp %0d changed to %h %0d while rvalid was low", seen_rdata,
                                seen_rresp, rdata, rresp));
        end
      end

      seen_awready = awready;
      seen_wready = wready;
      seen_bvalid = bvalid;
      seen_bresp = bresp;
      seen_arready = arready;
      seen_rvalid = rvalid;
      seen_rdata = rdata;
      seen_rresp = rresp;
      seen_known = 1;

      if (!edge_now || in_reset) begin
        return;
      end

      // A response stays until it is taken
      if (hold_b && !(bvalid && bresp == held_bresp)) begin
        bench_error("axi: write response withdrawn before bready");
      end
      if (hold_r && !(rvalid && rdata == held_rdata && rresp == held_rresp)) begin
        bench_error("axi: read response changed before rready");
      end
      hold_b = bvalid && !bready;
      held_bresp = bresp;
      hold_r = rvalid && !rready;
      held_rdata = rdata;
      held_rresp = rresp;

      // Write address and data are taken together
      aw_done = awvalid && awready;
      w_done = wvalid && wready;
      if (aw_done != w_done) begin
        bench_error($sformatf("axi: write address handshake %0d without data handshake %0d", aw_done, w_done));
      end
      if (aw_done && w_done && write_state == 1) begin
        awvalid = 0;
        wvalid = 0;
        awaddr = 12'(random.next());
        wdata = 32'(random.next());
        write_state = 2;
        b_wait = delay();
        result_accept_time[write_request] = cycle;
        accesses_open++;
        if (accesses_open > 1) begin
          bench_error("axi: write accepted while another access is open");
        end
      end
      if (bvalid && write_state == 2 && result_valid_time[write_request] < 0) begin
        result_valid_time[write_request] = cycle;
      end
      if (bvalid && !(write_state == 2)) begin
        bench_error("axi: write response without an open write");
      end
      if (bvalid && bready && write_state == 2) begin
        bready = 0;
        write_state = 0;
        result_response[write_request] = {1'b0, bresp};
        result_done_time[write_request] = cycle;
        accesses_open--;
      end

      if (arvalid && arready && read_state == 1) begin
        arvalid = 0;
        araddr = 12'(random.next());
        read_state = 2;
        r_wait = delay();
        result_accept_time[read_request] = cycle;
        accesses_open++;
        if (accesses_open > 1) begin
          bench_error("axi: read accepted while another access is open");
        end
      end
      if (rvalid && read_state == 2 && result_valid_time[read_request] < 0) begin
        result_valid_time[read_request] = cycle;
      end
      if (rvalid && !(read_state == 2)) begin
        bench_error("axi: read response without an open read");
      end
      if (rvalid && rready && read_state == 2) begin
        rready = 0;
        read_state = 0;
        result_response[read_request] = {1'b0, rresp};
        result_data[read_request] = rdata;
        result_done_time[read_request] = cycle;
        accesses_open--;
      end

      if (write_state != 0 && int'(cycle) - write_start > response_timeout) begin
        bench_error($sformatf("axi: write to %h not answered", request_address[write_request]));
        result_response[write_request] = RESULT_ABORTED;
        write_state = 0;
      end
      if (read_state != 0 && int'(cycle) - read_start > response_timeout) begin
        bench_error($sformatf("axi: read of %h not answered", request_address[read_request]));
        result_response[read_request] = RESULT_ABORTED;
        read_state = 0;
      end
    endfunction

  endclass

endpackage
