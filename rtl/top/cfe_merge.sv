module cfe_merge (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [3:0]       group_enable,
    input  logic [3:0]       group_stopped,
    input  logic [3:0]       group_aligned,
    input  logic [3:0]       group_clear,
    input  logic [3:0][1:0]  group_orbit,

    input  logic [3:0]       prefetch_valid,
    input  logic [3:0]       prefetch_record,
    input  logic [3:0][47:0] prefetch_data,
    input  logic [3:0][13:0] prefetch_wm,
    output logic [3:0]       prefetch_pop,

    output logic             write_valid,
    output logic             write_buffer,
    output logic [7:0]       write_addr,
    output logic [47:0]      write_data,

    output logic             slice_valid,
    output logic             slice_buffer,
    output logic [5:0]       slice_number,
    output logic [8:0]       slice_hits,
    output logic [3:0][8:0]  slice_counts,
    output logic [3:0][7:0]  slice_first,
    output logic [3:0][7:0]  slice_second,
    output logic [15:0]      slice_drops,
    input  logic             slice_done
);

    // signed difference
    function automatic logic key_below(input logic [24:0] first, input logic [24:0] second);
        return ((first - second) & 25'h100_0000) != 25'd0;
    endfunction

    function automatic logic time_below(input logic [13:0] first, input logic [13:0] second);
        return ((first - second) & 14'h2000) != 14'd0;
    endfunction

    // adding the inverted second number subtracts that number plus one
    function automatic logic slice_at_or_before(input logic [5:0] first, input logic [5:0] second);
        return ((first + ~second) & 6'h20) != 6'd0;
    endfunction

    function automatic logic slice_before(input logic [5:0] first, input logic [5:0] second);
        return ((first - second) & 6'h20) != 6'd0;
    endfunction

    // head registers
    logic [3:0]       head_record;
    logic [3:0][47:0] head_data;
    logic [3:0][13:0] head_wm;
    logic [3:0][13:0] head_pop_time;
    logic [3:0]       rejoin_wait;
    logic [3:0]       rejoin_past;
    logic [3:0]       count_seen;
    logic [3:0]       included_base;
    logic [3:0]       included;
    logic [3:0]       pop;
    logic [3:0]       load;
    logic             close;
    logic             close_request;
    logic             closing;

    // the enable register sits with the config unit at the east edge, far from the merge, so the
    // merge works from its own copy; a write takes effect one cycle later
    logic [3:0] enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 4'hF;
        end else begin
            enable <= group_enable;
        end
    end

    for (genvar i = 0; i < 4; i++) begin : head
        logic [13:0] prefetch_coarse;
        logic [13:0] prefetch_pop_time;
        logic        new_count;
        logic        count_current;

        assign included_base[i] = enable[i] && !group_stopped[i] && group_aligned[i];
        assign included[i] = included_base[i] && !rejoin_wait[i];
        assign load[i] = prefetch_valid[i] && (!head_record[i] || pop[i]);

        // entries formed before the aligning load still arrive with times of the old count, so an
        // aligned input waits for a watermark within 64 counts from the start of the loaded orbit
        assign new_count = (prefetch_wm[i][13:12] == group_orbit[i]) && (prefetch_wm[i][11:6] == 6'd0);
        assign count_current = count_seen[i] || new_count;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count_seen[i] <= 1'b0;
            end else if (group_clear[i] || !group_aligned[i]) begin
                count_seen[i] <= 1'b0;
            end else if (load[i] && new_count) begin
                count_seen[i] <= 1'b1;
            end
        end

        // the record and the time a pop leaves are read only after a load, so they need no reset.
        // their clock gates keep the late load decision off the enables of their flops
        logic        head_data_clk;
        logic        head_pop_time_clk;
        logic [47:0] head_data_row;
        logic [13:0] head_pop_time_row;

        cfe_clock_gate head_data_gate (
            .clk(clk),
            .enable(load[i] && prefetch_record[i] && !group_clear[i]),
            .scan_en(scan_en),
            .gated_clk(head_data_clk)
        );

        cfe_clock_gate head_pop_time_gate (
            .clk(clk),
            .enable(load[i] && !group_clear[i]),
            .scan_en(scan_en),
            .gated_clk(head_pop_time_clk)
        );

        always_ff @(posedge head_data_clk) begin
            head_data_row <= prefetch_data[i];
        end

        always_ff @(posedge head_pop_time_clk) begin
            head_pop_time_row <= prefetch_pop_time;
        end

        assign head_data[i] = head_data_row;
        assign head_pop_time[i] = head_pop_time_row;

        // a popped record leaves the later of its watermark and its coarse time
        assign prefetch_coarse = prefetch_data[i][42:29];
        assign prefetch_pop_time = (prefetch_record[i] && time_below(prefetch_wm[i], prefetch_coarse)) ? prefetch_coarse : prefetch_wm[i];

        // an input included again takes part from the first entry it loads past its own last record
        // written into the open slice
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                head_record[i] <= 1'b0;
                head_wm[i] <= '0;
                rejoin_wait[i] <= 1'b1;
            end else if (group_clear[i]) begin
                head_record[i] <= 1'b0;
                rejoin_wait[i] <= 1'b1;
            end else begin
                if (load[i]) begin
                    head_record[i] <= prefetch_record[i];
                    head_wm[i] <= prefetch_wm[i];
                end else if (pop[i]) begin
                    head_record[i] <= 1'b0;
                    head_wm[i] <= head_pop_time[i];
                end
                if (!included_base[i]) begin
                    rejoin_wait[i] <= 1'b1;
                end else if (load[i] && count_current && rejoin_past[i]) begin
                    rejoin_wait[i] <= 1'b0;
                end
            end
        end
    end

    assign prefetch_pop = load;

    // head times and order keys
    // a record ranks by {coarse, fine, channel, 1} and a head without a record by {time, 0}, so a
    // watermark W ranks ahead of every record at W and after every record of an earlier time
    logic [3:0][13:0] coarse;
    logic [3:0][13:0] head_time;
    logic [3:0][24:0] head_key;
    logic [3:0][24:0] next_key;
    logic [3:0][24:0] prefetch_key;
    logic [3:0]       change;

    for (genvar i = 0; i < 4; i++) begin : keys
        assign coarse[i] = head_data[i][42:29];
        assign head_time[i] = head_record[i] ? coarse[i] : head_wm[i];
        assign head_key[i] = head_record[i] ? {coarse[i], head_data[i][28:24], head_data[i][47:43], 1'b1} : {head_wm[i], 11'd0};
        assign prefetch_key[i] = prefetch_record[i] ? {prefetch_data[i][42:29], prefetch_data[i][28:24], prefetch_data[i][47:43], 1'b1} : {prefetch_wm[i], 11'd0};
        assign next_key[i] = prefetch_valid[i] ? prefetch_key[i] : {head_pop_time[i], 11'd0};
        assign change[i] = load[i] || pop[i];
    end

    // head-load compares
    logic [3:0][3:0] next_below_head;

    for (genvar i = 0; i < 4; i++) begin : load_row
        for (genvar j = 0; j < 4; j++) begin : load_column
            if (i != j) begin : pair
                assign next_below_head[i][j] = key_below(next_key[i], head_key[j]);
            end else begin : self
                assign next_below_head[i][j] = 1'b1;
            end
        end
    end

    // pairwise order, registered
    // each pair is compared for every combination of kept and changed heads while the pop is
    // decided, and the pop selects the result, so the loop itself sees only registered order bits
    logic [3:0][3:0] ahead;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0][3:0] ordered;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar i = 0; i < 4; i++) begin : order_row
        for (genvar j = 0; j < 4; j++) begin : order_column
            if (i < j) begin : pair
                logic both_changed;

                assign both_changed = key_below(next_key[i], next_key[j]);

                // two heads without a record may tie, and their order is never used
                always_ff @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        ordered[i][j] <= 1'b0;
                    end else if (change[i] && change[j]) begin
                        ordered[i][j] <= both_changed;
                    end else if (change[i]) begin
                        ordered[i][j] <= next_below_head[i][j];
                    end else if (change[j]) begin
                        ordered[i][j] <= !next_below_head[j][i];
                    end
                end

                assign ahead[i][j] = ordered[i][j];
            end else if (i > j) begin : mirror
                assign ordered[i][j] = 1'b0;
                assign ahead[i][j] = !ordered[j][i];
            end else begin : self
                assign ordered[i][j] = 1'b0;
                assign ahead[i][j] = 1'b1;
            end
        end
    end

    // open slice
    logic        holding;
    logic [5:0]  open_slice;
    logic [5:0]  next_slice;
    logic        open_buffer;
    logic [8:0]  hit_count;
    logic        slice_full;

    assign slice_full = hit_count[8];

    // compare and pop
    // the slice tests need only the upper six bits of each time, since a slice starts at a
    // multiple of 256
    logic [3:0]      candidate;
    logic [3:0][5:0] start_offset;
    logic [3:0][5:0] end_offset;
    logic [3:0][5:0] time_end_offset;
    logic [3:0]      late;
    logic [3:0]      beyond;
    logic [3:0]      past;
    logic [3:0]      merge_pop;
    logic [3:0]      drop_pop;

    for (genvar i = 0; i < 4; i++) begin : compare
        assign candidate[i] = head_record[i] && included[i] && ((ahead[i] | ~included | ~head_record) == 4'hF);

        assign start_offset[i] = coarse[i][13:8] - open_slice;
        assign end_offset[i] = coarse[i][13:8] - next_slice;
        assign time_end_offset[i] = head_time[i][13:8] - next_slice;
        assign late[i] = start_offset[i][5];
        assign beyond[i] = !end_offset[i][5];
        assign past[i] = !time_end_offset[i][5];

        assign merge_pop[i] = candidate[i] && !holding && !closing && (late[i] || !beyond[i]);
        assign drop_pop[i] = head_record[i] && !included[i];
    end

    assign pop = merge_pop | drop_pop;

    // popped record
    // the pop loop only registers what it popped; writing or dropping it is decided one cycle later
    logic        merge_any;
    logic [47:0] merge_data;
    logic [1:0]  merge_input;
    logic        popped_valid;
    logic        popped_late;
    logic [1:0]  popped_input;
    logic [47:0] popped_data;
    logic        popped_drop;
    logic        popped_clk;

    assign merge_any = (merge_pop != 4'd0);

    // at most one input is a candidate and a pop takes it, so the candidate selects the data
    // ahead of the slice tests
    always_comb begin
        merge_data = '0;
        merge_input = '0;
        for (int i = 0; i < 4; i++) begin
            if (candidate[i]) begin
                merge_data = head_data[i];
                merge_input = 2'(i);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            popped_valid <= 1'b0;
            popped_late <= 1'b0;
        end else begin
            popped_valid <= merge_any;
            if (merge_any) begin
                popped_late <= ((merge_pop & late) != 4'd0);
            end
        end
    end

    // the record and its input are read only while popped_valid is set, so they need no reset
    cfe_clock_gate popped_gate (
        .clk(clk),
        .enable(merge_any),
        .scan_en(scan_en),
        .gated_clk(popped_clk)
    );

    always_ff @(posedge popped_clk) begin
        popped_data <= merge_data;
        popped_input <= merge_input;
    end

    // last record of each input written into the open slice
    // a record that then finds the slice full counts as written, which only delays a come-back
    // within a slice that drops everything else anyway
    logic [3:0]       written_pop;
    logic [3:0]       written_any;
    logic [3:0][23:0] written_key;

    assign written_pop = merge_pop & ~late;

    for (genvar i = 0; i < 4; i++) begin : written
        logic written_clk;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                written_any[i] <= 1'b0;
            end else if (close) begin
                written_any[i] <= 1'b0;
            end else if (written_pop[i]) begin
                written_any[i] <= 1'b1;
            end
        end

        // the key is read only while written_any is set, so it needs no reset
        cfe_clock_gate written_gate (
            .clk(clk),
            .enable(written_pop[i]),
            .scan_en(scan_en),
            .gated_clk(written_clk)
        );

        always_ff @(posedge written_clk) begin
            written_key[i] <= {head_data[i][42:29], head_data[i][28:24], head_data[i][47:43]};
        end
    end

    // come-back test of a loaded entry
    // with no record of the input written since a close, an entry must lie past the slice that
    // closed last
    logic       slice_closed;
    logic [5:0] closed_slice;

    // slice floor
    // while the merge holds with no input taking part, the slice that closed last is raised to the
    // slice before the orbit of an aligned group's latest load, and the first slice of that orbit
    // opens next. a hold longer than the signed compare window would otherwise leave a slice that
    // reads as later than every new entry
    logic [1:0] floor_orbit;
    logic [5:0] floor_slice;
    logic       floor_raise;
    logic       closed_clk;

    assign floor_orbit = group_aligned[0] ? group_orbit[0]
                       : group_aligned[1] ? group_orbit[1]
                       : group_aligned[2] ? group_orbit[2]
                       : group_orbit[3];
    assign floor_slice = {floor_orbit - 2'd1, 4'hF};
    assign floor_raise = holding && (included == 4'd0) && slice_closed && (group_aligned != 4'd0) && slice_before(closed_slice, floor_slice);

    // read only once slice_closed is set, so it needs no reset
    cfe_clock_gate closed_gate (
        .clk(clk),
        .enable(close || floor_raise),
        .scan_en(scan_en),
        .gated_clk(closed_clk)
    );

    always_ff @(posedge closed_clk) begin
        closed_slice <= holding ? floor_slice : open_slice;
    end

    for (genvar i = 0; i < 4; i++) begin : come_back
        logic next_past_written;
        logic next_past_closed;

        assign next_past_written = key_below({written_key[i], 1'b1}, next_key[i]);
        assign next_past_closed = !slice_closed || !slice_at_or_before(next_key[i][24:19], closed_slice);
        assign rejoin_past[i] = written_any[i] ? next_past_written : next_past_closed;
    end

    // group lists
    // each group's records of a slice form two chains in the buffer, every record holding the
    // address of the group's record two places after it, so that clustering can keep two reads of
    // one group in flight. a record is therefore written only when the record two after it has its
    // address, and the last two of each group are written when the slice closes
    logic            accept;
    logic [7:0]      allocated;
    logic [3:0][1:0] pending;
    logic [3:0]      pending_first;
    logic [3:0]      flush_select;
    logic            flush_write;
    logic            list_write;
    logic [1:0]      write_input;
    logic [3:0][8:0] group_count;
    logic [3:0][7:0] group_first;
    logic [3:0][7:0] group_second;
    logic [3:0][55:0] pending_older;
    logic [55:0]     write_row;
    logic [7:0]      write_link;

    assign accept = popped_valid && !popped_late && !slice_full;
    assign allocated = hit_count[7:0];

    for (genvar i = 0; i < 4; i++) begin : lists
        logic        accepted;
        logic        flushed;
        logic        older_clk;
        logic        newer_clk;
        logic [55:0] older_row;
        logic [55:0] newer_row;

        assign accepted = accept && (popped_input == 2'(i));
        assign flushed = flush_write && flush_select[i];
        assign pending_first[i] = pending[i][0];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pending[i] <= '0;
                group_count[i] <= '0;
            end else begin
                if (accepted) begin
                    pending[i] <= {pending[i][0], 1'b1};
                end else if (flushed) begin
                    pending[i] <= {1'b0, pending[i][1]};
                end
                if (close) begin
                    group_count[i] <= '0;
                end else if (accepted) begin
                    group_count[i] <= group_count[i] + 1'b1;
                end
            end
        end

        // read by clustering only for the records the count holds, so they need no reset
        always_ff @(posedge clk) begin
            if (accepted && (group_count[i] == 9'd0)) begin
                group_first[i] <= allocated;
            end
            if (accepted && (group_count[i] == 9'd1)) begin
                group_second[i] <= allocated;
            end
        end

        // the pending rows are read only while their flags are set, so they need no reset
        cfe_clock_gate older_gate (
            .clk(clk),
            .enable((accepted && (pending[i] != 2'b01)) || (flushed && pending[i][1])),
            .scan_en(scan_en),
            .gated_clk(older_clk)
        );

        cfe_clock_gate newer_gate (
            .clk(clk),
            .enable(accepted && pending[i][0]),
            .scan_en(scan_en),
            .gated_clk(newer_clk)
        );

        always_ff @(posedge older_clk) begin
            older_row <= pending[i][1] ? newer_row : {popped_data, allocated};
        end

        always_ff @(posedge newer_clk) begin
            newer_row <= {popped_data, allocated};
        end

        assign pending_older[i] = older_row;
    end

    // the flush takes the lowest group with a pending record
    assign flush_select[0] = pending_first[0];
    assign flush_select[1] = pending_first[1] && !pending_first[0];
    assign flush_select[2] = pending_first[2] && (pending_first[1:0] == 2'd0);
    assign flush_select[3] = pending_first[3] && (pending_first[2:0] == 3'd0);

    assign list_write = accept && (pending[popped_input] == 2'b11);
    assign write_input = flush_write ? (flush_select[1] ? 2'd1 : flush_select[2] ? 2'd2 : flush_select[3] ? 2'd3 : 2'd0)
                                     : popped_input;
    assign write_row = pending_older[write_input];
    assign write_link = flush_write ? 8'd0 : allocated;

    // slice write
    // the link takes the six slice bits of the coarse time, which every record of the buffer
    // shares, and the start and overflow flags, which clustering does not read
    assign write_valid = list_write || flush_write;
    assign write_buffer = open_buffer;
    assign write_addr = write_row[7:0];
    assign write_data = {write_row[55:51], write_link[7:2], write_row[44:10], write_link[1:0]};
    assign popped_drop = popped_valid && (popped_late || slice_full);

    // drop count
    // drops reach the count two cycles after their pop, so one in the cycle before a close is
    // counted with the next slice
    logic [2:0]  drop_pending;
    logic [16:0] drop_sum;
    logic [15:0] drop_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_pending <= '0;
        end else begin
            drop_pending <= 3'(drop_pop[0]) + 3'(drop_pop[1]) + 3'(drop_pop[2]) + 3'(drop_pop[3]);
        end
    end

    assign drop_sum = {1'b0, drop_count} + 17'(drop_pending) + 17'(popped_drop);

    // slice closing
    // an included input that still waits for its come-back entry holds the close once it has seen
    // the new count. with no such input the open slice closes after 1,024 cycles and the merge
    // holds, then takes the slice number from the watermark of the first input that takes part
    // again. a watermark in the slice that closed last or earlier opens the slice that the close or
    // the floor left in open_slice
    logic [3:0]  qualified;
    logic        none_qualified;
    logic        any_included;
    logic [10:0] idle_cycles;
    logic        close_ready;
    logic        orbit_end;
    logic [5:0]  rejoin_slice;
    logic        rejoin_early;

    // an input aligned again but still short of its first entry of the new count stays out of the
    // close rule, because after a stop by command that entry may come only with the next load
    assign qualified = included_base & count_seen;
    assign none_qualified = (qualified == 4'd0);
    assign any_included = (included != 4'd0);

    // bit 10 sets after 1,024 cycles of an open slice with no qualified input
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_cycles <= '0;
        end else if (holding || !none_qualified) begin
            idle_cycles <= '0;
        end else if (!idle_cycles[10]) begin
            idle_cycles <= idle_cycles + 1'b1;
        end
    end

    assign close_ready = none_qualified ? idle_cycles[10] : (((past & ~rejoin_wait) | ~qualified) == 4'hF);
    assign close_request = !holding && close_ready && !slice_valid && !popped_valid && !closing;

    // a close first writes the pending records, one a cycle from the cycle after it is decided, with
    // no pop, and then takes the hold decided with it, whatever the inputs do meanwhile. the close
    // decision reaches no write pin, and a close request finds no input that could pop into the open
    // slice, since every included input then shows a head time past its end
    logic pending_any;
    logic close_hold;

    assign pending_any = (pending_first != 4'd0);
    assign flush_write = closing && pending_any;
    assign close = (close_request || closing) && !pending_any;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closing <= 1'b0;
            close_hold <= 1'b0;
        end else begin
            closing <= (close_request || closing) && pending_any;
            if (close_request) begin
                close_hold <= none_qualified;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            close_without_pop: assert (!(close_request && (written_pop != 4'd0)));
        end
    end

    assign rejoin_slice = included[0] ? head_wm[0][13:8]
                        : included[1] ? head_wm[1][13:8]
                        : included[2] ? head_wm[2][13:8]
                        : head_wm[3][13:8];

    assign rejoin_early = slice_closed && slice_at_or_before(rejoin_slice, closed_slice);

    // slices 14 and 15 of an orbit hold no count, so slice 13 is followed by slice 0 of the next
    // orbit without a buffer turn of their own, and the clustering sends their empty frames
    assign orbit_end = (next_slice[3:0] == 4'd14);

    // the closed slice is read only once slice_closed or slice_valid is set, so it needs no
    // reset, and a clock gate keeps the close decision off its enables
    logic slice_clk;

    cfe_clock_gate slice_gate (
        .clk(clk),
        .enable(close),
        .scan_en(scan_en),
        .gated_clk(slice_clk)
    );

    always_ff @(posedge slice_clk) begin
        slice_buffer <= open_buffer;
        slice_number <= open_slice;
        slice_hits <= hit_count;
        slice_counts <= group_count;
        slice_first <= group_first;
        slice_second <= group_second;
        slice_drops <= drop_count;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holding <= 1'b1;
            slice_closed <= 1'b0;
            open_slice <= '0;
            next_slice <= 6'd1;
            open_buffer <= 1'b0;
            hit_count <= '0;
            drop_count <= '0;
            slice_valid <= 1'b0;
        end else begin
            if (close) begin
                open_slice <= orbit_end ? next_slice + 6'd2 : next_slice;
                next_slice <= orbit_end ? next_slice + 6'd3 : next_slice + 1'b1;
                open_buffer <= !open_buffer;
                hit_count <= '0;
                drop_count <= 16'(drop_pending);
                holding <= closing ? close_hold : none_qualified;
                slice_closed <= 1'b1;
                slice_valid <= 1'b1;
            end else begin
                if (holding && any_included) begin
                    holding <= 1'b0;
                    if (!rejoin_early) begin
                        open_slice <= rejoin_slice;
                        next_slice <= rejoin_slice + 1'b1;
                    end
                end else if (floor_raise) begin
                    open_slice <= {floor_orbit, 4'h0};
                    next_slice <= {floor_orbit, 4'h1};
                end
                if (accept) begin
                    hit_count <= hit_count + 1'b1;
                end
                drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
                if (slice_done) begin
                    slice_valid <= 1'b0;
                end
            end
        end
    end

endmodule
