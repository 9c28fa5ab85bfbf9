// Pair window table

module sl_near_table #(
    parameter QUEUE_DEPTH = 4
) (
    input  wire                               clk,
    input  wire [QUEUE_DEPTH-1:0]             write_slot,
    input  wire [QUEUE_DEPTH*13-1:0]          entry_tags,
    input  wire [QUEUE_DEPTH-1:0]             write_near,
    input  wire                               write_near_center_write,
    input  wire [QUEUE_DEPTH-1:0]             center_write_slot,
    input  wire [12:0]                        center_write_tag,
    output reg  [QUEUE_DEPTH*QUEUE_DEPTH-1:0] near
);

genvar slot;
genvar center;
generate
    for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : table_slot
        wire entry_near_center_write;

        sl_near_compare u_compare (
            .tag_a (entry_tags[slot*13 +: 13]),
            .tag_b (center_write_tag),
            .near  (entry_near_center_write)
        );

        // Refresh a pair whenever either of its two entries is written
        for (center = 0; center < QUEUE_DEPTH; center = center + 1) begin : table_center
            always @(posedge clk) begin
                if (center_write_slot[center])
                    near[slot*QUEUE_DEPTH + center] <= write_slot[slot] ? write_near_center_write : entry_near_center_write;
                else if (write_slot[slot])
                    near[slot*QUEUE_DEPTH + center] <= write_near[center];
            end
        end
    end
endgenerate

endmodule
