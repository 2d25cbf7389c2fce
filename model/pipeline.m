-- Receive pipeline model

const
  -- sizes
  QUEUES : 2;
  ROWS : 2;
  GROUPS : 2;
  BEATS : 2;
  FIFO_DEPTH : 3;
  SPAN : 15;

  -- Credits per queue: shortest row times rows less one.
  CREDITS : 2;

  -- rule selection
  INVALID_SEGMENTS : false;
  HEAD_LEAVES_CLOSED_ROW : true;
  OPEN_AT_CAUGHT_UP_HEAD : true;
  CORE_STALLS_PORT_1 : false;

type
  Queue : 0..QUEUES-1;
  Class : 0..QUEUES;
  Row : 0..ROWS-1;
  Column : 0..1;
  Group : 0..GROUPS-1;
  Position : 0..2*GROUPS-1;
  Length : 0..2*GROUPS;

  -- Segment counts are kept relative to the next segment that the switch
  -- core takes from the queue, with the parity of that segment in base.
  Count : 0..SPAN;
  Wide : -100..100;
  Kind : enum { good, corrupt, unwritten };
  Input : enum { idle, beat, frame, abort };

  Mask : array [Column] of array [Group] of boolean;

  Tail : record
    row : Row;
    used : Mask;
    count : Count;
  end;

  Tails : array [Queue] of Tail;
  Lengths : array [Queue] of array [Row] of Length;
  Records : array [Queue] of array [Row] of array [Position] of Group;

  Token : record
    valid : boolean;
    queue : Queue;
    count : Count;
    good : boolean;
  end;

  Write : record
    valid : boolean;
    queue : Queue;
    row : Row;
    column : Column;
    group : Group;
    position : Position;
    count : Count;
  end;

  Candidate : record
    tails : Tails;
    lengths : Lengths;
    a : Write;
    b : Write;
    overflow : boolean;
  end;

  Flit : record
    active : boolean;
    kind : Kind;
    beat : 0..BEATS;
    enable : boolean;
    overflow : boolean;
  end;

  Head : record
    row : Row;
    position : Length;
    count : Count;
  end;

  Port : record
    flight : Token;
    fifo : array [0..FIFO_DEPTH-1] of Token;
    freed : boolean;
  end;

var
  -- allocator
  speculative : Tails;
  committed : Tails;
  lengths : Lengths;
  records : Records;

  -- buffer contents, checked only
  slots : array [Queue] of array [Row] of array [Column] of array [Group] of Token;

  -- flits at the A stage and in the decision cycle
  current : Flit;
  deciding : Flit;

  -- reader and ports
  heads : array [Queue] of Head;
  turn : Queue;
  ports : array [Column] of Port;

  -- switch core and partner credit
  draining : boolean;
  base : array [Queue] of Column;
  owed : array [Queue] of 0..CREDITS;

function Due(q : Queue; count : Count) : Column;
begin
  return (base[q] + count) % 2;
end;

function Used(m : Mask) : Length;
var n : Length;
begin
  n := 0;
  for c : Column do
    for g : Group do
      if m[c][g] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure ClearToken(var t : Token);
begin
  t.valid := false;
  undefine t.queue;
  undefine t.count;
  undefine t.good;
end;

procedure ClearWrite(var w : Write);
begin
  w.valid := false;
  undefine w.queue;
  undefine w.row;
  undefine w.column;
  undefine w.group;
  undefine w.position;
  undefine w.count;
end;

procedure ClearFlit(var f : Flit);
begin
  f.active := false;
  undefine f.kind;
  undefine f.beat;
  undefine f.enable;
  undefine f.overflow;
end;

-- Reader head after a row that closed behind it
function HeadRow(q : Queue; l : Lengths) : Row;
begin
  if heads[q].position = l[q][heads[q].row] then
    return (heads[q].row + 1) % ROWS;
  else
    return heads[q].row;
  end;
end;

function HeadPosition(q : Queue; l : Lengths) : Length;
begin
  if heads[q].position = l[q][heads[q].row] then
    return 0;
  else
    return heads[q].position;
  end;
end;

function LowestFree(t : Tail; c : Column; avoid : Wide) : Wide;
begin
  for g : Group do
    if !t.used[c][g] & g != avoid then
      return g;
    end;
  end;
  return -1;
