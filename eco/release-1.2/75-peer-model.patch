--- a/model/skp_peer.m
+++ b/model/skp_peer.m
@@ -25,16 +25,46 @@
   -- check that the leader can always commit again, which costs time
   CommitLiveness : true;
 
+  -- a block that relocks alone sends the relock code, and its partner relocks too
+  RelockCode : false;
+
+  -- relock on a rise of the partner's code, or on its level when false
+  CodeRise : true;
+
+  -- the code falls in the first cycle of REFILL, or a cycle later when false
+  CodeGap : true;
+
+  -- cycles that a block stays in RELOCK at least before it can arm, 0 for any
+  RelockCycles : 0;
+
+  -- fail when the follower's fill leaves its band (ghost fill difference)
+  CheckBand : false;
+
+  -- fill levels in rows at 32 GT/s
+  -- A block that relocks alone forwards at the watermark plus 0 to RefillAbove rows,
+  -- while its partner can be anywhere from BandLow to BandHigh. Two blocks that both
+  -- refill forward at most FillSpread rows apart, and the follower's band allows no more.
+  -- Beyond FillSpread, the block with the higher fill reads one row of the model later
+  -- for every RowsPerHold rows, up to HoldMax rows.
+  Watermark : 4;
+  RefillAbove : 3;
+  BandLow : 0;
+  BandHigh : 8;
+  FillSpread : 1;
+  RowsPerHold : 4;
+
   -- scaled sizes in rows, symbols and core cycles
   RowPeriod : 2;
   SkewMax : 2;
   FillMax : 1;
+  HoldMax : 0;
   Latency : 3;
   Gap : 48;
   MatchWindow : 9;
   CommitDelay : 3;
 
-  WindowRows : SkewMax + FillMax;
+  WindowRows : SkewMax + HoldMax + FillMax;
+  DifferenceMax : BandHigh + FillSpread + Watermark + RefillAbove;
 
   -- gaps between sets: below 2 + CloseSpan symbols, or Gap - Slack and more
   CloseSpan : 4;
@@ -56,6 +86,7 @@
   SymbolIndex : 0..Symbols - 1;
   Slot : 0..1;
   Distance : 0..Gap;
+  Difference : -DifferenceMax..DifferenceMax;
   Age : 0..MatchWindow;
 
   Row : record
@@ -72,6 +103,11 @@
     orphan : boolean;
   end;
 
+  Code : record
+    valid : boolean;
+    answering : boolean;
+  end;
+
   Mark : record
     valid : boolean;
     row : RowReference;
@@ -82,7 +118,8 @@
   Top : record
     mode : Mode;
     skew : 0..SkewMax;
-    fill : 0..FillMax;
+    hold : 0..HoldMax;
+    fill : 0..HoldMax + FillMax;
     since : Distance;
     parity : boolean;
     armed : boolean;
@@ -90,6 +127,11 @@
     owed : boolean;
     lane_parity : boolean;
     lane_pending : Command;
+    sending_code : boolean;
+    answering : boolean;
+    relock_age : 0..RelockCycles;
+    code_last : boolean;
+    refill_start : boolean;
   end;
 
 var
@@ -100,6 +142,12 @@
   marks : array [1..Latency] of Mark;
   commits : array [1..Latency] of Command;
 
+  -- relock code on its way to each block
+  codes : array [Block] of array [1..Latency] of Code;
+
+  -- follower's fill less the leader's after a relock alone (ghost)
+  fill_difference : Difference;
+
   -- leader's match of its last eligible set
   stored : Mark;
   stored_age : Age;
@@ -242,6 +290,8 @@
 begin
   theirs := line[r].edit[other(b)][k];
   cover "both blocks make the same edit" (theirs = result & (result = Add | result = Remove));
+  cover "both blocks make the same edit after a relock on the code"
+    !RelockCode | (flushes_left = 0 & theirs = result & (result = Add | result = Remove));
   cover "one block edits a set that the other skipped or left after a flush"
     Flushes = 0 | ((theirs = Orphan & (result = Keep | result = Skipped)) | (result = Orphan & (theirs = Keep | theirs = Skipped)));
   assert line[r].edit[b][k] = Unread "set start passed twice";
@@ -290,6 +340,12 @@
   return (Gap - top[Leader].since) / Symbols;
 end;
 
+procedure clear_code(var code : Code);
+begin
+  code.valid := false;
+  undefine code.answering;
+end;
+
 procedure make_orphan(var command : Command);
 begin
   if command.valid then
