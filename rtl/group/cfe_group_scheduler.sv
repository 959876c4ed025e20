module cfe_group_scheduler #(
    parameter int LANES = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    flush,

    input  logic [122:0]            read_data,
    input  logic                    read_empty,
    output logic                    read_enable,

    input  logic [5:0]              decon_window,
    input  logic [5:0]              avg_window,
    input  logic [2:0]              cfd_delay,
    input  logic                    window_write,

    output logic                    issue_valid,
    output logic [1:0]              issue_slot,
    output logic                    issue_first,
    output logic                    issue_raw_full,
    output logic                    issue_filtered_full,
    output logic                    issue_cfd_full,
    output logic                    issue_eligible,
    output logic [LANES-1:0][14:0]  issue_sample,
    output logic [LANES-1:0]        issue_gain,
    output logic [LANES-1:0]        issue_parity_error,
    output logic [LANES-1:0]        issue_saturated,
    output logic [5:0]              active_avg_window,

    output logic                    raw_read_enable,
    output logic [7:0]              raw_read_addr,
    output logic                    raw_write_enable,
    output logic [7:0]              raw_write_addr,
    output logic                    filtered_read_enable,
    output logic [7:0]              filtered_read_addr,
    output logic                    filtered_write_enable,
    output logic [7:0]              filtered_write_addr,

    output logic [13:0]             state_time,
    output logic [13:0]             accepted_time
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

    // rotation phase, binary for the slot number and one-hot for the controls
    logic [1:0] phase;
    logic [2:0] phase_hot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            phase_hot <= 3'b001;
        end else begin
            if (phase == 2'd2) begin
                phase <= '0;
            end else begin
                phase <= phase + 2'd1;
            end
            phase_hot <= {phase_hot[1:0], phase_hot[2]};
        end
    end

    // fifo head word
    // the head is registered at phase 2 and the word is popped at phase 1 of the rotation that takes it,
    // so no logic sees the fifo row mux
    logic         word_clk;
    logic [122:0] word;
    logic         word_ready;

    cfe_clock_gate word_gate (
        .clk(clk),
        .enable(phase_hot[2]),
        .scan_en(scan_en),
        .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
        word <= read_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_ready <= 1'b0;
        end else if (phase_hot[2]) begin
            word_ready <= !read_empty && !clear;
        end
    end

    // word fields
    logic [5:0][14:0] word_sample;
    logic [5:0]       word_gain;
    logic [5:0]       word_parity_error;
    logic [5:0]       word_saturated;
    logic [13:0]      word_time;
    logic             word_start;

    assign word_sample = word[89:0];
    assign word_gain = word[95:90];
    assign word_parity_error = word[101:96];
    assign word_saturated = word[107:102];
    assign word_time = word[121:108];
    assign word_start = word[122];

    // word acceptance
    // a word is taken at phase 0 and issued over the rotation; a clear aborts the rotation
    logic rotation_active;
    logic active;
    logic clear_pending;
    logic take_first;

    assign active = phase_hot[0] ? word_ready && !clear : rotation_active && !clear;
    assign read_enable = phase_hot[1] && rotation_active;
    assign take_first = word_start || clear_pending;

    // history position
    // both outcomes of the start marker are prepared, so the marker only selects between them
    logic [5:0] write_index;
    logic [7:0] fill_count;
    logic [5:0] active_decon_window;
    logic [7:0] continue_windows;
    logic       continue_raw_full;
    logic       continue_filtered_full;
    logic       continue_eligible;
    logic       continue_cfd_full;
    logic [5:0] continue_raw_offset;
    logic [5:0] continue_filtered_offset;

    assign continue_windows = {2'b00, active_decon_window} + {2'b00, active_avg_window} + 8'd2;
    assign continue_raw_full = fill_count > {2'b00, active_decon_window};
    assign continue_filtered_full = fill_count > {2'b00, active_avg_window};
    assign continue_eligible = fill_count >= continue_windows;
    assign continue_cfd_full = fill_count > {5'd0, cfd_delay};
    assign continue_raw_offset = write_index - active_decon_window - 6'd1;
    assign continue_filtered_offset = write_index - active_avg_window - 6'd1;

    logic       rotation_first;
    logic       rotation_raw_full;
    logic       rotation_filtered_full;
    logic       rotation_eligible;
    logic [5:0] rotation_index;
    logic [5:0] rotation_raw_offset;
    logic [5:0] rotation_filtered_offset;
    logic [7:0] rotation_count;

    // values of the slot issued now
    logic       first_now;
    logic       raw_full_now;
    logic       filtered_full_now;
    logic       eligible_now;
    logic       cfd_full_now;
    logic [5:0] index_now;
    logic [7:0] count_now;
    logic [5:0] raw_offset_now;
    logic [5:0] filtered_offset_now;

    always_comb begin
        if (!phase_hot[0]) begin
            first_now = rotation_first;
            raw_full_now = rotation_raw_full;
            filtered_full_now = rotation_filtered_full;
            eligible_now = rotation_eligible;
            cfd_full_now = rotation_count > {5'd0, cfd_delay};
            index_now = rotation_index;
            count_now = rotation_count;
            raw_offset_now = rotation_raw_offset;
            filtered_offset_now = rotation_filtered_offset;
        end else if (take_first) begin
            first_now = 1'b1;
            raw_full_now = 1'b0;
            filtered_full_now = 1'b0;
            eligible_now = 1'b0;
            cfd_full_now = 1'b0;
            index_now = '0;
            count_now = '0;
            raw_offset_now = ~decon_window;
            filtered_offset_now = ~avg_window;
        end else begin
            first_now = 1'b0;
            raw_full_now = continue_raw_full;
            filtered_full_now = continue_filtered_full;
            eligible_now = continue_eligible;
            cfd_full_now = continue_cfd_full;
            index_now = write_index;
            count_now = fill_count;
            raw_offset_now = continue_raw_offset;
            filtered_offset_now = continue_filtered_offset;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotation_active <= 1'b0;
            clear_pending <= 1'b1;
            write_index <= '0;
            fill_count <= '0;
            active_decon_window <= 6'd15;
            active_avg_window <= 6'd7;
            rotation_first <= 1'b0;
            rotation_raw_full <= 1'b0;
            rotation_filtered_full <= 1'b0;
            rotation_eligible <= 1'b0;
            rotation_index <= '0;
            rotation_raw_offset <= '0;
            rotation_filtered_offset <= '0;
            rotation_count <= '0;
        end else begin
            if (phase_hot[0]) begin
                rotation_active <= active;
            end

            if (clear || window_write) begin
                clear_pending <= 1'b1;
            end else if (phase_hot[0] && active) begin
                clear_pending <= 1'b0;
            end

            if (phase_hot[0] && active) begin
                if (take_first) begin
                    active_decon_window <= decon_window;
                    active_avg_window <= avg_window;
                end
                rotation_first <= first_now;
                rotation_raw_full <= raw_full_now;
                rotation_filtered_full <= filtered_full_now;
                rotation_eligible <= eligible_now;
                rotation_index <= index_now;
                rotation_raw_offset <= raw_offset_now;
                rotation_filtered_offset <= filtered_offset_now;
                rotation_count <= count_now;
            end

            if (phase_hot[2] && active) begin
                write_index <= rotation_index + 6'd1;
                if (rotation_count[7]) begin
                    fill_count <= rotation_count;
                end else begin
                    fill_count <= rotation_count + 8'd1;
                end
            end
        end
    end

    // issue registers
    logic [5:0] issue_index;
    logic [5:0] issue_filtered_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_slot <= '0;
            issue_first <= 1'b0;
            issue_raw_full <= 1'b0;
            issue_filtered_full <= 1'b0;
            issue_cfd_full <= 1'b0;
            issue_eligible <= 1'b0;
            issue_sample <= '0;
            issue_gain <= '0;
            issue_parity_error <= '0;
            issue_saturated <= '0;
            issue_index <= '0;
            issue_filtered_offset <= '0;
            raw_read_addr <= '0;
        end else begin
            issue_valid <= active;
            issue_slot <= phase;
            issue_first <= first_now;
            issue_raw_full <= raw_full_now;
            issue_filtered_full <= filtered_full_now;
            issue_cfd_full <= cfd_full_now;
            issue_eligible <= eligible_now;
            for (int lane = 0; lane < LANES; lane++) begin
                issue_sample[lane] <= word_sample[3*lane + int'(phase)];
                issue_gain[lane] <= word_gain[3*lane + int'(phase)];
                issue_parity_error[lane] <= word_parity_error[3*lane + int'(phase)];
                issue_saturated[lane] <= word_saturated[3*lane + int'(phase)];
            end
            issue_index <= index_now;
            issue_filtered_offset <= filtered_offset_now;
            raw_read_addr <= {phase, raw_offset_now};
        end
    end

    assign raw_read_enable = issue_valid;

    // delay-line addresses
    // raw write one cycle after its read, filtered read two cycles after the raw read
    // and filtered write two cycles after that, as the lane pipeline needs them
    logic       filtered_read_enable_stage;
    logic [7:0] filtered_read_addr_stage;
    logic [2:0] filtered_write_enable_stage;
    logic [2:0][7:0] filtered_write_addr_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_write_enable <= 1'b0;
            raw_write_addr <= '0;
            filtered_read_enable_stage <= 1'b0;
            filtered_read_addr_stage <= '0;
            filtered_read_enable <= 1'b0;
            filtered_read_addr <= '0;
            filtered_write_enable_stage <= '0;
            filtered_write_addr_stage <= '0;
            filtered_write_enable <= 1'b0;
            filtered_write_addr <= '0;
        end else begin
            raw_write_enable <= issue_valid && !clear;
            raw_write_addr <= {issue_slot, issue_index};
            filtered_read_enable_stage <= issue_valid && !clear;
            filtered_read_addr_stage <= {issue_slot, issue_filtered_offset};
            filtered_read_enable <= filtered_read_enable_stage && !clear;
            filtered_read_addr <= filtered_read_addr_stage;
            filtered_write_enable_stage <= {filtered_write_enable_stage[1:0], issue_valid && !clear};
            filtered_write_addr_stage <= {filtered_write_addr_stage[1:0], {issue_slot, issue_index}};
            filtered_write_enable <= filtered_write_enable_stage[2] && !clear;
            filtered_write_addr <= filtered_write_addr_stage[2];
        end
    end

    // word times
    // the times of the last three rotations shift at phase 2, so the lanes' state stage,
    // three rotations after the take, finds the time of the sample before its own
    logic [13:0]      previous_time;
    logic [2:0][13:0] time_history;
    logic             history_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepted_time <= '0;
        end else if (active && phase_hot[2]) begin
            accepted_time <= word_time;
        end
    end

    assign previous_time = accepted_time;

    cfe_clock_gate history_gate (
        .clk(clk),
        .enable(phase_hot[2]),
        .scan_en(scan_en),
        .gated_clk(history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            time_history <= '0;
        end else begin
            time_history <= {time_history[1:0], previous_time};
        end
    end

    assign state_time = time_history[2];

endmodule
