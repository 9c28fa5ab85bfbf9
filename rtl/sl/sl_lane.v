// Superlayer hit lane

module sl_lane (
    input  wire         clk,
    input  wire         rst,

    input  wire         pop,
    input  wire [36:0]  head_hit,

    input  wire         wire_write,
    input  wire         xt_write,
    input  wire [7:0]   table_address,
    input  wire [63:0]  table_data,

    output wire         wire_read,
    output wire         wire_write_enable,
    output wire [6:0]   wire_address,
    output wire [63:0]  wire_write_data,
    input  wire [63:0]  wire_word,

    output wire         xt_read,
    output wire         xt_write_enable,
    output wire [7:0]   xt_address,
    output wire [63:0]  xt_write_data,
    input  wire [63:0]  xt_word,

    output wire         queue_write,
    output wire [66:0]  queue_data,

    output wire [6:0]   stage_valid,
    output wire [55:0]  stage_stamps
);

    // Wire table port
    // A table write and a pop never share a cycle, so the write address wins the mux.
    assign wire_read = pop;
    assign wire_write_enable = wire_write;
    assign wire_address = wire_write ? table_address[6:0] : head_hit[28:22];
    assign wire_write_data = table_data;

    // Register 2, wire read
    reg         stage2_valid;
    reg  [36:0] stage2_hit;
    reg         stage2_xt_write;
    reg  [7:0]  stage2_xt_address;
    reg  [63:0] stage2_xt_data;

    always @(posedge clk)
        if (rst) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= pop;
        end

    // Carry table writes through a core reset: an acknowledged write must
    // still reach the x-t table, so these registers have no reset.
    always @(posedge clk)
        stage2_xt_write <= xt_write;

    always @(posedge clk)
        if (pop)
            stage2_hit <= head_hit;

    always @(posedge clk)
        if (xt_write) begin
            stage2_xt_address <= table_address;
            stage2_xt_data <= table_data;
        end

    // Form the sag weight z * (255 - z)
    wire [7:0]  stage2_z;
    wire [7:0]  stage2_z_complement;
    wire [15:0] stage2_z_product;

    assign stage2_z = stage2_hit[9:2];
    assign stage2_z_complement = 8'd255 - stage2_z;
    assign stage2_z_product = stage2_z * stage2_z_complement;

    // Register 3, wire register (the word itself is registered in the wrapper)
    reg         stage3_valid;
    reg  [36:0] stage3_hit;
    reg  [13:0] stage3_weight;
    reg         stage3_xt_write;
    reg  [7:0]  stage3_xt_address;
    reg  [63:0] stage3_xt_data;

    always @(posedge clk)
        if (rst) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end

    always @(posedge clk)
        stage3_xt_write <= stage2_xt_write;

    always @(posedge clk)
        if (stage2_valid) begin
            stage3_hit <= stage2_hit;
            stage3_weight <= stage2_z_product[13:0];
        end

    always @(posedge clk)
        if (stage2_xt_write) begin
            stage3_xt_address <= stage2_xt_address;
            stage3_xt_data <= stage2_xt_data;
        end

    // Subtract t0 and clamp at zero
    wire [11:0] stage3_time;
    wire [11:0] stage3_t0;
    wire [12:0] stage3_difference;
    wire [11:0] stage3_dt;

    assign stage3_time = stage3_hit[21:10];
    assign stage3_t0 = wire_word[11:0];
    assign stage3_difference = {1'b0, stage3_time} - {1'b0, stage3_t0};
    assign stage3_dt = stage3_difference[12] ? 12'd0 : stage3_difference[11:0];

    // Form the x-t address {lane_layer, angle, region, segment}
    wire [7:0]  stage3_xt_read_address;

    assign stage3_xt_read_address = {stage3_hit[28:27], stage3_hit[1:0], wire_word[44], stage3_dt[11:9]};

    // Multiply the sag coefficient by the weight
    wire signed [15:0] stage3_sag;
    wire signed [14:0] stage3_weight_signed;
    wire signed [30:0] stage3_sag_product;

    assign stage3_sag = wire_word[43:28];
    assign stage3_weight_signed = {1'b0, stage3_weight};
    assign stage3_sag_product = stage3_sag * stage3_weight_signed;

    // Keep lane layer, stamp, cell, z and angle for the layer queue
    wire [24:0] stage3_tag;

    assign stage3_tag = {stage3_hit[28:27], stage3_hit[36:29], stage3_hit[26:22], stage3_hit[9:2], stage3_hit[1:0]};

    // Register 4, x-t address
    // The address register carries either the hit's read address or the table write address.
    reg         stage4_valid;
    reg         stage4_xt_write;
    reg  [7:0]  stage4_xt_address;
    reg  [63:0] stage4_xt_data;
    reg  [24:0] stage4_tag;
    reg  [8:0]  stage4_fraction;
    reg  [15:0] stage4_offset;
    reg  [15:0] stage4_sag_term;

    always @(posedge clk)
        if (rst) begin
            stage4_valid <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
        end

    always @(posedge clk)
        stage4_xt_write <= stage3_xt_write;

    always @(posedge clk)
        if (stage3_xt_write)
            stage4_xt_address <= stage3_xt_address;
        else if (stage3_valid)
            stage4_xt_address <= stage3_xt_read_address;

    always @(posedge clk)
        if (stage3_xt_write)
            stage4_xt_data <= stage3_xt_data;

    always @(posedge clk)
        if (stage3_valid) begin
            stage4_tag <= stage3_tag;
            stage4_fraction <= stage3_dt[8:0];
            stage4_offset <= wire_word[27:12];
            stage4_sag_term <= stage3_sag_product[29:14];
        end

    // x-t table port
    assign xt_read = stage4_valid;
    assign xt_write_enable = stage4_xt_write;
    assign xt_address = stage4_xt_address;
    assign xt_write_data = stage4_xt_data;

    // Add nominal position, survey offset and sag
    wire [17:0] stage4_nominal;
    wire [17:0] stage4_position;

    assign stage4_nominal = {2'b00, stage4_tag[14:10], stage4_tag[23], 10'd0};
    assign stage4_position = stage4_nominal + {{2{stage4_offset[15]}}, stage4_offset} + {{2{stage4_sag_term[15]}}, stage4_sag_term};

    // Register 5, x-t read
    reg         stage5_valid;
    reg  [24:0] stage5_tag;
    reg  [8:0]  stage5_fraction;
    reg  [17:0] stage5_position;

    always @(posedge clk)
        if (rst)
            stage5_valid <= 1'b0;
        else
            stage5_valid <= stage4_valid;

    always @(posedge clk)
        if (stage4_valid) begin
            stage5_tag <= stage4_tag;
            stage5_fraction <= stage4_fraction;
            stage5_position <= stage4_position;
        end

    // Register 6, x-t register (the word itself is registered in the wrapper)
    reg         stage6_valid;
    reg  [24:0] stage6_tag;
    reg  [8:0]  stage6_fraction;
    reg  [17:0] stage6_position;

    always @(posedge clk)
        if (rst)
            stage6_valid <= 1'b0;
        else
            stage6_valid <= stage5_valid;

    always @(posedge clk)
        if (stage5_valid) begin
            stage6_tag <= stage5_tag;
            stage6_fraction <= stage5_fraction;
            stage6_position <= stage5_position;
        end

    // Multiply both slopes by the fraction of the time segment
    wire signed [15:0] stage6_left_slope;
    wire signed [15:0] stage6_right_slope;
    wire signed [9:0]  stage6_fraction_signed;
    wire signed [25:0] stage6_left_product;
    wire signed [25:0] stage6_right_product;

    assign stage6_left_slope = xt_word[31:16];
    assign stage6_right_slope = xt_word[63:48];
    assign stage6_fraction_signed = {1'b0, stage6_fraction};
    assign stage6_left_product = stage6_left_slope * stage6_fraction_signed;
    assign stage6_right_product = stage6_right_slope * stage6_fraction_signed;

    // Register 7, product
    reg         stage7_valid;
    reg  [24:0] stage7_tag;
    reg  [17:0] stage7_position;
    reg  [15:0] stage7_left_offset;
    reg  [15:0] stage7_right_offset;
    reg  [15:0] stage7_left_step;
    reg  [15:0] stage7_right_step;

    always @(posedge clk)
        if (rst)
            stage7_valid <= 1'b0;
        else
            stage7_valid <= stage6_valid;

    always @(posedge clk)
        if (stage6_valid) begin
            stage7_tag <= stage6_tag;
            stage7_position <= stage6_position;
            stage7_left_offset <= xt_word[15:0];
            stage7_right_offset <= xt_word[47:32];
            stage7_left_step <= stage6_left_product[24:9];
            stage7_right_step <= stage6_right_product[24:9];
        end

    // Add offset and step, clamp to 0 to 4095
    wire [16:0] stage7_left_sum;
    wire [16:0] stage7_right_sum;
    wire [11:0] stage7_left;
    wire [11:0] stage7_right;

    assign stage7_left_sum = {stage7_left_offset[15], stage7_left_offset} + {stage7_left_step[15], stage7_left_step};
    assign stage7_right_sum = {stage7_right_offset[15], stage7_right_offset} + {stage7_right_step[15], stage7_right_step};
    assign stage7_left = stage7_left_sum[16] ? 12'd0 : (|stage7_left_sum[15:12]) ? 12'd4095 : stage7_left_sum[11:0];
    assign stage7_right = stage7_right_sum[16] ? 12'd0 : (|stage7_right_sum[15:12]) ? 12'd4095 : stage7_right_sum[11:0];

    // Register 8, distance
    reg         stage8_valid;
    reg  [24:0] stage8_tag;
    reg  [17:0] stage8_position;
    reg  [11:0] stage8_left;
    reg  [11:0] stage8_right;

    always @(posedge clk)
        if (rst)
            stage8_valid <= 1'b0;
        else
            stage8_valid <= stage7_valid;

    always @(posedge clk)
        if (stage7_valid) begin
            stage8_tag <= stage7_tag;
            stage8_position <= stage7_position;
            stage8_left <= stage7_left;
            stage8_right <= stage7_right;
        end

    // Write the layer queue
    assign queue_write = stage8_valid;
    assign queue_data = {stage8_tag, stage8_position, stage8_left, stage8_right};

    // Stamps held in registers 2 to 8
    assign stage_valid = {stage8_valid, stage7_valid, stage6_valid, stage5_valid, stage4_valid, stage3_valid, stage2_valid};
    assign stage_stamps = {stage8_tag[22:15], stage7_tag[22:15], stage6_tag[22:15], stage5_tag[22:15], stage4_tag[22:15], stage3_hit[36:29], stage2_hit[36:29]};

endmodule
