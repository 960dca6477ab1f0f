--- a/tb/sbr_tb.sv
+++ b/tb/sbr_tb.sv
@@ -31,9 +31,11 @@
   localparam logic [7:0] OpWatchdog = 8'h0f;
   localparam logic [7:0] OpNote = 8'h10;
   localparam logic [7:0] OpRepeat = 8'h11;
+  localparam logic [7:0] OpSaturatedCover = 8'h12;
 
   localparam logic [1:0] RespOkay = 2'd0;
   localparam logic [1:0] RespSlaveError = 2'd2;
+  localparam logic [11:0] AddrStatus = 12'h008;
 
   // Ports
   logic pix_clk;
@@ -229,6 +231,19 @@
   bit early_aw_taken;
   bit early_w_taken;
 
+  // STATUS bit 3 (SATURATED) rebuilt from the ports
+  bit saturated_value;
+  bit saturated_earlier;
+  bit saturated_beat[4];
+  bit saturated_clear;
+  bit saturated_clear_due;
+  bit saturated_read_rose;
+  bit saturated_expected;
+  bit pix_acting_before;
+  int saturated_reads;
+  int saturated_cover[4];
+  int saturated_need[4];
+
   function automatic string where();
     return $sformatf("slot %0d (%0t)", slot, $time);
   endfunction
@@ -412,6 +427,8 @@
       if (pix_acting) fail("rep_out_valid while pix_rst_n acts");
       else begin
         if ($isunknown({rep_out_sof, rep_out_sor, rep_out_data})) fail("rep_out unknown");
