module stap_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  output logic        pending,
  output logic        pending_next,
  output logic        execute,
  output logic        access_we,
  output logic [7:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  logic        port_req;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;
  logic        held_we;
  logic [7:0]  held_address;
  logic [31:0] held_wdata;
  logic        request;
  logic        request_start;
  logic        acknowledge_seen;
  logic        request_seen;
  logic        take;
  logic        loaded;
  logic        acknowledge;
  logic [31:0] read_hold;

  // port registers
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      port_req <= 1'b0;
    end else begin
      port_req <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    port_we <= cfg_we;
    port_addr <= cfg_addr;
    port_wdata <= cfg_wdata;
  end

  // a request is new once cfg_ack has fallen and the internal handshake is idle
  assign request_start = port_req & !cfg_ack & !request & !acknowledge_seen;

  // held copy, kept through cfg_rst_n so that the clk side never sees it change mid-access
  always_ff @(posedge cfg_clk) begin
    if (request_start) begin
      held_we <= port_we;
      held_address <= port_addr;
      held_wdata <= port_wdata;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
    end else if (request_start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else if (request & acknowledge_seen) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= held_we ? 32'd0 : read_hold;
    end else if (!port_req) begin
      cfg_ack <= 1'b0;
    end
  end

  // the acknowledge synchronizer leaves reset high, so no request is taken
  // after cfg_rst_n until the clk side's acknowledge has really been seen low
  stap_sync #(
    .RESET_VALUE(1'b1)
  ) acknowledge_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  // clk side
  stap_sync request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(request),
    .data_out(request_seen)
  );

  // the held copy is taken into clk registers first, so that the decode and the read
  // multiplexer start from clk registers and only register-to-register paths cross
  assign take = request_seen & !loaded & !acknowledge;

  always_ff @(posedge clk) begin
    if (take) begin
      access_we <= held_we;
      access_address <= held_address;
      access_wdata <= held_wdata;
    end
  end

  // a loaded access is carried out even if the request falls meanwhile, as after cfg_rst_n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (take) begin
      loaded <= 1'b1;
    end else if (execute) begin
      loaded <= 1'b0;
    end
  end

  // an access that meets a chirp start waits one cycle, so the chirp copies the registers from before it
  assign pending = loaded;
  assign pending_next = take | (loaded & !execute);
  assign execute = loaded & !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (execute) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      read_hold <= read_data;
    end
  end

endmodule
