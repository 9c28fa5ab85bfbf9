// Superlayer partition

module willet_sl #(
    parameter QUEUE_DEPTH = 4
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [1:0]   hit_valid,
    input  wire [73:0]  hit_data,
    output reg  [1:0]   hit_credit,
    input  wire [7:0]   hit_frontier,

    output wire         seg_valid,
    output wire [77:0]  seg_data,
    input  wire         seg_credit,

    input  wire         cfg_valid,
    input  wire [10:0]  cfg_addr,
    input  wire [63:0]  cfg_data,

    output wire [47:0]  stat_data,

    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    // Register the reset
    reg rst;

    always @(posedge clk)
        rst <= ~rst_n;

    // Register the input ports
    reg  [1:0]  hit_valid_in;
    reg  [73:0] hit_data_in;
    reg  [7:0]  hit_frontier_in;
    reg         seg_credit_in;
    reg         cfg_valid_in;
    reg  [10:0] cfg_addr_in;
    reg  [63:0] cfg_data_in;

    always @(posedge clk)
        if (rst) begin
            hit_valid_in <= 2'b00;
            hit_frontier_in <= 8'd0;
            seg_credit_in <= 1'b0;
            cfg_valid_in <= 1'b0;
        end else begin
            hit_valid_in <= hit_valid;
            hit_frontier_in <= hit_frontier;
            seg_credit_in <= seg_credit;
            cfg_valid_in <= cfg_valid;
        end

    always @(posedge clk) begin
        hit_data_in <= hit_data;
        cfg_addr_in <= cfg_addr;
        cfg_data_in <= cfg_data;
    end

    // Tie off the scan outputs until the layout stitches the chains
    assign scan_out = 4'b0000;

    // Decode configuration writes
    wire [1:0] wire_write;
    wire [1:0] xt_write;
    wire [3:0] min_hits;

    sl_config u_config (
        .clk            (clk),
        .rst            (rst),
        .config_valid   (cfg_valid_in),
        .config_address (cfg_addr_in),
        .config_data    (cfg_data_in[3:0]),
        .wire_write     (wire_write),
        .xt_write       (xt_write),
        .min_hits       (min_hits)
    );

    // Lane 0
    wire [1:0]   qw_valid;
    wire [133:0] qw_data;
    wire        pop0;
    wire [36:0] head_hit0;
    wire [7:0]  queue_valid0;
    wire [63:0] queue_stamps0;
    wire        wire_read0;
    wire        wire_write_enable0;
    wire [6:0]  wire_address0;
    wire [63:0] wire_write_data0;
    wire [63:0] wire_word0;
    wire        xt_read0;
    wire        xt_write_enable0;
    wire [7:0]  xt_address0;
    wire [63:0] xt_write_data0;
    wire [63:0] xt_word0;
    wire [6:0]  stage_valid0;
    wire [55:0] stage_stamps0;

    sl_rx_queue u_rx_queue0 (
        .clk          (clk),
        .rst          (rst),
        .push         (hit_valid_in[0]),
        .push_hit     (hit_data_in[36:0]),
        .hold         (wire_write[0] | xt_write[0]),
        .pop          (pop0),
        .head_hit     (head_hit0),
        .entry_valid  (queue_valid0),
        .entry_stamps (queue_stamps0)
    );

    sl_lane u_lane0 (
        .clk               (clk),
        .rst               (rst),
        .pop               (pop0),
        .head_hit          (head_hit0),
        .wire_write        (wire_write[0]),
        .xt_write          (xt_write[0]),
        .table_address     (cfg_addr_in[7:0]),
        .table_data        (cfg_data_in),
        .wire_read         (wire_read0),
        .wire_write_enable (wire_write_enable0),
        .wire_address      (wire_address0),
        .wire_write_data   (wire_write_data0),
        .wire_word         (wire_word0),
        .xt_read           (xt_read0),
        .xt_write_enable   (xt_write_enable0),
        .xt_address        (xt_address0),
        .xt_write_data     (xt_write_data0),
        .xt_word           (xt_word0),
        .queue_write       (qw_valid[0]),
        .queue_data        (qw_data[66:0]),
        .stage_valid       (stage_valid0),
        .stage_stamps      (stage_stamps0)
    );

    sl_wire_table u_wire_table0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .read       (wire_read0),
        .write      (wire_write_enable0),
        .address    (wire_address0),
        .write_data (wire_write_data0),
        .read_data  (wire_word0)
    );

    sl_xt_table u_xt_table0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .read       (xt_read0),
        .write      (xt_write_enable0),
        .address    (xt_address0),
        .write_data (xt_write_data0),
        .read_data  (xt_word0)
    );

    // Lane 1
    wire        pop1;
    wire [36:0] head_hit1;
    wire [7:0]  queue_valid1;
    wire [63:0] queue_stamps1;
    wire        wire_read1;
    wire        wire_write_enable1;
    wire [6:0]  wire_address1;
    wire [63:0] wire_write_data1;
    wire [63:0] wire_word1;
    wire        xt_read1;
    wire        xt_write_enable1;
    wire [7:0]  xt_address1;
    wire [63:0] xt_write_data1;
    wire [63:0] xt_word1;
    wire [6:0]  stage_valid1;
    wire [55:0] stage_stamps1;

    sl_rx_queue u_rx_queue1 (
        .clk          (clk),
        .rst          (rst),
        .push         (hit_valid_in[1]),
        .push_hit     (hit_data_in[73:37]),
        .hold         (wire_write[1] | xt_write[1]),
        .pop          (pop1),
        .head_hit     (head_hit1),
        .entry_valid  (queue_valid1),
        .entry_stamps (queue_stamps1)
    );

    sl_lane u_lane1 (
        .clk               (clk),
        .rst               (rst),
        .pop               (pop1),
        .head_hit          (head_hit1),
        .wire_write        (wire_write[1]),
        .xt_write          (xt_write[1]),
        .table_address     (cfg_addr_in[7:0]),
        .table_data        (cfg_data_in),
        .wire_read         (wire_read1),
        .wire_write_enable (wire_write_enable1),
        .wire_address      (wire_address1),
        .wire_write_data   (wire_write_data1),
        .wire_word         (wire_word1),
        .xt_read           (xt_read1),
        .xt_write_enable   (xt_write_enable1),
        .xt_address        (xt_address1),
        .xt_write_data     (xt_write_data1),
        .xt_word           (xt_word1),
        .queue_write       (qw_valid[1]),
        .queue_data        (qw_data[133:67]),
        .stage_valid       (stage_valid1),
        .stage_stamps      (stage_stamps1)
    );

    sl_wire_table u_wire_table1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .read       (wire_read1),
        .write      (wire_write_enable1),
        .address    (wire_address1),
        .write_data (wire_write_data1),
        .read_data  (wire_word1)
    );

    sl_xt_table u_xt_table1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .read       (xt_read1),
        .write      (xt_write_enable1),
        .address    (xt_address1),
        .write_data (xt_write_data1),
        .read_data  (xt_word1)
    );

    // Return one credit for each pop
    always @(posedge clk)
        if (rst)
            hit_credit <= 2'b00;
        else
            hit_credit <= {pop1, pop0};

    // Track the frontier
    wire [7:0] frontier;

    sl_frontier u_frontier (
        .clk             (clk),
        .rst             (rst),
        .ingest_frontier (hit_frontier_in),
        .stamp_valid     ({queue_valid1, stage_valid1, hit_valid_in[1], queue_valid0, stage_valid0, hit_valid_in[0]}),
        .stamps          ({queue_stamps1, stage_stamps1, hit_data_in[73:66], queue_stamps0, stage_stamps0, hit_data_in[36:29]}),
        .frontier        (frontier)
    );

    // Layer queues, builder, fitter and segment channel
    sl_fit_path #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_fit_path (
        .clk        (clk),
        .rst        (rst),
        .qw_valid   (qw_valid),
        .qw_data    (qw_data),
        .frontier   (frontier),
        .min_hits   (min_hits),
        .seg_valid  (seg_valid),
        .seg_data   (seg_data),
        .seg_credit (seg_credit_in),
        .stat_data  (stat_data)
    );

endmodule
