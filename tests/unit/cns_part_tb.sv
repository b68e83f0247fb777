// Partition unit bench

module cns_part_tb;

    timeunit 1ns;
    timeprecision 10ps;

    localparam int LATENCY = 14;
    localparam int TAPS = cns_part_pkg::TAPS;
    localparam int WATCHDOG_CYCLES = 200000;

    // Clock and ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        smp_valid = 1'b0;
    logic [3:0]  smp_chan = '0;
    logic        smp_absent = 1'b0;
    logic [12:0] smp_data = '0;
    logic [12:0] med_value = '0;
    logic        out_valid;
    logic [3:0]  out_chan;
    logic [15:0] out_data;
    logic        cfg_valid = 1'b0;
    logic [1:0]  cfg_target = '0;
    logic [7:0]  cfg_addr = '0;
    logic [95:0] cfg_data = '0;
    logic        stat_ready;
    logic        stat_idle;
    logic        stat_cfg_drop;
    logic        bist_en = 1'b0;
    logic        bist_men = 1'b0;
    logic        bist_wen = 1'b0;
    logic        bist_port = 1'b0;
    logic [7:0]  bist_addr = '0;
    logic        bist_inv = 1'b0;
    logic        bist_chk = 1'b0;
    logic        bist_clr = 1'b0;
    logic [7:0]  bist_fail;
    logic [1:0]  scan_out;

    always #3.759 clk = ~clk;

    cns_part u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .smp_valid     (smp_valid),
        .smp_chan      (smp_chan),
        .smp_absent    (smp_absent),
        .smp_data      (smp_data),
        .med_value     (med_value),
        .out_valid     (out_valid),
        .out_chan      (out_chan),
        .out_data      (out_data),
        .cfg_valid     (cfg_valid),
        .cfg_target    (cfg_target),
        .cfg_addr      (cfg_addr),
        .cfg_data      (cfg_data),
        .stat_ready    (stat_ready),
        .stat_idle     (stat_idle),
        .stat_cfg_drop (stat_cfg_drop),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_port     (bist_port),
        .bist_addr     (bist_addr),
        .bist_inv      (bist_inv),
        .bist_chk      (bist_chk),
        .bist_clr      (bist_clr),
        .bist_fail     (bist_fail),
        .scan_en       (1'b0),
        .scan_in       (2'b00),
        .scan_out      (scan_out)
    );

    // Results
    int passed = 0;
    int failed = 0;
    longint cycle = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("  FAIL at cycle %0d: %s", cycle, what);
            end
        end
    endtask

    // Count rising edges; inputs change and outputs are sampled at the falling edge
    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic step(input int count = 1);
        repeat (count) @(negedge clk);
    endtask

    // Reference state
    logic [95:0] model_coef [256];
    logic [31:0] model_notch [256];
    bit          model_pending [16];
    bit          model_sign [16];
    longint      model_history [TAPS + 1];
    logic [4:0]  shadow_lms = {1'b1, 4'd6};
    logic [14:0] shadow_notch = {3'b000, 4'd4, 4'd5, 4'd5};
    bit          shadow_set = 1'b0;
    int          drops = 0;

    // A memory word written while frames read it
    bit          race_open = 1'b0;
    bit          race_notch = 1'b0;
    logic [7:0]  race_addr;
    logic [95:0] race_value;
    int          race_frames;
    int          races_early;
    int          races_late;
    int          races_undecided;

    typedef struct {
        int          chan;
        longint      sample;
        bit          absent;
        longint      issued;
        logic [4:0]  lms;
        logic [14:0] notch;
        bit          set;
        longint      history [TAPS + 1];
    } slot_t;

    slot_t queue [$];

    function automatic longint clamp(input longint value, input longint low, input longint high);
        if (value < low) begin
            return low;
        end
        if (value > high) begin
            return high;
        end
        return value;
    endfunction

    function automatic longint sign_of(input longint value);
        return value < 0 ? -1 : 1;
    endfunction

    function automatic longint field16(input logic [15:0] bits);
        return longint'($signed(bits));
    endfunction

    // One notch section, straight from the interface formulas
    function automatic void section(input longint s, input longint s1, input longint s2, input longint t1, input longint t2,
                                    input longint a, input int r, input bit enable, input bit adapt, input int nmu,
                                    output longint out, output longint a_next);
        longint p1;
        longint ra;
        longint p2;
        longint q;
        longint t;

        p1 = (a * s1) >>> 14;
        ra = a - (a >>> r);
        p2 = (ra * t1) >>> 14;
        q = t2 - (t2 >>> (r - 1)) + (t2 >>> (2 * r));
        t = clamp(s + p1 + s2 - p2 - q, -32767, 32767);
        out = enable ? t : s;
        a_next = a;
        if (enable && adapt) begin
            a_next = clamp(a - sign_of(t) * sign_of(s1) * (longint'(1) << nmu), -32767, 32767);
        end
    endfunction

    // One channel sample, without committing any state
    function automatic void process(input slot_t slot, input logic [95:0] words [4], input logic [31:0] states [4],
                                    output logic [15:0] out, output logic [95:0] new_words [4], output logic [31:0] new_states [4]);
        longint w [TAPS];
        longint sum;
        longint estimate;
        longint e;
        longint out1;
        longint out2;
        longint a1_next;
        longint a2_next;
        int     mu;
        bit     update;

        new_words = words;
        new_states = states;
        if (slot.absent) begin
            out = 16'h8000;
            return;
        end

        for (int k = 0; k < TAPS; k++) begin
            w[k] = longint'($signed(words[k / 4][24 * (k % 4) +: 24]));
        end

        mu = int'(slot.lms[3:0]);
        update = slot.lms[4] && model_pending[slot.chan];
        if (update) begin
            for (int k = 0; k < TAPS; k++) begin
                longint direction;
                direction = (model_sign[slot.chan] ? -1 : 1) * sign_of(slot.history[k + 1]);
                w[k] = clamp(w[k] + direction * (longint'(1) << (mu + 4)), -(longint'(1) << 23), (longint'(1) << 23) - 1);
            end
        end

        sum = 0;
        for (int k = 0; k < TAPS; k++) begin
            sum += w[k] * slot.history[k];
        end
        estimate = sum >>> 22;
        e = clamp(slot.sample - estimate, -32767, 32767);

        section(e, field16(states[0][31:16]), field16(states[0][15:0]), field16(states[1][31:16]), field16(states[1][15:0]),
                field16(states[3][31:16]), int'(slot.notch[3:0]) + 1, slot.notch[12], slot.notch[14], int'(slot.notch[11:8]),
                out1, a1_next);
        section(out1, field16(states[1][31:16]), field16(states[1][15:0]), field16(states[2][31:16]), field16(states[2][15:0]),
                field16(states[3][15:0]), int'(slot.notch[7:4]) + 1, slot.notch[13], slot.notch[14], int'(slot.notch[11:8]),
                out2, a2_next);

        out = 16'(out2);
        for (int j = 0; j < TAPS / 4; j++) begin
            for (int i = 0; i < 4; i++) begin
                new_words[j][24 * i +: 24] = 24'(w[4 * j + i]);
            end
        end
        new_states[0] = {16'(e), states[0][31:16]};
        new_states[1] = {16'(out1), states[1][31:16]};
        new_states[2] = {16'(out2), states[2][31:16]};
        new_states[3] = {16'(a1_next), 16'(a2_next)};
    endfunction

    function automatic int coef_addr(input bit set, input int chan, input int word);
        return (set ? 128 : 0) + 4 * chan + word;
    endfunction

    // Check one cleaned sample against the model, both ways while a write races the frame
    task automatic check_output();
        slot_t       slot;
        logic [95:0] words [4];
        logic [95:0] racing_words [4];
        logic [31:0] states [4];
        logic [31:0] racing_states [4];
        logic [15:0] expected;
        logic [15:0] racing_expected;
        logic [95:0] new_words [4];
        logic [95:0] racing_new_words [4];
        logic [31:0] new_states [4];
        logic [31:0] racing_new_states [4];
        bit          racing;
        bit          take_race;

        if (queue.size() == 0) begin
            check(1'b0, "output with no sample in flight");
            return;
        end
        slot = queue.pop_front();
        check(out_chan == 4'(slot.chan), $sformatf("channel %0d out, %0d expected", out_chan, slot.chan));
        check(cycle - slot.issued == longint'(LATENCY), $sformatf("latency %0d", cycle - slot.issued));

        for (int j = 0; j < 4; j++) begin
            words[j] = model_coef[coef_addr(slot.set, slot.chan, j)];
            states[j] = model_notch[4 * slot.chan + j];
        end
        process(slot, words, states, expected, new_words, new_states);

        racing = 1'b0;
        racing_words = words;
        racing_states = states;
        for (int j = 0; j < 4; j++) begin
            if (race_open && !race_notch && j < TAPS / 4 && coef_addr(slot.set, slot.chan, j) == int'(race_addr)) begin
                racing = 1'b1;
                racing_words[j] = race_value;
            end
            if (race_open && race_notch && 4 * slot.chan + j == int'(race_addr)) begin
                racing = 1'b1;
                racing_states[j] = race_value[31:0];
            end
        end

        take_race = 1'b0;
        if (racing) begin
            process(slot, racing_words, racing_states, racing_expected, racing_new_words, racing_new_states);
            take_race = out_data == racing_expected && out_data != expected;
            check(out_data == expected || out_data == racing_expected,
                  $sformatf("chan %0d racing: got %h, old %h, new %h", slot.chan, out_data, expected, racing_expected));
            race_frames++;
            check(take_race || race_frames <= 2, "racing write not seen within two frames");
        end else begin
            check(out_data == expected, $sformatf("chan %0d sample %0d: got %h expected %h", slot.chan, slot.sample, out_data, expected));
        end

        if (take_race) begin
            new_words = racing_new_words;
            new_states = racing_new_states;
            race_open = 1'b0;
            if (race_frames <= 1) begin
                races_early++;
            end else begin
                races_late++;
            end
        end
        for (int j = 0; j < TAPS / 4; j++) begin
            model_coef[coef_addr(slot.set, slot.chan, j)] = new_words[j];
        end
        for (int j = 0; j < 4; j++) begin
            model_notch[4 * slot.chan + j] = new_states[j];
        end
        if (slot.absent) begin
            model_pending[slot.chan] = 1'b0;
        end else begin
            model_pending[slot.chan] = 1'b1;
            model_sign[slot.chan] = new_states[0][31];
        end
    endtask

    always @(negedge clk) begin
        if (rst_n && out_valid) begin
            check_output();
        end
        if (rst_n && stat_cfg_drop) begin
            drops++;
        end
    end

    // Close a race once its frames are out
    // Outputs that come out alike either way leave the model state alike, and the memory
    // compare that follows shows whether the configured word landed.
    task automatic finish_race();
        if (!race_open) begin
            return;
        end
        races_undecided++;
        if (race_notch) begin
            model_notch[race_addr] = race_value[31:0];
        end else begin
            model_coef[race_addr] = race_value;
        end
        race_open = 1'b0;
    endtask

    // Register values
    function automatic logic [31:0] lms_word(input int mu, input bit enable);
        return {23'd0, enable, 4'd0, 4'(mu)};
    endfunction

    function automatic logic [31:0] notch_word(input int r1, input int r2, input int nmu, input bit enable1, input bit enable2, input bit adapt);
        return {13'd0, adapt, enable2, enable1, 4'd0, 4'(nmu), 4'(r2), 4'(r1)};
    endfunction

    // Configuration writes
    task automatic write_register(input int addr, input logic [31:0] value);
        cfg_valid = 1'b1;
        cfg_target = 2'd0;
        cfg_addr = 8'(addr);
        cfg_data = 96'(value);
        step();
        cfg_valid = 1'b0;
        if (addr == 0) begin
            shadow_lms = {value[8], value[3:0]};
        end else if (addr == 1) begin
            shadow_notch = {value[18:16], value[11:0]};
        end else if (addr == 2) begin
            shadow_set = value[0];
        end
    endtask

    task automatic write_coef(input int addr, input logic [95:0] value, input bit model_now = 1'b1);
        cfg_valid = 1'b1;
        cfg_target = 2'd1;
        cfg_addr = 8'(addr);
        cfg_data = value;
        step();
        cfg_valid = 1'b0;
        if (model_now) begin
            model_coef[addr] = value;
        end
    endtask

    task automatic write_notch(input int addr, input logic [31:0] value);
        cfg_valid = 1'b1;
        cfg_target = 2'd2;
        cfg_addr = 8'(addr);
        cfg_data = 96'(value);
        step();
        cfg_valid = 1'b0;
        model_notch[addr] = value;
    endtask

    // Frames
    function automatic logic [95:0] random_word(input int magnitude);
        logic [95:0] word;
        for (int i = 0; i < 4; i++) begin
            word[24 * i +: 24] = 24'($urandom_range(2 * magnitude) - magnitude);
        end
        return word;
    endfunction

    function automatic longint random_sample(input longint median, input int spread);
        longint value;
        value = median + longint'($urandom_range(2 * spread)) - longint'(spread);
        return clamp(value, -4096, 4095);
    endfunction

    task automatic send_frame(input longint median, input int spread, input int absent_rate, input int gap,
                              input int register_slot = -1, input int register_addr = 0, input logic [31:0] register_value = '0);
        slot_t slot;

        for (int k = TAPS; k > 0; k--) begin
            model_history[k] = model_history[k - 1];
        end
        model_history[0] = median;
        slot.lms = shadow_lms;
        slot.notch = shadow_notch;
        slot.set = shadow_set;
        slot.history = model_history;

        for (int c = 0; c < 16; c++) begin
            slot.chan = c;
            slot.sample = random_sample(median, spread);
            slot.absent = int'($urandom_range(99)) < absent_rate;
            slot.issued = cycle;
            queue.push_back(slot);
            smp_valid = 1'b1;
            smp_chan = 4'(c);
            smp_absent = slot.absent;
            smp_data = 13'(slot.sample);
            med_value = c == 0 ? 13'(median) : 13'($urandom);
            step();
            smp_valid = 1'b0;
            smp_data = 13'($urandom);
            if (c == 1) begin
                check(!stat_idle, "stat_idle low with a frame in flight");
            end
            for (int wait_cycle = 0; wait_cycle < 3; wait_cycle++) begin
                if (c == register_slot && wait_cycle == 0) begin
                    write_register(register_addr, register_value);
                end else begin
                    step();
                end
            end
        end
        step(gap);
    endtask

    task automatic wait_idle();
        int guard;
        guard = 0;
        while ((queue.size() != 0 || !stat_idle) && guard < 1000) begin
            step();
            guard++;
        end
        step(20);
    endtask

    // Memories compared with the model
    task automatic compare_memories(input string phase);
        int mismatches;
        mismatches = 0;
        for (int a = 0; a < 256; a++) begin
            logic [95:0] coef;
            coef = {u_dut.u_coef2.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[a],
                    u_dut.u_coef1.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[a],
                    u_dut.u_coef0.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[a]};
            if (coef !== model_coef[a] || u_dut.u_notch.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== model_notch[a]) begin
                mismatches++;
                if (mismatches <= 4) begin
                    $display("  memory word %0d: coef %h (model %h), notch %h (model %h)", a, coef, model_coef[a],
                             u_dut.u_notch.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[a], model_notch[a]);
                end
            end
        end
        check(mismatches == 0, $sformatf("%s: %0d memory words differ from the model", phase, mismatches));
    endtask

    // BIST bus, as the central sequencer drives it
    task automatic bist_access(input bit write, input bit port, input int addr, input bit inverse, input bit checkerboard);
        bist_men = 1'b1;
        bist_wen = write;
        bist_port = port;
        bist_addr = 8'(addr);
        bist_inv = inverse;
        bist_chk = checkerboard;
        step();
    endtask

    task automatic bist_pass(input bit port, input bit checkerboard, input int fault_macro, input int fault_addr);
        for (int a = 0; a < 256; a++) begin
            bist_access(1'b1, port, a, 1'b0, checkerboard);
        end

        // Flip a bit behind the port's back to see the compare catch it
        bist_men = 1'b0;
        step(3);
        case (fault_macro)
            1: u_dut.u_coef1.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_addr][9] = ~u_dut.u_coef1.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_addr][9];
            3: u_dut.u_notch.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_addr][30] = ~u_dut.u_notch.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_addr][30];
            default: ;
        endcase

        for (int a = 0; a < 256; a++) begin
            bist_access(1'b0, port, a, 1'b0, checkerboard);
        end
        for (int a = 255; a >= 0; a--) begin
            bist_access(1'b1, port, a, 1'b1, checkerboard);
        end
        for (int a = 255; a >= 0; a--) begin
            bist_access(1'b0, port, a, 1'b1, checkerboard);
        end
        bist_men = 1'b0;
        step(6);
    endtask

    // Stimulus
    initial begin
        int          ready_cycles;

        for (int a = 0; a < 256; a++) begin
            model_coef[a] = '0;
            model_notch[a] = '0;
        end
        for (int c = 0; c < 16; c++) begin
            model_pending[c] = 1'b0;
            model_sign[c] = 1'b0;
        end
        for (int k = 0; k <= TAPS; k++) begin
            model_history[k] = 0;
        end

        // Assert the reset before the first clock edge
        $display("cns_part_tb: reset and memory clear");
        #1;
        rst_n = 1'b0;
        step(10);
        rst_n = 1'b1;
        ready_cycles = 0;
        while (!stat_ready && ready_cycles < 1000) begin
            step();
            ready_cycles++;
        end
        check(stat_ready, "stat_ready after reset");
        check(ready_cycles >= 256 && ready_cycles <= 262, $sformatf("memory clear took %0d cycles", ready_cycles));
        check(stat_idle, "stat_idle after reset");
        compare_memories("after reset");

        $display("cns_part_tb: default settings, zero coefficients");
        for (int f = 0; f < 4; f++) begin
            send_frame(longint'($urandom_range(400)) - 200, 300, 10, 2);
        end
        wait_idle();

        $display("cns_part_tb: coefficients and notch words loaded between frames");
        for (int a = 0; a < 64; a++) begin
            write_coef(a, random_word(1 << 20));
            write_coef(128 + a, random_word(1 << 21));
            step(2);
        end
        for (int c = 0; c < 16; c++) begin
            write_notch(4 * c, {16'($urandom_range(2000)), 16'($urandom_range(2000))});
            write_notch(4 * c + 1, {16'($urandom_range(2000)), 16'($urandom_range(2000))});
            write_notch(4 * c + 2, {16'($urandom_range(2000)), 16'($urandom_range(2000))});
            write_notch(4 * c + 3, {16'($urandom_range(65535)), 16'(32768 - $urandom_range(65535))});
            step(4);
        end
        write_notch(200, 32'hDEAD_BEEF);
        write_coef(70, random_word(1000));
        step(20);
        compare_memories("after loading");

        $display("cns_part_tb: LMS and notch sections, settings changed during frames");
        write_register(1, notch_word(3, 2, 4, 1'b1, 1'b1, 1'b1));
        step(4);
        for (int f = 0; f < 24; f++) begin
            logic [31:0] notch_value;
            logic [31:0] lms_value;

            notch_value = notch_word(int'($urandom_range(15)), int'($urandom_range(15)), int'($urandom_range(15)),
                                     1'($urandom_range(1)), 1'($urandom_range(1)), 1'($urandom_range(1)));
            lms_value = lms_word(int'($urandom_range(15)), $urandom_range(9) != 0);
            if (f % 3 == 0) begin
                send_frame(longint'($urandom_range(8000)) - 4000, 4095, 5, 2 + f % 5, 5, 1, notch_value);
            end else if (f % 3 == 1) begin
                send_frame(longint'($urandom_range(600)) - 300, 800, 15, 3, 9, 0, lms_value);
            end else begin
                send_frame(longint'($urandom_range(600)) - 300, 800, 0, 0);
            end
        end
        wait_idle();
        compare_memories("after adapting frames");

        $display("cns_part_tb: saturating coefficients and notch terms");
        write_register(0, lms_word(15, 1'b1));
        write_register(1, notch_word(0, 15, 15, 1'b1, 1'b1, 1'b1));
        for (int a = 0; a < 8; a++) begin
            write_coef(a, {4{24'h7F_FF00}});
            step(2);
        end
        write_notch(3, {16'h7FFF, 16'h8001});
        write_notch(7, {16'h8000, 16'h7FFF});
        step(10);
        for (int f = 0; f < 6; f++) begin
            send_frame(f % 2 == 0 ? 4095 : -4096, 4095, 0, 2);
        end
        wait_idle();
        write_register(0, lms_word(15, 1'b0));
        for (int a = 0; a < 64; a++) begin
            write_coef(a, $urandom_range(1) != 0 ? {4{24'h7F_F000}} : {4{24'h80_1000}});
            step(2);
        end
        step(10);
        for (int f = 0; f < 8; f++) begin
            send_frame(f % 2 == 0 ? 4095 : -4096, 4095, 0, 2, 4, 1,
                       notch_word(int'($urandom_range(15)), int'($urandom_range(15)), int'($urandom_range(15)), 1'b1, 1'b1, 1'b1));
        end
        wait_idle();
        compare_memories("after saturation");

        $display("cns_part_tb: fallback set written during frames, then selected");
        write_register(0, lms_word(6, 1'b1));
        write_register(1, notch_word(6, 1, 5, 1'b1, 1'b1, 1'b0));
        step(4);
        fork
            begin
                for (int f = 0; f < 4; f++) begin
                    send_frame(longint'($urandom_range(600)) - 300, 900, 5, 3);
                end
            end
            begin
                step(30);
                for (int k = 0; k < 12; k++) begin
                    write_coef(128 + 4 * k + (k % 4), random_word(1 << 19));
                    step(20);
                end
            end
        join
        wait_idle();
        compare_memories("after fallback writes");
        write_register(2, 32'd1);
        step(4);
        for (int f = 0; f < 3; f++) begin
            send_frame(longint'($urandom_range(600)) - 300, 900, 5, 3);
        end
        send_frame(longint'($urandom_range(600)) - 300, 900, 5, 3, 7, 2, 32'd0);
        send_frame(longint'($urandom_range(600)) - 300, 900, 5, 3);
        wait_idle();
        compare_memories("after set switch");

        // Notch port B is busy in every cycle of a frame, so nothing drains during the burst
        $display("cns_part_tb: full write buffer");
        drops = 0;
        fork
            send_frame(100, 500, 0, 3);
            begin
                step(16);
                for (int k = 0; k < 6; k++) begin
                    cfg_valid = 1'b1;
                    cfg_target = 2'd2;
                    cfg_addr = 8'(100 + k);
                    cfg_data = 96'($urandom);
                    if (k < 4) begin
                        model_notch[100 + k] = cfg_data[31:0];
                    end
                    step();
                end
                cfg_valid = 1'b0;
            end
        join
        wait_idle();
        check(drops == 2, $sformatf("%0d writes dropped, 2 expected", drops));
        compare_memories("after drops");

        // Keep both outcomes of a race apart, with moderate coefficients and the notch sections off
        $display("cns_part_tb: active word written while frames read it");
        write_register(0, lms_word(6, 1'b0));
        write_register(1, notch_word(5, 5, 4, 1'b0, 1'b0, 1'b0));
        for (int a = 0; a < 64; a++) begin
            write_coef(a, random_word(1 << 18));
            step(2);
        end
        step(10);
        races_early = 0;
        races_late = 0;
        races_undecided = 0;
        for (int trial = 0; trial < 6; trial++) begin
            int chan;
            int word_index;

            // Half the trials write channel 0 late in a frame, to meet the next frame in the gap
            chan = trial % 2 == 0 ? 0 : int'($urandom_range(15));
            word_index = trial % 2 == 0 ? 0 : int'($urandom_range(TAPS / 4 - 1));
            send_frame(longint'($urandom_range(2000)) - 1000, 900, 0, 3);
            fork
                send_frame(longint'($urandom_range(2000)) - 1000, 900, 0, 3 + 2 * (trial % 3));
                begin
                    step(trial % 2 == 0 ? 52 + int'($urandom_range(10)) : 4 * int'($urandom_range(15)) + int'($urandom_range(3)));
                    race_addr = 8'(coef_addr(1'b0, chan, word_index));
                    race_value = random_word(1 << 21);
                    race_frames = 0;
                    race_open = 1'b1;
                    write_coef(int'(race_addr), race_value, 1'b0);
                end
            join
            for (int f = 0; f < 3; f++) begin
                send_frame(longint'($urandom_range(2000)) - 1000, 900, 0, 3);
            end
            wait_idle();
            finish_race();
        end
        $display("cns_part_tb: %0d racing writes seen by the next read, %0d one frame later, %0d with outputs alike",
                 races_early, races_late, races_undecided);
        races_early = 0;
        races_late = 0;
        races_undecided = 0;

        $display("cns_part_tb: active notch word written while frames read it");
        write_register(1, notch_word(5, 3, 4, 1'b1, 1'b1, 1'b0));
        step(4);
        for (int trial = 0; trial < 6; trial++) begin
            int chan;

            chan = trial % 2 == 0 ? 0 : int'($urandom_range(15));
            send_frame(longint'($urandom_range(2000)) - 1000, 900, 0, 3);
            fork
                send_frame(longint'($urandom_range(2000)) - 1000, 900, 0, 3 + 2 * (trial % 3));
                begin
                    step(trial % 2 == 0 ? 52 + int'($urandom_range(10)) : 4 * int'($urandom_range(15)) + int'($urandom_range(3)));
                    race_addr = 8'(4 * chan + 3);
                    race_value = 96'({model_notch[4 * chan + 3][31:16], 16'($urandom_range(60000) - 30000)});
                    race_frames = 0;
                    race_notch = 1'b1;
                    race_open = 1'b1;
                    cfg_valid = 1'b1;
                    cfg_target = 2'd2;
                    cfg_addr = race_addr;
                    cfg_data = race_value;
                    step();
                    cfg_valid = 1'b0;
                end
            join
            for (int f = 0; f < 3; f++) begin
                send_frame(longint'($urandom_range(2000)) - 1000, 900, 0, 3);
            end
            wait_idle();
            finish_race();
        end
        race_notch = 1'b0;
        $display("cns_part_tb: %0d racing writes seen by the next read, %0d one frame later, %0d with outputs alike",
                 races_early, races_late, races_undecided);
        wait_idle();
        compare_memories("after racing writes");

        $display("cns_part_tb: BIST with injected faults, then the clear");
        bist_en = 1'b1;
        step(3);
        check(!stat_ready, "stat_ready low during BIST");
        bist_pass(1'b0, 1'b0, 1, 17);
        check(bist_fail == 8'b0000_0100, $sformatf("fail bits %b after port A solid pass", bist_fail));
        bist_clr = 1'b1;
        step();
        bist_clr = 1'b0;
        step(8);
        check(bist_fail == 8'b0, $sformatf("fail bits %b after clear", bist_fail));
        bist_pass(1'b0, 1'b1, 0, 0);
        check(bist_fail == 8'b0, $sformatf("fail bits %b after port A checkerboard pass", bist_fail));
        bist_pass(1'b1, 1'b0, 0, 0);
        bist_pass(1'b1, 1'b1, 3, 200);
        check(bist_fail == 8'b1000_0000, $sformatf("fail bits %b after port B passes", bist_fail));
        write_notch(9, 32'h1234_5678);
        write_coef(131, 96'h1_2345_6789_ABCD_EF01);
        step();
        bist_en = 1'b0;
        step(2);
        check(!stat_ready, "stat_ready low until the clear after BIST");
        for (int a = 0; a < 256; a++) begin
            model_coef[a] = '0;
            model_notch[a] = '0;
        end
        for (int c = 0; c < 16; c++) begin
            model_pending[c] = 1'b0;
        end
        model_notch[9] = 32'h1234_5678;
        model_coef[131] = 96'h1_2345_6789_ABCD_EF01;
        ready_cycles = 0;
        while (!stat_ready && ready_cycles < 1000) begin
            step();
            ready_cycles++;
        end
        check(ready_cycles >= 256 && ready_cycles <= 264, $sformatf("clear after BIST took %0d cycles", ready_cycles));
        step(10);
        compare_memories("after BIST clear");
        check(bist_fail == 8'b1000_0000, "fail bits kept after the run");

        $display("cns_part_tb: frames after BIST");
        for (int f = 0; f < 4; f++) begin
            send_frame(longint'($urandom_range(600)) - 300, 900, 10, 2);
        end
        wait_idle();
        compare_memories("at the end");
        check(queue.size() == 0, "every sample came out");
        check(scan_out == 2'b00, "scan outputs tied low");

        $display("cns_part_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $display("cns part: FAIL");
            $fatal(1, "%0d checks failed", failed);
        end
        $display("cns part: PASS");
        $finish;
    end

    // Watchdog
    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $display("cns_part_tb: watchdog expired after %0d cycles", WATCHDOG_CYCLES);
        $display("cns part: FAIL");
        $fatal(1, "watchdog");
    end

endmodule
