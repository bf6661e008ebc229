# change a: a line starts only with credits for all four beats
set change a
foreach port {0 1 2 3} {
  set prefix "g_port\[$port\].u_port"
  set count_2 [register_output $prefix.credit_count\[2\]]
  set count_3 [register_output $prefix.credit_count\[3\]]
  set count_4 [register_output $prefix.credit_count\[4\]]
  set idle [register_output $prefix.line_active]
  set start [named_net $prefix.start_allowed]

  # upper count bits clear
  # an AO22 whose B inputs stay on the tie is an AND of its A inputs, and the flops give inverted bits
  set upper_clear [new_net eco_port${port}_upper_clear]
  set gate [spare AO22x1 [point_of $count_3 $count_4]]
  wire_pins $gate [list A1 $count_4 A2 $count_3 Y $upper_clear]

  # four credits or more
  set four_credits [new_net eco_port${port}_four_credits]
  set gate [spare NAND2x1 [point_of $count_2 $gate]]
  wire_pins $gate [list A $count_2 B $upper_clear Y $four_credits]

  # start allowed while no line is active
  # the spare beside the old driver takes over start_allowed, and the old driver is left with no load
  set gate [spare AO22x1 [point_of [[net_driver $start] getInst]]]
  redrive $start $gate Y
  wire_pins $gate [list A1 $idle A2 $four_credits]
}
