module weights_control #(
  parameter int BUSY_LIMIT = 79
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic        solve_start,
  input  logic        swap,
  input  logic [31:0] rs_data,
  input  logic [16:0] rs_recip_mantissa,
  input  logic [3:0]  rs_recip_exponent,
  input  logic        rs_recip_zero
);

  logic [2:0]   rs_row;
  logic [2:0]   rs_column;
  logic         busy;
  logic         pending_valid;
  logic [223:0] weights;

  stap_weights unit (
    .clk(clk), .rst_n(rst_n), .frame_start(frame_start), .solve_start(solve_start),
    .rs_row(rs_row), .rs_column(rs_column), .rs_data(rs_data),
    .rs_recip_mantissa(rs_recip_mantissa), .rs_recip_exponent(rs_recip_exponent), .rs_recip_zero(rs_recip_zero),
    .swap(swap), .busy(busy), .pending_valid(pending_valid), .weights(weights)
  );

  // reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first)
      assume (!rst_n);
  end

  // a solve is started only while the unit is not busy
  always_comb begin
    if (solve_start)
      assume (!busy);
  end

  // length of the current busy stretch
  logic [7:0] busy_cycles = '0;

  always_ff @(posedge clk) begin
    if (!busy)
      busy_cycles <= '0;
    else if (busy_cycles != 8'hFF)
      busy_cycles <= busy_cycles + 8'd1;
  end

  always_comb begin
    assert (busy_cycles <= 8'(BUSY_LIMIT));
    if (rst_n && !busy) begin
      assert (unit.state == 2'd0);
      assert (!unit.read_valid);
      assert (!unit.data_valid);
      assert (unit.multiply_valid == '0);
      assert (!unit.accumulate_last);
    end
  end

endmodule
