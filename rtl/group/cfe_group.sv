module cfe_group #(
    parameter int LANES = 2
) (
    input  logic        smp_clk,
    input  logic        smp_rst_n,
    input  logic        smp_run,
    input  logic [13:0] smp_time,
    input  logic        smp_ped_req,
    input  logic [95:0] adc_data,
    output logic        ped_req,

    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        reg_valid,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_data,
    output logic        hit_valid,
    output logic        hit_record,
    output logic [47:0] hit_data,
    output logic [13:0] hit_wm,
    input  logic        hit_ready,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // chains are stitched after synthesis
    assign scan_out = '0;

    // sample side
    logic         pedestal_acknowledge;
    logic [83:0]  pedestal_transfer;
    logic         fifo_write_enable;
    logic [122:0] fifo_write_data;
    logic         fifo_full;

    cfe_group_capture capture (
        .clk(smp_clk),
        .rst_n(smp_rst_n),
        .scan_en(scan_en),
        .run(smp_run),
        .time_count(smp_time),
        .adc_data(adc_data),
        .pedestal_request(smp_ped_req),
        .pedestal_acknowledge(pedestal_acknowledge),
        .pedestal_transfer(pedestal_transfer),
        .write_enable(fifo_write_enable),
        .write_data(fifo_write_data),
        .write_full(fifo_full)
    );

    // sample fifo
    logic [122:0] fifo_read_data;
    logic         fifo_empty;
    logic         fifo_read_enable;

    cfe_async_fifo #(.WIDTH(123), .ADDR_BITS(3)) sample_fifo (
        .write_clk(smp_clk),
        .write_rst_n(smp_rst_n),
        .write_enable(fifo_write_enable),
        .write_data(fifo_write_data),
        .write_full(fifo_full),
        .read_clk(core_clk),
        .read_rst_n(core_rst_n),
        .read_enable(fifo_read_enable),
        .read_data(fifo_read_data),
        .read_empty(fifo_empty),
        .scan_en(scan_en)
    );

    // sample side state seen from the core
    logic sample_up;
    logic flush;
    logic acknowledge_synced;

    cfe_sync #(.WIDTH(1)) sample_reset_sync (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .d(smp_rst_n),
        .q(sample_up)
    );

    cfe_sync #(.WIDTH(1)) acknowledge_sync (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .d(pedestal_acknowledge),
        .q(acknowledge_synced)
    );

    assign flush = !sample_up;

    // each unit registers its clear from its own stage of this chain, so that synthesis keeps one
    // copy per unit and no single flop drives every clear; the output queue is cleared first
    logic [2:0] flush_stage;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            flush_stage <= '1;
        end else begin
            flush_stage <= {flush_stage[1:0], flush};
        end
    end

    // register file
    logic [5:0]  decon_window;
    logic [5:0]  avg_window;
    logic [7:0]  decon_coef;
    logic [2:0]  cfd_delay;
    logic [2:0]  cfd_fraction;
    logic [15:0] threshold;
    logic [2:0]  energy_shift;
    logic [5:0]  channel_enable;
    logic        window_write;

    cfe_group_registers registers (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .reg_valid(reg_valid),
        .reg_addr(reg_addr),
        .reg_data(reg_data),
        .sample_up(sample_up),
        .pedestal_acknowledge(acknowledge_synced),
        .pedestal_request(ped_req),
        .pedestal_transfer(pedestal_transfer),
        .decon_window(decon_window),
        .avg_window(avg_window),
        .decon_coef(decon_coef),
        .cfd_delay(cfd_delay),
        .cfd_fraction(cfd_fraction),
        .threshold(threshold),
        .energy_shift(energy_shift),
        .channel_enable(channel_enable),
        .window_write(window_write)
    );

    // lane scheduler
    logic                   issue_valid;
    logic [1:0]             issue_slot;
    logic                   issue_first;
    logic                   issue_raw_full;
    logic                   issue_filtered_full;
    logic                   issue_cfd_full;
    logic                   issue_eligible;
    logic [LANES-1:0][14:0] issue_sample;
    logic [LANES-1:0]       issue_gain;
    logic [LANES-1:0]       issue_parity_error;
    logic [LANES-1:0]       issue_saturated;
    logic [5:0]             active_avg_window;
    logic                   raw_read_enable;
    logic [7:0]             raw_read_addr;
    logic                   raw_write_enable;
    logic [7:0]             raw_write_addr;
    logic                   filtered_read_enable;
    logic [7:0]             filtered_read_addr;
    logic                   filtered_write_enable;
    logic [7:0]             filtered_write_addr;
    logic [13:0]            state_time;
    logic [13:0]            accepted_time;

    cfe_group_scheduler #(.LANES(LANES)) scheduler (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .flush(flush),
        .read_data(fifo_read_data),
        .read_empty(fifo_empty),
        .read_enable(fifo_read_enable),
        .decon_window(decon_window),
        .avg_window(avg_window),
        .cfd_delay(cfd_delay),
        .window_write(window_write),
        .issue_valid(issue_valid),
        .issue_slot(issue_slot),
        .issue_first(issue_first),
        .issue_raw_full(issue_raw_full),
        .issue_filtered_full(issue_filtered_full),
        .issue_cfd_full(issue_cfd_full),
        .issue_eligible(issue_eligible),
        .issue_sample(issue_sample),
        .issue_gain(issue_gain),
        .issue_parity_error(issue_parity_error),
        .issue_saturated(issue_saturated),
        .active_avg_window(active_avg_window),
        .raw_read_enable(raw_read_enable),
        .raw_read_addr(raw_read_addr),
        .raw_write_enable(raw_write_enable),
        .raw_write_addr(raw_write_addr),
        .filtered_read_enable(filtered_read_enable),
        .filtered_read_addr(filtered_read_addr),
        .filtered_write_enable(filtered_write_enable),
        .filtered_write_addr(filtered_write_addr),
        .state_time(state_time),
        .accepted_time(accepted_time)
    );

    // delay lines, lane L in bits 16L+15:16L
    logic [31:0] raw_write_data;
    logic [31:0] raw_read_data;
    logic [31:0] filtered_write_data;
    logic [31:0] filtered_read_data;

    cfe_group_delay_line raw_line (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .write_enable(raw_write_enable),
        .write_addr(raw_write_addr),
        .write_data(raw_write_data),
        .read_enable(raw_read_enable),
        .read_addr(raw_read_addr),
        .read_data(raw_read_data)
    );

    cfe_group_delay_line filtered_line (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .write_enable(filtered_write_enable),
        .write_addr(filtered_write_addr),
        .write_data(filtered_write_data),
        .read_enable(filtered_read_enable),
        .read_addr(filtered_read_addr),
        .read_data(filtered_read_data)
    );

    // filter lanes
    logic [LANES-1:0]       hit_valid_lane;
    logic [LANES-1:0][1:0]  hit_slot_lane;
    logic [LANES-1:0][13:0] hit_coarse_lane;
    logic [LANES-1:0][4:0]  hit_fine_lane;
    logic [LANES-1:0][17:0] hit_energy_lane;
    logic [LANES-1:0][4:0]  hit_flags_lane;

    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        cfe_group_lane filter (
            .clk(core_clk),
            .rst_n(core_rst_n),
            .scan_en(scan_en),
            .flush(flush_stage[1]),
            .issue_valid(issue_valid),
            .issue_slot(issue_slot),
            .issue_first(issue_first),
            .issue_raw_full(issue_raw_full),
            .issue_filtered_full(issue_filtered_full),
            .issue_cfd_full(issue_cfd_full),
            .issue_eligible(issue_eligible),
            .issue_sample(issue_sample[lane]),
            .issue_gain(issue_gain[lane]),
            .issue_parity_error(issue_parity_error[lane]),
            .issue_saturated(issue_saturated[lane]),
            .raw_write_data(raw_write_data[16*lane +: 16]),
            .raw_read_data(raw_read_data[16*lane +: 16]),
            .filtered_write_data(filtered_write_data[16*lane +: 16]),
            .filtered_read_data(filtered_read_data[16*lane +: 16]),
            .decon_coef(decon_coef),
            .avg_window(active_avg_window),
            .cfd_delay(cfd_delay),
            .cfd_fraction(cfd_fraction),
            .threshold(threshold),
            .energy_shift(energy_shift),
            .channel_enable(channel_enable[3*lane +: 3]),
            .state_time(state_time),
            .hit_valid(hit_valid_lane[lane]),
            .hit_slot(hit_slot_lane[lane]),
            .hit_coarse(hit_coarse_lane[lane]),
            .hit_fine(hit_fine_lane[lane]),
            .hit_energy(hit_energy_lane[lane]),
            .hit_flags(hit_flags_lane[lane])
        );
    end

    for (genvar half = LANES; half < 2; half++) begin : unused_half
        assign raw_write_data[16*half +: 16] = '0;
        assign filtered_write_data[16*half +: 16] = '0;
    end

    // hit ordering and output queue
    logic [LANES-1:0]       queue_write_valid;
    logic [LANES-1:0][47:0] queue_write_record;

    cfe_group_hit_order #(.LANES(LANES)) hit_order (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .flush(flush_stage[2]),
        .slot(hit_slot_lane[0]),
        .hit_valid(hit_valid_lane),
        .hit_coarse(hit_coarse_lane),
        .hit_fine(hit_fine_lane),
        .hit_energy(hit_energy_lane),
        .hit_flags(hit_flags_lane),
        .write_valid(queue_write_valid),
        .write_record(queue_write_record)
    );

    cfe_group_hit_queue #(.PORTS(LANES)) hit_queue (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .flush(flush_stage[0]),
        .write_valid(queue_write_valid),
        .write_record(queue_write_record),
        .accepted_time(accepted_time),
        .hit_ready(hit_ready),
        .hit_valid(hit_valid),
        .hit_record(hit_record),
        .hit_data(hit_data),
        .hit_wm(hit_wm)
    );

endmodule
