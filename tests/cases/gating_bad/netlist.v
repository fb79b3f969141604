// Four flops of a counter behind one clock gate and six on the free clock: 40% gated
module sukkur_bde(clk, rst_n, enable, d, q);
  input clk;
  input rst_n;
  input enable;
  input [9:0] d;
  output [9:0] q;
  wire gated_clk;

  sg13g2_slgcp_1 \u_count.gate  (
    .CLK(clk),
    .GATE(enable),
    .GCLK(gated_clk),
    .SCE(1'b0)
  );
  sg13g2_dfrbpq_1 \u_count.value[0]_reg  (
    .CLK(gated_clk),
    .D(d[0]),
    .Q(q[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_count.value[1]_reg  (
    .CLK(gated_clk),
    .D(d[1]),
    .Q(q[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_count.value[2]_reg  (
    .CLK(gated_clk),
    .D(d[2]),
    .Q(q[2]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_count.value[3]_reg  (
    .CLK(gated_clk),
    .D(d[3]),
    .Q(q[3]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_status.value[4]_reg  (
    .CLK(clk),
    .D(d[4]),
    .Q(q[4]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_status.value[5]_reg  (
    .CLK(clk),
    .D(d[5]),
    .Q(q[5]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_status.value[6]_reg  (
    .CLK(clk),
    .D(d[6]),
    .Q(q[6]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_status.value[7]_reg  (
    .CLK(clk),
    .D(d[7]),
    .Q(q[7]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_status.value[8]_reg  (
    .CLK(clk),
    .D(d[8]),
    .Q(q[8]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_status.value[9]_reg  (
    .CLK(clk),
    .D(d[9]),
    .Q(q[9]),
    .RESET_B(rst_n)
  );
endmodule
