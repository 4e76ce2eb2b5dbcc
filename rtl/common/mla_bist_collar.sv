// March C- collar for one memory
module mla_bist_collar #(
  parameter int WIDTH     = 128,
  parameter int DEPTH     = 256,
  parameter int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_en,
  input  logic                 bist_start,
  input  logic [2:0]           bist_elem,
  input  logic                 bist_bg,
  input  logic                 read_pending,
  input  logic [WIDTH-1:0]     rdata,
  output logic                 ram_en,
  output logic                 ram_we,
  output logic [ADDR_BITS-1:0] ram_addr,
  output logic [WIDTH-1:0]     ram_wdata,
  output logic                 bist_done,
  output logic                 bist_fail
);

  localparam logic [ADDR_BITS-1:0] LastWord = ADDR_BITS'(DEPTH - 1);

  logic                 running;
  logic                 pending;
  logic                 compare_valid;
  logic                 second_op;
  logic [2:0]           element;
  logic                 background;
  logic [ADDR_BITS-1:0] address;

  // Decode the element
  logic       has_read;
  logic       has_write;
  logic       down;
  logic       read_inverted;
  logic       write_inverted;
  logic       start_down;
  logic       last_address;
  logic       step;
  logic [7:0] write_byte;
  logic [7:0] expect_byte;
  logic       mismatch;

  assign has_read = element != 3'd0;
  assign has_write = element <= 3'd4;
  assign down = (element == 3'd3) || (element == 3'd4);
  assign read_inverted = (element == 3'd2) || (element == 3'd4);
  assign write_inverted = (element == 3'd1) || (element == 3'd3);
  assign start_down = (bist_elem == 3'd3) || (bist_elem == 3'd4);
  assign last_address = down ? (address == '0) : (address == LastWord);
  assign step = !has_read || !has_write || second_op;

  // Form the data backgrounds
  assign write_byte = (background ? 8'h55 : 8'h00) ^ {8{write_inverted}};
  assign expect_byte = (background ? 8'h55 : 8'h00) ^ {8{read_inverted}};

  // Drive the macro
  assign ram_en = running;
  assign ram_we = running && has_write && (second_op || !has_read);
  assign ram_addr = address;
  assign ram_wdata = {(WIDTH / 8){write_byte}};

  // Compare the registered read data
  assign mismatch = |(rdata ^ {(WIDTH / 8){expect_byte}});

  // Step through the element
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pending <= 1'b0;
      compare_valid <= 1'b0;
      second_op <= 1'b0;
      element <= 3'd0;
      background <= 1'b0;
      address <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      compare_valid <= bist_en && read_pending;
      if (compare_valid && mismatch) begin
        bist_fail <= 1'b1;
      end

      if (bist_en && bist_start) begin
        running <= 1'b1;
        pending <= 1'b1;
        second_op <= 1'b0;
        element <= bist_elem;
        background <= bist_bg;
        address <= start_down ? LastWord : '0;
        bist_done <= 1'b0;
        if (bist_elem == 3'd0) begin
          bist_fail <= 1'b0;
        end
      end else begin
        if (running) begin
          second_op <= has_read && has_write && !second_op;
          if (step) begin
            if (last_address) begin
              running <= 1'b0;
            end else if (down) begin
              address <= address - 1'b1;
            end else begin
              address <= address + 1'b1;
            end
          end
        end

        // Finish once the last compare is in
        if (pending && !running && !read_pending && !compare_valid) begin
          pending <= 1'b0;
          bist_done <= 1'b1;
        end
      end
    end
  end

endmodule
