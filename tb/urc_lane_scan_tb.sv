// Scan shift test

`timescale 1ns/1ps

module urc_lane_scan_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 256;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_CYCLES = MAX_LENGTH + CHECKED_BITS;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  int lengths [CHAINS];
  int longest = 0;
  int cycles;
  int failures = 0;
  int seed = 1;
  logic sent [CHAINS][MAX_CYCLES + 1];
  logic seen [CHAINS][MAX_CYCLES + 1];

  urc_lane dut (
    .clk(clk), .ctrl_clk(ctrl_clk), .rst_n(1'b1), .ctrl_rst_n(1'b1),
    .scan_en(scan_en), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .in_valid(1'b0), .in_ready(), .in_data(256'b0), .in_count(6'b0), .in_ctx(6'b0), .in_sop(1'b0), .in_eop(1'b0),
    .out_valid(), .out_ready(1'b0), .out_data(), .out_count(), .out_ctx(), .out_sop(), .out_eop(), .out_flags(),
    .axil_awvalid(1'b0), .axil_awready(), .axil_awaddr(12'b0),
    .axil_wvalid(1'b0), .axil_wready(), .axil_wdata(32'b0), .axil_wstrb(4'b0),
    .axil_bvalid(), .axil_bready(1'b0), .axil_bresp(),
    .axil_arvalid(1'b0), .axil_arready(), .axil_araddr(12'b0),
    .axil_rvalid(), .axil_rready(1'b0), .axil_rdata(), .axil_rresp()
  );

  // Run both clocks at 10 ns in phase
  always #5 begin
    clk = ~clk;
    ctrl_clk = ~ctrl_clk;
  end

  // Count the mismatches of a chain taken as a given number of stages, up to a limit
  function automatic int mismatches(int chain, int stages, bit invert, int limit);
    int count = 0;
    for (int edge_count = stages; edge_count <= cycles && count < limit; edge_count++) begin
      if (seen[chain][edge_count] !== (sent[chain][edge_count - stages] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Find the stage count that explains what a failing chain shifted out
  // The search ends on a flag, because Icarus crashes on a return from inside a loop of a string function.
  function automatic string diagnose(int chain);
    string verdict = "matches no chain length (cut or stuck)";
    bit found = 0;
    for (int stages = 1; stages <= cycles - 64 && !found; stages++) begin
      for (int invert = 0; invert < 2 && !found; invert++) begin
        if (mismatches(chain, stages, invert[0], 1) == 0) begin
          verdict = $sformatf("shifts like %0d stages, %0s", stages, invert ? "inverted" : "not inverted");
          found = 1;
        end
      end
    end
    return verdict;
  endfunction

  initial begin
    string name;
    int length;

    // Read the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      length = 0;
      if (!$value$plusargs(name, length) || length < 1 || length > MAX_LENGTH) begin
        $display("scan: no valid length for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      lengths[chain] = length;
      longest = length > longest ? length : longest;
    end
    cycles = longest + CHECKED_BITS;
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);
    $fflush();

    // Check that scan_out reads 0 outside shift
    repeat (2) @(negedge clk);
    if (scan_out !== 8'h00) begin
      $display("scan: scan_out is %b with scan_en low, expected 0", scan_out);
      failures++;
    end else begin
      $display("scan: scan_out reads 0 with scan_en low");
    end

    // Shift a random stream into every chain
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $random(seed);
        scan_in[chain] = sent[chain][cycle];
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle + 1] = scan_out[chain];
      end
      if ((cycle + 1) % 256 == 0) begin
        $display("scan: %0d of %0d shift cycles at %0d ns", cycle + 1, cycles, $time);
        $fflush();
      end
    end

    // Compare each chain's output with its input, one inversion per flop
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      bit invert;
      invert = lengths[chain][0];
      wrong = mismatches(chain, lengths[chain], invert, MAX_CYCLES);
      if (wrong == 0) begin
        $display("scan: chain %0d passes, %0d flops, %0d bits checked, %0s", chain, lengths[chain],
                 cycles - lengths[chain] + 1, invert ? "inverted" : "not inverted");
      end else begin
        $display("scan: chain %0d fails, %0d of %0d bits wrong; it %s", chain, wrong,
                 cycles - lengths[chain] + 1, diagnose(chain));
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
