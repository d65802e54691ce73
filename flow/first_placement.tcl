# First global placement, then the cells at the SRAM pins and the scan chains

# With every pin fixed the flow skips its own placement ahead of pin
# placement, and the macro placer's rough places cluster cells by module, so
# a quick placement here gives the flops their places.
global_placement -density [place_density_with_lb_addon] -overflow 0.2

source $::env(FLOW_DIR)/read_registers.tcl
source $::env(FLOW_DIR)/read_buffers.tcl
source $::env(FLOW_DIR)/macro_inputs.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

foreach register $::read_registers {
  $register setDoNotTouch 1
}
