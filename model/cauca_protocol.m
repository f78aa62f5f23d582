-- =============================================================================
-- cauca_protocol.m : message model of one slice and its links
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and variant switches
-- -----------------------------------------------------------------------------

const
  ENTRIES          : 2;
  SLOTS            : 2;
  PAGES            : 2;
  LINES            : 2;
  REQUESTS         : 2;
  SPINE_DEPTH      : 2;
  READ_DEPTH       : 2;

  -- The runner sets these to 0 to repeat a counterexample
  DONE_AFTER_QUEUE : 1;
  RELEASE_ON_COUNT : 1;
  POISON_CLEAR     : 1;

  -- 1 for the line poison change, 0 for the frozen page abort
  LINE_POISON      : 0;

type
  EntryIndex   : 0..ENTRIES-1;
  SlotIndex    : 0..SLOTS-1;
  PageId       : scalarset(PAGES);
  LineIndex    : 0..LINES-1;
  RequestId    : scalarset(REQUESTS);
  ChainIndex   : 0..REQUESTS-1;
  ChainLength  : 0..REQUESTS;
  BeatCount    : 0..LINES;
  ReadCount    : 0..REQUESTS;
  SpineIndex   : 0..SPINE_DEPTH-1;
  SpineLength  : 0..SPINE_DEPTH;
  ReadIndex    : 0..READ_DEPTH-1;
  ReadLength   : 0..READ_DEPTH;
  FetchIndex   : 0..ENTRIES-1;
  FetchLength  : 0..ENTRIES;

  EntryState   : enum { Free, Fetching, Filling, Staged, Installing, Installed,
                        Draining, AbortFilling, AbortDone };
  RequestState : enum { Idle, Queued, Pending };
  RequestKind  : enum { StagedRead, Waiter };

  -- errored is the flash controller's record of an errored beat, used only
  -- by the checks
  LineData : record
    page    : PageId;
    line    : LineIndex;
    errored : boolean;
  end;

  Entry : record
    state  : EntryState;
    page   : PageId;
    first  : LineIndex;
    slot   : SlotIndex;
    beats  : BeatCount;
    chain  : array [ChainIndex] of RequestId;
    length : ChainLength;
    reads  : ReadCount;
  end;

  Slot : record
    busy   : boolean;
    valid  : array [LineIndex] of boolean;
    data   : array [LineIndex] of LineData;
    poison : array [LineIndex] of boolean;
  end;

  Request : record
    state   : RequestState;
    page    : PageId;
    line    : LineIndex;
    kind    : RequestKind;
    entry   : EntryIndex;
    emitted : boolean;
  end;

  Read : record
    request : RequestId;
    entry   : EntryIndex;
    failed  : boolean;
  end;

  Fetch : record
    page  : PageId;
    first : LineIndex;
    owner : EntryIndex;
  end;

  FillBeat : record
    valid : boolean;
    data  : LineData;
    failed : boolean;
    owner : EntryIndex;
  end;

  InstallBeat : record
    valid  : boolean;
    page   : PageId;
    line   : LineIndex;
    data   : LineData;
    poison : boolean;
  end;

  Response : record
    valid   : boolean;
    request : RequestId;
    failed  : boolean;
    data    : LineData;
    aborted : boolean;
    errored : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- Host and DRAM cache
  request      : array [RequestId] of Request;
  ahead        : array [RequestId] of array [RequestId] of boolean;
  cached       : array [PageId] of boolean;

  -- Spine
  spine_queue  : array [SpineIndex] of RequestId;
  spine_length : SpineLength;
  done_pending : boolean;
  done_page    : PageId;
  done_ahead   : SpineLength;

  -- Slice
  entry        : array [EntryIndex] of Entry;
  slot         : array [SlotIndex] of Slot;
  fetch_order  : array [FetchIndex] of EntryIndex;
  fetch_length : FetchLength;
  read_queue   : array [ReadIndex] of Read;
  read_length  : ReadLength;
  install_beat : BeatCount;

  -- Flash controller
  flash_queue  : array [FetchIndex] of Fetch;
  flash_length : FetchLength;
  flash_beat   : BeatCount;
  page_error   : array [EntryIndex] of boolean;

  -- Links
  fill         : FillBeat;
  install      : InstallBeat;
  response     : Response;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function matching(e : EntryIndex) : boolean;
