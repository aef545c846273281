// Packs one channel's data bytes into LO words, the first byte in bits 31:24.
// The new bytes are shifted behind the bytes held from earlier cycles, and a
// 32-bit word in 10G mode or a pair of words in 2.5G mode leaves as soon as
// it is complete. Held bytes beyond the fill are kept zero, so the shifted
// bytes merge with an OR.
module rx_pack #(
  parameter bit PAIR = 1'b1,
  localparam int BYTES = PAIR ? 8 : 4,
  localparam int HELD = BYTES - 1,
  localparam int WORDS = PAIR ? 2 : 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  input  logic                  pair_mode,
  input  logic [BYTES-1:0][7:0] data_bytes,
  input  logic [3:0]            byte_count,
  output logic                  word_valid,
  output logic [32*WORDS-1:0]   words
);

  logic [8*BYTES-1:0]         incoming;
  logic [8*(BYTES+HELD)-1:0]  aligned;
  logic [8*(BYTES+HELD)-1:0]  combined;
  logic [8*HELD-1:0]          held;
  logic [8*HELD-1:0]          next_held;
  logic [3:0]                 fill;
  logic [3:0]                 total;
  logic [3:0]                 word_bytes;
  logic                       emit;

  localparam int TOP = 8*(BYTES+HELD) - 1;

  // Valid bytes only, first byte in the top bits
  always_comb begin
    for (int position = 0; position < BYTES; position++) begin
      incoming[8*(BYTES-position)-1 -: 8] = 4'(position) < byte_count ? data_bytes[position] : 8'h00;
    end
  end

  assign aligned = {incoming, {HELD{8'h00}}} >> {fill, 3'b000};
  assign combined = {held, {BYTES{8'h00}}} | aligned;

  assign total = fill + byte_count;
  assign word_bytes = pair_mode ? 4'd8 : 4'd4;
  assign emit = total >= word_bytes;

  // Bytes left after the outgoing word
  if (PAIR) begin : gen_pair
    always_comb begin
      if (!emit) begin
        next_held = combined[TOP -: 8*HELD];
      end else if (pair_mode) begin
        next_held = combined[TOP-64 -: 8*HELD];
      end else begin
        next_held = combined[TOP-32 -: 8*HELD];
      end
    end
  end else begin : gen_single
    assign next_held = emit ? combined[TOP-32 -: 8*HELD] : combined[TOP -: 8*HELD];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      fill <= '0;
      word_valid <= 1'b0;
    end else begin
      held <= next_held;
      fill <= emit ? total - word_bytes : total;
      word_valid <= run && emit;
    end
  end

  always_ff @(posedge clk) begin
    words <= combined[TOP -: 32*WORDS];
  end

endmodule
