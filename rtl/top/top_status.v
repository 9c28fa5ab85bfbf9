// Partition statistics capture

module top_status (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [31:0]  ingest_stat_data,
    input  wire [191:0] sl_stat_data,
    output reg  [31:0]  ingest_stat,
    output reg  [191:0] sl_stat
);

    // Register the counters at the partition edge
    // The reset clears them with the rest of the top, ahead of the partitions' own counters.
    always @(posedge clk)
        if (!rst_n) begin
            ingest_stat <= 32'd0;
            sl_stat <= 192'd0;
        end else begin
            ingest_stat <= ingest_stat_data;
            sl_stat <= sl_stat_data;
        end

endmodule
