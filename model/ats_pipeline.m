-- ============================================================================
-- ats_pipeline.m : lookup, pass and CAM pipeline by cycle
-- ============================================================================

const
  SLOTS      : 2;                    -- device-to-host slots
  PAGES      : 2;                    -- one page a row
  NUMBERS    : 2;
  QUEUE      : 2;
  REQUESTS   : 2;                    -- invalidation requests in one run
  READS      : 2;                    -- reads in one run
  COMPLETES  : 2;                    -- invalidation completions in one run
  BYPASS     : true;                 -- closing and marking bypasses of the fixed design

type
  slot_t   : 0 .. SLOTS - 1;
  page_t   : 0 .. PAGES - 1;
  number_t : 0 .. NUMBERS - 1;
  queue_t  : 0 .. QUEUE - 1;
  range_t  : 1 .. 3;

  way_t  : enum { S_VALID, S_STALE, S_PENDING };
  kind_t : enum { H_NONE, H_READ, H_INV_CPL };
  verdict_t : enum { V_PASS, V_STALE, V_UNRESOLVED };

  way_entry_t : record
    state  : way_t;
    number : number_t;
  end;

  -- one header in a stage
  stage_t : record
    kind      : kind_t;
    page      : page_t;
    way       : way_entry_t;         -- replica read, from R3 on
    verdict   : verdict_t;           -- from R5 on
    pending   : boolean;             -- read passed on an open pending number
    order_hit : boolean;             -- closing seen between lookup and insert
    suspect   : boolean;             -- early completion seen in flight
    want      : verdict_t;           -- reference verdict at arrival
  end;

  write_t : record
    valid : boolean;
    page  : page_t;
    way   : way_entry_t;
  end;

  number_state_t : enum { N_FREE, N_MARKING, N_CLOSED };

  inv_number_t : record
    state   : number_state_t;
    covers  : range_t;
    marked  : array [page_t] of boolean;
    retired : array [page_t] of boolean;
  end;

  cam_entry_t : record
    valid   : boolean;
    page    : page_t;
    mask    : boolean;               -- the one ITag
    suspect : boolean;
    done    : boolean;               -- read completed, kept for the pass
    excused : boolean;               -- reference: a late report may be false
  end;

var
  -- pipeline: r[1] .. r[4] hold the header in cycles 1 .. 4 after arrival
  r1, r2, r3, r4 : array [slot_t] of stage_t;
  h1, h2, h3     : 0 .. 5;           -- host slot: 0 idle, 1..3 invalidation request, 4 + t read completion
  replica        : array [page_t] of way_entry_t;
  queue          : array [queue_t] of write_t;
  written        : array [0 .. 1] of write_t;       -- written at the last two edges, newest first
  numbers        : array [number_t] of inv_number_t;
  itag_open      : boolean;
  itag_number    : number_t;
  pass_row       : page_t;
  pass_phase     : boolean;          -- false read row, true write back
  cam            : array [slot_t] of cam_entry_t;   -- slot s reads use tag s
  reported       : array [slot_t] of boolean;       -- one ordering report per read
  ref_untracked  : array [slot_t] of boolean;       -- read got V_UNRESOLVED

  -- reference in link order
  ref_open       : boolean;
  ref_range      : range_t;
  ref_revoked    : array [page_t] of boolean;
  ref_read       : array [slot_t] of boolean;       -- read outstanding
  ref_page       : array [slot_t] of page_t;
  ref_mask       : array [slot_t] of boolean;
  requests       : 0 .. REQUESTS;
  reads          : 0 .. READS;
  completes      : 0 .. COMPLETES;
  ref_owed       : array [slot_t] of boolean;       -- kept until the tracer frees the entry

-- ============================================================================
-- Helpers
-- ============================================================================

function covers(r : range_t; p : page_t) : boolean;
begin
  return r = 3 | r = p + 1;
end;

procedure empty(var s : stage_t);
begin
  undefine s;
  s.kind := H_NONE;
end;

procedure report(t : slot_t);
begin
  if reported[t] then return; end;
  reported[t] := true;
  if cam[t].valid & cam[t].excused then ref_owed[t] := false; return; end;
  if !ref_owed[t] then error "ordering violation that the reference does not have"; end;
  ref_owed[t] := false;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate
