-- ============================================================================
-- ats_messages.m : ATS message rules of the tracer
-- ============================================================================

const
  PAGES     : 2;
  TAGS      : 2;
  ITAGS     : 2;
  NUMBERS   : 3;
  CAM_DEPTH : 2;
  REQUESTS  : 4;                     -- invalidation requests in one run

type
  page_t   : 0 .. PAGES - 1;
  tag_t    : 0 .. TAGS - 1;
  itag_t   : 0 .. ITAGS - 1;
  number_t : 0 .. NUMBERS - 1;
  slot_t   : 0 .. CAM_DEPTH - 1;
  range_t  : 1 .. 3;                 -- 1 page 0, 2 page 1, 3 both

  verdict_t : enum { V_PASS, V_UNTRACKED, V_UNRESOLVED, V_NOT_TRANSLATED,
                     V_STALE, V_ITAG_REUSE, V_UNEXPECTED_INV };

  way_t : enum { S_INVALID, S_VALID, S_STALE, S_PENDING };

  -- ==========================================================================
  -- Tracer tables
  -- ==========================================================================

  -- mirror way of one page and its index record
  entry_t : record
    state   : way_t;
    number  : number_t;
    live    : boolean;
    evicted : boolean;
  end;

  tracker_entry_t : record
    valid     : boolean;
    page      : page_t;
    overtaken : boolean;               -- a number was freed since the request
  end;

  number_state_t : enum { N_FREE, N_MARKING, N_CLOSED };

  inv_number_t : record
    state   : number_state_t;
    itag    : itag_t;
    covers  : range_t;
    shared  : boolean;                 -- one of its records is covered by another number
    marked  : array [page_t] of boolean;
    retired : array [page_t] of boolean;
  end;

  cam_entry_t : record
    valid   : boolean;
    done    : boolean;                 -- read completed, kept for the pass
    suspect : boolean;                 -- row ahead of an early completion
    tag     : tag_t;
    page    : page_t;
    mask    : array [itag_t] of boolean;
    reported : boolean;                -- one ordering report per read
    owed    : boolean;                 -- reference: an ordering violation is due
    excused : boolean;                 -- reference: a late report may be false
  end;

  -- ==========================================================================
  -- Reference
  -- ==========================================================================

  ref_kind_t : enum { R_IDLE, R_TRANSLATION, R_READ };

  ref_tag_t : record
    kind    : ref_kind_t;
    page    : page_t;
    covered : array [itag_t] of boolean;
    revoked : boolean;
    mask    : array [itag_t] of boolean;
  end;

  ref_page_t : record
    held    : boolean;
    revoked : boolean;
    covered : array [itag_t] of boolean;
  end;

var
  tracker        : array [tag_t] of tracker_entry_t;
  mirror         : array [page_t] of entry_t;
  itag_open      : array [itag_t] of boolean;
  itag_untracked : array [itag_t] of boolean;
  itag_partial   : array [itag_t] of boolean;   -- first of two completions seen
  itag_number    : array [itag_t] of number_t;
  numbers        : array [number_t] of inv_number_t;
  pass_row       : page_t;
  cam            : array [slot_t] of cam_entry_t;

  ref_tag        : array [tag_t] of ref_tag_t;
  ref_page       : array [page_t] of ref_page_t;
  ref_open       : array [itag_t] of boolean;
  ref_untracked  : array [itag_t] of boolean;
  ref_partial    : array [itag_t] of boolean;
  requests       : 0 .. REQUESTS;

-- ============================================================================
-- Helpers
-- ============================================================================

function covers(r : range_t; p : page_t) : boolean;
begin
  return r = 3 | r = p + 1;
end;

function in_open_range(p : page_t) : boolean;
begin
  return exists n : number_t do
    numbers[n].state != N_FREE & covers(numbers[n].covers, p)
  endexists;
end;

-- row not yet reached by the pass of a closed, unfinished invalidation
function ahead_of_closed(p : page_t) : boolean;
begin
  return exists n : number_t do
    numbers[n].state = N_CLOSED & !numbers[n].marked[p]
  endexists;
end;

