// Clip flags and repair code of one pixel.
// Stage 2 compares every long and short sample with the frame's CLIP_LEVEL, and
// stage 3 turns the long flags into the repair code and marks the samples that
// are clipped in neither exposure. The clip level is this stage's own copy,
// taken when the first beat of a frame enters stage 1.
module sbr_clip_detect (
  input  logic            clk,
  input  logic            rst,
  input  logic            setting_load,
  input  logic [11:0]     set_clip_level,
  input  logic [3:0][11:0] long_s1,
  input  logic [3:0][11:0] short_s1,
  output logic [3:0]      long_clip_s2,
  output logic [1:0]      repair_code_s3,
  output logic [3:0]      usable_s3
);

  logic [11:0] clip_level;
  logic [3:0]  short_clip_s2;
  logic [3:0]  long_clip_next;
  logic [3:0]  short_clip_next;
  logic        none_clipped;
  logic        several_clipped;
  logic [1:0]  repair_code_next;

  // Frame setting
  always_ff @(posedge clk) begin
    if (rst) begin
      clip_level <= 12'd4095;
    end else if (setting_load) begin
      clip_level <= set_clip_level;
    end
  end

  // Stage 2: sample compares
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      long_clip_next[k] = long_s1[k] >= clip_level;
      short_clip_next[k] = short_s1[k] >= clip_level;
    end
  end

  always_ff @(posedge clk) begin
    long_clip_s2 <= long_clip_next;
    short_clip_s2 <= short_clip_next;
  end

  // Stage 3: repair code
  assign none_clipped = long_clip_s2 == 4'b0000;
  assign several_clipped = (long_clip_s2 & (long_clip_s2 - 4'd1)) != 4'b0000;

  always_comb begin
    if (none_clipped) begin
      repair_code_next = 2'd0;
    end else if (!several_clipped) begin
      repair_code_next = 2'd1;
    end else if (short_clip_s2 == 4'b0000) begin
      repair_code_next = 2'd2;
    end else begin
      repair_code_next = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    repair_code_s3 <= repair_code_next;
    usable_s3 <= ~(long_clip_s2 | short_clip_s2);
  end

endmodule
