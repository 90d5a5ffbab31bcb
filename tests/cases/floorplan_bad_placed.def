# Placed design for the floorplan check's failure case: bank 2 turned by 90 degrees,
# the kernel library with its pins facing south, two west pads swapped, the clock
# pad in the westernmost north slot and one flop not swapped for scan
VERSION 5.8 ;
DESIGN unfolder_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1954000 1954000 ) ;
ROW ROW_0 CoreSite 363360 362880 N DO 2556 BY 1 STEP 480 0 ;
ROW ROW_324 CoreSite 363360 1587600 FS DO 2556 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - u_core.u_coefficient_store.u_sram.u_sram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 363360 1527020 ) N ;
    - u_core.u_kernel_library.u_sram.u_sram RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 1342560 362880 ) N ;
    - u_core.u_output_buffer.u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1173600 914760 ) FS ;
    - u_core.u_reciprocal_table.u_sram.u_sram RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 1155840 1472600 ) N ;
    - u_core.u_waveform_store.u_bank0.u_sram RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 363360 362880 ) FS ;
    - u_core.u_waveform_store.u_bank1.u_sram RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 608160 362880 ) FS ;
    - u_core.u_waveform_store.u_bank2.u_sram RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 852960 362880 ) W ;
    - u_core.u_waveform_store.u_bank3.u_sram RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 1097760 362880 ) FS ;
    - pad_adc_hg_0.u_cell sg13g2_IOPadIn + FIXED ( 140000 407000 ) FE ;
    - pad_adc_hg_1.u_cell sg13g2_IOPadIn + FIXED ( 140000 322000 ) FE ;
    - pad_clk.u_cell sg13g2_IOPadIn + FIXED ( 322000 1634000 ) FS ;
    - pad_veto.u_cell sg13g2_IOPadIn + FIXED ( 1552000 1634000 ) FS ;
    - pad_scan_en.u_cell sg13g2_IOPadIn + FIXED ( 896000 1634000 ) FS ;
    - u_core.u_solver.u_control.state_q sg13g2_dfrbpq_1 + PLACED ( 600000 800000 ) N ;
END COMPONENTS
NETS 1 ;
    - scan_enable ( pad_scan_en.u_cell p2c ) + USE SIGNAL ;
END NETS
END DESIGN
