-- Register replay protocol between one host and the register endpoint

const
  OPS : 3;          -- host requests in one run
  SLOTS : 2;        -- frames in flight per direction
  DUPLICATES : 1;   -- duplicated deliveries per direction
  RESETS : 1;       -- endpoint resets not asked for by the host
  REFUSALS : 1;     -- bus answers of status 2
  EPOCHS : OPS + RESETS;

type
  seq_t : 0..OPS;
  epoch_t : 0..EPOCHS;
  value_t : 0..OPS;
  slot_t : 0..SLOTS-1;
  op_t : enum { READ, WRITE, RESET_WRITE };
  status_t : enum { EXECUTED, WRONG_EPOCH_OR_SEQ, IN_RESET };

  request_t : record
    op : op_t;
    seq : seq_t;
    epoch : epoch_t;
  end;

  response_t : record
    status : status_t;
    seq : seq_t;
    epoch : epoch_t;
    data : value_t;
  end;

  request_slot_t : record
    full : boolean;
    frame : request_t;
  end;

  response_slot_t : record
    full : boolean;
    frame : response_t;
  end;

  host_phase_t : enum { HOST_IDLE, HOST_WAITING, HOST_DONE };
  endpoint_phase_t : enum { EP_IDLE, EP_BUSY, EP_RESET_PENDING };

var
  -- host
  host_phase : host_phase_t;
  host_op : op_t;
  host_seq : seq_t;
  host_epoch : epoch_t;
  host_belief : value_t;

  -- channels
  to_endpoint : array [slot_t] of request_slot_t;
  to_host : array [slot_t] of response_slot_t;
  request_duplicates : 0..DUPLICATES;
  response_duplicates : 0..DUPLICATES;

  -- endpoint
  ep_phase : endpoint_phase_t;
  ep_epoch : epoch_t;
  ep_next : seq_t;
  ep_stored : response_t;
  ep_request : request_t;
  ep_executed : boolean;
  ep_read_data : value_t;
  resets_left : 0..RESETS;
  refusals_left : 0..REFUSALS;

  -- register target, reset with the endpoint
  target_value : value_t;

  -- ghost state per sequence number
  executions : array [0..OPS-1] of 0..2;
  refused : array [0..OPS-1] of boolean;

-- channel helpers

function free_request_slot() : boolean;
begin
  return exists i : slot_t do !to_endpoint[i].full endexists;
end;

procedure send_request(frame : request_t);
var done : boolean;
begin
  done := false;
  for i : slot_t do
    if !done & !to_endpoint[i].full then
      to_endpoint[i].full := true;
      to_endpoint[i].frame := frame;
      done := true;
    end;
  end;
end;

-- A response that finds the channel full is lost, like any dropped frame.
procedure send_response(frame : response_t);
var done : boolean;
begin
  done := false;
  for i : slot_t do
    if !done & !to_host[i].full then
      to_host[i].full := true;
      to_host[i].frame := frame;
      done := true;
    end;
  end;
end;

procedure clear_request_slot(i : slot_t);
begin
  to_endpoint[i].full := false;
  undefine to_endpoint[i].frame;
end;

procedure clear_response_slot(i : slot_t);
begin
  to_host[i].full := false;
  undefine to_host[i].frame;
end;

function write_value(seq : seq_t) : value_t;
begin
  return seq + 1;
end;

procedure reply_wrong();
var r : response_t;
begin
  r.status := WRONG_EPOCH_OR_SEQ;
  r.seq := ep_next;
  r.epoch := ep_epoch;
  r.data := 0;
  send_response(r);
end;

procedure finish_access(status : status_t);
begin
  ep_stored.status := status;
  ep_stored.seq := ep_request.seq;
  ep_stored.epoch := ep_epoch;
  if status = EXECUTED & ep_request.op = READ then
    ep_stored.data := ep_read_data;
  else
    ep_stored.data := 0;
  end;
  ep_next := ep_next + 1;
  send_response(ep_stored);

  if status = EXECUTED & ep_request.op = RESET_WRITE then
    ep_phase := EP_RESET_PENDING;
  else
    ep_phase := EP_IDLE;
  end;
  undefine ep_request;
  undefine ep_read_data;
  ep_executed := false;
end;

procedure endpoint_reset();
begin
  ep_epoch := ep_epoch + 1;
  ep_phase := EP_IDLE;
  undefine ep_request;
  undefine ep_read_data;
  ep_executed := false;
  target_value := 0;
end;

procedure host_conclude();
begin
  host_seq := host_seq + 1;
  undefine host_op;
  if host_seq = OPS then
    host_phase := HOST_DONE;
  else
    host_phase := HOST_IDLE;
  end;
end;

