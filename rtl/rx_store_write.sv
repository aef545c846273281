// HO side of one receive store. A packed word is written when the store is
// not full and its gang partner can take its half too, else it is dropped and
// reported as an overflow at most once every four cycles.
module rx_store_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        word_valid,
  input  logic [31:0] word,
  input  logic        blocked,
  input  logic [9:0]  read_pointer_gray,
  output logic        full,
  output logic [9:0]  write_pointer_gray,
  output logic        ram_write_enable,
  output logic [8:0]  ram_write_address,
  output logic [31:0] ram_write_data,
  output logic        overflow
);

  logic [9:0] read_pointer_synced;
  logic [9:0] write_pointer;
  logic [9:0] write_pointer_gray_next;
  logic [9:0] written_pointer_gray;
  logic       accept;
  logic       drop;
  logic [1:0] overflow_holdoff;

  sync_2ff #(
    .WIDTH (10)
  ) read_pointer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (read_pointer_gray),
    .sync_out (read_pointer_synced)
  );

  assign write_pointer_gray_next = write_pointer ^ (write_pointer >> 1);
  assign full = write_pointer_gray_next == {~read_pointer_synced[9:8], read_pointer_synced[7:0]};

  assign accept = run && word_valid && !full && !blocked;
  assign drop = run && word_valid && (full || blocked);

  // Registered store write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      ram_write_enable <= 1'b0;
      ram_write_address <= '0;
    end else begin
      ram_write_enable <= accept;
      ram_write_address <= write_pointer[8:0];
      if (accept) begin
        write_pointer <= write_pointer + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_write_data <= word;
  end

  // The macro takes the registered write on the next edge and writes after
  // the falling edge, so the pointer reaches the read side a cycle later
  // still. With the slow 2.5G HO clock the read side could otherwise read the
  // word before it is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_pointer_gray <= '0;
      write_pointer_gray <= '0;
    end else begin
      written_pointer_gray <= write_pointer_gray_next;
      write_pointer_gray <= written_pointer_gray;
    end
  end

  // Overflow pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      overflow_holdoff <= '0;
    end else if (drop && overflow_holdoff == 2'd0) begin
      overflow <= 1'b1;
      overflow_holdoff <= 2'd3;
    end else begin
      overflow <= 1'b0;
      if (overflow_holdoff != 2'd0) begin
        overflow_holdoff <= overflow_holdoff - 2'd1;
      end
    end
  end

endmodule
