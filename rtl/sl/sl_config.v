// Superlayer configuration decode

module sl_config (
    input  wire        clk,
    input  wire        rst,
    input  wire        config_valid,
    input  wire [10:0] config_address,
    input  wire [3:0]  config_data,
    output wire [1:0]  wire_write,
    output wire [1:0]  xt_write,
    output reg  [3:0]  min_hits
);

    // Decode the table writes
    // 0x400 + {lane, word[6:0]} is the wire table, 0x600 + {lane, word[7:0]} the x-t table.
    wire wire_table;
    wire xt_table;

    assign wire_table = config_valid & (config_address[10:8] == 3'b100);
    assign xt_table = config_valid & (config_address[10:9] == 2'b11);

    assign wire_write[0] = wire_table & ~config_address[7];
    assign wire_write[1] = wire_table & config_address[7];
    assign xt_write[0] = xt_table & ~config_address[8];
    assign xt_write[1] = xt_table & config_address[8];

    // Store MIN_HITS, never below 3
    wire min_hits_write;

    assign min_hits_write = config_valid & (config_address == 11'h001);

    always @(posedge clk)
        if (rst)
            min_hits <= 4'd3;
        else if (min_hits_write)
            min_hits <= (config_data < 4'd3) ? 4'd3 : config_data;

endmodule
