// Behavioural model of fakeram_256x64

module fakeram_256x64 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  // Corrupt the whole array on an unknown enable, or on an unknown write enable or address
  // while enabled, because the macro may then have written any word.
  always_ff @(posedge clk) begin
    if ((^ce_in) === 1'bx || (ce_in && (^{we_in, addr_in}) === 1'bx)) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
