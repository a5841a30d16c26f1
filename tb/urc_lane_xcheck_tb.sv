// Four-state reset check

`timescale 1ns/1ps

module urc_lane_xcheck_tb;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic [5:0] in_count = '0;
  logic [5:0] in_ctx = '0;
  logic in_sop = 1'b0;
  logic in_eop = 1'b0;
  logic out_ready = 1'b1;
  logic axil_awvalid = 1'b0;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bready = 1'b1;
  logic axil_arvalid = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic axil_rready = 1'b1;

  wire in_ready;
  wire out_valid;
  wire [255:0] out_data;
  wire [5:0] out_count;
  wire [5:0] out_ctx;
  wire out_sop;
  wire out_eop;
  wire [7:0] out_flags;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  wire axil_arready;
  wire axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire [7:0] scan_out;

  integer errors = 0;
  integer cycle;

  urc_lane dut (
    .clk(clk), .ctrl_clk(ctrl_clk), .rst_n(rst_n), .ctrl_rst_n(ctrl_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data), .in_count(in_count),
    .in_ctx(in_ctx), .in_sop(in_sop), .in_eop(in_eop),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data), .out_count(out_count),
    .out_ctx(out_ctx), .out_sop(out_sop), .out_eop(out_eop), .out_flags(out_flags),
    .axil_awvalid(axil_awvalid), .axil_awready(axil_awready), .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid), .axil_wready(axil_wready), .axil_wdata(axil_wdata), .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid), .axil_bready(axil_bready), .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid), .axil_arready(axil_arready), .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid), .axil_rready(axil_rready), .axil_rdata(axil_rdata), .axil_rresp(axil_rresp)
  );

  // Run clk at 1 ns and ctrl_clk at 2 ns, rising together
  initial begin
    forever begin
      #0.5 clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #0.5 clk = 1'b0;
    end
  end

  // Check every control output for X or Z
  task automatic check_known(input string phase);
    logic [15:0] control;
    control = {in_ready, out_valid, axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, scan_out, 1'b0};
    if ($isunknown(control)) begin
      errors = errors + 1;
      $display("XCHECK FAIL %s cycle %0d: in_ready=%b out_valid=%b awready=%b wready=%b arready=%b bvalid=%b rvalid=%b scan_out=%b",
               phase, cycle, in_ready, out_valid, axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, scan_out);
    end
  endtask

  initial begin
    $display("xcheck: holding both resets for 16 cycles");
    for (cycle = 0; cycle < 16; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle >= 4) check_known("reset");
    end
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    $display("xcheck: released, checking 64 idle cycles");
    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(negedge clk);
      check_known("idle");
    end

    // Send one URI and read a register
    $display("xcheck: one URI and one register read");
    in_valid = 1'b1;
    in_sop = 1'b1;
    in_eop = 1'b1;
    in_count = 6'd4;
    in_data[31:0] = 32'h6362612f;
    axil_arvalid = 1'b1;
    axil_araddr = 12'h000;
    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(negedge clk);
      if (in_ready === 1'b1) in_valid = 1'b0;
      if (axil_arready === 1'b1 && ctrl_clk === 1'b0) axil_arvalid = 1'b0;
      check_known("traffic");
    end

    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
