-- ============================================================================
-- link.m  Link replay, credit and restart protocol model
-- ============================================================================

const
  VL_COUNT        : 2;
  PACKETS         : 2;
  LENGTH          : 2;
  EGRESS_SLOTS    : 4;
  PARTNER_BUFFER  : 2;
  WINDOW          : 2;
  SEQ_MOD         : 3;
  WIRE_DEPTH      : 2;

  -- environment events per run
  STOP_LIMIT      : 2;
  CORRUPT_LIMIT   : 1;
  EARLY_TIMEOUTS  : 0;
  PAUSE_LIMIT     : 0;

  -- rule switches, 1 is the specified rule
  DOWN_GUARD      : 1;
  DISCARD_HOLD    : 1;
  DISCARD_FALL    : 1;
  DISCARD_TAIL    : 1;
  ACK_TIMEOUT_ON  : 1;
  PARTNER_FREE    : 1;
  FREE_WITH_UP    : 1;

type
  vl_t           : scalarset(VL_COUNT);
  packet_t       : 0..PACKETS-1;
  packet_count_t : 0..PACKETS;
  index_t        : 0..LENGTH-1;
  flit_count_t   : 0..PACKETS*LENGTH;
  seq_t          : 0..SEQ_MOD-1;
  window_t       : 0..WINDOW;
  slot_t         : 0..WINDOW-1;
  depth_t        : 0..WIRE_DEPTH;
  position_t     : 0..WIRE_DEPTH-1;
  rise_t         : 0..STOP_LIMIT;
  run_t          : 0..(STOP_LIMIT+1)*(STOP_LIMIT+1)-1;
  credit_t       : -EGRESS_SLOTS..2*PARTNER_BUFFER;
  balance_t      : -4*EGRESS_SLOTS..4*EGRESS_SLOTS+4*PARTNER_BUFFER;

  entry_t : record
    vl     : vl_t;
    packet : packet_t;
    index  : index_t;
  end;

  -- forward wire: flits and lnk_active
  forward_kind_t : enum { F_FLIT, F_ACTIVE };
  forward_t : record
    kind   : forward_kind_t;
    level  : boolean;
    rise   : rise_t;
    flit   : entry_t;
    seq    : seq_t;
    run    : run_t;
  end;

  -- reverse wire: rev_ inputs
  reverse_kind_t : enum { R_CREDIT, R_ACK, R_PAUSE, R_UP };
  reverse_t : record
    kind   : reverse_kind_t;
    level  : boolean;
    rise   : rise_t;
    vl     : vl_t;
    seq    : seq_t;
    nak    : boolean;
    run    : run_t;
  end;

var
  -- top: allocator, counters, crossbar
  top_up          : boolean;
  credit          : array[vl_t] of credit_t;
  occupancy       : array[vl_t] of 0..EGRESS_SLOTS;
  granted         : array[vl_t] of packet_count_t;
  crossbar_busy   : boolean;
  crossbar        : entry_t;

  -- partition: egress rings, scheduler, replay
  active          : boolean;
  seen_up         : boolean;
  tx_run          : run_t;
  queued          : array[vl_t] of 0..EGRESS_SLOTS;
  dequeued        : array[vl_t] of flit_count_t;
  discarding      : array[vl_t] of boolean;
  sending         : boolean;
  sending_vl      : vl_t;
  paused          : array[vl_t] of boolean;
  replay          : array[slot_t] of entry_t;
  unacked         : window_t;
  oldest          : seq_t;
  replaying       : boolean;
  replay_next     : slot_t;

  -- link partner: receiver and buffer
  partner_up      : boolean;
  seen_active     : boolean;
  rx_run          : run_t;
  expected        : seq_t;
  nak_sent        : boolean;
  nak_due         : boolean;
  ack_due         : boolean;
  held            : array[vl_t] of 0..PARTNER_BUFFER;
  owed            : array[vl_t] of 0..PARTNER_BUFFER;
  open            : array[vl_t] of boolean;
  open_packet     : array[vl_t] of packet_t;
  open_next       : array[vl_t] of index_t;

  -- wires
  forward         : array[position_t] of forward_t;
  forward_count   : depth_t;
  reverse         : array[position_t] of reverse_t;
  reverse_count   : depth_t;
  free_wire       : array[position_t] of vl_t;
  free_count      : depth_t;

  -- checker state, a run is named by the rises of both levels
  active_rise     : rise_t;
  seen_active_rise: rise_t;
  up_rise         : rise_t;
  seen_up_rise    : rise_t;
  delivered       : array[vl_t] of packet_count_t;
  may_lose        : array[vl_t] of array[packet_t] of boolean;
  stops           : 0..STOP_LIMIT;
  corruptions     : 0..CORRUPT_LIMIT;
  early_timeouts  : 0..EARLY_TIMEOUTS;
  pauses          : 0..PAUSE_LIMIT;

