// Memory BIST controller

module mla_engine_bist (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        mbist_en,

  // head results through the spine
  input  logic [7:0]  head_done,
  input  logic [95:0] head_fail,

  // mode and march steps, first stage of the broadcast
  output logic        bist_mode,
  output logic [5:0]  bc_bist,

  // results
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [95:0] fail_flags
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_ISSUE,
    ST_SETTLE,
    ST_COLLECT,
    ST_DONE
  } bist_state_t;

  bist_state_t state;
  logic        start;
  logic [2:0]  element;
  logic        background;
  logic [4:0]  settle;

  // Register the static mode input
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      bist_mode <= 1'b0;
    end else begin
      bist_mode <= mbist_en;
    end
  end

  // Step March C- elements 0 to 5 over both backgrounds. A head lowers
  // bist_done only when the start has reached it, so the done flags are
  // read after a fixed settle time that covers the spine round trip.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      state <= ST_IDLE;
      start <= 1'b0;
      element <= '0;
      background <= 1'b0;
      settle <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      fail_flags <= '0;
    end else if (!bist_mode) begin
      state <= ST_IDLE;
      start <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      start <= 1'b0;
      case (state)
        ST_IDLE: begin
          element <= '0;
          background <= 1'b0;
          mbist_fail <= 1'b0;
          fail_flags <= '0;
          state <= ST_ISSUE;
        end
        ST_ISSUE: begin
          start <= 1'b1;
          settle <= '1;
          state <= ST_SETTLE;
        end
        ST_SETTLE: begin
          settle <= settle - 5'd1;
          if (settle == 5'd0) begin
            state <= ST_COLLECT;
          end
        end
        ST_COLLECT: begin
          if (&head_done) begin
            fail_flags <= fail_flags | head_fail;
            if (element != 3'd5) begin
              element <= element + 3'd1;
              state <= ST_ISSUE;
            end else if (!background) begin
              element <= '0;
              background <= 1'b1;
              state <= ST_ISSUE;
            end else begin
              state <= ST_DONE;
            end
          end
        end
        ST_DONE: begin
          mbist_done <= 1'b1;
          mbist_fail <= |fail_flags;
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  assign bc_bist = {bist_mode, start, element, background};

endmodule
