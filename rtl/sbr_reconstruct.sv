// Reconstruction of one clipped long sample and the scaled short exposure.
// Stage 2 forms the estimate L[j+1] + L[j+3] - L[j+2] for every sample and the
// two halves of the 12 by 16 bit product S * EXPOSURE_RATIO. Stage 3 keeps the
// larger of estimate and reading for a clipped sample, and adds the halves into
// the scaled short sample, saturated to 16 bits.
module sbr_reconstruct
  import sbr_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             setting_load,
  input  logic [15:0]      set_ratio,
  input  logic [3:0][11:0] long_s1,
  input  logic [3:0][11:0] short_s1,
  input  logic [3:0]       long_clip_s2,
  output logic [3:0][11:0] long_s3,
  output logic [3:0][12:0] repaired_s3,
  output logic [3:0][15:0] scaled_short_s3
);

  logic [15:0] ratio;
  logic [3:0][15:0] sample_ratio;

  logic [3:0][11:0]        long_s2;
  logic [3:0][13:0]        estimate_next;
  logic [3:0][13:0]        estimate_s2;
  logic [3:0][19:0]        product_high_next;
  logic [3:0][19:0]        product_low_next;
  logic [3:0][19:0]        product_high_s2;
  logic [3:0][11:0]        product_low_s2;

  logic [3:0][12:0] repaired_next;
  logic [3:0][19:0] scaled_sum;
  logic [3:0][15:0] scaled_short_next;

  // Frame setting
  always_ff @(posedge clk) begin
    if (rst) begin
      ratio <= 16'h1000;
    end else if (setting_load) begin
      ratio <= set_ratio;
    end
  end

  // Ratio copies of samples 1 to 3, for the same reason as the merge's weight copies
  if (SAMPLE_COPIES) begin : gen_ratio_copies
    logic [3:1][15:0] ratio_copy;

    always_ff @(posedge clk) begin
      for (int k = 1; k < 4; k++) begin
        if (rst) begin
          ratio_copy[k] <= 16'h1000;
        end else if (setting_load) begin
          ratio_copy[k] <= set_ratio;
        end
      end
    end

    assign sample_ratio = {ratio_copy, ratio};
  end else begin : gen_ratio_shared
    assign sample_ratio = {4{ratio}};
  end

  // Stage 2: estimates and partial products
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      estimate_next[k] = {2'b00, long_s1[(k + 1) % 4]} + {2'b00, long_s1[(k + 3) % 4]} - {2'b00, long_s1[(k + 2) % 4]};
      product_high_next[k] = {8'd0, short_s1[k]} * {12'd0, sample_ratio[k][15:8]};
      product_low_next[k] = {8'd0, short_s1[k]} * {12'd0, sample_ratio[k][7:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      long_s2[k] <= long_s1[k];
      estimate_s2[k] <= estimate_next[k];
      product_high_s2[k] <= product_high_next[k];
      product_low_s2[k] <= product_low_next[k][19:8];
    end
  end

  // Stage 3: repaired long and scaled short samples
  // The shifted product S * ratio >> 8 equals high + (low >> 8) exactly, and it
  // stays below 2^20, so the sum needs no carry out.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (long_clip_s2[k] && $signed(estimate_s2[k]) > $signed({2'b00, long_s2[k]})) begin
        repaired_next[k] = estimate_s2[k][12:0];
      end else begin
        repaired_next[k] = {1'b0, long_s2[k]};
      end
      scaled_sum[k] = product_high_s2[k] + {8'd0, product_low_s2[k]};
      scaled_short_next[k] = (scaled_sum[k][19:16] != 4'd0) ? 16'hffff : scaled_sum[k][15:0];
    end
  end

  always_ff @(posedge clk) begin
    long_s3 <= long_s2;
    repaired_s3 <= repaired_next;
    scaled_short_s3 <= scaled_short_next;
  end

endmodule
