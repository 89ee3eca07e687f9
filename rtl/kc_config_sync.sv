// This is the clk side of the configuration and status transfers. A request
// from the ring node first takes the transfer's kind, clear mask and
// IRQ_ENABLE, then copies a commit into the shadow once the engine has stopped
// reading it, and acknowledges three cycles later unless the ring domain was
// reset meanwhile. Events and counts live here, and a snapshot of them is held
// for the ring node while a status transfer is in flight.

module kc_config_sync (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ring_rst_n,

  input  logic         config_req,
  output logic         config_ack,
  input  logic         config_commit,
  input  logic [5:0]   config_clear,
  input  logic [5:0]   reg_irq_enable,
  input  logic [7:0]   reg_block_count,
  input  logic [5:0]   reg_ref_exp,
  input  logic [14:0]  reg_amplitude,
  input  logic [22:0]  reg_delay_start,
  input  logic [23:0]  reg_delay_step,
  input  logic [15:0]  reg_phase_start,
  input  logic [15:0]  reg_phase_step,
  input  logic [253:0] reg_code,

  output logic         status_req,
  input  logic         status_ack,
  output logic [5:0]   status_events,
  output logic [15:0]  status_sat_count_fft,
  output logic [15:0]  status_sat_count_cir,
  output logic [7:0]   status_drop_count,
  output logic [5:0]   status_last_exponent,
  output logic [7:0]   status_packet_count,
  output logic         status_config_pending,
  output logic         status_engine_active,
  output logic         status_need_config,

  output logic         cfg_pending,
  output logic [7:0]   cfg_block_count,
  output logic [5:0]   cfg_ref_exp,
  output logic [14:0]  cfg_amplitude,
  output logic [22:0]  cfg_delay_start,
  output logic [23:0]  cfg_delay_step,
  output logic [15:0]  cfg_phase_start,
  output logic [15:0]  cfg_phase_step,
  output logic [253:0] cfg_code,
  input  logic         cfg_take,
  input  logic         cfg_code_busy,

  input  logic         ev_cir_ready,
  input  logic         ev_symbol_dropped,
  input  logic         ev_packet_cut,
  input  logic         ev_stray_beat,
  input  logic         ev_config_applied,
  input  logic         ev_packet_streamed,
  input  logic [2:0]   sat_fft_add,
  input  logic [1:0]   sat_cir_add,
  input  logic [5:0]   last_exponent,
  input  logic         engine_active,

  output logic         irq
);

  localparam int EVENT_SYMBOL_DROPPED = 1;
  localparam int EVENT_SATURATION = 2;

  // synchronizers from ring_clk
  logic config_req_sync;
  logic ring_up;
  logic status_ack_sync;

  kc_sync2 #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sync_config_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(config_req),
    .q(config_req_sync)
  );

  kc_sync2 #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sync_ring_reset (
    .clk(clk),
    .rst_n(rst_n),
    .d(ring_rst_n),
    .q(ring_up)
  );

  kc_sync2 #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sync_status_ack (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_ack),
    .q(status_ack_sync)
  );

  // capture sequence
  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_KIND,
    CAPTURE_SETTLE,
    CAPTURE_DONE
  } capture_state_t;

  capture_state_t capture_state;
  logic [1:0]     settle_count;
  logic           ring_reset_seen;
  logic           hold_commit;
  logic [5:0]     hold_clear;
  logic [5:0]     hold_irq_enable;
  logic           hold_capture;
  logic           transfer_live;
  logic           shadow_wait;
  logic           shadow_copy;
  logic           settle_end;
  logic           accept;

  assign hold_capture = capture_state == CAPTURE_IDLE && config_req_sync && ring_up;
  assign transfer_live = config_req_sync && ring_up && !ring_reset_seen;
  assign shadow_wait = hold_commit && (cfg_code_busy || cfg_take);
  assign shadow_copy = capture_state == CAPTURE_KIND && transfer_live && hold_commit && !shadow_wait;
  assign settle_end = capture_state == CAPTURE_SETTLE && settle_count == 2'd2;
  assign accept = settle_end && ring_up && !ring_reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_state <= CAPTURE_IDLE;
      settle_count <= '0;
      ring_reset_seen <= 1'b0;
      config_ack <= 1'b0;
    end else begin
      case (capture_state)
        CAPTURE_IDLE: begin
          if (hold_capture) begin
            capture_state <= CAPTURE_KIND;
            ring_reset_seen <= 1'b0;
          end
        end
        CAPTURE_KIND: begin
          ring_reset_seen <= ring_reset_seen || !ring_up;
          settle_count <= '0;
          if (!transfer_live) begin
            capture_state <= CAPTURE_DONE;
          end else if (!shadow_wait) begin
            capture_state <= CAPTURE_SETTLE;
          end
        end
        CAPTURE_SETTLE: begin
          ring_reset_seen <= ring_reset_seen || !ring_up;
          settle_count <= settle_count + 2'd1;
          if (settle_end) begin
            capture_state <= CAPTURE_DONE;
            config_ack <= accept;
          end
        end
        CAPTURE_DONE: begin
          if (!config_req_sync) begin
            capture_state <= CAPTURE_IDLE;
            config_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // held kind, clear mask and enables
  logic hold_clk;

  kc_clock_gate u_clock_gate_hold (
    .clk(clk),
    .enable(hold_capture),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_commit <= 1'b0;
      hold_clear <= '0;
      hold_irq_enable <= '0;
    end else begin
      hold_commit <= config_commit;
      hold_clear <= config_clear;
      hold_irq_enable <= reg_irq_enable;
    end
  end

  // shadow
  logic shadow_clk;

  kc_clock_gate u_clock_gate_shadow (
    .clk(clk),
    .enable(shadow_copy),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_block_count <= '0;
      cfg_ref_exp <= '0;
      cfg_amplitude <= '0;
      cfg_delay_start <= '0;
      cfg_delay_step <= '0;
      cfg_phase_start <= '0;
      cfg_phase_step <= '0;
      cfg_code <= '0;
    end else begin
      cfg_block_count <= reg_block_count;
      cfg_ref_exp <= reg_ref_exp;
      cfg_amplitude <= reg_amplitude;
      cfg_delay_start <= reg_delay_start;
      cfg_delay_step <= reg_delay_step;
      cfg_phase_start <= reg_phase_start;
      cfg_phase_step <= reg_phase_step;
      cfg_code <= reg_code;
    end
  end

  // The copy withdraws an older pending shadow, so a copy that is later
  // discarded leaves nothing pending for the engine to take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
    end else if (shadow_copy) begin
      cfg_pending <= 1'b0;
    end else if (accept && hold_commit) begin
      cfg_pending <= 1'b1;
    end else if (cfg_take) begin
      cfg_pending <= 1'b0;
    end
  end

  logic need_config;
  logic [5:0] irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_config <= 1'b1;
      irq_enable <= '0;
    end else if (accept) begin
      need_config <= need_config && !hold_commit;
      irq_enable <= hold_irq_enable;
    end
  end

  // sticky events, a new event wins over its clear
  logic [5:0] clear_mask;
  logic [5:0] event_set;
  logic [5:0] events;

  assign clear_mask = accept ? hold_clear : 6'd0;
  assign event_set = {
    ev_config_applied,
    ev_stray_beat,
    ev_packet_cut,
    sat_fft_add != 3'd0 || sat_cir_add != 2'd0,
    ev_symbol_dropped,
    ev_cir_ready
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
      irq <= 1'b0;
    end else begin
      events <= (events & ~clear_mask) | event_set;
      irq <= (events & irq_enable) != 6'd0;
    end
  end

  // counts
  logic [15:0] sat_count_fft;
  logic [15:0] sat_count_cir;
  logic [7:0]  drop_count;
  logic [7:0]  packet_count;
  logic [16:0] sat_fft_sum;
  logic [16:0] sat_cir_sum;

  assign sat_fft_sum = {1'b0, sat_count_fft} + 17'(sat_fft_add);
  assign sat_cir_sum = {1'b0, sat_count_cir} + 17'(sat_cir_add);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_count_fft <= '0;
      sat_count_cir <= '0;
      drop_count <= '0;
      packet_count <= '0;
    end else begin
      if (clear_mask[EVENT_SATURATION]) begin
        sat_count_fft <= 16'(sat_fft_add);
        sat_count_cir <= 16'(sat_cir_add);
      end else begin
        sat_count_fft <= sat_fft_sum[16] ? 16'hFFFF : sat_fft_sum[15:0];
        sat_count_cir <= sat_cir_sum[16] ? 16'hFFFF : sat_cir_sum[15:0];
      end
      if (clear_mask[EVENT_SYMBOL_DROPPED]) begin
        drop_count <= 8'(ev_symbol_dropped);
      end else if (ev_symbol_dropped && drop_count != 8'hFF) begin
        drop_count <= drop_count + 8'd1;
      end
      if (ev_packet_streamed) begin
        packet_count <= packet_count + 8'd1;
      end
    end
  end

  // status snapshot, held from request to acknowledge
  logic status_refresh;
  logic status_clk;

  assign status_refresh = !status_req && !status_ack_sync;

  kc_clock_gate u_clock_gate_status (
    .clk(clk),
    .enable(status_refresh),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_events <= '0;
      status_sat_count_fft <= '0;
      status_sat_count_cir <= '0;
      status_drop_count <= '0;
      status_last_exponent <= '0;
      status_packet_count <= '0;
      status_config_pending <= 1'b0;
      status_engine_active <= 1'b0;
      status_need_config <= 1'b0;
    end else begin
      status_events <= events;
      status_sat_count_fft <= sat_count_fft;
      status_sat_count_cir <= sat_count_cir;
      status_drop_count <= drop_count;
      status_last_exponent <= last_exponent;
      status_packet_count <= packet_count;
      status_config_pending <= cfg_pending;
      status_engine_active <= engine_active;
      status_need_config <= need_config;
    end
  end

  // While the ring domain is in reset we drop the request and keep
  // refreshing, so the first snapshot after its release is current.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else begin
      status_req <= ring_up && !status_ack_sync;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !cfg_take || cfg_pending);

endmodule
