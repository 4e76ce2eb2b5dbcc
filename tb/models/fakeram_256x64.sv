// Behavioural model of fakeram_256x64
module fakeram_256x64 (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [7:0]      addr_in,
  input  logic [63:0]     wd_in,
  output logic [63:0]     rd_out
);

  logic [63:0] mem [256];

  // Write the whole word, read the old one
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
