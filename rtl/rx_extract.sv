// Selects one channel's lane bytes from the received word in ascending lane
// order. The lane selects are decoded from the slot map into registers, so
// each byte is a mux with a static select. In word 0 of a row the first byte
// is lane 15 instead, which carries the JC or NJO byte of the frame's slot.
module rx_extract #(
  parameter int CHANNEL = 0,
  parameter bit PAIR = 1'b1,
  localparam int BYTES = PAIR ? 8 : 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mode,
  input  logic [31:0]           slot_map,
  input  logic [127:0]          word,
  input  logic                  word_zero,
  output logic [BYTES-1:0][7:0] lane_bytes,
  output logic [2:0]            first_slot,
  output logic [2:0]            second_slot,
  output logic [1:0]            slot_count,
  output logic                  pair_mode
);

  logic [7:0]        owned;
  logic [2:0]        decoded_first;
  logic [2:0]        decoded_second;
  logic [1:0]        decoded_count;
  logic [3:0]        second_lane;
  logic [3:0]        second_select;
  logic [15:0][7:0]  lanes;

  // Slots of this channel
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      owned[slot] = slot_map[4*slot+3] && slot_map[4*slot +: 2] == CHANNEL[1:0];
    end
    if (mode) begin
      owned[7:2] = '0;
    end
  end

  // Lowest two owned slots, further slots are left out
  always_comb begin
    decoded_first = '0;
    decoded_second = '0;
    decoded_count = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (owned[slot] && decoded_count != 2'd2) begin
        if (decoded_count == 2'd0) begin
          decoded_first = 3'(slot);
        end else begin
          decoded_second = 3'(slot);
        end
        decoded_count = decoded_count + 2'd1;
      end
    end
  end

  // Lane of the second byte
  always_comb begin
    if (PAIR && mode) begin
      second_lane = {3'b001, decoded_first[0]};
    end else if (decoded_count == 2'd2) begin
      second_lane = {1'b0, decoded_second};
    end else begin
      second_lane = {1'b1, decoded_first};
    end
  end

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_slot <= '0;
      second_slot <= '0;
      slot_count <= '0;
      pair_mode <= 1'b0;
      second_select <= '0;
    end else begin
      first_slot <= decoded_first;
      second_slot <= decoded_second;
      slot_count <= decoded_count;
      pair_mode <= PAIR && mode;
      second_select <= second_lane;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      lanes[lane] = word[127-8*lane -: 8];
    end
  end

  // Lane bytes
  always_ff @(posedge clk) begin
    lane_bytes[0] <= word_zero ? lanes[15] : lanes[{1'b0, first_slot}];
    lane_bytes[1] <= lanes[second_select];
    lane_bytes[2] <= pair_mode ? lanes[{3'b010, first_slot[0]}] : lanes[{1'b1, first_slot}];
    lane_bytes[3] <= pair_mode ? lanes[{3'b011, first_slot[0]}] : lanes[{1'b1, second_slot}];
    for (int position = 4; position < BYTES; position++) begin
      lane_bytes[position] <= lanes[2*position + 32'(first_slot[0])];
    end
  end

endmodule
