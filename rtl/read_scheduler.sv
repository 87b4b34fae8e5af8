module read_scheduler
  import path_selector_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [7:0]                      word_write,
  input  logic [7:0][3:0]                 word_path,
  input  logic [7:0][BANK_ADDR_WIDTH-1:0] word_address,
  input  logic [7:0]                      word_first,
  input  logic [7:0]                      word_last,
  input  logic [7:0]                      word_cut,
  input  logic [7:0][2:0]                 word_bytes,
  input  logic [7:0][7:0]                 word_low_byte,

  input  logic [1:0]                      line_defect,
  input  logic [PATHS-1:0][1:0]           pointer_fail,
  input  logic [PATHS-1:0][1:0]           pointer_change,
  input  logic                            contexts_ready,

  input  logic                            select_write,
  input  logic [5:0]                      select_path,
  input  logic                            select_copy,

  output logic [PATHS-1:0]                active_copy,
  output logic [PATHS-1:0]                pending_copy,
  output logic [PATHS-1:0][1:0]           waited,
  output logic [PATHS-1:0]                beyond_reach,
  output logic [PATHS-1:0][6:0]           delay_words,
  output logic [PATHS-1:0]                delay_later,
  output logic [PATHS-1:0]                delay_confirmed,

  output logic                            pick_valid,
  output logic                            pick_copy,
  output logic [5:0]                      pick_path,
  output logic [BANK_ADDR_WIDTH-1:0]      pick_address,
  output logic                            pick_first,
  output logic [2:0]                      pick_bytes,
  output logic                            pick_fill,
  output logic [7:0]                      read_enable,

  output logic [7:0]                      overrun
);

  localparam int OFFSET_WIDTH = WORD_INDEX_WIDTH;
  localparam int COUNT_WIDTH = OFFSET_WIDTH + 1;
  localparam logic [OFFSET_WIDTH-1:0] LAST_OFFSET = OFFSET_WIDTH'(WORDS_PER_PATH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(WORDS_PER_PATH);
  // the earlier copy leads by at most the delay plus 12 words with both copies at the limits of their placement, and
  // the guard acts at five words short of full
  localparam logic [OFFSET_WIDTH-1:0] REACH = OFFSET_WIDTH'(WORDS_PER_PATH - 18);
  localparam logic [OFFSET_WIDTH-1:0] HALF_SPE = OFFSET_WIDTH'(SPE_WORDS / 2 - 1);
  localparam int B3_WORD = 21;
  localparam logic [3:0] CONFIRM_RUN = 4'd8;
  localparam logic signed [OFFSET_WIDTH+1:0] DELAY_TOLERANCE = (OFFSET_WIDTH + 2)'(10);
  localparam logic [2:0] FAIL_RUN = 3'd4;
  // a copy kept by the guard gains up to 5 words while its words come early within their placement, because the pick
  // loses a quarter of the cycles to its bank writes
  localparam logic [COUNT_WIDTH-1:0] GUARD_COUNT = COUNT_WIDTH'(WORDS_PER_PATH - 5);

  typedef struct packed {
    logic [1:0][7:0]         b3;
    logic [1:0]              b3_seen;
    logic                    open;
    logic                    copy;
    logic [7:0]              open_b3;
    logic                    open_b3_valid;
    logic                    check;
    logic [OFFSET_WIDTH-1:0] count;
    logic [OFFSET_WIDTH-1:0] delay;
    logic                    later;
    logic                    confirmed;
    logic [3:0]              run;
    logic [2:0]              miss;
  } pair_record_t;

  typedef struct packed {
    pair_record_t record;
    logic         confirmed;
    logic         failed;
  } pair_result_t;

  // pair of j1 words, checked by the B3 bytes that each copy held at its J1
  // a run of 8 matching pairs, each within 10 words of the delay of the pair before, confirms the pairing, and a run of
  // 4 mismatches fails it, so a single B3 error neither breaks a good pairing nor confirms a wrong one
  function automatic pair_result_t pair_step(
    input pair_record_t                 state,
    input logic [1:0]                   hit,
    input logic [1:0]                   first,
    input logic [1:0]                   b3_word,
    input logic [1:0][7:0]              low_byte,
    input logic [1:0]                   stale
  );
    pair_result_t                 result;
    pair_record_t                 next;
    logic                         expiring;
    logic                         both;
    logic                         closing;
    logic                         closer;
    logic                         b3_usable;
    logic                         b3_match;
    logic [OFFSET_WIDTH-1:0]      pair_delay;
    logic                         opening;
    logic                         timeout;
    logic                         out_of_reach;
    logic                         matched;
    logic                         check_done;
    logic                         check_match;
    logic [1:0]                   b3_valid;
    logic                         pair_later;
    logic [OFFSET_WIDTH+1:0]      delay_step;
    logic                         delay_close;
    logic                         beyond_now;
    logic                         mismatch;
    logic                         run_match;
    logic [3:0]                   run_next;
    logic [2:0]                   miss_next;

    next = state;
    // a B3 kept from before a fault belongs to no SPE next to the J1
    b3_valid = state.b3_seen & ~stale;

    // the 98th word of the opening copy ends the pair before a J1 of the other copy in the same cycle can close it
    expiring = state.open && hit[state.copy] && !first[state.copy] && state.count == HALF_SPE;

    both = first[0] && first[1];
    closing = both || (state.open && first[!state.copy] && !expiring);
    closer = both ? 1'b1 : !state.copy;
    if (both) begin
      b3_usable = b3_valid == 2'b11;
      b3_match = state.b3[0] == state.b3[1];
      pair_delay = '0;
    end else begin
      // a fault of the opening copy after its J1 makes the pair compare the B3 bytes of its own SPEs too
      b3_usable = state.open_b3_valid && !stale[state.copy] && b3_valid[closer];
      b3_match = state.open_b3 == state.b3[closer];
      pair_delay = state.count + OFFSET_WIDTH'(hit[state.copy]);
    end
    pair_later = both ? 1'b0 : closer;
    // delays taken with a sign, B later positive
    delay_step = (pair_later ? {2'b00, pair_delay} : -{2'b00, pair_delay})
                 - (state.later ? {2'b00, state.delay} : -{2'b00, state.delay});
    delay_close = $signed(delay_step) >= -DELAY_TOLERANCE && $signed(delay_step) <= DELAY_TOLERANCE;
    beyond_now = closing && pair_delay > REACH;
    opening = (first[0] || first[1]) && !closing;
    timeout = expiring && !closing;
    out_of_reach = state.open && hit[state.copy] && !first[state.copy] && state.count == REACH && !closing;
    matched = closing && b3_usable && b3_match;

    // B3 is the low byte of the 22nd word of an SPE
    for (int c = 0; c < 2; c++) begin
      if (first[c]) begin
        next.b3_seen[c] = 1'b0;
      end else if (hit[c] && !state.b3_seen[c] && b3_word[c]) begin
        next.b3[c] = low_byte[c];
        next.b3_seen[c] = 1'b1;
      end
    end

    if (state.open && hit[state.copy] && !first[state.copy]) begin
      next.count = state.count + OFFSET_WIDTH'(1);
    end
    next.check = state.check && !opening;
    if (opening) begin
      next.open = 1'b1;
      next.copy = first[1];
      next.open_b3 = state.b3[first[1]];
      next.open_b3_valid = b3_valid[first[1]];
      next.count = '0;
    end else if (closing) begin
      next.open = 1'b0;
      next.check = !b3_usable && !beyond_now;
      next.delay = pair_delay;
      next.later = pair_later;
    end else if (timeout) begin
      next.open = 1'b0;
    end

    // without a B3 from the previous SPEs, the pair waits for the B3 bytes of its own SPEs and can only start a run
    check_done = next.check && next.b3_seen == 2'b11;
    check_match = next.b3[0] == next.b3[1];
    if (check_done) begin
      next.check = 1'b0;
    end

    // runs of matching and mismatching pairs
    run_match = (closing && b3_usable && b3_match && !beyond_now) || (check_done && check_match);
    mismatch = (closing && b3_usable && !b3_match && !beyond_now) || (check_done && !check_match);
    run_next = state.run;
    miss_next = state.miss;
    if (run_match) begin
      miss_next = '0;
      if (closing && delay_close && state.run != 4'd0) begin
        run_next = (state.run == CONFIRM_RUN) ? CONFIRM_RUN : state.run + 4'd1;
      end else begin
        run_next = 4'd1;
      end
    end else if (mismatch) begin
      run_next = '0;
      miss_next = (state.miss == FAIL_RUN) ? FAIL_RUN : state.miss + 3'd1;
    end else if (closing || timeout || out_of_reach || (state.open && opening) || stale != 2'b00) begin
      run_next = '0;
    end
    next.run = run_next;
    next.miss = miss_next;
    next.confirmed = run_next == CONFIRM_RUN;

    result.record = next;
    result.confirmed = closing && matched && !beyond_now && run_next == CONFIRM_RUN;
    result.failed = (mismatch && miss_next == FAIL_RUN) || beyond_now || out_of_reach || timeout || (state.open && opening);
    return result;
  endfunction

  logic common_clk;
  logic common_enable;

  // per path records read by the lane engines
  pair_record_t [PATHS-1:0]                   pair_state;
  logic [PATHS-1:0][1:0][OFFSET_WIDTH-1:0]    path_first_offset;
  logic [PATHS-1:0][1:0]                      path_stale;

  // word events, edge E3
  logic [7:0]                   event_valid;
  logic [7:0][3:0]              event_slot;
  logic [PATHS-1:0][1:0]        event_hit;
  logic [PATHS-1:0][1:0]        write_hit;
  logic [7:0][OFFSET_WIDTH-1:0] event_offset;
  logic [7:0]                   event_first;
  logic [7:0]                   event_last;
  logic [7:0][2:0]              event_bytes;
  logic [7:0][7:0]              event_low_byte;
  logic [7:0][OFFSET_WIDTH-1:0] write_offset;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_offset[b] = OFFSET_WIDTH'(word_address[b] - BANK_ADDR_WIDTH'(word_path[b] * WORDS_PER_PATH));
    end
    for (int p = 0; p < PATHS; p++) begin
      for (int c = 0; c < 2; c++) begin
        write_hit[p][c] = word_write[4 * c + p % LANES] && word_path[4 * c + p % LANES] == 4'(p / LANES);
      end
    end
  end

  // the packer marks the words of a cut, which a bank place cannot tell, since words 25 and 110 lie where word 195
  // does; word 21 holds B3
  logic [7:0][OFFSET_WIDTH-1:0] record_first;
  logic [7:0][OFFSET_WIDTH-1:0] expected_b3;
  logic [7:0]                   write_b3_word;
  logic [7:0]                   event_cut;
  logic [7:0]                   event_b3_word;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      record_first[b] = '0;
      for (int s = 0; s < PATHS_PER_LANE; s++) begin
        if (word_path[b] == 4'(s)) begin
          record_first[b] = path_first_offset[LANES * s + b % LANES][b / LANES];
        end
      end
      if (record_first[b] >= OFFSET_WIDTH'(WORDS_PER_PATH - B3_WORD)) begin
        expected_b3[b] = record_first[b] - OFFSET_WIDTH'(WORDS_PER_PATH - B3_WORD);
      end else begin
        expected_b3[b] = record_first[b] + OFFSET_WIDTH'(B3_WORD);
      end
      write_b3_word[b] = !word_first[b] && write_offset[b] == expected_b3[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= word_write;
    end
  end

  always_ff @(posedge common_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_hit <= '0;
      event_slot <= '0;
      event_cut <= '0;
      event_b3_word <= '0;
      event_offset <= '0;
      event_first <= '0;
      event_last <= '0;
      event_bytes <= '0;
      event_low_byte <= '0;
    end else begin
      event_hit <= write_hit;
      for (int b = 0; b < 8; b++) begin
        if (word_write[b]) begin
          event_slot[b] <= word_path[b];
          event_cut[b] <= word_cut[b];
          event_b3_word[b] <= write_b3_word[b];
          event_offset[b] <= write_offset[b];
          event_first[b] <= word_first[b];
          event_last[b] <= word_last[b];
          event_bytes[b] <= word_bytes[b];
          event_low_byte[b] <= word_low_byte[b];
        end
      end
    end
  end

  // pair engines, one unit for each bank's event
  pair_result_t [LANES-1:0][1:0] unit_result;

  for (genvar j = 0; j < LANES; j++) begin : g_pair
    for (genvar u = 0; u < 2; u++) begin : g_unit
      localparam int OWN = 4 * u + j;
      localparam int OTHER = 4 * (1 - u) + j;

      logic [3:0]                   slot;
      logic [1:0]                   hit;
      logic [1:0]                   first;
      logic [1:0]                   b3_word;
      logic [1:0][7:0]              low_byte;
      pair_record_t                 state;
      logic [1:0]                   stale;

      assign slot = event_slot[OWN];

      always_comb begin
        hit[u] = event_valid[OWN];
        hit[1 - u] = event_valid[OTHER] && event_slot[OTHER] == slot;
        for (int c = 0; c < 2; c++) begin
          first[c] = hit[c] && event_first[4 * c + j];
          b3_word[c] = event_b3_word[4 * c + j];
          low_byte[c] = event_low_byte[4 * c + j];
        end
        state = '0;
        stale = '0;
        for (int s = 0; s < PATHS_PER_LANE; s++) begin
          if (slot == 4'(s)) begin
            state = pair_state[LANES * s + j];
            stale = path_stale[LANES * s + j];
          end
        end
      end

      assign unit_result[j][u] = pair_step(state, hit, first, b3_word, low_byte, stale);
    end
  end

  // per path state and the pick loop
  logic [PATHS-1:0] eligible;
  logic [PATHS-1:0] request;
  logic [PATHS-1:0] blocked;
  logic [PATHS-1:0] grant;
  logic [PATHS-1:0] brim;
  (* keep *) logic  switch_now;
  logic             switch_taken;
  logic [PATHS-1:0] picked_last;

  logic [PATHS-1:0]                   path_read_copy;
  logic [PATHS-1:0]                   path_pending;
  logic [PATHS-1:0][OFFSET_WIDTH-1:0] path_read_offset;
  logic [PATHS-1:0][OFFSET_WIDTH-1:0] path_pending_offset;
  logic [PATHS-1:0]                   path_first;
  logic [PATHS-1:0][2:0]              path_bytes;
  logic [PATHS-1:0]                   path_fill;
  logic [PATHS-1:0]                   path_handover;
  logic [PATHS-1:0]                   path_switch_ready;
  logic [PATHS-1:0][1:0][OFFSET_WIDTH-1:0] path_read;
  logic [1:0][OFFSET_WIDTH-1:0]       commit_read;
  logic [PATHS-1:0][1:0]              path_overrun;
  logic [PATHS-1:0][1:0][COUNT_WIDTH-1:0] path_count;
  logic [PATHS-1:0][1:0]              path_first_valid;
  logic [PATHS-1:0][1:0]              path_last_valid;
  logic [PATHS-1:0]                   path_join_copy;
  logic [PATHS-1:0]                   path_join_ready;
  logic [PATHS-1:0]                   join_served;
  logic [PATHS-1:0]                   join_frozen;
  logic [LANES-1:0]                   lane_join_busy;
  logic [LANES-1:0]                   lane_join_ok;
  logic [LANES-1:0][OFFSET_WIDTH-1:0] lane_join_read;
  logic [LANES-1:0][1:0][COUNT_WIDTH-1:0] lane_join_count;
  logic [LANES-1:0][1:0]              lane_join_holds;
  logic [LANES-1:0]                   lane_join_first_valid;
  logic [LANES-1:0]                   lane_join_last_valid;

  typedef struct packed {
    logic [1:0]                   waited;
    logic                         active;
    logic                         fill;
    logic                         joining;
    logic                         beyond;
    logic                         eligible;
    logic [1:0][COUNT_WIDTH-1:0]  count;
    logic [1:0][OFFSET_WIDTH-1:0] read;
    logic [1:0]                   first_valid;
    logic [1:0]                   last_valid;
  } path_next_t;

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    localparam int LANE = p % LANES;

    logic path_clk;
    logic path_enable;
    logic record_clk;

    logic [1:0]                   waited_q;
    logic                         active_q;
    logic                         pending_q;
    logic                         fill_q;
    logic                         join_q;
    logic                         beyond_q;
    logic                         eligible_q;
    logic                         brim_q;
    logic                         brim_n;
    logic [1:0][COUNT_WIDTH-1:0]  count_q;
    logic [1:0][OFFSET_WIDTH-1:0] read_q;
    logic [1:0]                   first_valid_q;
    logic [1:0][OFFSET_WIDTH-1:0] first_offset_q;
    logic [1:0]                   last_valid_q;
    logic [1:0][OFFSET_WIDTH-1:0] last_offset_q;
    logic [1:0][2:0]              last_bytes_q;
    logic                         pair_confirmed_q;
    logic                         pair_failed_q;
    logic [1:0]                   stale_q;
    pair_record_t                 pair_q;

    logic                         pending_n;
    logic [1:0][OFFSET_WIDTH-1:0] first_offset_n;
    logic [1:0][OFFSET_WIDTH-1:0] last_offset_n;
    logic [1:0][2:0]              last_bytes_n;
    logic [1:0]                   stale_n;
    path_next_t                   n;
    logic [1:0]                   holds_word;
    logic [1:0]                   leave;
    logic [1:0]                   starved;
    logic                         lost_active;
    logic                         swap_now;
    logic                         handover;
    logic                         committed;
    logic                         started;
    logic                         started_q;
    logic [1:0]                   held_full;
    pair_result_t                 pair_result;

    logic [1:0]                   hit;
    logic [1:0]                   first;
    logic [1:0]                   last;
    logic [1:0][OFFSET_WIDTH-1:0] offset;
    logic [1:0][2:0]              bytes;
    logic [1:0]                   fault;
    logic [1:0]                   fault_q;
    logic [1:0]                   at_first;
    logic [1:0]                   at_last;
    logic [1:0]                   at_first_n;
    logic [1:0]                   at_last_n;
    logic [1:0]                   reading;
    logic [1:0][COUNT_WIDTH-1:0]  count_up;
    logic [1:0][COUNT_WIDTH-1:0]  count_down;
    logic [1:0]                   overrun_now;
    logic                         read_copy;
    logic                         commit_copy;
    logic                         select_hit;
    logic                         start_copy;
    logic                         start_alone;

    logic                         join_copy;
    logic                         join_request;
    logic                         join_now;

    // inputs of this path
    always_comb begin
      for (int c = 0; c < 2; c++) begin
        hit[c] = event_hit[p][c];
        first[c] = hit[c] && event_first[4 * c + LANE];
        last[c] = hit[c] && event_last[4 * c + LANE];
        offset[c] = event_offset[4 * c + LANE];
        bytes[c] = event_bytes[4 * c + LANE];
        fault[c] = line_defect[c] || pointer_fail[p][c] || !contexts_ready;
        count_up[c] = count_q[c] + COUNT_WIDTH'(1);
        count_down[c] = count_q[c] - COUNT_WIDTH'(1);
        held_full[c] = $signed(count_q[c]) >= $signed(FULL_COUNT);
        overrun_now[c] = hit[c] && waited_q[c] && held_full[c] && !(committed && reading[c]);
      end
    end

    // result of the engine unit that took this path's event
    assign pair_result = event_hit[p][0] ? unit_result[LANE][0] : unit_result[LANE][1];

    assign read_copy = active_q ^ fill_q;
    assign commit_copy = switch_taken ? pick_copy : read_copy;
    assign reading = waited_q;
    // a copy that started alone holds none of the words picked before, so the commit of that cycle's pick is dropped,
    // as is a pick that read no word
    assign committed = picked_last[p] && pick_valid && !started_q;
    assign select_hit = select_write && select_path == 6'(p);
    assign pending_n = select_hit ? select_copy : pending_q;

    assign join_copy = waited_q[0];
    assign join_request = join_q || pair_confirmed_q;
    assign path_join_ready[p] = join_request && !pair_failed_q && (waited_q[0] ^ waited_q[1])
                                && !fault_q[join_copy] && !held_full[join_copy];
    assign join_now = join_served[p] && lane_join_ok[LANE] && path_join_ready[p] && !first[0] && !first[1];

    // the first copy at a J1 of a path that waits for none joins alone, as does the pending copy of a path beyond reach
    assign start_copy = (first[pending_n] && !fault_q[pending_n]) ? pending_n : !pending_n;

    // a pick takes effect at the next edge, the count included, so no path state waits for the grant
    always_comb begin
      n.waited = waited_q;
      n.active = active_q;
      n.fill = fill_q;
      n.joining = 1'b0;
      n.read = read_q;
      n.count = count_q;
      n.first_valid = first_valid_q;
      n.last_valid = last_valid_q;
      swap_now = committed ? at_last[read_copy] : at_first[read_copy];
      handover = 1'b0;

      // the pick of the last cycle
      if (committed) begin
        for (int c = 0; c < 2; c++) begin
          if (reading[c]) begin
            n.read[c] = commit_read[c];
            if (at_first[c]) begin
              n.first_valid[c] = 1'b0;
            end
            if (at_last[c]) begin
              n.last_valid[c] = 1'b0;
            end
          end
        end
        if (fill_q && at_first[read_copy]) begin
          n.fill = 1'b0;
          n.active = !active_q;
        end
        if (waited_q == 2'b11 && at_last[0] != at_last[1]) begin
          n.waited[!commit_copy] = 1'b0;
        end
      end

      // counts and records
      for (int c = 0; c < 2; c++) begin
        if (reading[c]) begin
          if (hit[c] && !committed) begin
            n.count[c] = overrun_now[c] ? FULL_COUNT : count_up[c];
          end else if (!hit[c] && committed) begin
            n.count[c] = count_down[c];
          end
          // a copy that joined behind the other has a count below zero until it catches up
          if (committed) begin
            holds_word[c] = hit[c] ? $signed(count_q[c]) > 0 : $signed(count_q[c]) > 1;
          end else begin
            holds_word[c] = hit[c] ? $signed(count_q[c]) >= 0 : $signed(count_q[c]) > 0;
          end
        end else begin
          if (first[c]) begin
            n.count[c] = COUNT_WIDTH'(1);
            n.read[c] = offset[c];
          end else if (hit[c] && !held_full[c]) begin
            n.count[c] = count_up[c];
          end
          holds_word[c] = 1'b1;
        end
        if (first[c]) begin
          n.first_valid[c] = 1'b1;
          if (!reading[c]) begin
            n.last_valid[c] = 1'b0;
          end
        end
        if (last[c]) begin
          n.last_valid[c] = 1'b1;
        end
      end

      // a copy that lacks the next word while the other holds the guard count stalls the path, so it leaves
      for (int c = 0; c < 2; c++) begin
        starved[c] = waited_q == 2'b11 && !holds_word[c] && $signed(count_q[1 - c]) >= $signed(GUARD_COUNT);
      end

      // reach
      n.beyond = beyond_q;
      if (pair_confirmed_q) begin
        n.beyond = 1'b0;
      end
      if (pair_failed_q || overrun_now != 2'b00 || starved != 2'b00) begin
        n.beyond = 1'b1;
      end

      // leaving copies
      for (int c = 0; c < 2; c++) begin
        leave[c] = n.waited[c] && (fault_q[c] || overrun_now[c] || starved[c]
                   || (waited_q[c] && ((first[c] && first_valid_q[c]) || (last[c] && last_valid_q[c])))
                   || (waited_q == 2'b11 && ((hit[c] && event_cut[4 * c + LANE]) || (first[c] && stale_q[c])))
                   || (n.beyond && 1'(c) != (n.active ^ n.fill) && holds_word[1 - c]));
      end
      n.waited = n.waited & ~leave;

      // a new pointer is flagged before its first J1 word, which is then a fault of the pairing, and a copy taken out
      // by the guard or an overrun pairs again only on the B3 bytes of its own SPEs, as after a fault
      for (int c = 0; c < 2; c++) begin
        stale_n[c] = fault[c] || pointer_change[p][c] || overrun_now[c] || starved[c] || (stale_q[c] && !first[c]);
      end

      // a committed switch read the copy in the pick register, which takes over before the old copy's leave can set
      // fill; a selection written in the pick cycle must not move it
      if (committed && switch_taken && n.waited[pick_copy]) begin
        n.active = pick_copy;
        n.fill = 1'b0;
      end
      lost_active = leave[n.active];
      if (n.fill && !n.waited[!n.active]) begin
        n.fill = 1'b0;
      end
      if (lost_active && n.waited[!n.active]) begin
        if (swap_now) begin
          n.active = !n.active;
          handover = !committed && !path_switch_ready[p];
        end else begin
          n.fill = 1'b1;
        end
      end

      // joining copy, set on the words of the pair
      if (join_now && n.waited == waited_q) begin
        n.waited[join_copy] = 1'b1;
        n.read[join_copy] = lane_join_read[LANE];
        n.count[join_copy] = lane_join_count[LANE][hit[join_copy]];
        n.first_valid[join_copy] = lane_join_first_valid[LANE];
        n.last_valid[join_copy] = lane_join_last_valid[LANE];
        holds_word[join_copy] = lane_join_holds[LANE][hit[join_copy]];
      end
      // a request that waits for a full count or outlasts the joining copy's J1 no longer matches the pair, so it
      // is dropped and the copy joins at a later confirming pair
      n.joining = join_request && !join_served[p] && !pair_failed_q && (waited_q[0] ^ waited_q[1]) && !fault_q[join_copy]
                  && !held_full[join_copy] && !first[join_copy];

      // a copy that joins alone
      start_alone = (n.beyond && first[pending_n] && !fault_q[pending_n] && !n.waited[pending_n])
                    || (n.waited == 2'b00 && first[start_copy] && !fault_q[start_copy]);
      started = start_alone;
      if (start_alone) begin
        // the copy may have been read until this write, so its pointer and count start again at the J1 too
        n.read[start_copy] = offset[start_copy];
        n.count[start_copy] = COUNT_WIDTH'(1);
        n.last_valid[start_copy] = 1'b0;
        n.waited = start_copy ? 2'b10 : 2'b01;
        n.active = start_copy;
        n.fill = 1'b0;
        n.joining = 1'b0;
        handover = 1'b0;
        holds_word = 2'b11;
      end
      if (pair_failed_q && n.beyond && n.waited == 2'b00 && !fault_q[pending_n] && !waited_q[pending_n]
          && at_first[pending_n] && !held_full[pending_n] && !count_q[pending_n][COUNT_WIDTH-1]) begin
        started = 1'b1;
        n.waited = pending_n ? 2'b10 : 2'b01;
        n.active = pending_n;
        n.fill = 1'b0;
        n.joining = 1'b0;
        handover = 1'b0;
      end

      // eligibility of a picked path is formed again at that edge, and until then the path is not requested
      n.eligible = (n.waited != 2'b00) && (n.waited[n.active] || n.fill) && !join_frozen[p]
                   && (!n.waited[0] || holds_word[0]) && (!n.waited[1] || holds_word[1]);
    end

    // the only waited-for copy, as after the guard, overruns at its next write when it holds a full count and the
    // path is not picked first
    assign brim_n = (n.waited == 2'b01 && $signed(n.count[0]) >= $signed(FULL_COUNT))
                    || (n.waited == 2'b10 && $signed(n.count[1]) >= $signed(FULL_COUNT));

    always_comb begin
      first_offset_n = first_offset_q;
      last_offset_n = last_offset_q;
      last_bytes_n = last_bytes_q;
      for (int c = 0; c < 2; c++) begin
        if (first[c]) begin
          first_offset_n[c] = offset[c];
        end
        if (last[c]) begin
          last_offset_n[c] = offset[c];
          last_bytes_n[c] = bytes[c];
        end
      end
    end

    // marks of the word under the read pointer, registered from the next state
    always_comb begin
      for (int c = 0; c < 2; c++) begin
        at_first_n[c] = n.first_valid[c] && n.read[c] == first_offset_n[c];
        at_last_n[c] = n.last_valid[c] && n.read[c] == last_offset_n[c];
      end
    end

    assign path_enable = hit != 2'b00 || committed || started_q || select_hit || pair_confirmed_q || pair_failed_q
                         || join_q || (waited_q & fault_q) != 2'b00 || fault != fault_q || starved != 2'b00
                         || pointer_change[p] != 2'b00;

    clock_gate u_path_gate (
      .clk         (clk),
      .enable      (path_enable),
      .test_enable (scan_en),
      .gated_clk   (path_clk)
    );

    always_ff @(posedge path_clk or negedge rst_n) begin
      if (!rst_n) begin
        waited_q <= '0;
        active_q <= 1'b0;
        pending_q <= 1'b0;
        fill_q <= 1'b0;
        join_q <= 1'b0;
        beyond_q <= 1'b0;
        eligible_q <= 1'b0;
        brim_q <= 1'b0;
        count_q <= '0;
        read_q <= '0;
        first_valid_q <= '0;
        first_offset_q <= '0;
        at_first <= '0;
        at_last <= '0;
        last_valid_q <= '0;
        last_offset_q <= '0;
        last_bytes_q <= '0;
        pair_confirmed_q <= 1'b0;
        pair_failed_q <= 1'b0;
        stale_q <= '1;
        fault_q <= '1;
        started_q <= 1'b0;
      end else begin
        waited_q <= n.waited;
        active_q <= n.active;
        pending_q <= pending_n;
        fill_q <= n.fill;
        join_q <= n.joining;
        beyond_q <= n.beyond;
        eligible_q <= n.eligible;
        brim_q <= brim_n;
        count_q <= n.count;
        read_q <= n.read;
        first_valid_q <= n.first_valid;
        at_first <= at_first_n;
        at_last <= at_last_n;
        first_offset_q <= first_offset_n;
        last_valid_q <= n.last_valid;
        last_offset_q <= last_offset_n;
        last_bytes_q <= last_bytes_n;
        pair_confirmed_q <= hit != 2'b00 && pair_result.confirmed;
        pair_failed_q <= hit != 2'b00 && pair_result.failed;
        stale_q <= stale_n;
        fault_q <= fault;
        started_q <= started;
      end
    end

    // pair record, written only by the engine
    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (hit != 2'b00),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_q <= '0;
      end else begin
        pair_q <= pair_result.record;
      end
    end

    assign pair_state[p] = pair_q;
    assign path_count[p] = count_q;
    assign path_first_valid[p] = first_valid_q;
    assign path_last_valid[p] = last_valid_q;
    assign path_join_copy[p] = join_copy;
    assign path_first_offset[p] = first_offset_q;
    assign path_stale[p] = stale_q;

    // bank of the read copy, and of the pending copy when a switch may come
    assign path_switch_ready[p] = waited_q == 2'b11 && !fill_q && pending_q != active_q;
    assign blocked[p] = event_valid[4 * read_copy + LANE] || (path_switch_ready[p] && event_valid[4 * pending_q + LANE]);
    assign request[p] = eligible_q && !(blocked[p] && !path_fill[p]) && !picked_last[p];

    // a fill word stands for the copy that takes over, so a picked path reads a copy that it waits for
    read_copy_waited: assert property (@(posedge clk) disable iff (!rst_n) grant[p] |-> waited_q[read_copy]);

    // a count above the words of the path means that the read pointer stands on overwritten words; counts are
    // unknown until the first reset in a four-state simulation
    held_count_bounded: assert property (@(posedge clk) disable iff (!rst_n || $isunknown(count_q))
                                         $signed(count_q[0]) <= $signed(FULL_COUNT) && $signed(count_q[1]) <= $signed(FULL_COUNT));

    assign eligible[p] = eligible_q;
    assign brim[p] = brim_q;
    assign path_read_copy[p] = read_copy;
    assign path_pending[p] = pending_q;
    assign path_read[p] = read_q;
    assign path_read_offset[p] = read_q[read_copy];
    assign path_pending_offset[p] = read_q[pending_q];
    assign path_first[p] = at_first[read_copy];
    assign path_bytes[p] = at_last[read_copy] ? last_bytes_q[read_copy] : 3'd4;
    assign path_fill[p] = fill_q && !at_first[read_copy];
    assign path_handover[p] = handover;
    assign path_overrun[p] = overrun_now;

    assign active_copy[p] = active_q;
    assign pending_copy[p] = pending_q;
    assign waited[p] = waited_q;
    assign beyond_reach[p] = beyond_q;
    assign delay_words[p] = pair_q.delay;
    assign delay_later[p] = pair_q.later;
    assign delay_confirmed[p] = pair_q.confirmed;
  end

  // join engines, one for the 12 paths of each lane
  // the served path is not eligible from the cycle after its selection, so from the second cycle on its read pointers
  // stand still and the engine forms the join over two registered steps; only the joining copy's count moves, by its writes
  for (genvar j = 0; j < LANES; j++) begin : g_join
    logic [PATHS_PER_LANE-1:0]    ready;
    logic [PATHS_PER_LANE-1:0]    serve;
    logic [PATHS_PER_LANE-1:0]    serve_q;
    logic [PATHS_PER_LANE-1:0]    frozen;
    logic [PATHS_PER_LANE-1:0]    served;
    logic [2:0]                   phase;
    logic                         copy;
    logic [1:0][OFFSET_WIDTH-1:0] read;
    logic [1:0][OFFSET_WIDTH-1:0] first_offset;
    logic [1:0][COUNT_WIDTH-1:0]  count;
    logic [1:0]                   first_valid;
    logic [1:0]                   last_valid;
    logic                         hit_joining;
    logic [COUNT_WIDTH-1:0]       read_minus_j1;
    logic [COUNT_WIDTH-1:0]       read_past_j1;
    logic [COUNT_WIDTH-1:0]       read_past_j1_q;
    logic [OFFSET_WIDTH-1:0]      read_joining_q;
    logic [COUNT_WIDTH-1:0]       count_joining_q;
    logic [COUNT_WIDTH-1:0]       count_waited_q;
    logic [OFFSET_WIDTH-1:0]      read_waited_q;
    logic [OFFSET_WIDTH-1:0]      first_offset_waited_q;
    logic                         first_valid_waited_q;
    logic                         last_valid_waited_q;
    logic                         on_j1_q;
    logic [COUNT_WIDTH:0]         read_past_wide;
    logic [COUNT_WIDTH:0]         count_joined;
    logic [COUNT_WIDTH:0]         span;
    logic [COUNT_WIDTH:0]         read_sum;
    logic [OFFSET_WIDTH-1:0]      read_joined;
    logic [OFFSET_WIDTH-1:0]      read_q;
    logic [COUNT_WIDTH-1:0]       count_q;
    logic                         ok_q;
    logic                         first_valid_q;
    logic                         last_valid_q;

    always_comb begin
      for (int s = 0; s < PATHS_PER_LANE; s++) begin
        ready[s] = path_join_ready[LANES * s + j];
      end
      for (int s = 0; s < PATHS_PER_LANE; s++) begin
        serve[s] = ready[s] && (ready & ((PATHS_PER_LANE'(1) << s) - PATHS_PER_LANE'(1))) == '0;
        frozen[s] = (phase == 3'd0 && serve[s]) || (serve_q[s] && phase != 3'd5);
        served[s] = serve_q[s] && phase == 3'd5;
      end
      copy = 1'b0;
      read = '0;
      first_offset = '0;
      count = '0;
      first_valid = '0;
      last_valid = '0;
      hit_joining = 1'b0;
      for (int s = 0; s < PATHS_PER_LANE; s++) begin
        if (serve_q[s]) begin
          copy = path_join_copy[LANES * s + j];
          read = path_read[LANES * s + j];
          first_offset = path_first_offset[LANES * s + j];
          count = path_count[LANES * s + j];
          first_valid = path_first_valid[LANES * s + j];
          last_valid = path_last_valid[LANES * s + j];
          hit_joining = event_hit[LANES * s + j][path_join_copy[LANES * s + j]];
        end
      end
    end

    // the joining copy takes the read pointer that the waited copy has past its J1, so both stand on the same word of the pair
    // the read pointer is behind the J1 while the J1 is not read, and past it after
    assign read_minus_j1 = COUNT_WIDTH'(read_waited_q) - COUNT_WIDTH'(first_offset_waited_q);

    always_comb begin
      read_past_j1 = read_minus_j1;
      if (first_valid_waited_q && !read_minus_j1[COUNT_WIDTH-1] && read_minus_j1 != '0) begin
        read_past_j1 = read_minus_j1 - COUNT_WIDTH'(WORDS_PER_PATH);
      end else if (!first_valid_waited_q && read_minus_j1[COUNT_WIDTH-1]) begin
        read_past_j1 = read_minus_j1 + COUNT_WIDTH'(WORDS_PER_PATH);
      end
    end
    // one bit wider than a count, because a pointer or count plus the words read past the J1 can exceed 127
    assign read_past_wide = {read_past_j1_q[COUNT_WIDTH-1], read_past_j1_q};
    assign count_joined = {count[copy][COUNT_WIDTH-1], count[copy]} + (COUNT_WIDTH + 1)'(hit_joining) - read_past_wide;
    assign span = {count_waited_q[COUNT_WIDTH-1], count_waited_q} - {count_joining_q[COUNT_WIDTH-1], count_joining_q}
                  + read_past_wide;
    assign read_sum = (COUNT_WIDTH + 1)'(read_joining_q) + read_past_wide;

    always_comb begin
      if (read_sum[COUNT_WIDTH]) begin
        read_joined = OFFSET_WIDTH'(read_sum + (COUNT_WIDTH + 1)'(WORDS_PER_PATH));
      end else if (read_sum >= (COUNT_WIDTH + 1)'(WORDS_PER_PATH)) begin
        read_joined = OFFSET_WIDTH'(read_sum - (COUNT_WIDTH + 1)'(WORDS_PER_PATH));
      end else begin
        read_joined = OFFSET_WIDTH'(read_sum);
      end
    end

    // steps: 1 select, 2 pick of the path settles, 3 pointers taken, 4 read past J1, 5 pointer and count, 6 join in the path
    always_ff @(posedge common_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= '0;
        serve_q <= '0;
        read_past_j1_q <= '0;
        read_joining_q <= '0;
        count_joining_q <= '0;
        count_waited_q <= '0;
        read_waited_q <= '0;
        first_offset_waited_q <= '0;
        first_valid_waited_q <= 1'b0;
        last_valid_waited_q <= 1'b0;
        on_j1_q <= 1'b0;
        read_q <= '0;
        count_q <= '0;
        ok_q <= 1'b0;
        first_valid_q <= 1'b0;
        last_valid_q <= 1'b0;
      end else begin
        if (phase == 3'd0) begin
          if (ready != '0) begin
            serve_q <= serve;
            phase <= 3'd1;
          end
        end else if (phase == 3'd5) begin
          serve_q <= '0;
          phase <= 3'd0;
        end else begin
          phase <= phase + 3'd1;
        end
        if (phase == 3'd2) begin
          read_joining_q <= read[copy];
          count_joining_q <= count[copy];
          count_waited_q <= count[!copy];
          read_waited_q <= read[!copy];
          first_offset_waited_q <= first_offset[!copy];
          first_valid_waited_q <= first_valid[!copy];
          last_valid_waited_q <= last_valid[!copy];
          on_j1_q <= first_valid[copy] && read[copy] == first_offset[copy];
        end
        if (phase == 3'd3) begin
          read_past_j1_q <= read_past_j1;
        end
        if (phase == 3'd4) begin
          read_q <= read_joined;
          count_q <= count_joined[COUNT_WIDTH-1:0];
          // the waited copy must hold every word until the joining one catches up, which the counts of step 3 tell,
          // and the joining copy must still hold the word under its new pointer, with one write to come before step 6
          // a copy that left after its J1 has its pointer and count elsewhere, so it joins at a later pair
          ok_q <= (span[COUNT_WIDTH] || span < (COUNT_WIDTH + 1)'(WORDS_PER_PATH))
                  && $signed(count_joined) < $signed((COUNT_WIDTH + 1)'(WORDS_PER_PATH)) && on_j1_q;
          first_valid_q <= first_valid_waited_q;
          last_valid_q <= last_valid_waited_q;
        end
      end
    end

    for (genvar s = 0; s < PATHS_PER_LANE; s++) begin : g_slot
      assign join_frozen[LANES * s + j] = frozen[s];
      assign join_served[LANES * s + j] = served[s];
    end

    assign lane_join_busy[j] = phase != 3'd0 || ready != '0;
    assign lane_join_ok[j] = ok_q;
    assign lane_join_read[j] = read_q;
    assign lane_join_count[j][0] = count_q;
    assign lane_join_count[j][1] = count_q + COUNT_WIDTH'(1);
    assign lane_join_holds[j][0] = $signed(count_q) > 0;
    assign lane_join_holds[j][1] = $signed(count_q) >= 0;
    assign lane_join_first_valid[j] = first_valid_q;
    assign lane_join_last_valid[j] = last_valid_q;
  end

  // round-robin pick over 48 paths in groups of 8
  function automatic logic [PATHS-1:0] lowest_one(input logic [PATHS-1:0] bits);
    logic [5:0] group_any;
    logic [5:0] group_clear;
    logic [PATHS-1:0] result;
    for (int g = 0; g < 6; g++) begin
      group_any[g] = |bits[8 * g +: 8];
    end
    for (int g = 0; g < 6; g++) begin
      group_clear[g] = !(|(group_any & ((6'd1 << g) - 6'd1)));
    end
    for (int i = 0; i < PATHS; i++) begin
      result[i] = bits[i] && group_clear[i / 8] && !(|(bits[8 * (i / 8) +: 8] & ((8'd1 << (i % 8)) - 8'd1)));
    end
    return result;
  endfunction

  logic [PATHS-1:0] upper_mask;
  logic [PATHS-1:0] upper_request;
  logic [PATHS-1:0] hungry;
  logic [PATHS-1:0] hungry_request;
  logic [PATHS-1:0] brim_request;
  logic [PATHS-1:0] grant_brim;
  logic [PATHS-1:0] grant_hungry;
  logic [PATHS-1:0] grant_upper;
  logic [PATHS-1:0] grant_lower;
  logic [PATHS-1:0] upper_mask_next;
  logic             any_grant;

  // a path whose bank was busy when its turn came is served first, because the writes of a lane can keep step with the pointer and starve it
  // hungry paths take turns too, or after a stall of every path the high numbers overrun while the low ones drain
  // a path that paces fill words is served first as well, because the guard left its copy a few writes short of an overrun
  // a path whose only waited-for copy holds a full count is served ahead of all of these, because its next write
  // overruns: ingress above the nominal rate can bring every path kept by the guard there at once, and a place in the
  // round robin of held-off paths can come later than that write
  assign brim_request = request & brim;
  assign grant_brim = (brim_request & upper_mask) != '0 ? lowest_one(brim_request & upper_mask) : lowest_one(brim_request);
  assign hungry_request = request & hungry;
  assign upper_request = request & upper_mask;
  assign grant_hungry = (hungry_request & upper_mask) != '0 ? lowest_one(hungry_request & upper_mask) : lowest_one(hungry_request);
  assign grant_upper = lowest_one(upper_request);
  assign grant_lower = lowest_one(request);
  assign any_grant = request != '0;

  // the pointer moves only with the path whose turn it was, among the held-off paths while any of them is requested,
  // so a path that a write held off when its turn came keeps that turn
  logic [PATHS-1:0] waiting;
  logic [PATHS-1:0] turn;
  logic             grant_in_turn;
  logic             pick_in_turn;

  always_comb begin
    if (brim_request != '0) begin
      waiting = eligible & brim & ~picked_last;
    end else if (hungry_request != '0) begin
      waiting = eligible & hungry & ~picked_last;
    end else begin
      waiting = eligible & ~picked_last;
    end
  end

  assign turn = (waiting & upper_mask) != '0 ? lowest_one(waiting & upper_mask) : lowest_one(waiting);
  assign grant_in_turn = (grant & turn) != '0;

  always_comb begin
    if (brim_request != '0) begin
      grant = grant_brim;
    end else if (hungry_request != '0) begin
      grant = grant_hungry;
    end else if (upper_request != '0) begin
      grant = grant_upper;
    end else begin
      grant = grant_lower;
    end
  end

  // the mask follows the pick register, so the loop holds one arbiter only
  always_comb begin
    for (int i = 0; i < PATHS; i++) begin
      upper_mask_next[i] = 6'(i) > pick_path;
    end
  end

  // select of the picked path
  logic                    picked_read_copy;
  logic                    picked_pending;
  logic [OFFSET_WIDTH-1:0]  picked_read_offset;
  logic [OFFSET_WIDTH-1:0]  picked_pending_offset;
  // the switch condition stays one gate of these two terms, which the B-step's metal change rewires
  (* keep *) logic         picked_first;
  logic [2:0]              picked_bytes;
  logic                    picked_fill;
  logic                    picked_handover;
  (* keep *) logic         picked_switch_ready;
  logic [5:0]              picked_path;

  always_comb begin
    picked_read_copy = 1'b0;
    picked_pending = 1'b0;
    picked_read_offset = '0;
    picked_pending_offset = '0;
    picked_first = 1'b0;
    picked_bytes = '0;
    picked_fill = 1'b0;
    picked_handover = 1'b0;
    picked_switch_ready = 1'b0;
    picked_path = '0;
    for (int p = 0; p < PATHS; p++) begin
      picked_read_copy = picked_read_copy | (grant[p] & path_read_copy[p]);
      picked_pending = picked_pending | (grant[p] & path_pending[p]);
      picked_read_offset = picked_read_offset | ({OFFSET_WIDTH{grant[p]}} & path_read_offset[p]);
      picked_pending_offset = picked_pending_offset | ({OFFSET_WIDTH{grant[p]}} & path_pending_offset[p]);
      picked_first = picked_first | (grant[p] & path_first[p]);
      picked_bytes = picked_bytes | ({3{grant[p]}} & path_bytes[p]);
      picked_fill = picked_fill | (grant[p] & path_fill[p]);
      picked_handover = picked_handover | (grant[p] & path_handover[p]);
      picked_switch_ready = picked_switch_ready | (grant[p] & path_switch_ready[p]);
      picked_path = picked_path | ({6{grant[p]}} & 6'(p));
    end
  end

  // the switch condition, formed once for the picked path
  assign switch_now = picked_first && picked_switch_ready;

  logic next_copy;

  assign next_copy = switch_now ? picked_pending : picked_read_copy;

  // read pointers of the committed path, one step on
  logic [1:0][OFFSET_WIDTH-1:0] committed_read;

  always_comb begin
    committed_read = '0;
    for (int p = 0; p < PATHS; p++) begin
      for (int c = 0; c < 2; c++) begin
        committed_read[c] = committed_read[c] | ({OFFSET_WIDTH{picked_last[p]}} & path_read[p][c]);
      end
    end
    for (int c = 0; c < 2; c++) begin
      commit_read[c] = (committed_read[c] == LAST_OFFSET) ? '0 : committed_read[c] + OFFSET_WIDTH'(1);
    end
  end

  // overrun events per bank
  logic [7:0] overrun_next;

  always_comb begin
    overrun_next = '0;
    for (int p = 0; p < PATHS; p++) begin
      for (int c = 0; c < 2; c++) begin
        overrun_next[4 * c + p % LANES] = overrun_next[4 * c + p % LANES] | path_overrun[p][c];
      end
    end
  end

  assign common_enable = word_write != '0 || event_valid != '0 || eligible != '0 || pick_valid || overrun != '0
                         || lane_join_busy != '0;

  clock_gate u_common_gate (
    .clk         (clk),
    .enable      (common_enable),
    .test_enable (scan_en),
    .gated_clk   (common_clk)
  );

  // the bank address and enable are formed behind the pick register, in the cycle that the read has to the bank pins
  logic [OFFSET_WIDTH-1:0] pick_offset;
  logic [OFFSET_WIDTH-1:0] pick_read_offset;
  logic [OFFSET_WIDTH-1:0] pick_pending_offset;

  assign pick_offset = switch_taken ? pick_pending_offset : pick_read_offset;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_enable[b] = pick_valid && !pick_fill && 3'(b) == {pick_copy, pick_path[1:0]};
    end
  end

  assign pick_address = BANK_ADDR_WIDTH'(pick_path[5:2]) * BANK_ADDR_WIDTH'(WORDS_PER_PATH) + BANK_ADDR_WIDTH'(pick_offset);

  // pick register, edge E5
  always_ff @(posedge common_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_mask <= '0;
      pick_in_turn <= 1'b0;
      hungry <= '0;
      picked_last <= '0;
      switch_taken <= 1'b0;
      pick_valid <= 1'b0;
      pick_copy <= 1'b0;
      pick_path <= '0;
      pick_read_offset <= '0;
      pick_pending_offset <= '0;
      pick_first <= 1'b0;
      pick_bytes <= '0;
      pick_fill <= 1'b0;
      overrun <= '0;
    end else begin
      pick_valid <= any_grant && !picked_handover;
      picked_last <= grant;
      switch_taken <= switch_now;
      hungry <= (hungry | (eligible & (blocked | path_fill))) & eligible & ~grant;
      overrun <= overrun_next;
      pick_in_turn <= grant_in_turn;
      if (pick_valid && pick_in_turn) begin
        upper_mask <= upper_mask_next;
      end
      if (any_grant) begin
        pick_copy <= next_copy;
        pick_path <= picked_path;
        pick_read_offset <= picked_read_offset;
        pick_pending_offset <= picked_pending_offset;
        pick_first <= picked_first;
        pick_bytes <= picked_bytes;
        pick_fill <= picked_fill;
      end
    end
  end

endmodule
