  // one path of each copy and lane gets invalid pointers from frame 3, A on paths 12 to 15 and B on 16 to 19, so that
  // every pointer interpreter counts them
  localparam int INVALID_FIRST = 12;
  localparam int INVALID_LAST = 19;
  localparam int INVALID_A_LAST = 15;
  localparam int LOP_A = 9;

  function automatic int invalid_copy(int path);
    return path <= INVALID_A_LAST ? 0 : 1;
  endfunction

  // seven invalid pointers running are no loss of pointer and the copy stays waited for, and the eighth, in frame 10,
  // is LOP-P
  task automatic test_invalid_run();
    logic [15:0] data;
    int copy;
    set_pointers(0, PATHS - 1, 60, 5, 12);
    start_copies(21);
    wait_frame(STEADY_FRAME);
    for (int path = INVALID_FIRST; path <= INVALID_LAST; path++)
      invalid_on[invalid_copy(path)][path] = 1'b1;

    // LOP-P of either copy is never shown before the eighth
    watch_reset(16'h2200, 16'h0000);
    watch_on = 1'b1;

    // the eighth comes in row 4 of frame 10, and the last judgment before it has seen at least six
    wait_frame(JOINED_FRAME, 3000);
    watch_on = 1'b0;
    while (port_busy) @(negedge reg_clk);
    for (int path = INVALID_FIRST; path <= INVALID_LAST; path++) begin
      copy = invalid_copy(path);
      reg_read(ADDRESS_PATH_STATUS + 10'(path), data);
      if (data[copy ? LOP_B : LOP_A] || !data[WAITED_A + copy])
        fail($sformatf("invalid_run, seven invalid pointers on %s: PATH_STATUS %0d reads %04h", copy ? "B" : "A",
                       path, data));
    end
    if (watch_rounds < 10)
      fail($sformatf("invalid_run: PATH_STATUS watched in %0d rounds only", watch_rounds));

    // A leaves its paths in mid-SPE, which B finishes with fill
    for (int path = INVALID_FIRST; path <= INVALID_A_LAST; path++)
      permit(path, path, 1'b0, 1'b0, 1'b1, 1'b0);

    // a whole frame of judgments after the eighth
    wait_frame(JOINED_FRAME + 1, 4000);
    for (int path = INVALID_FIRST; path <= INVALID_LAST; path++) begin
      copy = invalid_copy(path);
      reg_read(ADDRESS_PATH_STATUS + 10'(path), data);
      if (!data[copy ? LOP_B : LOP_A] || data[WAITED_A + copy])
        fail($sformatf("invalid_run, eight invalid pointers on %s: PATH_STATUS %0d reads %04h, expected LOP-P",
                       copy ? "B" : "A", path, data));
    end
    for (int path = INVALID_FIRST; path <= INVALID_A_LAST; path++)
      if (fill_spes[path] > 1 || hit_events[path] != 0)
        fail($sformatf("invalid_run: path %0d had %0d SPEs with fill and %0d hits after A's loss of pointer", path,
                       fill_spes[path], hit_events[path]));
    expect_no_hits("invalid_run", INVALID_FIRST, INVALID_A_LAST);
  endtask

  // only path 32 has a lead, the earlier copy 67 words ahead of the later one, and every other path has both copies in
  // step, all with J1 on one byte phase; path 32 sits 3 bytes off that phase, so its bank writes fall in cycles where
  // the lane's other paths leave the bank free and the path can be picked in the cycle before
  // bursts of 3000 words on both copies hold egress back until the later copy of path 32 has a backlog of 18 words, and
  // the earlier copy then holds 85 words when one of its writes comes in the commit cycle of a read; that write is no
  // overrun, and no other write finds 85 words held
  // overrun_commit takes A as the earlier copy and overrun_commit_b takes B
  // the case rests on the pick order, so the test counts it from the ports and fails when it is no longer reached
  localparam int COMMIT_PATH = 32;
  localparam int COMMIT_LEAD = 67;
  localparam int COMMIT_BURST_WORDS = 3000;
  localparam int BANK_WORDS = 85;

  bit commit_watch = 1'b0;
  int commit_copy = 0;
  int commit_write_edge [16];
  int commit_write_position [16];
  int commit_egress_position [16];
  int commit_newest;
  int commit_read;
  int commit_serial;
  int commit_index;
  int commit_sequence;
  int commit_bytes;
  int commit_held_max;
  int commit_at_full;
  int commit_overruns;

  function automatic void commit_restart();
    for (int slot = 0; slot < 16; slot++) begin
      commit_write_edge[slot] = -1;
      commit_write_position[slot] = -1;
      commit_egress_position[slot] = -1;
    end
    commit_newest = -1;
    commit_read = -1;
    commit_serial = -1;
    commit_sequence = -1;
    commit_bytes = 0;
    commit_held_max = 0;
    commit_at_full = 0;
    commit_overruns = 0;
  endfunction

  // edge that samples the last byte of each word of the earlier copy, as the position serial x 196 + word
  always @(posedge clk)
    if (commit_watch) begin
      int serial;
      int bytes;
      serial = spe_sequence[commit_copy][COMMIT_PATH];
      bytes = spe_index[commit_copy][COMMIT_PATH];
      if (serial != commit_sequence || bytes != commit_bytes) begin
        commit_sequence = serial;
        commit_bytes = bytes;
        if (bytes % 4 == 0 || bytes == SPE_BYTES) begin
          int sampled;
          sampled = arrival[commit_copy][COMMIT_PATH][serial % 4][(bytes - 1) / 4];
          commit_write_edge[sampled % 16] = sampled;
          commit_write_position[sampled % 16] = serial * SPE_WORDS + (bytes - 1) / 4;
        end
      end
    end

  // the held count of the earlier copy in the cycle from edge P, by the pipeline of the specification: a word sampled
  // at E0 is counted at E0 + 4 and its event falls in the cycle from E0 + 3, and a word at egress at edge E was picked
  // at E - 3 and read in the cycle from that edge, so it leaves the count at E - 2
  always @(negedge clk)
    if (commit_watch) begin
      int held;
      int cycle;
      bit write;
      bit read;
      if (egress_valid && int'(egress_path) == COMMIT_PATH && (egress_spe_start || commit_serial >= 0)) begin
        if (egress_spe_start) begin
          commit_serial = int'(egress_data[23:0]);
          commit_index = 0;
        end else begin
          commit_index++;
        end
        commit_egress_position[edge_count % 16] = commit_serial * SPE_WORDS + commit_index;
      end else begin
        commit_egress_position[edge_count % 16] = -1;
      end
      cycle = edge_count - 3;
      if (commit_write_edge[(cycle - 4) % 16] == cycle - 4)
        commit_newest = commit_write_position[(cycle - 4) % 16];
      if (commit_egress_position[(cycle + 2) % 16] >= 0)
        commit_read = commit_egress_position[(cycle + 2) % 16];
      write = commit_write_edge[(cycle - 3) % 16] == cycle - 3;
      read = commit_egress_position[(cycle + 3) % 16] >= 0;
      if (commit_newest >= 0 && commit_read >= 0) begin
        held = commit_newest - commit_read;
        if (held > commit_held_max)
          commit_held_max = held;
        if (write && held >= BANK_WORDS && read) begin
          commit_at_full++;
          $display("overrun_commit: %s of path %0d writes with %0d words held in the cycle from edge %0d, the commit cycle of a read",
                   commit_copy ? "B" : "A", COMMIT_PATH, held, cycle);
        end else if (write && held >= BANK_WORDS) begin
          commit_overruns++;
        end
      end
    end

  // both copies waited for, and the earlier copy of path 32 active since its start; with B earlier the path can
  // switch to A later, so the active copy is not checked after the bursts
  function automatic logic [15:0] commit_status(int path, int copy);
    return path == COMMIT_PATH && copy == 1 ? 16'h000D : 16'h000C;
  endfunction

  task automatic test_overrun_commit(int copy);
    logic [15:0] data;
    int bursts;
    for (int path = 0; path < PATHS; path++) begin
      pointer[0][path] = 20 + 4 * path;
      pointer[1][path] = pointer[0][path];
    end
    commit_copy = copy;
    pointer[copy][COMMIT_PATH] = 23;
    pointer[1 - copy][COMMIT_PATH] = 23 + 4 * COMMIT_LEAD;
    start_copies(0);

    wait_frame(JOINED_FRAME);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001F, commit_status(path, copy), "overrun_commit, both copies joined");
    expect_delay(COMMIT_PATH, COMMIT_LEAD, copy == 0, 1'b1);
    expect_no_overruns("overrun_commit before the bursts");

    // bursts from the next frame start, and neither copy leaves any path
    commit_restart();
    commit_watch = 1'b1;
    burst_words = COMMIT_BURST_WORDS;
    burst_first_word = 0;
    bursts = (FRAME_WORDS + burst_words - 1) / burst_words;
    // with B earlier the third burst makes B overrun for real, at a full count with no read, so two are sent
    if (copy == 1)
      bursts = 2;
    burst_window_words = bursts * burst_words;
    watch_reset(16'h0010, 16'h000C);
    watch_on = 1'b1;
    burst_armed[0] = 1'b1;
    burst_armed[1] = 1'b1;
    while (!burst_running[0] || !burst_running[1]) @(negedge clk);
    while (burst_running[0] || burst_running[1]) @(negedge clk);
    wait_frame(frame_now() + 1, 6000);
    watch_on = 1'b0;
    commit_watch = 1'b0;
    while (port_busy) @(negedge reg_clk);

    $display("overrun_commit: %s of path %0d held up to %0d words, %0d writes at %0d held in the commit cycle of a read, %0d with no read",
             copy ? "B" : "A", COMMIT_PATH, commit_held_max, commit_at_full, BANK_WORDS, commit_overruns);
    if (commit_at_full == 0 || commit_overruns != 0)
      fail($sformatf("overrun_commit: %0d writes of %s at %0d held words in the commit cycle of a read and %0d with no read, expected at least one and none: the case is not reached",
                     commit_at_full, copy ? "B" : "A", BANK_WORDS, commit_overruns));
    expect_no_overruns("overrun_commit after the bursts");
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, copy ? 16'h001E : 16'h001F, 16'h000C, "overrun_commit after the bursts");
    expect_no_hits("overrun_commit");
  endtask

  // edges after the one now being driven at which the given count of further ingress words of a copy is sampled, at
  // the even pace of drive_copy
  function automatic int send_edges(int copy, int words);
    int credit;
    int edges;
    credit = pace[copy];
    edges = 0;
    while (words > 0) begin
      edges++;
      credit += FRAME_WORDS;
      if (credit >= FRAME_CYCLES + stretch[copy]) begin
        credit -= FRAME_CYCLES + stretch[copy];
        words--;
      end
    end
    return edges;
  endfunction

  // ingress words of a copy up to and including the next one that carries an SPE byte of a path
  function automatic int words_to_path_byte(int copy, int path);
    int index;
    index = word_index[copy];
    while (index % 12 != path / 4 || (index % ROW_WORDS) / 12 < 3)
      index = (index + 1) % FRAME_WORDS;
    return (index - word_index[copy] + FRAME_WORDS) % FRAME_WORDS + 1;
  endfunction

  // only path 32 carries SPEs, B 6 bytes behind A, so that when A completes a word its previous word waits for B
  // alone; B's line defect is sampled at the edge that samples the last byte of A's word 100, and the path, now waiting
  // for A alone, reads the word before in the cycle in which A's word 100 reaches the count
  // A then holds word 100 and must send it within the latency bound, not at the next write of the path
  localparam int ALONE_PATH = 32;
  localparam int ALONE_WORD = 100;

  task automatic test_alone_commit_write();
    int serial;
    int last_edge;
    int sent_edge;
    for (int path = 0; path < PATHS; path++) begin
      ais_on[0][path] = path != ALONE_PATH;
      ais_on[1][path] = path != ALONE_PATH;
    end
    pointer[0][ALONE_PATH] = 200;
    pointer[1][ALONE_PATH] = 206;
    start_copies(0);
    wait_frame(JOINED_FRAME);
    expect_path_status(ALONE_PATH, 16'h001F, 16'h000C, "alone_commit_write, both waited for");
    expect_delay(ALONE_PATH, 1, 1'b1, 1'b1);

    // the defect edge taken from the pace, once the byte before the last of A's word is sent
    serial = sequence_base[0] + JOINED_FRAME + 1;
    mark_words(words_before_mark);
    while (spe_sequence[0][ALONE_PATH] != serial || spe_index[0][ALONE_PATH] < 4 * ALONE_WORD + 3) begin
      @(negedge clk);
      #1;
    end
    last_edge = edge_count + 1 + send_edges(0, words_to_path_byte(0, ALONE_PATH));
    while (edge_count < last_edge - 1)
      @(negedge clk);
    line_defect[1] = 1'b1;
    @(negedge clk);
    line_defect[1] = 1'b0;
    if (arrival[0][ALONE_PATH][serial % 4][ALONE_WORD] != last_edge)
      fail($sformatf("alone_commit_write: A's word %0d of SPE %0d sampled at edge %0d, B's line defect at edge %0d",
                     ALONE_WORD, serial, arrival[0][ALONE_PATH][serial % 4][ALONE_WORD], last_edge));

    // the word at egress
    sent_edge = -1;
    while (sent_edge < 0 && edge_count < last_edge + 200) begin
      @(negedge clk);
      #1;
      if (egress_valid && int'(egress_path) == ALONE_PATH && egress_sequence[ALONE_PATH] == serial
          && egress_word[ALONE_PATH] == ALONE_WORD)
        sent_edge = edge_count;
    end
    if (sent_edge < 0)
      fail($sformatf("alone_commit_write: word %0d of SPE %0d not sent within 200 edges of its last byte", ALONE_WORD,
                     serial));
    else if (sent_edge - last_edge > LATENCY_BOUND)
      fail($sformatf("alone_commit_write: word %0d of SPE %0d left %0d edges after its last byte at A, the only copy waited for, expected at most %0d",
                     ALONE_WORD, serial, sent_edge - last_edge, LATENCY_BOUND));
    else
      $display("alone_commit_write: word %0d of SPE %0d left %0d edges after its last byte at A", ALONE_WORD, serial,
               sent_edge - last_edge);

    wait_frame(JOINED_FRAME + 2);
    expect_path_status(ALONE_PATH, 16'h001F, 16'h0004, "alone_commit_write, B out after its line defect");
    expect_progress(ALONE_PATH, ALONE_PATH, words_before_mark, 1, "alone_commit_write");
    expect_no_hits("alone_commit_write");
  endtask

  // path 32 has A 67 words ahead of B, with B forced and active, and the pacer paths have B 66 words ahead of A, with
  // A active; every other path is in AIS-P on both copies
  // B's port pauses with three bytes of B's word 14 of path 32 in, so that A's held count climbs to 79, one short of
  // the guard, while B lacks the next word; the pacers' A then takes a new data flag that cuts its SPE, and the pacers
  // send fill paced by B's backlog, which egress serves ahead of path 32; B sends one more word of path 32, which
  // path 32 does not get to read, and A writes six more, to 85 held words
  // the six writes take about 400 cycles, longer than nine pacers' backlog lasts, so twelve pacers hold path 32 off;
  // path 32's J1 is at offset 16, so that the pacers' cut comes 9 bytes before A's held count reaches 79
  // B's line defect then ends the pacers' fill and B of path 32 in the cycle that samples the last byte of A's next
  // word, so that path 32, now alone in the pick, reads a fill word that commits in the cycle in which A writes at 85
  // held words; the read frees a word first, so there is no overrun, A stays, and path 32 finishes its SPE with fill
  // commit_at_full_b swaps the copies throughout, A forced on path 32 and B forced on the pacers, so that B is the
  // copy written at 85 held words; A's port stays paused, so that test counts its frames on B
  // the case rests on the pick order, so it is counted from the port timings and the test fails when it is not reached
  localparam int FULL_FRAME = JOINED_FRAME + 2;
  localparam int FULL_LEAD = 67;
  localparam int FULL_GUARD_COUNT = 80;
  localparam int FULL_PAUSE_WORD = 14;
  localparam int FULL_OFFSET = 16;
  localparam int FULL_PACERS [12] = '{33, 34, 35, 37, 38, 39, 41, 42, 43, 45, 46, 47};

  int full_stage = 0;
  int full_serial;
  int full_early = 0;

  // the later copy's port paused and let go at the words above; drive_copy reads copy_running at the next negedge
  always @(posedge clk)
    case (full_stage)
      1: if (spe_sequence[1 - full_early][COMMIT_PATH] == full_serial
             && spe_index[1 - full_early][COMMIT_PATH] >= 4 * FULL_PAUSE_WORD + 3) begin
        copy_running[1 - full_early] = 1'b0;
        full_stage = 2;
      end
      2: if (spe_sequence[full_early][COMMIT_PATH] == full_serial
             && spe_index[full_early][COMMIT_PATH] >= 4 * (FULL_PAUSE_WORD + FULL_GUARD_COUNT - 1)) begin
        copy_running[1 - full_early] = 1'b1;
        full_stage = 3;
      end
      3: if (spe_index[1 - full_early][COMMIT_PATH] >= 4 * FULL_PAUSE_WORD + 4) begin
        copy_running[1 - full_early] = 1'b0;
        full_stage = 4;
      end
      default: ;
    endcase

  task automatic test_commit_at_full(string name, int early);
    int late;
    int critical;
    int last_edge;
    string early_name;
    late = 1 - early;
    early_name = early ? "B" : "A";
    for (int path = 0; path < PATHS; path++) begin
      ais_on[0][path] = 1'b1;
      ais_on[1][path] = 1'b1;
    end
    ais_on[0][COMMIT_PATH] = 1'b0;
    ais_on[1][COMMIT_PATH] = 1'b0;
    pointer[early][COMMIT_PATH] = FULL_OFFSET;
    pointer[late][COMMIT_PATH] = FULL_OFFSET + 4 * FULL_LEAD;
    foreach (FULL_PACERS[i]) begin
      ais_on[0][FULL_PACERS[i]] = 1'b0;
      ais_on[1][FULL_PACERS[i]] = 1'b0;
      pointer[early][FULL_PACERS[i]] = 680;
      pointer[late][FULL_PACERS[i]] = 416;
    end
    force_paths(COMMIT_PATH, COMMIT_PATH, 16'(late + 1));
    if (early == 1)
      foreach (FULL_PACERS[i])
        force_paths(FULL_PACERS[i], FULL_PACERS[i], 16'h0002);
    full_stage = 0;
    full_early = early;
    start_copies(0);

    wait_frame(FULL_FRAME);
    expect_path_status(COMMIT_PATH, 16'h001F, early ? 16'h000C : 16'h000F,
                       $sformatf("%s, %s active", name, early ? "A" : "B"));
    expect_delay(COMMIT_PATH, FULL_LEAD, late == 1, 1'b1);
    // the cut SPE keeps 482 bytes, so that its flushed word has 2 bytes; a flushed word of 3 bytes looks like the end of
    // a whole SPE, and the copy that paces the fill would leave at its read, before the new pointer's flag
    foreach (FULL_PACERS[i]) begin
      expect_path_status(FULL_PACERS[i], 16'h001F, early ? 16'h000F : 16'h000C,
                         $sformatf("%s, pacer with %s active", name, early_name));
      pending_pointer[early][FULL_PACERS[i]] = 379;
      pending_action[early][FULL_PACERS[i]] = POINTER_NEW;
      permit(FULL_PACERS[i], FULL_PACERS[i], 1'b1, 1'b1, 1'b1, 1'b0);
    end
    expect_no_overruns($sformatf("%s before the pause", name));

    // the pause, the pacers' fill and the climb of the earlier copy's count, watched from the ports
    full_serial = sequence_base[early] + FULL_FRAME;
    commit_copy = early;
    commit_restart();
    commit_watch = 1'b1;
    full_stage = 1;
    permit(COMMIT_PATH, COMMIT_PATH, 1'b0, 1'b0, 1'b1, 1'b0);
    critical = FULL_PAUSE_WORD + BANK_WORDS;
    while (full_stage != 4 || spe_sequence[early][COMMIT_PATH] != full_serial
           || spe_index[early][COMMIT_PATH] < 4 * critical + 3) begin
      @(negedge clk);
      #1;
    end
    last_edge = edge_count + 1 + send_edges(early, words_to_path_byte(early, COMMIT_PATH));
    while (edge_count < last_edge - 1)
      @(negedge clk);
    line_defect[late] = 1'b1;
    @(negedge clk);
    line_defect[late] = 1'b0;
    if (arrival[early][COMMIT_PATH][full_serial % 4][critical] != last_edge)
      fail($sformatf("%s: %s's word %0d of SPE %0d sampled at edge %0d, %s's line defect at edge %0d", name,
                     early_name, critical, full_serial, arrival[early][COMMIT_PATH][full_serial % 4][critical],
                     early ? "A" : "B", last_edge));

    // no overrun counted and the earlier copy still waited for, then the case as the port timings show it
    wait_cycles(400);
    expect_no_overruns($sformatf("%s, write at a full count in a commit cycle", name));
    expect_path_status(COMMIT_PATH, 16'h000C, early ? 16'h0008 : 16'h0004,
                       $sformatf("%s, %s after its write at a full count", name, early_name));
    commit_watch = 1'b0;
    full_stage = 0;
    $display("%s: %s of path %0d held up to %0d words, %0d writes at %0d held in the commit cycle of a read, %0d with no read",
             name, early_name, COMMIT_PATH, commit_held_max, commit_at_full, BANK_WORDS, commit_overruns);
    if (commit_at_full == 0 || commit_overruns != 0)
      fail($sformatf("%s: %0d writes of %s at %0d held words in the commit cycle of a read and %0d with no read, expected at least one and none: the case is not reached",
                     name, commit_at_full, early_name, BANK_WORDS, commit_overruns));

    // the earlier copy finishes the SPE with fill and is active from its next J1
    while (frame_count[early] - frame_base < FULL_FRAME + 2)
      @(negedge clk);
    expect_no_overruns($sformatf("%s, after the SPE", name));
    expect_path_status(COMMIT_PATH, 16'h000D, early ? 16'h0009 : 16'h0004, $sformatf("%s, %s alone", name, early_name));
    if (fill_spes[COMMIT_PATH] != 1 || hit_events[COMMIT_PATH] != 0 || short_spes[COMMIT_PATH] != 0)
      fail($sformatf("%s: path %0d had %0d SPEs with fill, %0d hits and %0d short SPEs, expected 1, 0 and 0", name,
                     COMMIT_PATH, fill_spes[COMMIT_PATH], hit_events[COMMIT_PATH], short_spes[COMMIT_PATH]));
  endtask
