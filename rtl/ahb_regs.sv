// AHB-Lite register slave on sys_clk. The address phase is decoded into a
// one-hot register select. A write completes in one data-phase cycle. A read
// takes one wait state, in which its word is muxed from the registers across
// the die into the read data register, so ahb_hrdata leaves a flip-flop. A
// data phase that finds the slave in reset waits with hreadyout low and is
// performed when the reset ends. Counters are 16 bits, saturate and clear
// when read.
module ahb_regs #(
  parameter int CHANNELS = 4
) (
  input  logic                clk,
  input  logic                both_rst_n,
  input  logic                rst_n,
  input  logic                in_reset,

  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,

  output logic                control_mode,
  output logic [CHANNELS-1:0] channel_enable,
  output logic [CHANNELS-1:0] channel_reset,
  output logic [31:0]         slot_map,
  output logic [12:0]         tx_low,
  output logic [12:0]         tx_high,

  input  logic [1:0]          leg_on,
  input  logic [1:0]          leg_dead,
  input  logic                tx_lock,
  input  logic                rx_lock,
  input  logic [CHANNELS-1:0] tx_started,

  input  logic [CHANNELS-1:0] tx_drop,
  input  logic [CHANNELS-1:0] tx_pj,
  input  logic [CHANNELS-1:0] tx_nj,
  input  logic [CHANNELS-1:0] tx_underflow,
  input  logic                tx_frame_error,
  input  logic [CHANNELS-1:0] rx_pj,
  input  logic [CHANNELS-1:0] rx_dpj,
  input  logic [CHANNELS-1:0] rx_nj,
  input  logic [CHANNELS-1:0] rx_jc_error,
  input  logic [CHANNELS-1:0] rx_jc_corrected,
  input  logic [CHANNELS-1:0] rx_overflow,
  input  logic                rx_frame_error
);

  // Register words
  localparam int ID = 0;
  localparam int CONTROL = 1;
  localparam int SLOT_MAP = 2;
  localparam int TX_THRESHOLD = 3;
  localparam int STATUS = 4;
  localparam int STICKY = 5;
  localparam int GENERAL = 6;
  localparam int PER_CHANNEL = 7;
  localparam int COUNTERS = PER_CHANNEL * CHANNELS;
  localparam int WORDS = GENERAL + COUNTERS;
  localparam int STICKY_BITS = 4 * CHANNELS + 2;

  localparam logic [31:0] ID_VALUE = 32'h4F44_0100;

  // Counter order within a channel, at 0x100 + 0x20 c + 4 k
  localparam int TX_PJ = 0;
  localparam int TX_NJ = 1;
  localparam int RX_PJ = 2;
  localparam int RX_NJ = 3;
  localparam int RX_JC_ERROR = 4;
  localparam int RX_JC_CORRECTED = 5;
  localparam int LO_TX_DROP = 6;

  logic                   size_ok;
  logic                   address_taken;
  logic                   general_space;
  logic                   counter_space;
  logic [WORDS-1:0]       address_select;

  logic                   phase_new;
  logic                   data_phase;
  logic                   data_write;
  logic [WORDS-1:0]       data_select;
  logic                   error_first;
  logic                   error_second;
  logic                   write_done;
  logic                   read_ready;
  logic                   read_capture;
  logic [31:0]            read_word;
  logic [31:0]            read_data;
  logic [WORDS-1:0]       write_strobe;
  logic [WORDS-1:0]       read_strobe;

  logic [CHANNELS-1:0]    drop_event;
  logic [STICKY_BITS-1:0] sticky;
  logic [STICKY_BITS-1:0] sticky_set;
  logic [STICKY_BITS-1:0] sticky_clear;

  logic [15:0]            counter [COUNTERS];
  logic [1:0]             counter_increment [COUNTERS];
  logic [31:0]            register_word [WORDS];

  // Address decode
  assign size_ok = ahb_hsize == 3'b010;

  assign address_taken = ahb_hsel & ahb_hready & ahb_htrans[1];

  assign general_space = ahb_haddr[11:5] == 7'd0;

  assign counter_space = ahb_haddr[11:8] == 4'h1;

  always_comb begin
    for (int index = 0; index < GENERAL; index++) begin
      address_select[index] = general_space & (ahb_haddr[4:2] == 3'(index));
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int kind = 0; kind < PER_CHANNEL; kind++) begin
        address_select[GENERAL + PER_CHANNEL * channel + kind] = counter_space
          & (ahb_haddr[7:5] == 3'(channel))
          & (ahb_haddr[4:2] == 3'(kind));
      end
    end
  end

  // Address phase state
  // An address phase is taken on every edge with hready high, also in a
  // reset, so one on the first edge after the reset pins rise is kept and
  // its data phase waits while the slave is in reset. The synchronized
  // reset of both domains, seen at the second edge after a phase, tells
  // whether both pins were low at the phase's own edge. Such a phase, and
  // any state from power-up, is then dropped and ends without effect.
  always_ff @(posedge clk) begin
    phase_new <= address_taken;
    if (ahb_hready) begin
      data_phase <= address_taken & size_ok;
      data_write <= ahb_hwrite;
      data_select <= address_select & {WORDS{address_taken & size_ok}};
      error_first <= address_taken & ~size_ok;
      error_second <= 1'b0;
    end else begin
      if (!both_rst_n && !phase_new) begin
        data_phase <= 1'b0;
        data_select <= '0;
        error_first <= 1'b0;
        error_second <= 1'b0;
      end else if (error_first) begin
        error_first <= 1'b0;
        error_second <= 1'b1;
      end
    end
  end

  // Data phase
  assign write_done = data_phase & data_write & ~in_reset;

  assign write_strobe = data_select & {WORDS{write_done}};

  // A read takes its word in the first data-phase cycle out of reset, and a
  // counter clears on that edge. The next cycle completes the read.
  assign read_capture = data_phase & ~data_write & ~in_reset & ~read_ready;

  assign read_strobe = data_select & {WORDS{read_capture}};

  always_ff @(posedge clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      read_ready <= 1'b0;
    end else if (ahb_hready) begin
      read_ready <= 1'b0;
    end else if (read_capture) begin
      read_ready <= 1'b1;
    end
  end

  assign ahb_hreadyout = ~(error_first | (data_phase & in_reset) | (data_phase & ~data_write & ~read_ready));

  assign ahb_hresp = error_first | error_second;

  // Configuration registers
  always_ff @(posedge clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      control_mode <= 1'b0;
      channel_enable <= '0;
      channel_reset <= '0;
      slot_map <= '0;
      tx_low <= 13'd256;
      tx_high <= 13'd768;
    end else begin
      if (write_strobe[CONTROL]) begin
        control_mode <= ahb_hwdata[0];
        channel_enable <= ahb_hwdata[4 +: CHANNELS];
        channel_reset <= ahb_hwdata[8 +: CHANNELS];
      end
      if (write_strobe[SLOT_MAP]) begin
        slot_map <= ahb_hwdata;
      end
      if (write_strobe[TX_THRESHOLD]) begin
        tx_low <= ahb_hwdata[12:0];
        tx_high <= ahb_hwdata[28:16];
      end
    end
  end

  // Drop events
  // The drop decision comes from the store write sides across the die, so it
  // is registered here before it sets a sticky bit or counts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= '0;
    end else begin
      drop_event <= tx_drop;
    end
  end

  // Sticky bits
  // A bit set in the cycle of its clear stays set.
  assign sticky_set = {tx_frame_error, rx_frame_error, rx_jc_error, rx_overflow, tx_underflow, drop_event};

  assign sticky_clear = ahb_hwdata[STICKY_BITS-1:0] & {STICKY_BITS{write_strobe[STICKY]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // Counter events
  // RX_PJ counts two for a double positive justification in 2.5G mode.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel_events
    assign counter_increment[PER_CHANNEL * channel + TX_PJ] = {1'b0, tx_pj[channel]};
    assign counter_increment[PER_CHANNEL * channel + TX_NJ] = {1'b0, tx_nj[channel]};
    assign counter_increment[PER_CHANNEL * channel + RX_PJ] = {rx_dpj[channel], rx_pj[channel]};
    assign counter_increment[PER_CHANNEL * channel + RX_NJ] = {1'b0, rx_nj[channel]};
    assign counter_increment[PER_CHANNEL * channel + RX_JC_ERROR] = {1'b0, rx_jc_error[channel]};
    assign counter_increment[PER_CHANNEL * channel + RX_JC_CORRECTED] = {1'b0, rx_jc_corrected[channel]};
    assign counter_increment[PER_CHANNEL * channel + LO_TX_DROP] = {1'b0, drop_event[channel]};
  end

  // Counters
  // A read returns the value before this cycle's event, and the event is
  // kept in the cleared counter.
  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    logic [15:0] base;
    logic [16:0] sum;

    assign base = read_strobe[GENERAL + index] ? 16'd0 : counter[index];

    assign sum = {1'b0, base} + {15'd0, counter_increment[index]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (read_strobe[GENERAL + index] || counter_increment[index] != 2'd0) begin
        counter[index] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // Read data
  always_comb begin
    register_word[ID] = ID_VALUE;
    register_word[CONTROL] = '0;
    register_word[CONTROL][0] = control_mode;
    register_word[CONTROL][4 +: CHANNELS] = channel_enable;
    register_word[CONTROL][8 +: CHANNELS] = channel_reset;
    register_word[SLOT_MAP] = slot_map;
    register_word[TX_THRESHOLD] = {3'd0, tx_high, 3'd0, tx_low};
    register_word[STATUS] = '0;
    register_word[STATUS][1:0] = leg_on;
    register_word[STATUS][3:2] = leg_dead;
    register_word[STATUS][4] = tx_lock;
    register_word[STATUS][5] = rx_lock;
    register_word[STATUS][8 +: CHANNELS] = tx_started;
    register_word[STICKY] = 32'(sticky);
    for (int index = 0; index < COUNTERS; index++) begin
      register_word[GENERAL + index] = {16'd0, counter[index]};
    end
  end

  always_comb begin
    read_word = '0;
    for (int index = 0; index < WORDS; index++) begin
      read_word = read_word | (register_word[index] & {32{data_select[index]}});
    end
  end

  always_ff @(posedge clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      read_data <= '0;
    end else if (read_capture) begin
      read_data <= read_word;
    end
  end

  assign ahb_hrdata = read_data;

endmodule