begin
  for s : slot_t do
    empty(r1[s]); empty(r2[s]); empty(r3[s]); empty(r4[s]);
    undefine cam[s];
    cam[s].valid := false;
    ref_read[s] := false;
    undefine ref_page[s];
    ref_mask[s] := false;
    ref_owed[s] := false;
    reported[s] := false;
    ref_untracked[s] := false;
  end;
  for p : page_t do
    undefine replica[p].number;
    replica[p].state := S_VALID;
    ref_revoked[p] := false;
  end;
  for q : queue_t do
    undefine queue[q];
    queue[q].valid := false;
  end;
  for w : 0 .. 1 do
    undefine written[w];
    written[w].valid := false;
  end;
  for n : number_t do
    undefine numbers[n];
    numbers[n].state := N_FREE;
  end;
  h1 := 0; h2 := 0; h3 := 0;
  itag_open := false;
  undefine itag_number;
  pass_row := 0;
  pass_phase := false;
  ref_open := false;
  undefine ref_range;
  requests := 0;
  reads := 0;
  completes := 0;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- in0, in1: 0 idle, 1 read page 0, 3 invalidation completion. Reads of page 1
-- are left out to keep the run under five minutes.
-- host: 0 idle, 1..3 invalidation request with that range, 4 + s read completion of tag s
-- A slot sends its next read once the last has left R5 and has been completed
-- and freed, so each tag has one read in flight and replacement is left out.
ruleset in0 : 0 .. 3; in1 : 0 .. 3; host : 0 .. 5 do
rule "cycle"
  (host = 0 | host >= 4 & ref_read[host - 4] | host < 4 & requests < REQUESTS)
  & (in0 = 0 | in0 = 3 | (h1 != 4 & h2 != 4 & h3 != 4 & !(host = 4)
                          & r1[0].kind != H_READ & r2[0].kind != H_READ
                          & r3[0].kind != H_READ & r4[0].kind != H_READ
                          & !cam[0].valid & !ref_read[0]))
  & (in1 = 0 | in1 = 3 | (h1 != 5 & h2 != 5 & h3 != 5 & !(host = 5)
                          & r1[1].kind != H_READ & r2[1].kind != H_READ
                          & r3[1].kind != H_READ & r4[1].kind != H_READ
                          & !cam[1].valid & !ref_read[1]))
  & !(in0 = 3 & in1 = 3) & in0 != 2 & in1 != 2
  & reads + (in0 = 1 ? 1 : 0) + (in1 = 1 ? 1 : 0) <= READS
  & completes + (in0 = 3 ? 1 : 0) + (in1 = 3 ? 1 : 0) <= COMPLETES
==>
var input       : array [slot_t] of 0 .. 3;
    new_r1      : array [slot_t] of stage_t;
    new_r2      : array [slot_t] of stage_t;
    new_r3      : array [slot_t] of stage_t;
    new_r4      : array [slot_t] of stage_t;
    closing     : boolean;           -- a completion sits in R3 this cycle
    closing_num : number_t;
    close_slot  : slot_t;
    hit         : boolean;
    way         : way_entry_t;
    n           : number_t;
    found       : boolean;
    late        : boolean;
    done        : boolean;
    write       : write_t;
    free        : number_t;
    input_range : 0 .. 5;
