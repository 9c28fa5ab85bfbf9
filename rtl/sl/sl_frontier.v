// Superlayer hit frontier

module sl_frontier (
    input  wire         clk,
    input  wire         rst,
    input  wire [7:0]   ingest_frontier,
    input  wire [31:0]  stamp_valid,
    input  wire [255:0] stamps,
    output reg  [7:0]   frontier
);

    // Take every stamp as its signed distance from the ingest frontier
    // An empty register gives 0, the distance of the ingest frontier itself.
    wire [255:0] distance;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : gen_distance
            assign distance[8*i+7:8*i] = stamp_valid[i] ? stamps[8*i+7:8*i] - ingest_frontier : 8'd0;
        end
    endgenerate

    // Find the oldest of each group of eight
    wire [127:0] level1;
    wire [63:0]  level2;
    wire [31:0]  level3;

    generate
        for (i = 0; i < 16; i = i + 1) begin : gen_level1
            assign level1[8*i+7:8*i] = older(distance[16*i+7:16*i], distance[16*i+15:16*i+8]);
        end
        for (i = 0; i < 8; i = i + 1) begin : gen_level2
            assign level2[8*i+7:8*i] = older(level1[16*i+7:16*i], level1[16*i+15:16*i+8]);
        end
        for (i = 0; i < 4; i = i + 1) begin : gen_level3
            assign level3[8*i+7:8*i] = older(level2[16*i+7:16*i], level2[16*i+15:16*i+8]);
        end
    endgenerate

    // Register the partial minima and the ingest frontier
    reg  [31:0] partial;
    reg  [7:0]  base;

    always @(posedge clk)
        if (rst) begin
            partial <= 32'd0;
            base <= 8'd0;
        end else begin
            partial <= level3;
            base <= ingest_frontier;
        end

    // Finish the minimum, keep the ingest frontier when nothing is older
    wire [7:0] level4_low;
    wire [7:0] level4_high;
    wire [7:0] oldest;
    wire [7:0] step;

    assign level4_low = older(partial[7:0], partial[15:8]);
    assign level4_high = older(partial[23:16], partial[31:24]);
    assign oldest = older(level4_low, level4_high);
    assign step = oldest[7] ? oldest : 8'd0;

    always @(posedge clk)
        if (rst)
            frontier <= 8'd0;
        else
            frontier <= base + step;

    // Pick the older of two signed distances
    function [7:0] older;
        input [7:0] first;
        input [7:0] second;
        begin
            older = ($signed(first) < $signed(second)) ? first : second;
        end
    endfunction

endmodule
