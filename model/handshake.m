-- Coefficient handshake across one lane pair

const
  TIMEOUT : 2;
  DEPTH : 1;
  MISS_LIMIT : 1;

  -- Set STRICT to forbid verdicts against legal partners even after a missed
  -- frame. The model then fails, and its trace shows how a miss misleads the
  -- checker.
  STRICT : false;

type
  partner_t : 0..1;
  request_t : enum { HOLD, INC, DEC };

  frame_t : record
    control : request_t;
    updated : boolean;
  end;

  queue_t : record
    count : 0..DEPTH;
    slot : array [1..DEPTH] of frame_t;
  end;

  requester_t : enum { REQ_IDLE, REQ_WAIT, REQ_ACKED, REQ_CLEAR };

  checker_t : record
    request : request_t;
    ack : boolean;
    acked : boolean;
    timer : 0..TIMEOUT;
  end;

  reference_t : record
    request : request_t;
    ack : boolean;
    acked : boolean;
    running : boolean;
    age : 0..TIMEOUT;
    control_event : boolean;
    previous : request_t;
    rise_event : boolean;
  end;

  verdict_t : record
    early : boolean;
    no_hold : boolean;
    timeout : boolean;
    premature : boolean;
  end;

var
  -- Partner 0 sends any field sequence when free_mode is set
  free_mode : boolean;
  misses_left : 0..MISS_LIMIT;
  missed : boolean;

  -- Partners
  control : array [partner_t] of request_t;
  updated : array [partner_t] of boolean;
  requester : array [partner_t] of requester_t;
  received : array [partner_t] of frame_t;

  -- Lane p carries partner p's frames, first to the tap, then to the other partner
  upstream : array [partner_t] of queue_t;
  downstream : array [partner_t] of queue_t;

  -- Analyzer
  tapped : array [partner_t] of boolean;
  seen : array [partner_t] of boolean;
  accepted : array [partner_t] of frame_t;
  checker : array [partner_t] of checker_t;
  reference : array [partner_t] of reference_t;

-- Queues

function room(q : queue_t) : boolean;
begin
  return q.count < DEPTH;
end;

procedure push(var q : queue_t; f : frame_t);
begin
  q.count := q.count + 1;
  q.slot[q.count] := f;
end;

procedure pop(var q : queue_t);
begin
  for i : 1..DEPTH do
    if i < q.count then
      q.slot[i] := q.slot[i + 1];
    endif;
  endfor;
  undefine q.slot[q.count];
  q.count := q.count - 1;
end;

procedure send(p : partner_t);
var
  f : frame_t;
begin
  f.control := control[p];
  f.updated := updated[p];
  push(upstream[p], f);
end;

function legal(p : partner_t) : boolean;
begin
  return !(free_mode & p = 0);
end;

-- Partner receives a frame

procedure receive(p : partner_t; f : frame_t);
begin
  -- Responder side
  if f.control != received[p].control & !free_mode then
    if updated[p] then
      if received[p].control = HOLD then
        error "new request before the status returned to not updated";
      elsif f.control != HOLD then
        error "request changed while the update was shown";
      endif;
    else
      if received[p].control != HOLD then
        error "request changed or released before it was answered";
      endif;
    endif;
  endif;

  -- Requester side
  if f.updated != received[p].updated & legal(p) then
    switch requester[p]
    case REQ_WAIT:
      if f.updated then
        requester[p] := REQ_ACKED;
      elsif !free_mode then
        error "status fell while a request waited";
      endif;
    case REQ_CLEAR:
      if !f.updated then
        requester[p] := REQ_IDLE;
      elsif !free_mode then
        error "status rose after the release";
      endif;
    else
      if !free_mode then
        error "status changed with no request outstanding";
      endif;
    endswitch;
  endif;

  received[p] := f;
end;

-- Analyzer sees a frame at the tap

