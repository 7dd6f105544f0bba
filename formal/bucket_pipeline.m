const
  CANDIDATES : 3;
  TABLES : 5;
  LINKS : 4;
  CELLS : 3;
  RADIUS : 2;
  ARRIVING : 5;
  POSITIONS : 8;
  PENDING_CYCLES : 8;

  -- reservation of the first specification, without cycle 4, for the findings
  FIRST_RESERVATION : false;

  -- deliberate faults, 0 for none
  FAULT : 0;

type
  link_t : 0..LINKS - 1;
  position : 0..POSITIONS - 1;
  score_t : 0..1;
  coordinate : 0..CELLS - 1;
  origin : -1..CELLS - 1;
  slot_t : 0..1;
  block_cell : 0..3;
  bank_t : 0..3;
  stage_t : 1..8;
  distance : 0..RADIUS * RADIUS;

  entry : record
    valid : boolean;
    spot : position;
    present : boolean;
    dye : link_t;
    score : score_t;
  end;

  word : record
    busy : boolean;
    slot : slot_t;
    data : entry;
  end;

  decision : enum { UPDATE, INSERT, OVERFLOW };

  ticket : record
    busy : boolean;
    link : link_t;
    turn : boolean;
  end;

  candidate : record
    busy : boolean;
    turn : boolean;
    link : link_t;
    spot : position;
    score : score_t;
    found : boolean;
    nearest : block_cell;
    nearest_slot : slot_t;
    nearest_distance : distance;
    nearest_entry : entry;
    own_slot0 : boolean;
    own_slot1 : boolean;
    action : decision;
    target : block_cell;
    target_slot : slot_t;
    result : entry;
  end;

var
  table : array [coordinate] of array [coordinate] of array [slot_t] of entry;

  -- front end
  links : array [link_t] of ticket;
  last_grant : link_t;
  granted : ticket;
  pending : candidate;
  wait : 0..PENDING_CYCLES;
  backlog : boolean;

  -- loop, indexed by the cycle of the candidate held
  stage : array [stage_t] of candidate;
  bank_out : array [bank_t] of word;
  pin : array [bank_t] of word;
  core : array [bank_t] of word;

  -- observers
  arrivals : 0..CANDIDATES;
  arrival_turn : array [link_t] of boolean;
  entry_turn : array [link_t] of boolean;

-- positions 0 to 4 arrive, 5 to 7 are only loaded
function pixel_x(p : position) : 0..8 * CELLS - 1;
begin
  switch p
  case 0: return 6;
  case 1: return 8;
  case 2: return 10;
  case 3: return 20;
  case 4: return 12;
  case 5: return 2;
  case 6: return 4;
  else return 8;
  endswitch;
end;

function pixel_y(p : position) : 0..8 * CELLS - 1;
begin
  switch p
  case 4: return 2;
  case 6: return 9;
  case 7: return 10;
  else return 12;
  endswitch;
end;

function origin_of(v : 0..8 * CELLS - 1) : origin;
begin
  if v % 8 < 4 then
    return v / 8 - 1;
  else
    return v / 8;
  endif;
end;

function cell_x(p : position; k : block_cell) : -1..CELLS;
begin
  return origin_of(pixel_x(p)) + k % 2;
end;

function cell_y(p : position; k : block_cell) : -1..CELLS;
begin
  return origin_of(pixel_y(p)) + k / 2;
end;

function inside(p : position; k : block_cell) : boolean;
begin
  return cell_x(p, k) >= 0 & cell_x(p, k) < CELLS
       & cell_y(p, k) >= 0 & cell_y(p, k) < CELLS;
end;

function bank_of(p : position; k : block_cell) : bank_t;
begin
  return ((cell_y(p, k) + 2) % 2) * 2 + (cell_x(p, k) + 2) % 2;
end;

function own_cell(p : position) : block_cell;
begin
  return (pixel_y(p) / 8 - origin_of(pixel_y(p))) * 2
       + (pixel_x(p) / 8 - origin_of(pixel_x(p)));
end;

function blocks_meet(p : position; q : position) : boolean;
begin
  if FAULT = 2 then
    return pixel_x(p) / 8 = pixel_x(q) / 8 & pixel_y(p) / 8 = pixel_y(q) / 8;
  endif;
  return origin_of(pixel_x(p)) - origin_of(pixel_x(q)) <= 1
       & origin_of(pixel_x(q)) - origin_of(pixel_x(p)) <= 1
       & origin_of(pixel_y(p)) - origin_of(pixel_y(q)) <= 1
       & origin_of(pixel_y(q)) - origin_of(pixel_y(p)) <= 1;
