# Port nets held as buffered

# Timing repair can restructure a port's net and connect logic straight to
# the pin, as it did on three cand_data inputs, whose hold then missed by
# 1 ps at FF. Hold every signal port's net between the pin and its buffer,
# so that repairs act behind the buffer. The clock ports stay free for the
# tree.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  if {[$bterm getName] in {clk pclk}} { continue }
  $net setDoNotTouch 1
  incr held
}
puts "cluster_port_nets: $held port nets held"
