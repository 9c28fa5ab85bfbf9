// Ingest link pipeline

module ingest_link (
    input  wire        clk,
    input  wire        rst,

    // link port
    input  wire        link_valid,
    input  wire [31:0] link_data,
    output reg         link_ready,

    // inputs common to all links
    input  wire [7:0]  now,
    input  wire [11:0] evt_current,
    input  wire [11:0] win_lo,
    input  wire [11:0] win_hi,

    // mask read, four bits selected in the capture cycle
    output wire [7:0]  mask_index,
    input  wire [3:0]  mask_bits,

    // drops
    output wire        window_drop,
    output wire        mask_drop,

    // link buffer head, with a request bit for each port
    output reg  [7:0]  head_request,
    output wire [36:0] head_hit,
    input  wire        head_grant,

    // oldest hit of each superlayer held by the link
    output wire [3:0]  oldest_valid,
    output wire [31:0] oldest_stamp
);

    // Offer tracking

    wire transfer = link_valid & link_ready;

    reg        held;
    reg        held_last;
    reg [11:0] held_time;

    // Hold the event time of an offer that was not taken. In a cycle,
    // offer_time is the event time of the offer made in the cycle before.
    wire [11:0] offer_time = held_last ? held_time : evt_current;

    always @(posedge clk) begin
        if (rst) begin
            held <= 1'b0;
            held_last <= 1'b0;
        end else begin
            held <= link_valid & ~link_ready;
            held_last <= held;
        end
    end

    always @(posedge clk) begin
        if (held)
            held_time <= offer_time;
    end

    // Capture register

    reg        capture_valid;
    reg [31:0] capture_word;
    reg [7:0]  capture_stamp;

    always @(posedge clk) begin
        if (rst)
            capture_valid <= 1'b0;
        else
            capture_valid <= transfer;
    end

    always @(posedge clk) begin
        if (transfer) begin
            capture_word <= link_data;
            capture_stamp <= now;
        end
    end

    wire [1:0]  capture_sl    = capture_word[31:30];
    wire [2:0]  capture_layer = capture_word[29:27];
    wire [4:0]  capture_cell  = capture_word[26:22];
    wire [11:0] capture_drift = capture_word[21:10];
    wire [7:0]  capture_z     = capture_word[9:2];
    wire [1:0]  capture_angle = capture_word[1:0];

    assign mask_index = {capture_sl, capture_layer, capture_cell[4:2]};

    // Subtract the event time and check the window
    wire [12:0] drift_time = {1'b0, capture_drift} - {1'b0, offer_time};
    wire        in_window  = ~drift_time[12] & (drift_time[11:0] >= win_lo) & (drift_time[11:0] <= win_hi);

    // Subtract register

    reg        subtract_valid;
    reg [36:0] subtract_hit;
    reg [2:0]  subtract_port;
    reg        subtract_in_window;
    reg [3:0]  subtract_mask_bits;

    always @(posedge clk) begin
        if (rst)
            subtract_valid <= 1'b0;
        else
            subtract_valid <= capture_valid;
    end

    always @(posedge clk) begin
        if (capture_valid) begin
            subtract_hit <= {capture_stamp, capture_layer[1:0], capture_cell, drift_time[11:0], capture_z, capture_angle};
            subtract_port <= {capture_sl, capture_layer[2]};
            subtract_in_window <= in_window;
            subtract_mask_bits <= mask_bits;
        end
    end

    // Finish the mask read and drop
    wire subtract_masked = subtract_mask_bits[subtract_hit[23:22]];
    wire keep = subtract_valid & subtract_in_window & ~subtract_masked;

    assign window_drop = subtract_valid & ~subtract_in_window;
    assign mask_drop = subtract_valid & subtract_in_window & subtract_masked;

    // Link buffer

    wire [159:0] buffer;
    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    reg  [2:0]   buffer_count;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_buffer
            localparam [1:0] INDEX = slot;

            reg [39:0] entry;

            always @(posedge clk) begin
                if (keep && write_pointer == INDEX)
                    entry <= {subtract_port, subtract_hit};
            end

            assign buffer[40*slot +: 40] = entry;
        end
    endgenerate

    // Count both ways and let the late grant choose
    wire [2:0] count_stay = buffer_count + {2'b00, keep};
    wire [2:0] count_move = count_stay - 3'd1;
    wire [2:0] buffer_count_next = head_grant ? count_move : count_stay;

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            write_pointer <= write_pointer + {1'b0, keep};
            read_pointer <= read_pointer + {1'b0, head_grant};
            buffer_count <= buffer_count_next;
        end
    end

    wire [1:0]  second_pointer = read_pointer + 2'd1;
    wire [39:0] head_entry = buffer[40*read_pointer +: 40];
    wire [2:0]  second_port = buffer[40*second_pointer + 37 +: 3];
    wire        head_valid = buffer_count != 3'd0;

    assign head_hit = head_entry[36:0];

    // Register the port requests of the next head
    //
    // The crossbar starts from these flops instead of the head's port
    // field, which would add the buffer read to its path.
    wire [2:0] stay_port = head_valid ? head_entry[39:37] : subtract_port;
    wire       stay_valid = head_valid | keep;
    wire [2:0] move_port = buffer_count == 3'd1 ? subtract_port : second_port;
    wire       move_valid = buffer_count > 3'd1 | keep;
    wire [7:0] stay_request = stay_valid ? 8'd1 << stay_port : 8'd0;
    wire [7:0] move_request = move_valid ? 8'd1 << move_port : 8'd0;

    always @(posedge clk) begin
        if (rst)
            head_request <= 8'd0;
        else
            head_request <= head_grant ? move_request : stay_request;
    end

    // Ready for the next cycle
    //
    // Count everything but this cycle's transfer first, so that the late
    // link_valid input only selects between two precomputed compares.
    wire [2:0] occupied_stay = {2'b00, capture_valid} + count_stay;
    wire [2:0] occupied_move = {2'b00, capture_valid} + count_move;
    wire       room_after_transfer = head_grant ? occupied_move < 3'd3 : occupied_stay < 3'd3;
    wire       room_without_transfer = head_grant ? occupied_move < 3'd4 : occupied_stay < 3'd4;

    always @(posedge clk) begin
        if (rst)
            link_ready <= 1'b0;
        else
            link_ready <= transfer ? room_after_transfer : room_without_transfer;
    end

    // Oldest hit of each superlayer
    //
    // Stamps rise along the link, so a superlayer's oldest hit is its buffer
    // entry nearest the head, else its hit in the subtract register, else
    // its hit in the capture register. The entries are ranked in place by
    // their distance from the read pointer, so that the pointer only gates
    // the matches and never steers the stamps.

    wire [7:0]  distance;
    wire [3:0]  present;
    wire [15:0] superlayer_match;

    genvar entry_slot;
    generate
        for (entry_slot = 0; entry_slot < 4; entry_slot = entry_slot + 1) begin : g_rank
            localparam [1:0] SLOT = entry_slot;

            assign distance[2*entry_slot +: 2] = SLOT - read_pointer;
            assign present[entry_slot] = buffer_count > {1'b0, distance[2*entry_slot +: 2]};
            assign superlayer_match[4*entry_slot +: 4] = present[entry_slot] ? 4'd1 << buffer[40*entry_slot + 38 +: 2] : 4'd0;
        end
    endgenerate

    genvar sl;
    genvar position;
    generate
        for (sl = 0; sl < 4; sl = sl + 1) begin : g_oldest
            localparam [1:0] SL = sl;

            wire [3:0] match = {superlayer_match[12 + sl], superlayer_match[8 + sl], superlayer_match[4 + sl], superlayer_match[sl]};
            wire [3:0] first;
            wire [7:0] buffer_stamp;
            wire       in_subtract = subtract_valid && subtract_port[2:1] == SL;
            wire       in_capture = capture_valid && capture_sl == SL;

            // Keep a match only when no match lies between the head and it
            for (position = 0; position < 4; position = position + 1) begin : g_first
                wire [1:0] ahead = distance[2*position +: 2];
                wire       blocked = (ahead != 2'd0 && match[(position + 3) % 4])
                                   || (ahead[1] && match[(position + 2) % 4])
                                   || (ahead == 2'd3 && match[(position + 1) % 4]);

                assign first[position] = match[position] & ~blocked;
            end

            assign buffer_stamp = ({8{first[0]}} & buffer[29 +: 8])
                                | ({8{first[1]}} & buffer[40 + 29 +: 8])
                                | ({8{first[2]}} & buffer[80 + 29 +: 8])
                                | ({8{first[3]}} & buffer[120 + 29 +: 8]);

            assign oldest_valid[sl] = |match | in_subtract | in_capture;
            assign oldest_stamp[8*sl +: 8] = |match ? buffer_stamp : (in_subtract ? subtract_hit[36:29] : capture_stamp);
        end
    endgenerate

endmodule
