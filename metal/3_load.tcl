# Polaris-DAS metal-only revision, step 3: spliced layout into the database

set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set_thread_count $::env(FLOW_THREADS)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_lef $build/views/${sram}_open.lef
}
read_def $build/3_splice.def
write_db $build/3_splice.odb
