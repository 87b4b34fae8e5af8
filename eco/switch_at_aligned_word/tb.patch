--- a/tb/path_selector_tb.sv
+++ b/tb/path_selector_tb.sv
@@ -2514,6 +2514,8 @@
     race_switch(leave);
   endtask
 
+  `include "bstep_switch_tests.svh"
+
   // a run may hold several tests, named in a list such as +test=idle,start_copy+midspe_fail: a test after a comma
   // starts from its own reset, and one after a plus goes on with the traffic that the test before it leaves, so that
   // the two share one start and join of the copies
@@ -2536,6 +2538,8 @@
       endcase
     case (name)
       "idle": return 3;
+      "bstep_reach": return 8;
+      "bstep_switch", "bstep_switch_leave": return 14;
       "start_copy": return 6;
       "lone_copy", "reach_fail": return 8;
       "join_leave", "switch_leave": return 13;
@@ -2682,11 +2686,14 @@
         "overrun_guard": test_overrun_guard();
         "b3_errors": test_b3_errors();
         "join_leave": test_join_leave();
-        "switch_leave": test_switch_leave();
+        "switch_leave": test_switch_leave_aligned();
+        "bstep_switch": test_bstep_switch();
+        "bstep_reach": test_bstep_reach();
+        "bstep_switch_leave": test_bstep_switch_leave();
         "join_keep": test_join_keep();
-        "switch_race": test_switch_race();
-        "switch_repick": test_switch_repick();
+        "switch_race": test_switch_race_aligned();
+        "switch_repick": test_switch_repick_aligned();
         "burst_limit": test_burst_limit();
         default: fail($sformatf("unknown test %s", test_names[index]));
       endcase
       if (stopping)
--- /dev/null
+++ b/tb/bstep_switch_tests.svh
@@ -0,0 +1,325 @@
+  // switch points seen at the ports, with the edge of each word as start_edge takes it
+  int spe_start_edge [PATHS][8];
+  int spe_start_count [PATHS];
+  int word_serial [PATHS];
+  int word_number [PATHS];
+  int word_edge [PATHS][SPE_WORDS];
+  int fill_serial [PATHS];
+  int switch_serial [PATHS];
+  int bracket_begin [PATHS];
+  int bracket_end [PATHS];
+  bit bracket_busy [PATHS];
+
+  always @(negedge clk)
+    if (rst_n && egress_valid && egress_path < PATHS) begin
+      if (egress_spe_start) begin
+        spe_start_edge[egress_path][spe_start_count[egress_path] % 8] = edge_count;
+        spe_start_count[egress_path]++;
+        word_serial[egress_path] = egress_data == 32'hFFFFFFFF ? -1 : int'(egress_data[23:0]);
+        word_number[egress_path] = 0;
+      end else begin
+        word_number[egress_path]++;
+        if (egress_data == ones_word(int'(egress_byte_count)) && fill_serial[egress_path] < 0)
+          fill_serial[egress_path] = word_serial[egress_path];
+      end
+      if (word_number[egress_path] < SPE_WORDS)
+        word_edge[egress_path][word_number[egress_path]] = edge_count;
+    end
+
+  function automatic int starts_between(int path, int first_edge, int last_edge);
+    int count;
+    count = 0;
+    for (int i = 0; i < 8 && i < spe_start_count[path]; i++)
+      if (spe_start_edge[path][i] >= first_edge && spe_start_edge[path][i] <= last_edge)
+        count++;
+    return count;
+  endfunction
+
+  // PATH_STATUS of the watched paths read in turn until each shows its new active copy; the switch lies between the
+  // start of the last read that showed the old copy and the end of the first that showed the new one
+  task automatic watch_switch(input int watched [$], input bit new_copy [$], input int frames);
+    logic [15:0] data;
+    int done;
+    int started;
+    int deadline;
+    foreach (watched[i]) begin
+      bracket_begin[watched[i]] = edge_count;
+      bracket_end[watched[i]] = -1;
+    end
+    done = 0;
+    deadline = edge_count + frames * FRAME_CYCLES;
+    while (done < watched.size() && edge_count < deadline)
+      foreach (watched[i])
+        if (bracket_end[watched[i]] < 0) begin
+          started = edge_count;
+          reg_read(ADDRESS_PATH_STATUS + 10'(watched[i]), data);
+          if (data[ACTIVE_B] == new_copy[i]) begin
+            bracket_end[watched[i]] = edge_count + 12;
+            switch_serial[watched[i]] = word_serial[watched[i]];
+            done++;
+          end else begin
+            bracket_begin[watched[i]] = started;
+            bracket_busy[watched[i]] = burst_active[1] && burst_idle[1] == 0;
+          end
+        end
+    foreach (watched[i])
+      if (bracket_end[watched[i]] < 0)
+        fail($sformatf("path %0d never showed copy %s active", watched[i], new_copy[i] ? "B" : "A"));
+  endtask
+
+  // within reach the selected copy is taken at the next word that both copies hold; B's frames run 4,000 cycles
+  // ahead of A's, about 61 words, and the monitor judges every path early in A's frame, far from any J1
+  // paths 16 to 23 are forced to B while B sends its frame as one burst, so that the switch waits for B's bank
+  // between back-to-back writes, and 24 to 31 start on B and revert to A after one frame of wait-to-restore
+  // B then loses its line in the SPE of the switch, and 16 to 23 fill the rest of it and take A at its next J1
+  task automatic test_bstep_switch();
+    int watched [$] = '{16, 18, 20, 22, 24, 26, 28, 30};
+    bit new_copy [$] = '{1, 1, 1, 1, 0, 0, 0, 0};
+    set_pointers(0, PATHS - 1, 200, 1, 0);
+    reg_write_value(ADDRESS_WTR_LOW, 16'h0001);
+    reg_write_value(ADDRESS_WTR_HIGH, 16'h0000);
+    force_paths(24, 31, 16'h0002);
+    foreach (fill_serial[path])
+      fill_serial[path] = -1;
+    copy_running[1] = 1'b1;
+    wait_cycles(4000);
+    copy_running[0] = 1'b1;
+
+    wait_frame(JOINED_FRAME - 1, 3000);
+    burst_request[1] = 1'b1;
+    // A joins 61 words behind B's read pointer and so holds the next word only late in frame 9
+    wait_frame(JOINED_FRAME - 1, 9150);
+    foreach (watched[i])
+      expect_path_status(watched[i], 16'h001D, new_copy[i] ? 16'h000C : 16'h000D, "bstep_switch, both waited for");
+    force_paths(16, 23, 16'h0002);
+    force_paths(24, 31, 16'h0000);
+    mark_words(words_before_mark);
+    watch_switch(watched, new_copy, 2);
+    foreach (watched[i]) begin
+      if (starts_between(watched[i], bracket_begin[watched[i]], bracket_end[watched[i]]) != 0)
+        fail($sformatf("bstep_switch: path %0d switched to %s at an SPE start, between edges %0d and %0d", watched[i],
+                       new_copy[i] ? "B" : "A", bracket_begin[watched[i]], bracket_end[watched[i]]));
+      if (new_copy[i] && !bracket_busy[watched[i]])
+        fail($sformatf("bstep_switch: path %0d switched while B was not sending back to back", watched[i]));
+    end
+    expect_no_hits("bstep_switch");
+
+    // B fails in the SPE of the switch
+    wait_frame(JOINED_FRAME, 1000);
+    permit(16, 23, 1'b0, 1'b0, 1'b1, 1'b0);
+    line_defect[1] = 1'b1;
+    wait_frame(JOINED_FRAME + 1);
+    for (int path = 0; path < PATHS; path++) begin
+      if (hit_events[path] != 0 || fill_spes[path] != (path inside {[16:23]}))
+        fail($sformatf("bstep_switch: path %0d had %0d hits and %0d SPEs with fill after B failed", path,
+                       hit_events[path], fill_spes[path]));
+      expect_path_status(path, 16'h000F, path inside {[16:23]} ? 16'h0006 : 16'h0004, "bstep_switch, after B failed");
+    end
+    foreach (watched[i])
+      if (new_copy[i] && fill_serial[watched[i]] != switch_serial[watched[i]])
+        fail($sformatf("bstep_switch: path %0d switched in SPE %0d and filled SPE %0d", watched[i],
+                       switch_serial[watched[i]], fill_serial[watched[i]]));
+    expect_progress(0, PATHS - 1, words_before_mark, 1, "bstep_switch");
+  endtask
+
+  // beyond reach a pending copy is still taken at its own next J1, with a hit: B is 90 words later than A on paths
+  // 0 to 7, which are then forced to B, and 90 words earlier on 8 to 15, which start on B by force and revert to A
+  // after one frame of wait-to-restore
+  task automatic test_bstep_reach();
+    int watched [$] = '{0, 2, 4, 6, 8, 10, 12, 14};
+    bit new_copy [$] = '{1, 1, 1, 1, 0, 0, 0, 0};
+    for (int path = 0; path < PATHS; path++) begin
+      pointer[0][path] = (path < 8 ? 40 : 400) + 2 * (path % 4);
+      pointer[1][path] = pointer[0][path] + (path < 8 ? 360 : path < 16 ? -360 : 0);
+    end
+    reg_write_value(ADDRESS_WTR_LOW, 16'h0001);
+    reg_write_value(ADDRESS_WTR_HIGH, 16'h0000);
+    force_paths(8, 15, 16'h0002);
+    foreach (fill_serial[path])
+      fill_serial[path] = -1;
+    permit(0, 15, 1'b1, 1'b1, 1'b0, 1'b0);
+    start_copies(21);
+    wait_frame(STEADY_FRAME - 1);
+    permit(0, 15, 1'b0, 1'b0, 1'b0, 1'b0);
+    for (int path = 0; path < PATHS; path++)
+      hit_events[path] = 0;
+    wait_frame(STEADY_FRAME);
+    for (int path = 0; path < 16; path++)
+      expect_path_status(path, 16'h001D, path < 8 ? 16'h0014 : 16'h0019, "bstep_reach, beyond reach");
+    mark_words(words_before_mark);
+
+    permit(0, 15, 1'b1, 1'b1, 1'b0, 1'b0);
+    force_paths(0, 7, 16'h0002);
+    force_paths(8, 15, 16'h0000);
+    watch_switch(watched, new_copy, 2);
+    foreach (watched[i])
+      if (starts_between(watched[i], bracket_begin[watched[i]], bracket_end[watched[i]]) != 1)
+        fail($sformatf("bstep_reach: path %0d took copy %s between edges %0d and %0d with %0d SPE starts", watched[i],
+                       new_copy[i] ? "B" : "A", bracket_begin[watched[i]], bracket_end[watched[i]],
+                       starts_between(watched[i], bracket_begin[watched[i]], bracket_end[watched[i]])));
+    wait_frame(frame_now() + 1, 6000);
+    permit(0, 15, 1'b0, 1'b0, 1'b0, 1'b0);
+    for (int path = 0; path < PATHS; path++)
+      if (hit_events[path] != (path < 16) || fill_spes[path] != 0 || short_spes[path] != (path < 16))
+        fail($sformatf("bstep_reach: path %0d had %0d hits, %0d short SPEs and %0d SPEs with fill", path,
+                       hit_events[path], short_spes[path], fill_spes[path]));
+    for (int path = 0; path < 16; path++)
+      expect_path_status(path, 16'h0013, path < 8 ? 16'h0013 : 16'h0010, "bstep_reach, after the switch");
+    expect_progress(0, PATHS - 1, words_before_mark, 1, "bstep_reach");
+  endtask
+
+  // only path 9 carries SPEs, and A's line defect reaches the scheduler in exactly the cycle of a switch to B, which
+  // must stay hitless, with no fill, as that word is B's
+  // with A 3 words ahead and B forced, B joins in frame 9 and is taken at the first word that it holds
+  // with B 10 words ahead and forced at the end of frame 9, the monitor judges path 9 335 cycles after A's frame
+  // start, and the next word of A takes B, which holds more words and is read on at once
+  task automatic switch_leave_path9(input bit judged);
+    int serial;
+    int word;
+    int first_edge;
+    int defect_edge;
+    for (int path = 0; path < PATHS; path++) begin
+      ais_on[0][path] = path != 9;
+      ais_on[1][path] = path != 9;
+    end
+    set_pointers(9, 9, judged ? 302 : 200, 0, judged ? -40 : 12);
+    if (!judged)
+      force_paths(9, 9, 16'h0002);
+    start_copies(21);
+
+    // the word of the switch: A's first word written after the join, or after the judgment
+    if (judged) begin
+      wait_frame(JOINED_FRAME - 1, 9000);
+      expect_path_status(9, 16'h001F, 16'h000C, "switch_leave, A active and both waited for");
+      force_paths(9, 9, 16'h0002);
+      while (!(ingress_valid[0] && ingress_frame_start[0]))
+        @(negedge clk);
+      first_edge = edge_count + 1 + 335;
+      serial = spe_sequence[0][9];
+    end else begin
+      wait_frame(JOINED_FRAME - 2);
+      expect_path_status(9, 16'h001F, 16'h0006, "switch_leave, A alone before B joins");
+      serial = sequence_base[1] + JOINED_FRAME - 1;
+      while (spe_sequence[1][9] != serial || spe_index[1][9] < 4)
+        @(negedge clk);
+      first_edge = arrival[1][9][serial % 4][0] + join_edges;
+    end
+    while (edge_count < first_edge)
+      @(negedge clk);
+    word = 0;
+    while (4 * word + 4 <= spe_index[0][9] && arrival[0][9][serial % 4][word] <= first_edge)
+      word++;
+    mark_words(words_before_mark);
+
+    // the switch reads that word from B as soon as the later copy holds it
+    if (judged) begin
+      while (spe_index[0][9] < 4 * word + 4)
+        @(negedge clk);
+      first_edge = arrival[0][9][serial % 4][word];
+    end else begin
+      while (spe_index[1][9] < 4 * word + 4)
+        @(negedge clk);
+      first_edge = arrival[1][9][serial % 4][word];
+    end
+    while (edge_count < first_edge + switch_edges - 1)
+      @(negedge clk);
+    line_defect[0] = 1'b1;
+    defect_edge = edge_count + 1;
+    @(negedge clk);
+    line_defect[0] = 1'b0;
+
+    // the switch word leaves egress 4 edges after the edge that samples the defect, as at an SPE start
+    while (!(word_serial[9] == serial && word_number[9] >= word) && edge_count < defect_edge + 100)
+      @(negedge clk);
+    if (!(word_serial[9] == serial && word_number[9] >= word))
+      fail($sformatf("switch_leave: word %0d of SPE %0d of path 9 did not leave within 100 edges of A's line defect",
+                     word, serial));
+    else if (word_edge[9][word] != defect_edge + 4)
+      fail($sformatf("switch_leave: word %0d of SPE %0d of path 9, where B takes over, left egress at edge %0d, %0d edges after the edge that sampled A's line defect, expected 4: the switch is not in the cycle aimed at",
+                     word, serial, word_edge[9][word], word_edge[9][word] - defect_edge));
+    wait_frame(JOINED_FRAME + 1, 2000);
+    expect_path_status(9, 16'h001F, 16'h000B, "switch_leave, on B after A's defect");
+    expect_progress(9, 9, words_before_mark, 1, "switch_leave");
+    expect_no_hits("switch_leave");
+  endtask
+
+  task automatic test_switch_leave_aligned();
+    switch_leave_path9(1'b0);
+  endtask
+
+  task automatic test_bstep_switch_leave();
+    switch_leave_path9(1'b1);
+  endtask
+
+  // switch_race and switch_repick on the B-step: B is forced after the join as on the base, and the judgments of the
+  // paths in frame 11, 8 cycles a path apart from 335 cycles after A's frame start for path 9, all come before the
+  // word of A that arrives next, so that each path takes B at that word, in mid-SPE
+  // A that leaves before the pick of the switch is lost as active copy in mid-SPE, so the rest of that SPE is fill and
+  // B is taken at its next J1
+  task automatic race_switch_aligned(int leave [$]);
+    int serial;
+    int word;
+    int path;
+    int judged_edge;
+    int reference_edge;
+    int waiting;
+    race_aim(leave);
+    foreach (race_paths[i])
+      race_fill[race_paths[i]] = leave[i] < 0;
+    while (!(ingress_valid[0] && ingress_frame_start[0]))
+      @(negedge clk);
+    judged_edge = edge_count + 1 + 335 + 8 * (race_paths[$] - 9);
+    serial = spe_sequence[0][race_paths[0]];
+    while (edge_count < judged_edge)
+      @(negedge clk);
+    word = 0;
+    while (4 * word + 4 <= spe_index[0][race_paths[0]] && arrival[0][race_paths[0]][serial % 4][word] <= judged_edge)
+      word++;
+
+    while (spe_index[0][race_paths[0]] < 4 * word + 4)
+      @(negedge clk);
+    reference_edge = arrival[0][race_paths[0]][serial % 4][word];
+    while (edge_count < reference_edge + switch_edges + leave[0] - 2)
+      @(negedge clk);
+    line_defect[0] = 1'b1;
+    race_defect_edge = edge_count + 1;
+    @(negedge clk);
+    line_defect[0] = 1'b0;
+    race_announce();
+
+    do begin
+      @(negedge clk);
+      waiting = 0;
+      foreach (race_paths[i])
+        waiting += !(word_serial[race_paths[i]] == serial && word_number[race_paths[i]] >= word);
+    end while (waiting > 0 && edge_count < race_defect_edge + 100);
+    foreach (race_paths[i]) begin
+      path = race_paths[i];
+      if (!(word_serial[path] == serial && word_number[path] >= word))
+        fail($sformatf("%s: word %0d of SPE %0d of path %0d did not leave within 100 edges of A's line defect", race_name,
+                       word, serial, path));
+      else if (word_edge[path][word] != race_defect_edge + 5 - race_leave[path])
+        fail($sformatf("%s: word %0d of SPE %0d of path %0d, where A should leave in %s, left egress at edge %0d, %0d edges after the edge that sampled A's line defect, expected %0d: the switch is not in the cycle aimed at",
+                       race_name, word, serial, path, race_variant(path), word_edge[path][word],
+                       word_edge[path][word] - race_defect_edge, 5 - race_leave[path]));
+    end
+    race_settle();
+
+    // the SPE of the switch ends before word 4000 of frame 11
+    wait_frame(JOINED_FRAME + 1, 4000);
+    race_results();
+  endtask
+
+  task automatic test_switch_race_aligned();
+    int paths [$] = '{36, 44};
+    int leave [$] = '{2, -1};
+    race_start("switch_race", paths);
+    race_switch_aligned(leave);
+  endtask
+
+  task automatic test_switch_repick_aligned();
+    int paths [$] = '{36, 37};
+    int leave [$] = '{1, 0};
+    race_start("switch_repick", paths);
+    race_switch_aligned(leave);
+  endtask
