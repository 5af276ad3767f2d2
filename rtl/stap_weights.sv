module stap_weights
  import stap_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         frame_start,
  input  logic         solve_start,

  output logic [2:0]   rs_row,
  output logic [2:0]   rs_column,
  input  logic [31:0]  rs_data,
  input  logic [16:0]  rs_recip_mantissa,
  input  logic [3:0]   rs_recip_exponent,
  input  logic         rs_recip_zero,

  input  logic         swap,
  output logic         busy,
  output logic         busy_next,
  output logic         pending_valid,
  output logic [223:0] weights
);

  localparam int ROWS = 7;
  localparam int MULTS = 4;

  // back-substitution walks rows 6 to 0, reading z[i] then R[i][6] down to R[i][i+1]
  typedef enum logic [1:0] {
    IDLE,
    READ,
    HOLD
  } state_t;

  state_t     state;
  logic [2:0] row;
  logic [2:0] column;
  logic [2:0] hold_count;

  logic signed [15:0] pending_re [ROWS];
  logic signed [15:0] pending_im [ROWS];
  logic [31:0]        active     [ROWS];

  logic read_valid;
  logic read_first;
  logic read_last;

  // the next row starts once the current row's weight is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      row        <= '0;
      column     <= '0;
      hold_count <= '0;
      rs_row     <= '0;
      rs_column  <= '0;
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last  <= 1'b0;
    end else if (frame_start) begin
      state      <= IDLE;
      read_valid <= 1'b0;
    end else begin
      read_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (solve_start) begin
            state  <= READ;
            row    <= 3'd6;
            column <= 3'd7;
          end
        end
        READ: begin
          rs_row     <= row;
          rs_column  <= column;
          read_valid <= 1'b1;
          read_first <= column == 3'd7;
          read_last  <= column == row + 3'd1;
          if (column == row + 3'd1) begin
            state      <= HOLD;
            hold_count <= 3'd6;
          end else begin
            column <= column - 3'd1;
          end
        end
        HOLD: begin
          if (hold_count != 3'd0) begin
            hold_count <= hold_count - 3'd1;
          end else if (row == 3'd0) begin
            state <= IDLE;
          end else begin
            state  <= READ;
            row    <= row - 3'd1;
            column <= 3'd7;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // read register
  logic               data_valid;
  logic               data_first;
  logic               data_last;
  logic [2:0]         data_column;
  logic signed [15:0] data_re;
  logic signed [15:0] data_im;
  logic [16:0]        recip_mantissa;
  logic [3:0]         recip_exponent;
  logic               recip_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      data_valid <= 1'b0;
    else
      data_valid <= read_valid && !frame_start;
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_first  <= read_first;
      data_last   <= read_last;
      data_column <= rs_column;
      data_re     <= rs_data[31:16];
      data_im     <= rs_data[15:0];
      if (read_first) begin
        recip_mantissa <= rs_recip_mantissa;
        recip_exponent <= rs_recip_exponent;
        recip_zero     <= rs_recip_zero;
      end
    end
  end

  // complex multiplier, also used for t times the reciprocal
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;

  always_comb begin
    if (data_column == 3'd7) begin
      w_re = 16'sd4096;
      w_im = 16'sd0;
    end else begin
      w_re = pending_re[data_column];
      w_im = pending_im[data_column];
    end
  end

  logic               load_go;
  logic               load_scale;
  logic signed [15:0] load_a   [MULTS];
  logic signed [17:0] load_b   [MULTS];
  logic signed [15:0] op_a     [MULTS];
  logic signed [17:0] op_b     [MULTS];
  logic signed [25:0] part_lo  [MULTS];
  logic signed [24:0] part_hi  [MULTS];
  logic signed [35:0] product  [MULTS];
  logic signed [35:0] product_add [MULTS];

  // stage flags: 1 operands, 2 partial products, 3 products
  logic [3:1] multiply_valid;
  logic [3:1] multiply_scale;
  logic [3:1] multiply_first;
  logic [3:1] multiply_last;
  logic       accumulate_last;

  logic signed [37:0] accumulator_re;
  logic signed [37:0] accumulator_im;
  logic signed [15:0] t_re;
  logic signed [15:0] t_im;

  function automatic logic signed [15:0] sat16(input logic signed [37:0] value);
    if (value < -38'sd32768)
      return 16'sh8000;
    else if (value > 38'sd32767)
      return 16'sh7FFF;
    else
      return value[15:0];
  endfunction

  // the accumulator starts 2048 high, so t needs no rounding add
  assign t_re = sat16(accumulator_re >>> 12);
  assign t_im = sat16(accumulator_im >>> 12);

  always_comb begin
    load_go    = data_valid || accumulate_last;
    load_scale = accumulate_last;
    if (accumulate_last) begin
      load_a[0] = t_re;
      load_b[0] = $signed({1'b0, recip_mantissa});
      load_a[1] = t_im;
      load_b[1] = $signed({1'b0, recip_mantissa});
      load_a[2] = '0;
      load_b[2] = '0;
      load_a[3] = '0;
      load_b[3] = '0;
    end else begin
      load_a[0] = data_re;
      load_b[0] = 18'(w_re);
      load_a[1] = data_im;
      load_b[1] = 18'(w_im);
      load_a[2] = data_re;
      load_b[2] = 18'(w_im);
      load_a[3] = data_im;
      load_b[3] = 18'(w_re);
    end
  end

  // rounding terms: the weight's at the scaling, and 2048 in the first term of each part of acc
  always_comb begin
    for (int m = 0; m < MULTS; m++)
      product_add[m] = '0;
    if (multiply_scale[2]) begin
      product_add[0] = 36'sd1 <<< (19 - recip_exponent);
      product_add[1] = 36'sd1 <<< (19 - recip_exponent);
    end else if (multiply_first[2]) begin
      product_add[0] = 36'sd2048;
      product_add[2] = 36'sd2048;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid  <= '0;
      accumulate_last <= 1'b0;
    end else if (frame_start) begin
      multiply_valid  <= '0;
      accumulate_last <= 1'b0;
    end else begin
      multiply_valid  <= {multiply_valid[2:1], load_go};
      accumulate_last <= multiply_valid[3] && !multiply_scale[3] && multiply_last[3];
    end
  end

  always_ff @(posedge clk) begin
    multiply_scale <= {multiply_scale[2:1], load_scale};
    multiply_first <= {multiply_first[2:1], data_first};
    multiply_last  <= {multiply_last[2:1], data_last};
    if (load_go) begin
      for (int m = 0; m < MULTS; m++) begin
        op_a[m] <= load_a[m];
        op_b[m] <= load_b[m];
      end
    end
    if (multiply_valid[1]) begin
      for (int m = 0; m < MULTS; m++) begin
        part_lo[m] <= op_a[m] * $signed({1'b0, op_b[m][8:0]});
        part_hi[m] <= op_a[m] * $signed(op_b[m][17:9]);
      end
    end
    if (multiply_valid[2]) begin
      for (int m = 0; m < MULTS; m++)
        product[m] <= (36'(part_hi[m]) <<< 9) + 36'(part_lo[m]) + product_add[m];
    end
  end

  // acc = z 2^12 - sum of R[i][j] w[j]; z comes through the multiplier as z 4096
  logic signed [37:0] term_re;
  logic signed [37:0] term_im;

  assign term_re = 38'(product[0]) - 38'(product[1]);
  assign term_im = 38'(product[2]) + 38'(product[3]);

  always_ff @(posedge clk) begin
    if (multiply_valid[3] && !multiply_scale[3]) begin
      if (multiply_first[3]) begin
        accumulator_re <= term_re;
        accumulator_im <= term_im;
      end else begin
        accumulator_re <= accumulator_re - term_re;
        accumulator_im <= accumulator_im - term_im;
      end
    end
  end

  // new weight of the row
  logic               weight_write;
  logic [2:0]         weight_row;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic [4:0]         weight_shift;

  always_ff @(posedge clk) begin
    if (accumulate_last)
      weight_row <= rs_row;
  end

  assign weight_write = multiply_valid[3] && multiply_scale[3];
  assign weight_shift = 5'd20 - 5'(recip_exponent);
  assign weight_re    = recip_zero ? 16'sd0 : sat16(38'(product[0]) >>> weight_shift);
  assign weight_im    = recip_zero ? 16'sd0 : sat16(38'(product[1]) >>> weight_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ROWS; i++) begin
        pending_re[i] <= '0;
        pending_im[i] <= '0;
        active[i]     <= '0;
      end
      pending_valid <= 1'b0;
      busy          <= 1'b0;
    end else if (frame_start) begin
      for (int i = 0; i < ROWS; i++)
        active[i] <= '0;
      pending_valid <= 1'b0;
      busy          <= 1'b0;
    end else begin
      if (swap && pending_valid) begin
        for (int i = 0; i < ROWS; i++)
          active[i] <= {pending_re[i], pending_im[i]};
        pending_valid <= 1'b0;
      end
      if (solve_start) begin
        busy          <= 1'b1;
        pending_valid <= 1'b0;
      end
      if (weight_write) begin
        pending_re[weight_row] <= weight_re;
        pending_im[weight_row] <= weight_im;
        if (weight_row == 3'd0) begin
          busy          <= 1'b0;
          pending_valid <= 1'b1;
        end
      end
    end
  end

  assign busy_next = !frame_start && (solve_start || busy) && !(weight_write && weight_row == 3'd0);

  always_comb begin
    for (int k = 0; k < ROWS; k++)
      weights[32*k +: 32] = active[k];
  end

endmodule
