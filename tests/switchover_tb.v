// HO clock switchover and single-domain reset bench, four-state, on the HO clock root and netlist clock pins
`timescale 1ps/1ps

`ifndef HO_ROOT
`define HO_ROOT dut.ho_root_clk
`endif

// Routed netlist with its delays at one corner
// The run script writes the probe pins, the clock insertion delays and the
// annotation calls for the netlist it prepared.
`ifdef NETLIST
`include "netlist_probes.vh"
`endif

module switchover_tb;

  localparam integer SYS_HALF = 6000;
  localparam integer A_HALF = 6000;
  localparam integer B_HALF = 24000;
  localparam integer MIN_PHASE = 6000;
  localparam integer FRAME_CYCLES = 956;
  localparam integer DRIVE_DELAY = 1000;
  localparam bit CHECK_HRESP = 1'b1;

  // Bench timing against the block's registers
  // With delays, the bench drives and samples each interface at the mean
  // clock arrival of its domain inside the block, as the port budgets of the
  // mode constraints assume.
`ifdef NETLIST
  localparam integer SYS_INSERTION = `SYS_INSERTION;
  localparam integer HO_INSERTION = `HO_INSERTION;
`else
  localparam integer SYS_INSERTION = 0;
  localparam integer HO_INSERTION = 0;
`endif
  localparam integer HO_DRIVE_DELAY = DRIVE_DELAY + HO_INSERTION;

  localparam [31:0] SLOT_MAP_10G = 32'hBBAA_9988;
  localparam [31:0] SLOT_MAP_2G5 = 32'h0000_00A8;

  // Pins
  reg          sys_clk_pin;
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
    .sys_clk       (sys_clk_pin),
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

`ifdef NETLIST
  initial begin
`include "netlist_annotate.vh"
  end
`endif

  // Bench state
  integer  errors = 0;
  integer  enable_cuts = 0;
  integer  scenario_errors;
  string   scenario = "start";
  reg      software_mode = 1'b0;
  reg      monitor_on = 1'b0;
  integer  steady_limit = 0;

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      $display("ERROR %0.0f ps [%s] %s", $realtime, scenario, message);
      if (errors >= 100) begin
        $display("ERROR stopped after 100 errors");
        $display("SWITCHOVER FAIL");
        $finish;
      end
    end
  endtask

  // Clocks
  reg run_a = 1'b1;
  reg run_b = 1'b1;
  reg stop_level_a = 1'b0;
  reg stop_level_b = 1'b0;

  // sys_clk runs at its nominal half period except in the pause sweeps,
  // which set it a few ps off so that it drifts against the HO clocks.
  integer sys_half = SYS_HALF;

  // Pause of a running HO clock for a gap of any length
  // A requested pause begins at the next edge to the paused level, and the
  // clock resumes with the opposite edge the gap after it, then runs on at
  // its half period.
  reg [1:0] pause_request = 2'b00;
  reg [1:0] pausing = 2'b00;
  reg [1:0] pause_level = 2'b00;
  integer   pause_gap [2];

  initial begin
    sys_clk_pin = 1'b0;
    #3137;
    forever begin
      #(sys_half);
      sys_clk_pin = ~sys_clk_pin;
    end
  end

  // sys_clk of the bench, as the block's registers see it
  // The copy is a transport delay, as the insertion delay is longer than a
  // phase.
  reg  sys_clk_late = 1'b0;
  wire sys_clk;

  always @(sys_clk_pin)
    sys_clk_late <= #(SYS_INSERTION) sys_clk_pin;

  assign sys_clk = (SYS_INSERTION > 0) ? sys_clk_late : sys_clk_pin;

  // A stopped source clock holds its level for whole half periods, so the
  // pins never carry a short phase.
  initial begin
    ho_clk_a = 1'b0;
    forever begin
      #A_HALF;
      if (run_a || ho_clk_a !== stop_level_a)
        ho_clk_a = ~ho_clk_a;
      if (pausing[0]) begin
        pausing[0] = 1'b0;
      end else if (pause_request[0] && ho_clk_a === pause_level[0]) begin
        pause_request[0] = 1'b0;
        pausing[0] = 1'b1;
        #(pause_gap[0] - A_HALF);
      end
    end
  end

  initial begin
    ho_clk_b = 1'b0;
    #5123;
    forever begin
      #B_HALF;
      if (run_b || ho_clk_b !== stop_level_b)
        ho_clk_b = ~ho_clk_b;
      if (pausing[1]) begin
        pausing[1] = 1'b0;
      end else if (pause_request[1] && ho_clk_b === pause_level[1]) begin
        pause_request[1] = 1'b0;
        pausing[1] = 1'b1;
        #(pause_gap[1] - B_HALF);
      end
    end
  end

  task automatic stop_clock(input leg, input level);
    begin
      if (leg == 1'b0) begin
        stop_level_a = level;
        run_a = 1'b0;
        wait (ho_clk_a === level);
      end else begin
        stop_level_b = level;
        run_b = 1'b0;
        wait (ho_clk_b === level);
      end
    end
  endtask

  task automatic start_clock(input leg);
    begin
      if (leg == 1'b0)
        run_a = 1'b1;
      else
        run_b = 1'b1;
    end
  endtask

  // Framers, one free-running on each HO clock
  reg  [9:0] frame_cycle_a = 10'd0;
  reg  [9:0] frame_cycle_b = 10'd0;
  reg        fs_a = 1'b0;
  reg        fs_b = 1'b0;
  reg  [7:0] mfas_a = 8'd0;
  reg  [7:0] mfas_b = 8'd0;
  reg  [7:0] fs_delay_a = 8'd0;
  reg  [7:0] fs_delay_b = 8'd0;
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

  // HO pins follow the framer of the mode that software selected
  assign #HO_DRIVE_DELAY ho_tx_fs = software_mode ? fs_b : fs_a;
  assign #HO_DRIVE_DELAY ho_tx_mfas = software_mode ? mfas_b : mfas_a;
  assign #HO_DRIVE_DELAY ho_rx_fs = software_mode ? fs_delay_b[7] : fs_delay_a[7];
  assign #HO_DRIVE_DELAY ho_rx_mfas = software_mode ? mfas_delay_b[63:56] : mfas_delay_a[63:56];
  assign #DRIVE_DELAY ho_rx_data = ho_tx_data;

  // LO transmit traffic
  reg [23:0] lo_count = 24'd0;

  always @(posedge sys_clk) begin
    lo_count <= lo_count + 24'd1;
    lo_tx_valid <= #DRIVE_DELAY {4{lo_count[0]}};
    lo_tx_data <= #DRIVE_DELAY {8'd3, lo_count, 8'd2, lo_count, 8'd1, lo_count, 8'd0, lo_count};
  end

  integer rx_words = 0;

  always @(negedge sys_clk) begin
    if (lo_rx_valid[0] === 1'b1)
      rx_words = rx_words + 1;
    if (lo_rx_valid[1] === 1'b1)
      rx_words = rx_words + 1;
    if (lo_rx_valid[2] === 1'b1)
      rx_words = rx_words + 1;
    if (lo_rx_valid[3] === 1'b1)
      rx_words = rx_words + 1;
  end

  // HO clock probes
  // The RTL has the root only. The netlist adds an SRAM read clock of a
  // transmit store, an SRAM write clock of a receive store, the flop of the
  // latest clock arrival behind a clock gate and the flop of the latest
  // arrival with no gate on its clock path.
`ifdef NETLIST
  localparam integer PROBES = 5;
  wire [PROBES-1:0] probe_clock = {`PROBE_UNGATED_FLOP, `PROBE_FLOP, `PROBE_RX_SRAM, `PROBE_TX_SRAM, `PROBE_ROOT};
  wire [PROBES-1:0] gate_clock = {`PROBE_UNGATED_FLOP_GATE_CLOCK, `PROBE_FLOP_GATE_CLOCK,
                                  `PROBE_RX_SRAM_GATE_CLOCK, `PROBE_TX_SRAM_GATE_CLOCK, `PROBE_ROOT_GATE_CLOCK};
  wire [PROBES-1:0] gate_enable = {`PROBE_UNGATED_FLOP_GATE_ENABLE, `PROBE_FLOP_GATE_ENABLE,
                                   `PROBE_RX_SRAM_GATE_ENABLE, `PROBE_TX_SRAM_GATE_ENABLE, `PROBE_ROOT_GATE_ENABLE};
  localparam [PROBES-1:0] GATED = {`PROBE_UNGATED_FLOP_GATED, `PROBE_FLOP_GATED, `PROBE_RX_SRAM_GATED,
                                   `PROBE_TX_SRAM_GATED, `PROBE_ROOT_GATED};
