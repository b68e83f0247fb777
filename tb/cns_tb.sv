// Top-level testbench

module cns_tb;

    import cns_tb_pkg::*;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int SEQ_SLOTS = 4096;
    localparam int KEY_COEF = 'h10000;
    localparam int KEY_NOTCH = 'h20000;
    localparam int KEY_DL_ERRORS = 'h30000;

    // Design ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        adc_clk [4] = '{default: 1'b0};
    logic [3:0]  adc_rst_n = '1;
    logic        adc_valid [4] = '{default: 1'b0};
    logic        adc_sync [4] = '{default: 1'b0};
    logic [11:0] adc_data [4] = '{default: 12'd0};
    logic        dl_valid = 1'b0;
    logic [7:0]  dl_data = '0;
    logic        ul_valid;
    logic [31:0] ul_data;
    logic        ul_ready = 1'b0;
    logic        tck = 1'b0;
    logic        trst_n = 1'b1;
    logic        tms;
    logic        tdi;
    logic        tdo;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [14:0] scan_in = '0;
    logic [14:0] scan_out;

    cns_top dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .adc0_clk   (adc_clk[0]),
        .adc0_rst_n (adc_rst_n[0]),
        .adc0_valid (adc_valid[0]),
        .adc0_sync  (adc_sync[0]),
        .adc0_data  (adc_data[0]),
        .adc1_clk   (adc_clk[1]),
        .adc1_rst_n (adc_rst_n[1]),
        .adc1_valid (adc_valid[1]),
        .adc1_sync  (adc_sync[1]),
        .adc1_data  (adc_data[1]),
        .adc2_clk   (adc_clk[2]),
        .adc2_rst_n (adc_rst_n[2]),
        .adc2_valid (adc_valid[2]),
        .adc2_sync  (adc_sync[2]),
        .adc2_data  (adc_data[2]),
        .adc3_clk   (adc_clk[3]),
        .adc3_rst_n (adc_rst_n[3]),
        .adc3_valid (adc_valid[3]),
        .adc3_sync  (adc_sync[3]),
        .adc3_data  (adc_data[3]),
        .dl_valid   (dl_valid),
        .dl_data    (dl_data),
        .ul_valid   (ul_valid),
        .ul_data    (ul_data),
        .ul_ready   (ul_ready),
        .tck        (tck),
        .tms        (tms),
        .tdi        (tdi),
        .trst_n     (trst_n),
        .tdo        (tdo),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    tap_driver u_tap (
        .tck    (tck),
        .trst_n (trst_n),
        .tms    (tms),
        .tdi    (tdi),
        .tdo    (tdo)
    );

    // Run settings
    string test_name = "workload";
    int seed = 1;

    // Case folder, from the design file's bench defines
`ifdef CASE_FOLDER
    localparam string CASE_FOLDER_PATH = `CASE_FOLDER;
