module rename_reset (
  input  logic clk,
  input  logic rst_n,
  output logic run,
  output logic rst
);

  localparam int STAGES = 3;

  logic sync_rst;
  logic [STAGES-1:0] stages;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(sync_rst)
  );

  // registered spread to the tiles and the top units
  always_ff @(posedge clk) begin
    stages <= {stages[STAGES-2:0], sync_rst};
  end

  // run falls as soon as rst_n falls and rises only as the last stage lets the ingress go, so a short pulse
  // cannot reopen the ports before the reset has reached them
  assign run = ~(sync_rst | (|stages));
  assign rst = stages[STAGES-1];

endmodule
