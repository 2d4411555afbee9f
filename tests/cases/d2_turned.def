VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN polaris_das ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_diff_phase.u_bin_delay.u_sram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 11040 10880 ) N ;
END COMPONENTS
END DESIGN
