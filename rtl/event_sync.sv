// Carries single-cycle events to another clock as a toggle. Events must be
// at least three destination cycles apart. After a destination reset the
// output stays quiet until the synchronizer holds the source's toggle. The
// source toggle must be reset only while the destination is in reset too.
module event_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_event,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_event
);

  logic       src_toggle;
  logic       dst_toggle;
  logic       dst_toggle_seen;
  logic [2:0] dst_primed;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_toggle <= 1'b0;
    end else if (src_event) begin
      src_toggle <= ~src_toggle;
    end
  end

  sync_2ff sync (
    .clk      (dst_clk),
    .rst_n    (dst_rst_n),
    .async_in (src_toggle),
    .sync_out (dst_toggle)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_toggle_seen <= 1'b0;
      dst_primed <= '0;
    end else begin
      dst_toggle_seen <= dst_toggle;
      dst_primed <= {dst_primed[1:0], 1'b1};
    end
  end

  assign dst_event = dst_primed[2] & (dst_toggle ^ dst_toggle_seen);

endmodule
