// ============================================================================
// bfw_gs.sv : Gram-Schmidt orthonormalization of four eigenvectors
// ============================================================================

module bfw_gs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         result_valid,
  input  logic [5:0]   result_slot,
  input  logic [63:0]  result_word,
  output logic         result_shift,

  output logic         write_valid,
  output logic [5:0]   write_slot,
  output logic [2:0]   write_word,
  output logic [127:0] write_data,

  output logic         busy
);

  typedef enum logic [4:0] {
    IDLE, NORM, NORM_WAIT, NORM_SUM, LEADING, SHIFT, SEED, NEWTON_A, NEWTON_A_WAIT, NEWTON_B, NEWTON_B_WAIT,
    ROOT_SHIFT, SCALE, SCALE_WAIT, DOT, DOT_WAIT, RATIO, UPDATE, UPDATE_WAIT
  } state_t;

  typedef enum logic [2:0] {
    AHEAD_IDLE, AHEAD_DOT, AHEAD_DOT_WAIT, AHEAD_RATIO, AHEAD_UPDATE, AHEAD_UPDATE_WAIT
  } ahead_state_t;

  typedef enum logic [2:0] {
    OP_NORM, OP_SCALE, OP_DOT, OP_UPDATE, OP_NEWTON_A, OP_NEWTON_B
  } op_t;

  // One issue slot of the multiplier array
  typedef struct packed {
    logic       valid;
    op_t        op;
    logic       ahead;
    logic       first;
    logic       last;
    logic [1:0] basis;
    logic [1:0] vector;
  } issue_t;

  // --------------------------------------------------------------------------
  // Result load
  // --------------------------------------------------------------------------

  // Words arrive on consecutive cycles, four to a vector
  logic [3:0] load_index;
  logic [3:0] load_index_next;
  logic       queued;
  logic       head_loaded;
  logic [5:0] load_slot;
  logic [5:0] slot;
  logic       start;

  assign load_index_next = load_index + 4'(result_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_index  <= 4'd0;
      queued      <= 1'b0;
      head_loaded <= 1'b0;
    end else begin
      load_index <= load_index_next;
      if (result_valid && load_index == 4'd0) begin
        queued <= 1'b1;
      end else if (start) begin
        queued <= 1'b0;
      end
      if (result_valid && load_index == 4'd3) begin
        head_loaded <= 1'b1;
      end else if (start) begin
        head_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && load_index == 4'd0) begin
      load_slot <= result_slot;
    end
    if (start) begin
      slot <= load_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Main sequencer: norm, root, scale, then the projection of the next vector
  // --------------------------------------------------------------------------

  // Vector j is normalized to output j, which is then projected out of
  // vector j+1 here and out of the later vectors by the lookahead sequencer.
  state_t     state;
  state_t     state_next;
  logic [2:0] index;
  logic [2:0] index_next;
  logic [1:0] vector;
  logic [1:0] vector_next;
  logic       step;
  logic       step_next;
  logic       ahead_clear;

  assign start = state == IDLE && head_loaded;

  always_comb begin
    state_next  = state;
    index_next  = index + 3'd1;
    vector_next = vector;
    step_next   = step;
    case (state)
      IDLE: begin
        index_next = 3'd0;
        if (head_loaded) begin
          state_next  = NORM;
          vector_next = 2'd0;
        end
      end
      NORM: begin
        if (index == 3'd3) begin
          index_next = 3'd0;
          state_next = NORM_WAIT;
        end
      end
      NORM_WAIT: begin
        if (index == 3'd3) begin
          state_next = NORM_SUM;
        end
      end
      NORM_SUM: begin
        state_next = LEADING;
      end
      LEADING: begin
        state_next = SHIFT;
      end
      SHIFT: begin
        state_next = SEED;
      end
      SEED: begin
        step_next  = 1'b0;
        state_next = NEWTON_A;
      end
      NEWTON_A: begin
        index_next = 3'd0;
        state_next = NEWTON_A_WAIT;
      end
      NEWTON_A_WAIT: begin
        if (index == 3'd2) begin
          state_next = NEWTON_B;
        end
      end
      NEWTON_B: begin
        index_next = 3'd0;
        state_next = NEWTON_B_WAIT;
      end
      NEWTON_B_WAIT: begin
        if (index == 3'd2) begin
          step_next = 1'b1;
          if (step) begin
            state_next = ROOT_SHIFT;
          end else begin
            state_next = NEWTON_A;
          end
        end
      end
      ROOT_SHIFT: begin
        index_next = 3'd0;
        state_next = SCALE;
      end
      SCALE: begin
        if (index == 3'd3) begin
          index_next = 3'd0;
          if (vector == 2'd3) begin
            state_next = IDLE;
          end else begin
            state_next = SCALE_WAIT;
          end
        end
      end
      SCALE_WAIT: begin
        if (index == 3'd2) begin
          index_next = 3'd2;
          if (ahead_clear) begin
            index_next = 3'd0;
            state_next = DOT;
          end
        end
      end
      DOT: begin
        if (index == 3'd7) begin
          state_next = DOT_WAIT;
        end
      end
      DOT_WAIT: begin
        if (index == 3'd3) begin
          state_next = RATIO;
        end
      end
      RATIO: begin
        index_next = 3'd0;
        state_next = UPDATE;
      end
      UPDATE: begin
        if (index == 3'd7) begin
          state_next = UPDATE_WAIT;
        end
      end
      UPDATE_WAIT: begin
        if (index == 3'd3) begin
          index_next  = 3'd0;
          vector_next = vector + 2'd1;
          state_next  = NORM;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    index  <= index_next;
    vector <= vector_next;
    step   <= step_next;
  end

  // The collector may grant the next result once the last vector's root is
  // under way, because its words for vector 3 then arrive after the last
  // scale has read vector 3.
  assign result_shift = !queued && (state == IDLE || (vector == 2'd3 && step && (state == NEWTON_A
                     || state == NEWTON_A_WAIT || state == NEWTON_B || state == NEWTON_B_WAIT
                     || state == ROOT_SHIFT || state == SCALE)));

  // --------------------------------------------------------------------------
  // Lookahead sequencer: projections of vectors 2 and 3
  // --------------------------------------------------------------------------

  // Tasks in order: output 0 from vector 2, output 0 from vector 3, output 1
  // from vector 3. A task starts once the main sequencer has released its
  // output and takes the issue slots that the main sequencer leaves free.
  ahead_state_t ahead_state;
  ahead_state_t ahead_state_next;
  logic [2:0]   ahead_index;
  logic [2:0]   ahead_index_next;
  logic [1:0]   ahead_task;
  logic [1:0]   ahead_task_next;
  logic [1:0]   released;
  logic [1:0]   released_next;
  logic [1:0]   ahead_basis;
  logic         ahead_request;
  logic         ahead_issue;
  logic         main_issue;

  assign ahead_basis   = (ahead_task == 2'd2) ? 2'd1 : 2'd0;
  assign ahead_request = ahead_state == AHEAD_DOT || ahead_state == AHEAD_UPDATE;
  assign ahead_issue   = ahead_request && !main_issue;

  assign ahead_clear = vector == 2'd0 || (vector == 2'd1 && ahead_task != 2'd0) || ahead_task == 2'd3;

  always_comb begin
    released_next = released;
    if (start) begin
      released_next = 2'd0;
    end else if (state == UPDATE && index == 3'd7) begin
      released_next = vector + 2'd1;
    end
  end

  always_comb begin
    ahead_state_next = ahead_state;
    ahead_index_next = ahead_index;
    ahead_task_next  = ahead_task;
    case (ahead_state)
      AHEAD_IDLE: begin
        ahead_index_next = 3'd0;
        if (start) begin
          ahead_task_next = 2'd0;
        end else if (ahead_task != 2'd3 && released > ahead_basis) begin
          ahead_state_next = AHEAD_DOT;
        end
      end
      AHEAD_DOT: begin
        if (ahead_issue) begin
          ahead_index_next = ahead_index + 3'd1;
          if (ahead_index == 3'd7) begin
            ahead_state_next = AHEAD_DOT_WAIT;
          end
        end
      end
      AHEAD_DOT_WAIT: begin
        ahead_index_next = ahead_index + 3'd1;
        if (ahead_index == 3'd3) begin
          ahead_state_next = AHEAD_RATIO;
        end
      end
      AHEAD_RATIO: begin
        ahead_index_next = 3'd0;
        ahead_state_next = AHEAD_UPDATE;
      end
      AHEAD_UPDATE: begin
        if (ahead_issue) begin
          ahead_index_next = ahead_index + 3'd1;
          if (ahead_index == 3'd7) begin
            ahead_state_next = AHEAD_UPDATE_WAIT;
          end
        end
      end
      AHEAD_UPDATE_WAIT: begin
        ahead_index_next = ahead_index + 3'd1;
        if (ahead_index == 3'd3) begin
          ahead_task_next  = ahead_task + 2'd1;
          ahead_state_next = AHEAD_IDLE;
        end
      end
      default: begin
        ahead_state_next = AHEAD_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_state <= AHEAD_IDLE;
      ahead_task  <= 2'd3;
      released    <= 2'd0;
    end else begin
      ahead_state <= ahead_state_next;
      ahead_task  <= ahead_task_next;
      released    <= released_next;
    end
  end

  always_ff @(posedge clk) begin
    ahead_index <= ahead_index_next;
  end

  // --------------------------------------------------------------------------
  // Issue decode, for this cycle and the next (clock gate enables)
  // --------------------------------------------------------------------------

  function automatic issue_t decode(
    input state_t       main_state,
    input logic [2:0]   main_index,
    input logic [1:0]   main_vector,
    input ahead_state_t lookahead_state,
    input logic [2:0]   lookahead_index,
    input logic [1:0]   task_number
  );
    decode       = '0;
    decode.valid = 1'b1;
    decode.basis = main_vector;
    case (main_state)
      NORM: begin
        decode.op     = OP_NORM;
        decode.vector = main_vector;
      end
      SCALE: begin
        decode.op     = OP_SCALE;
        decode.vector = main_vector;
      end
      DOT: begin
        decode.op     = OP_DOT;
        decode.vector = main_vector + 2'd1;
      end
      UPDATE: begin
        decode.op     = OP_UPDATE;
        decode.vector = main_vector + 2'd1;
      end
      NEWTON_A: begin
        decode.op = OP_NEWTON_A;
      end
      NEWTON_B: begin
        decode.op = OP_NEWTON_B;
      end
      default: begin
        decode.valid = 1'b0;
      end
    endcase
    decode.first = main_index == 3'd0;
    decode.last  = main_index == 3'd3;
    if (!decode.valid && (lookahead_state == AHEAD_DOT || lookahead_state == AHEAD_UPDATE)) begin
      decode.valid  = 1'b1;
      decode.ahead  = 1'b1;
      decode.op     = OP_UPDATE;
      if (lookahead_state == AHEAD_DOT) begin
        decode.op = OP_DOT;
      end
      decode.first  = lookahead_index == 3'd0;
      decode.last   = 1'b0;
      decode.basis  = (task_number == 2'd2) ? 2'd1 : 2'd0;
      decode.vector = (task_number == 2'd0) ? 2'd2 : 2'd3;
    end
  endfunction

  issue_t issue;
  issue_t issue_next;

  assign issue      = decode(state, index, vector, ahead_state, ahead_index, ahead_task);
  assign issue_next = decode(state_next, index_next, vector_next, ahead_state_next, ahead_index_next, ahead_task_next);
  assign main_issue = issue.valid && !issue.ahead;

  // --------------------------------------------------------------------------
  // Working vectors and outputs
  // --------------------------------------------------------------------------

  // Every vector and output rotates toward element 0 as it is read, so only
  // elements 0 and 1 are ever read, and a full pass leaves it in place.
  logic signed [15:0] v_real [4][8];
  logic signed [15:0] v_imaginary [4][8];
  logic [23:0]        q [4][8];

  logic signed [15:0] head_real;
  logic signed [15:0] head_imaginary;
  logic signed [15:0] next_real;
  logic signed [15:0] next_imaginary;
  logic signed [11:0] q_real;
  logic signed [11:0] q_imaginary;

  assign head_real      = v_real[issue.vector][0];
  assign head_imaginary = v_imaginary[issue.vector][0];
  assign next_real      = v_real[issue.vector][1];
  assign next_imaginary = v_imaginary[issue.vector][1];
  assign q_real         = q[issue.basis][0][11:0];
  assign q_imaginary    = q[issue.basis][0][23:12];

  // --------------------------------------------------------------------------
  // Multiplier array: operands, partial products, products, results
  // --------------------------------------------------------------------------

  issue_t             issue_1;
  issue_t             issue_2;
  issue_t             issue_3;
  logic               valid_1;
  logic               valid_2;
  logic               valid_3;
  issue_t             issue_4;
  logic [3:0]         update_select;
  logic               valid_4;
  logic signed [16:0] select_a [4];
  logic signed [16:0] select_b [4];
  logic signed [16:0] operand_a [4];
  logic signed [16:0] operand_b [4];
  logic [33:0]        partial_sum [4];
  logic [33:0]        partial_carry [4];
  logic signed [33:0] product [4];
  logic signed [16:0] ratio_real;
  logic signed [16:0] ratio_imaginary;
  logic signed [16:0] ahead_ratio_real;
  logic signed [16:0] ahead_ratio_imaginary;
  logic signed [16:0] use_ratio_real;
  logic signed [16:0] use_ratio_imaginary;
  logic [15:0]        mantissa;
  logic [15:0]        root;
  logic signed [16:0] root_mantissa;
  logic signed [16:0] root_square;

  assign use_ratio_real      = issue.ahead ? ahead_ratio_real : ratio_real;
  assign use_ratio_imaginary = issue.ahead ? ahead_ratio_imaginary : ratio_imaginary;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      select_a[m] = 17'sd0;
      select_b[m] = 17'sd0;
    end
    case (issue.op)
      OP_NORM: begin
        select_a[0] = 17'(head_real);
        select_b[0] = 17'(head_real);
        select_a[1] = 17'(head_imaginary);
        select_b[1] = 17'(head_imaginary);
        select_a[2] = 17'(next_real);
        select_b[2] = 17'(next_real);
        select_a[3] = 17'(next_imaginary);
        select_b[3] = 17'(next_imaginary);
      end
      OP_SCALE: begin
        select_a[0] = 17'(head_real);
        select_a[1] = 17'(head_imaginary);
        select_a[2] = 17'(next_real);
        select_a[3] = 17'(next_imaginary);
        for (int m = 0; m < 4; m++) begin
          select_b[m] = 17'({1'b0, root});
        end
      end
      OP_DOT: begin
        select_a[0] = 17'(q_real);
        select_b[0] = 17'(head_real);
        select_a[1] = 17'(q_imaginary);
        select_b[1] = 17'(head_imaginary);
        select_a[2] = 17'(q_real);
        select_b[2] = 17'(head_imaginary);
        select_a[3] = -17'(q_imaginary);
        select_b[3] = 17'(head_real);
      end
      OP_UPDATE: begin
        select_a[0] = use_ratio_real;
        select_b[0] = 17'(q_real);
        select_a[1] = use_ratio_imaginary;
        select_b[1] = -17'(q_imaginary);
        select_a[2] = use_ratio_real;
        select_b[2] = 17'(q_imaginary);
        select_a[3] = use_ratio_imaginary;
        select_b[3] = 17'(q_real);
      end
      OP_NEWTON_A: begin
        select_a[0] = 17'({1'b0, mantissa});
        select_b[0] = 17'({1'b0, root});
        select_a[1] = 17'({1'b0, root});
        select_b[1] = 17'({1'b0, root});
      end
      OP_NEWTON_B: begin
        select_a[0] = root_mantissa;
        select_b[0] = root_square;
      end
      default: begin
      end
    endcase
  end

  logic operand_clock_enable;
  logic partial_clock_enable;
  logic product_clock_enable;
  logic pair_clock_enable;
  logic operand_clock;
  logic partial_clock;
  logic product_clock;
  logic pair_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1              <= 1'b0;
      valid_2              <= 1'b0;
      valid_3              <= 1'b0;
      valid_4              <= 1'b0;
      operand_clock_enable <= 1'b1;
      partial_clock_enable <= 1'b1;
      product_clock_enable <= 1'b1;
      pair_clock_enable    <= 1'b1;
    end else begin
      valid_1              <= issue.valid;
      valid_2              <= valid_1;
      valid_3              <= valid_2;
      valid_4              <= valid_3 && (issue_3.op == OP_DOT || issue_3.op == OP_NORM || issue_3.op == OP_UPDATE);
      operand_clock_enable <= issue_next.valid;
      partial_clock_enable <= issue.valid;
      product_clock_enable <= valid_1;
      pair_clock_enable    <= valid_2 && (issue_2.op == OP_DOT || issue_2.op == OP_NORM || issue_2.op == OP_UPDATE);
    end
  end

  bfw_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  bfw_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  bfw_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  bfw_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge operand_clock) begin
    issue_1 <= issue;
    for (int m = 0; m < 4; m++) begin
      operand_a[m] <= select_a[m];
      operand_b[m] <= select_b[m];
    end
  end

  // A product's partial rows are reduced to a sum and a carry row by
  // carry-save adders, written out so that the only carry chain is the
  // final add of the next stage. Rows are sign-extended to 34 bits, and the
  // weight -2^16 of the sign bit of b enters as an inverted row plus one.
  // An update's rounding constant rides in the same row, which leaves the
  // write-back a single subtraction.
  function automatic logic [67:0] carry_save(input logic signed [16:0] a, input logic signed [16:0] b, input logic round);
    logic [17:0][33:0] rows;
    logic [17:0][33:0] next;
    int          count;
    int          groups;
    rows = '0;
    next = '0;
    for (int j = 0; j < 16; j++) begin
      rows[j] = b[j] ? 34'(a) << j : 34'd0;
    end
    rows[16] = b[16] ? ~(34'(a) << 16) : 34'd0;
    rows[17] = {23'd0, round, 9'd0, b[16]};
    count    = 18;
    for (int level = 0; level < 6; level++) begin
      groups = count / 3;
      for (int g = 0; g < 6; g++) begin
        if (g < groups) begin
          next[2*g]     = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
          next[2*g + 1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
        end
      end
      for (int r = 0; r < 18; r++) begin
        if (r >= 3 * groups && r < count) begin
          next[2 * groups + r - 3 * groups] = rows[r];
        end
      end
      count = 2 * groups + count - 3 * groups;
      rows  = next;
    end
    carry_save = {rows[1], rows[0]};
  endfunction

  always_ff @(posedge partial_clock) begin
    issue_2 <= issue_1;
    for (int m = 0; m < 4; m++) begin
      {partial_carry[m], partial_sum[m]} <= carry_save(operand_a[m], operand_b[m], issue_1.op == OP_UPDATE && m % 2 == 0);
    end
  end

  always_ff @(posedge product_clock) begin
    issue_3 <= issue_2;
    for (int m = 0; m < 4; m++) begin
      product[m] <= $signed(partial_sum[m] + partial_carry[m]);
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  // Products are added in pairs before any sum, so every adder has two
  // operands.
  logic signed [32:0] pair_real;
  logic signed [32:0] pair_imaginary;

  // The write-back operand is picked by a one-hot copy of issue_4.vector,
  // because the two select bits fanned out to 64 multiplexers, which cost
  // 185 ps of buffering at placement.
  always_ff @(posedge pair_clock) begin
    issue_4        <= issue_3;
    update_select  <= 4'd1 << issue_3.vector;
    pair_real      <= 33'(product[0]) + 33'(product[1]);
    pair_imaginary <= 33'(product[2]) + 33'(product[3]);
  end

  // Scaled outputs, rounded and saturated to 12 bits
  logic signed [11:0] scaled [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic signed [33:0] rounded;
      rounded = (product[m] + 34'sd131072) >>> 18;
      if (rounded > 34'sd2047) begin
        scaled[m] = 12'sd2047;
      end else if (rounded < -34'sd2047) begin
        scaled[m] = -12'sd2047;
      end else begin
        scaled[m] = rounded[11:0];
      end
    end
  end

  // Projection write-back, the rounding constant already in the pair
  logic signed [15:0] updated_real;
  logic signed [15:0] updated_imaginary;

  function automatic logic signed [15:0] subtract_rounded(input logic signed [15:0] old, input logic signed [32:0] value);
    logic signed [18:0] rounded;
    logic signed [19:0] difference;
    rounded    = 19'(value >>> 11);
    difference = 20'(old) - 20'(rounded);
    if (difference > 20'sd32767) begin
      subtract_rounded = 16'sh7FFF;
    end else if (difference < -20'sd32768) begin
      subtract_rounded = -16'sh8000;
    end else begin
      subtract_rounded = difference[15:0];
    end
  endfunction

  logic signed [15:0] old_real;
  logic signed [15:0] old_imaginary;

  always_comb begin
    old_real      = '0;
    old_imaginary = '0;
    for (int i = 0; i < 4; i++) begin
      old_real      = old_real | ({16{update_select[i]}} & v_real[i][0]);
      old_imaginary = old_imaginary | ({16{update_select[i]}} & v_imaginary[i][0]);
    end
  end

  assign updated_real      = subtract_rounded(old_real, pair_real);
  assign updated_imaginary = subtract_rounded(old_imaginary, pair_imaginary);

  // --------------------------------------------------------------------------
  // Vector and output registers
  // --------------------------------------------------------------------------

  logic [3:0] load_open;
  logic [3:0] v_load_open;
  logic [3:0] v_turn_two;
  logic [3:0] v_write;
  logic [3:0] v_enable_next;
  logic [3:0] v_clock_enable;
  logic [3:0] q_write;
  logic [3:0] q_enable_next;
  logic [3:0] q_clock_enable;

  logic signed [15:0] load_real [2];
  logic signed [15:0] load_imaginary [2];

  assign load_real[0]      = result_word[15:0];
  assign load_imaginary[0] = result_word[31:16];
  assign load_real[1]      = result_word[47:32];
  assign load_imaginary[1] = result_word[63:48];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      v_turn_two[i]  = issue.valid && (issue.op == OP_NORM || issue.op == OP_SCALE) && issue.vector == 2'(i);
      v_write[i]     = valid_4 && issue_4.op == OP_UPDATE && issue_4.vector == 2'(i);
      q_write[i]     = valid_3 && issue_3.op == OP_SCALE && issue_3.vector == 2'(i);

      // Next cycle's shifts, for the gate enables
      v_enable_next[i]    = (issue_next.valid && (issue_next.op == OP_DOT || issue_next.op == OP_NORM
                            || issue_next.op == OP_SCALE) && issue_next.vector == 2'(i))
                          || (valid_3 && issue_3.op == OP_UPDATE && issue_3.vector == 2'(i));
      q_enable_next[i]    = (issue_next.valid && (issue_next.op == OP_DOT || issue_next.op == OP_UPDATE)
                            && issue_next.basis == 2'(i))
                          || (valid_2 && issue_2.op == OP_SCALE && issue_2.vector == 2'(i));
    end
  end

  // A result word can arrive in any cycle once result_shift is raised, so from
  // then on the vector that the next word goes to takes the link word every
  // cycle. That vector is free by then, and the link word holds between words.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      v_load_open[i] = (result_shift || load_index_next != 4'd0) && load_index_next[3:2] == 2'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_clock_enable <= '1;
      q_clock_enable <= '1;
      load_open      <= '0;
    end else begin
      v_clock_enable <= v_enable_next | v_load_open;
      q_clock_enable <= q_enable_next;
      load_open      <= v_load_open;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_vector
    logic               v_clock;
    logic               q_clock;
    logic signed [15:0] real_part [8];
    logic signed [15:0] imaginary_part [8];
    logic [23:0]        value [8];

    bfw_clock_gate u_vector_gate (
      .clk         (clk),
      .enable      (v_clock_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (v_clock)
    );

    bfw_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (q_clock_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (q_clock)
    );

    // The gates open only in cycles that shift, so the registers need no
    // hold path.
    always_ff @(posedge v_clock) begin
      if (load_open[i] || v_turn_two[i]) begin
        for (int k = 0; k < 6; k++) begin
          real_part[k]      <= real_part[k + 2];
          imaginary_part[k] <= imaginary_part[k + 2];
        end
        if (load_open[i]) begin
          real_part[6]      <= load_real[0];
          imaginary_part[6] <= load_imaginary[0];
          real_part[7]      <= load_real[1];
          imaginary_part[7] <= load_imaginary[1];
        end else begin
          real_part[6]      <= real_part[0];
          imaginary_part[6] <= imaginary_part[0];
          real_part[7]      <= real_part[1];
          imaginary_part[7] <= imaginary_part[1];
        end
      end else begin
        for (int k = 0; k < 7; k++) begin
          real_part[k]      <= real_part[k + 1];
          imaginary_part[k] <= imaginary_part[k + 1];
        end
        if (v_write[i]) begin
          real_part[7]      <= updated_real;
          imaginary_part[7] <= updated_imaginary;
        end else begin
          real_part[7]      <= real_part[0];
          imaginary_part[7] <= imaginary_part[0];
        end
      end
    end

    always_ff @(posedge q_clock) begin
      if (q_write[i]) begin
        for (int k = 0; k < 6; k++) begin
          value[k] <= value[k + 2];
        end
        value[6] <= {scaled[1], scaled[0]};
        value[7] <= {scaled[3], scaled[2]};
      end else begin
        for (int k = 0; k < 7; k++) begin
          value[k] <= value[k + 1];
        end
        value[7] <= value[0];
      end
    end

    for (genvar k = 0; k < 8; k++) begin : g_element
      assign v_real[i][k]      = real_part[k];
      assign v_imaginary[i][k] = imaginary_part[k];
      assign q[i][k]           = value[k];
    end
  end

  // --------------------------------------------------------------------------
  // Sums and ratios
  // --------------------------------------------------------------------------

  logic signed [35:0] sum_real;
  logic signed [35:0] sum_imaginary;
  logic signed [31:0] ahead_sum_real;
  logic signed [31:0] ahead_sum_imaginary;
  logic               sum_clock_enable;
  logic               ahead_sum_clock_enable;
  logic               ratio_clock_enable;
  logic               ahead_ratio_clock_enable;
  logic               sum_clock;
  logic               ahead_sum_clock;
  logic               ratio_clock;
  logic               ahead_ratio_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_clock_enable         <= 1'b1;
      ahead_sum_clock_enable   <= 1'b1;
      ratio_clock_enable       <= 1'b1;
      ahead_ratio_clock_enable <= 1'b1;
    end else begin
      sum_clock_enable         <= (valid_3 && !issue_3.ahead && (issue_3.op == OP_DOT || issue_3.op == OP_NORM))
                                || state_next == NORM_SUM;
      ahead_sum_clock_enable   <= valid_3 && issue_3.ahead && issue_3.op == OP_DOT;
      ratio_clock_enable       <= state_next == RATIO;
      ahead_ratio_clock_enable <= ahead_state_next == AHEAD_RATIO;
    end
  end

  bfw_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  bfw_clock_gate u_ahead_sum_gate (
    .clk         (clk),
    .enable      (ahead_sum_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (ahead_sum_clock)
  );

  bfw_clock_gate u_ratio_gate (
    .clk         (clk),
    .enable      (ratio_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (ratio_clock)
  );

  bfw_clock_gate u_ahead_ratio_gate (
    .clk         (clk),
    .enable      (ahead_ratio_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (ahead_ratio_clock)
  );

  // A norm collects its two pairs in the two sums, which are then added
  logic signed [35:0] sum_real_base;
  logic signed [35:0] sum_imaginary_base;
  logic signed [31:0] ahead_real_base;
  logic signed [31:0] ahead_imaginary_base;

  assign sum_real_base        = issue_4.first ? 36'sd0 : sum_real;
  assign sum_imaginary_base   = issue_4.first ? 36'sd0 : sum_imaginary;
  assign ahead_real_base      = issue_4.first ? 32'sd0 : ahead_sum_real;
  assign ahead_imaginary_base = issue_4.first ? 32'sd0 : ahead_sum_imaginary;

  always_ff @(posedge sum_clock) begin
    if (state == NORM_SUM) begin
      sum_real <= sum_real + sum_imaginary;
    end else begin
      sum_real      <= sum_real_base + 36'(pair_real);
      sum_imaginary <= sum_imaginary_base + 36'(pair_imaginary);
    end
  end

  always_ff @(posedge ahead_sum_clock) begin
    ahead_sum_real      <= ahead_real_base + 32'(pair_real);
    ahead_sum_imaginary <= ahead_imaginary_base + 32'(pair_imaginary);
  end

  function automatic logic signed [16:0] ratio_of(input logic signed [35:0] sum);
    logic signed [24:0] rounded;
    rounded = 25'((sum + 36'sd1024) >>> 11);
    if (rounded > 25'sd65535) begin
      ratio_of = 17'sd65535;
    end else if (rounded < -25'sd65535) begin
      ratio_of = -17'sd65535;
    end else begin
      ratio_of = rounded[16:0];
    end
  endfunction

  always_ff @(posedge ratio_clock) begin
    if (state == RATIO) begin
      ratio_real      <= ratio_of(sum_real);
      ratio_imaginary <= ratio_of(sum_imaginary);
    end
  end

  always_ff @(posedge ahead_ratio_clock) begin
    if (ahead_state == AHEAD_RATIO) begin
      ahead_ratio_real      <= ratio_of(36'(ahead_sum_real));
      ahead_ratio_imaginary <= ratio_of(36'(ahead_sum_imaginary));
    end
  end

  // --------------------------------------------------------------------------
  // Norm to an even-shifted mantissa in [2^14, 2^16), reciprocal square root
  // --------------------------------------------------------------------------

  logic [5:0]         length;
  logic [4:0]         output_shift;
  logic [5:0]         leading;
  logic [5:0]         shift_base;
  logic [49:0]        extended;
  logic [28:0]        root_left;
  logic signed [19:0] newton_cube;
  logic signed [19:0] newton_value;
  logic               root_clock_enable;
  logic               root_clock;

  assign root_left = 29'(root) << (5'd18 - output_shift);

  always_comb begin
    leading = 6'd0;
    for (int b = 0; b < 36; b++) begin
      if (sum_real[b]) begin
        leading = 6'(b + 1);
      end
    end
  end

  // The mantissa starts at bit length + length[0] - 16 of the norm, which is
  // bit shift_base of the norm with 14 zeros appended.
  assign shift_base = length + {5'd0, length[0]} - 6'd2;
  assign extended   = {sum_real, 14'd0};

  assign newton_cube  = 20'((product[0] + 34'sd8192) >>> 14);
  assign newton_value = (20'(root) + 20'(root) + 20'(root) - newton_cube + 20'sd1) >>> 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_clock_enable <= 1'b1;
    end else begin
      root_clock_enable <= (valid_2 && (issue_2.op == OP_NEWTON_A || issue_2.op == OP_NEWTON_B))
                         || state_next == LEADING || state_next == SHIFT || state_next == SEED
                         || state_next == ROOT_SHIFT;
    end
  end

  bfw_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clock)
  );

  always_ff @(posedge root_clock) begin
    case (state)
      LEADING: begin
        length <= leading;
      end
      SHIFT: begin
        if (length == 6'd0) begin
          mantissa     <= 16'd0;
          output_shift <= 5'd12;
        end else begin
          mantissa     <= 16'(extended >> shift_base);
          output_shift <= 5'(6'd5 + (shift_base >> 1));
        end
      end
      SEED: begin
        root <= (length == 6'd0) ? 16'd0 : seed(mantissa[15:10]);
      end
      ROOT_SHIFT: begin
        if (output_shift >= 5'd18) begin
          root <= root >> (output_shift - 5'd18);
        end else if (root_left > 29'd65535) begin
          root <= 16'hFFFF;
        end else begin
          root <= root_left[15:0];
        end
      end
      default: begin
        if (issue_3.op == OP_NEWTON_A) begin
          root_mantissa <= 17'((product[0] + 34'sd32768) >>> 16);
          root_square   <= 17'((product[1] + 34'sd32768) >>> 16);
        end else if (newton_value > 20'sd65535) begin
          root <= 16'hFFFF;
        end else if (newton_value < 20'sd0) begin
          root <= 16'd0;
        end else begin
          root <= newton_value[15:0];
        end
      end
    endcase
  end

  // Reciprocal square root seed at the middle of each interval, scale 2^15
  function automatic logic [15:0] seed(input logic [5:0] top);
    case (top)
      6'd16: seed = 16'd64535;
      6'd17: seed = 16'd62664;
      6'd18: seed = 16'd60947;
      6'd19: seed = 16'd59364;
      6'd20: seed = 16'd57898;
      6'd21: seed = 16'd56535;
      6'd22: seed = 16'd55265;
      6'd23: seed = 16'd54076;
      6'd24: seed = 16'd52961;
      6'd25: seed = 16'd51912;
      6'd26: seed = 16'd50923;
      6'd27: seed = 16'd49989;
      6'd28: seed = 16'd49104;
      6'd29: seed = 16'd48265;
      6'd30: seed = 16'd47467;
      6'd31: seed = 16'd46707;
      6'd32: seed = 16'd45983;
      6'd33: seed = 16'd45292;
      6'd34: seed = 16'd44630;
      6'd35: seed = 16'd43997;
      6'd36: seed = 16'd43390;
      6'd37: seed = 16'd42808;
      6'd38: seed = 16'd42248;
      6'd39: seed = 16'd41710;
      6'd40: seed = 16'd41192;
      6'd41: seed = 16'd40693;
      6'd42: seed = 16'd40211;
      6'd43: seed = 16'd39746;
      6'd44: seed = 16'd39297;
      6'd45: seed = 16'd38863;
      6'd46: seed = 16'd38443;
      6'd47: seed = 16'd38036;
      6'd48: seed = 16'd37642;
      6'd49: seed = 16'd37260;
      6'd50: seed = 16'd36889;
      6'd51: seed = 16'd36529;
      6'd52: seed = 16'd36179;
      6'd53: seed = 16'd35840;
      6'd54: seed = 16'd35509;
      6'd55: seed = 16'd35188;
      6'd56: seed = 16'd34875;
      6'd57: seed = 16'd34571;
      6'd58: seed = 16'd34274;
      6'd59: seed = 16'd33985;
      6'd60: seed = 16'd33703;
      6'd61: seed = 16'd33427;
      6'd62: seed = 16'd33159;
      6'd63: seed = 16'd32897;
      default: seed = 16'd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Store words
  // --------------------------------------------------------------------------

  // The outputs hold still from the last scale until the next result's first
  // scale, so the store word is selected straight from them. The data
  // register follows write_valid by a cycle, as the store registers the SRAM
  // request.
  logic [767:0] flat;
  logic [127:0] selected;
  logic         writing;
  logic [2:0]   write_index;
  logic         data_clock_enable;
  logic         data_clock;

  always_comb begin
    for (int f = 0; f < 32; f++) begin
      flat[24*f +: 24] = q[f / 8][f % 8];
    end
  end

  always_comb begin
    selected = '0;
    for (int w = 0; w < 6; w++) begin
      selected = selected | ({128{write_word == 3'(w)}} & flat[128*w +: 128]);
    end
  end

  bfw_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data <= selected;
  end

  // Writing starts as the last pair of output 3 is stored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing           <= 1'b0;
      write_valid       <= 1'b0;
      data_clock_enable <= 1'b1;
    end else begin
      data_clock_enable <= writing;
      if (valid_3 && issue_3.op == OP_SCALE && issue_3.vector == 2'd3 && issue_3.last) begin
        writing <= 1'b1;
      end else if (write_index == 3'd5) begin
        writing <= 1'b0;
      end
      write_valid <= writing;
    end
  end

  always_ff @(posedge clk) begin
    if (!writing) begin
      write_index <= 3'd0;
    end else begin
      write_index <= write_index + 3'd1;
    end
    write_word <= write_index;
    if (state == SCALE && vector == 2'd3 && index == 3'd3) begin
      write_slot <= slot;
    end
  end

  assign busy = state != IDLE || queued || load_index != 4'd0 || ahead_state != AHEAD_IDLE
             || valid_1 || valid_2 || valid_3 || valid_4 || writing || write_valid;

endmodule
