// Restart of the selected HO clock around its leg's stop request and dead
// flag, and the reset of both domains while it is stopped high, on the gate
// netlist of the HO clock mux with SDF cell delays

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
  localparam integer RESET_LENGTH = 100000;
  localparam integer RESET_CYCLES = 2;
  localparam integer MODE_WRITE_CYCLES = 4;
  localparam integer RESET_TIMEOUT = 1000000;
  localparam integer RESET_RUN_ON = 1500000;

  // The new leg needs its select, two edges of its request synchronizer and
  // a falling edge for its enable, at most 37 ns for ho_clk_a and 169 ns for
  // ho_clk_b at ss, so 5 periods of its clock leave room. Its phases may
  // differ from half a period by the mux's duty cycle shift, under 50 ps.
  localparam integer FOLLOW_PERIODS = 5;
  localparam integer FOLLOW_TOLERANCE = 200;

  // About twice the time from the dead flag to clk_out low at ss, under
  // 800 ps for either leg
  localparam integer DEAD_BOUND = 1600;

  reg sys_clk = 1'b0;
  reg both_rst_n = 1'b0;
  reg mode = 1'b0;
  reg first_mode = 1'b0;
  reg selected_clock = 1'b0;
  reg other_clock = 1'b0;

  wire clk_a = first_mode ? other_clock : selected_clock;
  wire clk_b = first_mode ? selected_clock : other_clock;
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
  // The leg selected at the start is the one that stops, also when a reset
  // changes the mode.
  wire stop_request = first_mode ? dut.\gen_leg[1].stop_request  : dut.\gen_leg[0].stop_request ;
  wire probe = first_mode ? dut.\gen_leg[1].probe  : dut.\gen_leg[0].probe ;
  wire edge_seen = first_mode ? dut.\gen_leg[1].edge_seen  : dut.\gen_leg[0].edge_seen ;
  wire enable = first_mode ? dut.\gen_leg[1].enable  : dut.\gen_leg[0].enable ;
  wire dead = first_mode ? leg_dead[1] : leg_dead[0];
  wire on = first_mode ? leg_on[1] : leg_on[0];
  wire other_on = first_mode ? leg_on[0] : leg_on[1];
  wire other_dead = first_mode ? leg_dead[0] : leg_dead[1];
  wire [1:0] leg_enable = {dut.\gen_leg[1].enable , dut.\gen_leg[0].enable };
