// Testbench package
package sce_tb_pkg;

  // Vector words, laid out as in the test vector files
  typedef logic [303:0] vec_t;
  localparam vec_t VEC_END = '1;

  // Input beat with a tag that records its acceptance
  typedef struct packed {
    int   tag;
    vec_t word;
  } in_beat_t;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_TAIL_BASE_LO = 12'h008;
  localparam logic [11:0] REG_TAIL_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_ERROR_STATUS = 12'h010;
  localparam logic [11:0] REG_ERROR_STREAM = 12'h014;
  localparam logic [11:0] REG_SWAP_MAX = 12'h040;
  localparam logic [11:0] REG_BLOCKS = 12'h060;
  localparam logic [11:0] REG_COPY_BYTES_COUNT = 12'h080;
  localparam logic [11:0] REG_COPY_CYCLES = 12'h0A0;
  localparam logic [11:0] REG_STREAM = 12'h100;

  // Output packet kinds on m_axis_tuser
  localparam logic [1:0] KIND_DATA = 2'b00;
  localparam logic [1:0] KIND_RESPONSE = 2'b01;
  localparam logic [1:0] KIND_ERROR = 2'b10;

  // Engine figures from the interface chapter
  localparam int STREAMS = 64;
  localparam int SLICES = 8;
  localparam int TAIL_BYTES = 8192;
  localparam int SWAP_LIMIT = 300;

  // Edge at which the first transfer after a reset completes, counting the first edge with rst_n high as edge 1
  localparam int REOPEN_EDGE = 8;

  // Failure flag, so that nothing reports a pass after a failure
  bit failed = 0;
  longint cycle = 0;

  function automatic void bench_fail(string message);
    if (!failed) begin
      $display("BENCH FAIL [cycle %0d] %s", cycle, message);
    end
    failed = 1;
    $finish;
  endfunction

  // Figure line for the sign-off, left out once the run has failed
  function automatic void figure(string name, string value);
    if (!failed) begin
      $display("FIGURE %s %s", name, value);
    end
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // Field access to vector words
  function automatic logic [255:0] word_data(vec_t word);
    return word[255:0];
  endfunction

  function automatic logic [31:0] word_keep(vec_t word);
    return word[287:256];
  endfunction

  function automatic logic [5:0] word_id(vec_t word);
    return word[293:288];
  endfunction

  function automatic logic word_last(vec_t word);
    return word[294];
  endfunction

  function automatic logic word_in_user(vec_t word);
    return word[295];
  endfunction

  function automatic logic [1:0] word_exp_user(vec_t word);
    return word[296:295];
  endfunction

  function automatic vec_t make_in_word(logic [255:0] data, logic [31:0] keep, logic [5:0] id, logic last, logic user);
    vec_t word;
    word = '0;
    word[255:0] = data;
    word[287:256] = keep;
    word[293:288] = id;
    word[294] = last;
    word[295] = user;
    return word;
  endfunction

  function automatic vec_t make_exp_word(logic [255:0] data, logic [31:0] keep, logic [5:0] id, logic last, logic [1:0] user);
    vec_t word;
    word = '0;
    word[255:0] = data;
    word[287:256] = keep;
    word[293:288] = id;
    word[294] = last;
    word[296:295] = user;
    return word;
  endfunction

  // Byte enables
  function automatic bit keep_contiguous(logic [31:0] keep);
    return keep != 0 && ((keep & (keep + 32'd1)) == 0);
  endfunction

  function automatic int keep_bytes(logic [31:0] keep);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++) begin
      count += int'(keep[i]);
    end
    return count;
  endfunction

  // Lowest byte lane that differs, or -1
  function automatic int first_difference(logic [255:0] got, logic [255:0] want, logic [31:0] keep);
    for (int i = 0; i < 32; i++) begin
      if (keep[i] && got[8*i +: 8] !== want[8*i +: 8]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Generator of the bench's own random numbers (xorshift64*), so that a seed repeats exactly in every simulator
  function automatic logic [63:0] random_step(logic [63:0] state);
    logic [63:0] next;
    next = (state == 0) ? 64'h9E37_79B9_7F4A_7C15 : state;
    next ^= next >> 12;
    next ^= next << 25;
    next ^= next >> 27;
    return next;
  endfunction

  function automatic logic [31:0] random_output(logic [63:0] state);
    logic [63:0] product;
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic logic [63:0] random_seed(longint seed, int salt);
    logic [63:0] state;
    state = 64'(seed) ^ (64'(salt) * 64'h9E37_79B9_7F4A_7C15);
    for (int i = 0; i < 4; i++) begin
      state = random_step(state);
    end
    return state;
  endfunction

endpackage
