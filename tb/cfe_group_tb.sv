module cfe_group_tb;

    import cfe_group_model_pkg::*;

    localparam real SAMPLE_PERIOD = 25.0;
    localparam real INPUT_DELAY = 11.0;
    localparam int TOP_QUEUE = 8;

    // ports
    logic        core_clk = 0;
    logic        core_rst_n = 0;
    logic        smp_free = 0;
    logic        gate_open = 0;
    logic        smp_clk;
    logic        smp_rst_n = 0;
    logic        smp_run = 0;
    logic [13:0] smp_time = '0;
    logic        smp_ped_req = 0;
    logic [95:0] adc_data = '0;
    logic        ped_req;
    logic        reg_valid = 0;
    logic [7:0]  reg_addr = '0;
    logic [15:0] reg_data = '0;
    logic        hit_valid;
    logic        hit_record;
    logic [47:0] hit_data;
    logic [13:0] hit_wm;
    logic        hit_ready = 0;
    logic [7:0]  scan_out;

    assign smp_clk = smp_free & gate_open;

    cfe_group dut (
        .smp_clk(smp_clk),
        .smp_rst_n(smp_rst_n),
        .smp_run(smp_run),
        .smp_time(smp_time),
        .smp_ped_req(smp_ped_req),
        .adc_data(adc_data),
        .ped_req(ped_req),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .reg_valid(reg_valid),
        .reg_addr(reg_addr),
        .reg_data(reg_data),
        .hit_valid(hit_valid),
        .hit_record(hit_record),
        .hit_data(hit_data),
        .hit_wm(hit_wm),
        .hit_ready(hit_ready),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    cfe_group_tracker tracker;
    string test_name;
    int seed;
    real core_period;
    bit failed = 0;
    bit verbose = 0;

    task automatic fail(string reason);
        if (!failed) $display("BENCH FAIL: %s: %s at %0t ps", test_name, reason, $time);
        failed = 1;
        $finish;
    endtask

    // clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.5;
        fork
            forever #(core_period / 2.0) core_clk = ~core_clk;
            forever #(SAMPLE_PERIOD / 2.0) smp_free = ~smp_free;
        join
    end

    // group clock unit: ports the bench drives as the top would
    bit ped_outstanding = 0;
    logic ped_req_seen = 0;
    logic smp_port_rst_n = 0;
    logic core_port_rst_n = 0;
    logic [1:0] unit_reset_sync = '0;
    logic [1:0] group_reset_sync = '0;
    logic [1:0] ped_sync = '0;
    logic [13:0] counter = '0;
    bit run_state = 1;
    bit gate_enable = 1;
    bit stop_request = 0;
    bit stop_closing = 0;
    bit restart_request = 0;
    bit orbit_request = 0;
    logic [1:0] orbit_number = '0;
    bit orbit_every_3564 = 0;
    bit need_start = 1;
    int start_drops = 0;
    longint unsigned edge_count = 0;
    int unsigned accepted = 0;
    logic [13:0] last_time = '0;
    logic [13:0] first_time_after_reset = '0;
    bit first_time_known = 0;

    always @(negedge smp_free) gate_open <= gate_enable;

    function automatic bit stream_live();
        return run_state && gate_enable && unit_reset_sync[1] && !stop_request;
    endfunction

    always @(posedge smp_free) sample_edge();

    task automatic sample_edge();
        logic [95:0] next_data;

        // the partition acknowledges a pedestal request at a gated edge that sees it
        if (gate_open && smp_rst_n && smp_ped_req == ped_req) ped_outstanding = 0;

        // the partition captures what was driven for this edge
        if (gate_open && smp_run && smp_rst_n) begin
            // the fifo's write side may drop the first samples after a sample-side reset, until its
            // synchronizer of the far side's reset fills; the start marker moves to the first one written
            tracker.push_sample(adc_data, smp_time, need_start, start_drops > 0);
            if (start_drops > 0) start_drops--;
            if (need_start) begin
                if (verbose) $display("start marker on sample %0d at time %0d", tracker.next_index, smp_time);
                first_time_after_reset = smp_time;
                first_time_known = 1;
            end
            need_start = 0;
            last_time = smp_time;
            accepted++;
        end
        edge_count++;

        // clock unit registers
        if (!(smp_port_rst_n && core_port_rst_n)) unit_reset_sync = '0;
        else unit_reset_sync = {unit_reset_sync[0], 1'b1};
        if (!smp_port_rst_n) group_reset_sync = '0;
        else group_reset_sync = {group_reset_sync[0], 1'b1};
        if (!unit_reset_sync[1]) begin
            ped_sync = '0;
            need_start = 1;
            start_drops = 2;
        end else begin
            ped_sync = {ped_sync[0], ped_req};
        end

        if (!group_reset_sync[1]) begin
            counter = '0;
            run_state = 1;
            gate_enable = 1;
            stop_closing = 0;
        end else begin
            if (orbit_request) begin
                counter = {orbit_number, 12'd0};
                orbit_request = 0;
            end else if (orbit_every_3564 && counter[11:0] == 12'd3563) begin
                counter = {counter[13:12] + 2'd1, 12'd0};
            end else begin
                counter = counter + 14'd1;
            end
            if (stop_closing) begin
                gate_enable = 0;
                stop_closing = 0;
            end
            if (stop_request) begin
                if (run_state) stop_closing = 1;
                run_state = 0;
                stop_request = 0;
            end
            if (restart_request) begin
                if (!run_state) need_start = 1;
                run_state = 1;
                gate_enable = 1;
                restart_request = 0;
            end
        end

        next_data = generate_word_set(edge_count + 1);

        #0.3;
        if (smp_port_rst_n && core_port_rst_n) smp_rst_n = unit_reset_sync[1];
        smp_ped_req = ped_sync[1];
        #(INPUT_DELAY - 0.3);
        smp_run = run_state;
        smp_time = counter;
        adc_data = next_data;
    endtask

    // ADC signal
    real pulse_start[CHANNELS][$];
    real pulse_amplitude[CHANNELS][$];
    real pulse_tau[CHANNELS][$];
    int baseline[CHANNELS];
    real noise = 2.0;
    real pulse_rate = 0.02;
    real big_pulse_rate = 0.03;
    int parity_error_rate = 1500;
    real rise = 1.0;

    function automatic real pulse_shape(real t, real tau);
        if (t <= 0.0) return 0.0;
        return $exp(-t / tau) - $exp(-t / rise);
    endfunction

    function automatic void add_pulse(int ch, real start, real amplitude, real tau);
        pulse_start[ch].push_back(start);
        pulse_amplitude[ch].push_back(amplitude);
        pulse_tau[ch].push_back(tau);
    endfunction

    function automatic logic [15:0] channel_word(int ch, longint unsigned sample_edge_index, real noise_level,
                                                 int error_rate);
        real value;
        int code;
        bit gain;
        logic [15:0] word;

        value = real'(baseline[ch]);
        if (noise_level > 0.0) value += noise_level * ($urandom_range(2000) / 1000.0 - 1.0);
        gain = 0;
        for (int p = pulse_start[ch].size() - 1; p >= 0; p--) begin
            real t;
            t = real'(sample_edge_index) - pulse_start[ch][p];
            if (t > 12.0 * pulse_tau[ch][p]) begin
                pulse_start[ch].delete(p);
                pulse_amplitude[ch].delete(p);
                pulse_tau[ch].delete(p);
            end else begin
                value += pulse_amplitude[ch][p] * pulse_shape(t, pulse_tau[ch][p]);
                if (t > 0.0 && pulse_amplitude[ch][p] > 3000.0) gain = 1;
            end
        end
        code = int'(value);
        if (code < 0) code = 0;
        if (code > SATURATED_CODE) code = SATURATED_CODE;
        word = {1'b0, gain, 14'(code)};
        word[15] = ^word[14:0];
        if (error_rate > 0 && $urandom_range(error_rate - 1) == 0) word[15] = ~word[15];
        return word;
    endfunction

    bit random_pulses = 1;

    function automatic logic [95:0] generate_word_set(longint unsigned sample_edge_index);
        logic [95:0] data;
        for (int ch = 0; ch < CHANNELS; ch++) begin
            if (random_pulses && $urandom_range(999) < int'(pulse_rate * 1000.0)) begin
                real amplitude;
                amplitude = real'($urandom_range(3000, 40));
                if ($urandom_range(999) < int'(big_pulse_rate * 1000.0)) amplitude = real'($urandom_range(30000, 8000));
                add_pulse(ch, real'(sample_edge_index) - 1.0 + $urandom_range(999) / 1000.0, amplitude,
                          real'($urandom_range(40, 6)));
            end
            data[16*ch +: 16] = channel_word(ch, sample_edge_index, noise, parity_error_rate);
        end
        return data;
    endfunction

    // register bus
    bit stop_pedestal_sent = 0;

    task automatic reg_write(logic [7:0] addr, logic [15:0] data);
        int unsigned next;
        @(posedge core_clk);
        #1;
        reg_valid = 1;
        reg_addr = addr;
        reg_data = data;
        next = tracker.next_index;
        // in a stop, only the first pedestal request is loaded at the first gated edge; later writes
        // wait behind it as outstanding and are sent by the next request after the restart
        if (!stream_live() && addr <= 8'h05 && stop_pedestal_sent) tracker.write_register(addr, data, next, next + 9);
        else if (!stream_live()) tracker.write_register(addr, data, next, next);
        else if (addr <= 8'h05) tracker.write_register(addr, data, next, next + 9);
        else tracker.write_register(addr, data, (next > 3) ? next - 3 : 0, next + 4);
        if (!stream_live() && addr <= 8'h05) stop_pedestal_sent = 1;
    endtask

    task automatic reg_idle();
        @(posedge core_clk);
        #1;
        reg_valid = 0;
    endtask

    // hit port: the top input queue, with hit_ready as space indication
    int occupancy = 0;
    bit drain_enable = 1;
    int drain_percent = 100;
    bit drops_allowed = 0;
    bit wm_resync = 1;
    bit wm_seen = 0;
    logic [13:0] wm_max = '0;
    bit last_entry_known = 0;
    logic [13:0] last_entry_wm = '0;
    bit last_record_known = 0;
    logic [47:0] last_record = '0;
    int unsigned entries = 0;
    int unsigned wm_entries = 0;
    int unsigned overflow_flags = 0;
    bit ready_hold = 0;
    int sample_reset_cycles = 0;
    bit core_wm_strict = 0;

    always @(posedge core_clk) core_edge();

    task automatic core_edge();
        if (hit_valid && !core_rst_n) fail("entry sent during core reset");
        // the core side sees the sample-side reset through its synchronizer and sends nothing while cleared
        if (hit_valid && core_rst_n && sample_reset_cycles >= 6) fail("entry sent while the sample side was in reset");
        sample_reset_cycles = smp_rst_n ? 0 : sample_reset_cycles + 1;

        // one pedestal request at a time
        if (!core_rst_n) begin
            ped_outstanding = 0;
            ped_req_seen = ped_req;
        end else if (ped_req !== ped_req_seen) begin
            if (ped_outstanding) fail("pedestal request toggled before the previous one was acknowledged");
            ped_outstanding = 1;
            ped_req_seen = ped_req;
        end

        if (hit_valid && core_rst_n) begin
            occupancy++;
            if (occupancy > TOP_QUEUE) fail("entry arrived more than three cycles after hit_ready fell");
            check_entry(hit_record, hit_data, hit_wm);
        end
        if (drain_enable && occupancy > 0 && $urandom_range(99) < drain_percent) occupancy--;
        #1;
        hit_ready = core_port_rst_n && !ready_hold && (TOP_QUEUE - occupancy >= 4);
    endtask

    // newest accepted time less 80 samples of real time, skipping the counts an orbit leaves out
    function automatic logic [13:0] watermark_of(logic [13:0] sample_time);
        if (sample_time[11:0] >= 12'd80) return sample_time - 14'd80;
        return sample_time - 14'd612;
    endfunction

    function automatic void wm_reset();
        wm_resync = 1;
        first_time_known = 0;
        last_entry_known = 0;
        last_record_known = 0;
    endfunction

    task automatic check_entry(bit is_record, logic [47:0] record, logic [13:0] wm);
        logic [13:0] newest_wm;
        logic [13:0] floor_wm;
        bit floor_known;
        newest_wm = watermark_of(last_time);
        floor_wm = wm_max;
        floor_known = !wm_resync && wm_seen;
        entries++;

        // a core reset clears the watermark, so the first entry after it follows a sample taken since
        if (core_wm_strict) begin
            if (!first_time_known || time_diff(wm, watermark_of(first_time_after_reset)) < 0)
                fail($sformatf("entry with watermark %0d after the core reset, before any sample since", wm));
            core_wm_strict = 0;
        end

        // watermark
        if (wm_resync) begin
            if (first_time_known && time_diff(wm, watermark_of(first_time_after_reset)) >= 0
                && time_diff(wm, newest_wm) <= 0) begin
                wm_resync = 0;
                wm_seen = 1;
                wm_max = wm;
            end
        end else begin
            if (time_diff(wm, wm_max) < 0) fail($sformatf("watermark %0d moved back from %0d", wm, wm_max));
            if (time_diff(wm, newest_wm) > 0)
                fail($sformatf("watermark %0d ahead of the newest sample time %0d less 80", wm, last_time));
        end

        if (is_record) begin
            if (verbose) $display("record %s wm %0d", record_string(record), wm);
            if (floor_known && time_diff(record[42:29], floor_wm) < 0)
                fail($sformatf("record below watermark %0d: %s", floor_wm, record_string(record)));
            if (last_record_known && record_before(record, last_record))
                fail($sformatf("record out of order: %s after %s", record_string(record), record_string(last_record)));
            if (!tracker.observe(record, drops_allowed)) begin
                show_expected();
                fail(tracker.failure);
            end
            if (record[0]) overflow_flags++;
            last_record = record;
            last_record_known = !wm_resync;
        end else begin
            wm_entries++;
            if (last_entry_known && wm == last_entry_wm)
                fail($sformatf("watermark-only entry with unchanged watermark %0d", wm));
        end
        if (!wm_resync && time_diff(wm, wm_max) > 0) wm_max = wm;
        last_entry_wm = wm;
        last_entry_known = 1;
        if (tracker.failure != "") fail(tracker.failure);
    endtask

    function automatic void show_expected();
        foreach (tracker.hypotheses[0].expected[i]) begin
            if (i < 12) $display("  expected %s", record_string(tracker.hypotheses[0].expected[i].data));
        end
    endfunction

    // sequences
    task automatic wait_samples(int count);
        repeat (count) @(posedge smp_free);
    endtask

    task automatic stop_group();
        stop_request = 1;
        wait_samples(4);
    endtask

    task automatic restart_group();
        stop_pedestal_sent = 0;
        restart_request = 1;
        wait_samples(2);
    endtask

    task automatic group_reset(int edges, real delay_ns = -1.0, int ready_cycles = 0);
        if (delay_ns < 0.0) #($urandom_range(24000) / 1000.0);
        else #(delay_ns);
        smp_port_rst_n = 0;
        smp_rst_n = 0;
        tracker.reset_sample((tracker.next_index > 8) ? tracker.next_index - 8 : 0);
        // samples before the reload, at most 9 after the release, see a pedestal of 0
        tracker.reload_pedestals(tracker.next_index, tracker.next_index + 9);
        wm_reset();
        fork
            begin
                // once the partition has cleared, a record the reset may have lost must stay lost
                repeat (6) @(posedge core_clk);
                #1;
                if (verbose) begin
                    foreach (tracker.hypotheses[0].expected[i])
                        $display("sample reset drops %s", record_string(tracker.hypotheses[0].expected[i].data));
                end
                tracker.discard_optional();
            end
            begin
                if (ready_cycles > 0) begin
                    repeat (ready_cycles) @(posedge core_clk);
                    #1;
                    ready_hold = 0;
                end
            end
        join_none
        wait_samples(edges);
        #1;
        smp_port_rst_n = 1;
    endtask

    task automatic core_reset(int cycles);
        #($urandom_range(7000) / 1000.0);
        core_port_rst_n = 0;
        core_rst_n = 0;
        smp_rst_n = 0;
        hit_ready = 0;
        tracker.reset_core();
        wm_reset();
        core_wm_strict = 1;
        repeat (cycles) @(posedge core_clk);
        occupancy = 0;
        #0.5;
        core_port_rst_n = 1;
        core_rst_n = 1;
    endtask

    int pedestal_value[CHANNELS];

    task automatic set_pedestals(int low, int high);
        for (int ch = 0; ch < CHANNELS; ch++) begin
            pedestal_value[ch] = $urandom_range(high, low);
            baseline[ch] = pedestal_value[ch] + $urandom_range(3);
            reg_write(8'(ch), 16'(pedestal_value[ch]));
        end
        reg_idle();
    endtask

    task automatic configure(int decon_window, int avg_window, int coef, int cfd, int threshold, int shift,
                             int enable);
        reg_write(8'h08, 16'(decon_window - 1));
        reg_write(8'h09, 16'(avg_window - 1));
        reg_write(8'h0A, 16'(coef));
        reg_write(8'h0B, 16'(cfd));
        reg_write(8'h0C, 16'(threshold));
        reg_write(8'h0D, 16'(shift));
        reg_write(8'h0E, 16'(enable));
        reg_idle();
    endtask

    // resets, a short run on defaults, then a stop in which the run's settings are written
    task automatic startup(int decon_window, int avg_window, int coef, int cfd, int threshold, int shift,
                           int enable, int pedestal_low = 100, int pedestal_high = 900);
        for (int ch = 0; ch < CHANNELS; ch++) baseline[ch] = 0;
        #100;
        @(posedge core_clk);
        #0.5;
        core_port_rst_n = 1;
        core_rst_n = 1;
        #40;
        smp_port_rst_n = 1;
        wait_samples(12);
        stop_group();
        wait_samples(12);
        set_pedestals(pedestal_low, pedestal_high);
        configure(decon_window, avg_window, coef, cfd, threshold, shift, enable);
        wait_samples(12);
        restart_group();
    endtask

    task automatic finish_run();
        if (failed) return;
        stop_group();
        drain_enable = 1;
        drain_percent = 100;
        wait_samples(120);
        if (!tracker.finish()) begin
            show_expected();
            fail(tracker.failure);
        end
        if (!last_entry_known || last_entry_wm != watermark_of(last_time))
            fail($sformatf("final watermark %0d, expected %0d", last_entry_wm, watermark_of(last_time)));
        $display("checked records %0d, watermark-only entries %0d, samples accepted %0d, overflow flags %0d",
                 tracker.checked, wm_entries, accepted, overflow_flags);
        $display("timing hypotheses at most %0d", tracker.peak_hypotheses);
        if (tracker.checked == 0) fail("no record checked");
        if (!failed) $display("BENCH PASS");
        $finish;
    endtask

    // runs
    task automatic run_workload();
        longint unsigned window_start;
        int unsigned accepted_start;
        real window_start_ns;
        real msps;

        startup(16, 8, 40, 8'h23, 200, 1, 6'h3F);
        drain_percent = 70;
        wait_samples(200);
        window_start = edge_count;
        accepted_start = accepted;
        window_start_ns = $realtime;
        wait_samples(1800);
        // one sample per channel less at each edge of the window
        msps = (real'(accepted - accepted_start) - 2.0) * CHANNELS / ((edge_count - window_start) * SAMPLE_PERIOD / 1000.0);
        $display("FIGURE sample_rate_msps %0.2f", msps);
        $display("FIGURE workload_start_ns %0.1f", window_start_ns);
        $display("FIGURE workload_end_ns %0.1f", $realtime);
        finish_run();
    endtask

    task automatic run_restart();
        startup(16, 8, 20, 8'h23, 200, 0, 6'h3F);
        pulse_rate = 0.04;
        for (int round = 0; round < 6; round++) begin
            wait_samples($urandom_range(260, 120));
            #($urandom_range(24000) / 1000.0);
            stop_group();
            wait_samples($urandom_range(30, 12));
            // pedestal writes in a stop reach the first sample after the restart
            if (round % 2 == 1) begin
                reg_write(8'($urandom_range(5)), 16'($urandom_range(900, 100)));
                reg_write(8'($urandom_range(5)), 16'($urandom_range(900, 100)));
                reg_idle();
                wait_samples(12);
            end
            restart_group();
        end
        wait_samples(200);
        finish_run();
    endtask

    task automatic run_smp_reset();
        startup(16, 8, 20, 8'h23, 200, 0, 6'h3F);
        wait_samples(300);
        group_reset(3);
        wait_samples(400);
        group_reset(1);
        wait_samples(300);
        // reset during a commanded stop
        stop_group();
        wait_samples(10);
        group_reset(4);
        wait_samples(300);

        // hit_ready rises inside the clear while the watermark has moved
        random_pulses = 0;
        wait_samples(300);
        ready_hold = 1;
        wait_samples(3);
        group_reset(4, 2.0, 10);
        random_pulses = 1;
        pulse_rate = 0.05;
        wait_samples(200);

        // short resets while a released hit is still on its way to the output queue
        for (int round = 0; round < 6; round++) begin
            wait_samples(100);
            do wait_samples(1); while (!tracker.release_ahead());
            wait_samples(1);
            group_reset(1, 10.0 + 2.0 * round);
        end
        wait_samples(200);
        finish_run();
    endtask

    task automatic run_core_reset();
        startup(16, 8, 20, 8'h23, 200, 0, 6'h3F);
        wait_samples(300);
        for (int round = 0; round < 2; round++) begin
            core_reset(5 + round);
            for (int ch = 0; ch < CHANNELS; ch++) baseline[ch] = $urandom_range(3);
            // write in the first cycle after the reset, before the sample side is released
            reg_write(8'h0D, 16'd2);
            reg_write(8'h08, 16'd23);
            reg_write(8'h0A, 16'd12);
            reg_idle();
            wait_samples(150);
            reg_write(8'h03, 16'd5);
            reg_idle();
            wait_samples(300);
        end
        finish_run();
    endtask

    task automatic run_pedestal();
        startup(12, 6, 30, 8'h1B, 150, 0, 6'h3F);
        pulse_rate = 0.03;
        for (int round = 0; round < 4; round++) begin
            int first;
            int second;
            wait_samples($urandom_range(220, 150));
            first = $urandom_range(5);
            second = (round % 2 == 0) ? (first + 1 + $urandom_range(4)) % CHANNELS : first;
            reg_write(8'(first), 16'($urandom_range(900, 100)));
            if ($urandom_range(1)) reg_idle();
            reg_write(8'(second), 16'($urandom_range(900, 100)));
            reg_idle();
        end
        wait_samples(250);
        finish_run();
    endtask

    task automatic run_window();
        startup(16, 8, 30, 8'h23, 200, 0, 6'h3F);
        pulse_rate = 0.03;
        wait_samples(250);
        reg_write(8'h08, 16'd31);
        reg_idle();
        wait_samples(300);
        reg_write(8'h09, 16'd15);
        reg_idle();
        wait_samples(300);
        reg_write(8'h08, 16'd7);
        reg_write(8'h09, 16'd3);
        reg_idle();
        wait_samples(300);
        window_clear_rounds();
        finish_run();
    endtask

    task automatic run_windows();
        int decon[10] = '{1, 2, 3, 63, 64, 1, 64, 2, 63, 3};
        int average[10] = '{1, 2, 3, 63, 64, 64, 1, 63, 2, 64};
        startup(decon[0], average[0], 10, 8'h22, 150, 2, 6'h3F);
        pulse_rate = 0.02;
        noise = 1.0;
        wait_samples(220);
        for (int step = 1; step < 10; step++) begin
            reg_write(8'h08, 16'(decon[step] - 1));
            reg_write(8'h09, 16'(average[step] - 1));
            reg_idle();
            wait_samples(220 + decon[step] + average[step]);
        end
        finish_run();
    endtask

    // one pulse shape on every channel with sub-sample phases chosen so that the crossings share a sample
    task automatic run_order();
        real phase_grid[$];
        int fine_of[$];
        int offset_of[$];
        real chosen[3];
        int permutation[6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
        int best_offset;
        int best_count;
        real amplitude;
        real tau;

        startup(8, 4, 0, 8'h23, 100, 0, 6'h3F);
        random_pulses = 0;
        noise = 0.0;
        parity_error_rate = 0;
        for (int ch = 0; ch < CHANNELS; ch++) baseline[ch] = pedestal_value[ch];
        amplitude = 1500.0;
        tau = 12.0;

        // calibrate phases on a scratch model
        for (int step = 0; step < 32; step++) begin
            cfe_group_model scratch;
            real phase;
            phase = step / 32.0;
            scratch = tracker.hypotheses[0].copy();
            scratch.expected.delete();
            scratch.pending.delete();
            scratch.pedestal = pedestal_value;
            for (int k = 0; k < 120; k++) begin
                logic [95:0] data;
                for (int ch = 0; ch < CHANNELS; ch++) data[16*ch +: 16] = 16'(pedestal_value[ch]);
                data[15:0] = 16'(baseline[0] + int'(amplitude * pulse_shape(real'(k) - 40.0 - phase, tau)));
                data[15] = ^data[14:0];
                scratch.sample(data, 14'(k), k == 0);
            end
            if (scratch.expected.size() > 0) begin
                phase_grid.push_back(phase);
                fine_of.push_back(int'(scratch.expected[0].data[28:24]));
                offset_of.push_back(int'(scratch.expected[0].data[42:29]));
            end
        end
        best_count = 0;
        best_offset = 0;
        foreach (offset_of[i]) begin
            int count;
            count = 0;
            foreach (offset_of[j]) if (offset_of[j] == offset_of[i]) count++;
            if (count > best_count) begin
                best_count = count;
                best_offset = offset_of[i];
            end
        end
        begin
            int picked[$];
            foreach (offset_of[i]) if (offset_of[i] == best_offset) picked.push_back(i);
            if (picked.size() < 3 || fine_of[picked[0]] == fine_of[picked[picked.size()-1]])
                fail("no three phases with one crossing sample");
            chosen[0] = phase_grid[picked[0]];
            chosen[1] = phase_grid[picked[picked.size() / 2]];
            chosen[2] = phase_grid[picked[picked.size() - 1]];
            $display("order phases %0.3f %0.3f %0.3f fines %0d %0d %0d", chosen[0], chosen[1], chosen[2],
                     fine_of[picked[0]], fine_of[picked[picked.size() / 2]], fine_of[picked[picked.size() - 1]]);
        end

        wait_samples(60);
        for (int round = 0; round < 14; round++) begin
            real start;
            start = real'(edge_count + 20);
            for (int ch = 0; ch < CHANNELS; ch++) begin
                int slot;
                slot = (round < 12) ? permutation[(round + 3 * (ch / 3)) % 6][ch % 3] : ((ch == 1 || ch == 4) ? 0 : 2);
                add_pulse(ch, start + chosen[slot], amplitude * (1.0 + round / 10.0), tau);
            end
            wait_samples(110);
        end
        finish_run();
    endtask

    // crossing sample of a pulse starting at 40.5, from a scratch copy of the model
    function automatic int crossing_sample(real amplitude, real tau);
        cfe_group_model scratch;
        scratch = tracker.hypotheses[0].copy();
        scratch.expected.delete();
        scratch.pending.delete();
        scratch.pedestal = pedestal_value;
        for (int k = 0; k < 120; k++) begin
            logic [95:0] data;
            for (int ch = 0; ch < CHANNELS; ch++) data[16*ch +: 16] = 16'(pedestal_value[ch]);
            data[15:0] = 16'(baseline[0] + int'(amplitude * pulse_shape(real'(k) - 40.5, tau)));
            data[15] = ^data[14:0];
            scratch.sample(data, 14'(k), k == 0);
        end
        if (scratch.expected.size() == 0) return -1;
        return int'(scratch.expected[0].data[42:29]) + 1;
    endfunction

    // window writes whose clear lands just after crossings on both lanes; the new L takes effect
    // only at the clear, so the hits opened before it are discarded with their windows
    task automatic window_clear_rounds();
        int crossing_offset;
        random_pulses = 0;
        noise = 0.0;
        parity_error_rate = 0;
        for (int ch = 0; ch < CHANNELS; ch++) baseline[ch] = pedestal_value[ch];
        wait_samples(400);
        crossing_offset = crossing_sample(1500.0, 8.0);
        if (crossing_offset < 0) fail("no crossing in the calibration");
        crossing_offset -= 40;
        for (int round = 0; round < 6; round++) begin
            longint unsigned crossing;
            crossing = edge_count + 40;
            // slot s of each lane crosses at sample crossing + s
            for (int ch = 0; ch < CHANNELS; ch++) add_pulse(ch, real'(crossing + ch % 3 - crossing_offset) + 0.5, 1500.0, 8.0);
            wait (edge_count == crossing + 1 + round);
            reg_write(8'h09, 16'd0);
            reg_idle();
            wait_samples(80);
            reg_write(8'h09, 16'd3);
            reg_idle();
            wait_samples(80);
        end
    endtask

    task automatic run_overflow();
        startup(8, 4, 20, 8'h23, 150, 0, 6'h3F);
        pulse_rate = 0.08;
        drops_allowed = 1;
        wait_samples(200);
        drain_enable = 0;
        wait_samples(800);
        drain_enable = 1;
        drain_percent = 100;
        wait_samples(300);
        drain_enable = 0;
        wait_samples(150);
        drain_enable = 1;
        wait_samples(200);
        if (tracker.hypotheses[0].drops == 0) fail("no record was dropped while hit_ready was low");
        $display("records dropped %0d", tracker.hypotheses[0].drops);
        finish_run();
    endtask

    task automatic run_orbit();
        startup(16, 8, 20, 8'h23, 200, 0, 6'h3F);
        stop_group();
        orbit_number = 2'd3;
        orbit_request = 1;
        orbit_every_3564 = 1;
        wait_samples(12);
        // the first load moves the counter by more than half its range, so watermark history restarts
        wm_reset();
        restart_group();
        pulse_rate = 0.02;
        wait(counter == 14'd15700);
        pulse_rate = 0.06;
        wait(counter == 14'd200);
        pulse_rate = 0.02;
        wait_samples(200);
        finish_run();
    endtask

    task automatic run_config();
        startup(24, 12, 60, 8'h2F, 400, 3, 6'h2D);
        pulse_rate = 0.03;
        big_pulse_rate = 0.15;
        parity_error_rate = 80;
        wait_samples(700);
        stop_group();
        wait_samples(12);
        configure(5, 40, 200, 8'h38, 1000, 0, 6'h3F);
        wait_samples(12);
        restart_group();
        wait_samples(700);
        finish_run();
    endtask

    // watchdog
    initial begin
        #600us;
        fail("watchdog");
    end

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        verbose = $test$plusargs("verbose");
        void'($urandom(seed));
        tracker = new();
        case (test_name)
            "workload": run_workload();
            "restart": run_restart();
            "smp_reset": run_smp_reset();
            "core_reset": run_core_reset();
            "pedestal": run_pedestal();
            "window": run_window();
            "windows": run_windows();
            "order": run_order();
            "overflow": run_overflow();
            "orbit": run_orbit();
            "config": run_config();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
    end

endmodule
