module rf_error_log (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  err_valid,
  input  logic [7:0]  err_kind,
  input  logic [11:0] err_warp,
  input  logic [15:0] err_reg,
  input  logic [3:0]  err_beat,
  input  logic [7:0]  err_class,
  input  logic [7:0]  err_ce_count,

  input  logic [3:0]  overflow_valid,
  input  logic [11:0] overflow_warp,
  input  logic [15:0] overflow_reg,
  input  logic [3:0]  overflow_beat,
  input  logic [7:0]  overflow_class,

  input  logic [3:0]  inj_done,
  input  logic [7:0]  inj_class,
  input  logic [11:0] inj_warp,
  input  logic [15:0] inj_reg,
  input  logic [3:0]  inj_beat,

  input  logic        replay_valid,
  input  logic        replay_fatal,
  input  logic [1:0]  replay_slice,
  input  logic [2:0]  replay_warp,

  input  logic        counter_clear,

  output logic        record_valid,
  output logic [31:0] record,
  input  logic        record_taken,

  output logic        event_now,
  output logic        busy
);

  localparam int Sources = 13;

  logic [7:1][15:0]         counter;
  logic [7:1][15:0]         base;
  logic [7:1][3:0]          total;
  logic [3:0][3:0]          prefix_corrected;
  logic [3:0][2:0]          prefix_uncorrectable;
  logic [3:0][2:0]          prefix_parity;
  logic [3:0][2:0]          prefix_overflow;
  logic [3:0][2:0]          prefix_injection;
  logic [3:0]               sum_corrected;
  logic [2:0]               sum_uncorrectable;
  logic [2:0]               sum_parity;
  logic [2:0]               sum_overflow;
  logic [2:0]               sum_injection;
  logic [3:0]               uncorrectable;
  logic [3:0]               parity;
  logic [3:0][15:0]         detail_count;

  logic [Sources-1:0]       new_valid;
  logic [Sources-1:0][31:0] new_record;
  logic [Sources-1:0]       hold_valid;
  logic [Sources-1:0][31:0] hold_record;
  logic [Sources-1:0]       mask;
  logic [Sources-1:0]       masked;
  logic [Sources-1:0]       grant;
  logic [3:0]               grant_index;
  logic                     grant_valid;
  logic [3:0]               round_robin;

  logic [7:0][31:0]         queue;
  logic [2:0]               write_pointer;
  logic [2:0]               read_pointer;
  logic [3:0]               count;
  logic                     push;

  function automatic logic [15:0] saturate(input logic [15:0] value, input logic [3:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + {13'd0, increment};
    saturate = sum[16] ? 16'hffff : sum[15:0];
  endfunction

  function automatic logic [31:0] make_record(
    input logic [2:0]  kind,
    input logic [1:0]  slice,
    input logic [2:0]  warp,
    input logic [3:0]  register,
    input logic        beat,
    input logic [1:0]  register_class,
    input logic [15:0] value
  );
    make_record = {kind, slice, warp, register, beat, register_class, 1'b0, value};
  endfunction

  // events of this cycle in source order
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      uncorrectable[s] = err_valid[s] & (err_kind[2*s +: 2] == 2'd2);
      parity[s]        = err_valid[s] & (err_kind[2*s +: 2] == 2'd3);
    end

    sum_corrected     = '0;
    sum_uncorrectable = '0;
    sum_parity        = '0;
    sum_overflow      = '0;
    sum_injection     = '0;
    for (int s = 0; s < 4; s++) begin
      sum_corrected           = sum_corrected + {2'd0, err_ce_count[2*s +: 2]};
      sum_uncorrectable       = sum_uncorrectable + {2'd0, uncorrectable[s]};
      sum_parity              = sum_parity + {2'd0, parity[s]};
      sum_overflow            = sum_overflow + {2'd0, overflow_valid[s]};
      sum_injection           = sum_injection + {2'd0, inj_done[s]};
      prefix_corrected[s]     = sum_corrected;
      prefix_uncorrectable[s] = sum_uncorrectable;
      prefix_parity[s]        = sum_parity;
      prefix_overflow[s]      = sum_overflow;
      prefix_injection[s]     = sum_injection;
    end

    total[1] = prefix_corrected[3];
    total[2] = {1'b0, prefix_uncorrectable[3]};
    total[3] = {1'b0, prefix_parity[3]};
    total[4] = {3'd0, replay_valid & ~replay_fatal};
    total[5] = {3'd0, replay_valid & replay_fatal};
    total[6] = {1'b0, prefix_overflow[3]};
    total[7] = {1'b0, prefix_injection[3]};
  end

  // saturating counters
  // A clear takes effect before the events of its own cycle.
  always_comb begin
    for (int k = 1; k < 8; k++) begin
      base[k] = counter_clear ? 16'd0 : counter[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int k = 1; k < 8; k++) begin
        counter[k] <= saturate(base[k], total[k]);
      end
    end
  end

  // records by source
  always_comb begin
    new_valid[0]  = replay_valid;
    new_record[0] = make_record(replay_fatal ? 3'd5 : 3'd4, replay_slice, replay_warp, 4'd0, 1'b0, 2'd0,
                                saturate(base[replay_fatal ? 5 : 4], 4'd1));
    for (int s = 0; s < 4; s++) begin
      case (err_kind[2*s +: 2])
        2'd1:    detail_count[s] = saturate(base[1], prefix_corrected[s]);
        2'd2:    detail_count[s] = saturate(base[2], {1'b0, prefix_uncorrectable[s]});
        default: detail_count[s] = saturate(base[3], {1'b0, prefix_parity[s]});
      endcase
      new_valid[1+s]  = err_valid[s] & (err_kind[2*s +: 2] != 2'd0);
      new_record[1+s] = make_record({1'b0, err_kind[2*s +: 2]}, 2'(s), err_warp[3*s +: 3], err_reg[4*s +: 4],
                                    err_beat[s], err_class[2*s +: 2], detail_count[s]);

      new_valid[5+s]  = overflow_valid[s];
      new_record[5+s] = make_record(3'd6, 2'(s), overflow_warp[3*s +: 3], overflow_reg[4*s +: 4],
                                    overflow_beat[s], overflow_class[2*s +: 2],
                                    saturate(base[6], {1'b0, prefix_overflow[s]}));

      new_valid[9+s]  = inj_done[s];
      new_record[9+s] = make_record(3'd7, 2'(s), inj_warp[3*s +: 3], inj_reg[4*s +: 4], inj_beat[s], inj_class[2*s +: 2],
                                    saturate(base[7], {1'b0, prefix_injection[s]}));
    end
  end

  // holding registers, drained round robin
  // A record that finds its holding register still occupied is lost, and so is
  // a granted record that finds the queue full.
  assign mask   = ~((Sources'(1) << round_robin) - Sources'(1));
  assign masked = hold_valid & mask;

  always_comb begin
    grant_index = '0;
    if (|masked) begin
      for (int i = Sources - 1; i >= 0; i--) begin
        if (masked[i]) begin
          grant_index = 4'(i);
        end
      end
    end else begin
      for (int i = Sources - 1; i >= 0; i--) begin
        if (hold_valid[i]) begin
          grant_index = 4'(i);
        end
      end
    end
  end

  assign grant_valid = |hold_valid;
  assign grant       = grant_valid ? (Sources'(1) << grant_index) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid  <= '0;
      round_robin <= '0;
    end else begin
      hold_valid <= (hold_valid & ~grant) | new_valid;
      if (grant_valid) begin
        round_robin <= (grant_index == 4'(Sources - 1)) ? 4'd0 : grant_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < Sources; i++) begin
      if (new_valid[i] && (!hold_valid[i] || grant[i])) begin
        hold_record[i] <= new_record[i];
      end
    end
  end

  // record queue
  assign push = grant_valid & (count != 4'd8);

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= hold_record[grant_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (record_taken) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(push) - 4'(record_taken);
    end
  end

  assign record_valid = count != 4'd0;
  assign record       = queue[read_pointer];

  assign event_now = (|err_valid) | (|err_ce_count) | (|overflow_valid) | (|inj_done) | replay_valid | counter_clear;
  assign busy      = (|hold_valid) | record_valid;

endmodule
