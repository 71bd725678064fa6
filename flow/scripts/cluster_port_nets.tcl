# Port buffers kept

# Timing-driven global placement rebuffers nets and can take a port's buffer
# away, which left three cand_data inputs tied straight to logic in run C7,
# one of them missing hold by 1.1 ps at FF. Put a buffer back on every
# signal input that lost its own, then hold each signal port's net between
# the pin and its buffer, so that later repairs act behind the buffer. The
# clock ports stay free for the tree.
set block [ord::get_db_block]
set restored {}
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  set name [$bterm getName]
  if {$name in {clk pclk}} { continue }
  set loads [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffered 1
    foreach load $loads {
      set master [[$load getInst] getMaster]
      if {![$master isBlock] && ![string match BUF* [$master getName]]} {
        set buffered 0
      }
    }
    if {!$buffered} {
      insert_buffer -net [get_nets -of_objects [get_ports $name]] \
        -buffer_cell $::env(PORT_BUFFER) -buffer_name port_buffer -net_name port_net
      lappend restored $name
      set net [$bterm getNet]
    }
  }
  $net setDoNotTouch 1
  incr held
}
puts "cluster_port_nets: [llength $restored] input buffers restored ($restored), $held port nets held"
