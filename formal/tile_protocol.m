const
  -- clk_core edges between two apb_pclk edges (115 MHz against 50 MHz)
  CORE_EDGES_MIN : 2;
  CORE_EDGES_MAX : 3;

  -- shortest reset in apb_pclk edges, shortest tile in clk_core edges
  RESET_EDGES : 4;
  RUN_EDGES : 4;

  -- proposed changes, off as specified
  START_PENDING : false;
  REQUEST_ZERO_IN_APB_RESET : false;

  -- deliberate faults, 0 for none
  FAULT : 0;

type
  edge_count : 0..CORE_EDGES_MAX;
  reset_count : 0..RESET_EDGES;
  run_count : 0..RUN_EDGES;
  phase_t : enum { IDLE, COPY, WAIT1, WAIT2, WAIT3, RUN };
  sync_t : record
    first : boolean;
    second : boolean;
    late : boolean;
  end;

var
  -- pins and clocks
  core_reset_pin : boolean;
  apb_reset_pin : boolean;
  core_reset_age : reset_count;
  apb_reset_age : reset_count;
  core_edges : edge_count;

  -- apb_pclk domain
  apb_reset_sync : sync_t;
  core_reset_seen : sync_t;
  ack_sync : sync_t;
  busy_sync : sync_t;
  request : boolean;
  busy_previous : boolean;
  start_pending : boolean;

  -- clk_core domain
  core_reset_sync : sync_t;
  apb_reset_view : sync_t;
  request_sync : sync_t;
  acknowledge : boolean;
  core_busy : boolean;
  phase : phase_t;
  run_length : run_count;

  -- observers
  quiet : boolean;
  owed : boolean;
  config_written : boolean;
  copied_in_reset : boolean;
  tile_ran : boolean;

-- the first flop of a synchronizer may miss a new level once, so a change
-- shows after one or two edges of the receiving clock. Synchronizer flops
-- have no reset and keep sampling while their own domain is in reset.
procedure clock(var s : sync_t; d : boolean; late : boolean);
begin
  s.second := s.first;
  if d != s.first & late & !s.late then
    s.late := true;
  else
    s.first := d;
    s.late := false;
  endif;
end;

procedure flush(var s : sync_t);
begin
  s.first := false;
  s.second := false;
  s.late := false;
end;

function apb_busy() : boolean;
begin
  if START_PENDING then
    return start_pending | busy_sync.second;
  else
    return request != ack_sync.second | busy_sync.second;
  endif;
end;

function at_rest() : boolean;
begin
  return !core_reset_pin & !apb_reset_pin
       & core_reset_sync.second & apb_reset_sync.second
       & core_reset_seen.second & apb_reset_view.second
       & phase = IDLE & !apb_busy()
       & request = acknowledge & request_sync.second = request
       & ack_sync.second = acknowledge & !busy_sync.first;
end;

-- power-up with both resets asserted
ruleset phase_offset : edge_count;
        request_start : boolean; acknowledge_start : boolean;
        request_first : boolean; request_second : boolean;
        ack_first : boolean; ack_second : boolean;
        busy_first : boolean; busy_second : boolean do
startstate "both resets from random levels"
begin
  core_reset_pin := true;
  apb_reset_pin := true;
  core_reset_age := 0;
  apb_reset_age := 0;
  core_edges := phase_offset;

  flush(apb_reset_sync);
  flush(core_reset_seen);
  ack_sync.first := ack_first;
  ack_sync.second := ack_second;
  ack_sync.late := false;
  busy_sync.first := busy_first;
  busy_sync.second := busy_second;
  busy_sync.late := false;
  request := request_start;
  busy_previous := false;
  start_pending := false;

  flush(core_reset_sync);
  flush(apb_reset_view);
  request_sync.first := request_first;
  request_sync.second := request_second;
  request_sync.late := false;
  acknowledge := acknowledge_start;
  core_busy := false;
  phase := IDLE;
  run_length := 0;

  quiet := false;
  owed := false;
  config_written := false;
  copied_in_reset := false;
  tile_ran := false;
end;
end;

-- reset pins
rule "assert rst_core_n"
  !quiet & !core_reset_pin
==>
begin
  cover "rst_core_n during a tile" phase = RUN;
  core_reset_pin := true;
  core_reset_age := 0;
  flush(core_reset_sync);
  flush(core_reset_seen);
  core_busy := false;
  phase := IDLE;
  run_length := 0;
  owed := false;
  tile_ran := false;
end;

rule "release rst_core_n"
  core_reset_pin & core_reset_age = RESET_EDGES
  & (!apb_reset_pin | apb_reset_age = RESET_EDGES)
==>
begin
  core_reset_pin := false;
end;

rule "assert apb_presetn"
  !quiet & !apb_reset_pin
==>
begin
  cover "apb_presetn during a tile" phase = RUN;
  apb_reset_pin := true;
  apb_reset_age := 0;
  flush(apb_reset_sync);
  flush(apb_reset_view);
  busy_previous := false;
  start_pending := false;
  owed := false;
  config_written := false;
end;

rule "release apb_presetn"
  apb_reset_pin & apb_reset_age = RESET_EDGES
  & (!core_reset_pin | core_reset_age = RESET_EDGES)
==>
begin
  apb_reset_pin := false;
end;

