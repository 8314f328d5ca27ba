`timescale 1ns/1ps

module reset_tb;

    localparam int RESET_EDGES = 8;
    localparam int INIT_EDGES = 520;
    localparam int RUN_EDGES = 600;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    // functional clock of 115 MHz
    always #4.3475 clk = ~clk;

`ifdef LEVEL_TOP
    localparam int OUTPUTS = 7;
    localparam string NAMES [OUTPUTS] = '{"ch0_ready", "ch1_ready", "ch2_ready", "ch3_ready",
                                           "host_in_ready", "host_out_valid", "host_out_last"};
    // low from the first edge at which reset is sampled until initialisation
    // ends, and every ready high from edge 520 on
    localparam bit HELD_LOW [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 0};
    localparam bit READY [OUTPUTS] = '{1, 1, 1, 1, 1, 0, 0};

    wire [OUTPUTS-1:0] control;
    wire [31:0] host_out_data;
    wire [19:0] scan_out;

    plh_top dut (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_in(20'd0), .scan_out(scan_out),
        .ch0_valid(1'b0), .ch0_sym(32'd0), .ch0_tag(3'd0), .ch0_ready(control[0]),
        .ch1_valid(1'b0), .ch1_sym(32'd0), .ch1_tag(3'd0), .ch1_ready(control[1]),
        .ch2_valid(1'b0), .ch2_sym(32'd0), .ch2_tag(3'd0), .ch2_ready(control[2]),
        .ch3_valid(1'b0), .ch3_sym(32'd0), .ch3_tag(3'd0), .ch3_ready(control[3]),
        .host_in_valid(1'b0), .host_in_data(32'd0), .host_in_last(1'b0), .host_in_ready(control[4]),
        .host_out_ready(1'b1), .host_out_valid(control[5]), .host_out_data(host_out_data),
        .host_out_last(control[6])
    );

    wire [51:0] data = {host_out_data, scan_out};
`else
    localparam int OUTPUTS = 2;
    localparam string NAMES [OUTPUTS] = '{"hdr_valid", "cfg_rvalid"};
    localparam bit HELD_LOW [OUTPUTS] = '{0, 0};
    localparam bit READY [OUTPUTS] = '{0, 0};

    wire [OUTPUTS-1:0] control;
    wire [15:0] cfg_rdata;
    wire [2:0] hdr_tag;
    wire [6:0] hdr_code;
    wire [31:0] hdr_time;
    wire hdr_offset;
    wire [11:0] hdr_signal;
    wire [11:0] hdr_noise;
    wire [1:0] hdr_state;
    wire hdr_expected;
    wire hdr_counted;
    wire [3:0] scan_out;

    plh_lane dut (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_in(4'd0), .scan_out(scan_out),
        .in_valid(1'b0), .in_sym(32'd0), .in_tag(3'd0), .in_time(32'd0),
        .cfg_valid(1'b0), .cfg_write(1'b0), .cfg_addr(4'd0), .cfg_wdata(5'd0),
        .cfg_rvalid(control[1]), .cfg_rdata(cfg_rdata),
        .hdr_valid(control[0]), .hdr_tag(hdr_tag), .hdr_code(hdr_code), .hdr_time(hdr_time),
        .hdr_offset(hdr_offset), .hdr_signal(hdr_signal), .hdr_noise(hdr_noise), .hdr_state(hdr_state),
        .hdr_expected(hdr_expected), .hdr_counted(hdr_counted)
    );

    wire [88:0] data = {cfg_rdata, hdr_tag, hdr_code, hdr_time, hdr_offset, hdr_signal, hdr_noise, hdr_state,
                        hdr_expected, hdr_counted, scan_out};
`endif

    int low_edges = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b0) low_edges++;
    end

    int unknown [OUTPUTS];
    int wrong [OUTPUTS];
    int first_known [OUTPUTS];
    string first_fault [OUTPUTS];

    function automatic string edge_name(int seen);
        if (seen <= RESET_EDGES) return $sformatf("reset edge %0d", seen);
        return $sformatf("edge %0d", seen - RESET_EDGES - 1);
    endfunction

    function automatic int count_unknown(logic [$bits(data)-1:0] bits);
        int total;
        total = 0;
        for (int i = 0; i < $bits(bits); i++) begin
            if (bits[i] !== 1'b0 && bits[i] !== 1'b1) total++;
        end
        return total;
    endfunction

    // the outputs are sampled at each falling edge and named by the rising
    // edge that will see them; rst_n is low at the first RESET_EDGES rising
    // edges, and edge 0 is the first that sees it high
    initial begin
        int seen;
        int index;
        int failed;
        logic value;
        bit fault;

        failed = 0;
        for (int i = 0; i < OUTPUTS; i++) begin
            unknown[i] = 0;
            wrong[i] = 0;
            first_known[i] = -1;
            first_fault[i] = "";
        end

        for (seen = 2; seen < RESET_EDGES + 1 + RUN_EDGES; seen++) begin
            @(negedge clk);
            index = seen - RESET_EDGES - 1;
            for (int i = 0; i < OUTPUTS; i++) begin
                value = control[i];
                fault = 1'b0;
                if (value !== 1'b0 && value !== 1'b1) begin
                    if (index >= 0 || HELD_LOW[i]) begin
                        unknown[i]++;
                        fault = 1'b1;
                    end
                end else begin
                    if (first_known[i] < 0) first_known[i] = seen;
                    if (HELD_LOW[i] && index < INIT_EDGES && value !== 1'b0
                        || READY[i] && index >= INIT_EDGES && value !== 1'b1) begin
                        wrong[i]++;
                        fault = 1'b1;
                    end
                end
                if (fault && first_fault[i] == "") first_fault[i] = $sformatf("%b at %s", value, edge_name(seen));
            end
            if (index == 0) rst_n = 1'b1;
        end

        for (int i = 0; i < OUTPUTS; i++) begin
            if (unknown[i] == 0 && wrong[i] == 0) begin
                $display("%s known from %s, checked from %s to edge %0d: pass", NAMES[i],
                         first_known[i] < 0 ? "never" : edge_name(first_known[i]),
                         HELD_LOW[i] ? "reset edge 2" : "edge 0", RUN_EDGES - 1);
            end else begin
                $display("%s checked from %s to edge %0d: FAIL, %0d unknown and %0d wrong, first %s",
                         NAMES[i], HELD_LOW[i] ? "reset edge 2" : "edge 0", RUN_EDGES - 1,
                         unknown[i], wrong[i], first_fault[i]);
                failed++;
            end
        end
        $display("data outputs: %0d of %0d bits unknown at edge %0d", count_unknown(data), $bits(data),
                 RUN_EDGES - 1);

        if (low_edges != RESET_EDGES) begin
            $error("rst_n was sampled low at %0d edges, not %0d", low_edges, RESET_EDGES);
        end else if (failed != 0) begin
            $error("%0d of %0d control outputs failed", failed, OUTPUTS);
        end else begin
            $display("all %0d control outputs pass, reset of %0d edges and %0d edges after it", OUTPUTS,
                     RESET_EDGES, RUN_EDGES);
        end
        $finish;
    end

endmodule
