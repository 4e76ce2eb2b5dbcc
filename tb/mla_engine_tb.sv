// Engine testbench
module mla_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mla_tb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real period_ns = 1.111;

  // Inputs change this long after the edge that launches them, so no
  // simulator can let the edge itself see the new value.
  localparam real Skew = 0.1;

  // AHB-Lite port
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = TransIdle;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hready_low = 1'b0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  // streams
  logic in_valid = 1'b0;
  logic in_ready;
  logic [255:0] in_data = '0;
  logic [2:0] in_kind = '0;
  logic [2:0] in_head = '0;
  logic [8:0] in_addr = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [255:0] out_data;
  logic [2:0] out_head;
  logic out_last;

  // test ports
  logic scan_en = 1'b0;
  logic mbist_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic mbist_done;
  logic mbist_fail;

  // single slave on the bus
  assign hready = hreadyout & ~hready_low;

  mla_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_kind(in_kind),
    .in_head(in_head),
    .in_addr(in_addr),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_head(out_head),
    .out_last(out_last),
    .scan_en(scan_en),
    .mbist_en(mbist_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // core clock from +period_ns
  real clk_high_ns;
  real clk_low_ns;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // fabric clock, 2.0 ns, offset so the two clocks drift
  initial begin
    #(0.7071);
    forever begin
      #(1.0) hclk = ~hclk;
    end
  end

  // error count and verdict
  int errors = 0;
  int status_reads = 0;
  int ahb_trace = 0;
  initial begin
    void'($value$plusargs("ahb_trace=%d", ahb_trace));
  end
  string test_name;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    progress($sformatf("%0d reads of STATUS checked", status_reads));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  function automatic void progress(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // clock edge times
  real clk_edge_ns = 0.0;
  real hclk_edge_ns = 0.0;
  always @(posedge clk) begin
    clk_edge_ns = $realtime;
  end
  always @(posedge hclk) begin
    hclk_edge_ns = $realtime;
  end

  // port outputs sampled in the middle of each cycle
  logic in_ready_s;
  logic out_valid_s;
  logic out_ready_s;

  // registered outputs change only on their clock edge
  bit edge_monitor_on = 1'b0;
  always @(in_ready or out_valid or mbist_done or mbist_fail) begin
    if (edge_monitor_on && $realtime != clk_edge_ns) begin
      fail("in_ready, out_valid or mbist outputs changed between clk edges");
    end
  end
  always @(hreadyout or hresp or hrdata) begin
    if (edge_monitor_on && $realtime != hclk_edge_ns) begin
      fail("hreadyout, hresp or hrdata changed between hclk edges");
    end
  end

  // core reset timing at the stream ports
  int edges_in_reset = 0;
  int edges_after_reset = 100;
  int ready_low_edge = -1;
  int valid_low_edge = -1;
  int ready_high_edge = -1;
  bit reset_monitor_on = 1'b0;
  always @(rst_n) begin
    if (ahb_trace > 0) begin
      progress($sformatf("rst_n is %b", rst_n));
    end
  end

  real ready_high_ns = 0.0;
  real rst_n_change_ns = 0.0;
  logic rst_n_before = 1'b0;
  // STATUS shows a job from its start until the next core reset
  bit job_seen = 1'b0;

  function automatic void set_rst_n(input logic value);
    rst_n = value;
    rst_n_change_ns = $realtime;
    if (!value) begin
      job_seen = 1'b0;
    end
  endfunction

  // an rst_n change that lands on a clk edge counts from the next edge
  always @(posedge clk) begin
    if (!rst_n && rst_n_before) begin
      edges_in_reset = $realtime == rst_n_change_ns ? -1 : 0;
      ready_low_edge = -1;
      valid_low_edge = -1;
    end
    if (rst_n && !rst_n_before) begin
      edges_after_reset = $realtime == rst_n_change_ns ? -1 : 0;
      ready_high_edge = -1;
    end
    rst_n_before = rst_n;
    if (!rst_n) begin
      edges_in_reset++;
      if (edges_in_reset >= 2 && in_ready_s === 1'b0 && ready_low_edge < 0) begin
        ready_low_edge = edges_in_reset;
      end
      if (edges_in_reset >= 2 && out_valid_s === 1'b0 && valid_low_edge < 0) begin
        valid_low_edge = edges_in_reset;
      end
      if (reset_monitor_on && edges_in_reset >= 3 && in_ready_s !== 1'b0) begin
        fail($sformatf("in_ready %b in core reset, edge %0d after rst_n fell", in_ready_s, edges_in_reset));
      end
      if (reset_monitor_on && edges_in_reset >= 4 && out_valid_s !== 1'b0) begin
        fail($sformatf("out_valid high in core reset, edge %0d after rst_n fell", edges_in_reset));
      end
    end else if (edges_after_reset < 100) begin
      edges_after_reset++;
      if (edges_after_reset <= 5 && reset_monitor_on) begin
        if (in_ready_s !== 1'b0) begin
          fail($sformatf("in_ready high at edge %0d after rst_n rose", edges_after_reset));
        end
        if (out_valid_s !== 1'b0) begin
          fail($sformatf("out_valid high at edge %0d after rst_n rose", edges_after_reset));
        end
      end
      if (in_ready_s === 1'b1 && ready_high_edge < 0) begin
        ready_high_edge = edges_after_reset;
        ready_high_ns = $realtime;
      end
    end
  end

  // BIST mode keeps the input closed
  int edges_in_bist = 0;
  always @(posedge clk) begin
    if (mbist_en) begin
      edges_in_bist++;
      if (edges_in_bist >= 4 && in_ready_s !== 1'b0) begin
        fail("in_ready high while mbist_en is high");
      end
    end else begin
      edges_in_bist = 0;
    end
  end

  // case vectors
  logic [271:0] in_mem [InDepth];
  logic [259:0] out_mem [OutDepth];
  logic [31:0] config_mem [8];
  string case_dir;
  int tiles = 0;
  int n_load = 0;
  int n_stream = 0;
  int n_out = 0;
  int case_flags = 0;
  int job_first = 0;
  int job_last = 0;
  int job_out = 0;

  task automatic load_case();
    for (int i = 0; i < 8; i++) begin
      config_mem[i] = 32'hFFFF_FFFF;
    end
    if (!$value$plusargs("case=%s", case_dir)) begin
      fail("this test needs +case=DIR");
      finish_run();
    end
    $readmemh({case_dir, "/config.hex"}, config_mem);
    tiles = int'(config_mem[0]);
    n_load = int'(config_mem[1]);
    n_stream = int'(config_mem[2]);
    n_out = int'(config_mem[3]);
    case_flags = int'(config_mem[4]);
    if (config_mem[0] === 32'hFFFF_FFFF || config_mem[4] === 32'hFFFF_FFFF) begin
      fail({"cannot read ", case_dir, "/config.hex"});
      finish_run();
    end
    if (n_load != LoadBeats || n_stream != pairs_of(tiles) * LatentBeats + tiles * Heads * QueryBeats
        || n_out != tiles * Heads * OutputBeats || n_load + n_stream > InDepth || n_out > OutDepth) begin
      fail($sformatf("case %s: sizes do not match the interface (tiles %0d, load %0d, stream %0d, out %0d)",
                     case_dir, tiles, n_load, n_stream, n_out));
      finish_run();
    end
    in_mem[n_load + n_stream - 1] = '1;
    out_mem[n_out - 1] = '1;
    $readmemh({case_dir, "/in.hex"}, in_mem, 0, n_load + n_stream - 1);
    $readmemh({case_dir, "/out.hex"}, out_mem, 0, n_out - 1);
    if (in_mem[n_load + n_stream - 1][271] !== 1'b0 || out_mem[n_out - 1] === '1) begin
      fail({"cannot read the vectors of ", case_dir});
      finish_run();
    end
    job_first = n_load;
    job_last = n_load + n_stream;
    job_out = n_out;
    progress($sformatf("case %s: %0d query tiles, %0d load beats, %0d job beats, %0d output beats, flags %0d",
                       case_dir, tiles, n_load, n_stream, n_out, case_flags));
  endtask

  // output checker
  int out_index = 0;
  int out_expected = 0;
  int out_mismatches = 0;
  int out_mode = 0;
  int stall_left = 0;
  int stall_at_beat = -1;
  int stall_cycles = 0;
  bit stall_done = 1'b0;
  bit out_check_on = 1'b0;
  bit out_values_on = 1'b1;
  real out_last_ns = 0.0;
  logic prev_pending = 1'b0;
  logic [259:0] prev_beat;

  function automatic logic next_out_ready();
    case (out_mode)
      0: return 1'b1;
      1: return $urandom_range(99, 0) >= 30;
      3: return 1'b0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (!stall_done && stall_at_beat >= 0 && out_index >= stall_at_beat) begin
          stall_done = 1'b1;
          stall_left = stall_cycles;
          progress($sformatf("holding out_ready low for %0d cycles at output beat %0d", stall_cycles, out_index));
          return 1'b0;
        end
        if ($urandom_range(999, 0) < 3) begin
          stall_left = $urandom_range(1500, 50);
          return 1'b0;
        end
        return $urandom_range(99, 0) >= 25;
      end
    endcase
  endfunction

  task automatic report_mismatch(input logic [259:0] expected, input logic [259:0] got);
    out_mismatches++;
    if (out_mismatches <= 4) begin
      fail($sformatf("output beat %0d: head %0d last %0b, expected head %0d last %0b",
                     out_index, got[259:257], got[256], expected[259:257], expected[256]));
      for (int k = 0; k < 8; k++) begin
        if (got[32 * k +: 32] !== expected[32 * k +: 32]) begin
          $display("  row %0d dim %0d: got %08h expected %08h", (out_index % OutputBeats) / 8,
                   8 * (out_index % 8) + k, got[32 * k +: 32], expected[32 * k +: 32]);
        end
      end
    end else begin
      errors++;
    end
  endtask

  // act on the edge just passed, then sample and drive for the next
  logic [259:0] out_beat_s;
  always @(negedge clk) begin
    if (out_check_on) begin
      if (out_valid_s === 1'b1 && out_ready_s === 1'b1) begin
        if (out_index >= out_expected) begin
          fail($sformatf("unexpected output beat %0d (head %0d)", out_index, out_beat_s[259:257]));
        end else if (!out_values_on) begin
          if (out_beat_s[256] !== (out_index % OutputBeats == OutputBeats - 1)) begin
            fail($sformatf("output beat %0d: out_last %b", out_index, out_beat_s[256]));
          end
        end else if (out_beat_s !== out_mem[out_index]) begin
          report_mismatch(out_mem[out_index], out_beat_s);
        end
        out_last_ns = clk_edge_ns;
        out_index++;
      end
      prev_pending = out_valid_s === 1'b1 && out_ready_s !== 1'b1;
      prev_beat = out_beat_s;
    end
    in_ready_s = in_ready;
    out_valid_s = out_valid;
    out_beat_s = {out_head, out_last, out_data};
    if (out_check_on) begin
      if (prev_pending && edges_after_reset >= 100 && rst_n) begin
        if (out_valid_s !== 1'b1) begin
          fail("out_valid fell without a transfer");
        end else if (out_beat_s !== prev_beat) begin
          fail("output beat changed while out_ready was low");
        end
      end
      out_ready = next_out_ready();
    end else begin
      prev_pending = 1'b0;
    end
    out_ready_s = out_ready;
  end

  // AHB-Lite master
  localparam int XferMax = 40;
  localparam int XferSlots = XferMax + 2;
  logic xfer_sel [XferSlots];
  logic [1:0] xfer_trans [XferSlots];
  logic xfer_write [XferSlots];
  logic [2:0] xfer_size [XferSlots];
  logic [11:0] xfer_addr [XferSlots];
  logic [31:0] xfer_wdata [XferSlots];
  logic [31:0] xfer_rdata [XferSlots];
  logic xfer_resp [XferSlots];
  int xfer_waits [XferSlots];
  real xfer_taken_ns [XferSlots];
  int xfer_error_waits [XferSlots];
  logic xfer_last_wait_error [XferSlots];
  int xfer_count = 0;
  bit xfer_release_reset = 1'b0;
  int xfer_abandon_slot = -1;
  int xfer_abandon_waits = 0;
  bit xfer_abandoned = 1'b0;
  bit ahb_hung = 1'b0;

  int ahb_wait_limit = 300;
  event address_event;

  // STATUS watch: reads of STATUS, one a cycle behind the list, until a bit
  // reads a value or the limit is reached
  int watch_limit = 0;
  int watch_issued = 0;
  int watch_bit = 0;
  logic watch_value = 1'b0;
  bit watch_met = 1'b0;
  logic [31:0] watch_read = '0;

  // STATUS rules, for every read of STATUS. A read gives bist_done with the
  // bist_fail of the same BIST run, and busy with done as the core held
  // them. A job counts as started once a read out of core reset shows it.
  int bist_expected = -1;

  function automatic void check_status_read(input logic [31:0] value);
    status_reads++;
    if (value[StatusBusy] === 1'b1 && value[StatusDone] === 1'b1) begin
      fail($sformatf("STATUS %08h reads busy and done together", value));
    end
    if (job_seen && value[StatusBusy] === 1'b0 && value[StatusDone] === 1'b0) begin
      fail($sformatf("STATUS %08h reads neither busy nor done after a job started", value));
    end
    if (rst_n === 1'b1 && value[StatusCoreReset] === 1'b0
        && (value[StatusBusy] === 1'b1 || value[StatusDone] === 1'b1)) begin
      job_seen = 1'b1;
    end
    if (value[StatusBistDone] === 1'b1) begin
      if (bist_expected < 0) begin
        fail($sformatf("STATUS %08h reads bist_done with no BIST run", value));
      end else if (value[StatusBistFail] !== 1'(bist_expected)) begin
        fail($sformatf("STATUS %08h reads bist_done with bist_fail %b, but the run's result is %0d",
                       value, value[StatusBistFail], bist_expected));
      end
    end
  endfunction

  function automatic void xfer_clear();
    xfer_count = 0;
    xfer_release_reset = 1'b0;
    xfer_abandon_slot = -1;
    xfer_abandon_waits = 0;
    watch_limit = 0;
    watch_issued = 0;
    watch_met = 1'b0;
  endfunction

  function automatic void xfer_add(input logic [1:0] trans, input logic write, input logic [11:0] address,
                                   input logic [31:0] data, input logic select = 1'b1,
                                   input logic [2:0] size = 3'b010);
    xfer_sel[xfer_count] = select;
    xfer_trans[xfer_count] = trans;
    xfer_write[xfer_count] = write;
    xfer_size[xfer_count] = size;
    xfer_addr[xfer_count] = address;
    xfer_wdata[xfer_count] = data;
    xfer_count++;
  endfunction

  function automatic void expect_slot(input int slot, input logic [31:0] expected, input string what);
    if (xfer_rdata[slot] !== expected) begin
      fail($sformatf("%s gave %08h, expected %08h", what, xfer_rdata[slot], expected));
    end
  endfunction

  // Take the next transfer of the list, else the next read of the watch
  function automatic int next_transfer(inout int next);
    int slot;
    if (next < xfer_count) begin
      next++;
      return next - 1;
    end
    if (watch_met || watch_issued >= watch_limit) begin
      return -1;
    end

    // The two watch slots alternate, since one read is in its data phase
    // while the next is in its address phase.
    slot = XferMax + watch_issued % 2;
    watch_issued++;
    xfer_sel[slot] = 1'b1;
    xfer_trans[slot] = TransNonseq;
    xfer_write[slot] = 1'b0;
    xfer_size[slot] = 3'b010;
    xfer_addr[slot] = AddrStatus;
    xfer_wdata[slot] = '0;
    xfer_waits[slot] = 0;
    xfer_error_waits[slot] = 0;
    xfer_last_wait_error[slot] = 1'b0;
    xfer_resp[slot] = 1'b0;
    xfer_rdata[slot] = '0;
    return slot;
  endfunction

  function automatic void drive_address(input int slot);
    if (slot < 0) begin
      hsel = 1'b0;
      htrans = TransIdle;
      hwrite = 1'b0;
      haddr = '0;
    end else begin
      hsel = xfer_sel[slot];
      htrans = xfer_trans[slot];
      hwrite = xfer_write[slot];
      haddr = xfer_addr[slot];
      hsize = xfer_size[slot];
    end
  endfunction

  function automatic void check_transfer(input int slot);
    bit carries;
    carries = xfer_sel[slot] && (xfer_trans[slot] == TransNonseq || xfer_trans[slot] == TransSeq);
    if (xfer_resp[slot] === 1'b1) begin
      if (!xfer_last_wait_error[slot] || xfer_error_waits[slot] != 1) begin
        fail($sformatf("ERROR response at %03h is not a two-cycle response", xfer_addr[slot]));
      end
    end else if (xfer_resp[slot] !== 1'b0) begin
      fail($sformatf("hresp unknown at %03h", xfer_addr[slot]));
    end else if (xfer_error_waits[slot] != 0) begin
      fail($sformatf("ERROR first cycle at %03h ended as OKAY", xfer_addr[slot]));
    end
    if (!carries || !is_core_register(xfer_addr[slot])) begin
      if (xfer_waits[slot] != 0 || xfer_resp[slot] !== 1'b0) begin
        fail($sformatf("transfer %0d (htrans %0d, hsel %0b, address %03h) not a zero-wait OKAY: %0d waits, hresp %b",
                       slot, xfer_trans[slot], xfer_sel[slot], xfer_addr[slot], xfer_waits[slot], xfer_resp[slot]));
      end
    end
  endfunction

  always @(negedge hclk) begin
    if (ahb_trace > 1) begin
      $display("  %0.3f: hsel %b htrans %0d hwrite %b haddr %03h hready %b | hreadyout %b hresp %b hrdata %08h",
               $realtime, hsel, htrans, hwrite, haddr, hready, hreadyout, hresp, hrdata);
    end
  end

  // the master runs in one process, so its body exists once
  int ahb_requests = 0;
  int ahb_served = 0;

  task automatic ahb_run();
    ahb_requests++;
    wait (ahb_served == ahb_requests);
  endtask

  initial begin
    forever begin
      wait (ahb_requests != ahb_served);
      ahb_serve();
      ahb_served++;
    end
  end

  task automatic ahb_serve();
    int next;
    int address_slot;
    int data_slot;
    logic ready;
    logic response;
    logic [31:0] read_data;
    next = 0;
    data_slot = -1;
    xfer_abandoned = 1'b0;
    for (int i = 0; i < xfer_count; i++) begin
      xfer_waits[i] = 0;
      xfer_error_waits[i] = 0;
      xfer_last_wait_error[i] = 1'b0;
      xfer_resp[i] = 1'b0;
      xfer_rdata[i] = '0;
    end

    // present the first address phase
    @(negedge hclk);
    if (xfer_release_reset) begin
      hresetn = 1'b1;
    end
    address_slot = next_transfer(next);
    drive_address(address_slot);
    -> address_event;
    ready = hreadyout;
    response = hresp;
    read_data = hrdata;

    // one pass a bus cycle: act on the edge just passed, drive and sample for the next
    while (address_slot >= 0 || data_slot >= 0) begin
      @(negedge hclk);
      if (ready !== 1'b1) begin
        if (data_slot < 0) begin
          fail("hreadyout low with no transfer in its data phase");
          data_slot = address_slot;
          address_slot = -1;
          drive_address(-1);
        end
        xfer_waits[data_slot]++;
        xfer_last_wait_error[data_slot] = response;
        if (response === 1'b1) begin
          xfer_error_waits[data_slot]++;
        end
        ready = hreadyout;
        response = hresp;
        read_data = hrdata;
        if (xfer_waits[data_slot] > ahb_wait_limit) begin
          fail($sformatf("bus hung: access to %03h waited %0d hclk cycles", xfer_addr[data_slot], ahb_wait_limit));
          ahb_hung = 1'b1;
          drive_address(-1);
          return;
        end
        if (data_slot == xfer_abandon_slot && xfer_waits[data_slot] >= xfer_abandon_waits) begin
          hresetn = 1'b0;
          drive_address(-1);
          xfer_abandoned = 1'b1;
          return;
        end
        continue;
      end

      // the data phase ends and the address phase moves on
      if (data_slot >= 0) begin
        xfer_rdata[data_slot] = read_data;
        xfer_resp[data_slot] = response;
        check_transfer(data_slot);
        if (xfer_sel[data_slot] && xfer_trans[data_slot][1] && !xfer_write[data_slot]
            && xfer_addr[data_slot][11:2] == AddrStatus[11:2] && response === 1'b0) begin
          check_status_read(read_data);
        end
        if (data_slot >= XferMax && !watch_met) begin
          watch_read = read_data;
          watch_met = read_data[watch_bit] === watch_value;
        end
        if (ahb_trace) begin
          progress($sformatf("bus: htrans %0d hsel %0b %s %03h data %08h hresp %b after %0d waits", xfer_trans[data_slot],
                             xfer_sel[data_slot], xfer_write[data_slot] ? "write" : "read", xfer_addr[data_slot],
                             xfer_write[data_slot] ? xfer_wdata[data_slot] : read_data, response, xfer_waits[data_slot]));
        end
      end
      data_slot = address_slot;
      if (data_slot >= 0) begin
        xfer_taken_ns[data_slot] = hclk_edge_ns;
      end
      if (data_slot >= 0 && xfer_write[data_slot]) begin
        hwdata = xfer_wdata[data_slot];
      end
      if (data_slot >= 0 && data_slot == xfer_abandon_slot && xfer_abandon_waits == 0) begin
        hresetn = 1'b0;
        drive_address(-1);
        xfer_abandoned = 1'b1;
        return;
      end
      address_slot = next_transfer(next);
      drive_address(address_slot);
      ready = hreadyout;
      response = hresp;
      read_data = hrdata;
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic response);
    xfer_clear();
    xfer_add(TransNonseq, 1'b0, address, '0);
    ahb_run();
    data = xfer_rdata[0];
    response = xfer_resp[0];
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output logic response);
    xfer_clear();
    xfer_add(TransNonseq, 1'b1, address, data);
    ahb_run();
    response = xfer_resp[0];
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic response;
    ahb_read(address, data, response);
    if (response !== 1'b0 || data !== expected) begin
      fail($sformatf("%s: read %03h gave %08h hresp %b, expected %08h OKAY", what, address, data, response, expected));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string what);
    logic response;
    ahb_write(address, data, response);
    if (response !== 1'b0) begin
      fail($sformatf("%s: write %03h got ERROR", what, address));
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input string what);
    logic [31:0] data;
    logic response;
    if (write) begin
      ahb_write(address, 32'h1, response);
    end else begin
      ahb_read(address, data, response);
    end
    if (response !== 1'b1) begin
      fail($sformatf("%s: %s of %03h got OKAY, expected ERROR", what, write ? "write" : "read", address));
    end
  endtask

  // status polling
  logic [31:0] status_value = '0;
  logic [1:0] status_phase = PhaseIdle;
  logic [31:0] pairs_value = '0;

  task automatic read_status();
    logic response;
    ahb_read(AddrStatus, status_value, response);
    if (response !== 1'b0) begin
      fail("STATUS read got ERROR");
    end
    status_phase = status_value[6:5];
  endtask

  task automatic read_pairs();
    logic response;
    logic [31:0] value;
    ahb_read(AddrPairs, value, response);
    if (response === 1'b0) begin
      pairs_value = value;
    end
  endtask

  // Run the transfer list, then read STATUS once a cycle until the bit
  // reads the value
  task automatic watch_status(input int bit_index, input logic value, input int limit);
    watch_bit = bit_index;
    watch_value = value;
    watch_limit = limit;
    ahb_run();
    status_value = watch_read;
    status_phase = status_value[6:5];
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit, input string what);
    xfer_clear();
    watch_status(bit_index, value, limit);
    if (!watch_met) begin
      fail($sformatf("%s: STATUS bit %0d did not become %b in %0d reads (STATUS %08h)",
                     what, bit_index, value, limit, status_value));
    end
  endtask

  // Write START with reads of STATUS right behind it, so that the cycle
  // in which done falls and busy rises is read
  task automatic start_watch(input string what);
    xfer_clear();
    xfer_add(TransNonseq, 1'b1, AddrStart, 32'h1);
    watch_status(StatusBusy, 1'b1, 60);
    if (xfer_resp[0] !== 1'b0) begin
      fail($sformatf("%s: write of START got ERROR", what));
    end
    if (!watch_met) begin
      fail($sformatf("%s: STATUS.busy did not rise in 60 reads (STATUS %08h)", what, status_value));
    end
  endtask

  // Read STATUS once a cycle from the last output beats of a job until done
  // shows, so that the cycle in which busy falls and done rises is read
  bit job_end_watched = 1'b0;

  task automatic watch_job_end();
    if (job_end_watched || out_expected - out_index > 16) begin
      return;
    end
    job_end_watched = 1'b1;
    xfer_clear();
    watch_status(StatusDone, 1'b1, 4000);
  endtask

  // input stream
  int gap_percent = 0;
  // held latent tiles: 0 for the QK^T window, 1 for the power-virus window
  int hold_beat [2] = '{-1, -1};
  logic [1:0] hold_phase [2] = '{PhaseQk, PhasePv};
  int hold_pairs [2] = '{0, 0};
  bit hold_waiting [2] = '{1'b0, 1'b0};
  bit hold_release [2] = '{1'b0, 1'b0};
  real hold_start_ns [2] = '{0.0, 0.0};
  real hold_release_ns [2] = '{0.0, 0.0};
  logic [31:0] hold_pairs_seen [2];
  int pause_beat = -1;
  int pause_cycles = 0;
  int pause_pairs = 0;
  bit pause_armed = 1'b0;
  bit pairs_ahead = 1'b0;
  int first_pair_cycles = 0;
  bit stream_abort = 1'b0;
  bit stream_busy = 1'b0;
  int stream_next = 0;
  real beat_ns [InDepth];
  logic [1:0] beat_phase [InDepth];
  bit beat_prompt [InDepth];

  // the stream driver runs in one process too
  int stream_first = 0;
  int stream_last = 0;
  int stream_requests = 0;
  int stream_served = 0;

  function automatic void stream_start(input int first, input int last);
    stream_first = first;
    stream_last = last;
    stream_busy = 1'b1;
    stream_next = first;
    stream_requests++;
  endfunction

  task automatic stream_beats(input int first, input int last);
    stream_start(first, last);
    wait (stream_served == stream_requests);
  endtask

  initial begin
    forever begin
      wait (stream_requests != stream_served);
      stream_serve(stream_first, stream_last);
      stream_served++;
    end
  end

  task automatic stream_serve(input int first, input int last);
    int index;
    bit offered;
    bit go;
    bit ready;
    int pause_left;
    int held;
    bit prompt;
    index = first;
    offered = 1'b0;
    ready = 1'b0;
    prompt = 1'b1;
    pause_left = -1;
    stream_busy = 1'b1;
    stream_next = first;
    for (int i = first; i < last; i++) begin
      beat_ns[i] = -1.0;
    end
    @(negedge clk);
    forever begin
      if (offered && ready) begin
        beat_ns[index] = clk_edge_ns;
        beat_phase[index] = status_phase;
        index++;
        stream_next = index;
        offered = 1'b0;
        prompt = 1'b1;
      end
      if (stream_abort || index >= last) begin
        break;
      end
      if (!offered) begin
        go = 1'b1;
        if (index == pause_beat && pause_left < 0 && pause_armed) begin
          pause_left = pause_cycles;
          progress($sformatf("pausing %0d cycles before beat %0d", pause_cycles, index));
        end
        if (index == pause_beat && pause_left < 0) begin
          go = 1'b0;
        end else if (pause_left > 0) begin
          pause_left--;
          go = 1'b0;
        end else if ((index == hold_beat[0] && !hold_release[0]) || (index == hold_beat[1] && !hold_release[1])) begin
          held = index == hold_beat[0] ? 0 : 1;
          if (!hold_waiting[held]) begin
            hold_start_ns[held] = $realtime;
          end
          hold_waiting[held] = 1'b1;
          go = 1'b0;
        end else if (gap_percent > 0 && $urandom_range(99, 0) < gap_percent) begin
          go = 1'b0;
        end
        if (go) begin
          in_kind = in_mem[index][270:268];
          in_head = in_mem[index][267:265];
          in_addr = in_mem[index][264:256];
          in_data = in_mem[index][255:0];
          in_valid = 1'b1;
          offered = 1'b1;
          beat_prompt[index] = prompt;
        end else begin
          in_valid = 1'b0;
          prompt = 1'b0;
        end
      end
      ready = in_ready === 1'b1;
      @(negedge clk);
    end
    in_valid = 1'b0;
    stream_busy = 1'b0;
  endtask

  // resets
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * $urandom_range(800, 150) / 1000.0);
    set_rst_n(1'b0);
    edges_in_reset = 0;
    ready_low_edge = -1;
    valid_low_edge = -1;
    progress("rst_n asserted");
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * $urandom_range(800, 150) / 1000.0);
    set_rst_n(1'b1);
    edges_after_reset = 0;
    ready_high_edge = -1;
    progress("rst_n released");
  endtask

  task automatic wait_core_ready();
    wait (rst_n && edges_after_reset >= 6);
    wait_status(StatusCoreReset, 1'b0, 300, "leaving core reset");
    repeat (4) @(posedge clk);
  endtask

  task automatic init_run(input bit first_access);
    set_rst_n(1'b0);
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);

    // release the fabric reset, with a read of ID in the first cycle
    if (first_access) begin
      xfer_clear();
      xfer_release_reset = 1'b1;
      xfer_add(TransNonseq, 1'b0, AddrId, '0);
      ahb_run();
      if (xfer_resp[0] !== 1'b0 || xfer_rdata[0] !== IdValue) begin
        fail($sformatf("read of ID in the first cycle after hresetn gave %08h hresp %b", xfer_rdata[0], xfer_resp[0]));
      end
    end else begin
      @(posedge hclk);
      #(Skew);
      hresetn <= 1'b1;
    end
    edge_monitor_on = 1'b1;
    repeat (4) @(posedge hclk);
    reset_monitor_on = 1'b1;
    core_reset_release();
    wait_core_ready();
    out_check_on = 1'b1;
    progress("out of reset");
  endtask

  // weights and jobs
  task automatic load_weights();
    progress("loading weights");
    stream_beats(0, n_load);
    if (stream_next != n_load) begin
      fail("weight load stopped early");
    end
    progress("weights loaded");
  endtask

  task automatic start_job(input int job_tiles);
    expect_write(AddrConfig, job_tiles, "CONFIG");
    start_watch("job start");
    progress($sformatf("job of %0d query tiles started", job_tiles));
  endtask

  // stream the job and poll STATUS until every output beat is in
  task automatic run_job();
    int polls;
    int seen [4];
    real moved_ns;
    out_index = 0;
    out_mismatches = 0;
    out_expected = job_out;
    job_end_watched = 1'b0;
    stream_start(job_first, job_last);
    polls = 0;
    seen = '{-1, -1, -1, -1};
    moved_ns = $realtime;
    while (out_index < out_expected && !ahb_hung) begin
      read_status();
      polls++;
      watch_job_end();

      // stop a job that no longer moves
      if (seen[0] != stream_next || seen[1] != out_index || seen[2] != int'(pairs_value) || seen[3] != int'(status_phase)) begin
        seen = '{stream_next, out_index, int'(pairs_value), int'(status_phase)};
        moved_ns = $realtime;
      end else if ($realtime - moved_ns > 100000.0) begin
        fail($sformatf("engine stopped, no beat, pair or phase change for 100 us: %0d of %0d job beats in, %0d of %0d output beats out, %0d pairs, STATUS %08h",
                       stream_next - job_first, job_last - job_first, out_index, out_expected, pairs_value, status_value));
        finish_run();
      end
      if ((hold_waiting[0] && !hold_release[0]) || (hold_waiting[1] && !hold_release[1])) begin
        read_pairs();
        for (int h = 0; h < 2; h++) begin
          if (hold_waiting[h] && !hold_release[h] && status_phase == hold_phase[h] && pairs_value >= hold_pairs[h]) begin
            hold_release[h] = 1'b1;
            hold_release_ns[h] = $realtime;
            hold_pairs_seen[h] = pairs_value;
          end
        end
      end else if (polls % 64 == 0 || (pause_beat >= 0 && !pause_armed)) begin
        read_pairs();
      end
      if (pause_beat >= 0 && !pause_armed && pairs_value >= pause_pairs) begin
        first_pair_cycles = $rtoi(($realtime - beat_ns[n_load]) / period_ns);
        if (pause_cycles < first_pair_cycles + 2000) begin
          pause_cycles = first_pair_cycles + 2000;
        end
        progress($sformatf("first pair took %0d cycles", first_pair_cycles));
        pause_armed = 1'b1;
      end

      // no later latent tile can expand while the query tile is held back
      if (pause_armed && stream_next <= pause_beat && pairs_value > pause_pairs + 1 && !pairs_ahead) begin
        fail($sformatf("PAIRS reads %0d while the query tile of pair %0d and every later latent tile are held back", pairs_value, pause_pairs));
        pairs_ahead = 1'b1;
      end
      if (polls % 2048 == 0) begin
        progress($sformatf("%0d of %0d job beats in, %0d of %0d output beats out, phase %s, %0d pairs",
                           stream_next - job_first, job_last - job_first, out_index, out_expected,
                           phase_name(status_phase), pairs_value));
      end
    end

    // The input may still stop after the last output beat, so the same
    // bound applies to the beats left in the stream.
    seen[0] = stream_next;
    moved_ns = $realtime;
    while (stream_busy) begin
      repeat (64) @(posedge clk);
      if (seen[0] != stream_next) begin
        seen[0] = stream_next;
        moved_ns = $realtime;
      end else if ($realtime - moved_ns > 100000.0) begin
        fail($sformatf("engine stopped, no beat taken for 100 us after the last output beat: %0d of %0d job beats in",
                       stream_next - job_first, job_last - job_first));
        stream_abort = 1'b1;
        wait (!stream_busy);
        stream_abort = 1'b0;
      end
    end
    if (stream_next != job_last) begin
      fail($sformatf("engine took only %0d of %0d job beats", stream_next - job_first, job_last - job_first));
    end
    progress($sformatf("all %0d output beats in, %0d mismatches", out_index, out_mismatches));
  endtask

  task automatic finish_job(input int job_tiles);
    logic [31:0] cycles;
    logic response;
    wait_status(StatusDone, 1'b1, 600, "job end");
    if (status_value[StatusBusy] !== 1'b0) begin
      fail("STATUS.busy still set after the job");
    end
    expect_read(AddrPairs, pairs_of(job_tiles), "PAIRS after the job");
    ahb_read(AddrCycles, cycles, response);
    progress($sformatf("job done: STATUS %08h, CYCLES %0d", status_value, cycles));
    if (response !== 1'b0 || cycles == 0) begin
      fail("CYCLES not readable after the job");
    end

    // no beat may follow the job
    repeat (300) @(posedge clk);
  endtask

  // workload analysis
  task automatic report_workload();
    int first_beat;
    int tile_count;
    int tile_first [64];
    real pair_cycles;
    int cycles;
    int toggles;
    int flipped;
    first_beat = n_load;
    cycles = $rtoi((out_last_ns - beat_ns[first_beat]) / period_ns + 0.5);
    pair_cycles = real'(cycles) / real'(pairs_of(tiles));
    progress($sformatf("%0d cycles from the first latent beat to the last output beat, %0d pairs",
                       cycles, pairs_of(tiles)));
    $display("FIGURE pair_cycles %0d", $rtoi(pair_cycles + 0.5));

    // find the latent tiles of the job
    tile_count = 0;
    for (int i = n_load; i < n_load + n_stream; i++) begin
      if (in_mem[i][270:268] == KindLatent && in_mem[i][264:256] == 9'd0 && tile_count < 64) begin
        tile_first[tile_count] = i;
        tile_count++;
      end
    end
    for (int t = 0; t < tile_count; t++) begin
      int counts [4];
      int span;
      counts = '{0, 0, 0, 0};
      for (int b = 0; b < LatentBeats; b++) begin
        counts[beat_phase[tile_first[t] + b]]++;
      end
      span = $rtoi((beat_ns[tile_first[t] + LatentBeats - 1] - beat_ns[tile_first[t]]) / period_ns + 0.5) + 1;
      $display("  latent tile %0d: %0.3f to %0.3f ns, %0d beats in %0d cycles, phase idle %0d QK^T %0d softmax %0d PV %0d",
               t, beat_ns[tile_first[t]], beat_ns[tile_first[t] + LatentBeats - 1], LatentBeats, span,
               counts[PhaseIdle], counts[PhaseQk], counts[PhaseSoftmax], counts[PhasePv]);
    end

    // the two windows
    for (int h = 0; h < 2; h++) begin
      string name;
      int run_first;
      int run_length;
      int best_first;
      int best_length;
      int in_phase;
      name = h == 0 ? "qk" : "virus";
      first_beat = hold_beat[h];
      if (first_beat < 0) begin
        fail($sformatf("no latent tile was held for the %s window", name));
        continue;
      end
      progress($sformatf("%s window: tile at beat %0d held %0.1f ns until %s with %0d pairs done", name, first_beat,
                         hold_release_ns[h] - hold_start_ns[h], phase_name(hold_phase[h]), hold_pairs_seen[h]));

      // find the longest run of beats in consecutive cycles
      run_first = 0;
      run_length = 1;
      best_first = 0;
      best_length = 1;
      for (int b = 1; b < LatentBeats; b++) begin
        int gap;
        gap = $rtoi((beat_ns[first_beat + b] - beat_ns[first_beat + b - 1]) / period_ns + 0.5);
        if (gap == 1) begin
          run_length++;
        end else begin
          $display("  %s window: %0d idle cycles before beat %0d", name, gap - 1, b);
          run_first = b;
          run_length = 1;
        end
        if (run_length > best_length) begin
          best_first = run_first;
          best_length = run_length;
        end
      end
      cycles = $rtoi((beat_ns[first_beat + LatentBeats - 1] - beat_ns[first_beat]) / period_ns + 0.5) + 1;
      toggles = 0;
      flipped = 0;
      in_phase = 0;
      for (int b = best_first; b < best_first + best_length; b++) begin
        if (b > best_first) begin
          logic [255:0] change;
          change = in_mem[first_beat + b][255:0] ^ in_mem[first_beat + b - 1][255:0];
          if (change != '0) begin
            toggles++;
          end
          flipped += $countones(change);
        end
        if (beat_phase[first_beat + b] == hold_phase[h]
            || (h == 1 && beat_phase[first_beat + b] == PhaseSoftmax)) begin
          in_phase++;
        end
      end
      progress($sformatf("%s window: tile of %0d beats in %0d cycles, a new latent beat in %0.3f of the cycles",
                         name, LatentBeats, cycles, real'(LatentBeats) / real'(cycles)));
      progress($sformatf("%s window: %0d beats in consecutive cycles from beat %0d, %0d of them in %s",
                         name, best_length, best_first, in_phase, phase_name(hold_phase[h])));
      progress($sformatf("%s window: broadcast data changed in %0d of %0d cycles, %0.1f bits a beat",
                         name, toggles, best_length - 1, real'(flipped) / real'(best_length > 1 ? best_length - 1 : 1)));
      $display("FIGURE %s_start_ns %0.3f", name, beat_ns[first_beat + best_first]);
      $display("FIGURE %s_end_ns %0.3f", name, beat_ns[first_beat + best_first + best_length - 1]);
      if (best_length < 100) begin
        fail($sformatf("%s window: no 100 latent beats in consecutive cycles", name));
      end
      if (toggles != best_length - 1) begin
        fail($sformatf("%s window: broadcast data did not change in every cycle", name));
      end
      if (in_phase < 100) begin
        fail($sformatf("%s window: only %0d beats while STATUS showed %s", name, in_phase, phase_name(hold_phase[h])));
      end
    end
  endtask

`ifdef VIRUS_CENSUS
  // Power-virus census of the workload run. It probes each head's phase,
  // expansion, probabilities and broadcast pins, which the sign-off's bench
  // may not reach, so it is built only with +define+VIRUS_CENSUS.
  localparam int CensusDepth = 4096;
  real census_ns [CensusDepth];
  logic [1:0] census_phase [Heads][CensusDepth];
  bit census_expanding [Heads][CensusDepth];
  bit census_diagonal [Heads][CensusDepth];
  int census_probabilities [Heads][CensusDepth];
  int census_zeros [Heads][CensusDepth];
  int census_flips [Heads][CensusDepth];
  logic [255:0] census_data [Heads][CensusDepth];
  logic [255:0] census_previous [Heads];
  int census_count = 0;

`define CENSUS_HEAD(k) \
      census_phase[k][census_count] = dut.u_head_``k``.act_phase; \
      census_expanding[k][census_count] = dut.u_head_``k``.exp_busy; \
      census_diagonal[k][census_count] = dut.u_head_``k``.pair_diagonal_att; \
      census_probabilities[k][census_count] = 0; \
      census_zeros[k][census_count] = 0; \
      if (dut.u_head_``k``.att_valid && dut.u_head_``k``.att_pv) begin \
        for (int p = 0; p < $bits(dut.u_head_``k``.p_head) / 8; p++) begin \
          census_probabilities[k][census_count]++; \
          if (dut.u_head_``k``.p_head[8*p +: 8] == 8'd0) begin \
            census_zeros[k][census_count]++; \
          end \
        end \
      end \
      census_data[k][census_count] = dut.u_head_``k``.bc_data; \
      census_flips[k][census_count] = $countones(dut.u_head_``k``.bc_data ^ census_previous[k]); \
      census_previous[k] = dut.u_head_``k``.bc_data;

  // Sample every head in mid-cycle once the virus tile is released
  always @(negedge clk) begin
    if (hold_release[1] && census_count < CensusDepth) begin
      census_ns[census_count] = clk_edge_ns;
      `CENSUS_HEAD(0)
      `CENSUS_HEAD(1)
      `CENSUS_HEAD(2)
      `CENSUS_HEAD(3)
      `CENSUS_HEAD(4)
      `CENSUS_HEAD(5)
      `CENSUS_HEAD(6)
      `CENSUS_HEAD(7)
      census_count++;
    end
  end

`undef CENSUS_HEAD

  function automatic byte census_letter(input logic [1:0] phase, input bit expanding);
    byte letter;
    case (phase)
      PhaseQk: letter = "q";
      PhaseSoftmax: letter = "s";
      PhasePv: letter = "p";
      default: letter = ".";
    endcase
    return expanding && letter != "." ? letter - 8'd32 : (expanding ? "e" : letter);
  endfunction

  task automatic census_virus_window();
    int first_beat;
    int run_first;
    int run_length;
    int best_first;
    int best_length;
    int port_first;
    real start_ns;
    logic [255:0] first_data;
    first_beat = hold_beat[1];
    if (first_beat < 0 || census_count == 0) begin
      fail("virus census: no virus tile was released");
      return;
    end

    // find the window as the workload analysis does
    run_first = 0;
    run_length = 1;
    best_first = 0;
    best_length = 1;
    for (int b = 1; b < LatentBeats; b++) begin
      if ($rtoi((beat_ns[first_beat + b] - beat_ns[first_beat + b - 1]) / period_ns + 0.5) == 1) begin
        run_length++;
      end else begin
        run_first = b;
        run_length = 1;
      end
      if (run_length > best_length) begin
        best_first = run_first;
        best_length = run_length;
      end
    end
    start_ns = beat_ns[first_beat + best_first];
    first_data = in_mem[first_beat + best_first][255:0];

    // find the window's first cycle at the port
    port_first = -1;
    for (int i = 0; i < census_count && port_first < 0; i++) begin
      if (census_ns[i] >= start_ns - period_ns / 2) begin
        port_first = i;
      end
    end
    if (port_first < 0) begin
      fail("virus census: the window lies outside the sampled cycles");
      return;
    end
    progress($sformatf("virus census: window %0.3f to %0.3f ns at the port, %0d cycles",
                       start_ns, beat_ns[first_beat + best_first + best_length - 1], best_length));

    // count each head's cycles in the window, from the window's first beat on its pins
    for (int h = 0; h < Heads; h++) begin
      int head_first;
      int attending;
      int expanding;
      int diagonal;
      int probabilities;
      int zeros;
      int changed;
      int flips;
      string phases;
      attending = 0;
      expanding = 0;
      diagonal = 0;
      probabilities = 0;
      zeros = 0;
      changed = 0;
      flips = 0;
      phases = "";
      head_first = -1;
      for (int i = port_first; i < census_count && head_first < 0; i++) begin
        if (census_data[h][i] == first_data) begin
          head_first = i;
        end
      end
      if (head_first < 0 || head_first + best_length > census_count) begin
        fail($sformatf("virus census: the window's beats were not seen on the broadcast pins of head %0d", h));
        continue;
      end
      for (int i = head_first; i < head_first + best_length; i++) begin
        attending += census_phase[h][i] != PhaseIdle;
        expanding += census_expanding[h][i];
        diagonal += census_diagonal[h][i];
        probabilities += census_probabilities[h][i];
        zeros += census_zeros[h][i];
        if (i > head_first) begin
          changed += census_flips[h][i] != 0;
          flips += census_flips[h][i];
        end
        phases = {phases, string'(census_letter(census_phase[h][i], census_expanding[h][i]))};
      end
      $display("virus census head %0d: %0d cycles from %0d cycles after the port, attending %0d (a diagonal pair in %0d), expanding %0d, probabilities %0d of which %0d zero (%0.2f%%), broadcast changed in %0d of %0d cycles, %0.1f bits a cycle",
               h, best_length, head_first - port_first, attending, diagonal, expanding, probabilities, zeros,
               100.0 * zeros / (probabilities > 0 ? probabilities : 1), changed, best_length - 1,
               real'(flips) / real'(best_length - 1));
      $display("virus census head %0d phases: %s", h, phases);

      // Fail a head that is not attending, expanding and toggling throughout
      if (attending != best_length) begin
        fail($sformatf("virus census: head %0d attends in %0d of %0d cycles", h, attending, best_length));
      end
      if (expanding != best_length) begin
        fail($sformatf("virus census: head %0d expands in %0d of %0d cycles", h, expanding, best_length));
      end
      if (probabilities == 0 || zeros != 0) begin
        fail($sformatf("virus census: head %0d has %0d zero probabilities of %0d", h, zeros, probabilities));
      end
      if (changed != best_length - 1) begin
        fail($sformatf("virus census: head %0d broadcast changed in %0d of %0d cycles", h, changed, best_length - 1));
      end
    end
    progress("virus census: phases q QK^T, s softmax, p PV, . idle, capital while the next tile expands, e expanding alone");
  endtask
`endif

  // latent tile rate
  function automatic int pace_of(input logic [2:0] kind);
    case (kind)
      KindWeight: return 2;
      KindQuery, KindWscale: return 4;
      default: return 1;
    endcase
  endfunction

  function automatic int cycle_of(input int beat);
    return $rtoi((beat_ns[beat] - beat_ns[n_load]) / period_ns + 0.5);
  endfunction

  // A tile offered back to back must take one beat a cycle. The skid buffer
  // of the input port can take its first beat while the two beats ahead of
  // it are still paced, so their extra cycles may fall inside the tile, if
  // they entered in the eight cycles before it.
  task automatic check_latent_rate();
    int tile_count;
    int offered_count;
    int checked_count;
    int allowed;
    int span;
    int first_idle;
    tile_count = 0;
    offered_count = 0;
    checked_count = 0;
    for (int i = n_load; i + LatentBeats <= n_load + n_stream; i++) begin
      bit back_to_back;
      if (in_mem[i][270:268] != KindLatent || in_mem[i][264:256] != 9'd0) begin
        continue;
      end
      tile_count++;
      back_to_back = 1'b1;
      for (int b = 0; b < LatentBeats; b++) begin
        if (beat_ns[i + b] < 0.0 || (b > 0 && !beat_prompt[i + b])) begin
          back_to_back = 1'b0;
        end
      end
      if (!back_to_back) begin
        continue;
      end
      offered_count++;

      // count the pacing owed to the beats ahead
      allowed = 0;
      for (int j = i - 1; j >= i - 2 && j >= n_load; j--) begin
        if (cycle_of(i) - cycle_of(j) <= 8) begin
          allowed += pace_of(in_mem[j][270:268]) - 1;
        end
      end

      // find the first beat that in_ready held back
      span = cycle_of(i + LatentBeats - 1) - cycle_of(i) + 1;
      first_idle = -1;
      for (int b = 1; b < LatentBeats && first_idle < 0; b++) begin
        if (cycle_of(i + b) != cycle_of(i + b - 1) + 1) begin
          first_idle = b;
        end
      end
      $display("  latent rate, tile %0d: 128 beats in %0d cycles from %0.3f ns, %0d cycles owed to the beats ahead",
               tile_count - 1, span, beat_ns[i], allowed);
      if (span > LatentBeats + allowed) begin
        fail($sformatf("latent tile %0d offered back to back took %0d cycles, not %0d (in_ready low before beat %0d)",
                       tile_count - 1, span, LatentBeats + allowed, first_idle));
      end else begin
        checked_count++;
      end
    end
    progress($sformatf("latent rate: %0d of %0d tiles offered back to back, %0d of them taken at one beat a cycle",
                       offered_count, tile_count, checked_count));
    if (offered_count == 0) begin
      fail("latent rate: no tile was offered back to back");
    end
  endtask

  // one complete job from reset
  task automatic plain_job();
    load_case();
    init_run(1'b0);
    load_weights();
    start_job(tiles);
    run_job();
    finish_job(tiles);
  endtask

  // test: workload
  task automatic test_workload();
    int latent_tiles;
    int qk_tile;
    int virus_tile;
    load_case();

    // hold two latent tiles back: one until QK^T of an early pair and the
    // last one until PV of the pair before the last
    qk_tile = pairs_of(tiles) - 3;
    hold_pairs[0] = pairs_of(tiles) - 5;
    virus_tile = pairs_of(tiles) - 1;
    hold_pairs[1] = pairs_of(tiles) - 2;
    void'($value$plusargs("qk_tile=%d", qk_tile));
    void'($value$plusargs("qk_pairs=%d", hold_pairs[0]));
    void'($value$plusargs("virus_tile=%d", virus_tile));
    void'($value$plusargs("virus_pairs=%d", hold_pairs[1]));
    latent_tiles = 0;
    for (int i = n_load; i < n_load + n_stream; i++) begin
      if (in_mem[i][270:268] == KindLatent && in_mem[i][264:256] == 9'd0) begin
        if (latent_tiles == qk_tile && latent_tiles > 0) begin
          hold_beat[0] = i;
        end
        if (latent_tiles == virus_tile && latent_tiles > 0) begin
          hold_beat[1] = i;
        end
        latent_tiles++;
      end
    end
    progress($sformatf("holding latent tile %0d until QK^T with %0d pairs done, tile %0d until PV with %0d pairs done",
                       qk_tile, hold_pairs[0], virus_tile, hold_pairs[1]));

    init_run(1'b0);
    load_weights();
    start_job(tiles);
    run_job();
    finish_job(tiles);
    report_workload();
`ifdef VIRUS_CENSUS
    census_virus_window();
`endif
    check_latent_rate();
  endtask

  // pairs of query tile i run from pairs_of(i), its diagonal pair, to pairs_of(i + 1) - 1
  function automatic bit pair_diagonal(input int pair);
    for (int i = 0; pairs_of(i) <= pair; i++) begin
      if (pairs_of(i) == pair) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // test: virus
  // Latent tile 6, the diagonal tile of query tile 3, follows the tile of
  // pair 5 with no query beat between them. Held until PV with five pairs
  // expanded, it streams while the heads attend pair 4, the off-diagonal
  // pair (2, 0), and expand pair 5. The run ends after that tile.
  task automatic test_virus();
    int latent_tiles;
    int virus_tile;
    int last_beat;
    int polls;
    int seen [4];
    real moved_ns;
    logic [1:0] phase_after;
    logic [31:0] pairs_after;
    int pairs_seen;
    int attended;
    int drained;
    int run_first;
    int run_length;
    int best_first;
    int best_length;
    int cycles;
    int toggles;
    int flipped;
    int in_pv;
    load_case();

    // find the held tile
    virus_tile = 6;
    hold_pairs[1] = 5;
    void'($value$plusargs("virus_tile=%d", virus_tile));
    void'($value$plusargs("virus_pairs=%d", hold_pairs[1]));
    latent_tiles = 0;
    for (int i = n_load; i < n_load + n_stream; i++) begin
      if (in_mem[i][270:268] == KindLatent && in_mem[i][264:256] == 9'd0) begin
        if (latent_tiles == virus_tile && latent_tiles > 0) begin
          hold_beat[1] = i;
        end
        latent_tiles++;
      end
    end
    if (hold_beat[1] < 0) begin
      fail($sformatf("virus: the job of %0d query tiles has no latent tile %0d to hold", tiles, virus_tile));
      finish_run();
    end
    if ((case_flags & 1) == 0) begin
      fail($sformatf("virus: case %s has zero probabilities or no off-diagonal pair (flags %0d)", case_dir, case_flags));
      finish_run();
    end
    progress($sformatf("virus: holding latent tile %0d until PV with %0d pairs done", virus_tile, hold_pairs[1]));

    init_run(1'b0);
    load_weights();
    start_job(tiles);

    // stream the job until the held tile is in, polling STATUS
    out_index = 0;
    out_mismatches = 0;
    out_expected = n_out;
    last_beat = hold_beat[1] + LatentBeats - 1;
    stream_start(n_load, n_load + n_stream);
    polls = 0;
    seen = '{-1, -1, -1, -1};
    moved_ns = $realtime;
    while (stream_next <= last_beat && !ahb_hung) begin
      read_status();
      polls++;
      if (hold_waiting[1] && !hold_release[1]) begin
        read_pairs();
        if (status_phase == hold_phase[1] && pairs_value >= hold_pairs[1]) begin
          hold_release[1] = 1'b1;
          hold_release_ns[1] = $realtime;
          hold_pairs_seen[1] = pairs_value;
        end
      end else if (polls % 64 == 0) begin
        read_pairs();
      end

      // stop a job that no longer moves
      if (seen[0] != stream_next || seen[1] != out_index || seen[2] != int'(pairs_value) || seen[3] != int'(status_phase)) begin
        seen = '{stream_next, out_index, int'(pairs_value), int'(status_phase)};
        moved_ns = $realtime;
      end else if ($realtime - moved_ns > 100000.0) begin
        fail($sformatf("no beat, pair or phase change for 100 us: %0d of %0d job beats in, %0d pairs",
                       stream_next - n_load, n_stream, pairs_value));
        finish_run();
      end
      if (polls % 2048 == 0) begin
        progress($sformatf("%0d of %0d job beats in, %0d of %0d output beats out, phase %s, %0d pairs",
                           stream_next - n_load, n_stream, out_index, out_expected, phase_name(status_phase), pairs_value));
      end
    end

    // read the job state after the window, then stop the stream
    read_status();
    phase_after = status_phase;
    read_pairs();
    pairs_after = pairs_value;
    stream_abort = 1'b1;
    wait (!stream_busy);
    stream_abort = 1'b0;
    pairs_seen = int'(hold_pairs_seen[1]);
    attended = pairs_seen - 1;
    drained = 0;
    while (pairs_of(drained + 1) <= attended) begin
      drained++;
    end
    progress($sformatf("virus window: tile at beat %0d held %0.1f ns until PV with %0d pairs done, %0d pairs done and phase %s after it",
                       hold_beat[1], hold_release_ns[1] - hold_start_ns[1], pairs_seen, pairs_after, phase_name(phase_after)));

    // find the longest run of beats in consecutive cycles
    run_first = 0;
    run_length = 1;
    best_first = 0;
    best_length = 1;
    for (int b = 1; b < LatentBeats; b++) begin
      int gap;
      gap = $rtoi((beat_ns[hold_beat[1] + b] - beat_ns[hold_beat[1] + b - 1]) / period_ns + 0.5);
      if (gap == 1) begin
        run_length++;
      end else begin
        $display("  virus window: %0d idle cycles before beat %0d", gap - 1, b);
        run_first = b;
        run_length = 1;
      end
      if (run_length > best_length) begin
        best_first = run_first;
        best_length = run_length;
      end
    end

    // count broadcast changes and beats taken in PV
    cycles = $rtoi((beat_ns[last_beat] - beat_ns[hold_beat[1]]) / period_ns + 0.5) + 1;
    toggles = 0;
    flipped = 0;
    in_pv = 0;
    for (int b = best_first; b < best_first + best_length; b++) begin
      if (b > best_first) begin
        logic [255:0] change;
        change = in_mem[hold_beat[1] + b][255:0] ^ in_mem[hold_beat[1] + b - 1][255:0];
        toggles += change != '0;
        flipped += $countones(change);
      end
      in_pv += beat_phase[hold_beat[1] + b] == PhasePv;
    end
    progress($sformatf("virus window: %0d beats in consecutive cycles from beat %0d, tile of %0d beats in %0d cycles",
                       best_length, best_first, LatentBeats, cycles));
    progress($sformatf("virus window: %0d beats while STATUS showed PV, broadcast data changed in %0d of %0d cycles, %0.1f bits a beat",
                       in_pv, toggles, best_length - 1, real'(flipped) / real'(best_length > 1 ? best_length - 1 : 1)));
    progress($sformatf("virus window: heads attend pair %0d (%s) and expand pair %0d, %0d of %0d output beats in",
                       attended, attended >= 0 && pair_diagonal(attended) ? "diagonal" : "off the diagonal",
                       pairs_seen, out_index, drained * Heads * OutputBeats));
    $display("FIGURE virus_start_ns %0.3f", beat_ns[hold_beat[1] + best_first]);
    $display("FIGURE virus_end_ns %0.3f", beat_ns[hold_beat[1] + best_first + best_length - 1]);

    // Fail a window that the ports show to fall short
    if (best_length < 100) begin
      fail($sformatf("virus window: %0d latent beats in consecutive cycles, not 100", best_length));
    end
    if (toggles != best_length - 1) begin
      fail("virus window: broadcast data did not change in every cycle");
    end
    if (in_pv != best_length || phase_after != PhasePv) begin
      fail($sformatf("virus window: %0d of %0d beats while STATUS showed PV, %s after the window",
                     in_pv, best_length, phase_name(phase_after)));
    end
    if (int'(pairs_after) != pairs_seen) begin
      fail($sformatf("virus window: PAIRS went from %0d to %0d, so the expansion of pair %0d ended in the window",
                     pairs_seen, pairs_after, pairs_seen));
    end
    if (attended < 0 || pair_diagonal(attended)) begin
      fail($sformatf("virus window: the heads attend pair %0d, which is no off-diagonal pair", attended));
    end
    if (pairs_seen >= pairs_of(tiles) || virus_tile <= pairs_seen) begin
      fail($sformatf("virus window: pair %0d cannot expand while latent tile %0d streams", pairs_seen, virus_tile));
    end
    if (out_index != drained * Heads * OutputBeats) begin
      fail($sformatf("virus window: %0d output beats in, not the %0d of the %0d query tiles before pair %0d",
                     out_index, drained * Heads * OutputBeats, drained, attended));
    end
`ifdef VIRUS_CENSUS
    census_virus_window();
`endif
  endtask

  // test: stalls
  task automatic test_stalls();
    load_case();
    init_run(1'b0);
    load_weights();
    start_job(tiles);
    gap_percent = 30;
    out_mode = 2;

    // Stall the first drain in head 1 for two pair times at 16 lanes. Head 0,
    // the only head drained, then expands two more tiles while the other
    // heads hold their schedules, so it runs two tiles ahead of them.
    stall_at_beat = 200;
    stall_cycles = 70000;
    run_job();
    finish_job(tiles);
  endtask

  // Run the job from job_first to job_last with only its framing checked,
  // since its output values are undefined, then restore the case's job
  task automatic framing_job(input int job_tiles);
    out_values_on = 1'b0;
    start_job(job_tiles);
    run_job();
    finish_job(job_tiles);
    out_values_on = 1'b1;
    job_first = n_load;
    job_last = n_load + n_stream;
    job_out = n_out;
  endtask

  // Copy the job beats behind the case's own, with one more beat, a copy of
  // beat copy_of, inserted ahead of beat insert_at
  task automatic surplus_job(input string where, input int insert_at, input int copy_of);
    int last;
    last = n_load + n_stream;
    if (last + n_stream + 1 > InDepth) begin
      fail("surplus job: no room for the copy of the job beats");
      finish_run();
    end
    for (int i = n_load; i < n_load + n_stream; i++) begin
      if (i == insert_at) begin
        in_mem[last] = in_mem[copy_of];
        last++;
      end
      in_mem[last] = in_mem[i];
      last++;
    end
    job_first = n_load + n_stream;
    job_last = last;
    progress($sformatf("surplus job: QUERY beat of head %0d, in_addr %0d, sent again %s",
                       in_mem[copy_of][267:265], in_mem[copy_of][264:256], where));
    framing_job(tiles);
  endtask

  // copy count beats from first to the end of the stream
  function automatic void append_beats(inout int last, input int first, input int count);
    for (int b = 0; b < count; b++) begin
      in_mem[last] = in_mem[first + b];
      last++;
    end
  endfunction

  // copy the beats of heads first_head to end_head - 1 of a query tile
  function automatic void append_query_heads(inout int last, input int first, input int first_head, input int end_head);
    for (int b = 0; b < Heads * QueryBeats; b++) begin
      if (in_mem[first + b][267:265] >= first_head && in_mem[first + b][267:265] < end_head) begin
        in_mem[last] = in_mem[first + b];
        last++;
      end
    end
  endfunction

  // latent tiles of the case that query beats follow
  localparam int CaseTilesMax = 64;
  int case_latent_first [CaseTilesMax];
  int case_query_first [CaseTilesMax];
  int case_found = 0;

  task automatic find_case_tiles();
    int block;
    case_found = 0;
    block = -1;
    for (int i = n_load; i < n_load + n_stream && case_found < tiles && case_found < CaseTilesMax; i++) begin
      if (in_mem[i][270:268] == KindLatent) begin
        if (i == n_load || in_mem[i - 1][270:268] != KindLatent) begin
          block = i;
        end
      end else if (in_mem[i - 1][270:268] == KindLatent && block >= 0) begin
        case_latent_first[case_found] = block;
        case_query_first[case_found] = i;
        case_found++;
      end
    end
    if (case_found == 0) begin
      fail($sformatf("case %s has no latent tile followed by query beats", case_dir));
      finish_run();
    end
  endtask

  // check the beat count of each kind in a built job of job_tiles query tiles
  task automatic check_beat_kinds(input string what, input int job_tiles);
    int latent_count;
    int query_count;
    int scale_count;
    latent_count = 0;
    query_count = 0;
    scale_count = 0;
    for (int i = job_first; i < job_last; i++) begin
      latent_count += in_mem[i][270:268] == KindLatent;
      query_count += in_mem[i][270:268] == KindQuery;
      scale_count += in_mem[i][270:268] == KindQscale;
    end
    if (latent_count != pairs_of(job_tiles) * LatentBeats || query_count != job_tiles * Heads * (QueryBeats - 1)
        || scale_count != job_tiles * Heads) begin
      fail($sformatf("%s: %0d LATENT, %0d QUERY and %0d QSCALE beats from case %s",
                     what, latent_count, query_count, scale_count, case_dir));
      finish_run();
    end
  endtask

  // Reset the core after a job outside the order, check what the reset
  // clears and keeps, then run the case on the kept weights bit-exact
  task automatic reset_and_check(input string what, input int config_tiles);
    progress({"core reset after the job with ", what});
    core_reset_assert();
    wait_status(StatusCoreReset, 1'b1, 60, "core reset");
    repeat (20) @(posedge clk);
    core_reset_release();
    wait_core_ready();
    read_status();
    if (status_value[StatusBusy] !== 1'b0 || status_value[StatusDone] !== 1'b0) begin
      fail($sformatf("STATUS after the core reset reads %08h", status_value));
    end
    expect_read(AddrConfig, config_tiles, "CONFIG kept over a core reset");
    expect_read(AddrPairs, 32'h0, "PAIRS after the core reset");
    expect_read(AddrCycles, 32'h0, "CYCLES after the core reset");

    // run the case on the kept weights
    progress("ordinary job after the core reset");
    start_job(tiles);
    run_job();
    finish_job(tiles);
  endtask

  // Send a job of three query tiles with its six latent tiles first and
  // every query beat after them, built from the case's tiles in turn
  task automatic query_last_job();
    localparam int JobTiles = 3;
    localparam int QueryTileBeats = Heads * QueryBeats;
    int last;

    // find the case's latent and query tiles
    find_case_tiles();
    last = n_load + n_stream;
    if (last + pairs_of(JobTiles) * LatentBeats + JobTiles * QueryTileBeats > InDepth) begin
      fail("query tiles last: no room for the job beats");
      finish_run();
    end

    // send latent tile i, then tiles 0 to i - 1, for each query tile
    job_first = last;
    for (int i = 0; i < JobTiles; i++) begin
      append_beats(last, case_latent_first[i % case_found], LatentBeats);
      for (int k = 0; k < i; k++) begin
        append_beats(last, case_latent_first[k % case_found], LatentBeats);
      end
    end

    // append each query tile's beats, head by head
    for (int i = 0; i < JobTiles; i++) begin
      append_beats(last, case_query_first[i % case_found], QueryTileBeats);
    end
    job_last = last;
    job_out = JobTiles * Heads * OutputBeats;

    // check the beat count of each kind
    check_beat_kinds("query tiles last", JobTiles);
    progress($sformatf("query tiles last: %0d latent tiles, then the query beats of %0d query tiles, %0d beats",
                       pairs_of(JobTiles), JobTiles, job_last - job_first));
    framing_job(JobTiles);

    // Reset the core, because query beats left over from such a job stay
    // in the query memories, where the next job would take them
    reset_and_check("its query tiles last", JobTiles);
  endtask

  // Send a job of two query tiles that starts with the query beats of
  // query tile 0 and, for heads 0 to early_heads - 1, of query tile 1,
  // then latent tiles 0 and 1, query tile 1 of the other heads and latent
  // tile 0, built from the case's tiles
  task automatic query_early_job(input int early_heads);
    localparam int JobTiles = 2;
    localparam int QueryTileBeats = Heads * QueryBeats;
    int last;
    int early_beats;
    string what;

    // find the case's latent and query tiles
    find_case_tiles();
    last = n_load + n_stream;
    if (last + pairs_of(JobTiles) * LatentBeats + JobTiles * QueryTileBeats > InDepth) begin
      fail("query tile 1 early: no room for the job beats");
      finish_run();
    end

    // send query tile 0, then the early heads of query tile 1
    job_first = last;
    append_beats(last, case_query_first[0], QueryTileBeats);
    append_query_heads(last, case_query_first[1 % case_found], 0, early_heads);
    early_beats = last - job_first - QueryTileBeats;

    // send latent tiles 0 and 1, the other heads of query tile 1, then latent tile 0
    append_beats(last, case_latent_first[0], LatentBeats);
    append_beats(last, case_latent_first[1 % case_found], LatentBeats);
    append_query_heads(last, case_query_first[1 % case_found], early_heads, Heads);
    append_beats(last, case_latent_first[0], LatentBeats);
    job_last = last;
    job_out = JobTiles * Heads * OutputBeats;

    // check the beat count of each kind and of the early heads
    what = $sformatf("query tile 1 early in heads 0 to %0d", early_heads - 1);
    check_beat_kinds(what, JobTiles);
    if (early_beats != early_heads * QueryBeats) begin
      fail($sformatf("%s: %0d beats of query tile 1 ahead of latent tile 0, expected %0d",
                     what, early_beats, early_heads * QueryBeats));
      finish_run();
    end
    if (early_heads < Heads) begin
      progress($sformatf("%s: query tile 0, query tile 1 of heads 0 to %0d, latent tiles 0 and 1, query tile 1 of heads %0d to %0d, latent tile 0, %0d beats",
                         what, early_heads - 1, early_heads, Heads - 1, job_last - job_first));
    end else begin
      progress($sformatf("%s: query tiles 0 and 1, then latent tiles 0, 1 and 0, %0d beats",
                         what, job_last - job_first));
    end
    framing_job(JobTiles);

    // reset the core, as after every stream outside the order
    reset_and_check(what, JobTiles);
  endtask

  // test: late_query
  task automatic test_late_query();
    int latent_seen;
    int repeat_beat;
    int qscale_beat;
    int tile_end;
    string surplus;
    load_case();

    // pause before the query beats of the second query tile, counted from
    // the end of the first pair, when the engine could first take them, and
    // for at least one pair time, so they arrive after that tile has expanded
    latent_seen = 0;
    pause_pairs = 1;
    repeat_beat = -1;
    qscale_beat = -1;
    tile_end = -1;
    for (int i = n_load; i < n_load + n_stream; i++) begin
      if (in_mem[i][270:268] == KindLatent) begin
        latent_seen++;
        if (repeat_beat >= 0 && tile_end < 0) begin
          tile_end = i;
        end
      end else if (latent_seen > LatentBeats) begin
        if (in_mem[i][270:268] == KindQuery && pause_beat < 0) begin
          pause_beat = i;
        end

        // find head 0's beat 5 and QSCALE beat of that query tile
        if (in_mem[i][270:268] == KindQuery && in_mem[i][267:256] == {3'd0, 9'd5} && repeat_beat < 0) begin
          repeat_beat = i;
        end
        if (in_mem[i][270:268] == KindQscale && in_mem[i][267:265] == 3'd0 && qscale_beat < 0) begin
          qscale_beat = i;
        end
      end
    end
    if (repeat_beat < 0 || qscale_beat < 0 || tile_end < 0) begin
      fail($sformatf("case %s has no second query tile followed by a latent tile", case_dir));
      finish_run();
    end
    surplus = "all";
    void'($value$plusargs("surplus=%s", surplus));
    if (surplus != "all" && surplus != "after_tile" && surplus != "before_qscale" && surplus != "query_last"
        && surplus != "query_early" && surplus != "query_early_some") begin
      fail({"unknown +surplus=", surplus});
      finish_run();
    end
    pause_cycles = 20000;
    init_run(1'b0);
    load_weights();
    start_job(tiles);
    run_job();
    finish_job(tiles);

    // send one QUERY beat too many, after the query tile and inside it
    pause_beat = -1;
    pause_armed = 1'b0;
    if (surplus == "all" || surplus == "after_tile") begin
      surplus_job("after its query tile", tile_end, repeat_beat);
    end
    if (surplus == "all" || surplus == "before_qscale") begin
      surplus_job("before its QSCALE beat", qscale_beat, repeat_beat);
    end

    // the engine takes an ordinary job again
    if (surplus == "all" || surplus == "after_tile" || surplus == "before_qscale") begin
      progress("ordinary job after the surplus beats");
      start_job(tiles);
      run_job();
      finish_job(tiles);
    end

    // send every query beat after the latent tiles
    if (surplus == "all" || surplus == "query_last") begin
      query_last_job();
    end

    // send query tile 1 ahead of latent tile 0, in every head and in half of them
    if (surplus == "all" || surplus == "query_early") begin
      query_early_job(Heads);
    end
    if (surplus == "all" || surplus == "query_early_some") begin
      query_early_job(Heads / 2);
    end
  endtask

  // test: sparse and one_tile, with light flow control
  task automatic test_plain(input int gaps, input int mode, input bit restart);
    int jobs;
    jobs = 1;
    void'($value$plusargs("jobs=%d", jobs));
    load_case();
    init_run(1'b0);
    load_weights();
    gap_percent = gaps;
    out_mode = mode;
    for (int job = 0; job < jobs; job++) begin
      progress($sformatf("job %0d of %0d", job + 1, jobs));
      start_job(tiles);
      run_job();
      finish_job(tiles);
    end

    // the next START clears done and begins a new count
    if (restart) begin
      progress("starting the next job");
      start_watch("START after a job");
      if (status_value[StatusDone] !== 1'b0) begin
        fail($sformatf("STATUS.done still set after the next START (STATUS %08h)", status_value));
      end
      expect_read(AddrPairs, 32'h0, "PAIRS of a new job");
    end
  endtask

  // CYCLES against the time since START. A write of START and a read of
  // CYCLES cross into the core alike, so a read whose address phase comes
  // k clk cycles after that of START returns at most k + 1, one cycle being
  // the synchronizers' uncertainty. Reads at every phase of the two clocks
  // also bound the count from below.
  real start_taken_ns = 0.0;

  task automatic check_cycles_count();
    logic [31:0] cycles;
    logic response;
    int elapsed;
    int lowest;
    int highest;
    lowest = 1000;
    highest = -1000;
    for (int i = 0; i < 16; i++) begin
      repeat (i % 5) @(posedge hclk);
      ahb_read(AddrCycles, cycles, response);
      elapsed = $rtoi($floor((xfer_taken_ns[0] - start_taken_ns) / period_ns));
      if (response !== 1'b0) begin
        fail("CYCLES read got ERROR");
      end else begin
        if (int'(cycles) - elapsed < lowest) begin
          lowest = int'(cycles) - elapsed;
        end
        if (int'(cycles) - elapsed > highest) begin
          highest = int'(cycles) - elapsed;
        end
        if (int'(cycles) > elapsed + 1 || int'(cycles) < elapsed - 12) begin
          fail($sformatf("CYCLES read %0d clk cycles after START gave %0d", elapsed, cycles));
        end
      end
    end
    progress($sformatf("CYCLES less the clk cycles since START: %0d to %0d over 16 reads", lowest, highest));
  endtask

  // test: ahb
  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] cycles_before;
    logic [31:0] cycles_after;
    logic response;

    // read of ID in the first cycle after hresetn
    init_run(1'b1);
    progress("ID and STATUS after reset");
    expect_read(AddrId, IdValue, "ID");
    expect_read(AddrId + 12'h2, IdValue, "ID with address bits 1:0 set");
    expect_read(AddrConfig, 32'h1, "CONFIG reset value");
    ahb_read(AddrStatus, data, response);
    if (response !== 1'b0 || data[6:0] !== 7'b0) begin
      fail($sformatf("STATUS after reset reads %08h", data));
    end

    // back-to-back writes and reads, read in the data phase of a write
    progress("back-to-back transfers");
    xfer_clear();
    xfer_add(TransNonseq, 1'b1, AddrConfig, 32'h12);
    xfer_add(TransNonseq, 1'b0, AddrConfig, '0);
    xfer_add(TransNonseq, 1'b1, AddrConfig, 32'h34);
    xfer_add(TransNonseq, 1'b1, AddrConfig, 32'h56);
    xfer_add(TransNonseq, 1'b0, AddrConfig, '0);
    xfer_add(TransNonseq, 1'b0, AddrId, '0);
    xfer_add(TransNonseq, 1'b0, AddrConfig, '0);
    xfer_add(TransNonseq, 1'b0, AddrStatus, '0);
    xfer_add(TransNonseq, 1'b1, AddrConfig, 32'h07, 1'b1, 3'b000);
    xfer_add(TransNonseq, 1'b0, AddrConfig, '0);
    ahb_run();
    expect_slot(1, 32'h12, "read after write");
    expect_slot(4, 32'h56, "read after two writes");
    expect_slot(5, IdValue, "back-to-back ID read");
    expect_slot(6, 32'h56, "back-to-back CONFIG read");
    expect_slot(9, 32'h07, "CONFIG after a byte-size write");

    // IDLE and BUSY transfers between and inside transfers
    progress("IDLE and BUSY transfers");
    xfer_clear();
    xfer_add(TransIdle, 1'b0, AddrConfig, '0);
    xfer_add(TransIdle, 1'b1, AddrConfig, 32'hAA);
    xfer_add(TransNonseq, 1'b0, AddrId, '0);
    xfer_add(TransBusy, 1'b0, AddrConfig, '0);
    xfer_add(TransSeq, 1'b0, AddrConfig, '0);
    xfer_add(TransBusy, 1'b1, AddrStatus, 32'hFF);
    xfer_add(TransSeq, 1'b0, AddrStatus, '0);
    xfer_add(TransIdle, 1'b0, AddrId, '0);
    xfer_add(TransNonseq, 1'b1, AddrConfig, 32'hAA, 1'b0);
    xfer_add(TransNonseq, 1'b0, AddrConfig, '0);
    ahb_run();
    expect_slot(2, IdValue, "ID read after IDLE");
    expect_slot(4, 32'h07, "SEQ read after BUSY");
    expect_slot(9, 32'h07, "CONFIG after writes with hsel low or IDLE");

    // a transfer while hready is low is not taken
    progress("hready low");
    @(posedge hclk);
    #(Skew);
    hready_low <= 1'b1;
    hsel <= 1'b1;
    htrans <= TransNonseq;
    hwrite <= 1'b1;
    haddr <= AddrConfig;
    @(posedge hclk);
    #(Skew);
    hready_low <= 1'b0;
    hsel <= 1'b0;
    htrans <= TransIdle;
    hwrite <= 1'b0;
    hwdata <= 32'h99;
    expect_read(AddrConfig, 32'h07, "CONFIG after a transfer with hready low");

    // unmapped addresses
    progress("unmapped addresses");
    expect_write(12'h028, 32'hFFFF_FFFF, "unmapped write");
    expect_write(12'hFFC, 32'hFFFF_FFFF, "unmapped write");
    expect_read(12'h028, 32'h0, "unmapped read");
    expect_read(12'h02C, 32'h0, "unmapped read");
    expect_read(12'h100, 32'h0, "unmapped read");
    expect_read(12'h7FC, 32'h0, "unmapped read");
    expect_read(12'hFFC, 32'h0, "unmapped read");
    expect_read(AddrConfig, 32'h07, "CONFIG after unmapped writes");
    expect_read(AddrId, IdValue, "ID after unmapped writes");

    // core-domain reads
    progress("core-domain registers");
    expect_read(AddrPairs, 32'h0, "PAIRS after reset");
    for (int i = 0; i < 4; i++) begin
      expect_read(AddrBistFail0 + 12'(4 * i), 32'h0, "BIST_FAIL after reset");
    end
    xfer_clear();
    xfer_add(TransNonseq, 1'b0, AddrPairs, '0);
    xfer_add(TransNonseq, 1'b0, AddrId, '0);
    xfer_add(TransNonseq, 1'b0, AddrCycles, '0);
    xfer_add(TransNonseq, 1'b0, AddrConfig, '0);
    ahb_run();
    expect_slot(1, IdValue, "ID read behind a core read");
    expect_slot(3, 32'h07, "CONFIG read behind a core read");

    // START while busy is ignored
    progress("START while busy");
    expect_write(AddrConfig, 32'h1, "CONFIG");
    expect_write(AddrStart, 32'h1, "START");
    start_taken_ns = xfer_taken_ns[0];
    check_cycles_count();
    wait_status(StatusBusy, 1'b1, 60, "job start");
    repeat (20) @(posedge hclk);
    ahb_read(AddrCycles, cycles_before, response);
    expect_write(AddrStart, 32'h1, "START while busy");
    repeat (20) @(posedge hclk);
    ahb_read(AddrCycles, cycles_after, response);
    progress($sformatf("CYCLES %0d before and %0d after the second START", cycles_before, cycles_after));
    if (cycles_before < 20 || cycles_after < cycles_before + 50) begin
      fail("START while busy restarted the job, or CYCLES does not count");
    end
    expect_read(AddrPairs, 32'h0, "PAIRS of a job with no data");
    read_status();
    if (status_value[StatusBusy] !== 1'b1 || status_value[StatusDone] !== 1'b0) begin
      fail($sformatf("STATUS %08h during a job", status_value));
    end

    // core-domain access while the core is in reset
    progress("core-domain access in core reset");
    core_reset_assert();
    wait_status(StatusCoreReset, 1'b1, 60, "core reset");
    expect_error(1'b0, AddrPairs, "core reset");
    expect_error(1'b0, AddrCycles, "core reset");
    expect_error(1'b1, AddrStart, "core reset");
    expect_read(AddrId, IdValue, "ID in core reset");
    expect_read(AddrConfig, 32'h1, "CONFIG in core reset");
    core_reset_release();
    wait_core_ready();
    read_status();
    if (status_value[6:0] !== 7'b0) begin
      fail($sformatf("STATUS after the core reset reads %08h", status_value));
    end
    expect_read(AddrConfig, 32'h1, "CONFIG kept over a core reset");
    expect_read(AddrPairs, 32'h0, "PAIRS after the core reset");
  endtask

  // test: core_reset
  task automatic test_core_reset();
    load_case();
    init_run(1'b0);
    load_weights();
    start_job(tiles);
    out_index = 0;
    out_expected = n_out;
    out_mode = 1;

    // reset in mid-stream
    stream_start(n_load, n_load + n_stream);
    wait (stream_next >= n_load + 200);
    core_reset_assert();
    stream_abort = 1'b1;
    wait (!stream_busy);
    stream_abort = 1'b0;
    repeat (3) @(posedge clk);
    out_expected = out_index;

    // offer the first weight beat while the core is still in reset
    stream_start(0, n_load);
    wait_status(StatusCoreReset, 1'b1, 60, "core reset");
    expect_error(1'b0, AddrPairs, "core reset");
    expect_error(1'b1, AddrStart, "core reset");
    repeat (40) @(posedge clk);
    progress($sformatf("in_ready low from edge %0d, out_valid low from edge %0d of the reset",
                       ready_low_edge, valid_low_edge));
    core_reset_release();
    wait (edges_after_reset >= 20);
    progress($sformatf("in_ready high for edge %0d after rst_n rose", ready_high_edge));
    if (beat_ns[0] != ready_high_ns) begin
      fail($sformatf("the beat offered through the reset was taken at %0.3f ns, not at the first edge in_ready allowed (%0.3f ns)",
                     beat_ns[0], ready_high_ns));
    end
    wait_core_ready();
    expect_read(AddrConfig, tiles, "CONFIG kept over a core reset");
    wait (!stream_busy);
    if (stream_next != n_load) begin
      fail("weight reload stopped early");
    end
    progress("weights reloaded");

    // reset during an output drain
    start_job(tiles);
    out_index = 0;
    out_mismatches = 0;
    out_expected = n_out;
    stream_start(n_load, n_load + n_stream);
    wait (out_index >= 300);
    out_mode = 3;
    repeat (20) @(posedge clk);
    if (out_valid !== 1'b1) begin
      fail("out_valid low in the middle of a drain with out_ready low");
    end
    progress("300 output beats in, resetting during the drain with out_valid high");
    core_reset_assert();
    stream_abort = 1'b1;
    wait (!stream_busy);
    stream_abort = 1'b0;
    repeat (3) @(posedge clk);
    out_expected = out_index;
    out_mode = 1;
    wait_status(StatusCoreReset, 1'b1, 60, "core reset");
    expect_error(1'b0, AddrCycles, "core reset");
    repeat (30) @(posedge clk);
    progress($sformatf("in_ready low from edge %0d, out_valid low from edge %0d of the reset",
                       ready_low_edge, valid_low_edge));
    core_reset_release();
    wait_core_ready();
    repeat (200) @(posedge clk);

    // rerun on the weights kept in the heads
    progress("rerun on the kept weights");
    start_job(tiles);
    run_job();
    finish_job(tiles);
  endtask

  // test: fabric_reset
  task automatic fabric_reset_release(input logic [11:0] address, input logic write, input logic [31:0] data);
    repeat ($urandom_range(4, 1)) @(posedge hclk);
    xfer_clear();
    xfer_release_reset = 1'b1;
    xfer_add(TransNonseq, write, address, data);
    ahb_run();
  endtask

  task automatic test_fabric_reset();
    logic response;
    load_case();
    init_run(1'b0);
    load_weights();
    start_job(tiles);
    out_index = 0;
    out_mismatches = 0;
    out_expected = n_out;
    out_mode = 1;
    gap_percent = 10;
    stream_start(n_load, n_load + n_stream);

    // fabric reset in the data phase of a CONFIG write
    repeat (500) @(posedge hclk);
    progress("hresetn in the data phase of a write");
    expect_write(AddrConfig, 32'h5, "CONFIG during the job");
    xfer_clear();
    xfer_add(TransNonseq, 1'b0, AddrStatus, '0);
    xfer_add(TransNonseq, 1'b1, AddrConfig, 32'h9);
    xfer_add(TransNonseq, 1'b0, AddrId, '0);
    xfer_abandon_slot = 1;
    xfer_abandon_waits = 0;
    ahb_run();
    fabric_reset_release(AddrId, 1'b0, '0);
    if (xfer_rdata[0] !== IdValue || xfer_resp[0] !== 1'b0) begin
      fail($sformatf("read of ID in the first cycle after hresetn gave %08h", xfer_rdata[0]));
    end
    expect_read(AddrConfig, 32'h1, "CONFIG after hresetn");
    read_status();
    if (status_value[StatusBusy] !== 1'b1) begin
      fail("fabric reset stopped the job");
    end

    // fabric reset while a core-domain read waits
    for (int waits = 1; waits <= 3; waits++) begin
      repeat (200) @(posedge hclk);
      progress($sformatf("hresetn during a core-domain read, after %0d wait cycles", waits));
      xfer_clear();
      xfer_add(TransNonseq, 1'b0, AddrPairs, '0);
      xfer_abandon_slot = 0;
      xfer_abandon_waits = waits;
      ahb_run();
      if (!xfer_abandoned) begin
        progress("the read ended before hresetn");
        hresetn <= 1'b0;
      end
      fabric_reset_release(AddrConfig, 1'b1, 32'h2 + waits);
      expect_read(AddrConfig, 32'h2 + waits, "CONFIG written in the first cycle after hresetn");
      expect_read(AddrId, IdValue, "ID after hresetn");
      ahb_read(AddrPairs, pairs_value, response);
      if (response !== 1'b0) begin
        fail("PAIRS read after hresetn got ERROR");
      end
    end

    // fabric reset in mid-traffic during the drain
    wait (out_index >= 100);
    progress("hresetn during the drain");
    xfer_clear();
    for (int i = 0; i < 6; i++) begin
      xfer_add(TransNonseq, 1'b0, AddrStatus, '0);
      xfer_add(TransNonseq, 1'b0, AddrConfig, '0);
    end
    xfer_abandon_slot = 7;
    xfer_abandon_waits = 0;
    ahb_run();
    fabric_reset_release(AddrStatus, 1'b0, '0);
    if (xfer_resp[0] !== 1'b0 || xfer_rdata[0][StatusCoreReset] !== 1'b0) begin
      fail($sformatf("STATUS read in the first cycle after hresetn gave %08h", xfer_rdata[0]));
    end
    expect_read(AddrConfig, 32'h1, "CONFIG after hresetn");

    // the job keeps its own copy of CONFIG
    job_end_watched = 1'b0;
    while (out_index < out_expected && !ahb_hung) begin
      read_status();
      watch_job_end();
    end
    wait (!stream_busy);
    if (stream_next != n_load + n_stream) begin
      fail("engine did not take every job beat");
    end
    progress($sformatf("all %0d output beats in, %0d mismatches", out_index, out_mismatches));
    finish_job(tiles);
  endtask

  // test: handshake_reset
  task automatic handshake_step(input int step, input real delay_ns, inout int okay_count, inout int error_count);
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    logic response;
    write = step % 3 == 1;
    case (step % 4)
      0: address = AddrPairs;
      1: address = AddrStart;
      2: address = AddrCycles;
      default: address = AddrBistFail0;
    endcase
    if (write) begin
      address = AddrStart;
    end

    // the access and the reset edge, a fixed time apart
    fork
      begin
        xfer_clear();
        xfer_add(TransNonseq, write, address, 32'h1);
        ahb_run();
      end
      begin
        @(address_event);
        #(delay_ns);
        set_rst_n(1'b0);
      end
    join
    if (xfer_resp[0] === 1'b1) begin
      error_count++;
    end else begin
      okay_count++;
    end

    // close the reset and check that no job was left behind
    repeat ($urandom_range(30, 10)) @(posedge clk);
    wait_status(StatusCoreReset, 1'b1, 60, "core reset");
    expect_error(1'b0, AddrCycles, "access in core reset");
    core_reset_release();
    wait_core_ready();
    repeat (30) @(posedge hclk);
    read_status();
    if (status_value[StatusBusy] !== 1'b0) begin
      fail($sformatf("step %0d: a job runs after the core reset (STATUS %08h)", step, status_value));
    end
    expect_read(AddrPairs, 32'h0, "PAIRS after the core reset");
  endtask

  task automatic test_handshake_reset();
    int okay_count;
    int error_count;
    logic [31:0] cycles_before;
    logic response;
    init_run(1'b0);
    okay_count = 0;
    error_count = 0;

    // rst_n falling at each point of a core-domain access
    progress("rst_n at each point of a core-domain access");
    for (int step = 0; step < 64; step++) begin
      handshake_step(step, 0.05 + 0.53 * step, okay_count, error_count);
    end
    progress($sformatf("%0d accesses ended OKAY and %0d with ERROR", okay_count, error_count));
    if (okay_count == 0 || error_count == 0) begin
      fail("the sweep did not reach both outcomes");
    end

    // access as rst_n rises
    progress("access as rst_n rises");
    okay_count = 0;
    error_count = 0;
    for (int step = 0; step < 24; step++) begin
      @(posedge clk);
      #(Skew);
      set_rst_n(1'b0);
      wait_status(StatusCoreReset, 1'b1, 60, "core reset");
      fork
        begin
          xfer_clear();
          xfer_add(TransNonseq, 1'b0, AddrPairs, '0);
          ahb_run();
        end
        begin
          @(address_event);
          #(0.03 + 0.41 * step);
          set_rst_n(1'b1);
        end
      join
      if (xfer_resp[0] === 1'b1) begin
        error_count++;
      end else begin
        okay_count++;
      end
      wait_core_ready();
      expect_read(AddrPairs, 32'h0, "PAIRS after the core reset");
    end
    progress($sformatf("%0d accesses ended OKAY and %0d with ERROR", okay_count, error_count));

    // fabric reset alone never starts a job
    progress("hresetn alone while idle");
    ahb_read(AddrCycles, cycles_before, response);
    for (int step = 0; step < 12; step++) begin
      @(posedge hclk);
      #(Skew);
      hresetn <= 1'b0;
      repeat (1 + step % 3) @(posedge hclk);
      fabric_reset_release(AddrStatus, 1'b0, '0);
      if (xfer_rdata[0][StatusBusy] !== 1'b0) begin
        fail("a fabric reset started a job");
      end
    end
    repeat (40) @(posedge hclk);
    read_status();
    if (status_value[StatusBusy] !== 1'b0) begin
      fail("a fabric reset started a job");
    end
    expect_read(AddrCycles, cycles_before, "CYCLES after fabric resets");
  endtask

  // test: bist, bist_fault and bist_fault_all
  task automatic bist_run(input bit faulty, input int run, input int runs);
    logic [31:0] expected;
    int cycles;
    progress($sformatf("BIST run %0d of %0d started", run + 1, runs));
    @(posedge clk);
    #(Skew);
    mbist_en <= 1'b1;

    // count cycles at the port while STATUS is read once a cycle
    cycles = 0;
    fork
      begin
        while (mbist_done !== 1'b1 && cycles < 400000) begin
          @(posedge clk);
          cycles++;
        end
      end
      begin
        xfer_clear();
        watch_status(StatusBistDone, 1'b1, 240000);
      end
    join
    if (mbist_done !== 1'b1) begin
      fail("mbist_done never rose");
      return;
    end
    progress($sformatf("BIST done after %0d cycles, mbist_fail %b", cycles, mbist_fail));
    if (mbist_fail !== faulty) begin
      fail($sformatf("mbist_fail is %b, expected %b", mbist_fail, faulty));
    end
    if (!watch_met) begin
      fail($sformatf("STATUS.bist_done did not rise (STATUS %08h)", status_value));
    end else if (status_value[StatusBistFail] !== faulty) begin
      fail($sformatf("STATUS.bist_fail is %b, expected %b", status_value[StatusBistFail], faulty));
    end
    for (int i = 0; i < 4; i++) begin
      expected = faulty ? BistFaultWord[i] : 32'h0;
      if (test_name == "bist_fault_all") begin
        expected = BistAllFailWord;
      end
      expect_read(AddrBistFail0 + 12'(4 * i), expected, $sformatf("BIST_FAIL%0d", i));
    end

    // done holds while mbist_en is high
    repeat (200) @(posedge clk);
    if (mbist_done !== 1'b1 || mbist_fail !== faulty) begin
      fail("mbist_done or mbist_fail changed while mbist_en was high");
    end

    // end the run by mbist_en low, or by a core reset, in which done and
    // fail fall together
    if (run % 2 == 0) begin
      @(posedge clk);
      #(Skew);
      mbist_en <= 1'b0;
      wait_status(StatusBistDone, 1'b0, 60, "BIST left");
      repeat (50) @(posedge clk);
      progress("BIST left");
    end else begin
      core_reset_assert();
      wait_status(StatusBistDone, 1'b0, 60, "core reset with mbist_done high");
      mbist_en <= 1'b0;
      repeat (20) @(posedge clk);
      core_reset_release();
      wait_core_ready();
      progress("BIST ended by a core reset");
    end
  endtask

  task automatic test_bist(input bit faulty);
    int runs;
    runs = 1;
    void'($value$plusargs("bist_runs=%d", runs));
    init_run(1'b0);
    bist_expected = faulty;
    for (int run = 0; run < runs; run++) begin
      bist_run(faulty, run, runs);
    end
  endtask

  // run selection and watchdog
  initial begin
    real limit_us;
    int jobs;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "workload": limit_us = 600.0;
      "virus": limit_us = 300.0;
      "stalls": limit_us = 800.0;
      "late_query": limit_us = 1800.0;
      "core_reset": limit_us = 500.0;
      "fabric_reset", "sparse": limit_us = 300.0;
      "one_tile": limit_us = 150.0;
      "bist", "bist_fault", "bist_fault_all": limit_us = 400.0;
      default: limit_us = 100.0;
    endcase

    // allow for the repeated jobs of +jobs
    jobs = 1;
    if ((test_name == "one_tile" || test_name == "sparse") && $value$plusargs("jobs=%d", jobs) && jobs > 1) begin
      limit_us = limit_us * jobs;
    end
    void'($value$plusargs("watchdog_us=%f", limit_us));
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none

    progress($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));
    case (test_name)
      "workload": test_workload();
      "virus": test_virus();
      "stalls": test_stalls();
      "ahb": test_ahb();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "handshake_reset": test_handshake_reset();
      "one_tile": test_plain(0, 0, 1'b1);
      "sparse": test_plain(10, 1, 1'b0);
      "late_query": test_late_query();
      "bist": test_bist(1'b0);
      "bist_fault": test_bist(1'b1);
      "bist_fault_all": test_bist(1'b1);
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
