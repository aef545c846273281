// Receive path. The HO word is registered at the pins, and each active
// channel extracts its lane bytes, applies the voted justification, packs the
// bytes into LO words and writes them to its receive store. The sys side
// reads each store onto the LO pins, a ganged pair in 2.5G mode as one store.
module rx_path (
  input  logic         sys_clk,
  input  logic         ho_clk,
  input  logic         scan_en,
  input  logic         ho_rst_n,
  input  logic [3:0]   store_sys_rst_n,
  input  logic [3:0]   store_ho_rst_n,
  input  logic [3:0]   store_sys_open,
  input  logic [3:0]   store_ho_open,
  input  logic         sys_mode,
  input  logic [3:0]   sys_active,
  input  logic         ho_mode,
  input  logic [31:0]  ho_slot_map,
  input  logic [3:0]   ho_active,
  input  logic [127:0] ho_rx_data,
  input  logic         ho_rx_fs,
  input  logic [7:0]   ho_rx_mfas,
  output logic [127:0] lo_rx_data,
  output logic [3:0]   lo_rx_valid,
  output logic [3:0]   ho_rx_pj,
  output logic [3:0]   ho_rx_dpj,
  output logic [3:0]   ho_rx_nj,
  output logic [3:0]   ho_rx_jc_error,
  output logic [3:0]   ho_rx_jc_corrected,
  output logic [3:0]   ho_rx_overflow,
  output logic         ho_rx_lock,
  output logic         ho_rx_frame_error
);

  logic [127:0]      rx_word;
  logic              next_word_zero;
  logic              in_frame;
  logic              word_zero;
  logic              word_one;
  logic [1:0]        row;
  logic [2:0]        frame_number;

  logic [3:0]        channel_clk;
  logic [3:0]        pack_valid;
  logic [3:0][31:0]  pack_first_word;
  logic [1:0][31:0]  pack_second_word;

  logic [3:0]        write_full;
  logic [3:0][9:0]   write_pointer_gray;
  logic [3:0][9:0]   read_pointer_gray;
  logic [3:0]        read_ready;
  logic [3:0]        read_enable;
  logic [3:0][31:0]  lo_word;

  // HO input register
  always_ff @(posedge ho_clk) begin
    rx_word <= ho_rx_data;
  end

  ho_rx_frame u_frame (
    .clk            (ho_clk),
    .rst_n          (ho_rst_n),
    .frame_start    (ho_rx_fs),
    .multiframe     (ho_rx_mfas[2:0]),
    .next_word_zero (next_word_zero),
    .in_frame       (in_frame),
    .word_zero      (word_zero),
    .word_one       (word_one),
    .row            (row),
    .frame_number   (frame_number),
    .lock           (ho_rx_lock),
    .frame_error    (ho_rx_frame_error)
  );

  // Channels
  for (genvar c = 0; c < 4; c++) begin : gen_channel
    localparam bit PAIR = c % 2 == 0;
    localparam int BYTES = PAIR ? 8 : 4;
    localparam int WORDS = PAIR ? 2 : 1;

    logic                  active_delayed;
    logic                  gate_enable;
    logic                  run;
    logic [BYTES-1:0][7:0] lane_bytes;
    logic [BYTES-1:0][7:0] data_bytes;
    logic [3:0]            byte_count;
    logic [2:0]            first_slot;
    logic [2:0]            second_slot;
    logic [1:0]            slot_count;
    logic                  pair_mode;
    logic [32*WORDS-1:0]   words;

    // Clock held for two cycles after the channel turns inactive
    always_ff @(posedge ho_clk or negedge store_ho_rst_n[c]) begin
      if (!store_ho_rst_n[c]) begin
        active_delayed <= 1'b0;
        gate_enable <= 1'b0;
      end else begin
        active_delayed <= ho_active[c];
        gate_enable <= ho_active[c] || active_delayed;
      end
    end

    clock_gate u_gate (
      .clk_in      (ho_clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .clk_out     (channel_clk[c])
    );

    assign run = ho_active[c] && store_ho_open[c];

    rx_extract #(
      .CHANNEL (c),
      .PAIR    (PAIR)
    ) u_extract (
      .clk         (channel_clk[c]),
      .rst_n       (store_ho_rst_n[c]),
      .mode        (ho_mode),
      .slot_map    (ho_slot_map),
      .word        (rx_word),
      .word_zero   (next_word_zero),
      .lane_bytes  (lane_bytes),
      .first_slot  (first_slot),
      .second_slot (second_slot),
      .slot_count  (slot_count),
      .pair_mode   (pair_mode)
    );

    rx_justify #(
      .PAIR (PAIR)
    ) u_justify (
      .clk             (channel_clk[c]),
      .rst_n           (store_ho_rst_n[c]),
      .run             (run),
      .in_frame        (in_frame),
      .word_zero       (word_zero),
      .word_one        (word_one),
      .row             (row),
      .frame_number    (frame_number),
      .first_slot      (first_slot),
      .second_slot     (second_slot),
      .slot_count      (slot_count),
      .pair_mode       (pair_mode),
      .lane_bytes      (lane_bytes),
      .data_bytes      (data_bytes),
      .byte_count      (byte_count),
      .positive        (ho_rx_pj[c]),
      .double_positive (ho_rx_dpj[c]),
      .negative        (ho_rx_nj[c]),
      .jc_error        (ho_rx_jc_error[c]),
      .jc_corrected    (ho_rx_jc_corrected[c])
    );

    rx_pack #(
      .PAIR (PAIR)
    ) u_pack (
      .clk        (channel_clk[c]),
      .rst_n      (store_ho_rst_n[c]),
      .run        (run),
      .pair_mode  (pair_mode),
      .data_bytes (data_bytes),
      .byte_count (byte_count),
      .word_valid (pack_valid[c]),
      .words      (words)
    );

    assign pack_first_word[c] = words[32*WORDS-1 -: 32];
    if (PAIR) begin : gen_second
      assign pack_second_word[c/2] = words[31:0];
    end
  end

  // Stores
  for (genvar s = 0; s < 4; s++) begin : gen_store
    localparam bit UPPER = s % 2 == 1;
    localparam int PARTNER = s ^ 1;

    logic        ho_store_active;
    logic        sys_store_active;
    logic        store_clk_ho;
    logic        store_clk_sys;
    logic        sys_active_delayed;
    logic        sys_gate_enable;
    logic        word_valid;
    logic [31:0] word;
    logic        blocked;
    logic        overflow;
    logic        ram_write_enable;
    logic [8:0]  ram_write_address;
    logic [31:0] ram_write_data;
    logic [8:0]  ram_read_address;
    logic [31:0] ram_read_data;

    // The upper store of a 2.5G gang belongs to the lower store's channel
    if (UPPER) begin : gen_upper
      logic ho_active_delayed;
      logic ho_gate_enable;

      assign ho_store_active = ho_mode ? ho_active[s-1] : ho_active[s];
      assign sys_store_active = sys_mode ? sys_active[s-1] : sys_active[s];
      assign word_valid = ho_mode ? pack_valid[s-1] : pack_valid[s];
      assign word = ho_mode ? pack_second_word[s/2] : pack_first_word[s];

      always_ff @(posedge ho_clk or negedge store_ho_rst_n[s]) begin
        if (!store_ho_rst_n[s]) begin
          ho_active_delayed <= 1'b0;
          ho_gate_enable <= 1'b0;
        end else begin
          ho_active_delayed <= ho_store_active;
          ho_gate_enable <= ho_store_active || ho_active_delayed;
        end
      end

      clock_gate u_ho_gate (
        .clk_in      (ho_clk),
        .enable      (ho_gate_enable),
        .test_enable (scan_en),
        .clk_out     (store_clk_ho)
      );
    end else begin : gen_lower
      // Same user in both modes, so the channel's gated clock serves
      assign ho_store_active = ho_active[s];
      assign sys_store_active = sys_active[s];
      assign word_valid = pack_valid[s];
      assign word = pack_first_word[s];
      assign store_clk_ho = channel_clk[s];
    end

    always_ff @(posedge sys_clk or negedge store_sys_rst_n[s]) begin
      if (!store_sys_rst_n[s]) begin
        sys_active_delayed <= 1'b0;
        sys_gate_enable <= 1'b0;
      end else begin
        sys_active_delayed <= sys_store_active;
        sys_gate_enable <= sys_store_active || sys_active_delayed;
      end
    end

    clock_gate u_sys_gate (
      .clk_in      (sys_clk),
      .enable      (sys_gate_enable),
      .test_enable (scan_en),
      .clk_out     (store_clk_sys)
    );

    // A gang writes both halves of a pair or neither
    assign blocked = ho_mode && (write_full[PARTNER] || !store_ho_open[PARTNER]);

    rx_store_write u_write (
      .clk                (store_clk_ho),
      .rst_n              (store_ho_rst_n[s]),
      .run                (ho_store_active && store_ho_open[s]),
      .word_valid         (word_valid),
      .word               (word),
      .blocked            (blocked),
      .read_pointer_gray  (read_pointer_gray[s]),
      .full               (write_full[s]),
      .write_pointer_gray (write_pointer_gray[s]),
      .ram_write_enable   (ram_write_enable),
      .ram_write_address  (ram_write_address),
      .ram_write_data     (ram_write_data),
      .overflow           (overflow)
    );

    // The gang reports its overflow on the lower store's channel
    assign ho_rx_overflow[s] = overflow && !(UPPER && ho_mode);

    store_ram u_ram (
      .write_clk     (ho_clk),
      .write_enable  (ram_write_enable),
      .write_address (ram_write_address),
      .write_data    (ram_write_data),
      .read_clk      (sys_clk),
      .read_enable   (read_enable[s]),
      .read_address  (ram_read_address),
      .read_data     (ram_read_data)
    );

    rx_store_read #(
      .UPPER (UPPER)
    ) u_read (
      .clk                (store_clk_sys),
      .rst_n              (store_sys_rst_n[s]),
      .run                (sys_store_active && store_sys_open[s]),
      .gang               (sys_mode),
      .write_pointer_gray (write_pointer_gray[s]),
      .read_pointer_gray  (read_pointer_gray[s]),
      .ready              (read_ready[s]),
      .partner_ready      (read_ready[PARTNER]),
      .read_enable        (read_enable[s]),
      .read_address       (ram_read_address),
      .read_data          (ram_read_data),
      .partner_word       (lo_word[PARTNER]),
      .word               (lo_word[s]),
      .word_valid         (lo_rx_valid[s])
    );

    assign lo_rx_data[32*s +: 32] = lo_word[s];
  end

endmodule