end;

function FreeCount(t : Tail; c : Column) : Wide;
var n : Wide;
begin
  n := 0;
  for g : Group do
    if !t.used[c][g] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Close the open row and open the next one
procedure OpenNext(var x : Candidate; q : Queue);
var next : Row;
begin
  next := (x.tails[q].row + 1) % ROWS;

  -- A head that waits at the start of the row for the very segment being
  -- written has nothing left to read there.
  if next = HeadRow(q, x.lengths)
     & !(OPEN_AT_CAUGHT_UP_HEAD & heads[q].count = x.tails[q].count) then
    x.overflow := true;
  else
    x.lengths[q][x.tails[q].row] := Used(x.tails[q].used);
    x.tails[q].row := next;
    for c : Column do
      for g : Group do
        x.tails[q].used[c][g] := false;
      end;
    end;
    x.lengths[q][next] := 2*GROUPS;
  end;
end;

-- Take a group for the next segment of q
procedure Take(var x : Candidate; q : Queue; g : Group; var w : Write);
var c : Column;
begin
  c := Due(q, x.tails[q].count);
  assert !x.tails[q].used[c][g] "group taken twice in a row";
  w.valid := true;
  w.queue := q;
  w.row := x.tails[q].row;
  w.column := c;
  w.group := g;
  w.position := Used(x.tails[q].used);
  w.count := x.tails[q].count;
  x.tails[q].used[c][g] := true;
  x.tails[q].count := x.tails[q].count + 1;
end;

-- Allocate one beat (segments A and B)
procedure Allocate(var x : Candidate; a : Class; b : Class);
var
  column_a : Column;
  column_b : Column;
  group_a : Wide;
  only_b : Wide;
begin
  ClearWrite(x.a);
  ClearWrite(x.b);

  -- open a row where the due column is full
  if a != QUEUES then
    if FreeCount(x.tails[a], Due(a, x.tails[a].count)) = 0 then
      OpenNext(x, a);
    end;
  end;
  if x.overflow then
    return;
  end;

  -- both segments due in one column
  if a != QUEUES & b != QUEUES & a != b
     & Due(a, x.tails[a].count) = Due(b, x.tails[b].count) then
    column_a := Due(a, x.tails[a].count);
    if FreeCount(x.tails[b], column_a) = 0 then
      OpenNext(x, b);
    end;
    if x.overflow then
      Take(x, a, LowestFree(x.tails[a], column_a, -1), x.a);
    elsif FreeCount(x.tails[b], column_a) = 1 then
      only_b := LowestFree(x.tails[b], column_a, -1);
      if FreeCount(x.tails[a], column_a) >= 2 then
        Take(x, a, LowestFree(x.tails[a], column_a, only_b), x.a);
        Take(x, b, only_b, x.b);
      else
        -- Close B's row short when both rows have a single free group, whichever it is.
        group_a := LowestFree(x.tails[a], column_a, -1);
        Take(x, a, group_a, x.a);
        OpenNext(x, b);
        if !x.overflow then
          Take(x, b, LowestFree(x.tails[b], column_a, group_a), x.b);
        end;
      end;
    else
      group_a := LowestFree(x.tails[a], column_a, -1);
      Take(x, a, group_a, x.a);
      Take(x, b, LowestFree(x.tails[b], column_a, group_a), x.b);
    end;
    return;
  end;

  -- otherwise one after the other
  if a != QUEUES then
    Take(x, a, LowestFree(x.tails[a], Due(a, x.tails[a].count), -1), x.a);
  end;
  if b != QUEUES then
    column_b := Due(b, x.tails[b].count);
    if FreeCount(x.tails[b], column_b) = 0 then
      OpenNext(x, b);
    end;
    if !x.overflow then
      if x.a.valid & x.a.column = column_b then
        Take(x, b, LowestFree(x.tails[b], column_b, x.a.group), x.b);
      else
        Take(x, b, LowestFree(x.tails[b], column_b, -1), x.b);
      end;
    end;
  end;
end;

-- Start a candidate from a tail state
procedure Start(var x : Candidate; t : Tails; rollback : boolean);
begin
  x.tails := t;
  x.lengths := lengths;
  x.overflow := false;
  if rollback then
    for q : Queue do
      x.lengths[q][t[q].row] := 2*GROUPS;
    end;
  end;
