module cfe_group_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        flush,

    input  logic        issue_valid,
    input  logic [1:0]  issue_slot,
    input  logic        issue_first,
    input  logic        issue_raw_full,
    input  logic        issue_filtered_full,
    input  logic        issue_cfd_full,
    input  logic        issue_eligible,
    input  logic [14:0] issue_sample,
    input  logic        issue_gain,
    input  logic        issue_parity_error,
    input  logic        issue_saturated,

    output logic [15:0] raw_write_data,
    input  logic [15:0] raw_read_data,
    output logic [15:0] filtered_write_data,
    input  logic [15:0] filtered_read_data,

    input  logic [7:0]  decon_coef,
    input  logic [5:0]  avg_window,
    input  logic [2:0]  cfd_delay,
    input  logic [2:0]  cfd_fraction,
    input  logic [15:0] threshold,
    input  logic [2:0]  energy_shift,
    input  logic [2:0]  channel_enable,
    input  logic [13:0] state_time,

    output logic        hit_valid,
    output logic [1:0]  hit_slot,
    output logic [13:0] hit_coarse,
    output logic [4:0]  hit_fine,
    output logic [17:0] hit_energy,
    output logic [4:0]  hit_flags
);

    // local clear
    logic clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear <= 1'b0;
        end else begin
            clear <= flush;
        end
    end

    // control pipeline, stages 1 to 8 after issue
    logic [8:1]       valid;
    logic [8:1][1:0]  slot;
    logic [8:1]       first;
    logic [8:1]       gain;
    logic [8:1]       parity_error;
    logic [8:1]       saturated;
    logic [8:1]       eligible;
    logic [2:1]       raw_full;
    logic [4:1]       filtered_full;
    logic [6:1]       cfd_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            slot <= '0;
            first <= '0;
            gain <= '0;
            parity_error <= '0;
            saturated <= '0;
            eligible <= '0;
            raw_full <= '0;
            filtered_full <= '0;
            cfd_full <= '0;
        end else begin
            valid <= {valid[7:1], issue_valid} & {8{!clear}};
            slot <= {slot[7:1], issue_slot};
            first <= {first[7:1], issue_first};
            gain <= {gain[7:1], issue_gain};
            parity_error <= {parity_error[7:1], issue_parity_error};
            saturated <= {saturated[7:1], issue_saturated};
            eligible <= {eligible[7:1], issue_eligible};
            raw_full <= {raw_full[1], issue_raw_full};
            filtered_full <= {filtered_full[3:1], issue_filtered_full};
            cfd_full <= {cfd_full[5:1], issue_cfd_full};
        end
    end

    // raw sample
    logic signed [14:0] sample1;
    logic signed [14:0] sample2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample1 <= '0;
            sample2 <= '0;
        end else begin
            sample1 <= issue_sample;
            sample2 <= sample1;
        end
    end

    assign raw_write_data = {sample1[14], sample1};

    // deconvolution running sum
    // the sum of a channel circulates in a three-register ring and is updated as it passes
    // from the last register to the first, so the loop closes once per rotation
    logic signed [20:0] sum_ring [3];
    logic signed [15:0] delta3;
    logic signed [15:0] old_sample;
    logic signed [20:0] sum_base;

    assign old_sample = raw_full[2] ? $signed(raw_read_data) : 16'sd0;
    assign sum_base = first[3] ? 21'sd0 : sum_ring[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delta3 <= '0;
            sum_ring[0] <= '0;
            sum_ring[1] <= '0;
            sum_ring[2] <= '0;
        end else begin
            delta3 <= 16'(sample2) - old_sample;
            sum_ring[1] <= sum_ring[0];
            sum_ring[2] <= sum_ring[1];
            if (valid[3]) begin
                sum_ring[0] <= sum_base + 21'(delta3);
            end else begin
                sum_ring[0] <= sum_ring[2];
            end
        end
    end

    // coefficient product
    // the stored sum is S[n-1] for the channel at stage 1; two nibble products, then one add
    logic signed [20:0] product_operand;
    logic signed [25:0] product_low;
    logic signed [25:0] product_high;
    logic signed [28:0] product;
    logic signed [20:0] product_scaled;

    assign product_operand = first[1] ? 21'sd0 : sum_ring[0];
    assign product = 29'(product_low) + (29'(product_high) <<< 4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_low <= '0;
            product_high <= '0;
            product_scaled <= '0;
        end else begin
            product_low <= 26'(product_operand) * $signed({1'b0, decon_coef[3:0]});
            product_high <= 26'(product_operand) * $signed({1'b0, decon_coef[7:4]});
            product_scaled <= product[28:8];
        end
    end

    // deconvolved value
    logic signed [21:0] deconvolved_sum;
    logic signed [15:0] deconvolved;

    assign deconvolved_sum = 22'(delta3) + 22'(product_scaled);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deconvolved <= '0;
        end else if (deconvolved_sum > 22'sd32767) begin
            deconvolved <= 16'sh7fff;
        end else if (deconvolved_sum < -22'sd32768) begin
            deconvolved <= 16'sh8000;
        end else begin
            deconvolved <= deconvolved_sum[15:0];
        end
    end

    assign filtered_write_data = deconvolved;

    // moving average running sum
    logic signed [21:0] average_ring [3];
    logic signed [16:0] delta5;
    logic signed [15:0] old_deconvolved;
    logic signed [21:0] average_base;

    assign old_deconvolved = filtered_full[4] ? $signed(filtered_read_data) : 16'sd0;
    assign average_base = first[5] ? 22'sd0 : average_ring[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delta5 <= '0;
            average_ring[0] <= '0;
            average_ring[1] <= '0;
            average_ring[2] <= '0;
        end else begin
            delta5 <= 17'(deconvolved) - 17'(old_deconvolved);
            average_ring[1] <= average_ring[0];
            average_ring[2] <= average_ring[1];
            if (valid[5]) begin
                average_ring[0] <= average_base + 22'(delta5);
            end else begin
                average_ring[0] <= average_ring[2];
            end
        end
    end

    // cfd history
    // one shift register holds the last eight values of all three channels interleaved,
    // so y[n-D] of the channel in the slot sits at position 3D-1
    logic signed [21:0] average;
    logic signed [21:0] history [24];
    logic               history_clk;

    assign average = average_ring[0];

    cfe_clock_gate history_gate (
        .clk(clk),
        .enable(valid[6]),
        .scan_en(scan_en),
        .gated_clk(history_clk)
    );

    always_ff @(posedge history_clk) begin
        history[0] <= average;
        for (int position = 1; position < 24; position++) begin
            history[position] <= history[position-1];
        end
    end

    // cfd
    logic signed [24:0] fraction7;
    logic signed [21:0] delayed7;
    logic signed [21:0] average7;
    logic signed [21:0] average8;
    logic               above7;
    logic               below7;
    logic               above8;
    logic               below8;
    logic signed [22:0] cfd8;
    logic               cfd8_low;
    logic signed [22:0] cfd7;
    logic signed [21:0] tap;
    logic signed [21:0] taps [8];
    logic signed [24:0] fraction_terms [3];

    for (genvar delay = 0; delay < 8; delay++) begin : tap_position
        assign taps[delay] = history[3*delay + 2];
    end

    assign tap = taps[cfd_delay];
    assign cfd7 = 23'(fraction7 >>> 3) - 23'(delayed7);
    assign fraction_terms[0] = cfd_fraction[0] ? 25'(average) : 25'sd0;
    assign fraction_terms[1] = cfd_fraction[1] ? (25'(average) <<< 1) : 25'sd0;
    assign fraction_terms[2] = cfd_fraction[2] ? (25'(average) <<< 2) : 25'sd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fraction7 <= '0;
            delayed7 <= '0;
            average7 <= '0;
            average8 <= '0;
            above7 <= 1'b0;
            below7 <= 1'b0;
            above8 <= 1'b0;
            below8 <= 1'b0;
            cfd8 <= '0;
            cfd8_low <= 1'b0;
        end else begin
            fraction7 <= fraction_terms[0] + fraction_terms[1] + fraction_terms[2];
            delayed7 <= cfd_full[6] ? tap : 22'sd0;
            average7 <= average;
            above7 <= average > $signed({6'd0, threshold});
            below7 <= average < $signed({6'd0, threshold});
            average8 <= average7;
            above8 <= above7;
            below8 <= below7;
            cfd8 <= cfd7;
            cfd8_low <= cfd7[22] || cfd7 == '0;
        end
    end

    // channel state ring
    typedef struct packed {
        logic signed [22:0] cfd_previous;
        logic               cfd_positive;
        logic               armed;
        logic               waiting_low;
        logic               hit_seen;
        logic               open;
        logic [5:0]         remaining;
        logic signed [21:0] peak;
        logic [13:0]        coarse;
        logic               pileup;
        logic               parity_error;
        logic               gain;
        logic               saturated;
        logic               hit_start;
    } channel_state_t;

    localparam channel_state_t CLEARED = '0;

    channel_state_t state_ring [3];
    channel_state_t base;
    channel_state_t updated;
    logic [5:0]     window_length;
    logic           crossing;
    logic           new_hit;
    logic           arming;
    logic           release_now;

    // the state of a channel whose history clears is cleared as it enters stage 8
    assign base = state_ring[2];
    assign crossing = eligible[8] && base.armed && base.cfd_positive && cfd8_low;
    assign new_hit = crossing && !base.open && channel_enable[slot[8]];
    assign arming = !base.armed && !base.waiting_low && above8;

    always_comb begin
        updated = base;
        updated.cfd_previous = cfd8;
        updated.cfd_positive = !cfd8_low;
        release_now = 1'b0;

        if (crossing) begin
            updated.armed = 1'b0;
        end else if (arming) begin
            updated.armed = 1'b1;
        end
        if (below8) begin
            updated.waiting_low = 1'b0;
        end else if (crossing) begin
            updated.waiting_low = 1'b1;
        end

        if (base.open) begin
            updated.remaining = base.remaining - 6'd1;
            updated.open = base.remaining != 6'd1;
            release_now = base.remaining == 6'd1;
            if (average8 > base.peak) begin
                updated.peak = average8;
            end
            updated.pileup = base.pileup || crossing;
            updated.parity_error = base.parity_error || parity_error[8];
            updated.saturated = base.saturated || saturated[8];
        end else if (new_hit) begin
            updated.remaining = window_length;
            updated.open = window_length != 6'd0;
            release_now = window_length == 6'd0;
            updated.peak = average8;
            updated.coarse = state_time;
            updated.pileup = 1'b0;
            updated.parity_error = parity_error[8];
            updated.saturated = saturated[8];
            updated.gain = gain[8];
            updated.hit_start = !base.hit_seen;
            updated.hit_seen = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_length <= 6'd7;
            state_ring[0] <= CLEARED;
            state_ring[1] <= CLEARED;
            state_ring[2] <= CLEARED;
        end else begin
            if (valid[8] && first[8]) begin
                window_length <= avg_window;
            end
            state_ring[1] <= state_ring[0];
            if (valid[7] && first[7]) begin
                state_ring[2] <= CLEARED;
            end else begin
                state_ring[2] <= state_ring[1];
            end
            if (valid[8]) begin
                state_ring[0] <= updated;
            end else begin
                state_ring[0] <= state_ring[2];
            end
        end
    end

    // fine time divider
    // restoring division of 32 c[n-1] by c[n-1] - c[n], one quotient bit per stage;
    // c[n] = 0 gives the largest code, 31
    logic        divide_valid [6];
    logic [1:0]  divide_slot [6];
    logic [23:0] remainder [5];
    logic [23:0] divisor [5];
    logic [4:0]  quotient [6];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_valid[0] <= 1'b0;
            divide_slot[0] <= '0;
            remainder[0] <= '0;
            divisor[0] <= '0;
        end else begin
            divide_valid[0] <= valid[8] && new_hit && !clear;
            divide_slot[0] <= slot[8];
            remainder[0] <= 24'(base.cfd_previous);
            divisor[0] <= 24'(base.cfd_previous) - 24'(cfd8);
        end
    end

    assign quotient[0] = '0;

    for (genvar step = 1; step < 6; step++) begin : divide_step
        logic [24:0] doubled;
        logic [24:0] reduced;
        logic        fits;
        logic        step_valid;
        logic [1:0]  step_slot;
        logic [4:0]  step_quotient;

        assign doubled = {remainder[step-1], 1'b0};
        assign reduced = doubled - {1'b0, divisor[step-1]};
        assign fits = !reduced[24];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                step_valid <= 1'b0;
                step_slot <= '0;
                step_quotient <= '0;
            end else begin
                step_valid <= divide_valid[step-1] && !clear;
                step_slot <= divide_slot[step-1];
                step_quotient <= {quotient[step-1][3:0], fits};
            end
        end

        assign divide_valid[step] = step_valid;
        assign divide_slot[step] = step_slot;
        assign quotient[step] = step_quotient;

        if (step < 5) begin : carry
            logic [23:0] step_remainder;
            logic [23:0] step_divisor;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    step_remainder <= '0;
                    step_divisor <= '0;
                end else begin
                    step_divisor <= divisor[step-1];
                    if (fits) begin
                        step_remainder <= reduced[23:0];
                    end else begin
                        step_remainder <= doubled[23:0];
                    end
                end
            end

            assign remainder[step] = step_remainder;
            assign divisor[step] = step_divisor;
        end
    end

    logic [2:0][4:0] fine;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fine <= '0;
        end else if (divide_valid[5]) begin
            fine[divide_slot[5]] <= quotient[5];
        end
    end

    // release pipeline
    // a released hit waits here until the divider has written its fine time
    logic               release_valid;
    logic [1:0]         release_slot;
    logic [13:0]        release_coarse;
    logic signed [21:0] release_peak;
    logic [4:0]         release_flags;
    logic signed [21:0] shifted_peak;
    logic [17:0]        energy;

    assign shifted_peak = release_peak >>> energy_shift;
    assign energy = shifted_peak[21] ? 18'd0 : (|shifted_peak[20:18]) ? 18'h3ffff : shifted_peak[17:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
            release_slot <= '0;
            release_coarse <= '0;
            release_peak <= '0;
            release_flags <= '0;
        end else begin
            release_valid <= valid[8] && release_now && !clear;
            release_slot <= slot[8];
            release_coarse <= updated.coarse;
            release_peak <= updated.peak;
            release_flags <= {updated.pileup, updated.parity_error, updated.gain, updated.saturated, updated.hit_start};
        end
    end

    logic [5:0]        delay_valid;
    logic [5:0][1:0]   delay_slot;
    logic [5:0][13:0]  delay_coarse;
    logic [5:0][17:0]  delay_energy;
    logic [5:0][4:0]   delay_flags;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= '0;
            delay_slot <= '0;
            delay_coarse <= '0;
            delay_energy <= '0;
            delay_flags <= '0;
        end else begin
            delay_valid <= {delay_valid[4:0], release_valid} & {6{!clear}};
            delay_slot <= {delay_slot[4:0], release_slot};
            delay_coarse <= {delay_coarse[4:0], release_coarse};
            delay_energy <= {delay_energy[4:0], energy};
            delay_flags <= {delay_flags[4:0], release_flags};
        end
    end

    assign hit_valid = delay_valid[5];
    assign hit_slot = delay_slot[5];
    assign hit_coarse = delay_coarse[5];
    assign hit_fine = fine[delay_slot[5]];
    assign hit_energy = delay_energy[5];
    assign hit_flags = delay_flags[5];

endmodule
