source flow/lib/flow.tcl
source flow/lib/metal_eco.tcl
source flow/dla_top/setup.tcl

# NETLIST PATCH
# The patch is applied to the start DEF in a session of its own. The DEF is
# written again with every other net as it was.
set work $::env(METAL_ECO_DIR)
file mkdir $work
eco_read_layout $::env(METAL_ECO_START).def
set instances [eco_instance_count]

source $::env(METAL_ECO_PATCH)
eco_write_nets $work/nets.txt
if {[eco_instance_count] != $instances} {
  error "the patch added or removed instances"
}
puts "metal ECO: [dict size $eco_touched] nets touched, [llength $eco_removed] removed"
write_def $work/patched.def
