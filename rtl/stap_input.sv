module stap_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [31:0] in_data,
  input  logic [8:0]  in_bin,
  input  logic [1:0]  in_chan,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        output_pop,
  output logic        chirp_start,
  output logic        bin_start,
  output logic        chirp_complete,
  output logic        tag_error,
  output logic [8:0]  expected_bin,
  output logic        sample_valid,
  output logic        sample_valid_next,
  output logic [31:0] sample_data,
  output logic [8:0]  sample_bin,
  output logic [1:0]  sample_chan,
  output logic [31:0] sample_address_rows
);

  logic        transfer;
  logic        port_transfer;
  logic [31:0] port_data;
  logic [8:0]  port_bin;
  logic [1:0]  port_chan;
  logic        start_tag;
  logic        in_sequence;
  logic        in_chirp;
  logic [1:0]  expected_chan;
  logic        follow;
  logic        accept;
  logic        bin_end;
  logic        bin_open;
  logic        bin_open_next;
  logic        abandon;
  logic [2:0]  bins_held;
  logic [2:0]  bins_held_next;
  logic [2:0]  bins_kept;
  logic [2:0]  bins_popped;
  logic        room_kept;
  logic        room_popped;

  assign transfer = in_valid & in_ready;

  // port registers, the tags are checked in the cycle after the transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_transfer <= 1'b0;
    end else begin
      port_transfer <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      port_data <= in_data;
      port_bin <= in_bin;
      port_chan <= in_chan;
    end
  end

  assign start_tag = (port_bin == 9'd0) & (port_chan == 2'd0);
  assign in_sequence = (port_bin == expected_bin) & (port_chan == expected_chan);

  // classify the transfer
  assign chirp_start = port_transfer & start_tag;
  assign follow = port_transfer & in_chirp & !start_tag & in_sequence;
  assign tag_error = port_transfer & in_chirp & !start_tag & !in_sequence;
  assign accept = chirp_start | follow;
  assign bin_start = accept & (port_chan == 2'd0);
  assign bin_end = follow & (expected_chan == 2'd3);
  assign chirp_complete = bin_end & (expected_bin == 9'd511);

  // expected tag, hunting for bin 0 channel 0 while out of a chirp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_chirp <= 1'b0;
      expected_bin <= '0;
      expected_chan <= '0;
    end else if (chirp_start) begin
      in_chirp <= 1'b1;
      expected_bin <= '0;
      expected_chan <= 2'd1;
    end else if (chirp_complete | tag_error) begin
      in_chirp <= 1'b0;
      expected_bin <= '0;
      expected_chan <= '0;
    end else if (follow) begin
      expected_chan <= expected_chan + 2'd1;
      if (expected_chan == 2'd3) begin
        expected_bin <= expected_bin + 9'd1;
      end
    end
  end

  // output credit, one slot per bin from its channel 0 until its output leaves
  // out_ready arrives late in the cycle, so both outcomes of a pop are formed ahead and it only selects
  assign abandon = bin_open & (tag_error | chirp_start);
  assign bin_open_next = bin_start | (bin_open & !bin_end & !tag_error);
  assign bins_kept = bins_held + {2'd0, bin_start} - {2'd0, abandon};
  assign bins_popped = bins_kept - 3'd1;
  assign bins_held_next = output_pop ? bins_popped : bins_kept;
  assign room_kept = bin_open_next | (bins_kept < 3'd4);
  assign room_popped = bin_open_next | (bins_popped < 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_open <= 1'b0;
      bins_held <= '0;
      in_ready <= 1'b0;
    end else begin
      bin_open <= bin_open_next;
      bins_held <= bins_held_next;
      in_ready <= enable & !transfer & (output_pop ? room_popped : room_kept);
    end
  end

  // accepted sample
  assign sample_valid_next = accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      sample_data <= port_data;
      sample_bin <= port_bin;
      sample_chan <= port_chan;
    end
  end

  // one copy of the read address for each chirp buffer macro row, so that no one flop drives all eight banks
  for (genvar row = 0; row < 4; row++) begin : g_row
    logic [7:0] address_replica;

    always_ff @(posedge clk) begin
      if (accept) begin
        address_replica <= port_bin[8:1];
      end
    end

    assign sample_address_rows[8 * row +: 8] = address_replica;
  end

endmodule
