# ============================================================================
# slice_bad_crowded.def: placed cells above the routability ceiling
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 10000 0 FS DO 230 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_bank_0 fakeregfile_128x64 + FIXED ( 0 3000 ) FN ;
    - u_bank_1 fakeregfile_128x64 + FIXED ( 31640 3000 ) N ;
    - u_ingest.line_q_0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 0 ) N ;
    - u_ingest.line_q_1 SDFHx1_ASAP7_75t_L + PLACED ( 11350 0 ) N ;
    - u_ingest.line_q_2 SDFHx1_ASAP7_75t_L + PLACED ( 12700 0 ) N ;
    - u_ingest.line_q_3 SDFHx1_ASAP7_75t_L + PLACED ( 14050 0 ) N ;
    - u_ingest.line_q_4 SDFHx1_ASAP7_75t_L + PLACED ( 15400 0 ) N ;
    - repair_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 16750 0 ) N ;
    - repair_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 17128 0 ) N ;
    - u_ingest.select NAND2x1_ASAP7_75t_L + PLACED ( 17506 0 ) N ;
    - u_ingest.spare_q_0 SDFHx1_ASAP7_75t_L + PLACED ( 17830 0 ) N ;
    - u_ingest.spare_q_1 SDFHx1_ASAP7_75t_L + PLACED ( 19180 0 ) N ;
    - u_ingest.spare_q_2 SDFHx1_ASAP7_75t_L + PLACED ( 20530 0 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 200 ) + PLACED ( 0 1000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 200 ) + PLACED ( 0 2000 ) N ;
    - mem_tdata[0] + NET mem_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 20000 0 ) N ;
    - res_tdata[0] + NET res_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 20000 40000 ) N ;
END PINS
NETS 8 ;
    - chain_0 ( PIN scan_in[0] ) ( u_ingest.line_q_0 SI ) + USE SIGNAL ;
    - chain_1 ( u_ingest.line_q_0 QN ) ( u_ingest.line_q_1 SI ) + USE SIGNAL ;
    - line_1 ( u_ingest.line_q_1 QN ) ( repair_buffer_0 A ) ( repair_buffer_1 A ) + USE SIGNAL ;
    - line_1_function ( repair_buffer_0 Y ) ( u_ingest.select A ) + USE SIGNAL ;
    - line_1_scan ( repair_buffer_1 Y ) ( u_ingest.line_q_2 SI ) + USE SIGNAL ;
    - chain_3 ( u_ingest.line_q_2 QN ) ( u_ingest.line_q_3 SI ) + USE SIGNAL ;
    - chain_4 ( u_ingest.line_q_3 QN ) ( u_ingest.line_q_4 SI ) + USE SIGNAL ;
    - chain_end ( u_ingest.line_q_4 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