@@ -297,6 +353,113 @@
   endif;
 end;
 
+-- Clear block b, its lanes and its unread rows
+procedure flush(b : Block);
+begin
+  skip_rows(b, top[b].skew, top[b].fill);
+  top[b].mode := Flushed;
+  reset_top(b);
+  if RelockCycles > 0 then
+    top[b].relock_age := 0;
+  endif;
+  if b = Leader then
+    clear_mark(stored);
+    undefine stored_age;
+    clear_look();
+    outstanding := false;
+    sent := false;
+    undefine sent_count;
+  else
+    if !isundefined(look_age) then
+      match_orphan := true;
+    endif;
+    if stored.valid then
+      stored.orphan := true;
+    endif;
+    for i := 1 to Latency do
+      if marks[i].valid then
+        marks[i].orphan := true;
+      endif;
+    endfor;
+  endif;
+
+  -- the partner's decision in flight, or made on a set still ahead of this block, loses its counterpart
+  for r := 0 to WindowRows - 1 do
+    for j := 0 to 1 do
+      if j < starts(r) then
+        if FlushCostsOneSet & line[r].edit[b][j] = Unread
+           & (line[r].edit[other(b)][j] = Add | line[r].edit[other(b)][j] = Remove) then
+          line[r].edit[other(b)][j] := Orphan;
+        endif;
+      endif;
+    endfor;
+  endfor;
+  make_orphan(top[other(b)].held);
+  make_orphan(top[other(b)].lane_pending);
+  for i := 1 to Latency do
+    make_orphan(commits[i]);
+  endfor;
+end;
+
+-- Set the fill difference that a relock of block b leaves, and the hold that it gives
+-- A partner that forwards can be anywhere in its band. A partner that refills or relocks
+-- restarts by the same rule as block b, so the two end within FillSpread.
+procedure restart_offset(b : Block; follower_high : boolean);
+var lowest : Difference; highest : Difference; difference : -3 * DifferenceMax..3 * DifferenceMax;
+begin
+  if CheckBand | HoldMax > 0 then
+    top[b].hold := 0;
+    if top[other(b)].mode = Forward then
+      if isundefined(fill_difference) then
+        lowest := -FillSpread;
+        highest := FillSpread;
+      else
+        lowest := fill_difference;
+        highest := fill_difference;
+      endif;
+      if b = Follower & follower_high then
+        difference := Watermark + RefillAbove - BandLow;
+      elsif b = Follower then
+        difference := Watermark - BandHigh;
+      elsif follower_high then
+        difference := BandHigh + highest - Watermark;
+      else
+        difference := BandLow + lowest - Watermark - RefillAbove;
+      endif;
+      if difference > DifferenceMax then
+        difference := DifferenceMax;
+      elsif difference < -DifferenceMax then
+        difference := -DifferenceMax;
+      endif;
+      fill_difference := difference;
+
+      -- hold the reads of the block with the higher fill
+      if difference > FillSpread then
+        difference := (difference - FillSpread + RowsPerHold - 1) / RowsPerHold;
+        if difference > HoldMax then
+          difference := HoldMax;
+        endif;
+        if top[Follower].hold < difference then
+          top[Follower].hold := difference;
+        endif;
+      elsif difference < -FillSpread then
+        difference := (-difference - FillSpread + RowsPerHold - 1) / RowsPerHold;
+        if difference > HoldMax then
+          difference := HoldMax;
+        endif;
+        if top[Leader].hold < difference then
+          top[Leader].hold := difference;
+        endif;
+      endif;
+    else
+      undefine fill_difference;
+      if top[other(b)].mode = Flushed | top[other(b)].mode = Down then
+        top[other(b)].hold := 0;
+      endif;
+    endif;
+  endif;
+end;
+
 -- Initial state
 
 ruleset leader_skew : 0..SkewMax; follower_skew : 0..SkewMax do
@@ -318,7 +481,17 @@
   for b : Block do
     top[b].mode := Refill;
     reset_top(b);
+    top[b].hold := 0;
+    top[b].sending_code := false;
+    top[b].answering := false;
+    undefine top[b].relock_age;
+    top[b].code_last := false;
+    top[b].refill_start := false;
+    for i := 1 to Latency do
+      clear_code(codes[b][i]);
+    endfor;
   endfor;
+  undefine fill_difference;
   top[Leader].skew := leader_skew;
   top[Follower].skew := follower_skew;
   for i := 1 to Latency do
