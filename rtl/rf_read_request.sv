module rf_read_request #(
  parameter int NUM_PENDING = 8
) (
  input  logic                        enable,
  input  logic [2:0]                  warp,
  input  logic [2:0][3:0]             source,
  input  logic [2:0][1:0]             requested,
  input  logic [NUM_PENDING-1:0]      pending_valid,
  input  logic [NUM_PENDING-1:0][7:0] pending_row,

  output logic [1:0]                  request,
  output logic [1:0][3:0]             request_reg,
  output logic [1:0][2:0]             request_slots,
  output logic [1:0]                  request_beat
);

  // hazard against rows with a write not yet in the bank
  logic [2:0][1:0] hazard;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [1:0] beats;
      beats = 2'b00;
      for (int e = 0; e < NUM_PENDING; e++) begin
        logic [7:0] row;
        row = pending_row[e];
        if (pending_valid[e] && row[7:1] == {warp, source[k]}) begin
          beats[row[0]] = 1'b1;
        end
      end
      hazard[k] = beats;
    end
  end

  // Beat 0 goes first, and slots with equal sources share one read.
  logic [2:0] source_low;

  for (genvar k = 0; k < 3; k++) begin : g_source_low
    assign source_low[k] = source[k][0];
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [2:0] need;
      logic [2:0] need_first;
      logic [2:0] chosen;
      logic [3:0] chosen_reg;
      logic [2:0] slots;
      for (int k = 0; k < 3; k++) begin
        logic [1:0] slot_requested;
        logic [1:0] slot_hazard;
        logic       beat;
        slot_requested = requested[k];
        slot_hazard    = hazard[k];
        beat           = source_low[k] ^ bank[0];
        need[k]        = enable && !slot_requested[beat] && !slot_hazard[beat];
        need_first[k]  = need[k] && !beat;
      end
      chosen = 3'b000;
      if (need_first[0]) begin
        chosen = 3'b001;
      end else if (need_first[1]) begin
        chosen = 3'b010;
      end else if (need_first[2]) begin
        chosen = 3'b100;
      end else if (need[0]) begin
        chosen = 3'b001;
      end else if (need[1]) begin
        chosen = 3'b010;
      end else if (need[2]) begin
        chosen = 3'b100;
      end
      chosen_reg = ({4{chosen[0]}} & source[0]) | ({4{chosen[1]}} & source[1]) | ({4{chosen[2]}} & source[2]);
      for (int k = 0; k < 3; k++) begin
        slots[k] = need[k] && source[k] == chosen_reg;
      end
      request[bank]       = |need;
      request_reg[bank]   = chosen_reg;
      request_beat[bank]  = chosen_reg[0] ^ bank[0];
      request_slots[bank] = slots;
    end
  end

endmodule
