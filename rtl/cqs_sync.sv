module cqs_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sample;

  // no reset, to avoid a false idle level after a reset of the receiving domain
  always_ff @(posedge clk) begin
    sample <= d;
    q <= sample;
  end

endmodule
