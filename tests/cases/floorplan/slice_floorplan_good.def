# ============================================================================
# slice_floorplan_good.def: small slice floorplan at the target after the swap
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 10000 0 FS DO 292 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_bank_0 fakeregfile_128x64 + FIXED ( 0 3000 ) FN ;
    - u_bank_1 fakeregfile_128x64 + FIXED ( 31640 3000 ) N ;
    - u_ingest.line_q_0 DFFHQNx1_ASAP7_75t_L ;
    - u_ingest.line_q_1 DFFHQNx1_ASAP7_75t_L ;
    - u_ingest.line_q_2 DFFHQNx1_ASAP7_75t_L ;
    - u_ingest.line_q_3 DFFHQNx1_ASAP7_75t_L ;
    - u_ingest.line_q_4 DFFHQNx1_ASAP7_75t_L ;
    - u_ingest.line_q_5 DFFHQNx1_ASAP7_75t_L ;
    - u_ingest.line_q_6 DFFHQNx1_ASAP7_75t_L ;
    - u_ingest.select NAND2x1_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
