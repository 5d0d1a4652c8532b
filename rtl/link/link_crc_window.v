module link_crc_window (
    input  wire         rx_clk,
    input  wire [127:0] word,
    output wire         window_good
);

    localparam [31:0] POLYNOMIAL = 32'h04C11DB7;
    localparam [31:0] INITIAL_REMAINDER = 32'hFFFFFFFF;

    // row of the matrix that reduces a word to w(x) mod G
    function [127:0] word_mask;
        input [4:0] row;
        integer exponent;
        reg [31:0] power;
        begin
            power = 32'd1;
            word_mask = 128'd0;
            for (exponent = 0; exponent < 128; exponent = exponent + 1) begin
                word_mask[exponent] = power[row];
                power = {power[30:0], 1'b0} ^ (power[31] ? POLYNOMIAL : 32'd0);
            end
        end
    endfunction

    // row of the matrix that sums p(n-k) x^(128k) mod G over the five words
    function [159:0] window_mask;
        input [4:0] row;
        integer exponent;
        reg [31:0] power;
        begin
            power = 32'd1;
            window_mask = 160'd0;
            for (exponent = 0; exponent < 544; exponent = exponent + 1) begin
                if (exponent % 128 < 32) begin
                    window_mask[(exponent / 128) * 32 + exponent % 128] = power[row];
                end
                power = {power[30:0], 1'b0} ^ (power[31] ? POLYNOMIAL : 32'd0);
            end
        end
    endfunction

    // value times x^shift mod G
    function [31:0] shifted_remainder;
        input [31:0] value;
        input integer shift;
        integer step;
        begin
            shifted_remainder = value;
            for (step = 0; step < shift; step = step + 1) begin
                shifted_remainder = {shifted_remainder[30:0], 1'b0} ^ (shifted_remainder[31] ? POLYNOMIAL : 32'd0);
            end
        end
    endfunction

    // a good cell has M(x) x^32 = I(x) x^640 mod G, and x^32 is a unit mod G
    localparam [31:0] GOOD_REMAINDER = shifted_remainder(INITIAL_REMAINDER, 608);

    wire [31:0]  word_remainder;
    wire [31:0]  window_sum;
    reg  [159:0] remainder_history;
    reg  [31:0]  window_remainder;

    genvar row;
    generate
        for (row = 0; row < 32; row = row + 1) begin : g_row
            localparam [127:0] WORD_MASK = word_mask(row);
            localparam [159:0] WINDOW_MASK = window_mask(row);
            assign word_remainder[row] = ^(word & WORD_MASK);
            assign window_sum[row] = ^(remainder_history & WINDOW_MASK);
        end
    endgenerate

    // partial remainders of the last five words, newest in the low bits
    always @(posedge rx_clk) begin
        remainder_history <= {remainder_history[127:0], word_remainder};
    end

    always @(posedge rx_clk) begin
        window_remainder <= window_sum;
    end

    assign window_good = (window_remainder == GOOD_REMAINDER);

endmodule
