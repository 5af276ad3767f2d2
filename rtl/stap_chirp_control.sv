module stap_chirp_control
  import stap_pkg::*;
(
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
  input  logic         weight_busy,
  output logic         frame_armed,
  output logic [15:0]  forget_copy,
  output logic [2:0]   scale_copy,
  output logic [15:0]  diag_load_copy,
  output logic         frame_start,
  output logic         frame_start_next,
  output logic         set_start,
  output logic         set_start_next,
  output logic [6:0]   set_count,
  output logic         set_half,
  output logic         swap,
  output logic         swap_next,
  output logic         sample_first,
  output logic         sample_present,
  output logic         sample_train,
  output logic [5:0]   sample_index,
  output logic         sample_half,
  output logic         tag_error_event,
  output logic         train_overflow_event,
  output logic         train_overflow_event_next,
  output logic         late_event,
  output logic         late_event_next,
  output logic [15:0]  chirp_count
);

  localparam logic [6:0] TRAIN_LIMIT = 7'(TRAIN_MAX);

  logic         last_complete;
  logic         present_now;
  logic [6:0]   count_base;
  logic [6:0]   marked_count;
  logic         marked;
  logic         below_limit;

  // bin 0 is decided before the mask copy exists, so it reads the register
  assign present_now = chirp_start ? (last_complete & !frame_armed) : sample_present;
  assign count_base = chirp_start ? 7'd0 : marked_count;
  assign marked = bin_start & (chirp_start ? train_mask[0] : train_mask_copy[expected_bin]);
  assign below_limit = count_base < TRAIN_LIMIT;

  // frame start, armed from reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_armed <= 1'b1;
    end else if (frame_start_request) begin
      frame_armed <= 1'b1;
    end else if (chirp_start) begin
      frame_armed <= 1'b0;
    end
  end

  // chirp state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_complete <= 1'b0;
      sample_present <= 1'b0;
      sample_half <= 1'b0;
      chirp_count <= '0;
    end else if (chirp_start) begin
      last_complete <= 1'b0;
      sample_present <= present_now;
      sample_half <= !sample_half;
      chirp_count <= chirp_count + 16'd1;
    end else if (chirp_complete) begin
      last_complete <= 1'b1;
    end
  end

  // training selection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked_count <= '0;
      sample_train <= 1'b0;
      sample_index <= '0;
    end else if (bin_start) begin
      marked_count <= count_base + {6'd0, marked & below_limit};
      sample_train <= marked & present_now & below_limit;
      sample_index <= count_base[5:0];
    end
  end

  // working copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forget_copy <= '0;
      scale_copy <= '0;
      diag_load_copy <= '0;
      set_count <= '0;
      set_half <= 1'b0;
    end else if (chirp_start) begin
      forget_copy <= forget;
      scale_copy <= scale;
      diag_load_copy <= diag_load;
      set_count <= marked_count;
      set_half <= sample_half;
    end
  end

  // chirp start pulses
  assign frame_start_next = chirp_start & frame_armed;
  assign set_start_next = chirp_start & !frame_armed & last_complete & sample_present & (marked_count != 7'd0) & !array_busy;
  assign swap_next = chirp_start & !frame_armed & last_complete;
  assign train_overflow_event_next = marked & present_now & !below_limit;
  assign late_event_next = chirp_start & (array_busy | weight_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_first <= 1'b0;
      frame_start <= 1'b0;
      set_start <= 1'b0;
      swap <= 1'b0;
      tag_error_event <= 1'b0;
      train_overflow_event <= 1'b0;
      late_event <= 1'b0;
    end else begin
      sample_first <= chirp_start;
      frame_start <= frame_start_next;
      set_start <= set_start_next;
      swap <= swap_next;
      tag_error_event <= tag_error;
      train_overflow_event <= train_overflow_event_next;
      late_event <= late_event_next;
    end
  end

endmodule
