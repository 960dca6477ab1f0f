// Reset synchronizer, asserted asynchronously and released on the second clock edge
module sbr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic release_pending;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_pending <= 1'b1;
      rst <= 1'b1;
    end else begin
      release_pending <= 1'b0;
      rst <= release_pending;
    end
  end

endmodule
