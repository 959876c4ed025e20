module noyon_cfe (
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        smp_clk0,
    input  logic        smp_clk1,
    input  logic        smp_clk2,
    input  logic        smp_clk3,
    input  logic        smp_rst_n0,
    input  logic        smp_rst_n1,
    input  logic        smp_rst_n2,
    input  logic        smp_rst_n3,
    input  logic [95:0] adc0_data,
    input  logic [95:0] adc1_data,
    input  logic [95:0] adc2_data,
    input  logic [95:0] adc3_data,

    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic [7:0]  cfg_data,
    input  logic        cfg_frame,

    output logic [31:0] up_data,
    output logic        up_valid,
    input  logic        up_ready,

    input  logic        scan_en,
    input  logic        test_mode,
    // chains 32 to 38 are stitched through the top by the scan insertion
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [38:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [38:0] scan_out
);

    // core reset, one synchronizer for the top and all four partitions
    logic core_sync_rst_n;

    cfe_reset_sync core_reset_sync (
        .clk(core_clk),
        .rst_n_in(core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_sync_rst_n)
    );

    // config unit
    logic [3:0]  smp_rst_n;
    logic [3:0]  run_stop;
    logic        time_pulse;
    logic [1:0]  time_orbit;
    logic        config_pop;
    logic        config_empty;
    logic [2:0]  config_target;
    logic [7:0]  config_addr;
    logic [15:0] config_data;

    assign smp_rst_n = {smp_rst_n3, smp_rst_n2, smp_rst_n1, smp_rst_n0};

    cfe_config u_config (
        .cfg_clk(cfg_clk),
        .cfg_rst_n(cfg_rst_n),
        .core_rst_n(core_rst_n),
        .smp_rst_n(smp_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .cfg_data(cfg_data),
        .cfg_frame(cfg_frame),
        .run_stop(run_stop),
        .time_pulse(time_pulse),
        .time_orbit(time_orbit),
        .core_clk(core_clk),
        .core_sync_rst_n(core_sync_rst_n),
        .write_pop(config_pop),
        .write_empty(config_empty),
        .write_target(config_target),
        .write_addr(config_addr),
        .write_data(config_data)
    );

    // group clock units
    logic [3:0]       smp_clk;
    logic [3:0]       group_clk;
    logic [3:0]       group_rst_n;
    logic [3:0]       partition_rst_n;
    logic [3:0]       smp_run;
    logic [3:0][13:0] smp_time;
    logic [3:0]       smp_ped_req;
    logic [3:0]       ped_req;
    logic [3:0]       clock_toggle;
    logic [3:0]       time_reset_toggle;
    logic [3:0][1:0]  time_reset_orbit;

    assign smp_clk = {smp_clk3, smp_clk2, smp_clk1, smp_clk0};

    for (genvar group = 0; group < 4; group++) begin : group_clock
        cfe_group_clock unit (
            .smp_clk(smp_clk[group]),
            .smp_rst_n(smp_rst_n[group]),
            .core_rst_n(core_rst_n),
            .test_mode(test_mode),
            .scan_en(scan_en),
            .run_stop(run_stop[group]),
            .time_pulse(time_pulse),
            .time_orbit(time_orbit),
            .ped_req(ped_req[group]),
            .group_clk(group_clk[group]),
            .group_rst_n(group_rst_n[group]),
            .partition_rst_n(partition_rst_n[group]),
            .smp_run(smp_run[group]),
            .smp_time(smp_time[group]),
            .smp_ped_req(smp_ped_req[group]),
            .clock_toggle(clock_toggle[group]),
            .time_reset_toggle(time_reset_toggle[group]),
            .time_reset_orbit(time_reset_orbit[group])
        );
    end

    // core-domain control
    logic [3:0]       reg_valid;
    logic [7:0]       reg_addr;
    logic [15:0]      reg_data;
    logic [3:0]       group_enable;
    logic [3:0]       group_stopped;
    logic [3:0]       group_aligned;
    logic [3:0]       group_clear;
    logic [3:0][1:0]  group_orbit;

    cfe_control u_control (
        .clk(core_clk),
        .rst_n(core_sync_rst_n),
        .write_empty(config_empty),
        .write_target(config_target),
        .write_addr(config_addr),
        .write_data(config_data),
        .write_pop(config_pop),
        .reg_valid(reg_valid),
        .reg_addr(reg_addr),
        .reg_data(reg_data),
        .group_rst_n(group_rst_n),
        .group_run(smp_run),
        .clock_toggle(clock_toggle),
        .time_reset_toggle(time_reset_toggle),
        .time_reset_orbit(time_reset_orbit),
        .group_enable(group_enable),
        .group_stopped(group_stopped),
        .group_aligned(group_aligned),
        .group_clear(group_clear),
        .group_orbit(group_orbit)
    );

    // partitions
    logic [3:0][95:0] adc_data;
    logic [3:0]       hit_valid;
    logic [3:0]       hit_record;
    logic [3:0][47:0] hit_data;
    logic [3:0][13:0] hit_wm;
    logic [3:0]       hit_ready;

    assign adc_data = {adc3_data, adc2_data, adc1_data, adc0_data};

    cfe_group u_group0 (
        .smp_clk(group_clk[0]),
        .smp_rst_n(partition_rst_n[0]),
        .smp_run(smp_run[0]),
        .smp_time(smp_time[0]),
        .smp_ped_req(smp_ped_req[0]),
        .adc_data(adc_data[0]),
        .ped_req(ped_req[0]),
        .core_clk(core_clk),
        .core_rst_n(core_sync_rst_n),
        .reg_valid(reg_valid[0]),
        .reg_addr(reg_addr),
        .reg_data(reg_data),
        .hit_valid(hit_valid[0]),
        .hit_record(hit_record[0]),
        .hit_data(hit_data[0]),
        .hit_wm(hit_wm[0]),
        .hit_ready(hit_ready[0]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[7:0]),
        .scan_out(scan_out[7:0])
    );

    cfe_group u_group1 (
        .smp_clk(group_clk[1]),
        .smp_rst_n(partition_rst_n[1]),
        .smp_run(smp_run[1]),
        .smp_time(smp_time[1]),
        .smp_ped_req(smp_ped_req[1]),
        .adc_data(adc_data[1]),
        .ped_req(ped_req[1]),
        .core_clk(core_clk),
        .core_rst_n(core_sync_rst_n),
        .reg_valid(reg_valid[1]),
        .reg_addr(reg_addr),
        .reg_data(reg_data),
        .hit_valid(hit_valid[1]),
        .hit_record(hit_record[1]),
        .hit_data(hit_data[1]),
        .hit_wm(hit_wm[1]),
        .hit_ready(hit_ready[1]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[15:8]),
        .scan_out(scan_out[15:8])
    );

    cfe_group u_group2 (
        .smp_clk(group_clk[2]),
        .smp_rst_n(partition_rst_n[2]),
        .smp_run(smp_run[2]),
        .smp_time(smp_time[2]),
        .smp_ped_req(smp_ped_req[2]),
        .adc_data(adc_data[2]),
        .ped_req(ped_req[2]),
        .core_clk(core_clk),
        .core_rst_n(core_sync_rst_n),
        .reg_valid(reg_valid[2]),
        .reg_addr(reg_addr),
        .reg_data(reg_data),
        .hit_valid(hit_valid[2]),
        .hit_record(hit_record[2]),
        .hit_data(hit_data[2]),
        .hit_wm(hit_wm[2]),
        .hit_ready(hit_ready[2]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[23:16]),
        .scan_out(scan_out[23:16])
    );

    cfe_group u_group3 (
        .smp_clk(group_clk[3]),
        .smp_rst_n(partition_rst_n[3]),
        .smp_run(smp_run[3]),
        .smp_time(smp_time[3]),
        .smp_ped_req(smp_ped_req[3]),
        .adc_data(adc_data[3]),
        .ped_req(ped_req[3]),
        .core_clk(core_clk),
        .core_rst_n(core_sync_rst_n),
        .reg_valid(reg_valid[3]),
        .reg_addr(reg_addr),
        .reg_data(reg_data),
        .hit_valid(hit_valid[3]),
        .hit_record(hit_record[3]),
        .hit_data(hit_data[3]),
        .hit_wm(hit_wm[3]),
        .hit_ready(hit_ready[3]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[31:24]),
        .scan_out(scan_out[31:24])
    );

    assign scan_out[38:32] = 7'd0;

    // input queues above each partition and prefetch beside the merge
    logic [3:0]       wire_valid;
    logic [3:0]       wire_record;
    logic [3:0][47:0] wire_data;
    logic [3:0][13:0] wire_wm;
    logic [3:0]       credit_return;
    logic [3:0]       prefetch_valid;
    logic [3:0]       prefetch_record;
    logic [3:0][47:0] prefetch_data;
    logic [3:0][13:0] prefetch_wm;
    logic [3:0]       prefetch_pop;

    for (genvar group = 0; group < 4; group++) begin : input_path
        cfe_input_queue #(.GROUP(group)) queue (
            .clk(core_clk),
            .rst_n(core_sync_rst_n),
            .clear(group_clear[group]),
            .scan_en(scan_en),
            .hit_valid(hit_valid[group]),
            .hit_record(hit_record[group]),
            .hit_data(hit_data[group]),
            .hit_wm(hit_wm[group]),
            .hit_ready(hit_ready[group]),
            .out_valid(wire_valid[group]),
            .out_record(wire_record[group]),
            .out_data(wire_data[group]),
            .out_wm(wire_wm[group]),
            .credit_return(credit_return[group])
        );

        cfe_merge_prefetch prefetch (
            .clk(core_clk),
            .rst_n(core_sync_rst_n),
            .clear(group_clear[group]),
            .scan_en(scan_en),
            .in_valid(wire_valid[group]),
            .in_record(wire_record[group]),
            .in_data(wire_data[group]),
            .in_wm(wire_wm[group]),
            .credit_return(credit_return[group]),
            .head_valid(prefetch_valid[group]),
            .head_record(prefetch_record[group]),
            .head_data(prefetch_data[group]),
            .head_wm(prefetch_wm[group]),
            .pop(prefetch_pop[group])
        );
    end

    // merge
    logic        slice_write_valid;
    logic        slice_write_buffer;
    logic [7:0]  slice_write_addr;
    logic [47:0] slice_write_data;
    logic        slice_valid;
    logic        slice_buffer;
    logic [5:0]  slice_number;
    logic [8:0]  slice_hits;
    logic [3:0][8:0] slice_counts;
    logic [3:0][7:0] slice_first;
    logic [3:0][7:0] slice_second;
    logic [15:0] slice_drops;
    logic        slice_done;

    cfe_merge u_merge (
        .clk(core_clk),
        .rst_n(core_sync_rst_n),
        .scan_en(scan_en),
        .group_enable(group_enable),
        .group_stopped(group_stopped),
        .group_aligned(group_aligned),
        .group_clear(group_clear),
        .group_orbit(group_orbit),
        .prefetch_valid(prefetch_valid),
        .prefetch_record(prefetch_record),
        .prefetch_data(prefetch_data),
        .prefetch_wm(prefetch_wm),
        .prefetch_pop(prefetch_pop),
        .write_valid(slice_write_valid),
        .write_buffer(slice_write_buffer),
        .write_addr(slice_write_addr),
        .write_data(slice_write_data),
        .slice_valid(slice_valid),
        .slice_buffer(slice_buffer),
        .slice_number(slice_number),
        .slice_hits(slice_hits),
        .slice_counts(slice_counts),
        .slice_first(slice_first),
        .slice_second(slice_second),
        .slice_drops(slice_drops),
        .slice_done(slice_done)
    );

    // slice buffers
    logic        slice_read_valid;
    logic        slice_read_buffer;
    logic [7:0]  slice_read_addr;
    logic [47:0] slice_read_data0;
    logic [47:0] slice_read_data1;

    cfe_slice_store u_slice_store (
        .clk(core_clk),
        .rst_n(core_sync_rst_n),
        .write_valid(slice_write_valid),
        .write_buffer(slice_write_buffer),
        .write_addr(slice_write_addr),
        .write_data(slice_write_data),
        .read_valid(slice_read_valid),
        .read_buffer(slice_read_buffer),
        .read_addr(slice_read_addr),
        .read_data0(slice_read_data0),
        .read_data1(slice_read_data1)
    );

    // clustering
    logic        cluster_valid;
    logic [63:0] cluster_data;
    logic        ring_full;
    logic        ring_almost_full;
    logic        frame_valid;
    logic [5:0]  frame_slice;
    logic [8:0]  frame_clusters;
    logic [8:0]  frame_hits;
    logic [15:0] frame_drops;
    logic        frame_ready;

    cfe_cluster u_cluster (
        .clk(core_clk),
        .rst_n(core_sync_rst_n),
        .scan_en(scan_en),
        .slice_valid(slice_valid),
        .slice_buffer(slice_buffer),
        .slice_number(slice_number),
        .slice_hits(slice_hits),
        .slice_counts(slice_counts),
        .slice_first(slice_first),
        .slice_second(slice_second),
        .slice_drops(slice_drops),
        .slice_done(slice_done),
        .read_valid(slice_read_valid),
        .read_buffer(slice_read_buffer),
        .read_addr(slice_read_addr),
        .read_data0(slice_read_data0),
        .read_data1(slice_read_data1),
        .cluster_valid(cluster_valid),
        .cluster_data(cluster_data),
        .ring_full(ring_full),
        .ring_almost_full(ring_almost_full),
        .frame_valid(frame_valid),
        .frame_slice(frame_slice),
        .frame_clusters(frame_clusters),
        .frame_hits(frame_hits),
        .frame_drops(frame_drops),
        .frame_ready(frame_ready)
    );

    // uplink framer and output queue
    logic        uplink_push;
    logic [31:0] uplink_word;
    logic        uplink_space;

    cfe_framer u_framer (
        .clk(core_clk),
        .rst_n(core_sync_rst_n),
        .scan_en(scan_en),
        .cluster_valid(cluster_valid),
        .cluster_data(cluster_data),
        .ring_full(ring_full),
        .ring_almost_full(ring_almost_full),
        .frame_valid(frame_valid),
        .frame_slice(frame_slice),
        .frame_clusters(frame_clusters),
        .frame_hits(frame_hits),
        .frame_drops(frame_drops),
        .frame_ready(frame_ready),
        .push(uplink_push),
        .push_word(uplink_word),
        .space(uplink_space)
    );

    cfe_uplink_queue u_uplink (
        .clk(core_clk),
        .rst_n(core_sync_rst_n),
        .scan_en(scan_en),
        .push(uplink_push),
        .push_word(uplink_word),
        .space(uplink_space),
        .up_data(up_data),
        .up_valid(up_valid),
        .up_ready(up_ready)
    );

endmodule
