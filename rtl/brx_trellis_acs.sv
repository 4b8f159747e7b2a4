// Four-state add-compare-select with a register-exchange survivor path.
// State s holds (a[n-1], a[n-2]) as {a[n-1] is -1, a[n-2] is -1}, and every new state picks one of
// two predecessors that differ in a[n-2]. Path metrics wrap modulo 2^METRIC_BITS and are compared
// by the sign of their difference, so no normalisation is needed. Each survivor holds the decided
// bits a[n-2] down to a[n-SURVIVOR_BITS-1], since the two newest bits are given by the state itself.
module brx_trellis_acs #(
  parameter int BRANCH_BITS = 12,
  parameter int METRIC_BITS = 15,
  parameter int SURVIVOR_BITS = 62
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic signed [BRANCH_BITS-1:0] branch [4],
  output logic                          decided
);

  logic [METRIC_BITS-1:0] metric [4];
  logic [SURVIVOR_BITS-1:0] survivor [4];

  // Previous metrics, all equal at the first bit of a burst
  logic [METRIC_BITS-1:0] previous [4];

  always_comb begin
    for (int state = 0; state < 4; state++) begin
      previous[state] = start ? '0 : metric[state];
    end
  end

  // Branch metrics of each new state, from the predecessor with a[n-2] = +1 (plus) and -1 (minus)
  logic signed [METRIC_BITS-1:0] gain [4];
  logic signed [METRIC_BITS-1:0] plus_branch [4];
  logic signed [METRIC_BITS-1:0] minus_branch [4];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      gain[index] = METRIC_BITS'(branch[index]);
    end
    plus_branch[0] = gain[0];
    minus_branch[0] = gain[1];
    plus_branch[1] = gain[3];
    minus_branch[1] = gain[2];
    plus_branch[2] = -gain[2];
    minus_branch[2] = -gain[3];
    plus_branch[3] = -gain[1];
    minus_branch[3] = -gain[0];
  end

  // Add, compare, select
  logic [METRIC_BITS-1:0] plus_candidate [4];
  logic [METRIC_BITS-1:0] minus_candidate [4];
  logic [METRIC_BITS-1:0] difference [4];
  logic take_minus [4];

  for (genvar state = 0; state < 4; state++) begin : g_state
    localparam int PLUS = (state % 2) * 2;
    localparam int MINUS = PLUS + 1;

    assign plus_candidate[state] = previous[PLUS] + plus_branch[state];
    assign minus_candidate[state] = previous[MINUS] + minus_branch[state];
    assign difference[state] = minus_candidate[state] - plus_candidate[state];
    assign take_minus[state] = !difference[state][METRIC_BITS-1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        metric[state] <= '0;
        survivor[state] <= '0;
      end else if (take_minus[state]) begin
        metric[state] <= minus_candidate[state];
        survivor[state] <= {survivor[MINUS][SURVIVOR_BITS-2:0], 1'b0};
      end else begin
        metric[state] <= plus_candidate[state];
        survivor[state] <= {survivor[PLUS][SURVIVOR_BITS-2:0], 1'b1};
      end
    end
  end

  assign decided = survivor[0][SURVIVOR_BITS-1];

endmodule
