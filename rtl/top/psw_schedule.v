module psw_schedule (
    input  wire        core_clk,
    input  wire        core_rst,

    output reg  [2:0]  phase,
    output reg         running,
    output reg         sweep,
    output reg  [6:0]  sweep_slot,
    output wire        turn_read,
    output wire [6:0]  turn_slot,

    // the turn uses only some fields of each plane's word
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] state_word_a,
    input  wire [63:0] state_word_b,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire [6:0]  match_slot,
    input  wire        match_busy,
    input  wire        match_retry,
    input  wire        match_active,
    input  wire        match_pending,

    input  wire [1:0]  plane_fault_q,
    input  wire [3:0]  link_fault,

    input  wire        cfg_req,
    input  wire [6:0]  cfg_slot,
    input  wire        cfg_write,
    input  wire        cfg_status,
    input  wire [22:0] cfg_wdata,
    output reg         cfg_done,
    output reg  [31:0] cfg_rdata,

    output wire        entry_valid,
    output wire [1:0]  entry_kind,
    output wire [6:0]  entry_slot,
    output wire [15:0] entry_seq,
    output wire [3:0]  entry_discard_a,
    output wire [3:0]  entry_discard_b,
    output wire [3:0]  entry_starved,
    output wire        active_write,
    output wire [6:0]  active_slot,
    output wire        active_value,
    output wire        pending_clear,
    output wire        skip_slip,

    output reg         read_valid,
    output reg  [6:0]  read_slot,
    output reg  [15:0] read_seq,
    output reg  [1:0]  read_present,
    output reg  [15:0] read_rate
);

    localparam [25:0] ONE = 26'h100_0000;
    localparam [25:0] NOMINAL = 26'd14734264;
    localparam [25:0] ACCUMULATOR_MAX = 26'h1ff_ffff;
    localparam [63:0] DEFAULT_CONFIG = {25'd0, 16'd0, 12'd250, 8'd16, 2'd2, 1'b1};
    localparam [3:0]  RESTART_SKIPS = 4'd8;

    localparam [1:0] KIND_RETIRE = 2'd0;
    localparam [1:0] KIND_START = 2'd1;
    localparam [1:0] KIND_END = 2'd2;
    localparam [1:0] KIND_ANCHORED = 2'd3;

    localparam [2:0] ACTION_NONE = 3'd0;
    localparam [2:0] ACTION_READ = 3'd1;
    localparam [2:0] ACTION_SKIP = 3'd2;
    localparam [2:0] ACTION_START = 3'd3;
    localparam [2:0] ACTION_END = 3'd4;

    function signed [17:0] clamped;
        input signed [17:0] value;
        input signed [17:0] low;
        input signed [17:0] high;
        begin
            if (value > high) begin
                clamped = high;
            end else if (value < low) begin
                clamped = low;
            end else begin
                clamped = value;
            end
        end
    endfunction

    function signed [30:0] widened;
        input signed [17:0] value;
        begin
            widened = {{13{value[17]}}, value};
        end
    endfunction

    // sweep, frame and calendar
    reg [6:0] frame_slot;

    always @(posedge core_clk) begin
        if (core_rst) begin
            sweep <= 1'b1;
            sweep_slot <= 7'd0;
            running <= 1'b0;
            phase <= 3'b001;
            frame_slot <= 7'd0;
        end else begin
            if (sweep) begin
                sweep_slot <= sweep_slot + 7'd1;
                if (sweep_slot == 7'd127) begin
                    sweep <= 1'b0;
                    running <= 1'b1;
                end
            end
            if (running) begin
                phase <= {phase[1:0], phase[2]};
                if (phase[2]) begin
                    frame_slot <= frame_slot + 7'd1;
                end
            end
        end
    end

    assign turn_read = running & phase[0];
    assign turn_slot = frame_slot;

    // stage valid flags, one turn per frame
    reg       stage1_valid;
    reg       stage2_valid;
    reg       stage3_valid;
    reg       stage4_valid;
    reg       stage5_valid;
    reg [6:0] stage1_slot;

    always @(posedge core_clk) begin
        if (core_rst) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
        end else begin
            stage1_valid <= turn_read;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
            stage5_valid <= stage4_valid;
        end
        stage1_slot <= frame_slot;
    end

    assign match_slot = stage1_slot;

    // configuration memory, read in phase 0 and written in phase 2
    reg  [6:0]  stage5_slot;
    reg  [63:0] stage5_config;
    wire [63:0] config_word;
    wire        config_enable = sweep | turn_read | stage5_valid;
    wire        config_write = sweep | stage5_valid;
    wire [6:0]  config_address = sweep ? sweep_slot : (turn_read ? frame_slot : stage5_slot);
    wire [63:0] config_data = sweep ? DEFAULT_CONFIG : stage5_config;

    psw_config_ram u_config (
        .core_clk   (core_clk),
        .enable     (config_enable),
        .write      (config_write),
        .address    (config_address),
        .write_data (config_data),
        .read_data  (config_word)
    );

    // stage 1: merge the register access
    wire        cfg_take = stage1_valid & cfg_req & (cfg_slot == stage1_slot);
    wire        cfg_store = cfg_take & cfg_write & ~cfg_status;
    wire [63:0] merged_config = cfg_store ? {config_word[63:23], cfg_wdata} : config_word;

    always @(posedge core_clk) begin
        if (core_rst) begin
            cfg_done <= 1'b0;
        end else begin
            cfg_done <= cfg_take;
        end
        if (cfg_take) begin
            if (cfg_status) begin
                cfg_rdata <= {13'd0, state_word_a[37], match_pending, match_active, config_word[38:23]};
            end else begin
                cfg_rdata <= {9'd0, config_word[22:0]};
            end
        end
    end

    reg [6:0]  stage2_slot;
    reg [63:0] stage2_config;
    reg        stage2_enable_rise;
    reg        stage2_busy;
    reg        stage2_retry;
    reg        stage2_active;
    reg        stage2_pending;
    reg [15:0] stage2_next_seq;
    reg [15:0] stage2_high_a;
    reg [15:0] stage2_high_b;
    reg [3:0]  stage2_present_a;
    reg [3:0]  stage2_present_b;
    reg        stage2_link_a;
    reg        stage2_link_b;
    reg        stage2_acquire;
    reg        stage2_reported_a;
    reg        stage2_reported_b;
    reg        stage2_outside_a;
    reg        stage2_outside_b;
    reg        stage2_anchored;
    reg [15:0] stage2_latency_a;
    reg [15:0] stage2_latency_b;
    reg [3:0]  stage2_starved;
    reg        stage2_late_a;
    reg        stage2_late_b;

    always @(posedge core_clk) begin
        stage2_slot <= stage1_slot;
        stage2_config <= merged_config;
        stage2_enable_rise <= cfg_store & ~config_word[0] & cfg_wdata[0];
        stage2_busy <= match_busy;
        stage2_retry <= match_retry;
        stage2_active <= match_active ^ (plane_fault_q[match_active] & ~plane_fault_q[~match_active]);
        stage2_pending <= match_pending;
        stage2_next_seq <= state_word_a[15:0];
        stage2_high_a <= state_word_a[31:16];
        stage2_high_b <= state_word_b[31:16];
        stage2_present_a <= state_word_a[35:32];
        stage2_present_b <= state_word_b[35:32];
        stage2_link_a <= state_word_a[36];
        stage2_link_b <= state_word_b[36];
        stage2_acquire <= state_word_a[37];
        stage2_reported_a <= state_word_a[38];
        stage2_reported_b <= state_word_b[38];
        stage2_outside_a <= state_word_a[39];
        stage2_outside_b <= state_word_b[39];
        stage2_anchored <= state_word_a[56];
        // the latency difference only while both planes have carried the
        // slot since its last acquisition began, and zero otherwise
        stage2_latency_a <= (state_word_a[62] & state_word_b[62]) ? state_word_a[55:40] : 16'd0;
        stage2_latency_b <= (state_word_a[62] & state_word_b[62]) ? state_word_b[55:40] : 16'd0;
        stage2_starved <= state_word_a[61:58];
        stage2_late_a <= state_word_a[57];
        stage2_late_b <= state_word_b[57];
    end

    // stage 2: decision
    wire        enable = stage2_config[0];
    wire [1:0]  target = stage2_config[2:1];
    wire [15:0] rate = stage2_config[38:23];
    wire [24:0] accumulator = stage2_config[63:39];

    wire [25:0] total = {1'b0, accumulator} + NOMINAL + {{10{rate[15]}}, rate};
    wire [24:0] total_limited = (total > ACCUMULATOR_MAX) ? ACCUMULATOR_MAX[24:0] : total[24:0];
    wire [24:0] total_spent = total[24:0] + ~ONE[24:0] + 25'd1;
    wire        credit = total >= ONE;

    wire        healthy_a = ~plane_fault_q[0] & ~link_fault[{1'b0, stage2_link_a}];
    wire        healthy_b = ~plane_fault_q[1] & ~link_fault[{1'b1, stage2_link_b}];
    wire [1:0]  entry = stage2_next_seq[1:0];
    wire        found_a = stage2_present_a[entry] & ~plane_fault_q[0];
    wire        found_b = stage2_present_b[entry] & ~plane_fault_q[1];

    // active flag read in F.1 as its fault rule left it, moved again by
    // the fault rule of this cycle
    wire        active_now = stage2_active ^ (plane_fault_q[stage2_active] & ~plane_fault_q[~stage2_active]);
    wire        healthy_active = active_now ? healthy_b : healthy_a;
    wire        healthy_other = active_now ? healthy_a : healthy_b;
    wire        found_active = active_now ? found_b : found_a;
    wire        found_other = active_now ? found_a : found_b;
    wire        only_other = found_other & ~found_active;
    wire        only_active = found_active & ~found_other;
    wire        switch_plane = only_other | (healthy_other & ~healthy_active & ~only_active);
    wire        new_active = active_now ^ switch_plane;
    wire        found_new = switch_plane ? found_other : found_active;

    // acquisition
    wire [24:0] acquire_count = accumulator + 25'd1;
    wire        reported_any = stage2_reported_a | stage2_reported_b;
    wire        reported_both = stage2_reported_a & stage2_reported_b;
    wire        acquire_end = reported_both | (reported_any & (acquire_count >= 25'd8));
    wire [15:0] high_base = (reported_both | stage2_reported_a) ? stage2_high_a : stage2_high_b;

    // the start point is placed half an increment early, because a cell is
    // played at the first turn after its accumulator crossing, on average
    // half an increment late. With both planes reported, the mean, the one
    // added and the target are taken in one sum before the halving, and bit
    // 15 is corrected where the two sequences lie more than half the sequence
    // space apart. The fraction is then a constant but for its top bit.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] high_sum = {1'b0, stage2_high_a} + {1'b0, stage2_high_b} + 17'd3 - {14'd0, target, 1'b0};
    wire [16:0] high_gap = {1'b0, stage2_high_b} - {1'b0, stage2_high_a};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        high_wrap = high_gap[16] ^ high_gap[15];
    wire [15:0] mean_seq = high_sum[16:1] ^ {high_wrap, 15'd0};
    wire [15:0] single_seq = high_base + 16'd1 - {14'd0, target};
    wire [15:0] acquired_seq = reported_both ? mean_seq : single_seq;
    wire        start_half = reported_both ? ~(stage2_high_a[0] ^ stage2_high_b[0]) : 1'b1;
    wire [24:0] acquired_accumulator = {1'b0, start_half, NOMINAL[23:1]};

    // an acquisition started by outside never ends behind its anchor
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] anchor_offset = acquired_seq - stage2_next_seq;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        anchor_kept = stage2_anchored & anchor_offset[15];
    wire [15:0] end_seq = anchor_kept ? stage2_next_seq : acquired_seq;
    wire [24:0] end_accumulator = anchor_kept ? 25'd0 : acquired_accumulator;

    wire        watched = (stage2_outside_a & healthy_a) | (stage2_outside_b & healthy_b);
    wire        start_acquire = ~found_a & ~found_b & watched;

    // a source whose numbering stepped back delivers only cells behind the
    // window. Once eight credited turns in a row have skipped, longer than
    // any late copy can lag the cell played before them, the slot restarts
    // without anchor.
    wire        lagging = (stage2_late_a & healthy_a) | (stage2_late_b & healthy_b);
    wire        restart = ~found_a & ~found_b & lagging & (stage2_starved >= RESTART_SKIPS);
    wire [3:0]  starved_next = (stage2_starved == 4'hf) ? 4'hf : stage2_starved + 4'd1;

    // position inputs
    wire [15:0] offset_a = stage2_high_a - stage2_next_seq;
    wire [15:0] offset_b = stage2_high_b - stage2_next_seq;
    // outside acquisition high_seq is raised only within the window, so a
    // value more than three ahead of next_seq is stale and counts as behind
    wire        usable_a = healthy_a & (offset_a[15:2] == 14'd0);
    wire        usable_b = healthy_b & (offset_b[15:2] == 14'd0);
    wire [16:0] latency_difference = {1'b0, stage2_latency_a} - {1'b0, stage2_latency_b};

    // latency correction, half the limited difference in cells. The gain of
    // 20384 is taken as 5 x 2^12 - 3 x 2^5, with both products formed here
    // and their difference left to the position sum of stage 3.
    wire signed [16:0] latency_signed = latency_difference;
    wire signed [12:0] latency_limited = (latency_signed > 17'sd4095) ? 13'sd4095 :
                                         ((latency_signed < -17'sd4095) ? -13'sd4095 : latency_signed[12:0]);
    wire signed [15:0] latency_wide = {{3{latency_limited[12]}}, latency_limited};
    wire signed [15:0] latency_five = latency_wide + (latency_wide <<< 2);
    wire signed [15:0] latency_three = latency_wide + (latency_wide <<< 1);

    reg [2:0]  action;
    reg [24:0] new_accumulator;
    reg        steer;
    reg        switch_write;
    reg        clear_pending;
    reg        anchor;

    always @(*) begin
        action = ACTION_NONE;
        new_accumulator = accumulator;
        steer = 1'b0;
        switch_write = 1'b0;
        clear_pending = 1'b0;
        anchor = 1'b0;
        if (!enable) begin
            action = ACTION_NONE;
        end else if (stage2_enable_rise) begin
            action = ACTION_START;
            new_accumulator = 25'd0;
        end else if (stage2_busy) begin
            new_accumulator = total_limited;
            steer = 1'b1;
        end else if (stage2_acquire) begin
            if (acquire_end) begin
                action = ACTION_END;
                new_accumulator = end_accumulator;
            end else begin
                new_accumulator = acquire_count;
            end
        end else if (stage2_retry) begin
            new_accumulator = total_limited;
            steer = 1'b1;
        end else if (start_acquire) begin
            action = ACTION_START;
            new_accumulator = 25'd0;
            anchor = 1'b1;
        end else if (restart) begin
            action = ACTION_START;
            new_accumulator = 25'd0;
        end else begin
            steer = 1'b1;
            switch_write = switch_plane;
            if (credit | stage2_pending) begin
                clear_pending = stage2_pending;
                action = found_new ? ACTION_READ : ACTION_SKIP;
                new_accumulator = stage2_pending ? total_limited : total_spent;
            end else begin
                new_accumulator = total[24:0];
            end
        end
    end

    // stage 3 registers
    reg [2:0]  stage3_action;
    reg [6:0]  stage3_slot;
    reg [15:0] stage3_next_seq;
    reg [15:0] stage3_acquired_seq;
    reg [15:0] stage3_high_a;
    reg [15:0] stage3_high_b;
    reg [1:0]  stage3_found;
    reg        stage3_switch;
    reg        stage3_active;
    reg        stage3_clear_pending;
    reg        stage3_anchor;
    reg [15:0] stage3_rate;
    reg [24:0] stage3_accumulator;
    reg [22:0] stage3_settings;
    reg        stage3_steer;
    reg [1:0]  stage3_usable;
    reg [15:0] stage3_offset_a;
    reg [15:0] stage3_offset_b;
    reg signed [15:0] stage3_latency_five;
    reg signed [15:0] stage3_latency_three;
    reg [24:0] stage3_accumulator_read;
    reg [3:0]  stage3_starved;

    always @(posedge core_clk) begin
        if (core_rst) begin
            stage3_action <= ACTION_NONE;
            stage3_switch <= 1'b0;
            stage3_clear_pending <= 1'b0;
        end else begin
            stage3_action <= stage2_valid ? action : ACTION_NONE;
            stage3_switch <= stage2_valid & switch_write;
            stage3_clear_pending <= stage2_valid & clear_pending;
        end
        stage3_slot <= stage2_slot;
        stage3_next_seq <= stage2_next_seq;
        stage3_acquired_seq <= end_seq;
        stage3_anchor <= anchor;
        stage3_high_a <= stage2_high_a;
        stage3_high_b <= stage2_high_b;
        stage3_found <= {found_b, found_a};
        stage3_active <= new_active;
        stage3_rate <= rate;
        stage3_accumulator <= new_accumulator;
        stage3_settings <= stage2_config[22:0];
        stage3_steer <= steer & (usable_a | usable_b);
        stage3_usable <= {usable_b, usable_a};
        stage3_offset_a <= offset_a;
        stage3_offset_b <= offset_b;
        stage3_latency_five <= latency_five;
        stage3_latency_three <= latency_three;
        stage3_accumulator_read <= accumulator;
        stage3_starved <= starved_next;
    end

    // stage 3: queue entry and read descriptor
    wire [15:0] skip_seq = stage3_next_seq + 16'd1;
    wire [3:0]  skip_bit = 4'b0001 << stage3_next_seq[1:0];
    wire [3:0]  discard_a;
    wire [3:0]  discard_b;

    psw_schedule_discard u_discard_a (
        .high_seq (stage3_high_a),
        .next_seq (stage3_acquired_seq),
        .discard  (discard_a)
    );

    psw_schedule_discard u_discard_b (
        .high_seq (stage3_high_b),
        .next_seq (stage3_acquired_seq),
        .discard  (discard_b)
    );

    wire stage3_end = (stage3_action == ACTION_END);
    wire stage3_start = (stage3_action == ACTION_START);
    wire stage3_skip = (stage3_action == ACTION_SKIP);

    assign entry_valid = stage3_end | stage3_start | stage3_skip;
    assign entry_kind = stage3_end ? KIND_END : (stage3_start ? (stage3_anchor ? KIND_ANCHORED : KIND_START) : KIND_RETIRE);
    assign entry_slot = stage3_slot;
    assign entry_seq = stage3_end ? stage3_acquired_seq : skip_seq;
    assign entry_discard_a = stage3_end ? discard_a : (stage3_start ? 4'b1111 : skip_bit);
    assign entry_discard_b = stage3_end ? discard_b : (stage3_start ? 4'b1111 : skip_bit);
    assign entry_starved = stage3_skip ? stage3_starved : 4'd0;
    assign active_write = stage3_switch;
    assign active_slot = stage3_slot;
    assign active_value = stage3_active;
    assign pending_clear = stage3_clear_pending;
    assign skip_slip = stage3_skip;

    always @(posedge core_clk) begin
        if (core_rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= (stage3_action == ACTION_READ);
        end
        read_slot <= stage3_slot;
        read_seq <= stage3_next_seq;
        read_present <= stage3_found;
        read_rate <= stage3_rate;
    end

    // stage 3: position error in units of 2^-24 cells
    wire signed [43:0] five_wide = {{28{stage3_latency_five[15]}}, stage3_latency_five};
    wire signed [43:0] three_wide = {{28{stage3_latency_three[15]}}, stage3_latency_three};
    wire signed [43:0] offset_a_wide = {{28{stage3_offset_a[15]}}, stage3_offset_a};
    wire signed [43:0] offset_b_wide = {{28{stage3_offset_b[15]}}, stage3_offset_b};
    wire signed [43:0] accumulator_wide = $signed({19'd0, stage3_accumulator_read});
    wire signed [43:0] target_wide = $signed({18'd0, stage3_settings[2:1], 24'd0});

    // measured half an increment early, where the acquisition places the
    // slot. Each case adds all of its terms in one sum, so that they form one
    // adder tree rather than a chain.
    localparam signed [43:0] CENTER = 44'sd25165824 - $signed({18'd0, NOMINAL[25:1]});
    reg signed [43:0] error;

    always @(*) begin
        if (stage3_usable == 2'b11) begin
            error = (offset_a_wide <<< 23) + (offset_b_wide <<< 23) + CENTER - accumulator_wide - target_wide;
        end else if (stage3_usable[0]) begin
            error = (offset_a_wide <<< 24) + (five_wide <<< 12) - (three_wide <<< 5) + CENTER
                  - accumulator_wide - target_wide;
        end else begin
            error = (offset_b_wide <<< 24) - (five_wide <<< 12) + (three_wide <<< 5) + CENTER
                  - accumulator_wide - target_wide;
        end
    end

    reg signed [43:0] stage4_error;
    reg               stage4_steer;
    reg [15:0]        stage4_rate;
    reg [24:0]        stage4_accumulator;
    reg [22:0]        stage4_settings;
    reg [6:0]         stage4_slot;
    reg signed [17:0] stage4_limit;
    reg signed [17:0] stage4_rate_high;
    reg signed [17:0] stage4_rate_low;
    reg signed [17:0] stage4_rate_below_low;
    reg signed [17:0] stage4_rate_at_limit;
    reg signed [17:0] stage4_rate_at_negative_limit;

    // stage 3: the bounds of the rate step, which depend on registers only
    wire signed [17:0] limit = $signed({3'd0, stage3_settings[22:11], 3'd0});
    wire signed [17:0] slew = $signed({10'd0, stage3_settings[10:3]});
    wire signed [17:0] rate_now = {{2{stage3_rate[15]}}, stage3_rate};
    wire signed [17:0] rate_high = rate_now + slew;
    wire signed [17:0] rate_low = rate_now - slew;

    always @(posedge core_clk) begin
        stage4_error <= error;
        stage4_steer <= stage3_steer;
        stage4_rate <= stage3_rate;
        stage4_accumulator <= stage3_accumulator;
        stage4_settings <= stage3_settings;
        stage4_slot <= stage3_slot;
        stage4_limit <= limit;
        stage4_rate_high <= rate_high;
        stage4_rate_low <= rate_low;
        stage4_rate_below_low <= rate_low - 18'sd1;
        stage4_rate_at_limit <= clamped(limit, rate_low, rate_high);
        stage4_rate_at_negative_limit <= clamped(-limit, rate_low, rate_high);
    end

    // stage 4: the rate target is the error over 2^13, truncated towards zero
    // and limited to the rate limit, and the new rate is that target limited
    // to the slew around the old rate. The quotient is compared before its
    // rounding increment, each bound both ways, so that no carry chain lies
    // in series with the comparisons.
    wire signed [30:0] quotient_floor = stage4_error[43:13];
    wire               round_up = stage4_error[43] & (|stage4_error[12:0]);
    wire signed [17:0] quotient = quotient_floor[17:0] + {17'd0, round_up};
    wire               above_limit = round_up ? (quotient_floor >= widened(stage4_limit))
                                              : (quotient_floor > widened(stage4_limit));
    wire               below_limit = round_up ? (quotient_floor < widened(~stage4_limit))
                                              : (quotient_floor < widened(-stage4_limit));
    wire               above_high = round_up ? (quotient_floor >= widened(stage4_rate_high))
                                             : (quotient_floor > widened(stage4_rate_high));
    wire               below_low = round_up ? (quotient_floor < widened(stage4_rate_below_low))
                                            : (quotient_floor < widened(stage4_rate_low));

    // new rate lies between the old rate and the goal, so 16 bits hold it
    /* verilator lint_off UNUSEDSIGNAL */
    reg  signed [17:0] rate_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(*) begin
        if (above_limit) begin
            rate_sum = stage4_rate_at_limit;
        end else if (below_limit) begin
            rate_sum = stage4_rate_at_negative_limit;
        end else if (above_high) begin
            rate_sum = stage4_rate_high;
        end else if (below_low) begin
            rate_sum = stage4_rate_low;
        end else begin
            rate_sum = quotient;
        end
    end

    wire [15:0] rate_next = rate_sum[15:0];
    wire [15:0] new_rate = stage4_steer ? rate_next : stage4_rate;

    always @(posedge core_clk) begin
        stage5_slot <= stage4_slot;
        stage5_config <= {stage4_accumulator, new_rate, stage4_settings};
    end

endmodule
