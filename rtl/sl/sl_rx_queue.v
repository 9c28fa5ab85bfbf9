// Lane receive queue

module sl_rx_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire        push,
    input  wire [36:0] push_hit,
    input  wire        hold,
    output wire        pop,
    output wire [36:0] head_hit,
    output wire [7:0]  entry_valid,
    output wire [63:0] entry_stamps
);

    reg  [36:0] entry [0:7];
    reg  [7:0]  occupied;
    reg  [2:0]  read_pointer;
    reg  [2:0]  write_pointer;
    wire [7:0]  push_mask;
    wire [7:0]  pop_mask;

    // Pop the head unless a table write holds the read slot
    assign pop = occupied[read_pointer] & ~hold;
    assign head_hit = entry[read_pointer];

    // Store the incoming hit
    always @(posedge clk)
        if (push)
            entry[write_pointer] <= push_hit;

    // Move the pointers
    always @(posedge clk)
        if (rst) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 3'd1;
            if (pop)
                read_pointer <= read_pointer + 3'd1;
        end

    // Track the occupied entries
    // The credits returned to the ingest partition keep a push off an occupied entry.
    assign push_mask = {7'd0, push} << write_pointer;
    assign pop_mask = {7'd0, pop} << read_pointer;

    always @(posedge clk)
        if (rst)
            occupied <= 8'd0;
        else
            occupied <= (occupied & ~pop_mask) | push_mask;

    // Show every entry's stamp to the frontier
    assign entry_valid = occupied;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : gen_stamp
            assign entry_stamps[8*i+7:8*i] = entry[i][36:29];
        end
    endgenerate

endmodule