-- no more resets or host writes from here on
rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- host: 0 nothing, 1 configuration write, 2 start
ruleset late_apb_reset : boolean; late_core_reset : boolean;
        late_ack : boolean; late_busy : boolean; host : 0..2 do
rule "apb_pclk edge"
  core_edges >= CORE_EDGES_MIN
==>
var
  in_reset : boolean;
  core_in_reset : boolean;
  busy : boolean;
  accept : boolean;
  ack_level : boolean;
begin
  in_reset := !apb_reset_sync.second;
  core_in_reset := !core_reset_seen.second;
  busy := apb_busy();
  ack_level := ack_sync.second;
  accept := !quiet & host = 2 & !in_reset & !busy & !core_in_reset;

  -- unexpected levels
  if !in_reset & !core_in_reset then
    if ack_sync.first != ack_level & request = ack_level then
      error "acknowledge without a request";
    endif;
    if busy_sync.first & !busy_sync.second & !busy then
      error "core busy rose while BUSY was low";
    endif;
  endif;

  -- done
  if !in_reset & busy_previous & !busy_sync.second
     & (!core_in_reset | FAULT = 4) then
    if !tile_ran then
      error "DONE without a tile";
    endif;
    cover "DONE set" true;
    tile_ran := false;
  endif;
  if in_reset then
    busy_previous := false;
  else
    busy_previous := busy_sync.second;
  endif;

  -- configuration writes
  if !quiet & host = 1 & !in_reset & !busy then
    config_written := true;
  endif;

  -- request toggle
  if in_reset then
    cover "request forced in a joint reset" core_in_reset & request;
    if (core_in_reset | REQUEST_ZERO_IN_APB_RESET) & FAULT != 1 then
      request := false;
    else
      request := ack_level;
    endif;
  elsif accept then
    request := !request;
    owed := true;
    config_written := false;
  endif;

  -- start pending
  if in_reset | core_in_reset | busy_sync.second then
    start_pending := false;
  elsif accept then
    start_pending := true;
  endif;

  -- synchronizers
  clock(apb_reset_sync, !apb_reset_pin, late_apb_reset);
  clock(core_reset_seen, !core_reset_pin, late_core_reset);
  clock(ack_sync, acknowledge, late_ack);
  clock(busy_sync, core_busy, late_busy);
  if FAULT = 3 & in_reset then
    flush(ack_sync);
  endif;

  -- a fall taken in reset sets no DONE
  if in_reset & !busy_previous & !busy_sync.second then
    tile_ran := false;
  endif;

  -- reset lengths
  if core_reset_pin & core_reset_age < RESET_EDGES then
    core_reset_age := core_reset_age + 1;
  endif;
  if apb_reset_pin & apb_reset_age < RESET_EDGES then
    apb_reset_age := apb_reset_age + 1;
  endif;
  core_edges := 0;
end;
end;

ruleset late_core_reset : boolean; late_apb_reset : boolean;
        late_request : boolean; finish : boolean do
rule "clk_core edge"
  core_edges < CORE_EDGES_MAX
==>
var
  in_reset : boolean;
  apb_in_reset : boolean;
  request_level : boolean;
  idle : boolean;
begin
  in_reset := !core_reset_sync.second;
  idle := phase = IDLE;
  apb_in_reset := !apb_reset_view.second;
  request_level := request_sync.second;

  if in_reset then
    acknowledge := request_level;
    core_busy := false;
    phase := IDLE;
    run_length := 0;
  else
    -- tile phases
    switch phase
    case COPY, WAIT1, WAIT2, WAIT3:
      if phase = COPY then
        copied_in_reset := !apb_reset_sync.second | config_written;
      endif;
      if apb_in_reset & FAULT != 2 then
        cover "start discarded in the copy window" true;
        phase := IDLE;
        core_busy := false;
      elsif phase = COPY then
        phase := WAIT1;
      elsif phase = WAIT1 then
        phase := WAIT2;
      elsif phase = WAIT2 then
        phase := WAIT3;
      else
        if copied_in_reset then
          error "tile runs on a configuration copied in APB reset";
        endif;
        phase := RUN;
        run_length := 0;
      endif;
    case RUN:
      if run_length < RUN_EDGES then
        run_length := run_length + 1;
      elsif finish then
        phase := IDLE;
        core_busy := false;
        tile_ran := true;
      endif;
    else
    endswitch;

    -- request toggle
    if request_level != acknowledge then
      if apb_in_reset then
        acknowledge := request_level;
      elsif idle then
        if !owed then
          error "tile without a START";
        endif;
        owed := false;
        acknowledge := request_level;
        phase := COPY;
        core_busy := true;
      else
        error "request while a tile runs";
      endif;
    endif;
  endif;

  -- synchronizers
  clock(core_reset_sync, !core_reset_pin, late_core_reset);
  clock(apb_reset_view, !apb_reset_pin, late_apb_reset);
  clock(request_sync, request, late_request);
  if FAULT = 3 & in_reset then
    flush(request_sync);
  endif;
  core_edges := core_edges + 1;
end;
end;

invariant "BUSY while a start is owed" owed -> apb_busy();

liveness "START reaches the core" !(quiet & owed);
liveness "BUSY falls" !(quiet & apb_busy());
liveness "DONE follows a tile" !(quiet & tile_ran);
liveness "returns to rest" !quiet | at_rest();