`else
    localparam string CASE_FOLDER_PATH = "";
`endif

    // ADC frame timing and the latency bound
    localparam real ADC_PERIOD_NS = 15.625;
    localparam real FRAME_NS = 32.0 * ADC_PERIOD_NS;
    localparam int LATENCY_BOUND = 120;

    // Core clock
    real clk_period = 6.666;
    longint cycle = 0;
    realtime clk_edge = 2.0;

    initial begin : core_clock
        forever begin
            #(clk_edge - $realtime);
            clk = 1'b1;
            #(clk_period / 2.0);
            clk = 1'b0;
            clk_edge += clk_period;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // TAP clock
    initial begin : test_clock
        #20;
        forever begin
            tck = 1'b1;
            #50;
            tck = 1'b0;
            #50;
        end
    end

    // ADC clocks and drivers
    real adc_period [4] = '{default: ADC_PERIOD_NS};
    real adc_phase [4] = '{0.0, 3.3, 7.1, 11.9};
    bit  adc_stopped [4] = '{0, 0, 0, 0};

    int  adc_source [4] = '{0, 0, 0, 0};
    int  adc_seq [4] = '{0, 0, 0, 0};
    int  adc_slot [4] = '{0, 0, 0, 0};
    bit  adc_gap [4] = '{0, 0, 0, 0};
    int  adc_pause [4] = '{0, 0, 0, 0};
    bit  adc_hold [4] = '{0, 0, 0, 0};
    int  adc_on_seq [4] = '{0, 0, 0, 0};
    int  adc_on_slot [4] = '{0, 0, 0, 0};
    int  adc_edges_free [4] = '{0, 0, 0, 0};
    bit  adc_reset_seen [4] = '{1, 1, 1, 1};
    bit  adc_broken [4] = '{0, 0, 0, 0};
    int  adc_completed [4] = '{-1, -1, -1, -1};
    int  adc_sampled_slot [4] = '{-1, -1, -1, -1};
    realtime adc_last_sync [4] = '{default: 0.0};

    realtime sent_sync_time [4][SEQ_SLOTS];
    realtime sent_last_time [4][SEQ_SLOTS];
    longint  sent_last_cycle [4][SEQ_SLOTS];
    bit      sent_whole [4][SEQ_SLOTS];

    // Case data
    logic [31:0] case_meta [0:3];
    logic [7:0]  case_setup [0:16383];
    logic [11:0] case_adc [0:65535];
    logic [31:0] case_expect [0:65535];
    int case_frames = 0;
    int case_setup_bytes = 0;

    function automatic logic [11:0] port_sample(int port, int seq, int slot);
        if (adc_source[port] == 1)
            return case_adc[seq * 64 + port * 16 + slot];
        return pattern_sample(seed, port, seq, slot);
    endfunction

    for (genvar p = 0; p < 4; p++) begin : g_adc

        initial begin : adc_clock
            realtime edge_time;
            edge_time = 1.0 + adc_phase[p];
            forever begin
                if (edge_time > $realtime)
                    #(edge_time - $realtime);
                if (adc_stopped[p]) begin
                    wait (!adc_stopped[p]);
                    while (edge_time <= $realtime)
                        edge_time += adc_period[p];
                end else begin
                    adc_clk[p] = 1'b1;
                    #(adc_period[p] / 2.0);
                    adc_clk[p] = 1'b0;
                    edge_time += adc_period[p];
                end
            end
        end

        always @(negedge rst_n or negedge adc_rst_n[p])
            adc_reset_seen[p] = 1'b1;

        always @(posedge adc_clk[p]) begin : adc_driver
            int index;

            // Account for the word sampled at this edge
            // A word counts only from the third edge after both resets are high, the edge on
            // which the port's reset synchronizer has released its logic.
            if (adc_reset_seen[p] || !adc_rst_n[p] || !rst_n) begin
                adc_edges_free[p] = 0;
                adc_reset_seen[p] = 1'b0;
            end else begin
                adc_edges_free[p]++;
            end
            adc_sampled_slot[p] = adc_valid[p] ? adc_on_slot[p] : -1;
            if (adc_valid[p]) begin
                index = adc_on_seq[p] % SEQ_SLOTS;
                if (adc_on_slot[p] == 0) begin
                    sent_sync_time[p][index] = $realtime;
                    adc_last_sync[p] = $realtime;
                    sent_whole[p][index] = 1'b0;
                    adc_broken[p] = 1'b0;
                end
                if (adc_edges_free[p] < 3)
                    adc_broken[p] = 1'b1;
                if (adc_on_slot[p] == 15) begin
                    sent_last_time[p][index] = $realtime;
                    sent_last_cycle[p][index] = cycle + 1;
                    sent_whole[p][index] = !adc_broken[p]
                        && ($realtime - sent_sync_time[p][index] < 30.0 * ADC_PERIOD_NS * 1.02);
                    adc_completed[p] = adc_on_seq[p];
                end
            end

            // Drive the next word, one every second cycle
            if (adc_source[p] == 0 || (adc_source[p] == 1 && adc_seq[p] >= case_frames)) begin
                adc_valid[p] <= 1'b0;
                adc_sync[p] <= 1'b0;
            end else if (adc_gap[p]) begin
                adc_valid[p] <= 1'b0;
                adc_sync[p] <= 1'b0;
                adc_gap[p] = 1'b0;
            end else if (adc_slot[p] == 0 && adc_hold[p]) begin
                adc_valid[p] <= 1'b0;
                adc_sync[p] <= 1'b0;
            end else if (adc_slot[p] == 0 && adc_pause[p] > 0) begin
                adc_valid[p] <= 1'b0;
                adc_sync[p] <= 1'b0;
                adc_pause[p]--;
            end else begin
                adc_valid[p] <= 1'b1;
                adc_sync[p] <= (adc_slot[p] == 0);
                adc_data[p] <= port_sample(p, adc_seq[p], adc_slot[p]);
                adc_on_seq[p] = adc_seq[p];
                adc_on_slot[p] = adc_slot[p];
                adc_gap[p] = 1'b1;
                if (adc_slot[p] == 15) begin
                    adc_slot[p] = 0;
                    adc_seq[p]++;
                end else begin
                    adc_slot[p]++;
                end
            end
        end

    end

    // Downlink sender
    byte unsigned dl_queue [$];

    always @(posedge clk) begin
        if (dl_queue.size() != 0 && rst_n) begin
            dl_valid <= 1'b1;
            dl_data <= dl_queue.pop_front();
        end else begin
            dl_valid <= 1'b0;
            dl_data <= '0;
        end
    end

    // Uplink ready pattern
    int ready_mode = 0;
    int ready_percent = 100;

    always @(posedge clk) begin
        case (ready_mode)
            0: ul_ready <= 1'b1;
            1: ul_ready <= ($urandom_range(99) < ready_percent);
            default: ul_ready <= 1'b0;
        endcase
    end

    // Configuration history
    // Each key keeps the values written to it with the time the write took effect, so that a
    // frame can be judged against every value that was current while it was in the engine.
    typedef struct {
        realtime     at;
        logic [95:0] value;
        bit          sure;
    } entry_t;

    typedef entry_t entry_list_t [$];
    typedef logic [95:0] value_list_t [$];
    typedef longint estimate_list_t [$];

    entry_list_t history [int];

    function automatic void record(int key, realtime at, logic [95:0] value, bit sure);
        entry_t entry;
        entry.at = at;
        entry.value = value;
        entry.sure = sure;
        history[key].push_back(entry);
    endfunction

    function automatic logic [95:0] key_reset(int key);
        if (key < KEY_COEF)
            return {64'd0, register_reset(key)};
        return '0;
    endfunction

    function automatic value_list_t possible(int key, realtime from_time, realtime to_time);
        value_list_t base;
        value_list_t result;
        bit seen;
        base.push_back(key_reset(key));
        if (history.exists(key)) begin
            foreach (history[key][i]) begin
                if (history[key][i].at < from_time) begin
                    if (history[key][i].sure)
                        base.delete();
                    base.push_back(history[key][i].value);
                end else if (history[key][i].at <= to_time) begin
                    base.push_back(history[key][i].value);
                end
            end
        end
        foreach (base[i]) begin
            seen = 1'b0;
            foreach (result[j])
                if (result[j] == base[i])
                    seen = 1'b1;
            if (!seen)
                result.push_back(base[i]);
        end
        return result;
    endfunction

    function automatic int count_at(int key, realtime at);
        int count;
        count = 0;
        if (history.exists(key))
            foreach (history[key][i])
                if (history[key][i].at <= at)
                    count = int'(history[key][i].value);
        return count;
    endfunction

    // Downlink packets
    int dl_errors_sent = 0;

    function automatic realtime queue_end_time(int length);
        return $realtime + real'(dl_queue.size() + length + 1) * clk_period;
    endfunction

    function automatic void send_register(int address, logic [31:0] data);
        realtime effect;
        effect = queue_end_time(7);
        dl_queue.push_back(8'h01);
        dl_queue.push_back(address[15:8]);
        dl_queue.push_back(address[7:0]);
        for (int i = 3; i >= 0; i--)
            dl_queue.push_back(data[8 * i +: 8]);
        if (register_mapped(address & 32'hFFFF)) begin
            record(address & 32'hFFFF, effect, {64'd0, data & register_bits(address & 32'hFFFF)}, 1'b1);
        end else begin
            dl_errors_sent++;
            record(KEY_DL_ERRORS, effect, dl_errors_sent, 1'b1);
        end
    endfunction

    // Queue a coefficient packet without recording it, for a write that must be dropped
    function automatic void queue_coefficient(int partition_byte, int word, logic [95:0] data);
        dl_queue.push_back(8'h02);
        dl_queue.push_back(partition_byte[7:0]);
        dl_queue.push_back(word[7:0]);
        for (int i = 11; i >= 0; i--)
            dl_queue.push_back(data[8 * i +: 8]);
    endfunction

    function automatic void send_coefficient(int partition_byte, int word, logic [95:0] data, bit sure);
        realtime effect;
        effect = queue_end_time(15);
        queue_coefficient(partition_byte, word, data);
        record(KEY_COEF + (partition_byte % 4) * 256 + word, effect, data, sure);
    endfunction

    // Queue a notch packet without recording it, for a write that must be dropped
    function automatic void queue_notch(int partition_byte, int word, logic [31:0] data);
        dl_queue.push_back(8'h03);
        dl_queue.push_back(partition_byte[7:0]);
        dl_queue.push_back(word[7:0]);
        for (int i = 3; i >= 0; i--)
            dl_queue.push_back(data[8 * i +: 8]);
    endfunction

    function automatic void send_notch(int partition_byte, int word, logic [31:0] data);
        realtime effect;
        effect = queue_end_time(7);
        queue_notch(partition_byte, word, data);
        record(KEY_NOTCH + (partition_byte % 4) * 256 + word, effect, {64'd0, data}, 1'b1);
    endfunction

    function automatic void send_bad_opcode(logic [7:0] opcode);
        realtime effect;
        effect = queue_end_time(1);
        dl_queue.push_back(opcode);
        dl_errors_sent++;
        record(KEY_DL_ERRORS, effect, dl_errors_sent, 1'b1);
    endfunction

    task automatic wait_downlink();
        wait (dl_queue.size() == 0);
        repeat (3) @(posedge clk);
    endtask

    // Frame records
    class frame_record;
        int          number;
        int          epoch;
        logic [31:0] word [34];
        longint      first_cycle;
        longint      last_cycle;
        realtime     done_time;
        realtime     status_time;
        int          absent;
        int          seq [4];
        int          dval [64];
        bit          dknown [64];
        bit          median_checked;
    endclass

    frame_record frames [$];

    // Checking state
    int  check_mode = 0;
    bit  allow_gaps = 1'b0;
    bit  mem_drops_allowed = 1'b0;
    int  epoch = 0;
    int  epoch_start_index = 0;
    int  expected_number = 0;
    int  missing_frames = 0;
    int  median_by_number [int];
    int  last_seq [4] = '{-1, -1, -1, -1};
    int  frames_checked = 0;
    int  live_frames_checked = 0;
    int  medians_checked = 0;
    int  fir_channels_checked = 0;
    int  unknown_channels = 0;
    int  max_frame_cycles = 0;
    int  max_latency_cycles = 0;
    int  mem_drop_count = 0;
    int  missing_numbers [$];
    realtime forbid_from [$];
    realtime forbid_to [$];
    int  progress_step = 16;
    realtime watchdog_ns = 600000.0;

    localparam int MODE_NONE = 0;
    localparam int MODE_CASE = 1;
    localparam int MODE_LIVE = 2;
    localparam int MODE_EXACT = 3;

    function automatic int channel_value(frame_record record_in, int channel);
        logic [31:0] data_word;
        logic [15:0] half;
        int slot;
        slot = channel % 16;
        data_word = record_in.word[1 + 2 * slot + (channel >= 32 ? 1 : 0)];
        half = ((channel / 16) % 2 == 1) ? data_word[31:16] : data_word[15:0];
        return int'($signed(half));
    endfunction

    function automatic int status_median(frame_record record_in);
        return int'($signed(record_in.word[33][31:19]));
    endfunction

    // Median history of the partitions, from the reported medians
    bit history_known;

    function automatic int median_history(int number, int back);
        if (number - back < 0)
            return 0;
        if (!median_by_number.exists(number - back)) begin
            history_known = 1'b0;
            return 0;
        end
        return median_by_number[number - back];
    endfunction

    // FIR estimates that a channel may see
    bit estimate_unknown;

    // A coefficient word written in flight may first be read by the frame after the one that
    // writes it back, so its window opens a frame period and a few cycles before the set's.
    function automatic estimate_list_t estimates(int port, int slot, int number, realtime last_time);
        realtime from_time;
        realtime word_from;
        realtime to_time;
        estimate_list_t result;
        value_list_t sets;
        value_list_t options [4];
        logic [95:0] words [4];
        int history_values [16];
        int combinations;
        longint estimate;
        bit nonzero;
        bit seen;
        from_time = last_time - 6.0 * clk_period;
        word_from = last_time - FRAME_NS - 3.5 * clk_period;
        to_time = last_time + 250.0 * clk_period;
        estimate_unknown = 1'b0;
        sets = possible(REG_COEF_SET, from_time, to_time);
        foreach (sets[s]) begin
            nonzero = 1'b0;
            combinations = 1;
            for (int j = 0; j < 4; j++) begin
                options[j] = possible(KEY_COEF + port * 256 + (sets[s][0] ? 128 : 0) + 4 * slot + j, word_from, to_time);
                combinations *= options[j].size();
                foreach (options[j][i])
                    if (options[j][i] != '0)
                        nonzero = 1'b1;
            end
            if (!nonzero) begin
                result.push_back(0);
                continue;
            end
            history_known = 1'b1;
            for (int k = 0; k < 16; k++)
                history_values[k] = median_history(number, k);
            if (!history_known) begin
                estimate_unknown = 1'b1;
                continue;
            end
            for (int combination = 0; combination < combinations; combination++) begin
                int rest;
                rest = combination;
                for (int j = 0; j < 4; j++) begin
                    words[j] = options[j][rest % options[j].size()];
                    rest = rest / options[j].size();
                end
                estimate = fir_estimate(words, history_values);
                seen = 1'b0;
                foreach (result[i])
                    if (result[i] == estimate)
                        seen = 1'b1;
                if (!seen)
                    result.push_back(estimate);
            end
        end
        return result;
    endfunction

    // Port block of a frame against one input frame of that port
    int  fit_dval [16];
    bit  fit_ambiguous;
    bit  fit_fir;
    int  fit_unknown;

    function automatic bit block_fits(frame_record record_in, int port, int seq);
        int index;
        realtime sync_time;
        realtime last_time;
        value_list_t pedestals;
        estimate_list_t options;
        int sample;
        int expected;
        int observed;
        int found;
        bit hit;
        index = seq % SEQ_SLOTS;
        sync_time = sent_sync_time[port][index];
        last_time = sent_last_time[port][index];
        fit_ambiguous = 1'b0;
        fit_fir = 1'b0;
        fit_unknown = 0;
        for (int slot = 0; slot < 16; slot++) begin
            sample = int'(port_sample(port, seq, slot));
            observed = channel_value(record_in, 16 * port + slot);
            pedestals = possible(REG_PEDESTAL + 16 * port + slot,
                                 sync_time - 5.0 * clk_period, last_time + 150.0 * clk_period);
            options = estimates(port, slot, record_in.number, last_time);
            if (estimate_unknown && options.size() == 0) begin
                fit_unknown++;
                fit_dval[slot] = sample - int'(pedestals[0][11:0]);
                if (pedestals.size() > 1)
                    fit_ambiguous = 1'b1;
                continue;
            end
            hit = 1'b0;
            found = 0;
            foreach (pedestals[i]) begin
                foreach (options[j]) begin
                    expected = clamp_output(longint'(sample - int'(pedestals[i][11:0])) - options[j]);
                    if (expected == observed) begin
                        if (hit && found != sample - int'(pedestals[i][11:0]))
                            fit_ambiguous = 1'b1;
                        hit = 1'b1;
                        found = sample - int'(pedestals[i][11:0]);
                        if (options[j] != 0)
                            fit_fir = 1'b1;
                    end
                end
            end
            if (!hit)
                return 1'b0;
            fit_dval[slot] = found;
        end
        return 1'b1;
    endfunction

    // Describe the first differing channel of a block, for the failure message
    function automatic string block_difference(frame_record record_in, int port, int seq);
        int index;
        value_list_t pedestals;
        estimate_list_t options;
        int sample;
        int expected;
        int observed;
        index = seq % SEQ_SLOTS;
        for (int slot = 0; slot < 16; slot++) begin
            sample = int'(port_sample(port, seq, slot));
            observed = channel_value(record_in, 16 * port + slot);
            pedestals = possible(REG_PEDESTAL + 16 * port + slot,
                                 sent_sync_time[port][index] - 5.0 * clk_period,
                                 sent_last_time[port][index] + 150.0 * clk_period);
            options = estimates(port, slot, record_in.number, sent_last_time[port][index]);
            if (options.size() == 0)
                options.push_back(0);
            expected = clamp_output(longint'(sample - int'(pedestals[0][11:0])) - options[0]);
            if (expected != observed)
                return $sformatf("channel %0d reads %0d, input frame %0d of the port gives %0d (code %0d, estimate %0d)",
                                 16 * port + slot, observed, seq, expected, sample, options[0]);
        end
        return "no difference";
    endfunction

    // Live check of one frame
    function automatic void check_live(frame_record record_in);
        realtime first_sync;
        realtime last_word;
        bit all_matched;
        bit ambiguous;
        int index;
        int found;
        int values [64];
        bit available [64];
        value_list_t thresholds;
        value_list_t minimums;
        value_list_t masks0;
        value_list_t masks1;
        value_list_t modes;
        int previous;
        int result;
        bit fallback;
        int candidates;
        bit median_ok;
        logic [63:0] mask;

        all_matched = 1'b1;
        ambiguous = 1'b0;
        first_sync = 1.0e12;
        last_word = 0.0;
        for (int port = 0; port < 4; port++) begin
            record_in.seq[port] = -1;
            if (record_in.absent[port])
                continue;
            found = -1;
            for (int seq = last_seq[port] + 1; seq <= adc_completed[port]; seq++) begin
                if (!sent_whole[port][seq % SEQ_SLOTS])
                    continue;
                if (block_fits(record_in, port, seq)) begin
                    found = seq;
                    break;
                end
            end
            if (found < 0) begin
                all_matched = 1'b0;
                fail($sformatf("frame %0d: port %0d matches no whole input frame after %0d (%s)",
                               record_in.number, port, last_seq[port],
                               block_difference(record_in, port, last_seq[port] + 1)));
                continue;
            end
            if (found != last_seq[port] + 1 && last_seq[port] >= 0)
                $display("  frame %0d: port %0d skips from input frame %0d to %0d",
                         record_in.number, port, last_seq[port], found);
            last_seq[port] = found;
            record_in.seq[port] = found;
            if (fit_fir)
                fir_channels_checked++;
            unknown_channels += fit_unknown;
            if (fit_ambiguous || fit_unknown > 0)
                ambiguous = 1'b1;
            for (int slot = 0; slot < 16; slot++) begin
                record_in.dval[16 * port + slot] = fit_dval[slot];
                record_in.dknown[16 * port + slot] = !fit_ambiguous && fit_unknown == 0;
            end
            index = found % SEQ_SLOTS;
            if (sent_sync_time[port][index] < first_sync)
                first_sync = sent_sync_time[port][index];
            if (sent_last_time[port][index] > last_word)
                last_word = sent_last_time[port][index];
            foreach (forbid_from[i])
                if (sent_sync_time[port][index] >= forbid_from[i] && sent_sync_time[port][index] <= forbid_to[i])
                    fail($sformatf("frame %0d: port %0d carries input frame %0d whose sync came at %0.1f ns, while input was to be dropped",
                                   record_in.number, port, found, sent_sync_time[port][index]));
        end

        // Partition filters must stay off for the stateless comparison
        modes = possible(REG_LMS, first_sync - 5.0 * clk_period, last_word + 250.0 * clk_period);
        foreach (modes[i])
            if (modes[i][8])
                fail($sformatf("frame %0d: bench left LMS enabled in a live run", record_in.number));
        modes = possible(REG_NOTCH, first_sync - 5.0 * clk_period, last_word + 250.0 * clk_period);
        foreach (modes[i])
            if (modes[i][16] || modes[i][17])
                fail($sformatf("frame %0d: bench left a notch enabled in a live run", record_in.number));

        // Median
        if (record_in.number == 0)
            previous = 0;
        else if (median_by_number.exists(record_in.number - 1))
            previous = median_by_number[record_in.number - 1];
        else
            all_matched = 1'b0;
        if (!all_matched || ambiguous || record_in.absent == 4'hF)
            return;
        thresholds = possible(REG_MED_THR, first_sync - 5.0 * clk_period, last_word + 150.0 * clk_period);
        minimums = possible(REG_MED_MIN, first_sync - 5.0 * clk_period, last_word + 150.0 * clk_period);
        masks0 = possible(REG_MASK0, first_sync - 5.0 * clk_period, last_word + 150.0 * clk_period);
        masks1 = possible(REG_MASK1, first_sync - 5.0 * clk_period, last_word + 150.0 * clk_period);
        median_ok = 1'b0;
        foreach (thresholds[a])
            foreach (minimums[b])
                foreach (masks0[m0])
                    foreach (masks1[m1]) begin
                        mask = {masks1[m1][31:0], masks0[m0][31:0]};
                        for (int c = 0; c < 64; c++) begin
                            values[c] = record_in.dval[c];
                            available[c] = !mask[c] && !record_in.absent[c / 16];
                        end
                        median_reference(values, available, previous, int'(thresholds[a][12:0]),
                                         int'(minimums[b][6:0]), result, fallback, candidates);
                        if (result == status_median(record_in)
                            && fallback == record_in.word[0][23]
                            && candidates == int'(record_in.word[0][22:16]))
                            median_ok = 1'b1;
                    end
        if (!median_ok) begin
            mask = {masks1[0][31:0], masks0[0][31:0]};
            for (int c = 0; c < 64; c++) begin
                values[c] = record_in.dval[c];
                available[c] = !mask[c] && !record_in.absent[c / 16];
            end
            median_reference(values, available, previous, int'(thresholds[0][12:0]),
                             int'(minimums[0][6:0]), result, fallback, candidates);
            fail($sformatf("frame %0d: median %0d, fallback %0b, %0d candidates; expected %0d, %0b, %0d (previous median %0d)",
                           record_in.number, status_median(record_in), record_in.word[0][23],
                           record_in.word[0][22:16], result, fallback, candidates, previous));
        end
        record_in.median_checked = 1'b1;
        medians_checked++;
    endfunction

    // Exact reference of the partitions
    // The settings run keeps LMS off and every active coefficient word at 0, so each FIR output
    // is the pedestal-subtracted code and the reference follows the two notch sections alone.
    int notch_state [64][8];
    int notch_from [$];
    logic [31:0] notch_values [$];
    int exact_frames_checked = 0;
    int exact_mismatches = 0;

    // A NOTCH value written in flight may apply from any frame of this range, and must from its end
    int notch_either_from = 0;
    int notch_either_to = 0;
    logic [31:0] notch_either_value;
    int notch_either_new = 0;
    int notch_either_old = 0;

    function automatic logic [31:0] notch_setting(int number);
        logic [31:0] value;
        value = register_reset(REG_NOTCH);
        foreach (notch_from[i])
            if (notch_from[i] <= number)
                value = notch_values[i];
        return value;
    endfunction

    // Both notch sections of every channel for one setting, from the states kept
    function automatic int notch_frame(frame_record record_in, const ref int values [64], logic [31:0] setting,
                                       output int states [64][8], output int outputs [64]);
        int state [8];
        int a1;
        int a2;
        int out1;
        int bad;
        bad = 0;
        for (int c = 0; c < 64; c++) begin
            state = notch_state[c];
            a1 = state[6];
            a2 = state[7];
            out1 = notch_section(values[c], state[0], state[1], state[2], state[3], a1,
                                 int'(setting[3:0]) + 1, setting[16], setting[18], int'(setting[11:8]));
            outputs[c] = notch_section(out1, state[2], state[3], state[4], state[5], a2,
                                       int'(setting[7:4]) + 1, setting[17], setting[18], int'(setting[11:8]));
            states[c] = '{values[c], state[0], out1, state[2], outputs[c], state[4], a1, a2};
            if (channel_value(record_in, c) != outputs[c])
                bad++;
        end
        return bad;
    endfunction

    function automatic void check_exact(frame_record record_in);
        int values [64];
        bit available [64];
        int previous;
        int result;
        bit fallback;
        int candidates;
        logic [31:0] setting;
        int states [64][8];
        int states_new [64][8];
        int outputs [64];
        int outputs_new [64];
        int observed;
        int bad;
        int bad_new;
        int number;
        number = record_in.number;

        // Every port brings its input frame of the same number
        if (record_in.absent != 0) begin
            fail($sformatf("frame %0d: absent ports %b in a run without faults", number, record_in.absent[3:0]));
            return;
        end
        for (int port = 0; port < 4; port++) begin
            if (adc_completed[port] < number)
                fail($sformatf("frame %0d sent before port %0d delivered its input frame %0d", number, port, number));
            record_in.seq[port] = number;
        end
        for (int c = 0; c < 64; c++) begin
            values[c] = int'(port_sample(c / 16, number, c % 16)) - int'(register_reset(REG_PEDESTAL + c));
            available[c] = 1'b1;
            record_in.dval[c] = values[c];
            record_in.dknown[c] = 1'b1;
        end

        // Median
        previous = 0;
        if (number > 0) begin
            if (!median_by_number.exists(number - 1)) begin
                fail($sformatf("frame %0d: no median of the frame before", number));
                return;
            end
            previous = median_by_number[number - 1];
        end
        median_reference(values, available, previous, int'(register_reset(REG_MED_THR)),
                         int'(register_reset(REG_MED_MIN)), result, fallback, candidates);
        if (result != status_median(record_in) || fallback != record_in.word[0][23]
            || candidates != int'(record_in.word[0][22:16]))
            fail($sformatf("frame %0d: median %0d, fallback %0b, %0d candidates; expected %0d, %0b, %0d",
                           number, status_median(record_in), record_in.word[0][23],
                           record_in.word[0][22:16], result, fallback, candidates));
        else
            medians_checked++;

        // Notch sections of every channel
        // A frame of a NOTCH write's range uses the old or the new value in every channel, and once
        // one frame has used the new value, every later frame must.
        setting = notch_setting(number);
        bad = notch_frame(record_in, values, setting, states, outputs);
        if (number >= notch_either_from && number < notch_either_to) begin
            bad_new = notch_frame(record_in, values, notch_either_value, states_new, outputs_new);
            if (bad_new == 0 && bad != 0) begin
                notch_from.push_back(number);
                notch_values.push_back(notch_either_value);
                notch_either_to = number;
                notch_either_new++;
                setting = notch_either_value;
                bad = 0;
                states = states_new;
                outputs = outputs_new;
            end else if (bad != 0) begin
                fail($sformatf("frame %0d: NOTCH %05h was written in flight, and the frame uses neither it (%0d channels differ) nor the old value %05h (%0d differ) in every channel",
                               number, notch_either_value, bad_new, setting, bad));
            end else begin
                notch_either_old++;
            end
        end
        notch_state = states;
        for (int c = 0; c < 64; c++) begin
            observed = channel_value(record_in, c);
            if (observed != outputs[c]) begin
                exact_mismatches++;
                if (exact_mismatches <= 6)
                    fail($sformatf("frame %0d: channel %0d reads %0d, expected %0d (code %0d, NOTCH %05h)",
                                   number, c, observed, outputs[c], values[c], setting));
            end
        end
        if (bad == 0)
            exact_frames_checked++;
    endfunction

    // Exact comparison with the case file
    function automatic void check_case(frame_record record_in);
        logic [31:0] expected;
        logic [31:0] observed;
        logic [31:0] compare_mask;
        int mismatches;
        int latency;
        int frame_cycles;
        longint last_sample;
        if (record_in.number >= case_frames) begin
            fail($sformatf("frame %0d is beyond the %0d frames of the case", record_in.number, case_frames));
            return;
        end
        mismatches = 0;
        for (int w = 0; w < 34; w++) begin
            expected = case_expect[record_in.number * 34 + w];
            observed = record_in.word[w];
            compare_mask = (w == 33 && allow_gaps) ? 32'hFFFC_0FFF : 32'hFFFF_FFFF;
            if (((expected ^ observed) & compare_mask) != 0) begin
                mismatches++;
                if (mismatches <= 3)
                    fail($sformatf("frame %0d word %0d is %08h, expected %08h", record_in.number, w, observed, expected));
            end
        end

        // Figures
        frame_cycles = int'(record_in.last_cycle - record_in.first_cycle) + 4;
        last_sample = 0;
        for (int port = 0; port < 4; port++)
            if (sent_last_cycle[port][record_in.number % SEQ_SLOTS] > last_sample)
                last_sample = sent_last_cycle[port][record_in.number % SEQ_SLOTS];
        latency = int'(record_in.last_cycle - last_sample);
        if (frame_cycles > max_frame_cycles)
            max_frame_cycles = frame_cycles;
        if (latency > max_latency_cycles)
            max_latency_cycles = latency;
    endfunction

    // Checks that hold on every frame
    function automatic void check_frame(frame_record record_in);
        int value;
        int low;
        int high;
        int status_errors;
        int status_drops;
        int status_mem;

        record_in.absent = int'(record_in.word[0][27:24]);
        if (record_in.word[0][31:28] != 4'hA)
            fail($sformatf("frame header %08h lacks the 4'hA marker", record_in.word[0]));
        if (record_in.word[0][22:16] > 64)
            fail($sformatf("frame %0d: %0d candidates", record_in.number, record_in.word[0][22:16]));
        if (record_in.absent == 4'hF)
            fail($sformatf("frame %0d has all four ports absent", record_in.number));
        if (record_in.word[33][18])
            fail($sformatf("frame %0d: status reports a BIST fault", record_in.number));

        // Absent channels read 16'h8000 and no present channel does
        for (int c = 0; c < 64; c++) begin
            value = channel_value(record_in, c);
            if (record_in.absent[c / 16] && value != -32768)
                fail($sformatf("frame %0d: channel %0d of absent port %0d reads %0d", record_in.number, c, c / 16, value));
            if (!record_in.absent[c / 16] && value == -32768)
                fail($sformatf("frame %0d: channel %0d of a present port reads 16'h8000", record_in.number, c));
        end

        // Numbering
        if (record_in.number != expected_number) begin
            if (allow_gaps && ((record_in.number - expected_number) & 16'hFFFF) < 1024) begin
                missing_frames += (record_in.number - expected_number) & 16'hFFFF;
                for (int k = expected_number; k < record_in.number; k++)
                    missing_numbers.push_back(k);
            end else begin
                fail($sformatf("frame number %0d, expected %0d", record_in.number, expected_number));
            end
        end
        expected_number = (record_in.number + 1) & 16'hFFFF;

        // Frame drop counter, judged at the end where frames can be discarded
        status_drops = int'(record_in.word[33][17:12]);
        if (!allow_gaps && status_drops != 0)
            fail($sformatf("frame %0d: status shows %0d discarded frames, none expected", record_in.number, status_drops));

        // Downlink error counter
        status_errors = int'(record_in.word[33][5:0]);
        low = saturated(count_at(KEY_DL_ERRORS, $realtime - 300.0 * clk_period));
        high = saturated(count_at(KEY_DL_ERRORS, $realtime));
        if (status_errors < low || status_errors > high)
            fail($sformatf("frame %0d: status shows %0d downlink errors, expected %0d to %0d (held at 63)",
                           record_in.number, status_errors, low, high));

        // Memory write drop counter
        status_mem = int'(record_in.word[33][11:6]);
        if (!mem_drops_allowed && status_mem != saturated(mem_drop_count))
            fail($sformatf("frame %0d: status shows %0d dropped memory writes, expected %0d",
                           record_in.number, status_mem, saturated(mem_drop_count)));
        if (mem_drops_allowed && status_mem < saturated(mem_drop_count))
            fail($sformatf("frame %0d: status shows %0d dropped memory writes, fewer than the %0d shown before",
                           record_in.number, status_mem, saturated(mem_drop_count)));
        if (mem_drops_allowed && status_mem > mem_drop_count)
            mem_drop_count = status_mem;

        median_by_number[record_in.number] = status_median(record_in);
        if (check_mode == MODE_CASE) begin
            check_case(record_in);
        end else if (check_mode == MODE_LIVE) begin
            check_live(record_in);
            live_frames_checked++;
        end else if (check_mode == MODE_EXACT) begin
            check_exact(record_in);
        end
        frames_checked++;
        if (frames_checked % progress_step == 0)
            $display("[%s] %0d frames checked at %0.1f us", test_name, frames_checked, $realtime / 1000.0);
    endfunction

    // Frame drop counter of every status word
    // A status word is loaded after the frame's last data word went out. It counts every frame
    // numbered below it that is missing, and every missing frame whose input ended well before that
    // load; it cannot count a frame whose input had not ended when the status word went out.
    function automatic void close_drop_check();
        int low;
        int high;
        int value;
        int bad;
        bad = 0;
        foreach (frames[i]) begin
            if (frames[i].epoch != epoch)
                continue;
            low = 0;
            high = 0;
            foreach (missing_numbers[j]) begin
                if (missing_numbers[j] < frames[i].number
                    || sent_last_time[0][missing_numbers[j] % SEQ_SLOTS] + real'(LATENCY_BOUND + 30) * clk_period
                       < frames[i].done_time)
                    low++;
                if (sent_last_time[0][missing_numbers[j] % SEQ_SLOTS] < frames[i].status_time)
                    high++;
            end
            value = int'(frames[i].word[33][17:12]);
            if (value < saturated(low) || value > saturated(high)) begin
                bad++;
                if (bad <= 3)
                    fail($sformatf("frame %0d: status drop count %0d, expected %0d to %0d", frames[i].number, value,
                                   saturated(low), saturated(high)));
            end
        end
        if (frames.size() > 0 && int'(frames[frames.size() - 1].word[33][17:12]) != saturated(missing_frames))
            fail($sformatf("last status drop count %0d, expected %0d", frames[frames.size() - 1].word[33][17:12],
                           saturated(missing_frames)));
    endfunction

    // One status counter in every frame of this epoch from an index on
    localparam int FRAMES_DROPPED_BIT = 12;
    localparam int WRITES_DROPPED_BIT = 6;
    localparam int DOWNLINK_ERRORS_BIT = 0;

    function automatic int check_counter(int from_index, int low_bit, int expected, string what);
        int count;
        int value;
        count = 0;
        for (int i = from_index; i < frames.size(); i++) begin
            if (frames[i].epoch != epoch)
                continue;
            value = int'(frames[i].word[33][low_bit +: 6]);
            count++;
            if (value != expected)
                fail($sformatf("%s: frame %0d shows %0d, expected %0d", what, frames[i].number, value, expected));
        end
        return count;
    endfunction

    // Uplink monitor
    // data_frame is the number of the last frame whose first data word went out.
    int word_index = 0;
    int data_frame = -1;
    frame_record receiving;
    bit hold_pending = 1'b0;
    logic [31:0] hold_data;
    int protocol_errors = 0;

    function automatic void protocol_fail(string message);
        protocol_errors++;
        if (protocol_errors <= 3)
            fail(message);
    endfunction

    // Sample the link and rst_n as they stood just before each edge
    // A core reset that falls on a clk edge would otherwise be seen low together with the
    // ul_valid of the cycle before it, and the new epoch could start before the word of that
    // edge was recorded. The monitor therefore reads only these samples and starts the epoch
    // itself, after the edge's word.
    clocking uplink_cb @(posedge clk);
        input #1step rst_n, ul_valid, ul_data, ul_ready, cycle;
    endclocking

    bit reset_pending = 1'b0;

    always @(uplink_cb) begin : uplink_monitor
        if (!uplink_cb.rst_n) begin
            if (uplink_cb.ul_valid !== 1'b0)
                protocol_fail("ul_valid is not low during rst_n");
            hold_pending = 1'b0;
        end else begin
            if ($isunknown(uplink_cb.ul_valid))
                protocol_fail("ul_valid is unknown");
            if (hold_pending && !reset_pending && (uplink_cb.ul_valid !== 1'b1 || uplink_cb.ul_data !== hold_data))
                protocol_fail("uplink word withdrawn or changed before its transfer");
            if (uplink_cb.ul_valid === 1'b1 && uplink_cb.ul_ready) begin
                if (word_index == 0) begin
                    receiving = new();
                    receiving.number = int'(uplink_cb.ul_data[15:0]);
                    receiving.epoch = epoch;
                end
                receiving.word[word_index] = uplink_cb.ul_data;
                if (word_index == 1) begin
                    receiving.first_cycle = uplink_cb.cycle + 1;
                    data_frame = receiving.number;
                end
                if (word_index == 32) begin
                    receiving.last_cycle = uplink_cb.cycle + 1;
                    receiving.done_time = $realtime;
                end
                if (word_index == 0 && uplink_cb.ul_data[31:28] != 4'hA)
                    fail($sformatf("first word of a frame is %08h, without the header marker", uplink_cb.ul_data));
                if (word_index == 33) begin
                    receiving.status_time = $realtime;
                    word_index = 0;
                    check_frame(receiving);
                    frames.push_back(receiving);
                end else begin
                    word_index++;
                end
                hold_pending = 1'b0;
            end else begin
                hold_pending = (uplink_cb.ul_valid === 1'b1);
                hold_data = uplink_cb.ul_data;
            end
        end
        if (reset_pending) begin
            reset_pending = 1'b0;
            start_epoch();
        end
    end

    // Start a new epoch on every core reset
    // The monitor calls this at the first edge that follows the fall of rst_n.
    realtime core_reset_time = 0.0;

    function automatic void start_epoch();
        word_index = 0;
        hold_pending = 1'b0;
        epoch++;
        epoch_start_index = frames.size();
        expected_number = 0;
        median_by_number.delete();
        history.delete();
        dl_errors_sent = 0;
        mem_drop_count = 0;
        missing_numbers.delete();
        missing_frames = 0;
    endfunction

    always @(negedge rst_n) begin
        reset_pending = 1'b1;
        core_reset_time = $realtime;
        forbid_from.push_back($realtime);
        forbid_to.push_back(1.0e12);
    end

    realtime core_release_time = 0.0;

    always @(posedge rst_n) begin
        core_release_time = $realtime;
        forbid_to[forbid_to.size() - 1] = $realtime + 250.0 * clk_period;
    end

    // Rest the memory models' BIST_EN rule while rst_n is low
    always @(rst_n)
        memory_fault_pkg::core_reset = !rst_n;

    // Common steps
    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_frames(int count, realtime limit);
        int target;
        realtime deadline;
        target = frames.size() + missing_frames + count;
        deadline = $realtime + limit;
        while (frames.size() + missing_frames < target && $realtime < deadline)
            @(posedge clk);
        if (frames.size() + missing_frames < target)
            fail($sformatf("only %0d of %0d frames arrived within %0.1f us",
                           frames.size() + missing_frames - target + count, count, limit / 1000.0));
    endtask

    // Resets start high and fall after 1 ns, so that their asynchronous action has an edge
    task automatic power_on();
        #1;
        rst_n = 1'b0;
        adc_rst_n = '0;
        trst_n = 1'b0;
        #200;
        @(negedge clk);
        rst_n = 1'b1;
        adc_rst_n = '1;
        trst_n = 1'b1;
    endtask

    task automatic stop_ports();
        for (int p = 0; p < 4; p++)
            adc_source[p] = 0;
    endtask

    // Start all ports at once, each on its own clock
    task automatic start_ports(int source, bit restart);
        for (int p = 0; p < 4; p++) begin
            if (restart) begin
                adc_seq[p] = 0;
                adc_slot[p] = 0;
                adc_gap[p] = 1'b0;
                adc_pause[p] = 0;
                adc_completed[p] = -1;
                last_seq[p] = -1;
            end
            adc_source[p] = source;
        end
    endtask

    // Wait until a port has just sampled the given slot
    task automatic wait_port_slot(int port, int slot);
        do begin
            @(posedge adc_clk[port]);
            #0.001;
        end while (adc_sampled_slot[port] != slot);
    endtask

    // Turn LMS off before the first frame, for the stateless comparison
    function automatic void live_setup();
        send_register(REG_LMS, 32'h0000_0006);
    endfunction

    task automatic core_reset(realtime length);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
        wait_cycles(3);
        live_setup();
    endtask

    // Case files
    task automatic load_case(string name);
        string folder;
        folder = {CASE_FOLDER_PATH, "/", name, "/"};
        case_meta[0] = 'x;
        $readmemh({folder, "meta.hex"}, case_meta);
        if ($isunknown(case_meta[0])) begin
            fail($sformatf("case %s: meta.hex missing or unreadable", name));
            case_frames = 0;
            return;
        end
        case_frames = int'(case_meta[0]);
        case_setup_bytes = int'(case_meta[1]);
        $readmemh({folder, "setup.hex"}, case_setup);
        $readmemh({folder, "adc.hex"}, case_adc);
        $readmemh({folder, "expect.hex"}, case_expect);
        if ($isunknown(case_adc[case_frames * 64 - 1]) || $isunknown(case_expect[case_frames * 34 - 1]))
            fail($sformatf("case %s: data files are shorter than meta.hex says", name));
        $display("[%s] case %s: %0d frames, %0d setup bytes", test_name, name, case_frames, case_setup_bytes);
    endtask

    // Reset, configure and stream one case
    task automatic run_case(string name, bit first);
        int start_count;
        load_case(name);
        if (case_frames == 0)
            return;
        stop_ports();
        if (first) begin
            power_on();
        end else begin
            wait_cycles(50);
            rst_n = 1'b0;
            adc_rst_n = '0;
            #100;
            rst_n = 1'b1;
            adc_rst_n = '1;
        end
        check_mode = MODE_CASE;

        // Send the setup after the memory clear so that no write meets the clear
        wait_cycles(300);
        for (int i = 0; i < case_setup_bytes; i++)
            dl_queue.push_back(case_setup[i]);
        wait_downlink();
        wait_cycles(20);
        start_count = frames.size() + missing_frames;
        start_ports(1, 1'b1);
        wait_frames(case_frames, real'(case_frames) * 600.0 + 20000.0);
        wait_cycles(400);
        if (frames.size() + missing_frames - start_count != case_frames)
            fail($sformatf("case %s: %0d frames received or discarded, expected %0d", name,
                           frames.size() + missing_frames - start_count, case_frames));
    endtask

    // Workload run
    task automatic test_workload();
        ready_mode = 0;
        run_case("workload", 1'b1);
        $display("FIGURE frame_cycles %0d", max_frame_cycles);
        // Measured from the clk edge after the ADC edge that samples the frame's last word, so the
        // FIFO crossing of about three cycles is included and the figure is pessimistic by that much.
        $display("FIGURE latency_cycles %0d", max_latency_cycles);
        if (max_frame_cycles > 64)
            fail($sformatf("frame takes %0d cycles, more than 64", max_frame_cycles));
        if (max_latency_cycles > 120)
            fail($sformatf("latency %0d cycles, more than 120", max_latency_cycles));
    endtask

    // Backpressure run
    task automatic test_backpressure();
        int held;
        ready_mode = 1;
        ready_percent = 70;
        allow_gaps = 1'b1;
        fork
            run_case("workload", 1'b1);
            begin
                wait (adc_completed[0] >= 30);
                $display("[%s] ul_ready held low for 20 frames", test_name);
                ready_mode = 2;
                #(20 * 500);
                ready_mode = 1;
                ready_percent = 80;
            end
        join
        ready_mode = 0;
        wait_cycles(3000);
        $display("[%s] %0d frames sent, %0d discarded", test_name, frames.size(), missing_frames);
        if (frames.size() + missing_frames != case_frames)
            fail($sformatf("%0d frames sent and %0d discarded, expected %0d in all", frames.size(), missing_frames, case_frames));
        if (missing_frames == 0)
            fail("no frame was discarded while the uplink was held off for 20 frames");
        if (frames.size() > 0 && frames[frames.size() - 1].number != case_frames - 1)
            fail("the last frame of the case was not sent");
        close_drop_check();

        // Drop counter past 63
        // The live pattern follows a core reset, so that frame numbers match the input frames again.
        $display("[%s] rst_n, then ul_ready held low for 100 frame times", test_name);
        check_mode = MODE_LIVE;
        @(negedge clk);
        core_reset(100.0);
        wait_cycles(300);
        start_ports(2, 1'b1);
        wait_frames(4, 8000.0);
        ready_mode = 2;
        #(100 * 500);
        $display("[%s] ul_ready at 30 percent for 40 frame times", test_name);
        ready_mode = 1;
        ready_percent = 30;
        #(40 * 500);
        ready_mode = 0;
        wait_frames(6, 8000.0);
        close_drop_check();
        held = 0;
        foreach (frames[i])
            if (frames[i].epoch == epoch && frames[i].word[33][17:12] == 6'd63)
                held++;
        $display("[%s] %0d frames discarded since rst_n, %0d status words read 63", test_name, missing_frames, held);
        if (missing_frames < COUNTER_MAX + 10)
            fail($sformatf("only %0d frames discarded, fewer than ten past 63", missing_frames));
        if (held < 10)
            fail($sformatf("only %0d status words read 63 after the drops passed it", held));

        // Core reset clears the counter
        $display("[%s] rst_n with the drop counter at 63", test_name);
        allow_gaps = 1'b0;
        @(negedge clk);
        core_reset(100.0);
        check_core_recovery("rst_n with the drop counter at 63");
        if (check_counter(epoch_start_index, FRAMES_DROPPED_BIT, 0, "frames dropped after rst_n") < 5)
            fail("fewer than five status words after rst_n");
    endtask

    // Median cases run
    task automatic test_median();
        ready_mode = 0;
        run_case("median_step", 1'b1);
        run_case("step3thr", 1'b0);
        run_case("masks", 1'b0);
    endtask

    // Coefficient sets run
    task automatic test_coefsets();
        ready_mode = 0;
        run_case("coefsets", 1'b1);
    endtask

    // Start of a live run
    task automatic live_start();
        check_mode = MODE_LIVE;
        ready_mode = 0;
        power_on();
        wait_cycles(3);
        live_setup();
    endtask

    // Frames after a given time
    function automatic int frames_after(realtime at);
        int count;
        count = 0;
        foreach (frames[i])
            if (frames[i].done_time > at)
                count++;
        return count;
    endfunction

    // Fewest drops of a burst of writes to one partition in traffic
    // Port B writes back 64 words in every frame and is free for the rest of the frame period.
    // The model grants one more buffer entry and one more free cycle a frame than that, to allow
    // for the registers around the buffer, and takes the fewest drops over every frame phase.
    function automatic int fewest_drops(int spacing, int count);
        real frame_cycles;
        real position;
        int result;
        int held;
        int drops;
        int arrived;
        frame_cycles = FRAME_NS / clk_period;
        result = count;
        for (int phase = 0; phase < int'(10.0 * frame_cycles); phase++) begin
            held = 0;
            drops = 0;
            arrived = 0;
            for (int c = 0; arrived < count || held > 0; c++) begin
                if (arrived < count && c == arrived * spacing) begin
                    if (held < 5)
                        held++;
                    else
                        drops++;
                    arrived++;
                end
                position = real'(c) + real'(phase) / 10.0;
                position -= frame_cycles * $floor(position / frame_cycles);
                if (position >= 63.0 && held > 0)
                    held--;
            end
            if (drops < result)
                result = drops;
        end
        return result;
    endfunction

    // Configuration run
    int landed [16];

    task automatic test_config();
        realtime switch_time;
        real fast_period;
        int drops_before;
        int drops;
        int least;
        int fir_before;
        int count;
        int observed;
        int estimate;
        int number;
        live_start();

        // Active words written during the memory clear
        $display("[%s] active coefficient words written during the memory clear", test_name);
        send_coefficient(0, 4 * 1 + 0, tap_word(0, 1 << 22), 1'b1);
        send_coefficient(0, 4 * 2 + 1, tap_word(1, -(1 << 21)), 1'b1);
        send_coefficient(1, 4 * 3 + 2, tap_word(2, 3 << 20), 1'b1);
        send_coefficient(1, 4 * 15 + 3, tap_word(3, 1 << 22), 1'b1);
        send_coefficient(2, 4 * 0 + 0, tap_word(3, -(1 << 22)), 1'b1);
        send_coefficient(2, 4 * 9 + 1, tap_word(0, (1 << 22) + 12345) | tap_word(3, 1 << 20), 1'b1);
        send_coefficient(3, 4 * 7 + 0, tap_word(1, 1 << 22), 1'b1);
        send_coefficient(3, 4 * 12 + 2, tap_word(1, -(5 << 19)), 1'b1);
        wait_downlink();
        wait_cycles(300);
        start_ports(2, 1'b1);
        wait_frames(20, 20000.0);
        if (fir_channels_checked == 0)
            fail("no channel output depended on the coefficients written during the clear");
        $display("[%s] %0d channel blocks checked against nonzero coefficients", test_name, fir_channels_checked);

        // Active words written while their channels are in flight
        $display("[%s] active coefficient writes in flight", test_name);
        for (int i = 0; i < 8; i++) begin
            wait_port_slot(0, 0);
            wait_cycles(3 + 9 * i);
            send_coefficient(i % 4, 4 * 5 + (i / 4), tap_word(i % 4, (i % 2 == 0) ? (i + 1) << 20 : -((i + 1) << 20)), 1'b1);
            wait_downlink();
            wait_frames(2, 5000.0);
        end
        wait_frames(4, 5000.0);

        // Active words of slot 0 written at random moments, with frames at most 69 cycles apart
        // A write that finds no free port B cycle before the next frame is still waiting while
        // slot 0 of that frame reads its set. It must neither go in under that read nor before
        // the slot's write-back, which would put the old word back.
        fast_period = 69.0 * clk_period / 32.0;
        if (fast_period > ADC_PERIOD_NS)
            fast_period = ADC_PERIOD_NS;
        $display("[%s] active words of slot 0 written at random moments, ADC period %0.3f ns", test_name, fast_period);
        for (int port = 0; port < 4; port++)
            adc_period[port] = fast_period;
        wait_frames(3, 5000.0);
        for (int i = 0; i < 16; i++) begin
            wait_port_slot(0, 0);
            wait_cycles($urandom_range(int'(32.0 * fast_period / clk_period)));
            send_coefficient(i % 4, i / 4, tap_word(3 - i / 4, (i % 3 == 1) ? -((i + 2) << 19) : (i + 2) << 19), 1'b1);
            wait_downlink();
            wait_frames(2, 5000.0);
        end
        for (int port = 0; port < 4; port++)
            adc_period[port] = ADC_PERIOD_NS;
        wait_frames(4, 5000.0);

        // Back-to-back fallback load to one partition
        // One coefficient packet every 15 cycles can find enough free port B cycles at either
        // clock, so this load need not drop. The load held by the memory clear below must.
        $display("[%s] back-to-back fallback load to partition 3", test_name);
        drops_before = int'(frames[frames.size() - 1].word[33][11:6]);
        mem_drops_allowed = 1'b1;
        mem_drop_count = drops_before;
        for (int s = 0; s < 16; s++)
            send_coefficient(3, 128 + 4 * s, tap_word(0, (s + 1) << 18), 1'b0);
        wait_downlink();
        wait_frames(6, 8000.0);
        drops = int'(frames[frames.size() - 1].word[33][11:6]) - drops_before;
        least = fewest_drops(15, 16);
        $display("[%s] %0d of 16 fallback writes dropped, at least %0d required", test_name, drops, least);
        if (drops < least)
            fail($sformatf("only %0d of 16 back-to-back writes to one partition dropped, though port B leaves room for %0d",
                           drops, 16 - least));
        if (drops > 12)
            fail($sformatf("%0d of 16 back-to-back writes dropped, though the buffer holds four", drops));

        // Switch to the fallback set during traffic
        $display("[%s] COEF_SET switch to set 1", test_name);
        wait_port_slot(2, 9);
        send_register(REG_COEF_SET, 1);
        wait_downlink();
        switch_time = $realtime;
        wait_frames(8, 8000.0);

        // Tell the landed fallback words from the frames well after the switch
        foreach (landed[s])
            landed[s] = -1;
        foreach (frames[i]) begin
            if (frames[i].done_time < switch_time + 3000.0 || frames[i].seq[3] < 0)
                continue;
            number = frames[i].number;
            for (int s = 0; s < 16; s++) begin
                if (!frames[i].dknown[48 + s])
                    continue;
                observed = channel_value(frames[i], 48 + s);
                estimate = int'((longint'((s + 1) << 18) * longint'(median_by_number[number])) >>> 22);
                if (estimate == 0)
                    continue;
                if (observed == frames[i].dval[48 + s] - estimate) begin
                    if (landed[s] == 0)
                        fail($sformatf("fallback word of slot %0d seen both written and not", s));
                    landed[s] = 1;
                end else if (observed == frames[i].dval[48 + s]) begin
                    if (landed[s] == 1)
                        fail($sformatf("fallback word of slot %0d seen both written and not", s));
                    landed[s] = 0;
                end
            end
        end
        count = 0;
        foreach (landed[s]) begin
            if (landed[s] < 0)
                fail($sformatf("could not tell whether the fallback word of slot %0d was written", s));
            if (landed[s] == 1)
                count++;
        end
        for (int s = 0; s < 4; s++)
            if (landed[s] == 0)
                fail($sformatf("fallback write %0d was dropped although the buffer had room", s));
        if (count != 16 - drops)
            fail($sformatf("%0d fallback words written and %0d dropped, expected 16 in all", count, drops));
        $display("[%s] %0d fallback words found written", test_name, count);

        // Switch back during traffic
        $display("[%s] COEF_SET switch back to set 0", test_name);
        wait_port_slot(1, 4);
        wait_cycles(17);
        send_register(REG_COEF_SET, 0);
        wait_downlink();
        wait_frames(8, 8000.0);

        // Back-to-back fallback load held by the memory clear
        // The buffer is not drained until the 256-cycle clear after a core reset has ended, so it
        // keeps the first four of twelve writes and drops the other eight, at any clock.
        $display("[%s] twelve back-to-back fallback writes to partition 2 during the memory clear", test_name);
        mem_drops_allowed = 1'b0;
        @(negedge clk);
        core_reset(100.0);
        for (int s = 0; s < 12; s++) begin
            if (s < 4)
                send_coefficient(2, 128 + 4 * s, tap_word(0, (s + 1) << 19), 1'b1);
            else
                queue_coefficient(2, 128 + 4 * s, tap_word(0, (s + 1) << 19));
        end
        mem_drop_count = 8;
        wait_downlink();
        wait_frames(4, 8000.0);
        send_register(REG_COEF_SET, 1);
        wait_downlink();
        wait_frames(8, 8000.0);
        $display("[%s] status shows %0d dropped writes after the clear", test_name, frames[frames.size() - 1].word[33][11:6]);
        if (check_counter(epoch_start_index, WRITES_DROPPED_BIT, 8, "writes dropped during the clear") < 8)
            fail("fewer than eight status words after the load during the clear");
        fir_before = fir_channels_checked;
        wait_frames(4, 8000.0);
        if (fir_channels_checked == fir_before)
            fail("no channel of partition 2 depended on the fallback words kept through the clear");
    endtask

    // Downlink run
    task automatic test_downlink();
        realtime stop_time;
        int held_from;
        int first;
        int held;
        live_start();
        wait_cycles(300);
        start_ports(2, 1'b1);
        wait_frames(6, 10000.0);

        // Register writes, unknown opcodes and unmapped addresses back to back
        $display("[%s] packets back to back", test_name);
        send_register(REG_MED_THR, 32'hFFFF_0000 | 100);
        send_bad_opcode(8'h00);
        send_register(REG_MED_MIN, 40);
        send_register('h0005, 32'h1234_5678);
        send_bad_opcode(8'h04);
        send_register(REG_PEDESTAL + 3, 32'hFFFF_F000 | 2000);
        send_register(REG_PEDESTAL + 40, 1500);
        send_register('h0013, 1);
        send_bad_opcode(8'hFF);
        send_register(REG_MASK0, 32'h0000_00F0);
        send_register(REG_MASK1, 32'h8000_0001);
        send_register('h0140, 7);
        send_register(REG_PEDESTAL + 63, 4095);
        send_bad_opcode(8'h7F);
        send_register('h1000, 0);
        send_register('hFFFF, 0);
        send_coefficient(8'hFD, 4 * 6 + 0, tap_word(0, 1 << 22), 1'b1);
        send_coefficient(8'h02, 4 * 11 + 1, tap_word(2, -(1 << 21)), 1'b1);
        send_notch(0, 4 * 2 + 3, 32'h1234_5678);
        send_register(REG_LMS, 32'hFFFF_FE00 | 5);
        send_register(REG_NOTCH, 32'hFFF8_0000 | 12'h733);
        send_register(REG_PEDESTAL + 16, 0);
        wait_downlink();
        wait_frames(10, 10000.0);

        // Threshold and minimum that force the fallback, and back
        send_register(REG_MED_THR, 0);
        send_register(REG_MED_MIN, 127);
        wait_downlink();
        wait_frames(6, 8000.0);
        send_register(REG_MED_THR, 8191);
        send_register(REG_MED_MIN, 0);
        send_register(REG_MASK0, 32'hFFFF_FFFF);
        send_register(REG_MASK1, 32'hFFFF_FFFF);
        wait_downlink();
        wait_frames(6, 8000.0);
        send_register(REG_MASK0, 0);
        send_register(REG_MASK1, 32'h0000_FFFF);
        send_register(REG_MED_THR, 256);
        wait_downlink();
        wait_frames(6, 8000.0);

        // Error counter past 63
        $display("[%s] 70 unknown opcodes", test_name);
        for (int i = 0; i < 70; i++)
            send_bad_opcode(8'h80 + i[7:0]);
        send_register(REG_PEDESTAL + 5, 1000);
        wait_downlink();
        wait_cycles(10);
        held_from = frames.size();
        wait_frames(6, 8000.0);
        $display("[%s] %0d downlink errors sent, status shows %0d", test_name, dl_errors_sent,
                 frames[frames.size() - 1].word[33][5:0]);
        if (dl_errors_sent < COUNTER_MAX + 10)
            fail($sformatf("only %0d downlink errors sent, fewer than ten past 63", dl_errors_sent));

        // RUN off stops taking frames
        $display("[%s] CTRL.RUN off and on", test_name);
        send_register(REG_CTRL, 0);
        wait_downlink();
        stop_time = $realtime;
        wait_cycles(20);
        forbid_from.push_back(stop_time + 12.0 * clk_period);
        forbid_to.push_back(1.0e12);
        #(6000);
        forbid_to[forbid_to.size() - 1] = $realtime - 5.0 * clk_period;
        if (frames_after(stop_time + real'(LATENCY_BOUND + 80) * clk_period) != 0)
            fail("frames kept arriving with CTRL.RUN off");
        send_register(REG_CTRL, 32'hFFFF_FFFF);
        wait_downlink();
        wait_frames(8, 8000.0);
        held = check_counter(held_from, DOWNLINK_ERRORS_BIT, COUNTER_MAX, "downlink errors past 63");
        $display("[%s] downlink errors read 63 in %0d status words", test_name, held);
        if (held < 10)
            fail($sformatf("only %0d status words after the errors passed 63", held));

        // Core reset clears the counter
        $display("[%s] rst_n with the error counter at 63", test_name);
        @(negedge clk);
        core_reset(100.0);
        check_core_recovery("rst_n with the error counter at 63");
        if (check_counter(epoch_start_index, DOWNLINK_ERRORS_BIT, 0, "downlink errors after rst_n") < 5)
            fail("fewer than five status words after rst_n");

        // Take the counter from 62 past 63 in two successive cycles
        // An unmapped address counts when its packet ends and an unknown opcode right behind it
        // one cycle later. The decoder never flags both in one cycle, so this is the closest the
        // ports come to a gain of two.
        $display("[%s] 62 downlink errors, then two in successive cycles", test_name);
        for (int i = 0; i < 31; i++) begin
            send_bad_opcode(8'hA0 + i[7:0]);
            send_register('h0020 + i, i);
        end
        wait_downlink();
        wait_cycles(10);
        first = frames.size();
        wait_frames(3, 5000.0);
        if (check_counter(first, DOWNLINK_ERRORS_BIT, 62, "62 downlink errors") == 0)
            fail("no status word after 62 downlink errors");
        send_register('h0006, 32'h0000_0062);
        send_bad_opcode(8'hE7);
        wait_downlink();
        wait_cycles(10);
        first = frames.size();
        wait_frames(3, 5000.0);
        if (check_counter(first, DOWNLINK_ERRORS_BIT, COUNTER_MAX, "two errors in successive cycles from 62") == 0)
            fail("no status word after the two errors from 62");

        // Ten more errors with the counter at 63
        $display("[%s] ten more downlink errors at 63", test_name);
        for (int i = 0; i < 5; i++) begin
            send_register('h0030 + i, 32'hFFFF_FFFF);
            send_bad_opcode(8'h10 + i[7:0]);
        end
        wait_downlink();
        wait_cycles(10);
        first = frames.size();
        wait_frames(4, 6000.0);
        if (check_counter(first, DOWNLINK_ERRORS_BIT, COUNTER_MAX, "ten more errors at 63") == 0)
            fail("no status word after the ten more errors");
    endtask

    // Settings run
    function automatic logic [31:0] notch_value(int r1, int r2, int step, bit enable1, bit enable2, bit adapt);
        return {13'd0, adapt, enable2, enable1, 4'd0, step[3:0], r2[3:0], r1[3:0]};
    endfunction

    // Write NOTCH while the partitions are inside one frame, so that it applies from the next
    // Every port is held after its current input frame. The write goes out once that frame's
    // first data word is on the uplink, so the partitions have begun the frame, and the ports
    // resume only when the write is in. The next frame then starts after the write at either
    // clock and at any latency.
    task automatic change_notch(logic [31:0] value);
        int number;
        wait_port_slot(0, 1);
        number = adc_on_seq[0];
        for (int port = 0; port < 4; port++)
            adc_hold[port] = 1'b1;
        wait (data_frame == number);
        send_register(REG_NOTCH, value);
        wait_downlink();
        if (receiving.number != number || word_index > 32)
            fail($sformatf("NOTCH write during frame %0d came in after the frame's last data word", number));
        wait_cycles(20);
        for (int port = 0; port < 4; port++) begin
            if (adc_completed[port] != number)
                fail($sformatf("NOTCH write during frame %0d: port %0d delivered input frame %0d before it",
                               number, port, adc_completed[port]));
            adc_hold[port] = 1'b0;
        end
        notch_from.push_back(number + 1);
        notch_values.push_back(value);
        $display("[%s] NOTCH %05h written during frame %0d, expected from frame %0d", test_name, value, number, number + 1);
        wait_frames(3, 5000.0);
    endtask

    // Write NOTCH at a random moment of steady traffic
    // Frames whose first data word went out before the write used the old value, and frames whose
    // every sync word comes after it must use the new one. Each frame between uses one of the two.
    task automatic change_notch_in_flight(logic [31:0] value);
        int from_number;
        wait_cycles($urandom_range(int'(FRAME_NS / clk_period)));
        from_number = data_frame + 1;
        send_register(REG_NOTCH, value);
        wait_downlink();
        notch_either_from = from_number;
        notch_either_to = 0;
        for (int port = 0; port < 4; port++)
            if (adc_seq[port] + 1 > notch_either_to)
                notch_either_to = adc_seq[port] + 1;
        notch_either_value = value;
        notch_from.push_back(notch_either_to);
        notch_values.push_back(value);
        $display("[%s] NOTCH %05h written in flight, either value in frames %0d to %0d", test_name, value,
                 notch_either_from, notch_either_to - 1);
        wait_frames(4, 5000.0);
    endtask

    task automatic test_settings();
        logic [31:0] value;
        logic [95:0] word;
        int a1;
        int a2;
        int drops_before;
        int drops;
        int least;
        real fast_period;
        check_mode = MODE_EXACT;
        ready_mode = 0;
        power_on();
        wait_cycles(3);
        live_setup();
        value = notch_value(3, 4, 4, 1'b1, 1'b1, 1'b1);
        send_register(REG_NOTCH, value);
        notch_from.push_back(0);
        notch_values.push_back(value);
        wait_downlink();

        // Load the notch coefficients after the memory clear
        wait_cycles(300);
        $display("[%s] notch coefficients of all 64 channels loaded before traffic", test_name);
        for (int c = 0; c < 64; c++) begin
            a1 = int'(mix(seed, 1000 + c) % 60001) - 30000;
            a2 = int'(mix(seed, 2000 + c) % 60001) - 30000;
            send_notch(c / 16, 4 * (c % 16) + 3, {a1[15:0], a2[15:0]});
            notch_state[c] = '{0, 0, 0, 0, 0, 0, a1, a2};
        end
        wait_downlink();
        wait_cycles(20);
        start_ports(2, 1'b1);
        wait_frames(6, 10000.0);

        // Partition settings changed in mid-frame
        $display("[%s] NOTCH changes during traffic", test_name);
        change_notch(notch_value(3, 4, 9, 1'b1, 1'b1, 1'b1));
        change_notch(notch_value(3, 4, 9, 1'b0, 1'b1, 1'b1));
        change_notch(notch_value(6, 2, 7, 1'b1, 1'b0, 1'b1));
        change_notch(notch_value(6, 2, 2, 1'b1, 1'b1, 1'b0));
        change_notch(notch_value(1, 9, 5, 1'b1, 1'b1, 1'b1));
        change_notch(notch_value(1, 9, 5, 1'b0, 1'b0, 1'b1));
        change_notch(notch_value(4, 3, 6, 1'b1, 1'b1, 1'b1));

        // NOTCH changes in flight with frames at most 69 cycles apart
        // Slot 0 of a frame then enters the partitions while the last slot of the one before is
        // still in the notch sections, and a setting taken for a whole frame must not change under
        // that slot. At 6.666 ns every port runs 8 percent fast for it. At 7.518 ns the frames are
        // 66.5 cycles apart already, and faster ports would outrun the engine's 64 cycles.
        fast_period = 69.0 * clk_period / 32.0;
        if (fast_period > ADC_PERIOD_NS)
            fast_period = ADC_PERIOD_NS;
        $display("[%s] NOTCH changes in flight, ADC period %0.3f ns", test_name, fast_period);
        for (int port = 0; port < 4; port++)
            adc_period[port] = fast_period;
        wait_frames(4, 5000.0);
        change_notch_in_flight(notch_value(2, 6, 3, 1'b1, 1'b0, 1'b1));
        change_notch_in_flight(notch_value(5, 3, 8, 1'b0, 1'b1, 1'b1));
        change_notch_in_flight(notch_value(3, 7, 5, 1'b1, 1'b1, 1'b1));
        change_notch_in_flight(notch_value(7, 2, 6, 1'b0, 1'b0, 1'b1));
        change_notch_in_flight(notch_value(4, 4, 4, 1'b1, 1'b1, 1'b1));
        $display("[%s] in-flight NOTCH writes: the new value first used in the range %0d times, the old value kept in %0d frames of a range",
                 test_name, notch_either_new, notch_either_old);
        for (int port = 0; port < 4; port++)
            adc_period[port] = ADC_PERIOD_NS;
        wait_frames(4, 5000.0);

        // Unused coefficient words of partition 0, paced within the sustained rate
        $display("[%s] unused coefficient words of partition 0 written during traffic", test_name);
        word = tap_word(0, 1 << 22) | tap_word(1, -(3 << 20) + 'h5A) | tap_word(2, 5 << 19) | tap_word(3, -(1 << 22));
        for (int c = 0; c < 16; c++) begin
            send_coefficient(0, 64 + 4 * c + (c % 4), word, 1'b1);
            wait_cycles(70);
        end
        for (int c = 0; c < 4; c++) begin
            send_coefficient(0, 192 + 4 * c + 3, word, 1'b1);
            wait_cycles(70);
        end
        wait_downlink();
        wait_frames(4, 5000.0);

        // Unused notch words of partition 0 back to back
        // Port B of the notch memory writes back 64 words in every frame, so a packet every
        // seven cycles overflows the four-entry buffer, by as much as the idle cycles allow.
        $display("[%s] 24 unused notch words of partition 0 back to back", test_name);
        drops_before = int'(frames[frames.size() - 1].word[33][11:6]);
        mem_drops_allowed = 1'b1;
        mem_drop_count = drops_before;
        for (int i = 0; i < 24; i++)
            send_notch(0, 64 + 8 * i, 32'hA5C3_0000 | i);
        wait_downlink();
        wait_frames(6, 8000.0);
        drops = int'(frames[frames.size() - 1].word[33][11:6]) - drops_before;
        least = fewest_drops(7, 24);
        $display("[%s] %0d of 24 back-to-back notch writes dropped, at least %0d required", test_name, drops, least);
        if (drops < least)
            fail($sformatf("only %0d of 24 back-to-back notch writes dropped, though port B's write-backs leave room for %0d",
                           drops, 24 - least));
        if (drops > 20)
            fail($sformatf("%0d of 24 back-to-back notch writes dropped, though the buffer holds four", drops));

        // One more change after the writes
        change_notch(notch_value(5, 5, 4, 1'b1, 1'b1, 1'b1));
        $display("[%s] %0d frames matched the exact reference", test_name, exact_frames_checked);
    endtask

    // Test selection
    initial begin : main
        real period_setting;
        if ($value$plusargs("period_ns=%f", period_setting))
            clk_period = period_setting;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("[%s] start, clk period %0.3f ns, seed %0d", test_name, clk_period, seed);
        if (CASE_FOLDER_PATH == "") begin
            fail("no case folder: build the bench with CASE_FOLDER defined as the design file's bench data folder");
            finish_run();
        end
        case (test_name)
            "workload":     test_workload();
            "backpressure": test_backpressure();
            "config":       test_config();
            "median":       test_median();
            "coefsets":     test_coefsets();
            "downlink":     test_downlink();
            "resets":       test_resets();
            "adc_faults":   test_adc_faults();
            "bist":         test_bist();
            "settings":     test_settings();
            "memfault":     test_memfault();
            "writes":       test_writes();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

    // Watchdog
    initial begin : watchdog
        #(watchdog_ns);
        fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_ns / 1000.0));
        finish_run();
    end

    task automatic finish_run();
        $display("[%s] %0d frames checked, %0d medians checked, %0d channel blocks against coefficients",
                 test_name, frames_checked, medians_checked, fir_channels_checked);
        if (live_frames_checked > 0 && medians_checked * 2 < live_frames_checked)
            fail("fewer than half of the live frames could be checked in full");
        if (check_mode == MODE_EXACT && exact_frames_checked != frames_checked)
            fail($sformatf("only %0d of %0d frames matched the exact reference", exact_frames_checked, frames_checked));
        if (frames_checked == 0)
            fail("no frame was checked");
        if (memory_fault_pkg::rule_errors != 0)
            fail($sformatf("%0d accesses at the macros broke the macro's rules, the idle cycles around BIST_EN or one word read and written in one cycle",
                           memory_fault_pkg::rule_errors));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    endtask


    // Frame-range checks
    // The window keeps out a sync word of the next sample period, so no fault of one port lets it
    // bring its next input frame into an open frame, and no port of the mask may skip one.
    function automatic void check_steady(int port_mask, int from_index, string what);
        for (int i = from_index + 1; i < frames.size(); i++) begin
            if (frames[i].epoch != frames[i - 1].epoch)
                continue;
            for (int p = 0; p < 4; p++) begin
                if (!port_mask[p])
                    continue;
                if (frames[i].absent[p])
                    fail($sformatf("%s: port %0d absent in frame %0d", what, p, frames[i].number));
                else if (frames[i - 1].seq[p] >= 0 && frames[i].seq[p] >= 0
                         && frames[i].seq[p] != frames[i - 1].seq[p] + 1)
                    fail($sformatf("%s: port %0d goes from input frame %0d to %0d in frame %0d", what, p,
                                   frames[i - 1].seq[p], frames[i].seq[p], frames[i].number));
            end
        end
    endfunction

    function automatic int count_absent(int port, int from_index);
        int count;
        count = 0;
        for (int i = from_index; i < frames.size(); i++)
            if (frames[i].absent[port])
                count++;
        return count;
    endfunction

    // Absent ports and input frames of every frame from an index on, for a failure message
    function automatic string frame_pattern(int from_index);
        string text;
        text = "";
        for (int i = from_index; i < frames.size(); i++)
            text = {text, $sformatf(" %0d:%b:%0d/%0d/%0d/%0d", frames[i].number, frames[i].absent[3:0],
                                    frames[i].seq[0], frames[i].seq[1], frames[i].seq[2], frames[i].seq[3])};
        return text;
    endfunction

    function automatic bit present_at_end(int port, int count);
        if (frames.size() < count)
            return 1'b0;
        for (int i = frames.size() - count; i < frames.size(); i++)
            if (frames[i].absent[port])
                return 1'b0;
        return 1'b1;
    endfunction

    // Core reset in mid-traffic, with a downlink byte in the first cycle after it
    // The byte is an unknown opcode. The decoder is still held by its reset synchronizer in
    // that cycle, so the byte must be ignored and the error count stays 0.
    task automatic core_reset_with_byte(realtime length);
        @(negedge clk);
        rst_n = 1'b0;
        #(length);
        @(negedge clk);
        rst_n = 1'b1;
        dl_valid = 1'b1;
        dl_data = 8'hFF;
        wait_cycles(3);
        live_setup();
    endtask

    // Core reset that falls exactly on a clk edge while a frame is on the uplink
    // The wait from the falling edge repeats the clock's own, so both resume at the same time.
    task automatic core_reset_on_edge(realtime length);
        realtime edge_at;
        do
            @(negedge clk);
        while (ul_valid !== 1'b1 || word_index < 4);
        edge_at = clk_edge;
        #(clk_edge - $realtime);
        rst_n = 1'b0;
        $display("[%s] rst_n falls at %0.3f ns, clk edge at %0.3f ns, word %0d of frame %0d on the uplink",
                 test_name, $realtime, edge_at, word_index, receiving.number);
        if ($realtime > edge_at + 0.0005 || $realtime < edge_at - 0.0005)
            fail("rst_n missed the clk edge it was meant to fall on");
        #(length);
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(3);
        live_setup();
    endtask

    // Every present port of a frame carries the same input frame
    function automatic bit aligned(frame_record record_in);
        int seq;
        seq = -1;
        for (int p = 0; p < 4; p++) begin
            if (record_in.seq[p] < 0)
                continue;
            if (seq >= 0 && record_in.seq[p] != seq)
                return 1'b0;
            seq = record_in.seq[p];
        end
        return 1'b1;
    endfunction

    // Recovery after a core reset
    // The first frame opens on the first sync word that reaches the engine after the memory clear,
    // which ends at the latest three cycles of the reset synchronizer and 256 cycles of clearing
    // after rst_n rises. A port may be absent from that frame only if its sync word of the frame's
    // input frame came before the clear ended and before the sync word that opened the frame. The
    // ADC edge that samples the word is compared, so the FIFO crossing, two or three cycles and the
    // same for every port to within one, is the tolerance. From the second frame on every port
    // carries one and the same input frame, with no frame skipped.
    localparam int CLEAR_END_CYCLES = 3 + 256;

    task automatic check_core_recovery(string what);
        int first;
        int seq;
        realtime release_time;
        realtime bound;
        realtime clear_end;
        realtime opening;
        realtime sync_time;
        release_time = $realtime;
        clear_end = core_release_time + real'(CLEAR_END_CYCLES) * clk_period;
        bound = real'(256 + LATENCY_BOUND + 30) * clk_period + 3.0 * FRAME_NS;
        first = frames.size();
        wait_frames(5, 10000.0);
        if (frames.size() <= first)
            return;
        if (frames[first].done_time > release_time + bound)
            fail($sformatf("%s: first frame only %0.0f cycles after the reset, more than %0.0f", what,
                           (frames[first].done_time - release_time) / clk_period, bound / clk_period));

        // Absent ports of the first frame
        seq = -1;
        opening = 1.0e12;
        for (int p = 0; p < 4; p++) begin
            if (frames[first].seq[p] < 0)
                continue;
            seq = frames[first].seq[p];
            sync_time = sent_sync_time[p][seq % SEQ_SLOTS];
            if (sync_time < opening)
                opening = sync_time;
        end
        for (int p = 0; p < 4; p++) begin
            if (!frames[first].absent[p] || seq < 0 || !aligned(frames[first]))
                continue;
            sync_time = sent_sync_time[p][seq % SEQ_SLOTS];
            $display("[%s] %s: port %0d absent from the first frame, its sync word of input frame %0d %0.1f cycles after rst_n rose and %0.1f after the opening one",
                     test_name, what, p, seq, (sync_time - core_release_time) / clk_period, (sync_time - opening) / clk_period);
            if (adc_seq[p] <= seq)
                fail($sformatf("%s: port %0d absent from the first frame, and it has not sent input frame %0d", what, p, seq));
            else if (sync_time > clear_end || sync_time > opening + clk_period)
                fail($sformatf("%s: port %0d absent from the first frame, but its sync word of input frame %0d came %0.1f cycles after rst_n rose (the clear ends by %0d) and %0.1f cycles after the frame's opening one (frame:absent:input frames%s)",
                               what, p, seq, (sync_time - core_release_time) / clk_period, CLEAR_END_CYCLES,
                               (sync_time - opening) / clk_period, frame_pattern(first)));
        end

        // Every port from the second frame on, one input frame in each
        check_steady(4'hF, first, what);
        for (int i = first; i < frames.size(); i++)
            if (!aligned(frames[i])) begin
                fail($sformatf("%s: frame %0d carries input frames %0d/%0d/%0d/%0d, not one input frame of every port (frame:absent:input frames%s)",
                               what, frames[i].number, frames[i].seq[0], frames[i].seq[1], frames[i].seq[2],
                               frames[i].seq[3], frame_pattern(first)));
                break;
            end
    endtask

    // Recovery after a port reset, with the port back and the others going on
    // A port whose first sync word after its reset joins the open frame is absent again in the
    // frame after it, so the port is steadily back from the third frame after the reset.
    task automatic check_port_recovery(int port, int first, string what);
        wait_frames(7, 10000.0);
        if (count_absent(port, first) > 3)
            fail($sformatf("%s: port %0d absent in %0d frames", what, port, count_absent(port, first)));
        if (!present_at_end(port, 3))
            fail($sformatf("%s: port %0d not back after its reset (frame:absent:input frames%s)", what, port,
                           frame_pattern(first)));
        check_steady(4'hF & ~(1 << port), first, what);
    endtask

    // Port reset released just before the edge that samples a sync word
    task automatic port_reset_before_sync(int port, realtime length);
        wait_port_slot(port, 12);
        #(7.5 * adc_period[port] - length);
        adc_rst_n[port] = 1'b0;
        #(length);
        adc_rst_n[port] = 1'b1;
    endtask

    // IDCODE read from Run-Test/Idle, checking that the TAP sits in IDCODE
    task automatic check_idcode(string what);
        logic [63:0] out;
        u_tap.shift_dr(32, 64'h0, out);
        if (out[31:0] != IDCODE_VALUE)
            fail($sformatf("%s: IDCODE reads %08h", what, out[31:0]));
    endtask

    task automatic load_instruction(logic [3:0] instruction);
        logic [3:0] captured;
        u_tap.shift_ir(instruction, captured);
        if (captured != 4'b0001)
            fail($sformatf("instruction register captures %b, expected 0001", captured));
    endtask

    // TAP reset in mid-shift, the shift going on in the first tck cycle after it
    task automatic tap_reset_in_shift(realtime length);
        load_instruction(IR_BYPASS);
        u_tap.enter_shift_dr();
        fork
            u_tap.shift_open(14, 64'h0000_0000_0000_2D6B);
            begin
                repeat (3)
                    @(posedge tck);
                #10;
                trst_n = 1'b0;
                #(length);
                @(posedge tck);
                #30;
                trst_n = 1'b1;
            end
        join
        if (!u_tap.in_idle())
            fail("TAP mirror not in Run-Test/Idle after the reset");
        check_idcode("after trst_n in mid-shift");
    endtask

    // Resets run
    task automatic test_resets();
        int first;
        live_start();
        wait_cycles(300);
        start_ports(2, 1'b1);
        wait_frames(6, 10000.0);

        // Core reset alone
        $display("[%s] rst_n in mid-traffic, a downlink byte right after it", test_name);
        wait_cycles($urandom_range(int'(FRAME_NS / clk_period)));
        core_reset_with_byte(100.0);
        check_core_recovery("rst_n alone");

        // Core reset on a clk edge, with a word on the uplink at that edge
        $display("[%s] rst_n falling exactly on a clk edge in mid-frame", test_name);
        core_reset_on_edge(100.0);
        check_core_recovery("rst_n on a clk edge");

        // Each port reset alone, a sync word right after it
        for (int p = 0; p < 4; p++) begin
            $display("[%s] adc%0d_rst_n in mid-traffic, a sync word right after it", test_name, p);
            first = frames.size();
            port_reset_before_sync(p, 100.0);
            check_port_recovery(p, first, $sformatf("adc%0d_rst_n alone", p));
        end

        // TAP reset alone
        $display("[%s] trst_n in mid-shift, traffic going on", test_name);
        first = frames.size();
        wait_cycles(2);
        u_tap.go_idle_from_reset();
        tap_reset_in_shift(200.0);
        wait_frames(2, 4000.0);
        check_steady(4'hF, first, "trst_n alone");

        // Minimum-length core reset swept over an ADC word's crossing
        for (int k = 0; k < 7; k++) begin
            $display("[%s] 64 ns rst_n, %0d cycles after a sync word was sampled", test_name, k);
            wait_port_slot(0, 0);
            #(real'(k) * clk_period + 0.4);
            core_reset(64.0);
            check_core_recovery($sformatf("64 ns rst_n at cycle %0d of the crossing", k));
        end

        // Minimum-length core reset during the median search of a frame
        // The search starts a few cycles after the frame's last word and takes 15 cycles, longer
        // than the 64 ns reset, so the search is cut at every step of this sweep.
        for (int k = 0; k < 3; k++) begin
            $display("[%s] 64 ns rst_n %0d cycles after a frame's last word", test_name, 4 + 4 * k);
            wait_port_slot(3, 15);
            wait_cycles(4 + 4 * k);
            core_reset(64.0);
            check_core_recovery($sformatf("64 ns rst_n %0d cycles after a frame's last word", 4 + 4 * k));
        end

        // Minimum-length port reset swept over an ADC word's crossing
        for (int k = 0; k < 7; k++) begin
            $display("[%s] 64 ns adc1_rst_n, %0d cycles after a word was sampled", test_name, k);
            first = frames.size();
            wait_port_slot(1, 5);
            #(real'(k) * clk_period + 0.4);
            adc_rst_n[1] = 1'b0;
            #64;
            adc_rst_n[1] = 1'b1;
            check_port_recovery(1, first, $sformatf("64 ns adc1_rst_n at cycle %0d of the crossing", k));
        end

        // Random moments
        for (int i = 0; i < 2; i++) begin
            int port;
            port = $urandom_range(3);
            $display("[%s] 64 ns adc%0d_rst_n at a random moment", test_name, port);
            first = frames.size();
            #($urandom_range(600) * 1.0 + 0.37);
            adc_rst_n[port] = 1'b0;
            #64;
            adc_rst_n[port] = 1'b1;
            check_port_recovery(port, first, "64 ns port reset at a random moment");
            $display("[%s] 64 ns rst_n at a random moment", test_name);
            #($urandom_range(600) * 1.0 + 0.71);
            core_reset(64.0);
            check_core_recovery("64 ns rst_n at a random moment");
        end

        // All resets together at their minimum lengths
        $display("[%s] all resets together at their minimum lengths", test_name);
        #($urandom_range(300) * 1.0 + 0.53);
        rst_n = 1'b0;
        adc_rst_n = '0;
        trst_n = 1'b0;
        #64;
        rst_n = 1'b1;
        adc_rst_n = '1;
        fork
            begin
                wait_cycles(3);
                live_setup();
            end
            begin
                #136;
                trst_n = 1'b1;
                repeat (4)
                    @(posedge tck);
                u_tap.go_idle_from_reset();
                check_idcode("after all resets together");
            end
        join
        check_core_recovery("all resets together");
    endtask

    // Hold every port at its next frame boundary, then restart all of them together
    task automatic realign_ports();
        for (int p = 0; p < 4; p++)
            adc_hold[p] = 1'b1;
        #1200;
        for (int p = 0; p < 4; p++)
            adc_hold[p] = 1'b0;
        wait_frames(2, 4000.0);
    endtask

    // Port 1's sync word a number of ADC cycles late
    // A frame takes a late sync word until another port of it has received its fifteenth word,
    // 14 word periods after that port's sync word, in ADC time at either clock. Each case must clear
    // that window by more than a word period, where a frame can be cut afresh, and by more than the
    // FIFO crossing of three cycles. The realigned ports' syncs lie within a word of each other, and
    // port 1's lateness is its pause and its place behind the earliest of them.
    localparam real WORD_NS = 2.0 * ADC_PERIOD_NS;
    localparam real WINDOW_NS = 14.0 * WORD_NS;

    task automatic late_sync(int edges, bit beyond);
        int first;
        string what;
        realtime earliest;
        realtime lateness;
        realtime margin;
        realign_ports();
        first = frames.size();
        wait_port_slot(1, 15);
        adc_pause[1] = edges;

        // Place the case against the window
        earliest = adc_last_sync[0];
        for (int p = 1; p < 4; p++)
            if (adc_last_sync[p] < earliest)
                earliest = adc_last_sync[p];
        lateness = real'(edges) * ADC_PERIOD_NS + adc_last_sync[1] - earliest;
        margin = (3.0 * clk_period > WORD_NS) ? 3.0 * clk_period : WORD_NS;
        what = $sformatf("sync %0d ADC cycles late (%0.1f ns after the frame's first, %0.1f core cycles)", edges,
                         lateness, lateness / clk_period);
        $display("[%s] adc1 %s, window %0.1f ns", test_name, what, WINDOW_NS);
        if (!beyond && lateness > WINDOW_NS - margin)
            fail($sformatf("%s is not clear inside the window by %0.1f ns", what, margin));
        if (beyond && lateness < WINDOW_NS + margin)
            fail($sformatf("%s is not clear beyond the window by %0.1f ns", what, margin));

        wait_frames(8, 8000.0);
        $display("[%s] port 1 absent in %0d of %0d frames (frame:absent:input frames%s)", test_name,
                 count_absent(1, first), frames.size() - first, frame_pattern(first));
        if (!beyond && count_absent(1, first) != 0)
            fail($sformatf("port 1 absent in %0d frames with its %s", count_absent(1, first), what));
        if (beyond && count_absent(1, first) != 1)
            fail($sformatf("port 1 absent in %0d frames with its %s, expected 1", count_absent(1, first), what));
        if (!present_at_end(1, 3))
            fail($sformatf("port 1 not back after its %s", what));
        check_steady(beyond ? 4'b1101 : 4'hF, first, what);
    endtask

    // ADC faults run
    task automatic test_adc_faults();
        int first;
        int skips;
        live_start();
        wait_cycles(300);
        start_ports(2, 1'b1);
        wait_frames(6, 10000.0);

        // Stopped clock in mid-frame
        $display("[%s] adc2_clk stopped for 2 us in mid-frame", test_name);
        first = frames.size();
        wait_port_slot(2, 7);
        adc_stopped[2] = 1'b1;
        #2000;
        adc_stopped[2] = 1'b0;
        wait_frames(6, 8000.0);
        if (count_absent(2, first) < 3)
            fail($sformatf("port 2 absent in only %0d frames while its clock stood for four frame times", count_absent(2, first)));
        if (!present_at_end(2, 3))
            fail("port 2 not back after its clock restarted");
        check_steady(4'b1011, first, "stopped adc2_clk");

        // Port held in reset
        $display("[%s] adc1_rst_n held for 3 us", test_name);
        first = frames.size();
        adc_rst_n[1] = 1'b0;
        #3000;
        adc_rst_n[1] = 1'b1;
        wait_frames(6, 8000.0);
        if (count_absent(1, first) < 5)
            fail($sformatf("port 1 absent in only %0d frames while held in reset for six frame times", count_absent(1, first)));
        if (!present_at_end(1, 3))
            fail("port 1 not back after its reset");
        check_steady(4'b1101, first, "adc1_rst_n held");

        // Clock 100 ppm fast
        $display("[%s] adc3_clk 100 ppm fast", test_name);
        first = frames.size();
        adc_period[3] = ADC_PERIOD_NS * (1.0 - 100.0e-6);
        wait_frames(16, 12000.0);
        check_steady(4'hF, first, "adc3_clk 100 ppm fast");
        adc_period[3] = ADC_PERIOD_NS;

        // Late syncs two words inside the window, a word beyond it, and further beyond
        late_sync(24, 1'b0);
        late_sync(30, 1'b1);
        late_sync(34, 1'b1);
        late_sync(41, 1'b1);

        // Clock 8 percent fast, so that the 17-word rule drops its surplus frames
        $display("[%s] adc3_clk 8 percent fast", test_name);
        realign_ports();
        first = frames.size();
        adc_period[3] = ADC_PERIOD_NS * 0.92;
        wait_frames(44, 30000.0);
        adc_period[3] = ADC_PERIOD_NS;
        skips = 0;
        for (int i = first + 1; i < frames.size(); i++)
            if (frames[i].seq[3] >= 0 && frames[i - 1].seq[3] >= 0 && frames[i].seq[3] > frames[i - 1].seq[3] + 1)
                skips++;
        $display("[%s] port 3 dropped a frame %0d times, ports 0 to 2 absent in %0d, %0d and %0d frames", test_name,
                 skips, count_absent(0, first), count_absent(1, first), count_absent(2, first));
        if (skips == 0)
            fail("the fast port never dropped a frame by the 17-word rule");
        for (int p = 0; p < 3; p++)
            if (count_absent(p, first) > 4)
                fail($sformatf("port %0d absent in %0d frames while port 3 ran fast", p, count_absent(p, first)));
        wait_frames(6, 8000.0);
    endtask

    // BIST status over the TAP
    logic [35:0] bist_status;

    task automatic read_bist_status();
        logic [63:0] out;
        load_instruction(IR_BIST_STATUS);
        u_tap.shift_dr(36, 64'h0, out);
        bist_status = out[35:0];
    endtask

    // Write START and return the time of Update-DR
    task automatic write_start(logic value, output realtime update_time, output logic captured);
        logic [63:0] out;
        load_instruction(IR_BIST_CTRL);
        u_tap.shift_dr(1, {63'd0, value}, out);
        update_time = $realtime - 100.0;
        captured = out[0];
    endtask

    function automatic int first_frame_after(realtime at);
        foreach (frames[i])
            if (frames[i].done_time > at)
                return i;
        return frames.size();
    endfunction

    // Wipe of the partition memories by a BIST run
    function automatic void record_wipe(realtime at);
        foreach (history[key])
            if (key >= KEY_COEF && key < KEY_DL_ERRORS)
                record(key, at, '0, 1'b1);
    endfunction

    // Poll until done, checking that running was seen
    task automatic wait_bist_done(string what, realtime limit, output realtime done_time,
                                  input logic [33:0] expected_fail = '0);
        bit running_seen;
        realtime deadline;
        running_seen = 1'b0;
        deadline = $realtime + limit;
        do begin
            #5000;
            read_bist_status();
            if (bist_status[1])
                running_seen = 1'b1;
        end while (!(bist_status[0] && !bist_status[1]) && $realtime < deadline);
        done_time = $realtime;
        if (!running_seen)
            fail($sformatf("%s: BIST_STATUS never showed running", what));
        if (!(bist_status[0] && !bist_status[1]))
            fail($sformatf("%s: BIST not done after %0.0f us (status %09h)", what, limit / 1000.0, bist_status));
        if (bist_status[35:2] != expected_fail)
            fail($sformatf("%s: BIST fail bits %09h, expected %09h", what, bist_status[35:2], expected_fail));
    endtask

    task automatic check_held_frames(realtime update_time, string what);
        int last_taken;
        int last_held;
        last_taken = -1;
        foreach (frames[i])
            if (frames[i].done_time < update_time + 9000.0 * clk_period && frames[i].seq[0] > last_taken)
                last_taken = frames[i].seq[0];
        last_held = -1;
        for (int s = 0; s <= adc_completed[0]; s++)
            if (sent_last_time[0][s % SEQ_SLOTS] < update_time - 20.0 * clk_period)
                last_held = s;
        if (last_taken < last_held)
            fail($sformatf("%s: input frame %0d was complete before the request but never sent (last sent %0d)",
                           what, last_held, last_taken));
    endtask

    // BIST runs with planted memory faults
    // The macro models can hold read data bits of one port of one macro
    // stuck at 1 or at 0. The first run has a bit of port A of partition 1's
    // u_coef1 stuck at 1 during the port A passes, and then a bit of port B
    // of partition 2's u_notch during the port B passes: it must report fail
    // bits 10 and 23 alone, which also shows the order of the passes. The
    // second run has a bit of u_obuf0 stuck at 1 in the first pass and one of
    // u_obuf1 in the second, and must report fail bits 32 and 33 alone. The
    // third run has odd bit 13 of port B of partition 0's u_coef2 stuck at 0
    // for the whole run and must report fail bit 5 alone, which only the
    // backgrounds that write that bit as 1 can find. The last run has
    // nothing planted and must report no fail, so the fail bits were cleared
    // at its start.
    localparam int PASS_OPERATIONS = 10 * 256;
    localparam logic [33:0] PLANTED_FAIL_BITS = (34'd1 << 10) | (34'd1 << 23);
    localparam logic [33:0] BUFFER_FAIL_BITS = (34'd1 << 32) | (34'd1 << 33);
    localparam logic [33:0] LOW_FAIL_BITS = 34'd1 << (8 * 0 + 5);

    task automatic plant_fault(int macro, bit port_b, logic [31:0] stuck_bits, logic [31:0] stuck_low_bits = '0);
        memory_fault_pkg::macro = macro;
        memory_fault_pkg::port_b = port_b;
        memory_fault_pkg::stuck_bits = stuck_bits;
        memory_fault_pkg::stuck_low_bits = stuck_low_bits;
    endtask

    task automatic test_memfault();
        logic captured;
        realtime update_time;
        realtime done_time;
        realtime half_time;
        int first;
        live_start();
        u_tap.go_idle_from_reset();
        wait_cycles(300);
        start_ports(2, 1'b1);
        wait_frames(6, 12000.0);

        // With no frame in flight the run starts a few cycles after START,
        // so the passes' bounds are known to well within the 256 operations
        // that open each pass with writes alone.
        stop_ports();
        wait_cycles(600);
        $display("[%s] BIST run with a stuck bit in port A, then in port B", test_name);
        plant_fault(4 * 1 + 1, 1'b0, 32'h0000_0400);
        write_start(1'b1, update_time, captured);
        record_wipe(update_time);
        half_time = update_time + real'(2 * PASS_OPERATIONS + 128) * clk_period;
        $display("[%s] START updated at %0.1f ns, faults swapped at %0.1f ns", test_name, update_time, half_time);
        #(half_time - $realtime);
        plant_fault(4 * 2 + 3, 1'b1, 32'h0002_0000);
        wait_bist_done("run with planted faults", 150000.0, done_time, PLANTED_FAIL_BITS);
        plant_fault(-1, 1'b0, '0);

        // The output buffer's macros take part in the two port A passes,
        // u_obuf0 with a stuck bit in the first and u_obuf1 in the second.
        $display("[%s] BIST run with a stuck bit in u_obuf0, then in u_obuf1", test_name);
        if (memory_fault_pkg::buffer_models != 2)
            fail($sformatf("%0d output buffer macros are simulated by the fault model, so no fault can be planted in them",
                           memory_fault_pkg::buffer_models));
        plant_fault(memory_fault_pkg::BUFFER_MACRO, 1'b0, 32'h0010_0000);
        write_start(1'b0, update_time, captured);
        write_start(1'b1, update_time, captured);
        record_wipe(update_time);
        half_time = update_time + real'(PASS_OPERATIONS + 128) * clk_period;
        #(half_time - $realtime);
        plant_fault(memory_fault_pkg::BUFFER_MACRO + 1, 1'b0, 32'h0000_0008);
        wait_bist_done("run with faults in the output buffer", 150000.0, done_time, BUFFER_FAIL_BITS);
        plant_fault(-1, 1'b0, '0);

        $display("[%s] BIST run with odd bit 13 of port B of partition 0's u_coef2 stuck at 0", test_name);
        plant_fault(4 * 0 + 2, 1'b1, '0, 32'h0000_2000);
        write_start(1'b0, update_time, captured);
        write_start(1'b1, update_time, captured);
        record_wipe(update_time);
        wait_bist_done("run with a bit stuck at 0", 150000.0, done_time, LOW_FAIL_BITS);
        plant_fault(-1, 1'b0, '0);

        $display("[%s] BIST run with nothing planted", test_name);
        write_start(1'b0, update_time, captured);
        write_start(1'b1, update_time, captured);
        record_wipe(update_time);
        wait_bist_done("run after the faults", 150000.0, done_time);

        // Traffic resumes
        start_ports(2, 1'b1);
        wait_frames(8, 12000.0);
        first = first_frame_after(done_time);
        check_steady(4'hF, first + 1, "after the runs");
    endtask

    // BIST run
    task automatic test_bist();
        logic [63:0] out;
        logic captured;
        realtime update_time;
        realtime done_time;
        int first;
        live_start();

        // TAP basics
        $display("[%s] IDCODE, BYPASS and BIST_STATUS before a run", test_name);
        u_tap.go_idle_from_reset();
        check_idcode("after reset");
        load_instruction(IR_IDCODE);
        check_idcode("IDCODE instruction");
        load_instruction(IR_BYPASS);
        u_tap.shift_dr(20, 64'h000A_C3E5, out);
        if (out[0] !== 1'b0 || out[19:1] !== 19'h2_C3E5)
            fail($sformatf("BYPASS shifts %05h for %05h", out[19:0], 20'hAC3E5));
        load_instruction(4'b0110);
        u_tap.shift_dr(20, 64'h0005_5AA3, out);
        if (out[0] !== 1'b0 || out[19:1] !== 19'h5_5AA3)
            fail($sformatf("unused code 0110 shifts %05h for %05h, not as BYPASS", out[19:0], 20'h55AA3));

        // Shift 1 and then 0 through the 1-bit BIST_CTRL, so that Update-DR writes 0
        $display("[%s] 1 and then 0 shifted through BIST_CTRL", test_name);
        load_instruction(IR_BIST_CTRL);
        u_tap.shift_dr(2, 64'h1, out);
        if (out[1:0] !== 2'b10)
            fail($sformatf("BIST_CTRL shifts out %b for 1 and then 0, not as one bit that captured START low", out[1:0]));
        read_bist_status();
        if (bist_status[1:0] != 2'b00)
            fail($sformatf("BIST_STATUS %09h after Update-DR wrote START 0: the 1 that passed through started a run",
                           bist_status));
        read_bist_status();
        if (bist_status[1:0] != 2'b00)
            fail($sformatf("BIST_STATUS %09h before any run", bist_status));

        wait_cycles(300);
        start_ports(2, 1'b1);
        wait_frames(8, 12000.0);

        // Run in mid-traffic, with a memory write and a register write during it
        $display("[%s] BIST run in mid-traffic", test_name);
        write_start(1'b1, update_time, captured);
        if (captured !== 1'b0)
            fail("BIST_CTRL captured START high before it was written");
        forbid_from.push_back(update_time + 12.0 * clk_period);
        forbid_to.push_back(update_time + 10240.0 * clk_period);
        record_wipe(update_time);
        #3000;
        send_coefficient(1, 4 * 3 + 0, tap_word(0, 1 << 22), 1'b1);
        send_register(REG_MED_THR, 150);
        wait_downlink();
        wait_bist_done("first run", 150000.0, done_time);
        if (done_time - update_time < 10240.0 * clk_period)
            fail("BIST run done sooner than its 10,240 operations allow");
        wait_frames(10, 12000.0);
        first = first_frame_after(update_time + 10240.0 * clk_period);
        check_held_frames(update_time, "first run");
        check_steady(4'hF, first, "after the first run");

        // Run with the uplink held off, a TAP reset and a second START during it
        $display("[%s] BIST run with the uplink held off, trst_n and START again during it", test_name);
        write_start(1'b0, update_time, captured);
        ready_mode = 2;
        #1500;
        write_start(1'b1, update_time, captured);
        if (captured !== 1'b0)
            fail("BIST_CTRL does not capture the START value 0 written start_count");
        forbid_from.push_back(update_time + 12.0 * clk_period);
        forbid_to.push_back(update_time + 10240.0 * clk_period);
        record_wipe(update_time);
        #4000;
        ready_mode = 0;
        #20000;
        trst_n = 1'b0;
        #200;
        trst_n = 1'b1;
        repeat (4)
            @(posedge tck);
        u_tap.go_idle_from_reset();
        read_bist_status();
        if (bist_status[1:0] != 2'b10)
            fail($sformatf("BIST_STATUS %09h after trst_n during a run, expected running", bist_status));
        write_start(1'b1, done_time, captured);
        if (captured !== 1'b0)
            fail("START not cleared by trst_n");
        wait_bist_done("second run", 150000.0, done_time);
        wait_frames(10, 12000.0);
        first = first_frame_after(update_time + 10240.0 * clk_period);
        if (first >= frames.size() || frames[first].done_time > update_time + 17000.0 * clk_period)
            fail("frames resumed only after a second run: a START during the run was not ignored");
        check_held_frames(update_time, "second run");
        check_steady(4'hF, first, "after the second run");

        // Core reset during a run
        $display("[%s] rst_n during a BIST run", test_name);
        write_start(1'b0, update_time, captured);
        write_start(1'b1, update_time, captured);
        #20000;
        read_bist_status();
        if (bist_status[1:0] != 2'b10)
            fail($sformatf("BIST_STATUS %09h in the third run, expected running", bist_status));
        core_reset(100.0);
        read_bist_status();
        if (bist_status[1:0] != 2'b00)
            fail($sformatf("BIST_STATUS %09h after rst_n during a run, expected neither done nor running", bist_status));
        check_core_recovery("rst_n during a BIST run");
    endtask

    // Write buffer run
    // Port B of the notch memory writes back 64 words in a frame, so an
    // unused notch word goes in the few free cycles, which come in every frame.
    // During a BIST run no word is written, so the buffer holds the first
    // four writes to each partition and drops the rest.
    localparam int HELD_SLOTS [5] = '{3, 5, 7, 9, 11};
    localparam int SATURATING_WRITES = 21;

    function automatic int held_weight(int partition, int index);
        return (4 + index + partition) << 19;
    endfunction

    task automatic test_writes();
        logic captured;
        realtime update_time;
        realtime done_time;
        int drops_before;
        int drops;
        int checked;
        int number;
        int channel;
        int observed;
        longint estimate;
        int expected;
        int first;
        realtime paced_from;
        live_start();
        u_tap.go_idle_from_reset();
        wait_cycles(300);
        start_ports(2, 1'b1);
        wait_frames(6, 10000.0);

        // Unused notch words at the sustained rate, one a partition in every frame period
        $display("[%s] unused notch words of every partition, one a partition every %0.0f ns", test_name, FRAME_NS);
        drops_before = int'(frames[frames.size() - 1].word[33][11:6]);
        for (int i = 0; i < 16; i++) begin
            paced_from = $realtime;
            for (int p = 0; p < 4; p++)
                send_notch(p, 64 + 12 * i + 3 * p, 32'h5A00_0000 | (i << 8) | p);
            #(paced_from + FRAME_NS - $realtime);
        end
        wait_downlink();
        wait_frames(4, 5000.0);
        drops = int'(frames[frames.size() - 1].word[33][11:6]) - drops_before;
        $display("[%s] %0d of 64 unused notch writes dropped", test_name, drops);
        if (drops != 0)
            fail($sformatf("%0d of 64 notch writes dropped at one word a partition a frame, the sustained rate",
                           drops));

        // Writes held through a BIST run
        // Each partition gets a notch word of slot 15 and then five
        // coefficient words of the active set: the last two must be dropped,
        // and after the run the three held ones must be in use and the
        // dropped ones not.
        $display("[%s] a notch word and five coefficient words to each partition during a BIST run", test_name);
        drops_before = int'(frames[frames.size() - 1].word[33][11:6]);
        mem_drops_allowed = 1'b1;
        mem_drop_count = drops_before;
        write_start(1'b1, update_time, captured);
        forbid_from.push_back(update_time + 12.0 * clk_period);
        forbid_to.push_back(update_time + 10240.0 * clk_period);
        record_wipe(update_time);
        #10000;
        if (frames[frames.size() - 1].status_time > $realtime - 5000.0)
            fail("frames still leaving 5 us before the writes, so the BIST run may not have started");
        for (int p = 0; p < 4; p++) begin
            send_notch(p, 4 * 15 + 3, 32'h1357_2468);
            for (int j = 0; j < 5; j++) begin
                if (j < 3)
                    send_coefficient(p, 4 * HELD_SLOTS[j], tap_word(0, held_weight(p, j)), 1'b1);
                else
                    queue_coefficient(p, 4 * HELD_SLOTS[j], tap_word(0, held_weight(p, j)));
            end
        end
        wait_downlink();
        wait_bist_done("run with writes held", 150000.0, done_time);
        wait_frames(12, 12000.0);
        drops = int'(frames[frames.size() - 1].word[33][11:6]) - drops_before;
        $display("[%s] %0d of 24 writes during the run dropped", test_name, drops);
        if (drops != 8)
            fail($sformatf("%0d of 24 writes during the BIST run dropped, expected 2 a partition by the four-entry buffer",
                           drops));

        // Held words in use and dropped ones not, in the frames after the run
        checked = 0;
        foreach (frames[i]) begin
            if (frames[i].done_time < done_time + 2000.0)
                continue;
            number = frames[i].number;
            for (int p = 0; p < 4; p++) begin
                for (int j = 0; j < 5; j++) begin
                    channel = 16 * p + HELD_SLOTS[j];
                    if (!frames[i].dknown[channel] || !median_by_number.exists(number))
                        continue;
                    estimate = (longint'(held_weight(p, j)) * longint'(median_by_number[number])) >>> 22;
                    if (estimate == 0)
                        continue;
                    observed = channel_value(frames[i], channel);
                    checked++;
                    if (j < 3 && observed != clamp_output(longint'(frames[i].dval[channel]) - estimate))
                        fail($sformatf("frame %0d: channel %0d reads %0d, without the coefficient word held through the run",
                                       number, channel, observed));
                    if (j >= 3 && observed != frames[i].dval[channel])
                        fail($sformatf("frame %0d: channel %0d reads %0d, with a coefficient word that was to be dropped",
                                       number, channel, observed));
                end
            end
        end
        $display("[%s] %0d channels checked for the held and dropped words", test_name, checked);
        if (checked < 40)
            fail($sformatf("only %0d channels could show whether the held and dropped words are in use", checked));
        mem_drops_allowed = 1'b0;
        wait_frames(4, 5000.0);

        // Drop counter past 63 in a second BIST run
        // Each partition holds the first four of its unused notch words and drops the rest.
        drops_before = int'(frames[frames.size() - 1].word[33][11:6]);
        expected = drops_before + 4 * (SATURATING_WRITES - 4);
        $display("[%s] %0d unused notch words to each partition during a second BIST run, %0d drops in all",
                 test_name, SATURATING_WRITES, expected);
        if (expected < COUNTER_MAX + 10)
            fail($sformatf("only %0d memory writes dropped, fewer than ten past 63", expected));
        write_start(1'b0, update_time, captured);
        write_start(1'b1, update_time, captured);
        forbid_from.push_back(update_time + 12.0 * clk_period);
        forbid_to.push_back(update_time + 10240.0 * clk_period);
        record_wipe(update_time);
        #10000;
        if (frames[frames.size() - 1].status_time > $realtime - 5000.0)
            fail("frames still leaving 5 us before the writes, so the second BIST run may not have started");
        for (int i = 0; i < SATURATING_WRITES; i++)
            for (int p = 0; p < 4; p++)
                queue_notch(p, 64 + 8 * i + 2 * p, 32'h7E00_0000 | (i << 8) | p);
        wait_downlink();
        mem_drop_count = expected;
        first = frames.size();
        wait_bist_done("run with the drop counter past 63", 150000.0, done_time);
        wait_frames(8, 12000.0);
        if (check_counter(first, WRITES_DROPPED_BIT, saturated(expected), "memory writes dropped past 63") < 8)
            fail("fewer than eight status words after the second BIST run");

        // Core reset clears the counter
        $display("[%s] rst_n with the drop counter at 63", test_name);
        @(negedge clk);
        core_reset(100.0);
        check_core_recovery("rst_n with the drop counter at 63");
        if (check_counter(epoch_start_index, WRITES_DROPPED_BIT, 0, "memory writes dropped after rst_n") < 5)
            fail("fewer than five status words after rst_n");
    endtask

endmodule
