// Engine whose out_valid register has no reset
module mla_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [2:0]   in_kind,
  input  logic [2:0]   in_head,
  input  logic [8:0]   in_addr,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [2:0]   out_head,
  output logic         out_last,
  input  logic         scan_en,
  input  logic         mbist_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // Core outputs, all reset but out_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      out_last <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      in_ready <= 1'b1;
      out_last <= out_valid & out_ready;
      mbist_done <= mbist_en;
      mbist_fail <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= out_valid & ~out_ready;
  end

  // Fabric outputs
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

  assign hrdata = '0;
  assign out_data = '0;
  assign out_head = '0;
  assign scan_out = scan_in;

endmodule
