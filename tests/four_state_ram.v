module fakeram7_256x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] memory [0:255];

    wire address_known = ^addr_in !== 1'bx;
    wire write_possible = ce_in !== 1'b0 && we_in !== 1'b0;
    wire write_certain = ce_in === 1'b1 && we_in === 1'b1 && address_known;

    integer word;

    // a write that may or may not happen leaves its word unknown, and every
    // word if the address is unknown too
    always @(posedge clk) begin
        if (write_certain) begin
            memory[addr_in] <= wd_in;
        end else if (write_possible && address_known) begin
            memory[addr_in] <= 256'bx;
        end else if (write_possible) begin
            for (word = 0; word < 256; word = word + 1) begin
                memory[word] <= 256'bx;
            end
        end
        if (ce_in === 1'b1 && address_known) begin
            rd_out <= memory[addr_in];
        end else if (ce_in !== 1'b0) begin
            rd_out <= 256'bx;
        end
    end

endmodule
