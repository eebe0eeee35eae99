// ======================================================================
// ICGx1_ASAP7_75t_R.v    Clock gate model for the project's own sims
// ======================================================================

module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latch;

    // Transparent while the clock is low
    always @(*) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
