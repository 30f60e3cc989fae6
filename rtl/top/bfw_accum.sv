// ============================================================================
// bfw_accum.sv : snapshot port and covariance accumulator
// ============================================================================

module bfw_accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_valid,
  input  logic         cfg_engine_enable,

  input  logic         snap_valid,
  output logic         snap_ready,
  input  logic [191:0] snap_data,
  input  logic [5:0]   snap_slot,
  input  logic         snap_first,
  input  logic         snap_close,

  input  logic         clear_overflow,
  output logic         accum_overflow,

  output logic         side,
  output logic [63:0]  closed_mask,
  output logic         dispatch_start,
  input  logic         side_free,

  output logic         read_enable,
  output logic [1:0]   read_lane,
  output logic [7:0]   read_address,
  input  logic [127:0] read_data,
  output logic         write_enable,
  output logic [1:0]   write_lane,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,

  output logic         busy
);

  // --------------------------------------------------------------------------
  // Snapshot port
  // --------------------------------------------------------------------------

  logic         transfer;
  logic         ready_next;
  logic         ready_idle;
  logic         issuing;
  logic         issuing_next;
  logic [5:0]   count;
  logic [5:0]   count_next;
  logic         closing;
  logic         closing_next;
  logic         swap_now;
  logic         pipeline_empty;
  logic         input_clock_enable;
  logic         input_clock;
  logic [191:0] data_q;
  logic [5:0]   slot_q;
  logic         first_q;
  logic         s1_valid;
  logic         s2_valid;
  logic         s3_valid;
  logic         reading;
  logic         writing;

  assign transfer     = snap_valid && snap_ready;
  assign issuing_next = transfer || (issuing && count != 6'd35);
  assign count_next   = transfer ? 6'd0 : count + 6'd1;
  assign closing_next = (closing && !swap_now) || (transfer && snap_close);
  // A transfer always starts a product sequence (issuing_next set, count_next
  // zero), so ready falls after it. Written with the transfer last, the late
  // snapshot valid input meets one gate before the ready register in place
  // of the count comparison after the count multiplexer (-97.4 ps at
  // placement, run R45).
  assign ready_idle   = cfg_valid && cfg_engine_enable && !(closing && !swap_now) &&
                        (!(issuing && count != 6'd35) || count == 6'd34);
  assign ready_next   = ready_idle && !transfer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_ready         <= 1'b0;
      input_clock_enable <= 1'b1;
      issuing            <= 1'b0;
      closing            <= 1'b0;
    end else begin
      snap_ready         <= ready_next;
      input_clock_enable <= ready_next;
      issuing            <= issuing_next;
      closing            <= closing_next;
    end
  end

  // Input registers load in every ready cycle and hold the accepted
  // snapshot while its products are formed.
  bfw_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    data_q  <= snap_data;
    slot_q  <= snap_slot;
    first_q <= snap_first;
  end

  // --------------------------------------------------------------------------
  // Product sequence
  // --------------------------------------------------------------------------

  logic [2:0] beam_k;
  logic [2:0] beam_l;
  logic       overwrite;
  logic       overwrite_q;
  logic       word_last;
  logic [3:0] word_index;
  logic [63:0] mask_0;
  logic [63:0] mask_1;
  logic        mask_bit;

  always_ff @(posedge clk) begin
    if (transfer) begin
      count  <= 6'd0;
      beam_k <= 3'd0;
      beam_l <= 3'd0;
    end else if (issuing) begin
      count <= count_next;
      if (count < 6'd7) begin
        beam_k <= beam_k + 3'd1;
        beam_l <= beam_l + 3'd1;
      end else if (count == 6'd7) begin
        beam_k <= 3'd0;
        beam_l <= 3'd1;
      end else if (beam_l == 3'd7) begin
        beam_k <= beam_k + 3'd1;
        beam_l <= beam_k + 3'd2;
      end else begin
        beam_l <= beam_l + 3'd1;
      end
    end
  end

  // Overwrite when the slot is unwritten on this side or first is set
  assign mask_bit  = side ? mask_1[slot_q] : mask_0[slot_q];
  assign overwrite = (count == 6'd0) ? (first_q || !mask_bit) : overwrite_q;

  assign word_last  = (count < 6'd8) ? (count[1:0] == 2'd3) : count[0];
  assign word_index = (count < 6'd8) ? {3'd0, count[2]} : 4'(count[5:1] - 5'd2);

  // --------------------------------------------------------------------------
  // Written masks and side swap
  // --------------------------------------------------------------------------

  logic mask_clock_enable;
  logic mask_clock;

  assign pipeline_empty = !issuing && !s1_valid && !s2_valid && !s3_valid && !writing;
  assign swap_now       = closing && pipeline_empty && side_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side              <= 1'b0;
      dispatch_start    <= 1'b0;
      mask_clock_enable <= 1'b1;
    end else begin
      side              <= side ^ swap_now;
      dispatch_start    <= swap_now;
      mask_clock_enable <= transfer || swap_now;
    end
  end

  bfw_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (mask_clock)
  );

  // The side handed back to the accumulator is cleared in the cycle after
  // the swap, before the first snapshot of the new interval starts.
  always_ff @(posedge mask_clock) begin
    if (!rst_n) begin
      mask_0 <= '0;
      mask_1 <= '0;
    end else if (dispatch_start) begin
      if (side) begin
        mask_1 <= '0;
      end else begin
        mask_0 <= '0;
      end
    end else if (issuing && count == 6'd0) begin
      if (side) begin
        mask_1[slot_q] <= 1'b1;
      end else begin
        mask_0[slot_q] <= 1'b1;
      end
    end
  end

  // The closed side's mask is copied at the swap, since the side flop's
  // fan-out to both mask multiplexers cost the dispatcher 220 ps (run R15).
  // The closed side is not written until the next swap, so the copy equals
  // the selected mask. The gate's enable is combinational, and is held open
  // in reset so that the copy is cleared.
  logic closed_clock;

  bfw_clock_gate u_closed_gate (
    .clk         (clk),
    .enable      (swap_now || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (closed_clock)
  );

  always_ff @(posedge closed_clock) begin
    if (!rst_n) begin
      closed_mask <= '0;
    end else begin
      closed_mask <= side ? mask_1 : mask_0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: operand select and read request
  // --------------------------------------------------------------------------

  logic               operand_clock_enable;
  logic               operand_clock;
  logic [23:0]        beam_a;
  logic [23:0]        beam_b;
  logic signed [11:0] a_real;
  logic signed [11:0] a_imaginary;
  logic signed [12:0] a_sum;
  logic signed [11:0] b_real;
  logic signed [12:0] b_sum;
  logic signed [12:0] b_difference;
  logic [5:0]         s1_count;
  logic [5:0]         s1_slot;
  logic               s1_overwrite;

  always_comb begin
    beam_a = '0;
    beam_b = '0;
    for (int b = 0; b < 8; b++) begin
      beam_a = beam_a | ({24{beam_k == 3'(b)}} & data_q[24*b +: 24]);
      beam_b = beam_b | ({24{beam_l == 3'(b)}} & data_q[24*b +: 24]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_clock_enable <= 1'b1;
      s1_valid             <= 1'b0;
      reading              <= 1'b0;
    end else begin
      operand_clock_enable <= issuing_next;
      s1_valid             <= issuing;
      reading              <= read_enable;
    end
  end

  // The covariance store registers each SRAM's request, so reads and writes
  // are requested a cycle ahead of the access. A word ends at count 3 at the
  // earliest, when overwrite_q already holds the flag of count 0, so the
  // request does not wait for the mask lookup (107 ps short in run R15).
  assign read_enable  = issuing && word_last && !overwrite_q;
  assign read_lane    = word_index[1:0];
  assign read_address = {slot_q, word_index[3:2]};

  bfw_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  // Three-multiplier complex product: with t1 = b_re (a_re + a_im),
  // t2 = a_re (b_re + b_im) and t3 = a_im (b_re - b_im), the product
  // a conj(b) is (t1 - t3) + j (t1 - t2).
  always_ff @(posedge operand_clock) begin
    overwrite_q  <= overwrite;
    s1_count     <= count;
    s1_slot      <= slot_q;
    s1_overwrite <= overwrite;
    a_real       <= beam_a[11:0];
    a_imaginary  <= beam_a[23:12];
    a_sum        <= 13'($signed(beam_a[11:0])) + 13'($signed(beam_a[23:12]));
    b_real       <= beam_b[11:0];
    b_sum        <= 13'($signed(beam_b[11:0])) + 13'($signed(beam_b[23:12]));
    b_difference <= 13'($signed(beam_b[11:0])) - 13'($signed(beam_b[23:12]));
  end

  // --------------------------------------------------------------------------
  // Stage 2: products
  // --------------------------------------------------------------------------

  logic               partial_clock_enable;
  logic               partial_clock;
  logic [49:0]        t1;
  logic [49:0]        t2;
  logic [49:0]        t3;
  logic [5:0]         s2_count;
  logic [5:0]         s2_slot;
  logic               s2_overwrite;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_clock_enable <= 1'b1;
      s2_valid             <= 1'b0;
    end else begin
      partial_clock_enable <= issuing;
      s2_valid             <= s1_valid;
    end
  end

  bfw_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    s2_count     <= s1_count;
    s2_slot      <= s1_slot;
    s2_overwrite <= s1_overwrite;
    t1           <= carry_save(a_sum, b_real);
    t2           <= carry_save(b_sum, a_real);
    t3           <= carry_save(b_difference, a_imaginary);
  end

  // Each product is kept as a sum and a carry row of carry-save adders,
  // written out so that the only carry chain is the subtraction of stage 3.
  // Rows are sign-extended to 25 bits, and the weight -2^11 of the sign bit
  // of b enters as an inverted row plus one.
  function automatic logic [49:0] carry_save(input logic signed [12:0] a, input logic signed [11:0] b);
    logic [12:0][24:0] rows;
    logic [12:0][24:0] next;
    int                remaining;
    int                groups;
    rows = '0;
    next = '0;
    for (int j = 0; j < 11; j++) begin
      rows[j] = b[j] ? 25'(a) << j : 25'd0;
    end
    rows[11] = b[11] ? ~(25'(a) << 11) : 25'd0;
    rows[12] = {24'd0, b[11]};
    remaining    = 13;
    for (int level = 0; level < 5; level++) begin
      groups = remaining / 3;
      for (int g = 0; g < 4; g++) begin
        if (g < groups) begin
          next[2*g]     = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
          next[2*g + 1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
        end
      end
      for (int r = 0; r < 13; r++) begin
        if (r >= 3 * groups && r < remaining) begin
          next[2 * groups + r - 3 * groups] = rows[r];
        end
      end
      remaining = 2 * groups + remaining - 3 * groups;
      rows  = next;
    end
    carry_save = {rows[1], rows[0]};
  endfunction

  // --------------------------------------------------------------------------
  // Stage 3: complex product into the product word
  // --------------------------------------------------------------------------

  logic signed [24:0] product_real;
  logic signed [24:0] product_imaginary;
  logic               s1_diagonal;
  logic               s2_diagonal;
  logic [3:0]         position_enable;
  logic [3:0]         position_clock_enable;
  logic [3:0]         position_clock;
  logic signed [24:0] product_word [4];
  logic               s2_last;
  logic [3:0]         s3_word;
  logic [5:0]         s3_slot;
  logic               s3_overwrite;

  assign product_real      = difference(t1, t3);
  assign product_imaginary = difference(t1, t2);

  // x - y = x_sum + x_carry + ~y_sum + ~y_carry + 2, reduced to two rows.
  // Each of the two ones enters as bit 0 of a carry row, which the shift
  // leaves free, so the constant takes no adder level of its own.
  function automatic logic signed [24:0] difference(input logic [49:0] x, input logic [49:0] y);
    logic [24:0] a;
    logic [24:0] b;
    logic [24:0] c;
    logic [24:0] sum;
    logic [24:0] carry;
    a     = x[24:0];
    b     = x[49:25];
    c     = ~y[24:0];
    sum   = a ^ b ^ c;
    carry = (((a & b) | (a & c) | (b & c)) << 1) | 25'd1;
    a     = sum;
    b     = carry;
    c     = ~y[49:25];
    sum   = a ^ b ^ c;
    carry = (((a & b) | (a & c) | (b & c)) << 1) | 25'd1;
    difference = $signed(prefix_sum(sum, carry));
  endfunction

  // Kogge-Stone sum of the two rows. Written out, because the synthesized
  // adder left a carry chain of 570 ps in run R12.
  function automatic logic [24:0] prefix_sum(input logic [24:0] a, input logic [24:0] b);
    logic [24:0] generate_bits;
    logic [24:0] propagate_bits;
    logic [24:0] generate_next;
    logic [24:0] propagate_next;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < 25; distance = distance * 2) begin
      generate_next  = generate_bits;
      propagate_next = propagate_bits;
      for (int i = distance; i < 25; i++) begin
        generate_next[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
      generate_bits  = generate_next;
      propagate_bits = propagate_next;
    end
    prefix_sum = a ^ b ^ {generate_bits[23:0], 1'b0};
  endfunction

  // Diagonals fill one value a cycle, elements a real and imaginary pair
  assign s1_diagonal = s1_count < 6'd8;
  assign s2_diagonal = s2_count < 6'd8;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (s1_diagonal) begin
        position_enable[p] = s1_valid && s1_count[1:0] == 2'(p);
      end else begin
        position_enable[p] = s1_valid && s1_count[0] == (p >= 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_clock_enable <= 4'hF;
    end else begin
      position_clock_enable <= position_enable;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_position
    bfw_clock_gate u_position_gate (
      .clk         (clk),
      .enable      (position_clock_enable[p]),
      .test_enable (scan_en),
      .gated_clk   (position_clock[p])
    );

    logic signed [24:0] value;

    always_ff @(posedge position_clock[p]) begin
      if (p % 2 == 1 && !s2_diagonal) begin
        value <= product_imaginary;
      end else begin
        value <= product_real;
      end
    end

    assign product_word[p] = value;
  end

  assign s2_last = s2_diagonal ? (s2_count[1:0] == 2'd3) : s2_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && s2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid && s2_last) begin
      s3_word      <= s2_diagonal ? {3'd0, s2_count[2]} : 4'(s2_count[5:1] - 5'd2);
      s3_slot      <= s2_slot;
      s3_overwrite <= s2_overwrite;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: read-modify-write with saturation
  // --------------------------------------------------------------------------

  logic         read_clock_enable;
  logic         read_clock;
  logic [127:0] read_q;
  logic         write_clock_enable;
  logic         write_clock;
  logic [127:0] sum_word;
  logic [3:0]   saturated;
  logic signed [32:0] total [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_clock_enable  <= 1'b1;
      write_clock_enable <= 1'b1;
    end else begin
      read_clock_enable  <= reading;
      write_clock_enable <= s2_valid && s2_last;
    end
  end

  bfw_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_q <= read_data;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      total[p] = 33'(product_word[p]);
      if (!s3_overwrite) begin
        total[p] = total[p] + 33'($signed(read_q[32*p +: 32]));
      end
      saturated[p] = 1'b0;
      if (total[p] > 33'sd2147483647) begin
        sum_word[32*p +: 32] = 32'h7FFF_FFFF;
        saturated[p]         = 1'b1;
      end else if (total[p] < -33'sd2147483648) begin
        sum_word[32*p +: 32] = 32'h8000_0000;
        saturated[p]         = 1'b1;
      end else begin
        sum_word[32*p +: 32] = total[p][31:0];
      end
    end
  end

  bfw_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= sum_word;
  end

  assign write_enable  = s3_valid;
  assign write_lane    = s3_word[1:0];
  assign write_address = {s3_slot, s3_word[3:2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing        <= 1'b0;
      accum_overflow <= 1'b0;
    end else begin
      writing        <= s3_valid;
      accum_overflow <= (s3_valid && |saturated) || (accum_overflow && !clear_overflow);
    end
  end

  assign busy = issuing || s1_valid || s2_valid || s3_valid || writing || closing;

endmodule
