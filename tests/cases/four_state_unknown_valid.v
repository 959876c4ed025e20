// a partition netlist whose hit_valid flop has its reset tied off, so the output stays unknown after reset
module cfe_group (smp_clk, smp_rst_n, smp_run, smp_time, smp_ped_req, adc_data, ped_req, core_clk, core_rst_n,
    reg_valid, reg_addr, reg_data, hit_valid, hit_record, hit_data, hit_wm, hit_ready, scan_en, test_mode,
    scan_in, scan_out);
  input smp_clk;
  input smp_rst_n;
  input smp_run;
  input [13:0] smp_time;
  input smp_ped_req;
  input [95:0] adc_data;
  output ped_req;
  input core_clk;
  input core_rst_n;
  input reg_valid;
  input [7:0] reg_addr;
  input [15:0] reg_data;
  output hit_valid;
  output hit_record;
  output [47:0] hit_data;
  output [13:0] hit_wm;
  input hit_ready;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire high;
  wire low;
  wire valid_next;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_inv_1 toggle (.A(hit_valid), .Y(valid_next));
  sg13g2_dfrbpq_1 valid_reg (.CLK(core_clk), .D(valid_next), .Q(hit_valid), .RESET_B(high));
  sg13g2_dfrbpq_1 record_reg (.CLK(core_clk), .D(low), .Q(hit_record), .RESET_B(core_rst_n));
  sg13g2_dfrbpq_1 request_reg (.CLK(core_clk), .D(smp_ped_req), .Q(ped_req), .RESET_B(core_rst_n));
  assign hit_data = 48'h0;
  assign hit_wm = 14'h0;
  assign scan_out = 8'h0;
endmodule
