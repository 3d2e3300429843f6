module rf_checkpoint (
  input  logic            clk,
  input  logic            reset,

  input  logic            ctl_ckpt_valid,
  input  logic [2:0]      ctl_ckpt_warp,
  input  logic            ctl_release_valid,
  input  logic [2:0]      ctl_release_warp,
  input  logic            ctl_release_fatal,
  input  logic [7:0]      dropped,
  input  logic [7:0]      writes_in_flight,

  input  logic [1:0]      flag_set,
  input  logic [1:0][6:0] write_row,
  input  logic [1:0]      stage_decoded,
  input  logic [1:0]      stage_check,
  input  logic [1:0][6:0] stage_row,
  input  logic [1:0]      stage_uncorrectable,
  input  logic [1:0]      stage_corrected,
  input  logic [1:0]      correction_captured,
  input  logic [1:0]      check_grant,
  input  logic [1:0]      correction_valid,
  input  logic [1:0][6:0] correction_row,
  input  logic [7:0][1:0] pred_parity_error,
  input  logic [7:0]      addr_parity_error,

  output logic [1:0]      check_request,
  output logic [1:0][3:0] check_reg,
  output logic [2:0]      check_warp,
  output logic            check_urgent,
  output logic [7:0]      check_busy,

  output logic            ckpt_done_valid,
  output logic [2:0]      ckpt_done_warp,
  output logic            ckpt_done_ok,

  output logic            parity_event_valid,
  output logic [2:0]      parity_event_warp,
  output logic            parity_event_beat,
  output logic [1:0]      parity_event_class,
  output logic            active
);

  // A row flag is set by general and restore writes, and the read stage
  // clears it when the row decoded clean or its correction was taken. A
  // fatal release clears its warp's flags, because the next warp in the slot
  // writes its registers before it reads them and must not be checked
  // against the rows that ended the last one.
  logic [1:0][127:0] dirty;
  logic [1:0]        stage_bad;

  logic [1:0]        written;
  logic [1:0][6:0]   written_row;

  assign stage_bad = stage_uncorrectable | (stage_corrected & ~correction_captured);

  // Writes set their flag one cycle late. A check cannot start in between,
  // because the write is still in the log stage.
  always_ff @(posedge clk) begin
    if (reset) begin
      written <= '0;
    end else begin
      written <= flag_set;
    end
  end

  always_ff @(posedge clk) begin
    if (|flag_set) begin
      written_row <= write_row;
    end
  end

  // A reset clears every flag through the read port's decoder.
  for (genvar bank = 0; bank < 2; bank++) begin : g_dirty
    logic [7:0]  write_warp_hit;
    logic [7:0]  abandon_warp_hit;
    logic [15:0] write_reg_hit;
    logic [7:0]  read_warp_hit;
    logic [15:0] read_reg_hit;
    logic        read_bad;

    always_comb begin
      for (int w = 0; w < 8; w++) begin
        write_warp_hit[w] = written[bank] && !reset && written_row[bank][6:4] == 3'(w);
        read_warp_hit[w]  = reset || (stage_decoded[bank] && stage_row[bank][6:4] == 3'(w));
        abandon_warp_hit[w] = ctl_release_valid && ctl_release_fatal && ctl_release_warp == 3'(w);
      end
      for (int r = 0; r < 16; r++) begin
        write_reg_hit[r] = written_row[bank][3:0] == 4'(r);
        read_reg_hit[r]  = reset || stage_row[bank][3:0] == 4'(r);
      end
    end

    assign read_bad = stage_bad[bank] && !reset;

    for (genvar row = 0; row < 128; row++) begin : g_row
      logic write_hit;
      logic read_hit;

      assign write_hit = write_warp_hit[row / 16] && write_reg_hit[row % 16];
      assign read_hit  = read_warp_hit[row / 16] && read_reg_hit[row % 16];

      always_ff @(posedge clk) begin
        if (write_hit) begin
          dirty[bank][row] <= 1'b1;
        end else if (abandon_warp_hit[row / 16]) begin
          dirty[bank][row] <= 1'b0;
        end else if (read_hit) begin
          dirty[bank][row] <= read_bad;
        end
      end
    end
  end

  // one warp at a time
  logic [7:0]      pending;
  logic            check_active;
  logic [1:0][15:0] warp_flags;
  logic [1:0][15:0] warp_rows;
  logic [1:0]      wait_count;
  logic            check_uncorrectable;
  logic            check_finished;
  logic            check_failed;
  logic            check_abort;
  logic            check_done;
  logic            parity_bad;
  logic [1:0]      warp_pred_error;
  logic            start;
  logic [2:0]      start_warp;

  for (genvar bank = 0; bank < 2; bank++) begin : g_check_read
    logic [127:0] flags;
    logic         found;
    logic         hazard;

    assign flags = dirty[bank];

    always_comb begin
      warp_flags[bank] = '0;
      for (int w = 0; w < 8; w++) begin
        warp_flags[bank] |= flags[16*w +: 16] & {16{check_warp == 3'(w)}};
      end
    end

    // a row in the read stage is not picked again
    always_comb begin
      warp_rows[bank] = warp_flags[bank];
      if (stage_decoded[bank] && stage_row[bank][6:4] == check_warp) begin
        warp_rows[bank][stage_row[bank][3:0]] = 1'b0;
      end
      check_reg[bank] = '0;
      found = 1'b0;
      for (int r = 15; r >= 0; r--) begin
        if (warp_rows[bank][r]) begin
          check_reg[bank] = 4'(r);
          found = 1'b1;
        end
      end
    end

    assign hazard = correction_valid[bank] && correction_row[bank] == {check_warp, check_reg[bank]};
    assign check_request[bank] = check_active && found && !hazard && !dropped[check_warp];
  end

  assign check_urgent        = wait_count == 2'd3;
  assign check_uncorrectable = |(stage_check & stage_uncorrectable);
  assign check_abort         = check_active && dropped[check_warp];
  assign check_finished      = check_active && !(|warp_flags) && !(|stage_check) && !(|check_grant);
  assign check_failed        = check_active && check_uncorrectable;
  assign check_done          = !check_abort && (check_failed || check_finished);
  assign warp_pred_error     = pred_parity_error[check_warp];
  assign parity_bad          = |warp_pred_error || addr_parity_error[check_warp];

  // Checks start round robin from the warp after the last one started, so a
  // quiet pending warp waits behind at most seven other checks.
  logic [2:0] first_warp;

  always_comb begin
    start      = 1'b0;
    start_warp = '0;
    for (int k = 7; k >= 0; k--) begin
      logic [2:0] w;
      w = first_warp + 3'(k);
      if (pending[w] && !dropped[w] && !writes_in_flight[w]) begin
        start      = 1'b1;
        start_warp = w;
      end
    end
    start = start && !check_active;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending      <= '0;
      check_active <= 1'b0;
      check_warp   <= '0;
      first_warp   <= '0;
      wait_count   <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        if (dropped[w]) begin
          pending[w] <= 1'b0;
        end else if (ctl_ckpt_valid && ctl_ckpt_warp == 3'(w)) begin
          pending[w] <= 1'b1;
        end else if (check_done && check_warp == 3'(w)) begin
          pending[w] <= 1'b0;
        end
      end
      if (start) begin
        check_active <= 1'b1;
        check_warp   <= start_warp;
        first_warp   <= start_warp + 3'd1;
      end else if (check_done || check_abort) begin
        check_active <= 1'b0;
      end
      if (|check_grant || !(|check_request)) begin
        wait_count <= '0;
      end else if (!check_urgent) begin
        wait_count <= wait_count + 2'd1;
      end
    end
  end

  always_comb begin
    check_busy = '0;
    check_busy[check_warp] = check_active;
  end

  // result
  always_ff @(posedge clk) begin
    if (reset) begin
      ckpt_done_valid    <= 1'b0;
      ckpt_done_warp     <= '0;
      ckpt_done_ok       <= 1'b0;
      parity_event_valid <= 1'b0;
      parity_event_warp  <= '0;
      parity_event_beat  <= 1'b0;
      parity_event_class <= '0;
    end else begin
      ckpt_done_valid    <= check_done;
      parity_event_valid <= check_done && !check_failed && parity_bad;
      if (check_done) begin
        ckpt_done_warp     <= check_warp;
        ckpt_done_ok       <= !check_failed && !parity_bad;
        parity_event_warp  <= check_warp;
        parity_event_beat  <= !warp_pred_error[0] && warp_pred_error[1];
        parity_event_class <= (|warp_pred_error) ? 2'd1 : 2'd2;
      end
    end
  end

  assign active = check_active || |pending || ckpt_done_valid || parity_event_valid;

endmodule
