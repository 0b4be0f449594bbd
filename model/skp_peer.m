-- Peer SKP exchange

const
  -- rule under test: false for marks and commits, true for the release 1.0 count bit
  Release : false;

  -- the release 1.0 leader decides only this many symbols after a set start
  ReleaseSpacing : 0;

  -- 1: follower ahead by the whole skew, 2: behind by it, 0: either
  FollowerSide : 0;

  -- 4 symbols a row at 8b/10b, 1 word a row at 128b/130b
  Symbols : 4;

  -- flushes of one block alone in a run
  Flushes : 1;

  -- accept the one set that a flush of one block alone can leave edited in the partner only
  FlushCostsOneSet : true;

  -- follow each mark to its set (ghost), which costs states
  TrackMarks : true;

  -- check that the leader can always commit again, which costs time
  CommitLiveness : true;

  -- scaled sizes in rows, symbols and core cycles
  RowPeriod : 2;
  SkewMax : 2;
  FillMax : 1;
  Latency : 3;
  Gap : 48;
  MatchWindow : 9;
  CommitDelay : 3;

  WindowRows : SkewMax + FillMax;

  -- gaps between sets: below 2 + CloseSpan symbols, or Gap - Slack and more
  CloseSpan : 4;
  Slack : 8;

  -- a mark is followed for Latency + MatchWindow cycles after its row leaves the window
  Rows : WindowRows + (Latency + MatchWindow + 2) / RowPeriod + 1;

  -- start patterns of a row, 2^Symbols - 1
  Patterns : 15;

type
  Block : enum { Leader, Follower };
  Mode : enum { Forward, Flushed, Down, Refill };
  Edit : enum { Unread, Keep, Add, Remove, Orphan, Skipped };
  Sign : enum { AddSkp, RemoveSkp };
  RowIndex : 0..WindowRows - 1;
  RowReference : 0..Rows - 1;
  SymbolIndex : 0..Symbols - 1;
  Slot : 0..1;
  Distance : 0..Gap;
  Age : 0..MatchWindow;

  Row : record
    start : array [SymbolIndex] of boolean;
    edit : array [Block] of array [Slot] of Edit;
    missed : array [Slot] of boolean;
    expired : array [Slot] of boolean;
  end;

  Command : record
    valid : boolean;
    count : boolean;
    sign : Sign;
    orphan : boolean;
  end;

  Mark : record
    valid : boolean;
    row : RowReference;
    slot : Slot;
    orphan : boolean;
  end;

  Top : record
    mode : Mode;
    skew : 0..SkewMax;
    fill : 0..FillMax;
    since : Distance;
    parity : boolean;
    armed : boolean;
    held : Command;
    owed : boolean;
    lane_parity : boolean;
    lane_pending : Command;
  end;

var
  line : array [RowIndex] of Row;
  line_since : Distance;
  phase : 0..RowPeriod - 1;
  top : array [Block] of Top;
  marks : array [1..Latency] of Mark;
  commits : array [1..Latency] of Command;

  -- leader's match of its last eligible set
  stored : Mark;
  stored_age : Age;
  look_age : 0..MatchWindow + 1;
  look_row : RowReference;
  look_slot : Slot;
  matched : boolean;
  match_orphan : boolean;

  -- leader's release 1.0 decision
  outstanding : boolean;
  sent : boolean;
  sent_count : boolean;

  committed : boolean;
  flushes_left : 0..Flushes;

-- Row helpers

function bit(pattern : 0..Patterns; position : SymbolIndex) : boolean;
var value : 0..Patterns;
begin
  value := pattern;
  for i : SymbolIndex do
    if i < position then
      value := value / 2;
    endif;
  endfor;
  return value % 2 = 1;
end;

function late_enough() : boolean;
begin
  if ReleaseSpacing = 0 then
    return true;
  endif;
  return !isundefined(top[Leader].since) & top[Leader].since >= ReleaseSpacing;
end;

-- The leader's choice matters only in a cycle that can decide
function decision_point() : boolean;
begin
  if Release then
    return top[Leader].mode = Forward & !outstanding & late_enough();
  endif;
  return top[Leader].mode = Forward & !isundefined(look_age)
         & (matched | marks[Latency].valid) & look_age >= CommitDelay;
