module stap_cancel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         snapshot_valid,
  input  logic         snapshot_valid_next,
  input  logic         snapshot_first,
  input  logic [8:0]   snapshot_bin,
  input  logic [1:0]   snapshot_chan,
  input  logic [31:0]  snapshot_current,
  input  logic [31:0]  snapshot_previous,
  input  logic [223:0] weights,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [31:0]  out_data,
  output logic [8:0]   out_bin,
  output logic         out_last,
  output logic         active,
  output logic         active_next
);

  // the reference enters as a product with -1.0, so every slot is a multiply
  localparam logic [31:0] REFERENCE_WEIGHT = {16'hF000, 16'h0000};

  logic [223:0]       weight_copy;
  logic               second_slot;
  logic [31:0]        slot_weight;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic [8:0]         operand_bin;
  logic [31:0]        slot_sample;
  logic signed [24:0] low_product [4];
  logic signed [23:0] high_product [4];
  logic signed [31:0] low_wide [4];
  logic signed [31:0] high_wide [4];
  logic signed [31:0] product [4];
  logic signed [32:0] sum_real;
  logic signed [32:0] sum_imag;
  logic [35:0]        addend [2];
  logic [17:0]        acc_low [2];
  logic [17:0]        acc_high [2];
  logic               acc_carry [2];
  logic [17:0]        rounded_high [2];
  logic signed [23:0] round_real;
  logic signed [23:0] round_imag;
  logic [15:0]        result_real;
  logic [15:0]        result_imag;
  logic [4:0]         stage_valid;
  logic [2:0]         stage_first;
  logic [3:0]         stage_last;
  logic [8:0]         stage_bin [4];
  logic               result_valid;
  logic [31:0]        result_data;
  logic [8:0]         result_bin;
  logic [41:0]        fifo [4];
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [2:0]         fifo_count;
  logic               push;
  logic               pop;

  // weights of the chirp, taken when its first sample arrives, after its swap
  always_ff @(posedge clk) begin
    if (snapshot_valid & snapshot_first) begin
      weight_copy <= weights;
    end
  end

  // two product slots per sample: current, then previous
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_slot <= 1'b0;
    end else begin
      second_slot <= snapshot_valid;
    end
  end

  always_comb begin
    if (snapshot_valid) begin
      if (snapshot_chan == 2'd0) begin
        slot_weight = REFERENCE_WEIGHT;
      end else begin
        slot_weight = weight_copy[{snapshot_chan - 2'd1, 5'd0} +: 32];
      end
    end else begin
      slot_weight = weight_copy[{snapshot_chan + 3'd3, 5'd0} +: 32];
    end
  end

  assign slot_sample = snapshot_valid ? snapshot_current : snapshot_previous;

  // operands
  always_ff @(posedge clk) begin
    operand_first <= snapshot_valid & (snapshot_chan == 2'd0);
    operand_last <= !snapshot_valid & (snapshot_chan == 2'd3);
    operand_bin <= snapshot_bin;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= snapshot_valid | second_slot;
    end
  end

  // four real products wr xr, wi xi, wr xi and wi xr, each with its own copy of the operand
  // registers beside it and split over two register stages on the bytes of the weight
  for (genvar i = 0; i < 4; i++) begin : g_multiply
    localparam int W_PART = (i % 2 == 0) ? 16 : 0;
    localparam int X_PART = (i == 0 || i == 3) ? 16 : 0;

    logic signed [15:0] factor_w_replica;
    logic signed [15:0] factor_x_replica;

    always_ff @(posedge clk) begin
      factor_w_replica <= slot_weight[W_PART +: 16];
      factor_x_replica <= slot_sample[X_PART +: 16];
    end

    always_ff @(posedge clk) begin
      low_product[i] <= factor_x_replica * $signed({1'b0, factor_w_replica[7:0]});
      high_product[i] <= factor_x_replica * $signed(factor_w_replica[15:8]);
    end

    assign low_wide[i] = low_product[i];
    assign high_wide[i] = high_product[i];

    always_ff @(posedge clk) begin
      product[i] <= (high_wide[i] <<< 8) + low_wide[i];
    end
  end

  // complex sum and accumulation, exact
  always_ff @(posedge clk) begin
    sum_real <= 33'(product[0]) - 33'(product[1]);
    sum_imag <= 33'(product[2]) + 33'(product[3]);
  end

  // The accumulator is kept in two halves with the carry between them registered, which halves its
  // loop. It starts at 2048, so the rounding only adds the last carry.
  assign addend[0] = ~36'(sum_real);
  assign addend[1] = ~36'(sum_imag);

  for (genvar part = 0; part < 2; part++) begin : g_accumulate
    always_ff @(posedge clk) begin
      if (stage_valid[2]) begin
        if (stage_first[2]) begin
          {acc_carry[part], acc_low[part]} <= 19'd2048 + 19'(addend[part][17:0]) + 19'd1;
          acc_high[part] <= addend[part][35:18];
        end else begin
          {acc_carry[part], acc_low[part]} <= 19'(acc_low[part]) + 19'(addend[part][17:0]) + 19'd1;
          acc_high[part] <= acc_high[part] + addend[part][35:18] + 18'(acc_carry[part]);
        end
      end
    end

    assign rounded_high[part] = acc_high[part] + 18'(acc_carry[part]);
  end

  // slot flags along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[1:0], operand_first};
    stage_last <= {stage_last[2:0], operand_last & operand_valid};
    stage_bin[0] <= operand_bin;
    stage_bin[1] <= stage_bin[0];
    stage_bin[2] <= stage_bin[1];
    stage_bin[3] <= stage_bin[2];
  end

  // round to nearest and saturate
  assign round_real = {rounded_high[0], acc_low[0][17:12]};
  assign round_imag = {rounded_high[1], acc_low[1][17:12]};

  always_comb begin
    if (round_real > 24'sd32767) begin
      result_real = 16'h7FFF;
    end else if (round_real < -24'sd32768) begin
      result_real = 16'h8000;
    end else begin
      result_real = round_real[15:0];
    end
    if (round_imag > 24'sd32767) begin
      result_imag = 16'h7FFF;
    end else if (round_imag < -24'sd32768) begin
      result_imag = 16'h8000;
    end else begin
      result_imag = round_imag[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid[3] & stage_last[3];
    end
  end

  always_ff @(posedge clk) begin
    result_data <= {result_real, result_imag};
    result_bin <= stage_bin[3];
  end

  // output fifo, never full because the front end holds one credit per bin
  assign push = result_valid;
  assign pop = out_valid & out_ready;

  // entries are reset so that out_last is never unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        fifo[i] <= '0;
      end
    end else if (push) begin
      fifo[write_pointer] <= {result_bin == 9'd511, result_bin, result_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push & !pop & (fifo_count == 3'd4)));
    end
  end

  assign out_valid = fifo_count != 3'd0;
  assign out_data = fifo[read_pointer][31:0];
  assign out_bin = fifo[read_pointer][40:32];
  assign out_last = fifo[read_pointer][41];

  assign active = snapshot_valid | second_slot | operand_valid | (|stage_valid) | result_valid | out_valid;

  // the next value of each flag in active, where result_valid follows stage_valid[3]
  // out_ready arrives late in the cycle, so it only selects between the FIFO's outcomes with and without a pop
  assign active_next = snapshot_valid_next | snapshot_valid | second_slot | operand_valid | (|stage_valid[3:0])
                     | (out_ready ? (push | (fifo_count > 3'd1)) : (push | out_valid));

endmodule
