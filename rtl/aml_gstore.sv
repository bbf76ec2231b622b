// Gradient stores F and M, four word-interleaved banks each, with the registers beside every bank.
module aml_gstore (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic         gw_valid,
    input  logic [9:0]   gw_word,
    input  logic [31:0]  gw_data,
    input  logic [1:0]   gw_mask,

    input  logic [3:0]   f_read,
    input  logic [31:0]  f_address,    // bank b at bits 8b+7..8b
    input  logic [3:0]   m_read,
    input  logic [31:0]  m_address,

    output logic [255:0] f_span,       // bank output registers, bank b at bits 64b+63..64b
    output logic [255:0] m_span
);

    // Banks 0 to 3 are store F and banks 4 to 7 store M
    logic [7:0]  request;
    logic [63:0] request_address;
    logic [3:0]  bank_write;       // a gradient write goes to the same bank of both stores
    logic [7:0]  bank_read;
    logic [7:0]  bank_read_done;
    logic [7:0]  bank_address [8];
    logic [63:0] bank_dout [8];
    logic [511:0] bank_output;

    assign request         = {m_read, f_read};
    assign request_address = {m_address, f_address};

    // WRITE DATA
    // Each facing pair of banks has its own copy of the write data and mask, placed in the pair's
    // channel. A single copy would send every data bit across the SRAMs to all four channels, and
    // no vertical layer crosses an SRAM. The flow keeps registers named *_replica from merging.
    logic [63:0] pair_data [4];
    logic [63:0] pair_mask [4];

    for (genvar p = 0; p < 4; p++) begin : g_pair
        logic [63:0] data_replica;
        logic [1:0]  mask_replica;

        always_ff @(posedge clk) begin
            if (gw_valid) begin
                data_replica <= {2{gw_data}};
                mask_replica <= gw_mask;
            end
        end

        assign pair_data[p] = data_replica;
        for (genvar k = 0; k < 8; k++) begin : g_mask
            assign pair_mask[p][8 * k +: 8] = {8{mask_replica[k / 4]}};
        end
    end

    // BANK ADDRESS REGISTERS
    // A gradient write takes the bank over a read; the two never meet in a mark.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write     <= '0;
            bank_read      <= '0;
            bank_read_done <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                bank_write[b] <= gw_valid && (gw_word[1:0] == 2'(b));
            end
            for (int b = 0; b < 8; b++) begin
                bank_read[b] <= !gw_valid && request[b];
            end
            bank_read_done <= bank_read;
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 8; b++) begin
            if (gw_valid) begin
                bank_address[b] <= gw_word[9:2];
            end else if (request[b]) begin
                bank_address[b] <= request_address[8 * b +: 8];
            end
        end
    end

    // BANKS OF STORE F
    aml_sram_256x64 u_bank_f0 (
        .clk  (clk),
        .men  (bank_write[0] || bank_read[0]),
        .wen  (bank_write[0]),
        .ren  (bank_read[0]),
        .addr (bank_address[0]),
        .din  (pair_data[0]),
        .bm   (pair_mask[0]),
        .dout (bank_dout[0])
    );

    aml_sram_256x64 u_bank_f1 (
        .clk  (clk),
        .men  (bank_write[1] || bank_read[1]),
        .wen  (bank_write[1]),
        .ren  (bank_read[1]),
        .addr (bank_address[1]),
        .din  (pair_data[0]),
        .bm   (pair_mask[0]),
        .dout (bank_dout[1])
    );

    aml_sram_256x64 u_bank_f2 (
        .clk  (clk),
        .men  (bank_write[2] || bank_read[2]),
        .wen  (bank_write[2]),
        .ren  (bank_read[2]),
        .addr (bank_address[2]),
        .din  (pair_data[1]),
        .bm   (pair_mask[1]),
        .dout (bank_dout[2])
    );

    aml_sram_256x64 u_bank_f3 (
        .clk  (clk),
        .men  (bank_write[3] || bank_read[3]),
        .wen  (bank_write[3]),
        .ren  (bank_read[3]),
        .addr (bank_address[3]),
        .din  (pair_data[1]),
        .bm   (pair_mask[1]),
        .dout (bank_dout[3])
    );

    // BANKS OF STORE M
    aml_sram_256x64 u_bank_m0 (
        .clk  (clk),
        .men  (bank_write[0] || bank_read[4]),
        .wen  (bank_write[0]),
        .ren  (bank_read[4]),
        .addr (bank_address[4]),
        .din  (pair_data[2]),
        .bm   (pair_mask[2]),
        .dout (bank_dout[4])
    );

    aml_sram_256x64 u_bank_m1 (
        .clk  (clk),
        .men  (bank_write[1] || bank_read[5]),
        .wen  (bank_write[1]),
        .ren  (bank_read[5]),
        .addr (bank_address[5]),
        .din  (pair_data[2]),
        .bm   (pair_mask[2]),
        .dout (bank_dout[5])
    );

    aml_sram_256x64 u_bank_m2 (
        .clk  (clk),
        .men  (bank_write[2] || bank_read[6]),
        .wen  (bank_write[2]),
        .ren  (bank_read[6]),
        .addr (bank_address[6]),
        .din  (pair_data[3]),
        .bm   (pair_mask[3]),
        .dout (bank_dout[6])
    );

    aml_sram_256x64 u_bank_m3 (
        .clk  (clk),
        .men  (bank_write[3] || bank_read[7]),
        .wen  (bank_write[3]),
        .ren  (bank_read[7]),
        .addr (bank_address[7]),
        .din  (pair_data[3]),
        .bm   (pair_mask[3]),
        .dout (bank_dout[7])
    );

    // BANK OUTPUT REGISTERS
    // Nothing may sit between a macro output and its register, because the macro uses most of
    // the cycle. The gate enable is the read flag of the previous cycle, a flop.
    for (genvar b = 0; b < 8; b++) begin : g_output
        logic        output_clk;
        logic [63:0] dout_q;

        aml_clock_gate u_gate (
            .clk         (clk),
            .enable      (bank_read_done[b]),
            .test_enable (test_enable),
            .gclk        (output_clk)
        );

        always_ff @(posedge output_clk) begin
            dout_q <= bank_dout[b];
        end

        assign bank_output[64 * b +: 64] = dout_q;
    end

    assign f_span = bank_output[255:0];
    assign m_span = bank_output[511:256];

endmodule
