module stap_chirp_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic [31:0]  sample_data,
  input  logic [8:0]   sample_bin,
  input  logic [1:0]   sample_chan,
  input  logic [31:0]  sample_address_rows,
  output logic [127:0] previous_rows,
  output logic         active,
  output logic         active_next
);

  logic [2:0]  read_bank;
  logic        write_valid;
  logic [2:0]  write_bank;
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
  end

  // write registers of each macro row
  // every row keeps its own copy of the address and data and decodes its own two write enables,
  // so that each register drives only the two banks above its channel
  for (genvar row = 0; row < 4; row++) begin : g_row
    logic [1:0]  write_enable;
    logic [7:0]  write_address_replica;
    logic [31:0] write_data_replica;
    logic        odd_select;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_enable <= '0;
      end else begin
        write_enable[0] <= sample_valid & (read_bank == {2'(row), 1'b0});
        write_enable[1] <= sample_valid & (read_bank == {2'(row), 1'b1});
      end
    end

    always_ff @(posedge clk) begin
      write_address_replica <= sample_bin[8:1];
      write_data_replica <= sample_data;
    end

    // a row that does not hold the sample's channel picks either bank, since the snapshot discards it
    always_ff @(posedge clk) begin
      odd_select <= write_bank == {2'(row), 1'b1};
    end
  end

  // banks, 2 x channel + bin[0]
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    stap_sram_2p memory (
      .clk(clk),
      .write_enable(g_row[bank / 2].write_enable[bank % 2]),
      .write_address(g_row[bank / 2].write_address_replica),
      .write_data(g_row[bank / 2].write_data_replica),
      .read_enable(sample_valid & (read_bank == 3'(bank))),
      .read_address(sample_address_rows[8 * (bank / 2) +: 8]),
      .read_data(read_data[bank])
    );

    // capture straight from the macro pins
    logic [31:0] captured;

    always_ff @(posedge clk) begin
      captured <= read_data[bank];
    end
  end

  // one registered 2:1 mux per macro row
  for (genvar row = 0; row < 4; row++) begin : g_select
    always_ff @(posedge clk) begin
      previous_rows[32 * row +: 32] <= g_row[row].odd_select ? g_bank[2 * row + 1].captured : g_bank[2 * row].captured;
    end
  end

  assign active = write_valid;
  assign active_next = sample_valid;

endmodule
