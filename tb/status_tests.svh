  localparam int SIGNAL_FAIL_B = 14;

  // the valid of a copy stops at a given word of one of its frames and stays low, with no line defect
  int stop_frame [2] = '{-1, -1};
  int stop_word [2];

  always @(posedge clk)
    for (int copy = 0; copy < 2; copy++)
      if (stop_frame[copy] >= 0 && copy_running[copy] && frame_count[copy] == stop_frame[copy]
          && word_index[copy] >= stop_word[copy]) begin
        copy_gated[copy] = 1'b1;
        stop_frame[copy] = -1;
      end

  task automatic stop_copy(int copy, int frame, int word);
    stop_frame[copy] = frame_base + frame;
    stop_word[copy] = word;
    while (!copy_gated[copy]) @(negedge clk);
  endtask

  // A's J1 at offset 300 on every path lies in column group 42 of row 6, and the last byte of its SPE in group 41, so
  // A stops between the two on every path; B is 10 to 50 words earlier
  localparam int STOP_OFFSET = 300;
  localparam int STOP_J1_WORD = 6 * ROW_WORDS + 42 * 12;

  task automatic test_stop_between_spes();
    for (int path = 0; path < PATHS; path++) begin
      pointer[0][path] = STOP_OFFSET;
      pointer[1][path] = STOP_OFFSET - 4 * (10 + path % 41);
    end
    start_copies(21);
    wait_frame(JOINED_FRAME + 1);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001F, 16'h000C, "stop_between_spes, A active and both waited for");

    // B holds 80 words about 70 word times later at the most, and A must leave then
    stop_copy(0, JOINED_FRAME + 1, STOP_J1_WORD);
    mark_words(words_before_mark);
    wait_cycles(6500);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001D, 16'h0019, "stop_between_spes, A stopped after the end of its SPE");

    wait_frame(JOINED_FRAME + 3);
    expect_progress(0, PATHS - 1, words_before_mark, 1, "stop_between_spes, B alone");
    expect_no_overruns("stop_between_spes");
    expect_no_hits("stop_between_spes");
  endtask

  // A later by 12 words on every path, so that B reaches the guard's count on all paths within one word time and
  // every path then paces fill words from B at once
  // A's J1 lies in rows 4 to 8 on every path, so that a stop at the start of row 3's SPE columns falls between 37 and
  // 112 words before the end of A's SPE on every path
  localparam int STOP_LEAD = 12;
  localparam int STOP_MID_WORD = 3 * ROW_WORDS + 36;

  task automatic test_stop_in_spe();
    for (int path = 0; path < PATHS; path++) begin
      pointer[1][path] = 100 + (path * 37) % 300;
      pointer[0][path] = pointer[1][path] + 4 * STOP_LEAD;
    end
    start_copies(21);
    wait_frame(JOINED_FRAME + 1);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001F, 16'h000C, "stop_in_spe, A active and both waited for");

    permit(0, PATHS - 1, 1'b0, 1'b0, 1'b1, 1'b0);
    stop_copy(0, JOINED_FRAME + 1, STOP_MID_WORD);
    mark_words(words_before_mark);

    // the guard acts about 68 word times after the stop, and B's backlog of 80 words drains within a frame after
    wait_frame(JOINED_FRAME + 3, STOP_MID_WORD);
    expect_no_overruns("stop_in_spe");
    for (int path = 0; path < PATHS; path++) begin
      if (fill_spes[path] > 1 || hit_events[path] != 0)
        fail($sformatf("stop_in_spe: path %0d had %0d SPEs with fill and %0d hits, expected at most one and none",
                       path, fill_spes[path], hit_events[path]));
      expect_path_status(path, 16'h001D, 16'h0019, "stop_in_spe, A stopped in mid-SPE");
    end
    expect_progress(0, PATHS - 1, words_before_mark, 2, "stop_in_spe");
  endtask

  // random pointers with A a fixed number of words later than B on every path, so that B reaches the guard's count
  // on all paths within one word time and every path then paces fill words from B with 80 words held
  // A stops in row 5 for good, and every path must send fill words to word 195 and then B's next SPE
  // the pick reaches a path about once in 48 cycles and passes it when its bank is written in that cycle, so a path
  // with 85 words held overruns when it is passed three times running
  // whether that happens depends on the draw of pointers, and these draws were chosen for it
  // stop_all_in_spe overruns paths 19 and 25 in their fill when fill picks wait for writes
  // in stop_all_short_fill, A of path 25 stops on word 195, so the path reads B with 80 words held after one fill
  // word while the other paths still pace fill words, which no write holds off
  localparam int STOP_ALL_WORD = 5 * ROW_WORDS + 15 * 12 + 1;

  bit fill_gap_on = 1'b0;
  int fill_gap_max;
  int fill_gap_path;
  int fill_last_edge [PATHS];

  // egress words of a path that paces fill leave at the spacing of its picks
  always @(negedge clk)
    if (fill_gap_on && egress_valid && int'(egress_path) < PATHS && egress_filling[egress_path]) begin
      if (fill_last_edge[egress_path] >= 0 && edge_count - fill_last_edge[egress_path] > fill_gap_max) begin
        fill_gap_max = edge_count - fill_last_edge[egress_path];
        fill_gap_path = int'(egress_path);
      end
      fill_last_edge[egress_path] = edge_count;
    end

  task automatic test_stop_all(string name, int lead, int unsigned seed);
    int unsigned state;
    state = seed;
    for (int path = 0; path < PATHS; path++) begin
      pointer[1][path] = int'(placement_random(state) % (783 - 4 * lead));
      pointer[0][path] = pointer[1][path] + 4 * lead;
      fill_last_edge[path] = -1;
    end
    fill_gap_max = 0;
    fill_gap_path = -1;
    start_copies(21);

    // paths that started on B take A at their next SPE start, within frame 11
    wait_frame(JOINED_FRAME + 2);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001F, 16'h000C, $sformatf("%s, A active and both waited for", name));

    permit(0, PATHS - 1, 1'b0, 1'b0, 1'b1, 1'b0);
    fill_gap_on = 1'b1;
    stop_copy(0, JOINED_FRAME + 2, STOP_ALL_WORD);
    mark_words(words_before_mark);

    wait_frame(JOINED_FRAME + 4, STOP_ALL_WORD);
    fill_gap_on = 1'b0;
    $display("%s: widest gap between fill words of a path %0d cycles, on path %0d", name, fill_gap_max, fill_gap_path);
    expect_no_overruns(name);
    for (int path = 0; path < PATHS; path++) begin
      if (fill_spes[path] != 1 || hit_events[path] != 0)
        fail($sformatf("%s: path %0d had %0d SPEs with fill and %0d hits, expected one and none", name, path,
                       fill_spes[path], hit_events[path]));
      expect_path_status(path, 16'h001D, 16'h0019, $sformatf("%s, A stopped in mid-SPE", name));
    end
    expect_progress(0, PATHS - 1, words_before_mark, 2, name);
  endtask

  // the status shows the line defect of the moment as well, so each watch starts after the defect has ended
  task automatic test_short_line_defect();
    int lengths [4] = '{1, 30, 300, 1000};
    int missing;
    int first_missing;
    set_pointers(0, PATHS - 1, 60, 5, 40);
    start_copies(21);

    // two frames apart, so that each signal fail has cleared before the next defect
    foreach (lengths[i]) begin
      wait_frame(STEADY_FRAME + 1 + 2 * i, 3000);
      line_defect[1] = 1'b1;
      wait_cycles(lengths[i]);
      line_defect[1] = 1'b0;
      wait_cycles(2);
      watch_reset(16'h3F00, 16'h0000);
      watch_on = 1'b1;
      wait_cycles(FRAME_CYCLES + 3000);
      watch_on = 1'b0;
      while (port_busy) @(negedge reg_clk);
      missing = 0;
      first_missing = -1;
      for (int path = 0; path < PATHS; path++)
        if (!watch_high_seen[path][SIGNAL_FAIL_B]) begin
          missing++;
          if (first_missing < 0)
            first_missing = path;
        end
      if (missing != 0)
        fail($sformatf("short_line_defect: B's line defect of %0d cycles showed no signal fail on B at the next judgment on %0d of %0d paths, the first path %0d",
                       lengths[i], missing, PATHS, first_missing));
    end
    expect_no_hits("short_line_defect");
  endtask

  // only the paths of slot 9 carry SPEs, at one pointer, and B's port starts 21 cycles after A's, so A starts alone
  // and stays active and selected once B joins; A's one-cycle line defect makes A leave path 36 in the pick cycle of
  // its J1 of frame 11, and paths 37 to 39, picked in the cycles after, before theirs
  // A sends those J1 bytes marked, so that egress shows which copy a J1 came from; with no switch pending the copy
  // changes at a J1 only, so B must send that J1 and the whole SPE
  task automatic test_leave_at_own_j1();
    int paths [4] = '{36, 37, 38, 39};
    int serial;
    int defect_edge;
    int waiting;
    for (int path = 0; path < PATHS; path++) begin
      ais_on[0][path] = !(path inside {[36:39]});
      ais_on[1][path] = !(path inside {[36:39]});
    end
    set_pointers(36, 39, 200, 0, 0);
    start_copies(21);
    wait_frame(JOINED_FRAME);
    foreach (paths[i])
      expect_path_status(paths[i], 16'h001F, 16'h000C, "leave_at_own_j1, both waited for");
    mark_words(words_before_mark);

    // the J1 word is picked in the cycle after the edge that samples the defect and leaves egress 4 edges later
    serial = sequence_base[0] + JOINED_FRAME + 1;
    foreach (paths[i])
      j1_mark_serial[0][paths[i]] = serial;
    defect_pulse(1, paths[0], serial, 0, switch_edges - 1, defect_edge);
    do begin
      @(negedge clk);
      waiting = 0;
      foreach (paths[i])
        waiting += start_serial[paths[i]] != serial;
    end while (waiting > 0 && edge_count < defect_edge + 100);
    foreach (paths[i])
      if (start_serial[paths[i]] != serial)
        fail($sformatf("leave_at_own_j1: SPE %0d of path %0d did not start within 100 edges of A's line defect",
                       serial, paths[i]));
    $display("leave_at_own_j1: A's line defect sampled at edge %0d, SPE %0d started at edges %0d %0d %0d %0d", defect_edge,
             serial, start_edge[36], start_edge[37], start_edge[38], start_edge[39]);
    // the J1 picked from A leaves 5 edges after the defect, and one whose pick is dropped for B's leaves 2 edges later
    if (start_edge[paths[0]] != defect_edge + 5 && start_edge[paths[0]] != defect_edge + 7)
      fail($sformatf("leave_at_own_j1: SPE %0d of path %0d left egress %0d edges after the edge that sampled A's line defect, expected 5 or 7: A does not leave in the pick cycle of its J1",
                     serial, paths[0], start_edge[paths[0]] - defect_edge));

    wait_frame(JOINED_FRAME + 2, 7000);
    foreach (paths[i])
      expect_path_status(paths[i], 16'h000D, 16'h0009, "leave_at_own_j1, B active after A's defect");
    expect_progress(36, 39, words_before_mark, 2, "leave_at_own_j1");
    expect_no_hits("leave_at_own_j1");
  endtask

  // B later by 96.5 to 99.25 words, so that some J1 words pair at 96 or 97 words and others find no J1 of the other
  // copy within half an SPE; PATH_DELAY shows the last pair formed, which is never at 98 words or more
  task automatic test_delay_without_pair();
    logic [15:0] data;
    int reads;
    for (int path = 0; path < PATHS; path++) begin
      pointer[0][path] = 10 + 7 * path;
      pointer[1][path] = pointer[0][path] + 386 + path % 12;
    end
    start_copies(21);
    wait_frame(STEADY_FRAME);
    reads = 0;
    while (frame_now() < STEADY_FRAME + 2)
      for (int path = 0; path < PATHS; path++) begin
        reg_read(ADDRESS_PATH_DELAY + 10'(path), data);
        reads++;
        if (int'(data[7:0]) >= 98 || data[15])
          fail($sformatf("delay_without_pair: PATH_DELAY %0d reads %04h, a delay of %0d words, but no pair is formed at 98 words or more",
                         path, data, data[7:0]));
      end
    if (reads < 4 * PATHS)
      fail($sformatf("delay_without_pair: PATH_DELAY read %0d times only", reads));
    expect_no_hits("delay_without_pair");
  endtask

  // core resets in the middle of register accesses, with both ports idle
  int access_reset_cycles = -1;

  always @(posedge reg_ack)
    if (access_reset_cycles >= 0 && !rst_n)
      fail($sformatf("reset_in_access: reg_ack rose during a core reset asserted %0d cycles after reg_req rose",
                     access_reset_cycles));

  task automatic reset_after_request(int cycles);
    @(posedge reg_req);
    repeat (cycles) @(posedge clk);
    core_reset_pulse(40 * period_ns);
  endtask

  // a write whose reg_ack is met by a core reset of the given cycles, and whose request falls the given reg_clk cycles
  // after reg_ack is seen
  task automatic write_then_reset(logic [9:0] address, logic [15:0] value, int hold, int cycles);
    int waited;
    while (port_busy) @(negedge reg_clk);
    port_busy = 1'b1;
    @(negedge reg_clk);
    request_open = 1'b1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = value;
    waited = 0;
    while (!reg_ack && waited <= ack_timeout) begin
      @(negedge reg_clk);
      waited++;
    end
    if (!reg_ack)
      fail($sformatf("reset_in_access: no reg_ack for the write of address %03h", address));
    // the reset starts just after the edge at which reg_ack is seen, so that the port's own check of that edge sees
    // the acknowledge come before it
    fork
      begin
        #(1.0);
        rst_n = 1'b0;
        #(cycles * period_ns);
        rst_n = 1'b1;
      end
      begin
        repeat (hold) @(negedge reg_clk);
        reg_req = 1'b0;
      end
    join
    waited = 0;
    while (reg_ack && waited <= ack_timeout) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack)
      fail("reset_in_access: reg_ack does not fall after the write");
    request_open = 1'b0;
    port_busy = 1'b0;
  endtask

  task automatic test_reset_in_access();
    logic [15:0] data;
    wait_init_done();

    // a read of ID with the core reset asserted 0 to 47 cycles after the request, for 40 cycles
    for (int cycles = 0; cycles < 48; cycles++) begin
      access_reset_cycles = cycles;
      ack_timeout = 200;
      fork
        reg_read(ADDRESS_ID, data);
        reset_after_request(cycles);
      join
      ack_timeout = 80;
      access_reset_cycles = -1;
      if (data != 16'h5053)
        fail($sformatf("reset_in_access: ID reads %04h with a core reset %0d cycles after the request, expected 5053",
                       data, cycles));
    end

    // a core reset of 1 to 3 cycles from the acknowledge of a write, with the request held 0 to 4 cycles longer
    for (int hold = 0; hold <= 4; hold++)
      for (int cycles = 1; cycles <= 3; cycles++) begin
        write_then_reset(ADDRESS_PATH_CONTROL, 16'h0002, hold, cycles);
        wait_cycles(20);
        reg_read(ADDRESS_PATH_CONTROL, data);
        if (data != 16'h0000)
          fail($sformatf("reset_in_access: PATH_CONTROL 0 reads %04h after a core reset of %0d cycles at the acknowledge of its write, with the request held %0d reg_clk cycles after it, expected 0000",
                         data, cycles, hold));
      end
  endtask

  // A stops in mid-SPE on every path, as in stop_all_in_spe, but comes back before B's fill has drained, and both
  // copies share one random placement of idle cycles that keeps every word within 160 cycles of its regular position
  // the guard leaves every path with 80 words of B at once; a path that finishes a short fill then reads B and comes
  // to a full count while the others still pace fill words, and must be picked before B's sixth write after the guard
  localparam int RESUME_LEAD_BYTES = 55;
  localparam int unsigned RESUME_POINTER_SEED = 32'd1843546982;
  localparam int unsigned RESUME_PLACEMENT_SEED = 32'd285990743;
  localparam int RESUME_STOP_WORD = 3372;
  localparam int RESUME_STOP_CYCLES = 6958;
  localparam int RESUME_PLACEMENT_SLACK = 160;

  // every cycle sends with the mean word rate, except where a word would fall outside the slack or the frame
  function automatic void placement_bounded(int unsigned seed);
    int unsigned state;
    int word;
    int regular;
    state = seed;
    word = 0;
    for (int cycle = 0; cycle < FRAME_CYCLES; cycle++) begin
      regular = int'(longint'(FRAME_CYCLES) * word / longint'(FRAME_WORDS));
      if (word >= FRAME_WORDS || cycle < regular - RESUME_PLACEMENT_SLACK)
        placement_send[cycle] = 1'b0;
      else if (cycle >= regular + RESUME_PLACEMENT_SLACK || FRAME_CYCLES - cycle <= FRAME_WORDS - word)
        placement_send[cycle] = 1'b1;
      else
        placement_send[cycle] = placement_random(state) % FRAME_CYCLES < FRAME_WORDS;
      word += int'(placement_send[cycle]);
    end
  endfunction

  // runs of cycles without a pick of a path while B holds 80 or more of its words, as seen at the ports: B's words
  // sampled less the words of the path that left egress, from the path's first fill word on
  // a count of 86 means that B has overrun, and the path is then watched no more
  localparam int RESUME_GUARD_COUNT = 80;
  localparam int RESUME_FULL_COUNT = 85;

  bit resume_watch = 1'b0;
  bit resume_from_fill [PATHS];
  bit resume_overrun [PATHS];
  int resume_run [PATHS];
  int resume_words_seen [PATHS];
  int resume_run_max;
  int resume_run_path;

  // A is still the selected copy, so each path beyond reach takes A back at A's first J1 after the stop, with a hit;
  // B's fill and SPEs are judged up to the edge that samples A's first J1 word after the stop; a path whose A stopped
  // at the end of an SPE takes B at once and sends no fill
  int resume_a_serial [PATHS];
  bit resume_fill_expected [PATHS];
  bit resume_judged [PATHS];
  int resume_fill [PATHS];
  int resume_short [PATHS];
  int resume_hits [PATHS];
  bit resume_filling [PATHS];

  function automatic int resume_held(int path);
    int written;
    int sent;
    written = spe_sequence[1][path] * SPE_WORDS
              + (spe_index[1][path] == SPE_BYTES ? SPE_WORDS : spe_index[1][path] / 4);
    sent = egress_sequence[path] * SPE_WORDS + egress_word[path] + 1;
    return written - sent;
  endfunction

  always @(posedge clk)
    if (resume_watch)
      for (int path = 0; path < PATHS; path++) begin
        if (!resume_judged[path] && (spe_sequence[0][path] > resume_a_serial[path]
                                     || (spe_sequence[0][path] == resume_a_serial[path] && spe_index[0][path] >= 4))) begin
          resume_judged[path] = 1'b1;
          resume_fill[path] = fill_spes[path];
          resume_short[path] = short_spes[path];
          resume_hits[path] = hit_events[path];
          resume_filling[path] = egress_filling[path];
        end
        if (egress_filling[path])
          resume_from_fill[path] = 1'b1;
        if (!resume_from_fill[path] || resume_overrun[path] || hit_events[path] != 0)
          continue;
        if (path_words[path] != resume_words_seen[path]) begin
          resume_words_seen[path] = path_words[path];
          resume_run[path] = 0;
        end else if (resume_held(path) >= RESUME_GUARD_COUNT) begin
          resume_run[path]++;
        end else begin
          resume_run[path] = 0;
        end
        if (resume_held(path) > RESUME_FULL_COUNT)
          resume_overrun[path] = 1'b1;
        if (resume_run[path] > resume_run_max) begin
          resume_run_max = resume_run[path];
          resume_run_path = path;
        end
      end

  task automatic test_stop_all_resume_with(string name, int lead, int unsigned pointer_seed,
                                           int unsigned placement_seed, int stop_word, int stop_cycles);
    int unsigned state;
    int overruns_seen;
    state = pointer_seed;
    for (int path = 0; path < PATHS; path++) begin
      pointer[1][path] = int'(placement_random(state) % (SPE_BYTES - lead));
      pointer[0][path] = pointer[1][path] + lead;
      resume_from_fill[path] = 1'b0;
      resume_overrun[path] = 1'b0;
      resume_run[path] = 0;
      resume_judged[path] = 1'b1;
    end
    resume_run_max = 0;
    resume_run_path = -1;
    placement_bounded(placement_seed);
    placement_on[0] = 1'b1;
    placement_on[1] = 1'b1;
    start_copies(0);

    wait_frame(JOINED_FRAME + 2);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001F, 16'h000C, $sformatf("%s, A active and both waited for", name));

    // hits and cuts are counted here rather than failed at once, so that an overrun shows in OVERRUN_COUNT first
    permit(0, PATHS - 1, 1'b1, 1'b1, 1'b1, 1'b0);
    mark_words(resume_words_seen);
    resume_watch = 1'b1;
    // A's framer holds its words while valid is low, so A comes back with the word after the stop, later by the stop
    do @(posedge clk);
    while (frame_now() < JOINED_FRAME + 2 || (frame_now() == JOINED_FRAME + 2 && word_index[0] < stop_word));
    copy_running[0] = 1'b0;
    for (int path = 0; path < PATHS; path++) begin
      resume_a_serial[path] = spe_index[0][path] < 4 ? spe_sequence[0][path] : spe_sequence[0][path] + 1;
      resume_fill_expected[path] = spe_index[0][path] >= 4 && spe_index[0][path] < SPE_BYTES;
      resume_judged[path] = 1'b0;
    end
    mark_words(words_before_mark);
    repeat (stop_cycles) @(posedge clk);
    copy_running[0] = 1'b1;

    wait_frame(JOINED_FRAME + 4, stop_word);
    resume_watch = 1'b0;
    overruns_seen = 0;
    for (int path = 0; path < PATHS; path++)
      overruns_seen += int'(resume_overrun[path]);
    $display("%s: lead %0d bytes, stop at word %0d for %0d cycles; longest wait for a pick at %0d or more held words %0d cycles, on path %0d; %0d paths seen at %0d",
             name, lead, stop_word, stop_cycles, RESUME_GUARD_COUNT, resume_run_max, resume_run_path, overruns_seen,
             RESUME_FULL_COUNT + 1);
    expect_no_overruns(name);
    for (int path = 0; path < PATHS; path++)
      if (!resume_judged[path])
        fail($sformatf("%s: A sent no J1 of path %0d after it came back", name, path));
      else if (resume_fill[path] != int'(resume_fill_expected[path]) || resume_short[path] != 0 || resume_hits[path] != 0 || resume_filling[path])
        fail($sformatf("%s: path %0d had %0d SPEs with fill, %0d short SPEs and %0d hits%s before A's J1 came back, expected %0d and then B's next SPE",
                       name, path, resume_fill[path], resume_short[path], resume_hits[path],
                       resume_filling[path] ? " and still paced fill" : "", int'(resume_fill_expected[path])));
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001D, 16'h0014, $sformatf("%s, A taken back alone at its J1", name));
    expect_progress(0, PATHS - 1, words_before_mark, 2, name);
  endtask

  // every path at one offset gives every path one byte phase, so the four banks of a copy are written in the same
  // cycles; B runs 158 cycles late until the fill after the guard has ended, then at the full rate until its words
  // are 158 cycles early, which the interface allows and which loses a quarter of the cycles to B's bank writes
  localparam int BURST_LEAD_BYTES = 55;
  localparam int BURST_OFFSET = 100;
  localparam int BURST_STOP_BYTE = 776;
  localparam int BURST_SLACK = RESUME_PLACEMENT_SLACK - 2;

  int burst_start_cycle;
  int burst_late_max;
  int burst_early_max;
  bit burst_watch = 1'b0;
  int burst_held_max;
  int burst_held_path;

  // placement of B's words against their regular positions, from B's start as the nominal start of frame 0
  always @(posedge clk)
    if (burst_watch) begin
      if (ingress_valid[1]) begin
        int index;
        int regular;
        index = word_index[1] == 0 ? FRAME_WORDS - 1 : word_index[1] - 1;
        regular = burst_start_cycle + (frame_count[1] * FRAME_CYCLES)
                  + int'(longint'(FRAME_CYCLES) * index / longint'(FRAME_WORDS));
        if (edge_count - regular > burst_late_max)
          burst_late_max = edge_count - regular;
        if (regular - edge_count > burst_early_max)
          burst_early_max = regular - edge_count;
      end
      for (int path = 0; path < PATHS; path++)
        if (resume_from_fill[path] && !resume_overrun[path] && resume_held(path) > burst_held_max) begin
          burst_held_max = resume_held(path);
          burst_held_path = path;
        end
    end

  task automatic test_stop_all_burst();
    int words_before_burst [PATHS];
    bit fill_expected [PATHS];
    bit done;
    int waited;
    for (int path = 0; path < PATHS; path++) begin
      pointer[1][path] = BURST_OFFSET;
      pointer[0][path] = BURST_OFFSET + BURST_LEAD_BYTES;
      resume_from_fill[path] = 1'b0;
      resume_overrun[path] = 1'b0;
      resume_run[path] = 0;
      resume_judged[path] = 1'b1;
    end
    resume_run_max = 0;
    resume_run_path = -1;
    burst_late_max = -FRAME_CYCLES;
    burst_early_max = -FRAME_CYCLES;
    burst_held_max = 0;
    burst_held_path = -1;
    placement_even();
    placement_on[0] = 1'b1;
    placement_on[1] = 1'b1;
    placement_shift[1] = BURST_SLACK;
    copy_running[0] = 1'b1;
    copy_running[1] = 1'b1;
    burst_start_cycle = edge_count + 1;
    burst_watch = 1'b1;

    wait_frame(JOINED_FRAME + 2);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001F, 16'h000C, "stop_all_burst, A active and both waited for");
    permit(0, PATHS - 1, 1'b1, 1'b1, 1'b1, 1'b0);
    resume_watch = 1'b1;
    do @(posedge clk);
    while (spe_index[0][0] != BURST_STOP_BYTE);
    copy_running[0] = 1'b0;
    for (int path = 0; path < PATHS; path++)
      fill_expected[path] = spe_index[0][path] >= 4 && spe_index[0][path] < SPE_BYTES;

    // the burst starts once every path has sent its fill
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      done = 1'b1;
      for (int path = 0; path < PATHS; path++)
        if (fill_expected[path] && (!resume_from_fill[path] || egress_filling[path]))
          done = 1'b0;
    end while (!done && waited < 2 * FRAME_CYCLES);
    if (!done) begin
      fail("stop_all_burst: the fill after the guard did not end on every path within two frames, so the case is not reached");
      return;
    end
    $display("stop_all_burst: fill ended %0d cycles after A stopped, with %0d to %0d words of B held", waited,
             burst_held_min(), burst_held_max);
    mark_words(words_before_burst);
    placement_shift[1] = -2 * BURST_SLACK;
    wait (placement_shift[1] == 0);
    wait_cycles(FRAME_CYCLES);

    burst_watch = 1'b0;
    resume_watch = 1'b0;
    $display("stop_all_burst: B's words from %0d cycles late to %0d early, at most %0d words held, on path %0d",
             burst_late_max, burst_early_max, burst_held_max, burst_held_path);
    if (burst_late_max > RESUME_PLACEMENT_SLACK || burst_early_max > RESUME_PLACEMENT_SLACK)
      fail($sformatf("stop_all_burst: B's words came outside their placement: up to %0d cycles late and %0d early",
                     burst_late_max, burst_early_max));
    if (burst_early_max < BURST_SLACK - 2)
      fail($sformatf("stop_all_burst: B's words came at most %0d cycles early, so the burst did not take place", burst_early_max));
    expect_no_overruns("stop_all_burst");
    for (int path = 0; path < PATHS; path++)
      if (fill_spes[path] != int'(fill_expected[path]) || short_spes[path] != 0 || hit_events[path] != 0)
        fail($sformatf("stop_all_burst: path %0d had %0d SPEs with fill, %0d short SPEs and %0d hits, expected %0d and B's SPEs after it",
                       path, fill_spes[path], short_spes[path], hit_events[path], int'(fill_expected[path])));
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001C, 16'h0018, "stop_all_burst, B alone and beyond reach");
    expect_progress(0, PATHS - 1, words_before_burst, 1, "stop_all_burst");
  endtask

  function automatic int burst_held_min();
    int low;
    low = SPE_WORDS;
    for (int path = 0; path < PATHS; path++)
      if (resume_held(path) < low)
        low = resume_held(path);
    return low;
  endfunction

  // the reach's placement: at A's J1 A's words are 158 cycles early and B's 158 late, which shortens the delay
  // that the pair counts, and for the rest of the frame the reverse, which lengthens B's lead; with every path at
  // one offset the pick also loses a quarter of the cycles while a copy's words come at the full rate
  localparam int REACH_BURST_OFFSET = 100;
  localparam int REACH_BURST_BYTES = 288;
  localparam int REACH_BURST_SLACK = RESUME_PLACEMENT_SLACK - 2;
  localparam int REACH_BURST_LIMIT = 67;

  int placement_start [2];
  int placement_late_max [2];
  int placement_early_max [2];
  bit placement_watch = 1'b0;

  // each copy's words against their regular positions, from the copy's start as the nominal start of frame 0
  always @(posedge clk)
    if (placement_watch)
      for (int copy = 0; copy < 2; copy++)
        if (ingress_valid[copy]) begin
          int index;
          int regular;
          index = word_index[copy] == 0 ? FRAME_WORDS - 1 : word_index[copy] - 1;
          regular = placement_start[copy] + frame_count[copy] * FRAME_CYCLES
                    + int'(longint'(FRAME_CYCLES) * index / longint'(FRAME_WORDS));
          if (edge_count - regular > placement_late_max[copy])
            placement_late_max[copy] = edge_count - regular;
          if (regular - edge_count > placement_early_max[copy])
            placement_early_max[copy] = regular - edge_count;
        end

  // the placement process forked by the test keeps its state here, not in the task: a forked process
  // that reads a task's variables made the compiled model of the bench take over an hour to build
  int reach_burst_j1;
  int reach_burst_serial;
  int reach_burst_distance;
  bit reach_burst_a_early;
  bit reach_burst_b_early;

  task automatic test_reach_burst();
    int held_max;
    int held_path;
    int words_before [PATHS];
    logic [15:0] data;
    for (int path = 0; path < PATHS; path++) begin
      pointer[1][path] = REACH_BURST_OFFSET;
      pointer[0][path] = REACH_BURST_OFFSET + REACH_BURST_BYTES;
    end
    placement_even();
    placement_on[0] = 1'b1;
    placement_on[1] = 1'b1;
    placement_shift[0] = REACH_BURST_SLACK;
    placement_shift[1] = REACH_BURST_SLACK;
    placement_late_max = '{-FRAME_CYCLES, -FRAME_CYCLES};
    placement_early_max = '{-FRAME_CYCLES, -FRAME_CYCLES};
    copy_running[0] = 1'b1;
    copy_running[1] = 1'b1;
    placement_start = '{edge_count + 1, edge_count + 1};
    placement_watch = 1'b1;

    // A goes early about 1,100 words ahead of its J1 and late 100 words after it, and B the other way
    fork
      begin
        reach_burst_j1 = -1;
        reach_burst_serial = spe_sequence[0][0];
        reach_burst_a_early = 1'b0;
        reach_burst_b_early = 1'b0;
        forever begin
          @(posedge clk);
          if (reach_burst_j1 < 0 && spe_sequence[0][0] != reach_burst_serial && spe_index[0][0] >= 1)
            reach_burst_j1 = word_index[0];
          if (reach_burst_j1 < 0)
            continue;
          reach_burst_distance = (word_index[0] - reach_burst_j1 + FRAME_WORDS) % FRAME_WORDS;
          if (reach_burst_distance >= 100 && reach_burst_distance < 200) begin
            if (reach_burst_a_early) begin
              placement_shift[0] += 2 * REACH_BURST_SLACK;
              reach_burst_a_early = 1'b0;
            end
            if (!reach_burst_b_early) begin
              placement_shift[1] -= 2 * REACH_BURST_SLACK;
              reach_burst_b_early = 1'b1;
            end
          end
          if (reach_burst_distance >= FRAME_WORDS - 1100 && reach_burst_distance < FRAME_WORDS - 1000) begin
            if (!reach_burst_a_early) begin
              placement_shift[0] -= 2 * REACH_BURST_SLACK;
              reach_burst_a_early = 1'b1;
            end
            if (reach_burst_b_early) begin
              placement_shift[1] += 2 * REACH_BURST_SLACK;
              reach_burst_b_early = 1'b0;
            end
          end
        end
      end
    join_none

    wait_frame(JOINED_FRAME + 2);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001C, 16'h000C, "reach_burst, both copies waited for");
    mark_words(words_before);
    held_max = 0;
    held_path = -1;
    repeat (3 * FRAME_CYCLES) begin
      @(posedge clk);
      for (int path = 0; path < PATHS; path++)
        if (resume_held(path) > held_max) begin
          held_max = resume_held(path);
          held_path = path;
        end
    end
    placement_watch = 1'b0;

    $display("reach_burst: A's words from %0d cycles late to %0d early, B's from %0d late to %0d early; B held at most %0d words, on path %0d",
             placement_late_max[0], placement_early_max[0], placement_late_max[1], placement_early_max[1], held_max,
             held_path);
    for (int copy = 0; copy < 2; copy++) begin
      if (placement_late_max[copy] > RESUME_PLACEMENT_SLACK || placement_early_max[copy] > RESUME_PLACEMENT_SLACK)
        fail($sformatf("reach_burst: copy %0d came outside its placement, up to %0d cycles late and %0d early", copy,
                       placement_late_max[copy], placement_early_max[copy]));
      if (placement_late_max[copy] < REACH_BURST_SLACK - 2 || placement_early_max[copy] < REACH_BURST_SLACK - 2)
        fail($sformatf("reach_burst: copy %0d came at most %0d cycles late and %0d early, so the placement was not driven",
                       copy, placement_late_max[copy], placement_early_max[copy]));
    end
    expect_no_overruns("reach_burst");
    for (int path = 0; path < PATHS; path++) begin
      expect_path_status(path, 16'h001C, 16'h000C, "reach_burst, both copies still waited for");
      reg_read(ADDRESS_PATH_DELAY + 10'(path), data);
      if (!data[15] || data[8] || int'(data[7:0]) > REACH_BURST_LIMIT)
        fail($sformatf("reach_burst: PATH_DELAY %0d reads %04h, expected a confirmed delay of at most %0d words with A later",
                       path, data, REACH_BURST_LIMIT));
      else if (path == 0)
        $display("reach_burst: PATH_DELAY 0 reads %0d words", int'(data[7:0]));
    end
    expect_progress(0, PATHS - 1, words_before, 3, "reach_burst");
  endtask

  task automatic test_stop_all_resume();
    test_stop_all_resume_with("stop_all_resume", RESUME_LEAD_BYTES, RESUME_POINTER_SEED, RESUME_PLACEMENT_SEED,
                              RESUME_STOP_WORD, RESUME_STOP_CYCLES);
  endtask
