module psw_plane_buffer (
    input  wire         core_clk,
    input  wire         write_enable,
    input  wire [6:0]   write_slot,
    input  wire [1:0]   write_entry,
    input  wire [511:0] write_data,
    input  wire         read_enable,
    input  wire [6:0]   read_slot,
    input  wire [1:0]   read_entry,
    output wire [511:0] read_data
);

    // one access a cycle, a read takes the address
    wire       access_bank = read_enable ? read_entry[0] : write_entry[0];
    wire [7:0] address = read_enable ? {read_slot, read_entry[1]} : {write_slot, write_entry[1]};
    wire       access = read_enable | write_enable;
    wire       macro_write = write_enable & ~read_enable;
    wire [1:0] bank_enable = {access & access_bank, access & ~access_bank};

    // macros
    wire [255:0] bank0_low;
    wire [255:0] bank0_high;
    wire [255:0] bank1_low;
    wire [255:0] bank1_high;

    fakeram7_256x256 u_bank0_low (
        .clk     (core_clk),
        .ce_in   (bank_enable[0]),
        .we_in   (macro_write),
        .addr_in (address),
        .wd_in   (write_data[255:0]),
        .rd_out  (bank0_low)
    );

    fakeram7_256x256 u_bank1_low (
        .clk     (core_clk),
        .ce_in   (bank_enable[1]),
        .we_in   (macro_write),
        .addr_in (address),
        .wd_in   (write_data[255:0]),
        .rd_out  (bank1_low)
    );

    fakeram7_256x256 u_bank0_high (
        .clk     (core_clk),
        .ce_in   (bank_enable[0]),
        .we_in   (macro_write),
        .addr_in (address),
        .wd_in   (write_data[511:256]),
        .rd_out  (bank0_high)
    );

    fakeram7_256x256 u_bank1_high (
        .clk     (core_clk),
        .ce_in   (bank_enable[1]),
        .we_in   (macro_write),
        .addr_in (address),
        .wd_in   (write_data[511:256]),
        .rd_out  (bank1_high)
    );

    // bank select, registered in each half, one cycle after the read
    psw_bank_select u_select_low (
        .core_clk    (core_clk),
        .select_next (read_entry[0]),
        .bank0       (bank0_low),
        .bank1       (bank1_low),
        .selected    (read_data[255:0])
    );

    psw_bank_select u_select_high (
        .core_clk    (core_clk),
        .select_next (read_entry[0]),
        .bank0       (bank0_high),
        .bank1       (bank1_high),
        .selected    (read_data[511:256])
    );

endmodule
