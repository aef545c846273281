// Merges the channels' data lanes into the HO word and inserts the
// justification control of the frame's slot in lane 15 of word 0 in rows 1
// to 3. Each channel drives only its own data lanes, which in word 0 are at
// most NJO, so the rest of word 0 stays zero.
module tx_assemble #(
  parameter int CHANNELS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        control_word,
  input  logic [CHANNELS-1:0][127:0]  channel_lanes,
  input  logic [CHANNELS-1:0][1:0]    channel_jc,
  output logic [127:0]                data
);

  logic [1:0]   control_delay;
  logic [127:0] merged;
  logic [1:0]   jc;
  logic [7:0]   control_byte;

  // Control word flag, aligned with the channels' lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_delay <= '0;
    end else begin
      control_delay <= {control_delay[0], control_word};
    end
  end

  // Merge
  always_comb begin
    merged = '0;
    jc = '0;

    for (int channel = 0; channel < CHANNELS; channel++) begin
      merged = merged | channel_lanes[channel];
      jc = jc | channel_jc[channel];
    end
  end

  assign control_byte = control_delay[1] ? {6'd0, jc} : 8'h00;

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
    end else begin
      data <= merged | {120'd0, control_byte};
    end
  end

endmodule
