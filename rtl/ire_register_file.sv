// Register file and table access

module ire_register_file #(
  parameter int ECHO_CHANNELS = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // host request
  input  logic                              req,
  input  logic [12:2]                       req_addr,
  input  logic                              req_write,
  input  logic [31:0]                       req_wdata,
  output logic                              rsp_valid,
  output logic [31:0]                       rsp_rdata,
  output logic                              rsp_error,

  // victim chirp start
  input  logic                              in_sync,

  // estimator results and capture
  input  logic                              fit_update,
  input  logic                              fit_valid,
  input  logic [31:0]                       fit_start_time,
  input  logic [31:0]                       fit_start_freq,
  input  logic [31:0]                       fit_slope,
  input  logic [12:0]                       fit_count,
  input  logic                              fit_busy,
  input  logic                              fit_dropped,
  input  logic                              cap_busy,
  input  logic                              cap_done,
  input  logic [31:0]                       cap_rdata,
  input  logic                              cap_ack,
  output logic                              cap_arm,
  output logic                              cap_req,
  output logic [9:0]                        cap_addr,

  // synthesizer tables and state
  input  logic [31:0]                       tbl_rdata,
  input  logic                              tbl_ack,
  input  logic                              nco_running,
  output logic                              tbl_req,
  output logic [1:0]                        tbl_sel,
  output logic [7:0]                        tbl_addr,
  output logic                              tbl_write,
  output logic [31:0]                       tbl_wdata,

  // control
  output logic                              est_enable,
  output logic                              syn_enable,
  output logic                              loop_enable,
  output logic                              pmcw_enable,
  output logic [7:0]                        gain_p,
  output logic [7:0]                        gain_f,
  output logic [7:0]                        gain_s,
  output logic [31:0]                       timestamp,

  // active settings
  output logic                              apply,
  output logic [31:0]                       nco_freq,
  output logic [31:0]                       nco_slope,
  output logic [31:0]                       nco_phase,
  output logic [31:0]                       freq_offset,
  output logic [31:0]                       slope_offset,
  output logic [15:0]                       start_delay,
  output logic [15:0]                       drift,
  output logic [15:0]                       chip_length,
  output logic [12:0]                       code_length,
  output logic [15:0]                       env_rate,
  output logic [15:0]                       direct_gain,
  output logic [ECHO_CHANNELS-1:0]          ch_enable,
  output logic [ECHO_CHANNELS-1:0][8:0]     ch_delay,
  output logic [ECHO_CHANNELS-1:0][31:0]    ch_doppler,
  output logic [ECHO_CHANNELS-1:0][11:0]    ch_gain
);

  // Word offsets in the register window
  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CONFIG = 6'h01;
  localparam logic [5:0] CTRL = 6'h02;
  localparam logic [5:0] APPLY = 6'h03;
  localparam logic [5:0] STATUS = 6'h04;
  localparam logic [5:0] CAP_CTRL = 6'h05;
  localparam logic [5:0] TIMESTAMP = 6'h06;
  localparam logic [5:0] NCO_FREQ = 6'h08;
  localparam logic [5:0] NCO_SLOPE = 6'h09;
  localparam logic [5:0] NCO_PHASE = 6'h0A;
  localparam logic [5:0] FREQ_OFFSET = 6'h0B;
  localparam logic [5:0] SLOPE_OFFSET = 6'h0C;
  localparam logic [5:0] START_DELAY = 6'h0D;
  localparam logic [5:0] DRIFT = 6'h0E;
  localparam logic [5:0] CHIP_LENGTH = 6'h0F;
  localparam logic [5:0] CODE_LENGTH = 6'h10;
  localparam logic [5:0] ENV_RATE = 6'h11;
  localparam logic [5:0] DIRECT_GAIN = 6'h12;
  localparam logic [5:0] CH_ENABLE = 6'h13;
  localparam logic [5:0] LOOP_GAIN = 6'h14;
  localparam logic [5:0] RES_START_TIME = 6'h20;
  localparam logic [5:0] RES_START_FREQ = 6'h21;
  localparam logic [5:0] RES_SLOPE = 6'h22;
  localparam logic [5:0] RES_INFO = 6'h23;

  // Channel k owns words 0x40 + 8 k to 0x47 + 8 k
  localparam logic [4:0] FIRST_CHANNEL = 5'd8;
  localparam logic [2:0] CH_DELAY = 3'd0;
  localparam logic [2:0] CH_DOPPLER = 3'd1;
  localparam logic [2:0] CH_GAIN = 3'd2;

  localparam logic [31:0] ID_VALUE = 32'h4952_4541;
  localparam logic [3:0] CHANNELS_BUILT = 4'(ECHO_CHANNELS);

  logic                           register_window;
  logic                           table_window;
  logic                           capture_window;
  logic [7:0]                     word;
  logic [4:0]                     channel_field;
  logic                           table_error;
  logic                           capture_error;
  logic [63:0]                    write_hit;
  logic [63:0]                    read_hit;
  logic                           arm_write;
  logic                           arm_apply;
  logic                           commit;
  logic                           apply_now;
  logic                           freeze;
  logic                           release_freeze;
  logic                           discard;
  logic [31:0]                    register_rdata;
  logic [ECHO_CHANNELS-1:0][31:0] channel_rdata;

  logic                           register_access_q;
  logic                           refuse_q;
  logic                           access_write_q;
  logic [31:0]                    access_wdata_q;
  logic [63:0]                    word_hit_q;
  logic [ECHO_CHANNELS-1:0]       channel_hit_q;
  logic [2:0]                     channel_word_q;
  logic [3:0]                     ctrl_q;
  logic [23:0]                    loop_gain_q;
  logic                           arm_q;
  logic                           arm_old_q;
  logic                           apply_q;
  logic [31:0]                    timestamp_q;
  logic                           timestamp_carry_q;
  logic                           snap_overrun_q;
  logic                           fit_dropped_q;
  logic                           cap_done_q;
  logic                           frozen_q;
  logic [31:0]                    res_start_time_q;
  logic [31:0]                    res_start_freq_q;
  logic [31:0]                    res_slope_q;
  logic [12:0]                    res_count_q;
  logic                           res_overrun_q;
  logic                           res_invalid_q;
  logic                           register_late_q;
  logic                           register_done_q;
  logic [31:0]                    register_rdata_q;
  logic [31:0]                    register_merged_q;
  logic [ECHO_CHANNELS-1:0][31:0] channel_part_q;
  logic [31:0]                    channel_rdata_q;
  logic [31:0]                    channel_merged;
  logic [ECHO_CHANNELS-1:0][2:0]  channel_word_copy_q;
  logic                           rsp_valid_q;
  logic [31:0]                    rsp_rdata_q;
  logic                           rsp_error_q;
  logic                           cap_arm_q;
  logic                           cap_req_q;
  logic [9:0]                     cap_addr_q;
  logic                           tbl_req_q;
  logic [1:0]                     tbl_sel_q;
  logic [7:0]                     tbl_addr_q;
  logic                           tbl_write_q;
  logic [31:0]                    tbl_wdata_q;

  // shadow copies
  logic [31:0]                    nco_freq_q;
  logic [31:0]                    nco_slope_q;
  logic [31:0]                    nco_phase_q;
  logic [31:0]                    freq_offset_q;
  logic [31:0]                    slope_offset_q;
  logic [15:0]                    start_delay_q;
  logic [15:0]                    drift_q;
  logic [15:0]                    chip_length_q;
  logic [12:0]                    code_length_q;
  logic [15:0]                    env_rate_q;
  logic [15:0]                    direct_gain_q;
  logic [ECHO_CHANNELS-1:0]       ch_enable_q;
  logic [ECHO_CHANNELS-1:0][8:0]  ch_delay_q;
  logic [ECHO_CHANNELS-1:0][31:0] ch_doppler_q;
  logic [ECHO_CHANNELS-1:0][11:0] ch_gain_q;

  // active copies
  logic [31:0]                    nco_freq_a;
  logic [31:0]                    nco_slope_a;
  logic [31:0]                    nco_phase_a;
  logic [31:0]                    freq_offset_a;
  logic [31:0]                    slope_offset_a;
  logic [15:0]                    start_delay_a;
  logic [15:0]                    drift_a;
  logic [15:0]                    chip_length_a;
  logic [12:0]                    code_length_a;
  logic [15:0]                    env_rate_a;
  logic [15:0]                    direct_gain_a;
  logic [ECHO_CHANNELS-1:0]       ch_enable_a;
  logic [ECHO_CHANNELS-1:0][8:0]  ch_delay_a;
  logic [ECHO_CHANNELS-1:0][31:0] ch_doppler_a;
  logic [ECHO_CHANNELS-1:0][11:0] ch_gain_a;

  // Decode the window
  assign register_window = req_addr[12:10] == 3'd0;
  assign table_window = req_addr[12] == 1'b0 && req_addr[11:10] != 2'd0;
  assign capture_window = req_addr[12];
  assign word = req_addr[9:2];
  assign channel_field = req_addr[9:5];

  // Refuse tables while the synthesizer runs, and the capture buffer while busy or on a write
  assign table_error = table_window && syn_enable;
  assign capture_error = capture_window && (cap_busy || req_write);

  // Register the decoded request, so that every register sees a one-hot select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_access_q <= 1'b0;
      refuse_q <= 1'b0;
      word_hit_q <= '0;
      channel_hit_q <= '0;
    end else begin
      register_access_q <= req && register_window;
      refuse_q <= req && (table_error || capture_error);
      word_hit_q <= '0;
      if (req && register_window && word[7:6] == 2'd0) begin
        word_hit_q[word[5:0]] <= 1'b1;
      end
      for (int k = 0; k < ECHO_CHANNELS; k++) begin
        channel_hit_q[k] <= req && register_window && channel_field == FIRST_CHANNEL + 5'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    access_write_q <= req_write;
    access_wdata_q <= req_wdata;
    channel_word_q <= req_addr[4:2];
    for (int k = 0; k < ECHO_CHANNELS; k++) begin
      channel_word_copy_q[k] <= req_addr[4:2];
    end
  end

  assign write_hit = access_write_q ? word_hit_q : '0;
  assign read_hit = access_write_q ? '0 : word_hit_q;

  // Answer registers and refusals, tables and capture after their acknowledge. The response
  // itself is not reset: a table write and its acknowledge share one edge, and the answer must
  // reach the bridge even when rst_smp_n follows at once. Its sources are all reset.
  always_ff @(posedge clk) begin
    rsp_valid_q <= register_done_q || refuse_q || tbl_ack || cap_ack;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_done_q <= 1'b0;
      register_late_q <= 1'b0;
    end else begin
      register_late_q <= register_access_q;
      register_done_q <= register_late_q;
    end
  end

  // Sample the registers at the edge after the decode, each channel's group on its own, because the
  // registers spread over the die with their users; the groups are merged one edge later
  always_ff @(posedge clk) begin
    if (register_access_q && !access_write_q) begin
      register_rdata_q <= register_rdata;
    end else begin
      register_rdata_q <= '0;
    end
    for (int k = 0; k < ECHO_CHANNELS; k++) begin
      if (register_access_q && !access_write_q) begin
        channel_part_q[k] <= channel_rdata[k];
      end else begin
        channel_part_q[k] <= '0;
      end
    end
  end

  always_comb begin
    channel_merged = '0;
    for (int k = 0; k < ECHO_CHANNELS; k++) begin
      channel_merged |= channel_part_q[k];
    end
  end

  always_ff @(posedge clk) begin
    register_merged_q <= register_rdata_q;
    channel_rdata_q <= channel_merged;
  end

  always_ff @(posedge clk) begin
    rsp_error_q <= refuse_q;
    if (tbl_ack) begin
      rsp_rdata_q <= tbl_rdata;
    end else if (cap_ack) begin
      rsp_rdata_q <= cap_rdata;
    end else begin
      rsp_rdata_q <= register_merged_q | channel_rdata_q;
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_rdata = rsp_rdata_q;
  assign rsp_error = rsp_error_q;

  // Read the registers through an AND-OR mux on the one-hot select
  always_comb begin
    for (int k = 0; k < ECHO_CHANNELS; k++) begin
      channel_rdata[k] = '0;
      if (channel_hit_q[k]) begin
        case (channel_word_copy_q[k])
          CH_DELAY: channel_rdata[k] = {23'd0, ch_delay_q[k]};
          CH_DOPPLER: channel_rdata[k] = ch_doppler_q[k];
          CH_GAIN: channel_rdata[k] = {20'd0, ch_gain_q[k]};
          default: channel_rdata[k] = '0;
        endcase
      end
    end
  end

  always_comb begin
    register_rdata = '0;
    register_rdata |= {32{word_hit_q[ID]}} & ID_VALUE;
    register_rdata |= {32{word_hit_q[CONFIG]}} & {28'd0, CHANNELS_BUILT};
    register_rdata |= {32{word_hit_q[CTRL]}} & {28'd0, ctrl_q};
    register_rdata |= {32{word_hit_q[APPLY]}} & {31'd0, arm_q};
    register_rdata |= {32{word_hit_q[STATUS]}} & {26'd0, nco_running, fit_busy, cap_busy, cap_done_q, fit_dropped_q, snap_overrun_q};
    register_rdata |= {32{word_hit_q[CAP_CTRL]}} & {31'd0, cap_busy};
    register_rdata |= {32{word_hit_q[TIMESTAMP]}} & timestamp_q;
    register_rdata |= {32{word_hit_q[NCO_FREQ]}} & nco_freq_q;
    register_rdata |= {32{word_hit_q[NCO_SLOPE]}} & nco_slope_q;
    register_rdata |= {32{word_hit_q[NCO_PHASE]}} & nco_phase_q;
    register_rdata |= {32{word_hit_q[FREQ_OFFSET]}} & freq_offset_q;
    register_rdata |= {32{word_hit_q[SLOPE_OFFSET]}} & slope_offset_q;
    register_rdata |= {32{word_hit_q[START_DELAY]}} & {16'd0, start_delay_q};
    register_rdata |= {32{word_hit_q[DRIFT]}} & {16'd0, drift_q};
    register_rdata |= {32{word_hit_q[CHIP_LENGTH]}} & {16'd0, chip_length_q};
    register_rdata |= {32{word_hit_q[CODE_LENGTH]}} & {19'd0, code_length_q};
    register_rdata |= {32{word_hit_q[ENV_RATE]}} & {16'd0, env_rate_q};
    register_rdata |= {32{word_hit_q[DIRECT_GAIN]}} & {16'd0, direct_gain_q};
    register_rdata |= {32{word_hit_q[CH_ENABLE]}} & 32'(ch_enable_q);
    register_rdata |= {32{word_hit_q[LOOP_GAIN]}} & {8'd0, loop_gain_q};
    register_rdata |= {32{word_hit_q[RES_START_TIME]}} & res_start_time_q;
    register_rdata |= {32{word_hit_q[RES_START_FREQ]}} & res_start_freq_q;
    register_rdata |= {32{word_hit_q[RES_SLOPE]}} & res_slope_q;
    register_rdata |= {32{word_hit_q[RES_INFO]}} & {res_invalid_q, res_overrun_q, 17'd0, res_count_q};
  end

  // Write control and loop gains
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q <= '0;
      loop_gain_q <= '0;
    end else begin
      if (write_hit[CTRL]) begin
        ctrl_q <= access_wdata_q[3:0];
      end
      if (write_hit[LOOP_GAIN]) begin
        loop_gain_q <= access_wdata_q[23:0];
      end
    end
  end

  assign est_enable = ctrl_q[0];
  assign syn_enable = ctrl_q[1];
  assign loop_enable = ctrl_q[2];
  assign pmcw_enable = ctrl_q[3];
  assign gain_p = loop_gain_q[7:0];
  assign gain_f = loop_gain_q[15:8];
  assign gain_s = loop_gain_q[23:16];

  // Write the shadow copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nco_freq_q <= '0;
      nco_slope_q <= '0;
      nco_phase_q <= '0;
      freq_offset_q <= '0;
      slope_offset_q <= '0;
      start_delay_q <= '0;
      drift_q <= '0;
      chip_length_q <= '0;
      code_length_q <= '0;
      env_rate_q <= '0;
      direct_gain_q <= '0;
      ch_enable_q <= '0;
    end else begin
      if (write_hit[NCO_FREQ]) begin
        nco_freq_q <= access_wdata_q;
      end
      if (write_hit[NCO_SLOPE]) begin
        nco_slope_q <= access_wdata_q;
      end
      if (write_hit[NCO_PHASE]) begin
        nco_phase_q <= access_wdata_q;
      end
      if (write_hit[FREQ_OFFSET]) begin
        freq_offset_q <= access_wdata_q;
      end
      if (write_hit[SLOPE_OFFSET]) begin
        slope_offset_q <= access_wdata_q;
      end
      if (write_hit[START_DELAY]) begin
        start_delay_q <= access_wdata_q[15:0];
      end
      if (write_hit[DRIFT]) begin
        drift_q <= access_wdata_q[15:0];
      end
      if (write_hit[CHIP_LENGTH]) begin
        chip_length_q <= access_wdata_q[15:0];
      end
      if (write_hit[CODE_LENGTH]) begin
        code_length_q <= access_wdata_q[12:0];
      end
      if (write_hit[ENV_RATE]) begin
        env_rate_q <= access_wdata_q[15:0];
      end
      if (write_hit[DIRECT_GAIN]) begin
        direct_gain_q <= access_wdata_q[15:0];
      end
      if (write_hit[CH_ENABLE]) begin
        ch_enable_q <= access_wdata_q[ECHO_CHANNELS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ECHO_CHANNELS; k++) begin
      if (!rst_n) begin
        ch_delay_q[k] <= '0;
        ch_doppler_q[k] <= '0;
        ch_gain_q[k] <= '0;
      end else if (access_write_q && channel_hit_q[k]) begin
        case (channel_word_q)
          CH_DELAY: ch_delay_q[k] <= access_wdata_q[8:0];
          CH_DOPPLER: ch_doppler_q[k] <= access_wdata_q;
          CH_GAIN: ch_gain_q[k] <= access_wdata_q[11:0];
          default: ;
        endcase
      end
    end
  end

  // Arm for the next chirp start, or commit at once
  // An arm waits one cycle before it can match, so a chirp start that entered the input register
  // at the arming edge does not apply it. An ARM written at an apply edge, its own COMMIT's included,
  // stays pending for the next chirp start.
  assign arm_write = write_hit[APPLY] && access_wdata_q[0];
  assign commit = write_hit[APPLY] && access_wdata_q[1];
  assign arm_apply = in_sync && arm_q && arm_old_q;
  assign apply_now = arm_apply || commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_q <= 1'b0;
      arm_old_q <= 1'b0;
      apply_q <= 1'b0;
    end else begin
      if (arm_write) begin
        arm_q <= 1'b1;
      end else if (commit || arm_apply) begin
        arm_q <= 1'b0;
      end
      arm_old_q <= arm_q && !apply_now;
      apply_q <= apply_now;
    end
  end

  assign apply = apply_q;

  // Copy every shadow register at the apply edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nco_freq_a <= '0;
      nco_slope_a <= '0;
      nco_phase_a <= '0;
      freq_offset_a <= '0;
      slope_offset_a <= '0;
      start_delay_a <= '0;
      drift_a <= '0;
      chip_length_a <= '0;
      code_length_a <= '0;
      env_rate_a <= '0;
      direct_gain_a <= '0;
      ch_enable_a <= '0;
      ch_delay_a <= '0;
      ch_doppler_a <= '0;
      ch_gain_a <= '0;
    end else if (apply_now) begin
      nco_freq_a <= nco_freq_q;
      nco_slope_a <= nco_slope_q;
      nco_phase_a <= nco_phase_q;
      freq_offset_a <= freq_offset_q;
      slope_offset_a <= slope_offset_q;
      start_delay_a <= start_delay_q;
      drift_a <= drift_q;
      chip_length_a <= chip_length_q;
      code_length_a <= code_length_q;
      env_rate_a <= env_rate_q;
      direct_gain_a <= direct_gain_q;
      ch_enable_a <= ch_enable_q;
      ch_delay_a <= ch_delay_q;
      ch_doppler_a <= ch_doppler_q;
      ch_gain_a <= ch_gain_q;
    end
  end

  assign nco_freq = nco_freq_a;
  assign nco_slope = nco_slope_a;
  assign nco_phase = nco_phase_a;
  assign freq_offset = freq_offset_a;
  assign slope_offset = slope_offset_a;
  assign start_delay = start_delay_a;
  assign drift = drift_a;
  assign chip_length = chip_length_a;
  assign code_length = code_length_a;
  assign env_rate = env_rate_a;
  assign direct_gain = direct_gain_a;
  assign ch_enable = ch_enable_a;
  assign ch_delay = ch_delay_a;
  assign ch_doppler = ch_doppler_a;
  assign ch_gain = ch_gain_a;

  // Count clk_smp cycles
  // The carry into the upper half is registered one cycle ahead, to split the 32-bit increment.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timestamp_q <= '0;
      timestamp_carry_q <= 1'b0;
    end else begin
      timestamp_q[15:0] <= timestamp_q[15:0] + 16'd1;
      if (timestamp_carry_q) begin
        timestamp_q[31:16] <= timestamp_q[31:16] + 16'd1;
      end
      timestamp_carry_q <= timestamp_q[15:0] == 16'hFFFE;
    end
  end

  assign timestamp = timestamp_q;

  // Freeze the snapshot from the read of its first word to the read of its last
  // A result that completes at the freezing read is discarded, so the words read belong together.
  assign freeze = read_hit[RES_START_TIME];
  assign release_freeze = read_hit[RES_INFO];
  assign discard = freeze || (frozen_q && !release_freeze);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen_q <= 1'b0;
    end else if (freeze) begin
      frozen_q <= 1'b1;
    end else if (release_freeze) begin
      frozen_q <= 1'b0;
    end
  end

  // Update the snapshot, keeping the last valid result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_start_time_q <= '0;
      res_start_freq_q <= '0;
      res_slope_q <= '0;
      res_count_q <= '0;
      res_overrun_q <= 1'b0;
      res_invalid_q <= 1'b0;
    end else if (fit_update && discard) begin
      res_overrun_q <= 1'b1;
    end else if (fit_update) begin
      if (fit_valid) begin
        res_start_time_q <= fit_start_time;
        res_start_freq_q <= fit_start_freq;
        res_slope_q <= fit_slope;
      end
      res_count_q <= fit_count;
      res_overrun_q <= 1'b0;
      res_invalid_q <= !fit_valid;
    end
  end

  // Set status flags on their events, clear them on a write of 1
  // An event at the clearing edge wins, so none is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_overrun_q <= 1'b0;
      fit_dropped_q <= 1'b0;
      cap_done_q <= 1'b0;
    end else begin
      if (fit_update && discard) begin
        snap_overrun_q <= 1'b1;
      end else if (write_hit[STATUS] && access_wdata_q[0]) begin
        snap_overrun_q <= 1'b0;
      end
      if (fit_dropped) begin
        fit_dropped_q <= 1'b1;
      end else if (write_hit[STATUS] && access_wdata_q[1]) begin
        fit_dropped_q <= 1'b0;
      end
      if (cap_done) begin
        cap_done_q <= 1'b1;
      end else if (write_hit[STATUS] && access_wdata_q[2]) begin
        cap_done_q <= 1'b0;
      end
    end
  end

  // Start a capture, unless one is armed or running
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_arm_q <= 1'b0;
    end else begin
      cap_arm_q <= write_hit[CAP_CTRL] && access_wdata_q[0] && !cap_busy;
    end
  end

  assign cap_arm = cap_arm_q;

  // Pass table and capture accesses to their units
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req_q <= 1'b0;
      cap_req_q <= 1'b0;
    end else begin
      tbl_req_q <= req && table_window && !syn_enable;
      cap_req_q <= req && capture_window && !capture_error;
    end
  end

  always_ff @(posedge clk) begin
    if (req) begin
      tbl_sel_q <= req_addr[11:10] - 2'd1;
      tbl_addr_q <= req_addr[9:2];
      tbl_write_q <= req_write;
      tbl_wdata_q <= req_wdata;
      cap_addr_q <= req_addr[11:2];
    end
  end

  assign tbl_req = tbl_req_q;
  assign tbl_sel = tbl_sel_q;
  assign tbl_addr = tbl_addr_q;
  assign tbl_write = tbl_write_q;
  assign tbl_wdata = tbl_wdata_q;
  assign cap_req = cap_req_q;
  assign cap_addr = cap_addr_q;

endmodule
