module qrd_miter
  import stap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic [15:0] diag_load,
  input  logic        set_start,
  input  logic        extra_start,
  input  logic [6:0]  set_count,
  input  logic        set_half,
  input  logic [15:0] forget,
  input  logic [2:0]  scale,
  input  logic [63:0] train_data,
  input  logic [63:0] other_data,
  input  logic [2:0]  rs_row,
  input  logic [2:0]  rs_column
);

  // the original never starts a set together with a frame start, the mutant may add one there
  logic mutant_set_start;

  assign mutant_set_start = set_start || (frame_start && extra_start);

  always_comb begin
    assume (!(set_start && frame_start));
  end

  // for the copy whose busy_next is held high no set start is added
`ifdef BUSY_NEXT
  always_comb begin
    assume (!extra_start);
  end
`endif

  logic        train_read        [2];
  logic        train_read_next   [2];
  logic        train_half        [2];
  logic [7:0]  train_address     [2];
  logic        busy              [2];
  logic        busy_next         [2];
  logic        set_done          [2];
  logic        set_done_next     [2];
  logic [31:0] rs_data           [2];
  logic [16:0] rs_recip_mantissa [2];
  logic [3:0]  rs_recip_exponent [2];
  logic        rs_recip_zero     [2];

  // The copies are apart from an added set start up to the next set start of the original. Only
  // then can the set copies and the square root differ. settle counts the cycles since then. A
  // reset that comes before the training buffer has caught up sets them apart again, because the
  // buffer's half select then waits for the next set start.
  logic       apart = 1'b0;
  logic [3:0] quiet = 4'd15;
  logic [3:0] settle;

  always_ff @(posedge clk) begin
    if (set_start)
      apart <= 1'b0;
    else if ((frame_start && extra_start) || (!rst_n && settle <= 4'd3))
      apart <= 1'b1;
    if (apart)
      quiet <= 4'd1;
    else if (quiet != 4'd15)
      quiet <= quiet + 4'd1;
  end

  assign settle = apart ? 4'd0 : quiet;

  // The training buffer's read data follows the training half three edges late, so the second
  // copy takes free data while the copies are apart and for three cycles after.
  logic [63:0] mutant_data;

  assign mutant_data = (settle <= 4'd3) ? other_data : train_data;

  stap_qrd original (
    .clk(clk), .rst_n(rst_n), .frame_start(frame_start), .diag_load(diag_load),
    .set_start(set_start), .set_count(set_count), .set_half(set_half), .forget(forget), .scale(scale),
    .train_read(train_read[0]), .train_read_next(train_read_next[0]), .train_half(train_half[0]),
    .train_address(train_address[0]), .train_data(train_data),
    .busy(busy[0]), .busy_next(busy_next[0]), .set_done(set_done[0]), .set_done_next(set_done_next[0]),
    .rs_row(rs_row), .rs_column(rs_column), .rs_data(rs_data[0]),
    .rs_recip_mantissa(rs_recip_mantissa[0]), .rs_recip_exponent(rs_recip_exponent[0]), .rs_recip_zero(rs_recip_zero[0])
  );

`ifdef PATCHED
  stap_qrd_mutant mutant (
`else
  stap_qrd mutant (
`endif
    .clk(clk), .rst_n(rst_n), .frame_start(frame_start), .diag_load(diag_load),
    .set_start(mutant_set_start), .set_count(set_count), .set_half(set_half), .forget(forget), .scale(scale),
    .train_read(train_read[1]), .train_read_next(train_read_next[1]), .train_half(train_half[1]),
    .train_address(train_address[1]), .train_data(mutant_data),
    .busy(busy[1]), .busy_next(busy_next[1]), .set_done(set_done[1]), .set_done_next(set_done_next[1]),
    .rs_row(rs_row), .rs_column(rs_column), .rs_data(rs_data[1]),
    .rs_recip_mantissa(rs_recip_mantissa[1]), .rs_recip_exponent(rs_recip_exponent[1]), .rs_recip_zero(rs_recip_zero[1])
  );

  // one power-up state for both copies, reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // set copies and square root
  logic same_set;

  assign same_set = original.lambda == mutant.lambda
                 && original.scale_q == mutant.scale_q
                 && original.train_half == mutant.train_half
                 && original.sqrt_lambda == mutant.sqrt_lambda
                 && original.radicand == mutant.radicand
                 && original.remainder == mutant.remainder
                 && original.root_steps == mutant.root_steps;

  logic same_part_scale;
  logic same_shifted;
  logic same_sample;

  assign same_part_scale = original.g_train_part[0].part_scale == mutant.g_train_part[0].part_scale
                        && original.g_train_part[1].part_scale == mutant.g_train_part[1].part_scale
                        && original.g_train_part[2].part_scale == mutant.g_train_part[2].part_scale
                        && original.g_train_part[3].part_scale == mutant.g_train_part[3].part_scale;
  assign same_shifted = original.train_shifted == mutant.train_shifted
                     && original.train_round == mutant.train_round;
  assign same_sample = original.train_sample == mutant.train_sample;

  // array control and schedule
  logic same_control;

  assign same_control = original.diag == mutant.diag
                     && original.busy == mutant.busy
                     && original.set_done == mutant.set_done
                     && original.reloading == mutant.reloading
                     && original.u_sched.running == mutant.u_sched.running
                     && original.u_sched.phase == mutant.u_sched.phase
                     && original.u_sched.period == mutant.u_sched.period
                     && original.u_sched.position == mutant.u_sched.position
                     && original.u_sched.index == mutant.u_sched.index
                     && original.u_sched.step == mutant.u_sched.step
                     && original.u_sched.slot_age == mutant.u_sched.slot_age
                     && original.u_sched.slot == mutant.u_sched.slot
                     && original.u_sched.preform_row == mutant.u_sched.preform_row
                     && original.u_sched.count_q == mutant.u_sched.count_q
                     && original.u_sched.rotation_valid_d == mutant.u_sched.rotation_valid_d
                     && original.u_sched.rotation_row_d == mutant.u_sched.rotation_row_d
                     && original.u_sched.rotation_column_d == mutant.u_sched.rotation_column_d
                     && original.u_sched.rotation_final_d == mutant.u_sched.rotation_final_d
                     && original.u_sched.rotation_snapshot_d == mutant.u_sched.rotation_snapshot_d
                     && original.u_sched.boundary_valid_d == mutant.u_sched.boundary_valid_d
                     && original.u_sched.boundary_kind_d == mutant.u_sched.boundary_kind_d
                     && original.u_sched.boundary_row_d == mutant.u_sched.boundary_row_d
                     && original.u_sched.rotation_valid == mutant.u_sched.rotation_valid
                     && original.u_sched.rotation_row == mutant.u_sched.rotation_row
                     && original.u_sched.rotation_column == mutant.u_sched.rotation_column
                     && original.u_sched.rotation_final == mutant.u_sched.rotation_final
                     && original.u_sched.boundary_valid == mutant.u_sched.boundary_valid
                     && original.u_sched.boundary_kind == mutant.u_sched.boundary_kind
                     && original.u_sched.boundary_row == mutant.u_sched.boundary_row
                     && original.u_sched.train_read == mutant.u_sched.train_read
                     && original.u_sched.train_address == mutant.u_sched.train_address;

  // boundary processor, its operand registers apart
  logic same_boundary;

  assign same_boundary = original.u_boundary.valid == mutant.u_boundary.valid
                      && original.u_boundary.kind0 == mutant.u_boundary.kind0
                      && original.u_boundary.kind1 == mutant.u_boundary.kind1
                      && original.u_boundary.kind2 == mutant.u_boundary.kind2
                      && original.u_boundary.row0 == mutant.u_boundary.row0
                      && original.u_boundary.row1 == mutant.u_boundary.row1
                      && original.u_boundary.row2 == mutant.u_boundary.row2
                      && original.u_boundary.stamp0 == mutant.u_boundary.stamp0
                      && original.u_boundary.stamp1 == mutant.u_boundary.stamp1
                      && original.u_boundary.stamp_counter == mutant.u_boundary.stamp_counter
                      && original.u_boundary.la_q == mutant.u_boundary.la_q
                      && original.u_boundary.sum_a == mutant.u_boundary.sum_a
                      && original.u_boundary.a_norm == mutant.u_boundary.a_norm
                      && original.u_boundary.zero_norm == mutant.u_boundary.zero_norm
                      && original.u_boundary.exponent_norm == mutant.u_boundary.exponent_norm
                      && original.u_boundary.mantissa_norm == mutant.u_boundary.mantissa_norm
                      && original.u_boundary.a_late == mutant.u_boundary.a_late
                      && original.u_boundary.zero_late == mutant.u_boundary.zero_late
                      && original.u_boundary.exponent_late == mutant.u_boundary.exponent_late
                      && original.u_boundary.xl_re == mutant.u_boundary.xl_re
                      && original.u_boundary.xl_im == mutant.u_boundary.xl_im
                      && original.u_boundary.y_q == mutant.u_boundary.y_q
                      && original.u_boundary.r_new == mutant.u_boundary.r_new
                      && original.u_boundary.lr1_state == mutant.u_boundary.lr1_state
                      && original.u_boundary.lr2_state == mutant.u_boundary.lr2_state
                      && original.u_boundary.exponent_state == mutant.u_boundary.exponent_state
                      && original.u_boundary.round_params == mutant.u_boundary.round_params
                      && original.u_boundary.shift_params == mutant.u_boundary.shift_params
                      && original.u_boundary.round_diagonal == mutant.u_boundary.round_diagonal
                      && original.u_boundary.shift_diagonal == mutant.u_boundary.shift_diagonal
                      && original.u_boundary.op_go == mutant.u_boundary.op_go
                      && original.u_boundary.op_a == mutant.u_boundary.op_a
                      && original.u_boundary.op_b == mutant.u_boundary.op_b
                      && original.u_boundary.op_square == mutant.u_boundary.op_square
                      && original.u_boundary.part_go == mutant.u_boundary.part_go
                      && original.u_boundary.part_lo == mutant.u_boundary.part_lo
                      && original.u_boundary.part_hi == mutant.u_boundary.part_hi
                      && original.u_boundary.product == mutant.u_boundary.product;

  logic same_operand;
  logic same_operand_late;

  assign same_operand = original.u_boundary.operand_re0 == mutant.u_boundary.operand_re0
                     && original.u_boundary.operand_im0 == mutant.u_boundary.operand_im0;
  assign same_operand_late = original.u_boundary.operand_re1 == mutant.u_boundary.operand_re1
                          && original.u_boundary.operand_im1 == mutant.u_boundary.operand_im1;

  // rotator
  logic same_rotator;
  logic [55:0] vector_same;

  for (genvar i = 1; i < 7; i++) begin : g_row
    for (genvar j = i; j < 8; j++) begin : g_column
      logic select_same;

      if (j > i) begin : g_select
        assign select_same = original.u_rotator.g_select_row[i].g_select_column[j].g_entry.select
                          == mutant.u_rotator.g_select_row[i].g_select_column[j].g_entry.select;
      end else begin : g_diagonal
        assign select_same = 1'b1;
      end

      assign vector_same[8 * i + j] = select_same
        && original.u_rotator.g_vector_row[i].g_vector_column[j].g_entry.entry
        == mutant.u_rotator.g_vector_row[i].g_vector_column[j].g_entry.entry;
    end

    for (genvar j = 0; j < i; j++) begin : g_unused
      assign vector_same[8 * i + j] = 1'b1;
    end
  end

  assign vector_same[7:0] = '1;

  assign same_rotator = original.u_rotator.valid == mutant.u_rotator.valid
                     && original.u_rotator.row == mutant.u_rotator.row
                     && original.u_rotator.column == mutant.u_rotator.column
                     && original.u_rotator.final_op == mutant.u_rotator.final_op
                     && original.u_rotator.queue_c == mutant.u_rotator.queue_c
                     && original.u_rotator.queue_cl == mutant.u_rotator.queue_cl
                     && original.u_rotator.queue_sls_re == mutant.u_rotator.queue_sls_re
                     && original.u_rotator.queue_sls_im == mutant.u_rotator.queue_sls_im
                     && original.u_rotator.queue_s_re == mutant.u_rotator.queue_s_re
                     && original.u_rotator.queue_s_im == mutant.u_rotator.queue_s_im
                     && original.u_rotator.queue_row == mutant.u_rotator.queue_row
                     && original.u_rotator.write_pointer == mutant.u_rotator.write_pointer
                     && original.u_rotator.read_pointer == mutant.u_rotator.read_pointer
                     && original.u_rotator.from_train == mutant.u_rotator.from_train
                     && original.u_rotator.train_current == mutant.u_rotator.train_current
                     && original.u_rotator.x_re == mutant.u_rotator.x_re
                     && original.u_rotator.x_im == mutant.u_rotator.x_im
                     && original.u_rotator.m_sum_q == mutant.u_rotator.m_sum_q
                     && original.u_rotator.m_re_q == mutant.u_rotator.m_re_q
                     && original.u_rotator.m_im_q == mutant.u_rotator.m_im_q
                     && original.u_rotator.op_a == mutant.u_rotator.op_a
                     && original.u_rotator.op_b == mutant.u_rotator.op_b
                     && original.u_rotator.part_lo == mutant.u_rotator.part_lo
                     && original.u_rotator.part_hi == mutant.u_rotator.part_hi
                     && original.u_rotator.product == mutant.u_rotator.product
                     && original.u_rotator.g_sum4.x_re_part == mutant.u_rotator.g_sum4.x_re_part
                     && original.u_rotator.g_sum4.x_im_done == mutant.u_rotator.g_sum4.x_im_done
                     && original.u_rotator.g_sum4.m_re_part == mutant.u_rotator.g_sum4.m_re_part
                     && original.u_rotator.g_sum4.m_im_part == mutant.u_rotator.g_sum4.m_im_part
                     && original.u_rotator.write_valid == mutant.u_rotator.write_valid
                     && original.u_rotator.write_row == mutant.u_rotator.write_row
                     && original.u_rotator.write_column == mutant.u_rotator.write_column
                     && original.u_rotator.write_data == mutant.u_rotator.write_data
                     && original.u_rotator.write_last == mutant.u_rotator.write_last
                     && &vector_same;

  // R store
  logic same_store;
  logic [55:0] element_same;

  for (genvar i = 0; i < 7; i++) begin : g_store_row
    for (genvar j = 0; j < 8; j++) begin : g_store_column
      if (j > i) begin : g_element
        assign element_same[8 * i + j] = original.u_rstore.element[i][j] == mutant.u_rstore.element[i][j];
      end else begin : g_unused
        assign element_same[8 * i + j] = 1'b1;
      end
    end
  end

  assign same_store = &element_same
                   && original.u_rstore.read_select == mutant.u_rstore.read_select
                   && original.u_rstore.read_data == mutant.u_rstore.read_data
                   && original.u_rstore.row_a == mutant.u_rstore.row_a
                   && original.u_rstore.row_r == mutant.u_rstore.row_r
                   && original.u_rstore.row_mantissa == mutant.u_rstore.row_mantissa
                   && original.u_rstore.row_exponent == mutant.u_rstore.row_exponent
                   && original.u_rstore.row_zero == mutant.u_rstore.row_zero
                   && original.u_rstore.row_la == mutant.u_rstore.row_la
                   && original.u_rstore.row_lr1 == mutant.u_rstore.row_lr1
                   && original.u_rstore.row_lr2 == mutant.u_rstore.row_lr2;

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (same_set && same_part_scale && same_shifted && same_sample);
      assume (same_control && same_boundary && same_operand && same_operand_late && same_rotator && same_store);
    end
  end

  // outputs, the training half is read only with train_read
  always_comb begin
    assert (train_read[0] == train_read[1]);
    assert (train_read_next[0] == train_read_next[1]);
    assert (!train_read[0] || train_half[0] == train_half[1]);
    assert (train_address[0] == train_address[1]);
    assert (busy[0] == busy[1]);
`ifdef BUSY_NEXT
    assert (!busy_next[0] || busy_next[1]);
`else
    assert (busy_next[0] == busy_next[1]);
`endif
    assert (set_done[0] == set_done[1]);
    assert (set_done_next[0] == set_done_next[1]);
    assert (rs_data[0] == rs_data[1]);
    assert (rs_recip_mantissa[0] == rs_recip_mantissa[1]);
    assert (rs_recip_exponent[0] == rs_recip_exponent[1]);
    assert (rs_recip_zero[0] == rs_recip_zero[1]);
  end

  // register equality and the state while apart, which make the output checks inductive
`ifndef OUTPUTS_ONLY
  logic boundary_reload_only;

  assign boundary_reload_only = (original.u_boundary.valid[7:0] == '0 || original.u_boundary.kind0 == OP_RELOAD)
                             && (original.u_boundary.valid[15:8] == '0 || original.u_boundary.kind1 == OP_RELOAD)
                             && (!original.u_boundary.valid[16] || original.u_boundary.kind2 == OP_RELOAD);

  always_comb begin
    assert (same_control);
    assert (same_boundary);
    assert (same_rotator);
    assert (same_store);
    assert (apart || same_set);
    assert (settle <= 4'd1 || same_part_scale);
    assert (settle <= 4'd4 || same_shifted);
    assert (settle <= 4'd5 || same_sample);
    assert (original.u_boundary.kind0 == OP_RELOAD || same_operand);
    assert (original.u_boundary.kind0 == OP_RELOAD || original.u_boundary.valid[7:1] == '0 || same_operand_late);
    if (apart) begin
      assert (!original.u_sched.running);
      for (int k = 0; k < TRAIN_READ_LATENCY + 1; k++)
        assert (!original.u_sched.rotation_valid_d[k]);
      for (int k = 0; k < TRAIN_READ_LATENCY; k++)
        assert (!original.u_sched.boundary_valid_d[k]);
      assert (!original.u_sched.rotation_valid);
      assert (!original.u_sched.boundary_valid);
      assert (!original.u_sched.train_read);
      assert (original.u_rotator.valid == '0);
      assert (boundary_reload_only);
    end
  end

  // The schedule's first boundary slot comes three cycles after its start, and rotations wait for
  // period 0, long after the copies settle. A frame start stops the schedule as well, and the
  // reload that it issues holds the boundary processor alone.
  logic [3:0] since_frame = 4'd15;

  always_ff @(posedge clk) begin
    if (frame_start)
      since_frame <= 4'd1;
    else if (since_frame != 4'd15)
      since_frame <= since_frame + 4'd1;
  end

  logic [3:0] since_start = 4'd15;

  always_ff @(posedge clk) begin
    if (set_start)
      since_start <= 4'd1;
    else if (since_start != 4'd15)
      since_start <= since_start + 4'd1;
  end

  always_comb begin
    if (original.u_sched.running) begin
      assert (settle >= since_start);
      assert (since_frame >= since_start);
      if (since_start != 4'd15) begin
        assert (original.u_sched.period == -9'sd1);
        assert (original.u_sched.phase == 7'd23 + 7'(since_start));
        assert (original.u_sched.slot_age == 4'((5'(since_start) + 5'd9) % 5'd12));
      end
    end
    for (int k = 0; k < TRAIN_READ_LATENCY; k++) begin
      if (original.u_sched.boundary_valid_d[k]) begin
        assert (original.u_sched.boundary_kind_d[k] != OP_RELOAD);
        assert (settle >= 4'(4 + k));
        assert (since_frame >= 4'(4 + k));
      end
    end
    if (original.u_sched.boundary_valid) begin
      assert (original.u_sched.boundary_kind != OP_RELOAD);
      assert (settle >= 4'd9);
      assert (since_frame >= 4'd9);
    end
    for (int k = 0; k < TRAIN_READ_LATENCY + 1; k++)
      if (original.u_sched.rotation_valid_d[k])
        assert (settle == 4'd15);
    if (original.u_sched.rotation_valid || original.u_rotator.valid != '0)
      assert (settle == 4'd15);
    if (original.u_boundary.kind0 == OP_RELOAD)
      for (int k = 0; k < 8; k++)
        if (original.u_boundary.valid[k])
          assert (since_frame == 4'(k + 1));
  end
`endif

endmodule
