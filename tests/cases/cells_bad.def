# Placement with removed cells, SLVT above its share and an SLVT clock buffer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
- u_fractional NAND2xp5_ASAP7_75t_R ;
- u_stack AND4x1_ASAP7_75t_R ;
- u_slvt_flop DFFHQNx1_ASAP7_75t_SL ;
- u_clock_buffer BUFx4_ASAP7_75t_SL ;
- u_inverter INVx1_ASAP7_75t_SL ;
- u_nand NAND2x1_ASAP7_75t_SL ;
- u_buffer BUFx2_ASAP7_75t_R ;
- u_flop DFFHQNx1_ASAP7_75t_R ;
- u_tap TAPCELL_ASAP7_75t_R ;
- u_fill FILLERxp5_ASAP7_75t_R ;
- u_macro fakeram_256x128 ;
END COMPONENTS
NETS 1 ;
- clk_leaf ( u_clock_buffer Y ) ( u_slvt_flop CLK ) ( u_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
