// =============================================================================
// cauca_slice_poison_tests.svh : line poison tests of the slice bench
// =============================================================================

  // ---------------------------------------------------------------------------
  // Errored beats
  // ---------------------------------------------------------------------------
  // Planned errored beats by page and beat number, each taken when the flash
  // offers the beat. beat_error_permille adds errored beats at random.
  bit poison_plan [longint];
  int beat_error_permille = 0;

  function automatic longint plan_key(int unsigned page, int beat);
    return longint'(page) * 256 + beat;
  endfunction

  function automatic bit planned_error(int unsigned page, int beat);
    if (poison_plan.exists(plan_key(page, beat))) begin
      poison_plan.delete(plan_key(page, beat));
      return 1;
    end
    return beat_error_permille > 0 && ($urandom % 1000) < beat_error_permille;
  endfunction

  function automatic void plan_poison(int unsigned page, int first_line, int line, int beat);
    poison_plan[plan_key(page, 4 * ((line - first_line + 64) % 64) + beat)] = 1;
  endfunction

  function automatic void forget_plan(int unsigned page);
    for (int beat = 0; beat < BEATS_PER_PAGE; beat++)
      if (poison_plan.exists(plan_key(page, beat)))
        poison_plan.delete(plan_key(page, beat));
  endfunction

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int poison_error_lines = 0;
  int poison_data_lines  = 0;

  function automatic void expect_answer(int unsigned tag, bit error, string what);
    string outcome;
    if (!accepted.exists(tag) || !accepted[tag].answered) begin
      fail($sformatf("%s: tag %04h not answered", what, tag));
      return;
    end
    outcome = error ? string'("with data, its line is poisoned") : string'("with an error");
    if (accepted[tag].error_answer != error)
      fail($sformatf("%s: read of line %0d (tag %04h, accepted at %0d) answered %s", what, accepted[tag].line, tag,
                     accepted[tag].accept_cycle, outcome));
    if (error)
      poison_error_lines++;
    else
      poison_data_lines++;
  endfunction

  function automatic void expect_answers(int unsigned tags [$], bit poisoned [64], string what);
    foreach (tags[i])
      if (accepted.exists(tags[i]))
        expect_answer(tags[i], poisoned[accepted[tags[i]].line], what);
      else
        fail($sformatf("%s: tag %04h never accepted", what, tags[i]));
  endfunction

  function automatic void expect_installed(ref_epoch epoch, int poisoned_lines, string what);
    if (epoch.install_end < 0)
      fail($sformatf("%s: page %07h with poisoned lines not installed", what, epoch.page));
    if (epoch.poisoned_lines() != poisoned_lines)
      fail($sformatf("%s: page %07h has %0d poisoned lines, expected %0d", what, epoch.page,
                     epoch.poisoned_lines(), poisoned_lines));
  endfunction

  task automatic wait_fetched(int unsigned tag, output ref_epoch epoch);
    wait_accepted(tag);
    while (epoch_of(tag).fetch < 0)
      tick();
    epoch = epoch_of(tag);
  endtask

  // ===========================================================================
  // One errored beat, waiters on the poisoned line and on other lines
  // ===========================================================================
  task automatic poison_one_beat(int first_line, int rank, int beat);
    bit          sent;
    bit          poisoned [64];
    int unsigned page;
    int unsigned tags [$];
    int          line;
    int          others [5];
    ref_epoch    epoch;

    page = new_page();
    line = (first_line + rank) % 64;
    poisoned = '{default: 0};
    poisoned[line] = 1;
    plan_poison(page, first_line, line, beat);

    flash_hold = 1;
    tags.push_back(send(page, first_line));
    wait_fetched(tags[0], epoch);
    others = '{line, (line + 1) % 64, (line + 63) % 64, (first_line + 63) % 64, line};
    foreach (others[i])
      tags.push_back(send(page, others[i]));
    wait_sent_while_held("waiters around a poisoned line", sent);
    tick(10);
    flash_hold = 0;
    wait_filled(epoch);

    // Staged-line reads of the same lines once the page is in
    foreach (others[i])
      tags.push_back(send(page, others[i]));
    tags.push_back(send(page, first_line));
    wait_answered();
    expect_answers(tags, poisoned, $sformatf("error on beat %0d of line %0d", beat, line));
    wait_quiet();
    expect_installed(epoch, 1, "one errored beat");
  endtask

  // ===========================================================================
  // Reads against the errored beat
  // ===========================================================================
  // Reads of the errored line accepted before, in and after the cycle of the
  // errored beat, and reads of other lines in that cycle, over a sweep
  int race_before     = 0;
  int race_same       = 0;
  int race_after      = 0;
  int race_other_same = 0;

  function automatic void expect_race_cases(string what);
    $display("%s: reads of the errored line %0d before, %0d in and %0d after the errored beat's cycle, %0d of other lines in it",
             what, race_before, race_same, race_after, race_other_same);
    if (race_before == 0 || race_same == 0 || race_after == 0 || race_other_same == 0)
      fail($sformatf("%s: the sweep missed a case of the errored beat's cycle", what));
    race_before     = 0;
    race_same       = 0;
    race_after      = 0;
    race_other_same = 0;
  endfunction

  // The fill stops before beat error_beat of a page filled from line 0. The
  // errored beat and reads of its line and of two valid lines (one in the
  // bank being written) are let go offset cycles apart.
  task automatic poison_race(int error_beat, int offset);
    bit          poisoned [64];
    int unsigned page;
    int unsigned tags [$];
    int          line;
    ref_epoch    epoch;

    page = new_page();
    line = error_beat / 4;
    poisoned = '{default: 0};
    poisoned[line] = 1;
    poison_plan[plan_key(page, error_beat)] = 1;

    flash_hold  = 1;
    fill_credit = error_beat;
    tags.push_back(send(page, 0));
    wait_fetched(tags[0], epoch);
    flash_hold = 0;
    wait_beats(epoch, error_beat);
    tick(6);

    if (offset >= 0) begin
      tags.push_back(send(page, line));
      tags.push_back(send(page, 1));
      tags.push_back(send(page, line - 4));
      tick(offset);
      fill_credit = -1;
    end else begin
      fill_credit = -1;
      tick(-offset);
      tags.push_back(send(page, line));
      tags.push_back(send(page, 1));
      tags.push_back(send(page, line - 4));
    end
    tick(4);
    tags.push_back(send(page, line));
    wait_answered();
    note($sformatf("poison race: errored beat %0d at %0d, line %0d valid at %0d, reads accepted at %0d and %0d",
                   error_beat, epoch.poison_cycle[line], line, epoch.line_valid[line],
                   accepted[tags[1]].accept_cycle, accepted[tags[2]].accept_cycle));
    for (int i = 1; i < 4; i++) begin
      longint accept;
      accept = accepted[tags[i]].accept_cycle;
      if (accepted[tags[i]].line != line)
        race_other_same += int'(accept == epoch.poison_cycle[line]);
      else if (accept < epoch.poison_cycle[line])
        race_before++;
      else if (accept == epoch.poison_cycle[line])
        race_same++;
      else
        race_after++;
    end
    expect_answers(tags, poisoned, $sformatf("errored beat %0d, offset %0d", error_beat, offset));
    wait_quiet();
  endtask

  // ===========================================================================
  // Reads after the poisoned line turned valid, page still in fill
  // ===========================================================================
  // Line 3 is poisoned on its second beat and the fill stops in line 10. A
  // read of line 3 is then a staged-line read, one of line 20 a merge.
  task automatic poison_merge_after_valid();
    bit          poisoned [64];
    int unsigned page;
    int unsigned staged [$];
    int unsigned merged [$];
    ref_epoch    epoch;

    page = new_page();
    poisoned = '{default: 0};
    poisoned[3] = 1;
    plan_poison(page, 0, 3, 1);

    flash_hold  = 1;
    fill_credit = 42;
    merged.push_back(send(page, 0));
    wait_fetched(merged[0], epoch);
    flash_hold = 0;
    wait_beats(epoch, 42);
    tick(6);

    staged.push_back(send(page, 3));
    merged.push_back(send(page, 20));
    staged.push_back(send(page, 2));
    staged.push_back(send(page, 3));
    merged.push_back(send(page, 11));
    wait_sent();
    tick(10);
    fill_credit = -1;
    wait_answered();
    foreach (staged[i])
      if (accepted[staged[i]].kind != KIND_STAGED)
        fail($sformatf("read of valid line %0d during the fill not counted as a staged-line read", accepted[staged[i]].line));
    for (int i = 1; i < merged.size(); i++)
      if (accepted[merged[i]].kind != KIND_MERGE)
        fail($sformatf("read of line %0d during the fill not counted as a merge", accepted[merged[i]].line));
    expect_answers(staged, poisoned, "staged-line reads during the fill");
    expect_answers(merged, poisoned, "merges after the poisoned line turned valid");
    wait_quiet();
    expect_installed(epoch, 1, "merge after the poisoned line");
  endtask

  // ===========================================================================
  // Staged-line reads of poisoned lines (review finding R7)
  // ===========================================================================
  task automatic poison_staged_reads();
    bit          poisoned [64];
    int unsigned page;
    int unsigned tag;
    int unsigned tags [$];
    int          lines [12];
    int          latency;
    int          worst;
    ref_epoch    epoch;

    install_ready_pct = 0;
    page = new_page();
    poisoned = '{default: 0};
    poisoned[9]  = 1;
    poisoned[33] = 1;
    plan_poison(page, 0, 9, 1);
    plan_poison(page, 0, 33, 3);
    stage_page(page, 0);
    epoch = staged_epoch;
    wait_answered();

    // Back to back, every bank, poisoned and good lines of one bank in turn
    lines = '{9, 10, 33, 9, 9, 0, 33, 34, 13, 9, 33, 1};
    foreach (lines[i])
      tags.push_back(send(page, lines[i]));
    wait_answered();
    foreach (tags[i])
      if (accepted[tags[i]].kind != KIND_STAGED)
        fail($sformatf("R7: read of line %0d of a staged page not counted as a staged-line read", lines[i]));
    expect_answers(tags, poisoned, "R7 staged-line reads");

    // Latency of a staged-line read of a poisoned line, nothing else in flight
    worst = 0;
    for (int i = 0; i < 4; i++) begin
      tag = send(page, i % 2 == 0 ? 9 : 33);
      wait_answered();
      expect_answer(tag, 1, "R7 lone staged-line read");
      latency = int'(accepted[tag].first_beat_cycle - accepted[tag].accept_cycle);
      if (latency > worst)
        worst = latency;
      tick(12);
    end
    expect_figure_at_most("poison_staged_read_cycles", worst, 6);

    install_ready_pct = 100;
    wait_quiet();
    expect_installed(epoch, 2, "R7");
  endtask

  // ===========================================================================
  // Latency of a poisoned line's waiters
  // ===========================================================================
  task automatic poison_waiter_latency();
    bit          sent;
    bit          poisoned [64];
    int unsigned page;
    int unsigned tags [4];
    int          lines [4];
    int          latency;
    int          worst;
    ref_epoch    epoch;

    lines = '{10, 20, 37, 38};
    page  = new_page();
    poisoned = '{default: 0};
    poisoned[10] = 1;
    poisoned[20] = 1;
    poisoned[37] = 1;
    plan_poison(page, 10, 10, 0);
    plan_poison(page, 10, 20, 3);
    plan_poison(page, 10, 37, 2);

    flash_hold = 1;
    tags[0] = send(page, lines[0]);
    wait_fetched(tags[0], epoch);
    for (int i = 1; i < 4; i++)
      tags[i] = send(page, lines[i]);
    wait_sent_while_held("waiters of poisoned lines", sent);
    tick(30);
    flash_hold = 0;
    wait_answered();
    worst = 0;
    for (int i = 0; i < 4; i++) begin
      expect_answer(tags[i], poisoned[lines[i]], "waiter latency");
      latency = int'(accepted[tags[i]].first_beat_cycle - epoch.line_valid[lines[i]]);
      if (latency > worst)
        worst = latency;
    end
    expect_figure_at_most("poison_fill_to_waiter_cycles", worst, 6);
    if (!(accepted[tags[1]].first_beat_cycle < accepted[tags[2]].first_beat_cycle &&
          accepted[tags[2]].first_beat_cycle < accepted[tags[3]].first_beat_cycle))
      fail("waiters of lines 20, 37 and 38 not replayed in fill order");
    wait_quiet();
  endtask

  // ===========================================================================
  // Several errored lines in one page
  // ===========================================================================
  // Lines 3 and 40 carry one errored beat each and line 10 two, so event 6
  // counts four beats for three poisoned lines. With every_line set, one
  // beat of every line is errored.
  task automatic poison_many(bit every_line);
    bit          sent;
    bit          poisoned [64];
    int unsigned page;
    int unsigned tags [$];
    int          lines [8];
    int          events_before;
    ref_epoch    epoch;

    page = new_page();
    poisoned = '{default: 0};
    if (every_line) begin
      for (int line = 0; line < 64; line++) begin
        poisoned[line] = 1;
        plan_poison(page, 0, line, line % 4);
      end
    end else begin
      poisoned[3]  = 1;
      poisoned[10] = 1;
      poisoned[40] = 1;
      plan_poison(page, 0, 3, 1);
      plan_poison(page, 0, 10, 0);
      plan_poison(page, 0, 10, 2);
      plan_poison(page, 0, 40, 3);
    end
    events_before = model.expected[EVENT_ABORT];

    lines = '{3, 4, 10, 10, 11, 40, 41, 63};
    flash_hold = 1;
    tags.push_back(send(page, 0));
    wait_fetched(tags[0], epoch);
    foreach (lines[i])
      tags.push_back(send(page, lines[i]));
    wait_sent_while_held("waiters of a page with several poisoned lines", sent);
    tick(10);
    flash_hold = 0;
    wait_filled(epoch);
    foreach (lines[i])
      tags.push_back(send(page, lines[i]));
    wait_answered();
    expect_answers(tags, poisoned, every_line ? "every line poisoned" : "three poisoned lines");
    if (model.expected[EVENT_ABORT] - events_before != (every_line ? 64 : 4))
      fail($sformatf("%0d errored beats taken, expected %0d", model.expected[EVENT_ABORT] - events_before,
                     every_line ? 64 : 4));
    wait_quiet();
    expect_installed(epoch, every_line ? 64 : 3, "several poisoned lines");
  endtask

  // ===========================================================================
  // Slots reused by the next pages
  // ===========================================================================
  // Every slot holds a page with line 7 and one other line poisoned. The
  // pages after them, and the first page fetched again, must find no poison.
  task automatic poison_slot_reuse();
    bit          poisoned [64];
    bit          clean [64];
    int unsigned pages [PAGE_SLOTS];
    int unsigned fresh [PAGE_SLOTS];
    int unsigned tags [$];

    install_ready_pct = 0;
    poisoned = '{default: 0};
    clean    = '{default: 0};
    poisoned[7] = 1;
    for (int i = 0; i < PAGE_SLOTS; i++) begin
      pages[i] = new_page();
      plan_poison(pages[i], 0, 7, i);
      plan_poison(pages[i], 0, 20 + i, 3);
      poisoned[20 + i] = 1;
      void'(send(pages[i], 0));
    end
    wait_answered();
    while (model.uninstalled() < PAGE_SLOTS)
      tick();
    for (int i = 0; i < PAGE_SLOTS; i++) begin
      tags.push_back(send(pages[i], 7));
      tags.push_back(send(pages[i], 8));
      tags.push_back(send(pages[i], 20 + i));
    end
    wait_answered();
    for (int i = 0; i < tags.size(); i++) begin
      bit error;
      error = accepted[tags[i]].line == 7 || accepted[tags[i]].line == 20 + i / 3;
      expect_answer(tags[i], error, "slot reuse, poisoned pages");
    end
    install_ready_pct = 100;
    wait_quiet();

    // Same slots, same lines, no errored beat
    tags.delete();
    for (int i = 0; i < PAGE_SLOTS; i++) begin
      fresh[i] = new_page();
      tags.push_back(send(fresh[i], 7));
      for (int line = 20; line < 24; line++)
        tags.push_back(send(fresh[i], line));
    end
    tags.push_back(send(pages[0], 7));
    tags.push_back(send(pages[0], 20));
    wait_answered();
    for (int i = 0; i < PAGE_SLOTS; i++)
      for (int line = 20; line < 24; line++)
        tags.push_back(send(fresh[i], line));
    wait_answered();
    expect_answers(tags, clean, "slot reuse, next pages");
    wait_quiet();
  endtask

  // ===========================================================================
  // Release under error lines held on the lane
  // ===========================================================================
  // Reads of poisoned and good lines of four staged pages wait on a held
  // lane while the pages install and four new pages wait for their slots.
  task automatic poison_held_reads();
    bit          poisoned [64];
    int unsigned pages [PAGE_SLOTS];
    int unsigned tags [$];
    int          installs_before;

    install_ready_pct = 0;
    poisoned = '{default: 0};
    for (int i = 0; i < PAGE_SLOTS; i++) begin
      pages[i] = new_page();
      plan_poison(pages[i], 0, 44 + i, 2);
      poisoned[44 + i] = 1;
      void'(send(pages[i], 0));
    end
    wait_answered();
    while (model.uninstalled() < PAGE_SLOTS)
      tick();

    for (int i = 0; i < PAGE_SLOTS; i++)
      tags.push_back(send(new_page(), 44 + i));
    wait_sent();
    response_ready_pct = 0;
    for (int i = 0; i < PAGE_SLOTS; i++) begin
      tags.push_back(send(pages[i], 44 + i));
      tags.push_back(send(pages[i], 40 + i));
    end
    tick(60);

    installs_before   = install_pages;
    install_ready_pct = 100;
    for (int i = 0; i < 2000 && install_pages < installs_before + PAGE_SLOTS; i++)
      tick();
    tick(300);
    response_ready_pct = 100;
    wait_answered();
    for (int i = 0; i < tags.size(); i++)
      expect_answer(tags[i], i >= PAGE_SLOTS && i % 2 == 0, "reads held over the release");
    wait_quiet();
  endtask

  // ===========================================================================
  // Install window of a page with a poisoned line
  // ===========================================================================
  // Reads of lines 7 to 10, line 8 poisoned, around the page's last install
  // beat, as review_install_end does for a good page
  task automatic poison_install_end(int offset);
    bit          poisoned [64];
    int unsigned page;
    int unsigned tags [$];
    ref_epoch    epoch;

    install_ready_pct = 0;
    page = new_page();
    poisoned = '{default: 0};
    poisoned[8] = 1;
    plan_poison(page, 0, 8, 0);
    stage_page(page, 0);
    wait_answered();
    epoch = staged_epoch;

    install_credit    = BEATS_PER_PAGE - 1;
    install_ready_pct = 100;
    while (epoch.install_beats < BEATS_PER_PAGE - 1)
      tick();
    tick(4);
    tags.push_back(send(page, 8));
    wait_accepted(tags[0]);
    if (offset >= 0) begin
      install_credit = 1;
      tick(offset);
      for (int i = 0; i < 4; i++)
        tags.push_back(send(page, 7 + i));
    end else begin
      for (int i = 0; i < 4; i++)
        tags.push_back(send(page, 7 + i));
      tick(-offset);
      install_credit = 1;
    end
    wait_answered();
    install_credit = -1;
    foreach (tags[i])
      if (accepted[tags[i]].source == epoch)
        expect_answer(tags[i], poisoned[accepted[tags[i]].line], $sformatf("install end, offset %0d", offset));
      else if (accepted[tags[i]].error_answer)
        fail($sformatf("install end, offset %0d: read of line %0d after the install answered with an error",
                       offset, accepted[tags[i]].line));
    wait_quiet();
  endtask

  // ===========================================================================
  // Reset in mid-traffic
  // ===========================================================================
  // The request offered through reset is taken in the first cycle after it
  task automatic poison_reset_with(int cycles, int unsigned page, int line, output int unsigned tag);
    rst_n = 1'b0;
    host_queue.delete();
    tick(cycles - 2);
    present_in_reset = 1;
    tag = send_word(line_address(cfg_window, page, line), 1);
    tick(2);
    ready_rise_cycles = -1;
    rst_n = 1'b1;
    wait_accepted(tag);
    present_in_reset = 0;
    if (accepted[tag].accept_cycle != reset_release_cycle + ready_rise_cycles)
      fail("poison reset: request offered through reset not taken in the first cycle req_ready was high");
  endtask

  task automatic poison_reset();
    int unsigned page;
    int unsigned other;
    int unsigned tag;
    int unsigned tags [$];
    ref_epoch    epoch;

    // During the fill, after the errored beat of line 2; the first request
    // reads that line
    flash_latency_min = 0;
    flash_latency_max = 0;
    page = new_page();
    plan_poison(page, 0, 2, 1);
    for (int i = 0; i < 4; i++)
      void'(send(page, i * 10 + 2 * int'(i == 0)));
    while (!(flash_queue.size() != 0 && flash_beat >= 100))
      tick();
    forget_plan(page);
    poison_reset_with(8, page, 2, tag);
    tags.push_back(send(page, 3));
    wait_answered();
    expect_answer(tag, 0, "reset during a fill, first request");
    foreach (tags[i])
      expect_answer(tags[i], 0, "reset during a fill");
    wait_quiet();

    // Before the errored beat: the page fetched after reset carries its own
    // errored beat on another line
    page = new_page();
    plan_poison(page, 0, 60, 0);
    void'(send(page, 0));
    while (!(flash_queue.size() != 0 && flash_beat >= 30))
      tick();
    forget_plan(page);
    plan_poison(page, 2, 3, 2);
    poison_reset_with(10, page, 2, tag);
    tags.delete();
    tags.push_back(send(page, 3));
    tags.push_back(send(page, 60));
    wait_answered();
    expect_answer(tag, 0, "reset before the errored beat, first request");
    expect_answer(tags[0], 1, "reset before the errored beat, line poisoned after reset");
    expect_answer(tags[1], 0, "reset before the errored beat, line poisoned before reset");
    wait_quiet();

    // A staged page with poisoned lines, install held; after reset its
    // lines read as data, and a new page in its slot has its own poison
    install_ready_pct = 0;
    page = new_page();
    plan_poison(page, 0, 5, 3);
    stage_page(page, 0);
    epoch = staged_epoch;
    wait_answered();
    tag = send(page, 5);
    wait_answered();
    expect_answer(tag, 1, "staged page before reset");
    response_ready_pct = 0;
    void'(send(page, 5));
    void'(send(page, 6));
    tick(20);
    other = new_page();
    plan_poison(other, 5, 6, 0);
    poison_reset_with(9, other, 5, tag);
    response_ready_pct = 100;
    install_ready_pct  = 100;
    tags.delete();
    tags.push_back(send(other, 6));
    tags.push_back(send(page, 5));
    wait_answered();
    expect_answer(tag, 0, "staged page reset, first request");
    expect_answer(tags[0], 1, "staged page reset, new page's own poison");
    expect_answer(tags[1], 0, "staged page reset, old page fetched again");
    wait_quiet();

    // Random traffic with errored beats and a reset at a random point
    for (int round = 0; round < 2; round++) begin
      stress_knobs();
      beat_error_permille = 8;
      fork
        random_traffic(300, 10, 5, 2);
        begin
          tick(200 + $urandom % 600);
          reset_with_request(8 + $urandom % 5);
        end
      join
      stress_knobs();
      wait_quiet();
    end
    beat_error_permille = 0;
    poison_plan.delete();
  endtask

  // ===========================================================================
  // Random traffic with errored beats
  // ===========================================================================
  task automatic poison_random();
    for (int phase = 0; phase < 3; phase++) begin
      stress_knobs();
      fill_error_pct      = 20;
      beat_error_permille = 6;
      random_traffic(500, 6 + phase * 6, 4, 3);
      wait_quiet();
    end
    beat_error_permille = 0;
  endtask

  // ===========================================================================
  // Review cases and model counterexamples of the frozen bench
  // ===========================================================================
  // The review run's cases without model_release_on_count, whose fifth page
  // waits for a slot that only the page abort frees
  task automatic poison_review();
    review_slot_reuse();
    review_chain_order();
    for (int offset = -2; offset <= 5; offset++) begin
      race_last_beat(5, 5, 3, offset);
      race_last_beat(5, 9, 3, offset);
      race_last_beat(0, 7, 31, offset);
    end
    for (int offset = -2; offset <= 3; offset++)
      review_install_end(offset);
    for (int offset = -2; offset <= 2; offset++)
      model_done_after_ingress(offset, 0);
    model_done_after_ingress(-1, 1);
    model_done_after_ingress(2, 1);
    model_select_in_insert(0);
    model_select_in_insert(37);
    for (int offset = -3; offset <= 5; offset++) begin
      race_last_beat(9, 8, 3, offset);
      race_last_beat(0, 1, 3, offset);
    end
    for (int offset = -3; offset <= 4; offset++) begin
      model_release_race(0, offset);
      model_release_race(1, offset);
    end
  endtask

  // ===========================================================================
  // Errored beats beside a staged page in another slot
  // ===========================================================================
  // One staged page keeps its slot while the other three are installed, and
  // three new pages fill beside it with errored beats on lines 7 + round and
  // 40 + round. Reads of those lines, and of the lines poisoned one round
  // before, must find the poison in its own page only. Four rounds move the
  // kept page through the slots.
  function automatic bit staged_uninstalled(int unsigned page);
    return model.held_page.exists(page) && model.held_page[page].fill_end >= 0 &&
           model.held_page[page].install_end < 0;
  endfunction

  function automatic bit round_poisoned(int round_of [int unsigned], int unsigned page, int line);
    return round_of.exists(page) && round_of[page] >= 0 &&
           (line == 7 + round_of[page] || line == 40 + round_of[page]);
  endfunction

  task automatic poison_beside_staged();
    int          round_of [int unsigned];
    int unsigned staged [$];
    int unsigned kept [$];
    int unsigned page;
    int unsigned tag;
    int          lines [4];

    install_ready_pct = 0;
    for (int i = 0; i < PAGE_SLOTS; i++) begin
      page = new_page();
      round_of[page] = -1;
      staged.push_back(page);
      void'(send(page, 0));
    end
    wait_answered();
    while (model.uninstalled() < PAGE_SLOTS)
      tick();

    for (int round = 0; round < 4; round++) begin
      // Every staged page but one installs and releases its slot
      install_credit    = (PAGE_SLOTS - 1) * BEATS_PER_PAGE;
      install_ready_pct = 100;
      while (model.uninstalled() > 1 || install_credit != 0)
        tick();
      tick(40);
      install_ready_pct = 0;
      install_credit    = -1;
      kept.delete();
      foreach (staged[i])
        if (staged_uninstalled(staged[i]))
          kept.push_back(staged[i]);
      if (kept.size() != 1)
        fail($sformatf("beside a staged page: %0d pages staged after three installs", kept.size()));

      staged = kept;
      for (int i = 0; i < PAGE_SLOTS - 1; i++) begin
        page = new_page();
        round_of[page] = round;
        plan_poison(page, 0, 7 + round, i);
        plan_poison(page, 0, 40 + round, 3 - i);
        staged.push_back(page);
        void'(send(page, 0));
      end
      wait_answered();
      while (model.uninstalled() < PAGE_SLOTS)
        tick();

      lines = '{7 + round, 40 + round, 6 + round, 39 + round};
      foreach (staged[i])
        foreach (lines[j]) begin
          tag = send(staged[i], lines[j]);
          wait_answered();
          expect_answer(tag, round_poisoned(round_of, staged[i], lines[j]),
                        $sformatf("beside a staged page, round %0d", round));
        end
    end
    install_ready_pct = 100;
    wait_quiet();
  endtask

  // ===========================================================================
  // Workload with poisoned lines
  // ===========================================================================
  // One line in four of each workload page is poisoned, so about a quarter
  // of the reads are error lines, which take the lane like any other line.
  function automatic void poison_workload_page(int unsigned page, int index);
    for (int line = index % 4; line < 64; line += 4)
      plan_poison(page, 0, line, line % 4);
  endfunction

  function automatic void check_workload_poison(real gbps, real goal, int reads);
    int errors;
    errors = 0;
    foreach (accepted[tag])
      if (accepted[tag].answered && accepted[tag].error_answer)
        errors++;
    $display("workload: %0d of %0d lines answered as error lines", errors, reads);
    if (gbps < goal - 0.01)
      fail($sformatf("workload: %0.2f GB/s with poisoned lines among the reads, expected %0.0f", gbps, goal));
    if (errors < reads / 8)
      fail($sformatf("workload: only %0d poisoned lines among %0d reads", errors, reads));
  endfunction

  // ===========================================================================
  // End of fill in a high entry
  // ===========================================================================
  // Entries 0 to 13 hold pages waiting for their fill while page Y fills in
  // entry 14 up to its last beat, so that a miss can take only entry 14 or 15.
  // A merge into an unfilled page, whose insert needs three macro cycles,
  // two merges on Y's last line and two misses follow, and the last beat is
  // let go at a swept offset. Y's entry must stay allocated until both
  // merges are written, or the first miss takes it and its chain.
  task automatic fill_end_high_entry(int offset, int delay = 0);
    int unsigned early [MISS_ENTRIES - 1];
    int unsigned later [MISS_ENTRIES - 2];
    int unsigned merges [2];
    int          fetches;
    ref_epoch    filling;

    fetches     = fetch_count;
    fill_credit = 0;
    foreach (early[i])
      early[i] = send(new_page(), 0);
    wait_fetches(fetches + MISS_ENTRIES - 1);

    // The first 14 pages fill and free their entries, which new misses take
    fill_credit = (MISS_ENTRIES - 1) * BEATS_PER_PAGE - 1;
    while (epoch_of(early[MISS_ENTRIES - 3]).fill_end < 0)
      tick();
    tick(10);
    foreach (later[i])
      later[i] = send(new_page(), 0);
    wait_fetches(fetches + 2 * MISS_ENTRIES - 3);
    filling = epoch_of(early[MISS_ENTRIES - 2]);
    wait_beats(filling, BEATS_PER_PAGE - 1);
    tick(10 + delay);

    void'(send(epoch_of(later[0]).page, 5));
    merges[0] = send(filling.page, 63);
    merges[1] = send(filling.page, 63);
    void'(send(new_page(), 0));
    void'(send(new_page(), 0));
    tick(offset);
    fill_credit = -1;
    wait_answered();
    foreach (merges[i])
      if (accepted[merges[i]].source != filling)
        fail($sformatf("fill end in entry 14, offset %0d, delay %0d: merge %0d on the last line not served from its page",
                       offset, delay, i));
    wait_quiet();
  endtask

  // The last beat lands while both merges wait at offsets 3 and 4. Four
  // delays move the race through every cycle of a four-cycle pattern, so an
  // entry count that goes wrong in some cycles only is still seen.
  task automatic table_full_ends();
    default_knobs();
    wait_quiet();
    for (int offset = 3; offset <= 4; offset++)
      for (int delay = 0; delay < 4; delay++)
        fill_end_high_entry(offset, delay);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  task automatic test_poison();
    poison_one_beat(5, 0, 0);
    for (int beat = 0; beat < 4; beat++)
      poison_one_beat(50, 20, beat);
    poison_one_beat(0, 63, 3);
    for (int offset = -3; offset <= 4; offset++) begin
      poison_race(24, offset);
      poison_race(26, offset);
      poison_race(27, offset);
    end
    expect_race_cases("poison race");
    poison_merge_after_valid();
    poison_staged_reads();
    poison_waiter_latency();
    poison_many(0);
    poison_many(1);
    poison_slot_reuse();
    poison_beside_staged();
    poison_held_reads();
    for (int offset = -2; offset <= 3; offset++)
      poison_install_end(offset);
    poison_reset();
    poison_random();
    poison_review();
    $display("poison: %0d error lines and %0d data lines checked by name, %0d errored beats",
             poison_error_lines, poison_data_lines, model.abort_count);
    if (!LINE_POISON)
      fail("poison: the bench was built without CAUCA_LINE_POISON");
  endtask