-- ============================================================================
-- Helpers
-- ============================================================================

function tx_running() : boolean;
begin
  return active & seen_up;
end;

function rx_running() : boolean;
begin
  return partner_up & seen_active;
end;

function forward_holds(kind : forward_kind_t) : boolean;
begin
  for i : position_t do
    if i < forward_count & forward[i].kind = kind then
      return true;
    end;
  end;
  return false;
end;

function reverse_holds_level() : boolean;
begin
  for i : position_t do
    if i < reverse_count & reverse[i].kind = R_UP then
      return true;
    end;
  end;
  return false;
end;

function reverse_holds_response() : boolean;
begin
  for i : position_t do
    if i < reverse_count & reverse[i].kind != R_UP then
      return true;
    end;
  end;
  return false;
end;

function in_flight() : boolean;
begin
  return forward_holds(F_FLIT) | reverse_holds_response() | ack_due | nak_due;
end;

-- forward wire

procedure send_flit(vl : vl_t; packet : packet_t; index : index_t; seq : seq_t);
begin
  undefine forward[forward_count];
  forward[forward_count].kind := F_FLIT;
  forward[forward_count].flit.vl := vl;
  forward[forward_count].flit.packet := packet;
  forward[forward_count].flit.index := index;
  forward[forward_count].seq := seq;
  forward[forward_count].run := tx_run;
  forward_count := forward_count + 1;
end;

procedure send_active(level : boolean);
begin
  undefine forward[forward_count];
  forward[forward_count].kind := F_ACTIVE;
  forward[forward_count].level := level;
  forward[forward_count].rise := active_rise;
  forward_count := forward_count + 1;
end;

procedure forward_pop();
begin
  for i : position_t do
    if i + 1 < forward_count then
      forward[i] := forward[i + 1];
    end;
  end;
  undefine forward[forward_count - 1];
  forward_count := forward_count - 1;
end;

-- reverse wire

procedure reverse_up(level : boolean);
begin
  undefine reverse[reverse_count];
  reverse[reverse_count].kind := R_UP;
  reverse[reverse_count].level := level;
  reverse[reverse_count].rise := up_rise;
  reverse_count := reverse_count + 1;
end;

procedure reverse_credit(vl : vl_t);
begin
  undefine reverse[reverse_count];
  reverse[reverse_count].kind := R_CREDIT;
  reverse[reverse_count].vl := vl;
  reverse[reverse_count].run := rx_run;
  reverse_count := reverse_count + 1;
end;

procedure reverse_ack(seq : seq_t; nak : boolean);
begin
  undefine reverse[reverse_count];
  reverse[reverse_count].kind := R_ACK;
  reverse[reverse_count].seq := seq;
  reverse[reverse_count].nak := nak;
  reverse[reverse_count].run := rx_run;
  reverse_count := reverse_count + 1;
end;

