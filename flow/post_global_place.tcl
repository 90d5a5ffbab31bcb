# After global placement: the ring's density cap released, the SRAM read registers
# moved beside their data pins

source flow/release_density_cap.tcl
source flow/read_registers.tcl
