// Four-state reset check of katabatic_cir from an all-X start

`timescale 1ns/1ps

module katabatic_cir_x_tb;

  localparam real CLK_PERIOD = 7.142;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 13.37;
  localparam int RESET_RING_CYCLES = 4;
  localparam int CHECK_RING_CYCLES = 300;
  localparam int ERROR_LIMIT = 20;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic [127:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         smp_first = 1'b0;
  logic         smp_last = 1'b0;
  logic         smp_ready;
  logic [63:0]  cir_tdata;
  logic         cir_tvalid;
  logic         cir_tlast;
  logic         cir_tready = 1'b1;
  logic         irq;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  katabatic_cir dut (.*);

  // clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // output checks
  // We sample in the middle of each cycle, where RTL outputs have settled.
  logic checking = 1'b0;
  int   errors = 0;
  int   clk_samples = 0;
  int   ring_samples = 0;

  task automatic judge(input string name, input bit unknown);
    if (unknown) begin
      errors++;
      if (errors <= ERROR_LIMIT) begin
        $display("%0.3f ns: %s is X or Z", $realtime, name);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      judge("smp_ready", $isunknown(smp_ready));
      judge("cir_tvalid", $isunknown(cir_tvalid));
      judge("cir_tlast", $isunknown(cir_tlast));
      judge("irq", $isunknown(irq));
      judge("scan_out", $isunknown(scan_out));
      judge("cir_tdata while cir_tvalid", cir_tvalid !== 1'b0 && $isunknown(cir_tdata));
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      judge("ring_out_valid", $isunknown(ring_out_valid));
      judge("ring_out_data while ring_out_valid", ring_out_valid !== 1'b0 && $isunknown(ring_out_data));
    end
  end

  // reset and run
  // The resets start unknown and fall after a nanosecond, so that every
  // asynchronous reset sees its edge.
  initial begin
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (CHECK_RING_CYCLES) @(posedge ring_clk);

    if (clk_samples == 0 || ring_samples == 0) begin
      $display("fourstate reset: FAIL, no samples taken");
      $fatal(1);
    end
    if (errors) begin
      $display("fourstate reset: FAIL, %0d unknown outputs in %0d clk and %0d ring_clk cycles",
        errors, clk_samples, ring_samples);
      $fatal(1);
    end
    $display("fourstate reset: PASS, outputs known in %0d clk and %0d ring_clk cycles after reset",
      clk_samples, ring_samples);
    $finish;
  end

endmodule
