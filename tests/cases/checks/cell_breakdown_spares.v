// ============================================================================
// cell_breakdown_spares.v
// Two spare clusters beside a few routed functional cells
// ============================================================================

// Written as a routed netlist of the layout tool. clkbuf_1_0__clk and clkbuf_leaf_1_clk drive
// spare flops alone. hold2, hold3 and port_hold6 lie on spare flops' scan inputs alone.
// clkbuf_leaf_0_clk also clocks a functional flop, and hold1 and hold5 feed functional scan
// inputs, so these keep their kinds. clkbuf_leaf_1_clk and hold3 stand before their drivers,
// so that the count does not rest on the order of the netlist.
module cell_breakdown_spares (clk, scan_en, scan_in, a, b, y);
  input clk;
  input scan_en;
  input scan_in;
  input a;
  input b;
  output y;

  // functional logic
  BUFx2_ASAP7_75t_R rebuffer7 (.A(a), .Y(a_buffered));
  NAND2x1_ASAP7_75t_R _01_ (.A(a_buffered), .B(b), .Y(n1));
  SDFHx1_ASAP7_75t_R _02_ (.CLK(clknet_leaf_0_clk), .D(n1), .QN(q0), .SE(scan_en), .SI(h1));
  INVx1_ASAP7_75t_R _03_ (.A(q0), .Y(n3));
  SDFHx1_ASAP7_75t_R _04_ (.CLK(clknet_leaf_0_clk), .D(n3), .QN(y), .SE(scan_en), .SI(h5));
  TIELOx1_ASAP7_75t_R _05_ (.L(unused_low));

  // clock tree
  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
  BUFx2_ASAP7_75t_R clkbuf_leaf_0_clk (.A(clknet_0_clk), .Y(clknet_leaf_0_clk));
  BUFx2_ASAP7_75t_R clkbuf_leaf_1_clk (.A(clknet_1_0__clk), .Y(clknet_leaf_1_clk));
  BUFx4_ASAP7_75t_R clkbuf_1_0__clk (.A(clknet_0_clk), .Y(clknet_1_0__clk));

  // scan chain with its hold cells
  HB1xp67_ASAP7_75t_R hold1 (.A(scan_in), .Y(h1));
  HB1xp67_ASAP7_75t_R hold3 (.A(h2), .Y(h3));
  HB1xp67_ASAP7_75t_R hold2 (.A(q0), .Y(h2));
  HB1xp67_ASAP7_75t_R port_hold6 (.A(s0), .Y(h6));
  HB1xp67_ASAP7_75t_R hold5 (.A(s2), .Y(h5));

  // spare cluster 00
  SDFHx1_ASAP7_75t_R spare_00_flop0 (.CLK(clknet_leaf_0_clk), .D(spare_00_low), .QN(s0), .SE(scan_en), .SI(h3));
  INVx1_ASAP7_75t_R spare_00_inv0 (.A(spare_00_low), .Y());
  INVx1_ASAP7_75t_R spare_00_inv1 (.A(spare_00_low), .Y());
  NAND2x1_ASAP7_75t_R spare_00_nand2 (.A(spare_00_high), .B(spare_00_high), .Y());
  NOR2x1_ASAP7_75t_R spare_00_nor2 (.A(spare_00_low), .B(spare_00_low), .Y());
  AO22x1_ASAP7_75t_R spare_00_ao22 (.A1(spare_00_low), .A2(spare_00_low), .B1(spare_00_low), .B2(spare_00_low), .Y());
  AOI22xp5_ASAP7_75t_R spare_00_aoi22 (.A1(spare_00_low), .A2(spare_00_low), .B1(spare_00_low), .B2(spare_00_low), .Y());
  HB1xp67_ASAP7_75t_R spare_00_hold (.A(spare_00_low), .Y());
  TIEHIx1_ASAP7_75t_R spare_00_tie_high (.H(spare_00_high));
  TIELOx1_ASAP7_75t_R spare_00_tie_low (.L(spare_00_low));

  // spare cluster 01
  SDFHx1_ASAP7_75t_R spare_01_flop0 (.CLK(clknet_leaf_1_clk), .D(spare_01_low), .QN(s1), .SE(scan_en), .SI(h6));
  SDFHx1_ASAP7_75t_R spare_01_flop1 (.CLK(clknet_leaf_1_clk), .D(spare_01_low), .QN(s2), .SE(scan_en), .SI(s1));
  INVx1_ASAP7_75t_R spare_01_inv0 (.A(spare_01_low), .Y());
  INVx1_ASAP7_75t_R spare_01_inv1 (.A(spare_01_low), .Y());
  AO21x1_ASAP7_75t_R spare_01_ao21 (.A1(spare_01_low), .A2(spare_01_low), .B(spare_01_low), .Y());
  OA21x2_ASAP7_75t_R spare_01_oa21 (.A1(spare_01_high), .A2(spare_01_high), .B(spare_01_high), .Y());
  XOR2x1_ASAP7_75t_R spare_01_xor2 (.A(spare_01_low), .B(spare_01_low), .Y());
  BUFx2_ASAP7_75t_R spare_01_buf2 (.A(spare_01_low), .Y());
  BUFx4_ASAP7_75t_R spare_01_buf4 (.A(spare_01_low), .Y());
  TIEHIx1_ASAP7_75t_R spare_01_tie_high (.H(spare_01_high));
  TIELOx1_ASAP7_75t_R spare_01_tie_low (.L(spare_01_low));

  // taps
  TAPCELL_ASAP7_75t_R TAP_0 ();
  TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