`ifdef CLOCK_GATES
  wire gated_clock = first_mode ? dut.gclk_b : dut.gclk_a;
  wire [1:0] leg_gated_clock = {dut.gclk_b, dut.gclk_a};
`else
  wire gated_clock = 1'bz;
  wire [1:0] leg_gated_clock = 2'bzz;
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
  reg [8*16-1:0] reset_event;
  integer reset_run;
  integer reset_after_dead;
  integer reset_timed;
  integer other_phase;
  integer other_steady;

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
    first_mode = mode;
    stop_high = $test$plusargs("stop_high");
    fall_placed = $test$plusargs("fall");
    offset = 0;
    around = -1;
    stop_request_due = -1;
    probe_due = -1;
    dead_due = -1;
    reset_run = 0;
    reset_after_dead = 0;
    reset_timed = 0;
    other_phase = 0;
    other_steady = -1;
    if ($value$plusargs("reset=%s", reset_event)) begin
      reset_run = 1;
      reset_after_dead = (reset_event == "dead");
      reset_timed = (reset_event == "timed");
      if (reference || !stop_high || (!reset_after_dead && !reset_timed && reset_event != "stop_request")) begin
        $display("ERROR +reset=dead, +reset=stop_request or +reset=timed needs +stop_high and no +reference");
        errors = errors + 1;
      end
      if (!$value$plusargs("phase=%d", other_phase) || !$value$plusargs("other_steady=%d", other_steady)) begin
        $display("ERROR a run with a reset needs +phase and +other_steady");
        errors = errors + 1;
      end
      if (reset_timed) begin
        if (!$value$plusargs("offset=%d", offset) || !$value$plusargs("around=%d", around)
            || !$value$plusargs("stop_request=%d", stop_request_due)) begin
          $display("ERROR +reset=timed needs +offset, +around and +stop_request");
          errors = errors + 1;
        end
        dead_due = offset > 0 ? around : -1;
      end
    end else if (!reference) begin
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
    other_first = other_first + other_phase;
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

    if (!reference && !reset_run) begin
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

  // Reset of both domains
  // Both resets are asserted together on a falling edge of sys_clk, a few
  // cycles after the stopped leg's stop request or dead flag, and CONTROL
  // returns to mode 0 with them. With leg A stopped, mode 1 is written a few
  // cycles after the release.
  // With +reset=timed they are asserted at +offset from the dead flag of the
  // reference run instead, at any point of the sys_clk period. Their release
  // still waits for a falling edge of sys_clk, as sys_both_rst_n leaves
  // reset through a synchronizer on sys_clk in the slice.
  integer reset_due;
  integer reset_at;
  integer release_at;
  integer mode_at;
  reg dead_at_reset;
  reg stop_request_at_reset;

  initial begin
    reset_at = -1;
    release_at = -1;
    mode_at = -1;
    dead_at_reset = 1'bx;
    stop_request_at_reset = 1'bx;
    wait (configured);
    if (reset_run) begin
      wait (stop_time >= 0);
      if (reset_timed) begin
        reset_due = around + offset;
        if (reset_due > $time) begin
          #(reset_due - $time);
        end else begin
          $display("ERROR reset at %0d ps does not come after the stop at %0d ps", reset_due, stop_time);
          errors = errors + 1;
        end
      end else begin
        if (reset_after_dead) begin
          @(posedge dead);
        end else begin
          @(posedge stop_request);
        end
        repeat (RESET_CYCLES) @(posedge sys_clk);
        @(negedge sys_clk);
      end
      dead_at_reset = dead;
      stop_request_at_reset = stop_request;
      reset_at = $time;
      both_rst_n = 1'b0;
      mode = 1'b0;
      if (first_mode) begin
        mode_at = $time;
      end

      #(RESET_LENGTH);
      if (reset_timed) begin
        @(negedge sys_clk);
      end
      both_rst_n = 1'b1;
      release_at = $time;

      if (!first_mode) begin
        repeat (MODE_WRITE_CYCLES) @(posedge sys_clk);
        @(negedge sys_clk);
        mode = 1'b1;
        mode_at = $time;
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
  // less the steady shortfall of the same run. After a reset the other clock
  // takes over, so its steady phases from the reference run of its own mode
  // (+other_steady) count as well.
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
        if (other_steady >= 0 && other_steady < threshold) begin
          threshold = other_steady;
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
      if (!reference && (!reset_run || reset_timed) && $time != stop_request_due) begin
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

  // Held level and the new clock after a reset
  // The held level ends at the stopped leg's first dead flag after the
  // release. From the later of that flag and the mode write, clk_out must
  // rise within FOLLOW_PERIODS periods of the other clock and then carry
  // its phases only, each within FOLLOW_TOLERANCE of half its period.
  integer held_end_at;
  integer held_low_at;
  integer follow_from;
  integer follow_edge;
  integer follow_count;
  integer follow_length;
  integer follow_due;
  integer follow_bound;

  initial begin
    held_end_at = -1;
    held_low_at = -1;
    follow_from = -1;
    follow_edge = -1;
    follow_count = 0;
    follow_due = -1;
    follow_bound = -1;
  end

  always @(posedge dead) begin
    if (release_at >= 0 && held_end_at < 0) begin
      held_end_at = $time;
      if (clk_out === 1'b0) begin
        held_low_at = $time;
      end
    end
  end

  always @(clk_out) begin
    if (held_end_at >= 0 && (clk_out === 1'b0 || clk_out === 1'b1)) begin
      if (held_low_at < 0 && clk_out === 1'b0) begin
        held_low_at = $time;
      end
      if (follow_from >= 0) begin
        follow_length = $time - follow_edge;
        if (follow_length >= threshold && (follow_length < other_half - FOLLOW_TOLERANCE
            || follow_length > other_half + FOLLOW_TOLERANCE)) begin
          $display("ERROR clk_out %s for %0d ps from %0d ps, not %0d ps +- %0d ps of the new clock",
                   clk_out ? "low" : "high", follow_length, follow_edge, other_half, FOLLOW_TOLERANCE);
          errors = errors + 1;
        end
        follow_count = follow_count + 1;
        follow_edge = $time;
      end else if (clk_out === 1'b1 && mode_at >= 0 && $time >= mode_at) begin
        follow_from = $time;
        follow_edge = $time;
      end
    end
  end

  // End of the held level and the next rise of clk_out
  // With a timed reset, that rise must be the new clock's first edge.
  integer held_fall_at;
  integer rise_after_held;

  initial begin
    held_fall_at = -1;
    rise_after_held = -1;
  end

  always @(clk_out) begin
    if (stop_time >= 0 && $time > stop_time) begin
      if (held_fall_at < 0 && clk_out === 1'b0) begin
        held_fall_at = $time;
      end else if (held_fall_at >= 0 && rise_after_held < 0 && clk_out === 1'b1) begin
        rise_after_held = $time;
      end
    end
  end

  // Events around the stop and restart
  always @(stop_request or probe or edge_seen or enable or dead or gated_clock or selected_clock or clk_out) begin
    if (stop_time >= 0 && $time <= (restart > stop_request_at ? restart : stop_request_at) + EVENT_TAIL) begin
      $display("EVENT %0d clock %b probe %b edge_seen %b stop_request %b enable %b dead %b gclk %b clk_out %b", $time,
               selected_clock, probe, edge_seen, stop_request, enable, dead, gated_clock, clk_out);
    end
  end

  // Shortest phase from the reset until the new clock is taken up
  integer change_at;
  integer transition_length;
  integer transition_shortest;

  initial begin
    change_at = -1;
    transition_shortest = -1;
  end

  always @(clk_out) begin
    if (reset_at >= 0 && change_at >= 0 && (follow_from < 0 || $time == follow_from)) begin
      transition_length = $time - change_at;
      if (transition_shortest < 0 || transition_length < transition_shortest) begin
        transition_shortest = transition_length;
      end
    end
    change_at = $time;
  end

  // Events around the reset, both legs
  always @(both_rst_n or mode or clk_a or clk_b or leg_enable or leg_on or leg_dead or leg_gated_clock or clk_out) begin
    if (reset_at >= 0 && (follow_from < 0 || $time <= follow_from + EVENT_TAIL)) begin
      $display("RESET_EVENT %0d rst_n %b mode %b clock %b%b enable %b%b on %b%b dead %b%b gclk %b%b clk_out %b", $time,
               both_rst_n, mode, clk_b, clk_a, leg_enable[1], leg_enable[0], leg_on[1], leg_on[0], leg_dead[1],
               leg_dead[0], leg_gated_clock[1], leg_gated_clock[0], clk_out);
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
    if (reset_run) begin
      while (release_at < 0 && $time < stop_time + RESET_TIMEOUT) begin
        #(SYS_HALF);
      end
      run_end = $time + (release_at < 0 ? 0 : RESET_RUN_ON);
    end else if (reference) begin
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
    end else if (reset_run) begin
      if (release_at < 0) begin
        $display("ERROR no reset within %0d ps of the stop at %0d ps", RESET_TIMEOUT, stop_time);
        errors = errors + 1;
      end else if (reset_timed ? stop_request_at_reset !== 1'b1 || offset > 0 && dead_at_reset !== 1'b1
                                 || offset < 0 && dead_at_reset !== 1'b0
                   : reset_after_dead ? dead_at_reset !== 1'b1
                   : stop_request_at_reset !== 1'b1 || dead_at_reset !== 1'b0) begin
        $display("ERROR reset at %0d ps with stop request %b and dead %b", reset_at, stop_request_at_reset,
                 dead_at_reset);
        errors = errors + 1;
      end
      if (release_at >= 0 && held_end_at < 0) begin
        $display("ERROR stopped leg not dead again after the release at %0d ps", release_at);
        errors = errors + 1;
      end else if (held_end_at >= 0 && held_low_at < 0) begin
        $display("ERROR clk_out did not fall after the dead flag at %0d ps that follows the release", held_end_at);
        errors = errors + 1;
      end else if (held_end_at >= 0 && held_low_at - held_end_at > DEAD_BOUND) begin
        $display("ERROR clk_out fell at %0d ps, %0d ps after the dead flag at %0d ps that follows the release",
                 held_low_at, held_low_at - held_end_at, held_end_at);
        errors = errors + 1;
      end
      follow_bound = FOLLOW_PERIODS * 2 * other_half;
      if (held_end_at >= 0) begin
        follow_due = held_end_at > mode_at ? held_end_at : mode_at;
        if (follow_from < 0) begin
          $display("ERROR clk_out did not take up the new clock, held level ended at %0d ps", held_end_at);
          errors = errors + 1;
        end else if (follow_from - follow_due > follow_bound) begin
          $display("ERROR clk_out takes up the new clock at %0d ps, %0d ps after %0d ps, over %0d ps", follow_from,
                   follow_from - follow_due, follow_due, follow_bound);
          errors = errors + 1;
        end else if ($time - follow_edge > other_half + FOLLOW_TOLERANCE) begin
          $display("ERROR no clk_out edge since %0d ps", follow_edge);
          errors = errors + 1;
        end
      end
      if (reset_timed && rise_after_held >= 0 && rise_after_held != follow_from) begin
        $display("ERROR clk_out high again at %0d ps after the dead flag, before the new clock at %0d ps",
                 rise_after_held, follow_from);
        errors = errors + 1;
      end
      if (other_on !== 1'b1 || other_dead !== 1'b0) begin
        $display("ERROR new leg not on after the reset (on %b, dead %b)", other_on, other_dead);
        errors = errors + 1;
      end
      $display("RESET at %0d ps release %0d ps mode %0d ps held to %0d ps clk_out low at %0d ps", reset_at, release_at,
               mode_at, held_end_at, held_low_at);
      $display("FOLLOW from %0d ps due %0d ps bound %0d ps phases %0d shortest before %0d ps", follow_from,
               follow_due, follow_bound, follow_count, transition_shortest);
      if (reset_timed) begin
        $display("TIMED reset %0d ps from %0d ps phase %0d ps dead before %b held to %0d ps high again at %0d ps",
                 offset, around, other_phase, dead_at >= 0 && dead_at < reset_at, held_fall_at, rise_after_held);
      end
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

    if (reset_run && !reset_timed) begin
      $display("PHASE %0d ps shortest high %0d ps at %0d ps low %0d ps at %0d ps threshold %0d ps short %0d",
               other_phase, shortest_high, shortest_high_at, shortest_low, shortest_low_at, threshold, short_count);
    end else begin
      $display("OFFSET %0d ps shortest high %0d ps at %0d ps low %0d ps at %0d ps threshold %0d ps short %0d", offset,
               shortest_high, shortest_high_at, shortest_low, shortest_low_at, threshold, short_count);
    end
    if (errors == 0) begin
      $display("MUXRESTART PASS");
    end else begin
      $display("MUXRESTART FAIL");
    end
    $finish;
  end

endmodule