end;

function Hits(w : Write; c : Column; g : Group) : boolean;
begin
  return w.valid & w.column = c & w.group = g;
end;

-- Write one segment into its slot
procedure Store(w : Write; good : boolean);
var old : Token;
begin
  if w.valid then
    old := slots[w.queue][w.row][w.column][w.group];
    if old.valid then
      assert !(old.good & old.count >= heads[w.queue].count & old.count < committed[w.queue].count)
        "slot overwritten before its segment is read";
    end;
    slots[w.queue][w.row][w.column][w.group].valid := true;
    slots[w.queue][w.row][w.column][w.group].queue := w.queue;
    slots[w.queue][w.row][w.column][w.group].count := w.count;
    slots[w.queue][w.row][w.column][w.group].good := good;
    records[w.queue][w.row][w.position] := w.group;
    if good then
      assert owed[w.queue] < CREDITS "flit sent without credit";
      owed[w.queue] := owed[w.queue] + 1;
    end;
  end;
end;

-- Reads in flight and entries held, freed one cycle after the handshake
function Occupied(p : Port) : Wide;
var n : Wide;
begin
  n := 0;
  if p.flight.valid then
    n := n + 1;
  end;
  for i : 0..FIFO_DEPTH-1 do
    if p.fifo[i].valid then
      n := n + 1;
    end;
  end;
  if p.freed then
    n := n + 1;
  end;
  return n;
end;

-- Kind of the flit whose beat is at the A stage
function BeatKind(input : Input; kind : Kind) : Kind;
begin
  if input = frame | !current.active then
    return kind;
  else
    return current.kind;
  end;
end;

procedure Shift(var t : Token; q : Queue; n : Wide);
begin
  if t.valid then
    if t.queue = q then
      if t.count < n then
        ClearToken(t);
      else
        t.count := t.count - n;
      end;
    end;
  end;
end;

-- Renumber the counts of q after n segments left
procedure Rebase(q : Queue; n : Wide);
begin
  if n > 0 then
    for c : Column do
      assert !ports[c].flight.valid | ports[c].flight.queue != q | ports[c].flight.count >= n
        "segment leaves twice";
      Shift(ports[c].flight, q, n);
      for i : 0..FIFO_DEPTH-1 do
        assert !ports[c].fifo[i].valid | ports[c].fifo[i].queue != q | ports[c].fifo[i].count >= n
          "segment leaves twice";
        Shift(ports[c].fifo[i], q, n);
      end;
    end;
    for r : Row do
      for c : Column do
        for g : Group do
          Shift(slots[q][r][c][g], q, n);
        end;
      end;
    end;
    speculative[q].count := speculative[q].count - n;
    committed[q].count := committed[q].count - n;
    heads[q].count := heads[q].count - n;
    base[q] := (base[q] + n) % 2;
  end;
end;

-- Forget the segments and row records of a rejected flit
procedure Discard();
begin
  for q : Queue do
    for r : Row do
      for c : Column do
        for g : Group do
          if slots[q][r][c][g].valid then
            if slots[q][r][c][g].count >= committed[q].count then
              ClearToken(slots[q][r][c][g]);
            end;
          end;
        end;
      end;
      for p : Position do
        if (r = committed[q].row & p >= Used(committed[q].used))
           | (r != committed[q].row & r = speculative[q].row) then
          undefine records[q][r][p];
        end;
      end;
    end;
  end;
end;

function Drained() : boolean;
begin
  for q : Queue do
    if committed[q].count != 0 then
      return false;
    end;
  end;
  return true;
end;

-- Stop the input and hold every port ready. The cycle rule then runs alone
-- until the buffer is empty, so a state that it leaves unchanged is a deadlock.
rule "drain"
  !draining & !current.active & !deciding.active
==>
begin
  draining := true;
end;

rule "drained"
  draining & Drained()
==>
begin
  draining := false;
end;