begin
  return entry[e].state = Fetching | entry[e].state = Filling |
         entry[e].state = Staged | entry[e].state = Installing |
         entry[e].state = Installed | entry[e].state = AbortFilling;
end;

function rank(e : EntryIndex; l : LineIndex) : LineIndex;
begin
  return (l + LINES - entry[e].first) % LINES;
end;

function poisoned(e : EntryIndex; l : LineIndex) : boolean;
begin
  return LINE_POISON = 1 & entry[e].state != Fetching & slot[entry[e].slot].poison[l];
end;

function installing() : boolean;
begin
  return exists e : EntryIndex do
    entry[e].state = Installing | entry[e].state = Installed
  end;
end;

-- Lane order check, made when a read enters the response queue
procedure check_order(r : RequestId);
begin
  for o : RequestId do
    if o != r & request[o].state = Pending & !request[o].emitted then
      if request[r].kind = StagedRead & request[o].kind = StagedRead then
        assert !ahead[r][o] "staged-line reads out of acceptance order";
      end;
      if request[r].kind = Waiter & request[o].kind = Waiter &
         request[r].entry = request[o].entry then
        assert rank(request[r].entry, request[o].line) >
               rank(request[r].entry, request[r].line) |
               (request[o].line = request[r].line & !ahead[r][o])
               "waiters out of fill or acceptance order";
      end;
    end;
  end;
end;

procedure push_read(r : RequestId; e : EntryIndex; err : boolean);
begin
  assert read_length < READ_DEPTH "read queue overflow";
  check_order(r);
  read_queue[read_length].request := r;
  read_queue[read_length].entry := e;
  read_queue[read_length].failed := err;
  read_length := read_length + 1;
  request[r].emitted := true;
  entry[e].reads := entry[e].reads + 1;
end;

procedure free_entry(e : EntryIndex);
begin
  slot[entry[e].slot].busy := false;
  for l : LineIndex do
    slot[entry[e].slot].valid[l] := false;
    undefine slot[entry[e].slot].data[l];
    if POISON_CLEAR = 1 then
      undefine slot[entry[e].slot].poison[l];
    end;
  end;
  undefine entry[e];
  entry[e].state := Free;
  entry[e].length := 0;
  entry[e].reads := 0;
end;

-- -----------------------------------------------------------------------------
-- Host and DRAM cache
-- -----------------------------------------------------------------------------

ruleset r : RequestId; p : PageId; l : LineIndex do
  rule "host sends a DRAM-cache miss"
    request[r].state = Idle & !cached[p] & spine_length < SPINE_DEPTH
  ==>
  begin
    request[r].state := Queued;
    request[r].page := p;
    request[r].line := l;
    spine_queue[spine_length] := r;
    spine_length := spine_length + 1;
  end;
end;

rule "host takes a response"
  response.valid
==>
var
  r : RequestId;
begin
  r := response.request;
  if request[r].state != Pending | !request[r].emitted then
    error "response for a request that is not outstanding";
  end;
  if response.failed & LINE_POISON = 1 then
    assert response.errored "error response for a line without an errored beat";
  elsif response.failed then
    assert response.aborted "error response for a page that did not abort";
  else
    assert !response.data.errored "poisoned line answered with data";
    assert response.data.page = request[r].page &
           response.data.line = request[r].line "response carries wrong data";
  end;
  undefine request[r];
  request[r].state := Idle;
  undefine response;
  response.valid := false;
end;

ruleset p : PageId do
  rule "DRAM cache evicts a page"
    cached[p]
  ==>
  begin
    cached[p] := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Slice request compare
-- -----------------------------------------------------------------------------

rule "slice accepts a request"
  spine_length > 0
