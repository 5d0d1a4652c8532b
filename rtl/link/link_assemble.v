module link_assemble (
    input  wire         core_clk,
    input  wire         core_reset_n,
    input  wire [31:0]  tod,
    input  wire         read_valid,
    input  wire [127:0] read_word,
    input  wire         read_start,
    input  wire         read_end,
    input  wire         read_good,
    output wire         read_ready,
    input  wire         holding_free,
    input  wire         holding_empty,
    output reg          complete,
    output reg  [511:0] payload,
    output reg  [6:0]   slot,
    output reg  [15:0]  sequence_number,
    output reg  [31:0]  send_time,
    output reg  [31:0]  arrival_time,
    output wire         bad_crc_event,
    output wire         drop_event
);

    reg  [2:0] position;
    reg        idle_cell;
    wire       take;
    wire       first_word;
    wire       next_word;
    wire       fifth_word;
    wire       cell_closed;

    // reads wait for an empty holding register, so cell_ready reaches only the holding register
    assign read_ready = !complete || holding_empty;
    assign take = read_valid && read_ready;
    assign first_word = take && read_start;
    assign next_word = take && !read_start && (position != 3'd0);
    assign fifth_word = next_word && (position == 3'd4);
    assign cell_closed = fifth_word && read_end;

    // events
    assign drop_event = (first_word && (position != 3'd0)) || (next_word && (read_end != (position == 3'd4)));
    assign bad_crc_event = cell_closed && !read_good;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            position <= 3'd0;
        end else if (first_word) begin
            position <= 3'd1;
        end else if (next_word) begin
            if (read_end || (position == 3'd4)) begin
                position <= 3'd0;
            end else begin
                position <= position + 3'd1;
            end
        end
    end

    // good idle cells end here without an event
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            complete <= 1'b0;
        end else if (cell_closed && read_good && !idle_cell) begin
            complete <= 1'b1;
        end else if (holding_free) begin
            complete <= 1'b0;
        end
    end

    // header and payload slices by word
    always @(posedge core_clk) begin
        if (first_word) begin
            idle_cell <= read_word[127];
            slot <= read_word[126:120];
            sequence_number <= read_word[119:104];
            send_time <= read_word[103:72];
            payload[511:480] <= read_word[31:0];
        end
        if (next_word && (position == 3'd1)) begin
            payload[479:352] <= read_word;
        end
        if (next_word && (position == 3'd2)) begin
            payload[351:224] <= read_word;
        end
        if (next_word && (position == 3'd3)) begin
            payload[223:96] <= read_word;
        end
        if (fifth_word) begin
            payload[95:0] <= read_word[127:32];
            arrival_time <= tod;
        end
    end

endmodule
