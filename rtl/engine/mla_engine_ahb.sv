// AHB-Lite register port

module mla_engine_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // fabric half of the handshake
  output logic        req,
  output logic        req_write,
  output logic [3:0]  req_word,
  output logic        req_start,
  output logic [7:0]  req_tiles,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        bridge_reset,

  // core status, in clk
  input  logic        rst_port_n,
  input  logic        busy,
  input  logic        done,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [1:0]  phase
);

  localparam logic [31:0] ID_VALUE = 32'h4D4C_4131;
  localparam logic [9:0]  WORD_ID = 10'h000;
  localparam logic [9:0]  WORD_CONFIG = 10'h001;
  localparam logic [9:0]  WORD_STATUS = 10'h002;
  localparam logic [9:0]  WORD_CORE_FIRST = 10'h003;
  localparam logic [9:0]  WORD_CORE_LAST = 10'h009;

  typedef enum logic [1:0] {
    ST_READY,
    ST_DATA,
    ST_WAIT,
    ST_ERROR
  } ahb_state_t;

  // Bring the core reset into hclk. Assertion is asynchronous, so even a
  // short core reset is seen, and the register puts it on an hclk edge.
  logic core_reset_sync_n;
  logic core_reset_seen;

  mla_reset_sync u_core_reset_sync (
    .clk       (hclk),
    .arst_n    (rst_n),
    .rst_n_sync(core_reset_sync_n)
  );

  always_ff @(posedge hclk) begin
    core_reset_seen <= !core_reset_sync_n;
  end

  // Synchronize the answer and the status bits
  logic       ack_sync;
  logic       rst_port_sync_n;
  logic       bridge_reset_sync;
  logic       busy_sync;
  logic       done_sync;
  logic       mbist_done_sync;
  logic       mbist_fail_sync;
  logic [1:0] phase_sync;

  mla_sync #(.WIDTH(1)) u_ack_sync (
    .clk(hclk),
    .d  (ack),
    .q  (ack_sync)
  );

  mla_sync #(.WIDTH(8)) u_status_sync (
    .clk(hclk),
    .d  ({phase, mbist_fail, mbist_done, done, busy, bridge_reset, rst_port_n}),
    .q  ({phase_sync, mbist_fail_sync, mbist_done_sync, done_sync, busy_sync,
          bridge_reset_sync, rst_port_sync_n})
  );

  // Take each pair of status bits that change on one clk edge (busy and
  // done, bist_done and bist_fail) only once the pair has read the same on
  // two hclk edges. The bits of a pair pass their synchronizers at most one
  // edge apart, so a read never shows one bit of a pair changed and not
  // the other.
  logic [1:0] job_sync;
  logic [1:0] job_last;
  logic [1:0] job_bits;
  logic [1:0] bist_sync;
  logic [1:0] bist_last;
  logic [1:0] bist_bits;

  assign job_sync = {done_sync, busy_sync};
  assign bist_sync = {mbist_fail_sync, mbist_done_sync};

  always_ff @(posedge hclk) begin
    job_last <= job_sync;
    bist_last <= bist_sync;
    if (job_sync == job_last) begin
      job_bits <= job_sync;
    end
    if (bist_sync == bist_last) begin
      bist_bits <= bist_sync;
    end
  end

  logic core_reset;
  logic handshake_reset;

  assign core_reset = core_reset_seen | !rst_port_sync_n;
  assign handshake_reset = !hresetn | core_reset | bridge_reset_sync;

  // Decode the address phase
  ahb_state_t state;
  logic       address_valid;
  logic [9:0] word;
  logic       core_word;
  logic       config_write;
  logic [7:0] config_tiles;
  logic [31:0] status_value;
  logic [31:0] fabric_value;
  logic       access_write;
  logic [3:0] access_word;

  // Take every access as a word access, and answer BUSY like IDLE
  logic unused_bits;

  assign unused_bits = ^{haddr[1:0], htrans[0], hwdata[31:8]};
  assign address_valid = hsel & htrans[1] & hready;
  assign word = haddr[11:2];
  assign core_word = word >= WORD_CORE_FIRST && word <= WORD_CORE_LAST;
  assign status_value = {25'd0, phase_sync, bist_bits, job_bits, core_reset};

  // Forward the data of a CONFIG write to a read right behind it
  always_comb begin
    case (word)
      WORD_ID:     fabric_value = ID_VALUE;
      WORD_CONFIG: fabric_value = {24'd0, config_write ? hwdata[7:0] : config_tiles};
      WORD_STATUS: fabric_value = status_value;
      default:     fabric_value = '0;
    endcase
  end

  // Answer transfers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= ST_READY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      config_write <= 1'b0;
      config_tiles <= 8'd1;
      access_write <= 1'b0;
      access_word <= '0;
    end else begin
      case (state)
        ST_READY: begin
          if (hready) begin
            if (config_write) begin
              config_tiles <= hwdata[7:0];
            end
            config_write <= 1'b0;
            hresp <= 1'b0;
            if (address_valid && core_word) begin
              access_write <= hwrite;
              access_word <= word[3:0];
              hreadyout <= 1'b0;
              if (core_reset) begin
                hresp <= 1'b1;
                state <= ST_ERROR;
              end else begin
                state <= ST_DATA;
              end
            end else if (address_valid && hwrite) begin
              config_write <= word == WORD_CONFIG;
            end else if (address_valid) begin
              hrdata <= fabric_value;
            end
          end
        end
        ST_DATA: begin
          if (core_reset) begin
            hresp <= 1'b1;
            state <= ST_ERROR;
          end else begin
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (core_reset) begin
            hresp <= 1'b1;
            state <= ST_ERROR;
          end else if (req && ack_sync) begin
            if (!access_write) begin
              hrdata <= ack_rdata;
            end
            hreadyout <= 1'b1;
            state <= ST_READY;
          end
        end
        ST_ERROR: begin
          hreadyout <= 1'b1;
          state <= ST_READY;
        end
        default: begin
          state <= ST_READY;
        end
      endcase
    end
  end

  // Hold the request data from the first data-phase cycle on
  always_ff @(posedge hclk) begin
    if (state == ST_DATA) begin
      req_write <= access_write;
      req_word <= access_word;
      req_start <= hwdata[0];
      req_tiles <= config_tiles;
    end
  end

  // Raise the request once the core half is idle, and drop it on the answer
  always_ff @(posedge hclk) begin
    if (handshake_reset) begin
      req <= 1'b0;
    end else if (state == ST_WAIT && !req && !ack_sync) begin
      req <= 1'b1;
    end else if (req && ack_sync) begin
      req <= 1'b0;
    end
  end

endmodule
