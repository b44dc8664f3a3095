const
  -- 64 returns, four threads and 32 edges in the design, and MASKS is two
  -- to the power THREADS
  CAPACITY : 3;
  THREADS : 2;
  MASKS : 4;
  WAIT_LIMIT : 4;

  -- cycles in which the lane may still carry ALU results and bank reads
  -- after ret_slot_req rises, for instructions already issued
  BUSY_CYCLES : 2;

  -- the top's internal reset is held for at least this many edges, which
  -- the specification's minimum rst_n length exceeds
  TOP_RESET_EDGES : 2;

  -- edges that a return may wait at the head of the buffer once its second
  -- beat has been taken, a bound that the model reaches
  DRAIN_LIMIT : WAIT_LIMIT + BUSY_CYCLES + THREADS;

type
  count_t : 0..CAPACITY;
  index_t : 0..CAPACITY - 1;
  thread_t : 0..THREADS - 1;
  mask_t : 0..MASKS - 1;
  sequence_t : 0..CAPACITY;
  margin_t : -CAPACITY..CAPACITY;
  wait_t : 0..WAIT_LIMIT;
  busy_t : 0..BUSY_CYCLES;
  age_t : 0..DRAIN_LIMIT;
  reset_edges_t : 1..TOP_RESET_EDGES;

  beat_t : enum { NO_BEAT, FIRST_BEAT, SECOND_BEAT };

  -- second beat of a buffered return: not yet taken, taken at the last
  -- edge, or taken at an earlier edge
  second_t : enum { SECOND_DUE, SECOND_NEW, SECOND_OLD };

  entry_t : record
    sequence : sequence_t;
    active : array [thread_t] of boolean;
    placed : array [thread_t] of boolean;
    second : second_t;
  end;

var
  -- top
  top_in_reset : boolean;
  top_reset_edges : reset_edges_t;
  rx_ready : boolean;
  credit : boolean;
  slot_request : boolean;
  held_credits : count_t;
  held_returns : count_t;
  buffer : array [index_t] of entry_t;
  beat_entered : beat_t;
  wait_count : wait_t;

  -- sender
  tx_ready : boolean;
  sender_credits : count_t;
  beat_out : beat_t;
  out_active : array [thread_t] of boolean;

  -- sequencer and lane
  busy_left : busy_t;

  -- checks
  next_sequence : sequence_t;
  next_completion : sequence_t;
  head_age : age_t;
  link_up : boolean;
  held_at_link_up : count_t;
  credit_margin : margin_t;

function next_in_sequence(s : sequence_t) : sequence_t;
begin
  if s = CAPACITY then
    return 0;
  else
    return s + 1;
  endif;
end;

function lowest_unplaced(e : entry_t) : 0..THREADS;
begin
  for t : thread_t do
    if e.active[t] & !e.placed[t] then
      return t;
    endif;
  end;
  return THREADS;
end;

-- the lower half of the threads is held in the first-beat buffer memory
function memory_busy(t : thread_t; b : beat_t) : boolean;
begin
  return (t < THREADS / 2 & b = FIRST_BEAT) | (t >= THREADS / 2 & b = SECOND_BEAT);
end;

function sender_may_start() : boolean;
begin
  return tx_ready & rx_ready & beat_out != FIRST_BEAT
         & (sender_credits > 0 | credit);
end;

procedure clear_top();
begin
  rx_ready := false;
  credit := false;
  slot_request := false;
  held_credits := 0;
  held_returns := 0;
  undefine buffer;
  beat_entered := NO_BEAT;
  wait_count := 0;
  next_completion := next_sequence;
  undefine head_age;
  link_up := false;
  undefine held_at_link_up;
  undefine credit_margin;
end;

procedure remove_head();
begin
  for i : index_t do
    if i < CAPACITY - 1 then
      buffer[i] := buffer[i + 1];
    endif;
  end;
  undefine buffer[CAPACITY - 1];
end;

