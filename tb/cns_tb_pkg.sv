// Bench reference package

package cns_tb_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // Register map
    localparam int REG_CTRL     = 'h0000;
    localparam int REG_MED_THR  = 'h0001;
    localparam int REG_MED_MIN  = 'h0002;
    localparam int REG_MASK0    = 'h0003;
    localparam int REG_MASK1    = 'h0004;
    localparam int REG_LMS      = 'h0010;
    localparam int REG_NOTCH    = 'h0011;
    localparam int REG_COEF_SET = 'h0012;
    localparam int REG_PEDESTAL = 'h0100;

    localparam logic [31:0] IDCODE_VALUE = 32'h1C5E_0001;

    // TAP instructions
    localparam logic [3:0] IR_IDCODE      = 4'b0001;
    localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
    localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BYPASS      = 4'b1111;

    // Run-wide error count
    int errors = 0;
    int error_limit = 30;

    function automatic void fail(string message);
        errors++;
        if (errors <= error_limit)
            $display("ERROR at %0.3f ns: %s", $realtime, message);
    endfunction

    // Register bits that exist
    function automatic logic [31:0] register_bits(int address);
        if (address >= REG_PEDESTAL && address < REG_PEDESTAL + 64)
            return 32'h0000_0FFF;
        case (address)
            REG_CTRL:     return 32'h0000_0001;
            REG_MED_THR:  return 32'h0000_1FFF;
            REG_MED_MIN:  return 32'h0000_007F;
            REG_MASK0:    return 32'hFFFF_FFFF;
            REG_MASK1:    return 32'hFFFF_FFFF;
            REG_LMS:      return 32'h0000_010F;
            REG_NOTCH:    return 32'h0007_0FFF;
            REG_COEF_SET: return 32'h0000_0001;
            default:      return 32'h0000_0000;
        endcase
    endfunction

    function automatic bit register_mapped(int address);
        if (address >= REG_PEDESTAL && address < REG_PEDESTAL + 64)
            return 1'b1;
        case (address)
            REG_CTRL, REG_MED_THR, REG_MED_MIN, REG_MASK0, REG_MASK1,
            REG_LMS, REG_NOTCH, REG_COEF_SET:
                return 1'b1;
            default:
                return 1'b0;
        endcase
    endfunction

    // Status counters hold at 63 once they reach it
    localparam int COUNTER_MAX = 63;

    function automatic int saturated(int count);
        return (count > COUNTER_MAX) ? COUNTER_MAX : count;
    endfunction

    function automatic logic [31:0] register_reset(int address);
        if (address >= REG_PEDESTAL && address < REG_PEDESTAL + 64)
            return 32'd2048;
        case (address)
            REG_CTRL:    return 32'd1;
            REG_MED_THR: return 32'd256;
            REG_LMS:     return 32'h0000_0106;
            REG_NOTCH:   return 32'h0000_0455;
            default:     return 32'd0;
        endcase
    endfunction

    // Integer hash for the sample pattern
    function automatic int unsigned mix(int unsigned a, int unsigned b);
        int unsigned x;
        x = a ^ (b * 32'h9E37_79B9);
        x = x ^ (x >> 16);
        x = x * 32'h85EB_CA6B;
        x = x ^ (x >> 13);
        x = x * 32'hC2B2_AE35;
        x = x ^ (x >> 16);
        return x;
    endfunction

    // Generated ADC code of port, port frame and slot
    // The common term depends on the frame alone, so that the median follows it.
    function automatic logic [11:0] pattern_sample(int seed, int port, int seq, int slot);
        int unsigned frame_hash;
        int unsigned channel_hash;
        int value;
        frame_hash = mix(seed, seq);
        channel_hash = mix(frame_hash ^ 32'h5A5A_0000, port * 16 + slot);
        value = 2048 + 30 * ((port * 16 + slot) % 7) - 90;
        value += int'(frame_hash % 301) - 150;
        value += int'(channel_hash % 61) - 30;
        if ((channel_hash >> 8) % 19 == 0)
            value += 700;
        if ((channel_hash >> 16) % 97 == 0)
            value = 0;
        if ((channel_hash >> 16) % 97 == 1)
            value = 4095;
        if (value < 0)
            value = 0;
        if (value > 4095)
            value = 4095;
        return value[11:0];
    endfunction

    // Median unit reference
    function automatic void median_reference(
        input  int value [64],
        input  bit available [64],
        input  int previous,
        input  int threshold,
        input  int minimum_setting,
        output int result,
        output bit fallback,
        output int candidates
    );
        int count_available;
        int count_unprotected;
        int minimum;
        int difference;
        int pick [$];
        bit unprotected [64];
        count_available = 0;
        count_unprotected = 0;
        for (int c = 0; c < 64; c++) begin
            difference = value[c] - previous;
            if (difference < 0)
                difference = -difference;
            unprotected[c] = available[c] && difference <= threshold;
            if (available[c])
                count_available++;
            if (unprotected[c])
                count_unprotected++;
        end
        minimum = (minimum_setting != 0) ? minimum_setting : count_available / 2;
        fallback = !(count_unprotected >= minimum && count_unprotected > 0);
        for (int c = 0; c < 64; c++) begin
            if (fallback ? available[c] : unprotected[c])
                pick.push_back(value[c]);
        end
        candidates = pick.size();

        // Sort by insertion
        // The queue sort of Verilator 5.046 orders int values as unsigned, so it is not used.
        for (int i = 1; i < candidates; i++) begin
            int key;
            int j;
            key = pick[i];
            j = i - 1;
            while (j >= 0 && pick[j] > key) begin
                pick[j + 1] = pick[j];
                j--;
            end
            pick[j + 1] = key;
        end
        if (candidates == 0)
            result = previous;
        else
            result = pick[(candidates - 1) / 2];
    endfunction

    // FIR estimate from four coefficient words and the median history
    function automatic longint fir_estimate(input logic [95:0] words [4], input int history [16]);
        longint sum;
        longint weight;
        logic [23:0] field;
        sum = 0;
        for (int k = 0; k < 16; k++) begin
            field = words[k / 4][24 * (k % 4) +: 24];
            weight = longint'($signed(field));
            sum += weight * longint'(history[k]);
        end
        return sum >>> 22;
    endfunction

    function automatic int clamp_output(longint value);
        if (value > 32767)
            return 32767;
        if (value < -32767)
            return -32767;
        return int'(value);
    endfunction

    // Notch section reference
    function automatic int notch_section(
        input  int sample,
        input  int s1,
        input  int s2,
        input  int t1,
        input  int t2,
        inout  int coefficient,
        input  int shift,
        input  bit enabled,
        input  bit adapt,
        input  int step
    );
        longint p1;
        longint ra;
        longint p2;
        longint q;
        longint t;
        longint a;
        a = longint'(coefficient);
        p1 = (a * longint'(s1)) >>> 14;
        ra = a - (a >>> shift);
        p2 = (ra * longint'(t1)) >>> 14;
        q = longint'(t2) - (longint'(t2) >>> (shift - 1)) + (longint'(t2) >>> (2 * shift));
        t = longint'(clamp_output(longint'(sample) + p1 + longint'(s2) - p2 - q));
        if (enabled && adapt) begin
            a = a - ((t >= 0) == (s1 >= 0) ? 1 : -1) * (longint'(1) << step);
            coefficient = clamp_output(a);
        end
        return enabled ? int'(t) : sample;
    endfunction

    // Coefficient word with one tap set
    function automatic logic [95:0] tap_word(int tap, int weight);
        logic [95:0] word;
        logic [23:0] field;
        word = '0;
        field = weight[23:0];
        word[24 * tap +: 24] = field;
        return word;
    endfunction

endpackage
