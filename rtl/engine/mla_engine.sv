// IORA-MLA engine top

module mla_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // AHB-Lite register port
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

  // input stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [2:0]   in_kind,
  input  logic [2:0]   in_head,
  input  logic [8:0]   in_addr,

  // output stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [2:0]   out_head,
  output logic         out_last,

  // test
  input  logic         scan_en,
  input  logic         mbist_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // Every access is a word access, and the chains are stitched in layout
  logic         unused_inputs;
  logic [7:0]   head_scan_out [8];

  assign unused_inputs = ^{hsize, scan_in, head_scan_out[0], head_scan_out[1],
                           head_scan_out[2], head_scan_out[3], head_scan_out[4],
                           head_scan_out[5], head_scan_out[6], head_scan_out[7]};
  assign scan_out = '0;

  // Core reset
  logic rst_port_n;
  logic rst_core_n;

  mla_engine_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_port_n(rst_port_n),
    .rst_core_n(rst_core_n)
  );

  // Register port and handshake
  logic        req;
  logic        req_write;
  logic [3:0]  req_word;
  logic        req_start;
  logic [7:0]  req_tiles;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        bridge_reset;
  logic        start;
  logic [7:0]  start_tiles;
  logic        busy;
  logic        done;
  logic [15:0] pairs;
  logic [31:0] cycles;
  logic [95:0] fail_flags;
  logic [1:0]  head_act_phase [8];

  mla_engine_ahb u_ahb (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .rst_n       (rst_n),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .req         (req),
    .req_write   (req_write),
    .req_word    (req_word),
    .req_start   (req_start),
    .req_tiles   (req_tiles),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .bridge_reset(bridge_reset),
    .rst_port_n  (rst_port_n),
    .busy        (busy),
    .done        (done),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .phase       (head_act_phase[0])
  );

  mla_engine_bridge u_bridge (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .hresetn     (hresetn),
    .req         (req),
    .req_write   (req_write),
    .req_word    (req_word),
    .req_start   (req_start),
    .req_tiles   (req_tiles),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .bridge_reset(bridge_reset),
    .pairs       (pairs),
    .cycles      (cycles),
    .fail_flags  (fail_flags),
    .start       (start),
    .start_tiles (start_tiles)
  );

  // Scheduler
  logic walk_open;
  logic job_end;
  logic pair_first;
  logic pair_last;
  logic pair_diag;
  logic pair_issue;
  logic tile_freed;
  logic latent_idle;
  logic out_beat;

  mla_engine_sched u_sched (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .start      (start),
    .start_tiles(start_tiles),
    .pair_issue (pair_issue),
    .tile_freed (tile_freed),
    .latent_idle(latent_idle),
    .out_beat   (out_beat),
    .busy       (busy),
    .done       (done),
    .walk_open  (walk_open),
    .job_end    (job_end),
    .pair_first (pair_first),
    .pair_last  (pair_last),
    .pair_diag  (pair_diag),
    .pairs      (pairs),
    .cycles     (cycles)
  );

  // Spine signals, one set a column
  logic         issue_valid;
  logic [270:0] issue_beat;
  logic [3:0]   issue_pair;
  logic [3:0]   issue_credit;
  logic [5:0]   issue_bist;
  logic [3:0]   column_reset_n;
  logic         column_valid [4];
  logic [270:0] column_beat [4];
  logic [3:0]   column_pair [4];
  logic [3:0]   column_credit [4];
  logic [5:0]   column_bist [4];
  logic         chain_valid [4];
  logic         chain_last [4];
  logic [255:0] chain_data [4];
  logic [7:0]   chain_lat_free [4];
  logic [7:0]   chain_qry_free [4];
  logic [7:0]   chain_bist_done [4];
  logic [95:0]  chain_bist_fail [4];

  // Head pins
  logic         head_res_valid [8];
  logic         head_res_last [8];
  logic [255:0] head_res_data [8];
  logic         head_lat_free [8];
  logic         head_qry_free [8];
  logic         head_bist_done [8];
  logic [11:0]  head_bist_fail [8];

  // Input port
  logic bist_mode;

  mla_engine_input u_input (
    .clk        (clk),
    .rst_port_n (rst_port_n),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .mbist_en   (mbist_en),
    .bist_mode  (bist_mode),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_kind    (in_kind),
    .in_head    (in_head),
    .in_addr    (in_addr),
    .walk_open  (walk_open),
    .job_end    (job_end),
    .pair_first (pair_first),
    .pair_last  (pair_last),
    .pair_diag  (pair_diag),
    .pair_issue (pair_issue),
    .tile_freed (tile_freed),
    .latent_idle(latent_idle),
    .lat_free   (chain_lat_free[0]),
    .qry_free   (chain_qry_free[0]),
    .bc_valid   (issue_valid),
    .bc_beat    (issue_beat),
    .bc_pair    (issue_pair)
  );

  // Output port
  mla_engine_output u_output (
    .clk       (clk),
    .rst_port_n(rst_port_n),
    .rst_core_n(rst_core_n),
    .scan_en   (scan_en),
    .busy      (busy),
    .res_valid (chain_valid[0]),
    .res_last  (chain_last[0]),
    .res_data  (chain_data[0]),
    .bc_credit (issue_credit),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_head  (out_head),
    .out_last  (out_last),
    .out_beat  (out_beat)
  );

  // Memory BIST
  mla_engine_bist u_bist (
    .clk       (clk),
    .rst_core_n(rst_core_n),
    .mbist_en  (mbist_en),
    .head_done (chain_bist_done[0]),
    .head_fail (chain_bist_fail[0]),
    .bist_mode (bist_mode),
    .bc_bist   (issue_bist),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .fail_flags(fail_flags)
  );

  // Spine, one stage a head column from west to east
  mla_engine_column #(.COLUMN(0)) u_column_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in_n      (rst_core_n),
    .rst_out_n     (column_reset_n[0]),
    .fwd_valid_in  (issue_valid),
    .fwd_beat_in   (issue_beat),
    .fwd_pair_in   (issue_pair),
    .fwd_credit_in (issue_credit),
    .fwd_bist_in   (issue_bist),
    .fwd_valid     (column_valid[0]),
    .fwd_beat      (column_beat[0]),
    .fwd_pair      (column_pair[0]),
    .fwd_credit    (column_credit[0]),
    .fwd_bist      (column_bist[0]),
    .up_res_valid  (chain_valid[1]),
    .up_res_last   (chain_last[1]),
    .up_res_data   (chain_data[1]),
    .up_lat_free   (chain_lat_free[1]),
    .up_qry_free   (chain_qry_free[1]),
    .up_bist_done  (chain_bist_done[1]),
    .up_bist_fail  (chain_bist_fail[1]),
    .north_res_valid(head_res_valid[0]),
    .north_res_last(head_res_last[0]),
    .north_res_data(head_res_data[0]),
    .south_res_valid(head_res_valid[4]),
    .south_res_last(head_res_last[4]),
    .south_res_data(head_res_data[4]),
    .res_valid     (chain_valid[0]),
    .res_last      (chain_last[0]),
    .res_data      (chain_data[0]),
    .north_lat_free(head_lat_free[0]),
    .north_qry_free(head_qry_free[0]),
    .north_bist_done(head_bist_done[0]),
    .north_bist_fail(head_bist_fail[0]),
    .south_lat_free(head_lat_free[4]),
    .south_qry_free(head_qry_free[4]),
    .south_bist_done(head_bist_done[4]),
    .south_bist_fail(head_bist_fail[4]),
    .lat_free      (chain_lat_free[0]),
    .qry_free      (chain_qry_free[0]),
    .bist_done     (chain_bist_done[0]),
    .bist_fail     (chain_bist_fail[0])
  );

  mla_engine_column #(.COLUMN(1)) u_column_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in_n      (column_reset_n[0]),
    .rst_out_n     (column_reset_n[1]),
    .fwd_valid_in  (column_valid[0]),
    .fwd_beat_in   (column_beat[0]),
    .fwd_pair_in   (column_pair[0]),
    .fwd_credit_in (column_credit[0]),
    .fwd_bist_in   (column_bist[0]),
    .fwd_valid     (column_valid[1]),
    .fwd_beat      (column_beat[1]),
    .fwd_pair      (column_pair[1]),
    .fwd_credit    (column_credit[1]),
    .fwd_bist      (column_bist[1]),
    .up_res_valid  (chain_valid[2]),
    .up_res_last   (chain_last[2]),
    .up_res_data   (chain_data[2]),
    .up_lat_free   (chain_lat_free[2]),
    .up_qry_free   (chain_qry_free[2]),
    .up_bist_done  (chain_bist_done[2]),
    .up_bist_fail  (chain_bist_fail[2]),
    .north_res_valid(head_res_valid[1]),
    .north_res_last(head_res_last[1]),
    .north_res_data(head_res_data[1]),
    .south_res_valid(head_res_valid[5]),
    .south_res_last(head_res_last[5]),
    .south_res_data(head_res_data[5]),
    .res_valid     (chain_valid[1]),
    .res_last      (chain_last[1]),
    .res_data      (chain_data[1]),
    .north_lat_free(head_lat_free[1]),
    .north_qry_free(head_qry_free[1]),
    .north_bist_done(head_bist_done[1]),
    .north_bist_fail(head_bist_fail[1]),
    .south_lat_free(head_lat_free[5]),
    .south_qry_free(head_qry_free[5]),
    .south_bist_done(head_bist_done[5]),
    .south_bist_fail(head_bist_fail[5]),
    .lat_free      (chain_lat_free[1]),
    .qry_free      (chain_qry_free[1]),
    .bist_done     (chain_bist_done[1]),
    .bist_fail     (chain_bist_fail[1])
  );

  mla_engine_column #(.COLUMN(2)) u_column_2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in_n      (column_reset_n[1]),
    .rst_out_n     (column_reset_n[2]),
    .fwd_valid_in  (column_valid[1]),
    .fwd_beat_in   (column_beat[1]),
    .fwd_pair_in   (column_pair[1]),
    .fwd_credit_in (column_credit[1]),
    .fwd_bist_in   (column_bist[1]),
    .fwd_valid     (column_valid[2]),
    .fwd_beat      (column_beat[2]),
    .fwd_pair      (column_pair[2]),
    .fwd_credit    (column_credit[2]),
    .fwd_bist      (column_bist[2]),
    .up_res_valid  (chain_valid[3]),
    .up_res_last   (chain_last[3]),
    .up_res_data   (chain_data[3]),
    .up_lat_free   (chain_lat_free[3]),
    .up_qry_free   (chain_qry_free[3]),
    .up_bist_done  (chain_bist_done[3]),
    .up_bist_fail  (chain_bist_fail[3]),
    .north_res_valid(head_res_valid[2]),
    .north_res_last(head_res_last[2]),
    .north_res_data(head_res_data[2]),
    .south_res_valid(head_res_valid[6]),
    .south_res_last(head_res_last[6]),
    .south_res_data(head_res_data[6]),
    .res_valid     (chain_valid[2]),
    .res_last      (chain_last[2]),
    .res_data      (chain_data[2]),
    .north_lat_free(head_lat_free[2]),
    .north_qry_free(head_qry_free[2]),
    .north_bist_done(head_bist_done[2]),
    .north_bist_fail(head_bist_fail[2]),
    .south_lat_free(head_lat_free[6]),
    .south_qry_free(head_qry_free[6]),
    .south_bist_done(head_bist_done[6]),
    .south_bist_fail(head_bist_fail[6]),
    .lat_free      (chain_lat_free[2]),
    .qry_free      (chain_qry_free[2]),
    .bist_done     (chain_bist_done[2]),
    .bist_fail     (chain_bist_fail[2])
  );

  mla_engine_column #(.COLUMN(3)) u_column_3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in_n      (column_reset_n[2]),
    .rst_out_n     (column_reset_n[3]),
    .fwd_valid_in  (column_valid[2]),
    .fwd_beat_in   (column_beat[2]),
    .fwd_pair_in   (column_pair[2]),
    .fwd_credit_in (column_credit[2]),
    .fwd_bist_in   (column_bist[2]),
    .fwd_valid     (column_valid[3]),
    .fwd_beat      (column_beat[3]),
    .fwd_pair      (column_pair[3]),
    .fwd_credit    (column_credit[3]),
    .fwd_bist      (column_bist[3]),
    .up_res_valid  (1'b0),
    .up_res_last   (1'b0),
    .up_res_data   (256'd0),
    .up_lat_free   (8'd0),
    .up_qry_free   (8'd0),
    .up_bist_done  (8'd0),
    .up_bist_fail  (96'd0),
    .north_res_valid(head_res_valid[3]),
    .north_res_last(head_res_last[3]),
    .north_res_data(head_res_data[3]),
    .south_res_valid(head_res_valid[7]),
    .south_res_last(head_res_last[7]),
    .south_res_data(head_res_data[7]),
    .res_valid     (chain_valid[3]),
    .res_last      (chain_last[3]),
    .res_data      (chain_data[3]),
    .north_lat_free(head_lat_free[3]),
    .north_qry_free(head_qry_free[3]),
    .north_bist_done(head_bist_done[3]),
    .north_bist_fail(head_bist_fail[3]),
    .south_lat_free(head_lat_free[7]),
    .south_qry_free(head_qry_free[7]),
    .south_bist_done(head_bist_done[7]),
    .south_bist_fail(head_bist_fail[7]),
    .lat_free      (chain_lat_free[3]),
    .qry_free      (chain_qry_free[3]),
    .bist_done     (chain_bist_done[3]),
    .bist_fail     (chain_bist_fail[3])
  );

  // Heads, north row 0 to 3 and south row 4 to 7, column k mod 4
  mla_head u_head_0 (
    .clk           (clk),
    .rst_n         (column_reset_n[0]),
    .head_id       (3'd0),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (head_scan_out[0]),
    .bc_valid      (column_valid[0]),
    .bc_kind       (column_beat[0][270:268]),
    .bc_head       (column_beat[0][267:265]),
    .bc_addr       (column_beat[0][264:256]),
    .bc_data       (column_beat[0][255:0]),
    .bc_pair_valid (column_pair[0][3]),
    .bc_pair_first (column_pair[0][2]),
    .bc_pair_last  (column_pair[0][1]),
    .bc_pair_diag  (column_pair[0][0]),
    .bc_credit_valid(column_credit[0][3]),
    .bc_credit_head(column_credit[0][2:0]),
    .bist_en       (column_bist[0][5]),
    .bist_start    (column_bist[0][4]),
    .bist_elem     (column_bist[0][3:1]),
    .bist_bg       (column_bist[0][0]),
    .res_valid     (head_res_valid[0]),
    .res_last      (head_res_last[0]),
    .res_data      (head_res_data[0]),
    .lat_free      (head_lat_free[0]),
    .qry_free      (head_qry_free[0]),
    .bist_done     (head_bist_done[0]),
    .bist_fail     (head_bist_fail[0]),
    .act_phase     (head_act_phase[0])
  );

  mla_head u_head_1 (
    .clk           (clk),
    .rst_n         (column_reset_n[1]),
    .head_id       (3'd1),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (head_scan_out[1]),
    .bc_valid      (column_valid[1]),
    .bc_kind       (column_beat[1][270:268]),
    .bc_head       (column_beat[1][267:265]),
    .bc_addr       (column_beat[1][264:256]),
    .bc_data       (column_beat[1][255:0]),
    .bc_pair_valid (column_pair[1][3]),
    .bc_pair_first (column_pair[1][2]),
    .bc_pair_last  (column_pair[1][1]),
    .bc_pair_diag  (column_pair[1][0]),
    .bc_credit_valid(column_credit[1][3]),
    .bc_credit_head(column_credit[1][2:0]),
    .bist_en       (column_bist[1][5]),
    .bist_start    (column_bist[1][4]),
    .bist_elem     (column_bist[1][3:1]),
    .bist_bg       (column_bist[1][0]),
    .res_valid     (head_res_valid[1]),
    .res_last      (head_res_last[1]),
    .res_data      (head_res_data[1]),
    .lat_free      (head_lat_free[1]),
    .qry_free      (head_qry_free[1]),
    .bist_done     (head_bist_done[1]),
    .bist_fail     (head_bist_fail[1]),
    .act_phase     (head_act_phase[1])
  );

  mla_head u_head_2 (
    .clk           (clk),
    .rst_n         (column_reset_n[2]),
    .head_id       (3'd2),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (head_scan_out[2]),
    .bc_valid      (column_valid[2]),
    .bc_kind       (column_beat[2][270:268]),
    .bc_head       (column_beat[2][267:265]),
    .bc_addr       (column_beat[2][264:256]),
    .bc_data       (column_beat[2][255:0]),
    .bc_pair_valid (column_pair[2][3]),
    .bc_pair_first (column_pair[2][2]),
    .bc_pair_last  (column_pair[2][1]),
    .bc_pair_diag  (column_pair[2][0]),
    .bc_credit_valid(column_credit[2][3]),
    .bc_credit_head(column_credit[2][2:0]),
    .bist_en       (column_bist[2][5]),
    .bist_start    (column_bist[2][4]),
    .bist_elem     (column_bist[2][3:1]),
    .bist_bg       (column_bist[2][0]),
    .res_valid     (head_res_valid[2]),
    .res_last      (head_res_last[2]),
    .res_data      (head_res_data[2]),
    .lat_free      (head_lat_free[2]),
    .qry_free      (head_qry_free[2]),
    .bist_done     (head_bist_done[2]),
    .bist_fail     (head_bist_fail[2]),
    .act_phase     (head_act_phase[2])
  );

  mla_head u_head_3 (
    .clk           (clk),
    .rst_n         (column_reset_n[3]),
    .head_id       (3'd3),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (head_scan_out[3]),
    .bc_valid      (column_valid[3]),
    .bc_kind       (column_beat[3][270:268]),
    .bc_head       (column_beat[3][267:265]),
    .bc_addr       (column_beat[3][264:256]),
    .bc_data       (column_beat[3][255:0]),
    .bc_pair_valid (column_pair[3][3]),
    .bc_pair_first (column_pair[3][2]),
    .bc_pair_last  (column_pair[3][1]),
    .bc_pair_diag  (column_pair[3][0]),
    .bc_credit_valid(column_credit[3][3]),
    .bc_credit_head(column_credit[3][2:0]),
    .bist_en       (column_bist[3][5]),
    .bist_start    (column_bist[3][4]),
    .bist_elem     (column_bist[3][3:1]),
    .bist_bg       (column_bist[3][0]),
    .res_valid     (head_res_valid[3]),
    .res_last      (head_res_last[3]),
    .res_data      (head_res_data[3]),
    .lat_free      (head_lat_free[3]),
    .qry_free      (head_qry_free[3]),
    .bist_done     (head_bist_done[3]),
    .bist_fail     (head_bist_fail[3]),
    .act_phase     (head_act_phase[3])
  );

  mla_head u_head_4 (
    .clk           (clk),
    .rst_n         (column_reset_n[0]),
    .head_id       (3'd4),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (head_scan_out[4]),
    .bc_valid      (column_valid[0]),
    .bc_kind       (column_beat[0][270:268]),
    .bc_head       (column_beat[0][267:265]),
    .bc_addr       (column_beat[0][264:256]),
    .bc_data       (column_beat[0][255:0]),
    .bc_pair_valid (column_pair[0][3]),
    .bc_pair_first (column_pair[0][2]),
    .bc_pair_last  (column_pair[0][1]),
    .bc_pair_diag  (column_pair[0][0]),
    .bc_credit_valid(column_credit[0][3]),
    .bc_credit_head(column_credit[0][2:0]),
    .bist_en       (column_bist[0][5]),
    .bist_start    (column_bist[0][4]),
    .bist_elem     (column_bist[0][3:1]),
    .bist_bg       (column_bist[0][0]),
    .res_valid     (head_res_valid[4]),
    .res_last      (head_res_last[4]),
    .res_data      (head_res_data[4]),
    .lat_free      (head_lat_free[4]),
    .qry_free      (head_qry_free[4]),
    .bist_done     (head_bist_done[4]),
    .bist_fail     (head_bist_fail[4]),
    .act_phase     (head_act_phase[4])
  );

  mla_head u_head_5 (
    .clk           (clk),
    .rst_n         (column_reset_n[1]),
    .head_id       (3'd5),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (head_scan_out[5]),
    .bc_valid      (column_valid[1]),
    .bc_kind       (column_beat[1][270:268]),
    .bc_head       (column_beat[1][267:265]),
    .bc_addr       (column_beat[1][264:256]),
    .bc_data       (column_beat[1][255:0]),
    .bc_pair_valid (column_pair[1][3]),
    .bc_pair_first (column_pair[1][2]),
    .bc_pair_last  (column_pair[1][1]),
    .bc_pair_diag  (column_pair[1][0]),
    .bc_credit_valid(column_credit[1][3]),
    .bc_credit_head(column_credit[1][2:0]),
    .bist_en       (column_bist[1][5]),
    .bist_start    (column_bist[1][4]),
    .bist_elem     (column_bist[1][3:1]),
    .bist_bg       (column_bist[1][0]),
    .res_valid     (head_res_valid[5]),
    .res_last      (head_res_last[5]),
    .res_data      (head_res_data[5]),
    .lat_free      (head_lat_free[5]),
    .qry_free      (head_qry_free[5]),
    .bist_done     (head_bist_done[5]),
    .bist_fail     (head_bist_fail[5]),
    .act_phase     (head_act_phase[5])
  );

  mla_head u_head_6 (
    .clk           (clk),
    .rst_n         (column_reset_n[2]),
    .head_id       (3'd6),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (head_scan_out[6]),
    .bc_valid      (column_valid[2]),
    .bc_kind       (column_beat[2][270:268]),
    .bc_head       (column_beat[2][267:265]),
    .bc_addr       (column_beat[2][264:256]),
    .bc_data       (column_beat[2][255:0]),
    .bc_pair_valid (column_pair[2][3]),
    .bc_pair_first (column_pair[2][2]),
    .bc_pair_last  (column_pair[2][1]),
    .bc_pair_diag  (column_pair[2][0]),
    .bc_credit_valid(column_credit[2][3]),
    .bc_credit_head(column_credit[2][2:0]),
    .bist_en       (column_bist[2][5]),
    .bist_start    (column_bist[2][4]),
    .bist_elem     (column_bist[2][3:1]),
    .bist_bg       (column_bist[2][0]),
    .res_valid     (head_res_valid[6]),
    .res_last      (head_res_last[6]),
    .res_data      (head_res_data[6]),
    .lat_free      (head_lat_free[6]),
    .qry_free      (head_qry_free[6]),
    .bist_done     (head_bist_done[6]),
    .bist_fail     (head_bist_fail[6]),
    .act_phase     (head_act_phase[6])
  );

  mla_head u_head_7 (
    .clk           (clk),
    .rst_n         (column_reset_n[3]),
    .head_id       (3'd7),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (head_scan_out[7]),
    .bc_valid      (column_valid[3]),
    .bc_kind       (column_beat[3][270:268]),
    .bc_head       (column_beat[3][267:265]),
    .bc_addr       (column_beat[3][264:256]),
    .bc_data       (column_beat[3][255:0]),
    .bc_pair_valid (column_pair[3][3]),
    .bc_pair_first (column_pair[3][2]),
    .bc_pair_last  (column_pair[3][1]),
    .bc_pair_diag  (column_pair[3][0]),
    .bc_credit_valid(column_credit[3][3]),
    .bc_credit_head(column_credit[3][2:0]),
    .bist_en       (column_bist[3][5]),
    .bist_start    (column_bist[3][4]),
    .bist_elem     (column_bist[3][3:1]),
    .bist_bg       (column_bist[3][0]),
    .res_valid     (head_res_valid[7]),
    .res_last      (head_res_last[7]),
    .res_data      (head_res_data[7]),
    .lat_free      (head_lat_free[7]),
    .qry_free      (head_qry_free[7]),
    .bist_done     (head_bist_done[7]),
    .bist_fail     (head_bist_fail[7]),
    .act_phase     (head_act_phase[7])
  );

endmodule
