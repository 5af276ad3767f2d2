`timescale 1ns / 1ps

// replays the testbench's workload stimulus into the netlist and traces one window of it, since Verilator
// 5.046 stops with an internal error when the testbench itself is traced; register reads are left out,
// because they only return weights and status
module power_window;

  localparam int CHIRP_SAMPLES = 2048;
  localparam real CFG_HALF = 10.0;
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_SAMPLE = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_READ = 4'd3;
  localparam logic [3:0] OP_IDLE = 4'd4;
  localparam logic [3:0] OP_DRAIN = 4'd5;
  localparam logic [3:0] OP_RESET = 4'd6;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [31:0] in_data = '0;
  logic [8:0] in_bin = '0;
  logic [1:0] in_chan = '0;
  logic in_valid = 1'b0;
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
  logic out_ready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  logic [95:0] stimulus [1 << 17];
  real clk_period = 7.353;
  string path = "window.vcd";
  bit idle_window = 1'b0;
  int window_cycles = 1000;
  longint cycle = 0;
  longint first_cycle = 0;
  int accepted = 0;
  int idle = 0;
  bit dumping = 1'b0;

  stap_top dut (.*);

  initial begin
    idle_window = $test$plusargs("idle");
    void'($value$plusargs("vcd=%s", path));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("period_ns=%f", clk_period));
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      forever #(CFG_HALF) cfg_clk = ~cfg_clk;
    join_none
  end

  // the idle window starts 500 cycles after the last sample before the workload's idle stretch, and
  // the busy one at bin 64 of chirp 4, while the array drains a set and the cancel path runs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && in_ready) begin
      accepted <= accepted + 1;
      idle <= 0;
    end else begin
      idle <= idle + 1;
    end
    if (!dumping && (idle_window ? accepted >= 2 * CHIRP_SAMPLES && idle == 500
                                 : accepted == 4 * CHIRP_SAMPLES + 256)) begin
      $dumpfile(path);
      $dumpvars(0, dut);
      dumping <= 1'b1;
      first_cycle <= cycle;
    end
    if (dumping && cycle == first_cycle + window_cycles) begin
      $display("%s window: cycles %0d to %0d", idle_window ? "idle" : "busy", first_cycle, cycle);
      $dumpflush;
      $finish;
    end
  end

  initial begin
    string file;
    logic [95:0] word;
    if (!$value$plusargs("stimulus=%s", file)) file = "tests/cases/workload.stim";
    $readmemh(file, stimulus);

    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (40) @(posedge cfg_clk);

    for (int index = 0; index < $size(stimulus); index++) begin
      word = stimulus[index];
      if (word[95:92] != OP_SAMPLE && word[95:92] != OP_READ) begin
        @(negedge clk);
        in_valid = 1'b0;
      end
      case (word[95:92])
        OP_END: break;
        OP_SAMPLE: begin
          @(negedge clk);
          in_valid = 1'b1;
          in_bin = word[90:82];
          in_chan = word[81:80];
          in_data = word[31:0];
          do @(posedge clk); while (!in_ready);
        end
        OP_WRITE: begin
          @(negedge cfg_clk);
          cfg_req = 1'b1;
          cfg_we = 1'b1;
          cfg_addr = word[87:80];
          cfg_wdata = word[31:0];
          do @(posedge cfg_clk); while (!cfg_ack);
          @(negedge cfg_clk);
          cfg_req = 1'b0;
          do @(posedge cfg_clk); while (cfg_ack);
        end
        OP_IDLE, OP_RESET: begin
          if (word[95:92] == OP_RESET) rst_n = 1'b0;
          repeat (word[31:0]) @(negedge clk);
          rst_n = 1'b1;
        end
        OP_DRAIN: repeat (64) @(negedge clk);
        default: ;
      endcase
    end
    $display("the stimulus ended before the %s window", idle_window ? "idle" : "busy");
    $fatal(1, "no power window");
  end

endmodule
