module psw_registers_counter (
    input  wire        clock,
    input  wire        reset,
    input  wire [1:0]  step,
    output reg  [15:0] count
);

    always @(posedge clock) begin
        if (reset) begin
            count <= 16'd0;
        end else begin
            count <= count + {14'd0, step};
        end
    end

endmodule
