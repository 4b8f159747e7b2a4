// Cubic Lagrange Farrow datapath for one component, two clk_rx_d2 stages and a combinational output.
// The branch filter forms c1 to c3 from the samples at n-1 .. n+2, and Horner steps in mu give
// y = c0 + mu (c1 + mu (c2 + mu c3)). c1 to c3 and the Horner steps work at one raw LSB, while
// c0 = x0 keeps the input's four fraction bits. The output stage is left to the caller, so the
// last Horner step can feed either output register without a cycle of its own.
module brx_farrow (
  input  logic               clk,
  input  logic [7:0]         mu,
  input  logic signed [15:0] x_minus1,
  input  logic signed [15:0] x0,
  input  logic signed [15:0] x1,
  input  logic signed [15:0] x2,
  output logic signed [15:0] y
);

  // round(2^12 / 6)
  localparam logic signed [24:0] SIXTH = 25'sd683;

  logic signed [8:0] mu_signed;

  assign mu_signed = signed'({1'b0, mu});

  // Raw LSB samples
  logic signed [11:0] s_minus1;
  logic signed [11:0] s0;
  logic signed [11:0] s1;
  logic signed [11:0] s2;

  assign s_minus1 = x_minus1[15:4];
  assign s0 = x0[15:4];
  assign s1 = x1[15:4];
  assign s2 = x2[15:4];

  // Branch filter
  logic signed [12:0] difference;
  logic signed [14:0] curvature;
  logic signed [24:0] cubic_sum;
  logic signed [13:0] c2_next;
  logic signed [12:0] c3_next;
  logic signed [13:0] c1_next;

  assign difference = 13'(s2) - 13'(s_minus1);
  assign curvature = 15'(s_minus1) + 15'(s1) - (15'(s0) <<< 1) + 15'sd1;
  assign cubic_sum = 25'(difference) * SIXTH + ((25'(s0) - 25'(s1)) <<< 11) + 25'sd2048;
  assign c2_next = curvature[14:1];
  assign c3_next = cubic_sum[24:12];
  assign c1_next = 14'(s1) - 14'(s0) - c2_next - 14'(c3_next);

  logic signed [15:0] c0;
  logic signed [13:0] c1;
  logic signed [13:0] c2;
  logic signed [12:0] c3;

  always_ff @(posedge clk) begin
    c0 <= x0;
    c1 <= c1_next;
    c2 <= c2_next;
    c3 <= c3_next;
  end

  // First two Horner steps
  logic signed [22:0] u_sum;
  logic signed [13:0] u;
  logic signed [23:0] v_sum;
  logic signed [14:0] v_next;

  assign u_sum = 23'(mu_signed) * 23'(c3) + (23'(c2) <<< 8) + 23'sd128;
  assign u = u_sum[21:8];
  assign v_sum = 24'(mu_signed) * 24'(u) + (24'(c1) <<< 8) + 24'sd128;
  assign v_next = v_sum[22:8];

  logic signed [15:0] c0_late;
  logic signed [14:0] v;

  always_ff @(posedge clk) begin
    c0_late <= c0;
    v <= v_next;
  end

  // Last Horner step back at the input's scale, and saturation
  logic signed [26:0] w_sum;
  logic signed [17:0] w;

  assign w_sum = 27'(mu_signed) * (27'(v) <<< 4) + (27'(c0_late) <<< 8) + 27'sd128;
  assign w = w_sum[25:8];
  assign y = (w[17] != w[16] || w[16] != w[15]) ? {w[17], {15{~w[17]}}} : w[15:0];

endmodule
