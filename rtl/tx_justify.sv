// Justification control of one transmit channel. The channel waits until
// the fill of its store reaches the start level, (LOW + HIGH) / 2, then sends
// its byte stream until an underflow returns it to waiting. At the start of
// each frame of one of its slots it compares the fill with LOW and HIGH and
// holds that decision for the frame.
module tx_justify #(
  parameter logic [1:0] CHANNEL = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        ganged,
  input  logic [9:0]  lower_fill,
  input  logic [9:0]  upper_fill,
  input  logic [12:0] low,
  input  logic [12:0] high,
  input  logic [31:0] slot_map,
  input  logic        frame_start,
  input  logic [2:0]  slot,
  input  logic        underflow,
  output logic        started,
  output logic [1:0]  jc,
  output logic        positive_event,
  output logic        negative_event,
  output logic        underflow_event
);

  localparam logic [1:0] JC_POSITIVE = 2'b11;
  localparam logic [1:0] JC_NEGATIVE = 2'b01;

  logic [10:0] fill_words;
  logic [12:0] fill;
  logic [12:0] start_level;
  logic        below_low;
  logic        above_high;
  logic        start_reached;
  logic [1:0]  holdoff;
  logic        slot_owned;
  logic [1:0]  decision;

  // Fill in bytes
  assign fill_words = {1'b0, lower_fill} + (ganged ? {1'b0, upper_fill} : 11'd0);

  // Threshold compares
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      // Out of reset the start level reads as unreachable until the first
      // edge loads it, or an empty store would count as started
      start_level <= '1;
      below_low <= 1'b0;
      above_high <= 1'b0;
      start_reached <= 1'b0;
    end else begin
      fill <= {fill_words, 2'b00};
      start_level <= 13'(({1'b0, low} + {1'b0, high}) >> 1);
      below_low <= fill < low;
      above_high <= fill > high;
      start_reached <= fill >= start_level;
    end
  end

  // Started state
  // A restart waits out a short hold after an underflow, which keeps the
  // underflow events at least four cycles apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      holdoff <= '0;
      underflow_event <= 1'b0;
    end else begin
      underflow_event <= underflow;

      if (!run) begin
        started <= 1'b0;
      end else if (started) begin
        started <= !underflow;
      end else begin
        started <= start_reached && (holdoff == 2'd0);
      end

      if (!run) begin
        holdoff <= '0;
      end else if (underflow) begin
        holdoff <= 2'd2;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end
    end
  end

  // Frame decision
  assign slot_owned = slot_map[{slot, 2'd3}] && (slot_map[{slot, 2'd0} +: 2] == CHANNEL);

  always_comb begin
    if (!started || !slot_owned) begin
      decision = 2'b00;
    end else if (below_low) begin
      decision = JC_POSITIVE;
    end else if (above_high) begin
      decision = JC_NEGATIVE;
    end else begin
      decision = 2'b00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jc <= '0;
      positive_event <= 1'b0;
      negative_event <= 1'b0;
    end else begin
      positive_event <= run && frame_start && (decision == JC_POSITIVE);
      negative_event <= run && frame_start && (decision == JC_NEGATIVE);

      if (!run) begin
        jc <= '0;
      end else if (frame_start) begin
        jc <= decision;
      end
    end
  end

endmodule
