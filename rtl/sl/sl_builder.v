// Candidate builder

module sl_builder #(
    parameter CENTER_DEPTH = 5
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire [7:0]                frontier,
    input  wire [3:0]                min_hits,
    input  wire [CENTER_DEPTH-1:0]   center_valid,
    input  wire [CENTER_DEPTH*8-1:0] center_stamps,
    input  wire [CENTER_DEPTH*3-1:0] center_partners,
    output wire [CENTER_DEPTH-1:0]   center_take,
    output wire [CENTER_DEPTH-1:0]   center_clear,
    output wire [CENTER_DEPTH-1:0]   center_due,
    output wire [CENTER_DEPTH-1:0]   center_select,
    input  wire [6:0]                taken_neighbors,
    input  wire [335:0]              taken_hits,
    input  wire [22:0]               taken_center,
    input  wire                      ring_take,
    output reg                       cr_valid,
    output reg  [4:0]                cr_cell,
    output reg  [7:0]                cr_stamp,
    output reg  [7:0]                cr_z,
    output reg  [1:0]                cr_angle,
    output reg  [6:0]                cr_neighbors,
    output reg  [335:0]              cr_hits,
    output reg  [103:0]              cr_ca,
    output reg  [103:0]              cr_cb,
    output reg  [15:0]               candidate_drops
);

// Move each stage on when the stage after it frees
// A candidate under MIN_HITS leaves B2 at once, so it never holds a stage behind a waiting CR.
reg         b1_valid;
reg         b2_valid;
reg         b3_valid;
reg [3:0]   b2_count;
wire        cr_free;
wire        b3_free;
wire        b2_short;
wire        b2_free;
wire        b1_free;

assign cr_free = ~cr_valid | ring_take;
assign b3_free = ~b3_valid | cr_free;
assign b2_short = b2_valid & (b2_count < min_hits);
assign b2_free = ~b2_valid | b2_short | b3_free;
assign b1_free = ~b1_valid | b2_free;

// B1: choose the oldest eligible center of at least MIN_HITS hits.
// Eligible centers under MIN_HITS leave the queue at every edge, as candidate drops.
wire [CENTER_DEPTH-1:0] due;
wire [CENTER_DEPTH-1:0] eligible;
wire [CENTER_DEPTH-1:0] center_short;
wire                    center_found;

