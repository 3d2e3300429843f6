module rf_rollback (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] arrival,
  input  logic [31:0] warp_busy,
  input  logic [31:0] epoch,

  output logic [3:0]  walk_start,
  output logic [2:0]  walk_warp,
  input  logic [3:0]  walk_done,
  input  logic [3:0]  walk_fatal,
  input  logic [31:0] walk_tag,

  output logic        replay_update,
  output logic [1:0]  update_slice,
  output logic [2:0]  update_warp,

  output logic        replay_valid,
  output logic [1:0]  replay_slice,
  output logic [2:0]  replay_warp,
  output logic [7:0]  replay_tag,
  output logic        replay_epoch,
  output logic        replay_fatal,

  output logic        busy
);

  typedef enum logic [1:0] {
    StateIdle,
    StateDrain,
    StateWalk
  } state_t;

  logic [31:0]       waiting;
  logic [31:0]       pick;
  logic [4:0]        pick_index;
  logic              push;

  logic [31:0][4:0]  queue;
  logic [4:0]        write_pointer;
  logic [4:0]        read_pointer;
  logic [5:0]        count;
  logic              pop;

  state_t            state;
  logic [4:0]        current;
  logic [3:0]        walk_start_q;
  logic              done_now;

  logic              replay_valid_q;
  logic [1:0]        replay_slice_q;
  logic [2:0]        replay_warp_q;
  logic [7:0]        replay_tag_q;
  logic              replay_epoch_q;
  logic              replay_fatal_q;

  // request pick
  // Requests arrive from the top's free-branch register, a cycle after err_ue
  // of a warp whose flag was clear. They wait in a vector and enter the queue
  // one per cycle, lowest core warp first.
  always_comb begin
    pick_index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (waiting[i]) begin
        pick_index = 5'(i);
      end
    end
  end

  assign push = |waiting;
  assign pick = push ? (32'd1 << pick_index) : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= (waiting & ~pick) | arrival;
    end
  end

  // request queue
  assign pop = (state == StateIdle) & (count != 6'd0);

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= pick_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      count <= count + 6'(push) - 6'(pop);
    end
  end

  // one rollback at a time
  assign done_now = (state == StateWalk) & walk_done[current[4:3]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= StateIdle;
      current      <= '0;
      walk_start_q <= '0;
    end else begin
      walk_start_q <= '0;
      case (state)
        StateIdle: begin
          if (pop) begin
            current <= queue[read_pointer];
            state   <= StateDrain;
          end
        end
        StateDrain: begin
          if (!warp_busy[current]) begin
            walk_start_q[current[4:3]] <= 1'b1;
            state                      <= StateWalk;
          end
        end
        StateWalk: begin
          if (done_now) begin
            state <= StateIdle;
          end
        end
        default: begin
          state <= StateIdle;
        end
      endcase
    end
  end

  assign walk_start = walk_start_q;
  assign walk_warp  = current[2:0];

  // replay
  // The warp's epoch and flag change at the edge that raises replay_valid.
  assign replay_update = done_now;
  assign update_slice  = current[4:3];
  assign update_warp   = current[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid_q <= 1'b0;
      replay_slice_q <= '0;
      replay_warp_q  <= '0;
      replay_tag_q   <= '0;
      replay_epoch_q <= 1'b0;
      replay_fatal_q <= 1'b0;
    end else begin
      replay_valid_q <= done_now;
      if (done_now) begin
        replay_slice_q <= current[4:3];
        replay_warp_q  <= current[2:0];
        replay_tag_q   <= walk_tag[8*current[4:3] +: 8];
        replay_epoch_q <= ~epoch[current];
        replay_fatal_q <= walk_fatal[current[4:3]];
      end
    end
  end

  assign replay_valid = replay_valid_q;
  assign replay_slice = replay_slice_q;
  assign replay_warp  = replay_warp_q;
  assign replay_tag   = replay_tag_q;
  assign replay_epoch = replay_epoch_q;
  assign replay_fatal = replay_fatal_q;

  assign busy    = (state != StateIdle) | (count != 6'd0) | (|waiting) | replay_valid_q;

endmodule
