# ============================================================================
# kept_bad_moved.def: 4 of 50 instances changed, one a kept flop moved one site
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 69 ;
    - u_core.g00 INVx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - u_core.g01 NAND2xp5_ASAP7_75t_L + PLACED ( 2376 540 ) N ;
    - u_core.g02 NOR2x1_ASAP7_75t_L + PLACED ( 3672 540 ) N ;
    - u_core.g03 BUFx2_ASAP7_75t_SL + PLACED ( 4968 540 ) N ;
    - u_core.g04 AO21x1_ASAP7_75t_L + PLACED ( 6264 540 ) N ;
    - u_core.g05 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 540 ) N ;
    - u_core.g06 XOR2xp5_ASAP7_75t_L + PLACED ( 8856 540 ) N ;
    - u_core.g07 OAI21xp5_ASAP7_75t_SL + PLACED ( 10368 540 ) N ;
    - u_core.g08 AND2x2_ASAP7_75t_L + PLACED ( 11448 540 ) N ;
    - u_core.g09 SDFHx1_ASAP7_75t_L + PLACED ( 12960 540 ) N ;
    - u_core.g10 INVx1_ASAP7_75t_L + PLACED ( 1080 810 ) FS ;
    - u_core.g11 NAND2xp5_ASAP7_75t_SL + PLACED ( 2376 810 ) FS ;
    - u_core.g12 NOR2x1_ASAP7_75t_L + PLACED ( 3672 810 ) FS ;
    - u_core.g13 BUFx2_ASAP7_75t_L + PLACED ( 4968 810 ) FS ;
    - u_core.g14 AO21x1_ASAP7_75t_L + PLACED ( 6264 810 ) FS ;
    - u_core.g15 DFFHQNx1_ASAP7_75t_SL + PLACED ( 7560 810 ) FS ;
    - u_core.g16 XOR2xp5_ASAP7_75t_L + PLACED ( 8856 810 ) FS ;
    - u_core.g17 OAI21xp5_ASAP7_75t_L + PLACED ( 10152 810 ) FS ;
    - u_core.g18 AND2x2_ASAP7_75t_L + PLACED ( 11448 810 ) FS ;
    - u_core.g19 SDFHx1_ASAP7_75t_SL + PLACED ( 12744 810 ) FS ;
    - u_core.g21 NAND2xp5_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
    - u_core.g22 NOR2x1_ASAP7_75t_L + PLACED ( 3672 1080 ) N ;
    - u_core.g23 BUFx2_ASAP7_75t_SL + PLACED ( 4968 1080 ) N ;
    - u_core.g24 AO21x1_ASAP7_75t_L + PLACED ( 6264 1080 ) N ;
    - u_core.g25 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - u_core.g26 XOR2xp5_ASAP7_75t_L + PLACED ( 8856 1080 ) N ;
    - u_core.g27 OAI21xp5_ASAP7_75t_SL + PLACED ( 10152 1080 ) N ;
    - u_core.g28 AND2x2_ASAP7_75t_L + PLACED ( 11448 1080 ) N ;
    - u_core.g29 SDFHx1_ASAP7_75t_L + PLACED ( 12744 1080 ) N ;
    - u_core.g30 INVx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - u_core.g31 NAND2xp5_ASAP7_75t_SL + PLACED ( 2376 1350 ) FS ;
    - u_core.g32 NOR2x1_ASAP7_75t_L + PLACED ( 3672 1350 ) FS ;
    - u_core.g33 BUFx2_ASAP7_75t_L + PLACED ( 4968 1350 ) FS ;
    - u_core.g34 AO21x1_ASAP7_75t_L + PLACED ( 6264 1350 ) FS ;
    - u_core.g35 DFFHQNx1_ASAP7_75t_SL + PLACED ( 7560 1350 ) FS ;
    - u_core.g36 XOR2xp5_ASAP7_75t_L + PLACED ( 8856 1350 ) FS ;
    - u_core.g37 OAI21xp5_ASAP7_75t_L + PLACED ( 10152 1350 ) FS ;
    - u_core.g38 AND2x2_ASAP7_75t_L + PLACED ( 11448 1350 ) FS ;
    - u_core.g39 SDFHx1_ASAP7_75t_SL + PLACED ( 12744 1350 ) FS ;
    - u_core.g40 INVx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - u_core.g41 NAND2xp5_ASAP7_75t_L + PLACED ( 2376 1620 ) N ;
    - u_core.g42 NOR2x1_ASAP7_75t_L + PLACED ( 3672 1620 ) N ;
    - u_core.g43 BUFx2_ASAP7_75t_SL + PLACED ( 4968 1620 ) N ;
    - u_core.g44 AO21x1_ASAP7_75t_L + PLACED ( 6264 1620 ) N ;
    - u_core.g45 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 1620 ) N ;
    - u_core.g46 XOR2xp5_ASAP7_75t_L + PLACED ( 8856 1620 ) N ;
    - u_core.g47 OAI21xp5_ASAP7_75t_SL + PLACED ( 10152 1620 ) N ;
    - u_core.g48 AND2x2_ASAP7_75t_L + PLACED ( 11448 1620 ) N ;
    - u_bank fakeregfile_128x64 + FIXED ( 20000 1000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 540 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 540 810 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 540 1080 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 540 1350 ) FS ;
    - TAP_4 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 540 1620 ) N ;
    - eco_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 14256 3240 ) N ;
    - FILLER_12 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 14040 1350 ) N ;
    - FILLER_13 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 14202 1350 ) N ;
    - FILLER_14 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 14364 1350 ) N ;
    - FILLER_15 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 14526 1350 ) N ;
    - FILLER_16 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 14040 1620 ) N ;
    - FILLER_17 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 14202 1620 ) N ;
    - FILLER_18 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 14364 1620 ) N ;
    - FILLER_19 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 14526 1620 ) N ;
    - FILLER_20 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 14040 1890 ) N ;
    - FILLER_21 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 14202 1890 ) N ;
    - FILLER_22 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 14364 1890 ) N ;
    - FILLER_23 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 14526 1890 ) N ;
    - FILLER_24 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 14040 2160 ) N ;
    - FILLER_25 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 14202 2160 ) N ;
END COMPONENTS
END DESIGN
