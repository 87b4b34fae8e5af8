`timescale 1ns/1ps

module path_selector_tb;

  localparam int PATHS = 48;
  localparam int FRAME_CYCLES = 13250;
  localparam int FRAME_WORDS = 9720;
  localparam int ROW_WORDS = 1080;
  localparam int SPE_BYTES = 783;
  localparam int SPE_WORDS = 196;
  localparam int FRAME_EGRESS_WORDS = 9408;
  localparam int LATENCY_BOUND = 9;
  localparam int ERROR_BYTE = 400;
  localparam int B3_BYTE = 87;
  localparam int SEQUENCE_BASE = 1000;
  localparam int NOT_ARRIVED = 32'h7FFFFFFF;

  // pointers are taken in frame 2, so every path sends from frame 3 on its first copy, and the other copy
  // joins at the eighth matching pair, in frame 9
  localparam int STEADY_FRAME = 3;
  localparam int JOINED_FRAME = 10;
  localparam int CONFIRM_PAIRS = 8;

  // edges from the one that samples the J1 word of the later copy to the one that samples a line defect, so that
  // the copy leaves in the cycle in which the other joins, or in which a switch takes the pending copy
  int join_edges = 8;
  int switch_edges = 4;

  // register map
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_WTR_LOW = 10'h002;
  localparam logic [9:0] ADDRESS_WTR_HIGH = 10'h003;
  localparam logic [9:0] ADDRESS_SF_WINDOW = 10'h004;
  localparam logic [9:0] ADDRESS_SF_THRESHOLD = 10'h005;
  localparam logic [9:0] ADDRESS_SD_WINDOW = 10'h006;
  localparam logic [9:0] ADDRESS_SD_THRESHOLD = 10'h007;
  localparam logic [9:0] ADDRESS_STATUS = 10'h008;
  localparam logic [9:0] ADDRESS_OVERRUN_COUNT = 10'h010;
  localparam logic [9:0] ADDRESS_PATH_CONTROL = 10'h040;
  localparam logic [9:0] ADDRESS_PATH_STATUS = 10'h080;
  localparam logic [9:0] ADDRESS_PATH_DELAY = 10'h0C0;

  // PATH_STATUS bits
  localparam int ACTIVE_B = 0;
  localparam int WAITED_A = 2;
  localparam int WAITED_B = 3;
  localparam int WTR_RUNNING = 5;
  localparam int LOP_B = 13;

  typedef enum int {
    POINTER_NORMAL,
    POINTER_INCREMENT,
    POINTER_DECREMENT,
    POINTER_NEW,
    POINTER_AIS,
    POINTER_INVALID
  } pointer_action_t;

  real period_ns;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic test_mode = 1'b0;

  logic [31:0] ingress_data [2];
  logic        ingress_valid [2];
  logic        ingress_frame_start [2];
  logic        line_defect [2];

  logic        egress_valid;
  logic [5:0]  egress_path;
  logic [31:0] egress_data;
  logic [2:0]  egress_byte_count;
  logic        egress_spe_start;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic [15:0] scan_out;

  path_selector dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .a_data            (ingress_data[0]),
    .a_valid           (ingress_valid[0]),
    .a_frame_start     (ingress_frame_start[0]),
    .a_line_defect     (line_defect[0]),
    .b_data            (ingress_data[1]),
    .b_valid           (ingress_valid[1]),
    .b_frame_start     (ingress_frame_start[1]),
    .b_line_defect     (line_defect[1]),
    .egress_valid      (egress_valid),
    .egress_path       (egress_path),
    .egress_data       (egress_data),
    .egress_byte_count (egress_byte_count),
    .egress_spe_start  (egress_spe_start),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (1'b0),
    .test_mode         (test_mode),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  // clocks
  initial begin
    period_ns = 9.433;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts off the clk grid, and 25 ns is no multiple of the core period, so its phase drifts
  initial begin
    #3.1;
    forever #12.5 reg_clk = ~reg_clk;
  end

  int edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  int errors = 0;
  int message_limit = 40;

  // a run ends at its first error, so that a run that fails (a mutant, a netlist) stops at once; +stop_after=N lets
  // it go on to the Nth error, and +stop_after=0 to the end
  // $finish lets the running process go on to its next wait, which prints nothing more once stopping is set
  int stop_after = 1;
  bit stopping = 1'b0;
  string current_test = "";

  function automatic void fail(string message);
    if (stopping)
      return;
    errors++;
    if (errors <= message_limit)
      $display("ERROR cycle %0d: %s", edge_count, message);
    if (stop_after > 0 && errors >= stop_after) begin
      stopping = 1'b1;
      $display("test %s stopped at error %0d, cycle %0d", current_test, errors, edge_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // payload known from path, SPE serial number and byte index
  function automatic logic [7:0] payload_hash(int path, int serial, int index);
    logic [31:0] x;
    x = (32'(path) * 32'h9E3779B1) ^ (32'(serial) * 32'h85EBCA77) ^ (32'(index) * 32'hC2B2AE3D);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x[7:0];
  endfunction

  // consecutive SPEs of a path never share a B3 value
  function automatic logic [7:0] b3_value(int path, int serial);
    return 8'(serial * 37 + path * 11 + 5);
  endfunction

  int          balance_sequence [PATHS][4];
  logic [7:0]  balance_value [PATHS][4];

  function automatic logic [7:0] plain_byte(int path, int serial, int index);
    logic [23:0] number;
    number = 24'(serial);
    case (index)
      0: return {2'b10, 6'(path)};
      1: return number[23:16];
      2: return number[15:8];
      3: return number[7:0];
      87: return b3_value(path, serial);
      default: return payload_hash(path, serial, index);
    endcase
  endfunction

  // the last byte makes the BIP-8 of SPE k equal to the B3 of SPE k+1
  function automatic logic [7:0] balance_byte(int path, int serial);
    logic [7:0] parity;
    int slot;
    slot = serial % 4;
    if (balance_sequence[path][slot] == serial)
      return balance_value[path][slot];
    parity = b3_value(path, serial + 1) ^ b3_value(path, serial);
    for (int index = 0; index < SPE_BYTES - 1; index++)
      if (index != 87)
        parity = parity ^ plain_byte(path, serial, index);
    balance_sequence[path][slot] = serial;
    balance_value[path][slot] = parity;
    return parity;
  endfunction

  function automatic logic [7:0] spe_byte(int path, int serial, int index);
    if (index == SPE_BYTES - 1)
      return balance_byte(path, serial);
    return plain_byte(path, serial, index);
  endfunction

  // framer model, per copy
  bit          copy_running [2];
  bit          copy_gated [2];
  int          pace [2];
  int          word_index [2];
  int          frame_count [2];
  int          sequence_base [2];
  bit          burst_request [2];
  bit          burst_active [2];
  int          burst_idle [2];
  int          burst_pace [2];
  int          stretch [2];

  // framer model, per copy and path
  int              pointer [2][PATHS];
  pointer_action_t pending_action [2][PATHS];
  int              pending_pointer [2][PATHS];
  bit              ais_on [2][PATHS];
  bit              invalid_on [2][PATHS];
  logic [7:0]      error_mask [2][PATHS];
  logic [15:0]     pointer_word [2][PATHS];
  pointer_action_t pec_action [2][PATHS];
  int              pec_frame [2][PATHS];
  int              j1_position [2][PATHS];
  bit              spe_open [2][PATHS];
  int              spe_sequence [2][PATHS];
  int              spe_index [2][PATHS];
  logic [7:0]      spe_error [2][PATHS];
  logic [7:0]      spe_b3 [2][PATHS];

  // B3 sent in place of the true one, for the SPEs of frames b3_first to b3_last
  int              b3_first [2][PATHS];
  int              b3_last [2][PATHS];
  int              b3_step [2][PATHS];
  logic [7:0]      b3_flip [2][PATHS];

  // the J1 byte of one SPE of a copy sent with bit 6 inverted, a J1 word that the checker refuses at egress, so that a
  // test can tell which copy a J1 came from
  int              j1_mark_serial [2][PATHS];

  // what each copy sent, for the checker
  int          error_sequence [2][PATHS][8];
  logic [7:0]  error_value [2][PATHS][8];
  int          b3_sequence [2][PATHS][8];
  logic [7:0]  b3_sent [2][PATHS][8];
  int          cut_sequence [2][PATHS][4];
  int          cut_length [2][PATHS][4];
  int          arrival_sequence [2][PATHS][4];
  int          arrival [2][PATHS][4][SPE_WORDS];

  function automatic logic [7:0] spe_next(int copy, int path);
    logic [7:0] value;
    int index;
    int serial;
    if (!spe_open[copy][path])
      return 8'hC3;
    index = spe_index[copy][path];
    serial = spe_sequence[copy][path];
    value = spe_byte(path, serial, index);
    if (index == ERROR_BYTE)
      value = value ^ spe_error[copy][path];
    if (index == B3_BYTE)
      value = spe_b3[copy][path];
    if (index == 0 && serial == j1_mark_serial[copy][path])
      value = value ^ 8'h40;
    arrival[copy][path][serial % 4][index / 4] = copy_gated[copy] ? NOT_ARRIVED : edge_count + 1;
    spe_index[copy][path] = index + 1;
    if (index + 1 == SPE_BYTES)
      spe_open[copy][path] = 1'b0;
    return value;
  endfunction

  function automatic void start_pec(int copy, int path);
    pointer_action_t action;
    logic [9:0] offset;
    action = POINTER_NORMAL;
    if (ais_on[copy][path])
      action = POINTER_AIS;
    else if (invalid_on[copy][path])
      action = POINTER_INVALID;
    else if (pending_action[copy][path] != POINTER_NORMAL) begin
      action = pending_action[copy][path];
      pending_action[copy][path] = POINTER_NORMAL;
    end
    pec_action[copy][path] = action;
    pec_frame[copy][path] = frame_count[copy];
    offset = 10'(pointer[copy][path]);
    case (action)
      POINTER_INCREMENT: begin
        pointer_word[copy][path] = {4'b0110, 2'b00, offset ^ 10'h2AA};
        pointer[copy][path] = pointer[copy][path] + 1;
      end
      POINTER_DECREMENT: begin
        pointer_word[copy][path] = {4'b0110, 2'b00, offset ^ 10'h155};
        pointer[copy][path] = pointer[copy][path] - 1;
      end
      POINTER_NEW: begin
        pointer[copy][path] = pending_pointer[copy][path];
        pointer_word[copy][path] = {4'b1001, 2'b00, 10'(pointer[copy][path])};
      end
      POINTER_AIS:
        pointer_word[copy][path] = 16'hFFFF;
      // NDF bits two errors away from both codes make the pointer invalid
      POINTER_INVALID:
        pointer_word[copy][path] = {4'b0000, 2'b00, offset};
      default:
        pointer_word[copy][path] = {4'b0110, 2'b00, offset};
    endcase
    j1_position[copy][path] = action == POINTER_AIS ? -1 : pointer[copy][path];
  endfunction

  function automatic logic [7:0] pec_byte(int copy, int path, int position);
    int serial;
    if (pec_action[copy][path] == POINTER_AIS) begin
      spe_open[copy][path] = 1'b0;
      return 8'hFF;
    end
    if (pec_action[copy][path] == POINTER_INCREMENT && position == 0)
      return 8'h5A;
    if (position == j1_position[copy][path]) begin
      if (spe_open[copy][path]) begin
        serial = spe_sequence[copy][path];
        cut_sequence[copy][path][serial % 4] = serial;
        cut_length[copy][path][serial % 4] = spe_index[copy][path];
      end
      serial = sequence_base[copy] + pec_frame[copy][path];
      spe_b3[copy][path] = b3_value(path, serial);
      if (pec_frame[copy][path] >= b3_first[copy][path] && pec_frame[copy][path] <= b3_last[copy][path])
        spe_b3[copy][path] = b3_value(path, serial + b3_step[copy][path]) ^ b3_flip[copy][path];
      b3_sequence[copy][path][serial % 8] = serial;
      b3_sent[copy][path][serial % 8] = spe_b3[copy][path];
      spe_open[copy][path] = 1'b1;
      spe_sequence[copy][path] = serial;
      spe_index[copy][path] = 0;
      spe_error[copy][path] = error_mask[copy][path];
      error_sequence[copy][path][serial % 8] = serial;
      error_value[copy][path][serial % 8] = error_mask[copy][path];
      arrival_sequence[copy][path][serial % 4] = serial;
      for (int index = 0; index < SPE_WORDS; index++)
        arrival[copy][path][serial % 4][index] = NOT_ARRIVED;
    end
    return spe_next(copy, path);
  endfunction

  function automatic logic [7:0] frame_byte(int copy, int path, int row, int group);
    if (group < 3) begin
      if (row != 3) begin
        if (row == 0 && group == 0)
          return 8'hF6;
        if (row == 0 && group == 1)
          return 8'h28;
        return 8'h00;
      end
      if (group == 0) begin
        start_pec(copy, path);
        return pointer_word[copy][path][15:8];
      end
      if (group == 1)
        return pointer_word[copy][path][7:0];
      if (pec_action[copy][path] == POINTER_AIS)
        return 8'hFF;
      if (pec_action[copy][path] == POINTER_DECREMENT)
        return spe_next(copy, path);
      return 8'h00;
    end
    if (row >= 3)
      return pec_byte(copy, path, (row - 3) * 87 + group - 3);
    return pec_byte(copy, path, 522 + row * 87 + group - 3);
  endfunction

  function automatic logic [31:0] frame_word(int copy, int index);
    logic [31:0] word;
    int row;
    int group;
    int slot;
    row = index / ROW_WORDS;
    group = (index % ROW_WORDS) / 12;
    slot = index % 12;
    for (int lane = 0; lane < 4; lane++)
      word[31 - 8 * lane -: 8] = frame_byte(copy, 4 * slot + lane, row, group);
    return word;
  endfunction

  // a placement pattern, when switched on for a copy, takes the place of the even pace: the frame's words go in the
  // cycles that the pattern marks, the same in every frame; with a wander, each frame is delayed by 0 to that many
  // cycles, chosen afresh, and the copy takes up the change at the frame start by inserting or skipping idle cycles,
  // so every frame still comes within 13,250 cycles of its frame start
  bit          placement_on [2];
  bit          placement_send [FRAME_CYCLES];
  int          placement_cycle [2];
  int          placement_wander = 0;
  int          placement_delay [2];
  int          placement_shift [2];
  int unsigned placement_state [2];

  function automatic int unsigned placement_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // the pattern of the even pace
  function automatic void placement_even();
    int credit;
    credit = 0;
    for (int cycle = 0; cycle < FRAME_CYCLES; cycle++) begin
      credit += FRAME_WORDS;
      placement_send[cycle] = credit >= FRAME_CYCLES;
      if (placement_send[cycle])
        credit -= FRAME_CYCLES;
    end
  endfunction

  // the idle cycles at random places
  function automatic void placement_scatter(int unsigned seed);
    int unsigned state;
    int idle;
    int cycle;
    state = seed;
    idle = 0;
    for (cycle = 0; cycle < FRAME_CYCLES; cycle++)
      placement_send[cycle] = 1'b1;
    while (idle < FRAME_CYCLES - FRAME_WORDS) begin
      cycle = int'(placement_random(state) % FRAME_CYCLES);
      if (placement_send[cycle]) begin
        placement_send[cycle] = 1'b0;
        idle++;
      end
    end
  endfunction

  function automatic bit placement_next(int copy);
    bit send;
    int delay;
    if (placement_shift[copy] > 0) begin
      placement_shift[copy]--;
      return 1'b0;
    end
    while (placement_shift[copy] < 0 && placement_cycle[copy] < FRAME_CYCLES - 1
           && !placement_send[placement_cycle[copy]]) begin
      placement_cycle[copy]++;
      placement_shift[copy]++;
    end
    send = placement_send[placement_cycle[copy]];
    placement_cycle[copy]++;
    if (placement_cycle[copy] == FRAME_CYCLES) begin
      placement_cycle[copy] = 0;
      if (placement_wander > 0) begin
        delay = int'(placement_random(placement_state[copy]) % (placement_wander + 1));
        placement_shift[copy] += delay - placement_delay[copy];
        placement_delay[copy] = delay;
      end
    end
    return send;
  endfunction

  // idle cycles carry junk, and a frame start without valid, which the port must ignore
  // a copy with a stretch spreads its frame over that many more cycles, as a slow line clock would
  function automatic void drive_copy(int copy);
    logic [31:0] word;
    int period;
    bit send;
    if (!copy_running[copy]) begin
      ingress_valid[copy] = 1'b0;
      ingress_frame_start[copy] = 1'b0;
      ingress_data[copy] = '0;
      return;
    end
    if (burst_request[copy] && word_index[copy] == 0) begin
      burst_request[copy] = 1'b0;
      burst_active[copy] = 1'b1;
      burst_idle[copy] = FRAME_CYCLES - FRAME_WORDS;
      burst_pace[copy] = pace[copy];
    end
    period = FRAME_CYCLES + stretch[copy];
    if (placement_on[copy]) begin
      send = placement_next(copy);
    end else begin
      if (burst_active[copy] && burst_idle[copy] > 0)
        burst_idle[copy] = burst_idle[copy] - 1;
      else
        pace[copy] = pace[copy] + (burst_active[copy] ? period : FRAME_WORDS);
      send = pace[copy] >= period;
      if (send) begin
        pace[copy] = pace[copy] - period;
        if (burst_active[copy] && word_index[copy] == FRAME_WORDS - 1) begin
          burst_active[copy] = 1'b0;
          pace[copy] = burst_pace[copy];
        end
      end
    end
    if (send) begin
      if (word_index[copy] == 0)
        frame_count[copy] = frame_count[copy] + 1;
      word = frame_word(copy, word_index[copy]);
      ingress_valid[copy] = !copy_gated[copy];
      ingress_frame_start[copy] = !copy_gated[copy] && word_index[copy] == 0;
      ingress_data[copy] = copy_gated[copy] ? 32'h0 : word;
      word_index[copy] = (word_index[copy] + 1) % FRAME_WORDS;
    end else begin
      ingress_valid[copy] = 1'b0;
      ingress_frame_start[copy] = !copy_gated[copy] && edge_count % 5 == 2;
      ingress_data[copy] = copy_gated[copy] ? 32'h0 : {16'(edge_count), ~16'(edge_count)};
    end
  endfunction

  // checker state, per path
  bit          allow_hit [PATHS];
  bit          allow_cut [PATHS];
  bit          allow_fill [PATHS];
  bit          allow_ones [PATHS];
  bit          whole_cut [PATHS];
  bit          expect_silent [PATHS];
  bit          egress_open [PATHS];
  bit          egress_cut [PATHS];
  bit          egress_known [PATHS];
  bit          egress_filling [PATHS];
  int          egress_next [PATHS];
  int          egress_sequence [PATHS];
  int          egress_word [PATHS];
  int          egress_bytes [PATHS];
  int          first_serial [PATHS];
  int          path_words [PATHS];
  int          hit_events [PATHS];
  int          short_spes [PATHS];
  int          fill_spes [PATHS];
  int          start_edge [PATHS];
  int          start_serial [PATHS];

  int          total_words = 0;
  bit          measure_latency = 1'b0;
  int          latency_words = 0;
  int          latency_max = 0;
  bit          hold_check = 1'b0;
  bit          reset_applied = 1'b0;
  logic [5:0]  last_path;
  logic [31:0] last_data;
  logic [2:0]  last_count;
  logic        last_start;

  function automatic void permit(int first, int last, bit hit, bit cut, bit fill, bit ones);
    for (int path = first; path <= last; path++) begin
      allow_hit[path] = hit;
      allow_cut[path] = cut;
      allow_fill[path] = fill;
      allow_ones[path] = ones;
    end
  endfunction

  function automatic void restart_checker();
    for (int path = 0; path < PATHS; path++) begin
      egress_open[path] = 1'b0;
      egress_cut[path] = 1'b0;
      egress_known[path] = 1'b0;
      egress_filling[path] = 1'b0;
    end
  endfunction

  function automatic logic [31:0] ones_word(int count);
    logic [31:0] word;
    for (int lane = 0; lane < 4; lane++)
      word[31 - 8 * lane -: 8] = lane < count ? 8'hFF : 8'h00;
    return word;
  endfunction

  function automatic logic [31:0] expected_word(int path, int serial, int index, int count, logic [7:0] error);
    logic [31:0] word;
    int byte_index;
    for (int lane = 0; lane < 4; lane++) begin
      byte_index = 4 * index + lane;
      if (lane >= count)
        word[31 - 8 * lane -: 8] = 8'h00;
      else if (byte_index == ERROR_BYTE)
        word[31 - 8 * lane -: 8] = spe_byte(path, serial, byte_index) ^ error;
      else
        word[31 - 8 * lane -: 8] = spe_byte(path, serial, byte_index);
    end
    return word;
  endfunction

  function automatic logic [31:0] sent_word(int copy, int path, int serial, int index, int count);
    logic [31:0] word;
    int slot;
    slot = serial % 8;
    word = expected_word(path, serial, index, count, 8'h00);
    if (ERROR_BYTE / 4 == index && error_sequence[copy][path][slot] == serial)
      word = expected_word(path, serial, index, count, error_value[copy][path][slot]);
    if (B3_BYTE / 4 == index && B3_BYTE % 4 < count && b3_sequence[copy][path][slot] == serial)
      word[31 - 8 * (B3_BYTE % 4) -: 8] = b3_sent[copy][path][slot];
    return word;
  endfunction

  // a word whose error byte or B3 was changed on either copy matches that copy's version
  function automatic bit word_matches(int path, int serial, int index, int count, logic [31:0] data);
    if (data == expected_word(path, serial, index, count, 8'h00))
      return 1'b1;
    if (ERROR_BYTE / 4 != index && B3_BYTE / 4 != index)
      return 1'b0;
    for (int copy = 0; copy < 2; copy++)
      if (data == sent_word(copy, path, serial, index, count))
        return 1'b1;
    return 1'b0;
  endfunction

  // path AIS that starts inside a word leaves its first bytes real
  function automatic bit turns_to_ones(int path, int serial, int index, int count, logic [31:0] data);
    logic [31:0] expected;
    expected = expected_word(path, serial, index, count, 8'h00);
    for (int split = 1; split < count; split++)
      if (data[31 -: 8] == expected[31 -: 8] &&
          data == ((expected & ~(32'hFFFFFFFF >> (8 * split))) | (ones_word(count) & (32'hFFFFFFFF >> (8 * split)))))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void measure_word(int path, int serial, int index);
    int slot;
    int later;
    int earlier;
    slot = serial % 4;
    if (arrival_sequence[0][path][slot] != serial || arrival_sequence[1][path][slot] != serial)
      return;
    later = arrival[0][path][slot][index];
    earlier = arrival[1][path][slot][index];
    if (earlier > later) begin
      earlier = later;
      later = arrival[1][path][slot][index];
    end
    if (edge_count <= earlier)
      fail($sformatf("path %0d SPE %0d word %0d left at edge %0d before it arrived", path, serial, index,
                     edge_count));
    if (measure_latency && later != NOT_ARRIVED) begin
      latency_words++;
      if (edge_count - later > latency_max)
        latency_max = edge_count - later;
    end
  endfunction

  // an SPE that ends short must have been cut by a new pointer, and carries no more bytes than were sent of it
  function automatic void check_cut_length(int path);
    int serial;
    serial = egress_sequence[path];
    if (serial < 0 || egress_filling[path])
      return;
    for (int copy = 0; copy < 2; copy++)
      if (cut_sequence[copy][path][serial % 4] == serial) begin
        if (egress_bytes[path] > cut_length[copy][path][serial % 4])
          fail($sformatf("path %0d SPE %0d cut after %0d bytes, but copy %s sent only %0d of it", path, serial,
                         egress_bytes[path], copy ? "B" : "A", cut_length[copy][path][serial % 4]));
        else if (whole_cut[path] && egress_bytes[path] != cut_length[copy][path][serial % 4])
          fail($sformatf("path %0d SPE %0d ended after %0d bytes, but copy %s sent %0d of it before its new J1",
                         path, serial, egress_bytes[path], copy ? "B" : "A", cut_length[copy][path][serial % 4]));
        return;
      end
    fail($sformatf("path %0d SPE %0d cut after %0d bytes without a new pointer", path, serial, egress_bytes[path]));
  endfunction

  function automatic void spe_start_word(int path, logic [31:0] data, int count);
    bit event_seen;
    bit marked;
    int serial;
    event_seen = 1'b0;
    if (egress_open[path] || egress_cut[path]) begin
      short_spes[path]++;
      event_seen = 1'b1;
      if (egress_open[path] && !allow_cut[path] && !allow_hit[path])
        fail($sformatf("path %0d SPE %0d ended after %0d words", path, egress_sequence[path],
                       egress_word[path] + 1));
      if (allow_cut[path] && !allow_hit[path])
        check_cut_length(path);
    end
    if (count != 4)
      fail($sformatf("path %0d SPE start with byte count %0d", path, count));
    if (data == 32'hFFFFFFFF) begin
      if (!allow_ones[path])
        fail($sformatf("path %0d all-ones SPE start", path));
      event_seen = 1'b1;
      egress_sequence[path] = -1;
      egress_known[path] = 1'b0;
    end else begin
      serial = int'(data[23:0]);
      marked = 1'b0;
      for (int copy = 0; copy < 2; copy++)
        if (data[31:24] == {2'b11, egress_path} && j1_mark_serial[copy][path] == serial) begin
          fail($sformatf("path %0d SPE %0d starts with the J1 word of copy %s, which must not be sent", path, serial,
                         copy ? "B" : "A"));
          marked = 1'b1;
        end
      if (data[31:24] != {2'b10, egress_path} && !marked) begin
        fail($sformatf("path %0d SPE start carries J1 %02h", path, data[31:24]));
        serial = -1;
      end else if (egress_known[path] && serial != egress_next[path]) begin
        event_seen = 1'b1;
        if (!allow_hit[path])
          fail($sformatf("path %0d SPE %0d follows SPE %0d (hit)", path, serial, egress_next[path] - 1));
      end
      egress_sequence[path] = serial;
      egress_known[path] = serial >= 0;
      egress_next[path] = serial + 1;
      if (serial >= 0)
        measure_word(path, serial, 0);
      if (serial >= 0 && first_serial[path] < 0)
        first_serial[path] = serial;
    end
    if (event_seen)
      hit_events[path]++;
    start_edge[path] = edge_count;
    start_serial[path] = egress_known[path] ? egress_sequence[path] : -1;
    egress_open[path] = 1'b1;
    egress_cut[path] = 1'b0;
    egress_filling[path] = 1'b0;
    egress_word[path] = 0;
    egress_bytes[path] = count;
  endfunction

  function automatic void spe_body_word(int path, logic [31:0] data, int count);
    int index;
    int expected_count;
    int serial;
    if (!egress_open[path]) begin
      fail($sformatf("path %0d word outside an SPE", path));
      return;
    end
    index = egress_word[path] + 1;
    egress_word[path] = index;
    egress_bytes[path] += count;
    serial = egress_sequence[path];
    if (index >= SPE_WORDS) begin
      fail($sformatf("path %0d SPE %0d longer than %0d words", path, serial, SPE_WORDS));
      egress_open[path] = 1'b0;
      return;
    end
    expected_count = index == SPE_WORDS - 1 ? 3 : 4;
    if (count != expected_count) begin
      if (count >= 1 && count <= 4 && (index < SPE_WORDS - 1 || count < 3) && (allow_cut[path] || allow_hit[path])) begin
        egress_open[path] = 1'b0;
        egress_cut[path] = 1'b1;
      end else begin
        fail($sformatf("path %0d SPE %0d word %0d byte count %0d, expected %0d",
                       path, serial, index, count, expected_count));
      end
    end
    if (serial < 0) begin
      if (data != ones_word(count))
        fail($sformatf("path %0d all-ones SPE word %0d is %08h", path, index, data));
    end else if (!egress_filling[path] && word_matches(path, serial, index, count, data)) begin
      measure_word(path, serial, index);
    end else if (data == ones_word(count) || (allow_ones[path] && !egress_filling[path] &&
                                              turns_to_ones(path, serial, index, count, data))) begin
      if (!allow_fill[path] && !allow_ones[path])
        fail($sformatf("path %0d SPE %0d word %0d is all-ones fill", path, serial, index));
      if (!egress_filling[path])
        fill_spes[path]++;
      egress_filling[path] = 1'b1;
    end else begin
      fail($sformatf("path %0d SPE %0d word %0d is %08h, expected %08h%s", path, serial, index, data,
                     expected_word(path, serial, index, count, 8'h00),
                     egress_filling[path] ? " after fill" : ""));
    end
    if (index == SPE_WORDS - 1)
      egress_open[path] = 1'b0;
  endfunction

  function automatic void check_egress();
    int path;
    if (!reset_applied)
      return;
    if (!rst_n) begin
      if (egress_valid)
        fail("egress_valid during core reset");
      hold_check = 1'b0;
    end else if (hold_check && !egress_valid &&
                 (egress_path != last_path || egress_data != last_data ||
                  egress_byte_count != last_count || egress_spe_start != last_start)) begin
      fail("egress outputs changed while egress_valid is 0");
    end
    last_path = egress_path;
    last_data = egress_data;
    last_count = egress_byte_count;
    last_start = egress_spe_start;
    if (rst_n)
      hold_check = 1'b1;
    if (!egress_valid)
      return;
    total_words++;
    path = int'(egress_path);
    if (path >= PATHS) begin
      fail($sformatf("egress path %0d", path));
      return;
    end
    path_words[path]++;
    if (expect_silent[path])
      fail($sformatf("path %0d sends a word but has no copy to send", path));
    if (egress_spe_start)
      spe_start_word(path, egress_data, int'(egress_byte_count));
    else
      spe_body_word(path, egress_data, int'(egress_byte_count));
  endfunction

  always @(negedge clk) begin
    check_egress();
    drive_copy(0);
    drive_copy(1);
  end

  // register port
  int ack_timeout = 80;
  logic reg_ack_last = 1'b0;
  bit request_open = 1'b0;

  // rst_n is taken as reg_ack rises, because a core reset that starts after the rise and before the check is no fault
  bit ack_rose_in_reset = 1'b0;

  always @(posedge reg_ack)
    ack_rose_in_reset = !rst_n;

  always @(negedge reg_clk) begin
    if (reset_applied) begin
      if (!reg_rst_n && reg_ack)
        fail("reg_ack high during register port reset");
      if (reg_ack && !reg_ack_last && !request_open)
        fail("reg_ack rose without a request");
      if (reg_ack && !reg_ack_last && ack_rose_in_reset)
        fail("register request acknowledged during core reset");
    end
    reg_ack_last = reg_ack;
  end

  bit port_busy = 1'b0;
  bit start_at_once = 1'b0;

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [15:0] value,
                            output logic [15:0] data);
    int waited;
    if (!start_at_once)
      @(negedge reg_clk);
    start_at_once = 1'b0;
    while (port_busy) @(negedge reg_clk);
    port_busy = 1'b1;
    waited = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ack_timeout) begin
        fail("reg_ack stuck high");
        data = 'x;
        port_busy = 1'b0;
        return;
      end
    end
    request_open = 1'b1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ack_timeout) begin
        fail($sformatf("no reg_ack for %s of address %03h", write ? "write" : "read", address));
        reg_req = 1'b0;
        request_open = 1'b0;
        port_busy = 1'b0;
        data = 'x;
        return;
      end
    end while (!reg_ack);
    data = reg_rdata;
    reg_req = 1'b0;
    if (write && data != 16'h0000)
      fail($sformatf("reg_rdata %04h after a write of %03h", data, address));
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ack_timeout) begin
        fail("reg_ack does not fall");
        port_busy = 1'b0;
        return;
      end
    end while (reg_ack);
    request_open = 1'b0;
    port_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [15:0] data);
    reg_access(1'b0, address, 16'h0000, data);
  endtask

  task automatic reg_write_value(input logic [9:0] address, input logic [15:0] value);
    logic [15:0] data;
    reg_access(1'b1, address, value, data);
  endtask

  task automatic expect_reg(input logic [9:0] address, input logic [15:0] mask, input logic [15:0] expected,
                            input string what);
    logic [15:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: address %03h reads %04h, expected %04h under mask %04h", what, address, data,
                     expected, mask));
  endtask

  task automatic expect_path_status(input int path, input logic [15:0] mask, input logic [15:0] expected,
                                    input string what);
    expect_reg(ADDRESS_PATH_STATUS + 10'(path), mask, expected, $sformatf("%s, PATH_STATUS %0d", what, path));
  endtask

  task automatic expect_delay(input int path, input int words, input bit b_later, input bit confirmed);
    logic [15:0] data;
    reg_read(ADDRESS_PATH_DELAY + 10'(path), data);
    if (data[15] != confirmed || data[8] != b_later || int'(data[7:0]) < words - 1 || int'(data[7:0]) > words + 1)
      fail($sformatf("PATH_DELAY %0d reads %04h, expected %0d words, B later %0d, confirmed %0d", path, data,
                     words, b_later, confirmed));
  endtask

  // PATH_STATUS of every path polled in turn while watch_on is set
  bit          watch_on = 1'b0;
  logic [15:0] watch_forbidden [PATHS];
  logic [15:0] watch_required [PATHS];
  logic [15:0] watch_low_seen [PATHS];
  logic [15:0] watch_high_seen [PATHS];
  int          watch_rounds = 0;

  task automatic watch_paths();
    logic [15:0] data;
    forever begin
      wait (watch_on);
      for (int path = 0; path < PATHS && watch_on; path++) begin
        reg_read(ADDRESS_PATH_STATUS + 10'(path), data);
        if (!watch_on)
          break;
        if ((data & watch_forbidden[path]) != 0 || (~data & watch_required[path]) != 0)
          fail($sformatf("PATH_STATUS %0d reads %04h, which must not have bits %04h nor lack bits %04h", path, data,
                         watch_forbidden[path], watch_required[path]));
        watch_low_seen[path] |= ~data;
        watch_high_seen[path] |= data;
      end
      watch_rounds++;
    end
  endtask

  function automatic void watch_reset(logic [15:0] forbidden, logic [15:0] required);
    for (int path = 0; path < PATHS; path++) begin
      watch_forbidden[path] = forbidden;
      watch_required[path] = required;
      watch_low_seen[path] = '0;
      watch_high_seen[path] = '0;
    end
  endfunction

  function automatic void watch_paths_set(int first, int last, logic [15:0] forbidden, logic [15:0] required);
    for (int path = first; path <= last; path++) begin
      watch_forbidden[path] = forbidden;
      watch_required[path] = required;
    end
  endfunction

  task automatic expect_left(input int path, input int copy, input string what);
    if (!watch_high_seen[path][WAITED_A + copy] || !watch_low_seen[path][WAITED_A + copy])
      fail($sformatf("%s: copy %s of path %0d was never seen waited for and then not", what, copy ? "B" : "A", path));
  endtask

  task automatic expect_confirmed(input int first, input int last, input bit confirmed, input string what);
    for (int path = first; path <= last; path++)
      expect_reg(ADDRESS_PATH_DELAY + 10'(path), 16'h8000, confirmed ? 16'h8000 : 16'h0000,
                 $sformatf("%s, PATH_DELAY %0d", what, path));
  endtask

  task automatic wait_init_done();
    logic [15:0] data;
    for (int attempt = 0; attempt < 40; attempt++) begin
      reg_read(ADDRESS_STATUS, data);
      if (data[0])
        return;
    end
    fail("STATUS bit 0 never shows the context initialization done");
  endtask

  // sequencing
  // frames are counted on copy A from the core reset, or, for a test that goes on with the traffic of the test before
  // it (continued), from a base that the test sets
  bit continued = 1'b0;
  int frame_base = 0;

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic int frame_now();
    return frame_count[0] - frame_base;
  endfunction

  // a continued test takes the frame in progress as the given one of its own count
  function automatic void rebase(int frame);
    frame_base = frame_count[0] - frame;
  endfunction

  task automatic wait_frame(int frame, int word = 0);
    while (frame_now() < frame || (frame_now() == frame && word_index[0] < word))
      @(negedge clk);
  endtask

  function automatic void set_pointers(int first, int last, int a_offset, int step, int b_difference);
    for (int path = first; path <= last; path++) begin
      pointer[0][path] = a_offset + step * (path - first);
      pointer[1][path] = pointer[0][path] + b_difference;
    end
  endfunction

  function automatic void mark_words(output int count [PATHS]);
    for (int path = 0; path < PATHS; path++)
      count[path] = path_words[path];
  endfunction

  // at least 150 words a frame, as a path may pause for a later copy that joins
  task automatic expect_progress(input int first, input int last, input int since [PATHS], input int frames,
                                 input string what);
    for (int path = first; path <= last; path++)
      if (path_words[path] - since[path] < 150 * frames)
        fail($sformatf("%s: path %0d sent %0d words, expected at least %0d", what, path,
                       path_words[path] - since[path], 150 * frames));
  endtask

  task automatic start_copies(int b_skew);
    copy_running[0] = 1'b1;
    wait_cycles(b_skew);
    copy_running[1] = 1'b1;
  endtask

  task automatic set_error(int copy, int first, int last, logic [7:0] mask);
    for (int path = first; path <= last; path++)
      error_mask[copy][path] = mask;
  endtask

  // B3 of the SPEs whose pointers come in frames first_frame to last_frame: that of SPE serial + step, inverted in flip
  function automatic void set_b3(int copy, int first, int last, int first_frame, int last_frame, logic [7:0] flip,
                                 int step);
    for (int path = first; path <= last; path++) begin
      b3_first[copy][path] = first_frame;
      b3_last[copy][path] = last_frame;
      b3_flip[copy][path] = flip;
      b3_step[copy][path] = step;
    end
  endfunction

  // framer model and checker back to their start, for each test of a run
  function automatic void reset_model(int base);
    for (int copy = 0; copy < 2; copy++) begin
      ingress_data[copy] = '0;
      ingress_valid[copy] = 1'b0;
      ingress_frame_start[copy] = 1'b0;
      line_defect[copy] = 1'b0;
      copy_running[copy] = 1'b0;
      copy_gated[copy] = 1'b0;
      burst_request[copy] = 1'b0;
      burst_active[copy] = 1'b0;
      stretch[copy] = 0;
      placement_on[copy] = 1'b0;
      placement_cycle[copy] = 0;
      placement_delay[copy] = 0;
      placement_shift[copy] = 0;
      placement_state[copy] = 32'h9E3779B9 + 32'(copy);
      pace[copy] = 0;
      word_index[copy] = 0;
      frame_count[copy] = -1;
      sequence_base[copy] = base;
      for (int path = 0; path < PATHS; path++) begin
        pointer[copy][path] = 100;
        pending_action[copy][path] = POINTER_NORMAL;
        pending_pointer[copy][path] = 100;
        pec_action[copy][path] = POINTER_NORMAL;
        j1_position[copy][path] = -1;
        spe_open[copy][path] = 1'b0;
        ais_on[copy][path] = 1'b0;
        invalid_on[copy][path] = 1'b0;
        error_mask[copy][path] = 8'h00;
        b3_first[copy][path] = 1;
        b3_last[copy][path] = 0;
        b3_step[copy][path] = 0;
        b3_flip[copy][path] = 8'h00;
        j1_mark_serial[copy][path] = -1;
        for (int slot = 0; slot < 8; slot++) begin
          error_sequence[copy][path][slot] = -1;
          b3_sequence[copy][path][slot] = -1;
        end
        for (int slot = 0; slot < 4; slot++) begin
          arrival_sequence[copy][path][slot] = -1;
          cut_sequence[copy][path][slot] = -1;
        end
      end
    end
    placement_wander = 0;
    for (int path = 0; path < PATHS; path++) begin
      for (int slot = 0; slot < 4; slot++)
        balance_sequence[path][slot] = -1;
      path_words[path] = 0;
    end
    clear_counts();
    restart_checker();
  endfunction

  // what a test permits and counts, back to its start; a continued test keeps the model and the SPEs in progress
  function automatic void clear_counts();
    for (int path = 0; path < PATHS; path++) begin
      allow_hit[path] = 1'b0;
      allow_cut[path] = 1'b0;
      allow_fill[path] = 1'b0;
      allow_ones[path] = 1'b0;
      whole_cut[path] = 1'b0;
      expect_silent[path] = 1'b0;
      hit_events[path] = 0;
      short_spes[path] = 0;
      fill_spes[path] = 0;
      first_serial[path] = -1;
      start_edge[path] = 0;
      start_serial[path] = -1;
    end
    total_words = 0;
    measure_latency = 1'b0;
    latency_words = 0;
    latency_max = 0;
    watch_rounds = 0;
    watch_reset('0, '0);
  endfunction

  task automatic core_reset_pulse(real hold_ns);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    restart_checker();
    #(hold_ns);
    rst_n = 1'b1;
  endtask

  // tests
  int trace_path;
  int words_before_mark [PATHS];
  int words_before [PATHS];
  int figure_words;

  task automatic force_paths(int first, int last, logic [15:0] value);
    for (int path = first; path <= last; path++)
      reg_write_value(ADDRESS_PATH_CONTROL + 10'(path), value);
  endtask

  function automatic void expect_no_hits(string what, int skip_first = -1, int skip_last = -1);
    for (int path = 0; path < PATHS; path++)
      if ((path < skip_first || path > skip_last) && (hit_events[path] != 0 || fill_spes[path] != 0))
        fail($sformatf("%s: path %0d had %0d hits and %0d SPEs with fill", what, path, hit_events[path],
                       fill_spes[path]));
  endfunction

  task automatic test_workload();
    int start_words;
    for (int path = 0; path < PATHS; path++) begin
      pointer[0][path] = 20 + 5 * path;
      pointer[1][path] = pointer[0][path] + 4 * (path % 2 == 0 ? 2 + path / 2 % 12 : -3 - path / 2 % 12);
    end
    start_copies(21);

    // odd paths have B earlier, so B reaches the first J1 and starts alone
    wait_frame(STEADY_FRAME);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001F, path % 2 == 0 ? 16'h0004 : 16'h0009, "workload, first copy alone");

    // both copies waited for, and every path moved to A
    wait_frame(JOINED_FRAME);
    start_words = total_words;
    mark_words(words_before_mark);
    wait_frame(JOINED_FRAME + 1);
    figure_words = total_words - start_words;
    $display("FIGURE egress_words_per_frame %0d", figure_words);
    if (figure_words < FRAME_EGRESS_WORDS)
      fail($sformatf("%0d egress words in a frame, below %0d", figure_words, FRAME_EGRESS_WORDS));
    expect_progress(0, PATHS - 1, words_before_mark, 1, "workload");
    for (int path = 0; path < PATHS; path++) begin
      expect_path_status(path, 16'hFF3F, 16'h000C, "workload");
      expect_delay(path, path % 2 == 0 ? 2 + path / 2 % 12 : 3 + path / 2 % 12, path % 2 == 0, 1'b1);
    end
    expect_reg(ADDRESS_STATUS, 16'hFFFF, 16'h0019, "workload STATUS");
    expect_no_hits("workload");
  endtask

  // one path a lane carries SPEs, the others are in AIS-P, so no word waits for another
  // going on from a test that leaves both copies waited for on the measured paths, the others go to AIS-P on both
  // copies first: AIS-P is declared on the third frame, and what was in flight has left one frame later
  task automatic test_latency();
    // the measured paths are those that are multiples of 13
    int measured [4] = '{0, 13, 26, 39};
    int measure_frame;
    measure_frame = JOINED_FRAME;
    if (!continued) begin
      for (int path = 0; path < PATHS; path++) begin
        ais_on[0][path] = 1'b1;
        ais_on[1][path] = 1'b1;
      end
      foreach (measured[i]) begin
        ais_on[0][measured[i]] = 1'b0;
        ais_on[1][measured[i]] = 1'b0;
        pointer[0][measured[i]] = 100 + 50 * i;
        pointer[1][measured[i]] = 104 + 50 * i;
      end
      start_copies(21);
    end else begin
      for (int path = 0; path < PATHS; path++)
        if (path % 13 != 0) begin
          ais_on[0][path] = 1'b1;
          ais_on[1][path] = 1'b1;
          permit(path, path, 1'b1, 1'b1, 1'b1, 1'b1);
        end
      measure_frame = JOINED_FRAME + 4;
      wait_frame(measure_frame);
      for (int path = 0; path < PATHS; path++)
        if (path % 13 != 0)
          expect_silent[path] = 1'b1;
      foreach (measured[i])
        expect_path_status(measured[i], 16'h000C, 16'h000C, "latency, both copies waited for");
    end
    wait_frame(measure_frame);
    mark_words(words_before_mark);
    measure_latency = 1'b1;
    wait_frame(measure_frame + 1, 2000);
    measure_latency = 1'b0;
    foreach (measured[i])
      if (path_words[measured[i]] - words_before_mark[measured[i]] < SPE_WORDS)
        fail($sformatf("latency: path %0d sent %0d words", measured[i],
                       path_words[measured[i]] - words_before_mark[measured[i]]));
    $display("FIGURE uncontended_latency_cycles %0d", latency_max);
    if (latency_words < 4 * SPE_WORDS)
      fail($sformatf("latency measured on %0d words only", latency_words));
    if (latency_max > LATENCY_BOUND)
      fail($sformatf("uncontended latency %0d cycles, above %0d", latency_max, LATENCY_BOUND));
    if (!continued)
      expect_no_hits("latency");
    else
      foreach (measured[i])
        if (hit_events[measured[i]] != 0 || fill_spes[measured[i]] != 0)
          fail($sformatf("latency: path %0d had %0d hits and %0d SPEs with fill", measured[i],
                         hit_events[measured[i]], fill_spes[measured[i]]));
  endtask

  task automatic test_idle();
    for (int path = 0; path < PATHS; path++)
      expect_silent[path] = 1'b1;
    wait_init_done();
    expect_reg(ADDRESS_STATUS, 16'hFFFF, 16'h0001, "idle STATUS");
    for (int path = 0; path < PATHS; path += 23)
      expect_path_status(path, 16'h003D, 16'h0000, "idle");
    wait_cycles(FRAME_CYCLES / 2);
    line_defect[0] = 1'b1;
    line_defect[1] = 1'b1;
    wait_cycles(100);
    expect_reg(ADDRESS_STATUS, 16'hFFFF, 16'h0007, "idle STATUS with line defects");
    wait_cycles(FRAME_CYCLES);
    for (int path = 0; path < PATHS; path += 23)
      expect_path_status(path, 16'h443D, 16'h4400, "idle with line defects");
    if (total_words != 0)
      fail($sformatf("%0d egress words with both ports idle", total_words));
  endtask

  // the B3 that A sends in frame 11 is wrong on every path, and as it predates A's new pointer the first pair after
  // that pointer must not compare it, or A would rejoin a frame late
  task automatic test_offset();
    set_pointers(0, PATHS - 1, 60, 5, 80);
    set_b3(0, 0, PATHS - 1, JOINED_FRAME + 1, JOINED_FRAME + 1, 8'h01, 0);
    start_copies(21);
    wait_frame(JOINED_FRAME);
    for (int path = 0; path < PATHS; path += 23) begin
      expect_delay(path, 20, 1'b1, 1'b1);
      expect_path_status(path, 16'h003F, 16'h000C, "offset at start-up");
    end

    // switch to B
    force_paths(0, PATHS - 1, 16'h0002);
    wait_frame(JOINED_FRAME + 2, 1500);
    for (int path = 0; path < PATHS; path += 3)
      expect_path_status(path, 16'h001F, 16'h000F, "offset after the switch to B");

    // new pointer on A alone in frame 12: even paths cut its SPE, odd paths stretch it
    for (int path = 0; path < PATHS; path++) begin
      pending_pointer[0][path] = pointer[0][path] + (path % 2 == 0 ? -40 : 40);
      pending_action[0][path] = POINTER_NEW;
    end

    // A rejoins at its eighth matching pair, in frame 19
    wait_frame(JOINED_FRAME + 2 + CONFIRM_PAIRS - 1);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001F, 16'h000B, "offset, seven pairs after the new pointer");
    wait_frame(JOINED_FRAME + 2 + CONFIRM_PAIRS);
    for (int path = 0; path < PATHS; path++) begin
      expect_delay(path, path % 2 == 0 ? 30 : 10, 1'b1, 1'b1);
      expect_path_status(path, 16'h001F, 16'h000F, "offset after A rejoined");
    end

    // switch back to A
    force_paths(0, PATHS - 1, 16'h0001);
    mark_words(words_before_mark);
    wait_frame(JOINED_FRAME + 2 + CONFIRM_PAIRS + 2, 1500);
    for (int path = 0; path < PATHS; path += 3)
      expect_path_status(path, 16'h001F, 16'h000C, "offset after the switch to A");
    expect_progress(0, PATHS - 1, words_before_mark, 1, "offset");
    expect_no_hits("offset");
  endtask

  // going on from a test that leaves both copies waited for and A active on every path, with every J1 in rows 3 to 7,
  // the defect at word 2000 is in the middle of every SPE too, and lasts past A's next J1
  task automatic test_midspe_fail();
    if (!continued) begin
      set_pointers(0, PATHS - 1, 300, 0, 12);
      start_copies(21);
    end else begin
      force_paths(0, PATHS - 1, 16'h0000);
    end
    wait_frame(JOINED_FRAME, 2000);

    // defect on A about half way through every SPE
    permit(0, PATHS - 1, 1'b0, 1'b0, 1'b1, 1'b0);
    line_defect[0] = 1'b1;
    wait_frame(JOINED_FRAME + 1, 8000);
    permit(0, PATHS - 1, 1'b0, 1'b0, 1'b0, 1'b0);
    for (int path = 0; path < PATHS; path++)
      if (fill_spes[path] != 1)
        fail($sformatf("midspe_fail: path %0d had %0d SPEs with fill", path, fill_spes[path]));
    for (int path = 0; path < PATHS; path++)
      if (hit_events[path] != 0)
        fail($sformatf("midspe_fail: path %0d had %0d hits", path, hit_events[path]));
    expect_reg(ADDRESS_STATUS, 16'h0007, 16'h0003, "midspe_fail STATUS");
    for (int path = 0; path < PATHS; path += 47)
      expect_path_status(path, 16'h040D, 16'h0409, "midspe_fail with A failed");

    // A pairs again from its J1 in frame 12, rejoins at the eighth pair, and B stays active
    line_defect[0] = 1'b0;
    mark_words(words_before_mark);
    wait_frame(JOINED_FRAME + 2 + CONFIRM_PAIRS, 1000);
    for (int path = 0; path < PATHS; path += 47)
      expect_path_status(path, 16'h001F, 16'h000F, "midspe_fail after A rejoined");
    expect_progress(0, PATHS - 1, words_before_mark, CONFIRM_PAIRS, "midspe_fail");
  endtask

  task automatic test_both_failed();
    // signal fail is kept out of reach of two errors a frame, as the run lasts more than one window
    set_pointers(0, PATHS - 1, 100, 7, 20);
    reg_write_value(ADDRESS_SD_WINDOW, 16'h0002);
    reg_write_value(ADDRESS_SD_THRESHOLD, 16'h0003);
    reg_write_value(ADDRESS_SF_THRESHOLD, 16'h0020);
    set_error(1, 40, 40, 8'h01);
    set_error(1, 41, 41, 8'h03);
    start_copies(21);
    wait_frame(STEADY_FRAME);
    for (int path = 0; path < 12; path++) begin
      ais_on[0][path] = 1'b1;
      ais_on[1][path] = 1'b1;
    end
    permit(0, 11, 1'b1, 1'b1, 1'b1, 1'b1);

    // AIS-P is declared on the third frame, and what was in flight has left one frame later
    wait_frame(STEADY_FRAME + 3);
    words_before = path_words;
    for (int path = 0; path < 12; path++)
      expect_silent[path] = 1'b1;
    for (int path = 0; path < 12; path += 11)
      expect_path_status(path, 16'h110C, 16'h1100, "both_failed in AIS-P");
    wait_frame(STEADY_FRAME + 3, 6000);
    for (int path = 12; path < PATHS; path++)
      if (path_words[path] - words_before[path] < 60)
        fail($sformatf("both_failed: path %0d sent %0d words in half a frame", path,
                       path_words[path] - words_before[path]));

    // recover with a new data flag on both copies in frame 7, where A starts alone and B joins at the eighth pair
    for (int path = 0; path < 12; path++) begin
      expect_silent[path] = 1'b0;
      ais_on[0][path] = 1'b0;
      ais_on[1][path] = 1'b0;
      pending_action[0][path] = POINTER_NEW;
      pending_pointer[0][path] = pointer[0][path];
      pending_action[1][path] = POINTER_NEW;
      pending_pointer[1][path] = pointer[1][path];
    end
    mark_words(words_before_mark);
    wait_frame(STEADY_FRAME + 4 + CONFIRM_PAIRS, 6000);
    expect_progress(0, PATHS - 1, words_before_mark, 1, "both_failed after recovery");
    for (int path = 0; path < 12; path += 11)
      expect_path_status(path, 16'h110C, 16'h000C, "both_failed after recovery");
    expect_no_hits("both_failed", 0, 11);

    // windows of two frames never hold three errors at one error a frame, but do at two
    expect_path_status(40, 16'hFF01, 16'h0000, "both_failed, one B3 error a frame on B");
    expect_path_status(41, 16'hFF01, 16'h8000, "both_failed, two B3 errors a frame on B");
  endtask

  // B later by 85 us on paths 0 to 19, by 90 words on 20 to 39, and by 67 words, the largest delay within reach, on 40 to 47
  task automatic test_far_delay();
    for (int path = 0; path < PATHS; path++) begin
      pointer[0][path] = 40 + 2 * (path % 4);
      pointer[1][path] = pointer[0][path] + (path < 20 ? 532 : path < 40 ? 360 : 268);
    end
    permit(0, 39, 1'b1, 1'b1, 1'b0, 1'b0);
    start_copies(21);
    wait_frame(STEADY_FRAME - 1);
    permit(0, PATHS - 1, 1'b0, 1'b0, 1'b0, 1'b0);
    for (int path = 0; path < PATHS; path++)
      hit_events[path] = 0;
    wait_frame(STEADY_FRAME);
    mark_words(words_before_mark);

    // A's first J1 finds no J1 of B within half an SPE on paths 0 to 19, and a delay beyond reach on 20 to 39
    for (int path = 0; path < 40; path += 3)
      expect_path_status(path, 16'h001D, 16'h0014, "far_delay beyond reach");
    for (int path = 40; path < PATHS; path += 3)
      expect_path_status(path, 16'h001D, 16'h0004, "far_delay within reach, before the eighth pair");
    for (int path = 0; path < 20; path += 7)
      expect_reg(ADDRESS_PATH_DELAY + 10'(path), 16'h8000, 16'h0000, "far_delay, 85 us pair");
    for (int path = 20; path < 40; path += 7)
      expect_delay(path, 90, 1'b1, 1'b0);

    // switch beyond reach
    permit(0, 3, 1'b1, 1'b1, 1'b0, 1'b0);
    permit(20, 23, 1'b1, 1'b1, 1'b0, 1'b0);
    force_paths(0, 3, 16'h0002);
    force_paths(20, 23, 16'h0002);
    wait_frame(STEADY_FRAME + 2, 3000);
    permit(0, PATHS - 1, 1'b0, 1'b0, 1'b0, 1'b0);
    for (int path = 0; path < PATHS; path++)
      if (hit_events[path] > 1)
        fail($sformatf("far_delay: path %0d had %0d hits", path, hit_events[path]));
    for (int path = 0; path < 4; path++) begin
      expect_path_status(path, 16'h0011, 16'h0011, "far_delay after the switch");
      expect_path_status(path + 20, 16'h0011, 16'h0011, "far_delay after the switch");
    end
    mark_words(words_before_mark);
    wait_frame(STEADY_FRAME + 3, 3000);
    expect_progress(0, PATHS - 1, words_before_mark, 1, "far_delay");

    // B joins within reach at its eighth pair, and a delay beyond reach stays unconfirmed
    wait_frame(JOINED_FRAME);
    for (int path = 40; path < PATHS; path += 3) begin
      expect_path_status(path, 16'h001D, 16'h000C, "far_delay within reach");
      expect_delay(path, 67, 1'b1, 1'b1);
    end
    for (int path = 0; path < 40; path += 3) begin
      expect_path_status(path, 16'h001C, path inside {[0:3], [20:23]} ? 16'h0018 : 16'h0014,
                         "far_delay beyond reach, later");
      expect_reg(ADDRESS_PATH_DELAY + 10'(path), 16'h8000, 16'h0000, "far_delay beyond reach, later");
    end
    expect_progress(0, PATHS - 1, words_before_mark, 1, "far_delay within reach");
  endtask

  task automatic test_reach_fail();
    for (int path = 0; path < PATHS; path++) begin
      pointer[0][path] = 40 + 2 * (path % 4);
      pointer[1][path] = pointer[0][path] + 360;
    end
    permit(0, PATHS - 1, 1'b1, 1'b1, 1'b0, 1'b0);
    start_copies(21);
    wait_frame(STEADY_FRAME - 1);
    permit(0, PATHS - 1, 1'b0, 1'b0, 1'b0, 1'b0);
    wait_frame(STEADY_FRAME);
    for (int path = 0; path < PATHS; path += 47)
      expect_path_status(path, 16'h0011, 16'h0010, "reach_fail before the failure");
    wait_frame(STEADY_FRAME, 3000);
    for (int path = 0; path < PATHS; path++)
      hit_events[path] = 0;
    permit(0, PATHS - 1, 1'b1, 1'b1, 1'b0, 1'b0);
    line_defect[0] = 1'b1;
    wait_frame(STEADY_FRAME + 2, 4000);
    permit(0, PATHS - 1, 1'b0, 1'b0, 1'b0, 1'b0);
    for (int path = 0; path < PATHS; path++)
      if (hit_events[path] != 1)
        fail($sformatf("reach_fail: path %0d had %0d hits, expected one", path, hit_events[path]));
    for (int path = 0; path < PATHS; path += 47)
      expect_path_status(path, 16'h0001, 16'h0001, "reach_fail after the failure");
    mark_words(words_before_mark);
    wait_frame(STEADY_FRAME + 3, 4000);
    expect_progress(0, PATHS - 1, words_before_mark, 1, "reach_fail");
  endtask

  // for a test that goes on from one that may leave paths on B: every path forced to A until A is active on all of
  // them, and then automatic again
  task automatic back_to_a(string what);
    logic [15:0] data;
    bit on_b;
    force_paths(0, PATHS - 1, 16'h0001);
    for (int round = 0; round < 40; round++) begin
      on_b = 1'b0;
      for (int path = 0; path < PATHS; path++) begin
        reg_read(ADDRESS_PATH_STATUS + 10'(path), data);
        on_b |= data[ACTIVE_B];
      end
      if (!on_b)
        break;
    end
    if (on_b)
      fail($sformatf("%s: not every path took A within 40 rounds of PATH_STATUS after a force to A", what));
    force_paths(0, PATHS - 1, 16'h0000);
  endtask

  task automatic test_revertive();
    bit wtr_seen [PATHS];
    bit reverted;
    logic [15:0] data;
    if (!continued) begin
      set_pointers(0, PATHS - 1, 30, 5, 16);
      start_copies(21);
    end else begin
      back_to_a("revertive");
      rebase(JOINED_FRAME - 1);
    end
    wait_frame(JOINED_FRAME - 1, 4000);
    reg_write_value(ADDRESS_WTR_LOW, 16'h0002);
    reg_write_value(ADDRESS_WTR_HIGH, 16'h0000);
    reg_write_value(ADDRESS_SF_WINDOW, 16'h0001);
    reg_write_value(ADDRESS_SF_THRESHOLD, 16'h0006);
    reg_write_value(ADDRESS_SD_WINDOW, 16'h0001);
    reg_write_value(ADDRESS_SD_THRESHOLD, 16'h0001);
    wait_frame(JOINED_FRAME);

    // SF and SD on A, a force to B, a force to A against SF, SF on B
    set_error(0, 5, 6, 8'hFF);
    set_error(0, 9, 9, 8'h07);
    set_error(0, 10, 10, 8'hFF);
    set_error(1, 20, 20, 8'hFF);
    set_error(1, 33, 33, 8'h03);
    set_error(1, 34, 34, 8'h1F);
    set_error(1, 35, 35, 8'h3F);
    set_error(1, 36, 36, 8'h01);
    force_paths(8, 8, 16'h0002);
    force_paths(10, 10, 16'h0001);
    watch_reset(16'hFF00, 16'h0000);
    foreach (watch_forbidden[path])
      if (path inside {5, 6, 8, 9, 10, 20, 33, 34, 35, 36})
        watch_forbidden[path] = '0;
    watch_on = 1'b1;
    wait_frame(JOINED_FRAME + 3);
    expect_path_status(5, 16'h0401, 16'h0401, "revertive, SF on A");
    expect_path_status(6, 16'h0401, 16'h0401, "revertive, SF on A");
    expect_path_status(9, 16'h0C01, 16'h0801, "revertive, SD on A");
    expect_path_status(8, 16'h0001, 16'h0001, "revertive, force B");
    expect_path_status(10, 16'h0401, 16'h0400, "revertive, force A against SF");
    expect_path_status(20, 16'h4001, 16'h4000, "revertive, SF on B");
    expect_path_status(33, 16'hC001, 16'h8000, "revertive, two errors a frame on B");
    expect_path_status(34, 16'hC001, 16'h8000, "revertive, five errors a frame on B");
    expect_path_status(35, 16'hC001, 16'hC000, "revertive, six errors a frame on B");
    expect_path_status(36, 16'hC001, 16'h8000, "revertive, one error a frame on B");
    for (int path = 0; path < PATHS; path++)
      if (!(path inside {5, 6, 8, 9, 10, 20, 33, 34, 35, 36}))
        expect_path_status(path, 16'hFF01, 16'h0000, "revertive, no errors");

    // clear and release, then wait to restore
    set_error(0, 5, 5, 8'h00);
    set_error(0, 9, 9, 8'h00);
    set_error(1, 20, 36, 8'h00);
    force_paths(8, 8, 16'h0000);
    force_paths(10, 10, 16'h0003);
    for (int step = 0; step < 15 && !reverted; step++) begin
      wait_cycles(FRAME_CYCLES / 3);
      reverted = 1'b1;
      foreach (wtr_seen[path])
        if (path == 5 || path == 8 || path == 9) begin
          reg_read(ADDRESS_PATH_STATUS + 10'(path), data);
          if (data[WTR_RUNNING])
            wtr_seen[path] = 1'b1;
          if (data[ACTIVE_B])
            reverted = 1'b0;
        end
    end
    foreach (wtr_seen[path])
      if ((path == 5 || path == 8 || path == 9) && !wtr_seen[path])
        fail($sformatf("revertive: wait-to-restore never seen running on path %0d", path));
    expect_path_status(5, 16'h0C21, 16'h0000, "revertive after wait-to-restore");
    expect_path_status(8, 16'h0C21, 16'h0000, "revertive after wait-to-restore");
    expect_path_status(9, 16'h0C21, 16'h0000, "revertive after wait-to-restore");
    expect_path_status(10, 16'h0401, 16'h0401, "revertive, PATH_CONTROL 3 acts as automatic");
    expect_reg(ADDRESS_PATH_CONTROL + 10'd10, 16'hFFFF, 16'h0003, "PATH_CONTROL 10");
    expect_path_status(20, 16'h4001, 16'h0000, "revertive, SF on B cleared");
    for (int path = 33; path <= 36; path++)
      expect_path_status(path, 16'hFF01, 16'h0000, "revertive, errors on B cleared");

    // non-revertive: A of path 6 recovers, and B stays
    watch_on = 1'b0;
    reg_write_value(ADDRESS_CONTROL, 16'h0000);
    set_error(0, 6, 6, 8'h00);
    mark_words(words_before_mark);
    wait_frame(frame_now() + 4);
    expect_path_status(6, 16'h0C21, 16'h0001, "non-revertive, stays on B");
    expect_path_status(10, 16'h0021, 16'h0001, "non-revertive, stays on B");
    for (int path = 0; path < PATHS; path++)
      if (path != 10)
        expect_path_status(path, 16'hFF00, 16'h0000, "non-revertive, no condition left");
    expect_progress(0, PATHS - 1, words_before_mark, 2, "revertive");
    expect_no_hits("revertive");
  endtask

  // a register port reset while a request is open, and the next request raised as it is released
  task automatic reg_port_reset(input bit write, input logic [9:0] address, input logic [15:0] value,
                                input int cycles, input bit after_ack);
    while (port_busy) @(negedge reg_clk);
    port_busy = 1'b1;
    @(negedge reg_clk);
    request_open = 1'b1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    if (after_ack)
      while (!reg_ack) @(negedge reg_clk);
    else
      repeat (cycles) @(negedge reg_clk);
    #(4.1);
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = ADDRESS_ID;
    repeat (4) @(negedge reg_clk);
    reg_req = 1'b0;
    @(negedge reg_clk);
    request_open = 1'b0;
    #(3.7);
    reg_rst_n = 1'b1;
    port_busy = 1'b0;
    start_at_once = 1'b1;
  endtask

  task automatic test_resets();
    logic [15:0] data;
    int words;
    // B is earlier on paths 0 to 7, so they start on B and keep it once it is selected
    set_pointers(0, PATHS - 1, 50, 4, 12);
    for (int path = 0; path < 8; path++)
      pointer[1][path] = pointer[0][path] - 12;
    start_copies(21);
    wait_frame(STEADY_FRAME - 1, 6000);
    force_paths(0, 7, 16'h0002);
    wait_frame(STEADY_FRAME + 1, 4000);
    for (int path = 0; path < 8; path++)
      expect_path_status(path, 16'h0001, 16'h0001, "resets, B selected");

    // register port resets in mid-traffic
    reg_write_value(ADDRESS_WTR_LOW, 16'h00FF);
    reg_port_reset(1'b1, ADDRESS_WTR_LOW, 16'hFF00, 3, 1'b0);
    reg_read(ADDRESS_WTR_LOW, data);
    if (data != 16'h00FF && data != 16'hFF00)
      fail($sformatf("WTR_LOW reads %04h after a write cut by a register port reset", data));
    reg_port_reset(1'b1, ADDRESS_SD_WINDOW, 16'h0123, 0, 1'b1);
    expect_reg(ADDRESS_SD_WINDOW, 16'hFFFF, 16'h0123, "write acknowledged before a register port reset");
    reg_port_reset(1'b0, ADDRESS_ID, 16'h0000, 7, 1'b0);
    expect_reg(ADDRESS_ID, 16'hFFFF, 16'h5053, "ID after a register port reset");
    for (int path = 0; path < 8; path++)
      expect_path_status(path, 16'h0001, 16'h0001, "resets, B kept over register port resets");
    expect_reg(ADDRESS_PATH_CONTROL, 16'hFFFF, 16'h0002, "PATH_CONTROL kept over register port resets");
    expect_no_hits("resets, register port resets");

    // core reset in mid-traffic with B selected, and a read waiting through it
    wait_frame(STEADY_FRAME + 1, 8000);
    fork
      core_reset_pulse(1000.0);
      begin
        #(100.0);
        ack_timeout = 200;
        expect_reg(ADDRESS_SD_WINDOW, 16'hFFFF, 16'h0320, "read held over a core reset");
        ack_timeout = 80;
      end
    join
    expect_reg(ADDRESS_CONTROL, 16'hFFFF, 16'h0001, "CONTROL after core reset");
    expect_reg(ADDRESS_WTR_LOW, 16'hFFFF, 16'h9F00, "WTR_LOW after core reset");
    for (int path = 0; path < 8; path++)
      expect_reg(ADDRESS_PATH_CONTROL + 10'(path), 16'hFFFF, 16'h0000, "PATH_CONTROL after core reset");
    wait_init_done();
    mark_words(words_before_mark);

    // pointers are taken again in frame 7, and A joins at its eighth pair and takes over from B
    wait_frame(STEADY_FRAME + 4 + CONFIRM_PAIRS, 6000);
    expect_progress(0, PATHS - 1, words_before_mark, 1, "resets, traffic after core reset");
    for (int path = 0; path < 8; path++)
      expect_path_status(path, 16'h000D, 16'h000C, "resets, A active after core reset");

    // test mode takes both resets from the pins
    test_mode = 1'b1;
    words = total_words;
    reg_write_value(ADDRESS_SF_WINDOW, 16'h0005);
    expect_reg(ADDRESS_SF_WINDOW, 16'hFFFF, 16'h0005, "write in test mode");
    wait_cycles(400);
    if (total_words - words < 200)
      fail($sformatf("resets: %0d egress words in test mode", total_words - words));

    // register port reset in test mode, a request held through it, and a read at its release
    while (port_busy) @(negedge reg_clk);
    port_busy = 1'b1;
    reg_rst_n = 1'b0;
    request_open = 1'b1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDRESS_ID;
    repeat (30) @(negedge reg_clk);
    if (reg_ack)
      fail("resets: reg_ack during a register port reset in test mode");
    reg_req = 1'b0;
    @(negedge reg_clk);
    request_open = 1'b0;
    reg_rst_n = 1'b1;
    port_busy = 1'b0;
    start_at_once = 1'b1;
    expect_reg(ADDRESS_ID, 16'hFFFF, 16'h5053, "read at once after a register port reset in test mode");

    // core reset in test mode, which clears the registers at once
    core_reset_pulse(200.0);
    expect_reg(ADDRESS_SF_WINDOW, 16'hFFFF, 16'h0008, "read at once after a core reset in test mode");
    test_mode = 1'b0;

    // short core reset, and a write raised as it is released
    while (port_busy) @(negedge reg_clk);
    port_busy = 1'b1;
    core_reset_pulse(300.0);
    request_open = 1'b1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDRESS_SF_WINDOW;
    reg_wdata = 16'h0005;
    while (!reg_ack) @(negedge reg_clk);
    reg_req = 1'b0;
    while (reg_ack) @(negedge reg_clk);
    request_open = 1'b0;
    port_busy = 1'b0;
    expect_reg(ADDRESS_SF_WINDOW, 16'hFFFF, 16'h0005, "write in the first cycle after core reset");
  endtask

  task automatic test_registers();
    logic [15:0] data;
    logic [15:0] previous;
    int sum [8];
    int burst_frame;
    logic [9:0] unmapped [17] = '{10'h009, 10'h00F, 10'h018, 10'h03F, 10'h070, 10'h07F, 10'h0B0, 10'h0BF,
                                  10'h0F0, 10'h0FF, 10'h100, 10'h141, 10'h201, 10'h3FF, 10'h142, 10'h243,
                                  10'h344};

    // reset values
    expect_reg(ADDRESS_ID, 16'hFFFF, 16'h5053, "ID");
    expect_reg(ADDRESS_CONTROL, 16'hFFFF, 16'h0001, "CONTROL reset");
    expect_reg(ADDRESS_WTR_LOW, 16'hFFFF, 16'h9F00, "WTR_LOW reset");
    expect_reg(ADDRESS_WTR_HIGH, 16'hFFFF, 16'h0024, "WTR_HIGH reset");
    expect_reg(ADDRESS_SF_WINDOW, 16'hFFFF, 16'h0008, "SF_WINDOW reset");
    expect_reg(ADDRESS_SF_THRESHOLD, 16'hFFFF, 16'h0010, "SF_THRESHOLD reset");
    expect_reg(ADDRESS_SD_WINDOW, 16'hFFFF, 16'h0320, "SD_WINDOW reset");
    expect_reg(ADDRESS_SD_THRESHOLD, 16'hFFFF, 16'h0028, "SD_THRESHOLD reset");
    wait_init_done();
    expect_reg(ADDRESS_STATUS, 16'hFFFF, 16'h0001, "STATUS with idle ports");
    for (int bank = 0; bank < 8; bank++)
      expect_reg(ADDRESS_OVERRUN_COUNT + 10'(bank), 16'hFFFF, 16'h0000, "OVERRUN_COUNT reset");
    for (int path = 0; path < PATHS; path += 5) begin
      expect_reg(ADDRESS_PATH_CONTROL + 10'(path), 16'hFFFF, 16'h0000, "PATH_CONTROL reset");
      expect_reg(ADDRESS_PATH_STATUS + 10'(path), 16'h00FF, 16'h0000, "PATH_STATUS reset");
      expect_reg(ADDRESS_PATH_DELAY + 10'(path), 16'hFFFF, 16'h0000, "PATH_DELAY reset");
    end

    // read and write
    reg_write_value(ADDRESS_CONTROL, 16'hFFFE);
    expect_reg(ADDRESS_CONTROL, 16'hFFFF, 16'h0000, "CONTROL write");
    reg_write_value(ADDRESS_CONTROL, 16'hFFFF);
    expect_reg(ADDRESS_CONTROL, 16'hFFFF, 16'h0001, "CONTROL write");
    reg_write_value(ADDRESS_WTR_LOW, 16'hA5A5);
    expect_reg(ADDRESS_WTR_LOW, 16'hFFFF, 16'hA5A5, "WTR_LOW write");
    reg_write_value(ADDRESS_WTR_HIGH, 16'hFFFF);
    expect_reg(ADDRESS_WTR_HIGH, 16'hFFFF, 16'h00FF, "WTR_HIGH write");
    reg_write_value(ADDRESS_SF_WINDOW, 16'h1234);
    reg_write_value(ADDRESS_SF_THRESHOLD, 16'hFEDC);
    reg_write_value(ADDRESS_SD_WINDOW, 16'h0F0F);
    reg_write_value(ADDRESS_SD_THRESHOLD, 16'hF0F0);
    expect_reg(ADDRESS_SF_WINDOW, 16'hFFFF, 16'h1234, "SF_WINDOW write");
    expect_reg(ADDRESS_SF_THRESHOLD, 16'hFFFF, 16'hFEDC, "SF_THRESHOLD write");
    expect_reg(ADDRESS_SD_WINDOW, 16'hFFFF, 16'h0F0F, "SD_WINDOW write");
    expect_reg(ADDRESS_SD_THRESHOLD, 16'hFFFF, 16'hF0F0, "SD_THRESHOLD write");
    reg_write_value(ADDRESS_PATH_CONTROL, 16'hFFFF);
    reg_write_value(ADDRESS_PATH_CONTROL + 10'd47, 16'h0002);
    expect_reg(ADDRESS_PATH_CONTROL, 16'hFFFF, 16'h0003, "PATH_CONTROL write");
    expect_reg(ADDRESS_PATH_CONTROL + 10'd47, 16'hFFFF, 16'h0002, "PATH_CONTROL write");

    // read-only and unmapped addresses
    reg_write_value(ADDRESS_ID, 16'h1111);
    reg_write_value(ADDRESS_STATUS, 16'hFFFF);
    reg_write_value(ADDRESS_OVERRUN_COUNT, 16'hFFFF);
    reg_write_value(ADDRESS_PATH_STATUS + 10'd5, 16'hFFFF);
    reg_write_value(ADDRESS_PATH_DELAY + 10'd5, 16'hFFFF);
    reg_write_value(ADDRESS_PATH_DELAY + 10'd46, 16'h0002);
    expect_reg(ADDRESS_ID, 16'hFFFF, 16'h5053, "ID after a write");
    expect_reg(ADDRESS_STATUS, 16'hFFFF, 16'h0001, "STATUS after a write");
    expect_reg(ADDRESS_OVERRUN_COUNT, 16'hFFFF, 16'h0000, "OVERRUN_COUNT after a write");
    expect_reg(ADDRESS_PATH_STATUS + 10'd5, 16'h00FF, 16'h0000, "PATH_STATUS after a write");
    expect_reg(ADDRESS_PATH_DELAY + 10'd5, 16'hFFFF, 16'h0000, "PATH_DELAY after a write");
    foreach (unmapped[i])
      reg_write_value(unmapped[i], 16'hFFFF);
    foreach (unmapped[i])
      expect_reg(unmapped[i], 16'hFFFF, 16'h0000, "unmapped address");
    expect_reg(ADDRESS_CONTROL, 16'hFFFF, 16'h0001, "CONTROL after unmapped writes");
    expect_reg(ADDRESS_WTR_LOW, 16'hFFFF, 16'hA5A5, "WTR_LOW after unmapped writes");
    expect_reg(ADDRESS_SF_WINDOW, 16'hFFFF, 16'h1234, "SF_WINDOW after unmapped writes");
    for (int path = 0; path < PATHS; path++) begin
      reg_write_value(ADDRESS_PATH_DELAY + 10'(path), 16'h0001);
      reg_write_value(10'h140 + 10'(path), 16'h0002);
      reg_write_value(10'h240 + 10'(path), 16'h0001);
    end
    for (int path = 0; path < PATHS; path++)
      expect_reg(ADDRESS_PATH_CONTROL + 10'(path), 16'hFFFF, path == 0 ? 16'h0003 : path == PATHS - 1 ? 16'h0002 : 16'h0000,
                 "PATH_CONTROL after writes of other addresses");
    expect_reg(ADDRESS_PATH_CONTROL + 10'd46, 16'hFFFF, 16'h0000, "PATH_CONTROL 46 after a write of PATH_DELAY 46");
    expect_reg(ADDRESS_PATH_DELAY + 10'd46, 16'hFFFF, 16'h0000, "PATH_DELAY 46 after a write");

    // defaults back, then traffic
    reg_write_value(ADDRESS_WTR_LOW, 16'h9F00);
    reg_write_value(ADDRESS_WTR_HIGH, 16'h0024);
    reg_write_value(ADDRESS_SF_WINDOW, 16'h0008);
    reg_write_value(ADDRESS_SF_THRESHOLD, 16'h0010);
    reg_write_value(ADDRESS_SD_WINDOW, 16'h0320);
    reg_write_value(ADDRESS_SD_THRESHOLD, 16'h0028);
    reg_write_value(ADDRESS_PATH_CONTROL, 16'h0000);
    reg_write_value(ADDRESS_PATH_CONTROL + 10'd47, 16'h0000);
    set_pointers(0, PATHS - 1, 60, 5, 160);
    start_copies(21);
    wait_frame(JOINED_FRAME);
    expect_reg(ADDRESS_STATUS, 16'hFFFF, 16'h0019, "STATUS with traffic");
    for (int path = 0; path < PATHS; path += 2)
      expect_path_status(path, 16'hFFFF, 16'h000C, "registers with traffic");
    for (int path = 1; path < PATHS; path += 6)
      expect_delay(path, 40, 1'b1, 1'b1);

    // status read while a switch takes place
    reg_write_value(ADDRESS_PATH_CONTROL, 16'h0002);
    previous = 16'h000C;
    while (!previous[0] && (frame_now() < JOINED_FRAME + 2 || word_index[0] < 4000)) begin
      reg_read(ADDRESS_PATH_STATUS, data);
      if ((data & 16'hFFD0) != 0 || data[3:2] != 2'b11 || (previous[0] && !data[0]) || (data[0] && !data[1]))
        fail($sformatf("PATH_STATUS 0 reads %04h after %04h during a switch", data, previous));
      previous = data;
    end
    if ((previous & 16'hFFDF) != 16'h000F)
      fail($sformatf("PATH_STATUS 0 reads %04h after the switch to B", previous));

    // B sends one frame with all its idle cycles first, which is outside the placement that the ports allow and
    // adds about 52 words to its lag of 40, so A comes to hold 80 unsent words on every path and B leaves before A
    // overruns, while bank 0 is read back to back
    // path 0, where B is active, may finish its SPE with fill
    permit(0, 0, 1'b1, 1'b1, 1'b1, 1'b1);
    for (int bank = 0; bank < 8; bank++)
      sum[bank] = 0;
    burst_request[1] = 1'b1;
    while (!burst_active[1]) @(negedge clk);
    burst_frame = frame_count[1] - frame_base + 1;
    while (burst_active[1]) begin
      reg_read(ADDRESS_OVERRUN_COUNT, data);
      sum[0] += int'(data);
    end
    wait_cycles(3000);
    for (int round = 0; round < 2; round++)
      for (int bank = 0; bank < 8; bank++) begin
        reg_read(ADDRESS_OVERRUN_COUNT + 10'(bank), data);
        sum[bank] += int'(data);
      end
    for (int bank = 0; bank < 8; bank++)
      if (sum[bank] != 0)
        fail($sformatf("OVERRUN_COUNT %0d summed to %0d, expected 0", bank, sum[bank]));
    for (int path = 1; path < PATHS; path++)
      expect_path_status(path, 16'h001D, 16'h0014, "registers, B left before an overrun");
    wait_cycles(FRAME_CYCLES / 2);
    permit(0, 0, 1'b0, 1'b0, 1'b0, 1'b0);
    mark_words(words_before_mark);
    wait_cycles(FRAME_CYCLES);
    expect_progress(0, PATHS - 1, words_before_mark, 1, "registers, traffic after the burst");

    // B pairs at its old delay from the frame after the burst, and rejoins at the eighth pair
    wait_frame(burst_frame + CONFIRM_PAIRS + 1);
    for (int path = 1; path < PATHS; path += 2)
      expect_path_status(path, 16'h001D, 16'h000C, "registers, B rejoined after the burst");
    expect_no_hits("registers", 0, 0);
  endtask

  task automatic test_pointers();
    logic [15:0] data;

    // A justifies the first eight and B, forced active, the last eight, each four increments then four decrements
    int justified [16] = '{12, 13, 14, 15, 16, 17, 18, 19, 20, 29, 22, 23, 24, 25, 26, 27};
    int offsets [16] = '{0, 30, 600, 781, 782, 87, 522, 1, 0, 300, 700, 86, 782, 450, 174, 1};
    int forced [10] = '{20, 22, 23, 24, 25, 26, 27, 29, 31, 44};
    set_pointers(0, PATHS - 1, 40, 9, 16);
    foreach (justified[i]) begin
      pointer[0][justified[i]] = offsets[i];
      pointer[1][justified[i]] = offsets[i];
    end
    foreach (forced[i])
      reg_write_value(ADDRESS_PATH_CONTROL + 10'(forced[i]), 16'h0002);
    start_copies(21);

    // invalid pointers on B of path 8 from frame 3 keep its offset, so B still joins, and the eighth in
    // frame 10 is loss of pointer
    wait_frame(STEADY_FRAME);
    invalid_on[1][8] = 1'b1;

    // every event below comes once both copies are waited for, and the justified and forced paths are watched
    // two frames later, as offsets near 782 start late
    wait_frame(JOINED_FRAME);
    watch_reset(16'hFF13, 16'h000C);
    foreach (justified[i]) begin
      watch_forbidden[justified[i]] = '0;
      watch_required[justified[i]] = '0;
    end
    foreach (forced[i]) begin
      watch_forbidden[forced[i]] = '0;
      watch_required[forced[i]] = '0;
    end
    foreach (watch_required[path])
      if (path inside {[5:10], 21})
        watch_required[path] = '0;
    watch_forbidden[6] = 16'hFF12;
    watch_forbidden[7] = 16'h0F03;
    watch_forbidden[8] = 16'h0F03;
    watch_forbidden[9] = 16'hF000;
    watch_forbidden[10] = 16'hFF00;
    watch_on = 1'b1;

    // new pointers and AIS-P in frame 10, and an increment on A of path 31
    pending_action[1][5] = POINTER_NEW;
    pending_pointer[1][5] = pointer[1][5] + 40;
    pending_action[1][21] = POINTER_NEW;
    pending_pointer[1][21] = pointer[1][21] + 40;
    pending_action[0][6] = POINTER_NEW;
    pending_pointer[0][6] = pointer[0][6] - 40;
    permit(6, 6, 1'b0, 1'b0, 1'b1, 1'b0);
    ais_on[1][7] = 1'b1;
    ais_on[0][9] = 1'b1;
    permit(9, 9, 1'b1, 1'b1, 1'b1, 1'b1);
    // on path 10 the copy whose new J1 comes first leaves, and A, the earlier, is active, so fill ends that SPE
    pending_action[0][10] = POINTER_NEW;
    pending_pointer[0][10] = pointer[0][10] - 60;
    pending_action[1][10] = POINTER_NEW;
    pending_pointer[1][10] = pointer[1][10] - 60;
    permit(10, 10, 1'b1, 1'b1, 1'b1, 1'b0);
    pending_action[0][31] = POINTER_INCREMENT;

    // seven invalid pointers are no loss of pointer, the eighth is
    wait_frame(JOINED_FRAME, 3000);
    reg_read(ADDRESS_PATH_STATUS + 10'd8, data);
    if (data[LOP_B] || !data[WAITED_B])
      fail($sformatf("pointers, seven invalid pointers on B: PATH_STATUS 8 reads %04h", data));
    wait_frame(JOINED_FRAME, 5000);
    reg_read(ADDRESS_PATH_STATUS + 10'd8, data);
    if (!data[LOP_B] || data[WAITED_B])
      fail($sformatf("pointers, LOP-P on B: PATH_STATUS 8 reads %04h", data));
    invalid_on[1][8] = 1'b0;

    // AIS-P only on the third frame of all ones
    for (int frame = 0; frame < 2; frame++) begin
      wait_frame(JOINED_FRAME + frame, 6000);
      expect_path_status(7, 16'h1000, 16'h0000, $sformatf("pointers, %0d frames of all ones on B", frame + 1));
      expect_path_status(9, 16'h0100, 16'h0000, $sformatf("pointers, %0d frames of all ones on A", frame + 1));
    end

    // a decrement two frames after an increment is no justification, so A of path 31 loses its SPE and leaves
    wait_frame(JOINED_FRAME + 2);
    pending_action[0][31] = POINTER_DECREMENT;

    // late starters watched too
    foreach (justified[i]) begin
      watch_forbidden[justified[i]] = i < 8 ? 16'hFF13 : 16'hFF10;
      watch_required[justified[i]] = i < 8 ? 16'h000C : 16'h000F;
    end
    foreach (forced[i]) begin
      watch_forbidden[forced[i]] = forced[i] == 31 ? 16'hF000 : 16'hFF10;
      watch_required[forced[i]] = forced[i] == 31 ? 16'h0003 : 16'h000F;
    end
    wait_frame(JOINED_FRAME + 2, 6000);
    expect_path_status(7, 16'h1008, 16'h1000, "pointers, AIS-P on B");
    expect_path_status(9, 16'h0104, 16'h0100, "pointers, AIS-P on A");
    if (short_spes[10] < 1)
      fail("pointers: path 10 shows no SPE cut short by its new pointer");
    if (fill_spes[6] != 1)
      fail($sformatf("pointers: path 6 had %0d SPEs with fill", fill_spes[6]));
    permit(6, 6, 1'b0, 1'b0, 1'b0, 1'b0);
    permit(10, 10, 1'b0, 1'b0, 1'b0, 1'b0);

    // justifications on every lane of both copies, more than three frames after the offsets were taken,
    // and the AIS-P exits, with valid pointers from frame 13
    wait_frame(JOINED_FRAME + 3);
    pending_action[0][1] = POINTER_INCREMENT;
    pending_action[1][2] = POINTER_DECREMENT;
    pending_action[0][3] = POINTER_INCREMENT;
    pending_action[1][3] = POINTER_INCREMENT;
    pending_action[0][4] = POINTER_DECREMENT;
    foreach (justified[i])
      pending_action[i < 8 ? 0 : 1][justified[i]] = i % 8 < 4 ? POINTER_INCREMENT : POINTER_DECREMENT;
    expect_path_status(9, 16'h0101, 16'h0101, "pointers, B active with AIS-P on A");
    ais_on[1][7] = 1'b0;
    ais_on[0][9] = 1'b0;

    // the copies that took a new pointer in frame 10 rejoin at the eighth pair
    wait_frame(JOINED_FRAME + CONFIRM_PAIRS, 6000);
    permit(9, 9, 1'b0, 1'b0, 1'b0, 1'b0);
    expect_path_status(5, 16'h200C, 16'h000C, "pointers, B rejoined after a new pointer");
    expect_path_status(21, 16'h200C, 16'h000C, "pointers, B rejoined after a new pointer");
    expect_delay(5, 14, 1'b1, 1'b1);
    expect_path_status(6, 16'h000C, 16'h000C, "pointers, A rejoined after a new pointer");
    expect_delay(6, 14, 1'b1, 1'b1);
    expect_left(5, 1, "pointers, new pointer on B");
    expect_left(21, 1, "pointers, new pointer on B");
    expect_left(6, 0, "pointers, new pointer on A");
    for (int path = 1; path <= 4; path++)
      expect_path_status(path, 16'h001D, 16'h000C, "pointers, justifications");
    foreach (justified[i])
      expect_path_status(justified[i], 16'h001F, i < 8 ? 16'h000C : 16'h000F, "pointers, justifications");

    // a second justification on path 4
    wait_frame(JOINED_FRAME + CONFIRM_PAIRS + 1);
    pending_action[0][4] = POINTER_INCREMENT;

    // B of path 8 has pointers from frame 13 and rejoins in frame 20, and the copies out of AIS-P and
    // A of path 31 have them from frame 15 and rejoin in frame 22
    mark_words(words_before_mark);
    wait_frame(JOINED_FRAME + 5 + CONFIRM_PAIRS);
    watch_on = 1'b0;
    expect_path_status(8, 16'h2008, 16'h0008, "pointers, B out of LOP-P");
    expect_path_status(7, 16'h1008, 16'h0008, "pointers, B out of AIS-P");
    expect_path_status(9, 16'h0105, 16'h0005, "pointers, A out of AIS-P");
    expect_path_status(4, 16'h001D, 16'h000C, "pointers, second justification");
    expect_path_status(31, 16'h001F, 16'h000F, "pointers, A rejoined after a new pointer");
    expect_left(31, 0, "pointers, decrement within three frames of an increment");
    expect_left(7, 1, "pointers, AIS-P on B");
    expect_left(8, 1, "pointers, LOP-P on B");
    expect_left(9, 0, "pointers, AIS-P on A");
    if (watch_rounds < 20)
      fail($sformatf("pointers: PATH_STATUS watched in %0d rounds only", watch_rounds));
    expect_progress(0, PATHS - 1, words_before_mark, 2, "pointers");
    for (int path = 0; path < PATHS; path++)
      if (path != 9 && path != 10 && hit_events[path] != 0)
        fail($sformatf("pointers: path %0d had %0d hits", path, hit_events[path]));
  endtask

  // B's line is cut when the core reset ends, so every path starts on A alone, and a new pointer on A cuts its SPE
  // on two paths a lane, where A goes on at its J1 at the new offset
  task automatic test_lone_copy();
    int cut [8] = '{0, 5, 10, 15, 24, 29, 34, 39};
    int short_expected [PATHS] = '{default: 0};
    set_pointers(0, PATHS - 1, 50, 5, 12);
    start_copies(21);
    wait_frame(STEADY_FRAME);
    watch_reset(16'h0F0B, 16'h0004);
    foreach (cut[i])
      watch_required[cut[i]] = '0;
    watch_on = 1'b1;
    mark_words(words_before_mark);

    // new pointer on A, 40 bytes early, in frame 4
    wait_frame(STEADY_FRAME + 1);
    foreach (cut[i]) begin
      pending_pointer[0][cut[i]] = pointer[0][cut[i]] - 40;
      pending_action[0][cut[i]] = POINTER_NEW;
      permit(cut[i], cut[i], 1'b0, 1'b1, 1'b0, 1'b0);
    end
    expect_progress(0, PATHS - 1, words_before_mark, 1, "lone_copy, A alone");
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h4F0F, 16'h4004, "lone_copy, A alone");
    expect_reg(ADDRESS_STATUS, 16'h001F, 16'h001D, "lone_copy STATUS");

    // the cut SPE ends short, and the next starts at the new J1 with the next serial number
    wait_frame(STEADY_FRAME + 2);
    permit(0, PATHS - 1, 1'b0, 1'b0, 1'b0, 1'b0);
    foreach (cut[i])
      short_expected[cut[i]] = 1;
    for (int path = 0; path < PATHS; path++)
      if (short_spes[path] != short_expected[path] || hit_events[path] != short_spes[path] || fill_spes[path] != 0)
        fail($sformatf("lone_copy: path %0d had %0d short SPEs, %0d hits and %0d SPEs with fill", path,
                       short_spes[path], hit_events[path], fill_spes[path]));
    foreach (cut[i])
      expect_path_status(cut[i], 16'h0F0F, 16'h0004, "lone_copy, A back after its new pointer");
    mark_words(words_before_mark);
    wait_frame(STEADY_FRAME + 3);
    watch_on = 1'b0;
    expect_progress(0, PATHS - 1, words_before_mark, 1, "lone_copy, after the new pointer");
    if (watch_rounds < 8)
      fail($sformatf("lone_copy: PATH_STATUS watched in %0d rounds only", watch_rounds));
  endtask

  // A's line is cut when the core reset ends, and A is forced and so pending on every path, where both copies write
  // their first J1 in the same cycle; B must start at that J1 on every path
  task automatic test_start_copy();
    for (int path = 0; path < PATHS; path++) begin
      pointer[0][path] = 40 + 7 * path;
      pointer[1][path] = pointer[0][path];
    end
    force_paths(0, PATHS - 1, 16'h0001);
    start_copies(0);
    wait_frame(STEADY_FRAME);
    mark_words(words_before_mark);
    for (int path = 0; path < PATHS; path++)
      if (first_serial[path] != sequence_base[1] + 2)
        fail($sformatf("start_copy: path %0d started with SPE %0d, expected %0d", path, first_serial[path],
                       sequence_base[1] + 2));
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h040F, 16'h0409, "start_copy, B alone");
    expect_reg(ADDRESS_STATUS, 16'h001F, 16'h001B, "start_copy STATUS");
    wait_frame(STEADY_FRAME + 1);
    expect_progress(0, PATHS - 1, words_before_mark, 1, "start_copy");
    expect_no_hits("start_copy");
  endtask

  // B's line is cut until frame 3 while A runs alone, and B is then 63 words later on paths 0 to 23 and 67 on
  // 24 to 47, so it joins at its eighth matching pair, in frame 10
  // a B3 byte that B received before its fault must not be compared: the last one is wrong on paths 32 to 39,
  // so their first pair must take the B3 bytes of its own SPEs, and the three after it are wrong on 40 to 47,
  // so their first pair must count as a mismatch, and the fourth fails the pairing
  // B 67 words behind A, the reach; a B3 byte of B's that fails one pair in frame 2, 3, 4 or 5, by groups of 12
  // paths, makes B join one to four SPEs later, so that its J1 stands at four places of its bank, 26 words apart;
  // where that place plus the 67 words that A was read past its own J1 goes beyond 127, the join's sum needs a ninth bit
  localparam int JOIN_WRAP_DELAY_BYTES = 268;

  bit join_wrap_seen [PATHS];

  // B, once seen waited for, must stay so: a join on the wrong word leaves B at A's next last word
  task automatic join_wrap_poll(int until_frame);
    logic [15:0] data;
    while (frame_now() < until_frame)
      for (int path = 0; path < PATHS; path++) begin
        reg_read(ADDRESS_PATH_STATUS + 10'(path), data);
        if (data[WAITED_B])
          join_wrap_seen[path] = 1'b1;
        else if (join_wrap_seen[path])
          fail($sformatf("join_wrap: B of path %0d left after it joined, PATH_STATUS reads %04h", path, data));
      end
  endtask

  task automatic test_join_wrap();
    for (int path = 0; path < PATHS; path++) begin
      pointer[0][path] = 30 + 8 * path;
      pointer[1][path] = pointer[0][path] + JOIN_WRAP_DELAY_BYTES;
      join_wrap_seen[path] = 1'b0;
    end
    for (int group = 0; group < 4; group++)
      set_b3(1, 12 * group, 12 * group + 11, 2 + group, 2 + group, 8'h01, 0);
    start_copies(0);

    // every B joins at its eighth matching pair, and is forced once all have joined
    join_wrap_poll(JOINED_FRAME + 6);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001C, 16'h000C, "join_wrap, B joined");
    force_paths(0, PATHS - 1, 16'h0002);
    mark_words(words_before_mark);

    // a switch to B at the next SPE start, with no hit, and B still waited for a frame later
    join_wrap_poll(JOINED_FRAME + 8);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001F, 16'h000F, "join_wrap, switched to B");
    expect_progress(0, PATHS - 1, words_before_mark, 2, "join_wrap");
    expect_no_hits("join_wrap");
  endtask

  task automatic test_late_join();
    for (int path = 0; path < PATHS; path++) begin
      pointer[0][path] = 30 + 2 * path;
      pointer[1][path] = pointer[0][path] + (path < 24 ? 252 : 268);
    end
    set_b3(1, 32, 39, 2, 2, 8'h01, 0);
    set_b3(1, 40, 47, 3, 5, 8'h01, 0);
    line_defect[1] = 1'b1;
    start_copies(21);

    // the last B3 of B's frame 2 has come when its defect ends, and its next J1 has not
    wait_frame(STEADY_FRAME, 1500);
    line_defect[1] = 1'b0;
    watch_reset(16'h000B, 16'h0004);
    watch_on = 1'b1;

    wait_frame(STEADY_FRAME + 4);
    for (int path = 40; path < PATHS; path++)
      expect_path_status(path, 16'h001F, 16'h0014, "late_join, four mismatches after the fault");
    expect_confirmed(40, PATHS - 1, 1'b0, "late_join, four mismatches after the fault");

    // seven matching pairs, frames 3 to 9, do not confirm the pairing
    wait_frame(JOINED_FRAME);
    watch_on = 1'b0;
    expect_confirmed(0, 39, 1'b0, "late_join, seven matching pairs");

    // the eighth does, and B is forced at once
    wait_frame(JOINED_FRAME, 9000);
    force_paths(0, 39, 16'h0002);
    wait_frame(JOINED_FRAME + 1, 1500);
    for (int path = 0; path < 40; path++)
      expect_path_status(path, 16'h001C, 16'h000C, "late_join, B joined");
    for (int path = 0; path < 40; path += 3)
      expect_delay(path, path < 24 ? 63 : 67, 1'b1, 1'b1);
    for (int path = 40; path < PATHS; path++)
      expect_path_status(path, 16'h001D, 16'h0014, "late_join, B still out after four mismatches");

    // a switch to B and back, each within two frames of its write
    wait_frame(JOINED_FRAME + 3);
    for (int path = 0; path < 40; path++)
      expect_path_status(path, 16'h001F, 16'h000F, "late_join, switched to B");
    force_paths(0, 39, 16'h0001);
    mark_words(words_before_mark);
    wait_frame(JOINED_FRAME + 5);
    for (int path = 0; path < 40; path++)
      expect_path_status(path, 16'h001F, 16'h000C, "late_join, switched back to A");
    expect_progress(0, PATHS - 1, words_before_mark, 1, "late_join");
    expect_no_hits("late_join");
  endtask

  // both copies waited for on every path, B 66 words later on even paths and within 8 words of A, at delays of either
  // sign, on odd ones, and the selection forced to B and back in every frame, so that switches meet writes to the
  // pending copy's bank; the even paths are as overrun_guard needs them, so that it can go on from here
  task automatic test_switch_busy();
    for (int path = 0; path < PATHS; path++) begin
      pointer[0][path] = 20 + 6 * path;
      pointer[1][path] = pointer[0][path] + (path % 2 == 0 ? 264 : (path * 13) % 61 - 30);
    end
    start_copies(21);
    wait_frame(JOINED_FRAME);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001C, 16'h000C, "switch_busy, both waited for");
    for (int round = 0; round < 4; round++) begin
      wait_frame(JOINED_FRAME + round);
      if (round == 1) begin
        watch_reset(16'hFF10, 16'h000C);
        watch_on = 1'b1;
      end
      force_paths(0, PATHS - 1, round % 2 == 0 ? 16'h0002 : 16'h0001);
    end
    wait_frame(JOINED_FRAME + 5);
    watch_on = 1'b0;
    for (int path = 0; path < PATHS; path++) begin
      if (!watch_high_seen[path][ACTIVE_B] || !watch_low_seen[path][ACTIVE_B])
        fail($sformatf("switch_busy: path %0d was not seen active on both copies", path));
      expect_path_status(path, 16'h001F, 16'h000C, "switch_busy, back on A");
    end
    expect_no_hits("switch_busy");
  endtask

  // both copies waited for, A leading, B 66 words later on even paths and 10 on odd ones; B first drifts about
  // 22 words later within two frames, which takes the even paths beyond reach, and then stops sending before its
  // line defect rises, which takes the odd paths there too; A goes on without a hit and nothing overruns
  // going on from switch_busy, the odd paths start within 8 words of A, B earlier on some, and the drift leaves them
  // within reach too
  task automatic test_overrun_guard();
    int difference;
    if (!continued) begin
      for (int path = 0; path < PATHS; path++) begin
        pointer[0][path] = 20 + 6 * path;
        pointer[1][path] = pointer[0][path] + (path % 2 == 0 ? 264 : 40);
      end
      start_copies(21);
    end else begin
      force_paths(0, PATHS - 1, 16'h0000);
    end
    wait_frame(JOINED_FRAME);
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001F, 16'h000C, "overrun_guard, both waited for");
    // the delay in words from the pointers, where a copy less than a word later may be either
    for (int path = 0; path < PATHS; path += 3) begin
      difference = pointer[1][path] - pointer[0][path];
      if (difference > -4 && difference < 4)
        expect_reg(ADDRESS_PATH_DELAY + 10'(path), 16'h80FE, 16'h8000, "overrun_guard, copies less than a word apart");
      else
        expect_delay(path, ((difference < 0 ? -difference : difference) + 2) / 4, difference > 0, 1'b1);
    end
    watch_reset(16'h0F03, 16'h0004);
    watch_on = 1'b1;

    // B's frames stretched by 900 cycles, 6.5%
    stretch[1] = 900;
    wait_frame(JOINED_FRAME + 2);
    stretch[1] = 0;
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001D, path % 2 == 0 ? 16'h0014 : 16'h000C, "overrun_guard after the drift");
    for (int path = 0; path < PATHS; path += 2)
      expect_reg(ADDRESS_PATH_DELAY + 10'(path), 16'h8000, 16'h0000, "overrun_guard, drifted beyond reach");
    for (int path = 1; path < PATHS; path += 6)
      expect_confirmed(path, path, 1'b0, "overrun_guard, matches at other delays");

    // B stops, and its defect rises once the odd paths have left it
    copy_gated[1] = 1'b1;
    wait_frame(JOINED_FRAME + 2, 9000);
    line_defect[1] = 1'b1;
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001D, 16'h0014, "overrun_guard, B stopped");
    mark_words(words_before_mark);

    // the odd paths drain 80 words each meanwhile, so a frame's progress is checked over a little more
    wait_frame(JOINED_FRAME + 4);
    watch_on = 1'b0;
    expect_progress(0, PATHS - 1, words_before_mark, 1, "overrun_guard, B cut");
    for (int path = 0; path < PATHS; path++)
      expect_path_status(path, 16'h001F, 16'h0014, "overrun_guard, B cut");
    for (int path = 1; path < PATHS; path += 6)
      expect_confirmed(path, path, 1'b0, "overrun_guard, B cut");
    expect_reg(ADDRESS_STATUS, 16'h0006, 16'h0004, "overrun_guard STATUS");
    for (int bank = 0; bank < 8; bank++)
      expect_reg(ADDRESS_OVERRUN_COUNT + 10'(bank), 16'hFFFF, 16'h0000, "overrun_guard, OVERRUN_COUNT");
    expect_no_hits("overrun_guard");
  endtask

  // B3 bytes changed on one copy: once on A (paths 0 to 3) and on B (4 to 7), and three times in a row on B
  // (8 to 11), which restart the run but keep both copies waited for and a later switch hitless, and four times in
  // a row on B (12 to 19), which fails the pairing, with A active on 12 to 15 and B on 16 to 19
  // paths 20 to 31 are 100 us apart, so their nearest J1 lies 39 words away on the neighbouring SPE: B later on
  // 20 to 23 and 28 to 31, and earlier on 24 to 27, which start on B and are forced to keep it; on 20 to 27 B's B3
  // is that of the neighbouring SPE for seven pairs
  task automatic test_b3_errors();
    for (int path = 0; path < PATHS; path++) begin
      pointer[0][path] = 30 + 5 * path;
      pointer[1][path] = pointer[0][path] + (path < 32 ? 12 : -8);
    end
    for (int path = 20; path < 32; path++) begin
      pointer[0][path] = path inside {[24:27]} ? 700 + path : 40 + path;
      pointer[1][path] = pointer[0][path] + (path inside {[24:27]} ? -628 : 628);
    end
    set_b3(0, 0, 3, 10, 10, 8'h01, 0);
    set_b3(1, 4, 7, 10, 10, 8'h01, 0);
    set_b3(1, 8, 11, 10, 12, 8'h01, 0);
    set_b3(1, 12, 19, 10, 13, 8'h01, 0);
    set_b3(1, 20, 23, 2, 7, 8'h00, 1);
    set_b3(1, 24, 27, 3, 8, 8'h00, -1);
    force_paths(24, 27, 16'h0002);
    watch_paths_set(20, 31, 16'h0008, 16'h0000);
    watch_paths_set(24, 27, 16'h0004, 16'h0000);
    watch_on = 1'b1;
    start_copies(21);

    // A's first J1 finds no J1 of B within half an SPE, which fails the pairing at once, and no later pair
    // may confirm it
    wait_frame(STEADY_FRAME + 1);
    watch_paths_set(20, 31, 16'h0008, 16'h0010);
    watch_paths_set(24, 27, 16'h0004, 16'h0010);

    // seven pairs with equal B3 bytes, frames 2 to 8 of B on 20 to 23 and of A on 24 to 27
    wait_frame(JOINED_FRAME - 1, 7000);
    expect_confirmed(20, 31, 1'b0, "b3_errors, wrong pair");
    force_paths(16, 19, 16'h0002);

    wait_frame(JOINED_FRAME);
    for (int path = 0; path < PATHS; path++)
      if (path < 20 || path >= 32)
        expect_path_status(path, 16'h001C, 16'h000C, "b3_errors, both waited for");
    expect_confirmed(0, 19, 1'b1, "b3_errors, before the errors");
    watch_paths_set(0, 19, 16'hFF10, 16'h000C);
    watch_paths_set(32, PATHS - 1, 16'hFF10, 16'h000C);

    // the pairs of frame 11 compare the wrong B3 bytes of frame 10
    wait_frame(JOINED_FRAME + 2);
    expect_confirmed(0, 19, 1'b0, "b3_errors, after one mismatch");
    expect_confirmed(32, 35, 1'b1, "b3_errors, no mismatch");
    force_paths(0, 7, 16'h0002);

    // the fourth mismatch, in frame 14, fails the pairing on 12 to 19
    wait_frame(JOINED_FRAME + 4);
    watch_paths_set(12, 19, 16'h0000, 16'h0000);
    expect_confirmed(8, 11, 1'b0, "b3_errors, after three mismatches");
    for (int path = 0; path < 8; path++)
      expect_path_status(path, 16'h001F, 16'h000F, "b3_errors, switched to B after one mismatch");
    wait_frame(JOINED_FRAME + 5);
    watch_on = 1'b0;
    for (int path = 8; path < 12; path++)
      expect_path_status(path, 16'h001F, 16'h000C, "b3_errors, three mismatches");
    for (int path = 12; path < 16; path++)
      expect_path_status(path, 16'h001D, 16'h0014, "b3_errors, four mismatches with A active");
    for (int path = 16; path < 20; path++)
      expect_path_status(path, 16'h001D, 16'h0019, "b3_errors, four mismatches with B active");
    expect_confirmed(12, 19, 1'b0, "b3_errors, four mismatches");
    for (int path = 20; path < 32; path++) begin
      if (path inside {[24:27]})
        expect_path_status(path, 16'h001D, 16'h0019, "b3_errors, wrong pair");
      else
        expect_path_status(path, 16'h001D, 16'h0014, "b3_errors, wrong pair");
      expect_delay(path, 39, path inside {[24:27]}, 1'b0);
    end
    expect_no_hits("b3_errors");
  endtask

  // line defect of one copy in a single cycle, sampled the given number of edges after the edge that samples the last
  // byte of the J1 word of one SPE at the ingress port; sampled gives the edge that samples the defect
  task automatic defect_pulse(int copy, int path, int serial, int pulsed, int edges, output int sampled);
    int first_edge;
    while (spe_sequence[copy][path] != serial || spe_index[copy][path] < 4)
      @(negedge clk);
    first_edge = arrival[copy][path][serial % 4][0];
    while (edge_count < first_edge + edges - 1)
      @(negedge clk);
    line_defect[pulsed] = 1'b1;
    sampled = edge_count + 1;
    @(negedge clk);
    line_defect[pulsed] = 1'b0;
  endtask

  // only the paths of slot 9 carry SPEs, and B leads by 10 words, so A joins all four in one cycle of frame 9; B's
  // line defect reaches the scheduler in exactly that cycle, and the join must be dropped as B leaves, after which B
  // starts alone at its next J1
  // a defect that came after the join would find A waited for, and A would finish B's SPE with fill; one that came
  // before it would drop the join too, which join_keep, going on from here, tells apart with a defect one edge later
  int join_leave_serial = 0;

  task automatic test_join_leave();
    int defect_edge;
    for (int path = 0; path < PATHS; path++) begin
      ais_on[0][path] = !(path inside {[36:39]});
      ais_on[1][path] = !(path inside {[36:39]});
    end
    set_pointers(36, 39, 140, 0, -40);
    start_copies(21);
    wait_frame(JOINED_FRAME - 2);
    mark_words(words_before_mark);
    for (int path = 36; path <= 39; path++)
      expect_path_status(path, 16'h001F, 16'h0009, "join_leave, B alone before its defect");
    permit(36, 39, 1'b1, 1'b1, 1'b1, 1'b0);
    join_leave_serial = sequence_base[0] + JOINED_FRAME - 1;
    defect_pulse(0, 36, join_leave_serial, 1, join_edges, defect_edge);
    wait_frame(JOINED_FRAME + 1);
    permit(36, 39, 1'b0, 1'b0, 1'b0, 1'b0);
    for (int path = 36; path <= 39; path++) begin
      if (fill_spes[path] != 0)
        fail($sformatf("join_leave: path %0d ended B's SPE with fill, so A had joined before B's line defect, sampled at edge %0d, %0d edges after A's J1 word: the join comes before the cycle that join_edges aims at",
                       path, defect_edge, join_edges));
      else if (short_spes[path] != 1 || hit_events[path] != 1)
        fail($sformatf("join_leave: path %0d had %0d short SPEs and %0d hits, expected one each", path,
                       short_spes[path], hit_events[path]));
      expect_path_status(path, 16'h001F, 16'h0009, "join_leave, B alone after its defect");
    end
    expect_progress(36, 39, words_before_mark, 2, "join_leave");
  endtask

  // going on from join_leave: A pairs again from the J1 after B's defect and joins at the eighth pair, in frame 17, in
  // one cycle on all four paths; B's line defect, now one edge later than the join_edges of join_leave, must find A
  // waited for, so A finishes B's SPE with fill and takes over at its next J1; with join_leave this pins the join to
  // the cycle that join_edges aims at
  task automatic test_join_keep();
    int defect_edge;
    int serial;
    if (!continued || join_leave_serial == 0) begin
      fail("join_keep goes on from join_leave, as +test=join_leave+join_keep");
      return;
    end
    frame_base = 0;
    serial = join_leave_serial + CONFIRM_PAIRS;
    wait_frame(serial - sequence_base[0]);
    mark_words(words_before_mark);
    for (int path = 36; path <= 39; path++)
      expect_path_status(path, 16'h001F, 16'h0009, "join_keep, B alone before its defect");
    permit(36, 39, 1'b1, 1'b1, 1'b1, 1'b0);
    defect_pulse(0, 36, serial, 1, join_edges + 1, defect_edge);
    wait_frame(serial - sequence_base[0] + 1, 6000);
    permit(36, 39, 1'b0, 1'b0, 1'b0, 1'b0);
    for (int path = 36; path <= 39; path++) begin
      if (fill_spes[path] != 1 || short_spes[path] != 0 || hit_events[path] != 0)
        fail($sformatf("join_keep: path %0d had %0d SPEs with fill, %0d short SPEs and %0d hits, expected one SPE with fill: B's line defect, sampled at edge %0d, %0d edges after A's J1 word, dropped A's join, so the join comes after the cycle that join_edges aims at",
                       path, fill_spes[path], short_spes[path], hit_events[path], defect_edge, join_edges + 1));
      expect_path_status(path, 16'h000D, 16'h0004, "join_keep, A alone after B's defect");
    end
    expect_progress(36, 39, words_before_mark, 1, "join_keep");
  endtask

  // only path 9 carries SPEs, so that its words are read as they come, A leads by 3 words and B is forced, so B joins
  // in frame 9 and the switch takes it at the SPE start of frame 10; A's line defect reaches the scheduler in exactly
  // the cycle of that switch, and the switch must still be hitless, with no fill, as that word is B's
  // the switch word is picked in the cycle after the edge that samples the defect and leaves egress 3 edges after its
  // pick (E5 to E8), so it must leave 4 edges after that edge; the outcome alone is the same for a defect a cycle
  // earlier or later
  task automatic test_switch_leave();
    int defect_edge;
    int serial;
    for (int path = 0; path < PATHS; path++) begin
      ais_on[0][path] = path != 9;
      ais_on[1][path] = path != 9;
    end
    set_pointers(9, 9, 200, 0, 12);
    force_paths(9, 9, 16'h0002);
    start_copies(21);
    wait_frame(JOINED_FRAME);
    expect_path_status(9, 16'h001F, 16'h000E, "switch_leave, both waited for");
    mark_words(words_before_mark);
    serial = sequence_base[1] + JOINED_FRAME;
    defect_pulse(1, 9, serial, 0, switch_edges, defect_edge);
    while (start_serial[9] != serial && edge_count < defect_edge + 100)
      @(negedge clk);
    if (start_serial[9] != serial)
      fail($sformatf("switch_leave: SPE %0d of path 9 did not start within 100 edges of A's line defect", serial));
    else if (start_edge[9] != defect_edge + 4)
      fail($sformatf("switch_leave: SPE %0d of path 9, where B takes over, left egress at edge %0d, %0d edges after the edge that sampled A's line defect, expected 4: the switch is not in the cycle that switch_edges aims at",
                     serial, start_edge[9], start_edge[9] - defect_edge));
    wait_frame(JOINED_FRAME + 1, 2000);
    expect_path_status(9, 16'h001F, 16'h000B, "switch_leave, on B after A's defect");
    expect_progress(9, 9, words_before_mark, 1, "switch_leave");
    expect_no_hits("switch_leave");
  endtask

  // switch_race and switch_repick: only the paths of the test carry SPEs, and B's line is cut until A has started
  // alone, so A is active when B, 10 words ahead, joins at A's J1 in frame 10; B is then forced, and each path takes
  // it at the J1 of frame 11, where A's J1 word makes the path eligible
  // B is forced only after the join because a path read at A's J1 before the join lands keeps A for one more frame,
  // which with B forced from the start is the first path read at that J1
  int    race_paths [$];
  bit    race_on [PATHS];
  int    race_leave [PATHS];
  bit    race_fill [PATHS];
  bit    race_watch = 1'b0;
  bit    race_settled = 1'b0;
  int    race_fill_edge [PATHS];
  int    race_defect_edge = 0;
  string race_name;

  // the cycle in which A leaves, counted from the pick of the path's switch word
  function automatic string race_variant(int path);
    case (race_leave[path])
      -1: return "the cycle before the pick of the switch";
      0: return "the pick cycle of the switch";
      1: return "the commit cycle of the switch";
      2: return "the cycle after the commit of the switch";
      default: return "no cycle near the switch";
    endcase
  endfunction

  function automatic void race_fill_seen(int path);
    fail($sformatf("%s: path %0d, where A leaves in %s, sends an all-ones fill word in SPE %0d at edge %0d, %0d edges after the edge that sampled A's line defect",
                   race_name, path, race_variant(path), egress_sequence[path], race_fill_edge[path],
                   race_fill_edge[path] - race_defect_edge));
  endfunction

  // an unexpected fill word is reported once the switch words have shown that each path has the cycle aimed at
  always @(negedge clk)
    if (race_watch && egress_valid && !egress_spe_start && int'(egress_path) < PATHS && race_on[egress_path]
        && !race_fill[egress_path] && race_fill_edge[egress_path] < 0
        && egress_data == ones_word(int'(egress_byte_count))) begin
      race_fill_edge[egress_path] = edge_count;
      if (race_settled)
        race_fill_seen(int'(egress_path));
    end

  // the paths in ascending order
  task automatic race_start(string name, int paths [$]);
    race_name = name;
    race_paths = paths;
    for (int path = 0; path < PATHS; path++) begin
      race_on[path] = 1'b0;
      race_leave[path] = -9;
      race_fill[path] = 1'b0;
      race_fill_edge[path] = -1;
    end
    foreach (paths[i]) begin
      race_on[paths[i]] = 1'b1;
      pointer[0][paths[i]] = 40;
      pointer[1][paths[i]] = 0;
    end
    for (int path = 0; path < PATHS; path++) begin
      ais_on[0][path] = !race_on[path];
      ais_on[1][path] = !race_on[path];
    end
    line_defect[1] = 1'b1;
    start_copies(21);
    wait_frame(STEADY_FRAME - 1, 6000);
    line_defect[1] = 1'b0;

    wait_frame(JOINED_FRAME, 6000);
    foreach (paths[i])
      expect_path_status(paths[i], 16'h001F, 16'h000C, $sformatf("%s, B joined", name));
    expect_delay(paths[0], 10, 1'b0, 1'b1);
    foreach (paths[i])
      force_paths(paths[i], paths[i], 16'h0002);
    mark_words(words_before_mark);
  endtask

  function automatic void race_aim(int leave [$]);
    foreach (race_paths[i]) begin
      race_leave[race_paths[i]] = leave[i];
      permit(race_paths[i], race_paths[i], 1'b0, 1'b0, 1'b1, 1'b0);
    end
    race_watch = 1'b1;
  endfunction

  function automatic void race_announce();
    string line;
    line = $sformatf("%s: A's line defect sampled at edge %0d; A leaves path %0d in %s", race_name, race_defect_edge,
                     race_paths[0], race_variant(race_paths[0]));
    for (int i = 1; i < race_paths.size(); i++)
      line = $sformatf("%s, path %0d in %s", line, race_paths[i], race_variant(race_paths[i]));
    $display("%s", line);
  endfunction

  function automatic void race_settle();
    race_settled = 1'b1;
    foreach (race_paths[i])
      if (race_fill_edge[race_paths[i]] >= 0)
        race_fill_seen(race_paths[i]);
  endfunction

  task automatic race_results();
    int path;
    race_watch = 1'b0;
    race_settled = 1'b0;
    foreach (race_paths[i]) begin
      path = race_paths[i];
      permit(path, path, 1'b0, 1'b0, 1'b0, 1'b0);
      if (fill_spes[path] != int'(race_fill[path]) || hit_events[path] != 0 || short_spes[path] != 0)
        fail($sformatf("%s: path %0d, where A leaves in %s, had %0d SPEs with fill, %0d hits and %0d short SPEs, expected %0d, 0 and 0",
                       race_name, path, race_variant(path), fill_spes[path], hit_events[path], short_spes[path],
                       race_fill[path]));
      expect_path_status(path, 16'h001F, 16'h000B, $sformatf("%s, on B after A's defect", race_name));
      expect_progress(path, path, words_before_mark, 1, race_name);
    end
    expect_no_hits(race_name, race_paths[0], race_paths[$]);
  endtask

  // A's one-cycle line defect is timed from the first path's J1 word of frame 11 so that A leaves each path in the
  // cycle given for it, counted from the pick of its switch; the J1 word of a path picked in the cycle after the edge
  // that samples the defect leaves egress 4 edges after that edge
  task automatic race_switch(int leave [$]);
    int serial;
    int path;
    int waiting;
    wait_frame(JOINED_FRAME + 1, 1500);
    foreach (race_paths[i])
      expect_path_status(race_paths[i], 16'h001F, 16'h000E, $sformatf("%s, B pending", race_name));
    race_aim(leave);
    serial = sequence_base[0] + JOINED_FRAME + 1;
    defect_pulse(0, race_paths[0], serial, 0, switch_edges + leave[0] - 1, race_defect_edge);
    race_announce();

    do begin
      @(negedge clk);
      waiting = 0;
      foreach (race_paths[i])
        waiting += start_serial[race_paths[i]] != serial;
    end while (waiting > 0 && edge_count < race_defect_edge + 100);
    foreach (race_paths[i]) begin
      path = race_paths[i];
      if (start_serial[path] != serial)
        fail($sformatf("%s: SPE %0d of path %0d did not start within 100 edges of A's line defect", race_name, serial,
                       path));
      else if (start_edge[path] != race_defect_edge + 5 - race_leave[path])
        fail($sformatf("%s: SPE %0d of path %0d, where A should leave in %s, left egress at edge %0d, %0d edges after the edge that sampled A's line defect, expected %0d: the switch is not in the cycle aimed at",
                       race_name, serial, path, race_variant(path), start_edge[path],
                       start_edge[path] - race_defect_edge, 5 - race_leave[path]));
    end
    race_settle();

    // the SPE of the switch ends before word 4000 of frame 12
    wait_frame(JOINED_FRAME + 2, 4000);
    race_results();
  endtask

  // A leaves path 36 in the cycle after the commit of its switch and path 44 in the cycle before the pick of its own,
  // as A's J1 word of slot 11 arrives 3 cycles after that of slot 9; A leaves at an SPE start, so both take B without
  // a hit or a fill word
  // the four cycles need two defects, as the path whose switch commits when A leaves must have the next pick to
  // itself, and a design may keep the cycle after each commit free of picks
  task automatic test_switch_race();
    int paths [$] = '{36, 44};
    int leave [$] = '{2, -1};
    race_start("switch_race", paths);
    race_switch(leave);
  endtask

  // A leaves paths 36 and 37, read one cycle apart, in the commit cycle and in the pick cycle of their switches; no
  // other path takes the pick of the cycle after each commit, so both are read again at once
  task automatic test_switch_repick();
    int paths [$] = '{36, 37};
    int leave [$] = '{1, 0};
    race_start("switch_repick", paths);
    race_switch(leave);
  endtask

  // a run may hold several tests, named in a list such as +test=idle,start_copy+midspe_fail: a test after a comma
  // starts from its own reset, and one after a plus goes on with the traffic that the test before it leaves, so that
  // the two share one start and join of the copies
  string test_list;
  string test_names [$];
  bit    test_goes_on [$];
  int    watchdog_edge = 0;
  int    test_edge;
  int    test_errors;

  function automatic int watchdog_frames(string name, bit going_on);
    case (name)
      "overrun_rejoin": return 27;
      "restart_pick": return 9;
      "overrun_join": return 36;
      "overrun_active": return 30;
      "pick_turns": return 16;
      "switch_reselect": return 14;
      "switch_pending_leave": return 26;
      "invalid_run": return 13;
      "overrun_commit": return 15;
      "overrun_commit_b": return 15;
      "lone_new_pointer": return 8;
      "frame_wander": return 15;
      "scattered_idle": return 16;
      "defect_between_pairs": return 21;
      "pointer_between_pairs": return 23;
      "stop_between_spes": return 14;
      "stop_in_spe": return 15;
      "stop_all_in_spe", "stop_all_short_fill", "stop_all_resume", "stop_all_burst": return 16;
      "reach_burst": return 16;
      "short_line_defect": return 14;
      "leave_at_own_j1": return 14;
      "delay_without_pair": return 7;
      "reset_in_access": return 3;
      "same_offset_ndf": return 15;
      "flushed_three_bytes": return 21;
      "flushed_at_last_place": return 21;
      "alone_commit_write": return 13;
      "commit_at_full", "commit_at_full_b": return 16;
      "pair_fail_leave", "pair_fail_leave_6": return 17;
      "join_wrap": return 20;
    endcase
    if (going_on)
      case (name)
        "overrun_guard": return 6;
        "latency": return 7;
        "join_keep": return 10;
        "midspe_fail": return 12;
        "revertive": return 16;
        default: return 12;
      endcase
    case (name)
      "idle": return 3;
      "start_copy": return 6;
      "lone_copy", "reach_fail": return 8;
      "join_leave", "switch_leave": return 13;
      "switch_race", "switch_repick": return 14;
      "workload", "latency", "far_delay": return 13;
      "overrun_guard": return 16;
      "both_failed", "late_join", "switch_busy", "b3_errors": return 17;
      "resets": return 18;
      "midspe_fail": return 22;
      "revertive", "registers", "offset": return 24;
      "pointers": return 26;
      default: return 12;
    endcase
  endfunction

  always @(negedge clk)
    if (watchdog_edge > 0 && edge_count >= watchdog_edge && !stopping) begin
      stopping = 1'b1;
      $display("ERROR watchdog: test %s did not finish in %0d frames", current_test,
               watchdog_frames(current_test, continued));
      $display("BENCH FAIL");
      $finish;
    end

  // lines cut before the core reset ends
  function automatic void cut_lines(string name);
    if (name == "lone_copy")
      line_defect[1] = 1'b1;
    if (name == "start_copy")
      line_defect[0] = 1'b1;
  endfunction

  // the first test starts from power-up, a later one from a core and register port reset with both copies silent
  // the resets fall only once the clocks have run a few cycles, so that the reset synchronizers'
  // outputs fall too and every asynchronous reset inside sees its edge
  task automatic start_test(int index, string name);
    if (index == 0) begin
      #(4.3 * period_ns);
    end else begin
      watch_on = 1'b0;
      while (port_busy) @(negedge reg_clk);
      copy_running[0] = 1'b0;
      copy_running[1] = 1'b0;
      wait_cycles(20);
      #(period_ns * 0.37);
    end
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_applied = 1'b1;
    test_mode = 1'b0;
    reset_model(SEQUENCE_BASE + 1000 * index);
    cut_lines(name);
    #(7.3 * period_ns);
    reg_rst_n = 1'b1;
    #(2.6 * period_ns);
    rst_n = 1'b1;
    wait_cycles(3);
    continued = 1'b0;
    frame_base = 0;
    current_test = name;
    test_edge = edge_count;
    test_errors = errors;
    watchdog_edge = edge_count + watchdog_frames(name, 1'b0) * FRAME_CYCLES;
  endtask

  // a test that goes on with the traffic of the one before: no reset, the same pointers and joined copies, and the
  // SPEs in progress still checked; its own count starts with the next frame as JOINED_FRAME
  task automatic continue_test(string name);
    watch_on = 1'b0;
    while (port_busy) @(negedge reg_clk);
    clear_counts();
    continued = 1'b1;
    rebase(JOINED_FRAME - 1);
    current_test = name;
    test_edge = edge_count;
    test_errors = errors;
    watchdog_edge = edge_count + watchdog_frames(name, 1'b1) * FRAME_CYCLES;
  endtask

  `include "burst_tests.svh"
  `include "meet_tests.svh"
  `include "rejoin_tests.svh"
  `include "count_tests.svh"
  `include "selection_tests.svh"
  `include "status_tests.svh"
  `include "leave_tests.svh"

  initial begin
    int start;
    reset_model(SEQUENCE_BASE);
    void'($value$plusargs("messages=%d", message_limit));
    void'($value$plusargs("stop_after=%d", stop_after));
    void'($value$plusargs("join_edges=%d", join_edges));
    void'($value$plusargs("switch_edges=%d", switch_edges));
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    start = 0;
    test_goes_on.push_back(1'b0);
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == "," || test_list[i] == "+") begin
        test_names.push_back(test_list.substr(start, i - 1));
        if (i < test_list.len())
          test_goes_on.push_back(test_list[i] == "+");
        start = i + 1;
      end

    // progress print for debugging, one line a frame
    if ($value$plusargs("trace=%d", trace_path))
      fork
        forever begin
          logic [15:0] status;
          logic [15:0] path_status;
          logic [15:0] path_delay;
          wait_cycles(FRAME_CYCLES / 4);
          if (rst_n && copy_running[0]) begin
            reg_read(ADDRESS_STATUS, status);
            reg_read(ADDRESS_PATH_STATUS + 10'(trace_path), path_status);
            reg_read(ADDRESS_PATH_DELAY + 10'(trace_path), path_delay);
            $display("frame %0d word %0d: %0d words, %0d errors, STATUS %04h, path %0d: %0d words, status %04h, delay %04h",
                     frame_count[0], word_index[0], total_words, errors, status, trace_path, path_words[trace_path],
                     path_status, path_delay);
          end
        end
      join_none

    fork
      watch_paths();
    join_none

    foreach (test_names[index]) begin
      if (test_goes_on[index] && index > 0)
        continue_test(test_names[index]);
      else
        start_test(index, test_names[index]);
      case (test_names[index])
        "workload": test_workload();
        "latency": test_latency();
        "idle": test_idle();
        "defect_between_pairs": test_defect_between_pairs();
        "pointer_between_pairs": test_pointer_between_pairs();
        "lone_new_pointer": test_lone_new_pointer();
        "frame_wander": test_frame_wander();
        "scattered_idle": test_scattered_idle();
        "overrun_join": test_overrun_join();
        "overrun_active": test_overrun_active();
        "pick_turns": test_pick_turns();
        "switch_reselect": test_switch_reselect();
        "switch_pending_leave": test_switch_pending_leave();
        "overrun_rejoin": test_overrun_rejoin();
        "restart_pick": test_restart_pick();
        "invalid_run": test_invalid_run();
        "overrun_commit": test_overrun_commit(0);
        "overrun_commit_b": test_overrun_commit(1);
        "stop_between_spes": test_stop_between_spes();
        "stop_in_spe": test_stop_in_spe();
        "stop_all_in_spe": test_stop_all("stop_all_in_spe", 16, 9);
        "stop_all_short_fill": test_stop_all("stop_all_short_fill", 20, 8);
        "stop_all_resume": test_stop_all_resume();
        "stop_all_burst": test_stop_all_burst();
        "reach_burst": test_reach_burst();
        "short_line_defect": test_short_line_defect();
        "leave_at_own_j1": test_leave_at_own_j1();
        "delay_without_pair": test_delay_without_pair();
        "reset_in_access": test_reset_in_access();
        "same_offset_ndf": test_same_offset_ndf();
        "flushed_three_bytes": test_flushed_three_bytes();
        "flushed_at_last_place": test_flushed_at_last_place();
        "alone_commit_write": test_alone_commit_write();
        "join_wrap": test_join_wrap();
        "commit_at_full": test_commit_at_full("commit_at_full", 0);
        "commit_at_full_b": test_commit_at_full("commit_at_full_b", 1);
        "pair_fail_leave": test_pair_fail_leave("pair_fail_leave", 8, 13, 40);
        "pair_fail_leave_6": test_pair_fail_leave("pair_fail_leave_6", 6, 9, 41);
        "offset": test_offset();
        "midspe_fail": test_midspe_fail();
        "both_failed": test_both_failed();
        "far_delay": test_far_delay();
        "reach_fail": test_reach_fail();
        "revertive": test_revertive();
        "resets": test_resets();
        "registers": test_registers();
        "pointers": test_pointers();
        "lone_copy": test_lone_copy();
        "start_copy": test_start_copy();
        "late_join": test_late_join();
        "switch_busy": test_switch_busy();
        "overrun_guard": test_overrun_guard();
        "b3_errors": test_b3_errors();
        "join_leave": test_join_leave();
        "switch_leave": test_switch_leave();
        "join_keep": test_join_keep();
        "switch_race": test_switch_race();
        "switch_repick": test_switch_repick();
        "burst_limit": test_burst_limit();
        default: fail($sformatf("unknown test %s", test_names[index]));
      endcase
      if (stopping)
        break;
      $display("test %s: %0d egress words, %0d errors, %0d cycles", test_names[index], total_words, errors - test_errors,
               edge_count - test_edge);
    end

    if (!stopping) begin
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
