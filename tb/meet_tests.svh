  // overrun layout of bstep_overrun
  // bank k holds copy k / 4 on lane k % 4, and on three paths of that lane the copy leads by 67 - 2 * stage words
  localparam int OVERRUN_STAGES = 8;

  int overrun_order [OVERRUN_STAGES] = '{0, 5, 2, 7, 1, 4, 3, 6};
  int overrun_lead_copy [PATHS];
  int overrun_lead [PATHS];
  int overrun_stage [PATHS];
  int overrun_read_copy [PATHS];
  int meet_overruns [8];

  task automatic meet_read_overruns();
    logic [15:0] data;
    for (int bank = 0; bank < 8; bank++) begin
      reg_read(ADDRESS_OVERRUN_COUNT + 10'(bank), data);
      meet_overruns[bank] = int'(data);
    end
  endtask

  task automatic expect_no_overruns(string what);
    meet_read_overruns();
    for (int bank = 0; bank < 8; bank++)
      if (meet_overruns[bank] != 0)
        fail($sformatf("%s: OVERRUN_COUNT %0d reads %0d", what, bank, meet_overruns[bank]));
  endtask

  // pointers moved by shift words; the earlier copy is read on the given stage, on all stages for 8, and the later
  // copy elsewhere
  task automatic overrun_layout(string name, int shift, int earlier_stage);
    bit earlier;
    for (int path = 0; path < PATHS; path++) begin
      overrun_lead_copy[path] = 1;
      overrun_lead[path] = 0;
      overrun_stage[path] = -1;
    end
    foreach (overrun_order[stage])
      for (int member = 0; member < 3; member++) begin
        int path;
        path = 4 * (overrun_order[stage] / 4 + 2 * member) + overrun_order[stage] % 4;
        overrun_lead_copy[path] = overrun_order[stage] / 4;
        overrun_lead[path] = 67 - 2 * stage;
        overrun_stage[path] = stage;
      end
    for (int path = 0; path < PATHS; path++) begin
      earlier = overrun_stage[path] >= 0 && (earlier_stage == OVERRUN_STAGES || overrun_stage[path] == earlier_stage);
      overrun_read_copy[path] = earlier ? overrun_lead_copy[path] : 1 - overrun_lead_copy[path];
      pointer[overrun_lead_copy[path]][path] = ((520 - 4 * overrun_lead[path] + 4 * shift) % 783 + 783) % 783;
      pointer[1 - overrun_lead_copy[path]][path] = ((520 + 4 * shift) % 783 + 783) % 783;
      if (overrun_read_copy[path] == 1)
        reg_write_value(ADDRESS_PATH_CONTROL + 10'(path), 16'h0002);
    end
    start_copies(0);

    wait_frame(JOINED_FRAME + 1, 500);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001F, overrun_read_copy[path] == 1 ? 16'h000F : 16'h000C,
                         $sformatf("%s, both waited for", name));
    expect_no_overruns($sformatf("%s before the burst", name));
  endtask

  // one frame as a burst on both copies, with the register accesses of bstep_overrun
  // two reads of STATUS stand in for the B-step's clearing write and read after each bank, so that the rest of the
  // frame is paced from the same cycle as there
  // with a last word, the burst ends there instead, and the register accesses are left out
  task automatic overrun_burst(int last_word = 0);
    int burst_edge;
    int rest_cycles;
    logic [15:0] data;
    burst_request[0] = 1'b1;
    burst_request[1] = 1'b1;
    while (!burst_active[0]) @(negedge clk);
    burst_edge = edge_count;
    burst_idle[0] -= 3000;
    burst_idle[1] -= 3000;

    if (last_word > 0)
      while (word_index[0] < last_word) @(negedge clk);
    else foreach (overrun_order[stage]) begin
      do
        reg_read(ADDRESS_OVERRUN_COUNT + 10'(overrun_order[stage]), data);
      while (data == 0 && burst_active[0]);
      meet_read_overruns();
      reg_read(ADDRESS_STATUS, data);
      if (stage < OVERRUN_STAGES - 1) begin
        reg_read(ADDRESS_STATUS, data);
        reg_read(ADDRESS_STATUS, data);
      end
    end

    rest_cycles = FRAME_CYCLES - (edge_count - burst_edge);
    for (int copy = 0; copy < 2; copy++) begin
      burst_active[copy] = 1'b0;
      stretch[copy] = FRAME_WORDS * rest_cycles / (FRAME_WORDS - word_index[copy]) - FRAME_CYCLES;
    end
    wait_frame(frame_now() + 1);
    stretch[0] = 0;
    stretch[1] = 0;
  endtask

  // a staged path whose pairing reads confirmed while its earlier copy stays out for 2,000 edges had its join refused,
  // as the join engine takes a confirmed copy within a few tens of cycles
  localparam int JOIN_BURST_WORDS = 8000;

  bit join_watch_on = 1'b0;
  int join_deferred_edge [PATHS];
  int join_deferred [PATHS];

  task automatic join_watch();
    logic [15:0] status;
    logic [15:0] delay;
    while (join_watch_on) begin
      for (int path = 0; path < PATHS && join_watch_on; path++) begin
        if (overrun_stage[path] < 0)
          continue;
        reg_read(ADDRESS_PATH_STATUS + 10'(path), status);
        reg_read(ADDRESS_PATH_DELAY + 10'(path), delay);
        if (!delay[15] || status[WAITED_A + overrun_lead_copy[path]]) begin
          join_deferred_edge[path] = -1;
        end else if (join_deferred_edge[path] < 0) begin
          join_deferred_edge[path] = edge_count;
        end else if (edge_count - join_deferred_edge[path] >= 2000 && join_deferred[path] == 0) begin
          join_deferred[path] = 1;
        end
      end
    end
  endtask

  // pointers 44 words earlier than in bstep_overrun, and the earlier copy read on stage 7, so that the earlier copies
  // of the other stages overrun in the first burst while the later copy goes on
  // an overrun restarts the pairing, so these copies rejoin at the eighth new matching pair, and a second burst puts
  // those pairs where the waited copy holds a backlog; the join must not give a held count above 85, which would
  // overrun that copy again at its next write, so it is refused and the copy joins at a later pair
  task automatic test_overrun_join();
    int burst_frame;
    int deferred;
    overrun_layout("overrun_join", -44, 7);

    // either copy may leave in the bursts
    permit(0, PATHS - 1, 1'b1, 1'b0, 1'b1, 1'b0);
    burst_frame = frame_now() + 1;
    overrun_burst();

    // a second burst in the frame of the eighth new pair of the copies that overran before their J1, to the end of row
    // 7, past those pairs
    wait_frame(burst_frame + CONFIRM_PAIRS - 2, 8000);
    for (int path = 0; path < PATHS; path++) begin
      join_deferred_edge[path] = -1;
      join_deferred[path] = 0;
    end
    join_watch_on = 1'b1;
    fork
      join_watch();
    join_none
    overrun_burst(JOIN_BURST_WORDS);

    // the backlog read, and every copy that overran back at its eighth new pair
    wait_frame(frame_now() + 2);
    join_watch_on = 1'b0;
    deferred = 0;
    for (int path = 0; path < PATHS; path++)
      deferred += join_deferred[path];
    $display("overrun_join: joins refused on %0d of %0d staged paths", deferred, 3 * OVERRUN_STAGES);
    if (deferred == 0)
      fail("overrun_join: no join was refused in the second burst, so the case was not reached");
    meet_read_overruns();
    wait_frame(frame_now() + 1);
    expect_no_overruns("overrun_join, backlog read");
    wait_frame(frame_now() + CONFIRM_PAIRS);
    expect_no_overruns("overrun_join, copies back");
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h000C, 16'h000C, "overrun_join, both copies back");
    permit(0, PATHS - 1, 1'b0, 1'b0, 1'b0, 1'b0);
    clear_counts();
    mark_words(words_before_mark);

    wait_frame(frame_now() + 1);
    expect_no_overruns("overrun_join, nominal traffic");
    expect_progress(0, PATHS - 1, words_before_mark, 1, "overrun_join, nominal traffic");
    expect_no_hits("overrun_join, nominal traffic");
  endtask

  // the earlier copy is read on every stage, so the copy that overruns is the one read; the path is then beyond
  // reach and the later copy leaves with it, so that SPE ends short with no fill, and the path starts again at the
  // next J1 of a copy
  // with a lead of up to 67 words the earlier copy has 18 words of room, so it overruns again, with another short SPE,
  // until the egress has read the burst's backlog of every path, about two frames
  // the overrun restarts the pairing, so once the backlog is read a path that ended an SPE short still waits for one
  // copy only and is beyond reach, and both copies are back at the eighth new matching pair; after that both copies
  // must stay and every word must be right
  task automatic test_overrun_active();
    logic [15:0] data;
    int short_paths;
    overrun_layout("overrun_active", 0, OVERRUN_STAGES);

    permit(0, PATHS - 1, 1'b1, 1'b0, 1'b0, 1'b0);
    overrun_burst();
    wait_frame(frame_now() + 2);
    // how many paths overrun depends on the backlog that each cut clears, and a path without a lead can overrun too,
    // so the case counts as reached when most staged paths end an SPE short
    short_paths = 0;
    for (int path = 0; path < PATHS; path++) begin
      short_paths += overrun_stage[path] >= 0 && short_spes[path] != 0;
      if (fill_spes[path] != 0)
        fail($sformatf("overrun_active: path %0d, stage %0d, had %0d short SPEs and %0d with fill", path,
                       overrun_stage[path], short_spes[path], fill_spes[path]));
    end
    $display("overrun_active: %0d of %0d staged paths ended an SPE short", short_paths, 3 * OVERRUN_STAGES);
    if (short_paths < 2 * OVERRUN_STAGES)
      fail($sformatf("overrun_active: only %0d staged paths ended an SPE short, so the case was hardly reached",
                     short_paths));
    meet_read_overruns();
    wait_frame(frame_now() + 1);
    permit(0, PATHS - 1, 1'b0, 1'b0, 1'b0, 1'b0);
    expect_no_overruns("overrun_active, burst drained");
    for (int path = 0; path < PATHS; path++)
      if (short_spes[path] != 0) begin
        reg_read(ADDRESS_PATH_STATUS + 10'(path), data);
        if (data[WAITED_A] == data[WAITED_B] || !data[BEYOND_REACH])
          fail($sformatf("overrun_active: PATH_STATUS %0d reads %04h after the burst, expected one copy waited for and beyond reach until the eighth new matching pair",
                         path, data));
      end
    clear_counts();
    mark_words(words_before_mark);

    wait_frame(frame_now() + CONFIRM_PAIRS);
    expect_no_overruns("overrun_active after the burst");
    expect_progress(0, PATHS - 1, words_before_mark, CONFIRM_PAIRS, "overrun_active after the burst");
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h000F, overrun_read_copy[path] == 1 ? 16'h000F : 16'h000C,
                         "overrun_active, both copies back");
    expect_no_hits("overrun_active after the burst");
  endtask

  // the layout of overrun_active with a burst of exactly one frame, in which the staged paths overrun and restart
  // while the paths without a lead hold a backlog until the burst ends; those paths are in every round of the pick, so
  // none may wait for more than two rounds of other paths' words, one for the paths that writes held off and one of its
  // own
  localparam int TURN_WORDS = 2 * PATHS;

  bit turn_watch = 1'b0;
  int turn_serial = 0;
  int turn_last [PATHS];
  int turn_wait [PATHS];
  int turn_edge [PATHS];

  always @(posedge clk)
    if (turn_watch && rst_n && egress_valid && int'(egress_path) < PATHS) begin
      int path;
      path = int'(egress_path);
      if (turn_last[path] >= 0 && turn_serial - turn_last[path] - 1 > turn_wait[path]) begin
        turn_wait[path] = turn_serial - turn_last[path] - 1;
        turn_edge[path] = edge_count;
      end
      turn_last[path] = turn_serial;
      turn_serial++;
    end

  task automatic test_pick_turns();
    int longest;
    int overruns;
    overrun_layout("pick_turns", 0, OVERRUN_STAGES);
    permit(0, PATHS - 1, 1'b1, 1'b0, 1'b0, 1'b0);
    for (int path = 0; path < PATHS; path++) begin
      turn_last[path] = -1;
      turn_wait[path] = 0;
      turn_edge[path] = 0;
    end
    turn_serial = 0;

    // the watch ends with the burst, because in the idle cycles after it a path that has read its backlog waits
    // for words and not for its turn
    fork
      begin
        while (!burst_active[0]) @(negedge clk);
        turn_watch = 1'b1;
        while (burst_active[0]) @(negedge clk);
        turn_watch = 1'b0;
      end
    join_none
    overrun_burst(FRAME_WORDS - 1);

    // staged copies that overrun show that the burst outran the egress
    meet_read_overruns();
    overruns = 0;
    foreach (meet_overruns[bank])
      overruns += meet_overruns[bank];
    if (overruns == 0)
      fail("pick_turns: no overrun in the burst, so the egress was never short of read cycles");

    longest = -1;
    for (int path = 0; path < PATHS; path++) begin
      if (overrun_stage[path] >= 0)
        continue;
      if (longest < 0 || turn_wait[path] > turn_wait[longest])
        longest = path;
      if (short_spes[path] != 0 || hit_events[path] != 0 || fill_spes[path] != 0)
        fail($sformatf("pick_turns: path %0d, with no lead, had %0d short SPEs, %0d hits and %0d SPEs with fill", path,
                       short_spes[path], hit_events[path], fill_spes[path]));
    end
    $display("pick_turns: longest wait of a path with no lead %0d words, path %0d at cycle %0d", turn_wait[longest],
             longest, turn_edge[longest]);
    for (int path = 0; path < PATHS; path++)
      if (overrun_stage[path] < 0 && turn_wait[path] > TURN_WORDS)
        fail($sformatf("pick_turns: path %0d, with no lead, waited for %0d words of other paths in the burst at cycle %0d",
                       path, turn_wait[path], turn_edge[path]));
  endtask

  // only path 9 carries SPEs, B is forced and 3 words later than A, and B's port starts 36 cycles after A's,
  // which puts the pick of B's J1 in the cycle of path 9's selection write (visit step 5 of the monitor); the switch
  // word then leaves egress 239 edges after A's J1 word
  // PATH_CONTROL is set to A after the join, so that this write moves the selection back to A in the pick cycle of
  // the switch, and A's line defect falls in the commit cycle; the switch word came from B, so B must take over with
  // no fill word
  localparam int RESELECT_PATH = 9;
  localparam int RESELECT_SKEW = 36;
  localparam int RESELECT_LAG = 239;

  task automatic test_switch_reselect();
    int path;
    int serial;
    int defect_edge;
    int lag;
    int limit;
    logic [15:0] data;

    path = RESELECT_PATH;
    for (int other = 0; other < PATHS; other++) begin
      ais_on[0][other] = other != path;
      ais_on[1][other] = other != path;
    end
    pointer[0][path] = 522;
    pointer[1][path] = 534;
    force_paths(path, path, 16'h0002);
    start_copies(RESELECT_SKEW);

    // B joined and pending, seen within a few reads of its join
    wait_frame(STEADY_FRAME + 1);
    expect_path_status(path, 16'h000C, 16'h0004, "switch_reselect, B not joined yet");
    limit = edge_count + (JOINED_FRAME + 2 - STEADY_FRAME) * FRAME_CYCLES;
    do
      reg_read(ADDRESS_PATH_STATUS + 10'(path), data);
    while ((data & 16'h001F) != 16'h000E && edge_count < limit);
    if ((data & 16'h001F) != 16'h000E) begin
      fail($sformatf("switch_reselect: PATH_STATUS %0d reads %04h, B never joined as the pending copy", path, data));
      return;
    end

    // written after this frame's judgment, which falls next to the join
    serial = spe_sequence[1][path] + 1;
    wait_frame(frame_now(), 2000);
    mark_words(words_before_mark);
    force_paths(path, path, 16'h0001);
    defect_pulse(1, path, serial, 0, switch_edges, defect_edge);
    while (start_serial[path] != serial && edge_count < defect_edge + 100)
      @(negedge clk);
    if (start_serial[path] != serial) begin
      fail($sformatf("switch_reselect: SPE %0d of path %0d did not start within 100 edges of A's line defect",
                     serial, path));
      return;
    end
    lag = start_edge[path] - arrival[0][path][serial % 4][0];
    $display("switch_reselect: A's line defect sampled at edge %0d, switch word at egress at edge %0d, %0d edges after A's J1 word",
             defect_edge, start_edge[path], lag);
    if (start_edge[path] != defect_edge + 4)
      fail($sformatf("switch_reselect: SPE %0d left egress %0d edges after the edge that sampled A's line defect, expected 4: A does not leave in the commit cycle",
                     serial, start_edge[path] - defect_edge));
    if (lag != RESELECT_LAG)
      fail($sformatf("switch_reselect: SPE %0d left egress %0d edges after A's J1 word, expected %0d: the selection write is not in the pick cycle",
                     serial, lag, RESELECT_LAG));

    wait_frame(frame_now() + 1, 2000);
    if (fill_spes[path] != 0 || hit_events[path] != 0 || short_spes[path] != 0)
      fail($sformatf("switch_reselect: path %0d had %0d SPEs with fill, %0d hits and %0d short SPEs, expected none",
                     path, fill_spes[path], hit_events[path], short_spes[path]));
    expect_path_status(path, 16'h001F, 16'h0009, "switch_reselect, B active with A selected");
    expect_progress(path, path, words_before_mark, 1, "switch_reselect");
  endtask

  // race_start's four paths of slot 9 are picked in consecutive cycles, so one line defect of B, timed from
  // path 36's J1 word, makes the pending copy leave 2, 1, 0 and -1 cycles from the pick of their switches
  // up to the commit cycle the switch is cancelled with no fill and no hit, and A goes on with B still pending; on
  // path 36 the switch has been made, so B fails as the active copy and A finishes that SPE with fill
  // B is taken on every path once it joins again
  task automatic test_switch_pending_leave();
    int paths [$] = '{36, 37, 38, 39};
    int leave [$] = '{2, 1, 0, -1};
    int serial;
    int defect_edge;
    int waiting;
    int limit;
    logic [15:0] data;

    race_start("switch_pending_leave", paths);
    wait_frame(JOINED_FRAME + 1, 1500);
    foreach (paths[i])
      expect_path_status(paths[i], 16'h001F, 16'h000E, "switch_pending_leave, B pending");

    serial = sequence_base[0] + JOINED_FRAME + 1;
    permit(paths[0], paths[0], 1'b0, 1'b0, 1'b1, 1'b0);
    defect_pulse(0, paths[0], serial, 1, switch_edges + leave[0] - 1, defect_edge);
    $display("switch_pending_leave: B's line defect sampled at edge %0d", defect_edge);
    do begin
      @(negedge clk);
      waiting = 0;
      foreach (paths[i])
        waiting += start_serial[paths[i]] != serial;
    end while (waiting > 0 && edge_count < defect_edge + 100);
    foreach (paths[i])
      if (start_serial[paths[i]] != serial)
        fail($sformatf("switch_pending_leave: SPE %0d of path %0d did not start within 100 edges of B's line defect",
                       serial, paths[i]));
      else if (start_edge[paths[i]] != defect_edge + 5 - leave[i])
        fail($sformatf("switch_pending_leave: SPE %0d of path %0d left egress %0d edges after the edge that sampled B's line defect, expected %0d: B does not leave %0d cycles from the pick",
                       serial, paths[i], start_edge[paths[i]] - defect_edge, 5 - leave[i], leave[i]));

    // A still active
    wait_frame(JOINED_FRAME + 2, 4000);
    permit(paths[0], paths[0], 1'b0, 1'b0, 1'b0, 1'b0);
    foreach (paths[i]) begin
      if (fill_spes[paths[i]] != int'(leave[i] == 2) || hit_events[paths[i]] != 0 || short_spes[paths[i]] != 0)
        fail($sformatf("switch_pending_leave: path %0d, where B leaves %0d cycles from the pick, had %0d SPEs with fill, %0d hits and %0d short SPEs, expected %0d, 0 and 0",
                       paths[i], leave[i], fill_spes[paths[i]], hit_events[paths[i]], short_spes[paths[i]],
                       leave[i] == 2));
      expect_path_status(paths[i], 16'h001F, 16'h0006, "switch_pending_leave, A active with B pending");
      fill_spes[paths[i]] = 0;
    end

    // B pairs again from its next J1 and joins at the eighth pair
    limit = edge_count + 12 * FRAME_CYCLES;
    foreach (paths[i]) begin
      do begin
        wait_cycles(FRAME_CYCLES / 4);
        reg_read(ADDRESS_PATH_STATUS + 10'(paths[i]), data);
      end while ((data & 16'h001F) != 16'h000F && edge_count < limit);
      if ((data & 16'h001F) != 16'h000F)
        fail($sformatf("switch_pending_leave: PATH_STATUS %0d reads %04h, B was not taken after it joined again",
                       paths[i], data));
    end
    wait_frame(frame_now() + 1);
    expect_progress(paths[0], paths[$], words_before_mark, frame_now() - JOINED_FRAME, "switch_pending_leave");
    expect_no_hits("switch_pending_leave");
  endtask
