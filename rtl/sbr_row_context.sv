// Functions that cross lanes: the bloom window and the motion hysteresis.
// Bloom is combinational from the 3x6 window of clip flags around a beat.
// Motion m[x] = high[x] | (low[x] & m[x-1]) is cut with carry lookahead: the
// prefix generate and propagate terms of the four lanes are registered together
// with the carry-in, and only the carry register closes a loop in one cycle.
module sbr_row_context
  import sbr_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             win_valid,
  input  logic [LANES+1:0] win_above,
  input  logic [LANES+1:0] win_row,
  input  logic [LANES+1:0] win_below,
  output logic [LANES-1:0] bloom,
  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0] lane_sor,
  input  logic [LANES-1:0] lane_high,
  input  logic [LANES-1:0] lane_low,
  output logic [LANES-1:0] lane_motion
);

  logic [LANES-1:0] generate_prefix;
  logic [LANES-1:0] propagate_prefix;
  logic             generate_run;
  logic             propagate_run;
  logic             beat_valid;
  logic             carry;
  logic             carry_in;
  logic [LANES-1:0] generate_q;
  logic [LANES-1:0] propagate_q;
  logic             carry_in_q;

  // Bloom window
  // Window index p + 1 is pixel p of the beat, so its neighbours sit at p to p + 2.
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      bloom[p] = win_valid
               & !win_row[p + 1]
               & ((win_above[p + 2 -: 3] != 3'b000) | (win_below[p + 2 -: 3] != 3'b000) | win_row[p] | win_row[p + 2]);
    end
  end

  // Prefix terms over lanes 0 to k
  always_comb begin
    generate_run = 1'b0;
    propagate_run = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      generate_run = lane_high[k] | (lane_low[k] & generate_run);
      propagate_run = lane_low[k] & propagate_run;
      generate_prefix[k] = generate_run;
      propagate_prefix[k] = propagate_run;
    end
  end

  // Row carry
  // Every lane drives the same beat markers, and lane 0's are used.
  assign beat_valid = lane_valid[0];
  assign carry_in = lane_sor[0] ? 1'b0 : carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      carry <= 1'b0;
    end else if (beat_valid) begin
      carry <= generate_prefix[LANES-1] | (propagate_prefix[LANES-1] & carry_in);
    end
  end

  always_ff @(posedge clk) begin
    generate_q <= generate_prefix;
    propagate_q <= propagate_prefix;
    carry_in_q <= carry_in;
  end

  // Motion flags back to the lanes
  always_ff @(posedge clk) begin
    lane_motion <= generate_q | (propagate_q & {LANES{carry_in_q}});
  end

  // Lanes in step
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (lane_valid == {LANES{lane_valid[0]}});
      assert (!lane_valid[0] || lane_sor == {LANES{lane_sor[0]}});
    end
  end

endmodule
