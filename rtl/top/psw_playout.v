module psw_playout (
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         read_phase,
    input  wire         data_phase,
    input  wire [1:0]   plane_fault_q,
    input  wire         scan_en,

    output reg  [511:0] out_data,
    output reg  [6:0]   out_slot,
    output reg  [15:0]  out_rate_adj,
    output reg          out_valid,
    input  wire         out_ready,

    output wire         buffer_read,
    output wire [6:0]   buffer_read_slot,
    output wire [1:0]   buffer_read_entry,
    input  wire [511:0] read_data_a,
    input  wire [511:0] read_data_b,

    input  wire [6:0]   match_slot,
    output wire         match_busy,
    output wire         match_retry,
    output wire         match_active,
    output wire         match_pending,

    input  wire         read_valid,
    input  wire [6:0]   read_slot,
    input  wire [15:0]  read_seq,
    input  wire [1:0]   read_present,
    input  wire [15:0]  read_rate,

    input  wire         entry_valid,
    input  wire [1:0]   entry_kind,
    input  wire [6:0]   entry_slot,
    input  wire [15:0]  entry_seq,
    input  wire [3:0]   entry_discard_a,
    input  wire [3:0]   entry_discard_b,
    input  wire [3:0]   entry_starved,
    input  wire         active_write,
    input  wire [6:0]   decision_slot,
    input  wire         active_value,
    input  wire         pending_clear,
    input  wire         skip_slip,

    input  wire         update_valid_a,
    input  wire [6:0]   update_slot_a,
    input  wire [15:0]  update_seq_a,
    input  wire         update_set_a,
    input  wire         update_valid_b,
    input  wire [6:0]   update_slot_b,
    input  wire [15:0]  update_seq_b,
    input  wire         update_set_b,

    output wire         queue_write,
    output wire [6:0]   queue_slot,
    output wire [63:0]  queue_data,
    output wire [63:0]  queue_mask_a,
    output wire [63:0]  queue_mask_b,

    output reg  [1:0]   slip_count,
    output reg          switch_pulse
);

    localparam [1:0] KIND_RETIRE = 2'd0;
    localparam [1:0] KIND_START = 2'd1;
    localparam [1:0] KIND_END = 2'd2;
    localparam [1:0] KIND_ANCHORED = 2'd3;
    localparam       DEPTH = 4;

    // output register fields beyond the ports
    reg [15:0] out_seq;
    reg        out_plane;
    reg [1:0]  out_present;

    // retry register
    reg        retry_valid;
    reg [6:0]  retry_slot;
    reg [15:0] retry_seq;
    reg [1:0]  retry_present;
    reg [15:0] retry_rate;

    // active plane and pending flags
    reg [127:0] active;
    reg [127:0] pending;

    // read phase: re-read, retry, turn read, in this order. A turn read that
    // finds the retry issuing takes its place in the retry register, so a
    // dropped read costs one frame rather than a round when every turn reads.
    // a fault that falls again before the next read phase still moves the
    // waiting cell, so the fault on its plane is remembered until the re-read
    reg  out_stale;
    wire out_faulted = plane_fault_q[out_plane] & ~plane_fault_q[~out_plane];
    wire reread = read_phase & out_valid & (out_faulted | out_stale);
    wire retry_issue = read_phase & retry_valid & ~reread;
    wire turn_issue = read_phase & read_valid & ~reread & ~retry_valid;
    wire deferred = read_phase & read_valid & retry_issue;
    wire displaced = read_phase & read_valid & reread;

    wire [6:0]  issue_slot = reread ? out_slot : (retry_valid ? retry_slot : read_slot);
    wire [15:0] issue_seq = reread ? out_seq : (retry_valid ? retry_seq : read_seq);
    wire [1:0]  issue_present = reread ? out_present : (retry_valid ? retry_present : read_present);
    wire [15:0] issue_rate = reread ? out_rate_adj : (retry_valid ? retry_rate : read_rate);
    wire        issue_active = active[issue_slot];
    wire        issue_moved = plane_fault_q[issue_active] & ~plane_fault_q[~issue_active];
    wire        issue_select = reread ? ~out_plane : (issue_active ^ issue_moved);

    assign buffer_read = reread | turn_issue | retry_issue;
    assign buffer_read_slot = issue_slot;
    assign buffer_read_entry = issue_seq[1:0];

    reg        data_valid;
    reg        data_reread;
    reg [6:0]  data_slot;
    reg [15:0] data_seq;
    reg [1:0]  data_present;
    reg [15:0] data_rate;
    reg        data_select;

    always @(posedge core_clk) begin
        if (core_rst) begin
            data_valid <= 1'b0;
            data_reread <= 1'b0;
        end else begin
            data_valid <= buffer_read;
            data_reread <= reread;
        end
        data_slot <= issue_slot;
        data_seq <= issue_seq;
        data_present <= issue_present;
        data_rate <= issue_rate;
        data_select <= issue_select;
    end

    // data cycle: plane select corrected by the registered faults
    wire select = data_select ^ (plane_fault_q[data_select] & ~plane_fault_q[~data_select]);
    wire have = data_present[select] & ~plane_fault_q[select];
    wire take = out_valid & out_ready;

    wire normal = data_valid & ~data_reread;
    wire normal_slip = normal & ~have;
    wire normal_drop = normal & have & out_valid & ~out_ready;
    wire normal_load = normal & have & ~(out_valid & ~out_ready);
    wire reread_live = data_valid & data_reread & out_valid & ~out_ready;
    wire reread_slip = reread_live & ~have;
    wire reread_load = reread_live & have;
    wire load = normal_load | reread_load;

    // output register, its data in a gated register
    wire load_clock;

    psw_icg u_load_gate (
        .clock       (core_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clock (load_clock)
    );

    always @(posedge load_clock) begin
        out_data <= select ? read_data_b : read_data_a;
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            out_valid <= 1'b0;
        end else if (load) begin
            out_valid <= 1'b1;
        end else if (reread_slip | take) begin
            out_valid <= 1'b0;
        end
        if (core_rst) begin
            out_stale <= 1'b0;
        end else if (load | reread) begin
            out_stale <= 1'b0;
        end else if (out_valid & out_faulted) begin
            out_stale <= 1'b1;
        end
        if (load) begin
            out_plane <= select;
        end
        if (normal_load) begin
            out_slot <= data_slot;
            out_seq <= data_seq;
            out_rate_adj <= data_rate;
            out_present <= data_present;
        end
    end

    // retry register
    always @(posedge core_clk) begin
        if (core_rst) begin
            retry_valid <= 1'b0;
        end else if (normal_drop & ~retry_valid) begin
            retry_valid <= 1'b1;
        end else if (retry_issue & ~deferred) begin
            retry_valid <= 1'b0;
        end
        if (normal_drop & ~retry_valid) begin
            retry_slot <= data_slot;
            retry_seq <= data_seq;
            retry_present <= data_present;
            retry_rate <= data_rate;
        end else if (deferred) begin
            retry_slot <= read_slot;
            retry_seq <= read_seq;
            retry_present <= read_present;
            retry_rate <= read_rate;
        end
    end

    // active plane and pending flags
    reg [127:0] active_next;
    reg [127:0] pending_next;
    reg         plane_value;
    integer     slot;

    always @(*) begin
        for (slot = 0; slot < 128; slot = slot + 1) begin
            plane_value = (active_write & (decision_slot == slot[6:0])) ? active_value : active[slot];
            active_next[slot] = plane_value ^ (plane_fault_q[plane_value] & ~plane_fault_q[~plane_value]);
            pending_next[slot] = (pending[slot] & ~(pending_clear & (decision_slot == slot[6:0])))
                               | (displaced & (read_slot == slot[6:0]))
                               | (normal_drop & retry_valid & (data_slot == slot[6:0]));
        end
    end

    // switch events: the decision's own slot, and every other slot that the
    // fault rule moves. The faults enter last, since they reach far.
    wire [127:0] decision_mask = active_write ? (128'd1 << decision_slot) : 128'd0;
    wire         others_on_a = |(~active & ~decision_mask);
    wire         others_on_b = |(active & ~decision_mask);
    wire         move_a = plane_fault_q[0] & ~plane_fault_q[1];
    wire         move_b = plane_fault_q[1] & ~plane_fault_q[0];
    wire         decision_moved = active_value ? move_b : move_a;
    wire         decision_change = active_write & (active_value ^ active[decision_slot] ^ decision_moved);

    always @(posedge core_clk) begin
        if (core_rst) begin
            active <= 128'd0;
            pending <= 128'd0;
            switch_pulse <= 1'b0;
        end else begin
            active <= active_next;
            pending <= pending_next;
            switch_pulse <= decision_change | (move_a & others_on_a) | (move_b & others_on_b);
        end
    end

    // retire of the cell that leaves the output register, taken or slipped.
    // it is enqueued one cycle later, so that out_ready reaches no further
    // than the take, and the turn match covers it while it waits here
    reg        taken_valid;
    reg [6:0]  taken_slot;
    reg [15:0] taken_seq;
    reg [3:0]  taken_bit;

    always @(posedge core_clk) begin
        if (core_rst) begin
            taken_valid <= 1'b0;
        end else begin
            taken_valid <= take | reread_slip;
        end
        taken_slot <= out_slot;
        taken_seq <= out_seq + 16'd1;
        taken_bit <= 4'b0001 << out_seq[1:0];
    end

    // retire queue
    reg        queue_valid [0:DEPTH-1];
    reg [1:0]  queue_kind [0:DEPTH-1];
    reg [6:0]  queue_slot_entry [0:DEPTH-1];
    reg [15:0] queue_seq [0:DEPTH-1];
    reg [3:0]  queue_discard_a [0:DEPTH-1];
    reg [3:0]  queue_discard_b [0:DEPTH-1];
    reg [3:0]  queue_starved [0:DEPTH-1];

    // new entries: the registered take first, then a turn's entry or a slip
    wire        slip_entry = normal_slip | reread_slip;
    wire        first_valid = entry_valid | normal_slip;
    wire [1:0]  first_kind = entry_valid ? entry_kind : KIND_RETIRE;
    wire [6:0]  first_slot = entry_valid ? entry_slot : data_slot;
    wire [15:0] first_seq = entry_valid ? entry_seq : data_seq + 16'd1;
    wire [3:0]  slip_bit = 4'b0001 << data_seq[1:0];
    wire [3:0]  first_raw_a = entry_valid ? entry_discard_a : slip_bit;
    wire [3:0]  first_raw_b = entry_valid ? entry_discard_b : slip_bit;
    wire [3:0]  first_starved = entry_valid ? entry_starved : 4'd0;

    // an arrival written before an end entry corrects that entry's discard bit
    function [3:0] corrected;
        input [3:0]  discard;
        input [1:0]  kind;
        input [6:0]  entry_slot_value;
        input [15:0] entry_seq_value;
        input        update_valid;
        input        update_set;
        input [6:0]  update_slot;
        input [15:0] update_seq;
        reg   [15:0] distance;
        begin
            corrected = discard;
            distance = update_seq - entry_seq_value;
            if (update_valid & update_set & (kind == KIND_END) & (update_slot == entry_slot_value)) begin
                corrected[update_seq[1:0]] = (distance > 16'd3);
            end
        end
    endfunction

    // every source is corrected before the shift and append select it, so
    // that the subtraction runs beside the queue's select logic
    wire [3:0] first_discard_a = corrected(first_raw_a, first_kind, first_slot, first_seq,
                                           update_valid_a, update_set_a, update_slot_a, update_seq_a);
    wire [3:0] first_discard_b = corrected(first_raw_b, first_kind, first_slot, first_seq,
                                           update_valid_b, update_set_b, update_slot_b, update_seq_b);
    reg  [3:0] stored_discard_a [0:DEPTH-1];
    reg  [3:0] stored_discard_b [0:DEPTH-1];
    integer    source;

    always @(*) begin
        for (source = 0; source < DEPTH; source = source + 1) begin
            stored_discard_a[source] = corrected(queue_discard_a[source], queue_kind[source],
                                                 queue_slot_entry[source], queue_seq[source],
                                                 update_valid_a, update_set_a, update_slot_a, update_seq_a);
            stored_discard_b[source] = corrected(queue_discard_b[source], queue_kind[source],
                                                 queue_slot_entry[source], queue_seq[source],
                                                 update_valid_b, update_set_b, update_slot_b, update_seq_b);
        end
    end

    reg        shifted_valid [0:DEPTH];
    reg [1:0]  shifted_kind [0:DEPTH];
    reg [6:0]  shifted_slot [0:DEPTH];
    reg [15:0] shifted_seq [0:DEPTH];
    reg [3:0]  shifted_discard_a [0:DEPTH];
    reg [3:0]  shifted_discard_b [0:DEPTH];
    reg [3:0]  shifted_starved [0:DEPTH];
    reg        next_valid [0:DEPTH-1];
    reg [1:0]  next_kind [0:DEPTH-1];
    reg [6:0]  next_slot [0:DEPTH-1];
    reg [15:0] next_seq [0:DEPTH-1];
    reg [3:0]  next_discard_a [0:DEPTH-1];
    reg [3:0]  next_discard_b [0:DEPTH-1];
    reg [3:0]  next_starved [0:DEPTH-1];
    reg [2:0]  occupied;
    reg [2:0]  arriving;
    reg [2:0]  position;
    integer    index;

    wire dequeue = data_phase & queue_valid[0];

    always @(*) begin
        // shift out the head written in this cycle
        for (index = 0; index <= DEPTH; index = index + 1) begin
            shifted_valid[index] = 1'b0;
            shifted_kind[index] = KIND_RETIRE;
            shifted_slot[index] = 7'd0;
            shifted_seq[index] = 16'd0;
            shifted_discard_a[index] = 4'd0;
            shifted_discard_b[index] = 4'd0;
            shifted_starved[index] = 4'd0;
        end
        for (index = 0; index < DEPTH; index = index + 1) begin
            if (dequeue) begin
                if (index > 0) begin
                    shifted_valid[index - 1] = queue_valid[index];
                    shifted_kind[index - 1] = queue_kind[index];
                    shifted_slot[index - 1] = queue_slot_entry[index];
                    shifted_seq[index - 1] = queue_seq[index];
                    shifted_discard_a[index - 1] = stored_discard_a[index];
                    shifted_discard_b[index - 1] = stored_discard_b[index];
                    shifted_starved[index - 1] = queue_starved[index];
                end
            end else begin
                shifted_valid[index] = queue_valid[index];
                shifted_kind[index] = queue_kind[index];
                shifted_slot[index] = queue_slot_entry[index];
                shifted_seq[index] = queue_seq[index];
                shifted_discard_a[index] = stored_discard_a[index];
                shifted_discard_b[index] = stored_discard_b[index];
                shifted_starved[index] = queue_starved[index];
            end
        end

        occupied = 3'd0;
        for (index = 0; index < DEPTH; index = index + 1) begin
            if (shifted_valid[index]) begin
                occupied = occupied + 3'd1;
            end
        end
        arriving = {2'd0, taken_valid} + {2'd0, first_valid};

        // append the new entries behind the queued ones
        for (index = 0; index < DEPTH; index = index + 1) begin
            next_valid[index] = shifted_valid[index];
            next_kind[index] = shifted_kind[index];
            next_slot[index] = shifted_slot[index];
            next_seq[index] = shifted_seq[index];
            next_discard_a[index] = shifted_discard_a[index];
            next_discard_b[index] = shifted_discard_b[index];
            next_starved[index] = shifted_starved[index];
            position = index[2:0];
            if (!shifted_valid[index]) begin
                if (taken_valid & (position == occupied)) begin
                    next_valid[index] = 1'b1;
                    next_kind[index] = KIND_RETIRE;
                    next_slot[index] = taken_slot;
                    next_seq[index] = taken_seq;
                    next_discard_a[index] = taken_bit;
                    next_discard_b[index] = taken_bit;
                    next_starved[index] = 4'd0;
                end else if (first_valid & (position == occupied + {2'd0, taken_valid})) begin
                    next_valid[index] = 1'b1;
                    next_kind[index] = first_kind;
                    next_slot[index] = first_slot;
                    next_seq[index] = first_seq;
                    next_discard_a[index] = first_discard_a;
                    next_discard_b[index] = first_discard_b;
                    next_starved[index] = first_starved;
                end
            end
        end
    end

    genvar stored;
    generate
        for (stored = 0; stored < DEPTH; stored = stored + 1) begin : g_queue
            always @(posedge core_clk) begin
                if (core_rst) begin
                    queue_valid[stored] <= 1'b0;
                end else begin
                    queue_valid[stored] <= next_valid[stored];
                end
                queue_kind[stored] <= next_kind[stored];
                queue_slot_entry[stored] <= next_slot[stored];
                queue_seq[stored] <= next_seq[stored];
                queue_discard_a[stored] <= next_discard_a[stored];
                queue_discard_b[stored] <= next_discard_b[stored];
                queue_starved[stored] <= next_starved[stored];
            end
        end
    endgenerate

`ifndef SYNTHESIS
    always @(posedge core_clk) begin
        if (!core_rst && ({1'b0, occupied} + {1'b0, arriving} > DEPTH)) begin
            $error("retire queue overflow");
        end
    end
`endif

    // head write in phase 2
    wire [1:0]  head_kind = queue_kind[0];
    wire        head_end = (head_kind == KIND_END);
    wire        head_anchored = (head_kind == KIND_ANCHORED);
    wire        head_start = (head_kind == KIND_START) | head_anchored;
    wire        head_seq_write = ~head_start;

    assign queue_write = dequeue;
    assign queue_slot = queue_slot_entry[0];
    assign queue_data = {2'd0, queue_starved[0], 1'b0, head_anchored, 18'd0, head_start, 21'd0, queue_seq[0]};
    wire        head_flags = head_end | head_start;

    assign queue_mask_a = {1'b0, head_start, 4'hf, head_start, head_start, 16'd0, head_start, head_flags, head_flags, 1'b0, queue_discard_a[0], 16'd0, {16{head_seq_write}}};
    assign queue_mask_b = {1'b0, head_start, 4'hf, head_start, head_start, 16'd0, head_start, head_flags, head_flags, 1'b0, queue_discard_b[0], 16'd0, {16{head_seq_write}}};

    // turn match
    reg     queue_match;
    integer compared;

    always @(*) begin
        queue_match = 1'b0;
        for (compared = 0; compared < DEPTH; compared = compared + 1) begin
            if (queue_valid[compared] & (queue_slot_entry[compared] == match_slot)) begin
                queue_match = 1'b1;
            end
        end
    end

    assign match_busy = queue_match | (out_valid & (out_slot == match_slot))
                      | (taken_valid & (taken_slot == match_slot));
    assign match_retry = retry_valid & (retry_slot == match_slot);
    assign match_active = active[match_slot];
    assign match_pending = pending[match_slot];

    // slips of this cycle
    always @(posedge core_clk) begin
        if (core_rst) begin
            slip_count <= 2'd0;
        end else begin
            slip_count <= {1'b0, skip_slip} + {1'b0, slip_entry};
        end
    end

endmodule
