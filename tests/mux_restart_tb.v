// Restart of the selected HO clock around its leg's stop request and dead
// flag, on the gate netlist of the HO clock mux with SDF cell delays

`timescale 1ps / 1ps

module mux_restart_tb;

  localparam integer SYS_HALF = 6000;
  localparam integer LIMIT = 6000;
  localparam integer RESET_END = 103000;
  localparam integer STEADY_START = 700000;
  localparam integer STOP_AFTER = 1500000;
  localparam integer RUN_ON = 1500000;
  localparam integer REFERENCE_RUN_ON = 400000;
  localparam integer EVENT_TAIL = 300000;

  // About twice the delay from the dead register through u_gate_a or
  // u_gate_b to clk_out at ss (780 ps for leg a, 820 ps for leg b)
  localparam integer DEAD_BOUND = 1600;

  reg sys_clk = 1'b0;
  reg both_rst_n = 1'b0;
  reg mode = 1'b0;
  reg selected_clock = 1'b0;
  reg other_clock = 1'b0;

  wire clk_a = mode ? other_clock : selected_clock;
  wire clk_b = mode ? selected_clock : other_clock;
  wire clk_out;
  wire [1:0] leg_on;
  wire [1:0] leg_dead;

  ho_clock_mux dut (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .clk_scan       (1'b0),
    .sys_clk        (sys_clk),
    .sys_both_rst_n (both_rst_n),
    .both_rst_n     (both_rst_n),
    .scan_mode      (1'b0),
    .mode           (mode),
    .clk_out        (clk_out),
    .leg_on         (leg_on),
    .leg_dead       (leg_dead)
  );

  initial begin
    $sdf_annotate(`SDF_FILE, dut);
  end

  // Selected leg's registers
  wire stop_request = mode ? dut.\gen_leg[1].stop_request  : dut.\gen_leg[0].stop_request ;
  wire probe = mode ? dut.\gen_leg[1].probe  : dut.\gen_leg[0].probe ;
  wire edge_seen = mode ? dut.\gen_leg[1].edge_seen  : dut.\gen_leg[0].edge_seen ;
  wire enable = mode ? dut.\gen_leg[1].enable  : dut.\gen_leg[0].enable ;
  wire dead = mode ? leg_dead[1] : leg_dead[0];
  wire on = mode ? leg_on[1] : leg_on[0];
`ifdef CLOCK_GATES
  wire gated_clock = mode ? dut.gclk_b : dut.gclk_a;
`else
  wire gated_clock = 1'bz;
