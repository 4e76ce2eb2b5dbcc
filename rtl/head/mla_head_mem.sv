// Head memories
module mla_head_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   head_id,

  // Head pins
  input  logic         bc_valid,
  input  logic [2:0]   bc_kind,
  input  logic [2:0]   bc_head,
  input  logic [8:0]   bc_addr,
  input  logic [255:0] bc_data,
  input  logic         bc_pair_valid,
  input  logic         bc_pair_first,
  input  logic         bc_pair_last,
  input  logic         bc_pair_diag,
  input  logic         bc_credit_valid,
  input  logic [2:0]   bc_credit_head,
  input  logic         bist_en,
  input  logic         bist_start,
  input  logic [2:0]   bist_elem,
  input  logic         bist_bg,

  // Registered commands
  output logic         pair_valid,
  output logic         pair_first,
  output logic         pair_last,
  output logic         pair_diag,
  output logic         credit,
  output logic         bist_mode,

  // Weights
  input  logic         w_rd_en,
  input  logic [1:0]   w_rd_group,
  input  logic [7:0]   w_rd_row,
  output logic [127:0] w_rd_data,

  // Weight scales
  input  logic         s_rd_en,
  input  logic [6:0]   s_rd_word,
  output logic [63:0]  s_rd_data,
  output logic [7:0]   emax [4],

  // Latent tiles
  input  logic         lat_rd_en,
  input  logic         lat_rd_buf,
  input  logic         lat_rd_macro,
  input  logic [6:0]   lat_rd_word,
  output logic [127:0] lat_rd_data,
  output logic         lat_loaded,
  output logic         lat_loaded_buf,

  // Query tile
  input  logic         q_rd_en,
  input  logic [6:0]   q_rd_word,
  output logic [63:0]  q_rd_data,
  output logic         q_complete,
  output logic [255:0] qscale,
  input  logic         q_release,

  // Key and value buffers
  input  logic [1:0]   kv_en,
  input  logic [1:0]   kv_we,
  input  logic [7:0]   kv_addr [2],
  input  logic [63:0]  kv_wdata [2],
  output logic [63:0]  kv_rdata [2],

  // Output accumulator
  input  logic [1:0]   acc_en,
  input  logic [1:0]   acc_we,
  input  logic [7:0]   acc_addr [2],
  input  logic [63:0]  acc_wdata [2],
  output logic [63:0]  acc_rdata [2],

  // BIST results
  output logic         bist_done,
  output logic [11:0]  bist_fail
);

  logic         credit_valid_q;
  logic [2:0]   credit_head_q;
  logic         bist_start_q;
  logic [2:0]   bist_elem_q;
  logic         bist_bg_q;
  logic [11:0]  memory_done;
  logic [11:0]  memory_fail;

  // Register the command pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      pair_diag <= 1'b0;
      credit_valid_q <= 1'b0;
      credit_head_q <= 3'd0;
      bist_mode <= 1'b0;
      bist_start_q <= 1'b0;
      bist_elem_q <= 3'd0;
      bist_bg_q <= 1'b0;
    end else begin
      pair_valid <= bc_pair_valid;
      pair_first <= bc_pair_first;
      pair_last <= bc_pair_last;
      pair_diag <= bc_pair_diag;
      credit_valid_q <= bc_credit_valid;
      credit_head_q <= bc_credit_head;
      bist_mode <= bist_en;
      bist_start_q <= bist_start;
      bist_elem_q <= bist_elem;
      bist_bg_q <= bist_bg;
    end
  end

  assign credit = credit_valid_q && (credit_head_q == head_id);

  // Take beats
  logic [255:0] beat_data;
  logic [8:0]   beat_addr;
  logic [1:0]   beat_part;
  logic         latent_take;
  logic         qscale_take;
  logic         query_write;
  logic         wscale_write;
  logic         weight_write;
  logic [63:0]  beat_slice;
  logic [127:0] beat_half;

  mla_beat_input u_beat (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .head_id      (head_id),
    .bc_valid     (bc_valid),
    .bc_kind      (bc_kind),
    .bc_head      (bc_head),
    .bc_addr      (bc_addr),
    .bc_data      (bc_data),
    .beat_data    (beat_data),
    .beat_addr    (beat_addr),
    .beat_part    (beat_part),
    .latent_take  (latent_take),
    .qscale_take  (qscale_take),
    .query_write  (query_write),
    .wscale_write (wscale_write),
    .weight_write (weight_write)
  );

  assign beat_slice = beat_data[64*beat_part+:64];
  assign beat_half = beat_data[128*beat_part[0]+:128];

  // Write weights two rows a beat
  logic [3:0]   weight_en;
  logic [3:0]   weight_we;
  logic [7:0]   weight_addr [4];
  logic [127:0] weight_rdata [4];
  logic [1:0]   weight_group_read;
  logic [1:0]   weight_group_out;

  for (genvar g = 0; g < 4; g++) begin : g_weight_port
    assign weight_we[g] = weight_write && (beat_addr[8:7] == 2'(g));
    assign weight_en[g] = weight_we[g] || (w_rd_en && (w_rd_group == 2'(g)));
    assign weight_addr[g] = weight_we[g] ? {beat_addr[6:0], beat_part[0]} : w_rd_row;
  end

  mla_ram_256x128 u_wgt0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .en         (weight_en[0]),
    .we         (weight_we[0]),
    .addr       (weight_addr[0]),
    .wdata      (beat_half),
    .rdata      (weight_rdata[0]),
    .bist_en    (bist_mode),
    .bist_start (bist_start_q),
    .bist_elem  (bist_elem_q),
    .bist_bg    (bist_bg_q),
    .bist_done  (memory_done[0]),
    .bist_fail  (memory_fail[0])
  );

  mla_ram_256x128 u_wgt1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .en         (weight_en[1]),
    .we         (weight_we[1]),
    .addr       (weight_addr[1]),
    .wdata      (beat_half),
    .rdata      (weight_rdata[1]),
    .bist_en    (bist_mode),
    .bist_start (bist_start_q),
    .bist_elem  (bist_elem_q),
    .bist_bg    (bist_bg_q),
    .bist_done  (memory_done[1]),
    .bist_fail  (memory_fail[1])
  );

  mla_ram_256x128 u_wgt2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .en         (weight_en[2]),
    .we         (weight_we[2]),
    .addr       (weight_addr[2]),
    .wdata      (beat_half),
    .rdata      (weight_rdata[2]),
    .bist_en    (bist_mode),
    .bist_start (bist_start_q),
    .bist_elem  (bist_elem_q),
    .bist_bg    (bist_bg_q),
    .bist_done  (memory_done[2]),
    .bist_fail  (memory_fail[2])
  );

  mla_ram_256x128 u_wgt3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .en         (weight_en[3]),
    .we         (weight_we[3]),
    .addr       (weight_addr[3]),
    .wdata      (beat_half),
    .rdata      (weight_rdata[3]),
    .bist_en    (bist_mode),
    .bist_start (bist_start_q),
    .bist_elem  (bist_elem_q),
    .bist_bg    (bist_bg_q),
    .bist_done  (memory_done[3]),
    .bist_fail  (memory_fail[3])
  );

  // Select the group read two cycles ago
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_group_read <= 2'd0;
      weight_group_out <= 2'd0;
    end else begin
      if (w_rd_en) begin
        weight_group_read <= w_rd_group;
      end
      weight_group_out <= weight_group_read;
    end
  end

  assign w_rd_data = weight_rdata[weight_group_out];

  // Write weight scales a word a cycle
  logic       scale_en;
  logic [6:0] scale_addr;

  assign scale_en = wscale_write || s_rd_en;
  assign scale_addr = wscale_write ? {beat_addr[4:0], beat_part} : s_rd_word;

  mla_ram_128x64 u_wscale (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .en         (scale_en),
    .we         (wscale_write),
    .addr       (scale_addr),
    .wdata      (beat_slice),
    .rdata      (s_rd_data),
    .bist_en    (bist_mode),
    .bist_start (bist_start_q),
    .bist_elem  (bist_elem_q),
    .bist_bg    (bist_bg_q),
    .bist_done  (memory_done[4]),
    .bist_fail  (memory_fail[4])
  );

  mla_scale_max u_emax (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_valid (wscale_write),
    .slice_first ((beat_addr[2:0] == 3'd0) && (beat_part == 2'd0)),
    .slice_group (beat_addr[4:3]),
    .slice       (beat_slice),
    .emax        (emax)
  );

  // Buffer latent writes behind reads
  logic         fill_buffer;
  logic [6:0]   fill_count;
  logic [1:0]   latent_read;
  logic [1:0]   latent_write;
  logic [7:0]   latent_write_word [2];
  logic [127:0] latent_write_data [2];
  logic [127:0] latent_rdata [2];
  logic [6:0]   written_count [2];
  logic [1:0]   tile_written;
  logic [1:0]   tile_written_next;
  logic         tile_loaded;
  logic         drain_buffer;
  logic         latent_macro_read;
  logic         latent_macro_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      fill_count <= 7'd0;
    end else if (latent_take) begin
      fill_count <= fill_count + 7'd1;
      if (fill_count == 7'd127) begin
        fill_buffer <= !fill_buffer;
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_latent_port
    assign latent_read[m] = lat_rd_en && (lat_rd_macro == 1'(m));

    mla_latent_fifo #(
      .DEPTH (8)
    ) u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push_valid  (latent_take),
      .push_word   ({fill_buffer, beat_addr[6:0]}),
      .push_data   (beat_data[128*m+:128]),
      .read_busy   (latent_read[m]),
      .write_valid (latent_write[m]),
      .write_word  (latent_write_word[m]),
      .write_data  (latent_write_data[m])
    );

    assign tile_written_next[m] = tile_written[m] || (latent_write[m] && (written_count[m] == 7'd127));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written_count[m] <= 7'd0;
        tile_written[m] <= 1'b0;
      end else begin
        if (latent_write[m]) begin
          written_count[m] <= written_count[m] + 7'd1;
        end
        tile_written[m] <= tile_written_next[m] && !tile_loaded;
      end
    end
  end

  mla_ram_256x128 u_lat0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .en         (latent_read[0] || latent_write[0]),
    .we         (latent_write[0]),
    .addr       (latent_read[0] ? {lat_rd_buf, lat_rd_word} : latent_write_word[0]),
    .wdata      (latent_write_data[0]),
    .rdata      (latent_rdata[0]),
    .bist_en    (bist_mode),
    .bist_start (bist_start_q),
    .bist_elem  (bist_elem_q),
    .bist_bg    (bist_bg_q),
    .bist_done  (memory_done[5]),
    .bist_fail  (memory_fail[5])
  );

  mla_ram_256x128 u_lat1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .en         (latent_read[1] || latent_write[1]),
    .we         (latent_write[1]),
    .addr       (latent_read[1] ? {lat_rd_buf, lat_rd_word} : latent_write_word[1]),
    .wdata      (latent_write_data[1]),
    .rdata      (latent_rdata[1]),
    .bist_en    (bist_mode),
    .bist_start (bist_start_q),
    .bist_elem  (bist_elem_q),
    .bist_bg    (bist_bg_q),
    .bist_done  (memory_done[6]),
    .bist_fail  (memory_fail[6])
  );

  // Report a tile once both halves are in
  assign tile_loaded = &tile_written_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lat_loaded <= 1'b0;
      lat_loaded_buf <= 1'b0;
      drain_buffer <= 1'b0;
    end else begin
      lat_loaded <= tile_loaded;
      if (tile_loaded) begin
        lat_loaded_buf <= drain_buffer;
        drain_buffer <= !drain_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latent_macro_read <= 1'b0;
      latent_macro_out <= 1'b0;
    end else begin
      if (lat_rd_en) begin
        latent_macro_read <= lat_rd_macro;
      end
      latent_macro_out <= latent_macro_read;
    end
  end

  assign lat_rd_data = latent_rdata[latent_macro_out];

  // Connect the key and value buffers
  mla_ram_256x64 u_kv0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .en         (kv_en[0]),
    .we         (kv_we[0]),
    .addr       (kv_addr[0]),
    .wdata      (kv_wdata[0]),
    .rdata      (kv_rdata[0]),
    .bist_en    (bist_mode),
    .bist_start (bist_start_q),
    .bist_elem  (bist_elem_q),
    .bist_bg    (bist_bg_q),
    .bist_done  (memory_done[7]),
    .bist_fail  (memory_fail[7])
  );

  mla_ram_256x64 u_kv1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .en         (kv_en[1]),
    .we         (kv_we[1]),
    .addr       (kv_addr[1]),
    .wdata      (kv_wdata[1]),
    .rdata      (kv_rdata[1]),
    .bist_en    (bist_mode),
    .bist_start (bist_start_q),
    .bist_elem  (bist_elem_q),
    .bist_bg    (bist_bg_q),
    .bist_done  (memory_done[8]),
    .bist_fail  (memory_fail[8])
  );

  // Write the query tile a word a cycle
  logic       query_en;
  logic [6:0] query_addr;
  logic [5:0] query_count;
  logic       qscale_seen;
  logic       qscale_clk;

  assign query_en = query_write || q_rd_en;
  assign query_addr = query_write ? {beat_addr[4:0], beat_part} : q_rd_word;

  mla_ram_128x64 u_qry (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .en         (query_en),
    .we         (query_write),
    .addr       (query_addr),
    .wdata      (beat_slice),
    .rdata      (q_rd_data),
    .bist_en    (bist_mode),
    .bist_start (bist_start_q),
    .bist_elem  (bist_elem_q),
    .bist_bg    (bist_bg_q),
    .bist_done  (memory_done[9]),
    .bist_fail  (memory_fail[9])
  );

  // Count query beats once their last word is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_count <= 6'd0;
      qscale_seen <= 1'b0;
    end else begin
      query_count <= (q_release ? 6'd0 : query_count) + 6'(query_write && (beat_part == 2'd3));
      qscale_seen <= qscale_take || (qscale_seen && !q_release);
    end
  end

  assign q_complete = (query_count == 6'd32) && qscale_seen;

  mla_clock_gate u_qscale_gate (
    .clk     (clk),
    .en      (qscale_take),
    .test_en (scan_en),
    .gclk    (qscale_clk)
  );

  always_ff @(posedge qscale_clk) begin
    qscale <= beat_data;
  end

  // Connect the output accumulator
  mla_ram_256x64 u_acc0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .en         (acc_en[0]),
    .we         (acc_we[0]),
    .addr       (acc_addr[0]),
    .wdata      (acc_wdata[0]),
    .rdata      (acc_rdata[0]),
    .bist_en    (bist_mode),
    .bist_start (bist_start_q),
    .bist_elem  (bist_elem_q),
    .bist_bg    (bist_bg_q),
    .bist_done  (memory_done[10]),
    .bist_fail  (memory_fail[10])
  );

  mla_ram_256x64 u_acc1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .en         (acc_en[1]),
    .we         (acc_we[1]),
    .addr       (acc_addr[1]),
    .wdata      (acc_wdata[1]),
    .rdata      (acc_rdata[1]),
    .bist_en    (bist_mode),
    .bist_start (bist_start_q),
    .bist_elem  (bist_elem_q),
    .bist_bg    (bist_bg_q),
    .bist_done  (memory_done[11]),
    .bist_fail  (memory_fail[11])
  );

  // Register the BIST results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 12'd0;
    end else begin
      bist_done <= !bist_start_q && (&memory_done);
      bist_fail <= memory_fail;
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

  // Check that no write meets a read
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(weight_write && w_rd_en && (w_rd_group == beat_addr[8:7])));
      assert (!(wscale_write && s_rd_en));
      assert (!(query_write && q_rd_en));
    end
  end

endmodule
