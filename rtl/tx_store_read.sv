// Read side of one transmit store. Each read the channel requests is
// registered as the SRAM address and enable, and its data is captured two
// edges later. The write pointer arrives in Gray code through a synchronizer.
// The read pointer goes back only once its read has been captured, so the
// writer can't reuse an address that is still being read.
module tx_store_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [9:0]  write_pointer_gray,
  output logic [9:0]  read_pointer_gray,
  input  logic        read_request,
  output logic        has_data,
  output logic [9:0]  fill,
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  output logic        captured_valid,
  output logic [31:0] captured_data
);

  logic [9:0] write_gray_synced;
  logic [9:0] write_binary;
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic [9:0] read_pointer_next;
  logic [9:0] issued_gray;
  logic       read_pending;

  // Write pointer from the sys side
  sync_2ff #(
    .WIDTH (10)
  ) u_write_pointer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (write_pointer_gray),
    .sync_out (write_gray_synced)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      write_binary[i] = ^(write_gray_synced >> i);
    end
  end

  assign read_pointer_next = read_pointer + 10'd1;

  // Read pointer, SRAM address and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_enable <= 1'b0;
      read_address <= '0;
      has_data <= 1'b0;
      fill <= '0;
    end else begin
      write_pointer <= write_binary;
      read_enable <= read_request;
      fill <= run ? (write_pointer - read_pointer) : 10'd0;

      if (read_request) begin
        read_pointer <= read_pointer_next;
        read_address <= read_pointer[8:0];
      end

      if (read_request) begin
        has_data <= run && (read_pointer_next != write_pointer);
      end else begin
        has_data <= run && (read_pointer != write_pointer);
      end
    end
  end

  // Read capture
  // Fed by the SRAM alone, whose data follows the falling edge.
  always_ff @(posedge clk) begin
    captured_data <= read_data;
  end

  // Capture valid and released read pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      captured_valid <= 1'b0;
      issued_gray <= '0;
      read_pointer_gray <= '0;
    end else begin
      read_pending <= read_enable;
      captured_valid <= read_pending;
      issued_gray <= read_pointer ^ (read_pointer >> 1);
      read_pointer_gray <= issued_gray;
    end
  end

endmodule
