// Crossbar output port

module ingest_port #(
    parameter integer PORT = 0
) (
    input  wire         clk,
    input  wire         rst,

    // link buffer heads
    input  wire [63:0]  head_request,
    input  wire [295:0] head_hit,
    output wire [7:0]   grant,

    // superlayer lane
    input  wire         hit_credit,
    output reg          hit_valid,
    output reg  [36:0]  hit_data,

    // queue stamps for the frontier
    output wire [7:0]   queue_valid,
    output wire [63:0]  queue_stamp
);

    // Requests

    reg [7:0] request;
    reg [1:0] request_count;

    always @(*) begin : count_requests
        integer link;
        request_count = 2'd0;
        for (link = 0; link < 8; link = link + 1) begin
            request[link] = head_request[8*link + PORT];
            if (request[link] && request_count != 2'd2)
                request_count = request_count + 2'd1;
        end
    end

    // Round-robin grants
    //
    // The scan runs from the pointer to link 7 and then from link 0, so the
    // requests are laid out in scan order over 16 positions and the two
    // lowest set positions are taken.
    reg  [2:0] pointer;
    reg  [3:0] occupancy;

    wire [7:0]  from_pointer = 8'hFF << pointer;
    wire [15:0] scan = {request & ~from_pointer, request & from_pointer};
    wire [15:0] scan_first = scan & (~scan + 16'd1);
    wire [15:0] scan_rest = scan & ~scan_first;
    wire [15:0] scan_second = scan_rest & (~scan_rest + 16'd1);

    wire [7:0] first = scan_first[7:0] | scan_first[15:8];
    wire [7:0] second = scan_second[7:0] | scan_second[15:8];

    // Limit the grants to the free entries at the start of the cycle
    //
    // The number of grants follows from the requests alone, ahead of the
    // scan that picks the links.
    wire room_one = occupancy < 4'd8;
    wire room_two = occupancy < 4'd7;
    wire take_first = room_one && request_count != 2'd0;
    wire take_second = room_two && request_count == 2'd2;

    assign grant = (take_first ? first : 8'd0) | (take_second ? second : 8'd0);

    // Move the pointer to one past the last grant
    reg [2:0] first_index;
    reg [2:0] second_index;

    always @(*) begin : encode_grants
        integer link;
        first_index = 3'd0;
        second_index = 3'd0;
        for (link = 0; link < 8; link = link + 1) begin
            if (first[link])
                first_index = link[2:0];
            if (second[link])
                second_index = link[2:0];
        end
    end

    always @(posedge clk) begin
        if (rst)
            pointer <= 3'd0;
        else if (take_second)
            pointer <= second_index + 3'd1;
        else if (take_first)
            pointer <= first_index + 3'd1;
    end

    // Select the granted hits
    reg [36:0] first_hit;
    reg [36:0] second_hit;

    always @(*) begin : select_hits
        integer link;
        first_hit = 37'd0;
        second_hit = 37'd0;
        for (link = 0; link < 8; link = link + 1) begin
            first_hit = first_hit | ({37{first[link]}} & head_hit[37*link +: 37]);
            second_hit = second_hit | ({37{second[link]}} & head_hit[37*link +: 37]);
        end
    end

    // Output queue

    wire [295:0] queue;
    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;
    reg  [3:0]   credit;
    reg          credit_return;

    wire [2:0] second_pointer = write_pointer + 3'd1;
    wire [1:0] written = {1'b0, take_first} + {1'b0, take_second};
    wire       send = occupancy != 4'd0 && credit != 4'd0;

    // Steer the two hits to the even and odd entries
    wire [36:0] even_hit = write_pointer[0] ? second_hit : first_hit;
    wire [36:0] odd_hit = write_pointer[0] ? first_hit : second_hit;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_queue
            localparam [2:0] INDEX = slot;

            reg [36:0] entry;

            wire write = (take_first && write_pointer == INDEX) || (take_second && second_pointer == INDEX);

            always @(posedge clk) begin
                if (write)
                    entry <= INDEX[0] ? odd_hit : even_hit;
            end

            assign queue[37*slot +: 37] = entry;

            // Keep a valid bit for each entry, for the frontier
            reg valid;

            always @(posedge clk) begin
                if (rst)
                    valid <= 1'b0;
                else if (write)
                    valid <= 1'b1;
                else if (send && read_pointer == INDEX)
                    valid <= 1'b0;
            end

            assign queue_valid[slot] = valid;
            assign queue_stamp[8*slot +: 8] = entry[36:29];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            occupancy <= 4'd0;
        end else begin
            write_pointer <= write_pointer + {1'b0, written};
            read_pointer <= read_pointer + {2'b00, send};
            occupancy <= occupancy + {2'b00, written} - {3'b000, send};
        end
    end

    // Output register and credits

    always @(posedge clk) begin
        if (rst)
            hit_valid <= 1'b0;
        else
            hit_valid <= send;
    end

    always @(posedge clk) begin
        if (send)
            hit_data <= queue[37*read_pointer +: 37];
    end

    always @(posedge clk) begin
        if (rst) begin
            credit_return <= 1'b0;
            credit <= 4'd8;
        end else begin
            credit_return <= hit_credit;
            credit <= credit + {3'b000, credit_return} - {3'b000, send};
        end
    end

endmodule
