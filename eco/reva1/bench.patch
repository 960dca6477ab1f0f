--- a/tb/sbr_tb.sv
+++ b/tb/sbr_tb.sv
@@ -31,9 +31,13 @@
   localparam logic [7:0] OpWatchdog = 8'h0f;
   localparam logic [7:0] OpNote = 8'h10;
   localparam logic [7:0] OpRepeat = 8'h11;
+  localparam logic [7:0] OpSaturatedCover = 8'h12;
+  localparam logic [7:0] OpResetEdges = 8'h13;
 
   localparam logic [1:0] RespOkay = 2'd0;
   localparam logic [1:0] RespSlaveError = 2'd2;
+  localparam logic [11:0] AddrControl = 12'h004;
+  localparam logic [11:0] AddrStatus = 12'h008;
 
   // Ports
   logic pix_clk;
@@ -229,6 +233,20 @@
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
+  bit reset_edges_due;
+
   function automatic string where();
     return $sformatf("slot %0d (%0t)", slot, $time);
   endfunction
@@ -412,6 +430,8 @@
       if (pix_acting) fail("rep_out_valid while pix_rst_n acts");
       else begin
         if ($isunknown({rep_out_sof, rep_out_sor, rep_out_data})) fail("rep_out unknown");
+        for (int lane = 0; lane < Lanes; lane++)
+          if (rep_out_data[68*lane+64+:2] == 2'd3) saturated_beat[0] = 1'b1;
         consume(rep_out_sof, rep_out_sor, rep_out_data);
       end
       held_data = rep_out_data;
@@ -424,6 +444,27 @@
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
@@ -438,10 +479,15 @@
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
 
@@ -478,6 +524,13 @@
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
@@ -507,6 +560,7 @@
         if (op[6]) begin
           if (!var_known[v]) fail($sformatf("read %03h depends on undecided %0d", op[27:16], v));
           else if (var_value[v]) wanted = op[207:176];
+          else mask = mask & ~{16'd0, op[255:240]};
         end
         if (s_axi_rresp !== op[67:66])
           fail($sformatf("read %03h: rresp %0d, expected %0d", op[27:16], s_axi_rresp, op[67:66]));
@@ -810,6 +864,18 @@
           measure_last = int'(arg[47:24]);
           script_ptr++;
         end
+        OpSaturatedCover: begin
+          for (int index = 0; index < 4; index++) saturated_need[index] = int'(arg[8*index+:8]);
+          script_ptr++;
+        end
+        OpResetEdges: begin
+          if (axi_idle()) begin
+            reset_edges_due = 1'b1;
+            script_ptr++;
+          end
+          drive_idle_pixels();
+          drove = 1'b1;
+        end
         OpHeader, OpWatchdog: script_ptr++;
         OpNote: begin
           $display("%s: case note %0d", where(), arg);
@@ -858,17 +924,228 @@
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
     end
   endtask
 
+  // Accesses against the edges of pix_rst_n
+  // These sweeps drive the ports themselves, one access a trial, and take over from the
+  // script until they end. An access to CONTROL or STATUS acts on its middle edge, the
+  // pix_clk edge before the one on which its response rises, and the response is SLVERR
+  // exactly when pix_rst_n acts on that edge.
+  task automatic edge_slot();
+    @(negedge pix_clk);
+    slot++;
+    track_resets();
+    check_outputs();
+    track_saturated();
+  endtask
+
+  // One access taken on cfg_clk edge handshake, with its response sampled two edges
+  // later. pix_rst_n falls in slot fall and rises in slot rise, and beats without a start
+  // of frame are driven in slots beat_first to beat_last.
+  task automatic edge_trial(input bit is_read, input logic [11:0] address,
+                            input logic [31:0] data, input int handshake, input int fall,
+                            input int rise, input int beat_first, input int beat_last,
+                            input int last, output logic [1:0] response,
+                            output logic [31:0] value);
+    response = 2'bxx;
+    value = 'x;
+    s_axi_bready = 1'b1;
+    s_axi_rready = 1'b1;
+    while (slot < last) begin
+      edge_slot();
+      if (slot == fall) begin
+        pix_rst_n = 1'b0;
+        pix_fall_edge = slot + 1;
+      end
+      if (slot == rise) pix_rst_n = 1'b1;
+
+      if (slot >= beat_first && slot <= beat_last) begin
+        pix_in_valid = 1'b1;
+        pix_in_sof = 1'b0;
+        pix_in_sor = 1'b0;
+        for (int word = 0; word < 3 * Lanes; word++) pix_in_data[32*word+:32] = $urandom;
+      end else drive_idle_pixels();
+
+      if (slot == handshake - 2) begin
+        if (is_read) begin
+          s_axi_arvalid = 1'b1;
+          s_axi_araddr = address;
+        end else begin
+          s_axi_awvalid = 1'b1;
+          s_axi_awaddr = address;
+          s_axi_wvalid = 1'b1;
+          s_axi_wdata = data;
+          s_axi_wstrb = 4'hF;
+        end
+      end
+      if (slot == handshake - 1 && (is_read ? s_axi_arready !== 1'b1 :
+                                    (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)))
+        fail($sformatf("reset edges: access to %03h not taken on its edge", address));
+      if (slot == handshake) begin
+        s_axi_awvalid = 1'b0;
+        s_axi_wvalid = 1'b0;
+        s_axi_arvalid = 1'b0;
+      end
+      if (slot == handshake + 2) begin
+        if ((is_read ? s_axi_rvalid : s_axi_bvalid) !== 1'b1)
+          fail($sformatf("reset edges: no response from %03h two edges after its handshake",
+                         address));
+        response = is_read ? s_axi_rresp : s_axi_bresp;
+        value = s_axi_rdata;
+      end
+      axi_idle_junk();
+    end
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+  endtask
+
+  task automatic edge_read(input logic [11:0] address, output logic [31:0] value);
+    logic [1:0] response;
+    int handshake;
+    handshake = slot + 3 + (slot + 3) % 2;
+    edge_trial(1'b1, address, 32'd0, handshake, -1, -1, -1, -2, handshake + 4, response, value);
+    if (response !== RespOkay)
+      fail($sformatf("reset edges: read of %03h answered %0d with pix_rst_n high", address,
+                     response));
+  endtask
+
+  // Release edge 1 on a cfg_clk edge (phase 0) or between two (phase 1). The handshake
+  // moves over every cfg_clk edge from six pix_clk edges before release edge 1 to
+  // seventeen after it, for a read of STATUS, a write of 0xF to STATUS and a write of 1
+  // to CONTROL. Beats on release edges 1 to 3 set NO_SOF as early as it can be set, and
+  // the read shows whether the write on the same edge finds the bit set.
+  task automatic release_sweep(input int phase);
+    logic [1:0] response;
+    logic [31:0] value;
+    logic [31:0] wanted;
+    bit found;
+    bit okay;
+    int release_edge;
+    int handshake;
+    int refused;
+    int acted;
+    int cleared;
+    string placement;
+    refused = 0;
+    acted = 0;
+    cleared = 0;
+    for (int offset = phase - 6; offset <= phase + 16; offset += 2) begin
+      found = 1'b0;
+      for (int kind = 0; kind < 3; kind++) begin
+        release_edge = slot + 12;
+        if (release_edge % 2 != phase) release_edge++;
+        handshake = release_edge + offset;
+        okay = handshake + 1 >= release_edge + 2;
+        edge_trial(kind == 0, kind == 2 ? AddrControl : AddrStatus, kind == 2 ? 32'h1 : 32'hF,
+                   handshake, slot + 1, release_edge - 1, release_edge - 1, release_edge + 1,
+                   (handshake > release_edge ? handshake : release_edge) + 40, response, value);
+        if (response !== (okay ? RespOkay : RespSlaveError))
+          fail($sformatf("reset edges: %s %03h with its middle edge %0d edges after release edge 1 answered %0d",
+                         kind == 0 ? "read of" : "write to", kind == 2 ? AddrControl : AddrStatus,
+                         offset + 1, response));
+        case (kind)
+          0: begin
+            if (response === RespOkay) begin
+              found = value[0];
+              if (value[31:1] !== 31'd0)
+                fail($sformatf("reset edges: STATUS read %08h after the release", value));
+            end
+          end
+          1: begin
+            edge_read(AddrStatus, value);
+            wanted = response === RespOkay ? {31'd0, !found} : 32'd1;
+            if (value !== wanted)
+              fail($sformatf("reset edges: STATUS %08h after a write answered %0d, expected %08h",
+                             value, response, wanted));
+            if (response === RespOkay) acted++;
+            else refused++;
+            if (response === RespOkay && found) cleared++;
+          end
+          default: begin
+            edge_read(AddrControl, value);
+            wanted = {31'd0, response === RespOkay};
+            if (value !== wanted)
+              fail($sformatf("reset edges: CONTROL %08h after a write answered %0d, expected %08h",
+                             value, response, wanted));
+            if (response === RespOkay) acted++;
+            else refused++;
+          end
+        endcase
+      end
+    end
+    if (phase == 0) placement = "on a cfg_clk edge";
+    else placement = "between cfg_clk edges";
+    $display("reset edges: release edge 1 %s, %0d writes SLVERR, %0d OKAY, %0d of those clearing NO_SOF",
+             placement, refused, acted, cleared);
+    if (refused == 0 || acted == 0 || cleared == 0)
+      fail("reset edges: the release sweep missed an outcome");
+  endtask
+
+  // pix_rst_n falling in each pix_clk cycle from two before a write's execute cycle to
+  // one after it, and not at all (cycle 3). Cycles 0 and 1 are the execute cycle. The
+  // write acts on its middle edge unless the pin fell before it, and the reset clears
+  // what it did.
+  task automatic fall_sweep(input logic [11:0] address);
+    logic [1:0] response;
+    logic [31:0] value;
+    logic [31:0] wanted;
+    int handshake;
+    int fall;
+    string pattern;
+    pattern = "";
+    for (int cycle = -2; cycle <= 3; cycle++) begin
+      // Fresh pixel state, with NO_SOF set before a STATUS write
+      handshake = slot + 60 + (slot + 60) % 2;
+      edge_trial(1'b1, address, 32'd0, handshake, slot + 1, slot + 6,
+                 address == AddrStatus ? slot + 20 : -1, address == AddrStatus ? slot + 20 : -2,
+                 handshake + 4, response, value);
+      wanted = {31'd0, address == AddrStatus};
+      if (response !== RespOkay || value !== wanted)
+        fail($sformatf("reset edges: %03h reads %0d/%08h before the write, expected %08h",
+                       address, response, value, wanted));
+
+      handshake = slot + 5 + (slot + 5) % 2;
+      fall = cycle < 3 ? handshake + cycle : -1;
+      edge_trial(1'b0, address, address == AddrStatus ? 32'hF : 32'h1, handshake, fall, fall + 6,
+                 -1, -2, handshake + 50, response, value);
+      if (response !== (cycle >= 1 ? RespOkay : RespSlaveError))
+        fail($sformatf("reset edges: write to %03h with pix_rst_n falling in cycle %0d answered %0d",
+                       address, cycle, response));
+      pattern = {pattern, response === RespOkay ? " OKAY" : " SLVERR"};
+      edge_read(address, value);
+      wanted = {31'd0, cycle == 3 && address == AddrControl};
+      if (value !== wanted)
+        fail($sformatf("reset edges: %03h reads %08h after a write with pix_rst_n falling in cycle %0d, expected %08h",
+                       address, value, cycle, wanted));
+    end
+    $display("reset edges: write to %03h, pix_rst_n falling in cycles -2 to 2 and never:%s",
+             address, pattern);
+  endtask
+
+  task automatic reset_edge_sweeps();
+    release_sweep(0);
+    release_sweep(1);
+    fall_sweep(AddrControl);
+    fall_sweep(AddrStatus);
+  endtask
+
   task automatic step();
     slot++;
     track_resets();
     check_outputs();
     axi_sample();
+    track_saturated();
     run_script();
     axi_drive();
     if (script_done) begin
@@ -886,14 +1163,18 @@
 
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
@@ -976,6 +1257,20 @@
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
+    reset_edges_due = 1'b0;
+    for (int index = 0; index < 4; index++) begin
+      saturated_beat[index] = 1'b0;
+      saturated_cover[index] = 0;
+      saturated_need[index] = 0;
+    end
 
     scan_en = 1'b0;
     scan_mode = 1'b0;
@@ -997,6 +1292,10 @@
     while (!finished) begin
       @(negedge pix_clk);
       step();
+      if (reset_edges_due) begin
+        reset_edges_due = 1'b0;
+        reset_edge_sweeps();
+      end
     end
 
     final_checks();
