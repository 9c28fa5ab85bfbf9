// willet-xt ingest partition

module willet_ingest (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [7:0]   link_valid,
    input  wire [255:0] link_data,
    output wire [7:0]   link_ready,

    input  wire         evt_valid,
    input  wire [11:0]  evt_time,

    output wire [7:0]   hit_valid,
    output wire [295:0] hit_data,
    input  wire [7:0]   hit_credit,
    output wire [31:0]  hit_frontier,

    input  wire         cfg_valid,
    input  wire [10:0]  cfg_addr,
    input  wire [63:0]  cfg_data,
    output wire [31:0]  stat_data,

    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    // Chains are stitched in the layout
    assign scan_out = 4'd0;

    // Reset register
    reg rst;

    always @(posedge clk) begin
        rst <= ~rst_n;
    end

    // Stamp counter
    reg [7:0] now;

    always @(posedge clk) begin
        if (rst)
            now <= 8'd0;
        else
            now <= now + 8'd1;
    end

    // Newest event time
    reg [11:0] evt_current;

    always @(posedge clk) begin
        if (rst)
            evt_current <= 12'd0;
        else if (evt_valid)
            evt_current <= evt_time;
    end

    // Configuration

    wire [11:0] win_lo;
    wire [11:0] win_hi;
    wire        mask_write;
    wire [4:0]  mask_write_index;
    wire [31:0] mask_write_data;

    ingest_config u_config (
        .clk        (clk),
        .rst        (rst),
        .cfg_valid  (cfg_valid),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data[31:0]),
        .win_lo     (win_lo),
        .win_hi     (win_hi),
        .mask_write (mask_write),
        .mask_index (mask_write_index),
        .mask_data  (mask_write_data)
    );

    wire [63:0]  mask_index;
    wire [31:0]  mask_bits;

    ingest_mask u_mask (
        .clk         (clk),
        .rst         (rst),
        .write_valid (mask_write),
        .write_index (mask_write_index),
        .write_data  (mask_write_data),
        .read_index  (mask_index),
        .read_bits   (mask_bits)
    );

    // Links

    wire [7:0]   window_drop;
    wire [7:0]   mask_drop;
    wire [63:0]  head_request;
    wire [295:0] head_hit;
    wire [7:0]   head_grant;
    wire [31:0]  oldest_valid;
    wire [255:0] oldest_stamp;

    genvar link;
    generate
        for (link = 0; link < 8; link = link + 1) begin : g_link
            ingest_link u_link (
                .clk          (clk),
                .rst          (rst),
                .link_valid   (link_valid[link]),
                .link_data    (link_data[32*link +: 32]),
                .link_ready   (link_ready[link]),
                .now          (now),
                .evt_current  (evt_current),
                .win_lo       (win_lo),
                .win_hi       (win_hi),
                .mask_index   (mask_index[8*link +: 8]),
                .mask_bits    (mask_bits[4*link +: 4]),
                .window_drop  (window_drop[link]),
                .mask_drop    (mask_drop[link]),
                .head_request (head_request[8*link +: 8]),
                .head_hit     (head_hit[37*link +: 37]),
                .head_grant   (head_grant[link]),
                .oldest_valid (oldest_valid[4*link +: 4]),
                .oldest_stamp (oldest_stamp[32*link +: 32])
            );
        end
    endgenerate

    // Crossbar ports

    wire [63:0]  port_grant;
    wire [63:0]  queue_valid;
    wire [511:0] queue_stamp;
    wire [63:0]  output_stamp;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_port
            ingest_port #(
                .PORT (port)
            ) u_port (
                .clk         (clk),
                .rst         (rst),
                .head_request (head_request),
                .head_hit    (head_hit),
                .grant       (port_grant[8*port +: 8]),
                .hit_credit  (hit_credit[port]),
                .hit_valid   (hit_valid[port]),
                .hit_data    (hit_data[37*port +: 37]),
                .queue_valid (queue_valid[8*port +: 8]),
                .queue_stamp (queue_stamp[64*port +: 64])
            );

            assign output_stamp[8*port +: 8] = hit_data[37*port + 29 +: 8];
        end
    endgenerate

    // Pop the granted heads
    //
    // A head requests a single port, so at most one of these grants is set.
    assign head_grant = port_grant[7:0] | port_grant[15:8] | port_grant[23:16] | port_grant[31:24]
                      | port_grant[39:32] | port_grant[47:40] | port_grant[55:48] | port_grant[63:56];

    // Frontier

    ingest_frontier u_frontier (
        .clk          (clk),
        .rst          (rst),
        .now          (now),
        .link_valid   (oldest_valid),
        .link_stamp   (oldest_stamp),
        .queue_valid  (queue_valid),
        .queue_stamp  (queue_stamp),
        .output_valid (hit_valid),
        .output_stamp (output_stamp),
        .frontier     (hit_frontier)
    );

    // Drop counters

    ingest_drop_counter u_window_drops (
        .clk   (clk),
        .rst   (rst),
        .drop  (window_drop),
        .count (stat_data[15:0])
    );

    ingest_drop_counter u_mask_drops (
        .clk   (clk),
        .rst   (rst),
        .drop  (mask_drop),
        .count (stat_data[31:16])
    );

endmodule
