module psw_west_in #(
    // one stage in the middle of the channel between the rows splits the
    // 420 um from the west edge to u_link3 into two wires of about 240 um,
    // and feeds all four partitions so their arrival times stay aligned
    parameter TOD_STAGES = 1
) (
    input  wire        core_clk,
    input  wire [1:0]  plane_fault,
    input  wire [31:0] tod,
    output reg  [1:0]  plane_fault_q,
    output wire [31:0] link_tod
);

    // port registers
    reg [31:0] tod_q;

    always @(posedge core_clk) begin
        plane_fault_q <= plane_fault;
        tod_q <= tod;
    end

    // tod pipeline
    reg [31:0] tod_stage [1:TOD_STAGES];
    integer    stage;

    always @(posedge core_clk) begin
        tod_stage[1] <= tod_q;
        for (stage = 2; stage <= TOD_STAGES; stage = stage + 1) begin
            tod_stage[stage] <= tod_stage[stage - 1];
        end
    end

    assign link_tod = tod_stage[TOD_STAGES];

endmodule
