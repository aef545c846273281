// Transmit frame position. A free-running counter of 956-cycle frames runs
// four cycles ahead of the HO word register, so the channel units learn each
// word's position in time to fill it. A frame start on a frame boundary of
// the running count sets the lock. One anywhere else, or the first after
// reset, reloads the counter at once and clears the lock.
module ho_tx_frame (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mode,
  input  logic       fs,
  input  logic [7:0] mfas,
  output logic       position_valid,
  output logic       word_zero,
  output logic       word_one,
  output logic       row_four,
  output logic       frame_start,
  output logic [2:0] slot,
  output logic       lock,
  output logic       frame_error
);

  localparam logic [7:0] LAST_WORD = 8'd238;
  localparam logic [1:0] LAST_ROW = 2'd3;

  // A frame start sampled at edge n loads position 954 at edge n + 1, so
  // word 0 of row 1 is in the counter at n + 3, leaves the output register
  // at edge n + 7 and is sampled by the framer at n + 8.
  localparam logic [7:0] LOAD_WORD = 8'd237;
  localparam logic [7:0] CHECK_WORD = 8'd236;

  logic       fs_pin;
  logic [2:0] mfas_pin;
  logic       running;
  logic       frame_valid;
  logic [7:0] word;
  logic [1:0] row;
  logic [2:0] frame;
  logic [2:0] next_frame;
  logic       last_word;
  logic       frame_end;
  logic       check_point;
  logic       in_place;

  // Pin registers
  // Only the frame number in the 8-frame multiframe is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_pin <= 1'b0;
      mfas_pin <= '0;
    end else begin
      fs_pin <= fs;
      mfas_pin <= mfas[2:0];
    end
  end

  assign last_word = word == LAST_WORD;
  assign frame_end = last_word && (row == LAST_ROW);
  assign check_point = (row == LAST_ROW) && (word == CHECK_WORD);

  // A frame start is in place when the counter stands where the reload
  // would put it one cycle later.
  assign in_place = running && check_point;

  // Frame counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      frame_valid <= 1'b0;
      word <= '0;
      row <= '0;
      frame <= '0;
      next_frame <= '0;
    end else if (fs_pin) begin
      running <= 1'b1;
      word <= LOAD_WORD;
      row <= LAST_ROW;
      next_frame <= mfas_pin;
    end else if (running) begin
      if (last_word) begin
        word <= '0;
        row <= row + 2'd1;
      end else begin
        word <= word + 8'd1;
      end

      if (frame_end) begin
        frame_valid <= 1'b1;
        frame <= next_frame;
        next_frame <= next_frame + 3'd1;
      end
    end
  end

  // Lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= fs_pin && !in_place && lock;

      if (fs_pin) begin
        lock <= in_place;
      end
    end
  end

  // Decoded position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
      word_zero <= 1'b0;
      word_one <= 1'b0;
      row_four <= 1'b0;
      frame_start <= 1'b0;
      slot <= '0;
    end else begin
      position_valid <= frame_valid;
      word_zero <= word == 8'd0;
      word_one <= word == 8'd1;
      row_four <= row == LAST_ROW;
      frame_start <= frame_valid && (word == 8'd0) && (row == 2'd0);
      slot <= mode ? {2'b00, frame[0]} : frame;
    end
  end

endmodule