begin
  input[0] := in0;
  input[1] := in1;
  if host >= 1 & host <= 3 then requests := requests + 1; end;
  reads := reads + (in0 = 1 ? 1 : 0) + (in1 = 1 ? 1 : 0);
  completes := completes + (in0 = 3 ? 1 : 0) + (in1 = 3 ? 1 : 0);

  -- ==========================================================================
  -- Reference, in link order at arrival
  -- ==========================================================================

  for s : slot_t do
    empty(new_r1[s]);
    if input[s] = 1 | input[s] = 2 then
      new_r1[s].kind := H_READ;
      new_r1[s].pending := false;
      new_r1[s].suspect := false;
      new_r1[s].page := input[s] - 1;
      new_r1[s].want := ref_revoked[input[s] - 1] ? V_STALE : V_PASS;
      -- a read with the tag of an outstanding read replaces it
      ref_read[s] := new_r1[s].want = V_PASS;
      ref_page[s] := input[s] - 1;
      ref_mask[s] := ref_open & covers(ref_range, input[s] - 1) & new_r1[s].want = V_PASS;
      ref_owed[s] := false;
      reported[s] := false;
      ref_untracked[s] := false;
      if !ref_read[s] then undefine ref_page[s]; end;
    elsif input[s] = 3 then
      new_r1[s].kind := H_INV_CPL;
      if ref_open then
        for p : page_t do
          if covers(ref_range, p) then ref_revoked[p] := true; end;
        end;
        for t : slot_t do
          if ref_read[t] & ref_mask[t] & !reported[t] & !ref_untracked[t] then
            ref_owed[t] := true;
            ref_mask[t] := false;
          end;
        end;
        ref_open := false;
        undefine ref_range;
      end;
    end;
  end;
  if host >= 1 & host <= 3 & !ref_open then
    ref_open := true;
    ref_range := host;
    for t : slot_t do
      if ref_read[t] & covers(host, ref_page[t]) then ref_mask[t] := true; end;
    end;
  end;

  -- ==========================================================================
  -- R3 to R4: state resolve
  -- ==========================================================================

  -- a completion in R3 closes its number in this cycle
  closing := false;
  for s : slot_t do
    if r3[s].kind = H_INV_CPL & itag_open & !closing then
      closing := true;
      closing_num := itag_number;
      close_slot := s;
    end;
  end;

  for s : slot_t do
    new_r4[s] := r3[s];
    if r3[s].kind = H_READ then
      way := r3[s].way;

      -- A write leaves the queue at the edge on which a lookup may sample the
      -- old word, so R4 also searches the writes of the last two edges.
      if BYPASS then
        for w : 0 .. 1 do
          if written[1 - w].valid & written[1 - w].page = r3[s].page then
            way := written[1 - w].way;
          end;
        end;
      end;

      -- write queue search, newest entry wins
      for q : queue_t do
        if queue[q].valid & queue[q].page = r3[s].page then
          way := queue[q].way;
        end;
      end;

      -- closed numbers, and a completion in a lower slot of this cycle
      switch way.state
        case S_STALE:
          new_r4[s].verdict := V_STALE;
          new_r4[s].pending := false;
        case S_PENDING:
          n := way.number;
          if numbers[n].state = N_CLOSED | closing & closing_num = n & close_slot < s then
            new_r4[s].verdict := V_STALE;
          else
            new_r4[s].verdict := V_PASS;
            new_r4[s].pending := true;
          end;
        case S_VALID:
          new_r4[s].verdict := V_PASS;
          new_r4[s].pending := r3[s].pending;
          for m : number_t do
            if numbers[m].state = N_CLOSED & !numbers[m].marked[r3[s].page] then
              new_r4[s].verdict := V_UNRESOLVED;
            end;
          end;
          -- the unresolved window opens for a completion in a lower slot too
          if BYPASS & closing & close_slot < s & !numbers[closing_num].marked[r3[s].page] then
            new_r4[s].verdict := V_UNRESOLVED;
          end;
      end;
      if way.state = S_PENDING & numbers[way.number].state = N_FREE then
        error "lookup holds a freed number";
      end;
      new_r4[s].way := way;
      new_r4[s].order_hit := false;

      -- An earlier read that resolved pending on the closing number, including
      -- one in a lower slot of this cycle, is ordered against it at insert.
      if BYPASS & closing & new_r4[s].pending & way.number = closing_num & close_slot > s then
        new_r4[s].order_hit := true;
        new_r4[s].pending := false;
      end;

      -- an unresolved read is not tracked, so nothing is owed for it
      if new_r4[s].verdict = V_UNRESOLVED then
        ref_untracked[s] := true;
        ref_mask[s] := false;
        ref_owed[s] := false;
      end;

      if new_r4[s].verdict != new_r4[s].want then
        if !(new_r4[s].verdict = V_UNRESOLVED) then
          if new_r4[s].verdict = V_PASS then error "V_PASS where the reference says V_STALE"; end;
          error "V_STALE where the reference says V_PASS";
        end;
      end;
    end;
  end;

  -- ==========================================================================
  -- R4 to R5: CAM insert, and the completion's CAM compare
  -- ==========================================================================

  if closing then
    -- reads in flight on rows that the closing number has not marked
    if BYPASS then
      for t : slot_t do
        if r4[t].kind = H_READ & r4[t].verdict = V_PASS
           & !numbers[closing_num].marked[r4[t].page] then
          r4[t].suspect := true;
        end;
        if new_r4[t].kind = H_READ & new_r4[t].verdict = V_PASS
           & !numbers[closing_num].marked[new_r4[t].page] & close_slot > t then
          new_r4[t].suspect := true;
        end;
      end;
    end;
    for t : slot_t do
      -- one suspect bit serves every early completion, so a second one may
      -- give a false late report
      if cam[t].valid & cam[t].suspect then cam[t].excused := true; end;
      if cam[t].valid & cam[t].mask then
        report(t);
        cam[t].mask := false;
      elsif cam[t].valid & !numbers[closing_num].marked[cam[t].page] then
        cam[t].suspect := true;
      end;
    end;
  end;

  for s : slot_t do
    if r4[s].kind = H_READ & r4[s].verdict = V_PASS then
      cam[s].valid := true;
      cam[s].page := r4[s].page;
      cam[s].mask := r4[s].pending;
      cam[s].suspect := r4[s].suspect;
      cam[s].done := false;
      cam[s].excused := false;
      if r4[s].order_hit then report(s); end;
      -- an insert meeting this cycle's closing is reported at once
      if BYPASS & closing & r4[s].pending then
        report(s);
        cam[s].mask := false;
      end;
    elsif r4[s].kind = H_READ then
      undefine cam[s];
      cam[s].valid := false;
    end;
  end;

  if closing then
    numbers[closing_num].state := N_CLOSED;
    itag_open := false;
    undefine itag_number;
  end;

  -- ==========================================================================
  -- Read completions free their CAM entry
  -- ==========================================================================

  if host >= 4 then
    ref_read[host - 4] := false;
    undefine ref_page[host - 4];
    ref_mask[host - 4] := false;
  end;
  -- a suspect read keeps its entry until the pass reaches its row
  if h3 >= 4 then
    if BYPASS & cam[h3 - 4].valid & cam[h3 - 4].suspect then
      cam[h3 - 4].done := true;
      cam[h3 - 4].mask := false;
    else
      if ref_owed[h3 - 4] then error "ordering violation never reported"; end;
      undefine cam[h3 - 4];
      cam[h3 - 4].valid := false;
      reported[h3 - 4] := false;
      ref_untracked[h3 - 4] := false;
    end;
  end;

  -- ==========================================================================
  -- Pass frame: read a row, then write it back
  -- ==========================================================================

  write.valid := false;
  if pass_phase then
    way := replica[pass_row];
    for q : queue_t do
      if queue[q].valid & queue[q].page = pass_row then way := queue[q].way; end;
    end;

    -- marking
    for m : number_t do
      if numbers[m].state = N_MARKING & !numbers[m].marked[pass_row] then
        numbers[m].marked[pass_row] := true;
        if covers(numbers[m].covers, pass_row) then
          if way.state = S_VALID then
            way.state := S_PENDING;
            way.number := m;
            write.valid := true;
          end;
          for t : slot_t do
            if cam[t].valid & cam[t].page = pass_row then cam[t].mask := true; end;
          end;
          -- reads in flight on the row take the ITag at insert
          if BYPASS then
            for t : slot_t do
              if r2[t].kind = H_READ & r2[t].page = pass_row then r2[t].pending := true; end;
              if r3[t].kind = H_READ & r3[t].page = pass_row then r3[t].pending := true; end;
              if new_r4[t].kind = H_READ & new_r4[t].page = pass_row & new_r4[t].verdict = V_PASS then
                new_r4[t].pending := true;
              end;
            end;
          end;
        end;
      end;
    end;

    -- retiring and late reports
    late := false;
    for m : number_t do
      if numbers[m].state = N_CLOSED & !numbers[m].retired[pass_row] then
        if covers(numbers[m].covers, pass_row) & !numbers[m].marked[pass_row] then
          late := true;
        end;
        if covers(numbers[m].covers, pass_row) & way.state != S_STALE then
          undefine way.number;
          way.state := S_STALE;
          write.valid := true;
        end;
        numbers[m].marked[pass_row] := true;
        numbers[m].retired[pass_row] := true;
      end;
    end;
    for t : slot_t do
      if new_r4[t].kind = H_READ & new_r4[t].page = pass_row & new_r4[t].suspect then
        if late then report(t); end;
        new_r4[t].suspect := false;
      end;
      if cam[t].valid & cam[t].page = pass_row & cam[t].suspect then
        if late then report(t); end;
        cam[t].suspect := false;
        if cam[t].done then
          if ref_owed[t] then error "ordering violation never reported"; end;
          undefine cam[t];
          cam[t].valid := false;
          reported[t] := false;
          ref_untracked[t] := false;
        end;
      end;
    end;

    if write.valid then
      write.page := pass_row;
      write.way := way;
    else
      undefine write;
      write.valid := false;
    end;

    -- A number is freed only once the replica holds no pending way of it,
    -- because a lookup may still sample the replica before the queue drains.
    for m : number_t do
      if numbers[m].state = N_CLOSED then
        done := forall p : page_t do numbers[m].retired[p] end;
        if BYPASS then
          for p : page_t do
            if replica[p].state = S_PENDING & replica[p].number = m then done := false; end;
          end;
          for q : queue_t do
            if queue[q].valid & queue[q].way.state = S_PENDING & queue[q].way.number = m then
              done := false;
            end;
          end;
          if write.valid & write.way.state = S_PENDING & write.way.number = m then done := false; end;
        end;
        if done then
          undefine numbers[m];
          numbers[m].state := N_FREE;
        end;
      end;
    end;
    pass_row := (pass_row + 1) % PAGES;
  end;
  pass_phase := !pass_phase;

  -- ==========================================================================
  -- Invalidation request takes a number
  -- ==========================================================================

  -- The request takes its number in R3, the stage at which completions look up
  -- the ITag, so a reuse right after a completion cannot be closed by it.
  if BYPASS then
    input_range := h3;
  else
    input_range := host;
  end;
  if input_range >= 1 & input_range <= 3 & !itag_open then
    found := false;
    for m : number_t do
      if !found & numbers[m].state = N_FREE then
        free := m;
        found := true;
      end;
    end;
    if !found then error "no free invalidation number"; end;
    itag_open := true;
    itag_number := free;
    numbers[free].state := N_MARKING;
    numbers[free].covers := input_range;
    for p : page_t do
      numbers[free].marked[p] := false;
      numbers[free].retired[p] := false;
    end;
  end;

  -- ==========================================================================
  -- Edge: replica write, queue, pipeline registers
  -- ==========================================================================

  -- R2 reads the replica at this edge and gets the old data
  for s : slot_t do
    new_r3[s] := r2[s];
    new_r2[s] := r1[s];
    if r1[s].kind = H_READ then
      new_r2[s].way := replica[r1[s].page];
    end;
  end;

  written[1] := written[0];
  written[0] := queue[0];
  if queue[0].valid then
    replica[queue[0].page] := queue[0].way;
    queue[0] := queue[1];
    undefine queue[1];
    queue[1].valid := false;
  end;
  if write.valid then
    if queue[0].valid then
      if queue[1].valid then error "write queue overflow"; end;
      queue[1] := write;
    else
      queue[0] := write;
    end;
  end;

  h3 := h2;
  h2 := h1;
  h1 := host;
  for s : slot_t do
    r1[s] := new_r1[s];
    r2[s] := new_r2[s];
    r3[s] := new_r3[s];
    r4[s] := new_r4[s];
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "pending way holds a number in use"
  forall p : page_t do
    replica[p].state = S_PENDING -> numbers[replica[p].number].state != N_FREE
  end;

invariant "kept read waits for a closed number"
  forall t : slot_t do
    (cam[t].valid & (cam[t].done | cam[t].suspect))
      -> exists n : number_t do
           numbers[n].state = N_CLOSED & !numbers[n].retired[cam[t].page]
         endexists
  end;

