package cfe_group_model_pkg;

    localparam int CHANNELS = 6;
    localparam int HISTORY = 64;
    localparam int CFD_HISTORY = 8;
    localparam int ENERGY_MAX = 262143;
    localparam int SATURATED_CODE = 16383;

    typedef enum int {IDLE, ARMED, WAIT_LOW} arm_state_t;

    typedef enum int {EVENT_REGISTER, EVENT_PEDESTAL_LOAD} event_kind_t;

    // a register write or a pedestal load whose sample is known only within [earliest, latest]
    typedef struct {
        event_kind_t kind;
        logic [7:0]  addr;
        logic [15:0] data;
        int          pedestals[CHANNELS];
        int unsigned earliest;
        int unsigned latest;
        bit          follower;
    } model_event_t;

    typedef struct {
        logic [47:0] data;
        int unsigned release_index;
        bit          optional;
    } expected_record_t;

    // record fields
    function automatic logic [47:0] pack_record(int channel, logic [13:0] coarse, int fine, int energy,
                                                bit pileup, bit parity, bit gain, bit saturated,
                                                bit start, bit overflow);
        logic [47:0] record;
        record[47:43] = 5'(channel);
        record[42:29] = coarse;
        record[28:24] = 5'(fine);
        record[23:6] = 18'(energy);
        record[5] = pileup;
        record[4] = parity;
        record[3] = gain;
        record[2] = saturated;
        record[1] = start;
        record[0] = overflow;
        return record;
    endfunction

    function automatic string record_string(logic [47:0] record);
        return $sformatf("ch %0d coarse %0d fine %0d energy %0d pileup %0d parity %0d gain %0d sat %0d start %0d ovf %0d",
                         record[47:43], record[42:29], record[28:24], record[23:6], record[5], record[4],
                         record[3], record[2], record[1], record[0]);
    endfunction

    // signed 14-bit time difference a - b
    function automatic int time_diff(logic [13:0] a, logic [13:0] b);
        logic [13:0] difference;
        difference = a - b;
        return int'($signed(difference));
    endfunction

    // order of (coarse, fine, channel), coarse as a signed difference
    function automatic bit record_before(logic [47:0] a, logic [47:0] b);
        int coarse_order;
        coarse_order = time_diff(a[42:29], b[42:29]);
        if (coarse_order != 0) return coarse_order < 0;
        if (a[28:24] != b[28:24]) return a[28:24] < b[28:24];
        return a[47:43] < b[47:43];
    endfunction

    function automatic int sat16(longint value);
        if (value > 32767) return 32767;
        if (value < -32768) return -32768;
        return int'(value);
    endfunction

    class cfe_group_model;

        // registers on core_clk
        int staging[CHANNELS];
        int decon_window_next;
        int avg_window_next;
        int coef;
        int cfd_delay;
        int cfd_fraction;
        int threshold;
        int energy_shift;
        bit [CHANNELS-1:0] channel_enable;
        bit clear_requested;

        // sample-side pedestals
        int pedestal[CHANNELS];

        // windows in force since the last history clear
        int decon_window;
        int avg_window;

        // lane history
        int filled;
        int x_history[CHANNELS][HISTORY];
        int d_history[CHANNELS][HISTORY];
        int y_history[CHANNELS][CFD_HISTORY];
        int sum_s[CHANNELS];
        int sum_t[CHANNELS];
        int c_previous[CHANNELS];
        logic [13:0] previous_time;

        // detector
        arm_state_t arm_state[CHANNELS];
        bit had_hit[CHANNELS];
        bit window_open[CHANNELS];
        int window_left[CHANNELS];
        logic [13:0] hit_coarse[CHANNELS];
        int hit_fine[CHANNELS];
        int hit_peak[CHANNELS];
        bit hit_pileup[CHANNELS];
        bit hit_parity[CHANNELS];
        bit hit_gain[CHANNELS];
        bit hit_saturated[CHANNELS];
        bit hit_start[CHANNELS];

        // released records not yet seen at the port, and uncertain events still to apply
        int unsigned sample_index;
        expected_record_t expected[$];
        model_event_t pending[$];
        bit drop_gap;
        int unsigned drops;
        bit start_carry;
        bit released_now;

        function new();
            reset_core();
            reset_sample();
            decon_window = decon_window_next;
            avg_window = avg_window_next;
            sample_index = 0;
            start_carry = 0;
            released_now = 0;
        endfunction

        function void reset_core();
            foreach (staging[ch]) staging[ch] = 0;
            decon_window_next = 16;
            avg_window_next = 8;
            coef = 0;
            cfd_delay = 4;
            cfd_fraction = 4;
            threshold = 200;
            energy_shift = 0;
            channel_enable = '1;
            pending.delete();
            drop_gap = 0;
            drops = 0;
            history_clear();
        endfunction

        function void reset_sample();
            model_event_t kept[$];
            foreach (pedestal[ch]) pedestal[ch] = 0;
            foreach (pending[i]) if (pending[i].kind != EVENT_PEDESTAL_LOAD) kept.push_back(pending[i]);
            pending = kept;
        endfunction

        function void write_register(logic [7:0] addr, logic [15:0] data);
            if (addr <= 8'h05) staging[addr] = int'(data[13:0]);
            case (addr)
                8'h08: begin
                    decon_window_next = int'(data[5:0]) + 1;
                    clear_requested = 1;
                end
                8'h09: begin
                    avg_window_next = int'(data[5:0]) + 1;
                    clear_requested = 1;
                end
                8'h0A: coef = int'(data[7:0]);
                8'h0B: begin
                    cfd_delay = int'(data[2:0]) + 1;
                    cfd_fraction = int'(data[5:3]);
                end
                8'h0C: threshold = int'(data);
                8'h0D: energy_shift = int'(data[2:0]);
                8'h0E: channel_enable = data[5:0];
                default: ;
            endcase
        endfunction

        function void load_pedestals();
            pedestal = staging;
        endfunction

        function void history_clear();
            decon_window = decon_window_next;
            avg_window = avg_window_next;
            filled = 0;
            clear_requested = 0;
            for (int ch = 0; ch < CHANNELS; ch++) begin
                for (int i = 0; i < HISTORY; i++) begin
                    x_history[ch][i] = 0;
                    d_history[ch][i] = 0;
                end
                for (int i = 0; i < CFD_HISTORY; i++) y_history[ch][i] = 0;
                sum_s[ch] = 0;
                sum_t[ch] = 0;
                c_previous[ch] = 0;
                arm_state[ch] = IDLE;
                had_hit[ch] = 0;
                window_open[ch] = 0;
                window_left[ch] = 0;
                hit_coarse[ch] = '0;
                hit_fine[ch] = 0;
                hit_peak[ch] = 0;
                hit_pileup[ch] = 0;
                hit_parity[ch] = 0;
                hit_gain[ch] = 0;
                hit_saturated[ch] = 0;
                hit_start[ch] = 0;
            end
        endfunction

        function void apply_event(model_event_t item);
            if (item.kind == EVENT_PEDESTAL_LOAD) pedestal = item.pedestals;
            else write_register(item.addr, item.data);
        endfunction

        // one 6-channel word accepted by the lanes
        function void sample(logic [95:0] adc_data, logic [13:0] sample_time, bit start);
            logic [47:0] released[$];
            bit detector_on;

            if (start || start_carry || clear_requested) history_clear();
            start_carry = 0;
            detector_on = filled >= decon_window + avg_window;

            for (int ch = 0; ch < CHANNELS; ch++) begin
                logic [15:0] word;
                int code;
                bit parity_error;
                bit saturated;
                int x;
                int x_old;
                int d;
                int d_old;
                int y;
                int y_delayed;
                int c;
                bit crossing;

                word = adc_data[16*ch +: 16];
                code = int'(word[13:0]);
                parity_error = ^word;
                saturated = code == SATURATED_CODE;

                // deconvolution
                x = code - pedestal[ch];
                x_old = (filled >= decon_window) ? x_history[ch][decon_window-1] : 0;
                d = sat16(longint'(x) - longint'(x_old) + ((longint'(sum_s[ch]) * longint'(coef)) >>> 8));
                sum_s[ch] = sum_s[ch] + x - x_old;
                for (int i = HISTORY - 1; i > 0; i--) x_history[ch][i] = x_history[ch][i-1];
                x_history[ch][0] = x;

                // moving average
                d_old = (filled >= avg_window) ? d_history[ch][avg_window-1] : 0;
                y = sum_t[ch] + d - d_old;
                sum_t[ch] = y;
                for (int i = HISTORY - 1; i > 0; i--) d_history[ch][i] = d_history[ch][i-1];
                d_history[ch][0] = d;

                // constant fraction
                y_delayed = (filled >= cfd_delay) ? y_history[ch][cfd_delay-1] : 0;
                for (int i = CFD_HISTORY - 1; i > 0; i--) y_history[ch][i] = y_history[ch][i-1];
                y_history[ch][0] = y;
                c = ((y * cfd_fraction) >>> 3) - y_delayed;

                // peak window, samples n to n + L - 1
                if (window_open[ch]) begin
                    if (y > hit_peak[ch]) hit_peak[ch] = y;
                    hit_parity[ch] |= parity_error;
                    hit_saturated[ch] |= saturated;
                end

                // the arming state in force before this sample decides the crossing
                crossing = detector_on && arm_state[ch] == ARMED && c_previous[ch] > 0 && c <= 0;
                // the crossing sample itself may be the sample below the threshold that allows rearming
                if (crossing) begin
                    arm_state[ch] = (y < threshold) ? IDLE : WAIT_LOW;
                    if (window_open[ch]) begin
                        hit_pileup[ch] = 1;
                    end else if (channel_enable[ch]) begin
                        longint numerator;
                        longint denominator;
                        numerator = 32 * longint'(c_previous[ch]);
                        denominator = longint'(c_previous[ch]) - longint'(c);
                        window_open[ch] = 1;
                        window_left[ch] = avg_window;
                        hit_coarse[ch] = previous_time;
                        // c[n] = 0 gives 32, which is clipped to the 5-bit field
                        hit_fine[ch] = int'((numerator / denominator > 31) ? 31 : numerator / denominator);
                        hit_peak[ch] = y;
                        hit_pileup[ch] = 0;
                        hit_parity[ch] = parity_error;
                        hit_gain[ch] = word[14];
                        hit_saturated[ch] = saturated;
                        hit_start[ch] = !had_hit[ch];
                        had_hit[ch] = 1;
                    end
                end else if (arm_state[ch] == IDLE && y > threshold) begin
                    arm_state[ch] = ARMED;
                end else if (arm_state[ch] == WAIT_LOW && y < threshold) begin
                    arm_state[ch] = IDLE;
                end

                if (window_open[ch]) begin
                    window_left[ch]--;
                    if (window_left[ch] == 0) begin
                        int energy;
                        energy = hit_peak[ch] >>> energy_shift;
                        if (energy < 0) energy = 0;
                        if (energy > ENERGY_MAX) energy = ENERGY_MAX;
                        released.push_back(pack_record(ch, hit_coarse[ch], hit_fine[ch], energy, hit_pileup[ch],
                                                       hit_parity[ch], hit_gain[ch], hit_saturated[ch],
                                                       hit_start[ch], 1'b0));
                        window_open[ch] = 0;
                    end
                end

                c_previous[ch] = c;
            end

            // release order within the rotation
            for (int i = 1; i < released.size(); i++) begin
                for (int j = i; j > 0 && record_before(released[j], released[j-1]); j--) begin
                    logic [47:0] swap;
                    swap = released[j];
                    released[j] = released[j-1];
                    released[j-1] = swap;
                end
            end
            released_now = released.size() > 0;
            foreach (released[i]) begin
                expected_record_t entry;
                entry.data = released[i];
                entry.release_index = sample_index;
                entry.optional = 0;
                expected.push_back(entry);
            end

            if (filled < 2 * HISTORY) filled++;
            previous_time = sample_time;
            sample_index++;
        endfunction

        // a sample captured but never written into the fifo passes its start marker on
        function void skip_sample(bit start);
            released_now = 0;
            start_carry |= start;
            sample_index++;
        endfunction

        function cfe_group_model copy();
            cfe_group_model twin;
            twin = new();
            twin.staging = staging;
            twin.decon_window_next = decon_window_next;
            twin.avg_window_next = avg_window_next;
            twin.coef = coef;
            twin.cfd_delay = cfd_delay;
            twin.cfd_fraction = cfd_fraction;
            twin.threshold = threshold;
            twin.energy_shift = energy_shift;
            twin.channel_enable = channel_enable;
            twin.clear_requested = clear_requested;
            twin.pedestal = pedestal;
            twin.decon_window = decon_window;
            twin.avg_window = avg_window;
            twin.filled = filled;
            twin.x_history = x_history;
            twin.d_history = d_history;
            twin.y_history = y_history;
            twin.sum_s = sum_s;
            twin.sum_t = sum_t;
            twin.c_previous = c_previous;
            twin.previous_time = previous_time;
            twin.arm_state = arm_state;
            twin.had_hit = had_hit;
            twin.window_open = window_open;
            twin.window_left = window_left;
            twin.hit_coarse = hit_coarse;
            twin.hit_fine = hit_fine;
            twin.hit_peak = hit_peak;
            twin.hit_pileup = hit_pileup;
            twin.hit_parity = hit_parity;
            twin.hit_gain = hit_gain;
            twin.hit_saturated = hit_saturated;
            twin.hit_start = hit_start;
            twin.sample_index = sample_index;
            twin.expected = expected;
            twin.pending = pending;
            twin.drop_gap = drop_gap;
            twin.drops = drops;
            twin.start_carry = start_carry;
            twin.released_now = released_now;
            return twin;
        endfunction

        // cheap key for merging hypotheses that have converged
        function longint signature();
            longint key;
            key = longint'(filled) * 31 + longint'(decon_window) * 7 + longint'(avg_window);
            key = key * 131 + longint'(expected.size()) * 17 + longint'(pending.size());
            for (int ch = 0; ch < CHANNELS; ch++) begin
                key = key * 131 + longint'(sum_s[ch]) + longint'(sum_t[ch]) * 3 + longint'(c_previous[ch]) * 5;
                key = key * 131 + longint'(pedestal[ch]) + longint'(int'(arm_state[ch])) * 7 + longint'(window_left[ch]);
                key = key * 131 + longint'(hit_peak[ch]) + longint'(had_hit[ch]);
            end
            return key;
        endfunction

        function bit same_as(cfe_group_model other);
            if (signature() != other.signature()) return 0;
            if (staging != other.staging || pedestal != other.pedestal) return 0;
            if (decon_window_next != other.decon_window_next || avg_window_next != other.avg_window_next) return 0;
            if (coef != other.coef || cfd_delay != other.cfd_delay || cfd_fraction != other.cfd_fraction) return 0;
            if (threshold != other.threshold || energy_shift != other.energy_shift) return 0;
            if (channel_enable != other.channel_enable || clear_requested != other.clear_requested) return 0;
            if (decon_window != other.decon_window || avg_window != other.avg_window) return 0;
            if (filled != other.filled || previous_time != other.previous_time || drop_gap != other.drop_gap) return 0;
            if (start_carry != other.start_carry) return 0;
            if (x_history != other.x_history || d_history != other.d_history || y_history != other.y_history) return 0;
            if (sum_s != other.sum_s || sum_t != other.sum_t || c_previous != other.c_previous) return 0;
            if (arm_state != other.arm_state || had_hit != other.had_hit) return 0;
            if (window_open != other.window_open || window_left != other.window_left) return 0;
            if (hit_coarse != other.hit_coarse || hit_fine != other.hit_fine || hit_peak != other.hit_peak) return 0;
            if (hit_pileup != other.hit_pileup || hit_parity != other.hit_parity || hit_gain != other.hit_gain) return 0;
            if (hit_saturated != other.hit_saturated || hit_start != other.hit_start) return 0;
            if (expected.size() != other.expected.size() || pending.size() != other.pending.size()) return 0;
            foreach (expected[i]) begin
                if (expected[i].data != other.expected[i].data) return 0;
                if (expected[i].optional != other.expected[i].optional) return 0;
            end
            foreach (pending[i]) begin
                if (pending[i].kind != other.pending[i].kind || pending[i].addr != other.pending[i].addr) return 0;
                if (pending[i].data != other.pending[i].data || pending[i].pedestals != other.pending[i].pedestals) return 0;
                if (pending[i].earliest != other.pending[i].earliest || pending[i].latest != other.pending[i].latest) return 0;
                if (pending[i].follower != other.pending[i].follower) return 0;
            end
            return 1;
        endfunction

        // compare one record seen at the port; drops skip expected records and raise the overflow flag
        function bit match(logic [47:0] record, bit drops_allowed, output string reason);
            while (expected.size() > 0) begin
                if (expected[0].data[47:1] == record[47:1]) begin
                    if (record[0] != drop_gap) begin
                        reason = $sformatf("overflow flag %0d, expected %0d", record[0], drop_gap);
                        return 0;
                    end
                    void'(expected.pop_front());
                    drop_gap = 0;
                    return 1;
                end
                if (expected[0].optional) begin
                    void'(expected.pop_front());
                end else if (drops_allowed) begin
                    void'(expected.pop_front());
                    drop_gap = 1;
                    drops++;
                end else begin
                    reason = $sformatf("expected %s", record_string(expected[0].data));
                    return 0;
                end
            end
            reason = "no record expected";
            return 0;
        endfunction

        function bit holds(logic [47:0] record);
            foreach (expected[i]) if (expected[i].data[47:1] == record[47:1]) return 1;
            return 0;
        endfunction

        function int required_left();
            int count;
            count = 0;
            foreach (expected[i]) if (!expected[i].optional) count++;
            return count;
        endfunction

    endclass

    // hypotheses over the samples at which uncertain events took effect
    class cfe_group_tracker;

        typedef struct {
            logic [95:0] adc_data;
            logic [13:0] sample_time;
            bit          start;
            bit          droppable;
        } lagged_sample_t;

        cfe_group_model hypotheses[$];
        lagged_sample_t lag[$];
        int lag_depth;
        int hypothesis_limit;
        int unsigned next_index;
        int unsigned checked;
        int unsigned peak_hypotheses;
        string failure;

        function new(int lag_samples = 4);
            cfe_group_model first;
            first = new();
            hypotheses.push_back(first);
            lag_depth = lag_samples;
            hypothesis_limit = 3000;
            next_index = 0;
            checked = 0;
            peak_hypotheses = 1;
            failure = "";
        endfunction

        function void push_sample(logic [95:0] adc_data, logic [13:0] sample_time, bit start, bit droppable = 0);
            lagged_sample_t entry;
            entry.adc_data = adc_data;
            entry.sample_time = sample_time;
            entry.start = start;
            entry.droppable = droppable;
            lag.push_back(entry);
            next_index++;
            while (lag.size() > lag_depth) step_one();
        endfunction

        function void flush();
            while (lag.size() > 0) step_one();
        endfunction

        function void step_one();
            lagged_sample_t entry;
            cfe_group_model stepped[$];
            int unsigned index;

            entry = lag.pop_front();
            index = hypotheses[0].sample_index;
            foreach (hypotheses[h]) begin
                cfe_group_model base;
                model_event_t kind_queue[2][$];
                int must[2];
                int may[2];
                base = hypotheses[h];

                // register writes and pedestal loads keep their own order, not each other's
                foreach (base.pending[i]) kind_queue[base.pending[i].kind == EVENT_PEDESTAL_LOAD].push_back(base.pending[i]);
                for (int k = 0; k < 2; k++) begin
                    must[k] = 0;
                    while (must[k] < kind_queue[k].size() && kind_queue[k][must[k]].latest <= index) must[k]++;
                    may[k] = must[k];
                    while (may[k] < kind_queue[k].size() && kind_queue[k][may[k]].earliest <= index) may[k]++;
                end

                for (int registers = may[0]; registers >= must[0]; registers--) begin
                    for (int loads = may[1]; loads >= must[1]; loads--) begin
                        cfe_group_model branch;
                        // writes made while a pedestal request is outstanding all go with the next request
                        if (loads > must[1] && loads < may[1] && kind_queue[1][loads].follower
                            && kind_queue[1][loads-1].follower) continue;
                        branch = (registers == must[0] && loads == must[1]) ? base : base.copy();
                        branch.pending.delete();
                        for (int i = 0; i < kind_queue[0].size(); i++) begin
                            if (i < registers) branch.apply_event(kind_queue[0][i]);
                            else branch.pending.push_back(kind_queue[0][i]);
                        end
                        for (int i = 0; i < kind_queue[1].size(); i++) begin
                            if (i < loads) branch.apply_event(kind_queue[1][i]);
                            else branch.pending.push_back(kind_queue[1][i]);
                        end
                        if (entry.droppable && (entry.start || branch.start_carry)) begin
                            cfe_group_model skipped;
                            skipped = branch.copy();
                            skipped.skip_sample(entry.start);
                            stepped.push_back(skipped);
                        end
                        branch.sample(entry.adc_data, entry.sample_time, entry.start);
                        stepped.push_back(branch);
                    end
                end
            end

            hypotheses.delete();
            foreach (stepped[i]) begin
                bit duplicate;
                duplicate = 0;
                foreach (hypotheses[j]) begin
                    if (hypotheses[j].same_as(stepped[i])) begin
                        duplicate = 1;
                        break;
                    end
                end
                if (!duplicate) hypotheses.push_back(stepped[i]);
            end
            if (hypotheses.size() > peak_hypotheses) peak_hypotheses = hypotheses.size();
            if (hypotheses.size() > hypothesis_limit && failure == "") begin
                failure = $sformatf("%0d timing hypotheses open", hypotheses.size());
            end
        endfunction

        // a register write on core_clk; only pedestals and window writes have an uncertain sample
        function void write_register(logic [7:0] addr, logic [15:0] data, int unsigned earliest, int unsigned latest);
            model_event_t item;
            item.kind = EVENT_REGISTER;
            item.addr = addr;
            item.data = data;
            item.earliest = earliest;
            item.latest = latest;
            item.follower = 0;
            if (addr <= 8'h05) begin
                foreach (hypotheses[h]) begin
                    foreach (hypotheses[h].pending[i]) begin
                        if (hypotheses[h].pending[i].kind == EVENT_PEDESTAL_LOAD) item.follower = 1;
                    end
                end
                foreach (hypotheses[h]) hypotheses[h].write_register(addr, data);
                item.kind = EVENT_PEDESTAL_LOAD;
                item.pedestals = hypotheses[0].staging;
            end
            foreach (hypotheses[h]) hypotheses[h].pending.push_back(item);
        endfunction

        // the staged pedestals reach the sample side again after its reset, at a sample within [earliest, latest]
        function void reload_pedestals(int unsigned earliest, int unsigned latest);
            model_event_t item;
            item.kind = EVENT_PEDESTAL_LOAD;
            item.addr = '0;
            item.data = '0;
            item.pedestals = hypotheses[0].staging;
            item.earliest = earliest;
            item.latest = latest;
            item.follower = 0;
            foreach (hypotheses[h]) hypotheses[h].pending.push_back(item);
        endfunction

        // records released at or after this sample may be lost with the reset
        function void reset_sample(int unsigned lost_from);
            flush();
            foreach (hypotheses[h]) begin
                foreach (hypotheses[h].expected[i]) begin
                    if (hypotheses[h].expected[i].release_index >= lost_from) hypotheses[h].expected[i].optional = 1;
                end
                hypotheses[h].reset_sample();
            end
        endfunction

        // records that the reset may have lost are known lost once the partition has cleared
        function void discard_optional();
            foreach (hypotheses[h]) begin
                expected_record_t kept[$];
                foreach (hypotheses[h].expected[i]) begin
                    if (!hypotheses[h].expected[i].optional) kept.push_back(hypotheses[h].expected[i]);
                end
                hypotheses[h].expected = kept;
            end
        endfunction

        // the newest sample, still lagging, would release a record; pending events are left out
        function bit release_ahead();
            cfe_group_model scratch;
            if (lag.size() == 0) return 0;
            scratch = hypotheses[0].copy();
            foreach (lag[i]) scratch.sample(lag[i].adc_data, lag[i].sample_time, lag[i].start);
            return scratch.released_now;
        endfunction

        function void reset_core();
            flush();
            foreach (hypotheses[h]) begin
                foreach (hypotheses[h].expected[i]) hypotheses[h].expected[i].optional = 1;
                hypotheses[h].reset_core();
                hypotheses[h].reset_sample();
            end
        endfunction

        function bit observe(logic [47:0] record, bit drops_allowed);
            cfe_group_model survivors[$];
            string first_reason;
            bit need_more;

            // step lagging samples until every hypothesis could have released this record
            do begin
                need_more = 0;
                foreach (hypotheses[h]) if (!hypotheses[h].holds(record)) need_more = 1;
                if (need_more && lag.size() > 0) step_one();
            end while (need_more && lag.size() > 0);

            foreach (hypotheses[h]) begin
                string reason;
                if (hypotheses[h].match(record, drops_allowed, reason)) begin
                    survivors.push_back(hypotheses[h]);
                end else if (h == 0) begin
                    first_reason = reason;
                end
            end
            if (survivors.size() == 0) begin
                failure = $sformatf("record %0d: got %s, %s", checked, record_string(record), first_reason);
                return 0;
            end
            hypotheses = survivors;
            checked++;
            return 1;
        endfunction

        function bit finish();
            flush();
            foreach (hypotheses[h]) if (hypotheses[h].required_left() == 0) return 1;
            foreach (hypotheses[0].expected[i]) begin
                if (!hypotheses[0].expected[i].optional) begin
                    failure = $sformatf("%0d records never arrived, first %s", hypotheses[0].required_left(),
                                        record_string(hypotheses[0].expected[i].data));
                    break;
                end
            end
            return 0;
        endfunction

    endclass

endpackage
