-- ============================================================================
-- flowset.m  Flowset pipeline and move rule, cycle by cycle
-- ============================================================================

const
  LINKS           : 2;
  FLOWS           : 2;
  PACKETS         : 3;
  LENGTH          : 2;
  INGRESS_FLITS   : 4;
  EGRESS_SLOTS    : 4;
  PARTNER_BUFFER  : 2;
  IDLE_GAP        : 0;

  -- rule switches, 0 is the specified rule; REPICK_ORDERED 1 picks a
  -- refused ordered head again on its own, 2 as specified with its bucket
  BUSY_LAG        : 0;
  BUSY_AT_SEND    : 0;
  GUARD_AT_GRANT  : 0;
  REPICK_ORDERED  : 0;

type
  link_t         : 0..LINKS-1;
  link_choice_t  : 0..LINKS;
  flow_t         : 0..FLOWS-1;
  packet_t       : 0..PACKETS-1;
  index_t        : 0..LENGTH-1;
  flit_count_t   : 0..PACKETS*LENGTH;
  age_t          : 0..IDLE_GAP+1;
  guard_t        : 0..PACKETS*LENGTH;
  ring_t         : 0..EGRESS_SLOTS;
  ring_slot_t    : 0..EGRESS_SLOTS-1;
  sent_t         : 0..PACKETS*LENGTH;
  sent_slot_t    : 0..PACKETS*LENGTH-1;
  waiting_t      : 0..2;
  waiting_slot_t : 0..1;

  flit_t : record
    valid  : boolean;
    packet : packet_t;
    index  : index_t;
  end;

  bucket_t : record
    valid  : boolean;
    link   : link_t;
  end;

  -- F2 register: row as read, age test and move choices from F1
  pick_t : record
    valid   : boolean;
    packet  : packet_t;
    row     : array[flow_t] of bucket_t;
    age_ok  : boolean;
    move_ok : array[link_t] of boolean;
  end;

  head_t : record
    packet   : packet_t;
    link     : link_t;
    adaptive : boolean;
  end;

var
  -- ingress port
  arrived_flits   : flit_count_t;
  passed_flits    : flit_count_t;
  flow            : array[packet_t] of flow_t;

  -- flowset row, one bucket for each flow, and bucket ages
  row             : array[flow_t] of bucket_t;
  age             : array[flow_t] of age_t;

  -- F1, F2, heads waiting at F3
  f1_valid        : boolean;
  f1_packet       : packet_t;
  f2              : pick_t;
  waiting         : array[waiting_slot_t] of head_t;
  waiting_count   : waiting_t;

  -- crossbar select of the port
  streaming       : boolean;
  streaming_packet: packet_t;
  streaming_link  : link_t;

  -- top counters
  guard           : array[link_t] of guard_t;
  occupancy       : array[link_t] of ring_t;
  credit          : array[link_t] of 0..PARTNER_BUFFER;

  -- partition of each link, ordered VL only
  crossbar_out    : array[link_t] of flit_t;
  partition_in    : array[link_t] of flit_t;
  ring            : array[link_t] of array[ring_slot_t] of flit_t;
  ring_count      : array[link_t] of ring_t;
  transmit        : array[link_t] of flit_t;
  unacked         : array[link_t] of array[sent_slot_t] of flit_t;
  unacked_count   : array[link_t] of sent_t;
  returnable      : array[link_t] of 0..PARTNER_BUFFER;
  free_report     : array[link_t] of boolean;
  busy_report     : array[link_t] of boolean;
  busy_extra      : array[link_t] of array[0..1] of boolean;
  out_free        : array[link_t] of boolean;
  out_busy        : array[link_t] of boolean;

  -- checker state
  packet_link     : array[packet_t] of link_t;
  acked           : array[packet_t] of 0..LENGTH;
  moved           : boolean;
  refused         : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

-- the port's flit that the crossbar passes in this cycle
function passing() : boolean;
begin
  return streaming & passed_flits < arrived_flits;
end;

function last_passing() : boolean;
begin
  return passing() & passed_flits % LENGTH = LENGTH - 1;
end;

function f2_takes_pick() : boolean;
var bucket : bucket_t;
begin
  if !f2.valid then
    return false;
  end;
  bucket := f2.row[flow[f2.packet]];
  return !bucket.valid | (f2.age_ok & f2.move_ok[bucket.link]);