ruleset input : Input; class_a : Class; class_b : Class; kind : Kind; ready_0 : boolean; ready_1 : boolean do
rule "cycle"
  -- input allowed in this state
  (input = idle -> (class_a = 0 & class_b = 0 & kind = good))
  & (!INVALID_SEGMENTS -> (class_a != QUEUES & class_b != QUEUES))
  & (draining -> (input = idle & ready_0 & ready_1 & !Drained()))
  & (input = abort -> (current.active & class_a = 0 & class_b = 0 & kind = good))
  & (input = frame -> current.active)
  & (input = beat & current.active -> kind = good)
  & (input = abort | input = frame -> (!deciding.active & current.kind != good))

  -- a good flit stays within its credits
  & ((input = beat | input = frame) & BeatKind(input, kind) = good
     -> ((class_a = QUEUES | owed[class_a] < CREDITS)
         & (class_b = QUEUES | owed[class_b] + (class_a = class_b ? 1 : 0) < CREDITS)))
==>
var
  decide : Flit;
  beat_flit : Flit;
  beat_zero : boolean;
  accept : boolean;
  continue_set : Candidate;
  restart_set : Candidate;
  chosen : Candidate;
  good_beat : boolean;
  ready : array [Column] of boolean;
  reads : array [Column] of Token;
  taken : array [Column] of boolean;
  order : array [0..1] of Queue;
  q : Queue;
  first : Wide;
  row : Row;
  position : Length;
  column : Column;
  group : Group;
  count : Count;
  limit : Wide;
  speculative_read : boolean;
  blocked : boolean;
  going : boolean;
  head_token : Token;
  taken_count : array [Queue] of 0..2;
  moved : boolean;
  slot : Token;
  old_lengths : Lengths;
