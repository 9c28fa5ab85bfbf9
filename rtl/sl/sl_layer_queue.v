// Layer queue

module sl_layer_queue #(
    parameter QUEUE_DEPTH = 4,
    parameter ENTRY_WIDTH = 55,
    parameter RETIRE_AGE  = 16
) (
    input  wire                               clk,
    input  wire                               rst,
    input  wire [7:0]                         frontier,
    input  wire                               write_valid,
    input  wire [ENTRY_WIDTH-1:0]             write_entry,
    input  wire [QUEUE_DEPTH-1:0]             take,
    input  wire [QUEUE_DEPTH-1:0]             keep,
    input  wire [QUEUE_DEPTH-1:0]             replaceable,
    output reg  [QUEUE_DEPTH-1:0]             entry_valid,
    output wire [QUEUE_DEPTH*ENTRY_WIDTH-1:0] entries,
    output wire [QUEUE_DEPTH-1:0]             write_slot,
    output wire [QUEUE_DEPTH-1:0]             retire,
    output wire                               drop
);

wire [QUEUE_DEPTH-1:0] free;
wire [QUEUE_DEPTH:0]   lower_free;
wire [QUEUE_DEPTH:0]   lower_replaceable;

localparam [7:0] RETIRE_LIMIT = RETIRE_AGE;

assign lower_free[0] = 1'b0;
assign lower_replaceable[0] = 1'b0;

genvar slot;
generate
    for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : queue_slot
        reg  [ENTRY_WIDTH-1:0] entry;
        wire [7:0]             age;
        wire                   victim;

        // Retire entries that the frontier has passed by more than RETIRE_AGE, unless kept
        assign age = frontier - entry[ENTRY_WIDTH-1 -: 8];
        assign retire[slot] = entry_valid[slot] & ~take[slot] & ~keep[slot] & ($signed(age) > $signed(RETIRE_LIMIT));

        // Write to the lowest slot left free by takes and retires.
        // In a full queue, the write replaces the lowest replaceable entry.
        assign free[slot] = ~entry_valid[slot] | take[slot] | retire[slot];
        assign lower_free[slot + 1] = lower_free[slot] | free[slot];
        assign lower_replaceable[slot + 1] = lower_replaceable[slot] | replaceable[slot];
        assign victim = replaceable[slot] & ~lower_replaceable[slot];
        assign write_slot[slot] = write_valid & (lower_free[QUEUE_DEPTH] ? free[slot] & ~lower_free[slot] : victim);

        always @(posedge clk) begin
            if (rst)
                entry_valid[slot] <= 1'b0;
            else
                entry_valid[slot] <= write_slot[slot] | (entry_valid[slot] & ~free[slot]);
        end

        always @(posedge clk) begin
            if (write_slot[slot])
                entry <= write_entry;
        end

        assign entries[slot*ENTRY_WIDTH +: ENTRY_WIDTH] = entry;
    end
endgenerate

// A write that finds no free slot is a drop, of itself or of the entry it replaces
assign drop = write_valid & ~lower_free[QUEUE_DEPTH];

endmodule
