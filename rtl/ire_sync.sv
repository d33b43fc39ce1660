// Two-flop synchronizer

module ire_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic [1:0] sync_q;

`ifdef IRE_SYNC_DELAY_MODEL
  // Simulation only. When the bench's random source is enabled, the first stage takes each input
  // change at the first, second or third edge. This stands for a crossing's wire delay of up to one
  // period and a late resolution of the first stage, so that two synchronizers can reorder changes.
  logic       random_enable;
  logic [1:0] random_late;
  logic       waiting_q;
  logic [1:0] late_q;

  ire_sync_random u_random (
    .clk    (clk),
    .enable (random_enable),
    .late   (random_late)
  );

  always_ff @(posedge clk) begin
    sync_q[1] <= sync_q[0];
    if (async_in == sync_q[0]) begin
      waiting_q <= 1'b0;
    end else if (!random_enable) begin
      sync_q[0] <= async_in;
    end else if (!waiting_q) begin
      if (random_late == 2'd0) begin
        sync_q[0] <= async_in;
      end else begin
        waiting_q <= 1'b1;
        late_q <= random_late - 2'd1;
      end
    end else if (late_q == 2'd0) begin
      sync_q[0] <= async_in;
      waiting_q <= 1'b0;
    end else begin
      late_q <= late_q - 2'd1;
    end
  end
`else
  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], async_in};
  end
`endif

  assign sync_out = sync_q[1];

endmodule
