// CIR accumulator and stream. Kept outputs of the last inverse pass are mapped
// to their lags and queued, and each CIR memory takes queued lags with a read,
// an alignment by the symbol's exponent while the read is in flight, and a
// saturating write three cycles later. After the packet the stream reads the
// lags in order through a small prefetch buffer to the AXI4-Stream port.

module kc_accumulator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             acc_begin,
  input  logic [6:0]       acc_shift,
  input  logic [8:0]       acc_delay,
  input  logic             acc_first,
  input  logic [1:0]       acc_valid,
  input  logic [1:0][9:0]  acc_index,
  input  logic [1:0][31:0] acc_data,
  output logic             acc_busy,
  output logic [1:0]       sat_cir_add,
  input  logic             stream_start,
  input  logic             stream_zero,
  output logic             stream_done,
  output logic [63:0]      cir_tdata,
  output logic             cir_tvalid,
  output logic             cir_tlast,
  input  logic             cir_tready
);

  localparam int SLOTS = 16;
  localparam int LAGS = 508;
  localparam int PREFETCH = 4;

  // symbol parameters
  // A left shift beyond 24 saturates every nonzero sample anyway, and a right
  // shift keeps min(-e, 17) - 1 bits for the rounding stage, where -e - 1 is ~e.
  logic       first_symbol;
  logic [8:0] delay;
  logic       align_left;
  logic [4:0] left_amount;
  logic [4:0] right_amount;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_symbol <= 1'b0;
      delay <= '0;
      align_left <= 1'b1;
      left_amount <= '0;
      right_amount <= '0;
    end else if (acc_begin) begin
      first_symbol <= acc_first;
      delay <= acc_delay;
      align_left <= !acc_shift[6];
      left_amount <= (signed'(acc_shift) > 7'sd24) ? 5'd24 : acc_shift[4:0];
      right_amount <= (~acc_shift > 7'd16) ? 5'd16 : 5'(~acc_shift);
    end
  end

  // input registers
  logic [1:0]       in_valid;
  logic [1:0][9:0]  in_index;
  logic [1:0][31:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_index <= acc_index;
    in_data <= acc_data;
  end

  // lag of each kept output
  function automatic logic kept(logic valid, logic [9:0] position);
    return valid && !position[9] && position[8:2] != '0;
  endfunction

  logic [1:0]      keep;
  logic [1:0]      lane_memory;
  logic [1:0][7:0] lane_address;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lag
    logic signed [9:0] difference;
    logic        [8:0] lag;

    assign keep[lane] = kept(in_valid[lane], in_index[lane]);
    assign difference = 10'(in_index[lane][8:0]) - 10'(delay);

    always_comb begin
      if (difference < 0) begin
        lag = 9'(difference + 10'(LAGS));
      end else if (difference >= 10'(LAGS)) begin
        lag = 9'(difference - 10'(LAGS));
      end else begin
        lag = 9'(difference);
      end
    end

    assign lane_memory[lane] = lag[8];
    assign lane_address[lane] = lag[7:0];
  end

  // lag buffer
  // A memory with queued lags is busy every cycle and at most three of its
  // writes belong to earlier reads, so over L such cycles it takes at least
  // (L - 3) / 2 lags, while no L cycles of the burst pattern bring more than
  // 12 + L / 2. No more than 13 lags wait at once, and 16 slots also cover the
  // two whose lags are taken in the cycle that new ones arrive.
  function automatic logic [SLOTS-1:0] lowest_one(logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] result;
    for (int slot = 0; slot < SLOTS; slot++) begin
      result[slot] = bits[slot] && (bits & SLOTS'((1 << slot) - 1)) == '0;
    end
    return result;
  endfunction

  function automatic logic [SLOTS-1:0] highest_one(logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] result;
    for (int slot = 0; slot < SLOTS; slot++) begin
      result[slot] = bits[slot] && (bits & ~SLOTS'((2 << slot) - 1)) == '0;
    end
    return result;
  endfunction

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_memory;
  logic [7:0]       slot_address [SLOTS];
  logic [31:0]      slot_value [SLOTS];
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] low_free;
  logic [SLOTS-1:0] high_free;
  logic [SLOTS-1:0] lane_slot [2];
  logic [SLOTS-1:0] taken [2];

  // lane 0 fills the lowest free slot and lane 1 the highest
  assign free = ~slot_valid;
  assign low_free = lowest_one(free);
  assign high_free = highest_one(free);
  assign lane_slot[0] = keep[0] ? low_free : '0;
  assign lane_slot[1] = keep[1] ? high_free : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~taken[0] & ~taken[1]) | lane_slot[0] | lane_slot[1];
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (lane_slot[0][slot]) begin
        slot_memory[slot] <= lane_memory[0];
        slot_address[slot] <= lane_address[0];
        slot_value[slot] <= in_data[0];
      end else if (lane_slot[1][slot]) begin
        slot_memory[slot] <= lane_memory[1];
        slot_address[slot] <= lane_address[1];
        slot_value[slot] <= in_data[1];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) keep == '0 || free != '0);
  assert property (@(posedge clk) disable iff (!rst_n) keep != 2'b11 || low_free != high_free);

  // read-modify-write of each CIR memory
  // A lag taken in cycle c is read in c, aligned in c + 1 and c + 2, and
  // written in c + 3, when its old value is in the capture register. The first
  // symbol writes without reading.
  logic              streaming;
  logic [1:0]        ram_enable;
  logic [1:0]        ram_write;
  logic [1:0][7:0]   ram_address;
  logic [1:0][47:0]  ram_wdata;
  logic [1:0][47:0]  ram_rdata;
  logic [1:0]        stream_read;
  logic [7:0]        stream_address;
  logic [1:0]        pending;
  logic [1:0]        lag_saturated;
  logic [1:0][7:0]   lag_address;

  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    logic [SLOTS-1:0] candidates;
    logic [SLOTS-1:0] pick;
    logic [7:0]       pick_address;
    logic [31:0]      pick_value;
    logic             take;
    logic             read_valid;
    logic [7:0]       read_address;
    logic [31:0]      read_value;
    logic             shift_valid;
    logic [7:0]       shift_address;
    logic [23:0]      shift_value [2];
    logic             shift_saturated [2];
    logic             write_valid;
    logic [7:0]       write_address;
    logic [23:0]      aligned [2];
    logic             aligned_saturated;
    logic [23:0]      total [2];
    logic [1:0]       total_saturated;

    // take a queued lag
    assign candidates = slot_valid & (memory == 1 ? slot_memory : ~slot_memory);
    assign pick = lowest_one(candidates);
    assign take = candidates != '0 && !streaming && (first_symbol || !write_valid);
    assign taken[memory] = take ? pick : '0;

    always_comb begin
      pick_address = '0;
      pick_value = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        pick_address = pick_address | (slot_address[slot] & {8{pick[slot]}});
        pick_value = pick_value | (slot_value[slot] & {32{pick[slot]}});
      end
    end

    // read stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_valid <= 1'b0;
      end else begin
        read_valid <= take;
      end
    end

    always_ff @(posedge clk) begin
      read_address <= pick_address;
      read_value <= pick_value;
    end

    // alignment, shift
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift_valid <= 1'b0;
      end else begin
        shift_valid <= read_valid;
      end
    end

    for (genvar part = 0; part < 2; part++) begin : g_shift
      logic signed [15:0] sample;
      logic signed [39:0] widened;
      logic signed [15:0] reduced;

      assign sample = read_value[16*part+15:16*part];
      assign widened = 40'(sample) <<< left_amount;
      assign reduced = sample >>> right_amount;

      always_ff @(posedge clk) begin
        if (!align_left) begin
          shift_value[part] <= 24'(reduced);
          shift_saturated[part] <= 1'b0;
        end else if (widened[39:23] != {17{widened[39]}}) begin
          shift_value[part] <= {widened[39], {23{!widened[39]}}};
          shift_saturated[part] <= 1'b1;
        end else begin
          shift_value[part] <= widened[23:0];
          shift_saturated[part] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      shift_address <= read_address;
    end

    // alignment, rounding
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_valid <= 1'b0;
      end else begin
        write_valid <= shift_valid;
      end
    end

    for (genvar part = 0; part < 2; part++) begin : g_round
      logic signed [16:0] incremented;

      assign incremented = 17'(signed'(shift_value[part][15:0])) + 17'sd1;

      always_ff @(posedge clk) begin
        aligned[part] <= align_left ? shift_value[part] : 24'(incremented >>> 1);
      end
    end

    always_ff @(posedge clk) begin
      write_address <= shift_address;
      aligned_saturated <= shift_saturated[0] || shift_saturated[1];
    end

    // saturating addition, write
    for (genvar part = 0; part < 2; part++) begin : g_add
      logic signed [23:0] old;
      logic signed [24:0] sum;

      assign old = first_symbol ? 24'sd0 : ram_rdata[memory][24*part+23:24*part];
      assign sum = 25'(old) + 25'(signed'(aligned[part]));

      always_comb begin
        total_saturated[part] = sum[24] != sum[23];
        total[part] = total_saturated[part] ? {sum[24], {23{!sum[24]}}} : sum[23:0];
      end
    end

    // memory port
    assign ram_enable[memory] = write_valid || (take && !first_symbol) || stream_read[memory];
    assign ram_write[memory] = write_valid;
    assign ram_address[memory] = write_valid ? write_address : (streaming ? stream_address : pick_address);
    assign ram_wdata[memory] = {total[1], total[0]};
    assign lag_saturated[memory] = write_valid && (aligned_saturated || total_saturated != '0);
    assign pending[memory] = read_valid || shift_valid;
    assign lag_address[memory] = write_address;
  end

  kc_lag_ram u_cir0 (
    .clk(clk),
    .rst_n(rst_n),
    .en(ram_enable[0]),
    .we(ram_write[0]),
    .addr(ram_address[0]),
    .wdata(ram_wdata[0]),
    .rdata(ram_rdata[0])
  );

  kc_lag_ram u_cir1 (
    .clk(clk),
    .rst_n(rst_n),
    .en(ram_enable[1]),
    .we(ram_write[1]),
    .addr(ram_address[1]),
    .wdata(ram_wdata[1]),
    .rdata(ram_rdata[1])
  );

  // busy and saturation count
  logic accumulating;

  assign accumulating = kept(acc_valid[0], acc_index[0]) || kept(acc_valid[1], acc_index[1])
                        || keep != '0 || slot_valid != '0 || pending != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_busy <= 1'b0;
      sat_cir_add <= '0;
    end else begin
      acc_busy <= accumulating;
      sat_cir_add <= 2'(lag_saturated[0]) + 2'(lag_saturated[1]);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !acc_begin || !acc_busy);

  // stream reads
  // The port register, the beat register and the prefetch buffer already hold
  // lags 0 to 5, caught as they were written, so the first beat is valid in the
  // cycle after stream_start and the reads begin at lag 6. The beat register
  // and the prefetch buffer give five places to the reads in flight.
  localparam int HELD = PREFETCH + 2;
  localparam int PLACES = PREFETCH + 1;

  logic       stream_mode_zero;
  logic [8:0] stream_lag;
  logic [2:0] outstanding;
  logic       issue;
  logic       accept;
  logic       beat_valid;
  logic       beat_last;
  logic       beat_ready;
  logic       beat_taken;
  logic [2:0] return_valid;
  logic [2:0] return_memory;

  assign issue = streaming && outstanding < 3'(PLACES);
  assign stream_address = stream_lag[7:0];
  assign stream_read[0] = issue && !stream_mode_zero && !stream_lag[8];
  assign stream_read[1] = issue && !stream_mode_zero && stream_lag[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      stream_mode_zero <= 1'b0;
      stream_lag <= '0;
      outstanding <= '0;
      return_valid <= '0;
      return_memory <= '0;
    end else begin
      if (stream_start) begin
        streaming <= 1'b1;
        stream_mode_zero <= stream_zero;
        stream_lag <= 9'(HELD);
        outstanding <= 3'(PLACES);
      end else begin
        if (issue) begin
          streaming <= stream_lag != 9'(LAGS - 1);
          stream_lag <= stream_lag + 1'b1;
        end
        outstanding <= outstanding + 3'(issue) - 3'(beat_taken);
      end
      return_valid <= {return_valid[1:0], issue};
      return_memory <= {return_memory[1:0], stream_lag[8]};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !stream_start || (!streaming && outstanding == '0 && !accumulating));
  assert property (@(posedge clk) disable iff (!rst_n) !streaming || !accumulating);

  // prefetch buffer and beat register
  logic [47:0] returned;
  logic [47:0] prefetch [PREFETCH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  stored;
  logic        load;
  logic        load_from_buffer;
  logic        load_returned;
  logic        push;
  logic        pop;
  logic [8:0]  loaded;
  logic        caught;
  logic [2:0]  caught_place;
  logic [47:0] beat;

  assign returned = stream_mode_zero ? '0 : ram_rdata[return_memory[2]];
  assign beat_taken = beat_valid && beat_ready;
  assign load = !beat_valid || beat_ready;
  assign load_from_buffer = load && stored != '0;
  assign load_returned = load && stored == '0 && return_valid[2];
  assign pop = load_from_buffer;
  assign push = return_valid[2] && !load_returned;
  assign caught = ram_write[0] && lag_address[0] < 8'(HELD);
  assign caught_place = lag_address[0][2:0] - 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      stored <= '0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      loaded <= '0;
    end else begin
      if (stream_start) begin
        head <= '0;
        tail <= '0;
        stored <= 3'(PREFETCH);
        beat_valid <= 1'b1;
        beat_last <= 1'b0;
        loaded <= 9'd2;
      end else begin
        if (push) begin
          tail <= tail + 1'b1;
        end
        if (pop) begin
          head <= head + 1'b1;
        end
        stored <= stored + 3'(push) - 3'(pop);
        if (load) begin
          beat_valid <= load_from_buffer || load_returned;
          beat_last <= (load_from_buffer || load_returned) && loaded == 9'(LAGS - 1);
        end
        if (load_from_buffer || load_returned) begin
          loaded <= loaded + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (caught && lag_address[0] > 8'd1) begin
      prefetch[caught_place[1:0]] <= ram_wdata[0];
    end else if (push) begin
      prefetch[tail] <= returned;
    end
    if (caught && lag_address[0] == 8'd1) begin
      beat <= ram_wdata[0];
    end else if (stream_start && stream_zero) begin
      beat <= '0;
    end else if (load_from_buffer) begin
      beat <= stream_mode_zero ? '0 : prefetch[head];
    end else if (load_returned) begin
      beat <= returned;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !push || pop || stored < 3'(PREFETCH));

  // port register and skid entry
  // cir_tready reaches only the port register and the flags beside it: the
  // beat register sees the skid entry's state, which is a register, so the
  // input's budget is not spent on the clock gates of the stream. The port
  // register holds its beat through library multiplexers rather than an
  // enable, since synthesis would put that enable on a clock gate.
  logic        skid_valid;
  logic        skid_last;
  logic [47:0] skid;
  logic        port_load;
  logic        port_fill;
  logic [47:0] port_source;
  logic [47:0] port_next;
  logic [47:0] port_beat;
  logic        catch_zero;

  assign beat_ready = !skid_valid;
  assign accept = cir_tvalid && cir_tready;
  assign port_fill = skid_valid || beat_valid;
  assign port_load = cir_tvalid ? cir_tready : port_fill;
  assign port_source = skid_valid ? skid : beat;
  assign catch_zero = caught && lag_address[0] == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cir_tvalid <= 1'b0;
      cir_tlast <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      if (stream_start) begin
        cir_tvalid <= 1'b1;
        cir_tlast <= 1'b0;
        skid_valid <= 1'b0;
      end else if (port_load) begin
        cir_tvalid <= port_fill;
        cir_tlast <= skid_valid ? skid_last : beat_valid && beat_last;
        skid_valid <= 1'b0;
      end else if (beat_taken) begin
        skid_valid <= 1'b1;
      end
      if (!skid_valid) begin
        skid_last <= beat_last;
      end
      stream_done <= accept && cir_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid <= beat;
    end
  end

  for (genvar bit_index = 0; bit_index < 48; bit_index++) begin : g_port
    kc_mux2 u_hold (
      .a0(port_beat[bit_index]),
      .a1(port_source[bit_index]),
      .sel(port_load),
      .y(port_next[bit_index])
    );
  end

  always_ff @(posedge clk) begin
    if (catch_zero) begin
      port_beat <= ram_wdata[0];
    end else if (stream_start && stream_zero) begin
      port_beat <= '0;
    end else begin
      port_beat <= port_next;
    end
  end

  assign cir_tdata = {{8{port_beat[47]}}, port_beat[47:24], {8{port_beat[23]}}, port_beat[23:0]};

endmodule
