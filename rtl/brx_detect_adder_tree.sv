// Sum of up to 64 signed inputs, registered after levels 3 and 6
module brx_detect_adder_tree #(
  parameter int INPUTS = 64,
  parameter int WIDTH = 10
) (
  input  logic                    clk,
  input  logic [INPUTS*WIDTH-1:0] leaves,
  output logic [WIDTH+5:0]        sum
);

  localparam int LEVELS = 6;

  function automatic int nodes(input int level);
    return (INPUTS + (1 << level) - 1) >> level;
  endfunction

  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    logic [WIDTH+level-1:0] stage [nodes(level)];

    if (level == 0) begin : inputs
      for (genvar n = 0; n < INPUTS; n++) begin : leaf
        assign stage[n] = leaves[n*WIDTH +: WIDTH];
      end
    end else begin : adders
      localparam int MSB = WIDTH + level - 2;

      logic [WIDTH+level-1:0] node [nodes(level)];

      for (genvar n = 0; n < nodes(level); n++) begin : add
        if (2 * n + 1 < nodes(level - 1)) begin : pair
          assign node[n] = {tree[level-1].stage[2*n][MSB], tree[level-1].stage[2*n]}
                         + {tree[level-1].stage[2*n+1][MSB], tree[level-1].stage[2*n+1]};
        end else begin : single
          assign node[n] = {tree[level-1].stage[2*n][MSB], tree[level-1].stage[2*n]};
        end

        if (level % 3 == 0) begin : registered
          always_ff @(posedge clk) begin
            stage[n] <= node[n];
          end
        end else begin : direct
          assign stage[n] = node[n];
        end
      end
    end
  end

  assign sum = tree[LEVELS].stage[0];

endmodule