`else
  localparam integer PROBES = 1;
  wire [PROBES-1:0] probe_clock = `HO_ROOT;
  wire [PROBES-1:0] gate_clock = 1'b0;
  wire [PROBES-1:0] gate_enable = 1'b1;
  localparam [PROBES-1:0] GATED = 1'b0;
`endif
  wire ho_root = probe_clock[0];

  function automatic string probe_role(input integer index);
    begin
      case (index)
        1: probe_role = "tx_sram";
        2: probe_role = "rx_sram";
        3: probe_role = "flop";
        4: probe_role = "ungated_flop";
        default: probe_role = "root";
      endcase
    end
  endfunction

  function automatic string probe_name(input integer index);
    begin
`ifdef NETLIST
      case (index)
        1: probe_name = {"tx_sram ", `PROBE_TX_SRAM_PIN};
        2: probe_name = {"rx_sram ", `PROBE_RX_SRAM_PIN};
        3: probe_name = {"flop ", `PROBE_FLOP_PIN};
        4: probe_name = {"ungated_flop ", `PROBE_UNGATED_FLOP_PIN};
        default: probe_name = {"root ", `PROBE_ROOT_PIN};
      endcase
`else
      probe_name = "root";
`endif
    end
  endfunction

  function automatic string gate_name(input integer index);
    begin
`ifdef NETLIST
      case (index)
        1: gate_name = `PROBE_TX_SRAM_GATE;
        2: gate_name = `PROBE_RX_SRAM_GATE;
        3: gate_name = `PROBE_FLOP_GATE;
        4: gate_name = `PROBE_UNGATED_FLOP_GATE;
        default: gate_name = `PROBE_ROOT_GATE;
      endcase
`else
      gate_name = "";
`endif
    end
  endfunction

  function automatic integer gate_delay(input integer index);
    begin
`ifdef NETLIST
      case (index)
        1: gate_delay = `PROBE_TX_SRAM_GATE_DELAY;
        2: gate_delay = `PROBE_RX_SRAM_GATE_DELAY;
        3: gate_delay = `PROBE_FLOP_GATE_DELAY;
        4: gate_delay = `PROBE_UNGATED_FLOP_GATE_DELAY;
        default: gate_delay = `PROBE_ROOT_GATE_DELAY;
      endcase
`else
      gate_delay = 0;
`endif
    end
  endfunction

  // Clock gate of each probe
  // The bench keeps its own copy of each gate's latch, open while the gate's
  // clock pin is low, and marks every rising edge at that pin as passed or
  // blocked. The marks are delayed by the insertion from the gate's clock
  // pin to the probe, so that they line up with the probe's own edges.
  realtime last_pass [PROBES];
  realtime previous_pass [PROBES];
  realtime last_block [PROBES];

  initial begin
    for (int index = 0; index < PROBES; index++) begin
      last_pass[index] = -1.0e12;
      previous_pass[index] = -1.0e12;
      last_block[index] = -1.0e12;
    end
  end

  for (genvar index = 0; index < PROBES; index++) begin : gen_gate
    reg     latched = 1'bx;
    integer passes = 0;
    integer blocks = 0;
    integer passes_late = 0;
    integer blocks_late = 0;

    always @(gate_clock[index] or gate_enable[index])
      if (gate_clock[index] === 1'b0)
        latched = gate_enable[index];

    always @(posedge gate_clock[index])
      if (latched === 1'b1)
        passes = passes + 1;
      else if (latched === 1'b0)
        blocks = blocks + 1;

    // Intra-assignment delays keep every mark, as the delay can exceed a phase
    always @(passes)
      passes_late <= #(gate_delay(index)) passes;

    always @(blocks)
      blocks_late <= #(gate_delay(index)) blocks;

    always @(passes_late) begin
      previous_pass[index] = last_pass[index];
      last_pass[index] = $realtime;
    end

    always @(blocks_late)
      last_block[index] = $realtime;
  end

  // A stopped clock at a gated probe is the gate at work when the gate
  // blocked at least one rising edge in the stop and passed none. The
  // margin covers the difference of the rise and fall insertion.
  localparam integer GATE_MARGIN = 2000;

  function automatic bit gated_stop(input integer index, input realtime start);
    begin
      gated_stop = GATED[index] && last_block[index] > start + GATE_MARGIN
                   && (last_pass[index] <= start + GATE_MARGIN
                       || (last_pass[index] >= $realtime - GATE_MARGIN && previous_pass[index] <= start + GATE_MARGIN));
    end
  endfunction

  // Phase statistics per probe, for the scenario and for the whole run
  realtime           last_edge [PROBES];
  reg [PROBES-1:0]   have_last_edge = '0;
  reg [PROBES-1:0]   exempt_next_edge = '0;
  realtime           min_high [PROBES];
  realtime           min_low [PROBES];
  realtime           max_high [PROBES];
  realtime           max_low [PROBES];
  integer            phase_count [PROBES];
  integer            short_count [PROBES];
  realtime           run_min_high [PROBES];
  realtime           run_min_low [PROBES];
  integer            run_short_count [PROBES];
  integer            stop_count [PROBES];
  integer            run_stop_count [PROBES];
  integer            irregular_count [PROBES];
  integer            run_irregular_count [PROBES];
  integer            short_phases = 0;
  integer            irregular_phases = 0;
  integer            interrupted_clocks = 0;
  integer            gated_stops = 0;

  // Phase limit
  // +min_phase=PS sets another limit than the specification's, to tell a
  // short pulse from the cells' duty cycle distortion.
  integer min_phase = MIN_PHASE;

  initial begin
    if ($value$plusargs("min_phase=%d", min_phase))
      $display("NOTE phase limit %0d ps instead of %0d ps", min_phase, MIN_PHASE);
  end

  // Short phases are listed three at a time per probe and scenario and
  // counted apart from the other errors, so that a netlist whose every cycle
  // misses the limit still runs all scenarios.
  localparam integer SHORT_SHOWN = 3;

  // Steady and irregular short phases
  // With fixed cell delays every steady phase of a level repeats to the
  // picosecond, so a short phase equal to the phase of the same level before
  // or after it is the clock path's duty cycle distortion. Any other short
  // phase, a runt or a cut phase, is listed on a line of its own. Both kinds
  // fail the run.
  localparam integer STEADY_TOLERANCE = 10;

  realtime last_phase [2*PROBES];
  realtime pending_phase [2*PROBES];
  realtime pending_time [2*PROBES];
  string   pending_scenario [2*PROBES];
  reg [2*PROBES-1:0] pending = '0;

  function automatic bit same_phase(input realtime first, input realtime second);
    begin
      same_phase = first - second <= STEADY_TOLERANCE && second - first <= STEADY_TOLERANCE;
    end
  endfunction

  task automatic irregular_phase(input integer index, input integer slot);
    begin
      irregular_count[index] = irregular_count[index] + 1;
      run_irregular_count[index] = run_irregular_count[index] + 1;
      irregular_phases = irregular_phases + 1;
      $display("ERROR %0.0f ps [%s] %s phase of %0.0f ps at %s, short outside steady running",
               pending_time[slot], pending_scenario[slot], level_name(slot % 2), pending_phase[slot], probe_name(index));
      pending[slot] = 1'b0;
    end
  endtask

  // Slot 2 * index + 1 holds the high phases of a probe, 2 * index the low.
  task automatic classify_phase(input integer index, input level, input realtime phase);
    integer slot;
    begin
      slot = 2 * index + level;
      if (pending[slot]) begin
        if (same_phase(phase, pending_phase[slot]))
          pending[slot] = 1'b0;
        else
          irregular_phase(index, slot);
      end
      if (phase < min_phase && !same_phase(phase, last_phase[slot])) begin
        pending[slot] = 1'b1;
        pending_phase[slot] = phase;
        pending_time[slot] = $realtime;
        pending_scenario[slot] = scenario;
      end
      last_phase[slot] = phase;
    end
  endtask

  task automatic clear_phase_stats;
    begin
      for (int index = 0; index < PROBES; index++) begin
        min_high[index] = 1.0e12;
        min_low[index] = 1.0e12;
        max_high[index] = 0.0;
        max_low[index] = 0.0;
        phase_count[index] = 0;
        short_count[index] = 0;
        stop_count[index] = 0;
        irregular_count[index] = 0;
      end
    end
  endtask

  initial begin
    for (int index = 0; index < PROBES; index++) begin
      last_edge[index] = 0.0;
      run_min_high[index] = 1.0e12;
      run_min_low[index] = 1.0e12;
      run_short_count[index] = 0;
      run_stop_count[index] = 0;
      run_irregular_count[index] = 0;
      last_phase[2 * index] = 0.0;
      last_phase[2 * index + 1] = 0.0;
    end
  end

  // A phase longer than its source's half period means a lost edge. The
  // cells stretch one phase by the difference of their rise and fall delays,
  // so with delays only a phase of one and a half half periods counts.
  function automatic realtime interrupted_after(input integer half);
    begin
`ifdef NETLIST
      interrupted_after = half * 1.5;
`else
      interrupted_after = half;
`endif
    end
  endfunction

  task automatic probe_edge(input integer index, input value);
    realtime phase;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        fail($sformatf("HO clock %s is %b", probe_name(index), value));
        have_last_edge[index] = 1'b0;
      end else begin
        if (have_last_edge[index]) begin
          phase = $realtime - last_edge[index];
          // Both resets turn the legs off at once, as the HO clock mux section of the
          // interface allows, so the phase they end is reported but not judged.
          if (exempt_next_edge[index]) begin
            $display("NOTE %0.0f ps [%s] %s phase of %0.0f ps at %s ended by both resets", $realtime, scenario, level_name(!value), phase, probe_name(index));
            exempt_next_edge[index] = 1'b0;
          end else begin
            if (phase < min_phase) begin
              short_count[index] = short_count[index] + 1;
              run_short_count[index] = run_short_count[index] + 1;
              short_phases = short_phases + 1;
              if (short_count[index] <= SHORT_SHOWN)
                $display("ERROR %0.0f ps [%s] %s phase of %0.0f ps at %s", $realtime, scenario, level_name(!value), phase, probe_name(index));
            end
            classify_phase(index, !value, phase);
            if (steady_limit > 0 && phase > interrupted_after(steady_limit)) begin
              if (gated_stop(index, last_edge[index])) begin
                stop_count[index] = stop_count[index] + 1;
                run_stop_count[index] = run_stop_count[index] + 1;
                gated_stops = gated_stops + 1;
                $display("NOTE %0.0f ps [%s] %s phase of %0.0f ps at %s, stopped by its gate %s with the enable low",
                         $realtime, scenario, level_name(!value), phase, probe_name(index), gate_name(index));
              end else begin
                interrupted_clocks = interrupted_clocks + 1;
                if (GATED[index])
                  fail($sformatf("%s phase of %0.0f ps at %s, HO clock interrupted while its gate %s was enabled",
                                 level_name(!value), phase, probe_name(index), gate_name(index)));
                else
                  fail($sformatf("%s phase of %0.0f ps at %s, HO clock interrupted", level_name(!value), phase, probe_name(index)));
              end
            end
            if (value) begin
              if (phase < min_low[index])
                min_low[index] = phase;
              if (phase > max_low[index])
                max_low[index] = phase;
              if (phase < run_min_low[index])
                run_min_low[index] = phase;
            end else begin
              if (phase < min_high[index])
                min_high[index] = phase;
              if (phase > max_high[index])
                max_high[index] = phase;
              if (phase < run_min_high[index])
                run_min_high[index] = phase;
            end
            phase_count[index] = phase_count[index] + 1;
          end
        end
        have_last_edge[index] = 1'b1;
      end
      last_edge[index] = $realtime;
    end
  endtask

  for (genvar index = 0; index < PROBES; index++) begin : gen_probe
    always @(probe_clock[index]) begin
      if (monitor_on)
        probe_edge(index, probe_clock[index]);
      else
        last_edge[index] = $realtime;
    end
  end

  task automatic arm_monitor;
    begin
      for (int index = 0; index < PROBES; index++)
        if (probe_clock[index] !== 1'b0 && probe_clock[index] !== 1'b1)
          fail($sformatf("HO clock %s is %b after reset", probe_name(index), probe_clock[index]));
      have_last_edge = '0;
      monitor_on = 1'b1;
    end
  endtask

  task automatic wait_root_edge(input level);
    reg seen;
    begin
      seen = 1'b0;
      fork
        begin
          if (level)
            @(posedge ho_root);
          else
            @(negedge ho_root);
          seen = 1'b1;
        end
        begin
          #(20 * B_HALF);
        end
      join_any
      disable fork;
      if (!seen)
        fail("HO clock root stopped");
    end
  endtask

  // AHB master
  `include "ahb_driver.vh"

  task automatic read_status(output [31:0] status);
    begin
      ahb_read(ADDR_STATUS, status);
      if (status[1:0] === 2'b11)
        fail("STATUS shows both legs on");
    end
  endtask

  // Software sequence
  function automatic [31:0] slot_map(input mode);
    begin
      slot_map = mode ? SLOT_MAP_2G5 : SLOT_MAP_10G;
    end
  endfunction

  realtime leg_on_time;

  task automatic wait_leg_on(input mode, input realtime start);
    reg [31:0] status;
    integer    reads;
    begin
      reads = 0;
      read_status(status);
      while ((status[mode] !== 1'b1 || status[!mode] !== 1'b0) && reads < 1000) begin
        reads = reads + 1;
        read_status(status);
      end
      if (status[mode] !== 1'b1 || status[!mode] !== 1'b0)
        fail($sformatf("leg %s not on alone, STATUS 0x%08h", mode ? "B" : "A", status));
      else
        leg_on_time = $realtime - start;
    end
  endtask

  task automatic switch_mode(input mode);
    realtime start;
    begin
      ahb_write(ADDR_CONTROL, control_word(software_mode, 4'hF));
      start = $realtime;
      ahb_write(ADDR_CONTROL, control_word(mode, 4'hF));
      software_mode = mode;
      ahb_write(ADDR_SLOT_MAP, slot_map(mode));
      wait_leg_on(mode, start);
    end
  endtask

  // Lock within two frames
  // The allowance covers ho_rx_fs coming 8 HO cycles after ho_tx_fs, the pin
  // and lock registers, and the STATUS synchronizer and read.
  realtime lock_time;
  realtime lock_limit;

  task automatic check_lock(input realtime start);
    reg [31:0] status;
    realtime   frame;
    realtime   deadline;
    reg        locked;
    begin
      frame = FRAME_CYCLES * 2.0 * (software_mode ? B_HALF : A_HALF);
      lock_limit = 2.0 * frame + 12.0 * 2.0 * (software_mode ? B_HALF : A_HALF) + 6.0 * 2.0 * SYS_HALF;
      deadline = start + lock_limit;
      lock_time = -1.0;
      locked = 1'b0;
      while ($realtime < deadline) begin
        read_status(status);
        if (status[5:4] === 2'b11) begin
          if (!locked)
            lock_time = $realtime - start;
          locked = 1'b1;
        end else begin
          locked = 1'b0;
        end
      end
      if (!locked)
        fail($sformatf("TX_LOCK and RX_LOCK not both set %0.0f ns after the channel reset, STATUS 0x%08h", lock_limit / 1000.0, status));
    end
  endtask

  task automatic release_channel_reset;
    realtime start;
    begin
      ahb_write(ADDR_CONTROL, control_word(software_mode, 4'h0));
      start = $realtime;
      check_lock(start);
    end
  endtask

  // Scenario names
  function automatic string level_name(input level);
    begin
      if (level)
        level_name = "high";
      else
        level_name = "low";
    end
  endfunction

  function automatic string mode_name(input mode);
    begin
      if (mode)
        mode_name = "2g5";
      else
        mode_name = "10g";
    end
  endfunction

  function automatic string mode_change_name(input mode);
    begin
      if (mode)
        mode_change_name = "10g_to_2g5";
      else
        mode_change_name = "2g5_to_10g";
    end
  endfunction

  // Scenario bookkeeping
  integer scenario_rx_words;
  integer scenario_count = 0;
  integer failed_scenarios = 0;
  integer scenario_short_phases;
  integer scenario_enable_cuts;

  task automatic begin_scenario(input string name);
    begin
      scenario = name;
      scenario_errors = errors;
      scenario_rx_words = rx_words;
      scenario_short_phases = short_phases;
      scenario_enable_cuts = enable_cuts;
      leg_on_time = -1.0;
      lock_time = -1.0;
      clear_phase_stats;
    end
  endtask

  task automatic end_scenario;
    string result;
    string leg_on_text;
    string lock_text;
    begin
      steady_limit = 0;
      scenario_count = scenario_count + 1;
      for (int index = 0; index < PROBES; index++) begin
        if (phase_count[index] == 0)
          fail($sformatf("no HO clock phase measured at %s", probe_name(index)));
        if (short_count[index] > SHORT_SHOWN)
          $display("ERROR [%s] %0d more phases under %0d ps at %s", scenario, short_count[index] - SHORT_SHOWN, min_phase, probe_name(index));
      end
      result = (errors == scenario_errors && short_phases == scenario_short_phases
                && enable_cuts == scenario_enable_cuts) ? "PASS" : "FAIL";
      if (result == "FAIL")
        failed_scenarios = failed_scenarios + 1;
      if (leg_on_time < 0.0)
        leg_on_text = "-";
      else
        leg_on_text = $sformatf("%0.1f ns", leg_on_time / 1000.0);
      if (lock_time < 0.0)
        lock_text = "none";
      else
        lock_text = $sformatf("%0.1f ns", lock_time / 1000.0);
      $display("SCENARIO %-36s %s  min_high %0.0f ps  min_low %0.0f ps  max_high %0.0f ps  max_low %0.0f ps  phases %0d  leg_on %s  lock %s (limit %0.1f ns)  rx_words %0d",
               scenario, result, min_high[0], min_low[0], max_high[0], max_low[0], phase_count[0],
               leg_on_text, lock_text, lock_limit / 1000.0, rx_words - scenario_rx_words);
      if (PROBES > 1)
        for (int index = 0; index < PROBES; index++)
          $display("PROBE %-36s %-12s min_high %0.0f ps  min_low %0.0f ps  max_high %0.0f ps  max_low %0.0f ps  phases %0d  short %0d  irregular %0d  gated_stops %0d",
                   scenario, probe_role(index), min_high[index], min_low[index], max_high[index], max_low[index],
                   phase_count[index], short_count[index], irregular_count[index], stop_count[index]);
    end
  endtask

  task automatic wait_sys(input integer cycles);
    begin
      repeat (cycles) @(posedge sys_clk);
    end
  endtask

  // Scenarios
  task automatic switch_running(input mode);
    begin
      begin_scenario({"switch_", mode_change_name(mode), "_running"});
      switch_mode(mode);
      release_channel_reset;
      end_scenario;
    end
  endtask

  task automatic switch_old_stopped(input mode, input level);
    reg [31:0] status;
    begin
      begin_scenario({"switch_", mode_change_name(mode), "_old_stopped_", level_name(level)});
      stop_clock(!mode, level);
      switch_mode(mode);
      read_status(status);
      if (status[2 + !mode] !== 1'b1)
        fail($sformatf("STATUS 0x%08h does not show the stopped leg dead", status));
      start_clock(!mode);
      wait_sys(40);
      read_status(status);
      if (status[3:2] !== 2'b00)
        fail($sformatf("STATUS 0x%08h shows a dead leg after its clock restarted", status));
      release_channel_reset;
      end_scenario;
    end
  endtask

  // MODE written again during a switch
  task automatic switch_rewritten(input mode, input integer gap);
    realtime start;
    begin
      begin_scenario({"switch_", mode_change_name(mode), "_rewritten_gap_", $sformatf("%0d", gap)});
      ahb_write(ADDR_CONTROL, control_word(software_mode, 4'hF));
      start = $realtime;
      ahb_write(ADDR_CONTROL, control_word(mode, 4'hF));
      wait_sys(gap);
      ahb_write(ADDR_CONTROL, control_word(!mode, 4'hF));
      wait_sys(gap);
      ahb_write(ADDR_CONTROL, control_word(mode, 4'hF));
      software_mode = mode;
      ahb_write(ADDR_SLOT_MAP, slot_map(mode));
      wait_leg_on(mode, start);
      release_channel_reset;
      end_scenario;
    end
  endtask

  // Old clock stops while its leg is being turned off
  task automatic switch_old_stops_during(input mode, input level);
    reg [31:0] status;
    realtime   start;
    begin
      begin_scenario({"switch_", mode_change_name(mode), "_old_stops_", level_name(level), "_during"});
      ahb_write(ADDR_CONTROL, control_word(software_mode, 4'hF));
      start = $realtime;
      ahb_write(ADDR_CONTROL, control_word(mode, 4'hF));
      software_mode = mode;
      stop_clock(!mode, level);
      ahb_write(ADDR_SLOT_MAP, slot_map(mode));
      wait_leg_on(mode, start);
      start_clock(!mode);
      wait_sys(40);
      read_status(status);
      if (status[3:2] !== 2'b00)
        fail($sformatf("STATUS 0x%08h shows a dead leg after its clock restarted", status));
      release_channel_reset;
      end_scenario;
    end
  endtask

  // Selected clock stops, its leg dies, and comes back when the clock restarts
  task automatic selected_clock_pause(input level);
    reg [31:0] status;
    realtime   start;
    begin
      begin_scenario({"selected_clock_pause_", mode_name(software_mode), "_", level_name(level)});
      stop_clock(software_mode, level);
      wait_sys(60);
      read_status(status);
      if (status[3:0] !== (software_mode ? 4'b1000 : 4'b0100))
        fail($sformatf("STATUS 0x%08h with the selected clock stopped, expected its leg dead and off", status));
      start_clock(software_mode);
      start = $realtime;
      wait_leg_on(software_mode, start);
      read_status(status);
      if (status[3:2] !== 2'b00)
        fail($sformatf("STATUS 0x%08h shows a dead leg after its clock restarted", status));
      check_lock(start);
      end_scenario;
    end
  endtask

  // Pause of the selected clock swept across the stop and dead thresholds
  // The gap steps by 1 ns with sys_clk a few ps off its half period, so the
  // restart meets many phases of it. On the RTL an enable cleared after the
  // restarted clock's first rising edge turns off a running clock other than
  // at its falling edge, and is an error. The gap that lost the most edges
  // is run again from framing in lock, which must lock again within two
  // frames. Lines GAP in the log give each gap.
  localparam integer SWEEP_RUN = 1500000;
  localparam integer SWEEP_STEP = 1000;

  integer sys_cycles = 0;
  integer leg_rises [2];

  initial begin
    leg_rises[0] = 0;
    leg_rises[1] = 0;
  end

  always @(posedge sys_clk)
    sys_cycles = sys_cycles + 1;

  always @(posedge ho_clk_a)
    leg_rises[0] = leg_rises[0] + 1;

  always @(posedge ho_clk_b)
    leg_rises[1] = leg_rises[1] + 1;

  // First rising edge at the root after a stop, and the leg clock's rising
  // edges until then. The root follows its leg's pin by the mux's delay.
  reg      watch_root = 1'b0;
  integer  watch_leg = 0;
  integer  root_rise_leg_rises;
  realtime root_rise_time;

  always @(posedge ho_root)
    if (watch_root) begin
      watch_root = 1'b0;
      root_rise_time = $realtime;
      root_rise_leg_rises = leg_rises[watch_leg];
    end

  // The mux's enables and dead flags, on the RTL only
`ifdef NETLIST
  localparam bit MUX_SEEN = 1'b0;
  wire [1:0] mux_enable = 2'b00;
  wire [1:0] mux_dead = 2'b00;
`else
  localparam bit MUX_SEEN = 1'b1;
  wire [1:0] mux_enable = dut.u_ho_clock_mux.leg_enable;
  wire [1:0] mux_dead = dut.u_ho_clock_mux.leg_dead;
`endif
  reg      watch_mux = 1'b0;
  realtime dead_rise_time;
  realtime enable_fall_time;
  realtime enable_rise_time;
  integer  dead_rise_cycle;
  integer  enable_fall_cycle;

  always @(mux_enable or mux_dead)
    if (watch_mux) begin
      if (mux_dead[watch_leg] === 1'b1 && dead_rise_time < 0.0) begin
        dead_rise_time = $realtime;
        dead_rise_cycle = sys_cycles;
      end
      if (mux_enable[watch_leg] === 1'b0 && enable_fall_time < 0.0) begin
        enable_fall_time = $realtime;
        enable_fall_cycle = sys_cycles;
      end
      if (mux_enable[watch_leg] === 1'b1 && enable_fall_time >= 0.0 && enable_rise_time < 0.0)
        enable_rise_time = $realtime;
    end

  localparam integer GAP_RUNNING = 0;
  localparam integer GAP_STOPPED = 1;
  localparam integer GAP_DEAD = 2;
  localparam integer GAP_CUT = 3;

  function automatic string gap_class_name(input integer kind);
    begin
      case (kind)
        GAP_RUNNING: gap_class_name = "running";
        GAP_STOPPED: gap_class_name = "stopped";
        GAP_DEAD: gap_class_name = "dead";
        default: gap_class_name = "cut_after_restart";
      endcase
    end
  endfunction

  // One pause of the selected clock. stop_cycles and dead_cycles count the
  // sys_clk rising edges from the stopped clock's last edge to the enable's
  // clear and to the dead flag's rise, -1 if none came before the next gap.
  task automatic pause_selected(input leg, input level, input integer gap, input integer run,
                                output integer kind, output integer lost, output integer stop_cycles,
                                output integer dead_cycles, output reg dead_after, output realtime restart_time);
    realtime stop_time;
    realtime rise_time;
    string   after_text;
    integer  stop_cycle;
    integer  rises_at_stop;
    reg [31:0] status;
    begin
      pause_gap[leg] = gap;
      pause_level[leg] = level;
      pause_request[leg] = 1'b1;
      wait (pausing[leg] === 1'b1);
      stop_time = $realtime;
      stop_cycle = sys_cycles;
      dead_rise_time = -1.0;
      enable_fall_time = -1.0;
      enable_rise_time = -1.0;
      watch_leg = leg;
      watch_mux = 1'b1;
      #1;
      rises_at_stop = leg_rises[leg];
      watch_root = 1'b1;
      wait (pausing[leg] === 1'b0);
      restart_time = $realtime;
      #(run);
      watch_mux = 1'b0;
      if (watch_root) begin
        watch_root = 1'b0;
        lost = -1;
        fail($sformatf("no rising edge at the root within %0.0f ns of the restart after a gap of %0.0f ns",
                       run / 1000.0, gap / 1000.0));
      end else begin
        lost = root_rise_leg_rises - rises_at_stop - 1;
      end
      rise_time = restart_time + (level ? (leg ? B_HALF : A_HALF) : 0);
      if (dead_rise_time >= 0.0 && dead_rise_time <= rise_time)
        kind = GAP_DEAD;
      else if (enable_fall_time >= 0.0 && enable_fall_time <= rise_time)
        kind = GAP_STOPPED;
      else if (enable_fall_time >= 0.0)
        kind = GAP_CUT;
      else
        kind = GAP_RUNNING;
      // Counted apart from the other errors, like the short phases, so that
      // every sweep still runs
      if (kind == GAP_CUT) begin
        enable_cuts = enable_cuts + 1;
        $display("ERROR %0.0f ps [%s] leg %s enable cleared %0.3f ns after the first rising edge of its restarted clock, gap %0.0f ns",
                 enable_fall_time, scenario, leg ? "B" : "A", (enable_fall_time - rise_time) / 1000.0, gap / 1000.0);
      end
      stop_cycles = (enable_fall_time >= 0.0) ? enable_fall_cycle - stop_cycle : -1;
      dead_cycles = (dead_rise_time >= 0.0) ? dead_rise_cycle - stop_cycle : -1;
      dead_after = dead_rise_time > rise_time;
      if (MUX_SEEN && enable_fall_time >= 0.0 && enable_rise_time < 0.0)
        fail($sformatf("leg %s enable not set again within %0.0f ns of the restart after a gap of %0.0f ns",
                       leg ? "B" : "A", run / 1000.0, gap / 1000.0));
      read_status(status);
      if (status[3:0] !== (leg ? 4'b0010 : 4'b0001))
        fail($sformatf("STATUS 0x%08h %0.0f ns after the restart from a gap of %0.0f ns, expected leg %s on alone and no leg dead",
                       status, run / 1000.0, gap / 1000.0, leg ? "B" : "A"));
      after_text = dead_after ? " dead_after_restart" : "";
      if (MUX_SEEN)
        $display("GAP [%s] %0.0f ps gap %0.3f ns %s lost_edges %0d stop_cycles %0d (%0.3f ns) dead_cycles %0d (%0.3f ns)%s",
                 scenario, stop_time, gap / 1000.0, gap_class_name(kind), lost, stop_cycles,
                 (enable_fall_time >= 0.0) ? (enable_fall_time - stop_time) / 1000.0 : -1.0, dead_cycles,
                 (dead_rise_time >= 0.0) ? (dead_rise_time - stop_time) / 1000.0 : -1.0,
                 after_text);
      else
        $display("GAP [%s] %0.0f ps gap %0.3f ns lost_edges %0d", scenario, stop_time, gap / 1000.0, lost);
    end
  endtask

  // A gap run again from framing in lock, then framing must lock again
  // within the limit of check_lock from the restart.
  localparam integer REALIGN_TRIES = 20;

  task automatic pause_realign(input leg, input level, input integer gap, input integer want);
    realtime   frame;
    integer    tries;
    string     framing;
    realtime   start;
    realtime   deadline;
    realtime   restart_time;
    realtime   relock;
    reg [31:0] status;
    reg        locked;
    reg        dropped;
    integer    kind;
    integer    lost;
    integer    stop_cycles;
    integer    dead_cycles;
    reg        dead_after;
    begin
      frame = FRAME_CYCLES * 2.0 * (leg ? B_HALF : A_HALF);
      lock_limit = 2.0 * frame + 12.0 * 2.0 * (leg ? B_HALF : A_HALF) + 6.0 * 2.0 * SYS_HALF;
      tries = 0;
      kind = -1;
      while (tries < REALIGN_TRIES && kind != want) begin
        tries = tries + 1;
        start = $realtime;
        read_status(status);
        while (status[5:4] !== 2'b11 && $realtime < start + 3.0 * frame)
          read_status(status);
        if (status[5:4] !== 2'b11)
          fail($sformatf("framing not in lock before the %s gap is run again, STATUS 0x%08h", gap_class_name(want), status));
        pause_selected(leg, level, gap, SWEEP_RUN, kind, lost, stop_cycles, dead_cycles, dead_after, restart_time);
        // A netlist's gaps are not sorted, so any gap that loses edges will do
        if (!MUX_SEEN)
          kind = (lost > 0) ? want : GAP_RUNNING;
      end
      if (kind != want) begin
        $display("NOTE [%s] %s gap %0.0f ns run again %0d times, never %s, framing not checked",
                 scenario, MUX_SEEN ? gap_class_name(want) : "most edges lost", gap / 1000.0, tries,
                 MUX_SEEN ? gap_class_name(want) : "with edges lost");
        return;
      end
      deadline = restart_time + lock_limit;
      relock = -1.0;
      locked = 1'b0;
      dropped = 1'b0;
      while ($realtime < deadline) begin
        read_status(status);
        if (status[5:4] === 2'b11) begin
          if (!locked)
            relock = $realtime - restart_time;
          locked = 1'b1;
        end else begin
          locked = 1'b0;
          dropped = 1'b1;
        end
      end
      lock_time = relock;
      framing = dropped ? "lost lock and locked again" : "kept lock";
      if (!locked)
        fail($sformatf("TX_LOCK and RX_LOCK not both set %0.0f ns after the restart from the %s gap of %0.0f ns, STATUS 0x%08h",
                       lock_limit / 1000.0, gap_class_name(want), gap / 1000.0, status));
      else
        $display("NOTE [%s] %s gap %0.0f ns run again from framing in lock (%0d tries to fall %s): %0d edges not passed, framing %s, locked %0.1f ns after the restart (limit %0.1f ns)",
                 scenario, MUX_SEEN ? gap_class_name(kind) : "most edges lost", gap / 1000.0, tries, MUX_SEEN ? gap_class_name(want) : "with edges lost",
                 lost, framing, relock / 1000.0, lock_limit / 1000.0);
    end
  endtask

  function automatic string range_text(input integer low, input integer high, input string unit);
    begin
      if (low > high)
        range_text = "none";
      else if (low == high)
        range_text = $sformatf("%0d %s", low, unit);
      else
        range_text = $sformatf("%0d to %0d %s", low, high, unit);
    end
  endfunction

  function automatic string gaps_text(input integer count, input integer low, input integer high);
    begin
      if (count == 0)
        gaps_text = "0 gaps";
      else
        gaps_text = $sformatf("%0d gaps (%0d to %0d ns)", count, low / 1000, high / 1000);
    end
  endfunction

  task automatic pause_sweep(input level, input integer first_gap, input integer last_gap, input integer half);
    reg        leg;
    integer    gap;
    integer    kind;
    integer    lost;
    integer    stop_cycles;
    integer    dead_cycles;
    reg        dead_after;
    realtime   restart_time;
    integer    count [4];
    integer    first [4];
    integer    last [4];
    integer    lost_min [4];
    integer    lost_max [4];
    integer    worst_gap [4];
    integer    stop_min;
    integer    stop_max;
    integer    dead_min;
    integer    dead_max;
    integer    dead_after_count;
    integer    sweep_short;
    begin
      leg = software_mode;
      begin_scenario({"selected_pause_sweep_", mode_name(leg), "_", level_name(level)});
      sweep_short = short_phases;
      for (int index = 0; index < 4; index++) begin
        count[index] = 0;
        first[index] = 0;
        last[index] = 0;
        lost_min[index] = 1000000;
        lost_max[index] = -1;
        worst_gap[index] = -1;
      end
      stop_min = 1000000;
      stop_max = -1;
      dead_min = 1000000;
      dead_max = -1;
      dead_after_count = 0;
      sys_half = half;
      wait_sys(4);
      for (gap = first_gap; gap <= last_gap; gap = gap + SWEEP_STEP) begin
        pause_selected(leg, level, gap, SWEEP_RUN, kind, lost, stop_cycles, dead_cycles, dead_after, restart_time);
        if (!MUX_SEEN)
          kind = GAP_RUNNING;
        if (count[kind] == 0)
          first[kind] = gap;
        last[kind] = gap;
        count[kind] = count[kind] + 1;
        if (lost < lost_min[kind])
          lost_min[kind] = lost;
        if (lost > lost_max[kind]) begin
          lost_max[kind] = lost;
          worst_gap[kind] = gap;
        end
        if (kind == GAP_DEAD || kind == GAP_STOPPED) begin
          if (stop_cycles < stop_min)
            stop_min = stop_cycles;
          if (stop_cycles > stop_max)
            stop_max = stop_cycles;
        end
        if (kind == GAP_DEAD) begin
          if (dead_cycles < dead_min)
            dead_min = dead_cycles;
          if (dead_cycles > dead_max)
            dead_max = dead_cycles;
        end
        if (kind == GAP_STOPPED && dead_after)
          dead_after_count = dead_after_count + 1;
      end
      $display("NOTE [%s] gaps %0d to %0d ns by %0d ns, sys_clk half period %0d ps: %0d short phases at the root",
               scenario, first_gap / 1000, last_gap / 1000, SWEEP_STEP / 1000, half, short_phases - sweep_short);
      if (MUX_SEEN) begin
        $display("NOTE [%s] running %s, stopped %s, dead %s, cut after restart %s",
                 scenario, gaps_text(count[GAP_RUNNING], first[GAP_RUNNING], last[GAP_RUNNING]),
                 gaps_text(count[GAP_STOPPED], first[GAP_STOPPED], last[GAP_STOPPED]),
                 gaps_text(count[GAP_DEAD], first[GAP_DEAD], last[GAP_DEAD]),
                 gaps_text(count[GAP_CUT], first[GAP_CUT], last[GAP_CUT]));
        $display("NOTE [%s] from the last edge of ho_clk_%s: enable cleared after %s, leg_dead[%0d] rose after %s",
                 scenario, leg ? "b" : "a", range_text(stop_min, stop_max, "sys_clk cycles"), leg,
                 range_text(dead_min, dead_max, "sys_clk cycles"));
        $display("NOTE [%s] rising edges of the restarted clock not passed to the root: running %s, stopped %s (leg_dead rose after the restart in %0d), dead %s, cut after restart %s",
                 scenario, range_text(lost_min[GAP_RUNNING], lost_max[GAP_RUNNING], "edges"),
                 range_text(lost_min[GAP_STOPPED], lost_max[GAP_STOPPED], "edges"), dead_after_count,
                 range_text(lost_min[GAP_DEAD], lost_max[GAP_DEAD], "edges"),
                 range_text(lost_min[GAP_CUT], lost_max[GAP_CUT], "edges"));
        if (count[GAP_DEAD] > 0)
          pause_realign(leg, level, worst_gap[GAP_DEAD], GAP_DEAD);
        if (count[GAP_STOPPED] > 0)
          pause_realign(leg, level, worst_gap[GAP_STOPPED], GAP_STOPPED);
      end else begin
        $display("NOTE [%s] rising edges of the restarted clock not passed to the root: %s",
                 scenario, range_text(lost_min[GAP_RUNNING], lost_max[GAP_RUNNING], "edges"));
        pause_realign(leg, level, worst_gap[GAP_RUNNING], GAP_DEAD);
      end
      sys_half = SYS_HALF;
      wait_sys(4);
      end_scenario;
    end
  endtask

  // The sweeps of each mode. They run in part all, the RTL run, and on a
  // netlist only when their part is named.
  task automatic pause_sweeps_10g;
    begin
      pause_sweep(1'b0, 60000, 360000, 6003);
      pause_sweep(1'b1, 60000, 360000, 5997);
    end
  endtask

  task automatic pause_sweeps_2g5;
    begin
      pause_sweep(1'b0, 60000, 400000, 6003);
      pause_sweep(1'b1, 60000, 400000, 5997);
    end
  endtask

  // Sys reset alone, asserted mid-phase
  task automatic sys_reset_core(input level, input [3:0] legs);
    reg [31:0] status;
    reg [31:0] control;
    realtime   release_time;
    begin
      read_status(status);
      if (status[3:0] !== legs)
        fail($sformatf("STATUS 0x%08h before the reset, expected legs %b", status, legs));
      wait_root_edge(1'b1);
      steady_limit = software_mode ? B_HALF : A_HALF;
      repeat (4) wait_root_edge(1'b1);
      wait_root_edge(level);
      #((software_mode ? B_HALF : A_HALF) / 2);
      sys_rst_n = 1'b0;
      wait_sys(20);
      #1500;
      sys_rst_n = 1'b1;
      release_time = $realtime;
      wait_sys(40);
      ahb_read(ADDR_CONTROL, control);
      if (control !== control_word(software_mode, 4'h0))
        fail($sformatf("CONTROL 0x%08h after a sys reset, expected 0x%08h", control, control_word(software_mode, 4'h0)));
      read_status(status);
      if (status[3:0] !== legs)
        fail($sformatf("STATUS 0x%08h after the reset, expected legs %b", status, legs));
      check_lock(release_time);
    end
  endtask

  task automatic sys_reset_alone(input level);
    begin
      begin_scenario({"sys_reset_", mode_name(software_mode), "_clock_", level_name(level)});
      sys_reset_core(level, software_mode ? 4'b0010 : 4'b0001);
      end_scenario;
    end
  endtask

  // Sys reset alone in 2.5G with ho_clk_a stopped
  task automatic sys_reset_leg_a_stopped(input stopped_level, input level);
    begin
      begin_scenario({"sys_reset_2g5_a_stopped_", level_name(stopped_level), "_clock_", level_name(level)});
      stop_clock(1'b0, stopped_level);
      wait_sys(40);
      sys_reset_core(level, 4'b0110);
      start_clock(1'b0);
      wait_sys(40);
      end_scenario;
    end
  endtask

  // HO reset alone, asserted mid-phase
  task automatic ho_reset_alone(input level);
    realtime release_time;
    begin
      begin_scenario({"ho_reset_", mode_name(software_mode), "_clock_", level_name(level)});
      wait_root_edge(1'b1);
      steady_limit = software_mode ? B_HALF : A_HALF;
      repeat (4) wait_root_edge(1'b1);
      wait_root_edge(level);
      #((software_mode ? B_HALF : A_HALF) / 2);
      ho_rst_n = 1'b0;
      wait_sys(30);
      #700;
      ho_rst_n = 1'b1;
      release_time = $realtime;
      check_lock(release_time);
      end_scenario;
    end
  endtask

  task automatic both_resets(input level);
    reg [31:0] control;
    reg [31:0] status;
    reg [31:0] id;
    realtime   start;
    begin
      begin_scenario({"both_resets_", mode_name(software_mode), "_clock_", level_name(level)});
      repeat (4) wait_root_edge(1'b1);
      wait_root_edge(level);
      #((software_mode ? B_HALF : A_HALF) / 2);
      exempt_next_edge = '1;
      sys_rst_n = 1'b0;
      ho_rst_n = 1'b0;
      software_mode = 1'b0;
      wait_sys(20);
      exempt_next_edge = '0;
      start = $realtime;
      sys_rst_n = 1'b1;
      ho_rst_n = 1'b1;
      wait_sys(2);
      ahb_read(ADDR_ID, id);
      if (id !== 32'h4F44_0100)
        fail($sformatf("ID 0x%08h", id));
      ahb_read(ADDR_CONTROL, control);
      if (control !== 32'd0)
        fail($sformatf("CONTROL 0x%08h after both resets", control));
      wait_leg_on(1'b0, start);
      ahb_write(ADDR_CONTROL, control_word(1'b0, 4'hF));
      ahb_write(ADDR_SLOT_MAP, slot_map(1'b0));
      release_channel_reset;
      end_scenario;
    end
  endtask

  task automatic first_reset;
    reg [31:0] id;
    realtime   start;
    begin
      begin_scenario("reset_and_program_10g");
      wait_sys(20);
      start = $realtime;
      sys_rst_n = 1'b1;
      ho_rst_n = 1'b1;
      arm_monitor;
      // The logic leaves reset two sys_clk edges after the pins rise, and a
      // transfer whose address phase comes earlier is cleared with it.
      wait_sys(2);
      ahb_read(ADDR_ID, id);
      if (id !== 32'h4F44_0100)
        fail($sformatf("ID 0x%08h, expected 0x4f440100", id));
      wait_leg_on(1'b0, start);
      ahb_write(ADDR_CONTROL, control_word(1'b0, 4'hF));
      ahb_write(ADDR_SLOT_MAP, slot_map(1'b0));
      release_channel_reset;
      end_scenario;
    end
  endtask

  // Run
  string part;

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
    clear_phase_stats;
    if (!$value$plusargs("part=%s", part))
      part = "all";

    first_reset;

    // Parts of the sequence for runs side by side, each from both resets
    if (part == "all") begin
      switch_running(1'b1);
      switch_running(1'b0);

      switch_old_stopped(1'b1, 1'b1);
      switch_old_stopped(1'b0, 1'b1);
      switch_old_stopped(1'b1, 1'b0);
      switch_old_stopped(1'b0, 1'b0);

      switch_rewritten(1'b1, 0);
      switch_rewritten(1'b0, 6);
      switch_rewritten(1'b1, 12);
      switch_old_stops_during(1'b0, 1'b1);
      selected_clock_pause(1'b1);
      switch_old_stops_during(1'b1, 1'b0);
      selected_clock_pause(1'b0);

      sys_reset_leg_a_stopped(1'b1, 1'b1);
      sys_reset_leg_a_stopped(1'b0, 1'b0);
      sys_reset_alone(1'b1);

      ho_reset_alone(1'b1);
      ho_reset_alone(1'b0);
      switch_running(1'b0);
      ho_reset_alone(1'b1);
      ho_reset_alone(1'b0);
      sys_reset_alone(1'b1);
      sys_reset_alone(1'b0);

      both_resets(1'b0);
      switch_running(1'b1);
      both_resets(1'b1);

      pause_sweeps_10g;
      switch_running(1'b1);
      pause_sweeps_2g5;
    end else if (part == "pause_sweep_10g") begin
      pause_sweeps_10g;
    end else if (part == "pause_sweep_2g5") begin
      switch_running(1'b1);
      pause_sweeps_2g5;
    end else if (part == "switch_running") begin
      switch_running(1'b1);
      switch_running(1'b0);
    end else if (part == "switch_stopped_high") begin
      switch_old_stopped(1'b1, 1'b1);
      switch_old_stopped(1'b0, 1'b1);
    end else if (part == "switch_stopped_low") begin
      switch_old_stopped(1'b1, 1'b0);
      switch_old_stopped(1'b0, 1'b0);
    end else if (part == "reset_10g") begin
      ho_reset_alone(1'b1);
      ho_reset_alone(1'b0);
      sys_reset_alone(1'b1);
      sys_reset_alone(1'b0);
    end else if (part == "sys_reset_2g5") begin
      switch_running(1'b1);
      sys_reset_alone(1'b1);
      sys_reset_alone(1'b0);
    end else if (part == "ho_reset_2g5") begin
      switch_running(1'b1);
      ho_reset_alone(1'b1);
      ho_reset_alone(1'b0);
    end else if (part == "sys_reset_2g5_a_stopped") begin
      switch_running(1'b1);
      sys_reset_leg_a_stopped(1'b1, 1'b1);
      sys_reset_leg_a_stopped(1'b0, 1'b0);
    end else begin
      fail({"no part ", part});
    end

    // A short phase still waiting for its neighbour at the end has none
    for (int slot = 0; slot < 2 * PROBES; slot++)
      if (pending[slot])
        irregular_phase(slot / 2, slot);

    for (int index = 0; index < PROBES && PROBES > 1; index++)
      $display("MINIMUM %s  high %0.0f ps  low %0.0f ps  phases under %0d ps %0d  irregular %0d  gated stops %0d",
               probe_name(index), run_min_high[index], run_min_low[index], min_phase, run_short_count[index],
               run_irregular_count[index], run_stop_count[index]);
    $display("SUMMARY %0d scenarios, %0d failed, %0d errors, %0d short phases (%0d irregular), %0d interrupted clocks, %0d gated stops, %0d enables cut on a running clock",
             scenario_count, failed_scenarios, errors, short_phases, irregular_phases, interrupted_clocks, gated_stops, enable_cuts);
    if (errors == 0 && short_phases == 0 && enable_cuts == 0)
      $display("SWITCHOVER PASS");
    else
      $display("SWITCHOVER FAIL");
    $finish;
  end

  // Simulated time limit
  initial begin
    #(1.2e10);
    $display("ERROR simulated time limit reached in scenario %s", scenario);
    $display("SWITCHOVER FAIL");
    $finish;
  end

endmodule
