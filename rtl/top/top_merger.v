// Segment merger

module top_merger (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   sl_seg_valid,
    input  wire [311:0] sl_seg_data,
    output reg  [3:0]   sl_seg_credit,
    output reg  [1:0]   out_valid,
    output reg  [159:0] out_data,
    input  wire [1:0]   out_taken
);

    reg  [3:0]   queue_ready;
    wire [311:0] queue_head;
    wire [3:0]   queue_pop;

    genvar s;
    genvar o;

    // Receive queues, one for each superlayer
    // No full check: the partition sends only against the four credits of its queue.
    generate
        for (s = 0; s < 4; s = s + 1) begin : receive
            reg  [77:0] entry [0:3];
            reg  [2:0]  write_pointer;
            reg  [2:0]  read_pointer;
            wire        more_than_one;

            // Store the arriving segment
            always @(posedge clk)
                if (sl_seg_valid[s])
                    entry[write_pointer[1:0]] <= sl_seg_data[78*s+77:78*s];

            // Move the pointers
            // The not-empty flag is a register of its own, so the merge choice starts from flops,
            // and the pop, which follows seg_ready, only selects its next value.
            assign more_than_one = write_pointer != read_pointer + 3'd1;

            always @(posedge clk)
                if (!rst_n) begin
                    write_pointer <= 3'd0;
                    read_pointer <= 3'd0;
                    queue_ready[s] <= 1'b0;
                end else begin
                    if (sl_seg_valid[s])
                        write_pointer <= write_pointer + 3'd1;
                    if (queue_pop[s])
                        read_pointer <= read_pointer + 3'd1;
                    queue_ready[s] <= sl_seg_valid[s] | (queue_pop[s] ? more_than_one : queue_ready[s]);
                end

            assign queue_head[78*s+77:78*s] = entry[read_pointer[1:0]];
        end
    endgenerate

    // Output registers, each serving two superlayers
    generate
        for (o = 0; o < 2; o = o + 1) begin : merge
            reg  served_odd;
            wire even_ready;
            wire odd_ready;
            wire load;
            wire take;
            wire pick_odd;
            wire [77:0] pick_data;

            assign even_ready = queue_ready[2*o];
            assign odd_ready = queue_ready[2*o+1];

            // Load when empty or when the held segment leaves
            assign load = ~out_valid[o] | out_taken[o];
            assign take = load & (even_ready | odd_ready);

            // Alternate while both queues hold a segment
            assign pick_odd = (even_ready & odd_ready) ? ~served_odd : odd_ready;
            assign pick_data = pick_odd ? queue_head[78*(2*o+1)+77:78*(2*o+1)] : queue_head[78*(2*o)+77:78*(2*o)];

            assign queue_pop[2*o] = take & ~pick_odd;
            assign queue_pop[2*o+1] = take & pick_odd;

            always @(posedge clk)
                if (!rst_n) begin
                    out_valid[o] <= 1'b0;
                    served_odd <= 1'b1;
                end else begin
                    if (load)
                        out_valid[o] <= take;
                    if (take)
                        served_odd <= pick_odd;
                end

            // Prefix the superlayer number
            // The data loads on load alone, without the queue state, so seg_ready drives only the enable.
            // With no segment to take the valid bit falls, and the loaded word is never seen.
            always @(posedge clk)
                if (load)
                    out_data[80*o+79:80*o] <= {o == 1, pick_odd, pick_data};
        end
    endgenerate

    // Return a credit for every taken entry
    always @(posedge clk)
        if (!rst_n)
            sl_seg_credit <= 4'd0;
        else
            sl_seg_credit <= queue_pop;

endmodule
