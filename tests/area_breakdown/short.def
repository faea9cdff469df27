VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8700 ) ;
COMPONENTS 11 ;
    - _10_ sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - _11_ sg13g2_inv_1 + PLACED ( 1000 0 ) N ;
    - _12_ sg13g2_xor2_1 + PLACED ( 2000 0 ) N ;
    - _13_ sg13g2_inv_1 + PLACED ( 3000 0 ) N ;
    - u_cluster.g_lane\[0\].u_lane.stage2_a_q$_DFF_P_ sg13g2_sdfrbpq_1
      + PLACED ( 4000 0 ) N ;
    - u_beta.s_q$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 5000 0 ) N ;
    - u_beta.t_q$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 6000 0 ) N ;
    - rebuffer7 sg13g2_buf_1 + PLACED ( 7000 0 ) N ;
    - spare_beta_inv_0 sg13g2_inv_1 + PLACED ( 8000 0 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 9000 0 ) N ;
END COMPONENTS
END DESIGN