startstate "power-on"
begin
  host_phase := HOST_IDLE;
  undefine host_op;
  host_seq := 0;
  host_epoch := 0;
  host_belief := 0;

  for i : slot_t do
    clear_request_slot(i);
    clear_response_slot(i);
  end;
  request_duplicates := DUPLICATES;
  response_duplicates := DUPLICATES;

  ep_phase := EP_IDLE;
  ep_epoch := 0;
  ep_next := 0;
  undefine ep_stored;
  undefine ep_request;
  ep_executed := false;
  undefine ep_read_data;
  resets_left := RESETS;
  refusals_left := REFUSALS;

  target_value := 0;
  for s : 0..OPS-1 do
    executions[s] := 0;
    refused[s] := false;
  end;
end;

-- host

ruleset op : op_t do
  rule "host issues a request"
    host_phase = HOST_IDLE
  ==>
  begin
    host_op := op;
    host_phase := HOST_WAITING;
  end;
end;

rule "host sends or retries"
  host_phase = HOST_WAITING & free_request_slot()
==>
var r : request_t;
begin
  r.op := host_op;
  r.seq := host_seq;
  r.epoch := host_epoch;
  send_request(r);
end;

ruleset i : slot_t; keep : boolean do
  rule "host receives a response"
    host_phase = HOST_WAITING & to_host[i].full
    & (!keep | response_duplicates > 0)
  ==>
  var r : response_t;
  begin
    r := to_host[i].frame;
    if keep then
      response_duplicates := response_duplicates - 1;
    else
      clear_response_slot(i);
    end;

    if r.status = WRONG_EPOCH_OR_SEQ then
      -- retry follows, with the newer epoch if there is one
      assert r.seq <= host_seq + 1 "endpoint ahead of the host";
      if r.epoch > host_epoch then
        host_epoch := r.epoch;
        host_belief := 0;
      end;

    elsif r.seq = host_seq then
      -- An older epoch means a reset came between execution and now, which
      -- the host already knows about, so read data and written values are gone.
      assert r.epoch <= host_epoch "response from a future epoch";
      if r.status = EXECUTED then
        assert executions[host_seq] = 1 "host accepts a request that did not run once";
        if r.epoch = host_epoch then
          if host_op = READ then
            assert r.data = host_belief "stale read data";
          elsif host_op = WRITE then
            host_belief := write_value(host_seq);
          end;
        end;
      else
        assert executions[host_seq] = 0 "refused request ran";
        refused[host_seq] := true;
      end;
      host_conclude();
    end;
  end;
end;

-- channels

ruleset i : slot_t do
  rule "request frame lost"
    to_endpoint[i].full
  ==>
  begin
    clear_request_slot(i);
  end;

  rule "response frame lost"
    to_host[i].full
  ==>
  begin
    clear_response_slot(i);
  end;
end;

-- endpoint

ruleset i : slot_t; keep : boolean do
  rule "endpoint receives a request"
    ep_phase = EP_IDLE & to_endpoint[i].full
    & (!keep | request_duplicates > 0)
  ==>
  var r : request_t;
  begin
    r := to_endpoint[i].frame;
    if keep then
      request_duplicates := request_duplicates - 1;
    else
      clear_request_slot(i);
    end;

    if r.epoch != ep_epoch then
      reply_wrong();
    elsif r.seq = ep_next then
      ep_request := r;
      ep_executed := false;
      ep_phase := EP_BUSY;
    elsif ep_next > 0 & r.seq = ep_next - 1 then
      assert !isundefined(ep_stored.seq) "replay without a stored response";
      send_response(ep_stored);
    else
      reply_wrong();
    end;
  end;
end;

rule "target executes"
  ep_phase = EP_BUSY & !ep_executed
==>
begin
  assert executions[ep_request.seq] = 0 "request executed twice";
  assert !refused[ep_request.seq] "refused request executed later";
  executions[ep_request.seq] := executions[ep_request.seq] + 1;
  if ep_request.op = READ then
    ep_read_data := target_value;
  elsif ep_request.op = WRITE then
    target_value := write_value(ep_request.seq);
  end;
  ep_executed := true;
end;

rule "bus done"
  ep_phase = EP_BUSY & ep_executed
==>
begin
  finish_access(EXECUTED);
end;

rule "bus answers target in reset"
  ep_phase = EP_BUSY & !ep_executed & refusals_left > 0
==>
begin
  refusals_left := refusals_left - 1;
  finish_access(IN_RESET);
end;

-- The reset controller holds a reset not asked for by the host until the
-- endpoint has no bus access outstanding.
rule "endpoint reset"
  ep_phase = EP_IDLE & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  endpoint_reset();
end;

rule "reset after its response left"
  ep_phase = EP_RESET_PENDING
==>
begin
  endpoint_reset();
end;

rule "host finished"
  host_phase = HOST_DONE
==>
begin
end;

-- properties

invariant "at most one execution"
  forall s : 0..OPS-1 do executions[s] <= 1 endforall;

invariant "every concluded write ran once or was refused"
  forall s : 0..OPS-1 do
    s < host_seq -> (refused[s] ? executions[s] = 0 : executions[s] = 1)
  endforall;

invariant "no execution beyond the host"
  forall s : 0..OPS-1 do s > host_seq -> executions[s] = 0 endforall;

liveness "host can finish"
  host_phase = HOST_DONE;
