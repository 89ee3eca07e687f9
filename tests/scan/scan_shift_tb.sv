// Scan shift bench: scan_in from a file, scan_out to a file, one line per cycle

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 20.0;  // both clocks at 25 MHz
  localparam int MAX_CYCLES = 1 << 16;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [127:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         smp_first = 1'b0;
  logic         smp_last = 1'b0;
  logic         smp_ready;
  logic [63:0]  cir_tdata;
  logic         cir_tvalid;
  logic         cir_tlast;
  logic         cir_tready = 1'b0;
  logic         irq;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  katabatic_cir dut (.*);

  logic [7:0] stimulus [0:MAX_CYCLES-1];
  string      stimulus_file;
  string      response_file;
  int         cycles;
  int         response;

  // Each cycle: scan_in set after the falling edge, scan_out recorded just
  // before the rising edge of both clocks. The bit shifted in before rising
  // edge t is then seen at scan_out before edge t + length.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift bench: needs +stimulus=FILE +response=FILE +cycles=N");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift bench: %0d cycles, at most %0d", cycles, MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan shift bench: cannot write %s", response_file);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(HALF_PERIOD);
      $fdisplay(response, "%b", scan_out);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      ring_clk = 1'b0;
    end
    $fclose(response);
    $display("scan shift bench: %0d cycles done", cycles);
    $finish;
  end

endmodule
