module chirp_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         chirp_start,
  input  logic         bin_start,
  input  logic         chirp_complete,
  input  logic         tag_error,
  input  logic [8:0]   expected_bin,
  input  logic         frame_start_request,
  input  logic [15:0]  forget,
  input  logic [2:0]   scale,
  input  logic [15:0]  diag_load,
  input  logic [511:0] train_mask,
  input  logic [511:0] train_mask_copy,
  input  logic         array_busy,
  input  logic         weight_busy
);

  logic        frame_armed               [2];
  logic [15:0] forget_copy               [2];
  logic [2:0]  scale_copy                [2];
  logic [15:0] diag_load_copy            [2];
  logic        frame_start               [2];
  logic        frame_start_next          [2];
  logic        set_start                 [2];
  logic        set_start_next            [2];
  logic [6:0]  set_count                 [2];
  logic        set_half                  [2];
  logic        swap                      [2];
  logic        swap_next                 [2];
  logic        sample_first              [2];
  logic        sample_present            [2];
  logic        sample_train              [2];
  logic [5:0]  sample_index              [2];
  logic        sample_half               [2];
  logic        tag_error_event           [2];
  logic        train_overflow_event      [2];
  logic        train_overflow_event_next [2];
  logic        late_event                [2];
  logic        late_event_next           [2];
  logic [15:0] chirp_count               [2];

  stap_chirp_control original (
    .clk(clk), .rst_n(rst_n), .chirp_start(chirp_start), .bin_start(bin_start), .chirp_complete(chirp_complete),
    .tag_error(tag_error), .expected_bin(expected_bin), .frame_start_request(frame_start_request),
    .forget(forget), .scale(scale), .diag_load(diag_load), .train_mask(train_mask), .train_mask_copy(train_mask_copy),
    .array_busy(array_busy), .weight_busy(weight_busy),
    .frame_armed(frame_armed[0]), .forget_copy(forget_copy[0]), .scale_copy(scale_copy[0]),
    .diag_load_copy(diag_load_copy[0]), .frame_start(frame_start[0]), .frame_start_next(frame_start_next[0]),
    .set_start(set_start[0]), .set_start_next(set_start_next[0]), .set_count(set_count[0]), .set_half(set_half[0]),
    .swap(swap[0]), .swap_next(swap_next[0]), .sample_first(sample_first[0]), .sample_present(sample_present[0]),
    .sample_train(sample_train[0]), .sample_index(sample_index[0]), .sample_half(sample_half[0]),
    .tag_error_event(tag_error_event[0]), .train_overflow_event(train_overflow_event[0]),
    .train_overflow_event_next(train_overflow_event_next[0]), .late_event(late_event[0]),
    .late_event_next(late_event_next[0]), .chirp_count(chirp_count[0])
  );

  stap_chirp_control_mutant mutant (
    .clk(clk), .rst_n(rst_n), .chirp_start(chirp_start), .bin_start(bin_start), .chirp_complete(chirp_complete),
    .tag_error(tag_error), .expected_bin(expected_bin), .frame_start_request(frame_start_request),
    .forget(forget), .scale(scale), .diag_load(diag_load), .train_mask(train_mask), .train_mask_copy(train_mask_copy),
    .array_busy(array_busy), .weight_busy(weight_busy),
    .frame_armed(frame_armed[1]), .forget_copy(forget_copy[1]), .scale_copy(scale_copy[1]),
    .diag_load_copy(diag_load_copy[1]), .frame_start(frame_start[1]), .frame_start_next(frame_start_next[1]),
    .set_start(set_start[1]), .set_start_next(set_start_next[1]), .set_count(set_count[1]), .set_half(set_half[1]),
    .swap(swap[1]), .swap_next(swap_next[1]), .sample_first(sample_first[1]), .sample_present(sample_present[1]),
    .sample_train(sample_train[1]), .sample_index(sample_index[1]), .sample_half(sample_half[1]),
    .tag_error_event(tag_error_event[1]), .train_overflow_event(train_overflow_event[1]),
    .train_overflow_event_next(train_overflow_event_next[1]), .late_event(late_event[1]),
    .late_event_next(late_event_next[1]), .chirp_count(chirp_count[1])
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

  // outputs other than the set start
  always_comb begin
    assert (frame_armed[0] == frame_armed[1]);
    assert (forget_copy[0] == forget_copy[1]);
    assert (scale_copy[0] == scale_copy[1]);
    assert (diag_load_copy[0] == diag_load_copy[1]);
    assert (frame_start[0] == frame_start[1]);
    assert (frame_start_next[0] == frame_start_next[1]);
    assert (set_count[0] == set_count[1]);
    assert (set_half[0] == set_half[1]);
    assert (swap[0] == swap[1]);
    assert (swap_next[0] == swap_next[1]);
    assert (sample_first[0] == sample_first[1]);
    assert (sample_present[0] == sample_present[1]);
    assert (sample_train[0] == sample_train[1]);
    assert (sample_index[0] == sample_index[1]);
    assert (sample_half[0] == sample_half[1]);
    assert (tag_error_event[0] == tag_error_event[1]);
    assert (train_overflow_event[0] == train_overflow_event[1]);
    assert (train_overflow_event_next[0] == train_overflow_event_next[1]);
    assert (late_event[0] == late_event[1]);
    assert (late_event_next[0] == late_event_next[1]);
    assert (chirp_count[0] == chirp_count[1]);
  end

  // The mutant keeps every set start of the original and adds some in frame start cycles only, in
  // which the original never starts a set. The array gate takes the OR with the frame start.
  always_comb begin
    assert (!set_start[0] || set_start[1]);
    assert (set_start[0] == set_start[1] || frame_start[0]);
    assert (!(set_start[0] && frame_start[0]));
    assert (!set_start_next[0] || set_start_next[1]);
    assert (set_start_next[0] == set_start_next[1] || frame_start_next[0]);
    assert (!(set_start_next[0] && frame_start_next[0]));
    assert ((frame_start_next[0] | set_start_next[0]) == (frame_start_next[1] | set_start_next[1]));
  end

endmodule
