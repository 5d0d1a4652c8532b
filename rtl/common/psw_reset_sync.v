module psw_reset_sync (
    input  wire clock,
    input  wire reset_in_n,
    input  wire scan_mode,
    output wire reset_out_n
);

    reg sync_stage1;
    reg sync_stage2;

    always @(posedge clock or negedge reset_in_n) begin
        if (!reset_in_n) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
        end
    end

    // the stages stay out of the scan chains, so scan_mode forces the domain out of reset
    assign reset_out_n = sync_stage2 | scan_mode;

endmodule
