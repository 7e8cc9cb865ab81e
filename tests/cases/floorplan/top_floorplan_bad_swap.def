# ============================================================================
# top_floorplan_bad_swap.def: fences at the target only before the scan swap
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40500 ) ;
ROW ROW_0 asap7sc7p5t 10000 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 10000 36180 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_slice_0 sge_slice + FIXED ( 10000 5400 ) N ;
    - u_slice_1 sge_slice + FIXED ( 36000 5400 ) N ;
    - u_mem_slice_0.data_q_0 DFFHQNx1_ASAP7_75t_L ;
    - u_mem_slice_0.data_q_1 DFFHQNx1_ASAP7_75t_L ;
    - u_mem_slice_0.data_q_2 DFFHQNx1_ASAP7_75t_L ;
    - u_mem_slice_0.data_q_3 DFFHQNx1_ASAP7_75t_L ;
    - u_mem_slice_0.data_q_4 DFFHQNx1_ASAP7_75t_L ;
    - u_mem_slice_0.data_q_5 DFFHQNx1_ASAP7_75t_L ;
    - u_res_slice_0.data_q_0 DFFHQNx1_ASAP7_75t_L ;
    - u_res_slice_0.data_q_1 DFFHQNx1_ASAP7_75t_L ;
    - u_res_slice_0.data_q_2 DFFHQNx1_ASAP7_75t_L ;
    - u_res_slice_0.data_q_3 DFFHQNx1_ASAP7_75t_L ;
    - u_res_slice_0.data_q_4 DFFHQNx1_ASAP7_75t_L ;
    - u_res_slice_0.data_q_5 DFFHQNx1_ASAP7_75t_L ;
END COMPONENTS
REGIONS 2 ;
    - mem_0 ( 10000 0 ) ( 20800 270 ) + TYPE FENCE ;
    - res_0 ( 10000 36180 ) ( 20800 36450 ) + TYPE FENCE ;
END REGIONS
GROUPS 2 ;
    - mem_0 u_mem_slice_0.data_q_0 u_mem_slice_0.data_q_1 u_mem_slice_0.data_q_2 u_mem_slice_0.data_q_3 u_mem_slice_0.data_q_4 u_mem_slice_0.data_q_5 + REGION mem_0 ;
    - res_0 u_res_slice_0.data_q_0 u_res_slice_0.data_q_1 u_res_slice_0.data_q_2 u_res_slice_0.data_q_3 u_res_slice_0.data_q_4 u_res_slice_0.data_q_5 + REGION res_0 ;
END GROUPS
END DESIGN