procedure observe(l : partner_t; f : frame_t);
begin
  -- Control field of requester lane l
  if f.control != reference[l].request then
    reference[l].control_event := true;
    reference[l].previous := reference[l].request;
    reference[l].request := f.control;
    if reference[l].previous = HOLD & !free_mode then
      assert !reference[l].ack "request started while the previous acknowledge was still shown";
    endif;
  endif;

  -- Status field, which answers requester lane 1 - l
  if f.updated != reference[1 - l].ack then
    reference[1 - l].ack := f.updated;
    if f.updated then
      reference[1 - l].rise_event := true;
    endif;
  endif;
end;

procedure pass_tap(l : partner_t; accept : boolean);
var
  f : frame_t;
begin
  f := upstream[l].slot[1];
  pop(upstream[l]);
  push(downstream[l], f);
  tapped[l] := true;
  observe(l, f);
  if accept then
    seen[l] := true;
    accepted[l] := f;
  else
    misses_left := misses_left - 1;
    missed := true;
  endif;
end;

-- Pair checker, one cycle

function step_checker(r : partner_t) : verdict_t;
var
  v : verdict_t;
  request_d : request_t;
  ack_d : boolean;
  active : boolean;
  previous_active : boolean;
  rise : boolean;
  new_request : boolean;
  held : boolean;
begin
  -- Fields accepted in this cycle
  request_d := checker[r].request;
  if seen[r] then
    request_d := accepted[r].control;
  endif;
  ack_d := checker[r].ack;
  if seen[1 - r] then
    ack_d := accepted[1 - r].updated;
  endif;

  -- Judge a control change against the acknowledges of earlier cycles
  active := request_d != HOLD;
  previous_active := checker[r].request != HOLD;
  rise := ack_d & !checker[r].ack;
  new_request := active & request_d != checker[r].request;
  held := active & request_d = checker[r].request;
  v.early := previous_active & !active & !checker[r].acked;
  v.no_hold := previous_active & new_request & checker[r].acked;
  v.premature := previous_active & new_request & !checker[r].acked;
  v.timeout := held & !rise & checker[r].timer = 1;

  -- An acknowledge in the cycle of a new request counts for it, and no timer
  -- starts. The flag is left alone on a release, because only an active
  -- request reads it.
  if new_request then
    checker[r].acked := rise;
    if rise then
      checker[r].timer := 0;
    else
      checker[r].timer := TIMEOUT;
    endif;
  elsif held & rise then
    checker[r].acked := true;
    checker[r].timer := 0;
  elsif !active | checker[r].timer = 0 then
    checker[r].timer := 0;
  else
    checker[r].timer := checker[r].timer - 1;
  endif;

  checker[r].request := request_d;
  checker[r].ack := ack_d;
  return v;
end;

-- Rules judged on every frame at the tap, one cycle

function step_reference(r : partner_t) : verdict_t;
var
  v : verdict_t;
begin
  v.early := false;
  v.no_hold := false;
  v.timeout := false;
  v.premature := false;
  alias t : reference[r] do
    if t.control_event then
      if t.previous != HOLD then
        if t.request = HOLD then
          v.early := !t.acked;
        else
          v.no_hold := t.acked;
          v.premature := !t.acked;
        endif;
      endif;
      -- A new request takes the acknowledge of its own cycle
      t.acked := t.request != HOLD & t.rise_event;
      t.running := t.request != HOLD & !t.rise_event;
      t.age := 0;
    else
      if t.request != HOLD & t.rise_event then
        t.acked := true;
        t.running := false;
      endif;
      if t.running then
        t.age := t.age + 1;
        if t.age = TIMEOUT then
          v.timeout := true;
          t.running := false;
          t.age := 0;
        endif;
      endif;
    endif;
    t.control_event := false;
    t.rise_event := false;
    undefine t.previous;
  endalias;
  return v;
end;

-- Partner rules

