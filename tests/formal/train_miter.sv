module train_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic        write_half,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic        read_half,
  input  logic        other_half,
  input  logic [7:0]  read_address
);

  // the second copy's half is free while no read is made
  logic mutant_half;

  assign mutant_half = read_enable ? read_half : other_half;

  logic [63:0] read_data   [2];
  logic        active      [2];
  logic        active_next [2];

  stap_train_buffer original (
    .clk(clk), .rst_n(rst_n), .write_enable(write_enable), .write_half(write_half),
    .write_address(write_address), .write_data(write_data), .read_enable(read_enable), .read_half(read_half),
    .read_address(read_address), .read_data(read_data[0]), .active(active[0]), .active_next(active_next[0])
  );

`ifdef PATCHED
  stap_train_buffer_mutant mutant (
`else
  stap_train_buffer mutant (
`endif
    .clk(clk), .rst_n(rst_n), .write_enable(write_enable), .write_half(write_half),
    .write_address(write_address), .write_data(write_data), .read_enable(read_enable), .read_half(mutant_half),
    .read_address(read_address), .read_data(read_data[1]), .active(active[1]), .active_next(active_next[1])
  );

  // reset in the first cycle, registers without reset start apart
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first)
      assume (!rst_n);
  end

  // The macros are cut. Each gives the same read data in both copies, because it starts from the
  // same contents and sees the same access in every cycle in which it is enabled.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic enable [2];
    logic write  [2];

    assign enable[0] = original.g_half[half].memory.enable;
    assign enable[1] = mutant.g_half[half].memory.enable;
    assign write[0] = original.g_half[half].memory.write_enable;
    assign write[1] = mutant.g_half[half].memory.write_enable;

    always_comb begin
      assume (original.g_half[half].memory.read_data == mutant.g_half[half].memory.read_data);
      assert (enable[0] == enable[1]);
      if (enable[0]) begin
        assert (write[0] == write[1]);
        assert (original.g_half[half].memory.address == mutant.g_half[half].memory.address);
      end
      if (enable[0] && write[0])
        assert (original.g_half[half].memory.write_data == mutant.g_half[half].memory.write_data);
    end
  end

  // read data follows the half of three cycles before
  logic [3:1] half_history = '0;

  always_ff @(posedge clk) begin
    half_history <= {half_history[2:1], read_half == mutant_half};
  end

  always_comb begin
    assert (active[0] == active[1]);
    assert (active_next[0] == active_next[1]);
    if (half_history == 3'b111)
      assert (read_data[0] == read_data[1]);
  end

endmodule
