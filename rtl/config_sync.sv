// Carries CONTROL, SLOT_MAP and TX_THRESHOLD to the HO domain as one word.
// While no request is out, the sys side loads a changed word into a transfer
// register and toggles the request. The compare is registered, so a change
// is loaded one cycle after it is seen. The HO side captures the held word when
// the request toggle reaches it and returns the toggle as the acknowledge.
// A change made while a request is out goes with the next request.
module config_sync #(
  parameter int CHANNELS = 4
) (
  input  logic                sys_clk,
  input  logic                sys_rst_n,
  input  logic                ho_clk,
  input  logic                ho_rst_n,
  input  logic                sys_mode,
  input  logic [CHANNELS-1:0] sys_enable,
  input  logic [31:0]         sys_slot_map,
  input  logic [12:0]         sys_low,
  input  logic [12:0]         sys_high,
  output logic [CHANNELS-1:0] sys_active,
  output logic                ho_mode,
  output logic [CHANNELS-1:0] ho_active,
  output logic [31:0]         ho_slot_map,
  output logic [12:0]         ho_low,
  output logic [12:0]         ho_high
);

  localparam int WIDTH = 1 + CHANNELS + 32 + 13 + 13;
  localparam logic [WIDTH-1:0] RESET_VALUE = {1'b0, {CHANNELS{1'b0}}, 32'd0, 13'd256, 13'd768};

  logic [CHANNELS-1:0] usable;
  logic [WIDTH-1:0]    source;
  logic [WIDTH-1:0]    transfer;
  logic                changed;
  logic                sys_request;
  logic                sys_acknowledge;
  logic                ho_request;
  logic                ho_acknowledge;
  logic [WIDTH-1:0]    ho_config;

  // Only even channels are usable in 2.5G mode
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_usable
    assign usable[channel] = ~sys_mode | (channel % 2 == 0);
  end

  assign sys_active = sys_enable & usable;

  assign source = {sys_mode, sys_active, sys_slot_map, sys_low, sys_high};

  // Request side
  sync_2ff u_acknowledge_sync (
    .clk      (sys_clk),
    .rst_n    (sys_rst_n),
    .async_in (ho_acknowledge),
    .sync_out (sys_acknowledge)
  );

  // The 63-bit compare and the load enable of the transfer register each get
  // a cycle, as the register sources and the transfer register sit far
  // apart. The compare is stale in the cycle after a load, when the
  // outstanding request holds the load off.
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      changed <= 1'b0;
    end else begin
      changed <= source != transfer;
    end
  end

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      transfer <= RESET_VALUE;
      sys_request <= 1'b0;
    end else if (sys_acknowledge == sys_request && changed) begin
      transfer <= source;
      sys_request <= ~sys_request;
    end
  end

  // Capture side
  sync_2ff u_request_sync (
    .clk      (ho_clk),
    .rst_n    (ho_rst_n),
    .async_in (sys_request),
    .sync_out (ho_request)
  );

  always_ff @(posedge ho_clk or negedge ho_rst_n) begin
    if (!ho_rst_n) begin
      ho_acknowledge <= 1'b0;
      ho_config <= RESET_VALUE;
    end else if (ho_request != ho_acknowledge) begin
      ho_acknowledge <= ho_request;
      ho_config <= transfer;
    end
  end

  assign {ho_mode, ho_active, ho_slot_map, ho_low, ho_high} = ho_config;

endmodule
