// AXI4-Lite register file

module top_axi_slave (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_enable,
    input  wire         core_rst_n,

    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output reg  [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [11:0]  s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output reg  [31:0]  s_axi_rdata,
    output reg  [1:0]   s_axi_rresp,

    output reg          request,
    output reg  [4:0]   request_target,
    output reg  [10:0]  request_addr,
    output reg  [63:0]  request_data,
    input  wire         done,

    input  wire [23:0]  window,
    input  wire [3:0]   min_hits,
    input  wire [15:0]  write_count,
    input  wire [31:0]  ingest_stat,
    input  wire [191:0] sl_stat
);

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    localparam [31:0] ID_VALUE = 32'h574c5854;

    localparam [4:0] TARGET_INGEST = 5'b00001;
    localparam [4:0] TARGET_ALL_SL = 5'b11110;

    reg         awready_reg;
    reg         wready_reg;
    reg         arready_reg;
    reg         bvalid_reg;
    reg         rvalid_reg;
    reg         write_address_held;
    reg         write_data_held;
    reg         read_address_held;
    reg  [11:0] write_address;
    reg  [31:0] write_data;
    reg         write_whole;
    reg  [11:0] read_address;
    reg         core_up;
    reg  [4:0]  table_select;
    reg  [7:0]  table_word;
    reg  [31:0] table_data_low;
    reg  [31:0] table_data_high;

    wire        write_address_fire;
    wire        write_data_fire;
    wire        read_address_fire;
    wire        write_response_fire;
    wire        read_response_fire;
    wire        write_go;
    wire        read_go;
    wire        request_end;

    wire        write_window;
    wire        write_min_hits;
    wire        write_table_addr;
    wire        write_table_low;
    wire        write_table_high;
    wire        write_mask;
    wire        write_partition;
    wire        write_local;
    wire        write_start;
    wire        write_finish;
    wire [3:0]  table_target;
    wire [10:0] table_cfg_addr;

    wire        write_address_held_next;
    wire        write_data_held_next;
    wire        read_address_held_next;
    wire        request_next;
    wire        bvalid_next;
    wire        rvalid_next;
    wire        busy_next;

    reg  [31:0] read_value;
    reg         read_error;

    // Gate the port handshakes with the resets
    // The AXI4-Lite reset forces the outputs low at once. A core reset closes the readies
    // only through core_up, which changes on axi_clk edges, so no ready falls inside the
    // cycle in which the master samples it.
    assign s_axi_awready = awready_reg & core_up & port_enable;
    assign s_axi_wready = wready_reg & core_up & port_enable;
    assign s_axi_arready = arready_reg & core_up & port_enable;
    assign s_axi_bvalid = bvalid_reg & port_enable;
    assign s_axi_rvalid = rvalid_reg & port_enable;

    assign write_address_fire = s_axi_awvalid & s_axi_awready;
    assign write_data_fire = s_axi_wvalid & s_axi_wready;
    assign read_address_fire = s_axi_arvalid & s_axi_arready;
    assign write_response_fire = s_axi_bvalid & s_axi_bready;
    assign read_response_fire = s_axi_rvalid & s_axi_rready;

    // Sample the core reset's synchronous copy
    // core_rst_n is a clk register and axi_clk is clk divided by two, so this is a timed path.
    always @(posedge clk)
        core_up <= core_rst_n;

    // Hold the address and data channels
    always @(posedge clk) begin
        if (write_address_fire)
            write_address <= s_axi_awaddr;
        if (write_data_fire) begin
            write_data <= s_axi_wdata;
            write_whole <= &s_axi_wstrb;
        end
        if (read_address_fire)
            read_address <= s_axi_araddr;
    end

    // Decode the held write
    // A write without all four byte strobes matches no register, so it gets SLVERR.
    assign write_window = write_whole & (write_address == 12'h004);
    assign write_min_hits = write_whole & (write_address == 12'h008);
    assign write_table_addr = write_whole & (write_address == 12'h00c);
    assign write_table_low = write_whole & (write_address == 12'h010);
    assign write_table_high = write_whole & (write_address == 12'h014);
    assign write_mask = write_whole & (write_address[11:7] == 5'b00010) & (write_address[1:0] == 2'b00);
    assign write_partition = write_window | write_min_hits | write_mask | write_table_high;
    assign write_local = write_table_addr | write_table_low;

    // Process a write once address and data are held
    // A read held with it waits until the write has completed.
    assign write_go = write_address_held & write_data_held;
    assign read_go = read_address_held & ~write_go & ~request;

    assign write_start = write_go & write_partition & core_up;
    assign write_finish = write_go & ~write_start;
    assign request_end = request & (done | ~core_up);

    // Track the held channels and the pending responses
    assign write_address_held_next = ~write_go & (write_address_held | write_address_fire);
    assign write_data_held_next = ~write_go & (write_data_held | write_data_fire);
    assign read_address_held_next = ~read_go & (read_address_held | read_address_fire);
    assign request_next = write_start | (request & ~request_end);
    assign bvalid_next = write_finish | request_end | (bvalid_reg & ~write_response_fire);
    assign rvalid_next = read_go | (rvalid_reg & ~read_response_fire);
    assign busy_next = read_address_held_next | request_next | bvalid_next | rvalid_next;

    // Load the channel state
    // The ready registers stay low while the core is down and rise one edge after core_up.
    always @(posedge clk)
        if (!rst_n) begin
            write_address_held <= 1'b0;
            write_data_held <= 1'b0;
            read_address_held <= 1'b0;
            request <= 1'b0;
            bvalid_reg <= 1'b0;
            rvalid_reg <= 1'b0;
            awready_reg <= 1'b0;
            wready_reg <= 1'b0;
            arready_reg <= 1'b0;
        end else begin
            write_address_held <= write_address_held_next;
            write_data_held <= write_data_held_next;
            read_address_held <= read_address_held_next;
            request <= request_next;
            bvalid_reg <= bvalid_next;
            rvalid_reg <= rvalid_next;
            awready_reg <= ~write_address_held_next & ~busy_next & core_up;
            wready_reg <= ~write_data_held_next & ~busy_next & core_up;
            arready_reg <= ~write_address_held_next & ~write_data_held_next & ~busy_next & core_up;
        end

    // Give the write response
    // Done wins over a core that is down, because the strobe has then been issued.
    always @(posedge clk)
        if (write_finish)
            s_axi_bresp <= write_local ? OKAY : SLVERR;
        else if (request_end)
            s_axi_bresp <= done ? OKAY : SLVERR;

    // Update the AXI-side table registers
    // A TABLE_DATA_HI write that meets a core that is down changes nothing.
    always @(posedge clk)
        if (!rst_n) begin
            table_select <= 5'd0;
            table_word <= 8'd0;
            table_data_low <= 32'd0;
            table_data_high <= 32'd0;
        end else if (write_go) begin
            if (write_table_addr) begin
                table_select <= write_data[16:12];
                table_word <= write_data[7:0];
            end
            if (write_table_low)
                table_data_low <= write_data;
            if (write_table_high & core_up) begin
                table_data_high <= write_data;
                table_word <= table_word + 8'd1;
            end
        end

    // Form the configuration write
    assign table_target = 4'b0001 << table_select[3:2];
    assign table_cfg_addr = table_select[1] ? {2'b11, table_select[0], table_word} : {3'b100, table_select[0], table_word[6:0]};

    always @(posedge clk)
        if (write_go) begin
            if (write_table_high) begin
                request_target <= table_select[4] ? TARGET_ALL_SL : {table_target, 1'b0};
                request_addr <= table_cfg_addr;
                request_data <= {write_data, table_data_low};
            end else begin
                request_target <= write_min_hits ? TARGET_ALL_SL : TARGET_INGEST;
                request_data <= {32'd0, write_data};
                if (write_window)
                    request_addr <= 11'h000;
                else if (write_min_hits)
                    request_addr <= 11'h001;
                else
                    request_addr <= {6'b000001, write_address[6:2]};
            end
        end

    // Select the read data
    always @(*) begin
        read_value = 32'd0;
        read_error = 1'b0;
        case (read_address)
            12'h000: read_value = ID_VALUE;
            12'h004: read_value = {4'd0, window[23:12], 4'd0, window[11:0]};
            12'h008: read_value = {28'd0, min_hits};
            12'h00c: read_value = {15'd0, table_select, 4'd0, table_word};
            12'h010: read_value = table_data_low;
            12'h014: read_value = table_data_high;
            12'h018: read_value = {16'd0, write_count};
            12'h020: read_value = sl_stat[31:0];
            12'h024: read_value = sl_stat[79:48];
            12'h028: read_value = sl_stat[127:96];
            12'h02c: read_value = sl_stat[175:144];
            12'h030: read_value = {16'd0, sl_stat[47:32]};
            12'h034: read_value = {16'd0, sl_stat[95:80]};
            12'h038: read_value = {16'd0, sl_stat[143:128]};
            12'h03c: read_value = {16'd0, sl_stat[191:176]};
            12'h040: read_value = ingest_stat;
            default: read_error = ~((read_address[11:7] == 5'b00010) & (read_address[1:0] == 2'b00));
        endcase
    end

    // Give the read response
    always @(posedge clk)
        if (read_go) begin
            s_axi_rdata <= read_value;
            s_axi_rresp <= read_error ? SLVERR : OKAY;
        end

endmodule
