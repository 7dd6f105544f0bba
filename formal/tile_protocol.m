const
  -- clk_core edges between two apb_pclk edges (115 MHz against 50 MHz)
  CORE_EDGES_MIN : 2;
  CORE_EDGES_MAX : 3;

  -- shortest reset in apb_pclk edges, shortest tile in clk_core edges
  RESET_EDGES : 4;
  RUN_EDGES : 5;

  -- rules of the first specification, for the findings
  FIRST_APB_RESET : false;
  FIRST_STATUS : false;
  FIRST_START : false;

  -- deliberate faults, 0 for none
  FAULT : 0;

type
  edge_count : 0..CORE_EDGES_MAX;
  reset_count : 0..RESET_EDGES;
  run_count : 0..RUN_EDGES;
  phase_t : enum { IDLE, COPY0, COPY1, COPY2, COPY3, RUN };
  access_t : enum { NO_ACCESS, CONFIG_WRITE, START_WRITE };
  start_t : enum { NO_START, OWED, RESET_AFTER_START };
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
  ack_late : boolean;
  busy_sync : sync_t;
  busy_late : boolean;
  request : boolean;
  access : access_t;

  -- clk_core domain
  core_reset_sync : sync_t;
  apb_reset_view : sync_t;
  apb_active : sync_t;
  request_sync : sync_t;
  acknowledge : boolean;
  core_busy : boolean;
  phase : phase_t;
  window_ok : boolean;
  run_length : run_count;

  -- observers
  quiet : boolean;
  start : start_t;
  written : boolean;
  copy : start_t;
  copy_written : boolean;
  tile_ran : boolean;
  ended_in_reset : boolean;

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

function ack_view() : boolean;
begin
  if FIRST_STATUS | FAULT = 3 then
    return ack_sync.second;
  endif;
  return ack_late;
end;

function apb_busy() : boolean;
begin
  if FIRST_STATUS then
    return request != ack_sync.second | busy_sync.second;
  endif;
  return request != ack_view() | busy_sync.second | busy_late;
end;

-- a START, its tile or its DONE is still outstanding
function busy_owed() : boolean;
begin
  return start = OWED | phase = RUN | tile_ran;
end;

function at_rest() : boolean;
begin
  return !core_reset_pin & !apb_reset_pin
       & core_reset_sync.second & apb_reset_sync.second
       & core_reset_seen.second & apb_reset_view.second & apb_active.second
       & phase = IDLE & access = NO_ACCESS & !apb_busy()
       & request = acknowledge & request_sync.second = request
       & ack_sync.second = acknowledge & ack_late = acknowledge
       & !busy_sync.first & !busy_late;
end;

-- power-up with both resets asserted
ruleset phase_offset : edge_count;
        request_start : boolean; acknowledge_start : boolean;
        request_first : boolean; request_second : boolean;
        ack_first : boolean; ack_second : boolean; ack_third : boolean;
        busy_first : boolean; busy_second : boolean; busy_third : boolean;
        active_first : boolean; active_second : boolean do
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
  ack_late := ack_third;
  busy_sync.first := busy_first;
  busy_sync.second := busy_second;
  busy_sync.late := false;
  busy_late := busy_third;
  request := request_start;
  access := NO_ACCESS;

  flush(core_reset_sync);
  flush(apb_reset_view);
  apb_active.first := active_first;
  apb_active.second := active_second;
  apb_active.late := false;
  request_sync.first := request_first;
  request_sync.second := request_second;
  request_sync.late := false;
  acknowledge := acknowledge_start;
  core_busy := false;
  phase := IDLE;
  undefine window_ok;
  run_length := 0;

  quiet := false;
  start := NO_START;
  written := false;
  undefine copy;
  undefine copy_written;
  tile_ran := false;
  undefine ended_in_reset;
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
  undefine window_ok;
  run_length := 0;
  start := NO_START;
  undefine copy;
  undefine copy_written;
  tile_ran := false;
  undefine ended_in_reset;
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
  access := NO_ACCESS;
  if start = OWED then
    start := RESET_AFTER_START;
  endif;

  -- the copy was taken in the cycle before, and the start must be discarded
  if phase = COPY0 then
    if copy = OWED then
      copy := RESET_AFTER_START;
    endif;
  endif;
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

-- host: 0 nothing, 1 configuration write, 2 START. The write is checked in
-- the setup phase and takes effect at the end of the access phase.
ruleset late_apb_reset : boolean; late_core_reset : boolean;
        late_ack : boolean; late_busy : boolean; host : 0..2 do
rule "apb_pclk edge"
  core_edges >= CORE_EDGES_MIN
==>
var
  in_reset : boolean;
  core_in_reset : boolean;
  busy : boolean;
  ack_before : boolean;
  request_before : boolean;
  done : boolean;