end;

function distance_of(p : position; q : position) : 0..2 * 64 * CELLS * CELLS;
begin
  return (pixel_x(p) - pixel_x(q)) * (pixel_x(p) - pixel_x(q))
       + (pixel_y(p) - pixel_y(q)) * (pixel_y(p) - pixel_y(q));
end;

function within(c : candidate; e : entry) : boolean;
begin
  return e.valid & distance_of(c.spot, e.spot) <= RADIUS * RADIUS;
end;

-- update rule of one round field
function updated(c : candidate; e : entry) : entry;
var
  r : entry;
begin
  r := e;
  if !e.present | c.score > e.score | (c.score = e.score & c.link < e.dye) then
    r.present := true;
    r.dye := c.link;
    r.score := c.score;
  endif;
  return r;
end;

function inserted(c : candidate) : entry;
var
  r : entry;
begin
  r.valid := true;
  r.spot := c.spot;
  r.present := true;
  r.dye := c.link;
  r.score := c.score;
  return r;
end;

-- the candidate alone on the present table
function reference(c : candidate) : candidate;
var
  r : candidate;
  e : entry;
  d : distance;
begin
  r := c;
  r.found := false;
  for k : block_cell do
    for s : slot_t do
      if inside(c.spot, k) then
        e := table[cell_x(c.spot, k)][cell_y(c.spot, k)][s];
        if within(c, e) then
          d := distance_of(c.spot, e.spot);
          if !r.found | d < r.nearest_distance then
            r.found := true;
            r.nearest := k;
            r.nearest_slot := s;
            r.nearest_distance := d;
            r.nearest_entry := e;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  r.target := own_cell(c.spot);
  if r.found then
    r.action := UPDATE;
    r.target := r.nearest;
    r.target_slot := r.nearest_slot;
    r.result := updated(c, r.nearest_entry);
  elsif !table[cell_x(c.spot, r.target)][cell_y(c.spot, r.target)][0].valid then
    r.action := INSERT;
    r.target_slot := 0;
    r.result := inserted(c);
  elsif !table[cell_x(c.spot, r.target)][cell_y(c.spot, r.target)][1].valid then
    r.action := INSERT;
    r.target_slot := 1;
    r.result := inserted(c);
  else
    r.action := OVERFLOW;
    undefine r.target;
    undefine r.target_slot;
    undefine r.result;
  endif;
  return r;
end;

-- one compare pass over the words of one slot
function compare(c : candidate; s : slot_t) : candidate;
var
  r : candidate;
  e : entry;
  d : distance;
  better : boolean;
begin
  r := c;
  for k : block_cell do
    if !core[bank_of(c.spot, k)].busy | core[bank_of(c.spot, k)].slot != s then
      error "compare unit misses its word";
    endif;
    if inside(c.spot, k) then
      e := core[bank_of(c.spot, k)].data;
      if k = own_cell(c.spot) then
        if s = 0 then
          r.own_slot0 := e.valid;
        else
          r.own_slot1 := e.valid;
        endif;
      endif;
      if within(c, e) then
        d := distance_of(c.spot, e.spot);
        if !r.found then
          better := true;
        elsif FAULT = 4 then
          better := d < r.nearest_distance;
        else
          better := d < r.nearest_distance
                  | (d = r.nearest_distance & k < r.nearest);
        endif;
        if better then
          r.found := true;
          r.nearest := k;
          r.nearest_slot := s;
          r.nearest_distance := d;
          r.nearest_entry := e;
        endif;
      endif;
    endif;
  endfor;
  return r;
end;

function select(c : candidate) : candidate;
var
  r : candidate;
begin
  r := c;
  r.target := own_cell(c.spot);
  if c.found then
    r.action := UPDATE;
    r.target := c.nearest;
    r.target_slot := c.nearest_slot;
    r.result := updated(c, c.nearest_entry);
  elsif !c.own_slot0 then
    r.action := INSERT;
    r.target_slot := 0;
    r.result := inserted(c);
  elsif !c.own_slot1 then
    r.action := INSERT;
    r.target_slot := 1;
    r.result := inserted(c);
  else
    r.action := OVERFLOW;
    undefine r.target;
    undefine r.target_slot;
    undefine r.result;
  endif;
  undefine r.found;
  undefine r.nearest;
  undefine r.nearest_slot;
  undefine r.nearest_distance;
  undefine r.nearest_entry;
  undefine r.own_slot0;
  undefine r.own_slot1;
  return r;
