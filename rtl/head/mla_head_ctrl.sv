// Head tile controller
module mla_head_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_mode,

  // pair commands and latent tiles
  input  logic       pair_valid,
  input  logic       pair_first,
  input  logic       pair_last,
  input  logic       pair_diag,
  input  logic       lat_loaded,
  input  logic       lat_loaded_buf,

  // expansion
  output logic       exp_start,
  output logic       exp_start_buffer,
  input  logic       exp_busy,
  input  logic       latent_done,

  // attention
  input  logic       tile_buffer,
  output logic       tile_first,
  output logic       tile_last,
  output logic       tile_diagonal,
  input  logic       tile_done,
  input  logic       att_buffer,
  input  logic       q_release,

  // lane slots
  input  logic       exp_request,
  input  logic       att_request,
  output logic       exp_grant,
  output logic       att_grant,

  // head pins
  output logic       lat_free,
  output logic       qry_free
);

  // Keep each pair command with its latent buffer. Tiles fill 0, 1, 0, 1,
  // and the top sends a command only with the credit for its buffer.
  logic [2:0] slot [2];
  logic       slot_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pointer <= 1'b0;
    end else if (pair_valid) begin
      slot_pointer <= !slot_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      slot[slot_pointer] <= {pair_first, pair_last, pair_diag};
    end
  end

  // Track full latent buffers and busy K/V buffers
  logic [1:0] latent_full;
  logic [1:0] kv_busy;
  logic       next_buffer;
  logic [2:0] kv_flags [2];
  logic       exp_buffer;

  assign exp_start_buffer = next_buffer;

  // Start no expansion while BIST owns the memories
  assign exp_start = !bist_mode && !exp_busy && latent_full[next_buffer] && !kv_busy[next_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latent_full <= 2'b00;
      kv_busy <= 2'b00;
      next_buffer <= 1'b0;
      exp_buffer <= 1'b0;
    end else begin
      if (lat_loaded) begin
        latent_full[lat_loaded_buf] <= 1'b1;
      end
      if (latent_done) begin
        latent_full[exp_buffer] <= 1'b0;
      end
      if (exp_start) begin
        kv_busy[next_buffer] <= 1'b1;
        exp_buffer <= next_buffer;
        next_buffer <= !next_buffer;
      end
      if (tile_done) begin
        kv_busy[att_buffer] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exp_start) begin
      kv_flags[next_buffer] <= slot[next_buffer];
    end
  end

  assign tile_first = kv_flags[tile_buffer][2];
  assign tile_last = kv_flags[tile_buffer][1];
  assign tile_diagonal = kv_flags[tile_buffer][0];

  // Share the lanes, attention first on even slots and expansion on odd ones
  logic slot_even;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_even <= 1'b0;
    end else begin
      slot_even <= !slot_even;
    end
  end

  assign att_grant = att_request && (slot_even || !exp_request);
  assign exp_grant = exp_request && !att_grant;

  // Pulse the free flags at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lat_free <= 1'b0;
      qry_free <= 1'b0;
    end else begin
      lat_free <= latent_done;
      qry_free <= q_release;
    end
  end

endmodule