end;

-- Sets come in close groups or at least Gap - Slack symbols apart
function spacing_ok(since : 0..Gap + Symbols) : boolean;
begin
  return since < 2 + CloseSpan | since >= Gap - Slack;
end;

-- A set is at least two symbols long (COM and one SKP, or two words)
function pattern_ok(pattern : 0..Patterns) : boolean;
var seen : boolean; previous : SymbolIndex;
begin
  if phase != 0 & pattern != 0 then
    return false;
  endif;
  seen := false;
  for s := 0 to Symbols - 1 do
    if bit(pattern, s) then
      if seen then
        if s - previous < 2 | !spacing_ok(s - previous) then
          return false;
        endif;
      elsif line_since + s < 2 | !spacing_ok(line_since + s) then
        return false;
      endif;
      seen := true;
      previous := s;
    endif;
  endfor;
  return true;
end;

function starts(r : RowIndex) : 0..2;
var count : 0..Symbols;
begin
  count := 0;
  for s := 0 to Symbols - 1 do
    if line[r].start[s] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure clear_command(var command : Command);
begin
  command.valid := false;
  undefine command.count;
  undefine command.sign;
  undefine command.orphan;
end;

procedure clear_mark(var message : Mark);
begin
  message.valid := false;
  undefine message.row;
  undefine message.slot;
  undefine message.orphan;
end;

procedure clear_look();
begin
  undefine look_age;
  undefine look_row;
  undefine look_slot;
  undefine matched;
  undefine match_orphan;
end;

procedure reset_top(b : Block);
begin
  top[b].fill := 0;
  undefine top[b].since;
  top[b].parity := false;
  top[b].armed := false;
  clear_command(top[b].held);
  top[b].owed := false;
  top[b].lane_parity := false;
  clear_command(top[b].lane_pending);
end;

function other(b : Block) : Block;
begin
  if b = Leader then
    return Follower;
  endif;
  return Leader;
end;

-- Record what block b did with a set start and compare it with the partner
procedure pass_start(b : Block; r : RowIndex; k : Slot; result : Edit);
var theirs : Edit;
begin
  theirs := line[r].edit[other(b)][k];
  cover "both blocks make the same edit" (theirs = result & (result = Add | result = Remove));
  cover "one block edits a set that the other skipped or left after a flush"
    Flushes = 0 | ((theirs = Orphan & (result = Keep | result = Skipped)) | (result = Orphan & (theirs = Keep | theirs = Skipped)));
  assert line[r].edit[b][k] = Unread "set start passed twice";
  line[r].edit[b][k] := result;
  if theirs != Unread & theirs != Skipped & theirs != Orphan
     & result != Skipped & result != Orphan then
    assert theirs = result | flushes_left < Flushes "blocks edit a set differently";
    assert theirs = result "blocks edit a set differently after a flush";
  endif;
end;

-- Mark every start of rows unread by a flushed block as skipped
procedure skip_rows(b : Block; first : RowIndex; count : 0..WindowRows);
var k : 0..2;
begin
  for r := 0 to WindowRows - 1 do
    if r >= first & r < first + count then
      k := 0;
      for s := 0 to Symbols - 1 do
        if line[r].start[s] then
          pass_start(b, r, k, Skipped);
          k := k + 1;
        endif;
      endfor;
    endif;
  endfor;
end;

-- Drop the stored mark, noting its set if the leader has still to read it
procedure expire_mark();
begin
  if !isundefined(stored.row) then
    if stored.row < WindowRows then
      if line[stored.row].edit[Leader][stored.slot] = Unread then
        line[stored.row].expired[stored.slot] := true;
      endif;
    endif;
  endif;
  clear_mark(stored);
  undefine stored_age;
end;

-- Rows that the leader must read before the first one that can hold an eligible start
function rows_to_eligible() : 0..Gap;
begin
  return (Gap - top[Leader].since) / Symbols;
end;

procedure make_orphan(var command : Command);
begin
  if command.valid then
    command.orphan := true;
  endif;
end;

-- Initial state

