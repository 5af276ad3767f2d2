module stap_chirp_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic [31:0]  sample_data,
  input  logic [8:0]   sample_bin,
  input  logic [1:0]   sample_chan,
  output logic [127:0] previous_rows,
  output logic         active
);

  logic [2:0]  read_bank;
  logic        write_valid;
  logic [2:0]  write_bank;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  odd_select;
  logic [31:0] read_data [8];

  assign read_bank = {sample_chan, sample_bin[0]};

  // the write trails the read by one cycle, so the two ports never meet on one word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= read_bank;
    write_address <= sample_bin[8:1];
    write_data <= sample_data;
  end

  // each row decodes its own select, so that no one flop drives all four rows
  // a row that does not hold the sample's channel picks either bank, since the snapshot discards it
  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      odd_select[row] <= write_bank == {2'(row), 1'b1};
    end
  end

  // banks, 2 x channel + bin[0]
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    stap_sram_2p memory (
      .clk(clk),
      .write_enable(write_valid & (write_bank == 3'(bank))),
      .write_address(write_address),
      .write_data(write_data),
      .read_enable(sample_valid & (read_bank == 3'(bank))),
      .read_address(sample_bin[8:1]),
      .read_data(read_data[bank])
    );

    // capture straight from the macro pins
    logic [31:0] captured;

    always_ff @(posedge clk) begin
      captured <= read_data[bank];
    end
  end

  // one registered 2:1 mux per macro row
  for (genvar row = 0; row < 4; row++) begin : g_row
    always_ff @(posedge clk) begin
      previous_rows[32 * row +: 32] <= odd_select[row] ? g_bank[2 * row + 1].captured : g_bank[2 * row].captured;
    end
  end

  assign active = write_valid;

endmodule
