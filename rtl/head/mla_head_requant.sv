// Head requantizer
module mla_head_requant #(
  parameter int LANES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // finished pass from the lanes
  input  logic                  capture,
  input  logic                  capture_pass,
  input  logic                  capture_last,
  input  logic [3:0]            capture_token,
  input  logic [1:0]            capture_group,
  input  logic                  capture_buffer,
  input  logic [LANES*32-1:0]   exp_acc,
  input  logic [31:0]           emax,
  output logic                  capture_full,

  // release of the last write of a tile
  input  logic                  release_ok,
  output logic                  tile_ready,
  output logic                  tile_buffer,

  // K/V write port, one buffer at a time
  output logic [1:0]            wr_en,
  output logic [7:0]            wr_addr,
  output logic [63:0]           wr_data,
  output logic                  wr_last,

  // K/V scales and V exponents of both buffers
  output logic [1023:0]         kv_scale,
  output logic [31:0]           vmax
);

  localparam int Passes = 32 / LANES;

  // Capture the accumulators of a finished pass
  logic [31:0] held [32];
  logic [3:0]  block_token;
  logic [1:0]  block_group;
  logic        block_buffer;

  for (genvar slice = 0; slice < Passes; slice++) begin : g_slice
    logic slice_clk;

    mla_clock_gate u_capture_gate (
      .clk     (clk),
      .en      (capture && (32'(capture_pass) == slice)),
      .test_en (scan_en),
      .gclk    (slice_clk)
    );

    logic [31:0] slice_value [LANES];

    always_ff @(posedge slice_clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        slice_value[lane] <= exp_acc[32*lane +: 32];
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign held[LANES*slice + lane] = slice_value[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (capture && capture_last) begin
      block_token <= capture_token;
      block_group <= capture_group;
      block_buffer <= capture_buffer;
    end
  end

  // Read the block twice, for the magnitude and then for rounding
  typedef enum logic [2:0] {
    StateIdle,
    StateScan,
    StateWait,
    StateRound,
    StateHold
  } state_t;

  state_t      state;
  logic [4:0]  index;
  logic        scan_read;
  logic        round_read;
  logic [3:0]  token;
  logic [1:0]  group;
  logic        buffer;
  logic        last_block;

  assign scan_read = (state == StateScan);
  assign round_read = (state == StateRound);

  // Read one held value
  logic        read_valid;
  logic        read_round;
  logic        read_end;
  logic [4:0]  read_index;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_end <= 1'b0;
    end else begin
      read_valid <= scan_read || round_read;
      read_end <= (scan_read || round_read) && (index == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    read_round <= round_read;
    read_index <= index;
    read_value <= held[index];
  end

  // OR the magnitudes
  logic [30:0] magnitude_or;
  logic [30:0] magnitude;
  logic        scan_done;
  logic        exponent_ready;

  assign magnitude = read_value[31] ? -read_value[30:0] : read_value[30:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_done <= 1'b0;
      exponent_ready <= 1'b0;
    end else begin
      scan_done <= read_valid && !read_round && read_end;
      exponent_ready <= scan_done;
    end
  end

  always_ff @(posedge clk) begin
    if (state == StateIdle) begin
      magnitude_or <= 31'd0;
    end else if (read_valid && !read_round) begin
      magnitude_or <= magnitude_or | magnitude;
    end
  end

  // Find the block exponent X and its scale
  logic [4:0] top_bit;
  logic [4:0] exponent;
  logic [4:0] exponent_less;
  logic [9:0] scale_sum;
  logic [7:0] scale_byte;

  always_comb begin
    top_bit = 5'd0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (magnitude_or[bit_index]) begin
        top_bit = 5'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_done) begin
      exponent <= (magnitude_or[30:7] != 24'd0) ? top_bit - 5'd6 : 5'd0;
    end
  end

  assign exponent_less = exponent - 5'd1;
  assign scale_sum = 10'(exponent) + 10'(emax[8*group +: 8]) - 10'd12;

  always_comb begin
    if (scale_sum[9]) begin
      scale_byte = 8'd0;
    end else if (scale_sum > 10'd254) begin
      scale_byte = 8'd254;
    end else begin
      scale_byte = scale_sum[7:0];
    end
  end

  // Shift to one bit above the result
  logic        shift_valid;
  logic [4:0]  shift_index;
  logic [9:0]  shifted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= read_valid && read_round;
    end
  end

  always_ff @(posedge clk) begin
    shift_index <= read_index;
    if (exponent == 5'd0) begin
      shifted <= {read_value[8:0], 1'b0};
    end else begin
      shifted <= 10'(signed'(read_value) >>> exponent_less);
    end
  end

  // Round half up and clamp
  logic       value_valid;
  logic [4:0] value_index;
  logic [7:0] value_byte;
  logic [9:0] rounded;

  assign rounded = 10'(signed'(shifted + 10'd1) >>> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    value_index <= shift_index;
    if (signed'(rounded) > 10'sd127) begin
      value_byte <= 8'd127;
    end else if (signed'(rounded) < -10'sd127) begin
      value_byte <= 8'h81;
    end else begin
      value_byte <= rounded[7:0];
    end
  end

  // Pack eight bytes a word
  logic [55:0] pack;
  logic        word_ready;
  logic [1:0]  word_index;
  logic [63:0] word;
  logic        word_done;
  logic        final_word;
  logic        write_now;

  assign word_done = value_valid && (value_index[2:0] == 3'd7);
  assign last_block = (token == 4'd15) && (group == 2'd3);
  assign final_word = word_ready && (word_index == 2'd3);

  // Hold the last word of a tile until the attention side can start
  assign write_now = word_ready && !(final_word && last_block && !release_ok);

  always_ff @(posedge clk) begin
    if (value_valid) begin
      pack <= {value_byte, pack[55:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_ready <= 1'b0;
    end else if (word_done) begin
      word_ready <= 1'b1;
    end else if (write_now) begin
      word_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      word <= {value_byte, pack};
      word_index <= value_index[4:3];
    end
  end

  // Sequence the passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= StateIdle;
      index <= 5'd0;
      capture_full <= 1'b0;
    end else begin
      if (capture && capture_last) begin
        capture_full <= 1'b1;
      end else if (round_read && (index == 5'd31)) begin
        capture_full <= 1'b0;
      end

      case (state)
        StateIdle: begin
          if (capture_full) begin
            state <= StateScan;
            index <= 5'd0;
          end
        end
        StateScan: begin
          index <= index + 5'd1;
          if (index == 5'd31) begin
            state <= StateWait;
          end
        end
        StateWait: begin
          if (exponent_ready) begin
            state <= StateRound;
          end
        end
        StateRound: begin
          index <= index + 5'd1;
          if (index == 5'd31) begin
            state <= StateHold;
          end
        end
        default: begin
          if (write_now && final_word) begin
            state <= StateIdle;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == StateIdle && capture_full) begin
      token <= block_token;
      group <= block_group;
      buffer <= block_buffer;
    end
  end

  // Drive the K/V write port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 2'b00;
      wr_last <= 1'b0;
      tile_ready <= 1'b0;
    end else begin
      wr_en <= {write_now && buffer, write_now && !buffer};
      wr_last <= write_now && final_word && last_block;
      tile_ready <= write_now && final_word && last_block;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      wr_addr <= {group[1], token, group[0], word_index};
      wr_data <= word;
      tile_buffer <= buffer;
    end
  end

  // Keep the block scales of both buffers
  for (genvar entry = 0; entry < 128; entry++) begin : g_scale
    logic       scale_clk;
    logic [7:0] scale_value;

    mla_clock_gate u_scale_gate (
      .clk     (clk),
      .en      (exponent_ready && ({buffer, token, group} == 7'(entry))),
      .test_en (scan_en),
      .gclk    (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      scale_value <= scale_byte;
    end

    assign kv_scale[8*entry +: 8] = scale_value;
  end

  // Track the largest V scale of each block
  for (genvar slot = 0; slot < 4; slot++) begin : g_vmax
    logic       hit;
    logic [7:0] current;

    assign hit = exponent_ready && group[1] && ({buffer, group[0]} == 2'(slot));
    assign current = vmax[8*slot +: 8];

    always_ff @(posedge clk) begin
      if (hit && (token == 4'd0 || scale_byte > current)) begin
        vmax[8*slot +: 8] <= scale_byte;
      end
    end
  end

endmodule