end;

function grant_fits() : boolean;
var link : link_t;
begin
  if waiting_count = 0 | (streaming & !last_passing()) then
    return false;
  end;
  link := waiting[0].link;
  return credit[link] >= LENGTH & occupancy[link] + LENGTH <= EGRESS_SLOTS;
end;

-- The link holds no granted flit of the port, its queued heads aside
function link_clear(k : link_t) : boolean;
var queued : guard_t;
begin
  queued := 0;
  for i : waiting_slot_t do
    if i < waiting_count & waiting[i].link = k then
      queued := queued + LENGTH;
    end;
  end;
  return guard[k] = queued & !out_busy[k];
end;

function repicks() : boolean;
begin
  if waiting_count = 0 | grant_fits() | (streaming & !last_passing()) then
    return false;
  end;
  if REPICK_ORDERED = 1 then
    return waiting[0].adaptive;
  end;
  if REPICK_ORDERED = 2 then
    return waiting[0].adaptive | link_clear(waiting[0].link);
  end;
  return false;
end;

function busy_now(k : link_t) : boolean;
begin
  if BUSY_AT_SEND = 1 then
    return unacked_count[k] > 0;
  end;
  return transmit[k].valid | unacked_count[k] > 0;
end;

-- Every earlier packet of the flow is on this link or acknowledged.
function in_order(k : link_t; p : packet_t) : boolean;
begin
  for q : packet_t do
    if q < p & flow[q] = flow[p] then
      if packet_link[q] != k & acked[q] < LENGTH then
        return false;
      end;
    end;
  end;
  return true;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

-- Inputs of the cycle: a flit at the ingress port and its flow when it is a
-- head, the adaptive pick, a stall of each link's scheduler (other VLs,
-- pause), an acknowledgment and a returned credit.
ruleset arrive : boolean; new_flow : flow_t; pick : link_t;
        stall_0 : boolean; stall_1 : boolean;
        ack_link : link_choice_t; credit_link : link_choice_t do
rule "clock"
  (!arrive | (arrived_flits < PACKETS * LENGTH
              & arrived_flits - passed_flits < INGRESS_FLITS))
  & (new_flow = 0 | (arrive & arrived_flits % LENGTH = 0))
  & (pick = 0 | f2_takes_pick())
  & (!stall_0 | ring_count[0] > 0)
  & (!stall_1 | ring_count[1] > 0)
  & (ack_link = LINKS | unacked_count[ack_link] > 0)
  & (credit_link = LINKS | returnable[credit_link] > 0)