procedure reverse_pause(vl : vl_t);
begin
  undefine reverse[reverse_count];
  reverse[reverse_count].kind := R_PAUSE;
  reverse[reverse_count].vl := vl;
  reverse[reverse_count].run := rx_run;
  reverse_count := reverse_count + 1;
end;

procedure reverse_pop();
begin
  for i : position_t do
    if i + 1 < reverse_count then
      reverse[i] := reverse[i + 1];
    end;
  end;
  undefine reverse[reverse_count - 1];
  reverse_count := reverse_count - 1;
end;

-- ============================================================================
-- Top counters
-- ============================================================================

-- cr_up, cr_credit and cr_free leave the partition on registered paths of
-- equal latency and in order, and the top reacts to each alone, so they
-- are applied to the top in the step that raises them.

procedure top_up_report(level : boolean);
begin
  top_up := level;
  for v : vl_t do
    credit[v] := -occupancy[v];
  end;
end;

procedure top_credit(vl : vl_t);
begin
  assert top_up "credit reported while the link is down";
  credit[vl] := credit[vl] + 1;
  assert credit[vl] <= PARTNER_BUFFER "credit above the partner buffer";
end;

procedure top_free(vl : vl_t);
begin
  occupancy[vl] := occupancy[vl] - 1;
  if !top_up then
    credit[vl] := -occupancy[vl];
  end;
end;

procedure report_free(vl : vl_t);
begin
  if FREE_WITH_UP = 1 then
    top_free(vl);
  else
    free_wire[free_count] := vl;
    free_count := free_count + 1;
  end;
end;

function free_room() : boolean;
begin
  return FREE_WITH_UP = 1 | free_count < WIRE_DEPTH;
end;

-- ============================================================================
-- Link stop and start
-- ============================================================================

function discard_pending() : boolean;
begin
  for v : vl_t do
    if discarding[v] then
      return true;
    end;
  end;
  return false;
end;

procedure active_fall();
begin
  active := false;
  send_active(false);
end;

-- A packet cut by the stop is discarded through its last flit. lnk_active
-- falls with the cut, also when rev_up stopped the link, and stays low until
-- the discard ends, so every discarded flit leaves while the counters are
-- held and none of them needs a credit.
procedure tx_stop();
begin
  if sending then
    may_lose[sending_vl][dequeued[sending_vl] / LENGTH] := true;
    if DISCARD_TAIL = 1 then
      discarding[sending_vl] := true;
    end;
    sending := false;
    undefine sending_vl;
  end;
  top_up_report(false);
  if DISCARD_HOLD = 1 & DISCARD_FALL = 1 & active & discard_pending() then
    active_fall();
  end;
end;

procedure tx_start();
begin
  for i : slot_t do
    if i < unacked then
      may_lose[replay[i].vl][replay[i].packet] := true;
    end;
  end;
  undefine replay;
  unacked := 0;
  oldest := 0;
  replaying := false;
  undefine replay_next;
  for v : vl_t do
    paused[v] := false;
  end;
  tx_run := active_rise * (STOP_LIMIT + 1) + seen_up_rise;
  top_up_report(true);
end;

procedure rx_stop();
begin
  for v : vl_t do
    owed[v] := 0;
  end;
  ack_due := false;
  nak_due := false;
end;

procedure rx_start();
begin
  rx_run := seen_active_rise * (STOP_LIMIT + 1) + up_rise;
  expected := 0;
  nak_sent := false;
  nak_due := false;
  ack_due := false;
  for v : vl_t do
    open[v] := false;
    undefine open_packet[v];
    undefine open_next[v];
    if PARTNER_FREE = 1 then
      owed[v] := PARTNER_BUFFER - held[v];
    else
      owed[v] := PARTNER_BUFFER;
    end;
  end;
end;

-- ============================================================================
-- Acknowledgment
-- ============================================================================

