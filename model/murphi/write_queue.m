const
  -- five in the design
  QUEUE_DEPTH : 2;

  -- edges of bank reads known ahead, k to k+5
  HORIZON : 6;

type
  slot_t : 0..QUEUE_DEPTH - 1;
  hit_t : 0..QUEUE_DEPTH;
  count_t : 0..QUEUE_DEPTH;
  stage_t : 0..2;
  ahead_t : 0..HORIZON - 1;
  lookahead_t : 1..4;
  pattern_t : 0..7;

  -- Registers and components are interchangeable, so the checks look at
  -- component x of register 0, and register 1 stands in for every other
  -- register. A write is to register 0 with mask x and data 0 or 1, to
  -- register 0 with mask y, or to register 1.
  kind_t : enum { X_ZERO, X_ONE, Y_ONLY, OTHER };

  write_t : record
    kind : kind_t;
    from_return : boolean;
  end;

var
  -- bank read at edge k+i, from operations that have already entered
  read_ahead : array [ahead_t] of boolean;
  operation_wait : 0..3;

  -- A read changes no state, so at most one read in flight is checked and
  -- the others only occupy the bank. These are its edge, the value that the
  -- visibility rule gives, and its SRAM data and bypass select once read.
  observed_edge : ahead_t;
  expected : boolean;
  read_sram : boolean;
  read_hit : hit_t;

  -- stage[i] is the write that entered in cycle k-1-i
  stage : array [stage_t] of write_t;
  alu_entered : boolean;

  queue : array [slot_t] of write_t;
  queue_count : count_t;
  sram : boolean;

  -- value under the visibility rule
  reference : boolean;
  rule_broken : boolean;

  -- functions of the state above, kept to make the guards cheap
  return_window : boolean;
  marked : boolean;

function stage_present(i : stage_t) : boolean;
begin
  return !isundefined(stage[i].kind);
end;

function hits_x(w : write_t) : boolean;
begin
  return w.kind = X_ZERO | w.kind = X_ONE;
end;

function overlaps(a : write_t; b : write_t) : boolean;
begin
  return (hits_x(a) & hits_x(b)) | (a.kind = Y_ONLY & b.kind = Y_ONLY);
end;

-- writes that entered before cycle k and are still pending after edge k-1+h
function older_pending(h : lookahead_t) : 0..QUEUE_DEPTH + 3;
var
  count : 0..QUEUE_DEPTH + 3;
begin
  count := queue_count;
  for j : lookahead_t do
    if j <= h then
      if !read_ahead[j - 1] & count > 0 then
        count := count - 1;
      endif;
      if j <= 3 then
        if stage_present(3 - j) then
          count := count + 1;
        endif;
      endif;
    endif;
  end;
  return count;
end;

function write_of(choice : 0..3; from_return : boolean) : write_t;
var
  w : write_t;
begin
  w.kind := choice = 0 ? X_ZERO : (choice = 1 ? X_ONE
            : (choice = 2 ? Y_ONLY : OTHER));
  w.from_return := from_return;
  return w;
end;

function one_held() : boolean;
begin
  if sram | reference then
    return true;
  endif;
  for i : stage_t do
    if stage_present(i) then
      if stage[i].kind = X_ONE then
        return true;
      endif;
    endif;
  end;
  for i : slot_t do
    if i < queue_count then
      if queue[i].kind = X_ONE then
        return true;
      endif;
    endif;
  end;
  return false;
end;

procedure apply_to_reference(w : write_t);
begin
  if hits_x(w) then
    reference := w.kind = X_ONE;
  endif;
end;

procedure update_windows();
begin
  -- conditions 2 to 4 for a return thread write placed in cycle k-1
  return_window := !alu_entered & !read_ahead[3] & older_pending(3) = 0;

  marked := one_held();
end;

