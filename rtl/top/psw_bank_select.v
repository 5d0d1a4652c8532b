// kept apart in synthesis, so that each half's bank select stays one gate a
// bit beside its macros and only the selected word travels to the centre.
// Each half registers its own select, so that the register stands in its
// half's pin channel and drives only that half's 256 gates.
(* keep_hierarchy *)
module psw_bank_select (
    input  wire         core_clk,
    input  wire         select_next,
    input  wire [255:0] bank0,
    input  wire [255:0] bank1,
    output wire [255:0] selected
);

    reg select;

    always @(posedge core_clk) begin
        select <= select_next;
    end

    assign selected = select ? bank1 : bank0;

endmodule
