module rf_slice #(
  parameter int NUM_COLLECTORS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         issue_valid,
  input  logic [63:0]  issue_packet,
  output logic         issue_ready,
  input  logic         ctl_wake,

  input  logic         ctl_ckpt_valid,
  input  logic [2:0]   ctl_ckpt_warp,
  output logic         ckpt_done_valid,
  output logic [2:0]   ckpt_done_warp,
  output logic         ckpt_done_ok,
  input  logic         ctl_release_valid,
  input  logic [2:0]   ctl_release_warp,
  input  logic         ctl_release_fatal,
  input  logic         ctl_walk,
  output logic [7:0]   warp_busy,

  output logic [7:0]   err_ue,
  output logic         err_valid,
  output logic [1:0]   err_kind,
  output logic [2:0]   err_warp,
  output logic [3:0]   err_reg,
  output logic         err_beat,
  output logic [1:0]   err_class,
  output logic [1:0]   err_ce_count,

  input  logic         inj_arm,
  input  logic [1:0]   inj_class,
  input  logic [2:0]   inj_warp,
  input  logic [3:0]   inj_reg,
  input  logic         inj_beat,
  input  logic [2:0]   inj_lane,
  input  logic [5:0]   inj_bit_a,
  input  logic [5:0]   inj_bit_b,
  input  logic         inj_double,
  input  logic         inj_disarm,
  output logic         inj_done,

  output logic         log_valid,
  output logic [311:0] log_data,
  output logic [2:0]   log_warp,
  output logic [3:0]   log_reg,
  output logic         log_beat,
  output logic [1:0]   log_class,
  output logic [7:0]   log_mask,

  input  logic         restore_valid,
  input  logic [311:0] restore_data,
  input  logic [2:0]   restore_warp,
  input  logic [3:0]   restore_reg,
  input  logic         restore_beat,
  input  logic [1:0]   restore_class,
  input  logic [7:0]   restore_mask,

  output logic         disp_valid,
  output logic [767:0] disp_data,
  output logic [2:0]   disp_warp,
  output logic         disp_beat,
  output logic [7:0]   disp_tag,
  output logic         disp_dest_valid,
  output logic [1:0]   disp_dest_class,
  output logic [3:0]   disp_dest_reg,
  output logic [31:0]  disp_pred,
  output logic [31:0]  disp_addr,
  output logic         disp_poison,

  input  logic         wb_alu_valid,
  output logic         wb_alu_ready,
  input  logic [2:0]   wb_alu_warp,
  input  logic [3:0]   wb_alu_reg,
  input  logic         wb_alu_beat,
  input  logic [1:0]   wb_alu_class,
  input  logic [7:0]   wb_alu_mask,
  input  logic [255:0] wb_alu_data,

  input  logic         wb_ld_valid,
  output logic         wb_ld_ready,
  input  logic [2:0]   wb_ld_warp,
  input  logic [3:0]   wb_ld_reg,
  input  logic         wb_ld_beat,
  input  logic [1:0]   wb_ld_class,
  input  logic [7:0]   wb_ld_mask,
  input  logic [255:0] wb_ld_data
);

  localparam int NUM_PENDING = 9;

  // clock entry and local reset
  logic free_clk;
  logic gated_clk;
  logic reset;
  logic awake;
  logic gate_enable;

  rf_clock_gate u_free_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .gated_clk (free_clk)
  );

  rf_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge free_clk) begin
    reset <= !rst_n;
  end

  assign scan_out = '0;

  // collectors
  logic [NUM_COLLECTORS-1:0]                     allocate;
  logic [NUM_COLLECTORS-1:0]                     drop;
  logic [NUM_COLLECTORS-1:0]                     dispatch;
  logic [NUM_COLLECTORS-1:0][NUM_COLLECTORS-1:0] older;
  logic [NUM_COLLECTORS-1:0]                     collector_valid;
  logic [NUM_COLLECTORS-1:0]                     collector_valid_next;
  logic [NUM_COLLECTORS-1:0]                     collector_beat1_ready_next;
  logic [NUM_COLLECTORS-1:0][2:0]                collector_warp;
  logic [NUM_COLLECTORS-1:0][1:0]                collector_nsrc;
  logic [NUM_COLLECTORS-1:0]                     collector_dest_valid;
  logic [NUM_COLLECTORS-1:0][1:0]                collector_dest_class;
  logic [NUM_COLLECTORS-1:0][3:0]                collector_dest_reg;
  logic [NUM_COLLECTORS-1:0][7:0]                collector_tag;
  logic [NUM_COLLECTORS-1:0]                     collector_beat0_done;
  logic [NUM_COLLECTORS-1:0]                     collector_beat_ready;
  logic [NUM_COLLECTORS-1:0][1:0]                collector_poison;
  logic [NUM_COLLECTORS-1:0][2:0][255:0]         collector_slot_data;
  logic [NUM_COLLECTORS-1:0][1:0]                collector_request;
  logic [NUM_COLLECTORS-1:0][1:0][3:0]           collector_request_reg;
  logic [NUM_COLLECTORS-1:0][1:0][2:0]           collector_request_slots;
  logic [NUM_COLLECTORS-1:0][1:0]                collector_request_beat;
  logic [NUM_COLLECTORS-1:0][1:0]                collector_grant;
  logic                                          issue_credit;

  // banks and read stage
  logic [1:0]                      read_enable;
  logic [1:0][6:0]                 read_row;
  logic [1:0][319:0]               read_data;
  logic [1:0]                      write_enable;
  logic [1:0][6:0]                 write_row;
  logic [1:0][319:0]               write_data;
  logic [1:0][319:0]               write_mask;
  logic [1:0]                      stage_operand;
  logic [1:0]                      stage_check;
  logic [1:0]                      stage_decoded;
  logic [1:0][NUM_COLLECTORS-1:0]  stage_collector;
  logic [1:0][2:0]                 stage_slots;
  logic [1:0]                      stage_beat;
  logic [1:0][6:0]                 stage_row;
  logic [1:0][255:0]               decoded_data;
  logic [1:0][311:0]               corrected_codeword;
  logic [1:0][7:0]                 lane_corrected;
  logic [1:0][7:0]                 lane_uncorrectable;
  logic [1:0]                      row_corrected;
  logic [1:0]                      row_uncorrectable;

  // write path
  logic                            alu_accept;
  logic                            ld_accept;
  logic                            alu_port_valid;
  logic [2:0]                      alu_port_warp;
  logic                            alu_port_beat;
  logic [1:0]                      alu_port_class;
  logic [7:0]                      alu_port_mask;
  logic [255:0]                    alu_port_data;
  logic                            ld_port_valid;
  logic [2:0]                      ld_port_warp;
  logic                            ld_port_beat;
  logic [1:0]                      ld_port_class;
  logic [7:0]                      ld_port_mask;
  logic [255:0]                    ld_port_data;
  logic                            restore_q_valid;
  logic [1:0]                      restore_q_class;
  logic [2:0]                      restore_q_warp;
  logic                            restore_q_beat;
  logic [7:0]                      restore_q_mask;
  logic [39:0]                     restore_q_low_data;
  logic                            log_open;
  logic                            side_claim;
  logic [2:0]                      side_count_next;
  logic [1:0]                      correction_captured;
  logic [1:0]                      correction_valid;
  logic [1:0][6:0]                 correction_row;
  logic                            old_grant;
  logic                            old_grant_bank;
  logic [2:0]                      old_grant_warp;
  logic [3:0]                      old_grant_reg;
  logic                            old_grant_beat;
  logic [7:0]                      old_grant_mask;
  logic [1:0]                      flag_set;
  logic                            init_active;
  logic [NUM_PENDING-1:0]          pending_valid;
  logic [NUM_PENDING-1:0][7:0]     pending_row;
  logic [1:0]                      alu_count_next;
  logic [1:0]                      ld_count_next;
  logic [7:0]                      write_warp_in_flight;
  logic [7:0]                      log_warp_in_flight;
  logic                            write_active;
  logic                            log_active;

  // predicates, injection, checkpoint, errors
  logic                            alu_log_valid;
  logic [39:0]                     alu_log_data;
  logic                            ld_log_valid;
  logic [39:0]                     ld_log_data;
  logic [2:0]                      pred_read_warp;
  logic                            pred_read_beat;
  logic [31:0]                     pred_read_bits;
  logic [31:0]                     addr_read_value;
  logic [7:0][1:0]                 pred_parity_error;
  logic [7:0]                      addr_parity_error;
  logic                            inj_armed;
  logic [1:0]                      inj_armed_class;
  logic [2:0]                      inj_armed_warp;
  logic [3:0]                      inj_armed_reg;
  logic                            inj_armed_beat;
  logic [2:0]                      inj_armed_lane;
  logic [38:0]                     inj_flip;
  logic                            inj_fire_data;
  logic                            inj_fire_pred;
  logic [1:0]                      check_request;
  logic [1:0][3:0]                 check_reg;
  logic [2:0]                      check_warp;
  logic                            check_urgent;
  logic [1:0]                      check_grant;
  logic [7:0]                      check_busy;
  logic                            check_parity_valid;
  logic [2:0]                      check_parity_warp;
  logic                            check_parity_beat;
  logic [1:0]                      check_parity_class;
  logic                            checkpoint_active;
  logic                            dispatch_parity_valid;
  logic [2:0]                      dispatch_parity_warp;
  logic                            dispatch_parity_beat;
  logic [1:0]                      dispatch_parity_class;
  logic [7:0]                      dropped;
  logic                            error_active;
  logic [7:0]                      writes_in_flight;
  logic                            count_high;
  logic                            status_active;

  // issue register and collectors
  logic                                          issue_held;
  logic                                          issue_loaded;
  logic [31:0]                                   issue_instruction;
  logic [NUM_COLLECTORS-1:0]                     issue_target;
  logic [2:0][1:0]                               allocate_requested;
  logic                                          issue_discard;
  logic [1:0]                                    issue_request;
  logic [1:0][3:0]                               issue_request_reg;
  logic [1:0][2:0]                               issue_request_slots;
  logic [1:0]                                    issue_request_beat;
  logic [1:0]                                    issue_grant;

  rf_issue_stage #(
    .NUM_COLLECTORS (NUM_COLLECTORS),
    .NUM_PENDING    (NUM_PENDING)
  ) u_issue_stage (
    .clk                        (gated_clk),
    .reset                      (reset),
    .issue_valid                (issue_valid),
    .issue_instruction          (issue_packet[60:29]),
    .dropped                    (dropped),
    .issue_ready                (issue_ready),
    .pending_valid              (pending_valid),
    .pending_row                (pending_row),
    .request                    (issue_request),
    .request_reg                (issue_request_reg),
    .request_slots              (issue_request_slots),
    .request_beat               (issue_request_beat),
    .grant                      (issue_grant),
    .collector_valid            (collector_valid),
    .collector_valid_next       (collector_valid_next),
    .collector_beat1_ready_next (collector_beat1_ready_next),
    .collector_beat0_done       (collector_beat0_done),
    .collector_warp             (collector_warp),
    .held                       (issue_held),
    .loaded                     (issue_loaded),
    .instruction                (issue_instruction),
    .target                     (issue_target),
    .allocate                   (allocate),
    .allocate_requested         (allocate_requested),
    .discard                    (issue_discard),
    .drop                       (drop),
    .older                      (older),
    .issue_credit               (issue_credit)
  );

  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_collector
    logic [1:0] load;

    assign load[0] = stage_operand[0] && stage_collector[0][c];
    assign load[1] = stage_operand[1] && stage_collector[1][c];

    rf_collector #(
      .NUM_PENDING (NUM_PENDING)
    ) u_collector (
      .clk                (gated_clk),
      .reset              (reset),
      .allocate           (allocate[c]),
      .instruction        (issue_instruction),
      .allocate_requested (allocate_requested),
      .drop               (drop[c]),
      .dispatch           (dispatch[c]),
      .pending_valid      (pending_valid),
      .pending_row        (pending_row),
      .request            (collector_request[c]),
      .request_reg        (collector_request_reg[c]),
      .request_slots      (collector_request_slots[c]),
      .request_beat       (collector_request_beat[c]),
      .grant              (collector_grant[c]),
      .load               (load),
      .load_slots         (stage_slots),
      .load_beat          (stage_beat),
      .bank_a_data        (decoded_data[0]),
      .bank_b_data        (decoded_data[1]),
      .bank_uncorrectable (row_uncorrectable),
      .valid              (collector_valid[c]),
      .valid_next         (collector_valid_next[c]),
      .beat1_ready_next   (collector_beat1_ready_next[c]),
      .warp               (collector_warp[c]),
      .nsrc               (collector_nsrc[c]),
      .dest_valid         (collector_dest_valid[c]),
      .dest_class         (collector_dest_class[c]),
      .dest_reg           (collector_dest_reg[c]),
      .tag                (collector_tag[c]),
      .beat0_done         (collector_beat0_done[c]),
      .beat_ready         (collector_beat_ready[c]),
      .poison             (collector_poison[c]),
      .slot_data          (collector_slot_data[c])
    );
  end

  // bank read arbitration
  localparam int NUM_REQUESTERS = NUM_COLLECTORS + 1;

  logic [NUM_REQUESTERS-1:0][1:0]                requester_request;
  logic [NUM_REQUESTERS-1:0][1:0][3:0]           requester_reg;
  logic [NUM_REQUESTERS-1:0][1:0][2:0]           requester_slots;
  logic [NUM_REQUESTERS-1:0][1:0]                requester_beat;
  logic [NUM_REQUESTERS-1:0][2:0]                requester_warp;
  logic [NUM_REQUESTERS-1:0][NUM_COLLECTORS-1:0] requester_target;
  logic [NUM_REQUESTERS-1:0][NUM_REQUESTERS-1:0] requester_older;
  logic [NUM_REQUESTERS-1:0][1:0]                requester_grant;

  for (genvar i = 0; i < NUM_REQUESTERS; i++) begin : g_requester_older
    for (genvar j = 0; j < NUM_REQUESTERS; j++) begin : g_column
      if (i < NUM_COLLECTORS && j < NUM_COLLECTORS) begin : g_collectors
        assign requester_older[i][j] = older[i][j];
      end else begin : g_issue
        assign requester_older[i][j] = i < NUM_COLLECTORS && j == NUM_COLLECTORS;
      end
    end
  end

  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_requester
    assign requester_request[c] = collector_request[c];
    assign requester_reg[c]     = collector_request_reg[c];
    assign requester_slots[c]   = collector_request_slots[c];
    assign requester_beat[c]    = collector_request_beat[c];
    assign requester_warp[c]    = collector_warp[c];
    assign requester_target[c]  = NUM_COLLECTORS'(1) << c;
    assign collector_grant[c]   = requester_grant[c];
  end

  assign requester_request[NUM_COLLECTORS] = issue_request;
  assign requester_reg[NUM_COLLECTORS]     = issue_request_reg;
  assign requester_slots[NUM_COLLECTORS]   = issue_request_slots;
  assign requester_beat[NUM_COLLECTORS]    = issue_request_beat;
  assign requester_warp[NUM_COLLECTORS]    = issue_instruction[31:29];
  assign requester_target[NUM_COLLECTORS]  = issue_target;
  assign issue_grant                       = requester_grant[NUM_COLLECTORS];

  rf_bank_arbiter #(
    .NUM_COLLECTORS (NUM_COLLECTORS)
  ) u_bank_arbiter (
    .clk               (gated_clk),
    .reset             (reset),
    .requester_request (requester_request),
    .requester_reg     (requester_reg),
    .requester_slots   (requester_slots),
    .requester_beat    (requester_beat),
    .requester_warp    (requester_warp),
    .requester_target  (requester_target),
    .older             (requester_older),
    .requester_grant   (requester_grant),
    .old_grant         (old_grant),
    .old_grant_bank    (old_grant_bank),
    .old_grant_row     ({old_grant_warp, old_grant_reg}),
    .check_request     (check_request),
    .check_reg         (check_reg),
    .check_warp        (check_warp),
    .check_urgent      (check_urgent),
    .check_grant       (check_grant),
    .read_enable       (read_enable),
    .read_row          (read_row),
    .stage_operand     (stage_operand),
    .stage_check       (stage_check),
    .stage_collector   (stage_collector),
    .stage_slots       (stage_slots),
    .stage_beat        (stage_beat),
    .stage_row         (stage_row)
  );

  // banks
  rf_bank u_bank_a (
    .clk          (gated_clk),
    .read_enable  (read_enable[0]),
    .read_row     (read_row[0]),
    .read_data    (read_data[0]),
    .write_enable (write_enable[0]),
    .write_row    (write_row[0]),
    .write_data   (write_data[0]),
    .write_mask   (write_mask[0])
  );

  rf_bank u_bank_b (
    .clk          (gated_clk),
    .read_enable  (read_enable[1]),
    .read_row     (read_row[1]),
    .read_data    (read_data[1]),
    .write_enable (write_enable[1]),
    .write_row    (write_row[1]),
    .write_data   (write_data[1]),
    .write_mask   (write_mask[1])
  );

  // read decode
  for (genvar bank = 0; bank < 2; bank++) begin : g_decode
    rf_row_decode u_row_decode (
      .codeword           (read_data[bank][311:0]),
      .data               (decoded_data[bank]),
      .corrected_codeword (corrected_codeword[bank]),
      .lane_corrected     (lane_corrected[bank]),
      .lane_uncorrectable (lane_uncorrectable[bank])
    );

    assign row_corrected[bank]     = |lane_corrected[bank];
    assign row_uncorrectable[bank] = |lane_uncorrectable[bank];
  end

  assign stage_decoded = stage_operand | stage_check;

  // dispatch
  rf_dispatch #(
    .NUM_COLLECTORS (NUM_COLLECTORS)
  ) u_dispatch (
    .clk                  (gated_clk),
    .reset                (reset),
    .collector_valid      (collector_valid),
    .collector_warp       (collector_warp),
    .collector_nsrc       (collector_nsrc),
    .collector_dest_valid (collector_dest_valid),
    .collector_dest_class (collector_dest_class),
    .collector_dest_reg   (collector_dest_reg),
    .collector_tag        (collector_tag),
    .collector_beat0_done (collector_beat0_done),
    .collector_beat_ready (collector_beat_ready),
    .collector_poison     (collector_poison),
    .collector_slot_data  (collector_slot_data),
    .older                (older),
    .dropped              (dropped),
    .pred_read_warp       (pred_read_warp),
    .pred_read_beat       (pred_read_beat),
    .pred_read_bits       (pred_read_bits),
    .addr_read_value      (addr_read_value),
    .pred_parity_error    (pred_parity_error),
    .addr_parity_error    (addr_parity_error),
    .dispatch             (dispatch),
    .disp_valid           (disp_valid),
    .disp_data            (disp_data),
    .disp_warp            (disp_warp),
    .disp_beat            (disp_beat),
    .disp_tag             (disp_tag),
    .disp_dest_valid      (disp_dest_valid),
    .disp_dest_class      (disp_dest_class),
    .disp_dest_reg        (disp_dest_reg),
    .disp_pred            (disp_pred),
    .disp_addr            (disp_addr),
    .disp_poison          (disp_poison),
    .parity_event_valid   (dispatch_parity_valid),
    .parity_event_warp    (dispatch_parity_warp),
    .parity_event_beat    (dispatch_parity_beat),
    .parity_event_class   (dispatch_parity_class)
  );

  // write path
  assign alu_accept = wb_alu_valid && wb_alu_ready;
  assign ld_accept  = wb_ld_valid && wb_ld_ready;

  rf_write_path u_write_path (
    .clk                      (gated_clk),
    .reset                    (reset),
    .alu_accept               (alu_accept),
    .wb_alu_warp              (wb_alu_warp),
    .wb_alu_reg               (wb_alu_reg),
    .wb_alu_beat              (wb_alu_beat),
    .wb_alu_class             (wb_alu_class),
    .wb_alu_mask              (wb_alu_mask),
    .wb_alu_data              (wb_alu_data),
    .ld_accept                (ld_accept),
    .wb_ld_warp               (wb_ld_warp),
    .wb_ld_reg                (wb_ld_reg),
    .wb_ld_beat               (wb_ld_beat),
    .wb_ld_class              (wb_ld_class),
    .wb_ld_mask               (wb_ld_mask),
    .wb_ld_data               (wb_ld_data),
    .alu_port_valid           (alu_port_valid),
    .alu_port_warp            (alu_port_warp),
    .alu_port_beat            (alu_port_beat),
    .alu_port_class           (alu_port_class),
    .alu_port_mask            (alu_port_mask),
    .alu_port_data            (alu_port_data),
    .ld_port_valid            (ld_port_valid),
    .ld_port_warp             (ld_port_warp),
    .ld_port_beat             (ld_port_beat),
    .ld_port_class            (ld_port_class),
    .ld_port_mask             (ld_port_mask),
    .ld_port_data             (ld_port_data),
    .restore_valid            (restore_valid),
    .restore_data             (restore_data),
    .restore_warp             (restore_warp),
    .restore_reg              (restore_reg),
    .restore_beat             (restore_beat),
    .restore_class            (restore_class),
    .restore_mask             (restore_mask),
    .restore_q_valid          (restore_q_valid),
    .restore_q_class          (restore_q_class),
    .restore_q_warp           (restore_q_warp),
    .restore_q_beat           (restore_q_beat),
    .restore_q_mask           (restore_q_mask),
    .restore_q_low_data       (restore_q_low_data),
    .log_open                 (log_open),
    .side_claim               (side_claim),
    .stage_decoded            (stage_decoded),
    .stage_row                (stage_row),
    .stage_corrected_codeword (corrected_codeword),
    .stage_lane_corrected     (lane_corrected),
    .stage_lane_uncorrectable (lane_uncorrectable),
    .correction_captured      (correction_captured),
    .correction_valid         (correction_valid),
    .correction_row           (correction_row),
    .inj_armed                (inj_armed),
    .inj_class                (inj_armed_class),
    .inj_warp                 (inj_armed_warp),
    .inj_reg                  (inj_armed_reg),
    .inj_beat                 (inj_armed_beat),
    .inj_lane                 (inj_armed_lane),
    .inj_flip                 (inj_flip),
    .inj_fire                 (inj_fire_data),
    .old_grant                (old_grant),
    .old_grant_bank           (old_grant_bank),
    .old_grant_warp           (old_grant_warp),
    .old_grant_reg            (old_grant_reg),
    .old_grant_beat           (old_grant_beat),
    .old_grant_mask           (old_grant_mask),
    .write_enable             (write_enable),
    .write_row                (write_row),
    .write_data               (write_data),
    .write_mask               (write_mask),
    .flag_set                 (flag_set),
    .init_active              (init_active),
    .pending_valid            (pending_valid),
    .pending_row              (pending_row),
    .alu_count_next           (alu_count_next),
    .ld_count_next            (ld_count_next),
    .warp_in_flight           (write_warp_in_flight),
    .active                   (write_active)
  );

  rf_pred_file u_pred_file (
    .clk               (gated_clk),
    .reset             (reset),
    .alu_valid         (alu_port_valid),
    .alu_class         (alu_port_class),
    .alu_warp          (alu_port_warp),
    .alu_beat          (alu_port_beat),
    .alu_mask          (alu_port_mask),
    .alu_data          (alu_port_data),
    .ld_valid          (ld_port_valid),
    .ld_class          (ld_port_class),
    .ld_warp           (ld_port_warp),
    .ld_beat           (ld_port_beat),
    .ld_mask           (ld_port_mask),
    .ld_data           (ld_port_data),
    .restore_valid     (restore_q_valid),
    .restore_class     (restore_q_class),
    .restore_warp      (restore_q_warp),
    .restore_beat      (restore_q_beat),
    .restore_mask      (restore_q_mask),
    .restore_data      (restore_q_low_data),
    .ctl_release_valid (ctl_release_valid),
    .ctl_release_warp  (ctl_release_warp),
    .ctl_release_fatal (ctl_release_fatal),
    .inj_armed         (inj_armed),
    .inj_class         (inj_armed_class),
    .inj_warp          (inj_armed_warp),
    .inj_beat          (inj_armed_beat),
    .inj_lane          (inj_armed_lane),
    .inj_flip          (inj_flip[32:0]),
    .inj_fire          (inj_fire_pred),
    .alu_log_valid     (alu_log_valid),
    .alu_log_data      (alu_log_data),
    .ld_log_valid      (ld_log_valid),
    .ld_log_data       (ld_log_data),
    .read_warp         (pred_read_warp),
    .read_beat         (pred_read_beat),
    .read_pred         (pred_read_bits),
    .read_addr         (addr_read_value),
    .pred_parity_error (pred_parity_error),
    .addr_parity_error (addr_parity_error)
  );

  rf_log_queue u_log_queue (
    .clk             (gated_clk),
    .reset           (reset),
    .ctl_walk        (ctl_walk),
    .old_grant       (old_grant),
    .old_grant_bank  (old_grant_bank),
    .old_grant_warp  (old_grant_warp),
    .old_grant_reg   (old_grant_reg),
    .old_grant_beat  (old_grant_beat),
    .old_grant_mask  (old_grant_mask),
    .bank_a_raw      (read_data[0][311:0]),
    .bank_b_raw      (read_data[1][311:0]),
    .alu_push        (alu_log_valid),
    .alu_push_data   (alu_log_data),
    .alu_push_warp   (alu_port_warp),
    .alu_push_beat   (alu_port_beat),
    .alu_push_class  (alu_port_class),
    .alu_push_mask   (alu_port_mask),
    .ld_push         (ld_log_valid),
    .ld_push_data    (ld_log_data),
    .ld_push_warp    (ld_port_warp),
    .ld_push_beat    (ld_port_beat),
    .ld_push_class   (ld_port_class),
    .ld_push_mask    (ld_port_mask),
    .log_open        (log_open),
    .side_claim      (side_claim),
    .side_count_next (side_count_next),
    .warp_in_flight  (log_warp_in_flight),
    .active          (log_active),
    .log_valid       (log_valid),
    .log_data        (log_data),
    .log_warp        (log_warp),
    .log_reg         (log_reg),
    .log_beat        (log_beat),
    .log_class       (log_class),
    .log_mask        (log_mask)
  );

  rf_inject u_inject (
    .clk         (gated_clk),
    .reset       (reset),
    .inj_arm     (inj_arm),
    .inj_class   (inj_class),
    .inj_warp    (inj_warp),
    .inj_reg     (inj_reg),
    .inj_beat    (inj_beat),
    .inj_lane    (inj_lane),
    .inj_bit_a   (inj_bit_a),
    .inj_bit_b   (inj_bit_b),
    .inj_double  (inj_double),
    .inj_disarm  (inj_disarm),
    .fire        (inj_fire_data || inj_fire_pred),
    .armed       (inj_armed),
    .armed_class (inj_armed_class),
    .armed_warp  (inj_armed_warp),
    .armed_reg   (inj_armed_reg),
    .armed_beat  (inj_armed_beat),
    .armed_lane  (inj_armed_lane),
    .flip        (inj_flip),
    .inj_done    (inj_done)
  );

  // warps with an instruction not fully dispatched
  // A checkpoint must not pass an earlier instruction without destination,
  // which a later rollback would otherwise skip.
  logic [7:0] undispatched;

  always_comb begin
    undispatched = '0;
    if (issue_held) begin
      undispatched[issue_instruction[31:29]] = 1'b1;
    end
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      if (collector_valid[c]) begin
        undispatched[collector_warp[c]] = 1'b1;
      end
    end
  end

  // checkpoint check
  rf_checkpoint u_checkpoint (
    .clk                 (gated_clk),
    .reset               (reset),
    .ctl_ckpt_valid      (ctl_ckpt_valid),
    .ctl_ckpt_warp       (ctl_ckpt_warp),
    .ctl_release_valid   (ctl_release_valid),
    .ctl_release_warp    (ctl_release_warp),
    .ctl_release_fatal   (ctl_release_fatal),
    .dropped             (dropped),
    .writes_in_flight    (writes_in_flight),
    .flag_set            (flag_set),
    .write_row           (write_row),
    .stage_decoded       (stage_decoded),
    .stage_check         (stage_check),
    .stage_row           (stage_row),
    .stage_uncorrectable (row_uncorrectable),
    .stage_corrected     (row_corrected),
    .correction_captured (correction_captured),
    .check_grant         (check_grant),
    .correction_valid    (correction_valid),
    .correction_row      (correction_row),
    .pred_parity_error   (pred_parity_error),
    .addr_parity_error   (addr_parity_error),
    .check_request       (check_request),
    .check_reg           (check_reg),
    .check_warp          (check_warp),
    .check_urgent        (check_urgent),
    .check_busy          (check_busy),
    .ckpt_done_valid     (ckpt_done_valid),
    .ckpt_done_warp      (ckpt_done_warp),
    .ckpt_done_ok        (ckpt_done_ok),
    .parity_event_valid  (check_parity_valid),
    .parity_event_warp   (check_parity_warp),
    .parity_event_beat   (check_parity_beat),
    .parity_event_class  (check_parity_class),
    .active              (checkpoint_active)
  );

  // errors and rollback state
  rf_error_report u_error_report (
    .clk                   (gated_clk),
    .reset                 (reset),
    .stage_decoded         (stage_decoded),
    .stage_row             (stage_row),
    .stage_uncorrectable   (row_uncorrectable),
    .stage_corrected       (row_corrected),
    .dispatch_parity_valid (dispatch_parity_valid),
    .dispatch_parity_warp  (dispatch_parity_warp),
    .dispatch_parity_beat  (dispatch_parity_beat),
    .dispatch_parity_class (dispatch_parity_class),
    .check_parity_valid    (check_parity_valid),
    .check_parity_warp     (check_parity_warp),
    .check_parity_beat     (check_parity_beat),
    .check_parity_class    (check_parity_class),
    .ctl_release_valid     (ctl_release_valid),
    .ctl_release_warp      (ctl_release_warp),
    .dropped               (dropped),
    .err_ue                (err_ue),
    .err_valid             (err_valid),
    .err_kind              (err_kind),
    .err_warp              (err_warp),
    .err_reg               (err_reg),
    .err_beat              (err_beat),
    .err_class             (err_class),
    .err_ce_count          (err_ce_count),
    .active                (error_active)
  );

  rf_warp_status #(
    .NUM_COLLECTORS (NUM_COLLECTORS)
  ) u_warp_status (
    .clk                  (gated_clk),
    .reset                (reset),
    .loaded               (issue_loaded),
    .loaded_dest_valid    (issue_instruction[14]),
    .loaded_warp          (issue_instruction[31:29]),
    .discard              (issue_discard),
    .discard_dest_valid   (issue_instruction[14]),
    .discard_warp         (issue_instruction[31:29]),
    .drop                 (drop),
    .collector_dest_valid (collector_dest_valid),
    .collector_warp       (collector_warp),
    .alu_port_valid       (alu_port_valid),
    .alu_port_warp        (alu_port_warp),
    .ld_port_valid        (ld_port_valid),
    .ld_port_warp         (ld_port_warp),
    .pipeline_in_flight   (write_warp_in_flight | log_warp_in_flight),
    .check_busy           (check_busy),
    .undispatched         (undispatched),
    .writes_in_flight     (writes_in_flight),
    .count_high           (count_high),
    .warp_busy            (warp_busy),
    .active               (status_active)
  );

  // Root gate enable. Control inputs that a gated register takes at the next
  // edge open the gate at once, and a high writeback ready keeps it open. The
  // slice's own work and a waiting writeback reach the enable through a
  // register on the free branch, which keeps the wide OR of the slice's state
  // off the gate's short clock path. The gate so closes one cycle after the
  // work ends.
  logic busy;
  logic work_held;
  logic alu_queue_credit;
  logic ld_queue_credit;
  logic side_credit;
  logic [2:0] side_push_accepted;

  assign busy = issue_held || |collector_valid || |stage_operand || |stage_check
             || disp_valid || dispatch_parity_valid || inj_done || write_active
             || log_active || checkpoint_active || error_active || status_active;

  assign awake = reset || busy || ctl_wake || ctl_ckpt_valid || ctl_release_valid || inj_arm || inj_disarm
              || restore_valid || wb_alu_valid || wb_ld_valid;

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      work_held <= 1'b1;
    end else begin
      work_held <= awake;
    end
  end

  assign gate_enable = reset || work_held || ctl_wake || ctl_ckpt_valid || ctl_release_valid || inj_arm || inj_disarm
                    || restore_valid || wb_alu_ready || wb_ld_ready;

  // ready registers on the free branch
  function automatic logic side_entry(input logic [1:0] class_code, input logic beat, input logic lane0);
    return class_code == 2'd1 || (class_code == 2'd2 && !beat && lane0);
  endfunction

  assign side_push_accepted = 3'(alu_accept && side_entry(wb_alu_class, wb_alu_beat, wb_alu_mask[0]))
                            + 3'(ld_accept && side_entry(wb_ld_class, wb_ld_beat, wb_ld_mask[0]));
  assign side_credit        = side_count_next + side_push_accepted <= 3'd2;
  assign alu_queue_credit   = 2'(alu_count_next) + 2'(alu_accept && wb_alu_class == 2'd0) <= 2'd1;
  assign ld_queue_credit    = 2'(ld_count_next) + 2'(ld_accept && wb_ld_class == 2'd0) <= 2'd1;

  // The ready registers take rst_n directly, so that ready is low in every
  // cycle in which the registered reset holds the slice.
  always_ff @(posedge free_clk) begin
    if (reset || !rst_n) begin
      issue_ready  <= 1'b0;
      wb_alu_ready <= 1'b0;
      wb_ld_ready  <= 1'b0;
    end else begin
      issue_ready  <= !init_active && issue_credit && !count_high;
      wb_alu_ready <= !init_active && awake && alu_queue_credit && side_credit;
      wb_ld_ready  <= !init_active && awake && ld_queue_credit && side_credit;
    end
  end

endmodule