procedure free_number(n : number_t);
begin
  undefine numbers[n];
  numbers[n].state := N_FREE;
end;

procedure free_slot(k : slot_t);
begin
  if cam[k].owed then error "ordering violation never reported"; end;
  undefine cam[k];
  cam[k].valid := false;
end;

procedure report_order(k : slot_t);
begin
  if cam[k].reported then return; end;
  cam[k].reported := true;
  if !cam[k].owed & !cam[k].excused then
    error "ordering violation that the reference does not have";
  end;
  cam[k].owed := false;
end;

procedure expect(got : verdict_t; want : verdict_t; untracked_ok : boolean);
begin
  if got = want then return; end;
  if got = V_UNRESOLVED & (want = V_PASS | want = V_STALE) then return; end;
  if got = V_UNTRACKED & untracked_ok then return; end;
  if got = V_PASS & want = V_STALE then error "V_PASS where the reference says V_STALE"; end;
  if got = V_STALE & want = V_PASS then error "V_STALE where the reference says V_PASS"; end;
  if got = V_UNTRACKED then error "V_UNTRACKED without a reason"; end;
  if got = V_UNEXPECTED_INV then error "V_UNEXPECTED_INV for an outstanding ITag"; end;
  error "verdict differs from the reference";
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate
begin
  for t : tag_t do
    undefine tracker[t];
    tracker[t].valid := false;
    undefine ref_tag[t];
    ref_tag[t].kind := R_IDLE;
  end;
  for p : page_t do
    undefine mirror[p].number;
    mirror[p].state := S_INVALID;
    mirror[p].live := false;
    mirror[p].evicted := false;
    ref_page[p].held := false;
    ref_page[p].revoked := false;
    for i : itag_t do ref_page[p].covered[i] := false; end;
  end;
  for i : itag_t do
    itag_open[i] := false;
    itag_untracked[i] := false;
    itag_partial[i] := false;
    undefine itag_number[i];
    ref_open[i] := false;
    ref_untracked[i] := false;
    ref_partial[i] := false;
  end;
  for n : number_t do free_number(n); end;
  for k : slot_t do
    undefine cam[k];
    cam[k].valid := false;
  end;
  pass_row := 0;
  requests := 0;
end;

-- ============================================================================
-- Translation request, device to host
-- ============================================================================

-- Tag 0 carries reads and tag 1 translation requests, all of page 0, which
-- keeps the state space under five minutes. Page 1 is the row that a range
-- may leave out. A tag is never shared by both kinds in flight, and a request
-- on an outstanding tag is left to the tracker's own testbench cases.
ruleset t : tag_t; p : page_t do
  rule "translation request"
    t = TAGS - 1 & p = 0 & ref_tag[t].kind = R_IDLE
  ==>
  begin
    -- reference
    ref_tag[t].kind := R_TRANSLATION;
    ref_tag[t].page := p;
    ref_tag[t].revoked := false;
    for i : itag_t do ref_tag[t].covered[i] := false; end;

    -- tracer
    if tracker[t].valid then error "translation request on an outstanding tag"; end;
    tracker[t].valid := true;
    tracker[t].page := p;
    tracker[t].overtaken := false;
  end;
end;

-- ============================================================================
-- Translation completion, host to device
-- ============================================================================

ruleset t : tag_t do
  rule "translation completion"
    ref_tag[t].kind = R_TRANSLATION
  ==>
  var p : page_t;
  begin
    -- reference
    p := ref_tag[t].page;
    ref_page[p].held := true;
    ref_page[p].revoked := ref_tag[t].revoked;
    for i : itag_t do ref_page[p].covered[i] := ref_tag[t].covered[i]; end;
    undefine ref_tag[t];
    ref_tag[t].kind := R_IDLE;

    -- tracer
    if !tracker[t].valid then error "translation completion taken for a read completion"; end;
    p := tracker[t].page;

    -- Fills into a range that is still being marked or retired are dropped,
    -- because the pass cannot tell their age.
    if in_open_range(p) | tracker[t].overtaken then
      undefine mirror[p].number;
      mirror[p].state := S_INVALID;
      mirror[p].live := false;
      mirror[p].evicted := true;
    else
      switch mirror[p].state
        case S_INVALID, S_VALID, S_STALE:
          mirror[p].state := S_VALID;
          mirror[p].live := true;
        case S_PENDING:
          error "fill over a pending record";
      end;
    end;

    undefine tracker[t];
    tracker[t].valid := false;
  end;
