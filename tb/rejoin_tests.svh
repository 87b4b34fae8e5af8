  localparam int REJOIN_DELAY = 67;
  localparam int REJOIN_BURST_WORDS = 5000;
  localparam int REJOIN_FIRST_WORD = 5000;
  localparam int REJOIN_SETTLE_FRAMES = 3;

  bit rejoin_watch_on = 1'b0;
  int rejoin_out_edge [PATHS];
  int rejoin_leaves [PATHS];
  int rejoin_windows [PATHS];
  int rejoin_a_out_edge [PATHS];
  int rejoin_b_in_edge [PATHS];
  bit rejoin_b_out [PATHS];
  int rejoin_b_returns = 0;
  int rejoin_rounds = 0;

  // edge that sampled the latest J1 word of a copy, or -1
  function automatic int latest_j1_edge(int copy, int path);
    int latest;
    latest = -1;
    for (int slot = 0; slot < 4; slot++)
      if (arrival_sequence[copy][path][slot] >= 0 && arrival[copy][path][slot][0] != NOT_ARRIVED
          && arrival[copy][path][slot][0] > latest)
        latest = arrival[copy][path][slot][0];
    return latest;
  endfunction

  // a read that finds A waited for again must follow a J1 of A sampled no earlier than 4 edges before the start of
  // the read that first found A out; the 4 edges cover a start at that J1 just before the read samples the register
  // B left with A, and the pairing starts again once a copy is back, so a read that finds B waited for again beside A
  // must come at least six frames after the last read that found A out or B still in; its eighth pair comes seven
  // frames after the first, and the one frame less covers A's start at a J1 just after that read; B found back
  // without A started alone, which needs no pair
  task automatic rejoin_watch();
    logic [15:0] data;
    int start_edge;
    while (rejoin_watch_on) begin
      for (int path = 0; path < PATHS && rejoin_watch_on; path++) begin
        start_edge = edge_count;
        reg_read(ADDRESS_PATH_STATUS + 10'(path), data);
        if (!rejoin_watch_on)
          break;
        if (!data[WAITED_A])
          rejoin_a_out_edge[path] = start_edge;
        if (!data[WAITED_B]) begin
          rejoin_b_out[path] = 1'b1;
        end else begin
          if (rejoin_b_out[path] && data[WAITED_A]) begin
            rejoin_b_returns++;
            if (edge_count - rejoin_b_in_edge[path] < (CONFIRM_PAIRS - 2) * FRAME_CYCLES
                || edge_count - rejoin_a_out_edge[path] < (CONFIRM_PAIRS - 2) * FRAME_CYCLES)
              fail($sformatf("overrun_rejoin: copy B of path %0d is waited for again at edge %0d, %0d edges after the last read that found it in and %0d after the last that found A out, before a new eighth matching pair",
                             path, edge_count, edge_count - rejoin_b_in_edge[path],
                             edge_count - rejoin_a_out_edge[path]));
          end
          rejoin_b_out[path] = 1'b0;
          rejoin_b_in_edge[path] = start_edge;
        end
        if (!data[WAITED_A] && rejoin_out_edge[path] < 0) begin
          rejoin_out_edge[path] = start_edge;
          rejoin_leaves[path]++;
          if (latest_j1_edge(0, path) > latest_j1_edge(1, path))
            rejoin_windows[path]++;
        end else if (data[WAITED_A] && rejoin_out_edge[path] >= 0) begin
          if (latest_j1_edge(0, path) < rejoin_out_edge[path] - 4)
            fail($sformatf("overrun_rejoin: copy A of path %0d, out at the read from edge %0d, is waited for again at edge %0d with no J1 of A since (last sampled at edge %0d)",
                           path, rejoin_out_edge[path], edge_count, latest_j1_edge(0, path)));
          rejoin_out_edge[path] = -1;
        end
      end
      rejoin_rounds++;
    end
  endtask

  // A leads by 67 words on every path, and both copies send two bursts of 5000 words from word 5000 of a frame at the
  // same byte phase, so egress falls behind and A overruns on many paths; B's J1 closes the pair of an overrun that
  // came after A's J1, and A must still wait for its own next J1 before it joins again, and B for a new eighth
  // matching pair
  // at a lead of 67 words bursts of 3500 words no longer overrun, and bursts from word 0 put no overrun between A's J1
  // and B's J1
  // the J1s are spread over 110 words in an order unrelated to the path number, so that some overruns fall between
  // A's J1 and B's J1 whatever the order of the picks; where B's J1 falls in rows 0 to 2 the pairing is confirmed a
  // frame later
  task automatic test_overrun_rejoin();
    int overruns;
    int paths_out;
    int windows;
    int settled;
    logic [15:0] data;

    for (int path = 0; path < PATHS; path++) begin
      pointer[0][path] = 20 + 4 * (7 * path % 110);
      pointer[1][path] = pointer[0][path] + 4 * REJOIN_DELAY;
      rejoin_out_edge[path] = -1;
      rejoin_leaves[path] = 0;
      rejoin_windows[path] = 0;
      rejoin_a_out_edge[path] = -FRAME_CYCLES * CONFIRM_PAIRS;
      rejoin_b_in_edge[path] = -FRAME_CYCLES * CONFIRM_PAIRS;
      rejoin_b_out[path] = 1'b0;
    end
    rejoin_b_returns = 0;
    start_copies(0);

    // both copies joined
    wait_frame(JOINED_FRAME + 1);
    for (int path = 0; path < PATHS; path++) begin
      expect_path_status(path, 16'h001F, 16'h000C, "overrun_rejoin, both copies joined");
      expect_delay(path, REJOIN_DELAY, 1'b1, 1'b1);
    end
    for (int bank = 0; bank < 8; bank++)
      expect_reg(ADDRESS_OVERRUN_COUNT + 10'(bank), 16'hFFFF, 16'h0000, "overrun_rejoin, OVERRUN_COUNT before the bursts");

    // one frame of bursts on both copies
    burst_words = REJOIN_BURST_WORDS;
    burst_first_word = REJOIN_FIRST_WORD;
    burst_window_words = (FRAME_WORDS + REJOIN_BURST_WORDS - 1) / REJOIN_BURST_WORDS * REJOIN_BURST_WORDS;
    permit(0, PATHS - 1, 1'b1, 1'b0, 1'b1, 1'b0);
    rejoin_rounds = 0;
    rejoin_watch_on = 1'b1;
    fork
      rejoin_watch();
    join_none
    burst_armed[0] = 1'b1;
    burst_armed[1] = 1'b1;
    while (!burst_running[0] || !burst_running[1]) @(negedge clk);
    while (burst_running[0] || burst_running[1]) @(negedge clk);

    // A starts alone at its next J1 once the backlog is read, and B joins at the eighth new matching pair
    wait_frame(frame_now() + REJOIN_SETTLE_FRAMES + CONFIRM_PAIRS);
    settled = frame_now();
    rejoin_watch_on = 1'b0;
    permit(0, PATHS - 1, 1'b0, 1'b0, 1'b0, 1'b0);
    for (int path = 0; path < PATHS; path++) begin
      hit_events[path] = 0;
      fill_spes[path] = 0;
    end
    mark_words(words_before_mark);
    while (port_busy) @(negedge reg_clk);
    overruns = 0;
    for (int bank = 0; bank < 8; bank++) begin
      reg_read(ADDRESS_OVERRUN_COUNT + 10'(bank), data);
      if (bank >= 4 && data != 16'h0000)
        fail($sformatf("overrun_rejoin: OVERRUN_COUNT %0d reads %0d, but B is the later copy", bank, data));
      overruns += int'(data);
    end
    paths_out = 0;
    windows = 0;
    for (int path = 0; path < PATHS; path++) begin
      paths_out += rejoin_leaves[path] != 0;
      windows += rejoin_windows[path];
      if (rejoin_out_edge[path] >= 0)
        fail($sformatf("overrun_rejoin: copy A of path %0d, out from the read at edge %0d, never came back", path,
                       rejoin_out_edge[path]));
    end
    $display("overrun_rejoin: %0d overruns, copy A seen out and back on %0d paths, %0d times between its J1 and B's J1, B seen back %0d times, in %0d rounds of PATH_STATUS reads",
             overruns, paths_out, windows, rejoin_b_returns, rejoin_rounds);
    if (overruns == 0 || windows == 0 || rejoin_b_returns == 0)
      fail($sformatf("overrun_rejoin: %0d overruns, A seen out between its J1 and B's J1 %0d times and B seen back %0d times, so no rejoin after an overrun was tested",
                     overruns, windows, rejoin_b_returns));
    for (int path = 0; path < PATHS; path++) begin
      expect_path_status(path, 16'h001F, 16'h000C, "overrun_rejoin, both copies back");
      expect_delay(path, REJOIN_DELAY, 1'b1, 1'b1);
    end
    expect_reg(ADDRESS_STATUS, 16'h001F, 16'h0019, "overrun_rejoin STATUS");

    // nominal traffic again
    wait_frame(settled + 1);
    expect_progress(0, PATHS - 1, words_before_mark, 1, "overrun_rejoin after the bursts");
    expect_no_hits("overrun_rejoin after the bursts");
  endtask

  localparam int RESTART_PATH = 9;
  localparam int RESTART_DELAY = 90;

  int restart_path = -1;
  int restart_words = 0;
  int restart_last_edge = 0;
  int restart_cut_words = -1;
  int restart_cut_edge = -1;

  always @(negedge clk)
    if (rst_n && egress_valid && int'(egress_path) == restart_path) begin
      if (egress_spe_start) begin
        restart_cut_words = restart_words;
        restart_cut_edge = restart_last_edge;
        restart_words = 0;
      end
      restart_words++;
      restart_last_edge = edge_count;
    end

  // only path 9 carries SPEs, with B 90 words behind A, so beyond reach, and B's port one edge behind A's, so B's J1
  // word is sampled one edge after A's word 90 of the same SPE; with B forced, B starts alone at that J1 in the cycle
  // in which A's word 90 is picked, and B's J1 must be the next word of the path
  task automatic test_restart_pick();
    int path;
    int serial;
    int a_edge;
    int b_edge;
    int limit;

    path = RESTART_PATH;
    for (int other = 0; other < PATHS; other++) begin
      ais_on[0][other] = other != path;
      ais_on[1][other] = other != path;
    end
    pointer[0][path] = 40;
    pointer[1][path] = 40 + 4 * RESTART_DELAY;
    restart_path = path;
    restart_cut_words = -1;
    permit(path, path, 1'b1, 1'b1, 1'b0, 1'b0);
    start_copies(1);
    wait_frame(STEADY_FRAME);
    permit(path, path, 1'b0, 1'b0, 1'b0, 1'b0);
    hit_events[path] = 0;
    short_spes[path] = 0;
    expect_path_status(path, 16'h001F, 16'h0014, "restart_pick, A alone beyond reach");
    mark_words(words_before_mark);

    // B forced, so it is the pending copy and starts alone at its next J1
    permit(path, path, 1'b1, 1'b1, 1'b0, 1'b0);
    force_paths(path, path, 16'h0002);
    limit = edge_count + 2 * FRAME_CYCLES;
    while (hit_events[path] == 0 && edge_count < limit)
      @(negedge clk);
    if (hit_events[path] == 0) begin
      fail($sformatf("restart_pick: path %0d did not take B within two frames of the force", path));
      return;
    end
    serial = start_serial[path];
    a_edge = arrival[0][path][serial % 4][RESTART_DELAY];
    b_edge = arrival[1][path][serial % 4][0];
    $display("restart_pick: B's J1 of SPE %0d sampled at edge %0d, A's word %0d at edge %0d; A's last word left at edge %0d after %0d words, B's J1 at edge %0d",
             serial, b_edge, RESTART_DELAY, a_edge, restart_cut_edge, restart_cut_words, start_edge[path]);
    if (arrival_sequence[0][path][serial % 4] != serial || arrival_sequence[1][path][serial % 4] != serial
        || b_edge != a_edge + 1)
      fail($sformatf("restart_pick: B's J1 of SPE %0d sampled at edge %0d, not one edge after A's word %0d (edge %0d)",
                     serial, b_edge, RESTART_DELAY, a_edge));
    else if (restart_cut_words != RESTART_DELAY + 1 || restart_cut_edge != b_edge + 7)
      fail($sformatf("restart_pick: A's SPE %0d ended after %0d words, its last word leaving egress at edge %0d, expected %0d words and edge %0d: B's start was not in the cycle of a pick",
                     serial, restart_cut_words, restart_cut_edge, RESTART_DELAY + 1, b_edge + 7));

    // B goes on alone
    wait_frame(frame_now() + 1, 6000);
    permit(path, path, 1'b0, 1'b0, 1'b0, 1'b0);
    if (hit_events[path] != 1 || short_spes[path] != 1 || fill_spes[path] != 0)
      fail($sformatf("restart_pick: path %0d had %0d hits, %0d short SPEs and %0d SPEs with fill, expected 1, 1 and 0",
                     path, hit_events[path], short_spes[path], fill_spes[path]));
    expect_path_status(path, 16'h001F, 16'h001B, "restart_pick, B alone");
    mark_words(words_before_mark);
    wait_frame(frame_now() + 1, 6000);
    expect_progress(path, path, words_before_mark, 1, "restart_pick");
    expect_no_hits("restart_pick", path, path);
    restart_path = -1;
  endtask
