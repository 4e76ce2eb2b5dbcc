// Input port, pacing and head credits

module mla_engine_input (
  input  logic         clk,
  input  logic         rst_port_n,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         mbist_en,
  input  logic         bist_mode,

  // stream port
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [2:0]   in_kind,
  input  logic [2:0]   in_head,
  input  logic [8:0]   in_addr,

  // scheduler
  input  logic         walk_open,
  input  logic         job_end,
  input  logic         pair_first,
  input  logic         pair_last,
  input  logic         pair_diag,
  output logic         pair_issue,
  output logic         tile_freed,
  output logic         latent_idle,

  // buffer releases from the heads
  input  logic [7:0]   lat_free,
  input  logic [7:0]   qry_free,

  // issue register, first stage of the broadcast
  output logic         bc_valid,
  output logic [270:0] bc_beat,
  output logic [3:0]   bc_pair
);

  localparam logic [2:0] KIND_LATENT = 3'd0;
  localparam logic [2:0] KIND_QUERY  = 3'd1;
  localparam logic [2:0] KIND_QSCALE = 3'd2;
  localparam logic [2:0] KIND_WEIGHT = 3'd3;
  localparam logic [2:0] KIND_WSCALE = 3'd4;

  // Skid buffer. Every beat enters the capture register, and the older
  // beat moves to the skid register when the decoder cannot take it.
  logic         in_ready_q;
  logic         in_take;
  logic         capture_valid;
  logic         skid_valid;
  logic [270:0] capture_beat;
  logic [270:0] skid_beat;
  logic         take;

  assign in_ready = in_ready_q & rst_port_n;
  assign in_take = in_valid & in_ready;

  logic capture_clk;
  logic skid_clk;
  logic skid_load;

  assign skid_load = in_take & capture_valid & !(take & !skid_valid);

  mla_clock_gate u_capture_gate (
    .clk    (clk),
    .en     (in_take),
    .test_en(scan_en),
    .gclk   (capture_clk)
  );

  mla_clock_gate u_skid_gate (
    .clk    (clk),
    .en     (skid_load),
    .test_en(scan_en),
    .gclk   (skid_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_beat <= {in_kind, in_head, in_addr, in_data};
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= capture_beat;
  end

  logic capture_valid_next;
  logic skid_valid_next;

  always_comb begin
    capture_valid_next = capture_valid;
    skid_valid_next = skid_valid;
    if (in_take) begin
      capture_valid_next = 1'b1;
      if (skid_load) begin
        skid_valid_next = 1'b1;
      end
    end else if (take) begin
      if (skid_valid) begin
        skid_valid_next = 1'b0;
      end else begin
        capture_valid_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      capture_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      capture_valid <= capture_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= !skid_valid_next & !mbist_en;
    end
  end

  // Decode the oldest beat
  logic         head_valid;
  logic [270:0] head_beat;
  logic [2:0]   beat_kind;
  logic [2:0]   beat_head;

  assign head_valid = skid_valid | capture_valid;
  assign head_beat = skid_valid ? skid_beat : capture_beat;
  assign beat_kind = head_beat[270:268];
  assign beat_head = head_beat[267:265];

  logic [1:0] pace;
  logic       tile_active;
  logic [6:0] latent_beat;
  logic [1:0] latent_credit;
  logic [7:0] query_full;
  logic [7:0] release_owed;
  logic       send;
  logic       pair_send;
  logic [7:0] query_room;
  logic [7:0] fill_need;
  logic [7:0] refill_need;
  logic [7:0] fill_mask;
  logic       latent_wait;
  logic       query_drop;
  logic       fill_send;
  logic [5:0] query_beats [8];
  logic [7:0] scale_taken;
  logic       fill;
  logic [2:0] fill_head;
  logic [2:0] issue_kind;
  logic [2:0] issue_head;
  logic [8:0] issue_addr;

  // Pick what to do with it
  always_comb begin
    take = 1'b0;
    send = 1'b0;
    pair_send = 1'b0;
    query_drop = 1'b0;
    fill_send = 1'b0;
    if (pace == 2'd0 && !bist_mode) begin
      if (head_valid) begin
        case (beat_kind)
          KIND_LATENT: begin
            if (tile_active) begin
              take = 1'b1;
              send = 1'b1;
            end else if (!walk_open) begin
              take = 1'b1;
            end else if (latent_credit != 2'd0) begin
              // Send the pair command with the tile's first beat, so that
              // the tile streams at one beat a cycle.
              pair_send = 1'b1;
              take = 1'b1;
              send = 1'b1;
            end
          end
          KIND_QUERY, KIND_QSCALE: begin
            // A beat for a full query memory waits only if the pair that
            // frees it is already in. Otherwise it is dropped, because its
            // release may depend on latent beats queued behind it.
            if (!query_full[beat_head]) begin
              take = 1'b1;
              send = query_room[beat_head];
              query_drop = !query_room[beat_head];
            end else if (!release_owed[beat_head]) begin
              take = 1'b1;
              query_drop = 1'b1;
            end
          end
          KIND_WEIGHT, KIND_WSCALE: begin
            take = 1'b1;
            send = 1'b1;
          end
          default: begin
            take = 1'b1;
          end
        endcase
      end

      // Fill a query memory in a cycle without a beat to send
      if (!send && fill) begin
        send = 1'b1;
        fill_send = 1'b1;
      end
    end
  end

  assign pair_issue = pair_send;

  // Complete a started query tile whose missing beats would never come.
  // While a latent tile waits for a credit, that credit can depend on the
  // tile, whose beats would be behind the waiting beat. A head that has
  // dropped a query beat in this job may have dropped beats of the tile.
  // The engine then sends the rest itself, with undefined results. A
  // stream in order never gets here.
  assign latent_wait = head_valid && beat_kind == KIND_LATENT && !tile_active && walk_open
                       && latent_credit == 2'd0;
  assign fill_mask = latent_wait ? fill_need : refill_need;

  always_comb begin
    fill = 1'b0;
    fill_head = '0;
    for (int head = 7; head >= 0; head--) begin
      if (fill_mask[head]) begin
        fill = 1'b1;
        fill_head = 3'(head);
      end
    end
  end

  always_comb begin
    issue_kind = beat_kind;
    issue_head = beat_head;
    issue_addr = head_beat[264:256];
    if (fill_send) begin
      issue_head = fill_head;
      if (query_beats[fill_head] != 6'd32) begin
        issue_kind = KIND_QUERY;
        issue_addr = {4'd0, query_beats[fill_head][4:0]};
      end else begin
        issue_kind = KIND_QSCALE;
        issue_addr = '0;
      end
    end
  end

  // Pace beats to the head memories
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pace <= 2'd0;
    end else if (send && issue_kind == KIND_WEIGHT) begin
      pace <= 2'd1;
    end else if (send && (issue_kind == KIND_QUERY || issue_kind == KIND_WSCALE)) begin
      pace <= 2'd3;
    end else if (pace != 2'd0) begin
      pace <= pace - 2'd1;
    end
  end

  // Count the beats of a latent tile
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tile_active <= 1'b0;
      latent_beat <= '0;
    end else if (pair_send) begin
      tile_active <= 1'b1;
      latent_beat <= 7'd1;
    end else if (send && issue_kind == KIND_LATENT) begin
      latent_beat <= latent_beat + 7'd1;
      if (latent_beat == 7'd127) begin
        tile_active <= 1'b0;
      end
    end
  end

  // Latent credits. A tile is free when every head has released it, and
  // heads release tiles in order, so one count of pending releases a head
  // and one shared count of free buffers are enough.
  logic [1:0] pending [8];
  logic [7:0] pending_any;
  logic       all_released;

  for (genvar head = 0; head < 8; head++) begin : g_pending
    assign pending_any[head] = pending[head] != 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        pending[head] <= 2'd0;
      end else begin
        pending[head] <= pending[head] + {1'b0, lat_free[head]} - {1'b0, all_released};
      end
    end
  end

  assign all_released = &pending_any;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      latent_credit <= 2'd2;
    end else begin
      latent_credit <= latent_credit + {1'b0, all_released} - {1'b0, pair_send};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tile_freed <= 1'b0;
      latent_idle <= 1'b1;
    end else begin
      tile_freed <= all_released;
      latent_idle <= (latent_credit == 2'd2) && !tile_active && !pair_send;
    end
  end

  // Track the last latent beat of each tile and whether its pair ends a
  // query tile
  logic tile_last;
  logic tile_end;

  assign tile_end = send && issue_kind == KIND_LATENT && tile_active && latent_beat == 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tile_last <= 1'b0;
    end else if (pair_send) begin
      tile_last <= pair_last;
    end
  end

  // Fill each query memory with 32 QUERY beats and one QSCALE beat. Extra
  // beats of either kind are dropped, so the head always counts a full tile.

  for (genvar head = 0; head < 8; head++) begin : g_query
    logic       query_beat;
    logic       scale_beat;
    logic [2:0] owed;
    logic [2:0] started;
    logic       dropped;

    assign query_beat = send && issue_head == 3'(head) && issue_kind == KIND_QUERY;
    assign scale_beat = send && issue_head == 3'(head) && issue_kind == KIND_QSCALE;
    assign query_full[head] = query_beats[head] == 6'd32 && scale_taken[head];
    assign query_room[head] = (beat_kind == KIND_QUERY) ? query_beats[head] != 6'd32 : !scale_taken[head];

    always_ff @(posedge clk) begin
      if (!rst_core_n || qry_free[head]) begin
        query_beats[head] <= '0;
        scale_taken[head] <= 1'b0;
      end else begin
        if (query_beat) begin
          query_beats[head] <= query_beats[head] + 6'd1;
        end
        if (scale_beat) begin
          scale_taken[head] <= 1'b1;
        end
      end
    end

    // Count the query tiles whose last latent tile is in and whose memory
    // the head has not yet released. Tiles ahead of the heads' attention
    // are bounded by two latent and two key/value buffers, so three bits
    // are enough.
    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        owed <= '0;
      end else begin
        owed <= owed + {2'd0, tile_end && tile_last} - {2'd0, qry_free[head]};
      end
    end

    assign release_owed[head] = owed != 3'd0;

    // Count the query tiles whose first pair is in and whose memory the
    // head has not yet released. The oldest of them is the one in memory.
    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        started <= '0;
      end else begin
        started <= started + {2'd0, pair_send && pair_first} - {2'd0, qry_free[head]};
      end
    end

    assign fill_need[head] = started != 3'd0 && !query_full[head];

    // Note a query beat dropped in this job. A drop after the job's end
    // belongs to the next job.
    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        dropped <= 1'b0;
      end else if (query_drop && beat_head == 3'(head)) begin
        dropped <= 1'b1;
      end else if (job_end) begin
        dropped <= 1'b0;
      end
    end

    assign refill_need[head] = fill_need[head] && dropped;

    started_bounded : assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1)
      !(started == 3'd7 && pair_send && pair_first) && !(started == 3'd0 && qry_free[head]));

    // Check the bound of the count
    owed_bounded : assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1)
      !(owed == 3'd7 && tile_end && tile_last) && !(owed == 3'd0 && qry_free[head]));
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      bc_valid <= 1'b0;
      bc_pair <= '0;
    end else begin
      bc_valid <= send;
      bc_pair <= {pair_send, pair_first, pair_last, pair_diag};
    end
  end

  logic issue_clk;

  mla_clock_gate u_issue_gate (
    .clk    (clk),
    .en     (send),
    .test_en(scan_en),
    .gclk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    bc_beat <= {issue_kind, issue_head, issue_addr, head_beat[255:0]};
  end

endmodule
