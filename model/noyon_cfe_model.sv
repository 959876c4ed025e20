package noyon_cfe_model_pkg;

    localparam int ORBIT_SAMPLES = 3564;
    localparam int SLICE_RECORDS = 256;
    localparam int MAX_OPEN_CLUSTERS = 24;

    // a frame holds at most one cluster buffer of clusters
    localparam int FRAME_CLUSTERS = 256;

    // core cycles for which the open slice waits with no input included before it closes
    localparam int IDLE_CLOSE_CYCLES = 1024;

    // times are kept unwrapped: orbit * 4096 + count, with orbit counted from the first load
    typedef struct {
        int        group;
        int        channel;
        longint    time_ext;
        bit [4:0]  fine;
        bit [17:0] energy;
        bit [5:0]  flags;
        bit        included;
        int        order;
    } hit_t;

    typedef struct {
        int        first;
        int        seed;
        int        count;
        longint    energy_sum;
        longint    last_time;
        bit [2:0]  flags;
        int        members[$];
    } cluster_t;

    typedef struct {
        bit [31:0] words[$];
        int        hits;
        int        clusters;
        int        dropped;
        bit        over;
        bit        capped;
    } frame_t;

    function automatic bit [15:0] crc16_word(bit [15:0] crc, bit [31:0] word);
        for (int i = 31; i >= 0; i--) begin
            bit feedback;
            feedback = crc[15] ^ word[i];
            crc = {crc[14:0], 1'b0};
            if (feedback) begin
                crc = crc ^ 16'h1021;
            end
        end
        return crc;
    endfunction

    function automatic bit [15:0] crc16(bit [31:0] words[$]);
        bit [15:0] crc;
        crc = 16'hffff;
        foreach (words[i]) begin
            crc = crc16_word(crc, words[i]);
        end
        return crc;
    endfunction

    function automatic longint clip_count(longint time_ext);
        longint count;
        count = time_ext & 4095;
        return (count > ORBIT_SAMPLES) ? ORBIT_SAMPLES : count;
    endfunction

    // real distance in samples, skipping the unused counts 3564 to 4095 of each orbit
    function automatic longint real_distance(longint from_time, longint to_time);
        return ORBIT_SAMPLES * ((to_time >> 12) - (from_time >> 12)) + clip_count(to_time) - clip_count(from_time);
    endfunction

    // 14-bit coarse time unwrapped against a reference within 8192 samples
    function automatic longint unwrap_time(bit [13:0] coarse, longint reference);
        bit [13:0] delta;
        delta = coarse - reference[13:0];
        return reference + longint'($signed(delta));
    endfunction

    function automatic bit towers_touch(int channel_a, int channel_b);
        int row_a;
        int row_b;
        int column_a;
        int column_b;
        row_a = channel_a / 6;
        row_b = channel_b / 6;
        column_a = channel_a % 6;
        column_b = channel_b % 6;
        return (row_a - row_b <= 1) && (row_b - row_a <= 1) && (column_a - column_b <= 1) && (column_b - column_a <= 1);
    endfunction

    // watermark of an entry sent after the lanes accepted a sample of this time
    function automatic bit [13:0] watermark_of(bit [13:0] sample_time);
        return (sample_time[11:0] >= 12'd80) ? sample_time - 14'd80 : sample_time - 14'd612;
    endfunction

    // watermark of an entry sent after the lanes accepted a sample of this unwrapped time
    function automatic longint watermark_ext(longint time_ext);
        return time_ext - (((time_ext & 4095) >= 80) ? 80 : 612);
    endfunction

    // slices 14 and 15 of an orbit are never open, so slice 13 is followed by slice 0 of the next orbit
    function automatic longint slice_after(longint slice);
        return ((slice & 15) >= 13) ? (slice | 15) + 1 : slice + 1;
    endfunction

    // an included input that still waits for its come-back entry keeps the open slice open. with no input
    // included the slice closes after IDLE_CLOSE_CYCLES, and an input included again before then continues it
    function automatic bit idle_closes(longint idle_cycles);
        return idle_cycles >= IDLE_CLOSE_CYCLES;
    endfunction

    // the slice that a held merge opens for the first input included again. a load of orbit O during the
    // hold raises the slice that closed last to {O - 1, 15}, so a first watermark at or before it opens
    // the slice after it, {O, 0}, and a later one opens its own slice
    function automatic longint reopened_slice(longint closed_slice, longint loaded_orbit, longint first_watermark);
        longint floor;
        floor = closed_slice;
        if (loaded_orbit * 16 - 1 > floor) floor = loaded_orbit * 16 - 1;
        if ((first_watermark >> 8) > floor) return first_watermark >> 8;
        return slice_after(floor);
    endfunction

    // group clock unit: coarse time counter, orbit loads and the aligned flag, and the merge's
    // qualification of a group that a load has aligned
    class noyon_cfe_clock_unit;
        bit [13:0] counter;
        longint    time_ext;
        bit        aligned;
        bit        running;
        bit        qualified;
        bit [13:0] load_base;
        longint    qualified_index;
        longint    qualified_watermark;

        function new();
            counter = 0;
            time_ext = 0;
            aligned = 0;
            running = 1;
            qualified = 0;
            load_base = 0;
            qualified_index = -1;
            qualified_watermark = -1;
        endfunction

        function noyon_cfe_clock_unit copy();
            noyon_cfe_clock_unit twin;
            twin = new();
            twin.counter = counter;
            twin.time_ext = time_ext;
            twin.aligned = aligned;
            twin.running = running;
            twin.qualified = qualified;
            twin.load_base = load_base;
            twin.qualified_index = qualified_index;
            twin.qualified_watermark = qualified_watermark;
            return twin;
        endfunction

        function void group_reset();
            counter = 0;
            aligned = 0;
            running = 1;
            qualified = 0;
        endfunction

        function void clock_lost();
            aligned = 0;
            qualified = 0;
        endfunction

        function void core_reset();
            aligned = 0;
            qualified = 0;
        endfunction

        function void stop();
            running = 0;
        endfunction

        function void restart();
            running = 1;
        endfunction

        // load {O, 0}; orbit_ext is the unwrapped orbit count, its low two bits are O
        function void time_reset(longint orbit_ext);
            if (!qualified) begin
                load_base = {orbit_ext[1:0], 12'd0};
            end
            counter = {orbit_ext[1:0], 12'd0};
            time_ext = orbit_ext * 4096;
            aligned = 1;
        endfunction

        function void advance();
            counter = counter + 1'b1;
            time_ext = time_ext + 1;
        endfunction

        // a watermark in the count of the latest load, 0 <= (w - {O, 0}) mod 2^14 < 64
        function bit new_count(bit [13:0] watermark);
            bit [13:0] offset;
            offset = watermark - load_base;
            return offset < 14'd64;
        endfunction

        // the lanes accepted the sample of this edge; a record released at it or later is queued
        // behind a watermark of at least this sample's, so the group takes part from this sample on
        // once that watermark is of the new count. it returns 1 at the sample that qualifies the group
        function bit accept(longint index);
            bit [13:0] watermark;
            if (!aligned || qualified) return 0;
            watermark = watermark_of(counter);
            if (!new_count(watermark)) return 0;
            qualified = 1;
            qualified_index = index;
            qualified_watermark = time_ext - ((counter[11:0] >= 12'd80) ? 80 : 612);
            return 1;
        endfunction

        function bit takes_part();
            return aligned && qualified;
        endfunction
    endclass

    class noyon_cfe_model;
        hit_t     hits[$];
        frame_t   frames[longint];
        longint   first_slice;
        longint   last_slice;
        int       dropped_total;
        int       most_open;
        int       forced;
        int       order_count;

        function new();
            order_count = 0;
            first_slice = -1;
            last_slice = -1;
        endfunction

        // a partition record as the top sees it; included is the input's state when the merge pops it
        function void add_record(int group, bit [47:0] record, longint time_ext, bit included);
            hit_t hit;
            hit.group = group;
            hit.channel = 6 * group + int'(record[47:43]);
            hit.time_ext = time_ext;
            hit.fine = record[28:24];
            hit.energy = record[23:6];
            hit.flags = record[5:0];
            hit.included = included;
            hit.order = 0;
            hits.push_back(hit);
        endfunction

        // merge order, slice fill and drop rules, then clustering of each slice
        function void build(longint from_slice, longint to_slice);
            hit_t      merged[$];
            hit_t      dropped_hits[$];
            hit_t      slice_hits[$];
            cluster_t  open[$];
            cluster_t  leftover[$];
            longint    slice;
            int        next;
            int        fill;

            frames.delete();
            dropped_total = 0;
            most_open = 0;
            forced = 0;
            first_slice = from_slice;
            last_slice = to_slice;

            foreach (hits[i]) begin
                if (hits[i].included) begin
                    merged.push_back(hits[i]);
                end else begin
                    dropped_hits.push_back(hits[i]);
                end
            end
            merged.sort() with (item.time_ext * 8192 + longint'(item.fine) * 64 + longint'(item.channel));

            // records of inputs that are not included are counted in the slice of their time
            for (slice = from_slice; slice <= to_slice; slice++) begin
                frame_t frame;
                frame.hits = 0;
                frame.clusters = 0;
                frame.dropped = 0;
                frame.over = 0;
                frame.capped = 0;
                frames[slice] = frame;
            end
            foreach (dropped_hits[i]) begin
                slice = dropped_hits[i].time_ext >> 8;
                if (frames.exists(slice)) begin
                    frames[slice].dropped++;
                end
            end

            next = 0;
            while (next < merged.size() && (merged[next].time_ext >> 8) < from_slice) begin
                next++;
            end

            for (slice = from_slice; slice <= to_slice; slice++) begin
                cluster_t closed[$];
                bit [31:0] body[$];
                bit [31:0] header;

                slice_hits.delete();
                closed.delete();
                body.delete();

                // clusters beyond the cap of the frame before come first in the next frame of slices 0 to 13
                if ((slice & 15) <= 13) begin
                    closed = leftover;
                    leftover.delete();
                end
                fill = 0;
                while (next < merged.size() && (merged[next].time_ext >> 8) == slice) begin
                    if (fill < SLICE_RECORDS) begin
                        merged[next].order = order_count;
                        order_count++;
                        slice_hits.push_back(merged[next]);
                        fill++;
                    end else begin
                        // the merge keeps the first 256 records to arrive, not the first 256 in time
                        frames[slice].dropped++;
                        frames[slice].over = 1;
                        frames[slice].capped = 1;
                    end
                    next++;
                end
                frames[slice].hits = fill;
                // the clusters carried out of a capped slice depend on which of its records were kept
                if (frames.exists(slice - 1) && frames[slice - 1].over) begin
                    frames[slice].capped = 1;
                end

                foreach (slice_hits[h]) begin
                    hit_t hit;
                    int   joined[$];
                    hit = slice_hits[h];
                    joined.delete();

                    // clusters that no later hit can join
                    for (int c = 0; c < open.size(); c++) begin
                        if (real_distance(open[c].last_time, hit.time_ext) > 2) begin
                            closed.push_back(open[c]);
                            open.delete(c);
                            c--;
                        end
                    end

                    for (int c = 0; c < open.size(); c++) begin
                        foreach (open[c].members[m]) begin
                            hit_t member;
                            member = remembered[open[c].members[m]];
                            if (towers_touch(member.channel, hit.channel)
                                && real_distance(member.time_ext, hit.time_ext) <= 2) begin
                                joined.push_back(c);
                                break;
                            end
                        end
                    end

                    // a hit that needs a slot while every slot is held closes the oldest open cluster
                    if (joined.size() == 0 && held_slots(open, closed) == MAX_OPEN_CLUSTERS) begin
                        closed.push_back(open[0]);
                        open.delete(0);
                        forced++;
                    end

                    if (joined.size() == 0) begin
                        cluster_t fresh;
                        fresh.members.delete();
                        fresh.first = hit.order;
                        fresh.seed = hit.order;
                        fresh.count = 0;
                        fresh.energy_sum = 0;
                        fresh.flags = 0;
                        fresh.last_time = hit.time_ext;
                        open.push_back(fresh);
                        joined.push_back(open.size() - 1);
                    end

                    // the cluster opened first takes the others
                    for (int j = joined.size() - 1; j >= 1; j--) begin
                        cluster_t other;
                        other = open[joined[j]];
                        open[joined[0]].count += other.count;
                        open[joined[0]].energy_sum += other.energy_sum;
                        open[joined[0]].flags |= other.flags;
                        if (other.first < open[joined[0]].first) begin
                            open[joined[0]].first = other.first;
                        end
                        if (seed_beats(other.seed, open[joined[0]].seed)) begin
                            open[joined[0]].seed = other.seed;
                        end
                        if (other.last_time > open[joined[0]].last_time) begin
                            open[joined[0]].last_time = other.last_time;
                        end
                        foreach (other.members[m]) begin
                            open[joined[0]].members.push_back(other.members[m]);
                        end
                        open.delete(joined[j]);
                    end

                    begin
                        int c;
                        c = joined[0];
                        open[c].members.push_back(hit.order);
                        open[c].count++;
                        open[c].energy_sum += hit.energy;
                        open[c].flags |= {hit.flags[5], hit.flags[4], hit.flags[2]};
                        if (hit.time_ext > open[c].last_time) begin
                            open[c].last_time = hit.time_ext;
                        end
                        remember(hit);
                        if (seed_beats(hit.order, open[c].seed)) begin
                            open[c].seed = hit.order;
                        end
                    end

                    if (held_slots(open, closed) > most_open) begin
                        most_open = held_slots(open, closed);
                    end
                end

                // clusters that the next slice cannot reach close in this one
                for (int c = 0; c < open.size(); c++) begin
                    if (real_distance(open[c].last_time, (slice + 1) * 256) > 2) begin
                        closed.push_back(open[c]);
                        open.delete(c);
                        c--;
                    end
                end

                closed.sort() with (item.first);
                while (closed.size() > FRAME_CLUSTERS) begin
                    leftover.push_front(closed.pop_back());
                end
                foreach (closed[c]) begin
                    hit_t first;
                    hit_t seed;
                    hit_t last;
                    longint span;
                    longint energy;
                    first = remembered[closed[c].first];
                    seed = remembered[closed[c].seed];
                    last = first;
                    foreach (closed[c].members[m]) begin
                        if (remembered[closed[c].members[m]].time_ext > last.time_ext) begin
                            last = remembered[closed[c].members[m]];
                        end
                    end
                    span = real_distance(first.time_ext, last.time_ext);
                    if (span > 255) span = 255;
                    // energy sum saturates at 24 bits
                    energy = closed[c].energy_sum;
                    if (energy > 24'hffffff) energy = 24'hffffff;
                    body.push_back({5'(seed.channel), first.time_ext[13:0], first.fine,
                                    5'((closed[c].count > 31) ? 31 : closed[c].count), closed[c].flags});
                    body.push_back({energy[23:0], span[7:0]});
                end

                header = {8'hc5, 6'(slice), 9'(closed.size()), 9'(fill)};
                body.push_front(header);
                frames[slice].words = body;
                frames[slice].clusters = closed.size();
                dropped_total += frames[slice].dropped;
            end
        endfunction

        hit_t remembered[int];

        // a cluster holds its slot until it is written. within a slice clusters are written in the
        // order they were opened, so one that has closed waits while an older one is still open
        function int held_slots(cluster_t open[$], cluster_t closed[$]);
            int held;
            held = open.size();
            if (open.size() > 0) begin
                foreach (closed[c]) begin
                    if (closed[c].first > open[0].first) held++;
                end
            end
            return held;
        endfunction

        function void remember(hit_t hit);
            remembered[hit.order] = hit;
        endfunction

        // highest energy, the earlier hit on a tie
        function bit seed_beats(int candidate, int current);
            if (remembered[candidate].energy != remembered[current].energy) begin
                return remembered[candidate].energy > remembered[current].energy;
            end
            return candidate < current;
        endfunction
    endclass

endpackage
