module stap_qrd
  import stap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_start,
  input  logic [15:0] diag_load,

  input  logic        set_start,
  input  logic [6:0]  set_count,
  input  logic        set_half,
  input  logic [15:0] forget,
  input  logic [2:0]  scale,

  output logic        train_read,
  output logic        train_read_next,
  output logic        train_half,
  output logic [7:0]  train_address,
  input  logic [63:0] train_data,

  output logic        busy,
  output logic        busy_next,
  output logic        set_done,
  output logic        set_done_next,

  input  logic [2:0]  rs_row,
  input  logic [2:0]  rs_column,
  output logic [31:0] rs_data,
  output logic [16:0] rs_recip_mantissa,
  output logic [3:0]  rs_recip_exponent,
  output logic        rs_recip_zero
);

  localparam logic [15:0] FORGET_MIN = 16'hE000;
  localparam logic [15:0] FORGET_MAX = 16'hFF00;

  // set and frame copies
  logic [15:0] lambda;
  logic [15:0] diag;
  logic [2:0]  scale_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda     <= FORGET_MIN;
      diag       <= '0;
      scale_q    <= '0;
      train_half <= 1'b0;
    end else begin
      if (set_start) begin
        lambda     <= (forget < FORGET_MIN) ? FORGET_MIN : (forget > FORGET_MAX) ? FORGET_MAX : forget;
        scale_q    <= scale;
        train_half <= set_half;
      end
      if (frame_start)
        diag <= diag_load;
    end
  end

  // sqrt(lambda), two bits of radicand per cycle while the schedule fills
  logic [15:0] sqrt_lambda;
  logic [31:0] radicand;
  logic [16:0] remainder;
  logic [4:0]  root_steps;
  logic [18:0] remainder_next;
  logic [18:0] trial;

  assign remainder_next = {remainder, radicand[31:30]};
  assign trial          = {1'b0, sqrt_lambda, 2'b01};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sqrt_lambda <= '0;
      radicand    <= '0;
      remainder   <= '0;
      root_steps  <= '0;
    end else if (set_start) begin
      sqrt_lambda <= '0;
      radicand    <= {(forget < FORGET_MIN) ? FORGET_MIN : (forget > FORGET_MAX) ? FORGET_MAX : forget, 16'h0000};
      remainder   <= '0;
      root_steps  <= 5'd16;
    end else if (root_steps != 5'd0) begin
      radicand   <= radicand << 2;
      root_steps <= root_steps - 5'd1;
      if (remainder_next >= trial) begin
        remainder   <= 17'(remainder_next - trial);
        sqrt_lambda <= {sqrt_lambda[14:0], 1'b1};
      end else begin
        remainder   <= 17'(remainder_next);
        sqrt_lambda <= {sqrt_lambda[14:0], 1'b0};
      end
    end
  end

  // schedule
  logic       rotation_valid;
  logic [2:0] rotation_row;
  logic [2:0] rotation_column;
  logic       rotation_final;
  logic       slot_valid;
  op_kind_t   slot_kind;
  logic [2:0] slot_row;

  stap_qrd_sched u_sched (
    .clk             (clk),
    .rst_n           (rst_n),
    .abort           (frame_start),
    .start           (set_start),
    .count           (set_count),
    .rotation_valid  (rotation_valid),
    .rotation_row    (rotation_row),
    .rotation_column (rotation_column),
    .rotation_final  (rotation_final),
    .boundary_valid  (slot_valid),
    .boundary_kind   (slot_kind),
    .boundary_row    (slot_row),
    .train_read      (train_read),
    .train_read_next (train_read_next),
    .train_address   (train_address)
  );

  // row 0 input, rnd(sample, 3 + SCALE) formed as the shifted sample plus the first bit shifted out,
  // in two register stages between the training buffer and the array
  logic signed [15:0] train_shifted [4];
  logic [3:0]         train_round;
  logic [63:0]        train_sample;

  for (genvar part = 0; part < 4; part++) begin : g_train_part
    logic [2:0] part_scale;
    logic [7:0] round_bits;

    // Each part keeps its own copy of the set's SCALE, which is kept from merging, so that no one
    // flop drives all four shifters. The copy trails scale_q by a cycle, long before the first read.
    (* keep *)
    always_ff @(posedge clk) begin
      part_scale <= scale_q;
    end

    // the two low bits of every part are always shifted out, so they are left unread
    assign round_bits = train_data[16 * part + 2 +: 8];

    always_ff @(posedge clk) begin
      train_shifted[part] <= $signed(train_data[16 * part + 2 +: 14]) >>> (1 + part_scale);
      train_round[part]   <= round_bits[part_scale];
      train_sample[16 * part +: 16] <= train_shifted[part] + 16'(train_round[part]);
    end
  end

  // boundary operand
  logic        issue_valid;
  op_kind_t    issue_kind;
  logic [2:0]  issue_row;
  logic [31:0] issue_operand;
  logic [31:0] vector_operand;

  always_comb begin
    issue_valid = frame_start || slot_valid;
    issue_kind  = frame_start ? OP_RELOAD : slot_kind;
    issue_row   = frame_start ? 3'd0 : slot_row;
    if (slot_row == 3'd0)
      issue_operand = train_sample[63:32];
    else
      issue_operand = vector_operand;
  end

  // boundary processor and R store
  logic [2:0]         state_row;
  logic [2:0]         state_row_late;
  logic [31:0]        state_la;
  logic [16:0]        state_lr1;
  logic [16:0]        state_lr2;
  logic [31:0]        state_a;
  logic [3:0]         state_exponent;
  logic [16:0]        state_r;
  logic               la_write;
  logic [2:0]         la_row;
  logic [31:0]        la_value;
  logic               lr_write;
  logic [2:0]         lr_row;
  logic [16:0]        lr1_value;
  logic [16:0]        lr2_value;
  logic               update_write;
  logic               update_all;
  logic [2:0]         update_row;
  logic [31:0]        update_a;
  logic [16:0]        update_r;
  logic [16:0]        update_mantissa;
  logic [3:0]         update_exponent;
  logic               update_zero;
  logic               param_write_first;
  logic               param_write_second;
  logic [2:0]         param_row;
  logic [15:0]        param_c;
  logic [15:0]        param_cl;
  logic signed [15:0] param_sls_re;
  logic signed [15:0] param_sls_im;
  logic signed [15:0] param_s_re;
  logic signed [15:0] param_s_im;
  logic               boundary_idle;

  stap_boundary u_boundary (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .flush                 (frame_start),
    .lambda                (lambda),
    .sqrt_lambda           (sqrt_lambda),
    .diag_load             (diag),
    .issue_valid           (issue_valid),
    .issue_kind            (issue_kind),
    .issue_row             (issue_row),
    .issue_operand         (issue_operand),
    .state_row             (state_row),
    .state_row_late        (state_row_late),
    .state_la              (state_la),
    .state_lr1             (state_lr1),
    .state_lr2             (state_lr2),
    .state_a               (state_a),
    .state_exponent        (state_exponent),
    .state_r               (state_r),
    .la_write              (la_write),
    .la_row                (la_row),
    .la_value              (la_value),
    .lr_write              (lr_write),
    .lr_row                (lr_row),
    .lr1_value             (lr1_value),
    .lr2_value             (lr2_value),
    .update_write          (update_write),
    .update_all            (update_all),
    .update_row            (update_row),
    .update_a              (update_a),
    .update_r              (update_r),
    .update_mantissa       (update_mantissa),
    .update_exponent       (update_exponent),
    .update_zero           (update_zero),
    .rotation_write_first  (param_write_first),
    .rotation_write_second (param_write_second),
    .rotation_row          (param_row),
    .rotation_c            (param_c),
    .rotation_cl           (param_cl),
    .rotation_sls_re       (param_sls_re),
    .rotation_sls_im       (param_sls_im),
    .rotation_s_re         (param_s_re),
    .rotation_s_im         (param_s_im),
    .idle                  (boundary_idle)
  );

  logic [31:0] read_data;
  logic        write_valid;
  logic [2:0]  write_row;
  logic [2:0]  write_column;
  logic [31:0] write_data;
  logic        write_final;

  stap_rotator u_rotator (
    .clk                (clk),
    .rst_n              (rst_n),
    .flush              (frame_start),
    .issue_valid        (rotation_valid),
    .issue_row          (rotation_row),
    .issue_column       (rotation_column),
    .issue_final        (rotation_final),
    .train_sample       (train_sample),
    .read_data          (read_data),
    .write_valid        (write_valid),
    .write_row          (write_row),
    .write_column       (write_column),
    .write_data         (write_data),
    .write_final        (write_final),
    .param_write_first  (param_write_first),
    .param_write_second (param_write_second),
    .param_row          (param_row),
    .param_c            (param_c),
    .param_cl           (param_cl),
    .param_sls_re       (param_sls_re),
    .param_sls_im       (param_sls_im),
    .param_s_re         (param_s_re),
    .param_s_im         (param_s_im),
    .operand_row        (slot_row),
    .operand_data       (vector_operand)
  );

  stap_rstore u_rstore (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (frame_start),
    .read_valid        (rotation_valid),
    .read_row          (rotation_row),
    .read_column       (rotation_column),
    .read_data         (read_data),
    .write_valid       (write_valid && !frame_start),
    .write_row         (write_row),
    .write_column      (write_column),
    .write_data        (write_data),
    .state_row         (state_row),
    .state_row_late    (state_row_late),
    .state_la          (state_la),
    .state_lr1         (state_lr1),
    .state_lr2         (state_lr2),
    .state_a           (state_a),
    .state_exponent    (state_exponent),
    .state_r           (state_r),
    .la_write          (la_write && !frame_start),
    .la_row            (la_row),
    .la_value          (la_value),
    .lr_write          (lr_write && !frame_start),
    .lr_row            (lr_row),
    .lr1_value         (lr1_value),
    .lr2_value         (lr2_value),
    .update_write      (update_write && !frame_start),
    .update_all        (update_all),
    .update_row        (update_row),
    .update_a          (update_a),
    .update_r          (update_r),
    .update_mantissa   (update_mantissa),
    .update_exponent   (update_exponent),
    .update_zero       (update_zero),
    .rs_row            (rs_row),
    .rs_column         (rs_column),
    .rs_data           (rs_data),
    .rs_recip_mantissa (rs_recip_mantissa),
    .rs_recip_exponent (rs_recip_exponent),
    .rs_recip_zero     (rs_recip_zero)
  );

  // busy from the set or reload start until its last write, a reload until the boundary drains
  logic reloading;

  assign busy_next = frame_start || set_start || (busy && !set_done && !(reloading && boundary_idle));
  assign set_done_next = !frame_start && write_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      set_done  <= 1'b0;
      reloading <= 1'b0;
    end else if (frame_start) begin
      busy      <= 1'b1;
      set_done  <= 1'b0;
      reloading <= 1'b1;
    end else begin
      set_done <= write_final;
      if (set_start) begin
        busy <= 1'b1;
      end else if (set_done || (reloading && boundary_idle)) begin
        busy      <= 1'b0;
        reloading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(set_start && busy));
      assert (!(set_start && frame_start));
    end
  end

endmodule
