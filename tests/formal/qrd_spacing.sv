module qrd_spacing #(
  parameter int SPACING = 80
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic [15:0] diag_load,
  input  logic        set_start,
  input  logic [6:0]  set_count,
  input  logic        set_half,
  input  logic [15:0] forget,
  input  logic [2:0]  scale,
  input  logic [63:0] train_data,
  input  logic [2:0]  rs_row,
  input  logic [2:0]  rs_column
);

  logic        train_read;
  logic        train_half;
  logic [7:0]  train_address;
  logic        busy;
  logic        set_done;
  logic [31:0] rs_data;
  logic [16:0] rs_recip_mantissa;
  logic [3:0]  rs_recip_exponent;
  logic        rs_recip_zero;

  stap_qrd qrd (
    .clk(clk), .rst_n(rst_n), .frame_start(frame_start), .diag_load(diag_load),
    .set_start(set_start), .set_count(set_count), .set_half(set_half), .forget(forget), .scale(scale),
    .train_read(train_read), .train_half(train_half), .train_address(train_address), .train_data(train_data),
    .busy(busy), .set_done(set_done),
    .rs_row(rs_row), .rs_column(rs_column), .rs_data(rs_data),
    .rs_recip_mantissa(rs_recip_mantissa), .rs_recip_exponent(rs_recip_exponent), .rs_recip_zero(rs_recip_zero)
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

  // cycles since the last set_done, held at its limit
  logic [7:0] since_done = 8'hFF;

  always_ff @(posedge clk) begin
    if (set_done)
      since_done <= 8'd1;
    else if (since_done != 8'hFF)
      since_done <= since_done + 8'd1;
  end

  always_comb begin
    if (set_done)
      assert (since_done >= 8'(SPACING));
  end

endmodule
