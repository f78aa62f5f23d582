// =============================================================================
// cauca_mshr_poison_tests.svh : line poison tests of the top bench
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
      fail($sformatf("%s: read of page %07h line %0d (tag %04h, accepted at %0d) answered %s", what,
                     accepted[tag].page, accepted[tag].line, tag, accepted[tag].accept_cycle, outcome));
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
  // Poisoned lines on every slice (review finding R7)
  // ===========================================================================
  // One page a slice with lines 9 and 33 poisoned, one beat each, and line 20
  // with two errored beats. Waiters and staged-line reads of poisoned lines
  // must come back with rsp_err on their own lane, and the install beats of
  // those lines with install_poison on the east link.
  task automatic poison_all_slices();
    bit          poisoned [64];
    int unsigned pages [SLICES];
    int unsigned tags [$];
    int          lines [6];
    ref_epoch    epochs [SLICES];

    install_ready_pct = 0;
    poisoned = '{default: 0};
    poisoned[9]  = 1;
    poisoned[20] = 1;
    poisoned[33] = 1;
    lines = '{9, 10, 20, 33, 34, 63};

    flash_hold = 1;
    for (int k = 0; k < SLICES; k++) begin
      pages[k] = new_page(k);
      plan_poison(pages[k], 0, 9, k);
      plan_poison(pages[k], 0, 20, 0);
      plan_poison(pages[k], 0, 20, 3);
      plan_poison(pages[k], 0, 33, 3 - k);
      tags.push_back(send(pages[k], 0));
    end
    for (int k = 0; k < SLICES; k++)
      wait_fetched(tags[k], epochs[k]);
    for (int k = 0; k < SLICES; k++)
      foreach (lines[i])
        tags.push_back(send(pages[k], lines[i]));
    wait_sent();
    tick(20);
    flash_hold = 0;
    while (uninstalled() < SLICES)
      tick();

    // Staged-line reads, back to back across the lanes
    for (int i = 0; i < 3; i++)
      for (int k = 0; k < SLICES; k++)
        foreach (lines[j])
          tags.push_back(send(pages[k], lines[(j + i + k) % 6]));
    wait_answered();
    expect_answers(tags, poisoned, "R7 at the top");

    install_ready_pct = 100;
    wait_quiet();
    for (int k = 0; k < SLICES; k++)
      expect_installed(epochs[k], 3, $sformatf("R7 at the top, slice %0d", k));
    check_counters();
  endtask

  // ===========================================================================
  // Reads against the errored beat
  // ===========================================================================
  task automatic poison_race(int slice, int error_beat, int offset);
    bit          poisoned [64];
    int unsigned page;
    int unsigned tags [$];
    int          line;
    ref_epoch    epoch;

    page = new_page(slice);
    line = error_beat / 4;
    poisoned = '{default: 0};
    poisoned[line] = 1;
    poison_plan[plan_key(page, error_beat)] = 1;

    flash_hold  = 1;
    fill_credit = error_beat;
    tags.push_back(send(page, 0));
    wait_fetched(tags[0], epoch);
    flash_hold = 0;
    while (epoch.beats < error_beat)
      tick();
    tick(8);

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
    expect_answers(tags, poisoned, $sformatf("slice %0d, errored beat %0d, offset %0d", slice, error_beat, offset));
    wait_quiet();
  endtask

  // ===========================================================================
  // Slots reused by the next pages
  // ===========================================================================
  task automatic poison_slot_reuse(int slice);
    bit          clean [64];
    int unsigned pages [PAGE_SLOTS];
    int unsigned tags [$];

    install_ready_pct = 0;
    clean = '{default: 0};
    for (int i = 0; i < PAGE_SLOTS; i++) begin
      pages[i] = new_page(slice);
      plan_poison(pages[i], 0, 7, i);
      void'(send(pages[i], 0));
    end
    wait_answered();
    while (uninstalled() < PAGE_SLOTS)
      tick();
    for (int i = 0; i < PAGE_SLOTS; i++) begin
      tags.push_back(send(pages[i], 7));
      tags.push_back(send(pages[i], 8));
    end
    wait_answered();
    foreach (tags[i])
      expect_answer(tags[i], i % 2 == 0, "slot reuse, poisoned pages");
    install_ready_pct = 100;
    wait_quiet();

    tags.delete();
    for (int i = 0; i < PAGE_SLOTS; i++) begin
      tags.push_back(send(new_page(slice), 7));
      tags.push_back(send(new_page(slice), 0));
    end
    tags.push_back(send(pages[0], 7));
    wait_answered();
    expect_answers(tags, clean, "slot reuse, next pages");
    wait_quiet();
    check_counters();
  endtask

  // ===========================================================================
  // Reset in mid-traffic
  // ===========================================================================
  // A request offered through reset, taken in the first cycle after it. The
  // unit's WINDOW is 0 after reset.
  task automatic poison_reset_unit(int cycles, int unsigned page, int line, output int unsigned tag);
    rst_n   = 1'b0;
    reg_req = 1'b0;
    host_queue.delete();
    window = 8'h00;
    for (int k = 0; k < SLICES; k++)
      model[k].window = 8'h00;
    tick(cycles - 2);
    present_in_reset = 1;
    tag = send_word(line_address(window, page, line), 1);
    tick(2);
    ready_rise_cycles = -1;
    rst_n = 1'b1;
    while (ready_rise_cycles < 0)
      tick();
    present_in_reset = 0;
    if (!accepted.exists(tag) || accepted[tag].accept_cycle != reset_release_cycle + ready_rise_cycles)
      fail("poison reset: request offered through reset not taken in the first cycle req_ready was high");
  endtask

  task automatic poison_reset();
    int unsigned page;
    int unsigned other;
    int unsigned tag;
    int unsigned tags [$];

    // During the fill of a page of slice 2, after its errored beat
    flash_latency_min = 0;
    flash_latency_max = 0;
    page = new_page(2);
    plan_poison(page, 0, 2, 1);
    void'(send(page, 0));
    void'(send(page, 2));
    void'(send(page, 30));
    while (!(flash_queue.size() != 0 && flash_beat >= 100))
      tick();
    forget_plan(page);
    poison_reset_unit(8, page, 2, tag);
    tags.push_back(send(page, 3));
    wait_answered();
    expect_answer(tag, 0, "reset during a fill, first request");
    expect_answer(tags[0], 0, "reset during a fill");
    wait_quiet();
    check_counters();

    // A staged page of slice 3 with a poisoned line, install held; a new
    // page in its slot after reset has its own poison only
    install_ready_pct = 0;
    page = new_page(3);
    plan_poison(page, 0, 5, 3);
    tag = send(page, 0);
    wait_answered();
    while (uninstalled() < 1)
      tick();
    tag = send(page, 5);
    wait_answered();
    expect_answer(tag, 1, "staged page before reset");
    response_ready_pct[3] = 0;
    void'(send(page, 5));
    void'(send(page, 6));
    tick(20);
    other = new_page(3);
    plan_poison(other, 5, 6, 0);
    poison_reset_unit(9, other, 5, tag);
    response_ready_pct[3] = 100;
    install_ready_pct     = 100;
    tags.delete();
    tags.push_back(send(other, 6));
    tags.push_back(send(page, 5));
    wait_answered();
    expect_answer(tag, 0, "staged page reset, first request");
    expect_answer(tags[0], 1, "staged page reset, new page's own poison");
    expect_answer(tags[1], 0, "staged page reset, old page fetched again");
    wait_quiet();
    check_counters();

    // Random traffic with errored beats and a reset at a random point
    for (int round = 0; round < 2; round++) begin
      random_knobs();
      beat_error_permille = 8;
      fork
        random_traffic(300, 12, 5, 2);
        begin
          tick(200 + $urandom % 600);
          reset_unit(8 + $urandom % 6, 0);
        end
      join
      random_knobs();
      wait_quiet();
      check_counters();
    end
    beat_error_permille = 0;
    poison_plan.delete();
    set_window(8'h3C);
  endtask

  // ===========================================================================
  // Random traffic with errored beats
  // ===========================================================================
  task automatic poison_random();
    for (int phase = 0; phase < 2; phase++) begin
      random_knobs();
      fill_error_pct      = 20;
      beat_error_permille = 6;
      random_traffic(450, 6 + 6 * phase, 5, 4);
      wait_quiet();
      check_counters();
    end
    beat_error_permille = 0;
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
    ref_epoch epoch;
    epoch = held_epoch(slice_of(page), page);
    return epoch != null && epoch.fill_end >= 0 && epoch.install_end < 0;
  endfunction

  function automatic bit round_poisoned(int round_of [int unsigned], int unsigned page, int line);
    return round_of.exists(page) && round_of[page] >= 0 &&
           (line == 7 + round_of[page] || line == 40 + round_of[page]);
  endfunction

  task automatic poison_beside_staged(int slice);
    int          round_of [int unsigned];
    int unsigned staged [$];
    int unsigned kept [$];
    int unsigned page;
    int unsigned tag;
    int          lines [4];

    install_ready_pct = 0;
    for (int i = 0; i < PAGE_SLOTS; i++) begin
      page = new_page(slice);
      round_of[page] = -1;
      staged.push_back(page);
      void'(send(page, 0));
    end
    wait_answered();
    while (uninstalled() < PAGE_SLOTS)
      tick();

    for (int round = 0; round < 4; round++) begin
      // Every staged page but one installs and releases its slot
      install_credit    = (PAGE_SLOTS - 1) * BEATS_PER_PAGE;
      install_ready_pct = 100;
      while (uninstalled() > 1 || install_credit != 0)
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
        page = new_page(slice);
        round_of[page] = round;
        plan_poison(page, 0, 7 + round, i);
        plan_poison(page, 0, 40 + round, 3 - i);
        staged.push_back(page);
        void'(send(page, 0));
      end
      wait_answered();
      while (uninstalled() < PAGE_SLOTS)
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
  // of the reads on every lane are error lines.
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
  // Runs
  // ===========================================================================
  task automatic test_poison();
    poison_all_slices();
    for (int offset = -2; offset <= 3; offset++) begin
      poison_race(0, 24, offset);
      poison_race(3, 27, offset);
    end
    poison_slot_reuse(1);
    poison_beside_staged(0);
    poison_beside_staged(2);
    poison_reset();
    poison_random();
    $display("poison: %0d error lines and %0d data lines checked by name", poison_error_lines, poison_data_lines);
    if (!LINE_POISON)
      fail("poison: the bench was built without CAUCA_LINE_POISON");
  endtask
