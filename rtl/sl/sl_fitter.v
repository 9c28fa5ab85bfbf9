// Fitter ring

module sl_fitter #(
    parameter EXIT_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         cr_valid,
    input  wire [4:0]   cr_cell,
    input  wire [7:0]   cr_stamp,
    input  wire [7:0]   cr_z,
    input  wire [1:0]   cr_angle,
    input  wire [6:0]   cr_neighbors,
    input  wire [335:0] cr_hits,
    input  wire [103:0] cr_ca,
    input  wire [103:0] cr_cb,
    output wire         ring_take,
    input  wire         segment_sent,
    output wire         exit_valid,
    output wire [77:0]  exit_segment
);

// Fixed part of a slot
localparam CB_LSB = 0;
localparam CA_LSB = 104;
localparam HITS_LSB = 208;
localparam NEIGHBORS_LSB = 544;
localparam Z_LSB = 551;
localparam STAMP_LSB = 559;
localparam CELL_LSB = 567;
localparam FIXED_WIDTH = 572;

// Carry-save rows of each sum between stages 3 and 4
localparam PRODUCT_ROWS = 4;

reg                   r1_valid;
reg                   r2_valid;
reg                   r3_valid;
reg                   r4_valid;
reg                   r5_valid;
reg                   r6_valid;
reg [1:0]             r1_iteration;
reg [1:0]             r2_iteration;
reg [1:0]             r3_iteration;
reg [1:0]             r4_iteration;
reg [1:0]             r5_iteration;
reg [1:0]             r6_iteration;
reg [7:0]             r1_sides;
reg [7:0]             r2_sides;
reg [7:0]             r3_sides;
reg [7:0]             r4_sides;
reg [7:0]             r5_sides;
reg [7:0]             r6_sides;
reg                   r3_changed;
reg                   r4_changed;
reg                   r5_changed;
reg                   r6_changed;
reg [FIXED_WIDTH-1:0] r1_fixed;
reg [FIXED_WIDTH-1:0] r2_fixed;
reg [FIXED_WIDTH-1:0] r3_fixed;
reg [FIXED_WIDTH-1:0] r4_fixed;
reg [FIXED_WIDTH-1:0] r5_fixed;
reg [FIXED_WIDTH-1:0] r6_fixed;
reg [19:0]            r1_intercept;
reg [19:0]            r1_slope;
reg [159:0]           r2_prediction;
reg [151:0]           r3_x;
reg [32*PRODUCT_ROWS-1:0] r4_intercept_rows;
reg [32*PRODUCT_ROWS-1:0] r4_slope_rows;
reg [19:0]            r5_intercept;
reg [19:0]            r5_slope;
reg [19:0]            r6_intercept;
reg [19:0]            r6_slope;

// Entry and exit
reg  [3:0]  exit_credits;
wire        r6_finishing;
wire        r6_continues;
wire [19:0] initial_slope;

