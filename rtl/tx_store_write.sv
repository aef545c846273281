// Write side of one transmit store. The channel's LO word is registered at
// the pins and written when the channel is active, the store is open and not
// full, else it is dropped. In 2.5G mode both stores of a pair take the same
// words and alternate, even words to the lower store, and each sees the
// other's full and open so that both make the same decision for every word.
module tx_store_write #(
  parameter bit UPPER = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ganged,
  input  logic        active,
  input  logic        store_open,
  input  logic        partner_open,
  input  logic        partner_full,
  input  logic        pin_valid,
  input  logic [31:0] pin_data,
  input  logic [9:0]  read_pointer_gray,
  output logic [9:0]  write_pointer_gray,
  output logic        full,
  output logic        drop,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data
);

  logic        word_valid;
  logic [31:0] word_data;
  logic [9:0]  read_gray_synced;
  logic [9:0]  write_pointer;
  logic [9:0]  write_pointer_next;
  logic        upper_turn;
  logic        target_full;
  logic        target_open;
  logic        accept;

  // Pin registers
  // Kept out of the store reset, so that the words of an active channel
  // offered during its channel reset are still seen and counted as drops.
  always_ff @(posedge clk) begin
    word_valid <= pin_valid && active;
    word_data <= pin_data;
  end

  // Read pointer from the HO side
  sync_2ff #(
    .WIDTH (10)
  ) u_read_pointer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (read_pointer_gray),
    .sync_out (read_gray_synced)
  );

  assign full = write_pointer_gray == {~read_gray_synced[9:8], read_gray_synced[7:0]};

  // Accept decision
  assign target_full = (ganged && (upper_turn != UPPER)) ? partner_full : full;
  assign target_open = ganged ? (store_open && partner_open) : store_open;
  assign accept = word_valid && active && target_open && !target_full;
  assign write_enable = accept && (!ganged || (upper_turn == UPPER));
  assign drop = word_valid && active && !accept;

  assign write_address = write_pointer[8:0];
  assign write_data = word_data;

  // Write pointer
  assign write_pointer_next = write_pointer + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      upper_turn <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end

      if (ganged && accept) begin
        upper_turn <= !upper_turn;
      end
    end
  end

endmodule
