module stap_train_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic        write_half,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic        read_half,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,
  output logic        active,
  output logic        active_next
);

  logic        write_valid;
  logic        write_half_q;
  logic [7:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        read_half_delay;
  logic [63:0] macro_data [2];

  // write registers beside the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_half_q <= write_half;
    write_address_q <= write_address;
    write_data_q <= write_data;
    read_half_delay <= read_half;
  end

  // one half is written by the chirp while the array reads the other
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic write_select;
    logic read_select;

    assign write_select = write_valid & (write_half_q == 1'(half));
    assign read_select = read_enable & (read_half == 1'(half));

    stap_sram_1p memory (
      .clk(clk),
      .enable(write_select | read_select),
      .write_enable(write_select),
      .address(write_select ? write_address_q : read_address),
      .write_data(write_data_q),
      .read_data(macro_data[half])
    );

    logic [63:0] captured;

    always_ff @(posedge clk) begin
      captured <= macro_data[half];
    end
  end

  // read register between the halves, a cycle ahead of the array's rounding, with the half
  // selects copied for each byte so that every copy sits beside its byte
  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
    logic [1:0] half_select_replica;

    always_ff @(posedge clk) begin
      half_select_replica <= {read_half_delay, !read_half_delay};
      read_data[8 * byte_index +: 8] <=
          (g_half[0].captured[8 * byte_index +: 8] & {8{half_select_replica[0]}})
        | (g_half[1].captured[8 * byte_index +: 8] & {8{half_select_replica[1]}});
    end
  end

  assign active = write_valid;
  assign active_next = write_enable;

endmodule
