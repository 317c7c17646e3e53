VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN liu_lane_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100872 150120 ) ;
COMPONENTS 13 ;
    - u_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_nand1 NAND2x2_ASAP7_75t_R + PLACED ( 6048 1080 ) N ;
    - u_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 7776 1080 ) N ;
    - u_inv0 INVx1_ASAP7_75t_L + PLACED ( 5400 1350 ) FS ;
    - u_inv1 INVx1_ASAP7_75t_L + PLACED ( 5832 1350 ) FS ;
    - u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 6264 1350 ) FS ;
    - u_and0 AND2x2_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - u_and1 AND2x2_ASAP7_75t_R + PLACED ( 6264 1890 ) FS ;
    - g_lane\[0\].u_rx/u_crc/_412_ XNOR2x2_ASAP7_75t_R + PLACED ( 7128 1620 ) N ;
    - g_lane\[0\].u_rx/u_crc/_413_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 1890 ) FS ;
    - g_lane\[0\].u_rx/u_crc/_414_ XOR2x1_ASAP7_75t_R + PLACED ( 8424 1890 ) FS ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + PLACED ( 9072 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
