`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 200;
  localparam real HALF_PERIOD = 10.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire [31:0] out_data;
  wire [8:0] out_bin;
  wire out_last;
  wire out_valid;
  wire in_ready;
  wire [31:0] cfg_rdata;
  wire cfg_ack;

  int length [CHAINS];
  int inverted [CHAINS];
  int mismatches [CHAINS];
  int total_bits = 0;

  stap_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_data(32'd0),
    .in_bin(9'd0),
    .in_chan(2'd0),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_bin(out_bin),
    .out_last(out_last),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(8'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(cfg_rdata),
    .cfg_ack(cfg_ack),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clocks, both at 50 MHz and apart in phase
  initial forever #(HALF_PERIOD) clk = ~clk;
  initial begin
    #(HALF_PERIOD / 2.0);
    forever #(HALF_PERIOD) cfg_clk = ~cfg_clk;
  end

  // scan_out[chain] must repeat scan_in[chain] exactly length[chain] clock edges later
  task automatic shift(input int chain);
    bit pattern [];
    bit expected;
    pattern = new[total_bits];
    foreach (pattern[t]) pattern[t] = 1'($urandom());
    for (int t = 0; t < total_bits; t++) begin
      if (chain < 7) @(negedge clk);
      else @(negedge cfg_clk);
      if (t >= length[chain]) begin
        expected = pattern[t - length[chain]] ^ 1'(inverted[chain]);
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 3)
            $display("chain %0d: bit %0d reads %b, expected %b", chain, t, scan_out[chain], expected);
          mismatches[chain]++;
        end
      end
      scan_in[chain] = pattern[t];
    end
  endtask

  initial begin
    string path;
    int file;
    int longest = 0;
    int flops = 0;
    int failed = 0;
    if (!$value$plusargs("chains=%s", path)) path = "chains.txt";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d", length[chain], inverted[chain]) != 2) $fatal(1, "%s lists fewer than %0d chains", path, CHAINS);
      if (length[chain] > longest) longest = length[chain];
      flops += length[chain];
      mismatches[chain] = 0;
    end
    $fclose(file);
    total_bits = longest + EXTRA_BITS;

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0 || mismatches[chain] != 0) begin
        $display("chain %0d of %0d flops: %0d of %0d bits wrong", chain, length[chain], mismatches[chain],
                 total_bits - length[chain]);
        failed++;
      end
    end
    $display("scan shift: %0d of %0d chains pass, %0d flops, longest %0d", CHAINS - failed, CHAINS, flops, longest);
    if (failed != 0) $fatal(1, "scan shift fails");
    $finish;
  end

endmodule