end;

procedure empty(var c : candidate);
begin
  undefine c;
  c.busy := false;
end;

procedure empty_ticket(var t : ticket);
begin
  undefine t;
  t.busy := false;
end;

procedure empty_word(var w : word);
begin
  undefine w;
  w.busy := false;
end;

function reserved() : boolean;
begin
  return stage[1].busy | stage[2].busy
       | (!FIRST_RESERVATION & stage[4].busy)
       | (FAULT != 1 & stage[5].busy) | stage[7].busy;
end;

function held() : boolean;
begin
  for s : stage_t do
    if s <= 7 & !(FAULT = 3 & s = 6) & stage[s].busy then
      if blocks_meet(pending.spot, stage[s].spot) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function entering() : boolean;
begin
  return pending.busy & !reserved() & !held();
end;

-- the hash stage fills the pending register
function hashing() : boolean;
begin
  return granted.busy & (!pending.busy | entering());
end;

function loop_empty() : boolean;
begin
  for s : stage_t do
    if stage[s].busy then
      return false;
    endif;
  endfor;
  return true;
end;

function finished() : boolean;
begin
  for l : link_t do
    if links[l].busy then
      return false;
    endif;
  endfor;
  return arrivals = CANDIDATES & !granted.busy & !pending.busy & loop_empty();
end;

procedure load(x : coordinate; y : coordinate; s : slot_t; p : position);
begin
  table[x][y][s].valid := true;
  table[x][y][s].spot := p;
  table[x][y][s].present := false;
end;

procedure start_round(preload : 0..TABLES - 1);
begin
  for x : coordinate do
    for y : coordinate do
      for s : slot_t do
        undefine table[x][y][s];
        table[x][y][s].valid := false;
      endfor;
    endfor;
  endfor;
  switch preload
  case 1:
    load(1, 1, 0, 1);
  case 2:
    load(0, 1, 0, 5);
  case 3:
    load(0, 1, 0, 5);
    load(0, 1, 1, 6);
  case 4:
    load(1, 1, 0, 7);
  else
  endswitch;

  for l : link_t do
    empty_ticket(links[l]);
    arrival_turn[l] := false;
    entry_turn[l] := false;
  endfor;
  last_grant := LINKS - 1;
  empty_ticket(granted);
  empty(pending);
  wait := 0;
  backlog := false;
  for s : stage_t do
    empty(stage[s]);
  endfor;
  for b : bank_t do
    empty_word(bank_out[b]);
    empty_word(pin[b]);
    empty_word(core[b]);
  endfor;
  arrivals := 0;
end;

-- tables loaded from earlier rounds
ruleset preload : 0..TABLES - 1 do
startstate "table at the start of the round"
begin
  start_round(preload);
end;
end;

-- at most one candidate arrives in a cycle (arrival = LINKS for none). Its
-- position is chosen when it reaches the pending register, because the
-- arbiter sees only the valid bits. Links 0 and 1 carry score 0 and links
-- 2 and 3 score 1, which still reaches every branch of the update rule.
-- registers move and banks are accessed at the edge that ends a cycle.
ruleset arrival : 0..LINKS; spot : 0..ARRIVING - 1 do
rule "clk_core edge"
  !finished()
  & (arrival = LINKS | arrivals < CANDIDATES & !links[arrival].busy)
  & (hashing() | spot = 0)
==>
var
  enter : boolean;
  advance : boolean;
  take : boolean;
  uses : array [bank_t] of 0..3;
  next : array [stage_t] of candidate;
  next_out : array [bank_t] of word;
  next_pin : array [bank_t] of word;
  next_core : array [bank_t] of word;
  c : candidate;
  r : candidate;
  b : bank_t;
  choice : link_t;
