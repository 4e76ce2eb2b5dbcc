// Head partition
module mla_head #(
  // Sixteen lanes come nearest the planned cell count of a head
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   head_id,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // broadcast beats, pair commands and credits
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

  // BIST
  input  logic         bist_en,
  input  logic         bist_start,
  input  logic [2:0]   bist_elem,
  input  logic         bist_bg,
  output logic         bist_done,
  output logic [11:0]  bist_fail,

  // results and status
  output logic         res_valid,
  output logic         res_last,
  output logic [255:0] res_data,
  output logic         lat_free,
  output logic         qry_free,
  output logic [1:0]   act_phase
);

  localparam int ROWS = LANES / 8;

  // Register the pins and serve the memories
  logic               pair_valid;
  logic               pair_first;
  logic               pair_last;
  logic               pair_diag;
  logic               credit;
  logic               bist_mode;
  logic               w_rd_en;
  logic [1:0]         w_rd_group;
  logic [7:0]         w_rd_row;
  logic [127:0]       w_rd_data;
  logic               s_rd_en;
  logic [6:0]         s_rd_word;
  logic [63:0]        s_rd_data;
  logic [7:0]         emax_byte [4];
  logic [31:0]        emax;
  logic               lat_rd_en;
  logic               lat_rd_buf;
  logic               lat_rd_macro;
  logic [6:0]         lat_rd_word;
  logic [127:0]       lat_rd_data;
  logic               lat_loaded;
  logic               lat_loaded_buf;
  logic               q_rd_en;
  logic [6:0]         q_rd_word;
  logic [63:0]        q_rd_data;
  logic               q_complete;
  logic [255:0]       qscale;
  logic               q_release;
  logic [1:0]         kv_en;
  logic [1:0]         kv_we;
  logic [7:0]         kv_addr [2];
  logic [63:0]        kv_wdata [2];
  logic [63:0]        kv_rdata [2];
  logic [127:0]       kv_rdata_both;
  logic [1:0]         acc_en;
  logic [1:0]         acc_we;
  logic [7:0]         acc_addr [2];
  logic [63:0]        acc_wdata [2];
  logic [63:0]        acc_rdata [2];
  logic [127:0]       acc_rdata_both;

  mla_head_mem u_mem (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_id        (head_id),
    .bc_valid       (bc_valid),
    .bc_kind        (bc_kind),
    .bc_head        (bc_head),
    .bc_addr        (bc_addr),
    .bc_data        (bc_data),
    .bc_pair_valid  (bc_pair_valid),
    .bc_pair_first  (bc_pair_first),
    .bc_pair_last   (bc_pair_last),
    .bc_pair_diag   (bc_pair_diag),
    .bc_credit_valid(bc_credit_valid),
    .bc_credit_head (bc_credit_head),
    .bist_en        (bist_en),
    .bist_start     (bist_start),
    .bist_elem      (bist_elem),
    .bist_bg        (bist_bg),
    .pair_valid     (pair_valid),
    .pair_first     (pair_first),
    .pair_last      (pair_last),
    .pair_diag      (pair_diag),
    .credit         (credit),
    .bist_mode      (bist_mode),
    .w_rd_en        (w_rd_en),
    .w_rd_group     (w_rd_group),
    .w_rd_row       (w_rd_row),
    .w_rd_data      (w_rd_data),
    .s_rd_en        (s_rd_en),
    .s_rd_word      (s_rd_word),
    .s_rd_data      (s_rd_data),
    .emax           (emax_byte),
    .lat_rd_en      (lat_rd_en),
    .lat_rd_buf     (lat_rd_buf),
    .lat_rd_macro   (lat_rd_macro),
    .lat_rd_word    (lat_rd_word),
    .lat_rd_data    (lat_rd_data),
    .lat_loaded     (lat_loaded),
    .lat_loaded_buf (lat_loaded_buf),
    .q_rd_en        (q_rd_en),
    .q_rd_word      (q_rd_word),
    .q_rd_data      (q_rd_data),
    .q_complete     (q_complete),
    .qscale         (qscale),
    .q_release      (q_release),
    .kv_en          (kv_en),
    .kv_we          (kv_we),
    .kv_addr        (kv_addr),
    .kv_wdata       (kv_wdata),
    .kv_rdata       (kv_rdata),
    .acc_en         (acc_en),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  assign emax = {emax_byte[3], emax_byte[2], emax_byte[1], emax_byte[0]};
  assign kv_rdata_both = {kv_rdata[1], kv_rdata[0]};
  assign acc_rdata_both = {acc_rdata[1], acc_rdata[0]};

  // Sequence tiles and share the lane slots
  logic exp_start;
  logic exp_buffer;
  logic exp_busy;
  logic latent_done;
  logic tile_first;
  logic tile_last;
  logic tile_diagonal;
  logic tile_done;
  logic att_buffer;
  logic exp_request;
  logic att_request;
  logic exp_grant;
  logic att_grant;
  logic tile_ready;
  logic tile_buffer;

  mla_head_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_mode      (bist_mode),
    .pair_valid     (pair_valid),
    .pair_first     (pair_first),
    .pair_last      (pair_last),
    .pair_diag      (pair_diag),
    .lat_loaded     (lat_loaded),
    .lat_loaded_buf (lat_loaded_buf),
    .exp_start        (exp_start),
    .exp_start_buffer (exp_buffer),
    .exp_busy       (exp_busy),
    .latent_done    (latent_done),
    .tile_buffer    (tile_buffer),
    .tile_first     (tile_first),
    .tile_last      (tile_last),
    .tile_diagonal  (tile_diagonal),
    .tile_done      (tile_done),
    .att_buffer     (att_buffer),
    .q_release      (q_release),
    .exp_request    (exp_request),
    .att_request    (att_request),
    .exp_grant      (exp_grant),
    .att_grant      (att_grant),
    .lat_free       (lat_free),
    .qry_free       (qry_free)
  );

  // Feed the expansion
  logic               exp_valid;
  logic               exp_clear;
  logic [7:0]         exp_latent;
  logic [LANES*5-1:0] exp_weight;
  logic [3:0]         exp_shift;
  logic               exp_drop;
  logic               capture;
  logic               capture_pass;
  logic               capture_last;
  logic [3:0]         capture_token;
  logic [1:0]         capture_group;
  logic               capture_buffer;
  logic               capture_full;

  mla_head_expand #(
    .LANES (LANES)
  ) u_expand (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (exp_start),
    .start_buffer   (exp_buffer),
    .busy           (exp_busy),
    .latent_done    (latent_done),
    .request        (exp_request),
    .grant          (exp_grant),
    .capture_full   (capture_full),
    .w_rd_en        (w_rd_en),
    .w_rd_group     (w_rd_group),
    .w_rd_row       (w_rd_row),
    .w_rd_data      (w_rd_data),
    .s_rd_en        (s_rd_en),
    .s_rd_word      (s_rd_word),
    .s_rd_data      (s_rd_data),
    .lat_rd_en      (lat_rd_en),
    .lat_rd_buf     (lat_rd_buf),
    .lat_rd_macro   (lat_rd_macro),
    .lat_rd_word    (lat_rd_word),
    .lat_rd_data    (lat_rd_data),
    .emax           (emax),
    .op_valid       (exp_valid),
    .op_clear       (exp_clear),
    .op_latent      (exp_latent),
    .op_weight      (exp_weight),
    .op_shift       (exp_shift),
    .op_drop        (exp_drop),
    .capture        (capture),
    .capture_pass   (capture_pass),
    .capture_last   (capture_last),
    .capture_token  (capture_token),
    .capture_group  (capture_group),
    .capture_buffer (capture_buffer)
  );

  // Multiply and accumulate
  logic                 att_valid;
  logic                 att_pv;
  logic                 att_clear;
  logic [LANES*9-1:0]   att_a;
  logic [63:0]          att_word;
  logic [3:0]           att_shift;
  logic                 att_drop;
  logic [LANES*32-1:0]  exp_acc;
  logic [LANES*32-1:0]  pv_acc;
  logic                 qk_valid;
  logic [ROWS*20-1:0]   qk_sum;

  mla_head_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .exp_valid  (exp_valid),
    .exp_clear  (exp_clear),
    .exp_latent (exp_latent),
    .exp_weight (exp_weight),
    .att_valid  (att_valid),
    .att_pv     (att_pv),
    .att_clear  (att_clear),
    .att_a      (att_a),
    .att_word   (att_word),
    .exp_shift  (exp_shift),
    .exp_drop   (exp_drop),
    .att_shift  (att_shift),
    .att_drop   (att_drop),
    .exp_acc    (exp_acc),
    .pv_acc     (pv_acc),
    .qk_valid   (qk_valid),
    .qk_sum     (qk_sum)
  );

  // Requantize finished blocks
  logic [1:0]     wr_en;
  logic [7:0]     wr_addr;
  logic [63:0]    wr_data;
  logic           wr_last;
  logic [1023:0]  kv_scale;
  logic [31:0]    vmax;
  logic           armed;

  mla_head_requant #(
    .LANES (LANES)
  ) u_requant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .capture        (capture),
    .capture_pass   (capture_pass),
    .capture_last   (capture_last),
    .capture_token  (capture_token),
    .capture_group  (capture_group),
    .capture_buffer (capture_buffer),
    .exp_acc        (exp_acc),
    .emax           (emax),
    .capture_full   (capture_full),
    .release_ok     (armed),
    .tile_ready     (tile_ready),
    .tile_buffer    (tile_buffer),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_last        (wr_last),
    .kv_scale       (kv_scale),
    .vmax           (vmax)
  );

  // Sequence the attention
  logic [1:0]         kv_rd_en;
  logic [7:0]         kv_rd_addr;
  logic               pair_first_att;
  logic               pair_diagonal_att;
  logic               drained;
  logic               acc_idle;
  logic               drain_start;
  logic [3:0]         row_base;
  logic               group_start;
  logic               group_done;
  logic [3:0]         qk_token;
  logic [2:0]         qk_word;
  logic               softmax_start;
  logic               softmax_done;
  logic               p_rotate;
  logic [ROWS*8-1:0]  p_head;
  logic               pv_start;
  logic [2:0]         pv_word;
  logic               pv_busy;
  logic               pv_valid;
  logic               rs_start;
  logic               rs_busy;

  mla_head_attend #(
    .LANES (LANES)
  ) u_attend (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .armed         (armed),
    .tile_ready    (tile_ready),
    .tile_buffer   (tile_buffer),
    .tile_first    (tile_first),
    .tile_last     (tile_last),
    .tile_diagonal (tile_diagonal),
    .tile_done     (tile_done),
    .buffer        (att_buffer),
    .pair_first    (pair_first_att),
    .pair_diagonal (pair_diagonal_att),
    .q_complete    (q_complete),
    .q_release     (q_release),
    .q_rd_en       (q_rd_en),
    .q_rd_word     (q_rd_word),
    .q_rd_data     (q_rd_data),
    .drained       (drained),
    .acc_idle      (acc_idle),
    .drain_start   (drain_start),
    .request       (att_request),
    .grant         (att_grant),
    .kv_rd_en      (kv_rd_en),
    .kv_rd_addr    (kv_rd_addr),
    .kv_rdata      (kv_rdata_both),
    .kv_scale      (kv_scale),
    .vmax          (vmax),
    .op_valid      (att_valid),
    .op_pv         (att_pv),
    .op_clear      (att_clear),
    .op_a          (att_a),
    .op_word       (att_word),
    .op_shift      (att_shift),
    .op_drop       (att_drop),
    .row_base      (row_base),
    .group_start   (group_start),
    .group_done    (group_done),
    .qk_token      (qk_token),
    .qk_word       (qk_word),
    .softmax_start (softmax_start),
    .softmax_done  (softmax_done),
    .p_rotate      (p_rotate),
    .p_head        (p_head),
    .pv_start      (pv_start),
    .pv_word       (pv_word),
    .pv_busy       (pv_busy),
    .pv_valid      (pv_valid),
    .rs_start      (rs_start),
    .rs_busy       (rs_busy),
    .act_phase     (act_phase)
  );

  // Form scores and row maxima
  logic [23:0]        score_head;
  logic               score_pop;
  logic [ROWS*19-1:0] reference_exponent;
  logic [ROWS*8-1:0]  rescale;
  logic [ROWS-1:0]    row_valid;

  mla_head_score #(
    .LANES (LANES)
  ) u_score (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .qk_valid    (qk_valid),
    .qk_sum      (qk_sum),
    .qk_token    (qk_token),
    .qk_word     (qk_word),
    .qscale      (qscale),
    .kv_scale    (kv_scale),
    .buffer      (att_buffer),
    .row_base    (row_base),
    .diagonal    (pair_diagonal_att),
    .first       (pair_first_att),
    .group_start (group_start),
    .group_done  (group_done),
    .pop         (score_pop),
    .score_head  (score_head),
    .reference_exponent   (reference_exponent),
    .rescale     (rescale),
    .row_valid   (row_valid)
  );

  // Turn scores into probabilities
  logic [ROWS*12-1:0] row_sum;

  mla_head_softmax #(
    .LANES (LANES)
  ) u_softmax (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (softmax_start),
    .row_base   (row_base),
    .diagonal   (pair_diagonal_att),
    .reference_exponent (reference_exponent),
    .row_valid  (row_valid),
    .score_head (score_head),
    .pop        (score_pop),
    .done       (softmax_done),
    .row_sum    (row_sum),
    .rotate     (p_rotate),
    .p_head     (p_head)
  );

  // Hand over PV sums and row sums
  logic         pv_ready;
  logic [3:0]   pv_row;
  logic [5:0]   pv_dim;
  logic [31:0]  pv_item;
  logic [7:0]   pv_vexp;
  logic [7:0]   pv_shift;
  logic         pv_first;
  logic         rs_valid;
  logic         rs_ready;
  logic [3:0]   rs_row;
  logic [11:0]  rs_sum;
  logic [7:0]   rs_shift;
  logic         rs_first;

  mla_head_flush #(
    .LANES (LANES)
  ) u_flush (
    .clk            (clk),
    .rst_n          (rst_n),
    .pv_start       (pv_start),
    .pv_word        (pv_word),
    .row_base       (row_base),
    .first          (pair_first_att),
    .pv_bank        (pv_acc),
    .value_exponent (vmax[16*att_buffer +: 16]),
    .rescale        (rescale),
    .pv_busy        (pv_busy),
    .rs_start       (rs_start),
    .row_sum        (row_sum),
    .rs_busy        (rs_busy),
    .pv_valid       (pv_valid),
    .pv_ready       (pv_ready),
    .pv_row         (pv_row),
    .pv_dim         (pv_dim),
    .pv_acc         (pv_item),
    .pv_vexp        (pv_vexp),
    .pv_shift       (pv_shift),
    .pv_first       (pv_first),
    .rs_valid       (rs_valid),
    .rs_ready       (rs_ready),
    .rs_row         (rs_row),
    .rs_sum         (rs_sum),
    .rs_shift       (rs_shift),
    .rs_first       (rs_first)
  );

  // Accumulate and drain the output
  logic [1:0]   update_en;
  logic [1:0]   update_we;
  logic [15:0]  update_addr;
  logic [127:0] update_wdata;
  logic [1:0]   drain_en;
  logic [15:0]  drain_addr;
  logic [3:0]   l_row;
  logic [31:0]  l_value;

  mla_head_acc u_acc (
    .clk       (clk),
    .rst_n     (rst_n),
    .pv_valid  (pv_valid),
    .pv_ready  (pv_ready),
    .pv_row    (pv_row),
    .pv_dim    (pv_dim),
    .pv_acc    (pv_item),
    .pv_vexp   (pv_vexp),
    .pv_shift  (pv_shift),
    .pv_first  (pv_first),
    .rs_valid  (rs_valid),
    .rs_ready  (rs_ready),
    .rs_row    (rs_row),
    .rs_sum    (rs_sum),
    .rs_shift  (rs_shift),
    .rs_first  (rs_first),
    .acc_idle  (acc_idle),
    .acc_en    (update_en),
    .acc_we    (update_we),
    .acc_addr  (update_addr),
    .acc_wdata (update_wdata),
    .acc_rdata (acc_rdata_both),
    .l_row     (l_row),
    .l_value   (l_value)
  );

  mla_head_drain u_drain (
    .clk         (clk),
    .rst_n       (rst_n),
    .drain_start (drain_start),
    .drained     (drained),
    .credit      (credit),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .acc_en      (drain_en),
    .acc_addr    (drain_addr),
    .acc_rdata   (acc_rdata_both),
    .l_row       (l_row),
    .l_value     (l_value)
  );

  // Give the accumulator memories to the drain while it runs
  assign acc_en = drained ? update_en : drain_en;
  assign acc_we = drained ? update_we : 2'b00;

  for (genvar macro = 0; macro < 2; macro++) begin : g_port
    assign acc_addr[macro] = drained ? update_addr[8*macro +: 8] : drain_addr[8*macro +: 8];
    assign acc_wdata[macro] = update_wdata[64*macro +: 64];

    // Join requantizer writes and attention reads on the K/V memories
    assign kv_addr[macro] = wr_en[macro] ? wr_addr : kv_rd_addr;
    assign kv_wdata[macro] = wr_data;
  end

  assign kv_en = wr_en | kv_rd_en;
  assign kv_we = wr_en;

  // Keep the scan ports registered until the chains are stitched
  always_ff @(posedge clk) begin
    scan_out <= scan_in;
  end

  // Start the checks seven cycles after reset has been seen, so that the
  // handoff check looks back at no state from before reset. Power-up
  // leaves any state, and only the simulator reads these flags.
  logic [6:0] reset_history = 7'd0;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[5:0], reset_history[0] | !rst_n};
  end

  assign reset_seen = reset_history[6];

  // Check that the first attention read follows the last K/V write of a tile within 6 cycles
  logic attention_read;

  assign attention_read = |kv_rd_en;

  handoff_in_time : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $past(wr_last, 6) |-> (attention_read || $past(attention_read, 1) || $past(attention_read, 2)
                           || $past(attention_read, 3) || $past(attention_read, 4)
                           || $past(attention_read, 5)));

  // Check that writes and reads of one K/V memory never meet
  port_exclusive : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (wr_en & kv_rd_en) == 2'b00);

endmodule
