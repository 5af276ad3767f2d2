module stap_qrd_sched
  import stap_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       abort,
  input  logic       start,
  input  logic [6:0] count,

  output logic       rotation_valid,
  output logic [2:0] rotation_row,
  output logic [2:0] rotation_column,
  output logic       rotation_final,

  output logic       boundary_valid,
  output op_kind_t   boundary_kind,
  output logic [2:0] boundary_row,

  output logic       train_read,
  output logic       train_read_next,
  output logic [7:0] train_address
);

  // the counters run TRAIN_READ_LATENCY + 2 cycles ahead of the rotator issue. A period holds the
  // row groups in circle order, and row i works on snapshot period - GROUP_LAG[i].
  // Boundary slot s serves row SLOT_ROW[s] for snapshot period - SLOT_LAG[row],
  // and the free slots ahead of the first updates form lambda a, sqrt(lambda) r
  // and lambda r for rows 0 to 6 in turn.
  localparam int STEP   = (ROT_MULTS == 4) ? 3 : 2;
  localparam int PERIOD = 28 * STEP;
  localparam int SLOT   = 4 * STEP;

  typedef int table_t [7];

  localparam table_t ORDER      = (ROT_MULTS == 4) ? '{0, 6, 1, 4, 2, 5, 3} : '{0, 6, 1, 3, 2, 5, 4};
  localparam table_t GROUP_LAG  = (ROT_MULTS == 4) ? '{0, 0, 0, 0, 1, 1, 2} : '{0, 0, 0, 1, 1, 2, 3};
  localparam table_t SLOT_ROW   = (ROT_MULTS == 4) ? '{6, 1, 4, 2, 5, 3, 0} : '{1, 3, 2, 5, 4, 0, 6};
  localparam table_t SLOT_LAG   = (ROT_MULTS == 4) ? '{-1, 0, 0, 0, 1, 1, 2} : '{-1, 0, 0, 1, 1, 2, 2};
  localparam int START_PHASE    = (ROT_MULTS == 4) ? 24 : 28;
  localparam int START_POSITION = (ROT_MULTS == 4) ? 2 : 3;
  localparam int START_SLOT     = (ROT_MULTS == 4) ? 1 : 2;
  localparam int START_SLOT_AGE = (ROT_MULTS == 4) ? 10 : 5;
  localparam int ROTATION_DELAY = TRAIN_READ_LATENCY + 1;
  localparam int BOUNDARY_DELAY = TRAIN_READ_LATENCY;

  logic              running;
  logic [6:0]        phase;
  logic signed [8:0] period;
  logic [2:0]        position;
  logic [2:0]        index;
  logic [1:0]        step;
  logic [3:0]        slot_age;
  logic [2:0]        slot;
  logic [2:0]        preform_row;
  logic [6:0]        count_q;

  // events of this cycle
  logic              rotation_event;
  logic [2:0]        rotation_event_row;
  logic [2:0]        rotation_event_column;
  logic signed [8:0] rotation_snapshot;
  logic              rotation_event_final;
  logic              group_done;

  logic              slot_event;
  logic [2:0]        slot_event_row;
  logic signed [8:0] slot_snapshot;
  logic              update_event;
  logic              preform_event;

  function automatic logic in_set(input logic signed [8:0] snapshot, input logic [6:0] limit);
    return snapshot >= 0 && snapshot < $signed({2'b00, limit});
  endfunction

  function automatic logic [1:0] channel_of(input logic [2:0] column);
    // x = [cur1, cur2, cur3, prev0, prev1, prev2, prev3 | cur0]
    case (column)
      3'd0, 3'd4: return 2'd1;
      3'd1, 3'd5: return 2'd2;
      3'd2, 3'd6: return 2'd3;
      default:    return 2'd0;
    endcase
  endfunction

  always_comb begin
    rotation_event_row    = 3'(ORDER[position]);
    rotation_event_column = rotation_event_row + 3'd1 + index;
    rotation_snapshot     = period - 9'(GROUP_LAG[rotation_event_row]);
    rotation_event        = running && step == 2'd0 && in_set(rotation_snapshot, count_q);
    rotation_event_final  = rotation_event && rotation_event_row == 3'd6
                            && rotation_snapshot == $signed({2'b00, count_q}) - 9'sd1;
    group_done            = rotation_event_column == 3'd7;

    slot_event     = running && slot_age == 4'd0;
    slot_event_row = 3'(SLOT_ROW[slot]);
    slot_snapshot  = period - 9'(SLOT_LAG[slot_event_row]);
    update_event   = slot_event && in_set(slot_snapshot, count_q);
    preform_event  = slot_event && !update_event && preform_row != 3'd7;
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      phase       <= '0;
      period      <= '0;
      position    <= '0;
      index       <= '0;
      step        <= '0;
      slot_age    <= '0;
      slot        <= '0;
      preform_row <= '0;
      count_q     <= '0;
    end else if (abort) begin
      running <= 1'b0;
    end else if (start) begin
      running     <= 1'b1;
      phase       <= 7'(START_PHASE);
      period      <= -9'sd1;
      position    <= 3'(START_POSITION);
      index       <= '0;
      step        <= '0;
      slot_age    <= 4'(START_SLOT_AGE);
      slot        <= 3'(START_SLOT);
      preform_row <= '0;
      count_q     <= count;
    end else if (running) begin
      if (rotation_event_final)
        running <= 1'b0;

      if (phase == 7'(PERIOD - 1)) begin
        phase  <= '0;
        period <= period + 9'sd1;
      end else begin
        phase <= phase + 7'd1;
      end

      if (step == 2'(STEP - 1)) begin
        step <= '0;
        if (group_done) begin
          index    <= '0;
          position <= (position == 3'd6) ? 3'd0 : position + 3'd1;
        end else begin
          index <= index + 3'd1;
        end
      end else begin
        step <= step + 2'd1;
      end

      if (slot_age == 4'(SLOT - 1)) begin
        slot_age <= '0;
        slot     <= (slot == 3'd6) ? 3'd0 : slot + 3'd1;
      end else begin
        slot_age <= slot_age + 4'd1;
      end

      if (preform_event)
        preform_row <= preform_row + 3'd1;
    end
  end

  // delay lines up to issue
  logic       train_read_request;
  logic       rotation_valid_d   [ROTATION_DELAY];
  logic [2:0] rotation_row_d     [ROTATION_DELAY];
  logic [2:0] rotation_column_d  [ROTATION_DELAY];
  logic       rotation_final_d   [ROTATION_DELAY];
  logic [1:0][5:0] rotation_snapshot_d;
  logic       boundary_valid_d   [BOUNDARY_DELAY];
  op_kind_t   boundary_kind_d    [BOUNDARY_DELAY];
  logic [2:0] boundary_row_d     [BOUNDARY_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < ROTATION_DELAY; k++)
        rotation_valid_d[k] <= 1'b0;
      for (int k = 0; k < BOUNDARY_DELAY; k++)
        boundary_valid_d[k] <= 1'b0;
      rotation_valid <= 1'b0;
      boundary_valid <= 1'b0;
      train_read     <= 1'b0;
    end else if (abort) begin
      for (int k = 0; k < ROTATION_DELAY; k++)
        rotation_valid_d[k] <= 1'b0;
      for (int k = 0; k < BOUNDARY_DELAY; k++)
        boundary_valid_d[k] <= 1'b0;
      rotation_valid <= 1'b0;
      boundary_valid <= 1'b0;
      train_read     <= 1'b0;
    end else begin
      rotation_valid_d[0] <= rotation_event;
      for (int k = 1; k < ROTATION_DELAY; k++)
        rotation_valid_d[k] <= rotation_valid_d[k-1];
      rotation_valid      <= rotation_valid_d[ROTATION_DELAY-1];
      boundary_valid_d[0] <= update_event || preform_event;
      for (int k = 1; k < BOUNDARY_DELAY; k++)
        boundary_valid_d[k] <= boundary_valid_d[k-1];
      boundary_valid      <= boundary_valid_d[BOUNDARY_DELAY-1];
      train_read          <= train_read_request;
    end
  end

  assign train_read_request = (update_event && slot_event_row == 3'd0) || (rotation_valid_d[1] && rotation_row_d[1] == 3'd0);
  assign train_read_next = !abort && train_read_request;

  always_ff @(posedge clk) begin
    rotation_row_d[0]      <= rotation_event_row;
    rotation_column_d[0]   <= rotation_event_column;
    rotation_final_d[0]    <= rotation_event_final;
    rotation_snapshot_d[0] <= rotation_snapshot[5:0];
    rotation_snapshot_d[1] <= rotation_snapshot_d[0];
    for (int k = 1; k < ROTATION_DELAY; k++) begin
      rotation_row_d[k]    <= rotation_row_d[k-1];
      rotation_column_d[k] <= rotation_column_d[k-1];
      rotation_final_d[k]  <= rotation_final_d[k-1];
    end
    rotation_row    <= rotation_row_d[ROTATION_DELAY-1];
    rotation_column <= rotation_column_d[ROTATION_DELAY-1];
    rotation_final  <= rotation_final_d[ROTATION_DELAY-1];

    boundary_kind_d[0] <= update_event ? OP_UPDATE : OP_PREFORM;
    boundary_row_d[0]  <= update_event ? slot_event_row : preform_row;
    for (int k = 1; k < BOUNDARY_DELAY; k++) begin
      boundary_kind_d[k] <= boundary_kind_d[k-1];
      boundary_row_d[k]  <= boundary_row_d[k-1];
    end
    boundary_kind      <= boundary_kind_d[BOUNDARY_DELAY-1];
    boundary_row       <= boundary_row_d[BOUNDARY_DELAY-1];

    // row 0 reads, requested at the boundary slot event and two cycles after a rotation event,
    // so that the word arrives as the array takes it
    if (update_event && slot_event_row == 3'd0)
      train_address <= {slot_snapshot[5:0], channel_of(3'd0)};
    else
      train_address <= {rotation_snapshot_d[1], channel_of(rotation_column_d[1])};
  end

  always_ff @(posedge clk) begin
    if (rst_n && !abort)
      assert (!(update_event && slot_event_row == 3'd0 && rotation_valid_d[1] && rotation_row_d[1] == 3'd0));
  end

endmodule
