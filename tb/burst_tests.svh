  // PATH_STATUS bit
  localparam int BEYOND_REACH = 4;

  // bursts at the nominal average rate
  int burst_words = 0;
  int burst_first_word = 0;
  int burst_window_words = 0;
  bit burst_armed [2];
  bit burst_running [2];
  int burst_credit [2];
  int burst_remaining [2];
  int burst_window [2];
  int burst_count [2];
  int burst_start_edge [2];
  int burst_end_edge [2];

  // the idle cycles that the normal pace would spread over a burst's words come before that burst, so a burst of one
  // word gives the normal pattern; the pace is driven through the framer's burst controls, which drive_copy reads at
  // the next negedge
  always @(posedge clk)
    for (int copy = 0; copy < 2; copy++) begin
      int period;
      period = FRAME_CYCLES + stretch[copy];

      if (burst_armed[copy] && copy_running[copy] && word_index[copy] == burst_first_word) begin
        burst_armed[copy] = 1'b0;
        burst_running[copy] = 1'b1;
        burst_credit[copy] = 0;
        burst_remaining[copy] = 0;
        burst_window[copy] = burst_window_words;
        burst_count[copy] = 0;
        burst_start_edge[copy] = edge_count;
        pace[copy] = 0;
        burst_pace[copy] = 0;
      end

      if (burst_running[copy] && burst_window[copy] == 0 && burst_remaining[copy] == 0) begin
        burst_running[copy] = 1'b0;
        burst_active[copy] = 1'b0;
        pace[copy] = burst_credit[copy];
        burst_end_edge[copy] = edge_count;
      end

      if (burst_running[copy]) begin
        if (burst_remaining[copy] == 0 && burst_credit[copy] >= burst_words * (period - FRAME_WORDS)) begin
          burst_remaining[copy] = burst_words;
          burst_count[copy]++;
        end
        burst_credit[copy] += FRAME_WORDS;
        burst_active[copy] = 1'b1;
        if (burst_remaining[copy] > 0) begin
          burst_idle[copy] = 0;
          burst_credit[copy] -= period;
          burst_remaining[copy]--;
          burst_window[copy]--;
        end else begin
          burst_idle[copy] = 1;
        end
      end
    end

  // egress words traced to the SPE word they carry
  // the checker loses its place after a wrong SPE start, so the trace keeps its own; a position counts SPE words
  bit burst_diagnose = 1'b0;
  int burst_episodes = 0;
  int trace_serial [PATHS];
  int trace_index [PATHS];
  int trace_highest [PATHS];
  bit trace_broken [PATHS];
  int repeated_words [PATHS];
  int skipping_words [PATHS];
  int unknown_words [PATHS];
  int framing_words [PATHS];
  int fill_words [PATHS];

  function automatic void trace_clear();
    for (int path = 0; path < PATHS; path++) begin
      trace_serial[path] = -1;
      trace_broken[path] = 1'b0;
      repeated_words[path] = 0;
      skipping_words[path] = 0;
      unknown_words[path] = 0;
      framing_words[path] = 0;
      fill_words[path] = 0;
    end
  endfunction

  function automatic bit locate_word(int path, int near, logic [31:0] data, output int serial, output int index);
    for (int candidate = near - 4; candidate <= near + 3; candidate++)
      for (int word = 0; word < SPE_WORDS; word++)
        if (expected_word(path, candidate, word, word == SPE_WORDS - 1 ? 3 : 4, 8'h00) == data) begin
          serial = candidate;
          index = word;
          return 1'b1;
        end
    return 1'b0;
  endfunction

  function automatic void trace_egress(int path, logic [31:0] data, int count, bit start);
    int serial;
    int index;
    int position;
    int highest;
    bit found;
    string what;

    if (trace_serial[path] < 0) begin
      if (start && data[31:24] == {2'b10, 6'(path)}) begin
        trace_serial[path] = int'(data[23:0]);
        trace_index[path] = 0;
        trace_highest[path] = trace_serial[path] * SPE_WORDS;
      end
      return;
    end

    // the word that should follow
    serial = trace_serial[path] + (trace_index[path] == SPE_WORDS - 1 ? 1 : 0);
    index = trace_index[path] == SPE_WORDS - 1 ? 0 : trace_index[path] + 1;
    highest = trace_highest[path];
    found = 1'b1;
    what = "";
    if (!start && data == ones_word(count)) begin
      fill_words[path]++;
    end else if (start && data[31:24] == {2'b10, 6'(path)} && int'(data[23:0]) >= trace_serial[path]) begin
      serial = int'(data[23:0]);
      index = 0;
      highest = serial * SPE_WORDS - 1;
    end else if (data != expected_word(path, serial, index, index == SPE_WORDS - 1 ? 3 : 4, 8'h00)) begin
      found = locate_word(path, serial, data, serial, index);
    end

    position = serial * SPE_WORDS + index;
    if (!found) begin
      unknown_words[path]++;
      what = $sformatf("carries %08h, no word of SPEs %0d to %0d", data, serial - 4, serial + 3);
    end else if (position <= highest) begin
      repeated_words[path]++;
      what = $sformatf("repeats SPE %0d word %0d", serial, index);
    end else if (position > highest + 1 && index != 0) begin
      skipping_words[path]++;
      what = $sformatf("skips to SPE %0d word %0d", serial, index);
    end
    if (found && (start != (index == 0) || count != (index == SPE_WORDS - 1 ? 3 : 4))) begin
      framing_words[path]++;
      what = {what, what == "" ? "sends " : ", as ", $sformatf("SPE %0d word %0d with SPE start %0d and byte count %0d",
                                                                serial, index, start, count)};
    end

    if (what != "" && !trace_broken[path]) begin
      if (burst_episodes < message_limit)
        $display("burst_limit: cycle %0d path %0d after SPE %0d word %0d %s", edge_count, path, trace_serial[path],
                 trace_index[path], what);
      burst_episodes++;
    end
    trace_broken[path] = what != "";
    if (found) begin
      trace_serial[path] = serial;
      trace_index[path] = index;
      if (position > highest)
        trace_highest[path] = position;
      else
        trace_highest[path] = highest;
    end else begin
      trace_serial[path] = trace_index[path] == SPE_WORDS - 1 ? trace_serial[path] + 1 : trace_serial[path];
      trace_index[path] = trace_index[path] == SPE_WORDS - 1 ? 0 : trace_index[path] + 1;
    end
  endfunction

  // at the posedge the egress outputs still hold the word that the checker took at the negedge before
  always @(posedge clk)
    if (burst_diagnose && rst_n && egress_valid && int'(egress_path) < PATHS)
      trace_egress(int'(egress_path), egress_data, int'(egress_byte_count), egress_spe_start);

  // every pointer is equal modulo four bytes and both copies start together, so bursts on both copies make all eight
  // banks write in the same cycles, which leaves egress the fewest read cycles; +burst_phase=N moves copy B's
  // pointers by N bytes, so that its banks write a cycle apart from A's
  task automatic test_burst_limit();
    string copies;
    int delay;
    int phase;
    int difference;
    int frames;
    int settle;
    int bursts;
    int window_frames;
    int total;
    int left;
    int beyond;
    int total_hits;
    int total_fill;
    int bad_words;
    int overruns [8];
    logic [15:0] data;
    logic [15:0] status;

    copies = "ab";
    phase = 0;
    delay = 0;
    frames = 2;
    settle = 2;
    void'($value$plusargs("burst_copies=%s", copies));
    void'($value$plusargs("burst_delay=%d", delay));
    void'($value$plusargs("burst_frames=%d", frames));
    void'($value$plusargs("burst_settle=%d", settle));
    void'($value$plusargs("burst_first_word=%d", burst_first_word));
    void'($value$plusargs("burst_phase=%d", phase));
    if (!$value$plusargs("burst_words=%d", burst_words) || burst_words < 1) begin
      fail("burst_limit needs +burst_words=N with N at least 1");
      return;
    end
    if (copies != "a" && copies != "b" && copies != "ab") begin
      fail($sformatf("burst_limit: +burst_copies=%s, expected a, b or ab", copies));
      return;
    end
    if (delay < -67 || delay > 67 || phase < 0 || phase > 3 || frames < 1 || settle < 1 || burst_first_word < 0
        || burst_first_word >= FRAME_WORDS) begin
      fail($sformatf("burst_limit: delay %0d, frames %0d, settle %0d or first word %0d out of range", delay, frames,
                     settle, burst_first_word));
      return;
    end

    // whole bursts, at least the given frames of words
    bursts = (frames * FRAME_WORDS + burst_words - 1) / burst_words;
    burst_window_words = bursts * burst_words;
    window_frames = (burst_window_words + FRAME_WORDS - 1) / FRAME_WORDS;
    // the run's length follows its plusargs, so the watchdog is set here
    watchdog_edge = edge_count + (JOINED_FRAME + window_frames + settle + 3) * FRAME_CYCLES;

    for (int path = 0; path < PATHS; path++) begin
      pointer[0][path] = 20 + 4 * path + (delay < 0 ? -4 * delay : 0);
      pointer[1][path] = pointer[0][path] + 4 * delay + phase;
    end
    start_copies(0);

    // steady state
    wait_frame(JOINED_FRAME);
    for (int path = 0; path < PATHS; path++) begin
      expect_path_status(path, 16'h001F, 16'h000C, "burst_limit, both copies joined");
      reg_read(ADDRESS_PATH_DELAY + 10'(path), data);
      difference = int'(data[7:0]) - (delay < 0 ? -delay : delay);
      if (!data[15] || difference > 1 || difference < -1 || (delay != 0 && data[8] != (delay > 0)))
        fail($sformatf("burst_limit: PATH_DELAY %0d reads %04h before the bursts, expected %0d words", path, data,
                       delay));
    end
    for (int bank = 0; bank < 8; bank++)
      expect_reg(ADDRESS_OVERRUN_COUNT + 10'(bank), 16'hFFFF, 16'h0000,
                 "burst_limit, OVERRUN_COUNT before the bursts");
    expect_reg(ADDRESS_STATUS, 16'h001F, 16'h0019, "burst_limit, STATUS before the bursts");

    // bursts
    // an overrun may take either copy out, so fill and hits are counted here and a wrong word still fails
    permit(0, PATHS - 1, 1'b1, 1'b0, 1'b1, 1'b0);
    mark_words(words_before_mark);
    watch_reset(16'h0000, 16'h0000);
    watch_on = 1'b1;
    trace_clear();
    burst_diagnose = 1'b1;
    for (int copy = 0; copy < 2; copy++)
      burst_armed[copy] = copies == "ab" || copies == (copy == 0 ? "a" : "b");
    while (!burst_running[0] && !burst_running[1]) @(negedge clk);
    while (burst_running[0] || burst_running[1]) @(negedge clk);
    wait_frame(frame_now() + settle);
    watch_on = 1'b0;
    while (port_busy) @(negedge reg_clk);

    // counts
    total = 0;
    for (int bank = 0; bank < 8; bank++) begin
      reg_read(ADDRESS_OVERRUN_COUNT + 10'(bank), data);
      overruns[bank] = int'(data);
      total += overruns[bank];
    end
    reg_read(ADDRESS_STATUS, status);
    left = 0;
    beyond = 0;
    for (int path = 0; path < PATHS; path++) begin
      if (watch_low_seen[path][WAITED_A] || watch_low_seen[path][WAITED_B] || watch_high_seen[path][BEYOND_REACH])
        left++;
      if (watch_high_seen[path][BEYOND_REACH])
        beyond++;
    end
    total_hits = 0;
    bad_words = 0;
    total_fill = 0;
    for (int path = 0; path < PATHS; path++) begin
      total_hits += hit_events[path];
      total_fill += fill_spes[path];
    end
    for (int copy = 0; copy < 2; copy++)
      if (copies == "ab" || copies == (copy == 0 ? "a" : "b"))
        $display("burst_limit: copy %s sent %0d bursts of %0d words in %0d cycles from cycle %0d", copy ? "B" : "A",
                 burst_count[copy], burst_words, burst_end_edge[copy] - burst_start_edge[copy], burst_start_edge[copy]);
    $display("burst_limit: OVERRUN_COUNT %0d %0d %0d %0d %0d %0d %0d %0d, STATUS %04h", overruns[0], overruns[1],
             overruns[2], overruns[3], overruns[4], overruns[5], overruns[6], overruns[7], status);
    $display("burst_limit: %0d paths with a copy out, %0d of them beyond reach, in %0d rounds of PATH_STATUS reads",
             left, beyond, watch_rounds);
    for (int path = 0; path < PATHS; path++) begin
      bad_words += repeated_words[path] + skipping_words[path] + unknown_words[path] + framing_words[path];
      if (repeated_words[path] + skipping_words[path] + unknown_words[path] + framing_words[path] + fill_words[path])
        $display("burst_limit: path %0d: %0d words repeat, %0d skip ahead, %0d unknown, %0d framed wrong, %0d fill",
                 path, repeated_words[path], skipping_words[path], unknown_words[path], framing_words[path],
                 fill_words[path]);
    end
    $display("BURST words %0d overruns %0d left %0d hits %0d fill %0d wrong %0d errors %0d", burst_words, total, left,
             total_hits, total_fill, bad_words, errors - test_errors);
    burst_diagnose = 1'b0;
    if (bad_words != 0)
      fail($sformatf("burst_limit: %0d wrong words at egress", bad_words));

    // no copy out, so as nominal traffic
    if ((status & 16'h001F) != 16'h0019)
      fail($sformatf("burst_limit: STATUS reads %04h after the bursts", status));
    if (total == 0 && left == 0) begin
      expect_no_hits("burst_limit");
      expect_progress(0, PATHS - 1, words_before_mark, frame_now() - JOINED_FRAME - 1, "burst_limit");
      for (int path = 0; path < PATHS; path++)
        expect_path_status(path, 16'h001F, 16'h000C, "burst_limit after the bursts");
    end
  endtask
