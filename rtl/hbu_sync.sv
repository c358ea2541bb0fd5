// Two-flop synchronizer
module hbu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // No reset here: the chain flushes two cycles after its source is reset, and a
  // reset would be a second path into the first stage.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
