# hold cells on the DFI inputs
# the hold cells that the clock stage put on the DFI inputs keep 20 to 45 ps more hold slack at FF
# on the extracted top than the check asks for (run 013); after the route stage's repair they are
# taken off or made smaller down to 12 ps, twice the flow's hold margin, for the final routing and
# sign-off's extraction
#
# hold cells on the credit inputs
# the top's check of a credit input reads the repack partition's hold requirement at its pin,
# which already counts the partition's own hold cells for the same zero minimum delay, so the two
# levels pad the one path twice: in flat timing of the record run of run 013 the credit paths kept
# 20.6 to 26.7 ps of hold slack at FF, while the top's own check read 9.4 to 15.0 ps and flat
# setup at SS was +13.5 ps on req0_credit, against B0's 20 ps. The top's credit hold cells are
# trimmed down to 3 ps of the top's own check, which leaves flat timing's hold on these paths
# above the flow's 6 ps margin
set port_hold_trim {dfi_* 12 req?_credit 3}

# spine pair buffers
# repair keeps off the spine's buffers, so a bank pin whose edge is slower than the bound on the
# extracted wires gets a buffer of its own beside it. The bound lies well under the banks' lowest
# pin limit of 167 ps, since the final wires read some of these edges far slower than the step
# does: in W's record run at 930cfe2 a pin read 188.6 ps at sign-off, over its limit of 187.9 ps,
# after the step had found it under its bound of 150 ps. Stronger pair buffers gain little on
# these wires and cost power on every toggle of the spine, so the step no longer sizes them.
set spine_slew_bound 140.0
set spine_pin_buffer BUFx6f_ASAP7_75t_R
proc slow_spine_pins {} {
  global block spine_slew_bound
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match spine_pair* [$inst getName]]} continue
    set driver [$inst getName]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $spine_slew_bound} {
        lappend pins [list $name $driver]
      }
    }
  }
  return $pins
}
set slow_pins [slow_spine_pins]
foreach slow $slow_pins {
  lassign $slow pin driver
  set pin_name [string map {[ \\[ ] \\]} $pin]
  set net [get_nets -of_objects [get_pins $pin_name]]
  unset_dont_touch $net
  set box [[[$block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]] getBBox]
  set buffer [insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $spine_pin_buffer \
    -location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] - 2.0}]] \
    -buffer_name spine_pin -net_name spine_pin]
  set_dont_touch $net
  set_dont_touch [get_cells [get_full_name $buffer]]
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
}
puts "route: [llength $slow_pins] slow bank pins given a buffer of their own"
