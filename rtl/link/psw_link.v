`ifndef PSW_FIFO_DEPTH
`define PSW_FIFO_DEPTH 14
`endif

module psw_link #(
    parameter FIFO_DEPTH = `PSW_FIFO_DEPTH
) (
    input  wire         rx_clk,
    input  wire         rx_rst_n,
    input  wire [127:0] rx_data,
    input  wire [1:0]   rx_lock,
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire [31:0]  tod,
    output wire         cell_valid,
    input  wire         cell_ready,
    output wire [511:0] cell_payload,
    output wire [6:0]   cell_slot,
    output wire [15:0]  cell_seq,
    output wire [31:0]  cell_send_time,
    output wire [31:0]  cell_arrival_time,
    output wire         link_fault,
    output wire         link_sync,
    output wire         bad_crc_pulse,
    output wire         drop_pulse,
    output wire         overflow_pulse,
    input  wire         scan_mode,
    input  wire         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [3:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]   scan_out
);

    wire         rx_reset_n;
    wire         core_reset_n;

    wire [127:0] input_word;
    wire         input_lost;
    wire [1:0]   lock;
    wire         heartbeat;

    wire [127:0] descrambled_word;
    wire         descrambled_lost;

    wire         write_valid;
    wire [127:0] write_word;
    wire         write_start;
    wire         write_end;
    wire         write_good;
    wire         in_sync;

    wire         overflow_toggle;
    wire         read_ready;
    wire         read_valid;
    wire [127:0] read_word;
    wire         read_start;
    wire         read_end;
    wire         read_good;
    wire         flush_open;
    wire         rx_busy_seen;

    wire         holding_free;
    wire         holding_empty;
    wire         complete;
    wire [511:0] payload;
    wire [6:0]   slot;
    wire [15:0]  sequence_number;
    wire [31:0]  send_time;
    wire [31:0]  arrival_time;
    wire         bad_crc_event;
    wire         drop_event;

    assign scan_out = 4'b0000;

    // resets
    psw_reset_sync u_rx_reset_sync (
        .clock       (rx_clk),
        .reset_in_n  (rx_rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (rx_reset_n)
    );

    psw_reset_sync u_core_reset_sync (
        .clock       (core_clk),
        .reset_in_n  (core_rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (core_reset_n)
    );

    // rx domain
    link_input u_input (
        .rx_clk     (rx_clk),
        .rx_reset_n (rx_reset_n),
        .rx_data    (rx_data),
        .rx_lock    (rx_lock),
        .word       (input_word),
        .word_lost  (input_lost),
        .lock       (lock),
        .heartbeat  (heartbeat)
    );

    link_descramble u_descramble (
        .rx_clk         (rx_clk),
        .rx_reset_n     (rx_reset_n),
        .scrambled_word (input_word),
        .scrambled_lost (input_lost),
        .word           (descrambled_word),
        .word_lost      (descrambled_lost)
    );

    link_delineate u_delineate (
        .rx_clk      (rx_clk),
        .rx_reset_n  (rx_reset_n),
        .word        (descrambled_word),
        .word_lost   (descrambled_lost),
        .write_valid (write_valid),
        .write_word  (write_word),
        .write_start (write_start),
        .write_end   (write_end),
        .write_good  (write_good),
        .in_sync     (in_sync)
    );

    // crossing
    link_fifo #(
        .DEPTH (FIFO_DEPTH)
    ) u_fifo (
        .rx_clk          (rx_clk),
        .rx_reset_n      (rx_reset_n),
        .scan_en         (scan_en),
        .write_valid     (write_valid),
        .write_word      (write_word),
        .write_start     (write_start),
        .write_end       (write_end),
        .write_good      (write_good),
        .overflow_toggle (overflow_toggle),
        .core_clk        (core_clk),
        .core_reset_n    (core_reset_n),
        .read_ready      (read_ready),
        .read_valid      (read_valid),
        .read_word       (read_word),
        .read_start      (read_start),
        .read_end        (read_end),
        .read_good       (read_good),
        .flush_open      (flush_open),
        .rx_busy_seen    (rx_busy_seen)
    );

    // core domain
    link_assemble u_assemble (
        .core_clk        (core_clk),
        .core_reset_n    (core_reset_n),
        .tod             (tod),
        .read_valid      (read_valid),
        .read_word       (read_word),
        .read_start      (read_start),
        .read_end        (read_end),
        .read_good       (read_good),
        .read_ready      (read_ready),
        .holding_free    (holding_free),
        .holding_empty   (holding_empty),
        .complete        (complete),
        .payload         (payload),
        .slot            (slot),
        .sequence_number (sequence_number),
        .send_time       (send_time),
        .arrival_time    (arrival_time),
        .bad_crc_event   (bad_crc_event),
        .drop_event      (drop_event)
    );

    link_output u_output (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .complete          (complete),
        .payload           (payload),
        .slot              (slot),
        .sequence_number   (sequence_number),
        .send_time         (send_time),
        .arrival_time      (arrival_time),
        .holding_free      (holding_free),
        .holding_empty     (holding_empty),
        .cell_ready        (cell_ready),
        .cell_valid        (cell_valid),
        .cell_payload      (cell_payload),
        .cell_slot         (cell_slot),
        .cell_seq          (cell_seq),
        .cell_send_time    (cell_send_time),
        .cell_arrival_time (cell_arrival_time)
    );

    link_monitor u_monitor (
        .core_clk           (core_clk),
        .core_reset_n       (core_reset_n),
        .rx_lock            (lock),
        .rx_in_sync         (in_sync),
        .rx_heartbeat       (heartbeat),
        .rx_overflow_toggle (overflow_toggle),
        .rx_busy_seen       (rx_busy_seen),
        .flush_open         (flush_open),
        .bad_crc_event      (bad_crc_event),
        .drop_event         (drop_event),
        .link_fault         (link_fault),
        .link_sync          (link_sync),
        .bad_crc_pulse      (bad_crc_pulse),
        .drop_pulse         (drop_pulse),
        .overflow_pulse     (overflow_pulse)
    );

endmodule
