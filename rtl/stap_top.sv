module stap_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] in_data,
  input  logic [8:0]  in_bin,
  input  logic [1:0]  in_chan,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [31:0] out_data,
  output logic [8:0]  out_bin,
  output logic        out_last,
  output logic        out_valid,
  input  logic        out_ready,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic         clk_rst_n;
  logic         cfg_clk_rst_n;
  logic         chirp_clk;
  logic         array_clk;
  logic         weight_clk;
  logic         register_clk;
  logic         chirp_enable;
  logic         array_enable;
  logic         weight_enable;
  logic         register_enable;
  logic         chirp_open_next;
  logic         array_open_next;
  logic         weight_open_next;
  logic         register_open_next;
  logic         chirp_open;
  logic         array_open;
  logic         weight_open;
  logic         register_open;

  logic         execute;
  logic         access_we;
  logic [7:0]   access_address;
  logic [31:0]  access_wdata;
  logic [31:0]  read_data;
  logic         frame_start_request;
  logic         enable;
  logic [15:0]  forget;
  logic [2:0]   scale;
  logic [15:0]  diag_load;
  logic [511:0] train_mask;
  logic [511:0] train_mask_copy;
  logic         access_pending;
  logic         access_pending_next;

  logic         output_pop;
  logic         chirp_start;
  logic         bin_start;
  logic         chirp_complete;
  logic         tag_error;
  logic [8:0]   expected_bin;
  logic         sample_valid;
  logic         sample_valid_next;
  logic [31:0]  sample_data;
  logic [8:0]   sample_bin;
  logic [1:0]   sample_chan;
  logic [31:0]  sample_address_rows;
  logic         sample_first;
  logic         sample_present;
  logic         sample_train;
  logic [5:0]   sample_index;
  logic         sample_half;

  logic         frame_armed;
  logic [15:0]  forget_copy;
  logic [2:0]   scale_copy;
  logic [15:0]  diag_load_copy;
  logic         frame_start;
  logic         frame_start_next;
  logic         set_start;
  logic         set_start_next;
  logic [6:0]   set_count;
  logic         set_half;
  logic         swap;
  logic         swap_next;
  logic         tag_error_event;
  logic         train_overflow_event;
  logic         train_overflow_event_next;
  logic         late_event;
  logic         late_event_next;
  logic [15:0]  chirp_count;

  logic [127:0] previous_rows;
  logic         chirp_buffer_active;
  logic         chirp_buffer_active_next;
  logic         snapshot_valid;
  logic         snapshot_valid_next;
  logic         snapshot_first;
  logic [8:0]   snapshot_bin;
  logic [1:0]   snapshot_chan;
  logic [31:0]  snapshot_current;
  logic [31:0]  snapshot_previous;
  logic         train_write;
  logic         train_write_half;
  logic [7:0]   train_write_address;
  logic [63:0]  train_word;
  logic         snapshot_active;
  logic         snapshot_active_next;
  logic         train_buffer_active;
  logic         train_buffer_active_next;
  logic         cancel_active;
  logic         cancel_active_next;

  logic         train_read;
  logic         train_read_next;
  logic         train_half;
  logic [7:0]   train_address;
  logic [63:0]  train_data;
  logic         array_busy;
  logic         array_busy_next;
  logic         set_done;
  logic         set_done_next;
  logic [2:0]   rs_row;
  logic [2:0]   rs_column;
  logic [31:0]  rs_data;
  logic [16:0]  rs_recip_mantissa;
  logic [3:0]   rs_recip_exponent;
  logic         rs_recip_zero;
  logic         weight_busy;
  logic         weight_busy_next;
  logic         pending_valid;
  logic [223:0] weights;

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // resets
  stap_reset_sync clk_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(clk_rst_n)
  );

  stap_reset_sync cfg_clk_reset (
    .clk(cfg_clk),
    .rst_n_in(cfg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(cfg_clk_rst_n)
  );

  // activity controller
  // every enable is a register output, set one cycle before the group's first edge
  // Each open register takes the next values of the flags that its gate follows, so it is high in the
  // cycles in which those flags are. A flag on a gated clock holds while its gate is closed, and then
  // its next value is already low.
  assign chirp_open_next = sample_valid_next | chirp_buffer_active_next | snapshot_active_next | train_buffer_active_next | cancel_active_next | array_busy_next | train_read_next;
  assign array_open_next = frame_start_next | set_start_next | array_busy_next | set_done_next | weight_busy_next;
  assign weight_open_next = frame_start_next | swap_next | array_busy_next | set_done_next | weight_busy_next;
  // chirp_start and tag_error are the next values of sample_first and tag_error_event
  assign register_open_next = access_pending_next | chirp_start | tag_error | train_overflow_event_next | late_event_next;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      chirp_open <= 1'b0;
      array_open <= 1'b0;
      weight_open <= 1'b0;
      register_open <= 1'b0;
    end else begin
      chirp_open <= chirp_open_next;
      array_open <= array_open_next;
      weight_open <= weight_open_next;
      register_open <= register_open_next;
    end
  end

  // The gates also open while the synchronized reset is asserted, so each group is cleared by clock
  // edges as well, even in a simulation that starts with the reset already low. The reset stays out of
  // the open registers, which would otherwise hold every gate open for one cycle after its release.
  assign chirp_enable = chirp_open | !clk_rst_n;
  assign array_enable = array_open | !clk_rst_n;
  assign weight_enable = weight_open | !clk_rst_n;
  assign register_enable = register_open | !clk_rst_n;

  // each root gate opens in exactly the cycles that the specification's gate table gives
  always_ff @(posedge clk) begin
    if (clk_rst_n) begin
      assert (chirp_open == (sample_valid | chirp_buffer_active | snapshot_active | train_buffer_active | cancel_active | array_busy | train_read));
      assert (array_open == (frame_start | set_start | array_busy | set_done | weight_busy));
      assert (weight_open == (frame_start | swap | array_busy | set_done | weight_busy));
      assert (register_open == (access_pending | sample_first | tag_error_event | train_overflow_event | late_event));
    end
  end

  // root clock gates
  stap_clock_gate chirp_gate (
    .clk(clk),
    .enable(chirp_enable),
    .test_mode(test_mode),
    .gated_clk(chirp_clk)
  );

  stap_clock_gate array_gate (
    .clk(clk),
    .enable(array_enable),
    .test_mode(test_mode),
    .gated_clk(array_clk)
  );

  stap_clock_gate weight_gate (
    .clk(clk),
    .enable(weight_enable),
    .test_mode(test_mode),
    .gated_clk(weight_clk)
  );

  stap_clock_gate register_gate (
    .clk(clk),
    .enable(register_enable),
    .test_mode(test_mode),
    .gated_clk(register_clk)
  );

  // register port
  stap_cfg_port cfg_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_clk_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_ack(cfg_ack),
    .clk(clk),
    .rst_n(clk_rst_n),
    .hold(chirp_start),
    .pending(access_pending),
    .pending_next(access_pending_next),
    .execute(execute),
    .access_we(access_we),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .read_data(read_data)
  );

  stap_regs regs (
    .clk(register_clk),
    .rst_n(clk_rst_n),
    .execute(execute),
    .access_we(access_we),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .read_data(read_data),
    .tag_error_event(tag_error_event),
    .train_overflow_event(train_overflow_event),
    .late_event(late_event),
    .frame_armed(frame_armed),
    .array_busy(array_busy),
    .weight_busy(weight_busy),
    .chirp_count(chirp_count),
    .weights(weights),
    .frame_start_request(frame_start_request),
    .enable(enable),
    .forget(forget),
    .scale(scale),
    .diag_load(diag_load),
    .train_mask(train_mask),
    .copy_mask(sample_first),
    .train_mask_copy(train_mask_copy)
  );

  // input front end and chirp control on the free-running clock
  assign output_pop = out_valid & out_ready;

  stap_input input_front (
    .clk(clk),
    .rst_n(clk_rst_n),
    .enable(enable),
    .in_data(in_data),
    .in_bin(in_bin),
    .in_chan(in_chan),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .output_pop(output_pop),
    .chirp_start(chirp_start),
    .bin_start(bin_start),
    .chirp_complete(chirp_complete),
    .tag_error(tag_error),
    .expected_bin(expected_bin),
    .sample_valid(sample_valid),
    .sample_valid_next(sample_valid_next),
    .sample_data(sample_data),
    .sample_bin(sample_bin),
    .sample_chan(sample_chan),
    .sample_address_rows(sample_address_rows)
  );

  stap_chirp_control chirp_control (
    .clk(clk),
    .rst_n(clk_rst_n),
    .chirp_start(chirp_start),
    .bin_start(bin_start),
    .chirp_complete(chirp_complete),
    .tag_error(tag_error),
    .expected_bin(expected_bin),
    .frame_start_request(frame_start_request),
    .forget(forget),
    .scale(scale),
    .diag_load(diag_load),
    .train_mask(train_mask),
    .train_mask_copy(train_mask_copy),
    .array_busy(array_busy),
    .weight_busy(weight_busy),
    .frame_armed(frame_armed),
    .forget_copy(forget_copy),
    .scale_copy(scale_copy),
    .diag_load_copy(diag_load_copy),
    .frame_start(frame_start),
    .frame_start_next(frame_start_next),
    .set_start(set_start),
    .set_start_next(set_start_next),
    .set_count(set_count),
    .set_half(set_half),
    .swap(swap),
    .swap_next(swap_next),
    .sample_first(sample_first),
    .sample_present(sample_present),
    .sample_train(sample_train),
    .sample_index(sample_index),
    .sample_half(sample_half),
    .tag_error_event(tag_error_event),
    .train_overflow_event(train_overflow_event),
    .train_overflow_event_next(train_overflow_event_next),
    .late_event(late_event),
    .late_event_next(late_event_next),
    .chirp_count(chirp_count)
  );

  // chirp buffer and cancel path
  stap_chirp_buffer chirp_buffer (
    .clk(chirp_clk),
    .rst_n(clk_rst_n),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_bin(sample_bin),
    .sample_chan(sample_chan),
    .sample_address_rows(sample_address_rows),
    .previous_rows(previous_rows),
    .active(chirp_buffer_active),
    .active_next(chirp_buffer_active_next)
  );

  stap_snapshot snapshot (
    .clk(chirp_clk),
    .rst_n(clk_rst_n),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_bin(sample_bin),
    .sample_chan(sample_chan),
    .sample_first(sample_first),
    .sample_present(sample_present),
    .sample_train(sample_train),
    .sample_index(sample_index),
    .sample_half(sample_half),
    .previous_rows(previous_rows),
    .snapshot_valid(snapshot_valid),
    .snapshot_valid_next(snapshot_valid_next),
    .snapshot_first(snapshot_first),
    .snapshot_bin(snapshot_bin),
    .snapshot_chan(snapshot_chan),
    .snapshot_current(snapshot_current),
    .snapshot_previous(snapshot_previous),
    .train_write(train_write),
    .train_half(train_write_half),
    .train_address(train_write_address),
    .train_word(train_word),
    .active(snapshot_active),
    .active_next(snapshot_active_next)
  );

  stap_train_buffer train_buffer (
    .clk(chirp_clk),
    .rst_n(clk_rst_n),
    .write_enable(train_write),
    .write_half(train_write_half),
    .write_address(train_write_address),
    .write_data(train_word),
    .read_enable(train_read),
    .read_half(train_half),
    .read_address(train_address),
    .read_data(train_data),
    .active(train_buffer_active),
    .active_next(train_buffer_active_next)
  );

  stap_cancel cancel (
    .clk(chirp_clk),
    .rst_n(clk_rst_n),
    .snapshot_valid(snapshot_valid),
    .snapshot_valid_next(snapshot_valid_next),
    .snapshot_first(snapshot_first),
    .snapshot_bin(snapshot_bin),
    .snapshot_chan(snapshot_chan),
    .snapshot_current(snapshot_current),
    .snapshot_previous(snapshot_previous),
    .weights(weights),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_bin(out_bin),
    .out_last(out_last),
    .active(cancel_active),
    .active_next(cancel_active_next)
  );

  // rls array and weight unit
  stap_qrd qrd (
    .clk(array_clk),
    .rst_n(clk_rst_n),
    .frame_start(frame_start),
    .diag_load(diag_load_copy),
    .set_start(set_start),
    .set_count(set_count),
    .set_half(set_half),
    .forget(forget_copy),
    .scale(scale_copy),
    .train_read(train_read),
    .train_read_next(train_read_next),
    .train_half(train_half),
    .train_address(train_address),
    .train_data(train_data),
    .busy(array_busy),
    .busy_next(array_busy_next),
    .set_done(set_done),
    .set_done_next(set_done_next),
    .rs_row(rs_row),
    .rs_column(rs_column),
    .rs_data(rs_data),
    .rs_recip_mantissa(rs_recip_mantissa),
    .rs_recip_exponent(rs_recip_exponent),
    .rs_recip_zero(rs_recip_zero)
  );

  stap_weights weight_unit (
    .clk(weight_clk),
    .rst_n(clk_rst_n),
    .frame_start(frame_start),
    .solve_start(set_done),
    .rs_row(rs_row),
    .rs_column(rs_column),
    .rs_data(rs_data),
    .rs_recip_mantissa(rs_recip_mantissa),
    .rs_recip_exponent(rs_recip_exponent),
    .rs_recip_zero(rs_recip_zero),
    .swap(swap),
    .busy(weight_busy),
    .busy_next(weight_busy_next),
    .pending_valid(pending_valid),
    .weights(weights)
  );

endmodule
