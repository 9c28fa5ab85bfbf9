// Pair window table

module sl_near_table #(
    parameter QUEUE_DEPTH  = 4,
    parameter CENTER_DEPTH = 5
) (
    input  wire                                clk,
    input  wire [QUEUE_DEPTH-1:0]              write_slot,
    input  wire [QUEUE_DEPTH*13-1:0]           entry_tags,
    input  wire [CENTER_DEPTH-1:0]             write_near,
    input  wire                                write_near_center_write,
    input  wire [CENTER_DEPTH-1:0]             center_write_slot,
    input  wire [12:0]                         center_write_tag,
    output wire [QUEUE_DEPTH-1:0]              center_write_near,
    output reg  [QUEUE_DEPTH*CENTER_DEPTH-1:0] near
);

genvar slot;
genvar center;
generate
    for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : table_slot
        // Compare the entry with the center word on lane 0
        sl_near_compare u_compare (
            .tag_a (entry_tags[slot*13 +: 13]),
            .tag_b (center_write_tag),
            .near  (center_write_near[slot])
        );

        // Refresh a pair whenever either of its two entries is written
        for (center = 0; center < CENTER_DEPTH; center = center + 1) begin : table_center
            always @(posedge clk) begin
                if (center_write_slot[center])
                    near[slot*CENTER_DEPTH + center] <= write_slot[slot] ? write_near_center_write : center_write_near[slot];
                else if (write_slot[slot])
                    near[slot*CENTER_DEPTH + center] <= write_near[center];
            end
        end
    end
endgenerate

endmodule