==>
var
  r    : RequestId;
  p    : PageId;
  l    : LineIndex;
  hit  : boolean;
  e    : EntryIndex;
  free : boolean;
  f    : EntryIndex;
  pos  : ChainLength;
begin
  r := spine_queue[0];
  p := request[r].page;
  l := request[r].line;

  -- Compare against every entry
  hit := false;
  for i : EntryIndex do
    if matching(i) & entry[i].page = p then
      assert !hit "two matching entries for one page";
      hit := true;
      e := i;
    end;
  end;

  free := false;
  for i : EntryIndex do
    if !free & entry[i].state = Free then
      free := true;
      f := i;
    end;
  end;

  -- Resources, or the request waits in the spine queue
  if hit then
    if entry[e].state = AbortFilling |
       (entry[e].state != Fetching & slot[entry[e].slot].valid[l]) then
      if read_length = READ_DEPTH then return; end;
    end;
  elsif !free then
    return;
  end;

  -- Dequeue from the spine
  for i : SpineIndex do
    if i + 1 < spine_length then
      spine_queue[i] := spine_queue[i + 1];
    end;
  end;
  spine_length := spine_length - 1;
  undefine spine_queue[spine_length];
  if done_pending & done_ahead > 0 then
    done_ahead := done_ahead - 1;
  end;

  request[r].state := Pending;
  request[r].emitted := false;
  for o : RequestId do
    ahead[r][o] := o != r & request[o].state = Pending;
    ahead[o][r] := false;
  end;

  if hit then
    request[r].entry := e;
    if entry[e].state = AbortFilling then
      request[r].kind := StagedRead;
      push_read(r, e, true);
    elsif entry[e].state != Fetching & slot[entry[e].slot].valid[l] then
      request[r].kind := StagedRead;
      push_read(r, e, poisoned(e, l));
    else
      -- Merge in rank order, behind waiters of the same line
      request[r].kind := Waiter;
      pos := entry[e].length;
      while pos > 0 &
            rank(e, request[entry[e].chain[pos - 1]].line) > rank(e, l) do
        entry[e].chain[pos] := entry[e].chain[pos - 1];
        pos := pos - 1;
      end;
      entry[e].chain[pos] := r;
      entry[e].length := entry[e].length + 1;
    end;
  else
    -- Miss
    assert !cached[p] "page fetched while the DRAM cache holds it";
    request[r].entry := f;
    request[r].kind := Waiter;
    entry[f].state := Fetching;
    entry[f].page := p;
    entry[f].first := l;
    entry[f].beats := 0;
    entry[f].chain[0] := r;
    entry[f].length := 1;
    entry[f].reads := 0;
    page_error[f] := false;
    fetch_order[fetch_length] := f;
    fetch_length := fetch_length + 1;
    flash_queue[flash_length].page := p;
    flash_queue[flash_length].first := l;
    flash_queue[flash_length].owner := f;
    flash_length := flash_length + 1;
  end;
end;

-- -----------------------------------------------------------------------------
-- Flash controller
-- -----------------------------------------------------------------------------

ruleset err : boolean do
  rule "flash sends a fill beat"
    flash_length > 0 & !fill.valid
  ==>
  begin
    fill.valid := true;
    fill.data.page := flash_queue[0].page;
    fill.data.line := (flash_queue[0].first + flash_beat) % LINES;
    fill.data.errored := err & LINE_POISON = 1;
    fill.failed := err;
    fill.owner := flash_queue[0].owner;
    if err & LINE_POISON = 0 then
      page_error[flash_queue[0].owner] := true;
    end;

    flash_beat := flash_beat + 1;
    if flash_beat = LINES then
      flash_beat := 0;
      for i : FetchIndex do
        if i + 1 < flash_length then
          flash_queue[i] := flash_queue[i + 1];
        end;
      end;
      flash_length := flash_length - 1;
      undefine flash_queue[flash_length];
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Slice fill engine
-- -----------------------------------------------------------------------------

rule "slice accepts a fill beat"
  fill.valid
==>
var
  e    : EntryIndex;
  s    : SlotIndex;
  free : boolean;
  l    : LineIndex;
