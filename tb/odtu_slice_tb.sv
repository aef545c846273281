`timescale 1ns/1ps
// Self-checking top-level bench of odtu_slice, one scenario per +test=NAME
module odtu_slice_tb;

  localparam int CHANNELS = 4;
  localparam int LANES = 16;
  localparam int ROW_WORDS = 239;
  localparam int FRAME_WORDS = 956;
  localparam int STREAMS = 12;
  localparam int TX_STREAM = 0;
  localparam int VECTOR_STREAM = 4;
  localparam int RX_STREAM = 8;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_SLOT_MAP = 12'h008;
  localparam logic [11:0] REG_TX_THRESHOLD = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_STICKY = 12'h014;

  localparam int TX_PJ = 0;
  localparam int TX_NJ = 1;
  localparam int RX_PJ = 2;
  localparam int RX_NJ = 3;
  localparam int RX_JC_ERROR = 4;
  localparam int RX_JC_CORRECTED = 5;
  localparam int LO_TX_DROP = 6;

  localparam logic [31:0] ID_VALUE = 32'h4F44_0100;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0300_0100;
  localparam logic [31:0] FILLER_WORD = 32'hEEEE_EEEE;

  // Clocks
  real sys_half_ns = 6.0;
  real sys_period_ns = 12.0;
  logic sys_clk = 1'b0;
  logic ho_clk_a = 1'b0;
  logic ho_clk_b = 1'b0;
  logic scan_clk = 1'b0;
  logic ho_clk_a_stopped = 1'b0;
  logic ho_clk_b_stopped = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      sys_period_ns = period;
      sys_half_ns = period / 2.0;
    end
    #2.3;
    forever #(sys_half_ns) sys_clk = ~sys_clk;
  end

  // A stopped leg holds its level and keeps its phase grid for the next edge
  initial begin
    #0.5;
    forever begin
      #6.0;
      if (!ho_clk_a_stopped)
        ho_clk_a = ~ho_clk_a;
    end
  end

  initial begin
    #1.1;
    forever begin
      #24.0;
      if (!ho_clk_b_stopped)
        ho_clk_b = ~ho_clk_b;
    end
  end

  initial begin
    #7.0;
    forever #20.0 scan_clk = ~scan_clk;
  end

  // Device under test
  logic          sys_rst_n = 1'b0;
  logic          ho_rst_n = 1'b0;
  logic [127:0]  lo_tx_data = '0;
  logic [3:0]    lo_tx_valid = '0;
  logic [127:0]  lo_rx_data;
  logic [3:0]    lo_rx_valid;
  logic          ho_tx_fs = 1'b0;
  logic [7:0]    ho_tx_mfas = '0;
  logic [127:0]  ho_tx_data;
  logic [127:0]  ho_rx_data = '0;
  logic          ho_rx_fs = 1'b0;
  logic [7:0]    ho_rx_mfas = '0;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'b010;
  logic [2:0]    ahb_hburst = '0;
  logic [3:0]    ahb_hprot = 4'b0011;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  odtu_slice dut (
    .sys_clk       (sys_clk),
    .sys_rst_n     (sys_rst_n),
    .lo_tx_data    (lo_tx_data),
    .lo_tx_valid   (lo_tx_valid),
    .lo_rx_data    (lo_rx_data),
    .lo_rx_valid   (lo_rx_valid),
    .ho_clk_a      (ho_clk_a),
    .ho_clk_b      (ho_clk_b),
    .ho_rst_n      (ho_rst_n),
    .ho_tx_fs      (ho_tx_fs),
    .ho_tx_mfas    (ho_tx_mfas),
    .ho_tx_data    (ho_tx_data),
    .ho_rx_data    (ho_rx_data),
    .ho_rx_fs      (ho_rx_fs),
    .ho_rx_mfas    (ho_rx_mfas),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Loop bounds in variables keep Verilator from unrolling the loops into one long coroutine
  int channel_count = CHANNELS;
  int lane_count = LANES;
  int stream_count = STREAMS;

  // Results
  string test_name = "workload";
  longint ho_cycles = 0;
  longint sys_cycles = 0;
  int error_count = 0;
  string first_error = "";

  function automatic void report_error(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 40)
      $display("%0d ns ERROR %s", $time, message);
  endfunction

  function automatic void note(string message);
    $display("%0d ns %s", $time, message);
  endfunction

  // Frame layout

  function automatic int slot_count(logic mode);
    return mode ? 2 : 8;
  endfunction

  function automatic int slot_of_lane(int lane, logic mode);
    return lane % slot_count(mode) + 1;
  endfunction

  function automatic logic [7:0] lane_byte(logic [127:0] word, int lane);
    return word[127 - 8 * lane -: 8];
  endfunction

  function automatic logic [31:0] slot_map_entry(int slot, int channel);
    return (32'h8 | 32'(channel)) << (4 * (slot - 1));
  endfunction

  function automatic int slots_of_channel(logic [31:0] slot_map, int channel, logic mode);
    int count = 0;
    for (int slot = 1; slot <= slot_count(mode); slot++) begin
      logic [3:0] entry = slot_map[4 * (slot - 1) +: 4];
      if (entry[3] && entry[1:0] == channel[1:0])
        count++;
    end
    return count;
  endfunction

  // Byte streams

  function automatic logic [31:0] stream_header(int channel, int epoch);
    return {8'hC3, 8'h5A, 8'h10 | 8'(channel), 8'h80 | 8'(epoch & 8'h7F)};
  endfunction

  function automatic logic [31:0] pattern_seed(int channel, int epoch);
    return 32'h9E37_79B9 * 32'(channel * 256 + epoch + 1);
  endfunction

  function automatic logic [31:0] pattern_step(logic [31:0] state);
    return state * 32'd1664525 + 32'd1013904223;
  endfunction

  // Byte checkers: 0 to 3 demap ho_tx_data, 4 to 7 demap the receive vectors, 8 to 11 read lo_rx
  localparam int CHECK_OFF = 0;
  localparam int CHECK_SEARCH = 1;
  localparam int CHECK_LOCKED = 2;

  int          check_state [STREAMS];
  logic [31:0] check_window [STREAMS];
  logic [31:0] check_header [STREAMS];
  logic [31:0] check_pattern [STREAMS];
  longint      check_index [STREAMS];
  longint      check_limit [STREAMS];
  int          check_errors [STREAMS];
  logic        check_from_file [STREAMS];
  longint      check_lock_cycle [STREAMS];
  longint      check_start_cycle [STREAMS];
  logic        check_zero_tail [STREAMS];
  logic        check_zero_lead [STREAMS];
  int          check_lead_bytes [STREAMS];

  // Expected streams from the model, 32 bytes a line
  logic [255:0] expected_channel0 [0:4095];
  logic [255:0] expected_channel1 [0:4095];
  logic [255:0] expected_channel2 [0:4095];
  logic [255:0] expected_channel3 [0:4095];

  function automatic string stream_name(int stream);
    int channel = stream % 4;
    if (stream < VECTOR_STREAM)
      return $sformatf("ho_tx_data channel %0d", channel);
    if (stream < RX_STREAM)
      return $sformatf("receive vector channel %0d", channel);
    return $sformatf("lo_rx channel %0d", channel);
  endfunction

  function automatic void check_start(int stream, int channel, int epoch, logic from_file, longint limit);
    check_state[stream] = CHECK_SEARCH;
    check_window[stream] = '0;
    check_header[stream] = stream_header(channel, epoch);
    check_pattern[stream] = pattern_seed(channel, epoch);
    check_index[stream] = 0;
    check_limit[stream] = limit;
    check_zero_tail[stream] = 1'b0;
    check_zero_lead[stream] = 1'b0;
    check_lead_bytes[stream] = 0;
    check_from_file[stream] = from_file;
    check_lock_cycle[stream] = -1;
    check_start_cycle[stream] = ho_cycles;
  endfunction

  function automatic void check_stop(int stream);
    check_state[stream] = CHECK_OFF;
  endfunction

  function automatic logic [7:0] file_byte(int channel, longint index);
    logic [255:0] line;
    case (channel)
      0: line = expected_channel0[int'(index / 32)];
      1: line = expected_channel1[int'(index / 32)];
      2: line = expected_channel2[int'(index / 32)];
      default: line = expected_channel3[int'(index / 32)];
    endcase
    return line[255 - 8 * int'(index % 32) -: 8];
  endfunction

  function automatic void check_byte(int stream, logic [7:0] value);
    logic [7:0] expected;

    case (check_state[stream])
      CHECK_SEARCH: begin
        check_window[stream] = {check_window[stream][23:0], value};
        if (value != 8'h00)
          check_lead_bytes[stream]++;
        if (check_window[stream] == check_header[stream]) begin
          // A stream that starts on an empty store has only 0x00 ahead of its four header bytes
          if (check_zero_lead[stream] && check_lead_bytes[stream] != 4)
            report_error($sformatf("%s carried %0d bytes other than 0x00 ahead of its header",
                                   stream_name(stream), check_lead_bytes[stream] - 4));
          check_state[stream] = CHECK_LOCKED;
          check_index[stream] = 4;
          check_lock_cycle[stream] = ho_cycles;
        end
      end

      CHECK_LOCKED: begin
        // Past the limit a stream that ran dry must carry 0x00
        if (check_limit[stream] >= 0 && check_index[stream] >= check_limit[stream]) begin
          if (check_zero_tail[stream] && value != 8'h00)
            report_error($sformatf("%s byte %0d is %02h after the stream ran dry", stream_name(stream),
                                   check_index[stream], value));
          return;
        end

        if (check_from_file[stream]) begin
          expected = file_byte(stream % 4, check_index[stream]);
        end else begin
          check_pattern[stream] = pattern_step(check_pattern[stream]);
          expected = check_pattern[stream][31:24];
        end

        if (value != expected) begin
          check_errors[stream]++;
          if (check_errors[stream] <= 4)
            report_error($sformatf("%s byte %0d is %02h, expected %02h",
                                   stream_name(stream), check_index[stream], value, expected));
        end

        check_index[stream]++;
      end

      default: ;
    endcase
  endfunction

  // Bytes wait in one ring and are checked in one place
  localparam int PENDING = 8192;
  logic [7:0] pending_byte [PENDING];
  logic [3:0] pending_stream [PENDING];
  int         pending_head = 0;
  int         pending_tail = 0;

  function automatic void byte_push(int stream, logic [7:0] value);
    pending_byte[pending_tail % PENDING] = value;
    pending_stream[pending_tail % PENDING] = 4'(stream);
    pending_tail++;
  endfunction

  function automatic void bytes_check();
    while (pending_head != pending_tail) begin
      check_byte(int'(pending_stream[pending_head % PENDING]), pending_byte[pending_head % PENDING]);
      pending_head++;
    end
  endfunction

  function automatic logic check_locked(int stream);
    return check_state[stream] == CHECK_LOCKED;
  endfunction

  // A channel whose stream has been on ho_tx_data for a whole frame took its last decision started
  function automatic logic started_for_frame(int channel);
    return check_locked(TX_STREAM + channel) && ho_cycles - check_lock_cycle[TX_STREAM + channel] > FRAME_WORDS;
  endfunction

  // HO side: framer, transmit monitor, loopback and receive vectors
  logic        bench_mode = 1'b0;
  logic        framer_on = 1'b1;
  int          framer_count = 40;
  logic [7:0]  framer_mfas = 8'hF5;
  logic        fs_delay [8];
  logic [7:0]  mfas_delay [8];
  logic        loopback = 1'b1;
  logic        vector_play = 1'b0;
  int          vector_index = 0;
  int          vector_length = 0;
  logic [143:0] vector_words [0:16383];

  // Demappers: 0 checks the transmit format on ho_tx_data, 1 reads the receive vectors
  int          demap_position [2];
  logic [7:0]  demap_mfas [2];
  logic [7:0]  demap_copies [2][3];
  logic [2:0]  demap_rows_seen [2][1:8];
  logic        demap_loaded [2];
  int          demap_judged [2];
  int          demap_skipped [2];
  logic [1:0]  demap_jc [2];
  logic        demap_on [2];
  logic        demap_mode [2];
  int          demap_owner [2][1:8];
  logic [8:1]  demap_quiet [2];
  logic [8:1]  demap_zero [2];
  logic [8:1]  demap_release [2];
  int          demap_pj [2][CHANNELS];
  int          demap_nj [2][CHANNELS];
  int          demap_error [2][CHANNELS];
  int          demap_corrected [2][CHANNELS];
  int          tx_pj_before_frame [CHANNELS];
  int          demap_units = 2;
  logic        demap_valid [2];
  logic [127:0] demap_input [2];
  logic        demap_input_fs [2];
  logic [7:0]  demap_input_mfas [2];
  int          tx_nj_before_frame [CHANNELS];
  logic        low_above_high = 1'b0;

  function automatic void demap_configure(int unit, logic mode, logic [31:0] slot_map, logic [3:0] active);
    if (mode != demap_mode[unit])
      for (int slot = 1; slot <= 8; slot++)
        demap_rows_seen[unit][slot] = '0;
    demap_mode[unit] = mode;
    demap_loaded[unit] = 1'b1;
    for (int slot = 1; slot <= 8; slot++) begin
      logic [3:0] entry = slot_map[4 * (slot - 1) +: 4];
      demap_owner[unit][slot] = -1;
      if (slot <= slot_count(mode) && entry[3] && active[entry[1:0]])
        demap_owner[unit][slot] = int'(entry[1:0]);
    end
  endfunction

  function automatic void demap_push(int unit, int channel, logic [7:0] value);
    byte_push(unit == 0 ? TX_STREAM + channel : VECTOR_STREAM + channel, value);
  endfunction

  function automatic void demap_word(int unit, logic [127:0] word, logic fs, logic [7:0] mfas);
    int row;
    int word_index;
    int frame_slot;
    int owner;
    int slots;
    logic strict;
    logic complete;
    logic pjo1;
    logic pjo2;
    logic [1:0] first;
    logic [1:0] second;
    logic [1:0] third;
    logic [7:0] value;

    if (fs) begin
      demap_position[unit] = 0;
      demap_mfas[unit] = mfas;
    end else if (demap_position[unit] < 0) begin
      if (unit == 0 && demap_on[unit] && word != '0)
        report_error($sformatf("ho_tx_data is %h before the first frame start", word));
      return;
    end else begin
      demap_position[unit]++;
      if (demap_position[unit] == FRAME_WORDS) begin
        demap_position[unit] = 0;
        demap_mfas[unit]++;
      end
    end

    if (demap_position[unit] == 0) begin
      demap_quiet[unit] &= ~demap_release[unit];
      demap_release[unit] = '0;
      demap_loaded[unit] = 1'b0;
      for (int slot = 1; slot <= 8; slot++)
        demap_rows_seen[unit][slot] = '0;
      if (unit == 0) begin
        for (int channel = 0; channel < channel_count; channel++) begin
          tx_pj_before_frame[channel] = demap_pj[0][channel];
          tx_nj_before_frame[channel] = demap_nj[0][channel];
        end
      end
    end

    if (!demap_on[unit])
      return;

    slots = slot_count(demap_mode[unit]);
    row = demap_position[unit] / ROW_WORDS + 1;
    word_index = demap_position[unit] % ROW_WORDS;
    frame_slot = int'(demap_mfas[unit]) % slots + 1;
    owner = demap_owner[unit][frame_slot];

    // Word 0 of a row: quiet slots are demapped but not judged
    if (word_index == 0) begin
      strict = (unit == 0) && !demap_quiet[unit][frame_slot];
      value = lane_byte(word, 15);

      if (unit == 0 && word[127:8] != '0)
        report_error($sformatf("ho_tx_data word 0 of row %0d has %h in lanes 0 to 14", row, word[127:8]));

      if (unit == 0 && demap_zero[unit][frame_slot] && value != 8'h00)
        report_error($sformatf("ho_tx_data row %0d lane 15 is %02h for slot %0d, which must be idle", row, value, frame_slot));

      if (owner < 0) begin
        if (strict && value != 8'h00)
          report_error($sformatf("ho_tx_data row %0d lane 15 is %02h in a frame of slot %0d, which has no active channel",
                                 row, value, frame_slot));
        demap_jc[unit] = 2'b00;
        return;
      end

      if (row <= 3) begin
        demap_copies[unit][row - 1] = value;
        demap_rows_seen[unit][frame_slot][row - 1] = 1'b1;
        if (strict && value[7:2] != 6'b0)
          report_error($sformatf("ho_tx_data JC%0d of slot %0d is %02h", row, frame_slot, value));
        if (strict && row == 1) begin
          if (value[1:0] == 2'b11)
            demap_pj[0][owner]++;
          if (value[1:0] == 2'b01)
            demap_nj[0][owner]++;

          // With LOW above HIGH every fill is below LOW or above HIGH, so a started channel never sends 00
          if (value[1:0] == 2'b00 && low_above_high && started_for_frame(owner))
            report_error($sformatf("ho_tx_data JC 00 for slot %0d of started channel %0d with LOW above HIGH",
                                   frame_slot, owner));
        end
        return;
      end

      // A slot that got its owner after row 1 of this frame holds JC copies of an older frame or
      // none at all. Its missing rows are taken as 00 for the demapping, and the frame is neither
      // judged nor counted. Only a reload of the demapper inside the frame may cause this.
      complete = demap_rows_seen[unit][frame_slot] == 3'b111;
      if (complete) begin
        demap_judged[unit]++;
      end else begin
        demap_skipped[unit]++;
        if (!demap_loaded[unit])
          report_error($sformatf("%s frame of slot %0d reached row 4 with JC rows %03b seen and no reload",
                                 unit == 0 ? "ho_tx_data" : "receive vector", frame_slot,
                                 demap_rows_seen[unit][frame_slot]));
        for (int copy = 0; copy < 3; copy++)
          if (!demap_rows_seen[unit][frame_slot][copy])
            demap_copies[unit][copy] = 8'h00;
      end

      // Row 4: vote, count and take NJO
      first = demap_copies[unit][0][1:0];
      second = demap_copies[unit][1][1:0];
      third = demap_copies[unit][2][1:0];
      demap_jc[unit] = (first & second) | (first & third) | (second & third);

      if (strict && complete) begin
        if (demap_copies[0][0] != demap_copies[0][1] || demap_copies[0][0] != demap_copies[0][2])
          report_error($sformatf("ho_tx_data JC copies of slot %0d differ: %02h %02h %02h", frame_slot,
                                 demap_copies[0][0], demap_copies[0][1], demap_copies[0][2]));
        if (demap_jc[unit] == 2'b10)
          report_error($sformatf("ho_tx_data sends JC 10 for slot %0d", frame_slot));
        if (demap_jc[unit] != 2'b01 && value != 8'h00)
          report_error($sformatf("ho_tx_data NJO of slot %0d is %02h with JC %02b", frame_slot, value, demap_jc[unit]));
      end

      if (unit == 1 && complete) begin
        if (first != second || first != third)
          demap_corrected[unit][owner]++;
        case (demap_jc[unit])
          2'b11: demap_pj[unit][owner]++;
          2'b01: demap_nj[unit][owner]++;
          2'b10: begin
            if (demap_mode[unit])
              demap_pj[unit][owner] += 2;
            else
              demap_error[unit][owner]++;
          end
          default: ;
        endcase
      end

      if (demap_jc[unit] == 2'b01 && !demap_zero[unit][frame_slot])
        demap_push(unit, owner, value);
      return;
    end

    // Payload word
    pjo1 = (demap_jc[unit] == 2'b00) || (demap_jc[unit] == 2'b01) || (demap_jc[unit] == 2'b10 && !demap_mode[unit]);
    pjo2 = !(demap_jc[unit] == 2'b10 && demap_mode[unit]);

    for (int lane = 0; lane < lane_count; lane++) begin
      int slot = slot_of_lane(lane, demap_mode[unit]);
      int channel = demap_owner[unit][slot];
      value = lane_byte(word, lane);
      strict = (unit == 0) && !demap_quiet[unit][slot];

      if (unit == 0 && demap_zero[unit][slot]) begin
        if (value != 8'h00)
          report_error($sformatf("ho_tx_data lane %0d is %02h in slot %0d, which must be idle", lane, value, slot));
        continue;
      end

      if (channel < 0) begin
        if (strict && value != 8'h00)
          report_error($sformatf("ho_tx_data lane %0d of unassigned or inactive slot %0d is %02h (row %0d word %0d)",
                                 lane, slot, value, row, word_index));
        continue;
      end

      if (row == 4 && word_index == 1 && slot == frame_slot) begin
        if (lane == frame_slot - 1 && !pjo1)
          continue;
        if (lane == frame_slot - 1 + slots && !pjo2)
          continue;
      end

      demap_push(unit, channel, value);
    end
  endfunction

  // One HO cycle, at the falling edge of the HO clock of the bench's mode. A frame start driven
  // here is sampled at the next edge n, and the word sampled here eight steps later is the one
  // the DUT presents for edge n + 8: word 0 of row 1. The loopback's ho_rx_fs rides with it.
  task automatic ho_step();
    logic [127:0] tx_word = ho_tx_data;
    logic fs_now = 1'b0;
    logic [7:0] mfas_now = ho_tx_mfas;

    ho_cycles++;

    demap_valid[0] = 1'b1;
    demap_input[0] = tx_word;
    demap_input_fs[0] = fs_delay[7];
    demap_input_mfas[0] = mfas_delay[7];
    demap_valid[1] = 1'b0;

    if (framer_on) begin
      if (framer_count == 0) begin
        fs_now = 1'b1;
        mfas_now = framer_mfas;
        framer_mfas++;
        framer_count = FRAME_WORDS - 1;
      end else begin
        framer_count--;
      end
    end
    ho_tx_fs = fs_now;
    ho_tx_mfas = mfas_now;

    if (loopback) begin
      ho_rx_data = tx_word;
      ho_rx_fs = fs_delay[7];
      ho_rx_mfas = fs_delay[7] ? mfas_delay[7] : ho_rx_mfas;
    end else if (vector_play && vector_index < vector_length) begin
      logic [143:0] entry = vector_words[vector_index];
      ho_rx_data = entry[127:0];
      ho_rx_fs = entry[136];
      ho_rx_mfas = entry[136] ? entry[135:128] : ho_rx_mfas;
      demap_valid[1] = 1'b1;
      demap_input[1] = entry[127:0];
      demap_input_fs[1] = entry[136];
      demap_input_mfas[1] = entry[135:128];
      vector_index++;
    end else begin
      ho_rx_data = '0;
      ho_rx_fs = 1'b0;
      demap_valid[1] = vector_play;
      demap_input[1] = '0;
      demap_input_fs[1] = 1'b0;
      demap_input_mfas[1] = '0;
    end

    for (int unit = 0; unit < demap_units; unit++)
      if (demap_valid[unit])
        demap_word(unit, demap_input[unit], demap_input_fs[unit], demap_input_mfas[unit]);

    for (int index = 7; index > 0; index--) begin
      fs_delay[index] = fs_delay[index - 1];
      mfas_delay[index] = mfas_delay[index - 1];
    end
    fs_delay[0] = fs_now;
    mfas_delay[0] = mfas_now;
  endtask

  always @(negedge ho_clk_a)
    if (!bench_mode)
      ho_step();

  always @(negedge ho_clk_b)
    if (bench_mode)
      ho_step();

  // Fabric source, one fractional accumulator per channel
  real         source_rate [CHANNELS];
  real         source_credit [CHANNELS];
  logic        source_on [CHANNELS];
  int          source_hold [CHANNELS];
  int          source_epoch [CHANNELS];
  int          source_header_bytes [CHANNELS];
  logic [31:0] source_pattern [CHANNELS];
  longint      source_words [CHANNELS];
  longint      source_limit [CHANNELS];
  logic        source_junk [CHANNELS];
  int          source_late_every [CHANNELS];
  int          source_late_cycles [CHANNELS];
  longint      source_sent [CHANNELS];
  int          source_late_left [CHANNELS];

  function automatic logic [7:0] source_byte(int channel);
    logic [31:0] header = stream_header(channel, source_epoch[channel]);
    if (source_header_bytes[channel] < 4) begin
      source_header_bytes[channel]++;
      return header[39 - 8 * source_header_bytes[channel] -: 8];
    end
    source_pattern[channel] = pattern_step(source_pattern[channel]);
    return source_pattern[channel][31:24];
  endfunction

  function automatic void source_restart(int channel, real rate, int hold);
    source_epoch[channel]++;
    source_header_bytes[channel] = 0;
    source_pattern[channel] = pattern_seed(channel, source_epoch[channel]);
    source_rate[channel] = rate;
    source_credit[channel] = 0.0;
    source_hold[channel] = hold;
    source_words[channel] = 0;
    source_limit[channel] = -1;
    source_junk[channel] = 1'b0;
    source_late_left[channel] = 0;
    source_on[channel] = 1'b1;
  endfunction

  task automatic source_step();
    sys_cycles++;
    for (int channel = 0; channel < channel_count; channel++) begin
      logic send = 1'b0;
      logic [31:0] word = 32'h5A00_0000 ^ 32'(sys_cycles);

      if (source_junk[channel]) begin
        send = 1'b1;
        word = FILLER_WORD;
      end else if (source_on[channel]) begin
        if (source_hold[channel] > 0) begin
          source_hold[channel]--;
        end else if (source_late_left[channel] > 0) begin
          source_late_left[channel]--;
          source_credit[channel] += source_rate[channel];
        end else begin
          source_credit[channel] += source_rate[channel];
          if (source_credit[channel] >= 1.0) begin
            source_credit[channel] -= 1.0;
            for (int index = 0; index < byte_lanes; index++)
              word[31 - 8 * index -: 8] = source_byte(channel);
            send = 1'b1;
            source_words[channel]++;
            if (source_late_every[channel] > 0 && source_words[channel] % source_late_every[channel] == 0)
              source_late_left[channel] = source_late_cycles[channel];
            if (source_limit[channel] >= 0 && source_words[channel] >= source_limit[channel])
              source_on[channel] = 1'b0;
          end
        end
      end

      lo_tx_valid[channel] = send;
      lo_tx_data[32 * channel +: 32] = word;
      if (send)
        source_sent[channel]++;
    end
  endtask

  // Rate in LO words per sys_clk cycle for a channel's share of the HO stream
  function automatic real nominal_rate(logic mode, int slots, real ppm);
    real ho_period = mode ? 48.0 : 12.0;
    real bytes_per_frame = mode ? 7616.0 * slots : 1904.0 * slots;
    return bytes_per_frame / 4.0 * sys_period_ns / (FRAME_WORDS * ho_period) * (1.0 + ppm * 1.0e-6);
  endfunction

  // Receive side of the fabric
  int     byte_lanes = 4;
  longint rx_bytes [CHANNELS];
  logic   rx_must_be_quiet [CHANNELS];

  task automatic receive_step();
    for (int channel = 0; channel < channel_count; channel++) begin
      if (lo_rx_valid[channel]) begin
        rx_bytes[channel] += 4;
        if (rx_must_be_quiet[channel])
          report_error($sformatf("lo_rx_valid[%0d] is high where it must stay low", channel));
        for (int index = 0; index < byte_lanes; index++)
          byte_push(RX_STREAM + channel, lo_rx_data[32 * channel + 31 - 8 * index -: 8]);
      end
    end
  endtask

  // The bus hready follows the slave, unless a test holds it low for another slave
  logic hready_held_low = 1'b0;
  logic hready_follow = 1'b1;

  assign ahb_hready = hready_follow & !hready_held_low;

  // Outputs in scan mode, where both clock roots take scan_clk
  logic scan_watch = 1'b0;
  int   scan_changes = 0;

  always @(ho_tx_data) begin
    if (scan_watch) begin
      scan_changes++;
      if (!scan_clk)
        report_error("ho_tx_data changed while scan_clk was low in scan mode");
    end
  end

  always @(lo_rx_data or lo_rx_valid) begin
    if (scan_watch && !scan_clk)
      report_error("lo_rx changed while scan_clk was low in scan mode");
  end

  always @(negedge sys_clk) begin
    receive_step();
    bytes_check();
    source_step();
    hready_follow <= ahb_hreadyout;
  end

  // AHB master: a pipelined sequence of transfers
  localparam int MAX_TRANSFERS = 64;
  int          transfer_count;
  logic        transfer_sel [MAX_TRANSFERS];
  logic [1:0]  transfer_trans [MAX_TRANSFERS];
  logic        transfer_write [MAX_TRANSFERS];
  logic [11:0] transfer_address [MAX_TRANSFERS];
  logic [31:0] transfer_wdata [MAX_TRANSFERS];
  logic [2:0]  transfer_size [MAX_TRANSFERS];
  logic [31:0] transfer_rdata [MAX_TRANSFERS];
  logic        transfer_error [MAX_TRANSFERS];
  logic        transfer_error_first [MAX_TRANSFERS];
  int          transfer_waits [MAX_TRANSFERS];
  logic        transfer_done [MAX_TRANSFERS];
  longint      transfer_done_cycle [MAX_TRANSFERS];

  function automatic void queue_clear();
    transfer_count = 0;
  endfunction

  function automatic void queue_transfer(logic write, logic [11:0] address, logic [31:0] wdata,
                                         logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10, logic sel = 1'b1);
    transfer_sel[transfer_count] = sel;
    transfer_trans[transfer_count] = trans;
    transfer_write[transfer_count] = write;
    transfer_address[transfer_count] = address;
    transfer_wdata[transfer_count] = wdata;
    transfer_size[transfer_count] = size;
    transfer_rdata[transfer_count] = 'x;
    transfer_error[transfer_count] = 1'b0;
    transfer_error_first[transfer_count] = 1'b0;
    transfer_waits[transfer_count] = 0;
    transfer_done[transfer_count] = 1'b0;
    transfer_count++;
  endfunction

  // One process runs every sequence, so its code exists once
  int ahb_requests = 0;
  int ahb_completed = 0;

  task automatic queue_run();
    ahb_requests++;
    wait (ahb_completed == ahb_requests);
  endtask

  initial begin
    forever begin
      wait (ahb_completed != ahb_requests);
      queue_execute();
      ahb_completed++;
    end
  end

  // Drives on falling edges. At each one, hreadyout tells whether the rising edge that follows ends
  // the data phase in progress and takes the address phase on the bus.
  task automatic queue_execute();
    int timeout_cycles = 2000;
    int next = 0;
    int address_index = -1;
    int data_index = -1;
    int cycles = 0;
    logic ready;

    @(negedge sys_clk);
    forever begin
      ready = ahb_hreadyout & !hready_held_low;

      if (data_index >= 0) begin
        if (ready) begin
          transfer_rdata[data_index] = ahb_hrdata;
          transfer_error[data_index] = ahb_hresp;
          transfer_done[data_index] = 1'b1;
          transfer_done_cycle[data_index] = sys_cycles;
        end else begin
          transfer_waits[data_index]++;
          if (ahb_hresp)
            transfer_error_first[data_index] = 1'b1;
        end
      end

      if (data_index >= 0 && transfer_write[data_index])
        ahb_hwdata = transfer_wdata[data_index];
      else
        ahb_hwdata = 32'hDEAD_BEEF;

      if (address_index < 0 && next < transfer_count) begin
        address_index = next;
        next++;
      end

      if (address_index >= 0) begin
        ahb_hsel = transfer_sel[address_index];
        ahb_htrans = transfer_trans[address_index];
        ahb_hwrite = transfer_write[address_index];
        ahb_haddr = transfer_address[address_index];
        ahb_hsize = transfer_size[address_index];
        ahb_hburst = 3'b001;
        ahb_hprot = 4'b0011;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr = 12'hFFC;
        ahb_hsize = 3'b010;
      end

      if (ready) begin
        if (data_index >= 0 && !transfer_done[data_index])
          report_error("AHB data phase ended without read data");
        data_index = -1;
        if (address_index >= 0) begin
          if (transfer_sel[address_index] && transfer_trans[address_index][1])
            data_index = address_index;
          else
            transfer_done[address_index] = 1'b1;
          address_index = -1;
        end
      end

      if (address_index < 0 && data_index < 0 && next >= transfer_count)
        break;

      cycles++;
      if (cycles > timeout_cycles) begin
        report_error("AHB transfer did not complete");
        break;
      end
      @(negedge sys_clk);
    end

    @(negedge sys_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    queue_clear();
    queue_transfer(1'b1, address, value);
    queue_run();
    if (transfer_error[0])
      report_error($sformatf("ERROR response to a write of %03h", address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    queue_clear();
    queue_transfer(1'b0, address, '0);
    queue_run();
    value = transfer_rdata[0];
    if (transfer_error[0])
      report_error($sformatf("ERROR response to a read of %03h", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      report_error($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                             what, address, value, expected, mask));
  endtask

  function automatic logic [11:0] counter_address(int channel, int counter);
    return 12'h100 + 12'(32 * channel) + 12'(4 * counter);
  endfunction

  task automatic counter_read(int channel, int counter, output int value);
    logic [31:0] data;
    reg_read(counter_address(channel, counter), data);
    if (data[31:16] != 16'h0)
      report_error($sformatf("counter %03h has bits above 15 set: %08h", counter_address(channel, counter), data));
    value = int'(data[15:0]);
  endtask

  // Software view of the configuration
  logic [31:0] sw_control = '0;
  logic [31:0] sw_slot_map = '0;
  logic [31:0] sw_threshold = THRESHOLD_RESET;

  function automatic logic [3:0] active_channels(logic [31:0] control);
    logic [3:0] active = control[7:4] & ~control[11:8];
    if (control[0])
      active &= 4'b0101;
    return active;
  endfunction

  function automatic logic [8:1] slots_of(logic [31:0] slot_map, logic [3:0] channels, logic mode);
    logic [8:1] slots = '0;
    for (int slot = 1; slot <= slot_count(mode); slot++) begin
      logic [3:0] entry = slot_map[4 * (slot - 1) +: 4];
      if (entry[3] && channels[entry[1:0]])
        slots[slot] = 1'b1;
    end
    return slots;
  endfunction

  // Waiting

  task automatic ho_wait(longint cycles);
    longint target = ho_cycles + cycles;
    while (ho_cycles < target)
      @(negedge sys_clk);
  endtask

  task automatic sys_wait(int cycles);
    repeat (cycles) @(negedge sys_clk);
  endtask

  task automatic wait_frame_position(int position);
    longint limit = ho_cycles + 3 * FRAME_WORDS;
    while (demap_position[0] != position && ho_cycles < limit)
      @(negedge sys_clk);
    if (demap_position[0] != position)
      report_error($sformatf("transmit frame position %0d never came", position));
  endtask

  // Polls STATUS for up to a number of HO cycles
  task automatic wait_status(logic [31:0] mask, logic [31:0] expected, int timeout_cycles, string what);
    logic [31:0] value;
    longint limit = ho_cycles + timeout_cycles;
    forever begin
      reg_read(REG_STATUS, value);
      if ((value & mask) == (expected & mask))
        break;
      if (ho_cycles > limit) begin
        report_error($sformatf("%s: STATUS reads %08h, waited for %08h under mask %08h", what, value, expected, mask));
        break;
      end
    end
  endtask

  // Waits until the lo_rx checkers of the channels lock, within a number of HO cycles
  task automatic wait_streams(logic [3:0] channels, longint limit_cycles, string what, logic transmit_too = 1'b1);
    longint start = ho_cycles;
    logic done = 1'b0;
    while (!done && ho_cycles < start + limit_cycles) begin
      done = 1'b1;
      for (int channel = 0; channel < channel_count; channel++) begin
        if (channels[channel] && !check_locked(RX_STREAM + channel))
          done = 1'b0;
        if (channels[channel] && transmit_too && !check_locked(TX_STREAM + channel))
          done = 1'b0;
      end
      @(negedge sys_clk);
    end
    if (!done) begin
      for (int channel = 0; channel < channel_count; channel++)
        if (channels[channel])
          report_error($sformatf("%s: channel %0d stream not found within %0d HO cycles (ho_tx_data %0s, lo_rx %0s)",
                                 what, channel, limit_cycles,
                                 check_locked(TX_STREAM + channel) ? "found" : "missing",
                                 check_locked(RX_STREAM + channel) ? "found" : "missing"));
    end else begin
      note($sformatf("%s: streams found after %0d HO cycles", what, ho_cycles - start));
    end
  endtask

  // Monitor and checkers around configuration changes

  task automatic quiet_slots(logic [8:1] slots);
    demap_quiet[0] |= slots;
  endtask

  task automatic release_slots(logic [8:1] slots);
    demap_release[0] |= slots;
  endtask

  task automatic monitor_load();
    demap_configure(0, sw_control[0], sw_slot_map, active_channels(sw_control));
  endtask

  // Software sequence for a channel start: enable with the reset set, then clear it
  task automatic channels_start(logic [3:0] channels, real ppm [CHANNELS], int hold = -1);
    logic [8:1] slots;
    logic mode = sw_control[0];

    // The first word waits for the configuration handshake and both sides of the store
    if (hold < 0)
      hold = mode ? 72 : 36;

    sw_control[7:4] |= channels;
    sw_control[11:8] |= channels;
    slots = slots_of(sw_slot_map, channels, mode);
    quiet_slots(slots);
    reg_write(REG_CONTROL, sw_control);
    monitor_load();

    sys_wait(8);
    sw_control[11:8] &= ~channels;
    reg_write(REG_CONTROL, sw_control);
    monitor_load();

    for (int channel = 0; channel < channel_count; channel++) begin
      if (channels[channel]) begin
        real rate = nominal_rate(mode, slots_of_channel(sw_slot_map, channel, mode), ppm[channel]);
        source_restart(channel, rate, hold);
        check_start(TX_STREAM + channel, channel, source_epoch[channel], 1'b0, -1);
        check_start(RX_STREAM + channel, channel, source_epoch[channel], 1'b0, -1);
      end
    end
    release_slots(slots);
  endtask

  task automatic channels_reset(logic [3:0] channels);
    logic [8:1] slots = slots_of(sw_slot_map, channels, sw_control[0]);
    quiet_slots(slots);
    for (int channel = 0; channel < channel_count; channel++) begin
      if (channels[channel]) begin
        check_stop(TX_STREAM + channel);
        check_stop(RX_STREAM + channel);
      end
    end
    for (int channel = 0; channel < channel_count; channel++)
      if (channels[channel])
        source_on[channel] = 1'b0;
    sw_control[11:8] |= channels;
    reg_write(REG_CONTROL, sw_control);
    monitor_load();
  endtask

  // Power-on reset
  // In a two-state run every flop starts at a random value. A reset pin that is low from time zero
  // never falls, nor does an internal reset whose synchronizer starts low, so a register behind a
  // stopped or gated clock would keep its start value through the reset. This first reset settles
  // the synchronizers, and the reset of bring_up() then reaches every register with a falling edge,
  // as the reset level does in silicon. The framer waits, so the first frame start keeps its place.
  task automatic power_on();
    framer_on = 1'b0;
    sys_wait(6);
    ho_rst_n = 1'b1;
    sys_rst_n = 1'b1;
    sys_wait(40);
    framer_count = 40;
    framer_on = 1'b1;
  endtask

  // Common bring-up: both resets, identity, leg A on, framer running
  // The monitors start once the reset is asserted, as nothing is defined before it, and no channel
  // may deliver a word until one is enabled.
  task automatic bring_up();
    sys_rst_n = 1'b0;
    ho_rst_n = 1'b0;

    for (int unit = 0; unit < 2; unit++) begin
      demap_position[unit] = -1;
      demap_on[unit] = 1'b1;
      demap_quiet[unit] = '0;
      demap_zero[unit] = '0;
      demap_release[unit] = '0;
      demap_configure(unit, 1'b0, '0, '0);
      for (int channel = 0; channel < channel_count; channel++) begin
        demap_pj[unit][channel] = 0;
        demap_nj[unit][channel] = 0;
        demap_error[unit][channel] = 0;
        demap_corrected[unit][channel] = 0;
      end
    end

    sys_wait(1);
    for (int channel = 0; channel < channel_count; channel++)
      rx_must_be_quiet[channel] = 1'b1;
    sys_wait(5);
    #1.7 ho_rst_n = 1'b1;
    sys_wait(3);
    #3.1 sys_rst_n = 1'b1;
    sys_wait(4);

    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after reset");
    wait_status(32'h0000_000F, 32'h0000_0001, 200, "leg A on after reset");
    for (int channel = 0; channel < channel_count; channel++)
      rx_must_be_quiet[channel] = 1'b0;
  endtask

  // Reads the justification counters at a quiet point of the frame and compares them with the monitor
  int counted_tx_pj [CHANNELS];
  int counted_tx_nj [CHANNELS];
  int counted_rx_pj [CHANNELS];
  int counted_rx_nj [CHANNELS];
  int read_tx_pj [CHANNELS];
  int read_tx_nj [CHANNELS];
  int read_rx_pj [CHANNELS];
  int read_rx_nj [CHANNELS];

  task automatic justification_read(logic [3:0] channels, logic compare, string what);
    int monitor_tx_pj [CHANNELS];
    int monitor_tx_nj [CHANNELS];
    int monitor_rx_pj [CHANNELS];
    int monitor_rx_nj [CHANNELS];
    int value;

    // The registers are read early in a frame: TX counts hold its decision, RX counts only the frames before it
    wait_frame_position(120);
    for (int channel = 0; channel < channel_count; channel++) begin
      monitor_tx_pj[channel] = demap_pj[0][channel] - read_tx_pj[channel];
      monitor_tx_nj[channel] = demap_nj[0][channel] - read_tx_nj[channel];
      monitor_rx_pj[channel] = tx_pj_before_frame[channel] - read_rx_pj[channel];
      monitor_rx_nj[channel] = tx_nj_before_frame[channel] - read_rx_nj[channel];
      read_tx_pj[channel] = demap_pj[0][channel];
      read_tx_nj[channel] = demap_nj[0][channel];
      read_rx_pj[channel] = tx_pj_before_frame[channel];
      read_rx_nj[channel] = tx_nj_before_frame[channel];
    end

    for (int channel = 0; channel < channel_count; channel++) begin
      if (!channels[channel])
        continue;
      counter_read(channel, TX_PJ, counted_tx_pj[channel]);
      counter_read(channel, TX_NJ, counted_tx_nj[channel]);
      counter_read(channel, RX_PJ, counted_rx_pj[channel]);
      counter_read(channel, RX_NJ, counted_rx_nj[channel]);
      note($sformatf("%s: channel %0d TX_PJ %0d TX_NJ %0d RX_PJ %0d RX_NJ %0d, on ho_tx_data PJ %0d NJ %0d",
                     what, channel, counted_tx_pj[channel], counted_tx_nj[channel],
                     counted_rx_pj[channel], counted_rx_nj[channel], monitor_tx_pj[channel], monitor_tx_nj[channel]));
      if (compare) begin
        if (counted_tx_pj[channel] != monitor_tx_pj[channel] || counted_tx_nj[channel] != monitor_tx_nj[channel])
          report_error($sformatf("%s: channel %0d TX_PJ %0d TX_NJ %0d, but ho_tx_data carried PJ %0d NJ %0d",
                                 what, channel, counted_tx_pj[channel], counted_tx_nj[channel],
                                 monitor_tx_pj[channel], monitor_tx_nj[channel]));
        if (counted_rx_pj[channel] != monitor_rx_pj[channel] || counted_rx_nj[channel] != monitor_rx_nj[channel])
          report_error($sformatf("%s: channel %0d RX_PJ %0d RX_NJ %0d, but the looped frames carried PJ %0d NJ %0d",
                                 what, channel, counted_rx_pj[channel], counted_rx_nj[channel],
                                 monitor_rx_pj[channel], monitor_rx_nj[channel]));
      end
    end
  endtask

  // End of run: every checker that runs has found its stream and seen no error
  task automatic streams_final(logic [3:0] channels, longint minimum_bytes, logic transmit_too = 1'b1);
    for (int channel = 0; channel < channel_count; channel++) begin
      if (!channels[channel])
        continue;
      if (!check_locked(RX_STREAM + channel) || check_index[RX_STREAM + channel] < minimum_bytes)
        report_error($sformatf("lo_rx channel %0d checked only %0d bytes", channel, check_index[RX_STREAM + channel]));
      if (transmit_too && (!check_locked(TX_STREAM + channel) || check_index[TX_STREAM + channel] < minimum_bytes))
        report_error($sformatf("ho_tx_data channel %0d checked only %0d bytes", channel, check_index[TX_STREAM + channel]));
    end
  endtask

  // Everything the source sent has come out, but for what the stores and pipelines hold
  task automatic flow_final(logic [3:0] channels, longint slack_bytes);
    for (int channel = 0; channel < channel_count; channel++) begin
      longint sent = source_words[channel] * 4;
      longint received = check_index[RX_STREAM + channel];
      if (!channels[channel])
        continue;
      if (received > sent || sent - received > slack_bytes)
        report_error($sformatf("channel %0d: %0d bytes sent since the header, %0d received", channel, sent, received));
    end
  endtask

  task automatic sticky_expect(logic [31:0] expected, logic [31:0] mask, string what);
    reg_expect(REG_STICKY, expected, mask, what);
  endtask

  task automatic counters_expect_zero(logic [3:0] channels, int counter, string what);
    int value;
    for (int channel = 0; channel < channel_count; channel++) begin
      if (!channels[channel])
        continue;
      counter_read(channel, counter, value);
      if (value != 0)
        report_error($sformatf("%s: counter %03h of channel %0d is %0d", what, counter_address(channel, counter), channel, value));
    end
  endtask

  // Standard 10G set-up on all four channels, looped back
  localparam logic [31:0] WORKLOAD_SLOT_MAP = 32'hAB98_BA98;

  task automatic workload_start(logic [31:0] slot_map, logic [3:0] channels, logic [31:0] threshold, real ppm [CHANNELS]);
    sw_slot_map = slot_map;
    sw_threshold = threshold;
    reg_write(REG_SLOT_MAP, sw_slot_map);
    reg_write(REG_TX_THRESHOLD, sw_threshold);
    channels_start(channels, ppm);
  endtask

  // Mode change in the order of Interface of the ODTU slice, HO clock mux
  task automatic mode_change(logic mode, logic [31:0] slot_map);
    logic [3:0] all_channels = 4'hF;
    logic [31:0] status_expected = mode ? 32'h0000_0002 : 32'h0000_0001;

    quiet_slots(8'hFF);
    for (int channel = 0; channel < channel_count; channel++) begin
      check_stop(TX_STREAM + channel);
      check_stop(RX_STREAM + channel);
      source_on[channel] = 1'b0;
    end
    sw_control[11:8] = all_channels;
    reg_write(REG_CONTROL, sw_control);
    monitor_load();

    sw_control[0] = mode;
    reg_write(REG_CONTROL, sw_control);
    bench_mode = mode;
    wait_status(32'h0000_0003, status_expected, 400, "new leg on after the mode write");

    // The framer starts its frames afresh on the new clock
    framer_count = 10;
    ho_wait(40);

    sw_slot_map = slot_map;
    reg_write(REG_SLOT_MAP, sw_slot_map);
    monitor_load();
  endtask

  // Stores and clocks of a disabled channel
  // A disabled channel's stores are deselected within two cycles of each domain, and only then are
  // its clocks gated. The chip selects are taken as the SRAM takes them, on the rising edge of each
  // port's clock. The HO side learns of the disable through the configuration handshake, so its
  // bound starts 4 sys_clk cycles later and runs for 4 HO cycles of handshake and 2 of deselect.
  localparam int TRANSMIT = 0;
  localparam int RECEIVE = 1;
  localparam int SYS_SIDE = 0;
  localparam int HO_SIDE = 1;

  logic [3:0] select_watch [2];
  logic [3:0] clock_watch = '0;
  int         selects_seen [2][4][2];
  int         selects_judged [2][4][2];
  int         gated_edges [CHANNELS];

  function automatic string store_name(int direction, int store, int port);
    string name = direction == TRANSMIT ? "transmit" : "receive";
    return $sformatf("%s store %0d port %0d", name, store, port);
  endfunction

`ifdef RTL_PROBES
  localparam logic PROBES = 1'b1;

  function automatic void select_sample(int direction, int store, int port, logic csb);
    // The write port of a transmit store and the read port of a receive store are on sys_clk
    int side = (direction == TRANSMIT) == (port == 0) ? SYS_SIDE : HO_SIDE;
    string domain = side == SYS_SIDE ? "sys_clk" : "HO clock";
    if (!csb)
      selects_seen[direction][store][port]++;
    if (!select_watch[side][store])
      return;
    selects_judged[direction][store][port]++;
    if (!csb)
      report_error($sformatf("%s (%s) selected while its channel is disabled", store_name(direction, store, port), domain));
  endfunction

  function automatic void gated_edge(int channel, string gate);
    if (!clock_watch[channel])
      return;
    gated_edges[channel]++;
    if (gated_edges[channel] <= 2)
      report_error($sformatf("%s of disabled channel %0d ran", gate, channel));
  endfunction

