module register_file
  import path_selector_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  handshake_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [9:0]            reg_addr,
  input  logic [15:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [15:0]           reg_rdata,

  input  logic                  contexts_ready,
  input  logic [1:0]            line_defect_pin,
  input  logic [1:0]            frame_located,
  input  logic [7:0]            overrun,
  input  logic [PATHS-1:0]      active_copy,
  input  logic [PATHS-1:0]      pending_copy,
  input  logic [PATHS-1:0][1:0] waited,
  input  logic [PATHS-1:0]      beyond_reach,
  input  logic [PATHS-1:0]      wtr_running,
  input  logic [PATHS-1:0][1:0] ais,
  input  logic [PATHS-1:0][1:0] lop,
  input  logic [PATHS-1:0][1:0] signal_fail,
  input  logic [PATHS-1:0][1:0] signal_degrade,
  input  logic [PATHS-1:0][6:0] delay_words,
  input  logic [PATHS-1:0]      delay_later,
  input  logic [PATHS-1:0]      delay_confirmed,

  output logic                  revertive,
  output logic [23:0]           wait_to_restore,
  output logic [15:0]           sf_window,
  output logic [15:0]           sf_threshold,
  output logic [15:0]           sd_window,
  output logic [15:0]           sd_threshold,
  output logic [PATHS-1:0][1:0] path_control
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE,
    PORT_DROP
  } port_state_t;

  // register clock side
  port_state_t port_state;
  logic        request_sampled;
  logic        port_request;
  logic        acknowledge_synced;
  logic        port_write;
  logic [9:0]  port_address;
  logic [15:0] port_write_data;
  logic        port_accept;
  logic        port_capture;
  logic        port_clk;
  logic [15:0] core_read_data;

  assign port_accept = port_state == PORT_IDLE && request_sampled && !acknowledge_synced;
  assign port_capture = port_state == PORT_WAIT && acknowledge_synced;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_sampled <= 1'b0;
      port_state <= PORT_IDLE;
      reg_ack <= 1'b0;
    end else begin
      request_sampled <= reg_req;
      case (port_state)
        PORT_IDLE: begin
          if (port_accept) begin
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (acknowledge_synced) begin
            reg_ack <= 1'b1;
            port_state <= PORT_DONE;
          end
        end
        PORT_DONE: begin
          if (!request_sampled) begin
            port_state <= PORT_DROP;
          end
        end
        default: begin
          if (!acknowledge_synced) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // a core reset clears the request too, and a request still waiting for its acknowledge is raised again after it
  always_ff @(posedge reg_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      port_request <= 1'b0;
    end else begin
      port_request <= port_accept || port_state == PORT_WAIT
                      || (port_state == PORT_DONE && port_request && request_sampled);
    end
  end

  clock_gate u_port_gate (
    .clk         (reg_clk),
    .enable      (port_accept || port_capture || !reg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // the held request is left out of reset, so a reset of this side alone never changes a request that the core may be taking
  always_ff @(posedge port_clk) begin
    if (port_accept) begin
      port_write <= reg_write;
      port_address <= reg_addr;
      port_write_data <= reg_wdata;
    end
  end

  always_ff @(posedge port_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (port_capture) begin
      reg_rdata <= core_read_data;
    end
  end

  // crossings
  logic request_synced;
  logic core_acknowledge;

  synchronizer u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (port_request),
    .sync_out (request_synced)
  );

  synchronizer u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (handshake_rst_n),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_synced)
  );

  // core clock side
  logic        core_clk;
  logic        core_enable;
  logic        access;
  logic        write_access;
  logic        read_access;
  logic [5:0]  path_index;
  logic [15:0] read_value;
  logic [15:0] control_word [64];
  logic [15:0] status_word [64];
  logic [15:0] delay_word [64];
  logic [7:0]  overrun_clear;
  logic [7:0][15:0] overrun_count;

  // status bit 15 is reserved in this stepping, and its write strobe is kept with no reader so that a metal change can add a sticky overrun bit there
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic status_write;
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) logic status_read;

  assign access = request_synced && !core_acknowledge;
  assign write_access = access && port_write;
  assign read_access = access && !port_write;
  assign path_index = port_address[5:0];
  assign status_write = write_access && port_address == 10'h008;
  assign status_read = read_access && port_address == 10'h008;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      overrun_clear[b] = read_access && port_address == 10'h010 + 10'(b);
    end
  end

  // per path words, padded to the 64 addresses of each block so that no index passes the end
  for (genvar p = 0; p < 64; p++) begin : g_word
    if (p < PATHS) begin : g_path
      assign control_word[p] = {14'd0, path_control[p]};
      assign status_word[p] = {signal_degrade[p][1], signal_fail[p][1], lop[p][1], ais[p][1],
                               signal_degrade[p][0], signal_fail[p][0], lop[p][0], ais[p][0],
                               2'd0, wtr_running[p], beyond_reach[p], waited[p],
                               pending_copy[p], active_copy[p]};
      assign delay_word[p] = {delay_confirmed[p], 6'd0, delay_later[p], 1'b0, delay_words[p]};
    end else begin : g_pad
      assign control_word[p] = '0;
      assign status_word[p] = '0;
      assign delay_word[p] = '0;
    end
  end

  always_comb begin
    read_value = '0;
    case (port_address[9:6])
      4'h0: begin
        case (port_address[5:0])
          6'h00: read_value = 16'h5053;
          6'h01: read_value = {15'd0, revertive};
          6'h02: read_value = wait_to_restore[15:0];
          6'h03: read_value = {8'd0, wait_to_restore[23:16]};
          6'h04: read_value = sf_window;
          6'h05: read_value = sf_threshold;
          6'h06: read_value = sd_window;
          6'h07: read_value = sd_threshold;
          6'h08: read_value = {1'b0, 10'd0, frame_located, line_defect_pin, contexts_ready} & {16{status_read}};
          6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16, 6'h17: read_value = overrun_count[port_address[2:0]];
          default: read_value = '0;
        endcase
      end
      4'h1: read_value = control_word[path_index];
      4'h2: read_value = status_word[path_index];
      4'h3: read_value = delay_word[path_index];
      default: read_value = '0;
    endcase
  end

  // the gate also opens in reset, so that these registers take their reset values with no clock edge of their own
  assign core_enable = request_synced || core_acknowledge || overrun != 8'd0 || !rst_n;

  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_acknowledge <= 1'b0;
      core_read_data <= '0;
      revertive <= 1'b1;
      wait_to_restore <= 24'd2400000;
      sf_window <= 16'h0008;
      sf_threshold <= 16'h0010;
      sd_window <= 16'h0320;
      sd_threshold <= 16'h0028;
      path_control <= '0;
      overrun_count <= '0;
    end else begin

      // handshake
      if (access) begin
        core_acknowledge <= 1'b1;
        core_read_data <= port_write ? 16'd0 : read_value;
      end else if (!request_synced) begin
        core_acknowledge <= 1'b0;
      end

      // writes
      if (write_access) begin
        case (port_address)
          10'h001: revertive <= port_write_data[0];
          10'h002: wait_to_restore[15:0] <= port_write_data;
          10'h003: wait_to_restore[23:16] <= port_write_data[7:0];
          10'h004: sf_window <= port_write_data;
          10'h005: sf_threshold <= port_write_data;
          10'h006: sd_window <= port_write_data;
          10'h007: sd_threshold <= port_write_data;
          default: begin
          end
        endcase
        for (int p = 0; p < PATHS; p++) begin
          if (port_address == 10'h040 + 10'(p)) begin
            path_control[p] <= port_write_data[1:0];
          end
        end
      end

      // overrun counts, cleared by a read
      for (int b = 0; b < 8; b++) begin
        if (overrun_clear[b]) begin
          overrun_count[b] <= 16'(overrun[b]);
        end else if (overrun[b] && overrun_count[b] != 16'hFFFF) begin
          overrun_count[b] <= overrun_count[b] + 16'd1;
        end
      end
    end
  end

endmodule
