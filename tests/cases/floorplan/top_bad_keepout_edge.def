# ============================================================================
# top_bad_keepout_edge.def: a flop inside the rounded-up keep-out only
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40500 ) ;
ROW ROW_0 asap7sc7p5t 10000 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 10000 36180 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_slice_0 sge_slice + FIXED ( 10000 5400 ) N ;
    - u_slice_1 sge_slice + FIXED ( 36000 5400 ) N ;
    - u_mem_slice_0.data_q_0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 0 ) N ;
    - u_mem_slice_0.data_q_1 SDFHx1_ASAP7_75t_L + PLACED ( 11350 0 ) N ;
    - u_mem_slice_0.data_q_2 SDFHx1_ASAP7_75t_L + PLACED ( 12700 0 ) N ;
    - u_mem_slice_0.data_q_3 SDFHx1_ASAP7_75t_L + PLACED ( 14050 0 ) N ;
    - u_mem_slice_0.data_q_4 SDFHx1_ASAP7_75t_L + PLACED ( 15400 0 ) N ;
    - u_res_slice_0.data_q_0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 36180 ) FS ;
    - u_res_slice_0.data_q_1 SDFHx1_ASAP7_75t_L + PLACED ( 11350 36180 ) FS ;
    - u_res_slice_0.data_q_2 SDFHx1_ASAP7_75t_L + PLACED ( 12700 36180 ) FS ;
    - u_res_slice_0.data_q_3 SDFHx1_ASAP7_75t_L + PLACED ( 14050 36180 ) FS ;
    - u_res_slice_0.data_q_4 SDFHx1_ASAP7_75t_L + PLACED ( 15400 36180 ) FS ;
    - u_res_slice_1.data_q_0 SDFHx1_ASAP7_75t_L + PLACED ( 88450 36180 ) FS ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 50000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 200 ) + PLACED ( 0 10000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 200 ) + PLACED ( 0 11000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 200 ) + PLACED ( 0 12000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 200 ) + PLACED ( 0 13000 ) N ;
    - mem0_tdata[0] + NET mem0_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 15000 0 ) N ;
    - res0_tdata[0] + NET res0_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 15000 40500 ) N ;
    - mem1_tdata[0] + NET mem1_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 41000 0 ) N ;
    - res1_tdata[0] + NET res1_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 41000 40500 ) N ;
END PINS
NETS 20 ;
    - chain0_0 ( PIN scan_in[0] ) ( u_mem_slice_0.data_q_0 SI ) + USE SIGNAL ;
    - chain0_1 ( u_mem_slice_0.data_q_0 QN ) ( u_mem_slice_0.data_q_1 SI ) + USE SIGNAL ;
    - chain0_2 ( u_mem_slice_0.data_q_1 QN ) ( u_slice_0 scan_in[0] ) + USE SIGNAL ;
    - chain0_3 ( u_slice_0 scan_out[0] ) ( u_slice_0 scan_in[1] ) + USE SIGNAL ;
    - chain0_4 ( u_slice_0 scan_out[1] ) ( u_slice_0 scan_in[2] ) + USE SIGNAL ;
    - chain0_5 ( u_slice_0 scan_out[2] ) ( u_slice_0 scan_in[3] ) + USE SIGNAL ;
    - chain0_6 ( u_slice_0 scan_out[3] ) ( u_mem_slice_0.data_q_2 SI ) + USE SIGNAL ;
    - chain0_7 ( u_mem_slice_0.data_q_2 QN ) ( u_mem_slice_0.data_q_3 SI ) + USE SIGNAL ;
    - chain0_8 ( u_mem_slice_0.data_q_3 QN ) ( u_mem_slice_0.data_q_4 SI ) + USE SIGNAL ;
    - chain0_end ( u_mem_slice_0.data_q_4 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - chain1_0 ( PIN scan_in[1] ) ( u_res_slice_0.data_q_0 SI ) + USE SIGNAL ;
    - chain1_1 ( u_res_slice_0.data_q_0 QN ) ( u_res_slice_0.data_q_1 SI ) + USE SIGNAL ;
    - chain1_2 ( u_res_slice_0.data_q_1 QN ) ( u_slice_0 scan_in[4] ) + USE SIGNAL ;
    - chain1_3 ( u_slice_0 scan_out[4] ) ( u_slice_0 scan_in[5] ) + USE SIGNAL ;
    - chain1_4 ( u_slice_0 scan_out[5] ) ( u_slice_0 scan_in[6] ) + USE SIGNAL ;
    - chain1_5 ( u_slice_0 scan_out[6] ) ( u_slice_0 scan_in[7] ) + USE SIGNAL ;
    - chain1_6 ( u_slice_0 scan_out[7] ) ( u_res_slice_0.data_q_2 SI ) + USE SIGNAL ;
    - chain1_7 ( u_res_slice_0.data_q_2 QN ) ( u_res_slice_0.data_q_3 SI ) + USE SIGNAL ;
    - chain1_8 ( u_res_slice_0.data_q_3 QN ) ( u_res_slice_0.data_q_4 SI ) + USE SIGNAL ;
    - chain1_end ( u_res_slice_0.data_q_4 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
