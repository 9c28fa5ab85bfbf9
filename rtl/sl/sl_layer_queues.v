// Layer queues

module sl_layer_queues #(
    parameter QUEUE_DEPTH  = 4,
    parameter CENTER_DEPTH = 5
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire [1:0]                qw_valid,
    input  wire [133:0]              qw_data,
    input  wire [7:0]                frontier,
    input  wire [CENTER_DEPTH-1:0]   center_take,
    input  wire [CENTER_DEPTH-1:0]   center_clear,
    input  wire [CENTER_DEPTH-1:0]   center_due,
    input  wire [CENTER_DEPTH-1:0]   center_select,
    output wire [CENTER_DEPTH-1:0]   center_valid,
    output wire [CENTER_DEPTH*8-1:0] center_stamps,
    output wire [CENTER_DEPTH*3-1:0] center_partners,
    output wire [6:0]                taken_neighbors,
    output wire [335:0]              taken_hits,
    output wire [22:0]               taken_center,
    output reg  [15:0]               queue_drops,
    output reg  [15:0]               retired_hits
);

localparam CENTER = 3;
localparam CENTER_WIDTH = 65;
localparam OTHER_WIDTH = 55;

// A center leaves by its take. Its retire age only keeps every stamp
// difference inside 8 bits while the segment output stalls the builder.
localparam CENTER_RETIRE_AGE = 64;

// Other layers are aged from the frontier. A hit stays while a queued center
// lies near it, so it leaves once no center can take it.
localparam OTHER_RETIRE_AGE = 3;

wire [8*QUEUE_DEPTH-1:0]  retire;
wire [CENTER_DEPTH-1:0]   center_retire;
wire [7:0]                drop;
wire [25:0]               lane_tag;
wire [CENTER_DEPTH-1:0]   center_write_slot;
wire [2*CENTER_DEPTH-1:0] lane_near_center;
wire                      lane1_near_lane0;

assign lane_tag[12:0] = qw_data[52 +: 13];
assign lane_tag[25:13] = qw_data[67 + 52 +: 13];

wire center_write;

assign center_write = qw_valid[0] & (qw_data[65 +: 2] == CENTER[1:0]);

// Partners of each queued center, and of the center word on lane 0
// found[layer*CENTER_DEPTH + center]: a valid entry of the layer lies near the center.
// write_found[layer]: a valid entry of the layer lies near the center word.
wire [8*CENTER_DEPTH-1:0] found;
wire [7:0]                write_found;
wire                      center_write_partner;
wire [CENTER_DEPTH-1:0]   center_bare;

