// Random source for the synchronizer delay model

module ire_sync_random (
  input  logic       clk,
  output logic       enable,
  output logic [1:0] late
);

  int unsigned state;
  int          seed;
  string       path;

  // Seed from the run's seed and the instance path, so that each synchronizer has its own sequence
  initial begin
    enable = $test$plusargs("sync_delay");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    path = $sformatf("%m");
    state = 32'(seed) * 32'h9E37_79B9 + 32'd1;
    for (int i = 0; i < path.len(); i++)
      state = state * 32'd33 + 32'(path[i]);
    if (state == 0)
      state = 1;
    late = 2'd0;
    if (enable)
      $display("sync_delay: random source %s", path);
  end

  // Draw 0, 1 or 2 late edges at every edge, by xorshift
  always @(posedge clk) begin
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    late <= 2'(state % 3);
  end

endmodule
