// Core half of the register handshake

module mla_engine_bridge (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        hresetn,

  // request from the fabric half, held while req is high
  input  logic        req,
  input  logic        req_write,
  input  logic [3:0]  req_word,
  input  logic        req_start,
  input  logic [7:0]  req_tiles,

  // answer, held while ack is high
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        bridge_reset,

  // core registers
  input  logic [15:0] pairs,
  input  logic [31:0] cycles,
  input  logic [95:0] fail_flags,
  output logic        start,
  output logic [7:0]  start_tiles
);

  localparam logic [3:0] WORD_START = 4'h3;
  localparam logic [3:0] WORD_PAIRS = 4'h4;
  localparam logic [3:0] WORD_CYCLES = 4'h5;
  localparam logic [3:0] WORD_FAIL0 = 4'h6;
  localparam logic [3:0] WORD_FAIL1 = 4'h7;
  localparam logic [3:0] WORD_FAIL2 = 4'h8;
  localparam logic [3:0] WORD_FAIL3 = 4'h9;

  typedef enum logic [1:0] {
    ST_CLEAR,
    ST_IDLE,
    ST_ACK
  } bridge_state_t;

  bridge_state_t state;
  logic          hresetn_sync;
  logic          req_sync;

  // Bring the fabric reset and the request into clk
  mla_sync #(.WIDTH(1)) u_fabric_reset_sync (
    .clk(clk),
    .d  (hresetn),
    .q  (hresetn_sync)
  );

  mla_sync #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .d  (req),
    .q  (req_sync)
  );

  // Reset this half by either reset
  always_ff @(posedge clk) begin
    bridge_reset <= !rst_core_n || !hresetn_sync;
  end

  // Read the addressed core register
  logic [31:0] read_value;

  always_comb begin
    case (req_word)
      WORD_PAIRS:  read_value = {16'd0, pairs};
      WORD_CYCLES: read_value = cycles;
      WORD_FAIL0:  read_value = {4'd0, fail_flags[23:12], 4'd0, fail_flags[11:0]};
      WORD_FAIL1:  read_value = {4'd0, fail_flags[47:36], 4'd0, fail_flags[35:24]};
      WORD_FAIL2:  read_value = {4'd0, fail_flags[71:60], 4'd0, fail_flags[59:48]};
      WORD_FAIL3:  read_value = {4'd0, fail_flags[95:84], 4'd0, fail_flags[83:72]};
      default:     read_value = '0;
    endcase
  end

  // Answer each request once. After a reset the request must be seen low
  // first, because a request raised before the reset may still be on its
  // way through the synchronizer and must not run twice.
  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      state <= ST_CLEAR;
      ack <= 1'b0;
      start <= 1'b0;
    end else begin
      start <= 1'b0;
      case (state)
        ST_CLEAR: begin
          if (!req_sync) begin
            state <= ST_IDLE;
          end
        end
        ST_IDLE: begin
          if (req_sync) begin
            ack <= 1'b1;
            start <= req_write && req_word == WORD_START && req_start;
            state <= ST_ACK;
          end
        end
        ST_ACK: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_CLEAR;
        end
      endcase
    end
  end

  // Hold the answer and the job size
  always_ff @(posedge clk) begin
    if (state == ST_IDLE && req_sync) begin
      ack_rdata <= read_value;
      start_tiles <= req_tiles;
    end
  end

endmodule
