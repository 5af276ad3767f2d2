module rotator_miter #(
  parameter int READ_LAG = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               issue_valid,
  input  logic [2:0]         issue_row,
  input  logic [2:0]         issue_column,
  input  logic               issue_final,
  input  logic [63:0]        train_sample,
  input  logic [31:0]        read_data,
  input  logic [31:0]        other_data,
  input  logic               param_write_first,
  input  logic               param_write_second,
  input  logic [2:0]         param_row,
  input  logic [15:0]        param_c,
  input  logic [15:0]        param_cl,
  input  logic signed [15:0] param_sls_re,
  input  logic signed [15:0] param_sls_im,
  input  logic signed [15:0] param_s_re,
  input  logic signed [15:0] param_s_im,
  input  logic [2:0]         operand_row
);

  // issue_valid up to READ_LAG cycles back
  logic [READ_LAG:1] issue_history = '0;

  always_ff @(posedge clk) begin
    issue_history <= READ_LAG'({issue_history, issue_valid});
  end

  // R store read of the second copy, free unless an issue was made READ_LAG cycles before
  logic [31:0] other_read;

  assign other_read = issue_history[READ_LAG] ? read_data : other_data;

  logic        write_valid  [2];
  logic [2:0]  write_row    [2];
  logic [2:0]  write_column [2];
  logic [31:0] write_data   [2];
  logic        write_final  [2];
  logic [31:0] operand_data [2];

  stap_rotator original (
    .clk(clk), .rst_n(rst_n), .flush(flush),
    .issue_valid(issue_valid), .issue_row(issue_row), .issue_column(issue_column), .issue_final(issue_final),
    .train_sample(train_sample), .read_data(read_data),
    .write_valid(write_valid[0]), .write_row(write_row[0]), .write_column(write_column[0]),
    .write_data(write_data[0]), .write_final(write_final[0]),
    .param_write_first(param_write_first), .param_write_second(param_write_second), .param_row(param_row),
    .param_c(param_c), .param_cl(param_cl), .param_sls_re(param_sls_re), .param_sls_im(param_sls_im),
    .param_s_re(param_s_re), .param_s_im(param_s_im),
    .operand_row(operand_row), .operand_data(operand_data[0])
  );

  stap_rotator other (
    .clk(clk), .rst_n(rst_n), .flush(flush),
    .issue_valid(issue_valid), .issue_row(issue_row), .issue_column(issue_column), .issue_final(issue_final),
    .train_sample(train_sample), .read_data(other_read),
    .write_valid(write_valid[1]), .write_row(write_row[1]), .write_column(write_column[1]),
    .write_data(write_data[1]), .write_final(write_final[1]),
    .param_write_first(param_write_first), .param_write_second(param_write_second), .param_row(param_row),
    .param_c(param_c), .param_cl(param_cl), .param_sls_re(param_sls_re), .param_sls_im(param_sls_im),
    .param_s_re(param_s_re), .param_s_im(param_s_im),
    .operand_row(operand_row), .operand_data(operand_data[1])
  );

  // Both copies start from one power-up state, and reset is asserted in the first cycle. Registers
  // without reset would otherwise start apart and show at write_data before the first write.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic same_state;
  logic same_vectors;

  always_comb begin
    same_state = original.valid == other.valid
              && original.row == other.row
              && original.column == other.column
              && original.final_op == other.final_op
              && original.queue_c == other.queue_c
              && original.queue_cl == other.queue_cl
              && original.queue_sls_re == other.queue_sls_re
              && original.queue_sls_im == other.queue_sls_im
              && original.queue_s_re == other.queue_s_re
              && original.queue_s_im == other.queue_s_im
              && original.queue_row == other.queue_row
              && original.write_pointer == other.write_pointer
              && original.read_pointer == other.read_pointer
              && original.from_train == other.from_train
              && original.train_current == other.train_current
              && original.x_re == other.x_re
              && original.x_im == other.x_im
              && original.m_sum_q == other.m_sum_q
              && original.m_re_q == other.m_re_q
              && original.m_im_q == other.m_im_q
              && original.op_a == other.op_a
              && original.op_b == other.op_b
              && original.part_lo == other.part_lo
              && original.part_hi == other.part_hi
              && original.product == other.product
              && original.g_sum4.x_re_part == other.g_sum4.x_re_part
              && original.g_sum4.x_im_done == other.g_sum4.x_im_done
              && original.g_sum4.m_re_part == other.g_sum4.m_re_part
              && original.g_sum4.m_im_part == other.g_sum4.m_im_part
              && original.write_valid == other.write_valid
              && original.write_row == other.write_row
              && original.write_column == other.write_column
              && original.write_data == other.write_data
              && original.write_last == other.write_last
              && same_vectors;
  end

  // input vectors and their selects
  logic [55:0] vector_same;

  for (genvar i = 1; i < 7; i++) begin : g_row
    for (genvar j = i; j < 8; j++) begin : g_column
      logic select_same;

      if (j > i) begin : g_select
        assign select_same = original.g_select_row[i].g_select_column[j].g_entry.select
                          == other.g_select_row[i].g_select_column[j].g_entry.select;
      end else begin : g_diagonal
        assign select_same = 1'b1;
      end

      assign vector_same[8 * i + j] = select_same
        && original.g_vector_row[i].g_vector_column[j].g_entry.entry
        == other.g_vector_row[i].g_vector_column[j].g_entry.entry;
    end

    for (genvar j = 0; j < i; j++) begin : g_unused
      assign vector_same[8 * i + j] = 1'b1;
    end
  end

  assign vector_same[7:0] = '1;
  assign same_vectors = &vector_same;

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (same_state);
    end
  end

  // outputs
  always_comb begin
    assert (write_valid[0] == write_valid[1]);
    assert (write_row[0] == write_row[1]);
    assert (write_column[0] == write_column[1]);
    assert (write_data[0] == write_data[1]);
    assert (write_final[0] == write_final[1]);
    assert (operand_data[0] == operand_data[1]);
  end

  // register equality, which makes the output checks inductive
`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (same_state);
  end
`endif

endmodule