@@ -341,12 +514,12 @@
 ruleset pattern : 0..Patterns; read_leader : boolean; read_follower : boolean; choice : 0..2 do
 rule "cycle"
   pattern_ok(pattern)
-  & (read_leader -> (top[Leader].mode = Forward & top[Leader].fill > 0))
-  & (read_follower -> (top[Follower].mode = Forward & top[Follower].fill > 0))
-  & ((phase = 0 & top[Leader].mode = Forward & top[Leader].fill = FillMax) -> read_leader)
-  & ((phase = 0 & top[Follower].mode = Forward & top[Follower].fill = FillMax) -> read_follower)
-  & !(phase = 0 & top[Leader].mode = Refill & top[Leader].fill = FillMax)
-  & !(phase = 0 & top[Follower].mode = Refill & top[Follower].fill = FillMax)
+  & (read_leader -> (top[Leader].mode = Forward & top[Leader].fill > top[Leader].hold))
+  & (read_follower -> (top[Follower].mode = Forward & top[Follower].fill > top[Follower].hold))
+  & ((phase = 0 & top[Leader].mode = Forward & top[Leader].fill >= top[Leader].hold + FillMax) -> read_leader)
+  & ((phase = 0 & top[Follower].mode = Forward & top[Follower].fill >= top[Follower].hold + FillMax) -> read_follower)
+  & !(phase = 0 & top[Leader].mode = Refill & top[Leader].fill >= top[Leader].hold + FillMax)
+  & !(phase = 0 & top[Follower].mode = Refill & top[Follower].fill >= top[Follower].hold + FillMax)
   & (choice = 0 | decision_point())
 ==>
 var
@@ -377,13 +550,26 @@
   decide : boolean;
   commit_now : boolean;
   set_read : boolean;
+  dropped : boolean;
+  code_in : array [Block] of Code;
+  rise : boolean;
 begin
   mark_in := marks[Latency];
   commit_in := commits[Latency];
+  for b : Block do
+    code_in[b] := codes[b][Latency];
+  endfor;
+
+  -- the follower copies every edit of the leader, so its fill keeps its offset
+  assert !CheckBand | isundefined(fill_difference)
+         | top[Leader].mode != Forward | top[Follower].mode != Forward
+         | (fill_difference >= -FillSpread & fill_difference <= FillSpread)
+    "follower's fill leaves its band";
   clear_mark(new_mark);
   clear_command(new_commit);
   committed := false;
   decide := false;
+  dropped := false;
 
   -- decide at any time (release 1.0)
   if Release & top[Leader].mode = Forward & !outstanding & late_enough() & choice != 0 then
@@ -596,6 +782,7 @@
         commit_now := true;
       elsif !matched & look_age >= MatchWindow then
         -- no mark within the window
+        dropped := true;
         for i := 1 to Latency - 1 do
           assert !(marks[i].valid & !isundefined(marks[i].row) & !isundefined(look_row)
                    & marks[i].row = look_row & marks[i].slot = look_slot)
@@ -652,6 +839,10 @@
     endif;
   endif;
 
+  -- ERRORS.skp_unmatched
+  cover "leader drops an eligible set unmatched while the follower shows relock_done"
+    !RelockCode | (dropped & (top[Follower].mode = Refill | top[Follower].mode = Forward));
+
   -- release 1.0 leader: latch the decision for the next row
   if decide then
     top[Leader].held.valid := true;
@@ -686,9 +877,21 @@
   for i := Latency to 2 by -1 do
     marks[i] := marks[i - 1];
     commits[i] := commits[i - 1];
+    for b : Block do
+      codes[b][i] := codes[b][i - 1];
+    endfor;
   endfor;
   marks[1] := new_mark;
   commits[1] := new_commit;
+  for b : Block do
+    clear_code(codes[b][1]);
+    if top[other(b)].sending_code
+       & (top[other(b)].mode = Flushed | top[other(b)].mode = Down | top[other(b)].refill_start) then
+      codes[b][1].valid := true;
+      codes[b][1].answering := top[other(b)].answering;
+    endif;
+  endfor;
+  assert !(new_commit.valid & codes[Follower][1].valid) "leader sends a commit and the relock code together";
 
   -- a row arrives every RowPeriod cycles
   if phase = 0 then
@@ -764,72 +967,76 @@
 
   phase := (phase + 1) % RowPeriod;
   for b : Block do
