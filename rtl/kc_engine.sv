// Compute engine with its memories and transport registers

module kc_engine (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic [127:0]   smp_data,
  input  logic           smp_valid,
  input  logic           smp_first,
  input  logic           smp_last,
  output logic           smp_ready,

  output logic [63:0]    cir_tdata,
  output logic           cir_tvalid,
  output logic           cir_tlast,
  input  logic           cir_tready,

  input  logic           cfg_pending,
  input  logic [7:0]     cfg_block_count,
  input  logic [5:0]     cfg_ref_exp,
  input  logic [14:0]    cfg_amplitude,
  input  logic [22:0]    cfg_delay_start,
  input  logic [23:0]    cfg_delay_step,
  input  logic [15:0]    cfg_phase_start,
  input  logic [15:0]    cfg_phase_step,
  input  logic [253:0]   cfg_code,
  output logic           cfg_take,
  output logic           cfg_code_busy,

  output logic           ev_cir_ready,
  output logic           ev_symbol_dropped,
  output logic           ev_packet_cut,
  output logic           ev_stray_beat,
  output logic           ev_config_applied,
  output logic           ev_packet_streamed,
  output logic [2:0]     sat_fft_add,
  output logic [1:0]     sat_cir_add,
  output logic [5:0]     last_exponent,
  output logic           engine_active
);

  // loader
  logic             beats_wanted;
  logic             in_packet;
  logic             packet_start;
  logic             symbol_done;
  logic             symbol_dropped;
  logic             loader_quiet;
  logic [16:0]      loader_peak;
  logic             expand_start;
  logic             loader_wr_valid;
  logic [7:0]       loader_wr_addr;
  logic [1:0]       loader_wr_bank;
  logic [3:0][31:0] loader_wr_lane;

  kc_loader u_loader (
    .clk(clk),
    .rst_n(rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .smp_ready(smp_ready),
    .beats_wanted(beats_wanted),
    .in_packet(in_packet),
    .packet_start(packet_start),
    .symbol_done(symbol_done),
    .symbol_dropped(symbol_dropped),
    .quiet(loader_quiet),
    .peak(loader_peak),
    .ev_symbol_dropped(ev_symbol_dropped),
    .ev_stray_beat(ev_stray_beat),
    .expand_start(expand_start),
    .cfg_amplitude(cfg_amplitude),
    .cfg_code(cfg_code),
    .wr_valid(loader_wr_valid),
    .wr_addr(loader_wr_addr),
    .wr_bank(loader_wr_bank),
    .wr_lane(loader_wr_lane)
  );

  // sequencer
  logic [3:0]       bank_rd_en;
  logic [3:0][7:0]  bank_rd_addr;
  logic [3:0]       steer_en;
  logic [3:0][7:0]  steer_addr;
  logic [3:0][1:0]  steer_source;
  logic [1:0]       code_rd_en;
  logic [7:0]       code_rd_addr;
  logic             code_high;
  logic             code_odd;
  logic             spectrum_mode;
  logic [1:0]       spectrum_bank;
  logic             store_valid;
  logic [1:0]       store_bank;
  logic [7:0]       store_word;
  logic             rd_valid;
  logic             rd_half;
  logic [3:0][3:0]  rd_index;
  logic             res_valid;
  logic             res_half;
  logic [3:0][3:0]  res_index;
  logic             ld_valid;
  logic             ld_half;
  logic [3:0][3:0]  ld_index;
  logic [1:0]       butterfly_valid;
  logic [1:0][1:0]  butterfly_mode;
  logic [1:0][1:0]  butterfly_shift;
  logic [1:0][16:0] butterfly_peak;
  logic [1:0][9:0]  tw_angle;
  logic             tw_inverse;
  logic             ramp_load;
  logic [23:0]      ramp_start;
  logic             ramp_advance;
  logic [14:0]      ramp_step;
  logic             ramp_select;
  logic             acc_begin;
  logic [6:0]       acc_shift;
  logic [8:0]       acc_delay;
  logic             acc_first;
  logic [1:0]       acc_valid;
  logic [1:0][9:0]  acc_index;
  logic             acc_busy;
  logic             stream_start;
  logic             stream_zero;
  logic             stream_done;

  kc_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_pending(cfg_pending),
    .cfg_block_count(cfg_block_count),
    .cfg_ref_exp(cfg_ref_exp),
    .cfg_delay_start(cfg_delay_start),
    .cfg_delay_step(cfg_delay_step),
    .cfg_phase_start(cfg_phase_start),
    .cfg_phase_step(cfg_phase_step),
    .cfg_take(cfg_take),
    .cfg_code_busy(cfg_code_busy),
    .ev_cir_ready(ev_cir_ready),
    .ev_packet_cut(ev_packet_cut),
    .ev_config_applied(ev_config_applied),
    .ev_packet_streamed(ev_packet_streamed),
    .last_exponent(last_exponent),
    .engine_active(engine_active),
    .beats_wanted(beats_wanted),
    .in_packet(in_packet),
    .packet_start(packet_start),
    .symbol_done(symbol_done),
    .symbol_dropped(symbol_dropped),
    .loader_quiet(loader_quiet),
    .loader_peak(loader_peak),
    .expand_start(expand_start),
    .bank_rd_en(bank_rd_en),
    .bank_rd_addr(bank_rd_addr),
    .steer_en(steer_en),
    .steer_addr(steer_addr),
    .steer_source(steer_source),
    .code_rd_en(code_rd_en),
    .code_rd_addr(code_rd_addr),
    .code_high(code_high),
    .code_odd(code_odd),
    .spectrum_mode(spectrum_mode),
    .spectrum_bank(spectrum_bank),
    .store_valid(store_valid),
    .store_bank(store_bank),
    .store_word(store_word),
    .rd_valid(rd_valid),
    .rd_half(rd_half),
    .rd_index(rd_index),
    .res_valid(res_valid),
    .res_half(res_half),
    .res_index(res_index),
    .ld_valid(ld_valid),
    .ld_half(ld_half),
    .ld_index(ld_index),
    .butterfly_valid(butterfly_valid),
    .butterfly_mode(butterfly_mode),
    .butterfly_shift(butterfly_shift),
    .butterfly_peak(butterfly_peak),
    .tw_angle(tw_angle),
    .tw_inverse(tw_inverse),
    .ramp_load(ramp_load),
    .ramp_start(ramp_start),
    .ramp_advance(ramp_advance),
    .ramp_step(ramp_step),
    .ramp_select(ramp_select),
    .acc_begin(acc_begin),
    .acc_shift(acc_shift),
    .acc_delay(acc_delay),
    .acc_first(acc_first),
    .acc_valid(acc_valid),
    .acc_index(acc_index),
    .acc_busy(acc_busy),
    .stream_start(stream_start),
    .stream_zero(stream_zero),
    .stream_done(stream_done)
  );

  // butterfly results, lanes out0 and out1 of butterfly 0, then of butterfly 1
  logic [3:0][31:0] result_lane;
  logic [1:0]       result_valid;
  logic [1:0][1:0]  result_sat;

  // bank write transport
  logic [3:0][31:0] write_lane;
  logic [3:0][1:0]  write_source;
  logic [3:0]       bank_wr_en;
  logic [3:0][7:0]  bank_wr_addr;
  logic [3:0][31:0] bank_wr_data;

  always_comb begin
    write_lane = loader_wr_valid ? loader_wr_lane : result_lane;
    for (int bank = 0; bank < 4; bank++) begin
      write_source[bank] = loader_wr_valid ? 2'(bank) ^ loader_wr_bank : steer_source[bank];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wr_en <= '0;
    end else begin
      bank_wr_en <= {4{loader_wr_valid}} | steer_en;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_wr_addr[bank] <= loader_wr_valid ? loader_wr_addr : steer_addr[bank];
      bank_wr_data[bank] <= write_lane[write_source[bank]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(loader_wr_valid && steer_en != 4'b0000));
    end
  end

  // bank memories
  logic [3:0][31:0] bank_rd_data;

  kc_bank_ram u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .wr_en(bank_wr_en[0]),
    .wr_addr(bank_wr_addr[0]),
    .wr_data(bank_wr_data[0]),
    .rd_en(bank_rd_en[0]),
    .rd_addr(bank_rd_addr[0]),
    .rd_data(bank_rd_data[0])
  );

  kc_bank_ram u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .wr_en(bank_wr_en[1]),
    .wr_addr(bank_wr_addr[1]),
    .wr_data(bank_wr_data[1]),
    .rd_en(bank_rd_en[1]),
    .rd_addr(bank_rd_addr[1]),
    .rd_data(bank_rd_data[1])
  );

  kc_bank_ram u_bank2 (
    .clk(clk),
    .rst_n(rst_n),
    .wr_en(bank_wr_en[2]),
    .wr_addr(bank_wr_addr[2]),
    .wr_data(bank_wr_data[2]),
    .rd_en(bank_rd_en[2]),
    .rd_addr(bank_rd_addr[2]),
    .rd_data(bank_rd_data[2])
  );

  kc_bank_ram u_bank3 (
    .clk(clk),
    .rst_n(rst_n),
    .wr_en(bank_wr_en[3]),
    .wr_addr(bank_wr_addr[3]),
    .wr_data(bank_wr_data[3]),
    .rd_en(bank_rd_en[3]),
    .rd_addr(bank_rd_addr[3]),
    .rd_data(bank_rd_data[3])
  );

  // bank read transport
  logic [3:0][31:0] bank_data;

  always_ff @(posedge clk) begin
    bank_data <= bank_rd_data;
  end

  // store pass: bins 2w and 2w + 1 to code0, 512 + 2w and 513 + 2w to code1
  function automatic logic [31:0] conjugate(logic [31:0] value);
    return {value[31:16], value[15:0] == 16'h8000 ? 16'h7fff : 16'(-value[15:0])};
  endfunction

  logic [3:0][31:0] store_bin;
  logic [3:0][31:0] store_source;
  logic             store_source_valid;
  logic [7:0]       store_source_word;
  logic [3:0]       store_clamp;
  logic             code_wr_valid;
  logic [7:0]       code_wr_addr;
  logic [1:0][63:0] code_wr_data;

  // The bank exchange is registered before the negation, because its select
  // fans out to all 128 data bits and left no time for the negation after it.
  always_ff @(posedge clk) begin
    store_source[0] <= bank_data[store_bank];
    store_source[1] <= bank_data[store_bank ^ 2'd2];
    store_source[2] <= bank_data[store_bank ^ 2'd1];
    store_source[3] <= bank_data[store_bank ^ 2'd3];
    store_source_word <= store_word;
  end

  always_comb begin
    for (int bin = 0; bin < 4; bin++) begin
      store_bin[bin] = conjugate(store_source[bin]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_source_valid <= 1'b0;
      code_wr_valid <= 1'b0;
      store_clamp <= '0;
    end else begin
      store_source_valid <= store_valid;
      code_wr_valid <= store_source_valid;
      store_clamp[0] <= store_source_valid && store_source[0][15:0] == 16'h8000;
      store_clamp[1] <= store_source_valid && store_source[1][15:0] == 16'h8000;
      store_clamp[2] <= store_source_valid && store_source[2][15:0] == 16'h8000;
      store_clamp[3] <= store_source_valid && store_source[3][15:0] == 16'h8000;
    end
  end

  always_ff @(posedge clk) begin
    code_wr_addr <= store_source_word;
    code_wr_data[0] <= {store_bin[1], store_bin[0]};
    code_wr_data[1] <= {store_bin[3], store_bin[2]};
  end

  // code memories
  logic [1:0][63:0] code_rd_data;

  kc_code_ram u_code0 (
    .clk(clk),
    .rst_n(rst_n),
    .en(code_wr_valid || code_rd_en[0]),
    .we(code_wr_valid),
    .addr(code_wr_valid ? code_wr_addr : code_rd_addr),
    .wdata(code_wr_data[0]),
    .rdata(code_rd_data[0])
  );

  kc_code_ram u_code1 (
    .clk(clk),
    .rst_n(rst_n),
    .en(code_wr_valid || code_rd_en[1]),
    .we(code_wr_valid),
    .addr(code_wr_valid ? code_wr_addr : code_rd_addr),
    .wdata(code_wr_data[1]),
    .rdata(code_rd_data[1])
  );

  // code read transport, one bin
  logic [63:0] code_word;
  logic [31:0] code_data;

  assign code_word = code_rd_data[code_high];

  always_ff @(posedge clk) begin
    code_data <= code_odd ? code_word[63:32] : code_word[31:0];
  end

  // operand file
  logic [3:0][31:0] opfile_data;

  kc_opfile u_opfile (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_half(rd_half),
    .rd_index(rd_index),
    .rd_data(opfile_data),
    .res_valid(res_valid),
    .res_half(res_half),
    .res_index(res_index),
    .res_data(result_lane),
    .ld_valid(ld_valid),
    .ld_half(ld_half),
    .ld_index(ld_index),
    .ld_data(bank_data)
  );

  // twiddles and ramp
  logic [1:0][31:0] twiddle;

  kc_twiddle u_twiddle (
    .clk(clk),
    .rst_n(rst_n),
    .tw_angle(tw_angle),
    .tw_inverse(tw_inverse),
    .tw_out(twiddle),
    .ramp_load(ramp_load),
    .ramp_start(ramp_start),
    .ramp_advance(ramp_advance),
    .ramp_step(ramp_step),
    .ramp_select(ramp_select)
  );

  // butterflies, with the spectrum step's operands from the banks, the code
  // memories and butterfly 0
  logic [31:0] butterfly0_b;
  logic [31:0] butterfly0_w;
  logic [31:0] butterfly1_b;

  assign butterfly0_b = spectrum_mode ? bank_data[spectrum_bank] : opfile_data[1];
  assign butterfly0_w = spectrum_mode ? code_data : twiddle[0];
  assign butterfly1_b = spectrum_mode ? result_lane[0] : opfile_data[3];

  kc_butterfly u_butterfly0 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(butterfly_valid[0]),
    .in_mode(butterfly_mode[0]),
    .in_shift(butterfly_shift[0]),
    .in_a(opfile_data[0]),
    .in_b(butterfly0_b),
    .in_w(butterfly0_w),
    .out_valid(result_valid[0]),
    .out0(result_lane[0]),
    .out1(result_lane[1]),
    .out_sat(result_sat[0]),
    .out_peak(butterfly_peak[0])
  );

  kc_butterfly u_butterfly1 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(butterfly_valid[1]),
    .in_mode(butterfly_mode[1]),
    .in_shift(butterfly_shift[1]),
    .in_a(opfile_data[2]),
    .in_b(butterfly1_b),
    .in_w(twiddle[1]),
    .out_valid(result_valid[1]),
    .out0(result_lane[2]),
    .out1(result_lane[3]),
    .out_sat(result_sat[1]),
    .out_peak(butterfly_peak[1])
  );

  // saturations of butterfly results and store-pass negations
  logic [2:0] sat_now;

  logic [1:0] butterfly0_sat;
  logic [1:0] butterfly1_sat;

  assign butterfly0_sat = result_valid[0] ? result_sat[0] : 2'b00;
  assign butterfly1_sat = result_valid[1] ? result_sat[1] : 2'b00;
  assign sat_now = 3'(store_clamp[0]) + 3'(store_clamp[1]) + 3'(store_clamp[2]) + 3'(store_clamp[3])
                   + 3'(butterfly0_sat[0]) + 3'(butterfly0_sat[1]) + 3'(butterfly1_sat[0]) + 3'(butterfly1_sat[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_fft_add <= '0;
    end else begin
      sat_fft_add <= sat_now;
    end
  end

  // accumulator and CIR stream
  kc_accumulator u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .acc_begin(acc_begin),
    .acc_shift(acc_shift),
    .acc_delay(acc_delay),
    .acc_first(acc_first),
    .acc_valid(acc_valid),
    .acc_index(acc_index),
    .acc_data({result_lane[2], result_lane[0]}),
    .acc_busy(acc_busy),
    .sat_cir_add(sat_cir_add),
    .stream_start(stream_start),
    .stream_zero(stream_zero),
    .stream_done(stream_done),
    .cir_tdata(cir_tdata),
    .cir_tvalid(cir_tvalid),
    .cir_tlast(cir_tlast),
    .cir_tready(cir_tready)
  );

endmodule
