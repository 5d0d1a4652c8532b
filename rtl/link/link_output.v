module link_output (
    input  wire         core_clk,
    input  wire         core_reset_n,
    input  wire         complete,
    input  wire [511:0] payload,
    input  wire [6:0]   slot,
    input  wire [15:0]  sequence_number,
    input  wire [31:0]  send_time,
    input  wire [31:0]  arrival_time,
    output wire         holding_free,
    output wire         holding_empty,
    input  wire         cell_ready,
    output reg          cell_valid,
    output reg  [511:0] cell_payload,
    output reg  [6:0]   cell_slot,
    output reg  [15:0]  cell_seq,
    output reg  [31:0]  cell_send_time,
    output reg  [31:0]  cell_arrival_time
);

    wire load;

    assign holding_empty = !cell_valid;
    assign holding_free = !cell_valid || cell_ready;
    assign load = complete && holding_free;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            cell_valid <= 1'b0;
        end else if (load) begin
            cell_valid <= 1'b1;
        end else if (cell_ready) begin
            cell_valid <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (load) begin
            cell_payload <= payload;
            cell_slot <= slot;
            cell_seq <= sequence_number;
            cell_send_time <= send_time;
            cell_arrival_time <= arrival_time;
        end
    end

endmodule
