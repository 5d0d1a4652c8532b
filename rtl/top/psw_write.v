module psw_write (
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire [2:0]   phase,
    input  wire         running,
    input  wire         scan_en,

    input  wire         first_valid,
    output reg          first_ready,
    input  wire [511:0] first_payload,
    input  wire [6:0]   first_slot,
    input  wire [15:0]  first_seq,
    input  wire [31:0]  first_send_time,
    input  wire [31:0]  first_arrival_time,

    input  wire         second_valid,
    output reg          second_ready,
    input  wire [511:0] second_payload,
    input  wire [6:0]   second_slot,
    input  wire [15:0]  second_seq,
    input  wire [31:0]  second_send_time,
    input  wire [31:0]  second_arrival_time,

    output wire         arrival_read,
    output wire [6:0]   arrival_slot,
    // only the sequences and the acquisition flags decide an arrival
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  merged_word,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg          update_valid,
    output reg  [6:0]   update_slot,
    output reg  [63:0]  update_mask,
    output reg  [63:0]  update_data,
    output reg  [15:0]  update_seq,
    output reg          update_set,

    output wire         buffer_write,
    output wire [6:0]   buffer_slot,
    output wire [1:0]   buffer_entry,
    output wire [511:0] buffer_data,

    output reg  [1:0]   window_drop
);

    // ready only in the link's own arrival phase
    always @(posedge core_clk) begin
        if (core_rst) begin
            first_ready <= 1'b0;
            second_ready <= 1'b0;
        end else begin
            first_ready <= running & phase[0];
            second_ready <= running & phase[1];
        end
    end

    wire first_take = first_valid & first_ready;
    wire second_take = second_valid & second_ready;

    assign arrival_read = first_take | second_take;
    assign arrival_slot = first_take ? first_slot : second_slot;

    // captured cells
    reg         first_held;
    reg [6:0]   first_held_slot;
    reg [15:0]  first_held_seq;
    reg [16:0]  first_held_low;
    reg [15:0]  first_held_high;
    reg [511:0] first_held_payload;
    reg         second_held;
    reg [6:0]   second_held_slot;
    reg [15:0]  second_held_seq;
    reg [16:0]  second_held_low;
    reg [15:0]  second_held_high;
    reg [511:0] second_held_payload;

    always @(posedge core_clk) begin
        if (core_rst) begin
            first_held <= 1'b0;
            second_held <= 1'b0;
        end else begin
            first_held <= first_take;
            second_held <= second_take;
        end
    end

    // payloads and fields are held in gated registers
    wire first_clock;
    wire second_clock;

    psw_icg u_first_gate (
        .clock       (core_clk),
        .enable      (first_take),
        .test_enable (scan_en),
        .gated_clock (first_clock)
    );

    psw_icg u_second_gate (
        .clock       (core_clk),
        .enable      (second_take),
        .test_enable (scan_en),
        .gated_clock (second_clock)
    );

    always @(posedge first_clock) begin
        first_held_slot <= first_slot;
        first_held_seq <= first_seq;
        first_held_low <= {1'b0, first_arrival_time[15:0]} - {1'b0, first_send_time[15:0]};
        first_held_high <= first_arrival_time[31:16] - first_send_time[31:16];
        first_held_payload <= first_payload;
    end

    always @(posedge second_clock) begin
        second_held_slot <= second_slot;
        second_held_seq <= second_seq;
        second_held_low <= {1'b0, second_arrival_time[15:0]} - {1'b0, second_send_time[15:0]};
        second_held_high <= second_arrival_time[31:16] - second_send_time[31:16];
        second_held_payload <= second_payload;
    end

    // the arrival being checked, first link in phase 2 and second link in phase 0
    wire        check_valid = phase[2] ? first_held : second_held;
    wire        check_link = ~phase[2];
    wire [6:0]  check_slot = phase[2] ? first_held_slot : second_held_slot;
    wire [15:0] check_seq = phase[2] ? first_held_seq : second_held_seq;

    // latency, arrival time less send time, saturated to 16 bits with negative
    // differences read as zero. The halves are subtracted as the cell is
    // taken, and the borrow of the lower half is applied here by tests on the
    // upper difference alone, since this cycle has no room for a carry chain.
    wire [16:0] check_low = phase[2] ? first_held_low : second_held_low;
    wire [15:0] check_high = phase[2] ? first_held_high : second_held_high;
    wire        borrow = check_low[16];
    wire        high_rest = |check_high[14:0];
    wire        high_rest_one = check_high[14:0] == 15'd1;
    wire        negative = borrow ? ((check_high[15] & high_rest) | ~(check_high[15] | high_rest)) : check_high[15];
    wire        saturated = ~negative & (borrow ? ~high_rest_one : high_rest);
    wire [15:0] check_latency = negative ? 16'd0 : (saturated ? 16'hffff : check_low[15:0]);

    // window check
    wire [15:0] next_seq = merged_word[15:0];
    wire [15:0] high_seq = merged_word[31:16];
    wire        acquiring = merged_word[37];
    wire        reported = merged_word[38];
    wire        anchored = merged_word[56];

    // the window is found by equality with the cell's sequence and the three
    // below it, which are ready before the state word, so that no subtraction
    // of the merged word lies ahead of the update
    wire [15:0] check_back1 = check_seq - 16'd1;
    wire [15:0] check_back2 = check_seq - 16'd2;
    wire [15:0] check_back3 = check_seq - 16'd3;
    wire [3:0]  next_at = {next_seq == check_back3, next_seq == check_back2,
                           next_seq == check_back1, next_seq == check_seq};
    wire [2:0]  high_at = {high_seq == check_back3, high_seq == check_back2, high_seq == check_back1};
    wire        in_window = |next_at;

    // the three sequences after the cell, for an acquiring plane's high_seq
    wire [15:0] check_ahead1 = check_seq + 16'd1;
    wire [15:0] check_ahead2 = check_seq + 16'd2;
    wire [15:0] check_ahead3 = check_seq + 16'd3;
    wire        high_same = high_seq == check_seq;
    wire        high_near_ahead = (high_seq == check_ahead1) | (high_seq == check_ahead2)
                                | (high_seq == check_ahead3);

    // within the window the cell is later when high_seq lies behind next_seq
    // or between next_seq and the cell
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] high_offset = high_seq - next_seq;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        high_between = (next_at[1] & high_at[0])
                             | (next_at[2] & (high_at[0] | high_at[1]))
                             | (next_at[3] & (|high_at));
    wire        later = high_offset[15] | high_between;

    // a late copy must not restart the slot behind cells already played, so
    // only a cell ahead of the window sets outside, and an acquisition started
    // by outside drops cells behind its anchor. A cell behind the window sets
    // late, which restarts the slot only once its turns have skipped for
    // longer than a late copy can lag.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] next_offset = check_seq - next_seq;
    wire [15:0] acquire_offset = check_seq - high_seq;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        behind = next_offset[15];
    wire        acquire_later = ~reported | ~acquire_offset[15];
    wire        ahead = ~acquiring & ~in_window & ~behind;
    wire [3:0]  entry_bit = 4'b0001 << check_seq[1:0];

    // while acquiring, entry e must hold the newest sequence up to high_seq
    // that ends in e, or nothing. A cell four or more behind high_seq would
    // overwrite a newer one and is dropped, and a cell that raises high_seq
    // clears the entries of the sequences that it passes over.
    wire        acquire_stale = reported & acquire_offset[15] & ~high_near_ahead;
    wire        passes_one = reported & ~acquire_offset[15] & ~high_same & ~high_at[0];
    wire        passes_two = passes_one & ~high_at[1];
    wire        passes_three = passes_two & ~high_at[2];
    wire [3:0]  passed_entries = ({4{passes_one}} & {entry_bit[0], entry_bit[3:1]})
                               | ({4{passes_two}} & {entry_bit[1:0], entry_bit[3:2]})
                               | ({4{passes_three}} & {entry_bit[2:0], entry_bit[3]});

    wire        accept = acquiring ? ~(anchored & behind) & ~acquire_stale : in_window;
    wire        raise_high = acquiring ? acquire_later : later;

    reg [63:0] new_mask;
    reg [63:0] new_data;

    // the data fields do not wait for the acceptance, which comes last
    always @(*) begin
        new_data = 64'd0;
        new_data[31:16] = check_seq;
        new_data[35:32] = entry_bit;
        new_data[36] = check_link;
        new_data[38] = 1'b1;
        new_data[39] = ahead;
        new_data[55:40] = check_latency;
        new_data[57] = ~acquiring & behind;
        new_data[62] = 1'b1;   // carried since the last acquisition began

        new_mask = 64'd0;
        new_mask[31:16] = {16{accept & raise_high}};
        new_mask[35:32] = {4{accept}} & (entry_bit | (acquiring ? passed_entries : 4'd0));
        new_mask[36] = accept;
        new_mask[38] = accept & acquiring;
        new_mask[39] = accept | ahead;
        new_mask[55:40] = {16{accept}};
        new_mask[57] = accept | ~acquiring;
        new_mask[62] = accept;
    end

    // update, written in the cycle after the check
    always @(posedge core_clk) begin
        if (core_rst) begin
            update_valid <= 1'b0;
            window_drop <= 2'b00;
        end else begin
            update_valid <= check_valid & (phase[2] | phase[0]);
            window_drop <= {check_valid & phase[0] & ~accept, check_valid & phase[2] & ~accept};
        end
        update_slot <= check_slot;
        update_mask <= new_mask;
        update_data <= new_data;
        update_seq <= check_seq;
        update_set <= accept;
    end

    // buffer write, first link with its update and second link one cycle later
    reg second_accepted;

    always @(posedge core_clk) begin
        if (core_rst) begin
            second_accepted <= 1'b0;
        end else if (phase[1]) begin
            second_accepted <= update_valid & update_set;
        end
    end

    assign buffer_write = phase[0] ? (update_valid & update_set) : (phase[2] & second_accepted);
    assign buffer_slot = phase[0] ? first_held_slot : second_held_slot;
    assign buffer_entry = phase[0] ? first_held_seq[1:0] : second_held_seq[1:0];
    assign buffer_data = phase[0] ? first_held_payload : second_held_payload;

endmodule