ruleset p : partner_t do

  ruleset value : request_t do
    rule "start a request"
      legal(p) & value != HOLD & requester[p] = REQ_IDLE &
      !received[p].updated & room(upstream[p])
    ==>
    begin
      control[p] := value;
      requester[p] := REQ_WAIT;
      send(p);
    end;
  endruleset;

  rule "release the acknowledged request"
    legal(p) & requester[p] = REQ_ACKED & room(upstream[p])
  ==>
  begin
    control[p] := HOLD;
    requester[p] := REQ_CLEAR;
    send(p);
  end;

  rule "answer the request"
    legal(p) & !updated[p] & received[p].control != HOLD & room(upstream[p])
  ==>
  begin
    updated[p] := true;
    send(p);
  end;

  rule "return the status to not updated"
    legal(p) & updated[p] & received[p].control = HOLD & room(upstream[p])
  ==>
  begin
    updated[p] := false;
    send(p);
  end;

  -- A partner never takes a frame in the cycle in which it passed the tap,
  -- because its answer needs at least one more frame word.
  rule "receive a frame"
    downstream[1 - p].count > 0 & !(tapped[1 - p] & downstream[1 - p].count = 1)
  ==>
  var
    f : frame_t;
  begin
    f := downstream[1 - p].slot[1];
    pop(downstream[1 - p]);
    receive(p, f);
  end;

  rule "frame passes the tap"
    upstream[p].count > 0 & !tapped[p] & room(downstream[p])
  ==>
  begin
    pass_tap(p, true);
  end;

  rule "frame passes the tap with its marker missed"
    upstream[p].count > 0 & !tapped[p] & room(downstream[p]) & misses_left > 0
  ==>
  begin
    pass_tap(p, false);
  end;

endruleset;

-- Free partner

ruleset value : request_t do
  rule "free partner changes its control field"
    free_mode & value != control[0] & room(upstream[0])
  ==>
  begin
    control[0] := value;
    send(0);
  end;
endruleset;

rule "free partner changes its status field"
  free_mode & room(upstream[0])
==>
begin
  updated[0] := !updated[0];
  send(0);
end;

-- Analyzer cycle

rule "clock cycle"
  true
==>
var
  found : verdict_t;
  expected : verdict_t;
begin
  for r : partner_t do
    found := step_checker(r);
    expected := step_reference(r);

    -- Verdicts against the trace at the tap
    if !missed then
      assert found.early = expected.early "early release verdict differs from the trace";
      assert found.no_hold = expected.no_hold "no hold verdict differs from the trace";
      assert found.timeout = expected.timeout "timeout verdict differs from the trace";
      assert found.premature = expected.premature "premature request flag differs from the trace";
    endif;

    -- Legal partners
    if !free_mode then
      assert !expected.early "request released before its acknowledge passed the tap";
      assert !expected.no_hold & !expected.premature "request changed without returning to hold";
      if !missed | STRICT then
        assert !found.early & !found.no_hold & !found.premature "verdict raised against legal partners";
      endif;
    endif;
  endfor;

  for l : partner_t do
    tapped[l] := false;
    seen[l] := false;
    undefine accepted[l];
  endfor;
end;

-- Reset

ruleset mode : boolean; misses : 0..MISS_LIMIT do
  startstate "reset"
  begin
    free_mode := mode;
    misses_left := misses;
    missed := false;
    for p : partner_t do
      control[p] := HOLD;
      updated[p] := false;
      requester[p] := REQ_IDLE;
      received[p].control := HOLD;
      received[p].updated := false;
      upstream[p].count := 0;
      undefine upstream[p].slot;
      downstream[p].count := 0;
      undefine downstream[p].slot;
      tapped[p] := false;
      seen[p] := false;
      undefine accepted[p];
      checker[p].request := HOLD;
      checker[p].ack := false;
      checker[p].acked := false;
      checker[p].timer := 0;
      reference[p].request := HOLD;
      reference[p].ack := false;
      reference[p].acked := false;
      reference[p].running := false;
      reference[p].age := 0;
      reference[p].control_event := false;
      undefine reference[p].previous;
      reference[p].rise_event := false;
    endfor;
  end;
endruleset;

-- Properties

invariant "the checker's fields follow the accepted frames"
  missed | forall r : partner_t do
    checker[r].request = reference[r].request | seen[r]
  endforall;

liveness "both partners can return to rest"
  free_mode |
  forall p : partner_t do
    requester[p] = REQ_IDLE & control[p] = HOLD & !updated[p] &
    upstream[p].count = 0 & downstream[p].count = 0
  endforall;
