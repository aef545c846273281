// Byte realignment of one transmit channel. Store reads enter a circular
// byte buffer, and a byte pointer marks the channel's next byte. For each HO
// word the buffer is rotated to the pointer and its first bytes go, in
// ascending lane order, to the channel's data lanes. A read is requested
// whenever the buffer, counting the reads in flight, has room for one more,
// which sustains a read in every cycle.
module tx_realign #(
  parameter logic [1:0] CHANNEL = 2'd0,
  parameter bit         WIDE = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic         mode,
  input  logic [31:0]  slot_map,
  input  logic         position_valid,
  input  logic         word_zero,
  input  logic         word_one,
  input  logic         row_four,
  input  logic [2:0]   slot,
  input  logic [1:0]   jc,
  input  logic         started,
  output logic         underflow,
  input  logic         store_has_data,
  output logic         read_request,
  input  logic         read_valid,
  input  logic [31:0]  lower_data,
  input  logic [31:0]  upper_data,
  output logic [127:0] lanes
);

  // Only the wide channels (0 and 2) carry an ODU0 on a store pair
  localparam int BUFFER_BYTES = WIDE ? 32 : 16;
  localparam int POINTER_BITS = WIDE ? 5 : 4;
  localparam int LEVEL_BITS = POINTER_BITS + 1;
  localparam int WORD_BYTES = WIDE ? 8 : 4;
  localparam int RANK_BITS = WIDE ? 3 : 2;

  localparam logic [1:0] JC_POSITIVE = 2'b11;
  localparam logic [1:0] JC_NEGATIVE = 2'b01;

  logic                           pair_read;
  logic [LEVEL_BITS-1:0]          read_bytes;
  logic [7:0]                     owned_slots;
  logic [15:0]                    own_lanes_next;
  logic [15:0]                    own_lanes;
  logic [15:0][RANK_BITS-1:0]     base_rank_next;
  logic [15:0][RANK_BITS-1:0]     base_rank;
  logic [4:0]                     base_count_next;
  logic [4:0]                     base_count;
  logic                           njo_taken;
  logic                           pjo_skipped;
  logic [15:0]                    word_lanes_next;
  logic [15:0][RANK_BITS-1:0]     word_rank_next;
  logic [4:0]                     word_count_next;
  logic [15:0]                    word_lanes;
  logic [15:0][RANK_BITS-1:0]     word_rank;
  logic [4:0]                     word_count;
  logic                           word_fits;
  logic [LEVEL_BITS-1:0]          level;
  logic [LEVEL_BITS-1:0]          credit;
  logic [POINTER_BITS-1:0]        read_pointer;
  logic [POINTER_BITS-1:0]        write_pointer;
  logic                           fits_level;
  logic                           fits_with_read;
  logic                           take;
  logic                           room_now;
  logic                           room_after_take;
  logic [LEVEL_BITS-1:0]          consumed;
  logic                           room;
  logic [BUFFER_BYTES-1:0]        byte_selected;
  logic [BUFFER_BYTES-1:0][7:0]   byte_in;
  logic [BUFFER_BYTES-1:0][7:0]   buffer;
  logic [BUFFER_BYTES-1:0][7:0]   buffer_next;
  logic [POINTER_BITS:0][BUFFER_BYTES*8-1:0] rotated;
  logic [WORD_BYTES-1:0][7:0]     compact;
  logic                           taken;
  logic [15:0]                    placed_lanes;
  logic [15:0][RANK_BITS-1:0]     placed_rank;

  assign pair_read = WIDE && mode;
  assign read_bytes = pair_read ? LEVEL_BITS'(8) : LEVEL_BITS'(4);

  // Own lanes from the slot map
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      owned_slots[index] = slot_map[4 * index + 3] && (slot_map[4 * index +: 2] == CHANNEL);
    end

    for (int lane = 0; lane < 16; lane++) begin
      own_lanes_next[lane] = mode ? owned_slots[lane % 2] : owned_slots[lane % 8];
    end
  end

  // Rank of each own lane in a full payload word
  function automatic logic [15:0][RANK_BITS-1:0] ranks_of(logic [15:0] lane_mask);
    logic [4:0] below;

    below = '0;

    for (int lane = 0; lane < 16; lane++) begin
      ranks_of[lane] = RANK_BITS'(below);
      below = below + 5'(lane_mask[lane]);
    end
  endfunction

  function automatic logic [4:0] count_of(logic [15:0] lane_mask);
    count_of = '0;

    for (int lane = 0; lane < 16; lane++) begin
      count_of = count_of + 5'(lane_mask[lane]);
    end
  endfunction

  assign base_rank_next = ranks_of(own_lanes);
  assign base_count_next = count_of(own_lanes);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_lanes <= '0;
      base_rank <= '0;
      base_count <= '0;
    end else begin
      own_lanes <= own_lanes_next;
      base_rank <= base_rank_next;
      base_count <= base_count_next;
    end
  end

  // Data lanes of the next word
  // The justification control is nonzero only in the frames of this
  // channel's own slots, and PJO1 is the frame slot's lowest lane, whose
  // index equals the slot index in both modes.
  assign njo_taken = word_zero && row_four && (jc == JC_NEGATIVE);
  assign pjo_skipped = word_one && row_four && (jc == JC_POSITIVE);

  always_comb begin
    word_lanes_next = own_lanes;
    word_rank_next = base_rank;
    word_count_next = base_count;

    if (!run || !position_valid) begin
      word_lanes_next = '0;
      word_count_next = '0;
    end else if (word_zero) begin
      word_lanes_next = {njo_taken, 15'd0};
      word_rank_next = '0;
      word_count_next = 5'(njo_taken);
    end else if (pjo_skipped) begin
      word_lanes_next = own_lanes & ~(16'd1 << slot);
      word_count_next = base_count - 5'd1;

      for (int lane = 0; lane < 16; lane++) begin
        if (lane > int'(slot)) begin
          word_rank_next[lane] = base_rank[lane] - RANK_BITS'(1);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_lanes <= '0;
      word_rank <= '0;
      word_count <= '0;
      word_fits <= 1'b0;
    end else begin
      word_lanes <= word_lanes_next;
      word_rank <= word_rank_next;
      word_count <= word_count_next;
      word_fits <= (word_count_next <= 5'(WORD_BYTES));
    end
  end

  // Serve decision and read request
  // Both sides of each choice are compared at once, so the serve decision
  // and the read request settle after one compare and two selects.
  assign fits_level = LEVEL_BITS'(word_count) <= level;
  assign fits_with_read = LEVEL_BITS'(word_count) <= level + read_bytes;
  assign take = run && started && word_fits && (read_valid ? fits_with_read : fits_level);
  assign underflow = run && started && !take;
  assign consumed = take ? LEVEL_BITS'(word_count) : '0;

  assign room_now = credit <= LEVEL_BITS'(BUFFER_BYTES) - read_bytes;
  assign room_after_take = credit - LEVEL_BITS'(word_count) <= LEVEL_BITS'(BUFFER_BYTES) - read_bytes;
  assign room = take ? room_after_take : room_now;
  assign read_request = run && room && store_has_data;

  // Buffer levels and pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      credit <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else if (!run) begin
      level <= '0;
      credit <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      level <= level + (read_valid ? read_bytes : '0) - consumed;
      credit <= credit + (read_request ? read_bytes : '0) - consumed;
      read_pointer <= read_pointer + POINTER_BITS'(consumed);

      if (read_valid) begin
        write_pointer <= write_pointer + POINTER_BITS'(read_bytes);
      end
    end
  end

  // Buffer write
  // A pair read fills an aligned group of eight bytes, the lower store's
  // word first, and a single read an aligned group of four.
  always_comb begin
    for (int index = 0; index < BUFFER_BYTES; index++) begin
      if (pair_read) begin
        byte_selected[index] = write_pointer[POINTER_BITS-1:3] == (POINTER_BITS - 3)'(index / 8);
      end else begin
        byte_selected[index] = write_pointer[POINTER_BITS-1:2] == (POINTER_BITS - 2)'(index / 4);
      end

      if (pair_read && (index % 8 >= 4)) begin
        byte_in[index] = upper_data[31 - 8 * (index % 4) -: 8];
      end else begin
        byte_in[index] = lower_data[31 - 8 * (index % 4) -: 8];
      end

      if (read_valid && byte_selected[index]) begin
        buffer_next[index] = byte_in[index];
      end else begin
        buffer_next[index] = buffer[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    buffer <= buffer_next;
  end

  // Rotation to the byte pointer
  // Taken from the buffer's next value, so a captured read is usable at once.
  // With two reads in flight, a buffer of four reads then covers any byte
  // alignment at the full read rate.
  assign rotated[0] = buffer_next;

  for (genvar stage = 0; stage < POINTER_BITS; stage++) begin : gen_rotate
    localparam int STEP_BITS = 8 << (POINTER_BITS - 1 - stage);

    assign rotated[stage+1] = read_pointer[POINTER_BITS-1-stage]
                            ? {rotated[stage][STEP_BITS-1:0], rotated[stage][8*BUFFER_BYTES-1:STEP_BITS]}
                            : rotated[stage];
  end

  // Compact bytes and their placement
  always_ff @(posedge clk) begin
    compact <= rotated[POINTER_BITS][8*WORD_BYTES-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      placed_lanes <= '0;
      placed_rank <= '0;
    end else begin
      taken <= take;
      placed_lanes <= word_lanes;
      placed_rank <= word_rank;
    end
  end

  // Data lanes
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (taken && placed_lanes[lane]) begin
        lanes[127 - 8 * lane -: 8] = compact[placed_rank[lane]];
      end else begin
        lanes[127 - 8 * lane -: 8] = 8'h00;
      end
    end
  end

endmodule
