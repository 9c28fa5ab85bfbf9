// Wire mask

module ingest_mask (
    input  wire         clk,
    input  wire         rst,

    // word write from the configuration register
    input  wire         write_valid,
    input  wire [4:0]   write_index,
    input  wire [31:0]  write_data,

    // four bits read for each link, wires {index, 0} to {index, 3}
    input  wire [63:0]  read_index,
    output wire [31:0]  read_bits
);

    wire [1023:0] mask;

    genvar word;
    generate
        for (word = 0; word < 32; word = word + 1) begin : g_word
            localparam [4:0] INDEX = word;

            reg [31:0] bits;

            always @(posedge clk) begin
                if (rst)
                    bits <= 32'd0;
                else if (write_valid && write_index == INDEX)
                    bits <= write_data;
            end

            assign mask[32*word +: 32] = bits;
        end
    endgenerate

    // Read ports
    //
    // The bits are used one cycle after they are read, so a write that
    // lands at the end of the read cycle is forwarded to keep the read
    // equal to the mask of the following cycle.
    genvar link;
    generate
        for (link = 0; link < 8; link = link + 1) begin : g_read
            wire [7:0] index = read_index[8*link +: 8];
            wire       forward = write_valid && write_index == index[7:3];

            assign read_bits[4*link +: 4] = forward ? write_data[4*index[2:0] +: 4] : mask[4*index +: 4];
        end
    endgenerate

endmodule
