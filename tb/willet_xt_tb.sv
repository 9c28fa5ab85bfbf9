// willet-xt top-level testbench

`timescale 1ns/1ps

module willet_xt_tb;

  localparam int RECORDS = 1 << 20;
  localparam int SHOWN = 10;
  localparam int LATENCY_WINDOW = 60;
  localparam int PROGRESS_CYCLES = 20000;
  localparam logic [127:0] EMPTY = '1;

  // stimulus kinds
  localparam logic [7:0] HIT = 8'h01;
  localparam logic [7:0] EVENT_TIME = 8'h02;
  localparam logic [7:0] SEG_READY = 8'h03;
  localparam logic [7:0] AXI_WRITE = 8'h04;
  localparam logic [7:0] AXI_READ = 8'h05;
  localparam logic [7:0] END_RUN = 8'h06;
  localparam logic [7:0] MARK = 8'h07;
  localparam logic [7:0] AXI_WRITE_READ = 8'h08;
  localparam logic [7:0] CORE_RESET = 8'h09;
  localparam logic [7:0] AXI_RESET = 8'h0A;
  localparam logic [7:0] SCAN_ENABLE = 8'h0B;

  // expected kinds
  localparam logic [7:0] LINK_TRANSFER = 8'h11;
  localparam logic [7:0] SEG_TRANSFER = 8'h12;
  localparam logic [7:0] WRITE_RESPONSE = 8'h13;
  localparam logic [7:0] READ_RESPONSE = 8'h14;

  // compare channels: links 0 to 7, segment outputs 8 and 9, B and R
  localparam int CHANNELS = 12;
  localparam int B_CHANNEL = 10;
  localparam int R_CHANNEL = 11;

  // cycles from a reset release to the first cycle with open ports
  localparam int CORE_REOPEN = 7;
  localparam int AXI_REOPEN = 10;
  localparam int FIRST_RELEASE = 16;

  // cycles from a core reset edge to the AXI4-Lite readies, which move at the next axi_clk edge
  localparam int CORE_AXI_CLOSE = 2;
  localparam int CORE_AXI_REOPEN = 6;

  localparam logic [1:0] OKAY = 2'b00;

  // ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [7:0] link_valid = '0;
  logic [255:0] link_data = '0;
  wire [7:0] link_ready;
  logic evt_valid = 1'b0;
  logic [11:0] evt_time = '0;
  wire [1:0] seg_valid;
  wire [159:0] seg_data;
  logic [1:0] seg_ready = 2'b00;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = 4'hf;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  willet_xt dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_ready(link_ready),
    .evt_valid(evt_valid),
    .evt_time(evt_time),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .seg_ready(seg_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "";
  string revision = "base";
  string case_root = "tests/cases";
  real period_ns = 0.8889;

  // case records
  logic [127:0] stimulus [RECORDS];
  logic [127:0] expected [RECORDS];
  int stimulus_count = 0;
  int expected_count = 0;
  int end_cycle = -1;

  // replay pointers
  int cycle = -1;
  int event_next = 0;
  int link_next [8];
  bit link_sent [8];
  int request_next = 0;
  int expect_next [CHANNELS];

  // resets
  int core_release_due = FIRST_RELEASE;
  int core_release = FIRST_RELEASE;
  int core_fall = -CORE_AXI_CLOSE;
  bit core_fall_late = 1'b0;
  int axi_fall_due = -1;
  int axi_rise_due = FIRST_RELEASE;
  int axi_release = FIRST_RELEASE;

  // AXI4-Lite request in flight
  bit aw_wait = 1'b0;
  bit w_wait = 1'b0;
  bit ar_wait = 1'b0;
  bit b_wait = 1'b0;
  bit r_wait = 1'b0;
  logic [11:0] request_address = '0;
  int requests_issued = 0;
  int requests_dropped = 0;

  // held outputs
  bit seg_held [2];
  logic [79:0] seg_held_data [2];
  bit b_held = 1'b0;
  logic [1:0] b_held_data = '0;
  bit r_held = 1'b0;
  logic [33:0] r_held_data = '0;
  logic [4:0] axi_handshake_level = '0;

  // results
  int mismatches = 0;
  int violations = 0;
  int problems = 0;
  int transfers [CHANNELS];

  // measurement window
  int mark_open = -1;
  int mark_close = -1;
  int window_hits [4];
  int window_segments [4];
  int first_segment [4];
  int last_segment [4];
  int recent_hits [4][64];
  int max_latency = -1;

  // drop counters: SL_DROPS0 to SL_DROPS3, INGEST_DROPS
  logic [11:0] drop_address [5] = '{12'h020, 12'h024, 12'h028, 12'h02C, 12'h040};
  logic [31:0] drops_before [5];
  logic [31:0] drops_after [5];
  bit drops_before_seen [5];
  bit drops_after_seen [5];

  function automatic int record_cycle(logic [127:0] record);
    return int'(record[127:96]);
  endfunction

  function automatic logic [7:0] record_kind(logic [127:0] record);
    return record[95:88];
  endfunction

  function automatic int record_index(logic [127:0] record);
    return int'(record[87:80]);
  endfunction

  function automatic int channel_of(logic [127:0] record);
    case (record_kind(record))
      LINK_TRANSFER: return record_index(record) < 8 ? record_index(record) : -1;
      SEG_TRANSFER: return record_index(record) < 2 ? 8 + record_index(record) : -1;
      WRITE_RESPONSE: return B_CHANNEL;
      READ_RESPONSE: return R_CHANNEL;
      default: return -1;
    endcase
  endfunction

  function automatic string channel_name(int channel);
    if (channel < 8)
      return $sformatf("link %0d", channel);
    if (channel < B_CHANNEL)
      return $sformatf("segment output %0d", channel - 8);
    return channel == B_CHANNEL ? "write response" : "read response";
  endfunction

  function automatic logic [79:0] channel_mask(int channel);
    if (channel < 8)
      return {48'b0, {32{1'b1}}};
    if (channel < B_CHANNEL)
      return '1;
    return channel == B_CHANNEL ? 80'h3 : {46'b0, {34{1'b1}}};
  endfunction

  function automatic int next_hit(int link, int from);
    for (int n = from; n < stimulus_count; n++)
      if (record_kind(stimulus[n]) == HIT && record_index(stimulus[n]) == link)
        return n;
    return stimulus_count;
  endfunction

  function automatic int next_request(int from);
    for (int n = from; n < stimulus_count; n++)
      if (record_kind(stimulus[n]) inside {AXI_WRITE, AXI_READ, AXI_WRITE_READ})
        return n;
    return stimulus_count;
  endfunction

  function automatic int next_expected(int channel, int from);
    for (int n = from; n < expected_count; n++)
      if (channel_of(expected[n]) == channel)
        return n;
    return expected_count;
  endfunction

  task automatic problem(string text);
    problems++;
    $display("ERROR %s", text);
  endtask

  task automatic violation(string text);
    violations++;
    if (violations <= SHOWN)
      $display("ASSERTION cycle %0d: %s", cycle, text);
  endtask

  task automatic mismatch(int channel, int at, string text);
    mismatches++;
    if (mismatches <= SHOWN)
      $display("MISMATCH cycle %0d %s: %s", at, channel_name(channel), text);
  endtask

  // Read one case file into the stimulus or the expected records.
  task automatic read_records(string path, bit into_expected, output int count);
    int file;

    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      problem($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);

    // Fill with EMPTY first, because $readmemh leaves the words after the last record alone.
    for (int n = 0; n < RECORDS; n++)
      if (into_expected)
        expected[n] = EMPTY;
      else
        stimulus[n] = EMPTY;
    if (into_expected)
      $readmemh(path, expected);
    else
      $readmemh(path, stimulus);

    while (count < RECORDS && (into_expected ? expected[count] : stimulus[count]) !== EMPTY)
      count++;
    if (count == RECORDS)
      problem($sformatf("%s holds more than %0d records", path, RECORDS - 1));
  endtask

  // Check order, kinds and indices of both files.
  task automatic check_records();
    logic [127:0] record;

    for (int n = 0; n < stimulus_count; n++) begin
      record = stimulus[n];
      if ($isunknown(record)) begin
        problem($sformatf("stimulus record %0d is not hexadecimal", n));
        continue;
      end
      if (n > 0 && record_cycle(record) < record_cycle(stimulus[n - 1]))
        problem($sformatf("stimulus record %0d is out of cycle order", n));
      case (record_kind(record))
        HIT:
          if (record_index(record) >= 8)
            problem($sformatf("stimulus record %0d names link %0d", n, record_index(record)));
        SEG_READY:
          if (record_index(record) >= 2)
            problem($sformatf("stimulus record %0d names segment output %0d", n, record_index(record)));
        END_RUN:
          if (end_cycle < 0)
            end_cycle = record_cycle(record);
        EVENT_TIME, AXI_WRITE, AXI_READ, MARK, AXI_WRITE_READ, CORE_RESET, AXI_RESET, SCAN_ENABLE: ;
        default:
          problem($sformatf("stimulus record %0d has unknown kind 0x%02h", n, record_kind(record)));
      endcase
      if (end_cycle >= 0 && record_cycle(record) > end_cycle)
        problem($sformatf("stimulus record %0d lies after the end of the run", n));
    end
    if (end_cycle < 0)
      problem("stimulus has no end record");

    for (int n = 0; n < expected_count; n++) begin
      if ($isunknown(expected[n]) || channel_of(expected[n]) < 0)
        problem($sformatf("expected record %0d has an unknown kind or index", n));
      else if (n > 0 && record_cycle(expected[n]) < record_cycle(expected[n - 1]))
        problem($sformatf("expected record %0d is out of cycle order", n));
    end
  endtask

  task automatic load_case();
    string directory;
    string expected_name;

    if (!$value$plusargs("test=%s", test_name))
      problem("no +test=NAME given");
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("revision=%s", revision));
    void'($value$plusargs("period_ns=%f", period_ns));

    if (revision == "base")
      expected_name = "expected.hex";
    else if (revision == "eco")
      expected_name = "expected_eco.hex";
    else
      problem($sformatf("unknown revision %s", revision));
    if (period_ns <= 0.0)
      problem("clock period must be positive");
    if (problems > 0)
      return;

    directory = {case_root, "/", test_name};
    read_records({directory, "/stimulus.hex"}, 1'b0, stimulus_count);
    read_records({directory, "/", expected_name}, 1'b1, expected_count);
    if (problems > 0)
      return;
    check_records();

    $display("test %s, revision %s: %0d stimulus records, %0d expected transfers, run ends in cycle %0d",
             test_name, revision, stimulus_count, expected_count, end_cycle);
  endtask

  // Apply one stimulus record that is due in this cycle.
  task automatic apply_event(logic [127:0] record);
    int length;

    case (record_kind(record))
      EVENT_TIME: begin
        evt_valid = 1'b1;
        evt_time = record[11:0];
      end
      SEG_READY:
        seg_ready[record_index(record)] = record[0];
      MARK: begin
        $display("MARK %0d", record[31:0]);
        if (record[31:0] == 1 && mark_open < 0)
          mark_open = cycle;
        if (record[31:0] == 2 && mark_close < 0)
          mark_close = cycle;
      end
      CORE_RESET: begin
        // Bit 16 lets rst_n fall just before the edge that ends the cycle.
        length = int'(record[15:0]);
        if (length > 0) begin
          $display("core reset for %0d cycles%s", length, record[16] ? ", falling late in the cycle" : "");
          if (rst_n || cycle + length > core_release_due)
            core_release_due = cycle + length;
          if (rst_n) begin
            core_fall = cycle;
            if (record[16])
              core_fall_late = 1'b1;
            else
              rst_n = 1'b0;
          end
        end
      end
      AXI_RESET: begin
        // Move both edges to the next axi_clk edge, at or after the given cycle.
        length = int'(record[15:0]);
        axi_fall_due = cycle + cycle % 2;
        axi_rise_due = cycle + length + (cycle + length) % 2;
        $display("AXI reset from cycle %0d to cycle %0d", axi_fall_due, axi_rise_due);
      end
      SCAN_ENABLE: begin
        scan_en = record[0];
        $display("scan_en %0d from cycle %0d", scan_en, cycle);
      end
      default: ;
    endcase
  endtask

  // Start the next AXI4-Lite request.
  task automatic start_request();
    logic [127:0] record = stimulus[request_next];
    logic [7:0] kind = record_kind(record);

    request_address = record[43:32];
    if (kind != AXI_READ) begin
      s_axi_awaddr = record[43:32];
      s_axi_wdata = record[31:0];
      s_axi_wstrb = ~record[51:48];
      aw_wait = 1'b1;
      w_wait = 1'b1;
      b_wait = 1'b1;
    end
    if (kind != AXI_WRITE) begin
      s_axi_araddr = record[43:32];
      ar_wait = 1'b1;
      r_wait = 1'b1;
    end
    s_axi_awvalid = aw_wait;
    s_axi_wvalid = w_wait;
    s_axi_arvalid = ar_wait;
    requests_issued++;
    request_next = next_request(request_next + 1);
  endtask

  task automatic drive_inputs();
    bit idle;

    evt_valid = 1'b0;

    // apply the records of this cycle
    while (event_next < stimulus_count && record_cycle(stimulus[event_next]) <= cycle) begin
      apply_event(stimulus[event_next]);
      event_next++;
    end

    // release and assert resets
    if (!rst_n && cycle == core_release_due) begin
      rst_n = 1'b1;
      core_release = cycle;
    end
    if (cycle == axi_fall_due)
      axi_rst_n = 1'b0;
    if (!axi_rst_n && cycle == axi_rise_due) begin
      axi_rst_n = 1'b1;
      axi_release = cycle;
    end

    // present link hits in file order
    for (int i = 0; i < 8; i++) begin
      if (link_sent[i]) begin
        link_sent[i] = 1'b0;
        link_valid[i] = 1'b0;
        link_data[32*i +: 32] = '0;
        link_next[i] = next_hit(i, link_next[i] + 1);
      end
      if (!link_valid[i] && link_next[i] < stimulus_count
          && record_cycle(stimulus[link_next[i]]) <= cycle) begin
        link_valid[i] = 1'b1;
        link_data[32*i +: 32] = stimulus[link_next[i]][31:0];
      end
    end

    // issue AXI4-Lite requests on axi_clk edges
    if (cycle % 2 == 0) begin
      // Drop the request in flight when the AXI reset is asserted, because the
      // slave forgets it, and issue none while the reset lasts.
      if (!axi_rst_n && (aw_wait || w_wait || ar_wait || b_wait || r_wait)) begin
        aw_wait = 1'b0;
        w_wait = 1'b0;
        ar_wait = 1'b0;
        b_wait = 1'b0;
        r_wait = 1'b0;
        requests_dropped++;
      end
      s_axi_awvalid = aw_wait;
      s_axi_wvalid = w_wait;
      s_axi_arvalid = ar_wait;
      idle = !(aw_wait || w_wait || ar_wait || b_wait || r_wait);
      if (idle && axi_rst_n && request_next < stimulus_count
          && record_cycle(stimulus[request_next]) <= cycle)
        start_request();
    end
  endtask

  // Compare one channel's transfer in this cycle with the expected records.
  task automatic compare(int channel, bit transfer, logic [79:0] seen, int at);
    logic [79:0] mask = channel_mask(channel);
    logic [79:0] want;

    while (expect_next[channel] < expected_count && record_cycle(expected[expect_next[channel]]) < at) begin
      mismatch(channel, record_cycle(expected[expect_next[channel]]),
               $sformatf("expected 0x%0h, no transfer", expected[expect_next[channel]][79:0] & mask));
      expect_next[channel] = next_expected(channel, expect_next[channel] + 1);
    end

    if (transfer)
      transfers[channel]++;

    if (expect_next[channel] < expected_count && record_cycle(expected[expect_next[channel]]) == at) begin
      want = expected[expect_next[channel]][79:0] & mask;
      if (!transfer)
        mismatch(channel, at, $sformatf("expected 0x%0h, no transfer", want));
      else if ((seen & mask) !== want)
        mismatch(channel, at, $sformatf("expected 0x%0h, seen 0x%0h", want, seen & mask));
      expect_next[channel] = next_expected(channel, expect_next[channel] + 1);
    end else if (transfer) begin
      mismatch(channel, at, $sformatf("unexpected transfer 0x%0h", seen & mask));
    end
  endtask

  task automatic record_read(logic [1:0] response, logic [31:0] data, int at);
    for (int k = 0; k < 5; k++) begin
      if (request_address != drop_address[k])
        continue;
      if (response != OKAY) begin
        problem($sformatf("read of 0x%03h in cycle %0d returned response %0d", request_address, at, response));
      end else if (mark_open < 0 || at <= mark_open) begin
        drops_before[k] = data;
        drops_before_seen[k] = 1'b1;
      end else if (mark_close >= 0 && at >= mark_close && !drops_after_seen[k]) begin
        drops_after[k] = data;
        drops_after_seen[k] = 1'b1;
      end
    end
  endtask

  task automatic sample_axi();
    int at = cycle - 1;
    bit aw_done = s_axi_awvalid && s_axi_awready === 1'b1;
    bit w_done = s_axi_wvalid && s_axi_wready === 1'b1;
    bit ar_done = s_axi_arvalid && s_axi_arready === 1'b1;
    bit b_done = s_axi_bvalid === 1'b1 && s_axi_bready;
    bit r_done = s_axi_rvalid === 1'b1 && s_axi_rready;

    compare(B_CHANNEL, b_done, {78'b0, s_axi_bresp}, at);
    compare(R_CHANNEL, r_done, {46'b0, s_axi_rresp, s_axi_rdata}, at);

    // check responses against requests
    if (b_done)
      assert (b_wait && !aw_wait && !w_wait)
      else violation("write response without an accepted write");
    if (r_done)
      assert (r_wait && !ar_wait)
      else violation("read response without an accepted read");

    // check held responses
    if (b_held && axi_rst_n)
      assert (s_axi_bvalid === 1'b1 && s_axi_bresp === b_held_data)
      else violation("write response dropped or changed before bready");
    if (r_held && axi_rst_n)
      assert (s_axi_rvalid === 1'b1 && {s_axi_rresp, s_axi_rdata} === r_held_data)
      else violation("read response dropped or changed before rready");
    b_held = s_axi_bvalid === 1'b1 && !s_axi_bready;
    b_held_data = s_axi_bresp;
    r_held = s_axi_rvalid === 1'b1 && !s_axi_rready;
    r_held_data = {s_axi_rresp, s_axi_rdata};

    if (aw_done)
      aw_wait = 1'b0;
    if (w_done)
      w_wait = 1'b0;
    if (ar_done)
      ar_wait = 1'b0;
    if (b_done)
      b_wait = 1'b0;
    if (r_done) begin
      r_wait = 1'b0;
      if (test_name == "workload")
        record_read(s_axi_rresp, s_axi_rdata, at);
    end
  endtask

  function automatic int axi_edge(int at);
    return at + (at & 1);
  endfunction

  task automatic check_reset_rules();
    bit core_closed = !rst_n || cycle < core_release + CORE_REOPEN;
    bit core_down = !rst_n || core_release <= core_fall;
    bit core_axi_closed = cycle >= axi_edge(core_fall + CORE_AXI_CLOSE)
                          && (core_down || cycle < axi_edge(core_release + CORE_AXI_REOPEN));
    bit axi_closed = !axi_rst_n || cycle < axi_release + AXI_REOPEN;
    int core_axi_open = axi_edge(core_release + CORE_AXI_REOPEN);
    int axi_open = core_axi_open > axi_release + AXI_REOPEN ? core_axi_open : axi_release + AXI_REOPEN;
    logic [4:0] axi_handshake = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};

    // check for unknown handshake outputs
    assert (!$isunknown({link_ready, seg_valid, s_axi_awready, s_axi_wready, s_axi_arready,
                         s_axi_bvalid, s_axi_rvalid}))
    else violation("a ready or valid output is unknown");

    // check ports closed in reset
    if (core_closed) begin
      assert (link_ready === 8'h00)
      else violation($sformatf("link_ready 0x%02h while the core is in reset", link_ready));
      assert (seg_valid === 2'b00)
      else violation("seg_valid high while the core is in reset");
    end
    if (core_axi_closed)
      assert ({s_axi_awready, s_axi_wready, s_axi_arready} === 3'b000)
      else violation("AXI4-Lite ready high while the core reset holds the readies");
    if (axi_closed)
      assert ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} === 5'b00000)
      else violation("AXI4-Lite ready or valid high while the AXI domain is in reset");

    // check ports open after reset
    if (rst_n && cycle == core_release + CORE_REOPEN)
      assert ((link_ready & link_valid) === link_valid)
      else violation("an offered link hit was refused in the first cycle after the core reset");
    if (rst_n && axi_rst_n && cycle == axi_open)
      assert ({s_axi_awready, s_axi_wready, s_axi_arready} === 3'b111)
      else violation("AXI4-Lite readies low in the first cycle after the resets");

    // check that the AXI4-Lite handshake outputs move only at axi_clk edges
    if (cycle % 2 == 1)
      assert (axi_handshake === axi_handshake_level)
      else violation("an AXI4-Lite ready or valid changed inside an axi_clk cycle");
    axi_handshake_level = axi_handshake;
  endtask

  task automatic sample_outputs();
    int hits [4] = '{default: 0};
    logic [79:0] segment;
    int sl;
    bit transfer;
    bit in_window = mark_open >= 0 && cycle >= mark_open && (mark_close < 0 || cycle < mark_close);

    // compare link transfers
    for (int i = 0; i < 8; i++) begin
      transfer = link_valid[i] && link_ready[i] === 1'b1;
      if (transfer) begin
        link_sent[i] = 1'b1;
        hits[link_data[32*i+30 +: 2]]++;
      end
      compare(i, transfer, {48'b0, link_data[32*i +: 32]}, cycle);
    end
    for (int s = 0; s < 4; s++) begin
      recent_hits[s][cycle % 64] = hits[s];
      if (in_window)
        window_hits[s] += hits[s];
    end

    // compare segment transfers
    for (int o = 0; o < 2; o++) begin
      segment = seg_data[80*o +: 80];
      transfer = seg_valid[o] === 1'b1 && seg_ready[o];
      compare(8 + o, transfer, segment, cycle);

      if (seg_held[o] && rst_n)
        assert (seg_valid[o] === 1'b1 && segment === seg_held_data[o])
        else violation($sformatf("segment output %0d dropped or changed before seg_ready", o));
      seg_held[o] = seg_valid[o] === 1'b1 && !seg_ready[o];
      seg_held_data[o] = segment;

      if (transfer) begin
        sl = int'(segment[79:78]);
        if (in_window) begin
          if (window_segments[sl] == 0)
            first_segment[sl] = cycle;
          last_segment[sl] = cycle;
          window_segments[sl]++;
        end
        if (test_name == "latency")
          measure_latency(sl);
      end
    end

    if (cycle % 2 == 1)
      sample_axi();
    check_reset_rules();
  endtask

  // Take the earliest hit of the superlayer in the 60 cycles before the segment.
  task automatic measure_latency(int sl);
    for (int back = LATENCY_WINDOW; back > 0; back--) begin
      if (cycle - back >= 0 && recent_hits[sl][(cycle - back) % 64] > 0) begin
        if (back > max_latency)
          max_latency = back;
        return;
      end
    end
    problem($sformatf("segment of superlayer %0d in cycle %0d has no hit in the %0d cycles before it",
                      sl, cycle, LATENCY_WINDOW));
  endtask

  task automatic report_window_rate(string figure);
    real lowest;
    real rate;

    if (mark_open < 0 || mark_close <= mark_open) begin
      problem($sformatf("%s needs MARK 1 and a later MARK 2", figure));
      return;
    end
    for (int s = 0; s < 4; s++) begin
      rate = real'(window_hits[s]) / real'(mark_close - mark_open);
      $display("superlayer %0d: %0d hits in %0d cycles", s, window_hits[s], mark_close - mark_open);
      if (s == 0 || rate < lowest)
        lowest = rate;
    end
    $display("FIGURE %s %.3f", figure, lowest);
  endtask

  task automatic report_spacing();
    real highest = 0.0;
    real spacing;

    if (mark_open < 0 || mark_close <= mark_open) begin
      problem("sl_cycles_per_segment needs MARK 1 and a later MARK 2");
      return;
    end
    for (int s = 0; s < 4; s++) begin
      if (window_segments[s] < 2) begin
        problem($sformatf("superlayer %0d sent %0d segments in the window", s, window_segments[s]));
        return;
      end
      spacing = real'(last_segment[s] - first_segment[s]) / real'(window_segments[s] - 1);
      $display("superlayer %0d: %0d segments from cycle %0d to %0d", s, window_segments[s],
               first_segment[s], last_segment[s]);
      if (spacing > highest)
        highest = spacing;
    end
    $display("FIGURE sl_cycles_per_segment %.3f", highest);
  endtask

  task automatic check_drops();
    for (int k = 0; k < 5; k++) begin
      if (!drops_before_seen[k] || !drops_after_seen[k])
        problem($sformatf("drop counter 0x%03h was not read before and after the window", drop_address[k]));
      else if (drops_before[k] !== drops_after[k])
        problem($sformatf("drop counter 0x%03h changed in the window, 0x%08h to 0x%08h",
                          drop_address[k], drops_before[k], drops_after[k]));
      else
        $display("drop counter 0x%03h: 0x%08h", drop_address[k], drops_after[k]);
    end
  endtask

  task automatic finish_run();
    // count expected transfers that never came
    for (int channel = 0; channel < CHANNELS; channel++)
      while (expect_next[channel] < expected_count) begin
        mismatch(channel, record_cycle(expected[expect_next[channel]]),
                 $sformatf("expected 0x%0h, run ended first",
                           expected[expect_next[channel]][79:0] & channel_mask(channel)));
        expect_next[channel] = next_expected(channel, expect_next[channel] + 1);
      end

    $display("transfers: %0d link, %0d segment, %0d write responses, %0d read responses",
             transfers[0] + transfers[1] + transfers[2] + transfers[3]
             + transfers[4] + transfers[5] + transfers[6] + transfers[7],
             transfers[8] + transfers[9], transfers[B_CHANNEL], transfers[R_CHANNEL]);
    $display("AXI4-Lite requests: %0d issued, %0d dropped by the AXI reset", requests_issued, requests_dropped);

    // print the figures of this run
    case (test_name)
      "workload": begin
        report_window_rate("sl_hits_per_cycle");
        check_drops();
        if (mark_open >= 0 && mark_close > mark_open) begin
          $display("FIGURE window_start_ns %.1f", (mark_open + 1) * period_ns);
          $display("FIGURE window_end_ns %.1f", (mark_close + 1) * period_ns);
        end
      end
      "uniform":
        report_window_rate("uniform_hits_per_cycle");
      "overload":
        report_spacing();
      "latency":
        if (max_latency < 0)
          problem("no segment to measure the latency on");
        else
          $display("FIGURE max_latency_cycles %0d", max_latency);
      default: ;
    endcase
    $display("FIGURE mismatches %0d", mismatches);

    if (mismatches > 0 || violations > 0 || problems > 0) begin
      $display("BENCH FAIL: %0d mismatches, %0d assertion failures, %0d other errors",
               mismatches, violations, problems);
    end else begin
      $display("BENCH PASS");
    end
  endtask

  task automatic run_clock();
    // cycle 0 starts at the first rising edge, which is also an axi_clk edge
    #(period_ns);
    forever begin
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  endtask

  task automatic watchdog();
    #((end_cycle + 200) * period_ns);
    $display("BENCH FAIL: watchdog stopped the run in cycle %0d", cycle);
    $finish;
  endtask

  // Clear every counter and flag, because a netlist run fills variables at random.
  task automatic clear_state();
    for (int i = 0; i < 8; i++)
      link_sent[i] = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++)
      transfers[channel] = 0;
    for (int o = 0; o < 2; o++) begin
      seg_held[o] = 1'b0;
      seg_held_data[o] = '0;
    end
    for (int s = 0; s < 4; s++) begin
      window_hits[s] = 0;
      window_segments[s] = 0;
      first_segment[s] = 0;
      last_segment[s] = 0;
      for (int n = 0; n < 64; n++)
        recent_hits[s][n] = 0;
    end
    for (int k = 0; k < 5; k++) begin
      drops_before[k] = '0;
      drops_after[k] = '0;
      drops_before_seen[k] = 1'b0;
      drops_after_seen[k] = 1'b0;
    end
  endtask

  initial begin
    clear_state();
    load_case();
    if (problems > 0) begin
      $display("BENCH FAIL: the case could not be read");
      $finish;
    end

    // point every stream at its first record
    for (int i = 0; i < 8; i++)
      link_next[i] = next_hit(i, 0);
    request_next = next_request(0);
    for (int channel = 0; channel < CHANNELS; channel++)
      expect_next[channel] = next_expected(channel, 0);

    fork
      run_clock();
      watchdog();
    join_none

    // replay the case up to the cycle of its end record
    for (int n = 0; n < end_cycle; n++) begin
      @(posedge clk);
      cycle = n;
      #(period_ns / 10.0);
      drive_inputs();
      @(negedge clk);
      sample_outputs();
      if (core_fall_late) begin
        #(period_ns * 0.4);
        rst_n = 1'b0;
        core_fall_late = 1'b0;
      end
      if (cycle > 0 && cycle % PROGRESS_CYCLES == 0)
        $display("cycle %0d: %0d mismatches so far", cycle, mismatches);
    end

    finish_run();

    // Exit with an error on failure, so that scripts see it without reading the log.
    if (mismatches > 0 || violations > 0 || problems > 0)
      $fatal(1, "BENCH FAIL");
    $finish;
  end

endmodule
