// Self-checking bench of katabatic_cir, one test per run chosen with +test=NAME

`timescale 1ns/1ps

module katabatic_cir_tb;

  // sizes and limits
  localparam int LAGS = 508;
  localparam int SYMBOL_BEATS = 127;
  localparam int SLOTS = 2;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_CIR_WORDS = 32 * LAGS;
  localparam int BLOCK_CYCLES_LIMIT = 7400;
  // Block cycles of the workload case as the engine has them, pinned so that a cir_tvalid one cycle early or late
  // shows; a deliberate change of the engine's timing has to update it.
  localparam int WORKLOAD_BLOCK_CYCLES = 6533;
  localparam int FULL_RATE_LOAD = 2 * (SYMBOL_BEATS - 1);
  localparam int TRANSFORM_CYCLES_MIN = 6144;
  localparam int SETUP_CYCLES_MIN = 2560;
  // code setup: clk cycles from an accepted cir_tlast beat to smp_ready, with a configuration pending
  localparam int SETUP_CYCLES = 3137;
  // the same with no configuration pending
  localparam int RESUME_CYCLES = 3;
  localparam int STALL_LIMIT = 24000;
  localparam int WATCHDOG_CYCLES = 180000;
  localparam int ERROR_LIMIT = 25;
  localparam int POLL_LIMIT = 1500;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 13.37;
  localparam real RING_SKEW = 5.0;
  // The status handshake takes STATUS_LOOP ring cycles. When rst_n rises just after a ring edge, the ring node
  // takes a snapshot at the third edge after that one and then once a loop, which the status tests rely on.
  localparam int STATUS_LOOP = 6;
  // ring cycles from rst_n release until the full transfer is captured, two status loops and a handshake
  localparam int RELEASE_TRANSFER_RING_CYCLES = 2 * STATUS_LOOP + 2;
  localparam int STATUS_TRIALS = 15;
  // rst_n falling this long after a loop's first edge lands in the two ring cycles before a capture
  localparam real STATUS_CUT_OFFSET = 125.0;
  // a read frame started this many ring cycles into a loop has its first data byte on the capture edge
  localparam int COUNT_FRAME_PHASE = 5;
  // A status change must read back within this many back-to-back read frames as long as the status loop. It lands
  // in a kept capture within two loops, because the capture in flight can predate it and the next is dropped if a
  // ready stage is waiting on a frame. The stage then commits within a loop and a frame, and the next frame reads
  // it.
  localparam int CHANGE_FRAMES = 5;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h03;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_BLOCK_COUNT = 8'h05;
  localparam logic [7:0] ADDR_REF_EXP = 8'h06;
  localparam logic [7:0] ADDR_AMPLITUDE = 8'h07;
  localparam logic [7:0] ADDR_CODE = 8'h20;
  localparam logic [7:0] ADDR_SAT_COUNT_FFT = 8'h40;
  localparam logic [7:0] ADDR_SAT_COUNT_CIR = 8'h42;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h44;
  localparam logic [7:0] ADDR_PACKET_COUNT = 8'h46;
  localparam logic [7:0] COMMIT = 8'h01;
  localparam logic [7:0] ID_VALUE = 8'hC1;

  // STATUS bits
  localparam logic [7:0] BUSY = 8'h01;
  localparam logic [7:0] WRITE_DROPPED = 8'h02;
  localparam logic [7:0] CONFIG_PENDING = 8'h04;
  localparam logic [7:0] ENGINE_ACTIVE = 8'h08;
  localparam logic [7:0] NEED_CONFIG = 8'h10;
  localparam logic [7:0] COMPUTE_RESET = 8'h20;

  // interrupt events
  localparam logic [7:0] CIR_READY = 8'h01;
  localparam logic [7:0] SYMBOL_DROPPED = 8'h02;
  localparam logic [7:0] SATURATION = 8'h04;
  localparam logic [7:0] PACKET_CUT = 8'h08;
  localparam logic [7:0] STRAY_BEAT = 8'h10;
  localparam logic [7:0] CONFIG_APPLIED = 8'h20;
  localparam logic [7:0] ALL_EVENTS = 8'h3F;

  localparam logic [7:0] HEADER_WRITE = 8'h80;
  localparam logic [7:0] HEADER_DONE = 8'h40;

  // cir_tready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;
  localparam int READY_FIRST_LOW = 3;
  localparam int READY_TOGGLE = 4;
  localparam int READY_SHORT_STALLS = 5;

  // clocks
  real  clk_period = 7.142;
  real  drive_skew = 1.4;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    drive_skew = clk_period / 5.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // ring_clk starts at an odd offset, and 50 ns is not a whole number of clk periods, so the phase between the
  // two clocks drifts through a run
  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // design
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         smp_first = 1'b0;
  logic         smp_last = 1'b0;
  wire          smp_ready;
  wire  [63:0]  cir_tdata;
  wire          cir_tvalid;
  wire          cir_tlast;
  logic         cir_tready = 1'b0;
  wire          irq;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  katabatic_cir dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .smp_ready(smp_ready),
    .cir_tdata(cir_tdata),
    .cir_tvalid(cir_tvalid),
    .cir_tlast(cir_tlast),
    .cir_tready(cir_tready),
    .irq(irq),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // results
  string test_name = "";
  string case_override = "";
  int    errors = 0;
  int    checks = 0;
  bit    finished = 1'b0;

  // stream statistics
  longint beats_accepted = 0;
  longint cir_beats = 0;
  int     cir_started = 0;
  int     cir_done = 0;
  int     cir_done_since_reset = 0;
  int     symbols_measured = 0;
  int     symbols_at_reset = 0;
  int     symbols_at_case = 0;
  int     worst_block_cycles = 0;
  int     gap_percent = 0;

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("SUMMARY test=%s cycles=%0d ring_cycles=%0d beats=%0d cirs=%0d symbols=%0d worst_block_cycles=%0d checks=%0d errors=%0d",
             test_name, cycle, ring_cycle, beats_accepted, cir_done, symbols_measured, worst_block_cycles, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  bit stop_requested = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL [cycle %0d] %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      stop_requested = 1'b1;
    end
  endfunction

  function automatic void give_up(input string message);
    fail(message);
    stop_requested = 1'b1;
  endfunction

  initial begin
    wait (stop_requested);
    finish_run();
  end

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void check_byte(input logic [7:0] actual, input logic [7:0] expected, input logic [7:0] mask,
                                     input string what);
    checks++;
    if ((actual & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %02x, expected %02x (mask %02x)", what, actual, expected, mask));
    end
  endfunction

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    give_up($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
  end

  // Inputs change a fifth of a period after the clock edge and outputs are sampled on the falling edge, so that
  // no gated clock inside the design races the bench in a zero-delay simulation.
  task automatic clk_tick();
    @(posedge clk);
    #(drive_skew);
  endtask

  task automatic clk_wait(input int count);
    repeat (count) clk_tick();
  endtask

  task automatic ring_tick();
    @(posedge ring_clk);
    #(RING_SKEW);
  endtask

  task automatic ring_wait(input int count);
    repeat (count) ring_tick();
  endtask

  // case vectors
  logic [8:0]   cfg_load [64];
  logic [131:0] smp_load [MAX_BEATS];
  logic [64:0]  cir_load [MAX_CIR_WORDS];
  logic [32:0]  sum_load [8];

  logic [7:0]   cfg_image [SLOTS][64];
  logic [129:0] smp_beats [SLOTS][MAX_BEATS];
  logic [63:0]  cir_words [SLOTS][MAX_CIR_WORDS];
  logic [31:0]  sum_words [SLOTS][8];
  int           beat_total [SLOTS];
  int           cir_total [SLOTS];
  string        slot_case [SLOTS];

  task automatic load_case(input int slot, input string name);
    string base;
    int    count;
    int    errors_before;
    bit    complete;
    errors_before = errors;
    base = {"tests/cases/", name};
    slot_case[slot] = name;
    foreach (cfg_load[index]) cfg_load[index] = '1;
    foreach (smp_load[index]) smp_load[index] = '1;
    foreach (cir_load[index]) cir_load[index] = '1;
    foreach (sum_load[index]) sum_load[index] = '1;
    $readmemh({base, ".cfg.hex"}, cfg_load);
    $readmemh({base, ".smp.hex"}, smp_load);
    $readmemh({base, ".cir.hex"}, cir_load);
    $readmemh({base, ".sum.hex"}, sum_load);

    complete = 1'b1;
    foreach (cfg_load[index]) begin
      if (cfg_load[index][8]) begin
        complete = 1'b0;
      end
      cfg_image[slot][index] = cfg_load[index][7:0];
    end
    check(complete, $sformatf("%s.cfg.hex is missing or shorter than 64 lines", base));

    count = 0;
    while (count < MAX_BEATS && !smp_load[count][131]) begin
      smp_beats[slot][count] = smp_load[count][129:0];
      count++;
    end
    beat_total[slot] = count;
    check(count > 0, $sformatf("%s.smp.hex is missing or empty", base));

    count = 0;
    while (count < MAX_CIR_WORDS && !cir_load[count][64]) begin
      cir_words[slot][count] = cir_load[count][63:0];
      count++;
    end
    cir_total[slot] = count / LAGS;
    check(count % LAGS == 0, $sformatf("%s.cir.hex holds %0d lines, not a multiple of %0d", base, count, LAGS));

    complete = 1'b1;
    foreach (sum_load[index]) begin
      if (sum_load[index][32]) begin
        complete = 1'b0;
      end
      sum_words[slot][index] = sum_load[index][31:0];
    end
    check(complete, $sformatf("%s.sum.hex is missing or shorter than 8 lines", base));
    check(sum_words[slot][0] == beat_total[slot],
          $sformatf("%s: %0d beats loaded, the summary says %0d", name, beat_total[slot], sum_words[slot][0]));
    check(sum_words[slot][1] == cir_total[slot],
          $sformatf("%s: %0d CIRs loaded, the summary says %0d", name, cir_total[slot], sum_words[slot][1]));
    $display("case %s: %0d beats, %0d CIRs, block count %0d", name, beat_total[slot], cir_total[slot],
             cfg_image[slot][ADDR_BLOCK_COUNT]);
    if (errors != errors_before) begin
      give_up($sformatf("vectors of case %s are unusable", name));
    end
  endtask

  function automatic int last_packet_start(input int slot);
    int start;
    start = 0;
    for (int index = 0; index < beat_total[slot]; index++) begin
      if (smp_beats[slot][index][129]) begin
        start = index;
      end
    end
    return start;
  endfunction

  function automatic int packets_in(input int slot);
    int count;
    count = 0;
    for (int index = 0; index < beat_total[slot]; index++) begin
      if (smp_beats[slot][index][129]) begin
        count++;
      end
    end
    return count;
  endfunction

  // expected CIRs, in stream order; slot -1 is the zero CIR of a packet whose symbols were all dropped, and -2 a
  // CIR whose lags are not compared
  localparam int ZERO_CIR = -1;
  localparam int ANY_CIR = -2;
  localparam longint NO_CYCLE = -1;

  int expect_slot [$];
  int expect_index [$];

  function automatic string expect_name(input int slot);
    case (slot)
      ZERO_CIR: return "all-dropped";
      ANY_CIR: return "unchecked";
      default: return slot_case[slot];
    endcase
  endfunction

  task automatic expect_case(input int slot);
    for (int index = 0; index < cir_total[slot]; index++) begin
      expect_slot.push_back(slot);
      expect_index.push_back(index);
    end
  endtask

  // sample driver
  logic [129:0] beat_queue [$];
  int           packet_blocks [$];

  function automatic int blocks_of(input int cfg_slot);
    return (cfg_image[cfg_slot][ADDR_BLOCK_COUNT] == 8'd0) ? 1 : int'(cfg_image[cfg_slot][ADDR_BLOCK_COUNT]);
  endfunction

  task automatic queue_beats(input int slot, input int cfg_slot, input int first, input int count);
    for (int index = first; index < first + count && index < beat_total[slot]; index++) begin
      beat_queue.push_back(smp_beats[slot][index]);
      if (smp_beats[slot][index][129]) begin
        packet_blocks.push_back(blocks_of(cfg_slot));
      end
    end
  endtask

  task automatic play_case(input int slot, input int cfg_slot);
    expect_case(slot);
    queue_beats(slot, cfg_slot, 0, beat_total[slot]);
  endtask

  task automatic queue_stray_beats(input int count);
    repeat (count) begin
      beat_queue.push_back({1'b0, 1'b0, $urandom, $urandom, $urandom, $urandom});
    end
  endtask

  initial begin : sample_driver
    forever begin
      clk_tick();
      if (beat_queue.size() != 0 && !(gap_percent != 0 && $urandom_range(99) < gap_percent)) begin
        {smp_first, smp_last, smp_data} = beat_queue[0];
        smp_valid = 1'b1;
      end else begin
        smp_valid = 1'b0;
        smp_first = 1'($urandom);
        smp_last = 1'($urandom);
        smp_data = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // cir_tready driver
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int stall_lag = 100;
  int stall_cycles = 5000;
  int stall_every = 20;
  int stall_left = 0;
  int stall_phase = 0;
  int stall_cir = -1;
  bit stall_done = 1'b0;
  int cir_lag = 0;
  bit stream_open = 1'b0;
  int short_stall_left = 0;
  int short_stall_gap = 0;

  initial begin : ready_driver
    forever begin
      clk_tick();
      case (ready_mode)
        READY_RANDOM: cir_tready = $urandom_range(99) < ready_percent;
        // low only in the first cycle of each CIR's first beat
        READY_FIRST_LOW: cir_tready = !(cir_tvalid && !stream_open);
        READY_TOGGLE: cir_tready = !cir_tready;
        // Stalls of one or two cycles, each followed by at least three ready cycles, so that every stall seen
        // at the port has exactly the length drawn.
        READY_SHORT_STALLS: begin
          if (short_stall_left > 0) begin
            short_stall_left--;
            cir_tready = 1'b0;
          end else if (short_stall_gap > 0) begin
            short_stall_gap--;
            cir_tready = 1'b1;
          end else if ($urandom_range(7) == 0) begin
            short_stall_left = $urandom_range(1);
            short_stall_gap = 3 + $urandom_range(5);
            cir_tready = 1'b0;
          end else begin
            cir_tready = 1'b1;
          end
        end
        READY_STALL: begin
          if (stall_cir < 0 && cir_started > 0 && cir_lag >= stall_lag) begin
            stall_cir = cir_started;
            stall_left = stall_cycles;
          end
          if (stall_cir < 0 || stall_done) begin
            cir_tready = 1'b1;
          end else if (stall_left > 0) begin
            stall_left--;
            cir_tready = 1'b0;
          end else begin
            stall_phase = (stall_phase + 1) % stall_every;
            cir_tready = stall_phase == 0;
          end
          if (stall_cir >= 0 && cir_done >= stall_cir) begin
            stall_done = 1'b1;
            ready_mode = READY_RANDOM;
          end
        end
        default: cir_tready = 1'b1;
      endcase
    end
  end

  // loader framing as seen at the ports
  bit     frame_in_packet = 1'b0;
  bit     frame_discard = 1'b0;
  int     frame_beat = 0;
  int     frame_symbol = 0;
  int     frame_blocks = 1;
  longint frame_symbol_start = 0;
  int     cirs_owed = 0;
  int     cuts_seen = 0;
  int     strays_seen = 0;
  longint packet_end_cycle = 0;
  longint packet_first_cycles [$];
  longint tlast_cycles [$];
  longint ready_after_tlast [$];
  int     stream_cycles [$];

  // symbol timing
  bit     measure_armed = 1'b0;
  bit     measure_stream = 1'b0;
  longint measure_start = 0;
  longint measure_last_beat = 0;
  int     stream_block_cycles [$];

  function automatic void frame_reset();
    frame_in_packet = 1'b0;
    frame_discard = 1'b0;
    frame_beat = 0;
    frame_symbol = 0;
    measure_armed = 1'b0;
    cirs_owed = 0;
  endfunction

  function automatic void symbol_done();
    frame_beat = 0;
    frame_symbol++;
    if (frame_symbol >= frame_blocks) begin
      frame_in_packet = 1'b0;
      packet_end_cycle = cycle;
      cirs_owed++;
    end
  endfunction

  function automatic void frame_accept(input bit first, input bit last);
    if (first) begin
      if (cirs_owed != 0) begin
        fail("first beat of a packet accepted before the previous CIR's cir_tlast beat was accepted");
      end
      if (frame_in_packet) begin
        cuts_seen++;
      end
      packet_first_cycles.push_back(cycle);
      frame_in_packet = 1'b1;
      frame_discard = 1'b0;
      frame_beat = 0;
      frame_symbol = 0;
      if (packet_blocks.size() != 0) begin
        frame_blocks = packet_blocks.pop_front();
      end else begin
        fail("bench: no block count queued for a packet");
        frame_blocks = 1;
      end
    end else if (!frame_in_packet || frame_discard) begin
      if (!frame_in_packet && !frame_discard) begin
        strays_seen++;
      end
      if (frame_discard && last) begin
        frame_discard = 1'b0;
      end
      return;
    end

    if (frame_beat == 0) begin
      frame_symbol_start = cycle;
    end
    if (frame_beat == SYMBOL_BEATS - 1) begin
      if (last) begin
        measure_armed = 1'b1;
        measure_start = frame_symbol_start;
        measure_last_beat = cycle;
        measure_stream = frame_symbol + 1 >= frame_blocks;
      end else if (frame_symbol + 1 < frame_blocks) begin
        frame_discard = 1'b1;
      end
      symbol_done();
    end else if (last) begin
      symbol_done();
    end else begin
      frame_beat++;
    end
  endfunction

  function automatic void measure_end();
    int total;
    int transform;
    total = int'(cycle - measure_start);
    transform = int'(cycle - measure_last_beat);
    measure_armed = 1'b0;
    symbols_measured++;
    if (measure_stream && !cir_tvalid) begin
      fail("smp_ready rose after a packet's last symbol, expected cir_tvalid");
    end
    if (!measure_stream && (!smp_ready || cir_tvalid)) begin
      fail("cir_tvalid rose after a symbol that was not the packet's last");
    end
    if (transform < TRANSFORM_CYCLES_MIN) begin
      fail($sformatf("symbol finished %0d cycles after its last beat, fewer than the %0d busy cycles of its transforms",
                     transform, TRANSFORM_CYCLES_MIN));
    end
    if (transform > BLOCK_CYCLES_LIMIT - FULL_RATE_LOAD) begin
      fail($sformatf("symbol finished %0d cycles after its last beat", transform));
    end
    if (measure_last_beat - measure_start <= FULL_RATE_LOAD && total > BLOCK_CYCLES_LIMIT) begin
      fail($sformatf("block_cycles %0d above %0d", total, BLOCK_CYCLES_LIMIT));
    end
    if (total > worst_block_cycles) begin
      worst_block_cycles = total;
    end
    if (measure_stream) begin
      stream_block_cycles.push_back(total);
    end
  endfunction

  // CIR stream and interrupt state
  int          lag_errors = 0;
  bit          tlast_reported = 1'b0;
  bit          irq_expect_low = 1'b0;
  bit          irq_rises_with_stream = 1'b0;
  logic        prev_smp_ready = 1'b0;
  logic        prev_cir_valid = 1'b0;
  logic        prev_cir_ready = 1'b0;
  logic        prev_cir_last = 1'b0;
  logic [63:0] prev_cir_data = '0;
  longint      stream_start = 0;
  int          stream_stalled = 0;
  bit          gap_reported = 1'b0;
  int          stall_run = 0;
  int          stall_runs [4] = '{0, 0, 0, 0};
  int          first_beat_stalls = 0;
  int          rst_low_cycles = 0;
  longint      release_cycle = -1;
  longint      first_ready_after_release = -1;
  bit          offered_at_release = 1'b0;

  // outputs come from flip-flops, so each holds its value from just after one clock edge to the next
  logic [67:0] early_outputs = '0;
  bit          early_valid = 1'b0;
  logic [8:0]  early_ring_outputs = '0;
  bit          early_ring_valid = 1'b0;

  always @(posedge clk) begin
    #(drive_skew / 2.0);
    early_outputs = {smp_ready, cir_tvalid, cir_tlast, irq, cir_tdata};
    early_valid = rst_n;
  end

  always @(posedge ring_clk) begin
    #(RING_SKEW / 2.0);
    early_ring_outputs = {ring_out_valid, ring_out_data};
    early_ring_valid = ring_rst_n;
  end

  function automatic void compute_reset_state();
    frame_reset();
    stream_open = 1'b0;
    cir_lag = 0;
    cir_done_since_reset = 0;
    symbols_at_reset = symbols_measured;
    prev_smp_ready = 1'b0;
    prev_cir_valid = 1'b0;
    prev_cir_ready = 1'b0;
    expect_slot.delete();
    expect_index.delete();
    packet_blocks.delete();
  endfunction

  function automatic void cir_accept();
    logic [63:0] expected;
    int          slot;
    int          index;
    if (expect_slot.size() != 0) begin
      slot = expect_slot[0];
      index = expect_index[0];
      expected = (slot < 0) ? '0 : cir_words[slot][index * LAGS + cir_lag];
      checks++;
      if (slot != ANY_CIR && cir_tdata !== expected) begin
        if (lag_errors < 6) begin
          $display("  %s CIR %0d lag %0d: I %0d Q %0d, expected I %0d Q %0d", expect_name(slot), index, cir_lag,
                   $signed(cir_tdata[63:32]), $signed(cir_tdata[31:0]), $signed(expected[63:32]),
                   $signed(expected[31:0]));
        end
        lag_errors++;
      end
    end
    cir_beats++;
    cir_lag++;
    if (cir_lag == LAGS) begin
      if (expect_slot.size() != 0) begin
        if (lag_errors != 0) begin
          fail($sformatf("%s CIR %0d: %0d of %0d lags differ", expect_name(expect_slot[0]), expect_index[0],
                         lag_errors, LAGS));
        end
        void'(expect_slot.pop_front());
        void'(expect_index.pop_front());
      end
      if (cirs_owed > 0) begin
        cirs_owed--;
      end
      tlast_cycles.push_back(cycle);
      check(cycle - stream_start + 1 == LAGS + stream_stalled,
            $sformatf("CIR %0d took %0d cycles from cir_tvalid rising to its cir_tlast beat, with cir_tready low in %0d",
                      cir_done, cycle - stream_start + 1, stream_stalled));
      $display("CIR %0d: %0d beats in %0d cycles, cir_tready low in %0d", cir_done, LAGS, cycle - stream_start + 1,
               stream_stalled);
      stream_cycles.push_back(int'(cycle - stream_start + 1));
      cir_done++;
      cir_done_since_reset++;
      cir_lag = 0;
      stream_open = 1'b0;
    end
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      rst_low_cycles++;
      if (rst_low_cycles >= 3) begin
        if (smp_ready) fail("smp_ready high while rst_n is low");
        if (cir_tvalid) fail("cir_tvalid high while rst_n is low");
        if (irq) fail("irq high while rst_n is low");
      end
      compute_reset_state();
      while (ready_after_tlast.size() < tlast_cycles.size()) begin
        ready_after_tlast.push_back(NO_CYCLE);
      end
    end else begin
      if (rst_low_cycles != 0) begin
        release_cycle = cycle;
        first_ready_after_release = -1;
        offered_at_release = smp_valid;
      end
      rst_low_cycles = 0;

      if (early_valid && {smp_ready, cir_tvalid, cir_tlast, irq, cir_tdata} !== early_outputs) begin
        fail("an output on clk changed between clock edges");
      end

      // sample port
      if (smp_ready && prev_smp_ready) begin
        fail("smp_ready high in two consecutive cycles");
      end
      if (smp_ready && first_ready_after_release < 0) begin
        first_ready_after_release = cycle;
      end
      if (smp_ready && ready_after_tlast.size() < tlast_cycles.size()) begin
        ready_after_tlast.push_back(cycle);
      end
      if (measure_armed && cycle > measure_last_beat && (smp_ready || cir_tvalid)) begin
        measure_end();
      end
      if (smp_valid && smp_ready) begin
        void'(beat_queue.pop_front());
        beats_accepted++;
        frame_accept(smp_first, smp_last);
      end

      // CIR stream
      if (prev_cir_valid && !prev_cir_ready) begin
        if (!cir_tvalid) begin
          fail("cir_tvalid fell before its beat was accepted");
        end else if (cir_tdata !== prev_cir_data || cir_tlast !== prev_cir_last) begin
          fail("cir_tdata or cir_tlast changed while cir_tready was low");
        end
      end

      // a beat every cycle that cir_tready is high, and nothing right after cir_tlast
      if (prev_cir_valid && prev_cir_ready) begin
        if (stream_open && !cir_tvalid && !gap_reported) begin
          gap_reported = 1'b1;
          fail($sformatf("cir_tvalid low in the cycle after lag %0d was accepted", cir_lag - 1));
        end
        if (!stream_open && cir_tvalid) begin
          fail("cir_tvalid high in the cycle after the cir_tlast beat was accepted");
        end
      end

      if (cir_tvalid) begin
        if (!stream_open) begin
          stream_open = 1'b1;
          stream_start = cycle;
          stream_stalled = 0;
          stall_run = 0;
          gap_reported = 1'b0;
          if (!cir_tready) begin
            first_beat_stalls++;
          end
          cir_started++;
          lag_errors = 0;
          tlast_reported = 1'b0;
          if (expect_slot.size() == 0) fail("CIR stream started with no CIR expected");
          if (cirs_owed == 0) fail("CIR stream started without a completed packet");
          if (irq_rises_with_stream) begin
            irq_expect_low = 1'b0;
          end
        end
        if (cir_tlast !== (cir_lag == LAGS - 1) && !tlast_reported) begin
          tlast_reported = 1'b1;
          fail($sformatf("cir_tlast is %0b on lag %0d", cir_tlast, cir_lag));
        end
        if (!cir_tready) begin
          stream_stalled++;
          stall_run++;
        end else begin
          if (stall_run != 0) begin
            stall_runs[stall_run < 3 ? stall_run : 3]++;
            stall_run = 0;
          end
          cir_accept();
        end
      end

      // interrupt
      if (irq_expect_low && irq) begin
        fail("irq high with no enabled event set");
        irq_expect_low = 1'b0;
      end

      prev_smp_ready = smp_ready;
      prev_cir_valid = cir_tvalid;
      prev_cir_ready = cir_tready;
      prev_cir_last = cir_tlast;
      prev_cir_data = cir_tdata;
    end
  end

  // ring monitor
  int   ring_low_cycles = 0;
  int   ring_idle_run = 0;
  bit   ring_armed = 1'b0;
  bit   ring_pulse = 1'b0;
  logic ring_valid_prev = 1'b0;

  always @(negedge ring_rst_n) ring_pulse = 1'b1;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_cycles++;
      if (ring_low_cycles >= 3 && ring_out_valid) begin
        fail("ring_out_valid high while ring_rst_n is low");
      end
      ring_armed = 1'b0;
      ring_idle_run = 0;
    end else if (ring_pulse) begin
      ring_low_cycles = 0;
      ring_armed = 1'b0;
      ring_idle_run = 0;
    end else begin
      ring_low_cycles = 0;
      if (early_ring_valid && {ring_out_valid, ring_out_data} !== early_ring_outputs) begin
        fail("an output on ring_clk changed between clock edges");
      end
      if (ring_armed && ring_out_valid !== ring_valid_prev) begin
        fail("ring_out_valid does not repeat ring_in_valid one ring cycle later");
      end
      if (ring_in_valid) begin
        ring_idle_run = 0;
      end else if (ring_idle_run < 100) begin
        ring_idle_run++;
      end
      if (ring_idle_run >= 4) begin
        ring_armed = 1'b1;
      end
    end
    ring_pulse = 1'b0;
    ring_valid_prev = ring_in_valid;
  end

  // ring master, the only driver of ring_in outside the reset sequences
  localparam int RING_READ = 0;
  localparam int RING_WRITE = 1;
  localparam int RING_WRITE_IDLE = 2;
  localparam int RING_COMMIT = 3;
  localparam int RING_CLEAR = 4;
  localparam int RING_WAIT = 5;
  localparam int RING_POLL = 6;
  localparam int RING_EXCHANGE = 7;

  bit         ring_lock = 1'b0;
  bit         ring_pending = 1'b0;
  int         ring_kind = 0;
  logic [7:0] ring_address = '0;
  int         ring_count = 0;
  logic [7:0] ring_mask = '0;
  logic [7:0] ring_value = '0;
  logic [7:0] ring_data [$];
  logic [7:0] ring_result [$];
  string      ring_what = "";

  task automatic ring_acquire();
    while (ring_lock) begin
      @(posedge ring_clk);
    end
    ring_lock = 1'b1;
  endtask

  function automatic void ring_release();
    ring_lock = 1'b0;
  endfunction

  task automatic ring_call(input int kind, input logic [7:0] address, input int count, input logic [7:0] mask,
                           input logic [7:0] value, input logic [7:0] data [$], input string what,
                           output logic [7:0] result [$]);
    ring_acquire();
    ring_kind = kind;
    ring_address = address;
    ring_count = count;
    ring_mask = mask;
    ring_value = value;
    ring_data = data;
    ring_what = what;
    ring_pending = 1'b1;
    wait (!ring_pending);
    result = ring_result;
    ring_lock = 1'b0;
  endtask

  task automatic ring_frame(input logic [7:0] frame [$], output logic [7:0] reply [$]);
    int length;
    length = frame.size();
    reply = {};
    ring_tick();
    for (int index = 0; index <= length; index++) begin
      if (index < length) begin
        ring_in_valid = 1'b1;
        ring_in_data = frame[index];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'($urandom);
      end
      @(negedge ring_clk);
      if (index > 0) begin
        if (!ring_out_valid) begin
          fail($sformatf("ring byte %0d of a %0d-byte frame did not come back", index - 1, length));
        end
        reply.push_back(ring_out_data);
      end
      ring_tick();
    end
  endtask

  task automatic raw_exchange(input logic [7:0] frame [$], input logic [7:0] expected [$], input string what);
    logic [7:0] reply [$];
    ring_frame(frame, reply);
    checks++;
    if (reply.size() != expected.size()) begin
      fail($sformatf("%s: %0d bytes came back, expected %0d", what, reply.size(), expected.size()));
    end else begin
      foreach (expected[index]) begin
        if (reply[index] !== expected[index]) begin
          fail($sformatf("%s: byte %0d came back as %02x, expected %02x", what, index, reply[index],
                         expected[index]));
        end
      end
    end
  endtask

  task automatic raw_write(input logic [7:0] address, input logic [7:0] values [$]);
    logic [7:0] frame [$];
    logic [7:0] expected [$];
    frame.push_back(HEADER_WRITE);
    frame.push_back(address);
    expected.push_back(HEADER_WRITE | HEADER_DONE);
    expected.push_back(address);
    foreach (values[index]) begin
      frame.push_back(values[index]);
      expected.push_back(values[index]);
    end
    raw_exchange(frame, expected, $sformatf("write frame at %02x", address));
  endtask

  task automatic raw_read(input logic [7:0] address, input int count, output logic [7:0] values [$]);
    logic [7:0] frame [$];
    logic [7:0] reply [$];
    frame.push_back(8'h00);
    frame.push_back(address);
    repeat (count) frame.push_back(8'($urandom));
    ring_frame(frame, reply);
    values = {};
    checks++;
    if (reply.size() != count + 2) begin
      fail($sformatf("read frame at %02x: %0d bytes came back", address, reply.size()));
      repeat (count) values.push_back(8'h00);
    end else begin
      if (reply[0] !== HEADER_DONE) fail($sformatf("read frame at %02x: header came back as %02x", address, reply[0]));
      if (reply[1] !== address) fail($sformatf("read frame at %02x: address came back as %02x", address, reply[1]));
      for (int index = 0; index < count; index++) begin
        values.push_back(reply[index + 2]);
      end
    end
  endtask

  // reads address until the bits under mask equal value
  task automatic raw_poll(input logic [7:0] address, input logic [7:0] mask, input logic [7:0] value,
                          input int limit, output logic [7:0] last);
    logic [7:0] values [$];
    last = '0;
    for (int poll = 0; poll < limit; poll++) begin
      raw_read(address, 1, values);
      last = values[0];
      if ((last & mask) == value) begin
        return;
      end
    end
    fail($sformatf("%s: register %02x reads %02x after %0d reads", ring_what, address, last, limit));
  endtask

  task automatic raw_wait_transfer();
    logic [7:0] status;
    raw_poll(ADDR_STATUS, BUSY, 8'h00, POLL_LIMIT, status);
  endtask

  initial begin : ring_master
    logic [7:0] values [$];
    logic [7:0] status;
    forever begin
      wait (ring_pending);
      ring_result = {};
      case (ring_kind)
        RING_READ: raw_read(ring_address, ring_count, ring_result);
        RING_WRITE: raw_write(ring_address, ring_data);
        RING_WRITE_IDLE: begin
          raw_wait_transfer();
          raw_write(ring_address, ring_data);
        end
        RING_COMMIT: begin
          raw_wait_transfer();
          values = {COMMIT};
          raw_write(ADDR_CTRL, values);
          raw_wait_transfer();
          raw_read(ADDR_STATUS, 1, values);
          check((values[0] & WRITE_DROPPED) == 0, "WRITE_DROPPED set by a commit made with BUSY clear");
        end
        RING_CLEAR: begin
          raw_wait_transfer();
          raw_write(ADDR_IRQ_STATUS, ring_data);
          raw_wait_transfer();
        end
        RING_WAIT: raw_wait_transfer();
        RING_POLL: begin
          raw_poll(ring_address, ring_mask, ring_value, ring_count, status);
          ring_result.push_back(status);
        end
        RING_EXCHANGE: begin
          values = ring_data[ring_count:$];
          ring_data = ring_data[0:ring_count - 1];
          raw_exchange(ring_data, values, ring_what);
        end
        default: fail($sformatf("bench: unknown ring request %0d", ring_kind));
      endcase
      ring_pending = 1'b0;
    end
  end

  // register access
  logic [7:0] no_data [$];

  task automatic read_registers(input logic [7:0] address, input int count, output logic [7:0] values [$]);
    ring_call(RING_READ, address, count, 8'h00, 8'h00, no_data, "read", values);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [7:0] value);
    logic [7:0] values [$];
    ring_call(RING_READ, address, 1, 8'h00, 8'h00, no_data, "read", values);
    value = values[0];
  endtask

  task automatic write_registers(input logic [7:0] address, input logic [7:0] values [$]);
    logic [7:0] result [$];
    ring_call(RING_WRITE, address, 0, 8'h00, 8'h00, values, "write", result);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] values [$];
    logic [7:0] result [$];
    values.push_back(value);
    ring_call(RING_WRITE, address, 0, 8'h00, 8'h00, values, "write", result);
  endtask

  task automatic write_when_idle(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] values [$];
    logic [7:0] result [$];
    values.push_back(value);
    ring_call(RING_WRITE_IDLE, address, 0, 8'h00, 8'h00, values, "write after BUSY", result);
  endtask

  task automatic wait_transfer();
    logic [7:0] result [$];
    ring_call(RING_WAIT, 8'h00, 0, 8'h00, 8'h00, no_data, "BUSY", result);
  endtask

  task automatic commit_config();
    logic [7:0] result [$];
    ring_call(RING_COMMIT, 8'h00, 0, 8'h00, 8'h00, no_data, "BUSY around a commit", result);
  endtask

  task automatic clear_events(input logic [7:0] mask);
    logic [7:0] values [$];
    logic [7:0] result [$];
    values.push_back(mask);
    ring_call(RING_CLEAR, 8'h00, 0, 8'h00, 8'h00, values, "BUSY around a clear", result);
  endtask

  task automatic ring_exchange(input logic [7:0] frame [$], input logic [7:0] expected [$], input string what);
    logic [7:0] result [$];
    ring_call(RING_EXCHANGE, 8'h00, frame.size(), 8'h00, 8'h00, {frame, expected}, what, result);
  endtask

  task automatic poll_status(input logic [7:0] mask, input logic [7:0] value, input int limit, input string what,
                             output logic [7:0] status);
    logic [7:0] result [$];
    ring_call(RING_POLL, ADDR_STATUS, limit, mask, value, no_data, what, result);
    status = result[0];
  endtask

  task automatic poll_events(input logic [7:0] mask, input logic [7:0] value, input int limit, input string what,
                             output logic [7:0] events);
    logic [7:0] result [$];
    ring_call(RING_POLL, ADDR_IRQ_STATUS, limit, mask, value, no_data, what, result);
    events = result[0];
  endtask

  task automatic write_config(input int slot);
    logic [7:0] values [$];
    logic [7:0] result [$];
    for (int address = 'h05; address <= 'h12; address++) values.push_back(cfg_image[slot][address]);
    ring_call(RING_WRITE_IDLE, 8'h05, 0, 8'h00, 8'h00, values, "write after BUSY", result);
    values = {};
    for (int address = 'h20; address <= 'h3F; address++) values.push_back(cfg_image[slot][address]);
    ring_call(RING_WRITE_IDLE, ADDR_CODE, 0, 8'h00, 8'h00, values, "write after BUSY", result);
  endtask

  // bits that a cfg register keeps
  function automatic logic [7:0] kept_bits(input int address);
    case (address)
      'h04, 'h06: return 8'h3F;
      'h08, 'h0B: return 8'h7F;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic logic [7:0] reset_value(input int address);
    case (address)
      'h05: return 8'h01;
      'h08: return 8'h20;
      default: return 8'h00;
    endcase
  endfunction

  task automatic check_config_registers(input int slot, input bit reset_values, input string what);
    logic [7:0] values [$];
    logic [7:0] expected;
    read_registers(ADDR_IRQ_ENABLE, 15, values);
    for (int address = 'h04; address <= 'h12; address++) begin
      expected = reset_values ? reset_value(address) : cfg_image[slot][address];
      check_byte(values[address - 'h04], expected, kept_bits(address), $sformatf("%s: register %02x", what, address));
    end
    read_registers(ADDR_CODE, 32, values);
    for (int address = 'h20; address <= 'h3F; address++) begin
      expected = reset_values ? 8'h00 : cfg_image[slot][address];
      if (address == 'h3F) begin
        expected[7:6] = 2'b00;
      end
      check_byte(values[address - 'h20], expected, 8'hFF, $sformatf("%s: register %02x", what, address));
    end
  endtask

  // resets
  task automatic assert_compute_reset();
    clk_tick();
    rst_n = 1'b0;
  endtask

  task automatic release_compute_reset();
    clk_tick();
    rst_n = 1'b1;
  endtask

  // waits until the compute domain has its configuration after rst_n
  task automatic await_compute_ready();
    logic [7:0] status;
    ring_wait(20);
    poll_status(BUSY | NEED_CONFIG | COMPUTE_RESET, 8'h00, POLL_LIMIT, "compute domain back from reset", status);
  endtask

  task automatic start_up(input bit hold_compute);
    logic [7:0] value;
    ring_wait(4);
    ring_rst_n = 1'b1;
    ring_wait(6);
    if (!hold_compute) begin
      release_compute_reset();
      await_compute_ready();
    end
    read_register(ADDR_ID, value);
    check_byte(value, ID_VALUE, 8'hFF, "ID");
  endtask

  task automatic configure_case(input int slot);
    clear_events(ALL_EVENTS);
    write_when_idle(ADDR_IRQ_ENABLE, cfg_image[slot][ADDR_IRQ_ENABLE]);
    write_config(slot);
    commit_config();
  endtask

  // waits for the stream to drain, failing if nothing moves for a long time
  task automatic wait_quiet(input int cirs);
    longint last_progress;
    longint seen_beats;
    longint seen_lags;
    seen_beats = beats_accepted;
    seen_lags = cir_beats;
    last_progress = cycle;
    while (cir_done < cirs || beat_queue.size() != 0) begin
      clk_tick();
      if (beats_accepted != seen_beats || cir_beats != seen_lags) begin
        seen_beats = beats_accepted;
        seen_lags = cir_beats;
        last_progress = cycle;
      end else if (cycle - last_progress > STALL_LIMIT) begin
        give_up($sformatf("stalled: %0d beats queued, %0d of %0d CIRs done, smp_ready %0b, cir_tvalid %0b",
                       beat_queue.size(), cir_done, cirs, smp_ready, cir_tvalid));
      end
    end
    clk_wait(32);
  endtask

  task automatic wait_accepted(input longint count);
    longint deadline;
    deadline = cycle + STALL_LIMIT;
    while (beats_accepted < count) begin
      clk_tick();
      if (cycle > deadline) begin
        give_up($sformatf("stalled waiting for beat %0d", count));
      end
    end
  endtask

  task automatic wait_stream_lag(input int cir, input int lag);
    longint deadline;
    deadline = cycle + 4 * STALL_LIMIT;
    while (!(cir_started > cir && (cir_lag >= lag || cir_done > cir))) begin
      clk_tick();
      if (cycle > deadline) begin
        give_up($sformatf("stalled waiting for lag %0d of CIR %0d", lag, cir));
      end
    end
  endtask

  // counts and events against the case summary
  task automatic check_summary(input int slot, input int repeats, input bit config_applied_known,
                               input bit compare_framing);
    logic [7:0]  counts [$];
    logic [7:0]  events;
    logic [7:0]  expected;
    logic [7:0]  mask;
    longint      sat_fft;
    longint      sat_cir;
    longint      drops;
    string       name;
    name = slot_case[slot];
    ring_wait(16);
    sat_fft = longint'(sum_words[slot][2]) * repeats;
    sat_cir = longint'(sum_words[slot][3]) * repeats;
    drops = longint'(sum_words[slot][4]) * repeats;
    if (sat_fft > 65535) sat_fft = 65535;
    if (sat_cir > 65535) sat_cir = 65535;
    if (drops > 255) drops = 255;
    read_registers(ADDR_SAT_COUNT_FFT, 7, counts);
    check({counts[1], counts[0]} == 16'(sat_fft),
          $sformatf("%s: SAT_COUNT_FFT %0d, expected %0d", name, {counts[1], counts[0]}, sat_fft));
    check({counts[3], counts[2]} == 16'(sat_cir),
          $sformatf("%s: SAT_COUNT_CIR %0d, expected %0d", name, {counts[3], counts[2]}, sat_cir));
    check(counts[4] == 8'(drops), $sformatf("%s: DROP_COUNT %0d, expected %0d", name, counts[4], drops));
    // A case that accumulates no symbol leaves LAST_EXPONENT as the one before had it, unless nothing did since
    // reset.
    if (symbols_measured > symbols_at_case || symbols_measured == symbols_at_reset) begin
      check_byte(counts[5], 8'(sum_words[slot][5]), 8'h3F, $sformatf("%s: LAST_EXPONENT", name));
    end
    check_byte(counts[6], 8'(cir_done_since_reset), 8'hFF, $sformatf("%s: PACKET_COUNT", name));
    expected = CONFIG_APPLIED;
    if (cir_total[slot] != 0) expected |= CIR_READY;
    if (drops != 0) expected |= SYMBOL_DROPPED;
    if (sat_fft != 0 || sat_cir != 0) expected |= SATURATION;
    if (sum_words[slot][6] != 0) expected |= PACKET_CUT;
    if (sum_words[slot][7] != 0) expected |= STRAY_BEAT;
    mask = config_applied_known ? ALL_EVENTS : ALL_EVENTS & ~CONFIG_APPLIED;
    read_register(ADDR_IRQ_STATUS, events);
    check_byte(events, expected, mask, $sformatf("%s: IRQ_STATUS", name));
    if (compare_framing && (cuts_seen != sum_words[slot][6] || strays_seen != sum_words[slot][7])) begin
      $display("note: the bench saw %0d cut packets and %0d stray beats, the summary gives %0d and %0d",
               cuts_seen, strays_seen, sum_words[slot][6], sum_words[slot][7]);
    end
  endtask

  // tests

  function automatic string case_name(input string default_name);
    return (case_override != "") ? case_override : default_name;
  endfunction

  task automatic test_cases(input string names [$], input int gaps, input int mode, input int percent);
    if (case_override != "") begin
      names = {case_override};
    end
    start_up(1'b0);
    gap_percent = gaps;
    ready_mode = mode;
    ready_percent = percent;
    foreach (names[index]) begin
      load_case(0, names[index]);
      cuts_seen = 0;
      strays_seen = 0;
      symbols_at_case = symbols_measured;
      configure_case(0);
      play_case(0, 0);
      wait_quiet(cir_done + cir_total[0]);
      check_summary(0, 1, 1'b1, 1'b1);
    end
  endtask

  // one symbol of a case, with smp_first and smp_last as given
  task automatic queue_symbol(input int slot, input int symbol, input bit first, input bit last, input int blocks);
    logic [129:0] beat;
    for (int index = 0; index < SYMBOL_BEATS; index++) begin
      beat = smp_beats[slot][symbol * SYMBOL_BEATS + index];
      beat[129] = first && index == 0;
      beat[128] = last && index == SYMBOL_BEATS - 1;
      beat_queue.push_back(beat);
    end
    if (first) begin
      packet_blocks.push_back(blocks);
    end
  endtask

  task automatic queue_beat(input bit first, input bit last, input int blocks);
    beat_queue.push_back({first, last, $urandom, $urandom, $urandom, $urandom});
    if (first) begin
      packet_blocks.push_back(blocks);
    end
  endtask

  // Waits until the beat that completes a packet is accepted and CIR number cir starts streaming, and gives the
  // cycles from that beat to cir_tvalid rising, or -1 if cir_tvalid is still low limit cycles later.
  task automatic stream_delay(input longint beats, input int cir, input int limit, output int delay);
    wait_accepted(beats);
    for (int count = 0; count < limit && cir_started <= cir; count++) begin
      clk_tick();
    end
    delay = (cir_started > cir) ? int'(stream_start - packet_end_cycle) : -1;
  endtask

  task automatic check_framing(input logic [7:0] drops, input logic [7:0] set, input logic [7:0] clear,
                               input string what);
    logic [7:0] values [$];
    logic [7:0] events;
    ring_wait(16);
    read_registers(ADDR_DROP_COUNT, 1, values);
    check_byte(values[0], drops, 8'hFF, $sformatf("%s: DROP_COUNT", what));
    read_register(ADDR_IRQ_STATUS, events);
    check_byte(events, set, set | clear, $sformatf("%s: IRQ_STATUS", what));
  endtask

  function automatic void check_missing_last_delay(input int delay, input int expected);
    checks++;
    if (delay < 0) begin
      fail("cir_tvalid still low after the 127th beat of a last symbol without smp_last");
    end else if (delay != expected) begin
      fail($sformatf("cir_tvalid rose %0d cycles after the 127th beat of a last symbol without smp_last, expected %0d",
                     delay, expected));
    end
  endfunction

  // A packet's last symbol without smp_last is dropped at its 127th beat and completes the packet. Scaling's
  // packets are single symbols, so with two symbols a packet and the second dropped, the CIR is that of the first.
  task automatic test_missing_last();
    localparam int BLOCKS = 2;
    localparam int STREAM_LIMIT = 64;
    int     early_delay;
    int     delay;
    int     cirs;
    longint beats;
    load_case(1, "scaling");
    check(cir_total[1] >= 8 && beat_total[1] == cir_total[1] * SYMBOL_BEATS && blocks_of(1) == 1,
          "bench: scaling must hold single-symbol packets");
    cfg_image[1][ADDR_BLOCK_COUNT] = 8'(BLOCKS);
    configure_case(1);

    // first symbols without smp_last, discarded up to the next smp_last or cut by smp_first
    cirs = cir_done;
    beats = beats_accepted;
    expect_slot.push_back(ZERO_CIR);
    expect_index.push_back(0);
    queue_symbol(1, 6, 1'b1, 1'b0, BLOCKS);
    queue_beat(1'b0, 1'b0, BLOCKS);
    queue_beat(1'b0, 1'b1, BLOCKS);
    queue_beat(1'b0, 1'b1, BLOCKS);
    stream_delay(beats + SYMBOL_BEATS + 3, cirs, STREAM_LIMIT, early_delay);
    check(early_delay >= 0, "no CIR after a packet whose last symbol had an early smp_last");
    expect_slot.push_back(ZERO_CIR);
    expect_index.push_back(0);
    queue_symbol(1, 7, 1'b1, 1'b0, BLOCKS);
    queue_beat(1'b0, 1'b0, BLOCKS);
    queue_beat(1'b1, 1'b1, BLOCKS);
    queue_beat(1'b0, 1'b1, BLOCKS);
    wait_quiet(cirs + 2);
    check_framing(8'd5, SYMBOL_DROPPED | PACKET_CUT | CIR_READY, STRAY_BEAT, "first symbols without smp_last");
    $display("cir_tvalid rose %0d cycles after an early smp_last ended a packet", early_delay);

    // A last symbol without smp_last with the next packet's first beat right after it, and that packet's own last
    // symbol without smp_last and no beat after it. Each CIR is that of the packet's first symbol.
    clear_events(ALL_EVENTS);
    cirs = cir_done;
    beats = beats_accepted;
    for (int packet = 0; packet < 2; packet++) begin
      expect_slot.push_back(1);
      expect_index.push_back(2 * packet);
      queue_symbol(1, 2 * packet, 1'b1, 1'b1, BLOCKS);
      queue_symbol(1, 2 * packet + 1, 1'b0, 1'b0, BLOCKS);
    end
    for (int packet = 0; packet < 2; packet++) begin
      stream_delay(beats + (2 * packet + 2) * SYMBOL_BEATS, cirs + packet, STREAM_LIMIT, delay);
      check_missing_last_delay(delay, early_delay);
    end
    if (delay < 0) begin
      // a smp_last ends a discard that the block may have begun, so that the checks below still run
      queue_beat(1'b0, 1'b1, BLOCKS);
    end
    wait_quiet(cirs + 2);
    check_framing(8'd2, SYMBOL_DROPPED | CIR_READY, PACKET_CUT | STRAY_BEAT, "last symbols without smp_last");

    // beats after the last of them are outside a packet
    queue_beat(1'b0, 1'b0, BLOCKS);
    queue_beat(1'b0, 1'b1, BLOCKS);
    wait_quiet(cir_done);
    check_framing(8'd2, STRAY_BEAT, PACKET_CUT, "beats after a packet completed at a 127th beat");
  endtask

  // a long cir_tready stall holds the next packet off
  task automatic test_backpressure();
    load_case(0, case_name("short"));
    start_up(1'b0);
    configure_case(0);
    ready_mode = READY_STALL;
    ready_percent = 50;
    play_case(0, 0);
    play_case(0, 0);
    wait_quiet(2 * cir_total[0]);
    check(stall_done, "the cir_tready stall never happened");
    check(packet_first_cycles.size() > cir_total[0] && tlast_cycles.size() >= cir_total[0],
          "bench: packets of the second copy were not seen");
    if (packet_first_cycles.size() > cir_total[0] && tlast_cycles.size() >= cir_total[0]) begin
      check(packet_first_cycles[cir_total[0]] > tlast_cycles[cir_total[0] - 1],
            "second copy's first beat accepted before the stalled CIR's cir_tlast beat");
      $display("stalled CIR ended in cycle %0d, next packet began in cycle %0d",
               tlast_cycles[cir_total[0] - 1], packet_first_cycles[cir_total[0]]);
    end
    check_summary(0, 2, 1'b1, 1'b0);
  endtask

  // Short cir_tready patterns, one CIR each, with the packets queued back to back. The case in slot 0 is
  // configured and its earlier copies have streamed.
  task automatic test_stream_patterns(input int copies_before);
    int     modes [$];
    int     first_cir;
    int     first_packet;
    int     packets;
    int     cir;
    int     first_low_before;
    int     runs_before [4];
    longint deadline;
    modes = {READY_FIRST_LOW, READY_TOGGLE, READY_SHORT_STALLS, READY_ALWAYS};
    check(cir_total[0] == 1, "bench: the stream patterns need a case of one CIR");
    first_cir = cir_done;
    first_packet = packet_first_cycles.size();
    packets = packets_in(0);
    foreach (modes[index]) play_case(0, 0);

    foreach (modes[index]) begin
      first_low_before = first_beat_stalls;
      runs_before = stall_runs;
      ready_mode = modes[index];
      deadline = cycle + 2 * STALL_LIMIT;
      while (cir_done <= first_cir + index) begin
        clk_tick();
        if (cycle > deadline) begin
          give_up($sformatf("stalled waiting for the CIR of cir_tready pattern %0d", index));
          return;
        end
      end
      cir = first_cir + index;
      case (modes[index])
        READY_FIRST_LOW: begin
          check(first_beat_stalls == first_low_before + 1,
                "bench: cir_tready was not low in the cycle the first beat became valid");
          check(stream_cycles[cir] == LAGS + 1,
                $sformatf("CIR %0d took %0d cycles with cir_tready low for its first beat's first cycle", cir,
                          stream_cycles[cir]));
        end
        READY_TOGGLE: begin
          check(stream_cycles[cir] == 2 * LAGS - 1 || stream_cycles[cir] == 2 * LAGS,
                $sformatf("CIR %0d took %0d cycles with cir_tready toggling", cir, stream_cycles[cir]));
        end
        READY_SHORT_STALLS: begin
          $display("stalls of one cycle %0d, of two %0d", stall_runs[1] - runs_before[1],
                   stall_runs[2] - runs_before[2]);
          check(stall_runs[1] - runs_before[1] >= 8 && stall_runs[2] - runs_before[2] >= 8,
                "bench: too few stalls of one and two cycles at the port");
          check(stall_runs[3] == runs_before[3], "bench: a stall longer than two cycles in the short-stall pattern");
        end
        default: begin
          check(stream_cycles[cir] == LAGS,
                $sformatf("CIR %0d took %0d cycles with cir_tready high throughout", cir, stream_cycles[cir]));
        end
      endcase
    end
    ready_mode = READY_ALWAYS;
    wait_quiet(cir_done);

    // each next packet was offered while the CIR before it streamed
    for (int index = 0; index + 1 < modes.size(); index++) begin
      check_setup_gap(first_packet + (index + 1) * packets, first_cir + index, RESUME_CYCLES);
    end
    check_summary(0, copies_before + modes.size(), 1'b1, 1'b0);
  endtask

  // A configuration pending at the end of a CIR is taken when its cir_tlast beat is accepted, so smp_ready rises
  // exactly SETUP_CYCLES later, and RESUME_CYCLES later with none. The next packet's first beat is offered by
  // then and is accepted in that cycle.
  function automatic void check_setup_gap(input int packet, input int cir, input int expected = SETUP_CYCLES);
    longint setup;
    if (packet >= packet_first_cycles.size() || cir >= ready_after_tlast.size()) begin
      fail($sformatf("bench: packet %0d or smp_ready after CIR %0d not seen", packet, cir));
    end else if (ready_after_tlast[cir] == NO_CYCLE) begin
      fail($sformatf("bench: rst_n fell between CIR %0d and smp_ready", cir));
    end else begin
      setup = ready_after_tlast[cir] - tlast_cycles[cir];
      check(setup == expected,
            $sformatf("smp_ready rose %0d cycles after the cir_tlast beat of CIR %0d, expected %0d%s", setup, cir,
                      expected, expected == SETUP_CYCLES ? " for the code setup" : " with no configuration pending"));
      check(packet_first_cycles[packet] == ready_after_tlast[cir],
            $sformatf("packet %0d began %0d cycles after smp_ready rose with its first beat offered", packet,
                      packet_first_cycles[packet] - ready_after_tlast[cir]));
    end
  endfunction

  // reads CIR_READY set after every stream start, then clears it
  int cir_ready_handled = 0;
  bit keeper_busy = 1'b0;

  task automatic cir_ready_keeper();
    logic [7:0] events;
    forever begin
      wait (cir_started > cir_ready_handled);
      keeper_busy = 1'b1;
      cir_ready_handled++;
      clk_wait(4);
      check(irq === 1'b1, $sformatf("irq low 4 cycles after CIR %0d started streaming", cir_ready_handled - 1));
      poll_events(CIR_READY, CIR_READY, 12, $sformatf("CIR_READY after CIR %0d started streaming", cir_ready_handled - 1),
                  events);
      clear_events(CIR_READY);
      check(irq === 1'b0, "irq still high after CIR_READY was cleared");
      irq_expect_low = 1'b1;
      keeper_busy = 1'b0;
    end
  endtask

  task automatic test_commit();
    logic [7:0] status;
    logic [7:0] value;
    logic [7:0] events;
    int         short_cirs;
    int         code_cirs;
    longint     base;
    load_case(0, "short");
    load_case(1, "code2");
    short_cirs = cir_total[0];
    code_cirs = cir_total[1];

    // commit while the compute domain is held in reset
    start_up(1'b1);
    poll_status(COMPUTE_RESET | BUSY, COMPUTE_RESET, 20, "COMPUTE_RESET while rst_n is low", status);
    write_config(0);
    write_when_idle(ADDR_IRQ_ENABLE, CIR_READY);
    write_register(ADDR_CTRL, COMMIT);
    read_register(ADDR_STATUS, status);
    check((status & BUSY) != 0, "BUSY clear after a commit with the compute domain in reset");
    write_register(ADDR_CTRL, COMMIT);
    read_register(ADDR_STATUS, status);
    check((status & WRITE_DROPPED) != 0, "WRITE_DROPPED clear after a second commit while BUSY");
    write_register(ADDR_BLOCK_COUNT, ~cfg_image[0][ADDR_BLOCK_COUNT]);
    read_register(ADDR_BLOCK_COUNT, value);
    check_byte(value, cfg_image[0][ADDR_BLOCK_COUNT], 8'hFF, "BLOCK_COUNT written while BUSY");
    release_compute_reset();
    wait_transfer();
    poll_status(COMPUTE_RESET | WRITE_DROPPED, WRITE_DROPPED, 20, "COMPUTE_RESET after rst_n release", status);
    write_register(ADDR_STATUS, WRITE_DROPPED);
    poll_status(WRITE_DROPPED, 8'h00, 4, "WRITE_DROPPED after its clear", status);
    await_compute_ready();
    clear_events(ALL_EVENTS);
    irq_expect_low = 1'b1;
    irq_rises_with_stream = 1'b1;
    fork
      cir_ready_keeper();
    join_none

    // packet 1 (short): a ring write and a commit during it apply to packet 2
    play_case(0, 0);
    wait_accepted(last_packet_start(0) + 1);
    write_config(1);
    commit_config();
    check(cir_started == 0, "bench: the commit came after packet 1 had ended");
    poll_status(CONFIG_PENDING, CONFIG_PENDING, 12, "CONFIG_PENDING after a commit during a packet", status);
    play_case(1, 1);
    wait (measure_armed);
    clk_wait(1200);
    read_register(ADDR_STATUS, status);
    check((status & ENGINE_ACTIVE) != 0, "ENGINE_ACTIVE clear while a symbol is transformed");

    // packet 2 (code2): of two commits during it the later one (short) applies to packet 3, and a ring write
    // after them changes nothing
    base = beat_total[0];
    wait_accepted(base + last_packet_start(1) + 1);
    commit_config();
    write_config(0);
    commit_config();
    write_config(1);
    check(cir_started == short_cirs, "bench: the commits came after packet 2 had ended");
    play_case(0, 0);
    wait_quiet(2 * short_cirs + code_cirs);
    wait (cir_ready_handled == cir_started && !keeper_busy);
    ring_wait(20);
    check_setup_gap(packets_in(0), short_cirs - 1);
    check_setup_gap(packets_in(0) + packets_in(1), short_cirs + code_cirs - 1);

    // IRQ_ENABLE against a set event
    queue_stray_beats(2);
    wait_quiet(cir_done);
    poll_events(STRAY_BEAT, STRAY_BEAT, 12, "STRAY_BEAT after stray beats", events);
    check(irq === 1'b0, "irq high for an event that is not enabled");
    write_when_idle(ADDR_IRQ_ENABLE, STRAY_BEAT | CIR_READY);
    irq_expect_low = 1'b0;
    clear_events(PACKET_CUT);
    clk_wait(4);
    check(irq === 1'b1, "irq low with STRAY_BEAT set and enabled");
    clear_events(STRAY_BEAT);
    clk_wait(4);
    check(irq === 1'b0, "irq high after STRAY_BEAT was cleared");
    irq_expect_low = 1'b1;
    poll_events(ALL_EVENTS & ~CONFIG_APPLIED, 8'h00, 12, "IRQ_STATUS after the clears", events);
    poll_status(8'hFF, 8'h00, 12, "STATUS when idle", status);
    read_register(ADDR_PACKET_COUNT, value);
    check_byte(value, 8'(cir_done_since_reset), 8'hFF, "PACKET_COUNT");
  endtask

  // A commit taken at the sixth ring edge after the release answers the request for a full transfer. The next
  // snapshot still shows NEED_CONFIG, and the STATUS read holds it in the stage until just after BUSY falls, where
  // it must be dropped rather than start a second transfer and a second code setup.
  task automatic release_into_commit();
    logic [7:0] values [$];
    longint     released;
    ring_acquire();
    release_after_ring_edge(released);
    ring_wait(2);
    values = {COMMIT};
    raw_write(ADDR_CTRL, values);
    raw_read(ADDR_STATUS, 1, values);
    check((values[0] & (BUSY | WRITE_DROPPED | NEED_CONFIG)) == (BUSY | NEED_CONFIG),
          $sformatf("bench: STATUS reads %02x behind the commit after rst_n release, expected BUSY and NEED_CONFIG",
                    values[0]));
    ring_release();
  endtask

  // rst_n alone, in a symbol and in a CIR stream
  task automatic test_reset_compute();
    int setup_limit;
    logic [7:0] status;
    logic [7:0] events;
    logic [7:0] values [$];
    int         remainder;
    int         cirs;
    load_case(0, case_name("short"));
    start_up(1'b0);
    configure_case(0);

    // packet cut in its first symbol
    queue_beats(0, 0, 0, beat_total[0]);
    wait_accepted(60);
    assert_compute_reset();
    beat_queue.delete();
    remainder = 60;
    while (remainder < beat_total[0] && remainder < 60 + 2 * SYMBOL_BEATS && !smp_beats[0][remainder][129]) begin
      remainder++;
    end
    queue_beats(0, 0, 60, remainder - 60);
    poll_status(COMPUTE_RESET, COMPUTE_RESET, 20, "COMPUTE_RESET while rst_n is low", status);
    ring_wait(4);
    release_into_commit();
    wait_quiet(0);
    check(offered_at_release, "bench: no beat offered in the first cycle after rst_n release");
    check(first_ready_after_release - release_cycle >= SETUP_CYCLES_MIN,
          $sformatf("smp_ready rose %0d cycles after rst_n release, before a code setup could finish",
                    first_ready_after_release - release_cycle));
    setup_limit = SETUP_CYCLES + int'($ceil(RELEASE_TRANSFER_RING_CYCLES * RING_PERIOD / clk_period));
    check(first_ready_after_release - release_cycle <= setup_limit,
          $sformatf("smp_ready rose %0d cycles after rst_n release, after one transfer and one code setup (%0d)",
                    first_ready_after_release - release_cycle, setup_limit));
    $display("smp_ready first rose %0d cycles after rst_n release", first_ready_after_release - release_cycle);
    await_compute_ready();
    poll_events(STRAY_BEAT, STRAY_BEAT, 12, "STRAY_BEAT after beats without smp_first", events);
    check((events & CIR_READY) == 0, "CIR_READY set after rst_n with no CIR streamed");
    check_config_registers(0, 1'b0, "ring register after rst_n");

    // clean packet
    play_case(0, 0);
    wait_quiet(cir_total[0]);

    // packet cut in its CIR stream
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    cirs = cir_done;
    play_case(0, 0);
    wait_stream_lag(cirs, 200);
    assert_compute_reset();
    beat_queue.delete();
    check(cir_done == cirs, "bench: the CIR ended before rst_n");
    clk_wait(40);
    poll_status(COMPUTE_RESET, COMPUTE_RESET, 20, "COMPUTE_RESET while rst_n is low", status);
    release_compute_reset();
    await_compute_ready();
    ring_wait(16);
    read_registers(ADDR_SAT_COUNT_FFT, 7, values);
    foreach (values[index]) begin
      if (index != 5) begin
        check_byte(values[index], 8'h00, 8'hFF, $sformatf("register %02x after rst_n", 'h40 + index));
      end
    end
    read_register(ADDR_IRQ_STATUS, events);
    check_byte(events, 8'h00, ALL_EVENTS & ~CONFIG_APPLIED, "IRQ_STATUS after rst_n");
    check_config_registers(0, 1'b0, "ring register after rst_n");

    // clean packet
    ready_mode = READY_ALWAYS;
    play_case(0, 0);
    wait_quiet(cir_done + cir_total[0]);
    check_summary(0, 1, 1'b0, 1'b0);
  endtask

  // ring_rst_n alone, in a frame, at a frame start and in a commit
  task automatic ring_reset_in_frame();
    logic [7:0] frame [$];
    frame.push_back(HEADER_WRITE);
    frame.push_back(ADDR_CODE);
    for (int index = 0; index < 32; index++) frame.push_back(8'h81 + 8'(index));
    ring_acquire();
    ring_tick();
    foreach (frame[index]) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
      if (index == 10) ring_rst_n = 1'b0;
      if (index == 14) ring_rst_n = 1'b1;
      @(negedge ring_clk);
      if (index >= 10 && ring_out_valid) begin
        fail($sformatf("ring byte %0d forwarded after ring_rst_n cut its frame", index - 1));
      end
      ring_tick();
    end
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    check(!ring_out_valid, "tail of a frame cut by ring_rst_n was forwarded");
    ring_wait(6);
    ring_release();
  endtask

  // Any tail of this frame taken as a header would either write a register away from its reset value or be
  // forwarded, so a node that parses it shows at the ports.
  task automatic ring_reset_then_frame();
    logic [7:0] frame [$];
    frame = {8'h80, 8'h05, 8'h80, 8'h05, 8'h80, 8'h06, 8'h2A, 8'h80, 8'h04, 8'h15, 8'hC4};
    ring_acquire();
    ring_tick();
    ring_rst_n = 1'b0;
    ring_wait(3);
    foreach (frame[index]) begin
      if (index == 0) ring_rst_n = 1'b1;
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
      @(negedge ring_clk);
      if (ring_out_valid) fail("ring_out_valid high for a frame that began in the first cycle after ring_rst_n");
      ring_tick();
    end
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    check(!ring_out_valid, "ring_out_valid high for a frame that began in the first cycle after ring_rst_n");
    ring_wait(6);
    ring_release();
  endtask

  // commit frame whose last byte is taken at the ring edge this task returns after
  task automatic send_commit_frame();
    logic [7:0] frame [$];
    frame = {HEADER_WRITE, ADDR_CTRL, COMMIT};
    raw_wait_transfer();
    ring_tick();
    foreach (frame[index]) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
      if (index + 1 < frame.size()) begin
        ring_tick();
      end
    end
    @(posedge ring_clk);
  endtask

  // ends the commit frame and waits until offset ns after the edge that took its last byte
  task automatic wait_after_commit(input real offset);
    if (offset > RING_SKEW) begin
      #(RING_SKEW);
      ring_in_valid = 1'b0;
      #(offset - RING_SKEW);
    end else begin
      #(offset);
    end
    ring_in_valid = 1'b0;
  endtask

  // ring_rst_n falls offset ns after the edge that takes the commit byte
  task automatic ring_reset_in_commit(input real offset);
    ring_acquire();
    send_commit_frame();
    wait_after_commit(offset);
    ring_rst_n = 1'b0;
    ring_wait(3);
    ring_rst_n = 1'b1;
    ring_wait(6);
    ring_release();
  endtask

  task automatic pulse_ring_reset();
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b0;
    ring_wait(3);
    ring_rst_n = 1'b1;
    ring_wait(6);
  endtask

  task automatic test_reset_ring();
    logic [7:0] status;
    logic [7:0] events;
    logic [7:0] value;
    load_case(0, case_name("short"));
    load_case(1, "code2");
    start_up(1'b0);
    configure_case(0);
    ready_mode = READY_RANDOM;
    ready_percent = 70;

    // packet 1 runs through four ring resets, the last two cutting commits of code2
    play_case(0, 0);
    wait_accepted(1);
    clear_events(ALL_EVENTS);
    ring_reset_in_frame();
    check_config_registers(0, 1'b1, "register after ring_rst_n");
    read_register(ADDR_ID, value);
    check_byte(value, ID_VALUE, 8'hFF, "ID after ring_rst_n");
    ring_reset_then_frame();
    check_config_registers(0, 1'b1, "register after a frame dropped at ring_rst_n release");
    write_when_idle(ADDR_BLOCK_COUNT, 8'h5A);
    read_register(ADDR_BLOCK_COUNT, value);
    check_byte(value, 8'h5A, 8'hFF, "BLOCK_COUNT written after ring_rst_n");
    write_config(1);
    ring_reset_in_commit(RING_SKEW);
    check_config_registers(0, 1'b1, "register after ring_rst_n in a commit");

    // At 18 ns the compute side has already seen the request, but it copies the registers after the reset has
    // cleared them. Only the check three cycles after the copy keeps these reset values out of packet 2.
    write_config(1);
    ring_reset_in_commit(18.0);
    check(cir_started == 0, "bench: packet 1 ended before the ring resets");
    check_config_registers(0, 1'b1, "register after ring_rst_n in a commit");
    wait_quiet(cir_total[0]);
    ring_wait(16);
    read_register(ADDR_STATUS, status);
    check_byte(status, 8'h00, BUSY | WRITE_DROPPED | CONFIG_PENDING | ENGINE_ACTIVE,
               "STATUS after a commit cut by ring_rst_n");
    read_register(ADDR_IRQ_STATUS, events);
    check((events & CONFIG_APPLIED) == 0, "CONFIG_APPLIED set by a commit cut by ring_rst_n");
    check((events & CIR_READY) != 0, "CIR_READY clear after a CIR");

    // packet 2 still runs on short, and a commit of code2 during it stays pending through a ring reset
    play_case(0, 0);
    wait_accepted(beat_total[0] + last_packet_start(0) + 1);
    write_config(1);
    commit_config();
    ring_acquire();
    pulse_ring_reset();
    ring_release();
    check(cir_started == cir_total[0], "bench: packet 2 ended before the ring reset");
    play_case(1, 1);
    wait_quiet(2 * cir_total[0] + cir_total[1]);
    check_setup_gap(2 * packets_in(0), 2 * cir_total[0] - 1);
    ring_wait(16);
    read_register(ADDR_PACKET_COUNT, value);
    check_byte(value, 8'(cir_done_since_reset), 8'hFF, "PACKET_COUNT after ring_rst_n");

    // a later commit goes through
    write_config(0);
    commit_config();
    poll_events(CONFIG_APPLIED, CONFIG_APPLIED, 150, "CONFIG_APPLIED after a commit while idle", events);
  endtask

  // A packet of short symbols, all dropped, streams a zero CIR after the active BLOCK_COUNT of them, so it shows
  // which configuration is in use. The first symbol is two beats long, and the others one beat.
  task automatic probe_block_count(input int blocks);
    expect_slot.push_back(ZERO_CIR);
    expect_index.push_back(0);
    packet_blocks.push_back(blocks);
    beat_queue.push_back({1'b1, 1'b0, $urandom, $urandom, $urandom, $urandom});
    repeat (blocks) begin
      beat_queue.push_back({1'b0, 1'b1, $urandom, $urandom, $urandom, $urandom});
    end
    wait_quiet(cir_done + 1);
  endtask

  // rst_n falls offset ns after the edge that takes the commit byte
  task automatic compute_reset_in_commit(input real offset);
    ring_acquire();
    send_commit_frame();
    wait_after_commit(offset);
    rst_n = 1'b0;
    ring_wait(2);
    ring_release();
    release_compute_reset();
  endtask

  // commits cut by either reset at offsets across the capture
  task automatic test_capture();
    logic [7:0] status;
    logic [7:0] events;
    int         blocks [2];
    int         active;
    real        offset;
    // code2 with three symbols a packet, so that a probe tells short, code2 and the reset values apart
    load_case(0, "short");
    load_case(1, "code2");
    cfg_image[1][ADDR_BLOCK_COUNT] = 8'd3;
    blocks[0] = blocks_of(0);
    blocks[1] = blocks_of(1);
    check(blocks[0] != blocks[1] && blocks[0] != 1 && blocks[1] != 1,
          "bench: the two block counts must differ from each other and from the reset value");
    start_up(1'b0);
    configure_case(0);
    poll_status(BUSY | CONFIG_PENDING | ENGINE_ACTIVE, 8'h00, POLL_LIMIT, "STATUS after the first commit", status);
    active = 0;

    // Each commit of the other configuration is cut by ring_rst_n, 3.5 to 59.5 ns after its last byte. Either the
    // active configuration stays, or the new one is applied whole, and CONFIG_APPLIED tells which.
    for (int attempt = 0; attempt < 9; attempt++) begin
      offset = 3.5 + 7.0 * attempt;
      clear_events(ALL_EVENTS);
      write_config(1 - active);
      ring_reset_in_commit(offset);
      ring_wait(16);
      poll_status(BUSY | CONFIG_PENDING | ENGINE_ACTIVE, 8'h00, POLL_LIMIT, "STATUS after a commit cut by ring_rst_n",
                  status);
      read_register(ADDR_IRQ_STATUS, events);
      if ((events & CONFIG_APPLIED) != 0) begin
        active = 1 - active;
      end
      $display("commit cut by ring_rst_n %.1f ns after its last byte, configuration %s", offset,
               slot_case[active]);
      probe_block_count(blocks[active]);
    end

    // rst_n at 29 or 36 ns falls after the copy and before the acknowledge, whatever the phase between the clocks.
    // The compute domain has to come back with the ring registers all the same.
    write_config(0);
    for (int attempt = 0; attempt < 2; attempt++) begin
      compute_reset_in_commit(attempt == 0 ? 29.0 : 36.0);
      await_compute_ready();
      probe_block_count(blocks[0]);
    end
    clear_events(ALL_EVENTS);
    play_case(0, 0);
    wait_quiet(cir_done + cir_total[0]);
    check_summary(0, 1, 1'b0, 1'b0);
  endtask

  // rst_n rises just after a ring edge, whose number is given
  task automatic release_after_ring_edge(output longint released);
    ring_tick();
    rst_n = 1'b1;
    released = ring_cycle;
  endtask

  // returns RING_SKEW after the next ring edge that lies offset edges past a multiple of period from reference
  task automatic ring_align(input longint reference, input int period, input int offset);
    ring_tick();
    while ((ring_cycle - reference - offset) % period != 0) begin
      ring_tick();
    end
  endtask

  // STATUS, IRQ_STATUS and 0x40 to 0x46 as one list
  task automatic raw_read_snapshot(output logic [7:0] values [$]);
    logic [7:0] counts [$];
    raw_read(ADDR_STATUS, 2, values);
    raw_read(ADDR_SAT_COUNT_FFT, 7, counts);
    values = {values, counts};
  endtask

  // rst_n falls offset ns into a status loop counted from the last release, and the snapshot registers must read
  // as before it fell for as long as COMPUTE_RESET is shown
  task automatic status_reset_trial(input longint released, input real offset, output longint next_release);
    logic [7:0] settled [$];
    logic [7:0] held [$];
    logic [7:0] shown [$];
    logic [7:0] status;
    ring_acquire();
    raw_read_snapshot(settled);
    ring_align(released, STATUS_LOOP, 0);
    #(offset - RING_SKEW);
    rst_n = 1'b0;
    raw_poll(ADDR_STATUS, COMPUTE_RESET, COMPUTE_RESET, 4, status);
    raw_read_snapshot(held);
    raw_read(ADDR_STATUS, 1, shown);
    check((shown[0] & COMPUTE_RESET) != 0, "bench: COMPUTE_RESET cleared before the snapshot was read");
    check_byte(held[0], settled[0], 8'h1C, $sformatf("STATUS with rst_n falling %.0f ns into a status loop", offset));
    for (int index = 1; index < settled.size(); index++) begin
      check_byte(held[index], settled[index], 8'hFF,
                 $sformatf("register %02x with rst_n falling %.0f ns into a status loop",
                           index == 1 ? ADDR_IRQ_STATUS : ADDR_SAT_COUNT_FFT + 8'(index - 2), offset));
    end
    release_after_ring_edge(next_release);
    ring_release();
  endtask

  task automatic test_status_reset();
    logic [7:0] status;
    logic [7:0] events;
    longint     released;
    ring_acquire();
    rst_n = 1'b0;
    ring_wait(3);
    release_after_ring_edge(released);
    ring_release();
    await_compute_ready();

    // one trial from a snapshot with events and counts set
    poll_events(CONFIG_APPLIED, CONFIG_APPLIED, 150, "CONFIG_APPLIED after rst_n", events);
    queue_stray_beats(2);
    probe_block_count(blocks_of(0));
    ring_wait(16);
    status_reset_trial(released, STATUS_CUT_OFFSET, released);

    // sweep over one loop, each trial in the code setup that follows the release before it
    for (int trial = 0; trial < STATUS_TRIALS; trial++) begin
      await_compute_ready();
      poll_status(BUSY | CONFIG_PENDING | ENGINE_ACTIVE | NEED_CONFIG, ENGINE_ACTIVE, 20,
                  "ENGINE_ACTIVE in the code setup after rst_n", status);
      status_reset_trial(released, 7.0 + 20.0 * trial, released);
    end
    await_compute_ready();
  endtask

  // STRAY_BEAT read in back-to-back frames as long as the status loop, started phase ring cycles into a loop,
  // until it reads as value
  task automatic frames_until_stray_beat(input longint released, input int phase, input logic [7:0] value,
                                         input string change, output int frames);
    logic [7:0] reply [$];
    ring_align(released, STATUS_LOOP, phase);
    frames = 0;
    do begin
      ring_frame({8'h00, ADDR_STATUS, 8'h00, 8'h00}, reply);
      frames++;
    end while ((reply[3] & STRAY_BEAT) != value && frames < CHANGE_FRAMES);
    check((reply[3] & STRAY_BEAT) == value,
          $sformatf("IRQ_STATUS still %02x after %0d back-to-back reads at status loop phase %0d, STRAY_BEAT %s",
                    reply[3], frames, phase, change));
  endtask

  // Both bytes of SAT_COUNT_CIR read in one frame come from one snapshot. With REF_EXP 0 one symbol of full-scale
  // noise saturates nearly every lag, so the count climbs past 255 in the symbol's last inverse pass. The frames
  // that read it meanwhile are as long as the status loop, and each puts the edge between its two data bytes where
  // a capture lands.
  task automatic test_count_reads();
    logic [7:0]  values [$];
    logic [7:0]  reply [$];
    logic [15:0] count;
    logic [15:0] previous;
    logic [15:0] final_count;
    logic [15:0] counts [$];
    int          climbing;
    int          cirs;
    logic [7:0]  events;
    int          frames;
    int          slowest;
    longint      released;
    longint      beats;
    load_case(0, "scaling");
    cfg_image[0][ADDR_IRQ_ENABLE] = 8'h00;
    cfg_image[0][ADDR_BLOCK_COUNT] = 8'd1;
    cfg_image[0][ADDR_REF_EXP] = 8'h00;
    cfg_image[0][ADDR_AMPLITUDE] = 8'hFF;
    cfg_image[0][ADDR_AMPLITUDE + 1] = 8'h7F;

    // the configuration goes over with the transfer that follows rst_n
    assert_compute_reset();
    write_config(0);
    ring_acquire();
    ring_wait(2);
    release_after_ring_edge(released);
    ring_release();
    await_compute_ready();

    cirs = cir_done;
    beats = beats_accepted;
    expect_slot.push_back(ANY_CIR);
    expect_index.push_back(0);
    queue_beat(1'b1, 1'b0, 1);
    repeat (SYMBOL_BEATS - 2) queue_beat(1'b0, 1'b0, 1);
    queue_beat(1'b0, 1'b1, 1);
    wait_accepted(beats + SYMBOL_BEATS);

    ring_acquire();
    ring_align(released, STATUS_LOOP, COUNT_FRAME_PHASE);
    previous = '0;
    while (cir_started <= cirs && counts.size() < 4 * STALL_LIMIT / STATUS_LOOP) begin
      ring_frame({8'h00, ADDR_SAT_COUNT_CIR, 8'h00, 8'h00}, reply);
      count = {reply[3], reply[2]};
      check(count >= previous, $sformatf("SAT_COUNT_CIR read as %0d in the frame after one that read %0d", count,
                                         previous));
      previous = count;
      counts.push_back(count);
    end
    ring_release();
    wait_quiet(cirs + 1);

    // no read above the final count, and some on the way up
    ring_wait(16);
    read_registers(ADDR_SAT_COUNT_FFT, 4, values);
    final_count = {values[3], values[2]};
    check(final_count > 16'd255, "bench: SAT_COUNT_CIR stayed below 256");
    climbing = 0;
    foreach (counts[index]) begin
      check(counts[index] <= final_count,
            $sformatf("SAT_COUNT_CIR read as %0d in the symbol, %0d after it", counts[index], final_count));
      if (counts[index] != 0 && counts[index] != final_count) begin
        climbing++;
      end
    end
    $display("SAT_COUNT_CIR %0d after one symbol, %0d frames read it, %0d of them on the way up", final_count,
             counts.size(), climbing);
    check(climbing > 1, "SAT_COUNT_CIR never read between zero and its final value while it climbed");

    // a stray beat and its clear at every phase of the read frames to the status loop
    read_register(ADDR_IRQ_STATUS, events);
    check_byte(events, 8'h00, STRAY_BEAT, "bench: IRQ_STATUS before the stray beats");
    slowest = 0;
    ring_acquire();
    for (int phase = 0; phase < STATUS_LOOP; phase++) begin
      beats = beats_accepted;
      queue_stray_beats(1);
      wait_accepted(beats + 1);
      frames_until_stray_beat(released, phase, STRAY_BEAT, "set by a stray beat", frames);
      slowest = frames > slowest ? frames : slowest;
      raw_wait_transfer();
      raw_write(ADDR_IRQ_STATUS, {STRAY_BEAT});
      frames_until_stray_beat(released, phase, 8'h00, "cleared", frames);
      slowest = frames > slowest ? frames : slowest;
    end
    ring_release();
    $display("STRAY_BEAT read back in at most %0d back-to-back frames after a change (limit %0d)", slowest,
             CHANGE_FRAMES);
  endtask

  // register map and ring protocol
  task automatic test_ring();
    logic [7:0] values [$];
    logic [7:0] pattern [64];
    logic [7:0] status;
    logic [7:0] events;
    logic [7:0] value;
    logic [7:0] expected;
    start_up(1'b0);

    // reset values over the whole map, in one burst
    read_registers(8'h00, 256, values);
    for (int address = 0; address < 256; address++) begin
      if (address == 0) begin
        expected = ID_VALUE;
      end else if (address >= 'h04 && address <= 'h12) begin
        expected = reset_value(address);
      end else begin
        expected = 8'h00;
      end
      if (address >= 'h01 && address <= 'h03) begin
        continue;
      end
      check_byte(values[address], expected, 8'hFF, $sformatf("register %02x after reset", address));
    end
    read_registers(8'hFE, 4, values);
    check_byte(values[0], 8'h00, 8'hFF, "register FE in a wrapping burst");
    check_byte(values[1], 8'h00, 8'hFF, "register FF in a wrapping burst");
    check_byte(values[2], ID_VALUE, 8'hFF, "ID in a wrapping burst");
    poll_status(8'hFF, 8'h00, 100, "STATUS when idle after reset", status);

    // every cfg register reads back, in two patterns
    for (int round = 0; round < 2; round++) begin
      for (int address = 0; address < 64; address++) begin
        pattern[address] = 8'(address * 37 + 'h5A) ^ (round != 0 ? 8'hFF : 8'h00);
      end
      values = {};
      for (int address = 'h04; address <= 'h12; address++) values.push_back(pattern[address]);
      write_registers(ADDR_IRQ_ENABLE, values);
      values = {};
      for (int address = 'h20; address <= 'h3F; address++) values.push_back(pattern[address]);
      write_registers(ADDR_CODE, values);
      read_registers(ADDR_IRQ_ENABLE, 15, values);
      for (int address = 'h04; address <= 'h12; address++) begin
        check_byte(values[address - 'h04], pattern[address], kept_bits(address), $sformatf("register %02x", address));
      end
      read_registers(ADDR_CODE, 32, values);
      for (int address = 'h20; address <= 'h3F; address++) begin
        expected = pattern[address];
        if (address == 'h3F) expected[7:6] = 2'b00;
        check_byte(values[address - 'h20], expected, 8'hFF, $sformatf("register %02x", address));
      end
    end

    // unlisted and read-only addresses ignore writes
    values = {};
    repeat (13) values.push_back(8'hFF);
    write_registers(8'h13, values);
    values = {};
    repeat (16) values.push_back(8'hFF);
    write_registers(ADDR_SAT_COUNT_FFT, values);
    write_register(ADDR_ID, 8'h00);
    write_register(8'hFF, 8'hA5);
    write_register(8'h80, 8'h3C);
    read_registers(8'h13, 13, values);
    foreach (values[index]) check_byte(values[index], 8'h00, 8'hFF, $sformatf("register %02x", 'h13 + index));
    read_registers(ADDR_SAT_COUNT_FFT, 16, values);
    foreach (values[index]) check_byte(values[index], 8'h00, 8'hFF, $sformatf("register %02x", 'h40 + index));
    read_register(ADDR_ID, value);
    check_byte(value, ID_VALUE, 8'hFF, "ID after a write");
    read_register(8'hFF, value);
    check_byte(value, 8'h00, 8'hFF, "register FF after a write");
    read_register(8'h80, value);
    check_byte(value, 8'h00, 8'hFF, "register 80 after a write");

    // hop counts and frames already taken
    ring_exchange({8'h01, 8'h05, 8'h11, 8'h22}, {8'h00, 8'h05, 8'h11, 8'h22}, "read frame for hop 1");
    ring_exchange({8'h81, 8'h05, 8'h77}, {8'h80, 8'h05, 8'h77}, "write frame for hop 1");
    ring_exchange({8'hBF, 8'h06, 8'h15}, {8'hBE, 8'h06, 8'h15}, "write frame for hop 63");
    ring_exchange({8'h3F, 8'h00, 8'h99}, {8'h3E, 8'h00, 8'h99}, "read frame for hop 63");
    ring_exchange({8'hC0, 8'h05, 8'h66}, {8'hC0, 8'h05, 8'h66}, "write frame with done set");
    ring_exchange({8'h40, 8'h00, 8'h5A, 8'hA5}, {8'h40, 8'h00, 8'h5A, 8'hA5}, "read frame with done set");
    ring_exchange({8'hC7, 8'h05, 8'h12}, {8'hC7, 8'h05, 8'h12}, "write frame with done set for hop 7");
    read_registers(ADDR_BLOCK_COUNT, 2, values);
    check_byte(values[0], pattern[5], 8'hFF, "BLOCK_COUNT after frames for other nodes");
    check_byte(values[1], pattern[6], kept_bits(6), "REF_EXP after frames for other nodes");

    // a header right after a frame, with no idle cycle, is only data
    ring_exchange({8'h80, 8'h05, 8'h03, 8'h80, 8'h06, 8'h07}, {8'hC0, 8'h05, 8'h03, 8'h80, 8'h06, 8'h07},
                  "two write frames without an idle cycle");
    read_registers(ADDR_BLOCK_COUNT, 4, values);
    check_byte(values[0], 8'h03, 8'hFF, "BLOCK_COUNT written by a frame");
    check_byte(values[1], 8'h80, kept_bits(6), "REF_EXP written by a header byte taken as data");
    check_byte(values[2], 8'h06, 8'hFF, "AMPLITUDE written by an address byte taken as data");
    check_byte(values[3], 8'h07, kept_bits(8), "AMPLITUDE written by a data byte");

    // commit while idle, then events and their clears
    // SATURATION is left out of these checks, because the pattern code may saturate in its setup.
    write_when_idle(ADDR_IRQ_ENABLE, 8'h00);
    clear_events(ALL_EVENTS);
    commit_config();
    poll_events(CONFIG_APPLIED, CONFIG_APPLIED, 150, "CONFIG_APPLIED after a commit while idle", events);
    poll_status(BUSY | WRITE_DROPPED | CONFIG_PENDING | ENGINE_ACTIVE, 8'h00, 20, "STATUS after the configuration was applied", status);
    queue_stray_beats(3);
    wait_quiet(0);
    poll_events(STRAY_BEAT | CONFIG_APPLIED, STRAY_BEAT | CONFIG_APPLIED, 12, "STRAY_BEAT and CONFIG_APPLIED", events);
    clear_events(STRAY_BEAT);
    poll_events(ALL_EVENTS & ~SATURATION, CONFIG_APPLIED, 12, "IRQ_STATUS after clearing STRAY_BEAT alone", events);
    irq_expect_low = 1'b1;
    check(irq === 1'b0, "irq high with no event enabled");
    write_when_idle(ADDR_IRQ_ENABLE, CONFIG_APPLIED);
    irq_expect_low = 1'b0;
    clear_events(CIR_READY);
    clk_wait(4);
    check(irq === 1'b1, "irq low with CONFIG_APPLIED set and enabled");
    write_when_idle(ADDR_IRQ_ENABLE, ALL_EVENTS & ~(CONFIG_APPLIED | SATURATION));
    clear_events(CIR_READY);
    clk_wait(4);
    check(irq === 1'b0, "irq high after CONFIG_APPLIED was disabled");
    irq_expect_low = 1'b1;
    clear_events(ALL_EVENTS);
    poll_events(ALL_EVENTS, 8'h00, 12, "IRQ_STATUS after all clears", events);

    // writes while BUSY, held by a compute reset
    irq_expect_low = 1'b0;
    assert_compute_reset();
    poll_status(COMPUTE_RESET, COMPUTE_RESET, 20, "COMPUTE_RESET while rst_n is low", status);
    write_register(ADDR_IRQ_ENABLE, 8'h00);
    write_register(ADDR_IRQ_STATUS, CIR_READY);
    read_register(ADDR_STATUS, status);
    check_byte(status, COMPUTE_RESET | BUSY, COMPUTE_RESET | BUSY | WRITE_DROPPED, "STATUS with a clear waiting on rst_n");
    write_register(ADDR_BLOCK_COUNT, 8'h42);
    read_register(ADDR_STATUS, status);
    check((status & WRITE_DROPPED) != 0, "WRITE_DROPPED clear after a cfg write while BUSY");
    read_register(ADDR_BLOCK_COUNT, value);
    check_byte(value, 8'h03, 8'hFF, "BLOCK_COUNT written while BUSY");
    write_register(ADDR_STATUS, WRITE_DROPPED);
    read_register(ADDR_STATUS, status);
    check_byte(status, COMPUTE_RESET | BUSY, COMPUTE_RESET | BUSY | WRITE_DROPPED, "STATUS after clearing WRITE_DROPPED while BUSY");
    write_register(ADDR_IRQ_ENABLE, ALL_EVENTS);
    read_register(ADDR_IRQ_ENABLE, value);
    check_byte(value, 8'h00, ALL_EVENTS, "IRQ_ENABLE written while BUSY");
    write_register(ADDR_STATUS, WRITE_DROPPED);
    write_register(ADDR_CTRL, COMMIT);
    read_register(ADDR_STATUS, status);
    check((status & WRITE_DROPPED) != 0, "WRITE_DROPPED clear after a commit while BUSY");
    write_register(ADDR_STATUS, WRITE_DROPPED);
    write_register(ADDR_IRQ_STATUS, ALL_EVENTS);
    read_register(ADDR_STATUS, status);
    check((status & WRITE_DROPPED) != 0, "WRITE_DROPPED clear after an IRQ_STATUS write while BUSY");
    release_compute_reset();
    wait_transfer();
    poll_status(COMPUTE_RESET | WRITE_DROPPED, WRITE_DROPPED, 20, "STATUS after rst_n release", status);
    write_register(ADDR_STATUS, WRITE_DROPPED);
    await_compute_ready();
    clk_wait(4000);
    poll_status(8'hFF, 8'h00, 20, "STATUS when idle after rst_n", status);

    // test mode with scan_en low, where both reset pins bypass their synchronizers
    test_mode = 1'b1;
    ring_wait(2);
    read_register(ADDR_ID, value);
    check_byte(value, ID_VALUE, 8'hFF, "ID in test mode");
    write_when_idle(ADDR_BLOCK_COUNT, 8'h5A);
    read_register(ADDR_BLOCK_COUNT, value);
    check_byte(value, 8'h5A, 8'hFF, "BLOCK_COUNT written in test mode");
    ring_pulse_between_edges();
    read_register(ADDR_BLOCK_COUNT, value);
    check_byte(value, reset_value(ADDR_BLOCK_COUNT), 8'hFF, "BLOCK_COUNT after a ring_rst_n pulse in test mode");
    assert_compute_reset();
    poll_status(COMPUTE_RESET, COMPUTE_RESET, 20, "COMPUTE_RESET while rst_n is low in test mode", status);
    release_compute_reset();
    await_compute_ready();
    queue_stray_beats(2);
    wait_quiet(0);
    poll_events(STRAY_BEAT, STRAY_BEAT, 12, "STRAY_BEAT in test mode", events);
    test_mode = 1'b0;
    ring_wait(2);
    read_register(ADDR_ID, value);
    check_byte(value, ID_VALUE, 8'hFF, "ID after test mode");
  endtask

  // A ring_rst_n pulse that fits between two ring edges, in the middle of a read frame. In test mode the node
  // resets at once and is out of reset at the next edge, so a frame after one idle cycle is answered, which a
  // synchronized release two edges later would drop.
  task automatic ring_pulse_between_edges();
    logic [7:0] frame [$];
    logic [7:0] reply [$];
    ring_acquire();
    ring_tick();
    frame = {8'h00, ADDR_ID, 8'h00, 8'h00, 8'h00, 8'h00};
    foreach (frame[index]) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
      ring_tick();
    end
    check(ring_out_valid === 1'b1, "bench: no ring byte in flight before the ring_rst_n pulse");
    #(5.0);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    #(1.0);
    check(ring_out_valid === 1'b0, "ring_out_valid still high 1 ns after ring_rst_n fell in test mode");
    #(4.0);
    ring_rst_n = 1'b1;
    frame = {8'h00, ADDR_ID, 8'h00};
    ring_frame(frame, reply);
    checks++;
    if (reply.size() != 3 || reply[0] !== HEADER_DONE || reply[2] !== ID_VALUE) begin
      fail("read frame after one idle cycle past a ring_rst_n pulse in test mode was not answered");
    end
    ring_wait(4);
    ring_release();
  endtask

  // sequence
  // Each test runs in a process of its own, which keeps the code Verilator generates for each one small.
  bit    tests_started = 1'b0;
  bit    test_done = 1'b0;
  // The stream patterns also run at the end of backpressure, which is how the full run reaches them.
  string known_tests [$] = '{"workload", "ramp", "drift", "scaling", "wrap", "framing", "backpressure", "stream",
                             "commit", "reset_compute", "reset_ring", "capture", "ring"};

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      give_up("no +test=NAME given");
    end else begin
      void'($value$plusargs("case=%s", case_override));
      if (known_tests.find(name) with (name == test_name).size() == 0) begin
        give_up($sformatf("unknown test %s", test_name));
      end else begin
        tests_started = 1'b1;
        wait (test_done);
        check(expect_slot.size() == 0, $sformatf("%0d expected CIRs never came", expect_slot.size()));
        finish_run();
      end
    end
  end

  initial begin : case_runs
    string names [$];
    int    gaps;
    int    mode;
    int    percent;
    wait (tests_started);
    names = {test_name};
    gaps = 0;
    mode = READY_RANDOM;
    percent = 100;
    if (test_name == "workload") begin
      mode = READY_ALWAYS;
    end else if (test_name == "ramp") begin
      names = {"ramp", "ramp2", "rounding"};
      gaps = 10;
      percent = 80;
    end else if (test_name == "drift") begin
      percent = 50;
    end else if (test_name == "scaling") begin
      gaps = 20;
      mode = READY_ALWAYS;
    end else if (test_name == "wrap") begin
      percent = 35;
    end else if (test_name == "framing") begin
      names = {"dropped", "framing", "lone"};
      gaps = 5;
      percent = 90;
    end else begin
      names = {};
    end
    if (names.size() != 0) begin
      void'($value$plusargs("gap_percent=%d", gaps));
      if ($value$plusargs("ready_percent=%d", percent)) begin
        mode = READY_RANDOM;
      end
      test_cases(names, gaps, mode, percent);
      if (test_name == "framing" && case_override == "") begin
        test_missing_last();
      end
      if (test_name == "wrap" && case_override == "") begin
        check(cfg_image[0][ADDR_BLOCK_COUNT] == 8'd1, "bench: case wrap needs a block count of 1");
        cfg_image[0][ADDR_BLOCK_COUNT] = 8'd0;
        strays_seen = 0;
        configure_case(0);
        play_case(0, 0);
        wait_quiet(cir_done + cir_total[0]);
        check_summary(0, 1, 1'b1, 1'b1);
      end
      if (test_name == "workload") begin
        check(symbols_measured > 0, "no symbol was timed");
        $display("FIGURE block_cycles %0d", worst_block_cycles);
        if (case_override == "") begin
          check(stream_block_cycles.size() == cir_done, "bench: a CIR whose last symbol was not timed");
          foreach (stream_block_cycles[index]) begin
            check(stream_block_cycles[index] == WORKLOAD_BLOCK_CYCLES,
                  $sformatf("block_cycles %0d to cir_tvalid of CIR %0d, expected %0d", stream_block_cycles[index],
                            index, WORKLOAD_BLOCK_CYCLES));
          end
          check_setup_gap(1, 0, RESUME_CYCLES);
        end
      end
      test_done = 1'b1;
    end
  end

  initial begin : backpressure_run
    wait (tests_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_stream_patterns(2);
      test_done = 1'b1;
    end else if (test_name == "stream") begin
      load_case(0, "short");
      start_up(1'b0);
      configure_case(0);
      test_stream_patterns(0);
      test_done = 1'b1;
    end
  end

  initial begin : commit_run
    wait (tests_started);
    if (test_name == "commit") begin
      test_commit();
      test_done = 1'b1;
    end
  end

  initial begin : reset_compute_run
    wait (tests_started);
    if (test_name == "reset_compute") begin
      test_reset_compute();
      test_done = 1'b1;
    end
  end

  initial begin : reset_ring_run
    wait (tests_started);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      test_done = 1'b1;
    end
  end

  initial begin : capture_run
    wait (tests_started);
    if (test_name == "capture") begin
      test_capture();
      test_status_reset();
      test_done = 1'b1;
    end
  end

  initial begin : ring_run
    wait (tests_started);
    if (test_name == "ring") begin
      test_ring();
      test_count_reads();
      test_done = 1'b1;
    end
  end

endmodule
