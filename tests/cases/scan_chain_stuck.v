// two chains of four scan flops; the third flop of chain 1 has its scan enable tied low, so it never shifts
module scan_case (core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low;
  wire [3:0] first;
  wire [3:0] second;

  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_sdfrbpq_1 first_0 (.CLK(core_clk), .D(low), .Q(first[0]), .RESET_B(core_rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 first_1 (.CLK(core_clk), .D(low), .Q(first[1]), .RESET_B(core_rst_n), .SCD(first[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 first_2 (.CLK(core_clk), .D(low), .Q(first[2]), .RESET_B(core_rst_n), .SCD(first[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 first_3 (.CLK(core_clk), .D(low), .Q(first[3]), .RESET_B(core_rst_n), .SCD(first[2]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 second_0 (.CLK(core_clk), .D(low), .Q(second[0]), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 second_1 (.CLK(core_clk), .D(low), .Q(second[1]), .RESET_B(core_rst_n), .SCD(second[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 second_2 (.CLK(core_clk), .D(low), .Q(second[2]), .RESET_B(core_rst_n), .SCD(second[1]), .SCE(low));
  sg13g2_sdfrbpq_1 second_3 (.CLK(core_clk), .D(low), .Q(second[3]), .RESET_B(core_rst_n), .SCD(second[2]), .SCE(scan_en));
  sg13g2_buf_1 out_0 (.A(first[3]), .X(scan_out[0]));
  sg13g2_buf_1 out_1 (.A(second[3]), .X(scan_out[1]));
endmodule
