// ============================================================================
// ltx_ingress.sv  Ingress port traffic generator
// ============================================================================

package ltx_ingress_pkg;

  import ltx_ref_pkg::*;
  import ltx_scoreboard_pkg::*;

  class ltx_ingress;

    int            port;
    ltx_random     random;
    ltx_scoreboard board;

    // ========================================================================
    // Traffic knobs
    // ========================================================================

    bit          enable;
    int          packet_limit;
    int          gap_permille;
    int          idle_permille;
    int          length_min;
    int          length_max;
    logic [7:0]  vl_mask;
    int          flow_count;
    logic [56:0] flow_base;
    bit          shared_flows;
    int          hold_index;
    int          next_delay;
    int          ready_time;

    // Directed packets go ahead of random ones
    logic [2:0]  queue_vl[$];
    int          queue_length[$];
    logic [56:0] queue_flow[$];

    // ========================================================================
    // Pins
    // ========================================================================

    logic         valid;
    logic [255:0] data;
    logic         first;
    logic         last;
    logic [63:0]  header;

    // ========================================================================
    // State
    // ========================================================================

    bit          busy;
    bit          abandoned;
    bit          opened;
    int          packet;
    int          index;
    logic [2:0]  packet_vl;
    int          packet_length;
    logic [56:0] packet_flow;
    int          next_packet;
    int          packets_sent;
    int          flits_accepted;
    int          discard_flits;
    int          last_accept_time;
    int          first_accept_time;

    function new(int port_number, logic [63:0] seed, ltx_scoreboard scoreboard);
      port = port_number;
      random = new(seed);
      board = scoreboard;
      enable = 0;
      packet_limit = 1 << 30;
      gap_permille = 0;
      idle_permille = 0;
      length_min = 2;
      length_max = 8;
      vl_mask = 8'hFF;
      flow_count = 16;
      flow_base = 57'(random.next());
      shared_flows = 0;
      hold_index = -1;
      next_delay = 0;
      ready_time = 0;
      busy = 0;
      abandoned = 0;
      opened = 0;
      packet = 0;
      index = 0;
      next_packet = 0;
      packets_sent = 0;
      flits_accepted = 0;
      discard_flits = 0;
      last_accept_time = 0;
      first_accept_time = -1;
      valid = 0;
      junk();
    endfunction

    function void junk();
      data = {random.next(), random.next(), random.next(), random.next()};
      first = random.chance(500);
      last = random.chance(500);
      header = random.next();
    endfunction

    function void add_packet(logic [2:0] vl, int length, logic [56:0] flow);
      queue_vl.push_back(vl);
      queue_length.push_back(length);
      queue_flow.push_back(flow);
    endfunction

    function logic [56:0] random_flow(logic [2:0] vl);
      logic [56:0] key;
      key = flow_base + 57'(random.below(flow_count) * 57'h1_0F0F_3);
      if (!shared_flows) begin
        key = key ^ {vl, 54'd0};
      end
      return key;
    endfunction

    function bit pending();
      return busy || queue_vl.size() > 0;
    endfunction

    function bit idle();
      return !busy && queue_vl.size() == 0 && !valid && (!enable || packets_sent >= packet_limit);
    endfunction

    // ========================================================================
    // Drive phase
    // ========================================================================

    function void drive();
      int vl;

      if (valid) begin
        return;
      end
      if (busy) begin
        if (random.chance(gap_permille) || index == hold_index) begin
          junk();
          return;
        end
      end else if (int'(cycle) < ready_time) begin
        junk();
        return;
      end else begin
        if (queue_vl.size() > 0) begin
          packet_vl = queue_vl.pop_front();
          packet_length = queue_length.pop_front();
          packet_flow = queue_flow.pop_front();
        end else if (enable && packets_sent < packet_limit && !random.chance(idle_permille)) begin
          do begin
            vl = random.below(VLS);
          end while (!vl_mask[vl]);
          packet_vl = 3'(vl);
          packet_length = random.range(length_min, length_max);
          packet_flow = random_flow(packet_vl);
        end else begin
          junk();
          return;
        end
        busy = 1;
        abandoned = 0;
        opened = 0;
        packet = next_packet;
        index = 0;
        next_packet++;
        packets_sent++;
      end

      valid = 1;
      data = flit_data(flit_tag(port, packet, index), board.salt);
      first = index == 0 && !abandoned;
      last = index == packet_length - 1;
      header = first ? make_header(packet_vl, packet_length, packet_flow) : random.next();
    endfunction

    // ========================================================================
    // Sample phase
    // ========================================================================

    function void sample(logic ready);
      if (!(valid && ready)) begin
        return;
      end
      valid = 0;
      flits_accepted++;
      last_accept_time = cycle;
      if (first_accept_time < 0) begin
        first_accept_time = cycle;
      end
      if (abandoned) begin
        discard_flits++;
      end else begin
        if (index == 0) begin
          board.open_packet(port, packet, packet_vl, packet_length, packet_flow);
          opened = 1;
        end
        if (board.is_lost(port, packet)) begin
          discard_flits++;
        end else begin
          board.accept_flit(port, packet, index);
        end
      end
      index++;
      if (index == packet_length) begin
        busy = 0;
        ready_time = cycle + 1 + next_delay;
      end
      junk();
    endfunction

    // A packet cut by a core reset: the rest of it is still offered and
    // must be dropped by the port
    function void core_reset();
      if (busy && opened) begin
        abandoned = 1;
        if (valid) begin
          first = 0;
        end
      end
    endfunction

  endclass

endpackage
