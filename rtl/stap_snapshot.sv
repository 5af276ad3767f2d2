module stap_snapshot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic [31:0]  sample_data,
  input  logic [8:0]   sample_bin,
  input  logic [1:0]   sample_chan,
  input  logic         sample_first,
  input  logic         sample_present,
  input  logic         sample_train,
  input  logic [5:0]   sample_index,
  input  logic         sample_half,
  input  logic [127:0] previous_rows,
  output logic         snapshot_valid,
  output logic         snapshot_valid_next,
  output logic         snapshot_first,
  output logic [8:0]   snapshot_bin,
  output logic [1:0]   snapshot_chan,
  output logic [31:0]  snapshot_current,
  output logic [31:0]  snapshot_previous,
  output logic         train_write,
  output logic         train_half,
  output logic [7:0]   train_address,
  output logic [63:0]  train_word,
  output logic         active,
  output logic         active_next
);

  logic [2:0]  valid_delay;
  logic [2:0]  first_delay;
  logic [2:0]  train_delay;
  logic [2:0]  half_delay;
  logic [31:0] data_delay [3];
  logic [8:0]  bin_delay [3];
  logic [1:0]  chan_delay [3];
  logic [5:0]  index_delay [3];
  logic [1:0]  present_delay;
  logic [3:0]  row_select;
  logic [31:0] previous;
  logic        snapshot_train;
  logic        snapshot_half;
  logic [5:0]  snapshot_index;

  // align with the registered chirp buffer rows, three cycles behind the accept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      first_delay <= '0;
      train_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], sample_valid};
      first_delay <= {first_delay[1:0], sample_first};
      train_delay <= {train_delay[1:0], sample_train};
    end
  end

  always_ff @(posedge clk) begin
    half_delay <= {half_delay[1:0], sample_half};
    data_delay[0] <= sample_data;
    bin_delay[0] <= sample_bin;
    chan_delay[0] <= sample_chan;
    index_delay[0] <= sample_index;
    for (int k = 1; k < 3; k++) begin
      data_delay[k] <= data_delay[k - 1];
      bin_delay[k] <= bin_delay[k - 1];
      chan_delay[k] <= chan_delay[k - 1];
      index_delay[k] <= index_delay[k - 1];
    end
  end

  // row select decoded a cycle ahead, none while the previous chirp is absent
  always_ff @(posedge clk) begin
    present_delay <= {present_delay[0], sample_present};
    for (int row = 0; row < 4; row++) begin
      row_select[row] <= present_delay[1] & (chan_delay[1] == 2'(row));
    end
  end

  // previous chirp reads as zero while it is absent
  always_comb begin
    previous = '0;
    for (int row = 0; row < 4; row++) begin
      previous = previous | (previous_rows[32 * row +: 32] & {32{row_select[row]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_valid <= 1'b0;
      snapshot_first <= 1'b0;
      snapshot_train <= 1'b0;
    end else begin
      snapshot_valid <= valid_delay[2];
      snapshot_first <= first_delay[2];
      snapshot_train <= train_delay[2] & valid_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    snapshot_bin <= bin_delay[2];
    snapshot_chan <= chan_delay[2];
    snapshot_current <= data_delay[2];
    snapshot_previous <= previous;
    snapshot_half <= half_delay[2];
    snapshot_index <= index_delay[2];
  end

  // training word of one channel
  assign train_write = snapshot_valid & snapshot_train;
  assign train_half = snapshot_half;
  assign train_address = {snapshot_index, snapshot_chan};
  assign train_word = {snapshot_current, snapshot_previous};

  assign snapshot_valid_next = valid_delay[2];

  assign active = |valid_delay;
  assign active_next = |{valid_delay[1:0], sample_valid};

endmodule