ruleset leader_skew : 0..SkewMax; follower_skew : 0..SkewMax do
startstate "both blocks refilling"
begin
  assume leader_skew = 0 | follower_skew = 0;
  assume FollowerSide != 1 | (follower_skew = 0 & leader_skew = SkewMax);
  assume FollowerSide != 2 | (leader_skew = 0 & follower_skew = SkewMax);
  for r := 0 to WindowRows - 1 do
    for s := 0 to Symbols - 1 do
      line[r].start[s] := false;
    endfor;
    undefine line[r].edit;
    undefine line[r].missed;
    undefine line[r].expired;
  endfor;
  line_since := Gap;
  phase := 0;
  for b : Block do
    top[b].mode := Refill;
    reset_top(b);
  endfor;
  top[Leader].skew := leader_skew;
  top[Follower].skew := follower_skew;
  for i := 1 to Latency do
    clear_mark(marks[i]);
    clear_command(commits[i]);
  endfor;
  clear_mark(stored);
  undefine stored_age;
  clear_look();
  outstanding := false;
  sent := false;
  undefine sent_count;
  committed := false;
  flushes_left := Flushes;
end;
endruleset;

-- One core cycle

ruleset pattern : 0..Patterns; read_leader : boolean; read_follower : boolean; choice : 0..2 do
rule "cycle"
  pattern_ok(pattern)
  & (read_leader -> (top[Leader].mode = Forward & top[Leader].fill > 0))
  & (read_follower -> (top[Follower].mode = Forward & top[Follower].fill > 0))
  & ((phase = 0 & top[Leader].mode = Forward & top[Leader].fill = FillMax) -> read_leader)
  & ((phase = 0 & top[Follower].mode = Forward & top[Follower].fill = FillMax) -> read_follower)
  & !(phase = 0 & top[Leader].mode = Refill & top[Leader].fill = FillMax)
  & !(phase = 0 & top[Follower].mode = Refill & top[Follower].fill = FillMax)
  & (choice = 0 | decision_point())
==>
var
  reading : boolean;
  r : RowIndex;
  k : 0..2;
  seen : boolean;
  previous : SymbolIndex;
  replaced : boolean;
  armed_before : array [Block] of boolean;
  threshold : array [Block] of boolean;
  eligible : boolean;
  eligible_read : array [Block] of boolean;
  eligible_row : RowIndex;
  eligible_slot : Slot;
  has_start : boolean;
  attached : Command;
  pending : Command;
  candidate : Command;
  taken_first : boolean;
  take : boolean;
  start_parity : boolean;
  result : Edit;
  mark_in : Mark;
  commit_in : Command;
  new_mark : Mark;
  new_commit : Command;
  decide : boolean;
  commit_now : boolean;
  set_read : boolean;
