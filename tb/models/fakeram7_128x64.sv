// Behavioural model of fakeram7_128x64
module fakeram7_128x64 (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [6:0]      addr_in,
  input  logic [63:0]     wd_in,
  output logic [63:0]     rd_out
);

  logic [63:0] mem [128];

  // With +mbist_fault_all every memory fails. With +mbist_fault, every fakeram7_128x64 whose path contains u_wscale holds
  // bit 5 of word 3 at 1, so exactly memory 4 (weight scales) of every head fails.
  localparam logic [6:0] FaultWord = 7'd3;
  localparam logic [63:0] FaultMask = 64'h20;

  logic [63:0] stuck_mask;
  bit          fault_on;

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    fault_on = $test$plusargs("mbist_fault_all") || ($test$plusargs("mbist_fault") && path_has($sformatf("%m"), "u_wscale"));
  end

  assign stuck_mask = (fault_on && addr_in == FaultWord) ? FaultMask : '0;

  // Write the whole word, read the old one
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int i = 0; i < 128; i++) begin
          mem[i] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in] | stuck_mask;
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      for (int i = 0; i < 128; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
