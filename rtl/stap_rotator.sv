module stap_rotator
  import stap_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,

  input  logic               issue_valid,
  input  logic [2:0]         issue_row,
  input  logic [2:0]         issue_column,
  input  logic               issue_final,

  input  logic [63:0]        train_sample,
  input  logic [31:0]        read_data,

  output logic               write_valid,
  output logic [2:0]         write_row,
  output logic [2:0]         write_column,
  output logic [31:0]        write_data,
  output logic               write_final,

  input  logic               param_write_first,
  input  logic               param_write_second,
  input  logic [2:0]         param_row,
  input  logic [15:0]        param_c,
  input  logic [15:0]        param_cl,
  input  logic signed [15:0] param_sls_re,
  input  logic signed [15:0] param_sls_im,
  input  logic signed [15:0] param_s_re,
  input  logic signed [15:0] param_s_im,

  input  logic [2:0]         operand_row,
  output logic [31:0]        operand_data
);

  localparam int ROWS = 7;
  localparam int MULTS = ROT_MULTS;
  localparam int STEPS = (ROT_MULTS == 4) ? 3 : 2;
  localparam int B_WIDTH = (ROT_MULTS == 6) ? 16 : 17;
  localparam int X_STAGE = (ROT_MULTS == 4) ? 6 : 5;
  localparam int M_STAGE = (ROT_MULTS == 4) ? 7 : 6;
  localparam int LAST_STAGE = M_STAGE;

  // stage pipeline of the issued rotation
  logic [LAST_STAGE:1] valid;
  logic [2:0]          row      [1:LAST_STAGE];
  logic [2:0]          column   [1:LAST_STAGE];
  logic                final_op [1:LAST_STAGE];
  logic [31:0]         x_result;
  logic [31:0]         m_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else if (flush)
      valid <= '0;
    else
      valid <= {valid[LAST_STAGE-1:1], issue_valid};
  end

  always_ff @(posedge clk) begin
    row[1]      <= issue_row;
    column[1]   <= issue_column;
    final_op[1] <= issue_final;
    for (int k = 2; k <= LAST_STAGE; k++) begin
      row[k]      <= row[k-1];
      column[k]   <= column[k-1];
      final_op[k] <= final_op[k-1];
    end
  end

  // parameter queue, written by the boundary processor in issue order
  logic [15:0]        queue_c       [2];
  logic [15:0]        queue_cl      [2];
  logic signed [15:0] queue_sls_re  [2];
  logic signed [15:0] queue_sls_im  [2];
  logic signed [15:0] queue_s_re    [2];
  logic signed [15:0] queue_s_im    [2];
  logic [2:0]         queue_row     [2];
  logic               write_pointer;
  logic               read_pointer;

  always_ff @(posedge clk) begin
    if (param_write_first) begin
      queue_c[write_pointer]       <= param_c;
      queue_cl[write_pointer]      <= param_cl;
      queue_sls_re[write_pointer]  <= param_sls_re;
      queue_sls_im[write_pointer]  <= param_sls_im;
      queue_row[write_pointer]     <= param_row;
    end
    if (param_write_second) begin
      queue_s_re[write_pointer] <= param_s_re;
      queue_s_im[write_pointer] <= param_s_im;
    end
  end

  // the group's last parameter read frees the entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else if (flush) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      if (param_write_second)
        write_pointer <= !write_pointer;
      if (valid[STEPS+1] && column[STEPS+1] == 3'd7)
        read_pointer <= !read_pointer;
    end
  end

  logic [15:0]        c;
  logic [15:0]        cl;
  logic signed [15:0] sls_re;
  logic signed [15:0] sls_im;
  logic signed [16:0] sls_sum;
  logic signed [15:0] s_re;
  logic signed [15:0] s_im;
  logic signed [16:0] s_im_neg;
  logic signed [16:0] s_diff;

  always_comb begin
    c        = queue_c[read_pointer];
    cl       = queue_cl[read_pointer];
    sls_re   = queue_sls_re[read_pointer];
    sls_im   = queue_sls_im[read_pointer];
    s_re     = queue_s_re[read_pointer];
    s_im     = queue_s_im[read_pointer];
  end

  // sums of the parameters formed after the queue, off the boundary processor's path
  assign sls_sum  = 17'(sls_re) + 17'(sls_im);
  assign s_im_neg = -17'(s_im);
  assign s_diff   = 17'(s_re) - 17'(s_im);

  // input vectors of rows 1 to 6, entry (i, j) for j = i to 7
  logic [31:0] vector        [ROWS][8];
  logic        vector_select [ROWS][8];
  logic [31:0] selected;
  logic        from_train;
  logic        train_current;

  // Entries and selects are registers of their own generate blocks. As one array, synthesis took
  // them for a memory and renumbered their bits.
  for (genvar i = 0; i < ROWS; i++) begin : g_vector_row
    for (genvar j = 0; j < 8; j++) begin : g_vector_column
      if (i > 0 && j >= i) begin : g_entry
        logic [31:0] entry;

        always_ff @(posedge clk) begin
          if (valid[X_STAGE] && row[X_STAGE] == 3'(i - 1) && column[X_STAGE] == 3'(j))
            entry <= x_result;
        end

        assign vector[i][j] = entry;
      end else begin : g_unused
        assign vector[i][j] = '0;
      end
    end
  end

  assign operand_data = vector[operand_row][operand_row];

  // operand fetch, select decoded a cycle ahead
  for (genvar i = 0; i < ROWS; i++) begin : g_select_row
    for (genvar j = 0; j < 8; j++) begin : g_select_column
      if (i > 0 && j > i) begin : g_entry
        logic select;

        always_ff @(posedge clk) begin
          select <= issue_valid && issue_row == 3'(i) && issue_column == 3'(j);
        end

        assign vector_select[i][j] = select;
      end else begin : g_unused
        assign vector_select[i][j] = 1'b0;
      end
    end
  end

  always_comb begin
    selected = '0;
    for (int i = 1; i < ROWS; i++)
      for (int j = i + 1; j < 8; j++)
        selected = selected | (vector[i][j] & {32{vector_select[i][j]}});
  end

  always_ff @(posedge clk) begin
    from_train    <= issue_row == 3'd0;
    train_current <= issue_column <= 3'd2 || issue_column == 3'd7;
  end

  logic signed [15:0] m_re;
  logic signed [15:0] m_im;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;

  always_ff @(posedge clk) begin
    logic [31:0] sample;
    sample = train_current ? train_sample[63:32] : train_sample[31:0];
    if (valid[1]) begin
      if (from_train) begin
        x_re <= sample[31:16];
        x_im <= sample[15:0];
      end else begin
        x_re <= selected[31:16];
        x_im <= selected[15:0];
      end
    end
  end

  assign m_re = read_data[31:16];
  assign m_im = read_data[15:0];

  // multipliers behind the registered pre-add
  logic                      load_go [MULTS];
  logic signed [16:0]        load_a  [MULTS];
  logic signed [B_WIDTH-1:0] load_b  [MULTS];
  logic signed [16:0]        op_a    [MULTS];
  logic signed [B_WIDTH-1:0] op_b    [MULTS];
  logic signed [26:0]        part_lo [MULTS];
  logic signed [B_WIDTH+7:0] part_hi [MULTS];
  logic signed [35:0]        product [MULTS];

  function automatic logic signed [16:0] unsigned17(input logic [15:0] value);
    return $signed({1'b0, value});
  endfunction

  logic signed [16:0] m_sum;
  logic signed [16:0] m_diff;
  logic signed [16:0] x_sum;
  logic signed [16:0] x_diff;

  assign m_sum  = 17'(m_re) + 17'(m_im);
  assign m_diff = 17'(m_im) - 17'(m_re);
  assign x_sum  = 17'(x_re) + 17'(x_im);
  assign x_diff = 17'(x_im) - 17'(x_re);

  // the read register holds m for one cycle only, so later steps use a copy
  logic signed [16:0] m_sum_q;
  logic signed [15:0] m_re_q;
  logic signed [15:0] m_im_q;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      m_sum_q <= m_sum;
      m_re_q  <= m_re;
      m_im_q  <= m_im;
    end
  end

  if (ROT_MULTS == 5) begin : g_operands5
    always_comb begin
      for (int k = 0; k < MULTS; k++) begin
        load_go[k] = 1'b0;
        load_a[k]  = '0;
        load_b[k]  = '0;
      end
      if (valid[2]) begin
        for (int k = 0; k < MULTS; k++)
          load_go[k] = 1'b1;
        load_a[0] = unsigned17(c);
        load_b[0] = B_WIDTH'(x_re);
        load_a[1] = unsigned17(c);
        load_b[1] = B_WIDTH'(x_im);
        load_a[2] = 17'(m_re);
        load_b[2] = B_WIDTH'(sls_sum);
        load_a[3] = 17'(sls_re);
        load_b[3] = B_WIDTH'(m_diff);
        load_a[4] = 17'(sls_im);
        load_b[4] = B_WIDTH'(m_sum);
      end
      if (valid[3]) begin
        for (int k = 0; k < MULTS; k++)
          load_go[k] = 1'b1;
        load_a[0] = unsigned17(cl);
        load_b[0] = B_WIDTH'(m_re_q);
        load_a[1] = unsigned17(cl);
        load_b[1] = B_WIDTH'(m_im_q);
        load_a[2] = 17'(x_re);
        load_b[2] = B_WIDTH'(s_diff);
        load_a[3] = 17'(s_re);
        load_b[3] = B_WIDTH'(x_diff);
        load_a[4] = s_im_neg;
        load_b[4] = B_WIDTH'(x_sum);
      end
    end
  end else if (ROT_MULTS == 4) begin : g_operands4
    always_comb begin
      for (int k = 0; k < MULTS; k++) begin
        load_go[k] = 1'b0;
        load_a[k]  = '0;
        load_b[k]  = '0;
      end
      if (valid[2]) begin
        for (int k = 0; k < MULTS; k++)
          load_go[k] = 1'b1;
        load_a[0] = unsigned17(c);
        load_b[0] = B_WIDTH'(x_re);
        load_a[1] = unsigned17(c);
        load_b[1] = B_WIDTH'(x_im);
        load_a[2] = 17'(m_re);
        load_b[2] = B_WIDTH'(sls_sum);
        load_a[3] = 17'(sls_re);
        load_b[3] = B_WIDTH'(m_diff);
      end
      if (valid[3]) begin
        for (int k = 0; k < MULTS; k++)
          load_go[k] = 1'b1;
        load_a[0] = 17'(sls_im);
        load_b[0] = B_WIDTH'(m_sum_q);
        load_a[1] = unsigned17(cl);
        load_b[1] = B_WIDTH'(m_re_q);
        load_a[2] = unsigned17(cl);
        load_b[2] = B_WIDTH'(m_im_q);
        load_a[3] = 17'(x_re);
        load_b[3] = B_WIDTH'(s_diff);
      end
      if (valid[4]) begin
        load_go[0] = 1'b1;
        load_a[0]  = 17'(s_re);
        load_b[0]  = B_WIDTH'(x_diff);
        load_go[1] = 1'b1;
        load_a[1]  = s_im_neg;
        load_b[1]  = B_WIDTH'(x_sum);
      end
    end
  end else begin : g_operands6
    always_comb begin
      for (int k = 0; k < MULTS; k++) begin
        load_go[k] = 1'b0;
        load_a[k]  = '0;
        load_b[k]  = '0;
      end
      if (valid[2]) begin
        for (int k = 0; k < MULTS; k++)
          load_go[k] = 1'b1;
        load_a[0] = unsigned17(c);
        load_b[0] = B_WIDTH'(x_re);
        load_a[1] = unsigned17(c);
        load_b[1] = B_WIDTH'(x_im);
        load_a[2] = 17'(sls_re);
        load_b[2] = B_WIDTH'(m_re);
        load_a[3] = 17'(sls_im);
        load_b[3] = B_WIDTH'(m_im);
        load_a[4] = 17'(sls_re);
        load_b[4] = B_WIDTH'(m_im);
        load_a[5] = 17'(sls_im);
        load_b[5] = B_WIDTH'(m_re);
      end
      if (valid[3]) begin
        for (int k = 0; k < MULTS; k++)
          load_go[k] = 1'b1;
        load_a[0] = unsigned17(cl);
        load_b[0] = B_WIDTH'(m_re_q);
        load_a[1] = unsigned17(cl);
        load_b[1] = B_WIDTH'(m_im_q);
        load_a[2] = 17'(s_re);
        load_b[2] = B_WIDTH'(x_re);
        load_a[3] = 17'(s_im);
        load_b[3] = B_WIDTH'(x_im);
        load_a[4] = 17'(s_re);
        load_b[4] = B_WIDTH'(x_im);
        load_a[5] = 17'(s_im);
        load_b[5] = B_WIDTH'(x_re);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < MULTS; k++) begin
      if (load_go[k]) begin
        op_a[k] <= load_a[k];
        op_b[k] <= load_b[k];
      end
      part_lo[k] <= op_a[k] * $signed({1'b0, op_b[k][8:0]});
      part_hi[k] <= op_a[k] * $signed(op_b[k][B_WIDTH-1:9]);
      product[k] <= (36'(part_hi[k]) <<< 9) + 36'(part_lo[k]);
    end
  end

  // sums, one rounding per part
  function automatic logic signed [15:0] round_sat(input logic signed [37:0] sum);
    logic signed [37:0] shifted;
    shifted = (sum + 38'sd16384) >>> 15;
    if (shifted < -38'sd32768)
      return 16'sh8000;
    else if (shifted > 38'sd32767)
      return 16'sh7FFF;
    else
      return shifted[15:0];
  endfunction

  if (ROT_MULTS == 4) begin : g_sum4
    logic signed [37:0] x_re_part;
    logic signed [15:0] x_im_done;
    logic signed [37:0] m_re_part;
    logic signed [37:0] m_im_part;

    always_ff @(posedge clk) begin
      x_re_part <= 38'(product[0]) - 38'(product[2]);
      x_im_done <= round_sat(38'(product[1]) - 38'(product[2]) - 38'(product[3]));
      m_re_part <= 38'(product[1]) + 38'(product[3]);
      m_im_part <= 38'(product[2]) + 38'(product[3]);
    end

    assign x_result = {round_sat(x_re_part + 38'(product[0])), x_im_done};
    assign m_result = {round_sat(m_re_part - 38'(product[1])), round_sat(m_im_part + 38'(product[0]))};
  end else if (ROT_MULTS == 5) begin : g_sum5
    assign x_result = {round_sat(38'(product[0]) - 38'(product[2]) + 38'(product[4])),
                       round_sat(38'(product[1]) - 38'(product[2]) - 38'(product[3]))};
    assign m_result = {round_sat(38'(product[0]) + 38'(product[2]) - 38'(product[4])),
                       round_sat(38'(product[1]) + 38'(product[2]) + 38'(product[3]))};
  end else begin : g_sum6
    assign x_result = {round_sat(38'(product[0]) - 38'(product[2]) + 38'(product[3])),
                       round_sat(38'(product[1]) - 38'(product[4]) - 38'(product[5]))};
    assign m_result = {round_sat(38'(product[0]) + 38'(product[2]) + 38'(product[3])),
                       round_sat(38'(product[1]) + 38'(product[4]) - 38'(product[5]))};
  end

  // write back into R and z, registered because the data fans out to every element
  logic write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else if (flush)
      write_valid <= 1'b0;
    else
      write_valid <= valid[M_STAGE];
  end

  always_ff @(posedge clk) begin
    if (valid[M_STAGE]) begin
      write_row    <= row[M_STAGE];
      write_column <= column[M_STAGE];
      write_data   <= m_result;
      write_last   <= final_op[M_STAGE];
    end
  end

  assign write_final = write_valid && write_last;

  // the row's parameters must be the ones the group reads
  always_ff @(posedge clk) begin
    if (rst_n && !flush && valid[2])
      assert (queue_row[read_pointer] == row[2]);
  end

endmodule
