  // line defect of one copy held for the given cycles, first sampled the given number of edges after the edge that
  // samples the last byte of the J1 word of one SPE at the ingress port
  task automatic defect_hold(int copy, int path, int serial, int edges, int cycles);
    int first_edge;
    while (spe_sequence[copy][path] != serial || spe_index[copy][path] < 4)
      @(negedge clk);
    first_edge = arrival[copy][path][serial % 4][0];
    while (edge_count < first_edge + edges - 1)
      @(negedge clk);
    line_defect[copy] = 1'b1;
    wait_cycles(cycles);
    line_defect[copy] = 1'b0;
  endtask

  // A's J1 at one offset on every path and B 10 to 47 words later, both copies waited for and A active; A's line
  // defect starts about 12 cycles after A writes the J1 word of path 35 and ends before B's J1 on every path, so the
  // pair of that SPE is opened before the fault and closed after it
  // A leaves in the SPE being sent, which B finishes with fill, and A must stay out until a new eighth matching pair;
  // whether that pair of the fault's SPE is the first of the new run or not, the seven pairs from it cannot confirm A
  localparam int BETWEEN_PATH = 35;
  localparam int BETWEEN_EDGES = 16;
  localparam int BETWEEN_CYCLES = 384;

  task automatic test_defect_between_pairs();
    int serial;
    for (int path = 0; path < PATHS; path++) begin
      pointer[0][path] = 200;
      pointer[1][path] = 200 + 4 * (10 + 7 * path % 38);
    end
    start_copies(21);
    wait_frame(JOINED_FRAME);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001F, 16'h000C, "defect_between_pairs, both waited for");

    serial = sequence_base[0] + JOINED_FRAME;
    permit(0, PATHS - 1, 1'b0, 1'b0, 1'b1, 1'b0);
    defect_hold(0, BETWEEN_PATH, serial, BETWEEN_EDGES, BETWEEN_CYCLES);
    watch_reset(16'h0014, 16'h0008);
    watch_on = 1'b1;
    wait_frame(JOINED_FRAME + 1);
    permit(0, PATHS - 1, 1'b0, 1'b0, 1'b0, 1'b0);
    for (int path = 0; path < PATHS; path++)
      if (fill_spes[path] != 1 || hit_events[path] != 0)
        fail($sformatf("defect_between_pairs: path %0d had %0d SPEs with fill and %0d hits after A's defect, expected 1 and 0",
                       path, fill_spes[path], hit_events[path]));

    // the eighth pair from the fault's SPE starts with A's J1 in row 5
    wait_frame(JOINED_FRAME + CONFIRM_PAIRS - 1, 3000);
    watch_on = 1'b0;
    if (watch_rounds < 20)
      fail($sformatf("defect_between_pairs: PATH_STATUS watched in %0d rounds only", watch_rounds));

    // A back at the eighth pair, and active again if it is still selected
    wait_frame(JOINED_FRAME + CONFIRM_PAIRS + 1);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001C, 16'h000C, "defect_between_pairs, A back");
    mark_words(words_before_mark);
    wait_frame(JOINED_FRAME + CONFIRM_PAIRS + 2);
    expect_progress(0, PATHS - 1, words_before_mark, 1, "defect_between_pairs, A back");
    for (int path = 0; path < PATHS; path++)
      if (fill_spes[path] != 1 || hit_events[path] != 0 || short_spes[path] != 0)
        fail($sformatf("defect_between_pairs: path %0d had %0d SPEs with fill, %0d hits and %0d short SPEs, expected 1, 0 and 0",
                       path, fill_spes[path], hit_events[path], short_spes[path]));
  endtask

  // PATH_STATUS of every path polled in turn while return_watch_on is set; once a read finds the watched copy out,
  // no later read may find it waited for, and the other copy must stay waited for within reach
  bit return_watch_on = 1'b0;
  bit return_out [PATHS];
  int return_rounds = 0;

  task automatic return_watch(string name, int copy);
    logic [15:0] data;
    for (int path = 0; path < PATHS; path++)
      return_out[path] = 1'b0;
    return_rounds = 0;
    while (return_watch_on) begin
      for (int path = 0; path < PATHS && return_watch_on; path++) begin
        reg_read(ADDRESS_PATH_STATUS + 10'(path), data);
        if (!return_watch_on)
          break;
        if (data[BEYOND_REACH] || !data[WAITED_A + 1 - copy])
          fail($sformatf("%s: PATH_STATUS %0d reads %04h, copy %s left or the path is beyond reach", name, path, data,
                         copy ? "A" : "B"));
        if (!data[WAITED_A + copy])
          return_out[path] = 1'b1;
        else if (return_out[path])
          fail($sformatf("%s: copy %s of path %0d, seen out since its new pointer, is waited for again before a new eighth matching pair (PATH_STATUS %04h)",
                         name, copy ? "B" : "A", path, data));
      end
      return_rounds++;
    end
  endtask

  // B's port ANNOUNCE_DELAY words behind A's, with equal offsets of 730 to 753, so every J1 lies in rows 0 to 2; in
  // frame 11 A sends a new data flag 8 to 20 bytes earlier, which its H1 and H2 announce after A's J1 and before B's
  // J1 of the SPE in progress, and which cuts A's SPE at its new J1 in frame 12
  // A may leave at the announcement or at the new J1, and once out it must stay out until a new eighth matching pair,
  // in frame 19 at the new delay
  localparam int ANNOUNCE_DELAY = 24;

  task automatic test_pointer_between_pairs();
    for (int path = 0; path < PATHS; path++) begin
      pointer[0][path] = 730 + path % 24;
      pointer[1][path] = pointer[0][path];
    end
    start_copies(ANNOUNCE_DELAY * 4 * FRAME_CYCLES / SPE_BYTES);
    wait_frame(JOINED_FRAME + 1);
    for (int path = 0; path < PATHS; path++) begin
      pending_pointer[0][path] = pointer[0][path] - 8 - path % 13;
      pending_action[0][path] = POINTER_NEW;
    end
    permit(0, PATHS - 1, 1'b0, 1'b0, 1'b1, 1'b0);
    for (int path = 0; path < PATHS; path += 7) begin
      expect_path_status(path, 16'h001F, 16'h000C, "pointer_between_pairs, both waited for");
      expect_delay(path, ANNOUNCE_DELAY, 1'b1, 1'b1);
    end
    return_watch_on = 1'b1;
    fork
      return_watch("pointer_between_pairs", 0);
    join_none

    wait_frame(JOINED_FRAME + 3);
    permit(0, PATHS - 1, 1'b0, 1'b0, 1'b0, 1'b0);
    for (int path = 0; path < PATHS; path++)
      if (fill_spes[path] != 1 || hit_events[path] != 0 || short_spes[path] != 0)
        fail($sformatf("pointer_between_pairs: path %0d had %0d SPEs with fill, %0d hits and %0d short SPEs after A's new pointer, expected 1, 0 and 0",
                       path, fill_spes[path], hit_events[path], short_spes[path]));

    // seven pairs from the new J1, with B's J1 of the eighth in row 4
    wait_frame(JOINED_FRAME + 1 + CONFIRM_PAIRS, 3240);
    return_watch_on = 1'b0;
    while (port_busy) @(negedge reg_clk);
    for (int path = 0; path < PATHS; path++)
      if (!return_out[path])
        fail($sformatf("pointer_between_pairs: copy A of path %0d was never seen out after its new pointer", path));
    if (return_rounds < 20)
      fail($sformatf("pointer_between_pairs: PATH_STATUS watched in %0d rounds only", return_rounds));

    wait_frame(JOINED_FRAME + 1 + CONFIRM_PAIRS + 2);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001C, 16'h000C, "pointer_between_pairs, A back");
    for (int path = 0; path < PATHS; path += 7)
      expect_delay(path, ANNOUNCE_DELAY + (8 + path % 13) / 4, 1'b1, 1'b1);
    wait_frame(JOINED_FRAME + 1 + CONFIRM_PAIRS + 2, 8000);
    for (int path = 0; path < PATHS; path++)
      if (fill_spes[path] != 1 || hit_events[path] != 0 || short_spes[path] != 0)
        fail($sformatf("pointer_between_pairs: path %0d had %0d SPEs with fill, %0d hits and %0d short SPEs, expected 1, 0 and 0",
                       path, fill_spes[path], hit_events[path], short_spes[path]));
  endtask

  // B idle from reset, so A is the only copy on every path; in frame 4 every path takes a new data flag on A, 1 to 60
  // bytes earlier on even paths, which cuts the SPE in progress, and as much later on odd ones, which stretches it
  // a cut SPE must carry every byte that A sent of it, ending in a word of 1 to 4 bytes, and a stretched SPE all its
  // 196 words, and the next word of the path is A's new J1
  function automatic int lone_step(int path);
    return 1 + path * 5 % 59;
  endfunction

  task automatic test_lone_new_pointer();
    for (int path = 0; path < PATHS; path++)
      pointer[0][path] = 100 + 13 * path;
    copy_running[0] = 1'b1;
    wait_frame(STEADY_FRAME + 1);
    for (int path = 0; path < PATHS; path++) begin
      pending_pointer[0][path] = pointer[0][path] + (path % 2 == 0 ? -lone_step(path) : lone_step(path));
      pending_action[0][path] = POINTER_NEW;
      permit(path, path, 1'b0, path % 2 == 0, 1'b0, 1'b0);
      whole_cut[path] = 1'b1;
    end
    for (int path = 0; path < PATHS; path += 3)
      expect_path_status(path, 16'h000F, 16'h0004, "lone_new_pointer, A alone");

    wait_frame(STEADY_FRAME + 3);
    permit(0, PATHS - 1, 1'b0, 1'b0, 1'b0, 1'b0);
    for (int path = 0; path < PATHS; path++)
      if (short_spes[path] != int'(path % 2 == 0) || hit_events[path] != short_spes[path] || fill_spes[path] != 0)
        fail($sformatf("lone_new_pointer: path %0d had %0d short SPEs, %0d hits and %0d SPEs with fill, expected %0d, %0d and 0",
                       path, short_spes[path], hit_events[path], fill_spes[path], path % 2 == 0, path % 2 == 0));
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h000F, 16'h0004, "lone_new_pointer, A alone after its new pointer");
    mark_words(words_before_mark);
    wait_frame(STEADY_FRAME + 4);
    expect_progress(0, PATHS - 1, words_before_mark, 1, "lone_new_pointer, after the new pointer");
  endtask

  // both ports start together at the even pace, B's J1 exactly 5 to 60 words after A's, so that B's J1 word and A's
  // word at the delay end in the same cycle; each copy's frames are then delayed by 0 to 8 cycles chosen afresh, as
  // a clock-crossing buffer ahead of the port gives, so the delay counted at B's J1 moves by one word from pair to
  // pair on every path
  // B must join all the same, and a switch to B must be hitless
  localparam int WANDER_CYCLES = 8;

  function automatic int wander_delay(int path);
    return 5 + 11 * path % 56;
  endfunction

  task automatic test_frame_wander();
    placement_even();
    placement_wander = WANDER_CYCLES;
    placement_on[0] = 1'b1;
    placement_on[1] = 1'b1;
    for (int path = 0; path < PATHS; path++) begin
      pointer[0][path] = 20 + 5 * path;
      pointer[1][path] = pointer[0][path] + 4 * wander_delay(path);
    end
    start_copies(0);

    // a frame more than the eighth pair needs
    wait_frame(JOINED_FRAME + 1);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001F, 16'h000C, "frame_wander, both waited for");
    for (int path = 0; path < PATHS; path += 5)
      expect_delay(path, wander_delay(path), 1'b1, 1'b1);

    watch_reset(16'h0010, 16'h000C);
    watch_on = 1'b1;
    force_paths(0, PATHS - 1, 16'h0002);
    mark_words(words_before_mark);
    wait_frame(JOINED_FRAME + 3);
    watch_on = 1'b0;
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001F, 16'h000F, "frame_wander, switched to B");
    expect_progress(0, PATHS - 1, words_before_mark, 1, "frame_wander");
    expect_no_hits("frame_wander");
  endtask

  // one random placement of the idle cycles in every frame of both copies, and B's port started SCATTER_DELAY word
  // times after A's, with equal offsets spread over the frame, so that each path's J1 delay lies within a word of it;
  // the earlier copy's lead then moves through the frame by more than with evenly spread idle cycles
  // the paths whose J1 delay, counted from the words sent, is within SCATTER_DELAY must be confirmed and stay so with no
  // guard action and no hit; B is forced on half of them, so that a guard action there also shows at egress
  // SCATTER_DELAY is the largest delay within reach
  localparam int SCATTER_DELAY = 67;
  localparam int unsigned SCATTER_SEED = 32'hE5BA7A6F;
  localparam int SCATTER_MIN_PATHS = 16;

  bit scatter_within [PATHS];

  // A's words of the path written before B's J1 word, from the edges that sampled them; tied is set when one came in
  // the cycle of B's J1 word
  function automatic int scatter_count(int path, int serial, output bit tied);
    int slot;
    int later;
    int count;
    slot = serial % 4;
    later = arrival[1][path][slot][0];
    count = 0;
    tied = 1'b0;
    for (int index = 1; index < SPE_WORDS; index++)
      if (arrival[0][path][slot][index] < later)
        count++;
      else if (arrival[0][path][slot][index] == later)
        tied = 1'b1;
    return count;
  endfunction

  task automatic test_scattered_idle();
    int serial;
    int count;
    bit tied;
    int checked;
    int lowest;
    int highest;
    int forced;
    placement_scatter(SCATTER_SEED);
    placement_on[0] = 1'b1;
    placement_on[1] = 1'b1;
    for (int path = 0; path < PATHS; path++) begin
      pointer[0][path] = 10 + 16 * path;
      pointer[1][path] = pointer[0][path];
    end
    start_copies(SCATTER_DELAY * 4 * FRAME_CYCLES / SPE_BYTES);

    // delays of the SPEs whose pointers came in frame 9
    wait_frame(JOINED_FRAME + 1);
    serial = sequence_base[0] + JOINED_FRAME - 1;
    checked = 0;
    lowest = SPE_WORDS;
    highest = 0;
    forced = 0;
    for (int path = 0; path < PATHS; path++) begin
      scatter_within[path] = 1'b0;
      if (arrival_sequence[0][path][serial % 4] != serial || arrival_sequence[1][path][serial % 4] != serial) begin
        fail($sformatf("scattered_idle: J1 of SPE %0d of path %0d not seen on both copies", serial, path));
        continue;
      end
      count = scatter_count(path, serial, tied);
      if (count + int'(tied) <= SCATTER_DELAY) begin
        scatter_within[path] = 1'b1;
        checked++;
        if (count < lowest)
          lowest = count;
        if (count + int'(tied) > highest)
          highest = count + int'(tied);
      end
    end
    $display("scattered_idle: %0d paths with J1 delays of %0d to %0d words, within %0d", checked, lowest, highest,
             SCATTER_DELAY);
    if (checked < SCATTER_MIN_PATHS)
      fail($sformatf("scattered_idle: only %0d paths within %0d words, so the case is hardly reached", checked,
                     SCATTER_DELAY));

    watch_reset(16'h0000, 16'h0000);
    for (int path = 0; path < PATHS; path++)
      if (scatter_within[path]) begin
        watch_paths_set(path, path, 16'h0010, 16'h000C);
        if (forced % 2 == 1)
          force_paths(path, path, 16'h0002);
        forced++;
      end
    watch_on = 1'b1;
    for (int path = 0; path < PATHS; path++)
      if (scatter_within[path]) begin
        count = scatter_count(path, serial, tied);
        expect_delay(path, count, 1'b1, 1'b1);
      end
    mark_words(words_before_mark);
    wait_frame(JOINED_FRAME + 4);
    watch_on = 1'b0;
    if (watch_rounds < 20)
      fail($sformatf("scattered_idle: PATH_STATUS watched in %0d rounds only", watch_rounds));
    expect_no_overruns("scattered_idle");
    expect_progress(0, PATHS - 1, words_before_mark, 2, "scattered_idle");
    expect_no_hits("scattered_idle");
  endtask

  // both copies waited for on every path, B 4 words later; in frame 11 the copy that is not active takes a new data
  // flag with the offset in use, B on paths 0 to 23 and A, with B forced, on paths 24 to 47
  // the SPE keeps its length and no word is flushed, so only the fault kept from the flag to the new J1 word makes
  // that copy leave there, and it must stay out, with the active copy going on without a hit, until a new eighth pair
  localparam int SAME_OFFSET_SPLIT = 24;

  function automatic int same_offset_copy(int path);
    return path < SAME_OFFSET_SPLIT ? 1 : 0;
  endfunction

  task automatic test_same_offset_ndf();
    int copy;
    set_pointers(0, PATHS - 1, 40, 9, 16);
    force_paths(SAME_OFFSET_SPLIT, PATHS - 1, 16'h0002);
    start_copies(21);
    wait_frame(JOINED_FRAME + 1);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001F, path < SAME_OFFSET_SPLIT ? 16'h000C : 16'h000F,
                         "same_offset_ndf, both waited for");

    for (int path = 0; path < PATHS; path++) begin
      copy = same_offset_copy(path);
      pending_pointer[copy][path] = pointer[copy][path];
      pending_action[copy][path] = POINTER_NEW;
      watch_paths_set(path, path, 16'h0010, copy ? 16'h0004 : 16'h0008);
    end
    mark_words(words_before_mark);
    watch_on = 1'b1;

    // the new J1 comes in rows 3 to 8 of frame 11, and the pairs from it cannot confirm before frame 18
    wait_frame(JOINED_FRAME + 3);
    watch_on = 1'b0;
    while (port_busy) @(negedge reg_clk);
    if (watch_rounds < 10)
      fail($sformatf("same_offset_ndf: PATH_STATUS watched in %0d rounds only", watch_rounds));
    for (int path = 0; path < PATHS; path++) begin
      copy = same_offset_copy(path);
      expect_left(path, copy, "same_offset_ndf, new data flag at the offset in use");
      expect_path_status(path, 16'h001F, copy ? 16'h0004 : 16'h000B, "same_offset_ndf, copy out after its new J1");
    end
    expect_progress(0, PATHS - 1, words_before_mark, 2, "same_offset_ndf");
    expect_no_hits("same_offset_ndf");
  endtask

  // both copies waited for and A active on every path, A 5 to 40 words later than B; in frame 11 A takes a new data
  // flag 4m bytes below its offset on paths 0 to 35 (m = 1 to 24), which cuts its SPE to 783 - 4m bytes, so the
  // flushed word holds 3 bytes as the last word of a whole SPE does
  // A must leave at that word, which is not sent: B fills words 195 - m to 195, starts the next SPE without a hit and
  // stays waited for, and A rejoins at the eighth pair from its new J1, in frame 18; paths 36 to 47 keep their pointers
  localparam int FLUSHED_PATHS = 36;
  localparam int FLUSHED_FRAME = JOINED_FRAME + 1;

  bit flushed_watch = 1'b0;
  int flushed_word [PATHS];
  int flushed_serial [PATHS];
  int flushed_fill_word [PATHS];
  int flushed_fill_serial [PATHS];
  bit flushed_filled [PATHS];

  function automatic int flushed_delay(int path);
    return 5 + path * 11 % 36;
  endfunction

  function automatic int flushed_step(int path);
    return 1 + path % 24;
  endfunction

  // the bench's checker lets these paths end an SPE short, so that a short SPE is reported here with its place
  always @(negedge clk)
    if (flushed_watch && rst_n && egress_valid && int'(egress_path) < FLUSHED_PATHS) begin
      automatic int path = int'(egress_path);
      automatic int count = int'(egress_byte_count);
      if (egress_spe_start) begin
        if (flushed_word[path] >= 0 && flushed_word[path] != SPE_WORDS - 1)
          fail($sformatf("flushed_three_bytes: path %0d SPE %0d ended after %0d words, short of %0d", path,
                         flushed_serial[path], flushed_word[path] + 1, SPE_WORDS));
        flushed_word[path] = 0;
        flushed_serial[path] = egress_data == 32'hFFFFFFFF ? -1 : int'(egress_data[23:0]);
      end else if (flushed_word[path] >= 0 && flushed_word[path] < SPE_WORDS - 1) begin
        flushed_word[path]++;
        if (count != (flushed_word[path] == SPE_WORDS - 1 ? 3 : 4))
          fail($sformatf("flushed_three_bytes: path %0d SPE %0d word %0d left with %0d bytes, so the SPE ends after %0d words: A's flushed word was sent in place of fill to word %0d",
                         path, flushed_serial[path], flushed_word[path], count, flushed_word[path] + 1,
                         SPE_WORDS - 1));
        if (egress_data == ones_word(count) && flushed_fill_word[path] < 0) begin
          flushed_fill_word[path] = flushed_word[path];
          flushed_fill_serial[path] = flushed_serial[path];
        end
      end
    end

  task automatic test_flushed_three_bytes();
    int serial;
    int slot;
    int difference;
    int reached;
    for (int path = 0; path < PATHS; path++) begin
      pointer[1][path] = 40 + 6 * path;
      pointer[0][path] = pointer[1][path] + 4 * flushed_delay(path);
      flushed_word[path] = -1;
      flushed_fill_word[path] = -1;
      flushed_fill_serial[path] = -1;
      flushed_filled[path] = 1'b0;
    end
    start_copies(21);
    wait_frame(JOINED_FRAME);
    flushed_watch = 1'b1;

    // new data flag on A in frame 11
    wait_frame(FLUSHED_FRAME);
    for (int path = 0; path < FLUSHED_PATHS; path++) begin
      pending_pointer[0][path] = pointer[0][path] - 4 * flushed_step(path);
      pending_action[0][path] = POINTER_NEW;
    end
    permit(0, FLUSHED_PATHS - 1, 1'b0, 1'b1, 1'b1, 1'b0);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001F, 16'h000C, "flushed_three_bytes, both waited for and A active");
    for (int path = 0; path < PATHS; path += 5)
      expect_delay(path, flushed_delay(path), 1'b0, 1'b1);
    mark_words(words_before_mark);
    return_watch_on = 1'b1;
    fork
      return_watch("flushed_three_bytes", 0);
    join_none

    // the fill ends with B's J1 of frame 11, before the end of frame 12
    wait_frame(FLUSHED_FRAME + 2);
    permit(0, FLUSHED_PATHS - 1, 1'b0, 1'b0, 1'b0, 1'b0);
    serial = sequence_base[0] + FLUSHED_FRAME - 1;
    slot = serial % 4;
    for (int path = 0; path < FLUSHED_PATHS; path++) begin
      if (cut_sequence[0][path][slot] != serial || cut_length[0][path][slot] != SPE_BYTES - 4 * flushed_step(path))
        fail($sformatf("flushed_three_bytes: A's SPE %0d of path %0d was not cut to %0d bytes", serial, path,
                       SPE_BYTES - 4 * flushed_step(path)));
      else if (flushed_fill_serial[path] != serial || flushed_fill_word[path] != SPE_WORDS - 1 - flushed_step(path))
        fail($sformatf("flushed_three_bytes: path %0d filled SPE %0d from word %0d, expected SPE %0d from word %0d, A's flushed word",
                       path, flushed_fill_serial[path], flushed_fill_word[path], serial,
                       SPE_WORDS - 1 - flushed_step(path)));
      else if (fill_spes[path] != 1 || hit_events[path] != 0 || short_spes[path] != 0)
        fail($sformatf("flushed_three_bytes: path %0d had %0d SPEs with fill, %0d hits and %0d short SPEs after A's new pointer, expected 1, 0 and 0",
                       path, fill_spes[path], hit_events[path], short_spes[path]));
      else
        flushed_filled[path] = 1'b1;
    end
    expect_no_hits("flushed_three_bytes, paths without a new pointer", 0, FLUSHED_PATHS - 1);

    // seven pairs from the new J1, and B's J1 of the eighth comes in row 3 of frame 18 at the earliest
    wait_frame(FLUSHED_FRAME + CONFIRM_PAIRS - 1, 3240);
    return_watch_on = 1'b0;
    while (port_busy) @(negedge reg_clk);
    if (return_rounds < 20)
      fail($sformatf("flushed_three_bytes: PATH_STATUS watched in %0d rounds only", return_rounds));
    reached = 0;
    for (int path = 0; path < PATHS; path++) begin
      reached += int'(path < FLUSHED_PATHS && flushed_filled[path] && return_out[path]);
      if (path < FLUSHED_PATHS && !return_out[path])
        fail($sformatf("flushed_three_bytes: copy A of path %0d was never seen out after its new pointer", path));
      expect_path_status(path, 16'h001F, path < FLUSHED_PATHS ? 16'h0009 : 16'h000C,
                         "flushed_three_bytes, seven pairs after A's new pointer");
    end
    $display("flushed_three_bytes: %0d of %0d paths cut A's SPE to 783 - 4m bytes (m = 1 to 24) with both copies waited for, took A out at its flushed word and filled the SPE from B, which stayed",
             reached, FLUSHED_PATHS);

    // A back at the eighth pair, and active again at the next SPE start
    wait_frame(FLUSHED_FRAME + CONFIRM_PAIRS);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001C, 16'h000C, "flushed_three_bytes, A back");
    for (int path = 0; path < FLUSHED_PATHS; path += 3) begin
      difference = flushed_delay(path) - flushed_step(path);
      if (difference > 1 || difference < -1)
        expect_delay(path, difference < 0 ? -difference : difference, difference < 0, 1'b1);
      else
        expect_confirmed(path, path, 1'b1, "flushed_three_bytes, copies about a word apart");
    end
    wait_frame(FLUSHED_FRAME + CONFIRM_PAIRS + 1);
    flushed_watch = 1'b0;
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001F, 16'h000C, "flushed_three_bytes, A active again");
    expect_progress(0, PATHS - 1, words_before_mark, CONFIRM_PAIRS, "flushed_three_bytes");
    for (int path = 0; path < PATHS; path++)
      if (fill_spes[path] != int'(path < FLUSHED_PATHS) || hit_events[path] != 0 || short_spes[path] != 0)
        fail($sformatf("flushed_three_bytes: path %0d had %0d SPEs with fill, %0d hits and %0d short SPEs, expected %0d, 0 and 0",
                       path, fill_spes[path], hit_events[path], short_spes[path], path < FLUSHED_PATHS));
  endtask

  // both copies waited for and A active on every path, A 18 to 35 words later than B; A takes a new data flag 340
  // bytes below its offset on paths 0, 3, 6 and so on in frame 11, and 680 bytes below on paths 1, 4, 7 and so on in
  // frame 12, which cuts its SPE to 443 or 103 bytes, so that the flushed word, word 110 or 25, holds 3 bytes at the
  // bank place of word 195; the other paths keep their pointers
  // A must leave at that word, which is not sent, and B fills to word 195 and goes on without a hit; after 340 bytes A
  // is 50 to 63 words earlier and rejoins at the eighth new pair, and after 680 bytes its nearest J1s lie on B's
  // neighbouring SPEs, so the path goes beyond reach and takes A alone at its next J1, with a hit
  localparam int PLACE_NEAR = 340;
  localparam int PLACE_FAR = 680;

  bit place_watch = 1'b0;
  int place_serial [PATHS];
  int place_word [PATHS];
  int place_current [PATHS];
  int place_fill [PATHS];
  bit place_filled [PATHS];
  bit place_switched [PATHS];

  bit place_watch_on = 1'b0;
  bit place_window [PATHS];
  bit place_out [PATHS];
  int place_rounds = 0;

  function automatic int place_move(int path);
    case (path % 3)
      0: return PLACE_NEAR;
      1: return PLACE_FAR;
      default: return 0;
    endcase
  endfunction

  // 22 words or more on the 340-byte paths, so that A's lead after the move stays clear of the reach
  function automatic int place_delay(int path);
    return path % 3 == 0 ? 22 + path / 3 * 5 % 14 : 18 + path / 3 * 7 % 18;
  endfunction

  // A's J1 in rows 3 to 8 but on the 680-byte paths, which cannot have it there
  function automatic int place_offset(int path);
    case (path % 3)
      0: return 344 + path / 3 * 29 % 178;
      1: return 684 + path / 3 * 13 % 99;
      default: return 140 + path / 3 * 41 % 382;
    endcase
  endfunction

  // A on the 680-byte paths becomes active only at its J1 of frame 11, so it is moved a frame later
  function automatic int place_frame(int path);
    return place_move(path) == PLACE_FAR ? JOINED_FRAME + 2 : JOINED_FRAME + 1;
  endfunction

  function automatic int place_flushed(int path);
    return (SPE_BYTES - place_move(path)) / 4;
  endfunction

  function automatic void place_spe_end(int path, int next);
    int words;
    int serial;
    words = place_word[path] + 1;
    serial = place_current[path];
    if (place_word[path] < 0)
      return;
    if (serial == place_serial[path]) begin
      if (words != SPE_WORDS)
        fail($sformatf("flushed_at_last_place: path %0d SPE %0d, which A's move of %0d bytes cut, ended after %0d words, expected %0d with fill from word %0d",
                       path, serial, place_move(path), words, SPE_WORDS, place_flushed(path)));
      else if (next != serial + 1)
        fail($sformatf("flushed_at_last_place: path %0d SPE %0d, filled after A's cut, was followed by SPE %0d, expected B's SPE %0d without a hit",
                       path, serial, next, serial + 1));
      else begin
        place_filled[path] = 1'b1;
        if (place_move(path) == PLACE_FAR) begin
          place_window[path] = 1'b0;
          allow_hit[path] = 1'b1;
        end
      end
    end else if (place_move(path) == PLACE_FAR && place_filled[path] && !place_switched[path]
                 && serial == place_serial[path] + 1 && words < SPE_WORDS) begin
      if (next != serial + 1 || arrival_sequence[1][path][next % 4] == next)
        fail($sformatf("flushed_at_last_place: path %0d SPE %0d of B ended after %0d words and SPE %0d followed%s, expected A's SPE %0d from A alone, beyond reach",
                       path, serial, words, next, next >= 0 && arrival_sequence[1][path][next % 4] == next ?
                       " after B had sent its J1" : "", serial + 1));
      place_switched[path] = 1'b1;
    end else if (words != SPE_WORDS) begin
      fail($sformatf("flushed_at_last_place: path %0d SPE %0d ended after %0d words, short of %0d", path, serial, words,
                     SPE_WORDS));
    end
  endfunction

  // the bench's checker lets these paths end an SPE short, so that a short SPE is reported here with its place
  always @(negedge clk)
    if (place_watch && rst_n && egress_valid && int'(egress_path) < PATHS && place_move(int'(egress_path)) != 0) begin
      automatic int path = int'(egress_path);
      automatic int count = int'(egress_byte_count);
      automatic int serial = egress_data == 32'hFFFFFFFF ? -1 : int'(egress_data[23:0]);
      if (egress_spe_start) begin
        place_spe_end(path, serial);
        place_word[path] = 0;
        place_current[path] = serial;
      end else if (place_word[path] >= 0 && place_word[path] < SPE_WORDS - 1) begin
        place_word[path]++;
        if (count != (place_word[path] == SPE_WORDS - 1 ? 3 : 4)) begin
          if (place_current[path] == place_serial[path])
            fail($sformatf("flushed_at_last_place: path %0d SPE %0d word %0d left with %0d bytes, so the SPE ends after %0d words: A's flushed word was sent as the last word of a whole SPE, in place of fill to word %0d",
                           path, place_current[path], place_word[path], count, place_word[path] + 1, SPE_WORDS - 1));
          else
            fail($sformatf("flushed_at_last_place: path %0d SPE %0d word %0d left with %0d bytes", path,
                           place_current[path], place_word[path], count));
        end
        if (egress_data == ones_word(count) && place_fill[path] < 0) begin
          place_fill[path] = place_word[path];
          if (place_current[path] != place_serial[path])
            fail($sformatf("flushed_at_last_place: path %0d filled SPE %0d from word %0d, but A's move cut SPE %0d",
                           path, place_current[path], place_word[path], place_serial[path]));
        end
      end
    end

  // PATH_STATUS of the moved paths in turn: B waited for from before the cut to the end of the fill, and on the
  // 340-byte paths to the watch's end, with no beyond reach and A, once out, not back
  task automatic place_status_watch();
    logic [15:0] data;
    place_rounds = 0;
    while (place_watch_on) begin
      for (int path = 0; path < PATHS && place_watch_on; path++) begin
        if (place_move(path) == 0)
          continue;
        reg_read(ADDRESS_PATH_STATUS + 10'(path), data);
        if (!place_watch_on)
          break;
        if (place_window[path] && !data[WAITED_B]) begin
          place_window[path] = 1'b0;
          fail($sformatf("flushed_at_last_place: PATH_STATUS %0d reads %04h, B taken out at A's cut by %0d bytes, where it must stay",
                         path, data, place_move(path)));
        end
        if (place_move(path) == PLACE_NEAR && data[BEYOND_REACH])
          fail($sformatf("flushed_at_last_place: PATH_STATUS %0d reads %04h, beyond reach after A's move of %0d bytes",
                         path, data, PLACE_NEAR));
        if (!data[WAITED_A])
          place_out[path] = 1'b1;
        else if (place_out[path] && place_move(path) == PLACE_NEAR)
          fail($sformatf("flushed_at_last_place: copy A of path %0d, seen out since its new pointer, is waited for again before a new eighth matching pair (PATH_STATUS %04h)",
                         path, data));
      end
      place_rounds++;
    end
  endtask

  task automatic place_check_cut(int path);
    int slot;
    slot = place_serial[path] % 4;
    if (cut_sequence[0][path][slot] != place_serial[path]
        || cut_length[0][path][slot] != SPE_BYTES - place_move(path))
      fail($sformatf("flushed_at_last_place: A's SPE %0d of path %0d was not cut to %0d bytes", place_serial[path],
                     path, SPE_BYTES - place_move(path)));
    else if (place_fill[path] < 0)
      fail($sformatf("flushed_at_last_place: path %0d sent no fill after A's cut of SPE %0d, expected fill from word %0d, A's flushed word",
                     path, place_serial[path], place_flushed(path)));
    else if (place_fill[path] != place_flushed(path))
      fail($sformatf("flushed_at_last_place: path %0d filled SPE %0d from word %0d, expected fill from word %0d, A's flushed word",
                     path, place_serial[path], place_fill[path], place_flushed(path)));
    else if (!place_filled[path])
      fail($sformatf("flushed_at_last_place: path %0d SPE %0d, filled after A's cut, did not leave as %0d words followed by B's next SPE",
                     path, place_serial[path], SPE_WORDS));
  endtask

  task automatic test_flushed_at_last_place();
    int near;
    int far;
    for (int path = 0; path < PATHS; path++) begin
      pointer[0][path] = place_offset(path);
      pointer[1][path] = place_offset(path) - 4 * place_delay(path);
      place_serial[path] = sequence_base[0] + place_frame(path) - 1;
      place_word[path] = -1;
      place_current[path] = -1;
      place_fill[path] = -1;
      place_filled[path] = 1'b0;
      place_switched[path] = 1'b0;
      place_window[path] = place_move(path) != 0;
      place_out[path] = 1'b0;
    end
    start_copies(21);
    wait_frame(JOINED_FRAME);
    place_watch = 1'b1;

    // 340 bytes in frame 11
    wait_frame(JOINED_FRAME + 1);
    for (int path = 0; path < PATHS; path += 3) begin
      pending_pointer[0][path] = pointer[0][path] - PLACE_NEAR;
      pending_action[0][path] = POINTER_NEW;
      permit(path, path, 1'b0, 1'b1, 1'b1, 1'b0);
    end
    for (int path = 0; path < PATHS; path++)
      if (place_move(path) != PLACE_FAR)
        expect_path_status(path, 16'h001F, 16'h000C, "flushed_at_last_place, both waited for and A active");
    for (int path = 0; path < PATHS; path += 6)
      expect_delay(path, place_delay(path), 1'b0, 1'b1);
    mark_words(words_before_mark);
    place_watch_on = 1'b1;
    fork
      place_status_watch();
    join_none

    // 680 bytes in frame 12
    wait_frame(JOINED_FRAME + 2);
    for (int path = 1; path < PATHS; path += 3) begin
      pending_pointer[0][path] = pointer[0][path] - PLACE_FAR;
      pending_action[0][path] = POINTER_NEW;
      permit(path, path, 1'b0, 1'b1, 1'b1, 1'b0);
    end
    for (int path = 1; path < PATHS; path += 3) begin
      expect_path_status(path, 16'h001F, 16'h000C, "flushed_at_last_place, both waited for and A active");
      expect_delay(path, place_delay(path), 1'b0, 1'b1);
    end

    // the fill of the 340-byte paths ends with B's J1 in frame 11
    wait_frame(JOINED_FRAME + 3);
    for (int path = 0; path < PATHS; path += 3) begin
      permit(path, path, 1'b0, 1'b0, 1'b0, 1'b0);
      place_check_cut(path);
      if (fill_spes[path] != 1 || hit_events[path] != 0 || short_spes[path] != 0)
        fail($sformatf("flushed_at_last_place: path %0d had %0d SPEs with fill, %0d hits and %0d short SPEs after A's move of %0d bytes, expected 1, 0 and 0",
                       path, fill_spes[path], hit_events[path], short_spes[path], PLACE_NEAR));
      expect_path_status(path, 16'h001F, 16'h0009, "flushed_at_last_place, B alone after A's move of 340 bytes");
    end

    // on the 680-byte paths B's J1 ends the fill in frame 13, and A's J1 follows in the same frame
    wait_frame(JOINED_FRAME + 4);
    for (int path = 1; path < PATHS; path += 3) begin
      permit(path, path, 1'b0, 1'b0, 1'b0, 1'b0);
      place_check_cut(path);
      if (!place_switched[path])
        fail($sformatf("flushed_at_last_place: path %0d, beyond reach after A's move of %0d bytes, did not take A alone at its next J1",
                       path, PLACE_FAR));
      else if (fill_spes[path] != 1 || hit_events[path] != 1 || short_spes[path] != 1)
        fail($sformatf("flushed_at_last_place: path %0d had %0d SPEs with fill, %0d hits and %0d short SPEs after A's move of %0d bytes, expected 1, 1 and 1",
                       path, fill_spes[path], hit_events[path], short_spes[path], PLACE_FAR));
      expect_path_status(path, 16'h001F, 16'h0014, "flushed_at_last_place, A alone beyond reach");
    end
    for (int path = 2; path < PATHS; path += 3)
      if (hit_events[path] != 0 || fill_spes[path] != 0)
        fail($sformatf("flushed_at_last_place: path %0d, with no new pointer, had %0d hits and %0d SPEs with fill", path,
                       hit_events[path], fill_spes[path]));

    // seven pairs from the new J1 of the 340-byte paths
    wait_frame(JOINED_FRAME + CONFIRM_PAIRS, 3240);
    place_watch_on = 1'b0;
    while (port_busy) @(negedge reg_clk);
    if (place_rounds < 20)
      fail($sformatf("flushed_at_last_place: PATH_STATUS watched in %0d rounds only", place_rounds));
    near = 0;
    far = 0;
    for (int path = 0; path < PATHS; path++) begin
      if (place_move(path) != 0 && !place_out[path])
        fail($sformatf("flushed_at_last_place: copy A of path %0d was never seen out after its new pointer", path));
      near += int'(place_move(path) == PLACE_NEAR && place_filled[path] && place_out[path]);
      far += int'(place_move(path) == PLACE_FAR && place_filled[path] && place_switched[path] && place_out[path]);
    end
    $display("flushed_at_last_place: %0d of %0d paths cut A's SPE to 443 bytes and %0d of %0d to 103 bytes with both copies waited for, took A out at its flushed word, word 110 or 25, and filled the SPE from B, which stayed; the 103-byte paths then took A alone at its next J1",
             near, PATHS / 3, far, PATHS / 3);

    // A back at the eighth pair, and active again at the next SPE start
    wait_frame(JOINED_FRAME + CONFIRM_PAIRS + 1);
    for (int path = 0; path < PATHS; path++)
      case (place_move(path))
        PLACE_NEAR: begin
          expect_path_status(path, 16'h001C, 16'h000C, "flushed_at_last_place, A back");
          expect_delay(path, PLACE_NEAR / 4 - place_delay(path), 1'b1, 1'b1);
        end
        PLACE_FAR: begin
          expect_path_status(path, 16'h001F, 16'h0014, "flushed_at_last_place, A alone beyond reach");
          expect_delay(path, (SPE_BYTES - PLACE_FAR) / 4 + 1 + place_delay(path), 1'b0, 1'b0);
        end
        default:
          expect_path_status(path, 16'h001F, 16'h000C, "flushed_at_last_place, no new pointer");
      endcase
    wait_frame(JOINED_FRAME + CONFIRM_PAIRS + 2);
    place_watch = 1'b0;
    for (int path = 0; path < PATHS; path += 3)
      expect_path_status(path, 16'h001F, 16'h000C, "flushed_at_last_place, A active again");
    expect_progress(0, PATHS - 1, words_before_mark, CONFIRM_PAIRS, "flushed_at_last_place");
    for (int path = 0; path < PATHS; path++)
      if (fill_spes[path] != int'(place_move(path) != 0) || hit_events[path] != int'(place_move(path) == PLACE_FAR)
          || short_spes[path] != int'(place_move(path) == PLACE_FAR))
        fail($sformatf("flushed_at_last_place: path %0d had %0d SPEs with fill, %0d hits and %0d short SPEs, expected %0d, %0d and %0d",
                       path, fill_spes[path], hit_events[path], short_spes[path], place_move(path) != 0,
                       place_move(path) == PLACE_FAR, place_move(path) == PLACE_FAR));
  endtask