assign found[CENTER*CENTER_DEPTH +: CENTER_DEPTH] = {CENTER_DEPTH{1'b0}};
assign write_found[CENTER] = 1'b0;

// The lane 1 word is of layers 4 to 7, a partner of every center
assign center_write_partner = (|write_found) | (qw_valid[1] & lane1_near_lane0);

genvar center;
generate
    for (center = 0; center < CENTER_DEPTH; center = center + 1) begin : center_count
        wire [6:0] layers_found;

        assign layers_found = {found[7*CENTER_DEPTH + center], found[6*CENTER_DEPTH + center],
                               found[5*CENTER_DEPTH + center], found[4*CENTER_DEPTH + center],
                               found[2*CENTER_DEPTH + center], found[1*CENTER_DEPTH + center],
                               found[center]};
        assign center_partners[center*3 +: 3] = {2'd0, layers_found[0]} + {2'd0, layers_found[1]}
                                              + {2'd0, layers_found[2]} + {2'd0, layers_found[3]}
                                              + {2'd0, layers_found[4]} + {2'd0, layers_found[5]}
                                              + {2'd0, layers_found[6]};
        assign center_bare[center] = center_valid[center] & ~(|layers_found);
    end
endgenerate

// Center queue
// It holds CENTER_DEPTH entries. A center word that finds it full replaces
// the lowest center with no partner, if the word has a partner itself.
wire [CENTER_DEPTH*CENTER_WIDTH-1:0] center_entries;

sl_layer_queue #(
    .QUEUE_DEPTH (CENTER_DEPTH),
    .ENTRY_WIDTH (CENTER_WIDTH),
    .RETIRE_AGE  (CENTER_RETIRE_AGE)
) u_center_queue (
    .clk         (clk),
    .rst         (rst),
    .frontier    (frontier),
    .write_valid (center_write),
    .write_entry (qw_data[64:0]),
    .take        (center_take | center_clear),
    .keep        ({CENTER_DEPTH{1'b0}}),
    .replaceable (center_bare & {CENTER_DEPTH{center_write_partner}}),
    .entry_valid (center_valid),
    .entries     (center_entries),
    .write_slot  (center_write_slot),
    .retire      (center_retire),
    .drop        (drop[CENTER])
);

assign retire[CENTER*QUEUE_DEPTH +: QUEUE_DEPTH] = {QUEUE_DEPTH{1'b0}};

reg [22:0] center_fields;
reg [41:0] center_hit;

integer center_index;

always @(*) begin
    center_fields = 23'd0;
    center_hit = 42'd0;
    for (center_index = 0; center_index < CENTER_DEPTH; center_index = center_index + 1) begin
        if (center_take[center_index]) begin
            center_fields = center_fields | center_entries[center_index*CENTER_WIDTH + 42 +: 23];
            center_hit = center_hit | center_entries[center_index*CENTER_WIDTH +: 42];
        end
    end
end

assign taken_center = center_fields;
assign taken_hits[CENTER*42 +: 42] = center_hit;

// Compare each lane word with the centers it may join
genvar lane;
generate
    for (center = 0; center < CENTER_DEPTH; center = center + 1) begin : center_slot
        assign center_stamps[center*8 +: 8] = center_entries[center*CENTER_WIDTH + 57 +: 8];

        for (lane = 0; lane < 2; lane = lane + 1) begin : lane_compare
            sl_near_compare u_compare (
                .tag_a (lane_tag[lane*13 +: 13]),
                .tag_b (center_entries[center*CENTER_WIDTH + 52 +: 13]),
                .near  (lane_near_center[lane*CENTER_DEPTH + center])
            );
        end
    end
endgenerate

sl_near_compare u_lane_compare (
    .tag_a (lane_tag[25:13]),
    .tag_b (lane_tag[12:0]),
    .near  (lane1_near_lane0)
);

// A center still needs its partners while it is not due, and while it is
// the center that B1 selects in the cycle, taken or not.
wire [CENTER_DEPTH-1:0] center_needed;

assign center_needed = (center_valid & ~center_due) | center_select;

// Other layers
genvar layer;
genvar slot;
generate
    for (layer = 0; layer < 8; layer = layer + 1) begin : queue_layer
        if (layer != CENTER) begin : other
            localparam integer LANE = layer / 4;
            localparam integer LANE_LAYER = layer % 4;

            wire                                write_valid;
            wire [QUEUE_DEPTH*OTHER_WIDTH-1:0]  entries;
            wire [QUEUE_DEPTH-1:0]              valid;
            wire [QUEUE_DEPTH-1:0]              write_slot;
            wire [QUEUE_DEPTH*13-1:0]           tags;
            wire [QUEUE_DEPTH*CENTER_DEPTH-1:0] near;
            wire [QUEUE_DEPTH*CENTER_DEPTH-1:0] firsts;
            wire [CENTER_DEPTH-1:0]             founds;
            wire [QUEUE_DEPTH-1:0]              center_write_near;
            wire [QUEUE_DEPTH-1:0]              sought;
            wire [QUEUE_DEPTH-1:0]              needed;
            wire [QUEUE_DEPTH-1:0]              unsought;
            wire [QUEUE_DEPTH-1:0]              take;
            reg  [QUEUE_DEPTH-1:0]              take_any;
            reg                                 found_any;
            reg  [41:0]                         hit;
            integer                             pick_index;
            integer                             hit_index;

            assign write_valid = qw_valid[LANE] & (qw_data[67*LANE + 65 +: 2] == LANE_LAYER[1:0]);

            sl_layer_queue #(
                .QUEUE_DEPTH (QUEUE_DEPTH),
                .ENTRY_WIDTH (OTHER_WIDTH),
                .RETIRE_AGE  (OTHER_RETIRE_AGE)
            ) u_queue (
                .clk         (clk),
                .rst         (rst),
                .frontier    (frontier),
                .write_valid (write_valid),
                .write_entry ({lane_tag[LANE*13 +: 13], qw_data[67*LANE +: 42]}),
                .take        (take),
                .keep        (sought),
                .replaceable ((|unsought) ? unsought : valid & ~needed),
                .entry_valid (valid),
                .entries     (entries),
                .write_slot  (write_slot),
                .retire      (retire[layer*QUEUE_DEPTH +: QUEUE_DEPTH]),
                .drop        (drop[layer])
            );

            // An entry is sought while a queued center lies near it: it is not retired, and
            // a write to the full queue replaces the lowest entry that is not sought, else the
            // lowest entry that no center needs.
            for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : tag_slot
                assign tags[slot*13 +: 13] = entries[slot*OTHER_WIDTH + 42 +: 13];
                assign sought[slot] = |(center_valid & near[slot*CENTER_DEPTH +: CENTER_DEPTH]);
                assign needed[slot] = |(center_needed & near[slot*CENTER_DEPTH +: CENTER_DEPTH]);
            end

            assign unsought = valid & ~sought;

            // Keep, for every entry, whether it lies in the window of each center slot.
            // The table is refreshed at every write, so B1 needs one AND-OR after it picks the center.
            // A lane 1 word written at the same edge as a new center is compared with that center's word.
            sl_near_table #(
                .QUEUE_DEPTH  (QUEUE_DEPTH),
                .CENTER_DEPTH (CENTER_DEPTH)
            ) u_near_table (
                .clk                     (clk),
                .write_slot              (write_slot),
                .entry_tags              (tags),
                .write_near              (lane_near_center[LANE*CENTER_DEPTH +: CENTER_DEPTH]),
                .write_near_center_write ((LANE == 1) & lane1_near_lane0),
                .center_write_slot       (center_write_slot),
                .center_write_tag        (lane_tag[12:0]),
                .center_write_near       (center_write_near),
                .near                    (near)
            );

            assign write_found[layer] = |(valid & center_write_near);

            // Find the lowest matching slot for every possible center
            for (center = 0; center < CENTER_DEPTH; center = center + 1) begin : center_match
                wire [QUEUE_DEPTH-1:0] match;
                wire [QUEUE_DEPTH:0]   lower_match;
                wire [QUEUE_DEPTH-1:0] first;

                assign lower_match[0] = 1'b0;

                for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : match_slot
                    assign match[slot] = valid[slot] & near[slot*CENTER_DEPTH + center];
                    assign lower_match[slot + 1] = lower_match[slot] | match[slot];
                    assign first[slot] = match[slot] & ~lower_match[slot];
                end

                assign firsts[center*QUEUE_DEPTH +: QUEUE_DEPTH] = first;
                assign founds[center] = lower_match[QUEUE_DEPTH];
            end

            assign found[layer*CENTER_DEPTH +: CENTER_DEPTH] = founds;

            // Take the match of the chosen center
            always @(*) begin
                take_any = {QUEUE_DEPTH{1'b0}};
                found_any = 1'b0;
                for (pick_index = 0; pick_index < CENTER_DEPTH; pick_index = pick_index + 1) begin
                    if (center_take[pick_index]) begin
                        take_any = take_any | firsts[pick_index*QUEUE_DEPTH +: QUEUE_DEPTH];
                        found_any = found_any | founds[pick_index];
                    end
                end
            end

            assign take = take_any;

            always @(*) begin
                hit = 42'd0;
                for (hit_index = 0; hit_index < QUEUE_DEPTH; hit_index = hit_index + 1) begin
                    if (take[hit_index])
                        hit = hit | entries[hit_index*OTHER_WIDTH +: 42];
                end
            end

            assign taken_neighbors[layer - (layer > CENTER)] = found_any;
            assign taken_hits[layer*42 +: 42] = hit;
        end
    end
endgenerate

// Count queue drops, at most one per lane
wire [1:0]  drop_total;
wire [16:0] drop_sum;

assign drop_total = {1'b0, |drop[3:0]} + {1'b0, |drop[7:4]};
assign drop_sum = {1'b0, queue_drops} + {15'd0, drop_total};

always @(posedge clk) begin
    if (rst)
        queue_drops <= 16'd0;
    else if (drop_sum[16])
        queue_drops <= 16'hffff;
    else
        queue_drops <= drop_sum[15:0];
end

// Count retired hits
reg     [5:0]  retire_total;
wire    [16:0] retire_sum;
integer        retire_index;

always @(*) begin
    retire_total = 6'd0;
    for (retire_index = 0; retire_index < 8*QUEUE_DEPTH; retire_index = retire_index + 1)
        retire_total = retire_total + {5'd0, retire[retire_index]};
    for (retire_index = 0; retire_index < CENTER_DEPTH; retire_index = retire_index + 1)
        retire_total = retire_total + {5'd0, center_retire[retire_index]};
end

assign retire_sum = {1'b0, retired_hits} + {11'd0, retire_total};

always @(posedge clk) begin
    if (rst)
        retired_hits <= 16'd0;
    else if (retire_sum[16])
        retired_hits <= 16'hffff;
    else
        retired_hits <= retire_sum[15:0];
end

endmodule
