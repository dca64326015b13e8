# Core macros with u_sum1 facing south
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcr_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1440000 1867320 ) ;
COMPONENTS 9 ;
    - u_acq.u_snap0.g_512x32.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 49920 1672020 ) N + HALO 10080 11340 10080 11340 ;
    - u_acq.u_snap1.g_512x32.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 511680 1672020 ) N + HALO 10080 11340 10080 11340 ;
    - u_acq.u_acq_code.g_256x32.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 973440 1744680 ) N + HALO 10080 11340 10080 11340 ;
    - u_acq.u_sum0.g_512x32.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 64320 888300 ) FS + HALO 10080 11340 10080 11340 ;
    - u_acq.u_sum1.g_512x32.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 521280 888300 ) N + HALO 10080 11340 10080 11340 ;
    - u_track.u_trk_code.g_256x32.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 978240 888300 ) N + HALO 10080 11340 10080 11340 ;
    - u_track.u_loop_state.g_64x64.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 327840 300300 ) FS + HALO 10080 11340 10080 11340 ;
    - u_frame.u_ring0.g_512x32.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 511680 3780 ) FS + HALO 10080 11340 10080 11340 ;
    - u_frame.u_ring1.g_512x32.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 973440 3780 ) FS + HALO 10080 11340 10080 11340 ;
END COMPONENTS
END DESIGN
