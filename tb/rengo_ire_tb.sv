// Rengo-IRE top-level testbench

module rengo_ire_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [12:0] ADDR_ID           = 13'h000;
  localparam logic [12:0] ADDR_CONFIG       = 13'h004;
  localparam logic [12:0] ADDR_CTRL         = 13'h008;
  localparam logic [12:0] ADDR_APPLY        = 13'h00C;
  localparam logic [12:0] ADDR_STATUS       = 13'h010;
  localparam logic [12:0] ADDR_CAP_CTRL     = 13'h014;
  localparam logic [12:0] ADDR_TIMESTAMP    = 13'h018;
  localparam logic [12:0] ADDR_NCO_FREQ     = 13'h020;
  localparam logic [12:0] ADDR_NCO_SLOPE    = 13'h024;
  localparam logic [12:0] ADDR_NCO_PHASE    = 13'h028;
  localparam logic [12:0] ADDR_FREQ_OFFSET  = 13'h02C;
  localparam logic [12:0] ADDR_SLOPE_OFFSET = 13'h030;
  localparam logic [12:0] ADDR_START_DELAY  = 13'h034;
  localparam logic [12:0] ADDR_DRIFT        = 13'h038;
  localparam logic [12:0] ADDR_CHIP_LENGTH  = 13'h03C;
  localparam logic [12:0] ADDR_CODE_LENGTH  = 13'h040;
  localparam logic [12:0] ADDR_ENV_RATE     = 13'h044;
  localparam logic [12:0] ADDR_DIRECT_GAIN  = 13'h048;
  localparam logic [12:0] ADDR_CH_ENABLE    = 13'h04C;
  localparam logic [12:0] ADDR_LOOP_GAIN    = 13'h050;
  localparam logic [12:0] ADDR_RES_TIME     = 13'h080;
  localparam logic [12:0] ADDR_RES_FREQ     = 13'h084;
  localparam logic [12:0] ADDR_RES_SLOPE    = 13'h088;
  localparam logic [12:0] ADDR_RES_INFO     = 13'h08C;
  localparam logic [12:0] ADDR_CHANNEL      = 13'h100;
  localparam logic [12:0] ADDR_SINE         = 13'h400;
  localparam logic [12:0] ADDR_ENVELOPE     = 13'h800;
  localparam logic [12:0] ADDR_CODE         = 13'hC00;
  localparam logic [12:0] ADDR_CAPTURE      = 13'h1000;
  localparam logic [31:0] ID_VALUE          = 32'h4952_4541;

  // register classes
  localparam int CLASS_RW       = 0;
  localparam int CLASS_ZERO     = 1;
  localparam int CLASS_CONST    = 2;
  localparam int CLASS_VOLATILE = 3;
  localparam int CLASS_TABLE    = 4;
  localparam int CLASS_CAPTURE  = 5;

  // transfer outcomes
  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;
  localparam int DROPPED = 3;

  // htrans codes
  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  // vector limits
  localparam int HOST_DEPTH   = 4096;
  localparam int STREAM_DEPTH = 65536;

  typedef struct {
    int unsigned id;
    logic        sel;
    logic [1:0]  trans;
    logic [12:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          other_waits;
    bit          cancel_on_error;
    longint      not_before;
  } transfer_t;

  typedef struct {
    int          status;
    logic [31:0] rdata;
    int          waits;
    longint      accepted;
    realtime     accepted_ns;
  } result_t;

  // ports
  logic        clk_smp;
  logic        hclk;
  logic        rst_smp_n;
  logic        hresetn;
  logic [23:0] smp_iq;
  logic        smp_valid;
  logic        smp_sync;
  logic [31:0] dac_iq;
  logic        dac_valid;
  logic        hsel;
  logic [12:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rengo_ire dut (
    .clk_smp   (clk_smp),
    .hclk      (hclk),
    .rst_smp_n (rst_smp_n),
    .hresetn   (hresetn),
    .smp_iq    (smp_iq),
    .smp_valid (smp_valid),
    .smp_sync  (smp_sync),
    .dac_iq    (dac_iq),
    .dac_valid (dac_valid),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run settings
  string   test;
  string   cases_dir;
  int      seed;
  real     smp_period;
  real     smp_phase;
  real     hclk_phase;
  real     timeout_us;
  int      channels;
  int      errors;
  bit      verbose;
  longint  smp_edges;

  // run messages
  function automatic string outcome(input int status);
    case (status)
      0: return "OKAY";
      1: return "ERROR";
      2: return "aborted";
      default: return "dropped";
    endcase
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 30)
      $display("MISMATCH %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", smp_edges);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d mismatches", test, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // $finish takes effect at the end of the time step, so hold the caller until then
  task automatic abort_run(input string message);
    $display("%s: %s", test, message);
    $display("BENCH FAIL");
    $finish;
    forever #1us;
  endtask

  // ------------------------------------------------------------------
  // Clocks

  task automatic run_smp_clock();
    longint period_ps = longint'(smp_period * 1000.0 + 0.5);
    longint high_ps = period_ps / 2;
    longint low_ps = period_ps - high_ps;
    #(smp_phase);
    forever begin
      clk_smp = 1'b1;
      #(high_ps * 1ps);
      clk_smp = 1'b0;
      #(low_ps * 1ps);
    end
  endtask

  task automatic run_hclk();
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      #5ns;
      hclk = 1'b0;
      #5ns;
    end
  endtask

  always @(posedge clk_smp) smp_edges <= smp_edges + 1;

  // hclk posedges lie at hclk_phase + 10 m
  function automatic realtime hclk_edge_time(input longint cycle);
    return hclk_phase + 10.0 * real'(cycle - 1);
  endfunction

  function automatic longint hclk_edges_until(input realtime at);
    if (at < hclk_phase)
      return 0;
    return longint'($floor((at - hclk_phase) / 10.0)) + 1;
  endfunction

  // Move a time 10 ps clear of every clock edge so that no asynchronous change races an edge.
  function automatic realtime clear_of_edges(input realtime at);
    realtime t = at;
    for (int pass = 0; pass < 8; pass++) begin
      real smp_offset = (t - smp_phase) - smp_period * $floor((t - smp_phase) / smp_period);
      real hclk_offset = (t - hclk_phase) - 5.0 * $floor((t - hclk_phase) / 5.0);
      if (smp_offset < 0.010 || smp_offset > smp_period - 0.010 || hclk_offset < 0.010 || hclk_offset > 4.990)
        t = t + 0.023;
    end
    return t;
  endfunction

  // ------------------------------------------------------------------
  // AHB-Lite master with a second slave on the bus

  transfer_t issue_queue[$];
  result_t   results[int unsigned];
  int unsigned next_id;

  transfer_t address_phase;
  transfer_t data_phase;
  bit        data_phase_valid;
  int        data_phase_waits;
  bit        error_first_seen;
  longint    data_phase_accepted;
  realtime   data_phase_accepted_ns;
  longint    hcycle;
  longint    hreset_at;
  int        hreset_length;
  int        hreset_left;
  int        hreset_elapsed;
  bit        hreset_busy;
  longint    hreset_release_cycle;
  bit        to_dut_q;
  bit        other_ready_q;
  int        other_left;
  bit        noisy_idle;

  assign hready = to_dut_q ? hreadyout : other_ready_q;

  function automatic transfer_t filler();
    transfer_t t;
    t.id = 0;
    t.sel = noisy_idle ? 1'($urandom) : 1'b0;
    t.trans = IDLE;
    t.addr = noisy_idle ? 13'($urandom) : 13'h0;
    t.write = noisy_idle ? 1'($urandom) : 1'b0;
    t.size = noisy_idle ? 3'($urandom) : 3'd2;
    t.wdata = 32'h0;
    t.other_waits = 0;
    t.cancel_on_error = 0;
    t.not_before = 0;
    return t;
  endfunction

  function automatic void drive_address(input transfer_t t);
    hsel <= t.sel;
    htrans <= t.trans;
    haddr <= t.addr;
    hwrite <= t.write;
    hsize <= t.size;
  endfunction

  function automatic void issue_next();
    if (issue_queue.size() > 0 && issue_queue[0].not_before <= hcycle)
      address_phase = issue_queue.pop_front();
    else
      address_phase = filler();
    drive_address(address_phase);
  endfunction

  function automatic void complete(input int status, input logic [31:0] rdata);
    result_t r;
    r.status = status;
    r.rdata = rdata;
    r.waits = data_phase_waits;
    r.accepted = data_phase_accepted;
    r.accepted_ns = data_phase_accepted_ns;
    if (data_phase.id != 0) begin
      results[data_phase.id] = r;
    end else if (data_phase.sel && (status != OKAY || data_phase_waits != 0)) begin
      fail($sformatf("IDLE data phase answered %s after %0d wait states", outcome(status), data_phase_waits));
    end
  endfunction

  function automatic void record_dropped(input transfer_t t);
    result_t r;
    r.status = DROPPED;
    r.rdata = 32'h0;
    r.waits = 0;
    r.accepted = 0;
    r.accepted_ns = 0.0;
    if (t.id != 0)
      results[t.id] = r;
  endfunction

  // hresetn falls: the data phase is cut, the address phase and everything queued up to now is dropped
  function automatic void start_ahb_reset();
    if (data_phase.id != 0) begin
      result_t r;
      r.status = ABORTED;
      r.rdata = 32'h0;
      r.waits = data_phase_waits;
      r.accepted = data_phase_accepted;
      r.accepted_ns = data_phase_accepted_ns;
      results[data_phase.id] = r;
    end
    record_dropped(address_phase);
    while (issue_queue.size() > 0 && issue_queue[0].not_before <= hcycle)
      record_dropped(issue_queue.pop_front());
    data_phase = filler();
    data_phase.sel = 1'b0;
    to_dut_q <= 1'b0;
    other_ready_q <= 1'b1;
    hresetn <= 1'b0;
    hreset_busy = 1;
    hreset_left = hreset_length;
    hreset_elapsed = 0;
  endfunction

  always @(posedge hclk) begin : master
    bit ready;
    bit response;
    hcycle = hcycle + 1;
    ready = hready;
    response = to_dut_q ? hresp : 1'b0;

    if (hreset_busy) begin
      // hold hresetn and check the slave's outputs once it has clocked in the reset
      if (hreset_elapsed >= 1 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("hreadyout %b hresp %b during hresetn", hreadyout, hresp));
      hreset_elapsed = hreset_elapsed + 1;
      hreset_left = hreset_left - 1;
      if (hreset_left == 0) begin
        hresetn <= 1'b1;
        hreset_busy = 0;
        hreset_release_cycle = hcycle;
        issue_next();
      end else begin
        address_phase = filler();
        drive_address(address_phase);
      end
      hwdata <= $urandom;
    end else if (ready) begin
      // close the data phase and move the address phase into it
      if (data_phase_valid) begin
        if (response && !error_first_seen)
          fail($sformatf("one-cycle ERROR at 0x%03h", data_phase.addr));
        if (!response && error_first_seen)
          fail($sformatf("ERROR at 0x%03h ended with OKAY", data_phase.addr));
        complete(response ? ERROR : OKAY, hrdata);
      end
      data_phase = address_phase;
      data_phase_valid = 1;
      data_phase_waits = 0;
      error_first_seen = 0;
      data_phase_accepted = hcycle;
      data_phase_accepted_ns = $realtime;
      to_dut_q <= data_phase.sel;
      if (!data_phase.sel && data_phase.trans[1]) begin
        other_left = data_phase.other_waits;
        other_ready_q <= (other_left == 0);
      end else begin
        other_ready_q <= 1'b1;
      end
      hwdata <= (data_phase.sel && data_phase.write && data_phase.trans[1]) ? data_phase.wdata : $urandom;
      issue_next();
      if (hreset_at == hcycle)
        start_ahb_reset();
    end else begin
      // count a wait state
      data_phase_waits = data_phase_waits + 1;
      if (!to_dut_q) begin
        if (other_left > 0)
          other_left = other_left - 1;
        other_ready_q <= (other_left == 0);
      end
      if (error_first_seen)
        fail($sformatf("ERROR at 0x%03h longer than two cycles", data_phase.addr));
      if (response) begin
        error_first_seen = 1;
        // cancel the pipelined transfer, as a master may in the first ERROR cycle
        if (address_phase.id != 0 && address_phase.cancel_on_error) begin
          record_dropped(address_phase);
          address_phase = filler();
          address_phase.sel = 1'b0;
          drive_address(address_phase);
        end
      end
      if (hreset_at == hcycle)
        start_ahb_reset();
      if (data_phase_waits > 400)
        abort_run($sformatf("hreadyout held low for 400 hclk cycles at 0x%03h", data_phase.addr));
    end
  end

  // queue a transfer and return its id
  function automatic int unsigned push(input transfer_t t);
    next_id = next_id + 1;
    t.id = next_id;
    issue_queue.push_back(t);
    return next_id;
  endfunction

  task automatic wait_result(input int unsigned id, output result_t r);
    while (!results.exists(id))
      @(negedge hclk);
    r = results[id];
    results.delete(id);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  function automatic transfer_t make(input logic [12:0] addr, input bit write, input logic [31:0] wdata);
    transfer_t t;
    t.id = 0;
    t.sel = 1'b1;
    t.trans = NONSEQ;
    t.addr = addr;
    t.write = write;
    t.size = 3'd2;
    t.wdata = wdata;
    t.other_waits = 0;
    t.cancel_on_error = 0;
    t.not_before = 0;
    return t;
  endfunction

  // single transfers
  task automatic bus_write(input logic [12:0] addr, input logic [31:0] wdata, output int status);
    result_t r;
    wait_result(push(make(addr, 1, wdata)), r);
    status = r.status;
  endtask

  task automatic bus_read(input logic [12:0] addr, output logic [31:0] rdata, output int status);
    result_t r;
    wait_result(push(make(addr, 0, 32'h0)), r);
    rdata = r.rdata;
    status = r.status;
  endtask

  task automatic write_okay(input logic [12:0] addr, input logic [31:0] wdata);
    int status;
    bus_write(addr, wdata, status);
    if (status != OKAY)
      fail($sformatf("write 0x%03h got response %s, expected OKAY", addr, outcome(status)));
    else
      note_write(addr, wdata);
  endtask

  task automatic read_expect(input logic [12:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] rdata;
    int status;
    bus_read(addr, rdata, status);
    if (status != OKAY)
      fail($sformatf("read 0x%03h got response %s, expected OKAY", addr, outcome(status)));
    else if ((rdata & mask) !== (expected & mask))
      fail($sformatf("read 0x%03h = 0x%08h, expected 0x%08h mask 0x%08h", addr, rdata, expected, mask));
  endtask

  // ------------------------------------------------------------------
  // Scoreboard of host-visible state

  logic [31:0] board_value[int];
  logic [31:0] board_alternate[int];
  bit          board_has_alternate[int];
  bit          syn_enabled;
  bit          capture_busy;
  bit          smp_error_allowed;
  logic [31:0] last_timestamp;
  bit          timestamp_known;

  function automatic int addr_class(input logic [12:0] addr, output logic [31:0] mask);
    int channel;
    int offset;
    mask = 32'hFFFF_FFFF;
    if (addr >= ADDR_CAPTURE)
      return CLASS_CAPTURE;
    if (addr >= ADDR_ENVELOPE && addr < ADDR_CODE) begin
      mask = 32'h0000_FFFF;
      return CLASS_TABLE;
    end
    if (addr >= ADDR_SINE)
      return CLASS_TABLE;
    if (addr >= ADDR_CHANNEL) begin
      channel = int'(addr - ADDR_CHANNEL) / 32;
      offset = int'(addr - ADDR_CHANNEL) % 32;
      if (channel >= channels)
        return CLASS_ZERO;
      case (offset)
        0: mask = 32'h0000_01FF;
        4: mask = 32'hFFFF_FFFF;
        8: mask = 32'h0000_0FFF;
        default: return CLASS_ZERO;
      endcase
      return CLASS_RW;
    end
    case (addr)
      ADDR_ID, ADDR_CONFIG: return CLASS_CONST;
      ADDR_CTRL: begin
        mask = 32'h0000_000F;
        return CLASS_RW;
      end
      ADDR_APPLY, ADDR_STATUS, ADDR_CAP_CTRL, ADDR_TIMESTAMP: return CLASS_VOLATILE;
      ADDR_NCO_FREQ, ADDR_NCO_SLOPE, ADDR_NCO_PHASE, ADDR_FREQ_OFFSET, ADDR_SLOPE_OFFSET: return CLASS_RW;
      ADDR_START_DELAY, ADDR_DRIFT, ADDR_CHIP_LENGTH, ADDR_ENV_RATE, ADDR_DIRECT_GAIN: begin
        mask = 32'h0000_FFFF;
        return CLASS_RW;
      end
      ADDR_CODE_LENGTH: begin
        mask = 32'h0000_1FFF;
        return CLASS_RW;
      end
      ADDR_CH_ENABLE: begin
        mask = (32'h1 << channels) - 1;
        return CLASS_RW;
      end
      ADDR_LOOP_GAIN: begin
        mask = 32'h00FF_FFFF;
        return CLASS_RW;
      end
      ADDR_RES_TIME, ADDR_RES_FREQ, ADDR_RES_SLOPE, ADDR_RES_INFO: return CLASS_VOLATILE;
      default: return CLASS_ZERO;
    endcase
  endfunction

  function automatic int predict(input transfer_t t);
    logic [31:0] mask;
    int kind;
    if (t.size != 3'd2 || t.addr[1:0] != 2'b00)
      return ERROR;
    kind = addr_class(t.addr, mask);
    if (kind == CLASS_TABLE && syn_enabled)
      return ERROR;
    if (kind == CLASS_CAPTURE && (t.write || capture_busy))
      return ERROR;
    return OKAY;
  endfunction

  // record a write that is known to have been performed
  function automatic void note_write(input logic [12:0] addr, input logic [31:0] wdata);
    logic [31:0] mask;
    int kind = addr_class(addr, mask);
    if (kind == CLASS_RW || kind == CLASS_TABLE) begin
      board_value[int'(addr)] = wdata & mask;
      board_has_alternate.delete(int'(addr));
    end
    if (addr == ADDR_CTRL)
      syn_enabled = wdata[1];
  endfunction

  // every clk_smp register returns to 0, the memories keep their contents
  function automatic void board_smp_reset();
    int keys[$];
    foreach (board_value[key])
      keys.push_back(key);
    foreach (keys[i]) begin
      if (keys[i] < int'(ADDR_SINE)) begin
        board_value[keys[i]] = 32'h0;
        board_has_alternate.delete(keys[i]);
      end
    end
    syn_enabled = 0;
    capture_busy = 0;
    timestamp_known = 0;
  endfunction

  function automatic void check_read(input transfer_t t, input logic [31:0] rdata);
    logic [31:0] mask;
    int kind = addr_class(t.addr, mask);
    int key = int'(t.addr);
    case (kind)
      CLASS_ZERO:
        if (rdata !== 32'h0)
          fail($sformatf("unused 0x%03h reads 0x%08h", t.addr, rdata));
      CLASS_CONST: begin
        if (t.addr == ADDR_ID && rdata !== ID_VALUE)
          fail($sformatf("ID reads 0x%08h", rdata));
        if (t.addr == ADDR_CONFIG && rdata !== 32'(channels))
          fail($sformatf("CONFIG reads 0x%08h", rdata));
      end
      CLASS_RW, CLASS_TABLE: begin
        if (board_has_alternate.exists(key)) begin
          if (rdata !== board_value[key] && rdata !== board_alternate[key])
            fail($sformatf("0x%03h reads 0x%08h, expected 0x%08h or 0x%08h", t.addr, rdata,
                           board_value[key], board_alternate[key]));
          board_value[key] = rdata;
          board_has_alternate.delete(key);
        end else if (board_value.exists(key)) begin
          if (rdata !== board_value[key])
            fail($sformatf("0x%03h reads 0x%08h, expected 0x%08h", t.addr, rdata, board_value[key]));
        end else if ((rdata & ~mask) !== 32'h0) begin
          fail($sformatf("0x%03h reads 0x%08h, unused bits set", t.addr, rdata));
        end
        if (t.addr == ADDR_CTRL)
          syn_enabled = rdata[1];
      end
      CLASS_VOLATILE:
        if (t.addr == ADDR_TIMESTAMP) begin
          if (timestamp_known && rdata == last_timestamp)
            fail($sformatf("TIMESTAMP did not advance from 0x%08h", rdata));
          last_timestamp = rdata;
          timestamp_known = 1;
        end
      default: ;
    endcase
  endfunction

  // compare one completed transfer with the scoreboard
  task automatic score(input transfer_t t, input result_t r);
    logic [31:0] mask;
    int kind = addr_class(t.addr, mask);
    int expected = predict(t);
    if (!t.sel) begin
      if (r.status != OKAY && r.status != DROPPED && r.status != ABORTED)
        fail("transfer to the other slave failed");
      return;
    end
    if (t.trans == IDLE || t.trans == BUSY) begin
      if (r.status == OKAY && r.waits != 0)
        fail($sformatf("IDLE or BUSY took %0d wait states", r.waits));
      if (r.status == ERROR)
        fail("IDLE or BUSY got ERROR");
      return;
    end
    case (r.status)
      DROPPED: ;
      ABORTED:
        if (t.write && expected == OKAY && (kind == CLASS_RW || kind == CLASS_TABLE)) begin
          int key = int'(t.addr);
          if (board_value.exists(key)) begin
            board_alternate[key] = t.wdata & mask;
            board_has_alternate[key] = 1;
          end
          if (t.addr == ADDR_CTRL)
            syn_enabled = syn_enabled | t.wdata[1];
        end
      ERROR:
        if (expected == OKAY && !smp_error_allowed)
          fail($sformatf("%s 0x%03h size %0d got ERROR, expected OKAY", t.write ? "write" : "read",
                         t.addr, t.size));
      OKAY:
        if (expected == ERROR)
          fail($sformatf("%s 0x%03h size %0d got OKAY, expected ERROR", t.write ? "write" : "read",
                         t.addr, t.size));
        else if (t.write)
          note_write(t.addr, t.wdata);
        else
          check_read(t, r.rdata);
      default: ;
    endcase
  endtask

  task automatic run_batch(input transfer_t batch[$]);
    int unsigned ids[$];
    result_t r;
    foreach (batch[i])
      ids.push_back(push(batch[i]));
    foreach (batch[i]) begin
      wait_result(ids[i], r);
      score(batch[i], r);
    end
  endtask

  // ------------------------------------------------------------------
  // Random host traffic

  function automatic logic [12:0] random_rw_register();
    int pick = $urandom_range(13 + 3 * channels - 1);
    if (pick < 13)
      return ADDR_NCO_FREQ + 13'(4 * pick);
    pick = pick - 13;
    return ADDR_CHANNEL + 13'(32 * (pick / 3) + 4 * (pick % 3));
  endfunction

  // a few words per table, so that reads often follow writes
  function automatic logic [12:0] random_table_word();
    logic [12:0] base;
    case ($urandom_range(2))
      0: base = ADDR_SINE;
      1: base = ADDR_ENVELOPE;
      default: base = ADDR_CODE;
    endcase
    return base + 13'(4 * ($urandom_range(5) * 37 % 256));
  endfunction

  function automatic logic [12:0] random_unused();
    case ($urandom_range(4))
      0: return 13'h01C;
      1: return 13'h054 + 13'(4 * $urandom_range(10));
      2: return 13'h090 + 13'(4 * $urandom_range(27));
      3: return ADDR_CHANNEL + 13'(32 * $urandom_range(channels - 1)) + 13'(12 + 4 * $urandom_range(4));
      default: return ADDR_CHANNEL + 13'(32 * $urandom_range(23, channels)) + 13'(4 * $urandom_range(7));
    endcase
  endfunction

  function automatic transfer_t random_transfer(input bit allow_control);
    transfer_t t = make(random_rw_register(), 1'($urandom), $urandom);
    int pick = $urandom_range(99);
    t.cancel_on_error = ($urandom_range(3) == 0);
    if (pick < 38) begin
      // plain register
    end else if (pick < 58) begin
      t.addr = random_table_word();
    end else if (pick < 64) begin
      t.addr = random_unused();
    end else if (pick < 67) begin
      t.addr = $urandom_range(1) ? ADDR_ID : ADDR_CONFIG;
    end else if (pick < 70) begin
      t.addr = ADDR_CAPTURE + 13'(4 * $urandom_range(1023));
      t.write = ($urandom_range(3) == 0);
    end else if (pick < 76) begin
      t.size = 3'($urandom_range(7));
      if (t.size == 3'd2)
        t.size = 3'd1;
    end else if (pick < 81) begin
      t.addr[1:0] = 2'($urandom_range(3, 1));
      t.size = ($urandom_range(1) == 0) ? 3'd2 : 3'($urandom_range(7));
    end else if (pick < 87) begin
      t.trans = $urandom_range(1) ? IDLE : BUSY;
      t.addr = 13'($urandom);
    end else if (pick < 93) begin
      t.sel = 1'b0;
      t.addr = 13'($urandom);
      t.other_waits = $urandom_range(3);
    end else if (pick < 96) begin
      t.addr = ADDR_TIMESTAMP;
      t.write = 1'b0;
    end else if (allow_control) begin
      t.addr = ADDR_CTRL;
      t.wdata = {28'($urandom), 1'b0, 1'($urandom), 1'b0, 1'($urandom)};
      if ($urandom_range(2) != 0)
        t.wdata[1] = 1'b0;
    end else begin
      t.addr = ADDR_APPLY;
      t.write = 1'b1;
      t.wdata = 32'h2;
    end
    return t;
  endfunction

  // an incrementing burst over the NCO registers, with a BUSY beat inside
  function automatic void add_burst(ref transfer_t batch[$]);
    int beats = $urandom_range(4, 2);
    logic [12:0] start = ADDR_NCO_FREQ + 13'(4 * $urandom_range(5 - beats + 1));
    bit write = 1'($urandom);
    for (int beat = 0; beat < beats; beat++) begin
      transfer_t t = make(start + 13'(4 * beat), write, $urandom);
      t.trans = (beat == 0) ? NONSEQ : SEQ;
      if (beat > 0 && $urandom_range(2) == 0) begin
        transfer_t busy = t;
        busy.trans = BUSY;
        batch.push_back(busy);
      end
      batch.push_back(t);
    end
  endfunction

  function automatic void random_batch(ref transfer_t batch[$], input int count, input bit allow_control);
    batch.delete();
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(15) == 0)
        add_burst(batch);
      else
        batch.push_back(random_transfer(allow_control));
    end
  endfunction

  task automatic random_traffic(input int count, input bit allow_control);
    transfer_t batch[$];
    random_batch(batch, count, allow_control);
    run_batch(batch);
  endtask

  // read every tracked word back, in one back-to-back batch
  task automatic read_back_all();
    transfer_t batch[$];
    int keys[$];
    foreach (board_value[key])
      keys.push_back(key);
    keys.shuffle();
    foreach (keys[i]) begin
      transfer_t t = make(13'(keys[i]), 0, 32'h0);
      if (keys[i] >= int'(ADDR_SINE) && syn_enabled)
        continue;
      batch.push_back(t);
    end
    run_batch(batch);
  endtask

  // ------------------------------------------------------------------
  // Sample stream player and output checker

  logic [95:0] host_memory[HOST_DEPTH];
  logic [27:0] stream_memory[STREAM_DEPTH];
  logic [35:0] expect_memory[STREAM_DEPTH];
  logic [35:0] alternate_memory[STREAM_DEPTH];
  bit          have_alternate;
  int          stream_length;
  int          stream_index;
  int          stream_reached;
  bit          stream_start;
  bit          stream_running;
  bit          stream_done;
  bit          background;
  bit          background_valid;
  int          background_sync_gap;
  int          loop_probe;
  int          loop_latency;
  int          output_mismatches;
  int          valid_first;
  int          valid_last;
  int          valid_count;
  realtime     valid_first_ns;
  realtime     valid_last_ns;

  function automatic void check_output(input int k);
    logic [35:0] expected = expect_memory[k];
    bit agrees = (dac_valid === expected[32]) && (dac_iq === expected[31:0]);
    if (dac_valid === 1'b1) begin
      if (valid_first < 0) begin
        valid_first = k;
        valid_first_ns = $realtime;
      end
      valid_last = k;
      valid_last_ns = $realtime;
      valid_count = valid_count + 1;
    end
    if (expected[33] && !agrees) begin
      output_mismatches = output_mismatches + 1;
      fail($sformatf("cycle %0d: dac_valid %b dac_iq 0x%08h, expected %b 0x%08h", k, dac_valid, dac_iq,
                     expected[32], expected[31:0]));
    end
    if (have_alternate && loop_latency < 0 && expected[33] && expected[31:0] != alternate_memory[k][31:0]) begin
      if (agrees)
        loop_latency = k - loop_probe + 1;
      else
        fail($sformatf("cycle %0d: the probe's correction is not seen at the output", k));
    end
  endfunction

  always @(negedge clk_smp) begin
    if (stream_running) begin
      if (stream_index > 0) begin
        check_output(stream_index - 1);
        stream_reached = stream_index - 1;
      end
      if (stream_index < stream_length) begin
        smp_sync <= stream_memory[stream_index][25];
        smp_valid <= stream_memory[stream_index][24];
        smp_iq <= stream_memory[stream_index][23:0];
        stream_index = stream_index + 1;
      end else begin
        smp_sync <= 1'b0;
        smp_valid <= 1'b0;
        smp_iq <= 24'h0;
        stream_running = 0;
        stream_done = 1;
      end
    end else if (stream_start) begin
      stream_start = 0;
      stream_running = 1;
      stream_index = 1;
      stream_reached = -1;
      smp_sync <= stream_memory[0][25];
      smp_valid <= stream_memory[0][24];
      smp_iq <= stream_memory[0][23:0];
    end else if (background) begin
      // drive random samples with a sync every few hundred cycles
      background_valid = ($urandom_range(7) != 0);
      smp_valid <= background_valid;
      smp_iq <= 24'($urandom);
      smp_sync <= background_valid && ($urandom_range(background_sync_gap) == 0);
    end
  end

  task automatic play_stream();
    stream_done = 0;
    output_mismatches = 0;
    valid_first = -1;
    valid_last = -1;
    valid_count = 0;
    stream_start = 1;
    wait (stream_done);
  endtask

  // ------------------------------------------------------------------
  // Resets

  real    smp_reset_low;
  int     ahb_reset_low;
  longint edges_at_release;

  // drive one rst_smp_n pulse between two times chosen clear of the clock edges
  task automatic drive_smp_reset(input realtime assert_at, input realtime release_at);
    if (assert_at > $realtime)
      #(assert_at - $realtime);
    rst_smp_n = 1'b0;
    #(release_at - $realtime);
    rst_smp_n = 1'b1;
    edges_at_release = smp_edges;
  endtask

  // table words that the transfers around a rst_smp_n pulse write
  function automatic logic [12:0] probe_word(input int i);
    return ADDR_SINE + 13'(4 * (248 + i));
  endfunction

  task automatic prepare_probes();
    for (int i = 0; i < 8; i++)
      write_okay(probe_word(i), $urandom);
  endtask

  // a write sampled while the hclk side must see the clk_smp domain in reset; one only, so that the
  // probes still start in the first cycle after the release
  task automatic queue_held_writes(input realtime seen_from, ref int unsigned ids[$], ref transfer_t writes[$]);
    ids.delete();
    writes.delete();
    for (int i = 6; i < 7; i++) begin
      transfer_t t = make(probe_word(i), 1, $urandom);
      t.not_before = hclk_edges_until(seen_from);
      writes.push_back(t);
      ids.push_back(push(t));
    end
  endtask

  task automatic check_held_writes(input realtime seen_from, input realtime released, ref int unsigned ids[$],
                                   ref transfer_t writes[$]);
    result_t r;
    foreach (ids[i]) begin
      wait_result(ids[i], r);
      if (r.accepted_ns > seen_from && r.accepted_ns < released) begin
        if (r.status != ERROR)
          fail($sformatf("write 0x%03h during rst_smp_n got %s, expected ERROR", writes[i].addr, outcome(r.status)));
      end else if (r.status == OKAY) begin
        note_write(writes[i].addr, writes[i].wdata);
      end
    end
  endtask

  // queue the probe writes so that the first is sampled at the first hclk edge after first_cycle
  task automatic queue_probes(input longint first_cycle, ref int unsigned ids[$], ref logic [31:0] values[$]);
    ids.delete();
    values.delete();
    for (int i = 0; i < 6; i++) begin
      transfer_t t = make(probe_word(i), 1, $urandom);
      t.not_before = first_cycle;
      values.push_back(t.wdata);
      ids.push_back(push(t));
    end
  endtask

  // ERROR until the hclk side has seen the rst_smp_n release, OKAY after, and an OKAY write is performed once
  task automatic check_probes(input realtime released, input longint first_cycle, ref int unsigned ids[$],
                              ref logic [31:0] values[$], input bit exact_start);
    result_t r;
    bit seen_okay = 0;
    realtime bound = released + 3.0 * smp_period + 30.0;
    transfer_t batch[$];
    for (int i = 0; i < 6; i++) begin
      wait_result(ids[i], r);
      if (i == 0 && exact_start && r.accepted != first_cycle + 1)
        abort_run($sformatf("bench: probe sampled at hclk cycle %0d, not %0d", r.accepted, first_cycle + 1));
      if (r.status == OKAY) begin
        seen_okay = 1;
        note_write(probe_word(i), values[i]);
      end else if (r.status == ERROR) begin
        if (seen_okay)
          fail("ERROR after OKAY following the rst_smp_n release");
        if (r.accepted_ns > bound)
          fail($sformatf("ERROR for a transfer %0.3f ns after the rst_smp_n release", r.accepted_ns - released));
      end else begin
        fail($sformatf("probe after the rst_smp_n release ended with %s", outcome(r.status)));
      end
    end
    for (int i = 0; i < 6; i++)
      batch.push_back(make(probe_word(i), 0, 32'h0));
    run_batch(batch);
  endtask

  function automatic logic [31:0] write_mask(input logic [12:0] addr);
    logic [31:0] mask;
    int kind = addr_class(addr, mask);
    return mask;
  endfunction

  // outcome of a table write cut by a reset: performed, not performed, or either
  function automatic void settle_victim(input transfer_t t, input int status, input bit old_known,
                                        input logic [31:0] old_value);
    int key = int'(t.addr);
    board_has_alternate.delete(key);
    case (status)
      OKAY: board_value[key] = t.wdata & write_mask(t.addr);
      ABORTED:
        if (old_known) begin
          board_value[key] = old_value;
          board_alternate[key] = t.wdata & write_mask(t.addr);
          board_has_alternate[key] = 1;
        end else begin
          board_value.delete(key);
        end
      default:
        if (old_known)
          board_value[key] = old_value;
        else
          board_value.delete(key);
    endcase
  endfunction

  // two back-to-back victims: a table write, then a register write
  task automatic queue_victims(input longint start_cycle, output transfer_t first, output transfer_t second,
                               output int unsigned first_id, output int unsigned second_id);
    first = make(random_table_word(), 1, $urandom);
    first.not_before = start_cycle;
    second = make(random_rw_register(), 1, $urandom);
    second.not_before = start_cycle;
    first_id = push(first);
    second_id = push(second);
  endtask

  // rst_smp_n alone, asserted offset ns after the victims' address phase is driven
  task automatic smp_reset_point(input realtime offset, input int point);
    transfer_t first;
    transfer_t second;
    int unsigned first_id;
    int unsigned second_id;
    int unsigned probe_ids[$];
    logic [31:0] probe_values[$];
    result_t first_result;
    result_t second_result;
    longint start;
    realtime assert_at;
    realtime released;
    realtime seen_from;
    int unsigned held_ids[$];
    transfer_t held_writes[$];
    logic [31:0] old_value;
    bit old_known;

    random_traffic(10, 1);
    stop_synthesizer();
    prepare_probes();
    start = hcycle + 3;
    queue_victims(start, first, second, first_id, second_id);
    old_known = board_value.exists(int'(first.addr)) && !board_has_alternate.exists(int'(first.addr));
    old_value = old_known ? board_value[int'(first.addr)] : 32'h0;

    assert_at = clear_of_edges(hclk_edge_time(start) + offset);
    released = clear_of_edges(assert_at + smp_reset_low);
    seen_from = assert_at + 3.0 * smp_period + 30.0;
    fork
      drive_smp_reset(assert_at, released);
    join_none
    queue_held_writes(seen_from, held_ids, held_writes);
    queue_probes(hclk_edges_until(released), probe_ids, probe_values);

    wait_result(first_id, first_result);
    wait_result(second_id, second_result);
    if ($realtime >= released)
      fail($sformatf("point %0d: a victim was still open at the rst_smp_n release", point));
    check_held_writes(seen_from, released, held_ids, held_writes);
    if (first_result.status != OKAY && first_result.status != ERROR)
      fail($sformatf("point %0d: table victim ended with %s", point, outcome(first_result.status)));
    if (second_result.status != OKAY && second_result.status != ERROR)
      fail($sformatf("point %0d: register victim ended with %s", point, outcome(second_result.status)));
    wait (rst_smp_n === 1'b1);
    board_smp_reset();
    board_value[int'(second.addr)] = 32'h0;
    settle_victim(first, first_result.status, old_known, old_value);
    if (verbose)
      $display("point %0d: reset at %0.3f ns, victims 0x%03h=0x%08h %0d (accepted %0.3f ns, old %0d:0x%08h), 0x%03h %0d",
               point, assert_at, first.addr, first.wdata, first_result.status, first_result.accepted_ns, old_known,
               old_value, second.addr, second_result.status);

    check_probes(released, hclk_edges_until(released), probe_ids, probe_values, 1);
    read_back_all();
    read_expect(ADDR_CAP_CTRL, 32'h0, 32'hFFFF_FFFF);
  endtask

  // hresetn alone, or with rst_smp_n, falling offset cycles after the victims' address phase is driven
  task automatic ahb_reset_point(input int offset, input int point, input bit with_smp);
    transfer_t first;
    transfer_t second;
    transfer_t probe_write;
    transfer_t probe_read;
    int unsigned first_id;
    int unsigned second_id;
    int unsigned probe_write_id;
    int unsigned probe_read_id;
    int unsigned probe_ids[$];
    logic [31:0] probe_values[$];
    result_t first_result;
    result_t second_result;
    result_t probe_write_result;
    result_t probe_read_result;
    longint start;
    realtime assert_at;
    realtime released;
    logic [31:0] old_table;
    logic [31:0] old_register;
    bit old_table_known;
    bit old_register_known;

    random_traffic(10, 1);
    stop_synthesizer();
    if (with_smp)
      prepare_probes();
    start = hcycle + 3;
    queue_victims(start, first, second, first_id, second_id);
    old_table_known = board_value.exists(int'(first.addr)) && !board_has_alternate.exists(int'(first.addr));
    old_table = old_table_known ? board_value[int'(first.addr)] : 32'h0;
    old_register_known = board_value.exists(int'(second.addr)) && !board_has_alternate.exists(int'(second.addr));
    old_register = old_register_known ? board_value[int'(second.addr)] : 32'h0;

    // drop hresetn at the edge start + offset, release it in step with hclk
    hreset_length = ahb_reset_low;
    hreset_at = start + offset;
    if (with_smp) begin
      assert_at = clear_of_edges(hclk_edge_time(hreset_at) + (real'($urandom_range(2000)) / 1000.0 - 1.0) * smp_period);
      released = clear_of_edges(assert_at + smp_reset_low);
      fork
        drive_smp_reset(assert_at, released);
      join_none
      queue_probes(hclk_edges_until(released), probe_ids, probe_values);
    end else begin
      // queue a write and its read-back for the first cycle after release
      probe_write = make(random_rw_register(), 1, $urandom);
      probe_write.not_before = hreset_at + 1;
      probe_read = probe_write;
      probe_read.write = 1'b0;
      probe_write_id = push(probe_write);
      probe_read_id = push(probe_read);
    end

    wait_result(first_id, first_result);
    wait_result(second_id, second_result);
    while (hreset_busy || hcycle <= hreset_at)
      @(negedge hclk);
    hreset_at = -1;

    if (with_smp) begin
      wait (rst_smp_n === 1'b1);
      board_smp_reset();
      board_value[int'(second.addr)] = 32'h0;
      settle_victim(first, first_result.status, old_table_known, old_table);
      check_probes(released, hclk_edges_until(released), probe_ids, probe_values, 1);
    end else begin
      settle_victim(first, first_result.status, old_table_known, old_table);
      settle_victim(second, second_result.status, old_register_known, old_register);
      if (first_result.status == ERROR || second_result.status == ERROR)
        fail($sformatf("point %0d: a victim got ERROR", point));
      wait_result(probe_write_id, probe_write_result);
      wait_result(probe_read_id, probe_read_result);
      if (probe_write_result.accepted != hreset_release_cycle + 1)
        abort_run($sformatf("bench: first write after hresetn sampled at %0d, release at %0d",
                            probe_write_result.accepted, hreset_release_cycle));
      if (probe_write_result.status != OKAY || probe_read_result.status != OKAY)
        fail($sformatf("point %0d: write and read in the first cycle after hresetn got %s and %s", point,
                       outcome(probe_write_result.status), outcome(probe_read_result.status)));
      else if (probe_read_result.rdata !== (probe_write.wdata & write_mask(probe_write.addr)))
        fail($sformatf("point %0d: first read after hresetn 0x%08h, wrote 0x%08h", point,
                       probe_read_result.rdata, probe_write.wdata));
      note_write(probe_write.addr, probe_write.wdata);
    end

    // settle each victim, then overwrite it and watch for a late replay
    begin
      transfer_t batch[$];
      batch.push_back(make(first.addr, 0, 32'h0));
      batch.push_back(make(second.addr, 0, 32'h0));
      batch.push_back(make(first.addr, 1, $urandom));
      batch.push_back(make(second.addr, 1, $urandom));
      run_batch(batch);
    end
    wait_hclk(20);
    read_back_all();
  endtask

  // ------------------------------------------------------------------
  // Vector player

  task automatic load_vectors(input string name);
    string folder = {cases_dir, "/", name};
    int fd;
    foreach (host_memory[i])
      host_memory[i] = {96{1'b1}};
    foreach (stream_memory[i])
      stream_memory[i] = {28{1'b1}};
    foreach (expect_memory[i])
      expect_memory[i] = {36{1'b1}};
    foreach (alternate_memory[i])
      alternate_memory[i] = {36{1'b1}};

    fd = $fopen({folder, "/host.hex"}, "r");
    if (fd == 0)
      abort_run({"missing ", folder, "/host.hex"});
    $fclose(fd);
    fd = $fopen({folder, "/stream.hex"}, "r");
    if (fd == 0)
      abort_run({"missing ", folder, "/stream.hex"});
    $fclose(fd);
    fd = $fopen({folder, "/expect.hex"}, "r");
    if (fd == 0)
      abort_run({"missing ", folder, "/expect.hex"});
    $fclose(fd);
    $readmemh({folder, "/host.hex"}, host_memory);
    $readmemh({folder, "/stream.hex"}, stream_memory);
    $readmemh({folder, "/expect.hex"}, expect_memory);
    fd = $fopen({folder, "/expect_alt.hex"}, "r");
    have_alternate = (fd != 0);
    if (have_alternate) begin
      $fclose(fd);
      $readmemh({folder, "/expect_alt.hex"}, alternate_memory);
    end

    // take the stream length from END and check that every file holds it
    stream_length = -1;
    foreach (host_memory[i]) begin
      if (host_memory[i][95:88] == 8'h20) begin
        stream_length = int'(host_memory[i][31:0]);
        break;
      end
    end
    if (stream_length < 1 || stream_length > STREAM_DEPTH)
      abort_run({folder, "/host.hex has no END with a stream length"});
    for (int k = 0; k < stream_length; k++) begin
      if (stream_memory[k][27:26] != 2'b00)
        abort_run($sformatf("%s/stream.hex ends before cycle %0d", folder, k));
      if (expect_memory[k][35:34] != 2'b00)
        abort_run($sformatf("%s/expect.hex ends before cycle %0d", folder, k));
      if (have_alternate && alternate_memory[k][35:34] != 2'b00)
        abort_run($sformatf("%s/expect_alt.hex ends before cycle %0d", folder, k));
    end
    $display("%s: %0d stream cycles%s", folder, stream_length, have_alternate ? ", with the loop probe" : "");
  endtask

  task automatic play_vectors(input string name);
    logic [7:0]  op;
    logic [12:0] addr;
    logic [31:0] data;
    logic [31:0] argument;
    logic [31:0] rdata;
    int status;
    bit started = 0;
    logic [31:0] last_read[int];

    load_vectors(name);
    for (int i = 0; i < HOST_DEPTH; i++) begin
      op = host_memory[i][95:88];
      addr = host_memory[i][76:64];
      data = host_memory[i][63:32];
      argument = host_memory[i][31:0];
      case (op)
        8'h01: begin
          bus_write(addr, data, status);
          if (status != OKAY)
            fail($sformatf("op %0d: write 0x%03h got %s, expected OKAY", i, addr, outcome(status)));
        end
        8'h02: begin
          bus_read(addr, rdata, status);
          if (status != OKAY)
            fail($sformatf("op %0d: read 0x%03h got %s, expected OKAY", i, addr, outcome(status)));
          else if ((rdata & argument) !== (data & argument))
            fail($sformatf("op %0d: read 0x%03h = 0x%08h, expected 0x%08h mask 0x%08h", i, addr, rdata, data,
                           argument));
          if (status == OKAY)
            last_read[int'(addr)] = rdata;
        end
        8'h05: begin
          if (!last_read.exists(int'(addr)))
            abort_run($sformatf("op %0d: READ_DELTA of 0x%03h without an earlier read", i, addr));
          bus_read(addr, rdata, status);
          if (status != OKAY)
            fail($sformatf("op %0d: read 0x%03h got %s, expected OKAY", i, addr, outcome(status)));
          else if (((rdata - last_read[int'(addr)]) & argument) !== (data & argument))
            fail($sformatf("op %0d: read 0x%03h = 0x%08h, moved by 0x%08h from 0x%08h, expected 0x%08h mask 0x%08h", i,
                           addr, rdata, rdata - last_read[int'(addr)], last_read[int'(addr)], data, argument));
          if (status == OKAY)
            last_read[int'(addr)] = rdata;
        end
        8'h03: begin
          bus_write(addr, data, status);
          if (status != ERROR)
            fail($sformatf("op %0d: write 0x%03h got %s, expected ERROR", i, addr, outcome(status)));
        end
        8'h04: begin
          bus_read(addr, rdata, status);
          if (status != ERROR)
            fail($sformatf("op %0d: read 0x%03h got %s, expected ERROR", i, addr, outcome(status)));
        end
        8'h10: begin
          stream_done = 0;
          output_mismatches = 0;
          valid_first = -1;
          valid_last = -1;
          valid_count = 0;
          stream_start = 1;
          started = 1;
        end
        8'h11: begin
          if (!started)
            abort_run($sformatf("op %0d: WAIT_STREAM before START_STREAM", i));
          while (!stream_done && stream_reached < int'(argument))
            @(negedge hclk);
        end
        8'h12: wait_hclk(int'(argument));
        8'h13: loop_probe = int'(argument);
        8'h20: begin
          if (!started)
            abort_run($sformatf("op %0d: END before START_STREAM", i));
          wait (stream_done);
          break;
        end
        default: abort_run($sformatf("op %0d: unknown code 0x%02h", i, op));
      endcase
    end
    $display("%s: stream done, %0d output mismatches", name, output_mismatches);

    if (name == "workload") begin
      if (valid_first < 0)
        fail("dac_valid never rose");
      else begin
        $display("FIGURE samples_per_cycle %0.4f", real'(valid_count) / real'(valid_last - valid_first + 1));
        $display("FIGURE sustained_start_ns %0.1f", valid_first_ns);
        $display("FIGURE sustained_end_ns %0.1f", valid_last_ns);
      end
      if (!have_alternate)
        fail("workload has no expect_alt.hex for the loop latency");
    end
    if (have_alternate) begin
      if (loop_latency < 0)
        fail("no cycle where the probe's correction shows");
      else
        $display("FIGURE loop_latency_cycles %0d", loop_latency);
    end
  endtask

  // ------------------------------------------------------------------
  // Reset sequences

  task automatic initial_reset();
    realtime released;
    rst_smp_n = 1'b0;
    hreset_busy = 1;
    hreset_left = 12;
    hreset_elapsed = -100;
    #(24.0 * smp_period);
    released = clear_of_edges($realtime + 0.37 * smp_period);
    #(released - $realtime);
    rst_smp_n = 1'b1;
    wait (!hreset_busy);
    // let the hclk side see the release
    #(4.0 * smp_period + 40.0);
    wait_hclk(1);
  endtask

  // length of a plain register write in hclk cycles, from address phase to OKAY
  task automatic measure_transfer(output int cycles);
    result_t r;
    transfer_t t = make(ADDR_NCO_FREQ, 1, $urandom);
    wait_result(push(t), r);
    cycles = r.waits + 1;
    if (r.status != OKAY)
      fail($sformatf("write to NCO_FREQ got %s", outcome(r.status)));
    note_write(t.addr, t.wdata);
    read_expect(ADDR_NCO_FREQ, t.wdata, 32'hFFFF_FFFF);
  endtask

  // make SYN_EN 0 so that the tables can be reached
  task automatic stop_synthesizer();
    if (syn_enabled)
      write_okay(ADDR_CTRL, 32'h0);
  endtask

  // ------------------------------------------------------------------
  // Own runs

  task automatic run_host();
    int length;
    logic [31:0] rdata;
    int status;
    transfer_t batch[$];

    $display("host: identity and configuration");
    bus_read(ADDR_CONFIG, rdata, status);
    channels = int'(rdata[3:0]);
    if (status != OKAY || channels < 3 || channels > 6 || rdata[31:4] != 0)
      abort_run($sformatf("CONFIG reads 0x%08h with response %0d", rdata, status));
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    measure_transfer(length);
    $display("host: a register write takes %0d hclk cycles", length);

    $display("host: reset values and write, read back of every register");
    for (int i = 0; i < 13 + 3 * channels; i++) begin
      logic [12:0] addr = (i < 13) ? ADDR_NCO_FREQ + 13'(4 * i)
                                   : ADDR_CHANNEL + 13'(32 * ((i - 13) / 3) + 4 * ((i - 13) % 3));
      if (addr != ADDR_NCO_FREQ)
        board_value[int'(addr)] = 32'h0;
    end
    board_value[int'(ADDR_CTRL)] = 32'h0;
    read_back_all();
    batch.delete();
    foreach (board_value[key]) begin
      batch.push_back(make(13'(key), 1, $urandom));
      batch.push_back(make(13'(key), 0, 32'h0));
    end
    run_batch(batch);

    $display("host: unsupported sizes and unaligned addresses");
    batch.delete();
    for (int size = 0; size < 8; size++) begin
      for (int low = 0; low < 4; low++) begin
        transfer_t t = make(ADDR_NCO_PHASE + 13'(low), 1'(size % 2), $urandom);
        t.size = 3'(size);
        if (size == 2 && low == 0)
          continue;
        batch.push_back(t);
        batch.push_back(make(ADDR_NCO_PHASE, 0, 32'h0));
      end
    end
    run_batch(batch);

    $display("host: unused addresses and channels that are not built");
    batch.delete();
    for (int i = 0; i < 24; i++) begin
      logic [12:0] addr = random_unused();
      batch.push_back(make(addr, 1, $urandom));
      batch.push_back(make(addr, 0, 32'h0));
    end
    for (int k = channels; k < 24; k++) begin
      batch.push_back(make(ADDR_CHANNEL + 13'(32 * k), 1, $urandom));
      batch.push_back(make(ADDR_CHANNEL + 13'(32 * k + 4), 0, 32'h0));
    end
    run_batch(batch);

    $display("host: tables with SYN_EN low and high, capture window");
    batch.delete();
    for (int i = 0; i < 12; i++) begin
      logic [12:0] addr = random_table_word();
      batch.push_back(make(addr, 1, $urandom));
      batch.push_back(make(addr, 0, 32'h0));
    end
    batch.push_back(make(ADDR_CTRL, 1, 32'h2));
    for (int i = 0; i < 12; i++) begin
      logic [12:0] addr = random_table_word();
      batch.push_back(make(addr, 1'($urandom), $urandom));
    end
    batch.push_back(make(ADDR_CAPTURE + 13'(4 * $urandom_range(1023)), 1, $urandom));
    batch.push_back(make(ADDR_CAPTURE + 13'(4 * $urandom_range(1023)), 0, 32'h0));
    batch.push_back(make(ADDR_CTRL, 1, 32'h0));
    run_batch(batch);
    read_back_all();

    $display("host: random traffic");
    noisy_idle = 1;
    for (int round = 0; round < 12; round++)
      random_traffic(40, 1);
    stop_synthesizer();
    read_back_all();

    $display("host: first cycle after hresetn release");
    for (int point = 0; point < 3; point++)
      ahb_reset_point(length + 4 + point, point, 0);

    $display("host: first cycle after rst_smp_n release");
    for (int point = 0; point < 3; point++)
      smp_reset_point(3.0 * length * 10.0 + real'($urandom_range(9000)) / 1000.0, point);
    read_back_all();

    run_commit_arm();
  endtask

  task automatic run_reset_smp();
    int length;
    int points;
    bus_read_config();
    measure_transfer(length);
    noisy_idle = 1;
    background = 1;
    // sweep the assertion over both victims, a clk_smp period at a time with a random phase
    points = int'($ceil((2.0 * length + 3.0) * 10.0 / smp_period)) + 1;
    $display("reset_smp: transfer of %0d hclk cycles, %0d assertion points, %0.3f ns low", length, points,
             smp_reset_low);
    for (int pass = 0; pass < 2; pass++) begin
      for (int point = 0; point < points; point++) begin
        realtime offset = (real'(point) - 1.0 + real'($urandom_range(999)) / 1000.0) * smp_period;
        smp_reset_point(offset, point);
      end
      $display("reset_smp: pass %0d done, %0d mismatches", pass, errors);
    end
    background = 0;
    read_back_all();

    run_fit_reset();
  endtask

  task automatic run_reset_ahb();
    int length;
    bus_read_config();
    measure_transfer(length);
    noisy_idle = 1;
    background = 1;
    $display("reset_ahb: transfer of %0d hclk cycles, hresetn low for %0d cycles", length, ahb_reset_low);
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = 0; offset <= 2 * length + 3; offset++)
        ahb_reset_point(offset, offset, 0);
      $display("reset_ahb: pass %0d done, %0d mismatches", pass, errors);
    end
    background = 0;
    read_back_all();
  endtask

  task automatic run_reset_both();
    int length;
    bus_read_config();
    measure_transfer(length);
    noisy_idle = 1;
    background = 1;
    $display("reset_both: transfer of %0d hclk cycles", length);
    for (int offset = 0; offset <= 2 * length + 3; offset++)
      ahb_reset_point(offset, offset, 1);
    background = 0;
    read_back_all();
  endtask

  // hresetn released with a read in its first cycle, many times, for the synchronizer delay model
  task automatic run_reset_ahb_release();
    int length;
    int releases;
    int unsigned read_id;
    int unsigned write_id;
    int unsigned check_id;
    transfer_t first;
    transfer_t next_write;
    transfer_t next_read;
    result_t first_result;
    result_t write_result;
    result_t check_result;
    logic [31:0] value;
    logic [31:0] mask;
    logic [12:0] other;

    bus_read_config();
    measure_transfer(length);
    if (!$value$plusargs("releases=%d", releases))
      releases = 300;
    noisy_idle = 1;
    background = 1;
    if ($test$plusargs("sync_delay"))
      $display("reset_ahb_release: %0d releases, random synchronizer delays requested", releases);
    else
      $display("reset_ahb_release: %0d releases, zero-delay synchronizers", releases);

    for (int point = 0; point < releases; point++) begin
      // give the register a fresh value, then move the release against clk_smp
      first = make(random_rw_register(), 0, 32'h0);
      value = $urandom;
      mask = write_mask(first.addr);
      write_okay(first.addr, value);
      other = random_rw_register();
      while (other == first.addr)
        other = random_rw_register();
      wait_hclk($urandom_range(6));

      // queue the read for the first cycle after release, then a write and its read-back
      hreset_length = ahb_reset_low + $urandom_range(3);
      hreset_at = hcycle + 2;
      first.not_before = hreset_at + 1;
      next_write = make(other, 1, $urandom);
      next_write.not_before = hreset_at + 1;
      next_read = make(other, 0, 32'h0);
      next_read.not_before = hreset_at + 1;
      read_id = push(first);
      write_id = push(next_write);
      check_id = push(next_read);

      wait_result(read_id, first_result);
      wait_result(write_id, write_result);
      wait_result(check_id, check_result);
      while (hreset_busy || hcycle <= hreset_at)
        @(negedge hclk);
      hreset_at = -1;

      // the read must be sampled in the first cycle, and performed once with the register's value
      if (first_result.accepted != hreset_release_cycle + 1)
        abort_run($sformatf("bench: first read after hresetn sampled at %0d, release at %0d",
                            first_result.accepted, hreset_release_cycle));
      if (first_result.status != OKAY)
        fail($sformatf("release %0d: read 0x%03h in the first cycle after hresetn got %s", point, first.addr,
                       outcome(first_result.status)));
      else if ((first_result.rdata & mask) !== (value & mask))
        fail($sformatf("release %0d: read 0x%03h in the first cycle after hresetn 0x%08h, expected 0x%08h",
                       point, first.addr, first_result.rdata, value & mask));
      if (write_result.status != OKAY || check_result.status != OKAY)
        fail($sformatf("release %0d: write and read-back after the first read got %s and %s", point,
                       outcome(write_result.status), outcome(check_result.status)));
      else if (check_result.rdata !== (next_write.wdata & write_mask(other)))
        fail($sformatf("release %0d: read-back of 0x%03h 0x%08h, wrote 0x%08h", point, other,
                       check_result.rdata, next_write.wdata));
      else
        note_write(other, next_write.wdata);
      if (verbose)
        $display("release %0d: hclk cycle %0d, read 0x%03h %s after %0d waits", point, hreset_release_cycle,
                 first.addr, outcome(first_result.status), first_result.waits);
      if (point % 50 == 49)
        $display("reset_ahb_release: %0d releases done, %0d mismatches", point + 1, errors);
    end

    background = 0;
    read_back_all();
  endtask

  task automatic bus_read_config();
    logic [31:0] rdata;
    int status;
    bus_read(ADDR_CONFIG, rdata, status);
    channels = int'(rdata[3:0]);
    if (status != OKAY || channels < 3 || channels > 6 || rdata[31:4] != 0)
      abort_run($sformatf("CONFIG reads 0x%08h with response %0d", rdata, status));
  endtask

  // ------------------------------------------------------------------
  // ARM and COMMIT in one write

  // START_DELAY is the shadow setting whose applied value shows at the ports, as the first dac_valid
  task automatic run_commit_arm();
    int          first_delay = 48;
    int          second_delay = 17;
    int          sync_at;
    int          restart;
    int          length;
    int          used_delay;
    realtime     assert_at;
    realtime     released;

    // hold the sample input quiet, so that no smp_sync is taken before the stream
    background = 0;
    @(negedge clk_smp);
    smp_sync <= 1'b0;
    smp_valid <= 1'b0;
    smp_iq <= 24'h0;

    // reset both domains, then wait out the time the hclk side may take to see the release
    $display("%s: ARM and COMMIT in one write, both resets first", test);
    hreset_length = ahb_reset_low;
    hreset_at = hcycle + 2;
    assert_at = clear_of_edges(hclk_edge_time(hreset_at) + real'($urandom_range(6000)) / 1000.0);
    released = clear_of_edges(assert_at + smp_reset_low);
    drive_smp_reset(assert_at, released);
    while (hreset_busy || hcycle <= hreset_at)
      @(negedge hclk);
    hreset_at = -1;
    board_smp_reset();
    #(3.0 * smp_period + 30.0);
    wait_hclk(1);
    bus_read_config();
    read_expect(ADDR_APPLY, 32'h0, 32'hFFFF_FFFF);

    // commit the first delay and arm in the same transfer
    $display("%s: START_DELAY %0d, then APPLY 0x3 in one write", test, first_delay);
    write_okay(ADDR_CTRL, 32'h2);
    write_okay(ADDR_START_DELAY, first_delay);
    write_okay(ADDR_APPLY, 32'h3);
    read_expect(ADDR_APPLY, 32'h1, 32'hFFFF_FFFF);

    // change the shadow copy while the arm is pending
    $display("%s: START_DELAY %0d with ARM pending", test, second_delay);
    write_okay(ADDR_START_DELAY, second_delay);
    read_expect(ADDR_START_DELAY, second_delay, 32'hFFFF_FFFF);
    read_expect(ADDR_APPLY, 32'h1, 32'hFFFF_FFFF);

    // build a stream with one taken smp_sync
    // DIRECT_GAIN and CH_ENABLE keep their reset value 0, so dac_iq stays 0 and only dac_valid moves.
    sync_at = 6 + $urandom_range(5);
    restart = sync_at + 10 + second_delay;
    length = restart + 11 + 40;
    for (int k = 0; k < length; k++) begin
      bit valid = (k == sync_at) || (k > sync_at && $urandom_range(7) != 0);
      stream_memory[k] = {2'b00, k == sync_at, valid, 24'($urandom)};
      expect_memory[k] = {3'b001, k - 11 >= restart, 32'h0};
    end
    have_alternate = 0;
    stream_length = length;
    $display("%s: smp_sync at stream cycle %0d, dac_valid expected from cycle %0d", test, sync_at, restart + 11);
    play_stream();

    // name the delay that the aggressor chirp started with
    // dac_valid rises 21 cycles plus the start delay after the cycle that carries the smp_sync.
    used_delay = valid_first - 21 - sync_at;
    $display("%s: stream done, %0d output mismatches, dac_valid from cycle %0d, start delay %0d", test,
             output_mismatches, valid_first, used_delay);
    if (valid_first < 0)
      fail("dac_valid never rose after the armed smp_sync");
    else if (used_delay != second_delay)
      fail($sformatf("the chirp started with delay %0d, expected %0d", used_delay, second_delay));

    // check that the sync spent the arm
    read_expect(ADDR_APPLY, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDR_START_DELAY, second_delay, 32'hFFFF_FFFF);
    write_okay(ADDR_CTRL, 32'h0);
    $display("%s: ARM and COMMIT in one write done, %0d mismatches", test, errors);
  endtask

  // ------------------------------------------------------------------
  // rst_smp_n during a line fit

  localparam int FIT_CHIRP = 200;

  // one chirp of valid random samples: the starting smp_sync, FIT_CHIRP - 1 samples, the ending smp_sync,
  // then smp_valid low; returns the edge that takes the ending smp_sync
  task automatic drive_fit_chirp(output longint end_edge);
    for (int k = 0; k <= FIT_CHIRP; k++) begin
      @(negedge clk_smp);
      smp_valid <= 1'b1;
      smp_sync <= (k == 0) || (k == FIT_CHIRP);
      smp_iq <= 24'($urandom);
      if (k == FIT_CHIRP)
        end_edge = smp_edges + 1;
    end
    @(negedge clk_smp);
    smp_valid <= 1'b0;
    smp_sync <= 1'b0;
    smp_iq <= 24'h0;
  endtask

  task automatic wait_smp_edge(input longint count);
    while (smp_edges < count)
      @(negedge clk_smp);
  endtask

  // A chirp of FIT_CHIRP samples fits FIT_CHIRP - 1 products. Without a reset its result lands; with
  // rst_smp_n asserted while the fit runs, STATUS reads 0 from the first transfer after the release, and the
  // cut fit never reaches the snapshot (specification, Fixed latencies; interface, Resets).
  task automatic run_fit_reset();
    longint end_edge;
    realtime assert_at;
    realtime released;
    int offsets[3] = '{20, 75, 130};

    // hold the sample input quiet until the chirps
    background = 0;
    @(negedge clk_smp);
    smp_sync <= 1'b0;
    smp_valid <= 1'b0;
    smp_iq <= 24'h0;

    // start from the reset state: no freeze, no pending status, EST_EN low
    assert_at = clear_of_edges($realtime + 2.0 * smp_period);
    released = clear_of_edges(assert_at + smp_reset_low);
    drive_smp_reset(assert_at, released);
    board_smp_reset();
    #(3.0 * smp_period + 30.0);
    wait_hclk(1);

    $display("fit_reset: a chirp of %0d samples fitted without a reset", FIT_CHIRP);
    write_okay(ADDR_CTRL, 32'h1);
    drive_fit_chirp(end_edge);
    wait_smp_edge(end_edge + 12);
    read_expect(ADDR_STATUS, 32'h10, 32'h10);
    wait_smp_edge(end_edge + 160);
    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDR_RES_INFO, 32'(FIT_CHIRP - 1), 32'hFFFF_FFFF);

    foreach (offsets[i]) begin
      int offset = offsets[i] + $urandom_range(5);
      $display("fit_reset: rst_smp_n falls %0d edges after the chirp end", offset);
      write_okay(ADDR_CTRL, 32'h1);
      drive_fit_chirp(end_edge);
      wait_smp_edge(end_edge + offset);
      assert_at = clear_of_edges($realtime + real'($urandom_range(999)) / 1000.0 * smp_period);
      released = clear_of_edges(assert_at + smp_reset_low);
      drive_smp_reset(assert_at, released);
      board_smp_reset();
      #(3.0 * smp_period + 30.0);
      wait_hclk(1);
      // the first transfer after the release: FIT_BUSY and every other STATUS bit are at reset
      read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
      // past the time the cut fit would have taken had it gone on after the release
      wait_smp_edge(edges_at_release + 200);
      read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
      read_expect(ADDR_RES_TIME, 32'h0, 32'hFFFF_FFFF);
      read_expect(ADDR_RES_FREQ, 32'h0, 32'hFFFF_FFFF);
      read_expect(ADDR_RES_SLOPE, 32'h0, 32'hFFFF_FFFF);
      read_expect(ADDR_RES_INFO, 32'h0, 32'hFFFF_FFFF);
    end

    $display("fit_reset: a chirp fitted after the resets");
    write_okay(ADDR_CTRL, 32'h1);
    drive_fit_chirp(end_edge);
    wait_smp_edge(end_edge + 160);
    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDR_RES_INFO, 32'(FIT_CHIRP - 1), 32'hFFFF_FFFF);
    write_okay(ADDR_CTRL, 32'h0);
    $display("fit_reset: done, %0d mismatches", errors);
  endtask

  // ------------------------------------------------------------------
  // Channel and capture state across a reset

  function automatic logic signed [15:0] neg16(input logic signed [15:0] x);
    return (x == -16'sd32768) ? 16'sd32767 : -x;
  endfunction

  function automatic longint sat16(input longint x);
    if (x > 32767)
      return 32767;
    if (x < -32768)
      return -32768;
    return x;
  endfunction

  // one pass: old state everywhere, channels off and capture idle, a reset, then a known aggressor
  task automatic gated_pass(input int pass, input bit both);
    logic [31:0] sine_word;
    logic [15:0] envelope;
    logic [1:0]  quadrant;
    logic [7:0]  index;
    logic [31:0] phase;
    logic [15:0] direct_gain;
    int          start_delay;
    int          delays[6];
    int          gains[6];
    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    logic signed [15:0] unfolded_i;
    logic signed [15:0] unfolded_q;
    longint      a_i;
    longint      a_q;
    longint      echo_i[6];
    longint      echo_q[6];
    int          sync_at;
    int          restart;
    int          length;
    logic [31:0] rdata;
    int          status;
    realtime     assert_at;
    realtime     released;
    int          taken[$];

    $display("gated_reset: pass %0d, old state", pass);
    stop_synthesizer();
    for (int i = 0; i < 24; i++)
      write_okay(ADDR_SINE + 13'(4 * $urandom_range(255)), $urandom);
    for (int i = 0; i < 8; i++)
      write_okay(ADDR_ENVELOPE + 13'(4 * $urandom_range(255)), $urandom);
    write_okay(ADDR_NCO_FREQ, $urandom);
    write_okay(ADDR_NCO_SLOPE, $urandom_range(4095));
    write_okay(ADDR_NCO_PHASE, $urandom);
    write_okay(ADDR_ENV_RATE, $urandom);
    write_okay(ADDR_DIRECT_GAIN, $urandom);
    write_okay(ADDR_START_DELAY, $urandom_range(30));
    for (int k = 0; k < channels; k++) begin
      write_okay(ADDR_CHANNEL + 13'(32 * k), $urandom_range(256, 1));
      write_okay(ADDR_CHANNEL + 13'(32 * k + 4), $urandom);
      write_okay(ADDR_CHANNEL + 13'(32 * k + 8), $urandom);
    end
    write_okay(ADDR_CH_ENABLE, (1 << channels) - 1);
    write_okay(ADDR_LOOP_GAIN, $urandom);
    write_okay(ADDR_APPLY, 32'h2);
    write_okay(ADDR_CTRL, 32'h7);
    write_okay(ADDR_CAP_CTRL, 32'h1);
    capture_busy = 1;
    background_sync_gap = 300;
    background = 1;
    wait_hclk(400);

    // turn every channel off and wait for the capture to finish
    write_okay(ADDR_CH_ENABLE, 32'h0);
    write_okay(ADDR_APPLY, 32'h2);
    for (int poll = 0; poll < 400; poll++) begin
      bus_read(ADDR_STATUS, rdata, status);
      if (status == OKAY && !rdata[3])
        break;
      wait_hclk(10);
    end
    if (rdata[3])
      abort_run("capture never finished before the reset");
    capture_busy = 0;
    wait_hclk($urandom_range(30));
    background = 0;

    // reset at a random point
    if (both) begin
      hreset_length = ahb_reset_low;
      hreset_at = hcycle + 2;
      assert_at = clear_of_edges(hclk_edge_time(hreset_at) + real'($urandom_range(6000)) / 1000.0);
    end else begin
      assert_at = clear_of_edges($realtime + 1.0 + real'($urandom_range(10000)) / 1000.0);
    end
    released = clear_of_edges(assert_at + smp_reset_low);
    drive_smp_reset(assert_at, released);
    while (hreset_busy || (both && hcycle <= hreset_at))
      @(negedge hclk);
    hreset_at = -1;
    board_smp_reset();
    #(4.0 * smp_period + 40.0);
    wait_hclk(1);

    $display("gated_reset: pass %0d, reset values", pass);
    read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDR_APPLY, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDR_CAP_CTRL, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDR_RES_TIME, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDR_RES_FREQ, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDR_RES_SLOPE, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDR_RES_INFO, 32'h0, 32'hFFFF_FFFF);
    bus_read(ADDR_TIMESTAMP, rdata, status);
    if (status != OKAY || rdata > 32'(smp_edges - edges_at_release + 4) || rdata == 0)
      fail($sformatf("TIMESTAMP after reset reads 0x%08h", rdata));
    last_timestamp = rdata;
    timestamp_known = 1;
    read_back_all();

    // set up a constant aggressor: no frequency, slope, envelope movement or loop
    $display("gated_reset: pass %0d, enable after reset", pass);
    sine_word = $urandom;
    envelope = 16'($urandom);
    quadrant = 2'($urandom);
    index = 8'($urandom);
    phase = {quadrant, index, 22'($urandom)};
    direct_gain = 16'($urandom);
    start_delay = $urandom_range(40);
    write_okay(ADDR_SINE + 13'(4 * index), sine_word);
    write_okay(ADDR_ENVELOPE, {16'($urandom), envelope});
    write_okay(ADDR_NCO_FREQ, 32'h0);
    write_okay(ADDR_NCO_SLOPE, 32'h0);
    write_okay(ADDR_NCO_PHASE, phase);
    write_okay(ADDR_FREQ_OFFSET, $urandom);
    write_okay(ADDR_SLOPE_OFFSET, $urandom);
    write_okay(ADDR_START_DELAY, start_delay);
    write_okay(ADDR_DRIFT, $urandom);
    write_okay(ADDR_CHIP_LENGTH, $urandom);
    write_okay(ADDR_CODE_LENGTH, $urandom);
    write_okay(ADDR_ENV_RATE, 32'h0);
    write_okay(ADDR_DIRECT_GAIN, direct_gain);
    write_okay(ADDR_LOOP_GAIN, $urandom);
    for (int k = 0; k < channels; k++) begin
      case ((k + 3 * pass) % 6)
        0: delays[k] = 1;
        1: delays[k] = 2;
        2: delays[k] = 256;
        3: delays[k] = 3;
        4: delays[k] = 255;
        default: delays[k] = $urandom_range(250, 4);
      endcase
      gains[k] = $urandom_range(4095);
      write_okay(ADDR_CHANNEL + 13'(32 * k), delays[k]);
      write_okay(ADDR_CHANNEL + 13'(32 * k + 4), 32'h0);
      write_okay(ADDR_CHANNEL + 13'(32 * k + 8), gains[k]);
    end
    write_okay(ADDR_CH_ENABLE, (1 << channels) - 1);
    write_okay(ADDR_CTRL, 32'h2);
    write_okay(ADDR_APPLY, 32'h1);
    read_expect(ADDR_APPLY, 32'h1, 32'h3);
    write_okay(ADDR_CAP_CTRL, 32'h1);
    capture_busy = 1;
    read_expect(ADDR_STATUS, 32'h8, 32'h2F);
    bus_read(ADDR_CAPTURE, rdata, status);
    if (status != ERROR)
      fail("capture read while armed was not answered ERROR");

    // compute the aggressor sample from the table word, by quadrant, and its echoes
    cosine = sine_word[31:16];
    sine = sine_word[15:0];
    case (quadrant)
      2'd0: begin
        unfolded_i = cosine;
        unfolded_q = sine;
      end
      2'd1: begin
        unfolded_i = neg16(sine);
        unfolded_q = cosine;
      end
      2'd2: begin
        unfolded_i = neg16(cosine);
        unfolded_q = neg16(sine);
      end
      default: begin
        unfolded_i = sine;
        unfolded_q = neg16(cosine);
      end
    endcase
    a_i = (longint'(unfolded_i) * longint'(envelope)) >>> 16;
    a_q = (longint'(unfolded_q) * longint'(envelope)) >>> 16;
    for (int k = 0; k < channels; k++) begin
      // the Doppler phasor at phase 0 is ROM word 0 = (2047, 25)
      longint pc = (longint'(gains[k]) * 2047) >>> 11;
      longint ps = (longint'(gains[k]) * 25) >>> 11;
      echo_i[k] = (a_i * pc - a_q * ps) >>> 11;
      echo_q[k] = (a_i * ps + a_q * pc) >>> 11;
    end

    // build a stream of random samples with gaps and one sync, long enough for the capture
    sync_at = 20 + $urandom_range(7);
    length = sync_at + 1200;
    restart = sync_at + 10 + start_delay;
    taken.delete();
    for (int k = 0; k < length; k++) begin
      bit valid = (k == sync_at) || ($urandom_range(9) != 0);
      stream_memory[k] = {2'b00, k == sync_at, valid, 24'($urandom)};
      if (valid && k >= sync_at)
        taken.push_back(k);
    end
    for (int k = 0; k < length; k++) begin
      int c = k - 11;
      longint y_i = 0;
      longint y_q = 0;
      if (c >= restart) begin
        y_i = (a_i * longint'(direct_gain)) >>> 15;
        y_q = (a_q * longint'(direct_gain)) >>> 15;
        for (int ch = 0; ch < channels; ch++) begin
          if (c - delays[ch] >= restart) begin
            y_i = y_i + echo_i[ch];
            y_q = y_q + echo_q[ch];
          end
        end
      end
      expect_memory[k] = {3'b001, c >= restart, 16'(sat16(y_q)), 16'(sat16(y_i))};
    end
    have_alternate = 0;
    stream_length = length;
    play_stream();
    $display("gated_reset: pass %0d, %0d output mismatches", pass, output_mismatches);

    read_expect(ADDR_APPLY, 32'h0, 32'h3);
    read_expect(ADDR_STATUS, 32'h20, 32'h20);

    // check that the capture started at the sync and holds the taken samples in order
    for (int poll = 0; poll < 200; poll++) begin
      bus_read(ADDR_STATUS, rdata, status);
      if (status == OKAY && !rdata[3])
        break;
      wait_hclk(10);
    end
    if (rdata[3] || !rdata[2])
      fail($sformatf("capture not done after the stream, STATUS 0x%08h", rdata));
    capture_busy = 0;
    for (int i = 0; i < 1024; i += (i < 4 || i > 1019) ? 1 : $urandom_range(23, 1)) begin
      int k = taken[i];
      read_expect(ADDR_CAPTURE + 13'(4 * i), {7'h0, stream_memory[k][25], stream_memory[k][23:0]}, 32'h01FF_FFFF);
    end
    write_okay(ADDR_STATUS, 32'h7);
    read_expect(ADDR_STATUS, 32'h0, 32'h7);
    write_okay(ADDR_CTRL, 32'h0);
  endtask

  task automatic run_gated_reset();
    bus_read_config();
    noisy_idle = 1;
    gated_pass(0, 0);
    gated_pass(1, 1);
  endtask

  // ------------------------------------------------------------------
  // Main sequence

  initial begin
    errors = 0;
    smp_edges = 0;
    hcycle = 0;
    next_id = 0;
    channels = 4;
    hreset_at = -1;
    hreset_busy = 0;
    hreset_left = 0;
    hreset_length = 8;
    to_dut_q = 0;
    other_ready_q = 1;
    other_left = 0;
    data_phase_valid = 0;
    noisy_idle = 0;
    syn_enabled = 0;
    capture_busy = 0;
    smp_error_allowed = 0;
    last_timestamp = 32'h0;
    timestamp_known = 0;
    stream_start = 0;
    stream_running = 0;
    stream_done = 0;
    stream_reached = -1;
    background = 0;
    background_sync_gap = 400;
    loop_probe = 0;
    loop_latency = -1;
    have_alternate = 0;
    clk_smp = 1'b0;
    hclk = 1'b0;
    rst_smp_n = 1'b0;
    hresetn = 1'b0;
    smp_iq = 24'h0;
    smp_valid = 1'b0;
    smp_sync = 1'b0;
    hsel = 1'b0;
    haddr = 13'h0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    address_phase = filler();
    data_phase = filler();

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", smp_period))
      smp_period = 7.143;
    if (!$value$plusargs("timeout_us=%f", timeout_us))
      timeout_us = 3000.0;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));

    // derive the hclk phase from the run, so that each run meets the two clocks differently
    hclk_phase = 0.5 + real'((seed * 7919 + test.len() * 104729 + int'(test.getc(0)) * 31) % 9000) / 1000.0;
    smp_phase = 1.0;
    smp_reset_low = (24.0 * smp_period > 120.0) ? 24.0 * smp_period : 120.0;
    ahb_reset_low = 8;
    $display("%s: seed %0d, clk_smp %0.3f ns, hclk 10 ns at phase %0.3f ns", test, seed, smp_period, hclk_phase);

    fork
      run_smp_clock();
      run_hclk();
      begin
        #(timeout_us * 1000.0);
        $display("%s: watchdog after %0.1f us", test, timeout_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    initial_reset();
    noisy_idle = 1;
    case (test)
      "host": run_host();
      "reset_smp": run_reset_smp();
      "reset_ahb": run_reset_ahb();
      "reset_both": run_reset_both();
      "reset_ahb_release": run_reset_ahb_release();
      "gated_reset": run_gated_reset();
      "commit_arm": run_commit_arm();
      "fit_reset": run_fit_reset();
      default: play_vectors(test);
    endcase
    finish_run();
  end

endmodule