end;

-- ============================================================================
-- Translated read, device to host
-- ============================================================================

ruleset t : tag_t; p : page_t do
  rule "translated read"
    t = 0 & p = 0 & ref_tag[t].kind != R_TRANSLATION
  ==>
  var want     : verdict_t;
      got      : verdict_t;
      ref_mask : array [itag_t] of boolean;
      mask     : array [itag_t] of boolean;
      slot     : slot_t;
      found    : boolean;
      full     : boolean;
      n        : number_t;
  begin
    -- reference
    for i : itag_t do ref_mask[i] := false; end;
    if !ref_page[p].held then
      want := V_NOT_TRANSLATED;
    elsif ref_page[p].revoked then
      want := V_STALE;
    else
      want := V_PASS;
      for i : itag_t do ref_mask[i] := ref_page[p].covered[i]; end;
    end;

    -- lookup
    for i : itag_t do mask[i] := false; end;
    switch mirror[p].state
      case S_INVALID:
        got := mirror[p].evicted ? V_UNTRACKED : V_NOT_TRANSLATED;
      case S_VALID:
        got := ahead_of_closed(p) ? V_UNRESOLVED : V_PASS;
      case S_PENDING:
        n := mirror[p].number;
        if numbers[n].state = N_CLOSED then
          got := V_STALE;
        elsif numbers[n].shared | ahead_of_closed(p) then
          got := V_UNRESOLVED;
        else
          got := V_PASS;
          mask[numbers[n].itag] := true;
        end;
      case S_STALE:
        got := V_STALE;
    end;

    -- The previous read with this tag is replaced. Its completion was not seen,
    -- so nothing can be said about its order.
    undefine ref_tag[t];
    ref_tag[t].kind := R_IDLE;
    for k : slot_t do
      if cam[k].valid & !cam[k].done & cam[k].tag = t then
        cam[k].owed := false;
        free_slot(k);
      end;
    end;

    -- CAM insert
    full := false;
    if got = V_PASS then
      found := false;
      for k : slot_t do
        if !found & !cam[k].valid then
          slot := k;
          found := true;
        end;
      end;
      if found then
        cam[slot].valid := true;
        cam[slot].done := false;
        cam[slot].suspect := false;
        cam[slot].owed := false;
        cam[slot].excused := false;
        cam[slot].reported := false;
        cam[slot].tag := t;
        cam[slot].page := p;
        for i : itag_t do cam[slot].mask[i] := mask[i]; end;
        ref_tag[t].kind := R_READ;
        ref_tag[t].page := p;
        for i : itag_t do ref_tag[t].mask[i] := ref_mask[i]; end;
      else
        got := V_UNTRACKED;
        full := true;
      end;
    end;

    expect(got, want, mirror[p].evicted | full);
  end;
end;

-- ============================================================================
-- Read completion, host to device
-- ============================================================================

ruleset t : tag_t do
  rule "read completion"
    ref_tag[t].kind = R_READ
  ==>
  begin
    undefine ref_tag[t];
    ref_tag[t].kind := R_IDLE;

    if tracker[t].valid then error "read completion taken for a translation completion"; end;
    -- a suspect read keeps its slot until the pass reaches its row
    for k : slot_t do
      if cam[k].valid & !cam[k].done & cam[k].tag = t then
        if cam[k].suspect then
          cam[k].done := true;
          for i : itag_t do cam[k].mask[i] := false; end;
        else
          free_slot(k);
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Invalidation request, host to device
-- ============================================================================

