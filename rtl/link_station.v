// ======================================================================
// link_station.v    Switch-link register station, one link
// ======================================================================

module link_station (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         beat_valid_in,
    input  wire [2:0]   beat_lane_in,
    input  wire [255:0] beat_data_in,
    output reg          beat_valid_out,
    output reg  [2:0]   beat_lane_out,
    output reg  [255:0] beat_data_out,

    input  wire         ready_in,
    input  wire         credit_valid_in,
    input  wire [2:0]   credit_lane_in,
    output reg          ready_out,
    output reg          credit_valid_out,
    output reg  [2:0]   credit_lane_out
);

    wire beat_clk;

    // Beat data, clocked only with a beat
    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_valid_in),
        .test_enable (test_mode),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_lane_out <= beat_lane_in;
        beat_data_out <= beat_data_in;
    end

    // Valid, ready and credit
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid_out   <= 1'b0;
            ready_out        <= 1'b0;
            credit_valid_out <= 1'b0;
        end else begin
            beat_valid_out   <= beat_valid_in;
            ready_out        <= ready_in;
            credit_valid_out <= credit_valid_in;
        end
    end

    always @(posedge clk) begin
        credit_lane_out <= credit_lane_in;
    end

endmodule
