  // only paths 8 and 13 carry SPEs, at offset 40 on A with B 3 words ahead, and B's B3 is wrong in frames 10 to 13, so
  // the fourth mismatch comes at A's J1 word of frame 14; B is forced from the judgment of that frame, so a switch to
  // B is pending at that J1
  // A's J1 word of path 13 is sampled one edge after that of path 8, and A's one-cycle line defect reaches the
  // scheduler in the cycle in which the pairing of path 8 fails, and one cycle before that of path 13 would fail, so
  // that the pair of path 13 takes the B3 bytes of its own SPEs
  // on path 13 A leaves at its SPE start and B, still waited for, sends the whole SPE; on path 8 B leaves on the
  // failure as A leaves on its defect, so the path waits for no copy and sends nothing until B writes its next J1,
  // where B starts alone
  // pair_fail_leave_6 runs the same on paths 6 and 9 at offset 41, where their J1 words are sampled one edge apart as
  // those of paths 8 and 13 are at offset 40; at offset 40 the pace puts two edges between them
  task automatic test_pair_fail_leave(string name, int leave_path, int early_path, int offset);
    int paths [2];
    int serial;
    int defect_edge;
    int j1_edge;
    paths = '{leave_path, early_path};

    for (int path = 0; path < PATHS; path++) begin
      ais_on[0][path] = !(path inside {leave_path, early_path});
      ais_on[1][path] = !(path inside {leave_path, early_path});
    end
    foreach (paths[i]) begin
      set_pointers(paths[i], paths[i], offset, 0, -12);
      set_b3(1, paths[i], paths[i], JOINED_FRAME, JOINED_FRAME + 3, 8'h01, 0);
    end
    start_copies(21);
    wait_frame(JOINED_FRAME + 1);
    foreach (paths[i])
      expect_path_status(paths[i], 16'h001F, 16'h000C, $sformatf("%s, A active and both waited for", name));

    // B pending from frame 14
    wait_frame(JOINED_FRAME + 3, 2000);
    foreach (paths[i])
      force_paths(paths[i], paths[i], 16'h0002);
    permit(leave_path, leave_path, 1'b1, 1'b1, 1'b0, 1'b0);
    mark_words(words_before_mark);

    // a word picked in the cycle of the leave leaves egress 5 edges after the defect, and none may follow it
    serial = sequence_base[0] + JOINED_FRAME + 4;
    defect_pulse(0, leave_path, serial, 0, 3, defect_edge);
    while (edge_count < defect_edge + 5)
      @(negedge clk);
    @(posedge clk);
    expect_silent[leave_path] = 1'b1;
    j1_edge = arrival[0][early_path][serial % 4][0];
    $display("%s: A's J1 words of SPE %0d sampled at edges %0d and %0d, A's line defect at edge %0d",
             name, serial, arrival[0][leave_path][serial % 4][0], j1_edge, defect_edge);
    if (arrival_sequence[0][early_path][serial % 4] != serial || j1_edge != defect_edge - 2)
      fail($sformatf("%s: A's J1 word of SPE %0d of path %0d sampled at edge %0d, expected %0d",
                     name, serial, early_path, j1_edge, defect_edge - 2));

    // both before B's next J1
    wait_frame(JOINED_FRAME + 4, 6000);
    if (hit_events[early_path] != 0 || short_spes[early_path] != 0 || fill_spes[early_path] != 0)
      fail($sformatf("%s: path %0d had %0d hits, %0d short SPEs and %0d SPEs with fill, so A's line defect did not reach the scheduler before A's J1 word there",
                     name, early_path, hit_events[early_path], short_spes[early_path],
                     fill_spes[early_path]));
    expect_path_status(early_path, 16'h000F, 16'h000B, $sformatf("%s, B alone after A's defect", name));
    expect_path_status(leave_path, 16'h001C, 16'h0010,
                       $sformatf("%s, no copy waited for after the failure and A's defect in one cycle", name));
    expect_silent[leave_path] = 1'b0;

    // B starts alone at the J1 of the next SPE
    wait_frame(JOINED_FRAME + 5, 6000);
    if (start_serial[leave_path] != serial + 1 || hit_events[leave_path] != 1)
      fail($sformatf("%s: path %0d went on at SPE %0d with %0d hits, expected SPE %0d after one hit",
                     name, leave_path, start_serial[leave_path], hit_events[leave_path], serial + 1));
    expect_path_status(leave_path, 16'h000D, 16'h0009, $sformatf("%s, B alone at its next J1", name));
    permit(leave_path, leave_path, 1'b0, 1'b0, 1'b0, 1'b0);
    expect_progress(early_path, early_path, words_before_mark, 2, name);
  endtask