ruleset i : itag_t; r : range_t do
  rule "invalidation request"
    requests < REQUESTS
  ==>
  var want  : verdict_t;
      got   : verdict_t;
      free  : number_t;
      found : boolean;
  begin
    requests := requests + 1;

    -- tracer
    if itag_open[i] | itag_untracked[i] then
      got := V_ITAG_REUSE;
    else
      found := false;
      for n : number_t do
        if !found & numbers[n].state = N_FREE then
          free := n;
          found := true;
        end;
      end;
      if found then
        got := V_PASS;
        itag_open[i] := true;
        itag_number[i] := free;
        numbers[free].state := N_MARKING;
        numbers[free].itag := i;
        numbers[free].covers := r;
        numbers[free].shared := false;
        for p : page_t do
          numbers[free].marked[p] := false;
          numbers[free].retired[p] := false;
        end;
      else
        got := V_UNTRACKED;
        itag_untracked[i] := true;
      end;
    end;

    -- reference, which loses an untracked invalidation as the tracer does
    if ref_open[i] then
      want := V_ITAG_REUSE;
    else
      want := V_PASS;
      ref_open[i] := true;
      ref_untracked[i] := got = V_UNTRACKED;
      if got = V_PASS then
        for t : tag_t do
          if ref_tag[t].kind = R_TRANSLATION & covers(r, ref_tag[t].page) then
            ref_tag[t].covered[i] := true;
          end;
          if ref_tag[t].kind = R_READ & covers(r, ref_tag[t].page) then
            ref_tag[t].mask[i] := true;
          end;
        end;
        for p : page_t do
          if covers(r, p) & ref_page[p].held & !ref_page[p].revoked then
            ref_page[p].covered[i] := true;
          end;
        end;
      end;
    end;

    expect(got, want, true);
  end;
end;

-- ============================================================================
-- Invalidation completion, device to host
-- ============================================================================

-- The completion count c of the first completion of an ITag says how many
-- close it. A count of 2 is sent for ITag 0 only, to stay under five minutes.
ruleset i : itag_t; c : 1 .. 2 do
  rule "invalidation completion"
    c = 1 | i = 0
  ==>
  var want  : verdict_t;
      got   : verdict_t;
      n     : number_t;
      waits : boolean;                 -- the first of two completions
  begin
    -- reference
    waits := false;
    if !ref_open[i] then
      want := V_UNEXPECTED_INV;
    elsif !ref_partial[i] & c = 2 then
      ref_partial[i] := true;
      waits := true;
      want := ref_untracked[i] ? V_UNTRACKED : V_PASS;
    elsif ref_untracked[i] then
      want := V_UNTRACKED;
    else
      want := V_PASS;
      for t : tag_t do
        if ref_tag[t].kind = R_TRANSLATION & ref_tag[t].covered[i] then
          ref_tag[t].revoked := true;
        end;
        if ref_tag[t].kind = R_READ & ref_tag[t].mask[i] then
          for k : slot_t do
            if cam[k].valid & !cam[k].done & cam[k].tag = t & !cam[k].reported then
              cam[k].owed := true;
            end;
          end;
        end;
        if ref_tag[t].kind != R_IDLE then
          ref_tag[t].covered[i] := false;
          ref_tag[t].mask[i] := false;
        end;
      end;
      for p : page_t do
        if ref_page[p].covered[i] then
          ref_page[p].revoked := true;
          ref_page[p].covered[i] := false;
        end;
      end;
    end;
    if !waits then
      ref_open[i] := false;
      ref_untracked[i] := false;
      ref_partial[i] := false;
    end;

    -- tracer
    if (itag_open[i] | itag_untracked[i]) & !itag_partial[i] & c = 2 then
      itag_partial[i] := true;
      got := itag_untracked[i] ? V_UNTRACKED : V_PASS;
    elsif itag_untracked[i] then
      got := V_UNTRACKED;
      itag_untracked[i] := false;
      itag_partial[i] := false;
    elsif !itag_open[i] then
      got := V_UNEXPECTED_INV;
    else
      itag_partial[i] := false;
      got := V_PASS;
      n := itag_number[i];
      itag_open[i] := false;
      undefine itag_number[i];
      numbers[n].state := N_CLOSED;
      for k : slot_t do
        -- one suspect bit serves every early completion, so a second one may
        -- give a false late report
        if cam[k].valid & cam[k].suspect then
          cam[k].excused := true;
        end;
        if cam[k].valid & cam[k].mask[i] then
          report_order(k);
          cam[k].mask[i] := false;
        elsif cam[k].valid & !cam[k].done & !numbers[n].marked[cam[k].page] then
          cam[k].suspect := true;
        end;
      end;
    end;

    expect(got, want, false);
  end;
