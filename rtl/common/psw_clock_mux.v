module psw_clock_mux (
    input  wire clock_func,
    input  wire clock_test,
    input  wire select,
    output wire clock_out
);

    wire select_n;

    // the kit has no mux cell, so an and-or cell with an inverted select stands in
    INVx2_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clock_func),
        .A2 (select_n),
        .B1 (clock_test),
        .B2 (select),
        .Y  (clock_out)
    );

endmodule
