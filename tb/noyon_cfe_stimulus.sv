package noyon_cfe_stimulus_pkg;

    import noyon_cfe_model_pkg::*;
    import cfe_group_model_pkg::*;

    typedef enum int {
        EV_LOAD,
        EV_STOP,
        EV_RESTART,
        EV_GROUP_RESET,
        EV_CLOCK_LOST,
        EV_CORE_RESET,
        EV_REGISTER,
        EV_ENABLE
    } event_type_t;

    typedef struct {
        event_type_t kind;
        longint      index;
        longint      arg;
        int          addr;
        int          data;
        real         at;
        real         edge_at;
        longint      first;
        int          order_number;
    } bench_event_t;

    typedef struct {
        longint start;
        int     amplitude;
        int     shape;
        int     length;
    } pulse_t;

    typedef struct {
        real       at;
        bit [31:0] words[$];
        int        slice;
        int        dropped;
        longint    ext_slice;
    } rx_frame_t;

    // frames after a time resume at a slice. an exact resync lets the open slice close first and
    // then takes the target as the next slice, and any other skips frames until the target
    typedef struct {
        real    after_time;
        longint target;
        bit     exact;
    } resync_t;

    // the merge held with no input included opens the slice of the first watermark that includes an
    // input again, so the first frame after that restart is this slice's
    typedef struct {
        real    after_time;
        longint slice;
    } rejoin_t;

    typedef struct {
        int     group;
        int     order;
        longint cmd_index;
        real    cmd_at;
        real    edge_at;
    } restart_probe_t;

    typedef struct {
        int        group;
        bit [47:0] record;
        longint    time_ext;
        bit        included;
        longint    index;
    } group_record_t;

    localparam int BOUNDARY_SAMPLES = 8;

    // one group replayed sample by sample, so that a run can be continued from a copy
    class noyon_cfe_replay;
        int                  group;
        cfe_group_model      partition;
        noyon_cfe_clock_unit unit;
        bench_event_t        ordered[$];
        bit                  accepting;
        bit                  start;
        bit                  enabled;
        int                  next;
        longint              index;
        longint              qualified_at[$];
        longint              qualified_watermark[$];
        longint              waiting_records[$];
        int                  boundary;

        function new();
            partition = new();
            unit = new();
            accepting = 1;
            start = 1;
            enabled = 1;
            next = 0;
            index = 1;
            boundary = 0;
        endfunction

        function noyon_cfe_replay clone();
            noyon_cfe_replay twin;
            twin = new();
            twin.group = group;
            twin.partition = partition.copy();
            twin.unit = unit.copy();
            twin.ordered = ordered;
            twin.accepting = accepting;
            twin.start = start;
            twin.enabled = enabled;
            twin.next = next;
            twin.index = index;
            twin.qualified_at = qualified_at;
            twin.qualified_watermark = qualified_watermark;
            twin.waiting_records = waiting_records;
            twin.boundary = boundary;
            return twin;
        endfunction

        function void move_restart(int order_number, longint first);
            foreach (ordered[e]) begin
                if (ordered[e].order_number == order_number) ordered[e].index = first;
            end
            ordered.sort() with (item.index * 4096 + item.order_number);
        endfunction

        // a record carries the watermark of its last sample or of one up to BOUNDARY_SAMPLES later,
        // as the lanes queue it some rotations after taking that sample. which side of the qualifying
        // entry such a record falls on is left open, so the stimulus must leave none there
        function void qualified(longint at);
            foreach (waiting_records[r]) begin
                if (waiting_records[r] >= at - BOUNDARY_SAMPLES) boundary++;
            end
            waiting_records.delete();
            qualified_at.push_back(at);
            qualified_watermark.push_back(unit.qualified_watermark);
        endfunction

        function void run(ref bit [95:0] stream[$], input longint last_index, ref group_record_t records[$]);
            for (; index < stream.size() && index <= last_index; index++) begin
                bit loaded;
                loaded = 0;
                while (next < ordered.size() && ordered[next].index <= index) begin
                    case (ordered[next].kind)
                        EV_LOAD: begin
                            unit.time_reset(ordered[next].arg);
                            loaded = 1;
                        end
                        EV_STOP: begin
                            accepting = 0;
                            unit.stop();
                        end
                        EV_RESTART: begin
                            if (!accepting) begin
                                accepting = 1;
                                start = 1;
                                unit.restart();
                            end
                        end
                        EV_GROUP_RESET: begin
                            unit.group_reset();
                            waiting_records.delete();
                            accepting = 1;
                            start = 1;
                            partition.reset_sample();
                        end
                        EV_CLOCK_LOST: begin
                            unit.clock_lost();
                            waiting_records.delete();
                        end
                        EV_CORE_RESET: begin
                            unit.core_reset();
                            waiting_records.delete();
                            start = 1;
                            partition.reset_core();
                            partition.reset_sample();
                            enabled = 1;
                        end
                        EV_REGISTER: begin
                            partition.write_register(8'(ordered[next].addr), 16'(ordered[next].data));
                            if (ordered[next].addr <= 5) partition.load_pedestals();
                        end
                        EV_ENABLE: enabled = ordered[next].arg != 0;
                        default: ;
                    endcase
                    next++;
                end
                if (!loaded) unit.advance();
                if (accepting) begin
                    if (unit.accept(index)) qualified(index);
                    partition.sample(stream[index], unit.counter, start);
                    start = 0;
                    while (partition.expected.size() > 0) begin
                        group_record_t entry;
                        bit [13:0] back;
                        entry.group = group;
                        entry.record = partition.expected[0].data;
                        back = unit.counter - entry.record[42:29];
                        entry.time_ext = unit.time_ext - longint'(back);
                        entry.included = unit.takes_part() && unit.running && enabled;
                        entry.index = index;
                        // a record ahead of the qualifying entry may carry a time of the old count. the
                        // merge counts its drop when it arrives, in the slice that the watermarks of the
                        // other groups hold open, so it is counted at the watermark of its release
                        if (unit.aligned && !unit.qualified) begin
                            entry.time_ext = unit.time_ext - ((unit.counter[11:0] >= 12'd80) ? 80 : 612);
                            waiting_records.push_back(index);
                        end
                        records.push_back(entry);
                        void'(partition.expected.pop_front());
                    end
                end
            end
        endfunction
    endclass

    class noyon_cfe_scenario;

        // sample streams, one word per capture edge
        int        edge_count[4];
        real       edge_time[4];
        bit [95:0] stream[4][$];
        bit        clock_stopped[4];
        bit        in_reset[4];

        // pulses
        pulse_t    pulses[24][$];
        longint    last_start[24];
        int        baseline[24];
        bit        random_on[4];
        bit        quiet[4];
        int        pulse_gap;
        int        pulse_chance;
        int        amplitude_low;
        int        amplitude_high;
        int        random_shape;
        int        parity_chance;
        int        saturate_chance;
        int        shape_table[3][40];

        // commands and their sample indices
        bench_event_t events[4][$];
        longint    first_orbit;
        longint    loads_sent;
        int        latency[4];
        bit        calibrated;
        longint    calibration_index[4];
        restart_probe_t probes[$];
        int        probe_offset;
        bit [3:0]  group_enable;

        // uplink
        bit [31:0] frame_words[$];
        int        frame_expect;
        real       frame_start;
        rx_frame_t frames[$];
        int        crc_errors;
        int        format_errors;

        // comparison
        resync_t   resyncs[$];
        rejoin_t   rejoins[$];
        longint    drop_resync[$];
        int        failures;
        string     messages[$];
        noyon_cfe_model model;
        group_record_t group_records[4][$];
        longint    final_slice;
        longint    compared;
        int        boundary[4];
        longint    first_watermark[4];
        longint    opening_slice;
        int        full_slices_wanted;
        int        capped_frames;
        int        forced_wanted;

        function new();
            for (int g = 0; g < 4; g++) begin
                edge_count[g] = 0;
                stream[g].push_back('0);
                stream[g].push_back('0);
                clock_stopped[g] = 0;
                in_reset[g] = 1;
                random_on[g] = 0;
                quiet[g] = 0;
                latency[g] = 0;
            end
            for (int ch = 0; ch < 24; ch++) begin
                last_start[ch] = -1000;
                baseline[ch] = 800 + 23 * ch;
            end
            pulse_gap = 24;
            pulse_chance = 50;
            amplitude_low = 300;
            amplitude_high = 3000;
            random_shape = 0;
            parity_chance = 0;
            saturate_chance = 0;
            first_orbit = 0;
            loads_sent = 0;
            calibrated = 0;
            probe_offset = 5;
            group_enable = 4'hf;
            frame_expect = 0;
            crc_errors = 0;
            format_errors = 0;
            failures = 0;
            final_slice = -1;
            compared = 0;
            full_slices_wanted = 0;
            capped_frames = 0;
            forced_wanted = 0;

            // shape 0 slow exponential, 1 fast, 2 flat top for steps
            for (int j = 0; j < 40; j++) begin
                shape_table[0][j] = (j == 0) ? 450 : int'(1000.0 * $exp(-(j - 1) / 4.0));
                shape_table[1][j] = (j == 0) ? 600 : ((j < 8) ? int'(1000.0 * $exp(-(j - 1) / 1.2)) : 0);
                shape_table[2][j] = 1000;
            end
        endfunction

        function void error(string text);
            failures++;
            messages.push_back(text);
        endfunction

        // stimulus
        function void sample_edge(int group, real at);
            edge_count[group]++;
            edge_time[group] = at;
        endfunction

        // a channel's pulses are copied out of the array and back, because Verilator 5.046 keeps only the
        // newest entry on a push_back into an element of this array of queues, and empties it on a delete
        function void add_pulse(int channel, longint start, int amplitude, int shape, int length);
            pulse_t pulse;
            pulse_t channel_pulses[$];
            pulse.start = start;
            pulse.amplitude = amplitude;
            pulse.shape = shape;
            pulse.length = length;
            channel_pulses = pulses[channel];
            channel_pulses.push_back(pulse);
            pulses[channel] = channel_pulses;
            last_start[channel] = start;
        endfunction

        function bit [95:0] next_word(int group);
            bit [95:0] word;
            longint index;
            index = stream[group].size();
            for (int k = 0; k < 6; k++) begin
                int channel;
                int value;
                bit gain;
                bit [15:0] sample;
                pulse_t channel_pulses[$];
                channel = 6 * group + k;
                if (random_on[group] && !quiet[group] && index - last_start[channel] >= pulse_gap
                    && $urandom_range(999) < pulse_chance) begin
                    int amplitude;
                    amplitude = $urandom_range(amplitude_high, amplitude_low);
                    if (saturate_chance > 0 && $urandom_range(999) < saturate_chance) amplitude = 20000;
                    add_pulse(channel, index, amplitude, random_shape, 40);
                end
                value = baseline[channel];
                channel_pulses = pulses[channel];
                for (int p = 0; p < channel_pulses.size(); p++) begin
                    longint age;
                    age = index - channel_pulses[p].start;
                    if (age >= channel_pulses[p].length) begin
                        channel_pulses.delete(p);
                        p--;
                    end else if (age >= 0) begin
                        value += channel_pulses[p].amplitude * shape_table[channel_pulses[p].shape][age] / 1000;
                    end
                end
                pulses[channel] = channel_pulses;
                if (value > 16383) value = 16383;
                if (value < 0) value = 0;
                gain = random_on[group] && ($urandom_range(99) == 0);
                sample = {1'b0, gain, 14'(value)};
                sample[15] = ^sample[14:0];
                if (parity_chance > 0 && random_on[group] && $urandom_range(9999) < parity_chance) begin
                    sample[15] = ~sample[15];
                end
                word[16*k +: 16] = sample;
            end
            stream[group].push_back(word);
            return word;
        endfunction

        // samples from the start of a pulse to its first crossing on a quiet channel, from the partition
        // model with the given registers
        function int crossing_delay(int decon_window, int avg_window, int cfd, int threshold, int shape, int length);
            cfe_group_model lane;
            lane = new();
            lane.write_register(8'h08, 16'(decon_window - 1));
            lane.write_register(8'h09, 16'(avg_window - 1));
            lane.write_register(8'h0b, 16'(cfd));
            lane.write_register(8'h0c, 16'(threshold));
            for (int n = 0; n < 200; n++) begin
                bit [15:0] sample;
                int age;
                age = n - 100;
                sample = '0;
                if (age >= 0 && age < length) sample[13:0] = 14'(2500 * shape_table[shape][age] / 1000);
                sample[15] = ^sample[14:0];
                lane.sample({80'd0, sample}, 14'(n), n == 0);
                if (lane.expected.size() > 0) return int'(lane.expected[0].data[42:29]) + 1 - 100;
            end
            return -1;
        endfunction

        // downlink commands as taken at the cfg_clk edge
        function void packet_taken(byte unsigned bytes[$], real at);
            byte unsigned opcode;
            opcode = bytes[0];
            if (opcode[7] && bytes.size() == 4) begin
                int target;
                target = opcode[6:4];
                for (int g = 0; g < 4; g++) begin
                    if (target == g || target == 7) begin
                        add_event(g, EV_REGISTER, 0, bytes[1], {bytes[2], bytes[3]}, at);
                    end
                end
                if (target == 4 && bytes[1] == 0) begin
                    group_enable = bytes[3][3:0];
                    for (int g = 0; g < 4; g++) add_event(g, EV_ENABLE, bytes[3][g], 0, 0, at);
                end
            end else if (opcode[7:4] == 4'h1) begin
                add_event(opcode[1:0], EV_STOP, 0, 0, 0, at);
            end else if (opcode[7:4] == 4'h2) begin
                add_event(opcode[1:0], EV_RESTART, 0, 0, 0, at);
            end else if (opcode[7:4] == 4'h3) begin
                for (int g = 0; g < 4; g++) begin
                    if (!clock_stopped[g] && !in_reset[g]) begin
                        add_event(g, EV_LOAD, first_orbit + loads_sent, 0, 0, at);
                    end
                end
                loads_sent++;
            end
        endfunction

        function void add_event(int group, event_type_t kind, longint arg, int addr, int data, real at);
            bench_event_t item;
            item.kind = kind;
            item.index = edge_count[group];
            item.arg = arg;
            item.addr = addr;
            item.data = data;
            item.at = at;
            item.edge_at = edge_time[group];
            item.first = edge_count[group] + 8;
            item.order_number = events[group].size();
            events[group].push_back(item);
        endfunction

        // a reset or clock stop seen at the current edge of a group
        function void group_event(int group, event_type_t kind);
            add_event(group, kind, 0, 0, 0, 0.0);
        endfunction

        // the sample index whose coarse time is the given unwrapped time, from the latest load
        function longint index_for_time(int group, longint time_ext);
            for (int e = events[group].size() - 1; e >= 0; e--) begin
                if (events[group][e].kind == EV_LOAD) begin
                    longint orbits;
                    orbits = (time_ext >> 12) - events[group][e].arg;
                    return events[group][e].index + latency[group] + ORBIT_SAMPLES * orbits + (time_ext & 4095);
                end
            end
            return -1;
        endfunction

        function longint time_now(int group);
            for (int e = events[group].size() - 1; e >= 0; e--) begin
                if (events[group][e].kind == EV_LOAD) begin
                    return events[group][e].arg * 4096 + edge_count[group] - events[group][e].index - latency[group];
                end
            end
            return 0;
        endfunction

        // uplink frames
        function void take_word(bit [31:0] word, real at);
            if (frame_expect == 0) begin
                if (word[31:24] != 8'hc5) begin
                    format_errors++;
                    if (format_errors <= 3) error($sformatf("uplink word %h at %0.1f ns is not a header", word, at));
                    return;
                end
                frame_words.delete();
                frame_words.push_back(word);
                frame_start = at;
                frame_expect = 2 * int'(word[17:9]) + 1;
            end else begin
                frame_expect--;
                if (frame_expect > 0) begin
                    frame_words.push_back(word);
                end else begin
                    rx_frame_t frame;
                    if (crc16(frame_words) != word[15:0]) begin
                        crc_errors++;
                        error($sformatf("frame of slice %0d at %0.1f ns: CRC %h, computed %h",
                                        frame_words[0][23:18], at, word[15:0], crc16(frame_words)));
                    end
                    frame.at = at;
                    frame.words = frame_words;
                    frame.slice = frame_words[0][23:18];
                    frame.dropped = word[31:16];
                    frame.ext_slice = -1;
                    frames.push_back(frame);
                    if ($test$plusargs("verbose")) begin
                        string line;
                        line = $sformatf("rx %0.1f ns slice %0d clusters %0d hits %0d dropped %0d:", at, frame.slice,
                                         frame_words[0][17:9], frame_words[0][8:0], frame.dropped);
                        for (int w = 1; w < frame_words.size(); w++) line = {line, $sformatf(" %h", frame_words[w])};
                        $display("%s", line);
                    end
                end
            end
        endfunction

        // clusters of a received frame whose seed is a channel
        function bit find_cluster(int channel, output bit [31:0] word);
            foreach (frames[f]) begin
                for (int c = 0; c < int'(frames[f].words[0][17:9]); c++) begin
                    if (frames[f].words[1 + 2 * c][31:27] == channel) begin
                        word = frames[f].words[1 + 2 * c];
                        return 1;
                    end
                end
            end
            return 0;
        endfunction

        // replay of one group: clock unit, accepted samples and the partition model
        function noyon_cfe_replay start_replay(int group);
            noyon_cfe_replay replay;
            replay = new();
            replay.group = group;
            replay.ordered = events[group];
            foreach (replay.ordered[e]) begin
                replay.ordered[e].index = effective_index(group, replay.ordered[e]);
            end
            replay.ordered.sort() with (item.index * 4096 + item.order_number);
            return replay;
        endfunction

        function void replay_group(int group, longint last_index, output group_record_t records[$]);
            noyon_cfe_replay replay;
            replay = start_replay(group);
            records.delete();
            replay.run(stream[group], last_index, records);
            boundary[group] = replay.boundary;
            first_watermark[group] = (replay.qualified_watermark.size() > 0) ? replay.qualified_watermark[0] : -1;
        endfunction

        // the merge opens the slice of the first watermark that qualifies an input
        function void find_opening();
            opening_slice = -1;
            for (int g = 0; g < 4; g++) begin
                if (first_watermark[g] >= 0 && (opening_slice < 0 || (first_watermark[g] >> 8) < opening_slice)) begin
                    opening_slice = first_watermark[g] >> 8;
                end
            end
            if (opening_slice < 0) begin
                error("no input qualifies, so no slice opens");
                opening_slice = first_orbit * 16;
            end
        endfunction

        // sample index at which an event acts; commands wait for their synchronizers. the edge count
        // stands still while the ADC holds the clock, so a command sent then acts once the clock resumes
        function longint effective_index(int group, bench_event_t item);
            case (item.kind)
                EV_LOAD: return item.index + latency[group];
                EV_STOP: return item.index + 2;
                EV_RESTART: return item.first;
                EV_REGISTER: return item.index + 2;
                EV_ENABLE: return item.index + 2;
                default: return item.index;
            endcase
        endfunction

        function void build_model(longint from_slice, longint to_slice);
            model = new();
            for (int g = 0; g < 4; g++) begin
                foreach (group_records[g][r]) begin
                    model.add_record(g, group_records[g][r].record, group_records[g][r].time_ext,
                                     group_records[g][r].included);
                end
            end
            model.build(from_slice, to_slice);
        endfunction

        // calibration: each group's single pulse gives the latency of its time-counter load
        function bit calibrate();
            for (int g = 0; g < 4; g++) begin
                group_record_t records[$];
                bit [31:0] word;
                bit found;
                latency[g] = 0;
                replay_group(g, edge_count[g], records);
                found = 0;
                foreach (records[r]) begin
                    if (!found && records[r].included && records[r].record[47:43] == 0
                        && records[r].index > calibration_index[g]) begin
                        found = 1;
                        if (!find_cluster(6 * g, word)) begin
                            error($sformatf("calibration: no cluster seeded by channel %0d", 6 * g));
                            return 0;
                        end
                        latency[g] = int'($signed(14'(records[r].record[42:29] - word[26:13])));
                        if (latency[g] < 0 || latency[g] > 12) begin
                            error($sformatf("calibration: group %0d loads its time counter %0d samples after the command",
                                            g, latency[g]));
                            return 0;
                        end
                    end
                end
                if (!found) begin
                    error($sformatf("calibration: the model gives no hit for group %0d", g));
                    return 0;
                end
            end
            calibrated = 1;
            return 1;
        endfunction

        // frames: assign each received frame to an unwrapped slice
        function void align_frames();
            longint expected_slice;
            bit waiting;
            bit jump;
            bit opened;
            longint target;
            int next_resync;
            resync_t pending[$];

            pending = resyncs;
            pending.sort() with (item.after_time);

            // no slice is open after reset, so the first frame is that of the opening slice
            waiting = 0;
            jump = 1;
            opened = 0;
            target = opening_slice;
            expected_slice = target;
            next_resync = 0;
            foreach (frames[f]) begin
                while (next_resync < pending.size() && frames[f].at > pending[next_resync].after_time) begin
                    target = pending[next_resync].target;
                    waiting = !pending[next_resync].exact;
                    jump = pending[next_resync].exact;
                    next_resync++;
                end
                if (waiting) begin
                    if (frames[f].slice == int'(target & 63)) begin
                        waiting = 0;
                        expected_slice = target;
                        drop_resync.push_back(target);
                    end else begin
                        continue;
                    end
                end else if (jump) begin
                    // the slice that was open when every input left closes once, and the merge then
                    // opens the target. which records that slice lost from the merge's heads depends on
                    // how long the merge had held them, so its content is not compared
                    if (opened && frames[f].slice == int'(expected_slice & 63) && expected_slice != target) begin
                        expected_slice++;
                        continue;
                    end
                    if (frames[f].slice != int'(target & 63)) begin
                        error($sformatf("frame at %0.1f ns has slice %0d, expected %0d", frames[f].at,
                                        frames[f].slice, target & 63));
                        jump = 0;
                        waiting = 1;
                        target = expected_slice + 1;
                        continue;
                    end
                    // a core reset clears the drop count, so the count is compared afresh
                    jump = 0;
                    expected_slice = target;
                    drop_resync.push_back(target);
                end
                if (frames[f].slice != int'(expected_slice & 63)) begin
                    error($sformatf("frame at %0.1f ns has slice %0d, expected %0d", frames[f].at,
                                    frames[f].slice, expected_slice & 63));
                    waiting = 1;
                    target = expected_slice + 1;
                    continue;
                end
                frames[f].ext_slice = expected_slice;
                expected_slice++;
                opened = 1;
            end
            if ((waiting || jump) && next_resync > 0) begin
                error($sformatf("frames did not resume at slice %0d", target & 63));
            end
            final_slice = expected_slice - 1;
        endfunction

        function int compare_frame(rx_frame_t frame, bit report);
            bit [31:0] expect_words[$];
            longint slice;
            slice = frame.ext_slice;
            if (!model.frames.exists(slice)) begin
                if (report) error($sformatf("frame of slice %0d is outside the model", slice));
                return 1;
            end
            expect_words = model.frames[slice].words;
            // beyond the sustained rate the model cannot tell which records arrive first, so such a
            // frame and the next, which takes its open clusters, are held to their slice and hit count,
            // and the drops to the totals
            if (model.frames[slice].capped) begin
                if (report) capped_frames++;
                if (frame.words[0][31:18] != expect_words[0][31:18] || frame.words[0][8:0] != expect_words[0][8:0]) begin
                    if (report) begin
                        error($sformatf("slice %0d (frame at %0.1f ns), beyond the sustained rate: header %h, expected %h (%0d hits)",
                                        slice, frame.at, frame.words[0], expect_words[0], model.frames[slice].hits));
                    end
                    return 1;
                end
                return 0;
            end
            if (expect_words.size() != frame.words.size() || expect_words[0] != frame.words[0]) begin
                if (report) begin
                    error($sformatf("slice %0d (frame at %0.1f ns): header %h, expected %h (%0d clusters, %0d hits)",
                                    slice, frame.at, frame.words[0], expect_words[0],
                                    model.frames[slice].clusters, model.frames[slice].hits));
                    show_clusters(slice, frame);
                end
                return 1;
            end
            foreach (expect_words[w]) begin
                if (expect_words[w] != frame.words[w]) begin
                    if (report) begin
                        error($sformatf("slice %0d (frame at %0.1f ns) word %0d: got %h, expected %h",
                                        slice, frame.at, w, frame.words[w], expect_words[w]));
                        show_clusters(slice, frame);
                    end
                    return 1;
                end
            end
            return 0;
        endfunction

        // the clusters seeded by one group, so that other restarts in the same slice do not interfere
        function int compare_group_clusters(rx_frame_t frame, int group);
            bit [63:0] got[$];
            bit [63:0] expect_pairs[$];
            bit [31:0] expect_words[$];
            if (!model.frames.exists(frame.ext_slice)) return 1;
            expect_words = model.frames[frame.ext_slice].words;
            for (int w = 1; w + 1 < frame.words.size(); w += 2) begin
                if (frame.words[w][31:27] / 6 == group) got.push_back({frame.words[w], frame.words[w+1]});
            end
            for (int w = 1; w + 1 < expect_words.size(); w += 2) begin
                if (expect_words[w][31:27] / 6 == group) expect_pairs.push_back({expect_words[w], expect_words[w+1]});
            end
            if (got.size() != expect_pairs.size()) return 1;
            foreach (got[i]) if (got[i] != expect_pairs[i]) return 1;
            return 0;
        endfunction

        function void show_clusters(longint slice, rx_frame_t frame);
            string line;
            if (messages.size() > 12) return;
            line = "  got:";
            for (int w = 1; w < frame.words.size(); w += 2) line = {line, $sformatf(" %h/%h", frame.words[w], frame.words[w+1])};
            messages.push_back(line);
            line = "  exp:";
            for (int w = 1; w < model.frames[slice].words.size(); w += 2) begin
                line = {line, $sformatf(" %h/%h", model.frames[slice].words[w], model.frames[slice].words[w+1])};
            end
            messages.push_back(line);
        endfunction

        function void check_rejoins();
            foreach (rejoins[r]) begin
                int next;
                next = -1;
                foreach (frames[f]) begin
                    if (next < 0 && frames[f].at > rejoins[r].after_time) next = f;
                end
                if (next < 0) begin
                    error($sformatf("no frame after the rejoin at %0.1f ns", rejoins[r].after_time));
                end else if (frames[next].slice != int'(rejoins[r].slice & 63)) begin
                    error($sformatf("the first frame after the rejoin at %0.1f ns has slice %0d, expected %0d",
                                    rejoins[r].after_time, frames[next].slice, rejoins[r].slice & 63));
                end
            end
        endfunction

        // slices counted without 14 and 15, which are never open, so that a drop after slice 13 has
        // closed may be counted with slice 0 or 1 of the next orbit
        function longint timed_index(longint slice);
            return (slice >> 4) * 14 + (((slice & 15) > 13) ? 13 : (slice & 15));
        endfunction

        // record drops: cumulative counts within two slices of the model's
        function void compare_drops();
            longint base;
            longint received;
            int next_resync;
            longint cuts[$];
            cuts = drop_resync;
            cuts.sort();
            base = -1;
            received = 0;
            next_resync = 0;
            foreach (frames[f]) begin
                longint slice;
                longint low;
                longint high;
                slice = frames[f].ext_slice;
                if (slice < 0) begin
                    base = -1;
                    continue;
                end
                while (next_resync < cuts.size() && cuts[next_resync] <= slice) begin
                    base = -1;
                    next_resync++;
                end
                if (base < 0) begin
                    base = slice + 1;
                    received = 0;
                    continue;
                end
                received += frames[f].dropped;
                low = 0;
                high = 0;
                for (longint s = base; s <= slice + 4; s++) begin
                    if (model.frames.exists(s)) begin
                        if (timed_index(s) <= timed_index(slice) - 2) low += model.frames[s].dropped;
                        if (timed_index(s) <= timed_index(slice) + 2) high += model.frames[s].dropped;
                    end
                end
                if (received < low || received > high) begin
                    error($sformatf("slice %0d: %0d records dropped since slice %0d, model %0d to %0d",
                                    slice, received, base, low, high));
                    base = -1;
                end
            end
        endfunction

        // restart probes: with windows of one sample, each of the group's six channels steps at its own edge,
        // 5 to 10 sample clocks after the command. a step that comes before the first accepted sample is lost
        // in the history clear and gives no hit, so the hits in the frames tell which edge captured it
        function void schedule_probe(int group, real at);
            restart_probe_t probe;
            probe.group = group;
            probe.order = events[group].size() - 1;
            probe.cmd_index = edge_count[group];
            probe.cmd_at = at;
            probe.edge_at = edge_time[group];
            probes.push_back(probe);
            probe_steps(group);
        endfunction

        function void probe_steps(int group);
            for (int k = 0; k < 6; k++) begin
                add_pulse(6 * group + k, edge_count[group] + probe_offset + k, 2000, 2, 4);
            end
        endfunction

        // the first accepted sample of each restart, from the edges that explain the frames
        // a first pass matches each group's own clusters, so that restarts sharing a slice get an estimate,
        // and a second pass matches whole frames with every other restart at its estimate
        function void solve_restarts();
            for (int pass = 0; pass < 2; pass++) begin
            foreach (probes[p]) begin
                int group;
                longint candidates[$];
                longint low_slice;
                longint high_slice;
                group = probes[p].group;
                candidates.delete();
                low_slice = (time_at(group, probes[p].cmd_index) - 8) >> 8;
                high_slice = (time_at(group, probes[p].cmd_index) + 60) >> 8;
                begin
                    noyon_cfe_replay base;
                    group_record_t earlier[$];
                    group_record_t others[4][$];
                    earlier.delete();
                    for (int g = 0; g < 4; g++) others[g].delete();
                    base = start_replay(group);
                    base.run(stream[group], probes[p].cmd_index, earlier);
                    for (int g = 0; g < 4; g++) begin
                        foreach (group_records[g][r]) begin
                            if ((group_records[g][r].time_ext >> 8) >= low_slice - 1
                                && (group_records[g][r].time_ext >> 8) <= high_slice + 1) begin
                                others[g].push_back(group_records[g][r]);
                            end
                        end
                    end
                    for (longint first = probes[p].cmd_index + 1; first <= probes[p].cmd_index + 14; first++) begin
                        noyon_cfe_replay trial;
                        group_record_t later[$];
                        int bad;
                        later.delete();
                        trial = base.clone();
                        trial.move_restart(events[group][probes[p].order].order_number, first);
                        trial.run(stream[group], probes[p].cmd_index + 600, later);
                        model = new();
                        for (int g = 0; g < 4; g++) begin
                            if (g == group) begin
                                foreach (earlier[r]) model.add_record(g, earlier[r].record, earlier[r].time_ext, earlier[r].included);
                                foreach (later[r]) model.add_record(g, later[r].record, later[r].time_ext, later[r].included);
                            end else begin
                                foreach (others[g][r]) model.add_record(g, others[g][r].record, others[g][r].time_ext, others[g][r].included);
                            end
                        end
                        model.build(low_slice - 1, high_slice + 1);
                        bad = 0;
                        foreach (frames[f]) begin
                            if (frames[f].ext_slice >= low_slice && frames[f].ext_slice <= high_slice) begin
                                bad += (pass == 0) ? compare_group_clusters(frames[f], group) : compare_frame(frames[f], 0);
                            end
                        end
                        if (bad == 0) candidates.push_back(first);
                        if ($test$plusargs("verbose")) begin
                            $display("restart group %0d first +%0d: %0d frames differ", group, first - probes[p].cmd_index, bad);
                            foreach (frames[f]) begin
                                if (frames[f].ext_slice >= low_slice && frames[f].ext_slice <= high_slice) begin
                                    void'(compare_frame(frames[f], 1));
                                end
                            end
                        end
                    end
                end
                if (pass == 0) begin
                    if (candidates.size() > 0) events[group][probes[p].order].first = candidates[candidates.size() - 1];
                    replay_group(group, stream[group].size(), group_records[group]);
                    continue;
                end
                if (candidates.size() == 0) begin
                    error($sformatf("restart of group %0d at %0.1f ns: no first sample explains the frames",
                                    group, probes[p].cmd_at));
                    events[group][probes[p].order].first = probes[p].cmd_index + 8;
                end else begin
                    longint first;
                    real write_at;
                    real clocks;
                    first = candidates[candidates.size() - 1];
                    events[group][probes[p].order].first = first;
                    // the first word is captured at edge 'first' and written into the FIFO one edge later
                    write_at = probes[p].edge_at + 25.0 * (first + 1 - probes[p].cmd_index);
                    clocks = (write_at - probes[p].cmd_at) / 25.0;
                    $display("restart group %0d: cfg edge %0.2f ns after the sample edge, first sample +%0d edges, FIFO write %0.2f sample clocks after the command%s",
                             group, probes[p].cmd_at - probes[p].edge_at, first - probes[p].cmd_index, clocks,
                             (candidates.size() > 1) ? " (latest of several consistent edges)" : "");
                    if (clocks > 10.0) begin
                        error($sformatf("restart of group %0d takes %0.2f sample clocks", group, clocks));
                    end
                end
                replay_group(group, stream[group].size(), group_records[group]);
            end
            end
        endfunction

        function longint time_at(int group, longint index);
            for (int e = events[group].size() - 1; e >= 0; e--) begin
                if (events[group][e].kind == EV_LOAD && events[group][e].index + latency[group] <= index) begin
                    return events[group][e].arg * 4096 + index - events[group][e].index - latency[group];
                end
            end
            return 0;
        endfunction

        function void finish(longint last_slice);
            if (format_errors > 0 || crc_errors > 0) begin
                error($sformatf("%0d frame format errors, %0d CRC errors", format_errors, crc_errors));
            end
            for (int g = 0; g < 4; g++) replay_group(g, stream[g].size(), group_records[g]);
            find_opening();
            align_frames();
            solve_restarts();
            for (int g = 0; g < 4; g++) begin
                replay_group(g, stream[g].size(), group_records[g]);
                if (boundary[g] > 0) begin
                    error($sformatf("group %0d released %0d records within %0d samples ahead of its qualifying entry",
                                    g, boundary[g], BOUNDARY_SAMPLES));
                end
            end
            build_model(first_orbit * 16, final_slice + 3);
            foreach (frames[f]) begin
                if (frames[f].ext_slice >= 0) begin
                    void'(compare_frame(frames[f], 1));
                    compared++;
                end
            end
            compare_drops();
            check_rejoins();
            if (final_slice < last_slice) begin
                error($sformatf("frames stop at slice %0d, slice %0d should have been sent", final_slice, last_slice));
            end
            if (full_slices_wanted > 0) begin
                int run;
                int longest;
                run = 0;
                longest = 0;
                for (longint slice = first_orbit * 16; slice <= final_slice; slice++) begin
                    run = (model.frames.exists(slice) && model.frames[slice].hits == SLICE_RECORDS) ? run + 1 : 0;
                    if (run > longest) longest = run;
                end
                if (longest < full_slices_wanted) begin
                    error($sformatf("only %0d full slices back to back, %0d wanted", longest, full_slices_wanted));
                end
            end
            if (model.forced < forced_wanted) begin
                error($sformatf("the model closed %0d clusters for want of a slot, %0d wanted", model.forced, forced_wanted));
            end
            if (model.most_open > MAX_OPEN_CLUSTERS) begin
                error($sformatf("the stimulus opened %0d clusters at once", model.most_open));
            end
        endfunction

    endclass

endpackage
