module stap_rstore
  import stap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        read_valid,
  input  logic [2:0]  read_row,
  input  logic [2:0]  read_column,
  output logic [31:0] read_data,

  input  logic        write_valid,
  input  logic [2:0]  write_row,
  input  logic [2:0]  write_column,
  input  logic [31:0] write_data,

  input  logic [2:0]  state_row,
  input  logic [2:0]  state_row_late,
  output logic [31:0] state_la,
  output logic [16:0] state_lr1,
  output logic [16:0] state_lr2,
  output logic [31:0] state_a,
  output logic [3:0]  state_exponent,
  output logic [16:0] state_r,

  input  logic        la_write,
  input  logic [2:0]  la_row,
  input  logic [31:0] la_value,

  input  logic        lr_write,
  input  logic [2:0]  lr_row,
  input  logic [16:0] lr1_value,
  input  logic [16:0] lr2_value,

  input  logic        update_write,
  input  logic        update_all,
  input  logic [2:0]  update_row,
  input  logic [31:0] update_a,
  input  logic [16:0] update_r,
  input  logic [16:0] update_mantissa,
  input  logic [3:0]  update_exponent,
  input  logic        update_zero,

  input  logic [2:0]  rs_row,
  input  logic [2:0]  rs_column,
  output logic [31:0] rs_data,
  output logic [16:0] rs_recip_mantissa,
  output logic [3:0]  rs_recip_exponent,
  output logic        rs_recip_zero
);

  localparam int ROWS = 7;

  // element (i, j) for j = i+1 to 7, column 7 holds z
  logic [31:0] element [ROWS][8];
  logic [7:0]  read_select [ROWS];

  logic [31:0] row_a        [ROWS];
  logic [16:0] row_r        [ROWS];
  logic [16:0] row_mantissa [ROWS];
  logic [3:0]  row_exponent [ROWS];
  logic        row_zero     [ROWS];
  logic [31:0] row_la       [ROWS];
  logic [16:0] row_lr1      [ROWS];
  logic [16:0] row_lr2      [ROWS];

  // R and z
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_column
      if (j > i) begin : g_element
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n)
            element[i][j] <= '0;
          else if (clear)
            element[i][j] <= '0;
          else if (write_valid && write_row == 3'(i) && write_column == 3'(j))
            element[i][j] <= write_data;
        end
      end else begin : g_unused
        assign element[i][j] = '0;
      end
    end
  end

  // rotator read, select decoded a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ROWS; i++)
        read_select[i] <= '0;
    end else begin
      for (int i = 0; i < ROWS; i++)
        for (int j = 0; j < 8; j++)
          read_select[i][j] <= read_valid && j > i && read_row == 3'(i) && read_column == 3'(j);
    end
  end

  // a read select is set only in the cycle after a read, so the read multiplexer stays still while idle
  always_ff @(posedge clk) begin
    if (rst_n && !$past(read_valid)) begin
      for (int i = 0; i < ROWS; i++)
        assert (read_select[i] == '0);
    end
  end

  always_ff @(posedge clk) begin
    logic [31:0] selected;
    selected = '0;
    for (int i = 0; i < ROWS; i++)
      for (int j = 0; j < 8; j++)
        if (j > i)
          selected = selected | (element[i][j] & {32{read_select[i][j]}});
    read_data <= selected;
  end

  // row state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ROWS; i++) begin
        row_a[i]        <= '0;
        row_r[i]        <= '0;
        row_mantissa[i] <= '0;
        row_exponent[i] <= '0;
        row_zero[i]     <= 1'b1;
        row_la[i]       <= '0;
        row_lr1[i]      <= '0;
        row_lr2[i]      <= '0;
      end
    end else begin
      for (int i = 0; i < ROWS; i++) begin
        if (update_write && (update_all || update_row == 3'(i))) begin
          row_a[i]        <= update_a;
          row_r[i]        <= update_r;
          row_mantissa[i] <= update_mantissa;
          row_exponent[i] <= update_exponent;
          row_zero[i]     <= update_zero;
        end
        if (la_write && la_row == 3'(i))
          row_la[i] <= la_value;
        if (lr_write && lr_row == 3'(i)) begin
          row_lr1[i] <= lr1_value;
          row_lr2[i] <= lr2_value;
        end
      end
    end
  end

  assign state_la  = row_la[state_row];
  assign state_lr1 = row_lr1[state_row];
  assign state_lr2 = row_lr2[state_row];
  assign state_a   = row_a[state_row];
  assign state_exponent = row_exponent[state_row];
  assign state_r   = row_r[state_row_late];

  // weight unit read, registered on its side
  assign rs_data           = element[rs_row][rs_column];
  assign rs_recip_mantissa = row_mantissa[rs_row];
  assign rs_recip_exponent = row_exponent[rs_row];
  assign rs_recip_zero     = row_zero[rs_row];

endmodule
