// ============================================================================
// fakeram_256x128.sv : simulation model of the 256 x 128 SRAM macro
// ============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam int DEPTH = 256;

  logic [127:0] memory [DEPTH];

  // A write replaces the whole word. The read returns the word as it was
  // before the edge, so a read in a write cycle gives the old data.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
      memory[addr_in] <= wd_in;
    end else begin
      // Unknown enable or address
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int word = 0; word < DEPTH; word++) begin
          if (addr_in === 8'(word) || $isunknown(addr_in)) begin
            memory[word] <= 'x;
          end
        end
      end
    end
  end

endmodule
