module rf_log_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [383:0] write_data,
  output logic [383:0] read_data
);

  fakeram_256x128 u_macro0 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[127:0]),
    .rd_out  (read_data[127:0])
  );

  fakeram_256x128 u_macro1 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[255:128]),
    .rd_out  (read_data[255:128])
  );

  fakeram_256x128 u_macro2 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[383:256]),
    .rd_out  (read_data[383:256])
  );

endmodule
