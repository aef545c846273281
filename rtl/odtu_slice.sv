// ODTU multiplexer and demultiplexer slice of one OTN line port
module odtu_slice #(
  parameter int CHANNELS = 4
) (
  input  logic                   sys_clk,
  input  logic                   sys_rst_n,
  input  logic [32*CHANNELS-1:0] lo_tx_data,
  input  logic [CHANNELS-1:0]    lo_tx_valid,
  output logic [32*CHANNELS-1:0] lo_rx_data,
  output logic [CHANNELS-1:0]    lo_rx_valid,

  input  logic                   ho_clk_a,
  input  logic                   ho_clk_b,
  input  logic                   ho_rst_n,
  input  logic                   ho_tx_fs,
  input  logic [7:0]             ho_tx_mfas,
  output logic [127:0]           ho_tx_data,
  input  logic [127:0]           ho_rx_data,
  input  logic                   ho_rx_fs,
  input  logic [7:0]             ho_rx_mfas,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  input  logic                   scan_clk,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  localparam int EVENTS = 9 * CHANNELS + 2;

  logic                   sys_root_clk;
  logic                   ho_root_clk;

  logic                   both_rst_n;
  logic                   sys_reset_n;
  logic                   sys_both_rst_n;
  logic                   ho_both_rst_n;
  logic                   ho_frame_rst_n;
  logic                   slave_out_of_reset;

  logic [CHANNELS-1:0]    store_channel_reset;
  logic [CHANNELS-1:0]    store_sys_rst_n;
  logic [CHANNELS-1:0]    store_ho_rst_n;
  logic [CHANNELS-1:0]    store_sys_open;
  logic [CHANNELS-1:0]    store_ho_open;

  logic                   control_mode;
  logic [CHANNELS-1:0]    channel_enable;
  logic [CHANNELS-1:0]    channel_reset;
  logic [31:0]            slot_map;
  logic [12:0]            tx_low;
  logic [12:0]            tx_high;

  logic [CHANNELS-1:0]    sys_active;
  logic                   ho_mode;
  logic [CHANNELS-1:0]    ho_active;
  logic [31:0]            ho_slot_map;
  logic [12:0]            ho_low;
  logic [12:0]            ho_high;

  logic [1:0]             leg_on;
  logic [1:0]             leg_dead;

  logic [CHANNELS-1:0]    sys_tx_drop;
  logic [CHANNELS-1:0]    ho_tx_pj;
  logic [CHANNELS-1:0]    ho_tx_nj;
  logic [CHANNELS-1:0]    ho_tx_underflow;
  logic [CHANNELS-1:0]    ho_tx_started;
  logic                   ho_tx_lock;
  logic                   ho_tx_frame_error;
  logic [CHANNELS-1:0]    ho_rx_pj;
  logic [CHANNELS-1:0]    ho_rx_dpj;
  logic [CHANNELS-1:0]    ho_rx_nj;
  logic [CHANNELS-1:0]    ho_rx_jc_error;
  logic [CHANNELS-1:0]    ho_rx_jc_corrected;
  logic [CHANNELS-1:0]    ho_rx_overflow;
  logic                   ho_rx_lock;
  logic                   ho_rx_frame_error;

  logic [EVENTS-1:0]      ho_events;
  logic [EVENTS-1:0]      sys_events;
  logic [CHANNELS-1:0]    sys_tx_pj;
  logic [CHANNELS-1:0]    sys_tx_nj;
  logic [CHANNELS-1:0]    sys_tx_underflow;
  logic                   sys_tx_frame_error;
  logic [CHANNELS-1:0]    sys_rx_pj;
  logic [CHANNELS-1:0]    sys_rx_dpj;
  logic [CHANNELS-1:0]    sys_rx_nj;
  logic [CHANNELS-1:0]    sys_rx_jc_error;
  logic [CHANNELS-1:0]    sys_rx_jc_corrected;
  logic [CHANNELS-1:0]    sys_rx_overflow;
  logic                   sys_rx_frame_error;
  logic [CHANNELS-1:0]    sys_tx_started;
  logic                   sys_tx_lock;
  logic                   sys_rx_lock;

  // Clock roots
  clock_scan_mux u_sys_clock_root (
    .clk_functional (sys_clk),
    .clk_scan       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (sys_root_clk)
  );

  ho_clock_mux u_ho_clock_mux (
    .clk_a          (ho_clk_a),
    .clk_b          (ho_clk_b),
    .clk_scan       (scan_clk),
    .sys_clk        (sys_root_clk),
    .sys_both_rst_n (sys_both_rst_n),
    .both_rst_n     (both_rst_n),
    .scan_mode      (scan_mode),
    .mode           (control_mode),
    .clk_out        (ho_root_clk),
    .leg_on         (leg_on),
    .leg_dead       (leg_dead)
  );

  // Domain resets
  // The reset of both domains is asserted only while both pins are low.
  assign both_rst_n = sys_rst_n | ho_rst_n;

  reset_sync u_sys_reset_sync (
    .clk         (sys_root_clk),
    .async_rst_n (sys_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (sys_reset_n)
  );

  reset_sync u_sys_both_reset_sync (
    .clk         (sys_root_clk),
    .async_rst_n (both_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (sys_both_rst_n)
  );

  reset_sync u_ho_both_reset_sync (
    .clk         (ho_root_clk),
    .async_rst_n (both_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (ho_both_rst_n)
  );

  reset_sync u_ho_frame_reset_sync (
    .clk         (ho_root_clk),
    .async_rst_n (ho_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (ho_frame_rst_n)
  );

  // Slave reset state
  // Asserted and released on clock edges only, so the slave never sees a
  // data phase cut by an asynchronous reset.
  sync_2ff u_slave_reset_sync (
    .clk      (sys_root_clk),
    .rst_n    (sys_both_rst_n),
    .async_in (sys_rst_n),
    .sync_out (slave_out_of_reset)
  );

  // Store resets
  // The channel reset of each store's user is registered, so a change of
  // mode can't glitch a store reset.
  always_ff @(posedge sys_root_clk or negedge sys_both_rst_n) begin
    if (!sys_both_rst_n) begin
      store_channel_reset <= '0;
    end else begin
      for (int store = 0; store < CHANNELS; store++) begin
        store_channel_reset[store] <= channel_reset[control_mode ? (store & ~1) : store];
      end
    end
  end

  for (genvar store = 0; store < CHANNELS; store++) begin : gen_store_reset
    logic store_rst_n;

    // The channel reset is a register, so in test mode it is held off like the
    // other resets, or shifted data would clear the synchronizers.
    assign store_rst_n = sys_rst_n & ho_rst_n & (~store_channel_reset[store] | scan_mode);

    reset_sync u_sys_reset_sync (
      .clk         (sys_root_clk),
      .async_rst_n (store_rst_n),
      .scan_mode   (scan_mode),
      .rst_n       (store_sys_rst_n[store])
    );

    reset_sync u_ho_reset_sync (
      .clk         (ho_root_clk),
      .async_rst_n (store_rst_n),
      .scan_mode   (scan_mode),
      .rst_n       (store_ho_rst_n[store])
    );

    sync_2ff u_sys_open_sync (
      .clk      (sys_root_clk),
      .rst_n    (store_sys_rst_n[store]),
      .async_in (store_ho_rst_n[store]),
      .sync_out (store_sys_open[store])
    );

    sync_2ff u_ho_open_sync (
      .clk      (ho_root_clk),
      .rst_n    (store_ho_rst_n[store]),
      .async_in (store_sys_rst_n[store]),
      .sync_out (store_ho_open[store])
    );
  end

  // Registers
  ahb_regs #(
    .CHANNELS (CHANNELS)
  ) u_ahb_regs (
    .clk             (sys_root_clk),
    .both_rst_n      (sys_both_rst_n),
    .rst_n           (sys_reset_n),
    .in_reset        (~slave_out_of_reset),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .control_mode    (control_mode),
    .channel_enable  (channel_enable),
    .channel_reset   (channel_reset),
    .slot_map        (slot_map),
    .tx_low          (tx_low),
    .tx_high         (tx_high),
    .leg_on          (leg_on),
    .leg_dead        (leg_dead),
    .tx_lock         (sys_tx_lock),
    .rx_lock         (sys_rx_lock),
    .tx_started      (sys_tx_started),
    .tx_drop         (sys_tx_drop),
    .tx_pj           (sys_tx_pj),
    .tx_nj           (sys_tx_nj),
    .tx_underflow    (sys_tx_underflow),
    .tx_frame_error  (sys_tx_frame_error),
    .rx_pj           (sys_rx_pj),
    .rx_dpj          (sys_rx_dpj),
    .rx_nj           (sys_rx_nj),
    .rx_jc_error     (sys_rx_jc_error),
    .rx_jc_corrected (sys_rx_jc_corrected),
    .rx_overflow     (sys_rx_overflow),
    .rx_frame_error  (sys_rx_frame_error)
  );

  config_sync #(
    .CHANNELS (CHANNELS)
  ) u_config_sync (
    .sys_clk      (sys_root_clk),
    .sys_rst_n    (sys_both_rst_n),
    .ho_clk       (ho_root_clk),
    .ho_rst_n     (ho_both_rst_n),
    .sys_mode     (control_mode),
    .sys_enable   (channel_enable),
    .sys_slot_map (slot_map),
    .sys_low      (tx_low),
    .sys_high     (tx_high),
    .sys_active   (sys_active),
    .ho_mode      (ho_mode),
    .ho_active    (ho_active),
    .ho_slot_map  (ho_slot_map),
    .ho_low       (ho_low),
    .ho_high      (ho_high)
  );

  // HO events to sys
  // The source toggles are reset only with both domains, so a reset of one
  // domain alone never makes a count.
  assign ho_events = {
    ho_rx_frame_error,
    ho_rx_overflow,
    ho_rx_jc_corrected,
    ho_rx_jc_error,
    ho_rx_nj,
    ho_rx_dpj,
    ho_rx_pj,
    ho_tx_frame_error,
    ho_tx_underflow,
    ho_tx_nj,
    ho_tx_pj
  };

  for (genvar event_index = 0; event_index < EVENTS; event_index++) begin : gen_event_sync
    event_sync u_event_sync (
      .src_clk   (ho_root_clk),
      .src_rst_n (ho_both_rst_n),
      .src_event (ho_events[event_index]),
      .dst_clk   (sys_root_clk),
      .dst_rst_n (sys_reset_n),
      .dst_event (sys_events[event_index])
    );
  end

  assign {
    sys_rx_frame_error,
    sys_rx_overflow,
    sys_rx_jc_corrected,
    sys_rx_jc_error,
    sys_rx_nj,
    sys_rx_dpj,
    sys_rx_pj,
    sys_tx_frame_error,
    sys_tx_underflow,
    sys_tx_nj,
    sys_tx_pj
  } = sys_events;

  // HO status levels to sys
  sync_2ff #(
    .WIDTH (CHANNELS + 2)
  ) u_status_sync (
    .clk      (sys_root_clk),
    .rst_n    (sys_reset_n),
    .async_in ({ho_tx_started, ho_rx_lock, ho_tx_lock}),
    .sync_out ({sys_tx_started, sys_rx_lock, sys_tx_lock})
  );

  // Transmit direction
  tx_path u_tx_path (
    .sys_clk           (sys_root_clk),
    .ho_clk            (ho_root_clk),
    .scan_en           (scan_en),
    .ho_rst_n          (ho_frame_rst_n),
    .store_sys_rst_n   (store_sys_rst_n),
    .store_ho_rst_n    (store_ho_rst_n),
    .store_sys_open    (store_sys_open),
    .store_ho_open     (store_ho_open),
    .lo_tx_data        (lo_tx_data),
    .lo_tx_valid       (lo_tx_valid),
    .sys_mode          (control_mode),
    .sys_active        (sys_active),
    .ho_mode           (ho_mode),
    .ho_slot_map       (ho_slot_map),
    .ho_active         (ho_active),
    .ho_low            (ho_low),
    .ho_high           (ho_high),
    .ho_tx_fs          (ho_tx_fs),
    .ho_tx_mfas        (ho_tx_mfas),
    .ho_tx_data        (ho_tx_data),
    .sys_tx_drop       (sys_tx_drop),
    .ho_tx_pj          (ho_tx_pj),
    .ho_tx_nj          (ho_tx_nj),
    .ho_tx_underflow   (ho_tx_underflow),
    .ho_tx_started     (ho_tx_started),
    .ho_tx_lock        (ho_tx_lock),
    .ho_tx_frame_error (ho_tx_frame_error)
  );

  // Receive direction
  rx_path u_rx_path (
    .sys_clk            (sys_root_clk),
    .ho_clk             (ho_root_clk),
    .scan_en            (scan_en),
    .ho_rst_n           (ho_frame_rst_n),
    .store_sys_rst_n    (store_sys_rst_n),
    .store_ho_rst_n     (store_ho_rst_n),
    .store_sys_open     (store_sys_open),
    .store_ho_open      (store_ho_open),
    .sys_mode           (control_mode),
    .sys_active         (sys_active),
    .ho_mode            (ho_mode),
    .ho_slot_map        (ho_slot_map),
    .ho_active          (ho_active),
    .ho_rx_data         (ho_rx_data),
    .ho_rx_fs           (ho_rx_fs),
    .ho_rx_mfas         (ho_rx_mfas),
    .lo_rx_data         (lo_rx_data),
    .lo_rx_valid        (lo_rx_valid),
    .ho_rx_pj           (ho_rx_pj),
    .ho_rx_dpj          (ho_rx_dpj),
    .ho_rx_nj           (ho_rx_nj),
    .ho_rx_jc_error     (ho_rx_jc_error),
    .ho_rx_jc_corrected (ho_rx_jc_corrected),
    .ho_rx_overflow     (ho_rx_overflow),
    .ho_rx_lock         (ho_rx_lock),
    .ho_rx_frame_error  (ho_rx_frame_error)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
