// willet-xt four-state check after reset

`timescale 1ns/1ps

module willet_xt_xcheck;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;

  localparam int IDLE_CYCLES = 300;
  localparam int READ_CYCLES = 100;
  localparam int READS = 4;
  localparam logic [11:0] READ_ADDRESS [READS] = '{12'h000, 12'h004, 12'h018, 12'h040};
  localparam int CASE_START = 40;
  localparam int RECORDS = 1 << 16;
  localparam int SHOWN = 10;
  localparam int PROGRESS_CYCLES = 1000;
  localparam logic [127:0] EMPTY = '1;

  // stimulus kinds of the bench cases
  localparam logic [7:0] HIT = 8'h01;
  localparam logic [7:0] EVENT_TIME = 8'h02;
  localparam logic [7:0] SEG_READY = 8'h03;
  localparam logic [7:0] AXI_WRITE = 8'h04;
  localparam logic [7:0] AXI_READ = 8'h05;
  localparam logic [7:0] END_RUN = 8'h06;
  localparam logic [7:0] MARK = 8'h07;
  localparam logic [7:0] AXI_WRITE_READ = 8'h08;

  // ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;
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

  // Control outputs must be known in every cycle. The data outputs (seg_data,
  // s_axi_bresp, s_axi_rdata, s_axi_rresp) must be known only while their valid
  // is high, and scan_out only matters in the shift mode.
  wire [14:0] control = {link_ready, seg_valid, s_axi_awready, s_axi_wready, s_axi_arready,
                         s_axi_bvalid, s_axi_rvalid};

  // run options
  string test_name = "latency";
  string case_root = "tests/cases";
  real period_ns = 0.8889;
  int traffic_cycles = 0;

  // case records
  logic [127:0] stimulus [RECORDS];
  int stimulus_count = 0;
  int end_cycle = -1;

  // replay state
  int cycle = -1;
  int release_cycle = 0;
  int traffic_start = 0;
  int last_cycle = 0;
  int event_next = 0;
  int link_next [8];
  bit link_sent [8];
  int request_next = 0;
  int read_next = 0;
  bit aw_wait = 1'b0;
  bit w_wait = 1'b0;
  bit ar_wait = 1'b0;
  bit b_wait = 1'b0;
  bit r_wait = 1'b0;

  // results
  int problems = 0;
  int violations = 0;
  int checked [3];
  int link_transfers = 0;
  int segments = 0;
  int write_responses = 0;
  int read_responses = 0;

  function automatic int record_cycle(logic [127:0] record);
    return int'(record[127:96]);
  endfunction

  function automatic logic [7:0] record_kind(logic [127:0] record);
    return record[95:88];
  endfunction

  function automatic int record_index(logic [127:0] record);
    return int'(record[87:80]);
  endfunction

  // Move a case cycle behind the idle period
  function automatic int replay_cycle(logic [127:0] record);
    int at = record_cycle(record);
    return traffic_start + (at > CASE_START ? at - CASE_START : 0);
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

  task automatic problem(string text);
    problems++;
    $display("ERROR %s", text);
  endtask

  task automatic unknown(string text);
    violations++;
    if (violations <= SHOWN)
      $display("UNKNOWN cycle %0d: %s", cycle, text);
  endtask

  // Read the case and check its records
  task automatic load_case();
    string path;
    int file;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("traffic_cycles=%d", traffic_cycles));
    path = {case_root, "/", test_name, "/stimulus.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      problem($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);

    for (int n = 0; n < RECORDS; n++)
      stimulus[n] = EMPTY;
    $readmemh(path, stimulus);
    while (stimulus_count < RECORDS && stimulus[stimulus_count] !== EMPTY)
      stimulus_count++;
    if (stimulus_count == RECORDS)
      problem($sformatf("%s holds more than %0d records", path, RECORDS - 1));

    for (int n = 0; n < stimulus_count; n++) begin
      if ($isunknown(stimulus[n]))
        problem($sformatf("stimulus record %0d is not hexadecimal", n));
      else if (n > 0 && record_cycle(stimulus[n]) < record_cycle(stimulus[n - 1]))
        problem($sformatf("stimulus record %0d is out of cycle order", n));
      else if (record_kind(stimulus[n]) == END_RUN && end_cycle < 0)
        end_cycle = record_cycle(stimulus[n]);
      else if (!(record_kind(stimulus[n]) inside {HIT, EVENT_TIME, SEG_READY, AXI_WRITE, AXI_READ,
                                                  END_RUN, MARK, AXI_WRITE_READ}))
        problem($sformatf("stimulus record %0d has kind 0x%02h, which this check does not replay",
                          n, record_kind(stimulus[n])));
    end
    if (end_cycle < 0)
      problem($sformatf("%s has no end record", path));
  endtask

  // Apply the inputs of this cycle
  task automatic start_request();
    logic [127:0] record = stimulus[request_next];
    logic [7:0] kind = record_kind(record);

    if (kind != AXI_READ) begin
      s_axi_awaddr = record[43:32];
      s_axi_wdata = record[31:0];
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
    request_next = next_request(request_next + 1);
  endtask

  task automatic drive_inputs();
    evt_valid = 1'b0;

    // release the resets at their minimum lengths
    if (cycle == CORE_RESET_CYCLES)
      rst_n = 1'b1;
    if (cycle == 2 * AXI_RESET_CYCLES)
      axi_rst_n = 1'b1;
    if (cycle >= traffic_start - READ_CYCLES && cycle < traffic_start) begin
      if (cycle % 2 == 0)
        s_axi_arvalid = ar_wait;
      drive_reads();
    end
    if (cycle < traffic_start)
      return;

    while (event_next < stimulus_count && replay_cycle(stimulus[event_next]) <= cycle) begin
      case (record_kind(stimulus[event_next]))
        EVENT_TIME: begin
          evt_valid = 1'b1;
          evt_time = stimulus[event_next][11:0];
        end
        SEG_READY:
          seg_ready[record_index(stimulus[event_next])] = stimulus[event_next][0];
        default: ;
      endcase
      event_next++;
    end

    // present link hits in file order
    for (int i = 0; i < 8; i++) begin
      if (link_sent[i]) begin
        link_sent[i] = 1'b0;
        link_valid[i] = 1'b0;
        link_data[32*i +: 32] = '0;
        link_next[i] = next_hit(i, link_next[i] + 1);
      end
      if (!link_valid[i] && link_next[i] < stimulus_count && replay_cycle(stimulus[link_next[i]]) <= cycle) begin
        link_valid[i] = 1'b1;
        link_data[32*i +: 32] = stimulus[link_next[i]][31:0];
      end
    end

    // issue AXI4-Lite requests one at a time on axi_clk edges
    if (cycle % 2 == 0) begin
      s_axi_awvalid = aw_wait;
      s_axi_wvalid = w_wait;
      s_axi_arvalid = ar_wait;
      if (!(aw_wait || w_wait || ar_wait || b_wait || r_wait) && request_next < stimulus_count
          && replay_cycle(stimulus[request_next]) <= cycle)
        start_request();
    end
  endtask

  // Read a few registers before the case, so that a read response is checked with any case
  task automatic drive_reads();
    if (cycle % 2 != 0 || aw_wait || w_wait || ar_wait || b_wait || r_wait || read_next == READS)
      return;
    s_axi_araddr = READ_ADDRESS[read_next];
    s_axi_arvalid = 1'b1;
    ar_wait = 1'b1;
    r_wait = 1'b1;
    read_next++;
  endtask

  // Check the outputs in the middle of the cycle
  task automatic check_outputs();
    int phase = cycle < release_cycle ? 0 : cycle < traffic_start ? 1 : 2;

    checked[phase]++;
    if ($isunknown(control))
      unknown($sformatf("link_ready %b, seg_valid %b, awready %b, wready %b, arready %b, bvalid %b, rvalid %b",
                        link_ready, seg_valid, s_axi_awready, s_axi_wready, s_axi_arready,
                        s_axi_bvalid, s_axi_rvalid));
    for (int o = 0; o < 2; o++)
      if (seg_valid[o] === 1'b1 && $isunknown(seg_data[80*o +: 80]))
        unknown($sformatf("seg_data of output %0d is %h while seg_valid is high", o, seg_data[80*o +: 80]));
    if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
      unknown($sformatf("s_axi_bresp is %b while s_axi_bvalid is high", s_axi_bresp));
    if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
      unknown($sformatf("s_axi_rresp %b, s_axi_rdata %h while s_axi_rvalid is high", s_axi_rresp, s_axi_rdata));
  endtask

  // Take the handshakes of this cycle
  task automatic sample_handshakes();
    for (int i = 0; i < 8; i++)
      if (link_valid[i] && link_ready[i] === 1'b1) begin
        link_sent[i] = 1'b1;
        link_transfers++;
      end
    for (int o = 0; o < 2; o++)
      if (seg_valid[o] === 1'b1 && seg_ready[o])
        segments++;

    // AXI4-Lite handshakes in the second clk cycle of each axi_clk cycle
    if (cycle % 2 == 1) begin
      if (aw_wait && s_axi_awready === 1'b1)
        aw_wait = 1'b0;
      if (w_wait && s_axi_wready === 1'b1)
        w_wait = 1'b0;
      if (ar_wait && s_axi_arready === 1'b1)
        ar_wait = 1'b0;
      if (b_wait && !aw_wait && !w_wait && s_axi_bvalid === 1'b1) begin
        b_wait = 1'b0;
        write_responses++;
      end
      if (r_wait && !ar_wait && s_axi_rvalid === 1'b1) begin
        r_wait = 1'b0;
        read_responses++;
      end
    end
  endtask

  // Clocks: clk rises for cycle 0 one period after time 0, axi_clk with every even edge
  initial begin
    #(period_ns);
    forever begin
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2);
      clk = 1'b0;
      #(period_ns / 2);
    end
  end

  initial begin
    load_case();
    if (problems > 0)
      $fatal(1, "xcheck: FAIL: the case %s cannot be replayed", test_name);
    release_cycle = CORE_RESET_CYCLES > 2 * AXI_RESET_CYCLES ? CORE_RESET_CYCLES : 2 * AXI_RESET_CYCLES;
    traffic_start = release_cycle + IDLE_CYCLES + READ_CYCLES;
    last_cycle = traffic_start + end_cycle - CASE_START;
    if (traffic_cycles > 0 && traffic_start + traffic_cycles < last_cycle)
      last_cycle = traffic_start + traffic_cycles;
    for (int i = 0; i < 8; i++)
      link_next[i] = next_hit(i, 0);
    request_next = next_request(0);
    $display("xcheck: every register starts unknown; rst_n low for %0d clk cycles, axi_rst_n for %0d axi_clk cycles",
             CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    $display("xcheck: idle from cycle %0d, register reads from cycle %0d, case %s from cycle %0d to %0d",
             release_cycle, traffic_start - READ_CYCLES, test_name, traffic_start, last_cycle);

    // Assert both resets before the first clock edge
    #(period_ns / 10);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;

    for (cycle = 0; cycle < last_cycle; cycle++) begin
      @(posedge clk);
      #(period_ns / 10);
      drive_inputs();
      @(negedge clk);
      check_outputs();
      sample_handshakes();
      if (cycle % PROGRESS_CYCLES == 0)
        $display("xcheck: cycle %0d, %0d link transfers, %0d segments, %0d write and %0d read responses",
                 cycle, link_transfers, segments, write_responses, read_responses);
    end

    $display("xcheck: %0d cycles in reset, %0d before the case, %0d in the case: %0d link transfers, %0d segments, %0d write and %0d read responses",
             checked[0], checked[1], checked[2], link_transfers, segments, write_responses, read_responses);
    if (violations > 0 || link_transfers == 0 || read_responses < READS)
      $error("xcheck: FAIL: %0d unknown outputs, %0d link transfers, %0d of %0d register reads answered",
             violations, link_transfers, read_responses, READS);
    else
      $display("xcheck: PASS: no control output unknown in %0d cycles", checked[0] + checked[1] + checked[2]);
    $finish;
  end

endmodule
