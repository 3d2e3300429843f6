module rf_bank (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [6:0]   read_row,
  output logic [319:0] read_data,
  input  logic         write_enable,
  input  logic [6:0]   write_row,
  input  logic [319:0] write_data,
  input  logic [319:0] write_mask
);

  fakeregfile_128x64 u_macro0 (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data[63:0]),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data[63:0]),
    .wmask_in  (write_mask[63:0])
  );

  fakeregfile_128x64 u_macro1 (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data[127:64]),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data[127:64]),
    .wmask_in  (write_mask[127:64])
  );

  fakeregfile_128x64 u_macro2 (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data[191:128]),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data[191:128]),
    .wmask_in  (write_mask[191:128])
  );

  fakeregfile_128x64 u_macro3 (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data[255:192]),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data[255:192]),
    .wmask_in  (write_mask[255:192])
  );

  fakeregfile_128x64 u_macro4 (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data[319:256]),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data[319:256]),
    .wmask_in  (write_mask[319:256])
  );

endmodule
