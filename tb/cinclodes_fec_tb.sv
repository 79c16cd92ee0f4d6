// Top-level testbench of cinclodes_fec
`timescale 1ns/1ps

module cinclodes_fec_tb;

import cinclodes_fec_tb_code::*;

// Stream geometry
localparam int GROUP_SYMBOLS = 2176;
localparam int GROUP_DATA = 2056;
localparam int GROUP_CHUNKS = 272;
localparam int GROUP_SLOTS = 64;
// The dark lane cases with two outages, and a retired lane case out of six
// masks whose return is lost, make more than 16 epochs between their first
// checked epoch and their last check, so the slots hold twice that.
localparam int EPOCH_SLOTS = 32;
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
int message_limit = MESSAGE_LIMIT;
longint cycle = 0;
longint ring_cycle = 0;
real period_ns = 0.709;
bit run_ready = 1'b0;
realtime core_high_ns = 0.355;
realtime core_low_ns = 0.354;

function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
        first_error = message;
    end
    if (error_count <= message_limit) begin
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
// Each draw is a statement of its own, since simulators evaluate a call's
// arguments in different orders; where several were once drawn in one call,
// they are drawn last argument first, which keeps the earlier cases.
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

// The clock starts once the run's period is set, so that its first low phase
// does not depend on which process runs first at time 0.
initial begin
    wait (run_ready);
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
int epoch_intact [EPOCH_SLOTS];
int epoch_flagged [EPOCH_SLOTS];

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
bit group_aborted [GROUP_SLOTS];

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
int lane_return_ahead [4] = '{0, 0, 0, 0};
int lane_dark_cycles [4] = '{0, 0, 0, 0};
int lane_dark_left [4] = '{0, 0, 0, 0};
longint lane_pause_until [4] = '{0, 0, 0, 0};
bit lane_breaks_gap_rule [4] = '{0, 0, 0, 0};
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

// Lead in every cycle. A lane's place is the number of stream beats it has
// passed since its first AM, AMs included, and a dark lane keeps moving on.
// The lead of one lane over another is the difference of their places, taken
// over the running lanes at the end of every cycle. Besides the largest lead,
// the sweeps look at the lead where it hurts most: in the cycle in which the
// lane ahead sends its AM, from the latest lane's AM to three cycles after it
// (while the map is decided), and in the cycles in which a lane behind the
// leader has a gap.
localparam int SKEW_RULE = 64;
localparam int GAP_BEATS = 1024;

typedef struct {
    longint cycle;
    int peak;
    int at_marker;
    int at_decision;
    int at_gap;
    longint decision_until;
    int lane_peak [4];
} lead_record_t;

longint lane_place [4];
bit lane_gap_at [4][GAP_BEATS];
bit lane_gap_beats [4] = '{0, 0, 0, 0};
longint lane_gap_done [4];
int lane_return_behind [4] = '{0, 0, 0, 0};
bit lead_watch = 1'b0;
lead_record_t lead_seen;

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
    epoch_intact[slot] = 0;
    epoch_flagged[slot] = 0;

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

function automatic void lead_clear(ref lead_record_t record);
    record.cycle = 0;
    record.peak = -1;
    record.at_marker = -1;
    record.at_decision = -1;
    record.at_gap = -1;
    record.decision_until = -1;
    for (int p = 0; p < 4; p++) begin
        record.lane_peak[p] = -1;
    end
endfunction

function automatic void lead_update(ref lead_record_t record, input longint place [4], input bit running [4],
                                    input bit gap [4], input bit marker [4]);
    longint high;
    longint low;
    int lead;
    int count;

    high = -(longint'(1) << 40);
    low = longint'(1) << 40;
    count = 0;
    for (int p = 0; p < 4; p++) begin
        if (running[p]) begin
            high = place[p] > high ? place[p] : high;
            low = place[p] < low ? place[p] : low;
            count++;
        end
    end
    record.cycle++;
    if (count < 2) begin
        return;
    end
    lead = int'(high - low);
    record.peak = lead > record.peak ? lead : record.peak;
    for (int p = 0; p < 4; p++) begin
        if (!running[p]) begin
            continue;
        end
        if (int'(place[p] - low) > record.lane_peak[p]) begin
            record.lane_peak[p] = int'(place[p] - low);
        end
        if (marker[p] && place[p] == high && lead > record.at_marker) begin
            record.at_marker = lead;
        end
        if (marker[p] && place[p] == low) begin
            record.decision_until = record.cycle + 3;
        end
        if (gap[p] && place[p] != high && lead > record.at_gap) begin
            record.at_gap = lead;
        end
    end
    if (record.cycle <= record.decision_until && lead > record.at_decision) begin
        record.at_decision = lead;
    end
endfunction

function automatic bit [79:0] filler_beat();
    bit [79:0] beat;
    int low;
    int high;
    low = lane_random(32'h7FFF_FFFF);
    high = lane_random(2);
    beat[31:0] = 32'(low) ^ (32'(high) << 31);
    low = lane_random(32'h7FFF_FFFF);
    high = lane_random(2);
    beat[63:32] = 32'(low) ^ (32'(high) << 31);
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
    bit lead_gap [4];
    bit lead_marker [4];
    bit lead_running [4];

    data = '0;
    valid = '0;
    for (int p = 0; p < 4; p++) begin
        lead_gap[p] = 1'b0;
        lead_marker[p] = 1'b0;
        lead_running[p] = lane_state[p] == LANE_RUN && cycle >= lane_start[p];
    end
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
        if (cycle < lane_pause_until[p]) begin
            gap = 1'b1;
        end
        if (!gap && lane_gap_beats[p] && lane_lead[p] == 0 && lane_beat[p] < GAP_BEATS &&
            lane_gap_at[p][lane_beat[p]] && lane_gap_done[p] != lane_place[p]) begin
            gap = 1'b1;
            lane_gap_done[p] = lane_place[p];
        end
        if (gap) begin
            lead_gap[p] = lane_lead[p] == 0;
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

        // a dark lane may come back a set number of beats behind its place
        if (lane_state[p] == LANE_DARK && lane_return_behind[p] > 0 && lane_beat[p] == 0 &&
            lane_epoch[p] >= lane_resume_epoch[p]) begin
            lane_pause_until[p] = cycle + lane_return_behind[p];
            lane_return_behind[p] = 0;
            continue;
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
        // a dark lane may come back a set number of beats ahead of its place
        if (lane_state[p] == LANE_DARK && lane_return_ahead[p] > 0 && lane_epoch[p] == lane_resume_epoch[p] - 1 &&
            lane_beat[p] == epoch_beats[lane_epoch[p] % EPOCH_SLOTS] + 1 - lane_return_ahead[p]) begin
            lane_beat[p] = 0;
            lane_epoch[p]++;
            lane_place[p] += lane_return_ahead[p];
            lane_return_ahead[p] = 0;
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
                lead_marker[p] = 1'b1;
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
        lane_place[p]++;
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
        if (lane_state[p] == LANE_RUN && cycle >= lane_start[p] && !lane_breaks_gap_rule[p]) begin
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

    if (lead_watch) begin
        lead_update(lead_seen, lane_place, lead_running, lead_gap, lead_marker);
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
int dark_event_epoch = -100;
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
int unmatched_flagged = 0;
int skipped_groups = 0;
int bist_group = -1;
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
        if (lane_gaps[p] || lane_gaps_anchored[p] || lane_gap_beats[p]) begin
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

    // An epoch that is not read drains any backlog from the buffers.
    if (group_index[slot] == 0 && last_epoch_delivered >= 0 && group_epoch[slot] > last_epoch_delivered + 1) begin
        read_backlog = 1'b0;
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
        !(group_epoch[slot] == abort_epoch && group_index[slot] == abort_index) &&
        !(group_epoch[slot] >= dark_event_epoch - 1 && group_epoch[slot] <= dark_event_epoch)) begin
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
    end else if (check_serial == bist_group) begin
        aborted = 1'b1;
        if (flit_corrected !== 1'b0 || flit_uncorrectable !== 1'b1) begin
            fail($sformatf("group %0d, on the flit port when mbist_en rose: flags corrected %b uncorrectable %b, expected 0 1; %0d symbols differ, first %s",
                           check_serial, flit_corrected, flit_uncorrectable, mismatch_expected, first_mismatch));
        end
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
    group_aborted[slot] = aborted;
    if (aborted) begin
        epoch_flagged[group_epoch[slot] % EPOCH_SLOTS]++;
    end else begin
        epoch_intact[group_epoch[slot] % EPOCH_SLOTS]++;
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
                    unmatched_flagged++;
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
        lane_place[p] = 0;
        lane_gap_done[p] = -1;
        lane_return_behind[p] = 0;
        lane_stop_epoch[p] = -1;
        lane_skip_gap[p] = 1'b0;
        lane_resume_epoch[p] = 1 << 30;
        lane_dark_cycles[p] = 0;
        lane_pause_until[p] = 0;
        lane_epoch_cycle[p] = -(1 << 20);
        lane_epoch_data[p] = 0;
        lane_window[p] = '1;
        lane_window_cycles[p] = 0;
    end
    gap_origin = cycle + delay;
    lock_origin = cycle;
    synced = 1'b0;
    read_backlog = 1'b0;
    lead_clear(lead_seen);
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

// Gaps that end at lane 1's AM
// Lane 1 runs 61 beats ahead. The other lanes have a gap every 17 cycles,
// three in all, so lane 1 leads by 64 at its AM, and lane 1 has three after
// its AM. The last gap moves one beat later in each of six epochs, from two
// beats before the AM to three after it. The same gaps with lane 1 64 beats
// ahead lead by 67, outside the skew rule, and the interface states that
// these lose nothing either: lane 1's buffer then holds exactly 68 beats when
// the AM is due while the read waits for the other lanes. The AM takes no
// place in the buffer, and a full buffer drops the lanes waited for only when
// a data beat arrives for it, so no lane may be dropped.
task automatic gaps_at_marker_start(int filler);
    lanes_off();
    rule_gaps_clear();
    next_mask = 4'hF;
    reset_core(core_reset_length());
    start_lanes(70, filler, 70, 70);
    lead_watch = 1'b1;
    wait_for_groups(delivered + 1, 2000, "link up with lane 1 ahead");
    latency_check = 1'b0;
endtask

// The last gap of the other lanes at the given beat of lane 1 from its AM
task automatic gaps_before_marker(int step);
    int position;
    for (int gap = 2; gap >= 0; gap--) begin
        do begin
            @(posedge core_clk);
            position = lane_beat[1] > 100 ? lane_beat[1] - epoch_beats[lane_epoch[1] % EPOCH_SLOTS] - 1 : lane_beat[1];
        end while (position != step - 17 * gap);
        for (int p = 0; p < 4; p++) begin
            if (p != 1) begin
                lane_pause_until[p] = cycle + 2;
            end
        end
    end
    for (int gap = 0; gap < 3; gap++) begin
        while (lane_beat[1] != step + 10 + 17 * gap + (step < 0 ? 0 : step)) begin
            @(posedge core_clk);
        end
        lane_pause_until[1] = cycle + 2;
    end
endtask

task automatic run_gaps_at_marker(int lead);
    int skipped_before;
    bit [31:0] lock_before;

    skipped_before = skipped_groups;
    aborted_groups = 0;
    gaps_at_marker_start(70 - lead + 3);
    take_snapshot("lane 1 ahead");
    lock_before = snap[SNAP_LOCK_LOSSES];
    for (int step = -2; step < 4; step++) begin
        gaps_before_marker(step);
    end
    wait_for_groups(delivered + 3, 3 * 300, "after the gaps at lane 1's AM");
    lead_watch = 1'b0;
    latency_check = 1'b1;
    if (lead_seen.peak != lead || lead_seen.at_marker != lead) begin
        fail($sformatf("bench: gaps at lane 1's AM: lead %0d at most and %0d at its AM, %0d planned", lead_seen.peak,
                       lead_seen.at_marker, lead));
    end
    take_snapshot("after the gaps at lane 1's AM");
    check_status_up(4'hF, "after the gaps at lane 1's AM");
    expect_counter(SNAP_LOCK_LOSSES, lock_before, "LOCK_LOSSES", "after the gaps at lane 1's AM");
    expect_counter(SNAP_ALIGN_ERRORS, 0, "ALIGN_ERRORS", "after the gaps at lane 1's AM");
    if (skipped_groups != skipped_before || aborted_groups != 0) begin
        fail($sformatf("gaps at lane 1's AM: %0d groups lost, %0d aborted", skipped_groups - skipped_before,
                       aborted_groups));
    end
    stop_and_drain("gaps at lane 1's AM");
    check_counters("after the gaps at lane 1's AM");
endtask

// Lane 3 full while the read lags
// Lane 3 runs 60 beats ahead and misses its AM of epoch base + 1, so it locks
// at base + 4, where the far end puts it back into the mask, while lanes 0 to
// 2 read base + 3 at three lanes. Near the end of base + 3, lane 0 has a gap
// before each of 12 beats, so lane 3 writes its beat 65 of base + 4 while the
// read and the map wait for lane 0, and lane 0 loses lock. The rest of
// base + 3 then comes out of lanes 1 and 2, which are 12 beats ahead of the
// read. Nothing reads lane 3 until base + 4 starts, so its buffer overflows
// and it loses lock as well. Lanes 1 and 2 never hold more than about 20
// beats. Both lanes lock again three AMs later, lane 0 at base + 6 and lane 3
// at base + 7, so base + 4 to 6 are not read. Lane 3 takes 12 gaps of its own
// before lane 0 locks again, so that the lead is 60 once more.
task automatic run_late_lane_full();
    int base;
    int lead;
    int first;
    int count;
    bit saved_any;
    string text;
    string what;

    lead = 60;
    first = 250;
    count = 12;
    if ($value$plusargs("late_full=%s", text) && $sscanf(text, "%d,%d,%d", lead, first, count) != 3) begin
        fail($sformatf("bench: +late_full=%s needs three numbers", text));
    end
    what = $sformatf("lane 3 locked late %0d beats ahead, %0d gaps on lane 0 from beat %0d", lead, count, first);
    saved_any = abort_any;
    abort_any = 1'b1;
    lanes_off();
    rule_gaps_clear();
    next_mask = 4'b0111;
    reset_core(core_reset_length());
    base = epoch_count;
    damage(base + 1, 3, 1'b1);
    mask_from(base + 4, 4'hF);
    aborted_groups = 0;
    allow_skip = 1'b0;
    start_lanes(lead, lead, lead, 0);
    wait_for_group_of(base + 2, 2, 4 * 300, {what, ", three lanes up"});

    wait_for_lane_beat(0, base + 3, 1, 300, what);
    lane_breaks_gap_rule[0] = 1'b1;
    lane_gap_beats[0] = 1'b1;
    for (int b = first; b < first + count; b++) begin
        lane_gap_at[0][b] = 1'b1;
    end
    allow_skip = 1'b1;
    wait_for_lane_beat(0, base + 4, 1, 300, what);
    rule_gaps_clear();
    lane_breaks_gap_rule[0] = 1'b0;

    // lane 3 back to its old lead, with a gap every 17 cycles
    lane_gaps[3] = 1'b1;
    wait_cycles(17 * count);
    lane_gaps[3] = 1'b0;

    // only lanes 1 and 2 locked while base + 5 is not read
    wait_for_lane_beat(1, base + 5, 20, 2 * 300, what);
    take_snapshot(what);
    check_status(4'b0110, 1'b0, -1, what);
    expect_counter(SNAP_LOCK_LOSSES, 2, "LOCK_LOSSES", {what, " (lanes 0 and 3)"});

    wait_for_group_of(base + 7, 0, 3 * 300, what);
    allow_skip = 1'b0;
    wait_for_group_of(base + 7, 2, 300, what);
    dark_expect_epoch(what, "before the gaps", base + 2, 3);
    if (epoch_intact[(base + 3) % EPOCH_SLOTS] != 2 || epoch_flagged[(base + 3) % EPOCH_SLOTS] != 1) begin
        fail($sformatf("%s: epoch %0d of lane 0's loss: %0d groups intact, %0d flagged, 2 and 1 expected", what, base + 3,
                       epoch_intact[(base + 3) % EPOCH_SLOTS], epoch_flagged[(base + 3) % EPOCH_SLOTS]));
    end
    for (int e = base + 4; e < base + 7; e++) begin
        dark_expect_epoch(what, "without lane 0 or 3", e, 0);
    end
    dark_expect_epoch(what, "with all four lanes", base + 7, 3);

    // each loss, the cut of base + 3 and the three epochs not read
    take_snapshot(what);
    check_status_up(4'hF, what);
    expect_counter(SNAP_LOCK_LOSSES, 2, "LOCK_LOSSES", what);
    expect_counter(SNAP_ALIGN_ERRORS, 6, "ALIGN_ERRORS", what);
    expect_counter(SNAP_MAP_ERRORS, 0, "MAP_ERRORS", what);
    note($sformatf("%s: %0d groups flagged", what, aborted_groups));
    stop_and_drain(what);
    check_counters({"after ", what});
    abort_any = saved_any;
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
    // lead is then 64 in the worst cycles of every epoch and 63 at the epoch
    // starts.
    earliest = 2;
    lane_gaps_anchored = '{1, 1, 1, 1};
    lane_gap_phase = '{1, 0, 9, 8};
    power_on(40, 8);
    start_lanes(67, 20, 1, 40);
    lead_watch = 1'b1;
    wait_for_groups(1, 1800, "link up");
    skew_watch = 1'b1;
    wait_for_groups(delivered + 9, 9 * 75 + 200, "skew 64");
    skew_watch = 1'b0;
    lead_watch = 1'b0;
    note($sformatf("skew 64: %0d to %0d at epoch starts, lead %0d to %0d, %0d at most since the start",
                   start_skew_floor, start_skew_peak, skew_floor, skew_peak, lead_seen.peak));
    if (start_skew_peak != 63 || start_skew_floor != 63 || skew_peak != 64 || lead_seen.peak != 64) begin
        fail("bench: lead not 64 at most with 63 at every epoch start");
    end
    if (skipped_groups != 0) begin
        fail($sformatf("%0d groups lost at skew 64", skipped_groups));
    end
    take_snapshot("skew 64");
    expect_groups_in_traffic("skew 64");
    expect_counter(SNAP_ALIGN_ERRORS, 0, "ALIGN_ERRORS", "skew 64");
    align_before = snap[SNAP_ALIGN_ERRORS];
    lock_before = snap[SNAP_LOCK_LOSSES];

    // Two more beats on the earliest lane give 65 at every epoch start. Lane
    // 0, whose AM the map then waits for, loses lock and the epoch is not
    // read. The leading lane and the others keep their lock, and every epoch
    // that lane 0 delivered in full is still read.
    allow_skip = 1'b1;
    latency_check = 1'b0;
    lane_skip_gap[earliest] = 1'b1;
    while (lane_skip_gap[earliest]) begin
        @(posedge core_clk);
    end
    lane_skip_gap[earliest] = 1'b1;
    start_skew_peak = 0;
    start_skew_floor = 1000;
    skew_watch = 1'b1;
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

    run_late_lane_full();
    run_gaps_at_marker(SKEW_RULE);
    run_gaps_at_marker(SKEW_RULE + 3);

    // A lead of exactly 64 at each point of the skew rule sweep
    rule_default_draw(1);
    run_rule_cases(0, 1, -1);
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

    // One lane dark at a time, with the others up to 64 beats ahead, at the
    // points that the dark lane sweep holds to be the worst
    dark_default_draw(1);
    run_dark_cases(0, 1, -1);
    run_dark_retired();
    retired_default_draw(1);
    run_retired_cases(0, 1, -1);
    run_marker_outages();
endtask

// Dark lane retired by the next epoch's mask
// Lane 1 goes dark late in an epoch while lane 3 runs 52 beats ahead, and the
// next epoch's mask leaves lane 1 out. That epoch is read without lane 1, and
// lane 3 keeps its lock. Only the group open at lane 1's loss may be flagged,
// so a beat lost without a lock loss shows as more flagged groups.
task automatic dark_retired_part();
    int stop_epoch;
    bit saved_any;
    string what;

    what = "lane 1 dark and retired by the next mask, lane 3 52 beats ahead";
    saved_any = abort_any;
    abort_any = 1'b1;
    lanes_off();
    lane_gaps_anchored = '{0, 0, 0, 0};
    lane_gaps = '{0, 0, 0, 0};
    next_mask = 4'hF;
    reset_core(core_reset_length());
    aborted_groups = 0;
    allow_skip = 1'b0;
    start_lanes(70, 70, 70, 18);
    wait_for_groups(delivered + 1, 2000, {what, ", link up"});
    stop_epoch = epoch_count + 1;
    dark_event_epoch = stop_epoch;
    lane_stop_epoch[1] = stop_epoch;
    lane_stop_beat[1] = 150;
    lane_stop_state[1] = LANE_DARK;
    lane_resume_epoch[1] = stop_epoch + 2;
    while (!(lane_epoch[3] == stop_epoch && lane_beat[3] > 2)) begin
        @(posedge core_clk);
    end
    next_mask = 4'b1101;
    allow_skip = 1'b1;
    wait_for_group_of(stop_epoch + 5, 0, 7 * 300, what);
    allow_skip = 1'b0;
    wait_for_groups(delivered + 3, 3 * 300, what);
    dark_event_epoch = -100;
    take_snapshot(what);
    if (aborted_groups != 1) begin
        fail($sformatf("%s: %0d groups flagged, only the one open at lane 1's loss expected", what, aborted_groups));
    end
    expect_counter(SNAP_LOCK_LOSSES, 1, "LOCK_LOSSES", {what, " (lane 1 alone)"});
    note($sformatf("%s: LOCK_LOSSES %0d, ALIGN_ERRORS %0d", what, snap[SNAP_LOCK_LOSSES], snap[SNAP_ALIGN_ERRORS]));
    stop_and_drain(what);
    check_counters({"after ", what});
    abort_any = saved_any;
endtask

// Lane dark at or after its AM
// A lane sends its AM of an epoch, or skips it (beat 0), and then nothing
// until its next AM. The epoch before was sent in full, so the beats of it
// that the lane still holds when it is dropped must be read, and that epoch
// arrives whole with no group flagged. When the masks keep the lane, the
// epoch of the dark AM and the next two have no locked lane for its number
// and are not read, and the lane locks again at its third AM. When the masks
// of that epoch and the next five retire it, those six are read at one lane
// less.
task automatic marker_outage_case(string what, int width, int mask, int lane, int beat, int leads [4], bit retire,
                                  int align_wanted, string align_reason);
    int stop_epoch;
    int back_epoch;
    int first_epoch;
    int skipped_before;
    int epoch_cycles;
    int slot;

    lanes_off();
    rule_gaps_clear();
    lane_logical = '{0, 1, 2, 3};
    lane_return_ahead[lane] = 0;
    next_mask = mask;
    reset_core(core_reset_length());
    aborted_groups = 0;
    allow_skip = 1'b0;
    latency_check = !retire;
    epoch_cycles = 816 / (retire ? width - 1 : width) + 2;
    start_lanes(leads[0], leads[1], leads[2], leads[3]);
    wait_for_groups(delivered + 1, 3 * epoch_cycles + 400, {what, ", link up"});
    first_epoch = last_epoch_delivered;
    skipped_before = skipped_groups;

    stop_epoch = epoch_count + 1;
    back_epoch = stop_epoch + (retire ? 6 : 3);
    if (retire) begin
        mask_from(stop_epoch, mask & ~(1 << lane));
        mask_from(back_epoch, mask);
    end
    dark_event_epoch = stop_epoch;
    lane_stop_epoch[lane] = stop_epoch;
    lane_stop_beat[lane] = beat;
    lane_stop_state[lane] = LANE_DARK;
    lane_resume_epoch[lane] = stop_epoch + 1;
    while (lane_state[lane] != LANE_DARK) begin
        @(posedge core_clk);
    end
    allow_skip = 1'b1;
    wait_for_group_of(back_epoch, 0, (back_epoch - stop_epoch + 2) * epoch_cycles, what);
    allow_skip = 1'b0;
    wait_for_group_of(back_epoch, 2, epoch_cycles + 200, what);
    dark_event_epoch = -100;

    for (int e = first_epoch; e < stop_epoch; e++) begin
        dark_expect_epoch(what, "sent in full", e, 3);
    end
    for (int e = stop_epoch; e < back_epoch; e++) begin
        dark_expect_epoch(what, "without the dark lane", e, retire ? 3 : 0);
    end
    dark_expect_epoch(what, retire ? string'("with the lane back in the mask") : string'("of the lane's third AM"), back_epoch, 3);
    if (skipped_groups - skipped_before != (retire ? 0 : 9) || aborted_groups != 0) begin
        fail($sformatf("%s: %0d groups skipped and %0d flagged, %0d and none expected", what,
                       skipped_groups - skipped_before, aborted_groups, retire ? 0 : 9));
    end

    // The read may lag the lanes left by a few beats after a retiring
    // epoch, so full-width groups are held to the limit alone.
    for (int s = epoch_first_group[back_epoch % EPOCH_SLOTS]; s < group_count; s++) begin
        slot = s % GROUP_SLOTS;
        if (group_delivered[slot] && width == 4 && group_latency[slot] > LATENCY_LIMIT) begin
            fail($sformatf("%s: group %0d latency %0d cycles, limit %0d", what, s, group_latency[slot], LATENCY_LIMIT));
        end
    end
    latency_check = 1'b1;

    take_snapshot(what);
    check_status_up(mask, what);
    expect_counter(SNAP_ALIGN_ERRORS, align_wanted, "ALIGN_ERRORS", {what, align_reason});
    expect_counter(SNAP_LOCK_LOSSES, 1, "LOCK_LOSSES", what);
    expect_counter(SNAP_MAP_ERRORS, 0, "MAP_ERRORS", what);
    expect_counter(SNAP_UNCORRECTABLE, 0, "UNCORRECTABLE", what);
    slot = (stop_epoch - 1) % EPOCH_SLOTS;
    note($sformatf("%s: epoch %0d %0d groups intact, %0d flagged, ALIGN_ERRORS %0d, LOCK_LOSSES %0d", what,
                   stop_epoch - 1, epoch_intact[slot], epoch_flagged[slot], snap[SNAP_ALIGN_ERRORS],
                   snap[SNAP_LOCK_LOSSES]));
    stop_and_drain(what);
    check_counters({"after ", what});
endtask

// A lane ahead of the three others, which run together, dark after its AM
task automatic dark_after_marker_case(int width, int mask, int lane, int lead);
    int leads [4];
    for (int p = 0; p < 4; p++) begin
        leads[p] = p == lane ? 0 : lead;
    end
    marker_outage_case($sformatf("lane %0d dark after its AM, %0d beats ahead, width %0d mask %b", lane, lead, width,
                                 mask[3:0]), width, mask, lane, 1, leads, 1'b0, 3,
                       " (epochs of the dark AM and the next two)");
endtask

// A lane at most 10 beats ahead of the latest lane dark at its AM, while
// another lane runs exactly 64 beats ahead. The leading lane's buffer fills
// while the map waits for the dark lane's AM, so the dark lane is dropped
// before the watchdog next to a crowded buffer, which counts once more.
task automatic dark_at_marker_case(int width, int mask, int lane, int ahead, int leader, bit retire);
    int leads [4];
    string what;
    for (int p = 0; p < 4; p++) begin
        leads[p] = SKEW_RULE;
    end
    leads[leader] = 0;
    leads[lane] = SKEW_RULE - ahead;
    what = $sformatf("lane %0d dark at its AM, %0d beats ahead, lane %0d 64 ahead, width %0d mask %b", lane, ahead,
                     leader, width, mask[3:0]);
    marker_outage_case(retire ? {what, ", retired by the masks of its AM and the next five"} : {what, ", kept in the mask"},
                       width, mask, lane, 0, leads, retire, retire ? 1 : 4,
                       retire ? string'(" (the crowded drop)")
                              : string'(" (epochs of the dark AM and the next two, and the crowded drop)"));
endtask

// After the AM, leads from 20 to 60 at four lanes and one lane ahead at three
// and two. At the AM, the dark lane latest or up to 10 beats ahead, kept and
// retired, at every width.
task automatic marker_outages_part();
    // width, mask, dark lane, lead of the others
    int after_marker [8][4] = '{'{4, 4'hF, 0, 20}, '{4, 4'hF, 1, 33}, '{4, 4'hF, 2, 47}, '{4, 4'hF, 3, 60},
                                '{3, 4'b1011, 3, 40}, '{3, 4'b0111, 1, 56}, '{2, 4'b0101, 2, 25}, '{2, 4'b1001, 0, 52}};
    // width, mask, dark lane, its lead over the latest lane, leader 64 ahead, retired
    int at_marker [8][6] = '{'{4, 4'hF, 0, 0, 3, 0}, '{4, 4'hF, 2, 10, 1, 0}, '{4, 4'hF, 1, 5, 0, 1},
                             '{3, 4'b1011, 3, 7, 0, 0}, '{3, 4'b0111, 2, 10, 1, 1}, '{3, 4'b1110, 3, 0, 2, 1},
                             '{2, 4'b0101, 2, 3, 0, 0}, '{2, 4'b1010, 1, 0, 3, 0}};
    bit saved_any;
    saved_any = abort_any;
    abort_any = 1'b1;
    foreach (after_marker[i]) begin
        dark_after_marker_case(after_marker[i][0], after_marker[i][1], after_marker[i][2], after_marker[i][3]);
    end
    foreach (at_marker[i]) begin
        dark_at_marker_case(at_marker[i][0], at_marker[i][1], at_marker[i][2], at_marker[i][3], at_marker[i][4],
                            at_marker[i][5] != 0);
    end
    lanes_off();
    abort_any = saved_any;
    allow_skip = 1'b0;
endtask

// Dark lane sweep
// When an active lane goes dark, the read waits for it until the watchdog or a
// full buffer drops it, while the other lanes keep writing, so a lane 64 beats
// ahead of the dark one has the least room left. The next epoch could then also
// wait for the abort fill, which outlasts the read of the epoch's remaining
// beats only in the last group, and for its map, when the lane went dark before
// that epoch's AM. So every beat of the last group is swept, with the epoch
// boundary and a spread over the other groups. Lanes in step with the dark lane
// wait longest, which the latency of the groups after the event shows.
int dark_width [$];
int dark_mask [$];
int dark_lane [$];
int dark_offsets [$];
int dark_phases [$];
int dark_beat [$];
int dark_events [$];
int dark_return [$];
int dark_flagged [$];
int dark_cases_run = 0;
int dark_latency_most [2][5] = '{'{-1, -1, -1, -1, -1}, '{-1, -1, -1, -1, -1}};
int dark_latency_least = 1000;

// A dark lane is dropped DROP_DELAY cycles after the last of the lanes has sent
// the place of its last data beat, once the read has popped that beat and waits
// for the next, or by the watchdog DROP_WATCHDOG cycles after its last beat,
// whichever comes first. The drop before the watchdog counts in ALIGN_ERRORS
// while another buffer holds CROWDED or more beats. A buffer holds the beats
// its lane has sent past the read, less AMs and the WRITE_LAG beats still on
// their way in. The ports do not fix the pipeline to the cycle, so where a
// cycle earlier or later changes the count, both counts are taken. At three
// and two lanes the pair read can run up to PAIR_LEAD beats closer to the
// latest lane's writes than at four, so the drop can also come up to PAIR_LEAD
// cycles sooner, and those drops are taken as well.
localparam int DROP_DELAY = 6;
localparam int DROP_WATCHDOG = 16;
localparam int CROWDED = 60;
localparam int WRITE_LAG = 2;
localparam int PAIR_LEAD = 2;
localparam int NOT_YET = -1000;

typedef struct {
    int counted;
    int open;
    int reach;
    int drop;
    int fullest;
} drop_record_t;

task automatic watch_drop(int lane, int width, int stop_epoch, int beat, output drop_record_t record);
    longint last_data;
    int fullest [DROP_WATCHDOG + 3];
    int first_marker;
    int markers;
    int held;
    int reach;
    bit running;
    bit sure;
    bit possible;

    // Called in the first cycle without the lane's beat. The cycles are
    // counted from there, and the lane sent its last data beat one cycle
    // before, or two when its AM followed.
    last_data = lane_place[lane] - (beat == 1 ? 3 : 2);
    first_marker = stop_epoch + (beat > 1 ? 1 : 0);
    record.reach = NOT_YET;
    for (int c = 0; c < DROP_WATCHDOG + 3; c++) begin
        fullest[c] = 0;
        reach = beat == 1 ? -2 : -1;
        for (int p = 0; p < 4; p++) begin
            running = p != lane && lane_state[p] == LANE_RUN && cycle >= lane_start[p];
            if (!running) begin
                continue;
            end
            if (lane_place[p] <= last_data) begin
                reach = NOT_YET;
            end else if (reach != NOT_YET && c == 0 && int'(last_data + 1 - lane_place[p]) > reach) begin
                reach = int'(last_data + 1 - lane_place[p]);
            end else if (reach != NOT_YET && c > 0) begin
                reach = c;
            end
            markers = lane_epoch[p] - first_marker + (lane_beat[p] > 0 ? 1 : 0);
            held = int'(lane_place[p] - last_data - 1) - (markers > 0 ? markers : 0) - WRITE_LAG;
            fullest[c] = held > fullest[c] ? held : fullest[c];
        end
        if (record.reach == NOT_YET) begin
            record.reach = reach;
        end
        @(posedge core_clk);
    end

    // drop cycle and count, each open by a cycle either way
    record.counted = 0;
    record.open = 0;
    record.drop = record.reach == NOT_YET ? DROP_WATCHDOG + 3 : record.reach + DROP_DELAY;
    record.fullest = record.drop < DROP_WATCHDOG + 3 ? fullest[record.drop] : -1;
    sure = record.drop + 1 < DROP_WATCHDOG && fullest[record.drop - 1] >= CROWDED &&
            fullest[record.drop + 1] >= CROWDED;
    possible = record.drop - 1 < DROP_WATCHDOG && (fullest[record.drop - 1] >= CROWDED ||
                                                    fullest[record.drop + 1] >= CROWDED);

    // earlier drops of the pair read
    if (width < 4) begin
        for (int early = record.drop - 1 - PAIR_LEAD; early < record.drop - 1; early++) begin
            if (early < DROP_WATCHDOG && fullest[early] >= CROWDED) begin
                possible = 1'b1;
            end else begin
                sure = 1'b0;
            end
        end
    end

    if (sure) begin
        record.counted = 1;
    end else if (possible) begin
        record.open = 1;
    end
endtask

function automatic int dark_pack(int v0, int v1, int v2, int v3);
    return (v0 & 255) | ((v1 & 255) << 8) | ((v2 & 255) << 16) | ((v3 & 255) << 24);
endfunction

function automatic int dark_field(int packed_value, int p);
    return (packed_value >> (8 * p)) & 255;
endfunction

function automatic void add_dark_case(int width, int mask, int lane, int offsets, int phases, int beat,
                                      int events = 1, int return_ahead = 0, int flagged = -1);
    dark_flagged.push_back(flagged);
    dark_events.push_back(events);
    dark_return.push_back(return_ahead);
    dark_width.push_back(width);
    dark_mask.push_back(mask);
    dark_lane.push_back(lane);
    dark_offsets.push_back(offsets);
    dark_phases.push_back(phases);
    dark_beat.push_back(beat);
endfunction

// Stream position n of a lane leaves in this cycle after the lane's start,
// with an empty cycle every 17 at the lane's phase (255: no gaps)
function automatic longint dark_cycle_of(int phase, longint position);
    int gap;
    int step;
    if (phase == 255) begin
        return position;
    end
    gap = (17 - phase % 17) % 17;
    step = int'(position % 16);
    return 17 * (position / 16) + step + (step >= gap ? 1 : 0);
endfunction

// The interface's skew measure of lane p against the latest lane q, the most
// over 16 epochs, after which the gaps fall alike again
function automatic int dark_measure(int lead_p, int phase_p, int lead_q, int phase_q, int length);
    longint limit;
    longint marker;
    int count;
    int most;
    most = -1000;
    for (int epoch = 0; epoch < 16; epoch++) begin
        limit = dark_cycle_of(phase_q, lead_q + epoch * (length + 1) + 1);
        marker = lead_p + epoch * (length + 1);
        count = 0;
        while (count < length && dark_cycle_of(phase_p, marker + count + 1) <= limit) begin
            count++;
        end
        most = (count - 1 > most) ? count - 1 : most;
    end
    return most;
endfunction

function automatic int dark_active(int mask, int pick);
    int found;
    found = 0;
    for (int p = 0; p < 4; p++) begin
        if (((mask >> p) & 1) != 0) begin
            if (found == pick) begin
                return p;
            end
            found++;
        end
    end
    return -1;
endfunction

// Offsets ahead of the latest lane: the dark lane latest, leading or in the middle
function automatic int dark_profile(int kind, int lane, int skew, int pick);
    int offsets [4];
    int leader;
    leader = (lane + 1 + pick % 3) % 4;
    for (int p = 0; p < 4; p++) begin
        offsets[p] = 0;
    end
    case (kind)
        0: begin
            offsets[leader] = skew;
            for (int p = 0; p < 4; p++) begin
                if (p != lane && p != leader) begin
                    offsets[p] = test_random(skew + 1);
                end
            end
        end
        1: begin
            offsets[lane] = skew;
        end
        default: begin
            offsets[lane] = skew / 2;
            offsets[leader] = skew;
        end
    endcase
    return dark_pack(offsets[0], offsets[1], offsets[2], offsets[3]);
endfunction

// Gaps every 17 cycles on every lane, as the SerDes gearbox gives them, at a
// drawn phase for each lane. The latest lanes share one phase, so that the
// skew against them is one figure.
function automatic int dark_gap_phases(int lane, int offsets);
    int phases [4];
    int latest;
    latest = 1 + test_random(16);
    for (int p = 0; p < 4; p++) begin
        phases[p] = dark_field(offsets, p) == 0 ? latest : test_random(17);
    end
    return dark_pack(phases[0], phases[1], phases[2], phases[3]);
endfunction

function automatic int dark_width_mask(int width, int pick);
    int masks3 [4];
    int masks2 [6];
    masks3 = '{4'b0111, 4'b1011, 4'b1101, 4'b1110};
    masks2 = '{4'b0011, 4'b0101, 4'b1001, 4'b0110, 4'b1010, 4'b1100};
    case (width)
        3: return masks3[pick % 4];
        2: return masks2[pick % 6];
        default: return 4'hF;
    endcase
endfunction

// Lane beats that stop the dark lane: every beat of the last group, the epoch
// boundary (0, the AM, and 1, the AM without a data beat) and a spread over the
// other groups
function automatic void dark_beats(int width, ref int beats [$]);
    int group_beats;
    int last;
    int length;
    length = 816 / width;
    group_beats = GROUP_CHUNKS / width;
    last = 2 * GROUP_CHUNKS / width + 1;
    beats = {};
    for (int b = last; b <= length; b++) begin
        beats.push_back(b);
    end
    beats.push_back(0);
    beats.push_back(1);
    beats.push_back(2);
    beats.push_back(group_beats / 2);
    beats.push_back(group_beats);
    beats.push_back(group_beats + 1);
    beats.push_back(group_beats + 2);
    beats.push_back(group_beats + group_beats / 2);
    beats.push_back(2 * group_beats);
endfunction

function automatic void dark_full_sweep();
    int beats [$];
    int skews [8];
    int lane;
    int mask;
    int offsets;
    int pick;
    skews = '{0, 16, 32, 48, 52, 56, 60, 64};
    pick = 0;
    for (int width = 4; width >= 2; width--) begin
        /*verilator unroll_disable*/
        dark_beats(width, beats);
        for (int gaps = 0; gaps < 2; gaps++) begin
            /*verilator unroll_disable*/
            foreach (beats[i]) begin
                // kinds 0 to 7: the dark lane latest, another lane at each skew;
                // 8 and 9: the dark lane leading or in the middle; 10 and 11:
                // an inactive lane dark, or at full width a lane dark twice
                // and a lane back 60 beats ahead of the others
                for (int kind = 0; kind < 12; kind++) begin
                    /*verilator unroll_disable*/
                    mask = dark_width_mask(width, pick);
                    lane = dark_active(mask, pick % width);
                    if (kind >= 10 && width < 4) begin
                        lane = dark_active(~mask & 15, pick % (4 - width));
                    end
                    if (kind < 8) begin
                        offsets = dark_profile(0, lane, skews[kind], pick);
                    end else if (kind < 10) begin
                        offsets = dark_profile(kind - 7, lane, 64, pick);
                    end else begin
                        offsets = dark_profile(0, lane, kind == 10 ? 64 : 0, pick);
                    end
                    add_dark_case(width, mask, lane, offsets, gaps ? dark_gap_phases(lane, offsets) : -1, beats[i],
                                  (kind == 10 && width == 4) ? 2 : 1, (kind == 11 && width == 4 && !gaps) ? 60 : 0);
                    pick++;
                end
            end
        end
    end
endfunction

// The default draw: the worst points first, then a few drawn from the sweep
function automatic void dark_default_draw(int extra);
    int mask;
    int lane;
    int offsets;
    int width;
    int beats [$];
    int kind;
    int skew;
    int pick;
    int phases;
    int beat;
    add_dark_case(4, 4'hF, 1, dark_pack(0, 0, 0, 64), -1, 150);
    add_dark_case(4, 4'hF, 1, dark_pack(52, 0, 0, 0), -1, 204);
    add_dark_case(4, 4'hF, 2, dark_pack(0, 0, 0, 0), -1, 138, 2);
    add_dark_case(4, 4'hF, 1, dark_pack(0, 0, 0, 0), -1, 204, 1, 60);
    offsets = dark_pack(0, 64, 0, 20);
    add_dark_case(4, 4'hF, 0, offsets, dark_gap_phases(0, offsets), 0);
    offsets = dark_pack(64, 0, 30, 10);
    add_dark_case(4, 4'hF, 1, offsets, dark_gap_phases(1, offsets), 180);
    add_dark_case(4, 4'hF, 3, dark_pack(0, 0, 0, 64), -1, 1);
    add_dark_case(3, 4'b1011, 0, dark_pack(0, 0, 64, 0), -1, 260);
    offsets = dark_pack(0, 64, 0, 0);
    add_dark_case(2, 4'b1001, 0, offsets, dark_gap_phases(0, offsets), 400);
    // The lane ahead goes dark while the read is 64 beats behind it, in the
    // middle of a group. Its beats of the epoch go with its lock, so the read
    // stops there and that group is flagged.
    add_dark_case(3, 4'b0111, 2, dark_pack(0, 0, 64, 0), -1, 183, 1, 0, 1);
    for (int i = 0; i < extra; i++) begin
        width = 2 + test_random(3);
        mask = dark_width_mask(width, test_random(6));
        lane = dark_active(mask, test_random(width));
        pick = test_random(3);
        skew = test_random(65);
        kind = test_random(3);
        offsets = dark_profile(kind, lane, skew, pick);
        dark_beats(width, beats);
        beat = beats[test_random(beats.size())];
        phases = test_random(2) ? dark_gap_phases(lane, offsets) : -1;
        add_dark_case(width, mask, lane, offsets, phases, beat);
    end
endfunction

function automatic void dark_expect_epoch(string what, string label, int epoch, int intact);
    int slot;
    slot = epoch % EPOCH_SLOTS;
    if (epoch_intact[slot] != intact || epoch_flagged[slot] != 0) begin
        fail($sformatf("%s: epoch %0d %s: %0d groups intact, %0d flagged, %0d intact expected", what, epoch, label,
                       epoch_intact[slot], epoch_flagged[slot], intact));
    end
endfunction

task automatic dark_lane_case(int index);
    int width;
    int mask;
    int lane;
    int beat;
    int events;
    int return_ahead;
    int lowest;
    bit dark_latest;
    int offsets [4];
    int phases [4];
    int leads [4];
    int latest;
    int skew;
    int stop_epoch;
    int first_epoch;
    int case_first_epoch;
    int epoch_cycles;
    int intact_most;
    int align_wanted;
    int align_either;
    bit active;
    int latency;
    int slot;
    bit gaps;
    int errors_before;
    drop_record_t drop;
    string what;

    errors_before = error_count;
    width = dark_width[index];
    mask = dark_mask[index];
    lane = dark_lane[index];
    beat = dark_beat[index];
    events = dark_events[index];
    return_ahead = dark_return[index];
    gaps = dark_phases[index] != -1;
    active = ((mask >> lane) & 1) != 0;
    skew = 0;
    for (int p = 0; p < 4; p++) begin
        offsets[p] = dark_field(dark_offsets[index], p);
        phases[p] = gaps ? dark_field(dark_phases[index], p) : 255;
        if (offsets[p] > skew) begin
            skew = offsets[p];
        end
    end
    what = $sformatf("dark case %0d: width %0d mask %b, lane %0d dark at beat %0d%s, ahead %0d %0d %0d %0d%s",
                     index, width, mask[3:0], lane, beat,
                     events > 1 ? " twice" : (return_ahead > 0 ? $sformatf(" and back %0d beats ahead", return_ahead) : ""),
                     offsets[0], offsets[1], offsets[2], offsets[3],
                     gaps ? $sformatf(", gap phases %0d %0d %0d %0d", phases[0], phases[1], phases[2], phases[3]) : "");

    // Leads that give each lane its skew by the interface's measure. With gaps
    // the measure moves by a beat from one epoch to the next, and the planned
    // skew is its largest value.
    latest = 0;
    for (int p = 0; p < 4; p++) begin
        if (offsets[p] < offsets[latest]) begin
            latest = p;
        end
    end
    for (int p = 0; p < 4; p++) begin
        leads[p] = 70 - offsets[p];
        if (offsets[p] != 0) begin
            for (int step = 0; step < 4 && dark_measure(leads[p], phases[p], 70, phases[latest], 816 / width) != offsets[p]; step++) begin
                leads[p] += dark_measure(leads[p], phases[p], 70, phases[latest], 816 / width) - offsets[p];
            end
            if (dark_measure(leads[p], phases[p], 70, phases[latest], 816 / width) != offsets[p]) begin
                fail($sformatf("bench: %s: no lead gives lane %0d its skew", what, p));
            end
        end
    end

    lanes_off();
    lane_logical = '{0, 1, 2, 3};
    next_mask = mask;
    for (int p = 0; p < 4; p++) begin
        lane_gaps[p] = gaps;
        lane_gaps_anchored[p] = 1'b0;
        lane_gap_phase[p] = phases[p];
    end
    reset_core(core_reset_length());
    aborted_groups = 0;
    unmatched_flagged = 0;
    allow_skip = 1'b0;
    epoch_cycles = (816 / width + 1) * (gaps ? 17 : 16) / 16 + 1;
    start_lanes(leads[0], leads[1], leads[2], leads[3]);
    start_skew_peak = 0;
    start_skew_floor = 1000;
    skew_watch = 1'b1;
    wait_for_groups(delivered + 1, 3 * epoch_cycles + 400, {what, ", link up"});
    first_epoch = last_epoch_delivered;
    case_first_epoch = first_epoch;
    align_wanted = 0;
    align_either = 0;
    latency = -1;

    for (int outage = 0; outage < events; outage++) begin
        dark_latest = 1'b1;
        for (int p = 0; p < 4; p++) begin
            dark_latest = dark_latest && offsets[p] >= offsets[lane];
        end
        stop_epoch = epoch_count + 1;
        dark_event_epoch = stop_epoch;
        lane_stop_epoch[lane] = stop_epoch;
        lane_stop_beat[lane] = beat;
        lane_stop_state[lane] = LANE_DARK;
        lane_resume_epoch[lane] = stop_epoch + 2;
        lane_return_ahead[lane] = return_ahead;
        while (lane_state[lane] != LANE_DARK) begin
            @(posedge core_clk);
        end
        skew_watch = 1'b0;
        if (start_skew_peak > skew || start_skew_floor < skew - (gaps ? 1 : 0)) begin
            fail($sformatf("bench: %s: skew %0d to %0d at epoch starts, %0d planned", what, start_skew_floor,
                           start_skew_peak, skew));
        end

        watch_drop(lane, width, stop_epoch, beat, drop);

        allow_skip = 1'b1;
        while (lane_state[lane] != LANE_RUN) begin
            @(posedge core_clk);
        end
        if (return_ahead > 0) begin
            offsets[lane] += return_ahead;
            lowest = 1000;
            for (int p = 0; p < 4; p++) begin
                lowest = offsets[p] < lowest ? offsets[p] : lowest;
            end
            skew = 0;
            for (int p = 0; p < 4; p++) begin
                skew = offsets[p] - lowest > skew ? offsets[p] - lowest : skew;
            end
            return_ahead = 0;
        end
        start_skew_peak = 0;
        start_skew_floor = 1000;
        skew_watch = 1'b1;
        wait_for_group_of(stop_epoch + 4, 0, 6 * epoch_cycles, what);
        allow_skip = 1'b0;
        wait_for_group_of(stop_epoch + 4, 2, epoch_cycles + 200, what);

        // Groups before, during and after the event. The read waits for an
        // inactive dark lane too, but loses nothing of it. The epoch before
        // the event was sent in full and arrives whole, also for a lane dark
        // at its AM beat.
        for (int e = first_epoch; e < (active ? stop_epoch : stop_epoch + 5); e++) begin
            dark_expect_epoch(what, "before the event", e, 3);
        end
        if (active) begin
            slot = stop_epoch % EPOCH_SLOTS;
            intact_most = beat > 1 ? width * (beat - 1) / GROUP_CHUNKS : 0;
            if (epoch_intact[slot] > intact_most ||
                (dark_latest && epoch_intact[slot] < intact_most - (gaps ? 1 : 0))) begin
                fail($sformatf("%s: epoch %0d of the event: %0d groups intact, %0d of them sent in full", what,
                               stop_epoch, epoch_intact[slot], intact_most));
            end
            for (int e = stop_epoch + 1; e < stop_epoch + 4; e++) begin
                dark_expect_epoch(what, "without the dark lane", e, 0);
            end
        end
        dark_expect_epoch(what, "of the dark lane's third AM", stop_epoch + 4, 3);

        // The dark lane's loss and the epochs that the map leaves unread count
        // four (with the one cut at the loss), and a drop before the watchdog
        // next to a crowded buffer one more.
        align_wanted += (active ? 4 : 0) + drop.counted;
        align_either += drop.open;
        first_epoch = stop_epoch + 4;
        dark_event_epoch = -100;
    end

    skew_watch = 1'b0;
    if (start_skew_peak > skew || start_skew_floor < skew - (gaps ? 1 : 0)) begin
        fail($sformatf("bench: %s: skew %0d to %0d at epoch starts after the dark lane is back, %0d planned", what,
                       start_skew_floor, start_skew_peak, skew));
    end
    if (aborted_groups > (active ? events : 0)) begin
        fail($sformatf("%s: %0d groups flagged, at most the one open at each loss", what, aborted_groups));
    end
    if (dark_flagged[index] >= 0 && aborted_groups != dark_flagged[index]) begin
        fail($sformatf("%s: %0d groups flagged, %0d expected", what, aborted_groups, dark_flagged[index]));
    end
    take_snapshot(what);
    check_status_up(mask, what);
    expect_counter(SNAP_LOCK_LOSSES, events, "LOCK_LOSSES", {what, " (the dark lane alone)"});
    expect_counter(SNAP_MAP_ERRORS, 0, "MAP_ERRORS", what);
    if (snap[SNAP_ALIGN_ERRORS] < align_wanted || snap[SNAP_ALIGN_ERRORS] > align_wanted + align_either) begin
        fail($sformatf("%s: ALIGN_ERRORS %0d, %0d to %0d expected (drop due %0d cycles after the last beat, fullest buffer %0d)",
                       what, snap[SNAP_ALIGN_ERRORS], align_wanted, align_wanted + align_either, drop.drop, drop.fullest));
    end

    // latency of the intact full-width groups around the events, and of the
    // groups after the last one
    for (int s = epoch_first_group[case_first_epoch % EPOCH_SLOTS]; s < group_count; s++) begin
        slot = s % GROUP_SLOTS;
        if (group_serial[slot] != s || !group_delivered[slot] || group_aborted[slot]) begin
            continue;
        end
        if (width == 4 && (group_latency[slot] > LATENCY_LIMIT || (!gaps && group_latency[slot] != LATENCY_STEADY))) begin
            fail($sformatf("%s: group %0d (epoch %0d index %0d) latency %0d cycles%s", what, s, group_epoch[slot],
                           group_index[slot], group_latency[slot], gaps ? string'("") : string'(" with valid in every cycle")));
        end
        if (group_epoch[slot] >= stop_epoch + 4 && group_latency[slot] > latency) begin
            latency = group_latency[slot];
        end
    end
    if (latency > dark_latency_most[gaps][width]) begin
        dark_latency_most[gaps][width] = latency;
    end
    if (width == 4 && !gaps && latency < dark_latency_least) begin
        dark_latency_least = latency;
    end
    note($sformatf("%s: ALIGN_ERRORS %0d, LOCK_LOSSES %0d, %0d flagged, drop due %0d cycles after the last beat with the fullest buffer %0d, latency after %0d, %0d errors",
                   what, snap[SNAP_ALIGN_ERRORS], snap[SNAP_LOCK_LOSSES], aborted_groups, drop.drop, drop.fullest, latency,
                   error_count - errors_before));
    dark_cases_run++;
endtask

task automatic dark_cases_part(int shard, int shards, int only);
    bit saved_any;
    saved_any = abort_any;
    abort_any = 1'b1;
    foreach (dark_width[i]) begin
        if ((only < 0 && i % shards == shard) || i == only) begin
            dark_lane_case(i);
        end
    end
    lanes_off();
    lane_gaps = '{0, 0, 0, 0};
    abort_any = saved_any;
    allow_skip = 1'b0;
    note($sformatf("dark lane: %0d cases; latency of the groups after the event at four lanes %0d to %0d cycles, %0d with gaps; at three lanes up to %0d and %0d; at two up to %0d and %0d",
                   dark_cases_run, dark_latency_least, dark_latency_most[0][4], dark_latency_most[1][4],
                   dark_latency_most[0][3], dark_latency_most[1][3], dark_latency_most[0][2], dark_latency_most[1][2]));
endtask

// One lane dark at a time, over widths, skews, gaps and the beat of the epoch.
// +dark_full runs the whole sweep, +dark_shard=N of +dark_shards=K every Kth
// case, and +dark_case=I one case.
task automatic run_dark_lane();
    int shard;
    int shards;
    int only;
    power_on(40, 8);
    if ($test$plusargs("dark_full")) begin
        dark_full_sweep();
    end else begin
        dark_default_draw(1);
    end
    shard = 0;
    shards = 1;
    only = -1;
    void'($value$plusargs("dark_shard=%d", shard));
    void'($value$plusargs("dark_shards=%d", shards));
    void'($value$plusargs("dark_case=%d", only));
    note($sformatf("dark lane: %0d cases in the list", dark_width.size()));
    run_dark_cases(shard, shards, only);
endtask

// Skew rule sweep
// The skew rule allows a lead of 64 beats in every cycle, with at least 16
// valid beats in any 17 cycles on every lane, so every such pattern must pass
// with no lock loss, no alignment error and every group intact. Each case puts
// the lead at exactly 64 at one of the points where a buffer has the least
// room, and the bench measures the lead in every cycle: a case above 64 is a
// bench error.
localparam int RULE_STEADY = 0;
localparam int RULE_PERIODIC = 1;
localparam int RULE_MARKER = 2;
localparam int RULE_DECISION = 3;

int rule_width [$];
int rule_mask [$];
int rule_kind [$];
int rule_leader [$];
int rule_arrangement [$];
int rule_count [$];
int rule_where [$];
int rule_extra [$];
int rule_draw [$];
int rule_cases_run = 0;
int rule_latency_most [2] = '{-1, -1};

function automatic void add_rule_case(int width, int mask, int kind, int leader, int arrangement, int count, int where,
                                      int extra);
    rule_width.push_back(width);
    rule_mask.push_back(mask);
    rule_kind.push_back(kind);
    rule_leader.push_back(leader);
    rule_arrangement.push_back(arrangement);
    rule_count.push_back(count);
    rule_where.push_back(where);
    rule_extra.push_back(extra);
    rule_draw.push_back(test_random(1 << 30));
endfunction

function automatic string rule_kind_name(int kind);
    case (kind)
        RULE_STEADY: return "no gaps";
        RULE_PERIODIC: return "periodic gaps";
        RULE_MARKER: return "gaps bunched at the leader's AM";
        default: return "gaps bunched at the latest lane's AM";
    endcase
endfunction

function automatic void rule_gaps_clear();
    for (int p = 0; p < 4; p++) begin
        lane_gaps[p] = 1'b0;
        lane_gaps_anchored[p] = 1'b0;
        lane_gap_beats[p] = 1'b0;
        for (int b = 0; b < GAP_BEATS; b++) begin
            lane_gap_at[p][b] = 1'b0;
        end
    end
endfunction

// A bunch of gaps 17 cycles apart, the last one before the given beat
function automatic void rule_bunch_before(int p, int beat, int count, int length);
    lane_gap_beats[p] = 1'b1;
    for (int j = 0; j < count; j++) begin
        lane_gap_at[p][((beat - 16 * j) % (length + 1) + length + 1) % (length + 1)] = 1'b1;
    end
endfunction

function automatic void rule_bunch_from(int p, int beat, int count, int length);
    lane_gap_beats[p] = 1'b1;
    for (int j = 0; j < count; j++) begin
        lane_gap_at[p][(beat + 16 * j) % (length + 1)] = 1'b1;
    end
endfunction

// Lanes driven as drive_lanes drives them, from their start, with the lead
// taken in every cycle. Returns 0 when a lane breaks the gearbox rule.
function automatic bit lead_plan(int length, int leads [4], int cycles, ref lead_record_t record);
    longint place [4];
    int filler [4];
    int beat [4];
    longint done [4];
    bit [16:0] window [4];
    bit running [4];
    bit gap [4];
    bit marker [4];
    bit legal;

    legal = 1'b1;
    lead_clear(record);
    for (int p = 0; p < 4; p++) begin
        place[p] = 0;
        filler[p] = leads[p];
        beat[p] = 0;
        done[p] = -1;
        window[p] = '1;
        running[p] = 1'b1;
    end
    for (int c = 0; c < cycles; c++) begin
        for (int p = 0; p < 4; p++) begin
            gap[p] = lane_gaps[p] && ((c + lane_gap_phase[p]) % 17 == 0);
            if (!gap[p] && lane_gap_beats[p] && filler[p] == 0 && lane_gap_at[p][beat[p]] && done[p] != place[p]) begin
                gap[p] = 1'b1;
                done[p] = place[p];
            end
            marker[p] = 1'b0;
            if (!gap[p]) begin
                if (filler[p] > 0) begin
                    filler[p]--;
                end else begin
                    marker[p] = beat[p] == 0;
                    place[p]++;
                    beat[p] = beat[p] == length ? 0 : beat[p] + 1;
                end
            end
            window[p] = {window[p][15:0], !gap[p]};
            if (c >= 16 && $countones(window[p]) < 16) begin
                legal = 1'b0;
            end
            gap[p] = gap[p] && filler[p] == 0;
        end
        lead_update(record, place, running, gap, marker);
    end
    return legal;
endfunction

// Gaps and starting leads of a case, the leader's lead made exactly 64
function automatic void rule_setup(int index, output int leads [4], output string what);
    int width;
    int length;
    int kind;
    int leader;
    int arrangement;
    int count;
    int where;
    int extra;
    int nominal;
    int partner;
    int between;
    int phase;
    int cycles;
    int target;
    int excess;
    bit legal;
    bit inline_leader [4];
    lead_record_t record;

    width = rule_width[index];
    length = 816 / width;
    kind = rule_kind[index];
    leader = rule_leader[index];
    arrangement = rule_arrangement[index];
    count = rule_count[index];
    where = rule_where[index];
    extra = rule_extra[index];
    partner = (leader + 1) % 4;
    rule_gaps_clear();

    // One other lane in line with the leader, or one in between. Every lane
    // has as many gaps in an epoch as the others, or it would drift, so a lane
    // in between takes the latest lanes' gaps in its own epoch.
    for (int p = 0; p < 4; p++) begin
        inline_leader[p] = p == leader || (arrangement == 1 && p == partner);
    end
    between = arrangement == 2 ? partner : -1;
    case (kind)
        RULE_STEADY: nominal = SKEW_RULE;
        RULE_PERIODIC: nominal = SKEW_RULE - 1;
        default: nominal = SKEW_RULE - count;
    endcase
    for (int p = 0; p < 4; p++) begin
        leads[p] = inline_leader[p] ? 70 - nominal : 70;
    end
    if (between >= 0) begin
        leads[between] = 70 - rule_draw[index] % (nominal - (kind == RULE_PERIODIC ? 1 : 0));
    end

    case (kind)
        RULE_PERIODIC: begin
            phase = (rule_draw[index] >> 8) % 17;
            for (int p = 0; p < 4; p++) begin
                lane_gaps[p] = 1'b1;
                lane_gap_phase[p] = inline_leader[p] ? phase : (phase + where) % 17;
            end
            if (between >= 0) begin
                lane_gap_phase[between] = (rule_draw[index] >> 16) % 17;
            end
        end
        RULE_MARKER: begin
            for (int p = 0; p < 4; p++) begin
                if (inline_leader[p]) begin
                    rule_bunch_from(p, 1 + extra, count, length);
                end else begin
                    rule_bunch_before(p, length + 2 - SKEW_RULE - where, count, length);
                end
            end
        end
        RULE_DECISION: begin
            for (int p = 0; p < 4; p++) begin
                if (inline_leader[p]) begin
                    rule_bunch_from(p, SKEW_RULE + where + 4 + extra, count, length);
                end else begin
                    rule_bunch_before(p, where, count, length);
                end
            end
        end
        default: ;
    endcase

    // the leader's largest lead over the latest lane is made exactly 64
    cycles = (length + 1) * 9;
    target = SKEW_RULE;
    for (int step = 0; step < 4; step++) begin
        legal = lead_plan(length, leads, cycles, record);
        excess = record.lane_peak[leader] - target;
        if (excess == 0) begin
            break;
        end
        for (int p = 0; p < 4; p++) begin
            if (inline_leader[p]) begin
                leads[p] += excess;
            end
        end
    end
    legal = lead_plan(length, leads, cycles, record);

    what = $sformatf("rule case %0d: width %0d mask %b, %s, lane %0d ahead%s", index, width, rule_mask[index][3:0],
                     rule_kind_name(kind), leader,
                     arrangement == 1 ? $sformatf(" with lane %0d", partner) :
                     (arrangement == 2 ? $sformatf(", lane %0d between", partner) : ""));
    case (kind)
        RULE_PERIODIC: what = {what, $sformatf(", latest lanes' gaps %0d cycles after the leader's phase", where)};
        RULE_MARKER: what = {what, $sformatf(", %0d gaps, the last %0d beats before its AM, its own from beat %0d",
                                                          count, where, 1 + extra)};
        RULE_DECISION: what = {what, $sformatf(", %0d gaps, the last before beat %0d of the latest lane, the leader's from beat %0d",
                                               count, where, SKEW_RULE + where + 4 + extra)};
        default: ;
    endcase
    if (!legal) begin
        fail($sformatf("bench: %s: a lane has fewer than 16 valid beats in 17 cycles", what));
    end
    if (record.peak != target) begin
        fail($sformatf("bench: %s: planned lead %0d, %0d wanted", what, record.peak, target));
    end
endfunction

function automatic int rule_point(int kind, lead_record_t record);
    case (kind)
        RULE_MARKER: return record.at_marker;
        RULE_DECISION: return record.at_decision;
        RULE_PERIODIC: return record.at_gap;
        default: return record.peak;
    endcase
endfunction

task automatic rule_case(int index);
    int leads [4];
    int width;
    int kind;
    int length;
    int epoch_cycles;
    int skipped_before;
    int errors_before;
    int latency;
    int first_serial;
    int slot;
    bit gaps;
    string what;

    width = rule_width[index];
    kind = rule_kind[index];
    length = 816 / width;
    errors_before = error_count;
    rule_setup(index, leads, what);
    gaps = kind != RULE_STEADY;

    lanes_off();
    lane_logical = '{0, 1, 2, 3};
    next_mask = rule_mask[index];
    reset_core(core_reset_length());
    aborted_groups = 0;
    allow_skip = 1'b0;
    latency_check = 1'b1;
    skipped_before = skipped_groups;
    epoch_cycles = (length + 1) * 17 / 16 + 1;
    start_lanes(leads[0], leads[1], leads[2], leads[3]);
    lead_watch = 1'b1;
    wait_for_groups(delivered + 1, 4 * epoch_cycles + 400, {what, ", link up"});
    first_serial = expect_serial - 1;
    wait_for_groups(delivered + 9, 4 * epoch_cycles + 400, what);
    lead_watch = 1'b0;
    take_snapshot(what);

    if (lead_seen.peak > SKEW_RULE) begin
        fail($sformatf("bench: %s: lead %0d beats, above the skew rule", what, lead_seen.peak));
    end
    if (rule_point(kind, lead_seen) != SKEW_RULE) begin
        fail($sformatf("bench: %s: lead %0d at its point, %0d planned", what, rule_point(kind, lead_seen), SKEW_RULE));
    end
    check_status_up(rule_mask[index], what);
    expect_counter(SNAP_LOCK_LOSSES, 0, "LOCK_LOSSES", what);
    expect_counter(SNAP_ALIGN_ERRORS, 0, "ALIGN_ERRORS", what);
    expect_counter(SNAP_MAP_ERRORS, 0, "MAP_ERRORS", what);
    if (skipped_groups != skipped_before || aborted_groups != 0) begin
        fail($sformatf("%s: %0d groups lost, %0d flagged", what, skipped_groups - skipped_before, aborted_groups));
    end

    latency = -1;
    for (int s = first_serial; s < expect_serial; s++) begin
        slot = s % GROUP_SLOTS;
        if (s >= 0 && group_serial[slot] == s && group_delivered[slot] && group_width[slot] == 4 &&
            group_latency[slot] > latency) begin
            latency = group_latency[slot];
        end
    end
    if (latency > rule_latency_most[gaps]) begin
        rule_latency_most[gaps] = latency;
    end
    note($sformatf("%s: lead %0d at most, %0d at the leader's AM, %0d in the map decision, %0d at gaps; latency %0d; %0d errors",
                   what, lead_seen.peak, lead_seen.at_marker, lead_seen.at_decision, lead_seen.at_gap, latency,
                   error_count - errors_before));
    rule_cases_run++;
endtask

function automatic void rule_full_sweep();
    int pick;
    int counts [3];
    counts = '{1, 3, 6};
    pick = 0;
    for (int width = 4; width >= 2; width--) begin
        /*verilator unroll_disable*/
        for (int leader = 0; leader < 4; leader++) begin
            /*verilator unroll_disable*/
            add_rule_case(width, dark_width_mask(width, pick), RULE_STEADY, leader, pick % 3, 0, 0, 0);
            pick++;
        end
        for (int phase = 0; phase < 17; phase++) begin
            /*verilator unroll_disable*/
            for (int arrangement = 0; arrangement < 3; arrangement++) begin
                /*verilator unroll_disable*/
                add_rule_case(width, dark_width_mask(width, pick), RULE_PERIODIC, pick % 4, arrangement, 1, phase, 0);
                pick++;
            end
        end
        foreach (counts[i]) begin
            for (int distance = 1; distance <= 9; distance++) begin
                /*verilator unroll_disable*/
                for (int extra = 0; extra <= 8; extra += 8) begin
                    /*verilator unroll_disable*/
                    add_rule_case(width, dark_width_mask(width, pick), RULE_MARKER, pick % 4, pick % 3, counts[i], distance,
                                  extra);
                    pick++;
                end
            end
            for (int where = -2; where <= 3; where++) begin
                /*verilator unroll_disable*/
                for (int extra = 0; extra <= 8; extra += 8) begin
                    /*verilator unroll_disable*/
                    add_rule_case(width, dark_width_mask(width, pick), RULE_DECISION, pick % 4, pick % 3, counts[i], where,
                                  extra);
                    pick++;
                end
            end
        end
    end
endfunction

// The F2 patterns of the gaps at lane 1's AM, outside the rule: lane 1 64
// beats ahead at the epoch starts without gaps, the last gap of the other
// lanes 1 to 9 beats before its AM. Only the lead and the counters are
// reported, so the checker's messages are not counted.
task automatic rule_outside_patterns();
    int errors_before;
    bit saved_any;
    saved_any = abort_any;
    for (int step = -9; step <= -1; step++) begin
        errors_before = error_count;
        abort_any = 1'b1;
        allow_skip = 1'b1;
        gaps_at_marker_start(6);
        gaps_before_marker(step);
        wait_for_groups(delivered + 3, 3 * 300, "after the F2 gaps");
        lead_watch = 1'b0;
        take_snapshot("F2 gaps");
        note($sformatf("F2 gaps, the last %0d beats before lane 1's AM: lead %0d beats at most, %0d at its AM; LOCK_LOSSES %0d, ALIGN_ERRORS %0d (%0d checker messages not counted)",
                       -step, lead_seen.peak, lead_seen.at_marker, snap[SNAP_LOCK_LOSSES], snap[SNAP_ALIGN_ERRORS],
                       error_count - errors_before));
        error_count = errors_before;
    end
    abort_any = saved_any;
    allow_skip = 1'b0;
    latency_check = 1'b1;
    lanes_off();
endtask

// The default draw: a case at each point, then a few drawn from the sweep
function automatic void rule_default_draw(int extra);
    int width;
    int kind;
    int mask;
    int leader;
    int arrangement;
    int count;
    int where;
    int extra_beats;
    add_rule_case(4, 4'hF, RULE_STEADY, 3, 0, 0, 0, 0);
    add_rule_case(4, 4'hF, RULE_PERIODIC, 0, 0, 1, 8, 0);
    add_rule_case(3, 4'b1011, RULE_PERIODIC, 2, 2, 1, 1, 0);
    add_rule_case(4, 4'hF, RULE_MARKER, 1, 0, 3, 3, 8);
    add_rule_case(2, 4'b0110, RULE_MARKER, 2, 1, 6, 1, 0);
    add_rule_case(4, 4'hF, RULE_DECISION, 0, 0, 3, 1, 8);
    add_rule_case(3, 4'b1101, RULE_DECISION, 3, 2, 1, 0, 0);
    for (int i = 0; i < extra; i++) begin
        width = 2 + test_random(3);
        kind = 1 + test_random(3);
        extra_beats = 8 * test_random(2);
        where = kind == RULE_PERIODIC ? test_random(17) : (kind == RULE_MARKER ? 1 + test_random(9) : test_random(6) - 2);
        count = kind == RULE_PERIODIC ? 1 : 1 + test_random(6);
        arrangement = test_random(3);
        leader = test_random(4);
        mask = dark_width_mask(width, test_random(6));
        add_rule_case(width, mask, kind, leader, arrangement, count, where, extra_beats);
    end
endfunction

task automatic rule_cases_part(int shard, int shards, int only);
    bit saved_any;
    saved_any = abort_any;
    abort_any = 1'b0;
    foreach (rule_width[i]) begin
        if ((only < 0 && i % shards == shard) || i == only) begin
            rule_case(i);
        end
    end
    lanes_off();
    rule_gaps_clear();
    abort_any = saved_any;
    allow_skip = 1'b0;
    latency_check = 1'b1;
    note($sformatf("skew rule: %0d cases; full-width latency up to %0d cycles without gaps, %0d with them",
                   rule_cases_run, rule_latency_most[0], rule_latency_most[1]));
endtask

// +rule_full runs the whole sweep, +rule_f2 measures the F2 patterns,
// +rule_shard=N of +rule_shards=K every Kth case and +rule_case=I one case
task automatic run_skew_rule();
    int shard;
    int shards;
    int only;
    power_on(40, 8);
    if ($test$plusargs("rule_f2")) begin
        rule_outside_patterns();
        return;
    end
    if ($test$plusargs("rule_full")) begin
        rule_full_sweep();
    end else begin
        rule_default_draw(2);
    end
    shard = 0;
    shards = 1;
    only = -1;
    void'($value$plusargs("rule_shard=%d", shard));
    void'($value$plusargs("rule_shards=%d", shards));
    void'($value$plusargs("rule_case=%d", only));
    note($sformatf("skew rule: %0d cases in the list", rule_width.size()));
    run_rule_cases(shard, shards, only);
endtask

// Dark lane retired by the next mask
// A lane goes dark late in an epoch, and the far end leaves it out of the
// next epoch's mask, so that epoch is read at one lane less once the lane is
// dropped. The lane comes back from the AM after that epoch's, in line or 60
// beats ahead of the latest other lane, and the far end puts it back into the
// mask at its third AM, where it locks, or some epochs after it. Another lane
// runs 60 to 64 beats ahead while the dark lane is the latest, ahead or in the
// middle. No other lane may lose its lock, and every full-width group after
// the return must leave within the latency limit.
int retired_width [$];
int retired_mask [$];
int retired_lane [$];
int retired_offsets [$];
int retired_phases [$];
int retired_beat [$];
int retired_next [$];
int retired_ahead [$];
int retired_span [$];
int retired_cases_run = 0;
int retired_latency_most [2] = '{-1, -1};
int retired_latency_least [2] = '{1000, 1000};
localparam int RETURN_AHEAD = 60;

// next: 1 when the epoch after the one the lane goes dark in retires it, 0
// when the epoch of its AM already does (beats 0 and 1); span: epochs whose
// masks leave the lane out
function automatic void add_retired_case(int width, int mask, int lane, int offsets, int phases, int beat, int next,
                                         int ahead, int span = 3);
    retired_width.push_back(width);
    retired_mask.push_back(mask);
    retired_lane.push_back(lane);
    retired_offsets.push_back(offsets);
    retired_phases.push_back(phases);
    retired_beat.push_back(beat);
    retired_next.push_back(next);
    retired_ahead.push_back(ahead);
    retired_span.push_back(span);
endfunction

// Offsets ahead of the latest lane: the dark lane latest (0), ahead of every
// lane (1) or in the middle (2), another lane 60 to 64 ahead, and a latest
// lane at 0 whichever the dark lane's place
function automatic int retired_profile(int kind, int lane, int skew, int pick);
    int offsets [4];
    int leader;
    int latest;
    leader = (lane + 1 + pick % 3) % 4;
    latest = (leader + 1) % 4 == lane ? (leader + 2) % 4 : (leader + 1) % 4;
    for (int p = 0; p < 4; p++) begin
        offsets[p] = test_random(skew + 1);
    end
    offsets[leader] = skew;
    case (kind)
        0: offsets[lane] = 0;
        1: begin
            offsets[lane] = SKEW_RULE;
            offsets[latest] = 0;
        end
        default: begin
            offsets[lane] = 16 + test_random(33);
            offsets[latest] = 0;
        end
    endcase
    return dark_pack(offsets[0], offsets[1], offsets[2], offsets[3]);
endfunction

// Logical beats complete in an epoch once the read has taken the given
// beat of every lane, and the groups among them
function automatic int retired_logical_at(int width, int beat);
    return width * beat / 4;
endfunction

function automatic int retired_groups_at(int width, int beat);
    return retired_logical_at(width, beat) / (GROUP_CHUNKS / 4);
endfunction

task automatic retired_case(int index);
    int width;
    int length;
    int mask;
    int lane;
    int beat;
    int next;
    int offsets [4];
    int phases [4];
    int leads [4];
    int skew;
    int lowest_other;
    int ahead;
    int span;
    int stop_epoch;
    int retire_epoch;
    int back_epoch;
    int first_epoch;
    int epoch_cycles;
    int narrow_cycles;
    int slot;
    int intact_most;
    int flagged_low;
    int flagged_high;
    int align_wanted;
    int align_either;
    drop_record_t drop;
    string back_lead;
    int latency;
    int latency_least;
    int errors_before;
    int excess;
    int read_low;
    int read_high;
    bit gaps;
    bit dark_latest;
    bit legal;
    lead_record_t record;
    string what;

    errors_before = error_count;
    width = retired_width[index];
    length = 816 / width;
    mask = retired_mask[index];
    lane = retired_lane[index];
    beat = retired_beat[index];
    next = retired_next[index];
    span = retired_span[index];
    gaps = retired_phases[index] != -1;
    skew = 0;
    for (int p = 0; p < 4; p++) begin
        offsets[p] = dark_field(retired_offsets[index], p);
        phases[p] = gaps ? dark_field(retired_phases[index], p) : 0;
        skew = offsets[p] > skew ? offsets[p] : skew;
    end
    lowest_other = 1000;
    dark_latest = 1'b1;
    for (int p = 0; p < 4; p++) begin
        if (p != lane) begin
            lowest_other = offsets[p] < lowest_other ? offsets[p] : lowest_other;
            dark_latest = dark_latest && offsets[p] >= offsets[lane];
        end
    end
    what = $sformatf("retired case %0d: width %0d mask %b, lane %0d dark at beat %0d, retired %s%s, back %s, ahead %0d %0d %0d %0d%s",
                     index, width, mask[3:0], lane, beat, next ? string'("by the next mask") : string'("by the mask of its AM"),
                     span != 3 ? $sformatf(" for %0d epochs", span) : "",
                     retired_ahead[index] ? $sformatf("%0d beats ahead", RETURN_AHEAD) : "in line",
                     offsets[0], offsets[1], offsets[2], offsets[3],
                     gaps ? $sformatf(", gap phases %0d %0d %0d %0d", phases[0], phases[1], phases[2], phases[3]) : "");

    // Leads that give each lane its offset as its largest lead over the latest lane
    lanes_off();
    rule_gaps_clear();
    for (int p = 0; p < 4; p++) begin
        lane_gaps[p] = gaps;
        lane_gap_phase[p] = phases[p];
        leads[p] = 70 - offsets[p];
    end
    for (int step = 0; step < 4; step++) begin
        legal = lead_plan(length, leads, 6 * (length + 1), record);
        excess = 0;
        for (int p = 0; p < 4; p++) begin
            excess += record.lane_peak[p] > offsets[p] ? record.lane_peak[p] - offsets[p] : offsets[p] - record.lane_peak[p];
            leads[p] += record.lane_peak[p] - offsets[p];
        end
        if (excess == 0) begin
            break;
        end
    end
    legal = lead_plan(length, leads, 6 * (length + 1), record);
    if (!legal || record.peak != skew) begin
        fail($sformatf("bench: %s: planned lead %0d, %0d wanted", what, record.peak, skew));
    end

    lane_logical = '{0, 1, 2, 3};
    next_mask = mask;
    reset_core(core_reset_length());
    aborted_groups = 0;
    unmatched_flagged = 0;
    allow_skip = 1'b0;
    latency_check = 1'b0;
    epoch_cycles = (length + 1) * 17 / 16 + 1;
    narrow_cycles = (816 / (width - 1) + 1) * 17 / 16 + 1;
    start_lanes(leads[0], leads[1], leads[2], leads[3]);
    lead_watch = 1'b1;
    wait_for_groups(delivered + 1, 4 * epoch_cycles + 400, {what, ", link up"});
    first_epoch = last_epoch_delivered;

    // dark at the beat, retired by the far end, back from the AM after the
    // retiring epoch's and in the mask again span epochs after the retire
    // (with a span of 3 at its third AM)
    stop_epoch = epoch_count + 1;
    retire_epoch = stop_epoch + next;
    back_epoch = retire_epoch + span;
    mask_from(retire_epoch, mask & ~(1 << lane));
    mask_from(back_epoch, mask);
    lane_stop_epoch[lane] = stop_epoch;
    lane_stop_beat[lane] = beat;
    lane_stop_state[lane] = LANE_DARK;
    lane_resume_epoch[lane] = retire_epoch + 1;
    if (retired_ahead[index]) begin
        ahead = RETURN_AHEAD + lowest_other - offsets[lane];
        if (ahead > 0) begin
            lane_return_ahead[lane] = ahead;
        end else begin
            lane_return_behind[lane] = -ahead;
        end
    end
    while (lane_state[lane] != LANE_DARK) begin
        @(posedge core_clk);
    end

    watch_drop(lane, width, stop_epoch, beat, drop);
    allow_skip = 1'b1;
    while (lane_state[lane] != LANE_RUN) begin
        @(posedge core_clk);
    end

    // lead of the returning lane at its first AM
    back_lead = $sformatf("back at cycle %0d leading", cycle);
    for (int p = 0; p < 4; p++) begin
        if (p != lane) begin
            back_lead = {back_lead, $sformatf(" lane %0d by %0d", p, int'(lane_place[lane] - lane_place[p]))};
        end
    end
    wait_for_group_of(back_epoch, 0, 4 * epoch_cycles + 400 + (span - 3) * narrow_cycles, what);
    allow_skip = 1'b0;
    wait_for_group_of(back_epoch + 1, 2, 2 * epoch_cycles + 300, what);
    lead_watch = 1'b0;
    if (lead_seen.peak > SKEW_RULE) begin
        fail($sformatf("bench: %s: lead %0d beats, above the skew rule", what, lead_seen.peak));
    end

    // Epochs before the event are intact, the last of them also for a lane
    // dark at its AM beat. The epoch of the loss keeps the groups that the
    // read finished, and the next ones are read without the lane until it is
    // back.
    for (int e = first_epoch; e < stop_epoch; e++) begin
        dark_expect_epoch(what, "before the event", e, 3);
    end
    if (beat > 1) begin
        slot = stop_epoch % EPOCH_SLOTS;
        intact_most = retired_groups_at(width, beat - 1);
        if (epoch_intact[slot] > intact_most || (dark_latest && epoch_intact[slot] < intact_most - (gaps ? 1 : 0))) begin
            fail($sformatf("%s: epoch %0d of the event: %0d groups intact, %0d of them sent in full", what,
                           stop_epoch, epoch_intact[slot], intact_most));
        end
    end else if (next) begin
        dark_expect_epoch(what, "with the dark lane in its mask", stop_epoch, 0);
    end
    for (int e = retire_epoch; e < back_epoch; e++) begin
        dark_expect_epoch(what, "without the dark lane", e, 3);
    end
    dark_expect_epoch(what, "with the lane back", back_epoch, 3);
    dark_expect_epoch(what, "after the lane is back", back_epoch + 1, 3);

    // The open group is flagged. When the dark lane is the latest, the read
    // has taken its last beat, so a group is open unless the logical beats
    // complete with it end one.
    // A lane ahead is dropped by the watchdog while the read is still behind
    // it by its lead less the watchdog's 16 cycles, give or take the
    // pipeline, which the interface leaves open, so a group boundary in that
    // span allows either count.
    flagged_low = 0;
    flagged_high = 0;
    if (beat > 1) begin
        read_low = beat - 1;
        read_high = beat - 1;
        if (!dark_latest) begin
            read_low = beat - 1 - (offsets[lane] - lowest_other) + 16 - 8;
            read_high = beat - 1 - (offsets[lane] - lowest_other) + 16 + 8;
            read_low = read_low < 0 ? 0 : (read_low > beat - 1 ? beat - 1 : read_low);
            read_high = read_high > beat - 1 ? beat - 1 : read_high;
        end
        flagged_high++;
        if (retired_logical_at(width, read_low) % (GROUP_CHUNKS / 4) != 0 &&
            retired_groups_at(width, read_low) == retired_groups_at(width, read_high)) begin
            flagged_low++;
        end
    end
    if (aborted_groups < flagged_low || aborted_groups > flagged_high) begin
        fail($sformatf("%s: %0d groups flagged, %0d to %0d expected", what, aborted_groups, flagged_low, flagged_high));
    end

    // The loss counts once when it cuts a read epoch or leaves the epoch of
    // its AM unread, and once more for a drop before the watchdog next to a
    // crowded buffer.
    align_wanted = ((beat > 1 || next) ? 1 : 0) + drop.counted;
    align_either = drop.open;
    take_snapshot(what);
    check_status_up(mask, what);
    expect_counter(SNAP_LOCK_LOSSES, 1, "LOCK_LOSSES", {what, " (the dark lane alone)"});
    expect_counter(SNAP_MAP_ERRORS, 0, "MAP_ERRORS", what);
    if (snap[SNAP_ALIGN_ERRORS] < align_wanted || snap[SNAP_ALIGN_ERRORS] > align_wanted + align_either) begin
        fail($sformatf("%s: ALIGN_ERRORS %0d, %0d to %0d expected (drop due %0d cycles after the last beat, fullest buffer %0d)",
                       what, snap[SNAP_ALIGN_ERRORS], align_wanted, align_wanted + align_either, drop.drop, drop.fullest));
    end

    // every full-width group within the limit, and the range after the return
    latency = -1;
    latency_least = 1000;
    for (int s = epoch_first_group[first_epoch % EPOCH_SLOTS]; s < group_count; s++) begin
        slot = s % GROUP_SLOTS;
        if (group_serial[slot] != s || !group_delivered[slot] || group_aborted[slot] || group_width[slot] != 4) begin
            continue;
        end
        if (group_latency[slot] > LATENCY_LIMIT) begin
            fail($sformatf("%s: group %0d (epoch %0d index %0d) latency %0d cycles, limit %0d", what, s,
                           group_epoch[slot], group_index[slot], group_latency[slot], LATENCY_LIMIT));
        end
        if (group_epoch[slot] >= back_epoch) begin
            latency = group_latency[slot] > latency ? group_latency[slot] : latency;
            latency_least = group_latency[slot] < latency_least ? group_latency[slot] : latency_least;
        end
    end
    if (width == 4) begin
        retired_latency_most[gaps] = latency > retired_latency_most[gaps] ? latency : retired_latency_most[gaps];
        retired_latency_least[gaps] = latency_least < retired_latency_least[gaps] ? latency_least :
                                      retired_latency_least[gaps];
    end
    note($sformatf("%s: ALIGN_ERRORS %0d, LOCK_LOSSES %0d, %0d flagged, drop due %0d cycles after the last beat with the fullest buffer %0d, lead %0d at most, %s, latency after the return %s, %0d errors",
                   what, snap[SNAP_ALIGN_ERRORS], snap[SNAP_LOCK_LOSSES], aborted_groups, drop.drop, drop.fullest, lead_seen.peak,
                   back_lead,
                   latency < 0 ? "none" : $sformatf("%0d to %0d", latency_least, latency), error_count - errors_before));
    latency_check = 1'b1;
    retired_cases_run++;
endtask

function automatic void retired_full_sweep();
    int beats [$];
    int mask;
    int lane;
    int offsets;
    int pick;
    int skew;
    int spread [4];
    int gap_phase [4];
    pick = 0;
    for (int width = 4; width >= 3; width--) begin
        /*verilator unroll_disable*/
        beats = {};
        for (int b = 2 * GROUP_CHUNKS / width + 1; b <= 816 / width; b++) begin
            /*verilator unroll_disable*/
            beats.push_back(b);
        end
        beats.push_back(0);
        beats.push_back(1);
        for (int gaps = 0; gaps < 2; gaps++) begin
            /*verilator unroll_disable*/
            foreach (beats[i]) begin
                for (int kind = 0; kind < 3; kind++) begin
                    /*verilator unroll_disable*/
                    for (int ahead = 0; ahead < 2; ahead++) begin
                        /*verilator unroll_disable*/
                        mask = dark_width_mask(width, pick);
                        lane = dark_active(mask, pick % width);
                        skew = 60 + pick % 5;
                        offsets = retired_profile(kind, lane, skew, pick);
                        add_retired_case(width, mask, lane, offsets, gaps ? dark_gap_phases(lane, offsets) : -1, beats[i], 1,
                                         ahead);
                        if (beats[i] <= 1) begin
                            add_retired_case(width, mask, lane, offsets, gaps ? dark_gap_phases(lane, offsets) : -1,
                                             beats[i], 0, ahead);
                        end
                        pick++;
                    end
                end
            end
        end

        // The map of the epoch after the loss is completed by the watchdog's
        // drop of the dark lane within a few cycles of the AM of the latest
        // lane, 8 to 20 beats behind it
        for (int beat = 0; beat < 2; beat++) begin
            /*verilator unroll_disable*/
            for (int next = 0; next < 2; next++) begin
                /*verilator unroll_disable*/
                for (int near = 8; near <= 20; near++) begin
                    /*verilator unroll_disable*/
                    mask = dark_width_mask(width, pick);
                    lane = dark_active(mask, pick % width);
                    for (int p = 0; p < 4; p++) begin
                        spread[p] = p == lane ? near : (p == (lane + 1) % 4 ? 60 + pick % 5 : 0);
                    end
                    add_retired_case(width, mask, lane, dark_pack(spread[0], spread[1], spread[2], spread[3]),
                                     -1, beat, next, 0);
                    pick++;
                end
            end
        end

        // The same with the latest lanes' gaps at every phase against the
        // leader's, so that the leader is 64 ahead in some cycles of the map
        // decision and 63 in others
        for (int next = 0; next < 2; next++) begin
            /*verilator unroll_disable*/
            for (int phase = 0; phase < 17; phase++) begin
                /*verilator unroll_disable*/
                for (int near = 10; near <= 22; near += 4) begin
                    /*verilator unroll_disable*/
                    mask = dark_width_mask(width, pick);
                    lane = dark_active(mask, pick % width);
                    for (int p = 0; p < 4; p++) begin
                        spread[p] = p == lane ? near : (p == (lane + 1) % 4 ? SKEW_RULE : 0);
                        gap_phase[p] = p == lane ? (phase + 5) % 17 : (p == (lane + 1) % 4 ? 0 : phase);
                    end
                    add_retired_case(width, mask, lane, dark_pack(spread[0], spread[1], spread[2], spread[3]),
                                     dark_pack(gap_phase[0], gap_phase[1], gap_phase[2], gap_phase[3]), 0, next, 0);
                    pick++;
                end
            end
        end
    end
endfunction

// One case from +retired_custom=W,MASK,LANE,O0,O1,O2,O3,BEAT,NEXT,AHEAD[,SPAN]
// and, for gaps, +retired_phases=P0,P1,P2,P3
function automatic bit retired_custom();
    int v [11];
    int count;
    int phases [4];
    string text;
    if (!$value$plusargs("retired_custom=%s", text)) begin
        return 1'b0;
    end

    // Simulators differ in what $sscanf returns when the text ends before the
    // format does, so the span is read apart.
    count = $sscanf(text, "%d,%d,%d,%d,%d,%d,%d,%d,%d,%d,%d", v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9],
                    v[10]);
    if (count != 11) begin
        v[10] = 3;
        count = $sscanf(text, "%d,%d,%d,%d,%d,%d,%d,%d,%d,%d", v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9]);
    end
    if (count < 10 || v[10] < 3) begin
        fail($sformatf("bench: +retired_custom=%s needs ten numbers and an optional span of 3 or more", text));
        return 1'b0;
    end
    phases = '{-1, -1, -1, -1};
    if ($value$plusargs("retired_phases=%s", text) &&
        $sscanf(text, "%d,%d,%d,%d", phases[0], phases[1], phases[2], phases[3]) != 4) begin
        fail($sformatf("bench: +retired_phases=%s needs four numbers", text));
    end
    add_retired_case(v[0], v[1], v[2], dark_pack(v[3], v[4], v[5], v[6]),
                     phases[0] < 0 ? -1 : dark_pack(phases[0], phases[1], phases[2], phases[3]), v[7], v[8], v[9],
                     v[10]);
    return 1'b1;
endfunction

// The default draw: the worst points, then a few drawn from the sweep and one
// more fixed point
function automatic void retired_default_draw(int extra);
    int width;
    int mask;
    int lane;
    int offsets;
    int beat;
    int kind;
    int skew;
    int pick;
    int phases;
    int ahead;
    add_retired_case(4, 4'hF, 1, dark_pack(0, 0, 0, 64), -1, 150, 1, 0);
    add_retired_case(4, 4'hF, 1, dark_pack(0, 64, 0, 64), -1, 200, 1, 0);
    offsets = dark_pack(60, 0, 30, 10);
    add_retired_case(4, 4'hF, 2, offsets, dark_gap_phases(2, offsets), 204, 1, 1);
    // Lane 1, 24 beats behind the latest lane left, is back 60 beats ahead.
    // It keeps its lock only when the read skips the rest of the cut epoch.
    add_retired_case(3, 4'b1110, 1, dark_pack(24, 0, 61, 32), -1, 189, 1, 1);
    add_retired_case(4, 4'hF, 3, dark_pack(8, 64, 30, 0), -1, 0, 0, 0);
    add_retired_case(4, 4'hF, 0, dark_pack(0, 20, 63, 5), -1, 1, 1, 0);
    add_retired_case(4, 4'hF, 2, dark_pack(0, 0, 14, 64), dark_pack(1, 1, 6, 0), 0, 1, 0);
    // Lane 1, 13 beats ahead of the latest lanes, goes dark at the AM that
    // retires it while lane 2 runs 64 ahead. Its drop completes the map just
    // after the latest lanes' AM, and lane 2 keeps its lock only when the map
    // is decided within three cycles of that AM.
    add_retired_case(3, 4'b1011, 1, dark_pack(0, 13, 64, 0), -1, 0, 0, 0);
    for (int i = 0; i < extra; i++) begin
        width = 3 + test_random(2);
        mask = dark_width_mask(width, test_random(4));
        lane = dark_active(mask, test_random(width));
        pick = test_random(3);
        skew = 60 + test_random(5);
        kind = test_random(3);
        offsets = retired_profile(kind, lane, skew, pick);
        beat = 2 * GROUP_CHUNKS / width + 1 + test_random(GROUP_CHUNKS / width);
        ahead = test_random(2);
        phases = test_random(2) ? dark_gap_phases(lane, offsets) : -1;
        add_retired_case(width, mask, lane, offsets, phases, beat, 1, ahead);
    end

    // Lane 2, 20 beats behind the others, goes dark at its data beat 190 and
    // stays out of the masks for six epochs. It sends again from its AM of the
    // second epoch after the loss, 60 beats ahead, and is locked for three
    // epochs outside the mask before it is read again.
    add_retired_case(4, 4'hF, 2, dark_pack(20, 20, 0, 20), -1, 191, 1, 1, 6);
endfunction

// Two returns 60 beats ahead of a lost and retired latest lane, run by
// +test=return_ahead outside the sign-off runs, one of them with
// +retired_case=I. In both the dark lane was 20 beats behind the lanes left,
// so the read lags them by that lead until the pair read wins it back.
task automatic run_return_ahead();
    int only;
    only = -1;
    power_on(40, 8);
    add_retired_case(3, 4'b0111, 0, dark_pack(0, 20, 62, 40), -1, 260, 1, 1);
    add_retired_case(4, 4'hF, 1, dark_pack(20, 0, 20, 20), -1, 170, 1, 1);
    void'($value$plusargs("retired_case=%d", only));
    run_retired_cases(0, 1, only);
endtask

task automatic retired_cases_part(int shard, int shards, int only);
    bit saved_any;
    saved_any = abort_any;
    abort_any = 1'b1;
    foreach (retired_width[i]) begin
        if ((only < 0 && i % shards == shard) || i == only) begin
            retired_case(i);
        end
    end
    lanes_off();
    rule_gaps_clear();
    abort_any = saved_any;
    allow_skip = 1'b0;
    note($sformatf("retired lane: %0d cases; full-width latency after the return %0d to %0d cycles without gaps, %0d to %0d with them",
                   retired_cases_run, retired_latency_least[0], retired_latency_most[0], retired_latency_least[1],
                   retired_latency_most[1]));
endtask

// +retired_full runs the whole sweep, +retired_shard=N of +retired_shards=K
// every Kth case, +retired_case=I one case and +retired_custom a case of one's own
task automatic run_dark_retired_sweep();
    int shard;
    int shards;
    int only;
    power_on(40, 8);
    if (!retired_custom()) begin
        if ($test$plusargs("retired_full")) begin
            retired_full_sweep();
        end else begin
            retired_default_draw(1);
        end
    end
    shard = 0;
    shards = 1;
    only = -1;
    void'($value$plusargs("retired_shard=%d", shard));
    void'($value$plusargs("retired_shards=%d", shards));
    void'($value$plusargs("retired_case=%d", only));
    note($sformatf("retired lane: %0d cases in the list", retired_width.size()));
    run_retired_cases(shard, shards, only);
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
            fail($sformatf("%s: mbist_fail %b with %s", what, mbist_fail, faulty ? string'("a stuck RAM bit") : string'("fault-free RAMs")));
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
    if (!faulty || fault_step_ns > 0.0) begin
        bist_in_traffic();
    end
endtask

// Memory BIST started in full-width traffic, with mbist_en raised while flit 4
// of the first group of the fourth epoch leaves and held until mbist_done. That
// group is completed and flagged, no later group leaves, and once mbist_en
// falls the lanes lock again and deliver intact groups.
task automatic bist_in_traffic();
    int order [4];
    int pick;
    int swap;
    int kinds [4];
    int first_epoch;
    int target;
    int slot;
    longint raised;
    longint deadline;

    lanes_off();
    reset_core(core_reset_length());
    flits_forbidden = 1'b0;

    // lanes in a random physical order, 0 to 15 errors in every codeword
    order = '{0, 1, 2, 3};
    for (int p = 3; p > 0; p--) begin
        pick = test_random(p + 1);
        swap = order[p];
        order[p] = order[pick];
        order[pick] = swap;
    end
    lane_logical = order;
    for (int g = 0; g < 24; g++) begin
        for (int d = 3; d >= 0; d--) begin
            kinds[d] = KIND_COUNT + test_random(16);
        end
        group_plans.push_back(plan(kinds[0], kinds[1], kinds[2], kinds[3]));
    end
    first_epoch = epoch_count;
    start_lanes(0, 0, 0, 0);

    deadline = cycle + 6 * 205;
    target = -1;
    while (!(target >= 0 && check_serial == target && check_flit == 4)) begin
        if (cycle > deadline) begin
            fail("memory BIST in traffic: flit 4 of the first group of the fourth epoch did not leave");
            return;
        end
        if (epoch_count > first_epoch + 3) begin
            target = epoch_first_group[(first_epoch + 3) % EPOCH_SLOTS];
        end
        @(posedge core_clk);
    end
    bist_group = target;
    @(negedge core_clk);
    mbist_en = 1'b1;
    raised = cycle;
    note($sformatf("mbist_en raised while flit 4 of group %0d (epoch %0d index 0) leaves", target, first_epoch + 3));

    // the group completes, and nothing follows it while BIST runs
    slot = target % GROUP_SLOTS;
    while (!group_delivered[slot] && check_serial == target && cycle < raised + 80) begin
        @(posedge core_clk);
    end
    if (!group_delivered[slot]) begin
        fail($sformatf("group %0d, on the flit port when mbist_en rose, was not completed", target));
    end
    flits_forbidden = 1'b1;
    while (mbist_done !== 1'b1 && cycle < raised + MBIST_LIMIT) begin
        @(posedge core_clk);
    end
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
        fail($sformatf("memory BIST in traffic: mbist_done %b mbist_fail %b %0d cycles after mbist_en",
                       mbist_done, mbist_fail, cycle - raised));
    end else begin
        note($sformatf("memory BIST in traffic: mbist_done after %0d cycles, mbist_fail 0", cycle - raised));
    end

    // resumed traffic, read from the third AM after mbist_en falls
    @(negedge core_clk);
    mbist_en = 1'b0;
    @(posedge core_clk);
    flits_forbidden = 1'b0;
    synced = 1'b0;
    allow_skip = 1'b0;
    resume_after = cycle;
    lock_origin = cycle;
    bist_group = -1;
    wait_for_groups(delivered + 3, 6 * 205, "traffic after memory BIST");
    stop_and_drain("after memory BIST in traffic");
    check_counters("after memory BIST in traffic");
    expect_counter(SNAP_ALIGN_ERRORS, 4, "ALIGN_ERRORS", "after memory BIST in traffic (the four active lanes)");
    expect_counter(SNAP_LOCK_LOSSES, 8, "LOCK_LOSSES", "after memory BIST in traffic (four at BIST, four at the end)");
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

// A CLEAR that executes after the last clear has ended, while that clear's
// acknowledge is still high in the ring domain. At a 40 ns core clock the
// first clear ends 27 to 35 ring cycles after it executes, and its
// acknowledge falls 26 to 34 cycles after that. A second write 36 to 53
// cycles after the first lands in that time at any clock phase, and we take
// the middle.
localparam int CLEAR_SPACING = 44;

task automatic clear_after_clear();
    int first;
    int second;
    real normal;

    take_snapshot("before a clear right after another");
    if (snap[SNAP_GROUPS] == 0) begin
        fail("bench: no groups counted before a clear right after another");
    end
    normal = period_ns;
    set_core_period(40.0);
    wait_cycles(3);

    // The first clears degrade_req[0] only, the second every counter
    first = frame_push(OP_WRITE, 0, REG_CLEAR, 32'h10);
    while (frame_first_cycle[first % FRAME_SLOTS] < 0) begin
        @(posedge core_clk);
    end
    second = frame_push(OP_WRITE, 0, REG_CLEAR, 32'h1, 0, frame_first_cycle[first % FRAME_SLOTS] + CLEAR_SPACING);
    frame_wait(second);
    if (frame_status[first % FRAME_SLOTS] != 1 || frame_status[second % FRAME_SLOTS] != 1) begin
        fail($sformatf("CLEAR writes %0d ring cycles apart: status %0d and %0d, expected 1 and 1", CLEAR_SPACING,
                       frame_status[first % FRAME_SLOTS], frame_status[second % FRAME_SLOTS]));
    end
    wait_cycles(16);
    set_core_period(normal);

    take_snapshot("after a clear right after another");
    for (int i = SNAP_GROUPS; i < SNAP_WORDS; i++) begin
        if (snap[i] != 0) begin
            fail($sformatf("CLEAR %0d ring cycles after another: register 0x%02h is %0d", CLEAR_SPACING,
                           REG_STATUS + i, snap[i]));
        end
    end
    note($sformatf("CLEAR %0d ring cycles after another at a 40 ns core clock: done, counters read 0", CLEAR_SPACING));
endtask

task automatic run_ring();
    int id;
    int ids [$];
    int hops [6] = '{1, 2, 77, 128, 254, 255};
    int status;
    bit [31:0] value;
    int unknown [5] = '{'h06, 'h0F, 'h1B, 'h80, 'hFF};
    int read_only [4] = '{REG_ID, REG_STATUS, REG_STATUS + SNAP_GROUPS, REG_LOCK_LOSSES};
    int frame_fields [4];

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
        frame_fields[3] = test_random(4);
        frame_fields[2] = test_random(32'h7FFF_FFFF);
        frame_fields[1] = test_random(256);
        frame_fields[0] = 1 + test_random(3);
        ids.push_back(frame_push(frame_fields[0], hops[i % 6], frame_fields[1], 32'(frame_fields[2]), frame_fields[3]));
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
    clear_after_clear();
endtask

// ---------------------------------------------------------------------------
// Resets run
// ---------------------------------------------------------------------------

// SNAPSHOT back to 0 from a ring reset, so that the bits read after the next
// write belong to it. The wait lets the reset configuration reach the core.
task automatic snapshot_register_clear(string what);
    realtime ring_released;

    reset_ring(RING_RESET_MINIMUM);
    ring_released = $realtime;
    while (ring_cycle < ring_reset_release_cycle + 3 || $realtime < ring_released + 250.0) begin
        @(posedge core_clk);
    end
    expect_read(REG_SNAPSHOT, 32'h0, what);
endtask

// Outcome of a SNAPSHOT write that meets a core reset, from its status and the
// SNAPSHOT bits read after the release. A write that executes after the ring
// has seen the release runs a whole snapshot, so a completed one is allowed.
localparam int SNAPSHOT_REFUSED = 0;
localparam int SNAPSHOT_CUT = 1;
localparam int SNAPSHOT_COMPLETED = 2;
localparam int SNAPSHOT_WRONG = 3;

function automatic int snapshot_outcome(int status, int poll_status, bit [31:0] value, output string verdict);
    if (poll_status != 1) begin
        verdict = $sformatf("SNAPSHOT read has status %0d", poll_status);
    end else if (value[0]) begin
        verdict = "snapshot still busy";
    end else if (status == 2 && value == 32'h0) begin
        verdict = "refused";
        return SNAPSHOT_REFUSED;
    end else if (status == 1 && value == 32'h6) begin
        verdict = "cut by the reset";
        return SNAPSHOT_CUT;
    end else if (status == 1 && value == 32'h2) begin
        verdict = "completed";
        return SNAPSHOT_COMPLETED;
    end else if (status == 1 && value == 32'h0) begin
        verdict = "no snapshot and no error";
    end else begin
        verdict = "not an allowed outcome";
    end
    return SNAPSHOT_WRONG;
endfunction

// Wait for the frame and the core reset's release, then read SNAPSHOT until a
// snapshot that the write may have started has ended
task automatic snapshot_write_result(int id, output int status, output bit [31:0] value, output string verdict,
                                     output int outcome);
    int poll_status;

    frame_wait(id);
    status = frame_status[id % FRAME_SLOTS];
    while (core_reset_left > 0 || core_reset_request > 0) begin
        @(posedge core_clk);
    end
    wait_cycles(8);
    for (int poll = 0; poll < 30; poll++) begin
        ring_read(REG_SNAPSHOT, poll_status, value);
        if (poll_status != 1 || !value[0]) begin
            break;
        end
    end
    outcome = snapshot_outcome(status, poll_status, value, verdict);
endtask

// Core reset asserted in each cycle around a snapshot's crossing
task automatic core_reset_across_snapshots();
    int id;
    longint start;
    realtime sample;
    int status;
    bit [31:0] value;
    string verdict;
    int outcome;
    int counts [4];
    int offsets [$];

    for (int o = -42; o < -6; o += 7) begin
        offsets.push_back(o);
    end
    for (int o = -6; o <= 24; o++) begin
        offsets.push_back(o);
    end
    counts = '{0, 0, 0, 0};
    foreach (offsets[i]) begin
        snapshot_register_clear("SNAPSHOT after a ring reset");
        start = ring_cycle + 3;
        id = frame_push(OP_WRITE, 0, REG_SNAPSHOT, 1, 0, start);
        sample = ring_sample_time(start + 6);
        while ($realtime < sample + offsets[i] * period_ns - period_ns) begin
            @(posedge core_clk);
        end
        core_reset_request = core_reset_length();
        snapshot_write_result(id, status, value, verdict, outcome);
        counts[outcome]++;
        if (outcome == SNAPSHOT_WRONG) begin
            fail($sformatf("core reset %0d cycles from a snapshot's last byte: status %0d, SNAPSHOT %h, %s",
                           offsets[i], status, value, verdict));
        end
    end
    note($sformatf("core reset across snapshots: %0d refused, %0d cut, %0d completed, %0d wrong",
                   counts[SNAPSHOT_REFUSED], counts[SNAPSHOT_CUT], counts[SNAPSHOT_COMPLETED], counts[SNAPSHOT_WRONG]));
    if (counts[SNAPSHOT_REFUSED] + counts[SNAPSHOT_CUT] == 0 || counts[SNAPSHOT_COMPLETED] == 0) begin
        fail("bench: the core resets did not cover the snapshot's crossing");
    end
    take_snapshot("after core resets across snapshots");
endtask

// core_rst_n asserted at steps of 1.13 ns from the ring edge that samples
// byte 0 of a SNAPSHOT write, up to 37.3 ns, past the edge that samples byte 6.
// The status is decided at the address byte and the write executes at byte 6,
// so the sweep puts the reset's crossing into the ring domain between them.
localparam int SNAPSHOT_WRITE_POINTS = 34;
localparam real SNAPSHOT_WRITE_STEP_NS = 1.13;

// Assert core_rst_n between clock edges. The bench releases it on a falling
// edge, so an assertion in the high phase is held one falling edge longer to
// give the reset its full count of rising edges.
task automatic assert_core_reset_now(int length);
    core_rst_n = 1'b0;
    core_reset_assert_cycle = cycle;
    core_reset_left = (core_clk === 1'b1) ? length + 1 : length;
    core_reset_request = 0;
    on_core_reset();
endtask

task automatic core_reset_across_snapshot_writes();
    int id;
    longint start;
    realtime sample;
    realtime offset;
    int status;
    bit [31:0] value;
    string verdict;
    int outcome;
    int counts [4];
    realtime first_wrong;
    realtime last_wrong;

    counts = '{0, 0, 0, 0};
    for (int i = 0; i < SNAPSHOT_WRITE_POINTS; i++) begin
        snapshot_register_clear("SNAPSHOT after a ring reset");
        start = ring_cycle + 3;
        id = frame_push(OP_WRITE, 0, REG_SNAPSHOT, 1, 0, start);
        sample = ring_sample_time(start);
        offset = i * SNAPSHOT_WRITE_STEP_NS;
        while ($realtime < sample + offset - period_ns) begin
            @(posedge core_clk);
        end
        #(sample + offset - $realtime);
        offset = $realtime - sample;
        assert_core_reset_now(core_reset_length());
        snapshot_write_result(id, status, value, verdict, outcome);
        if (frame_first_cycle[id % FRAME_SLOTS] != start) begin
            fail("bench: the SNAPSHOT write that meets a core reset started late");
        end
        if (outcome == SNAPSHOT_WRONG) begin
            if (counts[SNAPSHOT_WRONG] == 0) begin
                first_wrong = offset;
            end
            last_wrong = offset;
        end
        counts[outcome]++;
        note($sformatf("SNAPSHOT write, core_rst_n %0.2f ns after byte 0: status %0d, SNAPSHOT %h, %s", offset, status,
                       value, verdict));
    end
    note($sformatf("SNAPSHOT writes against a core reset: %0d refused, %0d cut, %0d completed, %0d wrong",
                   counts[SNAPSHOT_REFUSED], counts[SNAPSHOT_CUT], counts[SNAPSHOT_COMPLETED], counts[SNAPSHOT_WRONG]));
    if (counts[SNAPSHOT_WRONG] > 0) begin
        fail($sformatf("%0d of %0d SNAPSHOT writes against a core reset ended wrong (core_rst_n %0.2f to %0.2f ns after byte 0)",
                       counts[SNAPSHOT_WRONG], SNAPSHOT_WRITE_POINTS, first_wrong, last_wrong));
    end
    if (counts[SNAPSHOT_REFUSED] == 0 || counts[SNAPSHOT_CUT] == 0) begin
        fail("bench: the core resets did not cover the SNAPSHOT write's decision");
    end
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

// A counter read whose frame meets the assertion of core_rst_n, swept from
// the ring edge that samples its byte 0 over about a frame, with traffic and a
// new snapshot before each. It must end with status 2, or with status 1 and the
// snapshot's value.
localparam int READ_RESET_POINTS = 34;
localparam real READ_RESET_STEP_NS = 1.13;

task automatic core_reset_across_counter_reads();
    int id;
    longint start;
    realtime sample;
    realtime offset;
    int first_status;
    int status;
    bit [31:0] value;
    bit [31:0] held;
    int refused;
    int kept;
    bit done;

    refused = 0;
    kept = 0;
    start_lanes(0, 0, 0, 0);
    for (int i = 0; i < READ_RESET_POINTS; i++) begin
        wait_for_groups(delivered + 2, 7 * 205 + 70, "traffic before a counter read meets a core reset");
        expect_write(REG_SNAPSHOT, 1, 1, "snapshot before a counter read meets a core reset");
        done = 1'b0;
        for (int poll = 0; poll < 40 && !done; poll++) begin
            ring_read(REG_SNAPSHOT, status, value);
            done = value[1] && !value[0];
        end
        if (!done || value[2]) begin
            fail($sformatf("snapshot before a counter read meets a core reset: SNAPSHOT %h", value));
        end
        ring_read(REG_STATUS + SNAP_GROUPS, first_status, held);
        ring_read(REG_STATUS + SNAP_GROUPS, status, value);
        if (first_status != 1 || status != 1 || value != held) begin
            fail($sformatf("GROUPS read twice after a snapshot: status %0d value %0d, then status %0d value %0d",
                           first_status, held, status, value));
        end else if (held == 0) begin
            fail("bench: the snapshot before a counter read meets a core reset holds no groups");
        end

        start = ring_cycle + 3;
        id = frame_push(OP_READ, 0, REG_STATUS + SNAP_GROUPS, '0, 0, start);
        sample = ring_sample_time(start);
        while ($realtime < sample + i * READ_RESET_STEP_NS - period_ns) begin
            @(posedge core_clk);
        end
        core_reset_request = core_reset_length();
        wait (core_rst_n === 1'b0);
        offset = $realtime - sample;
        frame_wait(id);
        status = frame_status[id % FRAME_SLOTS];
        value = frame_data[id % FRAME_SLOTS];
        if (frame_first_cycle[id % FRAME_SLOTS] != start) begin
            fail("bench: the GROUPS read that meets a core reset started late");
        end else if (status == 2) begin
            refused++;
        end else if (status == 1 && value == held) begin
            kept++;
        end else begin
            fail($sformatf("core_rst_n asserted %0.2f ns after byte 0 of a GROUPS read: status %0d value %0d, the snapshot holds %0d",
                           offset, status, value, held));
        end
        while (core_reset_left > 0 || core_reset_request > 0) begin
            @(posedge core_clk);
        end
    end
    note($sformatf("counter reads against a core reset: %0d refused, %0d with the snapshot's value, %0d wrong",
                   refused, kept, READ_RESET_POINTS - refused - kept));
    if (refused == 0 || kept == 0) begin
        fail("bench: the core resets did not cover the counter read's decision");
    end
endtask

// Core reset asserted in each cycle from an epoch's AM beats to the latency
// limit, with the lanes in step and M = 1. The read of the epoch starts before
// its first flit, which leaves at most 130 cycles after the epoch's first data
// beat, so one of these resets meets the cycle of the start. The ports show
// nothing of where the start falls, so the window covers every cycle that the
// latency limit allows. Each event counter must read zero after the reset, in a
// snapshot taken while the lanes lock again.
localparam int START_RESET_POINTS = 131;

task automatic core_reset_across_epoch_starts();
    int epoch;
    longint marker;
    string what;
    int counted;

    counted = 0;
    partner_multiplier = 1;
    start_lanes(0, 0, 0, 0);
    wait_for_groups(delivered + 1, 7 * 205 + 70, "link up before the core resets at epoch starts");
    for (int o = 0; o < START_RESET_POINTS; o++) begin
        epoch = epoch_count;
        while (epoch_count <= epoch || epoch_first_marker[epoch % EPOCH_SLOTS] < 0) begin
            @(posedge core_clk);
        end
        marker = epoch_first_marker[epoch % EPOCH_SLOTS];
        while (cycle < marker + o) begin
            @(posedge core_clk);
        end
        core_reset_request = core_reset_length();
        wait_for_release();
        what = $sformatf("core reset %0d cycles after the AM beats of an epoch", o);
        take_snapshot(what);
        expect_counter(SNAP_ALIGN_ERRORS, 0, "ALIGN_ERRORS", what);
        expect_counter(SNAP_MAP_ERRORS, 0, "MAP_ERRORS", what);
        expect_counter(SNAP_LOCK_LOSSES, 0, "LOCK_LOSSES", what);
        if (snap[SNAP_ALIGN_ERRORS] != 0 || snap[SNAP_MAP_ERRORS] != 0 || snap[SNAP_LOCK_LOSSES] != 0) begin
            counted++;
        end
        wait_for_groups(delivered + 1, 7 * 205 + 70, {"link up after a ", what});
    end
    note($sformatf("core resets in each of the %0d cycles from an epoch's AM beats: %0d with an event counted",
                   START_RESET_POINTS, counted));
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
    core_reset_across_snapshot_writes();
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

    core_reset_across_counter_reads();
    core_reset_across_epoch_starts();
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
localparam int RUN_COUNT = 17;
localparam string RUN_NAMES [RUN_COUNT] = '{
    "workload", "idle", "degraded", "three_lanes", "line_rate", "retire", "skew", "uncorrectable", "dark_lane",
    "skew_rule", "dark_retired", "return_ahead", "resets", "ring", "mbist", "mbist_fault", "selfcheck"};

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
    void'($value$plusargs("message_limit=%d", message_limit));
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
        "skew": watchdog_ns = 50000.0;
        "uncorrectable": watchdog_ns = 130000.0;
        "dark_lane": watchdog_ns = $test$plusargs("dark_full") ? 40000000.0 : 60000.0;
        "skew_rule": watchdog_ns = $test$plusargs("rule_full") ? 40000000.0 : 60000.0;
        "dark_retired": watchdog_ns = $test$plusargs("retired_full") ? 40000000.0 : 60000.0;
        "return_ahead": watchdog_ns = 60000.0;
        "resets": watchdog_ns = 200000.0;
        "ring": watchdog_ns = 30000.0;
        default: watchdog_ns = 12000.0;
    endcase

    if (!(test_name inside {RUN_NAMES})) begin
        fail($sformatf("unknown run '%s'", test_name));
        finish_run();
    end
    run_ready = 1'b1;
end

// Parts of runs in processes of their own
// The case loops of the sweeps, and the retired dark lane and the marker
// outages of the uncorrectable run, are run by a process each. The simulator
// inlines every task into its caller, and one process holding a whole run
// gave a C++ function that took the compiler most of an hour.
typedef enum int {
    PART_IDLE,
    PART_DARK_CASES,
    PART_RULE_CASES,
    PART_RETIRED_CASES,
    PART_DARK_RETIRED,
    PART_MARKER_OUTAGES
} part_t;

part_t part_running = PART_IDLE;
int part_shard;
int part_shards;
int part_only;

task automatic run_part(part_t part, int shard, int shards, int only);
    part_shard = shard;
    part_shards = shards;
    part_only = only;
    part_running = part;
    wait (part_running == PART_IDLE);
endtask

task automatic run_dark_cases(int shard, int shards, int only);
    run_part(PART_DARK_CASES, shard, shards, only);
endtask

task automatic run_rule_cases(int shard, int shards, int only);
    run_part(PART_RULE_CASES, shard, shards, only);
endtask

task automatic run_retired_cases(int shard, int shards, int only);
    run_part(PART_RETIRED_CASES, shard, shards, only);
endtask

task automatic run_dark_retired();
    run_part(PART_DARK_RETIRED, 0, 1, -1);
endtask

task automatic run_marker_outages();
    run_part(PART_MARKER_OUTAGES, 0, 1, -1);
endtask

for (genvar part = PART_DARK_CASES; part <= PART_MARKER_OUTAGES; part++) begin : parts
    initial forever begin
        wait (part_running == part);
        case (part)
            PART_DARK_CASES: dark_cases_part(part_shard, part_shards, part_only);
            PART_RULE_CASES: rule_cases_part(part_shard, part_shards, part_only);
            PART_RETIRED_CASES: retired_cases_part(part_shard, part_shards, part_only);
            PART_DARK_RETIRED: dark_retired_part();
            PART_MARKER_OUTAGES: marker_outages_part();
        endcase
        part_running = PART_IDLE;
    end
end

// Runs
// Each run starts from a process of its own, so that the simulator builds
// each one as a function of its own and not one function for all of them.
for (genvar run = 0; run < RUN_COUNT; run++) begin : runs
    initial begin
        wait (run_ready);
        if (test_name == RUN_NAMES[run]) begin
            case (run)
                0: run_workload();
                1: run_idle();
                2: run_degraded();
                3: run_three_lanes();
                4: run_line_rate();
                5: run_retire();
                6: run_skew();
                7: run_uncorrectable();
                8: run_dark_lane();
                9: run_skew_rule();
                10: run_dark_retired_sweep();
                11: run_return_ahead();
                12: run_resets();
                13: run_ring();
                14: run_mbist($test$plusargs("ram_fault"));
                15: run_mbist(1'b1);
                16: run_selfcheck();
            endcase
            finish_run();
        end
    end
end

initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
end

endmodule
