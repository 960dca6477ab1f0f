// Row buffers: LONG0 to LONG5 and SHORT0 to SHORT5 hold the previous row, CLIP its clip flags
module sbr_row_buffer (
  input  logic         clk,

  // Previous row
  input  logic         row_read_enable,
  input  logic [7:0]   row_read_address,
  output logic [191:0] long_read_data,
  output logic [191:0] short_read_data,

  // Incoming row
  input  logic         row_write_enable,
  input  logic [7:0]   row_write_address,
  input  logic [191:0] long_write_data,
  input  logic [191:0] short_write_data,

  // Clip flags of the two rows above the incoming row
  input  logic         clip_read_enable,
  input  logic [7:0]   clip_read_address,
  output logic [7:0]   clip_read_data,
  input  logic         clip_write_enable,
  input  logic [7:0]   clip_write_address,
  input  logic [7:0]   clip_write_data
);

  // Long samples
  sbr_sram u_long0 (
    .clk           (clk),
    .read_enable   (row_read_enable),
    .read_address  (row_read_address),
    .read_data     (long_read_data[31:0]),
    .write_enable  (row_write_enable),
    .write_address (row_write_address),
    .write_data    (long_write_data[31:0])
  );

  sbr_sram u_long1 (
    .clk           (clk),
    .read_enable   (row_read_enable),
    .read_address  (row_read_address),
    .read_data     (long_read_data[63:32]),
    .write_enable  (row_write_enable),
    .write_address (row_write_address),
    .write_data    (long_write_data[63:32])
  );

  sbr_sram u_long2 (
    .clk           (clk),
    .read_enable   (row_read_enable),
    .read_address  (row_read_address),
    .read_data     (long_read_data[95:64]),
    .write_enable  (row_write_enable),
    .write_address (row_write_address),
    .write_data    (long_write_data[95:64])
  );

  sbr_sram u_long3 (
    .clk           (clk),
    .read_enable   (row_read_enable),
    .read_address  (row_read_address),
    .read_data     (long_read_data[127:96]),
    .write_enable  (row_write_enable),
    .write_address (row_write_address),
    .write_data    (long_write_data[127:96])
  );

  sbr_sram u_long4 (
    .clk           (clk),
    .read_enable   (row_read_enable),
    .read_address  (row_read_address),
    .read_data     (long_read_data[159:128]),
    .write_enable  (row_write_enable),
    .write_address (row_write_address),
    .write_data    (long_write_data[159:128])
  );

  sbr_sram u_long5 (
    .clk           (clk),
    .read_enable   (row_read_enable),
    .read_address  (row_read_address),
    .read_data     (long_read_data[191:160]),
    .write_enable  (row_write_enable),
    .write_address (row_write_address),
    .write_data    (long_write_data[191:160])
  );

  // Short samples
  sbr_sram u_short0 (
    .clk           (clk),
    .read_enable   (row_read_enable),
    .read_address  (row_read_address),
    .read_data     (short_read_data[31:0]),
    .write_enable  (row_write_enable),
    .write_address (row_write_address),
    .write_data    (short_write_data[31:0])
  );

  sbr_sram u_short1 (
    .clk           (clk),
    .read_enable   (row_read_enable),
    .read_address  (row_read_address),
    .read_data     (short_read_data[63:32]),
    .write_enable  (row_write_enable),
    .write_address (row_write_address),
    .write_data    (short_write_data[63:32])
  );

  sbr_sram u_short2 (
    .clk           (clk),
    .read_enable   (row_read_enable),
    .read_address  (row_read_address),
    .read_data     (short_read_data[95:64]),
    .write_enable  (row_write_enable),
    .write_address (row_write_address),
    .write_data    (short_write_data[95:64])
  );

  sbr_sram u_short3 (
    .clk           (clk),
    .read_enable   (row_read_enable),
    .read_address  (row_read_address),
    .read_data     (short_read_data[127:96]),
    .write_enable  (row_write_enable),
    .write_address (row_write_address),
    .write_data    (short_write_data[127:96])
  );

  sbr_sram u_short4 (
    .clk           (clk),
    .read_enable   (row_read_enable),
    .read_address  (row_read_address),
    .read_data     (short_read_data[159:128]),
    .write_enable  (row_write_enable),
    .write_address (row_write_address),
    .write_data    (short_write_data[159:128])
  );

  sbr_sram u_short5 (
    .clk           (clk),
    .read_enable   (row_read_enable),
    .read_address  (row_read_address),
    .read_data     (short_read_data[191:160]),
    .write_enable  (row_write_enable),
    .write_address (row_write_address),
    .write_data    (short_write_data[191:160])
  );

  // Clip flags: bits 3:0 hold the row just above the incoming row, bits 7:4 the row above that
  sbr_sram #(.WIDTH(8)) u_clip (
    .clk           (clk),
    .read_enable   (clip_read_enable),
    .read_address  (clip_read_address),
    .read_data     (clip_read_data),
    .write_enable  (clip_write_enable),
    .write_address (clip_write_address),
    .write_data    (clip_write_data)
  );

endmodule
