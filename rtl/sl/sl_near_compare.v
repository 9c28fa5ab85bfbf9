// Hit pair window

module sl_near_compare (
    input  wire [12:0] tag_a,
    input  wire [12:0] tag_b,
    output wire        near
);

wire [5:0] cell_difference;
wire [7:0] stamp_window;
wire       cell_near;
wire       stamp_near;

// Tags are {stamp, cell}: cells within one, stamps within three
assign cell_difference = {1'b0, tag_a[4:0]} - {1'b0, tag_b[4:0]};
assign cell_near = (cell_difference == 6'd0) | (cell_difference == 6'd1) | (cell_difference == 6'h3f);
assign stamp_window = tag_a[12:5] - tag_b[12:5] + 8'd3;
assign stamp_near = stamp_window <= 8'd6;
assign near = cell_near & stamp_near;

endmodule