+    if top[b].refill_start then
+      top[b].refill_start := false;
+      top[b].sending_code := false;
+      top[b].answering := false;
+    endif;
     if top[b].mode = Flushed then
       top[b].mode := Down;
+    elsif top[b].mode = Down & RelockCycles > 0 then
+      if top[b].relock_age < RelockCycles then
+        top[b].relock_age := top[b].relock_age + 1;
+      endif;
+    endif;
+  endfor;
+
+  -- relock on a rise of the partner's code, as on a lane reset
+  -- A block in RELOCK ignores the code. Only a rise counts, so that a block that leaves
+  -- RELOCK while its partner still sends the code does not relock again.
+  for b : Block do
+    rise := code_in[b].valid & (!top[b].code_last | !CodeRise);
+    top[b].code_last := code_in[b].valid;
+    cover "a block relocks on its partner's code"
+      !RelockCode | (rise & (top[b].mode = Refill | top[b].mode = Forward));
+    cover "a block in RELOCK ignores its partner's code"
+      !RelockCode | (rise & (top[b].mode = Flushed | top[b].mode = Down));
+    if RelockCode & rise & (top[b].mode = Refill | top[b].mode = Forward) then
+      assert !code_in[b].answering "a block relocks again on the answer to its own code";
+      restart_offset(b, false);
+      flush(b);
+      top[b].sending_code := true;
+      top[b].answering := true;
     endif;
   endfor;
 end;
 endruleset;
 
--- Flush of one block alone
+-- Relock of one block alone
 
-ruleset b : Block do
+ruleset b : Block; follower_high : boolean do
 rule "flush"
-  flushes_left > 0 & top[b].mode != Flushed & top[b].mode != Down
+  flushes_left > 0 & top[b].mode != Flushed & top[b].mode != Down & !top[b].refill_start
+  & (follower_high -> (CheckBand | HoldMax > 0))
 ==>
 begin
   flushes_left := flushes_left - 1;
-  skip_rows(b, top[b].skew, top[b].fill);
-  top[b].mode := Flushed;
-  reset_top(b);
-  if b = Leader then
-    clear_mark(stored);
-    undefine stored_age;
-    clear_look();
-    outstanding := false;
-    sent := false;
-    undefine sent_count;
-  else
-    if !isundefined(look_age) then
-      match_orphan := true;
-    endif;
-    if stored.valid then
-      stored.orphan := true;
-    endif;
-    for i := 1 to Latency do
-      if marks[i].valid then
-        marks[i].orphan := true;
-      endif;
-    endfor;
-  endif;
-
-  -- the partner's decision in flight, or made on a set still ahead of this block, loses its counterpart
-  for r := 0 to WindowRows - 1 do
-    for j := 0 to 1 do
-      if j < starts(r) then
-        if FlushCostsOneSet & line[r].edit[b][j] = Unread
-           & (line[r].edit[other(b)][j] = Add | line[r].edit[other(b)][j] = Remove) then
-          line[r].edit[other(b)][j] := Orphan;
-        endif;
-      endif;
-    endfor;
-  endfor;
-  make_orphan(top[other(b)].held);
-  make_orphan(top[other(b)].lane_pending);
-  for i := 1 to Latency do
-    make_orphan(commits[i]);
-  endfor;
+  restart_offset(b, follower_high);
+  flush(b);
+  top[b].sending_code := RelockCode;
+  top[b].answering := false;
 end;
+endruleset;
 
+ruleset b : Block do
 rule "arm"
-  top[b].mode = Down
+  top[b].mode = Down & (RelockCycles = 0 | top[b].relock_age >= RelockCycles)
 ==>
 begin
   top[b].mode := Refill;
+  undefine top[b].relock_age;
+
+  -- A block stays a cycle in REFILL at least, so that a lane reset there shows the
+  -- partner a gap in the code.
+  top[b].refill_start := RelockCode;
+  if CodeGap then
+    top[b].sending_code := false;
+    top[b].answering := false;
+  endif;
 end;
 
 rule "refill done"
-  top[b].mode = Refill & top[b].fill > 0
+  top[b].mode = Refill & top[b].fill > top[b].hold
 ==>
 begin
   top[b].mode := Forward;
@@ -845,3 +1052,5 @@
   Release | (forall b : Block do !(top[b].held.valid & top[b].lane_pending.valid) end);
 
 liveness "the leader can commit" committed | !CommitLiveness;
+
+liveness "both blocks forward again" !RelockCode | (top[Leader].mode = Forward & top[Follower].mode = Forward);
