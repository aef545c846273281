// Receive frame position. The frame start marks word 0 of row 1 in the input
// register, and the position registers then describe the word held in the
// extraction stage, running on with 956-word frames between frame starts.
// A frame start on a frame boundary of the running count sets the lock, any
// other one realigns the frame and clears it.
module ho_rx_frame (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_start,
  input  logic [2:0] multiframe,
  output logic       next_word_zero,
  output logic       in_frame,
  output logic       word_zero,
  output logic       word_one,
  output logic [1:0] row,
  output logic [2:0] frame_number,
  output logic       lock,
  output logic       frame_error
);

  localparam logic [7:0] LAST_WORD = 8'd238;

  logic       frame_start_q;
  logic [2:0] multiframe_q;
  logic [7:0] word_index;
  logic       row_end;
  logic       expected_start;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
      multiframe_q <= '0;
    end else begin
      frame_start_q <= frame_start;
      multiframe_q <= multiframe;
    end
  end

  assign row_end = word_index == LAST_WORD;

  assign expected_start = in_frame && row_end && row == 2'd3;

  assign next_word_zero = frame_start_q || (in_frame && row_end);

  // Position of the word in the extraction stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      word_index <= '0;
      row <= '0;
      frame_number <= '0;
    end else if (frame_start_q) begin
      in_frame <= 1'b1;
      word_index <= '0;
      row <= '0;
      frame_number <= multiframe_q;
    end else if (in_frame) begin
      if (row_end) begin
        word_index <= '0;
        row <= row + 2'd1;
        if (row == 2'd3) begin
          frame_number <= frame_number + 3'd1;
        end
      end else begin
        word_index <= word_index + 8'd1;
      end
    end
  end

  assign word_zero = word_index == 8'd0;
  assign word_one = word_index == 8'd1;

  // Lock and frame error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= frame_start_q && lock && !expected_start;
      if (frame_start_q) begin
        lock <= expected_start;
      end
    end
  end

endmodule
