// Top-level testbench of cinclodes_fec
`timescale 1ns/1ps

module cinclodes_fec_tb;

import cinclodes_fec_tb_code::*;

// Stream geometry
localparam int GROUP_SYMBOLS = 2176;
localparam int GROUP_DATA = 2056;
localparam int GROUP_CHUNKS = 272;
localparam int GROUP_SLOTS = 64;
localparam int EPOCH_SLOTS = 16;
localparam int FRAME_SLOTS = 1024;

// Limits from the interface
localparam int LATENCY_LIMIT = 130;
localparam int LATENCY_STEADY = 119;
localparam int CORE_RESET_MINIMUM = 32;
localparam int RING_RESET_MINIMUM = 4;
localparam int OUTPUT_RESET_DEPTH = 8;
localparam int MBIST_LIMIT = 4000;
localparam int MBIST_CYCLES = 1290;
localparam real CONFIG_DELAY_NS = 200.0;
localparam real RING_PERIOD_NS = 5.0;
localparam real RING_OFFSET_NS = 1.3;
localparam int MESSAGE_LIMIT = 40;

// Codeword kinds in a group plan
localparam int KIND_CLEAN = 0;
localparam int KIND_ERRORS = 1;
localparam int KIND_SIXTEEN = 2;
localparam int KIND_OUTSIDE = 3;
localparam int KIND_COUNT = 16;  // plus n: a correctable codeword with n errors

// Codeword outcomes
localparam int OUTCOME_CLEAN = 0;
localparam int OUTCOME_CORRECTED = 1;
localparam int OUTCOME_UNCORRECTABLE = 2;

// Lane transmitter states
localparam int LANE_OFF = 0;
localparam int LANE_RUN = 1;
localparam int LANE_DARK = 2;

// Registers
localparam int REG_ID = 'h00;
localparam int REG_CONTROL = 'h01;
localparam int REG_HEALTH_WINDOW = 'h02;
localparam int REG_HEALTH_THRESHOLD = 'h03;
localparam int REG_SNAPSHOT = 'h04;
localparam int REG_CLEAR = 'h05;
localparam int REG_STATUS = 'h10;
localparam int REG_LOCK_LOSSES = 'h1A;
localparam bit [31:0] ID_VALUE = 32'h0FEC0544;

// Snapshot words, in address order from STATUS
localparam int SNAP_STATUS = 0;
localparam int SNAP_GROUPS = 1;
localparam int SNAP_CORRECTED = 2;
localparam int SNAP_UNCORRECTABLE = 3;
localparam int SNAP_LANE = 4;
localparam int SNAP_ALIGN_ERRORS = 8;
localparam int SNAP_MAP_ERRORS = 9;
localparam int SNAP_LOCK_LOSSES = 10;
localparam int SNAP_WORDS = 11;

// Ring opcodes
localparam int OP_NONE = 0;
localparam int OP_READ = 1;
localparam int OP_WRITE = 2;
localparam int OP_SPARE = 3;

// Ports
logic         core_clk = 1'b0;
logic         core_rst_n = 1'b0;
logic [319:0] lane_data = '0;
logic [3:0]   lane_valid = '0;
wire  [319:0] flit_data;
wire          flit_valid;
wire          flit_last;
wire          flit_corrected;
wire          flit_uncorrectable;
wire  [3:0]   degrade_req;
logic         ring_clk = 1'b0;
logic         ring_rst_n = 1'b0;
logic [7:0]   ring_in_data = '0;
logic         ring_in_valid = 1'b0;
wire  [7:0]   ring_out_data;
wire          ring_out_valid;
logic         scan_en = 1'b0;
logic         test_mode = 1'b0;
logic [20:0]  scan_in = '0;
wire  [20:0]  scan_out;
logic         mbist_en = 1'b0;
wire          mbist_done;
wire          mbist_fail;

cinclodes_fec dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .lane_data          (lane_data),
    .lane_valid         (lane_valid),
    .flit_data          (flit_data),
    .flit_valid         (flit_valid),
    .flit_last          (flit_last),
    .flit_corrected     (flit_corrected),
    .flit_uncorrectable (flit_uncorrectable),
    .degrade_req        (degrade_req),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .mbist_en           (mbist_en),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
);

// Run control
string test_name = "";
int unsigned seed = 1;
int error_count = 0;
string first_error = "";
longint cycle = 0;
longint ring_cycle = 0;
real period_ns = 0.709;
realtime core_high_ns = 0.355;
realtime core_low_ns = 0.354;

function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
        first_error = message;
    end
    if (error_count <= MESSAGE_LIMIT) begin
        $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
endfunction

function automatic void note(string message);
    $display("NOTE at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
endfunction

task automatic finish_run();
    if (error_count == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
endtask

// Random numbers
// Own generators keep every simulator on the same stimulus: the lanes draw
// from one, the test sequence from another and the ring filler from a third.
int unsigned lane_random_state = 32'h1234_5678;
int unsigned test_random_state = 32'h9ABC_DEF1;
int unsigned ring_random_state = 32'h0F1E_2D3C;

function automatic int unsigned step_random(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
endfunction

function automatic int lane_random(int limit);
    lane_random_state = step_random(lane_random_state);
    return int'(lane_random_state % limit);
endfunction

function automatic int test_random(int limit);
    test_random_state = step_random(test_random_state);
    return int'(test_random_state % limit);
endfunction

function automatic int ring_random(int limit);
    ring_random_state = step_random(ring_random_state);
    return int'(ring_random_state % limit);
endfunction

// Clocks
task automatic set_core_period(real value);
    longint total_ps;
    total_ps = longint'(value * 1000.0);
    core_high_ns = real'(total_ps / 2) / 1000.0;
    core_low_ns = real'(total_ps - total_ps / 2) / 1000.0;
    period_ns = value;
endtask

initial begin
    forever begin
        #(core_low_ns);
        core_clk = 1'b1;
        #(core_high_ns);
        core_clk = 1'b0;
    end
end

// A stretch of one low phase moves the ring clock's phase against core_clk
realtime ring_stretch_ns = 0.0;
realtime ring_shift_ns = 0.0;

initial begin
    #(RING_OFFSET_NS);
    forever begin
        ring_clk = 1'b1;
        #(RING_PERIOD_NS / 2.0);
        ring_clk = 1'b0;
        #(RING_PERIOD_NS / 2.0 + ring_stretch_ns);
        ring_shift_ns = ring_shift_ns + ring_stretch_ns;
        ring_stretch_ns = 0.0;
    end
end

// The ring edge that samples the byte driven in ring cycle n
function automatic realtime ring_sample_time(longint n);
    return RING_OFFSET_NS + ring_shift_ns + RING_PERIOD_NS * real'(n);
endfunction

// First core_clk rising edge after time t, numbered as the cycle it starts
function automatic longint core_edge_after(realtime t);
    return longint'($floor((t - core_low_ns) / period_ns)) + 2;
endfunction

// ---------------------------------------------------------------------------
// Link partner
// ---------------------------------------------------------------------------

// Partner settings for the epochs still to be made
int lane_logical [4] = '{0, 1, 2, 3};
int next_mask = 15;
int partner_multiplier = 1;
int error_setting = 15;
int bias_lane = -1;
int bias_errors = 0;
int am_damage_percent = 0;
int default_plan = 32'h01010101;
int group_plans [$];

// Epochs
int epoch_count = 0;
int epoch_serial [EPOCH_SLOTS];
int epoch_width [EPOCH_SLOTS];
int epoch_multiplier [EPOCH_SLOTS];
int epoch_beats [EPOCH_SLOTS];
int epoch_mask [EPOCH_SLOTS];
int epoch_first_group [EPOCH_SLOTS];
int epoch_rank [EPOCH_SLOTS * 4];
int epoch_physical [EPOCH_SLOTS * 4];
longint epoch_first_marker [EPOCH_SLOTS];

// Codeword groups
int group_count = 0;
int group_serial [GROUP_SLOTS];
int group_epoch [GROUP_SLOTS];
int group_index [GROUP_SLOTS];
int group_width [GROUP_SLOTS];
bit [9:0] group_sent [GROUP_SLOTS * GROUP_SYMBOLS];
bit [9:0] group_good [GROUP_SLOTS * GROUP_SYMBOLS];
int group_outcome [GROUP_SLOTS * 4];
int group_charge [GROUP_SLOTS * 4];
int group_arrivals [GROUP_SLOTS];
longint group_arrival [GROUP_SLOTS];
longint group_first_flit [GROUP_SLOTS];
int group_latency [GROUP_SLOTS];
bit group_delivered [GROUP_SLOTS];

// Lane transmitters
int lane_state [4] = '{LANE_OFF, LANE_OFF, LANE_OFF, LANE_OFF};
longint lane_start [4];
int lane_lead [4];
int lane_lead_total [4];
int lane_epoch [4];
int lane_beat [4];
bit lane_gaps [4];
int lane_gap_phase [4];
bit lane_gaps_anchored [4] = '{0, 0, 0, 0};
int lane_epoch_cycle [4];
int lane_epoch_data [4];
bit [16:0] lane_window [4];
int lane_window_cycles [4];
bit lane_skip_gap [4];
int lane_stop_epoch [4] = '{-1, -1, -1, -1};
int lane_stop_beat [4];
int lane_stop_state [4];
int lane_resume_epoch [4];
int lane_dark_cycles [4] = '{0, 0, 0, 0};
int lane_dark_left [4] = '{0, 0, 0, 0};
longint lane_sent [4];
longint gap_origin = 0;
bit lanes_start_on_release = 1'b0;

// Skew seen at the lane ports: the stream position difference in every cycle,
// and the interface's measure at each epoch start (the most beats of the epoch
// that a lane has sent when the last lane sends its beat 0)
bit skew_watch = 1'b0;
int skew_peak = 0;
int skew_floor = 1000;
int start_skew_peak = 0;
int start_skew_floor = 1000;
int epoch_zero_lanes [EPOCH_SLOTS];

// Chosen AM damage: an undecodable field (three bad copies) or a beat that
// is no AM candidate (two bad pattern symbols), on one lane or all (-1)
int damage_epoch [$];
int damage_lane [$];
bit damage_pattern [$];

// Chosen field: every copy of a lane's AM field announces another mask
int announce_epoch [$];
int announce_lane [$];
int announce_mask [$];

// Dump for the model cross-check
bit dump_lanes = 1'b0;
bit dump_absolute = 1'b0;  // with +dump_lanes, for the model receiver

function automatic int popcount4(int value);
    return ((value >> 0) & 1) + ((value >> 1) & 1) + ((value >> 2) & 1) + ((value >> 3) & 1);
endfunction

function automatic int lane_of_symbol(int epoch_slot, int index, int stream, int symbol);
    int chunk;
    chunk = GROUP_CHUNKS * index + (4 * symbol + stream) / 8;
    return epoch_physical[epoch_slot * 4 + chunk % epoch_width[epoch_slot]];
endfunction

function automatic void make_codeword(int group_slot, int epoch_slot, int index, int stream, int kind);
    bit used [0:CODEWORD_SYMBOLS-1];
    int first;
    int outside;
    int count;
    int outcome;
    int charges [4];
    int symbol;
    int lane;
    int value;
    int base;
    bit biased;
    bit accept;

    // message and parity
    for (int k = 0; k < SHORTENED; k++) begin
        message[k] = 0;
    end
    for (int j = 0; j < DATA_SYMBOLS; j++) begin
        message[SHORTENED + j] = lane_random(1024);
    end
    first = SHORTENED;
    outside = 0;
    if (kind == KIND_OUTSIDE) begin
        // errors at positions 544 to 1022 sit in the shortened part
        outside = 1 + lane_random(4);
        for (int n = 0; n < outside; n++) begin
            int position;
            do begin
                position = CODEWORD_SYMBOLS + lane_random(FULL_LENGTH - CODEWORD_SYMBOLS);
            end while (message[FULL_LENGTH - 1 - position] != 0);
            message[FULL_LENGTH - 1 - position] = 1 + lane_random(1023);
        end
        first = 0;
    end
    encode_message(first);

    base = group_slot * GROUP_SYMBOLS;
    for (int j = 0; j < CODEWORD_SYMBOLS; j++) begin
        bit [9:0] good;
        good = (j < DATA_SYMBOLS) ? 10'(message[SHORTENED + j]) : 10'(parity[j - DATA_SYMBOLS]);
        group_good[base + 4 * j + stream] = good;
        group_sent[base + 4 * j + stream] = good;
        used[j] = 1'b0;
    end

    case (kind)
        KIND_ERRORS: count = error_setting;
        KIND_SIXTEEN: count = 16;
        KIND_OUTSIDE: count = 15 - outside - lane_random(3);
        default: count = (kind > KIND_COUNT) ? kind - KIND_COUNT : 0;
    endcase
    if (kind == KIND_SIXTEEN || kind == KIND_OUTSIDE) begin
        outcome = OUTCOME_UNCORRECTABLE;
    end else if (count > 0) begin
        outcome = OUTCOME_CORRECTED;
    end else begin
        outcome = OUTCOME_CLEAN;
    end

    // symbol errors, the first bias_errors of them on the biased lane
    biased = (kind == KIND_ERRORS) && (bias_lane >= 0) && (epoch_rank[epoch_slot * 4 + bias_lane] >= 0);
    for (int p = 0; p < 4; p++) begin
        charges[p] = 0;
    end
    for (int n = 0; n < count; n++) begin
        do begin
            symbol = lane_random(CODEWORD_SYMBOLS);
            lane = lane_of_symbol(epoch_slot, index, stream, symbol);
            accept = !used[symbol];
            if (biased) begin
                accept = accept && ((n < bias_errors) == (lane == bias_lane));
            end
        end while (!accept);
        used[symbol] = 1'b1;
        value = 1 + lane_random(1023);
        group_sent[base + 4 * symbol + stream] = group_sent[base + 4 * symbol + stream] ^ 10'(value);
        charges[lane]++;
    end

    group_outcome[group_slot * 4 + stream] = outcome;
    if (outcome == OUTCOME_CORRECTED) begin
        for (int p = 0; p < 4; p++) begin
            group_charge[group_slot * 4 + p] += charges[p];
        end
    end
endfunction

function automatic void make_group(int epoch, int epoch_slot, int index);
    int serial;
    int slot;
    int plan;

    serial = group_count;
    group_count++;
    slot = serial % GROUP_SLOTS;
    group_serial[slot] = serial;
    group_epoch[slot] = epoch;
    group_index[slot] = index;
    group_width[slot] = epoch_width[epoch_slot];
    group_arrivals[slot] = 0;
    group_arrival[slot] = -1;
    group_first_flit[slot] = -1;
    group_latency[slot] = -1;
    group_delivered[slot] = 1'b0;
    for (int p = 0; p < 4; p++) begin
        group_charge[slot * 4 + p] = 0;
    end

    plan = default_plan;
    if (group_plans.size() > 0) begin
        plan = group_plans.pop_front();
    end
    for (int stream = 0; stream < 4; stream++) begin
        make_codeword(slot, epoch_slot, index, stream, (plan >> (8 * stream)) & 255);
    end
endfunction

function automatic void make_epoch(int epoch);
    int slot;
    int mask;
    int rank;

    slot = epoch % EPOCH_SLOTS;
    if (epoch_serial[slot] == epoch) begin
        return;
    end
    if (epoch != epoch_count) begin
        fail($sformatf("bench: epoch %0d made out of order (next is %0d)", epoch, epoch_count));
    end
    epoch_count = epoch + 1;
    epoch_serial[slot] = epoch;

    mask = next_mask & 15;
    epoch_mask[slot] = mask;
    epoch_width[slot] = popcount4(mask);
    epoch_multiplier[slot] = partner_multiplier;
    epoch_beats[slot] = 816 * partner_multiplier / epoch_width[slot];
    epoch_first_marker[slot] = -1;
    epoch_first_group[slot] = group_count;

    // active lanes ranked by logical number
    rank = 0;
    for (int p = 0; p < 4; p++) begin
        epoch_rank[slot * 4 + p] = -1;
    end
    for (int logical = 0; logical < 4; logical++) begin
        if (((mask >> logical) & 1) != 0) begin
            for (int p = 0; p < 4; p++) begin
                if (lane_logical[p] == logical) begin
                    epoch_rank[slot * 4 + p] = rank;
                    epoch_physical[slot * 4 + rank] = p;
                    rank++;
                end
            end
        end
    end

    for (int index = 0; index < 3 * partner_multiplier; index++) begin
        make_group(epoch, slot, index);
    end
endfunction

function automatic bit [79:0] filler_beat();
    bit [79:0] beat;
    beat[31:0] = 32'(lane_random(32'h7FFF_FFFF)) ^ (32'(lane_random(2)) << 31);
    beat[63:32] = 32'(lane_random(32'h7FFF_FFFF)) ^ (32'(lane_random(2)) << 31);
    beat[79:64] = 16'(lane_random(65536));
    return beat;
endfunction

function automatic bit [9:0] field_word(int lane, int mask);
    bit [5:0] payload;
    bit [3:0] check;
    payload = {2'(lane), 4'(mask)};
    check[0] = payload[0] ^ payload[1] ^ payload[3] ^ payload[4];
    check[1] = payload[0] ^ payload[2] ^ payload[3] ^ payload[5];
    check[2] = payload[1] ^ payload[2] ^ payload[3];
    check[3] = ~(payload[4] ^ payload[5]);
    return {check, payload};
endfunction

function automatic bit [79:0] marker_beat(int p, int slot);
    bit [79:0] beat;
    bit [9:0] field;
    bit [9:0] value;
    bit chosen;
    int symbol;

    field = field_word(lane_logical[p], epoch_mask[slot]);
    chosen = 1'b0;
    foreach (announce_epoch[i]) begin
        if (lane_epoch[p] == announce_epoch[i] && announce_lane[i] == p) begin
            field = field_word(lane_logical[p], announce_mask[i]);
            chosen = 1'b1;
        end
    end
    beat = {field, field, field, field, 10'h1CE, 10'h371, 10'h0B6, 10'h2D9};

    foreach (damage_epoch[i]) begin
        if (lane_epoch[p] == damage_epoch[i] && (damage_lane[i] < 0 || damage_lane[i] == p)) begin
            chosen = 1'b1;
            if (damage_pattern[i]) begin
                beat[9:0] = beat[9:0] ^ 10'h001;
                beat[19:10] = beat[19:10] ^ 10'h001;
            end else begin
                for (int copy = 5; copy < 8; copy++) begin
                    beat[10 * copy +: 10] = beat[10 * copy +: 10] ^ 10'h001;
                end
            end
        end
    end

    // One damaged symbol changes neither detection nor the field. It is left
    // off an AM with chosen damage, where it could undo that damage.
    if (am_damage_percent > 0 && lane_random(100) < am_damage_percent) begin
        symbol = lane_random(8);
        value = 10'(1 + lane_random(1023));
        if (!chosen) begin
            beat[10 * symbol +: 10] = beat[10 * symbol +: 10] ^ value;
        end
    end
    return beat;
endfunction

function automatic bit [79:0] data_beat(int p);
    int slot;
    int rank;
    int chunk;
    int index;
    int group_slot;
    int offset;
    int width;
    bit [79:0] beat;

    slot = lane_epoch[p] % EPOCH_SLOTS;
    rank = epoch_rank[slot * 4 + p];
    if (rank < 0) begin
        return filler_beat();
    end
    width = epoch_width[slot];
    chunk = (lane_beat[p] - 1) * width + rank;
    index = chunk / GROUP_CHUNKS;
    group_slot = (epoch_first_group[slot] + index) % GROUP_SLOTS;
    offset = (chunk % GROUP_CHUNKS) * 8;
    for (int i = 0; i < 8; i++) begin
        beat[10 * i +: 10] = group_sent[group_slot * GROUP_SYMBOLS + offset + i];
    end

    // the group's first beat on this lane
    if (chunk - width < index * GROUP_CHUNKS) begin
        group_arrivals[group_slot]++;
        if (group_arrivals[group_slot] == width) begin
            group_arrival[group_slot] = cycle;
        end
    end
    return beat;
endfunction

function automatic void drive_lanes();
    logic [319:0] data;
    logic [3:0] valid;
    bit gap;
    int slot;
    int low;
    int high;
    longint position;

    data = '0;
    valid = '0;
    for (int p = 0; p < 4; p++) begin
        if (lane_state[p] == LANE_OFF || cycle < lane_start[p]) begin
            continue;
        end
        if (lane_gaps_anchored[p]) begin
            // gaps at fixed cycles after each of the lane's own AMs
            gap = lane_epoch_cycle[p] >= lane_gap_phase[p] && (lane_epoch_cycle[p] - lane_gap_phase[p]) % 17 == 0 &&
                  (lane_epoch_cycle[p] - lane_gap_phase[p]) / 17 < 12;
        end else begin
            gap = lane_gaps[p] && ((cycle - gap_origin + lane_gap_phase[p]) % 17 == 0);
        end
        lane_epoch_cycle[p]++;
        if (gap && lane_skip_gap[p]) begin
            gap = 1'b0;
            lane_skip_gap[p] = 1'b0;
        end
        if (gap) begin
            continue;
        end

        // filler ahead of the first AM sets the skew
        if (lane_lead[p] > 0) begin
            lane_lead[p]--;
            data[80 * p +: 80] = filler_beat();
            valid[p] = 1'b1;
            lane_sent[p]++;
            continue;
        end

        if (lane_epoch[p] == lane_stop_epoch[p] && lane_beat[p] == lane_stop_beat[p]) begin
            lane_state[p] = lane_stop_state[p];
            lane_stop_epoch[p] = -1;
            lane_dark_left[p] = lane_dark_cycles[p];
            if (lane_state[p] == LANE_OFF) begin
                continue;
            end
        end

        // a loss of signal for a set number of cycles drops that many beats
        if (lane_state[p] == LANE_DARK && lane_dark_cycles[p] > 0) begin
            if (lane_dark_left[p] == 0) begin
                lane_state[p] = LANE_RUN;
                lane_dark_cycles[p] = 0;
            end else begin
                lane_dark_left[p]--;
            end
        end
        if (lane_state[p] == LANE_DARK && lane_beat[p] == 0 && lane_epoch[p] >= lane_resume_epoch[p]) begin
            lane_state[p] = LANE_RUN;
        end

        if (lane_beat[p] == 0) begin
            make_epoch(lane_epoch[p]);
        end
        slot = lane_epoch[p] % EPOCH_SLOTS;
        if (lane_state[p] == LANE_RUN) begin
            if (lane_beat[p] == 0) begin
                data[80 * p +: 80] = marker_beat(p, slot);
                if (epoch_first_marker[slot] < 0) begin
                    epoch_first_marker[slot] = cycle;
                    epoch_zero_lanes[slot] = 0;
                end
                lane_epoch_cycle[p] = 1;
                lane_epoch_data[p] = 0;
            end else begin
                data[80 * p +: 80] = data_beat(p);
                lane_epoch_data[p]++;
                if (lane_beat[p] == 1) begin
                    epoch_zero_lanes[slot]++;
                end
            end
            valid[p] = 1'b1;
            lane_sent[p]++;
        end

        // a dark lane keeps its place in the stream
        lane_beat[p]++;
        if (lane_beat[p] > epoch_beats[slot]) begin
            lane_beat[p] = 0;
            lane_epoch[p]++;
        end
    end

    // skew at each epoch start, once every lane has sent its beat 0
    for (int p = 0; p < 4; p++) begin
        slot = lane_epoch[p] % EPOCH_SLOTS;
        if (skew_watch && lane_state[p] == LANE_RUN && valid[p] && lane_beat[p] == 2 &&
            epoch_zero_lanes[slot] == 4) begin
            epoch_zero_lanes[slot] = 5;
            high = 0;
            for (int q = 0; q < 4; q++) begin
                if (lane_epoch[q] == lane_epoch[p] && lane_epoch_data[q] - 1 > high) begin
                    high = lane_epoch_data[q] - 1;
                end
            end
            if (high > start_skew_peak) begin
                start_skew_peak = high;
            end
            if (high < start_skew_floor) begin
                start_skew_floor = high;
            end
        end
    end

    // the SerDes gives at least 16 valid beats in any 17 cycles
    for (int p = 0; p < 4; p++) begin
        if (lane_state[p] == LANE_RUN && cycle >= lane_start[p]) begin
            lane_window[p] = {lane_window[p][15:0], valid[p]};
            lane_window_cycles[p]++;
            if (lane_window_cycles[p] >= 17 && $countones(lane_window[p]) < 16) begin
                fail($sformatf("bench: lane %0d has fewer than 16 valid beats in 17 cycles", p));
                lane_window_cycles[p] = -1000000;
            end
        end else begin
            lane_window_cycles[p] = 0;
        end
    end

    // skew in beats of stream position
    if (skew_watch && lane_state[0] == LANE_RUN && lane_state[1] == LANE_RUN &&
        lane_state[2] == LANE_RUN && lane_state[3] == LANE_RUN) begin
        low = 1 << 30;
        high = -(1 << 30);
        for (int p = 0; p < 4; p++) begin
            position = lane_sent[p] - lane_lead_total[p];
            if (int'(position) < low) begin
                low = int'(position);
            end
            if (int'(position) > high) begin
                high = int'(position);
            end
        end
        if (high - low > skew_peak) begin
            skew_peak = high - low;
        end
        if (high - low < skew_floor) begin
            skew_floor = high - low;
        end
    end

    lane_data = data;
    lane_valid = valid;
    if (dump_lanes && valid != 0) begin
        $display("LANES %0d %h %h", dump_absolute ? cycle : cycle - gap_origin, valid, data);
    end
endfunction

// ---------------------------------------------------------------------------
// Flit checker
// ---------------------------------------------------------------------------

int check_serial = -1;
int check_flit = 0;
longint check_last = 0;
int expect_serial = 0;
bit synced = 1'b0;
bit allow_skip = 1'b0;
bit abort_any = 1'b0;
bit after_abort = 1'b0;
bit flits_forbidden = 1'b0;
bit skip_to_last = 1'b0;
int abort_epoch = -1;
int abort_index = -1;
int abort_limit = -1;
longint resume_after = -1;
bit latency_check = 1'b1;
bit read_backlog = 1'b0;
longint lock_origin = -1;
bit unc_latency_check = 1'b0;
int last_clean_latency = -1;
int max_latency = -1;
int interval_peak = -1;
int delivered = 0;
int last_epoch_delivered = -1;
int last_index_delivered = -1;
int aborted_groups = 0;
int skipped_groups = 0;
int mismatch_expected = 0;
int mismatch_abort = 0;
string first_mismatch = "";

// Counters as the bench expects them since the last reset or clear
longint expected_groups = 0;
longint expected_corrected = 0;
longint expected_uncorrectable = 0;
longint expected_lane [4] = '{0, 0, 0, 0};

function automatic bit [9:0] expected_symbol(int slot, int q);
    if (group_outcome[slot * 4 + q % 4] == OUTCOME_UNCORRECTABLE) begin
        return group_sent[slot * GROUP_SYMBOLS + q];
    end
    return group_good[slot * GROUP_SYMBOLS + q];
endfunction

// A codeword planned uncorrectable may leave as received, corrected or partly
// corrected, so its symbols take no part in telling groups apart. A group of
// four such codewords is known only by its place in the sequence.
function automatic bit group_unmatchable(int serial);
    int slot;

    slot = serial % GROUP_SLOTS;
    if (serial < 0 || group_serial[slot] != serial) begin
        return 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
        if (group_outcome[slot * 4 + s] != OUTCOME_UNCORRECTABLE) begin
            return 1'b0;
        end
    end
    return 1'b1;
endfunction

function automatic bit flit0_matches(int serial);
    int slot;
    bit [9:0] symbol;

    slot = serial % GROUP_SLOTS;
    if (serial < 0 || group_serial[slot] != serial || group_unmatchable(serial)) begin
        return 1'b0;
    end
    for (int i = 0; i < 32; i++) begin
        if (group_outcome[slot * 4 + i % 4] == OUTCOME_UNCORRECTABLE) begin
            continue;
        end
        symbol = flit_data[10 * i +: 10];
        if (symbol != expected_symbol(slot, i) && symbol != group_sent[slot * GROUP_SYMBOLS + i]) begin
            return 1'b0;
        end
    end
    return 1'b1;
endfunction

// The stored group whose logical beat 0 is closest to this flit
function automatic string nearest_group();
    int best;
    int best_count;
    int count;
    int slot;
    string text;

    best = -1;
    best_count = 33;
    for (int s = (group_count > GROUP_SLOTS ? group_count - GROUP_SLOTS : 0); s < group_count; s++) begin
        slot = s % GROUP_SLOTS;
        count = 0;
        for (int i = 0; i < 32; i++) begin
            if (flit_data[10 * i +: 10] !== expected_symbol(slot, i)) begin
                count++;
            end
        end
        if (count < best_count) begin
            best_count = count;
            best = s;
        end
    end
    text = $sformatf("symbols 0-3 %h %h %h %h", flit_data[9:0], flit_data[19:10], flit_data[29:20], flit_data[39:30]);
    if (best >= 0) begin
        slot = best % GROUP_SLOTS;
        text = {text, $sformatf("; nearest is group %0d (epoch %0d index %0d), %0d of 32 symbols differ, its symbols 0-3 %h %h %h %h",
                                best, group_epoch[slot], group_index[slot], best_count, expected_symbol(slot, 0),
                                expected_symbol(slot, 1), expected_symbol(slot, 2), expected_symbol(slot, 3))};
    end
    return text;
endfunction

function automatic int identify_group();
    int first;
    int begin_search;
    int slot;

    first = group_count - GROUP_SLOTS;
    if (first < 0) begin
        first = 0;
    end
    if (synced && !allow_skip) begin
        if (flit0_matches(expect_serial)) begin
            return expect_serial;
        end
        for (int s = first; s < group_count; s++) begin
            if (s != expect_serial && flit0_matches(s)) begin
                fail($sformatf("group %0d expected, group %0d (epoch %0d index %0d) arrived",
                               expect_serial, s, group_epoch[s % GROUP_SLOTS], group_index[s % GROUP_SLOTS]));
                return s;
            end
        end
        if (group_unmatchable(expect_serial)) begin
            return expect_serial;
        end
        if (!abort_any) begin
            fail($sformatf("flit 0 of group %0d matches no group sent: %s", expect_serial, nearest_group()));
        end
        return -1;
    end

    if (synced && expect_serial > first) begin
        first = expect_serial;
    end
    begin_search = first;
    for (int s = first; s < group_count; s++) begin
        slot = s % GROUP_SLOTS;
        if (!(synced && s == expect_serial && !after_abort) && group_index[slot] != 0) begin
            continue;
        end
        if (resume_after >= 0 && epoch_first_marker[group_epoch[slot] % EPOCH_SLOTS] <= resume_after) begin
            continue;
        end
        if (flit0_matches(s)) begin
            return s;
        end
    end
    // a group from the middle of an epoch: report it and follow it from here
    for (int s = begin_search; s < group_count; s++) begin
        slot = s % GROUP_SLOTS;
        if (group_serial[slot] == s && flit0_matches(s) &&
            !(resume_after >= 0 && epoch_first_marker[group_epoch[slot] % EPOCH_SLOTS] <= resume_after)) begin
            fail($sformatf("group %0d (epoch %0d index %0d) arrived without the groups before it in its epoch",
                           s, group_epoch[slot], group_index[slot]));
            return s;
        end
    end
    if (synced && !after_abort && group_unmatchable(expect_serial) &&
        !(resume_after >= 0 && epoch_first_marker[group_epoch[expect_serial % GROUP_SLOTS] % EPOCH_SLOTS] <= resume_after)) begin
        return expect_serial;
    end
    if (!abort_any) begin
        fail($sformatf("a flit 0 arrived that starts no expected group: %s", nearest_group()));
    end
    return -1;
endfunction

function automatic bit lanes_with_gaps();
    for (int p = 0; p < 4; p++) begin
        if (lane_gaps[p] || lane_gaps_anchored[p]) begin
            return 1'b1;
        end
    end
    return 1'b0;
endfunction

function automatic void start_group();
    int serial;
    int first_epoch;
    int slot;
    int older;
    int latency;
    int span;
    int markers;
    int multiplier;

    serial = identify_group();
    if (serial < 0) begin
        synced = 1'b0;
        return;
    end
    if (synced && serial > expect_serial) begin
        skipped_groups += serial - expect_serial;
    end
    slot = serial % GROUP_SLOTS;
    check_serial = serial;
    check_flit = 0;
    mismatch_expected = 0;
    mismatch_abort = 0;
    first_mismatch = "";
    synced = 1'b1;
    resume_after = -1;
    after_abort = 1'b0;

    // the first epoch read is the one that the third good AM starts
    if (lock_origin >= 0) begin
        first_epoch = -1;
        for (int e = epoch_count - 1; e >= 0 && e > epoch_count - EPOCH_SLOTS; e--) begin
            if (epoch_serial[e % EPOCH_SLOTS] == e && epoch_first_marker[e % EPOCH_SLOTS] > lock_origin) begin
                first_epoch = e;
            end
        end
        if (group_epoch[slot] != first_epoch + 2 || group_index[slot] != 0) begin
            fail($sformatf("first group after lock is epoch %0d index %0d, the third AM starts epoch %0d",
                           group_epoch[slot], group_index[slot], first_epoch + 2));
        end
        lock_origin = -1;
    end

    // latency from the first beat on every active lane
    group_first_flit[slot] = cycle;
    if (group_arrival[slot] < 0) begin
        fail($sformatf("bench: group %0d has no arrival time", serial));
        latency = 0;
    end else begin
        latency = int'(cycle - group_arrival[slot]);
    end
    group_latency[slot] = latency;
    if (group_width[slot] == 4 && latency_check &&
        !(group_epoch[slot] == abort_epoch && group_index[slot] == abort_index)) begin
        if (latency > LATENCY_LIMIT) begin
            fail($sformatf("group %0d latency %0d cycles, limit %0d", serial, latency, LATENCY_LIMIT));
        end
        if (latency > max_latency) begin
            max_latency = latency;
        end
        if (!read_backlog && !lanes_with_gaps() && latency != LATENCY_STEADY) begin
            fail($sformatf("group %0d latency %0d cycles with valid in every cycle, %0d expected",
                           serial, latency, LATENCY_STEADY));
        end
    end

    // codeword interval over 3M groups
    multiplier = epoch_multiplier[group_epoch[slot] % EPOCH_SLOTS];
    older = serial - 3 * multiplier;
    if (older >= 0 && older > group_count - GROUP_SLOTS && group_delivered[older % GROUP_SLOTS] &&
        group_serial[older % GROUP_SLOTS] == older && skipped_groups == 0) begin
        span = int'(cycle - group_first_flit[older % GROUP_SLOTS]);
        markers = group_epoch[slot] - group_epoch[older % GROUP_SLOTS];
        if ((span - markers + 12 * multiplier - 1) / (12 * multiplier) > interval_peak) begin
            interval_peak = (span - markers + 12 * multiplier - 1) / (12 * multiplier);
        end
    end
endfunction

function automatic void abandon_group(string reason);
    if (reason != "") begin
        fail(reason);
    end
    check_serial = -1;
    synced = 1'b0;
endfunction

function automatic void compare_flit();
    int slot;
    int q;
    bit [9:0] symbol;
    bit [9:0] expected;
    bit [9:0] received;
    bit [9:0] wanted;

    slot = check_serial % GROUP_SLOTS;
    if (flit_last !== (check_flit == 64)) begin
        fail($sformatf("group %0d flit %0d: flit_last %b", check_serial, check_flit, flit_last));
    end
    if (check_flit < 64 && (flit_corrected !== 1'b0 || flit_uncorrectable !== 1'b0)) begin
        fail($sformatf("group %0d flit %0d: flags %b%b without flit_last",
                       check_serial, check_flit, flit_corrected, flit_uncorrectable));
    end
    if ($isunknown(flit_data)) begin
        fail($sformatf("group %0d flit %0d: unknown data", check_serial, check_flit));
    end

    for (int i = 0; i < 32; i++) begin
        symbol = flit_data[10 * i +: 10];
        if (check_flit == 64 && i >= 8) begin
            if (symbol != 0) begin
                fail($sformatf("group %0d last flit: symbol %0d is %h, expected 0", check_serial, i, symbol));
            end
            continue;
        end
        q = check_flit * 32 + i;
        expected = expected_symbol(slot, q);
        received = group_sent[slot * GROUP_SYMBOLS + q];
        if (symbol != expected) begin
            if (mismatch_expected == 0) begin
                first_mismatch = $sformatf("flit %0d symbol %0d is %h, expected %h (received %h, codeword %0d)",
                                           check_flit, i, symbol, expected, received, q % 4);
            end
            mismatch_expected++;
        end
        wanted = (q < abort_limit) ? received : 10'd0;
        if (symbol != wanted) begin
            mismatch_abort++;
        end
    end
endfunction

function automatic void finish_group();
    int slot;
    bit corrected;
    bit uncorrectable;
    bit aborted;
    int corrected_count;
    int uncorrectable_count;

    slot = check_serial % GROUP_SLOTS;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    corrected_count = 0;
    uncorrectable_count = 0;
    for (int s = 0; s < 4; s++) begin
        if (group_outcome[slot * 4 + s] == OUTCOME_CORRECTED) begin
            corrected = 1'b1;
            corrected_count++;
        end
        if (group_outcome[slot * 4 + s] == OUTCOME_UNCORRECTABLE) begin
            uncorrectable = 1'b1;
            uncorrectable_count++;
        end
    end

    // the data of a group flagged uncorrectable is not checked, only its flags
    aborted = 1'b0;
    if (group_epoch[slot] == abort_epoch && group_index[slot] == abort_index) begin
        aborted = 1'b1;
        if (flit_corrected !== 1'b0 || flit_uncorrectable !== 1'b1) begin
            fail($sformatf("aborted group %0d: flags corrected %b uncorrectable %b, expected 0 1",
                           check_serial, flit_corrected, flit_uncorrectable));
        end
        note($sformatf("aborted group %0d: %0d symbols differ from the %0d received symbols and zero fill",
                       check_serial, mismatch_abort, abort_limit));
    end else if (abort_any && flit_uncorrectable === 1'b1 && !uncorrectable) begin
        aborted = 1'b1;
        if (flit_corrected !== 1'b0) begin
            fail($sformatf("group %0d flagged aborted with flit_corrected", check_serial));
        end
    end else if (uncorrectable) begin
        if ((flit_corrected !== corrected && !abort_any) || flit_uncorrectable !== 1'b1) begin
            fail($sformatf("group %0d: flags corrected %b uncorrectable %b, expected %b 1",
                           check_serial, flit_corrected, flit_uncorrectable, corrected));
        end
    end else begin
        if (mismatch_expected != 0) begin
            fail($sformatf("group %0d (epoch %0d index %0d): %0d symbols differ, first %s",
                           check_serial, group_epoch[slot], group_index[slot], mismatch_expected, first_mismatch));
        end
        if (flit_corrected !== corrected || flit_uncorrectable !== uncorrectable) begin
            fail($sformatf("group %0d: flags corrected %b uncorrectable %b, expected %b %b",
                           check_serial, flit_corrected, flit_uncorrectable, corrected, uncorrectable));
        end
    end

    expected_groups++;
    if (aborted) begin
        expected_uncorrectable += 4;
        aborted_groups++;
        read_backlog = 1'b1;
        allow_skip = 1'b1;
        after_abort = 1'b1;
        note($sformatf("group %0d (epoch %0d index %0d) aborted", check_serial, group_epoch[slot], group_index[slot]));
    end else begin
        expected_corrected += corrected_count;
        expected_uncorrectable += uncorrectable_count;
        for (int p = 0; p < 4; p++) begin
            expected_lane[p] += group_charge[slot * 4 + p];
        end
        if (uncorrectable && unc_latency_check && last_clean_latency >= 0 &&
            group_latency[slot] != last_clean_latency) begin
            fail($sformatf("group %0d with an uncorrectable codeword: latency %0d, the group before took %0d",
                           check_serial, group_latency[slot], last_clean_latency));
        end
        if (!uncorrectable) begin
            last_clean_latency = group_latency[slot];
        end
    end
    group_delivered[slot] = 1'b1;
    delivered++;
    last_epoch_delivered = group_epoch[slot];
    last_index_delivered = group_index[slot];
    expect_serial = check_serial + 1;
    check_serial = -1;
endfunction

bit trace_flits = 1'b0;

function automatic void check_flits();
    if (trace_flits && flit_valid === 1'b1) begin
        $display("FLIT %0d last %b flags %b%b data %h", cycle, flit_last, flit_corrected,
                 flit_uncorrectable, flit_data);
    end
    if (core_rst_n !== 1'b1) begin
        check_serial = -1;
        skip_to_last = 1'b0;
        return;
    end
    if ($isunknown(flit_valid)) begin
        fail("flit_valid unknown");
        return;
    end
    if (flit_valid !== 1'b1) begin
        if (check_serial >= 0) begin
            if (check_flit <= 63) begin
                abandon_group($sformatf("group %0d: no flit in cycle %0d, flit %0d expected",
                                        check_serial, cycle, check_flit));
            end else if (cycle > check_last + 4) begin
                abandon_group($sformatf("group %0d: last flit missing 4 cycles after flit 63", check_serial));
            end
        end
        return;
    end
    if (flits_forbidden) begin
        fail("flit_valid while no flit may come");
        return;
    end

    if (skip_to_last) begin
        if (flit_last === 1'b1) begin
            skip_to_last = 1'b0;
            expected_groups++;
            // where a lane may be lost, a group that matches nothing must be flagged
            if (abort_any) begin
                if (flit_uncorrectable !== 1'b1) begin
                    fail("a group that matches no group sent left without flit_uncorrectable");
                end else begin
                    note("a group that matches no group sent left flagged uncorrectable");
                    aborted_groups++;
                    read_backlog = 1'b1;
                end
            end
        end
        return;
    end
    if (check_serial < 0) begin
        start_group();
        if (check_serial < 0) begin
            skip_to_last = (flit_last !== 1'b1);
            lock_origin = -1;
            return;
        end
    end else if (check_flit == 64 && cycle != check_last + 4) begin
        abandon_group($sformatf("group %0d: flit in cycle %0d, %0d after flit 63 (the last flit follows 3 idle cycles)",
                                check_serial, cycle, cycle - check_last));
        return;
    end

    compare_flit();
    if (check_flit == 64) begin
        finish_group();
    end else begin
        check_flit++;
        check_last = cycle;
    end
endfunction

// ---------------------------------------------------------------------------
// Degrade requests, resets and other outputs
// ---------------------------------------------------------------------------

int degrade_allowed = 0;
bit [3:0] degrade_last = '0;
longint degrade_rise [4] = '{-1, -1, -1, -1};
longint degrade_fall [4] = '{-1, -1, -1, -1};
int degrade_rises [4] = '{0, 0, 0, 0};
int degrade_falls [4] = '{0, 0, 0, 0};
bit [3:0] degrade_reported = '0;

int core_reset_request = 0;
int core_reset_left = 0;
longint core_reset_assert_cycle = 0;
longint core_reset_release_cycle = -1;
bit core_ever_released = 1'b0;
bit core_reset_output_reported = 1'b0;
bit unknown_reported = 1'b0;

function automatic void watch_degrade();
    if (core_rst_n !== 1'b1) begin
        degrade_last = '0;
        return;
    end
    for (int p = 0; p < 4; p++) begin
        if (degrade_req[p] === 1'b1 && !degrade_last[p]) begin
            degrade_rise[p] = cycle;
            degrade_rises[p]++;
            if (((degrade_allowed >> p) & 1) == 0 && !degrade_reported[p]) begin
                degrade_reported[p] = 1'b1;
                fail($sformatf("degrade_req[%0d] set on a healthy lane", p));
            end
        end
        if (degrade_req[p] !== 1'b1 && degrade_last[p]) begin
            degrade_fall[p] = cycle;
            degrade_falls[p]++;
        end
    end
    degrade_last = degrade_req;
endfunction

function automatic void on_core_reset();
    check_serial = -1;
    synced = 1'b0;
    allow_skip = 1'b0;
    resume_after = 1 << 60;
    expected_groups = 0;
    expected_corrected = 0;
    expected_uncorrectable = 0;
    for (int p = 0; p < 4; p++) begin
        expected_lane[p] = 0;
    end
    abort_epoch = -1;
    last_clean_latency = -1;
    read_backlog = 1'b0;
    core_reset_output_reported = 1'b0;
endfunction

function automatic void core_reset_control();
    if (core_reset_request > 0) begin
        core_rst_n = 1'b0;
        core_reset_left = core_reset_request;
        core_reset_request = 0;
        core_reset_assert_cycle = cycle;
        on_core_reset();
    end else if (core_reset_left > 0) begin
        core_reset_left--;
        if (core_reset_left == 0) begin
            core_rst_n = 1'b1;
            core_reset_release_cycle = cycle;
            core_ever_released = 1'b1;
            resume_after = cycle;
            lock_origin = cycle;
            if (lanes_start_on_release) begin
                lanes_start_on_release = 1'b0;
                for (int p = 0; p < 4; p++) begin
                    lane_start[p] = cycle + 1;
                end
                gap_origin = cycle + 1;
            end
        end
    end
endfunction

function automatic void watch_outputs();
    if (core_rst_n !== 1'b1) begin
        if (cycle - core_reset_assert_cycle >= OUTPUT_RESET_DEPTH && !core_reset_output_reported) begin
            if ({flit_valid, flit_last, flit_corrected, flit_uncorrectable, degrade_req, mbist_done, mbist_fail} !== '0 ||
                flit_data !== '0) begin
                core_reset_output_reported = 1'b1;
                fail($sformatf("outputs not low %0d cycles into core reset: flit %b%b%b%b data %h degrade %b mbist %b%b",
                               cycle - core_reset_assert_cycle, flit_valid, flit_last, flit_corrected,
                               flit_uncorrectable, flit_data, degrade_req, mbist_done, mbist_fail));
            end
        end
        return;
    end
    if (core_ever_released && !unknown_reported &&
        $isunknown({flit_valid, flit_last, flit_corrected, flit_uncorrectable, degrade_req, mbist_done, mbist_fail})) begin
        unknown_reported = 1'b1;
        fail($sformatf("control output unknown after reset: flit %b%b%b%b degrade %b mbist %b%b",
                       flit_valid, flit_last, flit_corrected, flit_uncorrectable, degrade_req, mbist_done, mbist_fail));
    end
endfunction

always @(negedge core_clk) begin
    cycle = cycle + 1;
    core_reset_control();
    watch_outputs();
    check_flits();
    watch_degrade();
    drive_lanes();
end

// ---------------------------------------------------------------------------
// Register ring
// ---------------------------------------------------------------------------

int frame_total = 0;
bit [7:0] frame_bytes [FRAME_SLOTS * 7];
longint frame_not_before [FRAME_SLOTS];
bit frame_done [FRAME_SLOTS];
bit frame_lost [FRAME_SLOTS];
int frame_status [FRAME_SLOTS];
bit [31:0] frame_data [FRAME_SLOTS];
longint frame_first_cycle [FRAME_SLOTS];
realtime frame_end_sample [FRAME_SLOTS];
int frame_queue [$];
int ring_frame = -1;
int ring_byte = 0;
bit ring_hold = 1'b0;
bit ring_bytes_in_reset = 1'b0;

bit history_valid [16];
int history_frame [16];
int history_index [16];
bit edge_high [16];

int ring_reset_request = 0;
int ring_reset_left = 0;
longint ring_reset_release_cycle = -1;
bit ring_ever_released = 1'b0;
bit ring_reset_output_reported = 1'b0;

initial begin
    for (int i = 0; i < 16; i++) begin
        history_valid[i] = 1'b0;
        history_frame[i] = -1;
        history_index[i] = 0;
        edge_high[i] = 1'b0;
    end
end

function automatic int frame_push(int op, int hop, int address, bit [31:0] value, int status_bits = 0,
                                  longint not_before = 0);
    int id;
    int slot;

    id = frame_total;
    frame_total++;
    slot = id % FRAME_SLOTS;
    frame_bytes[slot * 7 + 0] = {2'(op), 2'(status_bits), 4'b0};
    frame_bytes[slot * 7 + 1] = 8'(hop);
    frame_bytes[slot * 7 + 2] = 8'(address);
    frame_bytes[slot * 7 + 3] = value[31:24];
    frame_bytes[slot * 7 + 4] = value[23:16];
    frame_bytes[slot * 7 + 5] = value[15:8];
    frame_bytes[slot * 7 + 6] = value[7:0];
    frame_not_before[slot] = not_before;
    frame_done[slot] = 1'b0;
    frame_lost[slot] = 1'b0;
    frame_status[slot] = -1;
    frame_data[slot] = '0;
    frame_first_cycle[slot] = -1;
    frame_end_sample[slot] = 0;
    frame_queue.push_back(id);
    return id;
endfunction

function automatic void ring_reset_control();
    if (ring_reset_request > 0) begin
        ring_rst_n = 1'b0;
        ring_reset_left = ring_reset_request;
        ring_reset_request = 0;
        ring_reset_output_reported = 1'b0;
    end else if (ring_reset_left > 0) begin
        ring_reset_left--;
        if (ring_reset_left == 0) begin
            ring_rst_n = 1'b1;
            ring_reset_release_cycle = ring_cycle;
            ring_ever_released = 1'b1;
        end
    end
endfunction

function automatic void check_ring_byte(int id, int index, bit [7:0] value);
    int slot;
    bit [7:0] sent;
    int op;
    int hop;
    bit [7:0] wanted;

    slot = id % FRAME_SLOTS;
    sent = frame_bytes[slot * 7 + index];
    op = frame_bytes[slot * 7][7:6];
    hop = frame_bytes[slot * 7 + 1];
    case (index)
        0: begin
            if (hop == 0) begin
                if (value[7:6] != 2'(op) || value[3:0] != 4'b0) begin
                    fail($sformatf("ring frame %0d byte 0 is %h, op %0d expected", id, value, op));
                end
                frame_status[slot] = value[5:4];
                if ((op == OP_NONE || op == OP_SPARE) && value[5:4] != 2'd0) begin
                    fail($sformatf("ring frame %0d with op %0d has status %0d, expected 0", id, op, value[5:4]));
                end
            end else if (value != sent) begin
                fail($sformatf("ring frame %0d passing with hop %0d: byte 0 is %h, sent %h", id, hop, value, sent));
            end
        end
        1: begin
            wanted = (hop == 0 || hop == 255) ? 8'd255 : 8'(hop - 1);
            if (value != wanted) begin
                fail($sformatf("ring frame %0d: hop count %0d left as %0d, expected %0d", id, hop, value, wanted));
            end
        end
        default: begin
            if (index >= 3 && hop == 0 && op == OP_READ) begin
                frame_data[slot][8 * (6 - index) +: 8] = value;
            end else if (value != sent) begin
                fail($sformatf("ring frame %0d byte %0d is %h, sent %h", id, index, value, sent));
            end
        end
    endcase
endfunction

function automatic void watch_ring();
    int h;
    bit expected_valid;
    int id;

    if (ring_cycle < 5) begin
        return;
    end
    h = int'((ring_cycle - 4) % 16);
    expected_valid = history_valid[h] && edge_high[(ring_cycle - 3) % 16] && edge_high[(ring_cycle - 2) % 16] &&
                     edge_high[(ring_cycle - 1) % 16] && edge_high[ring_cycle % 16];
    id = history_frame[h];
    if (history_valid[h] && !expected_valid && id >= 0) begin
        frame_lost[id % FRAME_SLOTS] = 1'b1;
    end

    if (!edge_high[ring_cycle % 16]) begin
        if (ring_ever_released && !ring_reset_output_reported && (ring_out_valid !== 1'b0 || ring_out_data !== '0)) begin
            ring_reset_output_reported = 1'b1;
            fail($sformatf("ring outputs not low in ring reset: valid %b data %h", ring_out_valid, ring_out_data));
        end
    end else if (ring_ever_released) begin
        if ($isunknown(ring_out_valid)) begin
            fail("ring_out_valid unknown");
        end else if (ring_out_valid !== expected_valid) begin
            if (expected_valid) begin
                fail($sformatf("ring byte %0d of frame %0d missing 4 cycles after it entered", history_index[h], id));
            end else begin
                fail("ring_out_valid without a byte that entered 4 cycles before");
            end
        end else if (expected_valid) begin
            check_ring_byte(id, history_index[h], ring_out_data);
        end
    end

    if (history_valid[h] && history_index[h] == 6 && id >= 0) begin
        frame_done[id % FRAME_SLOTS] = 1'b1;
    end
    history_valid[h] = 1'b0;
endfunction

function automatic void drive_ring();
    int h;
    int slot;

    h = int'(ring_cycle % 16);
    if (ring_frame < 0 && frame_queue.size() > 0 && ring_rst_n === 1'b1 && ring_ever_released &&
        ring_cycle > ring_reset_release_cycle && !ring_hold) begin
        if (ring_cycle >= frame_not_before[frame_queue[0] % FRAME_SLOTS]) begin
            ring_frame = frame_queue.pop_front();
            ring_byte = 0;
        end
    end
    if (ring_frame >= 0 && ring_rst_n !== 1'b1) begin
        // a frame cut at the input is never seen whole
        frame_lost[ring_frame % FRAME_SLOTS] = 1'b1;
        frame_done[ring_frame % FRAME_SLOTS] = 1'b1;
        ring_frame = -1;
    end

    if (ring_frame >= 0) begin
        slot = ring_frame % FRAME_SLOTS;
        ring_in_valid = 1'b1;
        ring_in_data = frame_bytes[slot * 7 + ring_byte];
        history_valid[h] = 1'b1;
        history_frame[h] = ring_frame;
        history_index[h] = ring_byte;
        if (ring_byte == 0) begin
            frame_first_cycle[slot] = ring_cycle;
        end
        if (ring_byte == 6) begin
            frame_end_sample[slot] = ring_sample_time(ring_cycle);
            ring_frame = -1;
        end
        ring_byte++;
    end else begin
        // bytes offered in a ring reset must be dropped
        ring_in_valid = ring_bytes_in_reset && ring_rst_n !== 1'b1;
        ring_in_data = 8'(ring_random(256));
        history_valid[h] = 1'b0;
        history_frame[h] = -1;
    end
endfunction

bit trace_ring = 1'b0;

always @(negedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_reset_control();
    edge_high[(ring_cycle + 1) % 16] = (ring_rst_n === 1'b1);
    watch_ring();
    drive_ring();
    if (trace_ring) begin
        $display("RING %0d rst %b in %b %h out %b %h", ring_cycle, ring_rst_n, ring_in_valid, ring_in_data,
                 ring_out_valid, ring_out_data);
    end
end

// Ring accesses from the test sequence
task automatic frame_wait(int id);
    longint deadline;
    deadline = cycle + 4000;
    while (!frame_done[id % FRAME_SLOTS]) begin
        if (cycle > deadline) begin
            fail($sformatf("ring frame %0d never came back", id));
            return;
        end
        @(posedge core_clk);
    end
endtask

task automatic ring_read(int address, output int status, output bit [31:0] value);
    int id;
    id = frame_push(OP_READ, 0, address, 32'(test_random(32'h7FFF_FFFF)));
    frame_wait(id);
    status = frame_status[id % FRAME_SLOTS];
    value = frame_data[id % FRAME_SLOTS];
endtask

task automatic ring_write(int address, bit [31:0] value, output int status);
    int id;
    id = frame_push(OP_WRITE, 0, address, value);
    frame_wait(id);
    status = frame_status[id % FRAME_SLOTS];
endtask

task automatic expect_read(int address, bit [31:0] wanted, string what);
    int status;
    bit [31:0] value;
    ring_read(address, status, value);
    if (status != 1) begin
        fail($sformatf("%s: read of 0x%02h has status %0d", what, address, status));
    end else if (value != wanted) begin
        fail($sformatf("%s: register 0x%02h is %h, expected %h", what, address, value, wanted));
    end
endtask

task automatic expect_write(int address, bit [31:0] value, int wanted, string what);
    int status;
    ring_write(address, value, status);
    if (status != wanted) begin
        fail($sformatf("%s: write of 0x%02h has status %0d, expected %0d", what, address, status, wanted));
    end
endtask

// The snapshot words without a snapshot since the last core reset
task automatic snapshot_words_clear(string what);
    int ids [SNAP_WORDS];

    for (int i = 0; i < SNAP_WORDS; i++) begin
        ids[i] = frame_push(OP_READ, 0, REG_STATUS + i, 32'(test_random(32'h7FFF_FFFF)));
    end
    frame_wait(ids[SNAP_WORDS - 1]);
    for (int i = 0; i < SNAP_WORDS; i++) begin
        if (frame_status[ids[i] % FRAME_SLOTS] != 1 || frame_data[ids[i] % FRAME_SLOTS] != 32'h0) begin
            fail($sformatf("%s: read of 0x%02h has status %0d value %h, 0 expected", what, REG_STATUS + i,
                           frame_status[ids[i] % FRAME_SLOTS], frame_data[ids[i] % FRAME_SLOTS]));
        end
    end
endtask

// Snapshot and counters; a snapshot in traffic holds the counts of one
// cycle between its write and its done poll
bit [31:0] snap [SNAP_WORDS];
longint snap_low_groups;
longint snap_high_groups;

task automatic take_snapshot(string what);
    int status;
    bit [31:0] value;
    int ids [SNAP_WORDS];
    bit done;

    snap_low_groups = expected_groups;
    expect_write(REG_SNAPSHOT, 1, 1, what);
    done = 1'b0;
    for (int poll = 0; poll < 40 && !done; poll++) begin
        ring_read(REG_SNAPSHOT, status, value);
        if (status != 1) begin
            fail($sformatf("%s: SNAPSHOT read has status %0d", what, status));
        end
        done = (value[0] == 1'b0) && (value[1] == 1'b1);
        snap_high_groups = expected_groups;
        if (done && value[2]) begin
            fail($sformatf("%s: snapshot ended with an error and no core reset", what));
        end
    end
    if (!done) begin
        fail($sformatf("%s: snapshot not done after 40 polls", what));
    end
    for (int i = 0; i < SNAP_WORDS; i++) begin
        ids[i] = frame_push(OP_READ, 0, REG_STATUS + i, '0);
    end
    frame_wait(ids[SNAP_WORDS - 1]);
    for (int i = 0; i < SNAP_WORDS; i++) begin
        if (frame_status[ids[i] % FRAME_SLOTS] != 1) begin
            fail($sformatf("%s: read of 0x%02h has status %0d", what, REG_STATUS + i, frame_status[ids[i] % FRAME_SLOTS]));
        end
        snap[i] = frame_data[ids[i] % FRAME_SLOTS];
    end
endtask

task automatic check_counters(string what);
    take_snapshot(what);
    if (snap[SNAP_GROUPS] != 32'(expected_groups)) begin
        fail($sformatf("%s: GROUPS %0d, expected %0d", what, snap[SNAP_GROUPS], expected_groups));
    end
    if (snap[SNAP_CORRECTED] != 32'(expected_corrected)) begin
        fail($sformatf("%s: CORRECTED %0d, expected %0d", what, snap[SNAP_CORRECTED], expected_corrected));
    end
    if (snap[SNAP_UNCORRECTABLE] != 32'(expected_uncorrectable)) begin
        fail($sformatf("%s: UNCORRECTABLE %0d, expected %0d", what, snap[SNAP_UNCORRECTABLE], expected_uncorrectable));
    end
    for (int p = 0; p < 4; p++) begin
        if (snap[SNAP_LANE + p] != 32'(expected_lane[p])) begin
            fail($sformatf("%s: LANE_CORRECTIONS%0d %0d, expected %0d", what, p, snap[SNAP_LANE + p], expected_lane[p]));
        end
    end
    note($sformatf("%s: groups %0d corrected %0d uncorrectable %0d lanes %0d %0d %0d %0d align %0d map %0d lock losses %0d",
                   what, snap[SNAP_GROUPS], snap[SNAP_CORRECTED], snap[SNAP_UNCORRECTABLE], snap[SNAP_LANE],
                   snap[SNAP_LANE + 1], snap[SNAP_LANE + 2], snap[SNAP_LANE + 3], snap[SNAP_ALIGN_ERRORS],
                   snap[SNAP_MAP_ERRORS], snap[SNAP_LOCK_LOSSES]));
endtask

// One group of slack covers where the design keeps its count
task automatic expect_groups_in_traffic(string what);
    if (snap[SNAP_GROUPS] + 1 < 32'(snap_low_groups) || snap[SNAP_GROUPS] > 32'(snap_high_groups + 1)) begin
        fail($sformatf("%s: GROUPS %0d, between %0d and %0d expected", what, snap[SNAP_GROUPS],
                       snap_low_groups, snap_high_groups));
    end
endtask

task automatic expect_counter(int word, longint wanted, string name, string what);
    if (snap[word] != 32'(wanted)) begin
        fail($sformatf("%s: %s %0d, expected %0d", what, name, snap[word], wanted));
    end
endtask

// STATUS with the link up: all lanes locked, the active lanes and their numbers
task automatic check_status_up(int active, string what);
    bit [31:0] wanted;
    wanted = '0;
    wanted[3:0] = 4'hF;
    wanted[4] = 1'b1;
    wanted[11:8] = 4'(active);
    for (int p = 0; p < 4; p++) begin
        wanted[16 + 2 * p +: 2] = 2'(lane_logical[p]);
    end
    wanted[27:24] = degrade_req;
    if (snap[SNAP_STATUS] != wanted) begin
        fail($sformatf("%s: STATUS %h, expected %h", what, snap[SNAP_STATUS], wanted));
    end
endtask

// STATUS with any set of lanes locked; an active value below 0 is not
// checked, nor are the logical numbers of unlocked lanes
task automatic check_status(int locked, bit up, int active, string what);
    bit [31:0] wanted;
    bit [31:0] care;
    wanted = '0;
    care = '0;
    wanted[3:0] = 4'(locked);
    care[4:0] = 5'h1F;
    wanted[4] = up;
    if (active >= 0) begin
        wanted[11:8] = 4'(active);
        care[11:8] = 4'hF;
    end
    for (int p = 0; p < 4; p++) begin
        if (((locked >> p) & 1) != 0) begin
            wanted[16 + 2 * p +: 2] = 2'(lane_logical[p]);
            care[16 + 2 * p +: 2] = 2'b11;
        end
    end
    wanted[27:24] = degrade_req;
    care[27:24] = 4'hF;
    if ((snap[SNAP_STATUS] & care) != wanted) begin
        fail($sformatf("%s: STATUS %h, expected %h in the bits %h", what, snap[SNAP_STATUS], wanted, care));
    end
endtask

// ---------------------------------------------------------------------------
// Test sequence helpers
// ---------------------------------------------------------------------------

task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
endtask

task automatic wait_for_groups(int count, int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while (delivered < count) begin
        if (cycle > deadline) begin
            fail($sformatf("%s: %0d groups delivered, %0d expected by now", what, delivered, count));
            return;
        end
        @(posedge core_clk);
    end
endtask

task automatic wait_for_group_of(int epoch, int index, int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while (!(last_epoch_delivered > epoch || (last_epoch_delivered == epoch && last_index_delivered >= index))) begin
        if (cycle > deadline) begin
            fail($sformatf("%s: group %0d of epoch %0d not delivered, last was epoch %0d index %0d",
                           what, index, epoch, last_epoch_delivered, last_index_delivered));
            return;
        end
        @(posedge core_clk);
    end
endtask

task automatic wait_for_lane_beat(int p, int epoch, int beat, int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while (lane_epoch[p] < epoch || (lane_epoch[p] == epoch && lane_beat[p] < beat)) begin
        if (cycle > deadline) begin
            fail($sformatf("%s: lane %0d did not reach beat %0d of epoch %0d", what, p, beat, epoch));
            return;
        end
        @(posedge core_clk);
    end
endtask

// The partner changes the mask from the given epoch on
task automatic mask_from(int epoch, int mask);
    fork
        begin
            while (epoch_count < epoch) begin
                @(posedge core_clk);
            end
            next_mask = mask;
        end
    join_none
endtask

function automatic void damage(int epoch, int lane, bit pattern);
    damage_epoch.push_back(epoch);
    damage_lane.push_back(lane);
    damage_pattern.push_back(pattern);
endfunction

function automatic void announce(int epoch, int lane, int mask);
    announce_epoch.push_back(epoch);
    announce_lane.push_back(lane);
    announce_mask.push_back(mask);
endfunction

task automatic lanes_off();
    for (int p = 0; p < 4; p++) begin
        lane_state[p] = LANE_OFF;
    end
endtask

task automatic expect_counter_range(int word, longint low, longint high, string name, string what);
    if (snap[word] < 32'(low) || snap[word] > 32'(high)) begin
        fail($sformatf("%s: %s %0d, expected %0d to %0d", what, name, snap[word], low, high));
    end
endtask

task automatic wait_for_release();
    while (core_reset_left > 0 || core_reset_request > 0 || ring_reset_left > 0 || ring_reset_request > 0) begin
        @(posedge core_clk);
    end
endtask

// Both resets are low from time 0
task automatic power_on(int core_cycles, int ring_cycles);
    core_reset_left = core_cycles;
    core_reset_assert_cycle = 0;
    ring_reset_left = ring_cycles;
    on_core_reset();
    wait_for_release();
    while (ring_cycle < ring_reset_release_cycle + 3) begin
        @(posedge core_clk);
    end
endtask

task automatic reset_core(int length);
    core_reset_request = length;
    @(posedge core_clk);
    while (core_reset_left > 0 || core_reset_request > 0) begin
        @(posedge core_clk);
    end
endtask

task automatic reset_ring(int length);
    ring_reset_request = length;
    @(posedge core_clk);
    while (ring_reset_left > 0 || ring_reset_request > 0) begin
        @(posedge core_clk);
    end
endtask

function automatic int core_reset_length();
    int ring_cycles;
    ring_cycles = int'($ceil(RING_RESET_MINIMUM * RING_PERIOD_NS / period_ns)) + 1;
    return (ring_cycles > CORE_RESET_MINIMUM) ? ring_cycles : CORE_RESET_MINIMUM;
endfunction

task automatic start_lanes(int lead0, int lead1, int lead2, int lead3, int delay = 1);
    int lead [4];
    lead = '{lead0, lead1, lead2, lead3};
    for (int p = 0; p < 4; p++) begin
        lane_state[p] = LANE_RUN;
        lane_start[p] = cycle + delay;
        lane_lead[p] = lead[p];
        lane_lead_total[p] = lead[p];
        lane_epoch[p] = epoch_count;
        lane_beat[p] = 0;
        lane_sent[p] = 0;
        lane_stop_epoch[p] = -1;
        lane_skip_gap[p] = 1'b0;
        lane_resume_epoch[p] = 1 << 30;
        lane_dark_cycles[p] = 0;
        lane_epoch_cycle[p] = -(1 << 20);
        lane_epoch_data[p] = 0;
        lane_window[p] = '1;
        lane_window_cycles[p] = 0;
    end
    gap_origin = cycle + delay;
    lock_origin = cycle;
    synced = 1'b0;
    read_backlog = 1'b0;
endtask

function automatic int leading_epoch();
    int epoch;
    epoch = -1;
    for (int p = 0; p < 4; p++) begin
        if (lane_state[p] != LANE_OFF && lane_epoch[p] > epoch) begin
            epoch = lane_epoch[p];
        end
    end
    return epoch;
endfunction

// Every lane stops after the last data beat of the given epoch
task automatic stop_lanes_after(int epoch);
    for (int p = 0; p < 4; p++) begin
        lane_stop_epoch[p] = epoch + 1;
        lane_stop_beat[p] = 0;
        lane_stop_state[p] = LANE_OFF;
    end
endtask

// Stop at the end of the leading lane's epoch and wait for every group of it
task automatic stop_and_drain(string what);
    int last;
    int slot;
    int end_serial;
    longint deadline;

    last = leading_epoch();
    stop_lanes_after(last);
    while (lane_state[0] != LANE_OFF || lane_state[1] != LANE_OFF || lane_state[2] != LANE_OFF ||
           lane_state[3] != LANE_OFF) begin
        @(posedge core_clk);
    end
    slot = last % EPOCH_SLOTS;
    end_serial = epoch_first_group[slot] + 3 * epoch_multiplier[slot];
    deadline = cycle + 400;
    while (!(synced && expect_serial >= end_serial && check_serial < 0)) begin
        if (cycle > deadline) begin
            fail($sformatf("%s: groups up to %0d should have left, next expected is %0d (synced %b)",
                           what, end_serial - 1, expect_serial, synced));
            return;
        end
        @(posedge core_clk);
    end
    wait_cycles(40);
endtask

task automatic print_window(string name, realtime from_ns, realtime to_ns);
    $display("FIGURE %s_from_ns %0d", name, longint'(from_ns));
    $display("FIGURE %s_to_ns %0d", name, longint'(to_ns));
endtask

function automatic int plan(int kind0, int kind1, int kind2, int kind3);
    return kind0 | (kind1 << 8) | (kind2 << 16) | (kind3 << 24);
endfunction

// ---------------------------------------------------------------------------
// Runs
// ---------------------------------------------------------------------------

// Full load: four lanes valid in every cycle, 15 errors in every codeword.
// The lanes start 0, 2, 4 and 6 beats apart with clean AMs, so all four lock
// at epoch 2's AM and that epoch is read.
task automatic run_workload();
    realtime from_ns;
    realtime to_ns;

    power_on(40, 8);
    start_lanes(0, 2, 4, 6);
    wait_for_groups(1, 1400, "link up");
    am_damage_percent = 20;
    from_ns = $realtime;
    wait_for_groups(delivered + 24, 24 * 70 + 200, "full load");
    to_ns = $realtime;
    stop_and_drain("workload");
    check_counters("after the workload");
    expect_counter(SNAP_ALIGN_ERRORS, 0, "ALIGN_ERRORS", "after the workload");
    expect_counter(SNAP_MAP_ERRORS, 0, "MAP_ERRORS", "after the workload");
    expect_counter(SNAP_LOCK_LOSSES, 4, "LOCK_LOSSES", "after the workload (the four lanes at the end)");
    if (skipped_groups != 0) begin
        fail($sformatf("%0d groups lost", skipped_groups));
    end
    if (interval_peak != 17) begin
        note($sformatf("codeword interval %0d cycles", interval_peak));
    end
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE codeword_interval_cycles %0d", interval_peak);
    print_window("workload", from_ns, to_ns);
endtask

// Traffic, then every lane down: drain, then idle with the ring live
task automatic run_idle();
    realtime from_ns;
    realtime to_ns;
    int status;
    bit [31:0] value;

    power_on(40, 8);
    am_damage_percent = 20;
    start_lanes(0, 0, 0, 0);
    wait_for_groups(1, 1400, "link up");
    wait_for_groups(delivered + 7, 7 * 70 + 200, "traffic before idle");
    stop_and_drain("lanes down");

    // lock is lost 16 cycles after the last beat
    wait_cycles(60);
    flits_forbidden = 1'b1;
    from_ns = $realtime;
    check_counters("idle");
    expect_counter(SNAP_LOCK_LOSSES, 4, "LOCK_LOSSES", "idle");
    expect_counter(SNAP_ALIGN_ERRORS, 0, "ALIGN_ERRORS", "idle");
    expect_counter(SNAP_MAP_ERRORS, 0, "MAP_ERRORS", "idle");
    if (snap[SNAP_STATUS][4:0] != 5'b0) begin
        fail($sformatf("idle: STATUS %h shows locked lanes or the link up", snap[SNAP_STATUS]));
    end
    for (int i = 0; i < 24; i++) begin
        expect_read(REG_ID, ID_VALUE, "idle");
        ring_read(REG_STATUS + i % 11, status, value);
    end
    to_ns = $realtime;
    print_window("idle", from_ns, to_ns);
endtask

// Two lanes of four, the same error load
task automatic run_degraded();
    realtime from_ns;
    realtime to_ns;

    lane_logical = '{2, 0, 3, 1};
    next_mask = 4'b1001;
    power_on(40, 8);
    start_lanes(0, 0, 0, 0);
    wait_for_groups(1, 2400, "link up");
    from_ns = $realtime;
    wait_for_groups(delivered + 12, 12 * 140 + 200, "two-lane traffic");
    to_ns = $realtime;
    take_snapshot("two lanes");
    expect_groups_in_traffic("two lanes");
    check_status_up(4'b0110, "two lanes");
    stop_and_drain("two lanes");
    check_counters("after two-lane traffic");
    print_window("degraded", from_ns, to_ns);
endtask

// Three lanes with valid gaps. Physical lane 3 runs 20 beats ahead of the
// others. It starts to verify at epoch 0's AM, finds no AM candidate at epoch
// 1's and returns to search, and so locks at epoch 4's AM while the other
// lanes still read epoch 3. It joins epoch 4 as an inactive
// lane and is active from epoch 5.
task automatic run_three_lanes();
    lane_logical = '{3, 1, 0, 2};
    next_mask = 4'b1011;
    lane_gaps = '{1, 1, 1, 1};
    lane_gap_phase = '{0, 5, 9, 13};
    am_damage_percent = 20;
    damage(1, 3, 1'b1);
    mask_from(5, 4'hF);
    power_on(40, 8);
    start_lanes(20, 20, 20, 0);
    wait_for_groups(1, 2000, "link up");

    // lane 3 is still verifying
    take_snapshot("three lanes");
    expect_groups_in_traffic("three lanes");
    check_status(4'b0111, 1'b1, 4'b0111, "three lanes, lane 3 verifying");
    expect_counter(SNAP_ALIGN_ERRORS, 0, "ALIGN_ERRORS", "three lanes");
    expect_counter(SNAP_MAP_ERRORS, 0, "MAP_ERRORS", "three lanes");
    expect_counter(SNAP_LOCK_LOSSES, 0, "LOCK_LOSSES", "three lanes");

    // four lanes from epoch 5
    wait_for_group_of(6, 2, 5 * 300, "after lane 3 locked");
    take_snapshot("four lanes");
    expect_groups_in_traffic("four lanes");
    check_status_up(4'hF, "four lanes");
    expect_counter(SNAP_ALIGN_ERRORS, 0, "ALIGN_ERRORS", "four lanes");
    expect_counter(SNAP_LOCK_LOSSES, 0, "LOCK_LOSSES", "four lanes");
    stop_and_drain("three lanes");
    check_counters("after three-lane traffic");
    expect_counter(SNAP_ALIGN_ERRORS, 0, "ALIGN_ERRORS", "after three-lane traffic");
    expect_counter(SNAP_MAP_ERRORS, 0, "MAP_ERRORS", "after three-lane traffic");
    expect_counter(SNAP_LOCK_LOSSES, 4, "LOCK_LOSSES", "after three-lane traffic (the four lanes at the end)");
    if (skipped_groups != 0) begin
        fail($sformatf("%0d groups lost", skipped_groups));
    end
endtask

// Full width at line rate: one empty cycle in 17 on every lane. Lane 2's AM
// of epoch 3 is no candidate and is still taken as the AM. Epoch 5 moves to
// three lanes with no decodable field on any lane, so its mask is kept and it
// is not read. Each lane then finds data at beat 205, where the kept map puts
// the next AM, and returns to search. They lock again at epoch 8.
task automatic run_line_rate();
    int restore_epoch;

    lane_gaps = '{1, 1, 1, 1};
    lane_gap_phase = '{0, 5, 11, 14};
    am_damage_percent = 20;
    damage(3, 2, 1'b1);
    damage(5, -1, 1'b0);
    mask_from(5, 4'b0111);
    power_on(40, 8);
    start_lanes(0, 3, 7, 1);
    wait_for_groups(1, 1500, "link up");
    wait_for_group_of(4, 2, 3 * 300, "epochs 2 to 4");
    if (skipped_groups != 0) begin
        fail($sformatf("%0d groups lost before the kept mask", skipped_groups));
    end

    // no lane locked between beat 205 of epoch 5 and epoch 8's AM
    allow_skip = 1'b1;
    wait_for_lane_beat(0, 6, 20, 3 * 300, "kept mask");
    take_snapshot("after the kept mask");
    check_status(4'b0000, 1'b0, -1, "after the kept mask");
    expect_counter(SNAP_MAP_ERRORS, 5, "MAP_ERRORS", "after the kept mask (four undecodable fields, one kept mask)");
    expect_counter(SNAP_LOCK_LOSSES, 4, "LOCK_LOSSES", "after the kept mask");

    // epochs 5 to 7 never leave
    wait_for_groups(delivered + 1, 4 * 300, "link up at three lanes");
    if (last_epoch_delivered != 8 || last_index_delivered != 0) begin
        fail($sformatf("the first group after the kept mask is epoch %0d index %0d, epoch 8 index 0 expected",
                       last_epoch_delivered, last_index_delivered));
    end
    if (skipped_groups != 9) begin
        fail($sformatf("%0d groups skipped over the kept mask, the 9 of epochs 5 to 7 expected", skipped_groups));
    end
    allow_skip = 1'b0;
    wait_for_group_of(9, 2, 2 * 300, "three lanes after the kept mask");
    take_snapshot("three lanes after the kept mask");
    expect_groups_in_traffic("three lanes after the kept mask");
    check_status_up(4'b0111, "three lanes after the kept mask");

    // back to full width with decodable fields
    restore_epoch = epoch_count;
    next_mask = 4'hF;
    wait_for_group_of(restore_epoch + 2, 2, 4 * 300, "four lanes again");
    stop_and_drain("line rate");
    check_counters("after line-rate traffic");
    expect_counter(SNAP_MAP_ERRORS, 5, "MAP_ERRORS", "after line-rate traffic");
    expect_counter(SNAP_ALIGN_ERRORS, 0, "ALIGN_ERRORS", "after line-rate traffic (a kept epoch is no alignment error)");
    expect_counter(SNAP_LOCK_LOSSES, 8, "LOCK_LOSSES", "after line-rate traffic (four at beat 205, four at the end)");
    if (skipped_groups != 9) begin
        fail($sformatf("%0d groups skipped, 9 expected", skipped_groups));
    end
    $display("FIGURE latency_cycles %0d", max_latency);
endtask

// A failing lane trips its window, is retired at an AM and later added back,
// then is retired by its own AM alone while the map keeps it active.
// A lane locked alone then loses its field at a change to two lanes.
task automatic run_retire();
    int failing;
    int retire_epoch;
    int restore_epoch;
    int blank_epoch;
    bit [31:0] align_before;
    bit [31:0] lock_before;
    bit [31:0] map_before;
    int base;
    int skipped_before;
    longint deadline;

    lane_logical = '{1, 0, 3, 2};
    failing = 2;
    bias_lane = failing;
    bias_errors = 12;
    am_damage_percent = 20;
    power_on(40, 8);
    expect_write(REG_HEALTH_WINDOW, 2, 1, "health window");
    expect_write(REG_HEALTH_THRESHOLD, 60, 1, "health threshold");
    expect_read(REG_HEALTH_WINDOW, 2, "health window");
    expect_read(REG_HEALTH_THRESHOLD, 60, "health threshold");
    degrade_allowed = 1 << failing;
    wait_cycles(int'(CONFIG_DELAY_NS / period_ns));
    start_lanes(0, 0, 0, 0);
    wait_for_groups(1, 1400, "link up");

    // the failing lane trips within a few windows
    deadline = cycle + 8 * 70;
    while (degrade_req[failing] !== 1'b1 && cycle < deadline) begin
        @(posedge core_clk);
    end
    if (degrade_req[failing] !== 1'b1) begin
        fail($sformatf("degrade_req[%0d] not set with %0d of 15 errors on its lane", failing, bias_errors));
    end

    // the partner retires the lane at its next AM
    next_mask = 4'hF & ~(1 << lane_logical[failing]);
    retire_epoch = epoch_count;
    damage_epoch.push_back(retire_epoch);
    damage_lane.push_back(0);
    damage_pattern.push_back(1'b0);
    note($sformatf("lane %0d retired from epoch %0d", failing, retire_epoch));
    while (!(synced && delivered > 0 && group_epoch[(expect_serial - 1) % GROUP_SLOTS] >= retire_epoch + 1 &&
             group_index[(expect_serial - 1) % GROUP_SLOTS] == 2)) begin
        if (cycle > deadline + 4000) begin
            fail("traffic after the retirement did not arrive");
            break;
        end
        @(posedge core_clk);
    end
    take_snapshot("three active lanes");
    expect_groups_in_traffic("three active lanes");
    check_status_up(4'hF & ~(1 << failing), "three active lanes");

    // clear the request; the retired lane is charged nothing more
    expect_write(REG_CLEAR, 32'((1 << failing) << 4), 1, "degrade clear");
    wait_cycles(int'(CONFIG_DELAY_NS / period_ns));
    if (degrade_req[failing] !== 1'b0) begin
        fail($sformatf("degrade_req[%0d] still set 200 ns after CLEAR", failing));
    end
    degrade_allowed = 0;

    // and added back
    next_mask = 4'hF;
    bias_lane = -1;
    restore_epoch = epoch_count;
    note($sformatf("lane %0d added back from epoch %0d", failing, restore_epoch));
    deadline = cycle + 4000;
    while (!(synced && group_epoch[(expect_serial - 1) % GROUP_SLOTS] >= restore_epoch + 1 &&
             group_index[(expect_serial - 1) % GROUP_SLOTS] == 2)) begin
        if (cycle > deadline) begin
            fail("traffic after the lane came back did not arrive");
            break;
        end
        @(posedge core_clk);
    end
    take_snapshot("four lanes again");
    expect_groups_in_traffic("four lanes again");
    check_status_up(4'hF, "four lanes again");

    // Every field copy of the failing lane's AM announces the mask without
    // it, while the other lanes keep 0xF. The map makes the lane active, but
    // its own AM retired it and it writes blank beats, so that epoch is not
    // read. The lane keeps its lock and the next epoch is read.
    align_before = snap[SNAP_ALIGN_ERRORS];
    lock_before = snap[SNAP_LOCK_LOSSES];
    map_before = snap[SNAP_MAP_ERRORS];
    blank_epoch = epoch_count + 1;
    announce(blank_epoch, failing, 4'hF & ~(1 << lane_logical[failing]));
    note($sformatf("lane %0d retired by its own AM alone in epoch %0d", failing, blank_epoch));
    wait_for_group_of(blank_epoch - 1, 2, 4 * 205 + 200, "before the lane's own retirement");
    if (skipped_groups != 0) begin
        fail($sformatf("%0d groups lost across the map changes", skipped_groups));
    end
    allow_skip = 1'b1;
    wait_for_groups(delivered + 1, 2 * 205 + 300, "after the lane's own retirement");
    if (last_epoch_delivered != blank_epoch + 1 || last_index_delivered != 0) begin
        fail($sformatf("own retirement: the first group after it is epoch %0d index %0d, epoch %0d index 0 expected",
                       last_epoch_delivered, last_index_delivered, blank_epoch + 1));
    end
    if (skipped_groups != 3) begin
        fail($sformatf("own retirement: %0d groups skipped, the 3 of epoch %0d expected", skipped_groups, blank_epoch));
    end
    allow_skip = 1'b0;
    wait_for_group_of(blank_epoch + 1, 2, 205 + 200, "four lanes after the lane's own retirement");
    take_snapshot("after the lane's own retirement");
    expect_groups_in_traffic("after the lane's own retirement");
    check_status_up(4'hF, "after the lane's own retirement");
    expect_counter(SNAP_ALIGN_ERRORS, align_before + 1, "ALIGN_ERRORS", "after the lane's own retirement (one epoch not read)");
    expect_counter(SNAP_LOCK_LOSSES, lock_before, "LOCK_LOSSES", "after the lane's own retirement");
    expect_counter(SNAP_MAP_ERRORS, map_before, "MAP_ERRORS", "after the lane's own retirement");
    stop_and_drain("retire");
    check_counters("after the retirement");
    expect_counter(SNAP_MAP_ERRORS, 1, "MAP_ERRORS", "after the retirement (one undecodable field)");
    if (skipped_groups != 3) begin
        fail($sformatf("%0d groups lost across the map changes, the 3 of epoch %0d expected", skipped_groups, blank_epoch));
    end

    // Two lanes from epoch 5. Lanes 1 and 3 never show an AM candidate and
    // lane 2 none before epoch 4, so lane 0 is locked alone when its field
    // of epoch 5 is undecodable. The mask is kept, and lane 0 returns to
    // search at beat 205. Lane 2 locks at epoch 6, lane 0 again at epoch 8.
    expect_write(REG_HEALTH_WINDOW, 32'h400, 1, "health window");
    expect_write(REG_HEALTH_THRESHOLD, 32'h100, 1, "health threshold");
    lanes_off();
    lane_logical = '{0, 1, 2, 3};
    next_mask = 4'hF;
    am_damage_percent = 0;
    reset_core(core_reset_length());
    base = epoch_count;
    for (int e = base; e < base + 16; e++) begin
        damage(e, 1, 1'b1);
        damage(e, 3, 1'b1);
    end
    for (int e = base; e < base + 4; e++) begin
        damage(e, 2, 1'b1);
    end
    damage(base + 5, 0, 1'b0);
    mask_from(base + 5, 4'b0101);
    skipped_before = skipped_groups;
    start_lanes(0, 0, 0, 0);
    lock_origin = -1;
    wait_for_lane_beat(0, base + 6, 20, 7 * 420, "one strike");
    take_snapshot("one strike");
    check_status(4'b0100, 1'b0, -1, "one strike, lane 2 locked and lane 0 searching");
    expect_counter(SNAP_GROUPS, 0, "GROUPS", "one strike");
    expect_counter(SNAP_MAP_ERRORS, 2, "MAP_ERRORS", "one strike (an undecodable field, a kept mask)");
    expect_counter(SNAP_LOCK_LOSSES, 1, "LOCK_LOSSES", "one strike");
    wait_for_groups(delivered + 1, 3 * 420 + 400, "link up at two lanes");
    if (last_epoch_delivered != base + 8 || last_index_delivered != 0) begin
        fail($sformatf("one strike: the first group is epoch %0d index %0d, epoch %0d index 0 expected",
                       last_epoch_delivered, last_index_delivered, base + 8));
    end
    wait_for_group_of(base + 9, 2, 2 * 420, "two lanes");
    take_snapshot("two lanes after one strike");
    expect_groups_in_traffic("two lanes after one strike");
    check_status(4'b0101, 1'b1, 4'b0101, "two lanes after one strike");
    expect_counter(SNAP_MAP_ERRORS, 2, "MAP_ERRORS", "two lanes after one strike");
    expect_counter(SNAP_LOCK_LOSSES, 1, "LOCK_LOSSES", "two lanes after one strike");
    expect_counter_range(SNAP_ALIGN_ERRORS, 5, 6, "ALIGN_ERRORS",
                         "two lanes after one strike (epochs 2 to 4, 6 and 7 unreadable, 5 kept)");
    stop_and_drain("one strike");
    check_counters("after one strike");
    if (skipped_groups != skipped_before) begin
        fail($sformatf("one strike: %0d groups lost", skipped_groups - skipped_before));
    end
endtask

// Lane 3 has locked at its AM of the given epoch, after the map of that epoch
// was decided, and is dropped only at the next epoch start
task automatic late_lock_check(int epoch, int drops, string what);
    wait_for_lane_beat(3, epoch, 20, 5 * 300, what);
    take_snapshot(what);
    expect_groups_in_traffic(what);
    check_status(4'hF, 1'b1, 4'b0111, what);
    expect_counter(SNAP_ALIGN_ERRORS, drops, "ALIGN_ERRORS", what);
    expect_counter(SNAP_LOCK_LOSSES, drops, "LOCK_LOSSES", what);
endtask

// Skew of 64 beats with opposite gap phases, then 65, then a lane that falls
// silent behind the others, one held beyond the skew limit, and lanes that
// lose lock after sending an epoch that is still being read
task automatic run_skew();
    int earliest;
    int base;
    int skipped_before;
    bit [31:0] align_before;
    bit [31:0] lock_before;
    int delivered_before;

    // Gaps sit at fixed cycles after each lane's own AM, 8 cycles later on
    // the earliest lane than on the latest, and none before the first AM. The
    // skew measured at every epoch start is then exactly 64 while the position
    // difference reaches 65 inside the epoch.
    earliest = 2;
    lane_gaps_anchored = '{1, 1, 1, 1};
    lane_gap_phase = '{1, 0, 9, 8};
    power_on(40, 8);
    start_lanes(67, 20, 0, 40);
    wait_for_groups(1, 1800, "link up");
    skew_watch = 1'b1;
    wait_for_groups(delivered + 9, 9 * 75 + 200, "skew 64");
    skew_watch = 1'b0;
    note($sformatf("skew 64: %0d to %0d at epoch starts, position difference %0d to %0d",
                   start_skew_floor, start_skew_peak, skew_floor, skew_peak));
    if (start_skew_peak != 64 || start_skew_floor != 64 || skew_peak != 65) begin
        fail("bench: skew not 64 at every epoch start with 65 inside the epochs");
    end
    if (skipped_groups != 0) begin
        fail($sformatf("%0d groups lost at skew 64", skipped_groups));
    end
    take_snapshot("skew 64");
    expect_groups_in_traffic("skew 64");
    expect_counter(SNAP_ALIGN_ERRORS, 0, "ALIGN_ERRORS", "skew 64");
    align_before = snap[SNAP_ALIGN_ERRORS];
    lock_before = snap[SNAP_LOCK_LOSSES];

    // One more beat on the earliest lane gives 65 at every epoch start. Lane
    // 0, whose AM the map then waits for, loses lock and the epoch is not
    // read. The leading lane and the others keep their lock, and every epoch
    // that lane 0 delivered in full is still read.
    allow_skip = 1'b1;
    latency_check = 1'b0;
    start_skew_peak = 0;
    start_skew_floor = 1000;
    skew_watch = 1'b1;
    lane_skip_gap[earliest] = 1'b1;
    delivered_before = delivered;
    for (int i = 0; i < 2; i++) begin
        wait_cycles(2 * 218);
        take_snapshot("skew 65");
        if (snap[SNAP_STATUS][3:1] != 3'b111) begin
            fail($sformatf("skew 65: STATUS %h, lanes 1 to 3 must keep their lock", snap[SNAP_STATUS]));
        end
        if (snap[SNAP_STATUS][4] != 1'b0) begin
            fail($sformatf("skew 65: STATUS %h shows the link up without lane 0", snap[SNAP_STATUS]));
        end
    end
    skew_watch = 1'b0;
    note($sformatf("skew 65: %0d to %0d at epoch starts", start_skew_floor, start_skew_peak));
    if (start_skew_peak != 65 || start_skew_floor != 65) begin
        fail("bench: skew not 65 at every epoch start");
    end
    if (snap[SNAP_ALIGN_ERRORS] < align_before + 2) begin
        fail($sformatf("skew 65: ALIGN_ERRORS %0d, at least %0d expected (lane 0 lost, its epoch not read)",
                       snap[SNAP_ALIGN_ERRORS], align_before + 2));
    end
    if (snap[SNAP_LOCK_LOSSES] < lock_before + 1) begin
        fail($sformatf("skew 65: LOCK_LOSSES stayed at %0d", snap[SNAP_LOCK_LOSSES]));
    end
    if (aborted_groups != 0) begin
        fail($sformatf("skew 65: %0d groups aborted, lane 0 is lost only at an epoch start", aborted_groups));
    end
    note($sformatf("skew 65: %0d groups after the change, ALIGN_ERRORS %0d, LOCK_LOSSES %0d",
                   delivered - delivered_before, snap[SNAP_ALIGN_ERRORS], snap[SNAP_LOCK_LOSSES]));

    // Lane 3, inactive and 60 beats behind, loses its signal for 20 cycles
    // in the middle of epoch 4. The other buffers fill while the read waits
    // for it, so lane 3 loses lock and the read goes on without it. It is
    // back from epoch 7.
    lanes_off();
    lane_gaps_anchored = '{0, 0, 0, 0};
    lane_gaps = '{0, 0, 0, 0};
    latency_check = 1'b1;
    next_mask = 4'b0111;
    reset_core(core_reset_length());
    base = epoch_count;
    skipped_before = skipped_groups;
    start_lanes(0, 0, 0, 60);
    lane_stop_epoch[3] = base + 4;
    lane_stop_beat[3] = 136;
    lane_stop_state[3] = LANE_DARK;
    lane_dark_cycles[3] = 20;
    wait_for_groups(delivered + 1, 2000, "link up with lane 3 60 beats behind");
    allow_skip = 1'b0;
    wait_for_group_of(base + 8, 0, 7 * 300, "lane 3 silent");
    take_snapshot("after lane 3 was silent");
    expect_groups_in_traffic("after lane 3 was silent");
    check_status_up(4'b0111, "after lane 3 was silent");
    expect_counter(SNAP_ALIGN_ERRORS, 1, "ALIGN_ERRORS", "after lane 3 was silent");
    expect_counter(SNAP_LOCK_LOSSES, 1, "LOCK_LOSSES", "after lane 3 was silent");
    expect_counter(SNAP_MAP_ERRORS, 0, "MAP_ERRORS", "after lane 3 was silent");
    expect_counter(SNAP_UNCORRECTABLE, 0, "UNCORRECTABLE", "after lane 3 was silent");
    if (skipped_groups != skipped_before || aborted_groups != 0) begin
        fail($sformatf("lane 3 silent: %0d groups lost, %0d aborted", skipped_groups - skipped_before, aborted_groups));
    end

    // Lane 3 70 beats behind: it is dropped each time the map waits for it,
    // and the link stays up at three lanes.
    lanes_off();
    reset_core(core_reset_length());
    base = epoch_count;
    start_lanes(0, 0, 0, 70);
    wait_for_groups(delivered + 1, 2000, "link up with lane 3 70 beats behind");
    wait_for_group_of(base + 6, 2, 5 * 300, "lane 3 70 beats behind");
    take_snapshot("lane 3 70 beats behind");
    expect_groups_in_traffic("lane 3 70 beats behind");
    check_status(4'b0111 | (snap[SNAP_STATUS][3] << 3), 1'b1, 4'b0111, "lane 3 70 beats behind");
    expect_counter_range(SNAP_ALIGN_ERRORS, 3, 5, "ALIGN_ERRORS", "lane 3 70 beats behind (dropped at epochs 2, 4 and 6)");
    expect_counter(SNAP_MAP_ERRORS, 0, "MAP_ERRORS", "lane 3 70 beats behind");
    stop_and_drain("lane 3 70 beats behind");
    check_counters("after lane 3 70 beats behind");
    if (skipped_groups != skipped_before || aborted_groups != 0) begin
        fail($sformatf("lane 3 70 beats behind: %0d groups lost, %0d aborted",
                       skipped_groups - skipped_before, aborted_groups));
    end

    // Lane 3 80 beats behind has its third AM more than 72 beats away when
    // lanes 0 to 2 take theirs, so the map is decided without waiting for it
    // and lane 3 locks after the decision. It writes nothing of that epoch,
    // joins the next one and is dropped there when lane 0 writes its beat 65.
    // This repeats every third epoch.
    lanes_off();
    reset_core(core_reset_length());
    base = epoch_count;
    start_lanes(0, 0, 0, 80);
    late_lock_check(base + 2, 0, "lane 3 locked late");
    late_lock_check(base + 5, 1, "lane 3 locked late again");
    wait_for_group_of(base + 6, 2, 4 * 300, "lane 3 80 beats behind");
    take_snapshot("lane 3 80 beats behind");
    expect_groups_in_traffic("lane 3 80 beats behind");
    expect_counter(SNAP_ALIGN_ERRORS, 2, "ALIGN_ERRORS", "lane 3 80 beats behind (dropped at epochs 3 and 6)");
    expect_counter(SNAP_LOCK_LOSSES, 2, "LOCK_LOSSES", "lane 3 80 beats behind");
    expect_counter(SNAP_MAP_ERRORS, 0, "MAP_ERRORS", "lane 3 80 beats behind");
    stop_and_drain("lane 3 80 beats behind");
    check_counters("after lane 3 80 beats behind");
    if (skipped_groups != skipped_before || aborted_groups != 0) begin
        fail($sformatf("lane 3 80 beats behind: %0d groups lost, %0d aborted",
                       skipped_groups - skipped_before, aborted_groups));
    end

    // Four lanes. Lane 0, 60 beats ahead, loses its signal for 20 cycles two
    // data beats into epoch base + 4, while the others still send epoch
    // base + 3. That epoch, which lane 0 sent in full, is read intact from its
    // buffer. The next three lack lane 0 and are not read, with no group
    // aborted, and lane 0 locks again at the AM of epoch base + 7.
    lanes_off();
    next_mask = 4'hF;
    reset_core(core_reset_length());
    base = epoch_count;
    skipped_before = skipped_groups;
    start_lanes(0, 60, 60, 60);
    lane_stop_epoch[0] = base + 4;
    lane_stop_beat[0] = 3;
    lane_stop_state[0] = LANE_DARK;
    lane_dark_cycles[0] = 20;
    wait_for_groups(delivered + 1, 2000, "link up with lane 0 60 beats ahead");
    wait_for_group_of(base + 3, 2, 3 * 300, "lane 0 dark after sending its epoch in full");
    if (skipped_groups != skipped_before || aborted_groups != 0) begin
        fail($sformatf("lane 0 dark: %0d groups lost, %0d aborted before the loss",
                       skipped_groups - skipped_before, aborted_groups));
    end
    allow_skip = 1'b1;
    wait_for_groups(delivered + 1, 5 * 300, "lane 0 locked again");
    if (last_epoch_delivered != base + 7 || last_index_delivered != 0) begin
        fail($sformatf("lane 0 dark: the first group after the loss is epoch %0d index %0d, epoch %0d index 0 expected",
                       last_epoch_delivered, last_index_delivered, base + 7));
    end
    if (skipped_groups - skipped_before != 9 || aborted_groups != 0) begin
        fail($sformatf("lane 0 dark: %0d groups skipped and %0d aborted, the 9 of epochs %0d to %0d and none expected",
                       skipped_groups - skipped_before, aborted_groups, base + 4, base + 6));
    end
    allow_skip = 1'b0;
    wait_for_group_of(base + 7, 2, 300, "four lanes after lane 0 was dark");
    take_snapshot("after lane 0 was dark");
    expect_groups_in_traffic("after lane 0 was dark");
    check_status_up(4'hF, "after lane 0 was dark");
    expect_counter(SNAP_ALIGN_ERRORS, 3, "ALIGN_ERRORS", "after lane 0 was dark (epochs base + 4 to 6 unreadable)");
    expect_counter(SNAP_LOCK_LOSSES, 1, "LOCK_LOSSES", "after lane 0 was dark");
    expect_counter(SNAP_MAP_ERRORS, 0, "MAP_ERRORS", "after lane 0 was dark");
    expect_counter(SNAP_UNCORRECTABLE, 0, "UNCORRECTABLE", "after lane 0 was dark");
    stop_and_drain("lane 0 dark");
    check_counters("after lane 0 was dark");

    // Lane 1 has no AM candidate at four AMs in a row, from epoch base + 3,
    // and returns to search at the fourth. Epoch base + 5, which it sent in
    // full just before, is still read intact, epochs base + 6 to 8 are not,
    // and lane 1 locks again at epoch base + 9.
    lanes_off();
    reset_core(core_reset_length());
    base = epoch_count;
    skipped_before = skipped_groups;
    for (int e = base + 3; e < base + 7; e++) begin
        damage(e, 1, 1'b1);
    end
    start_lanes(0, 0, 0, 0);
    wait_for_groups(delivered + 1, 2000, "link up before the missing AMs");
    wait_for_group_of(base + 5, 2, 4 * 300, "four AMs missing on lane 1");
    if (skipped_groups != skipped_before || aborted_groups != 0) begin
        fail($sformatf("four AMs missing: %0d groups lost, %0d aborted before the fourth",
                       skipped_groups - skipped_before, aborted_groups));
    end
    allow_skip = 1'b1;
    wait_for_groups(delivered + 1, 5 * 300, "lane 1 locked again");
    if (last_epoch_delivered != base + 9 || last_index_delivered != 0) begin
        fail($sformatf("four AMs missing: the first group after the loss is epoch %0d index %0d, epoch %0d index 0 expected",
                       last_epoch_delivered, last_index_delivered, base + 9));
    end
    if (skipped_groups - skipped_before != 9 || aborted_groups != 0) begin
        fail($sformatf("four AMs missing: %0d groups skipped and %0d aborted, the 9 of epochs %0d to %0d and none expected",
                       skipped_groups - skipped_before, aborted_groups, base + 6, base + 8));
    end
    allow_skip = 1'b0;
    take_snapshot("after four AMs missing");
    expect_groups_in_traffic("after four AMs missing");
    check_status_up(4'hF, "after four AMs missing");
    expect_counter(SNAP_ALIGN_ERRORS, 3, "ALIGN_ERRORS", "after four AMs missing (epochs base + 6 to 8 unreadable)");
    expect_counter(SNAP_LOCK_LOSSES, 1, "LOCK_LOSSES", "after four AMs missing");
    expect_counter(SNAP_MAP_ERRORS, 0, "MAP_ERRORS", "after four AMs missing");
    expect_counter(SNAP_UNCORRECTABLE, 0, "UNCORRECTABLE", "after four AMs missing");
    stop_and_drain("four AMs missing");
    check_counters("after four AMs missing");
endtask

// A lane of a full-width epoch goes dark at the given beat, until the epoch
// after next, so the group open there leaves aborted
task automatic dark_in_group(int lane, int epoch, int beat);
    int index;

    index = (beat - 2) / (GROUP_CHUNKS / 4);
    lane_stop_epoch[lane] = epoch;
    lane_stop_beat[lane] = beat;
    lane_stop_state[lane] = LANE_DARK;
    lane_resume_epoch[lane] = epoch + 2;
    abort_epoch = epoch;
    abort_index = index;
    abort_limit = (4 * (beat - 1) - index * GROUP_CHUNKS) * 8;
endtask

task automatic wait_for_abort(int limit, string what);
    longint deadline;

    deadline = cycle + limit;
    while (aborted_groups == 0 && cycle < deadline) begin
        @(posedge core_clk);
    end
    if (aborted_groups == 0) begin
        fail($sformatf("%s: no aborted group", what));
    end
endtask

// Uncorrectable groups and an abort by a lane stopping mid-group
task automatic run_uncorrectable();
    int stop_epoch;
    int last_planned;
    int stopped;
    int resume_epoch;
    int slot;
    longint deadline;
    bit [31:0] align_before;
    bit [31:0] lock_before;
    bit [31:0] map_before;

    power_on(40, 8);
    start_lanes(0, 0, 0, 0);
    wait_for_groups(1, 1400, "link up");
    unc_latency_check = 1'b1;

    // 16 errors, Lambda with roots beyond position 543, and clean groups
    group_plans.push_back(plan(KIND_ERRORS, KIND_ERRORS, KIND_ERRORS, KIND_ERRORS));
    group_plans.push_back(plan(KIND_SIXTEEN, KIND_ERRORS, KIND_ERRORS, KIND_ERRORS));
    group_plans.push_back(plan(KIND_CLEAN, KIND_OUTSIDE, KIND_CLEAN, KIND_CLEAN));
    group_plans.push_back(plan(KIND_ERRORS, KIND_ERRORS, KIND_CLEAN, KIND_ERRORS));
    group_plans.push_back(plan(KIND_CLEAN, KIND_CLEAN, KIND_CLEAN, KIND_CLEAN));
    group_plans.push_back(plan(KIND_OUTSIDE, KIND_SIXTEEN, KIND_OUTSIDE, KIND_SIXTEEN));
    group_plans.push_back(plan(KIND_ERRORS, KIND_OUTSIDE, KIND_ERRORS, KIND_ERRORS));
    group_plans.push_back(plan(KIND_ERRORS, KIND_ERRORS, KIND_ERRORS, KIND_SIXTEEN));
    group_plans.push_back(plan(KIND_CLEAN, KIND_CLEAN, KIND_SIXTEEN, KIND_CLEAN));

    // every Lambda degree from 1 to 15 in correctable codewords
    for (int errors = 1; errors <= 15; errors += 4) begin
        group_plans.push_back(plan(KIND_COUNT + errors, KIND_COUNT + errors + 1, KIND_COUNT + errors + 2,
                                   KIND_COUNT + (errors + 3 > 15 ? 13 : errors + 3)));
    end

    // and every degree in every decoder
    for (int row = 0; row < 15; row++) begin
        group_plans.push_back(plan(KIND_COUNT + 1 + row, KIND_COUNT + 1 + (row + 4) % 15,
                                   KIND_COUNT + 1 + (row + 8) % 15, KIND_COUNT + 1 + (row + 12) % 15));
    end
    while (group_plans.size() > 0) begin
        @(posedge core_clk);
    end
    last_planned = group_count - 1;
    deadline = cycle + 8 * 205;
    while (expect_serial <= last_planned && cycle < deadline) begin
        @(posedge core_clk);
    end
    if (expect_serial <= last_planned) begin
        fail($sformatf("planned groups up to %0d not delivered", last_planned));
    end
    take_snapshot("before the abort");
    expect_groups_in_traffic("before the abort");
    align_before = snap[SNAP_ALIGN_ERRORS];
    lock_before = snap[SNAP_LOCK_LOSSES];
    map_before = snap[SNAP_MAP_ERRORS];

    // lane 1 goes dark after 98 data beats of an epoch, 30 beats into group 1,
    // so the group holds 392 - 272 = 120 chunks of received symbols
    stopped = 1;
    stop_epoch = epoch_count + 1;
    dark_in_group(stopped, stop_epoch, 99);
    deadline = cycle + 12 * 205;
    wait_for_abort(12 * 205, $sformatf("lane %0d stopped", stopped));
    while (!(synced && group_epoch[(expect_serial - 1) % GROUP_SLOTS] > stop_epoch) && cycle < deadline) begin
        @(posedge core_clk);
    end
    if (!(synced && group_epoch[(expect_serial - 1) % GROUP_SLOTS] > stop_epoch)) begin
        fail("reading did not resume after the abort");
    end
    allow_skip = 1'b0;
    if (aborted_groups != 1) begin
        fail($sformatf("%0d aborted groups, expected 1", aborted_groups));
    end
    resume_epoch = group_epoch[(expect_serial - 1) % GROUP_SLOTS];
    note($sformatf("lane %0d dark in epoch %0d, back at epoch %0d, reading resumed at epoch %0d",
                   stopped, stop_epoch, stop_epoch + 2, resume_epoch));
    if (resume_epoch != stop_epoch + 4) begin
        fail($sformatf("reading resumed at epoch %0d, the returning lane's third AM starts epoch %0d",
                       resume_epoch, stop_epoch + 4));
    end
    unc_latency_check = 1'b1;
    wait_for_groups(delivered + 3, 3 * 70 + 200, "after the abort");
    stop_and_drain("uncorrectable");
    check_counters("after the abort");
    expect_counter(SNAP_ALIGN_ERRORS, align_before + resume_epoch - stop_epoch, "ALIGN_ERRORS", "after the abort");
    expect_counter(SNAP_MAP_ERRORS, map_before, "MAP_ERRORS", "after the abort");
    // the dark lane once, then all four at the end
    expect_counter(SNAP_LOCK_LOSSES, lock_before + 5, "LOCK_LOSSES", "after the abort");

    // At two lanes every lane stops 110 beats into group 1 of an epoch and
    // loses lock at the same time. The decoders have sent the group before
    // and are idle, no lane is locked, and the open group is still completed
    // with the abort fill.
    reset_core(core_reset_length());
    aborted_groups = 0;
    next_mask = 4'b0101;
    start_lanes(0, 0, 0, 0);
    wait_for_groups(delivered + 1, 3000, "link up before every lane stops");
    stop_epoch = epoch_count + 1;
    for (int p = 0; p < 4; p++) begin
        lane_stop_epoch[p] = stop_epoch;
        lane_stop_beat[p] = 247;
        lane_stop_state[p] = LANE_OFF;
    end
    abort_epoch = stop_epoch;
    abort_index = 1;
    abort_limit = (2 * 246 - GROUP_CHUNKS) * 8;
    deadline = cycle + 6 * 205;
    while (aborted_groups == 0 && cycle < deadline) begin
        @(posedge core_clk);
    end
    if (aborted_groups != 1 || last_epoch_delivered != stop_epoch || last_index_delivered != 1) begin
        fail($sformatf("every lane stopped: %0d aborted groups, the last group delivered is epoch %0d index %0d",
                       aborted_groups, last_epoch_delivered, last_index_delivered));
    end
    wait_cycles(200);
    check_counters("after every lane stopped");
    check_status(4'b0000, 1'b0, -1, "after every lane stopped");
    expect_counter(SNAP_LOCK_LOSSES, 4, "LOCK_LOSSES", "after every lane stopped");

    // the decoders take the next groups intact
    next_mask = 4'hF;
    start_lanes(0, 0, 0, 0);
    wait_for_groups(delivered + 3, 1400 + 3 * 70, "link up after every lane stopped");
    stop_and_drain("after every lane stopped");
    check_counters("traffic after every lane stopped");

    // Lane 3, then lane 2, runs 52 beats ahead while lane 1 goes dark 13 beats
    // into group 2 of an epoch. The read of the next epoch waits about 20
    // cycles for the abort fill, and the lane ahead overflows in that wait and
    // returns to search. Each of the two lanes loses its lock once, every group
    // that leaves is intact or flagged, and the link comes back at four lanes.
    abort_any = 1'b1;
    for (int ahead = 3; ahead >= 2; ahead--) begin
        string what;

        what = $sformatf("lane %0d 52 beats ahead, lane 1 dark", ahead);
        reset_core(core_reset_length());
        aborted_groups = 0;
        start_lanes(ahead == 0 ? 0 : 52, ahead == 1 ? 0 : 52, ahead == 2 ? 0 : 52, ahead == 3 ? 0 : 52);
        wait_for_groups(delivered + 1, 3000, {what, ", link up"});
        stop_epoch = epoch_count + 1;
        dark_in_group(1, stop_epoch, 150);
        wait_for_abort(12 * 205, what);
        allow_skip = 1'b1;
        wait_for_group_of(stop_epoch + 6, 0, 8 * 205, what);
        allow_skip = 1'b0;
        wait_for_groups(delivered + 3, 3 * 70 + 200, {what, ", four lanes again"});
        take_snapshot(what);
        check_status_up(4'hF, what);
        expect_counter(SNAP_LOCK_LOSSES, 2, "LOCK_LOSSES", {what, " (lane 1 dark, the lane ahead overflowed)"});
        note($sformatf("%s: %0d groups aborted, ALIGN_ERRORS %0d, LOCK_LOSSES %0d",
                       what, aborted_groups, snap[SNAP_ALIGN_ERRORS], snap[SNAP_LOCK_LOSSES]));
        stop_and_drain(what);
        check_counters(what);
    end
    abort_any = 1'b0;
endtask

// MBIST with and without a stuck bit
// With +fault_from_ns the macro models turn their fault on at that time. The
// first test must pass before it, mbist_done and mbist_fail must hold while
// mbist_en stays high across it, and a second test must then fail. With
// +fault_path and +fault_step_ns the fault moves from the macros of one listed instance
// to the next, a test must fail in each step, and a last test after the steps must
// pass again.
bit mbist_fail_held = 1'b0;

task automatic bist_pass(bit faulty, string what);
    int count;

    // mbist_en is driven and mbist_done sampled on the falling edge, so the
    // count is exact
    @(negedge core_clk);
    mbist_en = 1'b1;
    count = 0;
    while (mbist_done !== 1'b1 && count < MBIST_LIMIT) begin
        @(negedge core_clk);
        count++;
    end
    if (mbist_done !== 1'b1) begin
        fail($sformatf("%s: mbist_done not high %0d cycles after mbist_en", what, MBIST_LIMIT));
    end else begin
        note($sformatf("%s: mbist_done after %0d cycles, mbist_fail %b", what, count, mbist_fail));
        if (count != MBIST_CYCLES) begin
            fail($sformatf("%s: mbist_done rose %0d cycles after mbist_en, %0d expected", what, count, MBIST_CYCLES));
        end
        if (mbist_fail !== faulty) begin
            fail($sformatf("%s: mbist_fail %b with %s", what, mbist_fail, faulty ? "a stuck RAM bit" : "fault-free RAMs"));
        end
    end
endtask

task automatic bist_hold(int count, string what);
    for (int i = 0; i < count; i++) begin
        @(posedge core_clk);
        if (mbist_done !== 1'b1 || mbist_fail !== mbist_fail_held) begin
            fail($sformatf("%s: mbist_done %b mbist_fail %b while mbist_en stays high", what, mbist_done, mbist_fail));
            break;
        end
    end
endtask

task automatic bist_again(bit faulty, string what);
    longint deadline;

    mbist_en = 1'b0;
    deadline = cycle + 20;
    while (mbist_done !== 1'b0 && cycle < deadline) begin
        @(posedge core_clk);
    end
    if (mbist_done !== 1'b0) begin
        fail($sformatf("%s: mbist_done still high 20 cycles after mbist_en fell", what));
    end
    wait_cycles(10);
    bist_pass(faulty, what);
    mbist_fail_held = mbist_fail;
    bist_hold(300, what);
endtask

task automatic run_mbist(bit faulty);
    real fault_from_ns;
    real fault_step_ns;
    string fault_path;
    string entries [$];
    int start;

    if (!$value$plusargs("fault_from_ns=%f", fault_from_ns)) begin
        fault_from_ns = 0.0;
    end
    if (!$value$plusargs("fault_step_ns=%f", fault_step_ns)) begin
        fault_step_ns = 0.0;
    end
    fault_path = "";
    void'($value$plusargs("fault_path=%s", fault_path));
    start = 0;
    for (int i = 0; i <= fault_path.len(); i++) begin
        if (i == fault_path.len() || fault_path[i] == ",") begin
            entries.push_back(fault_path.substr(start, i - 1));
            start = i + 1;
        end
    end
    if (fault_step_ns > 0.0 && (fault_from_ns == 0.0 || entries.size() < 2)) begin
        fail("bench: +fault_step_ns needs +fault_from_ns and two or more +fault_path entries");
    end
    power_on(40, 8);
    wait_cycles(20);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        fail($sformatf("mbist_done %b mbist_fail %b before mbist_en", mbist_done, mbist_fail));
    end

    // lane beats are ignored in this mode
    flits_forbidden = 1'b1;
    start_lanes(0, 0, 0, 0);
    @(posedge core_clk);
    bist_pass(faulty && fault_from_ns == 0.0, "first test");
    mbist_fail_held = mbist_fail;
    if (fault_from_ns == 0.0) begin
        bist_hold(300, "first test");
    end else begin
        // a fault that appears after the test has ended changes nothing
        if ($realtime >= fault_from_ns) begin
            fail($sformatf("bench: the first test ended after the fault came on at %0.0f ns", fault_from_ns));
        end
        bist_hold(int'((fault_from_ns - $realtime) / period_ns) + 1500, "across the fault");
        bist_again(faulty, fault_step_ns > 0.0 ? {"second test, fault in ", entries[0]} : "second test");

        // one faulty macro at a time, each flagged through its own path
        if (fault_step_ns > 0.0) begin
            for (int k = 1; k <= entries.size(); k++) begin
                if ($realtime >= fault_from_ns + k * fault_step_ns) begin
                    fail($sformatf("bench: the test of step %0d ended after its fault window", k - 1));
                end
                while ($realtime < fault_from_ns + k * fault_step_ns + 2.0 * period_ns) begin
                    @(posedge core_clk);
                end
                if (k < entries.size()) begin
                    bist_again(faulty, {"fault in ", entries[k]});
                end else begin
                    bist_again(1'b0, "after the last fault window");
                end
            end
        end
    end
    if (degrade_req !== 4'b0) begin
        fail("degrade_req set in memory BIST");
    end
    mbist_en = 1'b0;
    wait_cycles(10);
endtask


// ---------------------------------------------------------------------------
// Ring run: registers, pass-through frames and requests that meet
// ---------------------------------------------------------------------------

// A snapshot during traffic holds GROUPS as it was in one cycle between the
// write and the done poll; one group of slack covers where the count is kept.
task automatic snapshots_during_traffic();
    longint low;
    longint high;
    bit [31:0] previous;
    int status;
    bit [31:0] value;
    bit done;

    previous = '0;
    for (int i = 0; i < 4; i++) begin
        wait_cycles(10 + test_random(90));
        low = expected_groups;
        expect_write(REG_SNAPSHOT, 1, 1, "snapshot in traffic");
        done = 1'b0;
        for (int poll = 0; poll < 40 && !done; poll++) begin
            ring_read(REG_SNAPSHOT, status, value);
            done = value[1] && !value[0];
        end
        high = expected_groups;
        if (!done || value[2]) begin
            fail($sformatf("snapshot in traffic: SNAPSHOT %h", value));
        end
        ring_read(REG_STATUS + SNAP_GROUPS, status, value);
        if (status != 1 || value + 1 < 32'(low) || value > 32'(high + 1) || value < previous) begin
            fail($sformatf("snapshot in traffic: GROUPS %0d (status %0d), between %0d and %0d expected, previous %0d",
                           value, status, low, high, previous));
        end
        previous = value;
    end
endtask

// Cycles from a group's last flit (flit 0 plus 67) to the degrade request
// that its charge sets with a window of 1 and a threshold of 0
int degrade_set_offset = 0;
bit degrade_set_known = 1'b0;

// Aim degrade clears at the cycle in which the same lane's request is set
// again. The set is timed from the group's last flit, the clear from the
// ring edge that samples its last byte; both offsets are measured first.
task automatic degrade_clear_against_set();
    int fall_offset [4];
    bit fall_fits [4];
    int quiet;
    int misplaced;
    int set_offset;
    bit set_fits;
    int model;
    int hits;
    int misses;
    int falls;
    int rises;
    int id;
    int serial;
    int slot;
    longint target;
    longint fall;
    longint rise;
    longint deadline;
    longint predicted;
    longint start_cycle;
    bit found;

    set_fits = 1'b1;
    set_offset = 0;
    for (int k = 0; k < 4; k++) begin
        fall_fits[k] = 1'b1;
        fall_offset[k] = 0;
    end

    // measure both offsets; a clear that meets a set by chance leaves no fall
    quiet = 0;
    for (int c = 0; c < 6; c++) begin
        while (degrade_req[0] !== 1'b1) begin
            @(posedge core_clk);
        end
        wait_cycles(test_random(68));
        falls = degrade_falls[0];
        rises = degrade_rises[0];
        id = frame_push(OP_WRITE, 0, REG_CLEAR, 32'h10);
        frame_wait(id);
        deadline = cycle + 400;
        while (degrade_falls[0] == falls && cycle < deadline) begin
            @(posedge core_clk);
        end
        if (degrade_falls[0] == falls) begin
            quiet++;
            if (quiet == 3) begin
                fail("degrade_req[0] not cleared by three CLEAR writes in a row");
                return;
            end
            c--;
            continue;
        end
        quiet = 0;
        fall = degrade_fall[0];
        for (int k = 0; k < 4; k++) begin
            if (c == 0) begin
                fall_offset[k] = int'(fall - core_edge_after(frame_end_sample[id % FRAME_SLOTS] + RING_PERIOD_NS * k));
            end else if (fall_offset[k] != int'(fall - core_edge_after(frame_end_sample[id % FRAME_SLOTS] + RING_PERIOD_NS * k))) begin
                fall_fits[k] = 1'b0;
            end
        end
        while (degrade_rises[0] == rises && cycle < deadline) begin
            @(posedge core_clk);
        end
        rise = degrade_rise[0];
        serial = -1;
        for (int s = group_count - 1; s >= 0 && s > group_count - GROUP_SLOTS; s--) begin
            if (group_first_flit[s % GROUP_SLOTS] >= 0 && group_first_flit[s % GROUP_SLOTS] + 67 <= rise &&
                group_serial[s % GROUP_SLOTS] == s) begin
                serial = s;
                break;
            end
        end
        if (serial < 0) begin
            fail("bench: no group before a degrade set");
            return;
        end
        note($sformatf("degrade clear: last byte sampled %0.3f ns, fall in cycle %0d, set again in cycle %0d, %0d after group %0d's last flit",
                       frame_end_sample[id % FRAME_SLOTS], fall, rise, rise - group_first_flit[serial % GROUP_SLOTS] - 67, serial));
        if (c == 0) begin
            set_offset = int'(rise - group_first_flit[serial % GROUP_SLOTS] - 67);
        end else if (set_offset != int'(rise - group_first_flit[serial % GROUP_SLOTS] - 67)) begin
            set_fits = 1'b0;
        end
    end
    model = -1;
    for (int k = 3; k >= 0; k--) begin
        if (fall_fits[k]) begin
            model = k;
        end
    end
    note($sformatf("degrade set %0d cycles after the last flit (steady %b); clear %0d cycles after ring edge +%0d (fits %b%b%b%b)",
                   set_offset, set_fits, model >= 0 ? fall_offset[model] : 0, model,
                   fall_fits[3], fall_fits[2], fall_fits[1], fall_fits[0]));
    if (model < 0 || !set_fits) begin
        fail("degrade set or clear timing is not steady, so a clear cannot be placed on a set");
        return;
    end
    degrade_set_offset = set_offset;
    degrade_set_known = 1'b1;

    // aimed clears
    hits = 0;
    misses = 0;
    misplaced = 0;
    for (int attempt = 0; attempt < 40 && hits < 3; attempt++) begin
        while (degrade_req[0] !== 1'b1) begin
            @(posedge core_clk);
        end
        found = 1'b0;
        target = 0;
        for (int s = expect_serial; s < group_count && !found; s++) begin
            slot = s % GROUP_SLOTS;
            if (group_arrival[slot] < 0) begin
                break;
            end
            target = group_arrival[slot] + last_clean_latency + 67 + set_offset;
            if (target < cycle + 80) begin
                continue;
            end
            for (longint n = ring_cycle + 2; n < ring_cycle + 40 && !found; n++) begin
                predicted = core_edge_after(ring_sample_time(n + 6) + RING_PERIOD_NS * model) + fall_offset[model];
                if (predicted == target) begin
                    found = 1'b1;
                    start_cycle = n;
                end
            end
        end
        if (!found) begin
            // with a core period that divides the ring's, the phases repeat
            misplaced++;
            if (misplaced % 6 == 0) begin
                ring_stretch_ns = 0.35 * period_ns;
                while (ring_stretch_ns != 0.0) begin
                    @(posedge core_clk);
                end
            end
            wait_cycles(68);
            continue;
        end
        falls = degrade_falls[0];
        id = frame_push(OP_WRITE, 0, REG_CLEAR, 32'h10, 0, start_cycle);
        while (cycle <= target + 4) begin
            @(posedge core_clk);
        end
        if (frame_first_cycle[id % FRAME_SLOTS] != start_cycle) begin
            misses++;
        end else if (degrade_falls[0] != falls && degrade_fall[0] == target) begin
            fail($sformatf("degrade_req[0] cleared in cycle %0d, the cycle of its new set", target));
        end else if (degrade_falls[0] == falls) begin
            hits++;
        end else begin
            misses++;
        end
    end
    note($sformatf("degrade clear against a new set: %0d clears met a set and kept it, %0d missed", hits, misses));
    if (hits == 0) begin
        fail("no degrade clear could be placed on a new set");
    end
endtask

// A configuration write that stops new requests, then a clear of every
// request; none may rise after it
task automatic write_and_clear_degrade(int address, bit [31:0] value, string what);
    expect_write(address, value, 1, what);
    wait_cycles(int'(CONFIG_DELAY_NS / period_ns));
    expect_write(REG_CLEAR, 32'hF0, 1, "degrade clear");
    wait_cycles(int'(CONFIG_DELAY_NS / period_ns));
    if (degrade_req !== 4'b0) begin
        fail($sformatf("%s: degrade_req %b 200 ns after CLEAR", what, degrade_req));
    end
    degrade_allowed = 0;
endtask

// Moves every later ring_clk edge by the given time, at most half a period
// in each cycle. A stretch is set in the high phase, before the falling edge
// that takes it.
task automatic delay_ring(realtime amount);
    realtime left;

    left = amount;
    while (left > 0.0) begin
        @(posedge ring_clk);
        ring_stretch_ns = (left > RING_PERIOD_NS / 2.0) ? RING_PERIOD_NS / 2.0 : left;
        left = left - ring_stretch_ns;
    end
endtask

// A group charged while the window is 0 counts in no window. The window goes
// from 0 to 1, and each time the write is aimed so that the new window would
// first be seen in the cycle after one group's charge. Lane 2 takes 40
// corrections in every group, and a threshold of 60 is exceeded only by two
// groups in one window, so no request may rise. The crossing's delay is not
// known here, so the aim covers each of the three ring edges that can take the
// write up and one core cycle either side, nine attempts in all.
task automatic window_leaves_zero();
    int first_biased;
    int id;
    int slot;
    int placed;
    longint rise;
    longint pickup;
    longint start;
    realtime aim;
    realtime shift;
    bit found;

    if (!degrade_set_known) begin
        fail("bench: the degrade set offset was not measured");
        return;
    end
    bias_lane = 2;
    bias_errors = 10;
    first_biased = group_count;
    write_and_clear_degrade(REG_HEALTH_THRESHOLD, 60, "health threshold 60");

    placed = 0;
    for (int attempt = 0; attempt < 9; attempt++) begin
        expect_write(REG_HEALTH_WINDOW, 0, 1, "health window 0");

        // the first group far enough ahead, and the ring edge that takes the write up
        found = 1'b0;
        while (!found) begin
            @(posedge ring_clk);
            for (int serial = expect_serial; serial < group_count && !found; serial++) begin
                slot = serial % GROUP_SLOTS;
                if (serial < first_biased || group_serial[slot] != serial || group_arrival[slot] < 0) begin
                    continue;
                end
                rise = group_arrival[slot] + last_clean_latency + 67 + degrade_set_offset;
                aim = core_low_ns + (real'(rise - 3 + attempt % 3 - 1) - 1.5) * period_ns;
                pickup = longint'($floor((aim - RING_OFFSET_NS - ring_shift_ns) / RING_PERIOD_NS));
                while (pickup % 3 != attempt / 3) begin
                    pickup--;
                end
                start = pickup - 9;
                if (start >= ring_cycle + 3) begin
                    found = 1'b1;
                    shift = aim - ring_sample_time(pickup);
                end
            end
        end
        id = frame_push(OP_WRITE, 0, REG_HEALTH_WINDOW, 1, 0, start);
        fork
            delay_ring(shift);
        join_none
        frame_wait(id);
        if (frame_status[id % FRAME_SLOTS] != 1) begin
            fail($sformatf("health window 1: write has status %0d", frame_status[id % FRAME_SLOTS]));
        end
        if (frame_first_cycle[id % FRAME_SLOTS] == start) begin
            placed++;
        end

        // the next group ends the first window
        while (cycle < rise + 80) begin
            @(posedge core_clk);
        end
    end
    note($sformatf("window leaves 0: %0d of 9 writes placed, degrade_req %b", placed, degrade_req));
    if (placed != 9) begin
        fail("bench: a window write started later than aimed");
    end

    bias_lane = -1;
    degrade_allowed = 15;
    expect_write(REG_HEALTH_THRESHOLD, 0, 1, "health threshold 0");
endtask

// After a clear in traffic every later group is counted, and the count
// starts within the clear's crossing
task automatic clears_during_traffic();
    int id;
    longint counted_before;
    longint counted_after;
    longint total;
    realtime sample;

    for (int i = 0; i < 2; i++) begin
        wait_cycles(20 + test_random(100));
        id = frame_push(OP_WRITE, 0, REG_CLEAR, 32'h1);
        while (frame_end_sample[id % FRAME_SLOTS] == 0) begin
            @(posedge core_clk);
        end
        sample = frame_end_sample[id % FRAME_SLOTS];
        while ($realtime < sample) begin
            @(posedge core_clk);
        end
        counted_before = expected_groups;
        while ($realtime < sample + 100.0) begin
            @(posedge core_clk);
        end
        counted_after = expected_groups;
        frame_wait(id);
        if (frame_status[id % FRAME_SLOTS] != 1) begin
            fail($sformatf("CLEAR in traffic has status %0d", frame_status[id % FRAME_SLOTS]));
        end
    end
    stop_and_drain("clears in traffic");
    total = expected_groups;
    take_snapshot("after clears in traffic");
    if (snap[SNAP_GROUPS] + 1 < 32'(total - counted_after) || snap[SNAP_GROUPS] > 32'(total - counted_before + 1)) begin
        fail($sformatf("after a clear in traffic: GROUPS %0d, between %0d and %0d expected",
                       snap[SNAP_GROUPS], total - counted_after, total - counted_before));
    end
endtask

// A window of 0 stops degrade requests, although every group has
// corrections above a threshold of 0
task automatic window_off();
    write_and_clear_degrade(REG_HEALTH_WINDOW, 0, "health window 0");
    start_lanes(0, 0, 0, 0);
    wait_for_groups(delivered + 1, 1400, "link up with a window of 0");
    wait_for_groups(delivered + 4, 4 * 70 + 100, "traffic with a window of 0");
    stop_and_drain("window of 0");
    take_snapshot("window of 0");
    if (snap[SNAP_STATUS][27:24] != 4'b0 || snap[SNAP_LANE] == 0) begin
        fail($sformatf("window of 0: STATUS %h, LANE_CORRECTIONS0 %0d, corrections without degrade requests expected",
                       snap[SNAP_STATUS], snap[SNAP_LANE]));
    end

    // The window counts stayed at zero while the window was 0. Four groups
    // charge about 60 corrections to each lane, well under the threshold.
    expect_write(REG_HEALTH_WINDOW, 4, 1, "health window 4");
    expect_write(REG_HEALTH_THRESHOLD, 100, 1, "health threshold 100");
    wait_cycles(int'(CONFIG_DELAY_NS / period_ns));
    start_lanes(0, 0, 0, 0);
    wait_for_groups(delivered + 1, 1400, "link up with a window of 4");
    wait_for_groups(delivered + 9, 9 * 70 + 100, "traffic with a window of 4");
    stop_and_drain("window of 4");
    if (degrade_req !== 4'b0) begin
        fail($sformatf("window of 4 after a window of 0: degrade_req %b", degrade_req));
    end
endtask

// SNAPSHOT and CLEAR written again while busy, with a slow core clock so
// that the first transfer is still under way
task automatic writes_while_busy();
    int w1;
    int w2;
    int r1;
    int r2;
    int c1;
    int c2;
    int status;
    bit [31:0] value;
    bit done;
    real normal;

    normal = period_ns;
    set_core_period(40.0);
    wait_cycles(3);
    w1 = frame_push(OP_WRITE, 0, REG_SNAPSHOT, 1);
    w2 = frame_push(OP_WRITE, 0, REG_SNAPSHOT, 1);
    r1 = frame_push(OP_READ, 0, REG_SNAPSHOT, '0);
    r2 = frame_push(OP_READ, 0, REG_LOCK_LOSSES, '0);
    frame_wait(r2);
    if (frame_status[w1 % FRAME_SLOTS] != 1 || frame_status[w2 % FRAME_SLOTS] != 1) begin
        fail($sformatf("SNAPSHOT writes back to back: status %0d and %0d, expected 1 and 1",
                       frame_status[w1 % FRAME_SLOTS], frame_status[w2 % FRAME_SLOTS]));
    end
    if (frame_data[r1 % FRAME_SLOTS][0] !== 1'b1) begin
        fail($sformatf("bench: SNAPSHOT %h not busy after the second write", frame_data[r1 % FRAME_SLOTS]));
    end
    if (frame_status[r2 % FRAME_SLOTS] != 2 || frame_data[r2 % FRAME_SLOTS] != 32'd0) begin
        fail($sformatf("counter read while a snapshot is busy: status %0d data %h, expected 2 and 0",
                       frame_status[r2 % FRAME_SLOTS], frame_data[r2 % FRAME_SLOTS]));
    end
    done = 1'b0;
    for (int poll = 0; poll < 40 && !done; poll++) begin
        ring_read(REG_SNAPSHOT, status, value);
        done = value[1] && !value[0];
    end
    if (!done || value[2]) begin
        fail($sformatf("SNAPSHOT %h after two writes", value));
    end
    for (int i = 0; i < 3; i++) begin
        ring_read(REG_SNAPSHOT, status, value);
        if (value[2:0] != 3'b010) begin
            fail($sformatf("SNAPSHOT %h: a write while busy started another snapshot", value));
        end
    end
    c1 = frame_push(OP_WRITE, 0, REG_CLEAR, 1);
    c2 = frame_push(OP_WRITE, 0, REG_CLEAR, 1);
    frame_wait(c2);
    if (frame_status[c1 % FRAME_SLOTS] != 1 || frame_status[c2 % FRAME_SLOTS] != 1) begin
        fail($sformatf("CLEAR writes back to back: status %0d and %0d, expected 1 and 1",
                       frame_status[c1 % FRAME_SLOTS], frame_status[c2 % FRAME_SLOTS]));
    end
    wait_cycles(4);
    set_core_period(normal);
    wait_cycles(int'(CONFIG_DELAY_NS / period_ns));

    take_snapshot("after clears without traffic");
    for (int i = SNAP_GROUPS; i < SNAP_WORDS; i++) begin
        if (snap[i] != 0) begin
            fail($sformatf("after CLEAR: register 0x%02h is %0d", REG_STATUS + i, snap[i]));
        end
    end
endtask

task automatic run_ring();
    int id;
    int ids [$];
    int hops [6] = '{1, 2, 77, 128, 254, 255};
    int status;
    bit [31:0] value;
    int unknown [5] = '{'h06, 'h0F, 'h1B, 'h80, 'hFF};
    int read_only [4] = '{REG_ID, REG_STATUS, REG_STATUS + SNAP_GROUPS, REG_LOCK_LOSSES};

    power_on(40, 8);

    // reset values
    expect_read(REG_ID, ID_VALUE, "reset value");
    expect_read(REG_CONTROL, 32'h1, "reset value");
    expect_read(REG_HEALTH_WINDOW, 32'h400, "reset value");
    expect_read(REG_HEALTH_THRESHOLD, 32'h100, "reset value");
    expect_read(REG_SNAPSHOT, 32'h0, "reset value");
    snapshot_words_clear("reset value");

    // ops 0 and 3 do nothing
    id = frame_push(OP_NONE, 0, REG_HEALTH_WINDOW, 32'h0000_0123, 3);
    frame_wait(id);
    id = frame_push(OP_SPARE, 0, REG_HEALTH_WINDOW, 32'h0000_0456, 2);
    frame_wait(id);
    if (frame_status[id % FRAME_SLOTS] != 0) begin
        fail("op 3 executed");
    end
    expect_read(REG_HEALTH_WINDOW, 32'h400, "after ops 0 and 3");

    // unknown addresses and read-only registers
    foreach (unknown[i]) begin
        ring_read(unknown[i], status, value);
        if (status != 3) begin
            fail($sformatf("read of unused address 0x%02h has status %0d", unknown[i], status));
        end
        expect_write(unknown[i], 32'h5, 3, "write to an unused address");
    end
    foreach (read_only[i]) begin
        expect_write(read_only[i], 32'hFFFF_FFFF, 3, "write to a read-only register");
    end
    expect_read(REG_ID, ID_VALUE, "after writes to read-only registers");
    expect_write(REG_HEALTH_WINDOW, 32'h0000_BEEF, 1, "configuration");
    expect_write(REG_HEALTH_THRESHOLD, 32'h0000_0033, 1, "configuration");
    expect_read(REG_HEALTH_WINDOW, 32'h0000_BEEF, "configuration");
    expect_read(REG_HEALTH_THRESHOLD, 32'h0000_0033, "configuration");

    // frames for other ports, back to back with this port's own
    for (int i = 0; i < 12; i++) begin
        ids.push_back(frame_push(1 + test_random(3), hops[i % 6], test_random(256), 32'(test_random(32'h7FFF_FFFF)),
                                 test_random(4)));
        if (i % 3 == 2) begin
            ids.push_back(frame_push(OP_READ, 0, REG_ID, 32'(test_random(32'h7FFF_FFFF))));
        end
    end
    ids.push_back(frame_push(OP_WRITE, 3, REG_HEALTH_THRESHOLD, 32'h77));
    ids.push_back(frame_push(OP_WRITE, 255, REG_HEALTH_THRESHOLD, 32'h78));
    frame_wait(ids[ids.size() - 1]);
    foreach (ids[i]) begin
        if (frame_bytes[(ids[i] % FRAME_SLOTS) * 7 + 1] == 0 &&
            (frame_status[ids[i] % FRAME_SLOTS] != 1 || frame_data[ids[i] % FRAME_SLOTS] != ID_VALUE)) begin
            fail($sformatf("ID read between passing frames: status %0d value %h",
                           frame_status[ids[i] % FRAME_SLOTS], frame_data[ids[i] % FRAME_SLOTS]));
        end
    end
    expect_read(REG_HEALTH_THRESHOLD, 32'h0000_0033, "after passing writes");

    // M = 0 acts as 1
    expect_write(REG_CONTROL, 0, 1, "CONTROL");
    expect_read(REG_CONTROL, 0, "CONTROL");

    // every lane sets its request at the end of every group
    expect_write(REG_HEALTH_WINDOW, 1, 1, "health window");
    expect_write(REG_HEALTH_THRESHOLD, 0, 1, "health threshold");
    degrade_allowed = 15;
    wait_cycles(int'(CONFIG_DELAY_NS / period_ns));
    start_lanes(0, 0, 0, 0);
    wait_for_groups(1, 1400, "link up");
    wait_for_groups(delivered + 2, 2 * 70 + 100, "ring traffic");

    snapshots_during_traffic();
    degrade_clear_against_set();
    window_leaves_zero();
    clears_during_traffic();
    writes_while_busy();
    window_off();
endtask

// ---------------------------------------------------------------------------
// Resets run
// ---------------------------------------------------------------------------

// Core reset asserted in each cycle around a snapshot's crossing
task automatic core_reset_across_snapshots();
    int id;
    longint start;
    realtime sample;
    int status;
    int poll_status;
    bit [31:0] value;
    bit idle;
    int refused;
    int cut;
    int completed;
    int offsets [$];

    for (int o = -42; o < -6; o += 7) begin
        offsets.push_back(o);
    end
    for (int o = -6; o <= 24; o++) begin
        offsets.push_back(o);
    end
    refused = 0;
    cut = 0;
    completed = 0;
    foreach (offsets[i]) begin
        start = ring_cycle + 3;
        id = frame_push(OP_WRITE, 0, REG_SNAPSHOT, 1, 0, start);
        sample = ring_sample_time(start + 6);
        while ($realtime < sample + offsets[i] * period_ns - period_ns) begin
            @(posedge core_clk);
        end
        core_reset_request = core_reset_length();
        frame_wait(id);
        status = frame_status[id % FRAME_SLOTS];
        while (core_reset_left > 0 || core_reset_request > 0) begin
            @(posedge core_clk);
        end
        wait_cycles(8);
        idle = 1'b0;
        for (int poll = 0; poll < 30 && !idle; poll++) begin
            ring_read(REG_SNAPSHOT, poll_status, value);
            idle = !value[0];
        end
        if (!idle) begin
            fail($sformatf("core reset %0d cycles from a snapshot's last byte: SNAPSHOT still busy", offsets[i]));
        end else if (status == 2) begin
            refused++;
        end else if (status == 1 && value[2]) begin
            cut++;
        end else if (status == 1 && value[1]) begin
            completed++;
        end else begin
            fail($sformatf("core reset %0d cycles from a snapshot's last byte: status %0d, SNAPSHOT %h",
                           offsets[i], status, value));
        end
    end
    note($sformatf("core reset across snapshots: %0d refused, %0d cut, %0d completed", refused, cut, completed));
    if (refused + cut == 0 || completed == 0) begin
        fail("bench: the core resets did not cover the snapshot's crossing");
    end
    take_snapshot("after core resets across snapshots");
endtask

// Ring reset asserted in each ring cycle after a snapshot's last byte
task automatic ring_reset_across_snapshots();
    int id;
    longint start;
    int status;
    bit [31:0] value;
    bit done;

    for (int o = 0; o < 10; o++) begin
        start = ring_cycle + 3;
        id = frame_push(OP_WRITE, 0, REG_SNAPSHOT, 1, 0, start);
        while (ring_cycle < start + 6 + o) begin
            @(posedge core_clk);
        end
        ring_reset_request = RING_RESET_MINIMUM;
        while (ring_reset_left > 0 || ring_reset_request > 0 || ring_cycle < ring_reset_release_cycle + 3) begin
            @(posedge core_clk);
        end

        // a new snapshot must complete
        expect_write(REG_SNAPSHOT, 1, 1, "snapshot after a ring reset");
        done = 1'b0;
        for (int poll = 0; poll < 30 && !done; poll++) begin
            ring_read(REG_SNAPSHOT, status, value);
            done = value[1] && !value[0];
        end
        if (!done || value[2]) begin
            fail($sformatf("ring reset %0d cycles after a snapshot's last byte: the next snapshot gives %h", o, value));
        end
    end
endtask

// Core reset in each cycle around a configuration write; the last value
// written must reach the core
task automatic core_reset_across_configuration();
    int id;
    longint start;
    realtime sample;
    int multiplier;

    for (int o = -6; o <= 20; o++) begin
        multiplier = (o % 2 == 0) ? 1 : 2;
        start = ring_cycle + 3;
        id = frame_push(OP_WRITE, 0, REG_CONTROL, 32'(multiplier), 0, start);
        sample = ring_sample_time(start + 6);
        while ($realtime < sample + o * period_ns - period_ns) begin
            @(posedge core_clk);
        end
        core_reset_request = core_reset_length();
        frame_wait(id);
        if (frame_status[id % FRAME_SLOTS] != 1) begin
            fail($sformatf("CONTROL write during a core reset has status %0d", frame_status[id % FRAME_SLOTS]));
        end
        while (core_reset_left > 0 || core_reset_request > 0) begin
            @(posedge core_clk);
        end
    end
    expect_read(REG_CONTROL, 32'h1, "after core resets across configuration writes");
endtask

task automatic run_resets();
    int id;

    ring_bytes_in_reset = 1'b1;

    // both resets at their minimum length from a random start, and an
    // access in the first cycle after each
    lanes_start_on_release = 1'b1;
    start_lanes(0, 0, 0, 0, 1 << 30);
    id = frame_push(OP_READ, 0, REG_ID, '0);
    core_reset_left = core_reset_length();
    core_reset_assert_cycle = 0;
    ring_reset_left = RING_RESET_MINIMUM;
    on_core_reset();
    wait_for_release();
    frame_wait(id);
    if (frame_first_cycle[id % FRAME_SLOTS] != ring_reset_release_cycle + 1) begin
        fail("bench: the first ring access was not in the first cycle after reset");
    end
    if (frame_status[id % FRAME_SLOTS] != 1 || frame_data[id % FRAME_SLOTS] != ID_VALUE) begin
        fail($sformatf("ID read in the first ring cycle after reset: status %0d value %h",
                       frame_status[id % FRAME_SLOTS], frame_data[id % FRAME_SLOTS]));
    end
    wait_for_groups(1, 1400, "link up after both resets");
    wait_for_groups(delivered + 3, 3 * 70 + 100, "traffic");

    // ring reset alone in mid-traffic, with a frame inside the ring stage
    expect_write(REG_HEALTH_WINDOW, 32'h123, 1, "health window");
    id = frame_push(OP_WRITE, 9, REG_HEALTH_WINDOW, 32'h456);
    while (frame_end_sample[id % FRAME_SLOTS] == 0) begin
        @(posedge core_clk);
    end
    ring_reset_request = RING_RESET_MINIMUM;
    id = frame_push(OP_READ, 0, REG_HEALTH_WINDOW, '0);
    frame_wait(id);
    if (frame_first_cycle[id % FRAME_SLOTS] != ring_reset_release_cycle + 1) begin
        fail("bench: the ring access was not in the first cycle after the ring reset");
    end
    if (frame_status[id % FRAME_SLOTS] != 1 || frame_data[id % FRAME_SLOTS] != 32'h400) begin
        fail($sformatf("HEALTH_WINDOW read in the first cycle after a ring reset: status %0d value %h",
                       frame_status[id % FRAME_SLOTS], frame_data[id % FRAME_SLOTS]));
    end
    wait_for_groups(delivered + 3, 3 * 70 + 100, "traffic through a ring reset");
    if (skipped_groups != 0) begin
        fail($sformatf("%0d groups lost over a ring reset", skipped_groups));
    end

    // M = 2, written while the link is down
    stop_and_drain("before M = 2");
    expect_write(REG_CONTROL, 2, 1, "CONTROL");
    expect_read(REG_CONTROL, 2, "CONTROL");
    wait_cycles(int'(CONFIG_DELAY_NS / period_ns));
    partner_multiplier = 2;
    start_lanes(0, 0, 0, 0);
    wait_for_groups(delivered + 1, 6 * 410, "link up with M = 2");
    wait_for_groups(delivered + 3, 3 * 70 + 100, "traffic with M = 2");

    // core reset alone in mid-traffic: M = 2 is kept, and the snapshot
    // taken before it reads as zero
    take_snapshot("before a core reset in traffic");
    if (snap[SNAP_GROUPS] == 0 || snap[SNAP_STATUS] == 0) begin
        fail("bench: the snapshot before the core reset holds no traffic");
    end
    wait_cycles(test_random(68));
    reset_core(core_reset_length());
    snapshot_words_clear("after a core reset in traffic");
    wait_for_groups(delivered + 1, 7 * 410, "link up after a core reset with M = 2");
    wait_for_groups(delivered + 3, 3 * 70 + 100, "traffic after a core reset");
    stop_and_drain("after a core reset");
    check_counters("after a core reset in traffic");

    // resets in each cycle of the crossings
    core_reset_across_snapshots();
    ring_reset_across_snapshots();
    core_reset_across_configuration();

    // both resets together in mid-traffic at their minimum length
    partner_multiplier = 1;
    start_lanes(0, 0, 0, 0);
    wait_for_groups(delivered + 1, 1400, "link up with M = 1 after the configuration resets");
    wait_for_groups(delivered + 2, 2 * 70 + 100, "traffic");
    wait_cycles(test_random(68));
    core_reset_request = core_reset_length();
    ring_reset_request = RING_RESET_MINIMUM;
    id = frame_push(OP_READ, 0, REG_ID, '0);
    wait_for_release();
    frame_wait(id);
    if (frame_status[id % FRAME_SLOTS] != 1 || frame_data[id % FRAME_SLOTS] != ID_VALUE) begin
        fail($sformatf("ID read in the first ring cycle after both resets: status %0d value %h",
                       frame_status[id % FRAME_SLOTS], frame_data[id % FRAME_SLOTS]));
    end
    wait_for_groups(delivered + 1, 7 * 205, "link up after both resets in traffic");
    wait_for_groups(delivered + 2, 2 * 70 + 100, "traffic after both resets");
    stop_and_drain("after both resets");
    check_counters("after both resets in traffic");
endtask

// Stimulus and expectations for the model cross-check
task automatic run_selfcheck();
    lane_logical = '{3, 1, 0, 2};
    next_mask = 4'b1011;
    lane_gaps = '{1, 1, 1, 1};
    lane_gap_phase = '{0, 5, 9, 13};
    dump_lanes = 1'b1;
    group_plans.push_back(plan(KIND_ERRORS, KIND_SIXTEEN, KIND_OUTSIDE, KIND_CLEAN));
    group_plans.push_back(plan(KIND_OUTSIDE, KIND_OUTSIDE, KIND_OUTSIDE, KIND_OUTSIDE));
    bias_lane = 1;
    bias_errors = 9;
    power_on(40, 8);
    start_lanes(0, 5, 2, 9);
    while (epoch_count < 2) begin
        @(posedge core_clk);
    end
    lane_stop_epoch = '{2, 2, 2, 2};
    lane_stop_beat = '{0, 0, 0, 0};
    lane_stop_state = '{LANE_OFF, LANE_OFF, LANE_OFF, LANE_OFF};
    wait_cycles(600);
    dump_lanes = 1'b0;
    for (int serial = 0; serial < 6; serial++) begin
        int slot;
        string line;
        slot = serial % GROUP_SLOTS;
        $display("GROUP %0d epoch %0d index %0d outcome %0d %0d %0d %0d charge %0d %0d %0d %0d arrival %0d",
                 serial, group_epoch[slot], group_index[slot], group_outcome[slot * 4], group_outcome[slot * 4 + 1],
                 group_outcome[slot * 4 + 2], group_outcome[slot * 4 + 3], group_charge[slot * 4],
                 group_charge[slot * 4 + 1], group_charge[slot * 4 + 2], group_charge[slot * 4 + 3],
                 group_arrival[slot] - gap_origin);
        line = "";
        for (int q = 0; q < GROUP_SYMBOLS; q++) begin
            line = {line, $sformatf("%03h", group_sent[slot * GROUP_SYMBOLS + q])};
        end
        $display("SENT %0d %s", serial, line);
        line = "";
        for (int q = 0; q < GROUP_SYMBOLS; q++) begin
            line = {line, $sformatf("%03h", group_good[slot * GROUP_SYMBOLS + q])};
        end
        $display("GOOD %0d %s", serial, line);
    end
    $display("EPOCHS %0d mask %h %h", epoch_count, epoch_mask[0], epoch_mask[1]);
endtask

// ---------------------------------------------------------------------------
// Main sequence and watchdog
// ---------------------------------------------------------------------------

realtime watchdog_ns = 40000.0;

initial begin
    real requested;

    code_init();
    for (int i = 0; i < EPOCH_SLOTS; i++) begin
        epoch_serial[i] = -1;
        epoch_zero_lanes[i] = 0;
    end
    for (int i = 0; i < GROUP_SLOTS; i++) begin
        group_serial[i] = -1;
        group_delivered[i] = 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
        lane_gaps[p] = 1'b0;
        lane_gap_phase[p] = 0;
        lane_start[p] = 0;
        lane_lead[p] = 0;
        lane_lead_total[p] = 0;
        lane_epoch[p] = 0;
        lane_beat[p] = 0;
        lane_skip_gap[p] = 1'b0;
        lane_stop_beat[p] = 0;
        lane_stop_state[p] = LANE_OFF;
        lane_resume_epoch[p] = 1 << 30;
        lane_sent[p] = 0;
        lane_epoch_cycle[p] = 0;
        lane_epoch_data[p] = 0;
        lane_window[p] = '1;
        lane_window_cycles[p] = 0;
    end

    void'($value$plusargs("test=%s", test_name));
    trace_flits = $test$plusargs("trace_flits");
    dump_lanes = $test$plusargs("dump_lanes");
    dump_absolute = dump_lanes;
    trace_ring = $test$plusargs("trace_ring");
    if ($value$plusargs("seed=%d", seed)) begin
        lane_random_state = lane_random_state ^ (seed * 32'h9E37_79B9);
        test_random_state = test_random_state ^ (seed * 32'h85EB_CA6B);
        ring_random_state = ring_random_state ^ (seed * 32'hC2B2_AE35);
    end
    requested = 0.709;
    if ($value$plusargs("period_ns=%f", requested)) begin
        set_core_period(requested);
    end else begin
        set_core_period(0.709);
    end
    $display("NOTE run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
        "workload": watchdog_ns = 6000.0;
        "mbist": watchdog_ns = 20000.0;
        "retire": watchdog_ns = 20000.0;
        "skew": watchdog_ns = 20000.0;
        "uncorrectable": watchdog_ns = 24000.0;
        "resets": watchdog_ns = 60000.0;
        "ring": watchdog_ns = 30000.0;
        default: watchdog_ns = 12000.0;
    endcase

    case (test_name)
        "workload": run_workload();
        "idle": run_idle();
        "degraded": run_degraded();
        "three_lanes": run_three_lanes();
        "line_rate": run_line_rate();
        "retire": run_retire();
        "skew": run_skew();
        "uncorrectable": run_uncorrectable();
        "resets": run_resets();
        "ring": run_ring();
        "mbist": run_mbist($test$plusargs("ram_fault"));
        "mbist_fault": run_mbist(1'b1);
        "selfcheck": run_selfcheck();
        default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
end

initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
end

endmodule
