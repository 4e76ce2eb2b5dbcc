// 256x128 memory with BIST collar
module mla_ram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_en,
  input  logic         bist_start,
  input  logic [2:0]   bist_elem,
  input  logic         bist_bg,
  output logic         bist_done,
  output logic         bist_fail
);

  logic         bist_ram_en;
  logic         bist_ram_we;
  logic [7:0]   bist_ram_addr;
  logic [127:0] bist_ram_wdata;
  logic         ram_en;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic         read_pending;
  logic         read_clk;

  mla_bist_collar #(
    .WIDTH (128),
    .DEPTH (256)
  ) u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_en      (bist_en),
    .bist_start   (bist_start),
    .bist_elem    (bist_elem),
    .bist_bg      (bist_bg),
    .read_pending (read_pending),
    .rdata        (rdata),
    .ram_en       (bist_ram_en),
    .ram_we       (bist_ram_we),
    .ram_addr     (bist_ram_addr),
    .ram_wdata    (bist_ram_wdata),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // Give BIST the macro in test mode
  assign ram_en = bist_en ? bist_ram_en : en;
  assign ram_we = bist_en ? bist_ram_we : we;
  assign ram_addr = bist_en ? bist_ram_addr : addr;
  assign ram_wdata = bist_en ? bist_ram_wdata : wdata;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_en),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  // Mark a read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ram_en && !ram_we;
    end
  end

  // Register read data only after a read
  mla_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_pending),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= ram_rdata;
  end

endmodule
