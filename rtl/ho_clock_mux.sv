// Glitch-free select between the two HO clocks, driven by CONTROL.MODE.
// A sequencer on sys_clk raises one leg's select only after the other leg
// has been seen off or dead, and each leg synchronizes its select into its
// own clock and changes its enable on that clock's falling edge. A leg whose
// activity monitor has been quiet for 7 sys_clk cycles opens a probe, and
// an edge flag on the leg's own clock records any rising edge from then on.
// If none has come 5 cycles later, the clock has stopped: the leg's enable
// and request are cleared without an edge, and 4 cycles after that the leg
// is dead and counts as off. The output stage also takes scan_clk in
// scan_mode, so the HO tree's root is two cells from its pins.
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
  logic [1:0] leg_select;
  logic [1:0] leg_settled;
  logic [1:0] target;
  logic [1:0] deselect;
  logic       gated_a_n;
  logic       gated_b_n;
  logic       gated_scan_n;

  assign leg_clk = {clk_b, clk_a};

  // A dead leg counts as off for the other leg
  assign leg_live = leg_enable & ~leg_dead;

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
    logic       stop;
    logic       dead;

    // Leg reset on its own clock
    reset_sync u_reset_sync (
      .clk         (leg_clk[leg]),
      .async_rst_n (both_rst_n),
      .scan_mode   (scan_mode),
      .rst_n       (rst_n)
    );

    // Clear a stopped leg without an edge, as its clock may have stopped
    // high. The clear holds while the leg is dead, so a clock that runs
    // again is let back in only by the sequencer.
    assign clear_n = rst_n & (~(stop | dead) | scan_mode);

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
    // Held clear until the probe opens, then set by the first rising edge.
    // It can't be set once the stop is requested, so a stop that has
    // started to clear the leg holds until the sys side ends it.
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

    // A rising edge since the probe opened blocks the stop at once. A clock
    // that has had none for the 5 cycles of the probe, longer than a period
    // of either HO clock, has stopped, and a high phase that the stop ends
    // began before the probe opened.
    assign stop = stop_request & ~edge_seen;

    // Stop and dead detection on sys_clk
    // The probe closes only after the stop request has fallen, so the edge
    // flag's clear can't open a stop. The dead flag follows the stop
    // request by 4 cycles, after the edge flag's synchronizer, so a dead
    // leg has been cleared. A leg that is being deselected stays dead for
    // that cycle, so it can't come back to life while its select still
    // stands.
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
          if (quiet_count == 4'd11) begin
            stop_request <= 1'b1;
          end
          if (quiet_count == 4'd15) begin
            dead <= 1'b1;
          end
        end
      end
    end

    assign leg_dead[leg] = dead;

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
  // Each leg is a NAND of its clock and enable, blocked in scan_mode, and a
  // NAND of the three legs forms the root. The enable pins (B) of u_gate_a
  // and u_gate_b are where the mode constraints hold each leg.
  sky130_fd_sc_hd__nand3b_4 u_gate_a (
    .A_N (scan_mode),
    .B   (leg_enable[0]),
    .C   (clk_a),
    .Y   (gated_a_n)
  );

  sky130_fd_sc_hd__nand3b_4 u_gate_b (
    .A_N (scan_mode),
    .B   (leg_enable[1]),
    .C   (clk_b),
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