procedure apply_ack(seq : seq_t; nak : boolean);
var distance : 0..SEQ_MOD-1;
begin
  distance := (seq + SEQ_MOD - oldest + 1) % SEQ_MOD;
  assert distance <= unacked "acknowledgment outside the window";

  -- free acknowledged entries
  for i : slot_t do
    if i + distance < unacked then
      replay[i] := replay[i + distance];
    else
      undefine replay[i];
    end;
  end;
  unacked := unacked - distance;
  oldest := (oldest + distance) % SEQ_MOD;

  -- replay pointer follows the oldest entry
  if replaying then
    if replay_next >= distance then
      replay_next := replay_next - distance;
    else
      replay_next := 0;
    end;
  end;

  if nak & unacked > 0 then
    replaying := true;
    replay_next := 0;
  end;

  if replaying & replay_next >= unacked then
    replaying := false;
    undefine replay_next;
  end;
end;

-- ============================================================================
-- Partner delivery check
-- ============================================================================

procedure deliver(flit : entry_t);
var v : vl_t;
begin
  v := flit.vl;
  if flit.index = 0 then
    assert !open[v] "head inside an open packet";
    assert flit.packet >= delivered[v] "packet delivered twice or out of order";
    for p : packet_t do
      if p >= delivered[v] & p < flit.packet then
        assert may_lose[v][p] "packet skipped without a discard";
      end;
    end;
    open[v] := true;
    open_packet[v] := flit.packet;
  else
    assert open[v] "flit without its head";
    assert open_packet[v] = flit.packet & open_next[v] = flit.index
           "flit out of order inside its packet";
  end;

  if flit.index = LENGTH - 1 then
    open[v] := false;
    undefine open_packet[v];
    undefine open_next[v];
    delivered[v] := flit.packet + 1;
  else
    open_next[v] := flit.index + 1;
  end;
end;

-- ============================================================================
-- Top: grant and crossbar
-- ============================================================================

ruleset v : vl_t do
  rule "grant"
    top_up & !crossbar_busy & granted[v] < PACKETS
    & credit[v] >= LENGTH & occupancy[v] + LENGTH <= EGRESS_SLOTS
  ==>
  begin
    credit[v] := credit[v] - LENGTH;
    occupancy[v] := occupancy[v] + LENGTH;
    crossbar_busy := true;
    crossbar.vl := v;
    crossbar.packet := granted[v];
    crossbar.index := 0;
    granted[v] := granted[v] + 1;
  endrule;
end;

-- The crossbar moves flits whatever the link state, and the network may
-- stall between any two flits of a packet.
rule "crossbar flit"
  crossbar_busy
==>
begin
  queued[crossbar.vl] := queued[crossbar.vl] + 1;
  if crossbar.index = LENGTH - 1 then
    crossbar_busy := false;
    undefine crossbar;
  else
    crossbar.index := crossbar.index + 1;
  end;
endrule;

-- Only with FREE_WITH_UP = 0: free reports that may lag cr_up
rule "top free"
  free_count > 0
==>
begin
  top_free(free_wire[0]);
  for i : position_t do
    if i + 1 < free_count then
      free_wire[i] := free_wire[i + 1];
    end;
  end;
  undefine free_wire[free_count - 1];
  free_count := free_count - 1;
endrule;

-- ============================================================================
-- Partition: transmit, replay, discard, timeout
-- ============================================================================

ruleset v : vl_t do
  rule "send new flit"
    tx_running() & !replaying & unacked < WINDOW
    & forward_count < WIRE_DEPTH & free_room()
    & queued[v] > 0 & !discarding[v]
    & (sending ? sending_vl = v : !paused[v])
  ==>
  var packet : packet_t;
  var index : index_t;
  begin
    packet := dequeued[v] / LENGTH;
    index := dequeued[v] % LENGTH;
    if !sending then
      assert index = 0 "packet starts without its first flit";
    end;

    send_flit(v, packet, index, (oldest + unacked) % SEQ_MOD);
    replay[unacked].vl := v;
    replay[unacked].packet := packet;
    replay[unacked].index := index;
    unacked := unacked + 1;

    queued[v] := queued[v] - 1;
    dequeued[v] := dequeued[v] + 1;
    report_free(v);

    if index = LENGTH - 1 then
      sending := false;
      undefine sending_vl;
    else
      sending := true;
      sending_vl := v;
    end;
  endrule;
