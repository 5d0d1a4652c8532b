module link_fifo #(
    parameter DEPTH = 12
) (
    input  wire         rx_clk,
    input  wire         rx_reset_n,
    input  wire         scan_en,
    input  wire         write_valid,
    input  wire [127:0] write_word,
    input  wire         write_start,
    input  wire         write_end,
    input  wire         write_good,
    output reg          overflow_toggle,
    input  wire         core_clk,
    input  wire         core_reset_n,
    input  wire         read_ready,
    output reg          read_valid,
    output wire [127:0] read_word,
    output wire         read_start,
    output wire         read_end,
    output wire         read_good,
    output wire         flush_open,
    output wire         rx_busy_seen
);

    function integer pointer_bits;
        input integer depth;
        begin
            pointer_bits = 1;
            while ((1 << pointer_bits) < 2 * depth) begin
                pointer_bits = pointer_bits + 1;
            end
        end
    endfunction

    localparam WIDTH = pointer_bits(DEPTH);
    localparam [WIDTH-1:0] GRAY_OFFSET = (1 << (WIDTH - 1)) - DEPTH;
    localparam [WIDTH-1:0] LAST_COUNT = 2 * DEPTH - 1;
    localparam [WIDTH-1:0] HALF_COUNT = DEPTH;

    // cyclic gray code of length 2 x DEPTH from the middle of the reflected code
    function [WIDTH-1:0] gray_code;
        input [WIDTH-1:0] count;
        reg   [WIDTH-1:0] shifted;
        begin
            shifted = count + GRAY_OFFSET;
            gray_code = shifted ^ (shifted >> 1);
        end
    endfunction

    function [WIDTH-1:0] next_count;
        input [WIDTH-1:0] count;
        begin
            if (count == LAST_COUNT) begin
                next_count = {WIDTH{1'b0}};
            end else begin
                next_count = count + 1'b1;
            end
        end
    endfunction

    localparam [WIDTH-1:0] ZERO_GRAY = gray_code({WIDTH{1'b0}});
    localparam [WIDTH-1:0] HALF_GRAY = gray_code(HALF_COUNT);

    reg  [WIDTH-1:0] write_count;
    reg  [WIDTH-1:0] write_gray;
    reg  [WIDTH-1:0] full_count;
    reg  [WIDTH-1:0] full_gray;
    reg  [DEPTH-1:0] write_entry;
    reg              discarding;
    reg              flush_busy;
    reg              flush_ack;
    wire [WIDTH-1:0] read_gray_seen;
    wire             request_seen;
    wire             write_hold;
    wire             full;
    wire             write_open;
    wire             write_accept;
    wire [WIDTH-1:0] write_count_next;
    wire [WIDTH-1:0] full_count_next;

    reg  [WIDTH-1:0] read_count;
    reg  [WIDTH-1:0] read_gray;
    reg  [DEPTH-1:0] read_entry;
    reg              flush_request;
    reg              flush_release;
    wire [WIDTH-1:0] write_gray_seen;
    wire             ack_seen;
    wire             read_hold;
    wire             head_valid;
    wire             output_free;
    wire             read_take;
    wire [WIDTH-1:0] read_count_next;

    wire [130:0]     entry_data [0:DEPTH-1];
    reg  [130:0]     head_data;
    reg  [130:0]     read_data;

    // write side crossings
    psw_sync #(
        .WIDTH (WIDTH + 1)
    ) u_write_sync (
        .clock    (rx_clk),
        .data_in  ({flush_request, read_gray}),
        .data_out ({request_seen, read_gray_seen})
    );

    // write side flush: wait after reset, acknowledge a request
    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            flush_busy <= 1'b1;
            flush_ack <= 1'b0;
        end else if (flush_ack) begin
            if (!request_seen) begin
                flush_ack <= 1'b0;
            end
        end else if (request_seen) begin
            flush_busy <= 1'b0;
            flush_ack <= 1'b1;
        end
    end

    // the pointer is zero from the cycle in which the acknowledge rises
    assign write_hold = flush_busy || flush_ack || request_seen;
    assign full = (read_gray_seen == full_gray);
    assign write_open = write_valid && !write_hold && (write_start || !discarding);
    assign write_accept = write_open && !full;
    assign write_count_next = next_count(write_count);
    assign full_count_next = next_count(full_count);

    always @(posedge rx_clk) begin
        if (!rx_reset_n || write_hold) begin
            write_count <= {WIDTH{1'b0}};
            write_gray <= ZERO_GRAY;
            full_count <= HALF_COUNT;
            full_gray <= HALF_GRAY;
            write_entry <= {{(DEPTH - 1){1'b0}}, 1'b1};
        end else if (write_accept) begin
            write_count <= write_count_next;
            write_gray <= gray_code(write_count_next);
            full_count <= full_count_next;
            full_gray <= gray_code(full_count_next);
            write_entry <= {write_entry[DEPTH-2:0], write_entry[DEPTH-1]};
        end
    end

    // a cell that meets a full fifo is cut short and writing resumes at the next start
    always @(posedge rx_clk) begin
        if (!rx_reset_n || write_hold) begin
            discarding <= 1'b1;
        end else if (write_open) begin
            discarding <= full;
        end
    end

    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            overflow_toggle <= 1'b0;
        end else if (write_open && full) begin
            overflow_toggle <= ~overflow_toggle;
        end
    end

    // storage, one clock gate per entry
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire        entry_clock;
            reg [130:0] entry_word;

            psw_icg u_icg (
                .clock       (rx_clk),
                .enable      (write_accept && write_entry[entry]),
                .test_enable (scan_en),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_word <= {write_start, write_end, write_good, write_word};
            end

            assign entry_data[entry] = entry_word;
        end
    endgenerate

    // read side crossings, the acknowledge and the write pointer at equal depth
    psw_sync #(
        .WIDTH (WIDTH + 2)
    ) u_read_sync (
        .clock    (core_clk),
        .data_in  ({flush_busy, flush_ack, write_gray}),
        .data_out ({rx_busy_seen, ack_seen, write_gray_seen})
    );

    // read side flush: request, then release once the acknowledge falls
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            flush_request <= 1'b1;
            flush_release <= 1'b0;
        end else if (flush_request) begin
            if (ack_seen) begin
                flush_request <= 1'b0;
                flush_release <= 1'b1;
            end
        end else if (flush_release) begin
            if (!ack_seen) begin
                flush_release <= 1'b0;
            end
        end else if (rx_busy_seen) begin
            flush_request <= 1'b1;
        end
    end

    assign flush_open = flush_request || flush_release;
    assign read_hold = flush_open || rx_busy_seen;
    assign head_valid = !read_hold && (read_gray != write_gray_seen);
    assign output_free = !read_valid || read_ready;
    assign read_take = head_valid && output_free;
    assign read_count_next = next_count(read_count);

    always @(posedge core_clk) begin
        if (!core_reset_n || read_hold) begin
            read_count <= {WIDTH{1'b0}};
            read_gray <= ZERO_GRAY;
            read_entry <= {{(DEPTH - 1){1'b0}}, 1'b1};
        end else if (read_take) begin
            read_count <= read_count_next;
            read_gray <= gray_code(read_count_next);
            read_entry <= {read_entry[DEPTH-2:0], read_entry[DEPTH-1]};
        end
    end

    // read mux
    integer index;
    always @* begin
        head_data = 131'd0;
        for (index = 0; index < DEPTH; index = index + 1) begin
            head_data = head_data | ({131{read_entry[index]}} & entry_data[index]);
        end
    end

    // output register, so that the assembler decodes flags from a flip-flop
    always @(posedge core_clk) begin
        if (!core_reset_n || read_hold) begin
            read_valid <= 1'b0;
        end else if (output_free) begin
            read_valid <= head_valid;
        end
    end

    always @(posedge core_clk) begin
        if (read_take) begin
            read_data <= head_data;
        end
    end

    assign read_start = read_data[130];
    assign read_end = read_data[129];
    assign read_good = read_data[128];
    assign read_word = read_data[127:0];

endmodule
