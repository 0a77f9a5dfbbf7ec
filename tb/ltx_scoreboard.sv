// ============================================================================
// ltx_scoreboard.sv  Packet scoreboard: delivery, contiguity and flow order
// ============================================================================

package ltx_scoreboard_pkg;

  import ltx_ref_pkg::*;

  class ltx_scoreboard;

    localparam int MAX_PACKETS = 24576;

    logic [31:0] salt;
    logic [7:0]  ordered_mask;

    // ========================================================================
    // Packet records, by ingress port and packet number
    // ========================================================================

    int          packet_count [PORTS];
    logic [2:0]  packet_vl    [PORTS][MAX_PACKETS];
    logic [3:0]  packet_length[PORTS][MAX_PACKETS];
    logic [56:0] packet_flow  [PORTS][MAX_PACKETS];
    bit          packet_ordered [PORTS][MAX_PACKETS];
    bit          packet_lost    [PORTS][MAX_PACKETS];
    bit          packet_done    [PORTS][MAX_PACKETS];
    logic [3:0]  packet_accepted[PORTS][MAX_PACKETS];
    logic [3:0]  packet_sent    [PORTS][MAX_PACKETS];
    logic [3:0]  packet_delivered[PORTS][MAX_PACKETS];
    logic [2:0]  packet_link    [PORTS][MAX_PACKETS];
    int          packet_previous[PORTS][MAX_PACKETS];
    int          packet_accept_time [PORTS][MAX_PACKETS];
    int          packet_start_time  [PORTS][MAX_PACKETS];
    int          packet_deliver_time[PORTS][MAX_PACKETS];
    int          packet_ack_time    [PORTS][MAX_PACKETS];

    int          flow_last[logic [63:0]];
    int          overtaken_by[PORTS][MAX_PACKETS];

    int          open_packets;
    int          delivered_packets;
    int          lost_packets;
    int          moves;
    int          last_progress;

    // ========================================================================
    // Link state
    // ========================================================================

    bit          in_packet  [LINKS];
    int          current_port [LINKS];
    int          current_packet[LINKS];
    int          next_index [LINKS];
    int          stop_time  [LINKS];
    int          started_port  [LINKS][$];
    int          started_packet[LINKS][$];
    int          link_packets[LINKS][PORTS];

    // Link stops: flits leave the egress queue up to three cycles before the
    // pins, so a stop can cut packets of which no flit was seen
    localparam int UNSEEN_FLITS = 3;
    int          stop_cycle[$];
    int          stop_link[$];
    int          stop_unseen[$];
    int          unseen_lost_flits;
    int          unseen_lost_packets;

    function new(logic [31:0] run_salt);
      salt = run_salt;
      ordered_mask = 8'h0F;
      foreach (packet_count[p]) begin
        packet_count[p] = 0;
      end
      foreach (in_packet[k]) begin
        in_packet[k] = 0;
        current_port[k] = 0;
        current_packet[k] = 0;
        next_index[k] = 0;
        stop_time[k] = -1000000;
        foreach (link_packets[k][p]) begin
          link_packets[k][p] = 0;
        end
      end
      open_packets = 0;
      delivered_packets = 0;
      lost_packets = 0;
      moves = 0;
      last_progress = 0;
      unseen_lost_flits = 0;
      unseen_lost_packets = 0;
    endfunction

    function string packet_name(int port, int packet);
      return $sformatf("port %0d packet %0d (vl %0d, %0d flits, flow %h)", port, packet,
                       packet_vl[port][packet], packet_length[port][packet],
                       packet_flow[port][packet]);
    endfunction

    // ========================================================================
    // Ingress side
    // ========================================================================

    function void open_packet(int port, int packet, logic [2:0] vl, int length, logic [56:0] flow);
      logic [63:0] key;

      if (packet != packet_count[port] || packet >= MAX_PACKETS) begin
        bench_error($sformatf("scoreboard: port %0d packet number %0d out of order", port, packet));
        return;
      end
      packet_count[port]++;
      packet_vl[port][packet] = vl;
      packet_length[port][packet] = 4'(length);
      packet_flow[port][packet] = flow;
      packet_ordered[port][packet] = ordered_mask[vl];
      packet_lost[port][packet] = 0;
      packet_done[port][packet] = 0;
      packet_accepted[port][packet] = 0;
      packet_sent[port][packet] = 0;
      packet_delivered[port][packet] = 0;
      packet_link[port][packet] = 3'd7;
      packet_accept_time[port][packet] = cycle;
      packet_start_time[port][packet] = -1;
      packet_deliver_time[port][packet] = -1;
      packet_ack_time[port][packet] = -1;
      packet_previous[port][packet] = -1;
      overtaken_by[port][packet] = -1;
      open_packets++;

      if (ordered_mask[vl]) begin
        key = {port[1:0], vl, flow, 2'b00};
        if (flow_last.exists(key)) begin
          packet_previous[port][packet] = flow_last[key];
        end
        flow_last[key] = packet;
      end
    endfunction

    function void accept_flit(int port, int packet, int index);
      if (packet_accepted[port][packet] != 4'(index)) begin
        bench_error($sformatf("scoreboard: %s flit %0d accepted out of order",
                              packet_name(port, packet), index));
      end
      packet_accepted[port][packet] = packet_accepted[port][packet] + 4'd1;
    endfunction

    function bit is_lost(int port, int packet);
      return packet_lost[port][packet];
    endfunction

    // ========================================================================
    // Link side: a new flit as it leaves the block
    // ========================================================================

    function void new_flit(int link, logic [255:0] data, logic [2:0] vl, logic first,
                           logic last, output bit ok, output logic [31:0] tag);
      int port;
      int packet;
      int index;

      ok = 0;
      tag = data[31:0];
      if (!tag_ok(tag) || data != flit_data(tag, salt)) begin
        bench_error($sformatf("link %0d: flit data is not any offered flit (tag %h)", link, tag));
        return;
      end
      port = tag_port(tag);
      packet = tag_packet(tag);
      index = tag_index(tag);
      if (packet >= packet_count[port]) begin
        bench_error($sformatf("link %0d: flit of port %0d packet %0d that was never offered",
                              link, port, packet));
        return;
      end
      if (packet_lost[port][packet]) begin
        bench_error($sformatf("link %0d: flit %0d of %s sent after the packet was lost",
                              link, index, packet_name(port, packet)));
        return;
      end
      if (index >= int'(packet_accepted[port][packet])) begin
        bench_error($sformatf("link %0d: flit %0d of %s sent before it was accepted",
                              link, index, packet_name(port, packet)));
        return;
      end
      if (vl != packet_vl[port][packet]) begin
        bench_error($sformatf("link %0d: %s flit %0d sent with vl %0d",
                              link, packet_name(port, packet), index, vl));
        return;
      end
      if (first != (index == 0) || last != (index == int'(packet_length[port][packet]) - 1)) begin
        bench_error($sformatf("link %0d: %s flit %0d sent with first %0d last %0d",
                              link, packet_name(port, packet), index, first, last));
        return;
      end
      if (in_packet[link]) begin
        if (port != current_port[link] || packet != current_packet[link] || index != next_index[link]) begin
          bench_error($sformatf("link %0d: flit %0d of %s inside port %0d packet %0d (flit %0d expected)",
                                link, index, packet_name(port, packet), current_port[link],
                                current_packet[link], next_index[link]));
          return;
        end
      end else begin
        if (index != 0 || packet_sent[port][packet] != 0) begin
          bench_error($sformatf("link %0d: flit %0d of %s sent outside its packet (%0d flits sent before)",
                                link, index, packet_name(port, packet), packet_sent[port][packet]));
          return;
        end
        start_packet(link, port, packet);
      end

      packet_sent[port][packet] = packet_sent[port][packet] + 4'd1;
      in_packet[link] = !last;
      current_port[link] = port;
      current_packet[link] = packet;
      next_index[link] = index + 1;
      last_progress = cycle;
      ok = 1;
    endfunction

    function void start_packet(int link, int port, int packet);
      int earlier;
      int earlier_link;

      packet_link[port][packet] = 3'(link);
      packet_start_time[port][packet] = cycle;
      if (overtaken_by[port][packet] >= 0) begin
        bench_error($sformatf("link %0d: ordered %s sent after packet %0d of its flow", link,
                              packet_name(port, packet), overtaken_by[port][packet]));
      end
      started_port[link].push_back(port);
      started_packet[link].push_back(packet);
      link_packets[link][port]++;

      if (!packet_ordered[port][packet]) begin
        return;
      end
      earlier = packet_previous[port][packet];
      if (earlier < 0 || packet_lost[port][earlier]) begin
        return;
      end
      earlier_link = int'(packet_link[port][earlier]);
      if (packet_sent[port][earlier] == 0 && stop_cycle.size() > 0) begin
        overtaken_by[port][earlier] = packet;
        return;
      end
      if (packet_sent[port][earlier] != packet_length[port][earlier]) begin
        bench_error($sformatf("link %0d: ordered %s (first flit in at cycle %0d) overtakes %0d (in at cycle %0d), which has %0d of %0d flits sent",
                              link, packet_name(port, packet), packet_accept_time[port][packet], earlier,
                              packet_accept_time[port][earlier], packet_sent[port][earlier],
                              packet_length[port][earlier]));
        return;
      end
      if (earlier_link == link) begin
        return;
      end
      moves++;
      if (!packet_done[port][earlier]) begin
        bench_error($sformatf("link %0d: ordered %s moved from link %0d before packet %0d was delivered",
                              link, packet_name(port, packet), earlier_link, earlier));
        return;
      end
      if ((packet_ack_time[port][earlier] < 0 || packet_ack_time[port][earlier] >= int'(cycle)) &&
          stop_time[earlier_link] <= packet_deliver_time[port][earlier]) begin
        bench_error($sformatf("link %0d: ordered %s moved from link %0d before packet %0d was acknowledged",
                              link, packet_name(port, packet), earlier_link, earlier));
      end
    endfunction

    // ========================================================================
    // Partner side: delivery and acknowledgment
    // ========================================================================

    function void deliver_flit(int link, logic [31:0] tag);
      int port;
      int packet;
      int index;

      port = tag_port(tag);
      packet = tag_packet(tag);
      index = tag_index(tag);
      if (started_port[link].size() == 0 || started_port[link][0] != port ||
          started_packet[link][0] != packet) begin
        bench_error($sformatf("link %0d: partner received %s out of link order", link,
                              packet_name(port, packet)));
        return;
      end
      if (int'(packet_delivered[port][packet]) != index) begin
        bench_error($sformatf("link %0d: partner received flit %0d of %s, expected flit %0d",
                              link, index, packet_name(port, packet), packet_delivered[port][packet]));
        return;
      end
      packet_delivered[port][packet] = packet_delivered[port][packet] + 4'd1;
      if (packet_delivered[port][packet] == packet_length[port][packet]) begin
        if (packet_done[port][packet]) begin
          bench_error($sformatf("link %0d: %s delivered twice", link, packet_name(port, packet)));
        end
        packet_done[port][packet] = 1;
        packet_deliver_time[port][packet] = cycle;
        delivered_packets++;
        open_packets--;
        void'(started_port[link].pop_front());
        void'(started_packet[link].pop_front());
      end
      last_progress = cycle;
    endfunction

    function void ack_flit(logic [31:0] tag);
      int port;
      int packet;
      port = tag_port(tag);
      packet = tag_packet(tag);
      if (tag_index(tag) == int'(packet_length[port][packet]) - 1 && packet_ack_time[port][packet] < 0) begin
        packet_ack_time[port][packet] = cycle;
      end
    endfunction

    // ========================================================================
    // Losses the interface allows
    // ========================================================================

    function void link_stop(int link);
      stop_time[link] = cycle;
      stop_cycle.push_back(cycle);
      stop_link.push_back(link);
      stop_unseen.push_back(0);
    endfunction

    // Packets never seen on a link, once traffic has drained, are taken as
    // cut at a stop after their arrival, a few flits for each stop
    function void resolve_unseen();
      int found;
      for (int p = 0; p < PORTS; p++) begin
        for (int packet = 0; packet < packet_count[p]; packet++) begin
          if (packet_lost[p][packet] || packet_done[p][packet] || packet_sent[p][packet] != 0) begin
            continue;
          end
          found = -1;
          foreach (stop_cycle[i]) begin
            if (found < 0 && stop_unseen[i] > 0 && stop_cycle[i] > packet_accept_time[p][packet] + 6) begin
              found = i;
            end
          end
          if (found < 0) begin
            continue;
          end
          stop_unseen[found] -= packet_length[p][packet] > 2 ? UNSEEN_FLITS : 1;
          unseen_lost_flits += int'(packet_length[p][packet]);
          unseen_lost_packets++;
          lose(p, packet);
        end
      end
    endfunction

    // Returns the flits of a partly sent packet that were never sent
    function int link_start(int link);
      int remainder;
      int port;
      int packet;

      remainder = 0;
      if (in_packet[link]) begin
        remainder = int'(packet_length[current_port[link]][current_packet[link]]) - next_index[link];
      end

      // Flits of later packets can leave the queue unseen only after the cut packet's tail
      for (int i = stop_link.size() - 1; i >= 0; i--) begin
        if (stop_link[i] == link) begin
          stop_unseen[i] = remainder < UNSEEN_FLITS ? UNSEEN_FLITS - remainder : 0;
          break;
        end
      end
      in_packet[link] = 0;
      while (started_port[link].size() > 0) begin
        port = started_port[link].pop_front();
        packet = started_packet[link].pop_front();
        lose(port, packet);
      end
      return remainder;
    endfunction

    function void lose(int port, int packet);
      if (!packet_lost[port][packet] && !packet_done[port][packet]) begin
        packet_lost[port][packet] = 1;
        lost_packets++;
        open_packets--;
      end
    endfunction

    function void core_reset();
      for (int p = 0; p < PORTS; p++) begin
        for (int packet = 0; packet < packet_count[p]; packet++) begin
          lose(p, packet);
        end
      end
      for (int k = 0; k < LINKS; k++) begin
        in_packet[k] = 0;
        started_port[k].delete();
        started_packet[k].delete();
      end
      flow_last.delete();
      stop_cycle.delete();
      stop_link.delete();
      stop_unseen.delete();
      unseen_lost_flits = 0;
    endfunction

    // ========================================================================
    // End of run
    // ========================================================================

    function int outstanding();
      return open_packets;
    endfunction

    function void report_open(int limit);
      int shown;
      shown = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int packet = 0; packet < packet_count[p]; packet++) begin
          if (!packet_lost[p][packet] && !packet_done[p][packet] && shown < limit) begin
            bench_error($sformatf("%s, first flit in at cycle %0d, not delivered: %0d accepted, %0d sent on link %0d, %0d received",
                                  packet_name(p, packet), packet_accept_time[p][packet], packet_accepted[p][packet],
                                  packet_sent[p][packet], packet_link[p][packet],
                                  packet_delivered[p][packet]));
            shown++;
          end
        end
      end
    endfunction

  endclass

endpackage
