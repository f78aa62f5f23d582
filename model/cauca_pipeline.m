-- =============================================================================
-- cauca_pipeline.m : cycle model of the slice compare, chains and release
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and variant switches
-- -----------------------------------------------------------------------------

const
  ENTRIES             : 2;
  SLOTS               : 2;
  PAGES               : 2;
  LINES               : 2;
  WAITERS             : 2;
  REQUESTS            : 2;
  INGRESS_DEPTH       : 2;
  READ_DEPTH          : 2;
  NULL_WAITER         : WAITERS;
  REQUEST_CHOICES     : REQUESTS * PAGES * LINES;

  -- The runner sets these to 0 to repeat a counterexample
  WALKER_BYPASS       : 1;
  SELECT_IN_INSERT    : 1;
  RELEASE_SEES_MATCH  : 1;
  DONE_AFTER_INGRESS  : 1;
  WALKER_WAITS        : 1;
  RELEASE_SEES_INSERT : 1;
  POISON_BYPASS       : 1;
  POISON_CLEAR        : 1;

  -- 1 for the line poison change, 0 for the frozen page abort
  LINE_POISON         : 0;

type
  EntryIndex    : 0..ENTRIES-1;
  SlotIndex     : 0..SLOTS-1;
  PageId        : 0..PAGES-1;
  LineIndex     : 0..LINES-1;
  RequestId     : 0..REQUESTS-1;
  WaiterIndex   : 0..WAITERS-1;
  WaiterPointer : 0..WAITERS;
  BeatCount     : 0..LINES;
  ReadCount     : 0..REQUESTS;
  IngressIndex  : 0..INGRESS_DEPTH-1;
  IngressLength : 0..INGRESS_DEPTH;
  ReadIndex     : 0..READ_DEPTH-1;
  ReadLength    : 0..READ_DEPTH;
  FetchIndex    : 0..ENTRIES-1;
  FetchLength   : 0..ENTRIES;
  RequestChoice : 0..REQUEST_CHOICES;

  FillChoice    : enum { NoBeat, GoodBeat, BadBeat };
  EntryState    : enum { Free, Waiting, Filling, Staged, Installing, Installed,
                         Draining, AbortFilling, AbortDone };
  InsertPhase   : enum { InsertIdle, NewChain, Select, WriteNew, Link };
  RequestState  : enum { Idle, Ingress, Pending };
  RequestKind   : enum { StagedRead, Waiter };

  -- errored is the flash controller's record of an errored beat, used only
  -- by the checks
  LineData : record
    page    : PageId;
    line    : LineIndex;
    errored : boolean;
  end;

  Word : record
    next : WaiterPointer;
    line : LineIndex;
    tag  : RequestId;
  end;

  Entry : record
    state      : EntryState;
    page       : PageId;
    first      : LineIndex;
    slot       : SlotIndex;
    beats      : BeatCount;
    empty      : boolean;
    head       : WaiterIndex;
    tail       : WaiterIndex;
    reads      : ReadCount;
    done_seen  : boolean;
    done_ahead : IngressLength;
  end;

  Slot : record
    busy   : boolean;
    valid  : array [LineIndex] of boolean;
    data   : array [LineIndex] of LineData;
    poison : array [LineIndex] of boolean;
  end;

  WaiterFlops : record
    valid : boolean;
    entry : EntryIndex;
    line  : LineIndex;
    last  : boolean;
  end;

  Walker : record
    held : boolean;
    id   : WaiterIndex;
    word : Word;
  end;

  Insert : record
    phase      : InsertPhase;
    entry      : EntryIndex;
    waiter     : WaiterIndex;
    line       : LineIndex;
    tag        : RequestId;
    pred       : WaiterPointer;
    pred_word  : Word;
  end;

  Read : record
    request : RequestId;
    entry   : EntryIndex;
    failed  : boolean;
  end;

  Install : record
    active : boolean;
    entry  : EntryIndex;
    beat   : BeatCount;
  end;

  Slice : record
    ingress        : array [IngressIndex] of RequestId;
    ingress_length : IngressLength;
    entry          : array [EntryIndex] of Entry;
    slot           : array [SlotIndex] of Slot;
    waiter         : array [WaiterIndex] of WaiterFlops;
    macro          : array [WaiterIndex] of Word;
    walker         : Walker;
    insert         : Insert;
    fetch_order    : array [FetchIndex] of EntryIndex;
    fetch_length   : FetchLength;
    read_queue     : array [ReadIndex] of Read;
    read_length    : ReadLength;
    install        : Install;
  end;

  Request : record
    state  : RequestState;
    page   : PageId;
    line   : LineIndex;
    kind   : RequestKind;
    entry  : EntryIndex;
    pushed : boolean;
  end;

  Fetch : record
    page  : PageId;
    first : LineIndex;
    owner : EntryIndex;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  slice        : Slice;

  -- Host, DRAM cache and spine
  request      : array [RequestId] of Request;
  ahead        : array [RequestId] of array [RequestId] of boolean;
  cached       : array [PageId] of boolean;
  done_pending : boolean;
  done_page    : PageId;

  -- Flash controller
  flash_queue  : array [FetchIndex] of Fetch;
  flash_length : FetchLength;
  flash_beat   : BeatCount;
  page_error   : array [EntryIndex] of boolean;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function matching(s : Slice; e : EntryIndex) : boolean;
