# INPUTS
foreach file [concat $::env(REPLAY_LIBERTY) $::env(REPLAY_NETLISTS) $::env(REPLAY_SPEF_TOP)] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "SDF ERROR: $file is missing"
    exit 1
  }
}

# DESIGN
# A block is the top with each partition's netlist linked in below its
# instance, so that the delays across partition ports come from both sides.
foreach file $::env(REPLAY_LIBERTY) {
  read_liberty $file
}
foreach file $::env(REPLAY_NETLISTS) {
  read_verilog $file
}
link_design $::env(REPLAY_TOP)

# PARASITICS
read_spef $::env(REPLAY_SPEF_TOP)
foreach instance $::env(REPLAY_PARTITIONS) {
  read_spef -path $instance $::env(REPLAY_SPEF_PARTITION)
}

# DELAYS
# No constraints are read. Input ports then switch with zero slew, which
# only touches the first stage behind each port.
write_sdf -divider / -digits 4 -no_timestamp -no_version $::env(REPLAY_SDF)
puts "SDF WRITTEN $::env(REPLAY_SDF)"
exit 0
