module cfe_cluster (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        slice_valid,
    input  logic        slice_buffer,
    input  logic [5:0]  slice_number,
    input  logic [8:0]  slice_hits,
    input  logic [3:0][8:0] slice_counts,
    input  logic [3:0][7:0] slice_first,
    input  logic [3:0][7:0] slice_second,
    input  logic [15:0] slice_drops,
    output logic        slice_done,

    output logic        read_valid,
    output logic        read_buffer,
    output logic [7:0]  read_addr,
    input  logic [47:0] read_data0,
    input  logic [47:0] read_data1,

    output logic        cluster_valid,
    output logic [63:0] cluster_data,
    input  logic        ring_full,
    input  logic        ring_almost_full,

    output logic        frame_valid,
    output logic [5:0]  frame_slice,
    output logic [8:0]  frame_clusters,
    output logic [8:0]  frame_hits,
    output logic [15:0] frame_drops,
    input  logic        frame_ready
);

    localparam int SLOTS = 24;
    localparam int TOWERS = 24;
    localparam logic [14:0] RING_LENGTH = 15'd14256;

    typedef struct packed {
        logic [4:0]  seed_channel;
        logic [13:0] seed_coarse;
        logic [4:0]  seed_fine;
        logic [17:0] seed_energy;
        logic [13:0] first_coarse;
        logic [4:0]  first_fine;
        logic [4:0]  hits;
        logic [2:0]  flags;
        logic [23:0] energy;
        logic [7:0]  span;
    } cluster_t;

    typedef enum logic [2:0] {
        IDLE,
        START,
        HITS,
        SLICE_END,
        FLUSH,
        FRAME
    } state_t;

    // real time, samples counted across orbits on a ring of 4 x 3564
    function automatic logic [13:0] real_time(input logic [13:0] coarse);
        logic [13:0] orbit_base;
        logic [13:0] in_orbit;
        case (coarse[13:12])
            2'd0: orbit_base = 14'd0;
            2'd1: orbit_base = 14'd3564;
            2'd2: orbit_base = 14'd7128;
            default: orbit_base = 14'd10692;
        endcase
        in_orbit = (coarse[11:0] > 12'd3564) ? 14'd3564 : {2'd0, coarse[11:0]};
        return orbit_base + in_orbit;
    endfunction

    // real distance from a to b, clipped to 3
    function automatic logic [1:0] near_distance(input logic [13:0] from_time, input logic [13:0] to_time);
        logic [14:0] difference;
        logic [14:0] wrapped;
        difference = {1'b0, to_time} - {1'b0, from_time};
        if (difference[14]) begin
            wrapped = difference + RING_LENGTH;
        end else if (difference >= RING_LENGTH) begin
            wrapped = difference - RING_LENGTH;
        end else begin
            wrapped = difference;
        end
        return (wrapped > 15'd2) ? 2'd3 : wrapped[1:0];
    endfunction

    // time order of two (coarse, fine, channel) keys, coarse compared as a signed difference
    function automatic logic earlier(input logic [23:0] first, input logic [23:0] second);
        return ((first - second) & 24'h80_0000) != 24'd0;
    endfunction

    // the two uplink words of a cluster
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [63:0] cluster_words(input cluster_t value);
        return {value.seed_channel, value.first_coarse, value.first_fine, value.hits, value.flags,
                value.energy, value.span};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function automatic logic [1:0] add_age(input logic [1:0] age, input logic [1:0] step);
        logic [2:0] sum;
        sum = {1'b0, age} + {1'b0, step};
        return sum[2] ? 2'd3 : sum[1:0];
    endfunction

    // towers of the 4 x 6 map within one row and one column, the tower itself included
    function automatic logic [TOWERS-1:0] neighbours(input logic [4:0] tower);
        logic [TOWERS-1:0] mask;
        mask = '0;
        for (int y = 0; y < TOWERS; y++) begin
            if ((int'(tower) < TOWERS)
                    && ((y / 6) - (int'(tower) / 6) <= 1) && ((int'(tower) / 6) - (y / 6) <= 1)
                    && ((y % 6) - (int'(tower) % 6) <= 1) && ((int'(tower) % 6) - (y % 6) <= 1)) begin
                mask[y] = 1'b1;
            end
        end
        return mask;
    endfunction

    state_t state;

    // slice being clustered
    logic       active_buffer;
    logic [8:0] hits_total;
    logic [8:0] consumed;
    logic [5:0] active_slice;
    logic [15:0] active_drops;
    logic [5:0] previous_slice;
    logic       previous_valid;
    logic [8:0]  cluster_count;
    logic        frame_full;
    logic        filling;

    // group lists
    // the merge leaves each group's records of a slice in time order as two chains, every record
    // holding the address of the group's record two places after it. a read takes two cycles from
    // the address register to the macro's read register, where the link of the next read of the
    // same chain is taken, so each group keeps both its chains in flight
    logic             landing1;
    logic             landing2;
    logic             landing3;
    logic [3:0]       group_present;
    logic [3:0]       group_ready;
    logic [3:0][1:0]  group_reserved;
    logic [3:0]       starving;
    logic [3:0][7:0]  issue_addr_group;
    logic [3:0]       issue_select;
    logic             issue;
    logic [1:0]       issue_group;
    logic [7:0]       issue_addr;
    logic [1:0]       read_group;
    logic [1:0]       landing1_group;
    logic [1:0]       landing2_group;
    logic [7:0]       landing_link;
    logic [3:0][17:0] group_key;
    logic [3:0][38:0] group_head;
    logic [3:0]       pick_select;
    logic             pick;
    logic [38:0]      picked;
    logic [2:0]       hit_count;
    logic             hit_pop;
    logic [13:0]      slice_base;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] landing_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign landing_data = active_buffer ? read_data1 : read_data0;
    assign landing_link = {landing_data[42:37], landing_data[1:0]};

    for (genvar g = 0; g < 4; g++) begin : lists
        logic [8:0]       unread;
        logic [8:0]       unlinked;
        logic [8:0]       unpicked;
        logic [1:0]       reserved;
        logic [1:0]       stored;
        logic [1:0][7:0]  chain_addr;
        logic [1:0]       chain_ready;
        logic             issue_chain;
        logic             landing_chain;
        logic             landed;
        logic             linked;
        logic             bypass;
        logic             eligible;
        logic             picked_here;
        logic [2:0][38:0] rows;

        assign landed = landing2 && (landing2_group == 2'(g));
        assign linked = landed && (unlinked != 9'd0);
        assign bypass = linked && (landing_chain == issue_chain) && !chain_ready[issue_chain];
        assign eligible = (state == HITS) && (unread != 9'd0) && (chain_ready[issue_chain] || bypass) && (reserved != 2'd3);
        assign picked_here = pick && pick_select[g];

        assign group_present[g] = (stored != 2'd0);
        assign group_ready[g] = group_present[g] || (unpicked == 9'd0);
        assign group_key[g] = {rows[0][33:26], rows[0][25:21], rows[0][38:34]};
        assign group_head[g] = rows[0];
        assign issue_select[g] = eligible;
        assign group_reserved[g] = reserved;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                unread <= '0;
                unlinked <= '0;
                unpicked <= '0;
                reserved <= '0;
                stored <= '0;
                chain_ready <= '0;
                issue_chain <= 1'b0;
                landing_chain <= 1'b0;
            end else if (state == START) begin
                unread <= filling ? 9'd0 : slice_counts[g];
                unlinked <= (filling || (slice_counts[g] < 9'd3)) ? 9'd0 : slice_counts[g] - 9'd2;
                unpicked <= filling ? 9'd0 : slice_counts[g];
                reserved <= '0;
                stored <= '0;
                chain_ready <= filling ? 2'b00 : {slice_counts[g] > 9'd1, slice_counts[g] != 9'd0};
                issue_chain <= 1'b0;
                landing_chain <= 1'b0;
            end else begin
                if (issue && (issue_group == 2'(g))) begin
                    unread <= unread - 1'b1;
                    issue_chain <= !issue_chain;
                end
                if (landed) begin
                    landing_chain <= !landing_chain;
                end
                if (linked) begin
                    unlinked <= unlinked - 1'b1;
                end
                for (int c = 0; c < 2; c++) begin
                    if (issue && (issue_group == 2'(g)) && (issue_chain == 1'(c))) begin
                        chain_ready[c] <= 1'b0;
                    end else if (linked && (landing_chain == 1'(c))) begin
                        chain_ready[c] <= 1'b1;
                    end
                end
                if (picked_here) begin
                    unpicked <= unpicked - 1'b1;
                end
                reserved <= reserved + 2'((issue && (issue_group == 2'(g)))) - 2'(picked_here);
                stored <= stored + 2'(landed) - 2'(picked_here);
            end
        end

        // a landing record loads the link of the next read of its chain
        always_ff @(posedge clk) begin
            if (state == START) begin
                chain_addr[0] <= slice_first[g];
                chain_addr[1] <= slice_second[g];
            end else if (linked) begin
                chain_addr[landing_chain] <= landing_link;
            end
        end

        // head rows, shifted towards row 0 on a pick
        for (genvar row = 0; row < 3; row++) begin : heads
            logic row_clk;
            logic row_write;

            assign row_write = landed && (picked_here ? (stored == 2'(row + 1)) : (stored == 2'(row)));

            cfe_clock_gate row_gate (
                .clk(clk),
                .enable(row_write || picked_here),
                .scan_en(scan_en),
                .gated_clk(row_clk)
            );

            if (row < 2) begin : inner
                always_ff @(posedge row_clk) begin
                    rows[row] <= row_write ? {landing_data[47:43], landing_data[36:6], landing_data[5], landing_data[4], landing_data[2]} : rows[row + 1];
                end
            end else begin : last
                always_ff @(posedge row_clk) begin
                    rows[row] <= {landing_data[47:43], landing_data[36:6], landing_data[5], landing_data[4], landing_data[2]};
                end
            end
        end

        assign issue_addr_group[g] = bypass ? landing_link : chain_addr[issue_chain];
    end

    // reads
    // a group with nothing stored or in flight goes first, then the lowest group
    for (genvar g = 0; g < 4; g++) begin : starve
        assign starving[g] = issue_select[g] && (group_reserved[g] == 2'd0);
    end

    always_comb begin
        issue_group = '0;
        if (starving != 4'd0) begin
            for (int g = 3; g >= 0; g--) begin
                if (starving[g]) begin
                    issue_group = 2'(g);
                end
            end
        end else begin
            for (int g = 3; g >= 0; g--) begin
                if (issue_select[g]) begin
                    issue_group = 2'(g);
                end
            end
        end
    end

    assign issue = (issue_select != 4'd0);
    assign issue_addr = issue_addr_group[issue_group];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_buffer <= 1'b0;
            read_addr <= '0;
            read_group <= '0;
            landing1 <= 1'b0;
            landing2 <= 1'b0;
            landing1_group <= '0;
            landing2_group <= '0;
        end else begin
            read_valid <= issue;
            if (issue) begin
                read_buffer <= active_buffer;
                read_addr <= issue_addr;
                read_group <= issue_group;
            end
            landing1 <= read_valid;
            landing2 <= landing1;
            landing1_group <= read_group;
            landing2_group <= landing1_group;
        end
    end

    // four-way pick
    // keys within a slice share its upper coarse bits, and no two records share a key. every group
    // with records left must show its next one before any is picked
    for (genvar g = 0; g < 4; g++) begin : ranks
        logic [3:0] below;

        for (genvar h = 0; h < 4; h++) begin : against
            if (h == g) begin : self
                assign below[h] = 1'b1;
            end else begin : other
                assign below[h] = !group_present[h] || (group_key[g] < group_key[h]);
            end
        end

        assign pick_select[g] = group_present[g] && (below == 4'hF);
    end

    assign pick = (state == HITS) && (group_ready == 4'hF) && (group_present != 4'd0) && ((4'(landing3) + 4'(hit_count)) < 4'd4);

    always_comb begin
        picked = '0;
        for (int g = 0; g < 4; g++) begin
            if (pick_select[g]) begin
                picked = group_head[g];
            end
        end
    end

    // hit queue
    // each entry carries its age step from the hit before it, so evaluation starts from a register
    logic [13:0] landing_reference;
    logic        landing_reference_valid;
    logic [44:0] landed_data;
    logic [13:0] landed_time;
    logic [1:0]  landing_step;
    logic [70:0] landing_entry;
    logic [4:0][70:0] hit_rows;
    logic [TOWERS-1:0] hit_neighbours;
    logic [1:0]  hit_step;
    logic [4:0]  hit_channel;
    logic [13:0] hit_coarse;
    logic [4:0]  hit_fine;
    logic [17:0] hit_energy;
    logic [2:0]  hit_flags;

    // landing register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            landing3 <= 1'b0;
            slice_base <= '0;
            landed_data <= '0;
            landed_time <= '0;
        end else begin
            landing3 <= pick;
            if (state == START) begin
                slice_base <= real_time({active_slice, 8'd0});
            end
            if (pick) begin
                landed_data <= {picked[38:34], active_slice, picked[33:0]};
                landed_time <= slice_base + 14'(picked[33:26]);
            end
        end
    end

    assign landing_step = landing_reference_valid ? near_distance(landing_reference, landed_time) : 2'd3;
    // the tower neighbourhood is decoded as the hit lands, ahead of its evaluation
    assign landing_entry = {neighbours(landed_data[44:40]), landing_step, landed_data};

    // the queue shifts towards row 0 on a pop, so the hit under evaluation comes straight
    // from flops
    assign hit_rows[4] = landing_entry;

    for (genvar row = 0; row < 4; row++) begin : hit_storage
        logic        row_clk;
        logic        row_write;
        logic        row_enable;
        logic [70:0] row_data;

        assign row_write = landing3 && (hit_pop ? (hit_count == 3'(row + 1)) : (hit_count == 3'(row)));
        assign row_enable = row_write || hit_pop;

        cfe_clock_gate row_gate (
            .clk(clk),
            .enable(row_enable),
            .scan_en(scan_en),
            .gated_clk(row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_data <= row_write ? landing_entry : hit_rows[row + 1];
        end

        assign hit_rows[row] = row_data;
    end

    assign {hit_neighbours, hit_step, hit_channel, hit_coarse, hit_fine, hit_energy, hit_flags} = hit_rows[0];

    // a copy of row 0's step loads the ages of a refreshed slot and tower, which keeps their
    // load off the step that starts every evaluation
    logic       head_write;
    logic [1:0] refresh_step;

    assign head_write = landing3 && (hit_pop ? (hit_count == 3'd1) : (hit_count == 3'd0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refresh_step <= 2'd3;
        end else if (head_write) begin
            refresh_step <= landing_step;
        end else if (hit_pop) begin
            refresh_step <= hit_rows[1][46:45];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_count <= '0;
        end else begin
            hit_count <= hit_count + 3'(landing3) - 3'(hit_pop);
        end
    end

    // the hit leaves the queue as it is evaluated and waits here until it is applied, so that the
    // next hit can be evaluated in the cycle that applies it
    logic        applied_clk;
    logic [4:0]  applied_channel;
    logic [13:0] applied_coarse;
    logic [4:0]  applied_fine;
    logic [17:0] applied_energy;
    logic [2:0]  applied_flags;
    logic        applied_on_map;

    cfe_clock_gate applied_gate (
        .clk(clk),
        .enable(hit_pop),
        .scan_en(scan_en),
        .gated_clk(applied_clk)
    );

    always_ff @(posedge applied_clk) begin
        applied_channel <= hit_channel;
        applied_coarse <= hit_coarse;
        applied_fine <= hit_fine;
        applied_energy <= hit_energy;
        applied_flags <= hit_flags;
    end

    assign applied_on_map = (applied_channel < 5'(TOWERS));

    // slot and tower state
    logic [SLOTS-1:0]            slot_valid;
    logic [SLOTS-1:0]            slot_closed;
    logic [SLOTS-1:0][1:0]       slot_age;
    cluster_t [SLOTS-1:0]        slot;
    logic [TOWERS-1:0][1:0]      tower_age;
    logic [TOWERS-1:0][4:0]      tower_slot;

    // allocation order, opened_before[i * SLOTS + j] for i < j means slot i was opened first
    logic [SLOTS*SLOTS-1:0] opened_before;

    function automatic logic [SLOTS-1:0] oldest(input logic [SLOTS-1:0] members,
                                                input logic [SLOTS*SLOTS-1:0] order);
        logic [SLOTS-1:0] result;
        for (int i = 0; i < SLOTS; i++) begin
            result[i] = members[i];
            for (int j = 0; j < SLOTS; j++) begin
                if (j < i) begin
                    result[i] = result[i] && (!members[j] || !order[j*SLOTS+i]);
                end else if (j > i) begin
                    result[i] = result[i] && (!members[j] || order[i*SLOTS+j]);
                end
            end
        end
        return result;
    endfunction

    function automatic logic [SLOTS-1:0] newest(input logic [SLOTS-1:0] members,
                                                input logic [SLOTS*SLOTS-1:0] order);
        logic [SLOTS-1:0] result;
        for (int i = 0; i < SLOTS; i++) begin
            result[i] = members[i];
            for (int j = 0; j < SLOTS; j++) begin
                if (j < i) begin
                    result[i] = result[i] && (!members[j] || order[j*SLOTS+i]);
                end else if (j > i) begin
                    result[i] = result[i] && (!members[j] || !order[i*SLOTS+j]);
                end
            end
        end
        return result;
    endfunction

    function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] members);
        logic [SLOTS-1:0] result;
        logic             found;
        result = '0;
        found = 1'b0;
        for (int i = 0; i < SLOTS; i++) begin
            if (members[i] && !found) begin
                result[i] = 1'b1;
                found = 1'b1;
            end
        end
        return result;
    endfunction

    function automatic logic [4:0] slot_index(input logic [SLOTS-1:0] one_hot);
        logic [4:0] index;
        index = '0;
        for (int i = 0; i < SLOTS; i++) begin
            if (one_hot[i]) begin
                index = index | 5'(i);
            end
        end
        return index;
    endfunction

    function automatic cluster_t select_slot(input logic [SLOTS-1:0] one_hot,
                                             input cluster_t [SLOTS-1:0] slots);
        cluster_t value;
        value = '0;
        for (int i = 0; i < SLOTS; i++) begin
            if (one_hot[i]) begin
                value = value | slots[i];
            end
        end
        return value;
    endfunction

    // evaluation: age every slot and tower to the hit, close, find the clusters joined
    logic                   evaluating;
    logic                   applying;
    logic                   hit_done;
    logic                   phase_apply;
    logic                   choosing;
    logic [SLOTS-1:0]       joined_found;
    logic [1:0]             step;
    logic [SLOTS-1:0][1:0]  slot_age_stepped;
    logic [TOWERS-1:0][1:0] tower_age_stepped;
    logic [SLOTS-1:0]       closing;
    logic [TOWERS-1:0]      tower_joined;
    logic [SLOTS-1:0]       joined_live;
    logic [SLOTS-1:0]       joined;
    logic [SLOTS-1:0]       join_pending;
    logic [13:0]            slice_end_time;
    logic [1:0]             end_step;
    logic                   ending;

    assign evaluating = (state == HITS) && !choosing && (hit_count != 3'd0) && (!phase_apply || hit_done);
    assign ending = (state == SLICE_END);
    assign slice_end_time = real_time({active_slice + 1'b1, 8'd0});
    // the step to the slice end is registered, since no hit lands during the last evaluation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_step <= 2'd3;
        end else begin
            end_step <= landing_reference_valid ? near_distance(landing_reference, slice_end_time) : 2'd3;
        end
    end

    assign step = ending ? end_step : hit_step;

    for (genvar s = 0; s < SLOTS; s++) begin : slot_step
        assign slot_age_stepped[s] = add_age(slot_age[s], step);
        assign closing[s] = slot_valid[s] && !slot_closed[s] && (slot_age_stepped[s] == 2'd3);
    end

    for (genvar y = 0; y < TOWERS; y++) begin : tower_step
        assign tower_age_stepped[y] = add_age(tower_age[y], step);
    end

    assign tower_joined = hit_neighbours;

    always_comb begin
        joined_live = '0;
        for (int y = 0; y < TOWERS; y++) begin
            for (int s = 0; s < SLOTS; s++) begin
                if (tower_joined[y] && (tower_age_stepped[y] != 2'd3) && (tower_slot[y] == 5'(s))) begin
                    joined_live[s] = 1'b1;
                end
            end
        end
    end

    // application: merge joined clusters into the one opened first, then add the hit
    // each step selects its slots in one cycle, which also updates the slot and tower state,
    // forms the new value in the next and writes it in the one after. the next hit is evaluated
    // meanwhile, and a step reads a value still on its way from the update or the store register
    logic [SLOTS-1:0] write_members;
    logic [SLOTS-1:0] write_oldest;
    logic [SLOTS-1:0] force_oldest;
    logic [SLOTS-1:0] write_select;
    logic             writing;
    logic [SLOTS-1:0] target;
    logic             target_any;
    logic [SLOTS-1:0] other;
    logic [SLOTS-1:0] next_other;
    logic             other_any;
    logic             merging;
    logic             adding;
    logic             opening;
    logic             forcing;
    logic [SLOTS-1:0] free_slot;
    logic [4:0]       target_index;
    logic [4:0]       other_index;
    logic [4:0]       update_index;
    cluster_t         target_value;
    /* verilator lint_off UNUSEDSIGNAL */
    cluster_t         other_value;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [SLOTS-1:0] select_enable;
    logic             update_valid;
    logic             store_valid;

    assign applying = (state == HITS) && phase_apply;
    // target and the next cluster to merge into it are chosen a cycle ahead; the newest joined
    // cluster is merged first
    assign next_other = newest(join_pending & ~other, opened_before) & ~target;
    // the free slot is chosen a cycle ahead, with a write-out in that cycle taken into account.
    // no other slot is freed or taken in the cycle before an application. both choices are formed
    // and the late write-out decision selects one
    // whether any slot is free is registered with the choice, so the pop decision starts from flops
    logic             free_any;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_slot <= '0;
            free_any <= 1'b0;
        end else begin
            free_slot <= writing ? lowest(~slot_valid | write_select) : lowest(~slot_valid);
            free_any <= writing ? ((~slot_valid | write_select) != '0) : (~slot_valid != '0);
        end
    end
    assign target_index = slot_index(target);
    assign other_index = slot_index(other);
    assign target_value = select_slot(target, slot);
    assign other_value = select_slot(merging ? other : write_select, slot);

    assign merging = applying && other_any;
    // target_any is registered with the target, which stays among the joined clusters until the
    // hit is popped, so no joined cluster is pending exactly when there is no target
    assign adding = applying && !other_any && target_any;
    assign opening = applying && !target_any && free_any;
    assign forcing = applying && !target_any && !free_any
                  && ((force_oldest & ~slot_closed) != '0);
    assign hit_done = adding || opening;
    assign hit_pop = evaluating;
    assign update_index = opening ? slot_index(free_slot) : target_index;
    assign select_enable = (merging || adding) ? target : (opening ? free_slot : '0);

    // a hit evaluated in the cycle that applies the one before it does not yet see that hit's
    // tower and slot in the state, so the slot is joined here when the two hits touch, and its
    // stale age does not close it
    logic [SLOTS-1:0] refreshed;
    logic             touches_applied;

    assign refreshed = hit_done ? select_enable : '0;
    assign touches_applied = applied_on_map && hit_neighbours[applied_channel] && (refresh_step != 2'd3);
    assign joined = (joined_live & ((slot_valid & ~slot_closed & ~closing) | refreshed))
                  | (refreshed & {SLOTS{touches_applied}});

    // selected values
    logic [SLOTS-1:0] update_slots;
    logic             update_merge;
    logic             update_add;
    cluster_t         update_value;
    logic [SLOTS-1:0] store_slots;
    cluster_t         store_value;
    logic             store_target;
    logic             store_other;
    cluster_t         kept_value;
    /* verilator lint_off UNUSEDSIGNAL */
    cluster_t         joined_value;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]       added_step;
    logic [4:0]       added_channel;
    logic [13:0]      added_coarse;
    logic [4:0]       added_fine;
    logic [17:0]      added_energy_in;
    logic [2:0]       added_flags;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_slots <= '0;
            update_merge <= 1'b0;
            update_add <= 1'b0;
        end else begin
            update_valid <= merging || adding || opening;
            update_slots <= select_enable;
            update_merge <= merging;
            update_add <= adding;
        end
    end

    logic kept_clk;
    logic joined_clk;
    logic added_clk;

    cfe_clock_gate kept_gate (
        .clk(clk),
        .enable(merging || adding),
        .scan_en(scan_en),
        .gated_clk(kept_clk)
    );

    cfe_clock_gate joined_gate (
        .clk(clk),
        .enable(merging),
        .scan_en(scan_en),
        .gated_clk(joined_clk)
    );

    cfe_clock_gate added_gate (
        .clk(clk),
        .enable(hit_done),
        .scan_en(scan_en),
        .gated_clk(added_clk)
    );

    always_ff @(posedge kept_clk) begin
        if (update_merge) begin
            kept_value <= update_value;
        end else if (store_target) begin
            kept_value <= store_value;
        end else begin
            kept_value <= target_value;
        end
    end

    always_ff @(posedge joined_clk) begin
        joined_value <= store_other ? store_value : other_value;
    end

    always_ff @(posedge added_clk) begin
        added_step <= slot_age[target_index];
        added_channel <= applied_channel;
        added_coarse <= applied_coarse;
        added_fine <= applied_fine;
        added_energy_in <= applied_energy;
        added_flags <= applied_flags;
    end

    // merged and updated values
    logic [5:0]  merged_hits;
    logic [24:0] merged_energy;
    logic        other_seed;
    logic [5:0]  added_hits;
    logic [24:0] added_energy;
    logic [8:0]  added_span;
    logic        hit_seed;

    assign merged_hits = {1'b0, kept_value.hits} + {1'b0, joined_value.hits};
    assign merged_energy = {1'b0, kept_value.energy} + {1'b0, joined_value.energy};
    assign other_seed = (joined_value.seed_energy > kept_value.seed_energy)
                     || ((joined_value.seed_energy == kept_value.seed_energy)
                         && earlier({joined_value.seed_coarse, joined_value.seed_fine, joined_value.seed_channel},
                                    {kept_value.seed_coarse, kept_value.seed_fine, kept_value.seed_channel}));

    assign added_hits = {1'b0, kept_value.hits} + 6'd1;
    assign added_energy = {1'b0, kept_value.energy} + 25'(added_energy_in);
    assign added_span = {1'b0, kept_value.span} + 9'(added_step);
    assign hit_seed = (added_energy_in > kept_value.seed_energy);

    always_comb begin
        update_value = kept_value;
        if (update_merge) begin
            update_value.hits = merged_hits[5] ? 5'd31 : merged_hits[4:0];
            update_value.energy = merged_energy[24] ? 24'hFF_FFFF : merged_energy[23:0];
            update_value.flags = kept_value.flags | joined_value.flags;
            if (other_seed) begin
                update_value.seed_channel = joined_value.seed_channel;
                update_value.seed_coarse = joined_value.seed_coarse;
                update_value.seed_fine = joined_value.seed_fine;
                update_value.seed_energy = joined_value.seed_energy;
            end
        end else if (update_add) begin
            update_value.hits = added_hits[5] ? 5'd31 : added_hits[4:0];
            update_value.energy = added_energy[24] ? 24'hFF_FFFF : added_energy[23:0];
            update_value.flags = kept_value.flags | added_flags;
            update_value.span = added_span[8] ? 8'hFF : added_span[7:0];
            if (hit_seed) begin
                update_value.seed_channel = added_channel;
                update_value.seed_coarse = added_coarse;
                update_value.seed_fine = added_fine;
                update_value.seed_energy = added_energy_in;
            end
        end else begin
            update_value.seed_channel = added_channel;
            update_value.seed_coarse = added_coarse;
            update_value.seed_fine = added_fine;
            update_value.seed_energy = added_energy_in;
            update_value.first_coarse = added_coarse;
            update_value.first_fine = added_fine;
            update_value.hits = 5'd1;
            update_value.flags = added_flags;
            update_value.energy = 24'(added_energy_in);
            update_value.span = '0;
        end
    end

    // store register
    // the new value is registered once more before it fans out to the slots
    assign store_target = store_valid && ((store_slots & target) != '0);
    assign store_other = store_valid && ((store_slots & other) != '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_valid <= 1'b0;
            store_slots <= '0;
            store_value <= '0;
        end else begin
            store_valid <= update_valid;
            if (update_valid) begin
                store_slots <= update_slots;
                store_value <= update_value;
            end
        end
    end

    // write-out of closed clusters in the order they were opened; during a slice the oldest
    // cluster must be closed before any is written, at the end of a slice every closed one goes

    // the write-out shares its slot multiplexer with the merge, so it waits while clusters merge.
    // its choice is registered and made again after each write, so during a slice a cluster
    // leaves every other cycle at most. at the end of a slice the choice leaves out the cluster
    // being written, so one leaves every cycle
    assign write_members = (state == FLUSH) ? (slot_valid & slot_closed & ~write_select) : slot_valid;
    assign write_oldest = oldest(write_members, opened_before);

    // the cluster that a full map forces closed is chosen a cycle ahead like the free slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            force_oldest <= '0;
        end else begin
            force_oldest <= writing ? oldest(slot_valid & ~write_select, opened_before)
                                    : oldest(slot_valid, opened_before);
        end
    end
    // a frame holds at most 256 clusters, the size of the cluster buffer. the closed clusters
    // beyond that keep their slots and are written first into the next frame
    assign writing = ((state == HITS) || (state == FLUSH)) && (write_select != '0) && !merging
                  && !ring_full && !(ring_almost_full && cluster_valid) && !frame_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select <= '0;
        end else if (state == FLUSH) begin
            if (writing || (write_select == '0)) begin
                write_select <= write_oldest;
            end
        end else if (writing || (state != HITS)) begin
            write_select <= '0;
        end else begin
            // a slot that closes as its last hit is applied is not chosen until the stored value
            // has reached it
            write_select <= write_oldest & slot_closed & ~update_slots;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cluster_valid <= 1'b0;
            cluster_data <= '0;
        end else begin
            cluster_valid <= writing;
            if (writing) begin
                cluster_data <= cluster_words(other_value);
            end
        end
    end

    // slot contents, gated per slot
    for (genvar s = 0; s < SLOTS; s++) begin : slot_storage
        logic     slot_clk;
        logic     slot_enable;
        cluster_t slot_data;

        assign slot_enable = store_valid && store_slots[s];

        cfe_clock_gate slot_gate (
            .clk(clk),
            .enable(slot_enable),
            .scan_en(scan_en),
            .gated_clk(slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_data <= store_value;
        end

        assign slot[s] = slot_data;
    end

    // slot state
    logic starting;
    logic discontinuity;

    assign starting = (state == START);
    assign discontinuity = !previous_valid || (active_slice != previous_slice + 1'b1);

    for (genvar s = 0; s < SLOTS; s++) begin : slot_state
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_valid[s] <= 1'b0;
                slot_closed[s] <= 1'b0;
                slot_age[s] <= 2'd3;
            end else begin
                if (starting && discontinuity) begin
                    slot_age[s] <= 2'd3;
                    slot_closed[s] <= slot_closed[s] || slot_valid[s];
                end else if (evaluating && refreshed[s]) begin
                    slot_valid[s] <= 1'b1;
                    slot_closed[s] <= (refresh_step == 2'd3);
                    slot_age[s] <= refresh_step;
                end else if (evaluating || ending) begin
                    slot_age[s] <= slot_age_stepped[s];
                    if (closing[s]) begin
                        slot_closed[s] <= 1'b1;
                    end
                end else if (forcing && force_oldest[s]) begin
                    slot_closed[s] <= 1'b1;
                end else if (merging && other[s]) begin
                    slot_valid[s] <= 1'b0;
                end else if (refreshed[s]) begin
                    slot_valid[s] <= 1'b1;
                    slot_closed[s] <= 1'b0;
                    slot_age[s] <= 2'd0;
                end

                if (writing && write_select[s]) begin
                    slot_valid[s] <= 1'b0;
                    slot_closed[s] <= 1'b0;
                end
            end
        end
    end

    // allocation order
    for (genvar i = 0; i < SLOTS; i++) begin : order_row
        for (genvar j = 0; j < SLOTS; j++) begin : order_column
            if (i < j) begin : pair
                always_ff @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        opened_before[i*SLOTS+j] <= 1'b0;
                    end else if (opening && free_slot[j]) begin
                        opened_before[i*SLOTS+j] <= 1'b1;
                    end else if (opening && free_slot[i]) begin
                        opened_before[i*SLOTS+j] <= 1'b0;
                    end
                end
            end else begin : unused
                assign opened_before[i*SLOTS+j] = 1'b0;
            end
        end
    end

    // tower state
    logic [4:0]        forced_index;
    logic [TOWERS-1:0] added_tower;

    assign forced_index = slot_index(force_oldest);

    for (genvar y = 0; y < TOWERS; y++) begin : tower_added
        assign added_tower[y] = hit_done && applied_on_map && (applied_channel == 5'(y));
    end

    for (genvar y = 0; y < TOWERS; y++) begin : tower_state
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                tower_age[y] <= 2'd3;
                tower_slot[y] <= '0;
            end else if (starting && discontinuity) begin
                tower_age[y] <= 2'd3;
            end else if (evaluating && added_tower[y]) begin
                tower_age[y] <= refresh_step;
                tower_slot[y] <= update_index;
            end else if (evaluating || ending) begin
                tower_age[y] <= tower_age_stepped[y];
            end else if (forcing && (tower_slot[y] == forced_index)) begin
                tower_age[y] <= 2'd3;
            end else if (merging && (tower_slot[y] == other_index)) begin
                tower_slot[y] <= target_index;
            end else if (added_tower[y]) begin
                tower_age[y] <= 2'd0;
                tower_slot[y] <= update_index;
            end
        end
    end

    // hit sequencing
    // the newest joined cluster is registered unmasked and the target taken out of it afterwards,
    // which keeps the mask off the evaluation path
    logic [SLOTS-1:0] other_newest;

    assign other = other_newest & ~target;

    // a cluster is left to merge while two or more joined clusters remain, the target among them,
    // and this is registered with them so that the merge decision starts from a flop
    // pairs within each group of four, then pairs of groups, so that no chain runs through the slots
    function automatic logic several(input logic [SLOTS-1:0] members);
        logic [SLOTS/4-1:0] group_any;
        logic               result;
        result = 1'b0;
        for (int g = 0; g < SLOTS / 4; g++) begin
            group_any[g] = |members[4*g +: 4];
            for (int i = 0; i < 4; i++) begin
                for (int j = i + 1; j < 4; j++) begin
                    result = result || (members[4*g+i] && members[4*g+j]);
                end
            end
        end
        for (int g = 0; g < SLOTS / 4; g++) begin
            for (int h = g + 1; h < SLOTS / 4; h++) begin
                result = result || (group_any[g] && group_any[h]);
            end
        end
        return result;
    endfunction

    // the clusters joined by a hit are registered as it is evaluated, and the target and the
    // merge order are chosen from them in the next cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            choosing <= 1'b0;
            joined_found <= '0;
        end else begin
            choosing <= evaluating;
            if (evaluating) begin
                joined_found <= joined;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            other_any <= 1'b0;
        end else if (choosing) begin
            other_any <= several(joined_found);
        end else if (merging) begin
            other_any <= several(join_pending & ~other);
        end else if (hit_done) begin
            other_any <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_apply <= 1'b0;
            join_pending <= '0;
            target <= '0;
            target_any <= 1'b0;
            other_newest <= '0;
        end else if (choosing) begin
            phase_apply <= 1'b1;
            join_pending <= joined_found;
            target <= oldest(joined_found, opened_before);
            target_any <= (joined_found != '0);
            other_newest <= newest(joined_found, opened_before);
        end else if (merging) begin
            join_pending <= join_pending & ~other;
            other_newest <= next_other;
        end else if (hit_done) begin
            phase_apply <= 1'b0;
            join_pending <= '0;
            target <= '0;
            target_any <= 1'b0;
            other_newest <= '0;
        end
    end

    // the registered flags stand for the vectors they summarize
    always @(posedge clk) begin
        if (rst_n) begin
            target_flag: assert (target_any == (target != '0));
            pending_flag: assert (target_any == (join_pending != '0));
            free_flag: assert (free_any == (free_slot != '0));
            step_copy: assert ((hit_count == 3'd0) || (refresh_step == hit_step));
        end
    end

    // slice sequencing
    // the merge hands over slice 0 of the next orbit after slice 13, so the empty slices 14 and 15
    // follow slice 13 here, read nothing and return no buffer
    logic flush_done;
    logic orbit_tail;

    assign orbit_tail = (active_slice[3:0] == 4'd13) || (active_slice[3:0] == 4'd14);

    assign flush_done = ((slot_valid & slot_closed) == '0) && !cluster_valid && (write_select == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            active_buffer <= 1'b0;
            hits_total <= '0;
            consumed <= '0;
            active_slice <= '0;
            active_drops <= '0;
            previous_slice <= '0;
            previous_valid <= 1'b0;
            landing_reference <= '0;
            landing_reference_valid <= 1'b0;
            cluster_count <= '0;
            frame_full <= 1'b0;
            filling <= 1'b0;
            slice_done <= 1'b0;
            frame_valid <= 1'b0;
            frame_slice <= '0;
            frame_clusters <= '0;
            frame_hits <= '0;
            frame_drops <= '0;
        end else begin
            slice_done <= 1'b0;
            frame_valid <= 1'b0;

            if (hit_done) begin
                consumed <= consumed + 1'b1;
            end
            if (landing3) begin
                landing_reference <= landed_time;
                landing_reference_valid <= 1'b1;
            end
            if (writing) begin
                cluster_count <= cluster_count + 1'b1;
            end
            if (writing && (cluster_count == 9'd255)) begin
                frame_full <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (slice_valid && !slice_done) begin
                        state <= START;
                        filling <= 1'b0;
                        active_buffer <= slice_buffer;
                        hits_total <= slice_hits;
                        active_slice <= slice_number;
                        active_drops <= slice_drops;
                    end
                end
                START: begin
                    state <= HITS;
                    consumed <= '0;
                    cluster_count <= '0;
                    // the empty slices 14 and 15 write no cluster, so a cluster left over from the
                    // frame of slice 13 waits for the frame of the next slice that holds hits
                    frame_full <= filling;
                    previous_slice <= active_slice;
                    previous_valid <= 1'b1;
                    if (discontinuity) begin
                        landing_reference_valid <= 1'b0;
                    end
                end
                HITS: begin
                    if ((consumed == hits_total) && !phase_apply && !choosing) begin
                        state <= SLICE_END;
                    end
                end
                SLICE_END: begin
                    state <= FLUSH;
                    slice_done <= !filling;
                    landing_reference <= slice_end_time;
                    landing_reference_valid <= 1'b1;
                end
                FLUSH: begin
                    if ((flush_done || frame_full) && !writing) begin
                        state <= FRAME;
                    end
                end
                default: begin
                    if (frame_ready) begin
                        if (orbit_tail) begin
                            state <= START;
                        end else begin
                            state <= IDLE;
                        end
                        frame_valid <= 1'b1;
                        frame_slice <= active_slice;
                        frame_clusters <= cluster_count;
                        frame_hits <= hits_total;
                        frame_drops <= active_drops;
                        if (orbit_tail) begin
                            filling <= 1'b1;
                            active_slice <= active_slice + 1'b1;
                            hits_total <= '0;
                            active_drops <= '0;
                        end
                    end
                end
            endcase
        end
    end

endmodule
