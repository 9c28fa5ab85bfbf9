// Delivery frontier

module ingest_frontier (
    input  wire         clk,
    input  wire         rst,
    input  wire [7:0]   now,

    // oldest hit of each superlayer on each link
    input  wire [31:0]  link_valid,
    input  wire [255:0] link_stamp,

    // output queues and output registers
    input  wire [63:0]  queue_valid,
    input  wire [511:0] queue_stamp,
    input  wire [7:0]   output_valid,
    input  wire [63:0]  output_stamp,

    // superlayer k in bits 8k+7:8k
    output wire [31:0]  frontier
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

    // Stage 1, a group for each port

    wire [7:0]  group_valid;
    wire [63:0] group_stamp;
    reg  [7:0]  now_last;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_group
            wire [8:0] low_half = oldest_of_four(queue_valid[8*port +: 4], queue_stamp[64*port +: 32]);
            wire [8:0] high_half = oldest_of_four(queue_valid[8*port + 4 +: 4], queue_stamp[64*port + 32 +: 32]);
            wire [8:0] oldest = oldest_of_four(
                {1'b0, output_valid[port], high_half[8], low_half[8]},
                {8'd0, output_stamp[8*port +: 8], high_half[7:0], low_half[7:0]});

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

    // Stage 1, links 0 to 3 and 4 to 7 of each superlayer
    //
    // Link l gives superlayer k in bit 4l+k of link_valid and bits 32l+8k+7:32l+8k of
    // link_stamp. These paths start after the selection in the link, so they
    // get one compare level here and the second in stage 2.

    genvar sl;
    genvar half;
    generate
        for (sl = 0; sl < 4; sl = sl + 1) begin : g_superlayer
            wire [1:0]  links_valid;
            wire [15:0] links_stamp;

            for (half = 0; half < 2; half = half + 1) begin : g_links
                wire [8:0] oldest = oldest_of_four(
                    {link_valid[16*half + 12 + sl], link_valid[16*half + 8 + sl], link_valid[16*half + 4 + sl], link_valid[16*half + sl]},
                    {link_stamp[128*half + 96 + 8*sl +: 8], link_stamp[128*half + 64 + 8*sl +: 8],
                     link_stamp[128*half + 32 + 8*sl +: 8], link_stamp[128*half + 8*sl +: 8]});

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

                assign links_valid[half] = valid;
                assign links_stamp[8*half +: 8] = stamp;
            end

            // Stage 2, both ports and both link halves of the superlayer
            wire [8:0] oldest = oldest_of_four(
                {group_valid[2*sl + 1], group_valid[2*sl], links_valid},
                {group_stamp[16*sl + 8 +: 8], group_stamp[16*sl +: 8], links_stamp});

            reg [7:0] stamp;

            // Use the stamp counter when no hit of the superlayer is held
            always @(posedge clk) begin
                if (rst)
                    stamp <= 8'd0;
                else
                    stamp <= oldest[8] ? oldest[7:0] : now_last;
            end

            assign frontier[8*sl +: 8] = stamp;
        end
    endgenerate

endmodule
