// Sample loader and code expansion. An accepted beat is held for two or three
// cycles while its four samples go to the banks at positions m and m + 508, and
// at m + 1016 for beats 0 and 1. The beat's framing is judged in the cycle after
// it is accepted, and any beat that the sequencer must act on holds smp_ready
// low until the sequencer has seen it. For the code setup the loader writes the
// expanded code, four positions a cycle, and measures the peak of both.

module kc_loader (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [127:0]     smp_data,
  input  logic             smp_valid,
  input  logic             smp_first,
  input  logic             smp_last,
  output logic             smp_ready,

  input  logic             beats_wanted,
  input  logic             in_packet,
  output logic             packet_start,
  output logic             symbol_done,
  output logic             symbol_dropped,
  output logic             quiet,
  output logic [16:0]      peak,
  output logic             ev_symbol_dropped,
  output logic             ev_stray_beat,

  input  logic             expand_start,
  input  logic [14:0]      cfg_amplitude,
  input  logic [253:0]     cfg_code,

  output logic             wr_valid,
  output logic [7:0]       wr_addr,
  output logic [1:0]       wr_bank,
  output logic [3:0][31:0] wr_lane
);

  localparam int LAST_BEAT = 126;

  function automatic logic [1:0] word_bank(logic [7:0] word);
    return word[7:6] ^ word[5:4] ^ word[3:2] ^ word[1:0];
  endfunction

  // We invert a negative part and add its increment into the sum, so that
  // |re| + |im| needs one carry chain.
  function automatic logic [16:0] magnitude_l1(logic [31:0] value);
    logic        re_negative;
    logic        im_negative;
    logic [15:0] re_folded;
    logic [15:0] im_folded;
    re_negative = value[31];
    im_negative = value[15];
    re_folded = value[31:16] ^ {16{re_negative}};
    im_folded = value[15:0] ^ {16{im_negative}};
    return 17'(re_folded) + 17'(im_folded) + 17'(re_negative) + 17'(im_negative);
  endfunction

  // accepted beat
  logic         accept;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [3:0][31:0] beat_data;

  assign accept = smp_ready && smp_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_first <= smp_first;
      beat_last <= smp_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= smp_data;
    end
  end

  // framing
  logic       discarding;
  logic [6:0] beat_count;
  logic [6:0] beat_index;
  logic       stray;
  logic       keep;
  logic       at_end;
  logic       complete;
  logic       early_last;
  logic       missing_last;
  logic       closes_discard;
  logic       event_now;
  logic       event_held;

  assign stray = beat_valid && !beat_first && !in_packet;
  assign keep = beat_valid && (beat_first || (in_packet && !discarding));
  assign beat_index = beat_first ? 7'd0 : beat_count;
  assign at_end = beat_index == 7'(LAST_BEAT);
  assign complete = keep && beat_last && at_end;
  assign early_last = keep && beat_last && !at_end;
  assign missing_last = keep && !beat_last && at_end;
  assign closes_discard = beat_valid && !beat_first && in_packet && discarding && beat_last;
  assign event_now = (beat_valid && beat_first) || complete || early_last || missing_last || closes_discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b0;
      beat_count <= '0;
    end else if (keep) begin
      discarding <= missing_last;
      beat_count <= (beat_last || at_end) ? 7'd0 : beat_index + 7'd1;
    end else if (closes_discard) begin
      discarding <= 1'b0;
      beat_count <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_start <= 1'b0;
      symbol_done <= 1'b0;
      symbol_dropped <= 1'b0;
      ev_symbol_dropped <= 1'b0;
      ev_stray_beat <= 1'b0;
      event_held <= 1'b0;
    end else begin
      packet_start <= beat_valid && beat_first;
      symbol_done <= complete;
      symbol_dropped <= early_last || missing_last;
      ev_symbol_dropped <= early_last || missing_last;
      ev_stray_beat <= stray;
      event_held <= event_now;
    end
  end

  // bank writes of a beat
  logic       second_pending;
  logic       third_pending;
  logic       three_copies;
  logic [7:0] later_word;
  logic       beat_write;
  logic [7:0] beat_word;

  assign beat_write = keep || second_pending || third_pending;
  assign beat_word = keep ? {1'b0, beat_index} : later_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      third_pending <= 1'b0;
      three_copies <= 1'b0;
      later_word <= '0;
    end else begin
      second_pending <= keep;
      three_copies <= keep && beat_index < 7'd2;
      third_pending <= second_pending && three_copies;
      later_word <= beat_word + 8'd127;
    end
  end

  // The third copy occupies the cycle in which the next beat would be written,
  // so beats 0 and 1 keep smp_ready low for one more cycle.
  logic expanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= beats_wanted && !smp_ready && !event_now && !event_held && !expanding
                   && !(keep && beat_index < 7'd2);
    end
  end

  assign quiet = !smp_ready && !beat_valid && !event_held;

  // code expansion
  logic [8:0]  expand_word;
  logic        element_valid;
  logic [7:0]  element_word;
  logic [1:0]  element;
  logic [31:0] element_sample;

  assign expanding = !expand_word[8] || element_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expand_word <= 9'h100;
      element_valid <= 1'b0;
      element_word <= '0;
      element <= '0;
    end else begin
      if (expand_start) begin
        expand_word <= '0;
      end else if (!expand_word[8]) begin
        expand_word <= expand_word + 9'd1;
      end
      element_valid <= !expand_word[8];
      element_word <= expand_word[7:0];
      element <= expand_word[7:0] < 8'd127 ? cfg_code[2 * expand_word[6:0] +: 2] : 2'b00;
    end
  end

  // code 01 is +1, 11 is -1, 00 and 10 are zero
  always_comb begin
    element_sample = '0;
    if (element[0]) begin
      element_sample[31:16] = element[1] ? -{1'b0, cfg_amplitude} : {1'b0, cfg_amplitude};
    end
  end

  // sample i of the lanes goes to bank i ^ wr_bank
  // The request is registered here, because its bank select fans out to every
  // data bit of the bank write multiplexer and came late from the framing.
  logic [7:0] write_word;

  assign write_word = element_valid ? element_word : beat_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= element_valid || beat_write;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= write_word;
    wr_bank <= word_bank(write_word);
    wr_lane <= element_valid ? {96'd0, element_sample} : beat_data;
  end

  // peak of the symbol or of the expanded code, two samples a cycle
  logic [1:0][31:0] magnitude_input;
  logic [1:0][16:0] lane_magnitude;
  logic             magnitude_valid;
  logic             magnitude_restart;
  logic [16:0]      pair_peak;
  logic             pair_valid;
  logic             pair_restart;

  always_comb begin
    if (element_valid) begin
      magnitude_input = {32'd0, element_sample};
    end else if (keep) begin
      magnitude_input = beat_data[1:0];
    end else begin
      magnitude_input = beat_data[3:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_restart <= 1'b0;
      pair_valid <= 1'b0;
      pair_restart <= 1'b0;
    end else begin
      magnitude_valid <= keep || second_pending || element_valid;
      magnitude_restart <= element_valid ? element_word == 8'd0 : keep && beat_index == 7'd0;
      pair_valid <= magnitude_valid;
      pair_restart <= magnitude_restart;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_magnitude[lane] <= magnitude_l1(magnitude_input[lane]);
    end
    pair_peak <= lane_magnitude[1] > lane_magnitude[0] ? lane_magnitude[1] : lane_magnitude[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= '0;
    end else if (pair_valid && (pair_restart || pair_peak > peak)) begin
      peak <= pair_peak;
    end
  end

endmodule
