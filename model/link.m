-- Link message model

const
  -- revision and rule selection
  REVISION_B : false;
  HOLDOFF : true;
  HELD_OFF_OPENS_EPISODE : true;
  REQUEST_ON_EVERY_REJECT : false;
  DUPLICATE_IGNORES_CRC : false;

  -- link sizes
  SEQ_MOD : 12;
  DUP_WINDOW : 4;
  WINDOW : 7;
  FORWARD_DELAY : 3;
  REVERSE_DELAY : 3;

  -- timer and errors
  REPLAY_RETRY : 1;
  TICK_PERIOD : 8;
  ERROR_BUDGET : 4;
  SETTLE_SLOTS : 20;

type
  -- Flit numbers are kept relative to the receiver's expected number E, so a
  -- state does not repeat once per sequence wrap. The number on the wire is the
  -- relative number plus E, modulo SEQ_MOD.
  Index : -24..24;
  Wide : -100..100;
  Seq : 0..SEQ_MOD-1;
  Fault : enum { clean, line_error, vanish };

  Flit : record
    valid : boolean;
    index : Index;
  end;

  Message : record
    ack : boolean;
    ack_index : Index;
    request : boolean;
    request_index : Index;
  end;

var
  -- channels, highest stage arrives next
  forward : array [0..FORWARD_DELAY-1] of Flit;
  reverse : array [0..REVERSE_DELAY-1] of Message;

  -- receiver
  episode_open : boolean;
  retry_count : 0..REPLAY_RETRY+1;
  tick_phase : 0..TICK_PERIOD-1;

  -- partner replay buffer
  oldest : Index;
  next : Index;
  highest : Index;

  -- error budget and settling
  budget : 0..ERROR_BUDGET;
  settled : 0..SETTLE_SLOTS;

function Modulo(x : Wide; m : Wide) : Wide;
begin
  return ((x % m) + m) % m;
end;

procedure ClearFlit(var f : Flit);
begin
  f.valid := false;
  undefine f.index;
end;

procedure ClearMessage(var m : Message);
begin
  m.ack := false;
  undefine m.ack_index;
  m.request := false;
  undefine m.request_index;
end;

-- Renumber everything after E advances
procedure AdvanceExpected();
begin
  for i : 0..FORWARD_DELAY-1 do
    if forward[i].valid then
      forward[i].index := forward[i].index - 1;
    end;
  end;
  for i : 0..REVERSE_DELAY-1 do
    if reverse[i].ack then
      reverse[i].ack_index := reverse[i].ack_index - 1;
    end;
    if reverse[i].request then
      reverse[i].request_index := reverse[i].request_index - 1;
    end;
  end;
  oldest := oldest - 1;
  next := next - 1;
  highest := highest - 1;
end;

-- Partner acts on an ack
procedure PartnerAck(a : Index);
var d : Wide;
begin
  d := Modulo(a - oldest, SEQ_MOD);
  if d < highest - oldest then
    assert oldest + d = a "partner misreads an ack";
    oldest := a + 1;
  elsif d = SEQ_MOD - 1 then
    assert a = oldest - 1 "partner misreads a repeated ack";
  else
    error "ack that the partner does not expect";
  end;
end;

-- Partner acts on a replay request
procedure PartnerRequest(r : Index);
var d : Wide;
begin
  d := Modulo(r - oldest, SEQ_MOD);
  if d <= highest - oldest then
    assert oldest + d = r "partner misreads a replay request";
    oldest := r;
    next := r;
  else
    error "replay request that the partner does not expect";
  end;
end;

ruleset fault : Fault; lose : boolean; stop : boolean; garbled : Seq do
rule "slot"
  (fault = clean | (budget > 0 & forward[FORWARD_DELAY-1].valid))
  & (!lose | (budget > 0 & fault = clean & (reverse[REVERSE_DELAY-1].ack | reverse[REVERSE_DELAY-1].request)))
  & (!stop | (budget > 0 & fault = clean & !lose))
  & (garbled = 0 | (fault = line_error & DUPLICATE_IGNORES_CRC))
==>
var
  arriving : Flit;
  delivered : Message;
  outgoing : Message;
  relative : Wide;
  duplicate : boolean;
  accept : boolean;
  request : boolean;
