// AHB-Lite bridge

module ire_ahb_bridge (
  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // register file side
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic [12:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT,
    ERROR
  } state_t;

  state_t      state_q;
  logic        hreset_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        req_toggle_q;
  logic [12:2] req_addr_q;
  logic        req_write_q;
  logic [31:0] req_wdata_q;
  logic        smp_rst_n_seen;
  logic        ack_seen;
  logic        hreset_returned;
  logic        transfer;
  logic        supported;
  logic        smp_in_reset;
  logic        send;
  logic        completed;

  logic        req_seen;
  logic        hreset_seen;
  logic        hreset_seen_q;
  logic        last_req_q;
  logic        ack_toggle_q;
  logic        new_request;
  logic        host_req_q;
  logic [12:2] host_addr_q;
  logic        host_write_q;
  logic [31:0] host_wdata_q;
  logic [31:0] rsp_rdata_q;
  logic        rsp_error_q;

  // hclk side: reset state of clk_smp, acknowledge, returned view of hresetn
  ire_sync u_smp_reset_sync (
    .clk      (hclk),
    .async_in (rst_n),
    .sync_out (smp_rst_n_seen)
  );

  ire_sync u_ack_sync (
    .clk      (hclk),
    .async_in (ack_toggle_q),
    .sync_out (ack_seen)
  );

  ire_sync u_hreset_return_sync (
    .clk      (hclk),
    .async_in (hreset_seen_q),
    .sync_out (hreset_returned)
  );

  // Decode the address phase
  assign transfer = hsel && htrans[1] && hready;
  assign supported = hsize == 3'd2 && haddr[1:0] == 2'b00;
  assign smp_in_reset = !smp_rst_n_seen;

  // Send once clk_smp is out of reset and has seen hresetn released
`ifdef IRE_BYPASS_RETURNED_RESET
  // Set only by a bench case, which shows that the first transfer after hresetn fails without the
  // returned view. No build sets it.
  assign send = state_q == HOLD && !smp_in_reset;
`else
  assign send = state_q == HOLD && !smp_in_reset && !hreset_returned;
`endif
  assign completed = ack_seen == req_toggle_q;

  // Register the reset state for clk_smp
  always_ff @(posedge hclk) begin
    hreset_q <= !hresetn;
  end

  // Run the transfer state machine
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          hresp_q <= 1'b0;
          if (transfer) begin
            hreadyout_q <= 1'b0;
            if (!supported || smp_in_reset) begin
              hresp_q <= 1'b1;
              state_q <= ERROR;
            end else begin
              state_q <= HOLD;
            end
          end
        end
        HOLD: begin
          if (smp_in_reset) begin
            hresp_q <= 1'b1;
            state_q <= ERROR;
          end else if (send) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (completed) begin
            hrdata_q <= rsp_rdata_q;
            if (rsp_error_q) begin
              hresp_q <= 1'b1;
              state_q <= ERROR;
            end else begin
              hreadyout_q <= 1'b1;
              state_q <= IDLE;
            end
          end
        end
        default: begin
          hreadyout_q <= 1'b1;
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Hold the request fields through hresetn, because clk_smp may be taking them
  always_ff @(posedge hclk) begin
    if (transfer && state_q == IDLE) begin
      req_addr_q <= haddr[12:2];
      req_write_q <= hwrite;
    end
    if (send) begin
      req_wdata_q <= hwdata;
    end
  end

  // Toggle the request. It is cleared from the second hclk reset cycle while smp_in_reset is high,
  // which lags clk_smp's release by 2 to 3 hclk edges; this is safe because hreset_q changes one hclk
  // cycle (10 ns) before the clear and each hclk-to-clk_smp path is bounded to 7.143 ns, so clk_smp
  // sees the hclk reset no later than the cleared toggle and takes no request at that edge. A request
  // in flight is never taken back: clk_smp answers every request, with ERROR if its reset kept it from
  // being performed.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      if (hreset_q && smp_in_reset) begin
        req_toggle_q <= 1'b0;
      end
    end else if (send) begin
      req_toggle_q <= !req_toggle_q;
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;

  // clk_smp side: request toggle and reset state of hclk
  ire_sync u_req_sync (
    .clk      (clk),
    .async_in (req_toggle_q),
    .sync_out (req_seen)
  );

  ire_sync u_hreset_sync (
    .clk      (clk),
    .async_in (hreset_q),
    .sync_out (hreset_seen)
  );

  // Delay the returned view one cycle, so that hclk sees the final acknowledge first
  always_ff @(posedge clk) begin
    hreset_seen_q <= hreset_seen;
  end

  assign new_request = req_seen != last_req_q;

  // Follow the request toggle while either domain is in reset. A response still wins in reset,
  // because the access it answers was performed at the edge that raised it.
  always_ff @(posedge clk) begin
    if (!rst_n || hreset_seen) begin
      last_req_q <= req_seen;
    end else if (new_request) begin
      last_req_q <= req_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      ack_toggle_q <= last_req_q;
    end else if (!rst_n || hreset_seen) begin
      ack_toggle_q <= req_seen;
    end
  end

  // Issue the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_req_q <= 1'b0;
    end else begin
      host_req_q <= new_request && !hreset_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (new_request) begin
      host_addr_q <= req_addr_q;
      host_write_q <= req_write_q;
      host_wdata_q <= req_wdata_q;
    end
  end

  assign req = host_req_q;
  assign req_addr = host_addr_q;
  assign req_write = host_write_q;
  assign req_wdata = host_wdata_q;

  // Keep the response through a reset, because hclk may take it after the acknowledge. A request
  // that a reset answers was not performed, so it gets ERROR.
  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      rsp_rdata_q <= rsp_rdata;
      rsp_error_q <= rsp_error;
    end else if ((!rst_n || hreset_seen) && ack_toggle_q != req_seen) begin
      rsp_rdata_q <= '0;
      rsp_error_q <= 1'b1;
    end
  end

endmodule
