// Behavioural model of fakeram_256x128
module fakeram_256x128 (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [7:0]      addr_in,
  input  logic [127:0]     wd_in,
  output logic [127:0]     rd_out
);

  logic [127:0] mem [256];

  // With +mbist_fault_all every memory fails. With +mbist_fault, the fakeram_256x128 whose path holds u_head_7 and u_wgt3
  // holds bit 100 of word 17 at 1, so memory 3 of head 7 fails.
  localparam logic [7:0] FaultWord = 8'd17;
  localparam logic [127:0] FaultMask = 128'h1 << 100;

  logic [127:0] stuck_mask;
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
    fault_on = $test$plusargs("mbist_fault_all") || ($test$plusargs("mbist_fault") && path_has($sformatf("%m"), "u_head_7") && path_has($sformatf("%m"), "u_wgt3"));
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
        rd_out <= mem[addr_in] | stuck_mask;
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
