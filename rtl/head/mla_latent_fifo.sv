// Latent write buffer for one macro
module mla_latent_fifo #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push_valid,
  input  logic [7:0]   push_word,
  input  logic [127:0] push_data,
  input  logic         read_busy,
  output logic         write_valid,
  output logic [7:0]   write_word,
  output logic [127:0] write_data
);

  localparam int PointerBits = $clog2(DEPTH);
  localparam int CountBits = $clog2(DEPTH + 1);
  localparam logic [CountBits-1:0] Full = CountBits'(DEPTH);

  logic [7:0]             entry_word [DEPTH];
  logic [127:0]           entry_data [DEPTH];
  logic [DEPTH-1:0]       entry_clk;
  logic [PointerBits-1:0] write_pointer;
  logic [PointerBits-1:0] read_pointer;
  logic [CountBits-1:0]   count;
  logic                   empty;
  logic                   push;
  logic                   pop;
  logic [4:0]             read_gap;

  // Write the oldest word whenever no read holds the port
  assign empty = count == '0;
  assign write_valid = !read_busy && (push_valid || !empty);
  assign write_word = empty ? push_word : entry_word[read_pointer];
  assign write_data = empty ? push_data : entry_data[read_pointer];
  assign push = push_valid && (read_busy || !empty);
  assign pop = write_valid && !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + CountBits'(push) - CountBits'(pop);
    end
  end

  // Store pushed words
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [7:0]   stored_word;
    logic [127:0] stored_data;

    mla_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (push && (write_pointer == PointerBits'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored_word <= push_word;
      stored_data <= push_data;
    end

    assign entry_word[i] = stored_word;
    assign entry_data[i] = stored_data;
  end

  // Count cycles between reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_gap <= 5'd31;
    end else if (read_busy) begin
      read_gap <= 5'd0;
    end else if (read_gap != 5'd31) begin
      read_gap <= read_gap + 5'd1;
    end
  end

  // Start the checks once reset has been seen. Before that the state is
  // whatever power-up left, and only the simulator reads this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check read spacing and buffer room
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(read_busy && (push_valid || !empty) && read_gap < 5'd15));
      assert (!(push && !pop && count == Full));
    end
  end

endmodule
