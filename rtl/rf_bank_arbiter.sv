module rf_bank_arbiter #(
  parameter int NUM_COLLECTORS = 2,
  parameter int NUM_REQUESTERS = NUM_COLLECTORS + 1
) (
  input  logic                                          clk,
  input  logic                                          reset,

  input  logic [NUM_REQUESTERS-1:0][1:0]                requester_request,
  input  logic [NUM_REQUESTERS-1:0][1:0][3:0]           requester_reg,
  input  logic [NUM_REQUESTERS-1:0][1:0][2:0]           requester_slots,
  input  logic [NUM_REQUESTERS-1:0][1:0]                requester_beat,
  input  logic [NUM_REQUESTERS-1:0][2:0]                requester_warp,
  input  logic [NUM_REQUESTERS-1:0][NUM_COLLECTORS-1:0] requester_target,
  input  logic [NUM_REQUESTERS-1:0][NUM_REQUESTERS-1:0] older,
  output logic [NUM_REQUESTERS-1:0][1:0]                requester_grant,

  input  logic                                          old_grant,
  input  logic                                          old_grant_bank,
  input  logic [6:0]                                    old_grant_row,

  input  logic [1:0]                                    check_request,
  input  logic [1:0][3:0]                               check_reg,
  input  logic [2:0]                                    check_warp,
  input  logic                                          check_urgent,
  output logic [1:0]                                    check_grant,

  output logic [1:0]                                    read_enable,
  output logic [1:0][6:0]                               read_row,

  output logic [1:0]                                    stage_operand,
  output logic [1:0]                                    stage_check,
  output logic [1:0][NUM_COLLECTORS-1:0]                stage_collector,
  output logic [1:0][2:0]                               stage_slots,
  output logic [1:0]                                    stage_beat,
  output logic [1:0][6:0]                               stage_row
);

  // Old-row reads go first, then a check read that has waited, then the
  // oldest requester.
  logic [1:0]                     operand_grant;
  logic [1:0][2:0]                operand_slots;
  logic [1:0]                     operand_beat;
  logic [1:0][6:0]                operand_row;
  logic [1:0][NUM_COLLECTORS-1:0] operand_target;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                      old_here;
    logic                      any_operand;
    logic [NUM_REQUESTERS-1:0]      bank_request;
    logic [NUM_REQUESTERS-1:0]      bank_pick;
    logic [NUM_REQUESTERS-1:0][3:0] bank_reg;
    logic [NUM_REQUESTERS-1:0][2:0] bank_slots;
    logic [NUM_REQUESTERS-1:0]      bank_beat;

    for (genvar c = 0; c < NUM_REQUESTERS; c++) begin : g_requester
      assign bank_request[c]          = requester_request[c][bank];
      assign bank_reg[c]              = requester_reg[c][bank];
      assign bank_slots[c]            = requester_slots[c][bank];
      assign bank_beat[c]             = requester_beat[c][bank];
      assign requester_grant[c][bank] = operand_grant[bank] && bank_pick[c];
    end

    assign old_here    = old_grant && old_grant_bank == bank;
    assign any_operand = |bank_request;

    always_comb begin
      for (int c = 0; c < NUM_REQUESTERS; c++) begin
        logic younger;
        younger = 1'b0;
        for (int j = 0; j < NUM_REQUESTERS; j++) begin
          logic [NUM_REQUESTERS-1:0] older_row;
          older_row = older[j];
          if (j != c && bank_request[j] && older_row[c]) begin
            younger = 1'b1;
          end
        end
        bank_pick[c] = bank_request[c] && !younger;
      end
    end

    always_comb begin
      logic [2:0]                slots;
      logic                      beat;
      logic [6:0]                row;
      logic [NUM_COLLECTORS-1:0] target;
      slots  = '0;
      beat   = 1'b0;
      row    = '0;
      target = '0;
      for (int c = 0; c < NUM_REQUESTERS; c++) begin
        slots  |= {3{bank_pick[c]}} & bank_slots[c];
        beat   |= bank_pick[c] & bank_beat[c];
        row    |= {7{bank_pick[c]}} & {requester_warp[c], bank_reg[c]};
        target |= {NUM_COLLECTORS{bank_pick[c]}} & requester_target[c];
      end
      operand_slots[bank]  = slots;
      operand_beat[bank]   = beat;
      operand_row[bank]    = row;
      operand_target[bank] = target;
    end

    assign check_grant[bank]   = !old_here && check_request[bank] && (check_urgent || !any_operand);
    assign operand_grant[bank] = !old_here && !check_grant[bank] && any_operand;
    assign read_enable[bank]   = old_here || check_grant[bank] || operand_grant[bank];
    assign read_row[bank]      = ({7{old_here}} & old_grant_row)
                               | ({7{check_grant[bank]}} & {check_warp, check_reg[bank]})
                               | ({7{operand_grant[bank]}} & operand_row[bank]);
  end

  // read stage, one cycle behind the grant
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_operand <= '0;
      stage_check   <= '0;
    end else begin
      stage_operand <= operand_grant;
      stage_check   <= check_grant;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_stage
    always_ff @(posedge clk) begin
      if (read_enable[bank]) begin
        stage_collector[bank] <= operand_grant[bank] ? operand_target[bank] : '0;
        stage_slots[bank]     <= operand_slots[bank];
        stage_beat[bank]      <= operand_beat[bank];
        stage_row[bank]       <= read_row[bank];
      end
    end
  end

endmodule