-- One firing is edge k, and the state holds the registers after edge k-1.
-- Operations are those of the bank's thread slot, so they enter at least
-- four cycles apart. Return writes follow conditions 2 to 4 of Draining,
-- and conditions 1 and 5 are left free, as is the placing of an eligible
-- return write at all. Write choices 0 to 3 follow kind_t, and 4 is no
-- write. A write may carry a 1 only while no 1 is held in the bank's path,
-- and a read that returns the wrong write is still caught, in the run in
-- which that write or the right one is the only one to carry a 1.
ruleset pattern : pattern_t; alu_choice : 0..4; return_choice : 0..4;
        observe : boolean do
  rule "edge"
    (pattern = 0 | operation_wait = 0)
    & (return_choice = 4 | return_window)
    & !(marked & (alu_choice = 1 | return_choice = 1))
    & !(alu_choice = 1 & return_choice = 1)
    & (observe -> isundefined(expected) & read_ahead[3])
  ==>
  var
    dropped : boolean;
    hits : 0..QUEUE_DEPTH;
    arriving : write_t;
  begin
    assert !(read_ahead[0] & read_ahead[1] & read_ahead[2] & read_ahead[3])
      "bank read at four edges in a row";

    -- return thread write placed in cycle k-1
    if return_choice != 4 then
      stage[0] := write_of(return_choice, true);
      apply_to_reference(stage[0]);
    endif;

    -- snapshot for the read at edge k+3, which sees the writes up to here
    if observe then
      observed_edge := 3;
      expected := reference;
    endif;

    -- ALU result entering at edge k
    dropped := false;
    if alu_choice != 4 then
      dropped := older_pending(4) >= QUEUE_DEPTH;
    endif;

    -- bypass merge of the checked read at edge k-1
    if !isundefined(read_hit) then
      if read_hit = QUEUE_DEPTH then
        assert read_sram = expected "read differs from the visibility rule";
      else
        assert (queue[read_hit].kind = X_ONE) = expected
          "read differs from the visibility rule";
      endif;
      undefine read_hit;
      undefine read_sram;
      undefine expected;
    endif;

    -- checked read at edge k, with the bypass select decoded from the queue
    if !isundefined(observed_edge) then
      if observed_edge = 0 then
        read_sram := sram;
        hits := 0;
        read_hit := QUEUE_DEPTH;
        for i : slot_t do
          if i < queue_count then
            if hits_x(queue[i]) then
              hits := hits + 1;
              read_hit := i;
            endif;
          endif;
        end;
        assert hits <= 1 "more than one pending write hits a read";
        undefine observed_edge;
      else
        observed_edge := observed_edge - 1;
      endif;
    endif;

    -- oldest pending write into the SRAM at an edge without a read
    if queue_count > 0 then
      assert !(read_ahead[0] & queue[0].from_return)
        "return not written at the edge after it is queued";
      if !read_ahead[0] then
        if hits_x(queue[0]) then
          sram := queue[0].kind = X_ONE;
        endif;
        for i : slot_t do
          if i < QUEUE_DEPTH - 1 then
            queue[i] := queue[i + 1];
          endif;
        end;
        undefine queue[QUEUE_DEPTH - 1];
        queue_count := queue_count - 1;
      endif;
    endif;

    -- write of cycle k-3 becomes pending
    if stage_present(2) then
      arriving := stage[2];
      for i : slot_t do
        if i < queue_count then
          assert !arriving.from_return & !queue[i].from_return
            "return pending together with another write of its bank";
          if overlaps(arriving, queue[i]) then
            rule_broken := true;
          endif;
        endif;
      end;
      assert queue_count < QUEUE_DEPTH "write queue overflow";
      queue[queue_count] := arriving;
      queue_count := queue_count + 1;
    endif;

    -- top pipeline to the lane
    stage[2] := stage[1];
    stage[1] := stage[0];
    undefine stage[0];
    if alu_choice != 4 & !dropped then
      stage[0] := write_of(alu_choice, false);
      apply_to_reference(stage[0]);
    endif;
    alu_entered := alu_choice != 4;

    -- bank reads of the operation entering at edge k, at edges k+4 to k+6
    for i : ahead_t do
      if i < HORIZON - 1 then
        read_ahead[i] := read_ahead[i + 1];
      endif;
    end;
    read_ahead[HORIZON - 1] := false;
    for s : 0..2 do
      if ((pattern >> s) & 1) = 1 then
        read_ahead[3 + s] := true;
      endif;
    end;
    if pattern != 0 then
      operation_wait := 3;
    elsif operation_wait > 0 then
      operation_wait := operation_wait - 1;
    endif;

    update_windows();
  end;
end;

-- the SRAM starts with either value
ruleset initial : boolean do
  startstate
  begin
    for i : ahead_t do
      read_ahead[i] := false;
    end;
    operation_wait := 0;
    undefine observed_edge;
    undefine expected;
    undefine read_sram;
    undefine read_hit;
    undefine stage;
    alu_entered := false;
    undefine queue;
    queue_count := 0;
    sram := initial;
    reference := initial;
    rule_broken := false;
    update_windows();
  end;
end;

-- the sequencer keeps two ALU writes to one register component from being
-- pending at once, so states in which it did not are not explored
assume "sequencer separates writes to one register"
  !rule_broken;

invariant "SRAM holds every write once the queue is empty"
  (queue_count = 0 & !stage_present(0) & !stage_present(1)
   & !stage_present(2))
  -> sram = reference;
