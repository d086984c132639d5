# Placement within the approved list
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
- u_clock_buffer BUFx4_ASAP7_75t_R ;
- u_flop DFFHQNx1_ASAP7_75t_R ;
- u_scan_flop SDFHx1_ASAP7_75t_L ;
- u_gate ICGx1_ASAP7_75t_R ;
- u_adder FAx1_ASAP7_75t_R ;
- u_nand NAND2x1_ASAP7_75t_SL ;
- u_tap TAPCELL_ASAP7_75t_R ;
- u_fill FILLERxp5_ASAP7_75t_R ;
- u_decap DECAPx1_ASAP7_75t_SL ;
- u_macro fakeregfile_64x64 ;
END COMPONENTS
NETS 1 ;
- clk_leaf ( u_clock_buffer Y ) ( u_flop CLK ) ( u_scan_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