`define STORE_PROBE(DIRECTION, PATH, STORE) \
  always @(posedge PATH.gen_store[STORE].u_ram.macro.clk0) \
    select_sample(DIRECTION, STORE, 0, PATH.gen_store[STORE].u_ram.macro.csb0); \
  always @(posedge PATH.gen_store[STORE].u_ram.macro.clk1) \
    select_sample(DIRECTION, STORE, 1, PATH.gen_store[STORE].u_ram.macro.csb1);

`define CLOCK_PROBE(CHANNEL, CLOCK) \
  always @(posedge dut.CLOCK.clk_out) \
    gated_edge(CHANNEL, `"CLOCK`");

  `STORE_PROBE(TRANSMIT, dut.u_tx_path, 0)
  `STORE_PROBE(TRANSMIT, dut.u_tx_path, 1)
  `STORE_PROBE(TRANSMIT, dut.u_tx_path, 2)
  `STORE_PROBE(TRANSMIT, dut.u_tx_path, 3)
  `STORE_PROBE(RECEIVE, dut.u_rx_path, 0)
  `STORE_PROBE(RECEIVE, dut.u_rx_path, 1)
  `STORE_PROBE(RECEIVE, dut.u_rx_path, 2)
  `STORE_PROBE(RECEIVE, dut.u_rx_path, 3)

  // Clocks of a channel in 10G mode, where each store's user is its own channel
  `CLOCK_PROBE(0, u_tx_path.gen_channel[0].u_gate)
  `CLOCK_PROBE(0, u_tx_path.gen_store[0].u_sys_gate)
  `CLOCK_PROBE(0, u_rx_path.gen_channel[0].u_gate)
  `CLOCK_PROBE(0, u_rx_path.gen_store[0].u_sys_gate)
  `CLOCK_PROBE(1, u_tx_path.gen_channel[1].u_gate)
  `CLOCK_PROBE(1, u_tx_path.gen_store[1].u_sys_gate)
  `CLOCK_PROBE(1, u_tx_path.gen_store[1].gen_upper.u_ho_gate)
  `CLOCK_PROBE(1, u_rx_path.gen_channel[1].u_gate)
  `CLOCK_PROBE(1, u_rx_path.gen_store[1].u_sys_gate)
  `CLOCK_PROBE(1, u_rx_path.gen_store[1].gen_upper.u_ho_gate)
  `CLOCK_PROBE(2, u_tx_path.gen_channel[2].u_gate)
  `CLOCK_PROBE(2, u_tx_path.gen_store[2].u_sys_gate)
  `CLOCK_PROBE(2, u_rx_path.gen_channel[2].u_gate)
  `CLOCK_PROBE(2, u_rx_path.gen_store[2].u_sys_gate)
  `CLOCK_PROBE(3, u_tx_path.gen_channel[3].u_gate)
  `CLOCK_PROBE(3, u_tx_path.gen_store[3].u_sys_gate)
  `CLOCK_PROBE(3, u_tx_path.gen_store[3].gen_upper.u_ho_gate)
  `CLOCK_PROBE(3, u_rx_path.gen_channel[3].u_gate)
  `CLOCK_PROBE(3, u_rx_path.gen_store[3].u_sys_gate)
  `CLOCK_PROBE(3, u_rx_path.gen_store[3].gen_upper.u_ho_gate)
`else
  localparam logic PROBES = 1'b0;
`endif

  // Called once the write that disables the channels has completed, in 10G mode
  task automatic disabled_watch_start(logic [3:0] channels);
    if (!PROBES)
      return;
    for (int store = 0; store < channel_count; store++)
      for (int direction = 0; direction < 2; direction++)
        for (int port = 0; port < 2; port++)
          if (channels[store] && selects_seen[direction][store][port] == 0)
            report_error($sformatf("%s was never selected before its channel was disabled",
                                   store_name(direction, store, port)));

    // The write completed at least one sys_clk edge ago
    select_watch[SYS_SIDE] |= channels;
    sys_wait(3);
    repeat (6)
      @(posedge ho_clk_a);
    select_watch[HO_SIDE] |= channels;
    clock_watch |= channels;
  endtask

  task automatic disabled_watch_stop(logic [3:0] channels);
    if (!PROBES) begin
      note("store selects and gated clocks not judged: this build has no probes inside the design");
      return;
    end
    for (int channel = 0; channel < channel_count; channel++) begin
      int judged [2];
      if (!channels[channel])
        continue;
      judged[SYS_SIDE] = selects_judged[TRANSMIT][channel][0] + selects_judged[RECEIVE][channel][1];
      judged[HO_SIDE] = selects_judged[TRANSMIT][channel][1] + selects_judged[RECEIVE][channel][0];
      note($sformatf("channel %0d disabled: store selects judged at %0d sys and %0d HO edges, %0d gated clock edges",
                     channel, judged[SYS_SIDE], judged[HO_SIDE], gated_edges[channel]));
      if (judged[SYS_SIDE] == 0 || judged[HO_SIDE] == 0)
        report_error($sformatf("store selects of disabled channel %0d were not judged", channel));
    end
    select_watch[SYS_SIDE] &= ~channels;
    select_watch[HO_SIDE] &= ~channels;
    clock_watch &= ~channels;
  endtask

  // Tests

  real nominal [CHANNELS] = '{0.0, 0.0, 0.0, 0.0};

  task automatic test_workload();
    longint start_cycle;
    longint start_bytes [CHANNELS];
    longint total = 0;
    real per_kcycle;
    int frames = 8;

    bring_up();
    workload_start(WORKLOAD_SLOT_MAP, 4'hF, THRESHOLD_RESET, nominal);
    wait_streams(4'hF, 4 * FRAME_WORDS, "workload start");
    wait_status(32'h0000_0F30, 32'h0000_0F30, 3000, "locks and all channels started");

    wait_frame_position(0);
    start_cycle = ho_cycles;
    for (int channel = 0; channel < channel_count; channel++)
      start_bytes[channel] = rx_bytes[channel];
    ho_wait(frames * FRAME_WORDS);

    for (int channel = 0; channel < channel_count; channel++) begin
      real rate = real'(rx_bytes[channel] - start_bytes[channel]) * 1000.0 / real'(ho_cycles - start_cycle);
      total += rx_bytes[channel] - start_bytes[channel];
      note($sformatf("channel %0d delivered %0.1f payload bytes per 1000 HO cycles", channel, rate));
      if (rate < 3970.0)
        report_error($sformatf("channel %0d delivers %0.1f bytes per 1000 HO cycles, below 3970", channel, rate));
    end
    per_kcycle = real'(total) * 1000.0 / real'(ho_cycles - start_cycle);

    justification_read(4'hF, 1'b1, "workload");
    counters_expect_zero(4'hF, LO_TX_DROP, "no drop at the nominal rate");
    counters_expect_zero(4'hF, RX_JC_ERROR, "no JC error in loopback");
    counters_expect_zero(4'hF, RX_JC_CORRECTED, "no corrected JC in loopback");
    sticky_expect('0, 32'hFFFF_FFFF, "no sticky event under nominal traffic");
    streams_final(4'hF, 8 * 3808);
    flow_final(4'hF, 1200);

    $display("FIGURE payload_bytes_per_kcycle %0.1f", per_kcycle);
    $display("FIGURE channels 4");
  endtask

  task automatic test_odu0();
    logic [31:0] slot_map = 32'hBBBB_BB00 | slot_map_entry(1, 2) | slot_map_entry(2, 0);
    real rates [CHANNELS];

    bring_up();
    mode_change(1'b1, slot_map);
    sw_control[11:8] = 4'h0;
    reg_write(REG_CONTROL, sw_control);
    monitor_load();

    // Channels 1 and 3 are enabled but unusable, and their sources run
    channels_start(4'hF, nominal);
    source_rate[1] = 0.5;
    source_rate[3] = 0.25;
    check_stop(TX_STREAM + 1);
    check_stop(RX_STREAM + 1);
    check_stop(TX_STREAM + 3);
    check_stop(RX_STREAM + 3);
    rx_must_be_quiet[1] = 1'b1;
    rx_must_be_quiet[3] = 1'b1;

    wait_streams(4'b0101, 4 * FRAME_WORDS, "2.5G start");
    wait_status(32'h0000_0F33, 32'h0000_0532, 3000, "2.5G locks, leg B on, channels 0 and 2 started");

    // The mode switch moved the frame starts, which may have set the framing sticky bits
    reg_write(REG_STICKY, 32'h0003_0000);
    ho_wait(4 * FRAME_WORDS);

    justification_read(4'b0101, 1'b1, "2.5G");
    counters_expect_zero(4'hF, LO_TX_DROP, "no drop in 2.5G, none counted for unusable channels");
    counters_expect_zero(4'b0101, RX_JC_ERROR, "no JC error in 2.5G loopback");
    sticky_expect('0, 32'hFFFF_FFFF, "no sticky event in 2.5G");
    streams_final(4'b0101, 4 * 7616);
    flow_final(4'b0101, 1600);
    note($sformatf("2.5G channel 0 received %0d bytes, channel 2 received %0d bytes",
                   check_index[RX_STREAM + 0], check_index[RX_STREAM + 2]));
  endtask

  task automatic test_ppm();
    // Channel 1 on slots 1 and 5 runs fast, channel 0 on slots 2 and 4 and channel 2 on slots 3 and 8 run slow
    logic [31:0] slot_map = slot_map_entry(1, 1) | slot_map_entry(5, 1) | slot_map_entry(3, 2) | slot_map_entry(8, 2)
                          | slot_map_entry(2, 0) | slot_map_entry(4, 0) | slot_map_entry(6, 3) | slot_map_entry(7, 3);
    real offsets [CHANNELS] = '{-60.0, 60.0, -60.0, 0.0};
    logic [31:0] threshold = {3'b0, 13'd512, 3'b0, 13'd512};

    bring_up();
    workload_start(slot_map, 4'hF, threshold, offsets);
    wait_streams(4'hF, 4 * FRAME_WORDS, "ppm start");

    // Settle, then measure over whole multiframes
    ho_wait(24 * FRAME_WORDS);
    justification_read(4'hF, 1'b1, "ppm settling");

    // LOW one above HIGH leaves no fill for 00, and the fill of whole words settles just below the odd LOW
    sw_threshold = {3'b0, 13'd512, 3'b0, 13'd513};
    reg_write(REG_TX_THRESHOLD, sw_threshold);
    ho_wait(40);
    low_above_high = 1'b1;
    ho_wait(48 * FRAME_WORDS);
    justification_read(4'hF, 1'b1, "ppm measured");
    low_above_high = 1'b0;

    if (!(counted_tx_nj[1] > counted_tx_pj[1]))
      report_error($sformatf("channel 1 at +60 ppm: TX_NJ %0d is not above TX_PJ %0d", counted_tx_nj[1], counted_tx_pj[1]));
    for (int channel = 0; channel < 3; channel += 2)
      if (!(counted_tx_pj[channel] > counted_tx_nj[channel]))
        report_error($sformatf("channel %0d at -60 ppm: TX_PJ %0d is not above TX_NJ %0d",
                               channel, counted_tx_pj[channel], counted_tx_nj[channel]));
    if (!(counted_rx_nj[1] > counted_rx_pj[1]) || !(counted_rx_pj[0] > counted_rx_nj[0]) || !(counted_rx_pj[2] > counted_rx_nj[2]))
      report_error("receive justification counters do not follow the source offsets");

    counters_expect_zero(4'hF, LO_TX_DROP, "no drop with offsets in range");
    counters_expect_zero(4'hF, RX_JC_ERROR, "no JC error in loopback");
    sticky_expect('0, 32'hFFFF_FFFF, "no sticky event with offsets in range");
    streams_final(4'hF, 60 * 3808);
    flow_final(4'hF, 1200);
  endtask

  // Receive vectors from the model
  logic [31:0] vector_counts [0:21];

  task automatic test_vectors(string name);
    int handle;
    logic [31:0] control;
    logic [31:0] slot_map;
    logic [3:0] active;
    string folder = "tests/cases/";

    handle = $fopen({folder, name, "_rx.hex"}, "r");
    if (handle == 0) begin
      report_error({"missing vector file ", folder, name, "_rx.hex"});
      return;
    end
    $fclose(handle);

    for (int index = 0; index < 16384; index++)
      vector_words[index] = {8'hFF, 136'h0};
    $readmemh({folder, name, "_rx.hex"}, vector_words);
    vector_length = 0;
    while (vector_length < 16384 && vector_words[vector_length][143:136] != 8'hFF)
      vector_length++;
    $readmemh({folder, name, "_counts.hex"}, vector_counts);
    control = vector_counts[0];
    slot_map = vector_counts[1];
    active = active_channels(control);
    if (active[0])
      $readmemh({folder, name, "_ch0.hex"}, expected_channel0);
    if (active[1])
      $readmemh({folder, name, "_ch1.hex"}, expected_channel1);
    if (active[2])
      $readmemh({folder, name, "_ch2.hex"}, expected_channel2);
    if (active[3])
      $readmemh({folder, name, "_ch3.hex"}, expected_channel3);
    note($sformatf("%s: %0d HO words, CONTROL %08h, SLOT_MAP %08h", name, vector_length, control, slot_map));
    if (vector_length < 2 * FRAME_WORDS)
      report_error("receive vectors too short");

    // No receive frame start at all before the vectors, so nothing may come out of lo_rx
    loopback = 1'b0;
    bring_up();
    if (control[0])
      mode_change(1'b1, slot_map);
    sw_slot_map = slot_map;
    reg_write(REG_SLOT_MAP, sw_slot_map);

    // Channels start with no transmit source, so every lane on ho_tx_data stays 0x00
    sw_control = control | (32'(active) << 8);
    reg_write(REG_CONTROL, sw_control);
    sys_wait(8);
    sw_control = control;
    reg_write(REG_CONTROL, sw_control);
    monitor_load();
    demap_configure(1, control[0], slot_map, active);
    demap_quiet[0] = '0;

    for (int channel = 0; channel < channel_count; channel++) begin
      if (active[channel]) begin
        check_start(VECTOR_STREAM + channel, channel, 1, 1'b1, longint'(vector_counts[2 + 5 * channel]));
        check_start(RX_STREAM + channel, channel, 1, 1'b1, longint'(vector_counts[2 + 5 * channel]));
      end
    end
    for (int channel = 0; channel < channel_count; channel++)
      rx_must_be_quiet[channel] = 1'b1;
    ho_wait(2 * FRAME_WORDS);

    vector_index = 0;
    vector_play = 1'b1;
    for (int channel = 0; channel < channel_count; channel++)
      rx_must_be_quiet[channel] = !active[channel];
    while (vector_index < vector_length)
      @(negedge sys_clk);
    ho_wait(FRAME_WORDS);

    for (int channel = 0; channel < channel_count; channel++) begin
      int expected_count [4];
      int counted [4];
      longint length = longint'(vector_counts[2 + 5 * channel]);
      if (!active[channel])
        continue;

      for (int index = 0; index < 4; index++)
        expected_count[index] = int'(vector_counts[3 + 5 * channel + index]);
      counter_read(channel, RX_PJ, counted[0]);
      counter_read(channel, RX_NJ, counted[1]);
      counter_read(channel, RX_JC_ERROR, counted[2]);
      counter_read(channel, RX_JC_CORRECTED, counted[3]);
      note($sformatf("%s channel %0d: RX_PJ %0d RX_NJ %0d RX_JC_ERROR %0d RX_JC_CORRECTED %0d, %0d bytes checked",
                     name, channel, counted[0], counted[1], counted[2], counted[3], check_index[RX_STREAM + channel]));
      for (int index = 0; index < 4; index++)
        if (counted[index] != expected_count[index])
          report_error($sformatf("%s channel %0d counter %0d is %0d, the model counts %0d",
                                 name, channel, index, counted[index], expected_count[index]));

      // The bench's own demapper against the model
      if (demap_pj[1][channel] != expected_count[0] || demap_nj[1][channel] != expected_count[1]
          || demap_error[1][channel] != expected_count[2] || demap_corrected[1][channel] != expected_count[3])
        report_error($sformatf("%s channel %0d: bench demapper counts %0d %0d %0d %0d differ from the model",
                               name, channel, demap_pj[1][channel], demap_nj[1][channel],
                               demap_error[1][channel], demap_corrected[1][channel]));
      if (check_index[VECTOR_STREAM + channel] != length)
        report_error($sformatf("%s channel %0d: bench demapper gives %0d bytes, the model %0d",
                               name, channel, check_index[VECTOR_STREAM + channel], length));
      if (check_index[RX_STREAM + channel] != length)
        report_error($sformatf("%s channel %0d: lo_rx gave %0d of the %0d expected bytes",
                               name, channel, check_index[RX_STREAM + channel], length));
    end

    begin
      logic [31:0] sticky_expected = '0;
      for (int channel = 0; channel < channel_count; channel++)
        if (active[channel] && vector_counts[5 + 5 * channel] != 0)
          sticky_expected[12 + channel] = 1'b1;
      sticky_expect(sticky_expected, 32'h0000_FFFF, "sticky bits after the receive vectors");
    end
    counters_expect_zero(active, TX_PJ, "no transmit justification without a source");
  endtask

  // Resets in mid-traffic

  // Returns at the first sys_clk falling edge after the framer drove ho_tx_fs, so that a pin
  // released now is followed by a frame start at the next HO edge
  task automatic wait_frame_start_driven();
    while (ho_tx_fs)
      @(negedge sys_clk);
    do
      @(negedge sys_clk);
    while (!ho_tx_fs);
  endtask

  // Releases a reset pin with an AHB read of TX_THRESHOLD, an LO word on every channel and an
  // HO frame start in the first cycle after it
  task automatic release_with_access(logic sys_pin, logic slave_waits);
    int waits = 0;
    logic [31:0] value;

    wait_frame_start_driven();
    #0.1;
    if (sys_pin)
      sys_rst_n = 1'b1;
    else
      ho_rst_n = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = REG_TX_THRESHOLD;
    ahb_hsize = 3'b010;

    @(negedge sys_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    for (int channel = 0; channel < channel_count; channel++)
      source_junk[channel] = 1'b0;
    while (!ahb_hreadyout && waits < 20) begin
      @(negedge sys_clk);
      waits++;
    end
    value = ahb_hrdata;
    note($sformatf("%s released, the transfer in the first cycle after it waited %0d cycles",
                   sys_pin ? "sys_rst_n" : "ho_rst_n", waits));
    if (!ahb_hreadyout || ahb_hresp)
      report_error("AHB transfer in the first cycle after the reset did not complete");
    if (slave_waits && waits == 0)
      report_error("AHB transfer in the first cycle after sys_rst_n rose did not wait for the slave's reset");
    if (value != sw_threshold)
      report_error($sformatf("TX_THRESHOLD read in the first cycle after the reset is %08h, expected %08h", value, sw_threshold));
    @(negedge sys_clk);
  endtask

  task automatic traffic_restart(logic [3:0] channels, int hold);
    for (int channel = 0; channel < channel_count; channel++) begin
      if (!channels[channel])
        continue;
      source_restart(channel, nominal_rate(sw_control[0], slots_of_channel(sw_slot_map, channel, sw_control[0]), 0.0), hold);
      check_start(TX_STREAM + channel, channel, source_epoch[channel], 1'b0, -1);
      check_start(RX_STREAM + channel, channel, source_epoch[channel], 1'b0, -1);
    end
  endtask

  task automatic streams_stop(logic [3:0] channels, logic junk);
    for (int channel = 0; channel < channel_count; channel++) begin
      if (!channels[channel])
        continue;
      check_stop(TX_STREAM + channel);
      check_stop(RX_STREAM + channel);
      source_on[channel] = 1'b0;
      source_junk[channel] = junk;
    end
  endtask

  // Transfers on the first edges after both reset pins rise together
  // Asserts both pins, holds them low for 10 cycles and raises them together between two sys_clk
  // rising edges (edge 0 and edge 1). Returns at the falling edge before edge 1.
  task automatic both_pins_pulse();
    @(negedge sys_clk);
    #2.9 sys_rst_n = 1'b0;
    ho_rst_n = 1'b0;
    demap_position[0] = -1;
    sys_wait(10);
    @(posedge sys_clk);
    #1.3 sys_rst_n = 1'b1;
    ho_rst_n = 1'b1;
    @(negedge sys_clk);
  endtask

  // One transfer with its address phase on rising edge `at_edge` after both pins rose, driven on the
  // bus directly. Every data-phase cycle is read at the falling edge: w waits (hreadyout low, OKAY),
  // e is the first ERROR cycle (hreadyout low, hresp high), o ends OKAY and E ends ERROR. An OKAY
  // transfer must read w...wo and an ERROR one w...weE.
  task automatic transfer_after_release(int at_edge, logic write, logic [11:0] address, logic [31:0] wdata,
                                        logic [2:0] size, output string cycles, output logic [31:0] rdata);
    logic taken;

    // Edge 0 stands for an address phase while both pins are still low
    if (at_edge == 0) begin
      @(negedge sys_clk);
      #2.9 sys_rst_n = 1'b0;
      ho_rst_n = 1'b0;
      demap_position[0] = -1;
      sys_wait(5);
    end else begin
      both_pins_pulse();
      repeat (at_edge - 1)
        @(negedge sys_clk);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    @(posedge sys_clk);
    taken = ahb_hready;

    cycles = "";
    rdata = 'x;
    @(negedge sys_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = write ? wdata : 32'hDEAD_BEEF;
    if (!taken) begin
      report_error($sformatf("edge %0d after both resets: hready low, the address phase could not be placed", at_edge));
      return;
    end
    forever begin
      if (ahb_hreadyout) begin
        cycles = {cycles, ahb_hresp ? "E" : "o"};
        rdata = ahb_hrdata;
        break;
      end
      cycles = {cycles, ahb_hresp ? "e" : "w"};
      if (cycles.len() > 20) begin
        report_error($sformatf("edge %0d after both resets: data phase still open after 20 cycles", at_edge));
        break;
      end
      @(negedge sys_clk);
    end
    @(negedge sys_clk);
    ahb_hwdata = 32'hDEAD_BEEF;
    if (at_edge == 0) begin
      sys_wait(4);
      @(posedge sys_clk);
      #1.3 sys_rst_n = 1'b1;
      ho_rst_n = 1'b1;
      @(negedge sys_clk);
    end
  endtask

  // True if the data phase read w...w followed by `tail`
  function automatic logic response_is(string cycles, string tail);
    int waits = cycles.len() - tail.len();
    if (waits < 0 || cycles.substr(waits, cycles.len() - 1) != tail)
      return 1'b0;
    for (int index = 0; index < waits; index++)
      if (cycles[index] != "w")
        return 1'b0;
    return 1'b1;
  endfunction

  // For each of edges 1 to 4 after both pins rise together, each from a fresh reset of both
  // domains: a write is performed, reads return the reset value, and a transfer of another size
  // gets the two-cycle ERROR response and has no effect. A data phase in the first cycle after the
  // pins rise finds the slave in reset, so it must wait.
  task automatic transfers_after_both_resets();
    logic [2:0] wrong_size [4] = '{3'b000, 3'b001, 3'b011, 3'b100};
    logic [11:0] read_address [2] = '{REG_ID, REG_TX_THRESHOLD};
    logic [31:0] read_expected [2] = '{ID_VALUE, THRESHOLD_RESET};
    string cycles;
    logic [31:0] value;
    logic [31:0] wvalue;

    // While both pins are low a transfer ends OKAY after two wait states
    // and has no effect, and a read returns 0
    transfer_after_release(0, 1'b1, REG_SLOT_MAP, 32'h8C9D_0000, 3'b010, cycles, value);
    note($sformatf("write of SLOT_MAP while both pins are low: data phase %s", cycles));
    if (cycles != "wwo")
      report_error($sformatf("write of SLOT_MAP while both pins are low: data phase %s, expected wwo", cycles));
    reg_expect(REG_SLOT_MAP, 32'h0, 32'hFFFF_FFFF, "SLOT_MAP after a write while both pins were low");
    transfer_after_release(0, 1'b0, REG_ID, '0, 3'b010, cycles, value);
    note($sformatf("read of ID while both pins are low: data phase %s, %08h", cycles, value));
    if (cycles != "wwo" || value !== 32'h0)
      report_error($sformatf("read of ID while both pins are low: data phase %s, %08h, expected wwo and 0", cycles, value));

    for (int at_edge = 1; at_edge <= 4; at_edge++) begin
      // Write to SLOT_MAP, read back afterwards
      wvalue = 32'h8C9D_0000 | 32'(at_edge << 8) | 32'(at_edge);
      transfer_after_release(at_edge, 1'b1, REG_SLOT_MAP, wvalue, 3'b010, cycles, value);
      note($sformatf("both resets released, write of SLOT_MAP on edge %0d: data phase %s", at_edge, cycles));
      if (!response_is(cycles, "o"))
        report_error($sformatf("write of SLOT_MAP on edge %0d after both resets: data phase %s, expected wait states and OKAY",
                               at_edge, cycles));
      if (at_edge == 1 && cycles.len() < 2)
        report_error("write of SLOT_MAP on edge 1 after both resets ended without a wait state while the slave was in reset");
      reg_expect(REG_SLOT_MAP, wvalue, 32'hFFFF_FFFF, $sformatf("SLOT_MAP written on edge %0d after both resets", at_edge));

      // Reads of registers whose reset value is known and non-zero
      for (int index = 0; index < 2; index++) begin
        transfer_after_release(at_edge, 1'b0, read_address[index], '0, 3'b010, cycles, value);
        note($sformatf("both resets released, read of %03h on edge %0d: data phase %s, %08h",
                       read_address[index], at_edge, cycles, value));
        if (!response_is(cycles, "o") || cycles.len() < 2)
          report_error($sformatf("read of %03h on edge %0d after both resets: data phase %s, expected wait states and OKAY",
                                 read_address[index], at_edge, cycles));
        if (value !== read_expected[index])
          report_error($sformatf("read of %03h on edge %0d after both resets returned %08h, expected %08h",
                                 read_address[index], at_edge, value, read_expected[index]));
      end

      // A write of another size to SLOT_MAP: ERROR and no effect
      transfer_after_release(at_edge, 1'b1, REG_SLOT_MAP, 32'h5A5A_5A5A, wrong_size[at_edge - 1], cycles, value);
      note($sformatf("both resets released, write of size %03b on edge %0d: data phase %s", wrong_size[at_edge - 1], at_edge, cycles));
      if (!response_is(cycles, "eE"))
        report_error($sformatf("write of size %03b on edge %0d after both resets: data phase %s, expected the two-cycle ERROR",
                               wrong_size[at_edge - 1], at_edge, cycles));
      reg_expect(REG_SLOT_MAP, 32'h0, 32'hFFFF_FFFF,
                 $sformatf("SLOT_MAP after a write of size %03b on edge %0d after both resets", wrong_size[at_edge - 1], at_edge));
    end
    wait_status(32'h0000_0F0F, 32'h0000_0001, 200, "leg A on and no channel after the last reset of both domains");
  endtask

  task automatic test_resets();
    longint sent_before [CHANNELS];
    longint sent_in_reset [CHANNELS];
    logic [31:0] value;
    logic [8:1] all_slots;
    logic [8:1] channel3_slots;
    int drops;

    bring_up();
    workload_start(WORKLOAD_SLOT_MAP, 4'hF, 32'h0310_00F0, nominal);
    all_slots = slots_of(sw_slot_map, 4'hF, 1'b0);
    channel3_slots = slots_of(sw_slot_map, 4'b1000, 1'b0);
    wait_streams(4'hF, 4 * FRAME_WORDS, "reset test start");
    ho_wait(FRAME_WORDS / 2);

    // Channel 2 runs dry once before sys_rst_n alone, which must not bring that event back
    note("channel 2 underflow");
    quiet_slots(slots_of(sw_slot_map, 4'b0100, 1'b0));
    streams_stop(4'b0100, 1'b0);
    ho_wait(600);
    sticky_expect(32'h0000_0040, 32'h0003_FFFF, "TX_UNDERFLOW of channel 2 alone");
    reg_expect(REG_STATUS, 32'h0000_0B00, 32'h0000_0F00, "channel 2 waits after its underflow");

    // sys_rst_n alone: words in it are dropped without a count
    note("sys_rst_n alone");
    quiet_slots(all_slots);
    streams_stop(4'hF, 1'b1);
    #3.7 sys_rst_n = 1'b0;
    sys_wait(2);
    for (int channel = 0; channel < channel_count; channel++)
      rx_must_be_quiet[channel] = 1'b1;
    if (!ahb_hreadyout)
      report_error("hreadyout is low in sys_rst_n with no transfer");
    ho_wait(40);
    demap_zero[0] = all_slots;
    ho_wait(300);
    demap_zero[0] = '0;
    release_with_access(1'b1, 1'b1);
    for (int channel = 0; channel < channel_count; channel++)
      rx_must_be_quiet[channel] = 1'b0;
    traffic_restart(4'hF, 40);
    release_slots(all_slots);

    queue_clear();
    queue_transfer(1'b0, REG_CONTROL, '0);
    queue_transfer(1'b0, REG_SLOT_MAP, '0);
    queue_transfer(1'b0, REG_STATUS, '0);
    queue_run();
    if (transfer_rdata[0] != sw_control || transfer_rdata[1] != sw_slot_map)
      report_error($sformatf("configuration after sys_rst_n alone reads %08h %08h, expected %08h %08h",
                             transfer_rdata[0], transfer_rdata[1], sw_control, sw_slot_map));
    if (transfer_rdata[2][5:4] != 2'b11)
      report_error($sformatf("STATUS %08h after sys_rst_n alone: HO framing lost its locks", transfer_rdata[2]));
    wait_streams(4'hF, 2 * FRAME_WORDS, "after sys_rst_n alone");
    for (int channel = 0; channel < channel_count; channel++) begin
      counter_read(channel, LO_TX_DROP, drops);
      if (drops > 8)
        report_error($sformatf("channel %0d counted %0d drops around sys_rst_n, which drops without a count", channel, drops));
    end
    sticky_expect('0, 32'h0003_FFF0, "no event but drops after sys_rst_n alone");
    reg_write(REG_STICKY, 32'hFFFF_FFFF);
    ho_wait(FRAME_WORDS);

    // Channel 3 reset: words in it are dropped and counted, the other channels go on
    note("channel reset");
    channels_reset(4'b1000);
    streams_stop(4'b1000, 1'b1);
    sent_before[3] = source_sent[3];
    sys_wait(4);
    rx_must_be_quiet[3] = 1'b1;
    ho_wait(40);
    demap_zero[0] = channel3_slots;
    reg_expect(REG_STATUS, 32'h0000_0700, 32'h0000_0F00, "channel 3 stopped in its reset");
    ho_wait(400);
    demap_zero[0] = '0;

    // The clearing write completes just before a frame start, and a read follows it at once
    while (framer_count != 2)
      @(negedge sys_clk);
    sw_control[11] = 1'b0;
    queue_clear();
    queue_transfer(1'b1, REG_CONTROL, sw_control);
    queue_transfer(1'b0, REG_SLOT_MAP, '0);
    queue_run();
    sent_in_reset[3] = source_sent[3] - sent_before[3];
    if (transfer_rdata[1] != sw_slot_map)
      report_error("SLOT_MAP read right after the channel reset is wrong");
    rx_must_be_quiet[3] = 1'b0;
    monitor_load();
    traffic_restart(4'b1000, 30);
    release_slots(channel3_slots);
    wait_streams(4'b1000, 2 * FRAME_WORDS, "channel 3 within two frames of its reset");
    for (int channel = 0; channel < 3; channel++)
      if (!check_locked(RX_STREAM + channel) || !check_locked(TX_STREAM + channel))
        report_error($sformatf("channel %0d lost its stream in the reset of channel 3", channel));
    ho_wait(FRAME_WORDS);

    // ho_rst_n alone: channel 3 sends nothing, so its count from the channel reset must survive
    note("ho_rst_n alone");
    quiet_slots(all_slots);
    streams_stop(4'b0111, 1'b1);
    streams_stop(4'b1000, 1'b0);
    for (int channel = 0; channel < 3; channel++)
      sent_before[channel] = source_sent[channel];
    #5.3 ho_rst_n = 1'b0;
    demap_position[0] = -1;
    sys_wait(4);
    for (int channel = 0; channel < channel_count; channel++)
      rx_must_be_quiet[channel] = 1'b1;
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0F31, "locks and channels cleared in ho_rst_n");
    ho_wait(300);
    release_with_access(1'b0, 1'b0);
    for (int channel = 0; channel < 3; channel++)
      sent_in_reset[channel] = source_sent[channel] - sent_before[channel];

    queue_clear();
    queue_transfer(1'b0, REG_CONTROL, '0);
    queue_transfer(1'b0, REG_SLOT_MAP, '0);
    queue_run();
    if (transfer_rdata[0] != sw_control || transfer_rdata[1] != sw_slot_map)
      report_error("configuration changed in ho_rst_n alone");
    for (int channel = 0; channel < channel_count; channel++)
      rx_must_be_quiet[channel] = 1'b0;

    // The fabric restarts once framing is back, as the stores would fill without it
    wait_status(32'h0000_0030, 32'h0000_0030, 3 * FRAME_WORDS, "framing back after ho_rst_n");
    traffic_restart(4'hF, 40);
    release_slots(all_slots);
    wait_streams(4'hF, 2 * FRAME_WORDS, "after ho_rst_n alone");
    wait_status(32'h0000_0F30, 32'h0000_0F30, FRAME_WORDS, "channels started after ho_rst_n");

    // Counters and sticky bits kept through ho_rst_n
    for (int channel = 0; channel < channel_count; channel++) begin
      counter_read(channel, LO_TX_DROP, drops);
      note($sformatf("channel %0d: LO_TX_DROP %0d, %0d words sent in its reset", channel, drops, sent_in_reset[channel]));
      if (drops == 0 || drops > sent_in_reset[channel] + 8 || drops + 8 < sent_in_reset[channel])
        report_error($sformatf("channel %0d: LO_TX_DROP %0d for %0d words sent in reset", channel, drops, sent_in_reset[channel]));
    end
    sticky_expect(32'h0000_000F, 32'h0000_0FFF, "drop bits kept through ho_rst_n, no store event");
    ho_wait(2 * FRAME_WORDS);
    streams_final(4'hF, 2 * 3808);
    counters_expect_zero(4'hF, RX_JC_ERROR, "no JC error through the resets");

    // Both resets: the configuration returns to its reset values and leg A comes on
    note("both resets");
    quiet_slots(all_slots);
    streams_stop(4'hF, 1'b0);
    #2.9 sys_rst_n = 1'b0;
    #4.1 ho_rst_n = 1'b0;
    demap_position[0] = -1;
    sys_wait(20);
    ho_rst_n = 1'b1;
    sys_wait(3);
    sys_rst_n = 1'b1;
    sys_wait(4);
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after both resets");
    reg_expect(REG_SLOT_MAP, 32'h0, 32'hFFFF_FFFF, "SLOT_MAP after both resets");
    reg_expect(REG_TX_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF, "TX_THRESHOLD after both resets");
    wait_status(32'h0000_0F0F, 32'h0000_0001, 200, "leg A on and no channel after both resets");
    sticky_expect('0, 32'h0000_FFFF, "STICKY after both resets");

    // Both pins released together, a transfer on each of edges 1 to 4 after them
    note("transfers on the first edges after both resets");
    transfers_after_both_resets();
  endtask

  // Store overflow, underflow and a late source
  task automatic test_store();
    logic [31:0] slot_map = slot_map_entry(1, 0) | slot_map_entry(5, 0) | slot_map_entry(2, 1) | slot_map_entry(6, 1)
                          | slot_map_entry(3, 2) | slot_map_entry(7, 2);
    int drops;
    int accepted;
    logic [31:0] value;

    bring_up();
    sw_slot_map = slot_map;
    reg_write(REG_SLOT_MAP, sw_slot_map);

    // Transmit overflow: a start level above the store keeps channel 1 from reading
    note("transmit store overflow");
    sw_threshold = {3'b0, 13'd4000, 3'b0, 13'd4000};
    reg_write(REG_TX_THRESHOLD, sw_threshold);
    channels_start(4'b0010, nominal);
    source_rate[1] = 1.0;
    source_limit[1] = 600;
    while (source_on[1])
      @(negedge sys_clk);
    sys_wait(20);
    counter_read(1, LO_TX_DROP, drops);
    accepted = 600 - drops;
    note($sformatf("600 words offered, %0d dropped", drops));
    if (accepted < 500 || accepted > 520)
      report_error($sformatf("transmit store took %0d words before it dropped", accepted));
    sticky_expect(32'h0000_0002, 32'h0000_0FFF, "TX_DROP of channel 1 alone");
    reg_write(REG_STICKY, 32'h0000_0002);
    sticky_expect(32'h0000_0000, 32'h0000_000F, "TX_DROP cleared");
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0F00, "no channel started above the store size");

    // Transmit underflow: the stored words drain, then the store runs dry
    note("transmit store underflow");
    check_limit[TX_STREAM + 1] = accepted * 4;
    check_limit[RX_STREAM + 1] = accepted * 4;
    sw_threshold = THRESHOLD_RESET;
    reg_write(REG_TX_THRESHOLD, sw_threshold);
    ho_wait(2 * FRAME_WORDS);
    if (check_index[TX_STREAM + 1] < accepted * 4 || check_index[RX_STREAM + 1] < accepted * 4)
      report_error($sformatf("only %0d and %0d of the %0d stored bytes came out", check_index[TX_STREAM + 1],
                             check_index[RX_STREAM + 1], accepted * 4));
    sticky_expect(32'h0000_0020, 32'h0000_0FFF, "TX_UNDERFLOW of channel 1 alone");
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0F00, "channel 1 waits after its underflow");
    reg_write(REG_STICKY, 32'hFFFF_FFFF);

    // Receive overflow: sys_clk slows to 15 ns, below the rate of channel 0
    note("receive store overflow");
    channels_start(4'b0001, nominal);
    wait_streams(4'b0001, 3 * FRAME_WORDS, "channel 0 before the slow fabric");
    sticky_expect('0, 32'h0000_0FFF, "no store event before the slow fabric");
    check_stop(TX_STREAM + 0);
    check_stop(RX_STREAM + 0);
    source_rate[0] = 1.0;
    sys_half_ns = sys_period_ns * 0.625;
    ho_wait(4 * FRAME_WORDS);
    sys_half_ns = sys_period_ns / 2.0;
    sys_wait(20);
    reg_read(REG_STICKY, value);
    note($sformatf("STICKY after the slow fabric %08h", value));
    if (value[9:8] != 2'b11)
      report_error("RX_OVERFLOW of channels 0 and 1 not set when the fabric read slower than the HO stream");
    if (value[11:10] != 2'b0)
      report_error($sformatf("RX_OVERFLOW set for an idle channel: STICKY %08h", value));

    // A late source after a channel reset must not underflow once its channel has started
    note("late source after a channel reset");
    channels_reset(4'b0111);
    sys_wait(20);
    reg_write(REG_STICKY, 32'hFFFF_FFFF);
    for (int channel = 0; channel < 3; channel++)
      counter_read(channel, LO_TX_DROP, drops);
    sw_control[11:8] = 4'b0101;
    sw_control[7:4] = 4'b0101;
    reg_write(REG_CONTROL, sw_control);
    sys_wait(8);
    sw_control[11:8] = 4'b0000;
    reg_write(REG_CONTROL, sw_control);
    monitor_load();
    traffic_restart(4'b0101, 3);
    source_late_every[2] = 1000;
    source_late_cycles[2] = 4;
    source_late_every[0] = 700;
    source_late_cycles[0] = 3;
    release_slots(slots_of(sw_slot_map, 4'b0111, 1'b0));
    wait_streams(4'b0101, 2 * FRAME_WORDS, "late sources");
    ho_wait(6 * FRAME_WORDS);
    sticky_expect('0, 32'h0000_0FFF, "no drop, underflow or overflow with late sources");
    counters_expect_zero(4'b0101, LO_TX_DROP, "late sources");
    streams_final(4'b0101, 5 * 3808);
    flow_final(4'b0101, 1400);
  endtask

  // AHB slave
  task automatic test_ahb();
    logic [31:0] value;
    int count;
    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h0FC, 12'h11C, 12'h180, 12'h7FC, 12'hFFC, 12'h204};
    logic [11:0] aliases [4] = '{12'h404, 12'h804, 12'hC04, 12'h208};

    bring_up();

    // Reset values
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reset value");
    reg_expect(REG_SLOT_MAP, 32'h0, 32'hFFFF_FFFF, "SLOT_MAP reset value");
    reg_expect(REG_TX_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF, "TX_THRESHOLD reset value");
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0F0F, "STATUS after reset");
    reg_expect(REG_STICKY, 32'h0, 32'hFFFF_FFFF, "STICKY reset value");
    for (int channel = 0; channel < channel_count; channel++)
      for (int counter = 0; counter < 7; counter++)
        reg_expect(counter_address(channel, counter), 32'h0, 32'hFFFF_FFFF, "counter reset value");

    // Read and write registers
    reg_write(REG_CONTROL, 32'h0000_0A50);
    reg_expect(REG_CONTROL, 32'h0000_0A50, 32'h0000_0FF1, "CONTROL pattern 1");
    reg_write(REG_CONTROL, 32'h0000_05A0);
    reg_expect(REG_CONTROL, 32'h0000_05A0, 32'h0000_0FF1, "CONTROL pattern 2");

    // Slot patterns with every channel disabled, as slots moving under an active channel leave it undefined
    reg_write(REG_CONTROL, 32'h0000_0000);
    reg_write(REG_SLOT_MAP, 32'hFFFF_FFFF);
    reg_expect(REG_SLOT_MAP, 32'hBBBB_BBBB, 32'hBBBB_BBBB, "SLOT_MAP ones");
    reg_write(REG_SLOT_MAP, 32'h9A8B_AB98);
    reg_expect(REG_SLOT_MAP, 32'h9A8B_AB98, 32'hBBBB_BBBB, "SLOT_MAP pattern");
    reg_write(REG_SLOT_MAP, 32'h0);
    reg_expect(REG_SLOT_MAP, 32'h0, 32'hBBBB_BBBB, "SLOT_MAP zero");
    reg_write(REG_TX_THRESHOLD, 32'h1FFF_1FFF);
    reg_expect(REG_TX_THRESHOLD, 32'h1FFF_1FFF, 32'h1FFF_1FFF, "TX_THRESHOLD ones");
    reg_write(REG_TX_THRESHOLD, 32'h0AAA_1555);
    reg_expect(REG_TX_THRESHOLD, 32'h0AAA_1555, 32'h1FFF_1FFF, "TX_THRESHOLD pattern");
    reg_write(REG_TX_THRESHOLD, 32'h1555_0AAA);
    reg_expect(REG_TX_THRESHOLD, 32'h1555_0AAA, 32'h1FFF_1FFF, "TX_THRESHOLD pattern");

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0F0F, "STATUS after a write");

    // Unmapped addresses read zero, writes to them and to aliases change nothing
    reg_write(REG_CONTROL, 32'h0000_0330);
    reg_write(REG_SLOT_MAP, 32'h0000_9988);
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    foreach (aliases[index])
      reg_write(aliases[index], 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h0000_0330, 32'hFFFF_FFFF, "CONTROL after writes elsewhere");
    reg_expect(REG_SLOT_MAP, 32'h0000_9988, 32'hFFFF_FFFF, "SLOT_MAP after writes elsewhere");

    // haddr[1:0] ignored
    reg_expect(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID at byte address 3");
    reg_write(12'h00E, 32'h0123_0045);
    reg_expect(REG_TX_THRESHOLD, 32'h0123_0045, 32'h1FFF_1FFF, "TX_THRESHOLD written at byte address 2");

    // Other sizes: two-cycle ERROR response and no effect
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      queue_clear();
      queue_transfer(1'b1, REG_TX_THRESHOLD, 32'h0000_0000, 3'(size));
      queue_transfer(1'b0, REG_ID, '0, 3'(size));
      queue_run();
      for (int index = 0; index < 2; index++)
        if (!transfer_error[index] || !transfer_error_first[index] || transfer_waits[index] != 1)
          report_error($sformatf("hsize %03b: response error %0b, first cycle error %0b, %0d wait cycles",
                                 size, transfer_error[index], transfer_error_first[index], transfer_waits[index]));
    end
    reg_expect(REG_TX_THRESHOLD, 32'h0123_0045, 32'h1FFF_1FFF, "TX_THRESHOLD after writes of other sizes");

    // BUSY, hsel low and hready low take nothing
    queue_clear();
    queue_transfer(1'b1, REG_TX_THRESHOLD, 32'h0000_0000, 3'b010, 2'b01);
    queue_transfer(1'b1, REG_TX_THRESHOLD, 32'h0000_0000, 3'b010, 2'b10, 1'b0);
    queue_transfer(1'b1, REG_TX_THRESHOLD, 32'h0000_0000, 3'b010, 2'b00);
    queue_run();
    @(negedge sys_clk);
    hready_held_low = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_TX_THRESHOLD;
    ahb_hsize = 3'b000;
    @(negedge sys_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0;
    hready_held_low = 1'b0;
    repeat (3) begin
      @(negedge sys_clk);
      if (ahb_hresp || !ahb_hreadyout)
        report_error("slave took an address phase while hready was low");
    end
    reg_expect(REG_TX_THRESHOLD, 32'h0123_0045, 32'h1FFF_1FFF, "TX_THRESHOLD after BUSY, unselected and unready phases");

    // SEQ transfers and back-to-back write then read
    queue_clear();
    queue_transfer(1'b1, REG_TX_THRESHOLD, 32'h0200_0080);
    queue_transfer(1'b0, REG_TX_THRESHOLD, '0, 3'b010, 2'b11);
    queue_transfer(1'b1, REG_SLOT_MAP, 32'h0000_00A8, 3'b010, 2'b11);
    queue_transfer(1'b0, REG_SLOT_MAP, '0, 3'b010, 2'b11);
    queue_transfer(1'b0, REG_ID, '0, 3'b010, 2'b11);
    queue_run();
    if (transfer_rdata[1] != 32'h0200_0080 || transfer_rdata[3] != 32'h0000_00A8 || transfer_rdata[4] != ID_VALUE)
      report_error($sformatf("back-to-back transfers read %08h %08h %08h", transfer_rdata[1], transfer_rdata[3], transfer_rdata[4]));
    // Writes take no wait state and reads exactly one
    for (int index = 0; index < 5; index++)
      if (transfer_waits[index] != (transfer_write[index] ? 0 : 1))
        report_error($sformatf("back-to-back transfer %0d had %0d wait cycles", index, transfer_waits[index]));

    // Counters: dropped words of a channel in reset count every cycle
    note("counters under continuous events");
    reg_write(REG_CONTROL, 32'h0000_0330);
    sys_wait(10);
    begin
      longint sent_start [2];
      longint total = 0;
      int value;

      for (int channel = 0; channel < 2; channel++) begin
        sent_start[channel] = source_sent[channel];
        source_restart(channel, 1.0, 0);
      end
      sys_wait(40);

      // Written counters ignore the write
      reg_write(counter_address(0, LO_TX_DROP), 32'h0);
      reg_write(counter_address(1, LO_TX_DROP), 32'h0000_FFFF);

      // Back-to-back reads, two cycles apart with their wait state: each one returns the
      // events of the two cycles since the last read and keeps its own
      queue_clear();
      for (int index = 0; index < 24; index++)
        queue_transfer(1'b0, counter_address(0, LO_TX_DROP), '0);
      queue_run();
      count = 0;
      for (int index = 0; index < 24; index++) begin
        total += transfer_rdata[index];
        if (index >= 2 && transfer_rdata[index] != 32'h2)
          count++;
      end
      if (count != 0)
        report_error($sformatf("back-to-back reads of a counter that counts every cycle: %0d of 22 not 2", count));

      // STICKY written 1 in the cycle the bit sets: the bit stays
      queue_clear();
      queue_transfer(1'b1, REG_STICKY, 32'h0000_0001);
      queue_transfer(1'b0, REG_STICKY, '0);
      queue_transfer(1'b1, REG_STICKY, 32'h0000_0000);
      queue_transfer(1'b0, REG_STICKY, '0);
      queue_run();
      if (transfer_rdata[1][1:0] != 2'b11 || transfer_rdata[3][1:0] != 2'b11)
        report_error($sformatf("STICKY under continuous drops reads %08h and %08h", transfer_rdata[1], transfer_rdata[3]));

      // Every dropped word counted once
      source_on[0] = 1'b0;
      source_on[1] = 1'b0;
      sys_wait(20);
      counter_read(0, LO_TX_DROP, value);
      total += value;
      if (total != source_sent[0] - sent_start[0])
        report_error($sformatf("channel 0 counted %0d drops in all for %0d words dropped", total, source_sent[0] - sent_start[0]));
      counter_read(1, LO_TX_DROP, value);
      if (value != source_sent[1] - sent_start[1])
        report_error($sformatf("channel 1 counted %0d drops for %0d words dropped", value, source_sent[1] - sent_start[1]));
    end

    // W1C clears only the bits written 1
    reg_write(REG_STICKY, 32'h0000_0001);
    sticky_expect(32'h0000_0002, 32'h0000_0003, "W1C of one bit leaves the other");
    reg_write(REG_STICKY, 32'h0000_0000);
    sticky_expect(32'h0000_0002, 32'h0000_0003, "writing 0 clears nothing");
    reg_write(REG_STICKY, 32'h0000_0002);
    sticky_expect(32'h0000_0000, 32'hFFFF_FFFF, "all clear");

    // Saturation at 0xFFFF
    note("counter saturation");
    source_restart(0, 1.0, 0);
    source_limit[0] = 65600;
    while (source_on[0])
      @(negedge sys_clk);
    sys_wait(10);
    counter_read(0, LO_TX_DROP, count);
    if (count != 16'hFFFF)
      report_error($sformatf("LO_TX_DROP after 65600 drops reads %0d, not 65535", count));
    counter_read(0, LO_TX_DROP, count);
    if (count != 0)
      report_error($sformatf("LO_TX_DROP reads %0d after it was read", count));
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_STICKY, 32'hFFFF_FFFF);

    // MODE written again during a switch: at most one leg on, latest value wins
    note("mode written twice");
    queue_clear();
    queue_transfer(1'b1, REG_CONTROL, 32'h0000_0001);
    queue_transfer(1'b1, REG_CONTROL, 32'h0000_0000);
    queue_run();
    for (int index = 0; index < 60; index++) begin
      reg_read(REG_STATUS, value);
      if (value[1:0] == 2'b11)
        report_error($sformatf("both HO clock legs on: STATUS %08h", value));
    end
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_000F, "leg A on after MODE 1 then 0");
    reg_write(REG_CONTROL, 32'h0000_0001);
    bench_mode = 1'b1;
    wait_status(32'h0000_000F, 32'h0000_0002, 300, "leg B on");
    queue_clear();
    queue_transfer(1'b1, REG_CONTROL, 32'h0000_0000);
    queue_transfer(1'b1, REG_CONTROL, 32'h0000_0001);
    queue_transfer(1'b1, REG_CONTROL, 32'h0000_0000);
    queue_run();
    bench_mode = 1'b0;
    for (int index = 0; index < 60; index++) begin
      reg_read(REG_STATUS, value);
      if (value[1:0] == 2'b11)
        report_error($sformatf("both HO clock legs on: STATUS %08h", value));
    end
    wait_status(32'h0000_000F, 32'h0000_0001, 300, "leg A on after MODE 0, 1, 0");

    // sys_rst_n during a write: the open data phase completes
    note("sys_rst_n across transfers");
    @(negedge sys_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_TX_THRESHOLD;
    ahb_hsize = 3'b010;
    @(negedge sys_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0155_0066;
    #0.5 sys_rst_n = 1'b0;
    if (!ahb_hreadyout)
      report_error("write whose data phase was open when sys_rst_n fell did not complete at once");
    @(negedge sys_clk);
    sys_wait(10);

    // An address phase while the slave is in reset waits until the reset ends
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_SLOT_MAP;
    ahb_hsize = 3'b010;
    @(negedge sys_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_8A9B;
    sys_wait(6);
    if (ahb_hreadyout)
      report_error("transfer taken in sys_rst_n shows hreadyout high before the reset ends");
    sys_rst_n = 1'b1;
    count = 0;
    while (!ahb_hreadyout && count < 20) begin
      @(negedge sys_clk);
      count++;
    end
    if (!ahb_hreadyout || ahb_hresp)
      report_error("transfer taken in sys_rst_n did not complete after it");
    reg_expect(REG_SLOT_MAP, 32'h0000_8A9B, 32'hFFFF_FFFF, "SLOT_MAP written by a transfer taken in sys_rst_n");
    reg_expect(REG_TX_THRESHOLD, 32'h0155_0066, 32'hFFFF_FFFF, "TX_THRESHOLD written as sys_rst_n fell");

    // An address phase in the first cycle after sys_rst_n rises
    sys_wait(2);
    #1.3 sys_rst_n = 1'b0;
    sys_wait(8);
    sys_rst_n = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = REG_TX_THRESHOLD;
    @(negedge sys_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = REG_SLOT_MAP;
    count = 0;
    value = 'x;
    if (ahb_hreadyout)
      report_error("address phase in the first cycle after sys_rst_n rose: hreadyout high in its data phase");
    while (!ahb_hreadyout && count < 20) begin
      @(negedge sys_clk);
      count++;
    end
    value = ahb_hrdata;
    @(negedge sys_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (value != 32'h0155_0066)
      report_error($sformatf("read in the first cycle after sys_rst_n rose returned %08h after %0d waits", value, count));
    if (ahb_hreadyout)
      report_error("read pipelined behind it: hreadyout high in the first cycle of its data phase");
    @(negedge sys_clk);
    if (!ahb_hreadyout || ahb_hrdata != 32'h0000_8A9B)
      report_error($sformatf("transfer pipelined behind it returned %08h", ahb_hrdata));
    note($sformatf("transfer in the first cycle after sys_rst_n waited %0d cycles", count));
    sys_wait(2);
    reg_expect(REG_STICKY, 32'h0, 32'hFFFF_FFFF, "STICKY after the resets");
  endtask

  // HO clock root phases
  // Every edge of the root is timed, and a phase that ends while mux_phase_watch is set is held to
  // the 6.0 ns high phase of ho_clk_a. The cells have no delay in this build, so a phase is cut
  // short only where the mux logic itself moves the root between two edges of a leg clock.
  localparam real MUX_PHASE_MIN_NS = 6.0;
  logic mux_phase_watch = 1'b0;
  real  mux_edge_ns = 0.0;
  int   mux_phases_judged = 0;

`ifdef RTL_PROBES
  always @(dut.u_ho_clock_mux.clk_out) begin
    string level;
    level = dut.u_ho_clock_mux.clk_out ? "low" : "high";
    if (mux_phase_watch) begin
      mux_phases_judged++;
      if ($realtime - mux_edge_ns < MUX_PHASE_MIN_NS)
        report_error($sformatf("HO clock root %s phase of %.2f ns", level, $realtime - mux_edge_ns));
    end
    mux_edge_ns = $realtime;
  end
`endif

  // STATUS after a reset of both domains, in sys_clk cycles from the first pin's rise to a read's end
  // The reset ends 2 edges after the pin and leg B is found dead at most 17 cycles later. Leg A then
  // needs up to 2.5 cycles of ho_clk_a to turn on and 2 more to show in STATUS. A read ends 1.5
  // cycles after the edge whose STATUS it returns, and each bound has a cycle to spare.
  localparam int DEAD_BY_CYCLE = 22;
  localparam int ON_BY_CYCLE = 26;

  // Turn-off of leg B after its clock stopped high at a rising edge
  // The probe build waits for the leg's stop request. Without probes we wait 10 sys_clk cycles,
  // which is before the earliest dead flag (12 cycles after the last edge), so the leg is either
  // just turned off or still on. Both leave its clock gate holding the high level.
  task automatic leg_b_turn_off_wait();
`ifdef RTL_PROBES
    int cycles = 0;
    while (!dut.u_ho_clock_mux.gen_leg[1].stop_request && cycles < 18) begin
      @(negedge sys_clk);
      cycles++;
    end
    if (!dut.u_ho_clock_mux.gen_leg[1].stop_request)
      report_error("leg B not turned off within 18 sys_clk cycles of its clock's stop");
    else
      note($sformatf("leg B turned off %0d sys_clk cycles after its clock's stop", cycles));
`else
    sys_wait(10);
`endif
  endtask

  // Mode switch 10G, 2.5G, 10G under the software sequence
  task automatic test_mode();
    logic [31:0] slot_map_2g5 = slot_map_entry(1, 0) | slot_map_entry(2, 2);
    longint released;
    longint reset_end_cycle;
    longint dead_cycle = -1;
    longint on_cycle = -1;
    int status_reads = 20;
    logic [31:0] value;

    bring_up();
    workload_start(WORKLOAD_SLOT_MAP, 4'hF, THRESHOLD_RESET, nominal);
    wait_streams(4'hF, 4 * FRAME_WORDS, "10G before the switch");
    ho_wait(FRAME_WORDS);

    note("switch to 2.5G");
    mode_change(1'b1, slot_map_2g5);
    released = ho_cycles;
    sw_control[11:8] = 4'b0000;
    reg_write(REG_CONTROL, sw_control);
    monitor_load();
    rx_must_be_quiet[1] = 1'b1;
    rx_must_be_quiet[3] = 1'b1;
    traffic_restart(4'b0101, 30);
    release_slots(8'hFF);
    wait_streams(4'b0101, 2 * FRAME_WORDS, "2.5G within two frames of the channel reset");
    wait_status(32'h0000_0F33, 32'h0000_0532, 2 * FRAME_WORDS, "2.5G framing and channels");
    ho_wait(3 * FRAME_WORDS);
    streams_final(4'b0101, 2 * 7616);
    flow_final(4'b0101, 1600);

    note("switch back to 10G");
    mode_change(1'b0, WORKLOAD_SLOT_MAP);
    rx_must_be_quiet[1] = 1'b0;
    rx_must_be_quiet[3] = 1'b0;
    sw_control[11:8] = 4'b0000;
    reg_write(REG_CONTROL, sw_control);
    monitor_load();
    traffic_restart(4'hF, 30);
    release_slots(8'hFF);
    wait_streams(4'hF, 2 * FRAME_WORDS, "10G within two frames of the channel reset");
    wait_status(32'h0000_0F31, 32'h0000_0F31, 2 * FRAME_WORDS, "10G framing and channels");
    ho_wait(3 * FRAME_WORDS);
    streams_final(4'hF, 2 * 3808);
    flow_final(4'hF, 1200);
    counters_expect_zero(4'hF, RX_JC_ERROR, "no JC error across the switches");

    // Dead leg B: stopped high, seen dead, back at its next edge
    note("dead leg");
    wait (ho_clk_b == 1'b1);
    ho_clk_b_stopped = 1'b1;
    sys_wait(40);
    reg_expect(REG_STATUS, 32'h0000_0009, 32'h0000_000F, "leg B dead while stopped, leg A on");
    ho_clk_b_stopped = 1'b0;
    sys_wait(20);
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_000F, "leg B alive again");
    ho_wait(FRAME_WORDS);
    streams_final(4'hF, 4 * 3808);

    // Switches to and from a dead leg B, with the channels in reset and the bench framer on leg A
    note("switches with a dead leg");
    channels_reset(4'hF);
    wait (ho_clk_b == 1'b0);
    ho_clk_b_stopped = 1'b1;
    sys_wait(40);
    sw_control[0] = 1'b1;
    reg_write(REG_CONTROL, sw_control);
    sys_wait(40);
    reg_expect(REG_STATUS, 32'h0000_0008, 32'h0000_000F, "switch to a dead leg B: leg A off, leg B off and dead");
    ho_clk_b_stopped = 1'b0;
    sys_wait(40);
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_000F, "leg B on once its clock runs");
    wait (ho_clk_b == 1'b1);
    ho_clk_b_stopped = 1'b1;
    sys_wait(40);
    reg_expect(REG_STATUS, 32'h0000_0008, 32'h0000_000F, "leg B stopped high while on: off and dead");
    sw_control[0] = 1'b0;
    reg_write(REG_CONTROL, sw_control);
    sys_wait(40);
    reg_expect(REG_STATUS, 32'h0000_0009, 32'h0000_000F, "switch from a dead leg B: leg A on");
    ho_clk_b_stopped = 1'b0;
    sys_wait(40);
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_000F, "leg B alive and off");

    // Both resets between the turn-off of leg B, stopped high, and its dead flag
    note("both resets while leg B holds the HO clock high");
    sw_control[0] = 1'b1;
    reg_write(REG_CONTROL, sw_control);
    wait_status(32'h0000_000F, 32'h0000_0002, 400, "leg B on before its stop");
    @(posedge ho_clk_b);
    ho_clk_b_stopped = 1'b1;
    mux_phase_watch = 1'b1;
    leg_b_turn_off_wait();
    #2.9 sys_rst_n = 1'b0;
    #4.1 ho_rst_n = 1'b0;
    demap_position[0] = -1;
    sys_wait(20);
    ho_rst_n = 1'b1;
    reset_end_cycle = sys_cycles;
    sys_wait(3);
    sys_rst_n = 1'b1;
    sw_control = '0;
    sw_slot_map = '0;
    sw_threshold = THRESHOLD_RESET;
    monitor_load();

    // STATUS every second cycle from the release on
    queue_clear();
    for (int read = 0; read < status_reads; read++)
      queue_transfer(1'b0, REG_STATUS, '0);
    queue_run();
    for (int read = 0; read < status_reads; read++) begin
      logic [3:0] legs = transfer_rdata[read][3:0];
      longint cycle = transfer_done_cycle[read] - reset_end_cycle;
      if (legs[0] && !legs[3])
        report_error($sformatf("leg A on while leg B is neither on nor dead, %0d cycles after the reset: STATUS %08h",
                               cycle, transfer_rdata[read]));
      else if (legs[1] || legs[2])
        report_error($sformatf("leg B on or leg A dead after the reset: STATUS %08h", transfer_rdata[read]));
      else if (cycle >= DEAD_BY_CYCLE && !legs[3])
        report_error($sformatf("leg B not dead %0d cycles after the reset: STATUS %08h", cycle, transfer_rdata[read]));
      else if (cycle >= ON_BY_CYCLE && !legs[0])
        report_error($sformatf("leg A not on %0d cycles after the reset: STATUS %08h", cycle, transfer_rdata[read]));
      if (legs[3] && dead_cycle < 0)
        dead_cycle = cycle;
      if (legs[0] && on_cycle < 0)
        on_cycle = cycle;
    end
    note($sformatf("after the reset STATUS shows leg B dead from cycle %0d and leg A on from cycle %0d", dead_cycle, on_cycle));

    ho_clk_b_stopped = 1'b0;
    sys_wait(40);
    mux_phase_watch = 1'b0;
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_000F, "leg B alive and off after the reset");
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the reset");
    if (PROBES)
      note($sformatf("HO clock root: %0d phases judged from the stop of leg B", mux_phases_judged));
    else
      note("HO clock root phases not judged: this build has no probes inside the design");
  endtask

  // A channel disabled under traffic
  task automatic test_disable();
    longint sent_before;
    logic [8:1] slots;
    int drops;

    bring_up();
    workload_start(WORKLOAD_SLOT_MAP, 4'hF, THRESHOLD_RESET, nominal);
    wait_streams(4'hF, 4 * FRAME_WORDS, "disable test start");
    ho_wait(FRAME_WORDS);

    note("channel 2 disabled");
    slots = slots_of(sw_slot_map, 4'b0100, 1'b0);
    quiet_slots(slots);
    check_stop(TX_STREAM + 2);
    check_stop(RX_STREAM + 2);
    sw_control[6] = 1'b0;
    reg_write(REG_CONTROL, sw_control);
    monitor_load();
    disabled_watch_start(4'b0100);
    sys_wait(6);
    rx_must_be_quiet[2] = 1'b1;
    ho_wait(40);
    release_slots(slots);
    ho_wait(3 * FRAME_WORDS);
    reg_expect(REG_STATUS, 32'h0000_0B00, 32'h0000_0F00, "channel 2 not started while disabled");
    counters_expect_zero(4'hF, LO_TX_DROP, "words of a disabled channel are not counted");
    sticky_expect('0, 32'h0003_FFFF, "no event from disabling a channel");
    for (int channel = 0; channel < channel_count; channel++)
      if (channel != 2 && (!check_locked(RX_STREAM + channel) || !check_locked(TX_STREAM + channel)))
        report_error($sformatf("channel %0d lost its stream when channel 2 was disabled", channel));

    disabled_watch_stop(4'b0100);

    note("channel 2 enabled again");
    rx_must_be_quiet[2] = 1'b0;
    channels_start(4'b0100, nominal, 30);
    wait_streams(4'b0100, 2 * FRAME_WORDS, "channel 2 enabled again");
    ho_wait(2 * FRAME_WORDS);
    streams_final(4'hF, 2 * 3808);
    flow_final(4'hF, 1200);

    // A frame start out of place clears both locks, sets both framing sticky bits, and two more bring the locks back
    note("frame start out of place");
    reg_write(REG_STICKY, 32'hFFFF_FFFF);
    quiet_slots(8'hFF);
    for (int channel = 0; channel < channel_count; channel++) begin
      check_stop(TX_STREAM + channel);
      check_stop(RX_STREAM + channel);
    end
    wait_frame_position(500);
    framer_count += 100;
    ho_wait(FRAME_WORDS - 400 + 60);
    reg_expect(REG_STATUS, 32'h0000_0000, 32'h0000_0030, "locks cleared by a frame start out of place");
    sticky_expect(32'h0003_0000, 32'h0003_0000, "framing sticky bits after a frame start out of place");
    wait_status(32'h0000_0030, 32'h0000_0030, 2 * FRAME_WORDS, "locks back after two frame starts in place");

    // One row early is on a row boundary of the running count, but not on a frame boundary
    note("frame start one row early");
    reg_write(REG_STICKY, 32'hFFFF_FFFF);
    wait_frame_position(500);
    framer_count -= ROW_WORDS;
    ho_wait(FRAME_WORDS - 500 - ROW_WORDS + 60);
    reg_expect(REG_STATUS, 32'h0000_0000, 32'h0000_0030, "locks cleared by a frame start one row early");
    sticky_expect(32'h0003_0000, 32'h0003_0000, "framing sticky bits after a frame start one row early");
    wait_status(32'h0000_0030, 32'h0000_0030, 2 * FRAME_WORDS, "locks back after a frame start one row early");
  endtask

  // A channel enabled with a short channel reset
  task automatic test_enable();
    logic [8:1] slots;

    bring_up();
    workload_start(WORKLOAD_SLOT_MAP, 4'b0010, THRESHOLD_RESET, nominal);
    slots = slots_of(sw_slot_map, 4'b0010, 1'b0);
    wait_streams(4'b0010, 4 * FRAME_WORDS, "enable test start");
    ho_wait(FRAME_WORDS / 2);

    // Both pins fall together, clear of an HO edge, so the store of channel 1 still holds words
    // when its clocks stop
    note("both resets with words in the store");
    quiet_slots(slots);
    streams_stop(4'b0010, 1'b0);
    @(posedge ho_clk_a);
    #2.9;
    sys_rst_n = 1'b0;
    ho_rst_n = 1'b0;
    demap_position[0] = -1;
    sys_wait(20);
    #1.7 ho_rst_n = 1'b1;
    sys_wait(3);
    #3.1 sys_rst_n = 1'b1;
    sys_wait(4);
    wait_status(32'h0000_0F0F, 32'h0000_0001, 200, "leg A on and no channel after both resets");
    sticky_expect('0, 32'h0000_FFFF, "STICKY after both resets");

    // The reset is cleared by the very next write while the handshake still carries the threshold
    // change, so the HO side of the channel turns active only after its store reset has ended
    note("channel 1 enabled with a short channel reset");
    sw_control = '0;
    sw_threshold = {3'b0, 13'd128, 3'b0, 13'd64};
    reg_write(REG_SLOT_MAP, sw_slot_map);
    monitor_load();
    ho_wait(40);
    demap_zero[0] = slots;

    queue_clear();
    queue_transfer(1'b1, REG_TX_THRESHOLD, sw_threshold);
    sw_control[5] = 1'b1;
    sw_control[9] = 1'b1;
    queue_transfer(1'b1, REG_CONTROL, sw_control);
    sw_control[9] = 1'b0;
    queue_transfer(1'b1, REG_CONTROL, sw_control);
    queue_run();
    monitor_load();

    ho_wait(2 * FRAME_WORDS);
    reg_expect(REG_STATUS, 32'h0000_0000, 32'h0000_0F00, "channel 1 started with an empty store");
    sticky_expect('0, 32'h0000_0FFF, "store event of channel 1 without traffic");
    reg_write(REG_STICKY, 32'hFFFF_FFFF);
    demap_zero[0] = '0;

    // Traffic then starts the channel as usual, and its first bytes on ho_tx_data are the header
    traffic_restart(4'b0010, 30);
    check_zero_lead[TX_STREAM + 1] = 1'b1;
    release_slots(slots);
    wait_streams(4'b0010, 2 * FRAME_WORDS, "channel 1 after a short channel reset");
    ho_wait(2 * FRAME_WORDS);
    streams_final(4'b0010, 3808);
    flow_final(4'b0010, 1200);
    sticky_expect('0, 32'h0000_0FFF, "store event of channel 1 under traffic after a short channel reset");
    counters_expect_zero(4'b0010, LO_TX_DROP, "channel 1 after a short channel reset");

    // The store runs dry: every byte sent comes out once, then the lanes carry 0x00
    note("channel 1 runs dry");
    source_on[1] = 1'b0;
    sys_wait(2);
    check_limit[TX_STREAM + 1] = source_words[1] * 4;
    check_zero_tail[TX_STREAM + 1] = 1'b1;
    check_stop(RX_STREAM + 1);
    ho_wait(FRAME_WORDS);
    if (check_index[TX_STREAM + 1] < check_limit[TX_STREAM + 1])
      report_error($sformatf("ho_tx_data channel 1 gave %0d of %0d bytes before it ran dry",
                             check_index[TX_STREAM + 1], check_limit[TX_STREAM + 1]));
    sticky_expect(32'h0000_0020, 32'h0000_0FFF, "TX_UNDERFLOW of channel 1 alone when its store ran dry");
  endtask

  // Gaps in ho_clk_a, then scan mode
  task automatic test_clocks();
    int gap_words = 21;

    bring_up();
    workload_start(WORKLOAD_SLOT_MAP, 4'hF, THRESHOLD_RESET, nominal);
    wait_streams(4'hF, 4 * FRAME_WORDS, "clock test start");
    ho_wait(FRAME_WORDS);

    // Each gap holds ho_clk_a high for eight sys_clk cycles, well below the dead time, so the
    // store write of the last received word waits for the falling edge. Inside row 2 every
    // channel writes one word a cycle, and gaps 21 cycles apart leave each write pointer at
    // every value mod 4, where a read side that runs ahead of it reads a stale word.
    note("gaps in ho_clk_a");
    wait_frame_position(ROW_WORDS + 20);
    for (int gap = 0; gap < 8; gap++) begin
      repeat (gap == 0 ? 1 : gap_words) @(posedge ho_clk_a);
      ho_clk_a_stopped = 1'b1;
      sys_wait(8);
      ho_clk_a_stopped = 1'b0;
    end
    ho_wait(2 * FRAME_WORDS);
    reg_expect(REG_STATUS, 32'h0000_0F31, 32'h0000_0F3F, "leg A on and alive, locks and channels kept through the gaps");
    sticky_expect('0, 32'hFFFF_FFFF, "no sticky event from gaps in ho_clk_a");
    counters_expect_zero(4'hF, LO_TX_DROP, "no drop through the gaps");
    streams_final(4'hF, 2 * 3808);
    flow_final(4'hF, 1600);

    // Scan mode with scan_en low runs the block from scan_clk, so the checkers stop and
    // only the output edges are judged
    note("scan mode");
    for (int stream = 0; stream < stream_count; stream++)
      check_stop(stream);
    demap_on[0] = 1'b0;
    @(negedge scan_clk);
    scan_mode = 1'b1;
    repeat (3) @(posedge scan_clk);
    scan_changes = 0;
    scan_watch = 1'b1;
    repeat (50) @(posedge scan_clk);
    scan_watch = 1'b0;
    note($sformatf("scan mode: ho_tx_data changed %0d times in 50 scan_clk cycles", scan_changes));
    if (scan_changes < 40)
      report_error($sformatf("ho_tx_data changed only %0d times in 50 scan_clk cycles of scan mode", scan_changes));
  endtask

  // Run
  initial begin
    longint watchdog_ns = 3_000_000;

    for (int stream = 0; stream < stream_count; stream++) begin
      check_state[stream] = CHECK_OFF;
      check_errors[stream] = 0;
      check_index[stream] = 0;
    end
    for (int channel = 0; channel < channel_count; channel++) begin
      source_on[channel] = 1'b0;
      source_epoch[channel] = 0;
      source_words[channel] = 0;
      source_sent[channel] = 0;
      source_junk[channel] = 1'b0;
      source_late_every[channel] = 0;
      source_late_cycles[channel] = 0;
      source_limit[channel] = -1;
      rx_bytes[channel] = 0;
      rx_must_be_quiet[channel] = 1'b0;
      demap_pj[0][channel] = 0;
      demap_nj[0][channel] = 0;
      read_tx_pj[channel] = 0;
      read_tx_nj[channel] = 0;
      read_rx_pj[channel] = 0;
      read_rx_nj[channel] = 0;
    end
    for (int direction = 0; direction < 2; direction++) begin
      select_watch[direction] = '0;
      for (int store = 0; store < channel_count; store++) begin
        for (int port = 0; port < 2; port++) begin
          selects_seen[direction][store][port] = 0;
          selects_judged[direction][store][port] = 0;
        end
      end
    end
    for (int channel = 0; channel < channel_count; channel++)
      gated_edges[channel] = 0;
    for (int index = 0; index < 8; index++) begin
      fs_delay[index] = 1'b0;
      mfas_delay[index] = '0;
    end
    demap_position[0] = -1;
    demap_position[1] = -1;
    demap_on[0] = 1'b0;
    demap_on[1] = 1'b0;
    for (int unit = 0; unit < 2; unit++) begin
      demap_loaded[unit] = 1'b0;
      demap_judged[unit] = 0;
      demap_skipped[unit] = 0;
    end

    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "ppm": watchdog_ns = 4_000_000;
      "jc2g5", "odu0", "mode": watchdog_ns = 8_000_000;
      "ahb": watchdog_ns = 4_000_000;
      default: ;
    endcase

    fork
      begin
        #(real'(watchdog_ns));
        report_error($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
        $display("BENCH FAIL %s", first_error);
        $finish;
      end
    join_none

    note($sformatf("test %s", test_name));
    power_on();
    case (test_name)
      "workload": test_workload();
      "odu0": test_odu0();
      "ppm": test_ppm();
      "jc10g": test_vectors("jc10g");
      "jc2g5": test_vectors("jc2g5");
      "resets": test_resets();
      "store": test_store();
      "ahb": test_ahb();
      "mode": test_mode();
      "disable": test_disable();
      "clocks": test_clocks();
      "enable": test_enable();
      default: report_error({"unknown test ", test_name});
    endcase

    note($sformatf("JC frames judged %0d, skipped %0d on ho_tx_data; judged %0d, skipped %0d in the receive vectors",
                   demap_judged[0], demap_skipped[0], demap_judged[1], demap_skipped[1]));
    for (int stream = 0; stream < stream_count; stream++)
      if (check_errors[stream] != 0)
        report_error($sformatf("%s: %0d wrong bytes", stream_name(stream), check_errors[stream]));

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  end

endmodule