begin
  return s.entry[e].state = Waiting | s.entry[e].state = Filling |
         s.entry[e].state = Staged | s.entry[e].state = Installing |
         s.entry[e].state = Installed | s.entry[e].state = AbortFilling;
end;

function aborted(s : Slice; e : EntryIndex) : boolean;
begin
  return s.entry[e].state = AbortFilling | s.entry[e].state = AbortDone;
end;

function has_slot(s : Slice; e : EntryIndex) : boolean;
begin
  return s.entry[e].state != Free & s.entry[e].state != Waiting;
end;

function poisoned(s : Slice; e : EntryIndex; l : LineIndex) : boolean;
begin
  return LINE_POISON = 1 & has_slot(s, e) & s.slot[s.entry[e].slot].poison[l];
end;

function rank(s : Slice; e : EntryIndex; l : LineIndex) : LineIndex;
begin
  return (l + LINES - s.entry[e].first) % LINES;
end;

-- Predecessor of a new waiter from the per-waiter flops
function predecessor(s : Slice; e : EntryIndex; l : LineIndex) : WaiterPointer;
var
  p : WaiterPointer;
begin
  p := NULL_WAITER;
  for v : WaiterIndex do
    if s.waiter[v].valid & s.waiter[v].entry = e & s.waiter[v].last &
       rank(s, e, s.waiter[v].line) <= rank(s, e, l) then
      if p = NULL_WAITER then
        p := v;
      elsif rank(s, e, s.waiter[v].line) > rank(s, e, s.waiter[p].line) then
        p := v;
      end;
    end;
  end;
  return p;
end;

function request_valid(rc : RequestChoice) : boolean;
var
  r : RequestId;
  p : PageId;
begin
  if rc = 0 then return true; end;
  r := (rc - 1) / (PAGES * LINES);
  p := ((rc - 1) / LINES) % PAGES;
  return request[r].state = Idle &
         slice.ingress_length < INGRESS_DEPTH &
         (!cached[p] | (done_pending & done_page = p));
end;

-- Lane order check, made when a read enters the response queue
procedure check_order(s : Slice; r : RequestId);
begin
  for o : RequestId do
    if o != r & request[o].state = Pending & !request[o].pushed then
      if request[r].kind = StagedRead & request[o].kind = StagedRead then
        assert !ahead[r][o] "staged-line reads out of acceptance order";
      end;
      if request[r].kind = Waiter & request[o].kind = Waiter &
         request[r].entry = request[o].entry then
        assert rank(s, request[r].entry, request[o].line) >
               rank(s, request[r].entry, request[r].line) |
               (request[o].line = request[r].line & !ahead[r][o])
               "waiters out of fill or acceptance order";
      end;
    end;
  end;
end;

procedure push_read(var n : Slice; r : RequestId; e : EntryIndex;
                    failed : boolean);
begin
  assert n.read_length < READ_DEPTH "read queue overflow";
  check_order(n, r);
  n.read_queue[n.read_length].request := r;
  n.read_queue[n.read_length].entry := e;
  n.read_queue[n.read_length].failed := failed;
  n.read_length := n.read_length + 1;
  n.entry[e].reads := n.entry[e].reads + 1;
  request[r].pushed := true;
end;

-- A write to the waiter macro also refreshes the walker's held copy
procedure write_word(var n : Slice; a : WaiterIndex; w : Word);
begin
  n.macro[a] := w;
  if WALKER_BYPASS = 1 & n.walker.held & n.walker.id = a then
    n.walker.word := w;
  end;
