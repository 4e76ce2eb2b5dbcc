// Job scheduler

module mla_engine_sched (
  input  logic        clk,
  input  logic        rst_core_n,

  // job start from the register port
  input  logic        start,
  input  logic [7:0]  start_tiles,

  // progress
  input  logic        pair_issue,
  input  logic        tile_freed,
  input  logic        latent_idle,
  input  logic        out_beat,

  output logic        busy,
  output logic        done,
  output logic        walk_open,
  output logic        job_end,
  output logic        pair_first,
  output logic        pair_last,
  output logic        pair_diag,
  output logic [15:0] pairs,
  output logic [31:0] cycles
);

  logic [7:0]  tiles;
  logic [7:0]  query_tile;
  logic [7:0]  step;
  logic        walk_done;
  logic [17:0] out_count;
  logic        finished;

  // Name the next pair. Step 0 is the diagonal tile, step s > 0 is key
  // tile s - 1, and step i ends query tile i.
  assign pair_first = step == 8'd0;
  assign pair_diag = step == 8'd0;
  assign pair_last = step == query_tile;
  assign walk_open = busy & !walk_done;

  assign finished = walk_done && latent_idle && out_count == {tiles, 10'd0};
  assign job_end = busy && finished;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      tiles <= 8'd1;
      query_tile <= '0;
      step <= '0;
      walk_done <= 1'b0;
      out_count <= '0;
      pairs <= '0;
      cycles <= '0;
    end else if (!busy) begin
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        tiles <= (start_tiles == 8'd0) ? 8'd1 : start_tiles;
        query_tile <= '0;
        step <= '0;
        walk_done <= 1'b0;
        out_count <= '0;
        pairs <= '0;
        cycles <= '0;
      end
    end else begin
      cycles <= cycles + 32'd1;

      // Walk the pairs
      if (pair_issue) begin
        if (step == query_tile) begin
          step <= '0;
          query_tile <= query_tile + 8'd1;
          if (query_tile + 8'd1 == tiles) begin
            walk_done <= 1'b1;
          end
        end else begin
          step <= step + 8'd1;
        end
      end

      // Count finished pairs and output beats
      if (tile_freed) begin
        pairs <= pairs + 16'd1;
      end
      if (out_beat) begin
        out_count <= out_count + 18'd1;
      end

      // End the job
      if (job_end) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
