`timescale 1ns/1ps

module shader_rf_tb;
  import shader_rf_tb_pkg::*;

  // clocks and resets
  // Both clocks start low, so that a random initial state gives no falling edge at time zero,
  // which the slices would count as a cycle and so move their batches against the design.
  logic clk = 1'b0;
  logic rst_n;
  logic safety_clk = 1'b0;
  logic safety_rst_n;
  real  period_ns;
  real  safety_period_ns;

  // design ports
  logic          scan_en;
  logic [36:0]   scan_in;
  logic [36:0]   scan_out;
  logic [3:0]    issue_valid;
  logic [3:0]    issue_ready;
  logic [255:0]  issue_packet;
  logic          replay_valid;
  logic [1:0]    replay_slice;
  logic [2:0]    replay_warp;
  logic [7:0]    replay_tag;
  logic          replay_epoch;
  logic          replay_fatal;
  logic [31:0]   ckpt_req;
  logic          safety_valid;
  logic [31:0]   safety_record;
  logic          safety_ready;
  logic [3:0]    disp_valid;
  logic [3071:0] disp_data;
  logic [11:0]   disp_warp;
  logic [3:0]    disp_beat;
  logic [31:0]   disp_tag;
  logic [3:0]    disp_dest_valid;
  logic [7:0]    disp_dest_class;
  logic [15:0]   disp_dest_reg;
  logic [127:0]  disp_pred;
  logic [127:0]  disp_addr;
  logic [3:0]    disp_poison;
  logic [3:0]    wb_alu_valid;
  logic [3:0]    wb_alu_ready;
  logic [11:0]   wb_alu_warp;
  logic [15:0]   wb_alu_reg;
  logic [3:0]    wb_alu_beat;
  logic [7:0]    wb_alu_class;
  logic [31:0]   wb_alu_mask;
  logic [1023:0] wb_alu_data;
  logic [3:0]    wb_ld_valid;
  logic [3:0]    wb_ld_ready;
  logic [11:0]   wb_ld_warp;
  logic [15:0]   wb_ld_reg;
  logic [3:0]    wb_ld_beat;
  logic [7:0]    wb_ld_class;
  logic [31:0]   wb_ld_mask;
  logic [1023:0] wb_ld_data;

  // bench coordination
  logic          phase;
  logic          sync_release;
  logic [19:0]   signal_level;
  logic          core_quiet;
  logic [3:0]    at_sync;
  logic [3:0]    quiet;
  logic [3:0]    done;
  logic [3:0]    asleep;
  logic [19:0]   signal_raised [4];
  logic [3:0]    config_group [4];
  logic [3:0]    counter_clear;
  logic [7:0]    silent_warps [4];
  logic [3:0]    hang;
  int            cycles_per_100 [4][WINDOWS];
  int            operand_reads_per_100 [4][WINDOWS];
  int            old_row_reads_per_100 [4][WINDOWS];
  int            check_reads_per_100 [4][WINDOWS];
  int            clear_events;
  logic          final_check;
  logic          records_quiet;
  logic          measure;
  string         figure_prefix [WINDOWS];

  logic [63:0]   records_header [RECORD_DEPTH];
  string         case_name;
  int            cycle;
  int            safety_cycle;
  int            init_cycle;
  int            max_cycles;
  int            hang_cycle;
  int            done_cycle;
  int            reset_width;
  logic [3:0]    reset_kind;
  int            reset_cycle;
  logic          reset_done;
  logic          reset_timed;
  logic          core_reset_due;
  logic          quiet_reset;
  logic          hold_writebacks;
  logic          finished;
  logic [19:0]   highest_signal;
  int            group_count;

  shader_rf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .safety_clk      (safety_clk),
    .safety_rst_n    (safety_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .issue_valid     (issue_valid),
    .issue_ready     (issue_ready),
    .issue_packet    (issue_packet),
    .replay_valid    (replay_valid),
    .replay_slice    (replay_slice),
    .replay_warp     (replay_warp),
    .replay_tag      (replay_tag),
    .replay_epoch    (replay_epoch),
    .replay_fatal    (replay_fatal),
    .ckpt_req        (ckpt_req),
    .safety_valid    (safety_valid),
    .safety_record   (safety_record),
    .safety_ready    (safety_ready),
    .disp_valid      (disp_valid),
    .disp_data       (disp_data),
    .disp_warp       (disp_warp),
    .disp_beat       (disp_beat),
    .disp_tag        (disp_tag),
    .disp_dest_valid (disp_dest_valid),
    .disp_dest_class (disp_dest_class),
    .disp_dest_reg   (disp_dest_reg),
    .disp_pred       (disp_pred),
    .disp_addr       (disp_addr),
    .disp_poison     (disp_poison),
    .wb_alu_valid    (wb_alu_valid),
    .wb_alu_ready    (wb_alu_ready),
    .wb_alu_warp     (wb_alu_warp),
    .wb_alu_reg      (wb_alu_reg),
    .wb_alu_beat     (wb_alu_beat),
    .wb_alu_class    (wb_alu_class),
    .wb_alu_mask     (wb_alu_mask),
    .wb_alu_data     (wb_alu_data),
    .wb_ld_valid     (wb_ld_valid),
    .wb_ld_ready     (wb_ld_ready),
    .wb_ld_warp      (wb_ld_warp),
    .wb_ld_reg       (wb_ld_reg),
    .wb_ld_beat      (wb_ld_beat),
    .wb_ld_class     (wb_ld_class),
    .wb_ld_mask      (wb_ld_mask),
    .wb_ld_data      (wb_ld_data)
  );

  // one scheduler and execution lane model per slice
  shader_rf_tb_slice #(.SLICE(0)) u_slice0 (
    .clk (clk), .rst_n (rst_n), .phase (phase), .quiet_reset (quiet_reset), .hold_writebacks (hold_writebacks), .measure (measure), .report (final_check),
    .issue_valid (issue_valid[0]), .issue_packet (issue_packet[63:0]), .issue_ready (issue_ready[0]),
    .disp_valid (disp_valid[0]), .disp_data (disp_data[767:0]), .disp_warp (disp_warp[2:0]),
    .disp_beat (disp_beat[0]), .disp_tag (disp_tag[7:0]), .disp_dest_valid (disp_dest_valid[0]),
    .disp_dest_class (disp_dest_class[1:0]), .disp_dest_reg (disp_dest_reg[3:0]),
    .disp_pred (disp_pred[31:0]), .disp_addr (disp_addr[31:0]), .disp_poison (disp_poison[0]),
    .wb_alu_valid (wb_alu_valid[0]), .wb_alu_ready (wb_alu_ready[0]), .wb_alu_warp (wb_alu_warp[2:0]),
    .wb_alu_reg (wb_alu_reg[3:0]), .wb_alu_beat (wb_alu_beat[0]), .wb_alu_class (wb_alu_class[1:0]),
    .wb_alu_mask (wb_alu_mask[7:0]), .wb_alu_data (wb_alu_data[255:0]),
    .wb_ld_valid (wb_ld_valid[0]), .wb_ld_ready (wb_ld_ready[0]), .wb_ld_warp (wb_ld_warp[2:0]),
    .wb_ld_reg (wb_ld_reg[3:0]), .wb_ld_beat (wb_ld_beat[0]), .wb_ld_class (wb_ld_class[1:0]),
    .wb_ld_mask (wb_ld_mask[7:0]), .wb_ld_data (wb_ld_data[255:0]),
    .ckpt_req (ckpt_req[7:0]), .replay_valid (replay_valid), .replay_slice (replay_slice),
    .replay_warp (replay_warp), .replay_tag (replay_tag), .replay_epoch (replay_epoch),
    .replay_fatal (replay_fatal),
    .sync_release (sync_release), .signal_level (signal_level), .core_quiet (core_quiet),
    .at_sync (at_sync[0]), .quiet (quiet[0]), .done (done[0]), .asleep (asleep[0]), .signal_raised (signal_raised[0]),
    .config_group (config_group[0]), .counter_clear (counter_clear[0]),
    .silent_warps (silent_warps[0]), .hang (hang[0]), .cycles_per_100 (cycles_per_100[0]),
    .operand_reads_per_100 (operand_reads_per_100[0]), .old_row_reads_per_100 (old_row_reads_per_100[0]),
    .check_reads_per_100 (check_reads_per_100[0])
  );

  shader_rf_tb_slice #(.SLICE(1)) u_slice1 (
    .clk (clk), .rst_n (rst_n), .phase (phase), .quiet_reset (quiet_reset), .hold_writebacks (hold_writebacks), .measure (measure), .report (final_check),
    .issue_valid (issue_valid[1]), .issue_packet (issue_packet[127:64]), .issue_ready (issue_ready[1]),
    .disp_valid (disp_valid[1]), .disp_data (disp_data[1535:768]), .disp_warp (disp_warp[5:3]),
    .disp_beat (disp_beat[1]), .disp_tag (disp_tag[15:8]), .disp_dest_valid (disp_dest_valid[1]),
    .disp_dest_class (disp_dest_class[3:2]), .disp_dest_reg (disp_dest_reg[7:4]),
    .disp_pred (disp_pred[63:32]), .disp_addr (disp_addr[63:32]), .disp_poison (disp_poison[1]),
    .wb_alu_valid (wb_alu_valid[1]), .wb_alu_ready (wb_alu_ready[1]), .wb_alu_warp (wb_alu_warp[5:3]),
    .wb_alu_reg (wb_alu_reg[7:4]), .wb_alu_beat (wb_alu_beat[1]), .wb_alu_class (wb_alu_class[3:2]),
    .wb_alu_mask (wb_alu_mask[15:8]), .wb_alu_data (wb_alu_data[511:256]),
    .wb_ld_valid (wb_ld_valid[1]), .wb_ld_ready (wb_ld_ready[1]), .wb_ld_warp (wb_ld_warp[5:3]),
    .wb_ld_reg (wb_ld_reg[7:4]), .wb_ld_beat (wb_ld_beat[1]), .wb_ld_class (wb_ld_class[3:2]),
    .wb_ld_mask (wb_ld_mask[15:8]), .wb_ld_data (wb_ld_data[511:256]),
    .ckpt_req (ckpt_req[15:8]), .replay_valid (replay_valid), .replay_slice (replay_slice),
    .replay_warp (replay_warp), .replay_tag (replay_tag), .replay_epoch (replay_epoch),
    .replay_fatal (replay_fatal),
    .sync_release (sync_release), .signal_level (signal_level), .core_quiet (core_quiet),
    .at_sync (at_sync[1]), .quiet (quiet[1]), .done (done[1]), .asleep (asleep[1]), .signal_raised (signal_raised[1]),
    .config_group (config_group[1]), .counter_clear (counter_clear[1]),
    .silent_warps (silent_warps[1]), .hang (hang[1]), .cycles_per_100 (cycles_per_100[1]),
    .operand_reads_per_100 (operand_reads_per_100[1]), .old_row_reads_per_100 (old_row_reads_per_100[1]),
    .check_reads_per_100 (check_reads_per_100[1])
  );

  shader_rf_tb_slice #(.SLICE(2)) u_slice2 (
    .clk (clk), .rst_n (rst_n), .phase (phase), .quiet_reset (quiet_reset), .hold_writebacks (hold_writebacks), .measure (measure), .report (final_check),
    .issue_valid (issue_valid[2]), .issue_packet (issue_packet[191:128]), .issue_ready (issue_ready[2]),
    .disp_valid (disp_valid[2]), .disp_data (disp_data[2303:1536]), .disp_warp (disp_warp[8:6]),
    .disp_beat (disp_beat[2]), .disp_tag (disp_tag[23:16]), .disp_dest_valid (disp_dest_valid[2]),
    .disp_dest_class (disp_dest_class[5:4]), .disp_dest_reg (disp_dest_reg[11:8]),
    .disp_pred (disp_pred[95:64]), .disp_addr (disp_addr[95:64]), .disp_poison (disp_poison[2]),
    .wb_alu_valid (wb_alu_valid[2]), .wb_alu_ready (wb_alu_ready[2]), .wb_alu_warp (wb_alu_warp[8:6]),
    .wb_alu_reg (wb_alu_reg[11:8]), .wb_alu_beat (wb_alu_beat[2]), .wb_alu_class (wb_alu_class[5:4]),
    .wb_alu_mask (wb_alu_mask[23:16]), .wb_alu_data (wb_alu_data[767:512]),
    .wb_ld_valid (wb_ld_valid[2]), .wb_ld_ready (wb_ld_ready[2]), .wb_ld_warp (wb_ld_warp[8:6]),
    .wb_ld_reg (wb_ld_reg[11:8]), .wb_ld_beat (wb_ld_beat[2]), .wb_ld_class (wb_ld_class[5:4]),
    .wb_ld_mask (wb_ld_mask[23:16]), .wb_ld_data (wb_ld_data[767:512]),
    .ckpt_req (ckpt_req[23:16]), .replay_valid (replay_valid), .replay_slice (replay_slice),
    .replay_warp (replay_warp), .replay_tag (replay_tag), .replay_epoch (replay_epoch),
    .replay_fatal (replay_fatal),
    .sync_release (sync_release), .signal_level (signal_level), .core_quiet (core_quiet),
    .at_sync (at_sync[2]), .quiet (quiet[2]), .done (done[2]), .asleep (asleep[2]), .signal_raised (signal_raised[2]),
    .config_group (config_group[2]), .counter_clear (counter_clear[2]),
    .silent_warps (silent_warps[2]), .hang (hang[2]), .cycles_per_100 (cycles_per_100[2]),
    .operand_reads_per_100 (operand_reads_per_100[2]), .old_row_reads_per_100 (old_row_reads_per_100[2]),
    .check_reads_per_100 (check_reads_per_100[2])
  );

  shader_rf_tb_slice #(.SLICE(3)) u_slice3 (
    .clk (clk), .rst_n (rst_n), .phase (phase), .quiet_reset (quiet_reset), .hold_writebacks (hold_writebacks), .measure (measure), .report (final_check),
    .issue_valid (issue_valid[3]), .issue_packet (issue_packet[255:192]), .issue_ready (issue_ready[3]),
    .disp_valid (disp_valid[3]), .disp_data (disp_data[3071:2304]), .disp_warp (disp_warp[11:9]),
    .disp_beat (disp_beat[3]), .disp_tag (disp_tag[31:24]), .disp_dest_valid (disp_dest_valid[3]),
    .disp_dest_class (disp_dest_class[7:6]), .disp_dest_reg (disp_dest_reg[15:12]),
    .disp_pred (disp_pred[127:96]), .disp_addr (disp_addr[127:96]), .disp_poison (disp_poison[3]),
    .wb_alu_valid (wb_alu_valid[3]), .wb_alu_ready (wb_alu_ready[3]), .wb_alu_warp (wb_alu_warp[11:9]),
    .wb_alu_reg (wb_alu_reg[15:12]), .wb_alu_beat (wb_alu_beat[3]), .wb_alu_class (wb_alu_class[7:6]),
    .wb_alu_mask (wb_alu_mask[31:24]), .wb_alu_data (wb_alu_data[1023:768]),
    .wb_ld_valid (wb_ld_valid[3]), .wb_ld_ready (wb_ld_ready[3]), .wb_ld_warp (wb_ld_warp[11:9]),
    .wb_ld_reg (wb_ld_reg[15:12]), .wb_ld_beat (wb_ld_beat[3]), .wb_ld_class (wb_ld_class[7:6]),
    .wb_ld_mask (wb_ld_mask[31:24]), .wb_ld_data (wb_ld_data[1023:768]),
    .ckpt_req (ckpt_req[31:24]), .replay_valid (replay_valid), .replay_slice (replay_slice),
    .replay_warp (replay_warp), .replay_tag (replay_tag), .replay_epoch (replay_epoch),
    .replay_fatal (replay_fatal),
    .sync_release (sync_release), .signal_level (signal_level), .core_quiet (core_quiet),
    .at_sync (at_sync[3]), .quiet (quiet[3]), .done (done[3]), .asleep (asleep[3]), .signal_raised (signal_raised[3]),
    .config_group (config_group[3]), .counter_clear (counter_clear[3]),
    .silent_warps (silent_warps[3]), .hang (hang[3]), .cycles_per_100 (cycles_per_100[3]),
    .operand_reads_per_100 (operand_reads_per_100[3]), .old_row_reads_per_100 (old_row_reads_per_100[3]),
    .check_reads_per_100 (check_reads_per_100[3])
  );

  shader_rf_tb_safety u_safety (
    .safety_clk    (safety_clk),
    .safety_rst_n  (safety_rst_n),
    .rst_n         (rst_n),
    .phase         (phase),
    .clear_events  (clear_events),
    .final_check   (final_check),
    .silent_warps  ({silent_warps[3], silent_warps[2], silent_warps[1], silent_warps[0]}),
    .hang          (|hang),
    .records_quiet (records_quiet),
    .safety_valid  (safety_valid),
    .safety_record (safety_record),
    .safety_ready  (safety_ready)
  );

  // clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    safety_period_ns = 5.0;
    $display("clock period %0.3f ns, safety clock period %0.3f ns", period_ns, safety_period_ns);
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    safety_clk = 1'b0;
    #(1.7);
    forever #(safety_period_ns / 2.0) safety_clk = ~safety_clk;
  end

  initial begin
    if (!$value$plusargs("test=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 150000;
    run_name = case_name;
    $readmemh(case_path(case_name, "records"), records_header);
    reset_kind = records_header[0][47:44];
    reset_cycle = int'(records_header[0][31:0]);
    reset_timed = reset_kind == RESET_CORE || reset_kind == RESET_SAFETY;
    core_reset_due = reset_kind == RESET_CORE || reset_kind == RESET_CORE_IDLE;
    quiet_reset = reset_kind == RESET_CORE_IDLE;
    measure = case_name == "workload" || case_name == "stream";
    figure_prefix[0] = case_name == "workload" ? "slice" : case_name;
    figure_prefix[1] = {case_name, "_recent"};
    scan_en = 1'b0;
    scan_in = '0;
    phase = 1'b0;
    hold_writebacks = 1'b0;
    sync_release = 1'b0;
    signal_level = 20'd0;
    core_quiet = 1'b0;
    clear_events = 0;
    final_check = 1'b0;
    cycle = 0;
    safety_cycle = 0;
    init_cycle = 0;
    done_cycle = 0;
    hang_cycle = 0;
    reset_done = 1'b0;
    finished = 1'b0;
    rst_n = 1'b0;
    safety_rst_n = 1'b0;
  end

  // power-on reset of the safety domain
  always @(negedge safety_clk) begin
    safety_cycle++;
    if (safety_cycle == 6) safety_rst_n <= 1'b1;
  end

  // core reset alone, at the minimum width, in mid-traffic
  task automatic pulse_core_reset();
    reset_width = 16;
    while (reset_width * period_ns < 20.0) reset_width++;
    $display("core reset alone at %0d ns for %0d cycles", $time, reset_width);
    rst_n <= 1'b0;
    phase <= 1'b1;
    repeat (reset_width) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  // The lanes offer no new writeback for a few cycles before the reset, so that both writeback
  // ports are ready in its first cycles, where the slices offer writebacks that it must lose.
  task automatic pulse_core_reset_after_pause();
    hold_writebacks <= 1'b1;
    repeat (4) @(negedge clk);
    hold_writebacks <= 1'b0;
    pulse_core_reset();
  endtask

  // safety reset alone, four safety clock cycles
  task automatic pulse_safety_reset();
    @(negedge safety_clk);
    $display("safety reset alone at %0d ns for 4 safety clock cycles", $time);
    safety_rst_n <= 1'b0;
    repeat (4) @(negedge safety_clk);
    safety_rst_n <= 1'b1;
  endtask

  always @(negedge clk) begin
    cycle++;
    if (cycle == 24) rst_n <= 1'b1;
    if (init_cycle == 0 && rst_n && issue_ready == 4'hF) init_cycle = cycle;

    // barriers, signals and quiet state
    sync_release <= at_sync == 4'hF && !sync_release;
    highest_signal = 20'd0;
    for (int slice_index = 0; slice_index < 4; slice_index++) begin
      if (signal_raised[slice_index] > highest_signal) highest_signal = signal_raised[slice_index];
    end
    signal_level <= highest_signal;
    core_quiet <= quiet == 4'hF && ckpt_req == 32'd0;
    if (counter_clear != 4'd0) clear_events++;

    // configuration packets of one group must be taken in one cycle
    for (int group = 1; group < 16; group++) begin
      group_count = 0;
      for (int slice_index = 0; slice_index < 4; slice_index++) begin
        if (config_group[slice_index] == group[3:0]) group_count++;
      end
      if (group_count != 0 && group_count != 4) begin
        fail($sformatf("configuration group %0d was not accepted on all four ports in one cycle", group));
      end
    end

    // reset events of the run, timed to a record on the safety port
    if (init_cycle != 0 && !reset_done && reset_timed && cycle == init_cycle + reset_cycle + 4000) begin
      fail("no safety record in transfer to time the reset by");
    end
    if (init_cycle != 0 && !reset_done && reset_timed && cycle >= init_cycle + reset_cycle
        && safety_valid) begin
      reset_done = 1'b1;
      if (reset_kind == RESET_CORE) begin
        fork
          pulse_core_reset_after_pause();
        join_none
      end else begin
        fork
          pulse_safety_reset();
        join_none
      end
    end

    // core reset while every slice sleeps behind its closed root gate, after its first programs ended
    if (reset_kind == RESET_CORE_IDLE && !reset_done && rst_n && done == 4'hF && asleep == 4'hF && records_quiet) begin
      reset_done = 1'b1;
      fork
        pulse_core_reset();
      join_none
    end

    // end of run
    if (!finished && done == 4'hF && (!core_reset_due || reset_done) && rst_n) begin
      if (done_cycle == 0) done_cycle = cycle;
      if (cycle >= done_cycle + 200 && records_quiet && !final_check) begin
        final_check <= 1'b1;
        done_cycle = cycle;
      end
      if (final_check && cycle == done_cycle + 30) begin
        finished = 1'b1;
        finish_run();
      end
    end else if (!finished) begin
      done_cycle = 0;
    end
    // a hang that a slice reported ends the run soon after, the others end at the cycle limit
    if (hang != 4'd0 && hang_cycle == 0) hang_cycle = cycle;
    if (!finished && (cycle >= max_cycles || (hang_cycle != 0 && cycle >= hang_cycle + 2000))) begin
      if (cycle >= max_cycles) fail($sformatf("hang: run did not finish in %0d cycles", max_cycles));
      final_check <= 1'b1;
      finished = 1'b1;
      repeat (12) @(negedge clk);
      finish_run();
    end
  end

  task automatic finish_run();
    if (measure) begin
      report_window(0);
      if (u_slice0.total_instructions[1] != 0) report_window(1);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic report_window(int window);
    int worst;
    int reads;
    worst = 0;
    for (int slice_index = 0; slice_index < 4; slice_index++) begin
      if (cycles_per_100[slice_index][window] == 0) begin
        fail($sformatf("slice %0d: no steady-state throughput measured for %s", slice_index,
                       figure_prefix[window]));
        return;
      end
      if (cycles_per_100[slice_index][window] > cycles_per_100[worst][window]) worst = slice_index;
    end

    // reads of the worst slice per 100 instructions, from the issued program
    reads = operand_reads_per_100[worst][window] + old_row_reads_per_100[worst][window]
          + check_reads_per_100[worst][window];
    $display("FIGURE %s_cycles_per_100_instr %0d", figure_prefix[window], cycles_per_100[worst][window]);
    $display("FIGURE %s_operand_reads_per_100_instr %0d", figure_prefix[window],
             operand_reads_per_100[worst][window]);
    $display("FIGURE %s_old_row_reads_per_100_instr %0d", figure_prefix[window],
             old_row_reads_per_100[worst][window]);
    $display("FIGURE %s_check_reads_per_100_instr %0d", figure_prefix[window],
             check_reads_per_100[worst][window]);
    $display("FIGURE %s_bank_read_slots_used_percent %0d", figure_prefix[window],
             (reads * 100 + cycles_per_100[worst][window]) / (2 * cycles_per_100[worst][window]));
  endtask

endmodule
