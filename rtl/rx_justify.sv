// Applies the receive justification to one channel's lane bytes. JC1 to JC3
// are taken from lane 15 of word 0 in rows 1 to 3 and voted bit by bit two of
// three. In row 4 of a frame of the channel's slot the vote adds the NJO byte
// in word 0, and in word 1 removes PJO1 or, for a double positive in 2.5G
// mode, PJO1 and PJO2 by moving the later bytes down.
module rx_justify #(
  parameter bit PAIR = 1'b1,
  localparam int BYTES = PAIR ? 8 : 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  input  logic                  in_frame,
  input  logic                  word_zero,
  input  logic                  word_one,
  input  logic [1:0]            row,
  input  logic [2:0]            frame_number,
  input  logic [2:0]            first_slot,
  input  logic [2:0]            second_slot,
  input  logic [1:0]            slot_count,
  input  logic                  pair_mode,
  input  logic [BYTES-1:0][7:0] lane_bytes,
  output logic [BYTES-1:0][7:0] data_bytes,
  output logic [3:0]            byte_count,
  output logic                  positive,
  output logic                  double_positive,
  output logic                  negative,
  output logic                  jc_error,
  output logic                  jc_corrected
);

  logic [2:0][1:0] copies;
  logic [2:0]      copies_seen;
  logic [1:0]      vote;
  logic            copies_differ;
  logic            own_frame;
  logic            pjo_second_lane;
  logic [3:0]      lane_count;
  logic            opportunity;
  logic            pjo_word;
  logic            remove_one;
  logic            remove_two;
  logic [3:0]      count;
  logic [BYTES+1:0][7:0] extended;

  // Frame of one of the channel's slots
  always_comb begin
    if (pair_mode) begin
      own_frame = slot_count != 2'd0 && frame_number[0] == first_slot[0];
      lane_count = slot_count != 2'd0 ? 4'd8 : 4'd0;
    end else begin
      own_frame = (slot_count != 2'd0 && frame_number == first_slot)
                  || (slot_count == 2'd2 && frame_number == second_slot);
      lane_count = {1'b0, slot_count, 1'b0};
    end
  end

  // PJO1 of the second slot is the channel's second byte
  assign pjo_second_lane = !pair_mode && slot_count == 2'd2 && frame_number == second_slot;

  // JC copies of the current frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copies <= '0;
      copies_seen <= '0;
    end else if (in_frame && word_zero && row != 2'd3) begin
      copies[row] <= lane_bytes[0][1:0];
      if (row == 2'd0) begin
        copies_seen <= 3'b001;
      end else begin
        copies_seen[row] <= 1'b1;
      end
    end
  end

  assign vote = (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  assign copies_differ = copies[0] != copies[1] || copies[1] != copies[2];

  assign opportunity = in_frame && word_zero && row == 2'd3 && own_frame;
  assign pjo_word = in_frame && word_one && row == 2'd3 && own_frame;
  assign remove_one = pjo_word && vote == 2'b11;
  assign remove_two = pjo_word && pair_mode && vote == 2'b10;

  // Data byte count
  always_comb begin
    if (!run || !in_frame) begin
      count = 4'd0;
    end else if (word_zero) begin
      count = {3'b000, opportunity && vote == 2'b01};
    end else if (remove_two) begin
      count = lane_count - 4'd2;
    end else if (remove_one) begin
      count = lane_count - 4'd1;
    end else begin
      count = lane_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
    end else begin
      byte_count <= count;
    end
  end

  // Data bytes with PJO bytes removed
  assign extended = {16'h0000, lane_bytes};

  always_ff @(posedge clk) begin
    for (int position = 0; position < BYTES; position++) begin
      if (remove_two) begin
        data_bytes[position] <= extended[position+2];
      end else if (remove_one && (position > 0 || !pjo_second_lane)) begin
        data_bytes[position] <= extended[position+1];
      end else begin
        data_bytes[position] <= extended[position];
      end
    end
  end

  // Justification events, counted only on a complete set of copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      positive <= 1'b0;
      double_positive <= 1'b0;
      negative <= 1'b0;
      jc_error <= 1'b0;
      jc_corrected <= 1'b0;
    end else begin
      positive <= 1'b0;
      double_positive <= 1'b0;
      negative <= 1'b0;
      jc_error <= 1'b0;
      jc_corrected <= 1'b0;
      if (run && opportunity && &copies_seen) begin
        positive <= vote == 2'b11;
        double_positive <= pair_mode && vote == 2'b10;
        negative <= vote == 2'b01;
        jc_error <= !pair_mode && vote == 2'b10;
        jc_corrected <= copies_differ;
      end
    end
  end

endmodule
