  localparam int PAIR_LEAVE_PATH = 8;
  localparam int PAIR_EARLY_PATH = 13;

  // only paths 8 and 13 carry SPEs, at offset 40 on A with B 3 words ahead, and B's B3 is wrong in frames 10 to 13, so
  // the fourth mismatch comes at A's J1 word of frame 14; B is forced from the judgment of that frame, so a switch to
  // B is pending at that J1
  // A's J1 word of path 13 is sampled one edge after that of path 8, and A's one-cycle line defect reaches the
  // scheduler in the cycle in which the pairing of path 8 fails, and one cycle before that of path 13 would fail, so
  // that the pair of path 13 takes the B3 bytes of its own SPEs
  // on path 13 A leaves at its SPE start and B, still waited for, sends the whole SPE; on path 8 B leaves on the
  // failure as A leaves on its defect, so the path waits for no copy and sends nothing until B writes its next J1,
  // where B starts alone
  task automatic test_pair_fail_leave();
    int paths [2] = '{PAIR_LEAVE_PATH, PAIR_EARLY_PATH};
    int serial;
    int defect_edge;
    int j1_edge;

    for (int path = 0; path < PATHS; path++) begin
      ais_on[0][path] = !(path inside {PAIR_LEAVE_PATH, PAIR_EARLY_PATH});
      ais_on[1][path] = !(path inside {PAIR_LEAVE_PATH, PAIR_EARLY_PATH});
    end
    foreach (paths[i]) begin
      set_pointers(paths[i], paths[i], 40, 0, -12);
      set_b3(1, paths[i], paths[i], JOINED_FRAME, JOINED_FRAME + 3, 8'h01, 0);
    end
    start_copies(21);
    wait_frame(JOINED_FRAME + 1);
    foreach (paths[i])
      expect_path_status(paths[i], 16'h001F, 16'h000C, "pair_fail_leave, A active and both waited for");

    // B pending from frame 14
    wait_frame(JOINED_FRAME + 3, 2000);
    foreach (paths[i])
      force_paths(paths[i], paths[i], 16'h0002);
    permit(PAIR_LEAVE_PATH, PAIR_LEAVE_PATH, 1'b1, 1'b1, 1'b0, 1'b0);
    mark_words(words_before_mark);

    // a word picked in the cycle of the leave leaves egress 5 edges after the defect, and none may follow it
    serial = sequence_base[0] + JOINED_FRAME + 4;
    defect_pulse(0, PAIR_LEAVE_PATH, serial, 0, 3, defect_edge);
    while (edge_count < defect_edge + 5)
      @(negedge clk);
    @(posedge clk);
    expect_silent[PAIR_LEAVE_PATH] = 1'b1;
    j1_edge = arrival[0][PAIR_EARLY_PATH][serial % 4][0];
    $display("pair_fail_leave: A's J1 words of SPE %0d sampled at edges %0d and %0d, A's line defect at edge %0d",
             serial, arrival[0][PAIR_LEAVE_PATH][serial % 4][0], j1_edge, defect_edge);
    if (arrival_sequence[0][PAIR_EARLY_PATH][serial % 4] != serial || j1_edge != defect_edge - 2)
      fail($sformatf("pair_fail_leave: A's J1 word of SPE %0d of path %0d sampled at edge %0d, expected %0d",
                     serial, PAIR_EARLY_PATH, j1_edge, defect_edge - 2));

    // both before B's next J1
    wait_frame(JOINED_FRAME + 4, 6000);
    if (hit_events[PAIR_EARLY_PATH] != 0 || short_spes[PAIR_EARLY_PATH] != 0 || fill_spes[PAIR_EARLY_PATH] != 0)
      fail($sformatf("pair_fail_leave: path %0d had %0d hits, %0d short SPEs and %0d SPEs with fill, so A's line defect did not reach the scheduler before A's J1 word there",
                     PAIR_EARLY_PATH, hit_events[PAIR_EARLY_PATH], short_spes[PAIR_EARLY_PATH],
                     fill_spes[PAIR_EARLY_PATH]));
    expect_path_status(PAIR_EARLY_PATH, 16'h000F, 16'h000B, "pair_fail_leave, B alone after A's defect");
    expect_path_status(PAIR_LEAVE_PATH, 16'h001C, 16'h0010,
                       "pair_fail_leave, no copy waited for after the failure and A's defect in one cycle");
    expect_silent[PAIR_LEAVE_PATH] = 1'b0;

    // B starts alone at the J1 of the next SPE
    wait_frame(JOINED_FRAME + 5, 6000);
    if (start_serial[PAIR_LEAVE_PATH] != serial + 1 || hit_events[PAIR_LEAVE_PATH] != 1)
      fail($sformatf("pair_fail_leave: path %0d went on at SPE %0d with %0d hits, expected SPE %0d after one hit",
                     PAIR_LEAVE_PATH, start_serial[PAIR_LEAVE_PATH], hit_events[PAIR_LEAVE_PATH], serial + 1));
    expect_path_status(PAIR_LEAVE_PATH, 16'h000D, 16'h0009, "pair_fail_leave, B alone at its next J1");
    permit(PAIR_LEAVE_PATH, PAIR_LEAVE_PATH, 1'b0, 1'b0, 1'b0, 1'b0);
    expect_progress(PAIR_EARLY_PATH, PAIR_EARLY_PATH, words_before_mark, 2, "pair_fail_leave");
  endtask
