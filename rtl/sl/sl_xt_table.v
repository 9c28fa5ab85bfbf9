// x-t table SRAM wrapper

module sl_xt_table (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        read,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data
);

    wire        chip_enable;
    wire        write_enable;
    wire [63:0] ram_data;

    // Keep the macro idle during scan shift
    assign chip_enable = (read | write) & ~scan_en;
    assign write_enable = write & ~scan_en;

    fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (ram_data)
    );

    // Capture the read data
    // This flop loads every cycle, so no enable mux sits between the macro and its D pin.
    always @(posedge clk)
        read_data <= ram_data;

endmodule
