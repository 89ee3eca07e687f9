// Katabatic-CIR top

module katabatic_cir (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [127:0] smp_data,
  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic         smp_last,
  output logic         smp_ready,

  output logic [63:0]  cir_tdata,
  output logic         cir_tvalid,
  output logic         cir_tlast,
  input  logic         cir_tready,

  output logic         irq,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic clk_rst_n;
  logic ring_domain_rst_n;

  kc_reset_sync u_reset_sync_clk (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(clk_rst_n)
  );

  kc_reset_sync u_reset_sync_ring (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_domain_rst_n)
  );

  // ring to clk
  logic         config_req;
  logic         config_commit;
  logic [5:0]   config_clear;
  logic [5:0]   reg_irq_enable;
  logic [7:0]   reg_block_count;
  logic [5:0]   reg_ref_exp;
  logic [14:0]  reg_amplitude;
  logic [22:0]  reg_delay_start;
  logic [23:0]  reg_delay_step;
  logic [15:0]  reg_phase_start;
  logic [15:0]  reg_phase_step;
  logic [253:0] reg_code;
  logic         status_ack;

  // clk to ring
  logic         config_ack;
  logic         status_req;
  logic [5:0]   status_events;
  logic [15:0]  status_sat_count_fft;
  logic [15:0]  status_sat_count_cir;
  logic [7:0]   status_drop_count;
  logic [5:0]   status_last_exponent;
  logic [7:0]   status_packet_count;
  logic         status_config_pending;
  logic         status_engine_active;
  logic         status_need_config;

  // engine configuration and status
  logic         cfg_pending;
  logic [7:0]   cfg_block_count;
  logic [5:0]   cfg_ref_exp;
  logic [14:0]  cfg_amplitude;
  logic [22:0]  cfg_delay_start;
  logic [23:0]  cfg_delay_step;
  logic [15:0]  cfg_phase_start;
  logic [15:0]  cfg_phase_step;
  logic [253:0] cfg_code;
  logic         cfg_take;
  logic         cfg_code_busy;
  logic         ev_cir_ready;
  logic         ev_symbol_dropped;
  logic         ev_packet_cut;
  logic         ev_stray_beat;
  logic         ev_config_applied;
  logic         ev_packet_streamed;
  logic [2:0]   sat_fft_add;
  logic [1:0]   sat_cir_add;
  logic [5:0]   last_exponent;
  logic         engine_active;

  kc_engine u_engine (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .smp_ready(smp_ready),
    .cir_tdata(cir_tdata),
    .cir_tvalid(cir_tvalid),
    .cir_tlast(cir_tlast),
    .cir_tready(cir_tready),
    .cfg_pending(cfg_pending),
    .cfg_block_count(cfg_block_count),
    .cfg_ref_exp(cfg_ref_exp),
    .cfg_amplitude(cfg_amplitude),
    .cfg_delay_start(cfg_delay_start),
    .cfg_delay_step(cfg_delay_step),
    .cfg_phase_start(cfg_phase_start),
    .cfg_phase_step(cfg_phase_step),
    .cfg_code(cfg_code),
    .cfg_take(cfg_take),
    .cfg_code_busy(cfg_code_busy),
    .ev_cir_ready(ev_cir_ready),
    .ev_symbol_dropped(ev_symbol_dropped),
    .ev_packet_cut(ev_packet_cut),
    .ev_stray_beat(ev_stray_beat),
    .ev_config_applied(ev_config_applied),
    .ev_packet_streamed(ev_packet_streamed),
    .sat_fft_add(sat_fft_add),
    .sat_cir_add(sat_cir_add),
    .last_exponent(last_exponent),
    .engine_active(engine_active)
  );

  kc_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .scan_en(scan_en),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .compute_rst_n(clk_rst_n),
    .config_req(config_req),
    .config_ack(config_ack),
    .config_commit(config_commit),
    .config_clear(config_clear),
    .reg_irq_enable(reg_irq_enable),
    .reg_block_count(reg_block_count),
    .reg_ref_exp(reg_ref_exp),
    .reg_amplitude(reg_amplitude),
    .reg_delay_start(reg_delay_start),
    .reg_delay_step(reg_delay_step),
    .reg_phase_start(reg_phase_start),
    .reg_phase_step(reg_phase_step),
    .reg_code(reg_code),
    .status_req(status_req),
    .status_ack(status_ack),
    .status_events(status_events),
    .status_sat_count_fft(status_sat_count_fft),
    .status_sat_count_cir(status_sat_count_cir),
    .status_drop_count(status_drop_count),
    .status_last_exponent(status_last_exponent),
    .status_packet_count(status_packet_count),
    .status_config_pending(status_config_pending),
    .status_engine_active(status_engine_active),
    .status_need_config(status_need_config)
  );

  kc_config_sync u_config_sync (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .ring_rst_n(ring_domain_rst_n),
    .config_req(config_req),
    .config_ack(config_ack),
    .config_commit(config_commit),
    .config_clear(config_clear),
    .reg_irq_enable(reg_irq_enable),
    .reg_block_count(reg_block_count),
    .reg_ref_exp(reg_ref_exp),
    .reg_amplitude(reg_amplitude),
    .reg_delay_start(reg_delay_start),
    .reg_delay_step(reg_delay_step),
    .reg_phase_start(reg_phase_start),
    .reg_phase_step(reg_phase_step),
    .reg_code(reg_code),
    .status_req(status_req),
    .status_ack(status_ack),
    .status_events(status_events),
    .status_sat_count_fft(status_sat_count_fft),
    .status_sat_count_cir(status_sat_count_cir),
    .status_drop_count(status_drop_count),
    .status_last_exponent(status_last_exponent),
    .status_packet_count(status_packet_count),
    .status_config_pending(status_config_pending),
    .status_engine_active(status_engine_active),
    .status_need_config(status_need_config),
    .cfg_pending(cfg_pending),
    .cfg_block_count(cfg_block_count),
    .cfg_ref_exp(cfg_ref_exp),
    .cfg_amplitude(cfg_amplitude),
    .cfg_delay_start(cfg_delay_start),
    .cfg_delay_step(cfg_delay_step),
    .cfg_phase_start(cfg_phase_start),
    .cfg_phase_step(cfg_phase_step),
    .cfg_code(cfg_code),
    .cfg_take(cfg_take),
    .cfg_code_busy(cfg_code_busy),
    .ev_cir_ready(ev_cir_ready),
    .ev_symbol_dropped(ev_symbol_dropped),
    .ev_packet_cut(ev_packet_cut),
    .ev_stray_beat(ev_stray_beat),
    .ev_config_applied(ev_config_applied),
    .ev_packet_streamed(ev_packet_streamed),
    .sat_fft_add(sat_fft_add),
    .sat_cir_add(sat_cir_add),
    .last_exponent(last_exponent),
    .engine_active(engine_active),
    .irq(irq)
  );

  // scan is stitched by the flow
  assign scan_out = 8'h00;

endmodule
