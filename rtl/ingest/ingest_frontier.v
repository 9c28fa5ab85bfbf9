// Delivery frontier

module ingest_frontier (
    input  wire         clk,
    input  wire         rst,
    input  wire [7:0]   now,

    // oldest hit of each link
    input  wire [7:0]   link_valid,
    input  wire [63:0]  link_stamp,

    // output queues and output registers
    input  wire [63:0]  queue_valid,
    input  wire [511:0] queue_stamp,
    input  wire [7:0]   output_valid,
    input  wire [63:0]  output_stamp,

    output reg  [7:0]   frontier
);

    // Oldest of four stamps
    //
    // Stamps are compared by their signed 8-bit difference. The credit flow
    // keeps every hit in the partition for far fewer than 128 cycles, so the
    // held stamps lie within 127 of now and this compare orders them like
    // their ages. Each pair is compared once and a tie goes to the lower
    // index, which leaves at most one winner.
    function [8:0] oldest_of_four;
        input [3:0]  valid;
        input [31:0] stamps;
        reg   [3:0]  beaten;
        reg   [7:0]  difference;
        reg   [7:0]  stamp;
        integer      low;
        integer      high;
        integer      item;
        begin
            beaten = 4'd0;
            for (low = 0; low < 3; low = low + 1) begin
                for (high = low + 1; high < 4; high = high + 1) begin
                    difference = stamps[8*low +: 8] - stamps[8*high +: 8] - 8'd1;
                    if (valid[low] && difference[7])
                        beaten[high] = 1'b1;
                    if (valid[high] && !difference[7])
                        beaten[low] = 1'b1;
                end
            end
            stamp = 8'd0;
            for (item = 0; item < 4; item = item + 1) begin
                if (valid[item] && !beaten[item])
                    stamp = stamp | stamps[8*item +: 8];
            end
            oldest_of_four = {|valid, stamp};
        end
    endfunction

    // Stage 1, a group for each port and its link

    wire [7:0]  group_valid;
    wire [63:0] group_stamp;
    reg  [7:0]  now_last;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_group
            wire [8:0] low_half = oldest_of_four(queue_valid[8*port +: 4], queue_stamp[64*port +: 32]);
            wire [8:0] high_half = oldest_of_four(queue_valid[8*port + 4 +: 4], queue_stamp[64*port + 32 +: 32]);
            wire [8:0] oldest = oldest_of_four(
                {link_valid[port], output_valid[port], high_half[8], low_half[8]},
                {link_stamp[8*port +: 8], output_stamp[8*port +: 8], high_half[7:0], low_half[7:0]});

            reg       valid;
            reg [7:0] stamp;

            always @(posedge clk) begin
                if (rst)
                    valid <= 1'b0;
                else
                    valid <= oldest[8];
            end

            always @(posedge clk) begin
                stamp <= oldest[7:0];
            end

            assign group_valid[port] = valid;
            assign group_stamp[8*port +: 8] = stamp;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            now_last <= 8'd0;
        else
            now_last <= now;
    end

    // Stage 2, all groups

    wire [8:0] low_groups = oldest_of_four(group_valid[3:0], group_stamp[31:0]);
    wire [8:0] high_groups = oldest_of_four(group_valid[7:4], group_stamp[63:32]);
    wire [8:0] oldest = oldest_of_four({2'b00, high_groups[8], low_groups[8]}, {16'd0, high_groups[7:0], low_groups[7:0]});

    // Use the stamp counter when no hit is held
    always @(posedge clk) begin
        if (rst)
            frontier <= 8'd0;
        else
            frontier <= oldest[8] ? oldest[7:0] : now_last;
    end

endmodule
