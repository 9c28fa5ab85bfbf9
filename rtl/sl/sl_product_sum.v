// Carry-save sum of products

module sl_product_sum #(
    parameter OUTPUT_ROWS = 2
) (
    input  wire [103:0]              coefficients,
    input  wire [151:0]              positions,
    output wire [OUTPUT_ROWS*32-1:0] sums
);

localparam DIGITS = 7;
localparam ROWS = 8*(DIGITS + 1) + 1;

// Rows carry their sign bit inverted in place of a sign extension.
// The constant takes 2^19 back for each of them (5461 << 22 in all) and adds the rounding half.
localparam [31:0] SIGN_OFFSET = 32'd5461 << 22;
localparam [31:0] CONSTANT = 32'd2048 - SIGN_OFFSET;

wire [ROWS*32-1:0] rows;

genvar layer;
genvar digit;
generate
    for (layer = 0; layer < 8; layer = layer + 1) begin : product_layer
        wire [13:0]       coefficient;
        wire [18:0]       x;
        wire [31:0]       negate_row;
        wire [DIGITS-1:0] negate;

        assign coefficient = {coefficients[13*layer + 12], coefficients[13*layer +: 13]};
        assign x = positions[19*layer +: 19];

        // Booth digits of the coefficient, radix 4
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth
            wire        low;
            wire        middle;
            wire        high;
            wire        one;
            wire        two;
            wire [19:0] magnitude;
            wire [19:0] partial;

            if (digit == 0) begin : first
                assign low = 1'b0;
            end else begin : later
                assign low = coefficient[2*digit - 1];
            end
            assign middle = coefficient[2*digit];
            assign high = coefficient[2*digit + 1];

            assign one = middle ^ low;
            assign two = (high & ~middle & ~low) | (~high & middle & low);
            assign negate[digit] = high & ~(middle & low);
            assign magnitude = one ? {x[18], x} : (two ? {x, 1'b0} : 20'd0);
            assign partial = magnitude ^ {20{negate[digit]}};

            if (digit == 0) begin : first_row
                assign rows[(layer*(DIGITS + 1) + digit)*32 +: 32] = {12'd0, ~partial[19], partial[18:0]};
            end else if (digit == DIGITS - 1) begin : last_row
                assign rows[(layer*(DIGITS + 1) + digit)*32 +: 32] = {~partial[19], partial[18:0], 12'd0};
            end else begin : middle_row
                assign rows[(layer*(DIGITS + 1) + digit)*32 +: 32] = {{(12 - 2*digit){1'b0}}, ~partial[19], partial[18:0], {(2*digit){1'b0}}};
            end
        end

        // Add one for every negated digit
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : negate_bit
            assign negate_row[2*digit] = negate[digit];
            assign negate_row[2*digit + 1] = 1'b0;
        end
        assign negate_row[31:2*DIGITS] = {(32 - 2*DIGITS){1'b0}};

        assign rows[(layer*(DIGITS + 1) + DIGITS)*32 +: 32] = negate_row;
    end
endgenerate

assign rows[(ROWS - 1)*32 +: 32] = CONSTANT;

sl_carry_save_tree #(
    .ROWS        (ROWS),
    .OUTPUT_ROWS (OUTPUT_ROWS),
    .WIDTH       (32)
) u_tree (
    .rows (rows),
    .sums (sums)
);

endmodule
