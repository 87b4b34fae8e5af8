module lane_packer
  import path_selector_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       byte_valid,
  input  logic [3:0]                 byte_path,
  input  logic [7:0]                 byte_data,
  input  logic                       byte_j1,

  output logic                       word_write,
  output logic [3:0]                 word_path,
  output logic [BANK_ADDR_WIDTH-1:0] word_address,
  output logic [31:0]                word_data,
  output logic                       word_first,
  output logic                       word_last,
  output logic                       word_cut,
  output logic [2:0]                 word_bytes,

  output logic                       busy
);

  localparam int P = PATHS_PER_LANE;
  localparam int W = WORD_INDEX_WIDTH;

  // the select reads 16 entries, the unused ones tied to zero
  localparam int S = 16;

  // byte index 783 means the spe is complete and bytes are dropped
  localparam logic [9:0] INDEX_LAST = 10'(SPE_BYTES - 1);
  localparam logic [9:0] INDEX_DONE = 10'(SPE_BYTES);
  localparam logic [W-1:0] OFFSET_LAST = W'(WORDS_PER_PATH - 1);

  // path context, the word in progress starting with j1 while the index is 1 to 3
  typedef struct packed {
    logic [9:0]   index;
    logic         cut_start;
    logic [W-1:0] offset;
    logic [23:0]  partial;
  } path_context_t;

  localparam path_context_t CONTEXT_RESET = '{
    index: INDEX_DONE,
    cut_start: 1'b0,
    offset: '0,
    partial: '0
  };

  path_context_t path_context [S];
  path_context_t selected;
  path_context_t path_next;

  assign selected = path_context[byte_path];

  // word events
  logic       in_spe;
  logic [1:0] lane;
  logic       flush;
  logic       complete;
  logic       emit;
  logic       spe_end;
  logic       first_word;

  assign first_word = selected.index != 10'd0 && selected.index <= 10'd3;
  assign in_spe = selected.index != INDEX_DONE;
  assign lane = selected.index[1:0];
  assign spe_end = selected.index == INDEX_LAST;
  assign flush = byte_j1 && in_spe && lane != 2'd0;
  assign complete = !byte_j1 && in_spe && (lane == 2'd3 || spe_end);
  assign emit = byte_valid && (flush || complete);

  // word assembly, first byte in bits 31:24
  logic [7:0] out_byte [4];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < lane) begin
        out_byte[i] = selected.partial[23 - 8 * i -: 8];
      end else if (complete && 2'(i) == lane) begin
        out_byte[i] = byte_data;
      end else begin
        out_byte[i] = 8'd0;
      end
    end
    out_byte[3] = (complete && lane == 2'd3) ? byte_data : 8'd0;
  end

  // bank address of the word
  logic [BANK_ADDR_WIDTH-1:0] path_base;

  always_comb begin
    path_base = '0;
    for (int p = 0; p < P; p++) begin
      if (byte_path == 4'(p)) begin
        path_base = BANK_ADDR_WIDTH'(p * WORDS_PER_PATH);
      end
    end
  end

  // output register, edge e2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write <= 1'b0;
      word_path <= '0;
      word_address <= '0;
      word_data <= '0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_cut <= 1'b0;
      word_bytes <= '0;
    end else begin
      word_write <= emit;
      if (emit) begin
        word_path <= byte_path;
        word_address <= path_base + BANK_ADDR_WIDTH'(selected.offset);
        word_data <= {out_byte[0], out_byte[1], out_byte[2], out_byte[3]};
        word_first <= first_word;
        word_last <= flush || spe_end;
        word_cut <= flush || (first_word && selected.cut_start);
        word_bytes <= complete ? 3'(lane) + 3'd1 : 3'(lane);
      end
    end
  end

  // next context, shared by all paths
  logic [1:0] write_lane;

  assign write_lane = byte_j1 ? 2'd0 : lane;

  always_comb begin
    path_next = selected;
    if (byte_j1) begin
      path_next.index = 10'd1;
      // a j1 inside an spe cuts it, which marks the flushed word and the new j1 word
      path_next.cut_start = in_spe;
    end else if (in_spe) begin
      path_next.index = selected.index + 10'd1;
    end
    if (flush || complete) begin
      path_next.offset = selected.offset == OFFSET_LAST ? '0 : selected.offset + W'(1);
    end
    for (int i = 0; i < 3; i++) begin
      if (write_lane == 2'(i)) begin
        path_next.partial[23 - 8 * i -: 8] = byte_data;
      end
    end
  end

  // path contexts, each on its own gate
  for (genvar p = 0; p < P; p++) begin : g_path
    logic path_clk;
    logic path_enable;

    assign path_enable = (byte_valid && byte_path == 4'(p)) || !rst_n;

    clock_gate u_path_gate (
      .clk         (clk),
      .enable      (path_enable),
      .test_enable (scan_en),
      .gated_clk   (path_clk)
    );

    path_context_t held;

    always_ff @(posedge path_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= CONTEXT_RESET;
      end else begin
        held <= path_next;
      end
    end

    assign path_context[p] = held;
  end

  for (genvar p = P; p < S; p++) begin : g_unused
    assign path_context[p] = '0;
  end

  // reset opens the lane's root gate, so that every context takes its reset value with no clock edge of its own
  assign busy = word_write || !rst_n;

endmodule
