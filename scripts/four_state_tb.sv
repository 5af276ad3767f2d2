`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_HALF = 3.6765;
  localparam real CFG_HALF = 10.0;
  localparam int RUN_CYCLES = 600;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [31:0] in_data = '0;
  logic [8:0] in_bin = '0;
  logic [1:0] in_chan = '0;
  logic in_valid = 1'b0;
  logic out_ready = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire in_ready;
  wire [31:0] out_data;
  wire [8:0] out_bin;
  wire out_last;
  wire out_valid;
  wire [31:0] cfg_rdata;
  wire cfg_ack;
  wire [7:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  bit checking = 1'b0;
  int unknowns = 0;
  int outputs = 0;

  stap_top dut (.*);

  initial forever #(CLK_HALF) clk = ~clk;
  initial begin
    #(1.3);
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  function automatic void unknown(string name, logic [31:0] value);
    if (unknowns < 10) $display("%0.1f ns: %s is %b", $realtime, name, value);
    unknowns++;
  endfunction

  // controls at every edge of their clock once both resets are released, data while it is valid
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(in_ready)) unknown("in_ready", in_ready);
      if ($isunknown(out_valid)) unknown("out_valid", out_valid);
      if ($isunknown(out_last)) unknown("out_last", out_last);
      if (out_valid === 1'b1) begin
        outputs++;
        if ($isunknown(out_data)) unknown("out_data", out_data);
        if ($isunknown(out_bin)) unknown("out_bin", 32'(out_bin));
      end
    end
  end
  always @(negedge cfg_clk) begin
    if (checking) begin
      if ($isunknown(cfg_ack)) unknown("cfg_ack", cfg_ack);
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) unknown("cfg_rdata", cfg_rdata);
    end
  end

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    for (int cycle = 0; cycle < 40 && cfg_ack !== 1'b1; cycle++) @(negedge cfg_clk);
    if (cfg_ack !== 1'b1) $display("register access to %02h not acknowledged", address);
    cfg_req = 1'b0;
    for (int cycle = 0; cycle < 40 && cfg_ack !== 1'b0; cycle++) @(negedge cfg_clk);
  endtask

  // both resets at their minimum length, then a register read and write and the samples of four bins
  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    checking = 1'b1;

    access(1'b0, 8'h00, 32'd0);
    access(1'b1, 8'h01, 32'd1);
    for (int sample = 0; sample < 16; sample++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_bin = 9'(sample / 4);
      in_chan = 2'(sample % 4);
      in_data = {16'(sample * 1000), 16'(-sample * 700)};
      for (int cycle = 0; cycle < 100; cycle++) begin
        @(posedge clk);
        if (in_ready === 1'b1) break;
      end
      #0.1;
      in_valid = 1'b0;
    end
    repeat (RUN_CYCLES) @(posedge clk);

    $display("four-state: %0d unknown values at the outputs after reset, %0d output beats", unknowns, outputs);
    if (unknowns != 0 || outputs == 0) $fatal(1, "four-state simulation fails");
    $finish;
  end

endmodule
