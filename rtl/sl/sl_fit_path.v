// Superlayer fit path

module sl_fit_path #(
    parameter QUEUE_DEPTH = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [1:0]   qw_valid,
    input  wire [133:0] qw_data,
    input  wire [7:0]   frontier,
    input  wire [3:0]   min_hits,
    output wire         seg_valid,
    output wire [77:0]  seg_data,
    input  wire         seg_credit,
    output wire [47:0]  stat_data
);

// The exit buffer and the ring's exit credits must match.
localparam EXIT_DEPTH = 8;

// Every layer queue holds at least five entries at every queue depth: a
// center waits five cycles from its write until it is due, and the queues of
// the other layers hold the partners of those centers.
localparam ENTRIES = (QUEUE_DEPTH > 5) ? QUEUE_DEPTH : 5;
localparam CENTER_DEPTH = ENTRIES;

wire [CENTER_DEPTH-1:0]   center_valid;
wire [CENTER_DEPTH*8-1:0] center_stamps;
wire [CENTER_DEPTH*3-1:0] center_partners;
wire [CENTER_DEPTH-1:0]   center_take;
wire [CENTER_DEPTH-1:0]   center_clear;
wire [CENTER_DEPTH-1:0]   center_due;
wire [CENTER_DEPTH-1:0]   center_select;
wire [6:0]               taken_neighbors;
wire [335:0]             taken_hits;
wire [22:0]              taken_center;
wire [15:0]              queue_drops;
wire [15:0]              retired_hits;
wire [15:0]              candidate_drops;

wire         cr_valid;
wire [4:0]   cr_cell;
wire [7:0]   cr_stamp;
wire [7:0]   cr_z;
wire [1:0]   cr_angle;
wire [6:0]   cr_neighbors;
wire [335:0] cr_hits;
wire [103:0] cr_ca;
wire [103:0] cr_cb;
wire         ring_take;
wire         segment_sent;
wire         exit_valid;
wire [77:0]  exit_segment;

sl_layer_queues #(
    .QUEUE_DEPTH  (ENTRIES),
    .CENTER_DEPTH (CENTER_DEPTH)
) u_layer_queues (
    .clk             (clk),
    .rst             (rst),
    .qw_valid        (qw_valid),
    .qw_data         (qw_data),
    .frontier        (frontier),
    .center_take     (center_take),
    .center_clear    (center_clear),
    .center_due      (center_due),
    .center_select   (center_select),
    .center_valid    (center_valid),
    .center_stamps   (center_stamps),
    .center_partners (center_partners),
    .taken_neighbors (taken_neighbors),
    .taken_hits      (taken_hits),
    .taken_center    (taken_center),
    .queue_drops     (queue_drops),
    .retired_hits    (retired_hits)
);

sl_builder #(
    .CENTER_DEPTH (CENTER_DEPTH)
) u_builder (
    .clk             (clk),
    .rst             (rst),
    .frontier        (frontier),
    .min_hits        (min_hits),
    .center_valid    (center_valid),
    .center_stamps   (center_stamps),
    .center_partners (center_partners),
    .center_take     (center_take),
    .center_clear    (center_clear),
    .center_due      (center_due),
    .center_select   (center_select),
    .taken_neighbors (taken_neighbors),
    .taken_hits      (taken_hits),
    .taken_center    (taken_center),
    .ring_take       (ring_take),
    .cr_valid        (cr_valid),
    .cr_cell         (cr_cell),
    .cr_stamp        (cr_stamp),
    .cr_z            (cr_z),
    .cr_angle        (cr_angle),
    .cr_neighbors    (cr_neighbors),
    .cr_hits         (cr_hits),
    .cr_ca           (cr_ca),
    .cr_cb           (cr_cb),
    .candidate_drops (candidate_drops)
);

sl_fitter #(
    .EXIT_DEPTH (EXIT_DEPTH)
) u_fitter (
    .clk          (clk),
    .rst          (rst),
    .cr_valid     (cr_valid),
    .cr_cell      (cr_cell),
    .cr_stamp     (cr_stamp),
    .cr_z         (cr_z),
    .cr_angle     (cr_angle),
    .cr_neighbors (cr_neighbors),
    .cr_hits      (cr_hits),
    .cr_ca        (cr_ca),
    .cr_cb        (cr_cb),
    .ring_take    (ring_take),
    .segment_sent (segment_sent),
    .exit_valid   (exit_valid),
    .exit_segment (exit_segment)
);

sl_exit_buffer #(
    .DEPTH (EXIT_DEPTH)
) u_exit_buffer (
    .clk          (clk),
    .rst          (rst),
    .exit_valid   (exit_valid),
    .exit_segment (exit_segment),
    .segment_sent (segment_sent),
    .seg_valid    (seg_valid),
    .seg_data     (seg_data),
    .seg_credit   (seg_credit)
);

assign stat_data = {retired_hits, candidate_drops, queue_drops};

endmodule
