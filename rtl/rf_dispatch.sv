module rf_dispatch #(
  parameter int NUM_COLLECTORS = 2
) (
  input  logic                                          clk,
  input  logic                                          reset,

  input  logic [NUM_COLLECTORS-1:0]                     collector_valid,
  input  logic [NUM_COLLECTORS-1:0][2:0]                collector_warp,
  input  logic [NUM_COLLECTORS-1:0][1:0]                collector_nsrc,
  input  logic [NUM_COLLECTORS-1:0]                     collector_dest_valid,
  input  logic [NUM_COLLECTORS-1:0][1:0]                collector_dest_class,
  input  logic [NUM_COLLECTORS-1:0][3:0]                collector_dest_reg,
  input  logic [NUM_COLLECTORS-1:0][7:0]                collector_tag,
  input  logic [NUM_COLLECTORS-1:0]                     collector_beat0_done,
  input  logic [NUM_COLLECTORS-1:0]                     collector_beat_ready,
  input  logic [NUM_COLLECTORS-1:0][1:0]                collector_poison,
  input  logic [NUM_COLLECTORS-1:0][2:0][255:0]         collector_slot_data,
  input  logic [NUM_COLLECTORS-1:0][NUM_COLLECTORS-1:0] older,
  input  logic [7:0]                                    dropped,

  output logic [2:0]                                    pred_read_warp,
  output logic                                          pred_read_beat,
  input  logic [31:0]                                   pred_read_bits,
  input  logic [31:0]                                   addr_read_value,
  input  logic [7:0][1:0]                               pred_parity_error,
  input  logic [7:0]                                    addr_parity_error,

  output logic [NUM_COLLECTORS-1:0]                     dispatch,

  output logic                                          disp_valid,
  output logic [767:0]                                  disp_data,
  output logic [2:0]                                    disp_warp,
  output logic                                          disp_beat,
  output logic [7:0]                                    disp_tag,
  output logic                                          disp_dest_valid,
  output logic [1:0]                                    disp_dest_class,
  output logic [3:0]                                    disp_dest_reg,
  output logic [31:0]                                   disp_pred,
  output logic [31:0]                                   disp_addr,
  output logic                                          disp_poison,

  output logic                                          parity_event_valid,
  output logic [2:0]                                    parity_event_warp,
  output logic                                          parity_event_beat,
  output logic [1:0]                                    parity_event_class
);

  logic [NUM_COLLECTORS-1:0] candidate;
  logic [NUM_COLLECTORS-1:0] second_beat;
  logic [NUM_COLLECTORS-1:0] select;
  logic [7:0]                halted;

  // The parity error of the last beat stops its warp one cycle before the
  // error report sets the dropped bit.
  always_comb begin
    halted = dropped;
    if (parity_event_valid) begin
      halted[parity_event_warp] = 1'b1;
    end
  end

  // Second beats go first, which lets the issue credit count a collector
  // one cycle before it frees.
  always_comb begin
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < NUM_COLLECTORS; j++) begin
        logic [NUM_COLLECTORS-1:0] older_row;
        older_row = older[j];
        if (j != c && collector_valid[j] && older_row[c] && collector_warp[j] == collector_warp[c]) begin
          blocked = 1'b1;
        end
      end
      candidate[c] = collector_valid[c] && collector_beat_ready[c] && !blocked
                  && (collector_beat0_done[c] || !halted[collector_warp[c]]);
      second_beat[c] = candidate[c] && collector_beat0_done[c];
    end
  end

  always_comb begin
    logic [NUM_COLLECTORS-1:0] pool;
    pool = (|second_beat) ? second_beat : candidate;
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      logic younger;
      younger = 1'b0;
      for (int j = 0; j < NUM_COLLECTORS; j++) begin
        logic [NUM_COLLECTORS-1:0] older_row;
        older_row = older[j];
        if (j != c && pool[j] && older_row[c]) begin
          younger = 1'b1;
        end
      end
      select[c] = pool[c] && !younger;
    end
  end

  assign dispatch = select;

  // selected beat
  logic         any_select;
  logic         beat;
  logic [2:0]   warp;
  logic [7:0]   tag;
  logic         dest_valid;
  logic [1:0]   dest_class;
  logic [3:0]   dest_reg;
  logic         slot_poison;
  logic [767:0] data;

  always_comb begin
    any_select  = |select;
    beat        = 1'b0;
    warp        = '0;
    tag         = '0;
    dest_valid  = 1'b0;
    dest_class  = '0;
    dest_reg    = '0;
    slot_poison = 1'b0;
    data        = '0;
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      logic [1:0]        poison_bits;
      logic [2:0][255:0] slots;
      logic [1:0]        nsrc;
      poison_bits = collector_poison[c];
      slots       = collector_slot_data[c];
      nsrc        = collector_nsrc[c];
      beat        |= select[c] & collector_beat0_done[c];
      warp        |= {3{select[c]}} & collector_warp[c];
      tag         |= {8{select[c]}} & collector_tag[c];
      dest_valid  |= select[c] & collector_dest_valid[c];
      dest_class  |= {2{select[c]}} & collector_dest_class[c];
      dest_reg    |= {4{select[c]}} & collector_dest_reg[c];
      slot_poison |= select[c] & poison_bits[collector_beat0_done[c]];
      for (int k = 0; k < 3; k++) begin
        data[256*k +: 256] |= {256{select[c] && k < int'(nsrc)}} & slots[k];
      end
    end
  end

  // predicates and address register, parity from the predicate file
  logic [1:0]  warp_pred_error;
  logic        parity_error;

  assign pred_read_warp  = warp;
  assign pred_read_beat  = beat;
  assign warp_pred_error = pred_parity_error[warp];
  assign parity_error    = warp_pred_error[beat] || addr_parity_error[warp];

  // dispatch register
  always_ff @(posedge clk) begin
    if (reset) begin
      disp_valid         <= 1'b0;
      disp_warp          <= '0;
      disp_beat          <= 1'b0;
      disp_tag           <= '0;
      disp_dest_valid    <= 1'b0;
      disp_dest_class    <= '0;
      disp_dest_reg      <= '0;
      disp_poison        <= 1'b0;
      parity_event_valid <= 1'b0;
      parity_event_warp  <= '0;
      parity_event_beat  <= 1'b0;
      parity_event_class <= '0;
    end else begin
      disp_valid         <= any_select;
      parity_event_valid <= any_select && parity_error;
      if (any_select) begin
        disp_warp          <= warp;
        disp_beat          <= beat;
        disp_tag           <= tag;
        disp_dest_valid    <= dest_valid;
        disp_dest_class    <= dest_class;
        disp_dest_reg      <= dest_reg;
        disp_poison        <= slot_poison || halted[warp] || parity_error;
        parity_event_warp  <= warp;
        parity_event_beat  <= beat;
        parity_event_class <= warp_pred_error[beat] ? 2'd1 : 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (any_select) begin
      disp_data <= data;
      disp_pred <= pred_read_bits;
      disp_addr <= addr_read_value;
    end
  end

endmodule
