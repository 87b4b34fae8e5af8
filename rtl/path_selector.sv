module path_selector
  import path_selector_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [31:0] a_data,
  input  logic        a_valid,
  input  logic        a_frame_start,
  input  logic        a_line_defect,

  input  logic [31:0] b_data,
  input  logic        b_valid,
  input  logic        b_frame_start,
  input  logic        b_line_defect,

  output logic        egress_valid,
  output logic [5:0]  egress_path,
  output logic [31:0] egress_data,
  output logic [2:0]  egress_byte_count,
  output logic        egress_spe_start,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  // the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic port_rst_n;
  logic handshake_rst_n;

  reset_synchronizer u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  reset_synchronizer u_port_reset (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (port_rst_n)
  );

  // the register handshake, which a reset of either side clears
  reset_synchronizer u_handshake_reset (
    .clk         (reg_clk),
    .async_rst_n (rst_n && reg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (handshake_rst_n)
  );

  // ingress ports, copy A and copy B
  logic [1:0][31:0] pin_data;
  logic [1:0]       pin_valid;
  logic [1:0]       pin_frame_start;
  logic [1:0]       pin_line_defect;

  logic [1:0]       word_valid;
  logic [1:0][31:0] word_data;
  logic [1:0][3:0]  word_row;
  logic [1:0][6:0]  word_group;
  logic [1:0][3:0]  word_slot;
  logic [1:0]       line_defect;
  logic [1:0]       frame_located;

  assign pin_data = {b_data, a_data};
  assign pin_valid = {b_valid, a_valid};
  assign pin_frame_start = {b_frame_start, a_frame_start};
  assign pin_line_defect = {b_line_defect, a_line_defect};

  for (genvar c = 0; c < 2; c++) begin : g_ingress
    ingress_port u_ingress (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .pin_data        (pin_data[c]),
      .pin_valid       (pin_valid[c]),
      .pin_frame_start (pin_frame_start[c]),
      .pin_line_defect (pin_line_defect[c]),
      .word_valid      (word_valid[c]),
      .word_data       (word_data[c]),
      .word_row        (word_row[c]),
      .word_group      (word_group[c]),
      .word_slot       (word_slot[c]),
      .line_defect     (line_defect[c]),
      .frame_located   (frame_located[c])
    );
  end

  // lanes, bank = 4 * copy + lane
  logic [3:0]        summary_path;
  logic [7:0]        summary_clear;
  logic [7:0][1:0]   summary_state;
  logic [7:0]        summary_new_pointer;
  logic [7:0]        summary_b3_fresh;
  logic [7:0][3:0]   summary_b3_errors;

  logic [7:0]        lane_clk;
  logic [7:0]        interpreter_busy;
  logic [7:0]        packer_busy;

  logic [7:0]        byte_valid;
  logic [7:0][3:0]   byte_path;
  logic [7:0][7:0]   byte_data;
  logic [7:0]        byte_j1;

  logic [7:0]                      bank_write;
  logic [7:0][3:0]                 bank_path;
  logic [7:0][BANK_ADDR_WIDTH-1:0] bank_address;
  logic [7:0][31:0]                bank_data;
  logic [7:0]                      bank_first;
  logic [7:0]                      bank_last;
  logic [7:0]                      bank_cut;
  logic [7:0][2:0]                 bank_bytes;
  logic [7:0][7:0]                 bank_low_byte;
  logic [7:0]                      bank_read_enable;
  logic [7:0][31:0]                bank_read_data;

  logic [BANK_ADDR_WIDTH-1:0]      pick_address;

  for (genvar b = 0; b < 8; b++) begin : g_lane
    localparam int COPY = b / LANES;
    localparam int LANE = b % LANES;

    clock_gate u_root_gate (
      .clk         (clk),
      .enable      (word_valid[COPY] || interpreter_busy[b] || packer_busy[b] || summary_clear[b]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[b])
    );

    lane_pointer_interpreter u_interpreter (
      .clk                 (lane_clk[b]),
      .rst_n               (core_rst_n),
      .scan_en             (scan_en),
      .word_valid          (word_valid[COPY]),
      .word_byte           (word_data[COPY][31 - 8 * LANE -: 8]),
      .word_row            (word_row[COPY]),
      .word_group          (word_group[COPY]),
      .word_slot           (word_slot[COPY]),
      .byte_valid          (byte_valid[b]),
      .byte_path           (byte_path[b]),
      .byte_data           (byte_data[b]),
      .byte_j1             (byte_j1[b]),
      .summary_path        (summary_path),
      .summary_clear       (summary_clear[b]),
      .summary_state       (summary_state[b]),
      .summary_new_pointer (summary_new_pointer[b]),
      .summary_b3_fresh    (summary_b3_fresh[b]),
      .summary_b3_errors   (summary_b3_errors[b]),
      .busy                (interpreter_busy[b])
    );

    lane_packer u_packer (
      .clk          (lane_clk[b]),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .byte_valid   (byte_valid[b]),
      .byte_path    (byte_path[b]),
      .byte_data    (byte_data[b]),
      .byte_j1      (byte_j1[b]),
      .word_write   (bank_write[b]),
      .word_path    (bank_path[b]),
      .word_address (bank_address[b]),
      .word_data    (bank_data[b]),
      .word_first   (bank_first[b]),
      .word_last    (bank_last[b]),
      .word_cut     (bank_cut[b]),
      .word_bytes   (bank_bytes[b]),
      .busy         (packer_busy[b])
    );

    assign bank_low_byte[b] = bank_data[b][7:0];

    delay_bank u_bank (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .write_enable  (bank_write[b]),
      .write_address (bank_address[b]),
      .write_data    (bank_data[b]),
      .read_enable   (bank_read_enable[b]),
      .read_address  (pick_address),
      .read_data     (bank_read_data[b])
    );
  end

  // selection
  logic                  contexts_ready;
  logic [PATHS-1:0][1:0] pointer_fail;
  logic [PATHS-1:0][1:0] pointer_change;
  logic                  select_write;
  logic [5:0]            select_path;
  logic                  select_copy;
  logic [PATHS-1:0]      active_copy;
  logic [PATHS-1:0]      pending_copy;
  logic [PATHS-1:0][1:0] waited;
  logic [PATHS-1:0]      beyond_reach;
  logic [PATHS-1:0][6:0] delay_words;
  logic [PATHS-1:0]      delay_later;
  logic [PATHS-1:0]      delay_confirmed;
  logic [7:0]            overrun;

  logic                  pick_valid;
  logic                  pick_copy;
  logic [5:0]            pick_path;
  logic                  pick_first;
  logic [2:0]            pick_bytes;
  logic                  pick_fill;

  read_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .word_write      (bank_write),
    .word_path       (bank_path),
    .word_address    (bank_address),
    .word_first      (bank_first),
    .word_last       (bank_last),
    .word_cut        (bank_cut),
    .word_bytes      (bank_bytes),
    .word_low_byte   (bank_low_byte),
    .line_defect     (line_defect),
    .pointer_fail    (pointer_fail),
    .pointer_change  (pointer_change),
    .contexts_ready  (contexts_ready),
    .select_write    (select_write),
    .select_path     (select_path),
    .select_copy     (select_copy),
    .active_copy     (active_copy),
    .pending_copy    (pending_copy),
    .waited          (waited),
    .beyond_reach    (beyond_reach),
    .delay_words     (delay_words),
    .delay_later     (delay_later),
    .delay_confirmed (delay_confirmed),
    .pick_valid      (pick_valid),
    .pick_copy       (pick_copy),
    .pick_path       (pick_path),
    .pick_address    (pick_address),
    .pick_first      (pick_first),
    .pick_bytes      (pick_bytes),
    .pick_fill       (pick_fill),
    .read_enable     (bank_read_enable),
    .overrun         (overrun)
  );

  // monitor and its contexts
  logic                  revertive;
  logic [23:0]           wait_to_restore;
  logic [15:0]           sf_window;
  logic [15:0]           sf_threshold;
  logic [15:0]           sd_window;
  logic [15:0]           sd_threshold;
  logic [PATHS-1:0][1:0] path_control;
  logic [PATHS-1:0][1:0] ais;
  logic [PATHS-1:0][1:0] lop;
  logic [PATHS-1:0][1:0] signal_fail;
  logic [PATHS-1:0][1:0] signal_degrade;
  logic [PATHS-1:0]      wtr_running;

  logic                  ram_enable;
  logic                  ram_write;
  logic [7:0]            ram_address;
  logic [47:0]           ram_write_data;
  logic [47:0]           ram_read_data;

  path_monitor u_monitor (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .traffic             (word_valid != 2'b00),
    .frame_located       (frame_located[0]),
    .frame_begin         (word_valid[0] && word_row[0] == 4'd0 && word_group[0] == 7'd0 && word_slot[0] == 4'd0),
    .summary_path        (summary_path),
    .summary_clear       (summary_clear),
    .summary_state       (summary_state),
    .summary_new_pointer (summary_new_pointer),
    .summary_b3_fresh    (summary_b3_fresh),
    .summary_b3_errors   (summary_b3_errors),
    .line_defect         (line_defect),
    .revertive           (revertive),
    .wait_to_restore     (wait_to_restore),
    .sf_window           (sf_window),
    .sf_threshold        (sf_threshold),
    .sd_window           (sd_window),
    .sd_threshold        (sd_threshold),
    .path_control        (path_control),
    .pending_copy        (pending_copy),
    .select_write        (select_write),
    .select_path         (select_path),
    .select_copy         (select_copy),
    .pointer_fail        (pointer_fail),
    .pointer_change      (pointer_change),
    .contexts_ready      (contexts_ready),
    .ais                 (ais),
    .lop                 (lop),
    .signal_fail         (signal_fail),
    .signal_degrade      (signal_degrade),
    .wtr_running         (wtr_running),
    .ram_enable          (ram_enable),
    .ram_write           (ram_write),
    .ram_address         (ram_address),
    .ram_write_data      (ram_write_data),
    .ram_read_data       (ram_read_data)
  );

  context_ram u_context_ram (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // egress
  egress_formatter u_egress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .pick_valid        (pick_valid),
    .pick_copy         (pick_copy),
    .pick_path         (pick_path),
    .pick_first        (pick_first),
    .pick_bytes        (pick_bytes),
    .pick_fill         (pick_fill),
    .read_data         (bank_read_data),
    .egress_valid      (egress_valid),
    .egress_path       (egress_path),
    .egress_data       (egress_data),
    .egress_byte_count (egress_byte_count),
    .egress_spe_start  (egress_spe_start)
  );

  // registers
  register_file u_register_file (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .reg_clk         (reg_clk),
    .reg_rst_n       (port_rst_n),
    .handshake_rst_n (handshake_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .contexts_ready  (contexts_ready),
    .line_defect_pin (pin_line_defect),
    .frame_located   (frame_located),
    .overrun         (overrun),
    .active_copy     (active_copy),
    .pending_copy    (pending_copy),
    .waited          (waited),
    .beyond_reach    (beyond_reach),
    .wtr_running     (wtr_running),
    .ais             (ais),
    .lop             (lop),
    .signal_fail     (signal_fail),
    .signal_degrade  (signal_degrade),
    .delay_words     (delay_words),
    .delay_later     (delay_later),
    .delay_confirmed (delay_confirmed),
    .revertive       (revertive),
    .wait_to_restore (wait_to_restore),
    .sf_window       (sf_window),
    .sf_threshold    (sf_threshold),
    .sd_window       (sd_window),
    .sd_threshold    (sd_threshold),
    .path_control    (path_control)
  );

endmodule
