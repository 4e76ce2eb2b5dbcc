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

  // With +mbist_fault_all every memory fails. With +mbist_fault, the fakeram_256x64 whose path holds u_head_2 and u_acc1
  // keeps bit 9 of word 200 at 0, so memory 11 of head 2 fails.
  localparam logic [7:0] FaultWord = 8'd200;
  localparam logic [63:0] FaultMask = 64'h200;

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
    fault_on = $test$plusargs("mbist_fault_all") || ($test$plusargs("mbist_fault") && path_has($sformatf("%m"), "u_head_2") && path_has($sformatf("%m"), "u_acc1"));
  end

  assign stuck_mask = (fault_on && addr_in == FaultWord) ? FaultMask : '0;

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
        rd_out <= mem[addr_in] & ~stuck_mask;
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
