// Radix-2 butterfly on one complex multiplier, for DIF, DIT and the spectrum
// product. The operands pass a DIF sum and difference, the product (partial
// products, then final addition and p15 rounding), a DIT sum and difference,
// and the stage shift with saturation. The peak L1 of the results follows one
// cycle after them.

module kc_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_mode,
  input  logic [1:0]  in_shift,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_w,
  output logic        out_valid,
  output logic [31:0] out0,
  output logic [31:0] out1,
  output logic [1:0]  out_sat,
  output logic [16:0] out_peak
);

  localparam logic [1:0] MODE_DIF = 2'd0;
  localparam logic [1:0] MODE_MUL = 2'd2;

  // control pipeline, entry n loaded at the end of cycle t + n
  logic [5:0]      valid;
  logic [4:0][1:0] mode;
  logic [4:0][1:0] shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      mode <= '0;
      shift <= '0;
    end else begin
      valid <= {valid[4:0], in_valid};
      mode <= {mode[3:0], in_mode};
      shift <= {shift[3:0], in_shift};
    end
  end

  // operand registers
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;

  always_ff @(posedge clk) begin
    a_re <= in_a[31:16];
    a_im <= in_a[15:0];
    b_re <= in_b[31:16];
    b_im <= in_b[15:0];
    w_re <= in_w[31:16];
    w_im <= in_w[15:0];
  end

  // DIF sum and difference, or bypass
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] x_re;
  logic signed [16:0] x_im;

  always_ff @(posedge clk) begin
    if (mode[0] == MODE_DIF) begin
      sum_re <= 17'(a_re) + 17'(b_re);
      sum_im <= 17'(a_im) + 17'(b_im);
      x_re <= 17'(a_re) - 17'(b_re);
      x_im <= 17'(a_im) - 17'(b_im);
    end else begin
      sum_re <= (mode[0] == MODE_MUL) ? 17'sd0 : 17'(a_re);
      sum_im <= (mode[0] == MODE_MUL) ? 17'sd0 : 17'(a_im);
      x_re <= 17'(b_re);
      x_im <= 17'(b_im);
    end
  end

  // radix-4 Booth digits of the twiddle, index 0 real and 1 imaginary
  // We recode the twiddle one stage early, so that the digit selects start
  // the next cycle straight from flip-flops.
  localparam int DIGITS = 8;

  logic [15:0]        twiddle [2];
  logic [DIGITS-1:0]  digit_single [2];
  logic [DIGITS-1:0]  digit_double [2];
  logic [DIGITS-1:0]  digit_sign [2];

  assign twiddle[0] = w_re;
  assign twiddle[1] = w_im;

  for (genvar part = 0; part < 2; part++) begin : g_booth
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [2:0] window;

      if (digit == 0) begin : g_first
        assign window = {twiddle[part][1:0], 1'b0};
      end else begin : g_next
        assign window = twiddle[part][2*digit+1:2*digit-1];
      end

      always_ff @(posedge clk) begin
        digit_single[part][digit] <= window[1] ^ window[0];
        digit_double[part][digit] <= window == 3'b011 || window == 3'b100;
        digit_sign[part][digit] <= window[2];
      end
    end
  end

  // partial products
  // Each component is the sum of two 17x16 products. We reduce their sixteen
  // Booth rows, the negation carries and the p15 rounding constant to two
  // carry-save rows here, so that the next stage holds a single adder. Rows
  // are kept modulo 2^33, which holds any such sum.
  localparam int ROW_WIDTH = 33;
  localparam int TREE_LEVELS = 6;

  function automatic int tree_rows(int level);
    case (level)
      0: return 17;
      1: return 12;
      2: return 8;
      3: return 6;
      4: return 4;
      5: return 3;
      default: return 2;
    endcase
  endfunction

  typedef logic [ROW_WIDTH-1:0] row_t;

  // Each row keeps its 18 bits with the sign bit inverted instead of a sign
  // extension. That adds 2^17 per row, and one constant takes it back.
  function automatic row_t sign_correction();
    row_t total;
    total = '0;
    for (int digit = 0; digit < 2 * DIGITS; digit++) begin
      total = total - (row_t'(1) << (2 * (digit % DIGITS) + 17));
    end
    return total;
  endfunction

  localparam row_t SIGN_CORRECTION = sign_correction();

  logic signed [16:0] multiplicand [2][2];
  logic               twiddle_part [2][2];
  logic               subtract [2][2];

  // re = xr wr - xi wi, im = xr wi + xi wr
  assign multiplicand[0][0] = x_re;
  assign twiddle_part[0][0] = 1'b0;
  assign subtract[0][0] = 1'b0;
  assign multiplicand[0][1] = x_im;
  assign twiddle_part[0][1] = 1'b1;
  assign subtract[0][1] = 1'b1;
  assign multiplicand[1][0] = x_re;
  assign twiddle_part[1][0] = 1'b1;
  assign subtract[1][0] = 1'b0;
  assign multiplicand[1][1] = x_im;
  assign twiddle_part[1][1] = 1'b0;
  assign subtract[1][1] = 1'b0;

  row_t tree [2][TREE_LEVELS+1][17];
  logic negative [2][2][DIGITS];

  for (genvar component = 0; component < 2; component++) begin : g_component
    for (genvar term = 0; term < 2; term++) begin : g_term
      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic        single;
        logic        double;
        logic [17:0] magnitude;
        logic [17:0] pattern;
        row_t        row;

        assign single = digit_single[twiddle_part[component][term]][digit];
        assign double = digit_double[twiddle_part[component][term]][digit];
        assign negative[component][term][digit] = digit_sign[twiddle_part[component][term]][digit] ^ subtract[component][term];
        assign magnitude = single ? 18'(multiplicand[component][term])
                         : double ? 18'(multiplicand[component][term]) << 1
                         : '0;
        assign pattern = magnitude ^ {18{negative[component][term][digit]}};
        assign row = row_t'({!pattern[17], pattern[16:0]}) << (2 * digit);

        // the previous digit's negation carry sits in the free low bits
        if (digit == 0) begin : g_plain
          assign tree[component][0][term * DIGITS + digit] = row;
        end else begin : g_carry
          assign tree[component][0][term * DIGITS + digit] =
            row | (row_t'(negative[component][term][digit-1]) << (2 * digit - 2));
        end
      end
    end

    // last negation carries, the rounding constant 2^14 and the sign correction
    assign tree[component][0][16] = SIGN_CORRECTION
                                  | row_t'({negative[component][0][DIGITS-1] | negative[component][1][DIGITS-1],
                                            negative[component][0][DIGITS-1] ~^ negative[component][1][DIGITS-1]}) << 14;

    for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_level
      localparam int GROUPS = tree_rows(level) / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        row_t x;
        row_t y;
        row_t z;
        assign x = tree[component][level][3*group];
        assign y = tree[component][level][3*group+1];
        assign z = tree[component][level][3*group+2];
        assign tree[component][level+1][2*group] = x ^ y ^ z;
        assign tree[component][level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar rest = 3 * GROUPS; rest < tree_rows(level); rest++) begin : g_pass
        assign tree[component][level+1][rest-GROUPS] = tree[component][level][rest];
      end
    end
  end

  row_t               save_re [2];
  row_t               save_im [2];
  logic signed [16:0] sum2_re;
  logic signed [16:0] sum2_im;

  always_ff @(posedge clk) begin
    save_re[0] <= tree[0][TREE_LEVELS][0];
    save_re[1] <= tree[0][TREE_LEVELS][1];
    save_im[0] <= tree[1][TREE_LEVELS][0];
    save_im[1] <= tree[1][TREE_LEVELS][1];
    sum2_re <= sum_re;
    sum2_im <= sum_im;
  end

  // final addition and p15 rounding
  row_t               cmul_re;
  row_t               cmul_im;
  logic signed [17:0] p_re;
  logic signed [17:0] p_im;
  logic signed [16:0] sum3_re;
  logic signed [16:0] sum3_im;

  assign cmul_re = save_re[0] + save_re[1];
  assign cmul_im = save_im[0] + save_im[1];

  always_ff @(posedge clk) begin
    p_re <= cmul_re[32:15];
    p_im <= cmul_im[32:15];
    sum3_re <= sum2_re;
    sum3_im <= sum2_im;
  end

  // DIT sum and difference, or bypass
  // The rounding half of the stage shift is added here already, so that the
  // next stage only shifts and clamps.
  logic               dif_result;
  logic signed [16:0] base_re;
  logic signed [16:0] base_im;
  logic signed [17:0] addend_re;
  logic signed [17:0] addend_im;
  logic        [1:0]  offset;
  logic        [1:0]  half;
  logic signed [18:0] y0_re;
  logic signed [18:0] y0_im;
  logic signed [18:0] y1_re;
  logic signed [18:0] y1_im;

  assign dif_result = mode[3] == MODE_DIF;
  assign half = 2'((3'd1 << shift[3]) >> 1);
  assign base_re = dif_result ? 17'sd0 : sum3_re;
  assign base_im = dif_result ? 17'sd0 : sum3_im;
  // a - p is formed as a + ~p + 1
  assign addend_re = dif_result ? p_re : ~p_re;
  assign addend_im = dif_result ? p_im : ~p_im;
  assign offset = half + 2'(!dif_result);

  always_ff @(posedge clk) begin
    y0_re <= 19'(sum3_re) + (dif_result ? 19'sd0 : 19'(p_re)) + 19'(half);
    y0_im <= 19'(sum3_im) + (dif_result ? 19'sd0 : 19'(p_im)) + 19'(half);
    y1_re <= 19'(base_re) + 19'(addend_re) + 19'(offset);
    y1_im <= 19'(base_im) + 19'(addend_im) + 19'(offset);
  end

  // stage shift, saturation
  function automatic logic [16:0] shift_saturate(logic signed [18:0] value, logic [1:0] amount);
    logic signed [18:0] shifted;
    shifted = value >>> amount;
    if (shifted[18:15] != {4{shifted[15]}}) begin
      return {1'b1, shifted[18], {15{!shifted[18]}}};
    end
    return {1'b0, shifted[15:0]};
  endfunction

  logic [16:0] z0_re;
  logic [16:0] z0_im;
  logic [16:0] z1_re;
  logic [16:0] z1_im;

  assign z0_re = shift_saturate(y0_re, shift[4]);
  assign z0_im = shift_saturate(y0_im, shift[4]);
  assign z1_re = shift_saturate(y1_re, shift[4]);
  assign z1_im = shift_saturate(y1_im, shift[4]);

  always_ff @(posedge clk) begin
    out0 <= {z0_re[15:0], z0_im[15:0]};
    out1 <= {z1_re[15:0], z1_im[15:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sat <= '0;
    end else begin
      out_sat[0] <= z0_re[16] || z0_im[16];
      out_sat[1] <= (z1_re[16] || z1_im[16]) && mode[4] != MODE_MUL;
    end
  end

  assign out_valid = valid[5];

  // peak register
  function automatic logic [16:0] magnitude_l1(logic [31:0] value);
    logic signed [15:0] re;
    logic signed [15:0] im;
    logic        [16:0] re_abs;
    logic        [16:0] im_abs;
    re = value[31:16];
    im = value[15:0];
    re_abs = re[15] ? 17'(-18'(re)) : 17'(re);
    im_abs = im[15] ? 17'(-18'(im)) : 17'(im);
    return re_abs + im_abs;
  endfunction

  logic        mul_result;
  logic [16:0] peak0;
  logic [16:0] peak1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_result <= 1'b0;
    end else begin
      mul_result <= mode[4] == MODE_MUL;
    end
  end

  assign peak0 = magnitude_l1(out0);
  assign peak1 = mul_result ? 17'd0 : magnitude_l1(out1);

  always_ff @(posedge clk) begin
    if (!out_valid) begin
      out_peak <= '0;
    end else if (peak1 > peak0) begin
      out_peak <= peak1;
    end else begin
      out_peak <= peak0;
    end
  end

  // unused codes
  assert property (@(posedge clk) disable iff (!rst_n) !in_valid || (in_mode != 2'd3 && in_shift != 2'd3));

endmodule
