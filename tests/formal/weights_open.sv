module weights_open (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] in_data,
  input  logic [8:0]  in_bin,
  input  logic [1:0]  in_chan,
  input  logic        in_valid,
  input  logic        out_ready,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in
);

  logic        in_ready;
  logic [31:0] out_data;
  logic [8:0]  out_bin;
  logic        out_last;
  logic        out_valid;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
  logic [7:0]  scan_out;

  stap_top top (
    .clk(clk), .rst_n(rst_n),
    .in_data(in_data), .in_bin(in_bin), .in_chan(in_chan), .in_valid(in_valid), .in_ready(in_ready),
    .out_data(out_data), .out_bin(out_bin), .out_last(out_last), .out_valid(out_valid), .out_ready(out_ready),
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n), .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata), .cfg_rdata(cfg_rdata), .cfg_ack(cfg_ack),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first)
      assume (!rst_n);
  end

  // every flag that the weight unit reads opens its gate
  always_comb begin
    if (top.clk_rst_n) begin
      assert (!top.frame_start || top.weight_open);
      assert (!top.swap || top.weight_open);
      assert (!top.set_done || top.weight_open);
      assert (!top.weight_busy || top.weight_open);
    end
  end

  // array gate open with set_done
  always_comb begin
    if (top.clk_rst_n)
      assert (!top.set_done || top.array_open);
  end

endmodule
