module stap_boundary
  import stap_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,

  input  logic [15:0]        lambda,
  input  logic [15:0]        sqrt_lambda,
  input  logic [15:0]        diag_load,

  input  logic               issue_valid,
  input  op_kind_t           issue_kind,
  input  logic [2:0]         issue_row,
  input  logic [31:0]        issue_operand,

  output logic [2:0]         state_row,
  output logic [2:0]         state_row_late,
  input  logic [31:0]        state_la,
  input  logic [16:0]        state_lr1,
  input  logic [16:0]        state_lr2,
  input  logic [31:0]        state_a,
  input  logic [3:0]         state_exponent,
  input  logic [16:0]        state_r,

  output logic               la_write,
  output logic [2:0]         la_row,
  output logic [31:0]        la_value,

  output logic               lr_write,
  output logic [2:0]         lr_row,
  output logic [16:0]        lr1_value,
  output logic [16:0]        lr2_value,

  output logic               update_write,
  output logic               update_all,
  output logic [2:0]         update_row,
  output logic [31:0]        update_a,
  output logic [16:0]        update_r,
  output logic [16:0]        update_mantissa,
  output logic [3:0]         update_exponent,
  output logic               update_zero,

  output logic               rotation_write_first,
  output logic               rotation_write_second,
  output logic [2:0]         rotation_row,
  output logic [15:0]        rotation_c,
  output logic [15:0]        rotation_cl,
  output logic signed [15:0] rotation_sls_re,
  output logic signed [15:0] rotation_sls_im,
  output logic signed [15:0] rotation_s_re,
  output logic signed [15:0] rotation_s_im,

  output logic               idle
);

  localparam int MULTS = 4;
  localparam int LAST_STAGE = 16;

  typedef logic [17:0] table_t [0:127];

  function automatic table_t build_table();
    table_t entries;
    for (int k = 0; k < 128; k++)
      entries[k] = (k < 32) ? 18'd0 : isqrt_table_entry(k);
    return entries;
  endfunction

  typedef logic signed [17:0] step_t [0:127];

  function automatic step_t build_steps();
    step_t steps;
    for (int k = 0; k < 128; k++)
      steps[k] = (k < 32) ? 18'sd0 : 18'(isqrt_table_entry(k + 1)) - 18'(isqrt_table_entry(k));
    return steps;
  endfunction

  localparam table_t ISQRT_TABLE = build_table();
  localparam step_t  ISQRT_STEP  = build_steps();

  // stage valid flags, stage k is k cycles after issue
  logic [LAST_STAGE:0] valid;

  // fields held per operation, stages 0-7, 8-15 and 16
  op_kind_t          kind0;
  op_kind_t          kind1;
  op_kind_t          kind2;
  logic [2:0]        row0;
  logic [2:0]        row1;
  logic [2:0]        row2;
  logic signed [15:0] operand_re0;
  logic signed [15:0] operand_im0;
  logic signed [15:0] operand_re1;
  logic signed [15:0] operand_im1;
  logic [3:0]        stamp0;
  logic [3:0]        stamp1;
  logic [3:0]        stamp_counter;

  // sum, normalization and table
  logic [31:0]       la_q;
  logic [33:0]       sum_a;
  logic [31:0]       a_sat;
  logic [31:0]       a_norm;
  logic              zero_norm;
  logic [3:0]        exponent_norm;
  logic [31:0]       mantissa_norm;
  logic [31:0]       a_late;
  logic              zero_late;
  logic [3:0]        exponent_late;
  logic signed [15:0] xl_re;
  logic signed [15:0] xl_im;
  logic [16:0]       y_q;
  logic [16:0]       r_new;
  logic [16:0]       lr1_state;
  logic [16:0]       lr2_state;
  logic [3:0]        exponent_state;

  // parameter shifts, formed as soon as their exponents are known
  logic [4:0]        round_params;
  logic [4:0]        shift_params;
  logic [4:0]        round_diagonal;
  logic [5:0]        shift_diagonal;

  // multipliers
  logic               op_go    [MULTS];
  logic signed [17:0] op_a     [MULTS];
  logic signed [17:0] op_b     [MULTS];
  logic               op_square[MULTS];
  logic               load_go  [MULTS];
  logic signed [17:0] load_a   [MULTS];
  logic signed [17:0] load_b   [MULTS];
  logic               load_square[MULTS];
  logic               part_go  [MULTS];
  logic signed [27:0] part_lo  [MULTS];
  logic signed [26:0] part_hi  [MULTS];
  logic signed [35:0] product_add [MULTS];
  logic signed [35:0] product  [MULTS];

  function automatic logic signed [17:0] unsigned17(input logic [15:0] value);
    return $signed({2'b00, value});
  endfunction

  function automatic logic signed [17:0] unsigned18(input logic [16:0] value);
    return $signed({1'b0, value});
  endfunction

  function automatic logic [16:0] usat17(input logic signed [35:0] value);
    if (value < 0)
      return 17'd0;
    else if (value > 36'sd131071)
      return 17'h1FFFF;
    else
      return value[16:0];
  endfunction

  function automatic logic [15:0] usat16(input logic signed [35:0] value);
    if (value < 0)
      return 16'd0;
    else if (value > 36'sd65535)
      return 16'hFFFF;
    else
      return value[15:0];
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [35:0] value);
    if (value < -36'sd32768)
      return 16'sh8000;
    else if (value > 36'sd32767)
      return 16'sh7FFF;
    else
      return value[15:0];
  endfunction

  // issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else if (flush)
      valid <= {{LAST_STAGE{1'b0}}, issue_valid};
    else
      valid <= {valid[LAST_STAGE-1:0], issue_valid};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stamp_counter <= '0;
    else
      stamp_counter <= stamp_counter + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      kind0       <= issue_kind;
      row0        <= issue_row;
      operand_re0 <= $signed(issue_operand[31:16]);
      operand_im0 <= $signed(issue_operand[15:0]);
      stamp0      <= stamp_counter;
    end
    if (valid[0]) begin
      operand_re1 <= operand_re0;
      operand_im1 <= operand_im0;
    end
    if (valid[7]) begin
      kind1  <= kind0;
      row1   <= row0;
      stamp1 <= stamp0;
    end
    if (valid[15]) begin
      kind2 <= kind1;
      row2  <= row1;
    end
  end

  assign idle           = valid == '0;
  assign state_row      = row0;
  assign state_row_late = row1;

  // operand selection, one set of loads per stage
  always_comb begin
    for (int m = 0; m < MULTS; m++) begin
      load_go[m]     = 1'b0;
      load_a[m]      = '0;
      load_b[m]      = '0;
      load_square[m] = 1'b0;
    end

    // squares
    if (valid[0] && kind0 != OP_PREFORM) begin
      load_go[0]     = 1'b1;
      load_square[0] = 1'b1;
      load_go[1]     = 1'b1;
      load_square[1] = 1'b1;
      if (kind0 == OP_RELOAD) begin
        load_a[0] = unsigned17(diag_load);
        load_b[0] = unsigned17(diag_load);
      end else begin
        load_a[0] = 18'(operand_re0);
        load_b[0] = 18'(operand_re0);
        load_a[1] = 18'(operand_im0);
        load_b[1] = 18'(operand_im0);
      end
    end

    // sqrt(lambda) xb
    if (valid[1] && kind0 == OP_UPDATE) begin
      load_go[0]  = 1'b1;
      load_a[0]   = unsigned17(sqrt_lambda);
      load_b[0]   = 18'(operand_re1);
      load_go[1]  = 1'b1;
      load_a[1]   = unsigned17(sqrt_lambda);
      load_b[1]   = 18'(operand_im1);
    end

    // table interpolation, the step is stored negative
    if (valid[4] && kind0 != OP_PREFORM) begin
      load_go[0]  = 1'b1;
      load_a[0]   = ISQRT_STEP[mantissa_norm[31:25]];
      load_b[0]   = unsigned17(mantissa_norm[24:9]);
    end

    // lambda a, high half
    if (valid[4] && kind0 != OP_RELOAD) begin
      load_go[1]  = 1'b1;
      load_a[1]   = unsigned17(lambda);
      load_b[1]   = unsigned17(kind0 == OP_UPDATE ? a_norm[31:16] : state_a[31:16]);
    end

    // lambda a, low half
    if (valid[5] && kind0 != OP_RELOAD) begin
      load_go[0]  = 1'b1;
      load_a[0]   = unsigned17(lambda);
      load_b[0]   = unsigned17(kind0 == OP_UPDATE ? a_norm[15:0] : state_a[15:0]);
    end

    // c, cl and sqrt(lambda) s, c and cl also carry the row's previous exponent
    if (valid[7] && kind0 == OP_UPDATE) begin
      for (int m = 0; m < MULTS; m++) begin
        load_go[m] = 1'b1;
        load_b[m]  = unsigned18(product[0][33] ? 17'h1FFFF : product[0][32:16]);
      end
      load_a[0] = unsigned18(lr1_state);
      load_a[1] = unsigned18(lr2_state);
      load_a[2] = 18'(xl_re);
      load_a[3] = 18'(xl_im);
    end

    // s
    if (valid[8] && kind1 == OP_UPDATE) begin
      load_go[2]  = 1'b1;
      load_a[2]   = 18'(operand_re1);
      load_b[2]   = unsigned18(y_q);
      load_go[3]  = 1'b1;
      load_a[3]   = 18'(operand_im1);
      load_b[3]   = unsigned18(y_q);
    end

    // new diagonal
    if (valid[9] && kind1 != OP_PREFORM) begin
      load_go[3]  = 1'b1;
      load_a[3]   = unsigned17(mantissa_norm[31:16]);
      load_b[3]   = unsigned18(y_q);
    end

    // sqrt(lambda) r and lambda r
    if (valid[13] && kind1 != OP_RELOAD) begin
      load_go[2]  = 1'b1;
      load_a[2]   = unsigned17(sqrt_lambda);
      load_b[2]   = unsigned18(kind1 == OP_UPDATE ? r_new : state_r);
      load_go[3]  = 1'b1;
      load_a[3]   = unsigned17(lambda);
      load_b[3]   = unsigned18(kind1 == OP_UPDATE ? r_new : state_r);
    end
  end

  // rounding terms and the table value join in the product adder, chosen by the
  // stage that reaches it, so no addend travels with the operands
  always_comb begin
    for (int m = 0; m < MULTS; m++)
      product_add[m] = '0;
    if (valid[3]) begin
      product_add[0] = 36'sd32768;
      product_add[1] = 36'sd32768;
    end
    if (valid[6])
      product_add[0] = $signed({2'b00, ISQRT_TABLE[mantissa_norm[31:25]], 16'h7FFF});
    if (valid[7])
      product_add[0] = 36'sd32768;
    if (valid[9]) begin
      product_add[0] = 36'sd1 <<< round_diagonal;
      product_add[1] = 36'sd1 <<< round_diagonal;
      product_add[2] = 36'sd1 <<< round_params;
      product_add[3] = 36'sd1 <<< round_params;
    end
    if (valid[10]) begin
      product_add[2] = 36'sd1 <<< round_params;
      product_add[3] = 36'sd1 <<< round_params;
    end
    if (valid[11])
      product_add[3] = 36'sd32768;
    if (valid[15]) begin
      product_add[2] = 36'sd32768;
      product_add[3] = 36'sd32768;
    end
  end

  // two-stage multipliers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < MULTS; m++) begin
        op_go[m]   <= 1'b0;
        part_go[m] <= 1'b0;
      end
    end else begin
      for (int m = 0; m < MULTS; m++) begin
        op_go[m]   <= load_go[m] && !flush;
        part_go[m] <= op_go[m] && !op_square[m] && !flush;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MULTS; m++) begin
      if (load_go[m]) begin
        op_a[m]      <= load_a[m];
        op_b[m]      <= load_b[m];
        op_square[m] <= load_square[m];
      end
      if (op_go[m]) begin
        part_lo[m]  <= op_a[m] * $signed({1'b0, op_b[m][8:0]});
        part_hi[m]  <= op_a[m] * $signed(op_b[m][17:9]);
      end
      if (part_go[m])
        product[m] <= (36'(part_hi[m]) <<< 9) + 36'(part_lo[m]) + product_add[m];
    end
  end

  // a = lambda a + |xb|^2, summed in the square multipliers' second stage
  always_ff @(posedge clk) begin
    if (valid[1])
      la_q <= (kind0 == OP_UPDATE) ? state_la : 32'd0;
    if (valid[2])
      sum_a <= 34'(la_q) + 34'((36'(part_hi[0]) <<< 9) + 36'(part_lo[0]))
                         + 34'((36'(part_hi[1]) <<< 9) + 36'(part_lo[1]));
  end

  // saturation and normalization
  logic [4:0] leading_zeros;

  always_comb begin
    a_sat = (sum_a[33:32] != 2'b00) ? 32'hFFFF_FFFF : sum_a[31:0];
    leading_zeros = 5'd31;
    for (int b = 0; b < 32; b++)
      if (a_sat[b])
        leading_zeros = 5'(31 - b);
  end

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      a_norm        <= a_sat;
      zero_norm     <= (a_sat == 32'd0);
      exponent_norm <= leading_zeros[4:1];
      mantissa_norm <= a_sat << {leading_zeros[4:1], 1'b0};
      round_params  <= 5'd16 - 5'(leading_zeros[4:1]);
      shift_params  <= 5'd17 - 5'(leading_zeros[4:1]);
    end
    if (valid[4]) begin
      xl_re <= product[0][31:16];
      xl_im <= product[1][31:16];
    end
    // read a cycle early, so that the state store's row select ends here and not at the operands
    if (valid[6]) begin
      lr1_state      <= state_lr1;
      lr2_state      <= state_lr2;
      exponent_state <= state_exponent;
    end
    if (valid[7]) begin
      y_q            <= product[0][33] ? 17'h1FFFF : product[0][32:16];
      round_diagonal <= 5'(6'd16 + 6'(exponent_state) - 6'(exponent_norm));
      shift_diagonal <= 6'd17 + 6'(exponent_state) - 6'(exponent_norm);
    end
    if (valid[11]) begin
      a_late        <= a_norm;
      zero_late     <= zero_norm;
      exponent_late <= exponent_norm;
    end
    if (valid[12])
      r_new <= zero_late ? 17'd0 : usat17(product[3] >>> 16);
  end

  // rotation parameters, the first half at stage 10 and the second at 11
  logic signed [15:0] s_re;
  logic signed [15:0] s_im;

  always_comb begin
    rotation_write_first  = valid[10] && kind1 == OP_UPDATE;
    rotation_write_second = valid[11] && kind1 == OP_UPDATE;
    rotation_row          = row1;

    if (zero_norm) begin
      rotation_c      = 16'h8000;
      rotation_cl     = 16'((17'(sqrt_lambda) + 17'd1) >> 1);
      rotation_sls_re = '0;
      rotation_sls_im = '0;
      s_re            = '0;
      s_im            = '0;
    end else begin
      rotation_c      = usat16(product[0] >>> shift_diagonal);
      rotation_cl     = usat16(product[1] >>> shift_diagonal);
      rotation_sls_re = sat16(product[2] >>> shift_params);
      rotation_sls_im = sat16(product[3] >>> shift_params);
      s_re            = sat16(product[2] >>> shift_params);
      s_im            = sat16(product[3] >>> shift_params);
    end
    rotation_s_re   = s_re;
    rotation_s_im   = s_im;
  end

  // row state writes
  always_comb begin
    la_write  = valid[8] && kind1 != OP_RELOAD;
    la_row    = row1;
    la_value  = 32'(product[1]) + 32'(product[0] >>> 16);

    update_write    = valid[12] && kind1 != OP_PREFORM;
    update_all      = kind1 == OP_RELOAD;
    update_row      = row1;
    update_a        = a_late;
    update_r        = zero_late ? 17'd0 : usat17(product[3] >>> 16);
    update_mantissa = y_q;
    update_exponent = zero_late ? 4'd0 : exponent_late;
    update_zero     = zero_late;

    lr_write  = valid[LAST_STAGE] && kind2 != OP_RELOAD;
    lr_row    = row2;
    lr1_value = product[2][32:16];
    lr2_value = product[3][32:16];
  end

  // latency bound, operands to diagonal update and parameters
  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      if (valid[0])
        assert (valid[7:1] == 7'd0);
      if (rotation_write_second)
        assert (4'(stamp_counter - stamp1) <= 4'd13);
      if (update_write)
        assert (4'(stamp_counter - stamp1) <= 4'd13);
    end
  end

endmodule
