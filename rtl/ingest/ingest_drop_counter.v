// Saturating drop counter

module ingest_drop_counter (
    input  wire        clk,
    input  wire        rst,
    input  wire [7:0]  drop,
    output reg  [15:0] count
);

    // Count the drops of the cycle
    reg [3:0] increment;

    always @(*) begin : count_drops
        integer link;
        increment = 4'd0;
        for (link = 0; link < 8; link = link + 1)
            increment = increment + {3'b000, drop[link]};
    end

    // Stop at 65,535
    wire [16:0] sum = {1'b0, count} + {13'd0, increment};

    always @(posedge clk) begin
        if (rst)
            count <= 16'd0;
        else if (|drop)
            count <= sum[16] ? 16'hFFFF : sum[15:0];
    end

endmodule
