module plh_reset_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    output reg  [3:0]  lane_reset_n,
    output reg         census_reset_n,
    output reg         host_reset_n,
    output reg         census_clear,
    output reg         ready_enable,
    output reg  [31:0] time_count
);

    reg pin_reset_n;

    wire clear_start;
    wire clear_end;

    // reset pipeline, one stage per region after the pin register
    always @(posedge clk) begin
        pin_reset_n <= rst_n;
        lane_reset_n <= {4{pin_reset_n}};
        census_reset_n <= pin_reset_n;
        host_reset_n <= pin_reset_n;
    end

    // time_count holds P after edge P. The census is cleared at edges 8 to
    // 519, and ready_enable lets every ready rise at edge 519. Ten bits of
    // the count are enough, since both matches are only used before
    // ready_enable is set.
    assign clear_start = (time_count[9:0] == 10'd6);
    assign clear_end = (time_count[9:0] == 10'd517);

    always @(posedge clk) begin
        if (!pin_reset_n) begin
            time_count <= 32'd0;
            census_clear <= 1'b0;
            ready_enable <= 1'b0;
        end else begin
            time_count <= time_count + 32'd1;
            census_clear <= ~ready_enable & (census_clear | clear_start);
            ready_enable <= ready_enable | clear_end;
        end
    end

endmodule