==>
var next_row      : array[flow_t] of bucket_t;
var seen_busy     : array[link_t] of boolean;
var busy          : array[link_t] of boolean;
var repick        : boolean;
var next_guard    : array[link_t] of guard_t;
var granted       : boolean;
var grant_link    : link_t;
var picked        : boolean;
var picked_head   : head_t;
var stall         : array[link_t] of boolean;
var flit          : flit_t;
var bucket        : bucket_t;
var written       : flow_t;
var relinked      : boolean;
var relink_flow   : flow_t;
var relink_link   : link_t;
begin
  stall[0] := stall_0;
  stall[1] := stall_1;
  assert !(f1_valid & f2.valid) "flowset read and write at one edge";

  -- decisions of this cycle from the registers as they stand
  relinked := false;
  undefine relink_flow;
  undefine relink_link;
  granted := grant_fits();
  repick := !granted & repicks();
  if waiting_count > 0 & !granted & !(streaming & !last_passing()) then
    refused := true;
  end;
  seen_busy := out_busy;
  for k : link_t do
    busy[k] := busy_now(k);
  end;

  -- acknowledgment and credit from the partner
  if ack_link != LINKS then
    flit := unacked[ack_link][0];
    acked[flit.packet] := acked[flit.packet] + 1;
    for i : sent_slot_t do
      if i + 1 < unacked_count[ack_link] then
        unacked[ack_link][i] := unacked[ack_link][i + 1];
      end;
    end;
    undefine unacked[ack_link][unacked_count[ack_link] - 1];
    unacked_count[ack_link] := unacked_count[ack_link] - 1;
  end;
  if credit_link != LINKS then
    returnable[credit_link] := returnable[credit_link] - 1;
    credit[credit_link] := credit[credit_link] + 1;
  end;

  -- top: guard and occupancy from the partition output register
  for k : link_t do
    next_guard[k] := guard[k];
    if out_free[k] then
      next_guard[k] := next_guard[k] - 1;
      occupancy[k] := occupancy[k] - 1;
    end;
  end;

  -- F3: grant
  if granted then
    grant_link := waiting[0].link;
    credit[grant_link] := credit[grant_link] - LENGTH;
    occupancy[grant_link] := occupancy[grant_link] + LENGTH;
    if GUARD_AT_GRANT = 1 then
      next_guard[grant_link] := next_guard[grant_link] + LENGTH;
    end;
  elsif repick then
    -- a refused head leaves its link out of the next pick, which leaves
    -- the other link of two
    if GUARD_AT_GRANT = 0 then
      next_guard[waiting[0].link] := next_guard[waiting[0].link] - LENGTH;
      next_guard[1 - waiting[0].link] := next_guard[1 - waiting[0].link] + LENGTH;
    end;
    waiting[0].link := 1 - waiting[0].link;
    packet_link[waiting[0].packet] := waiting[0].link;

    -- the bucket and the queued head of the same flow follow
    if REPICK_ORDERED = 2 then
      relinked := true;
      relink_flow := flow[waiting[0].packet];
      relink_link := waiting[0].link;
      if waiting_count > 1 & flow[waiting[1].packet] = relink_flow then
        if GUARD_AT_GRANT = 0 then
          next_guard[waiting[1].link] := next_guard[waiting[1].link] - LENGTH;
          next_guard[relink_link] := next_guard[relink_link] + LENGTH;
        end;
        waiting[1].link := relink_link;
        packet_link[waiting[1].packet] := relink_link;
      end;
    end;
  end;

  -- F2: pick, guard raised, row written with the other bucket as read
  picked := f2.valid;
  if picked then
    -- a head of the flow whose bucket moves at this edge reads the new
    -- link, and stays there since its guard was read before the move
    if relinked then
      f2.row[relink_flow].valid := true;
      f2.row[relink_flow].link := relink_link;
      f2.move_ok[relink_link] := false;
    end;
    bucket := f2.row[flow[f2.packet]];
    picked_head.packet := f2.packet;
    picked_head.adaptive := f2_takes_pick();
    if picked_head.adaptive then
      picked_head.link := pick;
    else
      picked_head.link := bucket.link;
    end;
    if bucket.valid & bucket.link != picked_head.link then
      moved := true;
    end;
    written := flow[f2.packet];
    next_row := f2.row;
    next_row[written].valid := true;
    next_row[written].link := picked_head.link;
    packet_link[f2.packet] := picked_head.link;
    if GUARD_AT_GRANT = 0 then
      next_guard[picked_head.link] := next_guard[picked_head.link] + LENGTH;
    end;
  end;

  -- link side: send, dequeue, reports, ring, partition input
  for k : link_t do
    if transmit[k].valid then
      assert in_order(k, transmit[k].packet)
             "packet sent while an earlier one of its flow is unacknowledged on another link";
      unacked[k][unacked_count[k]] := transmit[k];
      unacked_count[k] := unacked_count[k] + 1;
      returnable[k] := returnable[k] + 1;
    end;

    if BUSY_LAG = 0 then
      out_busy[k] := busy_report[k];
    else
      out_busy[k] := busy_extra[k][BUSY_LAG - 1];
      busy_extra[k][1] := busy_extra[k][0];
      busy_extra[k][0] := busy_report[k];
    end;
    out_free[k] := free_report[k];
    free_report[k] := transmit[k].valid;
    busy_report[k] := busy[k];

    if ring_count[k] > 0 & !stall[k] then
      transmit[k] := ring[k][0];
      for i : ring_slot_t do
        if i + 1 < ring_count[k] then
          ring[k][i] := ring[k][i + 1];
        end;
      end;
      undefine ring[k][ring_count[k] - 1];
      ring_count[k] := ring_count[k] - 1;
    else
      transmit[k].valid := false;
      undefine transmit[k].packet;
      undefine transmit[k].index;
    end;

    if partition_in[k].valid then
      assert ring_count[k] < EGRESS_SLOTS "egress ring overflow";
      ring[k][ring_count[k]] := partition_in[k];
      ring_count[k] := ring_count[k] + 1;
    end;
    partition_in[k] := crossbar_out[k];
  end;

  -- crossbar: the port's next flit to its link
  for k : link_t do
    crossbar_out[k].valid := false;
    undefine crossbar_out[k].packet;
    undefine crossbar_out[k].index;
  end;
  if passing() then
    crossbar_out[streaming_link].valid := true;
    crossbar_out[streaming_link].packet := streaming_packet;
    crossbar_out[streaming_link].index := passed_flits % LENGTH;
    if last_passing() then
      streaming := false;
      undefine streaming_packet;
      undefine streaming_link;
    end;
    passed_flits := passed_flits + 1;
  end;
  if granted then
    streaming := true;
    streaming_packet := waiting[0].packet;
    streaming_link := grant_link;
    waiting[0] := waiting[1];
    undefine waiting[1];
    waiting_count := waiting_count - 1;
  end;
  if picked then
    waiting[waiting_count] := picked_head;
    waiting_count := waiting_count + 1;
  end;

  -- F1 to F2: row read, age test and move choices
  if f1_valid then
    f2.valid := true;
    f2.packet := f1_packet;
    f2.row := row;
    f2.age_ok := age[flow[f1_packet]] > IDLE_GAP;
    for k : link_t do
      f2.move_ok[k] := guard[k] = 0 & !seen_busy[k];
    end;
  else
    undefine f2;
    f2.valid := false;
  end;

  -- bucket write and ages
  for b : flow_t do
    if age[b] < IDLE_GAP + 1 then
      age[b] := age[b] + 1;
    end;
  end;
  if picked then
    row := next_row;
    age[written] := 1;
  end;
  if relinked then
    row[relink_flow].valid := true;
    row[relink_flow].link := relink_link;
    if f2.valid then
      f2.row[relink_flow].valid := true;
      f2.row[relink_flow].link := relink_link;
      f2.move_ok[relink_link] := false;
    end;
  end;
  guard := next_guard;

  -- ingress: a head enters F1
  f1_valid := false;
  undefine f1_packet;
  if arrive then
    if arrived_flits % LENGTH = 0 then
      f1_valid := true;
      f1_packet := arrived_flits / LENGTH;
      flow[arrived_flits / LENGTH] := new_flow;
    end;
    arrived_flits := arrived_flits + 1;
  end;