end;

procedure link_flops(var n : Slice; w : WaiterIndex; e : EntryIndex;
                     l : LineIndex);
begin
  n.waiter[w].valid := true;
  n.waiter[w].entry := e;
  n.waiter[w].line := l;
  n.waiter[w].last := true;
end;

procedure free_entry(var n : Slice; e : EntryIndex);
var
  s : SlotIndex;
begin
  if has_slot(n, e) then
    s := n.entry[e].slot;
    n.slot[s].busy := false;
    for l : LineIndex do
      n.slot[s].valid[l] := false;
      undefine n.slot[s].data[l];
      if POISON_CLEAR = 1 then
        undefine n.slot[s].poison[l];
      end;
    end;
  end;
  undefine n.entry[e];
  page_error[e] := false;
  n.entry[e].state := Free;
  n.entry[e].empty := true;
  n.entry[e].reads := 0;
  n.entry[e].done_seen := false;
  n.entry[e].done_ahead := 0;
end;

-- -----------------------------------------------------------------------------
-- Clock
-- -----------------------------------------------------------------------------

ruleset rc : RequestChoice; fc : FillChoice; rsp_ready : boolean;
        install_ready : boolean; install_done : boolean do
  rule "clock"
    request_valid(rc) &
    (fc = NoBeat | flash_length > 0) &
    (fc != BadBeat | LINE_POISON = 0 | flash_queue[0].page = 0) &
    (!rsp_ready | slice.read_length > 0) &
    (!install_ready | slice.install.active) &
    (!install_done | done_pending)
  ==>
  var
    s           : Slice;
    n           : Slice;

    fill_taken  : boolean;
    fill_entry  : EntryIndex;
    fill_line   : LineIndex;
    fill_good   : boolean;
    fill_bad    : boolean;
    poison_now  : boolean;
    fill_last   : boolean;
    new_slot    : SlotIndex;
    found       : boolean;

    port_busy   : boolean;
    insert_free : boolean;
    locked      : array [EntryIndex] of boolean;
    release_locked : array [EntryIndex] of boolean;
    space       : ReadLength;

    h           : WaiterIndex;
    he          : EntryIndex;
    usable      : boolean;
    target      : EntryIndex;
    word        : Word;

    compared    : boolean;
    matched     : boolean;
    match_entry : EntryIndex;
    r           : RequestId;
    p           : PageId;
    l           : LineIndex;
    line_valid  : boolean;
    free_entry_found  : boolean;
    free_entry_index  : EntryIndex;
    free_waiter_found : boolean;
    free_waiter_index : WaiterIndex;

    e           : EntryIndex;
    line        : LineIndex;
  begin
    s := slice;
    n := slice;

    -- Fill engine
    fill_taken := false;
    fill_good := false;
    fill_bad := false;
    fill_last := false;
    if fc != NoBeat & s.fetch_length > 0 then
      fill_entry := s.fetch_order[0];
      assert flash_queue[0].owner = fill_entry "fill beat matched to the wrong fetch";
      found := s.entry[fill_entry].beats > 0;
      if !found then
        for i : SlotIndex do
          if !found & !s.slot[i].busy then
            found := true;
            new_slot := i;
          end;
        end;
      end;
      fill_taken := found;
    end;

    if fill_taken then
      if s.entry[fill_entry].beats = 0 then
        n.slot[new_slot].busy := true;
        if POISON_CLEAR = 1 then
          for i : LineIndex do
            n.slot[new_slot].poison[i] := false;
          end;
        end;
        n.entry[fill_entry].slot := new_slot;
        n.entry[fill_entry].state := Filling;
      end;
      fill_line := (s.entry[fill_entry].first + s.entry[fill_entry].beats) % LINES;
      fill_bad := LINE_POISON = 1 & fc = BadBeat;
      fill_good := (fc = GoodBeat | fill_bad) & s.entry[fill_entry].state != AbortFilling;
      fill_last := s.entry[fill_entry].beats + 1 = LINES;

      if fill_good then
        n.slot[n.entry[fill_entry].slot].data[fill_line].page := flash_queue[0].page;
        n.slot[n.entry[fill_entry].slot].data[fill_line].line :=
          (flash_queue[0].first + flash_beat) % LINES;
        n.slot[n.entry[fill_entry].slot].data[fill_line].errored := fill_bad;
        n.slot[n.entry[fill_entry].slot].valid[fill_line] := true;
        if fill_bad then
          n.slot[n.entry[fill_entry].slot].poison[fill_line] := true;
        end;
      elsif fc = BadBeat then
        n.entry[fill_entry].state := AbortFilling;
        page_error[fill_entry] := true;
      end;

      n.entry[fill_entry].beats := s.entry[fill_entry].beats + 1;
      if fill_last then
        for i : FetchIndex do
          if i + 1 < s.fetch_length then
            n.fetch_order[i] := s.fetch_order[i + 1];
          end;
        end;
        n.fetch_length := s.fetch_length - 1;
        undefine n.fetch_order[n.fetch_length];
        if n.entry[fill_entry].state = AbortFilling then
          n.entry[fill_entry].state := AbortDone;
        else
          n.entry[fill_entry].state := Staged;
        end;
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

    -- Entries locked against replay while an insert is in flight
    for i : EntryIndex do
      locked[i] := s.insert.phase != InsertIdle & s.insert.entry = i;
    end;
    release_locked := locked;
    if WALKER_WAITS = 0 then
      for i : EntryIndex do
        locked[i] := false;
      end;
    end;
    port_busy := false;
    insert_free := s.insert.phase = InsertIdle;
    space := READ_DEPTH - s.read_length;

    -- Insert unit
    if s.insert.phase != InsertIdle then
      e := s.insert.entry;
      l := s.insert.line;
      line_valid := (has_slot(s, e) & s.slot[s.entry[e].slot].valid[l]) |
                    (fill_good & fill_entry = e & fill_line = l) |
                    aborted(s, e);
      poison_now := aborted(s, e) | poisoned(s, e, l) |
                    (POISON_BYPASS = 1 & fill_bad & fill_entry = e & fill_line = l);

      switch s.insert.phase
      case NewChain:
        word.next := NULL_WAITER;
        word.line := l;
        word.tag := s.insert.tag;
        write_word(n, s.insert.waiter, word);
        port_busy := true;
        link_flops(n, s.insert.waiter, e, l);
        n.entry[e].empty := false;
        n.entry[e].head := s.insert.waiter;
        n.entry[e].tail := s.insert.waiter;
        undefine n.insert;
        n.insert.phase := InsertIdle;
        insert_free := true;

      case Select:
        if SELECT_IN_INSERT = 1 then
          n.insert.pred := predecessor(s, e, l);
        end;
        if n.insert.pred = NULL_WAITER then
          if line_valid then
            -- Line turned valid after the compare, answered as a staged-line read
            if space > 0 then
              request[s.insert.tag].kind := StagedRead;
              push_read(n, s.insert.tag, e, poison_now);
              space := space - 1;
              undefine n.insert;
              n.insert.phase := InsertIdle;
              insert_free := true;
            end;
          else
            if s.entry[e].empty then
              word.next := NULL_WAITER;
              n.entry[e].tail := s.insert.waiter;
            else
              word.next := s.entry[e].head;
            end;
            word.line := l;
            word.tag := s.insert.tag;
            write_word(n, s.insert.waiter, word);
            port_busy := true;
            link_flops(n, s.insert.waiter, e, l);
            n.entry[e].empty := false;
            n.entry[e].head := s.insert.waiter;
            undefine n.insert;
            n.insert.phase := InsertIdle;
            insert_free := true;
          end;
        else
          n.insert.pred_word := s.macro[n.insert.pred];
          port_busy := true;
          n.insert.phase := WriteNew;
        end;

      case WriteNew:
        word.next := s.insert.pred_word.next;
        word.line := l;
        word.tag := s.insert.tag;
        write_word(n, s.insert.waiter, word);
        port_busy := true;
        n.insert.phase := Link;

      case Link:
        if line_valid then
          if space > 0 then
            request[s.insert.tag].kind := StagedRead;
            push_read(n, s.insert.tag, e, poison_now);
            space := space - 1;
            undefine n.macro[s.insert.waiter];
            undefine n.insert;
            n.insert.phase := InsertIdle;
            insert_free := true;
          end;
        else
          assert s.waiter[s.insert.pred].valid & !s.entry[e].empty
            "insert links behind a waiter that has left the chain";
          word := s.insert.pred_word;
          word.next := s.insert.waiter;
          write_word(n, s.insert.pred, word);
          port_busy := true;
          if s.entry[e].tail = s.insert.pred then
            n.entry[e].tail := s.insert.waiter;
          end;
          link_flops(n, s.insert.waiter, e, l);
          if s.waiter[s.insert.pred].line = l then
            n.waiter[s.insert.pred].last := false;
          end;
          undefine n.insert;
          n.insert.phase := InsertIdle;
          insert_free := true;
        end;
      else
        error "insert unit in an unknown phase";
      end;
    end;

    -- Chain walker
    usable := false;
    if s.walker.held then
      h := s.walker.id;
      if s.waiter[h].valid then
        he := s.waiter[h].entry;
        usable := !s.entry[he].empty & s.entry[he].head = h;
      end;
    end;

    if usable & !locked[he] & space > 0 &
       (aborted(s, he) |
        (has_slot(s, he) & s.slot[s.entry[he].slot].valid[s.walker.word.line])) then
      -- Replay the head and follow its next pointer
      r := s.walker.word.tag;
      assert request[r].state = Pending & request[r].kind = Waiter &
             request[r].entry = he & !request[r].pushed &
             request[r].line = s.walker.word.line
             "replayed word does not belong to a waiting request";
      push_read(n, r, he, aborted(s, he) | poisoned(s, he, s.walker.word.line));
      space := space - 1;
      undefine n.waiter[h];
      n.waiter[h].valid := false;
      undefine n.macro[h];
      if s.walker.word.next = NULL_WAITER then
        assert s.entry[he].tail = h "chain ends before its tail";
        n.entry[he].empty := true;
        undefine n.entry[he].head;
        undefine n.entry[he].tail;
        undefine n.walker;
        n.walker.held := false;
      else
        n.entry[he].head := s.walker.word.next;
        if !port_busy then
          n.walker.held := true;
          n.walker.id := s.walker.word.next;
          n.walker.word := s.macro[s.walker.word.next];
          port_busy := true;
        else
          undefine n.walker;
          n.walker.held := false;
        end;
      end;
    elsif !port_busy then
      -- Pre-read a head that can replay, else one of the page in fill
      found := false;
      for i : EntryIndex do
        if !found & !s.entry[i].empty & !locked[i] &
           !(usable & he = i) &
           (aborted(s, i) |
            (has_slot(s, i) &
             s.slot[s.entry[i].slot].valid[s.waiter[s.entry[i].head].line])) then
          found := true;
          target := i;
        end;
      end;
      if !found & !usable & s.fetch_length > 0 then
        if !s.entry[s.fetch_order[0]].empty & !locked[s.fetch_order[0]] then
          found := true;
          target := s.fetch_order[0];
        end;
      end;
      if !found & !usable then
        for i : EntryIndex do
          if !found & !s.entry[i].empty & !locked[i] then
            found := true;
            target := i;
          end;
        end;
      end;
      if found then
        n.walker.held := true;
        n.walker.id := s.entry[target].head;
        n.walker.word := s.macro[s.entry[target].head];
        port_busy := true;
      end;
    end;

    -- Request compare and allocate
    compared := false;
    matched := false;
    if s.ingress_length > 0 & insert_free then
      r := s.ingress[0];
      p := request[r].page;
      l := request[r].line;

      for i : EntryIndex do
        if matching(s, i) & s.entry[i].page = p then
          assert !matched "two matching entries for one page";
          matched := true;
          match_entry := i;
        end;
      end;

      free_entry_found := false;
      for i : EntryIndex do
        if !free_entry_found & s.entry[i].state = Free then
          free_entry_found := true;
          free_entry_index := i;
        end;
      end;
      free_waiter_found := false;
      for i : WaiterIndex do
        if !free_waiter_found & !s.waiter[i].valid &
           !(s.insert.phase != InsertIdle & s.insert.waiter = i) then
          free_waiter_found := true;
          free_waiter_index := i;
        end;
      end;

      if matched then
        e := match_entry;
        line_valid := (has_slot(s, e) & s.slot[s.entry[e].slot].valid[l]) |
                      (fill_good & fill_entry = e & fill_line = l);
        poison_now := poisoned(s, e, l) |
                      (POISON_BYPASS = 1 & fill_bad & fill_entry = e & fill_line = l);
        if s.entry[e].state = AbortFilling | line_valid then
          compared := space > 0;
        else
          compared := free_waiter_found;
        end;
      else
        compared := free_entry_found & free_waiter_found;
      end;
    end;

    if compared then
      for i : IngressIndex do
        if i + 1 < s.ingress_length then
          n.ingress[i] := s.ingress[i + 1];
        end;
      end;
      n.ingress_length := s.ingress_length - 1;
      undefine n.ingress[n.ingress_length];

      for i : EntryIndex do
        if s.entry[i].state = Installed & s.entry[i].done_seen &
           s.entry[i].done_ahead > 0 then
          n.entry[i].done_ahead := s.entry[i].done_ahead - 1;
          if n.entry[i].done_ahead = 0 then
            n.entry[i].state := Draining;
          end;
        end;
      end;

      request[r].state := Pending;
      request[r].pushed := false;
      for o : RequestId do
        ahead[r][o] := o != r & request[o].state = Pending;
        ahead[o][r] := false;
      end;

      if matched then
        request[r].entry := e;
        if s.entry[e].state = AbortFilling | line_valid then
          request[r].kind := StagedRead;
          push_read(n, r, e, s.entry[e].state = AbortFilling | poison_now);
        else
          request[r].kind := Waiter;
          n.insert.phase := Select;
          n.insert.entry := e;
          n.insert.waiter := free_waiter_index;
          n.insert.line := l;
          n.insert.tag := r;
          if SELECT_IN_INSERT = 0 then
            n.insert.pred := predecessor(s, e, l);
          end;
        end;
      else
        assert !cached[p] "page fetched while the DRAM cache holds it";
        e := free_entry_index;
        request[r].entry := e;
        request[r].kind := Waiter;
        n.entry[e].state := Waiting;
        n.entry[e].page := p;
        n.entry[e].first := l;
        n.entry[e].beats := 0;
        n.entry[e].empty := true;
        n.entry[e].reads := 0;
        n.entry[e].done_seen := false;
        n.entry[e].done_ahead := 0;
        page_error[e] := false;
        n.fetch_order[n.fetch_length] := e;
        n.fetch_length := n.fetch_length + 1;
        flash_queue[flash_length].page := p;
        flash_queue[flash_length].first := l;
        flash_queue[flash_length].owner := e;
        flash_length := flash_length + 1;
        n.insert.phase := NewChain;
        n.insert.entry := e;
        n.insert.waiter := free_waiter_index;
        n.insert.line := l;
        n.insert.tag := r;
      end;
    end;

    -- Request accepted at the slice pins
    if rc != 0 then
      r := (rc - 1) / (PAGES * LINES);
      request[r].state := Ingress;
      request[r].page := ((rc - 1) / LINES) % PAGES;
      request[r].line := (rc - 1) % LINES;
      n.ingress[n.ingress_length] := r;
      n.ingress_length := n.ingress_length + 1;
    end;

    -- Response lane, one line a transfer
    if rsp_ready then
      r := s.read_queue[0].request;
      e := s.read_queue[0].entry;
      assert request[r].state = Pending & request[r].pushed
        "response for a request that is not outstanding";
      assert s.entry[e].state != Free "read of a released entry";
      if s.read_queue[0].failed & LINE_POISON = 1 then
        assert has_slot(s, e) & s.slot[s.entry[e].slot].busy &
               s.slot[s.entry[e].slot].data[request[r].line].errored
               "error response for a line without an errored beat";
      elsif s.read_queue[0].failed then
        assert page_error[e] "error response for a page that did not abort";
      else
        assert has_slot(s, e) & s.slot[s.entry[e].slot].busy &
               s.slot[s.entry[e].slot].data[request[r].line].page = request[r].page &
               s.slot[s.entry[e].slot].data[request[r].line].line = request[r].line
               "response carries wrong data";
        assert !s.slot[s.entry[e].slot].data[request[r].line].errored
               "poisoned line answered with data";
      end;
      n.entry[e].reads := n.entry[e].reads - 1;
      undefine request[r];
      request[r].state := Idle;
      for o : RequestId do
        ahead[r][o] := false;
        ahead[o][r] := false;
      end;

      for i : ReadIndex do
        if i + 1 < n.read_length then
          n.read_queue[i] := n.read_queue[i + 1];
        end;
      end;
      n.read_length := n.read_length - 1;
      undefine n.read_queue[n.read_length];
    end;

    -- Install
    if s.install.active then
      if install_ready then
        e := s.install.entry;
        line := s.install.beat;
        assert poisoned(s, e, line) = s.slot[s.entry[e].slot].data[line].errored
               "install_poison does not match the fill";
        if !poisoned(s, e, line) then
          assert s.slot[s.entry[e].slot].data[line].page = s.entry[e].page &
                 s.slot[s.entry[e].slot].data[line].line = line
                 "install carries wrong data";
        end;
        n.install.beat := s.install.beat + 1;
        if n.install.beat = LINES then
          n.entry[e].state := Installed;
          cached[s.entry[e].page] := true;
          done_pending := true;
          done_page := s.entry[e].page;
          undefine n.install;
          n.install.active := false;
        end;
      end;
    elsif !done_pending &
          !exists i : EntryIndex do s.entry[i].state = Installed end then
      found := false;
      for i : EntryIndex do
        if !found & s.entry[i].state = Staged then
          found := true;
          n.entry[i].state := Installing;
          n.install.active := true;
          n.install.entry := i;
          n.install.beat := 0;
        end;
      end;
    end;

    if install_done then
      found := false;
      for i : EntryIndex do
        if s.entry[i].state = Installed & !s.entry[i].done_seen &
           s.entry[i].page = done_page then
          found := true;
          n.entry[i].done_seen := true;
          if DONE_AFTER_INGRESS = 1 then
            n.entry[i].done_ahead := n.ingress_length;
          else
            n.entry[i].done_ahead := 0;
          end;
          if n.entry[i].done_ahead = 0 then
            n.entry[i].state := Draining;
          end;
        end;
      end;
      if !found then
        error "install done for a page that is not being installed";
      end;
      done_pending := false;
      undefine done_page;
    end;

    -- Release
    for i : EntryIndex do
      if s.entry[i].empty & s.entry[i].reads = 0 &
         (RELEASE_SEES_INSERT = 0 | !release_locked[i]) then
        if s.entry[i].state = Draining then
          free_entry(n, i);
        elsif (s.entry[i].state = AbortDone |
               (s.entry[i].state = AbortFilling & fill_taken &
                fill_entry = i & fill_last)) &
              (RELEASE_SEES_MATCH = 0 | !(compared & matched & match_entry = i)) then
          free_entry(n, i);
        end;
      end;
    end;

    -- The walker drops a word that is no longer a chain head
    if n.walker.held then
      h := n.walker.id;
      if !n.waiter[h].valid then
        undefine n.walker;
        n.walker.held := false;
      elsif n.entry[n.waiter[h].entry].empty |
            n.entry[n.waiter[h].entry].head != h then
        undefine n.walker;
        n.walker.held := false;
      end;
    end;

    slice := n;
  end;