genvar slot;
genvar other;
generate
    for (slot = 0; slot < CENTER_DEPTH; slot = slot + 1) begin : center_slot
        wire [7:0]              stamp;
        wire [7:0]              age;
        wire [3:0]              hits;
        wire [CENTER_DEPTH-1:0] beaten;

        assign stamp = center_stamps[slot*8 +: 8];
        assign age = frontier - stamp;
        assign hits = {1'b0, center_partners[slot*3 +: 3]} + 4'd1;
        assign due[slot] = center_valid[slot] & ($signed(age) >= 8'sd4);
        assign center_short[slot] = due[slot] & (hits < min_hits);
        assign eligible[slot] = due[slot] & ~(hits < min_hits);

        // An older entry wins, and a lower slot wins a tie.
        // Stamps are compared directly, which orders eligible entries as their ages do, since those lie in 4 to 127.
        for (other = 0; other < CENTER_DEPTH; other = other + 1) begin : rival
            if (other < slot) begin : lower
                wire [7:0] difference;

                assign difference = center_stamps[other*8 +: 8] - stamp;
                assign beaten[other] = eligible[other] & ~($signed(difference) > 8'sd0);
            end else if (other > slot) begin : higher
                wire [7:0] difference;

                assign difference = stamp - center_stamps[other*8 +: 8];
                assign beaten[other] = eligible[other] & ($signed(difference) > 8'sd0);
            end else begin : same
                assign beaten[other] = 1'b0;
            end
        end

        assign center_select[slot] = eligible[slot] & ~(|beaten);
    end
endgenerate

assign center_found = |eligible;
assign center_take = center_select & {CENTER_DEPTH{b1_free}};
assign center_clear = center_short;
assign center_due = due;

// B1 register
reg [4:0]   b1_cell;
reg [7:0]   b1_stamp;
reg [7:0]   b1_z;
reg [1:0]   b1_angle;
reg [6:0]   b1_neighbors;
reg [335:0] b1_hits;

always @(posedge clk) begin
    if (rst)
        b1_valid <= 1'b0;
    else if (b1_free)
        b1_valid <= center_found;
end

always @(posedge clk) begin
    if (b1_free & center_found) begin
        b1_stamp <= taken_center[22:15];
        b1_cell <= taken_center[14:10];
        b1_z <= taken_center[9:2];
        b1_angle <= taken_center[1:0];
        b1_neighbors <= taken_neighbors;
        b1_hits <= taken_hits;
    end
end

// B2: fit sums and reciprocal of the mask, whose layer 3 bit is always set
wire    [7:0] b1_mask;
reg     [3:0] s0;
reg     [6:0] s1;
reg     [6:0] s2;
integer       sum_index;

assign b1_mask = {b1_neighbors[6:3], 1'b1, b1_neighbors[2:0]};

always @(*) begin
    s0 = 4'd0;
    s1 = 7'd0;
    s2 = 7'd0;
    for (sum_index = 0; sum_index < 8; sum_index = sum_index + 1) begin
        if (b1_mask[sum_index]) begin
            s0 = s0 + 4'd1;
            s1 = s1 + sum_index[6:0] - 7'd3;
            s2 = s2 + (sum_index[6:0] - 7'd3) * (sum_index[6:0] - 7'd3);
        end
    end
end

// B2: numerators of the coefficients, which fit 7 and 6 bits for every mask
wire [55:0] na;
wire [47:0] nb;

genvar layer;
generate
    for (layer = 0; layer < 8; layer = layer + 1) begin : numerator_layer
        localparam [6:0] HEIGHT = layer - 3;

        assign na[7*layer +: 7] = b1_mask[layer] ? s2 - s1 * HEIGHT : 7'd0;
        assign nb[6*layer +: 6] = b1_mask[layer] ? {2'd0, s0} * HEIGHT[5:0] - s1[5:0] : 6'd0;
    end
endgenerate

wire [13:0] reciprocal;

sl_recip_table u_recip_table (
    .mask       (b1_neighbors),
    .reciprocal (reciprocal)
);

// B2 register
reg [4:0]   b2_cell;
reg [7:0]   b2_stamp;
reg [7:0]   b2_z;
reg [1:0]   b2_angle;
reg [6:0]   b2_neighbors;
reg [55:0]  b2_na;
reg [47:0]  b2_nb;
reg [13:0]  b2_reciprocal;
reg [335:0] b2_hits;

always @(posedge clk) begin
    if (rst)
        b2_valid <= 1'b0;
    else if (b2_free)
        b2_valid <= b1_valid;
end

always @(posedge clk) begin
    if (b2_free & b1_valid) begin
        b2_cell <= b1_cell;
        b2_stamp <= b1_stamp;
        b2_z <= b1_z;
        b2_angle <= b1_angle;
        b2_neighbors <= b1_neighbors;
        b2_count <= s0;
        b2_na <= na;
        b2_nb <= nb;
        b2_reciprocal <= reciprocal;
        b2_hits <= b1_hits;
    end
end

// B3: coefficients
wire [103:0] ca;
wire [103:0] cb;

sl_coefficients u_coefficients (
    .na         (b2_na),
    .nb         (b2_nb),
    .reciprocal (b2_reciprocal),
    .ca         (ca),
    .cb         (cb)
);

// B3 register
reg [4:0]   b3_cell;
reg [7:0]   b3_stamp;
reg [7:0]   b3_z;
reg [1:0]   b3_angle;
reg [6:0]   b3_neighbors;
reg [335:0] b3_hits;
reg [103:0] b3_ca;
reg [103:0] b3_cb;

always @(posedge clk) begin
    if (rst)
        b3_valid <= 1'b0;
    else if (b3_free)
        b3_valid <= b2_valid & ~b2_short;
end

always @(posedge clk) begin
    if (b3_free & b2_valid) begin
        b3_cell <= b2_cell;
        b3_stamp <= b2_stamp;
        b3_z <= b2_z;
        b3_angle <= b2_angle;
        b3_neighbors <= b2_neighbors;
        b3_hits <= b2_hits;
        b3_ca <= ca;
        b3_cb <= cb;
    end
end

// Candidate register
always @(posedge clk) begin
    if (rst)
        cr_valid <= 1'b0;
    else if (cr_free)
        cr_valid <= b3_valid;
end

always @(posedge clk) begin
    if (cr_free & b3_valid) begin
        cr_cell <= b3_cell;
        cr_stamp <= b3_stamp;
        cr_z <= b3_z;
        cr_angle <= b3_angle;
        cr_neighbors <= b3_neighbors;
        cr_hits <= b3_hits;
        cr_ca <= b3_ca;
        cr_cb <= b3_cb;
    end
end

// Count candidate drops: centers under MIN_HITS that leave the queue, and B2's
reg     [3:0]  drop_total;
wire    [16:0] drop_sum;
integer        drop_index;

always @(*) begin
    drop_total = {3'd0, b2_short};
    for (drop_index = 0; drop_index < CENTER_DEPTH; drop_index = drop_index + 1)
        drop_total = drop_total + {3'd0, center_short[drop_index]};
end

assign drop_sum = {1'b0, candidate_drops} + {13'd0, drop_total};

always @(posedge clk) begin
    if (rst)
        candidate_drops <= 16'd0;
    else if (drop_sum[16])
        candidate_drops <= 16'hffff;
    else
        candidate_drops <= drop_sum[15:0];
end

endmodule