end;

rule "replay flit"
  tx_running() & replaying & forward_count < WIRE_DEPTH
==>
begin
  send_flit(replay[replay_next].vl, replay[replay_next].packet,
            replay[replay_next].index, (oldest + replay_next) % SEQ_MOD);
  if replay_next + 1 >= unacked then
    replaying := false;
    undefine replay_next;
  else
    replay_next := replay_next + 1;
  end;
endrule;

-- The timeout expires when nothing is left in flight, or early, while flits
-- or responses are still on the wires, a bounded number of times.
rule "ack timeout"
  ACK_TIMEOUT_ON = 1 & tx_running() & unacked > 0
  & (!replaying | replay_next > 0)
  & (!in_flight() | early_timeouts < EARLY_TIMEOUTS)
==>
begin
  if in_flight() then
    early_timeouts := early_timeouts + 1;
  end;
  replaying := true;
  replay_next := 0;
endrule;

-- A discarded flit returns its slot and never a credit.
ruleset v : vl_t do
  rule "discard flit"
    discarding[v] & queued[v] > 0 & free_room()
  ==>
  var index : index_t;
  begin
    index := dequeued[v] % LENGTH;
    assert index != 0 "discard reached the next packet";
    queued[v] := queued[v] - 1;
    dequeued[v] := dequeued[v] + 1;
    report_free(v);
    if index = LENGTH - 1 then
      discarding[v] := false;
    end;
  endrule;
end;

ruleset v : vl_t do
  rule "pause ends"
    paused[v]
  ==>
  begin
    paused[v] := false;
  endrule;
end;

-- A stop may drop lnk_active, so it waits for room on the forward wire.
rule "partition receives reverse"
  reverse_count > 0
  & (reverse[0].kind != R_UP | forward_count < WIRE_DEPTH)
==>
var was : boolean;
begin
  switch reverse[0].kind
    case R_UP:
      was := tx_running();
      seen_up := reverse[0].level;
      seen_up_rise := reverse[0].rise;
      if was & !tx_running() then
        tx_stop();
      elsif !was & tx_running() then
        tx_start();
      end;
    case R_CREDIT:
      if tx_running() then
        assert reverse[0].run = tx_run "credit from an earlier run";
        top_credit(reverse[0].vl);
      end;
    case R_ACK:
      if tx_running() then
        assert reverse[0].run = tx_run "acknowledgment from an earlier run";
        apply_ack(reverse[0].seq, reverse[0].nak);
      end;
    case R_PAUSE:
      if tx_running() then
        assert reverse[0].run = tx_run "pause from an earlier run";
        paused[reverse[0].vl] := true;
      end;
  end;
  reverse_pop();
endrule;

-- CTRL.ENABLE cleared
rule "link disable"
  active & stops < STOP_LIMIT & forward_count < WIRE_DEPTH
==>
var was : boolean;
begin
  was := tx_running();
  stops := stops + 1;
  active_fall();
  if was then
    tx_stop();
  end;
endrule;

-- CTRL.ENABLE set, or still set at the end of a discard. The hold-off of
-- 256 cycles is modelled by its effect: the partner has seen the low level
-- and every response that it sent before has arrived.
rule "link enable"
  !active & forward_count < WIRE_DEPTH
  & (DISCARD_HOLD = 0 | !discard_pending())
  & (DOWN_GUARD = 0
     | (!seen_active & !forward_holds(F_ACTIVE) & !reverse_holds_response()))
==>
begin
  active := true;
  active_rise := active_rise + 1;
  send_active(true);
  if tx_running() then
    tx_start();
  end;
endrule;

