# Synthesized cells for the floorplan check's failure case: far too few for the core
VERSION 5.8 ;
DESIGN unfolder_chip ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_core.u_solver.u_control.state_q sg13g2_dfrbpq_1 ;
    - u_core.u_waveform_store.u_bank0.u_sram RM_IHPSG13_1P_512x16_c2_bm_bist ;
    - pad_clk.u_cell sg13g2_IOPadIn ;
END COMPONENTS
END DESIGN
