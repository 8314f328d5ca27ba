module plh_lane_config #(
    parameter CARRIERS = 6
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                port_rst_n,
    input  wire                scan_en,

    input  wire                cfg_valid,
    input  wire                cfg_write,
    input  wire [3:0]          cfg_addr,
    input  wire [4:0]          cfg_wdata,
    output reg                 cfg_rvalid,
    output reg  [15:0]         cfg_rdata,

    input  wire [1:0]          drop_count_increment,
    input  wire [CARRIERS-1:0] locked,
    input  wire                event_pulse,

    output reg  [4:0]          threshold,
    output reg  [2:0]          hit_count,
    output reg  [2:0]          miss_count
);

    localparam [3:0] ADDR_THRESHOLD  = 4'h0;
    localparam [3:0] ADDR_HIT_COUNT  = 4'h1;
    localparam [3:0] ADDR_MISS_COUNT = 4'h2;
    localparam [3:0] ADDR_DROPS      = 4'h3;
    localparam [3:0] ADDR_LOCKED     = 4'h4;
    localparam [3:0] ADDR_EVENTS     = 4'h5;

    // pin registers
    // both valid bits are reset by the pin itself, so an access in the first cycle after reset is taken
    // and no read data leaves after reset is first sampled
    reg        access_valid;
    reg        access_write;
    reg [3:0]  access_addr;
    reg [4:0]  access_wdata;

    always @(posedge clk) begin
        if (!port_rst_n)
            access_valid <= 1'b0;
        else
            access_valid <= cfg_valid;
    end

    always @(posedge clk) begin
        access_write <= cfg_write;
        access_addr  <= cfg_addr;
        access_wdata <= cfg_wdata;
    end

    wire write = access_valid & access_write;
    wire read  = access_valid & ~access_write;

    // a read of DROPS or EVENTS returns the count and starts it again; an
    // increment in the read's capture cycle counts in the next interval
    wire read_drops  = read & (access_addr == ADDR_DROPS);
    wire read_events = read & (access_addr == ADDR_EVENTS);

    // settings
    wire settings_clk;
    wire settings_write = write & ((access_addr == ADDR_THRESHOLD) | (access_addr == ADDR_HIT_COUNT) | (access_addr == ADDR_MISS_COUNT));

    plh_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (settings_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always @(posedge settings_clk) begin
        if (!rst_n) begin
            threshold  <= 5'd19;
            hit_count  <= 3'd2;
            miss_count <= 3'd3;
        end
        else begin
            if (access_addr == ADDR_THRESHOLD)
                threshold <= access_wdata;
            if (access_addr == ADDR_HIT_COUNT)
                hit_count <= access_wdata[2:0];
            if (access_addr == ADDR_MISS_COUNT)
                miss_count <= access_wdata[2:0];
        end
    end

    // counters, saturating within an interval, cleared by their read
    reg  [15:0] drops;
    reg  [15:0] events;
    wire [16:0] drops_sum = {1'b0, drops} + {15'd0, drop_count_increment};
    wire        drops_clk;
    wire        events_clk;

    plh_clock_gate u_drops_gate (
        .clk         (clk),
        .enable      (((drop_count_increment != 2'd0) & (drops != 16'hFFFF)) | read_drops | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (drops_clk)
    );

    plh_clock_gate u_events_gate (
        .clk         (clk),
        .enable      ((event_pulse & (events != 16'hFFFF)) | read_events | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (events_clk)
    );

    always @(posedge drops_clk) begin
        if (!rst_n)
            drops <= 16'd0;
        else if (read_drops)
            drops <= {14'd0, drop_count_increment};
        else
            drops <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
    end

    always @(posedge events_clk) begin
        if (!rst_n)
            events <= 16'd0;
        else if (read_events)
            events <= {15'd0, event_pulse};
        else
            events <= events + 16'd1;
    end

    // read data
    reg [15:0] read_value;

    always @(*) begin
        case (access_addr)
            ADDR_THRESHOLD:  read_value = {11'd0, threshold};
            ADDR_HIT_COUNT:  read_value = {13'd0, hit_count};
            ADDR_MISS_COUNT: read_value = {13'd0, miss_count};
            ADDR_DROPS:      read_value = drops;
            ADDR_LOCKED:     read_value = {{(16-CARRIERS){1'b0}}, locked};
            ADDR_EVENTS:     read_value = events;
            default:         read_value = 16'd0;
        endcase
    end

    always @(posedge clk) begin
        if (!port_rst_n)
            cfg_rvalid <= 1'b0;
        else
            cfg_rvalid <= read;
    end

    always @(posedge clk)
        cfg_rdata <= read_value;

endmodule
