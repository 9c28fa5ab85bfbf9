// Exit buffer and segment channel

module sl_exit_buffer #(
    parameter DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        exit_valid,
    input  wire [77:0] exit_segment,
    output wire        segment_sent,
    output reg         seg_valid,
    output reg  [77:0] seg_data,
    input  wire        seg_credit
);

localparam integer LAST = DEPTH - 1;

reg     [77:0] buffer [0:DEPTH-1];
reg     [77:0] head_segment;
reg     [2:0]  head;
reg     [2:0]  tail;
reg     [3:0]  count;
reg     [2:0]  seg_credits;
integer        read_index;

assign segment_sent = (count != 4'd0) & (seg_credits != 3'd0);

// Write at the tail
always @(posedge clk) begin
    if (exit_valid)
        buffer[tail] <= exit_segment;
end

always @(posedge clk) begin
    if (rst) begin
        head <= 3'd0;
        tail <= 3'd0;
        count <= 4'd0;
    end else begin
        if (exit_valid)
            tail <= (tail == LAST[2:0]) ? 3'd0 : tail + 3'd1;
        if (segment_sent)
            head <= (head == LAST[2:0]) ? 3'd0 : head + 3'd1;
        count <= count + {3'd0, exit_valid} - {3'd0, segment_sent};
    end
end

// Read the head
always @(*) begin
    head_segment = 78'd0;
    for (read_index = 0; read_index < DEPTH; read_index = read_index + 1) begin
        if (head == read_index[2:0])
            head_segment = buffer[read_index];
    end
end

// Move the head into the output register while credits last
always @(posedge clk) begin
    if (rst)
        seg_valid <= 1'b0;
    else
        seg_valid <= segment_sent;
end

always @(posedge clk) begin
    if (segment_sent)
        seg_data <= head_segment;
end

always @(posedge clk) begin
    if (rst)
        seg_credits <= 3'd4;
    else
        seg_credits <= seg_credits - {2'd0, segment_sent} + {2'd0, seg_credit};
end

endmodule
