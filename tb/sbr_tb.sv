// Self-checking testbench of sbr, replaying the cases in tests/cases
`timescale 1ns / 1ps

module sbr_tb;

  localparam int Lanes = sbr_pkg::LANES;
  localparam int ScriptDepth = 32768;
  localparam int PixelDepth = 131072 / Lanes;
  localparam int AxiDepth = 2048;
  localparam int ExpectDepth = 131072 / Lanes;
  localparam int MaxMessages = 40;
  localparam int RowBeats = 1024 / Lanes;
  localparam int InBits = 96 * Lanes;
  localparam int OutBits = 68 * Lanes;

  localparam logic [7:0] OpEnd = 8'h00;
  localparam logic [7:0] OpBeats = 8'h01;
  localparam logic [7:0] OpIdle = 8'h02;
  localparam logic [7:0] OpPixResetLow = 8'h03;
  localparam logic [7:0] OpPixResetHigh = 8'h04;
  localparam logic [7:0] OpCfgResetLow = 8'h05;
  localparam logic [7:0] OpCfgResetHigh = 8'h06;
  localparam logic [7:0] OpAxi = 8'h07;
  localparam logic [7:0] OpAxiWait = 8'h08;
  localparam logic [7:0] OpWaitExpected = 8'h09;
  localparam logic [7:0] OpAlign = 8'h0a;
  localparam logic [7:0] OpMark = 8'h0b;
  localparam logic [7:0] OpVarRule = 8'h0c;
  localparam logic [7:0] OpMeasure = 8'h0d;
  localparam logic [7:0] OpHeader = 8'h0e;
  localparam logic [7:0] OpWatchdog = 8'h0f;
  localparam logic [7:0] OpNote = 8'h10;
  localparam logic [7:0] OpRepeat = 8'h11;

  localparam logic [1:0] RespOkay = 2'd0;
  localparam logic [1:0] RespSlaveError = 2'd2;

  // Ports
  logic pix_clk;
  logic cfg_clk;
  logic pix_rst_n;
  logic cfg_rst_n;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic pix_in_valid;
  logic pix_in_sof;
  logic pix_in_sor;
  logic [InBits-1:0] pix_in_data;
  logic rep_out_valid;
  logic rep_out_sof;
  logic rep_out_sor;
  logic [OutBits-1:0] rep_out_data;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  sbr dut (
    .pix_clk      (pix_clk),
    .cfg_clk      (cfg_clk),
    .pix_rst_n    (pix_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pix_in_valid (pix_in_valid),
    .pix_in_sof   (pix_in_sof),
    .pix_in_sor   (pix_in_sor),
    .pix_in_data  (pix_in_data),
    .rep_out_valid(rep_out_valid),
    .rep_out_sof  (rep_out_sof),
    .rep_out_sor  (rep_out_sor),
    .rep_out_data (rep_out_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp)
  );

  // Case memories
  logic [63:0] script_mem[ScriptDepth];
  logic [InBits+3:0] pixel_mem[PixelDepth];
  logic [255:0] axi_mem[AxiDepth];
  logic [OutBits+47:0] expect_mem[ExpectDepth];

  // Clocks: cfg_clk rises with every second rising edge of pix_clk
  initial begin : clocks
    real period;
    real half;
    period = 9.09;
    void'($value$plusargs("period_ns=%f", period));
    half = period / 2.0;
    pix_clk = 1'b0;
    cfg_clk = 1'b0;
    #(half);
    forever begin
      pix_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(half);
      pix_clk = 1'b0;
      #(half);
    end
  end

  // Run state
  string test_name;
  int slot;
  int errors;
  int watchdog;
  int pixel_count;
  int axi_count;
  int expect_count;
  bit finished;

  // Reset bookkeeping, in rising edges of each clock since the pin was sampled high
  int pix_release_edges;
  int cfg_release_edges;
  bit pix_acting;
  bit cfg_acting;
  int pix_fall_edge;
  int cfg_fall_edge;

  // Script interpreter
  int script_ptr;
  int script_left;
  logic [7:0] script_op;
  int pixel_ptr;
  bit mark_armed;
  int mark_edge;
  bit script_done;
  int drain_slots;
  int strict_miss_ptr;
  int repeat_base;
  int repeat_length;

  // Output checker
  int expect_ptr;
  int segment;
  int last_consumed_slot;
  int beats_received;
  int measure_first;
  int measure_last;
  int measure_first_slot;
  int measure_last_slot;
  bit sof_due;
  int row_repeat_start;
  int row_repeats_left;
  logic [OutBits-1:0] held_data;

  // Decisions taken from read values or from the output
  bit var_known[256];
  bit var_value[256];
  bit rule_set[256];
  int rule_mark[256];
  int rule_a_edge[256];
  int rule_b_edge[256];
  int rule_a_ref[256];
  int rule_b_ref[256];
  int rule_margin_a[256];
  int rule_margin_b[256];
  bit rule_early[256];
  int rule_sweep[256];

  // AXI master
  int axi_head;
  int axi_tail;
  bit op_active;
  logic [255:0] op;
  int op_ready_slot;
  int aw_state;
  int w_state;
  int ar_state;
  bit need_b;
  bit need_r;
  bit b_done;
  bit r_done;
  int aw_wait;
  int w_wait;
  int ar_wait;
  int b_wait;
  int r_wait;
  bit aw_fire;
  bit w_fire;
  bit ar_fire;
  bit b_fire;
  bit r_fire;
  bit b_seen;
  bit r_seen;
  int r_rise_edge;
  bit b_hold;
  bit r_hold;
  logic [1:0] b_held_resp;
  logic [1:0] r_held_resp;
  logic [31:0] r_held_data;
  int ref_write_edge;
  int ref_bvalid_edge;
  int axi_done_slot;
  bit early_aw;
  bit early_w;
  bit early_aw_taken;
  bit early_w_taken;

  function automatic string where();
    return $sformatf("slot %0d (%0t)", slot, $time);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= MaxMessages) $display("ERROR %s: %s", where(), message);
    if (errors == MaxMessages) $display("ERROR further messages suppressed");
  endtask

  // Expected record fields
  function automatic logic [47:0] control_of(input int index);
    return expect_mem[index][OutBits+:48];
  endfunction

  function automatic int repeats_of(input int index);
    return int'(expect_mem[index][OutBits+32+:16]);
  endfunction

  function automatic int segment_of(input int index);
    return int'(expect_mem[index][OutBits+24+:8]);
  endfunction

  function automatic int var_of(input int index);
    return int'(expect_mem[index][OutBits+8+:8]);
  endfunction

  function automatic bit value_of(input int index);
    return expect_mem[index][OutBits+16];
  endfunction

  function automatic bit record_matches(input int index, input logic sof, input logic sor,
                                 input logic [OutBits-1:0] data);
    logic [47:0] control;
    control = control_of(index);
    return control[0] == sof && control[1] == sor && expect_mem[index][OutBits-1:0] == data;
  endfunction

  task automatic skip_records();
    int v;
    while (expect_ptr < expect_count) begin
      if (segment_of(expect_ptr) < segment) begin
        expect_ptr++;
        row_repeats_left = 0;
        continue;
      end
      v = var_of(expect_ptr);
      if (v != 0 && var_known[v] && var_value[v] != value_of(expect_ptr)) begin
        expect_ptr++;
        continue;
      end
      break;
    end
  endtask

  function automatic int ref_edge(input int reference);
    case (reference)
      1: return ref_write_edge;
      2: return ref_bvalid_edge;
      3: return cfg_fall_edge;
      4: return pix_fall_edge;
      default: return 0;
    endcase
  endfunction

  task automatic check_rule(input int v);
    if (!rule_set[v] || !var_known[v]) return;
    $display("decision %0d: value %0d, mark-ref_a %0d, mark-ref_b %0d", v, var_value[v],
             rule_mark[v] - rule_a_edge[v], rule_mark[v] - rule_b_edge[v]);
    if (rule_a_ref[v] != 0 && rule_mark[v] < rule_a_edge[v] - rule_margin_a[v] &&
        var_value[v] != rule_early[v])
      fail($sformatf("decision %0d is %0d although its event came %0d edges before the reference",
                     v, var_value[v], rule_a_edge[v] - rule_mark[v]));
    if (rule_b_ref[v] != 0 && rule_mark[v] > rule_b_edge[v] + rule_margin_b[v] &&
        var_value[v] == rule_early[v])
      fail($sformatf("decision %0d is %0d although its event came %0d edges after the reference",
                     v, var_value[v], rule_mark[v] - rule_b_edge[v]));
  endtask

  task automatic decide(input int v, input bit value);
    var_known[v] = 1'b1;
    var_value[v] = value;
    check_rule(v);
  endtask

  task automatic describe_mismatch(input int index, input logic sof, input logic sor,
                                   input logic [OutBits-1:0] data);
    logic [47:0] control;
    logic [67:0] want;
    logic [67:0] got;
    control = control_of(index);
    if (control[0] != sof || control[1] != sor)
      fail($sformatf("record %0d: sof/sor %0d%0d, expected %0d%0d", index, sof, sor, control[0],
                     control[1]));
    for (int lane = 0; lane < Lanes; lane++) begin
      want = expect_mem[index][68*lane+:68];
      got = data[68*lane+:68];
      if (want != got)
        fail($sformatf("record %0d lane %0d: got %017h, expected %017h", index, lane, got, want));
    end
  endtask

  // One output beat against the expected stream
  task automatic consume(input logic sof, input logic sor, input logic [OutBits-1:0] data);
    logic [47:0] control;
    int v;
    int first0;
    int first1;
    bit match0;
    bit match1;
    skip_records();
    if (expect_ptr >= expect_count) begin
      fail("output beat after the last expected one");
      return;
    end
    if (segment_of(expect_ptr) > segment) begin
      fail($sformatf("output beat before the reset that record %0d follows", expect_ptr));
      return;
    end
    v = var_of(expect_ptr);
    if (v != 0 && !var_known[v]) begin
      first0 = -1;
      first1 = -1;
      for (int index = expect_ptr; index < expect_count && var_of(index) == v; index++) begin
        if (!value_of(index) && first0 < 0) first0 = index;
        if (value_of(index) && first1 < 0) first1 = index;
      end
      match0 = first0 >= 0 && record_matches(first0, sof, sor, data);
      match1 = first1 >= 0 && record_matches(first1, sof, sor, data);
      if (match0 == match1) begin
        fail($sformatf("output matches %s alternative of decision %0d",
                       match0 ? "each" : "no", v));
        if (first0 >= 0) describe_mismatch(first0, sof, sor, data);
      end
      $display("decision %0d taken from output record %0d", v, expect_ptr);
      decide(v, match1 && !match0);
      skip_records();
    end
    if (sof_due && !sof) fail("first beat after pix_rst_n without rep_out_sof");
    sof_due = 1'b0;
    // A row stored once with a count stands for that many more identical rows
    if (repeats_of(expect_ptr) != 0 && expect_ptr != row_repeat_start) begin
      row_repeat_start = expect_ptr;
      row_repeats_left = repeats_of(expect_ptr);
    end
    if (!record_matches(expect_ptr, sof, sor, data)) describe_mismatch(expect_ptr, sof, sor, data);
    control = control_of(expect_ptr);
    if (control[2] && last_consumed_slot != slot - 1)
      fail($sformatf("record %0d: row not contiguous, previous beat at slot %0d", expect_ptr,
                     last_consumed_slot));
    if (expect_ptr == measure_first) measure_first_slot = slot;
    if (expect_ptr == measure_last) measure_last_slot = slot;
    last_consumed_slot = slot;
    beats_received++;
    expect_ptr++;
    if (row_repeats_left > 0 && expect_ptr == row_repeat_start + RowBeats) begin
      row_repeats_left--;
      expect_ptr = row_repeat_start;
    end
    skip_records();
  endtask

  // Reset state at the rising edge just passed
  task automatic track_resets();
    if (!pix_rst_n) pix_release_edges = 0;
    else if (pix_release_edges < 3) pix_release_edges++;
    pix_acting = !pix_rst_n || pix_release_edges <= 2;
    if (slot % 2 == 0) begin
      if (!cfg_rst_n) cfg_release_edges = 0;
      else if (cfg_release_edges < 3) cfg_release_edges++;
      cfg_acting = !cfg_rst_n || cfg_release_edges <= 2;
    end
  endtask

  // Every cycle from the first edge with pix_rst_n low: without a beat the markers
  // are low and the data holds the last beat, or zeros since the reset.
  task automatic check_outputs();
    if (!pix_rst_n) held_data = '0;
    if ($isunknown(rep_out_valid)) fail("rep_out_valid unknown");
    if (rep_out_valid === 1'b1) begin
      if (pix_acting) fail("rep_out_valid while pix_rst_n acts");
      else begin
        if ($isunknown({rep_out_sof, rep_out_sor, rep_out_data})) fail("rep_out unknown");
        consume(rep_out_sof, rep_out_sor, rep_out_data);
      end
      held_data = rep_out_data;
    end else begin
      if (rep_out_sof !== 1'b0 || rep_out_sor !== 1'b0)
        fail($sformatf("rep_out_sof/sor %b%b without rep_out_valid", rep_out_sof, rep_out_sor));
      if (rep_out_data !== held_data)
        fail($sformatf("rep_out_data changed without rep_out_valid: %068h, holding %068h",
                       rep_out_data, held_data));
    end
  endtask

  // AXI sampling, in the slot before each cfg_clk edge
  task automatic axi_sample();
    bit expect_b;
    bit expect_r;
    bit next_acting;
    logic [31:0] wanted;
    logic [31:0] mask;
    bit match0;
    bit match1;
    int v;

    if (op_active && need_b && s_axi_bvalid === 1'b1 && !b_seen) begin
      b_seen = 1'b1;
      if (op[2]) ref_bvalid_edge = slot;
    end
    if (op_active && need_r && s_axi_rvalid === 1'b1 && !r_seen) begin
      r_seen = 1'b1;
      r_rise_edge = slot;
    end
    if (slot % 2 == 0 || slot < 2) return;

    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("AXI handshake output unknown");

    next_acting = !cfg_rst_n || cfg_release_edges + 1 <= 2;
    if (next_acting && cfg_acting &&
        (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1))
      fail("AXI ready high while cfg_rst_n acts");

    aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
    w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
    ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
    b_fire = s_axi_bvalid === 1'b1 && s_axi_bready;
    r_fire = s_axi_rvalid === 1'b1 && s_axi_rready;
    if (op_active && op[2] && w_fire && !early_w) ref_write_edge = slot + 1;

    expect_b = op_active && need_b && !b_done && aw_state == 2 && w_state == 2;
    expect_r = op_active && need_r && !r_done && ar_state == 2;
    if (s_axi_bvalid === 1'b1 && !expect_b) fail("s_axi_bvalid without a write that has both halves");
    if (s_axi_rvalid === 1'b1 && !expect_r) fail("s_axi_rvalid without an accepted read");
    if (b_hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held_resp))
      fail("write response changed before s_axi_bready");
    if (r_hold && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_held_resp ||
                   (s_axi_rresp == RespOkay && s_axi_rdata !== r_held_data)))
      fail("read response changed before s_axi_rready");
    b_hold = s_axi_bvalid === 1'b1 && !s_axi_bready;
    r_hold = s_axi_rvalid === 1'b1 && !s_axi_rready;
    b_held_resp = s_axi_bresp;
    r_held_resp = s_axi_rresp;
    r_held_data = s_axi_rdata;

    if (b_fire && expect_b && s_axi_bresp !== op[65:64])
      fail($sformatf("write %03h: bresp %0d, expected %0d", op[27:16], s_axi_bresp, op[65:64]));

    if (r_fire && expect_r) begin
      mask = op[239:208];
      v = int'(op[15:8]);
      if (op[3]) begin
        match0 = ((s_axi_rdata ^ op[175:144]) & mask) == 0;
        match1 = ((s_axi_rdata ^ op[207:176]) & mask) == 0;
        if (s_axi_rresp !== RespOkay || match0 == match1) begin
          fail($sformatf("read %03h: %0d/%08h fits neither %08h nor %08h", op[27:16], s_axi_rresp,
                         s_axi_rdata, op[175:144], op[207:176]));
          decide(v, 1'b0);
        end else decide(v, match1);
      end else if (op[4]) begin
        if (s_axi_rresp === RespSlaveError) begin
          if (op[5] && r_rise_edge < pix_fall_edge)
            fail($sformatf("read %03h: SLVERR for a response given before pix_rst_n fell",
                           op[27:16]));
        end else if (s_axi_rresp === RespOkay) begin
          if (((s_axi_rdata ^ op[175:144]) & mask) != 0)
            fail($sformatf("read %03h: %08h, expected %08h or SLVERR", op[27:16], s_axi_rdata,
                           op[175:144]));
          if (op[5] && !pix_rst_n && r_rise_edge > pix_fall_edge + 4)
            fail($sformatf("read %03h: OKAY %0d edges into pix_rst_n", op[27:16],
                           r_rise_edge - pix_fall_edge));
        end else fail($sformatf("read %03h: response %0d", op[27:16], s_axi_rresp));
      end else begin
        wanted = op[175:144];
        if (op[6]) begin
          if (!var_known[v]) fail($sformatf("read %03h depends on undecided %0d", op[27:16], v));
          else if (var_value[v]) wanted = op[207:176];
        end
        if (s_axi_rresp !== op[67:66])
          fail($sformatf("read %03h: rresp %0d, expected %0d", op[27:16], s_axi_rresp, op[67:66]));
        else if (((s_axi_rdata ^ wanted) & mask) != 0)
          fail($sformatf("read %03h: %08h, expected %08h", op[27:16], s_axi_rdata, wanted));
      end
    end
  endtask

  task automatic axi_idle_junk();
    if (!s_axi_awvalid) s_axi_awaddr = 12'($urandom);
    if (!s_axi_wvalid) begin
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'($urandom);
    end
    if (!s_axi_arvalid) s_axi_araddr = 12'($urandom);
  endtask

  // AXI driving, in the slot after each cfg_clk edge
  task automatic axi_drive();
    int after;
    if (slot % 2 != 0) return;

    if (aw_fire) begin
      s_axi_awvalid = 1'b0;
      if (early_aw) early_aw_taken = 1'b1;
      else aw_state = 2;
    end
    if (w_fire) begin
      s_axi_wvalid = 1'b0;
      if (early_w) early_w_taken = 1'b1;
      else w_state = 2;
    end
    if (ar_fire) begin
      s_axi_arvalid = 1'b0;
      ar_state = 2;
    end
    if (b_fire) begin
      s_axi_bready = 1'b0;
      b_done = 1'b1;
    end
    if (r_fire) begin
      s_axi_rready = 1'b0;
      r_done = 1'b1;
    end
    aw_fire = 1'b0;
    w_fire = 1'b0;
    ar_fire = 1'b0;
    b_fire = 1'b0;
    r_fire = 1'b0;

    if (op_active && (!need_b || b_done) && (!need_r || r_done)) begin
      op_active = 1'b0;
      axi_head++;
      axi_done_slot = slot;
    end

    if (!op_active && axi_head < axi_tail) begin
      op = axi_mem[axi_head];
      after = int'(op[127:112]);
      if (after == 0 || expect_ptr >= after) begin
        if (op_ready_slot < 0) op_ready_slot = slot;
        if (slot >= op_ready_slot + int'(op[143:128])) begin
          op_active = 1'b1;
          op_ready_slot = -1;
          need_b = op[1:0] != 2'd2;
          need_r = op[1:0] != 2'd1;
          aw_state = need_b ? 0 : 2;
          w_state = need_b ? 0 : 2;
          ar_state = need_r ? 0 : 2;
          if (early_aw) aw_state = early_aw_taken ? 2 : 1;
          if (early_w) w_state = early_w_taken ? 2 : 1;
          early_aw = 1'b0;
          early_w = 1'b0;
          early_aw_taken = 1'b0;
          early_w_taken = 1'b0;
          b_done = 1'b0;
          r_done = 1'b0;
          aw_wait = int'(op[79:72]);
          w_wait = int'(op[87:80]);
          ar_wait = int'(op[95:88]);
          b_wait = int'(op[103:96]);
          r_wait = int'(op[111:104]);
          b_seen = 1'b0;
          r_seen = 1'b0;
          if (op[2]) begin
            ref_write_edge = -1000000;
            ref_bvalid_edge = -1000000;
          end
        end
      end
    end

    if (op_active) begin
      if (aw_state == 0) begin
        if (aw_wait == 0) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = op[27:16];
          aw_state = 1;
        end else aw_wait--;
      end
      if (w_state == 0) begin
        if (w_wait == 0) begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = op[63:32];
          s_axi_wstrb = op[31:28];
          w_state = 1;
        end else w_wait--;
      end
      if (ar_state == 0) begin
        if (ar_wait == 0) begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = op[27:16];
          ar_state = 1;
        end else ar_wait--;
      end
      if (need_b && !b_done) begin
        if (int'(op[103:96]) == 0) s_axi_bready = 1'b1;
        else if (b_seen) begin
          if (b_wait == 0) s_axi_bready = 1'b1;
          else b_wait--;
        end
      end
      if (need_r && !r_done) begin
        if (int'(op[111:104]) == 0) s_axi_rready = 1'b1;
        else if (r_seen) begin
          if (r_wait == 0) s_axi_rready = 1'b1;
          else r_wait--;
        end
      end
      present_early();
    end
    axi_idle_junk();
  endtask

  // A write marked early puts the half that the open write already has on the bus
  // while the open write still waits for its other half.
  task automatic present_early();
    logic [255:0] next;
    if (axi_head + 1 >= axi_tail || early_aw || early_w) return;
    next = axi_mem[axi_head + 1];
    if (!next[7] || next[1:0] == 2'd2) return;
    if (aw_state == 2 && w_state != 2) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = next[27:16];
      early_aw = 1'b1;
    end else if (w_state == 2 && aw_state != 2) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = next[63:32];
      s_axi_wstrb = next[31:28];
      early_w = 1'b1;
    end
  endtask

  function automatic bit axi_idle();
    return !op_active && axi_head == axi_tail;
  endfunction

  task automatic drive_idle_pixels();
    pix_in_valid = 1'b0;
    pix_in_sof = 1'($urandom);
    pix_in_sor = 1'($urandom);
    for (int word = 0; word < 3 * Lanes; word++) pix_in_data[32*word+:32] = $urandom;
  endtask

  task automatic drive_beat();
    logic [InBits+3:0] word;
    if (pixel_ptr >= pixel_count) begin
      fail("pixel stimulus exhausted");
      drive_idle_pixels();
      return;
    end
    word = pixel_mem[pixel_ptr];
    pixel_ptr++;
    if (script_op == OpRepeat && pixel_ptr == repeat_base + repeat_length && script_left > 1)
      pixel_ptr = repeat_base;
    pix_in_valid = 1'b1;
    pix_in_sof = word[InBits];
    pix_in_sor = word[InBits+1];
    pix_in_data = word[InBits-1:0];
    if (mark_armed) begin
      mark_armed = 1'b0;
      mark_edge = slot + 1;
    end
  endtask

  task automatic store_rule(input logic [55:0] arg);
    int v;
    v = int'(arg[7:0]);
    rule_set[v] = 1'b1;
    rule_mark[v] = mark_edge;
    rule_a_ref[v] = int'(arg[11:8]);
    rule_margin_a[v] = int'(arg[19:12]);
    rule_b_ref[v] = int'(arg[23:20]);
    rule_margin_b[v] = int'(arg[31:24]);
    rule_early[v] = arg[32];
    rule_sweep[v] = int'(arg[47:40]);
    rule_a_edge[v] = ref_edge(rule_a_ref[v]);
    rule_b_edge[v] = ref_edge(rule_b_ref[v]);
    check_rule(v);
  endtask

  // Script: zero-time commands run until one takes this slot
  task automatic run_script();
    logic [63:0] command;
    logic [55:0] arg;
    bit drove;
    drove = 1'b0;
    while (!drove && !script_done) begin
      if (script_left > 0) begin
        if (script_op == OpBeats || script_op == OpRepeat) drive_beat();
        else drive_idle_pixels();
        script_left--;
        drove = 1'b1;
        if (script_left == 0) script_ptr++;
        continue;
      end
      command = script_mem[script_ptr];
      arg = command[55:0];
      script_op = command[63:56];
      case (script_op)
        OpBeats, OpIdle: begin
          script_left = int'(arg);
          if (script_left == 0) script_ptr++;
        end
        OpRepeat: begin
          repeat_base = pixel_ptr;
          repeat_length = int'(arg[47:24]);
          script_left = int'(arg[23:0]) * repeat_length;
          if (script_left == 0) script_ptr++;
        end
        OpPixResetLow: begin
          pix_rst_n = 1'b0;
          pix_fall_edge = slot + 1;
          segment = int'(arg);
          sof_due = 1'b1;
          script_ptr++;
        end
        OpPixResetHigh: begin
          pix_rst_n = 1'b1;
          script_ptr++;
        end
        OpCfgResetLow: begin
          cfg_rst_n = 1'b0;
          cfg_fall_edge = slot + 1;
          script_ptr++;
        end
        OpCfgResetHigh: begin
          cfg_rst_n = 1'b1;
          script_ptr++;
        end
        OpAxi: begin
          axi_tail += int'(arg);
          if (axi_tail > axi_count) begin
            fail("AXI stimulus exhausted");
            axi_tail = axi_count;
          end
          script_ptr++;
        end
        OpAxiWait: begin
          if (axi_idle()) begin
            if (arg[0] && slot - axi_done_slot < int'(arg[23:8]))
              fail($sformatf("AXI operations ended %0d slots ago, the case needs %0d",
                             slot - axi_done_slot, int'(arg[23:8])));
            script_ptr++;
          end else begin
            if (arg[0] && strict_miss_ptr != script_ptr) begin
              strict_miss_ptr = script_ptr;
              fail("AXI operations still running where the case allows no blanking");
            end
            drive_idle_pixels();
            drove = 1'b1;
          end
        end
        OpWaitExpected: begin
          // Records that a reset has cut off would otherwise be skipped only by the next beat
          skip_records();
          if (expect_ptr >= int'(arg)) script_ptr++;
          else begin
            drive_idle_pixels();
            drove = 1'b1;
          end
        end
        OpAlign: begin
          script_ptr++;
          if (slot % 2 != int'(arg[0])) begin
            drive_idle_pixels();
            drove = 1'b1;
          end
        end
        OpMark: begin
          mark_armed = 1'b1;
          script_ptr++;
        end
        OpVarRule: begin
          store_rule(arg);
          script_ptr++;
        end
        OpMeasure: begin
          measure_first = int'(arg[23:0]);
          measure_last = int'(arg[47:24]);
          script_ptr++;
        end
        OpHeader, OpWatchdog: script_ptr++;
        OpNote: begin
          $display("%s: case note %0d", where(), arg);
          script_ptr++;
        end
        OpEnd: begin
          if (int'(arg) != expect_count) fail("expected record count disagrees with the script");
          script_done = 1'b1;
        end
        default: begin
          fail($sformatf("unknown script command %02h at %0d", script_op, script_ptr));
          script_done = 1'b1;
        end
      endcase
    end
    if (!drove) drive_idle_pixels();
  endtask

  task automatic final_checks();
    int previous;
    int zeros;
    int ones;
    string pattern;
    if (expect_ptr != expect_count)
      fail($sformatf("%0d of %0d expected beats arrived", expect_ptr, expect_count));
    if (!axi_idle()) fail($sformatf("AXI operation %0d did not finish", axi_head));
    if (pixel_ptr != pixel_count) fail("not every pixel beat was driven");
    for (int v = 1; v < 256; v++)
      if (rule_set[v] && !var_known[v]) fail($sformatf("decision %0d was never taken", v));
    for (int sweep = 1; sweep < 8; sweep++) begin
      previous = 0;
      zeros = 0;
      ones = 0;
      pattern = "";
      for (int v = 1; v < 256; v++) begin
        if (!rule_set[v] || rule_sweep[v] != sweep || !var_known[v]) continue;
        pattern = {pattern, var_value[v] ? "1" : "0"};
        if (var_value[v]) ones++;
        else zeros++;
        if (previous > int'(var_value[v]))
          fail($sformatf("sweep %0d is not monotonic at decision %0d", sweep, v));
        previous = int'(var_value[v]);
      end
      if (zeros + ones == 0) continue;
      $display("sweep %0d: %s", sweep, pattern);
      if (zeros == 0 || ones == 0)
        fail($sformatf("sweep %0d did not reach both outcomes", sweep));
    end
    if (measure_first >= 0) begin
      if (measure_first_slot < 0 || measure_last_slot < 0) fail("measured row did not arrive");
      else $display("FIGURE row_cycles %0d", measure_last_slot - measure_first_slot + 1);
    end
  endtask

  task automatic step();
    slot++;
    track_resets();
    check_outputs();
    axi_sample();
    run_script();
    axi_drive();
    if (script_done) begin
      skip_records();
      if (expect_ptr >= expect_count && axi_idle()) drain_slots++;
      if (drain_slots > 400) finished = 1'b1;
    end
    if (slot > watchdog) begin
      fail($sformatf("watchdog after %0d slots: %0d of %0d beats, AXI %0d of %0d, script %0d",
                     slot, expect_ptr, expect_count, axi_head, axi_tail, script_ptr));
      finished = 1'b1;
    end
    if (errors > 200) finished = 1'b1;
  endtask

  initial begin : main
    logic [63:0] header;
    string folder;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    // Two-lane cases have a folder of their own
    folder = Lanes == 4 ? "tests/cases/" : $sformatf("tests/cases/l%0d/", Lanes);
    $readmemh({folder, test_name, ".scr"}, script_mem);
    $readmemh({folder, test_name, ".pix"}, pixel_mem);
    $readmemh({folder, test_name, ".axi"}, axi_mem);
    $readmemh({folder, test_name, ".exp"}, expect_mem);

    errors = 0;
    slot = -1;
    finished = 1'b0;
    header = script_mem[0];
    if (header[63:56] != OpHeader || script_mem[1][63:56] != OpWatchdog) begin
      $display("ERROR case %s has no header", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    pixel_count = int'(header[19:0]);
    axi_count = int'(header[35:20]);
    expect_count = int'(header[55:36]);
    watchdog = int'(script_mem[1][55:0]);
    if (pixel_count > PixelDepth || axi_count > AxiDepth || expect_count > ExpectDepth) begin
      $display("ERROR case %s is larger than the testbench memories", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("case %s: %0d beats in, %0d expected out, %0d AXI operations", test_name,
             pixel_count, expect_count, axi_count);

    script_ptr = 0;
    script_left = 0;
    script_op = OpEnd;
    pixel_ptr = 0;
    mark_armed = 1'b0;
    mark_edge = 0;
    script_done = 1'b0;
    drain_slots = 0;
    strict_miss_ptr = -1;
    expect_ptr = 0;
    segment = 0;
    last_consumed_slot = -10;
    beats_received = 0;
    measure_first = -1;
    measure_last = -1;
    measure_first_slot = -1;
    measure_last_slot = -1;
    sof_due = 1'b0;
    row_repeat_start = -1;
    row_repeats_left = 0;
    held_data = '0;
    repeat_base = 0;
    repeat_length = 0;
    for (int v = 0; v < 256; v++) begin
      var_known[v] = 1'b0;
      var_value[v] = 1'b0;
      rule_set[v] = 1'b0;
      rule_sweep[v] = 0;
    end
    axi_head = 0;
    axi_tail = 0;
    op_active = 1'b0;
    op = '0;
    op_ready_slot = -1;
    aw_fire = 1'b0;
    w_fire = 1'b0;
    ar_fire = 1'b0;
    b_fire = 1'b0;
    r_fire = 1'b0;
    b_hold = 1'b0;
    r_hold = 1'b0;
    b_seen = 1'b0;
    r_seen = 1'b0;
    ref_write_edge = -1000000;
    ref_bvalid_edge = -1000000;
    axi_done_slot = -1000000;
    early_aw = 1'b0;
    early_w = 1'b0;
    early_aw_taken = 1'b0;
    early_w_taken = 1'b0;
    pix_fall_edge = -1000000;
    cfg_fall_edge = -1000000;
    pix_release_edges = 0;
    cfg_release_edges = 0;
    pix_acting = 1'b1;
    cfg_acting = 1'b1;

    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_idle_junk();
    drive_idle_pixels();
    pix_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #1;
    pix_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    script_ptr = 2;

    while (!finished) begin
      @(negedge pix_clk);
      step();
    end

    final_checks();
    $display("%0d output beats checked, %0d AXI operations, %0d slots", beats_received, axi_head,
             slot);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