endrule;
end;

-- ============================================================================
-- Reset state after the table sweep
-- ============================================================================

startstate
begin
  arrived_flits := 0;
  passed_flits := 0;
  undefine flow;
  for b : flow_t do
    row[b].valid := false;
    undefine row[b].link;
    age[b] := IDLE_GAP + 1;
  end;
  f1_valid := false;
  undefine f1_packet;
  undefine f2;
  f2.valid := false;
  undefine waiting;
  waiting_count := 0;
  streaming := false;
  undefine streaming_packet;
  undefine streaming_link;
  for k : link_t do
    guard[k] := 0;
    occupancy[k] := 0;
    credit[k] := PARTNER_BUFFER;
    crossbar_out[k].valid := false;
    undefine crossbar_out[k].packet;
    undefine crossbar_out[k].index;
    partition_in[k] := crossbar_out[k];
    undefine ring[k];
    ring_count[k] := 0;
    transmit[k] := crossbar_out[k];
    undefine unacked[k];
    unacked_count[k] := 0;
    returnable[k] := 0;
    free_report[k] := false;
    busy_report[k] := false;
    undefine busy_extra[k];
    out_free[k] := false;
    out_busy[k] := false;
  end;
  if BUSY_LAG > 0 then
    for k : link_t do
      busy_extra[k][0] := false;
      busy_extra[k][1] := false;
    end;
  end;
  undefine packet_link;
  for p : packet_t do
    acked[p] := 0;
  end;
  moved := false;
  refused := false;
endstartstate;

-- ============================================================================
-- Properties
-- ============================================================================

cover "flow moves to another link"
  moved;

cover "a move and a refusal at F3 in one run"
  moved & refused;

liveness "every packet acknowledged"
  forall p : packet_t do
    acked[p] = LENGTH
  end;
