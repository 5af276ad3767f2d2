module stap_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         execute,
  input  logic         access_we,
  input  logic [7:0]   access_address,
  input  logic [31:0]  access_wdata,
  output logic [31:0]  read_data,
  input  logic         tag_error_event,
  input  logic         train_overflow_event,
  input  logic         late_event,
  input  logic         frame_armed,
  input  logic         array_busy,
  input  logic         weight_busy,
  input  logic [15:0]  chirp_count,
  input  logic [223:0] weights,
  output logic         frame_start_request,
  output logic         enable,
  output logic [15:0]  forget,
  output logic [2:0]   scale,
  output logic [15:0]  diag_load,
  output logic [511:0] train_mask,
  input  logic         copy_mask,
  output logic [511:0] train_mask_copy
);

  localparam logic [31:0] IDENTIFIER = 32'h5354_4150;

  logic       write;
  logic [2:0] status;
  logic [2:0] status_events;
  logic [2:0] status_clear;

  assign write = execute & access_we;
  assign frame_start_request = write & (access_address == 8'h01) & access_wdata[1];

  // control and working parameters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      forget <= 16'hFD71;
      scale <= 3'd3;
      diag_load <= 16'h0080;
    end else if (write) begin
      case (access_address)
        8'h01: enable <= access_wdata[0];
        8'h02: forget <= access_wdata[15:0];
        8'h03: scale <= access_wdata[2:0];
        8'h04: diag_load <= access_wdata[15:0];
        default: ;
      endcase
    end
  end

  // training mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_mask <= '0;
    end else if (write & (access_address[7:4] == 4'h1)) begin
      for (int word = 0; word < 16; word++) begin
        if (access_address[3:0] == 4'(word)) begin
          train_mask[word * 32 +: 32] <= access_wdata;
        end
      end
    end
  end

  // working copy of the mask, taken in the cycle after the chirp start
  always_ff @(posedge clk) begin
    if (copy_mask) begin
      train_mask_copy <= train_mask;
    end
  end

  // status, an event in the clearing cycle wins
  assign status_events = {late_event, train_overflow_event, tag_error_event};
  assign status_clear = (write & (access_address == 8'h05)) ? access_wdata[2:0] : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

  // read mux
  always_comb begin
    read_data = '0;
    case (access_address)
      8'h00: read_data = IDENTIFIER;
      8'h01: read_data = {30'd0, frame_armed, enable};
      8'h02: read_data = {16'd0, forget};
      8'h03: read_data = {29'd0, scale};
      8'h04: read_data = {16'd0, diag_load};
      8'h05: read_data = {chirp_count, 10'd0, weight_busy, array_busy, 1'b0, status};
      default: read_data = '0;
    endcase
    if (access_address[7:4] == 4'h1) begin
      read_data = train_mask[{access_address[3:0], 5'd0} +: 32];
    end
    if ((access_address[7:3] == 5'b00100) & (access_address[2:0] != 3'd7)) begin
      read_data = weights[{access_address[2:0], 5'd0} +: 32];
    end
  end

endmodule
