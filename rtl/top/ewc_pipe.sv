module ewc_pipe #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [DEPTH:0][WIDTH-1:0] tap;

  assign tap[0] = d;

  // one generate block a stage, so that the layout finds each stage by name
  for (genvar i = 1; i <= DEPTH; i++) begin : g_stage
    logic [WIDTH-1:0] data;

    always_ff @(posedge clk) begin
      data <= tap[i-1];
    end

    assign tap[i] = data;
  end

  assign q = tap[DEPTH];

endmodule
