// Reset synchronizer

module willet_reset_sync (
    input  wire clk,
    input  wire arst_n,
    output wire rst_n
);

    reg stage1;
    reg stage2;

    // Clear at once, release on the second clock edge
    always @(posedge clk or negedge arst_n)
        if (!arst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end

    assign rst_n = stage2;

endmodule
