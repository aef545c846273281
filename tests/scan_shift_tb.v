// Scan shift of the stitched odtu_slice netlist: random bits through all eight chains
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS = 8;
  localparam integer HISTORY = 65536;
  localparam real PERIOD = 40.0;
  localparam integer SHOWN_ERRORS = 4;

  reg                scan_clk = 1'b0;
  reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_out;

  wire [127:0] lo_rx_data;
  wire [3:0]   lo_rx_valid;
  wire [127:0] ho_tx_data;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  // Shift mode
  // scan_mode and scan_en high, both resets high, the functional clocks
  // held low, every functional input held at 0.
  odtu_slice dut (
    .sys_clk       (1'b0),
    .sys_rst_n     (1'b1),
    .lo_tx_data    (128'd0),
    .lo_tx_valid   (4'd0),
    .lo_rx_data    (lo_rx_data),
    .lo_rx_valid   (lo_rx_valid),
    .ho_clk_a      (1'b0),
    .ho_clk_b      (1'b0),
    .ho_rst_n      (1'b1),
    .ho_tx_fs      (1'b0),
    .ho_tx_mfas    (8'd0),
    .ho_tx_data    (ho_tx_data),
    .ho_rx_data    (128'd0),
    .ho_rx_fs      (1'b0),
    .ho_rx_mfas    (8'd0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (scan_clk),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2.0) scan_clk = ~scan_clk;

  integer length [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  reg [CHAINS-1:0] shifted [0:HISTORY-1];

  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer seed;
  integer value;
  integer total_errors;
  reg     settings_ok;
  reg     [CHAINS-1:0] bits;
  string  name;

  initial begin
    settings_ok = 1'b1;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("ERROR no length for chain %0d", chain);
        settings_ok = 1'b0;
        value = 1;
      end
      length[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      checked[chain] = 0;
      errors[chain] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // The first pass flushes the unknown contents, the next two are checked
    cycles = 3 * longest + 64;
    if (cycles > HISTORY) begin
      $display("ERROR %0d cycles exceed the history of %0d", cycles, HISTORY);
      settings_ok = 1'b0;
    end
    if (!settings_ok) begin
      $display("SCAN FAIL");
      $finish;
    end
    $display("NOTE %0d shift cycles at %0.1f ns, seed %0d, longest chain %0d", cycles, PERIOD, seed, longest);

    // Shift
    // At each falling edge scan_out is compared first, then the next bit goes
    // onto scan_in for the following rising edge. The bit taken at a rising
    // edge reaches scan_out in the cycle that ends length rising edges later.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge scan_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== shifted[cycle - length[chain]][chain]) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= SHOWN_ERRORS) begin
              $display("ERROR chain %0d cycle %0d scan_out %b, %b expected", chain, cycle,
                       scan_out[chain], shifted[cycle - length[chain]][chain]);
            end
          end
        end
      end
      bits = $random(seed);
      shifted[cycle] = bits;
      scan_in = bits;
    end

    // Summary
    total_errors = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("CHAIN %0d length %0d checked %0d errors %0d", chain, length[chain], checked[chain],
               errors[chain]);
      total_errors = total_errors + errors[chain];
    end
    if (total_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
