# ============================================================================
# cell_breakdown_spares.def
# Places of the cells of cell_breakdown_spares.v
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_breakdown_spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 38 ;
    - rebuffer7 BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - _01_ NAND2x1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - _02_ SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - _03_ INVx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - _04_ SDFHx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - _05_ TIELOx1_ASAP7_75t_R + PLACED ( 11000 1080 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 13000 1080 ) N ;
    - clkbuf_leaf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 15000 1080 ) N ;
    - clkbuf_1_0__clk BUFx4_ASAP7_75t_R + PLACED ( 1000 3240 ) N ;
    - clkbuf_leaf_1_clk BUFx2_ASAP7_75t_R + PLACED ( 3000 3240 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 5000 3240 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 7000 3240 ) N ;
    - hold3 HB1xp67_ASAP7_75t_R + PLACED ( 9000 3240 ) N ;
    - port_hold6 HB1xp67_ASAP7_75t_R + PLACED ( 11000 3240 ) N ;
    - hold5 HB1xp67_ASAP7_75t_R + PLACED ( 13000 3240 ) N ;
    - spare_00_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 15000 3240 ) N ;
    - spare_00_inv0 INVx1_ASAP7_75t_R + FIXED ( 1000 5400 ) N ;
    - spare_00_inv1 INVx1_ASAP7_75t_R + FIXED ( 3000 5400 ) N ;
    - spare_00_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 5000 5400 ) N ;
    - spare_00_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 7000 5400 ) N ;
    - spare_00_ao22 AO22x1_ASAP7_75t_R + FIXED ( 9000 5400 ) N ;
    - spare_00_aoi22 AOI22xp5_ASAP7_75t_R + FIXED ( 11000 5400 ) N ;
    - spare_00_hold HB1xp67_ASAP7_75t_R + FIXED ( 13000 5400 ) N ;
    - spare_00_tie_high TIEHIx1_ASAP7_75t_R + FIXED ( 15000 5400 ) N ;
    - spare_00_tie_low TIELOx1_ASAP7_75t_R + FIXED ( 1000 7560 ) N ;
    - spare_01_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 3000 7560 ) N ;
    - spare_01_flop1 SDFHx1_ASAP7_75t_R + FIXED ( 5000 7560 ) N ;
    - spare_01_inv0 INVx1_ASAP7_75t_R + FIXED ( 7000 7560 ) N ;
    - spare_01_inv1 INVx1_ASAP7_75t_R + FIXED ( 9000 7560 ) N ;
    - spare_01_ao21 AO21x1_ASAP7_75t_R + FIXED ( 11000 7560 ) N ;
    - spare_01_oa21 OA21x2_ASAP7_75t_R + FIXED ( 13000 7560 ) N ;
    - spare_01_xor2 XOR2x1_ASAP7_75t_R + FIXED ( 15000 7560 ) N ;
    - spare_01_buf2 BUFx2_ASAP7_75t_R + FIXED ( 1000 9720 ) N ;
    - spare_01_buf4 BUFx4_ASAP7_75t_R + FIXED ( 3000 9720 ) N ;
    - spare_01_tie_high TIEHIx1_ASAP7_75t_R + FIXED ( 5000 9720 ) N ;
    - spare_01_tie_low TIELOx1_ASAP7_75t_R + FIXED ( 7000 9720 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 9000 9720 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 11000 9720 ) N ;
END COMPONENTS

END DESIGN
