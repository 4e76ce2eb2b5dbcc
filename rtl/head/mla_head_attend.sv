// Head attention sequencer
module mla_head_attend #(
  parameter int LANES = 32,
  parameter int ROWS  = LANES / 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // tile handoff
  output logic                  armed,
  input  logic                  tile_ready,
  input  logic                  tile_buffer,
  input  logic                  tile_first,
  input  logic                  tile_last,
  input  logic                  tile_diagonal,
  output logic                  tile_done,
  output logic                  buffer,
  output logic                  pair_first,
  output logic                  pair_diagonal,

  // query memory and output state
  input  logic                  q_complete,
  output logic                  q_release,
  output logic                  q_rd_en,
  output logic [6:0]            q_rd_word,
  input  logic [63:0]           q_rd_data,
  input  logic                  drained,
  input  logic                  acc_idle,
  output logic                  drain_start,

  // lane slot and K/V reads
  output logic                  request,
  input  logic                  grant,
  output logic [1:0]            kv_rd_en,
  output logic [7:0]            kv_rd_addr,
  input  logic [127:0]          kv_rdata,
  input  logic [1023:0]         kv_scale,
  input  logic [31:0]           vmax,

  // lane operands
  output logic                  op_valid,
  output logic                  op_pv,
  output logic                  op_clear,
  output logic [LANES*9-1:0]    op_a,
  output logic [63:0]           op_word,
  output logic [3:0]            op_shift,
  output logic                  op_drop,

  // score pipeline
  output logic [3:0]            row_base,
  output logic                  group_start,
  input  logic                  group_done,
  output logic [3:0]            qk_token,
  output logic [2:0]            qk_word,

  // softmax
  output logic                  softmax_start,
  input  logic                  softmax_done,
  output logic                  p_rotate,
  input  logic [ROWS*8-1:0]     p_head,

  // flush
  output logic                  pv_start,
  output logic [2:0]            pv_word,
  input  logic                  pv_busy,
  input  logic                  pv_valid,
  output logic                  rs_start,
  input  logic                  rs_busy,

  output logic [1:0]            act_phase
);

  localparam int Groups = 16 / ROWS;
  localparam int GroupBits = $clog2(Groups);
  localparam int Words = 8 * ROWS;
  localparam int WordBits = $clog2(Words);
  localparam int RowBits = $clog2(ROWS);

  typedef enum logic [3:0] {
    StateIdle,
    StateLoad,
    StateArmed,
    StateScore,
    StateScoreWait,
    StateSoftmax,
    StateValue,
    StateValueWait,
    StateNext,
    StateEnd,
    StateDrain,
    StateDrainWait
  } state_t;

  state_t               state;
  logic [GroupBits-1:0] group;
  logic                 pair_last;
  logic [3:0]           token;
  logic [2:0]           word;
  logic                 flush_pending;
  logic                 issue;
  logic                 issue_pv;
  logic                 last_group;
  logic                 load_start;
  logic                 load_done;
  logic [2:0]           settle;

  assign last_group = (group == GroupBits'(Groups - 1));
  assign row_base = 4'(group) * 4'(ROWS);
  assign armed = (state == StateArmed);

  // Ask for a lane slot. A PV word group waits for the flush of the one before.
  always_comb begin
    request = 1'b0;
    if (state == StateScore) begin
      request = 1'b1;
    end else if (state == StateValue) begin
      request = (token != 4'd0) || (!flush_pending && !pv_busy);
    end
  end

  assign issue = request && grant;
  assign issue_pv = (state == StateValue);

  // Sequence the pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= StateIdle;
      group <= '0;
      token <= 4'd0;
      word <= 3'd0;
      settle <= 3'd0;
      buffer <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      pair_diagonal <= 1'b0;
    end else begin
      case (state)
        StateIdle: begin
          if (q_complete && drained) begin
            state <= StateLoad;
            group <= '0;
          end
        end
        StateLoad: begin
          if (load_done) begin
            state <= StateArmed;
          end
        end
        StateArmed: begin
          if (tile_ready) begin
            state <= StateScore;
            buffer <= tile_buffer;
            pair_first <= tile_first;
            pair_last <= tile_last;
            pair_diagonal <= tile_diagonal;
            token <= 4'd0;
            word <= 3'd0;
          end
        end
        StateScore: begin
          if (issue) begin
            word <= word + 3'd1;
            if (word == 3'd7) begin
              token <= token + 4'd1;
              if (token == 4'd15) begin
                state <= StateScoreWait;
              end
            end
          end
        end
        StateScoreWait: begin
          if (group_done) begin
            state <= StateSoftmax;
          end
        end
        StateSoftmax: begin
          if (softmax_done) begin
            state <= StateValue;
            token <= 4'd0;
            word <= 3'd0;
          end
        end
        StateValue: begin
          if (issue) begin
            token <= token + 4'd1;
            if (token == 4'd15) begin
              word <= word + 3'd1;
              if (word == 3'd7) begin
                state <= StateValueWait;
              end
            end
          end
        end
        StateValueWait: begin
          if (!flush_pending && !pv_busy && !rs_busy) begin
            if (last_group) begin
              state <= StateEnd;
            end else begin
              state <= StateNext;
              group <= group + 1'b1;
            end
          end
        end
        StateNext: begin
          if (load_done) begin
            state <= StateScore;
            token <= 4'd0;
            word <= 3'd0;
          end
        end
        StateEnd: begin
          state <= pair_last ? StateDrain : StateIdle;
          settle <= 3'd0;
        end
        StateDrain: begin
          // Let the last items reach the accumulator before asking whether it is idle
          if (!pv_valid && !rs_busy && settle != 3'd7) begin
            settle <= settle + 3'd1;
          end
          if (settle == 3'd7 && acc_idle) begin
            state <= StateDrainWait;
            settle <= 3'd0;
          end
        end
        default: begin
          settle <= settle + 3'd1;
          if (settle == 3'd3) begin
            state <= StateIdle;
          end
        end
      endcase
    end
  end

  // Pulse the other units
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_start <= 1'b0;
      softmax_start <= 1'b0;
      rs_start <= 1'b0;
      q_release <= 1'b0;
      tile_done <= 1'b0;
      drain_start <= 1'b0;
      act_phase <= 2'd0;
    end else begin
      group_start <= (state == StateArmed && tile_ready) || (state == StateNext && load_done);
      softmax_start <= (state == StateScoreWait) && group_done;
      rs_start <= (state == StateSoftmax) && softmax_done;
      q_release <= (state == StateScoreWait) && group_done && last_group && pair_last;
      tile_done <= (state == StateEnd);
      drain_start <= (state == StateDrain) && (settle == 3'd7) && acc_idle;
      case (state)
        StateScore, StateScoreWait: act_phase <= 2'd1;
        StateSoftmax: act_phase <= 2'd3;
        StateValue, StateValueWait: act_phase <= 2'd2;
        default: act_phase <= 2'd0;
      endcase
    end
  end

  // Load the query rows of the next row group
  logic                 loading;
  logic [WordBits-1:0]  load_index;
  logic [3:0]           load_base;
  logic [2:0]           load_valid;
  logic [RowBits-1:0]   load_row [3];
  logic [2:0]           load_end;

  assign load_start = ((state == StateIdle) && q_complete && drained)
                   || ((state == StateScoreWait) && group_done && !last_group);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_index <= '0;
      load_base <= 4'd0;
      load_done <= 1'b0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
        load_index <= '0;
        load_base <= (state == StateIdle) ? 4'd0 : row_base + 4'(ROWS);
        load_done <= 1'b0;
      end else if (loading) begin
        load_index <= load_index + 1'b1;
        if (load_index == WordBits'(Words - 1)) begin
          loading <= 1'b0;
        end
      end
      if (load_end[2]) begin
        load_done <= 1'b1;
      end else if (state == StateArmed || state == StateScore) begin
        load_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_rd_en <= 1'b0;
      load_valid <= 3'd0;
      load_end <= 3'd0;
    end else begin
      q_rd_en <= loading;
      load_valid <= {load_valid[1:0], loading};
      load_end <= {load_end[1:0], loading && (load_index == WordBits'(Words - 1))};
    end
  end

  always_ff @(posedge clk) begin
    q_rd_word <= {load_base + 4'(load_index[RowBits-1:0]), 3'(load_index >> RowBits)};
    load_row[0] <= load_index[RowBits-1:0];
    load_row[1] <= load_row[0];
    load_row[2] <= load_row[1];
  end

  // Issue K and V reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kv_rd_en <= 2'b00;
    end else begin
      kv_rd_en <= {issue && buffer, issue && !buffer};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      kv_rd_addr <= {issue_pv, token, word};
    end
  end

  // Carry each op to the operand, shift and reduction stages
  logic [2:0] valid_pipe;
  logic [2:0] pv_pipe;
  logic [5:0] end_pipe;
  logic [3:0] token_pipe [6];
  logic [2:0] word_pipe [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= 3'd0;
      end_pipe <= 6'd0;
      flush_pending <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], issue};
      end_pipe <= {end_pipe[4:0], issue && issue_pv && (token == 4'd15)};
      if (issue && issue_pv && (token == 4'd15)) begin
        flush_pending <= 1'b1;
      end else if (end_pipe[5]) begin
        flush_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    pv_pipe <= {pv_pipe[1:0], issue_pv};
    token_pipe[0] <= token;
    word_pipe[0] <= word;
    for (int stage = 1; stage < 6; stage++) begin
      token_pipe[stage] <= token_pipe[stage-1];
      word_pipe[stage] <= word_pipe[stage-1];
    end
  end

  assign qk_token = token_pipe[5];
  assign qk_word = word_pipe[5];
  assign pv_start = end_pipe[5];
  assign pv_word = word_pipe[5];

  // Hold the query rows of the row group, one word of each row per slot
  logic [ROWS*64-1:0] query [8];
  logic [ROWS*64-1:0] query_body [7];
  logic               rotate;
  logic               load_write;
  logic               shift_clk;

  assign load_write = load_valid[2];
  assign rotate = (valid_pipe[2] && !pv_pipe[2]) || (load_write && (load_row[2] == '0));

  mla_clock_gate u_query_gate (
    .clk     (clk),
    .en      (rotate),
    .test_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    for (int slot = 0; slot < 7; slot++) begin
      query_body[slot] <= query[slot+1];
    end
  end

  for (genvar slot = 0; slot < 7; slot++) begin : g_body
    assign query[slot] = query_body[slot];
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_tail
    logic        tail_clk;
    logic        tail_load;
    logic [63:0] tail_word;

    assign tail_load = load_write && (load_row[2] == RowBits'(row));

    mla_clock_gate u_tail_gate (
      .clk     (clk),
      .en      (rotate || tail_load),
      .test_en (scan_en),
      .gclk    (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_word <= tail_load ? q_rd_data : query[0][64*row +: 64];
    end

    assign query[7][64*row +: 64] = tail_word;
  end

  // Form the lane operands
  assign op_valid = valid_pipe[2];
  assign op_pv = pv_pipe[2];
  assign op_clear = pv_pipe[2] && (token_pipe[2] == 4'd0);
  assign op_word = kv_rdata[64*buffer +: 64];
  assign p_rotate = valid_pipe[2] && pv_pipe[2];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    assign op_a[9*lane +: 9] = pv_pipe[2]
                             ? {1'b0, p_head[8*(lane/8) +: 8]}
                             : 9'(signed'(query[0][64*(lane/8) + 8*(lane%8) +: 8]));
  end

  // Align each V row to the block's largest scale
  logic [7:0] value_scale;
  logic [7:0] value_max;
  logic [7:0] distance;
  logic       block_mul;
  logic [3:0] token_mul;

  assign block_mul = word_pipe[3][2];
  assign token_mul = token_pipe[3];
  assign value_scale = kv_scale[8*(64*32'(buffer) + 4*32'(token_mul) + 2 + 32'(block_mul)) +: 8];
  assign value_max = vmax[8*(2*32'(buffer) + 32'(block_mul)) +: 8];
  assign distance = value_max - value_scale;
  assign op_drop = (distance > 8'd11);
  assign op_shift = 4'd11 - distance[3:0];

endmodule
