// willet-xt top level

module willet_xt (
    input  wire         clk,
    input  wire         axi_clk,
    input  wire         rst_n,
    input  wire         axi_rst_n,

    input  wire [7:0]   link_valid,
    input  wire [255:0] link_data,
    output wire [7:0]   link_ready,

    input  wire         evt_valid,
    input  wire [11:0]  evt_time,

    output wire [1:0]   seg_valid,
    output wire [159:0] seg_data,
    input  wire [1:0]   seg_ready,

    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [11:0]  s_axi_awaddr,
    input  wire [2:0]   s_axi_awprot,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [11:0]  s_axi_araddr,
    input  wire [2:0]   s_axi_arprot,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    wire         core_sync_rst_n;
    wire         axi_sync_rst_n;
    reg          core_rst_stage;
    reg          core_logic_rst_n;
    reg          partition_rst_n;
    reg          axi_rst_stage;
    reg          axi_logic_rst_n;

    wire [7:0]   ingest_link_ready;
    wire [7:0]   hit_valid;
    wire [295:0] hit_data;
    wire [7:0]   hit_credit;
    wire [31:0]  hit_frontier;
    wire [3:0]   sl_seg_valid;
    wire [311:0] sl_seg_data;
    wire [3:0]   sl_seg_credit;
    wire [31:0]  ingest_stat_data;
    wire [191:0] sl_stat_data;
    wire [3:0]   ingest_scan_out;
    wire [15:0]  sl_scan_out;

    wire         request;
    wire [4:0]   request_target;
    wire [10:0]  request_addr;
    wire [63:0]  request_data;
    wire         done;
    wire [4:0]   cfg_valid;
    wire [10:0]  cfg_addr;
    wire [63:0]  cfg_data;
    wire [23:0]  window;
    wire [3:0]   min_hits;
    wire [15:0]  write_count;
    wire [31:0]  ingest_stat;
    wire [191:0] sl_stat;

    wire [1:0]   merger_valid;

    // Synchronize the resets
    willet_reset_sync u_core_reset_sync (
        .clk    (clk),
        .arst_n (rst_n),
        .rst_n  (core_sync_rst_n)
    );

    willet_reset_sync u_axi_reset_sync (
        .clk    (axi_clk),
        .arst_n (axi_rst_n),
        .rst_n  (axi_sync_rst_n)
    );

    // Delay each reset into a copy that also asserts on a clock edge
    // Only these copies reset logic, so no functional flop sees an asynchronous reset.
    always @(posedge clk) begin
        core_rst_stage <= core_sync_rst_n;
        core_logic_rst_n <= core_rst_stage;
        partition_rst_n <= core_logic_rst_n;
    end

    always @(posedge axi_clk) begin
        axi_rst_stage <= axi_sync_rst_n;
        axi_logic_rst_n <= axi_rst_stage;
    end

    // Close the core ports at once on reset
    assign link_ready = ingest_link_ready & {8{core_sync_rst_n}};

    // Hide offers from the ingest while the ports are closed, so that it
    // never takes a hit that the port refused.
    wire [7:0] ingest_link_valid = link_valid & {8{core_sync_rst_n}};
    assign seg_valid = merger_valid & {2{core_sync_rst_n}};

    // Register file and loader
    // The slave closes its readies for a core reset from the first stage of the synchronous copy.
    // That stage falls one clk edge after the synchronizer, so the readies are low by the edge at
    // which the top's core logic enters reset.
    top_axi_slave u_axi_slave (
        .clk             (axi_clk),
        .rst_n           (axi_logic_rst_n),
        .port_enable     (axi_sync_rst_n),
        .core_rst_n      (core_rst_stage),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .request         (request),
        .request_target  (request_target),
        .request_addr    (request_addr),
        .request_data    (request_data),
        .done            (done),
        .window          (window),
        .min_hits        (min_hits),
        .write_count     (write_count),
        .ingest_stat     (ingest_stat),
        .sl_stat         (sl_stat)
    );

    top_loader u_loader (
        .clk            (clk),
        .rst_n          (core_logic_rst_n),
        .request        (request),
        .request_target (request_target),
        .request_addr   (request_addr),
        .request_data   (request_data),
        .done           (done),
        .cfg_valid      (cfg_valid),
        .cfg_addr       (cfg_addr),
        .cfg_data       (cfg_data),
        .window         (window),
        .min_hits       (min_hits),
        .write_count    (write_count)
    );

    top_status u_status (
        .clk              (clk),
        .rst_n            (core_logic_rst_n),
        .ingest_stat_data (ingest_stat_data),
        .sl_stat_data     (sl_stat_data),
        .ingest_stat      (ingest_stat),
        .sl_stat          (sl_stat)
    );

    // Segment merger
    top_merger u_merger (
        .clk           (clk),
        .rst_n         (core_logic_rst_n),
        .sl_seg_valid  (sl_seg_valid),
        .sl_seg_data   (sl_seg_data),
        .sl_seg_credit (sl_seg_credit),
        .out_valid     (merger_valid),
        .out_data      (seg_data),
        .out_open      (core_sync_rst_n),
        .out_ready     (seg_ready)
    );

    // Ingest partition
    willet_ingest u_ingest (
        .clk          (clk),
        .rst_n        (partition_rst_n),
        .link_valid   (ingest_link_valid),
        .link_data    (link_data),
        .link_ready   (ingest_link_ready),
        .evt_valid    (evt_valid),
        .evt_time     (evt_time),
        .hit_valid    (hit_valid),
        .hit_data     (hit_data),
        .hit_credit   (hit_credit),
        .hit_frontier (hit_frontier),
        .cfg_valid    (cfg_valid[0]),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .stat_data    (ingest_stat_data),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:0]),
        .scan_out     (ingest_scan_out)
    );

    // Superlayer partitions
    // Top chain k runs through ingest chain k (k below 4), then chains 2(k%2) and 2(k%2)+1 of u_sl(k/2).
    willet_sl u_sl0 (
        .clk          (clk),
        .rst_n        (partition_rst_n),
        .hit_valid    (hit_valid[1:0]),
        .hit_data     (hit_data[73:0]),
        .hit_credit   (hit_credit[1:0]),
        .hit_frontier (hit_frontier[7:0]),
        .seg_valid    (sl_seg_valid[0]),
        .seg_data     (sl_seg_data[77:0]),
        .seg_credit   (sl_seg_credit[0]),
        .cfg_valid    (cfg_valid[1]),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .stat_data    (sl_stat_data[47:0]),
        .scan_en      (scan_en),
        .scan_in      ({sl_scan_out[2], ingest_scan_out[1], sl_scan_out[0], ingest_scan_out[0]}),
        .scan_out     (sl_scan_out[3:0])
    );

    willet_sl u_sl1 (
        .clk          (clk),
        .rst_n        (partition_rst_n),
        .hit_valid    (hit_valid[3:2]),
        .hit_data     (hit_data[147:74]),
        .hit_credit   (hit_credit[3:2]),
        .hit_frontier (hit_frontier[15:8]),
        .seg_valid    (sl_seg_valid[1]),
        .seg_data     (sl_seg_data[155:78]),
        .seg_credit   (sl_seg_credit[1]),
        .cfg_valid    (cfg_valid[2]),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .stat_data    (sl_stat_data[95:48]),
        .scan_en      (scan_en),
        .scan_in      ({sl_scan_out[6], ingest_scan_out[3], sl_scan_out[4], ingest_scan_out[2]}),
        .scan_out     (sl_scan_out[7:4])
    );

    willet_sl u_sl2 (
        .clk          (clk),
        .rst_n        (partition_rst_n),
        .hit_valid    (hit_valid[5:4]),
        .hit_data     (hit_data[221:148]),
        .hit_credit   (hit_credit[5:4]),
        .hit_frontier (hit_frontier[23:16]),
        .seg_valid    (sl_seg_valid[2]),
        .seg_data     (sl_seg_data[233:156]),
        .seg_credit   (sl_seg_credit[2]),
        .cfg_valid    (cfg_valid[3]),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .stat_data    (sl_stat_data[143:96]),
        .scan_en      (scan_en),
        .scan_in      ({sl_scan_out[10], scan_in[5], sl_scan_out[8], scan_in[4]}),
        .scan_out     (sl_scan_out[11:8])
    );

    willet_sl u_sl3 (
        .clk          (clk),
        .rst_n        (partition_rst_n),
        .hit_valid    (hit_valid[7:6]),
        .hit_data     (hit_data[295:222]),
        .hit_credit   (hit_credit[7:6]),
        .hit_frontier (hit_frontier[31:24]),
        .seg_valid    (sl_seg_valid[3]),
        .seg_data     (sl_seg_data[311:234]),
        .seg_credit   (sl_seg_credit[3]),
        .cfg_valid    (cfg_valid[4]),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .stat_data    (sl_stat_data[191:144]),
        .scan_en      (scan_en),
        .scan_in      ({sl_scan_out[14], scan_in[7], sl_scan_out[12], scan_in[6]}),
        .scan_out     (sl_scan_out[15:12])
    );

    // Drive each top chain from the last partition on it
    assign scan_out = {sl_scan_out[15], sl_scan_out[13], sl_scan_out[11], sl_scan_out[9],
                       sl_scan_out[7], sl_scan_out[5], sl_scan_out[3], sl_scan_out[1]};

endmodule