+        for (int lane = 0; lane < Lanes; lane++)
+          if (rep_out_data[68*lane+64+:2] == 2'd3) saturated_beat[0] = 1'b1;
         consume(rep_out_sof, rep_out_sor, rep_out_data);
       end
       held_data = rep_out_data;
@@ -424,6 +441,27 @@
     end
   endtask
 
+  // SATURATED after the edge before this slot's: set on the edge after a beat with a
+  // code-3 pixel leaves, cleared on the edge on which the clearing write's s_axi_bvalid
+  // rises (an event on that edge wins), and read as it stood after the edge two before
+  // s_axi_rvalid rises. A clear seen in this slot acts on the edge that the next slot
+  // follows. The cover counts say how often a case met each boundary.
+  task automatic track_saturated();
+    bit next;
+    next = !pix_acting_before && ((saturated_value && !saturated_clear_due) || saturated_beat[2]);
+    if (saturated_clear_due && saturated_beat[2]) saturated_cover[2]++;
+    if (saturated_clear_due && saturated_beat[3] && !saturated_beat[2]) saturated_cover[3]++;
+    if (saturated_read_rose && next && !saturated_value) saturated_cover[1]++;
+    saturated_earlier = saturated_value;
+    saturated_value = next;
+    for (int age = 3; age > 0; age--) saturated_beat[age] = saturated_beat[age - 1];
+    saturated_beat[0] = 1'b0;
+    saturated_clear_due = saturated_clear;
+    saturated_clear = 1'b0;
+    saturated_read_rose = 1'b0;
+    pix_acting_before = pix_acting;
+  endtask
+
   // AXI sampling, in the slot before each cfg_clk edge
   task automatic axi_sample();
     bit expect_b;
@@ -438,10 +476,15 @@
     if (op_active && need_b && s_axi_bvalid === 1'b1 && !b_seen) begin
       b_seen = 1'b1;
       if (op[2]) ref_bvalid_edge = slot;
+      if (op[27:16] == AddrStatus && op[28] && op[35] && s_axi_bresp === RespOkay)
+        saturated_clear = 1'b1;
     end
     if (op_active && need_r && s_axi_rvalid === 1'b1 && !r_seen) begin
       r_seen = 1'b1;
       r_rise_edge = slot;
+      saturated_expected = saturated_value;
+      saturated_read_rose = op[27:16] == AddrStatus;
+      if (saturated_read_rose && saturated_value && !saturated_earlier) saturated_cover[0]++;
     end
     if (slot % 2 == 0 || slot < 2) return;
 
@@ -478,6 +521,13 @@
     if (b_fire && expect_b && s_axi_bresp !== op[65:64])
       fail($sformatf("write %03h: bresp %0d, expected %0d", op[27:16], s_axi_bresp, op[65:64]));
 
+    if (r_fire && expect_r && op[27:16] == AddrStatus && s_axi_rresp === RespOkay) begin
+      saturated_reads++;
+      if (s_axi_rdata[3] !== saturated_expected)
+        fail($sformatf("read 008: SATURATED %0d, the output beats give %0d", s_axi_rdata[3],
+                       saturated_expected));
+    end
+
     if (r_fire && expect_r) begin
       mask = op[239:208];
       v = int'(op[15:8]);
@@ -507,6 +557,7 @@
         if (op[6]) begin
           if (!var_known[v]) fail($sformatf("read %03h depends on undecided %0d", op[27:16], v));
           else if (var_value[v]) wanted = op[207:176];
+          else mask = mask & ~{16'd0, op[255:240]};
         end
         if (s_axi_rresp !== op[67:66])
           fail($sformatf("read %03h: rresp %0d, expected %0d", op[27:16], s_axi_rresp, op[67:66]));
@@ -810,6 +861,10 @@
           measure_last = int'(arg[47:24]);
           script_ptr++;
         end
+        OpSaturatedCover: begin
+          for (int index = 0; index < 4; index++) saturated_need[index] = int'(arg[8*index+:8]);
+          script_ptr++;
+        end
         OpHeader, OpWatchdog: script_ptr++;
         OpNote: begin
           $display("%s: case note %0d", where(), arg);
@@ -858,6 +913,13 @@
       if (zeros == 0 || ones == 0)
         fail($sformatf("sweep %0d did not reach both outcomes", sweep));
     end
+    $display("saturated: %0d reads, set edge %0d, edge before %0d, clear on event %0d, after %0d",
+             saturated_reads, saturated_cover[0], saturated_cover[1], saturated_cover[2],
+             saturated_cover[3]);
+    for (int index = 0; index < 4; index++)
+      if (saturated_cover[index] < saturated_need[index])
+        fail($sformatf("SATURATED boundary %0d met %0d times, the case needs %0d", index,
+                       saturated_cover[index], saturated_need[index]));
     if (measure_first >= 0) begin
       if (measure_first_slot < 0 || measure_last_slot < 0) fail("measured row did not arrive");
       else $display("FIGURE row_cycles %0d", measure_last_slot - measure_first_slot + 1);
@@ -869,6 +931,7 @@
     track_resets();
     check_outputs();
     axi_sample();
+    track_saturated();
     run_script();
     axi_drive();
     if (script_done) begin
@@ -886,14 +949,18 @@
 
   initial begin : main
     logic [63:0] header;
+    string cases;
     string folder;
     if (!$value$plusargs("test=%s", test_name)) begin
       $display("ERROR no +test=NAME given");
       $display("BENCH FAIL");
       $finish;
     end
-    // Two-lane cases have a folder of their own
-    folder = Lanes == 4 ? "tests/cases/" : $sformatf("tests/cases/l%0d/", Lanes);
+    // A patched copy of the project keeps its cases elsewhere, which +cases names.
+    // Two-lane cases have a folder of their own.
+    cases = "tests/cases";
+    void'($value$plusargs("cases=%s", cases));
+    folder = Lanes == 4 ? {cases, "/"} : $sformatf("%s/l%0d/", cases, Lanes);
     $readmemh({folder, test_name, ".scr"}, script_mem);
     $readmemh({folder, test_name, ".pix"}, pixel_mem);
     $readmemh({folder, test_name, ".axi"}, axi_mem);
@@ -976,6 +1043,19 @@
     cfg_release_edges = 0;
     pix_acting = 1'b1;
     cfg_acting = 1'b1;
+    saturated_value = 1'b0;
+    saturated_earlier = 1'b0;
+    saturated_clear = 1'b0;
+    saturated_clear_due = 1'b0;
+    saturated_read_rose = 1'b0;
+    saturated_expected = 1'b0;
+    pix_acting_before = 1'b1;
+    saturated_reads = 0;
+    for (int index = 0; index < 4; index++) begin
+      saturated_beat[index] = 1'b0;
+      saturated_cover[index] = 0;
+      saturated_need[index] = 0;
+    end
 
     scan_en = 1'b0;
     scan_mode = 1'b0;