begin
  arriving := forward[FORWARD_DELAY-1];
  ClearMessage(outgoing);
  accept := false;
  request := false;

  -- count tick edges
  if tick_phase = TICK_PERIOD - 1 then
    tick_phase := 0;
    if retry_count < REPLAY_RETRY + 1 then
      retry_count := retry_count + 1;
    end;
  else
    tick_phase := tick_phase + 1;
  end;

  -- decide the arriving flit
  if arriving.valid & fault != vanish then
    assert arriving.index > -WINDOW & arriving.index < WINDOW "flit outside the partner window";
    if fault = line_error & DUPLICATE_IGNORES_CRC then
      relative := garbled;
    else
      relative := Modulo(arriving.index, SEQ_MOD);
    end;
    duplicate := relative != 0 & SEQ_MOD - relative <= DUP_WINDOW;

    if fault = clean & relative = 0 then
      assert arriving.index = 0 "flit accepted out of order";
      accept := true;
    elsif REVISION_B & duplicate & (fault = clean | DUPLICATE_IGNORES_CRC) then
      assert arriving.index < 0 "new flit dropped as a duplicate";
      outgoing.ack := true;
      outgoing.ack_index := -1;
    elsif fault = line_error then
      request := !episode_open | REQUEST_ON_EVERY_REJECT;
    else
      request := (!episode_open & (retry_count = REPLAY_RETRY + 1 | !HOLDOFF)) | REQUEST_ON_EVERY_REJECT;

      -- Open the episode without a request when the holdoff suppresses one,
      -- so that the retry answers a flit lost without a decision.
      if !request & HELD_OFF_OPENS_EPISODE then
        episode_open := true;
      end;
    end;
  end;

  -- full rate once settled
  if settled = SETTLE_SLOTS then
    assert arriving.valid & accept "link not at full rate after the errors stopped";
  end;

  -- accept
  if accept then
    AdvanceExpected();
    outgoing.ack := true;
    outgoing.ack_index := -1;
    episode_open := false;
  end;

  -- retry while the episode stays open
  if episode_open & !request & retry_count = REPLAY_RETRY + 1 then
    request := true;
  end;

  if request then
    outgoing.request := true;
    outgoing.request_index := 0;
    episode_open := true;
    retry_count := 0;
  end;

  -- move the reverse channel
  delivered := reverse[REVERSE_DELAY-1];
  for i := REVERSE_DELAY-1 to 1 by -1 do
    reverse[i] := reverse[i-1];
  end;
  reverse[0] := outgoing;

  -- partner acts on a delivered message
  if lose then
    budget := budget - 1;
  else
    if delivered.ack then
      PartnerAck(delivered.ack_index);
    end;
    if delivered.request then
      PartnerRequest(delivered.request_index);
    end;
  end;

  -- partner sends
  for i := FORWARD_DELAY-1 to 1 by -1 do
    forward[i] := forward[i-1];
  end;
  if next - oldest < WINDOW then
    forward[0].valid := true;
    forward[0].index := next;
    next := next + 1;
    if next > highest then
      highest := next;
    end;
  else
    ClearFlit(forward[0]);
  end;

  -- spend the error budget
  if fault != clean then
    budget := budget - 1;
  end;
  if stop then
    budget := 0;
  end;
  if budget = 0 & settled < SETTLE_SLOTS then
    settled := settled + 1;
  end;
end;
end;

ruleset phase : 0..TICK_PERIOD-1 do
startstate "reset"
begin
  for i : 0..FORWARD_DELAY-1 do
    ClearFlit(forward[i]);
  end;
  for i : 0..REVERSE_DELAY-1 do
    ClearMessage(reverse[i]);
  end;
  episode_open := false;
  retry_count := REPLAY_RETRY + 1;
  tick_phase := phase;
  oldest := 0;
  next := 0;
  highest := 0;
  budget := ERROR_BUDGET;
  settled := 0;
end;
end;

-- ownership of the replay buffer
invariant "partner frees only accepted flits"
  oldest <= 0;

invariant "partner window bounded"
  highest - oldest <= WINDOW & oldest <= next & next <= highest;
