--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -156,11 +156,9 @@
   logic [7:0]  overrun_clear;
   logic [7:0][15:0] overrun_count;
 
-  // status bit 15 is reserved in this stepping, and its write strobe is kept with no reader so that a metal change can add a sticky overrun bit there
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic status_write;
-  /* verilator lint_on UNUSEDSIGNAL */
   (* keep *) logic status_read;
+  logic overrun_sticky;
 
   assign access = request_synced && !core_acknowledge;
   assign write_access = access && port_write;
@@ -204,7 +202,7 @@
           6'h05: read_value = sf_threshold;
           6'h06: read_value = sd_window;
           6'h07: read_value = sd_threshold;
-          6'h08: read_value = {1'b0, 10'd0, frame_located, line_defect_pin, contexts_ready} & {16{status_read}};
+          6'h08: read_value = {overrun_sticky, 10'd0, frame_located, line_defect_pin, contexts_ready} & {16{status_read}};
           6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16, 6'h17: read_value = overrun_count[port_address[2:0]];
           default: read_value = '0;
         endcase
@@ -238,6 +236,7 @@
       sd_threshold <= 16'h0028;
       path_control <= '0;
       overrun_count <= '0;
+      overrun_sticky <= 1'b0;
     end else begin
 
       // handshake
@@ -268,6 +267,9 @@
         end
       end
 
+      // sticky overrun, cleared by writing 1, where an overrun in the same cycle wins
+      overrun_sticky <= overrun != 8'd0 || (overrun_sticky && !(status_write && port_write_data[15]));
+
       // overrun counts, cleared by a read
       for (int b = 0; b < 8; b++) begin
         if (overrun_clear[b]) begin