end;

-- ============================================================================
-- Invalidation pass, one row a step
-- ============================================================================

rule "pass"
  exists n : number_t do numbers[n].state != N_FREE endexists
==>
var p    : page_t;
    late : boolean;
    done : boolean;
begin
  p := pass_row;

  -- marking
  for n : number_t do
    if numbers[n].state = N_MARKING & !numbers[n].marked[p] then
      numbers[n].marked[p] := true;
      -- CAM reads on the row are marked even when a dropped fill has killed the record
      if covers(numbers[n].covers, p) then
        for k : slot_t do
          if cam[k].valid & !cam[k].done & cam[k].page = p then
            cam[k].mask[numbers[n].itag] := true;
          end;
        end;
      end;
      if covers(numbers[n].covers, p) & mirror[p].live then
        switch mirror[p].state
          case S_VALID:
            mirror[p].state := S_PENDING;
            mirror[p].number := n;
          case S_PENDING:
            numbers[mirror[p].number].shared := true;
          else
            error "live record that is neither valid nor pending";
        end;
      end;
    end;
  end;

  -- retiring
  late := false;
  for n : number_t do
    if numbers[n].state = N_CLOSED & !numbers[n].retired[p] then
      if covers(numbers[n].covers, p) & !numbers[n].marked[p] then
        late := true;
      end;
      if mirror[p].live & covers(numbers[n].covers, p) then
        undefine mirror[p].number;
        mirror[p].state := S_STALE;
        mirror[p].live := false;
      end;
      numbers[n].marked[p] := true;
      numbers[n].retired[p] := true;
    end;
  end;

  -- late ordering violations
  for k : slot_t do
    if cam[k].valid & cam[k].page = p & cam[k].suspect then
      if late then report_order(k); end;
      cam[k].suspect := false;
      if cam[k].done then free_slot(k); end;
    end;
  end;

  -- free retired numbers
  for n : number_t do
    if numbers[n].state = N_CLOSED then
      done := forall q : page_t do numbers[n].retired[q] end;
      if done then
        free_number(n);
        for t : tag_t do
          if tracker[t].valid then tracker[t].overtaken := true; end;
        end;
      end;
    end;
  end;

  pass_row := (p + 1) % PAGES;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one number per open ITag"
  forall i : itag_t do forall j : itag_t do
    (i != j & itag_open[i] & itag_open[j]) -> itag_number[i] != itag_number[j]
  end end;

invariant "open ITag owns its number"
  forall i : itag_t do
    itag_open[i] -> (numbers[itag_number[i]].state = N_MARKING
                     & numbers[itag_number[i]].itag = i)
  end;

invariant "pending record holds a number in use"
  forall p : page_t do
    mirror[p].state = S_PENDING -> numbers[mirror[p].number].state != N_FREE
  end;

invariant "one outstanding read per tag"
  forall j : slot_t do forall k : slot_t do
    (j != k & cam[j].valid & cam[k].valid & !cam[j].done & !cam[k].done)
      -> cam[j].tag != cam[k].tag
  end end;

invariant "tracker agrees with the reference"
  forall t : tag_t do
    tracker[t].valid = (ref_tag[t].kind = R_TRANSLATION)
  end;

-- The pass runs while any number is in use and frees a closed number within
-- one round, so these two rule out a slot that is never freed.
invariant "kept read waits for a closed number"
  forall k : slot_t do
    (cam[k].valid & (cam[k].done | cam[k].suspect))
      -> exists n : number_t do
           numbers[n].state = N_CLOSED & !numbers[n].retired[cam[k].page]
         endexists
  end;

invariant "closed number has a row left"
  forall n : number_t do
    numbers[n].state = N_CLOSED -> exists p : page_t do !numbers[n].retired[p] endexists
  end;
