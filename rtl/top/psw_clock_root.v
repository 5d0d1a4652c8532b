module psw_clock_root (
    input  wire       core_clk,
    input  wire       reg_clk,
    input  wire [3:0] rx_clk,
    input  wire       scan_clk,
    input  wire       scan_mode,
    input  wire       core_rst_n,
    input  wire       reg_rst_n,
    output wire       core_tree_clk,
    output wire       reg_tree_clk,
    output wire [3:0] rx_tree_clk,
    output wire       core_rst,
    output wire       reg_rst
);

    // test clock muxes
    psw_clock_mux u_core_mux (
        .clock_func (core_clk),
        .clock_test (scan_clk),
        .select     (scan_mode),
        .clock_out  (core_tree_clk)
    );

    psw_clock_mux u_reg_mux (
        .clock_func (reg_clk),
        .clock_test (scan_clk),
        .select     (scan_mode),
        .clock_out  (reg_tree_clk)
    );

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_rx
            psw_clock_mux u_rx_mux (
                .clock_func (rx_clk[link]),
                .clock_test (scan_clk),
                .select     (scan_mode),
                .clock_out  (rx_tree_clk[link])
            );
        end
    endgenerate

    // reset synchronizers
    wire core_rst_sync_n;
    wire reg_rst_sync_n;

    psw_reset_sync u_core_reset (
        .clock       (core_tree_clk),
        .reset_in_n  (core_rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (core_rst_sync_n)
    );

    psw_reset_sync u_reg_reset (
        .clock       (reg_tree_clk),
        .reset_in_n  (reg_rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (reg_rst_sync_n)
    );

    assign core_rst = ~core_rst_sync_n;
    assign reg_rst = ~reg_rst_sync_n;

endmodule
