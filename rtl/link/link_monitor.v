module link_monitor (
    input  wire       core_clk,
    input  wire       core_reset_n,
    input  wire [1:0] rx_lock,
    input  wire       rx_in_sync,
    input  wire       rx_heartbeat,
    input  wire       rx_overflow_toggle,
    input  wire       rx_busy_seen,
    input  wire       flush_open,
    input  wire       bad_crc_event,
    input  wire       drop_event,
    output reg        link_fault,
    output reg        link_sync,
    output reg        bad_crc_pulse,
    output reg        drop_pulse,
    output reg        overflow_pulse
);

    wire [1:0] lock_seen;
    wire       in_sync_seen;
    wire       heartbeat_seen;
    wire       overflow_seen;
    reg        heartbeat_last;
    reg  [6:0] quiet_cycles;
    wire       clock_stopped;
    reg        overflow_delayed;
    reg        overflow_last;

    psw_sync #(
        .WIDTH (5)
    ) u_status_sync (
        .clock    (core_clk),
        .data_in  ({rx_lock, rx_in_sync, rx_heartbeat, rx_overflow_toggle}),
        .data_out ({lock_seen, in_sync_seen, heartbeat_seen, overflow_seen})
    );

    // stopped recovered clock
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            heartbeat_last <= 1'b0;
            quiet_cycles <= 7'd0;
        end else begin
            heartbeat_last <= heartbeat_seen;
            if (heartbeat_seen != heartbeat_last) begin
                quiet_cycles <= 7'd0;
            end else if (!clock_stopped) begin
                quiet_cycles <= quiet_cycles + 7'd1;
            end
        end
    end

    assign clock_stopped = quiet_cycles[6];

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            link_fault <= 1'b1;
            link_sync <= 1'b0;
        end else begin
            link_fault <= !(&lock_seen) || !in_sync_seen || clock_stopped || rx_busy_seen || flush_open;
            link_sync <= in_sync_seen;
        end
    end

    // events
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            bad_crc_pulse <= 1'b0;
            drop_pulse <= 1'b0;
        end else begin
            bad_crc_pulse <= bad_crc_event;
            drop_pulse <= drop_event;
        end
    end

    // an rx reset clears the toggle, so its change is hidden while the write side is busy
    // the extra stage covers a toggle that resolves one cycle before the busy flag
    always @(posedge core_clk) begin
        overflow_delayed <= overflow_seen;
        overflow_last <= overflow_delayed;
    end

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            overflow_pulse <= 1'b0;
        end else begin
            overflow_pulse <= (overflow_delayed != overflow_last) && !rx_busy_seen;
        end
    end

endmodule
