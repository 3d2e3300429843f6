module rf_config (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   config_valid,
  input  logic [31:0]  config_address,
  input  logic [127:0] config_data,

  output logic [5:0]   ckpt_reserve,
  output logic         counter_clear,
  output logic         inject_write,
  output logic [31:3]  inject_data,
  output logic         busy
);

  localparam logic [7:0] AddressReserve = 8'h00;
  localparam logic [7:0] AddressInject  = 8'h01;
  localparam logic [7:0] AddressClear   = 8'h02;

  logic        reserve_write;
  logic [5:0]  reserve_data;
  logic [5:0]  reserve_q;
  logic        clear_write;
  logic        clear_q;

  // applied in port order, highest last
  always_comb begin
    reserve_write = 1'b0;
    reserve_data  = '0;
    inject_write  = 1'b0;
    inject_data   = '0;
    clear_write   = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (config_valid[p]) begin
        if (config_address[8*p +: 8] == AddressReserve) begin
          reserve_write = 1'b1;
          reserve_data  = config_data[32*p +: 6];
        end
        if (config_address[8*p +: 8] == AddressInject) begin
          inject_write = 1'b1;
          inject_data  = config_data[32*p+3 +: 29];
        end
        if (config_address[8*p +: 8] == AddressClear) begin
          clear_write = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_q <= 6'd8;
    end else if (reserve_write) begin
      reserve_q <= reserve_data;
    end
  end

  // The clear is registered to keep the decode off the counter adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear_write;
    end
  end

  assign ckpt_reserve  = reserve_q;
  assign counter_clear = clear_q;
  assign busy          = clear_q;

endmodule