begin
  -- port register entry
  enter := entering();
  if enter then
    if wait + 1 > PENDING_CYCLES then
      error "candidate waited too long in the pending register";
    endif;
    if pending.turn != entry_turn[pending.link] then
      error "candidates of one link out of order";
    endif;
    entry_turn[pending.link] := !pending.turn;
  endif;

  -- rate
  if pending.busy & !held() & backlog & stage[3].busy
     & !stage[1].busy & !stage[2].busy & !enter then
    error "rate below one candidate in three cycles";
  endif;

  -- compare units
  if stage[4].busy & stage[6].busy then
    error "two candidates on the compare units";
  endif;

  -- bank accesses at the end of this cycle
  for i : bank_t do
    uses[i] := 0;
  endfor;
  for i : bank_t do
    empty_word(next_out[i]);
    empty_word(next_pin[i]);
    empty_word(next_core[i]);
  endfor;
  for s : stage_t do
    next[s] := stage[s];
  endfor;

  for s : stage_t do
    c := stage[s];
    if c.busy then
      switch s
      case 1, 3:
        for k : block_cell do
          b := bank_of(c.spot, k);
          uses[b] := uses[b] + 1;
          next_out[b].busy := true;
          next_out[b].slot := (s - 1) / 2;
          if inside(c.spot, k) then
            next_out[b].data := table[cell_x(c.spot, k)][cell_y(c.spot, k)][(s - 1) / 2];
          else
            undefine next_out[b].data;
          endif;
        endfor;
      case 2, 4:
        for k : block_cell do
          b := bank_of(c.spot, k);
          if !bank_out[b].busy | bank_out[b].slot != (s - 2) / 2 then
            error "pin register misses its word";
          endif;
          if next_pin[b].busy then
            error "two words for one pin register";
          endif;
          next_pin[b] := bank_out[b];
        endfor;
      case 8:
        if c.action != OVERFLOW then
          b := bank_of(c.spot, c.target);
          uses[b] := uses[b] + 1;
        endif;
      else
      endswitch;

      switch s
      case 3, 5:
        for k : block_cell do
          b := bank_of(c.spot, k);
          if !pin[b].busy | pin[b].slot != (s - 3) / 2 then
            error "core register misses its word";
          endif;
          if next_core[b].busy then
            error "two words for one core register";
          endif;
          next_core[b] := pin[b];
        endfor;
      case 4:
        c.found := false;
        c := compare(c, 0);
      case 6:
        c := compare(c, 1);
      case 7:
        c := select(c);
      else
      endswitch;
      next[s] := c;
    endif;
  endfor;

  for i : bank_t do
    if uses[i] > 1 then
      error "two accesses to one bank in one cycle";
    endif;
  endfor;

  -- check each write-back against the candidate applied alone to the table
  -- as it stands, which by induction gives the candidates applied one by
  -- one in port register order.
  c := stage[8];
  if c.busy then
    r := reference(c);
    if r.action != c.action then
      error "write-back decision differs from the reference";
    endif;
    if c.action != OVERFLOW then
      if r.target != c.target | r.target_slot != c.target_slot
         | r.result != c.result then
        error "write-back word differs from the reference";
      endif;
      table[cell_x(c.spot, c.target)][cell_y(c.spot, c.target)][c.target_slot] := c.result;
    endif;
  endif;

  -- pipeline shift
  for s : stage_t do
    if s = 1 then
      if enter then
        stage[1] := pending;
        undefine stage[1].turn;
      else
        empty(stage[1]);
      endif;
    else
      stage[s] := next[s - 1];
    endif;
  endfor;

  for i : bank_t do
    bank_out[i] := next_out[i];
    pin[i] := next_pin[i];
    core[i] := next_core[i];
  endfor;

  -- front end
  advance := !pending.busy | enter;
  take := !granted.busy | advance;
  if enter then
    backlog := granted.busy;
  elsif advance then
    backlog := false;
  endif;
  if advance then
    empty(pending);
    if granted.busy then
      pending.busy := true;
      pending.link := granted.link;
      pending.turn := granted.turn;
      pending.spot := spot;
      pending.score := granted.link / 2;
    endif;
    wait := 0;
  else
    if wait < PENDING_CYCLES then
      wait := wait + 1;
    endif;
  endif;
  if take then
    empty_ticket(granted);
    for i : 1..LINKS do
      choice := (last_grant + i) % LINKS;
      if !granted.busy & links[choice].busy then
        granted := links[choice];
        empty_ticket(links[choice]);
        last_grant := choice;
      endif;
    endfor;
  endif;

  -- new candidate
  if arrival < LINKS then
    links[arrival].busy := true;
    links[arrival].turn := arrival_turn[arrival];
    links[arrival].link := arrival;
    arrival_turn[arrival] := !arrival_turn[arrival];
    arrivals := arrivals + 1;
  endif;
end;
end;

rule "next round"
  finished()
==>
begin
  start_round(0);
end;
