// ======================================================================
// crc32_256.v    CRC-32 over one 256-bit beat
// ======================================================================

module crc32_256 (
    input  wire [31:0]  crc_in,
    input  wire [255:0] data,
    output wire [31:0]  crc_out
);

    localparam [31:0] POLYNOMIAL = 32'h04C11DB7;

    // ------------------------------------------------------------------
    // Dependence matrix
    // ------------------------------------------------------------------

    // Row j holds, over {crc_in, data}, the inputs that CRC bit j depends
    // on after 256 serial steps, bit 255 first. Each output bit is then
    // a balanced XOR of its masked inputs.
    function [32*288-1:0] crc_matrix;
        input [31:0] polynomial;
        reg   [32*288-1:0] rows;
        reg   [287:0]      feedback;
        integer            step;
        integer            j;
        begin
            for (j = 0; j < 32; j = j + 1) begin
                rows[288*j +: 288] = {288{1'b0}};
                rows[288*j + 256 + j] = 1'b1;
            end

            for (step = 255; step >= 0; step = step - 1) begin
                feedback       = rows[288*31 +: 288];
                feedback[step] = ~feedback[step];
                for (j = 31; j > 0; j = j - 1) begin
                    rows[288*j +: 288] = rows[288*(j-1) +: 288] ^ (feedback & {288{polynomial[j]}});
                end
                rows[0 +: 288] = feedback & {288{polynomial[0]}};
            end

            crc_matrix = rows;
        end
    endfunction

    localparam [32*288-1:0] MATRIX = crc_matrix(POLYNOMIAL);

    // ------------------------------------------------------------------
    // Output bits
    // ------------------------------------------------------------------

    wire [287:0] inputs = {crc_in, data};

    genvar j;

    generate
        for (j = 0; j < 32; j = j + 1) begin : g_bit
            assign crc_out[j] = ^(inputs & MATRIX[288*j +: 288]);
        end
    endgenerate

endmodule
