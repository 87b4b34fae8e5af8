--- a/tb/path_selector_tb.sv
+++ b/tb/path_selector_tb.sv
@@ -1773,6 +1773,8 @@
     expect_no_hits("registers", 0, 0);
   endtask
 
+  `include "bstep_sticky_tests.svh"
+
   task automatic test_pointers();
     logic [15:0] data;
 
@@ -2370,6 +2372,8 @@
       "resets": return 18;
       "midspe_fail": return 22;
       "revertive", "registers", "offset": return 24;
+      "bstep_overrun": return 17;
+      "bstep_overrun_clear": return 16;
       "pointers": return 26;
       default: return 12;
     endcase
@@ -2498,6 +2502,8 @@
         "revertive": test_revertive();
         "resets": test_resets();
         "registers": test_registers();
+        "bstep_overrun": test_bstep_overrun();
+        "bstep_overrun_clear": test_bstep_overrun_clear();
         "pointers": test_pointers();
         "lone_copy": test_lone_copy();
         "start_copy": test_start_copy();
--- /dev/null
+++ b/tb/bstep_sticky_tests.svh
@@ -0,0 +1,239 @@
+  // sticky overrun bit of STATUS
+  localparam logic [15:0] STATUS_OVERRUN = 16'h8000;
+
+  int overrun_sum [8];
+
+  task automatic read_overruns();
+    logic [15:0] data;
+    for (int bank = 0; bank < 8; bank++) begin
+      reg_read(ADDRESS_OVERRUN_COUNT + 10'(bank), data);
+      overrun_sum[bank] += int'(data);
+    end
+  endtask
+
+  task automatic expect_sticky(input bit set, input string what);
+    expect_reg(ADDRESS_STATUS, STATUS_OVERRUN, set ? STATUS_OVERRUN : 16'h0000, what);
+  endtask
+
+  // the given bank (-1 for none) has counted overruns and no other bank has
+  function automatic void expect_overruns(int bank, string what);
+    for (int other = 0; other < 8; other++)
+      if ((other == bank) != (overrun_sum[other] > 0))
+        fail($sformatf("%s: OVERRUN_COUNT %0d summed to %0d", what, other, overrun_sum[other]));
+  endfunction
+
+  // each bank is overrun alone in its turn, from the ports with a frame sent as one burst: bank k holds copy k / 4 on
+  // lane k % 4, and on three paths of that lane that copy leads by a delay that falls by two words from one bank
+  // to the next, from 67 words; the later copy is active, as an overrun of the active copy restarts the path
+  // both copies then send a frame as one burst, and with every offset equal modulo four bytes all banks write in
+  // the same cycles, so the egress reads in only about 75% of them against the 97% that the burst brings; the held
+  // count of every path grows by a word in about 230 cycles while the later copy holds the next word, so the guard
+  // does not act, and the copy with the longest lead reaches 85 first
+  // every J1 comes after word 5,700 of the frame, so the copies keep one byte phase through the stages, where the
+  // pick serves all paths alike
+  task automatic test_bstep_overrun();
+    int order [8] = '{0, 5, 2, 7, 1, 4, 3, 6};
+    int lead_copy [PATHS];
+    int lead [PATHS];
+    int burst_edge;
+    int rest_cycles;
+    logic [15:0] data;
+    for (int path = 0; path < PATHS; path++) begin
+      lead_copy[path] = 1;
+      lead[path] = 0;
+    end
+    foreach (order[stage])
+      for (int member = 0; member < 3; member++) begin
+        int path;
+        path = 4 * (order[stage] / 4 + 2 * member) + order[stage] % 4;
+        lead_copy[path] = order[stage] / 4;
+        lead[path] = 67 - 2 * stage;
+      end
+    for (int path = 0; path < PATHS; path++) begin
+      pointer[lead_copy[path]][path] = 520 - 4 * lead[path];
+      pointer[1 - lead_copy[path]][path] = 520;
+      if (lead_copy[path] == 0)
+        reg_write_value(ADDRESS_PATH_CONTROL + 10'(path), 16'h0002);
+    end
+    start_copies(0);
+
+    wait_frame(JOINED_FRAME + 1, 500);
+    for (int path = 0; path < PATHS; path++)
+      expect_path_status(path, 16'h001F, lead_copy[path] == 0 ? 16'h000F : 16'h000C, "bstep_overrun, both waited for");
+    read_overruns();
+    expect_overruns(-1, "bstep_overrun before the burst");
+    expect_sticky(1'b0, "bstep_overrun before the burst");
+
+    // 530 idle cycles ahead of the burst, and the other 3,000 spread after the last stage
+    burst_request[0] = 1'b1;
+    burst_request[1] = 1'b1;
+    while (!burst_active[0]) @(negedge clk);
+    burst_edge = edge_count;
+    burst_idle[0] -= 3000;
+    burst_idle[1] -= 3000;
+
+    // one bank at a time
+    foreach (order[stage]) begin
+      int bank;
+      bank = order[stage];
+      overrun_sum = '{default: 0};
+      do begin
+        reg_read(ADDRESS_OVERRUN_COUNT + 10'(bank), data);
+        overrun_sum[bank] += int'(data);
+      end while (data == 0 && burst_active[0]);
+      read_overruns();
+      expect_overruns(bank, $sformatf("bstep_overrun, bank %0d", bank));
+      expect_sticky(1'b1, $sformatf("bstep_overrun, set by bank %0d", bank));
+      if (stage < 7) begin
+        reg_write_value(ADDRESS_STATUS, STATUS_OVERRUN);
+        expect_sticky(1'b0, $sformatf("bstep_overrun, cleared after bank %0d", bank));
+      end
+    end
+
+    // the rest of the frame at a rate that the egress keeps up with, so that the frame takes about 13,250 cycles
+    rest_cycles = FRAME_CYCLES - (edge_count - burst_edge);
+    for (int copy = 0; copy < 2; copy++) begin
+      burst_active[copy] = 1'b0;
+      stretch[copy] = FRAME_WORDS * rest_cycles / (FRAME_WORDS - word_index[copy]) - FRAME_CYCLES;
+    end
+
+    // words of the burst still on their way can overrun the last bank once more, and they count with the burst
+    repeat (40) @(negedge clk);
+    overrun_sum = '{default: 0};
+    read_overruns();
+    for (int bank = 0; bank < 8; bank++)
+      if (bank != order[7] && overrun_sum[bank] > 0)
+        fail($sformatf("bstep_overrun at the end of the burst: OVERRUN_COUNT %0d summed to %0d", bank, overrun_sum[bank]));
+
+    // held over reads and writes of 0
+    expect_sticky(1'b1, "bstep_overrun, read again");
+    reg_write_value(ADDRESS_STATUS, 16'h0000);
+    expect_sticky(1'b1, "bstep_overrun, after a write of 0");
+    reg_write_value(ADDRESS_STATUS, 16'h7FFF);
+    expect_sticky(1'b1, "bstep_overrun, after a write of 1 to the other bits");
+    wait_frame(frame_now() + 1);
+    stretch[0] = 0;
+    stretch[1] = 0;
+    wait_frame(frame_now(), 2000);
+    overrun_sum = '{default: 0};
+    read_overruns();
+    expect_overruns(-1, "bstep_overrun after the burst");
+
+    // register port reset alone, and a read at its release
+    while (port_busy) @(negedge reg_clk);
+    port_busy = 1'b1;
+    reg_rst_n = 1'b0;
+    repeat (4) @(negedge reg_clk);
+    #(3.7);
+    reg_rst_n = 1'b1;
+    port_busy = 1'b0;
+    start_at_once = 1'b1;
+    expect_sticky(1'b1, "bstep_overrun, read at once after a register port reset");
+
+    // core reset alone, and a read raised as it is released
+    while (port_busy) @(negedge reg_clk);
+    port_busy = 1'b1;
+    core_reset_pulse(300.0);
+    request_open = 1'b1;
+    reg_req = 1'b1;
+    reg_write = 1'b0;
+    reg_addr = ADDRESS_STATUS;
+    while (!reg_ack) @(negedge reg_clk);
+    data = reg_rdata;
+    reg_req = 1'b0;
+    while (reg_ack) @(negedge reg_clk);
+    request_open = 1'b0;
+    port_busy = 1'b0;
+    if (data[15])
+      fail($sformatf("bstep_overrun: STATUS reads %04h in the first cycle after a core reset", data));
+    expect_sticky(1'b0, "bstep_overrun after a core reset");
+  endtask
+
+  // replays of one stimulus from a core reset meet the same overruns in the same cycles after the release; each is
+  // released at the negedge of clk that falls 8.695 ns after a rising edge of reg_clk, less shift cycles, which
+  // moves a register access started at a fixed time after that edge shift cycles later against the overruns,
+  // whatever the depth of the crossing; the phase recurs every 12,500 cycles of clk
+  localparam longint REPLAY_PHASE_PS = 3100 + 8695;
+
+  int replay_release_edge;
+
+  // $realtime is read by the caller, as Verilator rounds it to whole nanoseconds inside a function
+  function automatic longint to_ps(real time_ns);
+    return longint'(time_ns * 1000.0 + 0.5);
+  endfunction
+
+  // copy A alone with ingress_valid in every cycle and every offset equal, so that the egress reads in 75% of the
+  // cycles; the first overruns of banks 0 to 3 fall in three cycles in a row, 43,181 to 43,183 cycles after the
+  // release, and the next ones about 450 cycles later
+  task automatic replay_start(int shift);
+    longint period_ps;
+    int waited;
+    while (port_busy) @(negedge reg_clk);
+    copy_running[0] = 1'b0;
+    wait_cycles(2);
+    #(period_ns * 0.37);
+    rst_n = 1'b0;
+    reset_model(SEQUENCE_BASE);
+    @(negedge clk);
+    period_ps = to_ps($realtime);
+    @(negedge clk);
+    period_ps = to_ps($realtime) - period_ps;
+    wait_cycles(20);
+    waited = 0;
+    while ((to_ps($realtime) + shift * period_ps) % 25000 != REPLAY_PHASE_PS && waited < 4 * FRAME_CYCLES) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited == 4 * FRAME_CYCLES)
+      fail("bstep_overrun_clear: clk never falls at the release phase");
+    rst_n = 1'b1;
+    replay_release_edge = edge_count;
+    set_pointers(0, PATHS - 1, 100, 0, 0);
+    permit(0, PATHS - 1, 1'b1, 1'b1, 1'b0, 1'b0);
+    stretch[0] = FRAME_WORDS - FRAME_CYCLES;
+    wait_cycles(3);
+    copy_running[0] = 1'b1;
+  endtask
+
+  // the request is raised at the first negedge of reg_clk after this many cycles, which puts the access in cycle
+  // 43,183 of a replay released two cycles early
+  localparam int REPLAY_LAUNCH_CYCLES = 43174;
+
+  task automatic replay_access(input int shift, input bit write, output logic [15:0] data);
+    while (edge_count < replay_release_edge + shift + REPLAY_LAUNCH_CYCLES)
+      @(negedge clk);
+    @(negedge reg_clk);
+    start_at_once = 1'b1;
+    if (write)
+      reg_access(1'b1, ADDRESS_STATUS, STATUS_OVERRUN, data);
+    else
+      reg_read(ADDRESS_OVERRUN_COUNT, data);
+  endtask
+
+  // a clearing write in the cycle of the last overrun of a run leaves the bit set; two reads of OVERRUN_COUNT one
+  // cycle apart first show that the access meets that cycle, as the first counts all overruns but the last
+  task automatic test_bstep_overrun_clear();
+    logic [15:0] data;
+    int counted [2];
+    int total [2];
+    for (int shift = 0; shift < 2; shift++) begin
+      replay_start(2 + shift);
+      replay_access(2 + shift, 1'b0, data);
+      counted[shift] = int'(data);
+      wait_cycles(200);
+      reg_read(ADDRESS_OVERRUN_COUNT, data);
+      total[shift] = counted[shift] + int'(data);
+      expect_sticky(1'b1, "bstep_overrun_clear, after the overruns");
+    end
+    if (total[0] != total[1] || total[0] == 0 || counted[0] != total[0] - 1 || counted[1] != total[1])
+      fail($sformatf("bstep_overrun_clear: reads one cycle apart counted %0d of %0d and %0d of %0d overruns, %s",
+                     counted[0], total[0], counted[1], total[1], "so the access misses the last overrun's cycle"));
+
+    replay_start(2);
+    replay_access(2, 1'b1, data);
+    expect_sticky(1'b1, "bstep_overrun_clear, cleared in the cycle of an overrun");
+    reg_read(ADDRESS_OVERRUN_COUNT, data);
+    if (int'(data) != total[0])
+      fail($sformatf("bstep_overrun_clear: OVERRUN_COUNT 0 reads %0d after the clearing write, expected %0d", data,
+                     total[0]));
+  endtask
