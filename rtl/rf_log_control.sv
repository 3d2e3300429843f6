module rf_log_control (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         log_valid,
  input  logic [311:0] log_data,
  input  logic [2:0]   log_warp,
  input  logic [3:0]   log_reg,
  input  logic         log_beat,
  input  logic [1:0]   log_class,
  input  logic [7:0]   log_mask,

  input  logic         ckpt_valid,
  input  logic [2:0]   ckpt_warp,
  input  logic [7:0]   ckpt_tag,
  input  logic         ckpt_done_valid,
  input  logic [2:0]   ckpt_done_warp,
  input  logic         ckpt_done_ok,
  input  logic [7:0]   err_ue,
  input  logic [5:0]   ckpt_reserve,
  output logic [7:0]   marker_armed,

  input  logic         walk_start,
  input  logic [2:0]   walk_warp,
  output logic         walk_done,
  output logic         walk_fatal,
  output logic [7:0]   walk_tag,

  output logic         ctl_walk,
  output logic         ctl_release_valid,
  output logic [2:0]   ctl_release_warp,
  output logic         restore_valid,
  output logic [311:0] restore_data,
  output logic [2:0]   restore_warp,
  output logic [3:0]   restore_reg,
  output logic         restore_beat,
  output logic [1:0]   restore_class,
  output logic [7:0]   restore_mask,

  output logic [7:0]   low_space,
  output logic         overflow_valid,
  output logic [2:0]   overflow_warp,
  output logic [3:0]   overflow_reg,
  output logic         overflow_beat,
  output logic [1:0]   overflow_class,
  output logic         busy
);

  localparam logic [5:0] RegionSize = 6'd32;

  logic [7:0][4:0] head;
  logic [7:0][5:0] used;
  logic [7:0]      armed;
  logic [7:0][7:0] pending_tag;
  logic [7:0][7:0] last_tag;
  logic [7:0]      not_recoverable;
  logic [7:0]      replayed;
  logic [7:0]      second_error;

  logic            walking;
  logic [2:0]      walk_warp_q;
  logic [4:0]      read_index;
  logic [5:0]      remaining;
  logic            read_issued;
  logic            fatal;
  logic            done;
  logic [7:0]      done_tag;
  logic            walk_finish;

  logic [7:0]      write_hit;
  logic [7:0]      marker_hit;
  logic [7:0]      check_hit;
  logic [7:0]      start_hit;
  logic [7:0]      walk_end;
  logic [7:0]      commit;

  logic            read_now;
  logic            overflow_now;
  logic [17:0]     write_tag;
  logic            ram_enable;
  logic [7:0]      ram_address;
  logic [383:0]    ram_write_data;
  logic [383:0]    ram_read_data;
  logic            tag_ok;

  logic            overflow_q;
  logic [2:0]      overflow_warp_q;
  logic [3:0]      overflow_reg_q;
  logic            overflow_beat_q;
  logic [1:0]      overflow_class_q;

  logic            restore_valid_q;
  logic [329:0]    restore_entry;
  logic [52:0]     unused_spare;

  // log macro port
  // A slice write always takes the port, and the walk reads in the cycles left free.
  assign read_now     = walking & (remaining != 6'd0) & ~fatal & ~log_valid;
  assign overflow_now = log_valid & (used[log_warp] == RegionSize);

  assign write_tag = {log_mask, log_class, log_beat, log_reg, log_warp};

  assign ram_enable     = log_valid | read_now;
  assign ram_address    = log_valid ? {log_warp, head[log_warp]} : {walk_warp_q, read_index};
  assign ram_write_data = {53'd0, ^write_tag, write_tag, log_data};

  rf_log_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (log_valid),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // per-warp events
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      write_hit[w]  = log_valid & (log_warp == 3'(w));
      marker_hit[w] = ckpt_valid & (ckpt_warp == 3'(w));
      check_hit[w]  = ckpt_done_valid & (ckpt_done_warp == 3'(w));
      start_hit[w]  = walk_start & (walk_warp == 3'(w));
      walk_end[w]   = done & (walk_warp_q == 3'(w));
    end
  end

  assign commit = check_hit & {8{ckpt_done_ok}} & armed & ~err_ue;

  assign marker_armed = armed;

  // per-warp regions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head            <= '0;
      used            <= '0;
      armed           <= '0;
      pending_tag     <= '0;
      last_tag        <= '0;
      not_recoverable <= '0;
      replayed        <= '0;
      second_error    <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        if (write_hit[w]) begin
          head[w] <= head[w] + 5'd1;
        end

        // A write in the cycle of a commit is newer than the checkpoint and stays.
        if (commit[w] || walk_end[w]) begin
          used[w] <= write_hit[w] ? 6'd1 : 6'd0;
        end else if (write_hit[w] && used[w] != RegionSize) begin
          used[w] <= used[w] + 6'd1;
        end

        if (marker_hit[w]) begin
          pending_tag[w] <= ckpt_tag;
        end

        if (err_ue[w]) begin
          armed[w] <= 1'b0;
        end else if (marker_hit[w]) begin
          armed[w] <= 1'b1;
        end else if (check_hit[w]) begin
          armed[w] <= 1'b0;
        end

        if (commit[w]) begin
          last_tag[w] <= pending_tag[w];
        end

        if (write_hit[w] && used[w] == RegionSize) begin
          not_recoverable[w] <= 1'b1;
        end else if (walk_end[w] && fatal) begin
          not_recoverable[w] <= 1'b1;
        end else if (commit[w]) begin
          not_recoverable[w] <= 1'b0;
        end

        if (write_hit[w]) begin
          replayed[w] <= 1'b0;
        end else if (walk_end[w]) begin
          replayed[w] <= ~fatal;
        end

        if (err_ue[w]) begin
          second_error[w] <= second_error[w] | replayed[w];
        end else if (start_hit[w]) begin
          second_error[w] <= 1'b0;
        end
      end
    end
  end

  // restore walk, newest entry first
  assign walk_finish = walking & ((remaining == 6'd0) | fatal) & ~read_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking     <= 1'b0;
      walk_warp_q <= '0;
      read_index  <= '0;
      remaining   <= '0;
      read_issued <= 1'b0;
      fatal       <= 1'b0;
      done        <= 1'b0;
      done_tag    <= '0;
    end else begin
      read_issued <= read_now;
      done        <= walk_finish;
      if (walk_start) begin
        walking     <= 1'b1;
        walk_warp_q <= walk_warp;
        read_index  <= head[walk_warp] - 5'd1;
        remaining   <= used[walk_warp];
        fatal       <= not_recoverable[walk_warp] | second_error[walk_warp];
      end else begin
        if (walk_finish) begin
          walking  <= 1'b0;
          done_tag <= last_tag[walk_warp_q];
        end
        if (read_now) begin
          read_index <= read_index - 5'd1;
          remaining  <= remaining - 6'd1;
        end
        if (read_issued && !tag_ok) begin
          fatal <= 1'b1;
        end
      end
    end
  end

  // restore register next to the macros
  assign tag_ok       = ~^ram_read_data[330:312];
  assign unused_spare = ram_read_data[383:331];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_valid_q <= 1'b0;
    end else begin
      restore_valid_q <= read_issued & tag_ok & ~fatal;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      restore_entry <= ram_read_data[329:0];
    end
  end

  assign restore_valid = restore_valid_q;
  assign restore_data  = restore_entry[311:0];
  assign restore_warp  = restore_entry[314:312];
  assign restore_reg   = restore_entry[318:315];
  assign restore_beat  = restore_entry[319];
  assign restore_class = restore_entry[321:320];
  assign restore_mask  = restore_entry[329:322];

  assign ctl_walk          = walking;
  assign ctl_release_valid = done;
  assign ctl_release_warp  = walk_warp_q;
  assign walk_done         = done;
  assign walk_fatal        = fatal;
  assign walk_tag          = done_tag;

  // log space against the reserve
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      low_space[w] = (7'(used[w]) + 7'(ckpt_reserve)) > 7'(RegionSize);
    end
  end

  // overflow record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_q       <= 1'b0;
      overflow_warp_q  <= '0;
      overflow_reg_q   <= '0;
      overflow_beat_q  <= 1'b0;
      overflow_class_q <= '0;
    end else begin
      overflow_q <= overflow_now;
      if (overflow_now) begin
        overflow_warp_q  <= log_warp;
        overflow_reg_q   <= log_reg;
        overflow_beat_q  <= log_beat;
        overflow_class_q <= log_class;
      end
    end
  end

  assign overflow_valid = overflow_q;
  assign overflow_warp  = overflow_warp_q;
  assign overflow_reg   = overflow_reg_q;
  assign overflow_beat  = overflow_beat_q;
  assign overflow_class = overflow_class_q;

  assign busy = walking | done | overflow_q;

endmodule
