// Reset synchronizer, asynchronous assertion and synchronous release

module rob_reset_sync (
  input  wire clk,
  input  wire rst_n_async,
  output wire rst_n_sync
);

  reg [1:0] stage;

  always @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_n_sync = stage[1];

endmodule
