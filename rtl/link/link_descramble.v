module link_descramble (
    input  wire         rx_clk,
    input  wire         rx_reset_n,
    input  wire [127:0] scrambled_word,
    input  wire         scrambled_lost,
    output reg  [127:0] word,
    output reg          word_lost
);

    reg  [42:0]  previous_tail;
    wire [127:0] delayed_word;

    // bit 127 is sent first, so bits 127 to 85 take their history from the previous word
    assign delayed_word = {previous_tail, scrambled_word[127:43]};

    always @(posedge rx_clk) begin
        previous_tail <= scrambled_word[42:0];
        word <= scrambled_word ^ delayed_word;
    end

    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            word_lost <= 1'b1;
        end else begin
            word_lost <= scrambled_lost;
        end
    end

endmodule
