// Two twiddle lanes on the quarter-wave table, and the drift ramp's phase
// accumulator. An angle is folded into table indices and signs in the cycle it
// is presented, the tables give the cosine and sine magnitudes in the next
// cycle, and the signs of W or V are applied before the output register. Lane
// 1 takes the ramp's rounded phase instead of its angle when the ramp is
// selected.

module kc_twiddle (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0][9:0]  tw_angle,
  input  logic             tw_inverse,
  output logic [1:0][31:0] tw_out,
  input  logic             ramp_load,
  input  logic [23:0]      ramp_start,
  input  logic             ramp_advance,
  input  logic [14:0]      ramp_step,
  input  logic             ramp_select
);

  // ramp phase accumulator
  logic [23:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (ramp_load) begin
      phase <= ramp_start;
    end else if (ramp_advance) begin
      phase <= phase + {{9{ramp_step[14]}}, ramp_step};
    end
  end

  // quadrant folding
  logic [9:0] lane_angle [2];
  logic       lane_inverse [2];
  logic [8:0] cos_index [2];
  logic [8:0] sin_index [2];
  logic       cos_negative [2];
  logic       imag_negative [2];

  assign lane_angle[0] = tw_angle[0];
  assign lane_inverse[0] = tw_inverse;
  assign lane_angle[1] = ramp_select ? phase[23:14] + 10'(phase[13]) : tw_angle[1];
  assign lane_inverse[1] = ramp_select || tw_inverse;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0]  quadrant;
    logic [8:0]  offset;
    logic [8:0]  mirror;
    logic [14:0] cos_magnitude;
    logic [14:0] sin_magnitude;

    assign quadrant = lane_angle[lane][9:8];
    assign offset = {1'b0, lane_angle[lane][7:0]};
    assign mirror = 9'd256 - offset;

    // sinq is negative in quadrants 2 and 3, and W takes -sinq
    always_ff @(posedge clk) begin
      cos_index[lane] <= quadrant[0] ? mirror : offset;
      sin_index[lane] <= quadrant[0] ? offset : mirror;
      cos_negative[lane] <= quadrant[1] ^ quadrant[0];
      imag_negative[lane] <= quadrant[1] ^ !lane_inverse[lane];
    end

    // table look-up and signs
    kc_cos_table u_cos_table (
      .index(cos_index[lane]),
      .value(cos_magnitude)
    );

    kc_cos_table u_sin_table (
      .index(sin_index[lane]),
      .value(sin_magnitude)
    );

    always_ff @(posedge clk) begin
      tw_out[lane][31:16] <= cos_negative[lane] ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
      tw_out[lane][15:0] <= imag_negative[lane] ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(ramp_load && ramp_advance));

endmodule
