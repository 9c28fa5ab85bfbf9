// Carry-save adder tree

module sl_carry_save_tree #(
    parameter ROWS = 8,
    parameter OUTPUT_ROWS = 2,
    parameter WIDTH = 32
) (
    input  wire [ROWS*WIDTH-1:0]        rows,
    output wire [OUTPUT_ROWS*WIDTH-1:0] sums
);

// Full adders taken three rows at a time, never going below the output rows
function integer groups_of;
    input integer count;
    begin
        if (count <= OUTPUT_ROWS)
            groups_of = 0;
        else if (count / 3 < count - OUTPUT_ROWS)
            groups_of = count / 3;
        else
            groups_of = count - OUTPUT_ROWS;
    end
endfunction

function integer rows_at;
    input integer level;
    integer count;
    integer step;
    begin
        count = ROWS;
        for (step = 0; step < level; step = step + 1)
            count = count - groups_of(count);
        rows_at = count;
    end
endfunction

function integer level_total;
    input integer count;
    integer levels;
    begin
        levels = 0;
        while (count > OUTPUT_ROWS) begin
            count = count - groups_of(count);
            levels = levels + 1;
        end
        level_total = levels;
    end
endfunction

function integer offset_at;
    input integer level;
    integer step;
    integer offset;
    begin
        offset = 0;
        for (step = 0; step < level; step = step + 1)
            offset = offset + rows_at(step);
        offset_at = offset;
    end
endfunction

localparam LEVELS = level_total(ROWS);
localparam TOTAL_ROWS = offset_at(LEVELS + 1);

wire [TOTAL_ROWS*WIDTH-1:0] level_rows;

assign level_rows[0 +: ROWS*WIDTH] = rows;

genvar level;
genvar group;
genvar bit_index;
generate
    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
        localparam integer COUNT = rows_at(level);
        localparam integer GROUPS = groups_of(COUNT);
        localparam integer IN_BASE = offset_at(level) * WIDTH;
        localparam integer OUT_BASE = offset_at(level + 1) * WIDTH;

        for (group = 0; group < GROUPS; group = group + 1) begin : compress
            wire [WIDTH-1:0] a;
            wire [WIDTH-1:0] b;
            wire [WIDTH-1:0] c;
            wire [WIDTH-1:0] sum;
            wire [WIDTH-2:0] carry;

            assign a = level_rows[IN_BASE + 3*group*WIDTH +: WIDTH];
            assign b = level_rows[IN_BASE + (3*group + 1)*WIDTH +: WIDTH];
            assign c = level_rows[IN_BASE + (3*group + 2)*WIDTH +: WIDTH];

            // Drop the carry out of the top bit, since every sum is taken modulo 2^WIDTH.
            for (bit_index = 0; bit_index < WIDTH - 1; bit_index = bit_index + 1) begin : full_adder
                assign {carry[bit_index], sum[bit_index]} = {1'b0, a[bit_index]} + {1'b0, b[bit_index]} + {1'b0, c[bit_index]};
            end
            assign sum[WIDTH-1] = a[WIDTH-1] ^ b[WIDTH-1] ^ c[WIDTH-1];

            assign level_rows[OUT_BASE + 2*group*WIDTH +: WIDTH] = sum;
            assign level_rows[OUT_BASE + (2*group + 1)*WIDTH +: WIDTH] = {carry[WIDTH-2:0], 1'b0};
        end

        if (COUNT > 3*GROUPS) begin : pass
            assign level_rows[OUT_BASE + 2*GROUPS*WIDTH +: (COUNT - 3*GROUPS)*WIDTH] = level_rows[IN_BASE + 3*GROUPS*WIDTH +: (COUNT - 3*GROUPS)*WIDTH];
        end
    end
endgenerate

assign sums = level_rows[offset_at(LEVELS)*WIDTH +: OUTPUT_ROWS*WIDTH];

endmodule
