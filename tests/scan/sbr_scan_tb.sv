// Scan shift test of the laid-out sbr netlist, all eight chains at once
`timescale 1ns / 1ps

module sbr_scan_tb;

  localparam int CHAINS = 8;
  localparam int CONFIG_CHAIN = 7;
  localparam realtime PERIOD = 40.0;

  logic pix_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic pix_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are held low and outputs left open
  sbr dut (
    .pix_clk       (pix_clk),
    .cfg_clk       (cfg_clk),
    .pix_rst_n     (pix_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pix_in_valid  (1'b0),
    .pix_in_sof    (1'b0),
    .pix_in_sor    (1'b0),
    .pix_in_data   ('0),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_rready  (1'b0)
  );

  int length [CHAINS];
  int passed [CHAINS];
  int failed [CHAINS];
  bit sent [CHAINS][$];
  logic [30:0] prbs [CHAINS];

  // Chain list: "chain order instance" a line, comments after '#'
  task automatic read_chains(input string path);
    int file;
    int chain;
    int order;
    string line;
    string name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain list %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") begin
        continue;
      end
      if ($sscanf(line, "%d %d %s", chain, order, name) != 3) begin
        $fatal(1, "unparsed line in %s: %s", path, line);
      end
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "chain %0d out of range in %s", chain, path);
      end
      if (order != length[chain]) begin
        $fatal(1, "chain %0d: position %0d of %s out of sequence", chain, order, name);
      end
      length[chain]++;
    end
    $fclose(file);
  endtask

  // PRBS31 (x^31 + x^28 + 1), a different seed on each chain
  function automatic bit next_bit(int chain);
    bit feedback;
    feedback = prbs[chain][30] ^ prbs[chain][27];
    prbs[chain] = {prbs[chain][29:0], feedback};
    return feedback;
  endfunction

  initial begin
    string path;
    int longest;
    int cycles;
    int chains_passed;
    int chains_failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    read_chains(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $fatal(1, "chain %0d is missing from %s", chain, path);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      prbs[chain] = 31'h2545_F491 ^ (31'h0101_0101 * (chain + 1));
    end

    // Every chain shows more bits at scan_out than it holds
    cycles = 2 * longest + 64;
    $display("shifting %0d cycles of %0.1f ns", cycles, PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 8);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD * 3 / 8);
      pix_clk = 1'b1;
      cfg_clk = 1'b1;

      // After rising edge k, a chain of L flops shows the bit sent at edge k - L + 1
      #(PERIOD * 3 / 8);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain] + 1;
        if (index >= 0) begin
          if (scan_out[chain] === sent[chain][index]) begin
            passed[chain]++;
          end else begin
            if (failed[chain] < 4) begin
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       sent[chain][index]);
            end
            failed[chain]++;
          end
        end
      end
      #(PERIOD / 8);
      pix_clk = 1'b0;
      cfg_clk = 1'b0;
    end

    chains_passed = 0;
    chains_failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %s, %0d flops: %0d passed, %0d failed", chain,
               (chain == CONFIG_CHAIN) ? "cfg_clk" : "pix_clk", length[chain], passed[chain], failed[chain]);
      if (failed[chain] == 0 && passed[chain] > length[chain]) begin
        chains_passed++;
      end else begin
        chains_failed++;
      end
    end
    $display("chains: %0d passed, %0d failed", chains_passed, chains_failed);
    if (chains_failed > 0) begin
      $fatal(1, "scan shift failed on %0d chains", chains_failed);
    end
    $finish;
  end

endmodule
