package stap_pkg;

  // rotator multipliers (4, 5 or 6)
  parameter int ROT_MULTS = 4;
  parameter int TRAIN_MAX = (ROT_MULTS >= 5) ? 64 : 42;
  parameter int TRAIN_READ_LATENCY = 5;

  // boundary operation kinds
  typedef enum logic [1:0] {
    OP_UPDATE  = 2'd0,
    OP_PREFORM = 2'd1,
    OP_RELOAD  = 2'd2
  } op_kind_t;

  // inverse square root table, round(2^16 sqrt(128 / k)) for k = 32 to 128
  function automatic logic [17:0] isqrt_table_entry(input int k);
    logic [41:0] radicand;
    logic [21:0] root;
    logic [21:0] trial;
    radicand = 42'((64'd1 << 41) / 64'(k));
    root = '0;
    for (int b = 21; b >= 0; b--) begin
      trial = root | (22'd1 << b);
      if (44'(trial) * 44'(trial) <= 44'(radicand))
        root = trial;
    end
    return 18'((root + 22'd1) >> 1);
  endfunction

endpackage
