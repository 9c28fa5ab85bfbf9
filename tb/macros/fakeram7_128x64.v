// Behavioral model of the 128x64 SRAM

module fakeram7_128x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [6:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] memory [0:127];

    // Write the word
    always @(posedge clk)
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;

    // Read the word, hold the output otherwise
    always @(posedge clk)
        if (ce_in && !we_in)
            rd_out <= memory[addr_in];

endmodule
