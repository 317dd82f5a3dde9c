// AXI4-Lite host
module hsd_axil_host
  import hsd_tb_pkg::*;
(
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  real    drive_delay = 0.1;
  int     skew_percent = 0;
  int     timeout_cycles = 20000;
  bit     write_active = 0;
  bit     read_active = 0;
  longint write_response_cycle = 0;
  int     reset_edges = 0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  function automatic int skew();
    if (skew_percent > 0 && $urandom_range(99) < skew_percent) begin
      return $urandom_range(3) + 1;
    end
    return 0;
  endfunction

  // Write one word and return the response, RESP_DROPPED or RESP_TIMEOUT
  task automatic write(input logic [11:0] address, input logic [31:0] data, output int result);
    int address_wait = skew();
    int data_wait = skew();
    bit address_done = 0;
    bit data_done = 0;
    int waited = 0;
    while (write_active) begin
      @(posedge axil_clk);
    end
    write_active = 1;
    result = RESP_TIMEOUT;
    #(drive_delay);
    awaddr = address;
    wdata = data;
    wstrb = skew_percent > 0 ? 4'($urandom()) : 4'hF;
    bready = 1'b1;
    forever begin
      awvalid = !address_done && address_wait == 0;
      wvalid = !data_done && data_wait == 0;
      @(posedge axil_clk);
      if (!axil_rst_n) begin
        result = RESP_DROPPED;
        break;
      end
      if (awvalid && awready === 1'b1) begin
        address_done = 1;
      end
      if (wvalid && wready === 1'b1) begin
        data_done = 1;
      end
      if (bvalid === 1'b1) begin
        if (!(address_done && data_done)) begin
          fail($sformatf("write %h: response before address and data", address));
        end
        result = int'(bresp);
        write_response_cycle = cycle;
        break;
      end
      if (address_wait > 0) begin
        address_wait--;
      end
      if (data_wait > 0) begin
        data_wait--;
      end
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("write %h: no response", address));
        break;
      end
      #(drive_delay);
    end
    #(drive_delay);
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    write_active = 0;
  endtask

  // Read one word
  task automatic read(input logic [11:0] address, output logic [31:0] data, output int result);
    bit address_done = 0;
    int waited = 0;
    while (read_active) begin
      @(posedge axil_clk);
    end
    read_active = 1;
    result = RESP_TIMEOUT;
    data = 'x;
    #(drive_delay);
    araddr = address;
    rready = 1'b1;
    forever begin
      arvalid = !address_done;
      @(posedge axil_clk);
      if (!axil_rst_n) begin
        result = RESP_DROPPED;
        break;
      end
      if (arvalid && arready === 1'b1) begin
        address_done = 1;
      end
      if (rvalid === 1'b1) begin
        if (!address_done) begin
          fail($sformatf("read %h: data before address", address));
        end
        data = rdata;
        result = int'(rresp);
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("read %h: no response", address));
        break;
      end
      #(drive_delay);
    end
    #(drive_delay);
    arvalid = 1'b0;
    rready = 1'b0;
    read_active = 0;
  endtask

  // Ready and valid outputs stay low in reset
  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 1 && {awready, wready, bvalid, arready, rvalid} !== 5'b0) begin
        fail($sformatf("AXI4-Lite outputs %b during axil_rst_n", {awready, wready, bvalid, arready, rvalid}));
      end
    end else begin
      reset_edges <= 0;
    end
  end

endmodule
