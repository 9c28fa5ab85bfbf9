// Fit coefficients

module sl_coefficients (
    input  wire [55:0]  na,
    input  wire [47:0]  nb,
    input  wire [13:0]  reciprocal,
    output wire [103:0] ca,
    output wire [103:0] cb
);

wire signed [14:0] factor;

assign factor = {1'b0, reciprocal};

genvar layer;
generate
    for (layer = 0; layer < 8; layer = layer + 1) begin : coefficient_layer
        wire signed [21:0] intercept_product;
        wire signed [21:0] slope_product;
        wire        [21:0] intercept_rounded;
        wire        [21:0] slope_rounded;

        // Scale by the reciprocal and round to units of 2^-12
        assign intercept_product = $signed(na[7*layer +: 7]) * factor;
        assign slope_product = $signed(nb[6*layer +: 6]) * factor;
        assign intercept_rounded = intercept_product + 22'sd8;
        assign slope_rounded = slope_product + 22'sd8;

        // Keep 13 bits, which every mask of three or more hits fits
        assign ca[13*layer +: 13] = intercept_rounded[16:4];
        assign cb[13*layer +: 13] = slope_rounded[16:4];
    end
endgenerate

endmodule
