module path_monitor
  import path_selector_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  traffic,
  input  logic                  frame_located,
  input  logic                  frame_begin,

  output logic [3:0]            summary_path,
  output logic [7:0]            summary_clear,
  input  logic [7:0][1:0]       summary_state,
  input  logic [7:0]            summary_new_pointer,
  input  logic [7:0]            summary_b3_fresh,
  input  logic [7:0][3:0]       summary_b3_errors,

  input  logic [1:0]            line_defect,

  input  logic                  revertive,
  input  logic [23:0]           wait_to_restore,
  input  logic [15:0]           sf_window,
  input  logic [15:0]           sf_threshold,
  input  logic [15:0]           sd_window,
  input  logic [15:0]           sd_threshold,
  input  logic [PATHS-1:0][1:0] path_control,

  input  logic [PATHS-1:0]      pending_copy,
  output logic                  select_write,
  output logic [5:0]            select_path,
  output logic                  select_copy,
  output logic [PATHS-1:0][1:0] pointer_fail,
  output logic [PATHS-1:0][1:0] pointer_change,
  output logic                  contexts_ready,

  output logic [PATHS-1:0][1:0] ais,
  output logic [PATHS-1:0][1:0] lop,
  output logic [PATHS-1:0][1:0] signal_fail,
  output logic [PATHS-1:0][1:0] signal_degrade,
  output logic [PATHS-1:0]      wtr_running,

  output logic                  ram_enable,
  output logic                  ram_write,
  output logic [7:0]            ram_address,
  output logic [47:0]           ram_write_data,
  input  logic [47:0]           ram_read_data
);

  localparam logic [13:0] LAST_CYCLE = 14'(CYCLES_PER_FRAME - 1);
  localparam logic [13:0] VISIT_START = 14'd256;
  localparam logic [7:0] SELECTOR_BASE = 8'd128;

  logic monitor_clk;
  logic monitor_enable;

  // frame timer, which follows the frames of copy A once it has found them
  logic [13:0] frame_cycle;
  logic        frame_end;

  assign frame_end = frame_located ? frame_begin : frame_cycle == LAST_CYCLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= '0;
    end else if (frame_begin || frame_cycle == LAST_CYCLE) begin
      frame_cycle <= '0;
    end else begin
      frame_cycle <= frame_cycle + 14'd1;
    end
  end

  // window counters
  logic [15:0] sf_frame;
  logic [15:0] sd_frame;
  logic        sf_window_last;
  logic        sd_window_last;

  assign sf_window_last = sf_frame + 16'd1 >= sf_window;
  assign sd_window_last = sd_frame + 16'd1 >= sd_window;

  // context initialization
  logic       init_active;
  logic [7:0] init_address;

  // visits
  logic       visit_active;
  logic [5:0] visit_path;
  logic [2:0] visit_step;
  logic       visit_copy_step;
  logic       visit_copy;
  logic [2:0] visit_lane_bank;
  logic [3:0] visit_slot;

  assign visit_copy_step = visit_active && visit_step[2:1] == 2'b00;
  assign visit_copy = visit_step[0];
  assign visit_lane_bank = {visit_copy, visit_path[1:0]};
  assign visit_slot = visit_path[5:2];

  // summary watch
  logic [3:0]       watch_slot;
  logic [3:0]       seen_slot;
  logic [7:0][1:0]  seen_state;
  logic [7:0]       seen_new_pointer;
  logic             seen_valid;
  logic [PATHS-1:0][1:0] pointer_seen;

  assign summary_path = visit_copy_step ? visit_slot : watch_slot;

  always_comb begin
    summary_clear = '0;
    if (visit_copy_step) begin
      summary_clear[visit_lane_bank] = 1'b1;
    end
  end

  always_comb begin
    pointer_change = '0;
    for (int p = 0; p < PATHS; p++) begin
      for (int c = 0; c < 2; c++) begin
        if (seen_valid && seen_slot == 4'(p / LANES)) begin
          pointer_change[p][c] = seen_new_pointer[4 * c + p % LANES] && !pointer_seen[p][c];
        end
      end
    end
  end

  // copy judgement
  logic [1:0]  visit_fresh;
  logic [1:0][3:0] visit_errors;
  logic [23:0] sf_count;
  logic [23:0] sd_count;
  logic [23:0] sf_sum;
  logic [23:0] sd_sum;
  logic [15:0] sf_limit;
  logic [15:0] sd_limit;
  logic [16:0] sf_margin;
  logic [16:0] sd_margin;
  logic        sf_reached;
  logic        sd_reached;
  logic [3:0]  frame_errors;
  logic        judge_step;
  logic        judge_copy;
  logic [1:0][47:0] new_context;
  logic [PATHS-1:0][1:0] sf_ber;
  logic [PATHS-1:0][1:0] sd_ber;

  assign judge_step = visit_active && (visit_step == 3'd3 || visit_step == 3'd4);
  assign judge_copy = visit_step == 3'd4;
  // a window of 65,535 frames holds at most 524,280 errors, so 24 bits never wrap
  assign sf_count = ram_read_data[23:0];
  assign sd_count = ram_read_data[47:24];
  assign sf_sum = sf_count + 24'(frame_errors);
  assign sd_sum = sd_count + 24'(frame_errors);
  assign sf_limit = (sf_threshold == 16'd0) ? 16'd1 : sf_threshold;
  assign sd_limit = (sd_threshold == 16'd0) ? 16'd1 : sd_threshold;
  // the count reaches the threshold when it is at least the threshold less this frame's errors
  assign sf_reached = sf_margin[16] || sf_count >= 24'(sf_margin[15:0]);
  assign sd_reached = sd_margin[16] || sd_count >= 24'(sd_margin[15:0]);

  // line defects held until every path has been judged after them
  logic [1:0]      defect_pending;
  logic [1:0][5:0] defect_last_path;
  logic [5:0]      judged_path;
  logic [1:0]      defect_update;
  logic            select_step;
  logic [PATHS-1:0][1:0] defect_judged;

  // the path judged last, where a judgment in this cycle counts as done
  assign select_step = visit_active && visit_step == 3'd5;
  assign judged_path = !visit_active ? 6'(PATHS - 1)
                     : visit_step >= 3'd5 ? visit_path
                     : visit_path == 6'd0 ? 6'(PATHS - 1) : visit_path - 6'd1;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      defect_update[c] = line_defect[c] && !(defect_pending[c] && defect_last_path[c] == judged_path);
    end
  end

  // selection
  logic [1:0]  fail_now;
  logic [1:0]  degrade_now;
  logic        current;
  logic        wanted;
  logic [23:0] wtr_count;
  logic [23:0] wtr_next;
  logic [23:0] wtr_limit;
  logic        wtr_counting;
  logic [1:0]  force_code;
  logic [23:0] new_wtr;

  // the path index has 64 values, so the arrays are read through copies padded with zeros
  logic [63:0][1:0] visit_ais;
  logic [63:0][1:0] visit_lop;
  logic [63:0][1:0] visit_sf_ber;
  logic [63:0][1:0] visit_sd_ber;
  logic [63:0]      visit_pending;
  logic [63:0][1:0] visit_control;

  assign visit_ais = {{(64 - PATHS){2'b00}}, ais};
  assign visit_lop = {{(64 - PATHS){2'b00}}, lop};
  assign visit_sf_ber = {{(64 - PATHS){2'b00}}, sf_ber};
  assign visit_sd_ber = {{(64 - PATHS){2'b00}}, sd_ber};
  assign visit_pending = {{(64 - PATHS){1'b0}}, pending_copy};
  assign visit_control = {{(64 - PATHS){2'b00}}, path_control};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      fail_now[c] = line_defect[c] || defect_pending[c] || visit_ais[visit_path][c] || visit_lop[visit_path][c]
                    || visit_sf_ber[visit_path][c];
      degrade_now[c] = visit_sd_ber[visit_path][c];
    end
    current = visit_pending[visit_path];
    force_code = visit_control[visit_path];
    wtr_count = ram_read_data[23:0];
    wtr_next = (wtr_count == 24'hFFFFFF) ? wtr_count : wtr_count + 24'd1;
    wanted = current;
    wtr_counting = 1'b0;
    if (force_code == 2'd1) begin
      wanted = 1'b0;
    end else if (force_code == 2'd2) begin
      wanted = 1'b1;
    end else if (fail_now[current] && !fail_now[!current]) begin
      wanted = !current;
    end else if (degrade_now[current] && !fail_now[!current] && !degrade_now[!current]) begin
      wanted = !current;
    end else if (revertive && current && !fail_now[0] && !degrade_now[0]) begin
      if (wtr_count >= wtr_limit) begin
        wanted = 1'b0;
      end else begin
        wtr_counting = 1'b1;
      end
    end
  end

  assign monitor_enable = traffic || init_active || visit_active || frame_end || seen_valid
                          || select_write || pointer_change != '0 || defect_update != '0;

  clock_gate u_monitor_gate (
    .clk         (clk),
    .enable      (monitor_enable),
    .test_enable (scan_en),
    .gated_clk   (monitor_clk)
  );

  always_ff @(posedge monitor_clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_frame <= '0;
      sd_frame <= '0;
      init_active <= 1'b1;
      init_address <= '0;
      contexts_ready <= 1'b0;
      visit_active <= 1'b0;
      visit_path <= '0;
      visit_step <= '0;
      watch_slot <= '0;
      seen_slot <= '0;
      seen_state <= '0;
      seen_new_pointer <= '0;
      seen_valid <= 1'b0;
      pointer_seen <= '0;
      ais <= '0;
      lop <= '0;
      visit_fresh <= '0;
      visit_errors <= '0;
      frame_errors <= '0;
      sf_margin <= '0;
      sd_margin <= '0;
      new_context <= '0;
      sf_ber <= '0;
      sd_ber <= '0;
      new_wtr <= '0;
      defect_pending <= '0;
      defect_last_path <= '0;
      defect_judged <= '0;
      wtr_limit <= '0;
      wtr_running <= '0;
      select_write <= 1'b0;
      select_path <= '0;
      select_copy <= 1'b0;
    end else begin

      // frames and windows
      if (frame_end) begin
        sf_frame <= sf_window_last ? 16'd0 : sf_frame + 16'd1;
        sd_frame <= sd_window_last ? 16'd0 : sd_frame + 16'd1;
      end

      // initialization
      if (init_active) begin
        if (init_address == 8'd95) begin
          init_address <= SELECTOR_BASE;
        end else begin
          init_address <= init_address + 8'd1;
        end
        if (init_address == SELECTOR_BASE + 8'(PATHS - 1)) begin
          init_active <= 1'b0;
          contexts_ready <= 1'b1;
        end
      end

      // visit sequence
      if (contexts_ready && !visit_active && frame_cycle == VISIT_START) begin
        visit_active <= 1'b1;
        visit_path <= '0;
        visit_step <= '0;
      end else if (visit_active) begin
        visit_step <= visit_step + 3'd1;
        if (visit_step == 3'd7) begin
          if (visit_path == 6'(PATHS - 1)) begin
            visit_active <= 1'b0;
          end else begin
            visit_path <= visit_path + 6'd1;
          end
        end
      end

      // watch of the pointer states
      if (traffic && !visit_copy_step) begin
        watch_slot <= (watch_slot == 4'(PATHS_PER_LANE - 1)) ? 4'd0 : watch_slot + 4'd1;
      end
      seen_slot <= summary_path;
      seen_state <= summary_state;
      seen_new_pointer <= summary_new_pointer;
      seen_valid <= traffic || visit_active;
      if (seen_valid) begin
        for (int p = 0; p < PATHS; p++) begin
          for (int c = 0; c < 2; c++) begin
            if (seen_slot == 4'(p / LANES)) begin
              ais[p][c] <= seen_state[4 * c + p % LANES] == POINTER_AIS;
              lop[p][c] <= seen_state[4 * c + p % LANES] == POINTER_LOP;
              pointer_seen[p][c] <= seen_new_pointer[4 * c + p % LANES];
            end
          end
        end
      end

      // b3 results of the visited path
      if (visit_copy_step) begin
        visit_fresh[visit_copy] <= summary_b3_fresh[visit_lane_bank];
        visit_errors[visit_copy] <= summary_b3_errors[visit_lane_bank];
      end

      // errors of the copy judged in the next step, taken a step early to keep the sums short
      if (visit_active && (visit_step == 3'd2 || visit_step == 3'd3)) begin
        frame_errors <= visit_fresh[visit_step[0]] ? visit_errors[visit_step[0]] : 4'd0;
        sf_margin <= {1'b0, sf_limit} - 17'(visit_fresh[visit_step[0]] ? visit_errors[visit_step[0]] : 4'd0);
        sd_margin <= {1'b0, sd_limit} - 17'(visit_fresh[visit_step[0]] ? visit_errors[visit_step[0]] : 4'd0);
      end

      // judgement of one copy
      if (judge_step) begin
        new_context[judge_copy] <= {sd_window_last ? 24'd0 : sd_sum, sf_window_last ? 24'd0 : sf_sum};
        if (sf_reached) begin
          sf_ber[visit_path][judge_copy] <= 1'b1;
        end else if (sf_window_last) begin
          sf_ber[visit_path][judge_copy] <= 1'b0;
        end
        if (sd_reached) begin
          sd_ber[visit_path][judge_copy] <= 1'b1;
        end else if (sd_window_last) begin
          sd_ber[visit_path][judge_copy] <= 1'b0;
        end
      end

      // held line defects
      for (int c = 0; c < 2; c++) begin
        if (line_defect[c]) begin
          defect_pending[c] <= 1'b1;
          defect_last_path[c] <= judged_path;
        end else if (select_step && visit_path == defect_last_path[c]) begin
          defect_pending[c] <= 1'b0;
        end
        if (select_step) begin
          defect_judged[visit_path][c] <= line_defect[c] || defect_pending[c];
        end
      end

      // the wait is over when the count before this frame reaches the wait less one, so the sum stays out of the compare
      wtr_limit <= (wait_to_restore == 24'd0) ? 24'd0 : wait_to_restore - 24'd1;

      // selection of the visited path
      select_write <= 1'b0;
      if (select_step) begin
        new_wtr <= wtr_counting ? wtr_next : 24'd0;
        wtr_running[visit_path] <= wtr_counting;
        select_write <= wanted != current;
        select_path <= visit_path;
        select_copy <= wanted;
      end
    end
  end

  // context ram requests
  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = '0;
    ram_write_data = '0;
    if (init_active) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = init_address;
    end else if (visit_active) begin
      case (visit_step)
        3'd0, 3'd1: begin
          ram_enable = 1'b1;
          ram_address = {1'b0, visit_path, visit_step[0]};
        end
        3'd2: begin
          ram_enable = 1'b1;
          ram_address = SELECTOR_BASE + 8'(visit_path);
        end
        3'd4, 3'd5: begin
          ram_enable = 1'b1;
          ram_write = 1'b1;
          ram_address = {1'b0, visit_path, visit_step[0]};
          ram_write_data = new_context[visit_step[0]];
        end
        3'd6: begin
          ram_enable = 1'b1;
          ram_write = 1'b1;
          ram_address = SELECTOR_BASE + 8'(visit_path);
          ram_write_data = {24'd0, new_wtr};
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      for (int c = 0; c < 2; c++) begin
        pointer_fail[p][c] = ais[p][c] || lop[p][c];
        signal_fail[p][c] = line_defect[c] || defect_judged[p][c] || ais[p][c] || lop[p][c] || sf_ber[p][c];
        signal_degrade[p][c] = sd_ber[p][c];
      end
    end
  end

endmodule
