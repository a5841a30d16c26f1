// Reset synchronizer

module urc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic domain_reset,
  output logic port_open
);

  logic stage1;
  logic stage2;
  logic delayed;

  // Synchronize assertion and release
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
    delayed <= stage2;
  end

  // Close the ports one cycle ahead of the logic reset
  always_comb begin
    if (test_mode) begin
      domain_reset = !reset_n;
      port_open = reset_n;
    end else begin
      domain_reset = !delayed;
      port_open = stage2 && delayed;
    end
  end

endmodule
