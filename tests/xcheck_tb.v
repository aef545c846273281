// No unknown control or data output after both resets, four-state
`timescale 1ps/1ps

module xcheck_tb;

  localparam integer SYS_HALF = 6000;
  localparam integer A_HALF = 6000;
  localparam integer B_HALF = 24000;
  localparam integer FRAME_CYCLES = 956;
  localparam integer DRIVE_DELAY = 1000;
  localparam bit CHECK_HRESP = 1'b0;

  // Outputs must be known from this many sys_clk cycles after both resets rise
  parameter integer SETTLE_CYCLES = 32;

  localparam [31:0] SLOT_MAP_10G = 32'hBBAA_9988;
  localparam [31:0] SLOT_MAP_2G5 = 32'h0000_00A8;

  // Pins
  reg          sys_clk;
  reg          sys_rst_n;
  reg          ho_clk_a;
  reg          ho_clk_b;
  reg          ho_rst_n;
  reg  [127:0] lo_tx_data = 128'd0;
  reg  [3:0]   lo_tx_valid = 4'd0;
  wire [127:0] lo_rx_data;
  wire [3:0]   lo_rx_valid;
  wire         ho_tx_fs;
  wire [7:0]   ho_tx_mfas;
  wire [127:0] ho_tx_data;
  wire [127:0] ho_rx_data;
  wire         ho_rx_fs;
  wire [7:0]   ho_rx_mfas;
  reg          ahb_hsel;
  reg  [11:0]  ahb_haddr;
  reg  [1:0]   ahb_htrans;
  reg          ahb_hwrite;
  reg  [2:0]   ahb_hsize;
  reg  [2:0]   ahb_hburst;
  reg  [3:0]   ahb_hprot;
  reg  [31:0]  ahb_hwdata;
  wire         ahb_hready;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  reg          scan_clk;
  reg          scan_en;
  reg          scan_mode;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;

  odtu_slice dut (
    .sys_clk       (sys_clk),
    .sys_rst_n     (sys_rst_n),
    .lo_tx_data    (lo_tx_data),
    .lo_tx_valid   (lo_tx_valid),
    .lo_rx_data    (lo_rx_data),
    .lo_rx_valid   (lo_rx_valid),
    .ho_clk_a      (ho_clk_a),
    .ho_clk_b      (ho_clk_b),
    .ho_rst_n      (ho_rst_n),
    .ho_tx_fs      (ho_tx_fs),
    .ho_tx_mfas    (ho_tx_mfas),
    .ho_tx_data    (ho_tx_data),
    .ho_rx_data    (ho_rx_data),
    .ho_rx_fs      (ho_rx_fs),
    .ho_rx_mfas    (ho_rx_mfas),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  assign ahb_hready = ahb_hreadyout;

  integer errors = 0;
  integer x_reports = 0;
  integer checks = 0;
  reg     software_mode = 1'b0;
  reg     armed = 1'b0;
  string  step = "reset";

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      $display("ERROR %0.0f ps [%s] %s", $realtime, step, message);
      if (errors >= 100) begin
        $display("ERROR stopped after 100 errors");
        $display("XCHECK FAIL");
        $finish;
      end
    end
  endtask

  // Clocks
  initial begin
    sys_clk = 1'b0;
    #3137;
    forever begin
      #SYS_HALF;
      sys_clk = ~sys_clk;
    end
  end

  initial begin
    ho_clk_a = 1'b0;
    forever begin
      #A_HALF;
      ho_clk_a = ~ho_clk_a;
    end
  end

  initial begin
    ho_clk_b = 1'b0;
    #5123;
    forever begin
      #B_HALF;
      ho_clk_b = ~ho_clk_b;
    end
  end

  // Framers, one free-running on each HO clock
  reg  [9:0]  frame_cycle_a = 10'd0;
  reg  [9:0]  frame_cycle_b = 10'd0;
  reg         fs_a = 1'b0;
  reg         fs_b = 1'b0;
  reg  [7:0]  mfas_a = 8'd0;
  reg  [7:0]  mfas_b = 8'd0;
  reg  [7:0]  fs_delay_a = 8'd0;
  reg  [7:0]  fs_delay_b = 8'd0;
  reg  [63:0] mfas_delay_a = 64'd0;
  reg  [63:0] mfas_delay_b = 64'd0;

  always @(posedge ho_clk_a) begin
    frame_cycle_a <= (frame_cycle_a == FRAME_CYCLES - 1) ? 10'd0 : frame_cycle_a + 10'd1;
    fs_a <= (frame_cycle_a == FRAME_CYCLES - 1);
    if (fs_a)
      mfas_a <= mfas_a + 8'd1;
    fs_delay_a <= {fs_delay_a[6:0], fs_a};
    mfas_delay_a <= {mfas_delay_a[55:0], mfas_a};
  end

  always @(posedge ho_clk_b) begin
    frame_cycle_b <= (frame_cycle_b == FRAME_CYCLES - 1) ? 10'd0 : frame_cycle_b + 10'd1;
    fs_b <= (frame_cycle_b == FRAME_CYCLES - 1);
    if (fs_b)
      mfas_b <= mfas_b + 8'd1;
    fs_delay_b <= {fs_delay_b[6:0], fs_b};
    mfas_delay_b <= {mfas_delay_b[55:0], mfas_b};
  end

  assign #DRIVE_DELAY ho_tx_fs = software_mode ? fs_b : fs_a;
  assign #DRIVE_DELAY ho_tx_mfas = software_mode ? mfas_b : mfas_a;
  assign #DRIVE_DELAY ho_rx_fs = software_mode ? fs_delay_b[7] : fs_delay_a[7];
  assign #DRIVE_DELAY ho_rx_mfas = software_mode ? mfas_delay_b[63:56] : mfas_delay_a[63:56];
  assign #DRIVE_DELAY ho_rx_data = ho_tx_data;

  // LO transmit traffic
  reg [23:0] lo_count = 24'd0;

  always @(posedge sys_clk) begin
    lo_count <= lo_count + 24'd1;
    lo_tx_valid <= #DRIVE_DELAY {4{lo_count[0]}};
    lo_tx_data <= #DRIVE_DELAY {8'd3, lo_count, 8'd2, lo_count, 8'd1, lo_count, 8'd0, lo_count};
  end

  // Output checks
  // A check runs after every change of a watched output, once the time step
  // has settled, and at every falling sys_clk edge.
  wire [261:0] watched = {lo_rx_valid, ahb_hreadyout, ahb_hresp, ho_tx_data, lo_rx_data};

  function automatic string unknown_bits(input [127:0] value, input integer width);
    integer bit_index;
    integer shown;
    begin
      unknown_bits = "";
      shown = 0;
      for (bit_index = width - 1; bit_index >= 0; bit_index = bit_index - 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          if (shown < 8)
            unknown_bits = {unknown_bits, $sformatf(" %0d", bit_index)};
          shown = shown + 1;
        end
      end
      if (shown > 8)
        unknown_bits = {unknown_bits, $sformatf(" and %0d more", shown - 8)};
    end
  endfunction

  task automatic report_unknown(input string name, input [127:0] value, input integer width);
    begin
      if (^value === 1'bx) begin
        x_reports = x_reports + 1;
        fail($sformatf("%s unknown in bits%s", name, unknown_bits(value, width)));
      end
    end
  endtask

  task automatic check_outputs;
    begin
      checks = checks + 1;
      report_unknown("lo_rx_valid", {124'd0, lo_rx_valid}, 4);
      report_unknown("ahb_hreadyout", {127'd0, ahb_hreadyout}, 1);
      report_unknown("ahb_hresp", {127'd0, ahb_hresp}, 1);
      report_unknown("ho_tx_data", ho_tx_data, 128);
      report_unknown("lo_rx_data", lo_rx_data, 128);
    end
  endtask

  always @(watched) begin
    #1;
    if (armed)
      check_outputs;
  end

  always @(negedge sys_clk) begin
    if (armed)
      check_outputs;
  end

  // Activity seen while checking
  integer rx_words = 0;
  integer tx_busy_cycles = 0;

  always @(negedge sys_clk) begin
    if (armed)
      rx_words = rx_words + (lo_rx_valid[0] === 1'b1) + (lo_rx_valid[1] === 1'b1) + (lo_rx_valid[2] === 1'b1) + (lo_rx_valid[3] === 1'b1);
  end

  always @(negedge ho_clk_a or negedge ho_clk_b) begin
    if (armed && ho_tx_data !== 128'd0)
      tx_busy_cycles = tx_busy_cycles + 1;
  end

  // AHB master
  `include "ahb_driver.vh"

  // Read data of every mapped register must be known too
  task automatic read_all_registers;
    reg [31:0] data;
    integer    channel;
    integer    kind;
    begin
      for (kind = 0; kind < 6; kind = kind + 1) begin
        ahb_read(4 * kind, data);
        if (^data === 1'bx)
          fail($sformatf("register 0x%03h reads %b", 4 * kind, data));
      end
      for (channel = 0; channel < 4; channel = channel + 1) begin
        for (kind = 0; kind < 7; kind = kind + 1) begin
          ahb_read(12'h100 + 32 * channel + 4 * kind, data);
          if (^data === 1'bx)
            fail($sformatf("register 0x%03h reads %b", 12'h100 + 32 * channel + 4 * kind, data));
        end
      end
    end
  endtask

  task automatic wait_leg_on(input mode);
    reg [31:0] status;
    integer    reads;
    begin
      reads = 0;
      ahb_read(ADDR_STATUS, status);
      while ((status[mode] !== 1'b1 || status[!mode] !== 1'b0) && reads < 1000) begin
        reads = reads + 1;
        ahb_read(ADDR_STATUS, status);
      end
      if (status[mode] !== 1'b1 || status[!mode] !== 1'b0)
        fail($sformatf("leg %s not on alone, STATUS 0x%08h", mode ? "B" : "A", status));
    end
  endtask

  task automatic wait_sys(input integer cycles);
    begin
      repeat (cycles) @(posedge sys_clk);
    end
  endtask

  // Run
  initial begin
    sys_rst_n = 1'b0;
    ho_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 32'd0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;

    wait_sys(20);
    #1500;
    sys_rst_n = 1'b1;
    ho_rst_n = 1'b1;

    wait_sys(SETTLE_CYCLES);
    #1;
    step = "idle after reset";
    armed = 1'b1;
    check_outputs;
    wait_sys(400);

    step = "register reads";
    read_all_registers;

    step = "10G traffic";
    wait_leg_on(1'b0);
    ahb_write(ADDR_CONTROL, control_word(1'b0, 4'hF));
    ahb_write(ADDR_SLOT_MAP, SLOT_MAP_10G);
    ahb_write(ADDR_CONTROL, control_word(1'b0, 4'h0));
    wait_sys(3 * FRAME_CYCLES);
    read_all_registers;

    step = "2.5G traffic";
    ahb_write(ADDR_CONTROL, control_word(1'b0, 4'hF));
    ahb_write(ADDR_CONTROL, control_word(1'b1, 4'hF));
    software_mode = 1'b1;
    ahb_write(ADDR_SLOT_MAP, SLOT_MAP_2G5);
    wait_leg_on(1'b1);
    ahb_write(ADDR_CONTROL, control_word(1'b1, 4'h0));
    wait_sys(2 * 4 * FRAME_CYCLES);
    read_all_registers;

    $display("XCHECK checked %0d times from %0d sys_clk cycles after reset, %0d unknown outputs, %0d errors", checks, SETTLE_CYCLES, x_reports, errors);
    $display("XCHECK activity %0d words on lo_rx_data, %0d samples of ho_tx_data not zero", rx_words, tx_busy_cycles);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // Simulated time limit
  initial begin
    #(2.0e9);
    $display("ERROR simulated time limit reached in step %s", step);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
