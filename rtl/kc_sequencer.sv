// Packet, symbol and pass control of the compute engine. A packet state machine
// takes the configuration, follows the loader's framing and runs either the code
// setup or a symbol's transform as a list of passes. In each pass a load side
// reads the banks for the next operand-file group (or the spectrum and store
// bins), and eight cycles later a compute side reads the operand file in slot
// order. Control words then follow each request through the butterflies and
// steer the results into the operand file, the banks or the accumulator.

module kc_sequencer (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cfg_pending,
  input  logic [7:0]        cfg_block_count,
  input  logic [5:0]        cfg_ref_exp,
  input  logic [22:0]       cfg_delay_start,
  input  logic [23:0]       cfg_delay_step,
  input  logic [15:0]       cfg_phase_start,
  input  logic [15:0]       cfg_phase_step,
  output logic              cfg_take,
  output logic              cfg_code_busy,

  output logic              ev_cir_ready,
  output logic              ev_packet_cut,
  output logic              ev_config_applied,
  output logic              ev_packet_streamed,
  output logic [5:0]        last_exponent,
  output logic              engine_active,

  output logic              beats_wanted,
  output logic              in_packet,
  input  logic              packet_start,
  input  logic              symbol_done,
  input  logic              symbol_dropped,
  input  logic              loader_quiet,
  input  logic [16:0]       loader_peak,
  output logic              expand_start,

  output logic [3:0]        bank_rd_en,
  output logic [3:0][7:0]   bank_rd_addr,
  output logic [3:0]        steer_en,
  output logic [3:0][7:0]   steer_addr,
  output logic [3:0][1:0]   steer_source,

  output logic [1:0]        code_rd_en,
  output logic [7:0]        code_rd_addr,
  output logic              code_high,
  output logic              code_odd,
  output logic              spectrum_mode,
  output logic [1:0]        spectrum_bank,
  output logic              store_valid,
  output logic [1:0]        store_bank,
  output logic [7:0]        store_word,

  output logic              rd_valid,
  output logic              rd_half,
  output logic [3:0][3:0]   rd_index,
  output logic              res_valid,
  output logic              res_half,
  output logic [3:0][3:0]   res_index,
  output logic              ld_valid,
  output logic              ld_half,
  output logic [3:0][3:0]   ld_index,

  output logic [1:0]        butterfly_valid,
  output logic [1:0][1:0]   butterfly_mode,
  output logic [1:0][1:0]   butterfly_shift,
  input  logic [1:0][16:0]  butterfly_peak,

  output logic [1:0][9:0]   tw_angle,
  output logic              tw_inverse,
  output logic              ramp_load,
  output logic [23:0]       ramp_start,
  output logic              ramp_advance,
  output logic [14:0]       ramp_step,
  output logic              ramp_select,

  output logic              acc_begin,
  output logic [6:0]        acc_shift,
  output logic [8:0]        acc_delay,
  output logic              acc_first,
  output logic [1:0]        acc_valid,
  output logic [1:0][9:0]   acc_index,
  input  logic              acc_busy,
  output logic              stream_start,
  output logic              stream_zero,
  input  logic              stream_done
);

  localparam logic [1:0] MODE_DIF = 2'd0;
  localparam logic [1:0] MODE_DIT = 2'd1;
  localparam logic [1:0] MODE_MUL = 2'd2;

  localparam logic [1:0] LAYOUT_D4_D3 = 2'd0;
  localparam logic [1:0] LAYOUT_D2_D1 = 2'd1;
  localparam logic [1:0] LAYOUT_D1_D0 = 2'd2;

  localparam logic [2:0] PASS_EXPAND = 3'd0;
  localparam logic [2:0] PASS_FORWARD0 = 3'd1;
  localparam logic [2:0] PASS_FORWARD2 = 3'd3;
  localparam logic [2:0] PASS_MIDDLE = 3'd4;
  localparam logic [2:0] PASS_INVERSE0 = 3'd5;
  localparam logic [2:0] PASS_INVERSE2 = 3'd7;

  localparam logic [8:0] DELAY_WRAP = 9'd508;

  // Fill and drain of a pass. The compute side runs COMPUTE_LAG cycles behind the
  // load side, and the next pass starts when the last bank write of this one has
  // passed the macro pins before its first read reaches them.
  localparam logic [11:0] COMPUTE_LAG = 12'd8;
  localparam logic [10:0] LAST_EXPAND = 11'd258;
  localparam logic [10:0] LAST_FOUR_STAGE = 11'd1040;
  localparam logic [10:0] LAST_TWO_STAGE = 11'd528;
  localparam logic [10:0] LAST_SPECTRUM = 11'd1040;
  localparam logic [10:0] LAST_STORE = 11'd262;
  localparam logic [10:0] LAST_TO_ACCUMULATOR = 11'd1041;

  // Steps at the start of a pass, all done before butterfly 0 first takes the
  // spectrum shift at pass time 6 and before the first operand read at 12.
  localparam logic [10:0] TIME_PEAK = 11'd3;
  localparam logic [10:0] TIME_SHIFT = 11'd4;
  localparam logic [10:0] TIME_EXPONENT = 11'd5;
  localparam logic [10:0] TIME_ACC_BEGIN = 11'd6;

  // position helpers
  function automatic logic [1:0] bank_of(logic [9:0] position);
    return position[9:8] ^ position[7:6] ^ position[5:4] ^ position[3:2] ^ position[1:0];
  endfunction

  function automatic logic [9:0] bit_reverse(logic [9:0] value);
    for (int b = 0; b < 10; b++) begin
      bit_reverse[b] = value[9 - b];
    end
  endfunction

  function automatic logic [9:0] group_position(logic [1:0] layout, logic [5:0] group, logic [3:0] index);
    case (layout)
      LAYOUT_D4_D3: return {index, group};
      LAYOUT_D2_D1: return {group[5:2], index, group[1:0]};
      default: return {group, index};
    endcase
  endfunction

  // local indices of a slot, lanes a0 b0 a1 b1 from the low nibble
  function automatic logic [3:0][3:0] slot_row(logic inverse, logic two_stage, logic [1:0] stage, logic [1:0] slot);
    logic [15:0] row;
    logic [3:0]  base;
    logic        pairs_bit1;
    if (two_stage) begin
      base = {slot, 2'b00};
      pairs_bit1 = stage[0] == inverse;
      if (pairs_bit1) begin
        row = {base | 4'd3, base | 4'd1, base | 4'd2, base};
      end else begin
        row = {base | 4'd3, base | 4'd2, base | 4'd1, base};
      end
    end else if (!inverse) begin
      case ({stage, slot})
        4'b0000: row = 16'h9180;
        4'b0001: row = 16'he6c4;
        4'b0010: row = 16'hb3a2;
        4'b0011: row = 16'hf7d5;
        4'b0100: row = 16'hc840;
        4'b0101: row = 16'hea62;
        4'b0110: row = 16'h7351;
        4'b0111: row = 16'hfbd9;
        4'b1000: row = 16'heca8;
        4'b1001: row = 16'h3120;
        4'b1010: row = 16'h7564;
        4'b1011: row = 16'hfdb9;
        4'b1100: row = 16'h3210;
        4'b1101: row = 16'h7654;
        4'b1110: row = 16'hba98;
        default: row = 16'hfedc;
      endcase
    end else begin
      case ({stage, slot})
        4'b0000: row = 16'h3210;
        4'b0001: row = 16'h7654;
        4'b0010: row = 16'hba98;
        4'b0011: row = 16'hfedc;
        4'b0100: row = 16'h3120;
        4'b0101: row = 16'h7564;
        4'b0110: row = 16'heca8;
        4'b0111: row = 16'hfdb9;
        4'b1000: row = 16'h5140;
        4'b1001: row = 16'heac8;
        4'b1010: row = 16'h7362;
        4'b1011: row = 16'hfbd9;
        4'b1100: row = 16'hc480;
        4'b1101: row = 16'he6a2;
        4'b1110: row = 16'hd591;
        default: row = 16'hf7b3;
      endcase
    end
    return row;
  endfunction

  function automatic logic [4:0] ceil_log2(logic [16:0] value);
    logic [16:0] below;
    below = value - 17'd1;
    ceil_log2 = '0;
    if (value > 17'd1) begin
      for (int b = 0; b < 17; b++) begin
        if (below[b]) begin
          ceil_log2 = 5'(b + 1);
        end
      end
    end
  endfunction

  function automatic logic [8:0] wrap_whole(logic signed [11:0] sum);
    logic signed [11:0] wrapped;
    wrapped = sum;
    if (sum < 0) begin
      wrapped = sum + 12'sd508;
    end
    if (sum < -12'sd508) begin
      wrapped = sum + 12'sd1016;
    end
    if (sum >= 12'sd508) begin
      wrapped = sum - 12'sd508;
    end
    if (sum >= 12'sd1016) begin
      wrapped = sum - 12'sd1016;
    end
    return wrapped[8:0];
  endfunction

  // configuration taken for the next packets
  logic [7:0]  symbols_minus_one;
  logic [5:0]  ref_exp;
  logic [8:0]  start_whole;
  logic [13:0] start_fraction;
  logic [23:0] delay_step;
  logic [15:0] phase_start;
  logic [15:0] phase_step;
  logic [8:0]  cfg_start_whole;

  assign cfg_start_whole = cfg_delay_start[22:14] >= DELAY_WRAP ? cfg_delay_start[22:14] - DELAY_WRAP : cfg_delay_start[22:14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols_minus_one <= '0;
      ref_exp <= '0;
      start_whole <= '0;
      start_fraction <= '0;
      delay_step <= '0;
      phase_start <= '0;
      phase_step <= '0;
    end else if (cfg_take) begin
      symbols_minus_one <= cfg_block_count == 8'd0 ? 8'd0 : cfg_block_count - 8'd1;
      ref_exp <= cfg_ref_exp;
      start_whole <= cfg_start_whole;
      start_fraction <= cfg_delay_start[13:0];
      delay_step <= cfg_delay_step;
      phase_start <= cfg_phase_start;
      phase_step <= cfg_phase_step;
    end
  end

  // packet state
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_BEATS,
    STATE_TRANSFORM,
    STATE_ACC_WAIT,
    STATE_STREAM
  } state_t;

  state_t      state;
  logic        configured;
  logic [7:0]  remaining;
  logic [8:0]  delay_whole;
  logic [13:0] delay_fraction;
  logic [15:0] phase;
  logic        written;
  logic        pass_run;
  logic        setup_run;
  logic [2:0]  pass_index;
  logic [10:0] pass_time;
  logic [11:0] compute_time;
  logic [10:0] pass_last;
  logic        pass_final;

  logic        start_now;
  logic        acc_done;
  logic        symbol_over;
  logic        packet_over;
  logic [7:0]  base_remaining;
  logic        base_written;
  logic        advance;
  logic [14:0] fraction_sum;
  logic [8:0]  next_whole;

  assign start_now = packet_start && (state == STATE_IDLE || state == STATE_BEATS);
  assign acc_done = state == STATE_ACC_WAIT && !acc_busy;
  assign symbol_over = ((state == STATE_BEATS || start_now) && symbol_dropped) || acc_done;
  assign base_remaining = start_now ? symbols_minus_one : remaining;
  assign base_written = start_now ? 1'b0 : written;
  assign packet_over = symbol_over && base_remaining == 8'd0;

  assign fraction_sum = {1'b0, delay_fraction} + {1'b0, delay_step[13:0]};
  assign next_whole = wrap_whole(12'(delay_whole) + 12'($signed(delay_step[23:14])) + 12'(fraction_sum[14]));

  assign cfg_take = state == STATE_IDLE && !start_now && cfg_pending && loader_quiet;
  assign cfg_code_busy = cfg_take || (setup_run && pass_run && pass_index == PASS_EXPAND);
  assign beats_wanted = (state == STATE_IDLE && configured && !cfg_pending) || state == STATE_BEATS
                        || (acc_done && remaining != 8'd0);
  assign in_packet = state == STATE_BEATS || state == STATE_TRANSFORM || state == STATE_ACC_WAIT;
  assign engine_active = state != STATE_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      configured <= 1'b0;
      remaining <= '0;
      delay_whole <= '0;
      delay_fraction <= '0;
      phase <= '0;
      written <= 1'b0;
      advance <= 1'b0;
    end else begin
      if (start_now || symbol_over) begin
        remaining <= symbol_over ? base_remaining - 8'd1 : base_remaining;
        written <= base_written;
      end else if (acc_begin) begin
        written <= 1'b1;
      end

      // Delay and phase advance in the cycle after the symbol ends, which is
      // always before the next symbol can end or start its transform.
      advance <= symbol_over;
      if (start_now) begin
        delay_whole <= start_whole;
        delay_fraction <= start_fraction;
        phase <= phase_start;
      end else if (advance) begin
        delay_whole <= next_whole;
        delay_fraction <= fraction_sum[13:0];
        phase <= phase + phase_step;
      end

      case (state)
        STATE_IDLE: begin
          if (start_now && packet_over) begin
            state <= STATE_STREAM;
          end else if (start_now) begin
            state <= STATE_BEATS;
          end else if (cfg_take) begin
            state <= STATE_SETUP;
          end
        end
        STATE_SETUP: begin
          if (pass_time == pass_last && pass_final) begin
            state <= STATE_IDLE;
            configured <= 1'b1;
          end
        end
        STATE_BEATS: begin
          if (symbol_done) begin
            state <= STATE_TRANSFORM;
          end else if (packet_over) begin
            state <= STATE_STREAM;
          end
        end
        STATE_TRANSFORM: begin
          if (pass_time == pass_last && pass_final) begin
            state <= STATE_ACC_WAIT;
          end
        end
        STATE_ACC_WAIT: begin
          if (packet_over) begin
            state <= STATE_STREAM;
          end else if (acc_done) begin
            state <= STATE_BEATS;
          end
        end
        default: begin
          if (stream_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign stream_start = packet_over;
  assign stream_zero = !base_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_cir_ready <= 1'b0;
      ev_packet_cut <= 1'b0;
      ev_config_applied <= 1'b0;
      ev_packet_streamed <= 1'b0;
    end else begin
      ev_cir_ready <= packet_over;
      ev_packet_cut <= start_now && state == STATE_BEATS;
      ev_config_applied <= state == STATE_SETUP && pass_time == pass_last && pass_final;
      ev_packet_streamed <= state == STATE_STREAM && stream_done;
    end
  end

  // delay split and ramp of the symbol
  logic [8:0]  symbol_whole;
  logic [13:0] symbol_fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_whole <= '0;
      symbol_fraction <= '0;
      ramp_start <= '0;
    end else if (state == STATE_BEATS && symbol_done) begin
      symbol_fraction <= delay_fraction;
      if (!delay_fraction[13]) begin
        symbol_whole <= delay_whole;
      end else if (delay_whole == DELAY_WRAP - 9'd1) begin
        symbol_whole <= '0;
      end else begin
        symbol_whole <= delay_whole + 9'd1;
      end
      ramp_start <= {phase, 8'd0} - {delay_fraction[13], delay_fraction, 9'd0};
    end
  end

  assign ramp_step = {symbol_fraction[13], symbol_fraction};

  // pass list
  logic       kind_expand;
  logic       kind_store;
  logic       kind_spectrum;
  logic       kind_fft;
  logic       pass_inverse;
  logic       pass_two_stage;
  logic [1:0] pass_layout;
  logic [3:0] pass_base;
  logic       pass_to_acc;

  assign kind_expand = pass_index == PASS_EXPAND;
  assign kind_store = pass_index == PASS_MIDDLE && setup_run;
  assign kind_spectrum = pass_index == PASS_MIDDLE && !setup_run;
  assign kind_fft = !kind_expand && pass_index != PASS_MIDDLE;
  assign pass_inverse = pass_index > PASS_MIDDLE;
  assign pass_two_stage = pass_index == PASS_FORWARD2 || pass_index == PASS_INVERSE0;
  assign pass_to_acc = pass_index == PASS_INVERSE2;
  assign pass_final = setup_run ? pass_index == PASS_MIDDLE : pass_index == PASS_INVERSE2;
  assign spectrum_mode = kind_spectrum;

  always_comb begin
    case (pass_index)
      3'd1: pass_layout = LAYOUT_D4_D3;
      3'd2: pass_layout = LAYOUT_D2_D1;
      3'd6: pass_layout = LAYOUT_D2_D1;
      3'd7: pass_layout = LAYOUT_D4_D3;
      default: pass_layout = LAYOUT_D1_D0;
    endcase
    case (pass_index)
      3'd2: pass_base = 4'd4;
      3'd3: pass_base = 4'd8;
      3'd6: pass_base = 4'd2;
      3'd7: pass_base = 4'd6;
      default: pass_base = 4'd0;
    endcase
    if (kind_expand) begin
      pass_last = LAST_EXPAND;
    end else if (kind_store) begin
      pass_last = LAST_STORE;
    end else if (kind_spectrum) begin
      pass_last = LAST_SPECTRUM;
    end else if (pass_to_acc) begin
      pass_last = LAST_TO_ACCUMULATOR;
    end else if (pass_two_stage) begin
      pass_last = LAST_TWO_STAGE;
    end else begin
      pass_last = LAST_FOUR_STAGE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_run <= 1'b0;
      setup_run <= 1'b0;
      pass_index <= '0;
      pass_time <= '0;
      compute_time <= '0;
    end else if (cfg_take) begin
      pass_run <= 1'b1;
      setup_run <= 1'b1;
      pass_index <= PASS_EXPAND;
      pass_time <= '0;
      compute_time <= -COMPUTE_LAG;
    end else if (state == STATE_BEATS && symbol_done) begin
      pass_run <= 1'b1;
      setup_run <= 1'b0;
      pass_index <= PASS_FORWARD0;
      pass_time <= '0;
      compute_time <= -COMPUTE_LAG;
    end else if (pass_run) begin
      if (pass_time == pass_last) begin
        pass_run <= !pass_final;
        pass_index <= pass_index + 3'd1;
        pass_time <= '0;
        compute_time <= -COMPUTE_LAG;
      end else begin
        pass_time <= pass_time + 11'd1;
        compute_time <= compute_time + 12'd1;
      end
    end
  end

  assign expand_start = pass_run && kind_expand && pass_time == 11'd0;

  // block exponents
  logic [16:0] running_peak;
  logic [4:0]  peak_log;
  logic [4:0]  code_log;
  logic [3:0]  code_exponent;
  logic [5:0]  exponent_sum;
  logic [2:0]  pass_exponent;
  logic [1:0]  spectrum_shift;
  logic [5:0]  fft_sum;
  logic [5:0]  spectrum_sum;
  logic [2:0]  stage_count;

  assign stage_count = pass_two_stage ? 3'd2 : 3'd4;
  assign fft_sum = 6'(peak_log) + 6'(stage_count);
  assign spectrum_sum = 6'(peak_log) + 6'(code_log);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_log <= '0;
      code_log <= '0;
      code_exponent <= '0;
      exponent_sum <= '0;
      pass_exponent <= '0;
      spectrum_shift <= '0;
    end else begin
      if (cfg_take) begin
        exponent_sum <= '0;
      end else if (state == STATE_BEATS && symbol_done) begin
        exponent_sum <= 6'(code_exponent);
      end else if (pass_run && pass_time == TIME_EXPONENT) begin
        if (kind_fft) begin
          exponent_sum <= exponent_sum + 6'(pass_exponent);
        end else if (kind_spectrum) begin
          exponent_sum <= exponent_sum + 6'(spectrum_shift);
        end
      end

      if (pass_run && pass_time == TIME_PEAK) begin
        peak_log <= ceil_log2(pass_index == PASS_FORWARD0 ? loader_peak : running_peak);
      end
      if (pass_run && pass_time == TIME_SHIFT) begin
        pass_exponent <= fft_sum > 6'd15 ? 3'(fft_sum - 6'd15) : 3'd0;
        spectrum_shift <= spectrum_sum > 6'd30 ? 2'(spectrum_sum - 6'd30) : 2'd0;
        if (kind_store) begin
          code_log <= peak_log;
          code_exponent <= exponent_sum[3:0];
        end
      end
    end
  end

  // peak of the results of each pass's last stage
  logic [1:0]  result_peak_mask;
  logic [1:0]  peak_mask;
  logic [16:0] peak_next;

  always_comb begin
    peak_next = running_peak;
    for (int unit = 0; unit < 2; unit++) begin
      if (peak_mask[unit] && butterfly_peak[unit] > peak_next) begin
        peak_next = butterfly_peak[unit];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_peak <= '0;
    end else if (pass_run && pass_time == TIME_PEAK) begin
      running_peak <= '0;
    end else begin
      running_peak <= peak_next;
    end
  end

  // stage shift from the pass exponent
  function automatic logic [1:0] stage_shift(logic [2:0] exponent, logic two_stage, logic [1:0] stage);
    logic [2:0] stages;
    stages = two_stage ? 3'd2 : 3'd4;
    if (exponent == stages + 3'd1) begin
      return stage == 2'd0 ? 2'd2 : 2'd1;
    end
    return {1'b0, 3'(stage) < exponent};
  endfunction

  // accumulation start, once the last pass's exponent is known
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_begin <= 1'b0;
      acc_shift <= '0;
      acc_delay <= '0;
      acc_first <= 1'b0;
      last_exponent <= '0;
    end else begin
      acc_begin <= pass_run && pass_to_acc && pass_time == TIME_ACC_BEGIN;
      if (pass_run && pass_to_acc && pass_time == TIME_ACC_BEGIN) begin
        acc_shift <= 7'(exponent_sum) - 7'(ref_exp);
        acc_delay <= symbol_whole;
        acc_first <= !written;
        last_exponent <= exponent_sum;
      end
    end
  end

  // load side: bank reads for the operand file, the spectrum step and the store pass
  typedef struct packed {
    logic            valid;
    logic            spectrum;
    logic            store;
    logic            half;
    logic [15:0]     data;
  } load_word_t;

  logic            load_active;
  logic            load_valid;
  logic            load_fft;
  logic            load_spectrum;
  logic            load_store;
  logic [9:0]      load_tick;
  logic [5:0]      load_group;
  logic            load_half;
  logic [3:0][3:0] load_row;
  load_word_t [6:2] load_word;

  always_comb begin
    load_active = 1'b0;
    if (pass_run && kind_fft) begin
      if (pass_two_stage) begin
        load_active = pass_time < 11'd512 && !pass_time[3];
      end else begin
        load_active = pass_time < 11'd1024 && pass_time[4:3] == 2'd0;
      end
    end else if (pass_run && kind_spectrum) begin
      load_active = pass_time < 11'd1024;
    end else if (pass_run && kind_store) begin
      load_active = pass_time < 11'd256;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_fft <= 1'b0;
      load_spectrum <= 1'b0;
      load_store <= 1'b0;
    end else begin
      load_valid <= load_active;
      load_fft <= load_active && kind_fft;
      load_spectrum <= load_active && kind_spectrum;
      load_store <= load_active && kind_store;
    end
  end

  always_ff @(posedge clk) begin
    load_tick <= pass_time[9:0];
    load_half <= pass_time[2];
    load_group <= pass_two_stage ? {pass_time[8:4], pass_time[2]} : {pass_time[9:5], pass_time[2]};
    load_row <= slot_row(pass_inverse, pass_two_stage, pass_two_stage ? 2'd1 : 2'd3, pass_time[1:0]);
  end

  logic [9:0]      load_position;
  logic [3:0][1:0] load_bank;
  logic [3:0][7:0] load_addr;
  logic [3:0][3:0] load_index;
  logic [9:0]      bin_position;
  logic [1:0]      bin_bank;
  logic [9:0]      store_position;
  logic [1:0]      store_base;
  logic [3:0]      read_en_next;
  logic [3:0][7:0] read_addr_next;
  logic [1:0]      code_en_next;
  load_word_t      load_word_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      load_position = group_position(pass_layout, load_group, load_row[lane]);
      load_bank[lane] = bank_of(load_position);
      load_addr[lane] = load_position[9:2];
    end
    bin_position = bit_reverse(load_tick ^ 10'd512);
    bin_bank = bank_of(bin_position);
    store_position = bit_reverse({1'b0, load_tick[7:0], 1'b0});
    store_base = bank_of(store_position);

    read_en_next = '0;
    read_addr_next = '0;
    code_en_next = '0;
    load_index = '0;
    load_word_next = '0;
    load_word_next.valid = load_valid;
    load_word_next.spectrum = load_spectrum;
    load_word_next.store = load_store;
    load_word_next.half = load_half;
    if (load_fft) begin
      for (int lane = 0; lane < 4; lane++) begin
        read_en_next[load_bank[lane]] = 1'b1;
        read_addr_next[load_bank[lane]] = load_addr[lane];
        load_index[load_bank[lane]] = load_row[lane];
      end
      load_word_next.data = load_index;
    end else if (load_spectrum) begin
      read_en_next[bin_bank] = 1'b1;
      for (int bank = 0; bank < 4; bank++) begin
        read_addr_next[bank] = bin_position[9:2];
      end
      code_en_next = load_tick[9] ? 2'b01 : 2'b10;
      load_word_next.data[3:0] = {bin_bank, !load_tick[9], load_tick[0]};
    end else if (load_store) begin
      read_en_next = 4'b1111;
      read_addr_next[store_base] = store_position[9:2];
      read_addr_next[store_base ^ 2'd1] = store_position[9:2];
      read_addr_next[store_base ^ 2'd2] = store_position[9:2] | 8'd128;
      read_addr_next[store_base ^ 2'd3] = store_position[9:2] | 8'd128;
      load_word_next.data[9:0] = {store_base, load_tick[7:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_en <= '0;
      code_rd_en <= '0;
      load_word <= '0;
    end else begin
      bank_rd_en <= read_en_next;
      code_rd_en <= code_en_next;
      load_word <= {load_word[5:2], load_word_next};
    end
  end

  always_ff @(posedge clk) begin
    bank_rd_addr <= read_addr_next;
    code_rd_addr <= load_tick[8:1];
  end

  always_ff @(posedge clk) begin
    if (rst_n && load_fft) begin
      assert (load_bank[0] != load_bank[1] && load_bank[0] != load_bank[2] && load_bank[0] != load_bank[3]
              && load_bank[1] != load_bank[2] && load_bank[1] != load_bank[3] && load_bank[2] != load_bank[3]);
    end
  end

  assign code_high = load_word[5].data[1];
  assign code_odd = load_word[5].data[0];
  assign spectrum_bank = load_word[6].data[3:2];
  assign ld_valid = load_word[6].valid && !load_word[6].spectrum && !load_word[6].store;
  assign ld_half = load_word[6].half;
  assign ld_index = load_word[6].data;
  assign store_valid = load_word[6].valid && load_word[6].store;
  assign store_bank = load_word[6].data[9:8];
  assign store_word = load_word[6].data[7:0];

  // compute side: operand-file reads and butterfly controls
  typedef struct packed {
    logic            valid;
    logic            spectrum;
    logic            inverse;
    logic            last;
    logic            to_acc;
    logic            half;
    logic [1:0]      layout;
    logic [1:0]      shift;
    logic [5:0]      group;
    logic [3:0][3:0] index;
  } op_word_t;

  typedef struct packed {
    logic            valid;
    logic            spectrum;
    logic            last;
    logic            to_acc;
    logic            half;
    logic [1:0]      layout;
    logic [5:0]      group;
    logic [3:0][3:0] index;
  } result_word_t;

  logic          compute_active;
  logic [1:0]    compute_stage;
  op_word_t      issue_next;
  op_word_t [4:1] issue_word;
  logic [3:0]    twiddle_shift;

  always_comb begin
    compute_active = 1'b0;
    if (pass_run && kind_fft && !compute_time[11]) begin
      compute_active = pass_two_stage ? compute_time[10:9] == 2'd0 : !compute_time[10];
    end else if (pass_run && kind_spectrum && !compute_time[11]) begin
      compute_active = !compute_time[10];
    end
    compute_stage = pass_two_stage ? {1'b0, compute_time[3]} : compute_time[4:3];

    issue_next.valid = compute_active;
    issue_next.spectrum = kind_spectrum;
    issue_next.inverse = pass_inverse;
    issue_next.last = kind_spectrum || compute_stage == (pass_two_stage ? 2'd1 : 2'd3);
    issue_next.to_acc = pass_to_acc;
    issue_next.half = compute_time[2];
    issue_next.layout = pass_layout;
    issue_next.shift = kind_spectrum ? 2'd0 : stage_shift(pass_exponent, pass_two_stage, compute_stage);
    if (kind_spectrum) begin
      issue_next.group = compute_time[9:4];
      issue_next.index = {12'd0, compute_time[3:0]};
    end else begin
      issue_next.group = pass_two_stage ? {compute_time[8:4], compute_time[2]} : {compute_time[9:5], compute_time[2]};
      issue_next.index = slot_row(pass_inverse, pass_two_stage, compute_stage, compute_time[1:0]);
    end
  end

  // twiddle angles two cycles ahead of the operand-file read
  logic [1:0][9:0] angle_next;
  logic [3:0][3:0] issue_index;
  logic [1:0][9:0] issue_position;

  always_comb begin
    issue_index = issue_word[1].index;
    issue_position[0] = group_position(issue_word[1].layout, issue_word[1].group, issue_index[0]);
    issue_position[1] = group_position(issue_word[1].layout, issue_word[1].group, issue_index[2]);
    for (int unit = 0; unit < 2; unit++) begin
      angle_next[unit] = {1'b0, 9'(issue_position[unit] << twiddle_shift)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_word <= '0;
      twiddle_shift <= '0;
      tw_angle <= '0;
      tw_inverse <= 1'b0;
    end else begin
      issue_word <= {issue_word[3:1], issue_next};
      twiddle_shift <= pass_inverse ? 4'd9 - (pass_base + 4'(compute_stage)) : pass_base + 4'(compute_stage);
      tw_angle <= angle_next;
      tw_inverse <= issue_word[1].inverse;
    end
  end

  assign ramp_select = issue_word[2].valid && issue_word[2].spectrum;
  assign ramp_advance = ramp_select;
  assign ramp_load = pass_run && kind_spectrum && pass_time == TIME_SHIFT;

  assign rd_valid = issue_word[4].valid && !issue_word[4].spectrum;
  assign rd_half = issue_word[4].half;
  assign rd_index = issue_word[4].index;

  // In the spectrum step butterfly 0 forms X conj(C) from the load side, and
  // butterfly 1 applies the ramp six cycles later from the compute side.
  always_comb begin
    butterfly_valid[1] = issue_word[4].valid;
    butterfly_mode[1] = issue_word[4].spectrum ? MODE_MUL : (issue_word[4].inverse ? MODE_DIT : MODE_DIF);
    butterfly_shift[1] = issue_word[4].shift;
    if (load_word[6].valid && load_word[6].spectrum) begin
      butterfly_valid[0] = 1'b1;
      butterfly_mode[0] = MODE_MUL;
      butterfly_shift[0] = spectrum_shift;
    end else begin
      butterfly_valid[0] = issue_word[4].valid && !issue_word[4].spectrum;
      butterfly_mode[0] = butterfly_mode[1];
      butterfly_shift[0] = issue_word[4].shift;
    end
  end

  // result side
  result_word_t        result_next;
  result_word_t [5:1]  result_word;

  always_comb begin
    result_next.valid = issue_word[4].valid;
    result_next.spectrum = issue_word[4].spectrum;
    result_next.last = issue_word[4].last;
    result_next.to_acc = issue_word[4].to_acc;
    result_next.half = issue_word[4].half;
    result_next.layout = issue_word[4].layout;
    result_next.group = issue_word[4].group;
    result_next.index = issue_word[4].index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_word <= '0;
    end else begin
      result_word <= {result_word[4:1], result_next};
    end
  end

  logic [3:0][3:0] result_index;
  logic [9:0]      result_position;
  logic [3:0][9:0] lane_position;
  logic [3:0][1:0] result_bank;
  logic [3:0][7:0] result_addr;
  logic [3:0]      result_kept;
  logic [3:0]      result_write;
  logic [3:0]      steer_en_next;
  logic [3:0][7:0] steer_addr_next;
  logic [3:0][1:0] steer_source_next;
  logic [1:0]      acc_valid_next;

  always_comb begin
    result_index = result_word[5].index;
    for (int lane = 0; lane < 4; lane++) begin
      if (result_word[5].spectrum) begin
        result_position = bit_reverse({result_word[5].group, result_index[0]} ^ 10'd512);
      end else begin
        result_position = group_position(result_word[5].layout, result_word[5].group, result_index[lane]);
      end
      lane_position[lane] = result_position;
      result_bank[lane] = bank_of(result_position);
      result_addr[lane] = result_position[9:2];
      result_kept[lane] = !result_position[9] && result_position[8:2] != 7'd0;
    end
    if (result_word[5].valid && result_word[5].last && !result_word[5].to_acc) begin
      result_write = result_word[5].spectrum ? 4'b0100 : 4'b1111;
    end else begin
      result_write = 4'b0000;
    end

    steer_en_next = '0;
    steer_addr_next = '0;
    steer_source_next = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (result_write[lane]) begin
        steer_en_next[result_bank[lane]] = 1'b1;
        steer_addr_next[result_bank[lane]] = result_addr[lane];
        steer_source_next[result_bank[lane]] = 2'(lane);
      end
    end

    acc_valid_next[0] = result_word[5].valid && result_word[5].to_acc && result_word[5].last && result_kept[0];
    acc_valid_next[1] = result_word[5].valid && result_word[5].to_acc && result_word[5].last && result_kept[2];
  end

  always_ff @(posedge clk) begin
    if (rst_n && result_write == 4'b1111) begin
      assert (result_bank[0] != result_bank[1] && result_bank[0] != result_bank[2] && result_bank[0] != result_bank[3]
              && result_bank[1] != result_bank[2] && result_bank[1] != result_bank[3] && result_bank[2] != result_bank[3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_en <= '0;
      res_valid <= 1'b0;
      acc_valid <= '0;
      result_peak_mask <= '0;
      peak_mask <= '0;
    end else begin
      steer_en <= steer_en_next;
      res_valid <= result_word[5].valid && !result_word[5].last;
      acc_valid <= acc_valid_next;
      result_peak_mask <= '0;
      if (result_word[5].valid && result_word[5].last) begin
        result_peak_mask <= result_word[5].spectrum ? 2'b10 : 2'b11;
      end
      peak_mask <= result_peak_mask;
    end
  end

  always_ff @(posedge clk) begin
    steer_addr <= steer_addr_next;
    steer_source <= steer_source_next;
    res_half <= result_word[5].half;
    res_index <= result_word[5].index;
    acc_index[0] <= lane_position[0];
    acc_index[1] <= lane_position[2];
  end

endmodule
