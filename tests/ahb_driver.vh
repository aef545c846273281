// AHB master and register map of the four-state benches
// The including bench provides sys_clk, the ahb_* pins, DRIVE_DELAY, fail()
// and CHECK_HRESP, which turns on the OKAY check of every data phase.

localparam [11:0] ADDR_ID = 12'h000;
localparam [11:0] ADDR_CONTROL = 12'h004;
localparam [11:0] ADDR_SLOT_MAP = 12'h008;
localparam [11:0] ADDR_STATUS = 12'h010;

function automatic [31:0] control_word(input mode, input [3:0] channel_reset);
  begin
    control_word = {20'd0, channel_reset, 4'hF, 3'd0, mode};
  end
endfunction

// Driven after the sys edge and sampled at the falling edge
task automatic wait_ready(input string phase_name);
  integer waits;
  begin
    waits = 0;
    @(negedge sys_clk);
    while (ahb_hreadyout !== 1'b1 && waits < 2000) begin
      waits = waits + 1;
      @(negedge sys_clk);
    end
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("hreadyout %b for 2000 cycles in the %s phase", ahb_hreadyout, phase_name));
  end
endtask

task automatic ahb_transfer(input write, input [11:0] address, input [31:0] write_data, output [31:0] read_data);
  begin
    @(posedge sys_clk);
    #DRIVE_DELAY;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'b010;
    wait_ready("address");

    @(posedge sys_clk);
    #DRIVE_DELAY;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    wait_ready("data");
    read_data = ahb_hrdata;
    if (CHECK_HRESP && ahb_hresp !== 1'b0)
      fail($sformatf("hresp %b on a 32-bit transfer at 0x%03h", ahb_hresp, address));
    @(posedge sys_clk);
  end
endtask

task automatic ahb_write(input [11:0] address, input [31:0] data);
  reg [31:0] unused;
  begin
    ahb_transfer(1'b1, address, data, unused);
  end
endtask

task automatic ahb_read(input [11:0] address, output [31:0] data);
  begin
    ahb_transfer(1'b0, address, 32'd0, data);
  end
endtask
