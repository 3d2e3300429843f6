module shader_rf (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          safety_clk,
  input  logic          safety_rst_n,

  input  logic          scan_en,
  input  logic [36:0]   scan_in,
  output logic [36:0]   scan_out,

  input  logic [3:0]    issue_valid,
  output logic [3:0]    issue_ready,
  input  logic [255:0]  issue_packet,

  output logic          replay_valid,
  output logic [1:0]    replay_slice,
  output logic [2:0]    replay_warp,
  output logic [7:0]    replay_tag,
  output logic          replay_epoch,
  output logic          replay_fatal,
  output logic [31:0]   ckpt_req,

  output logic          safety_valid,
  output logic [31:0]   safety_record,
  input  logic          safety_ready,

  output logic [3:0]    disp_valid,
  output logic [3071:0] disp_data,
  output logic [11:0]   disp_warp,
  output logic [3:0]    disp_beat,
  output logic [31:0]   disp_tag,
  output logic [3:0]    disp_dest_valid,
  output logic [7:0]    disp_dest_class,
  output logic [15:0]   disp_dest_reg,
  output logic [127:0]  disp_pred,
  output logic [127:0]  disp_addr,
  output logic [3:0]    disp_poison,

  input  logic [3:0]    wb_alu_valid,
  output logic [3:0]    wb_alu_ready,
  input  logic [11:0]   wb_alu_warp,
  input  logic [15:0]   wb_alu_reg,
  input  logic [3:0]    wb_alu_beat,
  input  logic [7:0]    wb_alu_class,
  input  logic [31:0]   wb_alu_mask,
  input  logic [1023:0] wb_alu_data,

  input  logic [3:0]    wb_ld_valid,
  output logic [3:0]    wb_ld_ready,
  input  logic [11:0]   wb_ld_warp,
  input  logic [15:0]   wb_ld_reg,
  input  logic [3:0]    wb_ld_beat,
  input  logic [7:0]    wb_ld_class,
  input  logic [31:0]   wb_ld_mask,
  input  logic [1023:0] wb_ld_data
);

  // core-domain wires per slice
  logic [3:0]    slice_issue_valid;
  logic [255:0]  slice_issue_packet;
  logic [3:0]    slice_issue_ready;
  logic [3:0]    slice_wake;

  logic [3:0]    ckpt_valid;
  logic [11:0]   ckpt_warp;
  logic [31:0]   ckpt_tag;
  logic [3:0]    ckpt_done_valid;
  logic [11:0]   ckpt_done_warp;
  logic [3:0]    ckpt_done_ok;
  logic [3:0]    release_valid;
  logic [11:0]   release_warp;
  logic [3:0]    walk;
  logic [31:0]   warp_busy;
  logic [31:0]   err_ue;

  logic [3:0]    err_valid;
  logic [7:0]    err_kind;
  logic [11:0]   err_warp;
  logic [15:0]   err_reg;
  logic [3:0]    err_beat;
  logic [7:0]    err_class;
  logic [7:0]    err_ce_count;

  logic [3:0]    inj_arm;
  logic [3:0]    inj_disarm;
  logic [1:0]    inj_class;
  logic [2:0]    inj_warp;
  logic [3:0]    inj_reg;
  logic          inj_beat;
  logic [2:0]    inj_lane;
  logic [5:0]    inj_bit_a;
  logic [5:0]    inj_bit_b;
  logic          inj_double;
  logic [3:0]    inj_done;
  logic [7:0]    record_class;
  logic [11:0]   record_warp;
  logic [15:0]   record_reg;
  logic [3:0]    record_beat;

  logic [3:0]    log_valid;
  logic [1247:0] log_data;
  logic [11:0]   log_warp;
  logic [15:0]   log_reg;
  logic [3:0]    log_beat;
  logic [7:0]    log_class;
  logic [31:0]   log_mask;

  logic [3:0]    restore_valid;
  logic [1247:0] restore_data;
  logic [11:0]   restore_warp;
  logic [15:0]   restore_reg;
  logic [3:0]    restore_beat;
  logic [7:0]    restore_class;
  logic [31:0]   restore_mask;

  // shared control wires
  logic [3:0]    config_valid;
  logic [31:0]   config_address;
  logic [127:0]  config_data;
  logic [5:0]    ckpt_reserve;
  logic          counter_clear;
  logic          inject_write;
  logic [31:3]   inject_data;
  logic          inject_busy;
  logic          config_busy;

  logic [31:0]   low_space;
  logic [31:0]   ckpt_pending;
  logic [31:0]   marker_armed;
  logic [31:0]   rollback_flag;
  logic [31:0]   epoch;
  logic [3:0]    walk_start;
  logic [2:0]    walk_warp;
  logic [3:0]    walk_done;
  logic [3:0]    walk_fatal;
  logic [31:0]   walk_tag;
  logic          replay_update;
  logic [1:0]    update_slice;
  logic [2:0]    update_warp;
  logic [3:0]    port_replay_update;
  logic [31:0]   rollback_arrival;
  logic          rollback_wake;
  logic          rollback_busy;

  logic [3:0]    overflow_valid;
  logic [11:0]   overflow_warp;
  logic [15:0]   overflow_reg;
  logic [3:0]    overflow_beat;
  logic [7:0]    overflow_class;
  logic [3:0]    log_busy;

  logic          record_valid;
  logic [31:0]   record;
  logic          record_taken;
  logic          report_event;
  logic          report_busy;
  logic          send_busy;
  logic          report_request;
  logic [31:0]   held_record;
  logic          report_acknowledge;

  // resets
  logic          core_rst_n;
  logic          safety_side_rst_n;
  logic          core_rst_n_safety;
  logic          safety_rst_n_core;
  logic          receiver_rst_n;

  // clocks
  logic          free_clk;
  logic          config_clk;
  logic          rollback_clk;
  logic          report_clk;
  logic [3:0]    log_clk;
  logic [3:0]    marker_offered;
  logic [3:0]    log_wake;

  // free branch
  // The free branch starts with an always-enabled gate of the same cell as the
  // gated branches, to give port registers on both equal insertion delay.
  rf_clock_gate u_gate_free (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .gated_clk (free_clk)
  );

  // core reset registered once, for the top and the slices
  always_ff @(posedge free_clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge safety_clk) begin
    safety_side_rst_n <= safety_rst_n;
  end

  // each reset held into the other domain
  rf_sync u_core_reset_sync (
    .clk      (safety_clk),
    .rst_n    (safety_side_rst_n),
    .async_in (core_rst_n),
    .sync_out (core_rst_n_safety)
  );

  rf_sync u_safety_reset_sync (
    .clk      (free_clk),
    .rst_n    (core_rst_n),
    .async_in (safety_side_rst_n),
    .sync_out (safety_rst_n_core)
  );

  // The receiver also takes the reset pin itself. Its registered resets can
  // power up released, and a request synchronizer that powers up high would
  // then raise safety_valid at the first safety_clk edge of the reset.
  assign receiver_rst_n = safety_rst_n & safety_side_rst_n & core_rst_n_safety;

  // scan chains are stitched after placement
  assign scan_out[4:0] = '0;

  // clock gates near the root
  rf_clock_gate u_gate_config (
    .clk       (clk),
    .enable    (~core_rst_n | (|config_valid) | config_busy | inject_busy),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // The rollback gate takes its enable from a free-branch register, as the log
  // gates do, so that no slice output reaches it in the same cycle. A request
  // thus reaches the sequencer a cycle after its err_ue.
  always_ff @(posedge free_clk) begin
    if (!core_rst_n) begin
      rollback_arrival <= '0;
      rollback_wake    <= 1'b0;
    end else begin
      rollback_arrival <= err_ue & ~rollback_flag;
      rollback_wake    <= |(err_ue & ~rollback_flag);
    end
  end

  rf_clock_gate u_gate_rollback (
    .clk       (clk),
    .enable    (~core_rst_n | rollback_wake | rollback_busy),
    .scan_en   (scan_en),
    .gated_clk (rollback_clk)
  );

  rf_clock_gate u_gate_report (
    .clk       (clk),
    .enable    (~core_rst_n | report_event | report_busy | send_busy),
    .scan_en   (scan_en),
    .gated_clk (report_clk)
  );

  // log branch enables
  // Each log gate takes its enable straight from a free-branch register, since the
  // gate sits near the root and leaves no time for logic on the slice's outputs.
  // Every term rises at least a cycle before the log events that it covers.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      marker_offered[s] = issue_valid[s] & (issue_packet[64*s+62 +: 2] == 2'd1);
    end
  end

  always_ff @(posedge free_clk) begin
    for (int s = 0; s < 4; s++) begin
      log_wake[s] <= ~core_rst_n | (|warp_busy[8*s +: 8]) | (|ckpt_pending[8*s +: 8]) | (|rollback_flag[8*s +: 8])
                   | marker_offered[s];
    end
  end

  rf_clock_gate u_gate_log0 (
    .clk       (clk),
    .enable    (log_wake[0]),
    .scan_en   (scan_en),
    .gated_clk (log_clk[0])
  );

  rf_clock_gate u_gate_log1 (
    .clk       (clk),
    .enable    (log_wake[1]),
    .scan_en   (scan_en),
    .gated_clk (log_clk[1])
  );

  rf_clock_gate u_gate_log2 (
    .clk       (clk),
    .enable    (log_wake[2]),
    .scan_en   (scan_en),
    .gated_clk (log_clk[2])
  );

  rf_clock_gate u_gate_log3 (
    .clk       (clk),
    .enable    (log_wake[3]),
    .scan_en   (scan_en),
    .gated_clk (log_clk[3])
  );

  // every event of the log control finds its branch open
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && core_rst_n) begin
        assert (!(log_valid[s] | ckpt_valid[s] | walk_start[s] | log_busy[s] | (|err_ue[8*s +: 8])
                  | (ckpt_done_valid[s] & marker_armed[8*s + ckpt_done_warp[3*s +: 3]])) | log_wake[s]);
      end
    end
  end

  // issue ingress
  // The north registers are reset a cycle before the slices, so the top
  // withholds ready itself from the first cycle of its own reset.
  assign issue_ready = slice_issue_ready & {4{core_rst_n}};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      port_replay_update[s] = replay_update & (update_slice == 2'(s));
    end
  end

  rf_issue_port u_port0 (
    .clk                (free_clk),
    .rst_n              (core_rst_n),
    .issue_valid        (issue_valid[0]),
    .issue_packet       (issue_packet[63:0]),
    .issue_ready        (slice_issue_ready[0]),
    .err_ue             (err_ue[7:0]),
    .ckpt_done_valid    (ckpt_done_valid[0]),
    .ckpt_done_warp     (ckpt_done_warp[2:0]),
    .low_space          (low_space[7:0]),
    .replay_update      (port_replay_update[0]),
    .replay_warp        (update_warp),
    .slice_issue_valid  (slice_issue_valid[0]),
    .slice_issue_packet (slice_issue_packet[63:0]),
    .slice_wake         (slice_wake[0]),
    .ckpt_valid         (ckpt_valid[0]),
    .ckpt_warp          (ckpt_warp[2:0]),
    .ckpt_tag           (ckpt_tag[7:0]),
    .config_valid       (config_valid[0]),
    .config_address     (config_address[7:0]),
    .config_data        (config_data[31:0]),
    .ckpt_req           (ckpt_req[7:0]),
    .ckpt_pending       (ckpt_pending[7:0]),
    .rollback_flag      (rollback_flag[7:0]),
    .epoch              (epoch[7:0])
  );

  rf_issue_port u_port1 (
    .clk                (free_clk),
    .rst_n              (core_rst_n),
    .issue_valid        (issue_valid[1]),
    .issue_packet       (issue_packet[127:64]),
    .issue_ready        (slice_issue_ready[1]),
    .err_ue             (err_ue[15:8]),
    .ckpt_done_valid    (ckpt_done_valid[1]),
    .ckpt_done_warp     (ckpt_done_warp[5:3]),
    .low_space          (low_space[15:8]),
    .replay_update      (port_replay_update[1]),
    .replay_warp        (update_warp),
    .slice_issue_valid  (slice_issue_valid[1]),
    .slice_issue_packet (slice_issue_packet[127:64]),
    .slice_wake         (slice_wake[1]),
    .ckpt_valid         (ckpt_valid[1]),
    .ckpt_warp          (ckpt_warp[5:3]),
    .ckpt_tag           (ckpt_tag[15:8]),
    .config_valid       (config_valid[1]),
    .config_address     (config_address[15:8]),
    .config_data        (config_data[63:32]),
    .ckpt_req           (ckpt_req[15:8]),
    .ckpt_pending       (ckpt_pending[15:8]),
    .rollback_flag      (rollback_flag[15:8]),
    .epoch              (epoch[15:8])
  );

  rf_issue_port u_port2 (
    .clk                (free_clk),
    .rst_n              (core_rst_n),
    .issue_valid        (issue_valid[2]),
    .issue_packet       (issue_packet[191:128]),
    .issue_ready        (slice_issue_ready[2]),
    .err_ue             (err_ue[23:16]),
    .ckpt_done_valid    (ckpt_done_valid[2]),
    .ckpt_done_warp     (ckpt_done_warp[8:6]),
    .low_space          (low_space[23:16]),
    .replay_update      (port_replay_update[2]),
    .replay_warp        (update_warp),
    .slice_issue_valid  (slice_issue_valid[2]),
    .slice_issue_packet (slice_issue_packet[191:128]),
    .slice_wake         (slice_wake[2]),
    .ckpt_valid         (ckpt_valid[2]),
    .ckpt_warp          (ckpt_warp[8:6]),
    .ckpt_tag           (ckpt_tag[23:16]),
    .config_valid       (config_valid[2]),
    .config_address     (config_address[23:16]),
    .config_data        (config_data[95:64]),
    .ckpt_req           (ckpt_req[23:16]),
    .ckpt_pending       (ckpt_pending[23:16]),
    .rollback_flag      (rollback_flag[23:16]),
    .epoch              (epoch[23:16])
  );

  rf_issue_port u_port3 (
    .clk                (free_clk),
    .rst_n              (core_rst_n),
    .issue_valid        (issue_valid[3]),
    .issue_packet       (issue_packet[255:192]),
    .issue_ready        (slice_issue_ready[3]),
    .err_ue             (err_ue[31:24]),
    .ckpt_done_valid    (ckpt_done_valid[3]),
    .ckpt_done_warp     (ckpt_done_warp[11:9]),
    .low_space          (low_space[31:24]),
    .replay_update      (port_replay_update[3]),
    .replay_warp        (update_warp),
    .slice_issue_valid  (slice_issue_valid[3]),
    .slice_issue_packet (slice_issue_packet[255:192]),
    .slice_wake         (slice_wake[3]),
    .ckpt_valid         (ckpt_valid[3]),
    .ckpt_warp          (ckpt_warp[11:9]),
    .ckpt_tag           (ckpt_tag[31:24]),
    .config_valid       (config_valid[3]),
    .config_address     (config_address[31:24]),
    .config_data        (config_data[127:96]),
    .ckpt_req           (ckpt_req[31:24]),
    .ckpt_pending       (ckpt_pending[31:24]),
    .rollback_flag      (rollback_flag[31:24]),
    .epoch              (epoch[31:24])
  );

  // configuration and injection
  rf_config u_config (
    .clk            (config_clk),
    .rst_n          (core_rst_n),
    .config_valid   (config_valid),
    .config_address (config_address),
    .config_data    (config_data),
    .ckpt_reserve   (ckpt_reserve),
    .counter_clear  (counter_clear),
    .inject_write   (inject_write),
    .inject_data    (inject_data),
    .busy           (config_busy)
  );

  rf_inject_control u_inject (
    .clk          (config_clk),
    .rst_n        (core_rst_n),
    .inject_write (inject_write),
    .inject_data  (inject_data),
    .inj_arm      (inj_arm),
    .inj_disarm   (inj_disarm),
    .inj_class    (inj_class),
    .inj_warp     (inj_warp),
    .inj_reg      (inj_reg),
    .inj_beat     (inj_beat),
    .inj_lane     (inj_lane),
    .inj_bit_a    (inj_bit_a),
    .inj_bit_b    (inj_bit_b),
    .inj_double   (inj_double),
    .record_class (record_class),
    .record_warp  (record_warp),
    .record_reg   (record_reg),
    .record_beat  (record_beat),
    .busy         (inject_busy)
  );

  // checkpoint log
  rf_log_control u_log0 (
    .clk               (log_clk[0]),
    .rst_n             (core_rst_n),
    .log_valid         (log_valid[0]),
    .log_data          (log_data[311:0]),
    .log_warp          (log_warp[2:0]),
    .log_reg           (log_reg[3:0]),
    .log_beat          (log_beat[0]),
    .log_class         (log_class[1:0]),
    .log_mask          (log_mask[7:0]),
    .ckpt_valid        (ckpt_valid[0]),
    .ckpt_warp         (ckpt_warp[2:0]),
    .ckpt_tag          (ckpt_tag[7:0]),
    .ckpt_done_valid   (ckpt_done_valid[0]),
    .ckpt_done_warp    (ckpt_done_warp[2:0]),
    .ckpt_done_ok      (ckpt_done_ok[0]),
    .err_ue            (err_ue[7:0]),
    .ckpt_reserve      (ckpt_reserve),
    .marker_armed      (marker_armed[7:0]),
    .walk_start        (walk_start[0]),
    .walk_warp         (walk_warp),
    .walk_done         (walk_done[0]),
    .walk_fatal        (walk_fatal[0]),
    .walk_tag          (walk_tag[7:0]),
    .ctl_walk          (walk[0]),
    .ctl_release_valid (release_valid[0]),
    .ctl_release_warp  (release_warp[2:0]),
    .restore_valid     (restore_valid[0]),
    .restore_data      (restore_data[311:0]),
    .restore_warp      (restore_warp[2:0]),
    .restore_reg       (restore_reg[3:0]),
    .restore_beat      (restore_beat[0]),
    .restore_class     (restore_class[1:0]),
    .restore_mask      (restore_mask[7:0]),
    .low_space         (low_space[7:0]),
    .overflow_valid    (overflow_valid[0]),
    .overflow_warp     (overflow_warp[2:0]),
    .overflow_reg      (overflow_reg[3:0]),
    .overflow_beat     (overflow_beat[0]),
    .overflow_class    (overflow_class[1:0]),
    .busy              (log_busy[0])
  );

  rf_log_control u_log1 (
    .clk               (log_clk[1]),
    .rst_n             (core_rst_n),
    .log_valid         (log_valid[1]),
    .log_data          (log_data[623:312]),
    .log_warp          (log_warp[5:3]),
    .log_reg           (log_reg[7:4]),
    .log_beat          (log_beat[1]),
    .log_class         (log_class[3:2]),
    .log_mask          (log_mask[15:8]),
    .ckpt_valid        (ckpt_valid[1]),
    .ckpt_warp         (ckpt_warp[5:3]),
    .ckpt_tag          (ckpt_tag[15:8]),
    .ckpt_done_valid   (ckpt_done_valid[1]),
    .ckpt_done_warp    (ckpt_done_warp[5:3]),
    .ckpt_done_ok      (ckpt_done_ok[1]),
    .err_ue            (err_ue[15:8]),
    .ckpt_reserve      (ckpt_reserve),
    .marker_armed      (marker_armed[15:8]),
    .walk_start        (walk_start[1]),
    .walk_warp         (walk_warp),
    .walk_done         (walk_done[1]),
    .walk_fatal        (walk_fatal[1]),
    .walk_tag          (walk_tag[15:8]),
    .ctl_walk          (walk[1]),
    .ctl_release_valid (release_valid[1]),
    .ctl_release_warp  (release_warp[5:3]),
    .restore_valid     (restore_valid[1]),
    .restore_data      (restore_data[623:312]),
    .restore_warp      (restore_warp[5:3]),
    .restore_reg       (restore_reg[7:4]),
    .restore_beat      (restore_beat[1]),
    .restore_class     (restore_class[3:2]),
    .restore_mask      (restore_mask[15:8]),
    .low_space         (low_space[15:8]),
    .overflow_valid    (overflow_valid[1]),
    .overflow_warp     (overflow_warp[5:3]),
    .overflow_reg      (overflow_reg[7:4]),
    .overflow_beat     (overflow_beat[1]),
    .overflow_class    (overflow_class[3:2]),
    .busy              (log_busy[1])
  );

  rf_log_control u_log2 (
    .clk               (log_clk[2]),
    .rst_n             (core_rst_n),
    .log_valid         (log_valid[2]),
    .log_data          (log_data[935:624]),
    .log_warp          (log_warp[8:6]),
    .log_reg           (log_reg[11:8]),
    .log_beat          (log_beat[2]),
    .log_class         (log_class[5:4]),
    .log_mask          (log_mask[23:16]),
    .ckpt_valid        (ckpt_valid[2]),
    .ckpt_warp         (ckpt_warp[8:6]),
    .ckpt_tag          (ckpt_tag[23:16]),
    .ckpt_done_valid   (ckpt_done_valid[2]),
    .ckpt_done_warp    (ckpt_done_warp[8:6]),
    .ckpt_done_ok      (ckpt_done_ok[2]),
    .err_ue            (err_ue[23:16]),
    .ckpt_reserve      (ckpt_reserve),
    .marker_armed      (marker_armed[23:16]),
    .walk_start        (walk_start[2]),
    .walk_warp         (walk_warp),
    .walk_done         (walk_done[2]),
    .walk_fatal        (walk_fatal[2]),
    .walk_tag          (walk_tag[23:16]),
    .ctl_walk          (walk[2]),
    .ctl_release_valid (release_valid[2]),
    .ctl_release_warp  (release_warp[8:6]),
    .restore_valid     (restore_valid[2]),
    .restore_data      (restore_data[935:624]),
    .restore_warp      (restore_warp[8:6]),
    .restore_reg       (restore_reg[11:8]),
    .restore_beat      (restore_beat[2]),
    .restore_class     (restore_class[5:4]),
    .restore_mask      (restore_mask[23:16]),
    .low_space         (low_space[23:16]),
    .overflow_valid    (overflow_valid[2]),
    .overflow_warp     (overflow_warp[8:6]),
    .overflow_reg      (overflow_reg[11:8]),
    .overflow_beat     (overflow_beat[2]),
    .overflow_class    (overflow_class[5:4]),
    .busy              (log_busy[2])
  );

  rf_log_control u_log3 (
    .clk               (log_clk[3]),
    .rst_n             (core_rst_n),
    .log_valid         (log_valid[3]),
    .log_data          (log_data[1247:936]),
    .log_warp          (log_warp[11:9]),
    .log_reg           (log_reg[15:12]),
    .log_beat          (log_beat[3]),
    .log_class         (log_class[7:6]),
    .log_mask          (log_mask[31:24]),
    .ckpt_valid        (ckpt_valid[3]),
    .ckpt_warp         (ckpt_warp[11:9]),
    .ckpt_tag          (ckpt_tag[31:24]),
    .ckpt_done_valid   (ckpt_done_valid[3]),
    .ckpt_done_warp    (ckpt_done_warp[11:9]),
    .ckpt_done_ok      (ckpt_done_ok[3]),
    .err_ue            (err_ue[31:24]),
    .ckpt_reserve      (ckpt_reserve),
    .marker_armed      (marker_armed[31:24]),
    .walk_start        (walk_start[3]),
    .walk_warp         (walk_warp),
    .walk_done         (walk_done[3]),
    .walk_fatal        (walk_fatal[3]),
    .walk_tag          (walk_tag[31:24]),
    .ctl_walk          (walk[3]),
    .ctl_release_valid (release_valid[3]),
    .ctl_release_warp  (release_warp[11:9]),
    .restore_valid     (restore_valid[3]),
    .restore_data      (restore_data[1247:936]),
    .restore_warp      (restore_warp[11:9]),
    .restore_reg       (restore_reg[15:12]),
    .restore_beat      (restore_beat[3]),
    .restore_class     (restore_class[7:6]),
    .restore_mask      (restore_mask[31:24]),
    .low_space         (low_space[31:24]),
    .overflow_valid    (overflow_valid[3]),
    .overflow_warp     (overflow_warp[11:9]),
    .overflow_reg      (overflow_reg[15:12]),
    .overflow_beat     (overflow_beat[3]),
    .overflow_class    (overflow_class[7:6]),
    .busy              (log_busy[3])
  );

  // rollback sequencer
  rf_rollback u_rollback (
    .clk           (rollback_clk),
    .rst_n         (core_rst_n),
    .arrival       (rollback_arrival),
    .warp_busy     (warp_busy),
    .epoch         (epoch),
    .walk_start    (walk_start),
    .walk_warp     (walk_warp),
    .walk_done     (walk_done),
    .walk_fatal    (walk_fatal),
    .walk_tag      (walk_tag),
    .replay_update (replay_update),
    .update_slice  (update_slice),
    .update_warp   (update_warp),
    .replay_valid  (replay_valid),
    .replay_slice  (replay_slice),
    .replay_warp   (replay_warp),
    .replay_tag    (replay_tag),
    .replay_epoch  (replay_epoch),
    .replay_fatal  (replay_fatal),
    .busy          (rollback_busy)
  );

  // error log and safety report
  rf_error_log u_error_log (
    .clk            (report_clk),
    .rst_n          (core_rst_n),
    .err_valid      (err_valid),
    .err_kind       (err_kind),
    .err_warp       (err_warp),
    .err_reg        (err_reg),
    .err_beat       (err_beat),
    .err_class      (err_class),
    .err_ce_count   (err_ce_count),
    .overflow_valid (overflow_valid),
    .overflow_warp  (overflow_warp),
    .overflow_reg   (overflow_reg),
    .overflow_beat  (overflow_beat),
    .overflow_class (overflow_class),
    .inj_done       (inj_done),
    .inj_class      (record_class),
    .inj_warp       (record_warp),
    .inj_reg        (record_reg),
    .inj_beat       (record_beat),
    .replay_valid   (replay_valid),
    .replay_fatal   (replay_fatal),
    .replay_slice   (replay_slice),
    .replay_warp    (replay_warp),
    .counter_clear  (counter_clear),
    .record_valid   (record_valid),
    .record         (record),
    .record_taken   (record_taken),
    .event_now      (report_event),
    .busy           (report_busy)
  );

  rf_report_send u_report_send (
    .clk            (report_clk),
    .rst_n          (core_rst_n),
    .receiver_ready (safety_rst_n_core),
    .record_valid   (record_valid),
    .record         (record),
    .record_taken   (record_taken),
    .request        (report_request),
    .held_record    (held_record),
    .acknowledge    (report_acknowledge),
    .busy           (send_busy)
  );

  rf_report_receive u_report_receive (
    .clk           (safety_clk),
    .sync_rst_n    (safety_side_rst_n),
    .rst_n         (receiver_rst_n),
    .request       (report_request),
    .held_record   (held_record),
    .acknowledge   (report_acknowledge),
    .safety_valid  (safety_valid),
    .safety_record (safety_record),
    .safety_ready  (safety_ready)
  );

  // slices
  rf_slice u_slice0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[12:5]),
    .scan_out          (scan_out[12:5]),
    .issue_valid       (slice_issue_valid[0]),
    .issue_packet      (slice_issue_packet[63:0]),
    .issue_ready       (slice_issue_ready[0]),
    .ctl_wake          (slice_wake[0]),
    .ctl_ckpt_valid    (ckpt_valid[0]),
    .ctl_ckpt_warp     (ckpt_warp[2:0]),
    .ckpt_done_valid   (ckpt_done_valid[0]),
    .ckpt_done_warp    (ckpt_done_warp[2:0]),
    .ckpt_done_ok      (ckpt_done_ok[0]),
    .ctl_release_valid (release_valid[0]),
    .ctl_release_warp  (release_warp[2:0]),
    .ctl_release_fatal (walk_fatal[0]),
    .ctl_walk          (walk[0]),
    .warp_busy         (warp_busy[7:0]),
    .err_ue            (err_ue[7:0]),
    .err_valid         (err_valid[0]),
    .err_kind          (err_kind[1:0]),
    .err_warp          (err_warp[2:0]),
    .err_reg           (err_reg[3:0]),
    .err_beat          (err_beat[0]),
    .err_class         (err_class[1:0]),
    .err_ce_count      (err_ce_count[1:0]),
    .inj_arm           (inj_arm[0]),
    .inj_class         (inj_class),
    .inj_warp          (inj_warp),
    .inj_reg           (inj_reg),
    .inj_beat          (inj_beat),
    .inj_lane          (inj_lane),
    .inj_bit_a         (inj_bit_a),
    .inj_bit_b         (inj_bit_b),
    .inj_double        (inj_double),
    .inj_disarm        (inj_disarm[0]),
    .inj_done          (inj_done[0]),
    .log_valid         (log_valid[0]),
    .log_data          (log_data[311:0]),
    .log_warp          (log_warp[2:0]),
    .log_reg           (log_reg[3:0]),
    .log_beat          (log_beat[0]),
    .log_class         (log_class[1:0]),
    .log_mask          (log_mask[7:0]),
    .restore_valid     (restore_valid[0]),
    .restore_data      (restore_data[311:0]),
    .restore_warp      (restore_warp[2:0]),
    .restore_reg       (restore_reg[3:0]),
    .restore_beat      (restore_beat[0]),
    .restore_class     (restore_class[1:0]),
    .restore_mask      (restore_mask[7:0]),
    .disp_valid        (disp_valid[0]),
    .disp_data         (disp_data[767:0]),
    .disp_warp         (disp_warp[2:0]),
    .disp_beat         (disp_beat[0]),
    .disp_tag          (disp_tag[7:0]),
    .disp_dest_valid   (disp_dest_valid[0]),
    .disp_dest_class   (disp_dest_class[1:0]),
    .disp_dest_reg     (disp_dest_reg[3:0]),
    .disp_pred         (disp_pred[31:0]),
    .disp_addr         (disp_addr[31:0]),
    .disp_poison       (disp_poison[0]),
    .wb_alu_valid      (wb_alu_valid[0]),
    .wb_alu_ready      (wb_alu_ready[0]),
    .wb_alu_warp       (wb_alu_warp[2:0]),
    .wb_alu_reg        (wb_alu_reg[3:0]),
    .wb_alu_beat       (wb_alu_beat[0]),
    .wb_alu_class      (wb_alu_class[1:0]),
    .wb_alu_mask       (wb_alu_mask[7:0]),
    .wb_alu_data       (wb_alu_data[255:0]),
    .wb_ld_valid       (wb_ld_valid[0]),
    .wb_ld_ready       (wb_ld_ready[0]),
    .wb_ld_warp        (wb_ld_warp[2:0]),
    .wb_ld_reg         (wb_ld_reg[3:0]),
    .wb_ld_beat        (wb_ld_beat[0]),
    .wb_ld_class       (wb_ld_class[1:0]),
    .wb_ld_mask        (wb_ld_mask[7:0]),
    .wb_ld_data        (wb_ld_data[255:0])
  );

  rf_slice u_slice1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[20:13]),
    .scan_out          (scan_out[20:13]),
    .issue_valid       (slice_issue_valid[1]),
    .issue_packet      (slice_issue_packet[127:64]),
    .issue_ready       (slice_issue_ready[1]),
    .ctl_wake          (slice_wake[1]),
    .ctl_ckpt_valid    (ckpt_valid[1]),
    .ctl_ckpt_warp     (ckpt_warp[5:3]),
    .ckpt_done_valid   (ckpt_done_valid[1]),
    .ckpt_done_warp    (ckpt_done_warp[5:3]),
    .ckpt_done_ok      (ckpt_done_ok[1]),
    .ctl_release_valid (release_valid[1]),
    .ctl_release_warp  (release_warp[5:3]),
    .ctl_release_fatal (walk_fatal[1]),
    .ctl_walk          (walk[1]),
    .warp_busy         (warp_busy[15:8]),
    .err_ue            (err_ue[15:8]),
    .err_valid         (err_valid[1]),
    .err_kind          (err_kind[3:2]),
    .err_warp          (err_warp[5:3]),
    .err_reg           (err_reg[7:4]),
    .err_beat          (err_beat[1]),
    .err_class         (err_class[3:2]),
    .err_ce_count      (err_ce_count[3:2]),
    .inj_arm           (inj_arm[1]),
    .inj_class         (inj_class),
    .inj_warp          (inj_warp),
    .inj_reg           (inj_reg),
    .inj_beat          (inj_beat),
    .inj_lane          (inj_lane),
    .inj_bit_a         (inj_bit_a),
    .inj_bit_b         (inj_bit_b),
    .inj_double        (inj_double),
    .inj_disarm        (inj_disarm[1]),
    .inj_done          (inj_done[1]),
    .log_valid         (log_valid[1]),
    .log_data          (log_data[623:312]),
    .log_warp          (log_warp[5:3]),
    .log_reg           (log_reg[7:4]),
    .log_beat          (log_beat[1]),
    .log_class         (log_class[3:2]),
    .log_mask          (log_mask[15:8]),
    .restore_valid     (restore_valid[1]),
    .restore_data      (restore_data[623:312]),
    .restore_warp      (restore_warp[5:3]),
    .restore_reg       (restore_reg[7:4]),
    .restore_beat      (restore_beat[1]),
    .restore_class     (restore_class[3:2]),
    .restore_mask      (restore_mask[15:8]),
    .disp_valid        (disp_valid[1]),
    .disp_data         (disp_data[1535:768]),
    .disp_warp         (disp_warp[5:3]),
    .disp_beat         (disp_beat[1]),
    .disp_tag          (disp_tag[15:8]),
    .disp_dest_valid   (disp_dest_valid[1]),
    .disp_dest_class   (disp_dest_class[3:2]),
    .disp_dest_reg     (disp_dest_reg[7:4]),
    .disp_pred         (disp_pred[63:32]),
    .disp_addr         (disp_addr[63:32]),
    .disp_poison       (disp_poison[1]),
    .wb_alu_valid      (wb_alu_valid[1]),
    .wb_alu_ready      (wb_alu_ready[1]),
    .wb_alu_warp       (wb_alu_warp[5:3]),
    .wb_alu_reg        (wb_alu_reg[7:4]),
    .wb_alu_beat       (wb_alu_beat[1]),
    .wb_alu_class      (wb_alu_class[3:2]),
    .wb_alu_mask       (wb_alu_mask[15:8]),
    .wb_alu_data       (wb_alu_data[511:256]),
    .wb_ld_valid       (wb_ld_valid[1]),
    .wb_ld_ready       (wb_ld_ready[1]),
    .wb_ld_warp        (wb_ld_warp[5:3]),
    .wb_ld_reg         (wb_ld_reg[7:4]),
    .wb_ld_beat        (wb_ld_beat[1]),
    .wb_ld_class       (wb_ld_class[3:2]),
    .wb_ld_mask        (wb_ld_mask[15:8]),
    .wb_ld_data        (wb_ld_data[511:256])
  );

  rf_slice u_slice2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[28:21]),
    .scan_out          (scan_out[28:21]),
    .issue_valid       (slice_issue_valid[2]),
    .issue_packet      (slice_issue_packet[191:128]),
    .issue_ready       (slice_issue_ready[2]),
    .ctl_wake          (slice_wake[2]),
    .ctl_ckpt_valid    (ckpt_valid[2]),
    .ctl_ckpt_warp     (ckpt_warp[8:6]),
    .ckpt_done_valid   (ckpt_done_valid[2]),
    .ckpt_done_warp    (ckpt_done_warp[8:6]),
    .ckpt_done_ok      (ckpt_done_ok[2]),
    .ctl_release_valid (release_valid[2]),
    .ctl_release_warp  (release_warp[8:6]),
    .ctl_release_fatal (walk_fatal[2]),
    .ctl_walk          (walk[2]),
    .warp_busy         (warp_busy[23:16]),
    .err_ue            (err_ue[23:16]),
    .err_valid         (err_valid[2]),
    .err_kind          (err_kind[5:4]),
    .err_warp          (err_warp[8:6]),
    .err_reg           (err_reg[11:8]),
    .err_beat          (err_beat[2]),
    .err_class         (err_class[5:4]),
    .err_ce_count      (err_ce_count[5:4]),
    .inj_arm           (inj_arm[2]),
    .inj_class         (inj_class),
    .inj_warp          (inj_warp),
    .inj_reg           (inj_reg),
    .inj_beat          (inj_beat),
    .inj_lane          (inj_lane),
    .inj_bit_a         (inj_bit_a),
    .inj_bit_b         (inj_bit_b),
    .inj_double        (inj_double),
    .inj_disarm        (inj_disarm[2]),
    .inj_done          (inj_done[2]),
    .log_valid         (log_valid[2]),
    .log_data          (log_data[935:624]),
    .log_warp          (log_warp[8:6]),
    .log_reg           (log_reg[11:8]),
    .log_beat          (log_beat[2]),
    .log_class         (log_class[5:4]),
    .log_mask          (log_mask[23:16]),
    .restore_valid     (restore_valid[2]),
    .restore_data      (restore_data[935:624]),
    .restore_warp      (restore_warp[8:6]),
    .restore_reg       (restore_reg[11:8]),
    .restore_beat      (restore_beat[2]),
    .restore_class     (restore_class[5:4]),
    .restore_mask      (restore_mask[23:16]),
    .disp_valid        (disp_valid[2]),
    .disp_data         (disp_data[2303:1536]),
    .disp_warp         (disp_warp[8:6]),
    .disp_beat         (disp_beat[2]),
    .disp_tag          (disp_tag[23:16]),
    .disp_dest_valid   (disp_dest_valid[2]),
    .disp_dest_class   (disp_dest_class[5:4]),
    .disp_dest_reg     (disp_dest_reg[11:8]),
    .disp_pred         (disp_pred[95:64]),
    .disp_addr         (disp_addr[95:64]),
    .disp_poison       (disp_poison[2]),
    .wb_alu_valid      (wb_alu_valid[2]),
    .wb_alu_ready      (wb_alu_ready[2]),
    .wb_alu_warp       (wb_alu_warp[8:6]),
    .wb_alu_reg        (wb_alu_reg[11:8]),
    .wb_alu_beat       (wb_alu_beat[2]),
    .wb_alu_class      (wb_alu_class[5:4]),
    .wb_alu_mask       (wb_alu_mask[23:16]),
    .wb_alu_data       (wb_alu_data[767:512]),
    .wb_ld_valid       (wb_ld_valid[2]),
    .wb_ld_ready       (wb_ld_ready[2]),
    .wb_ld_warp        (wb_ld_warp[8:6]),
    .wb_ld_reg         (wb_ld_reg[11:8]),
    .wb_ld_beat        (wb_ld_beat[2]),
    .wb_ld_class       (wb_ld_class[5:4]),
    .wb_ld_mask        (wb_ld_mask[23:16]),
    .wb_ld_data        (wb_ld_data[767:512])
  );

  rf_slice u_slice3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[36:29]),
    .scan_out          (scan_out[36:29]),
    .issue_valid       (slice_issue_valid[3]),
    .issue_packet      (slice_issue_packet[255:192]),
    .issue_ready       (slice_issue_ready[3]),
    .ctl_wake          (slice_wake[3]),
    .ctl_ckpt_valid    (ckpt_valid[3]),
    .ctl_ckpt_warp     (ckpt_warp[11:9]),
    .ckpt_done_valid   (ckpt_done_valid[3]),
    .ckpt_done_warp    (ckpt_done_warp[11:9]),
    .ckpt_done_ok      (ckpt_done_ok[3]),
    .ctl_release_valid (release_valid[3]),
    .ctl_release_warp  (release_warp[11:9]),
    .ctl_release_fatal (walk_fatal[3]),
    .ctl_walk          (walk[3]),
    .warp_busy         (warp_busy[31:24]),
    .err_ue            (err_ue[31:24]),
    .err_valid         (err_valid[3]),
    .err_kind          (err_kind[7:6]),
    .err_warp          (err_warp[11:9]),
    .err_reg           (err_reg[15:12]),
    .err_beat          (err_beat[3]),
    .err_class         (err_class[7:6]),
    .err_ce_count      (err_ce_count[7:6]),
    .inj_arm           (inj_arm[3]),
    .inj_class         (inj_class),
    .inj_warp          (inj_warp),
    .inj_reg           (inj_reg),
    .inj_beat          (inj_beat),
    .inj_lane          (inj_lane),
    .inj_bit_a         (inj_bit_a),
    .inj_bit_b         (inj_bit_b),
    .inj_double        (inj_double),
    .inj_disarm        (inj_disarm[3]),
    .inj_done          (inj_done[3]),
    .log_valid         (log_valid[3]),
    .log_data          (log_data[1247:936]),
    .log_warp          (log_warp[11:9]),
    .log_reg           (log_reg[15:12]),
    .log_beat          (log_beat[3]),
    .log_class         (log_class[7:6]),
    .log_mask          (log_mask[31:24]),
    .restore_valid     (restore_valid[3]),
    .restore_data      (restore_data[1247:936]),
    .restore_warp      (restore_warp[11:9]),
    .restore_reg       (restore_reg[15:12]),
    .restore_beat      (restore_beat[3]),
    .restore_class     (restore_class[7:6]),
    .restore_mask      (restore_mask[31:24]),
    .disp_valid        (disp_valid[3]),
    .disp_data         (disp_data[3071:2304]),
    .disp_warp         (disp_warp[11:9]),
    .disp_beat         (disp_beat[3]),
    .disp_tag          (disp_tag[31:24]),
    .disp_dest_valid   (disp_dest_valid[3]),
    .disp_dest_class   (disp_dest_class[7:6]),
    .disp_dest_reg     (disp_dest_reg[15:12]),
    .disp_pred         (disp_pred[127:96]),
    .disp_addr         (disp_addr[127:96]),
    .disp_poison       (disp_poison[3]),
    .wb_alu_valid      (wb_alu_valid[3]),
    .wb_alu_ready      (wb_alu_ready[3]),
    .wb_alu_warp       (wb_alu_warp[11:9]),
    .wb_alu_reg        (wb_alu_reg[15:12]),
    .wb_alu_beat       (wb_alu_beat[3]),
    .wb_alu_class      (wb_alu_class[7:6]),
    .wb_alu_mask       (wb_alu_mask[31:24]),
    .wb_alu_data       (wb_alu_data[1023:768]),
    .wb_ld_valid       (wb_ld_valid[3]),
    .wb_ld_ready       (wb_ld_ready[3]),
    .wb_ld_warp        (wb_ld_warp[11:9]),
    .wb_ld_reg         (wb_ld_reg[15:12]),
    .wb_ld_beat        (wb_ld_beat[3]),
    .wb_ld_class       (wb_ld_class[7:6]),
    .wb_ld_mask        (wb_ld_mask[31:24]),
    .wb_ld_data        (wb_ld_data[1023:768])
  );

endmodule
