# --------------------------------------------------------------
# crag_tpf_bank7_clock_delay_line.tcl   u_bank7 clock behind 20 buffers
# --------------------------------------------------------------
# Twenty buffers in series between the clock pin of u_bank7 and every
# load inside it delay that copy's registers alone, well beyond the
# 100 ps skew limit at either corner.
set root  [get_nets u_bank7/clk]
set loads {}
foreach pin [get_pins -of_objects $root] {
  if {[get_property $pin is_hierarchical]} continue
  if {[get_property $pin direction] eq "input"} { lappend loads [get_full_name $pin] }
}

set net u_bank7/clk
for {set index 0} {$index < 20} {incr index} {
  make_instance u_bank7/delay_line$index BUFx2_ASAP7_75t_R
  make_net u_bank7/delay_line_net$index
  connect_pin $net u_bank7/delay_line$index/A
  connect_pin u_bank7/delay_line_net$index u_bank7/delay_line$index/Y
  set net u_bank7/delay_line_net$index
}
foreach load $loads {
  disconnect_pin u_bank7/clk $load
  connect_pin $net $load
}
puts "case: clock of u_bank7 behind 20 buffers, [llength $loads] loads moved"
