// Engine testbench constants
package mla_tb_pkg;

  // register map
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrConfig = 12'h004;
  localparam logic [11:0] AddrStatus = 12'h008;
  localparam logic [11:0] AddrStart = 12'h00C;
  localparam logic [11:0] AddrPairs = 12'h010;
  localparam logic [11:0] AddrCycles = 12'h014;
  localparam logic [11:0] AddrBistFail0 = 12'h018;
  localparam logic [11:0] AddrBistFail3 = 12'h024;
  localparam logic [31:0] IdValue = 32'h4D4C4131;

  // STATUS fields
  localparam int StatusCoreReset = 0;
  localparam int StatusBusy = 1;
  localparam int StatusDone = 2;
  localparam int StatusBistDone = 3;
  localparam int StatusBistFail = 4;
  localparam logic [1:0] PhaseIdle = 2'd0;
  localparam logic [1:0] PhaseQk = 2'd1;
  localparam logic [1:0] PhaseSoftmax = 2'd3;
  localparam logic [1:0] PhasePv = 2'd2;

  // AHB-Lite transfer types
  localparam logic [1:0] TransIdle = 2'd0;
  localparam logic [1:0] TransBusy = 2'd1;
  localparam logic [1:0] TransNonseq = 2'd2;
  localparam logic [1:0] TransSeq = 2'd3;

  // input beat kinds
  localparam logic [2:0] KindLatent = 3'd0;
  localparam logic [2:0] KindQuery = 3'd1;
  localparam logic [2:0] KindQscale = 3'd2;
  localparam logic [2:0] KindWeight = 3'd3;
  localparam logic [2:0] KindWscale = 3'd4;

  // sizes
  localparam int Heads = 8;
  localparam int LatentBeats = 128;
  localparam int QueryBeats = 33;
  localparam int OutputBeats = 128;
  localparam int LoadBeats = Heads * (512 + 32);
  localparam int InDepth = 16384;
  localparam int OutDepth = 8192;

  // faults of the memory models with +mbist_fault: memory 4 of every head,
  // memory 11 of head 2 and memory 3 of head 7
  localparam logic [31:0] BistFaultWord [4] = '{32'h0010_0010, 32'h0010_0810, 32'h0010_0010, 32'h0018_0010};

  // every memory of every head, with +mbist_fault_all
  localparam logic [31:0] BistAllFailWord = 32'h0FFF_0FFF;

  function automatic bit is_core_register(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word >= AddrStart && word <= AddrBistFail3;
  endfunction

  function automatic int pairs_of(input int tiles);
    return tiles * (tiles + 1) / 2;
  endfunction

  function automatic string phase_name(input logic [1:0] phase);
    case (phase)
      PhaseIdle: return "idle";
      PhaseQk: return "QK^T";
      PhaseSoftmax: return "softmax";
      default: return "PV";
    endcase
  endfunction

endpackage
