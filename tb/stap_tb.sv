`timescale 1ns / 1ps

module stap_tb;

  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXP_DEPTH = 1 << 17;
  localparam int CHIRPS_MAX = 256;
  localparam int STALL_CYCLES = 10000;
  localparam int RUN_CYCLES_MAX = 150000;
  localparam int ERRORS_MAX = 10;

  localparam logic [31:0] ID_VALUE = 32'h5354_4150;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_DIAG_LOAD = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_UNUSED = 8'h0C;
  localparam logic [31:0] DIAG_LOAD_RESET = 32'h0000_0080;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_SAMPLE = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_READ = 4'd3;
  localparam logic [3:0] OP_IDLE = 4'd4;
  localparam logic [3:0] OP_DRAIN = 4'd5;
  localparam logic [3:0] OP_RESET = 4'd6;
  localparam logic [3:0] OP_OUTPUT = 4'd1;

  localparam real CFG_HALF = 10.0;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] in_data = '0;
  logic [8:0] in_bin = '0;
  logic [1:0] in_chan = '0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [31:0] out_data;
  logic [8:0] out_bin;
  logic out_last;
  logic out_valid;
  logic out_ready = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic cfg_ack;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  stap_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_bin(in_bin),
    .in_chan(in_chan),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_bin(out_bin),
    .out_last(out_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_ack(cfg_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string then_name = "";
  string case_folder = "tests/cases";
  real clk_period = 7.353;
  real cfg_phase = 0.0;
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5679;
  int gap_percent = 0;
  int ready_percent = 100;
  bit bursty_ready = 1'b0;
  bit offer_while_blocked = 1'b0;
  bit depth_run = 1'b0;
  bit workload_run = 1'b0;
  bit late_run = 1'b0;
  bit cfg_reset_sweep = 1'b0;
  bit reset_min_run = 1'b0;
  bit both_resets_at_stimulus = 1'b0;
  bit overlapped_reads = 1'b0;
  bit clear_race_run = 1'b0;
  int late_reads = 0;
  int longest_idle = 0;
  int chirps_after_idle = 0;
  logic [95:0] read_queue [$];
  bit reads_busy = 1'b0;
  bit sweep_done = 1'b0;

  // vectors
  logic [95:0] stim_mem [STIM_DEPTH];
  logic [63:0] exp_mem [EXP_DEPTH];
  int exp_index = 0;

  // bench state
  int errors = 0;
  bit checking = 1'b0;
  bit own_mode = 1'b0;
  bit own_running = 1'b0;
  bit player_done = 1'b0;
  bit cfg_lock = 1'b0;
  bit cfg_abort = 1'b0;
  longint cycle = 0;
  longint last_progress = 0;
  string player_state = "start";
  real last_reset_ns = 0.0;
  real access_ns = 0.0;
  int sweep_cycles = 32;

  // sample tracking
  bit in_chirp = 1'b0;
  logic [8:0] next_bin = '0;
  logic [1:0] next_chan = '0;
  logic [31:0] reference = '0;
  int owed = 0;
  int received = 0;
  int chirps_since_reset = 0;
  bit tag_error_expected = 1'b0;
  bit frame_armed = 1'b1;
  int frame_chirp = -1;
  int chirp_starts = 0;
  longint chirp_start_cycle [CHIRPS_MAX];
  bit chirp_clean [CHIRPS_MAX];
  bit source_paused = 1'b0;
  logic [41:0] own_queue [$];
  int owed_chirp [$];
  real reference_power [CHIRPS_MAX];
  real output_power [CHIRPS_MAX];
  int output_bins [CHIRPS_MAX];

  // protocol history
  bit previous_transfer = 1'b0;
  bit previous_rst_n = 1'b0;
  bit previous_out_valid = 1'b0;
  bit previous_out_ready = 1'b0;
  logic [41:0] previous_out = '0;
  int cycles_since_release = 0;
  bit previous_cfg_req = 1'b0;
  bit previous_cfg_ack = 1'b0;
  bit previous_cfg_rst_n = 1'b0;
  int cfg_edges_in_clk_reset = 0;

  // sweep outcome per offset
  int sweep_old [64];
  int sweep_new [64];
  int sweep_skipped = 0;

  // W1C clear against a tag error
  real ack_rise_ns = 0.0;
  real tag_error_ns = -1.0;
  int race_kept [64];
  int race_cleared [64];
  int race_judged = 0;

  // random numbers
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors >= ERRORS_MAX) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic string hex_output(logic [41:0] word);
    return $sformatf("bin %0d last %0d data %08h", word[41:33], word[32], word[31:0]);
  endfunction

  function automatic real power(logic [31:0] word);
    real i_part;
    real q_part;
    i_part = real'($signed(word[31:16])) / 32768.0;
    q_part = real'($signed(word[15:0])) / 32768.0;
    return i_part * i_part + q_part * q_part;
  endfunction

  // clocks
  initial begin : clock_setup
    string text;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("cases=%s", text)) case_folder = text;
    if ($value$plusargs("then=%s", text)) then_name = text;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.353;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name[i]);
    end
    random_state = seed ^ 32'h9E37_79B9;
    if (random_state == 0) random_state = 1;
    cfg_phase = 1.7183 + real'(seed % 97) * 0.2071;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(cfg_phase);
        forever #(CFG_HALF) cfg_clk = ~cfg_clk;
      end
    join_none
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle - last_progress > STALL_CYCLES) begin
      $display("BENCH FAIL stalled for %0d cycles while %s (output %0d of %0d owed, expected entry %0d)",
               STALL_CYCLES, player_state, received, owed, exp_index);
      $finish;
    end
    if (cycle > RUN_CYCLES_MAX) begin
      $display("BENCH FAIL run exceeds %0d cycles while %s", RUN_CYCLES_MAX, player_state);
      $finish;
    end
  end

  // accepted samples as the front end must see them
  function automatic void note_chirp_start();
    if (chirp_starts < CHIRPS_MAX) begin
      chirp_start_cycle[chirp_starts] = cycle;
      chirp_clean[chirp_starts] = !source_paused;
    end
    chirp_starts++;
    source_paused = 1'b0;
    chirps_since_reset++;
    chirps_after_idle++;
    if (frame_armed) begin
      frame_armed = 1'b0;
      frame_chirp = 0;
    end else if (frame_chirp >= 0) begin
      frame_chirp++;
    end
  endfunction

  function automatic void note_bin_done(logic [8:0] bin);
    logic [41:0] word;
    word = {bin, bin == 9'd511, reference};
    owed++;
    owed_chirp.push_back(frame_chirp);
    if (own_mode) own_queue.push_back(word);
    if (frame_chirp >= 0 && frame_chirp < CHIRPS_MAX)
      reference_power[frame_chirp] += power(reference);
  endfunction

  function automatic void note_accept(logic [8:0] bin, logic [1:0] chan, logic [31:0] data);
    last_progress = cycle;
    if (bin == 0 && chan == 0) begin
      note_chirp_start();
      in_chirp = 1'b1;
      reference = data;
      next_bin = 0;
      next_chan = 1;
    end else if (in_chirp && bin == next_bin && chan == next_chan) begin
      if (chan == 0) reference = data;
      if (chan == 3) begin
        note_bin_done(bin);
        if (bin == 9'd511) in_chirp = 1'b0;
        next_bin = bin + 1;
        next_chan = 0;
      end else begin
        next_chan = chan + 1;
      end
    end else if (in_chirp) begin
      in_chirp = 1'b0;
      tag_error_expected = 1'b1;
      tag_error_ns = $realtime;
    end
  endfunction

  function automatic void note_clk_reset();
    logic [3:0] op;
    last_reset_ns = $realtime;
    in_chirp = 1'b0;
    owed = 0;
    received = 0;
    owed_chirp.delete();
    own_queue.delete();
    chirps_since_reset = 0;
    tag_error_expected = 1'b0;
    frame_armed = 1'b1;
    if (!own_mode) begin
      // outputs listed before the marker that have not left are lost
      op = exp_mem[exp_index][63:60];
      while (op == OP_OUTPUT) begin
        exp_index++;
        op = exp_mem[exp_index][63:60];
      end
      if (op == OP_RESET) exp_index++;
      else fail("clk reset without a reset marker in the expected outputs");
    end
  endfunction

  // output checking
  function automatic void check_output(logic [8:0] bin, logic last, logic [31:0] data);
    logic [41:0] got;
    logic [41:0] want;
    logic [63:0] entry;
    int chirp;
    got = {bin, last, data};
    last_progress = cycle;
    if (own_mode) begin
      if (own_queue.size() == 0) begin
        fail($sformatf("unexpected output %s", hex_output(got)));
        return;
      end
      want = own_queue.pop_front();
    end else begin
      entry = exp_mem[exp_index];
      if (entry[63:60] != OP_OUTPUT) begin
        fail($sformatf("unexpected output %s (expected entry %0d is op %0d)", hex_output(got), exp_index,
                       entry[63:60]));
        return;
      end
      want = entry[41:0];
      exp_index++;
    end
    if (got != want)
      fail($sformatf("output %0d: expected %s, got %s", received, hex_output(want), hex_output(got)));
    received++;
    chirp = owed_chirp.size() > 0 ? owed_chirp.pop_front() : -1;
    if (chirp >= 0 && chirp < CHIRPS_MAX) begin
      output_power[chirp] += power(data);
      output_bins[chirp]++;
    end
  endfunction

  // clk domain monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if (!rst_n) begin
        if (in_ready) fail("in_ready high while rst_n is asserted");
        if (out_valid) fail("out_valid high while rst_n is asserted");
        cycles_since_release = 0;
      end else begin
        if (cycles_since_release < 2 && in_ready)
          fail($sformatf("in_ready high %0d cycles after the release of rst_n", cycles_since_release + 1));
        if (cycles_since_release < 1000) cycles_since_release++;
        if ($isunknown({in_ready, out_valid})) fail("in_ready or out_valid unknown");
        if (out_valid && $isunknown({out_data, out_bin, out_last})) fail("out_ data unknown while out_valid");
        if (previous_transfer && in_ready) fail("in_ready high in the cycle after a transfer");
        if (previous_rst_n && previous_out_valid && !previous_out_ready &&
            (!out_valid || {out_bin, out_last, out_data} != previous_out))
          fail($sformatf("output changed while stalled: held %s, now valid %0d %s", hex_output(previous_out),
                         out_valid, hex_output({out_bin, out_last, out_data})));
        if (in_valid && in_ready) note_accept(in_bin, in_chan, in_data);
        if (out_valid && out_ready) check_output(out_bin, out_last, out_data);
        if (!in_valid) source_paused = 1'b1;
      end
    end
    previous_transfer <= rst_n && in_valid && in_ready;
    previous_rst_n <= rst_n;
    previous_out_valid <= out_valid;
    previous_out_ready <= out_ready;
    previous_out <= {out_bin, out_last, out_data};
  end

  // register port monitor
  always @(posedge cfg_clk) begin
    if (checking) begin
      if (!rst_n) begin
        if (cfg_edges_in_clk_reset < 1000) cfg_edges_in_clk_reset++;
      end else begin
        cfg_edges_in_clk_reset = 0;
      end
      if (!cfg_rst_n) begin
        if (cfg_ack) fail("cfg_ack high while cfg_rst_n is asserted");
      end else begin
        if ($isunknown(cfg_ack)) fail("cfg_ack unknown");
        if (cfg_ack && $isunknown(cfg_rdata)) fail("cfg_rdata unknown while cfg_ack");
        if (cfg_ack && !previous_cfg_ack) begin
          last_progress = cycle;
          if (!cfg_req) fail("cfg_ack rose without cfg_req");
          // the clk side's state takes a synchronizer delay to reach cfg_clk
          if (cfg_edges_in_clk_reset > 3) fail("cfg_ack rose while the clk domain is in reset");
        end
        if (previous_cfg_rst_n && !cfg_ack && previous_cfg_ack && previous_cfg_req)
          fail("cfg_ack fell while cfg_req was still high");
      end
    end
    previous_cfg_req <= cfg_req;
    previous_cfg_ack <= cfg_ack;
    previous_cfg_rst_n <= cfg_rst_n;
  end

  // acknowledge time for the W1C race
  always @(posedge cfg_ack) ack_rise_ns = $realtime;

  // output back-pressure
  bit ready_phase = 1'b1;
  always @(negedge clk) begin
    if (bursty_ready && chance(3)) ready_phase = !ready_phase;
    if (bursty_ready) out_ready <= chance(ready_phase ? 90 : 15);
    else out_ready <= chance(ready_percent);
  end

  // sample source
  task automatic offer_sample(input logic [8:0] bin, input logic [1:0] chan, input logic [31:0] data);
    bit accepted;
    accepted = 1'b0;
    while (!accepted) begin
      @(negedge clk);
      #0.5;
      if (own_mode && !own_running) begin
        in_valid = 1'b0;
        return;
      end
      if (chance(gap_percent)) begin
        in_valid = 1'b0;
        in_data = random_word();
        in_bin = 9'(random_word());
        in_chan = 2'(random_word());
      end else if (offer_while_blocked && !in_ready && chance(50)) begin
        // a blocked source may change its offer
        in_valid = 1'b1;
        in_data = random_word();
        in_bin = 9'(random_word());
        in_chan = 2'(random_word());
      end else begin
        in_valid = 1'b1;
        in_data = data;
        in_bin = bin;
        in_chan = chan;
      end
      @(posedge clk);
      accepted = rst_n && in_valid && in_ready;
    end
  endtask

  task automatic stop_source();
    if (in_valid) begin
      @(negedge clk);
      in_valid = 1'b0;
    end
  endtask

  // register port requester
  task automatic take_cfg_port();
    while (cfg_lock) @(negedge cfg_clk);
    cfg_lock = 1'b1;
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    real start;
    real bound;
    bit quiet;
    acked = 1'b0;
    rdata = '0;
    @(negedge cfg_clk);
    if (cfg_abort) return;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    start = $realtime;
    quiet = start - last_reset_ns > 500.0 && rst_n && cfg_rst_n;
    forever begin
      @(posedge cfg_clk);
      if (cfg_abort) return;
      if (cfg_ack) break;
      if ($realtime - start > 100000.0) begin
        fail($sformatf("no cfg_ack for the access to 0x%02h", address));
        return;
      end
    end
    acked = 1'b1;
    rdata = cfg_rdata;
    bound = 8.0 * 2.0 * CFG_HALF + 6.0 * clk_period + CFG_HALF + 0.5;
    if (quiet && start > last_reset_ns && $realtime - start > bound)
      fail($sformatf("access to 0x%02h took %0.1f ns, over 8 cfg_clk plus 6 clk cycles", address,
                     $realtime - start - CFG_HALF));
    if (write && rdata != 0) fail($sformatf("cfg_rdata %08h for a write, not 0", rdata));
    @(negedge cfg_clk);
    if (cfg_abort) return;
    cfg_req = 1'b0;
    cfg_addr = 8'(random_word());
    cfg_wdata = random_word();
    cfg_we = 1'(random_word());
    do @(posedge cfg_clk); while (cfg_ack && !cfg_abort);
    if (quiet && !cfg_abort) access_ns = $realtime - start;
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit acked;
    cfg_access(1'b1, address, data, rdata, acked);
    if (!acked) fail($sformatf("write to 0x%02h not acknowledged", address));
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    bit acked;
    cfg_access(1'b0, address, '0, data, acked);
    if (!acked) fail($sformatf("read of 0x%02h not acknowledged", address));
  endtask

  task automatic cfg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] want,
                            input string what);
    logic [31:0] value;
    cfg_read(address, value);
    if ((value & mask) != (want & mask))
      fail($sformatf("%s: read 0x%02h gave %08h, expected %08h under mask %08h", what, address, value, want,
                     mask));
  endtask

  // resets
  task automatic clk_reset(input int cycles, input bit with_cfg);
    real cfg_release;
    @(negedge clk);
    rst_n = 1'b0;
    note_clk_reset();
    if (with_cfg) begin
      cfg_abort = 1'b1;
      cfg_rst_n = 1'b0;
    end
    cfg_release = $realtime + 8.0 * CFG_HALF;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (with_cfg) begin
      if ($realtime < cfg_release) #(cfg_release - $realtime);
      cfg_rst_n = 1'b1;
    end
    cfg_abort = 1'b0;
    last_reset_ns = $realtime;
  endtask

  // Kind 0 pulses rst_n, 1 cfg_rst_n and 2 both, each for its minimum length.
  // At cfg_rst_n the requester gives up and changes address and data under the held copy.
  bit pulse_done = 1'b0;
  task automatic pulse_during_access(input int kind, input int offset, input logic [31:0] other_data);
    wait (cfg_req);
    repeat (offset) @(posedge clk);
    #(0.3 + (clk_period - 0.6) * real'(random_word() % 1000) / 1000.0);
    if (kind != 0) begin
      cfg_abort = 1'b1;
      cfg_rst_n = 1'b0;
      cfg_req = 1'b0;
      cfg_addr = ADDR_UNUSED;
      cfg_wdata = other_data;
    end
    if (kind != 1) begin
      rst_n = 1'b0;
      note_clk_reset();
    end
    last_reset_ns = $realtime;
    if (kind != 1) begin
      #(4.0 * clk_period);
      rst_n = 1'b1;
    end
    if (kind == 1) #(8.0 * CFG_HALF);
    if (kind == 2) #(8.0 * CFG_HALF - 4.0 * clk_period);
    if (kind != 0) cfg_rst_n = 1'b1;
    pulse_done = 1'b1;
  endtask

  task automatic after_clk_reset();
    // an access in the first cfg_clk cycle after the release
    cfg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0002, "CTRL after rst_n");
    cfg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after rst_n");
  endtask

  // stimulus player
  task automatic play_stimulus();
    int index;
    int resets;
    logic [95:0] word;
    logic [3:0] op;
    logic [11:0] argument;
    logic [31:0] mask;
    logic [31:0] data;
    index = 0;
    resets = 0;
    while (index < STIM_DEPTH) begin
      word = stim_mem[index];
      op = word[95:92];
      argument = word[91:80];
      mask = word[63:32];
      data = word[31:0];
      player_state = $sformatf("playing stimulus entry %0d (op %0d)", index, op);
      if (op == OP_END) break;
      // a chirp start changes what a pending read returns
      if ((op != OP_SAMPLE && op != OP_READ) || (op == OP_SAMPLE && argument[10:0] == 0)) begin
        if (read_queue.size() != 0 || reads_busy) stop_source();
        while (read_queue.size() != 0 || reads_busy) @(negedge clk);
      end
      case (op)
        OP_SAMPLE: offer_sample(argument[10:2], argument[1:0], data);
        OP_WRITE: begin
          stop_source();
          take_cfg_port();
          cfg_write(argument[7:0], data);
          if (argument[7:0] == ADDR_CTRL && data[1]) frame_armed = 1'b1;
          if (argument[7:0] == ADDR_STATUS && data[0]) tag_error_expected = 1'b0;
          cfg_lock = 1'b0;
        end
        OP_READ: begin
          if (argument[7:0] == ADDR_STATUS && mask[2] && data[2]) late_reads++;
          if (overlapped_reads) begin
            read_queue.push_back({24'(index), argument[7:0], mask, data});
          end else begin
            stop_source();
            take_cfg_port();
            cfg_expect(argument[7:0], mask, data, $sformatf("stimulus entry %0d", index));
            cfg_lock = 1'b0;
          end
        end
        OP_IDLE: begin
          stop_source();
          if (int'(data) > longest_idle) begin
            longest_idle = int'(data);
            chirps_after_idle = 0;
          end
          repeat (data) begin
            @(negedge clk);
            last_progress = cycle;
          end
        end
        OP_DRAIN: begin
          stop_source();
          while (received < owed) @(negedge clk);
        end
        OP_RESET: begin
          stop_source();
          take_cfg_port();
          clk_reset(int'(data), both_resets_at_stimulus && resets % 2 == 0);
          after_clk_reset();
          cfg_lock = 1'b0;
          resets++;
        end
        default: fail($sformatf("stimulus entry %0d has unknown op %0d", index, op));
      endcase
      index++;
    end
    stop_source();
    while (read_queue.size() != 0 || reads_busy) @(negedge clk);
    player_done = 1'b1;
  endtask

  // reads that let the sample stream run on
  task automatic overlapped_reader();
    logic [95:0] entry;
    while (!player_done) begin
      @(negedge cfg_clk);
      if (read_queue.size() != 0) begin
        reads_busy = 1'b1;
        entry = read_queue.pop_front();
        take_cfg_port();
        cfg_expect(entry[71:64], entry[63:32], entry[31:0], $sformatf("stimulus entry %0d", entry[95:72]));
        cfg_lock = 1'b0;
        reads_busy = 1'b0;
      end
    end
  endtask

  // cfg_rst_n across a write that the data path ignores until a frame start
  task automatic cfg_reset_step(input int offset, output bit done);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    bit acked;
    done = 1'b0;
    take_cfg_port();
    cfg_read(ADDR_CTRL, value);
    if (value[1] && !player_done) begin
      // an armed frame start would copy DIAG_LOAD at the next chirp
      sweep_skipped++;
      cfg_lock = 1'b0;
      return;
    end
    cfg_read(ADDR_DIAG_LOAD, old_value);
    new_value = {16'h0000, ~old_value[15:0]};
    pulse_done = 1'b0;
    fork
      pulse_during_access(1, offset, new_value ^ 32'h0000_5A5A);
    join_none
    cfg_access(1'b1, ADDR_DIAG_LOAD, new_value, rdata, acked);
    wait (pulse_done);
    cfg_abort = 1'b0;
    cfg_read(ADDR_DIAG_LOAD, value);
    if (value == old_value) sweep_old[offset]++;
    else if (value == new_value) sweep_new[offset]++;
    else
      fail($sformatf("cfg_rst_n at clk cycle %0d of a write: DIAG_LOAD reads %08h, neither %08h nor %08h", offset,
                     value, old_value, new_value));
    cfg_expect(ADDR_UNUSED, 32'hFFFF_FFFF, 32'h0, "unused address after cfg_rst_n");
    if (value != old_value) begin
      cfg_write(ADDR_DIAG_LOAD, old_value);
      cfg_expect(ADDR_DIAG_LOAD, 32'hFFFF_FFFF, old_value, "DIAG_LOAD restored");
    end
    cfg_lock = 1'b0;
    done = 1'b1;
  endtask

  // one pass over the access, then more where the outcome turns from old to new
  task automatic sweep_cfg_resets();
    bit done;
    int offset;
    int turn;
    int trials;
    wait (chirp_starts > 0);
    offset = 0;
    while (offset < sweep_cycles) begin
      repeat (random_range(40, 200)) @(posedge clk);
      cfg_reset_step(offset, done);
      if (done) offset++;
    end
    turn = 0;
    while (turn < sweep_cycles - 1 && sweep_new[turn] == 0) turn++;
    trials = 0;
    while (trials < 32) begin
      offset = turn - 2 + int'(random_word() % 4);
      if (offset < 0) offset = 0;
      repeat (random_range(40, 200)) @(posedge clk);
      cfg_reset_step(offset, done);
      if (done) trials++;
    end
    sweep_done = 1'b1;
  endtask

  // With TRAIN_MASK at its reset value no set is stored, so every output is its bin's channel 0 sample.
  task automatic own_source();
    int bin_count;
    int bin;
    logic [8:0] tag_bin;
    logic [1:0] tag_chan;
    while (own_running) begin
      bin_count = chance(10) ? random_range(30, 80) : random_range(1, 12);
      for (bin = 0; bin < bin_count && own_running; bin++) begin
        for (int chan = 0; chan < 4 && own_running; chan++) begin
          tag_bin = 9'(bin);
          tag_chan = 2'(chan);
          if (chance(1)) begin
            tag_bin = 9'(random_range(1, 511));
            tag_chan = 2'(random_word());
          end
          offer_sample(tag_bin, tag_chan, random_word());
        end
      end
    end
    stop_source();
  endtask

  task automatic reset_step(input int kind, input int offset);
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] rdata;
    bit acked;
    bit clk_side;
    clk_side = kind != 1;
    new_value = {16'h0000, 16'(random_range(1, 65535))};
    if (new_value == DIAG_LOAD_RESET) new_value = 32'h0000_7F7F;
    take_cfg_port();
    pulse_done = 1'b0;
    fork
      pulse_during_access(kind, offset, new_value ^ 32'h0000_A5A5);
    join_none
    cfg_access(1'b1, ADDR_DIAG_LOAD, new_value, rdata, acked);
    wait (pulse_done);
    if (kind == 0 && !acked) fail($sformatf("write across rst_n at clk cycle %0d not acknowledged", offset));
    cfg_abort = 1'b0;
    cfg_read(ADDR_DIAG_LOAD, value);
    if (value != DIAG_LOAD_RESET && value != new_value)
      fail($sformatf("reset kind %0d at clk cycle %0d of a write: DIAG_LOAD reads %08h, neither %08h nor %08h",
                     kind, offset, value, DIAG_LOAD_RESET, new_value));
    cfg_expect(ADDR_UNUSED, 32'hFFFF_FFFF, 32'h0, "unused address after reset");
    if (clk_side) cfg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0002, "CTRL after rst_n");
    if (value != DIAG_LOAD_RESET) cfg_write(ADDR_DIAG_LOAD, DIAG_LOAD_RESET);
    if (clk_side) cfg_write(ADDR_CTRL, 32'h0000_0001);
    cfg_lock = 1'b0;
  endtask

  task automatic own_phase();
    string kinds [3];
    kinds = '{"rst_n", "cfg_rst_n", "both"};
    player_state = "resets from random traffic";
    own_mode = 1'b1;
    take_cfg_port();
    gap_percent = 10;
    ready_percent = 80;
    offer_while_blocked = 1'b1;
    clk_reset(4, 1'b1);
    cfg_write(ADDR_CTRL, 32'h0000_0001);
    cfg_lock = 1'b0;
    own_running = 1'b1;
    fork
      own_source();
    join_none
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < sweep_cycles; offset++) begin
        player_state = $sformatf("%s at clk cycle %0d of a write", kinds[kind], offset);
        repeat (random_range(40, 240)) @(posedge clk);
        reset_step(kind, offset);
      end
      $display("minimum-length %s swept over clk cycles 0 to %0d of a write", kinds[kind], sweep_cycles - 1);
    end
    own_running = 1'b0;
    player_state = "draining the model-free phase";
    repeat (4) @(posedge clk);
    while (received < owed) @(negedge clk);
  endtask

  // A write lands at least two cfg_clk periods before cfg_ack rises, behind the acknowledge synchronizer and the
  // cfg_ack register, so a tag error accepted from then on must survive the clear.
  task automatic clear_race_step(input int offset);
    logic [31:0] rdata;
    logic [31:0] status;
    bit acked;
    bit source_done;
    real write_ack_ns;
    take_cfg_port();
    offer_sample(9'd0, 2'd0, random_word());
    stop_source();
    tag_error_ns = -1.0;
    source_done = 1'b0;
    fork
      begin
        wait (cfg_req);
        repeat (offset) @(posedge clk);
        offer_sample(9'd300, 2'd2, random_word());
        stop_source();
        source_done = 1'b1;
      end
    join_none
    cfg_access(1'b1, ADDR_STATUS, 32'h0000_0001, rdata, acked);
    if (!acked) fail("STATUS write in the W1C race not acknowledged");
    wait (source_done);
    repeat (4) @(posedge clk);
    write_ack_ns = ack_rise_ns;
    cfg_read(ADDR_STATUS, status);
    if (tag_error_ns < 0.0) begin
      fail($sformatf("W1C race at clk cycle %0d: the wrong tag was not taken as a tag error", offset));
    end else if (tag_error_ns >= write_ack_ns - 4.0 * CFG_HALF) begin
      race_judged++;
      if (!status[0])
        fail($sformatf("tag error accepted %0.1f ns before cfg_ack rose was cleared by the W1C write",
                       write_ack_ns - tag_error_ns));
    end
    if (status[0]) race_kept[offset]++;
    else race_cleared[offset]++;
    cfg_write(ADDR_STATUS, 32'h0000_0001);
    tag_error_expected = 1'b0;
    cfg_lock = 1'b0;
  endtask

  task automatic clear_race_phase();
    player_state = "W1C clear against tag errors";
    own_mode = 1'b1;
    take_cfg_port();
    clk_reset(4, 1'b0);
    after_clk_reset();
    cfg_write(ADDR_CTRL, 32'h0000_0001);
    cfg_lock = 1'b0;
    own_running = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = 0; offset < sweep_cycles; offset++) begin
        player_state = $sformatf("W1C clear with a tag error at clk cycle %0d", offset);
        repeat (random_range(20, 80)) @(posedge clk);
        clear_race_step(offset);
      end
    end
    own_running = 1'b0;
    for (int offset = 0; offset < sweep_cycles; offset++)
      $display("tag error at clk cycle %0d of a W1C write: cleared %0d, kept %0d", offset, race_cleared[offset],
               race_kept[offset]);
    if (race_judged == 0) fail("no tag error of the W1C race came late enough to be judged");
  endtask

  // end of run
  task automatic check_drained();
    player_state = "waiting for the last outputs";
    while (received < owed) @(negedge clk);
    if (!own_mode) begin
      while (exp_mem[exp_index][63:60] == OP_OUTPUT) @(negedge clk);
      if (exp_mem[exp_index][63:60] != OP_END)
        fail($sformatf("expected entry %0d is op %0d where the outputs should end", exp_index,
                       exp_mem[exp_index][63:60]));
    end
    repeat (200) @(negedge clk);
    if (own_queue.size() != 0) fail($sformatf("%0d outputs missing", own_queue.size()));
  endtask

  // status bits that the sample stream decides
  task automatic check_status();
    logic [31:0] status;
    take_cfg_port();
    cfg_read(ADDR_STATUS, status);
    cfg_lock = 1'b0;
    if (status[0] != tag_error_expected)
      fail($sformatf("STATUS.TAG_ERR reads %0d, expected %0d", status[0], tag_error_expected));
    if (status[31:16] != 16'(chirps_since_reset))
      fail($sformatf("STATUS.CHIRP_COUNT reads %0d, expected %0d", status[31:16], chirps_since_reset));
    if (late_run && !own_mode) begin
      if (late_reads == 0) fail("the stimulus never reads STATUS.LATE as 1");
      else $display("STATUS.LATE read as 1 in %0d stimulus reads", late_reads);
    end
  endtask

  task automatic check_figures();
    int window_start;
    int window_chirps;
    longint span;
    real depth;
    real depth_min;
    int depth_chirps;

    // sustained throughput, and a chirp after every root clock gate has closed
    if (workload_run) begin
      if (longest_idle < 3000 || chirps_after_idle == 0)
        fail($sformatf("no chirp after an idle stretch of 3000 cycles (longest %0d)", longest_idle));
      else $display("%0d chirps after %0d idle cycles", chirps_after_idle, longest_idle);
      window_start = -1;
      window_chirps = 0;
      for (int start = 0; start + 4 < chirp_starts && start + 4 < CHIRPS_MAX && window_start < 0; start++) begin
        int length;
        length = 0;
        while (start + length + 1 < chirp_starts && start + length + 1 < CHIRPS_MAX &&
               chirp_clean[start + length + 1])
          length++;
        if (length >= 4) begin
          window_start = start;
          window_chirps = length;
        end
      end
      if (window_start < 0) begin
        fail("no five chirp starts in a row with the source offering in every cycle");
      end else begin
        span = chirp_start_cycle[window_start + window_chirps] - chirp_start_cycle[window_start];
        if (span % window_chirps == 0) $display("FIGURE chirp_cycles %0d", span / window_chirps);
        else $display("FIGURE chirp_cycles %0.2f", real'(span) / real'(window_chirps));
        $display("chirps %0d to %0d took %0d cycles", window_start, window_start + window_chirps, span);
        if (span != 64'(window_chirps) * 4096)
          fail($sformatf("sustained chirp takes %0.2f cycles, not 4096", real'(span) / real'(window_chirps)));
      end
    end

    // cancellation depth from the outputs alone
    if (depth_run) begin
      depth_min = 1000.0;
      depth_chirps = 0;
      for (int chirp = 4; chirp < CHIRPS_MAX; chirp++) begin
        if (output_bins[chirp] != 512) continue;
        if (output_power[chirp] > 0.0) depth = 10.0 * $log10(reference_power[chirp] / output_power[chirp]);
        else depth = 999.0;
        $display("depth chirp %0d: %0.2f dB (reference %0.4f, output %0.3e)", chirp, depth,
                 reference_power[chirp] / 512.0, output_power[chirp] / 512.0);
        if (depth < depth_min) depth_min = depth;
        depth_chirps++;
        if (depth < 30.0) fail($sformatf("chirp %0d cancels %0.2f dB, less than 30 dB", chirp, depth));
      end
      if (depth_chirps == 0) fail("no complete chirp from chirp 4 of the frame on");
      else $display("cancellation depth at least %0.2f dB over %0d chirps", depth_min, depth_chirps);
    end

    if (cfg_reset_sweep) begin
      for (int offset = 0; offset < sweep_cycles; offset++)
        $display("cfg_rst_n at clk cycle %0d of a DIAG_LOAD write: old value %0d, new value %0d", offset,
                 sweep_old[offset], sweep_new[offset]);
      $display("%0d sweep steps deferred for an armed frame start", sweep_skipped);
    end
  endtask

  task automatic load_case(input string name);
    int file;
    string stim_path;
    string exp_path;
    for (int i = 0; i < STIM_DEPTH; i++) stim_mem[i] = '0;
    for (int i = 0; i < EXP_DEPTH; i++) exp_mem[i] = '0;
    exp_index = 0;
    stim_path = {case_folder, "/", name, ".stim"};
    exp_path = {case_folder, "/", name, ".exp"};
    file = $fopen(stim_path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", stim_path);
      $finish;
    end
    $fclose(file);
    file = $fopen(exp_path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", exp_path);
      $finish;
    end
    $fclose(file);
    $readmemh(stim_path, stim_mem);
    $readmemh(exp_path, exp_mem);
  endtask

  // a second case in the same run, which starts with its own RESET
  task automatic second_case();
    player_state = $sformatf("starting case %s", then_name);
    own_mode = 1'b0;
    own_running = 1'b0;
    player_done = 1'b0;
    load_case(then_name);
    if (stim_mem[0][95:92] != OP_RESET) fail($sformatf("case %s does not start with RESET", then_name));
    $display("case %s", then_name);
    play_stimulus();
    check_drained();
    check_status();
  endtask

  // main sequence
  initial begin : main
    for (int i = 0; i < CHIRPS_MAX; i++) begin
      reference_power[i] = 0.0;
      output_power[i] = 0.0;
      output_bins[i] = 0;
      chirp_clean[i] = 1'b0;
      chirp_start_cycle[i] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      sweep_old[i] = 0;
      sweep_new[i] = 0;
      race_kept[i] = 0;
      race_cleared[i] = 0;
    end
    #0.1;

    case (test_name)
      "workload": begin
        workload_run = 1'b1;
        overlapped_reads = 1'b1;
      end
      "late": late_run = 1'b1;
      "depth": depth_run = 1'b1;
      "backpressure": begin
        gap_percent = 30;
        bursty_ready = 1'b1;
        offer_while_blocked = 1'b1;
      end
      "reset_cfg": begin
        cfg_reset_sweep = 1'b1;
        gap_percent = 10;
        ready_percent = 85;
      end
      "reset_min": begin
        reset_min_run = 1'b1;
        both_resets_at_stimulus = 1'b1;
      end
      "regs": clear_race_run = 1'b1;
      default: ;
    endcase
    $display("test %s, seed %0d, clk period %0.3f ns, cfg_clk phase %0.4f ns", test_name, seed, clk_period,
             cfg_phase);

    load_case(test_name);

    // both resets from the first edge, longer than their minimum
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    repeat (6) @(posedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    last_reset_ns = $realtime;
    checking = 1'b1;
    previous_cfg_ack = 1'b0;
    last_progress = cycle;

    // access time without resets sets the width of the sweeps
    repeat (40) @(posedge cfg_clk);
    take_cfg_port();
    cfg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    cfg_lock = 1'b0;
    sweep_cycles = int'(access_ns / clk_period) + 3;
    if (sweep_cycles > 64) sweep_cycles = 64;
    $display("a register access takes %0.1f ns from cfg_req to the fall of cfg_ack", access_ns);

    if (cfg_reset_sweep) begin
      fork
        sweep_cfg_resets();
      join_none
    end
    if (overlapped_reads) begin
      fork
        overlapped_reader();
      join_none
    end
    play_stimulus();
    wait (sweep_done || !cfg_reset_sweep);
    check_drained();
    check_status();
    check_figures();
    if (reset_min_run) begin
      own_phase();
      check_drained();
      check_status();
    end
    if (clear_race_run) begin
      clear_race_phase();
      check_drained();
      check_status();
    end
    if (then_name != "") second_case();

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
