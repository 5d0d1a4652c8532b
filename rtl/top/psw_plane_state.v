module psw_plane_state #(
    parameter PLANE = 0
) (
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        running,
    input  wire        sweep,
    input  wire [6:0]  sweep_slot,

    input  wire        turn_read,
    input  wire [6:0]  turn_slot,
    input  wire        arrival_read,
    input  wire [6:0]  arrival_slot,
    output wire [63:0] merged_word,

    input  wire        update_valid,
    input  wire [6:0]  update_slot,
    input  wire [63:0] update_mask,
    input  wire [63:0] update_data,
    input  wire        queue_write,
    input  wire [6:0]  queue_slot,
    input  wire [63:0] queue_mask,
    input  wire [63:0] queue_data,

    input  wire        state_req,
    input  wire        state_plane,
    input  wire [6:0]  state_slot,
    output reg         state_done,
    output reg  [63:0] state_rdata
);

    localparam [63:0] EMPTY_WORD = 64'h0000_0020_0000_0000;

    // register read in a free arrival phase, as turns hold every phase 0
    reg  register_read_q;
    wire register_busy = register_read_q | state_done;
    wire register_read = state_req & (state_plane == PLANE) & running
                       & ~arrival_read & ~turn_read & ~register_busy;

    // read port
    wire        read_enable = turn_read | arrival_read | register_read;
    wire [6:0]  read_address = turn_read ? turn_slot : (arrival_read ? arrival_slot : state_slot);
    wire [63:0] memory_word;

    // write port
    wire        write_enable = sweep | update_valid | queue_write;
    wire [6:0]  write_address = sweep ? sweep_slot : (update_valid ? update_slot : queue_slot);
    wire [63:0] write_mask = sweep ? {64{1'b1}} : (update_valid ? update_mask : queue_mask);
    wire [63:0] write_data = sweep ? EMPTY_WORD : (update_valid ? update_data : queue_data);

    psw_state_ram u_ram (
        .core_clk      (core_clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (memory_word),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask)
    );

    // previous write kept for one cycle
    reg        previous_valid;
    reg [6:0]  previous_slot;
    reg [63:0] previous_mask;
    reg [63:0] previous_data;
    reg [6:0]  read_slot_q;

    always @(posedge core_clk) begin
        if (core_rst) begin
            previous_valid <= 1'b0;
        end else begin
            previous_valid <= write_enable;
        end
        previous_slot <= write_address;
        previous_mask <= write_mask;
        previous_data <= write_data;
        read_slot_q <= read_address;
    end

    // bypass of the writes in the read cycle and the cycle after it. No read
    // runs during the sweep, so the write of the read cycle is an update or
    // the queue head, each compared on its own.
    wire        previous_hit = previous_valid & (previous_slot == read_slot_q);
    wire        update_hit = update_valid & (update_slot == read_slot_q);
    wire        queue_hit = queue_write & ~update_valid & (queue_slot == read_slot_q);
    wire [63:0] previous_part = previous_hit ? previous_mask : 64'd0;
    wire [63:0] current_part = (update_hit ? update_mask : 64'd0) | (queue_hit ? queue_mask : 64'd0);
    wire [63:0] current_data = (update_hit ? update_data & update_mask : 64'd0)
                             | (queue_hit ? queue_data & queue_mask : 64'd0);
    wire [63:0] bypass_mask = previous_part | current_part;
    wire [63:0] bypass_data = current_data | (previous_data & previous_part & ~current_part);

    assign merged_word = (memory_word & ~bypass_mask) | bypass_data;

    // register read result
    always @(posedge core_clk) begin
        if (core_rst) begin
            register_read_q <= 1'b0;
            state_done <= 1'b0;
        end else begin
            register_read_q <= register_read;
            state_done <= register_read_q;
        end
        if (register_read_q) begin
            state_rdata <= memory_word;
        end
    end

endmodule
