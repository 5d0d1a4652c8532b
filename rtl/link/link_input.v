module link_input (
    input  wire         rx_clk,
    input  wire         rx_reset_n,
    input  wire [127:0] rx_data,
    input  wire [1:0]   rx_lock,
    output reg  [127:0] word,
    output wire         word_lost,
    output reg  [1:0]   lock,
    output reg          heartbeat
);

    reg heartbeat_phase;

    // port registers
    always @(posedge rx_clk) begin
        word <= rx_data;
    end

    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            lock <= 2'b00;
        end else begin
            lock <= rx_lock;
        end
    end

    // lane check
    assign word_lost = ~&lock;

    // heartbeat for the stopped clock check
    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            heartbeat_phase <= 1'b0;
            heartbeat <= 1'b0;
        end else begin
            heartbeat_phase <= ~heartbeat_phase;
            heartbeat <= heartbeat ^ heartbeat_phase;
        end
    end

endmodule