begin
  mark_in := marks[Latency];
  commit_in := commits[Latency];
  clear_mark(new_mark);
  clear_command(new_commit);
  committed := false;
  decide := false;

  -- decide at any time (release 1.0)
  if Release & top[Leader].mode = Forward & !outstanding & late_enough() & choice != 0 then
    decide := true;
  endif;

  -- read one row in each block
  for b : Block do
    armed_before[b] := top[b].armed;
    threshold[b] := false;
    eligible_read[b] := false;
    reading := (b = Leader & read_leader) | (b = Follower & read_follower);
    if reading then
      r := top[b].skew + top[b].fill - 1;

      -- find the threshold row: symbol Gap-1 after the last start, no start before it
      if !isundefined(top[b].since) then
        if top[b].since <= Gap - 1 & Gap - 1 <= top[b].since + Symbols - 1 then
          threshold[b] := true;
          for s := 0 to Symbols - 1 do
            if s <= Gap - 1 - top[b].since & line[r].start[s] then
              threshold[b] := false;
            endif;
          endfor;
        endif;
      endif;

      -- attach the held command to this row
      clear_command(attached);
      if top[b].held.valid & (Release | threshold[b]) then
        attached := top[b].held;
        if b = Leader | !Release then
          attached.count := top[b].parity;
        endif;
        clear_command(top[b].held);
        if Release & b = Leader then
          new_commit := attached;
        endif;
      endif;

      -- release 1.0: the leader's decision is done when a start of its count is read
      has_start := false;
      for s := 0 to Symbols - 1 do
        if line[r].start[s] then
          has_start := true;
        endif;
      endfor;
      if Release & b = Leader then
        set_read := has_start & (attached.valid | (sent & top[b].parity = sent_count));
        if set_read then
          outstanding := false;
          sent := false;
          undefine sent_count;
        elsif attached.valid then
          sent := true;
          sent_count := attached.count;
        endif;
      endif;

      -- walk the set starts of the row as the lanes do
      pending := top[b].lane_pending;
      replaced := attached.valid & pending.valid;
      taken_first := false;
      start_parity := top[b].lane_parity;
      seen := false;
      k := 0;
      for s := 0 to Symbols - 1 do
        if line[r].start[s] then
          -- eligibility from the top's own distance count
          if seen then
            eligible := s - previous >= Gap;
          elsif isundefined(top[b].since) then
            eligible := false;
          else
            eligible := top[b].since + s >= Gap;
          endif;

          -- a start at symbol 0 of an 8b/10b word takes only a command held before the word
          clear_command(candidate);
          if s = 0 & Symbols > 1 then
            candidate := pending;
          elsif attached.valid then
            candidate := attached;
          elsif pending.valid & !taken_first then
            candidate := pending;
          endif;
          take := candidate.valid & candidate.count = start_parity;
          cover "lanes edit a set in the threshold row" Symbols = 1 | (take & attached.valid);
          cover "lanes edit a set in a later row" (take & !attached.valid);
          if take & s = 0 & Symbols > 1 then
            taken_first := true;
            replaced := false;
          endif;
          if take then
            if candidate.orphan then
              result := Orphan;
            elsif candidate.sign = AddSkp then
              result := Add;
            else
              result := Remove;
            endif;
            if s = 0 & Symbols > 1 then
              clear_command(pending);
            else
              clear_command(pending);
              clear_command(attached);
            endif;
          else
            result := Keep;
          endif;

          if !Release then
            assert (take -> eligible) "lanes edit a set that is not eligible";
            assert ((eligible & top[b].owed) -> take) "lanes pass an eligible set with a decision owed";
            if take then
              top[b].owed := false;
            endif;
          endif;
          pass_start(b, r, k, result);

          -- mark an eligible start
          if eligible then
            eligible_read[b] := true;
            eligible_row := r;
            eligible_slot := k;
            if b = Follower & !Release then
              new_mark.valid := true;
              if TrackMarks then
                new_mark.row := r;
                new_mark.slot := k;
              endif;
              new_mark.orphan := false;
              assert !line[r].missed[k] "follower marks a set after the leader's window closed";
            endif;
          endif;

          start_parity := !start_parity;
          seen := true;
          previous := s;
          k := k + 1;
        endif;
      endfor;

      -- a command that arrives while the lanes hold one replaces it
      assert !replaced "lanes replace a command that they still hold";
      if attached.valid then
        pending := attached;
      endif;
      top[b].lane_pending := pending;
      top[b].lane_parity := start_parity;

      -- top state after the row
      top[b].parity := start_parity;
      if threshold[b] then
        top[b].armed := false;
      endif;
      if eligible_read[b] then
        top[b].armed := true;
      endif;
      if seen then
        top[b].since := Symbols - previous;
      elsif !isundefined(top[b].since) then
        if top[b].since + Symbols > Gap then
          top[b].since := Gap;
        else
          top[b].since := top[b].since + Symbols;
        endif;
      endif;
      top[b].fill := top[b].fill - 1;
    endif;
  endfor;

  -- leader: match its eligible set with the follower's mark, then commit
  if !Release & top[Leader].mode = Forward then
    if eligible_read[Leader] then
      assert isundefined(look_age) "eligible set while the last one is still open";
      assert !line[eligible_row].expired[eligible_slot] "follower's mark expired before the leader read the set";
      look_age := 0;
      if TrackMarks then
        look_row := eligible_row;
        look_slot := eligible_slot;
      endif;
      matched := false;
      if stored.valid then
        cover "leader finds the follower's mark already there" true;
        matched := true;
        match_orphan := stored.orphan;
        assert !TrackMarks | (!isundefined(stored.row) & stored.row = eligible_row & stored.slot = eligible_slot)
          "leader matches the mark of another set";
      elsif mark_in.valid then
        matched := true;
        match_orphan := mark_in.orphan;
        assert !TrackMarks | (!isundefined(mark_in.row) & mark_in.row = eligible_row & mark_in.slot = eligible_slot)
          "leader matches the mark of another set";
      endif;
    elsif !isundefined(look_age) then
      if !matched & mark_in.valid then
        cover "follower's mark comes after the leader's set" true;
        matched := true;
        match_orphan := mark_in.orphan;
        assert !TrackMarks | (!isundefined(mark_in.row) & !isundefined(look_row)
                & mark_in.row = look_row & mark_in.slot = look_slot)
          "leader matches the mark of another set";
      endif;
    endif;

    commit_now := false;
    if !isundefined(look_age) then
      if matched & look_age >= CommitDelay then
        commit_now := true;
      elsif !matched & look_age >= MatchWindow then
        -- no mark within the window
        for i := 1 to Latency - 1 do
          assert !(marks[i].valid & !isundefined(marks[i].row) & !isundefined(look_row)
                   & marks[i].row = look_row & marks[i].slot = look_slot)
            "follower's mark arrives after the leader's window closed";
        endfor;
        if !isundefined(look_row) then
          if look_row < WindowRows then
            if line[look_row].edit[Follower][look_slot] = Unread then
              line[look_row].missed[look_slot] := true;
            endif;
          endif;
        endif;
        clear_look();
      endif;
    endif;

    if commit_now then
      if armed_before[Leader] & !threshold[Leader] & choice != 0 then
        assert !top[Leader].owed & !top[Leader].held.valid "leader commits with a decision outstanding";
        top[Leader].held.valid := true;
        top[Leader].held.sign := (choice = 1 ? AddSkp : RemoveSkp);
        top[Leader].held.orphan := match_orphan;
        top[Leader].owed := true;
        new_commit := top[Leader].held;
        committed := true;
        cover "leader commits" true;
      endif;
      clear_look();
    elsif !isundefined(look_age) then
      look_age := look_age + 1;
    endif;

    -- keep the newest mark for MatchWindow cycles
    -- A match leaves the mark in place, because partner_age keeps counting after it.
    if stored.valid & (mark_in.valid | stored_age >= MatchWindow) then
      expire_mark();
    endif;
    if mark_in.valid then
      stored := mark_in;
      stored_age := 1;
    elsif stored.valid then
      stored_age := stored_age + 1;
    endif;

    -- drop a mark that leaves the window before the leader can read an eligible set
    -- The leader reads at most one row a cycle, so such a mark can no longer match.
    -- Dropping it early keeps the 8b/10b runs within five minutes.
    if stored.valid then
      if isundefined(top[Leader].since) then
        expire_mark();
      elsif stored_age + rows_to_eligible() > MatchWindow then
        expire_mark();
      endif;
    endif;
  endif;

  -- release 1.0 leader: latch the decision for the next row
  if decide then
    top[Leader].held.valid := true;
    top[Leader].held.sign := (choice = 1 ? AddSkp : RemoveSkp);
    top[Leader].held.orphan := false;
    undefine top[Leader].held.count;
    outstanding := true;
    committed := true;
  endif;

  -- follower: take the leader's commit
  if commit_in.valid then
    if Release then
      if top[Follower].mode = Forward then
        assert !top[Follower].held.valid "follower replaces a decision that it still holds";
        top[Follower].held := commit_in;
      endif;
    elsif top[Follower].mode = Forward & armed_before[Follower] & !threshold[Follower] then
      assert !top[Follower].held.valid & !top[Follower].owed "commit while the follower holds one";
      top[Follower].held := commit_in;
      undefine top[Follower].held.count;
      top[Follower].owed := true;
      cover "follower takes a commit" true;
    else
      assert commit_in.orphan "commit comes late at the follower";
    endif;
    cover "commit comes late after a flush"
      Release | Flushes = 0 | !(top[Follower].mode = Forward & armed_before[Follower] & !threshold[Follower]);
  endif;

  -- peer links
  for i := Latency to 2 by -1 do
    marks[i] := marks[i - 1];
    commits[i] := commits[i - 1];
  endfor;
  marks[1] := new_mark;
  commits[1] := new_commit;

  -- a row arrives every RowPeriod cycles
  if phase = 0 then
    for j := 0 to 1 do
      if j < starts(WindowRows - 1) then
        assert line[WindowRows - 1].edit[Leader][j] != Unread & line[WindowRows - 1].edit[Follower][j] != Unread
          "row leaves the window unread";
      endif;
    endfor;
    for r := WindowRows - 1 to 1 by -1 do
      line[r] := line[r - 1];
    endfor;
    undefine line[0].edit;
    undefine line[0].missed;
    undefine line[0].expired;
    seen := false;
    k := 0;
    for s := 0 to Symbols - 1 do
      line[0].start[s] := bit(pattern, s);
      if bit(pattern, s) then
        line[0].edit[Leader][k] := Unread;
        line[0].edit[Follower][k] := Unread;
        line[0].missed[k] := false;
        line[0].expired[k] := false;
        k := k + 1;
        seen := true;
        previous := s;
      endif;
    endfor;
    if seen then
      line_since := Symbols - previous;
    elsif line_since + Symbols > Gap then
      line_since := Gap;
    else
      line_since := line_since + Symbols;
    endif;

    -- ghost references follow their rows
    for i := 1 to Latency do
      if marks[i].valid & !isundefined(marks[i].row) then
        if marks[i].row = Rows - 1 then
          undefine marks[i].row;
        else
          marks[i].row := marks[i].row + 1;
        endif;
      endif;
    endfor;
    if stored.valid & !isundefined(stored.row) then
      if stored.row = Rows - 1 then
        undefine stored.row;
      else
        stored.row := stored.row + 1;
      endif;
    endif;
    if !isundefined(look_row) then
      if look_row = Rows - 1 then
        undefine look_row;
        undefine look_slot;
      else
        look_row := look_row + 1;
      endif;
    endif;

    -- the row reaches each block after its skew
    for b : Block do
      if top[b].mode = Flushed | top[b].mode = Down then
        skip_rows(b, top[b].skew, 1);
      else
        top[b].fill := top[b].fill + 1;
      endif;
    endfor;
  endif;

  phase := (phase + 1) % RowPeriod;
  for b : Block do
    if top[b].mode = Flushed then
      top[b].mode := Down;
    endif;
  endfor;