assign r6_finishing = r6_valid & (r6_iteration == 2'd2);
assign r6_continues = r6_valid & ~r6_finishing;
assign ring_take = cr_valid & (~r6_valid | r6_finishing) & (exit_credits != 4'd0);

assign initial_slope = (cr_angle == 2'd0) ? -20'sd1536 :
                       (cr_angle == 2'd1) ? -20'sd512 :
                       (cr_angle == 2'd2) ? 20'sd512 :
                       20'sd1536;

always @(posedge clk) begin
    if (rst)
        exit_credits <= EXIT_DEPTH[3:0];
    else
        exit_credits <= exit_credits - {3'd0, ring_take} + {3'd0, segment_sent};
end

// Segment word of a slot that ends its third iteration
wire [7:0] r6_mask;

assign r6_mask = {r6_fixed[NEIGHBORS_LSB + 3 +: 4], 1'b1, r6_fixed[NEIGHBORS_LSB +: 3]};
assign exit_valid = r6_finishing;
assign exit_segment = {r6_fixed[CELL_LSB +: 5], r6_mask, r6_sides, ~r6_changed, r6_intercept, r6_slope,
                       r6_fixed[STAMP_LSB +: 8], r6_fixed[Z_LSB +: 8]};

// Stage 6: the slot from R6 or a new candidate into R1
always @(posedge clk) begin
    if (rst)
        r1_valid <= 1'b0;
    else
        r1_valid <= ring_take | r6_continues;
end

always @(posedge clk) begin
    if (ring_take) begin
        r1_iteration <= 2'd0;
        r1_sides <= 8'd0;
        r1_fixed <= {cr_cell, cr_stamp, cr_z, cr_neighbors, cr_hits, cr_ca, cr_cb};
        r1_intercept <= {{2{cr_hits[3*42 + 41]}}, cr_hits[3*42 + 24 +: 18]};
        r1_slope <= initial_slope;
    end else if (r6_continues) begin
        r1_iteration <= r6_iteration + 2'd1;
        r1_sides <= r6_sides;
        r1_fixed <= r6_fixed;
        r1_intercept <= r6_intercept;
        r1_slope <= r6_slope;
    end
end

// Stage 1: predict the line at every layer
wire [19:0]  slope_double;
wire [19:0]  slope_triple;
wire [19:0]  slope_quadruple;
wire [159:0] prediction;

assign slope_double = {r1_slope[18:0], 1'b0};
assign slope_triple = slope_double + r1_slope;
assign slope_quadruple = {r1_slope[17:0], 2'b00};

assign prediction[0 +: 20] = r1_intercept - slope_triple;
assign prediction[20 +: 20] = r1_intercept - slope_double;
assign prediction[40 +: 20] = r1_intercept - r1_slope;
assign prediction[60 +: 20] = r1_intercept;
assign prediction[80 +: 20] = r1_intercept + r1_slope;
assign prediction[100 +: 20] = r1_intercept + slope_double;
assign prediction[120 +: 20] = r1_intercept + slope_triple;
assign prediction[140 +: 20] = r1_intercept + slope_quadruple;

always @(posedge clk) begin
    if (rst)
        r2_valid <= 1'b0;
    else
        r2_valid <= r1_valid;
end

always @(posedge clk) begin
    if (r1_valid) begin
        r2_iteration <= r1_iteration;
        r2_sides <= r1_sides;
        r2_fixed <= r1_fixed;
        r2_prediction <= prediction;
    end
end

// Stage 2: residual to the wire, side and selected position
// The residual stays a net of its own, because the second stepping taps it beside the side compare.
(* keep *)
wire [167:0] residual;
wire [7:0]   r2_mask;
wire [7:0]   old_sides;
wire [7:0]   sides;
wire [151:0] selected;
wire         changed;

assign r2_mask = {r2_fixed[NEIGHBORS_LSB + 3 +: 4], 1'b1, r2_fixed[NEIGHBORS_LSB +: 3]};
assign old_sides = r2_sides;

genvar layer;
generate
    for (layer = 0; layer < 8; layer = layer + 1) begin : stage2_layer
        wire [17:0] position;
        wire [11:0] left;
        wire [11:0] right;
        wire [18:0] xl;
        wire [18:0] xr;
        wire [12:0] hd;

        assign position = r2_fixed[HITS_LSB + 42*layer + 24 +: 18];
        assign left = r2_fixed[HITS_LSB + 42*layer + 12 +: 12];
        assign right = r2_fixed[HITS_LSB + 42*layer +: 12];

        // Form both hit positions and the half-difference beside the residual
        assign xl = {position[17], position} - {7'd0, left};
        assign xr = {position[17], position} + {7'd0, right};
        assign hd = {1'b0, right} - {1'b0, left};

        // Pick the side from the residual to the wire
        assign residual[21*layer +: 21] = {r2_prediction[20*layer + 19], r2_prediction[20*layer +: 20]} - {{3{position[17]}}, position};
        assign sides[layer] = r2_mask[layer] & ($signed({residual[21*layer +: 21], 1'b0}) >= $signed({{9{hd[12]}}, hd}));
        assign selected[19*layer +: 19] = sides[layer] ? xr : xl;
    end
endgenerate

assign changed = |(sides ^ old_sides);

always @(posedge clk) begin
    if (rst)
        r3_valid <= 1'b0;
    else
        r3_valid <= r2_valid;
end

always @(posedge clk) begin
    if (r2_valid) begin
        r3_iteration <= r2_iteration;
        r3_sides <= sides;
        r3_changed <= changed;
        r3_fixed <= r2_fixed;
        r3_x <= selected;
    end
end

// Stage 3: coefficient times selected position, in carry-save form
wire [PRODUCT_ROWS*32-1:0] intercept_rows;
wire [PRODUCT_ROWS*32-1:0] slope_rows;

sl_product_sum #(
    .OUTPUT_ROWS (PRODUCT_ROWS)
) u_intercept_products (
    .coefficients (r3_fixed[CA_LSB +: 104]),
    .positions    (r3_x),
    .sums         (intercept_rows)
);

sl_product_sum #(
    .OUTPUT_ROWS (PRODUCT_ROWS)
) u_slope_products (
    .coefficients (r3_fixed[CB_LSB +: 104]),
    .positions    (r3_x),
    .sums         (slope_rows)
);

always @(posedge clk) begin
    if (rst)
        r4_valid <= 1'b0;
    else
        r4_valid <= r3_valid;
end

always @(posedge clk) begin
    if (r3_valid) begin
        r4_iteration <= r3_iteration;
        r4_sides <= r3_sides;
        r4_changed <= r3_changed;
        r4_fixed <= r3_fixed;
        r4_intercept_rows <= intercept_rows;
        r4_slope_rows <= slope_rows;
    end
end

// Stage 4: final adders, keeping bits 31:12 of the rounded sums
wire [63:0] intercept_pair;
wire [63:0] slope_pair;
wire [31:0] intercept_sum;
wire [31:0] slope_sum;

sl_carry_save_tree #(
    .ROWS        (PRODUCT_ROWS),
    .OUTPUT_ROWS (2),
    .WIDTH       (32)
) u_intercept_tree (
    .rows (r4_intercept_rows),
    .sums (intercept_pair)
);

sl_carry_save_tree #(
    .ROWS        (PRODUCT_ROWS),
    .OUTPUT_ROWS (2),
    .WIDTH       (32)
) u_slope_tree (
    .rows (r4_slope_rows),
    .sums (slope_pair)
);

assign intercept_sum = intercept_pair[31:0] + intercept_pair[63:32];
assign slope_sum = slope_pair[31:0] + slope_pair[63:32];

always @(posedge clk) begin
    if (rst)
        r5_valid <= 1'b0;
    else
        r5_valid <= r4_valid;
end

always @(posedge clk) begin
    if (r4_valid) begin
        r5_iteration <= r4_iteration;
        r5_sides <= r4_sides;
        r5_changed <= r4_changed;
        r5_fixed <= r4_fixed;
        r5_intercept <= intercept_sum[31:12];
        r5_slope <= slope_sum[31:12];
    end
end

// Stage 5: carry the new line
always @(posedge clk) begin
    if (rst)
        r6_valid <= 1'b0;
    else
        r6_valid <= r5_valid;
end

always @(posedge clk) begin
    if (r5_valid) begin
        r6_iteration <= r5_iteration;
        r6_sides <= r5_sides;
        r6_changed <= r5_changed;
        r6_fixed <= r5_fixed;
        r6_intercept <= r5_intercept;
        r6_slope <= r5_slope;
    end
end

endmodule
