// Ingest configuration registers

module ingest_config (
    input  wire        clk,
    input  wire        rst,

    // configuration port
    input  wire        cfg_valid,
    input  wire [10:0] cfg_addr,
    input  wire [31:0] cfg_data,

    // drift window
    output reg  [11:0] win_lo,
    output reg  [11:0] win_hi,

    // mask word write
    output wire        mask_write,
    output wire [4:0]  mask_index,
    output wire [31:0] mask_data
);

    localparam [10:0] WINDOW_ADDR = 11'h000;
    localparam [5:0]  MASK_PAGE   = 6'b000001;

    // Input register

    reg        write_valid;
    reg [10:0] write_addr;
    reg [31:0] write_data;

    always @(posedge clk) begin
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= cfg_valid;
    end

    always @(posedge clk) begin
        if (cfg_valid) begin
            write_addr <= cfg_addr;
            write_data <= cfg_data;
        end
    end

    // Window register

    always @(posedge clk) begin
        if (rst) begin
            win_lo <= 12'd0;
            win_hi <= 12'd4095;
        end else if (write_valid && write_addr == WINDOW_ADDR) begin
            win_lo <= write_data[11:0];
            win_hi <= write_data[27:16];
        end
    end

    // Mask words 0x020 to 0x03F

    assign mask_write = write_valid && write_addr[10:5] == MASK_PAGE;
    assign mask_index = write_addr[4:0];
    assign mask_data = write_data;

endmodule
