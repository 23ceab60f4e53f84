tb/models/sky130_fd_sc_hd__sdlclkp_4.v
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
