module noyon_cfe_tb;

    import noyon_cfe_model_pkg::*;
    import noyon_cfe_stimulus_pkg::*;

    // ports
    logic        core_clk = 0;
    logic        core_rst_n = 1;
    logic        cfg_clk = 0;
    logic        cfg_rst_n = 1;
    logic [7:0]  cfg_data = 0;
    logic        cfg_frame = 0;
    logic [3:0]  smp_clk = 0;
    logic [3:0]  smp_rst_n = '1;
    logic [95:0] adc_data [4];
    logic [31:0] up_data;
    logic        up_valid;
    logic        up_ready = 1;
    logic [35:0] scan_out;

    noyon_cfe dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .smp_clk0(smp_clk[0]),
        .smp_clk1(smp_clk[1]),
        .smp_clk2(smp_clk[2]),
        .smp_clk3(smp_clk[3]),
        .smp_rst_n0(smp_rst_n[0]),
        .smp_rst_n1(smp_rst_n[1]),
        .smp_rst_n2(smp_rst_n[2]),
        .smp_rst_n3(smp_rst_n[3]),
        .adc0_data(adc_data[0]),
        .adc1_data(adc_data[1]),
        .adc2_data(adc_data[2]),
        .adc3_data(adc_data[3]),
        .cfg_clk(cfg_clk),
        .cfg_rst_n(cfg_rst_n),
        .cfg_data(cfg_data),
        .cfg_frame(cfg_frame),
        .up_data(up_data),
        .up_valid(up_valid),
        .up_ready(up_ready),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(36'd0),
        .scan_out(scan_out)
    );

    noyon_cfe_scenario scenario = new();

    // every reset falls once, so that flops behind gated clocks see it
    initial begin
        #1.0;
        core_rst_n = 0;
        cfg_rst_n = 0;
        smp_rst_n = '0;
    end

    string  test_name;
    int     seed;
    real    core_period;
    real    smp_period = 25.0;
    real    cfg_period = 25.0;
    real    smp_phase [4];
    real    cfg_phase;
    bit     smp_running [4] = '{1, 1, 1, 1};
    int     failures = 0;

    function void fail(string reason);
        failures++;
        if (failures <= 20) begin
            $display("BENCH FAIL at %0t ns: %s", $time, reason);
        end
    endfunction

    // clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.5;
        forever begin
            #(core_period / 2.0) core_clk = ~core_clk;
        end
    end

    initial begin
        #0.01;
        #(cfg_phase);
        forever begin
            cfg_clk = 1;
            #(cfg_period / 2.0);
            cfg_clk = 0;
            #(cfg_period / 2.0);
        end
    end

    for (genvar g = 0; g < 4; g++) begin : sample_clock
        initial begin
            adc_data[g] = '0;
            #0.01;
            #(smp_phase[g]);
            forever begin
                if (smp_running[g]) begin
                    smp_clk[g] = 1;
                    scenario.sample_edge(g, $realtime);
                    fork
                        begin
                            #5.0;
                            adc_data[g] = scenario.next_word(g);
                        end
                    join_none
                end
                #(smp_period / 2.0);
                smp_clk[g] = 0;
                #(smp_period / 2.0);
            end
        end
    end

    // uplink collector and handshake checks
    logic [31:0] held_data;
    logic        held_valid = 0;
    bit          core_in_reset = 1;

    always @(posedge core_clk) begin
        if ($isunknown(up_valid) && !core_in_reset) begin
            fail("up_valid unknown after reset");
        end
        if (core_in_reset && up_valid === 1'b1) begin
            fail("up_valid high while the core is in reset");
        end
        if (held_valid && !core_in_reset && (up_valid !== 1'b1 || up_data !== held_data)) begin
            fail($sformatf("up_data changed while up_ready was low (%h to %h)", held_data, up_data));
        end
        held_valid = up_valid === 1'b1 && !up_ready && !core_in_reset;
        held_data = up_data;
        if (up_valid === 1'b1 && up_ready) begin
            if ($isunknown(up_data)) begin
                fail("up_data unknown in a transfer");
            end else begin
                scenario.take_word(up_data, $realtime);
            end
        end
    end

    // downlink
    bit     cfg_busy = 0;
    longint cfg_cycle = 0;
    longint next_time_reset = -1;
    longint orbit_ext = 0;

    always @(posedge cfg_clk) cfg_cycle++;

    task automatic send_packet(input byte unsigned bytes[$], input bit time_reset = 0, input int probe = -1,
                               input bit steps_only = 0);
        while (cfg_busy || (!time_reset && next_time_reset >= 0 && next_time_reset - cfg_cycle < bytes.size() + 4)) begin
            @(posedge cfg_clk);
        end
        cfg_busy = 1;
        foreach (bytes[i]) begin
            #2.0;
            cfg_frame = (i == 0);
            cfg_data = bytes[i];
            @(posedge cfg_clk);
        end
        scenario.packet_taken(bytes, $realtime);
        if (probe >= 0 && steps_only) scenario.probe_steps(probe);
        else if (probe >= 0) scenario.schedule_probe(probe, $realtime);
        #2.0;
        cfg_frame = 0;
        cfg_data = 8'h00;
        cfg_busy = 0;
    endtask

    task automatic write_register(int target, int addr, int data);
        send_packet('{8'h80 | byte'(target << 4), byte'(addr), byte'(data >> 8), byte'(data)});
    endtask

    task automatic command(int opcode, int arg);
        send_packet('{byte'((opcode << 4) | arg)});
    endtask

    // the sender's bunch counter reset, once per orbit of 3,564 samples
    initial begin
        forever begin
            @(posedge cfg_clk);
            if (next_time_reset >= 0 && cfg_cycle == next_time_reset - 1) begin
                next_time_reset = next_time_reset + ORBIT_SAMPLES;
                send_packet('{byte'(8'h30 | orbit_ext[1:0])}, 1);
                orbit_ext++;
            end
        end
    end

    // a group that a load aligns takes part from its first entry with a watermark of the new count, 80
    // samples after the load. the lanes queue a record some rotations after its last sample, so one
    // released just ahead of that entry may carry either watermark. such a group starts no pulse from
    // 35 to 105 samples after the load, and the model checks that gap
    bit unaligned [4] = '{0, 0, 0, 0};

    always @(posedge cfg_clk) begin
        if (next_time_reset >= 0 && next_time_reset - cfg_cycle == ORBIT_SAMPLES - 35) begin
            for (int g = 0; g < 4; g++) begin
                if (unaligned[g] && !scenario.clock_stopped[g] && !scenario.in_reset[g]) begin
                    scenario.quiet[g] = 1;
                    unaligned[g] = 0;
                end
            end
        end
        if (next_time_reset >= 0 && next_time_reset - cfg_cycle == ORBIT_SAMPLES - 105) begin
            for (int g = 0; g < 4; g++) scenario.quiet[g] = 0;
        end
    end

    task automatic start_orbits(longint first_orbit);
        orbit_ext = first_orbit;
        scenario.first_orbit = first_orbit;
        next_time_reset = cfg_cycle + 8;
        wait (orbit_ext == first_orbit + 1);
    endtask

    task automatic samples(int count);
        repeat (count) @(posedge smp_clk[0] or posedge smp_clk[1]);
    endtask

    task automatic wait_samples(int group, int count);
        int target;
        target = scenario.edge_count[group] + count;
        wait (scenario.edge_count[group] >= target);
    endtask

    task automatic wait_time_ns(real ns);
        #(ns);
    endtask

    task automatic wait_uplink_quiet(int cycles);
        int idle;
        idle = 0;
        while (idle < cycles) begin
            @(posedge core_clk);
            idle = (up_valid === 1'b1) ? 0 : idle + 1;
        end
    endtask


    // resets
    task automatic reset_group(int group);
        scenario.in_reset[group] = 1;
        smp_rst_n[group] = 0;
        #60.0;
        smp_rst_n[group] = 1;
        repeat (2) @(posedge smp_clk[group]);
        scenario.group_event(group, EV_GROUP_RESET);
        scenario.in_reset[group] = 0;
        unaligned[group] = 1;
    endtask

    task automatic reset_core();
        core_rst_n = 0;
        core_in_reset = 1;
        #100.0;
        core_rst_n = 1;

        // no slice is open until a group realigns, so the uplink offers no word while up_ready is high
        up_ready = 1;
        fork
            repeat (200) begin
                @(posedge core_clk);
                if (up_valid !== 1'b0) fail("uplink word offered before any slice has opened after the core reset");
            end
        join_none
        repeat (2) @(posedge core_clk);
        for (int g = 0; g < 4; g++) begin
            scenario.group_event(g, EV_CORE_RESET);
            unaligned[g] = 1;
        end
        @(posedge core_clk);
        core_in_reset = 0;
    endtask

    // registers
    task automatic write_pedestals(int group);
        for (int k = 0; k < 6; k++) write_register(group, k, scenario.baseline[6 * group + k]);
    endtask

    // pedestal codes with every bit low in one variant and high in the other
    task automatic set_baselines(int variant);
        for (int ch = 0; ch < 24; ch++) begin
            bit [12:0] code;
            code = 13'(16'h0a5a ^ (ch * 16'h0377));
            if (variant != 0) code = ~code;
            scenario.baseline[ch] = int'(code);
        end
    endtask

    // filter settings that differ per group and per run. runs that realign a group in traffic keep the
    // average window short, so that a record is released well before the group qualifies
    // {DECON_WINDOW, AVG_WINDOW, DECON_COEF, CFD, ENERGY_SHIFT} of each group
    int varied_table [3][4][5] = '{
        '{'{40, 23, 24, 8'o55, 1}, '{5, 2, 200, 8'o37, 2}, '{29, 30, 90, 8'o62, 0}, '{15, 7, 64, 8'o46, 0}},
        '{'{63, 0, 150, 8'o70, 2}, '{20, 11, 40, 8'o23, 0}, '{17, 9, 120, 8'o54, 1}, '{40, 8, 30, 8'o61, 0}},
        '{'{7, 5, 0, 8'o26, 0}, '{54, 9, 0, 8'o61, 1}, '{3, 1, 0, 8'o47, 0}, '{34, 8, 0, 8'o37, 2}}
    };

    // the coefficient makes a wrong pedestal visible. it is written once the pedestals are in force and
    // the sums have emptied, and the window writes then clear the history, so that neither write lands
    // on a non-zero state at an edge that the model cannot know
    task automatic write_varied(int variant);
        repeat (80) @(posedge cfg_clk);
        for (int g = 0; g < 4; g++) begin
            write_register(g, 8'h0a, varied_table[variant][g][2]);
            write_register(g, 8'h0b, varied_table[variant][g][3]);
            write_register(g, 8'h0d, varied_table[variant][g][4]);
            write_register(g, 8'h09, varied_table[variant][g][1]);
            write_register(g, 8'h08, varied_table[variant][g][0]);
        end
    endtask

    task automatic configure(string kind);
        for (int g = 0; g < 4; g++) write_pedestals(g);
        if (kind == "fast") begin
            write_register(7, 8'h08, 0);
            write_register(7, 8'h09, 0);
            write_register(7, 8'h0b, 6'h20);
            scenario.random_shape = 1;
        end else if (kind == "spikes") begin
            write_register(7, 8'h08, 0);
            write_register(7, 8'h09, 0);
            write_register(7, 8'h0b, 6'h20);
            write_register(7, 8'h0c, 100);
            scenario.random_shape = 1;
        end else if (kind == "short") begin
            write_register(7, 8'h08, 3);
            write_register(7, 8'h09, 1);
            write_register(7, 8'h0b, 6'h21);
            scenario.random_shape = 1;
        end else if (kind.substr(0, 5) == "varied") begin
            write_register(7, 8'h0c, 150);
            write_varied(kind.substr(6, 6).atoi());
        end else begin
            write_register(7, 8'h0c, 150);
        end
    endtask

    // the first load, then one pulse per group to find when each group loads its counter
    int calibration_offset;

    task automatic prologue(string kind, longint orbit);
        int waited;
        void'($urandom(seed));
        for (int g = 0; g < 4; g++) smp_phase[g] = 0.37 + 24.0 * real'($urandom_range(1000)) / 1000.0;
        cfg_phase = 0.71 + 24.0 * real'($urandom_range(1000)) / 1000.0;
        $display("phases: smp %0.2f %0.2f %0.2f %0.2f ns, cfg %0.2f ns", smp_phase[0], smp_phase[1],
                 smp_phase[2], smp_phase[3], cfg_phase);
        // a first release lets every reset synchronizer output rise, so that the second reset is an edge at
        // every flop, including those behind clock gates that do not toggle during reset
        #40.0;
        core_rst_n = 1;
        cfg_rst_n = 1;
        smp_rst_n = '1;
        #200.0;
        core_rst_n = 0;
        cfg_rst_n = 0;
        smp_rst_n = '0;
        #40.0;
        for (int g = 0; g < 4; g++) begin
            smp_rst_n[g] = 1;
            scenario.in_reset[g] = 0;
            #7.0;
        end
        cfg_rst_n = 1;
        #20.0;
        core_rst_n = 1;
        repeat (3) @(posedge core_clk);
        core_in_reset = 0;
        repeat (4) @(posedge cfg_clk);
        configure(kind);
        repeat (20) @(posedge cfg_clk);
        start_orbits(orbit);
        for (int g = 0; g < 4; g++) begin
            longint index;
            index = scenario.edge_count[g] + 120 + 40 * g;
            scenario.calibration_index[g] = index - 1;
            scenario.add_pulse(6 * g, index, 2500, scenario.random_shape, 40);
        end
        waited = 0;
        while (waited < 200) begin
            bit [31:0] word;
            bit all;
            all = 1;
            for (int g = 0; g < 4; g++) if (!scenario.find_cluster(6 * g, word)) all = 0;
            if (all) break;
            repeat (10) @(posedge cfg_clk);
            waited++;
        end
        if (!scenario.calibrate()) begin
            conclude(-1);
        end
        calibration_offset = 0;
        begin
            group_record_t records[$];
            scenario.replay_group(0, scenario.edge_count[0], records);
            foreach (records[r]) begin
                if (records[r].included && records[r].record[47:43] == 0) begin
                    calibration_offset = int'(records[r].time_ext - scenario.time_at(0, scenario.calibration_index[0] + 1));
                    break;
                end
            end
        end
        $display("time-counter load latency %0d %0d %0d %0d samples, pulse to hit %0d samples", scenario.latency[0],
                 scenario.latency[1], scenario.latency[2], scenario.latency[3], calibration_offset);
    endtask

    task automatic traffic(bit on);
        for (int g = 0; g < 4; g++) scenario.random_on[g] = on;
    endtask

    // a pulse whose hit lands on the given coarse time
    task automatic place_hit(int channel, longint time_ext);
        longint index;
        index = scenario.index_for_time(channel / 6, time_ext) - calibration_offset;
        scenario.add_pulse(channel, index, 2500, scenario.random_shape, 40);
    endtask

    task automatic wait_for_time(int group, longint time_ext);
        while (scenario.time_now(group) < time_ext) @(posedge smp_clk[group]);
    endtask

    // a sample at the given offset of a slice that is followed by one within the orbit
    task automatic wait_slice_offset(int group, int offset, output longint now);
        now = scenario.time_now(group);
        while ((now & 255) != offset || ((now >> 8) & 15) == 0 || ((now >> 8) & 15) > 11) begin
            @(posedge smp_clk[group]);
            now = scenario.time_now(group);
        end
    endtask

    // a cluster seeded by the channel whose first hit has the given coarse time, in a frame sent after a time
    function automatic bit hit_sent(int channel, longint time_ext, real after);
        foreach (scenario.frames[f]) begin
            if (scenario.frames[f].at > after) begin
                for (int c = 0; c < int'(scenario.frames[f].words[0][17:9]); c++) begin
                    bit [31:0] word;
                    word = scenario.frames[f].words[1 + 2 * c];
                    if (word[31:27] == 5'(channel) && word[26:13] == time_ext[13:0]) return 1;
                end
            end
        end
        return 0;
    endfunction

    // the first frame of a slice sent after a time, or -1
    function automatic int frame_of(longint slice, real after);
        foreach (scenario.frames[f]) begin
            if (scenario.frames[f].at > after && scenario.frames[f].slice == int'(slice & 63)) return f;
        end
        return -1;
    endfunction

    // end of a run: drain, compare every frame with the model
    task automatic conclude(longint last_slice);
        traffic(0);
        if (last_slice >= 0) begin
            repeat (700) @(posedge smp_clk[0]);
            last_slice = ((scenario.time_now(0) - 450) >> 8);
            scenario.finish(last_slice);
        end
        foreach (scenario.messages[m]) begin
            if (m < 30) $display("%s", scenario.messages[m]);
        end
        $display("frames received %0d, compared %0d (%0d by hit count alone), model slices %0d to %0d, most clusters open %0d",
                 scenario.frames.size(), scenario.compared, scenario.capped_frames, scenario.first_orbit * 16, scenario.final_slice,
                 (scenario.model != null) ? scenario.model.most_open : 0);
        if (scenario.failures == 0 && failures == 0 && last_slice >= 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d model mismatches, %0d port errors", test_name, scenario.failures, failures);
        end
        $finish;
    endtask

    // runs
    task automatic run_workload();
        real from_ns;
        real to_ns;
        int edges_from [4];
        int edges_to [4];
        longint accepted;
        set_baselines(1);
        prologue("varied0", 1);
        traffic(1);
        repeat (200) @(posedge smp_clk[0]);
        from_ns = $realtime;
        for (int g = 0; g < 4; g++) edges_from[g] = scenario.edge_count[g];
        #50000.0;
        to_ns = $realtime;
        for (int g = 0; g < 4; g++) edges_to[g] = scenario.edge_count[g];
        accepted = 0;
        for (int g = 0; g < 4; g++) accepted += 6 * (edges_to[g] - edges_from[g] - 2);
        // every sample in the window is checked as accepted by the frame comparison at the end
        $display("FIGURE sample_rate_msps %0.1f", real'(accepted) / ((to_ns - from_ns) / 1000.0));
        $display("FIGURE steady_from_ns %0.0f", from_ns);
        $display("FIGURE steady_to_ns %0.0f", to_ns);
        conclude(0);
    endtask

    // a group left running takes a restart in place of the stop, which changes nothing, and the probe's
    // steps alone, so that its stimulus matches that of a run in which it stops
    task automatic stop_restart(int group, bit probe, bit stop = 1);
        scenario.random_on[group] = 0;
        repeat (150) @(posedge smp_clk[group]);
        command(stop ? 1 : 2, group);
        repeat (100) @(posedge smp_clk[group]);
        send_packet('{byte'(8'h20 | group)}, 0, probe ? group : -1, !stop);
        repeat (40) @(posedge smp_clk[group]);
        scenario.random_on[group] = 1;
    endtask

    // a window write clears the history of group 2 in traffic, from windows of one sample to M = 1 and
    // L = 8. lane 1 crosses on the sample before the write, so its one-sample window must still release
    // the hit, and lane 0 crosses one and two samples short of M + L after it, too early for a hit. the
    // clear lands on the sample of the edge that takes the write or on the next, the model's two samples
    // later, and the crossings give the same hits for all three
    task automatic window_write_in_traffic();
        int old_delay;
        int new_delay;
        int lead;
        longint sent;
        longint taken;
        scenario.random_on[2] = 0;
        repeat (60) @(posedge smp_clk[2]);

        // a time-counter reset would hold back the writes
        while (next_time_reset - cfg_cycle < 300) @(posedge cfg_clk);

        // edges from the sending edge to the one that takes a write, here of an unchanged threshold
        @(posedge smp_clk[2]);
        sent = scenario.edge_count[2];
        write_register(2, 8'h0c, 200);
        lead = int'(scenario.events[2][scenario.events[2].size() - 1].index - sent);

        old_delay = scenario.crossing_delay(1, 1, 6'h20, 200, scenario.random_shape, 2);
        new_delay = scenario.crossing_delay(1, 8, 6'h20, 200, scenario.random_shape, 40);
        sent = scenario.edge_count[2] + 20;
        taken = sent + lead;
        for (int k = 3; k < 6; k++) scenario.add_pulse(12 + k, taken - 1 - old_delay, 2500, scenario.random_shape, 2);
        scenario.add_pulse(12, taken + 8 - new_delay, 2500, scenario.random_shape, 40);
        scenario.add_pulse(13, taken + 7 - new_delay, 2500, scenario.random_shape, 40);
        wait (scenario.edge_count[2] == sent);
        write_register(2, 8'h09, 7);
        if (scenario.events[2][scenario.events[2].size() - 1].index != taken) begin
            fail($sformatf("window write taken at edge %0d, planned %0d",
                           scenario.events[2][scenario.events[2].size() - 1].index, taken));
        end

        // windows of one sample again, once the hits have left
        repeat (80) @(posedge smp_clk[2]);
        write_register(2, 8'h09, 0);
        repeat (40) @(posedge smp_clk[2]);
        scenario.random_on[2] = 1;
    endtask

    task automatic run_restart();
        bit [3:0] stop_mask;
        prologue("fast", 1);
        traffic(1);
        repeat (300) @(posedge smp_clk[0]);

        // each group alone under full load
        // +stop_mask=N stops only the groups of the mask and ends the run here, for a comparison of the
        // hit streams with a run of mask 0
        if ($value$plusargs("stop_mask=%h", stop_mask)) begin
            for (int g = 0; g < 4; g++) begin
                stop_restart(g, 1, stop_mask[g]);
                repeat (300) @(posedge smp_clk[0]);
            end
            conclude(0);
            return;
        end
        for (int g = 0; g < 4; g++) begin
            stop_restart(g, 1);
            repeat (300) @(posedge smp_clk[0]);
        end

        // sample clock lost during a commanded stop: the group comes back unaligned
        scenario.random_on[2] = 0;
        repeat (150) @(posedge smp_clk[2]);
        command(1, 2);
        repeat (40) @(posedge smp_clk[2]);
        smp_running[2] = 0;
        scenario.clock_stopped[2] = 1;
        scenario.group_event(2, EV_CLOCK_LOST);
        unaligned[2] = 1;
        #3000.0;
        smp_running[2] = 1;
        scenario.clock_stopped[2] = 0;
        repeat (40) @(posedge smp_clk[2]);
        command(2, 2);
        repeat (40) @(posedge smp_clk[2]);
        scenario.random_on[2] = 1;

        // every group stopped, then restarted in the middle of a slice
        while (next_time_reset - cfg_cycle > 40) @(posedge cfg_clk);
        while (next_time_reset - cfg_cycle <= 40) @(posedge cfg_clk);
        repeat (400) @(posedge smp_clk[0]);
        traffic(0);
        repeat (150) @(posedge smp_clk[0]);
        begin
            real stopped_at;
            longint restart_time;
            stopped_at = $realtime;
            for (int g = 0; g < 4; g++) command(1, g);
            repeat (200) @(posedge smp_clk[0]);
            while ((scenario.time_now(0) & 255) != 120) @(posedge smp_clk[0]);
            restart_time = scenario.time_now(0);
            for (int g = 0; g < 4; g++) begin
                send_packet('{byte'(8'h20 | g)}, 0, g);
                repeat (20) @(posedge cfg_clk);
            end
            scenario.resyncs.push_back('{stopped_at, restart_time >> 8, 0});
        end
        repeat (100) @(posedge smp_clk[0]);
        traffic(1);
        repeat (1200) @(posedge smp_clk[0]);
        window_write_in_traffic();
        conclude(0);
    endtask

    task automatic reset_group_quietly(int group);
        scenario.random_on[group] = 0;
        repeat (150) @(posedge smp_clk[group]);
        reset_group(group);
        write_pedestals(group);
        repeat (40) @(posedge smp_clk[group]);
        scenario.random_on[group] = 1;
        repeat (100) @(posedge smp_clk[0]);
    endtask

    // a group reset releases the run state to running, even after a stop command (sent twice here)
    task automatic reset_group_stopped(int group);
        scenario.random_on[group] = 0;
        repeat (150) @(posedge smp_clk[group]);
        command(1, group);
        command(1, group);
        repeat (60) @(posedge smp_clk[group]);
        reset_group(group);
        write_pedestals(group);
        repeat (40) @(posedge smp_clk[group]);
        scenario.random_on[group] = 1;
        repeat (100) @(posedge smp_clk[0]);
    endtask

    // a 5 ns pulse at the group's port, one edge before the synchronized time-counter reset command
    // ends. the reset synchronizer holds the counter past that end, so the group misses the load and
    // stays unaligned for an orbit
    task automatic reset_group_over_load(int group);
        longint loads;
        longint arrival;
        scenario.random_on[group] = 0;
        loads = scenario.loads_sent;
        wait (scenario.loads_sent != loads);
        arrival = -1;
        foreach (scenario.events[group][e]) begin
            if (scenario.events[group][e].kind == EV_LOAD) arrival = scenario.events[group][e].index + scenario.latency[group];
        end
        if (arrival < 0 || arrival - 1 <= scenario.edge_count[group]) begin
            fail("no time-counter reset to cover with a group reset");
            return;
        end
        wait (scenario.edge_count[group] >= arrival - 1);
        #3.0;
        scenario.in_reset[group] = 1;
        smp_rst_n[group] = 0;
        #5.0;
        smp_rst_n[group] = 1;
        wait (scenario.edge_count[group] >= arrival + 1);
        scenario.group_event(group, EV_GROUP_RESET);
        scenario.in_reset[group] = 0;
        unaligned[group] = 1;
        write_pedestals(group);
        repeat (40) @(posedge smp_clk[group]);
        scenario.random_on[group] = 1;
    endtask

    task automatic next_orbit(int group, int count);
        longint orbit;
        orbit = scenario.first_orbit + scenario.loads_sent;
        wait_for_time(group, orbit * 4096 + count);
    endtask

    task automatic run_resets();
        longint orbit;
        prologue("standard", 2);
        traffic(1);
        repeat (200) @(posedge smp_clk[0]);

        // two groups reset alone, each with its pedestals written again; both rejoin at the next orbit
        reset_group_quietly(0);
        reset_group_quietly(1);

        // configuration reset in the middle of a packet, then a write in the first cycle after it
        scenario.random_on[1] = 0;
        scenario.random_on[2] = 0;
        repeat (150) @(posedge smp_clk[1]);
        while (next_time_reset - cfg_cycle < 60) @(posedge cfg_clk);
        while (cfg_busy) @(posedge cfg_clk);
        cfg_busy = 1;
        #2.0;
        cfg_frame = 1;
        cfg_data = 8'h90;
        @(posedge cfg_clk);
        #2.0;
        cfg_frame = 0;
        cfg_data = 8'h0d;
        @(posedge cfg_clk);
        #2.0;
        cfg_rst_n = 0;
        cfg_data = 8'h00;
        #60.0;
        cfg_rst_n = 1;
        repeat (2) @(posedge cfg_clk);
        cfg_busy = 0;
        write_register(2, 8'h0d, 1);
        repeat (40) @(posedge smp_clk[1]);
        scenario.random_on[1] = 1;
        scenario.random_on[2] = 1;

        // neighbours at coarse 255 and 256 of the next orbit
        next_orbit(0, 20);
        orbit = scenario.first_orbit + scenario.loads_sent - 1;
        traffic(0);
        place_hit(8, orbit * 4096 + 255);
        place_hit(9, orbit * 4096 + 256);
        wait_for_time(0, orbit * 4096 + 400);
        traffic(1);

        // the other two groups: one reset alone, one whose sample clock the ADC stops
        reset_group_quietly(2);
        scenario.random_on[3] = 0;
        repeat (150) @(posedge smp_clk[3]);
        smp_running[3] = 0;
        scenario.clock_stopped[3] = 1;
        scenario.group_event(3, EV_CLOCK_LOST);
        unaligned[3] = 1;
        #3000.0;
        smp_running[3] = 1;
        scenario.clock_stopped[3] = 0;
        repeat (20) @(posedge smp_clk[3]);
        scenario.random_on[3] = 1;

        // a cluster across the orbit boundary, 3,563 then 4,096, on two aligned groups
        wait_for_time(0, orbit * 4096 + 3300);
        traffic(0);
        place_hit(4, orbit * 4096 + 3563);
        place_hit(10, (orbit + 1) * 4096);
        wait_for_time(0, (orbit + 1) * 4096 + 100);
        traffic(1);

        // core reset in traffic; every group realigns at the next orbit. the config unit's synchronizer
        // releases the write side at the second cfg_clk edge after the port rises, so the first packet
        // starts at the third. its energy shift shows in every frame after the realignment if it is lost
        repeat (400) @(posedge smp_clk[0]);
        begin
            real reset_at;
            reset_at = $realtime;
            fork
                reset_core();
                begin
                    @(posedge core_rst_n);
                    repeat (2) @(posedge cfg_clk);
                    if (cfg_busy || next_time_reset - cfg_cycle < 8) fail("the first write after the core reset was held back");
                    write_register(7, 8'h0d, 1);
                end
            join
            configure("standard");
            scenario.resyncs.push_back('{reset_at, (scenario.first_orbit + scenario.loads_sent) * 16, 1});
        end
        next_orbit(0, 600);
        conclude(0);
    endtask

    task automatic run_review();
        prologue("short", 2);
        traffic(1);
        repeat (200) @(posedge smp_clk[0]);

        // a burst of same-sample hits at the last sample of a slice, other groups idle then busy
        for (int busy = 0; busy < 2; busy++) begin
            longint slice_end;
            traffic(0);
            scenario.random_on[0] = busy;
            scenario.random_on[1] = busy;
            repeat (100) @(posedge smp_clk[3]);
            slice_end = ((scenario.time_now(3) >> 8) + 2) * 256 - 1;
            for (int k = 0; k < 6; k++) place_hit(18 + k, slice_end);
            wait_for_time(3, slice_end + 100);
        end
        traffic(1);

        // full slices back to back
        scenario.full_slices_wanted = 3;
        scenario.pulse_gap = 8;
        scenario.pulse_chance = 400;
        repeat (1536) @(posedge smp_clk[0]);
        scenario.pulse_gap = 24;
        scenario.pulse_chance = 50;
        repeat (300) @(posedge smp_clk[0]);

        // uplink stalled for longer than every buffer. every group is stopped while the stall still holds
        // the merge several slices behind the watermarks, and restarted once the uplink has drained,
        // group 1 first. the merge must open the slice of that group's first watermark after the restart
        begin
            real released_at;
            real restart_at;
            longint restart_slice;
            up_ready = 0;
            #20000.0;
            traffic(0);
            repeat (150) @(posedge smp_clk[0]);
            for (int g = 0; g < 4; g++) command(1, g);
            repeat (50) @(posedge smp_clk[0]);
            up_ready = 1;
            released_at = $realtime;
            // longer than the clustering of a full slice
            wait_uplink_quiet(1200);
            repeat (100) @(posedge smp_clk[0]);
            while ((scenario.time_now(0) & 255) != 120) @(posedge smp_clk[0]);
            restart_at = $realtime;
            restart_slice = scenario.time_now(0) >> 8;
            for (int g = 1; g < 5; g++) begin
                command(2, g % 4);
                repeat (20) @(posedge cfg_clk);
            end
            // clusters still open when the merge stopped close in the first slice after the hold, so the
            // frames are compared from the slice after it
            scenario.resyncs.push_back('{released_at, restart_slice + 1, 0});
            scenario.rejoins.push_back('{restart_at, restart_slice});
            repeat (100) @(posedge smp_clk[0]);
            traffic(1);
        end
        repeat (1000) @(posedge smp_clk[0]);

        // uplink back-pressure
        fork
            begin
                repeat (3000) begin
                    @(posedge core_clk);
                    #0.5;
                    up_ready = ($urandom_range(3) != 0);
                end
                up_ready = 1;
            end
        join

        // a cluster kept open by a chain of hits round a ring of six neighbouring towers in three groups,
        // while isolated hits on towers apart from it close clusters that wait behind it, so that 23 of
        // the 24 cluster slots fill. the chain ends on the last sample of a whole slice within the orbit,
        // so the closed clusters are written at its end and the chain is carried into the next one
        begin
            int chain [6] = '{1, 7, 13, 14, 8, 2};
            int apart [4] = '{5, 23, 11, 22};
            longint slice;
            longint first;
            traffic(0);
            repeat (100) @(posedge smp_clk[0]);
            slice = (scenario.time_now(0) >> 8) + 2;
            while ((slice & 15) == 0 || (slice & 15) > 12) slice++;
            first = slice * 256 + 177;
            for (int k = 0; k < 40; k++) place_hit(chain[k % 6], first + 2 * k);
            for (int m = 0; m < 22; m++) place_hit(apart[m % 4], first + 1 + 2 * m);
            wait_for_time(0, first + 400);
        end
        conclude(0);
    endtask

    // first time-counter reset at orbit 3, then traffic
    task automatic run_startup();
        real reset_at;
        set_baselines(0);
        prologue("standard", 3);
        traffic(1);
        repeat (1200) @(posedge smp_clk[0]);

        // core reset with channel 4 of every group left at its cleared pedestal. its input falls to
        // zero with the reset, so the cleared pedestal matches it and the coefficient shows any other
        // the reset comes just after a frame, so that no frame is cut
        traffic(0);
        repeat (150) @(posedge smp_clk[0]);
        wait (up_valid === 1'b1);
        begin
            int idle;
            idle = 0;
            while (idle < 20) begin
                @(posedge core_clk);
                idle = (up_valid === 1'b1) ? 0 : idle + 1;
            end
        end
        reset_at = $realtime;
        for (int g = 0; g < 4; g++) scenario.baseline[6 * g + 4] = 0;
        reset_core();
        repeat (4) @(posedge cfg_clk);
        for (int g = 0; g < 4; g++) begin
            for (int k = 0; k < 6; k++) begin
                if (k != 4) write_register(g, k, scenario.baseline[6 * g + k]);
            end
        end
        write_register(7, 8'h0c, 150);
        write_varied(1);
        scenario.resyncs.push_back('{reset_at, (scenario.first_orbit + scenario.loads_sent) * 16, 1});
        repeat (40) @(posedge smp_clk[0]);
        traffic(1);
        next_orbit(0, 600);
        conclude(0);
    endtask

    // every sample clock stopped by the ADC at once, so that no input is aligned until the next orbit
    task automatic run_unaligned();
        real stopped_at;
        prologue("varied2", 1);
        traffic(1);
        repeat (600) @(posedge smp_clk[0]);
        stopped_at = $realtime;
        for (int g = 0; g < 4; g++) begin
            smp_running[g] = 0;
            scenario.clock_stopped[g] = 1;
            scenario.group_event(g, EV_CLOCK_LOST);
            unaligned[g] = 1;
        end
        #2000.0;
        for (int g = 0; g < 4; g++) begin
            smp_running[g] = 1;
            scenario.clock_stopped[g] = 0;
        end
        scenario.resyncs.push_back('{stopped_at, (scenario.first_orbit + scenario.loads_sent) * 16, 1});
        next_orbit(0, 600);
        conclude(0);
    endtask

    // every group stopped 120 samples into a slice, once the empty slice before it has closed. group 0
    // comes back before that slice ends, within the time for which the open slice waits with no input
    // included, and its first record lies in the next slice but carries a watermark in the open one, so
    // the merge continues that slice and then opens the next. an even orbit keeps bit 4 of the slice
    // numbers clear, so a wrong orbit bit in the slice after it shows
    task automatic rejoin_on_old_watermark();
        real    stopped_at;
        longint now;
        longint slice_start;
        traffic(0);
        repeat (400) @(posedge smp_clk[0]);
        now = scenario.time_now(0);
        while ((now & 255) != 120 || ((now >> 8) & 15) == 0 || ((now >> 8) & 15) > 10 || ((now >> 12) & 1) != 0) begin
            @(posedge smp_clk[0]);
            now = scenario.time_now(0);
        end
        stopped_at = $realtime;
        slice_start = ((now >> 8) + 1) * 256;
        for (int g = 0; g < 4; g++) command(1, g);

        // watermarks of group 0 stay in the closed slice until its record is sent
        wait_for_time(0, slice_start - 60);
        command(2, 0);
        place_hit(0, slice_start + 20);
        wait_for_time(0, slice_start + 200);
        for (int g = 1; g < 4; g++) begin
            command(2, g);
            repeat (20) @(posedge cfg_clk);
        end
        scenario.resyncs.push_back('{stopped_at, slice_start >> 8, 1});

        // the reopened slice closes once every watermark has passed its end, so its frame is out
        // well before the group resets that follow, whose hold would leave it uncompared
        wait_for_time(0, slice_start + 420);
        begin
            bit sent;
            sent = 0;
            foreach (scenario.frames[f]) begin
                if (scenario.frames[f].at > stopped_at && scenario.frames[f].slice == int'((slice_start >> 8) & 63)) sent = 1;
            end
            if (!sent) fail($sformatf("no frame of slice %0d after the rejoin on an old watermark", (slice_start >> 8) & 63));
        end
        traffic(1);
    endtask

    // every group reset alone in turn, so that the merge holds with no input aligned until the next orbit
    task automatic run_rejoin();
        real held_at;
        longint orbit;
        prologue("standard", 2);
        traffic(1);
        repeat (100) @(posedge smp_clk[0]);
        rejoin_on_old_watermark();
        held_at = $realtime;
        for (int g = 0; g < 4; g++) reset_group_stopped(g);
        if (scenario.first_orbit + scenario.loads_sent != 3) fail("the group resets ran past the load of orbit 3");
        orbit = scenario.first_orbit + scenario.loads_sent;
        scenario.resyncs.push_back('{held_at, orbit * 16, 1});
        reset_group_over_load(3);
        wait_for_time(0, orbit * 4096 + 600);
        conclude(0);
    endtask

    // one record of a group waits at the merge past the end of a slice while the quiet groups hold
    // that slice open for 80 samples. watermark-only entries fill the top queue and prefetch behind
    // it, so the 16 records that follow must all fit in the partition hit queue. the lanes write
    // same-sample hits in pairs, so bursts of 5, 6 and 5 make the last write a single one into the
    // last free row
    task automatic fill_partition_queue(int group);
        longint slice_start;
        traffic(0);
        repeat (100) @(posedge smp_clk[group]);
        slice_start = ((scenario.time_now(group) >> 8) + 2) * 256;
        while (((slice_start >> 8) & 15) == 0 || ((slice_start >> 8) & 15) > 12) slice_start += 256;
        place_hit(6 * group, slice_start + 1);
        for (int k = 0; k < 5; k++) place_hit(6 * group + k, slice_start + 25);
        for (int k = 0; k < 6; k++) place_hit(6 * group + k, slice_start + 37);
        for (int k = 0; k < 5; k++) place_hit(6 * group + k, slice_start + 49);
        wait_for_time(group, slice_start + 150);
    endtask

    // a chain round six towers of columns 0 and 1 keeps the oldest cluster open. a single hit ahead
    // of it is written once it closes, so the second chain, in columns 4 and 5, takes slot 0. isolated
    // hits that touch neither chain close clusters that wait behind them until every slot is held,
    // and the next cluster to open closes the oldest
    task automatic fill_cluster_slots();
        int     oldest_ring [6] = '{0, 6, 12, 13, 7, 1};
        int     second_ring [6] = '{4, 10, 16, 17, 11, 5};
        int     apart [12] = '{18, 20, 22, 2, 9, 15, 19, 21, 23, 3, 8, 14};
        int     planned_channel [$];
        longint planned_time [$];
        longint first;
        int     next_apart;
        traffic(0);
        repeat (100) @(posedge smp_clk[0]);
        first = ((scenario.time_now(0) >> 8) + 2) * 256 + 20;
        while (((first >> 8) & 15) > 12) first += 256;

        planned_channel.push_back(23);
        planned_time.push_back(first);
        for (int k = 0; k < 36; k++) begin
            planned_channel.push_back(oldest_ring[k % 6]);
            planned_time.push_back(first + 1 + 2 * k);
        end
        for (int k = 0; k < 34; k++) begin
            planned_channel.push_back(second_ring[k % 6]);
            planned_time.push_back(first + 4 + 2 * k);
        end

        // each sample takes an isolated hit on the next tower that touches no hit within 2 samples
        // and whose channel has rested for 10
        next_apart = 0;
        for (longint at = first + 6; at < first + 66; at++) begin
            for (int tries = 0; tries < 12; tries++) begin
                int  tower;
                bit  free;
                tower = apart[(next_apart + tries) % 12];
                free = 1;
                foreach (planned_channel[p]) begin
                    longint gap;
                    gap = at - planned_time[p];
                    if (gap <= 2 && gap >= -2 && towers_touch(planned_channel[p], tower)) free = 0;
                    if (planned_channel[p] == tower && gap < 10 && gap > -10) free = 0;
                end
                if (free) begin
                    planned_channel.push_back(tower);
                    planned_time.push_back(at);
                    next_apart = (next_apart + tries + 1) % 12;
                    break;
                end
            end
        end

        foreach (planned_channel[p]) place_hit(planned_channel[p], planned_time[p]);
        wait_for_time(0, first + 400);
    endtask

    task automatic run_capacity();
        prologue("short", 1);
        traffic(1);
        repeat (300) @(posedge smp_clk[0]);
        for (int g = 0; g < 4; g++) fill_partition_queue(g);
        scenario.forced_wanted = 2;
        fill_cluster_slots();
        traffic(1);
        repeat (300) @(posedge smp_clk[0]);
        conclude(0);
    endtask

    // group 1 reset about 110 samples before a load of orbit 0, so that its count at the load lies 80 to
    // 143 counts above the new one and its last watermarks of the old count fall within the first 64 of
    // the new. the hits placed on it around the load are released before its first watermark of the new
    // count, so all of them are dropped
    task automatic run_late_reset();
        longint orbit;
        prologue("standard", 3);
        traffic(1);
        repeat (200) @(posedge smp_clk[0]);
        orbit = scenario.first_orbit + scenario.loads_sent;
        if ((orbit & 3) != 0) fail($sformatf("the next load is of orbit %0d, not 0", orbit & 3));
        scenario.random_on[1] = 0;
        while (next_time_reset - cfg_cycle != 112) @(posedge cfg_clk);
        reset_group(1);
        place_hit(6, (orbit - 1) * 4096 + 3534);
        place_hit(7, (orbit - 1) * 4096 + 3546);
        place_hit(8, (orbit - 1) * 4096 + 3556);
        place_hit(9, orbit * 4096 + 8);
        place_hit(10, orbit * 4096 + 16);
        place_hit(11, orbit * 4096 + 28);
        write_pedestals(1);
        wait_for_time(0, orbit * 4096 + 150);
        scenario.random_on[1] = 1;
        wait_for_time(0, orbit * 4096 + 700);
        conclude(0);
    endtask

    // GROUP_ENABLE hands the merge from group 0 to group 1 in one write. the slice open at the write
    // must wait for group 1, so that its three records formed after the write are written there
    task automatic hand_over_enable();
        real    written_at;
        longint now;
        longint record_time [3];
        traffic(0);
        repeat (150) @(posedge smp_clk[0]);
        write_register(4, 8'h00, 16'h1);
        place_hit(2, scenario.time_now(0) + 60);
        repeat (300) @(posedge smp_clk[0]);
        wait_slice_offset(1, 110, now);
        write_register(4, 8'h00, 16'h2);
        written_at = $realtime;
        for (int k = 0; k < 3; k++) begin
            record_time[k] = now + 50 + 20 * k;
            place_hit(6 + k, record_time[k]);
        end
        wait_for_time(1, ((now >> 8) + 1) * 256 + 250);
        for (int k = 0; k < 3; k++) begin
            if (!hit_sent(6 + k, record_time[k], written_at)) begin
                fail($sformatf("GROUP_ENABLE 0x1 to 0x2: the record of channel %0d at coarse %0d in slice %0d, formed after the write, is missing",
                               6 + k, record_time[k] & 16383, (record_time[k] >> 8) & 63));
            end
        end
        write_register(4, 8'h00, 16'hf);
        repeat (100) @(posedge smp_clk[0]);
    endtask

    // group 0 runs alone. the downlink stops it and restarts group 3 in the next packet, well within the
    // time for which the open slice waits with no input included, so group 3 continues that slice and
    // its four records formed after the restart are written there
    task automatic hand_over_restart();
        real    restarted_at;
        real    stopped_at;
        longint now;
        longint record_time [4];
        traffic(0);
        repeat (150) @(posedge smp_clk[0]);
        for (int g = 1; g < 4; g++) command(1, g);
        repeat (200) @(posedge smp_clk[0]);
        wait_slice_offset(3, 110, now);
        command(1, 0);
        stopped_at = $realtime;
        command(2, 3);
        restarted_at = $realtime;
        if (idle_closes(longint'((restarted_at - stopped_at) / core_period))) begin
            fail("the restart of group 3 came too late to continue the open slice");
        end
        for (int k = 0; k < 4; k++) begin
            record_time[k] = now + 50 + 15 * k;
            place_hit(18 + k, record_time[k]);
        end
        wait_for_time(3, ((now >> 8) + 1) * 256 + 250);
        for (int k = 0; k < 4; k++) begin
            if (!hit_sent(18 + k, record_time[k], restarted_at)) begin
                fail($sformatf("stop of group 0, restart of group 3 in the next packet: the record of channel %0d at coarse %0d in slice %0d is missing",
                               18 + k, record_time[k] & 16383, (record_time[k] >> 8) & 63));
            end
        end
        for (int g = 0; g < 3; g++) begin
            command(2, g);
            repeat (20) @(posedge cfg_clk);
        end
        repeat (100) @(posedge smp_clk[0]);
    endtask

    // group 1 is stopped by command, then the ADC holds the clocks of groups 1 and 2 low for 120 periods.
    // the restart of group 1 and the stop of group 2 are sent during the hold. group 2 must stay stopped,
    // so the pulses on it form no record, which the merge would drop and count while it is unaligned.
    // once restarted, both groups take part after the next load
    task automatic commands_in_clock_hold();
        real    resumed_at;
        longint orbit;
        int     dropped;
        traffic(0);
        while (next_time_reset - cfg_cycle < 1300) @(posedge cfg_clk);
        repeat (150) @(posedge smp_clk[1]);
        command(1, 1);
        repeat (40) @(posedge smp_clk[1]);
        for (int g = 1; g < 3; g++) begin
            smp_running[g] = 0;
            scenario.clock_stopped[g] = 1;
            scenario.group_event(g, EV_CLOCK_LOST);
            unaligned[g] = 1;
        end
        #(30.0 * smp_period);
        command(2, 1);
        command(1, 2);
        #(90.0 * smp_period);
        for (int g = 1; g < 3; g++) begin
            smp_running[g] = 1;
            scenario.clock_stopped[g] = 0;
        end
        resumed_at = $realtime;

        repeat (40) @(posedge smp_clk[2]);
        for (int k = 0; k < 6; k++) scenario.add_pulse(12 + k, scenario.edge_count[2] + 20 + 10 * k, 2500, scenario.random_shape, 40);
        repeat (700) @(posedge smp_clk[2]);
        dropped = 0;
        foreach (scenario.frames[f]) begin
            if (scenario.frames[f].at > resumed_at) dropped += scenario.frames[f].dropped;
        end
        if (dropped != 0) begin
            fail($sformatf("group 2, stopped while the ADC held its clock, ran on: %0d records counted as dropped after the clock resumed",
                           dropped));
        end
        command(2, 2);

        orbit = scenario.first_orbit + scenario.loads_sent;
        wait_for_time(0, orbit * 4096 + 120);
        place_hit(6, orbit * 4096 + 150);
        place_hit(13, orbit * 4096 + 160);
        wait_for_time(0, orbit * 4096 + 600);
        if (!hit_sent(6, orbit * 4096 + 150, resumed_at)) begin
            fail("group 1, restarted while the ADC held its clock, wrote no record after the next load");
        end
        if (!hit_sent(13, orbit * 4096 + 160, resumed_at)) begin
            fail("group 2, restarted after a stop sent while the ADC held its clock, wrote no record after the next load");
        end
    endtask

    // 51 patterns of five hits in one slice. each has the four corners of a 3 x 3 block of towers at one
    // sample and its centre one sample later, which joins the four clusters and so merges three. the first
    // 10 patterns are 8 samples apart and the other 41 are 4 apart, so the slice holds 255 records with 153
    // merges in 51 clusters, and no group has more than 15 records in its first 80 samples. with
    // upper_first the first 8 patterns are 10 samples apart in rows 0 to 2, and group 3 has no record in
    // the first 80 samples
    task automatic place_merges(longint slice_start, bit upper_first = 0);
        for (int k = 0; k < 51; k++) begin
            longint at;
            int     row;
            int     column;
            at = slice_start + ((k < 10) ? 2 + 8 * k : 82 + 4 * (k - 10));
            row = 1 + (k & 1);
            column = 1 + ((k >> 1) & 3);
            if (upper_first) begin
                at = slice_start + ((k < 8) ? 2 + 10 * k : 82 + 4 * (k - 8));
                row = (k < 8) ? 1 : 1 + (k & 1);
                column = 1 + (((k < 8) ? k : k >> 1) & 3);
            end
            place_hit(6 * (row - 1) + column - 1, at);
            place_hit(6 * (row - 1) + column + 1, at);
            place_hit(6 * (row + 1) + column - 1, at);
            place_hit(6 * (row + 1) + column + 1, at);
            place_hit(6 * row + column, at + 1);
        end
    endtask

    // groups 0 to 2 at their burst limit, 17 records each in the first 80 samples and none after, 51 in
    // all. group 3 stays quiet, so the slice before closes only when its watermark passes the end, 80
    // samples into this slice. its watermark also holds every record for 80 samples, so no group may
    // have more than 17 records in any 80 samples
    task automatic place_burst(longint slice_start);
        for (int g = 0; g < 3; g++) begin
            for (int n = 0; n < 17; n++) place_hit(6 * g + n % 6, slice_start + (n * 80) / 17 + g);
        end
    endtask

    // a spike 2 samples after the last one on its channel lands before the channel has re-armed
    localparam int SPIKE_REST = 3;

    // a random sample from first to last on a random channel of the group, SPIKE_REST from every sample
    // already planned on that channel
    function automatic bit plan_spike(int group, int first, int last, ref int channels [$], ref int times [$]);
        for (int tries = 0; tries < 200; tries++) begin
            int at;
            int channel;
            bit rested;
            at = $urandom_range(last, first);
            channel = 6 * group + $urandom_range(5);
            rested = 1;
            foreach (channels[p]) begin
                if (channels[p] == channel && times[p] - at < SPIKE_REST && at - times[p] < SPIKE_REST) rested = 0;
            end
            if (rested) begin
                channels.push_back(channel);
                times.push_back(at);
                return 1;
            end
        end
        fail($sformatf("held burst: no rested channel of group %0d from sample %0d to %0d", group, first, last));
        return 0;
    endfunction

    // 17 records of one group at random samples 0 to 79 of a slice and 24 at 80 to 118. the watermarks
    // of the groups without a record hold the later ones back until they are 80 to 85 samples old. with
    // a quiet group given, the two groups left add 3 records each at random samples 160 to 249
    task automatic place_held_burst(longint slice_start, int group, int quiet_group, output int hits);
        int channels [$];
        int times [$];
        for (int n = 0; n < 41; n++) void'(plan_spike(group, (n < 17) ? 0 : 80, (n < 17) ? 79 : 118, channels, times));
        for (int g = 0; g < 4; g++) begin
            if (quiet_group >= 0 && g != group && g != quiet_group) begin
                for (int n = 0; n < 3; n++) void'(plan_spike(g, 160, 249, channels, times));
            end
        end
        foreach (channels[p]) place_hit(channels[p], slice_start + times[p]);
        hits = channels.size();
    endtask

    int held_hits [longint];

    // group 3 bursts in slices 0 to 3 and 12 of an orbit, with group 1 quiet and groups 0 and 2 late in
    // the slice, and group 0 in slices 4 to 11 with every other group quiet
    task automatic bursts_behind_watermarks(longint orbit);
        for (int s = 0; s <= 12; s++) begin
            int burst_group;
            int hits;
            burst_group = (s >= 4 && s <= 11) ? 0 : 3;
            approach_slice(orbit * 16 + s);
            place_held_burst((orbit * 16 + s) * 256, burst_group, (burst_group == 0) ? -1 : 1, hits);
            held_hits[orbit * 16 + s] = hits;
        end
    endtask

    // every record of each burst written into its slice, and none dropped in the merge
    function automatic void check_bursts_behind_watermarks(real after);
        foreach (held_hits[slice]) begin
            int f;
            f = frame_of(slice, after);
            if (f < 0) begin
                fail($sformatf("burst behind quiet watermarks: no frame of slice %0d", slice & 63));
            end else if (scenario.frames[f].words[0][8:0] != 9'(held_hits[slice]) || scenario.frames[f].dropped != 0) begin
                fail($sformatf("burst behind quiet watermarks: the frame of slice %0d holds %0d hits and counts %0d dropped, expected %0d and 0",
                               slice & 63, scenario.frames[f].words[0][8:0], scenario.frames[f].dropped, held_hits[slice]));
            end
        end
    endfunction

    // start of each slice as group 0 reaches it
    real slice_start_at [longint];

    // waits until group 0 is 100 samples ahead of a slice, in time to place its hits
    task automatic approach_slice(longint slice);
        longint slice_start;
        longint ahead;
        slice_start = slice * 256;
        ahead = ((slice & 15) == 0) ? slice_start - 4096 + ORBIT_SAMPLES - 100 : slice_start - 100;
        wait_for_time(0, ahead);
        slice_start_at[slice] = $realtime + 100.0 * smp_period;
    endtask

    // time from the start of a slice to the end of its frame
    function automatic real frame_lag(int f, longint slice);
        return scenario.frames[f].at - slice_start_at[slice];
    endfunction

    function automatic void frame_counts(int f, output int clusters, output int hits);
        clusters = int'(scenario.frames[f].words[0][17:9]);
        hits = int'(scenario.frames[f].words[0][8:0]);
    endfunction

    // merge patterns in each of slices 4 to 12 of an orbit. every frame must hold 255 hits with no drop,
    // and each must follow the one before it by one slice
    task automatic merges_at_rate(longint orbit);
        real    started_at;
        real    previous_at;
        int     dropped;
        started_at = $realtime;
        for (int s = 4; s <= 12; s++) begin
            approach_slice(orbit * 16 + s);
            place_merges((orbit * 16 + s) * 256);
        end
        wait_for_time(0, (orbit + 1) * 4096 + 300);

        previous_at = 0.0;
        for (int s = 4; s <= 12; s++) begin
            int f;
            f = frame_of(orbit * 16 + s, started_at);
            if (f < 0) begin
                fail($sformatf("merges at the full rate: no frame of slice %0d", (orbit * 16 + s) & 63));
                previous_at = 0.0;
                continue;
            end
            if (scenario.frames[f].words[0][8:0] != 9'd255 || scenario.frames[f].dropped != 0) begin
                fail($sformatf("merges at the full rate: the frame of slice %0d holds %0d hits and counts %0d dropped, expected 255 and 0",
                               (orbit * 16 + s) & 63, scenario.frames[f].words[0][8:0], scenario.frames[f].dropped));
            end
            // the frame of slice 12 is left out of the rate, since the short slice 13 follows it
            if (s <= 11 && previous_at > 0.0 && scenario.frames[f].at - previous_at > 6400.0 + 250.0) begin
                fail($sformatf("merges at the full rate: the frame of slice %0d completes %0.2f us after that of slice %0d, expected 6.4 us",
                               (orbit * 16 + s) & 63, (scenario.frames[f].at - previous_at) / 1000.0, (orbit * 16 + s - 1) & 63));
            end
            previous_at = scenario.frames[f].at;
        end
        dropped = 0;
        foreach (scenario.frames[f]) begin
            if (scenario.frames[f].at > started_at) dropped += scenario.frames[f].dropped;
        end
        if (dropped != 0) fail($sformatf("merges at the full rate: %0d records counted as dropped", dropped));
    endtask

    // records planned one by one, each on the next tower that touches no planned record within 2 samples and
    // whose channel has rested for CHANNEL_REST samples, so that every record is a cluster of its own
    localparam int CHANNEL_REST = 10;

    longint tower_last [24];
    int     planned_channel [$];
    longint planned_time [$];
    int     planned_rotation;

    function automatic void clear_plan();
        for (int tower = 0; tower < 24; tower++) tower_last[tower] = -1000;
        planned_channel.delete();
        planned_time.delete();
        planned_rotation = 0;
    endfunction

    function automatic bit tower_free(int tower, longint at, int rest = CHANNEL_REST);
        for (int other = 0; other < 24; other++) begin
            if (towers_touch(tower, other) && tower_last[other] >= at - 2) return 0;
        end
        return tower_last[tower] <= at - rest;
    endfunction

    function automatic void plan_record(int tower, longint at);
        planned_channel.push_back(tower);
        planned_time.push_back(at);
        tower_last[tower] = at;
    endfunction

    // count isolated records of the given groups in a slice, at most 17 of a group in its first 80 samples
    // and the rest spread up to 3 samples before the end. a tail of up to 6 of them goes on the last two
    // samples, on towers that touch none of each other, so that they stay open into the next slice
    function automatic bit plan_isolated(longint slice_start, int count, int tail, int length, bit [3:0] groups);
        int tail_towers [6] = '{0, 2, 4, 12, 14, 16};
        int early;
        int body;
        int last_body;
        int quota [4];
        int at;
        early = 17 * $countones(groups);
        if (early > count - tail) early = count - tail;
        body = count - tail - early;
        last_body = length - ((tail > 0) ? 5 : 3);
        for (int g = 0; g < 4; g++) quota[g] = 0;
        at = 0;
        for (int i = 0; i < count - tail; i++) begin
            int chosen;
            at = (i < early) ? (i * 80) / early : 80 + ((i - early) * (last_body - 79)) / ((body > 0) ? body : 1);
            if (i > 0 && planned_time[planned_time.size() - 1] - slice_start > at) begin
                at = int'(planned_time[planned_time.size() - 1] - slice_start);
            end
            chosen = -1;
            while (chosen < 0 && at <= last_body) begin
                for (int c = 0; c < 24 && chosen < 0; c++) begin
                    int tower;
                    tower = (planned_rotation + c) % 24;
                    if (groups[tower / 6] && !(at < 80 && quota[tower / 6] >= 17)
                        && !(tail > 0 && at > length - 2 - CHANNEL_REST && tower inside {tail_towers})
                        && tower_free(tower, slice_start + at)) begin
                        chosen = tower;
                    end
                end
                if (chosen < 0) at++;
            end
            if (chosen < 0) begin
                fail($sformatf("isolated records: no free tower for record %0d of slice %0d", i, (slice_start >> 8) & 63));
                return 0;
            end
            if (at < 80) quota[chosen / 6]++;
            plan_record(chosen, slice_start + at);
            planned_rotation = (chosen + 7) % 24;
        end
        for (int k = 0; k < tail; k++) begin
            at = length - 2 + (2 * k) / tail;
            if (!tower_free(tail_towers[k], slice_start + at)) begin
                fail($sformatf("isolated records: tail tower %0d of slice %0d is not free", tail_towers[k], (slice_start >> 8) & 63));
                return 0;
            end
            plan_record(tail_towers[k], slice_start + at);
        end
        return 1;
    endfunction

    task automatic place_planned(int from);
        for (int p = from; p < planned_channel.size(); p++) place_hit(planned_channel[p], planned_time[p]);
    endtask

    // 256 isolated records in slice 13, spread unevenly. each group has 16 in the first 80 samples. at
    // samples 80 to 119 group 0 has 37 and group 2 has 32, while group 1 has 2 and then none until sample
    // 130 and group 3 has 4. a row of isolated records takes at most one a sample, so a channel there fires
    // every SPIKE_REST samples and not every CHANNEL_REST. each window is paced evenly, and a plan that
    // falls short of a target is drawn again
    function automatic bit plan_uneven(longint slice_start);
        int bounds [5] = '{0, 80, 120, 130, 229};
        int targets [4][4] = '{'{16, 16, 16, 16}, '{37, 2, 32, 4}, '{6, 0, 6, 3}, '{25, 26, 25, 26}};
        clear_plan();
        for (int w = 0; w < 4; w++) begin
            int placed [4] = '{0, 0, 0, 0};
            int length;
            length = bounds[w + 1] - bounds[w];
            for (int at = bounds[w]; at < bounds[w + 1]; at++) begin
                forever begin
                    int chosen;
                    int most;
                    chosen = -1;
                    most = 0;
                    for (int g = 0; g < 4; g++) begin
                        int due;
                        due = (targets[w][g] * (at - bounds[w] + 1) + length - 1) / length - placed[g];
                        if (due > most) begin
                            int column;
                            column = $urandom_range(5);
                            for (int c = 0; c < 6; c++) begin
                                int tower;
                                tower = 6 * g + (column + c) % 6;
                                if (due > most && tower_free(tower, slice_start + at, SPIKE_REST)) begin
                                    chosen = tower;
                                    most = due;
                                end
                            end
                        end
                    end
                    if (chosen < 0) break;
                    plan_record(chosen, slice_start + at);
                    placed[chosen / 6]++;
                end
            end
            foreach (placed[g]) if (placed[g] != targets[w][g]) return 0;
        end
        return 1;
    endfunction

    // planned records whose cluster is in no frame after a time
    function automatic int unsent_records(longint slice, real after);
        bit seeds [longint];
        int missing;
        foreach (scenario.frames[f]) begin
            if (scenario.frames[f].at > after) begin
                for (int c = 0; c < int'(scenario.frames[f].words[0][17:9]); c++) begin
                    seeds[longint'(scenario.frames[f].words[1 + 2 * c][31:13])] = 1;
                end
            end
        end
        missing = 0;
        foreach (planned_channel[p]) begin
            if ((planned_time[p] >> 8) == slice && !seeds.exists({planned_channel[p][4:0], planned_time[p][13:0]})) missing++;
        end
        return missing;
    endfunction

    // a frame of a slice sent after a time, with the given clusters and hits and no drop, or a failure
    function automatic int expect_frame(string test, longint slice, real after, int clusters, int hits);
        int f;
        int got_clusters;
        int got_hits;
        f = frame_of(slice, after);
        if (f < 0) begin
            fail($sformatf("%s: no frame of slice %0d", test, slice & 63));
            return -1;
        end
        frame_counts(f, got_clusters, got_hits);
        if (got_clusters != clusters || got_hits != hits || scenario.frames[f].dropped != 0) begin
            fail($sformatf("%s: the frame of slice %0d holds %0d clusters and %0d hits and counts %0d dropped, expected %0d, %0d and 0",
                           test, slice & 63, got_clusters, got_hits, scenario.frames[f].dropped, clusters, hits));
        end
        return f;
    endfunction

    // slice 13 of an orbit holds 254 isolated records, so that its frame is among the longest that the
    // rates allow, and slice 0 of the next orbit the merge patterns with group 3 quiet for 80 samples, so
    // that slice 13 closes as late as it can. slices 1 to 3 then hold the burst of groups 0 to 2. slice 0
    // must be clustered while the frame of slice 13 is sent, so that slice 1 closes in time. a late close
    // shows in the frame of slice 1, and keeps the burst of slice 2 waiting longer in the queues
    task automatic long_frame_at_orbit_end(longint orbit);
        string  test;
        real    started_at;
        longint next;
        int     burst_frame [4];
        test = "long frame of slice 13";
        started_at = $realtime;
        next = (orbit + 1) * 16;

        // the records of slice 13 end 12 samples ahead of the merge patterns, so that each channel has
        // rested by then
        clear_plan();
        approach_slice(orbit * 16 + 13);
        void'(plan_isolated((orbit * 16 + 13) * 256, 254, 0, 229, 4'hf));
        place_planned(0);
        approach_slice(next);
        place_merges(next * 256, 1);
        for (int s = 1; s <= 3; s++) begin
            approach_slice(next + s);
            place_burst((next + s) * 256);
        end
        wait_for_time(0, (next + 4) * 256 + 250);

        void'(expect_frame(test, orbit * 16 + 13, started_at, 254, 254));
        for (int s = 14; s <= 15; s++) void'(expect_frame(test, orbit * 16 + s, started_at, 0, 0));
        void'(expect_frame(test, next, started_at, 51, 255));
        for (int s = 1; s <= 3; s++) begin
            int f;
            f = frame_of(next + s, started_at);
            burst_frame[s] = f;
            if (f < 0) begin
                fail($sformatf("%s: no frame of slice %0d", test, (next + s) & 63));
            end else if (scenario.frames[f].words[0][8:0] != 9'd51 || scenario.frames[f].dropped != 0) begin
                fail($sformatf("%s: the frame of slice %0d holds %0d hits and counts %0d dropped, expected 51 and 0",
                               test, (next + s) & 63, scenario.frames[f].words[0][8:0], scenario.frames[f].dropped));
            end
        end

        // slices 1 to 3 hold the same burst and the slice after each has group 3 quiet, so their frames end
        // equally long after their slices start
        for (int s = 1; s <= 2; s++) begin
            if (burst_frame[s] >= 0 && burst_frame[3] >= 0
                && frame_lag(burst_frame[s], next + s) > frame_lag(burst_frame[3], next + 3) + 250.0) begin
                fail($sformatf("%s: the frame of slice %0d ends %0.2f us after the slice starts, %0.2f us later than that of slice %0d",
                               test, (next + s) & 63, frame_lag(burst_frame[s], next + s) / 1000.0,
                               (frame_lag(burst_frame[s], next + s) - frame_lag(burst_frame[3], next + 3)) / 1000.0,
                               (next + 3) & 63));
            end
        end
    endtask

    // every record a cluster of its own at the full record rate, 17 of each group in the first 80 samples
    // of a slice. slice 6 holds 256 records, a frame of exactly one cluster buffer. slice 7 holds 256 with
    // its last 6 on its last two samples, which are carried into slice 8. slice 8 holds 256 more, so 262
    // clusters close there. its frame holds the 256 opened first, and the last 6 go first into the frame of
    // slice 9, which holds 250 records of its own. slice 10 holds only the 68 records of its first 80
    // samples, so that slice 9 closes as early as the others. frames 6 to 9 must follow each other by
    // 6.4 us with no drop
    task automatic isolated_at_rate(longint orbit);
        string  test;
        real    started_at;
        real    previous_at;
        int     clusters [5] = '{256, 250, 256, 256, 68};
        int     hits [5] = '{256, 256, 256, 250, 68};
        int     tails [5] = '{0, 6, 0, 0, 0};
        int     placed;
        test = "isolated records at the full rate";
        started_at = $realtime;
        clear_plan();
        for (int s = 6; s <= 10; s++) begin
            placed = planned_channel.size();
            approach_slice(orbit * 16 + s);
            void'(plan_isolated((orbit * 16 + s) * 256, hits[s - 6], tails[s - 6], 256, 4'hf));
            place_planned(placed);
        end
        approach_slice(orbit * 16 + 11);
        place_late_join((orbit * 16 + 11) * 256 + 20);
        wait_for_time(0, (orbit * 16 + 11) * 256 + 150);

        previous_at = 0.0;
        for (int s = 6; s <= 9; s++) begin
            int f;
            int missing;
            f = expect_frame(test, orbit * 16 + s, started_at, clusters[s - 6], hits[s - 6]);
            if (f >= 0 && previous_at > 0.0 && scenario.frames[f].at - previous_at > 6400.0 + 250.0) begin
                fail($sformatf("%s: the frame of slice %0d completes %0.2f us after that of slice %0d, expected 6.4 us",
                               test, (orbit * 16 + s) & 63, (scenario.frames[f].at - previous_at) / 1000.0,
                               (orbit * 16 + s - 1) & 63));
            end
            previous_at = (f >= 0) ? scenario.frames[f].at : 0.0;
            missing = unsent_records(orbit * 16 + s, started_at);
            if (missing != 0) begin
                fail($sformatf("%s: %0d of the %0d records of slice %0d are in no cluster sent",
                               test, missing, hits[s - 6], (orbit * 16 + s) & 63));
            end
        end
    endtask

    task automatic uneven_at_rate(longint slice);
        int tries;
        approach_slice(slice);
        tries = 1;
        while (!plan_uneven(slice * 256)) begin
            if (tries == 20) begin
                fail($sformatf("uneven records: no plan for slice %0d in %0d draws", slice & 63, tries));
                return;
            end
            tries++;
        end
        place_planned(0);
    endtask

    function automatic void check_uneven_at_rate(longint slice, real after);
        int missing;
        void'(expect_frame("uneven records at the full rate", slice, after, 256, 256));
        missing = unsent_records(slice, after);
        if (missing != 0) begin
            fail($sformatf("uneven records at the full rate: %0d of the 256 records of slice %0d are in no cluster sent",
                           missing, slice & 63));
        end
    endfunction

    // towers 0 and 3 at one time and tower 1 a sample later. tower 1 touches tower 0 only, so its hit joins
    // the cluster of a hit two records back, through the tower state and not the path from the record just
    // before it
    task automatic place_late_join(longint at);
        place_hit(0, at);
        place_hit(3, at);
        place_hit(1, at + 1);
    endtask

    // a cluster of towers 0 and 1 and one of tower 3 alone, both first hit at the given time
    function automatic void check_late_join(longint at, real after);
        int  f;
        bit  joined;
        bit  alone;
        f = frame_of(at >> 8, after);
        if (f < 0) begin
            fail($sformatf("late join: no frame of slice %0d", (at >> 8) & 63));
            return;
        end
        joined = 0;
        alone = 0;
        for (int c = 0; c < int'(scenario.frames[f].words[0][17:9]); c++) begin
            bit [31:0] word;
            word = scenario.frames[f].words[1 + 2 * c];
            if (word[26:13] == at[13:0] && word[31:27] inside {5'd0, 5'd1} && word[7:3] == 5'd2) joined = 1;
            if (word[26:13] == at[13:0] && word[31:27] == 5'd3 && word[7:3] == 5'd1) alone = 1;
        end
        if (!joined || !alone) begin
            fail($sformatf("late join: the frame of slice %0d holds %0s cluster of towers 0 and 1 and %0s cluster of tower 3 alone at time %0d",
                           (at >> 8) & 63, joined ? "a" : "no", alone ? "a" : "no", at & 16383));
        end
    endfunction

    // first sample of the cluster of towers 0 and 1 in each slot of the sweep
    function automatic int sweep_time(int s);
        return (s == 0) ? 240 : 10 * s - 6;
    endfunction

    // tower 0 opens a cluster in every slot and tower 1 joins it two samples later, with a hit of another
    // cluster between the two, so the join goes through the tower state. a chain round columns 4 and 5 opens
    // first and stays open until sample 227, so it holds slot 0 and keeps every closed cluster after it in
    // its slot, and each tower 0 hit takes the next slot. the last one finds every slot held and waits for
    // the chain to be written, so it takes slot 0. group 0 has 16 records in the first 80 samples
    task automatic place_slot_sweep(longint slice_start);
        int chain [6] = '{10, 11, 17, 23, 22, 16};
        for (int k = 0; k < 114; k++) place_hit(chain[k % 6], slice_start + 1 + 2 * k);
        for (int s = 0; s < 24; s++) begin
            place_hit(0, slice_start + sweep_time(s));
            place_hit(1, slice_start + sweep_time(s) + 2);
        end
        place_hit(3, slice_start + sweep_time(0) + 1);
    endtask

    // a frame of the chain, 24 clusters of towers 0 and 1 and tower 3 alone
    function automatic void check_slot_sweep(longint slice_start, real after);
        int f;
        f = expect_frame("tower-state join in every slot", slice_start >> 8, after, 26, 163);
        if (f < 0) return;
        for (int s = 0; s < 24; s++) begin
            longint at;
            bit     joined;
            at = slice_start + sweep_time(s);
            joined = 0;
            for (int c = 0; c < int'(scenario.frames[f].words[0][17:9]); c++) begin
                bit [31:0] word;
                word = scenario.frames[f].words[1 + 2 * c];
                if (word[26:13] == at[13:0] && word[31:27] inside {5'd0, 5'd1} && word[7:3] == 5'd2) joined = 1;
            end
            if (!joined) begin
                fail($sformatf("tower-state join in slot %0d: the frame of slice %0d holds no cluster of towers 0 and 1 at time %0d",
                               s, (slice_start >> 8) & 63, at & 16383));
            end
        end
    endfunction

    // single-sample spikes: merges at the full record rate, a long frame at the end of the orbit, isolated
    // records at the full rate, the tower-state join in every slot, uneven records at the full rate, bursts
    // held back by quiet watermarks, a hand-over by GROUP_ENABLE, commands sent while the ADC holds a clock
    // and a hand-over by stop and restart
    task automatic run_spikes();
        longint orbit;
        longint sweep_start;
        real    late_join_after;
        real    sweep_after;
        prologue("spikes", 1);
        traffic(0);
        orbit = scenario.time_now(0) >> 12;
        if ((scenario.time_now(0) & 4095) > 850) orbit++;
        fork
            merges_at_rate(orbit);
            long_frame_at_orbit_end(orbit);
        join
        late_join_after = $realtime;
        isolated_at_rate(orbit + 1);
        sweep_after = $realtime;
        sweep_start = ((orbit + 1) * 16 + 12) * 256;
        approach_slice(sweep_start >> 8);
        place_slot_sweep(sweep_start);
        uneven_at_rate((sweep_start >> 8) + 1);
        bursts_behind_watermarks(orbit + 2);
        wait_for_time(0, ((orbit + 2) * 16 + 12) * 256 + 256 + 20);
        traffic(1);
        repeat (200) @(posedge smp_clk[0]);
        hand_over_enable();
        traffic(1);
        repeat (200) @(posedge smp_clk[0]);
        commands_in_clock_hold();
        hand_over_restart();
        traffic(1);
        repeat (200) @(posedge smp_clk[0]);
        check_late_join(((orbit + 1) * 16 + 11) * 256 + 20, late_join_after);
        check_slot_sweep(sweep_start, sweep_after);
        check_uneven_at_rate((sweep_start >> 8) + 1, sweep_after);
        check_bursts_behind_watermarks(sweep_after);
        conclude(0);
    endtask

    // every group stopped 1,900 samples into an orbit, once slice 7 is open, so that the merge holds over
    // the given number of loads, and restarted 10 samples after the last of them. the first watermarks
    // after the restart lie before that orbit, so the frame after that of slice 7 is slice {O, 0}, and it
    // holds one record of each group placed 40 samples after the restart. traffic follows if asked
    task automatic hold_over_loads(int loads, int traffic_samples);
        real    stopped_at;
        real    restart_at;
        longint orbit;
        longint open_slice;
        longint restart_time;
        longint target;
        longint record_time [4];
        int     next;
        string  hold;
        hold = (loads == 1) ? "hold over 1 load" : $sformatf("hold over %0d loads", loads);
        orbit = scenario.time_now(0) >> 12;
        if ((scenario.time_now(0) & 4095) > 1700) orbit++;
        wait_for_time(0, orbit * 4096 + 1750);
        traffic(0);
        wait_for_time(0, orbit * 4096 + 1900);
        stopped_at = $realtime;
        open_slice = orbit * 16 + 7;
        for (int g = 0; g < 4; g++) command(1, g);

        wait_for_time(0, (orbit + loads) * 4096 + 10);
        restart_at = $realtime;
        restart_time = scenario.time_now(0);
        for (int g = 0; g < 4; g++) command(2, g);
        target = reopened_slice(open_slice, orbit + loads, watermark_ext(restart_time));
        scenario.resyncs.push_back('{stopped_at, target, 1});
        for (int g = 0; g < 4; g++) begin
            record_time[g] = restart_time + 40 + 6 * g;
            place_hit(7 * g, record_time[g]);
        end
        if (traffic_samples > 0) begin
            wait_for_time(0, restart_time + 60);
            traffic(1);
            repeat (traffic_samples) @(posedge smp_clk[0]);
            traffic(0);
        end
        wait_for_time(0, restart_time + traffic_samples + 600);

        next = frame_of(open_slice, stopped_at);
        if (next < 0) begin
            fail($sformatf("%s: no frame of slice %0d, open at the stop", hold, open_slice & 63));
            return;
        end
        next++;
        if (next >= scenario.frames.size()) begin
            fail($sformatf("%s: no frame after that of slice %0d, %0d samples after the restart",
                           hold, open_slice & 63, scenario.time_now(0) - restart_time));
            return;
        end
        if (scenario.frames[next].slice != int'(target & 63)) begin
            fail($sformatf("%s, restart %0d samples after the load: the frame after slice %0d is slice %0d, expected %0d",
                           hold, restart_time & 4095, open_slice & 63, scenario.frames[next].slice, target & 63));
            return;
        end
        if (traffic_samples == 0) begin
            for (int g = 0; g < 4; g++) begin
                if (!hit_sent(7 * g, record_time[g], restart_at)) begin
                    fail($sformatf("%s: the record of channel %0d at coarse %0d after the restart is missing",
                                   hold, 7 * g, record_time[g] & 16383));
                end
            end
        end
        for (int f = next; f < next + 5 && f < scenario.frames.size(); f++) begin
            if (scenario.frames[f].dropped != 0) begin
                fail($sformatf("%s: the frame of slice %0d counts %0d records dropped after the restart",
                               hold, scenario.frames[f].slice, scenario.frames[f].dropped));
            end
        end
    endtask

    // every group stopped for 9,000 samples, which moves the coarse time by more than the signed compare
    // window, and restarted in the middle of a slice, group 2 first
    task automatic run_long_stop();
        real stopped_at;
        real restart_at;
        longint restart_slice;
        prologue("standard", 1);
        traffic(1);
        repeat (600) @(posedge smp_clk[0]);
        traffic(0);
        repeat (150) @(posedge smp_clk[0]);
        stopped_at = $realtime;
        for (int g = 0; g < 4; g++) command(1, g);
        repeat (9000) @(posedge smp_clk[0]);
        while ((scenario.time_now(0) & 255) != 120) @(posedge smp_clk[0]);
        restart_at = $realtime;
        restart_slice = scenario.time_now(0) >> 8;
        for (int g = 2; g < 6; g++) begin
            command(2, g % 4);
            repeat (20) @(posedge cfg_clk);
        end
        scenario.resyncs.push_back('{stopped_at, restart_slice, 0});
        scenario.rejoins.push_back('{restart_at, restart_slice});
        repeat (100) @(posedge smp_clk[0]);
        traffic(1);
        repeat (1200) @(posedge smp_clk[0]);
        hold_over_loads(1, 0);
        hold_over_loads(3, 1400);
        conclude(0);
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        case (test_name)
            "workload": run_workload();
            "restart": run_restart();
            "resets": run_resets();
            "review": run_review();
            "startup": run_startup();
            "unaligned": run_unaligned();
            "rejoin": run_rejoin();
            "capacity": run_capacity();
            "late_reset": run_late_reset();
            "long_stop": run_long_stop();
            "spikes": run_spikes();
            default: begin
                $display("BENCH FAIL unknown test %s", test_name);
                $finish;
            end
        endcase
    end

    // watchdog
    initial begin
        real limit_ns;
        if (!$value$plusargs("limit_us=%f", limit_ns)) limit_ns = 1500.0;
        #(limit_ns * 1000.0);
        $display("BENCH FAIL watchdog at %0t ns", $time);
        $finish;
    end

endmodule
