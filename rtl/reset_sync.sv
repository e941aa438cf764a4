module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] stages;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  assign rst = stages[1];

endmodule
