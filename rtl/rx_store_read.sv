// Sys side of one receive store. A word is read whenever the store holds one,
// captured beside the macro and then registered onto the LO pins, so one word
// leaves per cycle. In 2.5G mode both stores of a gang are read at the same
// address at most every other cycle. The lower store sends its own word and
// then the upper store's word, which the upper store holds in its output
// register while its own valid stays low.
module rx_store_read #(
  parameter bit UPPER = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        gang,
  input  logic [9:0]  write_pointer_gray,
  output logic [9:0]  read_pointer_gray,
  output logic        ready,
  input  logic        partner_ready,
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  input  logic [31:0] partner_word,
  output logic [31:0] word,
  output logic        word_valid
);

  logic [9:0]  write_pointer_synced;
  logic [9:0]  read_pointer;
  logic [9:0]  read_pointer_next;
  logic        read_pending;
  logic        capture_valid;
  logic [31:0] capture_data;
  logic        odd_pending;

  sync_2ff #(
    .WIDTH (10)
  ) write_pointer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (write_pointer_gray),
    .sync_out (write_pointer_synced)
  );

  assign ready = run && read_pointer_gray != write_pointer_synced;

  // Both stores of a gang take the same decision, as neither reads while
  // the other is not ready
  assign read_enable = gang ? ready && partner_ready && !read_pending : ready;

  assign read_address = read_pointer[8:0];
  assign read_pointer_next = read_pointer + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (read_enable) begin
        read_pointer <= read_pointer_next;
        read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      read_pending <= read_enable;
      capture_valid <= read_pending;
    end
  end

  // The macro's read data arrives after the falling edge, so nothing but this
  // register may follow it
  always_ff @(posedge clk) begin
    capture_data <= read_data;
  end

  // LO pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_pending <= 1'b0;
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      odd_pending <= !UPPER && gang && run && capture_valid;
      word_valid <= run && !(UPPER && gang) && (capture_valid || odd_pending);
      if (capture_valid) begin
        word <= capture_data;
      end else if (odd_pending) begin
        word <= partner_word;
      end
    end
  end

endmodule