end;
endruleset;

-- Flush of one block alone

ruleset b : Block do
rule "flush"
  flushes_left > 0 & top[b].mode != Flushed & top[b].mode != Down
==>
begin
  flushes_left := flushes_left - 1;
  skip_rows(b, top[b].skew, top[b].fill);
  top[b].mode := Flushed;
  reset_top(b);
  if b = Leader then
    clear_mark(stored);
    undefine stored_age;
    clear_look();
    outstanding := false;
    sent := false;
    undefine sent_count;
  else
    if !isundefined(look_age) then
      match_orphan := true;
    endif;
    if stored.valid then
      stored.orphan := true;
    endif;
    for i := 1 to Latency do
      if marks[i].valid then
        marks[i].orphan := true;
      endif;
    endfor;
  endif;

  -- the partner's decision in flight, or made on a set still ahead of this block, loses its counterpart
  for r := 0 to WindowRows - 1 do
    for j := 0 to 1 do
      if j < starts(r) then
        if FlushCostsOneSet & line[r].edit[b][j] = Unread
           & (line[r].edit[other(b)][j] = Add | line[r].edit[other(b)][j] = Remove) then
          line[r].edit[other(b)][j] := Orphan;
        endif;
      endif;
    endfor;
  endfor;
  make_orphan(top[other(b)].held);
  make_orphan(top[other(b)].lane_pending);
  for i := 1 to Latency do
    make_orphan(commits[i]);
  endfor;
end;

rule "arm"
  top[b].mode = Down
==>
begin
  top[b].mode := Refill;
end;

rule "refill done"
  top[b].mode = Refill & top[b].fill > 0
==>
begin
  top[b].mode := Forward;
end;
endruleset;

-- Properties

invariant "a held command can still reach its threshold row"
  Release | (forall b : Block do top[b].held.valid -> top[b].armed end);

invariant "at most one decision owed to each block"
  Release | (forall b : Block do !(top[b].held.valid & top[b].lane_pending.valid) end);

liveness "the leader can commit" committed | !CommitLiveness;