begin
  in_reset := !apb_reset_sync.second;
  core_in_reset := !core_reset_seen.second;
  busy := apb_busy();
  ack_before := ack_view();
  request_before := request;
  done := false;

  -- unexpected levels
  if !in_reset & !core_in_reset
     & busy_sync.first & !busy_sync.second & !busy then
    error "core busy rose while BUSY was low";
  endif;

  -- done
  if busy_late & !busy_sync.second & (!core_in_reset | FAULT = 7) then
    if in_reset then
      cover "fall of busy taken in APB reset" tile_ran;
    elsif !tile_ran then
      error "DONE without a tile";
    else
      cover "DONE set" true;
      cover "DONE for a tile that ended in APB reset" ended_in_reset;
      done := true;
    endif;
    tile_ran := false;
    undefine ended_in_reset;
  endif;

  -- access phase
  switch access
  case START_WRITE:
    request := !request;
    if core_in_reset then
      cover "START completes while the core reset is seen" true;
    else
      start := OWED;
    endif;
    written := false;
  case CONFIG_WRITE:
    written := true;
  else
  endswitch;

  -- setup phase
  if access = NO_ACCESS & !quiet & !in_reset & host != 0 then
    if host = 1 & !busy then
      access := CONFIG_WRITE;
    elsif host = 2 & !busy & !core_in_reset then
      access := START_WRITE;
    endif;
  else
    access := NO_ACCESS;
  endif;

  -- request toggle in reset
  if in_reset then
    if core_in_reset & FAULT != 2 then
      cover "request forced in a joint reset" request;
      request := false;
    elsif FIRST_APB_RESET | FAULT = 1 | (FAULT = 2 & core_in_reset) then
      request := ack_before;
    endif;
  endif;

  -- synchronizers
  ack_late := ack_sync.second;
  busy_late := busy_sync.second;
  clock(apb_reset_sync, !apb_reset_pin, late_apb_reset);
  clock(core_reset_seen, !core_reset_pin, late_core_reset);
  clock(ack_sync, acknowledge, late_ack);
  clock(busy_sync, core_busy, late_busy);
  if FAULT = 6 & in_reset then
    flush(ack_sync);
  endif;

  if !in_reset & !core_in_reset & ack_view() != ack_before
     & request_before = ack_before then
    error "acknowledge without a request";
  endif;
  if done & apb_busy() then
    error "BUSY outlasts DONE";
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
        late_active : boolean; late_request : boolean; finish : boolean do
rule "clk_core edge"
  core_edges < CORE_EDGES_MAX
==>
var
  in_reset : boolean;
  active : boolean;
  reset_view : boolean;
  request_level : boolean;
  starting : boolean;
  hold : boolean;
  changed : boolean;
begin
  in_reset := !core_reset_sync.second;
  reset_view := apb_reset_view.second;
  if FIRST_START then
    active := reset_view;
  else
    active := apb_active.second;
  endif;
  request_level := request_sync.second;
  starting := !in_reset & phase = IDLE & request_level != acknowledge & active;

  -- unexpected request
  if !in_reset & phase != IDLE then
    if FIRST_START then
      changed := request_level != acknowledge & active;
    elsif phase = RUN | FAULT = 8 then
      changed := request_level != acknowledge;
    else
      changed := request_level = acknowledge;
    endif;
    if changed then
      error "request while a tile runs";
    endif;
  endif;

  -- acknowledge, held from a start to the end of the copy window
  hold := starting | phase = COPY0 | phase = COPY1 | phase = COPY2;
  if FIRST_START | FAULT = 8 then
    hold := false;
  endif;

  -- tile phases
  if in_reset then
    core_busy := false;
    phase := IDLE;
    undefine window_ok;
    run_length := 0;
  else
    switch phase
    case IDLE:
      if starting then
        phase := COPY0;
        window_ok := true;
        copy := start;
        copy_written := written;
        if FIRST_START | FAULT = 4 then
          core_busy := true;
        endif;
        if FIRST_START & start != OWED then
          error "tile without a START";
        endif;
      elsif request_level != acknowledge then
        cover "START acknowledged without a tile" start = RESET_AFTER_START;
      endif;
    case COPY0, COPY1, COPY2:
      window_ok := window_ok & active;
      if phase = COPY0 then
        phase := COPY1;
      elsif phase = COPY1 then
        phase := COPY2;
      else
        phase := COPY3;
      endif;
    case COPY3:
      if window_ok & active | FAULT = 5 then
        if copy = RESET_AFTER_START then
          error "tile runs on a copy overlapping an APB reset";
        endif;
        if copy_written then
          error "tile runs on a configuration written after its START";
        endif;
        if copy = NO_START then
          error "tile without a START";
        endif;
        cover "tile runs after an APB reset in its copy window"
          start = RESET_AFTER_START;
        start := NO_START;
        phase := RUN;
        run_length := 0;
        core_busy := true;
      else
        cover "start discarded in the copy window" true;
        phase := IDLE;
        core_busy := false;
      endif;
      undefine window_ok;
      undefine copy;
      undefine copy_written;
    case RUN:
      if run_length < RUN_EDGES then
        run_length := run_length + 1;
      elsif finish then
        phase := IDLE;
        core_busy := false;
        tile_ran := true;
        ended_in_reset := apb_reset_pin;
      endif;
    endswitch;
  endif;

  if in_reset | !hold then
    acknowledge := request_level;
  endif;

  -- synchronizers
  clock(core_reset_sync, !core_reset_pin, late_core_reset);
  clock(apb_reset_view, !apb_reset_pin, late_apb_reset);
  -- the reset view falls at the pin but rises on an edge of this clock, so
  -- only its fall can be taken late
  clock(apb_active, reset_view, late_active & !reset_view);
  clock(request_sync, request, late_request);
  if FAULT = 6 & in_reset then
    flush(request_sync);
  endif;
  core_edges := core_edges + 1;
end;
end;

invariant "BUSY from START to DONE"
  busy_owed() & apb_reset_sync.second -> apb_busy();

liveness "START reaches the core" !(quiet & start = OWED);
liveness "BUSY falls" !(quiet & apb_busy());
liveness "DONE follows a tile" !(quiet & tile_ran);
liveness "returns to rest" !quiet | at_rest();
