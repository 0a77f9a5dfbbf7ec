// ============================================================================
// ltx_ref_pkg.sv  Reference model functions and bench-wide state
// ============================================================================

package ltx_ref_pkg;

  // ==========================================================================
  // Sizes and rules of the interface
  // ==========================================================================

  localparam int PORTS            = 4;
  localparam int LINKS            = 4;
  localparam int VLS              = 8;
  localparam int SEQ_SIZE         = 4096;
  localparam int REPLAY_DEPTH     = 256;
  localparam int EGRESS_PER_VL    = 16;
  localparam int SWEEP_CYCLES     = 256;
  localparam int RESET_MIN_CYCLES = 8;
  localparam int IDLE_GAP_MIN     = 4;
  localparam int CREDIT_LATENCY   = 4;

  // Latency margins of the bench. The interface fixes the rules, not the
  // pipeline depth, so a rule is judged only this many cycles after the
  // event at the pins that starts it.
  localparam int STOP_MARGIN      = 4;
  localparam int PAUSE_MARGIN     = 8;
  localparam int ACK_MARGIN       = 12;
  localparam int TIMEOUT_MARGIN   = 8;
  localparam int SWEEP_SLACK      = 16;

  // Grant of an 8-flit packet to the grant that its last credit allows, for
  // a partner that frees a slot at once: 5 edges to the link pins, 7 more
  // flits, 2 in the partner, 4 back to the counter and 3 through the pick
  localparam int CREDIT_ROUND_TRIP = 21;

  // Partner reset: revk_up low for longer than the bench's link round trip,
  // and long enough for the stop to reach the allocator
  localparam int PARTNER_RESET_CYCLES = 24;

  // Directed cases
  localparam int UNPAUSED_DELAY       = 48;
  localparam int SPREAD_CYCLES        = 6000;
  localparam int TIMEOUT_REPLAY_DELAY = 16;

  // Register map
  localparam logic [31:0] ID_VALUE          = 32'h4C54_5801;
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_HASH_SEED    = 12'h008;
  localparam logic [11:0] ADDR_ORDERED_VL   = 12'h00C;
  localparam logic [11:0] ADDR_IDLE_GAP     = 12'h010;

  localparam logic [7:0]  LINK_CTRL            = 8'h00;
  localparam logic [7:0]  LINK_ACK_TIMEOUT     = 8'h04;
  localparam logic [7:0]  LINK_STATUS          = 8'h08;
  localparam logic [7:0]  LINK_PAUSED          = 8'h0C;
  localparam logic [7:0]  LINK_TX_FLITS        = 8'h10;
  localparam logic [7:0]  LINK_REPLAY_FLITS    = 8'h14;
  localparam logic [7:0]  LINK_NAKS            = 8'h18;
  localparam logic [7:0]  LINK_TIMEOUTS        = 8'h1C;
  localparam logic [7:0]  LINK_ACKS_IGNORED    = 8'h20;
  localparam logic [7:0]  LINK_FLITS_DISCARDED = 8'h24;

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [1:0]  RESP_DECERR = 2'b11;

  // ==========================================================================
  // Bench-wide state
  // ==========================================================================

  int unsigned cycle;
  int unsigned error_count;
  int unsigned error_limit = 8;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // xorshift64, so a run repeats from its seed whatever $urandom does
  class ltx_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // 0 to limit - 1
    function int below(int limit);
      logic [63:0] value;
      if (limit <= 1) begin
        return 0;
      end
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    // true with a chance of permille / 1000
    function bit chance(int permille);
      return below(1000) < permille;
    endfunction
  endclass

  // ==========================================================================
  // CRC-32 of a link flit
  // ==========================================================================

  function automatic logic [31:0] flit_crc(logic [11:0] seq, logic [2:0] vl, logic first,
                                           logic last, logic [255:0] data);
    logic [272:0] message;
    logic [31:0]  crc;
    logic         feedback;

    message = {seq, vl, first, last, data};
    crc = 32'hFFFF_FFFF;
    for (int i = 272; i >= 0; i--) begin
      feedback = crc[31] ^ message[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 32'h04C1_1DB7;
      end
    end
    return ~crc;
  endfunction

  // ==========================================================================
  // Flit contents
  // ==========================================================================

  // splitmix64 finalizer
  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Tag: port [31:30], packet [29:10], flit index [9:7], check [6:0]
  function automatic logic [6:0] tag_check(logic [24:0] body);
    logic [63:0] h;
    h = mix64({39'h5A5A_5A5A_5A, body});
    return h[6:0];
  endfunction

  function automatic logic [31:0] flit_tag(int port, int packet, int index);
    logic [24:0] body;
    body = {port[1:0], packet[19:0], index[2:0]};
    return {body, tag_check(body)};
  endfunction

  function automatic bit tag_ok(logic [31:0] tag);
    return tag[6:0] == tag_check(tag[31:7]);
  endfunction

  function automatic int tag_port(logic [31:0] tag);
    return int'(tag[31:30]);
  endfunction

  function automatic int tag_packet(logic [31:0] tag);
    return int'(tag[29:10]);
  endfunction

  function automatic int tag_index(logic [31:0] tag);
    return int'(tag[9:7]);
  endfunction

  // Every bit of the flit follows from its tag and the run's salt
  function automatic logic [255:0] flit_data(logic [31:0] tag, logic [31:0] salt);
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] word2;
    logic [63:0] word3;
    word0 = mix64({salt, tag});
    word1 = mix64({salt, tag} ^ 64'h1111_0000_0000_0001);
    word2 = mix64({salt, tag} ^ 64'h2222_0000_0000_0002);
    word3 = mix64({salt, tag} ^ 64'h3333_0000_0000_0003);
    return {word3, word2, word1, word0[63:32], tag};
  endfunction

  // ==========================================================================
  // Header sideband and flowset hash
  // ==========================================================================

  function automatic logic [63:0] make_header(logic [2:0] vl, int length, logic [56:0] flow);
    return {flow, length[3:0], vl};
  endfunction

  function automatic logic [6:0] flow_hash(logic [56:0] flow, logic [31:0] seed);
    logic [62:0] x;
    logic [6:0]  h;
    x = {6'd0, flow ^ {seed[24:0], seed[31:0]}};
    h = 7'd0;
    for (int field = 0; field < 9; field++) begin
      h = h ^ x[7 * field +: 7];
    end
    return h;
  endfunction

  function automatic logic [9:0] bucket_index(logic [2:0] vl, logic [56:0] flow, logic [31:0] seed);
    return {vl, flow_hash(flow, seed)};
  endfunction

  // ==========================================================================
  // Sequence arithmetic
  // ==========================================================================

  function automatic int seq_of(int count);
    return count % SEQ_SIZE;
  endfunction

  // Distance from a to b, modulo the sequence space
  function automatic int seq_distance(int a, int b);
    return (b - a + SEQ_SIZE) % SEQ_SIZE;
  endfunction

  // ==========================================================================
  // Register map
  // ==========================================================================

  typedef enum int {
    SPACE_TOP,
    SPACE_TOP_STATUS,
    SPACE_LINK,
    SPACE_UNMAPPED
  } space_t;

  function automatic space_t address_space(logic [11:0] address);
    if (address >= 12'h500) begin
      return SPACE_UNMAPPED;
    end
    if (address < 12'h100) begin
      return address == ADDR_STATUS ? SPACE_TOP_STATUS : SPACE_TOP;
    end
    return SPACE_LINK;
  endfunction

  function automatic int address_link(logic [11:0] address);
    return int'(address[11:8]) - 1;
  endfunction

  function automatic logic [11:0] link_address(int link, logic [7:0] offset);
    logic [3:0] block;
    block = 4'(link + 1);
    return {block, offset};
  endfunction

  // Core-domain registers answer SLVERR while the core is in reset
  function automatic bit core_domain(logic [11:0] address);
    space_t space;
    space = address_space(address);
    return space == SPACE_TOP_STATUS || space == SPACE_LINK;
  endfunction

  function automatic logic [31:0] top_reset_value(logic [11:0] address);
    case (address)
      ADDR_ID:         return ID_VALUE;
      ADDR_ORDERED_VL: return 32'h0000_000F;
      ADDR_IDLE_GAP:   return 32'h0000_0040;
      default:         return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] top_write_mask(logic [11:0] address);
    case (address)
      ADDR_HASH_SEED:  return 32'hFFFF_FFFF;
      ADDR_ORDERED_VL: return 32'h0000_00FF;
      ADDR_IDLE_GAP:   return 32'h0000_1FFF;
      default:         return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic bit link_counter(logic [7:0] offset);
    return offset >= LINK_TX_FLITS && offset <= LINK_FLITS_DISCARDED;
  endfunction

endpackage
