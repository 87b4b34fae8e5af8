`timescale 1ns/1ps

module power_window;

  localparam logic [9:0] ADDRESS_STATUS = 10'h008;

  longint from_ps;
  int cycles;
  int frame = -1;
  string test_name;

  bit init_seen = 1'b0;
  bit in_window = 1'b0;
  int ingress_words = 0;
  int register_accesses = 0;
  int defect_edges = 0;
  int frame_first;
  int frame_last;
  int words_first;
  int egress_words;
  int errors_first;
  int errors_inside;
  int problems = 0;
  longint to_ps;

  function automatic void problem(string message);
    problems++;
    $display("POWER WINDOW problem: %s", message);
  endfunction

  // context initialization, as the testbench reads it back from STATUS
  // reg_req is left out, since the testbench drops it on the same edge as this block samples
  always @(negedge path_selector_tb.reg_clk)
    if (path_selector_tb.reg_ack === 1'b1 && !path_selector_tb.reg_write
        && path_selector_tb.reg_addr == ADDRESS_STATUS && path_selector_tb.reg_rdata[0] === 1'b1)
      init_seen = 1'b1;

  // traffic and register accesses inside the window
  always @(posedge path_selector_tb.clk)
    if (in_window)
      for (int copy = 0; copy < 2; copy++)
        ingress_words += int'(path_selector_tb.ingress_valid[copy] === 1'b1);

  always @(posedge path_selector_tb.reg_req)
    if (in_window)
      register_accesses++;

  always @(path_selector_tb.line_defect[0] or path_selector_tb.line_defect[1])
    if (in_window)
      defect_edges++;

  initial begin
    if (!$value$plusargs("power_from_ps=%d", from_ps) || !$value$plusargs("power_cycles=%d", cycles)
        || !$value$plusargs("test=%s", test_name)) begin
      $display("POWER WINDOW problem: +test, +power_from_ps and +power_cycles are all required");
      $fatal(1);
    end
    void'($value$plusargs("power_frame=%d", frame));

    #(from_ps * 1ps);
    frame_first = path_selector_tb.frame_count[0];
    words_first = path_selector_tb.total_words;
    errors_first = path_selector_tb.errors;
    if (path_selector_tb.line_defect[0] !== 1'b0 || path_selector_tb.line_defect[1] !== 1'b0)
      problem("a line defect is asserted at the start");
    in_window = 1'b1;

    repeat (cycles) @(posedge path_selector_tb.clk);
    in_window = 1'b0;
    to_ps = longint'($realtime * 1000.0);
    frame_last = path_selector_tb.frame_count[0];
    egress_words = path_selector_tb.total_words - words_first;
    errors_inside = path_selector_tb.errors - errors_first;

    // conditions of each test
    case (test_name)
      "idle": begin
        if (!init_seen)
          problem("the context initialization was not read back as done before the window");
        if (ingress_words != 0)
          problem($sformatf("%0d ingress words in an idle window", ingress_words));
        if (egress_words != 0)
          problem($sformatf("%0d egress words in an idle window", egress_words));
      end
      "workload": begin
        if (frame_first != frame || frame_last != frame)
          problem($sformatf("window spans frames %0d to %0d of copy A, not only frame %0d", frame_first, frame_last,
                            frame));
        if (egress_words == 0)
          problem("no egress words in a full-load window");
      end
      default:
        problem($sformatf("test %s has no power window", test_name));
    endcase
    if (register_accesses != 0)
      problem($sformatf("%0d register accesses inside the window", register_accesses));
    if (defect_edges != 0)
      problem("a line defect changed inside the window");
    // the egress checker runs word by word, so an error inside the window means the activity is not trusted
    if (errors_inside != 0)
      problem($sformatf("the testbench found %0d errors inside the window", errors_inside));

    $write("POWER WINDOW %s from %0d to %0d ps, %0d cycles, frame %0d, ", test_name, from_ps, to_ps, cycles,
           frame_first);
    $display("words in %0d out %0d, errors before %0d inside %0d", ingress_words, egress_words, errors_first,
             errors_inside);
    if (problems == 0)
      $display("POWER WINDOW PASS");
    else
      $error("POWER WINDOW FAIL");

    // the activity file runs to the end of the simulation, so the run ends with the window
    $finish;
  end

endmodule
