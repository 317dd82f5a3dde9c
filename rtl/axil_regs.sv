// AXI4-Lite control port
module axil_regs (
  input  logic        axil_clk,
  input  logic        axil_rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        write_active,
  output logic        write_request,
  output logic [11:2] write_address,
  output logic [31:0] write_data,
  input  logic        write_ack,
  input  logic        write_error,

  output logic        read_request,
  output logic [11:2] read_address,
  input  logic        read_ack,
  input  logic        read_error,
  input  logic [31:0] read_data
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic awready;
  logic wready;
  logic bvalid;
  logic arready;
  logic rvalid;
  logic read_active;
  logic write_issue;
  logic write_return;
  logic read_issue;
  logic read_return;

  // Hold every ready and valid low while the port is in reset
  assign s_axil_awready = awready & axil_rst_n;
  assign s_axil_wready  = wready & axil_rst_n;
  assign s_axil_bvalid  = bvalid & axil_rst_n;
  assign s_axil_arready = arready & axil_rst_n;
  assign s_axil_rvalid  = rvalid & axil_rst_n;

  // A request is open while request and ack differ. Start one by setting
  // request to the inverse of ack, so that the pair needs no realignment
  // after a reset of either side.
  assign write_issue  = ~awready & ~wready & ~write_active & ~bvalid;
  assign write_return = write_active & (write_request == write_ack);
  assign read_issue   = ~arready & ~read_active & ~rvalid;
  assign read_return  = read_active & (read_request == read_ack);

  // Write address and data
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      awready <= 1'b1;
      wready  <= 1'b1;
    end else if (bvalid && s_axil_bready) begin
      awready <= 1'b1;
      wready  <= 1'b1;
    end else begin
      if (s_axil_awvalid) begin
        awready <= 1'b0;
      end
      if (s_axil_wvalid) begin
        wready <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_awvalid && awready) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && wready) begin
      write_data <= s_axil_wdata;
    end
  end

  // Write request to the core
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      write_active  <= 1'b0;
      write_request <= 1'b0;
    end else if (write_issue) begin
      write_active  <= 1'b1;
      write_request <= ~write_ack;
    end else if (write_return) begin
      write_active <= 1'b0;
    end
  end

  // Write response
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      bvalid       <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else if (write_return) begin
      bvalid       <= 1'b1;
      s_axil_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axil_bready) begin
      bvalid <= 1'b0;
    end
  end

  // Read address
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      arready <= 1'b1;
    end else if (rvalid && s_axil_rready) begin
      arready <= 1'b1;
    end else if (s_axil_arvalid) begin
      arready <= 1'b0;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_arvalid && arready) begin
      read_address <= s_axil_araddr[11:2];
    end
  end

  // Read request to the core
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      read_active  <= 1'b0;
      read_request <= 1'b0;
    end else if (read_issue) begin
      read_active  <= 1'b1;
      read_request <= ~read_ack;
    end else if (read_return) begin
      read_active <= 1'b0;
    end
  end

  // Read response
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      rvalid       <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= 32'd0;
    end else if (read_return) begin
      rvalid       <= 1'b1;
      s_axil_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      s_axil_rdata <= read_data;
    end else if (s_axil_rready) begin
      rvalid <= 1'b0;
    end
  end

endmodule
