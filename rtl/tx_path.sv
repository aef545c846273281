// Transmit path. LO words are written into the four stores on sys_clk and
// read on the HO clock. Each active channel realigns its store's bytes onto
// its data lanes and justifies by its fill, and the assemble unit merges the
// channels into ho_tx_data at the positions the frame unit gives.
module tx_path (
  input  logic         sys_clk,
  input  logic         ho_clk,
  input  logic         scan_en,
  input  logic         ho_rst_n,
  input  logic [3:0]   store_sys_rst_n,
  input  logic [3:0]   store_ho_rst_n,
  input  logic [3:0]   store_sys_open,
  input  logic [3:0]   store_ho_open,
  input  logic [127:0] lo_tx_data,
  input  logic [3:0]   lo_tx_valid,
  input  logic         sys_mode,
  input  logic [3:0]   sys_active,
  input  logic         ho_mode,
  input  logic [31:0]  ho_slot_map,
  input  logic [3:0]   ho_active,
  input  logic [12:0]  ho_low,
  input  logic [12:0]  ho_high,
  input  logic         ho_tx_fs,
  input  logic [7:0]   ho_tx_mfas,
  output logic [127:0] ho_tx_data,
  output logic [3:0]   sys_tx_drop,
  output logic [3:0]   ho_tx_pj,
  output logic [3:0]   ho_tx_nj,
  output logic [3:0]   ho_tx_underflow,
  output logic [3:0]   ho_tx_started,
  output logic         ho_tx_lock,
  output logic         ho_tx_frame_error
);

  logic [3:0]         sys_user_active;
  logic [3:0]         ho_user_active;
  logic [3:0]         store_sys_clk;
  logic [3:0]         store_ho_clk;
  logic [3:0]         channel_clk;
  logic [3:0][9:0]    write_pointer_gray;
  logic [3:0][9:0]    read_pointer_gray;
  logic [3:0]         store_full;
  logic [3:0]         store_drop;
  logic [3:0]         store_read_request;
  logic [3:0]         store_has_data;
  logic [3:0][9:0]    store_fill;
  logic [3:0]         store_captured_valid;
  logic [3:0][31:0]   store_captured_data;
  logic [3:0]         channel_read_request;
  logic [3:0]         channel_underflow;
  logic [3:0][1:0]    channel_jc;
  logic [3:0][127:0]  channel_lanes;
  logic               position_valid;
  logic               word_zero;
  logic               word_one;
  logic               row_four;
  logic               frame_start;
  logic [2:0]         slot;

  // Frame position
  ho_tx_frame u_frame (
    .clk            (ho_clk),
    .rst_n          (ho_rst_n),
    .mode           (ho_mode),
    .fs             (ho_tx_fs),
    .mfas           (ho_tx_mfas),
    .position_valid (position_valid),
    .word_zero      (word_zero),
    .word_one       (word_one),
    .row_four       (row_four),
    .frame_start    (frame_start),
    .slot           (slot),
    .lock           (ho_tx_lock),
    .frame_error    (ho_tx_frame_error)
  );

  // Stores
  // In 2.5G mode the upper store of each pair takes the lower channel's LO
  // lane, clock enable and read requests.
  for (genvar store = 0; store < 4; store++) begin : gen_store
    localparam int PARTNER = store ^ 1;
    localparam int LOWER = store & ~1;

    logic [1:0]  sys_hold;
    logic        pin_valid;
    logic [31:0] pin_data;
    logic        write_enable;
    logic [8:0]  write_address;
    logic [31:0] write_data;
    logic        read_enable;
    logic [8:0]  read_address;
    logic [31:0] read_data;

    if (store % 2 == 1) begin : gen_upper
      logic [1:0] ho_hold;

      assign sys_user_active[store] = sys_mode ? sys_active[LOWER] : sys_active[store];
      assign ho_user_active[store] = ho_mode ? ho_active[LOWER] : ho_active[store];
      assign pin_valid = sys_mode ? lo_tx_valid[LOWER] : lo_tx_valid[store];
      assign pin_data = sys_mode ? lo_tx_data[32 * LOWER +: 32] : lo_tx_data[32 * store +: 32];
      assign store_read_request[store] = ho_mode ? channel_read_request[LOWER] : channel_read_request[store];
      assign sys_tx_drop[store] = store_drop[store] && !sys_mode;

      // HO store clock
      always_ff @(posedge ho_clk or negedge ho_rst_n) begin
        if (!ho_rst_n) begin
          ho_hold <= '0;
        end else begin
          ho_hold <= {ho_hold[0], ho_user_active[store]};
        end
      end

      clock_gate u_ho_gate (
        .clk_in      (ho_clk),
        .enable      (ho_user_active[store] || (ho_hold != 2'b00)),
        .test_enable (scan_en),
        .clk_out     (store_ho_clk[store])
      );
    end else begin : gen_lower
      assign sys_user_active[store] = sys_active[store];
      assign ho_user_active[store] = ho_active[store];
      assign pin_valid = lo_tx_valid[store];
      assign pin_data = lo_tx_data[32 * store +: 32];
      assign store_read_request[store] = channel_read_request[store];
      assign sys_tx_drop[store] = store_drop[store];

      // The lower store's user is always its own channel
      assign store_ho_clk[store] = channel_clk[store];
    end

    // Sys store clock
    // The gate stays on for two cycles after its user turns inactive, so
    // the pin registers clear before the clock stops. It also runs while the
    // store is in reset, so the pin registers, which have no reset, hold
    // defined values before the user turns active.
    always_ff @(posedge sys_clk or negedge store_sys_rst_n[store]) begin
      if (!store_sys_rst_n[store]) begin
        sys_hold <= '0;
      end else begin
        sys_hold <= {sys_hold[0], sys_user_active[store]};
      end
    end

    clock_gate u_sys_gate (
      .clk_in      (sys_clk),
      .enable      (sys_user_active[store] || (sys_hold != 2'b00) || !store_sys_rst_n[store]),
      .test_enable (scan_en),
      .clk_out     (store_sys_clk[store])
    );

    tx_store_write #(
      .UPPER (store % 2 == 1)
    ) u_write (
      .clk                (store_sys_clk[store]),
      .rst_n              (store_sys_rst_n[store]),
      .ganged             (sys_mode),
      .active             (sys_user_active[store]),
      .store_open         (store_sys_open[store]),
      .partner_open       (store_sys_open[PARTNER]),
      .partner_full       (store_full[PARTNER]),
      .pin_valid          (pin_valid),
      .pin_data           (pin_data),
      .read_pointer_gray  (read_pointer_gray[store]),
      .write_pointer_gray (write_pointer_gray[store]),
      .full               (store_full[store]),
      .drop               (store_drop[store]),
      .write_enable       (write_enable),
      .write_address      (write_address),
      .write_data         (write_data)
    );

    store_ram u_ram (
      .write_clk     (sys_clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_clk      (ho_clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    tx_store_read u_read (
      .clk                (store_ho_clk[store]),
      .rst_n              (store_ho_rst_n[store]),
      .run                (store_ho_open[store] && ho_user_active[store]),
      .write_pointer_gray (write_pointer_gray[store]),
      .read_pointer_gray  (read_pointer_gray[store]),
      .read_request       (store_read_request[store]),
      .has_data           (store_has_data[store]),
      .fill               (store_fill[store]),
      .read_enable        (read_enable),
      .read_address       (read_address),
      .read_data          (read_data),
      .captured_valid     (store_captured_valid[store]),
      .captured_data      (store_captured_data[store])
    );
  end

  // Channels
  for (genvar channel = 0; channel < 4; channel++) begin : gen_channel
    localparam bit WIDE = channel % 2 == 0;

    logic [1:0]  ho_hold;
    logic        run;
    logic        ganged;
    logic        has_data;
    logic [9:0]  upper_fill;
    logic [31:0] upper_data;

    // Channel clock
    always_ff @(posedge ho_clk or negedge ho_rst_n) begin
      if (!ho_rst_n) begin
        ho_hold <= '0;
      end else begin
        ho_hold <= {ho_hold[0], ho_active[channel]};
      end
    end

    clock_gate u_gate (
      .clk_in      (ho_clk),
      .enable      (ho_active[channel] || (ho_hold != 2'b00)),
      .test_enable (scan_en),
      .clk_out     (channel_clk[channel])
    );

    assign run = ho_active[channel] && store_ho_open[channel];

    // Store pair in 2.5G mode
    if (WIDE) begin : gen_pair
      assign ganged = ho_mode;
      assign has_data = store_has_data[channel] && (!ho_mode || store_has_data[channel + 1]);
      assign upper_fill = store_fill[channel + 1];
      assign upper_data = store_captured_data[channel + 1];
    end else begin : gen_single
      assign ganged = 1'b0;
      assign has_data = store_has_data[channel];
      assign upper_fill = '0;
      assign upper_data = '0;
    end

    tx_justify #(
      .CHANNEL (2'(channel))
    ) u_justify (
      .clk             (channel_clk[channel]),
      .rst_n           (store_ho_rst_n[channel]),
      .run             (run),
      .ganged          (ganged),
      .lower_fill      (store_fill[channel]),
      .upper_fill      (upper_fill),
      .low             (ho_low),
      .high            (ho_high),
      .slot_map        (ho_slot_map),
      .frame_start     (frame_start),
      .slot            (slot),
      .underflow       (channel_underflow[channel]),
      .started         (ho_tx_started[channel]),
      .jc              (channel_jc[channel]),
      .positive_event  (ho_tx_pj[channel]),
      .negative_event  (ho_tx_nj[channel]),
      .underflow_event (ho_tx_underflow[channel])
    );

    tx_realign #(
      .CHANNEL (2'(channel)),
      .WIDE    (WIDE)
    ) u_realign (
      .clk            (channel_clk[channel]),
      .rst_n          (store_ho_rst_n[channel]),
      .run            (run),
      .mode           (ho_mode),
      .slot_map       (ho_slot_map),
      .position_valid (position_valid),
      .word_zero      (word_zero),
      .word_one       (word_one),
      .row_four       (row_four),
      .slot           (slot),
      .jc             (channel_jc[channel]),
      .started        (ho_tx_started[channel]),
      .underflow      (channel_underflow[channel]),
      .store_has_data (has_data),
      .read_request   (channel_read_request[channel]),
      .read_valid     (store_captured_valid[channel]),
      .lower_data     (store_captured_data[channel]),
      .upper_data     (upper_data),
      .lanes          (channel_lanes[channel])
    );
  end

  // HO word
  tx_assemble #(
    .CHANNELS (4)
  ) u_assemble (
    .clk           (ho_clk),
    .rst_n         (ho_rst_n),
    .control_word  (position_valid && word_zero && !row_four),
    .channel_lanes (channel_lanes),
    .channel_jc    (channel_jc),
    .data          (ho_tx_data)
  );

endmodule
