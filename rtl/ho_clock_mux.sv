// Glitch-free select between the two HO clocks, driven by CONTROL.MODE.
// A sequencer on sys_clk raises one leg's select only after the other leg
// has been seen off or dead, and each leg synchronizes its select into its
// own clock and changes its enable on that clock's falling edge. The enable
// reaches the leg's gate only through a clock gate cell, whose latch is
// transparent while the leg clock is low, so each rising edge is passed
// whole or not at all. A leg whose activity monitor has been quiet for 7
// sys_clk cycles opens a probe, and an edge flag on the leg's own clock
// records any rising edge from then on. If none has come 5 cycles later,
// the clock has stopped: the leg's enable and request are cleared without
// an edge, and 4 cycles after that the leg is dead, its gate is blocked
// (ending the high level of a clock stopped high) and it counts as off. The
// block holds through the reset of both domains until the clock is seen
// running, and while the other leg's gate may still hold a high level a
// leg is not turned on. The output stage also takes scan_clk in scan_mode, so the HO tree's root is
// three cells from its pins.
module ho_clock_mux (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       clk_scan,
  input  logic       sys_clk,
  input  logic       sys_both_rst_n,
  input  logic       both_rst_n,
  input  logic       scan_mode,
  input  logic       mode,
  output logic       clk_out,
  output logic [1:0] leg_on,
  output logic [1:0] leg_dead
);

  logic [1:0] leg_clk;
  logic [1:0] leg_enable;
  logic [1:0] leg_live;
  logic [1:0] leg_held;
  logic [1:0] leg_blocked;
  logic [1:0] leg_select;
  logic [1:0] leg_settled;
  logic [1:0] target;
  logic [1:0] deselect;
  logic       gclk_a;
  logic       gclk_b;
  logic       gated_a_n;
  logic       gated_b_n;
  logic       gated_scan_n;

  assign leg_clk = {clk_b, clk_a};

  // A leg is live while its enable is set or its clock gate may still hold
  // a high level, and off once it is dead. The gate's latch keeps the enable
  // it had when the clock last went high, so an enable cleared without an
  // edge, by a stop or by the reset of both domains, leaves it open on a
  // clock that stopped high.
  assign leg_live = (leg_enable | leg_held) & ~leg_dead;

  for (genvar leg = 0; leg < 2; leg++) begin : gen_leg
    logic       rst_n;
    logic       clear_n;
    logic       request;
    logic       request_sync;
    logic       enable;
    logic       monitor_phase;
    logic       monitor_toggle;
    logic       monitor_sync;
    logic       monitor_seen;
    logic [3:0] quiet_count;
    logic       activity;
    logic       probe;
    logic       probe_clear_n;
    logic       edge_seen;
    logic       edge_sync;
    logic       stop_request;
    logic       dead;
    logic       gate_held;
    logic       blocked;

    // Leg reset on its own clock
    reset_sync u_reset_sync (
      .clk         (leg_clk[leg]),
      .async_rst_n (both_rst_n),
      .scan_mode   (scan_mode),
      .rst_n       (rst_n)
    );

    // Clear a stopped leg's enable and request without an edge, as its
    // clock may have stopped. The clock gate takes the cleared enable only
    // while the clock is low. The clear holds while the leg is dead or
    // blocked, so a clock that runs again is let back in only by the
    // sequencer, and never while its gate is blocked.
    assign clear_n = rst_n & (~(stop_request | dead | blocked) | scan_mode);

    assign request = leg_select[leg] & ~leg_live[1 - leg];

    sync_2ff u_request_sync (
      .clk      (leg_clk[leg]),
      .rst_n    (clear_n),
      .async_in (request),
      .sync_out (request_sync)
    );

    // Enable changes only while the leg's clock is low
    always_ff @(negedge leg_clk[leg] or negedge clear_n) begin
      if (!clear_n) begin
        enable <= 1'b0;
      end else begin
        enable <= request_sync;
      end
    end

    assign leg_enable[leg] = enable;

    // Activity monitor on the leg clock
    // The toggle changes every second edge, so each level lasts at least two
    // sys_clk periods and a sample between its changes is always clean.
    always_ff @(posedge leg_clk[leg] or negedge rst_n) begin
      if (!rst_n) begin
        monitor_phase <= 1'b0;
        monitor_toggle <= 1'b0;
      end else begin
        monitor_phase <= ~monitor_phase;
        if (monitor_phase) begin
          monitor_toggle <= ~monitor_toggle;
        end
      end
    end

    sync_2ff u_monitor_sync (
      .clk      (sys_clk),
      .rst_n    (sys_both_rst_n),
      .async_in (monitor_toggle),
      .sync_out (monitor_sync)
    );

    // Edge flag on the leg clock
    // Held clear until the probe opens, then set by the first rising edge
    // before the stop is requested.
    assign probe_clear_n = probe | scan_mode;

    always_ff @(posedge leg_clk[leg] or negedge probe_clear_n) begin
      if (!probe_clear_n) begin
        edge_seen <= 1'b0;
      end else begin
        edge_seen <= edge_seen | ~stop_request;
      end
    end

    sync_2ff u_edge_sync (
      .clk      (sys_clk),
      .rst_n    (sys_both_rst_n),
      .async_in (edge_seen),
      .sync_out (edge_sync)
    );

    // Stop and dead detection on sys_clk
    // The stop request is one register, which takes the edge flag itself:
    // a rising edge since the probe opened withholds the stop, and a clock
    // that has had none for the 5 cycles of the probe, longer than a period
    // of either HO clock, has stopped. An edge that comes after that sample
    // is seen through the edge flag's synchronizer or the activity monitor,
    // and the stop request falls again. The probe closes only after the stop
    // request has fallen. The dead flag follows the stop request by 4
    // cycles, after the edge flag's synchronizer, so a dead leg's clock gate
    // has had any low phase of its clock to take the cleared enable. A leg
    // that is being deselected stays dead for that cycle, so it can't come
    // back to life while its select still stands.
    assign activity = (monitor_sync != monitor_seen) | edge_sync;

    always_ff @(posedge sys_clk or negedge sys_both_rst_n) begin
      if (!sys_both_rst_n) begin
        monitor_seen <= 1'b0;
        quiet_count <= '0;
        probe <= 1'b0;
        stop_request <= 1'b0;
        dead <= 1'b0;
      end else begin
        monitor_seen <= monitor_sync;
        if (activity) begin
          quiet_count <= '0;
          stop_request <= 1'b0;
          if (!stop_request) begin
            probe <= 1'b0;
          end
          if (!deselect[leg]) begin
            dead <= 1'b0;
          end
        end else begin
          if (quiet_count != 4'd15) begin
            quiet_count <= quiet_count + 4'd1;
          end
          if (quiet_count == 4'd6) begin
            probe <= 1'b1;
          end
          if (quiet_count == 4'd11 && !edge_seen) begin
            stop_request <= 1'b1;
          end
          if (quiet_count == 4'd15) begin
            dead <= 1'b1;
          end
        end
      end
    end

    assign leg_dead[leg] = dead;

    // Clock gate held open
    // Set by the reset of both domains, as the gate's latch is unknown then,
    // and in the cycle after the stop of a leg that was on, while the
    // synchronized enable still shows it on. The sequencer can't select the
    // other leg before it sees this leg off, a cycle later. A clock seen
    // running has had a low phase with its enable cleared, and a dead leg's
    // gate is blocked, so either ends it.
    always_ff @(posedge sys_clk or negedge sys_both_rst_n) begin
      if (!sys_both_rst_n) begin
        gate_held <= 1'b1;
      end else if (activity || dead) begin
        gate_held <= 1'b0;
      end else if (stop_request && leg_on[leg]) begin
        gate_held <= 1'b1;
      end
    end

    assign leg_held[leg] = gate_held;

    // Gate block
    // Follows the dead flag but has no reset, so a dead leg's gate stays
    // blocked through the reset of both domains: its latch may still hold
    // the high level of a clock that stopped high. It opens only when the
    // clock is seen running. At power-up it resolves within 16 cycles
    // after the reset, while the leg is held off by its clear.
    always_ff @(posedge sys_clk) begin
      if (activity) begin
        if (!deselect[leg]) begin
          blocked <= 1'b0;
        end
      end else if (quiet_count == 4'd15) begin
        blocked <= 1'b1;
      end
    end

    assign leg_blocked[leg] = blocked;

    sync_2ff u_on_sync (
      .clk      (sys_clk),
      .rst_n    (sys_both_rst_n),
      .async_in (enable),
      .sync_out (leg_on[leg])
    );
  end

  // Select sequencer
  // A leg has settled when its enable, seen on sys_clk, matches its select,
  // or when it is dead. The old leg is deselected first and the new one
  // selected only once both have settled, so at most one leg is on even
  // when MODE changes again during a switch.
  assign target = {mode, ~mode};

  assign leg_settled = leg_dead | ~(leg_on ^ leg_select);

  assign deselect = {2{&leg_settled}} & leg_select & ~target;

  always_ff @(posedge sys_clk or negedge sys_both_rst_n) begin
    if (!sys_both_rst_n) begin
      leg_select <= '0;
    end else if (&leg_settled) begin
      if (|deselect) begin
        leg_select <= leg_select & target;
      end else begin
        leg_select <= target;
      end
    end
  end

  // Clock path from fixed cells
  // Each leg's clock gate takes its enable while the clock is low. A NAND of
  // the gated clock and the leg's gate block, blocked in scan_mode,
  // follows, and a NAND of the three legs forms the root. The block ends the
  // high level of a dead leg whose clock stopped high, whose clock gate still
  // holds the enable; a clock that runs has had a low phase with the enable
  // cleared by then. The pins B of u_gate_a and u_gate_b are where the mode
  // constraints hold each leg.
  sky130_fd_sc_hd__dlclkp_4 u_clock_gate_a (
    .CLK  (clk_a),
    .GATE (leg_enable[0]),
    .GCLK (gclk_a)
  );

  sky130_fd_sc_hd__dlclkp_4 u_clock_gate_b (
    .CLK  (clk_b),
    .GATE (leg_enable[1]),
    .GCLK (gclk_b)
  );

  sky130_fd_sc_hd__nand3b_4 u_gate_a (
    .A_N (scan_mode),
    .B   (~leg_blocked[0]),
    .C   (gclk_a),
    .Y   (gated_a_n)
  );

  sky130_fd_sc_hd__nand3b_4 u_gate_b (
    .A_N (scan_mode),
    .B   (~leg_blocked[1]),
    .C   (gclk_b),
    .Y   (gated_b_n)
  );

  sky130_fd_sc_hd__nand2_4 u_gate_scan (
    .A (clk_scan),
    .B (scan_mode),
    .Y (gated_scan_n)
  );

  sky130_fd_sc_hd__nand3_4 u_merge (
    .A (gated_a_n),
    .B (gated_b_n),
    .C (gated_scan_n),
    .Y (clk_out)
  );

endmodule
