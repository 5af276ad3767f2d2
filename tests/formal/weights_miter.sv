module weights_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        frame_start,
  input  logic        set_done,
  input  logic        swap,
  input  logic        weight_open,
  input  logic        extra_open,
  input  logic [31:0] rs_data,
  input  logic [16:0] rs_recip_mantissa,
  input  logic [3:0]  rs_recip_exponent,
  input  logic        rs_recip_zero
);

  logic         weight_enable [2];
  logic         weight_clk    [2];
  logic [2:0]   rs_row        [2];
  logic [2:0]   rs_column     [2];
  logic         weight_busy   [2];
  logic         busy_next     [2];
  logic         pending_valid [2];
  logic [223:0] weights       [2];

  // gate enable of the top level, as written there and as the mutant writes it
  weight_enable_original original_enable (
    .clk_rst_n(rst_n), .weight_open(weight_open), .weight_enable(weight_enable[0])
  );

`ifdef EXTRA_EDGES
  // the open register of the second copy is high in any further cycles
  weight_enable_original extra_enable (
    .clk_rst_n(rst_n), .weight_open(weight_open || extra_open), .weight_enable(weight_enable[1])
  );
`else
  weight_enable_mutant mutant_enable (
    .clk_rst_n(rst_n), .weight_open(weight_open), .weight_enable(weight_enable[1])
  );
`endif

  for (genvar k = 0; k < 2; k++) begin : g_copy
    stap_clock_gate weight_gate (
      .clk(clk),
      .enable(weight_enable[k]),
      .test_mode(test_mode),
      .gated_clk(weight_clk[k])
    );
  end

`ifdef PATCHED
  stap_weights_mutant original (
`else
  stap_weights original (
`endif
    .clk(weight_clk[0]), .rst_n(rst_n), .frame_start(frame_start), .solve_start(set_done),
    .rs_row(rs_row[0]), .rs_column(rs_column[0]), .rs_data(rs_data),
    .rs_recip_mantissa(rs_recip_mantissa), .rs_recip_exponent(rs_recip_exponent), .rs_recip_zero(rs_recip_zero),
    .swap(swap), .busy(weight_busy[0]), .busy_next(busy_next[0]), .pending_valid(pending_valid[0]), .weights(weights[0])
  );

`ifdef PATCHED
  stap_weights_mutant mutant (
`else
  stap_weights mutant (
`endif
    .clk(weight_clk[1]), .rst_n(rst_n), .frame_start(frame_start), .solve_start(set_done),
    .rs_row(rs_row[1]), .rs_column(rs_column[1]), .rs_data(rs_data),
    .rs_recip_mantissa(rs_recip_mantissa), .rs_recip_exponent(rs_recip_exponent), .rs_recip_zero(rs_recip_zero),
    .swap(swap), .busy(weight_busy[1]), .busy_next(busy_next[1]), .pending_valid(pending_valid[1]), .weights(weights[1])
  );

  // one power-up state for both copies, reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic same_state;
  logic same_stages;

  always_comb begin
    same_state = original.state == mutant.state
              && original.row == mutant.row
              && original.column == mutant.column
              && original.hold_count == mutant.hold_count
              && original.rs_row == mutant.rs_row
              && original.rs_column == mutant.rs_column
              && original.read_valid == mutant.read_valid
              && original.read_first == mutant.read_first
              && original.read_last == mutant.read_last
              && original.pending_re == mutant.pending_re
              && original.pending_im == mutant.pending_im
              && original.active == mutant.active
              && original.data_valid == mutant.data_valid
              && original.data_first == mutant.data_first
              && original.data_last == mutant.data_last
              && original.data_column == mutant.data_column
              && original.data_re == mutant.data_re
              && original.data_im == mutant.data_im
              && original.recip_mantissa == mutant.recip_mantissa
              && original.recip_exponent == mutant.recip_exponent
              && original.recip_zero == mutant.recip_zero
              && original.op_a == mutant.op_a
              && original.op_b == mutant.op_b
              && original.part_lo == mutant.part_lo
              && original.part_hi == mutant.part_hi
              && original.product == mutant.product
              && original.multiply_valid == mutant.multiply_valid
              && original.accumulate_last == mutant.accumulate_last
              && original.accumulator_re == mutant.accumulator_re
              && original.accumulator_im == mutant.accumulator_im
              && original.weight_row == mutant.weight_row
              && original.pending_valid == mutant.pending_valid
              && original.busy == mutant.busy;

    // stage flags matter only while their stage holds an operation
    same_stages = 1'b1;
    for (int k = 1; k <= 3; k++) begin
      if (original.multiply_valid[k])
        same_stages = same_stages
                   && original.multiply_scale[k] == mutant.multiply_scale[k]
                   && original.multiply_first[k] == mutant.multiply_first[k]
                   && original.multiply_last[k] == mutant.multiply_last[k];
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (same_state);
      assume (original.multiply_scale == mutant.multiply_scale);
      assume (original.multiply_first == mutant.multiply_first);
      assume (original.multiply_last == mutant.multiply_last);
    end
  end

  // The open register of the top level is high in every cycle out of reset in which a flag that
  // the weight unit reads is high, and it may be high in any other cycle.
  always_comb begin
    if (rst_n && (frame_start || swap || set_done || weight_busy[0]))
      assume (weight_open);
  end

  // The array reports set_done at least 80 cycles apart and a solve keeps busy high for at most
  // 79, so no solve starts while one is busy. The idle state of a unit that is not busy is
  // proved for one unit on its own under the same rule.
  always_comb begin
    if (set_done)
      assume (!weight_busy[0] && !weight_busy[1]);
    if (rst_n && !original.busy)
      assume (original.state == 2'd0 && !original.read_valid && !original.data_valid
              && original.multiply_valid == '0 && !original.accumulate_last);
    if (rst_n && !mutant.busy)
      assume (mutant.state == 2'd0 && !mutant.read_valid && !mutant.data_valid
              && mutant.multiply_valid == '0 && !mutant.accumulate_last);
  end

  // outputs
  always_comb begin
    assert (rs_row[0] == rs_row[1]);
    assert (rs_column[0] == rs_column[1]);
    assert (weight_busy[0] == weight_busy[1]);
    assert (busy_next[0] == busy_next[1]);
    assert (pending_valid[0] == pending_valid[1]);
    assert (weights[0] == weights[1]);
  end

  // register equality, which makes the output checks inductive
`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (same_state);
    assert (same_stages);
  end
`endif

endmodule
