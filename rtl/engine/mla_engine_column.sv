// Spine stage of one head column

module mla_engine_column #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_in_n,
  output logic         rst_out_n,

  // broadcast from the west
  input  logic         fwd_valid_in,
  input  logic [270:0] fwd_beat_in,
  input  logic [3:0]   fwd_pair_in,
  input  logic [3:0]   fwd_credit_in,
  input  logic [5:0]   fwd_bist_in,

  // broadcast to this column's heads and the next column
  output logic         fwd_valid,
  output logic [270:0] fwd_beat,
  output logic [3:0]   fwd_pair,
  output logic [3:0]   fwd_credit,
  output logic [5:0]   fwd_bist,

  // results from the east and from this column's heads
  input  logic         up_res_valid,
  input  logic         up_res_last,
  input  logic [255:0] up_res_data,
  input  logic         north_res_valid,
  input  logic         north_res_last,
  input  logic [255:0] north_res_data,
  input  logic         south_res_valid,
  input  logic         south_res_last,
  input  logic [255:0] south_res_data,

  // results to the west
  output logic         res_valid,
  output logic         res_last,
  output logic [255:0] res_data,

  // head status, one slot a head
  input  logic [7:0]   up_lat_free,
  input  logic [7:0]   up_qry_free,
  input  logic [7:0]   up_bist_done,
  input  logic [95:0]  up_bist_fail,
  input  logic         north_lat_free,
  input  logic         north_qry_free,
  input  logic         north_bist_done,
  input  logic [11:0]  north_bist_fail,
  input  logic         south_lat_free,
  input  logic         south_qry_free,
  input  logic         south_bist_done,
  input  logic [11:0]  south_bist_fail,
  output logic [7:0]   lat_free,
  output logic [7:0]   qry_free,
  output logic [7:0]   bist_done,
  output logic [95:0]  bist_fail
);

  // Delay the core reset by one stage
  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

  // Register the broadcast controls
  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      fwd_valid  <= 1'b0;
      fwd_pair   <= '0;
      fwd_credit <= '0;
      fwd_bist   <= '0;
    end else begin
      fwd_valid  <= fwd_valid_in;
      fwd_pair   <= fwd_pair_in;
      fwd_credit <= fwd_credit_in;
      fwd_bist   <= fwd_bist_in;
    end
  end

  // Load the beat only when one arrives
  logic beat_clk;

  mla_clock_gate u_beat_gate (
    .clk    (clk),
    .en     (fwd_valid_in),
    .test_en(scan_en),
    .gclk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    fwd_beat <= fwd_beat_in;
  end

  // Merge the result chain. Credits go to one head at a time and the next
  // head gets none before the last beat of the previous one has left the
  // chain, so at most one of the three sources is valid.
  logic         merge_valid;
  logic         merge_last;
  logic [255:0] merge_data;

  assign merge_valid = up_res_valid | north_res_valid | south_res_valid;
  assign merge_last = (up_res_valid & up_res_last)
                    | (north_res_valid & north_res_last)
                    | (south_res_valid & south_res_last);
  assign merge_data = ({256{up_res_valid}} & up_res_data)
                    | ({256{north_res_valid}} & north_res_data)
                    | ({256{south_res_valid}} & south_res_data);

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= merge_valid;
    end
  end

  logic result_clk;

  mla_clock_gate u_result_gate (
    .clk    (clk),
    .en     (merge_valid),
    .test_en(scan_en),
    .gclk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_last <= merge_last;
    res_data <= merge_data;
  end

  // Carry the status of the heads of this column and those east of it.
  // Slots of heads west of this column stay zero and hold no register.
  for (genvar head = 0; head < 8; head++) begin : g_slot
    if (head % 4 == COLUMN) begin : g_own
      logic        unused_up;
      logic        lat_q;
      logic        qry_q;
      logic        done_q;
      logic [11:0] fail_q;

      always_ff @(posedge clk) begin
        if (!rst_out_n) begin
          lat_q <= 1'b0;
          qry_q <= 1'b0;
        end else begin
          lat_q <= (head < 4) ? north_lat_free : south_lat_free;
          qry_q <= (head < 4) ? north_qry_free : south_qry_free;
        end
      end

      always_ff @(posedge clk) begin
        done_q <= (head < 4) ? north_bist_done : south_bist_done;
        fail_q <= (head < 4) ? north_bist_fail : south_bist_fail;
      end

      assign lat_free[head] = lat_q;
      assign qry_free[head] = qry_q;
      assign bist_done[head] = done_q;
      assign bist_fail[12*head +: 12] = fail_q;
      assign unused_up = ^{up_lat_free[head], up_qry_free[head], up_bist_done[head],
                           up_bist_fail[12*head +: 12]};
    end else if (head % 4 > COLUMN) begin : g_pass
      logic        lat_q;
      logic        qry_q;
      logic        done_q;
      logic [11:0] fail_q;

      always_ff @(posedge clk) begin
        if (!rst_out_n) begin
          lat_q <= 1'b0;
          qry_q <= 1'b0;
        end else begin
          lat_q <= up_lat_free[head];
          qry_q <= up_qry_free[head];
        end
      end

      always_ff @(posedge clk) begin
        done_q <= up_bist_done[head];
        fail_q <= up_bist_fail[12*head +: 12];
      end

      assign lat_free[head] = lat_q;
      assign qry_free[head] = qry_q;
      assign bist_done[head] = done_q;
      assign bist_fail[12*head +: 12] = fail_q;
    end else begin : g_none
      logic unused_up;

      assign unused_up = ^{up_lat_free[head], up_qry_free[head], up_bist_done[head],
                           up_bist_fail[12*head +: 12]};
      assign lat_free[head] = 1'b0;
      assign qry_free[head] = 1'b0;
      assign bist_done[head] = 1'b0;
      assign bist_fail[12*head +: 12] = '0;
    end
  end

endmodule