begin
  ready[0] := ready_0;
  ready[1] := ready_1 & !CORE_STALLS_PORT_1;

  -- flit decided in this cycle
  decide := deciding;
  if input = abort | input = frame then
    decide := current;
    ClearFlit(current);
  end;
  accept := false;
  if decide.active then
    if decide.kind = good then
      assert !decide.overflow "credited flit overflows the rows";
      accept := true;
    end;
  end;

  -- beat at the A stage
  beat_zero := (input = frame) | (input = beat & !current.active);
  beat_flit := current;
  if beat_zero then
    beat_flit.active := true;
    beat_flit.kind := kind;
    beat_flit.beat := 0;
    beat_flit.enable := kind != unwritten;
    beat_flit.overflow := false;
  end;

  -- allocate both candidates
  Start(continue_set, speculative, false);
  Start(restart_set, committed, true);
  ClearWrite(continue_set.a);
  ClearWrite(continue_set.b);
  ClearWrite(restart_set.a);
  ClearWrite(restart_set.b);
  if (input = beat | input = frame) & beat_flit.enable then
    Allocate(continue_set, class_a, class_b);
    if decide.active then
      Allocate(restart_set, class_a, class_b);
    end;
  end;
  if !decide.active | accept then
    chosen := continue_set;
  else
    chosen := restart_set;
  end;

  -- reader: round robin, head column first, then k+1
  for c : Column do
    ClearToken(reads[c]);
    taken[c] := false;
  end;
  order[0] := turn;
  order[1] := (turn + 1) % QUEUES;
  first := -1;
  for i : 0..1 do
    q := order[i];
    row := HeadRow(q, lengths);
    position := HeadPosition(q, lengths);
    count := heads[q].count;
    going := true;
    for step : 0..1 do
      if going & (step = 0 | first = q) then
        going := false;
        column := Due(q, count);
        speculative_read := count >= committed[q].count & decide.active
                            & count < speculative[q].count;
        if count < committed[q].count | speculative_read then
          group := records[q][row][position];
          blocked := Hits(continue_set.a, column, group) | Hits(continue_set.b, column, group);
          if !speculative_read & decide.active then
            blocked := blocked | Hits(restart_set.a, column, group) | Hits(restart_set.b, column, group);
          end;
          if !taken[column] & !blocked & Occupied(ports[column]) < FIFO_DEPTH then
            slot := slots[q][row][column][group];
            assert slot.valid & slot.count = count "read finds another segment";
            if !speculative_read then
              assert slot.good "segment of a rejected flit is readable";
            end;
            taken[column] := true;
            going := true;
            if first = -1 then
              first := q;
            end;

            -- Drop a read of the deciding flit when it is rejected.
            if !speculative_read | accept then
              reads[column] := slot;
              ClearToken(slots[q][row][column][group]);
              undefine records[q][row][position];
              heads[q].count := count + 1;
              if position + 1 = 2*GROUPS then
                heads[q].row := (row + 1) % ROWS;
                heads[q].position := 0;
              else
                heads[q].row := row;
                heads[q].position := position + 1;
              end;
            end;

            -- next segment of this queue
            count := count + 1;
            position := position + 1;
            if position = lengths[q][row] then
              row := (row + 1) % ROWS;
              position := 0;
            end;
          end;
        end;
      end;
    end;
  end;
  if first >= 0 then
    turn := (first + 1) % QUEUES;
  end;

  -- switch core: each queue in alternation over both ports
  for c : Column do
    ports[c].freed := false;
  end;
  for q : Queue do
    taken_count[q] := 0;
  end;
  for pass : 0..1 do
    for c : Column do
      head_token := ports[c].fifo[0];
      if head_token.valid & ready[c] then
        if head_token.count = taken_count[head_token.queue] then
          assert Due(head_token.queue, head_token.count) = c "segment on the wrong port";
          assert head_token.good "segment of a rejected flit leaves";
          taken_count[head_token.queue] := taken_count[head_token.queue] + 1;
          owed[head_token.queue] := owed[head_token.queue] - 1;
          for i : 0..FIFO_DEPTH-2 do
            ports[c].fifo[i] := ports[c].fifo[i+1];
          end;
          ClearToken(ports[c].fifo[FIFO_DEPTH-1]);
          ports[c].freed := true;
          ready[c] := false;
        end;
      end;
    end;
  end;

  -- read pipeline into the output FIFO
  for c : Column do
    if ports[c].flight.valid then
      moved := false;
      for i : 0..FIFO_DEPTH-1 do
        if !moved & !ports[c].fifo[i].valid then
          ports[c].fifo[i] := ports[c].flight;
          moved := true;
        end;
      end;
      assert moved "output FIFO overrun";
    end;
    ports[c].flight := reads[c];
  end;

  -- commit or roll back
  if decide.active & accept then
    committed := speculative;
  end;
  if decide.active & !accept then
    Discard();
  end;
  old_lengths := lengths;
  lengths := chosen.lengths;
  speculative := chosen.tails;

  -- write the beat
  good_beat := beat_flit.active & beat_flit.kind = good;
  Store(chosen.a, good_beat);
  Store(chosen.b, good_beat);

  -- Move the reader head off a row that closed behind it once the close is
  -- committed, so that reopening the row cannot pull the head back into it.
  if HEAD_LEAVES_CLOSED_ROW then
    for q : Queue do
      if heads[q].row != committed[q].row & heads[q].position = old_lengths[q][heads[q].row] then
        heads[q].row := (heads[q].row + 1) % ROWS;
        heads[q].position := 0;
      end;
    end;
  end;

  -- count from the next segment the switch core takes
  for q : Queue do
    Rebase(q, taken_count[q]);
  end;

  -- flit progress
  ClearFlit(deciding);
  if input = beat | input = frame then
    if chosen.overflow then
      beat_flit.overflow := true;
      beat_flit.enable := false;
    end;
    beat_flit.beat := beat_flit.beat + 1;
    if beat_flit.beat = BEATS then
      deciding := beat_flit;
      ClearFlit(current);
    else
      current := beat_flit;
    end;
  end;
end;
end;

startstate "reset"
begin
  for q : Queue do
    speculative[q].row := 0;
    speculative[q].count := 0;
    for c : Column do
      for g : Group do
        speculative[q].used[c][g] := false;
      end;
    end;
    for r : Row do
      lengths[q][r] := 2*GROUPS;
      for p : Position do
        records[q][r][p] := 0;
      end;
      for c : Column do
        for g : Group do
          ClearToken(slots[q][r][c][g]);
        end;
      end;
    end;
    heads[q].row := 0;
    heads[q].position := 0;
    heads[q].count := 0;
    base[q] := 0;
    owed[q] := 0;
  end;
  committed := speculative;
  draining := false;
  ClearFlit(current);
  ClearFlit(deciding);
  turn := 0;
  for c : Column do
    ClearToken(ports[c].flight);
    for i : 0..FIFO_DEPTH-1 do
      ClearToken(ports[c].fifo[i]);
    end;
    ports[c].freed := false;
  end;
end;