end;

-- -----------------------------------------------------------------------------
-- DRAM cache
-- -----------------------------------------------------------------------------

ruleset p : PageId do
  rule "DRAM cache evicts a page"
    cached[p] & !(done_pending & done_page = p)
  ==>
  begin
    cached[p] := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Reset state
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine slice;
  slice.ingress_length := 0;
  for e : EntryIndex do
    slice.entry[e].state := Free;
    slice.entry[e].empty := true;
    slice.entry[e].reads := 0;
    slice.entry[e].done_seen := false;
    slice.entry[e].done_ahead := 0;
  end;
  for s : SlotIndex do
    slice.slot[s].busy := false;
    for l : LineIndex do
      slice.slot[s].valid[l] := false;
      if POISON_CLEAR = 0 then
        slice.slot[s].poison[l] := false;
      end;
    end;
  end;
  for w : WaiterIndex do
    slice.waiter[w].valid := false;
  end;
  slice.walker.held := false;
  slice.insert.phase := InsertIdle;
  slice.fetch_length := 0;
  slice.read_length := 0;
  slice.install.active := false;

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
  done_pending := false;
  undefine done_page;

  undefine flash_queue;
  flash_length := 0;
  flash_beat := 0;
  for e : EntryIndex do
    page_error[e] := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one entry per slot"
  forall a : EntryIndex do forall b : EntryIndex do
    (a != b & has_slot(slice, a) & has_slot(slice, b))
    -> slice.entry[a].slot != slice.entry[b].slot
  end end;

invariant "linked waiters belong to live entries"
  forall w : WaiterIndex do
    slice.waiter[w].valid -> slice.entry[slice.waiter[w].entry].state != Free
  end;

liveness "every request is answered"
  forall r : RequestId do request[r].state = Idle end;
