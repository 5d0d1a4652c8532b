module psw_top (
    input  wire         rx0_clk,
    input  wire         rx0_rst_n,
    input  wire [127:0] rx0_data,
    input  wire [1:0]   rx0_lock,
    input  wire         rx1_clk,
    input  wire         rx1_rst_n,
    input  wire [127:0] rx1_data,
    input  wire [1:0]   rx1_lock,
    input  wire         rx2_clk,
    input  wire         rx2_rst_n,
    input  wire [127:0] rx2_data,
    input  wire [1:0]   rx2_lock,
    input  wire         rx3_clk,
    input  wire         rx3_rst_n,
    input  wire [127:0] rx3_data,
    input  wire [1:0]   rx3_lock,
    input  wire         core_clk,
    input  wire         core_rst_n,
    output wire [511:0] out_data,
    output wire [6:0]   out_slot,
    output wire [15:0]  out_rate_adj,
    output wire         out_valid,
    input  wire         out_ready,
    input  wire [1:0]   plane_fault,
    input  wire [31:0]  tod,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire [31:0]  reg_rdata,
    output wire         reg_ack,
    input  wire         scan_clk,
    input  wire         scan_mode,
    input  wire         scan_en,
    // the top's own chains are stitched by the flow
    // verilator lint_off UNUSEDSIGNAL
    input  wire [19:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [19:0]  scan_out
);

    // clocks and resets
    wire       core_tree_clk;
    wire       reg_tree_clk;
    wire [3:0] rx_tree_clk;
    wire       core_rst;
    wire       reg_rst;

    psw_clock_root u_clock_root (
        .core_clk      (core_clk),
        .reg_clk       (reg_clk),
        .rx_clk        ({rx3_clk, rx2_clk, rx1_clk, rx0_clk}),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .core_rst_n    (core_rst_n),
        .reg_rst_n     (reg_rst_n),
        .core_tree_clk (core_tree_clk),
        .reg_tree_clk  (reg_tree_clk),
        .rx_tree_clk   (rx_tree_clk),
        .core_rst      (core_rst),
        .reg_rst       (reg_rst)
    );

    // west edge
    wire [1:0]  plane_fault_q;
    wire [31:0] link_tod;

    psw_west_in u_west_in (
        .core_clk      (core_tree_clk),
        .plane_fault   (plane_fault),
        .tod           (tod),
        .plane_fault_q (plane_fault_q),
        .link_tod      (link_tod)
    );

    // link partitions
    wire         cell_valid [0:3];
    wire         cell_ready [0:3];
    wire [511:0] cell_payload [0:3];
    wire [6:0]   cell_slot [0:3];
    wire [15:0]  cell_seq [0:3];
    wire [31:0]  cell_send_time [0:3];
    wire [31:0]  cell_arrival_time [0:3];
    wire [3:0]   link_fault;
    wire [3:0]   link_sync;
    wire [3:0]   bad_crc_pulse;
    wire [3:0]   drop_pulse;
    wire [3:0]   overflow_pulse;

    psw_link u_link0 (
        .rx_clk            (rx_tree_clk[0]),
        .rx_rst_n          (rx0_rst_n),
        .rx_data           (rx0_data),
        .rx_lock           (rx0_lock),
        .core_clk          (core_tree_clk),
        .core_rst_n        (core_rst_n),
        .tod               (link_tod),
        .cell_valid        (cell_valid[0]),
        .cell_ready        (cell_ready[0]),
        .cell_payload      (cell_payload[0]),
        .cell_slot         (cell_slot[0]),
        .cell_seq          (cell_seq[0]),
        .cell_send_time    (cell_send_time[0]),
        .cell_arrival_time (cell_arrival_time[0]),
        .link_fault        (link_fault[0]),
        .link_sync         (link_sync[0]),
        .bad_crc_pulse     (bad_crc_pulse[0]),
        .drop_pulse        (drop_pulse[0]),
        .overflow_pulse    (overflow_pulse[0]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3:0]),
        .scan_out          (scan_out[3:0])
    );
    psw_link u_link1 (
        .rx_clk            (rx_tree_clk[1]),
        .rx_rst_n          (rx1_rst_n),
        .rx_data           (rx1_data),
        .rx_lock           (rx1_lock),
        .core_clk          (core_tree_clk),
        .core_rst_n        (core_rst_n),
        .tod               (link_tod),
        .cell_valid        (cell_valid[1]),
        .cell_ready        (cell_ready[1]),
        .cell_payload      (cell_payload[1]),
        .cell_slot         (cell_slot[1]),
        .cell_seq          (cell_seq[1]),
        .cell_send_time    (cell_send_time[1]),
        .cell_arrival_time (cell_arrival_time[1]),
        .link_fault        (link_fault[1]),
        .link_sync         (link_sync[1]),
        .bad_crc_pulse     (bad_crc_pulse[1]),
        .drop_pulse        (drop_pulse[1]),
        .overflow_pulse    (overflow_pulse[1]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:4]),
        .scan_out          (scan_out[7:4])
    );
    psw_link u_link2 (
        .rx_clk            (rx_tree_clk[2]),
        .rx_rst_n          (rx2_rst_n),
        .rx_data           (rx2_data),
        .rx_lock           (rx2_lock),
        .core_clk          (core_tree_clk),
        .core_rst_n        (core_rst_n),
        .tod               (link_tod),
        .cell_valid        (cell_valid[2]),
        .cell_ready        (cell_ready[2]),
        .cell_payload      (cell_payload[2]),
        .cell_slot         (cell_slot[2]),
        .cell_seq          (cell_seq[2]),
        .cell_send_time    (cell_send_time[2]),
        .cell_arrival_time (cell_arrival_time[2]),
        .link_fault        (link_fault[2]),
        .link_sync         (link_sync[2]),
        .bad_crc_pulse     (bad_crc_pulse[2]),
        .drop_pulse        (drop_pulse[2]),
        .overflow_pulse    (overflow_pulse[2]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:8]),
        .scan_out          (scan_out[11:8])
    );
    psw_link u_link3 (
        .rx_clk            (rx_tree_clk[3]),
        .rx_rst_n          (rx3_rst_n),
        .rx_data           (rx3_data),
        .rx_lock           (rx3_lock),
        .core_clk          (core_tree_clk),
        .core_rst_n        (core_rst_n),
        .tod               (link_tod),
        .cell_valid        (cell_valid[3]),
        .cell_ready        (cell_ready[3]),
        .cell_payload      (cell_payload[3]),
        .cell_slot         (cell_slot[3]),
        .cell_seq          (cell_seq[3]),
        .cell_send_time    (cell_send_time[3]),
        .cell_arrival_time (cell_arrival_time[3]),
        .link_fault        (link_fault[3]),
        .link_sync         (link_sync[3]),
        .bad_crc_pulse     (bad_crc_pulse[3]),
        .drop_pulse        (drop_pulse[3]),
        .overflow_pulse    (overflow_pulse[3]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[15:12]),
        .scan_out          (scan_out[15:12])
    );

    assign scan_out[19:16] = 4'd0;

    // plane A signals
    wire         arrival_read_a;
    wire [6:0]   arrival_slot_a;
    wire [63:0]  state_word_a;
    wire         update_valid_a;
    wire [6:0]   update_slot_a;
    wire [63:0]  update_mask_a;
    wire [63:0]  update_data_a;
    wire [15:0]  update_seq_a;
    wire         update_set_a;
    wire         buffer_write_a;
    wire [6:0]   buffer_write_slot_a;
    wire [1:0]   buffer_write_entry_a;
    wire [511:0] buffer_write_data_a;
    wire [511:0] read_data_a;
    wire         state_done_a;
    wire [63:0]  state_rdata_a;

    // plane B signals
    wire         arrival_read_b;
    wire [6:0]   arrival_slot_b;
    wire [63:0]  state_word_b;
    wire         update_valid_b;
    wire [6:0]   update_slot_b;
    wire [63:0]  update_mask_b;
    wire [63:0]  update_data_b;
    wire [15:0]  update_seq_b;
    wire         update_set_b;
    wire         buffer_write_b;
    wire [6:0]   buffer_write_slot_b;
    wire [1:0]   buffer_write_entry_b;
    wire [511:0] buffer_write_data_b;
    wire [511:0] read_data_b;
    wire         state_done_b;
    wire [63:0]  state_rdata_b;

    // schedule
    wire [2:0]  phase;
    wire        running;
    wire        sweep;
    wire [6:0]  sweep_slot;
    wire        turn_read;
    wire [6:0]  turn_slot;
    wire [6:0]  match_slot;
    wire        match_busy;
    wire        match_retry;
    wire        match_active;
    wire        match_pending;
    wire        cfg_req;
    wire [6:0]  cfg_slot;
    wire        cfg_write;
    wire        cfg_status;
    wire [22:0] cfg_wdata;
    wire        cfg_done;
    wire [31:0] cfg_rdata;
    wire        entry_valid;
    wire [1:0]  entry_kind;
    wire [6:0]  entry_slot;
    wire [15:0] entry_seq;
    wire [3:0]  entry_discard_a;
    wire [3:0]  entry_discard_b;
    wire [3:0]  entry_starved;
    wire        active_write;
    wire [6:0]  decision_slot;
    wire        active_value;
    wire        pending_clear;
    wire        skip_slip;
    wire        read_valid;
    wire [6:0]  read_slot;
    wire [15:0] read_seq;
    wire [1:0]  read_present;
    wire [15:0] read_rate;

    psw_schedule u_schedule (
        .core_clk        (core_tree_clk),
        .core_rst        (core_rst),
        .phase           (phase),
        .running         (running),
        .sweep           (sweep),
        .sweep_slot      (sweep_slot),
        .turn_read       (turn_read),
        .turn_slot       (turn_slot),
        .state_word_a    (state_word_a),
        .state_word_b    (state_word_b),
        .match_slot      (match_slot),
        .match_busy      (match_busy),
        .match_retry     (match_retry),
        .match_active    (match_active),
        .match_pending   (match_pending),
        .plane_fault_q   (plane_fault_q),
        .link_fault      (link_fault),
        .cfg_req         (cfg_req),
        .cfg_slot        (cfg_slot),
        .cfg_write       (cfg_write),
        .cfg_status      (cfg_status),
        .cfg_wdata       (cfg_wdata),
        .cfg_done        (cfg_done),
        .cfg_rdata       (cfg_rdata),
        .entry_valid     (entry_valid),
        .entry_kind      (entry_kind),
        .entry_slot      (entry_slot),
        .entry_seq       (entry_seq),
        .entry_discard_a (entry_discard_a),
        .entry_discard_b (entry_discard_b),
        .entry_starved   (entry_starved),
        .active_write    (active_write),
        .active_slot     (decision_slot),
        .active_value    (active_value),
        .pending_clear   (pending_clear),
        .skip_slip       (skip_slip),
        .read_valid      (read_valid),
        .read_slot       (read_slot),
        .read_seq        (read_seq),
        .read_present    (read_present),
        .read_rate       (read_rate)
    );

    // plane state, write and buffer of each plane
    wire        queue_write;
    wire [6:0]  queue_slot;
    wire [63:0] queue_data;
    wire [63:0] queue_mask_a;
    wire [63:0] queue_mask_b;
    wire        state_req;
    wire        state_plane;
    wire [6:0]  state_slot;
    wire        buffer_read;
    wire [6:0]  buffer_read_slot;
    wire [1:0]  buffer_read_entry;
    wire [3:0]  window_drop;

    // plane A
    psw_write u_write_a (
        .core_clk            (core_tree_clk),
        .core_rst            (core_rst),
        .phase               (phase),
        .running             (running),
        .scan_en             (scan_en),
        .first_valid         (cell_valid[0]),
        .first_ready         (cell_ready[0]),
        .first_payload       (cell_payload[0]),
        .first_slot          (cell_slot[0]),
        .first_seq           (cell_seq[0]),
        .first_send_time     (cell_send_time[0]),
        .first_arrival_time  (cell_arrival_time[0]),
        .second_valid        (cell_valid[1]),
        .second_ready        (cell_ready[1]),
        .second_payload      (cell_payload[1]),
        .second_slot         (cell_slot[1]),
        .second_seq          (cell_seq[1]),
        .second_send_time    (cell_send_time[1]),
        .second_arrival_time (cell_arrival_time[1]),
        .arrival_read        (arrival_read_a),
        .arrival_slot        (arrival_slot_a),
        .merged_word         (state_word_a),
        .update_valid        (update_valid_a),
        .update_slot         (update_slot_a),
        .update_mask         (update_mask_a),
        .update_data         (update_data_a),
        .update_seq          (update_seq_a),
        .update_set          (update_set_a),
        .buffer_write        (buffer_write_a),
        .buffer_slot         (buffer_write_slot_a),
        .buffer_entry        (buffer_write_entry_a),
        .buffer_data         (buffer_write_data_a),
        .window_drop         (window_drop[1:0])
    );

    psw_plane_state #(
        .PLANE (0)
    ) u_state_a (
        .core_clk     (core_tree_clk),
        .core_rst     (core_rst),
        .running      (running),
        .sweep        (sweep),
        .sweep_slot   (sweep_slot),
        .turn_read    (turn_read),
        .turn_slot    (turn_slot),
        .arrival_read (arrival_read_a),
        .arrival_slot (arrival_slot_a),
        .merged_word  (state_word_a),
        .update_valid (update_valid_a),
        .update_slot  (update_slot_a),
        .update_mask  (update_mask_a),
        .update_data  (update_data_a),
        .queue_write  (queue_write),
        .queue_slot   (queue_slot),
        .queue_mask   (queue_mask_a),
        .queue_data   (queue_data),
        .state_req    (state_req),
        .state_plane  (state_plane),
        .state_slot   (state_slot),
        .state_done   (state_done_a),
        .state_rdata  (state_rdata_a)
    );

    psw_plane_buffer u_buffer_a (
        .core_clk     (core_tree_clk),
        .write_enable (buffer_write_a),
        .write_slot   (buffer_write_slot_a),
        .write_entry  (buffer_write_entry_a),
        .write_data   (buffer_write_data_a),
        .read_enable  (buffer_read),
        .read_slot    (buffer_read_slot),
        .read_entry   (buffer_read_entry),
        .read_data    (read_data_a)
    );

    // plane B
    psw_write u_write_b (
        .core_clk            (core_tree_clk),
        .core_rst            (core_rst),
        .phase               (phase),
        .running             (running),
        .scan_en             (scan_en),
        .first_valid         (cell_valid[2]),
        .first_ready         (cell_ready[2]),
        .first_payload       (cell_payload[2]),
        .first_slot          (cell_slot[2]),
        .first_seq           (cell_seq[2]),
        .first_send_time     (cell_send_time[2]),
        .first_arrival_time  (cell_arrival_time[2]),
        .second_valid        (cell_valid[3]),
        .second_ready        (cell_ready[3]),
        .second_payload      (cell_payload[3]),
        .second_slot         (cell_slot[3]),
        .second_seq          (cell_seq[3]),
        .second_send_time    (cell_send_time[3]),
        .second_arrival_time (cell_arrival_time[3]),
        .arrival_read        (arrival_read_b),
        .arrival_slot        (arrival_slot_b),
        .merged_word         (state_word_b),
        .update_valid        (update_valid_b),
        .update_slot         (update_slot_b),
        .update_mask         (update_mask_b),
        .update_data         (update_data_b),
        .update_seq          (update_seq_b),
        .update_set          (update_set_b),
        .buffer_write        (buffer_write_b),
        .buffer_slot         (buffer_write_slot_b),
        .buffer_entry        (buffer_write_entry_b),
        .buffer_data         (buffer_write_data_b),
        .window_drop         (window_drop[3:2])
    );

    psw_plane_state #(
        .PLANE (1)
    ) u_state_b (
        .core_clk     (core_tree_clk),
        .core_rst     (core_rst),
        .running      (running),
        .sweep        (sweep),
        .sweep_slot   (sweep_slot),
        .turn_read    (turn_read),
        .turn_slot    (turn_slot),
        .arrival_read (arrival_read_b),
        .arrival_slot (arrival_slot_b),
        .merged_word  (state_word_b),
        .update_valid (update_valid_b),
        .update_slot  (update_slot_b),
        .update_mask  (update_mask_b),
        .update_data  (update_data_b),
        .queue_write  (queue_write),
        .queue_slot   (queue_slot),
        .queue_mask   (queue_mask_b),
        .queue_data   (queue_data),
        .state_req    (state_req),
        .state_plane  (state_plane),
        .state_slot   (state_slot),
        .state_done   (state_done_b),
        .state_rdata  (state_rdata_b)
    );

    psw_plane_buffer u_buffer_b (
        .core_clk     (core_tree_clk),
        .write_enable (buffer_write_b),
        .write_slot   (buffer_write_slot_b),
        .write_entry  (buffer_write_entry_b),
        .write_data   (buffer_write_data_b),
        .read_enable  (buffer_read),
        .read_slot    (buffer_read_slot),
        .read_entry   (buffer_read_entry),
        .read_data    (read_data_b)
    );

    // playout
    wire [1:0] slip_count;
    wire       switch_pulse;

    psw_playout u_playout (
        .core_clk          (core_tree_clk),
        .core_rst          (core_rst),
        .read_phase        (phase[1]),
        .data_phase        (phase[2]),
        .plane_fault_q     (plane_fault_q),
        .scan_en           (scan_en),
        .out_data          (out_data),
        .out_slot          (out_slot),
        .out_rate_adj      (out_rate_adj),
        .out_valid         (out_valid),
        .out_ready         (out_ready),
        .buffer_read       (buffer_read),
        .buffer_read_slot  (buffer_read_slot),
        .buffer_read_entry (buffer_read_entry),
        .read_data_a       (read_data_a),
        .read_data_b       (read_data_b),
        .match_slot        (match_slot),
        .match_busy        (match_busy),
        .match_retry       (match_retry),
        .match_active      (match_active),
        .match_pending     (match_pending),
        .read_valid        (read_valid),
        .read_slot         (read_slot),
        .read_seq          (read_seq),
        .read_present      (read_present),
        .read_rate         (read_rate),
        .entry_valid       (entry_valid),
        .entry_kind        (entry_kind),
        .entry_slot        (entry_slot),
        .entry_seq         (entry_seq),
        .entry_discard_a   (entry_discard_a),
        .entry_discard_b   (entry_discard_b),
        .entry_starved     (entry_starved),
        .active_write      (active_write),
        .decision_slot     (decision_slot),
        .active_value      (active_value),
        .pending_clear     (pending_clear),
        .skip_slip         (skip_slip),
        .update_valid_a    (update_valid_a),
        .update_slot_a     (update_slot_a),
        .update_seq_a      (update_seq_a),
        .update_set_a      (update_set_a),
        .update_valid_b    (update_valid_b),
        .update_slot_b     (update_slot_b),
        .update_seq_b      (update_seq_b),
        .update_set_b      (update_set_b),
        .queue_write       (queue_write),
        .queue_slot        (queue_slot),
        .queue_data        (queue_data),
        .queue_mask_a      (queue_mask_a),
        .queue_mask_b      (queue_mask_b),
        .slip_count        (slip_count),
        .switch_pulse      (switch_pulse)
    );

    // registers
    wire       state_done = state_done_a | state_done_b;
    wire [63:0] state_rdata = state_done_a ? state_rdata_a : state_rdata_b;

    psw_registers u_registers (
        .reg_clk        (reg_tree_clk),
        .reg_rst        (reg_rst),
        .core_clk       (core_tree_clk),
        .core_rst       (core_rst),
        .scan_mode      (scan_mode),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_ack        (reg_ack),
        .cfg_req        (cfg_req),
        .cfg_slot       (cfg_slot),
        .cfg_write      (cfg_write),
        .cfg_status     (cfg_status),
        .cfg_wdata      (cfg_wdata),
        .cfg_done       (cfg_done),
        .cfg_rdata      (cfg_rdata),
        .state_req      (state_req),
        .state_plane    (state_plane),
        .state_slot     (state_slot),
        .state_done     (state_done),
        .state_rdata    (state_rdata),
        .link_fault     (link_fault),
        .link_sync      (link_sync),
        .plane_fault_q  (plane_fault_q),
        .init_done      (running),
        .bad_crc_pulse  (bad_crc_pulse),
        .drop_pulse     (drop_pulse),
        .overflow_pulse (overflow_pulse),
        .window_drop    (window_drop),
        .slip_count     (slip_count),
        .switch_pulse   (switch_pulse)
    );

endmodule
