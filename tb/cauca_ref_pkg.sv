// =============================================================================
// cauca_ref_pkg.sv : transaction-level reference model of the unit
// =============================================================================
package cauca_ref_pkg;
  import cauca_pkg::*;

  // ---------------------------------------------------------------------------
  // Design variant
  // ---------------------------------------------------------------------------
  // CAUCA_LINE_POISON selects the line poison change (interface section 11),
  // in which an errored fill beat poisons its line instead of the page.
`ifdef CAUCA_LINE_POISON
  localparam bit LINE_POISON = 1'b1;
`else
  localparam bit LINE_POISON = 1'b0;
`endif

  // ---------------------------------------------------------------------------
  // Bench-wide state
  // ---------------------------------------------------------------------------
  longint      now;
  int          error_count;
  int          error_limit = 20;
  int unsigned fetch_counter;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR at cycle %0d: %s", now, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", now, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Words on the links
  // ---------------------------------------------------------------------------
  function automatic logic [47:0] line_address(logic [7:0] window, int unsigned page, int line);
    return {window, page[27:0], line[5:0], 6'b0};
  endfunction

  function automatic logic [63:0] request_word(int unsigned tag, logic [47:0] address);
    return {tag[15:0], address};
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 31);
    x = x * 64'h7FB5_D329_728E_A185;
    x = x ^ (x >> 27);
    x = x * 64'h81DA_DEF4_BC2D_D44D;
    x = x ^ (x >> 33);
    return x;
  endfunction

  // Fill data carries its fetch number in the top 16 bits, so a response
  // beat tells which fetch of the page it was read from.
  function automatic logic [127:0] fill_beat(int unsigned page, int line, int beat, int unsigned fetch);
    logic [63:0] hash;
    hash = mix64({fetch[15:0], page[27:0], line[5:0], beat[1:0], 12'h5A3});
    return {fetch[15:0], page[27:0], line[5:0], beat[1:0], hash[11:0] ^ hash[63:52], hash};
  endfunction

  function automatic int unsigned beat_fetch(logic [127:0] data);
    return int'(data[127:112]);
  endfunction

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  localparam int EVENT_REQUEST = 0;
  localparam int EVENT_MISS    = 1;
  localparam int EVENT_MERGE   = 2;
  localparam int EVENT_STAGED  = 3;
  localparam int EVENT_ERROR   = 4;
  localparam int EVENT_INSTALL = 5;
  localparam int EVENT_ABORT   = 6;

  typedef enum int {
    KIND_NONE,
    KIND_MISS,
    KIND_MERGE,
    KIND_STAGED,
    KIND_UNKNOWN
  } request_kind_t;

  typedef class ref_request;

  // ---------------------------------------------------------------------------
  // One fetch of a page, from its miss to its release
  // ---------------------------------------------------------------------------
  class ref_epoch;
    int unsigned page;
    int          fetch;
    int          first_line;
    longint      fetch_cycle;
    int          beats;
    longint      fill_start;
    longint      line_valid [64];
    longint      poison_cycle [64];
    longint      abort_cycle;
    longint      fill_end;
    longint      release_cycle;
    int          install_beats;
    longint      install_end;
    int          last_rank;
    int          last_id;
    int          last_staged_id;
    ref_request  members [$];

    function new(int unsigned page);
      this.page           = page;
      this.fetch          = -1;
      this.first_line     = -1;
      this.fetch_cycle    = -1;
      this.beats          = 0;
      this.fill_start     = -1;
      this.abort_cycle    = -1;
      this.fill_end       = -1;
      this.release_cycle  = -1;
      this.install_beats  = 0;
      this.install_end    = -1;
      this.last_rank      = -1;
      this.last_id        = -1;
      this.last_staged_id = -1;
      foreach (line_valid[i])
        line_valid[i] = -1;
      foreach (poison_cycle[i])
        poison_cycle[i] = -1;
    endfunction

    function automatic bit aborted();
      return abort_cycle >= 0;
    endfunction

    function automatic int rank(int line);
      return (line - first_line + 64) % 64;
    endfunction

    function automatic bit poisoned(int line);
      return poison_cycle[line] >= 0;
    endfunction

    function automatic int poisoned_lines();
      int count;
      count = 0;
      foreach (poison_cycle[i])
        if (poison_cycle[i] >= 0)
          count++;
      return count;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // One request
  // ---------------------------------------------------------------------------
  class ref_request;
    int            id;
    int unsigned   tag;
    logic [47:0]   address;
    int unsigned   page;
    int            line;
    bit            bad;
    longint        accept_cycle;
    ref_epoch      held;
    ref_epoch      next;
    bit            answered;
    bit            error_answer;
    longint        first_beat_cycle;
    ref_epoch      source;
    request_kind_t kind;
    longint        kind_cycle;
    bit            in_window;

    function new();
      in_window        = 0;
      held             = null;
      next             = null;
      source           = null;
      answered         = 0;
      error_answer     = 0;
      first_beat_cycle = -1;
      kind             = KIND_NONE;
      kind_cycle       = -1;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Model of one slice, fed with the transfers seen at its ports
  // ---------------------------------------------------------------------------
  class ref_slice;
    string       name;
    logic [7:0]  window;
    int          miss_entries;

    // A request accepted this many cycles after its line turned valid at the
    // bench's ports is a staged-line read. The slice bench checks its class
    // event, and the top bench, which has none, assumes it.
    int          staged_margin;

    // At the top a spine buffer may take a fill beat before the slice has a
    // slot, so the slot count is checked at the slice only.
    bit          check_slots;

    // The slice bench pairs the slice's class events with its requests.
    bit          use_events;

    // Cycles after an aborted page's 256th beat in which a request accepted
    // at the bench's port may still meet the page. The top's fill buffer
    // lets a request overtake the last beats on their way to the slice.
    int          abort_lag;

    bit          verbose;
    bit          pairing;

    ref_epoch    held_page     [int unsigned];
    ref_epoch    released_page [int unsigned];
    ref_epoch    pending_page  [int unsigned];
    ref_epoch    fills         [$];
    ref_epoch    slots         [$];
    ref_epoch    installing;
    ref_epoch    installed     [$];
    ref_request  outstanding   [int unsigned];
    ref_request  unpaired      [$];

    int          next_id;
    int          last_staged_id;
    int unsigned expected [EVENTS];
    int unsigned observed [EVENTS];
    int unsigned good_requests;
    int unsigned data_answers;
    int unsigned abort_count;
    bit          abort_since_quiet;

    // Response lane
    int          lane_beat;
    ref_request  lane_request;
    bit          lane_error;

    function new(string name);
      this.name                = name;
      this.window              = 8'h00;
      this.miss_entries        = MISS_ENTRIES;
      this.staged_margin       = 10;
      this.use_events          = 0;
      this.abort_lag           = 0;
      this.check_slots         = 1;
      this.verbose             = 0;
      this.pairing             = 1;
      clear();
    endfunction

    // Reset of the unit: every outstanding miss, waiter and response is gone
    function automatic void clear();
      held_page.delete();
      released_page.delete();
      pending_page.delete();
      fills.delete();
      slots.delete();
      installed.delete();
      outstanding.delete();
      unpaired.delete();
      installing        = null;
      next_id           = 0;
      last_staged_id    = -1;
      good_requests     = 0;
      data_answers      = 0;
      abort_count       = 0;
      abort_since_quiet = 0;
      pairing           = 1;
      lane_beat         = 0;
      lane_request      = null;
      lane_error        = 0;
      foreach (expected[i]) begin
        expected[i] = 0;
        observed[i] = 0;
      end
    endfunction

    function automatic ref_epoch pending_epoch(int unsigned page);
      if (!pending_page.exists(page))
        pending_page[page] = new(page);
      return pending_page[page];
    endfunction

    function automatic int held_count();
      return held_page.num();
    endfunction

    // Pages fetched and not yet filled, each of which holds an entry
    function automatic int unfilled_count();
      return fills.size();
    endfunction

    function automatic ref_epoch chain_epoch(ref_request request);
      if (request.held != null && request.next == null)
        return request.held;
      if (request.held == null)
        return request.next;
      return null;
    endfunction

    // Misses and merges whose line is not yet valid, each of which holds a
    // waiter (slice bench only)
    function automatic int waiter_count();
      ref_epoch epoch;
      int       count;
      count = 0;
      foreach (outstanding[tag]) begin
        if (outstanding[tag].kind != KIND_MISS && outstanding[tag].kind != KIND_MERGE)
          continue;
        epoch = chain_epoch(outstanding[tag]);
        if (epoch != null && !epoch.aborted() && epoch.line_valid[outstanding[tag].line] < 0)
          count++;
      end
      return count;
    endfunction

    // -------------------------------------------------------------------------
    // Request accepted
    // -------------------------------------------------------------------------
    function automatic ref_request request(logic [63:0] word);
      ref_request request;
      ref_epoch   epoch;

      request              = new();
      request.id           = next_id++;
      request.tag          = word[63:48];
      request.address      = word[47:0];
      request.page         = word[39:12];
      request.line         = word[11:6];
      request.accept_cycle = now;
      request.bad          = (word[47:40] != window) || (word[5:0] != 6'b0);
      expected[EVENT_REQUEST]++;

      if (outstanding.exists(request.tag))
        fail($sformatf("%s: bench reused tag %04h while it is outstanding", name, request.tag));
      outstanding[request.tag] = request;

      if (request.bad)
        return request;
      good_requests++;

      // An installed page still matches requests accepted in the cycle of its
      // release. An aborted page may meet requests for abort_lag cycles more.
      epoch = null;
      if (held_page.exists(request.page))
        epoch = held_page[request.page];
      else if (released_page.exists(request.page) && !released_page[request.page].aborted() &&
               released_page[request.page].release_cycle == now)
        epoch = released_page[request.page];

      if (epoch != null) begin
        request.held = epoch;
        epoch.members.push_back(request);
      end else begin
        if (released_page.exists(request.page)) begin
          epoch = released_page[request.page];
          if (epoch.aborted() && now < epoch.release_cycle + abort_lag) begin
            request.held = epoch;
            epoch.members.push_back(request);
          end
        end
        epoch = pending_epoch(request.page);
        request.next = epoch;
        epoch.members.push_back(request);
      end

      if (use_events)
        unpaired.push_back(request);
      return request;
    endfunction

    // -------------------------------------------------------------------------
    // Fetch issued
    // -------------------------------------------------------------------------
    function automatic int unsigned fetch(logic [FETCH_BITS-1:0] word);
      ref_epoch    epoch;
      int unsigned page;
      int          first_line;
      bit          line_found;

      page       = word[33:6];
      first_line = word[5:0];
      expected[EVENT_MISS]++;

      if (held_page.exists(page))
        fail($sformatf("%s: page %07h fetched again while it is held", name, page));

      if (pending_page.exists(page)) begin
        epoch = pending_page[page];
        pending_page.delete(page);
        line_found = 0;
        foreach (epoch.members[i]) begin
          if (epoch.members[i].line == first_line)
            line_found = 1;
          if (line_found || epoch.members[i].held == null)
            break;
        end
        if (!line_found)
          fail($sformatf("%s: fetch of page %07h names first line %0d, not the line of its miss", name, page, first_line));

        // Entries in use
        if (unfilled_count() >= miss_entries)
          fail($sformatf("%s: fetch of page %07h with %0d pages already waiting for their fill", name, page,
                         unfilled_count()));
      end else begin
        if (released_page.exists(page))
          fail($sformatf("%s: fetch of page %07h that no request is waiting for (released at %0d)", name, page,
                         released_page[page].release_cycle));
        else
          fail($sformatf("%s: fetch of page %07h that no request is waiting for", name, page));
        epoch = new(page);
      end

      epoch.fetch       = fetch_counter;
      epoch.first_line  = first_line;
      epoch.fetch_cycle = now;
      fetch_counter++;
      held_page[page] = epoch;
      fills.push_back(epoch);
      if (verbose)
        note($sformatf("%s: fetch %0d of page %07h from line %0d", name, epoch.fetch, page, first_line));
      return epoch.fetch;
    endfunction

    // -------------------------------------------------------------------------
    // Fill beat accepted
    // -------------------------------------------------------------------------
    function automatic void fill(bit error);
      ref_epoch epoch;
      int       beat_number;
      int       line;

      if (fills.size() == 0) begin
        fail($sformatf("%s: fill beat accepted with no fetch outstanding", name));
        return;
      end
      epoch       = fills[0];
      beat_number = epoch.beats;
      line        = (epoch.first_line + beat_number / 4) % 64;

      if (beat_number == 0) begin
        epoch.fill_start = now;
        slots.push_back(epoch);
      end

      // The slice's fill buffer may take two beats of a page that has no slot
      if (beat_number == 2 && check_slots && slots.size() > PAGE_SLOTS)
        fail($sformatf("%s: beat 2 of page %07h accepted with %0d other pages staged", name, epoch.page,
                       slots.size() - 1));

      // Line poison: the beat poisons its own line, and every errored beat
      // counts as event 6
      if (LINE_POISON && error) begin
        if (verbose && !epoch.poisoned(line))
          note($sformatf("%s: page %07h line %0d poisoned at beat %0d", name, epoch.page, line, beat_number));
        if (!epoch.poisoned(line))
          epoch.poison_cycle[line] = now;
        expected[EVENT_ABORT]++;
        abort_count++;
      end

      if (!LINE_POISON && error && !epoch.aborted()) begin
        if (verbose)
          note($sformatf("%s: page %07h aborted at beat %0d", name, epoch.page, beat_number));
        epoch.abort_cycle = now;
        expected[EVENT_ABORT]++;
        abort_count++;
        abort_since_quiet = 1;
        pairing           = 0;
      end
      if (beat_number % 4 == 3 && !epoch.aborted())
        epoch.line_valid[line] = now;

      epoch.beats++;
      if (epoch.beats == BEATS_PER_PAGE) begin
        if (verbose)
          note($sformatf("%s: page %07h filled%s", name, epoch.page, epoch.aborted() ? ", aborted" : ""));
        epoch.fill_end = now;
        void'(fills.pop_front());
        if (epoch.aborted())
          release_page(epoch);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Page stops matching
    // -------------------------------------------------------------------------
    function automatic void release_page(ref_epoch epoch);
      if (verbose)
        note($sformatf("%s: page %07h released", name, epoch.page));
      epoch.release_cycle = now;
      if (held_page.exists(epoch.page) && held_page[epoch.page] == epoch)
        held_page.delete(epoch.page);
      released_page[epoch.page] = epoch;
      foreach (slots[i])
        if (slots[i] == epoch) begin
          slots.delete(i);
          break;
        end

      // An aborted page stops matching at its compare, which may lag the
      // port by any stall. A request not yet seen at the compare may therefore
      // become a new miss.
      if (epoch.aborted())
        foreach (epoch.members[i])
          if (epoch.members[i].next == null && !epoch.members[i].answered && epoch.members[i].kind == KIND_NONE) begin
            epoch.members[i].next = pending_epoch(epoch.page);
            epoch.members[i].next.members.push_back(epoch.members[i]);
          end
    endfunction

    // -------------------------------------------------------------------------
    // Install beat accepted; returns 1 on the page's last beat
    // -------------------------------------------------------------------------
    function automatic bit install(logic [BEAT_BITS-1:0] data, bit poison, logic [INSTALL_ADDR_BITS-1:0] address);
      ref_epoch      epoch;
      int unsigned   page;
      int            line;
      int            beat;
      logic [35:0]   expected_address;
      logic [127:0]  expected_data;

      page = address[35:8];
      if (installing == null) begin
        epoch = null;
        if (!held_page.exists(page)) begin
          if (released_page.exists(page) && released_page[page].install_end >= 0)
            fail($sformatf("%s: page %07h installed again, its install ended at %0d", name, page,
                           released_page[page].install_end));
          else
            fail($sformatf("%s: install of page %07h, which is not held", name, page));
        end else begin
          epoch = held_page[page];
          if (epoch.fill_end < 0 || epoch.fill_end >= now) begin
            fail($sformatf("%s: install of page %07h before its 256th fill beat", name, page));
            epoch = null;
          end else if (epoch.aborted()) begin
            fail($sformatf("%s: install of aborted page %07h", name, page));
            epoch = null;
          end else if (epoch.install_beats != 0) begin
            fail($sformatf("%s: page %07h installed twice", name, page));
            epoch = null;
          end
        end
        if (epoch == null)
          epoch = new(page);
        installing = epoch;
        if (verbose)
          note($sformatf("%s: install of page %07h starts", name, page));
      end

      // Beats of a page that should not be installed are only counted
      epoch = installing;
      if (epoch.fetch < 0) begin
        epoch.install_beats++;
        if (epoch.install_beats < BEATS_PER_PAGE)
          return 0;
        installing = null;
        installed.push_back(epoch);
        expected[EVENT_INSTALL]++;
        return 1;
      end
      line  = epoch.install_beats / 4;
      beat  = epoch.install_beats % 4;
      expected_address = {epoch.page[27:0], line[5:0], beat[1:0]};
      expected_data    = fill_beat(epoch.page, line, beat, epoch.fetch);
      if (address !== expected_address)
        fail($sformatf("%s: install address %09h, expected %09h", name, address, expected_address));
      if (LINE_POISON && epoch.poisoned(line)) begin
        // Data of a poisoned beat is free
        if (poison !== 1'b1)
          fail($sformatf("%s: install_poison is %b on beat %0d of poisoned line %0d of page %07h",
                         name, poison, beat, line, epoch.page));
      end else begin
        if (data !== expected_data)
          fail($sformatf("%s: install data of page %07h line %0d beat %0d is %032h, expected %032h",
                         name, epoch.page, line, beat, data, expected_data));
        if (poison !== 1'b0)
          fail($sformatf("%s: install_poison set on page %07h line %0d", name, epoch.page, line));
      end

      epoch.install_beats++;
      if (epoch.install_beats == BEATS_PER_PAGE) begin
        epoch.install_end = now;
        installing = null;
        installed.push_back(epoch);
        expected[EVENT_INSTALL]++;
        return 1;
      end
      return 0;
    endfunction

    // The oldest installed page stops matching
    function automatic void install_done();
      ref_epoch epoch;
      if (installed.size() == 0) begin
        fail($sformatf("%s: install_done with no install finished", name));
        return;
      end
      epoch = installed.pop_front();
      if (epoch.fetch >= 0)
        release_page(epoch);
    endfunction

    // -------------------------------------------------------------------------
    // Outcome rules
    // -------------------------------------------------------------------------
    // Error from an aborted epoch: only after the abort, and never for a read
    // already counted as staged before it
    function automatic bit error_allowed(ref_request request, ref_epoch epoch);
      if (epoch == null || !epoch.aborted())
        return 0;
      if (now <= epoch.abort_cycle)
        return 0;
      if (request.kind == KIND_STAGED && request.kind_cycle < epoch.abort_cycle)
        return 0;
      return 1;
    endfunction

    // Error from a poisoned line: the line must have turned valid before the
    // first beat, and the poison then applies to every read of it
    function automatic bit poison_allowed(ref_request request, ref_epoch epoch);
      if (epoch == null || epoch.fetch < 0)
        return 0;
      if (epoch.line_valid[request.line] < 0 || epoch.line_valid[request.line] >= now)
        return 0;
      return epoch.poisoned(request.line);
    endfunction

    function automatic bit data_allowed(ref_request request, ref_epoch epoch);
      if (epoch == null || epoch.fetch < 0)
        return 0;
      if (epoch.line_valid[request.line] < 0 || epoch.line_valid[request.line] >= now)
        return 0;
      if (LINE_POISON && epoch.poisoned(request.line))
        return 0;
      if (epoch.aborted() && request.accept_cycle >= epoch.abort_cycle + 2)
        return 0;
      return 1;
    endfunction

    function automatic bit definitely_staged(ref_request request);
      if (use_events)
        return request.kind == KIND_STAGED;
      if (request.next != null || request.held == null)
        return 0;
      return request.held.line_valid[request.line] >= 0 &&
             request.held.line_valid[request.line] + staged_margin <= request.accept_cycle;
    endfunction

    // The window opens when the spine takes the slice's last install beat,
    // which the top's ports do not show. The slice sends its 256 install
    // beats one a cycle after the fill, so the window opens no earlier than
    // 256 cycles after the page's last fill beat, and no later than the east
    // link's last beat. Any read answered in between may have been passed.
    function automatic bit window_pass(ref_request request);
      ref_epoch epoch;
      epoch = request.held;
      if (use_events || epoch == null || request.source != epoch || epoch.fill_end < 0)
        return 0;
      if (now < epoch.fill_end + BEATS_PER_PAGE)
        return 0;
      return epoch.install_end < 0 || request.accept_cycle <= epoch.install_end;
    endfunction

    function automatic bit definitely_waiter(ref_request request, ref_epoch epoch);
      if (!use_events)
        return 0;
      if (request.kind == KIND_MISS)
        return 1;
      if (request.kind != KIND_MERGE)
        return 0;
      return epoch.line_valid[request.line] > request.kind_cycle + 2;
    endfunction

    // -------------------------------------------------------------------------
    // Order of the lines answered from an epoch
    // -------------------------------------------------------------------------
    function automatic void check_order(ref_request request, ref_epoch epoch);
      int rank;

      // Staged-line reads in acceptance order. At the top, a read that
      // may have been passed in an install window can overtake older
      // requests, so it does not advance the order. Nothing younger
      // overtakes it, and reads of one page keep their order.
      if (definitely_staged(request)) begin
        if (request.id < last_staged_id)
          fail($sformatf("%s: staged-line read %0d answered after a later one (%0d)", name, request.id, last_staged_id));
        if (!window_pass(request))
          last_staged_id = request.id;
        if (epoch != null) begin
          if (request.id < epoch.last_staged_id)
            fail($sformatf("%s: staged-line read %0d of page %07h answered after a later one of the page (%0d)",
                           name, request.id, epoch.page, epoch.last_staged_id));
          epoch.last_staged_id = request.id;
        end
      end

      // Waiters of one page in fill order, one line in acceptance order
      if (epoch != null && definitely_waiter(request, epoch)) begin
        rank = epoch.rank(request.line);
        if (rank < epoch.last_rank || (rank == epoch.last_rank && request.id < epoch.last_id))
          fail($sformatf("%s: waiter of page %07h line %0d (id %0d) replayed after line %0d (id %0d)",
                         name, epoch.page, request.line, request.id,
                         (epoch.first_line + epoch.last_rank) % 64, epoch.last_id));
        epoch.last_rank = rank;
        epoch.last_id   = request.id;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Response beat sent
    // -------------------------------------------------------------------------
    function automatic void response(logic [BEAT_BITS-1:0] data, bit error, int unsigned tag, bit last);
      ref_request   request;
      ref_epoch     epoch;
      logic [127:0] expected_data;
      int unsigned  fetch;

      if (last !== (lane_beat == 3))
        fail($sformatf("%s: rsp_last is %0b on beat %0d of a line", name, last, lane_beat));

      // First beat decides the outcome
      if (lane_beat == 0) begin
        lane_request = null;
        lane_error   = error;
        if (!outstanding.exists(tag)) begin
          fail($sformatf("%s: response with tag %04h, which no outstanding request has", name, tag));
        end else begin
          request = outstanding[tag];
          outstanding.delete(tag);
          lane_request             = request;
          request.answered         = 1;
          request.first_beat_cycle = now;
          request.error_answer     = error;

          if (error) begin
            expected[EVENT_ERROR]++;
            if (LINE_POISON && !request.bad) begin
              // Error lines of a poisoned line keep the order of their reads
              if (poison_allowed(request, request.held))
                request.source = request.held;
              else if (poison_allowed(request, request.next))
                request.source = request.next;
              else
                fail($sformatf("%s: tag %04h (page %07h line %0d, accepted at %0d) answered with an error, its line is not poisoned",
                               name, tag, request.page, request.line, request.accept_cycle));
              if (request.source != null)
                check_order(request, request.source);
            end else if (!request.bad && !error_allowed(request, request.held) && !error_allowed(request, request.next))
              fail($sformatf("%s: tag %04h (page %07h line %0d, accepted at %0d) answered with an error",
                             name, tag, request.page, request.line, request.accept_cycle));
          end else begin
            data_answers++;
            fetch = beat_fetch(data);
            if (request.bad)
              fail($sformatf("%s: bad request with tag %04h answered with data", name, tag));
            else if (request.held != null && request.held.fetch >= 0 && request.held.fetch[15:0] == fetch[15:0])
              request.source = request.held;
            else if (request.next != null && request.next.fetch >= 0 && request.next.fetch[15:0] == fetch[15:0])
              request.source = request.next;
            else
              fail($sformatf("%s: tag %04h (page %07h line %0d, accepted at %0d) answered with data of fetch %0d",
                             name, tag, request.page, request.line, request.accept_cycle, fetch));

            epoch = request.source;
            if (epoch != null && !data_allowed(request, epoch))
              fail($sformatf("%s: tag %04h (page %07h line %0d, accepted at %0d) answered with data that it may not have (line valid at %0d, abort at %0d)",
                             name, tag, request.page, request.line, request.accept_cycle,
                             epoch.line_valid[request.line], epoch.abort_cycle));

            check_order(request, epoch);
          end
        end
      end else if (lane_request != null) begin
        if (tag != lane_request.tag)
          fail($sformatf("%s: beat %0d carries tag %04h inside the line of tag %04h", name, lane_beat, tag, lane_request.tag));
        if (error != lane_error)
          fail($sformatf("%s: rsp_err changes within the line of tag %04h", name, lane_request.tag));
      end

      // Every beat's data
      request = lane_request;
      if (request != null) begin
        expected_data = data;
        if (lane_error) begin
          expected_data = '0;
        end else begin
          epoch = request.source;
          if (epoch != null) begin
            fetch         = epoch.fetch;
            expected_data = fill_beat(request.page, request.line, lane_beat, fetch);
          end
        end
        if (data !== expected_data)
          fail($sformatf("%s: beat %0d of tag %04h (page %07h line %0d) is %032h, expected %032h",
                         name, lane_beat, request.tag, request.page, request.line, data, expected_data));
      end

      lane_beat = (lane_beat + 1) % 4;
    endfunction

    // -------------------------------------------------------------------------
    // Slice events, paired with requests in acceptance order
    // -------------------------------------------------------------------------
    function automatic void events(logic [EVENTS-1:0] pulses);
      int            count;
      int            in_use;
      request_kind_t kind;
      ref_request    request;

      for (int i = 0; i < EVENTS; i++)
        if (pulses[i])
          observed[i]++;

      count = int'(pulses[EVENT_MISS]) + int'(pulses[EVENT_MERGE]) + int'(pulses[EVENT_STAGED]);
      if (!use_events || count == 0)
        return;

      kind = pulses[EVENT_MISS]  ? KIND_MISS  :
             pulses[EVENT_MERGE] ? KIND_MERGE : KIND_STAGED;
      if (count > 1)
        kind = KIND_UNKNOWN;

      // Requests to an aborted page may count in no class, so pairing stops
      // from the abort until the slice is quiet.
      if (!pairing)
        return;
      for (int i = 0; i < count; i++) begin
        if (unpaired.size() == 0) begin
          fail($sformatf("%s: class event with no request waiting for its compare", name));
          pairing = 0;
          return;
        end
        request = unpaired.pop_front();
        request.kind       = kind;
        request.kind_cycle = now;
        if (kind == KIND_STAGED && request.next == null && request.held != null &&
            !request.held.aborted() &&
            (request.held.line_valid[request.line] < 0 || request.held.line_valid[request.line] > now))
          fail($sformatf("%s: request %0d (page %07h line %0d) served as a staged-line read before its line is valid",
                         name, request.id, request.page, request.line));
        if (kind == KIND_MISS && request.held != null && request.next == null)
          fail($sformatf("%s: request %0d to held page %07h counted as a miss", name, request.id, request.page));
        if ((kind == KIND_MISS || kind == KIND_MERGE) && request.next == null && request.held != null &&
            !request.held.aborted() && request.held.line_valid[request.line] >= 0 &&
            request.held.line_valid[request.line] + staged_margin <= request.accept_cycle)
          fail($sformatf("%s: request %0d (page %07h line %0d) accepted %0d cycles after its line turned valid not served as a staged-line read",
                         name, request.id, request.page, request.line,
                         request.accept_cycle - request.held.line_valid[request.line]));
        if (request.in_window && (kind == KIND_MISS || kind == KIND_MERGE))
          fail($sformatf("%s: request %0d (page %07h line %0d) in an install window not served as a staged-line read",
                         name, request.id, request.page, request.line));
      end

      // Waiters in use
      if (kind == KIND_MISS || kind == KIND_MERGE) begin
        in_use = waiter_count();
        if (in_use > WAITERS)
          fail($sformatf("%s: %0d waiters in use", name, in_use));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Checks when nothing is in flight
    // -------------------------------------------------------------------------
    function automatic void check_quiet(bit with_events);
      int unsigned classes;

      if (outstanding.num() != 0)
        fail($sformatf("%s: %0d requests not answered", name, outstanding.num()));
      foreach (pending_page[page]) begin
        ref_epoch epoch;
        epoch = pending_page[page];
        foreach (epoch.members[i])
          if (epoch.members[i].held == null && !epoch.members[i].answered)
            fail($sformatf("%s: page %07h never fetched for request %0d", name, page, epoch.members[i].id));
      end
      if (fills.size() != 0)
        fail($sformatf("%s: %0d fetched pages not filled", name, fills.size()));

      if (with_events) begin
        foreach (expected[i])
          if (i != EVENT_MERGE && i != EVENT_STAGED && observed[i] != expected[i])
            fail($sformatf("%s: event %0d counted %0d times, expected %0d", name, i, observed[i], expected[i]));
        classes = observed[EVENT_MISS] + observed[EVENT_MERGE] + observed[EVENT_STAGED];
        if (classes < data_answers || classes > good_requests)
          fail($sformatf("%s: %0d miss, merge and staged events for %0d good requests (%0d answered with data)",
                         name, classes, good_requests, data_answers));
        if (!abort_since_quiet && unpaired.size() != 0)
          fail($sformatf("%s: %0d requests never counted as miss, merge or staged", name, unpaired.size()));
      end

      unpaired.delete();
      pairing           = 1;
      abort_since_quiet = 0;

      // Pages that only a same-cycle request might have fetched again
      pending_page.delete();
      foreach (released_page[page])
        if (released_page[page].release_cycle < now - 64)
          released_page.delete(page);
    endfunction

    function automatic void show_outstanding();
      int shown;
      shown = 0;
      foreach (outstanding[tag]) begin
        if (shown++ == 8)
          break;
        $display("  %s: tag %04h page %07h line %0d accepted at %0d%s", name, tag, outstanding[tag].page,
                 outstanding[tag].line, outstanding[tag].accept_cycle, outstanding[tag].bad ? " (bad)" : "");
      end
    endfunction

    function automatic bit idle();
      return outstanding.num() == 0 && fills.size() == 0 && installing == null;
    endfunction

    // Pages staged without error and not yet installed
    function automatic int uninstalled();
      int count;
      count = 0;
      foreach (held_page[page])
        if (held_page[page].fill_end >= 0 && !held_page[page].aborted() && held_page[page].install_end < 0)
          count++;
      return count;
    endfunction
  endclass

endpackage
