// Rotate and mirror network from a 32-pixel bank span to 16 lane bytes.
module aml_rotmir (
    input  logic [255:0] span,      // byte j holds the pixel with x mod 32 = j
    input  logic [1:0][4:0] rotate, // one copy of the amount for each half
    input  logic         mirror,
    input  logic [15:0]  keep,
    output logic [127:0] bytes
);

    // Bytes 0 to 15 come from the lower pair of banks and 16 to 31 from the upper pair, which face
    // different channels. Each half is rotated on its own, so that no gate needs bytes of both
    // channels until the last stage, and the placer can keep each half beside its registers.
    logic [7:0] half_rotated [2][16];
    logic [7:0] stage [2][5][16];
    logic [7:0] rotated [16];

    // ROTATE EACH HALF
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            for (int i = 0; i < 16; i++) begin
                stage[h][0][i] = span[128 * h + 8 * i +: 8];
            end
            for (int level = 0; level < 4; level++) begin
                for (int i = 0; i < 16; i++) begin
                    stage[h][level + 1][i] = rotate[h][3 - level] ? stage[h][level][(i + (8 >> level)) % 16]
                                                                  : stage[h][level][i];
                end
            end
            for (int i = 0; i < 16; i++) begin
                half_rotated[h][i] = stage[h][4][i];
            end
        end
    end

    // SELECT THE HALF
    // Output byte i is span byte (i + rotate) mod 32, which lies in the upper half when bit 4 of
    // i + rotate is set.
    logic [4:0] source [16];

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            source[i]  = 5'(i) + rotate[i / 8];
            rotated[i] = source[i][4] ? half_rotated[1][i] : half_rotated[0][i];
        end
    end

    // MIRROR AND ZERO
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            if (!keep[i]) begin
                bytes[8 * i +: 8] = 8'd0;
            end else if (mirror) begin
                bytes[8 * i +: 8] = rotated[15 - i];
            end else begin
                bytes[8 * i +: 8] = rotated[i];
            end
        end
    end

endmodule
