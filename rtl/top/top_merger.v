// Segment merger

module top_merger (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   sl_seg_valid,
    input  wire [311:0] sl_seg_data,
    output reg  [3:0]   sl_seg_credit,
    output reg  [1:0]   out_valid,
    output reg  [159:0] out_data,
    input  wire         out_open,
    input  wire [1:0]   out_ready
);

    reg  [3:0]   queue_ready;
    wire [311:0] queue_head;

    // Pops for either value of the output's seg_ready
    // A held segment leaves when the port is open and seg_ready is high, so every register
    // that a pop moves has its next value formed for both values of seg_ready from flops
    // alone, and seg_ready only selects between the two at the register.
    wire [3:0]   pop_if_ready;
    wire [3:0]   pop_if_waiting;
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
            wire        ready;
            wire [2:0]  read_next_if_ready;
            wire [2:0]  read_next_if_waiting;
            wire        ready_next_if_ready;
            wire        ready_next_if_waiting;

            // Store the arriving segment
            always @(posedge clk)
                if (sl_seg_valid[s])
                    entry[write_pointer[1:0]] <= sl_seg_data[78*s+77:78*s];

            // Move the pointers
            // The not-empty flag is a register of its own, so the merge choice starts from flops.
            assign more_than_one = write_pointer != read_pointer + 3'd1;
            assign ready = out_ready[s / 2];
            assign read_next_if_ready = pop_if_ready[s] ? read_pointer + 3'd1 : read_pointer;
            assign read_next_if_waiting = pop_if_waiting[s] ? read_pointer + 3'd1 : read_pointer;
            assign ready_next_if_ready = sl_seg_valid[s] | (pop_if_ready[s] ? more_than_one : queue_ready[s]);
            assign ready_next_if_waiting = sl_seg_valid[s] | (pop_if_waiting[s] ? more_than_one : queue_ready[s]);

            always @(posedge clk)
                if (!rst_n) begin
                    write_pointer <= 3'd0;
                    read_pointer <= 3'd0;
                    queue_ready[s] <= 1'b0;
                end else begin
                    if (sl_seg_valid[s])
                        write_pointer <= write_pointer + 3'd1;
                    read_pointer <= ready ? read_next_if_ready : read_next_if_waiting;
                    queue_ready[s] <= ready ? ready_next_if_ready : ready_next_if_waiting;
                end

            assign queue_head[78*s+77:78*s] = entry[read_pointer[1:0]];
            assign queue_pop[s] = ready ? pop_if_ready[s] : pop_if_waiting[s];
        end
    endgenerate

    // Output registers, each serving two superlayers
    generate
        for (o = 0; o < 2; o = o + 1) begin : merge
            reg  served_odd;
            wire even_ready;
            wire odd_ready;
            wire load_if_ready;
            wire load_if_waiting;
            wire any_ready;
            wire pick_odd;
            wire load;
            wire [77:0] pick_data;

            assign even_ready = queue_ready[2*o];
            assign odd_ready = queue_ready[2*o+1];
            assign any_ready = even_ready | odd_ready;

            // Load when empty or when the held segment leaves
            // The segment leaves on seg_ready while the port is open.
            assign load_if_ready = ~out_valid[o] | out_open;
            assign load_if_waiting = ~out_valid[o];
            assign load = out_ready[o] ? load_if_ready : load_if_waiting;

            // Alternate while both queues hold a segment
            assign pick_odd = (even_ready & odd_ready) ? ~served_odd : odd_ready;
            assign pick_data = pick_odd ? queue_head[78*(2*o+1)+77:78*(2*o+1)] : queue_head[78*(2*o)+77:78*(2*o)];

            assign pop_if_ready[2*o] = load_if_ready & any_ready & ~pick_odd;
            assign pop_if_ready[2*o+1] = load_if_ready & any_ready & pick_odd;
            assign pop_if_waiting[2*o] = load_if_waiting & any_ready & ~pick_odd;
            assign pop_if_waiting[2*o+1] = load_if_waiting & any_ready & pick_odd;

            always @(posedge clk)
                if (!rst_n) begin
                    out_valid[o] <= 1'b0;
                    served_odd <= 1'b1;
                end else begin
                    out_valid[o] <= out_ready[o] ? (load_if_ready ? any_ready : out_valid[o])
                                                 : (load_if_waiting ? any_ready : out_valid[o]);
                    served_odd <= out_ready[o] ? ((load_if_ready & any_ready) ? pick_odd : served_odd)
                                               : ((load_if_waiting & any_ready) ? pick_odd : served_odd);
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
