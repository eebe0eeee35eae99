// ======================================================================
// reset_pipeline.v    Equal-depth link reset pipeline
// ======================================================================

module reset_pipeline (
    input  wire       clk,
    input  wire       reset_in_n,
    output wire [7:0] port_rst_n,
    output wire [7:0] station_rst_n,
    output wire       bridge_rst_n
);

    reg [2:0] stage_rst_n;

    // Three stages, shared by every destination
    always @(posedge clk) begin
        stage_rst_n <= {stage_rst_n[1:0], reset_in_n};
    end

    assign port_rst_n    = {8{stage_rst_n[2]}};
    assign station_rst_n = {8{stage_rst_n[2]}};
    assign bridge_rst_n  = stage_rst_n[2];

endmodule
