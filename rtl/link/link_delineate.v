module link_delineate (
    input  wire         rx_clk,
    input  wire         rx_reset_n,
    input  wire [127:0] word,
    input  wire         word_lost,
    output reg          write_valid,
    output reg  [127:0] write_word,
    output reg          write_start,
    output reg          write_end,
    output reg          write_good,
    output reg          in_sync
);

    wire         window_good;
    reg  [127:0] word_delay1;
    reg  [127:0] word_delay2;
    reg          lost_delay1;
    reg          lost_delay2;
    reg          presync;
    reg  [2:0]   position;
    reg  [2:0]   good_count;
    reg  [2:0]   bad_count;
    wire         cell_end;

    // window check, two stages behind the word
    link_crc_window u_crc_window (
        .rx_clk      (rx_clk),
        .word        (word),
        .window_good (window_good)
    );

    always @(posedge rx_clk) begin
        word_delay1 <= word;
        word_delay2 <= word_delay1;
    end

    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            lost_delay1 <= 1'b1;
            lost_delay2 <= 1'b1;
        end else begin
            lost_delay1 <= word_lost;
            lost_delay2 <= lost_delay1;
        end
    end

    // hunt, presync and sync
    assign cell_end = (position == 3'd4);

    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            presync <= 1'b0;
            in_sync <= 1'b0;
            position <= 3'd0;
            good_count <= 3'd0;
            bad_count <= 3'd0;
        end else if (lost_delay2) begin
            presync <= 1'b0;
            in_sync <= 1'b0;
            position <= 3'd0;
        end else if (presync || in_sync) begin
            if (cell_end) begin
                position <= 3'd0;
            end else begin
                position <= position + 3'd1;
            end
            if (cell_end && presync) begin
                if (!window_good) begin
                    presync <= 1'b0;
                end else if (good_count == 3'd5) begin
                    presync <= 1'b0;
                    in_sync <= 1'b1;
                    bad_count <= 3'd0;
                end else begin
                    good_count <= good_count + 3'd1;
                end
            end
            if (cell_end && in_sync) begin
                if (window_good) begin
                    bad_count <= 3'd0;
                end else if (bad_count == 3'd6) begin
                    in_sync <= 1'b0;
                end else begin
                    bad_count <= bad_count + 3'd1;
                end
            end
        end else if (window_good) begin
            presync <= 1'b1;
            position <= 3'd0;
            good_count <= 3'd1;
        end
    end

    // words towards the fifo, only in sync
    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= in_sync && !lost_delay2;
        end
    end

    always @(posedge rx_clk) begin
        write_word <= word_delay2;
        write_start <= (position == 3'd0);
        write_end <= cell_end;
        write_good <= cell_end && window_good;
    end

endmodule
