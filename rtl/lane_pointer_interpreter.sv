module lane_pointer_interpreter
  import path_selector_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       word_valid,
  input  logic [7:0] word_byte,
  input  logic [3:0] word_row,
  input  logic [6:0] word_group,
  input  logic [3:0] word_slot,

  output logic       byte_valid,
  output logic [3:0] byte_path,
  output logic [7:0] byte_data,
  output logic       byte_j1,

  input  logic [3:0] summary_path,
  input  logic       summary_clear,
  output logic [1:0] summary_state,
  output logic       summary_new_pointer,
  output logic       summary_b3_fresh,
  output logic [3:0] summary_b3_errors,

  output logic       busy
);

  localparam int P = PATHS_PER_LANE;

  // selects read 16 entries, the unused ones tied to zero
  localparam int S = 16;

  // justification of the current frame
  localparam logic [1:0] JUSTIFY_NONE = 2'd0;
  localparam logic [1:0] JUSTIFY_INCREMENT = 2'd1;
  localparam logic [1:0] JUSTIFY_DECREMENT = 2'd2;
  localparam logic [1:0] JUSTIFY_DECREMENT_J1 = 2'd3;

  // offset 783 marks no j1 in this frame after an increment from 782
  localparam logic [9:0] OFFSET_LAST = 10'(SPE_BYTES - 1);
  localparam logic [9:0] OFFSET_NONE = 10'(SPE_BYTES);

  // bytes from j1 to b3, and the count that stops the search
  localparam logic [6:0] B3_DISTANCE = 7'd87;
  localparam logic [6:0] B3_PASSED = 7'd88;

  // path context, pointer part
  typedef struct packed {
    logic [1:0] state;
    logic [9:0] offset;
    logic [1:0] justify;
    logic [9:0] candidate;
    logic [1:0] candidate_count;
    logic [2:0] invalid_count;
    logic [2:0] ndf_count;
    logic [1:0] ais_count;
    logic [1:0] change_age;
  } pointer_context_t;

  // path context, byte part
  typedef struct packed {
    logic       ndf_enabled;
    logic       ndf_disabled;
    logic       all_ones;
    logic [1:0] offset_high;
    logic [7:0] bip_running;
    logic [7:0] bip_previous;
    logic [6:0] b3_distance;
    logic       previous_valid;
    logic [3:0] b3_errors;
  } byte_context_t;

  localparam pointer_context_t POINTER_RESET = '{
    state: POINTER_LOP,
    offset: 10'd0,
    justify: JUSTIFY_NONE,
    candidate: 10'd0,
    candidate_count: 2'd0,
    invalid_count: 3'd0,
    ndf_count: 3'd0,
    ais_count: 2'd0,
    change_age: 2'd3
  };

  pointer_context_t pointer_context [S];
  byte_context_t    byte_context [S];
  logic             new_pointer [S];
  logic             b3_fresh [S];

  // context write of the word taken at e1, made at e2
  logic             write_pending;
  logic             stage_valid;
  logic             b3_checked;
  pointer_context_t pointer_taken;
  byte_context_t    byte_taken;
  pointer_context_t pointer_write;

  // byte stage, edge e1

  logic       is_h1;
  logic       is_h2;
  logic       is_h3;
  logic       is_payload;
  logic       is_first_payload;
  logic [9:0] row_start;
  logic [9:0] payload_offset;

  assign is_h1 = word_row == 4'd3 && word_group == 7'd0;
  assign is_h2 = word_row == 4'd3 && word_group == 7'd1;
  assign is_h3 = word_row == 4'd3 && word_group == 7'd2;
  assign is_payload = word_group >= 7'd3;
  assign is_first_payload = word_row == 4'd3 && word_group == 7'd3;

  // offset of payload column group 3 in each row
  always_comb begin
    case (word_row)
      4'd3: row_start = 10'd0;
      4'd4: row_start = 10'd87;
      4'd5: row_start = 10'd174;
      4'd6: row_start = 10'd261;
      4'd7: row_start = 10'd348;
      4'd8: row_start = 10'd435;
      4'd0: row_start = 10'd522;
      4'd1: row_start = 10'd609;
      default: row_start = 10'd696;
    endcase
  end

  assign payload_offset = row_start + 10'(word_group) - 10'd3;

  // selected context
  // a frame start can repeat the slot of the word before it, whose write is still pending, so that write is forwarded
  // the forwarded marking takes the pointer before its decision, which is safe because a frame start word is no h3 or payload
  logic             same_path;
  pointer_context_t pointer_selected;
  pointer_context_t pointer_carried;
  byte_context_t    byte_current;
  logic [1:0]       byte_state;
  logic [9:0]       byte_offset;
  logic [1:0]       byte_justify;

  assign same_path = write_pending && byte_path == word_slot;
  assign pointer_selected = pointer_context[word_slot];
  assign pointer_carried = same_path ? pointer_write : pointer_selected;
  assign byte_current = same_path ? byte_taken : byte_context[word_slot];
  assign byte_state = same_path ? pointer_taken.state : pointer_selected.state;
  assign byte_offset = same_path ? pointer_taken.offset : pointer_selected.offset;
  assign byte_justify = same_path ? pointer_taken.justify : pointer_selected.justify;

  // spe and j1 marking
  logic byte_normal;
  logic stuff_byte;
  logic h3_data;
  logic spe_byte;
  logic j1_byte;
  logic b3_byte_here;

  assign byte_normal = byte_state == POINTER_NORMAL;
  assign stuff_byte = is_first_payload && byte_justify == JUSTIFY_INCREMENT;
  assign h3_data = is_h3 && byte_justify[1];
  assign spe_byte = byte_normal && ((is_payload && !stuff_byte) || h3_data);
  assign j1_byte = byte_normal && ((is_payload && payload_offset == byte_offset) || (is_h3 && byte_justify == JUSTIFY_DECREMENT_J1));
  assign b3_byte_here = spe_byte && !j1_byte && byte_current.b3_distance == B3_DISTANCE;

  // b3 check
  logic [7:0] b3_mismatch;
  logic [3:0] b3_count;

  assign b3_mismatch = word_byte ^ byte_current.bip_previous;

  always_comb begin
    b3_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      b3_count = b3_count + 4'(b3_mismatch[i]);
    end
  end

  // ndf with one bit of error at most
  logic [3:0] ndf_enabled_flips;
  logic [3:0] ndf_disabled_flips;
  logic [2:0] enabled_distance;
  logic [2:0] disabled_distance;

  assign ndf_enabled_flips = word_byte[7:4] ^ 4'b1001;
  assign ndf_disabled_flips = word_byte[7:4] ^ 4'b0110;
  assign enabled_distance = 3'(ndf_enabled_flips[3]) + 3'(ndf_enabled_flips[2]) + 3'(ndf_enabled_flips[1]) + 3'(ndf_enabled_flips[0]);
  assign disabled_distance = 3'(ndf_disabled_flips[3]) + 3'(ndf_disabled_flips[2]) + 3'(ndf_disabled_flips[1]) + 3'(ndf_disabled_flips[0]);

  // next byte context, shared by all paths
  byte_context_t byte_next;

  always_comb begin
    byte_next = byte_current;
    if (is_h1) begin
      byte_next.ndf_enabled = enabled_distance <= 3'd1;
      byte_next.ndf_disabled = disabled_distance <= 3'd1;
      byte_next.all_ones = word_byte == 8'hFF;
      byte_next.offset_high = word_byte[1:0];
    end
    if (!byte_normal) begin
      byte_next.b3_distance = 7'd0;
      byte_next.previous_valid = 1'b0;
    end else if (j1_byte) begin
      byte_next.bip_running = word_byte;
      byte_next.bip_previous = byte_current.bip_running;
      byte_next.b3_distance = 7'd1;
      byte_next.previous_valid = byte_current.b3_distance != 7'd0;
    end else if (spe_byte) begin
      byte_next.bip_running = byte_current.bip_running ^ word_byte;
      if (byte_current.b3_distance != 7'd0 && byte_current.b3_distance != B3_PASSED) begin
        byte_next.b3_distance = byte_current.b3_distance + 7'd1;
      end
    end
    if (b3_byte_here) begin
      byte_next.b3_errors = byte_current.previous_valid ? b3_count : 4'd0;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_path <= '0;
      byte_data <= '0;
      byte_j1 <= 1'b0;
    end else begin
      byte_valid <= word_valid && spe_byte;
      if (word_valid) begin
        byte_path <= word_slot;
        byte_data <= word_byte;
        byte_j1 <= j1_byte;
      end
    end
  end

  // word stage, taken at e1 for the write at e2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      stage_valid <= 1'b0;
      b3_checked <= 1'b0;
    end else begin
      write_pending <= word_valid;
      stage_valid <= word_valid && is_h2;
      b3_checked <= word_valid && b3_byte_here;
    end
  end

  // loaded at every edge, and used only behind write_pending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_taken <= POINTER_RESET;
      byte_taken <= '0;
    end else begin
      pointer_taken <= pointer_carried;
      byte_taken <= byte_next;
    end
  end

  // pointer stage, h2 in byte_data and h1 in the byte context
  logic [7:0] stage_h2;
  logic       stage_ndf_enabled;
  logic       stage_ndf_disabled;
  logic       stage_all_ones;
  logic [1:0] stage_offset_high;
  logic [1:0] stage_state;
  logic [9:0] stage_active;
  logic [9:0] stage_candidate;
  logic [1:0] stage_candidate_count;
  logic [2:0] stage_invalid_count;
  logic [2:0] stage_ndf_count;
  logic [1:0] stage_ais_count;
  logic [1:0] stage_change_age;

  assign stage_h2 = byte_data;
  assign stage_ndf_enabled = byte_taken.ndf_enabled;
  assign stage_ndf_disabled = byte_taken.ndf_disabled;
  assign stage_all_ones = byte_taken.all_ones;
  assign stage_offset_high = byte_taken.offset_high;
  assign stage_state = pointer_taken.state;
  assign stage_active = pointer_taken.offset == OFFSET_NONE ? 10'd0 : pointer_taken.offset;
  assign stage_candidate = pointer_taken.candidate;
  assign stage_candidate_count = pointer_taken.candidate_count;
  assign stage_invalid_count = pointer_taken.invalid_count;
  assign stage_ndf_count = pointer_taken.ndf_count;
  assign stage_ais_count = pointer_taken.ais_count;
  assign stage_change_age = pointer_taken.change_age;

  // pointer events
  logic [9:0] received_offset;
  logic       in_range;
  logic       ais_indication;
  logic       ndf_enable;
  logic       stage_normal;
  logic [9:0] flipped;
  logic [2:0] i_flips;
  logic [2:0] d_flips;
  logic       increment_request;
  logic       decrement_request;
  logic       justify_allowed;
  logic       norm_point;
  logic       increment;
  logic       decrement;
  logic       invalid_point;
  logic       new_point;
  logic       equal_new;
  logic       third_equal;
  logic       eighth_invalid;
  logic       eighth_ndf;
  logic       third_ais;

  assign received_offset = {stage_offset_high, stage_h2};
  assign in_range = received_offset <= OFFSET_LAST;
  assign ais_indication = stage_all_ones && stage_h2 == 8'hFF;
  assign ndf_enable = stage_ndf_enabled && in_range;
  assign stage_normal = stage_state == POINTER_NORMAL;

  // i bits are the odd bits of the offset, d bits the even ones
  assign flipped = received_offset ^ stage_active;
  assign i_flips = 3'(flipped[9]) + 3'(flipped[7]) + 3'(flipped[5]) + 3'(flipped[3]) + 3'(flipped[1]);
  assign d_flips = 3'(flipped[8]) + 3'(flipped[6]) + 3'(flipped[4]) + 3'(flipped[2]) + 3'(flipped[0]);
  assign increment_request = stage_ndf_disabled && i_flips >= 3'd3 && d_flips <= 3'd2;
  assign decrement_request = stage_ndf_disabled && d_flips >= 3'd3 && i_flips <= 3'd2;
  assign justify_allowed = stage_change_age == 2'd3;

  assign norm_point = stage_normal && stage_ndf_disabled && received_offset == stage_active;
  assign increment = stage_normal && increment_request && justify_allowed;
  assign decrement = stage_normal && decrement_request && justify_allowed;
  assign invalid_point = !(norm_point || ndf_enable || ais_indication || increment || decrement);
  assign new_point = invalid_point && stage_ndf_disabled && in_range;
  assign equal_new = new_point && stage_candidate_count != 2'd0 && received_offset == stage_candidate;
  assign third_equal = equal_new && stage_candidate_count == 2'd2;
  assign eighth_invalid = invalid_point && stage_invalid_count == 3'd7;
  assign eighth_ndf = ndf_enable && stage_ndf_count == 3'd7;
  assign third_ais = ais_indication && stage_ais_count >= 2'd2;

  // pointer state machine
  logic       accept;
  logic [1:0] next_state;
  logic [9:0] next_offset;
  logic [1:0] next_justify;
  logic [9:0] offset_up;
  logic [9:0] offset_down;

  assign offset_up = stage_active == OFFSET_LAST ? OFFSET_NONE : stage_active + 10'd1;
  assign offset_down = stage_active == 10'd0 ? OFFSET_LAST : stage_active - 10'd1;

  always_comb begin
    next_state = stage_state;
    next_offset = stage_active;
    next_justify = JUSTIFY_NONE;
    accept = 1'b0;
    case (stage_state)
      POINTER_NORMAL: begin
        if (third_ais) begin
          next_state = POINTER_AIS;
        end else if (eighth_ndf) begin
          next_state = POINTER_LOP;
        end else if (ndf_enable || third_equal) begin
          accept = 1'b1;
        end else if (eighth_invalid) begin
          next_state = POINTER_LOP;
        end else if (increment) begin
          next_offset = offset_up;
          next_justify = JUSTIFY_INCREMENT;
        end else if (decrement) begin
          next_offset = offset_down;
          next_justify = stage_active == 10'd0 ? JUSTIFY_DECREMENT_J1 : JUSTIFY_DECREMENT;
        end
      end
      POINTER_AIS: begin
        if (ndf_enable || third_equal) begin
          accept = 1'b1;
        end else if (eighth_invalid) begin
          next_state = POINTER_LOP;
        end
      end
      default: begin
        if (third_ais) begin
          next_state = POINTER_AIS;
        end else if (third_equal) begin
          accept = 1'b1;
        end
      end
    endcase
    if (accept) begin
      next_state = POINTER_NORMAL;
      next_offset = received_offset;
    end
  end

  // next pointer context, with the event counters
  pointer_context_t pointer_next;
  logic             change;

  assign change = accept || next_justify != JUSTIFY_NONE;

  always_comb begin
    pointer_next.state = next_state;
    pointer_next.offset = next_offset;
    pointer_next.justify = next_justify;
    pointer_next.candidate = stage_candidate;
    pointer_next.candidate_count = 2'd0;
    if (new_point && !accept) begin
      pointer_next.candidate = received_offset;
      pointer_next.candidate_count = equal_new ? stage_candidate_count + 2'd1 : 2'd1;
    end
    pointer_next.invalid_count = 3'd0;
    if (invalid_point && !accept) begin
      pointer_next.invalid_count = stage_invalid_count == 3'd7 ? 3'd7 : stage_invalid_count + 3'd1;
    end
    pointer_next.ndf_count = 3'd0;
    if (ndf_enable) begin
      pointer_next.ndf_count = stage_ndf_count == 3'd7 ? 3'd7 : stage_ndf_count + 3'd1;
    end
    pointer_next.ais_count = 2'd0;
    if (ais_indication) begin
      pointer_next.ais_count = stage_ais_count == 2'd3 ? 2'd3 : stage_ais_count + 2'd1;
    end
    pointer_next.change_age = 2'd0;
    if (!change) begin
      pointer_next.change_age = stage_change_age == 2'd3 ? 2'd3 : stage_change_age + 2'd1;
    end
  end

  assign pointer_write = stage_valid ? pointer_next : pointer_taken;

  // the J1 after an accepted pointer, which a change age of 0 without a justification marks until the next H2
  logic new_j1;

  assign new_j1 = byte_j1 && pointer_taken.change_age == 2'd0 && pointer_taken.justify == JUSTIFY_NONE;

  // path contexts, one gate each

  logic [P-1:0] write_select;
  logic [P-1:0] summary_select;

  for (genvar p = 0; p < P; p++) begin : g_path
    logic context_clk;

    assign write_select[p] = write_pending && byte_path == 4'(p);
    assign summary_select[p] = summary_clear && summary_path == 4'(p);

    // the gate also opens in reset, so that the context takes its reset value with no clock edge of its own
    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (write_select[p] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    pointer_context_t pointer_held;
    byte_context_t    byte_held;

    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer_held <= POINTER_RESET;
        byte_held <= '0;
      end else begin
        pointer_held <= pointer_write;
        byte_held <= byte_taken;
      end
    end

    assign pointer_context[p] = pointer_held;
    assign byte_context[p] = byte_held;

    // a new pointer is flagged at its first J1, the one that cuts or stretches the SPE; a set in the cycle of a
    // clear wins, so no event is lost
    logic new_pointer_held;
    logic b3_fresh_held;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        new_pointer_held <= 1'b0;
        b3_fresh_held <= 1'b0;
      end else begin
        new_pointer_held <= (write_select[p] && new_j1) || (new_pointer_held && !summary_select[p]);
        b3_fresh_held <= (write_select[p] && b3_checked) || (b3_fresh_held && !summary_select[p]);
      end
    end

    assign new_pointer[p] = new_pointer_held;
    assign b3_fresh[p] = b3_fresh_held;
  end

  for (genvar p = P; p < S; p++) begin : g_unused
    assign pointer_context[p] = '0;
    assign byte_context[p] = '0;
    assign new_pointer[p] = 1'b0;
    assign b3_fresh[p] = 1'b0;
  end

  // frame summary, registered by the monitor

  assign summary_state = pointer_context[summary_path].state;
  assign summary_new_pointer = new_pointer[summary_path];
  assign summary_b3_fresh = b3_fresh[summary_path];
  assign summary_b3_errors = byte_context[summary_path].b3_errors;

  // reset opens the lane's root gate, so that every context takes its reset value with no clock edge of its own
  assign busy = write_pending || !rst_n;

endmodule