begin
  if fetch_length = 0 then
    error "fill beat with no fetch outstanding";
  end;
  e := fetch_order[0];
  assert fill.owner = e "fill beat matched to the wrong fetch";

  -- A page takes a slot at its first beat, or fill_ready stays low
  if entry[e].beats = 0 then
    free := false;
    for i : SlotIndex do
      if !free & !slot[i].busy then
        free := true;
        s := i;
      end;
    end;
    if !free then return; end;
    slot[s].busy := true;
    if POISON_CLEAR = 1 then
      for i : LineIndex do
        slot[s].poison[i] := false;
      end;
    end;
    entry[e].slot := s;
    entry[e].state := Filling;
  end;

  l := (entry[e].first + entry[e].beats) % LINES;
  -- Beats of an aborted page are dropped. With line poison an errored beat
  -- is staged and poisons its line.
  if entry[e].state != AbortFilling then
    if fill.failed & LINE_POISON = 1 then
      slot[entry[e].slot].data[l] := fill.data;
      slot[entry[e].slot].valid[l] := true;
      slot[entry[e].slot].poison[l] := true;
    elsif fill.failed then
      entry[e].state := AbortFilling;
    else
      slot[entry[e].slot].data[l] := fill.data;
      slot[entry[e].slot].valid[l] := true;
    end;
  end;

  entry[e].beats := entry[e].beats + 1;
  if entry[e].beats = LINES then
    for i : FetchIndex do
      if i + 1 < fetch_length then
        fetch_order[i] := fetch_order[i + 1];
      end;
    end;
    fetch_length := fetch_length - 1;
    undefine fetch_order[fetch_length];
    if entry[e].state = AbortFilling then
      entry[e].state := AbortDone;
    else
      entry[e].state := Staged;
    end;
  end;

  undefine fill;
  fill.valid := false;
end;

-- -----------------------------------------------------------------------------
-- Slice waiter replay and response lane
-- -----------------------------------------------------------------------------

ruleset e : EntryIndex do
  rule "slice replays a chain head"
    entry[e].state != Free & entry[e].length > 0 & read_length < READ_DEPTH &
    (entry[e].state = AbortFilling | entry[e].state = AbortDone |
     (entry[e].state != Fetching &
      slot[entry[e].slot].valid[request[entry[e].chain[0]].line]))
  ==>
  var
    r   : RequestId;
    err : boolean;
  begin
    r := entry[e].chain[0];
    err := entry[e].state = AbortFilling | entry[e].state = AbortDone |
           poisoned(e, request[r].line);
    push_read(r, e, err);
    for i : ChainIndex do
      if i + 1 < entry[e].length then
        entry[e].chain[i] := entry[e].chain[i + 1];
      end;
    end;
    entry[e].length := entry[e].length - 1;
    undefine entry[e].chain[entry[e].length];
  end;
end;

rule "slice sends a line on the response lane"
  read_length > 0 & !response.valid
==>
var
  e : EntryIndex;
  r : RequestId;
begin
  r := read_queue[0].request;
  e := read_queue[0].entry;
  response.valid := true;
  response.request := r;
  response.failed := read_queue[0].failed;
  response.aborted := page_error[e];
  response.errored := false;
  if read_queue[0].failed & LINE_POISON = 1 then
    assert entry[e].state != Free & slot[entry[e].slot].busy
      "read of a released slot";
    response.errored := slot[entry[e].slot].data[request[r].line].errored;
  elsif !read_queue[0].failed then
    assert entry[e].state != Free & slot[entry[e].slot].busy
      "read of a released slot";
    response.data := slot[entry[e].slot].data[request[r].line];
  end;
  if entry[e].reads > 0 then
    entry[e].reads := entry[e].reads - 1;
  end;

  for i : ReadIndex do
    if i + 1 < read_length then
      read_queue[i] := read_queue[i + 1];
    end;
  end;
  read_length := read_length - 1;
  undefine read_queue[read_length];
end;

