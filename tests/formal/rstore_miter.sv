module rstore_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        read_valid,
  input  logic [2:0]  read_row,
  input  logic [2:0]  read_column,
  input  logic        write_valid,
  input  logic [2:0]  write_row,
  input  logic [2:0]  write_column,
  input  logic [31:0] write_data,
  input  logic [2:0]  state_row,
  input  logic [2:0]  state_row_late,
  input  logic        la_write,
  input  logic [2:0]  la_row,
  input  logic [31:0] la_value,
  input  logic        lr_write,
  input  logic [2:0]  lr_row,
  input  logic [16:0] lr1_value,
  input  logic [16:0] lr2_value,
  input  logic        update_write,
  input  logic        update_all,
  input  logic [2:0]  update_row,
  input  logic [31:0] update_a,
  input  logic [16:0] update_r,
  input  logic [16:0] update_mantissa,
  input  logic [3:0]  update_exponent,
  input  logic        update_zero,
  input  logic [2:0]  rs_row,
  input  logic [2:0]  rs_column
);

  logic [31:0] read_data        [2];
  logic [31:0] state_la         [2];
  logic [16:0] state_lr1        [2];
  logic [16:0] state_lr2        [2];
  logic [31:0] state_a          [2];
  logic [3:0]  state_exponent   [2];
  logic [16:0] state_r          [2];
  logic [31:0] rs_data          [2];
  logic [16:0] rs_recip_mantissa[2];
  logic [3:0]  rs_recip_exponent[2];
  logic        rs_recip_zero    [2];

  stap_rstore original (
    .clk(clk), .rst_n(rst_n), .clear(clear),
    .read_valid(read_valid), .read_row(read_row), .read_column(read_column), .read_data(read_data[0]),
    .write_valid(write_valid), .write_row(write_row), .write_column(write_column), .write_data(write_data),
    .state_row(state_row), .state_row_late(state_row_late),
    .state_la(state_la[0]), .state_lr1(state_lr1[0]), .state_lr2(state_lr2[0]), .state_a(state_a[0]),
    .state_exponent(state_exponent[0]), .state_r(state_r[0]),
    .la_write(la_write), .la_row(la_row), .la_value(la_value),
    .lr_write(lr_write), .lr_row(lr_row), .lr1_value(lr1_value), .lr2_value(lr2_value),
    .update_write(update_write), .update_all(update_all), .update_row(update_row), .update_a(update_a),
    .update_r(update_r), .update_mantissa(update_mantissa), .update_exponent(update_exponent),
    .update_zero(update_zero),
    .rs_row(rs_row), .rs_column(rs_column), .rs_data(rs_data[0]),
    .rs_recip_mantissa(rs_recip_mantissa[0]), .rs_recip_exponent(rs_recip_exponent[0]),
    .rs_recip_zero(rs_recip_zero[0])
  );

  stap_rstore_mutant mutant (
    .clk(clk), .rst_n(rst_n), .clear(clear),
    .read_valid(read_valid), .read_row(read_row), .read_column(read_column), .read_data(read_data[1]),
    .write_valid(write_valid), .write_row(write_row), .write_column(write_column), .write_data(write_data),
    .state_row(state_row), .state_row_late(state_row_late),
    .state_la(state_la[1]), .state_lr1(state_lr1[1]), .state_lr2(state_lr2[1]), .state_a(state_a[1]),
    .state_exponent(state_exponent[1]), .state_r(state_r[1]),
    .la_write(la_write), .la_row(la_row), .la_value(la_value),
    .lr_write(lr_write), .lr_row(lr_row), .lr1_value(lr1_value), .lr2_value(lr2_value),
    .update_write(update_write), .update_all(update_all), .update_row(update_row), .update_a(update_a),
    .update_r(update_r), .update_mantissa(update_mantissa), .update_exponent(update_exponent),
    .update_zero(update_zero),
    .rs_row(rs_row), .rs_column(rs_column), .rs_data(rs_data[1]),
    .rs_recip_mantissa(rs_recip_mantissa[1]), .rs_recip_exponent(rs_recip_exponent[1]),
    .rs_recip_zero(rs_recip_zero[1])
  );

  // reset in the first cycle, free after it
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first)
      assume (!rst_n);
  end

  // read_valid one and two cycles back
  logic [2:1] read_history = '0;

  always_ff @(posedge clk) begin
    read_history <= {read_history[1], read_valid};
  end

  // outputs
  always_comb begin
    if (read_history[2])
      assert (read_data[0] == read_data[1]);
    assert (state_la[0] == state_la[1]);
    assert (state_lr1[0] == state_lr1[1]);
    assert (state_lr2[0] == state_lr2[1]);
    assert (state_a[0] == state_a[1]);
    assert (state_exponent[0] == state_exponent[1]);
    assert (state_r[0] == state_r[1]);
    assert (rs_data[0] == rs_data[1]);
    assert (rs_recip_mantissa[0] == rs_recip_mantissa[1]);
    assert (rs_recip_exponent[0] == rs_recip_exponent[1]);
    assert (rs_recip_zero[0] == rs_recip_zero[1]);
  end

  // The stored rows are equal, and the read selects after a read. These strengthen the
  // output checks so that they hold by induction. The run on a bad mutant leaves them out,
  // so that it must fail on an output.
`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (original.element == mutant.element);
    assert (original.row_a == mutant.row_a);
    assert (original.row_r == mutant.row_r);
    assert (original.row_mantissa == mutant.row_mantissa);
    assert (original.row_exponent == mutant.row_exponent);
    assert (original.row_zero == mutant.row_zero);
    assert (original.row_la == mutant.row_la);
    assert (original.row_lr1 == mutant.row_lr1);
    assert (original.row_lr2 == mutant.row_lr2);
    if (read_history[1])
      assert (original.read_select == mutant.read_select);
  end
`endif

endmodule
