module psw_schedule_discard (
    input  wire [15:0] high_seq,
    input  wire [15:0] next_seq,
    output wire [3:0]  discard
);

    // entry e holds the newest sequence up to high_seq that ends in e
    wire [15:0] ahead = high_seq - next_seq;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            localparam [1:0] ENTRY = entry;
            wire [1:0]  back = high_seq[1:0] - ENTRY;
            wire [15:0] implied_offset = ahead - {14'd0, back};
            assign discard[entry] = (implied_offset > 16'd3);
        end
    endgenerate

endmodule
