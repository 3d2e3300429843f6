module rf_error_report (
  input  logic            clk,
  input  logic            reset,

  input  logic [1:0]      stage_decoded,
  input  logic [1:0][6:0] stage_row,
  input  logic [1:0]      stage_uncorrectable,
  input  logic [1:0]      stage_corrected,

  input  logic            dispatch_parity_valid,
  input  logic [2:0]      dispatch_parity_warp,
  input  logic            dispatch_parity_beat,
  input  logic [1:0]      dispatch_parity_class,

  input  logic            check_parity_valid,
  input  logic [2:0]      check_parity_warp,
  input  logic            check_parity_beat,
  input  logic [1:0]      check_parity_class,

  input  logic            ctl_release_valid,
  input  logic [2:0]      ctl_release_warp,

  output logic [7:0]      dropped,

  output logic [7:0]      err_ue,
  output logic            err_valid,
  output logic [1:0]      err_kind,
  output logic [2:0]      err_warp,
  output logic [3:0]      err_reg,
  output logic            err_beat,
  output logic [1:0]      err_class,
  output logic [1:0]      err_ce_count,
  output logic            active
);

  localparam logic [1:0] KIND_CORRECTED     = 2'd1;
  localparam logic [1:0] KIND_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] KIND_PARITY        = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] reg_index;
    logic       beat;
    logic [1:0] class_code;
  } detail_t;

  // decode results, registered first
  logic [1:0]      read_uncorrectable;
  logic [1:0]      read_corrected;
  logic [1:0][6:0] read_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_uncorrectable <= '0;
      read_corrected     <= '0;
    end else begin
      read_uncorrectable <= stage_decoded & stage_uncorrectable;
      read_corrected     <= stage_decoded & stage_corrected & ~stage_uncorrectable;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_read_row
    always_ff @(posedge clk) begin
      if (stage_decoded[bank]) begin
        read_row[bank] <= stage_row[bank];
      end
    end
  end

  // Only the first error of a warp is reported until the top releases it.
  logic [3:0]          event_valid;
  logic [3:0][2:0]     event_warp;
  detail_t [3:0]       event_detail;
  logic [7:0]          warp_hit;
  detail_t [7:0]       warp_detail;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [6:0] row;
      row = read_row[bank];
      event_valid[bank]  = read_uncorrectable[bank];
      event_warp[bank]   = row[6:4];
      event_detail[bank] = {KIND_UNCORRECTABLE, row[3:0], row[0] ^ bank[0], 2'd0};
    end
    event_valid[2]  = dispatch_parity_valid;
    event_warp[2]   = dispatch_parity_warp;
    event_detail[2] = {KIND_PARITY, 4'd0, dispatch_parity_beat, dispatch_parity_class};
    event_valid[3]  = check_parity_valid;
    event_warp[3]   = check_parity_warp;
    event_detail[3] = {KIND_PARITY, 4'd0, check_parity_beat, check_parity_class};

    warp_hit    = '0;
    warp_detail = '0;
    for (int e = 0; e < 4; e++) begin
      if (event_valid[e] && !dropped[event_warp[e]] && !warp_hit[event_warp[e]]) begin
        warp_hit[event_warp[e]]    = 1'b1;
        warp_detail[event_warp[e]] = event_detail[e];
      end
    end
  end

  // pending details
  logic [7:0]    detail_pending;
  detail_t [7:0] detail;
  logic          detail_select_valid;
  logic [2:0]    detail_select;

  always_comb begin
    detail_select_valid = 1'b0;
    detail_select       = '0;
    for (int w = 7; w >= 0; w--) begin
      if (detail_pending[w]) begin
        detail_select_valid = 1'b1;
        detail_select       = 3'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped        <= '0;
      detail_pending <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        if (warp_hit[w]) begin
          dropped[w] <= 1'b1;
        end else if (ctl_release_valid && ctl_release_warp == 3'(w)) begin
          dropped[w] <= 1'b0;
        end
        if (warp_hit[w]) begin
          detail_pending[w] <= 1'b1;
        end else if (detail_select_valid && detail_select == 3'(w)) begin
          detail_pending[w] <= 1'b0;
        end
      end
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_detail
    always_ff @(posedge clk) begin
      if (warp_hit[w]) begin
        detail[w] <= warp_detail[w];
      end
    end
  end

  // report port
  always_ff @(posedge clk) begin
    if (reset) begin
      err_ue       <= '0;
      err_valid    <= 1'b0;
      err_kind     <= '0;
      err_warp     <= '0;
      err_reg      <= '0;
      err_beat     <= 1'b0;
      err_class    <= '0;
      err_ce_count <= '0;
    end else begin
      err_ue       <= warp_hit;
      err_ce_count <= 2'(read_corrected[0]) + 2'(read_corrected[1]);
      err_valid    <= detail_select_valid || |read_corrected;
      if (detail_select_valid) begin
        err_kind  <= detail[detail_select].kind;
        err_warp  <= detail_select;
        err_reg   <= detail[detail_select].reg_index;
        err_beat  <= detail[detail_select].beat;
        err_class <= detail[detail_select].class_code;
      end else if (|read_corrected) begin
        logic       bank;
        logic [6:0] row;
        bank = !read_corrected[0];
        row  = read_row[bank];
        err_kind  <= KIND_CORRECTED;
        err_warp  <= row[6:4];
        err_reg   <= row[3:0];
        err_beat  <= row[0] ^ bank;
        err_class <= 2'd0;
      end
    end
  end

  assign active = |read_uncorrectable || |read_corrected || |detail_pending || |dropped
               || |err_ue || err_valid || err_ce_count != 2'd0;

endmodule