-- One firing is one edge of clk at both ends of the link, and each end sees
-- the other's registered outputs. sender_action 0 is idle, 1 to MASKS start
-- a return whose active threads are action - 1, and MASKS + 1 resets the
-- sender.
ruleset sender_action : 0..MASKS + 1; top_reset : boolean;
        alu_result : boolean; bank_busy : mask_t do
  rule "edge"
    ((sender_action >= 1 & sender_action <= MASKS) -> sender_may_start())
    & (top_in_reset & top_reset_edges < TOP_RESET_EDGES -> top_reset)
    & ((alu_result | bank_busy != 0) -> (!slot_request | busy_left > 0))
  ==>
  var
    tx : boolean;
    rx : boolean;
    offered_credit : boolean;
    beat : beat_t;
    completed : boolean;
    placed_thread : 0..THREADS;
    returns_before : count_t;
    credits_before : count_t;
    send : boolean;
    accepted : boolean;
    was_in_reset : boolean;
    new_credits : 0..CAPACITY + 1;
  begin
    tx := tx_ready;
    rx := rx_ready;
    offered_credit := credit;
    beat := beat_out;

    -- sequencer answer to the slot request
    if !slot_request then
      busy_left := BUSY_CYCLES;
    elsif busy_left > 0 then
      busy_left := busy_left - 1;
    endif;

    -- top
    if top_reset then
      if top_in_reset & top_reset_edges < TOP_RESET_EDGES then
        top_reset_edges := top_reset_edges + 1;
      elsif !top_in_reset then
        top_reset_edges := 1;
      endif;
      top_in_reset := true;
      clear_top();
    else
      was_in_reset := top_in_reset;
      top_in_reset := false;
      undefine top_reset_edges;

      -- placement in the cycle before this edge
      completed := false;
      placed_thread := THREADS;
      if held_returns > 0 & buffer[0].second = SECOND_OLD then
        placed_thread := lowest_unplaced(buffer[0]);
        if placed_thread = THREADS then
          completed := true;
        elsif !alu_result & ((bank_busy >> placed_thread) & 1) = 0
              & !memory_busy(placed_thread, beat_entered) then
          buffer[0].placed[placed_thread] := true;
          completed := lowest_unplaced(buffer[0]) = THREADS;
        endif;
      endif;

      returns_before := held_returns;
      credits_before := held_credits;

      -- head leaves the buffer
      if completed then
        assert buffer[0].sequence = next_completion
          "return completed out of entry order";
        next_completion := next_in_sequence(next_completion);
        remove_head();
        held_returns := held_returns - 1;
      endif;

      for i : index_t do
        if i < held_returns & buffer[i].second = SECOND_NEW then
          buffer[i].second := SECOND_OLD;
        endif;
      end;

      -- beats
      accepted := false;
      if held_returns > 0 & buffer[held_returns - 1].second = SECOND_DUE then
        if beat = SECOND_BEAT then
          buffer[held_returns - 1].second := SECOND_NEW;
        else
          -- the sender was reset after the first beat, so the return is
          -- discarded instead of being completed with a stale second beat
          assert !tx "second beat missing while ret_tx_ready is high";
          next_sequence := buffer[held_returns - 1].sequence;
          undefine buffer[held_returns - 1];
          held_returns := held_returns - 1;
        endif;
      elsif beat = FIRST_BEAT then
        assert tx "first beat while ret_tx_ready is low";
        assert credits_before > 0 "return started without a credit";
        assert held_returns < CAPACITY "return buffer overflow";
        buffer[held_returns].sequence := next_sequence;
        next_sequence := next_in_sequence(next_sequence);
        for t : thread_t do
          buffer[held_returns].active[t] := out_active[t];
          if out_active[t] then
            buffer[held_returns].placed[t] := false;
          else
            undefine buffer[held_returns].placed[t];
          endif;
        end;
        buffer[held_returns].second := SECOND_DUE;
        held_returns := held_returns + 1;
        accepted := true;
      elsif beat = SECOND_BEAT then
        assert was_in_reset "second beat without a first beat";
      endif;
      beat_entered := beat;

      -- credits
      send := tx & credits_before + returns_before < CAPACITY;
      if tx then
        new_credits := credits_before;
        if send then
          new_credits := new_credits + 1;
        endif;
        if accepted then
          new_credits := new_credits - 1;
        endif;
        held_credits := new_credits;
      else
        held_credits := 0;
      endif;
      credit := send;
      rx_ready := true;

      -- credit numbering since the link came up
      if tx & !link_up then
        held_at_link_up := returns_before;
        credit_margin := 0;
      endif;
      link_up := tx;
      if tx then
        if send then
          credit_margin := credit_margin + 1;
        endif;
        if completed then
          credit_margin := credit_margin - 1;
        endif;
        assert credit_margin <= CAPACITY - held_at_link_up
          "credit sent before the return that frees its entry completed";
      else
        undefine held_at_link_up;
        undefine credit_margin;
      endif;

      -- wait count and slot request
      if held_returns = 0 | completed then
        wait_count := 0;
      elsif wait_count < WAIT_LIMIT then
        wait_count := wait_count + 1;
      endif;
      slot_request := wait_count = WAIT_LIMIT;

      -- age of an eligible head return
      if held_returns > 0 & buffer[0].second = SECOND_OLD then
        if completed | isundefined(head_age) then
          head_age := 0;
        else
          assert head_age < DRAIN_LIMIT "head return does not drain";
          head_age := head_age + 1;
        endif;
      else
        undefine head_age;
      endif;
    endif;

    -- sender
    if sender_action = MASKS + 1 then
      tx_ready := false;
      sender_credits := 0;
      beat_out := NO_BEAT;
      undefine out_active;
    else
      tx_ready := true;

      -- a credit is counted only while the sender shows ret_tx_ready,
      -- because the top may send one at the edge at which the sender's
      -- reset begins
      assert !(offered_credit & !rx) "credit while ret_rx_ready is low";
      if !rx then
        sender_credits := 0;
      elsif offered_credit & tx then
        assert sender_credits < CAPACITY "sender holds too many credits";
        sender_credits := sender_credits + 1;
      endif;

      if beat = FIRST_BEAT then
        beat_out := SECOND_BEAT;
      elsif sender_action >= 1 & sender_action <= MASKS then
        sender_credits := sender_credits - 1;
        beat_out := FIRST_BEAT;
        for t : thread_t do
          out_active[t] := (((sender_action - 1) >> t) & 1) = 1;
        end;
      else
        beat_out := NO_BEAT;
        undefine out_active;
      endif;
    endif;
  end;
end;

startstate
begin
  top_in_reset := true;
  top_reset_edges := TOP_RESET_EDGES;
  next_sequence := 0;
  clear_top();
  tx_ready := false;
  sender_credits := 0;
  beat_out := NO_BEAT;
  undefine out_active;
  busy_left := BUSY_CYCLES;
end;

invariant "buffer within capacity"
  held_returns <= CAPACITY;

invariant "credits and returns within capacity"
  held_credits + held_returns <= CAPACITY;

-- every credit that the top counts is held by the sender, on its way to
-- the sender, or spent on a first beat that the top has not yet taken
invariant "credits conserved"
  (rx_ready & tx_ready & !top_in_reset)
  -> held_credits = sender_credits + (credit ? 1 : 0)
                    + (beat_out = FIRST_BEAT ? 1 : 0);

invariant "slot request follows the wait count"
  slot_request -> held_returns > 0;
