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
