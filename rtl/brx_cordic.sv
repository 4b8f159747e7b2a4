// Iterative CORDIC, one iteration a cycle, for the detector's estimators.
// It runs circular vectoring (angle of x + jy), circular rotation, linear vectoring
// (z = y / x) and linear rotation (y = y + x z, mode 3) on one set of x, y and z registers.
// An operation is loaded on start, iterates for ITERATIONS cycles (one more for vectoring,
// which first turns the vector by a quarter into the right half plane) and then pulses done
// with the results held until the next start. A circular angle of 2^19 is one turn, and in
// the linear modes z carries 17 fraction bits.
module brx_cordic #(
  parameter int WIDTH = 24,
  parameter int ANGLE_WIDTH = 19,
  parameter int ITERATIONS = 18
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic [1:0]                    mode,
  input  logic signed [WIDTH-1:0]       x_in,
  input  logic signed [WIDTH-1:0]       y_in,
  input  logic signed [ANGLE_WIDTH-1:0] z_in,
  output logic                          busy,
  output logic                          done,
  output logic signed [WIDTH-1:0]       x,
  output logic signed [WIDTH-1:0]       y,
  output logic signed [ANGLE_WIDTH-1:0] z
);

  localparam logic [1:0] MODE_VECTOR = 2'd0;
  localparam logic [1:0] MODE_ROTATE = 2'd1;
  localparam logic [1:0] MODE_DIVIDE = 2'd2;
  localparam int LINEAR_FRACTION = ANGLE_WIDTH - 2;

  // round(atan(2^-i) / (2 pi) * 2^19)
  function automatic logic [ANGLE_WIDTH-1:0] arctangent(input logic [4:0] i);
    case (i)
      5'd0: arctangent = 19'd65536;
      5'd1: arctangent = 19'd38688;
      5'd2: arctangent = 19'd20442;
      5'd3: arctangent = 19'd10377;
      5'd4: arctangent = 19'd5208;
      5'd5: arctangent = 19'd2607;
      5'd6: arctangent = 19'd1304;
      5'd7: arctangent = 19'd652;
      5'd8: arctangent = 19'd326;
      5'd9: arctangent = 19'd163;
      5'd10: arctangent = 19'd81;
      5'd11: arctangent = 19'd41;
      5'd12: arctangent = 19'd20;
      5'd13: arctangent = 19'd10;
      5'd14: arctangent = 19'd5;
      5'd15: arctangent = 19'd3;
      default: arctangent = 19'd1;
    endcase
  endfunction

  logic [1:0] mode_q;
  logic [4:0] iteration;
  logic turning;
  logic circular;
  logic vectoring;
  logic flip;
  logic signed [WIDTH-1:0] x_own;
  logic signed [WIDTH-1:0] y_own;
  logic signed [WIDTH-1:0] x_shift;
  logic signed [WIDTH-1:0] y_shift;
  logic [ANGLE_WIDTH-1:0] step;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      turning <= 1'b0;
      iteration <= '0;
      mode_q <= MODE_VECTOR;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        turning <= mode == MODE_VECTOR;
        iteration <= '0;
        mode_q <= mode;
      end else if (turning) begin
        turning <= 1'b0;
      end else if (busy) begin
        iteration <= iteration + 5'd1;
        if (iteration == 5'(ITERATIONS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // One iteration, each add or subtract on one adder; the quarter turn is an iteration with zero
  // own terms, no shift and a step of 90 degrees
  assign circular = (mode_q == MODE_VECTOR) || (mode_q == MODE_ROTATE);
  assign vectoring = (mode_q == MODE_VECTOR) || (mode_q == MODE_DIVIDE);
  assign flip = vectoring ? !y[WIDTH-1] : z[ANGLE_WIDTH-1];
  assign x_own = turning ? '0 : x;
  assign y_own = turning ? '0 : y;
  assign x_shift = x >>> iteration;
  assign y_shift = y >>> iteration;

  always_comb begin
    if (turning) begin
      step = ANGLE_WIDTH'(1) << (ANGLE_WIDTH - 2);
    end else if (circular) begin
      step = arctangent(iteration);
    end else begin
      step = ANGLE_WIDTH'(1) << (5'(LINEAR_FRACTION) - iteration);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x <= x_in;
      y <= y_in;
      z <= z_in;
    end else if (busy) begin
      if (circular) begin
        x <= x_own + (flip ? y_shift : ~y_shift) + WIDTH'(!flip);
      end
      y <= y_own + (flip ? ~x_shift : x_shift) + WIDTH'(flip);
      z <= z + (flip ? step : ~step) + ANGLE_WIDTH'(!flip);
    end
  end

endmodule
