// Four-state check: after both resets, no control output of sbr is unknown
`timescale 1ns / 1ps

module sbr_xprop_tb;

  logic pix_clk;
  logic cfg_clk;
  logic pix_rst_n;
  logic cfg_rst_n;
  logic [7:0] scan_out;
  logic rep_out_valid;
  logic rep_out_sof;
  logic rep_out_sor;
  logic [271:0] rep_out_data;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // Every data input stays unknown; only the handshake qualifiers and test controls are held low
  sbr dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .pix_in_valid  (1'b0),
    .pix_in_sof    (1'bx),
    .pix_in_sor    (1'bx),
    .pix_in_data   ({384{1'bx}}),
    .rep_out_valid (rep_out_valid),
    .rep_out_sof   (rep_out_sof),
    .rep_out_sor   (rep_out_sor),
    .rep_out_data  (rep_out_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'hxxx),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'hxxxxxxxx),
    .s_axi_wstrb   (4'hx),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'bx),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'hxxx),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'bx),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'hxx),
    .scan_out      (scan_out)
  );

  // Clocks with aligned rising edges
  initial begin
    pix_clk = 1'b0;
    forever #4.545 pix_clk = ~pix_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    forever #9.09 cfg_clk = ~cfg_clk;
  end

  // Control outputs
  logic [11:0] controls;
  assign controls = {rep_out_valid, rep_out_sof, rep_out_sor, s_axi_awready, s_axi_wready, s_axi_bvalid,
                     s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp};

  int unknown_cycles;
  int checked_cycles;

  initial begin
    pix_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    unknown_cycles = 0;
    checked_cycles = 0;
    repeat (8) @(posedge cfg_clk);
    pix_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Judge from the first edge after both synchronizers have released
    repeat (3) @(posedge cfg_clk);
    repeat (400) begin
      @(negedge pix_clk);
      checked_cycles++;
      if ($isunknown(controls)) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $display("unknown control output at %t: %b", $time, controls);
        end
      end
    end

    if (unknown_cycles == 0) begin
      $display("xprop: %0d cycles checked, control outputs known", checked_cycles);
      $display("1 passed, 0 failed");
    end else begin
      $display("xprop: %0d of %0d cycles with an unknown control output", unknown_cycles, checked_cycles);
      $display("0 passed, 1 failed");
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
