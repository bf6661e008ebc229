# change b: status bit 2, sticky on any bank's uncorrectable event and cleared by writing one
set change b
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address "u_reg_crossing.access_address\[$bit\]"
}

# write strobe and address decode of the status register, found where bits 0 and 1 take them
set write_status [cone_net [[[register u_regs.status_protocol] findITerm D] getNet] \
  [concat u_reg_crossing.access_strobe u_reg_crossing.access_write $address]]
set status_selected [cone_net $write_status $address]

# the bit's register
# a spare scan flop beside the status register, which keeps its place on the clock tree and the chain
set flop [spare SDFHx1 [point_of [register u_regs.status_protocol]]]
set flag_low [[$flop findITerm QN] getNet]

# any uncorrectable event
# the event flops give inverted bits, so two NANDs and a NOR make the inverted OR of four
set events {}
foreach bank {0 1 2 3} {
  lappend events [register_output u_regs.uncorrectable_event\[$bank\]]
}
set lower_event [new_net eco_uncorrectable_lower]
set gate [spare NAND2x1 [point_of {*}[lrange $events 0 1]]]
wire_pins $gate [list A [lindex $events 0] B [lindex $events 1] Y $lower_event]
set upper_event [new_net eco_uncorrectable_upper]
set gate [spare NAND2x1 [point_of {*}[lrange $events 2 3]]]
wire_pins $gate [list A [lindex $events 2] B [lindex $events 3] Y $upper_event]
set no_event [new_net eco_uncorrectable_none]
set gate [spare NOR2x1 [point_of $lower_event $upper_event]]
wire_pins $gate [list A $lower_event B $upper_event Y $no_event]

# write one to clear
# an AO22 whose B inputs stay on the tie is an AND of its A inputs
set data_low [register_output u_reg_crossing.access_write_data\[2\]]
set data [new_net eco_uncorrectable_write_data]
set gate [spare INVx1 [point_of $data_low]]
wire_pins $gate [list A $data_low Y $data]
set clear [new_net eco_uncorrectable_clear]
set gate [spare AO22x1 [point_of $write_status $data]]
wire_pins $gate [list A1 $write_status A2 $data Y $clear]

# next state, inverted before the reset: no event, and the bit clear or cleared
set next_low [new_net eco_uncorrectable_next_low]
set gate [spare AO22x1 [point_of $flop $no_event]]
wire_pins $gate [list A1 $no_event A2 $flag_low B1 $no_event B2 $clear Y $next_low]

# synchronous reset
# the scan flop has no reset pin, so the register block's reset enters the next state here,
# taken from the copy of its tree nearest to the flop
set reset [nearest_copy [register_output u_reset.rst_registers] 1 [point_of $flop]]
if {$reset eq ""} {
  set reset [new_net eco_uncorrectable_reset]
  set gate [spare INVx1 [point_of $flop]]
  wire_pins $gate [list A [register_output u_reset.rst_registers] Y $reset]
}
set next [new_net eco_uncorrectable_next]
set gate [spare NOR2x1 [point_of $flop $next_low]]
wire_pins $gate [list A $reset B $next_low Y $next]
wire_pins $flop [list D $next]

# read path
# the hold multiplexer of the read data register takes the register block's bit 2 on the input
# that depends on u_regs, and the flag joins it there for the status address
set held [register u_reg_crossing.held_read_data\[2\]]
set hold_mux [[net_driver [[$held findITerm D] getNet]] getInst]
while {[regexp {^(BUF|HB)} [[$hold_mux getMaster] getName]]} {
  set hold_mux [[net_driver [[$hold_mux findITerm A] getNet]] getInst]
}
set read_pins {}
foreach iterm [$hold_mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  if {[lsearch -glob [support [$iterm getNet]] u_regs.*] >= 0} {
    lappend read_pins [[$iterm getMTerm] getName]
  }
}
if {[llength $read_pins] != 1} {
  error "eco: [llength $read_pins] inputs of [$hold_mux getName] carry the register block's read data, not one"
}
set read_pin [lindex $read_pins 0]
set read_data [[$hold_mux findITerm $read_pin] getNet]
set flag [new_net eco_uncorrectable_flag]
set gate [spare INVx1 [point_of $flop]]
wire_pins $gate [list A $flag_low Y $flag]
set read_with_flag [new_net eco_read_data_2]
set gate [spare AO22x1 [point_of $hold_mux $status_selected]]
wire_pins $gate [list A1 $status_selected A2 $flag B1 $read_data B2 $read_data Y $read_with_flag]
wire_pins $hold_mux [list $read_pin $read_with_flag]