`endif

  // Settings
  reg configured = 1'b0;
  integer mode_number;
  integer selected_half;
  integer other_half;
  integer selected_first;
  integer other_first;
  integer stop_high;
  integer reference;
  integer offset;
  integer fall_placed;
  integer around;
  integer stop_request_due;
  integer dead_due;
  integer probe_due;
  integer restart;
  integer stop_time;
  integer run_end;
  integer errors;

  initial begin
    errors = 0;
    stop_time = -1;
    restart = -1;
    reference = $test$plusargs("reference");
    if (!$value$plusargs("mode=%d", mode_number)) begin
      $display("ERROR no +mode");
      errors = errors + 1;
    end
    mode = (mode_number == 1);
    stop_high = $test$plusargs("stop_high");
    fall_placed = $test$plusargs("fall");
    offset = 0;
    around = -1;
    stop_request_due = -1;
    probe_due = -1;
    dead_due = -1;
    if (!reference) begin
      if (!$value$plusargs("offset=%d", offset) || !$value$plusargs("around=%d", around)
          || !$value$plusargs("stop_request=%d", stop_request_due) || !$value$plusargs("probe=%d", probe_due)) begin
        $display("ERROR a run with a restart needs +offset, +around, +stop_request and +probe");
        errors = errors + 1;
      end
      if (fall_placed && !stop_high) begin
        $display("ERROR +fall needs +stop_high");
        errors = errors + 1;
      end
      if (!$value$plusargs("dead=%d", dead_due)) begin
        dead_due = -1;
      end
    end

    // ho_clk_a 12 ns, ho_clk_b 48 ns
    if (mode) begin
      selected_half = 24000;
      other_half = 6000;
      selected_first = 5100;
      other_first = 3300;
    end else begin
      selected_half = 6000;
      other_half = 24000;
      selected_first = 3300;
      other_first = 5100;
    end
    configured = 1'b1;
  end

  // Clocks and reset
  always #SYS_HALF sys_clk = ~sys_clk;

  initial begin
    wait (configured);
    #(other_first);
    forever begin
      other_clock = 1'b1;
      #(other_half);
      other_clock = 1'b0;
      #(other_half);
    end
  end

  initial begin
    #(RESET_END);
    both_rst_n = 1'b1;
  end

  // Selected clock: stop and restart
  // A clock stopped high falls half a period before its first rising edge.
  // The offset from the event time places the first rising edge, or with
  // +fall the falling edge before it.
  initial begin
    wait (configured);
    #(selected_first);
    selected_clock = 1'b1;
    while ($time < STOP_AFTER || selected_clock !== stop_high[0]) begin
      #(selected_half);
      selected_clock = ~selected_clock;
    end
    stop_time = $time;

    if (!reference) begin
      restart = around + offset + (fall_placed ? selected_half : 0);
      if (restart - (stop_high ? selected_half : 0) <= stop_time) begin
        $display("ERROR restart at %0d ps does not come after the stop at %0d ps", restart, stop_time);
        errors = errors + 1;
      end else begin
        if (stop_high) begin
          #(restart - selected_half - $time);
          selected_clock = 1'b0;
        end
        #(restart - $time);
        forever begin
          selected_clock = 1'b1;
          #(selected_half);
          selected_clock = 1'b0;
          #(selected_half);
        end
      end
    end
  end

  // Insertion delay
  integer last_rise;
  integer insertion;

  initial begin
    last_rise = -1;
    insertion = -1;
  end

  always @(posedge selected_clock) begin
    last_rise = $time;
  end

  // Output phases
  // A phase that ends before the stop and starts after STEADY_START is
  // steady, and every phase that ends after the stop is judged against 6.0 ns
  // less the steady shortfall of the same run.
  integer last_edge;
  reg last_level;
  integer phase;
  integer steady_high;
  integer steady_low;
  integer steady_count;
  integer threshold;
  integer shortest_high;
  integer shortest_high_at;
  integer shortest_low;
  integer shortest_low_at;
  integer judged_count;
  integer short_count;

  initial begin
    last_edge = -1;
    steady_high = -1;
    steady_low = -1;
    steady_count = 0;
    threshold = -1;
    shortest_high = -1;
    shortest_high_at = -1;
    shortest_low = -1;
    shortest_low_at = -1;
    judged_count = 0;
    short_count = 0;
  end

  always @(clk_out) begin
    if ($time > RESET_END) begin
      if (clk_out !== 1'b0 && clk_out !== 1'b1) begin
        $display("ERROR clk_out unknown at %0d ps", $time);
        errors = errors + 1;
        last_edge = -1;
      end else begin
        if (last_edge >= 0) begin
          phase = $time - last_edge;
          if (stop_time < 0) begin
            if (last_edge >= STEADY_START) begin
              steady_count = steady_count + 1;
              if (last_level && (steady_high < 0 || phase < steady_high)) begin
                steady_high = phase;
              end
              if (!last_level && (steady_low < 0 || phase < steady_low)) begin
                steady_low = phase;
              end
              if (clk_out && last_rise >= 0) begin
                insertion = $time - last_rise;
              end
            end
          end else begin
            judge(last_level, last_edge, phase);
          end
        end
        last_edge = $time;
        last_level = clk_out;
      end
    end
  end

  task judge(input level, input integer start, input integer length);
    begin
      if (threshold < 0) begin
        threshold = LIMIT;
        if (steady_high >= 0 && steady_high < threshold) begin
          threshold = steady_high;
        end
        if (steady_low >= 0 && steady_low < threshold) begin
          threshold = steady_low;
        end
      end
      judged_count = judged_count + 1;
      if (level && (shortest_high < 0 || length < shortest_high)) begin
        shortest_high = length;
        shortest_high_at = start;
      end
      if (!level && (shortest_low < 0 || length < shortest_low)) begin
        shortest_low = length;
        shortest_low_at = start;
      end
      if (length < threshold) begin
        short_count = short_count + 1;
        $display("ERROR %s phase of %0d ps at clk_out from %0d ps, under %0d ps", level ? "high" : "low", length,
                 start, threshold);
        errors = errors + 1;
      end
    end
  endtask

  // Stop request and probe against the reference run
  // The probe may open and close more than once before the stop request,
  // so the last rise before it counts.
  integer stop_request_at;
  integer sys_rise;
  integer stop_request_edge;
  integer probe_rise;
  integer probe_at;
  integer dead_at;
  integer dead_clock_level;
  integer dead_low_at;
  reg probe_matched;

  initial begin
    stop_request_at = -1;
    sys_rise = -1;
    stop_request_edge = -1;
    probe_rise = -1;
    probe_at = -1;
    dead_at = -1;
    dead_clock_level = -1;
    dead_low_at = -1;
    probe_matched = 1'b0;
  end

  always @(posedge sys_clk) begin
    sys_rise = $time;
  end

  always @(posedge probe) begin
    probe_rise = $time;
    if ($time == probe_due) begin
      probe_matched = 1'b1;
    end
  end

  always @(posedge stop_request) begin
    if (stop_request_at < 0) begin
      stop_request_at = $time;
      stop_request_edge = sys_rise;
      probe_at = probe_rise;
      if (!reference && $time != stop_request_due) begin
        $display("ERROR stop request at %0d ps, %0d ps in the reference run", $time, stop_request_due);
        errors = errors + 1;
      end
    end
  end

  always @(posedge dead) begin
    if (dead_at < 0) begin
      dead_at = $time;
      if (clk_out === 1'b0) begin
        dead_low_at = $time;
      end
      if (dead_due >= 0 && $time != dead_due) begin
        $display("ERROR dead at %0d ps, %0d ps in the reference run", $time, dead_due);
        errors = errors + 1;
      end
    end
  end

  // Clock level and clk_out at the dead flag
  // The level of the selected clock at the dead flag's rise is taken from
  // its first change after that instant, so a change in the same time step
  // counts as before the rise whatever the event order.
  always @(selected_clock) begin
    if (dead_at >= 0 && dead_clock_level < 0 && $time > dead_at) begin
      dead_clock_level = !selected_clock;
    end
  end

  always @(clk_out) begin
    if (dead_at >= 0 && dead_low_at < 0 && clk_out === 1'b0) begin
      dead_low_at = $time;
    end
  end

  // Events around the stop and restart
  always @(stop_request or probe or edge_seen or enable or dead or gated_clock or selected_clock or clk_out) begin
    if (stop_time >= 0 && $time <= (restart > stop_request_at ? restart : stop_request_at) + EVENT_TAIL) begin
      $display("EVENT %0d clock %b probe %b edge_seen %b stop_request %b enable %b dead %b gclk %b clk_out %b", $time,
               selected_clock, probe, edge_seen, stop_request, enable, dead, gated_clock, clk_out);
    end
  end

  // Run and verdict
  initial begin
    #(STOP_AFTER - 1000);
    if (on !== 1'b1 || dead !== 1'b0) begin
      $display("ERROR selected leg not on before the stop (on %b, dead %b)", on, dead);
      errors = errors + 1;
    end

    wait (stop_time >= 0);
    if (reference) begin
      run_end = stop_time + REFERENCE_RUN_ON;
    end else begin
      run_end = (restart > stop_time ? restart : stop_time) + RUN_ON;
    end
    #(run_end - $time);

    if (steady_count < 10) begin
      $display("ERROR %0d steady phases measured", steady_count);
      errors = errors + 1;
    end
    if (insertion < 50) begin
      $display("ERROR clk_out follows the selected clock after %0d ps, so the cell delays are not annotated", insertion);
      errors = errors + 1;
    end
    if (judged_count == 0) begin
      $display("ERROR no phase measured after the stop");
      errors = errors + 1;
    end
    $display("STEADY high %0d ps low %0d ps insertion %0d ps", steady_high, steady_low, insertion);

    if (reference) begin
      if (stop_request_at < 0 || probe_at < 0 || dead !== 1'b1) begin
        $display("ERROR stopped leg not turned off (stop request at %0d ps, probe at %0d ps, dead %b)", stop_request_at,
                 probe_at, dead);
        errors = errors + 1;
      end
      $display("REFERENCE stop at %0d ps probe %0d ps stop_request %0d ps sys_clk %0d ps dead %0d ps", stop_time,
               probe_at, stop_request_at, stop_request_edge, dead_at);
    end else begin
      if (!probe_matched) begin
        $display("ERROR no probe rise at %0d ps as in the reference run", probe_due);
        errors = errors + 1;
      end
      if (dead_due >= 0 && dead_at < 0) begin
        $display("ERROR no dead flag at %0d ps as in the reference run", dead_due);
        errors = errors + 1;
      end
      if (on !== 1'b1 || dead !== 1'b0 || $time - last_edge > 2 * selected_half + 5000) begin
        $display("ERROR selected leg not back on (on %b, dead %b, last clk_out edge at %0d ps)", on, dead, last_edge);
        errors = errors + 1;
      end
    end

    // Clock stopped high at the dead flag
    if (dead_at >= 0 && dead_clock_level < 0) begin
      dead_clock_level = selected_clock;
    end
    if (dead_clock_level == 1) begin
      if (dead_low_at < 0) begin
        $display("ERROR clk_out did not fall after the dead flag at %0d ps with the selected clock high", dead_at);
        errors = errors + 1;
      end else if (dead_low_at - dead_at > DEAD_BOUND) begin
        $display("ERROR clk_out fell at %0d ps, %0d ps after the dead flag at %0d ps with the selected clock high",
                 dead_low_at, dead_low_at - dead_at, dead_at);
        errors = errors + 1;
      end
    end
    $display("DEAD at %0d ps clock %0d clk_out low at %0d ps bound %0d ps", dead_at, dead_clock_level, dead_low_at,
             DEAD_BOUND);

    $display("OFFSET %0d ps shortest high %0d ps at %0d ps low %0d ps at %0d ps threshold %0d ps short %0d", offset,
             shortest_high, shortest_high_at, shortest_low, shortest_low_at, threshold, short_count);
    if (errors == 0) begin
      $display("MUXRESTART PASS");
    end else begin
      $display("MUXRESTART FAIL");
    end
    $finish;
  end

endmodule