-- -----------------------------------------------------------------------------
-- Install and release
-- -----------------------------------------------------------------------------

ruleset e : EntryIndex do
  rule "slice starts an install"
    entry[e].state = Staged & !installing() & !done_pending
  ==>
  begin
    entry[e].state := Installing;
    install_beat := 0;
  end;

  rule "slice sends an install beat"
    entry[e].state = Installing & !install.valid & install_beat < LINES
  ==>
  begin
    install.valid := true;
    install.page := entry[e].page;
    install.line := install_beat;
    install.data := slot[entry[e].slot].data[install_beat];
    install.poison := poisoned(e, install_beat);
    install_beat := install_beat + 1;
    if install_beat = LINES then
      entry[e].state := Installed;
    end;
  end;

  rule "slice releases an entry"
    (entry[e].state = Draining | entry[e].state = AbortDone) &
    entry[e].length = 0 & (entry[e].reads = 0 | RELEASE_ON_COUNT = 0)
  ==>
  begin
    free_entry(e);
  end;
end;

rule "DRAM cache takes an install beat"
  install.valid
==>
begin
  assert install.poison = install.data.errored
    "install_poison does not match the fill";
  if !install.poison then
    assert install.data.page = install.page & install.data.line = install.line
      "install carries wrong data";
  end;
  if install.line = LINES - 1 then
    cached[install.page] := true;
    done_pending := true;
    done_page := install.page;
    if DONE_AFTER_QUEUE = 1 then
      done_ahead := spine_length;
    else
      done_ahead := 0;
    end;
  end;
  undefine install;
  install.valid := false;
end;

rule "spine reports install done"
  done_pending & done_ahead = 0
==>
var
  found : boolean;
begin
  found := false;
  for e : EntryIndex do
    if entry[e].state = Installed & entry[e].page = done_page then
      found := true;
      entry[e].state := Draining;
    end;
  end;
  if !found then
    error "install done for a page that is not being installed";
  end;
  done_pending := false;
  undefine done_page;
  done_ahead := 0;
end;

-- -----------------------------------------------------------------------------
-- Reset state
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine request;
  undefine ahead;
  for r : RequestId do
    request[r].state := Idle;
    for o : RequestId do
      ahead[r][o] := false;
    end;
  end;
  for p : PageId do
    cached[p] := false;
  end;

  undefine spine_queue;
  spine_length := 0;
  done_pending := false;
  undefine done_page;
  done_ahead := 0;

  undefine entry;
  for e : EntryIndex do
    entry[e].state := Free;
    entry[e].length := 0;
    entry[e].reads := 0;
  end;
  undefine slot;
  for s : SlotIndex do
    slot[s].busy := false;
    for l : LineIndex do
      slot[s].valid[l] := false;
      if POISON_CLEAR = 0 then
        slot[s].poison[l] := false;
      end;
    end;
  end;
  undefine fetch_order;
  fetch_length := 0;
  undefine read_queue;
  read_length := 0;
  install_beat := 0;

  undefine flash_queue;
  flash_length := 0;
  flash_beat := 0;
  for e : EntryIndex do
    page_error[e] := false;
  end;

  undefine fill;
  fill.valid := false;
  undefine install;
  install.valid := false;
  undefine response;
  response.valid := false;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one matching entry per page"
  forall a : EntryIndex do forall b : EntryIndex do
    (a != b & matching(a) & matching(b)) -> entry[a].page != entry[b].page
  end end;

invariant "one entry per slot"
  forall a : EntryIndex do forall b : EntryIndex do
    (a != b & entry[a].state != Free & entry[a].state != Fetching &
     entry[b].state != Free & entry[b].state != Fetching)
    -> entry[a].slot != entry[b].slot
  end end;

invariant "every pending request is in one place"
  forall r : RequestId do
    request[r].state = Pending ->
      (request[r].emitted |
       exists e : EntryIndex do exists i : ChainIndex do
         i < entry[e].length & entry[e].chain[i] = r
       end end)
  end;

liveness "every request is answered"
  forall r : RequestId do request[r].state = Idle end;
