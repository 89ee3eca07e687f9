// The ring node forwards every byte one cycle later, updating the header's
// hop count or done bit and, in a read frame that we own, replacing the data
// bytes with register contents. Writes of COMMIT or IRQ_STATUS start a
// four-phase transfer of the registers to the clk domain, and BUSY holds until
// that handshake is back at idle. A second handshake brings the clk domain's
// status snapshot back.

module kc_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic         compute_rst_n,

  output logic         config_req,
  input  logic         config_ack,
  output logic         config_commit,
  output logic [5:0]   config_clear,
  output logic [5:0]   reg_irq_enable,
  output logic [7:0]   reg_block_count,
  output logic [5:0]   reg_ref_exp,
  output logic [14:0]  reg_amplitude,
  output logic [22:0]  reg_delay_start,
  output logic [23:0]  reg_delay_step,
  output logic [15:0]  reg_phase_start,
  output logic [15:0]  reg_phase_step,
  output logic [253:0] reg_code,

  input  logic         status_req,
  output logic         status_ack,
  input  logic [5:0]   status_events,
  input  logic [15:0]  status_sat_count_fft,
  input  logic [15:0]  status_sat_count_cir,
  input  logic [7:0]   status_drop_count,
  input  logic [5:0]   status_last_exponent,
  input  logic [7:0]   status_packet_count,
  input  logic         status_config_pending,
  input  logic         status_engine_active,
  input  logic         status_need_config
);

  localparam logic [7:0] ID_VALUE = 8'hC1;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_IRQ_STATUS = 8'h03;

  // writable bits of each address below 0x40
  function automatic logic [7:0] write_mask(int offset);
    if (offset == 4 || offset == 6 || offset == 63) begin
      return 8'h3F;
    end
    if (offset == 8 || offset == 11) begin
      return 8'h7F;
    end
    if ((offset >= 5 && offset <= 18) || (offset >= 32 && offset <= 62)) begin
      return 8'hFF;
    end
    return 8'h00;
  endfunction

  function automatic logic [7:0] reset_value(int offset);
    if (offset == 5) begin
      return 8'h01;
    end
    if (offset == 8) begin
      return 8'h20;
    end
    return 8'h00;
  endfunction

  // synchronizers from clk
  logic compute_up;
  logic config_ack_sync;
  logic status_req_sync;

  kc_sync2 #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sync_compute_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(compute_rst_n),
    .q(compute_up)
  );

  kc_sync2 #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sync_config_ack (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(config_ack),
    .q(config_ack_sync)
  );

  kc_sync2 #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sync_status_req (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(status_req),
    .q(status_req_sync)
  );

  // frame position
  logic       armed;
  logic       in_frame;
  logic       at_address;
  logic       owned_read;
  logic       owned_write;
  logic [7:0] address;
  logic       header_byte;
  logic       address_byte;
  logic       data_byte;
  logic       header_owned;

  assign header_byte = armed && ring_in_valid && !in_frame;
  assign address_byte = armed && ring_in_valid && in_frame && at_address;
  assign data_byte = armed && ring_in_valid && in_frame && !at_address;
  assign header_owned = !ring_in_data[6] && ring_in_data[5:0] == 6'd0;

  // After a reset we stay deaf until an idle cycle, so the tail of a cut
  // frame is neither parsed here nor passed on to be parsed downstream.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      armed <= 1'b0;
      in_frame <= 1'b0;
      at_address <= 1'b0;
      owned_read <= 1'b0;
      owned_write <= 1'b0;
      address <= '0;
    end else begin
      if (!ring_in_valid) begin
        armed <= 1'b1;
      end
      in_frame <= ring_in_valid;
      if (header_byte) begin
        at_address <= 1'b1;
        owned_read <= header_owned && !ring_in_data[7];
        owned_write <= header_owned && ring_in_data[7];
      end else if (address_byte) begin
        at_address <= 1'b0;
        address <= ring_in_data;
      end else if (data_byte) begin
        address <= address + 8'd1;
      end
    end
  end

  // write decode
  logic busy;
  logic write_byte;
  logic register_write;
  logic guarded_address;
  logic commit_write;
  logic clear_write;

  assign write_byte = data_byte && owned_write;
  assign register_write = write_byte && !busy;
  assign guarded_address = (address[7:6] == 2'b00 && write_mask(32'(address[5:0])) != 8'h00)
                        || address == ADDRESS_CTRL
                        || address == ADDRESS_IRQ_STATUS;
  assign commit_write = register_write && address == ADDRESS_CTRL && ring_in_data[0];
  assign clear_write = register_write && address == ADDRESS_IRQ_STATUS && ring_in_data[5:0] != 6'd0;

  // register bytes, one clock gate each
  logic [63:0][7:0] register_byte;
  logic             register_test_enable;

  // We open the gates during reset, so the reset values also load in a
  // simulator that starts at zero and never sees a reset edge.
  assign register_test_enable = scan_en || !ring_rst_n;

  for (genvar index = 0; index < 64; index++) begin : g_register
    if (write_mask(index) != 8'h00) begin : g_byte
      logic       byte_clk;
      logic [7:0] value;

      kc_clock_gate u_clock_gate (
        .clk(ring_clk),
        .enable(register_write && address == 8'(index)),
        .test_enable(register_test_enable),
        .gated_clk(byte_clk)
      );

      always_ff @(posedge byte_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
          value <= reset_value(index);
        end else begin
          value <= ring_in_data & write_mask(index);
        end
      end

      assign register_byte[index] = value;
    end else begin : g_none
      assign register_byte[index] = 8'h00;
    end
  end

  assign reg_irq_enable = register_byte[4][5:0];
  assign reg_block_count = register_byte[5];
  assign reg_ref_exp = register_byte[6][5:0];
  assign reg_amplitude = {register_byte[8][6:0], register_byte[7]};
  assign reg_delay_start = {register_byte[11][6:0], register_byte[10], register_byte[9]};
  assign reg_delay_step = {register_byte[14], register_byte[13], register_byte[12]};
  assign reg_phase_start = {register_byte[16], register_byte[15]};
  assign reg_phase_step = {register_byte[18], register_byte[17]};
  assign reg_code = {register_byte[63][5:0], register_byte[62:32]};

  // status snapshot from clk
  // A capture waits in the stage for three cycles before reads see it. The
  // compute reset clears the clk side's registers asynchronously, so a capture
  // near it can be torn, and we drop any capture whose wait sees the reset.
  // The snapshot also stays put while a read frame that we own passes, so that
  // every byte of one frame comes from one snapshot. A capture that arrives
  // while a ready stage waits for such a frame is acknowledged but not kept,
  // so that frames read back to back still see a newer snapshot each time.
  logic        status_capture;
  logic        stage_load;
  logic        stage_clk;
  logic        stage_full;
  logic [1:0]  stage_age;
  logic        snap_commit;
  logic        snap_clk;
  logic        need_config_void;
  logic [5:0]  stage_events;
  logic [15:0] stage_sat_count_fft;
  logic [15:0] stage_sat_count_cir;
  logic [7:0]  stage_drop_count;
  logic [5:0]  stage_last_exponent;
  logic [7:0]  stage_packet_count;
  logic        stage_config_pending;
  logic        stage_engine_active;
  logic        stage_need_config;
  logic [5:0]  snap_events;
  logic [15:0] snap_sat_count_fft;
  logic [15:0] snap_sat_count_cir;
  logic [7:0]  snap_drop_count;
  logic [5:0]  snap_last_exponent;
  logic [7:0]  snap_packet_count;
  logic        snap_config_pending;
  logic        snap_engine_active;
  logic        snap_need_config;

  assign status_capture = status_req_sync && compute_up && !status_ack;
  assign snap_commit = stage_full && stage_age == 2'd2 && compute_up && !(in_frame && owned_read);
  assign stage_load = status_capture && !(stage_full && stage_age == 2'd2 && in_frame && owned_read);

  kc_clock_gate u_clock_gate_stage (
    .clk(ring_clk),
    .enable(stage_load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage_events <= '0;
      stage_sat_count_fft <= '0;
      stage_sat_count_cir <= '0;
      stage_drop_count <= '0;
      stage_last_exponent <= '0;
      stage_packet_count <= '0;
      stage_config_pending <= 1'b0;
      stage_engine_active <= 1'b0;
    end else begin
      stage_events <= status_events;
      stage_sat_count_fft <= status_sat_count_fft;
      stage_sat_count_cir <= status_sat_count_cir;
      stage_drop_count <= status_drop_count;
      stage_last_exponent <= status_last_exponent;
      stage_packet_count <= status_packet_count;
      stage_config_pending <= status_config_pending;
      stage_engine_active <= status_engine_active;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage_full <= 1'b0;
      stage_age <= '0;
    end else if (!compute_up) begin
      stage_full <= 1'b0;
    end else if (stage_load) begin
      stage_full <= 1'b1;
      stage_age <= '0;
    end else if (snap_commit) begin
      stage_full <= 1'b0;
    end else if (stage_full && stage_age != 2'd2) begin
      stage_age <= stage_age + 2'd1;
    end
  end

  kc_clock_gate u_clock_gate_snap (
    .clk(ring_clk),
    .enable(snap_commit),
    .test_enable(scan_en),
    .gated_clk(snap_clk)
  );

  always_ff @(posedge snap_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snap_events <= '0;
      snap_sat_count_fft <= '0;
      snap_sat_count_cir <= '0;
      snap_drop_count <= '0;
      snap_last_exponent <= '0;
      snap_packet_count <= '0;
      snap_config_pending <= 1'b0;
      snap_engine_active <= 1'b0;
    end else begin
      snap_events <= stage_events;
      snap_sat_count_fft <= stage_sat_count_fft;
      snap_sat_count_cir <= stage_sat_count_cir;
      snap_drop_count <= stage_drop_count;
      snap_last_exponent <= stage_last_exponent;
      snap_packet_count <= stage_packet_count;
      snap_config_pending <= stage_config_pending;
      snap_engine_active <= stage_engine_active;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_sync && compute_up;
    end
  end

  // configuration transfer
  logic transfer_start;
  logic transfer_done;
  logic write_dropped;

  assign transfer_start = !busy && (commit_write || clear_write || (snap_need_config && compute_up));
  assign transfer_done = busy && !config_req && !config_ack_sync && compute_up;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      busy <= 1'b0;
      config_req <= 1'b0;
      config_commit <= 1'b0;
      config_clear <= '0;
    end else if (transfer_start) begin
      busy <= 1'b1;
      config_req <= 1'b1;
      config_commit <= !clear_write;
      config_clear <= clear_write ? ring_in_data[5:0] : 6'd0;
    end else if (config_req && config_ack_sync && compute_up) begin
      config_req <= 1'b0;
    end else if (transfer_done) begin
      busy <= 1'b0;
    end
  end

  // A snapshot taken before the clk side captured a commit can still land
  // here after that commit, so we drop NEED_CONFIG from the stage and the
  // snapshot when the commit completes. Any snapshot older than the capture
  // reaches the stage at least two cycles before BUSY falls, so the next one
  // is fresh.
  assign need_config_void = transfer_done && config_commit;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage_need_config <= 1'b0;
      snap_need_config <= 1'b0;
    end else begin
      if (stage_load) begin
        stage_need_config <= status_need_config;
      end else if (need_config_void) begin
        stage_need_config <= 1'b0;
      end
      if (snap_commit) begin
        snap_need_config <= stage_need_config && !need_config_void;
      end else if (need_config_void) begin
        snap_need_config <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_dropped <= 1'b0;
    end else if (write_byte && busy && guarded_address) begin
      write_dropped <= 1'b1;
    end else if (write_byte && address == ADDRESS_STATUS && ring_in_data[1]) begin
      write_dropped <= 1'b0;
    end
  end

  // read data
  logic [7:0] read_data;

  always_comb begin
    case (address)
      8'h00: read_data = ID_VALUE;
      8'h02: read_data = {2'b00, !compute_up, snap_need_config, snap_engine_active, snap_config_pending, write_dropped, busy};
      8'h03: read_data = {2'b00, snap_events};
      8'h40: read_data = snap_sat_count_fft[7:0];
      8'h41: read_data = snap_sat_count_fft[15:8];
      8'h42: read_data = snap_sat_count_cir[7:0];
      8'h43: read_data = snap_sat_count_cir[15:8];
      8'h44: read_data = snap_drop_count;
      8'h45: read_data = {2'b00, snap_last_exponent};
      8'h46: read_data = snap_packet_count;
      default: read_data = address[7:6] == 2'b00 ? register_byte[address[5:0]] : 8'h00;
    endcase
  end

  // forwarding
  logic [7:0] forward_data;

  always_comb begin
    forward_data = ring_in_data;
    if (header_byte && !ring_in_data[6]) begin
      if (header_owned) begin
        forward_data[6] = 1'b1;
      end else begin
        forward_data[5:0] = ring_in_data[5:0] - 6'd1;
      end
    end else if (data_byte && owned_read) begin
      forward_data = read_data;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= armed && ring_in_valid;
      ring_out_data <= forward_data;
    end
  end

endmodule