-- ============================================================================
-- Link partner
-- ============================================================================

rule "partner receives active"
  forward_count > 0 & forward[0].kind = F_ACTIVE
==>
var was : boolean;
begin
  was := rx_running();
  seen_active := forward[0].level;
  seen_active_rise := forward[0].rise;
  if was & !rx_running() then
    rx_stop();
  elsif !was & rx_running() then
    rx_start();
  end;
  forward_pop();
endrule;

-- A corrupted flit fails its CRC, and none of its fields is trusted. The
-- partner NAKs once and waits for the expected flit.
ruleset corrupted : boolean do
  rule "partner receives flit"
    forward_count > 0 & forward[0].kind = F_FLIT
    & (!corrupted | corruptions < CORRUPT_LIMIT)
  ==>
  begin
    if corrupted then
      corruptions := corruptions + 1;
    end;
    if rx_running() then
      assert forward[0].run = rx_run "flit from an earlier run";
      if !corrupted & forward[0].seq = expected then
        assert held[forward[0].flit.vl] < PARTNER_BUFFER "partner buffer overflow";
        held[forward[0].flit.vl] := held[forward[0].flit.vl] + 1;
        deliver(forward[0].flit);
        expected := (expected + 1) % SEQ_MOD;
        nak_sent := false;
        ack_due := true;
      elsif !nak_sent then
        nak_sent := true;
        nak_due := true;
      end;
    end;
    forward_pop();
  endrule;
end;

ruleset v : vl_t do
  -- A slot drained while the link runs is returned at once, so owed holds
  -- only the free space found at the start.
  rule "partner drains"
    held[v] > 0 & (!rx_running() | reverse_count < WIRE_DEPTH)
  ==>
  begin
    held[v] := held[v] - 1;
    if rx_running() then
      reverse_credit(v);
    end;
  endrule;

  rule "partner returns credit"
    rx_running() & owed[v] > 0 & reverse_count < WIRE_DEPTH
  ==>
  begin
    owed[v] := owed[v] - 1;
    reverse_credit(v);
  endrule;
end;

rule "partner acknowledges"
  rx_running() & (ack_due | nak_due) & reverse_count < WIRE_DEPTH
==>
begin
  reverse_ack((expected + SEQ_MOD - 1) % SEQ_MOD, nak_due);
  ack_due := false;
  nak_due := false;
endrule;

-- A request with quanta 0 ends a pause like an expiring timer, so only
-- requests that set a timer are sent.
ruleset v : vl_t do
  rule "partner pauses"
    rx_running() & pauses < PAUSE_LIMIT & reverse_count < WIRE_DEPTH
  ==>
  begin
    pauses := pauses + 1;
    reverse_pause(v);
  endrule;
end;

-- A partner reset loses its buffer, whose flits were already delivered.
rule "partner reset"
  partner_up & stops < STOP_LIMIT & reverse_count < WIRE_DEPTH
==>
var was : boolean;
begin
  was := rx_running();
  partner_up := false;
  stops := stops + 1;
  for v : vl_t do
    held[v] := 0;
  end;
  reverse_up(false);
  if was then
    rx_stop();
  end;
endrule;

rule "partner ready"
  !partner_up & reverse_count < WIRE_DEPTH
  & (DOWN_GUARD = 0
     | (!seen_up & !reverse_holds_level() & !forward_holds(F_FLIT)))
==>
begin
  partner_up := true;
  up_rise := up_rise + 1;
  reverse_up(true);
  if rx_running() then
    rx_start();
  end;
endrule;

-- ============================================================================
-- Start: link running, partner buffer not yet returned
-- ============================================================================

