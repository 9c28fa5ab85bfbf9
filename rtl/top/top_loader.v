// Configuration loader, core side

module top_loader (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        request,
    input  wire [4:0]  request_target,
    input  wire [10:0] request_addr,
    input  wire [63:0] request_data,
    output reg         done,
    output reg  [4:0]  cfg_valid,
    output reg  [10:0] cfg_addr,
    output reg  [63:0] cfg_data,
    output reg  [23:0] window,
    output reg  [3:0]  min_hits,
    output reg  [15:0] write_count
);

    wire issue;
    wire window_write;
    wire min_hits_write;
    wire min_hits_low;

    // Issue once per request level
    // The slave drops the request only at the axi_clk edge after done rises, so the clk edge
    // between them finds done high and issues nothing.
    assign issue = request & ~done;

    always @(posedge clk)
        if (!rst_n) begin
            done <= 1'b0;
            cfg_valid <= 5'd0;
        end else begin
            done <= request;
            cfg_valid <= issue ? request_target : 5'd0;
        end

    // Load the common address and data
    always @(posedge clk)
        if (issue) begin
            cfg_addr <= request_addr;
            cfg_data <= request_data;
        end

    // Keep readable copies of the register writes
    assign window_write = issue & (request_addr == 11'h000);
    assign min_hits_write = issue & (request_addr == 11'h001);
    assign min_hits_low = request_data[3:0] < 4'd3;

    always @(posedge clk)
        if (!rst_n) begin
            window <= 24'hfff000;
            min_hits <= 4'd3;
        end else begin
            if (window_write)
                window <= {request_data[27:16], request_data[11:0]};
            if (min_hits_write)
                min_hits <= min_hits_low ? 4'd3 : request_data[3:0];
        end

    // Count the writes in the output register
    // Counting one cycle after the issue keeps the request crossing off the counter's carry chain.
    // No read can fall between the two edges, because the response comes one axi_clk edge later.
    always @(posedge clk)
        if (!rst_n)
            write_count <= 16'd0;
        else if (cfg_valid != 5'd0)
            write_count <= write_count + 16'd1;

endmodule
