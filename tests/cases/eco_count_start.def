# Start of an ECO round for the count check, 25 counted instances
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 15120 16200 ) ;
COMPONENTS 30 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 216 2700 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 216 5400 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 12960 2700 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 12960 5400 ) FS ;
    - FILLER_2 FILLERxp5_ASAP7_75t_R + PLACED ( 12960 8100 ) N ;
    - _1001_ NAND2xp5_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - _1002_ INVx1_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
    - _1003_ AOI21xp5_ASAP7_75t_R + PLACED ( 6480 2700 ) N ;
    - _1004_ NOR2xp33_ASAP7_75t_R + PLACED ( 8640 2700 ) N ;
    - _1005_ OAI22xp5_ASAP7_75t_R + PLACED ( 10800 2700 ) N ;
    - _1006_ BUFx2_ASAP7_75t_R + PLACED ( 2160 5400 ) FS ;
    - _1007_ XOR2xp5_ASAP7_75t_R + PLACED ( 4320 5400 ) FS ;
    - _1008_ AND2x2_ASAP7_75t_L + PLACED ( 6480 5400 ) FS ;
    - _1009_ INVx2_ASAP7_75t_L + PLACED ( 8640 5400 ) FS ;
    - _1010_ NAND3xp33_ASAP7_75t_R + PLACED ( 10800 5400 ) FS ;
    - _1011_ OR2x2_ASAP7_75t_R + PLACED ( 2160 8100 ) N ;
    - _1012_ AO21x1_ASAP7_75t_R + PLACED ( 4320 8100 ) N ;
    - _1013_ INVx1_ASAP7_75t_R + PLACED ( 6480 8100 ) N ;
    - _1014_ NOR3xp33_ASAP7_75t_R + PLACED ( 8640 8100 ) N ;
    - _1015_ BUFx4f_ASAP7_75t_R + PLACED ( 10800 8100 ) N ;
    - _1016_ MAJIxp5_ASAP7_75t_R + PLACED ( 2160 10800 ) FS ;
    - _1017_ INVx3_ASAP7_75t_L + PLACED ( 4320 10800 ) FS ;
    - _1018_ NAND2x1_ASAP7_75t_R + PLACED ( 6480 10800 ) FS ;
    - _1019_ A2O1A1Ixp33_ASAP7_75t_R + PLACED ( 8640 10800 ) FS ;
    - _1020_ OA21x2_ASAP7_75t_R + PLACED ( 10800 10800 ) FS ;
    - rdata_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 13500 ) N ;
    - rdata_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 13500 ) N ;
    - rdata_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6480 13500 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_L + PLACED ( 8640 13500 ) N ;
    - clkbuf_1_0__f_clk BUFx12f_ASAP7_75t_L + PLACED ( 10800 13500 ) N ;
END COMPONENTS
END DESIGN