startstate
begin
  top_up := true;
  crossbar_busy := false;
  undefine crossbar;
  for v : vl_t do
    credit[v] := 0;
    occupancy[v] := 0;
    granted[v] := 0;
    queued[v] := 0;
    dequeued[v] := 0;
    discarding[v] := false;
    paused[v] := false;
    held[v] := 0;
    owed[v] := PARTNER_BUFFER;
    open[v] := false;
    undefine open_packet[v];
    undefine open_next[v];
    delivered[v] := 0;
    for p : packet_t do
      may_lose[v][p] := false;
    end;
  end;

  active := true;
  seen_up := true;
  tx_run := 0;
  sending := false;
  undefine sending_vl;
  undefine replay;
  unacked := 0;
  oldest := 0;
  replaying := false;
  undefine replay_next;

  partner_up := true;
  seen_active := true;
  rx_run := 0;
  expected := 0;
  nak_sent := false;
  nak_due := false;
  ack_due := false;

  undefine forward;
  forward_count := 0;
  undefine reverse;
  reverse_count := 0;
  undefine free_wire;
  free_count := 0;

  active_rise := 0;
  seen_active_rise := 0;
  up_rise := 0;
  seen_up_rise := 0;
  stops := 0;
  corruptions := 0;
  early_timeouts := 0;
  pauses := 0;
endstartstate;

-- ============================================================================
-- Properties
-- ============================================================================

function quiescent() : boolean;
begin
  if crossbar_busy | sending | unacked > 0 | forward_holds(F_FLIT) then
    return false;
  end;
  for v : vl_t do
    if granted[v] < PACKETS | queued[v] > 0 | discarding[v] then
      return false;
    end;
  end;
  return true;
end;

-- Credit balance of one run, taken while both sides run in it: counter,
-- flits granted and not yet freed, flits sent and not yet accepted, the
-- partner's buffer, credits still owed and credits on the wire.
function same_run() : boolean;
begin
  return tx_running() & rx_running() & tx_run = rx_run;
end;

function credit_balance(v : vl_t) : balance_t;
var total : balance_t;
var accepted : 0..SEQ_MOD-1;
begin
  total := credit[v] + occupancy[v] + held[v] + owed[v];
  accepted := (expected + SEQ_MOD - oldest) % SEQ_MOD;
  for i : slot_t do
    if i >= accepted & i < unacked & replay[i].vl = v then
      total := total + 1;
    end;
  end;
  for i : position_t do
    if i < reverse_count & reverse[i].kind = R_CREDIT & reverse[i].run = tx_run
       & reverse[i].vl = v then
      total := total + 1;
    end;
  end;
  for i : position_t do
    if i < free_count & free_wire[i] = v then
      total := total - 1;
    end;
  end;
  return total;
end;

invariant "credit lost"
  same_run() -> forall v : vl_t do credit_balance(v) >= PARTNER_BUFFER end;

invariant "credit beyond the partner buffer"
  same_run() -> forall v : vl_t do credit_balance(v) <= PARTNER_BUFFER end;

invariant "every packet delivered or discarded at a link start"
  quiescent() ->
    forall v : vl_t do
      forall p : packet_t do
        p < delivered[v] | may_lose[v][p]
      end
    end;

-- scenarios that each configuration must reach

cover "replay in progress"
  CORRUPT_LIMIT + EARLY_TIMEOUTS = 0 | replaying;

cover "partner buffer full"
  exists v : vl_t do held[v] = PARTNER_BUFFER end;

cover "credit counter held below zero"
  STOP_LIMIT = 0 | exists v : vl_t do credit[v] < 0 end;

cover "partner up while a discard holds lnk_active low"
  STOP_LIMIT = 0 | DISCARD_TAIL = 0 | DISCARD_HOLD = 0
  | (seen_up & !active
     & exists v : vl_t do discarding[v] & crossbar_busy & crossbar.vl = v end);

cover "packet lost at a link start"
  STOP_LIMIT = 0
  | exists v : vl_t do exists p : packet_t do may_lose[v][p] end end;

cover "VL paused"
  PAUSE_LIMIT = 0 | exists v : vl_t do paused[v] end;

liveness "traffic completes"
  quiescent();
